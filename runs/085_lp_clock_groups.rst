085 Clock buffers for nearby pins, and a third balance pass
===========================================================

Run 084's top failed sign-off's clock slew limit, and its skew was over
budget, because the clock balance and clock slew stages each put one
buffer at the centre of pins up to 2 mm apart. Both stages now split the
pins they move into groups whose box spans at most 150 µm (half
perimeter) and 8 pins, each behind a buffer of its own at its centre,
and a slice's clock pin always gets a buffer to itself. A slice's buffer
is taken to add its own delay into one pin, not the old driver's delay
into the whole net, since the old wire now ends at the buffer. The
balance stage also runs a third pass on sign-off's extraction of the
second pass's database (commit 3b808cf).

The final rounds were restarted at the clock slew stage on run 084's
database in its clone (``make hingeback_lp-final-slew``, 8 threads, 91
minutes). The three passes gave these late arrival windows on
``core_clk``, read by each pass on sign-off's slow extraction of its
input:

==========  ======================  =======================  =====================
pass        before (ns)             expected after (ns)      chains
==========  ======================  =======================  =====================
1           2.591 to 3.080, 0.489   2.616 to 3.080, 0.464    96 (144 cells)
2           2.616 to 3.080, 0.464   2.703 to 3.080, 0.377    14
3           2.698 to 3.117, 0.419   2.747 to 3.117, 0.370    11
==========  ======================  =======================  =====================

Five slices were left undelayed by the first pass, because the chain
that the estimate gave them (a buffer of 0.202 ns) exceeded their room,
and the second pass delayed them. The clock slew stage split one gated
bank's pins into two buffers (3 and 4 pins).

The levels report of the final database (flow extraction, slow corner,
no derates) gives the following skews, now for the edges that rise at
the sinks and, beside them, for those that fall there:

::

    clock            insertion min   insertion max   skew rise   skew fall   (ns)
    core_clk                 2.578           3.640       0.462       0.530
    drop_clk                 3.048           4.194       0.424       0.452

Every register of both levels takes the rising edge. The earlier figure,
the worse of the two pairs, was 0.530 ns here, set by the slice view's
falling insertion against a top register's falling arrival, which clocks
nothing. On sign-off's extraction of the same database the late maximum
less the early minimum of the rising arrivals is 0.433 ns on ``core_clk``
and 0.443 ns on ``drop_clk`` (``make clock-arrivals``). The add trim
removed no delay cell.
