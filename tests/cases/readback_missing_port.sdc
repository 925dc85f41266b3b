# Budget on a port that the block does not have
set_input_delay 100 -clock core_clk [get_ports fab_req_poison]
