VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN liffey_txq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 385800 288900 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 7100 BY 1065 STEP 54 270 ;
# u_bank3 stands 15 um east of u_bank2, where the channel may be at most 12 um.
COMPONENTS 5 ;
    - u_bank0 txq_bank + FIXED ( 6000 53136 ) N ;
    - u_bank1 txq_bank + FIXED ( 101664 53136 ) N ;
    - u_bank2 txq_bank + FIXED ( 197328 53136 ) N ;
    - u_bank3 txq_bank + FIXED ( 296028 53136 ) N ;
    - u_sched txq_sched + FIXED ( 134256 12000 ) N ;
END COMPONENTS
END DESIGN
