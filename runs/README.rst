Runs
====

Each run that decided something has a record of its own in this folder.
Slack is in ns, setup at the slow corner and hold at the fast one, with 5%
derates and the specification's uncertainties. Overflow is the global
placer's routing estimate until a level is routed. Area is the cell area in
um2 at the stage reached, fill excluded.

The runs are listed in the following table.

=== =========================== ========= ===== ====== ======= ====== ======== === =======
run record                      level     stage WNS    TNS     hold   overflow DRC area
=== =========================== ========= ===== ====== ======= ====== ======== === =======
001 slice_first_synthesis       hb_chan   synth --     --      --     --       --  35,441
002 slice_open_supplies         hb_chan   place --     --      --     0        --  43,595
003 slice_line_clock_mux        hb_chan   place --     --      --     0        --  42,348
004 slice_placed_timing         hb_chan   place +0.391 0.000   +0.041 0        --  42,348
005 slice_abc_and_placer        hb_chan   place +0.922 0.000   +0.040 0        --  42,577
006 top_slice_timer_stall       hingeback floor --     --      --     --       --  --
007 top_floorplan               hingeback place --     --      --     --       --  --
008 top_placed_timing           hingeback place -3.333 -35.513 +0.002 0        --  573,027
009 top_routed_slice_views      hingeback place -7.220 -127.53 +0.000 0        --  613,975
010 top_bounded_crossings       hingeback place -0.004 -0.004  +0.002 --       --  --
011 top_clock_tree              hingeback cts   +0.009 0.000   +0.051 --       --  704,331
012 top_global_route            hingeback grt   -0.127 -0.195  +0.081 0        --  713,604
013 top_routed                  hingeback route +0.110 0.000   +0.037 0        0   713,790
014 top_timing_signoff          hingeback route -0.082 -0.296  -2.259 --       --  --
015 top_freeze_build            hingeback route --     --      --     0        0   734,796
016 top_signoff_timing          hingeback route -0.150 -0.273  -0.107 --       --  --
017 top_timing_eco              hingeback eco   --     --      --     --       0   --
018 top_whole_signoff           hingeback eco   +0.078 0.000   +0.035 --       --  728,991
019 top_crossings_equiv         hingeback eco   --     --      --     --       --  --
020 slice_routed_signoff        hb_chan   route +0.908 0.000   +0.045 0        0   47,639
021 slice_timing_views          hb_chan   views --     --      --     --       --  --
030 capture_depth               hb_chan   synth --     --      --     --       --  36,742
031 slice_whole_signoff         hb_chan   route +0.908 0.000   +0.045 --       0   47,639
032 slice_signoff_pass          hb_chan   route +0.908 0.000   +0.045 --       0   47,639
033 slice_outline_52            hb_chan   route +0.919 0.000   +0.022 --       0   47,604
034 top_outline_52              hingeback place +0.814 0.000   --     0        --  --
035 top_clock_trees             hingeback route --     --      --     --       --  --
036 top_routed_base             hingeback route -0.991 -1.685  +0.004 0        0   --
037 top_final_repair            hingeback final --     --      --     --       0   --
038 top_final_signoff           hingeback final +0.144 0.000   +0.038 --       248 608,339
039 top_metal_fill              hingeback final --     --      --     --       --  --
040 slice_rx_views              hb_chan   views --     --      --     --       --  --
041 eco_layout_trial            hingeback eco   -2.886 -12.6   +0.027 --       0   --
042 fill_space_and_slice_gds    hingeback final --     --      --     --       --  --
043 clean_make_signoff          both      final +0.109 0.000   +0.030 --       0   734,464
044 eco_on_final                hingeback eco   -2.422 -8.846  --     --       0   --
045 clean_make_signoff_again    both      final +0.109 0.000   +0.030 --       0   734,464
046 eco_structural_patch        hingeback eco   -2.192 -9.563  +0.026 --       0   774,322
047 bench_mutants               both      rtl   --     --      --     --       --  --
048 eco_wire_factor_trial       hingeback eco   --     --      --     --       --  --
049 eco_drive_round             hingeback eco   +0.111 0.000   +0.048 --       0   --
050 eco_whole_signoff           hingeback eco   +0.111 0.000   +0.048 --       0   777,717
051 make_signoff_one_piece      all       eco   +0.111 0.000   +0.048 --       0   777,717
052 eco_release                 hingeback eco   +0.111 0.000   +0.048 --       0   777,717
053 eco_project_checks          hingeback eco   +0.111 0.000   +0.048 --       --  --
054 bench_survivors             hingeback rtl   --     --      --     --       --  --
055 bench_survivors             hingeback eco   --     --      --     --       --  --
057 bench_survivors             hingeback rtl   --     --      --     --       --  --
058 bench_survivors             hingeback eco   --     --      --     --       --  --
059 bench_survivors             hb_chan   rtl   --     --      --     --       --  --
060 lp_rtl                      both      rtl   --     --      --     --       --  --
061 slice_lp_signoff            hb_chan   final +0.766 0.000   +0.036 --       0   44,126
062 lp_bench_mutants            hingeback rtl   --     --      --     --       --  --
063 lp_top_layout               hingeback final -0.899 --      -0.461 0        0   --
064 lp_top_signoff              hingeback final +0.051 0.000   +0.032 --       0   715,510
065 lp_project_checks           both      final +0.051 0.000   +0.033 --       --  --
066 slice_lp_rebuild            hb_chan   final +0.766 0.000   +0.036 --       0   44,126
067 lp_top_rebuild              hingeback final +0.078 0.000   +0.016 0        0   --
068 lp_top_signoff_rebuild      hingeback final +0.112 0.000   +0.016 --       0   706,834
069 lp_project_checks_rebuild   both      final +0.112 0.000   -0.002 --       --  --
070 lp_clock_slew_fix           hingeback final +0.111 0.000   +0.045 --       --  --
071 lp_make_signoff_one_piece   both      final +0.111 0.000   +0.041 --       0   706,698
072 lp_top_release              hingeback final +0.111 0.000   +0.041 --       0   706,698
073 lp_clock_arrivals_antenna   hingeback final --     --      --     --       --  --
074 lp_clock_balance_trial      hingeback final +0.105 0.000   -0.020 --       --  --
075 lp_clock_balance_second     hingeback final +0.105 0.000   -0.022 --       --  --
076 lp_default_final_rounds     hingeback final --     --      --     --       --  --
077 lp_clock_balance_third      hingeback final +0.103 0.000   +0.076 --       --  --
078 lp_clock_balance_two_pass   hingeback final +0.079 0.000   +0.078 --       --  --
079 lp_top_signoff_balance      hingeback final +0.079 0.000   +0.078 --       0   711,853
080 lp_top_release_balance      hingeback final +0.079 0.000   +0.078 --       0   711,853
081 lp_defect_mends             both      rtl   --     --      --     --       --  --
082 lp_mended_signoff           hb_chan   final +0.512 0.000   +0.044 --       0   46,360
082 lp_mended_signoff           hingeback final +0.586 0.000   +0.033 --       0   729,735
083 lp_line_stop_signoff        hb_chan   final +0.512 0.000   +0.044 --       0   46,360
083 lp_line_stop_signoff        hingeback final +0.586 0.000   +0.033 --       0   729,735
084 lp_trace_late_layout        hb_chan   final +0.512 0.000   +0.044 --       0   46,360
084 lp_trace_late_layout        hingeback final --     --      --     --       --  --
085 lp_clock_groups             hingeback final +0.170 0.000   +0.079 --       --  --
086 lp_ndf_late_mends           both      rtl   --     --      --     --       --  --
087 lp_mended_top_layout        hingeback final +0.502 0.000   +0.069 --       0   727,121
088 lp_release_runs             hb_chan   final +0.512 0.000   +0.044 --       0   46,360
088 lp_release_runs             hingeback final +0.502 0.000   +0.069 --       0   727,121
089 lp_rx_store_core_reset      hb_chan   final +0.512 0.000   +0.044 --       0   46,360
089 lp_rx_store_core_reset      hingeback final +0.254 0.000   +0.080 --       0   769,179
090 block_diodes_antenna        hb_chan   final +0.512 0.000   +0.044 --       0   46,360
090 block_diodes_antenna        hingeback final +0.328 0.000   +0.079 --       0   769,625
=== =========================== ========= ===== ====== ======= ====== ======== === =======

Runs 002 and 003 failed the placed-database check and are kept for their
cause. Run 006 stopped in the floorplan step and run 007 records three
fixes of the top's floorplan. The slack of runs 008 and 009 is taken after
the flow's repair at placement, and their overflow is that of a global
route. Their negative slack is all on unbounded crossings into the slices'
line side. Run 020 is the first routed run. Its figures are sign-off's, its
hold is the worst of both modes, and its DRC count is that of the kit's
deck.

From run 011 the top's slack is read one corner to a session with the
clocks propagated, because the forwarded ``add_clk`` mixes the corners'
latencies when both are loaded. Run 013 gives the figures of its ECO
variant, with nominal extracted RC, and its DRC count is the router's.

Runs 015 to 018 are the top at RTL freeze. Run 015's area is that of its
cells at the end of the flow, and its DRC count the router's. The slack of
runs 016 and 018 is sign-off's, worst over both modes and every corner,
with TNS over the functional setup misses; run 016's worst setup miss is an
add output and its hold miss is in shift mode. Run 018's area is the cell
area of the ECO variant from the levels report.

Runs 033 to 041 are the outlines of the 52% start. Run 034's slack is the
flow's at global route with estimated parasitics, both corners in one
session (core_clk shown, drop_clk +1.015 ns). Runs 036 and 038 are
sign-off's, worst over both modes and every corner; run 038's area is the
cell area of the final variant from the levels report, 608,339 um2. Run
041's slack is the flow's extraction, one corner a session, on a trial
database, and its DRC count the router's.

Run 051 is ``make signoff`` from a clean clone, with every level in one
sequence. Its row gives the ECO chip's figures; the slice's and the frozen
top's are those of run 045, digit for digit. Runs 054 to 059 judge the
bench alone (``--only`` bench, coverage, mutants and, except at the slice,
gate-level runs).

Runs 060 to 080 are revision 1.1 (levels ``hb_chan_lp`` and
``hingeback_lp``); runs 066 to 069 rebuilt it on an empty cache, and run
071 is                          ``make signoff`` of release 1.1 in one piece from a clean clone.
Runs 074, 075 and 077 are trials of the clock balance stage, outside release
1.1's flow; their slack is sign-off's extraction and slack alone, as is
run 078's, the stage's first run in the default final rounds. Run 079
is the top's whole run on run 078's database, and run 080 its release
run. Run
076 repeats release 1.1's final rounds through the new make target.
Run 070's slack is flat timing's, on sign-off's extraction alone. Run 063's slack is sign-off's extraction of the routed
base variant, before the final repair, the skew round and the add trim;
its overflow is the global route's.

Run 081 mends release 1.0's defects in the revision's RTL and judges the
RTL, the own defect runs, the gating proof and the floorplan check. Run
082 builds and signs off the mended revision; its rows give the slice and
the top. Run 083 repeats both whole runs on run 082's databases, with the
slice's extra bench of line clock stops. Run 084 lays the top out again
for the late J1 mend; its slice row is the whole run on run 082's slice,
and the top's whole run was stopped after its clock check failed. Run 085
restarts run 084's final rounds with the clock stages mended; its slack is
sign-off's extraction and slack alone. Run 086 mends the NDF after a moved
add frame in RTL and judges the own runs of the last window's data. Run
087 lays the top out again with every mend; its row gives the top's
release-level whole run, which failed on the slice's stale run and on
the record alone. Run 088 judges runs 082 and 087's builds with
``--record`` and then ``--release`` at both levels, the slice on its own
testbench. Run 089 mends the receive store's last byte and the short
core reset, lays the top out again and builds the revision with ``make
signoff`` in one piece; its rows give both levels' whole runs. Run 090
puts diodes beside the slices' and SRAMs' pins, lays the top out again
from the tree's database and judges it with the strict antenna deck.
