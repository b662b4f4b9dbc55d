# Floorplan with faults for scripts/check_floorplan.py, which must reject it:
# source pins in reverse engine order, a raster pin on the west edge, a test pin on M8,
# raster 3's attribute macros facing away from each other, a cell and a row in the notch,
# no blockages over the notch, and no scan chains.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN prx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 220320 ) ( 110160 220320 ) ( 110160 110160 ) ( 220320 110160 ) ( 220320 0 ) ;
ROW ROW_1_1 asap7sc7p5t 2160 2430 FS DO 642 BY 1 STEP 54 0 ;
ROW ROW_2_1 asap7sc7p5t 2160 2700 N DO 642 BY 1 STEP 54 0 ;
ROW ROW_3_1 asap7sc7p5t 2160 2970 FS DO 642 BY 1 STEP 54 0 ;
ROW ROW_4_1 asap7sc7p5t 2160 3240 N DO 642 BY 1 STEP 54 0 ;
ROW ROW_NOTCH asap7sc7p5t 150000 150000 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 25 ;
    - u_rob0.u_attr_hi.u_sram fakeregfile_128x64 + FIXED ( 50652 2160 ) N ;
    - u_rob0.u_attr_lo.u_sram fakeregfile_128x64 + FIXED ( 37908 2160 ) FN ;
    - u_rob0.u_header.u_sram fakeregfile_128x64 + FIXED ( 37908 38880 ) FN ;
    - u_rob1.u_attr_hi.u_sram fakeregfile_128x64 + FIXED ( 73278 2160 ) N ;
    - u_rob1.u_attr_lo.u_sram fakeregfile_128x64 + FIXED ( 60534 2160 ) FN ;
    - u_rob1.u_header.u_sram fakeregfile_128x64 + FIXED ( 73278 38880 ) N ;
    - u_rob2.u_attr_hi.u_sram fakeregfile_128x64 + FIXED ( 95904 2160 ) N ;
    - u_rob2.u_attr_lo.u_sram fakeregfile_128x64 + FIXED ( 83160 2160 ) FN ;
    - u_rob2.u_header.u_sram fakeregfile_128x64 + FIXED ( 83160 38880 ) FN ;
    - u_rob3.u_attr_hi.u_sram fakeregfile_128x64 + FIXED ( 118530 2160 ) FN ;
    - u_rob3.u_attr_lo.u_sram fakeregfile_128x64 + FIXED ( 105786 2160 ) N ;
    - u_rob3.u_header.u_sram fakeregfile_128x64 + FIXED ( 118530 38880 ) N ;
    - u_rob4.u_attr_hi.u_sram fakeregfile_128x64 + FIXED ( 141156 2160 ) N ;
    - u_rob4.u_attr_lo.u_sram fakeregfile_128x64 + FIXED ( 128412 2160 ) FN ;
    - u_rob4.u_header.u_sram fakeregfile_128x64 + FIXED ( 128412 38880 ) FN ;
    - u_rob5.u_attr_hi.u_sram fakeregfile_128x64 + FIXED ( 163782 2160 ) N ;
    - u_rob5.u_attr_lo.u_sram fakeregfile_128x64 + FIXED ( 151038 2160 ) FN ;
    - u_rob5.u_header.u_sram fakeregfile_128x64 + FIXED ( 163782 38880 ) N ;
    - u_rob6.u_attr_hi.u_sram fakeregfile_128x64 + FIXED ( 186408 2160 ) N ;
    - u_rob6.u_attr_lo.u_sram fakeregfile_128x64 + FIXED ( 173664 2160 ) FN ;
    - u_rob6.u_header.u_sram fakeregfile_128x64 + FIXED ( 173664 38880 ) FN ;
    - u_rob7.u_attr_hi.u_sram fakeregfile_128x64 + FIXED ( 209034 2160 ) N ;
    - u_rob7.u_attr_lo.u_sram fakeregfile_128x64 + FIXED ( 196290 2160 ) FN ;
    - u_rob7.u_header.u_sram fakeregfile_128x64 + FIXED ( 209034 38880 ) N ;
    - notch_cell INVx1_ASAP7_75t_L + PLACED ( 160000 160000 ) N ;
END COMPONENTS
PINS 58 ;
    - src0_valid + NET src0_valid + DIRECTION INPUT + USE SIGNAL + LAYER M6 ( -200 -16 ) ( 200 16 ) + FIXED ( 200 3088 ) N ;
    - src0_data[0] + NET src0_data[0] + DIRECTION INPUT + USE SIGNAL + LAYER M6 ( -200 -16 ) ( 200 16 ) + FIXED ( 200 8720 ) N ;
    - src0_data[127] + NET src0_data[127] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -200 -12 ) ( 200 12 ) + FIXED ( 200 29700 ) N ;
    - src1_valid + NET src1_valid + DIRECTION INPUT + USE SIGNAL + LAYER M6 ( -200 -16 ) ( 200 16 ) + FIXED ( 200 29904 ) N ;
    - src1_data[0] + NET src1_data[0] + DIRECTION INPUT + USE SIGNAL + LAYER M6 ( -200 -16 ) ( 200 16 ) + FIXED ( 200 35472 ) N ;
    - src1_data[127] + NET src1_data[127] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -200 -12 ) ( 200 12 ) + FIXED ( 200 56484 ) N ;
    - src2_valid + NET src2_valid + DIRECTION INPUT + USE SIGNAL + LAYER M6 ( -200 -16 ) ( 200 16 ) + FIXED ( 200 56656 ) N ;
    - src2_data[0] + NET src2_data[0] + DIRECTION INPUT + USE SIGNAL + LAYER M6 ( -200 -16 ) ( 200 16 ) + FIXED ( 200 62288 ) N ;
    - src2_data[127] + NET src2_data[127] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -200 -12 ) ( 200 12 ) + FIXED ( 200 83268 ) N ;
    - src3_valid + NET src3_valid + DIRECTION INPUT + USE SIGNAL + LAYER M6 ( -200 -16 ) ( 200 16 ) + FIXED ( 200 83472 ) N ;
    - src3_data[0] + NET src3_data[0] + DIRECTION INPUT + USE SIGNAL + LAYER M6 ( -200 -16 ) ( 200 16 ) + FIXED ( 200 89104 ) N ;
    - src3_data[127] + NET src3_data[127] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -200 -12 ) ( 200 12 ) + FIXED ( 200 110100 ) N ;
    - src4_valid + NET src4_valid + DIRECTION INPUT + USE SIGNAL + LAYER M6 ( -200 -16 ) ( 200 16 ) + FIXED ( 200 110224 ) N ;
    - src4_data[0] + NET src4_data[0] + DIRECTION INPUT + USE SIGNAL + LAYER M6 ( -200 -16 ) ( 200 16 ) + FIXED ( 200 115856 ) N ;
    - src4_data[127] + NET src4_data[127] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -200 -12 ) ( 200 12 ) + FIXED ( 200 136884 ) N ;
    - src5_valid + NET src5_valid + DIRECTION INPUT + USE SIGNAL + LAYER M6 ( -200 -16 ) ( 200 16 ) + FIXED ( 200 137040 ) N ;
    - src5_data[0] + NET src5_data[0] + DIRECTION INPUT + USE SIGNAL + LAYER M6 ( -200 -16 ) ( 200 16 ) + FIXED ( 200 142672 ) N ;
    - src5_data[127] + NET src5_data[127] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -200 -12 ) ( 200 12 ) + FIXED ( 200 163668 ) N ;
    - src6_valid + NET src6_valid + DIRECTION INPUT + USE SIGNAL + LAYER M6 ( -200 -16 ) ( 200 16 ) + FIXED ( 200 163792 ) N ;
    - src6_data[0] + NET src6_data[0] + DIRECTION INPUT + USE SIGNAL + LAYER M6 ( -200 -16 ) ( 200 16 ) + FIXED ( 200 169424 ) N ;
    - src6_data[127] + NET src6_data[127] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -200 -12 ) ( 200 12 ) + FIXED ( 200 190452 ) N ;
    - src7_valid + NET src7_valid + DIRECTION INPUT + USE SIGNAL + LAYER M6 ( -200 -16 ) ( 200 16 ) + FIXED ( 200 190608 ) N ;
    - src7_data[0] + NET src7_data[0] + DIRECTION INPUT + USE SIGNAL + LAYER M6 ( -200 -16 ) ( 200 16 ) + FIXED ( 200 196240 ) N ;
    - src7_data[127] + NET src7_data[127] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -200 -12 ) ( 200 12 ) + FIXED ( 200 217236 ) N ;
    - ras0_valid + NET ras0_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 38220 200 ) N ;
    - ras0_data[0] + NET ras0_data[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 42540 200 ) N ;
    - ras0_data[127] + NET ras0_data[127] + DIRECTION OUTPUT + USE SIGNAL + LAYER M7 ( -16 -200 ) ( 16 200 ) + FIXED ( 58704 200 ) N ;
    - ras1_valid + NET ras1_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 60828 200 ) N ;
    - ras1_data[0] + NET ras1_data[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 65196 200 ) N ;
    - ras1_data[127] + NET ras1_data[127] + DIRECTION OUTPUT + USE SIGNAL + LAYER M7 ( -16 -200 ) ( 16 200 ) + FIXED ( 81360 200 ) N ;
    - ras2_valid + NET ras2_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -200 -12 ) ( 200 12 ) + FIXED ( 200 60000 ) N ;
    - ras2_data[0] + NET ras2_data[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 87804 200 ) N ;
    - ras2_data[127] + NET ras2_data[127] + DIRECTION OUTPUT + USE SIGNAL + LAYER M7 ( -16 -200 ) ( 16 200 ) + FIXED ( 103952 200 ) N ;
    - ras3_valid + NET ras3_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 106092 200 ) N ;
    - ras3_data[0] + NET ras3_data[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 110412 200 ) N ;
    - ras3_data[127] + NET ras3_data[127] + DIRECTION OUTPUT + USE SIGNAL + LAYER M7 ( -16 -200 ) ( 16 200 ) + FIXED ( 126608 200 ) N ;
    - ras4_valid + NET ras4_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 128700 200 ) N ;
    - ras4_data[0] + NET ras4_data[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 133068 200 ) N ;
    - ras4_data[127] + NET ras4_data[127] + DIRECTION OUTPUT + USE SIGNAL + LAYER M7 ( -16 -200 ) ( 16 200 ) + FIXED ( 149200 200 ) N ;
    - ras5_valid + NET ras5_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 151356 200 ) N ;
    - ras5_data[0] + NET ras5_data[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 155676 200 ) N ;
    - ras5_data[127] + NET ras5_data[127] + DIRECTION OUTPUT + USE SIGNAL + LAYER M7 ( -16 -200 ) ( 16 200 ) + FIXED ( 171856 200 ) N ;
    - ras6_valid + NET ras6_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 173964 200 ) N ;
    - ras6_data[0] + NET ras6_data[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 178284 200 ) N ;
    - ras6_data[127] + NET ras6_data[127] + DIRECTION OUTPUT + USE SIGNAL + LAYER M7 ( -16 -200 ) ( 16 200 ) + FIXED ( 194448 200 ) N ;
    - ras7_valid + NET ras7_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 196620 200 ) N ;
    - ras7_data[0] + NET ras7_data[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 200940 200 ) N ;
    - ras7_data[127] + NET ras7_data[127] + DIRECTION OUTPUT + USE SIGNAL + LAYER M7 ( -16 -200 ) ( 16 200 ) + FIXED ( 217104 200 ) N ;
    - gclk + NET gclk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -200 -12 ) ( 200 12 ) + FIXED ( 109960 113772 ) N ;
    - grst_n + NET grst_n + DIRECTION INPUT + USE SIGNAL + LAYER M6 ( -200 -16 ) ( 200 16 ) + FIXED ( 109960 115024 ) N ;
    - rclk + NET rclk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -200 -12 ) ( 200 12 ) + FIXED ( 109960 116316 ) N ;
    - rrst_n + NET rrst_n + DIRECTION INPUT + USE SIGNAL + LAYER M6 ( -200 -16 ) ( 200 16 ) + FIXED ( 109960 117584 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -200 -12 ) ( 200 12 ) + FIXED ( 109960 118812 ) N ;
    - reg_ack + NET reg_ack + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -200 -12 ) ( 200 12 ) + FIXED ( 109960 176556 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M8 ( -12 -200 ) ( 12 200 ) + FIXED ( 4524 220120 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL + LAYER M7 ( -16 -200 ) ( 16 200 ) + FIXED ( 7568 220120 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 10668 220120 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M7 ( -16 -200 ) ( 16 200 ) + FIXED ( 13712 220120 ) N ;
END PINS
END DESIGN
