# ------------------------------------------------------------------------------
# ecrx_top.toml    Sign-off configuration of the top level
# ------------------------------------------------------------------------------

include = "signoff/ecrx_top.limits.toml"
design  = "designs/ecrx_top.json"

# The top holds about 52,000 cells of its own and six partitions
patience = 2

# The routed top after its repair and last slew pass, the flow variant eco_slew
[vars]
final = "build/ecrx_top/results/asap7/ecrx_top/eco_slew"

[files]
synth = "build/ecrx_top/results/asap7/ecrx_top/base/1_2_yosys.v"
odb   = "$final/6_final.odb"
gds   = "$final/6_final.gds"

# modes
[[mode]]
name = "func"
sdc  = ["constraints/ecrx_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ecrx_top_shift.sdc"]

# macros
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "ecrx_port"
lef  = "build/ecrx_port/views/ecrx_port.lef"
gds  = "build/ecrx_port/views/ecrx_port.gds"
lib  = { slow = "build/ecrx_port/views/ecrx_port_SS.lib", typical = "build/ecrx_port/views/ecrx_port_TT.lib", fast = "build/ecrx_port/views/ecrx_port_FF.lib" }
report = "build/signoff/ecrx_port_full/report.json"

# Port budgets beyond the specification's: every other port in func, and every
# port in shift, at 60% of the period outside. Drivers and loads are
# those that the SDC states for every port.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.5787]
output_ns = [0.0, 0.5787]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own flops are swapped for scan flops at the floorplan and stitched into chains 24 to 28 after global placement; the RTL ties those scan outputs low"

# Ports that the register map leaves unused
[[allow]]
what   = "constant_output"
names  = ["apb_rdata[31]"]
reason = "no register has a bit 31 that reads 1: ID reads 0x4543_5258, IRQ_STATUS and IRQ_ENABLE end at bit 29 and the others lower"

[[allow]]
what   = "unread_input"
names  = ["apb_prot[1]", "apb_prot[2]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "the interface specification leaves apb_prot bits 1 and 2 unused, and no writable register has bits 30 or 31"

# Crossings between clk and pclk
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.acknowledge", "u_apb_regs.core_ready", "u_apb_regs.event_acknowledge", "u_apb_regs.event_request", "u_apb_regs.request", "u_reset_ctrl.port_hold"]
reason = "levels of the four-phase settings and event handshakes, the core-ready level and the ports' reset levels, each through a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_ctrl.u_core_reset.meta", "u_reset_ctrl.u_core_reset.sync"]
reason = "asserted asynchronously and released through the core reset synchroniser"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_reset_ctrl.u_apb_reset.meta", "u_reset_ctrl.u_apb_reset.sync"]
reason = "asserted asynchronously and released through the APB reset synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.request_data", "u_apb_regs.request_strobe", "u_apb_regs.request_target"]
to     = ["u_apb_regs.err_limit", "u_apb_regs.port_enable", "u_apb_regs.port_reset", "u_apb_regs.snapshot", "u_apb_regs.snapshot_clear"]
reason = "settings held in pclk while the request level is high, and applied in clk only once the synchronised request has risen"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.event_hold"]
to     = ["u_apb_regs.irq", "u_apb_regs.irq_status"]
reason = "events held in clk while the event request level is high, and taken in pclk only once the synchronised request has risen"

[[crossing]]
scheme = "other"
from   = ["u_apb_regs.err_limit", "u_apb_regs.port_enable", "u_apb_regs.port_reset", "u_err_counters.counts"]
to     = ["u_apb_regs.apb_rdata"]
reason = "CTRL and COUNT are read directly in pclk; they change only under a settings or snapshot request, which the APB side is not making during the read, or under rst_n, which fails the read (interface specification, access rules)"

[[crossing]]
scheme = "static"
modes  = ["func"]
from   = ["scan_in"]
to     = ["u_port*.scan_in"]
reason = "scan inputs carry data only in the shift mode; in func scan_en is 0 and no scan input is selected"
