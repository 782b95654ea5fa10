VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rif_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 49842 190620 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 923 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 17820 270 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_705 asap7sc7p5t 0 190350 FS DO 923 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - g_way\[0\].u_sram.u_ram fakeram_256x128 + FIXED ( 0 7560 ) N ;
    - g_way\[1\].u_sram.u_ram fakeram_256x128 + FIXED ( 33122 7560 ) FS ;
    - g_way\[2\].u_sram.u_ram fakeram_256x128 + FIXED ( 0 91560 ) S ;
    - g_way\[3\].u_sram.u_ram fakeram_256x128 + FIXED ( 33122 91560 ) FS ;
    - first_flop SDFHx1_ASAP7_75t_L + PLACED ( 19224 0 ) N ;
    - second_flop SDFHx1_ASAP7_75t_L + PLACED ( 23544 0 ) N ;
    - scan_lockup_1 DLLx1_ASAP7_75t_L + PLACED ( 27162 0 ) N ;
    - orphan_flop SDFHx1_ASAP7_75t_L + PLACED ( 30780 0 ) N ;
END COMPONENTS
PINS 10 ;
    - hdr_valid + NET hdr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + PLACED ( 22005 190601 ) N ;
    - vrd_valid + NET vrd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -42 ) ( 16 42 )
        + PLACED ( 21948 190578 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + PLACED ( 49293 190601 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + PLACED ( 48321 190601 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + PLACED ( 47349 190601 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + PLACED ( 46377 190601 ) N ;
    - scan_out[0] + NET chain_0_1 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + PLACED ( 1197 190601 ) N ;
    - scan_out[1] + NET scan_out_1 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + PLACED ( 2169 190601 ) N ;
    - scan_out[2] + NET scan_out_2 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + PLACED ( 3141 190601 ) N ;
    - scan_out[3] + NET scan_out_3 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + PLACED ( 4113 190601 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 0 5400 ) ( 49842 5400 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 0 10800 ) ( 49842 10800 ) ;
END SPECIALNETS
NETS 7 ;
    - hdr_valid ( PIN hdr_valid ) + USE SIGNAL
      + ROUTED M2 ( 22005 1000 ) ( 22005 5000 )
      NEW M7 ( 20000 3000 ) ( 30000 * ) ;
    - vrd_valid ( PIN vrd_valid ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first_flop SI ) + USE SIGNAL ;
    - chain_0_1 ( first_flop QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( second_flop SI ) + USE SIGNAL ;
    - chain_1_1 ( second_flop QN ) ( scan_lockup_1 D ) + USE SIGNAL ;
    - scan_out_1 ( scan_lockup_1 Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
