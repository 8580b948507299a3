# Sourced before global routing (PRE_GLOBAL_ROUTE_TCL).
# Hold margin of the repair after global routing: the 6 ps that the block
# keeps at FF, plus the 7 ps by which detailed routing lowered 99% of the
# endpoints within 25 ps of the floor on the layout of commit 117ca6a. The
# closure stage repairs the endpoints that lose more.
set ::env(HOLD_SLACK_MARGIN) 13
utl::info FLW 930 "hold margin after global routing: $::env(HOLD_SLACK_MARGIN) ps"
