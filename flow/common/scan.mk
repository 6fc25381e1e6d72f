# ----------------------------------------------------------------------------
# scan.mk
# Scan shift simulation of the routed top
# ----------------------------------------------------------------------------

SCAN_WORK     = build/scan
SCAN_NETLIST ?= build/hingeback/results/ihp-sg13g2/hingeback/final/6_final.v
SCAN_SLICE   ?= build/hb_chan/results/ihp-sg13g2/hb_chan/base/6_final.v
SCAN_CHAINS  ?= build/hingeback/reports/ihp-sg13g2/hingeback/base/scan_chains.txt
SCAN_ARGS    ?=

# ============================================================================
# Models
# ============================================================================

# Cell models come from the Liberty, as for the slice, because their flops
# update after every clock edge of the step has arrived. Pads and SRAMs use
# the kit's own models, the SRAMs in their functional form.
SCAN_LIBERTY  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_KIT      = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_MODELS   = $(SCAN_KIT)/sg13g2_io/verilog/sg13g2_io.v \
                $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
                $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# ============================================================================
# Shift through all chains
# ============================================================================

# SCAN_ARGS takes +wrong_length=K or +wrong_bit=K, which must make the run
# fail on chain K.
.PHONY: scan-flush-top
scan-flush-top: $(SCAN_NETLIST) $(SCAN_SLICE) $(SCAN_CHAINS)
	mkdir -p $(SCAN_WORK)
	yosys -q -p "read_liberty -ignore_miss_func $(SCAN_LIBERTY); \
	    write_verilog -noattr $(SCAN_WORK)/cells.v"
	iverilog -g2012 -DFUNCTIONAL -s scan_flush_tb -o $(SCAN_WORK)/top_flush \
	    flow/hingeback/scan_flush_tb.sv $(SCAN_WORK)/cells.v $(SCAN_MODELS) \
	    $(SCAN_SLICE) $(SCAN_NETLIST)
	vvp -n $(SCAN_WORK)/top_flush +chains=$(SCAN_CHAINS) $(SCAN_ARGS) | tee $(SCAN_WORK)/top_flush.log
	grep -q "FLUSH PASS" $(SCAN_WORK)/top_flush.log
