# Hingeback-MAP

Hingeback-MAP maps twelve DS3 (44.736 Mbit/s) or E3 (34.368 Mbit/s) lines
into the twelve TU-3s of an STM-4 carried on a framer's byte-wide Telecom
bus at 77.76 MHz, and recovers them in the other direction. It is a full
chip in IHP SG13G2 with 96 pads, nine SRAMs and a core clock of
116.64 MHz. The channel slice `hb_chan` (capture FIFO, mapper, demapper,
desynchronizer) is hardened once and placed twelve times under the chip
top `hingeback`, which holds the pad ring, the shared pointer processing,
the elastic stores, the registers and the trace and counter memory.

<img src="doc/hingeback_lp_routed.png" width="300" alt="Revision 1.1, routed">

The picture is revision 1.1 after its last timing round (run 067,
`make hingeback_lp-image`). The documents are in `doc/`: the
specification, the interface (pins, registers, formats), the design
review, the integration notes, the pad list with its bond diagram and the
release page. `runs/README.rst` lists every run.

## Status

Release 1.1 is revision 1.1 (Specification, section 9): the ECO chip's
function, pin for pin, with 2,883 of the top's 6,222 flops and 105 of each
slice's 393 behind 220 clock gates, and clock trees built from buffers
sized to their loads at both levels. Its slice `hb_chan_lp` is signed off
(run 061, SIGNOFF PASS with 27 checks and with `--release`; rebuilt with
the same figures in run 066). Its top `hingeback_lp` is signed off by its
whole run (run 068, SIGNOFF PASS with 30 checks), at 133.37 mW on the
workload against the goal of at most 150 mW and the ECO chip's 187.84 mW.
The `--release` run beside it passed the same 30 checks and failed only
`record`, since it compared its figures with run 064's before run 068
recorded its own; it was not run again. Two of the project's own checks
miss: flat timing across the hierarchy holds at the fast corner to
-0.002 ns on one slice input (run 069, listed in `signoff/pending`), and
the clock skew over registers is 1.028 ns against the budget of 0.5 ns.

Release 1.0 (release commit c72b889) holds the frozen chip, its slice and
the ECO chip, each signed off (runs 045, 050 and 051); its figures are in
`doc/release.rst`. Its RTL, patch, configurations and targets are kept as
released: `make signoff-1.0` builds and signs off all three from a clean
checkout, which took 362 minutes in one piece (run 051, at commit
9afe36a). It was not run again in this release, because one such run does
not fit beside the revision's build in a working session; its inputs are
unchanged but for scripts that keep their release 1.0 behaviour by default
(the clock fanout sizing, the chain order and the tree's gate filter).

The power on the workload, by share, is given in the following table:
the ECO chip of release 1.0 (run 050, slices by run 045) against the
revision (top by run 068, slices by run 061).

| share | ECO chip | revision 1.1 |
|---|---|---|
| output and input pads | 83.59 mW (44.5%) | 83.56 mW (62.7%) |
| top clock tree and gates | 37.52 mW (20.0%) | 12.40 mW (9.3%) |
| top registers | 23.54 mW (12.5%) | 13.42 mW (10.1%) |
| top logic and hold cells | 2.46 mW (1.3%) | 2.10 mW (1.6%) |
| SRAMs | 0.95 mW (0.5%) | 0.95 mW (0.7%) |
| slice clock tree and gates, 12 slices | 20.66 mW (11.0%) | 6.65 mW (5.0%) |
| slice registers, 12 slices | 17.33 mW (9.2%) | 12.59 mW (9.4%) |
| slice logic and hold cells, 12 slices | 1.80 mW (1.0%) | 1.72 mW (1.3%) |

The breakdown is `make power-breakdown` (scripts `power_breakdown.py` and
`clock_cells.tcl`) on the whole runs' instance tables; each slice counts
with its own run's power, as sign-off counts it.

The targets of the requirements against the measured results are given in
the following table.

| target | required | ECO chip, release 1.0 | run | revision 1.1 | run |
|---|---|---|---|---|---|
| core clock, slice (slow corner, 5% OCV) | 8.573 ns | +0.919 ns setup slack (frozen slice) | 045 | +0.766 ns | 061 |
| core and bus clocks, top (slow corner, 5% OCV) | 8.573 / 12.860 ns | +0.111 ns setup slack at worst, both modes | 050 | +0.112 ns setup slack at worst (`add_data[2]`; +0.170 ns inside the core), both modes | 068 |
| hold, slice / top (every corner, both modes) | >= 0 | +0.022 ns / +0.048 ns | 045 / 050 | +0.036 ns / +0.016 ns (fast corner, `shift`); flat timing -0.002 ns at the fast corner, **missed** | 061 / 068, 069 |
| add outputs, 5 ns before to 1.5 ns after `add_clk`, 10 pF | window | met at every corner | 050 | met at every corner: +0.112 ns slow setup (`add_data[2]`), +0.090 ns fast hold | 068 |
| receive data, drop, line and SPI budgets | specification | met in both modes at every corner | 050 | met in both modes at every corner | 068 |
| add latency, drop pad to add pad | <= 6 bus cycles | 5 | 050 | 5 | 060, 068 |
| bus bytes per cycle | >= 1.0 | 1.0 | 050 | 1.0 | 060, 068 |
| starting utilization, slice / top | 52% | 52.03% / 52.07% | 045 | 52.03% / 51.91% (65.0% / 55.6% after routing) | 069 |
| die | larger of the 52% core with its ring and the pad ring; at most a 2,640 µm square | 2,610 µm square, set by the core | 034 | 2,590 µm square, 6.708 mm², set by the core (2,587.6 µm) over the pad ring (2,585 µm) | 063, 067 |
| clock skew budget, `core_clk` / `drop_clk` (slow) | 0.5 ns | 0.398 / 0.375 ns | 053 | 1.028 / 0.892 ns, **missed** | 069 |
| signal routing | Metal1 to Metal5 | no router violation, 0 DRC | 050 | 0 router violations, kit DRC deck clean, LVS clean | 068 |
| static IR drop, slice / top | 1.0% / 2.0% | 0.088% / 1.26% | 045 / 050 | 0.048% / 0.60% | 061 / 068 |
| power on the workload, chip | at most 150 mW (revision's goal) | 187.84 mW | 050 | 133.37 mW, goal met | 068 |
| metal density | 35% of the die, 25% of each 800 µm window | kit deck with density passed | 050 | kit deck with density passed | 068 |
| scan | 8 chains, balanced | 1,339 to 1,393 flops a chain, shift simulated | 053 | 1,363 to 1,366 flops a chain, shift simulated through every chain | 067, 069 |
| cells | about 32,000 (57,000 at freeze) | 30,055 at the top | 050 | 26,199 (28,483 synthesized) at the top, 2,115 in each slice | 068, 061 |
| coverage, slice / top | 90% of lines and branches | 100% and 100% / 99.89% and 99.33% | 059 / 058 | 100% and 100% / 99.89% and 99.39% | 061 / 068 |
| mutants caught, slice / top | 85% | 28 / 28 of 30; control 19 / 20 of 20 | 059 / 058 | 28 / 26 of 30; control 19 / 20 of 20; the top's two survivors in gated banks caught by own runs | 061 / 068, 069 |

## Closed and open

Closed in release 1.1: the revision's RTL in `rtl/lp/` (the ECO folded
in, 212 gates at the top and 8 more in each slice), proved equal to the
ECO chip's RTL bank by bank (`make lp-equiv`, with its failing case); the
locked bench, which passes on the revision's RTL and netlists; the
revision's slice, signed off whole and with `--release` (run 061, rebuilt
in run 066); the revision's top, signed off by its whole run (run 068)
with sized trees, gate balancing, clock drivers sized by their loads'
slew, a pad feed for the SPI multiplexer's test input, spare cells, a last
round of useful skew and slow-corner hold, and an add-window trim; own
runs that catch the top's two mutant survivors in gated banks (`make
lp-survivors`); the pad list and bond diagram of the revision's die
(`doc/pad_list_lp.rst`, `doc/bond_diagram_lp.png`); the hand-off views of
the revision's slice.

Open:

- Flat timing of the revision's top misses hold at the fast corner by
  2 ps on one path into slice 2 (run 069, `signoff/pending` row
  `lp-flat`). The routed clock slew stage moved six slices' `core_clk`
  pins onto new buffers, and sign-off on the slices' views still sees
  +0.016 ns. Next: keep the slices' pins out of that stage's moves, or a
  hold cell on that input in a scripted round.
- The `--release` run of the top failed only its `record` check (run 068),
  because it ran beside the recording run; a `--release` run after the
  record was not made.
- The clock skew budget of 0.5 ns is missed on the revision's top: the
  levels report gives 1.028 ns on `core_clk` and 0.892 ns on `drop_clk`
  at the slow corner (run 069), against 0.398 and 0.375 ns on the ECO
  chip. The tree builder does not balance gated subtrees and gate
  balancing moves gates' clock pins up the tree; setup and hold pass at
  every corner with 298 hold cells in the last round. Next: build the
  gated subtrees first and the main tree to their measured insertion.
- In `shift` the drop multiplexer's test input cannot be fed from the core
  clock pad in time (need 0.486 ns, best feed 1.352 ns, runs 063 and
  067), so it stays on the core tree, and the shift-mode hold repair took
  652 cells against 451 in release 1.0's same step. Next: place the drop
  multiplexer near the core clock pad.
- The own run `rx_edge` catches the receive store survivor on 10 of the
  12 channels (`tb/README.rst`); sign-off's mutants check does not count
  the own runs, and the top meets its bar of 26 of 30 with nothing to
  spare.
- The receive stores' `local_bytes` and `next_pointer` (768 flops) stay
  ungated, because their paths have 0.63 to 0.66 ns of slack in the ECO
  chip; an enable computed a cycle ahead would gate them.
- `make signoff` for release 1.1 was not run in one piece: on an empty
  cache the slice and top were built with its make targets and restarted
  at the stage that changed after each of three fixes (runs 066 to 069).
  `make signoff-1.0` was not run again in this release (362 minutes in
  run 051).
- The top's hand-off views (`make handoff-lp`) were started after run 068
  and are not among the committed results.
- The stricter antenna deck was not run on the revision's GDS.
- The E3 C-3 byte layout still rests on one secondary transcription of
  ITU-T G.707, clause 10.1.2.2.

## Test command

The project needs the machine's `signoff` command, which is its sign-off,
with OpenROAD-flow-scripts, Yosys, Verilator, Icarus Verilog, KLayout and
the IHP SG13G2 kit, and Debian's `xvfb` for the layout pictures. CI runs `.ci/run`, which calls:

    make ci

That target runs `signoff run signoff/hb_chan_lp.toml --only
lock,design,bench,coverage,mutants` and the same for
`signoff/hingeback_lp.toml`, the revision's slice flow through placement
with its placed-database checks, `signoff run --early` at both levels (the
slice on its placed database, the top on its synthesized netlist), the
floorplan check with its deliberate failing input, and the gating proof
(`make lp-equiv`) with its deliberate failing input (`make
lp-equiv-fails`), and the own survivor runs (`make lp-survivors`). The
command's two runs go on in the background beside the flow, with 8 cores
for the top and 5 for the slice. On a clean clone with an empty HOME, on
this machine while the top's layout was being built beside it, `.ci/run`
took 90 minutes (the slice's run then had 3 cores); on an otherwise idle
machine it was not timed in this release. `make ci-1.0` runs the same for
release 1.0's levels.

`make -k signoff` builds release 1.1 from a clean checkout: the revision's
slice to GDS and its views, its whole `signoff run` beside the top's flow,
the top to GDS with its final repair, skew round, seal ring and fill, the
top's whole `signoff run`, and then the project's checks on the revision
(`make lp-checks`: the gating proof, four-state runs, levels report, flat
timing and the shift through every chain of both levels). It runs outside
CI. On an empty cache its stages took here: the slice's views 6 minutes,
the slice's whole run 73 minutes beside the top's flow, the top to its
final database about three and a half hours with three restarts (about
70 minutes to the routed base without them, and 50 minutes of final
rounds from the clock slew stage on), the top's whole run 112 minutes and
the project's checks 28 minutes beside it. The one-piece run was not made
in this release. `make -k signoff-1.0` builds release 1.0 as
released (362 minutes in run 051). The thread count is fixed by
`NUM_CORES` (the top's stages by `HINGEBACK_LP_CORES`, release 1.0's by
`HINGEBACK_CORES`). Other targets: `make handoff` (hand-off views of the
revision's top and slice; `make handoff-1.0` for release 1.0's),
`make power-breakdown` (power by group, unit and clock tree, and bank
load rates, from a whole run's tables), `make lp-diff` (the revision's
RTL against the ECO chip's, written to `rtl/lp/gating.patch`),
`make pad-list`, `make unit-table`, `make levels-report`,
`make antenna-strict` and `make eco-rtl`.
