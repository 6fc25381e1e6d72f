# Hingeback-MAP

Hingeback-MAP maps twelve DS3 (44.736 Mbit/s) or E3 (34.368 Mbit/s) lines
into the twelve TU-3s of an STM-4 carried on a framer's byte-wide Telecom
bus at 77.76 MHz, and recovers them in the other direction. It is a full
chip in IHP SG13G2 with 96 pads, nine SRAMs and a core clock of
116.64 MHz. The channel slice `hb_chan` (capture FIFO, mapper, demapper,
desynchronizer) is hardened once and placed twelve times under the chip
top `hingeback`, which holds the pad ring, the shared pointer processing,
the elastic stores, the registers and the trace and counter memory.

<img src="doc/hingeback_routed.png" width="400" alt="hingeback routed">

The picture is the routed top after its timing ECO (run 017). The
documents are in `doc/`: the specification, the interface (pins,
registers, formats), the design review and the integration notes.

## Status

The RTL is **frozen at commit 30faefe**. From there on an RTL change needs
a reason from a report, a review or a failing test. The die was derived at
freeze from the measured cell areas (Specification, section 6.1): 2,860 by
2,860 µm, 8.18 mm².

The slice is **signed off**: its whole `signoff run` passes every check
(run 032). The top is **not signed off**. Both levels are routed to GDS
with seal ring and fill, and the top carries its eight scan chains. The
top meets timing in both modes at every corner and passes LVS. Its open
items are listed below and in `signoff/pending`, each with its figure. `runs/README.rst` lists every run.

The targets of the requirements against the measured results are given in
the following table. Top timing is sign-off's, with the slice's timing
views, except where flat timing is named.

| target | required | measured | run |
|---|---|---|---|
| core clock, slice (slow corner, 5% OCV) | 8.573 ns | +0.908 ns setup slack, sign-off | 032 |
| core and bus clocks, top (slow corner) | 8.573 / 12.860 ns | +0.078 ns setup slack at worst (an add output at the pin); +0.078 ns flat across both levels | 018 |
| hold, slice / top (every corner, both modes) | >= 0 | +0.045 ns / +0.035 ns (shift mode, fast corner) | 032 / 018 |
| add outputs, 5 ns before to 1.5 ns after `add_clk`, 10 pF | window | met at every corner, +0.078 ns at slow setup and +0.337 ns at fast hold at worst | 018 |
| receive data, 3 ns either side of `rx_clk_N` | window | +4.71 ns at worst either side, flat timing at the slow corner (+5.00 ns fast) | 018 |
| drop, line and SPI budgets | specification | met in both modes at every corner | 018 |
| add latency, drop pad to add pad | <= 6 bus cycles | 5 | bench `workload` |
| bus bytes per cycle | >= 1.0 | 1.0 | bench `workload` |
| bench coverage, slice / top | 90% of lines and branches | 100% and 100% / 99.8% and 99.0% | 032 / `--only coverage` |
| mutants, slice / top | 26 of 30 | 26 / 27 | 032 / 018 |
| utilization, slice / top | 52% at the start | 49.4% / 52.5%, routed | 032 / 018 |
| die | larger of the 52% core with its ring and the pad ring | 2,860 µm square, set by the core | 015 |
| signal routing | Metal1 to Metal5 | Metal2 to Metal5 at both levels, no router marker | 032, 017 |
| static IR drop, slice / top | 1.0% / 2.0% | 0.078% / 1.04% (VDD), 0.83% (VSS) | 032 / 018 |
| power on the workload, slice / top | -- | 3.30 mW / 184.6 mW (slices by their Liberty views, an estimate) | 032 / 018 |
| scan | 8 chains, balanced | 1,337 to 1,339 flops a chain, shift simulated through every chain | 015 |
| cells | about 32,000 | about 55,000 (28,131 at the top and 2,238 in each slice, buffers and ties aside) | 032, 018 |

## Closed and open

Closed: the specification, interface, design review and integration
documents; the reference model and its generated pointer cases; the RTL of
every unit at full size, frozen; the bench, whose four runs pass at both
levels on the RTL and on the synthesized and final netlists; constraints
for both levels and both modes; the slice from RTL to GDS and its whole
sign-off; the top's floorplan at the derived die, pad ring, keep-out,
macros, power grid, placement with stitched chains, clock trees, shift-mode
hold repair, detailed route, timing ECO, seal ring and fill of every layer;
the project's own checks (four-state Icarus run, floorplan check, levels
report, flat timing, scan shift through every chain of both levels).

Open (each row in `signoff/pending` gives its figure):

- the top's whole run (run 018) misses four checks: its own logic is
  28,131 cells against the 24,000 that the size check allows; one net made
  by the routed ECO breaks the antenna rule (ratio 231.8 against 200); 17
  pins on long nets are over their slew limit at the slow corner (3.0 ns
  against 2.507 at worst), with every path through them met; and
  `rx_data_9` to `rx_data_12` are not constrained in the slice's timing
  view, so only flat timing times them (met, +4.71 ns);
- the crossings, equivalence and RTL checks failed in run 018 for want of
  entries in the top's configuration, and pass with them (run 019);
  a whole run with that configuration is still to be made;
- the kit's deck fails the top on density alone (run 018): Metal2 at
  34.5% of the die against 35% (M2.j) and 42 windows of Metal1 to Metal5
  under 25% (MnFil.h), which the kit's metal fill leaves short for a cause
  not yet found, while every other rule passes, Activ and GatPoly density
  with the project's own fill;
- the routed ECO repairs no antennas and uses none of the resizer's repairs
  (`repair_design` fell back to wire load models and cost 0.77 ns of
  setup; `repair_timing` then crashed), so its slew fixes are one drive
  step or one buffer each;
- the levels report fails its own band at the slice (49.4% against 50% to
  54% after routing); the plan gives only the starting 52%;
- the top's clock trees are wide: sign-off gives 1.62 ns of clock skew
  and 3.35 ns of latency over the top's registers (run 018), and the
  levels report 1.3 ns of spread on `core_clk` over every sink; sign-off's
  clocks check of the port registers passes, and every path meets timing;
- the E3 C-3 byte layout follows one secondary transcription of ITU-T
  G.707, clause 10.1.2.2, and was not checked against the Recommendation;
- three mutants at the top and four at the slice survive, each listed with
  its reason in `tb/README.rst`;
- the planned ECO (Specification, section 8) is not built;
- `make signoff` has not been run from a clean checkout in one piece.

## Test command

The project needs the machine's `signoff` command, which is its sign-off,
with OpenROAD-flow-scripts, Yosys, Verilator, Icarus Verilog, KLayout and
the IHP SG13G2 kit. CI runs `.ci/run`, which calls:

    make ci

That target runs `signoff run signoff/hb_chan.toml --only
lock,design,bench,coverage,mutants` and the same for
`signoff/hingeback.toml`, the slice's flow through placement with its
placed-database checks, `signoff run --early` at both levels (the slice on
its placed database, the top on its synthesized netlist), and the
floorplan check with its deliberate failing input.

`make -k signoff` rebuilds both levels from a clean checkout to GDS, runs
the timing ECO of the top, runs `signoff run` whole at each level, and then
the project's checks (`make checks`) and the shift simulations
(`make hb_chan-scan-flush scan-flush-top`). It takes several hours and
runs outside CI; it has not yet been run from a clean checkout in one
piece. Its stages were run one by one for the runs named above. The
thread count is fixed by `NUM_CORES` (the top's stages by
`HINGEBACK_CORES`).
