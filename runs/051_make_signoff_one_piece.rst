051 make signoff in one piece, ECO chip included
================================================

``make signoff`` ran from a fresh clone of commit 9afe36a with an empty
``build/``, beside other runs on the same machine, and ended with exit
status 0 after 362 minutes (02:20 to 08:22). It is the first run in which
the ECO chip was built by ``make hingeback-eco`` from the frozen top's final
database in one sequence, and signed off by its whole run right after.

The steps and their times are given in the following table.

==========================================================  ===============
step                                                        ended at
==========================================================  ===============
slice to GDS and its timing views                           02:25
slice's whole ``signoff run`` (beside the top's flow)       03:26
top to GDS (final repair, seal ring and fill)               03:47
top's whole ``signoff run``                                 04:58
project checks, slice and top scan shifts                   05:16
ECO synthesis, patch and equivalence gate                   05:21
ECO first route                                             06:05
parasitics of the first route, second round                 06:55
ECO report, GDS, seal ring and fill                         07:04
ECO chip's whole ``signoff run``                            08:22
==========================================================  ===============

The verdicts were SIGNOFF PASS at every level: the slice 27 checks, the
frozen top 30 and the ECO chip 31. The project's checks passed (four-state
runs on the RTL and with the routed slices, the levels report at both
levels and corners, flat timing at both corners), and so did both scan
shifts. The second round enlarged 477 new drivers and put 36 buffers beside
them, as in run 049.

Every figure matches the earlier runs to the last digit, as given in the
following table.

==========================================  ================  ================
figure                                      earlier run       run 051
==========================================  ================  ================
slice setup / hold (ns)                     +0.919 / +0.022   +0.919 / +0.022
slice power (mW) / IR drop                  3.315 / 0.088%    3.315 / 0.088%
top setup / hold (ns)                       +0.109 / +0.030   +0.109 / +0.030
top power (mW) / IR drop                    185.57 / 1.23%    185.57 / 1.23%
top cell area (um2)                         734,464           734,464
ECO setup / hold (ns)                       +0.111 / +0.048   +0.111 / +0.048
ECO power (mW) / IR drop                    187.84 / 1.26%    187.84 / 1.26%
ECO cell area (um2) / wire (um)             777,717 / 2.590M  777,717 / 2.590M
frozen: added / removed / resized / moved   2,892/6/0/0       2,892/6/0/0
frozen: nets rerouted                       5,177             5,177
==========================================  ================  ================

The earlier figures are those of run 045 for the slice and the frozen top,
and of run 050 for the ECO chip. ``runs/signoff.csv`` was written again by
``--record`` at each level and did not change.

The clone's bench was that of commit 9afe36a, so its mutants figures are
those of run 050 (the ECO chip 28 of 30, control 18 of 20) and not of the
later bench (runs 057 and 058). ``make eco-checks`` did not exist at that
commit. It ran afterwards on the same build from commit 4d218f0 (08:25 to
08:39) and passed: the four-state runs on the ECO RTL and with the routed
slices, the levels report, flat timing (+0.111 ns setup at the slow
corner, +0.048 ns hold at the fast one) and the scan shift through all
eight chains at the lengths of run 053 (1,339 to 1,393 flops).
