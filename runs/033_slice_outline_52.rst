033 Slice on the outline of the 52% start
=========================================

The slice was sized from its cells after scan and repair, so it started at
38% (36,742 µm² of synthesized cells in a 96,381 µm² core, run 030) and
reached 49.4% of its core after routing. The floorplan now holds the
synthesized cells at 52% at a fixed row count, and the width follows. The
floorplan step printed the following (commit 07dd64c).

.. code-block:: text

    Slice outline
      synthesized cells       36743 um2
      core at 52%             70660 um2
      core                333.60 x 211.68 um (56 rows, 70616 um2)
      die                 343.20 x 219.24 um
      starting use             52.0 %
      after scan swap          60.1 %

Fifty-six rows leave 32.4 µm channels between the six slices of a top
column above the keep-out. The placement density was raised from 0.60 to
0.70, above the 61.1% that the placed slice reads. At placement core_clk
had +1.060 ns of setup and +0.089 ns of hold with estimated parasitics,
against +0.922 ns in run 005 on the larger outline, so the desynchronizer
adds lost nothing on the smaller core.

The first routed build failed sign-off's electrical check in both modes at
every corner.

.. code-block:: text

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_line_clk_g/X 16 (at most 8)

On the smaller core the tree builder joined all sixteen branches of the
gated line clock's fourth level to the root buffer. ``clock_fanout.tcl``
now runs after the tree and puts the sinks of any clock net over the
limit into groups of eight, each behind one new buffer, so every sink keeps
the same number of stages (two buffers here). The slice was rebuilt from
the tree, and the views were written with the constraints that give
``rx_data`` and ``rx_clk`` their arcs (run 040).

The whole sign-off run of the rebuilt slice, with ``--record``, passed in
36 minutes on 4 threads.

.. code-block:: text

    PASS  electrical   19 of 19 items passed, 156 s
    PASS  slack        39 of 39 items passed, 156 s
    PASS  drc          3 of 3 items passed, 701 s
    PASS  mutants      2 of 2 items passed, 2142 s
    SIGNOFF PASS hb_chan: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

The following table gives the main figures against run 032.

=============================  ==============  ==============
figure                         run 032         run 033
=============================  ==============  ==============
outline (µm)                   408.0 x 249.5   343.2 x 219.2
starting utilization           38.1%           52.0%
utilization after routing      49.4%           67.4%
cell area (µm²)                47,639          47,604
setup slack, slow (ns)         +0.908          +0.919
hold slack, both modes (ns)    +0.045          +0.022
clock skew (ns)                0.144           0.067
power on the workload (mW)     3.30            3.32
static IR drop (%)             0.078           0.088
lines / branches covered (%)   100 / 100       100 / 100
mutants caught, all / control  26 / 19 of 20   26 / 19 of 20
=============================  ==============  ==============

The worst hold is in shift mode at the fast corner. The slice's GDS was
streamed once more after this run by the flow's finish step, with the same
layout and new time stamps, so the hand-off reruns sign-off on it.
