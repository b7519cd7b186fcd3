VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 24 ;
- spare_000_tie0 TIELOx1_ASAP7_75t_R + PLACED ( 20000 20000 ) N ;
- spare_000_tie1 TIELOx1_ASAP7_75t_R + PLACED ( 20162 20000 ) N ;
- spare_000_tie2 TIELOx1_ASAP7_75t_R + PLACED ( 20324 20000 ) N ;
- spare_000_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 20486 20000 ) N ;
- spare_000_nand0 NAND2x1_ASAP7_75t_R + PLACED ( 21836 20000 ) N ;
- spare_000_nand1 NAND2x1_ASAP7_75t_R + PLACED ( 22160 20000 ) N ;
- spare_000_nor0 NOR2x1_ASAP7_75t_R + PLACED ( 22484 20000 ) N ;
- spare_000_nor1 NOR2x1_ASAP7_75t_R + PLACED ( 22808 20000 ) N ;
- spare_000_aoi0 AOI21x1_ASAP7_75t_R + PLACED ( 20000 20270 ) FS ;
- spare_000_oai0 OAI21x1_ASAP7_75t_R + PLACED ( 20432 20270 ) FS ;
- spare_000_and0 AND2x2_ASAP7_75t_R + PLACED ( 20864 20270 ) FS ;
- spare_000_or0 OR2x2_ASAP7_75t_R + PLACED ( 21188 20270 ) FS ;
- spare_000_xor0 XOR2x1_ASAP7_75t_R + PLACED ( 21512 20270 ) FS ;
- spare_000_inv0 INVx2_ASAP7_75t_R + PLACED ( 22160 20270 ) FS ;
- spare_000_inv1 INVx2_ASAP7_75t_R + PLACED ( 22376 20270 ) FS ;
- spare_000_buf0 BUFx8_ASAP7_75t_R + PLACED ( 22592 20270 ) FS ;
- u_clock_buffer BUFx4_ASAP7_75t_R + PLACED ( 30000 20000 ) N ;
- u_enable_buffer BUFx4_ASAP7_75t_R + PLACED ( 30000 20270 ) FS ;
- u_flop SDFHx1_ASAP7_75t_R + PLACED ( 31000 20000 ) N ;
- u_near INVx1_ASAP7_75t_R + PLACED ( 40000 40000 ) N ;
- u_logic0 NAND2x1_ASAP7_75t_R + PLACED ( 35000 30000 ) N ;
- u_logic1 NAND2x1_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
- u_logic2 AND2x2_ASAP7_75t_R + PLACED ( 25000 35000 ) N ;
- u_logic3 OR2x2_ASAP7_75t_R + PLACED ( 5000 30000 ) N ;
END COMPONENTS
PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
- scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 8 ;
- clk ( PIN clk ) ( u_clock_buffer A ) ;
- clk_leaf ( u_clock_buffer Y ) ( spare_000_flop0 CLK ) ( u_flop CLK ) ;
- scan_en ( PIN scan_en ) ( u_enable_buffer A ) ;
- scan_en_buffered ( u_enable_buffer Y ) ( spare_000_flop0 SE ) ( u_flop SE ) ;
- scan_in ( PIN scan_in ) ( spare_000_flop0 SI ) ;
- spare_000_flop0_chain ( spare_000_flop0 QN ) ( u_flop SI ) ;
- spare_000_low0 ( spare_000_tie0 L ) ( spare_000_flop0 D ) ( spare_000_inv0 A ) ( spare_000_inv1 A ) ( spare_000_buf0 A ) ( spare_000_xor0 A ) ( spare_000_xor0 B ) ;
- spare_000_low1 ( spare_000_tie1 L ) ( spare_000_nand0 A ) ( spare_000_nand0 B ) ( spare_000_nand1 A ) ( spare_000_nand1 B ) ( spare_000_nor0 A ) ( spare_000_nor0 B ) ( spare_000_nor1 A ) ( spare_000_nor1 B ) ;
- spare_000_low2 ( spare_000_tie2 L ) ( spare_000_aoi0 A1 ) ( spare_000_aoi0 A2 ) ( spare_000_aoi0 B ) ( spare_000_oai0 A1 ) ( spare_000_oai0 A2 ) ( spare_000_oai0 B ) ( spare_000_and0 A ) ( spare_000_and0 B ) ( spare_000_or0 A ) ( spare_000_or0 B ) ;
END NETS
END DESIGN
