# ------------------------------------------------------------------------------
# check.mk    Top-level floorplan and scan check
# ------------------------------------------------------------------------------

TOP_CHECK_BUILD = $(BUILD)/topcheck
TOP_CHECK       = $(OPENROAD) -python -no_splash -exit scripts/check_top_floorplan.py \
                  --settings flow/ecrx_top/config.mk flow/ecrx_top/backend.mk

.PHONY: check_top_floorplan check_top_global_place test_check_top_floorplan
check_top_floorplan: top-place
	$(TOP_CHECK) --placed $(TOP_RESULTS)/3_place.odb

# Every target but one on the global placement, for CI. Cells of the decoder
# still cross its region's edge there, so whether all stand inside it is
# judged only by check_top_floorplan on the legal placement, in make signoff.
check_top_global_place: top-global-place
	$(TOP_CHECK) --placed $(TOP_RESULTS)/3_3_place_gp.odb --global-placement

# The check must reject a 15 um channel, two crossed scan inputs and a plain
# flop that is no spare
test_check_top_floorplan: top-global-place
	mkdir -p $(TOP_CHECK_BUILD)
	$(OPENROAD) -python -no_splash -exit tests/cases/check_top_floorplan/break_placed.py \
	  --placed $(TOP_RESULTS)/3_3_place_gp.odb --out $(TOP_CHECK_BUILD)/broken_place.odb
	@if $(TOP_CHECK) --placed $(TOP_CHECK_BUILD)/broken_place.odb --global-placement \
	    > $(TOP_CHECK_BUILD)/broken_place.log 2>&1; then \
	  cat $(TOP_CHECK_BUILD)/broken_place.log; echo "test_check_top_floorplan: the broken database passed the check"; exit 1; \
	fi
	@cat $(TOP_CHECK_BUILD)/broken_place.log
	@grep -q "^FAIL  channel u_port0 to u_port1 15" $(TOP_CHECK_BUILD)/broken_place.log \
	  || { echo "test_check_top_floorplan: the 15 um channel passed the check"; exit 1; }
	@grep -q "^FAIL  scan_in and scan_out.* u_port1/scan_in\[0\] from port scan_in\[5\]" $(TOP_CHECK_BUILD)/broken_place.log \
	  || { echo "test_check_top_floorplan: the crossed scan inputs passed the check"; exit 1; }
	@grep -q "^FAIL  flop loose_flop .* is not a scan flop" $(TOP_CHECK_BUILD)/broken_place.log \
	  || { echo "test_check_top_floorplan: a plain flop that is no spare passed the check"; exit 1; }
	@echo "test_check_top_floorplan: wide channel, crossed scan inputs and a plain flop rejected as they must be"
