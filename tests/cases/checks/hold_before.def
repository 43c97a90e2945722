VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_case ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 6 ;
    - u_unit.first\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_unit.second\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
    - u_unit._001_ AND2x2_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
    - u_unit._002_ INVx1_ASAP7_75t_L + PLACED ( 3780 0 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_SL + PLACED ( 4104 0 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + PLACED ( 4536 0 ) N ;
END COMPONENTS
NETS 3 ;
    - clk ( PIN clk ) ( u_unit.first\[0\]$_DFF_P_ CLK ) ( u_unit.second\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - u_unit._003_ ( u_unit._001_ Y ) ( rebuffer1 A ) + USE SIGNAL ;
    - u_unit._004_ ( rebuffer1 Y ) ( u_unit.second\[0\]$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
