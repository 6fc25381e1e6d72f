# ----------------------------------------------------------------------------
# hb_chan_lp.toml
# Sign-off configuration of the revision 1.1 slice
# ----------------------------------------------------------------------------

include = "signoff/hb_chan.limits.toml"
design  = "designs/hb_chan_lp.json"

[files]
synth = "build/hb_chan_lp/results/ihp-sg13g2/hb_chan/base/1_2_yosys.v"
odb   = "build/hb_chan_lp/results/ihp-sg13g2/hb_chan/base/6_final.odb"
gds   = "build/hb_chan_lp/results/ihp-sg13g2/hb_chan/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/hb_chan.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hb_chan_shift.sdc"]

# ----------------------------------------------------------------------------
# Slice clocks and port budgets (not locked: the top's split of the period)
# ----------------------------------------------------------------------------

# Gapped receive clock, core_clk divided by two at the most
[[timing.clock]]
name           = "rx_clk*"
modes          = ["func"]
period_ns      = 17.146
uncertainty_ns = [0.05, 0.515]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 50

# Store interface and status: half of the core period is spent at the top
[[timing.port]]
name     = ["frame_sync", "tx_j1_byte*", "tx_g1_byte*", "tx_take", "tx_ready", "rx_valid", "rx_byte*", "rx_j1", "rx_fill*", "e3_mode", "scan_en", "scan_in"]
modes    = ["func"]
input_ns = [0.0, 4.287]

[[timing.port]]
name      = ["tx_valid", "tx_byte*", "tx_j1", "rx_pop", "capture_overflow", "capture_underflow", "desync_underflow", "scan_out"]
modes     = ["func"]
output_ns = [0.0, 4.287]

# Line input after the top's pad: the chip budget less the pad's delay
[[timing.port]]
name     = ["line_data"]
modes    = ["func"]
input_ns = [1.0, 12.0]

# Receive data before the top's pad: the chip window plus half a nanosecond
[[timing.port]]
name      = ["rx_data"]
modes     = ["func"]
output_ns = [-3.5, 3.5]
against   = "pin"

[[timing.port]]
name     = ["scan_in", "line_data", "e3_mode", "frame_sync", "tx_j1_byte*", "tx_g1_byte*", "tx_take", "tx_ready", "rx_valid", "rx_byte*", "rx_j1", "rx_fill*"]
modes    = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name      = ["scan_out", "tx_valid", "tx_byte*", "tx_j1", "rx_pop", "rx_data", "capture_overflow", "capture_underflow", "desync_underflow"]
modes     = ["shift"]
output_ns = [0.0, 20.0]

# ----------------------------------------------------------------------------
# Scan stitched by the flow
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "the chain is stitched after the first placement; scan_in is unread and scan_out tied low in the RTL"

# ----------------------------------------------------------------------------
# Clock domain crossings of the capture FIFO and the resets
# ----------------------------------------------------------------------------

# Synthesis merged the top bit of the Gray write pointer with its binary twin
[[crossing]]
scheme = "synchroniser"
from   = ["u_capture.write_gray", "u_capture.write_pointer[3]", "u_capture.read_gray"]
reason = "capture FIFO pointers in Gray code, one bit changing per step, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_capture.line_ready", "u_capture.overflow_toggle", "u_core_reset_sync.sync_q"]
reason = "levels that change at most once in several cycles: the line side's ready flag, the overflow toggle and the core side's reset state"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "line_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously and released through each domain's own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_capture.storage"]
to     = ["u_mapper.held_byte"]
reason = "a FIFO word is written before the Gray write pointer that announces it, and is read only once that pointer has passed its synchronizer"
