045 make signoff from a clean checkout on a new machine
========================================================

``make signoff`` was run from a clean checkout at commit 20d2b6f (flow,
RTL and constraints as in run 043) with an empty ``build/`` on a machine
that had none of the earlier results. It ran in one piece in 174 minutes
(17:56 to 20:50), slower than run 043's second run because the ECO's
synthesis and a mutants run of the bench shared the machine for most of
that time. Every figure below is the same as run 043's.

The verdicts and main figures are given in the following table.

=====================================  =============  ================
figure                                 hb_chan        hingeback
=====================================  =============  ================
verdict                                PASS (27)      PASS (30)
setup slack, slow corner (ns)          +0.919         +0.109
hold slack, every corner, both modes   +0.022         +0.030
power on the workload (mW)             3.32           185.57
cell area (um2)                        47,604         734,464
=====================================  =============  ================

Port budgets at the top, worst over both modes (func shown) from the
whole run's timing tables:

===================  ==============  ==============
output               slow setup      hold, worst
===================  ==============  ==============
``add_*``            +0.829          +0.120
``rx_data_*``        +3.862          +4.675
``spi_miso``         +49.67          +2.30
===================  ==============  ==============

The project's checks in the same make passed: XCHECK PASS on the RTL and
the final netlist and XCHECK FAIL on the deliberate unreset input, flat
timing (slow +0.109 / +0.242, fast +4.560 / +0.029), the levels report at
both levels and corners (starting utilization 52.03% and 52.07%), and
the scan flush at both levels (top: 8 chains, 1,467 bits each, 4,178
cycles). ``make pad-list`` on this build wrote ``doc/pad_list.rst`` and
``doc/bond_diagram.png`` again, byte for byte as committed.

The bench that this run's sign-off read was changed while the run went
on (increment and slip watches, commit 9847734), so its bench, coverage,
mutants and gate-level results belong to a bench between the two
versions. They are not used for figures. The new bench's own results are
in run 047.
