# ----------------------------------------------------------------------------
# eco_layout.mk
# Receive all-ones ECO on the frozen top's layout
# ----------------------------------------------------------------------------

ECO_CORES        ?= 4
# Factor on the placement estimate's signal wire capacitance, longest new
# wire without a buffer and setup margin for the new logic's first repair.
# Twice the capacitance, 60 um and 0.6 ns added 2,438 buffers and
# still estimated -0.99 ns (run 048), so the first repair stays light and the heavy
# nets are mended on the extraction of the first route instead.
ECO_WIRE_FACTOR  ?= 1.0
ECO_MAX_WIRE     ?= 200
ECO_SETUP_MARGIN ?= 0.3
ECO_WORK_HOME    ?= build/hingeback
ECO_RESULTS       = $(ECO_WORK_HOME)/results/ihp-sg13g2/hingeback/eco
ECO_LOGS          = $(ECO_WORK_HOME)/logs/ihp-sg13g2/hingeback/eco
ECO_REPORTS       = $(ECO_WORK_HOME)/reports/ihp-sg13g2/hingeback/eco

# The frozen top and sign-off's extraction of it at each corner
ECO_START        ?= build/hingeback/results/ihp-sg13g2/hingeback/final/6_final.odb
ECO_START_DIR     = $(dir $(ECO_START))
ECO_START_RC     ?= build/signoff/hingeback_final_rc
ECO_SLOW_SPEF     = $(ECO_START_RC)/parasitics/slow_1p08V_125C.spef
ECO_FAST_SPEF     = $(ECO_START_RC)/parasitics/fast_1p32V_m40C.spef

# The patched netlist, unplaced, and sign-off's equivalence check of it
# against the new netlist, which gates the layout steps
ECO_GATE          = build/eco/gate

# The first route, sign-off's extraction of it, and the new nets above
# ECO_HEAVY_FF there, whose drivers the second round enlarges or buffers
# (a buffer from ECO_BUFFER_FF up)
ECO_ROUND         = build/eco/round1
ECO_ROUND_OUT     = build/signoff/hingeback_eco_round1
ECO_HEAVY_FF     ?= 25
ECO_BUFFER_FF    ?= 80
ECO_GATE_OUT      = build/signoff/hingeback_eco_gate
ECO_LAYOUT_ENV    = ECO_ODB=$(ECO_RESULTS)/6_0_frozen.odb ECO_PATCH=$(ECO_RESULTS)/eco_patch.txt \
                    ECO_SLOW_SPEF=$(ECO_SLOW_SPEF) ECO_FAST_SPEF=$(ECO_FAST_SPEF) \
                    ECO_HOLD_MARGIN=0.03 ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_WIRE_FACTOR=$(ECO_WIRE_FACTOR) ECO_MAX_WIRE=$(ECO_MAX_WIRE) \
                    DONT_USE_CELLS="$(HINGEBACK_DONT_USE)" FASTROUTE_TCL=flow/common/fastroute.tcl \
                    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 FILL_CELLS="$(HINGEBACK_FILL)"

ECO_FLOW          = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(HINGEBACK_CONFIG) \
                    SLICE_DIR=$(HINGEBACK_SLICE) NUM_CORES=$(ECO_CORES) \
                    FLOW_VARIANT=eco WORK_HOME=$(ECO_WORK_HOME)
ECO_PYTHON        = openroad -no_init -no_splash -python -exit flow/hingeback/eco_netlist.py \
                    --netlist $(ECO_RESULTS)/1_synth.odb \
                    --liberty $(PLATFORM_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib \
                    --hold u_pad_scan_en/p2c --hold u_pad_test_mode/p2c

# ============================================================================
# Patched netlist, patch and layout
# ============================================================================

# The patched RTL goes through the flow's own synthesis as variant eco.
# The patch is then taken against a copy of the frozen database, applied
# and routed there, and the result is simulated against the new netlist
# once more before the flow's report and GDS steps.
.PHONY: hingeback-eco
hingeback-eco: eco-rtl
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS) $(ECO_GATE) $(ECO_ROUND)
	$(ECO_FLOW) VERILOG_FILES="$$(ls $(ECO_RTL_DIR)/*.v | LC_ALL=C sort | tr '\n' ' ')" synth
	if [ ! -f $(ECO_SLOW_SPEF) ] || [ $(ECO_START) -nt $(ECO_SLOW_SPEF) ]; then \
	    signoff run signoff/hingeback.toml -D variant=$(notdir $(patsubst %/,%,$(ECO_START_DIR))) \
	        --only parasitics --out $(ECO_START_RC) || true; \
	fi
	test -f $(ECO_SLOW_SPEF) -a -f $(ECO_FAST_SPEF)
	cp $(ECO_START) $(ECO_RESULTS)/6_0_frozen.odb
	$(ECO_PYTHON) --layout $(ECO_RESULTS)/6_0_frozen.odb \
	    --patch $(ECO_RESULTS)/eco_patch.txt --report $(ECO_REPORTS)/eco_patch.rpt \
	    > $(ECO_LOGS)/6_0_patch.log
	$(HINGEBACK_CHECK) CHECK_SDC=constraints/hingeback.sdc $(ECO_LAYOUT_ENV) \
	    ECO_PATCH_ONLY=$(ECO_GATE)/6_final.odb \
	    openroad -no_init -threads $(ECO_CORES) -exit flow/hingeback/eco_layout.tcl \
	    > $(ECO_LOGS)/6_0_patch_only.log
	ln -sf $(abspath $(ECO_RESULTS))/1_2_yosys.v $(ECO_GATE)/1_2_yosys.v
	signoff run signoff/hingeback_eco.toml -D eco=$(ECO_GATE) --only equiv -j $(ECO_CORES) \
	    --out $(ECO_GATE_OUT) > $(ECO_LOGS)/6_0_equiv.log 2>&1 || true
	tail -3 $(ECO_LOGS)/6_0_equiv.log
	python3 flow/hingeback/eco_gate.py $(ECO_GATE_OUT)/report.json
	$(HINGEBACK_CHECK) CHECK_SDC=constraints/hingeback.sdc $(ECO_LAYOUT_ENV) \
	    ECO_DRC=$(ECO_REPORTS)/6_1_eco_drc.rpt ECO_OUT=$(ECO_ROUND)/6_final.odb \
	    openroad -no_init -threads $(ECO_CORES) -exit flow/hingeback/eco_layout.tcl \
	    > $(ECO_LOGS)/6_1_eco_layout.log
	signoff run signoff/hingeback_eco.toml -D eco=$(ECO_ROUND) --only parasitics -j $(ECO_CORES) \
	    --out $(ECO_ROUND_OUT) > $(ECO_LOGS)/6_1_parasitics.log 2>&1 || true
	python3 flow/hingeback/spef_heavy.py $(ECO_ROUND_OUT)/parasitics/slow_1p08V_125C.spef $(ECO_HEAVY_FF) \
	    > $(ECO_REPORTS)/6_1_heavy_nets.txt
	$(HINGEBACK_CHECK) $(ECO_LAYOUT_ENV) ECO_IN=$(ECO_ROUND)/6_final.odb ECO_START=$(ECO_START) \
	    ECO_HEAVY_NETS=$(ECO_REPORTS)/6_1_heavy_nets.txt ECO_BUFFER_FF=$(ECO_BUFFER_FF) \
	    ECO_DRC=$(ECO_REPORTS)/6_1_drive_drc.rpt ECO_OUT=$(ECO_RESULTS)/6_1_fill.odb \
	    openroad -no_init -threads $(ECO_CORES) -exit flow/hingeback/eco_drive.tcl \
	    > $(ECO_LOGS)/6_1_eco_drive.log
	$(MAKE) hingeback-eco-finish

# The flow's report and GDS steps and the seal ring and fill, from the
# routed 6_1_fill.odb
.PHONY: hingeback-eco-finish
hingeback-eco-finish:
	$(ECO_PYTHON) --layout $(ECO_RESULTS)/6_1_fill.odb --verify > $(ECO_LOGS)/6_1_verify.log
	cp $(ECO_START_DIR)6_1_fill.sdc $(ECO_RESULTS)/
	$(ECO_FLOW) do-6_report do-gds
	cp $(ECO_START_DIR)6_final.sdc $(ECO_RESULTS)/
	$(MAKE) hingeback-seal HINGEBACK_RESULTS=$(ECO_RESULTS)

# ============================================================================
# Slack of the result
# ============================================================================

# One corner to a session in each mode, from the flow's extraction of the
# ECO
.PHONY: hingeback-eco-corners
hingeback-eco-corners:
	for mode in func shift; do \
	    for corner in slow fast; do \
	        $(HINGEBACK_CHECK) CHECK_CORNER=$$corner CHECK_ROLE=$$corner \
	            CHECK_LIBS="$$(if [ $$corner = slow ]; then echo $(HINGEBACK_SLOW); else echo $(HINGEBACK_FAST); fi)" \
	            CHECK_SDC=constraints/$$(if [ $$mode = func ]; then echo hingeback; else echo hingeback_shift; fi).sdc \
	            CHECK_ODB=$(ECO_RESULTS)/6_final.odb CHECK_SPEF=$(ECO_RESULTS)/6_final.spef \
	            openroad -no_init -threads $(ECO_CORES) -exit flow/hingeback/corner_timing.tcl \
	            > $(ECO_REPORTS)/6_final_$${mode}_$$corner.rpt || exit 1; \
	    done; \
	done
	grep -h -v STA-1062 $(ECO_REPORTS)/6_final_*_*.rpt | grep -A20 '^corner'

# The README's small picture of the ECO chip
.PHONY: hingeback-eco-image
hingeback-eco-image:
	IMAGE_ODB=$(ECO_RESULTS)/6_final.odb IMAGE_PNG=doc/hingeback_eco_routed.png IMAGE_RESOLUTION=6.0 \
	    xvfb-run -a openroad -no_init -exit flow/hingeback/image.tcl

# ============================================================================
# Sign-off of the ECO chip
# ============================================================================

HINGEBACK_ECO_SIGNOFF_RUN ?= build/signoff/hingeback_eco

.PHONY: hingeback-eco-signoff-run
hingeback-eco-signoff-run:
	signoff run signoff/hingeback_eco.toml --record -j $(SIGNOFF_JOBS) --out $(HINGEBACK_ECO_SIGNOFF_RUN)

# ============================================================================
# Project checks of the ECO chip
# ============================================================================

# The frozen chip's own checks, run again on the ECO chip: the four-state
# run on its RTL and on its RTL with the routed slices, the levels report
# and flat timing of its final database, and the shift through every
# chain. The chain lengths are the frozen ones plus the flops that the
# ECO stage stitched ahead of a frozen flop, which the shift then proves.
ECO_CHECKS_WORK   = build/checks_eco
ECO_DESIGN_FILES  = $(shell jq -r '.files[]' design_eco.json)
ECO_SCAN_CHAINS   = $(ECO_CHECKS_WORK)/scan_chains.txt
ECO_FROZEN_SCAN   = build/hingeback/reports/ihp-sg13g2/hingeback/base

.PHONY: eco-checks
eco-checks: eco-rtl
	mkdir -p $(ECO_CHECKS_WORK)
	status=0; \
	$(MAKE) xcheck-rtl xcheck-netlist DESIGN_FILES="$(ECO_DESIGN_FILES)" \
	    XCHECK_WORK=$(ECO_CHECKS_WORK)/xcheck || status=1; \
	$(MAKE) levels-report CHECKS_TOP=$(ECO_RESULTS) LEVELS_WORK=$(ECO_CHECKS_WORK)/levels || status=1; \
	$(MAKE) flat-timing FLAT_TOP_RUN=$(HINGEBACK_ECO_SIGNOFF_RUN) FLAT_WORK=$(ECO_CHECKS_WORK)/flat || status=1; \
	python3 flow/hingeback/eco_scan_chains.py --chains $(ECO_FROZEN_SCAN)/scan_chains.txt \
	    --flops $(ECO_FROZEN_SCAN)/scan_chain_flops.txt --log $(ECO_LOGS)/6_1_eco_layout.log \
	    > $(ECO_SCAN_CHAINS) || status=1; \
	$(MAKE) scan-flush-top SCAN_NETLIST=$(ECO_RESULTS)/6_final.v SCAN_CHAINS=$(ECO_SCAN_CHAINS) \
	    SCAN_WORK=$(ECO_CHECKS_WORK)/scan || status=1; \
	exit $$status
