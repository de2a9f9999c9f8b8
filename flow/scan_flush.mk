# ------------------------------------------------------------------------------
# scan_flush.mk    Scan shift simulation of every chain
# ------------------------------------------------------------------------------
# Included by the Makefile after ecrx_top.mk, whose settings it uses.

SCAN_FLUSH_BUILD = $(BUILD)/scanflush
SCAN_FLUSH       = $(PYTHON) scripts/scan_flush.py --kit $(KIT)

PORT_FINAL_NETLIST ?= $(PORT_RESULTS)/6_final.v
TOP_FINAL_NETLIST  ?= $(TOP_FINAL)/6_final.v

.PHONY: scan_flush scan_flush_top test_scan_flush port-scan-flush top-scan-flush

# ==============================================================================
# Final netlists
# ==============================================================================

# The four chains of the partition
scan_flush: finish
	@$(MAKE) --no-print-directory port-scan-flush

port-scan-flush:
	$(SCAN_FLUSH) --top ecrx_port --netlist $(PORT_FINAL_NETLIST) --out $(SCAN_FLUSH_BUILD)/ecrx_port

# All 29 chains of the top, through the six partitions. The top's final netlist
# comes from its own flow, so this target fails until that netlist exists.
scan_flush_top: top-eco-slew
	@$(MAKE) --no-print-directory top-scan-flush

top-scan-flush:
	$(SCAN_FLUSH) --top ecrx_top --netlist $(TOP_FINAL_NETLIST) --netlist $(PORT_FINAL_NETLIST) \
	  --out $(SCAN_FLUSH_BUILD)/ecrx_top --timeout 3600

# ==============================================================================
# Failing cases
# ==============================================================================

SCAN_FLUSH_CASES = tests/cases/scan_flush

# Every chain of broken_chains.v has one fault, it holds a plain flop that is
# no spare, and unknown_pin.v cannot be elaborated. Both runs must fail, each with its own messages.
test_scan_flush:
	@mkdir -p $(SCAN_FLUSH_BUILD)
	@if $(SCAN_FLUSH) --top ecrx_port --netlist $(SCAN_FLUSH_CASES)/broken_chains.v \
	    --out $(SCAN_FLUSH_BUILD)/broken_chains > $(SCAN_FLUSH_BUILD)/broken_chains.log 2>&1; then \
	  cat $(SCAN_FLUSH_BUILD)/broken_chains.log; echo "test_scan_flush: broken_chains.v passed"; exit 1; \
	fi
	@cat $(SCAN_FLUSH_BUILD)/broken_chains.log
	@for message in "chain 0: mismatch" "chain 1: scan_out unknown" "chain 2: clocks clk, pclk, expected clk alone" \
	    "chain 3: missing" "1 of 9 scan flops are on no chain" "scan_flush: FAIL, 4 of 4 chains failed" \
	    "1 flops with a scan twin are not scan flops, such as loose_flop" "not in chains: 1 spare flops (spare_*)"; do \
	  grep -qF "$$message" $(SCAN_FLUSH_BUILD)/broken_chains.log \
	    || { echo "test_scan_flush: no '$$message' for broken_chains.v"; exit 1; }; \
	done
	@if $(SCAN_FLUSH) --top ecrx_port --netlist $(SCAN_FLUSH_CASES)/unknown_pin.v \
	    --out $(SCAN_FLUSH_BUILD)/unknown_pin > $(SCAN_FLUSH_BUILD)/unknown_pin.log 2>&1; then \
	  cat $(SCAN_FLUSH_BUILD)/unknown_pin.log; echo "test_scan_flush: unknown_pin.v passed"; exit 1; \
	fi
	@cat $(SCAN_FLUSH_BUILD)/unknown_pin.log
	@grep -qF "scan_flush: FAIL, cannot run: iverilog exit" $(SCAN_FLUSH_BUILD)/unknown_pin.log \
	  || { echo "test_scan_flush: no simulator failure for unknown_pin.v"; exit 1; }
	@echo "test_scan_flush: broken_chains.v and unknown_pin.v rejected as they must be"
