VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN txq_sched ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
# Four of the ten standard cells are SLVT (40%). Fill and tap cells are not counted.
COMPONENTS 13 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 540 540 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 9180 540 ) N ;
    - fill_1 FILLERxp5_ASAP7_75t_R + PLACED ( 9450 540 ) N ;
    - cell_0 BUFx2_ASAP7_75t_R + PLACED ( 810 540 ) N ;
    - cell_1 BUFx2_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - cell_2 INVx1_ASAP7_75t_L + PLACED ( 1350 540 ) N ;
    - cell_3 NAND2xp5_ASAP7_75t_L + PLACED ( 1620 540 ) N ;
    - cell_4 AND2x2_ASAP7_75t_R + PLACED ( 1890 540 ) N ;
    - cell_5 SDFHx1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - cell_6 BUFx2_ASAP7_75t_SL + PLACED ( 3780 540 ) N ;
    - cell_7 BUFx4_ASAP7_75t_SL + PLACED ( 4320 540 ) N ;
    - cell_8 INVx2_ASAP7_75t_SL + PLACED ( 5130 540 ) N ;
    - cell_9 AO21x1_ASAP7_75t_SL + PLACED ( 5670 540 ) N ;
END COMPONENTS
END DESIGN
