053 Project checks on the ECO chip
==================================

Until this run the project's own checks (four-state run, levels report,
flat timing, scan shift) had run on the frozen chip only. ``make
eco-checks`` now runs them on the ECO chip, and ``make signoff`` calls it
after the ECO chip's whole sign-off run. They ran on run 050's build, on
a loaded machine, and took about 25 minutes.

The ECO stage stitches each group of new flops into the chain just ahead
of a frozen flop, so the chains grow and the frozen chain file no longer
gives their lengths. ``eco_scan_chains.py`` adds each group's flops to
the chain of its frozen reference flop (from the stage's own log and the
frozen chain listing), and the shift simulation then proves the result.
The same shift with the frozen lengths fails on the five chains that took
new flops, and measures the lengths that the script gives:

::

    chain  reported  measured  compared  errors  unknown
        1      1339      1375      1468     703        0
        4      1337      1391      1468     754        0
        8      1339      1393      1468     734        0
    FLUSH FAIL 5 of 8 chains

The results are given in the following table.

============================================  =====================  =====================
check                                         frozen chip (run 045)  ECO chip (run 053)
============================================  =====================  =====================
four-state run, RTL                           PASS, 37 outputs       PASS, 37 outputs
four-state run, RTL with routed slices        PASS                   PASS
flat timing, slow corner setup / hold (ns)    +0.109 / +0.242        +0.111 / +0.252
flat timing, fast corner hold (ns)            +0.029                 +0.048
skew over registers, ``core_clk`` slow (ns)   0.354                  0.398
skew over registers, ``drop_clk`` slow (ns)   0.425                  0.375
utilization at 6_final                        55.1%                  55.9%
scan chains, lengths                          1,337 to 1,339         1,339 to 1,393
scan shift                                    FLUSH PASS             FLUSH PASS
============================================  =====================  =====================

The skew figures are the levels report's, over registers, SRAM clock pins
and the slices' registers, against the budget of 0.5 ns. The new flops
make the chains unequal (1,339 to 1,393 flops, 4% apart), and the
requirement of balanced chains is judged on the frozen chip, whose chains
the ECO may not restitch without moving frozen nets.
