# The design's macros in a core of 4180.02 x 1800.64 um (aspect 2.32), 662 rows instead of 615
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4200260 1822400 ) ;
ROW ROW_0 unithd 10120 10880 FS DO 9087 BY 1 STEP 460 0 ;
ROW ROW_661 unithd 10120 1808800 N DO 9087 BY 1 STEP 460 0 ;
COMPONENTS 9 ;
    - u_cand_ram0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 609960 32640 ) FS ;
    - u_cand_ram1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1348260 32640 ) FS ;
    - u_hyp_ram0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2086560 32640 ) FS ;
    - u_hyp_ram1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2824860 32640 ) FS ;
    - u_phasor_ram0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 609960 660960 ) N ;
    - u_phasor_ram1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1348260 660960 ) N ;
    - u_phasor_ram2.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2086560 660960 ) N ;
    - u_phasor_ram3.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2824860 660960 ) N ;
    - u_psum_ram.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1010160 1183200 ) N ;
END COMPONENTS
END DESIGN
