019 Chip top, crossings, equivalence and RTL with the configuration completed
============================================================================

Run 018 failed the crossings and equivalence checks because the top's
configuration listed no crossing and did not declare the scan that the
flow stitches. The crossings were named from the drafts that run 018
wrote, each with its scheme and reason, and the stitched scan was declared
with ``scan_en`` and ``test_mode`` held low and ``rx_data_1`` to
``rx_data_8`` rewired. ``signoff run signoff/hingeback.toml --only
crossings,equiv`` then read the same ECO database.

.. code-block:: text

    PASS  equiv        6 of 6 items passed
            note: compared only with scan_en = 0, test_mode = 0
    PASS  crossings    14 of 14 items passed
            note: listed with a reason, and not verified: other/rst_n, other/rst_n#2,
                  other/u_chan_*.scan_out, other/u_chan_*.rx_data

The comparison with the RTL, which run 018 failed for the same reason, was
repeated alone (``--only rtl``) with the same configuration and passed.

.. code-block:: text

    PASS  rtl          6 of 6 items passed
            note: compared only with scan_en = 0, test_mode = 0

The first two attempts failed on the resets. The reset scheme expects
flip-flops behind ``rst_n``, but ``rst_n`` also reaches the slices' reset
pins, which the slices synchronize themselves, and clears the SPI transfer
logic directly, as the Specification, section 3.2, gives. Both are listed
with their reasons ahead of the reset entry. The crossings listed with a
reason are not verified by the command: the slices' own resets are
verified in the slice's run (run 032), and the receive outputs by flat
timing.

A further partial run with ``--record`` (bench, size, placement, routing,
parasitics, slack, power, IR drop and the constraint checks) wrote the
top's 15 main figures to ``runs/signoff.csv``. Its figures equal run
018's: setup +0.078 ns, hold +0.035 ns, 735,017 µm² of cells, 2,406 mm of
wire and 184.6 mW.

These runs are partial, so they are no sign-off. The whole run of the top must be
repeated with this configuration.
