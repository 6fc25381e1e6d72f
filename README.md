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

The picture is the frozen chip's routed top after its final repair (run
037). The documents are in `doc/`: the specification, the interface (pins,
registers, formats), the design review, the integration notes and the pad
list with its bond diagram.

## Status

The RTL is frozen at commit 30faefe. The outlines follow the requirements'
starting utilization of 52% on the freeze netlists (Specification, section
6.1): a slice of 343.20 by 219.24 µm (56 rows) and a die of 2,610 by
2,610 µm (6.812 mm², core 1,930 µm, keep-out 386 µm).

Both levels are **signed off**. `make signoff` ran from a clean checkout
with an empty `build/`, in one piece, at commit 6bb2dac (171 minutes) and
again at commit b2d3733 (67 minutes on a faster machine), with the same
figures: the slice's whole `signoff run` ended SIGNOFF PASS (27 checks) and
the frozen top's SIGNOFF PASS (30 checks), and the project's checks passed
(run 043). `signoff run --release` on that build ended SIGNOFF PASS at both
levels (slice 28, top 31 checks). The hand-off views of the frozen chip and
the slice are built (`make handoff-frozen handoff-slice`, 59 files each;
excerpts in `runs/handoff/`). The ECO chip is routed (run 044) and its
whole sign-off run ended SIGNOFF FAIL (equivalence, RTL comparison,
gate-level runs, setup and slew).
`runs/README.rst` lists every run.

The targets of the requirements against the measured results of the frozen
chip are given in the following table. Top timing is sign-off's, with the
slices' timing views. The ECO chip (Specification, section 8) is routed (run 044) and fails
sign-off, so it has no column of its own yet.

| target | required | frozen chip, measured | run |
|---|---|---|---|
| core clock, slice (slow corner, 5% OCV) | 8.573 ns | +0.919 ns setup slack | 033 |
| core and bus clocks, top (slow corner, 5% OCV) | 8.573 / 12.860 ns | +0.109 ns setup slack at worst, both modes | 043 |
| hold, slice / top (every corner, both modes) | >= 0 | +0.022 ns / +0.030 ns (fast corner) | 043 |
| add outputs, 5 ns before to 1.5 ns after `add_clk`, 10 pF | window | met at every corner: +0.629 ns slow setup, +0.186 ns fast hold | 038 |
| receive data, 3 ns either side of `rx_clk_N` | window | met at every corner through the slices' views: +3.630 ns setup, +4.675 ns hold | 038 |
| drop, line and SPI budgets | specification | met in both modes at every corner (`spi_miso` +49.73 ns setup, +2.28 ns hold) | 038 |
| add latency, drop pad to add pad | <= 6 bus cycles | 5 | bench `workload` |
| bus bytes per cycle | >= 1.0 | 1.0 | bench `workload` |
| starting utilization, slice / top | 52% | 52.03% / 52.07% (67.4% / 55.1% after routing) | 043 |
| die | larger of the 52% core with its ring and the pad ring; at most a 2,640 µm square | 2,610 µm square, 6.812 mm², set by the core (pad ring 2,585 µm) | 034 |
| clock skew budget, `core_clk` / `drop_clk` (slow) | 0.5 ns | 0.354 / 0.425 ns over registers, SRAM pins and slices' registers | 043 |
| signal routing | Metal1 to Metal5 | Metal2 to Metal5 at both levels, no router violation | 033 / 037 |
| static IR drop, slice / top | 1.0% / 2.0% | 0.088% / 1.23% | 033 / 043 |
| power on the workload, slice / top | -- | 3.32 mW / 185.6 mW (slices by their own runs' figures) | 043 |
| metal density | 35% of the die, 25% of each 800 µm window | Metal2 41.78% of the die, every window at least 31.4% | 038, 039 |
| scan | 8 chains, balanced | 1,337 to 1,339 flops a chain, shift simulated through every chain | 034 |
| cells | about 32,000 (corrected to 57,000 at freeze) | 28,131 at the top and 2,369 in each slice, buffers and ties aside | 033 / 038 |
| coverage, slice / top | 90% of lines and branches | 100% and 100% / 99.8% and 99.0% | 033 / 038 |
| mutants caught, slice / top | 85% | 26 / 27 of 30 | 033 / 038 |

## Closed and open

Closed: the specification, interface, design review (R1 to R18, N1 to N4)
and integration documents; the reference model; the RTL of every unit at
full size, frozen; the bench, whose frozen runs pass at both levels on the
RTL and on the synthesized and final netlists; constraints for both levels
and both modes; both outlines derived from the freeze netlists at 52%; the
slice from RTL to GDS and its whole sign-off (run 033); the top's
floorplan at the derived die, pad ring, keep-out, macros, power grid,
placement with stitched chains, clock trees balanced to the slices'
insertion, shift-mode hold repair, detailed route, final repair, seal ring
and the project's own metal, Activ and GatPoly fill; the project's own
checks (four-state Icarus run, floorplan check, levels report, flat timing,
scan shift through every chain of both levels, the stricter antenna deck);
the pad list and bond diagram; the ECO's specification, patch, model and
testbench runs.

Open:

- The stricter antenna deck (`make antenna-strict`, not part of sign-off)
  marks one gate inside `u_tx_store_w1`'s SRAM macro at a cumulative metal
  ratio of 204.1 against 200 (Ant.b, 10 markers at one place).
- In shift mode the bus domain's registers are clocked 0.5 to 0.7 ns after
  the core domain's, because the drop clock multiplexer's test input hangs
  on the tree's trunk; 446 hold cells cover it (run 035).
- The ECO chip: its layout stage ran on the rebuilt final database in 23
  minutes on 8 threads (run 044): 2,831 cells added, 6 removed, 0 frozen
  cells resized, 3,330 nets routed again, 0 antenna nets, the patched
  database equal to the new netlist by the stage's own random-pattern
  simulation, which proved too weak: the whole sign-off run ended SIGNOFF
  FAIL on equivalence (96 registers of the new logic), the RTL comparison,
  two ECO gate-level runs, setup (-2.422 ns, 8 endpoints) and slew (6
  pins). The ECO chip has no release run and no hand-off files.
  The ECO's bench takes 130 s, over the 40 s budget of a bench.
- The E3 C-3 byte layout follows one secondary transcription of ITU-T
  G.707, clause 10.1.2.2, and was not checked against the Recommendation.
- Mutants that survive the bench: three at the top (run 038: a mapper
  comparison bit stuck, `scan_en` inverted at its pad, a slice clock
  gate's clock inverted) and four at the slice (run 033: in the demapper's
  fill sample, the desynchronizer's offset update without reset, and two
  in the capture FIFO's pointer logic). They call for better tests.
- Release 1.0 is not made: the frozen chip and the slice pass `--release`
  (build of run 043), the ECO chip is not signed off.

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
the top's final repair, runs `signoff run` whole at each level, and then
the project's checks (`make checks`) and the shift simulations
(`make hb_chan-scan-flush scan-flush-top`). It runs outside CI and took 67 to 171
minutes from a clean checkout (run 043). It does not yet build the ECO
chip, which `make hingeback-eco` makes and `signoff run
signoff/hingeback_eco.toml` judges. The thread count is fixed by `NUM_CORES` (the top's
stages by `HINGEBACK_CORES`). Other targets: `make handoff` (hand-off
views of the frozen chip, the ECO chip and the slice), `make pad-list`,
`make unit-table`, `make levels-report`, `make antenna-strict` and
`make eco-rtl`.
