# Three SLVT cells of four, for the SLVT share check's failing case
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 4 ;
- u_inverter0 INVx1_ASAP7_75t_SL ;
- u_inverter1 INVx1_ASAP7_75t_SL ;
- u_nand NAND2xp5_ASAP7_75t_SL ;
- u_buffer BUFx2_ASAP7_75t_R ;
END COMPONENTS
END DESIGN
