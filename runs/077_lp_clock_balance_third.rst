077 Clock balance stage, third trial
====================================

The third trial of the clock balance stage ran these changes to the
stage and its make rules:

- The add output registers are found from their pads back through the
  add delay chains. They and the ``add_clk`` pad's input are delayed by
  one chain of the same cells, one copy beside each register and one
  beside the pad, so that the add bus keeps its place against
  ``add_clk``. The registers' room is the setup slack of the paths that
  they launch inside the chip, output ports left out.
- A clock gate whose whole subtree is early gets its chain in front of
  its clock pin, and keeps its output net and load.
- The skew stage reads sign-off's extraction of the balance stage's
  database (variant ``balance_rc``) at the slow and fast corners.
- A first attempt stopped in the skew stage: a hold delay cell could not
  go in front of a scan data pin of an add output register, which is
  dont_touch. The mark is now lifted for that insertion alone.
- Sign-off's slack on the second attempt missed hold in ``shift`` at 65
  ends (worst -0.188 ns, slow corner), from ``core_clk`` registers to
  ``drop_clk`` ones: in ``shift`` the ``drop_clk`` tree hangs on
  ``core_clk``. The same script now runs first in ``shift``, hold alone
  (``SKEW_HOLD_ONLY=1``), and the functional skew stage runs after it.

The final rounds were restarted at the skew stage (``make
hingeback_lp-final-skew HINGEBACK_LP_BALANCE=1``, eight threads) on the
balance stage's database. Its logs give:

::

    clock balance: add output registers and add_clk pad +0.472 (sg13g2_dlygate4sd2_1), need 0.386, room 0.512
    clock balance: core_clk expected 2.903 to 3.283 ns, 0.379
    clock balance: drop_clk expected 3.158 to 3.534 ns, 0.376
    clock balance: 113 cells added, 188 nets routed again
    timing_skew: 0 skew cells, 726 hold cells, 1045 nets routed again    (shift)
    timing_skew: 2 skew cells, 19 hold cells, 41 nets routed again       (func)
    add_trim: 2 delay cells removed, 2 nets routed again

It was judged by sign-off's extraction and slack alone (variant
``trial077``, ``signoff run --only parasitics,slack``), the levels report
and ``make clock-arrivals``. No whole run was made.

==================================  =====================  =====================
figure                              run 075                run 077
==================================  =====================  =====================
skew, ``core_clk`` slow / fast      0.659 / 0.323 ns       0.577 / 0.258 ns
skew, ``drop_clk`` slow / fast      0.815 / 0.414 ns       0.892 / 0.389 ns
setup, slow                         +0.105 ns              +0.103 ns
hold, slow / typical                +0.044 / +0.004 ns     +0.194 / +0.132 ns
hold, fast (``func``, ``shift``)    **-0.022 ns**, 11 ends +0.076 ns
==================================  =====================  =====================

Setup and hold pass at every corner in both modes. The skew does not.

Findings:

- The add output registers arrive at 3.60 to 3.90 ns, against the
  planned 3.23 ns. They were delayed twice: once by their own chain, and
  once by a delay placed higher in the tree. The stage's test for "every
  sink below is early" looked at each child's greatest need, not its
  least, so a branch above the registers counted as early.
  ``add_clk`` was delayed twice as well, so the add bus kept its slack.
  The registers' room, which is large, let both delays in.
- Without the add output registers, ``drop_clk`` sinks arrive from 3.13
  to 3.60 ns (``make clock-arrivals`` on sign-off's extraction).
- ``core_clk`` sinks arrive from 2.82 to 3.31 ns, against the planned
  2.90 to 3.28 ns. The stage's estimates missed by up to 0.09 ns.
- The ``shift`` hold round took 726 cells, and 19 more came in the
  functional round. These come on top of the 652 cells that the final
  rounds' earlier ``shift`` repair places, before the clock stages, as in
  release 1.1.

Next: the add output registers take no delay from above (room 0), and
neither does any branch above the ``add_clk`` pad. The stage then runs a
second pass on sign-off's extraction of the first pass's database.
