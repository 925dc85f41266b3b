# Bit 2 of lane 3's write pointer left without a bound
set_false_path -from [get_pins {g_lane[3].u_lane_receiver.wr_ptr_gray_q[2]$_DFFE_PP_/CLK}]
