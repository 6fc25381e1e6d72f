088 Release-level whole runs of the mended revision
====================================================

Both levels of the mended revision were judged again on their current
builds, the slice on run 082's layout and the top on run 087's, with a
``--record`` run and then a ``--release`` run at each level (commit
96732b3 and later, 14 jobs unless given). No layout was changed.

Slice bench
-----------

A release counts only a level's own bench toward the mutants bar. The
slice's own bench was the locked chip testbench, which catches 25 of the
slice's 30 drawn mutants, and its extra bench, the own chip run
``line_stop_reset``, caught the 26th. The slice now has a testbench of
its own, ``tests/slice/hb_chan_tb.sv``, which drives one ``hb_chan`` at
its ports with a modelled frame counter and stores, in ten runs
(testbench notes, section 7). It replaces both chip benches in the
slice's configuration, whose SRAM models and pad libraries were there
only for the chip bench and are gone with it.

The results of the slice's whole run on each bench are given in the
following table. The first column is the run of this record on the chip
bench (10 jobs, before the change), the second the record run on the
slice bench (5 jobs).

=====================================  ======================  ======================
figure                                 chip bench              slice bench
=====================================  ======================  ======================
verdict                                SIGNOFF PASS, 27        SIGNOFF PASS, 27
lines / branches covered               100% / 100%             100% / 100%
mutants, all / control, own bench      25 of 30 / 19 of 20     27 of 30 / 19 of 20
mutants with the extra bench           26 of 30                --
RTL simulation of all runs             108.8 s                 14.2 s
power on the workload                  1.777 mW                1.833 mW
static IR drop, VDD                    0.053%                  0.057%
setup / hold slack                     +0.512 / +0.044 ns      +0.512 / +0.044 ns
wall time                              41 minutes              9 minutes
=====================================  ======================  ======================

The slice bench's workload is one DS3 channel in loopback at the
nominal rate. On it the slice's power is 3.1% higher than that of
channel 1 on the chip's workload, and the top counts each slice with the
new figure. The survivors are mutants 12, 16 and 29 and control mutant
96, whose reasons are given in the testbench notes, section 6:

::

    note: survivor 12 (all): rtl/lp/hb_mapper.v:285: bit 1 of a constant inverted in 'row == 4'd8', ...
    note: survivor 16 (all): rtl/hb_desync.v:134: u_desync.update_offset is never reset
    note: survivor 29 (all): rtl/lp/hb_mapper.v:285: 'row == 4'd8' stuck at 1 in '~e3_mode | ...
    note: survivor 96 (control): rtl/lp/hb_demapper.v:228: u_demapper.rx_j1 stuck at 0 in 'synced | rx_j1', ...

The slice's ``--release`` run then ended SIGNOFF PASS with 28 checks in
4 minutes, ``record`` among them (16 of 16 figures within their bounds).

Top
---

The top's ``--record`` run on run 087's final database (14 jobs, 70
minutes) ended SIGNOFF PASS with 30 checks. Its ``levels`` check read
the slice's ``--release`` run, on the same GDS and RTL:

::

    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS hingeback_lp: 30 passed; not applicable: frozen, rebuilt, faults, record

Its figures moved from run 083's record as follows, and were recorded.

=====================  ==================  ==================
figure                 run 083             run 088
=====================  ==================  ==================
setup / hold slack     +0.586 / +0.033 ns  +0.502 / +0.069 ns
power on the workload  135.04 mW           135.66 mW
cell area              729,735 µm²         727,121 µm²
excepted endpoints     14,620              14,582
synthesized cells      29,541              29,417
=====================  ==================  ==================

On the same database, run 087's release run read 135.00 mW. The
0.66 mW between them is the twelve slices' share of the slice bench's
higher figure (12 x 0.055 mW). The top's ``--release`` run
then ended SIGNOFF PASS with 31 checks in 68 minutes (12 jobs):

::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hingeback_lp: 31 passed; not applicable: frozen, rebuilt, faults

The other figures of the top's runs are given in the following table.

=====================================  ======================
figure                                 value
=====================================  ======================
static IR drop, VDD                    0.62%
clock pin slew, typical                140.8 ps
lines / branches covered               99.89% / 99.17%
mutants caught, all / control          26 of 30 / 20 of 20
add outputs, slow setup / fast hold    +0.502 / +0.141 ns
cells, synthesized / placed            29,417 / 39,402
DRC, router violations                 0, 0
=====================================  ======================

Project's checks
----------------

``make -k lp-checks`` ran on the same builds, with flat timing on the
sign-off extraction of run 087's final database
(``LP_FLAT_TOP_RUN=build/signoff/hingeback_lp_087rc``) and the slice's
run of this record. They ended with exit status 0 in 38 minutes,
with the results given in the following table.

=============================================  ==================================================
check                                          result
=============================================  ==================================================
gating proof and its failing case              ``LP_EQUIV PASS`` on 12 units, and the faulty
                                               copy fails as it must
own survivor runs                              pass on the RTL, fail on each mutant
own defect runs                                16 pass on the revision's RTL and fail on release
                                               1.0's; ``line_stop_reset`` passes and fails on
                                               the faulty capture FIFO; ``line_stop`` and
                                               ``late_lop_odd`` stay listed misses
four-state runs                                ``XCHECK PASS``, 37 control outputs known, RTL
                                               and netlist
levels report, slow corner                     start 52.26% within 51.62% to 52.38%; skew rise /
                                               fall ``core_clk`` 0.442 / 0.558 ns, ``drop_clk``
                                               0.439 / 0.432 ns
flat timing, slow / fast                       setup +0.502 / +4.503 ns, hold +0.120 / +0.051 ns
shift through every chain                      slice 810 bits through 405 flops; top 8 chains,
                                               1,530 bits each after the marker
=============================================  ==================================================

A first start of the checks was stopped: the cache's slice results
carried the dates of the copy from run 084's clone, older than the
checked-out sources, so the scan flush's make rules rebuilt the slice
from synthesis. Before it was stopped in detailed routing, its netlist
and its databases up to global routing came out equal by SHA-256 to
those of run 082, and the final databases were not touched. The dates
of the cache were then set in stage order.

Start of a one-piece build
--------------------------

``make -k signoff`` was started on a clean clone of commit 1e993b3 with
an empty ``build/`` and an empty HOME, and stopped 60 minutes later, in the top's first final round, since
the whole build takes longer than the time that was left. The results
it reached are given in the following table, compared by SHA-256 with
the builds that this record judged.

=====================================  ==================================================
result                                 against runs 082 and 087
=====================================  ==================================================
slice netlist, final database, views   equal (``1_2_yosys.v``, ``6_final.odb``, LEF and
                                       the three Liberty views)
slice GDS and SPEF                     equal but for the GDS's BGNLIB and BGNSTR dates and
                                       the SPEF's ``*DATE`` line
slice whole run, ``--record``          SIGNOFF PASS, 26 checks (``lock`` has no locked
                                       folder beside a clone)
slice ``--release`` run                SIGNOFF PASS, 27 checks
top, synthesis to global route         equal (``1_2_yosys.v``, ``2_floorplan.odb``,
                                       ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``)
top, detailed route and routed base    equal (``5_2_route.odb``, base ``6_final.odb``,
                                       ``6_final.v`` and ``6_final.def``), with the same
                                       count of violations at every router iteration
=====================================  ==================================================

Not run
-------

``make signoff`` was not run in one piece to its end. The top's
``--record`` run on the chip-bench slice run was stopped after 42
minutes, once the slice's bench had changed, since the top counts each
slice with its own run's power.
