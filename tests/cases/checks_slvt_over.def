VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN checks_slvt_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 19 ;
- memory fakeregfile_64x64 + PLACED ( 2000 2000 ) N ;
- u_and0 AND2x2_ASAP7_75t_SL + PLACED ( 20000 2160 ) N ;
- u_and1 AND2x2_ASAP7_75t_SL + PLACED ( 20500 2160 ) N ;
- u_nand0 NAND2xp5_ASAP7_75t_SL + PLACED ( 21000 2160 ) N ;
- u_inv0 INVx1_ASAP7_75t_SL + PLACED ( 21500 2160 ) N ;
- u_buf0 BUFx2_ASAP7_75t_L + PLACED ( 20000 3240 ) FS ;
- u_buf1 BUFx2_ASAP7_75t_L + PLACED ( 20500 3240 ) FS ;
- u_nor0 NOR2xp33_ASAP7_75t_L + PLACED ( 21000 3240 ) FS ;
- u_reg0 DFFHQNx1_ASAP7_75t_R + PLACED ( 22000 3240 ) FS ;
- u_reg1 DFFHQNx1_ASAP7_75t_R + PLACED ( 24000 3240 ) FS ;
- u_tie0 TIELOx1_ASAP7_75t_R + PLACED ( 26000 3240 ) FS ;
- TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 19000 2160 ) N ;
- TAP_1 TAPCELL_ASAP7_75t_L + PLACED ( 19000 3240 ) FS ;
- FILLER_0 FILLER_ASAP7_75t_L + PLACED ( 22000 2160 ) N ;
- FILLER_1 FILLERxp5_ASAP7_75t_L + PLACED ( 22216 2160 ) N ;
- FILLER_2 FILLER_ASAP7_75t_L + PLACED ( 27000 3240 ) FS ;
- FILLER_3 FILLERxp5_ASAP7_75t_L + PLACED ( 27216 3240 ) FS ;
- DECAP_0 DECAPx2_ASAP7_75t_L + PLACED ( 23000 2160 ) N ;
- DECAP_1 DECAPx4_ASAP7_75t_L + PLACED ( 24000 2160 ) N ;
END COMPONENTS
END DESIGN
