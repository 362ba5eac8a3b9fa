# spindle_lane, 1.2 GHz grade, scan shift mode (ps, fF)
set clk_period 10000

# clk
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift: every clock gate is held open, so each chain shifts on the free clock.
set_case_analysis 1 [get_ports test_mode]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so it gets twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

set_max_transition 75 [current_design]

# Drivers and loads
set data_inputs [get_ports {rst_n in_tdata in_tuser in_tlast in_tvalid ctl_* cfg_* scan_en test_mode scan_in}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
# The clock driver stands on a line of its own, because timing views must be
# written without it: a view would count it into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_load 10 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Exposure stream, south edge
set stream_in [get_ports {in_tdata in_tuser in_tlast in_tvalid}]
set_input_delay {*}$outside -max 560 $stream_in
set_input_delay {*}$outside -min 0 $stream_in
set_output_delay {*}$outside -max 555 [get_ports in_tready]
set_output_delay {*}$outside -min 0 [get_ports in_tready]

# Reset tree leaf and lockstep control, north edge
set control [get_ports {rst_n ctl_*}]
set_input_delay {*}$outside -max 500 $control
set_input_delay {*}$outside -min 0 $control

# Table writes from the west end of the top, north edge
set_input_delay {*}$outside -max 510 [get_ports cfg_*]
set_input_delay {*}$outside -min 0 [get_ports cfg_*]

# Bands to the blend slices, status to the join and STATUS, north edge
set bands [get_ports {fine_* coarse_*}]
set_output_delay {*}$outside -max 375 $bands
set_output_delay {*}$outside -min 0 $bands
set_output_delay {*}$outside -max 550 [get_ports sts_*]
set_output_delay {*}$outside -min 0 [get_ports sts_*]

# Scan ends get the top's scan share, 30% of the period on the far side, which
# covers the route along the south strip to the neighbouring lane. The same
# share holds in functional mode, so the stitched chains are never left
# unconstrained.
set scan_budget [expr {round(0.3 * $clk_period)}]
set scan_inputs [get_ports {scan_en test_mode scan_in}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
