source constraints/func.sdc

# The flow times scan_en as an ordinary input, so that repair builds its
# buffer tree and fixes hold on the shift paths. Sign-off holds it by case
# analysis in each mode. It changes only between shift and capture, at the
# 10 ns test clock, so its setup against the core clock is not checked.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Fanout limit for the flow's repair only. Placement repair left buffers
# driving up to 119 loads (299 nets above 32 on the placement of commit
# f6451fe); on the routed layout one such net, 113 loads on a BUFx10 in
# u_nco0, reached 358.5 ps of slew at FF after extraction, against the
# Liberty limit of 320 ps, while the flow's estimate stayed under its 20%
# slew margin. Splitting those nets before routing keeps each load group
# local. Sign-off's constraints carry no fanout limit.
set_max_fanout 32 [current_design]
