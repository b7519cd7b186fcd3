VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kvc_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 146880 112320 ) ;
ROW ROW_1_1 asap7sc7p5t 1080 2160 N DO 2680 BY 1 STEP 54 0 ;
ROW ROW_400_1 asap7sc7p5t 1080 109890 FS DO 2680 BY 1 STEP 54 0 ;
VIAS 1 ;
    - via5_6_120_288_1_2_58_322 + VIARULE M6_M5widePWR1p152 + CUTSIZE 24 288  + LAYERS M5 V5 M6  + CUTSPACING 34 34  + ENCLOSURE 19 0 0 0  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 18 ;
    - u_sram0.u_low fakeram_256x128 + FIXED ( 54864 2160 ) FN ;
    - u_sram0.u_high fakeram_256x128 + FIXED ( 83592 2160 ) N ;
    - u_sram1.u_low fakeram_256x128 + FIXED ( 100332 2160 ) FN ;
    - u_sram1.u_high fakeram_256x128 + FIXED ( 129060 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 2160 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 109890 ) FS ;
    - q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10800 90180 ) N ;
    - q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10800 70200 ) N ;
    - q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10800 50220 ) N ;
    - q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10800 30240 ) N ;
    - scan_in[0]_buffer BUFx2_ASAP7_75t_R + PLACED ( 1620 106920 ) N ;
    - scan_out[0]_buffer BUFx2_ASAP7_75t_R + PLACED ( 1620 106380 ) N ;
    - hold_0 HB1xp67_ASAP7_75t_R + PLACED ( 75600 50220 ) N ;
    - load_0 INVx1_ASAP7_75t_SL + PLACED ( 20520 50220 ) N ;
    - FILLER_0_1 DECAPx10_ASAP7_75t_SL + SOURCE DIST + PLACED ( 30000 2160 ) N ;
    - FILLER_0_2 DECAPx10_ASAP7_75t_SL + SOURCE DIST + PLACED ( 31188 2160 ) N ;
    - FILLER_0_3 DECAPx4_ASAP7_75t_SL + SOURCE DIST + PLACED ( 32376 2160 ) N ;
    - FILLER_0_4 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 32916 2160 ) N ;
END COMPONENTS
PINS 13 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -72360 -144 ) ( 72360 144 )
        + FIXED ( 73440 56160 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -72360 -144 ) ( 72360 144 )
        + FIXED ( 73440 58860 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -144 -12 ) ( 144 12 )
        + FIXED ( 144 108012 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -144 -16 ) ( 144 16 )
        + FIXED ( 144 107792 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -144 -12 ) ( 144 12 )
        + FIXED ( 144 107580 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -144 -16 ) ( 144 16 )
        + FIXED ( 144 107344 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -144 -12 ) ( 144 12 )
        + FIXED ( 144 107148 ) N ;
    - scan_out[0] + NET scan_out[0]_chain + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -144 -16 ) ( 144 16 )
        + FIXED ( 144 106960 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -144 -12 ) ( 144 12 )
        + FIXED ( 144 106716 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -144 -16 ) ( 144 16 )
        + FIXED ( 144 106512 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -144 -12 ) ( 144 12 )
        + FIXED ( 144 106284 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -144 -16 ) ( 144 16 )
        + FIXED ( 144 90000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -144 -12 ) ( 144 12 )
        + FIXED ( 144 56172 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 56160 ) ( 145800 56160 )
      NEW M5 120 + SHAPE STRIPE ( 3000 2160 ) ( 3000 110160 )
      NEW M5 0 + SHAPE STRIPE ( 3000 56160 ) via5_6_120_288_1_2_58_322 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 58860 ) ( 145800 58860 ) ;
END SPECIALNETS
NETS 12 ;
    - clk ( PIN clk ) ( q\[0\]$_DFF_P_ CLK ) ( q\[1\]$_DFF_P_ CLK ) ( q\[2\]$_DFF_P_ CLK ) ( q\[3\]$_DFF_P_ CLK ) + USE CLOCK
      + ROUTED M4 ( 144 56172 ) ( 10881 * )
      NEW M3 ( 10881 30276 ) ( * 90225 )
      NEW M3 ( 10881 56172 ) VIA34
      NEW M2 ( 10881 90225 ) VIA23
      NEW M2 ( 10881 30276 ) VIA23
      NEW M1 ( 10845 90225 ) VIA12 ;
    - scan_en ( PIN scan_en ) ( q\[0\]$_DFF_P_ SE ) ( q\[1\]$_DFF_P_ SE ) ( q\[2\]$_DFF_P_ SE ) ( q\[3\]$_DFF_P_ SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_in[0]_buffer A ) + USE SIGNAL
      + ROUTED M6 ( 144 107792 ) ( 1701 * )
      NEW M5 ( 1701 106947 ) ( * 107792 )
      NEW M5 ( 1701 107792 ) VIA56
      NEW M4 ( 1701 106947 ) VIA45
      NEW M3 ( 1701 106947 ) VIA34
      NEW M2 ( 1701 106947 ) VIA23
      NEW M1 ( 1701 106947 ) VIA12 ;
    - scan_in[0]_chain ( scan_in[0]_buffer Y ) ( q\[0\]$_DFF_P_ SI ) + USE SIGNAL
      + ROUTED M2 ( 1773 106983 ) RECT ( -9 -9 9 9 )
      NEW M3 ( 1773 90243 ) ( * 106983 )
      NEW M2 ( 1773 90243 ) ( 10917 * )
      NEW M2 ( 1773 106983 ) MASK 1 VIA23
      NEW M1 ( 10917 90243 ) VIA12 ;
    - scan_in[1] ( PIN scan_in[1] ) ( q\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( hold_0 A ) + USE SIGNAL ;
    - net_hold ( hold_0 Y ) ( q\[2\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( q\[3\]$_DFF_P_ SI ) + USE SIGNAL ;
    - q0 ( q\[0\]$_DFF_P_ QN ) ( load_0 A ) ( scan_out[0]_buffer A ) + USE SIGNAL ;
    - scan_out[0]_chain ( scan_out[0]_buffer Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_out[1] ( q\[1\]$_DFF_P_ QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_out[2] ( q\[2\]$_DFF_P_ QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_out[3] ( q\[3\]$_DFF_P_ QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
END NETS
END DESIGN
