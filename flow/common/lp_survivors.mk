# ----------------------------------------------------------------------------
# lp_survivors.mk
# Own testbench runs against two surviving mutants
# ----------------------------------------------------------------------------

SURVIVORS_WORK    = build/survivors
SURVIVORS_DESIGN  = $(shell jq -r '.files[]' design_lp.json)
SURVIVORS_BENCH   = tb/hb_tb_formats_pkg.sv tests/survivors/hingeback_survivors_tb.sv
SURVIVORS_RUNS    = tx_pointer rx_edge
SURVIVORS_KIT     = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SURVIVORS_SRAM    = $(SURVIVORS_KIT)/sg13g2_sram/verilog
SURVIVORS_MODELS  = $(SURVIVORS_KIT)/sg13g2_io/verilog/sg13g2_io.v \
                    $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v \
                    $(SURVIVORS_SRAM)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
                    $(SURVIVORS_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                    $(SURVIVORS_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                    $(SURVIVORS_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# The kit's IO pad model declares its pad pin inout, which Verilator
# accepts on the top's input ports only with -Wno-ASSIGNIN.
SURVIVORS_VERILATOR = verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN \
                      -DFUNCTIONAL --top-module hingeback_survivors_tb -o bench \
                      -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

# Faults of sign-off's surviving mutants, and the line each must cause
SURVIVORS_FAULT_1  = s/pointer_value\[n\*10 +: 10\] <= 10'd0;/pointer_value[n*10 +: 10] <= pointer_value[n*10 +: 10];/
SURVIVORS_FILE_1   = hb_ptr_gen.v
SURVIVORS_RUN_1    = tx_pointer
SURVIVORS_CAUGHT_1 = TX_POINTER of channel [0-9]* reads [0-9]* before its first pointer went out

SURVIVORS_FAULT_2  = s/landed_pointer_enable = hold || recentre_now || start || resume_now || landing;/landed_pointer_enable = hold || recentre_now || start || resume_now || 1'b1;/
SURVIVORS_FILE_2   = hb_rx_store.v
SURVIVORS_RUN_2    = rx_edge
SURVIVORS_CAUGHT_2 = rx_data_[0-9]*: [0-9]* bits changed within 16 bits at .* with no slip

# Bench built in folder $(1) from design files $(2), then every run
define survivors_bench
$(SURVIVORS_VERILATOR) --Mdir $(1)/obj $(2) $(SURVIVORS_BENCH) $(SURVIVORS_MODELS) \
    > $(1)/build.log 2>&1 || { tail -n 40 $(1)/build.log; exit 1; }
for run in $(SURVIVORS_RUNS); do \
    timeout 300 $(1)/obj/bench +test=$$run > $(1)/$$run.log 2>&1; \
    echo "$(1) $$run:"; grep -h "^NOTE\|^ERROR\|^BENCH" $(1)/$$run.log | tail -n 20; \
done
endef

# Mutant $(1) as a copy of the design files, which must fail its own run
define survivors_mutant
rm -rf $(SURVIVORS_WORK)/mutant_$(1)
mkdir -p $(SURVIVORS_WORK)/mutant_$(1)
cp $(SURVIVORS_DESIGN) $(SURVIVORS_WORK)/mutant_$(1)/
sed -i "$(SURVIVORS_FAULT_$(1))" $(SURVIVORS_WORK)/mutant_$(1)/$(SURVIVORS_FILE_$(1))
if cmp -s rtl/lp/$(SURVIVORS_FILE_$(1)) $(SURVIVORS_WORK)/mutant_$(1)/$(SURVIVORS_FILE_$(1)); then \
    echo "fault $(1) not found in rtl/lp/$(SURVIVORS_FILE_$(1)), so no mutant was made"; exit 1; \
fi
$(call survivors_bench,$(SURVIVORS_WORK)/mutant_$(1),$(addprefix $(SURVIVORS_WORK)/mutant_$(1)/,$(notdir $(SURVIVORS_DESIGN))))
if grep -qx "BENCH PASS" $(SURVIVORS_WORK)/mutant_$(1)/$(SURVIVORS_RUN_$(1)).log; then \
    echo "run $(SURVIVORS_RUN_$(1)) passed mutant $(1)"; exit 1; \
fi
grep -q "^BENCH FAIL" $(SURVIVORS_WORK)/mutant_$(1)/$(SURVIVORS_RUN_$(1)).log
grep -m 5 "$(SURVIVORS_CAUGHT_$(1))" $(SURVIVORS_WORK)/mutant_$(1)/$(SURVIVORS_RUN_$(1)).log
endef

.PHONY: lp-survivors
lp-survivors:
	rm -rf $(SURVIVORS_WORK)/rtl
	mkdir -p $(SURVIVORS_WORK)/rtl
	$(call survivors_bench,$(SURVIVORS_WORK)/rtl,$(SURVIVORS_DESIGN))
	for run in $(SURVIVORS_RUNS); do \
	    grep -qx "BENCH PASS" $(SURVIVORS_WORK)/rtl/$$run.log && ! grep -q "BENCH FAIL" $(SURVIVORS_WORK)/rtl/$$run.log \
	        || { echo "run $$run failed on the revision's RTL"; exit 1; }; \
	done
	$(call survivors_mutant,1)
	$(call survivors_mutant,2)
