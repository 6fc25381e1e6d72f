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
``sg13g2_buf_2``, and the extraction after it was whole. The functional
round, which the restart did not repeat, was then run alone on the
routed base with the same open net list, to a database of its own: it
took ``fanout2589`` up and routed ``net2588`` again with its 92 other
cells, and sign-off's extraction of that database was whole
(``--only parasitics``, 3 of 3).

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
(``--only parasitics``), taken before the whole run. Every
register takes the rising edge, at which the skew is within the budget
of 0.5 ns on both clocks. Between falling edges it is 0.558 ns on
``core_clk``, set by the slice view's falling insertion against a top
register's falling arrival.

The first floorplan check was started from the wrong folder and failed
on a missing database (``no placed database``). Run again in the clone it
passed. The top's ``--release`` run first started beside the project's
checks and was stopped with them, then was started again on its own.

Whole run at release level
--------------------------

The top's ``signoff run --release`` (15 jobs, 62 minutes) ends SIGNOFF
FAIL with 28 checks passed, DRC, LVS, crossings, clocks, coverage and
mutants among them, and two failed:

::

    FAIL  levels       0 of 1 items passed, 0 s
            fail hb_chan: build/signoff/hb_chan_lp/report.json says PASS, but changed since: rtl/lp/hb_ptr_gen.v
    FAIL  record       16 of 17 items passed, 0 s
            fail excepted_endpoints: 14582, recorded as 14620 (within 0.02)

The slice's configuration names the whole chip's RTL for its bench, the
locked chip testbench, so its whole run of run 084 no longer holds after
the ``hb_ptr_gen`` mend, although the slice's own RTL and layout are
unchanged. A release run also compares its figures with the last
``--record`` run, which is run 083's on the previous layout, and the
count of endpoints under timing exceptions moved by 38. Both need a
slice whole run and a top ``--record`` run on this layout first, and
neither was made. The figures of the run are given in the following
table.

=====================================  ======================
figure                                 value
=====================================  ======================
setup / hold slack                     +0.502 / +0.069 ns
power on the workload                  135.00 mW
cell area                              727,121 µm²
static IR drop, VDD                    0.61%
clock pin slew, typical                140.8 ps
lines / branches covered               99.89% / 99.17%
mutants caught, all / control          26 of 30 / 20 of 20
DRC, router violations                 0, 0
=====================================  ======================
