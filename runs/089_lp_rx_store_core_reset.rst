089 Receive store and short core reset mends, one-piece build
===============================================================

Two more defects of release 1.0 were mended in the revision's top
(Specification, section 9.10), the top was laid out again with both, and
``make signoff`` built and judged the revision in one piece from a clean
clone.

Mends
-----

``hb_rx_store`` read its 16-bit words whole and took one held byte at an
even address for empty. When a channel left NORM after an odd number of
windows, the last byte written opened a word whose partner never came,
and the store re-centred over it. The read side now fetches such a word
for its first byte once the writes have been idle for 256 core cycles,
which is longer than any gap between two bytes of one TU-3 in NORM, so
that no read meets a write to the same word, and only a store with no
byte held is empty. A first change that fetched the first byte at once
kept the byte but left a read side that the replay had put a few bytes
behind the writes after an alarm, and such a store ran empty at an
overhead gap some frames into NORM. When the writes come back after an
underflow, the read side therefore stops its replay and starts again at
the first new byte once 64 bytes are written after it, as it starts after
a reset.

``hb_ptr_gen`` read the transmit store's active flag only in the
channel's H1 slot. A ``CORE_RESET`` between two H1s left the pointer in
force valid, and the J1 read after the restart, 64 bytes behind the old
centre, was found in place. A flag per channel is now set in every cycle
in which the store is inactive and cleared at the next H1 decision, and
while it is set the pointer in force does not count and a pending NDF is
dropped.

Both mends are in the ECO chip's ungated form in ``rtl/lp/mends.patch``,
and the gating proof holds on every unit (``make lp-equiv``, 12 units,
``LP_EQUIV PASS``, with its failing case). The locked bench passed on the
new RTL with 28 of 28 items, coverage 99.79% of lines and 99.07% of
branches, and 26 of 30 mutants and 19 of 20 control mutants (``--only
lock,design,bench,coverage,mutants``, commit 806b6b3). The control
survivor is the receive store's landed pointer gate held open in channel
7, the fault that the own run ``rx_edge`` catches on that channel.

Own runs
--------

``late_lop_odd``, a listed miss until now, is a defect run, and two runs
are new. The results of ``make lp-defects-late lp-defects-add`` (commit
ae356cc) are given in the following table.

======================  ===========================  ========================================================
run                     revision 1.1                 release 1.0
======================  ===========================  ========================================================
``late_lop_odd``        BENCH PASS                   ``channel 1 (pointer 697): 0 of the 621 data bits sent
                                                     after H2 of the last NORM window reached rx_data_1 in
                                                     order`` (24 errors)
``core_reset_short``    BENCH PASS                   ``ch11 (pointer 299) CORE_RESET from 442.7 to 468.1 us:
                                                     H1 0x69, H2 0x2b in frame 1 after it carry no TU-AIS
                                                     and no NDF (pointer 299, NDF 0110)`` (4 errors)
``late_resume_order``   BENCH PASS, 24.6 ms          not judged (fails with 9 errors)
                        simulated, 5,423,097 checks
======================  ===========================  ========================================================

``late_resume_order`` also fails on the revision before the receive
store mend (commit a0fa074), on 2 of 72 recovery stretches. It does not
catch a store that resumes 4 to 11 bytes behind its writes.

Layout
------

The new netlist moved the scan chain's link into the kept add flop
``add_c1j1`` to ``u_tx_store_e1.released_bus[0]``, and the global route
stage's hold repair stopped on it:

::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_add_frame.add_c1j1$_DFF_PN0_/SCD' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net u_tx_store_e1.released_bus\[0\]

The kept add flops are now open to that stage's repair, as they are to
the shift hold step, and go back to their own size after it. The repair
had raised all ten from ``sg13g2_sdfrbpq_1`` to ``_2``, and the stage then
inserted 40 hold buffers. The top's cells grew by 0.033 mm², so the die,
set by the core, is now 2,630 µm with a core of 1,949.28 by 1,946.70 µm.

The final rounds ran without a restart. The clock balance stage's three
passes read the following windows of late arrivals on ``core_clk``:

==========  =========================  ==========================  =====================
pass        before (ns)                expected after (ns)         cells
==========  =========================  ==========================  =====================
1           2.865 to 3.348, 0.483      2.969 to 3.348, 0.380       13
2           2.752 to 3.265, 0.513      2.795 to 3.265, 0.470       65 (10 pins left)
3           2.746 to 3.264, 0.518      2.892 to 3.264, 0.372       19
==========  =========================  ==========================  =====================

The hold round in ``shift`` took 425 cells and the functional skew stage
14, and the add trim removed none. The clock slew stage, on sign-off's
typical extraction of the routed base, left nine slices' ``core_clk`` pins
at 0.159 to 0.348 ns, since it moves no slice pin. Sign-off's clock
check counts registers' clock pins alone.

One-piece build
---------------

``make -k signoff`` ran on a clean clone of commit 59ff887 with an empty
``build/`` and an empty ``HOME`` (``NUM_CORES`` 4, the top's stages at 8
threads) and ended with exit status 0:

::

    real	256m38.280s
    EXIT 0

The times of its parts, read from the files each part wrote, are given in
the following table.

===========================================  ==========
part                                         minutes
===========================================  ==========
slice to its views                           5
slice whole run and ``--release`` run        13, beside the top's flow
top synthesis to the routed base             45
top final rounds, sealed and filled GDS      81
top floorplan check and whole run            81
project's checks (``make lp-checks``)        45
===========================================  ==========

The slice's whole run ended SIGNOFF PASS with 26 checks and its
``--release`` run SIGNOFF PASS with 27, both with the figures of run 082.
The top's whole run ended SIGNOFF PASS with 29 checks. ``lock`` is not
applicable in a clone, which has no locked copy beside it. The project's
checks all passed: the gating proof (12 units) and its failing case, the
own survivor runs, the own defect runs of commit 59ff887 (there
``late_lop_odd`` was still listed as a miss and passed), the four-state
runs, the levels report, flat timing and the shift through every chain
of both levels. The own defect runs of commit ae356cc were run on their
own (section above).

A second clone, started from commit 580cacc and moved to commit 59ff887
before the global route stage, gave the same routed base, the same final
database (SHA-256 ``16f41f9e...``) and the same slice database
(``3e9cd2b5...``) as the one-piece build. Its GDS differs in its dates.

Whole runs
----------

``.ci/run`` on a clean clone of commit 4584fae with an empty ``HOME``
ended with exit status 0 in 44 minutes, beside the runs below.

The top's ``--record`` run on the second clone's build gave the same
figures as the one-piece build's, and ``runs/signoff.csv`` came out the
same in both clones. Its ``--release`` run then ended SIGNOFF PASS with
30 checks in 70 minutes, ``record`` among them:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hingeback_lp: 30 passed; not applicable: lock, frozen, rebuilt, faults

The results on the final database are given in the following table,
against run 088 on run 087's layout.

================================================  ===========================  ===========================
figure                                            run 088 (layout 087)         run 089
================================================  ===========================  ===========================
setup slack (slow, worst)                         +0.502 ns (``add_par``)      +0.254 ns (``u_ptr_interp``)
hold slack (fast, worst)                          +0.069 ns                    +0.080 ns
add window, slow setup / fast hold                +0.502 / +0.141 ns           +0.407 / +0.138 ns
power on the workload                             135.66 mW                    138.47 mW
static IR drop, VDD                               0.62%                        0.68%
clock pin slew, typical                           140.8 ps                     122.3 ps
skew, rising edge, ``core_clk`` / ``drop_clk``    0.442 / 0.439 ns             0.467 / 0.417 ns
skew, falling edge                                0.558 / 0.432 ns             0.487 / 0.429 ns
flat timing, slow setup / hold                    +0.502 / +0.120 ns           +0.254 / +0.148 ns
flat timing, fast setup / hold                    +4.503 / +0.051 ns           +4.514 / +0.054 ns
starting utilization, levels report               52.26%                       52.11%
die                                               2,610 µm                     2,630 µm
cells, synthesized (with ABC's buffers)           29,417                       37,653
placed cell area                                  727,121 µm²                  769,179 µm²
chains                                            1,398 to 1,402 flops         1,425 to 1,429 flops
lines / branches covered                          99.89 / 99.17%               99.79 / 99.07%
mutants, all / control                            26 of 30 / 20 of 20          26 of 30 / 19 of 20
================================================  ===========================  ===========================

The synthesized count includes 6,740 ``sg13g2_buf_1`` from ABC, which
the floorplan removes; the size check counts 29,732 cells with buffers
and ties aside. The top's clock trees take 15.32 mW, against 13.25 mW in
run 088 (``make power-breakdown``). The hand-off views were built again
from these runs (``make handoff``, excerpts in ``runs/handoff``), and
the layout picture, pad list and bond diagram from the final database.

Not run or not met
------------------

- Sign-off's ``clock_skew_ns`` reads 1.219 ns, with no limit on it, and
  is still not reconciled with the levels report's skew.
- The top's control mutant 97 survives the locked bench. The same fault
  in every store is caught by the own run ``rx_edge``, on channel 7
  among others (``make lp-survivors``).
- The clock slew stage leaves nine slices' ``core_clk`` pins at 0.159 to
  0.348 ns at the typical corner. Sign-off does not judge slice clock
  pins, and flat timing passes with those slews.
- ``make signoff-1.0`` was not run.

