VERSION 5.8 ;
DESIGN cse64_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 10000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 600 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_core.u_clock_ctrl.u_group_mux\[0\].u_mux AO22x2_ASAP7_75t_R + PLACED ( 3000 2160 ) N ;
    - u_core.u_clock_ctrl.u_group_mux\[1\].u_mux AO22x2_ASAP7_75t_R + PLACED ( 11000 2160 ) N ;
    - u_core.u_clock_ctrl.u_group_mux\[2\].u_mux AO22x2_ASAP7_75t_R + PLACED ( 19000 2160 ) N ;
    - u_core.u_clock_ctrl.u_group_mux\[3\].u_mux AO22x2_ASAP7_75t_R + PLACED ( 27000 2160 ) N ;
    - u_core.f0 SDFHx1_ASAP7_75t_R + PLACED ( 4000 2160 ) N ;
    - u_core.f1 SDFHx1_ASAP7_75t_R + PLACED ( 10000 2160 ) N ;
    - u_core.f2 SDFHx1_ASAP7_75t_R + PLACED ( 16000 2160 ) N ;
    - u_core.f3 SDFHx1_ASAP7_75t_R + PLACED ( 22000 2160 ) N ;
    - u_core.f4 SDFHx1_ASAP7_75t_R + PLACED ( 28000 2160 ) N ;
END COMPONENTS
PINS 8 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 13 ;
    - group_clk_0 ( u_core.u_clock_ctrl.u_group_mux\[0\].u_mux Y ) ( u_core.f0 CLK ) + USE CLOCK ;
    - group_clk_1 ( u_core.u_clock_ctrl.u_group_mux\[1\].u_mux Y ) ( u_core.f1 CLK ) ( u_core.f2 CLK ) + USE CLOCK ;
    - group_clk_2 ( u_core.u_clock_ctrl.u_group_mux\[2\].u_mux Y ) ( u_core.f3 CLK ) + USE CLOCK ;
    - group_clk_3 ( u_core.u_clock_ctrl.u_group_mux\[3\].u_mux Y ) ( u_core.f4 CLK ) + USE CLOCK ;
    - scan_0_0 ( PIN scan_in[0] ) ( u_core.f0 SI ) + USE SIGNAL ;
    - scan_0_1 ( u_core.f0 QN ) ( u_core.f1 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_core.f1 QN ) + USE SIGNAL ;
    - scan_1_0 ( PIN scan_in[1] ) ( u_core.f2 SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_core.f2 QN ) + USE SIGNAL ;
    - scan_2_0 ( PIN scan_in[2] ) ( u_core.f3 SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_core.f3 QN ) + USE SIGNAL ;
    - scan_3_0 ( PIN scan_in[3] ) ( u_core.f4 SI ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_core.f4 QN ) + USE SIGNAL ;
END NETS
END DESIGN
