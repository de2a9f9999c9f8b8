# ------------------------------------------------------------------------------
# flat_timing.mk    Flat timing of the top with its six partitions
# ------------------------------------------------------------------------------

FLAT_BUILD   = $(BUILD)/flattiming
FLAT_TIMING  = $(PYTHON) scripts/flat_timing.py
FLAT_MODES   = --mode func constraints/ecrx_top_func.sdc --mode shift constraints/ecrx_top_shift.sdc
FLAT_CORNERS = --corner SS "$(TECH_LIB_SS)" --corner FF "$(TECH_LIB_FF)"
FLAT_FINAL   = --top $(TOP_FINAL)/6_final.v --port $(PORT_RESULTS)/6_final.v \
               --top-spef $(TOP_FINAL)/6_final.spef --port-spef $(PORT_RESULTS)/6_final.spef

# Both modes at SS and FF, one sta session each, on the final netlists with
# the partition's parasitics read once for every instance
.PHONY: flat_timing
flat_timing:
	$(FLAT_TIMING) $(FLAT_FINAL) $(FLAT_MODES) $(FLAT_CORNERS) --out $(FLAT_BUILD)

# The placed databases of both levels, before either has a clock tree or
# parasitics. Its figures only show that the levels link and the paths exist.
.PHONY: flat_timing_placed
flat_timing_placed:
	$(FLAT_TIMING) --top $(TOP_RESULTS)/3_place.odb --port $(PORT_RESULTS)/3_place.odb \
	  --no-parasitics --ideal-clocks $(FLAT_MODES) $(FLAT_CORNERS) --out $(FLAT_BUILD)/placed

# The report must reject a missing SPEF, a partition netlist without cells,
# a clock that leaves no room for the crossings, and an output cut from its driver
.PHONY: test_flat_timing
test_flat_timing:
	@mkdir -p $(FLAT_BUILD)
	@if $(FLAT_TIMING) $(FLAT_FINAL:$(PORT_RESULTS)/6_final.spef=$(FLAT_BUILD)/missing.spef) $(FLAT_MODES) \
	    $(FLAT_CORNERS) --out $(FLAT_BUILD)/test_missing > $(FLAT_BUILD)/test_missing.txt 2>&1; then \
	  echo "test_flat_timing: a missing SPEF passed"; exit 1; \
	fi
	@grep "missing SPEF" $(FLAT_BUILD)/test_missing.txt \
	  || { echo "test_flat_timing: a missing SPEF failed for another reason"; exit 1; }
	@if $(FLAT_TIMING) $(FLAT_FINAL:$(PORT_RESULTS)/6_final.v=tests/cases/flat_timing/empty_port.v) \
	    --mode func constraints/ecrx_top_func.sdc --corner SS "$(TECH_LIB_SS)" \
	    --out $(FLAT_BUILD)/test_empty > $(FLAT_BUILD)/test_empty.txt 2>&1; then \
	  echo "test_flat_timing: empty_port.v passed"; exit 1; \
	fi
	@grep "holds 0 banks" $(FLAT_BUILD)/test_empty.txt \
	  || { echo "test_flat_timing: empty_port.v failed for another reason"; exit 1; }
	@if $(FLAT_TIMING) $(FLAT_FINAL) --mode func tests/cases/flat_timing/tight_clock.sdc --corner SS "$(TECH_LIB_SS)" \
	    --out $(FLAT_BUILD)/test_tight > $(FLAT_BUILD)/test_tight.txt 2>&1; then \
	  echo "test_flat_timing: tight_clock.sdc passed"; exit 1; \
	fi
	@grep "func SS: setup slack -" $(FLAT_BUILD)/test_tight.txt \
	  || { echo "test_flat_timing: tight_clock.sdc failed for another reason"; exit 1; }
	@if $(FLAT_TIMING) $(FLAT_FINAL) --mode func tests/cases/flat_timing/open_output.sdc --corner SS "$(TECH_LIB_SS)" \
	    --out $(FLAT_BUILD)/test_open > $(FLAT_BUILD)/test_open.txt 2>&1; then \
	  echo "test_flat_timing: open_output.sdc passed"; exit 1; \
	fi
	@grep "func SS: 1 unconstrained endpoints" $(FLAT_BUILD)/test_open.txt \
	  && grep "^  unconstrained isp0_valid$$" $(FLAT_BUILD)/test_open/flat_func_SS.log \
	  || { echo "test_flat_timing: open_output.sdc failed for another reason"; exit 1; }
	@echo "test_flat_timing: missing SPEF, empty partition, tight clock and open output rejected as they must be"
