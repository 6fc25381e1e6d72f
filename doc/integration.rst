=============================
Hingeback-MAP: Integration
=============================

1 Design
========

Hingeback-MAP is a full chip in IHP SG13G2, built at two levels. The channel
slice ``hb_chan`` is hardened once and placed twelve times. The chip top
``hingeback`` holds the pad ring of 96 pads, the shared logic, the nine SRAMs
of the kit's SRAM library (eight two-port 256x16 and one single-port 512x32)
and the twelve slices. The die is 2,610 by 2,610 µm and its core 1,929.60 by
1,927.80 µm (run 038).

Release 1.0 hands over two chips. The frozen chip is built from the frozen
RTL, and the ECO chip carries the one functional change of the
Specification, section 8, made on the routed database of the frozen chip.
Outline, pads, macros and pins are the same in both, so everything below
applies to both unless a figure is marked otherwise.

Release 1.1 hands over revision 1.1 (Specification, section 9), the ECO
chip's function with gated clocks and sized trees, built anew at both
levels: the slice ``hb_chan_lp`` (330.24 by 219.24 µm) and the top
``hingeback_lp``. Before the defect mends of the Specification, section
9.10, its die was 2,590 by 2,590 µm with a core of 1,910 µm (runs 061
and 063). The mended top, laid out again, has a die of 2,630 by
2,630 µm and a core of 1,949.28 by 1,946.70 µm (run 089). Its pads, their order and sides, its pins, clocks,
modes, port budgets and supplies are those below. Its chains hold 1,425 to 1,429
flops each in the mended layout (run 089, 1,363 to 1,366 before the mends), the top's flops taking the bus domain first, then the
core, then SPI. ``make handoff`` builds its two folders (``lp`` and
``slice_lp``), with the same contents as release 1.0's, and ``make
handoff-1.0`` builds release 1.0's three.

2 Hand-off views
================

2.1 Contents
------------

Each level is handed over in a separate folder under ``build/handoff/``:
``frozen`` and ``eco`` for the two chips and ``slice`` for ``hb_chan``.
Each file of a folder is listed in its ``manifest.tsv`` with its SHA-256 and
size. The manifest also gives the git commit that built it, marked when the
working tree differed from that commit, and the verdict of the sign-off run
that the views come from. For a chip it also names the slice views that the
chip was timed with. The views and how each is made are given in the
following table, with ``NAME`` for the level's design and ``CORNER`` for
``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``.

=================================  ============================================================
File                               Made by
=================================  ============================================================
``gds/NAME.gds``                   the final GDS as signed off. The chips carry the kit's seal
                                   ring, no-fill marks over the keep-out and the fill of every
                                   layer. The slice's GDS has neither, because it is sealed and
                                   filled only as part of the chip.
``lef/NAME.lef``                   ``write_abstract_lef -bloat_occupied_layers`` on the final
                                   database
``lib/NAME_CORNER.lib``            ``write_timing_model`` in mode ``func``, in a session of its
                                   own for each corner with only that corner's Liberty and
                                   parasitics loaded
``netlist/NAME.v``                 ``write_verilog`` on the final database, without the cells
                                   that have no signal pin (fill, pad fillers and corners). The
                                   antenna diodes and bond pads stay, as in sign-off's export.
``netlist/NAME.pg.v``              as ``NAME.v``, with the supply pins
``spef/NAME_CORNER.spef``          sign-off's extraction of the final layout at that corner
``sdc/NAME_func.sdc``,             the project's constraints of each mode, read on the final
``sdc/NAME_shift.sdc``             database at the slow corner and written back by
                                   ``write_sdc``, so that each value is a number
``timing/MODE/CORNER/*.rpt``       sign-off's reports of each mode and corner: the five worst
                                   setup and hold paths of every path group, and the slew,
                                   capacitance, fanout and pulse width checks
``timing/MODE/CORNER/ports.rpt``   the worst setup and hold slack of each port that is not a
                                   clock, followed by its worst paths
``ir/VDD.rpt``, ``ir/VSS.rpt``     sign-off's static IR-drop report of each core supply net,
                                   with the voltage at each cell in ``ir/NET.voltage.csv``
``signoff/report.json``            the record of the sign-off run
=================================  ============================================================

The Liberty views are written against the functional constraints with the
driving cells of the clock ports left out, because ``write_timing_model``
would fold such a driver into each arc and the reader counts its driver
again. The SDC files source no helper. For the slice, each port budget names
the register of its clock tree that the project's constraints chose at the
slow corner. The sessions at the typical and fast corners read the written
SDC back, so the port reports of those corners are timed with the handed-over
files.

The slice's LEF view carries no antenna values, so a router at the next
level does not see the gates and the metal behind the slice's inputs. For
revision 1.1, ``flow/hingeback_lp/slice_antenna.py`` writes them from the
slice's routed database to ``build/hingeback_lp/slice/hb_chan_antenna.txt``
(the gate area behind each input and the slice's own metal of that net on
each layer), and the top's global route stage puts them on the slice's
pins. The top also puts a diode beside each signal and clock input of a
slice or an SRAM, and beside each gate that a slice drives, unless a tie
cell of the net stands there (``block_diodes.tcl``).

2.2 Building
------------

``make handoff-1.0`` builds release 1.0's three folders, and
``handoff-frozen``, ``handoff-eco`` and ``handoff-slice`` build one each.
``make handoff`` builds the revision's two, ``handoff-lp`` and
``handoff-slice-lp``, from ``build/hingeback_lp`` and ``build/hb_chan_lp``
and their whole runs. A target stops on a
missing input. It also stops when the database or GDS is not the one that
the sign-off run judged, as recorded in that run's ``report.json``, and when a
clock of the constraints has no source in the design. The manifest is
written last, so a folder without one is incomplete. Each OpenROAD session
uses at most two threads. Each input is a make variable and can be pointed
elsewhere. The inputs are given in the following table.

=======================  ===============================================================
Variable                 Default
=======================  ===============================================================
``HANDOFF_FROZEN``       ``build/hingeback/results/ihp-sg13g2/hingeback/final``
``HANDOFF_FROZEN_RUN``   ``build/signoff/hingeback_final``
``HANDOFF_ECO``          ``build/hingeback/results/ihp-sg13g2/hingeback/eco``
``HANDOFF_ECO_RUN``      ``build/signoff/hingeback_eco``
``HANDOFF_SLICE``        ``build/hb_chan/results/ihp-sg13g2/hb_chan/base``
``HANDOFF_SLICE_RUN``    ``build/signoff/hb_chan``
``HANDOFF_SLICE_VIEWS``  ``build/hingeback/slice``, the slice views the chip is timed with
``HANDOFF_DIR``          ``build/handoff``
=======================  ===============================================================

``make pad-list`` writes the pad list and the bond diagram of the Pad List
document from the frozen chip's database.

3 Clocks
========

All clocks entering the chip are mutually asynchronous, and the board needs
no relation between any two of them. The clocks of mode ``func`` are given in
the following table.

======================  =============  ===========================  ==========================================
Clock                   Pin            Period                       Relation
======================  =============  ===========================  ==========================================
``core_clk``            in             8.573 ns (116.64 MHz)        asynchronous
``drop_clk``            in             12.860 ns (77.76 MHz)        asynchronous
``add_clk``             out            12.860 ns                    ``drop_clk`` forwarded by the chip
``line_clk_1`` to 12    in             22.353 ns (44.736 MHz)       asynchronous, one for each line
``spi_sclk``            in             100 ns (10 MHz)              asynchronous, runs only during a transfer
``rx_clk_1`` to 12      out            at least 17.146 ns           gapped, derived from ``core_clk``
======================  =============  ===========================  ==========================================

``core_clk`` must be within 100 ppm of its nominal frequency. E3 lines
(34.368 MHz) are timed at the DS3 period. Setup uncertainty is 3% of
each period and hold uncertainty 50 ps, with a derate of 5% either way on
cells and wires. A signal that crosses between clocks passes a two-flop
synchronizer or is held and qualified by a synchronized toggle, and its
path is bounded by one core period with no hold check. In mode ``shift`` only
``core_clk`` is defined, at 40 ns, and ``add_clk`` follows it.

4 Port budgets
==============

The budgets apply at the package pins and are defined in the Interface
document, section 1.2. In the constraints each input is driven by the kit's
``sg13g2_buf_4`` and each output carries 10 pF. The slacks are the worst
over the three corners in sign-off's timing of the frozen chip (run 038). The budgets of mode
``func`` and their slacks in ns are given in the following table.

==================================  =======================  ==================================  ============  ============
Pins                                Reference                Budget                              Setup         Hold
                                                                                                 (run 038)     (run 038)
==================================  =======================  ==================================  ============  ============
``drop_data``, ``drop_par``,        ``drop_clk`` rising      changes 1.5 to 6.0 ns after the     +5.743        +0.350
``drop_pl``, ``drop_c1j1``                                   edge
``add_data``, ``add_par``,          ``add_clk`` rising       valid from 5.0 ns before to 1.5 ns  +0.629        +0.186
``add_c1j1``                                                 after the edge
``line_data_N``                     ``line_clk_N`` rising    changes 2.0 to 11.0 ns after the    +9.469        +1.593
                                                             edge
``rx_data_N``                       ``rx_clk_N`` rising      stable 3.0 ns either side of the    +3.630        +4.675
                                                             edge
``spi_csn``, ``spi_mosi``           ``spi_sclk`` rising      changes 0 to 40 ns after the edge   +54.825       +0.101
``spi_miso``                        ``spi_sclk`` rising      valid 40 ns before the host's       +49.726       +2.279
                                                             sampling edge
``rst_n``                           none                     reaches every flop within 8.573 ns  +4.425        none
``irq_n``                           none                     reaches the pin within 8.573 ns     +2.255        none
==================================  =======================  ==================================  ============  ============

The ``rx_data_N`` figures are timed at the pins through the slices' views,
which relate ``rx_data`` to the ``rx_clk`` pin (section 10). ``test_mode``
and ``scan_en`` are static and have no budget.

5 Pads and bonding
==================

The pins, their pads, supply domains and bond pad centres are listed in the
Pad List document, section 1, which also shows the bond diagram. That list
numbers the pads 1 to 96 counter-clockwise from the north end of the west
side. The Interface document, section 1.1, gives the same pads by side and
position. Each side carries one core supply pair and one IO supply pair,
and all 16 supply pads must be bonded.

The south-west corner of the core is left empty for a process monitor that
is placed at assembly. The keep-out is the box from (340.32, 340.20) to
(725.88, 725.76) µm in die coordinates, a square of 385.56 µm (run 038). It
holds a placement blockage, routing obstructions on Metal1 to TopMetal2 and
no-fill marks on Activ and on Metal1 to TopMetal2. The project's metal fill
leaves it empty, and the windows that hold it keep at least 32% of each
metal layer (run 039).

6 Supplies and IR drop
======================

The pad numbers below are those of the Pad List document. The supplies are
given in the following table.

==========  =======  ================  ==================================================
Net         Voltage  Pads              Feeds
==========  =======  ================  ==================================================
``VDD``     1.2 V    11, 35, 62, 86    core grid, slices and SRAMs
``VSS``     0 V      12, 36, 61, 85    core grid, slices and SRAMs
``IOVDD``   3.3 V    13, 37, 60, 84    pad ring only
``IOVSS``   0 V      14, 38, 59, 83    pad ring only
==========  =======  ================  ==================================================

The core grid is a ring and mesh on TopMetal1 and TopMetal2. Each slice has
its supply pins on TopMetal1, which the top joins from TopMetal2, and the
SRAM supply pins on Metal4 are crossed by a Metal5 macro grid.

The static IR drop of the specification is 3% on each rail. The drops of the
two levels add, so the limit is shared as given in the following table with
the measured drops.

===============  =====  =================================================  ======================  ======================
Level            Share  Measured from                                      ``VDD``                 ``VSS``
===============  =====  =================================================  ======================  ======================
``hingeback``    2.0%   the supply pads to the slice and macro pins        1.04%, 12.5 mV          0.83%, 9.98 mV
                                                                           (run 018)               (run 018)
``hb_chan``      1.0%   the slice's supply pins to its cells               0.078%, 0.93 mV         0.061%, 0.73 mV
                                                                           (run 032)               (run 032)
===============  =====  =================================================  ======================  ======================

The drop is computed at the power of the simulated workload, 184.6 mW for
the chip (run 018), with ideal supplies at the supply pad pins.

7 Board connections
===================

The board connections are given in the following table.

================================  ==============================================================
Pins                              Connection
================================  ==============================================================
``core_clk``                      116.64 MHz oscillator
``drop_*``, ``add_*``             framer Telecom bus at 77.76 MHz. The framer samples the add bus
                                  on ``add_clk``.
``line_clk_N``, ``line_data_N``   line interface receive side, DS3 or E3
``rx_clk_N``, ``rx_data_N``       line interface transmit side, through a jitter attenuator that
                                  accepts a gapped clock
``spi_*``, ``irq_n``              host processor, SPI mode 0 at up to 10 MHz
``rst_n``                         power-on reset, low active
``test_mode``, ``scan_en``        tied low
================================  ==============================================================

8 Start-up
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

9 Scan test
===========

9.1 Test mode pins
------------------

Both test mode pins must be tied low in the application. Their functions
are given in the following table.

=============  ==============================================================================
Pin            Function when high
=============  ==============================================================================
``test_mode``  selects ``core_clk`` at every clock multiplexer, bypasses the reset
               synchronizers, holds the receive clocks ``rx_clk_N`` low and turns
               ``rx_data_1`` to ``rx_data_8`` over to the scan chains
``scan_en``    selects the scan input of every flop
=============  ==============================================================================

9.2 Chains
----------

Eight chains run through the chip. The chains and their lengths are given in
the following table.

=====  ================  ================  ======================  =================  =================
Chain  Scan in           Scan out          Slices, in order        Flops, frozen      Flops, ECO
                                                                   (run 034)          (run 053)
=====  ================  ================  ======================  =================  =================
1      ``line_data_1``   ``rx_data_1``     1, 9                    1,339              1,375
2      ``line_data_2``   ``rx_data_2``     2, 10                   1,339              1,375
3      ``line_data_3``   ``rx_data_3``     3, 11                   1,339              1,375
4      ``line_data_4``   ``rx_data_4``     4, 12                   1,337              1,391
5      ``line_data_5``   ``rx_data_5``     5                       1,339              1,339
6      ``line_data_6``   ``rx_data_6``     6                       1,339              1,339
7      ``line_data_7``   ``rx_data_7``     7                       1,339              1,339
8      ``line_data_8``   ``rx_data_8``     8                       1,339              1,393
=====  ================  ================  ======================  =================  =================

The flops of the top follow the last slice of each chain. ``rx_data_9`` to
``rx_data_12`` keep their function in test mode. The ECO chip's 216 new
flops sit in the top's part of chains 1 to 4 and 8, each group just ahead
of a frozen flop of its receive store, and the shift simulation passes
through every chain at these lengths.

9.3 Shifting
------------

To shift, ``test_mode`` and ``scan_en`` are driven high, ``rst_n`` is held
high and ``core_clk`` runs at 40 ns (25 MHz). The tester changes the inputs
10 to 20 ns after the rising edge of ``core_clk`` at the pins, because the
flops behind the pads see that edge about 3 ns late. The outputs settle within
20 ns of the rising edge and hold until the next one. A chain is loaded or
unloaded in as many cycles as it has flops. A shift through every chain of
the final netlists is simulated by ``make scan-flush-top``.

10 Not modelled
===============

The following are not covered by the hand-off views:

- The slice's views give ``rx_data`` an arc related to the ``rx_clk`` pin
  and ``rx_clk`` an arc from ``core_clk``, both taken from the tool's own
  view by ``flow/hingeback/slice_lib.py``. A view of the whole chip
  written by ``write_timing_model`` still relates ``rx_clk_N`` to itself,
  and OpenSTA's timing update does not end on such arcs, so a reader must
  drop them, as the top does with the slice's raw view.
- The Liberty views model mode ``func`` only. Mode ``shift`` is timed in the
  reports, and capture (``test_mode`` high, ``scan_en`` low) is not timed.
- In mode ``shift`` the chip's timing has no path from ``line_data_N``,
  ``line_clk_N`` or ``spi_csn``. The flops behind ``line_data_N`` sit inside
  the slices, whose own sign-off times ``line_data`` and ``scan_in`` in that
  mode.
- The 10 pF board load is above the maximum capacitance of the kit's output
  pads (0.66 to 2.63 pF), whose delay tables reach it. The pads are timed
  from those tables.
- The parasitics of the three corners come from one extraction, with the
  capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one.
  The fast corner uses the kit's SRAM views at -55 °C, the nearest it has.
- The IR drop is static. The current of the pads, ``IOVDD`` and ``IOVSS``, the
  package and the bond wires are left out.
- The process monitor is in no view. Its keep-out is empty.
