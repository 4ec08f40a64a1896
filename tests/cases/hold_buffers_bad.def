VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_buffers_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 96000 11340 ) ;
ROW ROW_0 CoreSite 0 0 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 200 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 7560 N DO 200 BY 1 STEP 480 0 ;
COMPONENTS 16 ;
    - u_core.u_record_writer.count\[0\]$_DFF_PN0_ sg13g2_dfrbp_1 + PLACED ( 0 0 ) N ;
    - u_core.u_record_writer.count\[1\]$_DFF_PN0_ sg13g2_dfrbp_1 + PLACED ( 13920 0 ) N ;
    - u_core.u_record_writer.count\[2\]$_DFF_PN0_ sg13g2_dfrbp_1 + PLACED ( 27840 0 ) N ;
    - u_core.u_record_writer.count\[3\]$_DFF_PN0_ sg13g2_dfrbp_1 + PLACED ( 41760 0 ) N ;
    - sg13g2_nand2_1_101 sg13g2_nand2_1 + PLACED ( 0 3780 ) FS ;
    - sg13g2_nand2_1_102 sg13g2_nand2_1 + PLACED ( 1920 3780 ) FS ;
    - sg13g2_nand2_1_103 sg13g2_nand2_1 + PLACED ( 3840 3780 ) FS ;
    - sg13g2_nand2_1_104 sg13g2_nand2_1 + PLACED ( 5760 3780 ) FS ;
    - sg13g2_nand2_1_105 sg13g2_nand2_1 + PLACED ( 7680 3780 ) FS ;
    - sg13g2_nand2_1_106 sg13g2_nand2_1 + PLACED ( 9600 3780 ) FS ;
    - clkbuf_0_core_clk sg13g2_buf_2 + SOURCE TIMING + PLACED ( 11520 3780 ) FS ;
    - hold1 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 0 7560 ) N ;
    - hold2 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 4320 7560 ) N ;
    - hold3 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 8640 7560 ) N ;
    - FILLER_0_1 sg13g2_fill_8 + SOURCE DIST + PLACED ( 12960 7560 ) N ;
    - FILLER_0_9 sg13g2_fill_8 + SOURCE DIST + PLACED ( 16800 7560 ) N ;
END COMPONENTS
END DESIGN
