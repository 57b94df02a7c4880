# Faults: chain 4 crosses into rxclk1, chain 5 ends on a synchronizer's first stage, one plain flop
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fuling_frm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 600 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
    - u_receiver0.count_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 3000 2160 ) N ;
    - u_receiver0.count_q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 4500 2160 ) N ;
    - u_receiver1.count_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 6000 2160 ) N ;
    - u_receiver1.count_q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 7500 2160 ) N ;
    - u_receiver2.count_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 9000 2160 ) N ;
    - u_receiver2.count_q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 10500 2160 ) N ;
    - u_receiver3.count_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 12000 2160 ) N ;
    - u_receiver3.count_q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 13500 2160 ) N ;
    - u_config.data_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 15000 2160 ) N ;
    - u_receiver1.stray_q SDFHx1_ASAP7_75t_R + PLACED ( 16500 2160 ) N ;
    - u_config.data_q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 18000 2160 ) N ;
    - u_config.data_q\[2\] SDFHx1_ASAP7_75t_R + PLACED ( 19500 2160 ) N ;
    - u_lane_sync.locked_meta SDFHx1_ASAP7_75t_R + PLACED ( 21000 2160 ) N ;
    - u_core_reset_sync.stage1 DFFHQNx1_ASAP7_75t_R + PLACED ( 22500 2160 ) N ;
    - u_config.plain_q DFFHQNx1_ASAP7_75t_R + PLACED ( 24000 2160 ) N ;
END COMPONENTS
PINS 18 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - rxclk0 + NET rxclk0 + DIRECTION INPUT + USE SIGNAL ;
    - rxclk1 + NET rxclk1 + DIRECTION INPUT + USE SIGNAL ;
    - rxclk2 + NET rxclk2 + DIRECTION INPUT + USE SIGNAL ;
    - rxclk3 + NET rxclk3 + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 25 ;
    - rxclk0 ( PIN rxclk0 ) ( u_receiver0.count_q\[0\] CLK ) ( u_receiver0.count_q\[1\] CLK ) + USE CLOCK ;
    - rxclk1 ( PIN rxclk1 ) ( u_receiver1.count_q\[0\] CLK ) ( u_receiver1.count_q\[1\] CLK ) ( u_receiver1.stray_q CLK ) + USE CLOCK ;
    - rxclk2 ( PIN rxclk2 ) ( u_receiver2.count_q\[0\] CLK ) ( u_receiver2.count_q\[1\] CLK ) + USE CLOCK ;
    - rxclk3 ( PIN rxclk3 ) ( u_receiver3.count_q\[0\] CLK ) ( u_receiver3.count_q\[1\] CLK ) + USE CLOCK ;
    - core_clk ( PIN core_clk ) ( u_config.data_q\[0\] CLK ) ( u_config.data_q\[1\] CLK ) ( u_config.data_q\[2\] CLK ) ( u_lane_sync.locked_meta CLK ) ( u_core_reset_sync.stage1 CLK ) ( u_config.plain_q CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_receiver0.count_q\[0\] SE ) ( u_receiver0.count_q\[1\] SE ) ( u_receiver1.count_q\[0\] SE ) ( u_receiver1.count_q\[1\] SE ) ( u_receiver2.count_q\[0\] SE ) ( u_receiver2.count_q\[1\] SE ) ( u_receiver3.count_q\[0\] SE ) ( u_receiver3.count_q\[1\] SE ) ( u_config.data_q\[0\] SE ) ( u_receiver1.stray_q SE ) ( u_config.data_q\[1\] SE ) ( u_config.data_q\[2\] SE ) ( u_lane_sync.locked_meta SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_receiver0.count_q\[0\] SI ) ;
    - u_receiver0.count_q\[0\]_qn ( u_receiver0.count_q\[0\] QN ) ( u_receiver0.count_q\[1\] SI ) ( u_receiver0.count_q\[0\] D ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_receiver0.count_q\[1\] QN ) ( u_receiver0.count_q\[1\] D ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_receiver1.count_q\[0\] SI ) ;
    - u_receiver1.count_q\[0\]_qn ( u_receiver1.count_q\[0\] QN ) ( u_receiver1.count_q\[1\] SI ) ( u_receiver1.count_q\[0\] D ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_receiver1.count_q\[1\] QN ) ( u_receiver1.count_q\[1\] D ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_receiver2.count_q\[0\] SI ) ;
    - u_receiver2.count_q\[0\]_qn ( u_receiver2.count_q\[0\] QN ) ( u_receiver2.count_q\[1\] SI ) ( u_receiver2.count_q\[0\] D ) ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_receiver2.count_q\[1\] QN ) ( u_receiver2.count_q\[1\] D ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_receiver3.count_q\[0\] SI ) ;
    - u_receiver3.count_q\[0\]_qn ( u_receiver3.count_q\[0\] QN ) ( u_receiver3.count_q\[1\] SI ) ( u_receiver3.count_q\[0\] D ) ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_receiver3.count_q\[1\] QN ) ( u_receiver3.count_q\[1\] D ) ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_config.data_q\[0\] SI ) ;
    - u_config.data_q\[0\]_qn ( u_config.data_q\[0\] QN ) ( u_receiver1.stray_q SI ) ( u_config.data_q\[0\] D ) ;
    - u_receiver1.stray_q_qn ( u_receiver1.stray_q QN ) ( u_config.data_q\[1\] SI ) ( u_receiver1.stray_q D ) ;
    - scan_out[4] ( PIN scan_out[4] ) ( u_config.data_q\[1\] QN ) ( u_config.data_q\[1\] D ) ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_config.data_q\[2\] SI ) ;
    - u_config.data_q\[2\]_qn ( u_config.data_q\[2\] QN ) ( u_lane_sync.locked_meta SI ) ( u_config.data_q\[2\] D ) ;
    - scan_out[5] ( PIN scan_out[5] ) ( u_lane_sync.locked_meta QN ) ( u_lane_sync.locked_meta D ) ;
END NETS
END DESIGN
