# ------------------------------------------------------------------------------
# pdn.tcl    Top supply grid from M1 rails to M9 pins
# ------------------------------------------------------------------------------

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Core grid
# ==============================================================================

define_pdn_grid -name top -voltage_domains CORE -pins M9

# rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps for the top's own cells
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 2.0
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 2.0

# M7 lands on the partitions' M6 straps, so its pitch sets their feed points.
# floorplan.py spaces the partitions by a multiple of it.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4  -offset 4.0

# power layers
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 1.100 -pitch 5.4  -offset 3.0
add_pdn_stripe -grid top -layer M9 -width 1.600 -spacing 1.600 -pitch 10.8 -offset 6.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen packs V6 and V8 cuts closer than the deck allows (V6 and V7 45 nm,
# V8 57 nm)
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ==============================================================================
# Partitions
# ==============================================================================

# The rows stop 1.08 um from a partition's north and south edges. With a grid
# halo as wide, the M5 straps began 0.35 um beyond the first row's VDD rail, so
# that rail had no via along a partition's width, and every node over the
# share in top-signoff2 (VDD 1.08%) lay on it. A halo of 0.54 um there takes
# the straps over that rail, and over the last rail of the strip below.
define_pdn_grid -macro -cells ecrx_port -name partitions -voltage_domains CORE \
  -halo {1.08 0.54 1.08 0.54}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
