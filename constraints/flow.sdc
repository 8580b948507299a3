source constraints/func.sdc

# The flow times scan_en as an ordinary input, so that repair builds its
# buffer tree and fixes hold on the shift paths. Sign-off holds it by case
# analysis in each mode.
unset_case_analysis [get_ports scan_en]
