# Sourced before global routing (PRE_GLOBAL_ROUTE_TCL).
# Detailed routing took up to 8 ps of hold slack at FF from the global
# route's estimate (10 ps kept there, 1.9 ps at sign-off on the layout of
# commit 042d74e), so the repair after global routing keeps 18 ps, where the
# repair after the tree keeps HOLD_SLACK_MARGIN.
set ::env(HOLD_SLACK_MARGIN) 18
utl::info FLW 930 "hold margin after global routing: $::env(HOLD_SLACK_MARGIN) ps"
