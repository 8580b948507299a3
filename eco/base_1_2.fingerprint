design amboseli_dpd
components 227964
component_sha256 726853e396c9c6c2d899aa9e95a8664f9a8c1b4185e03a59e1decf9690e6588b
nets 96021
special_nets 2
net_name_sha256 d475167f6de709447ada066480fd5dba9b2e88f8f50b5d31165af9cc68900930
routing_sha256 2176c389cdc1f2ce9d923b65dc8962a3e8cd91a5c1073a82ebac8a75c22de2f0
placed_cells 97218
rvt_cells 71651
vias 881756
wire_um 410873.223
spare_cells 1404
spare_map_sha256 90a01fdd5e87873571dc62cc53cb9f64b9e49ef9adbbb0d28efff868eff65304
