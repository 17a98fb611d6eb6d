# the link reset under a name that the block does not have
set_false_path -hold -from [get_ports d2d_rx_rst_n]
