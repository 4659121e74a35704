28919822509dfb49db76598f72ff63984542bc4ed9d31b573d308acd97d4bd18  build/hornpipe_mus/final.def
