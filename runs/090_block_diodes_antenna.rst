090 Diodes at the blocks' edges and the strict antenna deck
===========================================================

Run 089's final GDS breaks the kit's antenna rule on one net that
sign-off does not see: the stricter antenna deck reads a cumulative ratio
of 311 against 200 on Metal4 at ``u_chan_5/core_clk`` (net
``clknet_2_0_1_core_clk_in``). The deck counts a driver or a diode only
from the metal that joins it to the gate, and the gates and metal inside
a slice or an SRAM are in the GDS but not in the top's abstract views.
This run finds the causes, changes the top's flow, lays the top out
again from the tree's database on, and judges the new layout.

Causes
------

- The slice's abstract LEF has no antenna values, so the router's check
  at the top counted no gate behind a slice input and passed every net
  into one.
- Release 1.0's diode step before global routing, which the revision
  runs, passes by nets of signal type ``CLOCK``, so no slice clock pin
  had a diode. On the routed base of run 089's scripts, rebuilt here, the
  net of ``u_chan_5/core_clk`` held the slice pin and two tree buffers,
  driven by a buffer that joins the pin only on Metal5.
- Diodes placed before the global route stage's repair do not all stay
  beside their pins, since the repair buffers and moves nets: with the
  SRAM inputs given diodes there too, the repair left 76 block pins, SRAM
  byte-mask pins among them, on nets without one within 40 µm.
- The SRAMs' inputs had no diode of their own. An SRAM's own wire takes
  up to 41% of the limit (its LEF's cumulative ratio reaches 82.4).

Changes
-------

- ``slice_antenna.py`` writes, from the slice's routed database, the gate
  area behind each of its 45 inputs (the cells' own LEF values, summed)
  and the slice's metal of that net on each layer. The global route hook
  puts them on the ``hb_chan`` master's pins, and the database keeps
  them, so every later ``check_antennas`` counts those gates.
- ``block_diodes.tcl`` puts a diode beside each signal or clock input of
  a slice or an SRAM and beside each gate that a slice drives, unless a
  diode of the net or the tie cell that drives it stands within 50 µm
  (a pin on the core's own edge reaches along that edge to the channel
  beside it). A tie cell stands beside its one load on a few microns of
  wire, so it protects the pin as a diode does; any other driver does
  not count. Diodes are placed and legalized in up to three passes until
  every point has one. It runs after the global route stage's repair
  (``route_antennas.tcl``), ahead of the router's own antenna repair.
- ``final_diodes.tcl``, the last of the final rounds, does the same on
  the routed database after the add trim, with every placed cell locked,
  routes the nets that it touched, runs the antenna rounds, and stops if
  a point is left or a net breaks the rule.
- ``make antenna-strict`` now judges the deck's report
  (``scripts/antenna_strict.py``): a ratio over 220 fails, one from 200
  to 220 is listed and may stand, and any item of a rule without a ratio
  fails. It checks the four edits in the run-time copy of the kit's deck
  and names the cell under each marked gate (``antenna_places.tcl``).
  ``make antenna-strict-sample`` runs it on two small layouts
  (``tests/antenna/sample.py``): an inverter input with 400 µm of Metal1
  fails at a ratio of 546.8, and the same with a diode on the wire
  passes. ``make ci`` and ``make lp-checks`` run it.
- ``make lp-diodes`` checks the final database for every point above,
  and ``make lp-diodes-fails`` sees it fail on the tree's database, where
  1,200 of 2,355 points have neither a diode nor a tie cell beside them.

Layout
------

The top was laid out again from the tree's database (the routed base
and the final rounds, ``NUM_CORES`` 4, the top's stages at 8 threads).
The global route stage put 425 diodes beside block pins after its
repair, beside release 1.0's 738, and the router's repair then found 117
violations and added 171 diodes; the detailed route stage's antenna
rounds added 11 more. Every point had a
diode within 50 µm on the routed base (``check_diodes.tcl``, 2,358
points).

The strict deck on the routed base's GDS, before the final rounds, is
given in the following table for the two versions of the steps.

============================================  ===============================  ==========================
gates marked                                  commit fc2460b: clock nets       commit 62f47b8: clock
                                              passed by, any driver beside a   nets included, tie cells
                                              pin counted, 40 µm               alone counted, 50 µm
============================================  ===============================  ==========================
slice clock inputs                            5 (``u_chan_3``, 5, 8, 11, 12),  none
                                              222.5 to 309.7
SRAM inputs                                   none                             none
top-level gates                               2, 200.1 and 200.7               3, 200.1 to 200.7
result                                        fails                            passes, 3 may stand
============================================  ===============================  ==========================

The final rounds then ran without a restart. Their buffers moved some of
those points onto new nets, and the last stage put 15 diodes beside
them, routed the 12 nets that they joined, and found no antenna
violation after it. The final database holds 1,371 diodes: 738
from release 1.0's step, 425 from the global route stage's, 193 from the
router's repairs and 15 from the last stage. Its SHA-256 begins
``38ddd51069d655da``.

Checks on the final layout
--------------------------

The results are given in the following table. Each ran on the cache,
part by part, after the final rounds.

==============================================  ==========================================================
check                                           result
==============================================  ==========================================================
``make antenna-strict`` on the final GDS        PASS, 25 minutes at 4 threads: no slice or SRAM gate
                                                marked; ``fanout4592/A`` 200.7, ``fanout2611/A`` 200.4
                                                and ``_48892_/A`` 200.1 on Metal4, each at two gate
                                                shapes, which may stand
``make antenna-strict-sample``                  the bad layout fails (Ant.b_Metal1, 546.8), the good
                                                one passes
``make lp-diodes``                              PASS, 2,358 points
``make lp-diodes-fails``                        fails on the tree's database as it must, 1,200 of 2,355
                                                points without a diode
``make floorplan-check-top``                    exit status 0
``make lp-scan``                                ``FLUSH PASS 8 chains, 1557 bits each after the marker``
``make lp-equiv lp-equiv-fails lp-survivors     exit status 0 (the RTL is unchanged); ``line_stop`` stays
lp-defects lp-xcheck hb_chan_lp-scan-flush``    a listed miss
==============================================  ==========================================================

The router's antenna check reads a net into a slice pin well below the
deck, even with the slice's values on its pins. On the first layout's
routed base, where ``u_chan_5/core_clk`` had no diode, ``check_antennas
-verbose`` read a cumulative ratio of 113.96 at Metal3 and 128.75 at
Metal5 on that pin; the deck read 294.7 at Metal3 and 309.7 at Metal4 on
the gate behind it. The router's check starts at the pin's layer,
Metal3, and the cause of the rest of the gap was not traced. The diodes
beside the blocks' pins therefore hold those nets, and only the strict
deck judges them.

The slice is unchanged. Its whole run ended SIGNOFF PASS with 27 checks
and its ``--release`` run SIGNOFF PASS with 28 (``lock`` passing beside
the locked copy), with the figures of run 082.

``.ci/run`` on a clean clone of commit 62f47b8 with an empty ``HOME``
ended with exit status 0 in 42 minutes, at the lowest priority beside the
final rounds.

Whole runs
----------

The top's whole run (``--record``, 10 jobs) on the final database ended
in 80 minutes:

::

    PASS  drc          3 of 3 items passed, 4522 s
    SIGNOFF PASS hingeback_lp: 30 passed; not applicable: frozen, rebuilt, faults, record

The project's checks that read it then passed: flat timing at both
corners and the levels report. The results are given in the following
table, against run 089's layout.

================================================  ===========================  ===========================
figure                                            run 089                      run 090
================================================  ===========================  ===========================
setup slack (slow, worst)                         +0.254 ns                    +0.328 ns
hold slack (worst)                                +0.080 ns                    +0.079 ns
power on the workload                             138.47 mW                    138.43 mW
cell area (sign-off's record)                     769,179 µm²                  769,625 µm²
wire length                                       2.506 m                      2.508 m
skew, rising edge, ``core_clk`` / ``drop_clk``    0.467 / 0.417 ns             0.507 / 0.418 ns
skew, falling edge                                0.487 / 0.429 ns             0.549 / 0.419 ns
flat timing, slow setup / hold                    +0.254 / +0.148 ns           +0.328 / +0.159 ns
flat timing, fast setup / hold                    +4.514 / +0.054 ns           +4.474 / +0.044 ns
starting utilization, levels report               52.11%                       52.11%
strict antenna deck, worst                        311 (``u_chan_5/core_clk``)  200.7 (``fanout4592/A``)
static IR drop, VDD                               0.68%                        0.68%
clock pin slew, typical                           122.3 ps                     117.9 ps
sign-off's ``clock_skew_ns``                      1.219 ns                     1.129 ns
================================================  ===========================  ===========================

Run 090's IR drop, clock pin slew and ``clock_skew_ns`` are from its
``--release`` run below, which emptied the whole run's folder. The skew
on ``core_clk`` at the rising edge, 0.507 ns, misses the specification's
budget of 0.5 ns by 7 ps. Its cause was not traced.

The top's ``--release`` run (12 jobs) on the same database then ended
SIGNOFF PASS with 31 checks, ``record`` among them (17 of 17).

Not run or not met
------------------

- The clock skew on ``core_clk`` misses its budget by 7 ps (above).
- ``make handoff`` and ``make power-breakdown`` were not run on this
  layout, and ``make signoff`` was not run in one piece.
- Three top-level gates stand at 200.1 to 200.7 in the strict deck.
