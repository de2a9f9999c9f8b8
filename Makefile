# ------------------------------------------------------------------------------
# Makefile    Build stages of Kunzum-ECRX
# ------------------------------------------------------------------------------

SHELL     := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3
OPENROAD  ?= openroad
BUILD      = build
KIT        = $(FLOW_HOME)/platforms/asap7
STAGE      = $(PYTHON) flow/stage.py

include flow/tech/tech.mk
-include $(TECH_DIR)/liberty.mk

.PHONY: help
help:
	@echo "make tech              derates, limits and Liberty copies in $(TECH_DIR)"
	@echo "make synth             ecrx_port synthesis"
	@echo "make floorplan         ecrx_port floorplan, scan flops and power grid"
	@echo "make place             ecrx_port placement and scan chains"
	@echo "make place_report      ecrx_port placed timing, design rules, congestion and picture"
	@echo "make cts               ecrx_port clock tree and timing repair on it"
	@echo "make grt               ecrx_port global route and repair"
	@echo "make route             ecrx_port detailed route and fill cells"
	@echo "make finish            ecrx_port final database, parasitics and GDS"
	@echo "make views             ecrx_port LEF, Liberty, GDS, netlist, SPEF and SDC in $(BUILD)/ecrx_port/views"
	@echo "make clock_trunk       ecrx_port clock trunk wire by layer, skew and insertion"
	@echo "make test_clock_trunk  the clock trunk report on its failing case"
	@echo "make landing_points    ecrx_port supply feed points of the drop analysis"
	@echo "make route_picture     ecrx_port routed layout picture"
	@echo "make signoff_port      ecrx_port sign-off, every check in both modes"
	@echo "make check_floorplan   ecrx_port placed database against the floorplan targets"
	@echo "make test_check_floorplan   the floorplan check on its failing case"

# ==============================================================================
# Technology set-up
# ==============================================================================

TECH_KIT_FILES = $(KIT)/config.mk $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_*_nldm_*.lib*) \
                 $(foreach macro,$(TECH_MACROS),$(KIT)/lib/NLDM/$(macro).lib)

.PHONY: tech
TECH_STAGE = $(STAGE) tech --stamp $(TECH_DIR)/tech.stamp \
	  --inputs flow/tech/make_tech.py flow/tech/tech.mk flow/stage.py $(TECH_KIT_FILES) \
	  --outputs $(TECH_DIR)/derate.tcl $(TECH_DIR)/liberty.mk \
	  -- $(PYTHON) flow/tech/make_tech.py --platform $(KIT) --vt $(TECH_VT) \
	     --macros $(TECH_MACROS) --out $(TECH_DIR)

tech:
	@$(TECH_STAGE)

# The Liberty lists (TECH_LIB_SS and the rest) come from liberty.mk, which the
# tech stage writes. A rule for it makes make build the stage and read itself
# again before any goal, so that a recipe that uses the lists in the first
# make of an empty build/ gets them too (the partition's clock_slew in make
# signoff had got none). Later changes to the stage's inputs are caught by the
# tech target, on which every stage depends.
$(TECH_DIR)/liberty.mk:
	@$(TECH_STAGE)

# ==============================================================================
# Port partition
# ==============================================================================

PORT_BUILD   = $(BUILD)/ecrx_port
PORT_RTL    ?= $(sort $(wildcard rtl/port/*.sv)) $(sort $(wildcard rtl/common/*.sv))
PORT_RESULTS = $(PORT_BUILD)/results/asap7/ecrx_port/base
PORT_TOOLS   = $(shell $(OPENROAD) -version) $(shell yosys -V)

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line.
# DFFHQx4 has no scan twin.
PORT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The flow's goals on one command line must run in order, even under make -j
PORT_ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CURDIR)/flow/ecrx_port/config.mk \
            WORK_HOME=$(CURDIR)/$(PORT_BUILD) \
            PORT_RTL="$(abspath $(PORT_RTL))" \
            DONT_USE_CELLS="$(PORT_DONT_USE)"

# Settings that each stage's content hash covers, with the ORFS command line
PORT_SETTINGS = flow/ecrx_port/config.mk flow/tech/tech.mk flow/stage.py

# Synthesis
.PHONY: synth port-synth-steps
synth: tech
	@$(STAGE) synth --stamp $(PORT_BUILD)/synth.stamp \
	  --inputs $(TECH_DIR)/tech.stamp $(PORT_SETTINGS) $(PORT_RTL) \
	           flow/ecrx_port/flow.sdc constraints/ecrx_port_func.sdc \
	  --outputs $(PORT_RESULTS)/1_synth.odb --text '$(PORT_TOOLS) $(PORT_ORFS)' \
	  -- $(MAKE) --no-print-directory port-synth-steps

port-synth-steps:
	$(PORT_ORFS) clean_synth
	$(PORT_ORFS) do-yosys-canonicalize do-yosys do-1_synth

# Floorplan, scan flops and power grid
.PHONY: floorplan port-floorplan-steps
floorplan: synth
	@$(STAGE) floorplan --stamp $(PORT_BUILD)/floorplan.stamp \
	  --inputs $(PORT_BUILD)/synth.stamp $(PORT_SETTINGS) \
	           flow/ecrx_port/floorplan.py flow/ecrx_port/scan_replace.tcl flow/ecrx_port/pdn.tcl \
	  --outputs $(PORT_RESULTS)/2_floorplan.odb --text '$(PORT_TOOLS) $(PORT_ORFS)' \
	  -- $(MAKE) --no-print-directory port-floorplan-steps

port-floorplan-steps:
	$(PORT_ORFS) clean_floorplan
	$(OPENROAD) -python -no_splash -exit flow/ecrx_port/floorplan.py size \
	  --odb $(PORT_RESULTS)/1_synth.odb --out $(PORT_BUILD)/core_area.mk
	$(PORT_ORFS) do-2_1_floorplan
	$(OPENROAD) -python -no_splash -exit flow/ecrx_port/floorplan.py place \
	  --odb $(PORT_RESULTS)/2_1_floorplan.odb --out $(PORT_RESULTS)/2_2_floorplan_macro.odb
	$(PORT_ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# Placement and scan chains
.PHONY: place port-place-steps
place: floorplan
	@$(STAGE) place --stamp $(PORT_BUILD)/place.stamp \
	  --inputs $(PORT_BUILD)/floorplan.stamp $(PORT_SETTINGS) flow/ecrx_port/scan_stitch.tcl flow/ecrx_port/post_place.tcl \
	           flow/ecrx_port/post_global_place.tcl flow/spares/spares.tcl flow/spares/spare_sites.py \
	           flow/ecrx_port/buffer_tree.tcl flow/ecrx_port/scan_enable.tcl \
	  --outputs $(PORT_RESULTS)/3_place.odb --text '$(PORT_TOOLS) $(PORT_ORFS)' \
	  -- $(MAKE) --no-print-directory port-place-steps

port-place-steps:
	$(PORT_ORFS) clean_place
	$(PORT_ORFS) do-place

# Settings from the clock tree on, which the earlier stages do not read
PORT_BACKEND = flow/ecrx_port/backend.mk flow/ecrx_port/flow.sdc constraints/ecrx_port_func.sdc

# Clock tree and timing repair on it
.PHONY: cts port-cts-steps
cts: place
	@$(STAGE) cts --stamp $(PORT_BUILD)/cts.stamp \
	  --inputs $(PORT_BUILD)/place.stamp $(PORT_SETTINGS) $(PORT_BACKEND) \
	           flow/ecrx_port/clock_tree.tcl flow/ecrx_port/cts_post.tcl flow/ecrx_port/buffer_tree.tcl \
	           flow/ecrx_port/scan_order.tcl flow/spares/spares_hold.tcl \
	  --outputs $(PORT_RESULTS)/4_cts.odb --text '$(PORT_TOOLS) $(PORT_ORFS)' \
	  -- $(MAKE) --no-print-directory port-cts-steps

port-cts-steps:
	$(PORT_ORFS) clean_cts
	$(PORT_ORFS) do-cts
	$(MAKE) --no-print-directory port-report REPORT=cts \
	  REPORT_ODB=$(PORT_RESULTS)/4_cts.odb REPORT_PARASITICS=placement

# Global route, with repair on its parasitics, then the clock trunk's
# detailed route, which the signal nets' route keeps. Detailed routing waits
# until this shows no overflow and nearly met timing.
.PHONY: grt port-grt-steps
grt: cts
	@$(STAGE) grt --stamp $(PORT_BUILD)/grt.stamp \
	  --inputs $(PORT_BUILD)/cts.stamp $(PORT_SETTINGS) $(PORT_BACKEND) flow/ecrx_port/global_route.tcl \
	           flow/ecrx_port/trunk_route.py \
	  --outputs $(PORT_RESULTS)/5_1_grt.odb --text '$(PORT_TOOLS) $(PORT_ORFS)' \
	  -- $(MAKE) --no-print-directory port-grt-steps

port-grt-steps:
	$(PORT_ORFS) clean_route
	$(PORT_ORFS) do-5_1_grt
	$(MAKE) --no-print-directory port-report REPORT=grt \
	  REPORT_ODB=$(PORT_RESULTS)/5_1_grt.odb REPORT_PARASITICS=global_routes
	@grep -A12 "Final congestion report" $(PORT_BUILD)/logs/asap7/ecrx_port/base/5_1_grt.log | tail -11
	$(OPENROAD) -python -no_splash -exit flow/ecrx_port/trunk_route.py --odb $(PORT_RESULTS)/5_1_grt.odb \
	  --report $(PORT_BUILD)/reports/asap7/ecrx_port/base/5_1_trunk_drc.rpt --threads 4 \
	  > $(PORT_BUILD)/logs/asap7/ecrx_port/base/5_1_trunk.log 2>&1 \
	  || { tail -5 $(PORT_BUILD)/logs/asap7/ecrx_port/base/5_1_trunk.log; exit 1; }
	@grep "^trunk_route:" $(PORT_BUILD)/logs/asap7/ecrx_port/base/5_1_trunk.log

# Detailed route and fill cells
.PHONY: route port-route-steps
route: grt
	@$(STAGE) route --stamp $(PORT_BUILD)/route.stamp \
	  --inputs $(PORT_BUILD)/grt.stamp $(PORT_SETTINGS) $(PORT_BACKEND) \
	  --outputs $(PORT_RESULTS)/5_route.odb --text '$(PORT_TOOLS) $(PORT_ORFS)' \
	  -- $(MAKE) --no-print-directory port-route-steps

port-route-steps:
	$(PORT_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, parasitics, netlist and GDS
.PHONY: finish port-finish-steps
finish: route
	@$(STAGE) finish --stamp $(PORT_BUILD)/finish.stamp \
	  --inputs $(PORT_BUILD)/route.stamp $(PORT_SETTINGS) $(PORT_BACKEND) \
	  --outputs $(PORT_RESULTS)/6_final.odb $(PORT_RESULTS)/6_final.gds $(PORT_RESULTS)/6_final.spef \
	  --text '$(PORT_TOOLS) $(PORT_ORFS)' \
	  -- $(MAKE) --no-print-directory port-finish-steps

port-finish-steps:
	$(PORT_ORFS) clean_finish
	$(PORT_ORFS) do-finish
	$(PORT_ORFS) do-gds
	$(MAKE) --no-print-directory port-report REPORT=final \
	  REPORT_ODB=$(PORT_RESULTS)/6_final.odb REPORT_PARASITICS="spef $(PORT_RESULTS)/6_final.spef"

# Timing of a stage in the functional mode, at SS and FF, one corner a session
port-report:
	$(foreach corner,SS FF,CORNER=$(corner) CORNER_LIBS="$(TECH_LIB_$(corner))" \
	  STAGE_ODB=$(REPORT_ODB) PARASITICS="$(REPORT_PARASITICS)" MODE_SDC=constraints/ecrx_port_func.sdc \
	  PLATFORM_DIR=$(KIT) $(OPENROAD) -no_splash -threads 3 -exit flow/ecrx_port/report_stage.tcl \
	  > $(PORT_BUILD)/$(REPORT)_$(corner).txt 2>&1 &&) true
	@grep -hE "^(SS|FF) " $(PORT_BUILD)/$(REPORT)_SS.txt $(PORT_BUILD)/$(REPORT)_FF.txt

# ==============================================================================
# Hand-off views
# ==============================================================================

PORT_VIEWS = $(PORT_BUILD)/views
PORT_VIEW_FILES = $(addprefix $(PORT_VIEWS)/ecrx_port,.lef .gds .v .spef .sdc _SS.lib _TT.lib _FF.lib)

# Abstract, a timing view for each corner in a session of its own, GDS,
# netlist, parasitics and constraints
.PHONY: views port-views-steps
views: finish
	@$(STAGE) views --stamp $(PORT_BUILD)/views.stamp \
	  --inputs $(PORT_BUILD)/finish.stamp flow/stage.py flow/ecrx_port/views.tcl flow/ecrx_port/abstract.tcl \
	           constraints/ecrx_port_views.sdc constraints/ecrx_port_func.sdc \
	  --outputs $(PORT_VIEW_FILES) --text '$(PORT_TOOLS) $(PORT_VIEW_SLEW_SS) $(PORT_VIEW_SLEW_TT) $(PORT_VIEW_SLEW_FF)' \
	  -- $(MAKE) --no-print-directory port-views-steps

# Input transition at which each corner's view is written (views.tcl): setup
# binds at SS, and hold needs most at an ideal input
PORT_VIEW_SLEW_SS = 60
PORT_VIEW_SLEW_TT =
PORT_VIEW_SLEW_FF =

port-views-steps:
	rm -rf $(PORT_VIEWS) && mkdir -p $(PORT_VIEWS)
	$(foreach corner,SS TT FF,CORNER=$(corner) CORNER_LIBS="$(TECH_LIB_$(corner))" VIEW_INPUT_SLEW=$(PORT_VIEW_SLEW_$(corner)) \
	  FINAL_ODB=$(PORT_RESULTS)/6_final.odb FINAL_SPEF=$(PORT_RESULTS)/6_final.spef \
	  VIEW_SDC=constraints/ecrx_port_views.sdc VIEW_CELL=ecrx_port VIEW_LIB=$(PORT_VIEWS)/ecrx_port_$(corner).lib \
	  $(OPENROAD) -no_splash -threads 3 -exit flow/ecrx_port/views.tcl > $(PORT_VIEWS)/$(corner).log 2>&1 &&) true
	CORNER_LIBS="$(TECH_LIB_SS)" FINAL_ODB=$(PORT_RESULTS)/6_final.odb FINAL_SPEF=$(PORT_RESULTS)/6_final.spef \
	  MODE_SDC=constraints/ecrx_port_func.sdc VIEW_CELL=ecrx_port VIEW_DIR=$(PORT_VIEWS) $(OPENROAD) -no_splash -exit flow/ecrx_port/abstract.tcl > $(PORT_VIEWS)/abstract.log 2>&1
	cp $(PORT_RESULTS)/6_final.gds $(PORT_VIEWS)/ecrx_port.gds
	cp $(PORT_RESULTS)/6_final.v $(PORT_VIEWS)/ecrx_port.v
	cp $(PORT_RESULTS)/6_final.spef $(PORT_VIEWS)/ecrx_port.spef

# The top derates the views' arcs, since write_timing_model leaves the
# derates out (constraints/ecrx_top_func.sdc). This shows that on a small
# case: its models written without and with the derates must be equal. The
# failing case is the derated model with its numbers scaled by the late cell
# derate, as a view carrying the derates would read.
VIEW_DERATE_BUILD = $(BUILD)/view_derate
VIEW_DERATE_LOGS = --plain-log $(VIEW_DERATE_BUILD)/plain.log --derated-log $(VIEW_DERATE_BUILD)/derated.log
VIEW_DERATE = VIEW_DERATE_LIBS="$(TECH_LIB_SS)" sta -no_splash -exit scripts/view_derate.tcl

.PHONY: test_view_derate
test_view_derate: tech
	@rm -rf $(VIEW_DERATE_BUILD) && mkdir -p $(VIEW_DERATE_BUILD)
	@VIEW_DERATE_APPLY=0 VIEW_DERATE_OUT=$(VIEW_DERATE_BUILD)/plain.lib $(VIEW_DERATE) > $(VIEW_DERATE_BUILD)/plain.log 2>&1 \
	  || { tail -5 $(VIEW_DERATE_BUILD)/plain.log; exit 1; }
	@VIEW_DERATE_APPLY=1 VIEW_DERATE_OUT=$(VIEW_DERATE_BUILD)/derated.lib $(VIEW_DERATE) > $(VIEW_DERATE_BUILD)/derated.log 2>&1 \
	  || { tail -5 $(VIEW_DERATE_BUILD)/derated.log; exit 1; }
	@$(PYTHON) -c 'import re,sys; t=open(sys.argv[1]).read(); \
	  print(re.sub(r"values\((.*)\)", lambda m: "values(" + re.sub(r"-?\d+\.\d+", lambda n: "%.5f" % (float(n.group()) * 1.092), m.group(1)) + ")", t), end="")' \
	  $(VIEW_DERATE_BUILD)/derated.lib > $(VIEW_DERATE_BUILD)/scaled.lib
	@if $(PYTHON) scripts/view_derate.py $(VIEW_DERATE_LOGS) --plain $(VIEW_DERATE_BUILD)/plain.lib --derated $(VIEW_DERATE_BUILD)/scaled.lib \
	    > $(VIEW_DERATE_BUILD)/scaled.txt 2>&1; then \
	  echo "test_view_derate: a model scaled by the derate passed"; exit 1; \
	fi
	@grep -q "derated model differs" $(VIEW_DERATE_BUILD)/scaled.txt \
	  || { cat $(VIEW_DERATE_BUILD)/scaled.txt; echo "test_view_derate: the scaled model failed for another reason"; exit 1; }
	@$(PYTHON) scripts/view_derate.py $(VIEW_DERATE_LOGS) --plain $(VIEW_DERATE_BUILD)/plain.lib --derated $(VIEW_DERATE_BUILD)/derated.lib
	@echo "test_view_derate: the scaled model rejected, the written models equal"

# ==============================================================================
# Clock trunk, feed points and picture
# ==============================================================================

PORT_TRUNK = $(OPENROAD) -python -no_splash -exit scripts/clock_trunk_report.py \
             --odb $(PORT_RESULTS)/6_final.odb --spef $(PORT_RESULTS)/6_final.spef \
             --sdc constraints/ecrx_port_func.sdc

# Clock trunk wire by layer, skew and insertion at SS and FF
.PHONY: clock_trunk test_clock_trunk port-clock-trunk port-test-clock-trunk
clock_trunk: finish
	@$(MAKE) --no-print-directory port-clock-trunk

# One corner a run, each clock's fast corner row then joined to the slow
# corner's report under that clock's row
TRUNK_JOIN = awk 'FNR == NR { if ($$2 == "FF") row[$$1] = $$0; next } { print } $$2 == "SS" { print row[$$1] }'

port-clock-trunk:
	$(PORT_TRUNK) --limits flow/ecrx_port/clock_trunk.toml \
	  --corner SS "$(TECH_LIB_SS)" --out $(PORT_BUILD)/clock_trunk_SS.txt > /dev/null; slow=$$?; \
	$(PORT_TRUNK) --limits flow/ecrx_port/clock_trunk.toml \
	  --corner FF "$(TECH_LIB_FF)" --out $(PORT_BUILD)/clock_trunk_FF.txt > /dev/null; fast=$$?; \
	$(TRUNK_JOIN) $(PORT_BUILD)/clock_trunk_FF.txt $(PORT_BUILD)/clock_trunk_SS.txt > $(PORT_BUILD)/clock_trunk.txt; \
	cat $(PORT_BUILD)/clock_trunk.txt; test $$slow -eq 0 -a $$fast -eq 0

# The report must reject the partition's trunk held to the top's layers,
# settings that name a clock the partition lacks, and settings in the
# one-clock form, each for its own reason
test_clock_trunk: finish
	@$(MAKE) --no-print-directory port-test-clock-trunk

PORT_TRUNK_CASES = top_layers:trunk.wire.of.clk.below.M6 port_extra_clock:names.pclk,.which.is.no.clock \
                   one_clock_key:gives.no.clocks

port-test-clock-trunk:
	@for case in $(PORT_TRUNK_CASES); do \
	  name=$${case%%:*}; reason=$${case#*:}; \
	  if $(PORT_TRUNK) --limits tests/cases/clock_trunk/$$name.toml --corner SS "$(TECH_LIB_SS)" \
	       > $(PORT_BUILD)/test_clock_trunk_$$name.txt 2>&1; then \
	    echo "test_clock_trunk: $$name.toml passed the report"; exit 1; \
	  elif grep "$$reason" $(PORT_BUILD)/test_clock_trunk_$$name.txt; then \
	    echo "test_clock_trunk: $$name.toml rejected as it must be"; \
	  else \
	    tail -3 $(PORT_BUILD)/test_clock_trunk_$$name.txt; \
	    echo "test_clock_trunk: $$name.toml rejected, but not for '$$reason'"; exit 1; \
	  fi; \
	done

# Supply feed points of the sign-off drop analysis, where the top's M7
# straps land on the partition's M6. This rewrites a block of ecrx_port.toml.
.PHONY: landing_points
landing_points: floorplan
	$(OPENROAD) -python -no_splash -exit flow/ecrx_port/landing_points.py \
	  --odb $(PORT_RESULTS)/2_floorplan.odb --top-pdn flow/ecrx_top/pdn.tcl \
	  --top-floorplan flow/ecrx_top/floorplan.py --toml signoff/ecrx_port.toml

# Routed layout picture for the run records
.PHONY: route_picture
route_picture: finish
	$(PICTURE_PYTHON) flow/ecrx_port/route_picture.py --def $(PORT_RESULTS)/6_final.def \
	  --lef $(PORT_LEFS) --out runs/ecrx_port/routed.png

# ==============================================================================
# Sign-off
# ==============================================================================

.PHONY: signoff_port
signoff_port: views
	signoff run signoff/ecrx_port.toml --out $(BUILD)/signoff/ecrx_port_full

# Placed timing in the functional mode, and a picture
PICTURE_PYTHON ?= $(PYTHON_EXE)
PORT_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,$(TECH_VT),$(KIT)/lef/asap7sc7p5t_28_$(vt:VT=)_1x_220121a.lef) \
            $(foreach macro,$(TECH_MACROS),$(KIT)/lef/$(macro).lef)

# The report runs in a new make, which reads the Liberty lists that tech wrote
.PHONY: place_report port-place-report
place_report: place
	@$(MAKE) --no-print-directory port-place-report

port-place-report:
	SLOW_LIB_FILES="$(TECH_LIB_SS)" FAST_LIB_FILES="$(TECH_LIB_FF)" PLATFORM_DIR=$(KIT) \
	PLACED_ODB=$(PORT_RESULTS)/3_place.odb MODE_SDC=constraints/ecrx_port_func.sdc \
	CONGESTION_REPORT=$(PORT_BUILD)/place_congestion.rpt \
	  $(OPENROAD) -no_splash -threads 3 -exit flow/ecrx_port/report_place.tcl \
	  > $(PORT_BUILD)/place_report.txt 2>&1
	echo "read_db $(PORT_RESULTS)/3_place.odb; write_def $(PORT_BUILD)/3_place.def" \
	  | $(OPENROAD) -no_splash -exit > /dev/null
	$(PICTURE_PYTHON) flow/ecrx_port/picture.py --def $(PORT_BUILD)/3_place.def \
	  --lef $(PORT_LEFS) --out $(PORT_BUILD)/place.png
	@grep -E "^(wns|tns|flavour)" $(PORT_BUILD)/place_report.txt

# ==============================================================================
# Checks
# ==============================================================================

PORT_CHECK = $(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py \
             --placed $(PORT_RESULTS)/3_place.odb --synth $(PORT_RESULTS)/1_synth.odb

# ==============================================================================
# Clock transition at SS
# ==============================================================================

# The specification's 60 ps on clock nets at SS, which the sign-off command
# judges at typical only, on every clock pin of the routed level
CLOCK_SLEW = LIMIT_PS=60 MODE_SDC=constraints/$(1)_func.sdc FINAL_ODB=$(2)/6_final.odb FINAL_SPEF=$(2)/6_final.spef \
             CORNER_LIBS="$(TECH_LIB_SS) $(3)" $(OPENROAD) -threads 4 -no_splash -exit scripts/clock_slew.tcl

.PHONY: clock_slew top-clock-slew
clock_slew: finish
	$(call CLOCK_SLEW,ecrx_port,$(PORT_RESULTS))

top-clock-slew: top-eco-slew
	$(call CLOCK_SLEW,ecrx_top,$(TOP_FINAL),$(TOP_VIEWS)/ecrx_port_SS.lib)

# The routed partition against a limit of 30 ps, which its leaves exceed
.PHONY: test_clock_slew
test_clock_slew: finish
	@if $(subst LIMIT_PS=60,LIMIT_PS=30,$(call CLOCK_SLEW,ecrx_port,$(PORT_RESULTS))) > $(PORT_BUILD)/clock_slew_30.log 2>&1; then \
	  tail -3 $(PORT_BUILD)/clock_slew_30.log; echo "test_clock_slew: a 30 ps limit passed"; exit 1; \
	fi
	@grep "^clock_slew: FAIL, [0-9]* of [0-9]* clock pins over 30 ps" $(PORT_BUILD)/clock_slew_30.log \
	  || { tail -3 $(PORT_BUILD)/clock_slew_30.log; echo "test_clock_slew: failed for another reason"; exit 1; }

# ==============================================================================
# Spare cells
# ==============================================================================

# Every register within 30 um of a spare cluster, each cluster whole and on
# its own ties, on the routed database of each level
SPARE_CHECK = $(OPENROAD) -python -no_splash -exit scripts/spare_coverage.py

.PHONY: spare_coverage top-spare-coverage test_spare_coverage
spare_coverage: finish
	$(SPARE_CHECK) --odb $(PORT_RESULTS)/6_final.odb --trunk-clock clk --sites $(PORT_BUILD)/spares.csv

top-spare-coverage: top-eco-slew
	$(SPARE_CHECK) --odb $(TOP_FINAL)/6_final.odb --trunk-clock clk --trunk-clock pclk --sites $(TOP_BUILD)/spares.csv

# On the routed partition, with a spare tie net taken as trunk, which its own
# wire touches
.PHONY: test_spare_coverage_routed
test_spare_coverage_routed: finish
	@if $(SPARE_CHECK) --odb $(PORT_RESULTS)/6_final.odb --trunk-net spare_00_low > $(PORT_BUILD)/spares_trunk.log 2>&1; then \
	  cat $(PORT_BUILD)/spares_trunk.log; echo "test_spare_coverage_routed: a spare wire on the trunk passed"; exit 1; \
	fi
	@grep "spare nets touch the clock trunk" $(PORT_BUILD)/spares_trunk.log \
	  || { cat $(PORT_BUILD)/spares_trunk.log; echo "test_spare_coverage_routed: failed for another reason"; exit 1; }

# The check must pass the placed partition and reject it with two clusters
# left, one of them a cell short and the other with an input on the logic
test_spare_coverage: place
	$(SPARE_CHECK) --odb $(PORT_RESULTS)/3_place.odb --placed
	$(OPENROAD) -python -no_splash -exit tests/cases/spare_coverage/break_spares.py \
	  --placed $(PORT_RESULTS)/3_place.odb --out $(PORT_BUILD)/broken_spares.odb
	@if $(SPARE_CHECK) --odb $(PORT_BUILD)/broken_spares.odb --placed > $(PORT_BUILD)/broken_spares.log 2>&1; then \
	  cat $(PORT_BUILD)/broken_spares.log; echo "test_spare_coverage: the broken database passed the check"; exit 1; \
	fi
	@cat $(PORT_BUILD)/broken_spares.log
	@for message in "registers are farther than 30 um from every cluster" "differs from the mix: missing ['xor2']" \
	    "nand2_0/A is on" "not a tie of its cluster"; do \
	  grep -qF "$$message" $(PORT_BUILD)/broken_spares.log \
	    || { echo "test_spare_coverage: no '$$message' for the broken database"; exit 1; }; \
	done
	@echo "test_spare_coverage: far registers, a short cluster and a loose input rejected as they must be"

.PHONY: check_floorplan test_check_floorplan
check_floorplan: place
	$(PORT_CHECK) --settings flow/ecrx_port/config.mk

# The check must reject a partition routed above M6, an open supply pin, two
# banks on one place and a plain flop that is no spare
test_check_floorplan: place
	@if $(PORT_CHECK) --settings tests/cases/check_floorplan/routing_m7.mk; then \
	  echo "test_check_floorplan: routing_m7.mk passed the check"; exit 1; \
	else \
	  echo "test_check_floorplan: routing_m7.mk rejected as it must be"; \
	fi
	$(OPENROAD) -python -no_splash -exit tests/cases/check_floorplan/break_placed.py \
	  --placed $(PORT_RESULTS)/3_place.odb --out $(PORT_BUILD)/broken_place.odb
	@if $(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py --placed $(PORT_BUILD)/broken_place.odb \
	    --synth $(PORT_RESULTS)/1_synth.odb --settings flow/ecrx_port/config.mk \
	    > $(PORT_BUILD)/broken_place.log 2>&1; then \
	  cat $(PORT_BUILD)/broken_place.log; echo "test_check_floorplan: the broken database passed the check"; exit 1; \
	fi
	@cat $(PORT_BUILD)/broken_place.log
	@grep -q "supply pins not on a supply net" $(PORT_BUILD)/broken_place.log \
	  || { echo "test_check_floorplan: open supply passed the check"; exit 1; }
	@grep -q "illegal" $(PORT_BUILD)/broken_place.log \
	  || { echo "test_check_floorplan: stacked banks passed the check"; exit 1; }
	@grep -q "^FAIL  flop loose_flop .* is not a scan flop" $(PORT_BUILD)/broken_place.log \
	  || { echo "test_check_floorplan: a plain flop that is no spare passed the check"; exit 1; }
	@echo "test_check_floorplan: open supply, stacked banks and a plain flop rejected as they must be"

# SLVT share of each routed level, at most 32% each
SLVT_CHECK = $(OPENROAD) -python -no_splash -exit scripts/slvt_share.py

.PHONY: slvt test_slvt
slvt:
	$(SLVT_CHECK) --odb $(PORT_RESULTS)/6_final.odb
	$(SLVT_CHECK) --odb $(TOP_FINAL)/6_final.odb

# The check must reject the routed partition against a 10% limit
test_slvt:
	@if $(SLVT_CHECK) --odb $(PORT_RESULTS)/6_final.odb --limit 10; then \
	  echo "test_slvt: a 10% limit passed"; exit 1; \
	else \
	  echo "test_slvt: a 10% limit rejected as it must be"; \
	fi

# ==============================================================================
# Top level
# ==============================================================================

include flow/ecrx_top/ecrx_top.mk
include flow/ecrx_top/check.mk
include flow/keepout.mk
include flow/reset_sim.mk
include flow/scan_flush.mk
include flow/flat_timing.mk
include flow/directed.mk
include flow/handoff.mk

# ==============================================================================
# Continuous integration
# ==============================================================================

CI_OUT = $(BUILD)/ci

# The parts run side by side under make -j, the longest first. Each early
# sign-off run takes 4 jobs, since it runs beside the other parts.
.PHONY: ci ci-model ci-units ci-bench ci-port ci-top ci-top-early
ci: ci-top ci-bench ci-units ci-port ci-model
	@echo "ci: every step passed"

# Reference model and its generated vectors
ci-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/tests

# Unit tests of the partition, the decoder, the top's control and its
# integration, the four-state reset simulation, and the failing cases of the
# scan flush, the reset simulation, the directed tests, the wire comparison,
# the abstract's keep-out check and the views' derate case
ci-units:
	bash tests/unit/port/run.sh
	$(MAKE) --no-print-directory -C tests/unit/decoder all
	$(MAKE) --no-print-directory -C tests/unit/top all integ
	$(MAKE) --no-print-directory reset_sim test_reset_sim test_scan_flush test_directed test_wire_digest \
	  test_check_abstract_keepout test_view_derate

# Specification lock, design description, testbench, mutants and coverage
ci-bench:
	signoff run signoff/ecrx_top.toml --only lock,design,bench,mutants,coverage -j 8 --out $(CI_OUT)/bench

# Partition through placement, its constraints and taps, its floorplan targets
# and the spare check's failing case
ci-port: place check_floorplan test_check_floorplan test_spare_coverage
	signoff run signoff/ecrx_port.toml --early $(PORT_RESULTS)/3_place.odb -j 4 --out $(CI_OUT)/early_port

# Top level on stand-in partition views, through global placement, against the
# floorplan and scan targets. Whether every decoder cell stands inside its
# region needs the legal placement, so only check_top_floorplan in make signoff
# judges it. The stand-in keeps the planned outline here, because the
# partition's floorplan beside it writes the current outline partway through,
# which would resize the stand-in and synthesize the top a second time.
ci-top: TOP_PORT_AREA =
ci-top: ci-top-early check_top_global_place test_check_top_floorplan

# Top level on its synthesized netlist
ci-top-early: top-synth
	signoff run signoff/ecrx_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -j 4 --out $(CI_OUT)/early_top
