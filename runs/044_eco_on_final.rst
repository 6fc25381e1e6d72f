044 ECO layout on the final database, and its whole sign-off run
===============================================================

``make hingeback-eco ECO_CORES=8`` ran on the final database that run 043
rebuilt (commit 24d28f5 for the stage's make file, 23 minutes). The stage
reported 2,025 cells from the patch plus 36 clock leaf buffers, 431
buffers for new loads of frozen nets (30 frozen loads moved behind them),
2,831 cells added in all, 6 hold delay cells removed, 0 frozen cells
resized, 216 flops stitched into the chains, 3,330 nets routed again, 0
antenna nets, and on its own parasitics a new-logic slow setup slack of
+0.104 ns and fast hold of +0.124 ns. Its random-pattern verify (8,192
patterns) reported every point of the patched database equal to the new
netlist.

``signoff run signoff/hingeback_eco.toml -j 8`` (whole run, no
``--record``), after the configuration's ``frozen.except`` was set to the
six removed cells (commit cf03f2e), ended **SIGNOFF FAIL**: 26 checks
passed (frozen 6 of 6, DRC, LVS, antennas, crossings, IR, power, bench and
coverage among them) and six failed:

- equiv and rtl: 96 of 6,222 registers' next states differ from the
  patched netlist and the patched RTL (``ones_byte``, ``ones_enabled``,
  ``ones_select`` of several read sides), and 3 of 2,160 macro inputs
  (``rx_byte[7]`` of slices 7, 11 and 12). The ECO netlist copy in the
  database does not match the new logic, and the stage's own
  random-pattern verify did not see it: that check is too weak and is
  listed as a weakness. Cause not yet found.
- gatesim: the ECO bench runs ``eco_write`` and ``eco_no_drop_clk`` fail
  on the final netlist (wrong substitute bits), as the equivalence miss
  predicts.
- slack: func setup at the slow corner -2.422 ns, 8 endpoints, from
  ``vc3_column`` to ``ones_byte`` of ``u_rx_store_w1``; the stage's own
  estimate (+0.104 ns) was wrong by 2.5 ns.
- electrical: 6 pins over the slew limit at the slow corner (worst
  3.642 ns against 2.507) on new nets.
- record: follows from the failures.

Next: find the netlist copy's mismatch (compare the cones of the 96
registers between the patch and the synthesized netlist), replace the
random verify by the command's equivalence as the stage's gate, and
repair the new nets on routed parasitics with buffering before the final
route.
