076 Release 1.1's final rounds through the new make path
=========================================================

Commit 1075171 split the final rounds at the new target
``hingeback_lp-final-balance``. Without ``HINGEBACK_LP_BALANCE=1`` that
target runs no balance stage and starts the skew stage from the clock slew
stage's database with no window, as in runs 070 and 071. To see that the
release's flow still gives run 071's layout, the clean clone of run 071
was brought to commit 1075171 and its final rounds restarted at that
target (``make hingeback_lp-final-balance``, eight threads, 32 minutes),
on its own clock slew database of run 071.

The logs repeat run 071's:

::

    timing_skew: 2 skew cells, 289 hold cells, 512 nets routed again
    add_trim: 1 delay cells removed, 1 nets routed again

The final database, ``6_final.odb``, is identical to run 071's byte for
byte (SHA-256 732c8591...). The GDS is not: with the timestamps of its
library and cell headers left out, every cell's records match run 071's
hand-off copy except the project's metal fill cell ``hb_metal_fill``,
whose shapes come in another order, with 1,191,663 records against
1,191,660. The metal fill script (``flow/hingeback/fill_metal.py``)
therefore does not repeat exactly on the same layout; it was not judged
further, and no whole run was made on this GDS. Commit e3ee64c changed
the skew stage's window lookup, which this path does not run.
