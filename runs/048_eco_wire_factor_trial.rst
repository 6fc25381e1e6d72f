048 ECO first repair with doubled wire capacitance
==================================================

Run 046's misses came from new nets that routed at two to four times
their placement estimate. The first repair of the ECO stage was run again
on run 045's final database with the estimate's wire capacitance doubled
(``ECO_WIRE_FACTOR`` 2.0), no new net longer than 60 um without a buffer
and a setup margin of 0.6 ns, in a work folder of its own.

============================================  ==========  ==========
figure                                        run 046     run 048
============================================  ==========  ==========
buffers from repair_design                    285         2,438
cells added in all                            2,856       5,041
nets routed again (stage's count)             3,381       5,566
new-logic slow setup, stage's estimate (ns)   +0.784      -0.993
============================================  ==========  ==========

The doubled capacitance applied to frozen nets too, so 2,215 frozen
endpoints showed as failing in the resizer's timing, which could not
touch them; the new logic's estimate stayed negative. The run was
stopped in its detailed route and not judged by sign-off. The
stage's defaults stay at 1.0, 200 um and 0.3 ns, and the heavy new nets
are mended from sign-off's extraction of the first route (run 049).
