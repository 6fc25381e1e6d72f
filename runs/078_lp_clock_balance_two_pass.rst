078 Clock balance stage in two passes
=====================================

Run 077 left two faults in the clock balance stage, and both are fixed
here:

- The add output registers and the ``add_clk`` pad had been delayed twice,
  once by their own chain and once by a branch above them. They now have
  no room for any delay placed above them, and no branch above the
  ``add_clk`` pad takes one.
- The stage's estimates had missed by up to 0.09 ns. It now runs twice:
  the second pass reads sign-off's extraction of the first pass's
  database (variant ``balance1_rc``) and names its cells
  ``clock_balance2_*``.

A first attempt of the second pass stopped before writing its database.
The stage had read the name of a net after destroying it, so a stale
entry stayed among the nets to check. The name is now read first.

The final rounds were restarted from the clock slew stage's database
(``make hingeback_lp-final-balance HINGEBACK_LP_BALANCE=1``, eight threads).
The second pass was then started again by hand, with the make rule's
commands, from the first pass's database. In all it took 105 minutes from
the first pass to the sealed GDS:

- first pass 10 minutes, second pass 17;
- sign-off's extractions 2 minutes each;
- the ``shift`` hold round 15 minutes, the functional skew stage 12;
- the report, GDS and seal 12 minutes, and the add trim 20.

The logs give:

::

    clock balance: core_clk before 2.435 to 3.283 ns, 0.848; window from 2.903
    clock balance: drop_clk before 2.694 to 3.534 ns, 0.840; window from 3.154
    clock balance: add output registers and add_clk pad +0.472 (sg13g2_dlygate4sd2_1), need 0.386, room 0.512
    clock balance: 162 cells added, 271 nets routed again
    clock balance: core_clk before 2.817 to 3.299 ns, 0.482; window from 2.919     (second pass)
    clock balance: drop_clk before 3.106 to 3.600 ns, 0.494; window from 3.220     (second pass)
    clock balance: 37 cells added, 67 nets routed again                             (second pass)
    timing_skew: 0 skew cells, 611 hold cells, 888 nets routed again                (shift)
    timing_skew: 0 skew cells, 2 hold cells, 4 nets routed again                    (func)
    add_trim: 0 delay cells removed, 0 nets routed again

It was judged by the levels report (``make lp-levels``), by sign-off's
extraction and slack in the add trim's own session (``signoff run --only
parasitics,slack``, the same database, as the trim removed nothing), and
by ``make clock-arrivals`` on that extraction. Its whole run is run 079.

==================================  ==============  ==============  ==============
figure                              run 071         run 077         run 078
==================================  ==============  ==============  ==============
skew, ``core_clk`` slow / fast      1.028 / 0.465   0.577 / 0.258   0.449 / 0.228
skew, ``drop_clk`` slow / fast      0.892 / 0.439   0.892 / 0.389   0.429 / 0.214
setup, slow (ns)                    +0.111          +0.103          +0.079
hold, worst of all corners (ns)     +0.041          +0.076          +0.078
==================================  ==============  ==============  ==============

The skew figures are the levels report's, at the slow corner, without
derates. The specification's budget is 0.5 ns. Setup and hold pass at every corner in
both modes.

``make clock-arrivals`` gives the sinks' spread, late maximum less early
minimum, at the slow corner:

- ``core_clk``: 0.440 ns (2.835 to 3.275 ns). Every group's mean lies
  within 0.11 ns of the ungated registers' mean. The slices arrive at
  3.15 to 3.27 ns.
- ``drop_clk``: 0.442 ns (3.161 to 3.603 ns). The SRAM clock pins are
  the latest group, 0.12 ns after the ungated mean.

The clock cells added: 199 by the balance stage's two passes and 611
``shift`` hold cells, on top of the 652 of the final rounds' earlier
``shift`` repair.
