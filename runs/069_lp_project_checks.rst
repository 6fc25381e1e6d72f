069 Project checks on the rebuilt revision
==========================================

``make -k lp-checks`` ran on run 067's final database beside the top's
two whole sign-off runs (run 068), with flat timing on the extraction of
the ``--record`` run. It took 28 minutes and failed on one part, flat
timing at the fast corner.

The results are given in the following table.

============================================  =====================  =====================
check                                         run 065                run 069
============================================  =====================  =====================
gating proof, ``make lp-equiv``               PASS, 10 modules       PASS, 10 modules
proof's failing case, ``lp-equiv-fails``      fails as it must       fails as it must
own survivor runs, ``make lp-survivors``      --                     PASS, each fault caught
four-state run, RTL                           PASS, 37 outputs       PASS, 37 outputs
four-state run, netlists                      PASS                   PASS
starting utilization, slice / top             52.03% / 51.91%        52.03% / 51.91%
utilization at 6_final, slice / top           65.0% / 55.7%          65.0% / 55.6%
skew, ``core_clk`` slow / fast (ns)           1.258 / 0.546          1.028 / 0.462
skew, ``drop_clk`` slow / fast (ns)           1.245 / --             0.892 / 0.439
slice skew, ``core_clk`` slow / fast (ns)     0.163 / 0.067          0.163 / 0.067
flat timing, slow setup / hold (ns)           +0.051 / +0.087        +0.112 / +0.125
flat timing, fast setup / hold (ns)           +4.420 / +0.033        +4.407 / **-0.002**
scan chains, lengths                          1,363 to 1,366         1,363 to 1,366
scan shift, top                               FLUSH PASS             FLUSH PASS, 4,259 cycles
scan shift, slice                             FLUSH PASS             FLUSH PASS, 392 flops
============================================  =====================  =====================

Flat timing misses hold at the fast corner by 2 ps on one path, from
``u_rx_store_w1.g_read[2].stage_byte[1]`` into
``u_chan_2/u_demapper.byte_q[1]``:

::

    clock_slew_buffer_2/X (sg13g2_buf_8)            0.138    0.971
    u_chan_2/clkbuf_0_core_clk/X (sg13g2_buf_4)     0.103    1.074
    ...
                                                            -0.002   slack (VIOLATED)

The routed clock slew stage (run 067) moved the ``core_clk`` pins of
slices 2, 3, 4, 8, 9 and 10 onto new buffers, which clocks those slices
about 0.1 ns later. Sign-off judges the top on the slices' timing views
and gives +0.016 ns of hold there (run 068); the flat netlist sees the
slice's inner tree and its own extraction, and comes out a few
picoseconds tighter. The miss stands in ``signoff/pending`` under ``lp-flat``.
A fix is a hold cell on that slice input in a scripted round, or keeping
the slices' clock pins out of the clock slew stage's moves (their slew was
147 ps, under the limit), which neither this build nor its sign-off runs
carry.

The skew over registers falls from run 065's, because the slow leaves now
drive their wires harder, but stays about twice the specification's
budget of 0.5 ns at the slow corner on both clocks; the levels report
passes because it reports the skew beside the starting utilization,
which it holds. The budget stays an open item.
