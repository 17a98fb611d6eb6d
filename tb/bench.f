tb/fmc_tb_pkg.sv
views/d2d_phy.v
tb/tb_mesh_agent.sv
tb/tb_near_memory.sv
tb/tb_far_memory.sv
tb/tb_apb_master.sv
tb/tb_control_check.sv
tb/tb_lane_edges.sv
tb/tb_boaster_fmc.sv
