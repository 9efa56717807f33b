contexts,cells,logic_cells,flops,cell_area_um2,macros
56,45055,40859,7600,5947.9,15
64,51415,46759,8547,6763.3,17
72,56946,51676,9506,7562.9,19
80,62208,56546,10453,8290.2,21
