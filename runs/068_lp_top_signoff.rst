068 The rebuilt revision top: whole sign-off run
================================================

``make hingeback_lp-signoff-run SIGNOFF_JOBS=7`` (``signoff run
signoff/hingeback_lp.toml --record``) judged run 067's final database at
commit a0bd2f6, with ``signoff run --release -j 6`` beside it in a folder
of its own. The three rows of run 064 were taken out of
``signoff/pending`` before both runs.

The whole run ended SIGNOFF PASS in 112 minutes:

::

    PASS  grid         11 of 11 items passed, 2811 s
    PASS  clocks       13 of 13 items passed, 4681 s
    PASS  ir           2 of 2 items passed, 5070 s
    PASS  mutants      2 of 2 items passed, 6709 s
    SIGNOFF PASS hingeback_lp: 30 passed; not applicable: frozen, rebuilt, faults, record

The ``--release`` run passed the same 30 checks and failed ``record``
alone, because it compared its figures with those that run 064 had
recorded, before this run wrote its own:

::

    FAIL  record       16 of 17 items passed, 0 s
            fail excepted_endpoints: 14232, recorded as 14268 (within 0.02)

A ``--release`` run after the record was not made in this session, for
its two hours.

The figures against run 064 are given in the following table, from the
run's ``report.json`` and the ``--release`` run's power table (``make
power-breakdown``).

=========================================  ======================  ======================
figure                                     run 064                 run 068
=========================================  ======================  ======================
verdict                                    FAIL (grid, ir, clocks) PASS, 30 checks
setup, slow corner                         +0.051 ns               +0.112 ns (``add_data[2]``)
setup inside the core, slow corner         +0.051 ns               +0.170 ns (a report gate)
hold, every corner and mode                +0.032 ns               +0.016 ns (``shift``, fast)
clock pin slew, typical corner             245 ps, 65 pins over    124 ps, none over
static IR drop, VDD / VSS                  not measured            0.60% / 0.47%
power on the workload                      133.17 mW               133.37 mW
top clock tree and gates                   12.15 mW                12.40 mW
cell area                                  715,510 µm²             706,834 µm²
coverage, lines / branches                 99.89% / 99.39%         99.89% / 99.39%
mutants, all / control                     26 of 30 / 20 of 20     26 of 30 / 20 of 20
=========================================  ======================  ======================

The larger leaves and the ten new buffers cost 0.25 mW of clock power.
The hold margin is the thinnest left (a Gray pointer's synchronizer in
``shift``), and the flat timing of run 069 finds a 2 ps hold miss that
this run, on the slices' views, does not.
