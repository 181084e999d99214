VERSION 5.8 ;
DESIGN eia_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 300000 ) ;
COMPONENTS 4 ;
    - _118888_ sky130_fd_sc_hd__xnor3_1 + PLACED ( 20240 10880 ) N ;
    - _120184_ sky130_fd_sc_hd__nand2_1 + PLACED ( 30360 10880 ) N ;
    - FILLER_1 sky130_fd_sc_hd__fill_8 + PLACED ( 40480 10880 ) N ;
    - u_hist.bank\[0\].u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 100000 100000 ) N ;
END COMPONENTS
NETS 2 ;
    - n1 ( _118888_ X ) ( _120184_ A ) + USE SIGNAL
      + ROUTED met1 ( 21000 11000 ) ( 31000 * ) ;
    - n2 ( _120184_ Y ) ( u_hist.bank\[0\].u_sram.u_macro addr0[0] ) + USE SIGNAL
      + ROUTED met2 ( 31000 11000 ) ( * 100000 ) ;
END NETS
END DESIGN
