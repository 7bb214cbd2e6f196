VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dtb_thread ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 57240 128250 ) ;
ROW ROW_0 asap7sc7p5t 432 1080 FS DO 1044 BY 1 STEP 54 0 ;
ROW ROW_466 asap7sc7p5t 432 126900 N DO 1044 BY 1 STEP 54 0 ;
COMPONENTS 24 ;
    - u_sram_array.u_sram_2.u_macro fakeregfile_64x64 + FIXED ( 432 8640 ) FN ;
    - u_sram_array.u_sram_3.u_macro fakeregfile_64x64 + FIXED ( 432 36640 ) N ;
    - u_sram_array.u_sram_0.u_macro fakeregfile_64x64 + FIXED ( 432 64640 ) FN ;
    - u_sram_array.u_sram_1.u_macro fakeregfile_64x64 + FIXED ( 432 92640 ) FN ;
    - u_sram_array.u_sram_6.u_macro fakeregfile_64x64 + FIXED ( 48448 8640 ) N ;
    - u_sram_array.u_sram_7.u_macro fakeregfile_64x64 + FIXED ( 48448 36640 ) N ;
    - u_sram_array.u_sram_4.u_macro fakeregfile_64x64 + FIXED ( 48448 64640 ) N ;
    - u_sram_array.u_sram_5.u_macro fakeregfile_64x64 + FIXED ( 47448 92640 ) N ;
    - stray INVx1_ASAP7_75t_R + PLACED ( 9504 40500 ) N ;
    - chain0_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 60000 ) N ;
    - chain0_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 20000 61080 ) N ;
    - chain0_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 20000 62160 ) N ;
    - chain1_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 22000 60000 ) N ;
    - chain1_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 22000 61080 ) N ;
    - chain1_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 22000 62160 ) N ;
    - chain2_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 24000 60000 ) N ;
    - chain2_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 24000 61080 ) N ;
    - chain2_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 24000 62160 ) N ;
    - chain3_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 26000 60000 ) N ;
    - loose_flop SDFHx1_ASAP7_75t_R + PLACED ( 30000 80000 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 20000 100000 ) N ;
    - scan_out_buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 22000 100000 ) N ;
    - scan_out_buffer_2 BUFx2_ASAP7_75t_R + PLACED ( 24000 100000 ) N ;
    - scan_out_buffer_3 BUFx2_ASAP7_75t_R + PLACED ( 26000 100000 ) N ;
END COMPONENTS
PINS 12 ;
    - enq_uop[0] + NET enq_uop[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -150 ) ( 9 150 )
        + PLACED ( 20000 150 ) N ;
    - rpl_uop[0] + NET rpl_uop[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + PLACED ( 150 60000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + PLACED ( 28000 128100 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + PLACED ( 28500 128100 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -150 ) ( 9 150 )
        + PLACED ( 29000 128100 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -150 ) ( 9 150 )
        + PLACED ( 30000 128100 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -150 ) ( 9 150 )
        + PLACED ( 29200 128100 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -150 ) ( 9 150 )
        + PLACED ( 30200 128100 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -150 ) ( 9 150 )
        + PLACED ( 29400 128100 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -150 ) ( 9 150 )
        + PLACED ( 30400 128100 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -150 ) ( 9 150 )
        + PLACED ( 29600 128100 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -150 ) ( 9 150 )
        + PLACED ( 30600 128100 ) N ;
END PINS
NETS 22 ;
    - enq_uop[0] ( PIN enq_uop[0] ) ;
    - rpl_uop[0] ( PIN rpl_uop[0] ) ;
    - core_clk ( PIN core_clk ) ( chain0_flop0 CLK ) ( chain0_flop1 CLK ) ( chain0_flop2 CLK ) ( chain1_flop0 CLK ) ( chain1_flop1 CLK ) ( chain1_flop2 CLK ) ( chain2_flop0 CLK ) ( chain2_flop1 CLK ) ( chain2_flop2 CLK ) ( chain3_flop0 CLK ) ( loose_flop CLK ) ;
    - scan_en ( PIN scan_en ) ( chain0_flop0 SE ) ( chain0_flop1 SE ) ( chain0_flop2 SE ) ( chain1_flop0 SE ) ( chain1_flop1 SE ) ( chain1_flop2 SE ) ( chain2_flop0 SE ) ( chain2_flop1 SE ) ( chain2_flop2 SE ) ( chain3_flop0 SE ) ( loose_flop SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_flop0 SI ) ;
    - chain0_flop0_q ( chain0_flop0 QN ) ( chain0_flop1 SI ) ;
    - chain0_flop1_q ( chain0_flop1 QN ) ( chain0_flop2 SI ) ;
    - chain0_flop2_q ( chain0_flop2 QN ) ( scan_out_buffer_0 A ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_buffer_0 Y ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_flop0 SI ) ;
    - chain1_flop0_q ( chain1_flop0 QN ) ( chain1_flop1 SI ) ;
    - chain1_flop1_q ( chain1_flop1 QN ) ( chain1_flop2 SI ) ;
    - chain1_flop2_q ( chain1_flop2 QN ) ( scan_out_buffer_1 A ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( scan_out_buffer_1 Y ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_flop0 SI ) ;
    - chain2_flop0_q ( chain2_flop0 QN ) ( chain2_flop1 SI ) ;
    - chain2_flop1_q ( chain2_flop1 QN ) ( chain2_flop2 SI ) ;
    - chain2_flop2_q ( chain2_flop2 QN ) ( scan_out_buffer_2 A ) ;
    - scan_out[2] ( PIN scan_out[2] ) ( scan_out_buffer_2 Y ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_flop0 SI ) ;
    - chain3_flop0_q ( chain3_flop0 QN ) ( scan_out_buffer_3 A ) ;
    - scan_out[3] ( PIN scan_out[3] ) ( scan_out_buffer_3 Y ) ;
END NETS
END DESIGN
