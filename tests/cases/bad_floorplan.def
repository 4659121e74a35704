# ==============================================================================
# bad_floorplan.def - floorplan that breaks the floorplan check's rules
# ==============================================================================
# Planted faults: a square die, no standard cells, Gram bank 2 turned R270 and
# Gram bank 6 off the core edge, vector macro 1 in the tile of lane 0, vector
# macro 6 away from the band, the factor macro outside the band, ld_in_valid
# on M5 and ld_out_valid off its partner's offset, clk away from the edge
# centre, and no scan ports or chains.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hornpipe_mus ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200016 200070 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 3664 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 3664 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 197640 N DO 3664 BY 1 STEP 54 0 ;
COMPONENTS 18 ;
    - g_bank\[0\].u_gram_bank.u_ram.u_ram fakeram_256x128 + FIXED ( 2160 113910 ) FN ;
    - g_bank\[4\].u_gram_bank.u_ram.u_ram fakeram_256x128 + FIXED ( 84368 113910 ) N ;
    - g_bank\[1\].u_gram_bank.u_ram.u_ram fakeram_256x128 + FIXED ( 101088 113910 ) FN ;
    - g_bank\[5\].u_gram_bank.u_ram.u_ram fakeram_256x128 + FIXED ( 183296 113910 ) N ;
    - g_bank\[2\].u_gram_bank.u_ram.u_ram fakeram_256x128 + FIXED ( 2160 2160 ) E ;
    - g_bank\[6\].u_gram_bank.u_ram.u_ram fakeram_256x128 + FIXED ( 84368 40000 ) N ;
    - g_bank\[3\].u_gram_bank.u_ram.u_ram fakeram_256x128 + FIXED ( 101088 2160 ) FN ;
    - g_bank\[7\].u_gram_bank.u_ram.u_ram fakeram_256x128 + FIXED ( 183296 2160 ) N ;
    - u_compute_core.g_vector\[0\].u_vector_ram.u_ram fakeregfile_64x64 + FIXED ( 43264 113910 ) N ;
    - u_compute_core.g_vector\[4\].u_vector_ram.u_ram fakeregfile_64x64 + FIXED ( 51624 113910 ) FN ;
    - u_compute_core.g_vector\[1\].u_vector_ram.u_ram fakeregfile_64x64 + FIXED ( 60000 113910 ) N ;
    - u_compute_core.g_vector\[5\].u_vector_ram.u_ram fakeregfile_64x64 + FIXED ( 150552 113910 ) FN ;
    - u_compute_core.g_vector\[2\].u_vector_ram.u_ram fakeregfile_64x64 + FIXED ( 43264 58160 ) N ;
    - u_compute_core.g_vector\[6\].u_vector_ram.u_ram fakeregfile_64x64 + FIXED ( 51624 150000 ) FN ;
    - u_compute_core.g_vector\[3\].u_vector_ram.u_ram fakeregfile_64x64 + FIXED ( 142192 58160 ) N ;
    - u_compute_core.g_vector\[7\].u_vector_ram.u_ram fakeregfile_64x64 + FIXED ( 150552 58160 ) FN ;
    - u_sequencer.u_result_buffers.u_factor_ram.u_ram fakeram7_256x32 + FIXED ( 110000 90000 ) N ;
    - u_sequencer.u_core_registers.u_weight_ram.u_ram fakeram7_128x64 + FIXED ( 95000 90000 ) FN ;
END COMPONENTS
PINS 7 ;
    - ld_in_valid + NET ld_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + FIXED ( 0 100000 ) N ;
    - ld_out_valid + NET ld_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 200016 100192 ) N ;
    - ld_in_first + NET ld_in_first + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 0 100384 ) N ;
    - ld_out_first + NET ld_out_first + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 200016 100384 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + FIXED ( 2000 0 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + FIXED ( 100008 0 ) N ;
    - hsel + NET hsel + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + FIXED ( 100008 200070 ) N ;
END PINS
NETS 7 ;
    - ld_in_valid ( PIN ld_in_valid ) ;
    - ld_out_valid ( PIN ld_out_valid ) ;
    - ld_in_first ( PIN ld_in_first ) ;
    - ld_out_first ( PIN ld_out_first ) ;
    - clk ( PIN clk ) ;
    - hclk ( PIN hclk ) ;
    - hsel ( PIN hsel ) ;
END NETS
END DESIGN
