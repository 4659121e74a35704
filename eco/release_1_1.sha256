dbef75955fbd1011da4a3461f538b10b8eeb87f843d241732abc7b3d9bcf3061  build/hornpipe_mus_eco1/final.def
