015 Chip top rebuilt at RTL freeze, with its chains stitched
=============================================================

The top was built again from synthesis to a detailed route on 8 threads
after the last RTL change (the bus soft reset held off in test mode,
commit 30faefe), on the die derived at freeze (2,860 µm, Specification,
section 6.1). The run differs from run 013 in five ways: the top's flops
are stitched into the eight chains after global placement, hold is repaired
in shift mode after the tree, every repair sees sign-off's max and min RC,
the functional constraints hold ``scan_en`` low, and the test nets are
repaired with their case analysis lifted.

Chains
------

``scan_chain.tcl`` shares the 6,006 flops of the top among the chains,
behind each chain's last slice and in order of clock tree.

.. code-block:: text

    chain 1   784 slice flops   555 top flops   1339 in all   11873 um between top flops
    chain 4   784 slice flops   553 top flops   1337 in all   15823 um between top flops
    chain 5   392 slice flops   947 top flops   1339 in all   16980 um between top flops
    u_clock_reset.u_drop_clk_mux.u_mux                2918 flops
    u_clock_reset.u_spi_clk_mux.u_mux                   93 flops
    u_pad_core_clk                                    2995 flops
    synchronizers kept together                        276 pairs

The floorplan check finds 6,006 scan flops on 8 chains, all enabled from
the ``scan_en`` pad, and no chain ending on a synchronizer's first stage.

Diagnosis during the run
------------------------

The first attempt reached the tree with ``scan_en`` free in the functional
constraints, and its repair stalled at -6.28 ns on
``u_spi.req_wdata[23]/SCD``. The scan data pins are timed whatever
``scan_en`` holds, because the kit's Liberty puts no condition on their
checks, so each chain link between two clock trees is a crossing between
asynchronous clocks in functional mode. The links between the bus and core
flops and between the SPI and core flops fall under the crossing bounds
already given. The one link from the bus flops to the SPI flops had none.
It was bounded like the other crossings after this run, because a change
to the constraints reruns the flow from synthesis. Until then the repairs
of this run each left that one endpoint at -6.26 ns.

The same applies to the functional data pins in shift mode, where the
trees behind the clock multiplexers clock 1.46 ns (slow) later than the
core tree. The shift-mode hold repair therefore also delays the
synchronizers' first stages on every crossing between the core and the bus
logic.

Results
-------

================================  ==========  ==========
figure                            run 013     run 015
================================  ==========  ==========
die (µm)                          2,820       2,860
scan flops on chains              0           6,006
shift hold before repair (slow)   --          -1.459 ns
shift hold after repair (fast)    --          +0.100 ns
shift-mode hold buffers           0           919
global route overflow             0           0
router markers at the end         0           0
antenna diodes after routing      37          39
signal wire (mm)                  2,138       2,406
vias                              238,577     278,713
cell utilization of the core      --          53%
================================  ==========  ==========

Synthesis to the routed database took 1 h 17 min, of which the detailed
route took 60 min and global placement with the stitching 4 min 46 s.

Not checked
-----------

Timing of this run is read by sign-off in run 016. The layout picture of
this stage was not drawn.
