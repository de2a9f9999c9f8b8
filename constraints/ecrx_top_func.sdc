# ------------------------------------------------------------------------------
# ecrx_top_func.sdc    Top-level constraints, functional mode
# ------------------------------------------------------------------------------
# Times in ps, capacitances in fF.

# ==============================================================================
# Clock clk
# ==============================================================================

set clk_period 964.5

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 29 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ==============================================================================
# Clock pclk
# ==============================================================================

set pclk_period 10000

create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 29 [get_clocks pclk]
set_clock_uncertainty -hold  8  [get_clocks pclk]

# ==============================================================================
# Mode
# ==============================================================================

# Functional operation runs with scan shift and test mode off
set_case_analysis 0 [get_ports scan_en]
# Test mode off keeps the reset synchronizers and the banks in their functional paths
set_case_analysis 0 [get_ports test_mode]

# ==============================================================================
# Derates and limits
# ==============================================================================

source build/tech/derate.tcl

# The partitions' timing views carry no derate: write_timing_model leaves
# set_timing_derate out of every arc it writes (a flop and two buffers, with
# and without the derates, gave equal models; tests/cases/view_derate). Their
# delay arcs, the clock to output among them, take the derates above like
# every cell of the top. Their setup and hold values at the partition's
# inputs are timing checks and take none; flat timing, which reads the
# partition's netlist with its cells derated, times those paths in full.

# ==============================================================================
# Drivers and loads
# ==============================================================================

# The PHY macros, the ISP, the APB interconnect and the chip's clock tree drive
# every input through a repeater of drive 4 at most. The timing views leave the
# driver out, because write_timing_model would count its delay into every arc.
if {![info exists ::top_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Every output runs to a flop or a repeater of the receiving block, about 50 um away
set_load 10 [all_outputs]

# ==============================================================================
# Port budgets
# ==============================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]

# PHY lanes
set phy_inputs [get_ports {phy*_data[*] phy*_valid[*]}]
set_input_delay {*}$core -max 390 $phy_inputs
set_input_delay {*}$core -min 0   $phy_inputs

# ISP streams
set isp_outputs [get_ports {isp*_data[*] isp*_valid isp*_sol isp*_eol isp*_err isp*_drop}]
set_output_delay {*}$core -max 480 $isp_outputs
set_output_delay {*}$core -min 0   $isp_outputs
set_input_delay  {*}$core -max 480 [get_ports {isp*_ready}]
set_input_delay  {*}$core -min 0   [get_ports {isp*_ready}]

# APB and interrupt
set apb_inputs [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*] apb_strb[*] apb_prot[*]}]
set_input_delay  {*}$apb -max 4000 $apb_inputs
set_input_delay  {*}$apb -min 0    $apb_inputs
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr irq}]
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0    $apb_outputs

# Test, chains 0 to 27 on clk and chain 28 on pclk
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 28} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_test_inputs [get_ports [concat test_mode scan_en $core_scan_in]]
set core_scan_out    [get_ports $core_scan_out]
set_input_delay  {*}$core -max [expr {0.6 * $clk_period}]  $core_test_inputs
set_input_delay  {*}$core -min 0                           $core_test_inputs
set_output_delay {*}$core -max [expr {0.6 * $clk_period}]  $core_scan_out
set_output_delay {*}$core -min 0                           $core_scan_out
set_input_delay  {*}$apb  -max [expr {0.6 * $pclk_period}] [get_ports {scan_in[28]}]
set_input_delay  {*}$apb  -min 0                           [get_ports {scan_in[28]}]
set_output_delay {*}$apb  -max [expr {0.6 * $pclk_period}] [get_ports {scan_out[28]}]
set_output_delay {*}$apb  -min 0                           [get_ports {scan_out[28]}]

# Scan ports
# With scan_en held low a scan input reaches only the SI pin of its chain's
# first flop, which the flop does not select, and a scan output shows the last
# flop of its chain, which no receiver samples in this mode, so neither carries
# data here. The shift mode times the chains. make check_top_floorplan traces
# scan_en to the SE pin of every scan flop and clock gate at the top, and the
# partition's check does the same inside it. The partitions' chain ends sit up
# to 600 um from the west edge, beyond the budget of the other test ports.
set chain_inputs  [get_ports {scan_in[*]}]
set chain_outputs [get_ports {scan_out[*]}]
set_false_path -from $chain_inputs
set_false_path -to   $chain_outputs

# ==============================================================================
# Asynchronous resets
# ==============================================================================

# rst_n and presetn assert asynchronously and are released through reset_sync,
# so only their wire to the synchronizers is bounded, to one period of the
# clock that each one resets. The hold check has no clock to count from.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $pclk_period -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# ==============================================================================
# Crossings between clk and pclk
# ==============================================================================

# A flat name holds a '/', which OpenSTA keeps escaped when it reads a final
# netlist, so the patterns below join a unit and its register with * and not ?.

# Synchronizer inputs
# Each sync_2ff first stage samples a level from the other clock. Its wire is
# bounded to one clk period so that a change is seen within a known number of
# cycles, and the hold check against the unrelated clock is meaningless.
set sync_inputs [get_pins -of_objects [get_cells {*sync*meta*}] -filter "direction == input && name == D"]
set_max_delay -ignore_clock_latency $clk_period -to $sync_inputs
set_false_path -hold -to $sync_inputs

# Settings from pclk to clk
# request_target, request_data and request_strobe stay unchanged while the
# request is up, and apply follows the request through two clk stages, so the
# settings registers see stable data when they load. One clk period bounds it,
# and the hold check against the unrelated clock is meaningless.
set settings [get_pins -of_objects [get_cells {*u_apb_regs*port_enable* *u_apb_regs*port_reset* *u_apb_regs*err_limit* *u_apb_regs*snapshot*}] -filter "direction == input && name == D"]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to $settings
set_false_path -hold -from [get_clocks pclk] -to $settings

# Register reads and events from clk to pclk
# CTRL and COUNT change only under a request that the APB side is not making
# while it reads them, and the event vector stays unchanged from its request
# until the pclk side has acknowledged it, so one pclk period bounds the read.
# The hold check against the unrelated clock is meaningless.
set apb_captures [get_pins -of_objects [get_cells {*u_apb_regs*apb_rdata* *u_apb_regs*irq_status[* *u_apb_regs*irq$*}] -filter "direction == input && name == D"]
set_max_delay -ignore_clock_latency $pclk_period -from [get_clocks clk] -to $apb_captures
set_false_path -hold -from [get_clocks clk] -to $apb_captures
