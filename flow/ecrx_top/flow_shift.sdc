# ------------------------------------------------------------------------------
# flow_shift.sdc    Top-level shift-mode constraints for repair
# ------------------------------------------------------------------------------

source constraints/ecrx_top_shift.sdc

# Scan enable
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so
# with scan_en held the registers behind the gates go untimed, and so do their
# scan inputs. The repair frees scan_en to time them; it is static in shift.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
