VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN coreg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 26 ;
    - u_regs.state\[0\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 0 10880 ) N ;
    - u_regs.state\[1\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 10000 10880 ) N ;
    - u_regs.state\[2\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 20000 10880 ) N ;
    - u_regs.state\[3\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 30000 10880 ) N ;
    - _0_ sky130_fd_sc_hd__nand2_1 + PLACED ( 0 13600 ) FS ;
    - _1_ sky130_fd_sc_hd__nand2_1 + PLACED ( 2000 13600 ) FS ;
    - _2_ sky130_fd_sc_hd__nand2_1 + PLACED ( 4000 13600 ) FS ;
    - _3_ sky130_fd_sc_hd__nand2_1 + PLACED ( 6000 13600 ) FS ;
    - _4_ sky130_fd_sc_hd__nand2_1 + PLACED ( 8000 13600 ) FS ;
    - _5_ sky130_fd_sc_hd__nand2_1 + PLACED ( 10000 13600 ) FS ;
    - rebuffer1 sky130_fd_sc_hd__buf_2 + PLACED ( 20000 13600 ) FS ;
    - rebuffer2 sky130_fd_sc_hd__buf_2
      + PLACED ( 24000 13600 ) FS ;
    - hold1 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 30000 13600 ) FS ;
    - ANTENNA_1 sky130_fd_sc_hd__diode_2 + PLACED ( 32000 13600 ) FS ;
    - TAP_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + PLACED ( 0 16320 ) N ;
    - TAP_2 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + PLACED ( 0 19040 ) FS ;
    - FILLER_0_0 sky130_fd_sc_hd__fill_8 + SOURCE DIST + PLACED ( 40000 10880 ) N ;
    - FILLER_0_1 sky130_fd_sc_hd__fill_8 + SOURCE DIST + PLACED ( 44000 10880 ) N ;
    - FILLER_0_2 sky130_fd_sc_hd__fill_8 + SOURCE DIST + PLACED ( 48000 10880 ) N ;
    - FILLER_0_3 sky130_fd_sc_hd__fill_8 + SOURCE DIST + PLACED ( 52000 10880 ) N ;
    - FILLER_0_4 sky130_fd_sc_hd__fill_8 + SOURCE DIST + PLACED ( 56000 10880 ) N ;
    - FILLER_0_5 sky130_fd_sc_hd__fill_8 + SOURCE DIST + PLACED ( 60000 10880 ) N ;
    - FILLER_0_6 sky130_fd_sc_hd__fill_8 + SOURCE DIST + PLACED ( 64000 10880 ) N ;
    - FILLER_0_7 sky130_fd_sc_hd__fill_8 + SOURCE DIST + PLACED ( 68000 10880 ) N ;
    - FILLER_0_8 sky130_fd_sc_hd__fill_8 + SOURCE DIST + PLACED ( 72000 10880 ) N ;
    - FILLER_0_9 sky130_fd_sc_hd__fill_8 + SOURCE DIST + PLACED ( 76000 10880 ) N ;
END COMPONENTS
END DESIGN
