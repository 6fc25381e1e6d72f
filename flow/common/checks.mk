# ----------------------------------------------------------------------------
# checks.mk
# Project checks that sign-off does not cover
# ----------------------------------------------------------------------------

CHECKS_WORK      = build/checks
CHECKS_SLICE     = build/hb_chan/results/ihp-sg13g2/hb_chan/base
CHECKS_TOP       = build/hingeback/results/ihp-sg13g2/hingeback/final
CHECKS_PLATFORM  = $(FLOW_HOME)/platforms/ihp-sg13g2
CHECKS_LIB       = $(CHECKS_PLATFORM)/lib

.PHONY: checks
checks: xcheck-rtl xcheck-fails xcheck-netlist levels-report flat-timing

# ============================================================================
# Four-state simulation after reset
# ============================================================================

XCHECK_WORK      = $(CHECKS_WORK)/xcheck
SRAM_MODELS      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
XCHECK_MODELS    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v \
                   $(CHECKS_PLATFORM)/verilog/sg13g2_stdcell.v \
                   $(SRAM_MODELS)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
                   $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                   $(SRAM_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                   $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
DESIGN_FILES     = $(shell jq -r '.files[]' design.json)

# The SRAM models are used in their FUNCTIONAL form, which has no timing
# checks. The kit's cell models make Icarus print "sorry" for each ifnone
# path, so compiler output goes to a log and is shown only on failure.
XCHECK_COMPILE   = iverilog -g2012 -DFUNCTIONAL -s xcheck_tb scripts/xcheck/xcheck_tb.v $(XCHECK_MODELS)

.PHONY: xcheck-rtl xcheck-netlist xcheck-fails
xcheck-rtl:
	mkdir -p $(XCHECK_WORK)
	$(XCHECK_COMPILE) -o $(XCHECK_WORK)/rtl.vvp $(DESIGN_FILES) \
	    > $(XCHECK_WORK)/rtl_compile.log 2>&1 || { cat $(XCHECK_WORK)/rtl_compile.log; exit 1; }
	vvp -n $(XCHECK_WORK)/rtl.vvp | tee $(XCHECK_WORK)/rtl.log
	grep -q "XCHECK PASS" $(XCHECK_WORK)/rtl.log

# The top's RTL with the twelve slices from the routed slice netlist
xcheck-netlist: hb_chan-finish
	mkdir -p $(XCHECK_WORK)
	test -f $(CHECKS_SLICE)/6_final.v || { echo "XCHECK FAIL no routed slice netlist"; exit 1; }
	$(XCHECK_COMPILE) -o $(XCHECK_WORK)/netlist.vvp \
	    $(filter-out %/hb_chan.v,$(DESIGN_FILES)) $(CHECKS_SLICE)/6_final.v \
	    > $(XCHECK_WORK)/netlist_compile.log 2>&1 || { cat $(XCHECK_WORK)/netlist_compile.log; exit 1; }
	vvp -n $(XCHECK_WORK)/netlist.vvp | tee $(XCHECK_WORK)/netlist.log
	grep -q "XCHECK PASS" $(XCHECK_WORK)/netlist.log

# The check must fail on a copy of the slice whose rx_data_q has no reset.
# rx_clk stays low throughout, so that flop is never loaded.
xcheck-fails:
	mkdir -p $(XCHECK_WORK)
	sed 's/rx_data_q <= 1.b0;/rx_data_q <= rx_data_q;/' rtl/hb_chan.v > $(XCHECK_WORK)/hb_chan_unreset.v
	if cmp -s rtl/hb_chan.v $(XCHECK_WORK)/hb_chan_unreset.v; then \
	    echo "rx_data_q reset not found in rtl/hb_chan.v, so no fault was made"; exit 1; \
	fi
	$(XCHECK_COMPILE) -o $(XCHECK_WORK)/unreset.vvp \
	    $(filter-out rtl/hb_chan.v,$(DESIGN_FILES)) $(XCHECK_WORK)/hb_chan_unreset.v \
	    > $(XCHECK_WORK)/unreset_compile.log 2>&1 || { cat $(XCHECK_WORK)/unreset_compile.log; exit 1; }
	if vvp -n $(XCHECK_WORK)/unreset.vvp > $(XCHECK_WORK)/unreset.log 2>&1; then \
	    cat $(XCHECK_WORK)/unreset.log; \
	    echo "four-state check passed a slice whose rx_data_q has no reset"; exit 1; \
	fi
	grep "XCHECK FAIL" $(XCHECK_WORK)/unreset.log
	grep "XCHECK  rx_data_1 is x" $(XCHECK_WORK)/unreset.log

# ============================================================================
# Utilization, skew and insertion delay of both levels
# ============================================================================

LEVELS_WORK      = $(CHECKS_WORK)/levels
LEVELS_SLOW      = $(CHECKS_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib
LEVELS_FAST      = $(CHECKS_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib
LEVELS_REPORT    = PLATFORM_DIR=$(CHECKS_PLATFORM) openroad -no_init -exit scripts/levels_report.tcl

# Rounding of the outlines: one site of slice width, 10 um of die side,
# half of which is the most that either can move the start.
LEVELS_SLICE     = LEVEL_DESIGN=hb_chan LEVEL_RESULTS=$(CHECKS_SLICE) LEVEL_ROUNDING=0.48
LEVELS_TOP       = LEVEL_DESIGN=hingeback LEVEL_RESULTS=$(CHECKS_TOP) LEVEL_ROUNDING=5.0 \
                   LEVEL_START_RESULTS=build/hingeback/results/ihp-sg13g2/hingeback/base

# Every level and corner runs, so the report is complete, and any failure
# fails the target afterwards.
.PHONY: levels-report
levels-report:
	mkdir -p $(LEVELS_WORK)
	status=0; \
	$(LEVELS_SLICE) LEVEL_CORNER=slow LEVEL_LIBS="$(LEVELS_SLOW)" \
	    $(LEVELS_REPORT) > $(LEVELS_WORK)/hb_chan_slow.log 2>&1 || status=1; \
	$(LEVELS_SLICE) LEVEL_CORNER=fast LEVEL_LIBS="$(LEVELS_FAST)" \
	    $(LEVELS_REPORT) > $(LEVELS_WORK)/hb_chan_fast.log 2>&1 || status=1; \
	$(LEVELS_TOP) LEVEL_CORNER=slow LEVEL_LIBS="$(HINGEBACK_SLOW)" \
	    $(LEVELS_REPORT) > $(LEVELS_WORK)/hingeback_slow.log 2>&1 || status=1; \
	$(LEVELS_TOP) LEVEL_CORNER=fast LEVEL_LIBS="$(HINGEBACK_FAST)" \
	    $(LEVELS_REPORT) > $(LEVELS_WORK)/hingeback_fast.log 2>&1 || status=1; \
	for log in hb_chan_slow hb_chan_fast hingeback_slow hingeback_fast; do \
	    sed -n '/^Levels report/,$$p' $(LEVELS_WORK)/$$log.log; \
	done; \
	exit $$status

# ============================================================================
# Flat timing across both levels
# ============================================================================

# Netlists and each corner's parasitics come from the sign-off runs, whose
# extraction is the one that sign-off times. The libraries are the top's
# without the slice's views, so that u_chan_N links to the slice netlist.
FLAT_WORK        = $(CHECKS_WORK)/flat
FLAT_SLICE_RUN   = build/signoff/hb_chan
FLAT_TOP_RUN     = build/signoff/hingeback_final
FLAT_SLOW_LIBS   = $(filter-out %/hb_chan_slow.lib,$(HINGEBACK_SLOW))
FLAT_FAST_LIBS   = $(filter-out %/hb_chan_fast.lib,$(HINGEBACK_FAST))
FLAT_TIMING      = FLAT_TOP_NETLIST=$(FLAT_TOP_RUN)/layout/final.v \
                   FLAT_SLICE_NETLIST=$(FLAT_SLICE_RUN)/layout/final.v \
                   FLAT_TOP_SDC=constraints/hingeback.sdc \
                   sta -no_init -exit scripts/flat_timing.tcl

.PHONY: flat-timing
flat-timing:
	mkdir -p $(FLAT_WORK)
	status=0; \
	FLAT_CORNER=slow FLAT_LIBS="$(FLAT_SLOW_LIBS)" \
	    FLAT_TOP_SPEF=$(FLAT_TOP_RUN)/parasitics/slow_1p08V_125C.spef \
	    FLAT_SLICE_SPEF=$(FLAT_SLICE_RUN)/parasitics/slow_1p08V_125C.spef \
	    $(FLAT_TIMING) > $(FLAT_WORK)/slow.log 2>&1 || status=1; \
	FLAT_CORNER=fast FLAT_LIBS="$(FLAT_FAST_LIBS)" \
	    FLAT_TOP_SPEF=$(FLAT_TOP_RUN)/parasitics/fast_1p32V_m40C.spef \
	    FLAT_SLICE_SPEF=$(FLAT_SLICE_RUN)/parasitics/fast_1p32V_m40C.spef \
	    $(FLAT_TIMING) > $(FLAT_WORK)/fast.log 2>&1 || status=1; \
	grep -h -E "^(FAIL|corner|slow|fast|FLAT TIMING)" $(FLAT_WORK)/slow.log $(FLAT_WORK)/fast.log; \
	exit $$status

# ============================================================================
# Stricter antenna deck on the final top GDS
# ============================================================================

# Sign-off's checks do not see a net whose metal and gates lie partly
# inside a slice or an SRAM, and the kit's antenna deck passes most such
# faults, since it counts a driver or a diode that only a higher metal
# joins to the gate. A run-time copy of the deck counts a driver or a diode
# only from the layer at which it is joined, and every gate's cumulative
# ratio is judged against the rule's 200 (scripts/antenna_strict.py): an
# item up to 220 may stand and is listed, one over it fails, and so does
# an item of a rule without a ratio. Each marked gate is named by the
# top-level cell under it (antenna_places.tcl). The copy's four edits are
# checked, so that an edit that no longer matches the kit's deck stops the
# run. It is not part of sign-off.
ANTENNA_WORK     = $(CHECKS_WORK)/antenna
ANTENNA_DECKS    = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK     = build/antenna/strict.drc
ANTENNA_LIMIT    = 200 220
ANTENNA_THREADS ?= 8

.PHONY: antenna-strict-deck antenna-strict antenna-strict-sample
antenna-strict-deck:
	mkdir -p $(dir $(ANTENNA_DECK))
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" \
	    $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_DECK)
	grep -q "put('has_diode', 0)" $(ANTENNA_DECK)
	grep -q '{ "d" => diode, var =>' $(ANTENNA_DECK)
	grep -q 'area(d) > 0.16 ? 0 : area(#{var})' $(ANTENNA_DECK)
	grep -q "^ *script_dir = '$(ANTENNA_DECKS)'" $(ANTENNA_DECK)

antenna-strict: antenna-strict-deck
	mkdir -p $(ANTENNA_WORK)
	test -f $(CHECKS_TOP)/6_final.gds
	rm -f $(ANTENNA_WORK)/hingeback.lyrdb
	klayout -b -r $(ANTENNA_DECK) -rd input=$(CHECKS_TOP)/6_final.gds -rd topcell=hingeback \
	    -rd report=$(abspath $(ANTENNA_WORK))/hingeback.lyrdb -rd threads=$(ANTENNA_THREADS) \
	    > $(ANTENNA_WORK)/hingeback.log 2>&1
	! grep "ERROR" $(ANTENNA_WORK)/hingeback.log
	python3 scripts/antenna_strict.py $(ANTENNA_WORK)/hingeback.lyrdb $(ANTENNA_LIMIT) \
	    > $(ANTENNA_WORK)/hingeback.txt; status=$$?; cat $(ANTENNA_WORK)/hingeback.txt; \
	if grep -q "gate at" $(ANTENNA_WORK)/hingeback.txt; then \
	    CHECK_ODB=$(CHECKS_TOP)/6_final.odb ANTENNA_TXT=$(ANTENNA_WORK)/hingeback.txt \
	        openroad -no_init -exit flow/hingeback_lp/antenna_places.tcl > $(ANTENNA_WORK)/places.log 2>&1 || status=1; \
	    grep "^antenna place" $(ANTENNA_WORK)/places.log || status=1; \
	fi; \
	exit $$status

# The check on two small layouts (tests/antenna/sample.py): an inverter
# input with 400 um of Metal1 must fail, the same with a diode on the wire
# must pass.
ANTENNA_SAMPLE = build/antenna/sample

antenna-strict-sample: antenna-strict-deck
	mkdir -p $(ANTENNA_SAMPLE)
	for mode in bad good; do \
	    rm -f $(ANTENNA_SAMPLE)/$$mode.lyrdb; \
	    klayout -b -r tests/antenna/sample.py -rd mode=$$mode -rd output=$(ANTENNA_SAMPLE)/$$mode.gds || exit 1; \
	    klayout -b -r $(ANTENNA_DECK) -rd input=$(ANTENNA_SAMPLE)/$$mode.gds -rd topcell=sample \
	        -rd report=$(abspath $(ANTENNA_SAMPLE))/$$mode.lyrdb -rd threads=2 > $(ANTENNA_SAMPLE)/$$mode.log 2>&1 || exit 1; \
	    ! grep "ERROR" $(ANTENNA_SAMPLE)/$$mode.log || exit 1; \
	done
	if python3 scripts/antenna_strict.py $(ANTENNA_SAMPLE)/bad.lyrdb $(ANTENNA_LIMIT) > $(ANTENNA_SAMPLE)/bad.txt; then \
	    cat $(ANTENNA_SAMPLE)/bad.txt; echo "antenna sample: the bad layout passed"; exit 1; \
	fi
	grep "Ant.b_Metal1: 2 gate items, worst ratio 546" $(ANTENNA_SAMPLE)/bad.txt
	python3 scripts/antenna_strict.py $(ANTENNA_SAMPLE)/good.lyrdb $(ANTENNA_LIMIT)
