=============================
Hingeback-MAP: Integration
=============================

1 Levels
========

Hingeback-MAP is handed over as one chip, ``hingeback``, built at two
levels. The channel slice ``hb_chan`` is hardened once and placed twelve
times. The top holds the pad ring, the shared logic, the nine SRAMs of the
kit's SRAM library (eight two-port 256x16 and one single-port 512x32) and
the twelve slices. The die is 2,860 µm square (8.18 mm²) with 24 pads a
side. Its size was derived at RTL freeze in the Specification, section 6.1,
from the measured cell areas.

2 Views
=======

The views produced for each level are given in the following table.

============  ============================================  ============================================
View          ``hb_chan``                                   ``hingeback``
============  ============================================  ============================================
GDS           block layout, used inside the top             chip layout with seal ring and fill
LEF           abstract used by the top's floorplan          abstract of the whole die
Liberty       timing model used by the top's timing         timing model of the chip's pins
Netlist       final gate-level Verilog                      final gate-level Verilog, slices as blocks
SPEF          parasitics of the routed block                parasitics of the routed top
SDC           constraints of modes ``func`` and ``shift``   constraints of modes ``func`` and ``shift``
============  ============================================  ============================================

Timing and IR-drop reports are handed over for the frozen chip and for the
chip after the planned ECO, which is applied as a script to the frozen
database.

3 Building
==========

Every view is built from a clean checkout with the installed tools. The
main targets are given in the following table.

=========================  =======================================================================
Target                     Result
=========================  =======================================================================
``make place``             placed databases, slice first
``make hb_chan-views``     the slice routed to GDS, with its LEF and one Liberty view per corner
``make hingeback-gds``     the top routed, sealed and filled
``make hingeback-eco``     the top's timing ECO on the routed database, sealed and filled
``make signoff``           both levels rebuilt to GDS, the command at each level, the project's
                           own checks and the shift through every chain
=========================  =======================================================================

``make -k signoff`` takes hours and runs outside CI. Its results are recorded
under ``runs/``. Build outputs are written under ``build/``.

4 Pads and bonding
==================

The pad list, with the order on each side, direction, clock, budget and pad
cell, is the table in the Interface document, section 1.1. The bond diagram
follows that order, with position 1 of each side at its north end (west and
east) or west end (north and south). Every side carries one core supply pair
(``VDD``, ``VSS``) at positions 11 and 12 and one IO supply pair (``IOVDD``,
``IOVSS``) at positions 13 and 14. All four pairs of each kind must be
bonded.

The south-west corner of the core is left empty for a process monitor that
is placed at assembly. The keep-out is a square whose side is a fifth of the
core's side, 436 µm, and it is blocked for cells, fill and routing on every
layer.

5 Board connections
===================

The board connections are given in the following table.

================================  ==============================================================
Pins                              Connection
================================  ==============================================================
``core_clk``                      116.64 MHz oscillator
``drop_*``, ``add_*``             framer Telecom bus at 77.76 MHz. The framer samples the add bus
                                  on ``add_clk``, which is ``drop_clk`` forwarded by the chip.
``line_clk_N``, ``line_data_N``   line interface receive side, DS3 or E3
``rx_clk_N``, ``rx_data_N``       line interface transmit side, through a jitter attenuator that
                                  accepts a gapped clock
``spi_*``, ``irq_n``              host processor, SPI mode 0 at up to 10 MHz
``rst_n``                         power-on reset, low active
``test_mode``, ``scan_en``        tied low in the application
================================  ==============================================================

6 Start-up
==========

After ``rst_n`` every channel is held in reset by ``CORE_RESET`` and
``LINE_RESET``, while the bus side already tracks the drop bus. The host
sets each channel up in the following order:

1. Write ``CHAN_CTRL`` with ``E3`` chosen and both reset bits still set.
2. Write the 16 bytes of the channel's transmit trace.
3. Write ``CHAN_CTRL`` with both reset bits clear.
4. Set the masks and ``IRQ_ENABLE`` once every channel is running.

The registers and memory words are given in the Interface document,
sections 7 and 8.

7 Scan test
===========

Scan runs with ``test_mode`` and ``scan_en`` high and ``core_clk`` at 40 ns.
Eight chains enter on ``line_data_1`` to ``line_data_8`` and leave on
``rx_data_1`` to ``rx_data_8``. The flow records each chain's length in its
report ``scan_chains.txt``, and all eight are 1,337 to 1,339 flops long. The
tester samples the outputs against the rising edge of ``core_clk`` at the
pins and must change the inputs 10 to 20 ns after that edge. ``rst_n`` is
held high while the chains shift. A shift through every chain of the final
netlists is simulated by ``make scan-flush-top``.
