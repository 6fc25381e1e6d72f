036 Top routed on the 2,610 um die
==================================

Global routing of run 034's placement ended with no overflow, and the
flow's detailed routing with 0 violations after 35 minutes on 8 threads
(9,632 violations after the first pass, 9 after the guide passes). The
flow's antenna repair added 6 diodes and 2 jumpers.

Sign-off's extraction and timing of this base variant, the input of the
final repair (run 037), found two misses that the flow's estimates did not
show.

.. code-block:: text

    FAIL  slack        38 of 39 items passed, 99 s
          fail setup/func/slow_1p08V_125C: -0.99142 ns (at least 0),
          u_ptr_interp.s1_select[2]$_DFF_PN0_/Q to u_ptr_interp.s2_entry[45]$_DFF_PN0_/D;
          2 of 12954 endpoints miss, by 1.685 ns in all

The failing path runs through fanout buffers of size 1 from the placer's
repair, each driving 145 to 222 fF of routed wire at 0.6 to 1.4 ns of slew
and up to 1.4 ns a stage:

.. code-block:: text

     4  145.6045    0.7492    0.6440    4.3100 v fanout4227/X (sg13g2_buf_1)
    10  222.9007    1.4057    1.1912    7.4323 ^ fanout3686/X (sg13g2_buf_1)
     8  215.8469    1.3502    1.4150    8.8473 ^ fanout3685/X (sg13g2_buf_1)
     4  219.5539    1.4009    1.1485   10.7126 ^ _31504_/Y (sg13g2_nor2_2)

At global route, in one session with both corners and estimated
parasitics, drop_clk had read +1.015 ns. Thirty pins were over their slew
limit at the slow corner, behind seven drivers: two size-1 fanout buffers
and five complex gates (``sg13g2_o21ai_1``, ``sg13g2_a221oi_1``) that the kit
makes in one size only, so raising the driver, the only fix the final
repair had, could not reach them. Hold was met (+0.004 ns at worst).

The following table gives the base variant against run 016, the base of
the freeze build.

==========================  ===========  ===========
figure                      run 016      run 036
==========================  ===========  ===========
die side (µm)               2,860        2,610
internal setup, slow (ns)   met          -0.991
worst hold (ns)             -0.107       +0.004
slew pins, slow             49           30
router violations           0            0
==========================  ===========  ===========
