# ----------------------------------------------------------------------------
# rules.mk
# Targets of the chip top hingeback
# ----------------------------------------------------------------------------

HINGEBACK_CONFIG  = flow/hingeback/config.mk
HINGEBACK_VARIANT = base
HINGEBACK_RESULTS = build/hingeback/results/ihp-sg13g2/hingeback/$(HINGEBACK_VARIANT)
HINGEBACK_SLICE   = build/hingeback/slice
HINGEBACK_CORES   = 8
HINGEBACK_FLOW    = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(HINGEBACK_CONFIG) \
                    SLICE_DIR=$(HINGEBACK_SLICE) NUM_CORES=$(HINGEBACK_CORES)

PLATFORM_LIBS     = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIBS         = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
HINGEBACK_SLOW    = $(PLATFORM_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(PLATFORM_LIBS)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                    $(SRAM_LIBS)/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib \
                    $(SRAM_LIBS)/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
                    $(HINGEBACK_SLICE)/hb_chan_slow.lib
HINGEBACK_FAST    = $(PLATFORM_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $(PLATFORM_LIBS)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                    $(SRAM_LIBS)/RM_IHPSG13_2P_256x16_c2_bm_bist_fast_1p32V_m55C.lib \
                    $(SRAM_LIBS)/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
                    $(HINGEBACK_SLICE)/hb_chan_fast.lib
HINGEBACK_CHECK   = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
                    CHECK_SLOW_LIBS="$(HINGEBACK_SLOW)" CHECK_FAST_LIBS="$(HINGEBACK_FAST)" \
                    CHECK_ODB=$(HINGEBACK_RESULTS)/3_place.odb

# ============================================================================
# Slice views
# ============================================================================

# The slice's own rules write its views from the routed database, one
# session for each corner. The top reads its own copy, in which the Liberty
# files lose the arcs that stall its timer.
HB_CHAN_RESULTS   = build/hb_chan/results/ihp-sg13g2/hb_chan/base

.PHONY: hingeback-slice-views
hingeback-slice-views: hb_chan-views
	mkdir -p $(HINGEBACK_SLICE)
	for file in hb_chan.lef 6_final.gds; do \
	    cmp -s $(HB_CHAN_RESULTS)/$$file $(HINGEBACK_SLICE)/$$file || \
	        cp $(HB_CHAN_RESULTS)/$$file $(HINGEBACK_SLICE)/$$file || exit 1; \
	done
	for corner in slow fast typ; do \
	    python3 flow/hingeback/slice_lib.py $(HB_CHAN_RESULTS)/hb_chan_$$corner.lib \
	        $(HINGEBACK_SLICE)/hb_chan_$$corner.lib.new || exit 1; \
	    cmp -s $(HINGEBACK_SLICE)/hb_chan_$$corner.lib.new $(HINGEBACK_SLICE)/hb_chan_$$corner.lib && \
	        rm $(HINGEBACK_SLICE)/hb_chan_$$corner.lib.new || \
	        mv $(HINGEBACK_SLICE)/hb_chan_$$corner.lib.new $(HINGEBACK_SLICE)/hb_chan_$$corner.lib; \
	done

# ============================================================================
# Flow stages
# ============================================================================

# Each stage names the one before it, so that the steps run outside the
# flow (the slice's views, the add window and shift hold) are never left
# out of a rebuild. The views are copied only when their content changes.
.PHONY: hingeback-synth hingeback-floorplan hingeback-place hingeback-cts
.PHONY: hingeback-grt hingeback-route hingeback-finish hingeback-clean
hingeback-synth: hingeback-slice-views
hingeback-floorplan: hingeback-synth
hingeback-place: hingeback-floorplan
hingeback-grt: hingeback-cts
hingeback-route: hingeback-grt
hingeback-finish: hingeback-route
hingeback-synth hingeback-floorplan hingeback-place hingeback-grt hingeback-route hingeback-finish:
	$(HINGEBACK_FLOW) $(patsubst hingeback-%,%,$@)

# The add bus gets its hold delay in a fast-corner session of its own, and
# the chains their shift-mode hold repair in another, before the tree's
# database goes on to global routing.
HINGEBACK_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*

# The two sessions run once for each new tree, which the stamp records.
HINGEBACK_TREE_DONE = $(HINGEBACK_RESULTS)/4_cts.post

hingeback-cts: hingeback-place
	$(HINGEBACK_FLOW) cts
	if [ ! -f $(HINGEBACK_TREE_DONE) ] || [ $(HINGEBACK_RESULTS)/4_1_cts.odb -nt $(HINGEBACK_TREE_DONE) ]; then \
	    $(HINGEBACK_CHECK) CHECK_LIBS="$(HINGEBACK_FAST)" CHECK_SDC=constraints/hingeback.sdc \
	        CHECK_ODB=$(HINGEBACK_RESULTS)/4_cts.odb CHECK_OUT=$(HINGEBACK_RESULTS)/4_cts_add.odb \
	        DONT_USE_CELLS="$(HINGEBACK_DONT_USE)" ADD_HOLD_MARGIN=0.12 \
	        openroad -no_init -threads $(HINGEBACK_CORES) -exit flow/hingeback/add_window.tcl \
	        > build/hingeback/4_add_window.log || exit 1; \
	    $(HINGEBACK_CHECK) CHECK_SDC=constraints/hingeback_shift.sdc \
	        CHECK_ODB=$(HINGEBACK_RESULTS)/4_cts_add.odb CHECK_OUT=$(HINGEBACK_RESULTS)/4_cts_shift.odb \
	        DONT_USE_CELLS="$(HINGEBACK_DONT_USE)" SHIFT_HOLD_MARGIN=0.10 \
	        openroad -no_init -threads $(HINGEBACK_CORES) -exit flow/hingeback/shift_hold.tcl \
	        > build/hingeback/4_shift_hold.log || exit 1; \
	    mv $(HINGEBACK_RESULTS)/4_cts_shift.odb $(HINGEBACK_RESULTS)/4_cts.odb; \
	    rm $(HINGEBACK_RESULTS)/4_cts_add.odb; \
	    touch $(HINGEBACK_TREE_DONE); \
	fi

hingeback-clean:
	$(HINGEBACK_FLOW) clean_all

place: hingeback-place

# ============================================================================
# Reports
# ============================================================================

.PHONY: hingeback-timing hingeback-corners hingeback-check hingeback-image

# The stock place stage repairs only slew and load, so setup and hold are
# read after the flow's repair_timing branch at placement (3_6).
hingeback-timing: hingeback-place
	$(HINGEBACK_FLOW) place_repair_timing
	$(HINGEBACK_CHECK) CHECK_ODB=$(HINGEBACK_RESULTS)/3_6_place_repair_timing.odb \
	    CHECK_SDC=constraints/hingeback.sdc \
	    openroad -no_init -exit flow/common/report_timing.tcl > build/hingeback/3_6_timing.rpt
	grep -A40 '^clock ' build/hingeback/3_6_timing.rpt

# Routed slack, one corner to a session, from the flow's extraction
hingeback-corners:
	for corner in slow fast; do \
	    $(HINGEBACK_CHECK) CHECK_CORNER=$$corner CHECK_ROLE=$$corner \
	        CHECK_LIBS="$$(if [ $$corner = slow ]; then echo $(HINGEBACK_SLOW); else echo $(HINGEBACK_FAST); fi)" \
	        CHECK_SDC=constraints/hingeback.sdc CHECK_ODB=$(HINGEBACK_RESULTS)/6_final.odb \
	        CHECK_SPEF=$(HINGEBACK_RESULTS)/6_final.spef \
	        openroad -no_init -threads $(HINGEBACK_CORES) -exit flow/hingeback/corner_timing.tcl \
	        > $(HINGEBACK_RESULTS)/6_final_$$corner.rpt || exit 1; \
	done
	grep -h -v STA-1062 $(HINGEBACK_RESULTS)/6_final_slow.rpt $(HINGEBACK_RESULTS)/6_final_fast.rpt | \
	    grep -A20 '^corner'

hingeback-check: hingeback-place
	$(HINGEBACK_CHECK) CHECK_SDC=constraints/hingeback.sdc \
	    openroad -no_init -exit flow/common/check_placed.tcl
	$(HINGEBACK_CHECK) CHECK_SDC=constraints/hingeback_shift.sdc \
	    openroad -no_init -exit flow/common/check_placed.tcl

# The picture is of the furthest stage, the finished layout.
hingeback-image: hingeback-finish
	IMAGE_ODB=$(HINGEBACK_RESULTS)/6_final.odb IMAGE_PNG=doc/hingeback_routed.png IMAGE_RESOLUTION=3.0 \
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
IHP_KLAYOUT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
HINGEBACK_KLAYOUT   = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
                      klayout -n sg13g2 -zz

# ============================================================================
# Final timing repair
# ============================================================================

# The last setup, hold, slew and antenna misses are repaired on the routed
# database in a flow variant of its own, final, against sign-off's
# extraction of the base variant at each corner. The variant is then
# reported, streamed, sealed and filled.
HINGEBACK_FINAL        = build/hingeback/results/ihp-sg13g2/hingeback/final
HINGEBACK_BASE       = build/hingeback/results/ihp-sg13g2/hingeback/base
HINGEBACK_BASE_RC    = build/signoff/hingeback_base_rc

# The wider fill cells carry more Activ. With the narrow ones alone, the
# 800 um density window beside the keep-out held 23% of Activ against 25%.
HINGEBACK_FILL       = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Functional setup, hold, slew and load and the add window come first,
# then hold in shift mode, each in a session of its own on sign-off's
# extraction of the base variant.
HINGEBACK_FINAL_RUN    = $(HINGEBACK_CHECK) \
                       FINAL_SLOW_SPEF=$(HINGEBACK_BASE_RC)/parasitics/slow_1p08V_125C.spef \
                       FINAL_FAST_SPEF=$(HINGEBACK_BASE_RC)/parasitics/fast_1p32V_m40C.spef \
                       FINAL_HOLD_MARGIN=0.03 \
                       DONT_USE_CELLS="$(HINGEBACK_DONT_USE)" \
                       FASTROUTE_TCL=flow/common/fastroute.tcl MIN_ROUTING_LAYER=Metal2 \
                       MAX_ROUTING_LAYER=Metal5 FILL_CELLS="$(HINGEBACK_FILL)"

.PHONY: hingeback-final
hingeback-final: hingeback-finish
	signoff run signoff/hingeback.toml -D variant=base --only parasitics,slack --out $(HINGEBACK_BASE_RC) || true
	mkdir -p $(HINGEBACK_FINAL) build/hingeback/logs/ihp-sg13g2/hingeback/final \
	    build/hingeback/reports/ihp-sg13g2/hingeback/final
	awk -F'\t' 'FNR == NR { if ($$1 == "slack" && $$3 == "output setup" && $$6 ~ /^add_/) setup[$$6] = $$5; next } \
	    $$1 == "slack" && $$3 == "output hold" && ($$6 in setup) { print $$6, setup[$$6], $$5 }' \
	    $(HINGEBACK_BASE_RC)/timing/func/slow_1p08V_125C/sta.tsv \
	    $(HINGEBACK_BASE_RC)/timing/func/fast_1p32V_m40C/sta.tsv > $(HINGEBACK_FINAL)/add_slack.txt
	test $$(wc -l < $(HINGEBACK_FINAL)/add_slack.txt) -eq 10
	awk '/VIOLATED/ && $$1 !~ /^u_pad_.*\/pad$$/ { print $$1 }' \
	    $(HINGEBACK_BASE_RC)/timing/func/slow_1p08V_125C/max_slew.rpt \
	    $(HINGEBACK_BASE_RC)/timing/func/slow_1p08V_125C/max_capacitance.rpt | sort -u \
	    > $(HINGEBACK_FINAL)/electrical.txt
	$(HINGEBACK_FINAL_RUN) FINAL_MODE=func CHECK_SDC=constraints/hingeback.sdc \
	    FINAL_ODB=$(HINGEBACK_BASE)/6_1_fill.odb FINAL_OUT=$(HINGEBACK_FINAL)/6_0_func.odb \
	    FINAL_ADD_SLACK=$(HINGEBACK_FINAL)/add_slack.txt FINAL_ADD_SETUP=0.08 FINAL_ADD_HOLD=0.15 \
	    FINAL_SETUP_MARGIN=0.10 \
	    FINAL_ELECTRICAL=$(HINGEBACK_FINAL)/electrical.txt \
	    FINAL_DRC=build/hingeback/reports/ihp-sg13g2/hingeback/final/6_0_func_drc.rpt \
	    openroad -no_init -threads $(HINGEBACK_CORES) -exit flow/hingeback/timing_final.tcl \
	    > build/hingeback/logs/ihp-sg13g2/hingeback/final/6_0_func_final.log
	$(HINGEBACK_FINAL_RUN) FINAL_MODE=shift CHECK_SDC=constraints/hingeback_shift.sdc \
	    FINAL_ODB=$(HINGEBACK_FINAL)/6_0_func.odb FINAL_OUT=$(HINGEBACK_FINAL)/6_0_shift.odb \
	    FINAL_DRC=build/hingeback/reports/ihp-sg13g2/hingeback/final/5_route_drc.rpt \
	    openroad -no_init -threads $(HINGEBACK_CORES) -exit flow/hingeback/timing_final.tcl \
	    > build/hingeback/logs/ihp-sg13g2/hingeback/final/6_0_shift_final.log
	$(HINGEBACK_FINAL_RUN) CHECK_SDC=constraints/hingeback.sdc \
	    FINAL_ODB=$(HINGEBACK_FINAL)/6_0_shift.odb FINAL_OUT=$(HINGEBACK_FINAL)/6_1_fill.odb \
	    FINAL_DRC=build/hingeback/reports/ihp-sg13g2/hingeback/final/6_0_loads_drc.rpt \
	    openroad -no_init -threads $(HINGEBACK_CORES) -exit flow/hingeback/clock_loads.tcl \
	    > build/hingeback/logs/ihp-sg13g2/hingeback/final/6_0_clock_loads.log
	cp $(HINGEBACK_BASE)/6_1_fill.sdc $(HINGEBACK_FINAL)/
	$(HINGEBACK_FLOW) FLOW_VARIANT=final do-6_report do-gds
	cp $(HINGEBACK_BASE)/6_final.sdc $(HINGEBACK_FINAL)/
	$(MAKE) hingeback-seal HINGEBACK_VARIANT=final

# A variant made on the routed database (timing_final.tcl) has no
# earlier stages, so it is sealed and filled with hingeback-seal alone.
.PHONY: hingeback-gds hingeback-seal
hingeback-gds: hingeback-finish
	if [ ! -f $(HINGEBACK_RESULTS)/6_2_sealed.gds ] || \
	   [ $(HINGEBACK_RESULTS)/6_1_merged.gds -nt $(HINGEBACK_RESULTS)/6_2_sealed.gds ]; then \
	    $(MAKE) hingeback-seal || exit 1; \
	fi

hingeback-seal:
	LAYOUT_ODB=$(HINGEBACK_RESULTS)/6_final.odb openroad -no_init -exit \
	    flow/hingeback/layout_boxes.tcl > $(HINGEBACK_RESULTS)/layout_boxes.txt
	$(HINGEBACK_KLAYOUT) -r $(IHP_KLAYOUT_SCRIPTS)/sealring.py \
	    -rd width=$$(awk '/^DIE/ {print $$2}' $(HINGEBACK_RESULTS)/layout_boxes.txt) \
	    -rd height=$$(awk '/^DIE/ {print $$3}' $(HINGEBACK_RESULTS)/layout_boxes.txt) \
	    -rd input=$(HINGEBACK_RESULTS)/6_1_merged.gds -rd output=$(HINGEBACK_RESULTS)/6_2_sealed.gds
	$(HINGEBACK_KLAYOUT) -r flow/hingeback/keepout.py \
	    -rd box="$$(awk '/^KEEPOUT/ {print $$2, $$3, $$4, $$5}' $(HINGEBACK_RESULTS)/layout_boxes.txt)" \
	    -rd input_file=$(HINGEBACK_RESULTS)/6_2_sealed.gds -rd output_file=$(HINGEBACK_RESULTS)/6_3_keepout.gds
	$(HINGEBACK_KLAYOUT) -r $(IHP_KLAYOUT_SCRIPTS)/filler.py -rd no_activ -rd no_metal \
	    -rd output_file=$(HINGEBACK_RESULTS)/6_4_top_fill.gds $(HINGEBACK_RESULTS)/6_3_keepout.gds
	$(HINGEBACK_KLAYOUT) -r flow/hingeback/fill_metal.py \
	    -rd die="$$(awk '/^DIE/ {print $$2, $$3}' $(HINGEBACK_RESULTS)/layout_boxes.txt)" \
	    -rd keepout="$$(awk '/^KEEPOUT/ {print $$2, $$3, $$4, $$5}' $(HINGEBACK_RESULTS)/layout_boxes.txt)" \
	    -rd input_file=$(HINGEBACK_RESULTS)/6_4_top_fill.gds -rd output_file=$(HINGEBACK_RESULTS)/6_4_metal_fill.gds
	$(HINGEBACK_KLAYOUT) -r flow/hingeback/fill_activ.py \
	    -rd input_file=$(HINGEBACK_RESULTS)/6_4_metal_fill.gds -rd output_file=$(HINGEBACK_RESULTS)/6_final.gds

# ============================================================================
# Sign-off
# ============================================================================

# The whole run of the frozen chip records its figures in runs/signoff.csv.
# The -run target judges what is built, without remaking it.
HINGEBACK_SIGNOFF_RUN = build/signoff/hingeback_final

.PHONY: hingeback-signoff hingeback-signoff-run
hingeback-signoff: hingeback-final
	$(MAKE) hingeback-signoff-run

hingeback-signoff-run:
	signoff run signoff/hingeback.toml --record -j $(SIGNOFF_JOBS) --out $(HINGEBACK_SIGNOFF_RUN)
