# ============================================================================
# config.mk : ORFS settings of the acr block
# ============================================================================

export DESIGN_NAME     = acr
export DESIGN_NICKNAME = acr
export PLATFORM        = sky130hd

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export FLOW_DIR PROJECT_DIR

# ----------------------------------------------------------------------------
# Design and views
# ----------------------------------------------------------------------------

export VERILOG_FILES   ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
    "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
export CONSTRAINTS_DIR  = $(PROJECT_DIR)/constraints
export SDC_FILE         = $(FLOW_DIR)/acr_flow.sdc

# ORFS unsets SDC_FILE after synthesis, and the tree step reads it again.
export SDC_FILE_FLOW    = $(FLOW_DIR)/acr_flow.sdc

# Run-time copies of the SRAM views, made by the top Makefile
SRAM_MACROS             = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_VIEWS              = $(WORK_HOME)/views
SRAM_KIT                = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export ADDITIONAL_LEFS  = $(foreach m,$(SRAM_MACROS),$(SRAM_VIEWS)/$(m).lef)
export ADDITIONAL_LIBS  = $(foreach m,$(SRAM_MACROS),$(SRAM_VIEWS)/$(m)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS   = $(foreach m,$(SRAM_MACROS),$(SRAM_KIT)/gds/$(m).gds)

KIT_LIB_DIR             = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1

# Register arrays stay registers under their own names. Inferred as memories,
# their ports were merged into wide words (the solver's weight store became
# two words of 192 bits), and the comparison of the netlist with the RTL then
# paired registers of different words.
export SYNTH_SLANG_ARGS       = --no-implicit-memories
export ABC_AREA               = 1
export ADDER_MAP_FILE        :=
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 13333

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline of 46% utilization at 2:1 from the cell area after the tree
# (specification 12.1); it is checked against the routed cell area.
export CORE_WIDTH          ?= 4264
export CORE_HEIGHT         ?= 2132
export CORE_MARGIN          = 10
export MACRO_HALO           = 6
export MACRO_PLACE_HALO     = $(MACRO_HALO) $(MACRO_HALO)

export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL        = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macros.tcl
# Share of the logic band's height, from its north edge, that the register
# block's region takes in the west column (flow/macros.tcl)
export WEST_REGION_SHARE    = 0.4
# Percent of the west column's area that global placement may fill
export WEST_COLUMN_MAX_DENSITY = 80
export TAPCELL_TCL          = $(FLOW_DIR)/tapcell.tcl

# Timing repair before placement sees the reset nets unbuffered, misses by
# tens of ns and takes minutes, so the floorplan only removes ABC's buffers.
export REMOVE_ABC_BUFFERS   = 1

# Power grid. The met5 straps carry the chip grid across the block and are
# its supply pins.
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL         = $(FLOW_DIR)/supplies.tcl
export MET4_STRAP_WIDTH     = 1.6
export MET4_STRAP_PITCH     = 27.2
export MET5_STRAP_WIDTH     = 3.2
export MET5_STRAP_PITCH     = 54.4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Timing-driven global placement stalled in its own repair of the unbuffered
# netlist at 177,000 instances (no progress in 50 minutes), so placement is
# driven by wire length and timing is repaired after it.
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/global_place_post.tcl
export PRE_DETAIL_PLACE_TCL   = $(FLOW_DIR)/cell_padding.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/supplies.tcl
export SETUP_SLACK_MARGIN     = 0.0
export HOLD_SLACK_MARGIN      = 0.05
export SKIP_REPORT_METRICS    = 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export PRE_CTS_TCL            = $(FLOW_DIR)/clock_trunk.tcl
export CTS_TAP_COLUMNS        = 4
export CTS_TAP_ROWS           = 3
export CTS_TRUNK_BUFFER       = sky130_fd_sc_hd__clkbuf_16
export CTS_BUF_LIST           = sky130_fd_sc_hd__buf_16
# Leaves of 30 sinks gave clock pins up to 178 ps at tt against 150 ps; 20
# give at most 139 ps on the same placement (trial cts-29)
export CTS_CLUSTER_SIZE       = 20
export CTS_CLUSTER_DIAMETER   = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER      = met1
export MAX_ROUTING_LAYER      = met4
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/global_route_post.tcl

# Global routing may end with a few overflowing tiles, which detailed routing
# is left to clear, although a pass is routed in detail only from none.
# flow/global_route.tcl replaces the stock stage.
export GRT_ALLOW_CONGESTION  ?= 1

# flow/global_route.tcl repairs slew, capacitance, setup and hold with global
# routing parasitics (GRT_REPAIR). The stock stage's own repair stays off,
# since that stage is replaced. The last violations are left to the ECO stage
# on the routed database, with extracted parasitics.
export GRT_REPAIR            ?= 1

# Sign-off extraction of route-11 timed setup 0.5 ns worse than global
# routing's estimate (-1.505 against -1.01 ns at ss) and found slews far over
# it, so the repair here aims that much above the limits.
export GRT_SETUP_MARGIN      ?= 0.5
export GRT_SLEW_MARGIN       ?= 20
export GRT_CAP_MARGIN        ?= 20
export SKIP_INCREMENTAL_REPAIR = 1

# Detailed routing is bounded, so that a run that stops converging ends with
# its violations reported rather than running on. Each antenna round after
# routing costs a few minutes, and on route-17 the first two took the count
# from 174 nets to 67 and then 45.
export DETAILED_ROUTE_END_ITERATION = 30
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
