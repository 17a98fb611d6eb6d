# one near port output left without its output delay
unset_output_delay -clock core_clk [get_ports near_req_valid]
