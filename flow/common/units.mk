# ----------------------------------------------------------------------------
# units.mk
# Unit table of the top from a hierarchical synthesis
# ----------------------------------------------------------------------------

UNITS_WORK   = build/units

# UNITS_LIB_FILES replaces the flow's Liberty list for a run at another
# corner. It is empty by default, so the table maps as the flow does.
UNITS_LIB_FILES ?=

.PHONY: unit-table
unit-table:
	mkdir -p $(UNITS_WORK)
	UNITS_WORK=$(UNITS_WORK) UNITS_LIB_FILES="$(UNITS_LIB_FILES)" \
	    yosys -q -l $(UNITS_WORK)/unit_table.log -c scripts/unit_table.tcl
