========
Releases
========

1 Release 1.1
=============

Release 1.1 is revision 1.1 of the chip (Specification, section 9): the
function of release 1.0's ECO chip, pin for pin, with the clocks of its
enable-loaded register banks gated and its clock trees built from buffers
sized to their loads, at both levels. Its levels are ``hb_chan_lp``, the
revision's slice, and ``hingeback_lp``, the revision's top. ``make
signoff`` builds and signs off both from a clean checkout.

1.1 Verdicts
------------

The sign-off verdicts of release 1.1 are given in the following table,
with the runs that gave them. ``runs/`` holds a record of each run.

================  ===========================  ===============================  ====================
level             whole ``signoff run``        ``signoff run --release``        runs
================  ===========================  ===============================  ====================
``hb_chan_lp``    SIGNOFF PASS, 27 checks      SIGNOFF PASS, 28 checks          061, 066, 071
``hingeback_lp``  SIGNOFF PASS, 30 checks      SIGNOFF PASS, 31 checks          071, 072
``hingeback_lp``  SIGNOFF PASS, 30 checks      SIGNOFF PASS, 31 checks          078, 079, 080
with balance
================  ===========================  ===============================  ====================

``make signoff`` ran from a clean clone of commit 51085dd with an empty
``build/`` and ended with exit status 0 in 241 minutes (run 071). It
built and signed off the slice and the top, and ran the project's checks
on the revision (``make lp-checks``), which all passed: the gating proof
and its failing case, the own survivor runs, the four-state runs, the
levels report, flat timing at both corners and the shift through every
chain of both levels. The slice's figures equal those of runs 061 and
066. The top's final database is identical to the one built on the cache
from the same scripts (run 070). The top's ``--release`` run on the same database, started
beside the record run, ended SIGNOFF PASS with 31 checks and compared its
figures with the ones run 071 recorded (run 072). ``make
signoff-1.0`` was not run again in this release (362 minutes in run 051),
because it does not fit beside the revision's runs in one working
session.

Release 1.1's RTL and configurations are those of commit 51085dd. Runs
071 and 072 missed the clock skew budget of 0.5 ns (1.028 ns on
``core_clk`` and 0.892 ns on ``drop_clk``). The final rounds of the top
have since gained a clock balance stage (``clock_balance.tcl``, commit
39288c4) that delays the early branches of the routed tree into one
window, in two passes. It is followed by a hold round in ``shift`` and
then the functional skew stage. The RTL, the constraints and every stage
before it are unchanged. It was run as follows:

- Run 078 restarted the final rounds from a clock slew database whose
  SHA-256 equals that of run 071's one-piece build.
- The skew came to 0.449 ns on ``core_clk`` and 0.429 ns on ``drop_clk``
  (levels report, slow corner).
- The top's whole run on that database (run 079) ended SIGNOFF PASS with
  30 checks, and the project's checks all passed on it, flat timing
  included.

The top's ``--release`` run on that database ended SIGNOFF PASS with 31
checks (run 080). ``make signoff`` was not run again in one piece. The
slice is unchanged.

Since then the revision's RTL mends ten defects of release 1.0
(Specification, section 9.10, runs 081, 086 and 089), in the slice's
mapper and eight units of the top. The verdicts and figures above are of
the RTL before the mends (commit c5e6f0e). The mended slice was built in
run 082, and the top was laid out again with the last two mends in run
089. ``make signoff`` then built and judged the mended revision in one
piece from a clean clone of commit 59ff887 with an empty ``build/`` and
an empty ``HOME`` (run 089), and the top's ``--release`` run followed on
a build of the same commit whose final database is equal to the one-piece
build's by SHA-256. The slice is judged on a testbench of its own, which
alone meets the coverage and mutants bars that bind at a release. The
results are given in the following table.

================  ===========================  ===============================  ====================================
level             whole ``signoff run``        ``signoff run --release``        figures
================  ===========================  ===============================  ====================================
``hb_chan_lp``    SIGNOFF PASS, 26 checks      SIGNOFF PASS, 27 checks          setup +0.512 ns, hold +0.044 ns,
                  (089)                        (089)                            1.833 mW, mutants 27 of 30
``hingeback_lp``  SIGNOFF PASS, 29 checks      SIGNOFF PASS, 30 checks          setup +0.254 ns, hold +0.080 ns,
                  (089)                        (089)                            138.47 mW, skew 0.467 / 0.417 ns
                                                                                at the rising edge (089)
================  ===========================  ===============================  ====================================

In a clone there is no locked copy beside the repository, so ``lock`` is
not applicable and each level counts one check fewer than in runs 088
and earlier, whose ``lock`` passed. ``make -k signoff`` ended with exit
status 0 in 257 minutes, and the project's checks passed in it (``make
lp-checks``: the gating proof and its failing case, the own survivor and
defect runs, four-state runs, the levels report, flat timing at both
corners and the shift through every chain of both levels). The top's
``--release`` run compared 17 of 17 recorded figures within their
bounds. With those runs the mended revision is released, from commit
59ff887's RTL, scripts and configurations.

Run 089's layout breaks the kit's antenna rule at ``u_chan_5/core_clk``
(311 against 200 on Metal4 in the stricter antenna deck), which sign-off
does not see. The top has since been laid out again from the tree's
database with a diode beside each signal and clock input of a slice or
an SRAM and each gate that a slice drives, and with the slice's antenna
values on its pins (run 090). On that layout the stricter deck marks no
slice or SRAM gate and three top-level gates at 200.1 to 200.7, under the
220 that may stand; the top's whole run ended SIGNOFF PASS with 30
checks, at +0.328 ns of setup, +0.079 ns of hold and 138.43 mW, and the
slice's whole and ``--release`` runs SIGNOFF PASS with 27 and 28. Its
skew on ``core_clk`` at the rising edge, 0.507 ns, misses the budget of
0.5 ns by 7 ps (levels report). The top's ``--release`` run of that layout ended SIGNOFF PASS with 31 checks, ``record`` among them (17 of 17) (run 090).

1.2 Figures
-----------

The main figures are given in the following table. Timing is sign-off's,
at the slow corner for setup and the worst corner for hold, over both
modes.

=====================================  ======================  ==========================  ===================
figure                                 ECO chip (release 1.0)  revision 1.1                mended (089)
=====================================  ======================  ==========================  ===================
setup slack, top (ns)                  +0.111 (050)            +0.111 (071), +0.079 (079)  +0.254
hold slack, top (ns)                   +0.048 (050)            +0.041 (071), +0.078 (079)  +0.080
setup / hold slack, slice (ns)         +0.919 / +0.022 (045)   +0.766 / +0.036 (071)       +0.512 / +0.044
power on the workload (mW)             187.84 (050)            133.33 (071), 134.08 (079)  138.47
slice power (mW)                       3.315 (045)             1.745 (071)                 1.833, own bench
static IR drop, VDD, top / slice       1.26% / 0.088%          0.60% / 0.048% (071),       0.68% / 0.057%
                                                               0.61% top (079)
clock pin slew, typical (ps)           --                      126 (071)                   122.3
DRC, LVS, antennas                     clean (050)             clean (071, 079)            clean
skew over registers, core / drop (ns)  0.398 / 0.375 (053)     1.028 / 0.892 (071),        0.467 / 0.417
                                                               0.449 / 0.429 (078)
flat timing, fast hold (ns)            --                      +0.045 (071), +0.080 (079)  +0.054
die                                    2,610 µm                2,590 µm                    2,630 µm
lines / branches covered, top          99.89 / 99.33% (058)    99.89 / 99.39% (071)        99.79 / 99.07%
mutants caught, all / control, top     28 of 30 / 20 of 20     26 of 30 / 20 of 20         26 of 30 / 19 of 20
                                       (058)                   (071)
=====================================  ======================  ==========================  ===================

The hand-off views of the revision's top and slice were built last
from run 089's ``--release`` runs (``make handoff``, excerpts in
``runs/handoff``). Those of the revision before the mends came from runs
079 and 071.

1.3 Open items
--------------

- Release 1.1 before the mends was not built again in one piece with the
  clock balance stage (its parts: runs 078, 079 and 080). The mended
  revision was (run 089).
- In ``shift`` the drop multiplexer's test input cannot be fed from the
  core clock pad in time (need 0.486 ns, best feed 1.352 ns), so it stays
  on the core tree, and the shift-mode hold repair took 652 cells against
  451 in release 1.0's same step (run 067). The ``shift`` hold round
  after the clock balance stage took 611 more (run 078).
- The own run ``rx_edge`` catches the receive store survivor on 10 of 12
  channels, and sign-off's mutants check does not count the own runs.
- The receive stores' ``local_bytes`` and ``next_pointer`` (768 flops)
  stay ungated, because their paths have 0.63 to 0.66 ns of slack in the
  ECO chip.
- Nine slices' ``core_clk`` pins read 0.159 to 0.348 ns at the typical
  corner in the clock slew stage's estimate (run 089). Sign-off's clock
  check counts registers' clock pins alone (worst 122.3 ps).
- The top's control mutant 97, the receive store's landed pointer gate
  held open in channel 7, survives the locked bench (run 089). The own
  run ``rx_edge`` catches it on that channel.
- The own run ``late_resume_order`` does not catch a receive store that
  resumes 4 to 11 bytes behind its writes after an alarm.
- The stricter antenna deck marks three top-level gates at cumulative
  ratios of 200.1 to 200.7 against 200 on Metal4 on the mended top's
  layout with diodes at the blocks' edges (run 090), under the 220 that
  may stand, and no gate inside a slice or an SRAM. Run 089's layout, the
  one released, breaks the rule at ``u_chan_5/core_clk`` (311 on Metal4).
- The router's antenna check reads a net into a slice pin well below the
  strict deck (114 against 294.7 at Metal3 in run 090's first layout), so
  the diodes beside the blocks' pins, not that check, hold those nets.
- The E3 C-3 byte layout still rests on one secondary transcription of
  ITU-T G.707, clause 10.1.2.2.
- The slice's testbench does not judge the E3 start position after a
  line reset, and accepts 43 to 45 long slots a frame, since the
  Specification, section 2.2, gives one long slot in 17 (45) and a frame
  of 14,579 cycles (44).
- After a line clock stop without ``LINE_RESET`` the mapper sends starved
  zeros among the first 90 to 550 line bits once the clock runs again
  (own run ``line_stop``, run 083). The Interface, section 5.1, allows a
  line clock to be absent only while ``LINE_RESET`` holds the channel.
- Release 1.0 drops the receive store's last byte before LOP or AIS when
  it opens a 16-bit word, and a ``CORE_RESET`` between two H1s restarts
  its TU-3 with neither TU-AIS nor NDF (own runs ``late_lop_odd`` and
  ``core_reset_short``). Revision 1.1 mends both (run 089).
- The first frame after ``rst_n`` carries an extra ``add_c1j1`` pulse, and
  the one or two transmit store reads that straddle the end of a drop
  clock pause can return a byte written over during the pause.

2 Release 1.0
=============

Release 1.0 holds the frozen chip ``hingeback``, its hardened channel slice
``hb_chan`` and the ECO chip, which adds the receive all-ones substitute of
the Specification, section 8, to the frozen layout. Each is signed off by
the installed ``signoff`` command. The release commit is c72b889. The
tag ``v1.0`` that was made there did not reach the project's repository,
so this page and the README name the commit.

2.1 Verdicts
------------

The sign-off verdicts are given in the following table, with the runs that
gave them. ``runs/`` holds a record of each run.

==============  ===========================  ===========================  ==============================
level           whole ``signoff run``        ``signoff run --release``    runs and commits
==============  ===========================  ===========================  ==============================
``hb_chan``     SIGNOFF PASS, 27 checks      SIGNOFF PASS, 28 checks      whole 043, 045, 051;
                                                                          release 043
``hingeback``   SIGNOFF PASS, 30 checks      SIGNOFF PASS, 31 checks      whole 043, 045, 051;
                                                                          release 043
ECO chip        SIGNOFF PASS, 31 checks      SIGNOFF PASS, 32 checks      whole 050, 051;
                                                                          release 052
==============  ===========================  ===========================  ==============================

Runs 043, 045 and 051 are ``make signoff`` (now ``make signoff-1.0``) from a clean checkout with an
empty ``build/`` (commits b2d3733, 20d2b6f and 9afe36a), and gave the
frozen chip and the slice the same figures to the last digit. Run 051 went
on to build the ECO chip from the frozen top's final database and to sign
it off (SIGNOFF PASS, 31 checks), all in 362 minutes with exit status 0,
and gave the ECO chip the figures of run 050 to the last digit. The
project's own checks passed on every chip: the four-state runs, the
levels report, flat timing and the scan shift through every chain (runs
045 and 051, and for the ECO chip runs 053 and 051).

2.2 Figures
-----------

The main figures are given in the following table. Timing is sign-off's,
at the slow corner for setup and the worst corner for hold, over both
modes.

=====================================  ======================  ======================
figure                                 frozen chip             ECO chip
=====================================  ======================  ======================
setup slack (ns)                       +0.109 (045)            +0.111 (050, 052)
hold slack (ns)                        +0.030 (045)            +0.048 (050, 052)
power on the workload (mW)             185.57 (045)            187.84 (050, 052)
static IR drop, VDD                    1.23% (045)             1.26% (050, 052)
DRC, LVS, antennas                     clean (045)             clean (050, 052)
skew over registers, core / drop (ns)  0.354 / 0.425 (045)     0.398 / 0.375 (053)
lines / branches covered               99.88 / 99.31% (057)    99.89 / 99.33% (058)
mutants caught, all / control          28 of 30 / 20 of 20     28 of 30 / 20 of 20
                                       (057)                   (058)
[frozen] cells added / removed         --                      2,892 / 6 (050)
[frozen] resized / moved               --                      0 / 0 (050)
[frozen] nets rerouted                 --                      5,177 (050)
=====================================  ======================  ======================

The slice's own figures are +0.919 ns of setup slack, +0.022 ns of hold
slack, 3.32 mW and a static drop of 0.088% (runs 033 and 045), with 100%
of lines and branches covered and 28 of 30 mutants caught (run 059).

2.3 Hand-off files
------------------

``make handoff-1.0`` (``make handoff`` at the release commit) builds, for
the frozen chip, the ECO chip and the slice,
the GDS with seal ring and fill, the LEF, Liberty at three corners, the
final netlist with and without supply pins, SPEF at each sign-off corner,
an SDC for each mode, the timing reports of both modes at three corners,
the IR-drop reports of VDD and VSS, and a manifest with each file's
checksum and the commit that built it (59 files each). The frozen chip's
and the slice's were built on run 045's build and the ECO chip's on run
050's. Excerpts are in ``runs/handoff/``. ``build/`` is not committed, and
the targets rebuild every file from committed sources. The pad list and
the bond diagram are generated from the frozen chip's final database
(``make pad-list``) and committed with their generator.

2.4 Open items
--------------

- The bench runs for longer than the 40 s of sign-off's guidance: 52 to
  55 s for the four frozen runs and 172 to 179 s for the eleven runs of
  the ECO chip, on a loaded machine (runs 052, 054, 057, 058).
- Surviving mutants, each with its reason in the testbench notes: at the
  top, ``hb_mapper``'s group bit 3 (equivalent) and channel 12's increment
  clock gate with its clock inverted; at the slice, the desynchronizer's
  offset update without reset, the capture FIFO's ready term and the
  demapper's ``rx_j1`` term (runs 057 and 059). The ECO chip's survivors are the top's two (run 058).
- The stricter antenna deck marks one gate inside an SRAM macro at a
  ratio of 204.1 against 200 (run 038). It is not part of sign-off, and
  sign-off's guidance for this kit lets a ratio up to 220 stand there.
- The E3 C-3 byte layout rests on one secondary transcription of ITU-T
  G.707, clause 10.1.2.2, and was not compared with the Recommendation.
- The ECO chip's chains are 1,339 to 1,393 flops long (run 053), because
  its 216 new flops join five of the eight chains next to frozen flops.
- The defects given in the Specification, section 9.10, stay in release
  1.0, whose RTL is kept as released: the receive trace takes one byte per
  NORM report and restarts at every NDF, the payload bytes after the H2
  that leaves NORM are dropped, so a J1 at offsets 680 to 764 of the last
  NORM window never reaches the trace or the receive store, REI can exceed 8, a transmit store
  need not re-centre after a drop clock pause, line bits are dropped for
  up to a DS3 row or an E3 subframe after ``LINE_RESET`` ends, J1 marks
  before the first C1 mark after a reset can align the wrong VC-4, an NDF
  can carry a J1 offset measured before a C1 mark that moved the add
  frame, where no J1 lies in the moved frame, a
  ``CHAN_STATUS`` read or a G1 can mix the old and new AIS and LOP bits
  for a core cycle, the SPI read data are loaded at bit 24 without
  waiting for the acknowledge, the receive store drops the last byte
  written before LOP or AIS when it opens a 16-bit word, and a
  ``CORE_RESET`` between two H1s restarts the TU-3 with neither TU-AIS
  nor NDF. The own runs of ``make lp-defects`` fail on the ECO chip's RTL
  with each of them (runs 081, 086 and 089). Revision 1.1 mends them.
