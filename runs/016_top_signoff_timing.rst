016 Chip top, sign-off timing of the freeze build
==================================================

``signoff run signoff/hingeback.toml -D variant=base --only timing`` read
the routed database of run 015 with sign-off's own extraction, each mode
and corner in a session of its own. Against run 014, every internal setup
and hold miss is gone, and three groups remain.

.. code-block:: text

    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   11 of 19 items passed
      fail slew/func/slow_1p08V_125C: 49 pins over; worst slice_diode_204/A 3.434 ns (at most 2.507)
      fail capacitance/func/slow_1p08V_125C: 14 pins over; worst
           u_rx_store_w2.u_sram.u_macro/B_DOUT[12] 98.5 fF (at most 64)
    FAIL  slack        36 of 39 items passed
      fail output_setup/func/slow_1p08V_125C: -0.15011 ns, u_add_frame.add_c1j1/Q to add_c1j1;
           5 of 12 endpoints miss, by 0.2728 ns in all
      fail hold/shift/fast_1p32V_m40C: -0.10683 ns, u_chan_7/scan_out to
           u_ptr_interp.entry_q[122]/SCD; 1 of 12875 endpoints miss
    PASS  corners      12 of 12 items passed

The following table compares the two sign-off timing runs.

========================================  ==============  ==============
item                                      run 014         run 016
========================================  ==============  ==============
functional setup, slow, internal          -0.082 ns       met
add bus at the pins, slow setup           met             -0.150 ns
shift hold, fast                          -2.259 ns       -0.107 ns
shift removal, bus soft reset             -0.781 ns       met
board-facing pad pins                     71 over         listed, met
slew, other pins (slow)                   34 over         49 over
SRAM read data load (slow)                --              14 pins over
========================================  ==============  ==============

Diagnosis
---------

The internal setup misses closed because the repairs now see sign-off's max
RC. The add bits were placed in their window by the tree step's fast-corner
session, where the delay chains end on small cells, and the global route's
longer wires then took up to 150 ps of their slow-corner margin, while fast
hold keeps 0.43 to 0.57 ns. The one shift-mode miss is a chain's entry into
the top from slice 7, whose scan output the flow's repair saw with the
slice's view only before routing. The slew and load misses are on long nets
that the global route's repair left for a routed database: antenna diodes
beside the slices, scan multiplexer selects, and the SRAMs' read data pins,
whose Liberty allows 64 fF.

Fix
---

A timing ECO on the routed database (run 017) repairs slew, load, setup and
hold against sign-off's own extraction, gives the late add bits a smaller
cell in their delay chains, and repairs hold in shift mode in a second
session.
