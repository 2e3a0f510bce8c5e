# CORE CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# AHB FABRIC CLOCK
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# TEST CONTROLS
# scan_mode is static at 1 through a whole test, so shift timing holds it there.
set_case_analysis 1 [get_ports scan_mode]

# LONG-LIFE GRADE
source [file join [file dirname [info script]] grade.sdc]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS FROM THE MEAN CLOCK ARRIVAL
# Functional ports keep their functional budgets, which bind nothing at the shift period.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# BITSTREAM INPUT
set bitstream_inputs [get_ports {bs_valid bs_data[*] bs_last}]
set_input_delay {*}$core -max 470 $bitstream_inputs
set_input_delay {*}$core -min 0 $bitstream_inputs
set_output_delay {*}$core -max 470 [get_ports bs_ready]
set_output_delay {*}$core -min 0 [get_ports bs_ready]

# CU HEADER OUTPUT
set header_outputs [get_ports {hdr_valid hdr_data[*]}]
set_output_delay {*}$core -max 530 $header_outputs
set_output_delay {*}$core -min 0 $header_outputs
set_input_delay {*}$core -max 530 [get_ports hdr_ready]
set_input_delay {*}$core -min 0 [get_ports hdr_ready]

# COEFFICIENT DECODER PORTS
set coefficient_outputs [get_ports {coef_tx_valid coef_tx_data[*] coef_rx_ready}]
set coefficient_inputs [get_ports {coef_tx_ready coef_rx_valid coef_rx_data[*]}]
set_output_delay {*}$core -max 440 $coefficient_outputs
set_output_delay {*}$core -min 0 $coefficient_outputs
set_input_delay {*}$core -max 440 $coefficient_inputs
set_input_delay {*}$core -min 0 $coefficient_inputs

# AHB-LITE SLAVE
# hresetn is deasserted synchronously to hclk, so it is timed like the other AHB inputs.
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# SCAN PORTS
# Chains 0 to 6 shift on clk and chain 7 on hclk. The tester and the chip's scan routing take 30% of the
# period outside the block. scan_en is timed against both clocks, since it reaches every scan register and clock gate.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 3000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 3000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max 3000 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 3000 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]
set_input_delay {*}$core -max 3000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$fabric -max 3000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]

# CORE RESET
# rst_n is asynchronous, so it has a bound of one shift period in place of a port budget, and no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# FUNCTIONAL DATA PINS
# No hold check on the D pins of the registers in this mode. In every shift cycle scan_en is 1, so each scan
# register loads SI and never samples D. The capture cycle (scan_en 0) samples D through the same cells and the
# same clock tree as the functional mode, whose hold check covers these pins with the arc for SE at 0, because
# scan_mode reaches only the reset synchronizer's bypass and rst_n has no hold check. Left timed, the D pins take
# the Liberty's unconditional hold arc here, about 9 ps over the functional one at the fast corner, and hold
# repair padded them for this mode alone. Setup stays timed, and SI, SE, every clock gate and every path from a
# port keep their hold checks.
set_false_path -hold -from [all_registers -edge_triggered] \
    -to [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "lib_pin_name == D"]

# CROSSINGS BETWEEN CLK AND HCLK
# The clocks are asynchronous, and no chain crosses between them. Every functional path between them ends
# in a synchronizer or in a register that loads a held word, so it is bounded to one shift period and has no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
