contexts,cells,logic_cells,flops,cell_area_um2,macros
56,49474,45272,7600,6183.0,15
64,55709,50945,8547,6960.4,17
72,61963,56621,9506,7755.6,19
80,68126,62293,10453,8525.7,21
