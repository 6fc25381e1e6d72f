079 Whole run of the revision's top with the clock balance stage
================================================================

``signoff run signoff/hingeback_lp.toml --record -j 12`` ran on run 078's
final database, the first built with the clock balance stage in the final
rounds (commit 39288c4). It ended SIGNOFF PASS with 30 checks passed, and
frozen, rebuilt, faults and record not applicable. It took 94 minutes.
The ``record`` check wrote 15 figures to ``runs/signoff.csv``.

An earlier attempt with ``--release --record`` together was refused by the
command (SIGNOFF ERROR: a release compares its figures with the record,
which must be written in a run of its own). The top's ``--release`` run
on this database followed as run 080.

::

    PASS  slack        39 of 39 items passed, 376 s
    PASS  clocks       13 of 13 items passed, 1335 s
    PASS  lvs          22 of 22 items passed, 2203 s
    PASS  power        17 of 17 items passed, 3099 s
    PASS  drc          3 of 3 items passed, 4899 s
    PASS  mutants      2 of 2 items passed, 4927 s
    SIGNOFF PASS hingeback_lp: 30 passed; not applicable: frozen, rebuilt, faults, record

==================================  ==================  ==================
figure                              run 071             run 079
==================================  ==================  ==================
setup slack (ns)                    +0.111              +0.079
hold slack (ns)                     +0.041              +0.078
power on the workload (mW)          133.33              134.08
top clock trees and gates (mW)      12.36               13.10
cell area (um2)                     706,698             711,853
static IR drop, VDD                 0.60%               0.61%
clock pin slew, typical (ps)        126                 126.8
sign-off's ``clock_skew_ns``        1.212               0.928
DRC, LVS                            clean               clean
==================================  ==================  ==================

The power by share is ``make power-breakdown`` on this run's tables
(``build/power079``):

- pads 83.56 mW;
- the top's clock trees and gates 13.10 mW, of which 8.34 mW on
  ``core_clk`` and 4.76 mW on ``drop_clk``;
- registers 13.42 mW;
- logic and hold cells 2.11 mW;
- SRAMs 0.95 mW;
- the twelve slices 20.95 mW, by their own run.

The top's clock trees and gates take 0.74 mW more than in run 071.

The project's checks (``make lp-checks``) ran beside the whole run and
passed, reading its layout and extraction once they were written:

- the gating proof and its failing case;
- the own survivor runs;
- the four-state runs;
- the levels report, with skew 0.449 / 0.429 ns at the slow corner and
  0.228 / 0.214 ns at the fast one;
- flat timing: setup +0.079 ns and hold +0.095 ns at the slow corner, and
  hold +0.080 ns at the fast one;
- the shift through every chain of both levels.

Sign-off's figure ``clock_skew_ns`` is recorded with no limit. It counts
the top's own registers, and is not the specification's measure, which
is the levels report's. It stays above 0.5 ns. The two measures have not
been reconciled.
