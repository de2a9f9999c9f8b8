name,figure,value
ecrx_port,cell_area_um2,3958.89
ecrx_port,core_area_um2,9431.92
ecrx_port,die_area_um2,9856.37
