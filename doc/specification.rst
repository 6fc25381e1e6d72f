=============================
Hingeback-MAP: Specification
=============================

1 Design
========

Hingeback-MAP maps twelve DS3 (44.736 Mbit/s) or E3 (34.368 Mbit/s) line
signals into the twelve TU-3s of an STM-4 and recovers them in the other
direction. The STM-4 is carried on a framer's byte-wide Telecom bus at
77.76 MHz. The chip is built in IHP SG13G2 with 96 pads, nine SRAMs and about
57,000 cells, and runs its shared logic on a core clock of 116.64 MHz.

The chip is built at two levels. The channel slice ``hb_chan`` is hardened
once and placed twelve times. The chip top ``hingeback`` holds the pad ring,
the logic shared by all channels, the nine SRAMs and the twelve slices. The
sizes are given in the following table, counted without buffers and ties.

===============  ======================================================  =========  ============  ============
Level            Contents                                                Instances  Own cells,    Own cells,
                                                                                    first plan    at freeze
===============  ======================================================  =========  ============  ============
``hingeback``    pads, bus logic, stores, registers, maintenance memory  1          8,000         28,131
``hb_chan``      capture, mapper, demapper, desynchronizer               12         2,000 each    2,369 each
===============  ======================================================  =========  ============  ============

The first plan put the chip at 32,000 cells. The sizes were corrected at RTL
freeze from the synthesized netlists of both levels, with the slice at a
``CAPTURE_DEPTH`` of 8, and the chip now holds about 57,000 cells. Most of
the difference is at the top, which keeps the state of the shared logic for
all twelve channels in flops, 6,006 of them. The SRAMs hold only payload
bytes, traces and counters. The pointer interpreter holds 77 bits for each channel, the
pointer generator a sent and an NDF pointer for each channel, every store a
set of pointers per channel in each clock domain with the synchronizers
between them, and the registers a block of fields per channel. The cells of
each unit are given in section 1.1. The specification's limit for the top's
own cells is 56,000, twice the corrected 28,000.

The capture FIFO depth ``CAPTURE_DEPTH`` is a parameter of ``hb_chan``
whose default is the value used, because a hardened block is instantiated
without overrides. It is chosen after the first synthesis between the
functional minimum of section 5 and 16.

Pins, bus formats, pointer rules, C-3 layouts, registers and the SPI
protocol are given in the Hingeback-MAP Interface document. The numbers
there are the ones verification uses, and they are not repeated here.

1.1 Top units
-------------

The top's units were synthesized from the freeze RTL with the flow's mapping
and each unit kept whole (``make unit-table``). The wrappers and
synchronizers inside a unit are counted with it. Cells and area exclude
buffers and ties, and the flops are those of the flow's flat netlist. The
figures are given in the following table.

=====================  ======  =====  ===========  ==========
Unit                   Cells   Flops  Area, µm²    Macros
=====================  ======  =====  ===========  ==========
``u_clock_reset``          88     22        1,666
``u_spi``                 325     91        6,381
``u_regs``              3,833    698       60,369
``u_maint``             2,381    493       40,049  1P SRAM
``u_frame_8k``             90     19        1,540
``u_drop_frame``          537     99        8,400
``u_ptr_interp``        5,720  1,347      108,998
``u_rx_store_w1``       2,264    436       37,500  2P SRAM
``u_rx_store_w2``       2,257    436       37,456  2P SRAM
``u_rx_store_e1``       2,302    436       37,953  2P SRAM
``u_rx_store_e2``       2,233    444       37,237  2P SRAM
``u_tx_store_w1``       1,606    264       24,452  2P SRAM
``u_tx_store_w2``       1,594    264       24,394  2P SRAM
``u_tx_store_e1``       1,577    264       24,229  2P SRAM
``u_tx_store_e2``       1,592    264       24,309  2P SRAM
``u_ptr_gen``           2,267    419       36,428
``u_add_frame``            26     10          670
top level, own cells       25      0          267  96 pads
Units summed           30,717  6,006      512,298
Flat synthesis         28,131  6,006      494,119
=====================  ======  =====  ===========  ==========

The units sum to 2,586 cells (9.2%) and 18,179 µm² (3.7%) more than the
flow's flat synthesis. ABC maps each unit on its own, where the flat run
maps the whole top at once. The flat run uses 5,649 more buffers and a mix
of larger gates (``o21ai``, ``a22oi``, ``mux2``), while the units use about
3,300 more two- and three-input NANDs. The flat run also merges 24 flops
across units. The receive stores all register the same interpreter byte for
their SRAM write, so ``u_rx_store_e2`` keeps the only copy and the kept-unit
run has 8 more flops in each of the other three stores. The flat count is
the one the flow builds and the limit applies to.

The state held in each unit's flops is given in the following table. Each
synchronizer has two flops per bit.

==================  ===========  ===========================================================================
Module              Flops each   State held
==================  ===========  ===========================================================================
``hb_ptr_interp``   1,347        A 77-bit entry per channel (924), which holds the pointer and candidate
                                 pointer (10 bits each), the J1 byte, B3 accumulator and previous B3
                                 (8 bits each), the B3 byte index (7), the H1 flags held for H2 (5), the
                                 NDF, invalid, AIS, candidate and frame counters with the pending step
                                 (14) and seven state flags, LOP and AIS among them. The entry in the
                                 write-back stage (77), the held report of each channel with its J1
                                 byte, B3 count, five events and a pending flag (216), and the pipeline stages and
                                 report outputs (130).
``hb_ptr_gen``      419          The sent pointer and NDF pointer of each channel (10 bits each), its
                                 2-bit quiet frame count and four flags (312), the add slot counter
                                 (24), and the read-ahead and slot pipeline (83).
``hb_rx_store``     436 or 444   For each of three channels, six 7-bit pointers, fills and addresses on
                                 the read side, three on the bus side and the 7-bit Gray write pointer
                                 synchronizer (231), a 4-byte read buffer and staged byte (120), and nine
                                 flags (27). The hold and J1 toggle synchronizers (21), and the SRAM
                                 write and read registers and rotation (45, of which 8 are merged away
                                 in all stores but ``u_rx_store_e2``).
``hb_tx_store``     264          For each of three channels, an 8-bit write count, its Gray and last
                                 copies and the Gray synchronizer (120), the read pointer, fill, J1
                                 address and J1 mark of 7 bits each (84), and eight flags (24). The
                                 release and J1 toggle synchronizers (12), and the SRAM write registers
                                 and read turn (24).
``hb_regs``         698          For each channel, ``CHAN_CTRL`` (4), the event, mask and transmit
                                 pointer fields (10 bits each) and three flags (444 in all). The AIS and
                                 LOP synchronizers (48), the SPI command and read data (86), the memory
                                 request (44), ``SCRATCH`` (32), the bus status snapshot (29), and the
                                 interrupt and global fields and three handshake synchronizers (15).
``hb_maint``        493          For each channel, the last report's pointer, J1 byte, trace position,
                                 REI count and NORM flag (324). The SRAM address, data and read
                                 registers (75), and the report and sweep sequencer (94).
``hb_spi``          91           The 32-bit shift register and 6-bit bit counter, the held request
                                 (15-bit address, 32-bit data and four flags), and the acknowledge
                                 synchronizer.
``hb_drop_frame``   99           The pad registers (11), the slot tag and byte (24), the row, TUG and
                                 column counters of the four VC-4s (60), and the phase,
                                 frame mark and parity error (4).
``hb_clock_reset``  22           Six reset and release synchronizers (12), and the drop clock divider
                                 and watchdog (10).
``hb_frame_8k``     19           The 14-bit cycle counter, the 4-bit frame count and the frame strobe.
``hb_add_frame``    10           The add bus output registers (``add_data``, ``add_c1j1``, ``add_par``).
==================  ===========  ===========================================================================

2 Data flow
===========

2.1 Drop direction
------------------

The drop bus enters on the north side. ``hb_drop_frame`` registers it at the
pads, checks parity and decodes each byte's position from ``drop_c1j1`` and
``drop_pl``. The result is a slot tag (channel, TUG-3 row and column) that
travels with the byte. The frame and J1 counters flywheel when the markers
stop, so every TU-3 still gets a pointer check once a frame and loss of
pointer can be declared.

One interpreter, ``hb_ptr_interp``, handles the TU-3 bytes of all twelve
channels in one pipeline. It keeps each TU-3's pointer state, VC-3 byte
position and B3 accumulator in a 12-entry register array. Consecutive bytes
of one TU-3 are at least four bus cycles apart, so the three-stage
read-modify-write of that array needs no bypass. The interpreter writes
every VC-3 byte of a channel in state NORM into that channel's receive store
and marks its J1. Once a frame it sends a report per channel (J1 byte, B3
error count, justification, NDF and alarm events) to the core domain.

Each receive store ``hb_rx_store`` serves three channels. Its write side
runs on ``drop_clk`` and its read side on ``core_clk``. The read side serves
its three slices in fixed rotation, unpacks words into bytes and marks each
J1. In the slice, ``hb_demapper`` drops the VC-3 overhead, the fixed stuff
and the justification control bits, decides each opportunity by majority of
its five control bits and passes data bits only into the bit buffer of
``hb_desync``. The buffer and the demapper's read-ahead cover the longest run
of non-data bytes (POH, R, R and the control byte at the start of a DS3 row)
with the store rotation and the registered SRAM output counted in.

``hb_desync`` steps a 24-bit phase accumulator every core cycle. Each carry
shifts one bit out on ``rx_data_N`` and gives one high phase of the gapped
clock ``rx_clk_N``. The nominal increments are 6,434,718 (DS3) and 4,943,410
(E3), which are the line rates as fractions of the core clock scaled by 2^24.
Once a frame, when the slice takes a J1 byte, the target increment is set to
the nominal value plus 16 times the difference between the receive store
fill and 64 bytes. The increment moves towards that target by at most 64 a
frame, so an 8-bit pointer step is leaked out over many frames instead of
being passed on as a phase hit. A step of 16 in the increment is 111 Hz.

2.2 Add direction
-----------------

Each line input is sampled on its own clock in ``hb_capture``, assembled into
bytes and passed to the core domain through the capture FIFO. A DS3 byte
arrives every 20.9 core cycles and an E3 byte every 27.2. ``hb_frame_8k``
divides the core clock by 14,580 into an 8 kHz frame. From each frame start,
``hb_mapper`` builds one VC-3 of 765 bytes in slots of 19 core cycles, with
every 17th slot one cycle longer, so the bytes are spread evenly over 14,579
cycles of the frame. It fills the C-3 from the capture FIFO with bit
justification, deciding each opportunity from the bits on hand at the start
of the DS3 row or E3 subframe (section 5). It adds the VC-3 overhead and
writes the bytes into the transmit store.

Each transmit store ``hb_tx_store`` serves three channels, written on
``core_clk`` and read on ``drop_clk``. The add bus is line-timed, because its
frame is the drop bus frame delayed by five bus cycles. Only the frame marker
crosses from the north to the south side, down a spine of registers. The add
side has its own slot counter, restarted by that marker, with all four VC-4s
at a fixed AU-4 pointer of 522, so the add slots never follow the drop side's
AU-4 pointer moves. The slot sequence is known in advance, which lets
``hb_ptr_gen`` read each TU-3 byte from its store one slot ahead. It builds
H1, H2 and H3 and justifies by byte from the store fill. It compares the
slot of every J1 it reads with the pointer it sends, and sends the measured
pointer with NDF enabled whenever they differ. This covers the first J1
after a reset, a restart of the slot counter that moved the frame and a
re-centred store. ``hb_add_frame`` drives the section overhead, VC-4
overhead and fixed stuff as zero, computes parity and marks the frame and
each VC-4 J1 on ``add_c1j1``.

2.3 Stores and memory map
-------------------------

Each store is one two-port 256x16 SRAM. Channel k (0 to 2) of a store owns
words 64k to 64k + 63, which hold 128 bytes. Byte address b (0 to 127) of
that channel is byte b mod 2 of word 64k + b/2, and byte 0 is in bits 15:8.
Words 192 to 255 are unused. Bytes are written through the bit mask and
words are read whole. Write and read pointers cross between the domains as
Gray codes through two-flop synchronizers. The byte address of the last J1
crosses as a held value qualified by a synchronized toggle. The channel
grouping is given in the following table.

============================================  =============
Stores                                        Channels
============================================  =============
``u_rx_store_w1``, ``u_tx_store_w1``          11, 1, 2
``u_rx_store_w2``, ``u_tx_store_w2``          3, 4, 5
``u_rx_store_e1``, ``u_tx_store_e1``          12, 6, 7
``u_rx_store_e2``, ``u_tx_store_e2``          8, 9, 10
============================================  =============

The read side of a channel starts at the first J1 that has 64 bytes written
after it. It
re-centres on underflow (no byte held when one is needed) or overflow (more
than 120 bytes held) by setting the read pointer to the write pointer less
64, and reports the event. The receive read side keeps a 765-byte counter per
channel that restarts at each J1 it delivers and flywheels when J1 marks
stop.

The single-port 512x32 trace and counter memory in ``hb_maint`` runs on
``core_clk``. It holds the receive and transmit J1 traces and the B3,
increment, decrement and NDF counters of every channel, and it is reached
over SPI (Interface, section 8). Reports from the bus domain cross once a
frame per channel, so the memory stays readable when the drop clock is
absent.

2.4 Units
---------

Every unit is a module in a file of its own. SRAMs, clock gates, clock
multiplexers and synchronizers are used only through the wrappers
``hb_sram_2p``, ``hb_sram_1p``, ``hb_clock_gate``, ``hb_clock_mux`` and
``hb_sync``. The units of each level are given in the following table.

===============  ===========================================================
Level            Units
===============  ===========================================================
``hingeback``    ``hb_clock_reset``, ``hb_spi``, ``hb_regs``, ``hb_maint``,
                 ``hb_drop_frame``, ``hb_ptr_interp``, ``hb_rx_store`` (4),
                 ``hb_tx_store`` (4), ``hb_ptr_gen``, ``hb_add_frame``,
                 ``hb_frame_8k``, ``hb_chan`` (12, ``u_chan_1`` to
                 ``u_chan_12``)
``hb_chan``      ``hb_capture``, ``hb_mapper``, ``hb_demapper``,
                 ``hb_desync``, the line clock multiplexer, the core and
                 line reset synchronizers, the ``rx_clk`` gate
                 ``u_rx_clk_gate``
===============  ===========================================================

2.5 Caveat on the E3 layout
---------------------------

The DS3 layout of ITU-T G.707, clause 10.1.2.1, has been checked against
the STS-1 DS3 mapping of Telcordia GR-253-CORE, which has the same row
structure with two more fixed stuff columns. The E3 layout of clause
10.1.2.2 could not be read in the Recommendation itself. It rests on one
secondary transcription of ITU-T G.707, checked only by its bit counts
(4,293 fixed data bits and six justification opportunities per frame) and by
the agreement of the same transcription with the VC-12 and VC-4 mappings.
The E3 table of the Interface document, section 4.3, has not been
compared with ITU-T G.707, clause 10.1.2.2, and release 1.0 lists that
comparison as open. E3 use should wait for it.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

All clocks are mutually asynchronous. They are given in the following table,
with the names used in the constraints and at the ports.

======================  ==========================  ===========  =====================================================
Clock                   Source                      Period       Domain
======================  ==========================  ===========  =====================================================
``core_clk``            pad ``core_clk``            8.573 ns     slice core sides, store core sides, registers,
                                                                 maintenance memory, 8 kHz frame
``drop_clk``            pad ``drop_clk``            12.860 ns    drop framing, interpreter, store bus sides,
                                                                 generator, add bus
``add_clk``             port, from ``drop_clk``     12.860 ns    forwarded clock
``line_clk_1`` to 12    pads                        22.353 ns    capture in slice N (slice port ``line_clk``)
``spi_sclk``            pad ``spi_sclk``            100 ns       SPI shift register
``rx_clk_1`` to 12      ports, from ``core_clk``    17.146 ns    gapped receive clocks, at most half the core rate
======================  ==========================  ===========  =====================================================

``core_clk`` must be within 100 ppm of its nominal frequency. E3 line clocks
(29.098 ns) are timed at the DS3 period. Setup uncertainty is
3% of each period and hold uncertainty is 50 ps. Inside ``hb_chan`` the
clock ports are ``core_clk`` and ``line_clk``.

3.2 Resets
----------

Every reset is asserted asynchronously on the domain that owns it and is
released through a two-flop synchronizer in that domain. The synchronizers
are bypassed while ``test_mode`` is high. The resets and the logic each one
holds are given in the following table.

=====================  =========================  ==========================================================================
Reset                  Source                     Logic held
=====================  =========================  ==========================================================================
``rst_n``              pad, low active            Every domain. Registers take their reset values and every channel is left
                                                  with ``CORE_RESET`` and ``LINE_RESET`` set.
``BUS_RESET``          ``GLOBAL_CTRL`` bit 0      The bus domain: drop framing, interpreter, the bus sides of all eight
                                                  stores, the pointer generator and the add bus outputs.
``CORE_RESET[N]``      ``CHAN_CTRL`` bit 1        The core side of slice N, and channel N's own state in the core sides of
                                                  its two stores.
``LINE_RESET[N]``      ``CHAN_CTRL`` bit 2        The line side of slice N (byte assembly and the write half of the
                                                  capture FIFO).
``spi_csn`` high       pad                        The SPI bit counter and shift register, with no synchronizer.
=====================  =========================  ==========================================================================

A store or FIFO half in the other domain does not receive an asynchronous
reset from a soft reset. It receives the request through a two-flop
synchronizer, stops that channel's memory access, clears that channel's
state synchronously on its own clock, and stays not ready until it sees,
through a synchronizer, that the other half has been released. Logic shared
by several channels (SRAM ports, rotation, arbitration) is reset only with
its whole domain, by ``rst_n`` or, on the bus side, by ``BUS_RESET``. A reset
of one channel therefore does not disturb the other two channels of its
stores.

No port accepts a transfer while the logic behind it is in reset. A slice
offers no transmit byte while ``tx_ready`` is low, a store offers no receive
byte while its read half is not ready, and the capture FIFO takes no byte
while either half is in reset. After a reset the demapper discards bytes up
to the first J1, and the pointer generator sends the first J1 it reads at its
measured offset with NDF enabled. The effect of each reset at the pins and
registers is given in the Interface document, section 9.

The SPI logic is the exception to the release rule, because ``spi_sclk``
runs only during a transfer and a synchronized release would lose the first
bits. ``spi_csn`` high clears the bit counter and the shift register
directly, and that path is timed as recovery and removal against
``spi_sclk``. The holding register that passes a completed transfer to the
core domain is reset only by ``rst_n``.

The core domain also watches the drop clock. A divide-by-8 toggle on
``drop_clk`` is synchronized into the core domain, and no edge of it for 32
core cycles raises ``DROP_CLK_LOST``.

3.3 Modes and scan
------------------

The modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` and
``scan_en`` are high and ``core_clk`` runs at 40 ns (25 MHz). The clock
multiplexers select ``core_clk`` for the bus, line and SPI domains, so every
scan flop shifts on one clock. The line clock multiplexer sits inside
``hb_chan``. The gapped clocks ``rx_clk_N`` are held low.

Eight scan chains run in ``shift``. Chain K (1 to 8) enters on
``line_data_K`` and leaves on ``rx_data_K``, whose pad is fed from the chain
while ``test_mode`` is high. The chains are given in the following table.

========  ============================  ================  =================
Chain     Slices, in order              Scan in           Scan out
========  ============================  ================  =================
1 to 4    slice K, then slice K + 8     ``line_data_K``   ``rx_data_K``
5 to 8    slice K                       ``line_data_K``   ``rx_data_K``
========  ============================  ================  =================

Each slice has one internal chain with the ports ``scan_in``, ``scan_out``,
``scan_en`` and ``test_mode``. The top's own flops are shared among the eight
chains by the flow to balance their lengths. They follow the last slice of
each chain, ahead of the ``rx_data_K`` output multiplexer, in order of clock
tree (bus, then SPI, then core) and then of distance. Each synchronizer's
first stage is followed by its own second stage, so no chain ends on a first
stage.

Every reset synchronizer and the bus soft reset are bypassed by ``rst_n``
while ``test_mode`` is high. A register bit that can reset a flop
asynchronously would otherwise change while the chains shift.

The tester samples the outputs against the rising edge of ``core_clk`` at
the pins with 20 ns outside, and changes the inputs from 10 to 20 ns after
that edge. The flops behind the pads see the edge about 3 ns late, through
the clock multiplexers and the trees, so an input that changed with the edge
would reach them too early.

3.4 Clock tree budgets
----------------------

Each clock's tree is balanced over every register it reaches at the top,
the SRAM clock pins and the slices' registers, whose arrival is the slice
pin's plus the tree insertion of the slice's view (0.75 to 0.83 ns on
``core_clk`` at the slow corner). The SRAM and slice pins hang on the
register tree where its arrival matches, less that insertion. The budgets
are given in the following table, at the slow corner in functional mode.

==============  ===========  =========================================================
Clock           Skew budget  Sinks
==============  ===========  =========================================================
``core_clk``    0.5 ns       top registers, 9 SRAM pins, 12 slices' registers
``drop_clk``    0.5 ns       bus domain registers, 8 SRAM pins
``spi_sclk``    0.5 ns       SPI shift registers
``line_clk_N``  0.2 ns       inside slice N only
==============  ===========  =========================================================

Shift mode runs every top register on ``core_clk`` through the clock
multiplexers, and the bus domain's registers are then clocked up to 0.7 ns
after the core domain's. That skew is not budgeted, and hold repair in
shift mode covers it.

4 Timing budgets
================

4.1 Internal figures
--------------------

The figures below are taken from the kit's slow Liberty (1.08 V, 125 C)
unless stated, and set the RTL pipeline. They are given in the following
table.

==========================  ============================  ================================================================
Item                        Figure                        Consequence
==========================  ============================  ================================================================
2P SRAM clock to output     5.1 ns                        on ``core_clk`` the read data is registered at the macro with no
                                                          logic before the flop, on ``drop_clk`` half a bus cycle of logic
                                                          may follow
1P SRAM clock to output     6.4 ns                        registered at the macro, about 1.2 ns remains after uncertainty
                                                          and derate
SRAM input hold, 2P         0.85 ns slow, 0.34 ns fast    hold buffers on every SRAM input
SRAM input hold, 1P         0.91 ns slow, 0.36 ns fast    hold buffers on every SRAM input
Input pad                   2.7 ns, falling edge          no path may rely on the falling edge of a pad clock
                            0.55 ns slower
Output pad into 10 pF       4.3 ns
NCO add and carry           one core cycle                the carry gates only local flops, and the store read request is
                                                          registered and served from the bit buffer
==========================  ============================  ================================================================

Each desynchronizer's 24-bit add and the carry that gates its output bit
must close in one core cycle in all twelve slices. Each slice is stretched
between its pads and a store whose pins sit on one edge, and that is where
the core domain is expected to be tight.

4.2 Pad budgets
---------------

The budgets at the package pins are given in the Interface document,
section 1.2. The derivations below show how each is met.

The add outputs must change between 1.5 ns and 7.86 ns (12.86 ns less 5 ns)
after the rising edge of ``add_clk`` at the pins, and before 7.47 ns once
the 0.39 ns of setup uncertainty is taken off. They are launched on the
rising edge from the clock branch that also drives the ``add_clk`` pad, so
the pad arcs and the duty cycle of ``drop_clk`` cancel. A fixed data delay
of about 2 ns at the fast corner and 5 ns at the slow one places the change
inside the window with at least 0.5 ns to spare at each end. Each corner is
timed alone, because with both loaded the latency of a generated clock mixes
them.

``rx_data_N`` is launched by the falling edge of the gapped clock itself,
which is generated by a gate after its register. Data and clock leave
through equal pads, and the data changes one full core cycle (8.573 ns)
after each rising edge and at least one core cycle before the next, against
3 ns required. No timing exception is needed on these ports.

``spi_miso`` is launched on the rising edge of ``spi_sclk`` and sampled by
the host one full period later. Of the 100 ns period, 40 ns of output delay
and 3 ns of uncertainty leave 57 ns for the pads, the clock tree and the
flop. The host's hold is met by the pad delays.

The add latency is counted from the drop clock edge that samples the frame
marker at the pins to the edge at which the framer samples its copy on
``add_c1j1``. The steps are given in the following table.

====  ======================================================
Edge  Step
====  ======================================================
0     C1 mark registered at the input pad
1     mark decoded (``frame_mark``)
2     mark carried by the north-to-south spine
4     add output registers, driven by the add slot counter
5     mark sampled by the framer
====  ======================================================

That gives 5 bus cycles against the specification's limit of 6.

4.3 Throughput and latency figures
----------------------------------

The bus moves one byte per bus cycle in each direction with all twelve
channels running. The testbench's sustained run carries all channels at full
rate with the add bus looped back to the drop bus and reports the figures
given in the following table.

==============================  ================================================================  ============
Figure                          Definition                                                        Limit
==============================  ================================================================  ============
``FIGURE bus_bytes_per_cycle``  bytes per bus cycle, the lower of the two directions, over at     at least 1.0
                                least eight whole frames after pointer lock, with the stores
                                drained before the window closes. An add byte counts when it
                                equals the reference model's. A drop frame counts all its bytes
                                when all its payload bits left the receive outputs intact.
``FIGURE add_latency_cycles``   bus cycles from a frame marker at the drop pins to its copy at    at most 6
                                the add pins
==============================  ================================================================  ============

5 Capture FIFO depth
====================

The capture FIFO must hold every line bit that has arrived but has not yet
been placed into the C-3. The mapper sends one VC-3 byte per slot of 19 core
cycles, with every 17th slot one cycle longer, so the 765 slots fill 14,579
of the 14,580 cycles of a frame and no idle gap adds to the swing. It takes
no bits during the overhead, fixed stuff and control bytes, and up to eight
bits a slot during data bytes, while line bits arrive at a steady rate.

The mapper counts the bits on hand as eight times the FIFO fill it sees plus
the bits it holds from the last byte taken. It decides the justification at
the start of each DS3 row or E3 subframe against targets that scale with the
depth D, as given in the following table.

======  ==========================================  ==================
Mode    Opportunity carries data when bits on hand  At D = 8
======  ==========================================  ==================
DS3     S: at least 4D - 8                          24
E3      S1: at least 4D + 2, S2: at least 4D + 6    34, 38
======  ==========================================  ==================

Both crossings add latency. A completed byte is usable by the mapper three
core cycles after the first core edge that follows the line edge which
completed it (two synchronizer flops and a pointer register), and it enters
the bits on hand one cycle later. A byte taken by the mapper frees its entry
for the line side from the third line edge after the read (two synchronizer
flops).

The depth was derived by a cycle-level simulation of this schedule in
Python, not by a measurement on the RTL. It models the slots, the decisions,
the held bits and both Gray pointer crossings, with one extra cycle of
synchronizer delay in half of the runs, over 10 to 30 frames from the
release of the mapper. The line rate was nominal and 20 ppm either side,
at random line phases. The results are given in the following table. A
fault is a capture overflow or underflow. The spare bytes are the fewest
bytes visible to the mapper beyond the one it takes, and the depth less the
most entries that the line side saw held.

=====  ==========================  ===========================================
Depth  DS3                         E3
=====  ==========================  ===========================================
5      overflow at start-up        overflow at start-up and in a later frame
6      overflow at start-up        no fault, no spare byte
7      no fault, 1 spare byte      no fault, 1 spare byte
8      no fault, 1 spare byte      no fault, 1 spare byte
=====  ==========================  ===========================================

The minimum depth is 7 entries, set by DS3 at start-up, and
``CAPTURE_DEPTH`` must be chosen between 7 and 16. At the planned 8 entries
the margin is one entry. Once started, at least one byte stays spare on each
side in both modes. Only during DS3 start-up did the line side once see all
8 entries held, still with no overflow.

The slice uses 8 entries. The chip lies above 32,000 cells at every
accepted depth, so the depth with the fewest cells comes nearest to it. In
the flow's synthesis 8 entries gave 2,369 cells per slice, against 2,389 at
7 and 2,763 at 16 (run 030).

6 Floorplan
===========

6.1 Sizes
---------

The starting utilization of 52% applies at each level. It is the cell area
of the synthesized netlist that the floorplan step reads, before scan
replacement, the clock tree, repair and fill, over the core area. A slice's
core holds its own synthesized cells at 52%. The top's core holds at 52%
its own synthesized cells without the buffers that the floorplan removes,
the SRAMs and the slices counted by their outline, which is how the tools
see them. Scan, the trees and repair then grow the cells inside the same
outlines. The sizes are derived with the following symbols: A for an area,
S for the side of a square, and u = 0.52.

The first outlines were sized from the cell area after scan, tree and repair
(a growth of 1.18 at the slice and 1.429 at the top), which started the
slice at 38% and made a die of 2,860 µm (runs 030 and 018). Both outlines
are now derived from the freeze netlists.

The slice core is A_core,slice = A_cells,slice / u. Its row count is fixed
first, so that six slices fit a column of the top with the keep-out, and its
width follows the area, rounded to a whole site (0.48 µm). Ten sites on each
side and one row at the top and bottom are left for the edge pins. The
slice figures are given in the following table (run 033).

==========================================  ======================
Item                                        Figure
==========================================  ======================
synthesized cells, A_cells,slice            36,743 µm²
A_core,slice at 52%                         70,660 µm²
rows                                        56 (211.68 µm)
core                                        333.60 x 211.68 µm
outline                                     343.20 x 219.24 µm
starting utilization                        52.0%
==========================================  ======================

The top core is A_core = (12 A_slice + A_SRAM + A_cells,top) / u, with
A_slice the outline. The figures are given in the following table (run
034).

==========================================  ============
Item                                        Figure
==========================================  ============
12 slice outlines, 343.20 x 219.24 µm       0.903 mm²
9 SRAMs                                     0.540 mm²
top cells, synthesized, no buffers          0.494 mm²
synthesized netlist                         1.937 mm²
A_core at 52%                               3.725 mm²
S_core                                      1,930 µm
S_core for a column of six slices           1,824 µm
==========================================  ============

The process monitor keep-out is a square of side S_core / 5 at the south-west
corner of the core. It is blocked for cells, fill and routing on every
layer.

The west column must hold six slices, seven channels of at least 20 µm and
the keep-out, with one row to spare, so S_core must be at least
(6 x 219.24 + 7 x 20 + 3.78) / 0.8 = 1,824 µm. The area sets the larger side,
and the slice channels come to 32.4 µm.

The die is the larger of the core with its ring and the pad ring alone. Each
side adds 340 µm: 140 µm for the bond pad and seal ring, 180 µm for the pad
and 20 µm for the core ring. The core gives 1,930 + 2 x 340 = 2,610 µm. The
pad ring needs 24 pads of 80 µm, 25 fillers of 1 µm, two corners of 180 µm
and 140 µm at each end, 2,585 µm. The die is core-limited and is rounded to
the nearest 10 µm, so the start stays at 52% (a die rounded up to 2,620 µm
would start the top at 51.5%). The die fixed from the freeze netlists is
given in the following table.

================  ==================
Item              Figure
================  ==================
die               2,610 x 2,610 µm
die area          6.812 mm²
core              1,930 x 1,930 µm
keep-out side     386 µm
================  ==================

The rounding of an outline moves its start by at most half a step: a slice
by half a site of width, 0.04 points, and the top by 5 µm of die side on
both axes, 0.27 points. The levels report (``make levels-report``) holds the
start to 52% within these and reports the utilization after routing beside
it.

6.2 Placement
-------------

The first floorplan is given in the following table. Positions are relative
to the core, with the origin at its south-west corner.

=====================  =====================================================================
Region                 Contents
=====================  =====================================================================
West column            slice 11 at the top, below the west end of the north pads, then
                       slices 1 to 5, down to the keep-out
East column            slice 12 at the top, then slices 6 to 10, mirrored, with SPI, clock
                       and reset logic in the free south-east corner
North band, centre     drop framing and interpreter, at the drop pads
Upper centre           receive stores, west pair and east pair
Middle                 maintenance memory, register file, frame marker spine
Lower centre           transmit stores, west pair and east pair
South band, centre     add slot counter, pointer generator, add bus, at the add pads
=====================  =====================================================================

A slice has its line pins on the pad edge and its store interface on the
opposite edge, with a routing channel of at least 20 µm between slices.
Slices are placed at R0 on the west and MY on the east. Each store pair is
stacked with the upper store at R0 and the lower at MX, so both pin edges
face one channel, where the store wrappers sit.

7 Power
=======

The core grid is a ring and mesh on TopMetal1 and TopMetal2, fed from the
four core supply pairs. Metal1 carries the cell rails, and signals are
routed on Metal1 to Metal5. Each slice has its supply pins on TopMetal1,
which the top joins from TopMetal2. The SRAM supply pins run on Metal4 and
are crossed by Metal5 stripes in a macro grid. The IO supply pairs feed the
pad ring only.

The static IR drop of the specification is 3% per rail. Because the drops
of the two levels add, the limit is shared as given in the following table.

===============  ============  ======================================================
Level            Share         Measured
===============  ============  ======================================================
``hingeback``    2.0%          from the supply pads to the slice and macro pins
``hb_chan``      1.0%          from the slice's supply pins to its cells
===============  ============  ======================================================

8 Planned engineering change
============================

One change is planned as an ECO after the frozen design is closed. On TU-AIS
or loss of pointer, a channel's receive output carries all ones from the next
frame. It is enabled per channel by ``RX_AIS_ENABLE`` (``CHAN_CTRL`` bit 3),
which the frozen design stores without function. Outline, pads, macros and
pins stay as frozen, and the slices are not changed.

The change is kept as a patch against the frozen RTL, which itself stays as
it is. It touches ``hb_regs``, ``hb_rx_store`` and ``hingeback`` only. The
substitute is placed in each receive store after the channel's staging
register, which follows the registered SRAM output, so no net at an SRAM
pin changes.

8.1 Enable and request
----------------------

The enable bit is given in the following table.

=============  ===  =================  =====  =================================================
Register       Bit  Name               Reset  Function
=============  ===  =================  =====  =================================================
``CHAN_CTRL``  3    ``RX_AIS_ENABLE``  0      1 enables the all-ones substitute of the channel
=============  ===  =================  =====  =================================================

With the bit at 0, as after ``rst_n``, the chip behaves exactly as the
frozen design. A channel requests the substitute while ``RX_AIS_ENABLE`` is
1 and its ``CHAN_STATUS`` shows ``TU_AIS`` or ``TU_LOP`` (Interface, section
7.3). The request therefore also follows drop clock loss and a receive store
underflow in the current or the previous 8 kHz frame. The store samples the
bit and the request once every core cycle.

8.2 Substitute
--------------

Forcing the read bytes to all ones would also set every justification
control bit, and the output would run 536 ppm slow for DS3 (5,589 bits a
frame) and 698 ppm slow for E3 (4,293 bits). The store therefore hands the
slice a complete VC-3 in which the opportunities at the nominal rate carry
data: S in DS3 rows 2, 5 and 8, and S2 in every E3 subframe with S1 as
stuff. Every other bit is 1. The VC-3 carries 5,592 (DS3) or 4,296 (E3)
data bits, all of them 1, and follows the channel's ``E3`` bit.

Every byte of the substitute is 0xFF except those given in the following
table, with rows and columns counted from its J1 at row 0, column 0.

=====  ======================  =========================  ======
Mode   VC-3 rows               VC-3 column (C-3 column)   Byte
=====  ======================  =========================  ======
DS3    2, 5, 8                 3 (2)                      0xDF
DS3    2, 5, 8                 30 (29), 58 (57)           0x3F
E3     0 to 8                  39 (38)                    0xFE
E3     0, 1, 3, 4, 6, 7        81 (80)                    0xFE
=====  ======================  =========================  ======

The substitute's J1 is marked to the slice, and every substitute byte is
offered with a fill of 64 bytes. The desynchronizer samples that fill at the
J1, so its increment moves towards the nominal value of section 2.1 by at
most 64 a frame and then holds it. At the nominal increment the substitute
is taken at one VC-3 per 125 µs, within 0.1 ppm.

8.3 Start and end
-----------------

Each channel's read side counts the bytes that the slice takes in a 765-byte
count, which is set to 1 after every byte taken with a J1 mark (stored or
substitute) and otherwise wraps from 764 to 0. The slice's demapper counts
the same bytes, so position 0 is its frame boundary.

The substitute starts with the first byte taken at position 0 while the
request stands. That byte is the substitute's J1. When the store's own read
side has not started and holds no byte, the substitute starts at once with
its J1 instead. This covers the chip leaving reset without a drop clock, in
which case the bus side never leaves reset, and the time after
``BUS_RESET`` or ``CORE_RESET``.

While the substitute runs, the store's own read side sees every byte taken
by the slice and discards the byte it holds. It keeps its own rules of
section 2.3, so its re-centre and underflow events are still reported. No
desynchronizer underflow occurs, because a substitute byte is always ready.

When the request falls while ``RX_AIS_ENABLE`` is still 1, the substitute
ends at the first byte marked J1 that the store's own read side holds. That
J1 is the next byte taken, so the demapper is framed by it and the line data
are bit exact from its first C-3 data bit. The substitute VC-3 that is cut
short carries fewer bits, all of them 1. During an alarm the store
underflows repeatedly, and each underflow holds ``TU_LOP`` for the rest of
its 8 kHz frame and the whole next one. The request therefore falls one or
two frames after the pointer is accepted. A store that re-centred during
the alarm can hand over a J1 of stale bytes first, with the output that the
frozen design gives in that case, until the next J1 of new bytes.

When ``RX_AIS_ENABLE`` is 0, the substitute also ends after its byte at
position 764, whichever comes first. The bytes of the store's own read side
follow, framed as in the frozen design. When it holds none, the slice's
desynchronizer underflows as in the frozen design: ``rx_clk_N`` keeps its
rate and ``rx_data_N`` presents 0 at each rising edge until stored bytes
arrive. Without a drop side, the bit is the only way to end the substitute
other than a reset.

The figures that verification uses are given in the following table. A VC-3
taken at the nominal rate lasts 125 µs.

==========================================  ==========================================================
Event                                       Result at ``rx_data_N``
==========================================  ==========================================================
request rises                               every bit is 1 from 130 µs after ``CHAN_STATUS`` shows
                                            the alarm until the request falls
request falls, ``RX_AIS_ENABLE`` still 1    line data bit exact from the first C-3 data bit after the
                                            first stored J1, within 130 µs, when the drop side stays
                                            in NORM and the store does not re-centre
``RX_AIS_ENABLE`` set to 0                  the substitute ends within 130 µs of the write
substitute running                          5,592 (DS3) or 4,296 (E3) rising edges of ``rx_clk_N``,
                                            within one, in every 125 µs once the increment has
                                            settled, which takes at most 16 frames
==========================================  ==========================================================

8.4 Writes, resets and ordering
-------------------------------

A write of ``CHAN_CTRL`` is applied in the core domain as given in the
Interface document, section 6.1. Its effect on the substitute is given in
the following table.

===========================================  ================================================================
Write                                        Result
===========================================  ================================================================
bit set while the alarm stands               the substitute starts at the next position 0, or at once when
                                             the store's read side is idle (section 8.3)
bit set without an alarm                     no change at the pins until an alarm comes
bit cleared while the substitute runs        the substitute ends at a stored J1 or after its byte 764,
                                             whichever comes first
bit cleared and set again within one VC-3    the substitute runs on, because the bit is judged only at a
                                             stored J1 and at byte 764
other ``CHAN_CTRL`` bits only                no effect on the substitute (``E3`` is changed only in reset)
===========================================  ================================================================

The effect of each reset alone while the substitute runs is given in the
following table. The core domain has no reset of its own other than
``rst_n``, which resets every domain.

=====================  ================================================================================
Reset                  Effect on the substitute
=====================  ================================================================================
``rst_n``              Everything stops with the rest of the chip, and ``RX_AIS_ENABLE`` returns to 0,
                       so after release the chip behaves as frozen until software sets the bit again.
``BUS_RESET``          The substitute runs on. ``TU_LOP`` is 1 in every channel while the bus domain is
                       in reset, so a channel with the bit set that was not substituting starts at once
                       when its read side, held by the reset, has handed over its last byte. After
                       release every pointer restarts in LOP, and the substitute runs until the request
                       falls and the store delivers its first J1.
``CORE_RESET[N]``      ``rx_clk_N`` is low and the channel's substitute state and count are cleared.
                       After release, if the request stands, the first byte taken is the substitute's
                       J1. ``rx_data_N`` presents the 0 of Interface, section 5.2, then ones.
``LINE_RESET[N]``      No effect. It acts on the add direction only.
``spi_csn`` high       No effect. A transfer discarded by it writes nothing.
=====================  ================================================================================

The store takes ``RX_AIS_ENABLE`` and the request in the same core cycle,
so a write of the bit and a change of ``TU_AIS`` or ``TU_LOP`` in the same
cycle act together with their new values, as given in the following table.
The order of a write and an alarm change in different cycles is free at the
pins, because the alarm crosses from the bus domain through
synchronizers, and each order has the outcome of the rules above.

===============================================  ==============================================================
Same core cycle                                  Outcome
===============================================  ==============================================================
alarm starts, bit written to 1                   substitute from the next position 0
alarm starts, bit written to 0                   no substitute, or a running one ends as for a cleared bit
alarm ends, bit written to 1                     no substitute starts, and a running one ends at a stored J1
alarm ends, bit written to 0                     a running one ends at a stored J1 or after its byte 764
===============================================  ==============================================================

The substitute changes no register, status bit, event, counter or add bus
byte, except that no desynchronizer underflow event (``CHAN_EVENT`` bit 9) is
raised while it runs. In ``shift`` its flops are scanned like the top's other flops, and
``rx_data_1`` to ``rx_data_8`` carry the chains as before.

9 Revision 1.1
==============

Revision 1.1 is a pin-compatible chip with the function of the ECO chip of
section 8 and lower power. It keeps the pads and their order, the nine
SRAMs in their arrangement, the slice columns, the keep-out, the clocks,
modes and port budgets of release 1.0. Two measures act on the clock
network, which carries almost all of the core supply's power: the clocks
of register banks that load by an enable are gated, and the clock trees
at both levels are built from buffers sized to their loads. The variant is
named ``lp`` at each level (``hingeback_lp``, ``hb_chan_lp``), while the
levels, modules, clocks, modes, ports and pads keep their names.

The revision's RTL is the ECO chip's RTL with the gates added and the
defects of section 9.10 mended. Every module that differs from release 1.0
is kept whole in ``rtl/lp/``, and the rest come from ``rtl/``. ``make lp-diff`` writes the difference against the ECO
chip's RTL, so the change can be read on its own.

9.1 Power of the ECO chip
-------------------------

The ECO chip takes 187.84 mW on the workload (run 050). Its breakdown by
group is given in the following table, from the instance table of that
run's power check and the slices' own run (run 045), with the clock network
found by tracing each clock from its source. Each slice counts at the top
with the 3.315 mW of its own run.

==============================  =======  =========  =======
Group                           Cells    Power      Share
==============================  =======  =========  =======
output pads                     37       83.43 mW   44.4%
input pads                      43       0.16 mW    0.1%
top clock tree                  2,323    37.50 mW   20.0%
top registers                   6,222    23.54 mW   12.5%
top logic and hold cells        --       2.46 mW    1.3%
SRAMs                           9        0.95 mW    0.5%
slices (12 x 3.315 mW)          12       39.79 mW   21.2%
==============================  =======  =========  =======

Within a slice, the tree takes 1.71 mW (122 buffers, 92 of them
``sg13g2_buf_16``), the 393 flops 1.44 mW and the logic 0.15 mW. By unit,
the top's registers and logic split as given in the following table, with
cells that synthesis did not name assigned to the unit that their nets
reach.

=============================  =======================
Unit                           Power
=============================  =======================
``u_ptr_interp``               4.97 mW
``u_regs``                     3.42 mW
``u_maint``                    2.33 mW
``u_rx_store_*``               2.15 to 2.22 mW each
``u_ptr_gen``                  1.60 mW
``u_tx_store_*``               1.24 to 1.34 mW each
``u_drop_frame``               0.41 mW
``u_clock_reset``              0.13 mW
``u_add_frame``                0.10 mW
``u_frame_8k``                 0.10 mW
``u_spi``                      0.01 mW
=============================  =======================

The clock network, its trees and the clock pins of the registers at both
levels, takes about 91 mW of the 102 mW on the core supply. A flop's
internal power on the workload is 3.9 to 4.1 µW on ``core_clk`` and 2.6 to
3.0 µW on ``drop_clk``, almost all of it at the clock pin, whether its
data changes or not. Every tree buffer of release 1.0 is the kit's largest,
because the tree builder derates each buffer's load limit to 1% when it has
no buffer list and the project's fanout script inserted the same cell.

9.2 Gated banks
---------------

Every bank that loads by an enable and is at least four flops wide is a
candidate. Its change rate on the workload, its width and the slack of the
paths into and out of it in the ECO chip decide whether it is gated. The
change rate of a bank lies between the rate of its busiest bit and the sum
over its bits, both taken from the workload activity of run 050's power
check (``make power-breakdown``, ``scripts/load_rates.py``). Each gated
flop saves its clock-pin power in the cycles in which its gate is closed,
about 3.9 µW on ``core_clk`` and 2.6 µW on ``drop_clk``, and the tree
behind the gate saves in proportion.

A gate's enable must be set up at the gate's clock pin, which sees the
clock ahead of its bank by the gate itself and the tree behind it, about
0.3 to 0.5 ns at the slow corner. That lead is the gate's insertion, and a
bank is gated only where its slack in the ECO chip covers the insertion
with at least 0.25 ns to spare, so a bank under 0.7 ns is not gated. No
bank needed an enable computed one cycle ahead. The gated banks of the top
are given in the following table, per instance, with the slack of run 050
at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 22 26 8 9 13 11 11

   * - Unit
     - Bank
     - Flops
     - Clock
     - Change rate
     - Slack in
     - Slack out
   * - ``u_ptr_interp``
     - ``entry_q``, one gate per channel
     - 12 x 77
     - bus
     - 2.9 to 24%
     - 6.06 ns
     - 7.49 ns
   * - ``u_ptr_interp``
     - ``j1_q``; ``b3_q`` and ``events_q``, per channel
     - 12 x 17
     - bus
     - under 0.1%
     - 5.80 ns
     - 10.87 ns
   * - ``u_ptr_gen``
     - pointer state; NDF pointer, per channel
     - 12 x 25
     - bus
     - under 0.1%
     - 4.36 ns
     - 10.97 ns
   * - ``u_regs``
     - ``event_q``, ``mask_q``, ``tx_pointer_q``, per channel
     - 12 x 30
     - core
     - under 0.1%
     - 2.01 ns
     - 3.46 ns
   * - ``u_regs``
     - memory command and write data, ``scratch``, ``recentre_pending``
     - 87
     - core, bus
     - under 0.2%
     - 2.27 ns
     - 5.82 ns
   * - ``u_maint``
     - report and J1 trace state, per channel
     - 12 x 23
     - core
     - under 0.1%
     - 1.09 ns
     - 6.65 ns
   * - ``u_maint``
     - SRAM address and write data, sweep, report event
     - 60
     - core
     - under 0.9%
     - 1.17 ns
     - 6.18 ns
   * - ``u_rx_store_*``
     - write pointer; fetch and landed pointers, staging byte, VC-3
       position, per channel
     - 3 x 41
     - bus, core
     - 1.8 to 14%
     - 0.96 ns
     - 2.09 ns
   * - ``u_tx_store_*``
     - write count; read pointer, per channel
     - 3 x 15
     - core, bus
     - 4.9 to 43%
     - 1.19 ns
     - 7.26 ns

In all, 2,883 of the top's 6,222 flops sit behind 212 gates. In each slice,
105 of the 393 flops sit behind eight new gates, beside the three gates
that the desynchronizer already had, as given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 44 10 30

   * - Unit
     - Bank
     - Flops
     - Enable
   * - ``u_mapper``
     - J1, G1 and B3 bytes of the frame
     - 24
     - ``frame_sync``
   * - ``u_mapper``
     - group, column and B3 sum; row
     - 20, 4
     - a slot done, or ``frame_sync``
   * - ``u_mapper``
     - transmit byte and J1 mark
     - 9
     - ``tx_ready`` and a slot done
   * - ``u_mapper``
     - data field and its bit count
     - 12
     - a slot opens, a bit is taken, or the FIFO runs dry
   * - ``u_demapper``
     - column, byte, kind, reserved bits, first mark; row
     - 24, 4
     - a byte popped
   * - ``u_demapper``
     - serial byte
     - 8
     - a byte loaded for output

A gate's enable is the OR of every condition that changes its bank, for
example a hardware event or a write of ones for ``event_q``, or a channel
reset, hold request, re-centre or word landing for a receive store's
pointers (design review R19). A gated register's input holds no branch
that keeps its value, so each gate also removes the bank's enable
multiplexers. Every gate is ``hb_clock_gate`` (``sg13g2_slgcp_1``), whose
test enable is ``scan_en``, so every gate is open in ``shift`` and the
chains shift as in release 1.0.

9.3 Registers left ungated
--------------------------

The registers that stay on free-running clocks, with the reason for each
group, are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Registers
     - Reason
   * - drop bus input registers, add output registers, the branch that
       drives ``add_clk``
     - their clock arrival sets a pad window
   * - each slice's ``rx_clk_N`` register and gate, the capture FIFO's line
       side
     - they make a generated clock or sample a line clock domain
   * - every synchronizer and reset synchronizer
     - a gate in front of a synchronizer would change its settling time
   * - launch registers of Gray pointers and held values (``gray_q``,
       ``write_gray``, J1 toggles and addresses, ``released``,
       ``hold_request``, the SPI request and read data, the snapshot and
       report fields and toggles)
     - they cross to another clock and must change only on their own edge
   * - ``u_ptr_interp.s1_*`` and ``s2_*``, and the store write ports
     - loaded on every bus slot or cycle, and ``s2_entry`` ends the worst
       bus path (+0.111 ns in run 050)
   * - ``u_rx_store_*.g_read[*].local_bytes`` and ``next_pointer``
     - slack of 0.66 ns into the first and 0.63 ns out of the second in run
       050, below the 0.7 ns that a gate needs
   * - ``u_maint.g_chan[*].position_q``
     - ends release 1.0's worst ``core_clk`` path (+0.109 ns in run 045)
   * - the crossing targets ``cmd_*``, ``snap_pulse_*``, ``cur_*``,
       ``j1_address_core``, ``j1_armed``, ``j1_mark`` and ``held_byte``
     - their qualifying load is kept in their data path; they are few
       or loaded with their synchronizer
   * - counters and state that step on every cycle (slot and row counters,
       the demapper's look-ahead, the desynchronizer's accumulator)
     - a gate would be open nearly always
   * - banks narrower than four flops (status flags, ``irq_enable``, one-bit
       pending marks, ``count_a`` and ``count_b``)
     - the gate costs more than it saves, so they keep their multiplexers
   * - ``u_maint`` lane and trace counters, ``u_regs.snap_index``
     - four flops each with four different enables, or loaded on one bus
       cycle in five

9.4 Equivalence of the gated banks
----------------------------------

Each module of ``rtl/lp/`` is proved equal to its ECO counterpart with
``scan_en`` low (``make lp-equiv``). Both are elaborated by Yosys with
every other unit as a black box. In the revision, every register behind an
``hb_clock_gate`` is moved onto the gate's input clock with the gate's
enable as its clock enable, which is exact for a latch-based gate and a
rising-edge register. The registers are then matched by name and each
next-state function is proved equal (``equiv_make``, ``equiv_simple``,
``equiv_induct``, ``equiv_status -assert``). The proof also requires the
same set of registers, each on the same clock and edge, and every gate's
test enable on ``scan_en``. An unproven point fails the target.

The reference of the proof is the ECO chip's RTL with the defect mends of
section 9.10 in its ungated form (``rtl/lp/mends.patch``). The proof
closes for all twelve modules of ``rtl/lp/``, as given in the following
table (run 081, at four jobs). ``hb_drop_frame`` and ``hb_spi`` carry
mends and no gates.

==================  =========  =====  ===========  ==============
Module              Registers  Gates  Gated bits   Points proved
==================  =========  =====  ===========  ==============
``hb_ptr_interp``   1,404      36     1,176        2,589
``hb_regs``         715        40     447          1,977
``hb_maint``        487        28     324          1,118
``hb_rx_store``     475        15     123          969
``hb_ptr_gen``      420        24     300          706
``hb_tx_store``     226        6      45           594
``hb_mapper``       105        5      82           205
``hb_drop_frame``   100        0      0            119
``hb_spi``          89         0      0            96
``hb_demapper``     66         3      36           100
``hb_chan``         1          0      0            46
``hingeback``       0          0      0            1,545
==================  =========  =====  ===========  ==============

``make lp-equiv-fails`` removes the write-one-to-clear term from the
enable of ``hb_regs``' event gate in a copy and requires the proof to fail
there. It fails on the 120 bits of ``g_chan[*].event_q`` (design review
R19).

9.5 Test clock feeds and chain order
------------------------------------

In ``shift`` the drop and SPI clock multiplexers pass ``core_clk`` to the
roots of the bus and SPI trees. Each multiplexer's test input needs the
core registers' mean arrival less the delay of the tree behind the
multiplexer. In release 1.0 the test inputs hung on buffers of the core
tree, and the drop multiplexer's took 1.43 ns where 0.47 ns was needed
(run 035), so the bus domain shifted late and took 446 hold cells (design
review R22). In the revision each test input gets a feed of its own from
the core clock pad's output net: repeaters sized to their wire every
600 µm along the path, then delay cells beside the multiplexer until the
arrival meets the need within 50 ps (``flow/hingeback_lp/test_feed.tcl``).
A test input that the pad cannot reach in time keeps the nearer of the
feed and its tree buffer.

The pad's own output arrives at about 0.63 ns at the slow corner and the
drop multiplexer sits about 1.6 mm from it, so its need of 0.486 ns cannot
be met from the pad (the best feed gives 1.352 ns), and its test input
stays on the core tree at 1.093 ns. The SPI multiplexer's feed meets its
need, 2.300 ns against 2.326 ns (runs 063 and 067). The
chains therefore take the domains in order of their shift arrivals, the
latest first, so that each link between domains is a setup path at 40 ns
and not a hold path: the bus domain, then the core, then SPI
(``SCAN_DOMAIN_ORDER``).

9.6 Spare cells
---------------

Groups of spare cells are placed over the standard cell area after the
first global placement, at the points of a 10 by 10 grid over the core that
lie at least 30 µm clear of the SRAMs, the slices and the keep-out. Each
group holds two ``sg13g2_inv_2``, two ``sg13g2_nand2_1``, two
``sg13g2_nor2_1``, one ``sg13g2_mux2_1``, one ``sg13g2_dfrbp_1`` and one
``sg13g2_buf_4``, with every input tied low by the group's own
``sg13g2_tielo`` cells (one for the flop, one for the rest). A cell is named
``spare_<group>_<index>_<cell>``, for example ``spare_17_3_nand2_1``, and
its tie cells ``spare_<group>_tie_logic`` and ``spare_<group>_tie_flop``.
Every spare cell except the flop is ``dont_touch``, and its supply pins
are joined to the grid's nets before that, since the flow's later
``global_connect`` passes over such cells. A later change in metal only
cuts a tie and joins the cells' pins. The revision's top holds 36
groups, 324 spare cells and 72 tie cells, about 1.1% of its 30,000 logic
cells (runs 063 and 067).

9.7 Outlines
------------

Both outlines follow the rule of section 6.1 on the revision's netlists.
The removed enable multiplexers made both netlists smaller, and the
defect mends of section 9.10 add to them again, as given in the following
table (release 1.1 before the mends: run 061 for the slice, run 063 for
the top; with the first eight mends: run 082; with all ten: run 089, on
the same slice).

==========================================  ==============  ==============  ==============  ==============
Item                                        Release 1.0     1.1, unmended   1.1, 8 mends    1.1, 10 mends
==========================================  ==============  ==============  ==============  ==============
slice synthesized cells, A_cells,slice      36,743 µm²      35,317 µm²      36,894 µm²      36,894 µm²
slice core (56 rows)                        333.60 x        320.64 x        335.04 x        335.04 x
                                            211.68 µm       211.68 µm       211.68 µm       211.68 µm
slice outline                               343.20 x        330.24 x        344.64 x        344.64 x
                                            219.24 µm       219.24 µm       219.24 µm       219.24 µm
top cells, synthesized, no buffers          0.494 mm²       0.483 mm²       0.498 mm²       0.531 mm²
12 slice outlines                           0.903 mm²       0.869 mm²       0.907 mm²       0.907 mm²
synthesized netlist with SRAMs              1.937 mm²       1.892 mm²       1.945 mm²       1.977 mm²
S_core at 52%                               1,930 µm        1,907.6 µm      1,933.9 µm      1,950.1 µm
die from the core, S_core + 2 x 340 µm      2,610 µm        2,587.6 µm      2,613.9 µm      2,630.1 µm
die from the pad ring                       2,585 µm        2,585 µm        2,585 µm        2,585 µm
die, rounded to the nearest 10 µm           2,610 µm        2,590 µm        2,610 µm        2,630 µm
core, keep-out side                         1,930 µm,       1,910 µm,       1,930 µm,       1,950 µm,
                                            386 µm          382 µm          386 µm          390 µm
starting utilization, top                   52.07%          51.9%           52.28%          52.11%
==========================================  ==============  ==============  ==============  ==============

With the first eight mends the core set the die by 28.9 µm over the pad
ring, and the rounding down to 2,610 µm and the core's snap to whole
sites and rows inside it (1,929.60 x 1,927.80 µm) started the top at
52.28%. The receive store and pointer generator mends add 0.033 mm² of
top cells, so the die grows to 2,630 µm with a core of 1,949.28 x 1,946.70 µm, where the top starts at 52.11%. The levels
report's band allows for the rounding and snap, up to 5 µm of rounding
and one site (0.48 µm) or row (3.78 µm) of snap on each side, and runs
from 51.62% to 52.38% (run 083). The slice starts at 52.0%. The die
stays under the limit of a 2,640 µm square.

9.8 Clock trees
---------------

The tree builder gets a buffer list at both levels and keeps each buffer's
full load limit: ``sg13g2_buf_2`` and ``sg13g2_buf_4`` with a
``sg13g2_buf_4`` root in the slice, and ``sg13g2_buf_2`` to
``sg13g2_buf_8`` with a ``sg13g2_buf_8`` root at the top. The root buffer
is also the root of every gated subtree, so the largest buffer is not used
there. The project's fanout script sizes each buffer it adds to its pins
and wire (2 fF a pin and 0.2 fF a micron, up to 40 fF for ``buf_2``, 80 fF
for ``buf_4``), and the kit's fanout limit of 8 still binds every leaf.
The slices' clock pins hang on the top's tree where its arrival is the
registers' mean less the slice view's insertion, as in release 1.0, so the
top adds no chain of its own to match the slices. Each gate's clock pin is
moved up the tree by its subtree's delay, so that gated and free registers
meet one target (``gate_balance.tcl``).

Small leaves cannot drive the long wires to the SRAM clock pins that the
tree script hangs on them, nor the wires of some gated subtrees. At the
top, each clock net whose worst load slew, with placement parasitics at
the slow corner, is over 150 ps has its buffer sized up, before the gates
move and again after (``clock_drive.tcl``). On the routed database a last
stage reads every register's and SRAM's clock pin at the typical corner on
sign-off's extraction, against 130 ps, sizes up the buffer in front of a
pin over it, and where the largest buffer is still too weak moves those
pins to a new ``sg13g2_buf_8`` at their centre (``clock_slew.tcl``). Only
the top's own register, gate and SRAM pins move. A slice's ``core_clk``
pin stays on its net, because a slice hung one buffer later missed hold
in flat timing (run 069). The
tree builder's non-default rules are taken off before global routing,
because the router's antenna repair stopped on a gated clock net with
them (GRT-0183). The trees before and after are
given in the following table, from the whole runs' power tables (typical
corner, workload activity) and the levels report (slow corner).

.. list-table::
   :header-rows: 1
   :widths: 22 10 40 12 16

   * - Tree
     - Build
     - Cells by type
     - Power
     - Insertion, skew
   * - top ``core_clk``
     - ECO (050)
     - 941 buf_16, 74 buf_8, 287 inverters
     - 24.26 mW
     - 2.51 to 3.60 ns, 0.398 ns (053)
   * - top ``core_clk``
     - 1.1 (071)
     - 684 buf_8, 14 buf_4, 400 buf_2, 28 buf_16, 127 gates, 4 delay cells, 298 inverters
     - 8.01 mW
     - 2.30 to 3.96 ns, 1.028 ns (071)
   * - top ``drop_clk``
     - ECO (050)
     - 773 buf_16, 31 buf_8, 193 inverters, 1 mux
     - 13.25 mW
     - 2.96 to 4.06 ns, 0.375 ns (053)
   * - top ``drop_clk``
     - 1.1 (071)
     - 799 buf_8, 8 buf_4, 261 buf_2, 21 buf_16, 85 gates, 222 inverters, 1 mux
     - 4.34 mW
     - 2.53 to 4.09 ns, 0.892 ns (071)
   * - top ``spi_sclk``
     - ECO / 1.1
     - 21 buf_16 / 25 buf_8, 3 inverters and the mux each
     - 0.008 / 0.006 mW
     - --
   * - slice ``core_clk``
     - 1.0 (045)
     - 73 buf_16, 3 buf_8, 1 buf_1, 3 gates, 10 inverters
     - 1.53 mW
     - 1.459 ns, 0.067 ns (sign-off)
   * - slice ``core_clk``
     - 1.1 (061)
     - 87 buf_4, 5 buf_2, 11 gates, 10 inverters
     - 0.46 mW
     - 2.046 ns, 0.167 ns (sign-off)
   * - slice ``line_clk``
     - 1.0 / 1.1
     - 19 buf_16 / 17 buf_4 and 2 buf_8, 14 inverters and the mux each
     - 0.18 / 0.08 mW
     - --

The inverters are the pads' and the generated receive clocks' own and the
tree's inverting leaves, counted where their clock is. The gates' count
includes each gate's own power. Insertion and skew at the top are the
levels report's at the slow corner over related registers; in the slice
they are sign-off's clock latency and skew.

9.9 Results
-----------

The revision's figures against the ECO chip's are given in the following
table: the top's whole run 071, the slice's run 071 (equal to run 061), the
ECO chip's run 050 and release 1.0's slice run 045. Power is sign-off's on the workload, with
each slice counted by its own run.

=======================================  ==================  ==================
Share                                    ECO chip            revision 1.1
=======================================  ==================  ==================
output and input pads                    83.59 mW (44.5%)    83.56 mW (62.7%)  
top clock tree and gates                 37.52 mW (20.0%)    12.36 mW (9.3%)   
top registers                            23.54 mW (12.5%)    13.42 mW (10.1%)  
top logic and hold cells                 2.46 mW (1.3%)      2.10 mW (1.6%)    
SRAMs                                    0.95 mW (0.5%)      0.95 mW (0.7%)    
slice clock tree and gates, 12 slices    20.66 mW (11.0%)    6.65 mW (5.0%)    
slice registers, 12 slices               17.33 mW (9.2%)     12.59 mW (9.4%)   
slice logic and hold cells, 12 slices    1.80 mW (1.0%)      1.72 mW (1.3%)    
=======================================  ==================  ==================

The clock network falls most: the top's tree from 37.5 mW to 12.4 mW
(8.01 on ``core_clk``, 4.34 on ``drop_clk``) and each slice's from 1.72 to
0.55 mW, and the registers' clock pins with the gates. The pads' 83.6 mW,
set by the board's loads, are unchanged. The core supply's share falls
from 104.3 mW to 49.8 mW, by more than half. The total is 133.33 mW
against the goal of at most 150 mW.

The timing still closes at every corner in both modes, at +0.111 ns of
setup (``add_data[2]`` at the slow corner) and +0.041 ns of hold
(``shift``, fast corner) at the top, and +0.766 ns and +0.036 ns in the
slice. Flat timing across the hierarchy holds at both corners (+0.045 ns
at the fast one, run 071). The clock skew over related registers at the
slow corner was 1.028 ns on ``core_clk`` and 0.892 ns on ``drop_clk`` (run
071), over the budget of 0.5 ns of section 3.4.

The clock balance stage of the final rounds (``clock_balance.tcl``)
delays the early branches of the routed tree into one window, in two
passes. It places 199 cells, and hold is then repaired in ``shift`` (611
cells) and in ``func``. With it the skew is 0.449 ns on ``core_clk`` and
0.429 ns on ``drop_clk`` (run 078), within the budget. The add output
registers and the ``add_clk`` pad are delayed by the same chain, so that
the add bus keeps its place against ``add_clk``. The top's whole run on
that database (run 079) gives +0.079 ns of setup and +0.078 ns of hold,
at 134.08 mW. The top's clock trees then take 8.34 mW on ``core_clk`` and
4.76 mW on ``drop_clk``, against 8.01 and 4.34 mW in run 071
(``make power-breakdown``).

9.10 Defect mends
-----------------

Release 1.0 left the ten defects given in the following table at the chip's
pins, and revision 1.1 mends them. Each has an own pin-level run (``make
lp-defects``) that passes on the revision's RTL and fails on the ECO
chip's RTL of release 1.0, which keeps them.

==================  ========================================================  ====================================================
Unit                Defect in release 1.0                                     Mend in revision 1.1
==================  ========================================================  ====================================================
``hb_ptr_interp``,  The receive trace took one byte per NORM report, so the   A report carries the J1s captured since the last one
``hb_maint``        acceptance frame wrote a stale byte, a window without a   (0, 1 or 2), each is written once in order, and only
                    J1 repeated one, a window with two lost one, and every    the first J1 after an acceptance from AIS or LOP
                    NDF restarted the count at byte 0. The payload bytes      restarts at byte 0. The payload bytes up to the next
                    after the H2 that left NORM were dropped, so a J1 at      H3 keep the state of the window that the last H3
                    offsets 680 to 764 never reached the trace.               opened, and such a J1 arms no B3 check.
``hb_maint``        REI carried the report's B3 error sum up to 15.           REI is the sum limited to 8. The counter takes the
                                                                              whole sum, now 5 bits wide.
``hb_tx_store``     A write count jump that met a read was never judged, and  Every jump is judged, and the core side stops 128
                    a pause of the drop clock over 255 bytes wrapped the      bytes ahead of the count the bus side last judged,
                    8-bit count, so overflowed stores did not re-centre.      so a pause of any length re-centres the store.
``hb_mapper``       After ``LINE_RESET`` the mapper started only at the next  It starts once the bits on hand reach target plus the
                    justification decision and dropped the bits before it.    fill's expected rise since the last decision point.
``hb_drop_frame``   J1 marks before the first C1 mark after a reset aligned   They are ignored until a C1 mark has set the phase.
                    the VC-4 that the unset column phase named.
``hb_ptr_gen``      A J1 offset measured before a C1 mark that moved the add  A C1 mark that moves the add frame drops every
                    frame was still sent as NDF in the moved frame, where no  pending NDF, and the next J1 is measured again.
                    J1 lay at that offset.
``hb_regs``         ``TU_AIS`` and ``TU_LOP`` crossed on separate             The pair is held on the bus side with a toggle, and
                    synchronizers, so a read could see a mix of both states.  the core takes both bits when the toggle has passed
                                                                              its synchronizer.
``hb_spi``          The read data were loaded at bit 24 whether or not the    They are loaded only once the synchronized
                    core had answered.                                        acknowledge shows the read answered.
``hb_rx_store``     The read side fetched only whole 16-bit words and took    A word is fetched for its first byte alone once the
                    one held byte at an even address for empty. When the      writes have been idle for 256 core cycles, and only
                    writes stopped after an odd count (LOP or AIS after an    a store with no byte held is empty. When the writes
                    odd number of windows), the last byte was dropped at      come back after an underflow, the replay stops and
                    the re-centre and 5 to 8 data bits never reached          the read side starts at the first new byte once 64
                    ``rx_data_N``.                                            bytes are written after it.
``hb_ptr_gen``      The transmit store's active flag was read only at H1, so  The pointer in force stops counting from the first
                    a ``CORE_RESET`` between two H1s left the pointer valid   inactive cycle to the next H1 decision, and a
                    and the J1 read after the restart in place. The TU-3      pending NDF is dropped while the store is inactive,
                    went on with neither TU-AIS nor NDF.                      so TU-AIS is sent until an NDF at the measured
                                                                              offset.
==================  ========================================================  ====================================================

The transmit store's core side drops the mapper's bytes while it is held
128 bytes ahead, as it drops them in reset. The one or two reads that
straddle the end of a pause can still return a byte written over during
the pause, because the bus side sees the jump only through its
synchronizer. The pointer generator then finds the J1s in their places
and sends no NDF.

The 256-cycle idle time of the receive store is longer than any gap
between two bytes of one TU-3 in NORM (about 84 bus cycles, or 126 core
cycles, at the section overhead with a positive justification), so a
word is never read while its second byte is being written. After an
underflow in NORM the store now gives the slice no byte until 64 new
bytes are written, so the desynchronizer underflows for that time, and
the data then go on in order, where release 1.0 replayed the last 64
bytes. With
``RX_AIS_ENABLE`` at 1, stale J1s are dropped when the writes come back,
so the substitute of section 8 runs on until the first J1 of new bytes.
The gating proof of section 9.4 takes the ECO chip's
RTL with the same mends in its ungated form as its reference
(``rtl/lp/mends.patch``).

The mended revision's top was laid out again with every mend (run 089)
on a die of 2,630 µm, set by the core. Its final rounds group the pins
that the clock slew and clock balance stages move, so that one buffer
drives pins within 150 µm of one another and a slice's pin has a buffer
of its own, and the balance stage runs three times. A net that
sign-off's extraction of a stage's input finds open is routed again, with
its driver one size up. The top gives +0.254 ns of setup and +0.080 ns
of hold on sign-off's extraction, and a skew of 0.467 ns on ``core_clk``
and 0.417 ns on ``drop_clk`` at the rising edge, which clocks every
register (0.487 and 0.429 ns between falling edges), and 138.47 mW on
the workload. The slice (run 082) gives +0.512 ns and +0.044 ns, and
1.833 mW on its own testbench, which drives one slice at its ports.
``make signoff`` built both levels in one piece, and both pass their
whole runs and their release-level runs on these layouts (run 089).
