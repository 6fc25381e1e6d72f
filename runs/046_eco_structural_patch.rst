046 ECO with a gate-by-gate patch, and its whole sign-off run
==============================================================

Run 044's patch reused a frozen net wherever its 8,192 random patterns
equalled a new net's. A net whose function differs only where a wide
decode fires (a counter at one value) gives the same patterns, so the
patch took wrong frozen nets and 96 registers of the new logic differed
in sign-off's equivalence check. ``eco_netlist.py`` now keeps equal
patterns only as a first filter and reuses a frozen net only where its
driving gates have the same Liberty functions as the new net's, input by
input down to registers, macros, pads and ports of the same names, with
buffers passed over on both sides. Restructured logic is copied instead.
The stage then writes the patched and stitched netlist before any cell
is placed and runs sign-off's equivalence check on it (32 s), and
``eco_gate.py`` stops the stage unless that check passed.

On the final database of run 045 (``make hingeback-eco ECO_CORES=6``):

===========================================  ==========  ==========
figure                                       run 044     run 046
===========================================  ==========  ==========
cells from the patch                         2,025       2,067
pattern matches refused as not the same      --          46
registers of the new logic (216) differing   96          0
equivalence of the unplaced patch            --          PASS
cells added in all                           2,831       2,856
nets routed again                            3,330       3,381
===========================================  ==========  ==========

The gate was seen to fail once: run before the new flops were stitched
into the chains, their scan enables floated and all 216 registers
differed, and ``eco_gate.py`` stopped the stage.

``signoff run signoff/hingeback_eco.toml -j 8`` on this layout passed
equivalence (6 of 6), the RTL comparison, the bench (28 of 28 runs,
including ``eco_write`` and ``eco_no_drop_clk``, which failed in run 044),
gate-level runs (22 of 22), frozen (6 of 6), DRC-free routing, antennas,
crossings, IR, power and coverage. It failed two checks:

- slack: func setup at the slow corner -2.192 ns, 9 of 13,386 endpoints,
  9.563 ns in all, from ``ones_select`` to ``ones_byte[5]`` of
  ``u_rx_store_w1.g_read[1]``. Eight endpoints are new registers of the
  ``u_rx_store_w1`` read sides 0 and 1, one (-0.153 ns) is the frozen
  ``u_ptr_interp.s2_entry[45]``, on the drop clock.
- electrical: 11 pins over the slew limit at the slow corner, worst
  2.935 ns against 2.507 ns (``eco_46173_/Y`` and the
  ``vc3_column[6]`` input it drives in ``u_rx_store_e1.g_read[1]``).

The worst path runs through 17 small new gates; one ``nand3_1`` drives a
new net that sign-off extracts at 183 fF (2.08 ns) over 178 um between
driver and load, where the stage's placement estimate gave about 40 fF.
The stage's own estimate for the new logic was +0.784 ns. Routed new
nets hold two to four times their estimated capacitance.

A repair round on the routed database with sign-off's SPEF loaded was
tried: the resizer timed every net it touched by wire load models
(EST-0027) and left the worst path as it was (-2.77 ns in its own
timing before and after), so it was dropped. Runs 048 and 049 follow
from this.
