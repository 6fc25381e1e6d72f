032 Slice, whole sign-off run that passes
=========================================

``signoff run signoff/hb_chan.toml`` was run whole on the routed slice of
run 020 with the frozen RTL and the bench that gives every asynchronous
reset an edge and catches the surviving mutants (commit 4336f7b). A run with
``--record`` first wrote the slice's figures to ``runs/signoff.csv``, and
failed only because its pending row then had nothing left to fail. With
that row removed the run passed.

.. code-block:: text

    PASS  slack        39 of 39 items passed
    PASS  lvs          9 of 9 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      8 of 8 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS hb_chan: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

The following table gives the main figures against run 031.

=============================  ==========  ==========
figure                         run 031     run 032
=============================  ==========  ==========
setup slack, slow (ns)         +0.908      +0.908
hold slack, both modes (ns)    +0.045      +0.045
clock skew (ns)                0.144       0.144
cell area (µm²)                47,639      47,639
power on the workload (mW)     3.29        3.30
static IR drop (%)             0.078       0.078
lines / branches covered (%)   --          100 / 100
mutants caught, all / control  --          26 of 30 / 19 of 20
gate-level runs                0 of 8      8 of 8
=============================  ==========  ==========

The run took 43 minutes on 4 threads, of which the mutants took 21.
