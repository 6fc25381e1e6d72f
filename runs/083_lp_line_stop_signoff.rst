083 Line clock stops, the slice's mutants and the mended whole runs
====================================================================

Run 082 left the mended slice one mutant short of its bar (25 of 30
against 26) and the top's levels report outside its starting utilization
band. This run adds own runs that stop a line clock, counts one of them
in the slice's sign-off, widens the band by the core's snap, and repeats
both whole runs on run 082's databases in the same clone.

Line clock stops
----------------

Survivor 19 of run 082's draw holds bit 0 of the core side's Gray decode
of the capture FIFO's write pointer at 1. While the FIFO holds bytes the
mapper never reads the newest one, so no locked run sees it. Once the
line clock stops and the FIFO drains with its write pointer on an even
code, the mapper takes a byte that was never written. The add testbench
got two runs that stop channel 5's line clock four times for 10 µs:
``line_stop_reset`` sets ``LINE_RESET`` for 4 µs as the clock runs again,
and ``line_stop`` simply lets it run. Both require every whole byte
sampled before a stop to be sent in order before the starved zeros.

On a copy of the RTL with the fault, ``line_stop_reset`` fails on the
byte read at a stop:

::

    ERROR at 884.552 us: ch5: piece 1 of the add payload (1976 bits) follows the line only over its first 1968 bits

On the revision's RTL it passes, and the stops end on 2, 0, 5 and 6 bits
of a byte not yet complete:

::

    NOTE  at 884.552 us: ch5 stop 1: line bits sent up to 24838, last bit sampled 24840, sent again from 25277
    NOTE  at 884.552 us: ch5 stop 2: line bits sent up to 27244, last bit sampled 27244, sent again from 27681

``line_stop`` fails on the revision's RTL. After the clock runs again
the mapper stays started and takes each byte from the empty FIFO as it
completes, so it sends starved zeros among the first 90 to 550 line
bits after three of the four stops, 8 to 16 zeros each (read from the
payload of a run with a 2.5 ms tail, which follows the line without a
break for its last 111,405 bits). The Interface gives no rule for the
C-3 after a line clock stop. The run stays in as a listed miss.

Sign-off's slice configuration now runs ``line_stop_reset`` as an extra
bench. Its mutants check alone (``--only mutants``, 8 jobs, 25 minutes)
caught 26 of 30, survivor 19 by the new run, and the rest of the draw
as before:

::

    19,all,caught,hingeback_add_tb.test=line_stop_reset,"rtl/hb_capture.v:64: 'from_gray[i+1] ^ gray[i]' stuck at 1, ..."
    note: all: 83.3% by the design's own bench alone, which is what binds at a release

Levels report band
------------------

The band of the top's starting utilization allowed only for the die's
rounding to 10 µm. The core inside the rounded die is also cut down to
whole sites and rows, which took the mended top's core to 1,929.60 x
1,927.80 µm. The band now adds one site (0.48 µm) and one row (3.78 µm)
to the rounding on each side, and runs from 51.62% to 52.38%. The top
starts at 52.28% and passes. With 20 rows taken off the floorplan's core,
the report fails (``starting utilization 54.42% outside 51.61% to
52.39%``). The script is shared with release 1.0, whose top starts at
52.07% (run 045), inside the old band and the new one, so its verdict
does not change. It was not run again for release 1.0.

Whole runs
----------

The clone of run 082 was brought to commit bb34a8d. Its databases were
not rebuilt, so both runs judge run 082's layout.

The slice's whole run (``--record``, 14 jobs, 30 minutes) ended
``SIGNOFF PASS hb_chan_lp: 26 passed``. Its figures equal run 082's in
runs/signoff.csv, digit for digit: setup +0.512 ns, hold +0.044 ns,
1.777 mW, 46,360 um2. Coverage is 100% of lines and branches, and the
mutants 26 of 30 and 19 of 20 control.

The top's whole run (``--record``, 6 jobs beside other work, 115
minutes) ended ``SIGNOFF PASS hingeback_lp: 29 passed``, with ``levels``
now reading the slice's passing run:

::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 6852 s
    PASS  drc          3 of 3 items passed, 5858 s

Its figures equal run 082's: setup +0.586 ns, hold +0.033 ns (``shift``,
fast corner), 135.04 mW, cell area 729,735 um2, IR drop 0.61%, coverage
99.89% of lines and 99.17% of branches, mutants 26 of 30 and 20 of 20
control, with the same four survivors. Sign-off's ``clock_skew_ns`` reads
1.199 ns and its clock slew 122.5 ps.

The project's checks (``make -k lp-checks``) ran in the clone on both
whole runs and ended with exit status 0 in 33 minutes. The gating proof
passed on 12 units and its failing case failed, the own survivor and
defect runs passed and failed as required (``trace_late`` and
``line_stop`` failing as listed misses), the four-state runs passed on
the RTL and netlists, the levels report passed at both levels, flat
timing passed (+0.586 / +0.126 ns at the slow corner, +4.561 / +0.053 ns
at the fast one), and the shift passed through every chain of both
levels.

::

    PASS  starting utilization 52.28% within 51.62% to 52.38%
    LEVELS REPORT PASS hingeback slow
    FLUSH PASS 8 chains, 1530 bits each after the marker, 4367 cycles

``make handoff`` then built the hand-off views of both levels from these
runs (5 minutes); the excerpts in ``runs/handoff`` are regenerated from
them.

What was not run
----------------

Neither level was run with ``--release``. At a release the extra bench
does not count, and the slice's own bench catches 25 of 30.
