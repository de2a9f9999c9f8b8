# Written by scripts/spare_coverage.py from 6_final.odb of ecrx_port
cluster,x_um,y_um,flop_clock,nearest_registers
spare_00,46.14,37.70,clk,448
spare_01,49.83,81.91,clk,427
spare_02,77.97,25.26,clk,463
spare_03,18.05,17.92,clk,206
spare_04,21.18,61.82,clk,222
spare_05,75.03,65.66,clk,169
spare_06,22.32,97.77,clk,186
spare_07,74.12,97.28,clk,221
spare_08,53.99,5.97,clk,157
spare_09,42.17,53.72,clk,397
spare_10,9.88,25.62,clk,128
spare_11,73.99,5.59,clk,118
spare_12,82.30,57.83,clk,204
spare_13,9.74,83.30,clk,159
spare_14,38.01,93.57,clk,246
spare_15,10.76,2.46,clk,68
spare_16,13.91,45.51,clk,228
spare_17,37.88,13.87,clk,265
spare_18,60.43,49.06,clk,250
spare_19,85.98,81.86,clk,126
spare_20,53.87,97.91,clk,140
