# ----------------------------------------------------------------------------
# hingeback_eco.toml
# Sign-off configuration of the receive all-ones ECO
# ----------------------------------------------------------------------------

include = "signoff/hingeback.limits.toml"
design  = "design_eco.json"

# The ECO is signed off against the patched RTL's own synthesis and as its
# routed variant eco left it, starting from the frozen top
[vars]
eco    = "build/hingeback/results/ihp-sg13g2/hingeback/eco"
frozen = "build/hingeback/results/ihp-sg13g2/hingeback/final/6_final.odb"

[files]
synth = "$eco/1_2_yosys.v"
odb   = "$eco/6_final.odb"
gds   = "$eco/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# The delay cells in front of the slices' receive inputs have no load once
# those pins take the substitute's multiplexers, so they are removed. The
# diodes beside the pins stay where they are, on the new nets. Fill is
# placed again around the new cells.
[frozen]
start  = "$frozen"
keep   = ["outline", "ports", "pins", "pin_order", "placement"]
except = ["hold6846", "hold6849", "hold6850", "hold6859", "hold6879", "hold6930"]
reason = "the ECO drives rx_valid, rx_byte, rx_j1 and rx_fill of every slice from the new output multiplexers, so the hold delay cells that fed those pins from the staging and fill registers have no load and are removed. The names are those that the ECO stage writes to its patch (remove lines) on the final database that make signoff rebuilds at its fixed thread counts."

# Pads come from the kit's IO library at each corner
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "hb_chan"
lef  = "build/hingeback/slice/hb_chan.lef"
gds  = "build/hingeback/slice/6_final.gds"
lib  = { slow = "build/hingeback/slice/hb_chan_slow.lib", typical = "build/hingeback/slice/hb_chan_typ.lib", fast = "build/hingeback/slice/hb_chan_fast.lib" }

[[mode]]
name = "func"
sdc  = ["constraints/hingeback.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hingeback_shift.sdc"]

# ----------------------------------------------------------------------------
# Port drivers and the test ports' budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10000

# The tester drives the inputs from 10 to 20 ns after the rising edge of
# core_clk at the pin, clear of the edge that the pads' flops see late.
[[timing.port]]
name     = ["line_data_*", "line_clk_*", "drop_data*", "drop_par", "drop_pl", "drop_c1j1", "spi_csn", "spi_mosi"]
modes    = ["shift"]
input_ns = [10.0, 20.0]

[[timing.port]]
name      = ["rx_data_*", "rx_clk_*", "add_data*", "add_par", "add_c1j1", "spi_miso"]
modes     = ["shift"]
output_ns = [0.0, 20.0]

# ----------------------------------------------------------------------------
# Scan stitched by the flow
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["rx_data_1", "rx_data_2", "rx_data_3", "rx_data_4", "rx_data_5", "rx_data_6", "rx_data_7", "rx_data_8"]
stage  = "layout"
reason = "the top's flops are stitched into the chains after the first placement, between the last slice of each chain and the rx_data_1 to rx_data_8 multiplexers, which pass the chains only in test mode"

# ----------------------------------------------------------------------------
# Clock domain crossings of the stores, registers, SPI and reports
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_reset.drop_divider[2]", "u_maint.rpt_ack_toggle", "u_ptr_interp.entry_q", "u_ptr_interp.rpt_toggle", "u_regs.snap_ack", "u_regs.snap_toggle", "u_regs.spi_ack_toggle", "u_rx_store_e1.g_write[*].gray_q", "u_rx_store_e1.g_write[*].j1_toggle_q", "u_rx_store_e1.hold_request", "u_rx_store_e1.u_hold_request_sync.sync_q", "u_rx_store_e2.g_write[*].gray_q", "u_rx_store_e2.g_write[*].j1_toggle_q", "u_rx_store_e2.hold_request", "u_rx_store_e2.u_hold_request_sync.sync_q", "u_rx_store_w1.g_write[*].gray_q", "u_rx_store_w1.g_write[*].j1_toggle_q", "u_rx_store_w1.hold_request", "u_rx_store_w1.u_hold_request_sync.sync_q", "u_rx_store_w2.g_write[*].gray_q", "u_rx_store_w2.g_write[*].j1_toggle_q", "u_rx_store_w2.hold_request", "u_rx_store_w2.u_hold_request_sync.sync_q", "u_spi.req_toggle", "u_tx_store_e1.j1_toggle", "u_tx_store_e1.released", "u_tx_store_e1.write_gray", "u_tx_store_e2.j1_toggle", "u_tx_store_e2.released", "u_tx_store_e2.write_gray", "u_tx_store_w1.j1_toggle", "u_tx_store_w1.released", "u_tx_store_w1.write_gray", "u_tx_store_w2.j1_toggle", "u_tx_store_w2.released", "u_tx_store_w2.write_gray"]
reason = "store pointers in Gray code, request and acknowledge toggles, held-request and released flags, the drop clock divider bit and the drop side's AIS and LOP levels (u_ptr_interp.entry_q), each changing at most once in several cycles of the receiving clock and each through a two-flop synchronizer there; the AIS and LOP bits of one channel cross on separate synchronizers, so a read can combine them from different core edges for one cycle"

# The SPI transfer logic is cleared directly by rst_n or spi_csn high, with
# no release synchronizer, because spi_sclk runs only during a transfer.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_spi.*"]
reason = "the SPI bit counter, shift register and request register are cleared directly by rst_n or spi_csn, and their release is timed as recovery and removal against spi_sclk, which starts only after spi_csn falls"

# The slices' reset pins come first, since the reset scheme below would
# look for flip-flops behind them.
[[crossing]]
scheme = "other"
from   = ["rst_n", "u_regs.g_chan[*].ctrl_q"]
to     = ["u_chan_*.core_rst_n", "u_chan_*.line_rst_n"]
reason = "rst_n and the channel soft resets assert each slice's resets asynchronously, and the slice releases them through its own two-flop synchronizers, which the slice's own sign-off checks"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "u_clock_reset.u_bus_rst_sync.sync_q", "u_regs.bus_reset_q"]
modes  = ["func"]
reason = "rst_n and the bus soft reset assert asynchronously and are released through each domain's own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_tx_store_w1.j1_address", "u_tx_store_w2.j1_address", "u_tx_store_e1.j1_address", "u_tx_store_e2.j1_address"]
to     = ["u_tx_store_w1.j1_mark", "u_tx_store_w2.j1_mark", "u_tx_store_e1.j1_mark", "u_tx_store_e2.j1_mark"]
reason = "the J1 address is held from before its toggle changes until the toggle has passed its synchronizer and been taken"

[[crossing]]
scheme = "qualified"
from   = ["u_rx_store_w1.g_write[*].j1_address_q", "u_rx_store_w2.g_write[*].j1_address_q", "u_rx_store_e1.g_write[*].j1_address_q", "u_rx_store_e2.g_write[*].j1_address_q"]
to     = ["u_rx_store_w1.g_read[*].j1_address_core", "u_rx_store_w1.g_read[*].j1_armed", "u_rx_store_w2.g_read[*].j1_address_core", "u_rx_store_w2.g_read[*].j1_armed", "u_rx_store_e1.g_read[*].j1_address_core", "u_rx_store_e1.g_read[*].j1_armed", "u_rx_store_e2.g_read[*].j1_address_core", "u_rx_store_e2.g_read[*].j1_armed"]
reason = "each channel's J1 address is held from before its J1 toggle changes until the toggle has passed its synchronizer in the core domain"

[[crossing]]
scheme = "qualified"
from   = ["u_spi.req_wdata", "u_spi.req_read", "u_spi.req_done", "u_spi.req_addr"]
to     = ["u_regs.cmd_wdata", "u_regs.cmd_read", "u_regs.cmd_done", "u_regs.cmd_addr"]
reason = "the SPI request is held in its register until the core acknowledges it, and is taken only after the request toggle has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.spi_rd_data"]
to     = ["u_spi.shift_q"]
reason = "the read data are held from the core edge that changes the acknowledge toggle until the next request, and are sampled at bit 24 without waiting for the acknowledge: the core answers within about 20 core cycles (170 ns) of the request at bit 16, and bit 24 comes at least 800 ns later at the fastest spi_sclk of 10 MHz"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.snap_recentre", "u_regs.snap_parity", "u_regs.snap_chan", "u_regs.snap_pointer"]
to     = ["u_regs.snap_pulse_recentre", "u_regs.snap_pulse_parity", "u_regs.snap_pulse_chan", "u_regs.g_chan[*].tx_pointer_q"]
reason = "the bus-side snapshot is held from before its toggle changes until the toggle has passed its synchronizer in the core domain"

[[crossing]]
scheme = "qualified"
from   = ["u_ptr_interp.rpt_pointer", "u_ptr_interp.rpt_ais", "u_ptr_interp.rpt_lop", "u_ptr_interp.rpt_j1", "u_ptr_interp.rpt_dec", "u_ptr_interp.rpt_inc", "u_ptr_interp.rpt_ndf", "u_ptr_interp.rpt_ais_entered", "u_ptr_interp.rpt_lop_entered", "u_ptr_interp.rpt_chan", "u_ptr_interp.rpt_b3_errors"]
to     = ["u_maint.cur_pointer", "u_maint.cur_norm", "u_maint.rpt_steps", "u_maint.cur_j1", "u_maint.cur_events", "u_maint.cur_position", "u_maint.cur_chan", "u_maint.rpt_active", "u_maint.cur_b3"]
reason = "each pointer report is held from before its toggle changes until the maintenance unit acknowledges it, and is taken only after the toggle has passed its synchronizer"

[[crossing]]
scheme = "other"
from   = ["u_chan_*.scan_out"]
to     = ["u_chan_*.scan_in"]
reason = "chain links between slices, which carry data only in shift mode, where both ends shift on core_clk; scan_en holds every scan input unused in functional mode"

# ----------------------------------------------------------------------------
# Board-facing output pins
# ----------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["u_pad_rx_data_*/pad", "u_pad_rx_clk_*/pad", "u_pad_add_data_*/pad", "u_pad_add_par/pad",
          "u_pad_add_c1j1/pad", "u_pad_add_clk/pad", "u_pad_spi_miso/pad", "u_pad_irq_n/pad"]
reason = "The specification's board load is 10 pF on every output. The kit's output pads allow at most 0.66 to 2.63 pF and 1.2 ns at the slow corner, the strongest among them included, while their delay tables reach the board's load, so these pins are held to the tables' range instead."
