082 The mended revision built and signed off
============================================

``make -k signoff NUM_CORES=8`` ran from a fresh clone of commit 4300cb6,
the first with every RTL mend of run 081, with an empty ``build/``. It
built the slice to its views in 6 minutes and its whole run beside the
top's flow, and the top to its routed base in 55 minutes of the flow's
stages (detailed route 36 minutes).

The slice's whole run ended SIGNOFF FAIL on mutants alone, 25 of 30
against 26, with every other check passed (bench, coverage, gate-level
runs, equivalence, crossings, timing, power, IR drop, DRC and LVS). Three
survivors lie in the mapper's new start level:

::

    FAIL  mutants      1 of 2 items passed, 3651 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
        note: survivor 8 (all): rtl/lp/hb_mapper.v:129: the case match for 'KIND_DS3_C1: data_bits = 4'd5;'
              stuck at 0, in the logic of u_mapper.slot_rise
        note: survivor 12 (all): rtl/lp/hb_mapper.v:285: bit 1 of a constant inverted in 'row == 4'd8'
        note: survivor 29 (all): rtl/lp/hb_mapper.v:285: 'row == 4'd8' stuck at 1 in
              '~e3_mode | row == 4'd2 | row == 4'd5 | row == 4'd8'

Each moves the start fill by a few bits. The expected rise at the end of
an E3 row is -2.7 or -5.3 bits, and the C1 byte's data bits are 5, so the
capture FIFO's margin takes the error and no rule of the Interface tells
the mapped bits apart at the pins. The frame start also clears the rise
after row 8, so survivor 12 changes no output, though the prover did not
decide it within its minute. The other two survivors are release 1.0's
(the desynchronizer's offset reset and a capture FIFO Gray term). The miss
stands in ``signoff/pending``. The slice's figures against run 071 are
given in the following table.

==================================  ==================  ==================
figure                              run 071             run 082
==================================  ==================  ==================
setup / hold slack (ns)             +0.766 / +0.036     +0.512 / +0.044
power (mW)                          1.745               1.777
cell area (um2)                     44,126              46,360
synthesized cells                   2,233               2,365
outline (um)                        330.24 x 219.24     344.64 x 219.24
static IR drop                      0.048%              0.053%
clock pin slew, typical (ps)        --                  51.6
lines / branches covered            100 / 100%          100 / 100%
mutants, all / control              28 of 30 / 19 of    25 of 30 / 19 of
                                    20                  20
==================================  ==================  ==================

The top's first final round stopped in the clock slew stage:

::

    clock slew: round 1 clkbuf_4_5_0_u_ptr_interp.g_entry\[2\].entry_clk sg13g2_buf_8 -> sg13g2_buf_16, ...
    [ERROR ODB-0370] Attempt to disconnect term CLK of dont_touch instance u_add_frame.add_data\[1\]$_DFF_PN0_
    Error: clock_slew.tcl, 181 ODB-0370

A far-pin buffer had taken the clock pins of the add output registers,
which are dont_touch and whose clock is matched to ``add_clk``'s. They
now stay on their net (commit 5a4bb23). The clone was brought to that
commit, whose other changes touch no layout input, and the top's final
rounds were started again from the routed base. The clock slew stage then
sized 13 drivers and added one buffer, and the first pass of the clock
balance stage stopped:

::

    clock balance: sg13g2_dlygate4sd1_1   0.221 ns into one pin
    Error: clock_balance.tcl, 202 clock balance: no instance of sg13g2_dlygate4sd2_1 drives one pin,
        so its delay is unknown

The stage reads each chain cell's delay from instances that drive one
pin, and this layout has none of that cell. A chain cell without such an
instance is now left out of the chains (commit b8b0374). The final
rounds were restarted at the balance stage from the clock slew database.
The run is therefore not one piece.

From the clock slew database the final rounds took 95 minutes. The
clock balance stage's two passes placed 128 and 39 cells, the ``shift``
hold round 441 hold cells and the functional skew stage 16, and the add
trim removed nothing:

::

    clock balance: core_clk before 2.556 to 3.219 ns, 0.664; window from 2.839
    clock balance: core_clk expected 2.854 to 3.223 ns, 0.369                     (second pass)
    clock balance: drop_clk expected 3.329 to 3.703 ns, 0.373                     (second pass)
    clock balance: add output registers and add_clk pad +0.300 (sg13g2_buf_1), need 0.267, room 0.400
    timing_skew: 0 skew cells, 441 hold cells, 655 nets routed again              (shift)
    timing_skew: 0 skew cells, 16 hold cells, 23 nets routed again                (func)

The floorplan check passed on the placed top (56.1%, 12 slices, 4 store
pairs, keep-out 386 um, 6,352 scan flops on 8 chains). The tree stage's
``shift`` hold repair inserted 824 cells, against 652 before the mends,
so with the 441 of the final rounds the ``shift`` hold cells come to
1,265 (1,263 in run 078).

The top's whole run (``--record``, 14 jobs, 99 minutes) ended SIGNOFF
FAIL with 28 checks passed: crossings (14 of 14, with the alarm pair's
qualified entry), equivalence, slack in both modes at every corner,
clocks, electrical, bench (28 of 28), coverage (99.89% of lines, 99.17%
of branches), gate-level runs, RTL against netlist, power, IR drop
(0.61%), routing, LVS, DRC with the density deck, and mutants (26 of 30,
control 20 of 20). The one failure is ``levels``, which reads the
slice's whole run and finds it failed:

::

    FAIL  levels       0 of 1 items passed, 0 s
        fail hb_chan: /var/cache/hingeback/clean_build/signoff/hb_chan_lp/report.json says FAIL
    figures: ... cell_area_um2=7.2974e+05 ... power_mw=135.04 period_ns=8.573 setup_slack_ns=0.58554
        hold_slack_ns=0.032554

The worst slacks are given in the following table.

==================================  ==================  ==================
figure                              run 079             run 082
==================================  ==================  ==================
setup slack, slow (ns)              +0.079              +0.586 (add bus)
internal setup slack, slow (ns)     --                  +0.747
hold slack, worst (ns)              +0.078              +0.033 (``shift``,
                                                        fast)
hold slack, ``func`` fast (ns)      --                  +0.069
power on the workload (mW)          134.08              135.04
skew, ``core_clk`` / ``drop_clk``,  0.449 / 0.429       0.500 / 0.429
slow (ns)
skew, fast (ns)                     0.228 / 0.214       0.226 / 0.196
die (um)                            2,590               2,610
==================================  ==================  ==================

Sign-off's own figure ``clock_skew_ns`` reads 1.199 ns (0.928 in run
079), and its clock pin slew 122.5 ps. The skew is the levels report's, and
``core_clk`` meets the budget of 0.5 ns with no margin.

The project's checks were run in the clone on this database beside the
whole run: the four-state runs on the RTL and netlists passed, the shift
passed through every chain of the top and the slice (810 bits through
405 flops in the slice), and flat timing across the hierarchy passed
(+0.586 / +0.126 ns setup and hold at the slow corner, +4.561 / +0.053 ns
at the fast one). The levels report failed on the top's starting
utilization, 52.28% against its band of 51.73% to 52.27%: the die from
the core, 2,613.9 um, rounds down to 2,610 um and the core snaps to
1,929.60 x 1,927.80 um. The gating proof, the own survivor runs and the
own defect runs were run on the same RTL in the working tree (run 081).
