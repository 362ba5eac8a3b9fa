# The lane's clock alone, so every port is left without a budget
create_clock -name clk -period 943 [get_ports clk]
