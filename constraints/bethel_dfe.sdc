# Bethel-DFE constraints shared by every mode

# Clock uncertainty
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {symbol_valid symbol_iq* symbol_point*}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
set jtag [at_mean_arrival tck]
set core_period [get_property [get_clocks clk] period]
set apb_period [get_property [get_clocks pclk] period]
set jtag_period [get_property [get_clocks tck] period]

# Samples on the west edge
set sample_ports [get_ports {sample_valid sample_data*}]
set_input_delay {*}$core -max 3.0 $sample_ports
set_input_delay {*}$core -min 0.0 $sample_ports

# Symbols on the east edge
set symbol_ports [get_ports {symbol_valid symbol_iq* symbol_point*}]
set_output_delay {*}$core -max 3.8 $symbol_ports
set_output_delay {*}$core -min 0.0 $symbol_ports

# APB on the north edge
set apb_budget [expr {0.45 * $apb_period}]
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb -max $apb_budget $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max $apb_budget $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# JTAG on the north edge
set jtag_budget [expr {0.45 * $jtag_period}]
set jtag_inputs [get_ports {tms tdi}]
set jtag_outputs [get_ports {tdo tdo_en}]
set_input_delay {*}$jtag -max $jtag_budget $jtag_inputs
set_input_delay {*}$jtag -min 0.0 $jtag_inputs
set_output_delay {*}$jtag -max $jtag_budget $jtag_outputs
set_output_delay {*}$jtag -min 0.0 $jtag_outputs

# Scan on the north edge, chains 0 to 7 on clk
set scan_budget [expr {0.45 * $core_period}]
set scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max $scan_budget $scan_inputs
set_input_delay {*}$core -min 0.0 $scan_inputs
set_output_delay {*}$core -max $scan_budget $scan_outputs
set_output_delay {*}$core -min 0.0 $scan_outputs

# Scan chain 8 on pclk
set_input_delay {*}$apb -max $apb_budget [get_ports {scan_in[8]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb -max $apb_budget [get_ports {scan_out[8]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[8]}]

# Asynchronous resets
#
# Each reset is asserted asynchronously and released through a synchronizer,
# or held by tms at 1 for the TAP controller, so its delay needs a bound but
# no hold check. The core period is the shortest of the clocks that each one
# reaches.

# Bound rst_n to the core, APB and JTAG reset synchronizers
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]

# Skip hold on rst_n, whose release is synchronized where it lands
set_false_path -hold -from [get_ports rst_n]

# Bound presetn to the APB and core reset synchronizers
set_max_delay $core_period -ignore_clock_latency -from [get_ports presetn]

# Skip hold on presetn, whose release is synchronized where it lands
set_false_path -hold -from [get_ports presetn]

# Bound trst_n to the TAP controller and the core reset synchronizer
set_max_delay $core_period -ignore_clock_latency -from [get_ports trst_n]

# Skip hold on trst_n: the TAP controller stays in Test-Logic-Reset while tms
# is 1, and the core side is synchronized
set_false_path -hold -from [get_ports trst_n]

# Clock domain crossings
#
# The three clocks are asynchronous. Every crossing is a toggle through
# synchronizer flops with its address and data held, a reset through a
# synchronizer, or the BIST status word, which tck takes only once it is steady. Each is bounded by the period of the receiving
# clock, which keeps the held data ahead of the toggle, and has no hold check.

# Bound the APB request toggle, address and write data into the core
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# Skip hold from APB to core, an asynchronous crossing
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Bound the APB acknowledge toggle, read data and far-end reset into pclk
set_max_delay $apb_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# Skip hold from core to APB, an asynchronous crossing
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Bound the JTAG BIST start toggle and far-end reset into the core
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]

# Skip hold from JTAG to core, an asynchronous crossing
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# Bound the BIST answer, status word and far-end reset into tck
set_max_delay $jtag_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]

# Bound the status word's bits into tck to half a tck period
#
# The bits are synchronized one by one and the word is taken only when two
# successive tck edges agree. That holds only while every bit arrives within
# less than one tck period of the others, and half a period leaves room for
# both clock trees and for the synchronizers' resolution.
set status_word_stages [get_cells -hierarchical *u_link?g_word_sync?*?u_word_sync?stage_q?0?]
if {[llength $status_word_stages] != 12} {
    error "expected 12 first stages of the status word, found [llength $status_word_stages]"
}
set_max_delay [expr {0.5 * $jtag_period}] -ignore_clock_latency -from [get_clocks clk] -to $status_word_stages

# Skip hold from core to JTAG, an asynchronous crossing
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
