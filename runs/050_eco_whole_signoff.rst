050 ECO chip's whole sign-off run
=================================

``signoff run signoff/hingeback_eco.toml --record -j 12`` on the sealed
layout of run 049 (``make hingeback-eco-finish``: the stage's random
verify, the flow's report and GDS steps, seal ring and fill) ended
**SIGNOFF PASS**, 31 checks passed (rebuilt, faults and record not
applicable), in 4,742 s. ``runs/signoff.csv`` holds its recorded figures.

==========================================  =================
figure                                      run 050
==========================================  =================
setup slack, slow corner, both modes (ns)   +0.111
hold slack, every corner, both modes (ns)   +0.048
power on the workload (mW)                  187.84
static IR drop (VDD)                        1.26%
cell area (um2)                             777,717
logic cells at the top                      30,055
bench runs                                  28 of 28
gate-level runs                             22 of 22
coverage, lines / branches                  99.77% / 99.06%
mutants caught, all / control               28 of 30 / 18 of 20
frozen: cells added                         2,892
frozen: cells removed                       6
frozen: cells resized / moved               0 / 0
frozen: nets rerouted                       5,177
==========================================  =================

Equivalence with the patched RTL's netlist, the RTL comparison, DRC with
density, LVS, antennas, crossings, clocks, the SDC checks, IR, power and
the levels report passed. The bench's runs took 177 s of simulation in
all, over the 40 s guidance. The layout's first route and extraction
came from run 046, not from one ``make hingeback-eco``, and ``make
signoff`` has not run with the ECO in one piece.
