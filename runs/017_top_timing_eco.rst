017 Chip top, timing ECO on the routed database
===============================================

``make hingeback-eco`` repairs the misses of run 016 on the routed
database of run 015 in a flow variant of its own (``eco``). It reads
sign-off's extraction of the base variant and sign-off's own per-corner
slack of the add bits, edits in two sessions (functional, then shift), and
routes only the nets whose pins changed. The variant is then reported,
streamed, sealed and filled like the base.

First version
-------------

The first version ran the resizer's ``repair_design``, ``repair_timing
-setup`` and ``repair_timing -hold`` in each session. Sign-off then read the
variant as worse than the base.

.. code-block:: text

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0035] Found 22 fanout violations.
    [INFO RSZ-0038] Inserted 46 buffers in 51 nets.
      fail setup/func/slow_1p08V_125C: -0.76717 ns, u_maint.lane[0]/Q to
           u_maint.g_chan[3].j1_q[1]/D; 10 of 12954 endpoints miss
      fail capacitance/func/slow_1p08V_125C: 15 pins over; worst fanout7223/X 402.6 fF

With extracted parasitics loaded, ``repair_design`` fell back to wire load
models and split nets for fanout that sign-off does not count (antenna
diodes), so its new buffers drove long wires. Its setup and hold repairs
found only the add bits, which the mixed latency of ``add_clk`` misplaces
with both corners loaded, and changed nothing. A second version without
``repair_design`` crashed in ``repair_timing -setup``.

Final version
-------------

The final version makes three kinds of edit of its own and none through the
resizer's repairs.

================================  =============================================================
edit                              rule
================================  =============================================================
add window                        for each add bit under +0.08 ns at slow setup (sign-off's
                                  figure), the smallest delay-cell swap in its chain that reaches
                                  it with at least 0.15 ns of fast hold left, each corner's data
                                  arrival measured in the session
slew and load                     the driver of each net that sign-off found over its limit
                                  raised one drive strength, or a buffer beside a macro pin
hold                              a delay cell ahead of each internal endpoint under +0.03 ns at
                                  fast hold, in each mode's session
================================  =============================================================

.. code-block:: text

    add window: add_c1j1     add_delay_add_c1j1_1_66197 to sg13g2_dlygate4sd2_1,
                slow setup -0.150 to 0.156, fast hold 0.519 to 0.406
    add window: add_data[1]  add_delay_add_data_1__1_26126 to sg13g2_dlygate4sd2_1,
                slow setup -0.048 to 0.260, fast hold 0.573 to 0.459
    electrical: buffer behind u_rx_store_w2.u_sram.u_macro/B_DOUT[12]
    electrical: _36657_ sg13g2_nor2_1 to sg13g2_nor2_2
    timing ECO: 29 new or resized cells, 63 nets routed again
    hold delay round 1: 2 cells
    timing ECO: 4 new or resized cells, 6 nets routed again

Nine of the ten add bits were moved to at least +0.086 ns at slow setup with at
least 0.333 ns of fast hold, and ``add_data[6]`` already had +0.161 ns. Thirteen SRAM read data pins got a buffer and
seven drivers a stronger cell. The fill cells are placed again with the
wider ``sg13g2_fill_8`` and ``sg13g2_fill_4`` ahead of the router, and both
sessions' detailed routes ended with no marker.

The results are read by sign-off in run 018.
