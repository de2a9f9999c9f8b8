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

# Copies, netlists, constraints and manifest of one level: name, views folder,
# final database, and the partition's Liberty for the top, with CORNER in its
# name. The constraints are written for each mode and corner, since the port
# budgets take as their reference the register nearest the mean clock arrival,
# which differs by corner (at FF of top-eco-slew2, another register, 9 ps
# earlier than the one chosen at SS), and sign-off chooses it at each corner.
define handoff_level
	rm -rf $(HANDOFF_BUILD)/$(1) && mkdir -p $(HANDOFF_BUILD)/$(1)/tech $(HANDOFF_LOGS)
	cp $(foreach suffix,.gds .lef .spef _SS.lib _TT.lib _FF.lib,$(2)/$(1)$(suffix)) $(HANDOFF_BUILD)/$(1)/
	cp $(TECH_DIR)/derate.tcl $(TECH_DIR)/liberty.mk $(HANDOFF_BUILD)/$(1)/tech/
	FINAL_ODB=$(3) LOGIC_NETLIST=$(HANDOFF_BUILD)/$(1)/$(1).v PHYSICAL_NETLIST=$(HANDOFF_BUILD)/$(1)/$(1)_physical.v \
	  $(OPENROAD) -no_splash -threads 1 -exit flow/handoff/netlists.tcl > $(HANDOFF_LOGS)/$(1)_netlists.log 2>&1
	$(foreach mode,func shift,$(foreach corner,SS TT FF,MODE=$(mode) \
	  CORNER_LIBS="$(TECH_LIB_$(corner)) $(subst CORNER,$(corner),$(4))" FINAL_ODB=$(3) FINAL_SPEF=$(2)/$(1).spef \
	  MODE_SDC=constraints/$(1)_$(mode).sdc HANDOFF_SDC=$(HANDOFF_BUILD)/$(1)/$(1)_$(mode)_$(corner).sdc \
	  $(OPENROAD) -no_splash -threads 4 -exit flow/handoff/constraints.tcl > $(HANDOFF_LOGS)/$(1)_$(mode)_$(corner).log 2>&1 &&)) true
	$(PYTHON) scripts/handoff_manifest.py --level $(1) --dir $(HANDOFF_BUILD)/$(1) --views $(2) --odb $(3) \
	  --constraints constraints --tech $(TECH_DIR) --stamps $(BUILD)/$(1) --signoff $(5) --kit $(KIT)
endef

handoff-port:
	$(call handoff_level,ecrx_port,$(PORT_VIEWS),$(PORT_RESULTS)/6_final.odb,,$(HANDOFF_PORT_SIGNOFF))

handoff-top: handoff-port
	$(call handoff_level,ecrx_top,$(TOP_HANDOFF),$(TOP_FINAL)/6_final.odb,$(HANDOFF_PORT)/ecrx_port_CORNER.lib,$(HANDOFF_TOP_SIGNOFF))

handoff-collect: handoff-top
	@$(MAKE) --no-print-directory handoff_check

# ==============================================================================
# View check
# ==============================================================================

# Each level is timed from its hand-off files in sta, both modes at SS and FF,
# each with the constraints written for its corner, and each WNS must lie
# within 5 ps of sign-off's. The hand-off SPEF holds the values that sign-off
# extracted, and the cells have the same models, so the two should agree
# exactly; 5 ps allows for rounding in the written constraints and views.
HANDOFF_TOLERANCE = 5
HANDOFF_CHECK     = $(PYTHON) scripts/handoff_check.py --tolerance $(HANDOFF_TOLERANCE) --jobs 4

HANDOFF_PORT_VIEWS = --cell ecrx_port --netlist $(HANDOFF_PORT)/ecrx_port.v --spef $(HANDOFF_PORT)/ecrx_port.spef \
                     --signoff $(HANDOFF_PORT_SIGNOFF)
HANDOFF_TOP_VIEWS  = --cell ecrx_top --netlist $(HANDOFF_TOP)/ecrx_top.v --spef $(HANDOFF_TOP)/ecrx_top.spef \
                     --signoff $(HANDOFF_TOP_SIGNOFF)

.PHONY: handoff_check test_handoff_check
handoff_check:
	$(HANDOFF_CHECK) $(HANDOFF_PORT_VIEWS) --out $(HANDOFF_BUILD)/check/ecrx_port \
	  $(foreach mode,func shift,--mode $(mode) $(HANDOFF_PORT)/ecrx_port_$(mode)_{corner}.sdc) \
	  --corner SS "$(TECH_LIB_SS)" --corner FF "$(TECH_LIB_FF)"; \
	port=$$?; \
	$(HANDOFF_CHECK) $(HANDOFF_TOP_VIEWS) --out $(HANDOFF_BUILD)/check/ecrx_top \
	  $(foreach mode,func shift,--mode $(mode) $(HANDOFF_TOP)/ecrx_top_$(mode)_{corner}.sdc) \
	  --corner SS "$(TECH_LIB_SS) $(HANDOFF_PORT)/ecrx_port_SS.lib" \
	  --corner FF "$(TECH_LIB_FF) $(HANDOFF_PORT)/ecrx_port_FF.lib" && exit $$port

# The check must reject the top timed at SS with the partition's FF model, and
# the top read with the partition's SPEF
test_handoff_check:
	@mkdir -p $(HANDOFF_BUILD)/test
	@if $(HANDOFF_CHECK) $(HANDOFF_TOP_VIEWS) --out $(HANDOFF_BUILD)/test/wrong_corner \
	    --mode func $(HANDOFF_TOP)/ecrx_top_func_SS.sdc --corner SS "$(TECH_LIB_SS) $(HANDOFF_PORT)/ecrx_port_FF.lib" \
	    > $(HANDOFF_BUILD)/test/wrong_corner.txt 2>&1; then \
	  echo "test_handoff_check: the partition's FF model at SS passed"; exit 1; \
	fi
	@grep "func SS: hold WNS .* outside the tolerance" $(HANDOFF_BUILD)/test/wrong_corner.txt \
	  || { echo "test_handoff_check: the partition's FF model at SS failed for another reason"; exit 1; }
	@if $(HANDOFF_CHECK) $(HANDOFF_TOP_VIEWS:$(HANDOFF_TOP)/ecrx_top.spef=$(HANDOFF_PORT)/ecrx_port.spef) \
	    --out $(HANDOFF_BUILD)/test/other_spef --mode func $(HANDOFF_TOP)/ecrx_top_func_SS.sdc \
	    --corner SS "$(TECH_LIB_SS) $(HANDOFF_PORT)/ecrx_port_SS.lib" \
	    > $(HANDOFF_BUILD)/test/other_spef.txt 2>&1; then \
	  echo "test_handoff_check: the partition's SPEF on the top passed"; exit 1; \
	fi
	@grep "func SS: the SPEF leaves [0-9]* drivers unannotated" $(HANDOFF_BUILD)/test/other_spef.txt \
	  || { echo "test_handoff_check: the partition's SPEF on the top failed for another reason"; exit 1; }
	@echo "test_handoff_check: wrong corner and other level's SPEF rejected as they must be"
