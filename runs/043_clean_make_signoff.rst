043 make signoff from a clean checkout, both levels
===================================================

``make signoff`` was run twice from a clean checkout with an empty
``build/``, in one piece, at the default thread counts (``NUM_CORES`` 4,
slice sign-off ``-j 6``, top sign-off ``-j 12``):

- at commit 6bb2dac, 171 minutes (real 171m8s), on an earlier machine;
- at commit b2d3733, 67 minutes (real 66m52s), on a faster machine of the
  same kind. Its figures below are the same as the first run's to the
  last digit.

Both levels' whole ``signoff run`` (``--record``) ended SIGNOFF PASS:

=====================================  =============  ================
figure                                 hb_chan        hingeback
=====================================  =============  ================
verdict                                PASS (27)      PASS (30)
setup slack, slow corner (ns)          +0.919         +0.109
hold slack, every corner, both modes   +0.022         +0.030
power on the workload (mW)             3.32           185.57
static IR drop                         --             1.23% (14.7 mV)
cell area (um2)                        47,604         734,464
mutants caught                         26 of 30       27 of 30
gate-level runs                        --             8 of 8
=====================================  =============  ================

The top's 30 checks include lock (the clean clone at 6bb2dac had no
locked copy beside it, so lock was not applicable there: 29 passed),
DRC (kit deck, 1,793 s on the faster machine), LVS, antennas, density,
IR, equivalence, crossings, the bench, coverage and mutants. The three
surviving mutants at the top are a mapper group bit stuck at 0, ``scan_en``
inverted at its pad, and a slice clock gate's clock inverted; at the slice
four survive. ``runs/signoff.csv`` holds the recorded figures.

The project's own checks after the sign-off runs, from the same make:

- four-state run of the RTL and of the final netlist: XCHECK PASS; the
  deliberate unreset input: XCHECK FAIL, as it must;
- flat timing of the routed top with the slices' netlists and parasitics:
  slow setup +0.109, hold +0.242; fast setup +4.560, hold +0.029 (ns);
- scan flush: slice 784 bits through 392 flops; top 8 chains, 1,467 bits
  each after the marker, 4,178 cycles, no error and no unknown;
- levels report, both levels and corners: PASS. Starting utilization
  52.03% (slice) and 52.07% (top), routed 67.4% and 55.1%. Clock
  insertion at the slow corner: ``core_clk`` 2.499 to 3.558 ns (skew
  0.354), ``drop_clk`` 2.862 to 4.023 ns (skew 0.425), both under the
  0.5 ns budget.

In the first run the levels report stopped on a line that it did not
parse (``internal clock latency`` of the new slice views); the parser was
fixed (commit 0d79b45) and the report was run again on that build, with
the figures above. The slice's GDS had also been merged again by the
netlist four-state check's call of the slice's finish step after its
sign-off run; the merge now runs only when the GDS is missing or older
than its DEF (same commit), and the second run shows no such merge.

The ``rx_clk_div_N`` rows of the levels report give arrivals derived from
the slices' views (about -1.5 and +7.3 ns); they are not tree figures and
are not judged.

The second run's log was read in full for its verdicts. The ``base``
variant's parasitics run inside the flow fails slack (setup -0.314 ns,
fast hold -0.014 ns) by design: it is the input of the final repair, whose
result is the signed-off one.
