# ----------------------------------------------------------------------------
# hingeback_shift.sdc
# Chip constraints, scan shift mode
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

# Every scan flop shifts on core_clk at 25 MHz. The clock muxes select
# core_clk for the bus, SPI and line logic, so no other clock is defined.
set shift_period 40.0

create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 1.200 [get_clocks core_clk]
set_clock_uncertainty -hold  0.050 [get_clocks core_clk]

# add_clk still leaves from the bus clock branch, which now carries core_clk.
create_generated_clock -name add_clk -source [get_ports core_clk] -divide_by 1 \
    [get_ports add_clk]
set_clock_uncertainty -setup 1.200 [get_clocks add_clk]
set_clock_uncertainty -hold  0.050 [get_clocks add_clk]

# ============================================================================
# Mode
# ============================================================================

# test_mode selects core_clk at every clock mux, closes the receive clock
# gates, bypasses the reset synchronizers and turns rx_data_1 to rx_data_8
# over to the chains. scan_en selects the scan inputs of every flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The slices' timing views are written in functional mode, where rx_clk is
# their gapped clock. In this mode test_mode closes each slice's receive
# clock gate, so the pin is held low here.
set_case_analysis 0 [get_pins u_chan_*/rx_clk]

# ============================================================================
# Electrical
# ============================================================================

set_max_fanout 8 [current_design]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Port budgets
# ============================================================================

# The tester samples the outputs against core_clk at the pins, with half
# of the shift period outside. It drives the inputs from a quarter to half
# of the period after the rising edge, because the pads' flops see that
# edge about 3 ns late through the clock muxes and the trees. The receive
# clocks are held low. The line clock pins reach only the slices' clock
# muxes, which pass core_clk in this mode, so they are held like any other
# input.
set shift_outside [expr {0.5 * $shift_period}]
set shift_drive   [expr {0.25 * $shift_period}]
set shift_inputs [get_ports {
    line_data_* line_clk_* drop_data[*] drop_par drop_pl drop_c1j1 spi_csn spi_mosi
}]
set shift_outputs [get_ports {
    rx_data_* rx_clk_* add_data[*] add_par add_c1j1 spi_miso
}]

set_input_delay  -clock core_clk -max $shift_outside $shift_inputs
set_input_delay  -clock core_clk -min $shift_drive   $shift_inputs
set_output_delay -clock core_clk -max $shift_outside $shift_outputs
set_output_delay -clock core_clk -min 0.0            $shift_outputs

# ============================================================================
# Asynchronous pins
# ============================================================================

# With the synchronizers bypassed, rst_n reaches the flops directly. It is
# held during shift, so only a bound is kept.
set_max_delay $shift_outside -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# irq_n is a level that the host samples with no relation to core_clk.
set_max_delay $shift_outside -ignore_clock_latency -to [get_ports irq_n]
set_false_path -hold -to [get_ports irq_n]
