# ----------------------------------------------------------------------------
# rules.mk
# Targets of revision 1.1 of the chip top
# ----------------------------------------------------------------------------

HINGEBACK_LP_CONFIG  = flow/hingeback_lp/config.mk
HINGEBACK_LP_VARIANT = base
HINGEBACK_LP_RESULTS = build/hingeback_lp/results/ihp-sg13g2/hingeback/$(HINGEBACK_LP_VARIANT)
HINGEBACK_LP_SLICE   = build/hingeback_lp/slice
HINGEBACK_LP_CORES   = 8

# Distance within which a diode counts as beside a block's input or a gate
# that a slice drives (block_diodes.tcl), for the flow and the checks
export BLOCK_DIODE_RADIUS = 50
HINGEBACK_LP_FLOW    = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(HINGEBACK_LP_CONFIG) \
                    SLICE_DIR=$(HINGEBACK_LP_SLICE) NUM_CORES=$(HINGEBACK_LP_CORES)

HINGEBACK_LP_SLOW    = $(PLATFORM_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(PLATFORM_LIBS)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                    $(SRAM_LIBS)/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib \
                    $(SRAM_LIBS)/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
                    $(HINGEBACK_LP_SLICE)/hb_chan_slow.lib
HINGEBACK_LP_FAST    = $(PLATFORM_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $(PLATFORM_LIBS)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                    $(SRAM_LIBS)/RM_IHPSG13_2P_256x16_c2_bm_bist_fast_1p32V_m55C.lib \
                    $(SRAM_LIBS)/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
                    $(HINGEBACK_LP_SLICE)/hb_chan_fast.lib
HINGEBACK_LP_TYP     = $(PLATFORM_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib \
                    $(PLATFORM_LIBS)/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                    $(SRAM_LIBS)/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib \
                    $(SRAM_LIBS)/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
                    $(HINGEBACK_LP_SLICE)/hb_chan_typ.lib
HINGEBACK_LP_CHECK   = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
                    CHECK_SLOW_LIBS="$(HINGEBACK_LP_SLOW)" CHECK_FAST_LIBS="$(HINGEBACK_LP_FAST)" \
                    CHECK_ODB=$(HINGEBACK_LP_RESULTS)/3_place.odb

# ============================================================================
# Slice views
# ============================================================================

# The slice's own rules write its views from the routed database, one
# session for each corner. The top reads its own copy, in which the Liberty
# files lose the arcs that stall its timer, and a table of the antenna
# values behind the slice's inputs (slice_antenna.py), which the global
# route hook puts on the slice's pins.
HB_CHAN_LP_RESULTS   = build/hb_chan_lp/results/ihp-sg13g2/hb_chan/base

.PHONY: hingeback_lp-slice-views
hingeback_lp-slice-views: hb_chan_lp-views
	mkdir -p $(HINGEBACK_LP_SLICE)
	for file in hb_chan.lef 6_final.gds; do \
	    cmp -s $(HB_CHAN_LP_RESULTS)/$$file $(HINGEBACK_LP_SLICE)/$$file || \
	        cp $(HB_CHAN_LP_RESULTS)/$$file $(HINGEBACK_LP_SLICE)/$$file || exit 1; \
	done
	SLICE_ODB=$(HB_CHAN_LP_RESULTS)/6_final.odb SLICE_ANTENNA=$(HINGEBACK_LP_SLICE)/hb_chan_antenna.txt.new \
	    openroad -python -no_init -exit flow/hingeback_lp/slice_antenna.py
	cmp -s $(HINGEBACK_LP_SLICE)/hb_chan_antenna.txt.new $(HINGEBACK_LP_SLICE)/hb_chan_antenna.txt && \
	    rm $(HINGEBACK_LP_SLICE)/hb_chan_antenna.txt.new || \
	    mv $(HINGEBACK_LP_SLICE)/hb_chan_antenna.txt.new $(HINGEBACK_LP_SLICE)/hb_chan_antenna.txt
	for corner in slow fast typ; do \
	    python3 flow/hingeback/slice_lib.py $(HB_CHAN_LP_RESULTS)/hb_chan_$$corner.lib \
	        $(HINGEBACK_LP_SLICE)/hb_chan_$$corner.lib.new || exit 1; \
	    cmp -s $(HINGEBACK_LP_SLICE)/hb_chan_$$corner.lib.new $(HINGEBACK_LP_SLICE)/hb_chan_$$corner.lib && \
	        rm $(HINGEBACK_LP_SLICE)/hb_chan_$$corner.lib.new || \
	        mv $(HINGEBACK_LP_SLICE)/hb_chan_$$corner.lib.new $(HINGEBACK_LP_SLICE)/hb_chan_$$corner.lib; \
	done

# ============================================================================
# Flow stages
# ============================================================================

# Each stage names the one before it, so that the steps run outside the
# flow (the slice's views, the add window and shift hold) are never left
# out of a rebuild. The views are copied only when their content changes.
.PHONY: hingeback_lp-synth hingeback_lp-floorplan hingeback_lp-place hingeback_lp-cts
.PHONY: hingeback_lp-grt hingeback_lp-route hingeback_lp-finish hingeback_lp-clean
hingeback_lp-synth: hingeback_lp-slice-views
hingeback_lp-floorplan: hingeback_lp-synth
hingeback_lp-place: hingeback_lp-floorplan
hingeback_lp-grt: hingeback_lp-cts
hingeback_lp-route: hingeback_lp-grt
hingeback_lp-finish: hingeback_lp-route
hingeback_lp-synth hingeback_lp-floorplan hingeback_lp-place hingeback_lp-grt hingeback_lp-route hingeback_lp-finish:
	$(HINGEBACK_LP_FLOW) $(patsubst hingeback_lp-%,%,$@)

# The add bus gets its hold delay in a fast-corner session of its own, and
# the chains their shift-mode hold repair in another, before the tree's
# database goes on to global routing.
HINGEBACK_LP_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*

# The two sessions run once for each new tree, which the stamp records.
HINGEBACK_LP_TREE_DONE = $(HINGEBACK_LP_RESULTS)/4_cts.post

hingeback_lp-cts: hingeback_lp-place
	$(HINGEBACK_LP_FLOW) cts
	if [ ! -f $(HINGEBACK_LP_TREE_DONE) ] || [ $(HINGEBACK_LP_RESULTS)/4_1_cts.odb -nt $(HINGEBACK_LP_TREE_DONE) ]; then \
	    $(HINGEBACK_LP_CHECK) CHECK_LIBS="$(HINGEBACK_LP_FAST)" CHECK_SDC=constraints/hingeback_lp.sdc \
	        CHECK_ODB=$(HINGEBACK_LP_RESULTS)/4_cts.odb CHECK_OUT=$(HINGEBACK_LP_RESULTS)/4_cts_add.odb \
	        DONT_USE_CELLS="$(HINGEBACK_LP_DONT_USE)" ADD_HOLD_MARGIN=0.12 \
	        openroad -no_init -threads $(HINGEBACK_LP_CORES) -exit flow/hingeback/add_window.tcl \
	        > build/hingeback_lp/4_add_window.log || exit 1; \
	    $(HINGEBACK_LP_CHECK) CHECK_SDC=constraints/hingeback_shift.sdc \
	        CHECK_ODB=$(HINGEBACK_LP_RESULTS)/4_cts_add.odb CHECK_OUT=$(HINGEBACK_LP_RESULTS)/4_cts_shift.odb \
	        DONT_USE_CELLS="$(HINGEBACK_LP_DONT_USE)" SHIFT_HOLD_MARGIN=0.10 \
	        openroad -no_init -threads $(HINGEBACK_LP_CORES) -exit flow/hingeback/shift_hold.tcl \
	        > build/hingeback_lp/4_shift_hold.log || exit 1; \
	    mv $(HINGEBACK_LP_RESULTS)/4_cts_shift.odb $(HINGEBACK_LP_RESULTS)/4_cts.odb; \
	    rm $(HINGEBACK_LP_RESULTS)/4_cts_add.odb; \
	    touch $(HINGEBACK_LP_TREE_DONE); \
	fi

hingeback_lp-clean:
	$(HINGEBACK_LP_FLOW) clean_all



# ============================================================================
# Reports
# ============================================================================

.PHONY: hingeback_lp-timing hingeback_lp-corners hingeback_lp-check hingeback_lp-image

# The stock place stage repairs only slew and load, so setup and hold are
# read after the flow's repair_timing branch at placement (3_6).
hingeback_lp-timing: hingeback_lp-place
	$(HINGEBACK_LP_FLOW) place_repair_timing
	$(HINGEBACK_LP_CHECK) CHECK_ODB=$(HINGEBACK_LP_RESULTS)/3_6_place_repair_timing.odb \
	    CHECK_SDC=constraints/hingeback_lp.sdc \
	    openroad -no_init -exit flow/common/report_timing.tcl > build/hingeback_lp/3_6_timing.rpt
	grep -A40 '^clock ' build/hingeback_lp/3_6_timing.rpt

# Routed slack, one corner to a session, from the flow's extraction
hingeback_lp-corners:
	for corner in slow fast; do \
	    $(HINGEBACK_LP_CHECK) CHECK_CORNER=$$corner CHECK_ROLE=$$corner \
	        CHECK_LIBS="$$(if [ $$corner = slow ]; then echo $(HINGEBACK_LP_SLOW); else echo $(HINGEBACK_LP_FAST); fi)" \
	        CHECK_SDC=constraints/hingeback_lp.sdc CHECK_ODB=$(HINGEBACK_LP_RESULTS)/6_final.odb \
	        CHECK_SPEF=$(HINGEBACK_LP_RESULTS)/6_final.spef \
	        openroad -no_init -threads $(HINGEBACK_LP_CORES) -exit flow/hingeback/corner_timing.tcl \
	        > $(HINGEBACK_LP_RESULTS)/6_final_$$corner.rpt || exit 1; \
	done
	grep -h -v STA-1062 $(HINGEBACK_LP_RESULTS)/6_final_slow.rpt $(HINGEBACK_LP_RESULTS)/6_final_fast.rpt | \
	    grep -A20 '^corner'

hingeback_lp-check: hingeback_lp-place
	$(HINGEBACK_LP_CHECK) CHECK_SDC=constraints/hingeback_lp.sdc \
	    openroad -no_init -exit flow/common/check_placed.tcl
	$(HINGEBACK_LP_CHECK) CHECK_SDC=constraints/hingeback_shift.sdc \
	    openroad -no_init -exit flow/common/check_placed.tcl

# The picture is of the final variant, the layout that is signed off.
hingeback_lp-image:
	IMAGE_ODB=$(HINGEBACK_LP_FINAL)/6_final.odb IMAGE_PNG=doc/hingeback_lp_routed.png IMAGE_RESOLUTION=3.0 \
	    xvfb-run -a openroad -no_init -exit flow/hingeback/image.tcl

# ============================================================================
# Seal ring and fill
# ============================================================================

# The flow's merged GDS gets the kit's seal ring, no-fill marks over the
# keep-out and the kit's TopMetal fill. Metal1 to Metal5, Activ and GatPoly
# are filled by the project's own tiled scripts. The kit's metal fill fits
# its fixed grid of squares into few of the narrow gaps between routed
# wires, so it left Metal2 at 34.5% of the die and 42 windows of 800 um
# under 25% in the core and over the empty keep-out. Its Activ fill runs for
# over half an hour on this die.
HINGEBACK_LP_KLAYOUT   = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
                      klayout -n sg13g2 -zz

# ============================================================================
# Final timing repair
# ============================================================================

# The last setup, hold, slew and antenna misses are repaired on the routed
# database in a flow variant of its own, final, against sign-off's
# extraction of the base variant at each corner. The variant is then
# reported, streamed, sealed and filled.
HINGEBACK_LP_FINAL        = build/hingeback_lp/results/ihp-sg13g2/hingeback/final
HINGEBACK_LP_BASE       = build/hingeback_lp/results/ihp-sg13g2/hingeback/base
HINGEBACK_LP_BASE_RC    = build/signoff/hingeback_lp_base_rc

# The wider fill cells carry more Activ. With the narrow ones alone, the
# 800 um density window beside the keep-out held 23% of Activ against 25%.
HINGEBACK_LP_FILL       = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# A net that sign-off's extraction of a stage's input finds open (run
# 087's routed base left one) is routed again by the functional round and
# by each clock balance pass, which read scripts/open_nets.py's list of
# that extraction. The hold rounds after the balance stage need a whole
# extraction.
#
# Functional setup, hold, slew and load and the add window come first,
# then hold in shift mode, each in a session of its own on sign-off's
# extraction of the base variant.
HINGEBACK_LP_FINAL_RUN    = $(HINGEBACK_LP_CHECK) \
                       FINAL_SLOW_SPEF=$(HINGEBACK_LP_BASE_RC)/parasitics/slow_1p08V_125C.spef \
                       FINAL_FAST_SPEF=$(HINGEBACK_LP_BASE_RC)/parasitics/fast_1p32V_m40C.spef \
                       FINAL_HOLD_MARGIN=0.03 \
                       DONT_USE_CELLS="$(HINGEBACK_LP_DONT_USE)" \
                       FASTROUTE_TCL=flow/common/fastroute.tcl MIN_ROUTING_LAYER=Metal2 \
                       MAX_ROUTING_LAYER=Metal5 FILL_CELLS="$(HINGEBACK_LP_FILL)"

# A clock pin whose slew at the typical corner, on sign-off's typical
# extraction, is over 130 ps has its driving buffer sized up
# (clock_slew.tcl), against sign-off's limit of 150 ps.
#
# Gated banks move the tree's arrivals, and release 1.0's final repair
# leaves setup misses whose capture register is clocked well ahead of its
# launch, and hold misses at the slow corner. One more session on the same
# extraction delays those clock pins and data pins (timing_skew.tcl) before
# the variant is reported, streamed and sealed.
.PHONY: hingeback_lp-final
hingeback_lp-final: hingeback_lp-finish
	signoff run signoff/hingeback_lp.toml -D variant=base --only parasitics,slack --out $(HINGEBACK_LP_BASE_RC) || true
	mkdir -p $(HINGEBACK_LP_FINAL) build/hingeback_lp/logs/ihp-sg13g2/hingeback/final \
	    build/hingeback_lp/reports/ihp-sg13g2/hingeback/final
	awk -F'\t' 'FNR == NR { if ($$1 == "slack" && $$3 == "output setup" && $$6 ~ /^add_/) setup[$$6] = $$5; next } \
	    $$1 == "slack" && $$3 == "output hold" && ($$6 in setup) { print $$6, setup[$$6], $$5 }' \
	    $(HINGEBACK_LP_BASE_RC)/timing/func/slow_1p08V_125C/sta.tsv \
	    $(HINGEBACK_LP_BASE_RC)/timing/func/fast_1p32V_m40C/sta.tsv > $(HINGEBACK_LP_FINAL)/add_slack.txt
	test $$(wc -l < $(HINGEBACK_LP_FINAL)/add_slack.txt) -eq 10
	python3 scripts/open_nets.py $(HINGEBACK_LP_BASE_RC)/report.json > $(HINGEBACK_LP_FINAL)/open_nets_base.txt
	awk '/VIOLATED/ && $$1 !~ /^u_pad_.*\/pad$$/ { print $$1 }' \
	    $(HINGEBACK_LP_BASE_RC)/timing/func/slow_1p08V_125C/max_slew.rpt \
	    $(HINGEBACK_LP_BASE_RC)/timing/func/slow_1p08V_125C/max_capacitance.rpt | sort -u \
	    > $(HINGEBACK_LP_FINAL)/electrical.txt
	$(HINGEBACK_LP_FINAL_RUN) FINAL_MODE=func CHECK_SDC=constraints/hingeback_lp.sdc \
	    FINAL_ODB=$(HINGEBACK_LP_BASE)/6_1_fill.odb FINAL_OUT=$(HINGEBACK_LP_FINAL)/6_0_func.odb \
	    FINAL_ADD_SLACK=$(HINGEBACK_LP_FINAL)/add_slack.txt FINAL_ADD_SETUP=0.08 FINAL_ADD_HOLD=0.15 \
	    FINAL_SETUP_MARGIN=0.10 \
	    FINAL_ELECTRICAL=$(HINGEBACK_LP_FINAL)/electrical.txt FINAL_OPEN_NETS=$(HINGEBACK_LP_FINAL)/open_nets_base.txt \
	    FINAL_DRC=build/hingeback_lp/reports/ihp-sg13g2/hingeback/final/6_0_func_drc.rpt \
	    openroad -no_init -threads $(HINGEBACK_LP_CORES) -exit flow/hingeback/timing_final.tcl \
	    > build/hingeback_lp/logs/ihp-sg13g2/hingeback/final/6_0_func_final.log
	$(HINGEBACK_LP_FINAL_RUN) FINAL_MODE=shift CHECK_SDC=constraints/hingeback_shift.sdc \
	    FINAL_ODB=$(HINGEBACK_LP_FINAL)/6_0_func.odb FINAL_OUT=$(HINGEBACK_LP_FINAL)/6_0_shift.odb \
	    FINAL_DRC=build/hingeback_lp/reports/ihp-sg13g2/hingeback/final/5_route_drc.rpt \
	    openroad -no_init -threads $(HINGEBACK_LP_CORES) -exit flow/hingeback/timing_final.tcl \
	    > build/hingeback_lp/logs/ihp-sg13g2/hingeback/final/6_0_shift_final.log
	$(HINGEBACK_LP_FINAL_RUN) CHECK_SDC=constraints/hingeback_lp.sdc \
	    FINAL_ODB=$(HINGEBACK_LP_FINAL)/6_0_shift.odb FINAL_OUT=$(HINGEBACK_LP_FINAL)/6_0_loads.odb \
	    FINAL_DRC=build/hingeback_lp/reports/ihp-sg13g2/hingeback/final/6_0_loads_drc.rpt \
	    openroad -no_init -threads $(HINGEBACK_LP_CORES) -exit flow/hingeback/clock_loads.tcl \
	    > build/hingeback_lp/logs/ihp-sg13g2/hingeback/final/6_0_clock_loads.log
	$(MAKE) hingeback_lp-final-slew

# The final rounds from the clock slew stage on, which restart here when
# only that stage or a later one changed; they need the base variant's
# extraction and the clock loads stage's database.
.PHONY: hingeback_lp-final-slew
hingeback_lp-final-slew:
	test -f $(HINGEBACK_LP_FINAL)/6_0_loads.odb
	test -f $(HINGEBACK_LP_BASE_RC)/parasitics/typ_1p20V_25C.spef
	$(HINGEBACK_LP_FINAL_RUN) CHECK_SDC=constraints/hingeback_lp.sdc CHECK_TYP_LIBS="$(HINGEBACK_LP_TYP)" \
	    FINAL_TYP_SPEF=$(HINGEBACK_LP_BASE_RC)/parasitics/typ_1p20V_25C.spef CLOCK_PIN_SLEW=0.13 CLOCK_SLEW_BUFFER=sg13g2_buf_8 \
	    FINAL_ODB=$(HINGEBACK_LP_FINAL)/6_0_loads.odb FINAL_OUT=$(HINGEBACK_LP_FINAL)/6_0_slew.odb \
	    FINAL_DRC=build/hingeback_lp/reports/ihp-sg13g2/hingeback/final/6_0_slew_drc.rpt \
	    openroad -no_init -threads $(HINGEBACK_LP_CORES) -exit flow/hingeback_lp/clock_slew.tcl \
	    > build/hingeback_lp/logs/ihp-sg13g2/hingeback/final/6_0_clock_slew.log
	grep "^clock slew:" build/hingeback_lp/logs/ihp-sg13g2/hingeback/final/6_0_clock_slew.log | grep -v round
	$(MAKE) hingeback_lp-final-balance

# The final rounds from the clock balance stage on, which restart here when
# only that stage or a later one changed; they need the base variant's
# extraction and the clock slew stage's database.
#
# The skew budget is 0.5 ns between the earliest early arrival and the
# latest late one; the two differ by about 0.055 ns at the slow corner
# without derates (levels report, run 071). The balance stage aims at a
# window of 0.38 ns in late arrivals, leaving 0.065 ns for the routing of
# its cells, and the skew stage keeps its delays within 0.42 ns.
#
# The stage runs by default since run 078, where it brought the skew to
# 0.449 ns on core_clk and 0.429 ns on drop_clk. HINGEBACK_LP_BALANCE=0
# gives the final rounds of release 1.1 as signed off in runs 071 and 072:
# the skew stage then starts from the clock slew stage's database and
# keeps no window.
# The balance stage reads sign-off's slow extraction of the clock slew
# stage's database, whose buffers the base variant's extraction lacks, from
# a variant folder of its own.
HINGEBACK_LP_BALANCE       ?= 1
HINGEBACK_LP_SLEW_RC_DB     = build/hingeback_lp/results/ihp-sg13g2/hingeback/slew_rc
HINGEBACK_LP_SLEW_RC        = build/signoff/hingeback_lp_slew_rc
HINGEBACK_LP_BALANCE_WINDOW = 0.38
HINGEBACK_LP_SKEW_WINDOW    = 0.42
# The skew stage then reads sign-off's extraction of the balance stage's
# database, at the slow and fast corners, so that its hold repair sees the
# new clock arrivals (runs 074 and 075 read the base variant's and left
# fast hold misses).
HINGEBACK_LP_BALANCE_RC_DB  = build/hingeback_lp/results/ihp-sg13g2/hingeback/balance_rc
# The stage runs three times: each later pass reads sign-off's extraction
# of the one before's database and delays the sinks that it left early, as
# its estimates missed by up to 0.09 ns (run 077). After two passes the
# skew was 0.500 ns on core_clk (run 084, before its slices' clock slew
# was mended), with the earliest sinks 0.05 ns under the second pass's
# estimate; the third pass planned 9 chains on that database.
HINGEBACK_LP_BALANCE1_RC_DB = build/hingeback_lp/results/ihp-sg13g2/hingeback/balance1_rc
HINGEBACK_LP_BALANCE1_RC    = build/signoff/hingeback_lp_balance1_rc
HINGEBACK_LP_BALANCE2_RC_DB = build/hingeback_lp/results/ihp-sg13g2/hingeback/balance2_rc
HINGEBACK_LP_BALANCE2_RC    = build/signoff/hingeback_lp_balance2_rc
HINGEBACK_LP_BALANCE_RC     = build/signoff/hingeback_lp_balance_rc
ifeq ($(HINGEBACK_LP_BALANCE),1)
HINGEBACK_LP_SKEW_FROM      = $(HINGEBACK_LP_FINAL)/6_0_balshift.odb
HINGEBACK_LP_SKEW_KEEP      = CLOCK_SKEW_WINDOW=$(HINGEBACK_LP_SKEW_WINDOW) \
                              FINAL_SLOW_SPEF=$(HINGEBACK_LP_BALANCE_RC)/parasitics/slow_1p08V_125C.spef \
                              FINAL_FAST_SPEF=$(HINGEBACK_LP_BALANCE_RC)/parasitics/fast_1p32V_m40C.spef
else
HINGEBACK_LP_SKEW_FROM      = $(HINGEBACK_LP_FINAL)/6_0_slew.odb
HINGEBACK_LP_SKEW_KEEP      =
endif

.PHONY: hingeback_lp-final-balance
hingeback_lp-final-balance:
	test -f $(HINGEBACK_LP_FINAL)/6_0_slew.odb
	test -f $(HINGEBACK_LP_BASE_RC)/parasitics/slow_1p08V_125C.spef
ifeq ($(HINGEBACK_LP_BALANCE),1)
	mkdir -p $(HINGEBACK_LP_SLEW_RC_DB)
	cp $(HINGEBACK_LP_FINAL)/6_0_slew.odb $(HINGEBACK_LP_SLEW_RC_DB)/6_final.odb
	signoff run signoff/hingeback_lp.toml -D variant=slew_rc --only parasitics --out $(HINGEBACK_LP_SLEW_RC) || true
	test -s $(HINGEBACK_LP_SLEW_RC)/parasitics/slow_1p08V_125C.spef
	python3 scripts/open_nets.py $(HINGEBACK_LP_SLEW_RC)/report.json > $(HINGEBACK_LP_FINAL)/open_nets_slew.txt
	$(HINGEBACK_LP_FINAL_RUN) CHECK_SDC=constraints/hingeback_lp.sdc \
	    FINAL_SLOW_SPEF=$(HINGEBACK_LP_SLEW_RC)/parasitics/slow_1p08V_125C.spef \
	    FINAL_OPEN_NETS=$(HINGEBACK_LP_FINAL)/open_nets_slew.txt \
	    CLOCK_BALANCE_WINDOW=$(HINGEBACK_LP_BALANCE_WINDOW) CLOCK_BALANCE_MARGIN=0.10 \
	    FINAL_ODB=$(HINGEBACK_LP_FINAL)/6_0_slew.odb FINAL_OUT=$(HINGEBACK_LP_FINAL)/6_0_balance1.odb \
	    FINAL_DRC=build/hingeback_lp/reports/ihp-sg13g2/hingeback/final/6_0_balance1_drc.rpt \
	    openroad -no_init -threads $(HINGEBACK_LP_CORES) -exit flow/hingeback_lp/clock_balance.tcl \
	    > build/hingeback_lp/logs/ihp-sg13g2/hingeback/final/6_0_clock_balance1.log
	grep "^clock balance:" build/hingeback_lp/logs/ihp-sg13g2/hingeback/final/6_0_clock_balance1.log | grep -v "plan "
	mkdir -p $(HINGEBACK_LP_BALANCE1_RC_DB)
	cp $(HINGEBACK_LP_FINAL)/6_0_balance1.odb $(HINGEBACK_LP_BALANCE1_RC_DB)/6_final.odb
	signoff run signoff/hingeback_lp.toml -D variant=balance1_rc --only parasitics --out $(HINGEBACK_LP_BALANCE1_RC) || true
	test -s $(HINGEBACK_LP_BALANCE1_RC)/parasitics/slow_1p08V_125C.spef
	python3 scripts/open_nets.py $(HINGEBACK_LP_BALANCE1_RC)/report.json > $(HINGEBACK_LP_FINAL)/open_nets_balance1.txt
	$(HINGEBACK_LP_FINAL_RUN) CHECK_SDC=constraints/hingeback_lp.sdc \
	    FINAL_SLOW_SPEF=$(HINGEBACK_LP_BALANCE1_RC)/parasitics/slow_1p08V_125C.spef \
	    FINAL_OPEN_NETS=$(HINGEBACK_LP_FINAL)/open_nets_balance1.txt \
	    CLOCK_BALANCE_WINDOW=$(HINGEBACK_LP_BALANCE_WINDOW) CLOCK_BALANCE_MARGIN=0.10 CLOCK_BALANCE_PREFIX=clock_balance2 \
	    FINAL_ODB=$(HINGEBACK_LP_FINAL)/6_0_balance1.odb FINAL_OUT=$(HINGEBACK_LP_FINAL)/6_0_balance2.odb \
	    FINAL_DRC=build/hingeback_lp/reports/ihp-sg13g2/hingeback/final/6_0_balance2_drc.rpt \
	    openroad -no_init -threads $(HINGEBACK_LP_CORES) -exit flow/hingeback_lp/clock_balance.tcl \
	    > build/hingeback_lp/logs/ihp-sg13g2/hingeback/final/6_0_clock_balance2.log
	grep "^clock balance:" build/hingeback_lp/logs/ihp-sg13g2/hingeback/final/6_0_clock_balance2.log | grep -v "plan "
	mkdir -p $(HINGEBACK_LP_BALANCE2_RC_DB)
	cp $(HINGEBACK_LP_FINAL)/6_0_balance2.odb $(HINGEBACK_LP_BALANCE2_RC_DB)/6_final.odb
	signoff run signoff/hingeback_lp.toml -D variant=balance2_rc --only parasitics --out $(HINGEBACK_LP_BALANCE2_RC) || true
	test -s $(HINGEBACK_LP_BALANCE2_RC)/parasitics/slow_1p08V_125C.spef
	python3 scripts/open_nets.py $(HINGEBACK_LP_BALANCE2_RC)/report.json > $(HINGEBACK_LP_FINAL)/open_nets_balance2.txt
	$(HINGEBACK_LP_FINAL_RUN) CHECK_SDC=constraints/hingeback_lp.sdc \
	    FINAL_SLOW_SPEF=$(HINGEBACK_LP_BALANCE2_RC)/parasitics/slow_1p08V_125C.spef \
	    FINAL_OPEN_NETS=$(HINGEBACK_LP_FINAL)/open_nets_balance2.txt \
	    CLOCK_BALANCE_WINDOW=$(HINGEBACK_LP_BALANCE_WINDOW) CLOCK_BALANCE_MARGIN=0.10 CLOCK_BALANCE_PREFIX=clock_balance3 \
	    FINAL_ODB=$(HINGEBACK_LP_FINAL)/6_0_balance2.odb FINAL_OUT=$(HINGEBACK_LP_FINAL)/6_0_balance.odb \
	    FINAL_DRC=build/hingeback_lp/reports/ihp-sg13g2/hingeback/final/6_0_balance_drc.rpt \
	    openroad -no_init -threads $(HINGEBACK_LP_CORES) -exit flow/hingeback_lp/clock_balance.tcl \
	    > build/hingeback_lp/logs/ihp-sg13g2/hingeback/final/6_0_clock_balance.log
	grep "^clock balance:" build/hingeback_lp/logs/ihp-sg13g2/hingeback/final/6_0_clock_balance.log | grep -v "plan "
	mkdir -p $(HINGEBACK_LP_BALANCE_RC_DB)
	cp $(HINGEBACK_LP_FINAL)/6_0_balance.odb $(HINGEBACK_LP_BALANCE_RC_DB)/6_final.odb
	signoff run signoff/hingeback_lp.toml -D variant=balance_rc --only parasitics --out $(HINGEBACK_LP_BALANCE_RC) || true
	test -s $(HINGEBACK_LP_BALANCE_RC)/parasitics/slow_1p08V_125C.spef
	test -s $(HINGEBACK_LP_BALANCE_RC)/parasitics/fast_1p32V_m40C.spef
	python3 scripts/open_nets.py $(HINGEBACK_LP_BALANCE_RC)/report.json > $(HINGEBACK_LP_FINAL)/open_nets_balance.txt
	test ! -s $(HINGEBACK_LP_FINAL)/open_nets_balance.txt
endif
	$(MAKE) hingeback_lp-final-skew

# The final rounds from the skew stage on, which restart here when only
# that stage or a later one changed.
#
# After the balance stage, hold in shift mode is repaired first, at the
# slow and fast corners, by the same script without its clock pin delays
# (SKEW_HOLD_ONLY=1): in shift the drop_clk tree hangs on core_clk, and
# the balance stage's delays on drop_clk branches left paths from core_clk
# registers to drop_clk ones short of hold (run 077, 65 ends at the slow
# corner). The functional skew stage then judges last.
.PHONY: hingeback_lp-final-skew
hingeback_lp-final-skew:
ifeq ($(HINGEBACK_LP_BALANCE),1)
	test -f $(HINGEBACK_LP_FINAL)/6_0_balance.odb
	$(HINGEBACK_LP_FINAL_RUN) CHECK_SDC=constraints/hingeback_shift.sdc SKEW_HOLD_ONLY=1 SKEW_PREFIX=shift \
	    FINAL_SLOW_SPEF=$(HINGEBACK_LP_BALANCE_RC)/parasitics/slow_1p08V_125C.spef \
	    FINAL_FAST_SPEF=$(HINGEBACK_LP_BALANCE_RC)/parasitics/fast_1p32V_m40C.spef \
	    FINAL_ODB=$(HINGEBACK_LP_FINAL)/6_0_balance.odb FINAL_OUT=$(HINGEBACK_LP_FINAL)/6_0_balshift.odb \
	    FINAL_DRC=build/hingeback_lp/reports/ihp-sg13g2/hingeback/final/6_0_balshift_drc.rpt \
	    openroad -no_init -threads $(HINGEBACK_LP_CORES) -exit flow/hingeback_lp/timing_skew.tcl \
	    > build/hingeback_lp/logs/ihp-sg13g2/hingeback/final/6_0_shift_hold.log
	grep -E "^(before|hold round|timing_skew)" build/hingeback_lp/logs/ihp-sg13g2/hingeback/final/6_0_shift_hold.log
endif
	test -f $(HINGEBACK_LP_SKEW_FROM)
	$(HINGEBACK_LP_FINAL_RUN) CHECK_SDC=constraints/hingeback_lp.sdc $(HINGEBACK_LP_SKEW_KEEP) \
	    FINAL_ODB=$(HINGEBACK_LP_SKEW_FROM) FINAL_OUT=$(HINGEBACK_LP_FINAL)/6_1_fill.odb \
	    FINAL_DRC=build/hingeback_lp/reports/ihp-sg13g2/hingeback/final/6_0_skew_drc.rpt \
	    openroad -no_init -threads $(HINGEBACK_LP_CORES) -exit flow/hingeback_lp/timing_skew.tcl \
	    > build/hingeback_lp/logs/ihp-sg13g2/hingeback/final/6_0_skew.log
	grep -E "^(before|after|skew round|hold round|timing_skew)" build/hingeback_lp/logs/ihp-sg13g2/hingeback/final/6_0_skew.log
	cp $(HINGEBACK_LP_BASE)/6_1_fill.sdc $(HINGEBACK_LP_FINAL)/
	$(HINGEBACK_LP_FLOW) FLOW_VARIANT=final do-6_report do-gds
	cp $(HINGEBACK_LP_BASE)/6_final.sdc $(HINGEBACK_LP_FINAL)/
	$(MAKE) hingeback_lp-seal HINGEBACK_LP_VARIANT=final
	$(MAKE) hingeback_lp-add-trim

# An add output whose delay chain needs more than the add window's one-cell
# step loses whole delay cells on sign-off's own slack of the final
# variant (add_trim.tcl), and the variant is reported, streamed and sealed
# again.
HINGEBACK_LP_FINAL_RC = build/signoff/hingeback_lp_final_rc

.PHONY: hingeback_lp-add-trim
hingeback_lp-add-trim:
	signoff run signoff/hingeback_lp.toml --only parasitics,slack --out $(HINGEBACK_LP_FINAL_RC) || true
	$(HINGEBACK_LP_FINAL_RUN) \
	    TRIM_SLOW_TABLE=$(HINGEBACK_LP_FINAL_RC)/timing/func/slow_1p08V_125C/sta.tsv \
	    TRIM_FAST_TABLE=$(HINGEBACK_LP_FINAL_RC)/timing/func/fast_1p32V_m40C/sta.tsv \
	    FINAL_ODB=$(HINGEBACK_LP_FINAL)/6_final.odb FINAL_OUT=$(HINGEBACK_LP_FINAL)/6_0_trim.odb \
	    FINAL_DRC=build/hingeback_lp/reports/ihp-sg13g2/hingeback/final/6_0_trim_drc.rpt \
	    openroad -no_init -threads $(HINGEBACK_LP_CORES) -exit flow/hingeback_lp/add_trim.tcl \
	    > build/hingeback_lp/logs/ihp-sg13g2/hingeback/final/6_0_add_trim.log
	grep "^add_trim:" build/hingeback_lp/logs/ihp-sg13g2/hingeback/final/6_0_add_trim.log
	$(MAKE) hingeback_lp-final-diodes

# The last stage puts a diode again beside each block input and each gate
# that a slice drives whose diode the final rounds left on another net
# (final_diodes.tcl), and the variant is reported, streamed and sealed.
.PHONY: hingeback_lp-final-diodes
hingeback_lp-final-diodes:
	test -f $(HINGEBACK_LP_FINAL)/6_0_trim.odb
	$(HINGEBACK_LP_FINAL_RUN) LP_DIR=flow/hingeback_lp \
	    FINAL_ODB=$(HINGEBACK_LP_FINAL)/6_0_trim.odb FINAL_OUT=$(HINGEBACK_LP_FINAL)/6_1_fill.odb \
	    FINAL_DRC=build/hingeback_lp/reports/ihp-sg13g2/hingeback/final/6_0_diodes_drc.rpt \
	    openroad -no_init -threads $(HINGEBACK_LP_CORES) -exit flow/hingeback_lp/final_diodes.tcl \
	    > build/hingeback_lp/logs/ihp-sg13g2/hingeback/final/6_0_final_diodes.log
	grep "^final diodes:" build/hingeback_lp/logs/ihp-sg13g2/hingeback/final/6_0_final_diodes.log
	$(HINGEBACK_LP_FLOW) FLOW_VARIANT=final do-6_report do-gds
	cp $(HINGEBACK_LP_BASE)/6_final.sdc $(HINGEBACK_LP_FINAL)/
	$(MAKE) hingeback_lp-seal HINGEBACK_LP_VARIANT=final

# A variant made on the routed database (timing_final.tcl) has no
# earlier stages, so it is sealed and filled with hingeback_lp-seal alone.
.PHONY: hingeback_lp-gds hingeback_lp-seal
hingeback_lp-gds: hingeback_lp-finish
	if [ ! -f $(HINGEBACK_LP_RESULTS)/6_2_sealed.gds ] || \
	   [ $(HINGEBACK_LP_RESULTS)/6_1_merged.gds -nt $(HINGEBACK_LP_RESULTS)/6_2_sealed.gds ]; then \
	    $(MAKE) hingeback_lp-seal || exit 1; \
	fi

hingeback_lp-seal:
	LAYOUT_ODB=$(HINGEBACK_LP_RESULTS)/6_final.odb openroad -no_init -exit \
	    flow/hingeback/layout_boxes.tcl > $(HINGEBACK_LP_RESULTS)/layout_boxes.txt
	$(HINGEBACK_LP_KLAYOUT) -r $(IHP_KLAYOUT_SCRIPTS)/sealring.py \
	    -rd width=$$(awk '/^DIE/ {print $$2}' $(HINGEBACK_LP_RESULTS)/layout_boxes.txt) \
	    -rd height=$$(awk '/^DIE/ {print $$3}' $(HINGEBACK_LP_RESULTS)/layout_boxes.txt) \
	    -rd input=$(HINGEBACK_LP_RESULTS)/6_1_merged.gds -rd output=$(HINGEBACK_LP_RESULTS)/6_2_sealed.gds
	$(HINGEBACK_LP_KLAYOUT) -r flow/hingeback/keepout.py \
	    -rd box="$$(awk '/^KEEPOUT/ {print $$2, $$3, $$4, $$5}' $(HINGEBACK_LP_RESULTS)/layout_boxes.txt)" \
	    -rd input_file=$(HINGEBACK_LP_RESULTS)/6_2_sealed.gds -rd output_file=$(HINGEBACK_LP_RESULTS)/6_3_keepout.gds
	$(HINGEBACK_LP_KLAYOUT) -r $(IHP_KLAYOUT_SCRIPTS)/filler.py -rd no_activ -rd no_metal \
	    -rd output_file=$(HINGEBACK_LP_RESULTS)/6_4_top_fill.gds $(HINGEBACK_LP_RESULTS)/6_3_keepout.gds
	$(HINGEBACK_LP_KLAYOUT) -r flow/hingeback/fill_metal.py \
	    -rd die="$$(awk '/^DIE/ {print $$2, $$3}' $(HINGEBACK_LP_RESULTS)/layout_boxes.txt)" \
	    -rd keepout="$$(awk '/^KEEPOUT/ {print $$2, $$3, $$4, $$5}' $(HINGEBACK_LP_RESULTS)/layout_boxes.txt)" \
	    -rd input_file=$(HINGEBACK_LP_RESULTS)/6_4_top_fill.gds -rd output_file=$(HINGEBACK_LP_RESULTS)/6_4_metal_fill.gds
	$(HINGEBACK_LP_KLAYOUT) -r flow/hingeback/fill_activ.py \
	    -rd input_file=$(HINGEBACK_LP_RESULTS)/6_4_metal_fill.gds -rd output_file=$(HINGEBACK_LP_RESULTS)/6_final.gds

# ============================================================================
# Sign-off
# ============================================================================

# The whole run of the frozen chip records its figures in runs/signoff.csv.
# The -run target judges what is built, without remaking it.
HINGEBACK_LP_SIGNOFF_RUN = build/signoff/hingeback_lp

.PHONY: hingeback_lp-signoff hingeback_lp-signoff-run
hingeback_lp-signoff: hingeback_lp-final
	$(MAKE) hingeback_lp-signoff-run

hingeback_lp-signoff-run:
	signoff run signoff/hingeback_lp.toml --record -j $(SIGNOFF_JOBS) --out $(HINGEBACK_LP_SIGNOFF_RUN)

.PHONY: hingeback_lp-release-run
hingeback_lp-release-run:
	signoff run signoff/hingeback_lp.toml --release -j $(SIGNOFF_JOBS) --out $(HINGEBACK_LP_SIGNOFF_RUN)
