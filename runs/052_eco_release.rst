052 ECO chip's release run
==========================

``signoff run signoff/hingeback_eco.toml --release -j 6`` on run 050's
build (the sealed layout of run 049), from a checkout of commit 9afe36a,
ended **SIGNOFF PASS**: 32 checks passed, ``rebuilt`` and ``faults`` not
applicable, in 89 minutes (02:20 to 03:49). The report's ``release`` flag
is set and no check was left out. The first release run, started after
run 050, was stopped with the session before its verdict.

The release bars judged the same figures as the whole run:

==========================================  ===============  ===============
figure                                      run 050          run 052
==========================================  ===============  ===============
setup slack, slow corner, both modes (ns)   +0.111           +0.111
hold slack, every corner, both modes (ns)   +0.048           +0.048
power on the workload (mW)                  187.84           187.84
static IR drop (VDD)                        1.26%            1.26%
DRC markers                                 0                0
coverage, lines / branches                  99.77% / 99.06%  99.77% / 99.06%
mutants caught, all / control               28 / 18          28 / 18
frozen: cells added / removed               2,892 / 6        2,892 / 6
frozen: nets rerouted                       5,177            5,177
bench simulation (s)                        177              179
==========================================  ===============  ===============

The DRC note says that the kit's extra rules were not run, since the
layout has more than 10,000 cells. The bench note repeats that its runs
take over the 40 s guidance. The surviving mutants are those of run 050
(``hb_mapper`` group bit 3, channel 12's increment clock gate, and the
control mutants in the bus reset multiplexer and the re-centre snapshot).
The bench of commit 332a3d7 catches the last two on hand-mutated copies;
this run used the bench before it.
