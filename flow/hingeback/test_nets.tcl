# ----------------------------------------------------------------------------
# test_nets.tcl
# Repair of the test pins' nets under case analysis
# ----------------------------------------------------------------------------

# repair_design leaves a net under case analysis alone, so scan_en, which
# reaches every scan flop, and test_mode would keep their synthesized
# fanout. They are repaired with the case analysis lifted for a moment.
set test_pins [get_ports {test_mode scan_en}]
unset_case_analysis $test_pins
repair_design -verbose
set_case_analysis 0 $test_pins
