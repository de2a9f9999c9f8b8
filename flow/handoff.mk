# ------------------------------------------------------------------------------
# handoff.mk    Hand-off files of both levels and their check
# ------------------------------------------------------------------------------

HANDOFF_BUILD = $(BUILD)/handoff
HANDOFF_PORT  = $(HANDOFF_BUILD)/ecrx_port
HANDOFF_TOP   = $(HANDOFF_BUILD)/ecrx_top
HANDOFF_LOGS  = $(HANDOFF_BUILD)/logs

HANDOFF_PORT_SIGNOFF = $(BUILD)/signoff/ecrx_port_full/report.json
HANDOFF_TOP_SIGNOFF  = $(BUILD)/signoff/ecrx_top_full/report.json

# ==============================================================================
# Hand-off files
# ==============================================================================

# The top's views are chosen when make reads its files, so each level is built
# in a make of its own, the partition first
.PHONY: handoff handoff-collect handoff-port handoff-top
handoff:
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory top-handoff
	$(MAKE) --no-print-directory handoff-collect

# Copies, netlists, constraints, clock trunk report and manifest of one level:
# name, views folder, final database, the partition's Liberty for the top with
# CORNER in its name, sign-off report, the level's stages that the views come
# from, the other level's stamps that they read, and the make goal of the
# level's trunk report, which writes $(BUILD)/LEVEL/clock_trunk.txt and fails
# on a trunk over its limit, so that the hand-off stops there. The
# constraints are written for each mode and corner, since the port budgets
# take as their reference the register nearest the mean clock arrival, which
# differs by corner (at FF of top-eco-slew2, another register, 9 ps earlier
# than the one chosen at SS), and sign-off chooses it at each corner.
define handoff_level
	rm -rf $(HANDOFF_BUILD)/$(1) && mkdir -p $(HANDOFF_BUILD)/$(1)/tech $(HANDOFF_LOGS)
	$(MAKE) --no-print-directory $(8) > $(HANDOFF_LOGS)/$(1)_clock_trunk.log 2>&1 \
	  || { tail -5 $(HANDOFF_LOGS)/$(1)_clock_trunk.log; exit 1; }
	cp $(BUILD)/$(1)/clock_trunk.txt $(HANDOFF_BUILD)/$(1)/$(1)_clock_trunk.txt
	cp $(foreach suffix,.gds .lef .spef _SS.lib _TT.lib _FF.lib $(if $(filter ecrx_top,$(1)),_tech.lef),$(2)/$(1)$(suffix)) \
	  $(HANDOFF_BUILD)/$(1)/
	cp $(TECH_DIR)/derate.tcl $(TECH_DIR)/liberty.mk $(HANDOFF_BUILD)/$(1)/tech/
	FINAL_ODB=$(3) LOGIC_NETLIST=$(HANDOFF_BUILD)/$(1)/$(1).v PHYSICAL_NETLIST=$(HANDOFF_BUILD)/$(1)/$(1)_physical.v \
	  $(OPENROAD) -no_splash -threads 1 -exit flow/handoff/netlists.tcl > $(HANDOFF_LOGS)/$(1)_netlists.log 2>&1
	$(foreach mode,func shift,$(foreach corner,SS TT FF,MODE=$(mode) \
	  CORNER_LIBS="$(TECH_LIB_$(corner)) $(subst CORNER,$(corner),$(4))" FINAL_ODB=$(3) FINAL_SPEF=$(2)/$(1).spef \
	  MODE_SDC=constraints/$(1)_$(mode).sdc HANDOFF_SDC=$(HANDOFF_BUILD)/$(1)/$(1)_$(mode)_$(corner).sdc \
	  $(OPENROAD) -no_splash -threads 4 -exit flow/handoff/constraints.tcl > $(HANDOFF_LOGS)/$(1)_$(mode)_$(corner).log 2>&1 &&)) true
	$(PYTHON) scripts/handoff_manifest.py --level $(1) --dir $(HANDOFF_BUILD)/$(1) --views $(2) --odb $(3) \
	  --constraints constraints --tech $(TECH_DIR) --trunk-settings flow/$(1)/clock_trunk.toml \
	  --stamps $(BUILD)/$(1) --stages $(6) \
	  $(if $(7),--upstream $(7)) --signoff $(5) --kit $(KIT)
endef

# Stages of each level up to its views, as ecrx_top.mk and the Makefile chain
# them. The top's views also read the partition's.
HANDOFF_PORT_STAGES = synth floorplan place cts grt route finish views
HANDOFF_TOP_STAGES  = synth floorplan place cts grt route finish eco eco_slew views

handoff-port:
	$(call handoff_level,ecrx_port,$(PORT_VIEWS),$(PORT_RESULTS)/6_final.odb,,$(HANDOFF_PORT_SIGNOFF),$(HANDOFF_PORT_STAGES),,\
	  port-clock-trunk)

handoff-top: handoff-port
	$(call handoff_level,ecrx_top,$(TOP_HANDOFF),$(TOP_FINAL)/6_final.odb,$(HANDOFF_PORT)/ecrx_port_CORNER.lib,\
	  $(HANDOFF_TOP_SIGNOFF),$(HANDOFF_TOP_STAGES),$(PORT_BUILD)/views.stamp,top-clock-trunk)

handoff-collect: handoff-top
	@$(MAKE) --no-print-directory handoff_check
	@$(MAKE) --no-print-directory check_abstract_keepout KEEPOUT_VIEWS=$(HANDOFF_TOP)

# ==============================================================================
# View check
# ==============================================================================

# Each level is timed in two sessions for each mode at SS and FF: openroad on
# the final database with its extracted SPEF and the mode's own constraints,
# as sign-off reads them, and sta on the hand-off netlist, SPEF, constraints
# and Liberty. Both read the same parasitic values and cell models, and the
# handed-over constraints differ only by write_sdc's rounding to 0.1 fs, so a
# slack or a transition must agree within 0.5 ps, TNS within 0.5 ps for each
# failing endpoint, and the failing, timed and excepted endpoint counts
# exactly. The 0.5 ps leaves room for that rounding along a path and is well
# under the smallest fault seen so far (2.2 ps, a port budget counted from the
# wrong corner's register); release 1.1's files agreed to 0.0 ps in
# handoff-check1. Sign-off extracted the same values, so each session's WNS
# must also lie within 0.5 ps of sign-off's, and its timed and excepted
# endpoints, summed over the modes, must equal sign-off's. Sign-off gives no
# TNS, failing count or transition for a mode and corner, so those are held
# to the database session alone.
HANDOFF_SLACK_TOLERANCE      = 0.5
HANDOFF_TRANSITION_TOLERANCE = 0.5
HANDOFF_CHECK = $(PYTHON) scripts/handoff_check.py --jobs 4 \
                --slack-tolerance $(HANDOFF_SLACK_TOLERANCE) --transition-tolerance $(HANDOFF_TRANSITION_TOLERANCE)

HANDOFF_PORT_FILES = --cell ecrx_port --database $(PORT_RESULTS)/6_final.odb --database-spef $(PORT_RESULTS)/6_final.spef \
                     --netlist $(HANDOFF_PORT)/ecrx_port.v --spef $(HANDOFF_PORT)/ecrx_port.spef
HANDOFF_TOP_FILES  = --cell ecrx_top --database $(TOP_FINAL)/6_final.odb --database-spef $(TOP_FINAL)/6_final.spef \
                     --netlist $(HANDOFF_TOP)/ecrx_top.v --spef $(HANDOFF_TOP)/ecrx_top.spef

# Mode arguments of a level: name, mode and the hand-off folder
handoff_mode = --mode $(2) constraints/$(1)_$(2).sdc $(3)/$(1)_$(2)_{corner}.sdc

# Corner arguments: the kit's Liberty copies, and at the top the partition's
# view, the flow's own for the database and the handed-over one for the views
HANDOFF_PORT_CORNER = --corner $(1) "$(TECH_LIB_$(1))" "$(TECH_LIB_$(1))"
HANDOFF_TOP_CORNER  = --corner $(1) "$(TECH_LIB_$(1)) $(PORT_VIEWS)/ecrx_port_$(1).lib" \
                      "$(TECH_LIB_$(1)) $(HANDOFF_PORT)/ecrx_port_$(1).lib"

HANDOFF_PORT_ARGS = $(HANDOFF_PORT_FILES) --signoff $(HANDOFF_PORT_SIGNOFF) \
                    $(foreach mode,func shift,$(call handoff_mode,ecrx_port,$(mode),$(HANDOFF_PORT)))
HANDOFF_TOP_ARGS  = $(HANDOFF_TOP_FILES) --signoff $(HANDOFF_TOP_SIGNOFF) \
                    $(foreach mode,func shift,$(call handoff_mode,ecrx_top,$(mode),$(HANDOFF_TOP)))

.PHONY: handoff_check test_handoff_check
handoff_check:
	$(HANDOFF_CHECK) $(HANDOFF_PORT_ARGS) --out $(HANDOFF_BUILD)/check/ecrx_port \
	  $(call HANDOFF_PORT_CORNER,SS) $(call HANDOFF_PORT_CORNER,FF); \
	port=$$?; \
	$(HANDOFF_CHECK) $(HANDOFF_TOP_ARGS) --out $(HANDOFF_BUILD)/check/ecrx_top \
	  $(call HANDOFF_TOP_CORNER,SS) $(call HANDOFF_TOP_CORNER,FF) && exit $$port

# ==============================================================================
# Failing cases of the view check
# ==============================================================================

HANDOFF_TEST  = $(HANDOFF_BUILD)/test
HANDOFF_CASES = tests/cases/handoff_check

# One case: name, check arguments, and the messages that its report must hold
define handoff_case
	@if $(HANDOFF_CHECK) $(2) --out $(HANDOFF_TEST)/$(1) > $(HANDOFF_TEST)/$(1).txt 2>&1; then \
	  cat $(HANDOFF_TEST)/$(1).txt; echo "test_handoff_check: case $(1) passed the check"; exit 1; \
	fi
	@for message in $(3); do \
	  grep -E -- "$$message" $(HANDOFF_TEST)/$(1).txt \
	    || { echo "test_handoff_check: case $(1) gave no '$$message'"; exit 1; }; \
	done
endef

# The partition's cases run both modes at SS, so that its endpoint totals are
# compared with sign-off's, and edit only what the views read
HANDOFF_PORT_SS = $(HANDOFF_PORT_ARGS) $(call HANDOFF_PORT_CORNER,SS)

# Cases:
#   wrong_corner   the top at SS with the partition's FF model among its views
#   other_spef     the top's views with the partition's SPEF
#   clock_period   the partition's func constraints with clk at 900 ps
#   false_path     the partition's func constraints with one register's D pin
#                  taken out of timing
#   clock_load     the partition's SPEF with every clock leaf net's capacitance
#                  doubled
#   resized        the partition's netlist with the driver of its worst data
#                  transition cut to the weakest cell of its kind
#   signoff_slack  the partition's sign-off report with func SS setup 10 ps better
#   signoff_figure the partition's sign-off report without excepted_endpoints
#   no_figures     the partition's views with the top's netlist, which does not
#                  link, so that the views sessions give no figure
test_handoff_check:
	@rm -rf $(HANDOFF_TEST) && mkdir -p $(HANDOFF_TEST)
	$(call handoff_case,wrong_corner,$(HANDOFF_TOP_FILES) --signoff $(HANDOFF_TOP_SIGNOFF) \
	  $(call handoff_mode,ecrx_top,func,$(HANDOFF_TOP)) --corner SS "$(TECH_LIB_SS) $(PORT_VIEWS)/ecrx_port_SS.lib" \
	  "$(TECH_LIB_SS) $(HANDOFF_PORT)/ecrx_port_FF.lib",\
	  "func SS: hold WNS .* outside the tolerance" "func SS: hold TNS .* outside the tolerance" \
	  "func SS: hold failing endpoints [1-9][0-9]* in the views against 0 in the database" \
	  "func SS: views hold WNS .* against sign-off's")
	$(call handoff_case,other_spef,$(HANDOFF_TOP_FILES:$(HANDOFF_TOP)/ecrx_top.spef=$(HANDOFF_PORT)/ecrx_port.spef) \
	  --signoff $(HANDOFF_TOP_SIGNOFF) $(call handoff_mode,ecrx_top,func,$(HANDOFF_TOP)) $(call HANDOFF_TOP_CORNER,SS),\
	  "func SS views: the SPEF leaves [0-9]+ drivers unannotated")
	sed -f $(HANDOFF_CASES)/clock_period.sed $(HANDOFF_PORT)/ecrx_port_func_SS.sdc > $(HANDOFF_TEST)/clock_period_func_SS.sdc
	$(call handoff_case,clock_period,$(HANDOFF_PORT_SS:$(HANDOFF_PORT)/ecrx_port_func_{corner}.sdc=$(HANDOFF_TEST)/clock_period_func_{corner}.sdc),\
	  "func SS: setup WNS .* outside the tolerance" "func SS: setup TNS .* outside the tolerance" \
	  "func SS: setup failing endpoints [1-9][0-9]* in the views against 0 in the database" \
	  "func SS: views setup WNS .* against sign-off's")
	cat $(HANDOFF_PORT)/ecrx_port_func_SS.sdc $(HANDOFF_CASES)/false_path.sdc > $(HANDOFF_TEST)/false_path_func_SS.sdc
	$(call handoff_case,false_path,$(HANDOFF_PORT_SS:$(HANDOFF_PORT)/ecrx_port_func_{corner}.sdc=$(HANDOFF_TEST)/false_path_func_{corner}.sdc),\
	  "func SS: timed endpoints [0-9]+ in the views" "func SS: excepted endpoints 1 in the views against 0" \
	  "SS: views timed endpoints [0-9]+ over func.*shift against sign-off's" \
	  "SS: views excepted endpoints 1 over func.*shift against sign-off's 0")
	$(PYTHON) $(HANDOFF_CASES)/scale_spef.py --net 'clk_leaf_[0-9]+_out' --factor 2 \
	  --spef $(HANDOFF_PORT)/ecrx_port.spef --out $(HANDOFF_TEST)/clock_load.spef
	$(call handoff_case,clock_load,$(HANDOFF_PORT_SS:$(HANDOFF_PORT)/ecrx_port.spef=$(HANDOFF_TEST)/clock_load.spef),\
	  "func SS: clock transition .* outside the tolerance" "shift SS: clock transition .* outside the tolerance")
	CASE_LIBS="$(TECH_LIB_SS)" CASE_CELL=ecrx_port CASE_NETLIST=$(HANDOFF_PORT)/ecrx_port.v \
	  CASE_SPEF=$(HANDOFF_PORT)/ecrx_port.spef CASE_SDC=$(HANDOFF_PORT)/ecrx_port_func_SS.sdc \
	  CASE_OUT=$(HANDOFF_TEST)/resized.v sta -no_splash -exit $(HANDOFF_CASES)/resize_driver.tcl \
	  > $(HANDOFF_TEST)/resize_driver.log 2>&1 || { tail -5 $(HANDOFF_TEST)/resize_driver.log; exit 1; }
	@grep "^resize_driver:" $(HANDOFF_TEST)/resize_driver.log
	$(call handoff_case,resized,$(HANDOFF_PORT_SS:$(HANDOFF_PORT)/ecrx_port.v=$(HANDOFF_TEST)/resized.v),\
	  "func SS: data transition .* outside the tolerance" "shift SS: data transition .* outside the tolerance")
	$(PYTHON) $(HANDOFF_CASES)/edit_report.py --report $(HANDOFF_PORT_SIGNOFF) --out $(HANDOFF_TEST)/signoff_slack.json \
	  --add setup_slack_func_SS_ns=0.010
	$(call handoff_case,signoff_slack,$(HANDOFF_PORT_SS:$(HANDOFF_PORT_SIGNOFF)=$(HANDOFF_TEST)/signoff_slack.json),\
	  "func SS: database setup WNS .* against sign-off's" "func SS: views setup WNS .* against sign-off's")
	$(PYTHON) $(HANDOFF_CASES)/edit_report.py --report $(HANDOFF_PORT_SIGNOFF) --out $(HANDOFF_TEST)/signoff_figure.json \
	  --drop excepted_endpoints
	$(call handoff_case,signoff_figure,$(HANDOFF_PORT_SS:$(HANDOFF_PORT_SIGNOFF)=$(HANDOFF_TEST)/signoff_figure.json),\
	  "has no figure excepted_endpoints")
	$(call handoff_case,no_figures,$(HANDOFF_PORT_SS:$(HANDOFF_PORT)/ecrx_port.v=$(HANDOFF_TOP)/ecrx_top.v),\
	  "func SS views: the log gives no setup WNS" "shift SS views: the log gives no excepted endpoints")
	@echo "test_handoff_check: all 9 cases rejected as they must be"
