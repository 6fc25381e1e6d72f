# ----------------------------------------------------------------------------
# config.mk
# Flow settings of the chip top hingeback
# ----------------------------------------------------------------------------

export PLATFORM         = ihp-sg13g2
export DESIGN_NAME      = hingeback
export DESIGN_NICKNAME  = hingeback
export NUM_CORES       ?= 4
export WORK_HOME       ?= build/hingeback

HINGEBACK_DIR          := flow/hingeback
export COMMON_DIR       = flow/common
SRAM_DIR               := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_2P                := RM_IHPSG13_2P_256x16_c2_bm_bist
SRAM_1P                := RM_IHPSG13_1P_512x32_c2_bm_bist

# The slice's abstract views, copied from its own build by the top's rules
SLICE_DIR              ?= build/hingeback/slice

# ============================================================================
# Synthesis
# ============================================================================

export VERILOG_FILES     = $(sort $(wildcard rtl/*.v))
export SDC_FILE          = constraints/hingeback.sdc
export SYNTH_BLACKBOXES  = hb_chan

# ABC's area script maps for delay on this kit. Its buffers are dropped at
# the floorplan and repair puts back what timing needs.
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# Input pads otherwise end up as buffers in the netlist.
export DONT_USE_CELLS   += sg13g2_IOPad*

# ============================================================================
# Views: kit SRAMs and the hardened slice
# ============================================================================

export ADDITIONAL_LEFS      += $(SRAM_DIR)/lef/$(SRAM_2P).lef \
                               $(SRAM_DIR)/lef/$(SRAM_1P).lef \
                               $(SLICE_DIR)/hb_chan.lef
export ADDITIONAL_GDS       += $(SRAM_DIR)/gds/$(SRAM_2P).gds \
                               $(SRAM_DIR)/gds/$(SRAM_1P).gds \
                               $(SLICE_DIR)/6_final.gds
export ADDITIONAL_SLOW_LIBS += $(SRAM_DIR)/lib/$(SRAM_2P)_slow_1p08V_125C.lib \
                               $(SRAM_DIR)/lib/$(SRAM_1P)_slow_1p08V_125C.lib \
                               $(SLICE_DIR)/hb_chan_slow.lib
export ADDITIONAL_FAST_LIBS += $(SRAM_DIR)/lib/$(SRAM_2P)_fast_1p32V_m55C.lib \
                               $(SRAM_DIR)/lib/$(SRAM_1P)_fast_1p32V_m55C.lib \
                               $(SLICE_DIR)/hb_chan_fast.lib
export ADDITIONAL_TYP_LIBS  += $(SRAM_DIR)/lib/$(SRAM_2P)_typ_1p20V_25C.lib \
                               $(SRAM_DIR)/lib/$(SRAM_1P)_typ_1p20V_25C.lib \
                               $(SLICE_DIR)/hb_chan_typ.lib
export ADDITIONAL_LIBS      += $(ADDITIONAL_TYP_LIBS)

export CORNERS               = slow fast

# Each stage's metrics report takes minutes on the top, since the clock
# muxes' select inputs stall report_checks -from. The project's own
# reports read the saved databases instead.
export SKIP_REPORT_METRICS   = 1

# ============================================================================
# Floorplan, pad ring and macros
# ============================================================================

export PRE_FLOORPLAN_TCL    = $(HINGEBACK_DIR)/die.tcl
export FOOTPRINT_TCL        = $(HINGEBACK_DIR)/pad.tcl
export POST_FLOORPLAN_TCL   = $(HINGEBACK_DIR)/floorplan.tcl
export MAKE_TRACKS          = $(COMMON_DIR)/make_tracks.tcl
export FASTROUTE_TCL        = $(COMMON_DIR)/fastroute.tcl
export MACRO_PLACEMENT_TCL  = $(HINGEBACK_DIR)/macro.tcl
export TAPCELL_TCL          = $(HINGEBACK_DIR)/rows.tcl
export PDN_TCL              = $(HINGEBACK_DIR)/pdn.tcl
export POST_PDN_TCL         = $(HINGEBACK_DIR)/pdn_cleanup.tcl

export MACRO_PLACE_HALO     = 10 10

# ============================================================================
# Placement
# ============================================================================

export DONT_BUFFER_PORTS     = 1
export PLACE_DENSITY         = 0.60
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/global_connect.tcl

# The pads are fixed, so the flow skips its placement without them. The
# chains are stitched by location after the first global placement, and
# the slices' own chain length comes from their flow's record.
export POST_GLOBAL_PLACE_TCL = $(HINGEBACK_DIR)/scan_chain.tcl
export SLICE_CHAIN_LENGTH   ?= $(shell wc -l < build/hb_chan/reports/ihp-sg13g2/hb_chan/base/scan_chain.txt)

# Every repair sees the wire RC that sign-off extracts at each corner. The
# estimates still read long nets lighter than the extraction: run 018 had
# 17 pins at up to 3.0 ns against a 2.507 ns limit, 20% over, after repair.
export SLEW_MARGIN = 25
export CAP_MARGIN  = 25
export HINGEBACK_DIR
export PRE_RESIZE_TCL                   = $(HINGEBACK_DIR)/resize.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(COMMON_DIR)/signoff_rc.tcl

# Timing-driven placement fails on this kit once flops are scan flops.
export GPL_TIMING_DRIVEN     = 0

export MIN_ROUTING_LAYER     = Metal2
export MAX_ROUTING_LAYER     = Metal5

# ============================================================================
# Clock tree
# ============================================================================

# The kit's fanout limit of 8 binds the tree too.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100

# The SRAM, slice and clock mux pins are taken off the register nets before
# the tree is built and hung back on it after, where the arrival matches.
export PRE_CTS_TCL            = $(HINGEBACK_DIR)/tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(HINGEBACK_DIR)/clock.tcl
export HINGEBACK_SDC          = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 0.05
export SETUP_SLACK_MARGIN     = 0.10

# ============================================================================
# Routing
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL = $(HINGEBACK_DIR)/route.tcl

# Decap cells break M1.b in the kit's deck. The wider fill cells carry more
# Activ, which the density window beside the keep-out needs.
export FILL_CELLS           = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
