037 Final repair of the routed top
==================================

The routed timing repair of the frozen chip is the flow variant ``final``
(``make hingeback-final``, ``timing_final.tcl``). It reads sign-off's
extraction of the base variant at each corner, locks every cell that it
does not change, places new and resized cells, destroys only the touched
nets' wires and routes them again. It runs once in functional mode and
once in shift mode. Run 036's misses set what it had to do.

Three changes followed from run 036:

- Setup: every internal path within 0.1 ns of a setup miss at the slow
  corner has each stage slower than 0.5 ns raised to the next size of the
  same function. Two rounds raised 7 cells each, after which no stage of
  the remaining near paths was that slow.
- Slew: a driver with no stronger cell, or a macro pin, gets a
  ``sg13g2_buf_4`` beside it. Two fanout buffers were raised and five
  buffers went behind the single-size gates.
- Antennas: the stage now repairs and checks antennas before it writes its
  database, and fails if a net is left. The first attempt stopped when the
  router's diode found no free site among the fill cells (DPL-0036), so
  each round now removes the fill, repairs, fills again and routes.

The stage printed the following (functional, then shift mode).

.. code-block:: text

    setup round 1: 24 paths short of the margin, 7 cells raised
    setup round 2: 24 paths short of the margin, 7 cells raised
    setup round 3: 22 paths short of the margin, 0 cells raised
    hold delay round 1: 6 cells
    hold delay round 2: 3 cells
    electrical: buffer behind _30375_/Y (sg13g2_o21ai_1)
    electrical: buffer behind _40862_/Y (sg13g2_a221oi_1)
    final timing: 30 new or resized cells, 51 nets routed again
    [INFO ANT-0002] Found 0 net violations.
    hold delay round 1: 2 cells
    final timing: 4 new or resized cells, 6 nets routed again

The paths short of the margin that remained include the ten add outputs,
which the stage leaves to its add window step (all ten had 0.63 ns or
more of slow setup, so none changed). A slow-corner session on the
functional result with the base extraction (the new nets unannotated) read
the following worst internal setup slack, against run 036's -0.991 ns on
drop_clk, with no internal pin over its slew or load limit.

.. code-block:: text

    group core_clk worst internal setup 0.152874 to u_maint.g_chan[11].position_q[0]$_DFFE_PN0P_/D
    group drop_clk worst internal setup 0.383047 to u_ptr_interp.s2_entry[45]$_DFF_PN0_/D
    group spi_sclk worst internal setup 4.424690 to u_spi.shift_q[10]$_DFF_PN0_/RESET_B

The seal step then added the kit's seal ring and TopMetal fill, the
project's Metal1 to Metal5 fill (run 039) and its Activ and GatPoly fill.
The stage took 40 minutes on 8 threads, most of it in the router's passes
after each change. Sign-off's whole run of the result is run 038.
