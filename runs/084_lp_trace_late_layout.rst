084 The late J1 mended and the top laid out again
==================================================

The own run ``trace_late`` failed on the mended RTL of run 081. When the
H2 of a frame leaves NORM (for AIS or LOP), the interpreter wrote the
payload bytes of row 1 that follow it with the new state, so they were
dropped, while the Interface (section 2.4) hands them to the window that
the last H3 opened. A J1 at offsets 680 to 764 of the last NORM window
therefore never reached the receive trace.

RTL
---

The interpreter now writes every payload byte up to the next H3 by the
state at the start of its window, and a J1 captured after the H2 that
left NORM arms no B3 check, so the first VC-3 after the next acceptance
is not compared against a partial sum. ``rtl/lp/mends.patch`` carries the
same change for the gating proof. On that RTL (commit 1db992a):

- ``trace_late`` passes and fails on release 1.0's RTL (``last J1 before
  AIS: channel 1 receive trace word 0 reads 0x00708daa, expected
  0x708daac7``, 24 errors). It joins the defect runs.
- Every other defect run passes and fails as before, ``line_stop_reset``
  passes and fails on its faulty copy, and ``line_stop`` fails as listed.
- The locked bench passes 28 of 28 (``--only design,bench``).
- The gating proof passes on 12 units and its failing case fails.

Layout
------

The slice is unchanged, so its stages were taken from run 082's clone and
the top was laid out again from its synthesis with ``make -k signoff``
(8 threads) in a clone of that commit. Two stages stopped on the new
netlist's placement, both on the add flops and nets that the flow keeps
as built:

::

    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_ptr_gen.add_mark$_DFF_PN0_/Q'.
    Error: shift_hold.tcl, 45 RSZ-3009

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net add_c1j1_out
    Error: global_route.tcl, 121 ODB-0373

The chains now link ``add_mark`` straight into ``add_c1j1``, whose
``SCD`` missed hold in ``shift``, and the only loads of that net sit on a
kept flop, so the hold repair after the tree found nothing to buffer.
That repair now opens the kept flops (10) for itself and keeps them
again after it (commit 47b474e):

::

    shift hold before repair: slow -0.507, fast -0.217
    shift hold: 10 kept flops open to the repair
    shift hold after repair: slow 0.152, fast 0.097

The output net ``add_c1j1_out`` then broke the antenna rule after global
routing, and the stock repair cannot put a diode on a kept net. Antenna
repair after global and detailed routing now runs in the flow's hooks,
with the kept add path nets (126) open to it alone (commit d1e54ee). It
left no violation after global routing (138 before the first round) and
needed one round after detailed routing. Both fixes were applied by
restarting the flow at the stage that stopped.

Results
-------

The slice's whole run in the clone (``--record``, 6 jobs) ends SIGNOFF
PASS with 26 checks in 111 minutes, with the line clock stop run counted
as its extra bench. The project's checks pass there (``make -k
lp-checks``): flat timing gives +0.171 ns of setup and +0.112 ns of hold
at the slow corner and +4.463 ns and +0.047 ns at the fast one, and the
top starts at 52.23% in the levels report.

The top's whole run was stopped after 30 minutes, once its timing checks
had ended, to free the machine. Slack passed at every corner, but the
clock pin slew failed at the typical corner:

::

    FAIL  clocks       11 of 13 items passed, 1136 s
        fail slew/func/typ_1p20V_25C: 183.3 ps (at most 150), u_tx_store_e2.j1_toggle[1]$_DFFE_PN0P_/CLK; 6 of 6352 pins over

The levels report of the same database gives 0.592 ns of skew on
``core_clk`` against the budget of 0.5 ns (0.454 ns on ``drop_clk``). On
sign-off's slow extraction the sinks' late arrivals spread from 2.599 ns
to 3.153 ns (``make clock-arrivals``), and the five latest were slices.
The clock balance stage had moved the early pins of each tree net behind
one buffer at their centre. Two such buffers each drove five or six
slices up to 2 mm apart, which gave the slices' clock pins up to
0.29 ns of slew at the typical corner and made them late. The following
lines were read in an OpenROAD session on the final database with
sign-off's typical extraction, for each new clock buffer: its loads, the
half perimeter of their box with the buffer, and the worst slew there.

::

    clock_balance_271_sg13g2_buf_8   fanout 6   half perimeter 1995.8 um   slew 0.290 ns
    clock_balance2_28_sg13g2_buf_8   fanout 5   half perimeter 1744.2 um   slew 0.245 ns
    clock_balance_278_sg13g2_buf_2   fanout 3   half perimeter  519.1 um   slew 0.183 ns
    clock_slew_buffer_1              fanout 7   half perimeter 1519.5 um   slew 0.175 ns

The clock slew stage's own buffer had the same fault, with two groups of
one bank 1 mm apart behind it. The layout was not landed. Run 085 mends
the two stages on this database.
