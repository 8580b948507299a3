# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The M6 pair is spread over half its pitch so that the wide M8 straps lie
# over them at the same offset and pitch. pdngen joins parallel layers only
# where they overlap, and with M8 at a larger multiple of the M6 pitch it left
# the M6 straps between the M8 straps unconnected (PDN-0178).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# table memories
# Upright, their M4 supply rails run east-west, so M5 straps cross them.
define_pdn_grid -name tables -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -orient {R0 R180 MX MY} -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid tables -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid tables -layers {M4 M5}
add_pdn_connect -grid tables -layers {M5 M6}

# capture memories
# In the wide outline their M4 rails run north-south beside the M5 straps, so
# they are joined to the M6 straps above by stacks through M5 instead.
define_pdn_grid -name captures -voltage_domains CORE -macro -cells fakeram7_2048x39 \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid captures -layers {M4 M6}
