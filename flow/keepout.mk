# ------------------------------------------------------------------------------
# keepout.mk    Keep-out of the top's abstract and its checks
# ------------------------------------------------------------------------------

KEEPOUT_VIEWS    ?= $(TOP_HANDOFF)
KEEPOUT_BUILD     = $(BUILD)/keepout
KEEPOUT_KIT_TECH  = $(KIT)/lef/asap7_tech_1x_201209.lef
KEEPOUT_CHECK     = $(KL_PYTHON) scripts/check_abstract_keepout.py --kit-tech $(KEEPOUT_KIT_TECH) \
                    --layer-map $(KIT)/KLayout/asap7.lyt

# ==============================================================================
# Hand-off check
# ==============================================================================

# The top's abstract and GDS as top-handoff wrote them, or the hand-off
# folder's copies with KEEPOUT_VIEWS
.PHONY: check_abstract_keepout
check_abstract_keepout:
	$(KEEPOUT_CHECK) --lef $(KEEPOUT_VIEWS)/ecrx_top.lef --tech $(KEEPOUT_VIEWS)/ecrx_top_tech.lef \
	  --gds $(KEEPOUT_VIEWS)/ecrx_top.gds

# ==============================================================================
# Failing cases
# ==============================================================================

KEEPOUT_CASES = tests/cases/abstract_keepout
KEEPOUT_TEST  = $(KEEPOUT_BUILD)/test

# case name, LEF, technology LEF, GDS, line that the check must print
define keepout_case
	@if $(KEEPOUT_CHECK) --lef $(2) --tech $(3) --gds $(4) > $(KEEPOUT_TEST)/$(1).txt 2>&1; then \
	  cat $(KEEPOUT_TEST)/$(1).txt; echo "test_check_abstract_keepout: $(1) passed the check"; exit 1; \
	fi
	@grep -q -E "$(5)" $(KEEPOUT_TEST)/$(1).txt \
	  || { cat $(KEEPOUT_TEST)/$(1).txt; echo "test_check_abstract_keepout: $(1) failed for another reason"; exit 1; }
	@echo "test_check_abstract_keepout: $(1) rejected: $$(grep -m1 -E "$(5)" $(KEEPOUT_TEST)/$(1).txt)"
endef

# The good case must pass, so that the failures below are the faults' own
.PHONY: test_check_abstract_keepout
test_check_abstract_keepout:
	@rm -rf $(KEEPOUT_TEST) && mkdir -p $(KEEPOUT_TEST)
	@$(PYTHON) flow/ecrx_top/overlap_tech.py --kit $(KEEPOUT_KIT_TECH) --out $(KEEPOUT_TEST)/tech.lef
	@$(KL_PYTHON) $(KEEPOUT_CASES)/make_cases.py --tech $(KEEPOUT_TEST)/tech.lef --out $(KEEPOUT_TEST)
	@$(KEEPOUT_CHECK) --lef $(KEEPOUT_CASES)/good.lef --tech $(KEEPOUT_TEST)/tech.lef \
	  --gds $(KEEPOUT_TEST)/good.gds > $(KEEPOUT_TEST)/good.txt 2>&1 \
	  || { cat $(KEEPOUT_TEST)/good.txt; echo "test_check_abstract_keepout: the good case failed"; exit 1; }
	@echo "test_check_abstract_keepout: good case passed"
	$(call keepout_case,obstruction_in_keepout,$(KEEPOUT_CASES)/obstruction_in_keepout.lef,$(KEEPOUT_TEST)/tech.lef,$(KEEPOUT_TEST)/good.gds,obstruction on M2)
	$(call keepout_case,pin_in_keepout,$(KEEPOUT_CASES)/pin_in_keepout.lef,$(KEEPOUT_TEST)/tech.lef,$(KEEPOUT_TEST)/good.gds,pin b on M2)
	$(call keepout_case,no_footprint,$(KEEPOUT_CASES)/no_footprint.lef,$(KEEPOUT_TEST)/tech.lef,$(KEEPOUT_TEST)/good.gds,FAIL  OVERLAP footprint)
	$(call keepout_case,truncated,$(KEEPOUT_CASES)/truncated.lef,$(KEEPOUT_TEST)/tech.lef,$(KEEPOUT_TEST)/good.gds,unexpected end of file)
	$(call keepout_case,tech_changed,$(KEEPOUT_CASES)/good.lef,$(KEEPOUT_TEST)/tech_changed.lef,$(KEEPOUT_TEST)/good.gds,kit lines [0-9-]+ changed)
	$(call keepout_case,shape_in_keepout,$(KEEPOUT_CASES)/good.lef,$(KEEPOUT_TEST)/tech.lef,$(KEEPOUT_TEST)/shape_in_keepout.gds,M1 shape of stub in the keep-out)
	$(call keepout_case,shape_outside,$(KEEPOUT_CASES)/good.lef,$(KEEPOUT_TEST)/tech.lef,$(KEEPOUT_TEST)/shape_outside.gds,M1 shape of keepout_case outside the obstructions)
	$(call keepout_case,unnamed_purpose,$(KEEPOUT_CASES)/good.lef,$(KEEPOUT_TEST)/tech.lef,$(KEEPOUT_TEST)/unnamed_purpose.gds,purpose that the layer map does not name)
	$(call keepout_case,missing_gds,$(KEEPOUT_CASES)/good.lef,$(KEEPOUT_TEST)/tech.lef,$(KEEPOUT_TEST)/missing.gds,cannot read)
	@echo "test_check_abstract_keepout: every faulty case rejected as it must be"

# ==============================================================================
# Placement beside the block
# ==============================================================================

# A stand-in of the keep-out's size in the corner, with the abstract as
# written and as cut out. check_placement never compares two blocks, so a
# second stand-in on the row grid is judged by it, and an overlap query on the
# OVERLAP shapes judges the block stand-in.
KEEPOUT_PLACEMENT = $(OPENROAD) -python -no_splash -exit flow/ecrx_top/keepout_placement.py \
                    --tech $(KEEPOUT_VIEWS)/ecrx_top_tech.lef --site asap7sc7p5t \
                    --cells $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef

.PHONY: keepout_placement
keepout_placement:
	@mkdir -p $(KEEPOUT_BUILD)
	@$(KEEPOUT_PLACEMENT) --lef $(KEEPOUT_VIEWS)/ecrx_top.lef --out $(KEEPOUT_BUILD)/cut_out --expect clear \
	  > $(KEEPOUT_BUILD)/placement_cut_out.log 2>&1; cut_out=$$?; \
	$(KEEPOUT_PLACEMENT) --lef $(KEEPOUT_VIEWS)/abstract_full.lef --out $(KEEPOUT_BUILD)/as_written --expect overlap \
	  > $(KEEPOUT_BUILD)/placement_as_written.log 2>&1; as_written=$$?; \
	for log in as_written cut_out; do \
	  echo "--- $$log"; grep -E "^keepout_placement:|DPL-0005|overlaps" $(KEEPOUT_BUILD)/placement_$$log.log; \
	done; \
	test $$cut_out -eq 0 -a $$as_written -eq 0
