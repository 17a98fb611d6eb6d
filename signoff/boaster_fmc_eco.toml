include = "signoff/boaster_fmc.limits.toml"
design = "build/boaster_fmc/metal_eco/source/design.json"
patience = 3

# The metal-only ECO of release 1.2 (eco/, make metal-eco): the patched RTL
# and testbench are copies under build/, written by make metal-eco-source.
[vars]
build = "build/boaster_fmc"
eco = "build/boaster_fmc/metal_eco"

[files]
synth = "$eco/synth/boaster_fmc.v"
def = "$eco/boaster_fmc.def"
gds = "$eco/boaster_fmc.gds"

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

# Only metal and via layers may change: every cell of release 1.2 stays in
# its place with its size, spares and tie cells included, and the abstract
# that chip integration placed stays as it was.
[frozen]
start = "$build/final/boaster_fmc.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]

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
to = ["u_far_port.u_core_link_reset_sync.stage1_n", "u_far_port.u_core_link_reset_sync.stage2_n", "u_far_port.u_link_pin_reset_sync.stage1_n", "u_far_port.u_link_pin_reset_sync.stage2_n", "u_far_port.u_rx_lane*.u_reset_sync.stage*_n", "u_far_port.u_tx_reset_sync.stage1_n", "u_far_port.u_tx_reset_sync.stage2_n"]
modes = ["func"]
reason = "the link reset pin, asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_regs.u_apb_reset_sync.stage1_n", "u_apb_regs.u_apb_reset_sync.stage2_n"]
modes = ["func"]
reason = "the APB reset pin, asserted asynchronously and released through its synchronizer"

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

# The grid and its feed points are those of release 1.2, which the ECO does
# not touch, so the drop is judged in that release's configuration.
