# ----------------------------------------------------------------------------
# config.mk
# Flow settings of the channel slice hb_chan
# ----------------------------------------------------------------------------

export PLATFORM         = ihp-sg13g2
export DESIGN_NAME      = hb_chan
export DESIGN_NICKNAME  = hb_chan
export NUM_CORES       ?= 4
export WORK_HOME       ?= build/hb_chan

SLICE_DIR              := flow/hb_chan
COMMON_DIR             := flow/common

# ============================================================================
# Synthesis
# ============================================================================

SLICE_UNITS             = hb_chan hb_capture hb_mapper hb_demapper hb_desync \
                          hb_clock_mux hb_clock_gate hb_sync
export VERILOG_FILES    = $(foreach unit,$(SLICE_UNITS),rtl/$(unit).v)
export SDC_FILE         = constraints/hb_chan.sdc

# Flat: the slice is small and its units share the core-side pipeline.
export SYNTH_HIERARCHICAL = 0

# ABC's area script gave less area and more register-to-register slack than
# the speed script on this slice. It maps against the slow corner.
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8573
export LIB_FILES              = $(SLOW_LIB_FILES)

export CORNERS          = slow fast

# ============================================================================
# Floorplan
# ============================================================================

# Outline rule: the synthesized cells fill 52% of the core. Fifty-six rows
# let six slices, seven channels and the keep-out share a top column.
export SLICE_ROWS          = 56
export SLICE_UTILIZATION   = 52

export PRE_FLOORPLAN_TCL   = $(SLICE_DIR)/floorplan.tcl
export IO_CONSTRAINTS      = $(SLICE_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(COMMON_DIR)/scan_replace.tcl
export MAKE_TRACKS         = $(COMMON_DIR)/make_tracks.tcl
export FASTROUTE_TCL       = $(COMMON_DIR)/fastroute.tcl
export PDN_TCL             = $(SLICE_DIR)/pdn.tcl

export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5

# ============================================================================
# Placement
# ============================================================================

export GPL_TIMING_DRIVEN     = 1
# Scan replacement alone takes the slice to about 61%.
export PLACE_DENSITY         = 0.70
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/global_connect.tcl

# The chain is stitched on the first placement, so that the placer and the
# port buffering that follow see its nets.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_DIR)/scan_chain.tcl

# ============================================================================
# Clock tree
# ============================================================================

# The kit's fanout limit of 8 binds the tree too.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export PRE_CTS_TCL            = $(SLICE_DIR)/tree_mode.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(SLICE_DIR)/clock.tcl
export SLICE_SDC              = constraints/hb_chan.sdc

# Margin for the gap between the flow's hold slack and sign-off's
export HOLD_SLACK_MARGIN      = 0.05

# ============================================================================
# Routing and finish
# ============================================================================

# Decap cells break the kit's Metal1 spacing rule, so only fill cells go in.
export FILL_CELLS          = sg13g2_fill_1 sg13g2_fill_2
