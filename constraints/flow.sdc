source constraints/func.sdc

# The flow times scan_en as an ordinary input, so that repair builds its
# buffer tree and fixes hold on the shift paths. Sign-off holds it by case
# analysis in each mode. It changes only between shift and capture, at the
# 10 ns test clock, so its setup against the core clock is not checked.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
