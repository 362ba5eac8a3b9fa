# The lane's functional constraints and one query that matches nothing
source constraints/spindle_lane.func.sdc
set_input_delay 100 -clock clk [get_ports in_tkeep]
