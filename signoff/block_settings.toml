# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
# The Liberty copies differ from the kit's only in having no power groups, so
# that a macro's power is the figure under [power] (make macro-power).
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]
lib = "build/macro_power/fakeregfile_64x64.lib"

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]
lib = "build/macro_power/fakeram7_256x32.lib"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched after the first global placement and stitched again along the clock tree once it is built"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at its pin and reaches the core only through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan shift, scan_mode takes rst_n past its synchronizer, and the tester holds it inactive"

# SHIFT AND SCAN PORT BUDGETS
# In scan shift the functional ports keep their functional budgets. Scan ports have 30% of their
# clock's period outside the block in both modes.
[[timing.port]]
name = "bs_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "hdr_*"
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "coef_*"
modes = ["shift"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]

[[timing.port]]
name = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hrdata", "hreadyout", "hresp", "irq"]
modes = ["shift"]
input_ns = [0.0, 1.250]
output_ns = [0.0, 1.250]

[[timing.port]]
name = ["scan_in", "scan_out"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_pct = [0.0, 30.0]

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_register_slave.core_reset_flag", "u_ahb_register_slave.u_ahb_reset_sync.second_stage", "u_ahb_register_slave.command_acknowledge", "u_ahb_register_slave.status_request", "u_ahb_register_slave.core_active"]
to = ["u_ahb_register_slave.u_core_reset_sync.first_stage", "u_ahb_register_slave.u_ahb_reset_echo_sync.first_stage", "u_ahb_register_slave.u_command_acknowledge_sync.first_stage", "u_ahb_register_slave.u_status_request_sync.first_stage", "u_ahb_register_slave.u_core_active_sync.first_stage"]
reason = "core reset state, command acknowledge, status request and core activity enter hclk through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_register_slave.ahb_reset_flag", "u_ahb_register_slave.u_core_reset_sync.second_stage", "u_ahb_register_slave.command_request", "u_ahb_register_slave.status_acknowledge"]
to = ["u_ahb_register_slave.u_ahb_reset_sync.first_stage", "u_ahb_register_slave.u_core_reset_echo_sync.first_stage", "u_ahb_register_slave.u_command_request_sync.first_stage", "u_ahb_register_slave.u_status_acknowledge_sync.first_stage"]
reason = "AHB reset state, command request and status acknowledge enter clk through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_register_slave.config0", "u_ahb_register_slave.config1_first_x", "u_ahb_register_slave.config1_first_y", "u_ahb_register_slave.config1_width", "u_ahb_register_slave.config2", "u_ahb_register_slave.sequence0", "u_ahb_register_slave.sequence1"]
reason = "CFG0 to CFG2, SEQ0 and SEQ1 are held from request to acknowledge, and the core captures them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_register_slave.snapshot_error", "u_ahb_register_slave.snapshot_perf0", "u_ahb_register_slave.snapshot_perf1", "u_ahb_register_slave.snapshot_orphaned"]
reason = "the status snapshot is held from request to acknowledge, and the AHB side takes it on the synchronized request"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["coef_rx_data[50]", "coef_rx_data[51]", "coef_rx_data[52]", "coef_rx_data[53]", "coef_rx_data[54]", "coef_rx_data[55]", "coef_rx_data[56]", "coef_rx_data[57]", "coef_rx_data[58]", "coef_rx_data[59]", "coef_rx_data[60]", "coef_rx_data[61]", "coef_rx_data[62]", "coef_rx_data[63]", "coef_rx_data[64]", "coef_rx_data[65]", "coef_rx_data[66]", "coef_rx_data[67]", "coef_rx_data[68]", "coef_rx_data[69]", "coef_rx_data[70]", "coef_rx_data[71]", "coef_rx_data[72]", "coef_rx_data[73]", "coef_rx_data[74]", "coef_rx_data[75]", "coef_rx_data[76]", "coef_rx_data[77]", "coef_rx_data[78]", "coef_rx_data[79]", "coef_rx_data[80]", "coef_rx_data[81]", "coef_rx_data[82]", "coef_rx_data[83]", "coef_rx_data[84]", "coef_rx_data[85]", "coef_rx_data[86]", "coef_rx_data[87]"]
reason = "bits 50 to 87 of the returned state are reserved in the handoff format; the block loads range, offset, position and tag only"

[[allow]]
what = "unread_input"
names = ["hsize[0]", "hsize[1]", "hsize[2]", "haddr[0]", "haddr[1]", "htrans[0]"]
reason = "every register is a word: sub-word sizes act on the whole word, and NONSEQ and SEQ are taken alike"

[[allow]]
what = "unread_input"
names = ["hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no register has a field above bit 25"

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["coef_tx_data[85]", "coef_tx_data[86]", "coef_tx_data[87]"]
reason = "bits 85 to 87 of the handoff to the coefficient decoder are reserved in the handoff format and sent as 0"
