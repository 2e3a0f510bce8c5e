kind = "block"
kit = "asap7"

# The first synthesis put the planned size at about 33,000 cells; this ceiling is twice that.
cells = 66000

[timing]
max_slew_ns = 0.120
max_fanout = 24

# FUNCTIONAL CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

# SCAN SHIFT CLOCKS
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.075]

# FUNCTIONAL PORT BUDGETS
[[timing.port]]
name = "bs_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "hdr_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "coef_*"
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]

[[timing.port]]
name = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hrdata", "hreadyout", "hresp", "irq"]
modes = ["func"]
input_ns = [0.0, 1.250]
output_ns = [0.0, 1.250]

# DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[limits]
ir_drop_pct = 2.5

[power]
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeram7_256x32 = 1.5

# THROUGHPUT
[[goal]]
figure = "bench_lcu_cycles_max"
max = 3400

[[goal]]
figure = "bench_cu_gap_max"
max = 3

# OUTLINE
# The die at 56% utilization. Release 2.0 needed 17,948 um2 (158.652 x 113.130 um); release 3.0 may add about 8%
# for the Main profile's coding tools.
[[goal]]
figure = "die_area_um2"
max = 19500
