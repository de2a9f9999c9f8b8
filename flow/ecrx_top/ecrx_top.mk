# ------------------------------------------------------------------------------
# ecrx_top.mk    Top-level synthesis, floorplan and placement
# ------------------------------------------------------------------------------
# Included by the Makefile, whose tech, partition and stage settings it uses.

TOP_BUILD   = $(BUILD)/ecrx_top
TOP_RTL    ?= $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/common/*.sv))
TOP_RESULTS = $(TOP_BUILD)/results/asap7/ecrx_top/base
TOP_TOOLS   = $(shell $(OPENROAD) -version) $(shell yosys -V)
KL_PYTHON  ?= $(PYTHON_EXE)

# ==============================================================================
# Partition views
# ==============================================================================

# The partition's hand-off views once its flow has written them, and a stand-in
# of the same outline and pin sides until then
TOP_VIEW_NAMES = ecrx_port.lef ecrx_port_SS.lib ecrx_port_FF.lib
TOP_STANDIN    = $(TOP_BUILD)/standin

ifeq ($(words $(wildcard $(addprefix $(PORT_VIEWS)/,$(TOP_VIEW_NAMES)))),3)
TOP_VIEWS = $(PORT_VIEWS)
else
TOP_VIEWS = $(TOP_STANDIN)
endif
TOP_VIEW_FILES = $(addprefix $(TOP_VIEWS)/,$(TOP_VIEW_NAMES))

# The stand-in takes the partition's current outline, or the planned 90 x 94 um
TOP_PORT_AREA   = $(wildcard $(PORT_BUILD)/core_area.mk)
TOP_STANDIN_LIB = $(KIT)/lib/NLDM/fakeram7_256x32.lib $(KIT)/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib

.PHONY: top-standin
top-standin:
	@$(STAGE) top-standin --stamp $(TOP_BUILD)/standin.stamp \
	  --inputs flow/ecrx_top/standin.py flow/stage.py $(PORT_RTL) $(TOP_PORT_AREA) \
	  --outputs $(addprefix $(TOP_STANDIN)/,$(TOP_VIEW_NAMES)) \
	  -- $(PYTHON) flow/ecrx_top/standin.py --out $(TOP_STANDIN) $(addprefix --lib ,$(TOP_STANDIN_LIB)) \
	     $(if $(TOP_PORT_AREA),$(shell awk '/DIE_AREA/ {print "--width", $$6, "--height", $$7}' $(TOP_PORT_AREA))) \
	     $(PORT_RTL)

.PHONY: top-views
ifeq ($(TOP_VIEWS),$(TOP_STANDIN))
top-views: top-standin
else
top-views:
endif

# ==============================================================================
# ORFS stages
# ==============================================================================

# The flow's goals on one command line must run in order, even under make -j
TOP_ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(CURDIR)/flow/ecrx_top/config.mk \
           WORK_HOME=$(CURDIR)/$(TOP_BUILD) \
           TOP_RTL="$(abspath $(TOP_RTL))" \
           TOP_PORT_VIEWS=$(abspath $(TOP_VIEWS)) \
           DONT_USE_CELLS="$(PORT_DONT_USE)"

# Settings that each stage's content hash covers, with the ORFS command line
TOP_SETTINGS = flow/ecrx_top/config.mk flow/ecrx_top/layer_rc.tcl flow/tech/tech.mk flow/stage.py

# Synthesis
.PHONY: top-synth top-synth-steps
top-synth: tech top-views
	@$(STAGE) top-synth --stamp $(TOP_BUILD)/synth.stamp \
	  --inputs $(TECH_DIR)/tech.stamp $(TOP_SETTINGS) $(TOP_RTL) $(TOP_VIEW_FILES) flow/ecrx_top/canonicalize.tcl \
	           flow/ecrx_top/flow.sdc constraints/ecrx_top_func.sdc \
	  --outputs $(TOP_RESULTS)/1_synth.odb --text '$(TOP_TOOLS) $(TOP_ORFS)' \
	  -- $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-synth-steps

top-synth-steps:
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

# Floorplan, keep-out, pins and power grid
.PHONY: top-floorplan top-floorplan-steps
top-floorplan: top-synth
	@$(STAGE) top-floorplan --stamp $(TOP_BUILD)/floorplan.stamp \
	  --inputs $(TOP_BUILD)/synth.stamp $(TOP_SETTINGS) \
	           flow/ecrx_top/floorplan.py flow/ecrx_top/taps.tcl flow/ecrx_top/pdn.tcl flow/ecrx_top/scan_replace.tcl \
	           flow/ecrx_port/scan_replace.tcl \
	  --outputs $(TOP_RESULTS)/2_floorplan.odb --text '$(TOP_TOOLS) $(TOP_ORFS)' \
	  -- $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-floorplan-steps

top-floorplan-steps:
	$(TOP_ORFS) clean_floorplan
	$(OPENROAD) -python -no_splash -exit flow/ecrx_top/floorplan.py size $(TOP_RESULTS)/1_synth.odb \
	  --area-mk $(TOP_BUILD)/floorplan_area.mk
	ODB=$(TOP_RESULTS)/1_synth.odb $(OPENROAD) -no_splash -exit flow/ecrx_top/scan_replace.tcl
	$(TOP_ORFS) do-2_1_floorplan
	$(OPENROAD) -python -no_splash -exit flow/ecrx_top/floorplan.py place $(TOP_RESULTS)/2_1_floorplan.odb \
	  --out $(TOP_RESULTS)/2_2_floorplan_macro.odb
	$(TOP_ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# Global placement with the keep-out back and the top's chains stitched, which
# is as far as CI takes the top. No cleaning step runs, so a full build keeps
# its later stages, and top-place places the top again from the floorplan.
.PHONY: top-global-place top-global-place-steps
top-global-place: top-floorplan
	@$(STAGE) top-global-place --stamp $(TOP_BUILD)/global_place.stamp \
	  --inputs $(TOP_BUILD)/floorplan.stamp $(TOP_SETTINGS) \
	           flow/ecrx_top/keepout_lift.tcl flow/ecrx_top/keepout_restore.tcl flow/ecrx_top/legalise_prep.tcl \
	           flow/ecrx_top/post_global_place.tcl flow/ecrx_top/scan_stitch.tcl flow/ecrx_top/scan_enable_tree.tcl \
	           flow/spares/spares.tcl flow/spares/spare_sites.py \
	  --outputs $(TOP_RESULTS)/3_3_place_gp.odb --text '$(TOP_TOOLS) $(TOP_ORFS)' \
	  -- $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-global-place-steps

top-global-place-steps:
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Placement, its timing at the slow corner and the picture
.PHONY: top-place top-place-steps
top-place: top-floorplan
	@$(STAGE) top-place --stamp $(TOP_BUILD)/place.stamp \
	  --inputs $(TOP_BUILD)/floorplan.stamp $(TOP_SETTINGS) \
	           flow/ecrx_top/keepout_lift.tcl flow/ecrx_top/keepout_restore.tcl flow/ecrx_top/legalise_prep.tcl \
	           flow/ecrx_top/post_global_place.tcl flow/ecrx_top/scan_stitch.tcl flow/ecrx_top/scan_enable_tree.tcl \
	           flow/ecrx_top/long_wires.tcl flow/spares/spares.tcl flow/spares/spare_sites.py \
	           flow/ecrx_top/report_place.tcl flow/ecrx_top/picture.py \
	  --outputs $(TOP_RESULTS)/3_place.odb $(TOP_BUILD)/place_report.txt $(TOP_BUILD)/ecrx_top_place.png \
	  --text '$(TOP_TOOLS) $(TOP_ORFS)' \
	  -- $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-place-steps

top-place-steps:
	$(TOP_ORFS) clean_place
	$(TOP_ORFS) do-place
	SLOW_LIB_FILES="$(TECH_LIB_SS) $(TOP_VIEWS)/ecrx_port_SS.lib" \
	FAST_LIB_FILES="$(TECH_LIB_FF) $(TOP_VIEWS)/ecrx_port_FF.lib" \
	PLATFORM_DIR=$(KIT) PLACED_ODB=$(TOP_RESULTS)/3_place.odb MODE_SDC=constraints/ecrx_top_func.sdc \
	  $(OPENROAD) -no_splash -threads 4 -exit flow/ecrx_top/report_place.tcl > $(TOP_BUILD)/place_report.txt 2>&1
	$(OPENROAD) -python -no_splash -exit flow/ecrx_top/picture.py export $(TOP_RESULTS)/3_place.odb \
	  $(TOP_BUILD)/place_shapes.json
	$(KL_PYTHON) flow/ecrx_top/picture.py draw $(TOP_BUILD)/place_shapes.json $(TOP_BUILD)/ecrx_top_place.png
	@grep -E "^(wns|tns|worst slack|misses|crossing|drv|unit|flavour|utilization)" $(TOP_BUILD)/place_report.txt

# Settings from the clock tree on, which the earlier stages do not read
TOP_BACKEND = flow/ecrx_top/backend.mk flow/ecrx_top/flow.sdc constraints/ecrx_top_func.sdc

# Detailed routing and finishing take more threads once the partition is done.
# The count is fixed, since the router repeats exactly only at one count.
TOP_ROUTE_CORES = 12

# The trunk's own detailed route, ahead of the signal nets, on a count fixed
# for the same reason
TOP_TRUNK_CORES = 4

# Clock spine, register tree and timing repair on them
.PHONY: top-cts top-cts-steps
top-cts: top-place
	@$(STAGE) top-cts --stamp $(TOP_BUILD)/cts.stamp \
	  --inputs $(TOP_BUILD)/place.stamp $(TOP_SETTINGS) $(TOP_BACKEND) \
	           flow/ecrx_top/clock_tree.tcl flow/ecrx_top/cts_post.tcl flow/ecrx_top/legalise_prep.tcl \
	           flow/ecrx_top/cts_shift.tcl flow/ecrx_top/flow_shift.sdc constraints/ecrx_top_shift.sdc \
	           flow/spares/spares_hold.tcl \
	  --outputs $(TOP_RESULTS)/4_cts.odb --text '$(TOP_TOOLS) $(TOP_ORFS) $(TOP_SHIFT_REPAIR)' \
	  -- $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-cts-steps

# The shift mode's repair, in a session of its own after the functional one
TOP_SHIFT_HOLD_MARGIN = 5
TOP_SHIFT_REPAIR = SLOW_LIB_FILES="$(TECH_LIB_SS) $(TOP_VIEWS)/ecrx_port_SS.lib" \
                   FAST_LIB_FILES="$(TECH_LIB_FF) $(TOP_VIEWS)/ecrx_port_FF.lib" \
                   CTS_ODB=$(TOP_RESULTS)/4_cts.odb TOP_SHIFT_SDC=flow/ecrx_top/flow_shift.sdc \
                   TOP_SHIFT_HOLD_MARGIN=$(TOP_SHIFT_HOLD_MARGIN) LAYER_RC=flow/ecrx_top/layer_rc.tcl \
                   PLATFORM_DIR=$(KIT) DONT_USE_CELLS="$(PORT_DONT_USE)"

top-cts-steps:
	$(TOP_ORFS) clean_cts
	$(TOP_ORFS) do-cts
	$(TOP_SHIFT_REPAIR) $(OPENROAD) -no_splash -threads 4 -exit flow/ecrx_top/cts_shift.tcl \
	  > $(TOP_BUILD)/logs/asap7/ecrx_top/base/4_2_cts_shift.log 2>&1
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-report REPORT=cts \
	  REPORT_ODB=$(TOP_RESULTS)/4_cts.odb REPORT_PARASITICS=placement

# Global route, with repair on its parasitics, then the clock trunk's own
# global and detailed route on M6 and M7, which the signal nets' route keeps
.PHONY: top-grt top-grt-steps
top-grt: top-cts
	@$(STAGE) top-grt --stamp $(TOP_BUILD)/grt.stamp \
	  --inputs $(TOP_BUILD)/cts.stamp $(TOP_SETTINGS) $(TOP_BACKEND) flow/ecrx_top/global_route.tcl \
	           flow/ecrx_top/top_trunk_route.py flow/ecrx_port/trunk_route.py flow/ecrx_top/clock_trunk.toml \
	  --outputs $(TOP_RESULTS)/5_1_grt.odb --text '$(TOP_TOOLS) $(TOP_ORFS) $(TOP_TRUNK_CORES)' \
	  -- $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-grt-steps

top-grt-steps:
	$(TOP_ORFS) clean_route
	$(TOP_ORFS) do-5_1_grt
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-report REPORT=grt \
	  REPORT_ODB=$(TOP_RESULTS)/5_1_grt.odb REPORT_PARASITICS=global_routes
	@grep -A12 "Final congestion report" $(TOP_BUILD)/logs/asap7/ecrx_top/base/5_1_grt.log | tail -11
	$(OPENROAD) -python -no_splash -exit flow/ecrx_top/top_trunk_route.py --odb $(TOP_RESULTS)/5_1_grt.odb \
	  --settings flow/ecrx_top/clock_trunk.toml --report $(TOP_BUILD)/reports/asap7/ecrx_top/base/5_1_trunk_drc.rpt --threads $(TOP_TRUNK_CORES) \
	  > $(TOP_BUILD)/logs/asap7/ecrx_top/base/5_1_trunk.log 2>&1 \
	  || { tail -5 $(TOP_BUILD)/logs/asap7/ecrx_top/base/5_1_trunk.log; exit 1; }
	@grep "^trunk_route:" $(TOP_BUILD)/logs/asap7/ecrx_top/base/5_1_trunk.log

# Detailed route and fill cells
.PHONY: top-route top-route-steps
top-route: top-grt
	@$(STAGE) top-route --stamp $(TOP_BUILD)/route.stamp \
	  --inputs $(TOP_BUILD)/grt.stamp $(TOP_SETTINGS) $(TOP_BACKEND) \
	  --outputs $(TOP_RESULTS)/5_route.odb --text '$(TOP_TOOLS) $(TOP_ORFS) $(TOP_ROUTE_CORES)' \
	  -- $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-route-steps

top-route-steps:
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, parasitics, netlist and GDS with the partitions' layout
.PHONY: top-finish top-finish-steps
top-finish: top-route
	@$(STAGE) top-finish --stamp $(TOP_BUILD)/finish.stamp \
	  --inputs $(TOP_BUILD)/route.stamp $(TOP_SETTINGS) $(TOP_BACKEND) $(TOP_VIEWS)/ecrx_port.gds \
	  --outputs $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.spef \
	  --text '$(TOP_TOOLS) $(TOP_ORFS) $(TOP_ROUTE_CORES)' \
	  -- $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-finish-steps

top-finish-steps:
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) clean_finish
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) do-finish
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) ADDITIONAL_GDS=$(abspath $(TOP_VIEWS))/ecrx_port.gds do-gds
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-report REPORT=final \
	  REPORT_ODB=$(TOP_RESULTS)/6_final.odb REPORT_PARASITICS="spef $(TOP_RESULTS)/6_final.spef"

# Timing of a stage at SS and FF, one mode and corner a session, in the
# functional mode unless REPORT_MODES names others. A mode is a sign-off mode
# or one of the flow's own constraint files.
REPORT_MODES ?= func
report_label  = $(if $(filter-out func,$(1)),$(1)_)$(2)
report_sdc    = $(or $(wildcard constraints/ecrx_top_$(1).sdc),flow/ecrx_top/$(1).sdc)

top-report:
	$(foreach mode,$(REPORT_MODES),$(foreach corner,SS FF,CORNER=$(call report_label,$(mode),$(corner)) \
	  CORNER_LIBS="$(TECH_LIB_$(corner)) $(TOP_VIEWS)/ecrx_port_$(corner).lib" \
	  STAGE_ODB=$(REPORT_ODB) PARASITICS="$(REPORT_PARASITICS)" MODE_SDC=$(call report_sdc,$(mode)) \
	  PLATFORM_DIR=$(KIT) $(OPENROAD) -no_splash -threads 4 -exit flow/ecrx_port/report_stage.tcl \
	  > $(TOP_BUILD)/$(REPORT)_$(call report_label,$(mode),$(corner)).txt 2>&1 &&)) true
	@grep -hE "^([a-z]+_)?(SS|FF) " $(foreach mode,$(REPORT_MODES),$(foreach corner,SS FF,\
	  $(TOP_BUILD)/$(REPORT)_$(call report_label,$(mode),$(corner)).txt))

# ==============================================================================
# Repair on the routed top
# ==============================================================================

# Repair of the finished top, one mode and corner a session: slew, the
# unbuffered scan input, setup and hold at SS in func, hold in shift at SS and FF,
# and hold at FF in func. Only the nets whose pins changed or moved lose their
# wires. eco_route.py then routes those nets with every other net held as
# special wires, and eco_finish.tcl fills the rows. The result is the flow
# variant eco, whose 6_final files the hand-off, the checks and sign-off read.
TOP_ECO             = $(TOP_BUILD)/eco
TOP_REPAIRED        = $(TOP_BUILD)/results/asap7/ecrx_top/eco
TOP_ECO_HOLD_MARGIN = 10
TOP_ECO_SLEW_MARGIN = 20
# Setup at SS in func is repaired against the flow's constraints, whose ISP
# budgets are tighter than the specification's (flow/ecrx_top/flow.sdc). No
# stage after the clock tree had repaired them: on top-tree2 the repair read
# -52.6 ps on the ISP ready inputs under them before it ran, and flat timing
# later missed isp2_ready by 10.4 ps, which the flow's 60 ps are there to cover.
TOP_ECO_SETUP_MARGIN = 0
TOP_ECO_CORES       = 8
TOP_ECO_FILL        = $(foreach vt,L R SL,$(addsuffix $(vt),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ \
                        DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))
TOP_ECO_LIBS_SS     = $(TECH_LIB_SS) $(TOP_VIEWS)/ecrx_port_SS.lib
TOP_ECO_LIBS_FF     = $(TECH_LIB_FF) $(TOP_VIEWS)/ecrx_port_FF.lib
TOP_ECO_RUN         = ECO_DIR=$(TOP_ECO) ECO_TOUCHED=$(TOP_ECO)/touched.txt \
                      ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) \
                      ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_DONT_USE="$(PORT_DONT_USE)" ECO_LAYER_RC=flow/ecrx_top/layer_rc.tcl \
                      PLATFORM_DIR=$(KIT) RCX_RULES=$(KIT)/rcx_patterns.rules FILL_CELLS="$(TOP_ECO_FILL)" \
                      ECO_DEF=$(TOP_REPAIRED)/6_final.def ECO_VERILOG=$(TOP_REPAIRED)/6_final.v

# pass name, corner, constraints, steps, input
TOP_ECO_PASSES = func_SS:SS:flow/ecrx_top/flow.sdc:slew+ports+setup+hold:$(TOP_RESULTS)/6_final.odb \
                 shift_SS:SS:flow/ecrx_top/flow_shift.sdc:hold:$(TOP_ECO)/func_SS.odb \
                 shift_FF:FF:flow/ecrx_top/flow_shift.sdc:hold:$(TOP_ECO)/shift_SS.odb \
                 func_FF:FF:flow/ecrx_top/flow.sdc:hold:$(TOP_ECO)/shift_FF.odb
eco_field = $(word $(2),$(subst :, ,$(1)))
eco_out   = $(TOP_ECO)/$(call eco_field,$(1),1).odb
TOP_ECO_REPAIRED = $(call eco_out,$(lastword $(TOP_ECO_PASSES)))

# The first pass reads the flow's parasitics, and each later one those of its
# input, extracted in a session of its own
eco_spef  = $(if $(filter $(TOP_RESULTS)/6_final.odb,$(call eco_field,$(1),5)),$(TOP_RESULTS)/6_final.spef,$(TOP_ECO)/$(call eco_field,$(1),1).spef)
eco_extract = ECO_CORNER_LIBS="$(TOP_ECO_LIBS_SS)" ECO_IN=$(1) RCX_RULES=$(KIT)/rcx_patterns.rules ECO_SPEF_OUT=$(2) \
              $(OPENROAD) -no_splash -threads 4 -exit flow/ecrx_top/eco_extract.tcl > $(2:.spef=_extract.log) 2>&1

.PHONY: top-eco top-eco-steps
top-eco: top-finish
	@$(STAGE) top-eco --stamp $(TOP_BUILD)/eco.stamp \
	  --inputs $(TOP_BUILD)/finish.stamp flow/ecrx_top/eco.tcl flow/ecrx_top/eco_extract.tcl \
	           flow/ecrx_top/eco_route.py flow/ecrx_top/eco_finish.tcl \
	           flow/ecrx_top/layer_rc.tcl flow/ecrx_port/report_stage.tcl scripts/wire_digest.py \
	           $(TOP_SETTINGS) $(TOP_BACKEND) constraints/ecrx_top_shift.sdc flow/ecrx_top/flow_shift.sdc \
	           $(TOP_VIEWS)/ecrx_port_SS.lib $(TOP_VIEWS)/ecrx_port_FF.lib $(TOP_VIEWS)/ecrx_port.gds \
	  --outputs $(addprefix $(TOP_REPAIRED)/6_final,.odb .def .v .spef .gds) \
	  --text '$(TOP_TOOLS) $(TOP_ORFS) $(TOP_ECO_RUN) $(TOP_ECO_PASSES)' \
	  -- $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-eco-steps

top-eco-steps:
	rm -rf $(TOP_ECO) $(TOP_REPAIRED) && mkdir -p $(TOP_ECO) $(TOP_REPAIRED) $(TOP_BUILD)/logs/asap7/ecrx_top/eco
	$(foreach pass,$(TOP_ECO_PASSES),\
	  $(if $(filter $(TOP_ECO)/%,$(call eco_spef,$(pass))),$(call eco_extract,$(call eco_field,$(pass),5),$(call eco_spef,$(pass))) &&) \
	  $(TOP_ECO_RUN) ECO_PASS=$(call eco_field,$(pass),1) \
	  ECO_CORNER_LIBS="$(TOP_ECO_LIBS_$(call eco_field,$(pass),2))" \
	  ECO_SDC=$(call eco_field,$(pass),3) ECO_STEPS="$(subst +, ,$(call eco_field,$(pass),4))" \
	  ECO_IN=$(call eco_field,$(pass),5) ECO_SPEF=$(call eco_spef,$(pass)) ECO_OUT=$(call eco_out,$(pass)) \
	  $(OPENROAD) -no_splash -threads $(TOP_ECO_CORES) -exit flow/ecrx_top/eco.tcl \
	  > $(TOP_ECO)/$(call eco_field,$(pass),1).log 2>&1 &&) true
	$(OPENROAD) -python -no_splash -exit flow/ecrx_top/eco_route.py --odb $(TOP_ECO_REPAIRED) \
	  --touched $(TOP_ECO)/touched.txt --out $(TOP_ECO)/routed.odb --report $(TOP_ECO)/route_drc.rpt \
	  --threads $(TOP_ECO_CORES) > $(TOP_ECO)/route.log 2>&1 || { tail -5 $(TOP_ECO)/route.log; exit 1; }
	$(TOP_ECO_RUN) ECO_IN=$(TOP_ECO)/routed.odb ECO_OUT=$(TOP_REPAIRED)/6_final.odb \
	  $(OPENROAD) -no_splash -exit flow/ecrx_top/eco_finish.tcl > $(TOP_ECO)/finish.log 2>&1
	$(call eco_extract,$(TOP_REPAIRED)/6_final.odb,$(TOP_REPAIRED)/6_final.spef)
	$(TOP_ORFS) FLOW_VARIANT=eco NUM_CORES=$(TOP_ECO_CORES) ADDITIONAL_GDS=$(abspath $(TOP_VIEWS))/ecrx_port.gds do-gds
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-report REPORT=eco \
	  REPORT_MODES="func shift flow_shift" REPORT_ODB=$(TOP_REPAIRED)/6_final.odb REPORT_PARASITICS="spef $(TOP_REPAIRED)/6_final.spef"
	@grep -h "^eco" $(TOP_ECO)/*.log

# A last slew pass on the routed repair, timed on its extracted parasitics.
# The repair's slew step sizes new buffers on estimated wires: on top-eco5,
# wire25104 (BUFx2) drove 83 um of M2 and M3 and gave 133 ps at SS against
# the 110 ps limit. This pass repairs such misses on the routed wires, as
# the passes before it do, and routes its nets with every other net held.
# trunk_shorts.py adds each trunk net whose fixed wire touches another net's
# shape (one on top-eco-slew1, which sign-off's LVS found), to be routed
# again with them. The result, the flow variant eco_slew, is what the
# hand-off, the checks and sign-off read.
TOP_SLEW      = $(TOP_BUILD)/eco_slew

# A second round repairs setup in the func mode at SS, on the routed and
# extracted result of the slew round, against the specification's
# constraints, on paths with less than this slack in ps. The slew round's
# buffers lengthen the paths through them, and are timed only once routed: on
# top-tree2, two BUFx2 on the 129 ps net at wire18927/A took the output
# isp5_data[4] from +30.4 to -0.8 ps, where the slew round itself read
# +7.1 ps on its unrouted nets. Sign-off's extraction and the round's read
# that path within 0.1 ps of each other (-0.843 and -0.8 ps).
TOP_SLEW_SETUP_MARGIN = 5
TOP_FINAL     = $(TOP_BUILD)/results/asap7/ecrx_top/eco_slew
TOP_SLEW_RUN  = $(subst $(TOP_ECO),$(TOP_SLEW),$(subst $(TOP_REPAIRED),$(TOP_FINAL),$(TOP_ECO_RUN)))

# One round: a repair pass with the given constraints and steps on a routed
# and extracted database, the trunk nets that its changes touch, the route of
# the touched nets with every other net held, and fill. Arguments: the pass's
# name, its SDC, its steps, the input database and SPEF, and the output
# database.
define slew_round
touch $(TOP_SLEW)/$(1)_touched.txt
$(TOP_SLEW_RUN) ECO_TOUCHED=$(TOP_SLEW)/$(1)_touched.txt ECO_PASS=$(1) ECO_CORNER_LIBS="$(TOP_ECO_LIBS_SS)" \
  ECO_SDC=$(2) ECO_STEPS="$(3)" ECO_SETUP_MARGIN=$(TOP_SLEW_SETUP_MARGIN) ECO_IN=$(4) ECO_SPEF=$(5) \
  ECO_OUT=$(TOP_SLEW)/$(1).odb \
  $(OPENROAD) -no_splash -threads $(TOP_ECO_CORES) -exit flow/ecrx_top/eco.tcl > $(TOP_SLEW)/$(1).log 2>&1
$(OPENROAD) -python -no_splash -exit flow/ecrx_top/trunk_shorts.py --odb $(TOP_SLEW)/$(1).odb \
  --settings flow/ecrx_top/clock_trunk.toml --touched $(TOP_SLEW)/$(1)_touched.txt > $(TOP_SLEW)/$(1)_trunk_shorts.log 2>&1 || { tail -5 $(TOP_SLEW)/$(1)_trunk_shorts.log; exit 1; }
if [ -s $(TOP_SLEW)/$(1)_touched.txt ]; then \
  $(OPENROAD) -python -no_splash -exit flow/ecrx_top/eco_route.py --odb $(TOP_SLEW)/$(1).odb \
    --touched $(TOP_SLEW)/$(1)_touched.txt --out $(TOP_SLEW)/$(1)_routed.odb --report $(TOP_SLEW)/$(1)_route_drc.rpt \
    --threads $(TOP_ECO_CORES) > $(TOP_SLEW)/$(1)_route.log 2>&1 || { tail -5 $(TOP_SLEW)/$(1)_route.log; exit 1; }; \
else \
  echo "eco_slew: no net to route" > $(TOP_SLEW)/$(1)_route.log; cp $(TOP_SLEW)/$(1).odb $(TOP_SLEW)/$(1)_routed.odb; \
fi
$(TOP_SLEW_RUN) ECO_IN=$(TOP_SLEW)/$(1)_routed.odb ECO_OUT=$(6) \
  $(OPENROAD) -no_splash -exit flow/ecrx_top/eco_finish.tcl > $(TOP_SLEW)/$(1)_finish.log 2>&1
endef

.PHONY: top-eco-slew top-eco-slew-steps
top-eco-slew: top-eco
	@$(STAGE) top-eco-slew --stamp $(TOP_BUILD)/eco_slew.stamp \
	  --inputs $(TOP_BUILD)/eco.stamp flow/ecrx_top/eco.tcl flow/ecrx_top/eco_extract.tcl \
	           flow/ecrx_top/eco_route.py flow/ecrx_top/eco_finish.tcl flow/ecrx_top/trunk_shorts.py \
	           flow/ecrx_port/trunk_route.py flow/ecrx_top/clock_trunk.toml flow/ecrx_top/layer_rc.tcl flow/ecrx_port/report_stage.tcl \
	           $(TOP_SETTINGS) $(TOP_BACKEND) $(TOP_VIEWS)/ecrx_port_SS.lib $(TOP_VIEWS)/ecrx_port.gds \
	  --outputs $(addprefix $(TOP_FINAL)/6_final,.odb .def .v .spef .gds) \
	  --text '$(TOP_TOOLS) $(TOP_ORFS) $(TOP_SLEW_RUN) setup margin $(TOP_SLEW_SETUP_MARGIN)' \
	  -- $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-eco-slew-steps

top-eco-slew-steps:
	rm -rf $(TOP_SLEW) $(TOP_FINAL) && mkdir -p $(TOP_SLEW) $(TOP_FINAL) $(TOP_BUILD)/logs/asap7/ecrx_top/eco_slew
	$(call slew_round,slew_SS,flow/ecrx_top/flow.sdc,slew,$(TOP_REPAIRED)/6_final.odb,$(TOP_REPAIRED)/6_final.spef,$(TOP_SLEW)/slew_final.odb)
	$(call eco_extract,$(TOP_SLEW)/slew_final.odb,$(TOP_SLEW)/slew_final.spef)
	$(call slew_round,setup_SS,constraints/ecrx_top_func.sdc,setup,$(TOP_SLEW)/slew_final.odb,$(TOP_SLEW)/slew_final.spef,$(TOP_FINAL)/6_final.odb)
	cat $(TOP_SLEW)/slew_SS_touched.txt $(TOP_SLEW)/setup_SS_touched.txt > $(TOP_SLEW)/touched.txt
	$(call eco_extract,$(TOP_FINAL)/6_final.odb,$(TOP_FINAL)/6_final.spef)
	$(TOP_ORFS) FLOW_VARIANT=eco_slew NUM_CORES=$(TOP_ECO_CORES) ADDITIONAL_GDS=$(abspath $(TOP_VIEWS))/ecrx_port.gds do-gds
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-report REPORT=eco_slew \
	  REPORT_MODES="func shift flow_shift" REPORT_ODB=$(TOP_FINAL)/6_final.odb REPORT_PARASITICS="spef $(TOP_FINAL)/6_final.spef"
	@grep -h "^eco" $(TOP_SLEW)/*.log

# Wires of every net that the repair did not touch, against the finished top.
# It is a check of its own, which make signoff runs and whose miss fails it;
# the hand-off and sign-off of the repaired top do not wait for it.
TOP_ECO_DIGEST = $(OPENROAD) -python -no_splash -exit scripts/wire_digest.py digest

.PHONY: top-eco-wires
top-eco-wires: top-eco-slew
	$(TOP_ECO_DIGEST) --odb $(TOP_RESULTS)/6_final.odb --out $(TOP_SLEW)/wires_before.tsv
	$(TOP_ECO_DIGEST) --odb $(TOP_FINAL)/6_final.odb --out $(TOP_SLEW)/wires_after.tsv
	cat $(TOP_ECO)/touched.txt $(TOP_SLEW)/touched.txt > $(TOP_SLEW)/touched_both.txt
	$(PYTHON) scripts/wire_digest.py compare --before $(TOP_SLEW)/wires_before.tsv \
	  --after $(TOP_SLEW)/wires_after.tsv --touched $(TOP_SLEW)/touched_both.txt > $(TOP_SLEW)/wires.txt; \
	status=$$?; cat $(TOP_SLEW)/wires.txt; exit $$status

# The comparison must reject an untouched net whose wire moved and a net that
# lost its wire
TOP_ECO_CASES = tests/cases/wire_digest

.PHONY: test_wire_digest
test_wire_digest:
	@if $(PYTHON) scripts/wire_digest.py compare --before $(TOP_ECO_CASES)/before.tsv \
	    --after $(TOP_ECO_CASES)/moved_wire.tsv --touched $(TOP_ECO_CASES)/touched.txt > $(BUILD)/test_wire_digest.txt; then \
	  cat $(BUILD)/test_wire_digest.txt; echo "test_wire_digest: moved_wire.tsv passed"; exit 1; \
	fi
	@cat $(BUILD)/test_wire_digest.txt
	@grep -q "untouched nets whose wires changed 1" $(BUILD)/test_wire_digest.txt \
	  || { echo "test_wire_digest: the moved wire was not found"; exit 1; }
	@grep -q "nets that lost their wires 1" $(BUILD)/test_wire_digest.txt \
	  || { echo "test_wire_digest: the lost wire was not found"; exit 1; }
	@echo "test_wire_digest: moved_wire.tsv rejected as it must be"

# ==============================================================================
# Hand-off views, clock trunk and picture
# ==============================================================================

TOP_HANDOFF       = $(TOP_BUILD)/views
TOP_HANDOFF_FILES = $(addprefix $(TOP_HANDOFF)/ecrx_top,.lef .gds .v .spef .sdc _SS.lib _TT.lib _FF.lib)

# Abstract, a timing view for each corner in a session of its own, GDS with
# the partitions' layout, netlist, parasitics and constraints
.PHONY: top-handoff top-handoff-steps
top-handoff: top-eco-slew
	@$(STAGE) top-handoff --stamp $(TOP_BUILD)/views.stamp \
	  --inputs $(TOP_BUILD)/eco_slew.stamp flow/stage.py flow/ecrx_port/views.tcl flow/ecrx_port/abstract.tcl \
	           constraints/ecrx_top_views.sdc constraints/ecrx_top_func.sdc \
	           flow/ecrx_top/overlap_tech.py flow/ecrx_top/abstract_keepout.py $(KIT)/lef/asap7_tech_1x_201209.lef \
	  --outputs $(TOP_HANDOFF_FILES) $(TOP_HANDOFF)/ecrx_top_tech.lef $(TOP_HANDOFF)/abstract_full.lef --text '$(TOP_TOOLS)' \
	  -- $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-handoff-steps

top-handoff-steps:
	rm -rf $(TOP_HANDOFF) && mkdir -p $(TOP_HANDOFF)
	$(foreach corner,SS TT FF,CORNER=$(corner) CORNER_LIBS="$(TECH_LIB_$(corner)) $(TOP_VIEWS)/ecrx_port_$(corner).lib" \
	  FINAL_ODB=$(TOP_FINAL)/6_final.odb FINAL_SPEF=$(TOP_FINAL)/6_final.spef \
	  VIEW_SDC=constraints/ecrx_top_views.sdc VIEW_CELL=ecrx_top VIEW_LIB=$(TOP_HANDOFF)/ecrx_top_$(corner).lib \
	  $(OPENROAD) -no_splash -threads 4 -exit flow/ecrx_port/views.tcl > $(TOP_HANDOFF)/$(corner).log 2>&1 &&) true
	CORNER_LIBS="$(TECH_LIB_SS) $(TOP_VIEWS)/ecrx_port_SS.lib" FINAL_ODB=$(TOP_FINAL)/6_final.odb \
	  FINAL_SPEF=$(TOP_FINAL)/6_final.spef MODE_SDC=constraints/ecrx_top_func.sdc VIEW_CELL=ecrx_top \
	  VIEW_DIR=$(TOP_HANDOFF) $(OPENROAD) -no_splash -exit flow/ecrx_port/abstract.tcl > $(TOP_HANDOFF)/abstract.log 2>&1
	mv $(TOP_HANDOFF)/ecrx_top.lef $(TOP_HANDOFF)/abstract_full.lef
	$(PYTHON) flow/ecrx_top/overlap_tech.py --kit $(KIT)/lef/asap7_tech_1x_201209.lef --out $(TOP_HANDOFF)/ecrx_top_tech.lef
	$(PYTHON) flow/ecrx_top/abstract_keepout.py --lef $(TOP_HANDOFF)/abstract_full.lef \
	  --tech $(TOP_HANDOFF)/ecrx_top_tech.lef --out $(TOP_HANDOFF)/ecrx_top.lef
	cp $(TOP_FINAL)/6_final.gds $(TOP_HANDOFF)/ecrx_top.gds
	cp $(TOP_FINAL)/6_final.v $(TOP_HANDOFF)/ecrx_top.v
	cp $(TOP_FINAL)/6_final.spef $(TOP_HANDOFF)/ecrx_top.spef

# Clock spine wire by layer, skew and insertion at SS and FF
.PHONY: top-clock-trunk
TOP_TRUNK = $(OPENROAD) -python -no_splash -exit scripts/clock_trunk_report.py \
            --odb $(TOP_FINAL)/6_final.odb --spef $(TOP_FINAL)/6_final.spef --sdc constraints/ecrx_top_func.sdc \
            --limits flow/ecrx_top/clock_trunk.toml

top-clock-trunk: top-eco-slew
	$(TOP_TRUNK) --corner SS "$(TECH_LIB_SS) $(TOP_VIEWS)/ecrx_port_SS.lib" \
	  --out $(TOP_BUILD)/clock_trunk_SS.txt > /dev/null; slow=$$?; \
	$(TOP_TRUNK) --corner FF "$(TECH_LIB_FF) $(TOP_VIEWS)/ecrx_port_FF.lib" \
	  --out $(TOP_BUILD)/clock_trunk_FF.txt > /dev/null; fast=$$?; \
	$(TRUNK_JOIN) $(TOP_BUILD)/clock_trunk_FF.txt $(TOP_BUILD)/clock_trunk_SS.txt > $(TOP_BUILD)/clock_trunk.txt; \
	cat $(TOP_BUILD)/clock_trunk.txt; test $$slow -eq 0 -a $$fast -eq 0

# The report must reject the top's trunk settings that leave out pclk
.PHONY: top-test-clock-trunk
top-test-clock-trunk: top-eco-slew
	@if $(OPENROAD) -python -no_splash -exit scripts/clock_trunk_report.py --odb $(TOP_FINAL)/6_final.odb \
	     --spef $(TOP_FINAL)/6_final.spef --sdc constraints/ecrx_top_func.sdc \
	     --limits tests/cases/clock_trunk/top_clk_only.toml \
	     --corner SS "$(TECH_LIB_SS) $(TOP_VIEWS)/ecrx_port_SS.lib" > $(TOP_BUILD)/test_clock_trunk.txt 2>&1; then \
	  echo "top-test-clock-trunk: top_clk_only.toml passed the report"; exit 1; \
	elif grep "FAIL  clock pclk of ecrx_top is left out" $(TOP_BUILD)/test_clock_trunk.txt; then \
	  echo "top-test-clock-trunk: top_clk_only.toml rejected as it must be"; \
	else \
	  tail -3 $(TOP_BUILD)/test_clock_trunk.txt; echo "top-test-clock-trunk: rejected, but not for the left-out clock"; exit 1; \
	fi

# ==============================================================================
# Sign-off of both levels
# ==============================================================================

# The top's views are chosen when make reads its files, so each level runs in
# a make of its own, the partition first
.PHONY: top-signoff signoff
top-signoff: top-handoff
	signoff run signoff/ecrx_top.toml -j 12 --out $(BUILD)/signoff/ecrx_top_full

# Every check of both levels runs, and any failing one fails the target
signoff:
	$(MAKE) --no-print-directory -k signoff_port clock_trunk check_floorplan scan_flush spare_coverage clock_slew; \
	port=$$?; \
	$(MAKE) --no-print-directory -k top-signoff top-eco-wires top-clock-trunk check_top_floorplan slvt \
	  reset_sim scan_flush_top flat_timing top-spare-coverage top-clock-slew && exit $$port

# The figures that the record check compares against, from a sign-off run of
# each level on the closing databases, into the folders of make signoff. This
# rewrites runs/signoff.csv, which is committed ahead of the release commit,
# so that the release run's make signoff judges the record and leaves the
# checkout clean.
.PHONY: signoff-record
signoff-record:
	$(MAKE) --no-print-directory views
	signoff run signoff/ecrx_port.toml --record --out $(BUILD)/signoff/ecrx_port_full
	$(MAKE) --no-print-directory top-handoff
	signoff run signoff/ecrx_top.toml -j 12 --record --out $(BUILD)/signoff/ecrx_top_full

# Routed layout picture for the run records
.PHONY: top-route-picture
top-route-picture: top-eco-slew
	$(PICTURE_PYTHON) flow/ecrx_port/route_picture.py --def $(TOP_FINAL)/6_final.def \
	  --lef $(PORT_LEFS) $(TOP_VIEWS)/ecrx_port.lef --out runs/ecrx_top/routed.png --width 1800
