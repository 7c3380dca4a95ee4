VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
VIAS 1 ;
    - ring_via + VIARULE M4M5_PR + CUTSIZE 800 800  + LAYERS met4 via4 met5  + CUTSPACING 800 800  + ENCLOSURE 400 190 310 400  ;
END VIAS
NONDEFAULTRULES 0 ;
END NONDEFAULTRULES
COMPONENTS 2 ;
    - u1 sky130_fd_sc_hd__buf_1 + PLACED ( 1000 1000 ) N ;
    - ckbuf sky130_fd_sc_hd__clkbuf_4 + PLACED ( 1000 5000 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VPWR ) + USE POWER
      + ROUTED met1 480 + SHAPE FOLLOWPIN ( 0 2720 ) ( 20000 2720 )
      NEW met4 1600 + SHAPE STRIPE ( 10000 0 ) ( 10000 20000 )
      NEW met5 1600 + SHAPE STRIPE ( 0 10000 ) ( 20000 10000 )
      NEW met4 0 + SHAPE STRIPE ( 10000 10000 ) ring_via ;
END SPECIALNETS
NETS 2 ;
    - n1 ( u1 X ) + USE SIGNAL
      + ROUTED met1 ( 1500 1200 ) ( 5000 * ) M1M2_PR
      NEW met2 ( 5000 1200 ) ( * 3000 )
      NEW li1 ( 1500 1200 ) L1M1_PR ;
    - ck ( ckbuf X ) + USE CLOCK
      + ROUTED met1 ( 1500 5200 ) ( 6000 * )
      NEW li1 ( 1500 5200 ) L1M1_PR ;
END NETS
END DESIGN
