018 Chip top, whole sign-off run of the ECO variant
====================================================

``signoff run signoff/hingeback.toml`` was run whole on the ECO variant of
run 017 on 8 threads, once the slice's own whole run had passed (run 032),
with both modes at all three corners. It took 1 h 50 min and ended
``SIGNOFF FAIL`` with 22 checks passed, every timing group among them.

.. code-block:: text

    PASS  slack        39 of 39 items passed
    PASS  corners      12 of 12 items passed
    PASS  bench        21 of 21 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      8 of 8 items passed
    PASS  power        17 of 17 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      5 of 5 items passed
    PASS  grid         11 of 11 items passed
    PASS  macros       15 of 15 items passed
    PASS  lvs          24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  size         1 of 2 items passed
      fail cells: 28131 cells (at most 24000), buffers and ties aside; 16000 planned
    FAIL  antenna      0 of 1 items passed
      fail nets: 1 nets break an antenna rule: u_rx_store_w2.sram_rd_data[12] on Metal4
           at wire5973/A (ratio 231.83, at most 200.00)
    FAIL  electrical   17 of 19 items passed
      fail slew/func/slow_1p08V_125C: 17 pins over; worst wire5705/A 3 ns (at most 2.507)
    FAIL  crossings    1 of 2 items passed
      fail unlisted/func: 1376 crossings with no [[crossing]] entry
    FAIL  equiv        4 of 6 items passed
      fail registers: 5711 of 6006 registers' next states differ from the synthesised netlist
    FAIL  rtl          3 of 6 items passed
      fail outputs: 8 of 37 outputs differ from the RTL: rx_data_1, rx_data_2, ... and 3 more
    FAIL  drc          3 of 9 items passed
      fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
      fail rule/M2Fil.h: 13 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio
           for any 800.0 x 800.0 um2 chip area [%]: 25.00'
    PASS  levels       1 of 1 items passed
    ERROR record       0 of 1 items passed
      error run: runs/signoff.csv has no row for hingeback
    figures: power_mw=184.62 setup_slack_ns=0.077748 hold_slack_ns=0.035178 cell_area_um2=7.3502e+05

The worst slack of each mode and corner is given in the following table,
in ns.

=====  ==========  ==========  ==========  ==========
mode   corner      setup       hold        note
=====  ==========  ==========  ==========  ==========
func   slow        +0.078      +0.271      add_data[2] at the pin
func   typ         +2.852      +0.139
func   fast        +4.346      +0.064
shift  slow        +4.217      +0.205
shift  typ         +9.660      +0.093
shift  fast        +12.514     +0.035
=====  ==========  ==========  ==========  ==========

The add bits lie in their window at every corner, +0.078 ns at slow setup
and +0.337 ns at fast hold at worst, and ``spi_miso`` holds +50.07 ns of
setup and +2.22 ns of hold. The static drop is 1.04% on VDD and 0.83% on
VSS against the 2.0% share. Power is 184.6 mW on the workload, the slices
counted by their Liberty views, so it is an estimate.

The project's own checks ran on the same databases. Flat timing of both
levels' final netlists with sign-off's parasitics passed at both corners
(slow: setup +0.078 ns, hold +0.271 ns; fast: setup +4.346 ns, hold
+0.064 ns), with the receive outputs +4.71 ns (slow) and +5.00 ns (fast)
either side of their gapped clocks. The shift simulation passed through all
eight chains of the ECO netlist (1,337 to 1,339 flops, 1,467 bits each
compared, 4,178 cycles) and through the slice's chain. The four-state
Icarus run found every control output known after reset, on the RTL and
with the routed slice netlist, and failed as it must on its unreset input.
The levels report passed at the top (52.5% of the core, core clock
insertion 1.62 to 3.59 ns at the slow corner over every sink, macros
included) and failed its own band at the slice (49.4% against 50% to 54%).

Diagnosis
---------

The crossings, equivalence and RTL misses were gaps in the top's
configuration, which listed no crossing and no inserted scan. With the crossings named
(synchronized pointers, toggles and flags, resets, held data qualified by a
synchronized toggle, and four groups listed with a reason) and the stitched
scan declared, ``signoff run --only crossings,equiv`` passed both on the
same database (14 of 14 and 6 of 6 items), which is recorded as run 019.

The antenna miss is on a net that the ECO created: the buffer behind an
SRAM's read data pin, whose new Metal4 wire the ECO routed with no antenna
repair. The slew misses are 17 pins on long nets at the slow corner, down
from 49 in run 016. The top's own logic is 28,131 cells without buffers and
ties, against the 24,000 that the size check allows (1.5 times the plan's
16,000): the stores and the pointer interpreter keep their per-channel
state in flops.

Layout checks and what was not checked
--------------------------------------

LVS passed with the slices as black boxes, each passed in the slice's own
run (run 032), the mutants passed (27 of 30 caught), and the levels check
found the slice's passing run on the same GDS and RTL. The kit's deck
failed on its density rules alone: Metal2 at 34.5% of the die against 35%
(M2.j) and 42 windows of Metal1 to Metal5 under 25% (MnFil.h: 4, 13, 13, 9
and 3), which the kit's metal fill leaves short for a cause not yet found.
Every other rule passed, Activ (AFil) and GatPoly (GFil) among them with the
project's own fill, and markers where bond pads meet their I/O cells lie
inside the kit's black boxes and are not counted. The comparison with the
RTL failed for the same reason as equivalence, the undeclared scan. The
record check needs a whole run with ``--record``, which is still to be
made.
The constrained check fails as the early run did: ``rx_data_9`` to
``rx_data_12`` have no arc in the slice's view and are timed flat, and the
receive clocks are held in shift mode. The stricter antenna deck was not
run.
