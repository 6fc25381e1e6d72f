075 Clock balance stage, second trial
=====================================

The second trial of the clock balance stage (run 074) ran the version of
commit 1075171: the stage reads sign-off's slow extraction of the clock
slew stage's database (``signoff run --only parasitics`` on a variant
folder ``slew_rc``, 2 minutes), a buffer that takes over an old net has the
driver's own master, a slice pin gets ``sg13g2_buf_8``, and moved leaf
pins are counted with the old driver's delay into its net. The final
rounds were restarted at the balance stage (``make
hingeback_lp-final-balance HINGEBACK_LP_BALANCE=1``, eight threads, 52
minutes with the extraction and the add trim) on the same clock slew
database as run 074. Its logs give:

::

    clock balance: core_clk before 2.435 to 3.283 ns, 0.848; window from 2.903
    clock balance: drop_clk before 2.694 to 3.534 ns, 0.840; window from 3.154
    clock balance: drop_clk window lowered from 3.154 to 2.769 ns by 10 sinks without room, the earliest u_add_frame.add_data\[2\]$_DFF_PN0_
    clock balance: core_clk expected 2.903 to 3.283 ns, 0.379
    clock balance: 46 cells added, 89 nets routed again
    timing_skew: 2 skew cells, 151 hold cells, 285 nets routed again
    add_trim: 0 delay cells removed, 0 nets routed again

It was judged as run 074 was: sign-off's extraction and slack alone
(variant ``trial075``), the levels report and ``make clock-arrivals``. No
whole run was made.

==================================  =====================  =====================
figure                              run 074                run 075
==================================  =====================  =====================
skew, ``core_clk`` slow / fast      0.674 / 0.323 ns       0.659 / 0.323 ns
skew, ``drop_clk`` slow / fast      0.815 / 0.414 ns       0.815 / 0.414 ns
slices, with the view's greatest    3.04 to 3.40 ns        3.04 to 3.28 ns
setup, slow                         +0.105 ns              +0.105 ns
setup inside the core, slow         +0.187 ns              +0.172 ns
hold, slow / typical                +0.040 / +0.010 ns     +0.044 / +0.004 ns
hold, fast (``func``, ``shift``)    **-0.020 ns**, 5 ends  **-0.022 ns**, 11 ends
==================================  =====================  =====================

Findings:

- The slices now land inside the window (3.04 to 3.28 ns against 3.04 to
  3.40 ns in run 074).
- The earliest ``core_clk`` sinks are still the banks of
  ``u_tx_store_e2.write_count`` at 2.789 ns, 0.11 ns under the planned
  window: the gate's output was moved onto a ``sg13g2_buf_4`` with no
  delay cell, and the stage counted the buffer's delay into one pin
  (0.185 ns) where the gate, relieved of its old net's load, got faster.
  The chain's delay in the full-net case leaves out that change.
- The latest are two ``u_maint`` report banks behind the skew stage's
  delay cells (3.376 ns). The skew stage was to keep its delays within
  0.42 ns of the earliest sink, but it looked the arrivals up by the
  timer's pin names, which do not escape brackets, and the database's
  names, which do: no key matched, so no window was kept in runs 074 and
  075 (its log gives a room of 4.695 ns for those gates). The lookup is
  now keyed by the database's names; that has not been run.
- Eleven hold ends miss at the fast corner by up to 22 ps, scan data pins
  of ``u_rx_store_w2`` read registers: the skew stage repairs hold on the
  base variant's extraction, which does not carry the balance stage's
  clock changes.
- ``drop_clk`` stays at 0.815 ns, bound by the add output registers as in
  run 074.

Next: give the skew stage sign-off's extraction of the balance stage's
database, count a moved driver's own change of delay, and move the add
output registers and the ``add_clk`` pad input together.
