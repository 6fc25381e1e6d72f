# Hingeback-MAP

Hingeback-MAP maps twelve DS3 (44.736 Mbit/s) or E3 (34.368 Mbit/s) lines
into the twelve TU-3s of an STM-4 carried on a framer's byte-wide Telecom
bus at 77.76 MHz, and recovers them in the other direction. It is a full
chip in IHP SG13G2 with 96 pads, nine SRAMs and a core clock of
116.64 MHz. The channel slice `hb_chan` (capture FIFO, mapper, demapper,
desynchronizer) is hardened once and placed twelve times under the chip
top `hingeback`, which holds the pad ring, the shared pointer processing,
the elastic stores, the registers and the trace and counter memory.

<img src="doc/hingeback_eco_routed.png" width="300" alt="ECO chip, routed">

The picture is the ECO chip (Specification, section 8) after the second
round of run 049 (`make hingeback-eco-image`): the frozen chip's layout
with the receive all-ones substitute added at the read side of the
receive stores. The documents are in `doc/`: the
specification, the interface (pins, registers, formats), the design
review, the integration notes and the pad list with its bond diagram.

## Status

The RTL is frozen at commit 30faefe. The outlines follow the requirements'
starting utilization of 52% on the freeze netlists (Specification, section
6.1): a slice of 343.20 by 219.24 µm (56 rows) and a die of 2,610 by
2,610 µm (6.812 mm², core 1,930 µm, keep-out 386 µm).

Release 1.0 is made (`doc/release.rst`): the slice, the frozen chip and
the ECO chip are **signed off**. `make signoff` from a clean clone of
commit 9afe36a with an empty `build/` built and signed off all three in
one piece in 362 minutes (run 051): the slice's whole `signoff run` ended
SIGNOFF PASS (27 checks), the frozen top's SIGNOFF PASS (30 checks) and
the ECO chip's SIGNOFF PASS (31 checks), and the project's checks and
both scan shifts passed. Every figure of that run equals the earlier runs
to the last digit (slice and frozen top: runs 043 and 045; ECO chip: run
050). `signoff run --release` ended SIGNOFF PASS at every level: the
slice with 28 checks and the frozen top with 31 on run 043's build, and
the ECO chip with 32 on run 050's build (run 052, commit 9afe36a).

The ECO chip carries [frozen] figures of 2,892 cells added, 6 removed, 0
resized, 0 moved and 5,177 nets rerouted (runs 050 and 051). Its patch is
proved equal to the patched RTL's netlist before layout, and a second
round on sign-off's extraction of the first route enlarged or buffered
the heavy new drivers (run 049), after the first route had missed setup
by 2.192 ns (run 046). The project's checks and the scan shift also pass
on the ECO chip (`make eco-checks`, runs 053 and 051). The hand-off
views of all three were built (`make handoff`, 59 files each; excerpts
in `runs/handoff/`). Commit 9afe36a's clean build (run 051) gave every
layout and timing figure below again; the bench's figures come from
commit 1a939a1 (runs 057 to 059).
`runs/README.rst` lists every run.

The targets of the requirements against the measured results of both
chips are given in the following table. Top timing is sign-off's, with
the slices' timing views. The ECO chip's figures come from its whole run
050, repeated exactly by run 051.

| target | required | frozen chip, measured | run | ECO chip, measured | run |
|---|---|---|---|---|---|
| core clock, slice (slow corner, 5% OCV) | 8.573 ns | +0.919 ns setup slack | 045 | (same slice) | -- |
| core and bus clocks, top (slow corner, 5% OCV) | 8.573 / 12.860 ns | +0.109 ns setup slack at worst, both modes | 045 | +0.111 ns (-2.192 ns before the second round, run 046) | 050 |
| hold, slice / top (every corner, both modes) | >= 0 | +0.022 ns / +0.030 ns (fast corner) | 045 | +0.048 ns | 050 |
| add outputs, 5 ns before to 1.5 ns after `add_clk`, 10 pF | window | met at every corner: +0.829 ns slow setup, +0.120 ns fast hold | 045 | met (slack check) | 050 |
| receive data, 3 ns either side of `rx_clk_N` | window | met at every corner through the slices' views: +3.862 ns setup, +4.675 ns hold | 045 | met (slack check) | 050 |
| drop, line and SPI budgets | specification | met in both modes at every corner (`spi_miso` +49.67 ns setup, +2.30 ns hold) | 045 | met | 050 |
| add latency, drop pad to add pad | <= 6 bus cycles | 5 | bench `workload` | 5 | 050 |
| bus bytes per cycle | >= 1.0 | 1.0 | bench `workload` | 1.0 | 050 |
| starting utilization, slice / top | 52% | 52.03% / 52.07% (67.4% / 55.1% after routing) | 045 | frozen outline, 59.7% placed | 050 |
| die | larger of the 52% core with its ring and the pad ring; at most a 2,640 µm square | 2,610 µm square, 6.812 mm², set by the core (pad ring 2,585 µm) | 034 | unchanged (frozen) | 050 |
| clock skew budget, `core_clk` / `drop_clk` (slow) | 0.5 ns | 0.354 / 0.425 ns over registers, SRAM pins and slices' registers | 045 | 0.398 / 0.375 ns | 053 |
| signal routing | Metal1 to Metal5 | Metal2 to Metal5 at both levels, no router violation | 045 | 0 router violations, 0 DRC | 050 |
| static IR drop, slice / top | 1.0% / 2.0% | 0.088% / 1.23% | 033 / 045 | 1.26% (VDD) | 050 |
| power on the workload, slice / top | -- | 3.32 mW / 185.6 mW (slices by their own runs' figures) | 045 | 187.8 mW | 050 |
| metal density | 35% of the die, 25% of each 800 µm window | Metal2 41.78% of the die, every window at least 31.4% | 038, 039 | kit deck with density passed | 050 |
| scan | 8 chains, balanced | 1,337 to 1,339 flops a chain, shift simulated through every chain | 034, 045 | 216 new flops in chains 1 to 4 and 8 (1,339 to 1,393 a chain), shift simulated through every chain | 053 |
| cells | about 32,000 (corrected to 57,000 at freeze) | 28,131 at the top and 2,369 in each slice, buffers and ties aside | 033 / 038 | 30,055 at the top | 050 |
| coverage, slice / top | 90% of lines and branches | 100% and 100% / 99.88% and 99.31% | 059 / 057 | 99.89% and 99.33% | 058 |
| mutants caught, slice / top | 85% | 28 / 28 of 30; control 19 / 20 of 20 | 059 / 057 | 28 of 30; control 20 of 20 | 058 |
| [frozen] figures | -- | -- | -- | 2,892 cells added, 6 removed, 0 resized, 0 moved, 5,177 nets rerouted | 050 |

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
the pad list and bond diagram (regenerated from run 045's final database,
unchanged); the ECO's specification, patch, model and testbench runs; the
ECO's patch, proved equal to the patched RTL's netlist before layout and
after it (run 046).

Open:

- The bench is over the 40 s that sign-off's guidance gives: the four
  frozen runs took 52 to 55 s and the eleven runs of the ECO chip 172 to
  179 s on a loaded machine (runs 052, 054, 057 and 058). Each ECO run spans 2 to
  4 ms of chip time, to cover the alarm's integration, the substitute's
  rate over several frames and the return of normal data, at about
  150 us a second.
- The stricter antenna deck (`make antenna-strict`, not part of sign-off)
  marks one gate inside `u_tx_store_w1`'s SRAM macro at a cumulative metal
  ratio of 204.1 against 200 (Ant.b, 10 markers at one place, run 038).
  Sign-off's own guidance for this kit lets a ratio up to 220 stand under
  that deck; it is listed because the limit itself is 200.
- In shift mode the bus domain's registers are clocked 0.5 to 0.7 ns after
  the core domain's, because the drop clock multiplexer's test input hangs
  on the tree's trunk; 446 hold cells cover it (run 035).
- The E3 C-3 byte layout follows one secondary transcription of ITU-T
  G.707, clause 10.1.2.2, and was not checked against the Recommendation.
- Mutants that survive the bench are listed in `tb/README.rst` with the
  reason for each. The top's two control survivors of run 050 (the bus
  reset multiplexer in capture mode and the re-centre snapshot) are caught
  by the bench since commit 332a3d7 (runs 054 and 055, control mutants 19
  of 20 at the top and on the ECO chip). That bench let the receive
  store's `starved` mutant survive, which commit 1a939a1 catches again by
  design (run 054's record); with it the top and the ECO chip catch every
  control mutant (runs 057 and 058). Still surviving at the top:
  `hb_mapper`'s group bit 3 (equivalent) and a slice clock gate's clock
  inverted (one increment a cycle early once a frame, with no reference
  at the pins); at the slice, the desynchronizer's offset update without
  reset
  (equivalent), the capture FIFO's ready term, which the specification
  allows either way, and the demapper's `rx_j1` term of `byte_valid`
  (control, equivalent) (run 059).

## Test command

The project needs the machine's `signoff` command, which is its sign-off,
with OpenROAD-flow-scripts, Yosys, Verilator, Icarus Verilog, KLayout and
the IHP SG13G2 kit, and Debian's `xvfb` for the layout pictures. CI runs `.ci/run`, which calls:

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
(`make hb_chan-scan-flush scan-flush-top`). It then builds the ECO chip
from the frozen top's final database (`make hingeback-eco`), runs
`signoff run signoff/hingeback_eco.toml` whole, and repeats the
project's checks and the shift on the ECO chip (`make eco-checks`). It
runs outside CI; the frozen part took 67 to 174 minutes from a clean
checkout (runs 043 and 045). The thread count is fixed by `NUM_CORES` (the top's
stages by `HINGEBACK_CORES`). Other targets: `make handoff` (hand-off
views of the frozen chip, the ECO chip and the slice), `make pad-list`,
`make unit-table`, `make levels-report`, `make antenna-strict` and
`make eco-rtl`.
