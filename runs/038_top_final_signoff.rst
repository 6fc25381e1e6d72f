038 Whole sign-off run of the frozen chip on the 2,610 um die
=============================================================

``signoff run signoff/hingeback.toml --record`` was run whole on the final
variant of runs 036 and 037 (the clock pins moved by ``clock_loads.tcl``,
the seal ring and the project's fill), on 12 threads, in 98 minutes. It
failed three checks, and passed the other 27.

.. code-block:: text

    PASS  size         2 of 2 items passed
    PASS  antenna      1 of 1 items passed
    PASS  crossings    13 of 13 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
    ERROR lvs          22 of 23 items passed
          error inside/hb_chan: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
    FAIL  drc          3 of 8 items passed
          fail rule/M2Fil.b: 100 of 'Min. Metal2:filler space = 0.42' at (1075.14, 908.55) ...
    FAIL  levels       0 of 1 items passed
          fail hb_chan: no run of its own has judged this GDS
    SIGNOFF FAIL hingeback (not signed off): 27 passed; failed: drc, lvs, levels

Three earlier starts of this run were stopped, each on a miss that its
first checks showed: two ``signoff/pending`` rows that no longer failed
(the top's size, now within the 56,000-cell limit, and the receive output
rows), the ``[[crossing]]`` entry of the receive outputs, which the new
views time as synchronous, and the two clock leaves over the fanout limit
that ``clock_loads.tcl`` then fixed.

Causes of the three misses:

- drc: 248 markers of the fill-to-fill space rule on Metal1 to Metal5 (1,
  100, 123, 18 and 6), all between squares of the project's metal fill.
  The fill placed each free polygon of a tile on a lattice of its own, so
  squares on either side of a wire's end came 0.41 µm apart corner to
  corner. The fill now puts every polygon of a tile on the tile's lattice,
  with 0.5 µm between squares. Every other rule passed, the density rules
  among them (Metal2 41.78% of the die). The new fill has not yet been
  judged by sign-off.
- lvs and levels: the slice's GDS had been streamed again by the flow's
  finish step after run 033, with the same layout and new time stamps, so
  no sign-off run of the slice had judged the file that the top reads.
  The slice's whole run was started again on that file.

The figures of the run are given in the following table.

===========================================  ==========================
figure                                       run 038
===========================================  ==========================
setup slack, slow, both modes (ns)           +0.144
hold slack, fast, both modes (ns)            +0.038
add window, slow setup / fast hold (ns)      +0.629 / +0.186
rx_data_N, setup / hold, every corner (ns)   +3.630 / +4.675
die area (µm²)                               6,812,100 (goal at most 6,969,600)
cell area (µm²)                              734,300
top cells, synthesized                       36,458 (28,131 without buffers and ties)
power on the workload (mW)                   145.6 (slices by their views, an estimate)
static IR drop (%)                           0.79
clock skew, sign-off's report (ns)           1.05
lines / branches covered (%)                 99.8 / 99.0
mutants caught, all / control                27 of 30 / 17 of 20
router violations                            0
DRC markers                                  248 (fill space only)
===========================================  ==========================

Sign-off's clock skew is that of ``report_clock_skew`` over the top's
registers in both modes, which includes shift mode's late bus domain; the
functional spreads of run 035 and the levels report (0.444 ns on core_clk
and 0.368 ns on drop_clk) meet the 0.5 ns budget. The stricter antenna
deck (``make antenna-strict``) on this GDS marked one gate inside
``u_tx_store_w1``'s SRAM macro at a cumulative metal ratio of 204.1 against
200 (Ant.b), and nothing else. The levels report passed at both levels:
the slice starts at 52.03% and ends at 67.4%, the top starts at 52.07% and
ends at 55.1%. The scan flush passed through all eight chains of the final
netlist (1,467 bits each compared, 4,178 cycles), and the four-state run
passed on the RTL and the slice's netlist.
