# Written by scripts/spare_coverage.py from 6_final.odb of ecrx_top
cluster,x_um,y_um,flop_clock,nearest_registers
spare_00,277.87,138.01,clk,407
spare_01,289.90,185.66,clk,249
spare_02,250.15,189.76,clk,286
spare_03,81.70,133.80,clk,521
spare_04,241.75,149.55,clk,325
spare_05,126.24,137.94,clk,281
spare_06,301.81,133.78,clk,268
spare_07,273.55,165.95,clk,410
spare_08,249.95,117.87,clk,246
spare_09,281.99,205.37,clk,254
spare_10,45.82,145.30,pclk,174
spare_11,221.93,121.24,clk,209
spare_12,305.88,185.73,clk,402
spare_13,226.52,180.80,clk,159
spare_14,102.15,133.66,clk,381
spare_15,285.63,111.77,clk,157
spare_16,146.29,129.07,clk,140
spare_17,57.41,111.56,clk,72
spare_18,342.11,111.75,clk,42
spare_19,301.85,149.86,clk,240
spare_20,454.22,111.70,clk,52
spare_21,137.49,111.54,clk,86
spare_22,501.91,111.43,clk,13
spare_23,250.14,207.94,clk,169
spare_24,53.77,144.91,pclk,170
spare_25,370.58,111.77,clk,21
spare_26,223.09,138.77,clk,170
spare_27,286.01,206.09,clk,199
spare_28,297.88,111.66,clk,37
spare_29,258.07,137.56,clk,284
spare_30,2.16,134.13,pclk,2
spare_31,185.98,111.50,clk,4
spare_32,117.37,147.95,clk,135
spare_33,406.08,111.39,clk,2
spare_34,25.73,177.31,pclk,0
spare_35,317.33,116.95,clk,62
spare_36,321.12,208.97,clk,24
spare_37,325.02,173.08,clk,13
spare_38,246.25,169.59,clk,228
spare_39,269.67,122.05,clk,256
spare_40,233.57,197.58,clk,151
spare_41,261.56,177.81,clk,171
