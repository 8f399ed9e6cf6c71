# Bad input of scripts/vt_report.py: one SLVT inverter among RVT and LVT cells, so the report must fail.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_slvt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2160 ) ;
COMPONENTS 6 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 432 0 ) N ;
    - u_b NAND2xp5_ASAP7_75t_R + PLACED ( 864 0 ) N ;
    - u_c BUFx2_ASAP7_75t_L + PLACED ( 1296 0 ) N ;
    - u_d INVx1_ASAP7_75t_SL + PLACED ( 1944 0 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 2376 0 ) N ;
END COMPONENTS
END DESIGN
