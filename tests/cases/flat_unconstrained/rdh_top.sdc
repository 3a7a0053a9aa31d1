create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_case_analysis 0 [get_ports scan_en]

# no port delays, so every port path is unconstrained
set_clock_groups -asynchronous -group clk -group hclk
