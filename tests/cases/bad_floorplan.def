VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fkf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2218240 1385680 ) ;
ROW ROW_0 CoreSite 20000 20000 N DO 4538 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20000 23780 FS DO 4538 BY 1 STEP 480 0 ;
ROW ROW_355 CoreSite 20000 1361900 FS DO 1240 BY 1 STEP 480 0 ;
COMPONENTS 10 ;
    - u_work_memory.u_wm0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIRM ( 615280 1242900 ) N ;
    - u_work_memory.u_wm1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIRM ( 1409760 1242900 ) N ;
    - u_work_memory.u_wm2.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIRM ( 1409760 1024120 ) N ;
    - u_work_memory.u_wm3.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIRM ( 1409760 895340 ) N ;
    - u_input_buffer.u_ib_b0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIRM ( 1409760 676560 ) FS ;
    - u_input_buffer.u_ib_b1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIRM ( 1409760 547780 ) N ;
    - u_input_buffer.u_ib_a0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIRM ( 1409760 329000 ) FS ;
    - u_input_buffer.u_ib_a1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIRM ( 1409760 200220 ) N ;
    - u_control.u_sync_req.stage sg13g2_sdfrbpq_1 + PLACED ( 700000 100000 ) N ;
    - u_egress.valid_q sg13g2_dfrbpq_1 + PLACED ( 100000 900000 ) N ;
END COMPONENTS
PINS 3 ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + PLACED ( 300000 1385180 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + PLACED ( 1200000 500 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + PLACED ( 1204800 500 ) N ;
END PINS
NETS 2 ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_control.u_sync_req.stage SCD ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( u_control.u_sync_req.stage Q ) + USE SIGNAL ;
END NETS
END DESIGN
