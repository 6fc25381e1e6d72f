041 First trial of the ECO's layout stage
=========================================

The ECO (Specification, section 8) is made on the frozen chip's routed
database by ``make hingeback-eco`` (``eco_netlist.py`` and
``eco_layout.tcl``). The patched RTL goes through the flow's own flat
synthesis. ``eco_netlist.py`` then compares the two netlists by simulation,
with every register, macro, pad output and input port as a named input:
6,217 of the 6,222 registers kept their names, and exactly 204 of 20,228
compared points changed, the ``rx_valid``, ``rx_byte``, ``rx_j1`` and
``rx_fill`` inputs of the twelve slices. The changed cones are copied into
the database, stopping wherever a frozen net gives the same patterns, and
the frozen gates left without loads are removed. A verify mode
re-simulates the result against the new netlist; it fails on the unpatched
database (204 changed points, 216 missing registers) and passes on the
patched one. It is a random-pattern check (8,192 patterns), and sign-off's
equivalence check is the proof.

``eco_layout.tcl`` locks every frozen cell, places the new ones, stitches
the new flops into the chain ahead of the nearest frozen flop of their
store, gives full clock leaves new leaf buffers, routes only the nets whose
pins changed, repairs hold at new endpoints and antennas, fills and seals.

The stage was tried once on a copy of this session's routed base database,
not on the final database, in 74 minutes on 4 threads. Its figures and the
timing of the result (the flow's extraction, one corner a session) are
given in the following table.

==========================================  ==========================
figure                                      trial
==========================================  ==========================
cells added                                 2,135 (216 scan flops)
cells removed                               27 hold delay cells
frozen cells resized                        0
nets routed again                           2,638
router violations after routing             0
antenna nets after the first route          17, then 0 with 22 diodes
func, slow setup, core_clk (ns)             -2.886 (+0.603 before)
func, slow setup, drop_clk (ns)             -0.257 (-0.025 before)
func, fast hold (ns)                        +0.027
==========================================  ==========================

The new logic misses setup: small new gates drive 0.11 to 0.14 pF of routed
wire at up to 2.2 ns of slew, and legalisation moved some new cells up to
161 µm, spreading a cone over about 200 µm. A repair step on the new cells
alone (``repair_design`` and ``repair_timing`` with the frozen cells kept)
was added and reaches -0.139 ns on placement estimates, but has not been
routed. The frozen drop_clk path in ``u_ptr_interp`` also lost 0.23 ns, for a
cause not yet found. Shift-mode hold on the new chain links is not
repaired, and the scan chain list is not rewritten for the longer chains.
The stage has not been run on the final database, and the ECO chip has no
sign-off run.
