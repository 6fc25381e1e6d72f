# ----------------------------------------------------------------------------
# lp_defects.mk
# Own pin-level runs against release 1.0's defects
# ----------------------------------------------------------------------------

# Each bench is built twice: on the revision's RTL, where every run must
# pass, and on the ECO chip's RTL of release 1.0, which still has the
# defects, where every run must fail with the line that names its defect.
DEFECTS_WORK      = build/defects
DEFECTS_JOBS     ?= 3
DEFECTS_AFTER     = $(shell jq -r '.files[]' design_lp.json)
DEFECTS_BEFORE    = $(shell jq -r '.files[]' design.json | sed 's#^rtl/#$(ECO_RTL_DIR)/#')
DEFECTS_MODELS    = $(SURVIVORS_MODELS)
DEFECTS_VERILATOR = verilator --binary --timing -j $(DEFECTS_JOBS) -Wno-fatal -Wno-lint -Wno-style \
                    -Wno-ASSIGNIN -DFUNCTIONAL -o bench -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

DEFECTS_BENCHES   = trace frame add late

# late_resume_order simulates 84 alarm cycles, about 300 s on an idle core
DEFECTS_TIMEOUT   = 1200

# Runs of each bench, and the line each prints on its defect
DEFECTS_RUNS_trace    = trace_accept trace_increment trace_decrement trace_ndf trace_late rei_limit rei_sum
DEFECTS_RUNS_frame    = j1_before_c1 first_c1_after_rst ndf_before_c1 ndf_bus_release
DEFECTS_RUNS_add      = store_pause line_release_ds3 line_release_e3 core_reset_short
DEFECTS_RUNS_late     = late_lop_data late_ais_data late_lop_odd

DEFECTS_TRACE_CAUGHT  = receive trace word [0-9] reads 0x[0-9a-f]*, expected 0x[0-9a-f]*
DEFECTS_CAUGHT_trace_accept       = $(DEFECTS_TRACE_CAUGHT)
DEFECTS_CAUGHT_trace_increment    = $(DEFECTS_TRACE_CAUGHT)
DEFECTS_CAUGHT_trace_decrement    = $(DEFECTS_TRACE_CAUGHT)
DEFECTS_CAUGHT_trace_ndf          = $(DEFECTS_TRACE_CAUGHT)
DEFECTS_CAUGHT_trace_late         = $(DEFECTS_TRACE_CAUGHT)
DEFECTS_CAUGHT_rei_limit          = carries REI [0-9]*, at most 8 expected
DEFECTS_CAUGHT_rei_sum            = carries REI [0-9]*, at most 8 expected
DEFECTS_CAUGHT_j1_before_c1       = in NORM with pointer [0-9]*.*its TU-3 sent only [0-9]*
DEFECTS_CAUGHT_first_c1_after_rst = in NORM with pointer [0-9]*.*its TU-3 sent only [0-9]*
DEFECTS_CAUGHT_ndf_before_c1      = NDF to offset [0-9]* (H1 0x[0-9a-f]*, H2 0x[0-9a-f]*) at .*not a J1
DEFECTS_CAUGHT_ndf_bus_release    = NDF to offset [0-9]* (H1 0x[0-9a-f]*, H2 0x[0-9a-f]*) at .*not a J1
DEFECTS_CAUGHT_store_pause        = transmit re-centre (bit 6) not set\|the byte there is 0x[0-9a-f]*, not a J1
DEFECTS_CAUGHT_line_release_ds3   = first line bit mapped is [0-9]* line clocks after the release
DEFECTS_CAUGHT_line_release_e3    = first line bit mapped is [0-9]* line clocks after the release\|no line bit mapped within
DEFECTS_CAUGHT_core_reset_short   = in frame [0-9]* after it carry no TU-AIS and no NDF
DEFECTS_LATE_CAUGHT               = of the [0-9]* data bits sent after H2 of the last NORM window reached rx_data_[0-9]* in order
DEFECTS_CAUGHT_late_lop_data      = $(DEFECTS_LATE_CAUGHT)
DEFECTS_CAUGHT_late_ais_data      = $(DEFECTS_LATE_CAUGHT)
DEFECTS_CAUGHT_late_lop_odd       = $(DEFECTS_LATE_CAUGHT)

# A listed miss, which stays in and is expected to fail. line_stop: after a
# line clock stop with LINE_RESET at 0, the mapper stays started on an empty
# capture FIFO and sends starved zeros among the line bits until the fill
# reaches its target again. The Interface, section 5.1, allows a line clock
# to be absent only while LINE_RESET holds the channel, so the run lies
# outside it and the design is not changed for it.
DEFECTS_MISSES_add    = line_stop

# Own runs that must pass on the revision's RTL. line_stop_reset catches a
# fault of the capture FIFO at the pins (bit 0 of the core side's write
# pointer stuck at 1 in its Gray decode), and must fail on a copy of the
# design with that fault. late_resume_order fails on a receive store that
# resumes after an alarm only a few bytes behind its writes, because the
# increments of each checked stretch then run it empty in NORM.
DEFECTS_OWN_add       = line_stop_reset
DEFECTS_OWN_late      = late_resume_order
DEFECTS_FAULT_FILE    = rtl/hb_capture.v
DEFECTS_FAULT         = s/write_pointer_core <= from_gray(write_gray_core);/write_pointer_core <= from_gray(write_gray_core) | 1'b1;/
DEFECTS_FAULT_RUN     = line_stop_reset
DEFECTS_FAULT_CAUGHT  = piece [0-9]* of the add payload ([0-9]* bits) follows the line only over its first [0-9]* bits

# Bench $(1) built in folder $(2) from design files $(3)
define defects_build
rm -rf $(2)
mkdir -p $(2)
$(DEFECTS_VERILATOR) --top-module hingeback_$(1)_tb --Mdir $(2)/obj $(3) tb/hb_tb_formats_pkg.sv \
    tb/hb_tb_models_pkg.sv tests/defects/hingeback_$(1)_tb.sv $(DEFECTS_MODELS) \
    > $(2)/build.log 2>&1 || { tail -n 40 $(2)/build.log; exit 1; }
endef

# Run $(2) of bench $(1) on release 1.0's RTL fails with its line
define defects_before
timeout $(DEFECTS_TIMEOUT) $(DEFECTS_WORK)/$(1)/before/obj/bench +test=$(2) > $(DEFECTS_WORK)/$(1)/before/$(2).log 2>&1; \
    grep -q "^BENCH FAIL" $(DEFECTS_WORK)/$(1)/before/$(2).log \
    || { echo "$(2) did not fail on release 1.0's RTL"; exit 1; }
grep -m 3 "$(DEFECTS_CAUGHT_$(2))" $(DEFECTS_WORK)/$(1)/before/$(2).log

endef

# Every run of bench $(1) on the revision's RTL passes, and on release
# 1.0's fails with its line
define defects_bench
$(call defects_build,$(1),$(DEFECTS_WORK)/$(1)/after,$(DEFECTS_AFTER))
$(call defects_build,$(1),$(DEFECTS_WORK)/$(1)/before,$(DEFECTS_BEFORE))
for run in $(DEFECTS_RUNS_$(1)); do \
    timeout $(DEFECTS_TIMEOUT) $(DEFECTS_WORK)/$(1)/after/obj/bench +test=$$run > $(DEFECTS_WORK)/$(1)/after/$$run.log 2>&1; \
    grep -qx "BENCH PASS" $(DEFECTS_WORK)/$(1)/after/$$run.log \
        && ! grep -q "BENCH FAIL" $(DEFECTS_WORK)/$(1)/after/$$run.log \
        && echo "$$run passed on the revision's RTL" \
        || { grep -h "^ERROR\|^BENCH" $(DEFECTS_WORK)/$(1)/after/$$run.log | head -n 20; \
             echo "$$run failed on the revision's RTL"; exit 1; }; \
done
for run in $(DEFECTS_OWN_$(1)); do \
    timeout $(DEFECTS_TIMEOUT) $(DEFECTS_WORK)/$(1)/after/obj/bench +test=$$run > $(DEFECTS_WORK)/$(1)/after/$$run.log 2>&1; \
    grep -qx "BENCH PASS" $(DEFECTS_WORK)/$(1)/after/$$run.log \
        && ! grep -q "BENCH FAIL" $(DEFECTS_WORK)/$(1)/after/$$run.log \
        && echo "$$run passed on the revision's RTL" \
        || { grep -h "^ERROR\|^BENCH" $(DEFECTS_WORK)/$(1)/after/$$run.log | head -n 20; \
             echo "$$run failed on the revision's RTL"; exit 1; }; \
done
$(foreach run,$(DEFECTS_RUNS_$(1)),$(call defects_before,$(1),$(run)))
for run in $(DEFECTS_MISSES_$(1)); do \
    timeout $(DEFECTS_TIMEOUT) $(DEFECTS_WORK)/$(1)/after/obj/bench +test=$$run > $(DEFECTS_WORK)/$(1)/after/$$run.log 2>&1; \
    echo "listed miss $$run on the revision's RTL: $$(grep -h "^BENCH" $(DEFECTS_WORK)/$(1)/after/$$run.log)"; \
    grep -m 3 "^ERROR" $(DEFECTS_WORK)/$(1)/after/$$run.log || true; \
done
endef

.PHONY: lp-defects lp-defects-trace lp-defects-frame lp-defects-add lp-defects-late lp-defects-fault
lp-defects: lp-defects-trace lp-defects-frame lp-defects-add lp-defects-late lp-defects-fault

# The add bench on a copy of the revision's design files with the fault
lp-defects-fault:
	rm -rf $(DEFECTS_WORK)/fault
	mkdir -p $(DEFECTS_WORK)/fault/rtl
	cp $(DEFECTS_AFTER) $(DEFECTS_WORK)/fault/rtl/
	sed -i "$(DEFECTS_FAULT)" $(DEFECTS_WORK)/fault/rtl/$(notdir $(DEFECTS_FAULT_FILE))
	if cmp -s $(DEFECTS_FAULT_FILE) $(DEFECTS_WORK)/fault/rtl/$(notdir $(DEFECTS_FAULT_FILE)); then \
	    echo "fault not found in $(DEFECTS_FAULT_FILE), so no faulty copy was made"; exit 1; \
	fi
	$(call defects_build,add,$(DEFECTS_WORK)/fault/build,$(addprefix $(DEFECTS_WORK)/fault/rtl/,$(notdir $(DEFECTS_AFTER))))
	timeout $(DEFECTS_TIMEOUT) $(DEFECTS_WORK)/fault/build/obj/bench +test=$(DEFECTS_FAULT_RUN) > $(DEFECTS_WORK)/fault/$(DEFECTS_FAULT_RUN).log 2>&1; \
	    grep -q "^BENCH FAIL" $(DEFECTS_WORK)/fault/$(DEFECTS_FAULT_RUN).log \
	    || { echo "$(DEFECTS_FAULT_RUN) did not fail on the faulty capture FIFO"; exit 1; }
	grep -m 3 "$(DEFECTS_FAULT_CAUGHT)" $(DEFECTS_WORK)/fault/$(DEFECTS_FAULT_RUN).log

lp-defects-trace lp-defects-frame lp-defects-add lp-defects-late: eco-rtl
	$(call defects_bench,$(patsubst lp-defects-%,%,$@))
