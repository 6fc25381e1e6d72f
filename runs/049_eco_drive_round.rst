049 ECO second round on sign-off's extraction
=============================================

The resizer times a net that it changes by its own estimate, and on a
routed database with SPEF loaded it fell back to wire load models
(EST-0027), so it could not see run 046's heavy new nets. The second
round (``eco_drive.tcl``) works from sign-off's extraction instead.
``spef_heavy.py`` lists the nets of the slow corner's SPEF above 25 fF,
and the round takes those that the frozen top lacks and whose driver is
new: under 80 fF, or where the driver is a buffer, the driver gets the
next size of its family; from 80 fF, or where the family has no larger
size, a ``sg13g2_buf_4`` beside the driver takes every load. Frozen
cells are locked around legalization, the round stops if one moved, and
only nets whose pins or cells changed are routed again, followed by
antenna repair.

It ran on run 046's routed layout, with the heavy-net list from run 046's
own extraction (4 threads). Its result was judged by ``signoff run
signoff/hingeback_eco.toml --only slack,electrical`` on the unsealed
database (``build/signoff/eco_judge``).

============================================  ==========  ==========
figure                                        run 046     run 049
============================================  ==========  ==========
new drivers enlarged                          --          477
buffers beside new drivers                    --          36
nets routed again in the round                --          1,696
router violations after the round             0           0
antenna nets after the round                  0           0 (20 repaired)
setup, func, slow corner (ns)                 -2.192      +0.111
setup endpoints missing                       9           0
hold, worst corner (ns)                       +0.026      +0.048
pins over the slew limit                      11          0
============================================  ==========  ==========

The frozen ``u_ptr_interp.s2_entry[45]`` path, -0.153 ns in run 046,
meets again: the enlarged drivers took load off the frozen nets that feed
the new logic's buffers. The pending rows of run 046 were removed, since
the command fails a row under which nothing fails.

``make hingeback-eco`` now runs the first route, sign-off's parasitics of
it, the heavy-net list and this round in one sequence. That sequence has
not yet run in one piece: this run's first route came from run 046 at 6
threads, and its extraction from run 046's whole sign-off run.
