# spindle_top, 1.2 GHz grade, scan shift mode (ps, fF)
set clk_period 10000
set pclk_period 10000

# clk
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# pclk, asynchronous to clk
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# Shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift: every clock gate is held open, so each chain shifts on the free clock.
set_case_analysis 1 [get_ports test_mode]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they get twice the derate of the cells.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

set_max_transition 75 [current_design]

# Drivers and loads
set data_inputs [get_ports {rst_n presetn exp*_tdata exp*_tuser exp*_tlast exp*_tvalid fused_tready apb_paddr apb_psel apb_penable apb_pwrite apb_pwdata scan_en test_mode scan_in}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
set_load 5 [get_ports {exp*_tready apb_prdata apb_pready apb_pslverr irq scan_out}]
set_load 10 [get_ports {fused_tdata fused_tuser fused_tlast fused_tvalid}]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# clk: exposure streams from the warp engine
set exposure_in [get_ports {exp*_tdata exp*_tuser exp*_tlast exp*_tvalid}]
set_input_delay {*}$outside -max 425 $exposure_in
set_input_delay {*}$outside -min 0 $exposure_in
set_output_delay {*}$outside -max 425 [get_ports exp*_tready]
set_output_delay {*}$outside -min 0 [get_ports exp*_tready]

# clk: fused stream to the encoder
set fused_out [get_ports {fused_tdata fused_tuser fused_tlast fused_tvalid}]
set_input_delay {*}$outside -max 470 [get_ports fused_tready]
set_input_delay {*}$outside -min 0 [get_ports fused_tready]
set_output_delay {*}$outside -max 470 $fused_out
set_output_delay {*}$outside -min 0 $fused_out

# clk: scan chains 0 to 15, which run through the lanes. The tester gets 30%
# of the period at each scan port, and the rest covers the route along the
# south strip to the first and last flop of a chain and its lockup latch.
set scan_budget [expr {round(0.3 * $clk_period)}]
set core_scan_in [get_ports {scan_en test_mode}]
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max $scan_budget $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max $scan_budget $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out

# pclk: APB and interrupt
set apb_in [get_ports {apb_paddr apb_psel apb_penable apb_pwrite apb_pwdata}]
set apb_out [get_ports {apb_prdata apb_pready apb_pslverr irq}]
set_input_delay {*}$apb_outside -max 4000 $apb_in
set_input_delay {*}$apb_outside -min 0 $apb_in
set_output_delay {*}$apb_outside -max 4000 $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out

# pclk: scan chain 16 holds the APB side's flops, with the same 30% share
set apb_scan_budget [expr {round(0.3 * $pclk_period)}]
set_input_delay {*}$apb_outside -max $apb_scan_budget [get_ports {scan_in[16]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb_outside -max $apb_scan_budget [get_ports {scan_out[16]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[16]}]

# Crossings between clk and pclk
set crossing_bound 833

# A write to a table entry, STRIPE_ROWS or STATUS crosses from pclk by a
# four-phase request and acknowledge through sync_2ff, with the word held on
# the APB side. One core period lets the held word settle before the
# synchronized request can sample it.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# No hold check between unrelated clocks: the synchronizer takes the request
# and the held word stays still while it is sampled.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The acknowledge, STATUS and STRIPE_ROWS return through sync_2ff. One core
# period keeps the bits of a word within a core cycle of each other.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# A synchronizer's first stage needs no hold check against the other clock.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Asynchronous resets
# The input delays only give rst_n and presetn their domains.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
# Both resets are asserted asynchronously and reach only the clear pins of
# reset synchronizers: presetn and the core's rst_n by the west-edge pins, and
# rst_n also those of the five streams by their pins on the south edge. One
# core period bounds them, which closes every stream's handshake within a
# cycle of rst_n.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Removal is left out because the synchronizers release the reset on their own clock.
set_false_path -hold -from [get_ports {rst_n presetn}]
