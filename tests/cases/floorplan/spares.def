# Two spare flops against a netlist of two cells, far over the spare share
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fuling_frm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 294000 147000 ) ;
ROW ROW_bottom_0 asap7sc7p5t 12528 2160 N DO 938 BY 1 STEP 54 0 ;
ROW ROW_bottom_1 asap7sc7p5t 84024 2160 N DO 955 BY 1 STEP 54 0 ;
ROW ROW_bottom_2 asap7sc7p5t 158382 2160 N DO 919 BY 1 STEP 54 0 ;
ROW ROW_bottom_3 asap7sc7p5t 230796 2160 N DO 920 BY 1 STEP 54 0 ;
ROW ROW_middle_0 asap7sc7p5t 2160 50040 N DO 5364 BY 1 STEP 54 0 ;
ROW ROW_top_0 asap7sc7p5t 39258 144180 FS DO 388 BY 1 STEP 54 0 ;
ROW ROW_top_1 asap7sc7p5t 97524 144180 FS DO 1832 BY 1 STEP 54 0 ;
ROW ROW_top_2 asap7sc7p5t 233766 144180 FS DO 388 BY 1 STEP 54 0 ;
COMPONENTS 16 ;
    - u_lane_buffer0.u_ram_low fakeregfile_64x64 + FIXED ( 2160 2160 ) FN ;
    - u_lane_buffer0.u_ram_high fakeregfile_64x64 + FIXED ( 65220 2160 ) N ;
    - u_lane_buffer1.u_ram_low fakeregfile_64x64 + FIXED ( 75580 2160 ) FN ;
    - u_lane_buffer1.u_ram_high fakeregfile_64x64 + FIXED ( 137640 2160 ) FN ;
    - u_lane_buffer2.u_ram_low fakeregfile_64x64 + FIXED ( 148000 2160 ) FN ;
    - u_lane_buffer2.u_ram_high fakeregfile_64x64 + FIXED ( 210060 2160 ) N ;
    - u_lane_buffer3.u_ram_low fakeregfile_64x64 + FIXED ( 220420 2160 ) FN ;
    - u_lane_buffer3.u_ram_high fakeregfile_64x64 + FIXED ( 282480 2160 ) N ;
    - u_frame_buffer0.u_ram fakeram7_64x256 + FIXED ( 4000 97650 ) FN ;
    - u_frame_buffer1.u_ram fakeram7_64x256 + FIXED ( 62250 97650 ) N ;
    - u_frame_buffer2.u_ram fakeram7_64x256 + FIXED ( 198500 97650 ) FN ;
    - u_frame_buffer3.u_ram fakeram7_64x256 + FIXED ( 256750 97650 ) N ;
    - u_config.ready_q DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 50040 ) N ;
    - u_config.ready_inverter INVx1_ASAP7_75t_R + PLACED ( 22000 50040 ) N ;
    - spare_0_0_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 100000 60000 ) N ;
    - spare_0_0_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 102000 60000 ) N ;
END COMPONENTS
PINS 29 ;
    - lane0_data[0] + NET lane0_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 17520 42 ) N ;
    - lane0_data[127] + NET lane0_data[127] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 29520 42 ) N ;
    - lane0_valid + NET lane0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30520 42 ) N ;
    - rxclk0 + NET rxclk0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 23520 42 ) N ;
    - lane0_rst_n + NET lane0_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 20000 ) N ;
    - lane1_data[0] + NET lane1_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 90940 42 ) N ;
    - lane1_data[127] + NET lane1_data[127] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 102940 42 ) N ;
    - lane1_valid + NET lane1_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 103940 42 ) N ;
    - rxclk1 + NET rxclk1 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 96940 42 ) N ;
    - lane1_rst_n + NET lane1_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 25000 ) N ;
    - lane2_data[0] + NET lane2_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 163360 42 ) N ;
    - lane2_data[127] + NET lane2_data[127] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 175360 42 ) N ;
    - lane2_valid + NET lane2_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 176360 42 ) N ;
    - rxclk2 + NET rxclk2 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 201360 42 ) N ;
    - lane2_rst_n + NET lane2_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 30000 ) N ;
    - lane3_data[0] + NET lane3_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 235780 42 ) N ;
    - lane3_data[127] + NET lane3_data[127] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 247780 42 ) N ;
    - lane3_valid + NET lane3_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 248780 42 ) N ;
    - rxclk3 + NET rxclk3 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 241780 42 ) N ;
    - lane3_rst_n + NET lane3_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 35000 ) N ;
    - fec_data[0] + NET fec_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 140000 146958 ) N ;
    - fec_valid + NET fec_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 150000 146958 ) N ;
    - fec_req + NET fec_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 120000 ) N ;
    - cfg_req_data[0] + NET cfg_req_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 60000 ) N ;
    - cfg_req_ready + NET cfg_req_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 62000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 70000 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 72000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 80000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 82000 ) N ;
END PINS
BLOCKAGES 12 ;
    - PLACEMENT + SOFT RECT ( 10520 2160 ) ( 12520 30160 ) ;
    - PLACEMENT + SOFT RECT ( 63220 2160 ) ( 65220 30160 ) ;
    - PLACEMENT + SOFT RECT ( 83940 2160 ) ( 85940 30160 ) ;
    - PLACEMENT + SOFT RECT ( 146000 2160 ) ( 148000 30160 ) ;
    - PLACEMENT + SOFT RECT ( 156360 2160 ) ( 158360 30160 ) ;
    - PLACEMENT + SOFT RECT ( 208060 2160 ) ( 210060 30160 ) ;
    - PLACEMENT + SOFT RECT ( 228780 2160 ) ( 230780 30160 ) ;
    - PLACEMENT + SOFT RECT ( 280480 2160 ) ( 282480 30160 ) ;
    - PLACEMENT + SOFT RECT ( 37250 97650 ) ( 40250 144450 ) ;
    - PLACEMENT + SOFT RECT ( 59250 97650 ) ( 62250 144450 ) ;
    - PLACEMENT + SOFT RECT ( 231750 97650 ) ( 234750 144450 ) ;
    - PLACEMENT + SOFT RECT ( 253750 97650 ) ( 256750 144450 ) ;
END BLOCKAGES
END DESIGN
