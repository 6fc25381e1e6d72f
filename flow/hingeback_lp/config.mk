# ----------------------------------------------------------------------------
# config.mk
# Flow settings of revision 1.1 of the chip top
# ----------------------------------------------------------------------------

export WORK_HOME          ?= build/hingeback_lp
SLICE_DIR                 ?= build/hingeback_lp/slice
export SLICE_CHAIN_LENGTH ?= $(shell wc -l < build/hb_chan_lp/reports/ihp-sg13g2/hb_chan/base/scan_chain.txt)

include flow/hingeback/config.mk

export LP_DIR           = flow/hingeback_lp

# ============================================================================
# Synthesis
# ============================================================================

# Units that revision 1.1 changes come from rtl/lp, the rest from rtl
LP_UNITS                = $(notdir $(wildcard rtl/lp/*.v))
export VERILOG_FILES    = $(sort $(wildcard rtl/lp/*.v) $(filter-out $(addprefix rtl/,$(LP_UNITS)),$(wildcard rtl/*.v)))

# ============================================================================
# Clock tree
# ============================================================================

# Buffers sized to their loads. Without a list the tree builder derates every
# buffer's load limit to 1% and so takes the kit's largest throughout. The
# root buffer is also the root of every gated subtree, so it is the middle
# size: with the largest there, 755 of them hung on the weak clock gates and
# clocked the gated banks up to 1 ns late. These flags replace the stock
# ones, which are repeated here.
export CTS_ARGS          = -sink_clustering_enable -repair_clock_nets \
                           -distance_between_buffers $(CTS_BUF_DISTANCE) \
                           -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                           -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
                           -sink_buffer_max_cap_derate 1.0
export CLOCK_SPLIT_SIZED = 1

# ============================================================================
# Placement
# ============================================================================

# Spare cells go in after the chains are stitched on the first placement.
export POST_GLOBAL_PLACE_TCL = $(LP_DIR)/global_place.tcl

# ============================================================================
# Clock tree hooks
# ============================================================================

export POST_CTS_TCL      = $(LP_DIR)/clock.tcl

# Worst load slew of a clock net at the slow corner with placement
# parasitics, over which clock_drive.tcl sizes its buffer up: sign-off's
# 150 ps at the typical corner is about 225 ps at the slow one, less the
# routed wires' excess over the estimate.
export CLOCK_SLEW_TARGET = 0.15

# Shift arrivals on release 1.0's tree with the SPI mux fed from the pad:
# the bus registers clock last and the SPI registers first, so the chains
# take the bus domain, then the core, then SPI.
export SCAN_DOMAIN_ORDER = drop core spi

# ============================================================================
# Global route
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL = $(LP_DIR)/route.tcl

# The slice's antenna table (slice_antenna.py), which the hook puts on the
# slice's pins. The distance within which a diode counts as beside a
# block's pin, BLOCK_DIODE_RADIUS, comes from rules.mk.
export SLICE_ANTENNA      ?= $(SLICE_DIR)/hb_chan_antenna.txt

# Antenna repair runs in the hooks after each routing step, where the kept
# add path nets can take diodes, in place of the stock steps
export SKIP_ANTENNA_REPAIR           = 1
export SKIP_ANTENNA_REPAIR_POST_DRT  = 1
export HINGEBACK_ANTENNA_ITERATIONS  = 5
export POST_GLOBAL_ROUTE_TCL         = $(LP_DIR)/route_antennas.tcl
export POST_DETAIL_ROUTE_TCL         = $(LP_DIR)/detail_antennas.tcl

# ============================================================================
# Constraints
# ============================================================================

# Release 1.0's, less the bound on a bus-to-SPI chain link that this chain
# order does not make
export SDC_FILE          = constraints/hingeback_lp.sdc
export HINGEBACK_SDC     = $(SDC_FILE)
