080 Release run of the revision's top with the clock balance stage
==================================================================

``signoff run signoff/hingeback_lp.toml --release -j 14`` ran on run 078's
final database, after run 079 had written its figures to
``runs/signoff.csv``, with its own output folder. It ended SIGNOFF PASS with 31 checks
passed (frozen, rebuilt and faults not applicable) after about 72
minutes. Its ``record`` check compared 17 figures with run 079's and
passed: setup +0.07933 ns, hold +0.078327 ns, power 134.08 mW.

::

    PASS  mutants      2 of 2 items passed, 4079 s
    PASS  drc          3 of 3 items passed, 4426 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hingeback_lp: 31 passed; not applicable: frozen, rebuilt, faults

With the slice's release run (run 061), both levels of release 1.1 pass
``--release`` with the clock balance stage in the top's final rounds.
