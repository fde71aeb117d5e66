VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN txq_sched ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 111240 29160 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - cell_0 BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - cell_1 BUFx2_ASAP7_75t_R + PLACED ( 1350 1080 ) N ;
    - cell_2 BUFx2_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
    - cell_3 BUFx2_ASAP7_75t_R + PLACED ( 1890 1080 ) N ;
    - cell_4 BUFx2_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - cell_5 BUFx2_ASAP7_75t_R + PLACED ( 2430 1080 ) N ;
    - cell_6 BUFx2_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - cell_7 BUFx2_ASAP7_75t_R + PLACED ( 2970 1080 ) N ;
    - cell_8 BUFx2_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - cell_9 BUFx2_ASAP7_75t_R + PLACED ( 3510 1080 ) N ;
    - cell_10 BUFx2_ASAP7_75t_R + PLACED ( 3780 1080 ) N ;
    - cell_11 BUFx2_ASAP7_75t_R + PLACED ( 4050 1080 ) N ;
    - cell_12 INVx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
END COMPONENTS
END DESIGN
