VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4200260 1694560 ) ;
PINS 52 ;
    - pixel_valid + NET pixel_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + FIXED ( 110170 1693560 ) N ;
    - pixel_ready + NET pixel_ready + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + FIXED ( 144210 1693560 ) N ;
    - pixel_data[0] + NET pixel_data[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + FIXED ( 347530 1693560 ) N ;
    - pixel_data[95] + NET pixel_data[95] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + FIXED ( 3570290 1693560 ) N ;
    - pix_clk + NET pix_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + FIXED ( 25070 1000 ) N ;
    - pix_rst_n + NET pix_rst_n + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + FIXED ( 45310 1000 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + FIXED ( 110170 1000 ) N ;
    - HADDR[0] + NET HADDR[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + FIXED ( 166750 1000 ) N ;
    - HRDATA[31] + NET HRDATA[31] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + FIXED ( 593170 1000 ) N ;
    - irq + NET irq + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + FIXED ( 610190 1000 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -1000 -300 ) ( 1000 300 ) + FIXED ( 1000 160820 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -1000 -300 ) ( 1000 300 ) + FIXED ( 1000 190740 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -1000 -300 ) ( 1000 300 ) + FIXED ( 1000 220660 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -1000 -300 ) ( 1000 300 ) + FIXED ( 1000 670820 ) N ;
    - depth_valid + NET depth_valid + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -1000 -300 ) ( 1000 300 ) + FIXED ( 4199260 467500 ) N ;
    - depth_ready + NET depth_ready + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -1000 -300 ) ( 1000 300 ) + FIXED ( 4199260 472260 ) N ;
    - depth_frame_start + NET depth_frame_start + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -1000 -300 ) ( 1000 300 ) + FIXED ( 4199260 477020 ) N ;
    - depth_row_end + NET depth_row_end + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -1000 -300 ) ( 1000 300 ) + FIXED ( 4199260 481780 ) N ;
    - depth_data[0] + NET depth_data[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -1000 -300 ) ( 1000 300 ) + FIXED ( 4199260 486540 ) N ;
    - depth_data[1] + NET depth_data[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -1000 -300 ) ( 1000 300 ) + FIXED ( 4199260 491300 ) N ;
    - depth_data[2] + NET depth_data[2] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -1000 -300 ) ( 1000 300 ) + FIXED ( 4199260 496060 ) N ;
    - depth_data[3] + NET depth_data[3] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -1000 -300 ) ( 1000 300 ) + FIXED ( 4199260 500820 ) N ;
    - depth_data[4] + NET depth_data[4] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -1000 -300 ) ( 1000 300 ) + FIXED ( 4199260 505580 ) N ;
    - depth_data[5] + NET depth_data[5] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -1000 -300 ) ( 1000 300 ) + FIXED ( 4199260 510340 ) N ;
    - depth_data[6] + NET depth_data[6] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -1000 -300 ) ( 1000 300 ) + FIXED ( 4199260 515100 ) N ;
    - depth_data[7] + NET depth_data[7] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -1000 -300 ) ( 1000 300 ) + FIXED ( 4199260 519860 ) N ;
    - depth_data[8] + NET depth_data[8] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -1000 -300 ) ( 1000 300 ) + FIXED ( 4199260 524620 ) N ;
    - depth_data[9] + NET depth_data[9] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -1000 -300 ) ( 1000 300 ) + FIXED ( 4199260 529380 ) N ;
    - depth_data[10] + NET depth_data[10] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -1000 -300 ) ( 1000 300 ) + FIXED ( 4199260 534140 ) N ;
    - depth_data[11] + NET depth_data[11] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -1000 -300 ) ( 1000 300 ) + FIXED ( 4199260 538900 ) N ;
    - depth_data[12] + NET depth_data[12] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -1000 -300 ) ( 1000 300 ) + FIXED ( 4199260 543660 ) N ;
    - depth_data[13] + NET depth_data[13] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -1000 -300 ) ( 1000 300 ) + FIXED ( 4199260 548420 ) N ;
    - depth_data[14] + NET depth_data[14] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -1000 -300 ) ( 1000 300 ) + FIXED ( 4199260 553180 ) N ;
    - depth_data[15] + NET depth_data[15] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -1000 -300 ) ( 1000 300 ) + FIXED ( 4199260 557940 ) N ;
    - depth_data[16] + NET depth_data[16] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -1000 -300 ) ( 1000 300 ) + FIXED ( 4199260 562700 ) N ;
    - depth_data[17] + NET depth_data[17] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -1000 -300 ) ( 1000 300 ) + FIXED ( 4199260 567460 ) N ;
    - depth_data[18] + NET depth_data[18] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -1000 -300 ) ( 1000 300 ) + FIXED ( 4199260 572220 ) N ;
    - depth_data[19] + NET depth_data[19] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -1000 -300 ) ( 1000 300 ) + FIXED ( 4199260 576980 ) N ;
    - depth_data[20] + NET depth_data[20] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -1000 -300 ) ( 1000 300 ) + FIXED ( 4199260 581740 ) N ;
    - depth_data[21] + NET depth_data[21] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -1000 -300 ) ( 1000 300 ) + FIXED ( 4199260 586500 ) N ;
    - depth_data[22] + NET depth_data[22] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -1000 -300 ) ( 1000 300 ) + FIXED ( 4199260 591260 ) N ;
    - depth_data[23] + NET depth_data[23] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -1000 -300 ) ( 1000 300 ) + FIXED ( 4199260 596020 ) N ;
    - depth_data[24] + NET depth_data[24] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -1000 -300 ) ( 1000 300 ) + FIXED ( 4199260 600780 ) N ;
    - depth_data[25] + NET depth_data[25] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -1000 -300 ) ( 1000 300 ) + FIXED ( 4199260 605540 ) N ;
    - depth_data[26] + NET depth_data[26] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -1000 -300 ) ( 1000 300 ) + FIXED ( 4199260 610300 ) N ;
    - depth_data[27] + NET depth_data[27] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -1000 -300 ) ( 1000 300 ) + FIXED ( 4199260 615060 ) N ;
    - depth_data[28] + NET depth_data[28] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -1000 -300 ) ( 1000 300 ) + FIXED ( 4199260 619820 ) N ;
    - depth_data[29] + NET depth_data[29] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -1000 -300 ) ( 1000 300 ) + FIXED ( 4199260 624580 ) N ;
    - depth_data[30] + NET depth_data[30] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -1000 -300 ) ( 1000 300 ) + FIXED ( 4199260 629340 ) N ;
    - depth_data[31] + NET depth_data[31] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -1000 -300 ) ( 1000 300 ) + FIXED ( 4199260 634100 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + PORT + LAYER met5 ( -353620 -800 ) ( 353620 800 ) + FIXED ( 3158360 15300 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND + PORT + LAYER met5 ( -800 -800 ) ( 800 800 ) + FIXED ( 4199460 1683680 ) N ;
END PINS
END DESIGN
