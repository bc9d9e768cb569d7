# ============================================================================
# cell_report_tiny.def : three flops, a clock buffer and one spare
# ============================================================================
#
# Cell area 1.22472 um2, of which the spare NAND holds 0.05832 um2. The
# buffer drives the flops' clock from a net marked as clock, so it counts as
# a clock tree buffer although its own output net is not marked.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_report_tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
COMPONENTS 8 ;
    - r0 SDFHx1_ASAP7_75t_L + PLACED ( 540 270 ) N ;
    - r1 SDFHx1_ASAP7_75t_L + PLACED ( 1890 270 ) N ;
    - r2 SDFHx1_ASAP7_75t_L + PLACED ( 3240 270 ) N ;
    - clkbuf_0 BUFx2_ASAP7_75t_L + PLACED ( 4590 270 ) N ;
    - spare_g00_nand2_1 NAND2xp5_ASAP7_75t_L + PLACED ( 4860 270 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 270 270 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_L + PLACED ( 5076 270 ) N ;
    - FILLER_1 DECAPx1_ASAP7_75t_L + PLACED ( 5130 270 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( clkbuf_0 A ) + USE CLOCK ;
    - clk_buffered ( clkbuf_0 Y ) ( r0 CLK ) ( r1 CLK )
      ( r2 CLK ) + USE SIGNAL ;
END NETS
END DESIGN
