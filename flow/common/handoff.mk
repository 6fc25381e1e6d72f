# ----------------------------------------------------------------------------
# handoff.mk
# Hand-off views and reports of both chips and the slice
# ----------------------------------------------------------------------------

HANDOFF_DIR         ?= build/handoff
HANDOFF_WORK        ?= $(HANDOFF_DIR)/work
HANDOFF_THREADS     ?= 2

HANDOFF_FROZEN      ?= build/hingeback/results/ihp-sg13g2/hingeback/final
HANDOFF_FROZEN_RUN  ?= build/signoff/hingeback_final
HANDOFF_ECO         ?= build/hingeback/results/ihp-sg13g2/hingeback/eco
HANDOFF_ECO_RUN     ?= build/signoff/hingeback_eco
HANDOFF_SLICE       ?= build/hb_chan/results/ihp-sg13g2/hb_chan/base
HANDOFF_SLICE_RUN   ?= build/signoff/hb_chan

# The slice views that the top is timed with, as sign-off reads them
HANDOFF_SLICE_VIEWS ?= build/hingeback/slice

HANDOFF_CORNERS      = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES        = func shift
HANDOFF_SUPPLIES     = VDD VSS
HANDOFF_REPORTS      = setup.rpt hold.rpt max_slew.rpt max_capacitance.rpt max_fanout.rpt \
                       min_pulse_width.rpt

# ============================================================================
# Libraries of each corner
# ============================================================================

HANDOFF_KIT_CELLS    = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
HANDOFF_KIT_IO       = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
HANDOFF_KIT_SRAM     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
HANDOFF_SRAM_2P      = $(HANDOFF_KIT_SRAM)/RM_IHPSG13_2P_256x16_c2_bm_bist
HANDOFF_SRAM_1P      = $(HANDOFF_KIT_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist

HANDOFF_SLICE_LIBS_slow_1p08V_125C = $(HANDOFF_KIT_CELLS)/sg13g2_stdcell_slow_1p08V_125C.lib
HANDOFF_SLICE_LIBS_typ_1p20V_25C   = $(HANDOFF_KIT_CELLS)/sg13g2_stdcell_typ_1p20V_25C.lib
HANDOFF_SLICE_LIBS_fast_1p32V_m40C = $(HANDOFF_KIT_CELLS)/sg13g2_stdcell_fast_1p32V_m40C.lib

# The kit's SRAMs have no -40 C view, so the fast corner takes their -55 C one.
HANDOFF_TOP_LIBS_slow_1p08V_125C   = $(HANDOFF_SLICE_LIBS_slow_1p08V_125C) \
                                     $(HANDOFF_KIT_IO)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                                     $(HANDOFF_SRAM_2P)_slow_1p08V_125C.lib \
                                     $(HANDOFF_SRAM_1P)_slow_1p08V_125C.lib \
                                     $(HANDOFF_SLICE_VIEWS)/hb_chan_slow.lib
HANDOFF_TOP_LIBS_typ_1p20V_25C     = $(HANDOFF_SLICE_LIBS_typ_1p20V_25C) \
                                     $(HANDOFF_KIT_IO)/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                                     $(HANDOFF_SRAM_2P)_typ_1p20V_25C.lib \
                                     $(HANDOFF_SRAM_1P)_typ_1p20V_25C.lib \
                                     $(HANDOFF_SLICE_VIEWS)/hb_chan_typ.lib
HANDOFF_TOP_LIBS_fast_1p32V_m40C   = $(HANDOFF_SLICE_LIBS_fast_1p32V_m40C) \
                                     $(HANDOFF_KIT_IO)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                                     $(HANDOFF_SRAM_2P)_fast_1p32V_m55C.lib \
                                     $(HANDOFF_SRAM_1P)_fast_1p32V_m55C.lib \
                                     $(HANDOFF_SLICE_VIEWS)/hb_chan_fast.lib

# ============================================================================
# Sessions
# ============================================================================

# One corner is loaded in each session. The slice's constraints source
# sign-off's helper, which picks the reference register of each port budget
# from the built tree, so the written SDC holds that register by name.
define handoff_views_tcl
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# A clock whose port or pin was not found turns virtual without an error.
if {![llength [all_clocks]]} {
    error "$::env(HANDOFF_SDC) defines no clock"
}
foreach clock [all_clocks] {
    if {![llength [get_property $clock sources]]} {
        error "clock [get_name $clock] of $::env(HANDOFF_SDC) has no source in the design"
    }
}

if {[info exists ::env(HANDOFF_SDC_OUT)]} {
    write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC_OUT)
}

# Netlists and abstract
if {[info exists ::env(HANDOFF_NETLIST)]} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals 0
            foreach term [$master getMTerms] {
                if {[$term getSigType] ni {POWER GROUND}} {
                    incr signals
                }
            }
            if {!$signals} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST).v
    write_verilog -include_pwr_gnd -remove_cells $physical $::env(HANDOFF_NETLIST).pg.v
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}

# Port budgets at the pins
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend ports $port
    }
}

set report $::env(HANDOFF_PORTS)
set handle [open $report w]
puts $handle "Port budgets of $::env(HANDOFF_DESIGN), mode $::env(HANDOFF_MODE),\
    corner $::env(HANDOFF_CORNER), slack in ns, - for no constrained path"
puts $handle ""
puts $handle [format "%-18s %-9s %9s %9s" port direction setup hold]
foreach port $ports {
    set key [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set row [list [get_full_name $port] [get_property $port direction]]
    foreach side {max min} {
        set paths [find_timing_paths $key $port -path_delay $side]
        if {[llength $paths]} {
            lappend row [format %.3f [get_property [lindex $paths 0] slack]]
        } else {
            lappend row -
        }
    }
    puts $handle [format "%-18s %-9s %9s %9s" {*}$row]
}
puts $handle ""
close $handle

foreach port $ports {
    set key [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    report_checks $key $port -path_delay min_max -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 >> $report
}
endef

# write_timing_model folds a clock port's driving cell into every arc, and
# the reader then counts it again behind its own tree. The model is
# therefore written against the hand-off SDC without those driving cells,
# in a session of its own for each corner.
define handoff_model_tcl
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

write_timing_model -cell_name $::env(HANDOFF_DESIGN) $::env(HANDOFF_MODEL)
endef

# ============================================================================
# Levels
# ============================================================================

handoff-frozen: LEVEL         = frozen
handoff-frozen: LEVEL_RESULTS = $(HANDOFF_FROZEN)
handoff-frozen: LEVEL_RUN     = $(HANDOFF_FROZEN_RUN)
handoff-eco:    LEVEL         = eco
handoff-eco:    LEVEL_RESULTS = $(HANDOFF_ECO)
handoff-eco:    LEVEL_RUN     = $(HANDOFF_ECO_RUN)
handoff-slice:  LEVEL         = slice
handoff-slice:  LEVEL_RESULTS = $(HANDOFF_SLICE)
handoff-slice:  LEVEL_RUN     = $(HANDOFF_SLICE_RUN)

handoff-frozen handoff-eco: LEVEL_DESIGN    = hingeback
handoff-frozen handoff-eco: LEVEL_LIBS      = TOP
handoff-frozen handoff-eco: LEVEL_SDC_func  = constraints/hingeback.sdc
handoff-frozen handoff-eco: LEVEL_SDC_shift = constraints/hingeback_shift.sdc
handoff-slice:              LEVEL_DESIGN    = hb_chan
handoff-slice:              LEVEL_LIBS      = SLICE
handoff-slice:              LEVEL_SDC_func  = constraints/hb_chan.sdc
handoff-slice:              LEVEL_SDC_shift = constraints/hb_chan_shift.sdc

# Release 1.1: the revision's top and slice, timed with its own slice views
handoff-lp:       LEVEL               = lp
handoff-lp:       LEVEL_RESULTS       = build/hingeback_lp/results/ihp-sg13g2/hingeback/final
handoff-lp:       LEVEL_RUN           = build/signoff/hingeback_lp
handoff-lp:       HANDOFF_SLICE_VIEWS = build/hingeback_lp/slice
handoff-lp:       LEVEL_DESIGN        = hingeback
handoff-lp:       LEVEL_LIBS          = TOP
handoff-lp:       LEVEL_SDC_func      = constraints/hingeback_lp.sdc
handoff-lp:       LEVEL_SDC_shift     = constraints/hingeback_shift.sdc
handoff-slice-lp: LEVEL               = slice_lp
handoff-slice-lp: LEVEL_RESULTS       = build/hb_chan_lp/results/ihp-sg13g2/hb_chan/base
handoff-slice-lp: LEVEL_RUN           = build/signoff/hb_chan_lp
handoff-slice-lp: LEVEL_DESIGN        = hb_chan
handoff-slice-lp: LEVEL_LIBS          = SLICE
handoff-slice-lp: LEVEL_SDC_func      = constraints/hb_chan.sdc
handoff-slice-lp: LEVEL_SDC_shift     = constraints/hb_chan_shift.sdc

HANDOFF_LEVELS = handoff-frozen handoff-eco handoff-slice handoff-lp handoff-slice-lp

$(HANDOFF_LEVELS): LEVEL_OUT  = $(HANDOFF_DIR)/$(LEVEL)
$(HANDOFF_LEVELS): LEVEL_LOGS = $(HANDOFF_WORK)/$(LEVEL)
$(HANDOFF_LEVELS): LEVEL_SDC  = $(LEVEL_OUT)/sdc/$(LEVEL_DESIGN)
$(HANDOFF_LEVELS): LEVEL_INPUTS = \
    $(LEVEL_RESULTS)/6_final.odb $(LEVEL_RESULTS)/6_final.gds $(LEVEL_RUN)/report.json \
    $(LEVEL_SDC_func) $(LEVEL_SDC_shift) flow/hb_chan/views_sdc.tcl \
    $(sort $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_$(LEVEL_LIBS)_LIBS_$(corner)))) \
    $(foreach corner,$(HANDOFF_CORNERS),$(LEVEL_RUN)/parasitics/$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
        $(addprefix $(LEVEL_RUN)/timing/$(mode)/$(corner)/,$(HANDOFF_REPORTS)))) \
    $(foreach net,$(HANDOFF_SUPPLIES),$(LEVEL_RUN)/ir/$(net).log $(LEVEL_RUN)/ir/$(net).voltage.csv)
$(HANDOFF_LEVELS): export HANDOFF_VIEWS_TCL = $(value handoff_views_tcl)
$(HANDOFF_LEVELS): export HANDOFF_MODEL_TCL = $(value handoff_model_tcl)

# make handoff writes the current release's views, make handoff-1.0 release
# 1.0's three levels.
.PHONY: handoff handoff-1.0 $(HANDOFF_LEVELS)
handoff: handoff-lp handoff-slice-lp
handoff-1.0: handoff-frozen handoff-eco handoff-slice

$(HANDOFF_LEVELS):
# Inputs
	for file in $(LEVEL_INPUTS); do \
	    test -f $$file || { echo "handoff-$(LEVEL): missing input $$file" >&2; exit 1; }; \
	done

# A run folder of another database would hand over reports that do not
# belong to these views, so both files must be the ones it judged.
	for file in $(LEVEL_RESULTS)/6_final.odb $(LEVEL_RESULTS)/6_final.gds; do \
	    grep -q "\"$$(sha256sum < $$file | cut -c1-64)\"" $(LEVEL_RUN)/report.json || \
	        { echo "handoff-$(LEVEL): $$file is not the file judged in $(LEVEL_RUN)" >&2; exit 1; }; \
	done

# Output folders and session scripts
	rm -rf $(LEVEL_OUT) $(LEVEL_LOGS)
	mkdir -p $(addprefix $(LEVEL_OUT)/,gds lef lib netlist spef sdc ir signoff) $(LEVEL_LOGS) \
	    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(LEVEL_OUT)/timing/$(mode)/$(corner)))
	printf '%s\n' "$$HANDOFF_VIEWS_TCL" > $(LEVEL_LOGS)/views.tcl
	printf '%s\n' "$$HANDOFF_MODEL_TCL" > $(LEVEL_LOGS)/model.tcl

# SDC, netlists, LEF and port budgets. The SDC is written at the slow
# corner, and the other corners read it back in place of the project's.
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
	    HANDOFF_DESIGN=$(LEVEL_DESIGN) HANDOFF_MODE=$(mode) HANDOFF_CORNER=$(corner) \
	    HANDOFF_LIBS="$(HANDOFF_$(LEVEL_LIBS)_LIBS_$(corner))" HANDOFF_ODB=$(LEVEL_RESULTS)/6_final.odb \
	    HANDOFF_SPEF=$(LEVEL_RUN)/parasitics/$(corner).spef \
	    HANDOFF_PORTS=$(LEVEL_OUT)/timing/$(mode)/$(corner)/ports.rpt \
	    $(if $(filter $(firstword $(HANDOFF_CORNERS)),$(corner)),\
	        HANDOFF_SDC=$(LEVEL_SDC_$(mode)) HANDOFF_SDC_OUT=$(LEVEL_SDC)_$(mode).sdc,\
	        HANDOFF_SDC=$(LEVEL_SDC)_$(mode).sdc) \
	    $(if $(filter $(firstword $(HANDOFF_CORNERS))func,$(corner)$(mode)),\
	        HANDOFF_NETLIST=$(LEVEL_OUT)/netlist/$(LEVEL_DESIGN) HANDOFF_LEF=$(LEVEL_OUT)/lef/$(LEVEL_DESIGN).lef) \
	    openroad -no_init -threads $(HANDOFF_THREADS) -exit $(LEVEL_LOGS)/views.tcl \
	        > $(LEVEL_LOGS)/views_$(mode)_$(corner).log 2>&1 || exit 1;))

# Liberty, one session per corner
	tclsh flow/hb_chan/views_sdc.tcl $(LEVEL_SDC)_func.sdc $(LEVEL_LOGS)/model.sdc
	$(foreach corner,$(HANDOFF_CORNERS),\
	    HANDOFF_DESIGN=$(LEVEL_DESIGN) HANDOFF_LIBS="$(HANDOFF_$(LEVEL_LIBS)_LIBS_$(corner))" \
	    HANDOFF_ODB=$(LEVEL_RESULTS)/6_final.odb HANDOFF_SPEF=$(LEVEL_RUN)/parasitics/$(corner).spef \
	    HANDOFF_SDC=$(LEVEL_LOGS)/model.sdc HANDOFF_MODEL=$(LEVEL_OUT)/lib/$(LEVEL_DESIGN)_$(corner).lib \
	    openroad -no_init -threads $(HANDOFF_THREADS) -exit $(LEVEL_LOGS)/model.tcl \
	        > $(LEVEL_LOGS)/model_$(corner).log 2>&1 || exit 1;)

# Layout, parasitics and reports as signed off
	cp $(LEVEL_RESULTS)/6_final.gds $(LEVEL_OUT)/gds/$(LEVEL_DESIGN).gds
	cp $(LEVEL_RUN)/report.json $(LEVEL_OUT)/signoff/report.json
	$(foreach corner,$(HANDOFF_CORNERS),\
	    cp $(LEVEL_RUN)/parasitics/$(corner).spef $(LEVEL_OUT)/spef/$(LEVEL_DESIGN)_$(corner).spef || exit 1;)
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    cp $(addprefix $(LEVEL_RUN)/timing/$(mode)/$(corner)/,$(HANDOFF_REPORTS)) \
	        $(LEVEL_OUT)/timing/$(mode)/$(corner)/ || exit 1;))
	$(foreach net,$(HANDOFF_SUPPLIES),\
	    cp $(LEVEL_RUN)/ir/$(net).log $(LEVEL_OUT)/ir/$(net).rpt && \
	    cp $(LEVEL_RUN)/ir/$(net).voltage.csv $(LEVEL_OUT)/ir/ || exit 1;)

# Every file the sessions should have written
	for file in $(LEVEL_SDC)_func.sdc $(LEVEL_SDC)_shift.sdc $(LEVEL_OUT)/lef/$(LEVEL_DESIGN).lef \
	    $(LEVEL_OUT)/netlist/$(LEVEL_DESIGN).v $(LEVEL_OUT)/netlist/$(LEVEL_DESIGN).pg.v \
	    $(foreach corner,$(HANDOFF_CORNERS),$(LEVEL_OUT)/lib/$(LEVEL_DESIGN)_$(corner).lib) \
	    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(LEVEL_OUT)/timing/$(mode)/$(corner)/ports.rpt)); do \
	    test -s $$file || { echo "handoff-$(LEVEL): $$file was not written" >&2; exit 1; }; \
	done
	! grep -l '^ *source\b' $(LEVEL_SDC)_func.sdc $(LEVEL_SDC)_shift.sdc

# Manifest
	cd $(LEVEL_OUT) && { \
	    echo "# $(LEVEL_DESIGN), $(LEVEL) hand-off from $(LEVEL_RESULTS)"; \
	    echo "# commit $$(git -C $(CURDIR) rev-parse HEAD)$$(test -z "$$(git -C $(CURDIR) status --porcelain)" || echo ', tree dirty')"; \
	    echo "# sign-off $(LEVEL_RUN), verdict $$(grep -o -m1 '"verdict": *"[A-Z]*"' signoff/report.json | cut -d'"' -f4)"; \
	    for view in $(filter $(HANDOFF_SLICE_VIEWS)/%,$(LEVEL_INPUTS)); do \
	        echo "# timed with $$view, sha256 $$(cd $(CURDIR) && sha256sum < $$view | cut -c1-64)"; \
	    done; \
	    printf 'sha256\tbytes\tfile\n'; \
	    find . -type f ! -name manifest.tsv -printf '%P\n' | sort | while read -r file; do \
	        printf '%s\t%s\t%s\n' "$$(sha256sum < "$$file" | cut -c1-64)" "$$(stat -c %s "$$file")" "$$file"; \
	    done; \
	} > manifest.tsv
	@echo "handoff-$(LEVEL): $$(grep -c '^[0-9a-f]\{64\}' $(LEVEL_OUT)/manifest.tsv) files in $(LEVEL_OUT)/manifest.tsv"

# ============================================================================
# Pad list and bond diagram
# ============================================================================

PAD_LIST_ODB        ?= $(HANDOFF_FROZEN)/6_final.odb
PAD_LIST_RST        ?= doc/pad_list.rst
PAD_LIST_PNG        ?= doc/bond_diagram.png

.PHONY: pad-list
pad-list:
	test -f $(PAD_LIST_ODB) || { echo "pad-list: missing input $(PAD_LIST_ODB)" >&2; exit 1; }
	openroad -python -no_splash scripts/pad_list.py $(PAD_LIST_ODB) $(PAD_LIST_RST) $(PAD_LIST_PNG)

# ============================================================================
# Excerpt for the run records
# ============================================================================

# The worst path of each mode at its binding corner and the IR reports,
# from build/handoff/LEVEL, written to runs/handoff/LEVEL_excerpt.txt
EXCERPT_LEVEL ?= eco
EXCERPT_FROM  ?= the ECO chip's whole sign-off run

.PHONY: handoff-excerpt
handoff-excerpt:
	test -d $(HANDOFF_DIR)/$(EXCERPT_LEVEL) || { echo "handoff-excerpt: no $(HANDOFF_DIR)/$(EXCERPT_LEVEL)" >&2; exit 1; }
	{ echo "# Excerpt of the hand-off reports of the $(EXCERPT_LEVEL) level (make handoff-$(EXCERPT_LEVEL), from"; \
	  echo "# $(EXCERPT_FROM)); generated by make handoff-excerpt, first lines of each report"; \
	  for part in func/slow_1p08V_125C/setup func/fast_1p32V_m40C/hold shift/slow_1p08V_125C/setup shift/fast_1p32V_m40C/hold; do \
	      file=$(HANDOFF_DIR)/$(EXCERPT_LEVEL)/timing/$$part.rpt; \
	      test -s $$file || { echo "handoff-excerpt: $$file is missing" >&2; exit 1; }; \
	      echo "## $$(dirname $$part | tr / ' ') $$(basename $$part).rpt"; \
	      grep -m1 '^Startpoint' $$file; grep -m1 '^Endpoint' $$file; grep -m1 'slack (' $$file || exit 1; \
	  done; \
	  for supply in $(HANDOFF_SUPPLIES); do \
	      echo "## $$supply.rpt"; cat $(HANDOFF_DIR)/$(EXCERPT_LEVEL)/ir/$$supply.rpt || exit 1; \
	  done; } > runs/handoff/$(EXCERPT_LEVEL)_excerpt.txt.tmp
	mv runs/handoff/$(EXCERPT_LEVEL)_excerpt.txt.tmp runs/handoff/$(EXCERPT_LEVEL)_excerpt.txt

# Pad list and bond diagram of the revision's final database
.PHONY: pad-list-lp
pad-list-lp:
	$(MAKE) pad-list PAD_LIST_ODB=build/hingeback_lp/results/ihp-sg13g2/hingeback/final/6_final.odb \
	    PAD_LIST_RST=doc/pad_list_lp.rst PAD_LIST_PNG=doc/bond_diagram_lp.png
