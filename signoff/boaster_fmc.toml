include = "signoff/boaster_fmc.limits.toml"
design = "design.json"
patience = 3

[vars]
build = "build/boaster_fmc"

[files]
synth = "$build/synth/boaster_fmc.v"
def = "$build/final/boaster_fmc.def"
gds = "$build/final/boaster_fmc.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["views/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# the PHY's black-box views, generated from the block's abstract (make phy-view)
[[rebuilt]]
committed = "views/d2d_phy_*.lib"
built = "$build/phy/views/d2d_phy_*.lib"

[[rebuilt]]
committed = "views/d2d_phy.lef"
built = "$build/phy/views/d2d_phy.lef"

[[rebuilt]]
committed = "views/d2d_phy_stub.v"
built = "$build/phy/views/d2d_phy_stub.v"

# Release 1.3 changes the RTL, so it is synthesized, placed and routed
# afresh inside the abstract that chip integration placed, which releases
# 1.2 and 1.2.1 share. Left out, with their reasons:
#   netlist      the changed RTL is synthesized again, so cells and connections change
#   logic        the RTL change alters the function, where logic allows only sizing, buffering and cloning
#   clock_tree   the tree is built again for the new register set, so its cells and sinks change
#   placement    the new netlist is placed from the start, so release 1.2's cells move or go
#   base_layers  a new netlist is not a metal-only change
#   layers       every signal net is routed again, so no routing layer keeps its wires
[frozen]
start = "$build/release_1.2/boaster_fmc.def"
keep = ["ports", "pins", "pin_order", "outline"]

# near tag hits decided at E4 as misses that fetch their vector again; the
# RTL's hit-bound assertions time the replay and pass, the testbench's own
# judgement of must-hits fails
[[fault]]
patch = "tests/cases/hit_decided_as_miss.patch"
fails = "bench"

# one pin of the final layout moved a track along its edge
[[fault]]
name = "frozen_pin_moved"
build = "awk -f tests/cases/frozen_pin_moved.awk build/boaster_fmc/final/boaster_fmc.def > build/frozen_pin_moved.def && mv build/frozen_pin_moved.def build/boaster_fmc/final/boaster_fmc.def"
fails = "frozen:pins"

# clock-domain crossings
[[crossing]]
scheme = "other"
from = ["u_apb_regs.*", "u_far_port.*"]
to = ["scan_out"]
modes = ["func"]
reason = "the last flop of a chain that ends in the register access or link domains drives its scan output, which is read only in shift mode, where one test clock drives every domain; the chains are stitched by location, so the last flops can change from one layout to the next"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_apb_regs.u_reg_core.acknowledge", "u_far_port.u_rx_lane*.u_fifo.read_gray", "u_far_port.u_rx_lane*.u_fifo.write_gray", "u_far_port.u_tx_fifo.read_gray", "u_far_port.u_tx_fifo.write_gray"]
reason = "the register handshake's request and acknowledge, and the Gray-coded pointers of the link FIFOs, each through two flops"

[[crossing]]
scheme = "reset"
from = ["d2d_rst_n"]
to = ["u_far_port.u_core_link_reset_sync.stage1_n", "u_far_port.u_link_pin_reset_sync.stage1_n", "u_far_port.u_rx_lane*.u_reset_sync.stage*_n", "u_far_port.u_tx_reset_sync.stage1_n", "u_far_port.u_tx_reset_sync.stage2_n"]
modes = ["func"]
reason = "the link reset pin, released through a synchronizer in each domain; in the core domain (the link FIFOs' core side and the swap record's clear) it asserts through both flops of its synchronizer, so only the first flop is cleared by the pin"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_regs.u_apb_reset_sync.stage1_n", "u_apb_regs.u_apb_reset_sync.stage2_n", "u_apb_core_reset_sync.stage1_n"]
modes = ["func"]
reason = "the APB reset pin, asserted asynchronously and released through its synchronizer; its copy in the core domain, which only the swap record's clear reads, asserts through both flops, so only the first flop is cleared by the pin"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "u_far_port.u_core_link_reset_sync.stage2_n", "u_far_port.u_rx_lane*.u_reset_sync.stage*_n", "u_far_port.u_tx_reset_sync.stage2_n"]
modes = ["func"]
reason = "a link FIFO side is reset while either domain is in reset, so each side's synchronizer is cleared by the other domain's reset"

[[crossing]]
scheme = "qualified"
from = ["u_far_port.u_tx_fifo.g_entry[*].entry_data", "u_far_port.u_rx_lane*.u_fifo.g_entry[*].entry_data"]
reason = "FIFO words are written two read clocks before the synchronized write pointer shows them, and held until the read pointer passes"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_swap_threshold", "u_apb_regs.request_swap_enable", "u_apb_regs.request_counter", "u_apb_regs.request_status", "u_apb_regs.request_init", "u_apb_regs.request_init_first", "u_apb_regs.request_init_count", "u_apb_regs.request_epoch_cycles", "u_apb_regs.request_reload", "u_apb_regs.u_reg_core.read_data"]
reason = "register data is held by its sender while the handshake's request or acknowledge is up, and is taken only after that signal is synchronized"


# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what = "unread_input"
names = ["mesh_req_last", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "a mesh request's beat count follows from mesh_req_write, so last is only checked by an assertion; no register has a field in write data bits 31:24"

# feed points, generated by flow/feed_points.tcl (make feed-points) from the grid
[power]
sources.VDD = [
  ["M7", 3.832, 13.844],
  ["M7", 3.832, 35.444],
  ["M7", 3.832, 57.044],
  ["M7", 3.832, 78.644],
  ["M7", 3.832, 100.244],
  ["M7", 3.832, 121.844],
  ["M7", 3.832, 143.444],
  ["M7", 14.632, 13.844],
  ["M7", 14.632, 35.444],
  ["M7", 14.632, 57.044],
  ["M7", 14.632, 78.644],
  ["M7", 14.632, 100.244],
  ["M7", 14.632, 121.844],
  ["M7", 14.632, 143.444],
  ["M7", 25.432, 13.844],
  ["M7", 25.432, 35.444],
  ["M7", 25.432, 57.044],
  ["M7", 25.432, 78.644],
  ["M7", 25.432, 100.244],
  ["M7", 25.432, 121.844],
  ["M7", 25.432, 143.444],
  ["M7", 36.232, 13.844],
  ["M7", 36.232, 35.444],
  ["M7", 36.232, 57.044],
  ["M7", 36.232, 78.644],
  ["M7", 36.232, 100.244],
  ["M7", 36.232, 121.844],
  ["M7", 36.232, 143.444],
  ["M7", 47.032, 13.844],
  ["M7", 47.032, 35.444],
  ["M7", 47.032, 57.044],
  ["M7", 47.032, 78.644],
  ["M7", 47.032, 100.244],
  ["M7", 47.032, 121.844],
  ["M7", 47.032, 143.444],
  ["M7", 57.832, 13.844],
  ["M7", 57.832, 35.444],
  ["M7", 57.832, 57.044],
  ["M7", 57.832, 78.644],
  ["M7", 57.832, 100.244],
  ["M7", 57.832, 121.844],
  ["M7", 57.832, 143.444],
  ["M7", 68.632, 13.844],
  ["M7", 68.632, 35.444],
  ["M7", 68.632, 57.044],
  ["M7", 68.632, 78.644],
  ["M7", 68.632, 100.244],
  ["M7", 68.632, 121.844],
  ["M7", 68.632, 143.444],
  ["M7", 79.432, 13.844],
  ["M7", 79.432, 35.444],
  ["M7", 79.432, 57.044],
  ["M7", 79.432, 78.644],
  ["M7", 79.432, 100.244],
  ["M7", 79.432, 121.844],
  ["M7", 79.432, 143.444],
  ["M7", 90.232, 13.844],
  ["M7", 90.232, 35.444],
  ["M7", 90.232, 57.044],
  ["M7", 90.232, 78.644],
  ["M7", 90.232, 100.244],
  ["M7", 90.232, 121.844],
  ["M7", 90.232, 143.444],
  ["M7", 101.032, 13.844],
  ["M7", 101.032, 35.444],
  ["M7", 101.032, 57.044],
  ["M7", 101.032, 78.644],
  ["M7", 101.032, 100.244],
  ["M7", 101.032, 121.844],
  ["M7", 101.032, 143.444],
  ["M7", 111.832, 13.844],
  ["M7", 111.832, 35.444],
  ["M7", 111.832, 57.044],
  ["M7", 111.832, 78.644],
  ["M7", 111.832, 100.244],
  ["M7", 111.832, 121.844],
  ["M7", 111.832, 143.444],
  ["M7", 122.632, 13.844],
  ["M7", 122.632, 35.444],
  ["M7", 122.632, 57.044],
  ["M7", 122.632, 78.644],
  ["M7", 122.632, 100.244],
  ["M7", 122.632, 121.844],
  ["M7", 122.632, 143.444],
  ["M7", 133.432, 13.844],
  ["M7", 133.432, 35.444],
  ["M7", 133.432, 57.044],
  ["M7", 133.432, 78.644],
  ["M7", 133.432, 100.244],
  ["M7", 133.432, 121.844],
  ["M7", 133.432, 143.444],
  ["M7", 144.232, 13.844],
  ["M7", 144.232, 35.444],
  ["M7", 144.232, 57.044],
  ["M7", 144.232, 78.644],
  ["M7", 144.232, 100.244],
  ["M7", 144.232, 121.844],
  ["M7", 144.232, 143.444],
  ["M7", 155.032, 13.844],
  ["M7", 155.032, 35.444],
  ["M7", 155.032, 57.044],
  ["M7", 155.032, 78.644],
  ["M7", 155.032, 100.244],
  ["M7", 155.032, 121.844],
  ["M7", 155.032, 143.444],
  ["M7", 165.832, 13.844],
  ["M7", 165.832, 35.444],
  ["M7", 165.832, 57.044],
  ["M7", 165.832, 78.644],
  ["M7", 165.832, 100.244],
  ["M7", 165.832, 121.844],
  ["M7", 165.832, 143.444],
  ["M7", 176.632, 13.844],
  ["M7", 176.632, 35.444],
  ["M7", 176.632, 57.044],
  ["M7", 176.632, 78.644],
  ["M7", 176.632, 100.244],
  ["M7", 176.632, 121.844],
  ["M7", 176.632, 143.444],
  ["M7", 187.432, 13.844],
  ["M7", 187.432, 35.444],
  ["M7", 187.432, 57.044],
  ["M7", 187.432, 78.644],
  ["M7", 187.432, 100.244],
  ["M7", 187.432, 121.844],
  ["M7", 187.432, 143.444],
  ["M7", 198.232, 13.844],
  ["M7", 198.232, 35.444],
  ["M7", 198.232, 57.044],
  ["M7", 198.232, 78.644],
  ["M7", 198.232, 100.244],
  ["M7", 198.232, 121.844],
  ["M7", 198.232, 143.444],
  ["M7", 209.032, 13.844],
  ["M7", 209.032, 35.444],
  ["M7", 209.032, 57.044],
  ["M7", 209.032, 78.644],
  ["M7", 209.032, 100.244],
  ["M7", 209.032, 121.844],
  ["M7", 209.032, 143.444],
  ["M7", 219.832, 13.844],
  ["M7", 219.832, 35.444],
  ["M7", 219.832, 57.044],
  ["M7", 219.832, 78.644],
  ["M7", 219.832, 100.244],
  ["M7", 219.832, 121.844],
  ["M7", 219.832, 143.444]
]
sources.VSS = [
  ["M7", 3.160, 2.660],
  ["M7", 3.160, 24.260],
  ["M7", 3.160, 45.860],
  ["M7", 3.160, 67.460],
  ["M7", 3.160, 89.060],
  ["M7", 3.160, 110.660],
  ["M7", 3.160, 132.260],
  ["M7", 13.960, 2.660],
  ["M7", 13.960, 24.260],
  ["M7", 13.960, 45.860],
  ["M7", 13.960, 67.460],
  ["M7", 13.960, 89.060],
  ["M7", 13.960, 110.660],
  ["M7", 13.960, 132.260],
  ["M7", 24.760, 2.660],
  ["M7", 24.760, 24.260],
  ["M7", 24.760, 45.860],
  ["M7", 24.760, 67.460],
  ["M7", 24.760, 89.060],
  ["M7", 24.760, 110.660],
  ["M7", 24.760, 132.260],
  ["M7", 35.560, 2.660],
  ["M7", 35.560, 24.260],
  ["M7", 35.560, 45.860],
  ["M7", 35.560, 67.460],
  ["M7", 35.560, 89.060],
  ["M7", 35.560, 110.660],
  ["M7", 35.560, 132.260],
  ["M7", 46.360, 2.660],
  ["M7", 46.360, 24.260],
  ["M7", 46.360, 45.860],
  ["M7", 46.360, 67.460],
  ["M7", 46.360, 89.060],
  ["M7", 46.360, 110.660],
  ["M7", 46.360, 132.260],
  ["M7", 57.160, 2.660],
  ["M7", 57.160, 24.260],
  ["M7", 57.160, 45.860],
  ["M7", 57.160, 67.460],
  ["M7", 57.160, 89.060],
  ["M7", 57.160, 110.660],
  ["M7", 57.160, 132.260],
  ["M7", 67.960, 2.660],
  ["M7", 67.960, 24.260],
  ["M7", 67.960, 45.860],
  ["M7", 67.960, 67.460],
  ["M7", 67.960, 89.060],
  ["M7", 67.960, 110.660],
  ["M7", 67.960, 132.260],
  ["M7", 78.760, 2.660],
  ["M7", 78.760, 24.260],
  ["M7", 78.760, 45.860],
  ["M7", 78.760, 67.460],
  ["M7", 78.760, 89.060],
  ["M7", 78.760, 110.660],
  ["M7", 78.760, 132.260],
  ["M7", 89.560, 2.660],
  ["M7", 89.560, 24.260],
  ["M7", 89.560, 45.860],
  ["M7", 89.560, 67.460],
  ["M7", 89.560, 89.060],
  ["M7", 89.560, 110.660],
  ["M7", 89.560, 132.260],
  ["M7", 100.360, 2.660],
  ["M7", 100.360, 24.260],
  ["M7", 100.360, 45.860],
  ["M7", 100.360, 67.460],
  ["M7", 100.360, 89.060],
  ["M7", 100.360, 110.660],
  ["M7", 100.360, 132.260],
  ["M7", 111.160, 2.660],
  ["M7", 111.160, 24.260],
  ["M7", 111.160, 45.860],
  ["M7", 111.160, 67.460],
  ["M7", 111.160, 89.060],
  ["M7", 111.160, 110.660],
  ["M7", 111.160, 132.260],
  ["M7", 121.960, 2.660],
  ["M7", 121.960, 24.260],
  ["M7", 121.960, 45.860],
  ["M7", 121.960, 67.460],
  ["M7", 121.960, 89.060],
  ["M7", 121.960, 110.660],
  ["M7", 121.960, 132.260],
  ["M7", 132.760, 2.660],
  ["M7", 132.760, 24.260],
  ["M7", 132.760, 45.860],
  ["M7", 132.760, 67.460],
  ["M7", 132.760, 89.060],
  ["M7", 132.760, 110.660],
  ["M7", 132.760, 132.260],
  ["M7", 143.560, 2.660],
  ["M7", 143.560, 24.260],
  ["M7", 143.560, 45.860],
  ["M7", 143.560, 67.460],
  ["M7", 143.560, 89.060],
  ["M7", 143.560, 110.660],
  ["M7", 143.560, 132.260],
  ["M7", 154.360, 2.660],
  ["M7", 154.360, 24.260],
  ["M7", 154.360, 45.860],
  ["M7", 154.360, 67.460],
  ["M7", 154.360, 89.060],
  ["M7", 154.360, 110.660],
  ["M7", 154.360, 132.260],
  ["M7", 165.160, 2.660],
  ["M7", 165.160, 24.260],
  ["M7", 165.160, 45.860],
  ["M7", 165.160, 67.460],
  ["M7", 165.160, 89.060],
  ["M7", 165.160, 110.660],
  ["M7", 165.160, 132.260],
  ["M7", 175.960, 2.660],
  ["M7", 175.960, 24.260],
  ["M7", 175.960, 45.860],
  ["M7", 175.960, 67.460],
  ["M7", 175.960, 89.060],
  ["M7", 175.960, 110.660],
  ["M7", 175.960, 132.260],
  ["M7", 186.760, 2.660],
  ["M7", 186.760, 24.260],
  ["M7", 186.760, 45.860],
  ["M7", 186.760, 67.460],
  ["M7", 186.760, 89.060],
  ["M7", 186.760, 110.660],
  ["M7", 186.760, 132.260],
  ["M7", 197.560, 2.660],
  ["M7", 197.560, 24.260],
  ["M7", 197.560, 45.860],
  ["M7", 197.560, 67.460],
  ["M7", 197.560, 89.060],
  ["M7", 197.560, 110.660],
  ["M7", 197.560, 132.260],
  ["M7", 208.360, 2.660],
  ["M7", 208.360, 24.260],
  ["M7", 208.360, 45.860],
  ["M7", 208.360, 67.460],
  ["M7", 208.360, 89.060],
  ["M7", 208.360, 110.660],
  ["M7", 208.360, 132.260],
  ["M7", 219.160, 2.660],
  ["M7", 219.160, 24.260],
  ["M7", 219.160, 45.860],
  ["M7", 219.160, 67.460],
  ["M7", 219.160, 89.060],
  ["M7", 219.160, 110.660],
  ["M7", 219.160, 132.260]
]
