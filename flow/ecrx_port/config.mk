# ------------------------------------------------------------------------------
# config.mk    ORFS settings of the port partition
# ------------------------------------------------------------------------------

ECRX_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
PORT_DIR  := $(ECRX_ROOT)/flow/ecrx_port

include $(ECRX_ROOT)/flow/tech/tech.mk
-include $(ECRX_ROOT)/$(TECH_DIR)/liberty.mk

# ==============================================================================
# Design
# ==============================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = ecrx_port
export DESIGN_NICKNAME = ecrx_port
export VERILOG_FILES   = $(PORT_RTL)
export SDC_FILE        = $(PORT_DIR)/flow.sdc
export NUM_CORES       = 8

# ==============================================================================
# Libraries
# ==============================================================================

export ASAP7_USE_VT    = $(TECH_VT)
export ADDITIONAL_LEFS = $(foreach macro,$(TECH_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# The run-time copies carry the data transition limit. The override keeps the
# platform from appending the kit's own files to the list.
override export LIB_FILES = $(TECH_LIB_SS)
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(TECH_LIB_SS)
export FAST_LIB_FILES  = $(TECH_LIB_FF)

# ==============================================================================
# Synthesis
# ==============================================================================

export CORNER                  = WC
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =

# ABC maps for the period less the setup uncertainty, over the late cell derate
export ABC_CLOCK_PERIOD_IN_PS  = 856

# ==============================================================================
# Floorplan
# ==============================================================================

# Die and core from the synthesized area, written by floorplan.py
-include $(WORK_HOME)/core_area.mk

export POST_FLOORPLAN_TCL = $(PORT_DIR)/scan_replace.tcl
export PDN_TCL            = $(PORT_DIR)/pdn.tcl
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M6

# ==============================================================================
# Placement
# ==============================================================================

export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(PORT_DIR)/post_global_place.tcl
export PRE_RESIZE_TCL        = $(PORT_DIR)/scan_enable.tcl
export POST_DETAIL_PLACE_TCL = $(PORT_DIR)/post_place.tcl

# ==============================================================================
# Clock tree, routing and finishing
# ==============================================================================

# Kept apart, so that a change there leaves the stages up to placement current
include $(PORT_DIR)/backend.mk
