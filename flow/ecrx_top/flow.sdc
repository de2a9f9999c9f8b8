# ------------------------------------------------------------------------------
# flow.sdc    Top-level constraints for implementation
# ------------------------------------------------------------------------------

source constraints/ecrx_top_func.sdc

# Test controls
# Held by case analysis, scan_en and test_mode are left unbuffered by the repair
# (slews up to 4 ns at the partitions), although they switch in the shift mode.
# The flow frees them so that their nets are repaired, and takes them out of
# timing: they are static in the functional mode, and the shift mode's
# constraints time them at 100 MHz.
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]

# ISP ready
# Flat timing of both netlists read 41 ps less slack from isp5_ready into the
# partition's skid clock gate than the partition's view gave the top. The flow
# times the ISP ready inputs 60 ps later than the specification's budget, so
# that repair keeps the top's part of that path short.
set_input_delay {*}$core -max 540 [get_ports {isp*_ready}]

# PHY inputs
# Hold at FF on the PHY inputs moved by -24.8 ps from global routing to
# extraction on the first routed top, over 368 partition pins. The flow times
# them 15 ps early, which with the hold margin at global routing covers that
# move where it was measured without adding buffers everywhere else.
set_input_delay {*}$core -min -15 $phy_inputs
