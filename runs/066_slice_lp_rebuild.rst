066 The revision's slice rebuilt on a new machine
=================================================

The build cache was empty at the start of this run, so ``make
hb_chan_lp-views NUM_CORES=8`` built the revision's slice again from the
committed RTL and scripts (commit 9250133), in 6 minutes 20 seconds, and
``make hb_chan_lp-signoff-run SIGNOFF_JOBS=6`` judged it. The whole run
ended SIGNOFF PASS with 27 checks, in 73 minutes beside the top's flow and
a CI trial on the same machine:

::

    PASS  mutants      2 of 2 items passed, 4400 s
    SIGNOFF PASS hb_chan_lp: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

Every figure that the run recorded in ``runs/signoff.csv`` equals run
061's, digit for digit, so the file did not change: 1.74543 mW on the
workload, +0.766 ns of setup and +0.036 ns of hold, 44,126.2 µm² of cells
and 76,036 µm of wire. The top's flow of run 067 reads the timing views
written from this build.
