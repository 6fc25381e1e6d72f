034 Top on the die of the 52% start
===================================

The die of run 015 was sized from the top's cells after scan, tree and
repair (a growth of 1.429) and from the old slice outline, so it came to
2,860 µm. The floorplan now holds the synthesized netlist at 52%: the top's
own cells without the buffers that the floorplan removes, the SRAMs and the
slices of run 033 by their outline. The die is rounded to the nearest 10 µm
rather than up (commit 07dd64c). The floorplan step printed the following.

.. code-block:: text

    Die derivation (um, um2)
      slices, 12 outlines of 343.2 x 219.2           902918
      SRAM macros                                    539884
      top cells synthesized, no buffers              494217
      synthesized netlist                           1937019
      core side at 0.52                              1930.0
      core side for a slice column                   1824.0
      margin, io 140 + pad 180.0 + ring 20.0          340.0
      die from the core                              2610.0
      die from the pad ring                          2585.0
      die side                                       2610.0
      core side                                      1930.0
      keep-out side                                   386.0
      starting utilization, %                          52.0

The macro placement script placed the twelve slices with 32.4 µm channels,
the store pairs and the maintenance memory from the same queries as before.
The scan chains came to 1,337 to 1,339 flops each, 6,006 top flops in all.
Placement took 7.5 minutes on 8 threads. The floorplan check read 55.7% of
the core placed (slices and SRAMs by outline), and the global placer 32.9%
of the free area. ``doc/hingeback_placed.png`` is the placed top.

At placement, read in one session with both corners and estimated
parasitics after the flow's repair at global route, core_clk had +0.814 ns
of setup and drop_clk +1.015 ns. The add outputs read -2.165 ns there, the
known error of a session that mixes the corners' latency of ``add_clk``.
Global routing had no overflow (Metal2 27.1% used, Metal3 23.0%), so the
top went on to detailed routing, which ended with 0 violations after 35
minutes on 8 threads (run 036).

The following table gives the outline against run 015.

========================  ===========  ===========
figure                    run 015      run 034
========================  ===========  ===========
die side (µm)             2,860        2,610
die area (mm²)            8.180        6.812
core side (µm)            2,180        1,930
keep-out side (µm)        436          386
slice channel (µm)        --           32.4
starting utilization      47.5%        52.0%
========================  ===========  ===========

Run 015's start is the same sum over its core: 12 slices of 408.0 by
249.5 µm, the SRAMs and the synthesized top cells, 2.256 mm² over 4.752 mm².
