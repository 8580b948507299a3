# Keep-out areas of metal revision 1's routing: layer, box in um and the
# growth of the box in um, then the two nets that the sign-off routing check
# found closer than the 20 nm corner-to-corner spacing there, on the layout
# routed without these areas. The detailed router does not check that
# spacing against the held nets' shapes, so the stage blocks each area while
# it routes (runs/revision_1.rst, Attempts at the corner spacing).
# Five places of the first layout are not blocked, because an area at the
# pins of _080476_ or _080521_, grown by 10 nm or not grown, left the router
# with 10 to 12 violations after 64 iterations; they remain open:
#   M2 83.219 43.020 83.222 43.038 _008820_ _080476_
#   M2 82.022 43.092 82.030 43.110 _001069_ _080476_
#   M2 41.482 43.362 41.485 43.380 _007954_ _080521_
#   M2 45.028 40.626 45.031 40.644 _007925_ _080521_
#   M2 47.692 42.480 47.695 42.498 _080521_ _080522_
M2 86.932 44.442 86.935 44.460 0.010 rev1_reset_local spare_c66_low_2
M3 83.466 47.885 83.484 47.885 0.010 _088189_ net5995
M2 22.667 44.478 22.670 44.496 0.010 _007951_ rev1_revision_bit3
M3 22.842 44.488 22.860 44.491 0.010 _012473_ net6258
M2 23.356 57.330 23.359 57.348 0.010 _012396_ command[89]
M3 29.754 58.109 29.772 58.112 0.010 _012429_ net180
M3 18.846 76.349 18.864 76.351 0.010 _025556_ rev1_revision_read
M3 29.250 76.888 29.268 76.891 0.010 _038573_ rev1_revision_bit7
M3 20.466 87.886 20.484 87.889 0.010 _039528_ net120
M3 45.306 45.533 45.324 45.535 0.010 _012487_ _085503_
M3 66.078 54.379 66.096 54.379 0.010 net7954 rev1_drops_write
M3 72.054 54.712 72.072 54.715 0.010 _001226_ net182
