# ------------------------------------------------------------------------------
# config.mk    ORFS settings of the top level
# ------------------------------------------------------------------------------

ECRX_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_DIR   := $(ECRX_ROOT)/flow/ecrx_top

include $(ECRX_ROOT)/flow/tech/tech.mk
include $(ECRX_ROOT)/$(TECH_DIR)/liberty.mk

# ==============================================================================
# Design
# ==============================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = ecrx_top
export DESIGN_NICKNAME = ecrx_top
export VERILOG_FILES   = $(TOP_RTL)
export SDC_FILE        = $(TOP_DIR)/flow.sdc
export NUM_CORES       = 4

# ==============================================================================
# Libraries
# ==============================================================================

# The partition comes as its abstract, or as the stand-in until that exists
export ASAP7_USE_VT    = $(TECH_VT)
export ADDITIONAL_LEFS = $(TOP_PORT_VIEWS)/ecrx_port.lef

# The run-time copies carry the data transition limit. The override keeps the
# platform from appending the kit's own files to the list. The bank view stays
# in, although the banks sit inside the partitions, because the derate file
# names it.
override export LIB_FILES = $(TECH_LIB_SS) $(TOP_PORT_VIEWS)/ecrx_port_SS.lib
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(TECH_LIB_SS) $(TOP_PORT_VIEWS)/ecrx_port_SS.lib
export FAST_LIB_FILES  = $(TECH_LIB_FF) $(TOP_PORT_VIEWS)/ecrx_port_FF.lib

# ==============================================================================
# Synthesis
# ==============================================================================

export CORNER                  = WC
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_BLACKBOXES        = ecrx_port
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export SYNTH_CANONICALIZE_TCL  = $(TOP_DIR)/canonicalize.tcl

# ABC maps for the period less the setup uncertainty, over the late cell derate
export ABC_CLOCK_PERIOD_IN_PS  = 856

# ==============================================================================
# Floorplan
# ==============================================================================

# Die and core from the partition outline, written by floorplan.py
-include $(WORK_HOME)/floorplan_area.mk

export MACRO_ROWS_HALO_X     = 1.08
export MACRO_ROWS_HALO_Y     = 1.08
export POST_TAPCELL_TCL      = $(TOP_DIR)/taps.tcl
export PDN_TCL               = $(TOP_DIR)/pdn.tcl
export LAYER_PARASITICS_FILE = $(TOP_DIR)/layer_rc.tcl
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7

# ==============================================================================
# Placement
# ==============================================================================

export PLACE_DENSITY          = 0.60

# The partitions block M1 to M6 over 42% of the core, and the placer's
# congestion estimate overflows there wherever the cells go. Routability-driven
# passes then only inflate cells and add half an hour.
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL   = $(TOP_DIR)/keepout_lift.tcl
export POST_GLOBAL_PLACE_TCL  = $(TOP_DIR)/post_global_place.tcl
export POST_RESIZE_TCL        = $(TOP_DIR)/long_wires.tcl
export PRE_DETAIL_PLACE_TCL   = $(TOP_DIR)/legalise_prep.tcl
export SKIP_REPORT_METRICS    = 1

# ==============================================================================
# Clock tree, routing and finishing
# ==============================================================================

# Kept apart, so that a change there leaves the stages up to placement current
include $(TOP_DIR)/backend.mk
