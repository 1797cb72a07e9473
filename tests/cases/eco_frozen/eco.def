VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
- flop_a DFFHQNx1_ASAP7_75t_L + PLACED ( 1000 2000 ) N ;
- flag\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5000 2000 ) N ;
- gate_c AND2x2_ASAP7_75t_L + PLACED ( 3000 2000 ) N ;
- FILLER_0_2 FILLERxp5_ASAP7_75t_R + PLACED ( 8000 2000 ) N ;
END COMPONENTS
NETS 1 ;
- n1 ( flop_a QN ) ( gate_c A ) ;
END NETS
END DESIGN
