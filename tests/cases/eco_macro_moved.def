VERSION 5.8 ;
DESIGN eia_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 300000 ) ;
COMPONENTS 5 ;
    - eco_cell_1 sky130_fd_sc_hd__xor2_1 + PLACED ( 20240 10880 ) N ;
    - eco_cell_2 sky130_fd_sc_hd__xnor2_1 + PLACED ( 24840 10880 ) N ;
    - _120184_ sky130_fd_sc_hd__nand2_2 + PLACED ( 30360 10880 ) N ;
    - FILLER_2 sky130_fd_sc_hd__fill_4 + PLACED ( 40480 10880 ) N ;
    - u_hist.bank\[0\].u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 100000 102720 ) N ;
END COMPONENTS
NETS 3 ;
    - eco_net_1 ( eco_cell_1 X ) ( eco_cell_2 A ) + USE SIGNAL
      + ROUTED met1 ( 21000 11000 ) ( 25000 * ) ;
    - n1 ( eco_cell_2 Y ) ( _120184_ A ) + USE SIGNAL
      + ROUTED met1 ( 25500 11000 ) ( 31000 * ) ;
    - n2 ( _120184_ Y ) ( u_hist.bank\[0\].u_sram.u_macro addr0[0] ) + USE SIGNAL
      + ROUTED met2 ( 31000 11000 ) ( * 100000 ) ;
END NETS
END DESIGN
