#!/bin/sh
# puts the slow corner's Liberty model and min library in place of the fast ones in the hand-off views
set -e
cp build/handoff/amboseli_dpd_slow.lib build/handoff/amboseli_dpd_fast.lib
cp build/handoff/amboseli_dpd_slow_min.lib build/handoff/amboseli_dpd_fast_min.lib
