067 The revision's top rebuilt with sized clock drivers
=======================================================

The build cache was empty, so ``make hingeback_lp-final NUM_CORES=8``
built the revision's top from the committed RTL, on the slice views of
run 066, with three changes for run 064's faults:

- ``spares.tcl`` joins the spare cells' supply pins before it makes them
  ``dont_touch``. On the placed database all 792 supply pins of the 36
  groups and their ties are on a net (run 064: 720 open).
- ``clock_drive.tcl`` sizes up, after the tree and again after the gates
  move, every clock buffer whose worst load slew at the slow corner with
  placement parasitics is over 150 ps. It sized up 112 buffers on the
  first pass and 14 on the second, most ``sg13g2_buf_2`` leaves to
  ``sg13g2_buf_4`` and 38 buffers to ``sg13g2_buf_16``.
- ``clock_slew.tcl``, a stage on the routed database ahead of the skew
  round, reads every register's and SRAM's clock pin at the typical corner
  on sign-off's extraction of the base variant.

The first global route stopped in the router's antenna repair on a gated
clock net:

::

    [INFO GRT-0015] Inserted 229 diodes.
    [ERROR GRT-0183] Net u_ptr_interp.g_entry\[9\].entry_clk: heap underflow during 3D maze routing.

The tree builder's non-default rules (477 nets) now come off before
global routing (``flow/hingeback_lp/route.tcl``), and the route then ended
with no overflow (13.9% of the resources used, Metal2 at 26.7%) and no
router violation. Sign-off's extraction of the routed base variant gave
-0.617 ns of setup (``u_ptr_interp``, ``s1_select`` to ``s2_b3_errors``),
-0.447 ns on ``add_data[6]`` and -0.047 ns of hold, which the final
rounds repair.

On that extraction 15 clock nets had a pin over 130 ps at the typical
corner, the worst 197 ps on an interpreter entry register and 195 ps on an
SRAM clock pin. The stage sized 11 drivers from ``sg13g2_buf_8`` to
``sg13g2_buf_16``, which left ten nets over 130 ps (at most 166 ps), so
the stage was given a second step: the pins still over the limit on the
largest buffer move to a new ``sg13g2_buf_8`` at their centre (ten such
buffers, carrying 20 pins). In the first build of that step the
incremental router was started after the new nets were made, and one of
them (two SRAM clock pins) was left without a route, which sign-off's
extraction of the final variant found. The router now starts before the
edits, the stage stops on a touched net with no route (seen to stop on
that database), and the final rounds were run again from this stage.

The final rounds on the routed database then gave the following, stage by
stage (logs in ``build/hingeback_lp/logs/ihp-sg13g2/hingeback/final``).

==========================  ============================================================
stage                       result
==========================  ============================================================
functional repair           44 new or resized cells, the add window set on ten outputs
shift-mode repair           no cell
clock loads                 no pin moved
clock slew                  11 drivers to ``sg13g2_buf_16``, 10 ``sg13g2_buf_8`` added
skew round                  2 skew cells, 298 hold cells (slow corner)
add trim                    one delay cell out of ``add_data[6]``'s chain
==========================  ============================================================

Sign-off's extraction of the final variant before the trim gave +0.078 ns
of setup (``add_data[6]`` at the slow corner) and +0.016 ns of hold
(``shift``, fast corner), and both checks of that run (parasitics and
slack) passed. The register and SRAM clock pins, read with the typical
libraries on that extraction, are all under 150 ps. The remaining stages took 50 minutes
from the clock slew stage on, at eight threads, beside a CI trial.
