087 The mended revision's top laid out again
=============================================

The top was laid out again from its synthesis with the RTL of runs 084
and 086 (commit d249eca and later, flow scripts of commit 0103a5e), in a
clean clone with ``make hingeback_lp-final`` at 8 threads. The slice is
unchanged, so its stages, views and whole run were taken from run 084's
clone. The routed base took 52 minutes.

Final rounds
------------

The first clock balance pass stopped on the new database, because no
``sg13g2_buf_4`` there drives a single pin within 15 µm, so the stage had
no delay for it. It now takes ``sg13g2_buf_2``'s. Sign-off's extraction
of the routed base also failed on one net:

::

    fail slow_1p08V_125C: 1 of 36970 loaded nets have no or partial parasitics (unrouted or open?): net2588

The route of ``net2588`` reaches all nine pins, but the extraction's
resistor network of the net falls into two pieces, one with the driver
and one pin, one with the other seven. In the database's wire two of its
Metal2 paths end on the same point (1908.48, 2071.86) µm with no
junction between them, as far as the wire's paths were read. Routed again from the same pins, it came out the
same way. The final rounds now route again every net that sign-off's
extraction of a stage's input finds open (``scripts/open_nets.py``), and
size up a buffer or inverter that drives it, and the hold rounds after
the balance stage stop on an extraction that is not whole. The rounds were
restarted at the balance stage (``make hingeback_lp-final-balance``, 99
minutes). The third pass took ``fanout2589`` from ``sg13g2_buf_1`` to
``sg13g2_buf_2``, and the extraction after it was whole.

The balance passes read the following late arrival windows on
``core_clk`` (sign-off's slow extraction of each pass's input):

==========  ======================  =======================  =====================
pass        before (ns)             expected after (ns)      chains
==========  ======================  =======================  =====================
1           2.602 to 3.379, 0.777   2.999 to 3.379, 0.380    85 (114 cells)
2           2.887 to 3.379, 0.491   3.000 to 3.379, 0.378    22 (25 cells)
3           2.996 to 3.387, 0.390   3.014 to 3.387, 0.372    6
==========  ======================  =======================  =====================

The hold round in ``shift`` then took 486 cells and the functional skew
stage 13, and the add trim removed none. Sign-off's slack on the final
database (``--only parasitics,slack``) was +0.502 ns of setup and
+0.069 ns of hold.

Results
-------

The results on the final database are given in the following table.

=============================================  ==================================================
check                                          result
=============================================  ==================================================
floorplan check, top at ``3_place``            PASS (start 52.26% in the levels report)
sign-off slack (``--only parasitics,slack``)   setup +0.502 ns, hold +0.069 ns
levels report, slow corner, skew rise / fall   ``core_clk`` 0.442 / 0.558 ns, ``drop_clk``
                                               0.439 / 0.432 ns
levels report, fast corner, skew rise / fall   ``core_clk`` 0.206 / 0.219 ns, ``drop_clk``
                                               0.248 / 0.264 ns
flat timing, slow / fast                       setup +0.502 / +4.503 ns, hold +0.120 / +0.051 ns
project's checks, ``make -k lp-checks``        exit 0: gating proof and its failing case, own
                                               survivor and defect runs, four-state runs,
                                               levels report, flat timing, shift through every
                                               chain of both levels
=============================================  ==================================================

The project's checks read a sign-off extraction of their own
(``--only parasitics``), since the whole run was not yet done. Every
register takes the rising edge, at which the skew is within the budget
of 0.5 ns on both clocks. Between falling edges it is 0.558 ns on
``core_clk``, set by the slice view's falling insertion against a top
register's falling arrival.

The first floorplan check was started from the wrong folder and failed
on a missing database (``no placed database``). Run again in the clone it
passed. The top's ``--release`` run first started beside the project's
checks and was stopped with them, then was started again on its own.
