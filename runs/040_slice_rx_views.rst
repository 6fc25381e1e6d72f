040 Receive outputs in the slice's timing views
===============================================

Sign-off's constrained check at the top found ``rx_data_9`` to
``rx_data_12`` with no timing arc (runs 018 and the early runs), and
``signoff/pending`` carried them with flat timing as the stand-in.

The views written by ``write_timing_model`` gave ``rx_data`` no timing
group at all, and ``rx_clk`` only groups related to itself:

.. code-block:: text

    pin("rx_clk")  timing() { related_pin : "rx_clk"; timing_type : rising_edge; ... }
                   timing() { related_pin : "rx_clk"; timing_type : falling_edge; ... }
    pin("rx_data") { direction : output; capacitance : 0.0027; }

``rx_data`` is launched by ``rx_clk_div``, the slice's gapped clock, whose
only pin was the clock gate's output, and the tool relates an output only
to the port pins of its launching clock. The top's copy of the view drops
the self-related groups, because OpenSTA's timing update never ended on
them (a session with them kept had not finished after 289 s). So neither
pin had an arc at the top, and ``rx_data_1`` to ``rx_data_8`` were timed
only as scan outputs in shift mode.

The views' constraints now define the gapped clock on the gate's output and
the ``rx_clk`` port together (``views_sdc.tcl``), so the view gives
``rx_data`` a group related to ``rx_clk``. The top's copy
(``slice_lib.py``) replaces the self-related groups of ``rx_clk`` with one
arc from ``core_clk``, and refers ``rx_data``'s arc to the ``rx_clk`` pin.
The top's constraints were not changed. In shift mode the top sets the
slices' ``rx_clk`` pins to 0, since the closed receive clock gates hold
them there and the views know only the functional mode.

On run 018's netlists and the flow's extraction, the top timed all twelve
outputs against ``rx_clk_N`` at the pins through the views, and the
timing update ended in about 10 s at each corner. Flat timing of both
netlists on the same data agreed within 0.32 ns, the view being optimistic
for hold on ``rx_data_1`` to ``rx_data_8`` (its table cannot see the scan
multiplexer's load) and for setup on ``rx_data_9`` to ``rx_data_12`` by up
to 0.14 ns. The worst slacks are given in the following table (ns).

==========================  ===========  ===========
figure                      view         flat
==========================  ===========  ===========
setup, slow                 +3.417       +3.613
hold, slow                  +4.822       +4.741
setup, fast                 +4.385       +4.465
hold, fast                  +5.023       +4.987
==========================  ===========  ===========

The same comparison showed that the flat timing script printed the hold
slack in its setup column, because the hold search freed the setup path
before its slack was read. Run 018's "+4.71 ns either side" was hold. The
script now reads each slack right after its own search.

The early run of the rebuilt top passes the constrained check with the new
views, and its pending rows on the receive outputs were removed.
