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

The picture is the mended revision 1.1 after its last round (run 090's
final database, `make hingeback_lp-image`). The documents are in `doc/`: the
specification, the interface (pins, registers, formats), the design
review, the integration notes, the pad list with its bond diagram and the
release page. `runs/README.rst` lists every run.

## Status

Revision 1.1's RTL mends ten defects that release 1.0 shows at the pins
(Specification, section 9.10): the receive trace, REI above 8, transmit
store overflow after a drop clock pause, line bits dropped after
`LINE_RESET`, J1 marks before the first C1 mark, an NDF measured before a
C1 mark that moves the add frame, the AIS and LOP crossing, the SPI read
data load, the receive store's last byte before LOP or AIS, and a short
`CORE_RESET` that restarted the TU-3 with neither TU-AIS nor NDF. The
locked bench passes on the mended RTL, an own run for each defect passes
there and fails on release 1.0's RTL (`make lp-defects`, 18 runs), and
the gating proof holds against the ECO chip's RTL with the same mends
(runs 081, 086 and 089). One own run stays in as a listed miss,
`line_stop`, a line clock stop without `LINE_RESET`, which lies outside
the Interface (section 5.1).

The top guards the nets that cross a slice's or an SRAM's edge against
the kit's antenna rule, which sign-off does not see there, since the
metal and gates inside those blocks lie outside the top's views and the
kit's antenna deck counts a driver or a diode that only a higher metal
joins to the gate. The global route stage puts the slice's antenna
values on its pins (`flow/hingeback_lp/slice_antenna.py`), so that the
router's check and repair count the gates behind them, and after the
stage's repair it puts a diode beside each signal and clock input of a
slice or an SRAM and beside each gate that a slice drives, unless a
diode or a tie cell of the net stands within 50 µm; the last stage of
the final rounds does the same on the routed database
(`block_diodes.tcl`, `final_diodes.tcl`). The final layout holds 1,371
diodes, and every one of its 2,358 such points has one beside it
(`make lp-diodes`, run 090). The stricter antenna deck (`make
antenna-strict`), a run-time copy of the kit's deck in which a driver or
a diode counts only from the layer at which it is joined, passes on run
090's final GDS (25 minutes): it marks no gate inside a slice or an
SRAM, and three top-level gates (`fanout4592`, `fanout2611` and
`_48892_`) at cumulative ratios of 200.1 to 200.7 on Metal4 against 200,
under the 220 that may stand. The check fails on a small layout with an
over-long input wire (`make antenna-strict-sample`).

On run 090's layout the top's whole run ended SIGNOFF PASS with 30
checks, `lock` passing beside the locked copy, and the slice's whole and
`--release` runs SIGNOFF PASS with 27 and 28. The top gives +0.328 ns of
setup and +0.079 ns of hold, 138.43 mW on the workload, flat timing of
+0.328 / +0.159 ns at the slow corner and +4.474 / +0.044 ns at the fast
one, and a skew at the rising edge of 0.418 ns on `drop_clk` and
0.507 ns on `core_clk`, which misses the specification's budget of
0.5 ns by 7 ps (levels report; 0.549 and 0.419 ns between falling
edges). The top's `--release` run of this layout ended SIGNOFF PASS with 31 checks, `record` among them (17 of 17). In the targets table below, the rows that name run 089 were
not measured again on run 090's layout. The paragraph below is of run
089's layout, the one released.

The mended revision is released. The top was laid out again with the
last two mends, and `make -k signoff` built and judged both levels in one
piece from a clean clone of commit 59ff887 with an empty `build/` and an
empty `HOME`, with exit status 0 in 257 minutes (run 089). The slice's
whole run ended SIGNOFF PASS with 26 checks and its `--release` run
SIGNOFF PASS with 27, and the top's whole run SIGNOFF PASS with 29,
followed by the project's checks (`make lp-checks`), which all passed.
In a clone there is no locked copy beside the repository, so `lock` is
not applicable there. The top's `--release` run, on a build of the same
commit whose final database equals the one-piece build's by SHA-256,
ended SIGNOFF PASS with 30 checks, `record` among them (17 of 17). The
slice is judged on a testbench of its own (`tests/slice/hb_chan_tb.sv`),
which covers all of the slice's lines and branches and catches 27 of 30
mutants and 19 of 20 control mutants. The top's final database gives
+0.254 ns of setup and +0.080 ns of hold, a skew at the rising edge of
0.467 ns on `core_clk` and 0.417 ns on `drop_clk` (levels report, 0.487
and 0.429 ns between falling edges, which clock no register), flat
timing of +0.254 / +0.148 ns at the slow corner and +4.514 / +0.054 ns
at the fast one, and 138.47 mW on the workload (run 089). The mends were
taken by the new layout, so no ECO script or metal patch belongs to
them. The layout of run 087, before the last two mends, is that of
commit a0fa074.

Release 1.1 as released (commit 51085dd) is the revision before the
mends: the ECO chip's function, pin for pin, with 2,883 of the top's
6,222 flops and 105 of each slice's 393 behind 220 clock gates, and
clock trees built from buffers sized to their loads at both levels.
`make signoff` built and signed off both of its levels from a clean
clone in one piece, in 241 minutes with exit status 0 (run 071): the
slice SIGNOFF PASS with 27 checks and the top SIGNOFF PASS with 30, at
133.33 mW on the workload against the goal of at most 150 mW and the ECO
chip's 187.84 mW. The top's `--release` run ended SIGNOFF PASS with 31
checks (run 072), as the slice's did (run 061). The clock skew over the
top's sinks was 1.028 ns there, against the specification's budget of
0.5 ns. The clock balance stage, added to the final rounds after the
release, brought it to 0.449 ns on `core_clk` and 0.429 ns on
`drop_clk` on a database equal by SHA-256 to run 071's clock slew stage
(runs 078 to 080).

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
revision (top and slices by run 071, whose slice figures equal run
061's), the revision with the clock balance stage (top by run 079,
slices by run 071) and the mended revision (top by run 089's whole run,
slices by its slice's whole run, each slice on its own testbench's
workload).

| share | ECO chip | revision 1.1 (071) | with clock balance (079) | mended (089) |
|---|---|---|---|---|
| output and input pads | 83.59 mW (44.5%) | 83.56 mW (62.7%) | 83.56 mW (62.3%) | 83.60 mW (60.4%) |
| top clock tree and gates | 37.52 mW (20.0%) | 12.36 mW (9.3%) | 13.10 mW (9.8%) | 15.32 mW (11.1%) |
| top registers | 23.54 mW (12.5%) | 13.42 mW (10.1%) | 13.42 mW (10.0%) | 14.31 mW (10.3%) |
| top logic and hold cells | 2.46 mW (1.3%) | 2.10 mW (1.6%) | 2.11 mW (1.6%) | 2.31 mW (1.7%) |
| SRAMs | 0.95 mW (0.5%) | 0.95 mW (0.7%) | 0.95 mW (0.7%) | 0.95 mW (0.7%) |
| slice clock tree and gates, 12 slices | 20.66 mW (11.0%) | 6.65 mW (5.0%) | 6.65 mW (5.0%) | 7.08 mW (5.1%) |
| slice registers, 12 slices | 17.33 mW (9.2%) | 12.59 mW (9.4%) | 12.59 mW (9.4%) | 13.03 mW (9.4%) |
| slice logic and hold cells, 12 slices | 1.80 mW (1.0%) | 1.72 mW (1.3%) | 1.72 mW (1.3%) | 1.88 mW (1.4%) |

The breakdown is `make power-breakdown` (scripts `power_breakdown.py` and
`clock_cells.tcl`) on the whole runs' instance tables; each slice counts
with its own run's power, as sign-off counts it.

The targets of the requirements against the measured results are given in
the following table.

| target | required | ECO chip, release 1.0 | run | mended revision 1.1 | run |
|---|---|---|---|---|---|
| core clock, slice (slow corner, 5% OCV) | 8.573 ns | +0.919 ns setup slack (frozen slice) | 045 | +0.512 ns | 082, 089 |
| core and bus clocks, top (slow corner, 5% OCV) | 8.573 / 12.860 ns | +0.111 ns setup slack at worst, both modes | 050 | +0.328 ns setup slack at worst, both modes | 090 |
| hold, slice / top (every corner, both modes) | >= 0 | +0.022 ns / +0.048 ns | 045 / 050 | +0.044 ns / +0.079 ns (fast corner, both modes); flat timing +0.159 ns slow, +0.044 ns fast | 082 / 090 |
| add outputs, 5 ns before to 1.5 ns after `add_clk`, 10 pF | window | met at every corner | 050 | met at every corner: +0.407 ns slow setup (`add_data[1]`), +0.138 ns fast hold | 089 |
| receive data, drop, line and SPI budgets | specification | met in both modes at every corner | 050 | met in both modes at every corner | 089 |
| add latency, drop pad to add pad | <= 6 bus cycles | 5 | 050 | 5 | 089 |
| bus bytes per cycle | >= 1.0 | 1.0 | 050 | 1.0 | 089 |
| starting utilization, slice / top | 52% | 52.03% / 52.07% | 045 | 52.03% / 52.11% (56.0% at the top once placed) | 082 / 089 |
| die | larger of the 52% core with its ring and the pad ring; at most a 2,640 µm square | 2,610 µm square, set by the core | 034 | 2,630 µm square, 6.917 mm², set by the core | 089 |
| clock skew budget, `core_clk` / `drop_clk` (slow) | 0.5 ns | 0.398 / 0.375 ns | 053 | missed on `core_clk`: 0.507 / 0.418 ns at the rising edge, which clocks every register | 090 |
| signal routing | Metal1 to Metal5 | no router violation, 0 DRC | 050 | 0 router violations, kit DRC deck clean, LVS clean; the strict antenna deck marks no block gate, three top gates at 200.1 to 200.7 (may stand, up to 220) | 090 |
| static IR drop, slice / top | 1.0% / 2.0% | 0.088% / 1.26% | 045 / 050 | 0.057% / 0.68% | 089 / 090 |
| power on the workload, chip | at most 150 mW (revision's goal) | 187.84 mW | 050 | 138.43 mW, goal met | 090 |
| metal density | 35% of the die, 25% of each 800 µm window | kit deck with density passed | 050 | kit deck with density passed | 089 |
| scan | 8 chains, balanced | 1,339 to 1,393 flops a chain, shift simulated | 053 | 1,425 to 1,429 flops a chain, shift simulated through every chain | 089 |
| cells | about 32,000 (57,000 at freeze) | 30,055 at the top | 050 | 29,732 synthesized at the top, buffers and ties aside (37,653 with ABC's buffers, which the floorplan removes), 2,228 in each slice | 089 |
| coverage, slice / top | 90% of lines and branches | 100% and 100% / 99.89% and 99.33% | 059 / 058 | 100% and 100% on the slice bench / 99.79% and 99.07% | 089 |
| mutants caught, slice / top | 85% | 28 / 28 of 30; control 19 / 20 of 20 | 059 / 058 | 27 / 26 of 30; control 19 / 19 of 20, the slice on its own bench | 089 |

## Closed and open

Closed in release 1.1: the revision's RTL in `rtl/lp/` (the ECO folded
in, 212 gates at the top and 8 more in each slice), proved equal to the
ECO chip's RTL bank by bank (`make lp-equiv`, with its failing case); the
locked bench, which passes on the revision's RTL and netlists; the
revision's slice, signed off whole and with `--release` (run 061, rebuilt
in runs 066 and 071); the revision's top, signed off by its whole run
(run 071) and with `--release` (run 072), with sized trees, gate balancing, clock drivers sized by their
loads' slew, a pad feed for the SPI multiplexer's test input, spare cells,
a clock balance stage in two passes that brings the skew over the top's
sinks within its budget (runs 078 and 079), hold rounds in both modes
after it, a last round of useful skew, and an add-window trim;
flat timing across the hierarchy at both corners (run 071); `make signoff`
in one piece from a clean clone (run 071); own runs that catch the top's
two mutant survivors in gated banks (`make lp-survivors`); the pad list
and bond diagram of the revision's die (`doc/pad_list_lp.rst`,
`doc/bond_diagram_lp.png`); the hand-off views of the revision's top
and slice (`make handoff`).

Closed for the mended revision: the ten mends, each with an own run
that fails on release 1.0's RTL (`make lp-defects`), among them the
receive store's last byte before LOP or AIS (`late_lop_odd`) and the
short `CORE_RESET` (`core_reset_short`); the top laid out again with
every mend (run 089); a testbench of the slice's own that meets the
coverage and mutants bars by itself; `make signoff` in one piece from a
clean clone, with the project's checks, and the top's `--release` run
on the same layout (run 089); the hand-off views of run 089's runs
(`make handoff`); a diode beside every signal and clock input of a slice
or an SRAM and beside every gate that a slice drives, the slice's antenna
values on its pins, and the stricter antenna deck judged with its failing
case, which passes on the top laid out again with them (run 090).

Open:

- The clock skew on `core_clk` reads 0.507 ns at the rising edge on run
  090's layout (levels report, slow corner), 7 ps over the
  specification's budget of 0.5 ns; run 089's layout read 0.467 ns. Its
  cause was not traced: the layout differs from run 089's by the diodes,
  among them those now on the slices' and SRAMs' clock pins, and by what
  the final rounds did around them. The clock balance stage was not
  changed.
- Sign-off records a figure `clock_skew_ns` for the top, with no limit
  on it, over the top's own registers. It reads 1.129 ns in run 090,
  1.219 ns in run 089,
  1.212 ns in run 088, 0.928 ns in run 079 and 1.212 ns in run 071. The
  specification's budget is measured by the levels report, as in release
  1.0 (0.398 ns there), which gives 0.467 and 0.417 ns at the rising
  edge (run 089). The two measures have not been reconciled, and it is not
  known which sinks set sign-off's figure.
- The project's metal fill (`flow/hingeback/fill_metal.py`) does not
  repeat exactly: restarted on run 071's own database, the final rounds
  gave the same `6_final.odb` byte for byte, but the fill cell
  `hb_metal_fill` of the GDS came out with its shapes in another order and
  3 more records (run 076). No whole run was made on that GDS.
- In `shift` the drop multiplexer's test input cannot be fed from the core
  clock pad in time (need 0.486 ns, best feed 1.352 ns, runs 063 and
  067), so it stays on the core tree. The shift-mode hold repair took 652
  cells against 451 in release 1.0's same step. The clock balance stage's
  delays then cost 611 more in the `shift` hold round after it (run 078),
  1,263 in all. Next: place the drop multiplexer near the core clock pad.
- The own run `rx_edge` catches the receive store survivor on 10 of the
  12 channels (`tb/README.rst`); sign-off's mutants check does not count
  the own runs, and the top meets its bar of 26 of 30 with nothing to
  spare.
- The receive stores' `local_bytes` and `next_pointer` (768 flops) stay
  ungated, because their paths have 0.63 to 0.66 ns of slack in the ECO
  chip; an enable computed a cycle ahead would gate them.
- Nine slices' `core_clk` pins, which the clock slew stage leaves on
  their nets, read 0.159 to 0.348 ns at the typical corner in its
  estimate (run 089), since the tree step hangs three slices up to 1 mm
  apart on one buffer. Sign-off's clock check counts registers' clock
  pins alone (worst 122.3 ps, limit 150 ps); flat timing reads the
  slices with those slews and passes.
- The top's control mutant 97, the receive store's landed pointer gate
  held open in channel 7, survives the locked bench (19 of 20 control
  mutants, run 089); the own run `rx_edge` catches that fault on channel
  7.
- `make lp-checks` builds release 1.0's slice to its finish stage before
  its four-state netlist run, which reads only the revision's slice, so
  a clean build spends about 10 minutes there.
- `make signoff-1.0` was not run again in this release (362 minutes in
  run 051), because it does not fit beside the revision's runs in one
  working session.
- The stricter antenna deck marks three top-level gates at cumulative
  ratios of 200.1 to 200.7 against 200 on Metal4 (run 090); they stand,
  under the 220 that the deck's use for this kit allows. The deck is not
  part of sign-off and takes about 25 minutes.
- The router's antenna check reads a net into a slice pin well below the
  strict deck, even with the slice's antenna values on its pins: 114
  against 294.7 at Metal3 on `u_chan_5/core_clk` in run 090's first
  layout, which had no diode there. The diodes beside the blocks' pins,
  not that check, hold those nets, and only the strict deck judges them.
- The E3 C-3 byte layout still rests on one secondary transcription of
  ITU-T G.707, clause 10.1.2.2.
- The slice's testbench does not judge the E3 start position after a
  line reset, because the Specification, section 5, gives E3 two
  thresholds and no single start level, and so one E3 survivor of the
  mapper's start level remains. It accepts 43 to 45 long slots a frame,
  since the Specification, section 2.2, gives one long slot in 17 (45 of
  765) and a frame of 14,579 cycles (44).
- After a line clock stop without `LINE_RESET`, the mapper stays started
  on the empty capture FIFO and sends starved zeros among the first 90 to
  550 line bits once the clock runs again, 8 to 16 zeros each time (run
  083). The Interface, section 5.1, allows a line clock to be absent only
  while `LINE_RESET` holds the channel, so this lies outside it and the
  design is not changed. The own run `line_stop` shows it and stays in as
  a listed miss.
- The own run `late_resume_order` catches a receive store that resumes
  within about three bytes of its writes after an alarm, but not one that
  resumes 4 to 11 bytes behind, since with the testbench's locked clocks
  such a store does not run empty within the checked frames.
- The first frame after `rst_n` carries an extra `add_c1j1` pulse 3 bus
  cycles after the drop C1 mark, 2 cycles ahead of the copy that the
  Interface, section 3.1, gives (seen in the own add runs, not mended).
- After a drop clock pause, the one or two reads that straddle its end
  can return a byte written over during the pause, because the bus side
  sees the write count's jump only through its synchronizer.
- Release 1.0 keeps the ten defects that revision 1.1 mends
  (Specification, section 9.10), among them the late J1 before AIS or
  LOP, the NDF measured before a C1 mark that moved the add frame, the
  receive store's last byte before LOP or AIS and the short `CORE_RESET`
  that restarts the TU-3 without TU-AIS or NDF,
  because its RTL stays as released. Its
  sign-off configurations now state the real bound of the SPI read data
  and name the AIS and LOP levels that cross on separate synchronizers.

## Test command

The project needs the machine's `signoff` command, which is its sign-off,
with OpenROAD-flow-scripts, Yosys, Verilator, Icarus Verilog, KLayout and
the IHP SG13G2 kit, and Debian's `xvfb` for the layout pictures. CI runs `.ci/run`, which calls:

    make ci

That target runs `signoff run signoff/hb_chan_lp.toml --only
lock,design,bench,coverage,mutants` (on the slice's own testbench) and
the same for `signoff/hingeback_lp.toml` (on the locked chip bench), the revision's slice flow through placement
with its placed-database checks, `signoff run --early` at both levels (the
slice on its placed database, the top on its synthesized netlist), the
floorplan check (the placed slice and the top's floorplan) with its
deliberate failing inputs (wrong settings, a missing top database and the
slice's database given as the top's), the gating proof (`make lp-equiv`)
with its deliberate failing input (`make lp-equiv-fails`), the own
survivor runs (`make lp-survivors`) and the own runs against release
1.0's defects and of line clock stops, with a faulty copy of the capture
FIFO that the stop run must fail (`make lp-defects`), and the strict
antenna check on its two small layouts, the bad one of which must fail
(`make antenna-strict-sample`). The command's two runs and the defect
runs go on in the background beside the flow, with 8 cores for the top,
5 for the slice and 2 for each defect bench build. On a clean checkout with an empty HOME,
`.ci/run` took 38 minutes for commit 9cd7413, 54 minutes for commit
3c8d031 while the top's final rounds ran beside it, 42 minutes for
commit 19b49a0, the first on the slice's own testbench, beside the top's
release run, and 44 minutes for commit 4584fae, with the receive store
and core reset mends and their own runs, beside the top's whole and
release runs of run 089, each on a clean clone with an empty HOME and
with exit status 0. `make ci-1.0` runs the same for
release 1.0's levels.

`make -k signoff` builds release 1.1 from a clean checkout: the revision's
slice to GDS and its views, its whole `signoff run` and then its
`--release` run beside the top's flow,
the top to GDS with its final repair, skew round, seal ring and fill, the
top's floorplan check on its placed database, the top's whole `signoff
run`, and then the project's checks on the revision (`make lp-checks`: the
gating proof, the own survivor and defect runs, four-state runs, levels
report, flat timing, the shift through every chain of both levels, the
strict antenna check's sample layouts, the diode check on the final
database with its failing case on the tree's database, and the strict
antenna deck on the final GDS). It runs outside
CI. From a clean clone with an empty `build/` and an empty `HOME` it took
257 minutes in one piece with exit status 0 (run 089, commit 59ff887):
the slice's views 5 minutes, its whole and `--release` runs 13 minutes
beside the top's flow, the top to its routed base 45 minutes and its
final rounds with the three clock balance passes 81, the top's whole run
81 minutes and the project's checks 45. After a change to the clock slew stage or a later
one, `make hingeback_lp-final-slew` restarts the final rounds there (53
minutes in run 070, before the balance stage). `make
hingeback_lp-final-balance` restarts them at the balance stage, and `make
hingeback_lp-final-skew` at the hold rounds after it. `make
HINGEBACK_LP_BALANCE=0` takes the steps of runs 071 and 072's final
rounds. That path has not been run again since the skew stage's
changes of runs 077 and 078. After `make signoff`, `make signoff-release`
judges both levels with `--release`, the slice first, against the figures that the whole runs recorded (4 and
70 minutes in runs 088 and 089). `make -k signoff-1.0` builds release 1.0 as
released (362 minutes in run 051). The thread count is fixed by
`NUM_CORES` (the top's stages by `HINGEBACK_LP_CORES`, release 1.0's by
`HINGEBACK_CORES`). Other targets: `make handoff` (hand-off views of the
revision's top and slice; `make handoff-1.0` for release 1.0's),
`make power-breakdown` (power by group, unit and clock tree, and bank
load rates, from a whole run's tables), `make lp-diff` (the revision's
RTL against the ECO chip's, written to `rtl/lp/gating.patch`),
`make clock-arrivals` (each clock sink's arrival and tree path from a
whole run, grouped by where its gate hangs), `make pad-list`, `make
unit-table`, `make levels-report`, `make antenna-strict` (the stricter
antenna deck, judged by `scripts/antenna_strict.py`, on the GDS of the
final results folder that `CHECKS_TOP=` names; about 35 minutes on the
revision's top) and `make eco-rtl`.
