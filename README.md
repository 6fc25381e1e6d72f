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
(run 061, SIGNOFF PASS with 27 checks). Its top `hingeback_lp` is **not signed off**: its
whole run (run 064) ended SIGNOFF FAIL (27 checks passed; grid, ir and clocks failed), with its faults listed in
`signoff/pending`: the clock pins' slew at the typical corner (245 ps
against 150 ps on 65 of 6,221 pins, on small leaf buffers that carry SRAM
clock pins) and 720 supply pins of the spare cells left off their nets in
the database, which also stops the IR-drop check. Every other check passed, timing at every corner and mode
among them (+0.051 ns setup, +0.032 ns hold), and the power on the
workload is 133.17 mW against the goal of at most 150 mW and the ECO
chip's 187.84 mW. Both faults have their fix in the scripts, and neither
fix was built and judged again in this session.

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
revision (top by run 064, slices by run 061).

| share | ECO chip | revision 1.1 |
|---|---|---|
| output and input pads | 83.59 mW (44.5%) | 83.56 mW (62.8%) |
| top clock tree and gates | 37.52 mW (20.0%) | 12.15 mW (9.1%) |
| top registers | 23.54 mW (12.5%) | 13.40 mW (10.1%) |
| top logic and hold cells | 2.46 mW (1.3%) | 2.16 mW (1.6%) |
| SRAMs | 0.95 mW (0.5%) | 0.95 mW (0.7%) |
| slice clock tree and gates, 12 slices | 20.66 mW (11.0%) | 6.65 mW (5.0%) |
| slice registers, 12 slices | 17.33 mW (9.2%) | 12.59 mW (9.5%) |
| slice logic and hold cells, 12 slices | 1.80 mW (1.0%) | 1.72 mW (1.3%) |

The breakdown is `make power-breakdown` (scripts `power_breakdown.py` and
`clock_cells.tcl`) on the whole runs' instance tables; each slice counts
with its own run's power, as sign-off counts it.

The targets of the requirements against the measured results are given in
the following table.

| target | required | ECO chip, release 1.0 | run | revision 1.1 | run |
|---|---|---|---|---|---|
| core clock, slice (slow corner, 5% OCV) | 8.573 ns | +0.919 ns setup slack (frozen slice) | 045 | +0.766 ns | 061 |
| core and bus clocks, top (slow corner, 5% OCV) | 8.573 / 12.860 ns | +0.111 ns setup slack at worst, both modes | 050 | +0.051 ns setup slack at worst (a clock gate's enable in `u_maint`), both modes | 064 |
| hold, slice / top (every corner, both modes) | >= 0 | +0.022 ns / +0.048 ns | 045 / 050 | +0.036 ns / +0.032 ns (fast corner, `shift`) | 061 / 064 |
| add outputs, 5 ns before to 1.5 ns after `add_clk`, 10 pF | window | met at every corner | 050 | met at every corner: +0.070 ns slow setup (`add_data[6]`), +0.193 ns fast hold | 064 |
| receive data, drop, line and SPI budgets | specification | met in both modes at every corner | 050 | met in both modes at every corner | 064 |
| add latency, drop pad to add pad | <= 6 bus cycles | 5 | 050 | 5 | 060, 064 |
| bus bytes per cycle | >= 1.0 | 1.0 | 050 | 1.0 | 060, 064 |
| starting utilization, slice / top | 52% | 52.03% / 52.07% | 045 | 52.03% / 51.91% (65.0% / 55.7% after routing) | 065 |
| die | larger of the 52% core with its ring and the pad ring; at most a 2,640 µm square | 2,610 µm square, set by the core | 034 | 2,590 µm square, 6.708 mm², set by the core (2,587.6 µm) over the pad ring (2,585 µm) | 063 |
| clock skew budget, `core_clk` / `drop_clk` (slow) | 0.5 ns | 0.398 / 0.375 ns | 053 | 1.258 / 1.245 ns, **missed** | 065 |
| signal routing | Metal1 to Metal5 | no router violation, 0 DRC | 050 | 0 router violations, kit DRC deck clean, LVS clean | 064 |
| static IR drop, slice / top | 1.0% / 2.0% | 0.088% / 1.26% | 045 / 050 | 0.048% / not measured (the spare cells' open supply pins stop the check) | 061 / 064 |
| power on the workload, chip | at most 150 mW (revision's goal) | 187.84 mW | 050 | 133.17 mW, goal met | 064 |
| metal density | 35% of the die, 25% of each 800 µm window | kit deck with density passed | 050 | kit deck with density passed | 064 |
| scan | 8 chains, balanced | 1,339 to 1,393 flops a chain, shift simulated | 053 | 1,363 to 1,366 flops a chain, shift simulated through every chain | 063, 065 |
| cells | about 32,000 (57,000 at freeze) | 30,055 at the top | 050 | 26,199 (28,483 synthesized) at the top, 2,115 in each slice | 064, 061 |
| coverage, slice / top | 90% of lines and branches | 100% and 100% / 99.89% and 99.33% | 059 / 058 | 100% and 100% / 99.89% and 99.39% | 061 / 064 |
| mutants caught, slice / top | 85% | 28 / 28 of 30; control 19 / 20 of 20 | 059 / 058 | 28 / 26 of 30; control 19 / 20 of 20 | 061 / 062 |

## Closed and open

Closed in release 1.1: the revision's RTL in `rtl/lp/` (the ECO folded
in, 212 gates at the top and 8 more in each slice), proved equal to the
ECO chip's RTL bank by bank (`make lp-equiv`, with its failing case); the
locked bench, which passes on the revision's RTL and netlists; the
revision's slice, signed off whole and with `--release` (run 061); the
top with sized trees, gate balancing, a pad feed for the SPI
multiplexer's test input, spare cells, a last round of useful skew and
slow-corner hold, and an add-window trim; the project's checks on the
revision (run 065); the pad list and bond diagram of the revision's die
(`doc/pad_list_lp.rst`, `doc/bond_diagram_lp.png`).

Open:

- The clock skew budget of 0.5 ns is missed on the revision's top: the
  levels report gives 1.258 ns on `core_clk` and 1.245 ns on `drop_clk`
  at the slow corner over related registers (run 065), against 0.398 and
  0.375 ns on the ECO chip. The tree builder does not balance gated
  subtrees, gate balancing moved gates' clock pins up the tree, and the
  last round delayed four report gates by 0.40 to 0.68 ns to meet their
  gating checks. Setup and hold still pass at every corner, with 558 more
  hold cells. Next: build the gated subtrees first and the main tree to
  their measured insertion, and compute those four enables a cycle ahead.
- In `shift` the drop multiplexer's test input cannot be fed from the core
  clock pad in time (need 0.486 ns, best feed 1.352 ns, run 063), so it
  stays on the core tree, and the shift-mode hold repair took 776 cells
  against 451 in release 1.0's same step. Only the SPI multiplexer's feed
  meets its need. Next: place the drop multiplexer near the core clock
  pad and run the bus tree's root from there.
- Two of the top's mutant survivors sit in gated banks (`pointer_value`
  without reset, a receive store gate's `landing` term stuck high); no
  run of the project's own was written for them, and the top meets the
  mutants bar of 26 of 30 with nothing to spare (run 062).
- The receive stores' `local_bytes` and `next_pointer` (768 flops) stay
  ungated, because their paths have 0.63 to 0.66 ns of slack in the ECO
  chip; an enable computed a cycle ahead would gate them.
- `make signoff` for release 1.1 was not run from one clean checkout in
  one piece; the revision was built stage by stage with the committed
  scripts (runs 061 and 063), and the last two stages were added to the
  recipe during that build. `make signoff-1.0` was not run again in this
  release (362 minutes in run 051).
- CI's duration on the revision was not measured on a clean checkout. Its
  parts ran here on a loaded machine: the top's coverage and mutants took
  77 minutes at three jobs (run 062), and the bench's eleven runs 355 s
  in all, over the 40 s of sign-off's guidance (run 060).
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
lp-equiv-fails`). The command's two runs go on in the background beside
the flow. `make ci-1.0` runs the same for release 1.0's levels.

`make -k signoff` builds release 1.1 from a clean checkout: the revision's
slice to GDS and its views, its whole `signoff run` beside the top's flow,
the top to GDS with its final repair, skew round, seal ring and fill, the
top's whole `signoff run`, and then the project's checks on the revision
(`make lp-checks`: the gating proof, four-state runs, levels report, flat
timing and the shift through every chain of both levels). It runs outside
CI; its stages took about three and a half hours here, built stage by stage (the one-piece run was not made in this release). `make -k signoff-1.0` builds release 1.0 as
released (362 minutes in run 051). The thread count is fixed by
`NUM_CORES` (the top's stages by `HINGEBACK_LP_CORES`, release 1.0's by
`HINGEBACK_CORES`). Other targets: `make handoff` (hand-off views of the
revision's top and slice; `make handoff-1.0` for release 1.0's),
`make power-breakdown` (power by group, unit and clock tree, and bank
load rates, from a whole run's tables), `make lp-diff` (the revision's
RTL against the ECO chip's, written to `rtl/lp/gating.patch`),
`make pad-list`, `make unit-table`, `make levels-report`,
`make antenna-strict` and `make eco-rtl`.
