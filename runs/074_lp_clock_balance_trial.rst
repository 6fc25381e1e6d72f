074 Clock balance stage on the routed revision, first trial
===========================================================

The revision's top misses the clock skew budget of 0.5 ns (1.028 ns on
``core_clk`` and 0.892 ns on ``drop_clk``, levels report, run 071). This
run tries a stage of the final rounds that delays the early clock
branches of the routed database into one window
(``flow/hingeback_lp/clock_balance.tcl``). It sits between the clock slew
stage and the skew stage, runs only with ``HINGEBACK_LP_BALANCE=1``, and
is not part of release 1.1's flow: without that variable the final rounds
are those of runs 070 and 071.

The stage reads every ``core_clk`` and ``drop_clk`` sink's late arrival at
the slow corner without derates, a slice with its view's least and
greatest clock tree path (0.884 and 1.047 ns), and aims at a window of
0.38 ns under the latest sink, since the levels report's skew is the
latest late arrival less the earliest early one, about 0.055 ns more. A
sink takes no more delay than the window allows above it, nor more than
the setup slack of what it launches less 0.10 ns. A sink that cannot take
its need lowers its clock's window to its own arrival. The delay goes on
the highest tree net whose sinks are all early, with the driver moved onto
delay cells and a buffer that drives the old net, or on a leaf's early
pins. Delays of the cells into one pin are the design's own medians.
The skew stage that follows keeps its useful-skew delays within 0.42 ns
of the earliest sink (``CLOCK_SKEW_WINDOW``).

The final rounds were restarted at the balance stage on the clock slew
stage's database of run 070 (equal to run 071's), eight threads, 65
minutes with the add trim. This first trial read the base variant's slow
extraction, which lacks the clock slew stage's buffers, and hung slice pins
on ``sg13g2_buf_2``. Its logs give:

::

    clock balance: core_clk before 2.449 to 3.296 ns, 0.848; window from 2.916
    clock balance: drop_clk before 2.691 to 3.497 ns, 0.806; window from 3.117
    clock balance: drop_clk window lowered from 3.117 to 2.767 ns by 10 sinks without room, the earliest u_add_frame.add_data\[2\]$_DFF_PN0_
    clock balance: core_clk expected 2.921 to 3.296 ns, 0.375
    clock balance: drop_clk expected 2.767 to 3.497 ns, 0.730
    clock balance: 50 cells added, 94 nets routed again
    timing_skew: 2 skew cells, 133 hold cells, 252 nets routed again
    add_trim: 0 delay cells removed, 0 nets routed again

The database was then judged by sign-off's extraction and slack alone
(``signoff run --only parasitics,slack``, its own output folder, variant
``trial074``), the levels report (``make lp-levels``) and ``make
clock-arrivals`` on the extraction before the add trim, which removed no
cell. No whole run was made.

==================================  =====================  =====================
figure                              run 071                run 074
==================================  =====================  =====================
skew, ``core_clk`` slow / fast      1.028 / 0.465 ns       0.674 / 0.323 ns
skew, ``drop_clk`` slow / fast      0.892 / 0.439 ns       0.815 / 0.414 ns
setup, slow (``func``)              +0.078 ns (output)     +0.105 ns (output)
setup inside the core, slow         +0.133 ns              +0.187 ns
hold, slow / typical                +0.094 / +0.070 ns     +0.040 / +0.010 ns
hold, fast (``func``, ``shift``)    +0.041 ns              **-0.020 ns**, 5 ends
hold cells, skew stage              289                    133
==================================  =====================  =====================

Run 071's slack is sign-off's extraction and slack of its final variant
before the add trim (``hingeback_lp_final_rc`` of that build), worst of
both modes; the whole run 071 gave +0.111 ns of setup after the trim.
Run 074's is the same check after its add trim.

Findings:

- ``core_clk`` falls from 1.028 to 0.674 ns, short of 0.5 ns. The slices
  came out 0.3 to 0.5 ns later than before (``u_chan_8`` pin 1.852 to
  2.355 ns), more than planned, because ``sg13g2_buf_2`` drove their long
  wires; they are now the latest ``core_clk`` sinks (3.28 to 3.40 ns with
  the view's greatest path). The earliest, banks of
  ``u_tx_store_e2.write_count`` at 2.789 ns, came out 0.13 ns under the
  window, because the base extraction lacks the clock slew stage's
  changes.
- ``drop_clk`` cannot meet the budget this way: the add output registers
  (2.77 to 3.02 ns) have 0.02 to 0.07 ns of output setup, so they cannot
  be delayed without ``add_clk``, and the transmit stores' ``B_CLK`` pins
  arrive at 3.48 ns. Delaying the add registers and the ``add_clk`` pad
  input together would keep the add window; that is not tried here.
- Five hold ends miss at the fast corner by up to 20 ps, all
  ``u_regs.scratch`` to ``u_regs.mem_wdata`` scan data pins: the skew
  stage repaired hold on the base extraction, which does not see the
  moved clock arrivals.

The stage was then changed: it reads sign-off's slow extraction of the
clock slew stage's database (variant ``slew_rc``), a buffer that takes
over an old net has the driver's own master, a slice pin gets
``sg13g2_buf_8``, and a leaf's moved pins are counted with the old
driver's delay into its net. That version is run 075.
