# clocks and functional case analysis for the block's timing models

create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_clock_groups -asynchronous -group core_clk -group ring_clk

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
