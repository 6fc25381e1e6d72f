035 Top clock trees balanced to the slices' insertion
=====================================================

Run 018 had 1.62 ns of clock skew over the top's registers and 1.23 ns of
spread on core_clk over every sink, with the slices counted by the 0.782 ns
of tree insertion that their views give. The tree builder split core_clk
into a register tree 14 to 15 buffers deep (2,995 sinks) and a macro tree 4
to 5 deep for the 12 slices, the 9 SRAM clock pins and the test inputs of
the drop and SPI clock multiplexers. Its latency balancer stopped at the
clock pad's bond cell, which has no timing model, so it never saw either
tree ("inserted 0 delay buffers"). drop_clk was split the same way, with
its SRAM pins 1.2 ns before its registers.

``tree.tcl`` now runs before the tree and takes those pins off the register
nets, so each clock gets one register tree. After the tree, in the same
session, it puts each pin back on the tree buffer whose arrival comes
closest to the registers' mean arrival, less the slice's insertion from its
view or the tree behind a multiplexer. No cell is added. The clocks'
arrivals on the routed base of this build, at the slow corner with
sign-off's extraction (``clock_report.tcl``, functional mode), are given in
the following table.

==============================  ======  ===========  ============  ======
group                           sinks   min (ns)     max (ns)      spread
==============================  ======  ===========  ============  ======
core_clk, top registers         2,995   2.618        3.034         0.416
core_clk, SRAM pins             9       2.823        3.028         0.205
core_clk, slice registers       12      2.715        2.948         0.233
core_clk, every sink            3,016   2.618        3.034         0.416
drop_clk, top registers         2,918   3.112        3.460         0.348
drop_clk, SRAM pins             8       3.280        3.461         0.181
drop_clk, every sink            2,926   3.112        3.461         0.349
==============================  ======  ===========  ============  ======

Both clocks meet the specification's skew budget of 0.5 ns over the top's
registers, the SRAM pins and the slices' registers. On run 018 the same
report gave 1.227 ns for core_clk and 1.466 ns for drop_clk.

Shift mode keeps part of the old spread. There core_clk drives every top
register, and the bus domain's registers hang behind the drop clock
multiplexer, whose test input needs an arrival of 0.47 ns to match them.
The earliest buffer of the tree arrives at 1.43 ns, so the bus domain's
registers are clocked 0.5 to 0.7 ns late (3.4 to 3.7 ns against 2.6 to
3.0 ns, spread 1.10 ns over the 6,006 registers). The shift-mode hold
repair that follows the tree needed 446 cells (from -0.626 ns slow and
-0.281 ns fast), against 919 in run 015. A buffer tree for the test input
that starts at the pad would remove it, and was not built.
