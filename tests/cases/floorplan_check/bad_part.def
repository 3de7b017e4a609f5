# ----------------------------------------------------------------
# bad_part.def  partition floorplan with deliberate misses
# ----------------------------------------------------------------
# The elastic store is turned R90, bank A leaves no west column, a cell
# sits in bank B's halo, a row crosses the staging halo, core_clk and a
# tributary are on the wrong edges, and no scan chain is stitched.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ceu_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1029600 1009260 ) ;
ROW ROW_0 CoreSite 960 3780 FS DO 2141 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 960 94500 N DO 2141 BY 1 STEP 480 0 ;
TRACKS X 0 DO 2145 STEP 480 LAYER Metal4 ;
COMPONENTS 6 ;
    - u_assembler.u_stage_ram.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 240000 90720 ) FS ;
    - u_estore.u_store_ram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 600000 272260 ) W ;
    - u_dpll.u_bank_a.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 100000 543600 ) FS ;
    - u_dpll.u_bank_b.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 240000 800740 ) N ;
    - u_dpll.frequency_q_reg sg13g2_sdfrbpq_1 + PLACED ( 500000 870000 ) N ;
    - u_dpll.sum_gate sg13g2_nand2_1 + PLACED ( 520000 780000 ) N ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 99840 1008900 ) N ;
    - trib_data[0] + NET trib_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 24480 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 30240 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 40320 360 ) N ;
END PINS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( u_dpll.frequency_q_reg CLK ) ;
    - trib_data[0] ( PIN trib_data[0] ) ( u_dpll.frequency_q_reg Q ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
