=========================
Hingeback-MAP: Interface
=========================

1 Pins
======

1.1 Pad ring
------------

The die carries 96 pads, 24 on each side. Each side has 20 signal pads, one
core supply pair (``VDD``, ``VSS``) at positions 11 and 12, and one IO supply
pair (``IOVDD``, ``IOVSS``) at positions 13 and 14. The four pads of channel
N are always in the order ``line_clk_N``, ``line_data_N``, ``rx_clk_N``,
``rx_data_N``. Channels 3 and 8 are split by the supply pads. West and east
pads are counted from north to south, north and south pads from west to
east. The budget names are defined in section 1.2.

The west side, from north to south, is given in the following table.

====  ===================  =======  ================  =============  =========================
No.   Pad                  Dir.     Clock             Budget         Cell
====  ===================  =======  ================  =============  =========================
1     ``line_clk_1``       in                         clock in       ``sg13g2_IOPadIn``
2     ``line_data_1``      in       ``line_clk_1``    line in        ``sg13g2_IOPadIn``
3     ``rx_clk_1``         out                        clock out      ``sg13g2_IOPadOut16mA``
4     ``rx_data_1``        out      ``rx_clk_1``      rx out         ``sg13g2_IOPadOut16mA``
5     ``line_clk_2``       in                         clock in       ``sg13g2_IOPadIn``
6     ``line_data_2``      in       ``line_clk_2``    line in        ``sg13g2_IOPadIn``
7     ``rx_clk_2``         out                        clock out      ``sg13g2_IOPadOut16mA``
8     ``rx_data_2``        out      ``rx_clk_2``      rx out         ``sg13g2_IOPadOut16mA``
9     ``line_clk_3``       in                         clock in       ``sg13g2_IOPadIn``
10    ``line_data_3``      in       ``line_clk_3``    line in        ``sg13g2_IOPadIn``
11    ``VDD``              supply                                    ``sg13g2_IOPadVdd``
12    ``VSS``              supply                                    ``sg13g2_IOPadVss``
13    ``IOVDD``            supply                                    ``sg13g2_IOPadIOVdd``
14    ``IOVSS``            supply                                    ``sg13g2_IOPadIOVss``
15    ``rx_clk_3``         out                        clock out      ``sg13g2_IOPadOut16mA``
16    ``rx_data_3``        out      ``rx_clk_3``      rx out         ``sg13g2_IOPadOut16mA``
17    ``line_clk_4``       in                         clock in       ``sg13g2_IOPadIn``
18    ``line_data_4``      in       ``line_clk_4``    line in        ``sg13g2_IOPadIn``
19    ``rx_clk_4``         out                        clock out      ``sg13g2_IOPadOut16mA``
20    ``rx_data_4``        out      ``rx_clk_4``      rx out         ``sg13g2_IOPadOut16mA``
21    ``line_clk_5``       in                         clock in       ``sg13g2_IOPadIn``
22    ``line_data_5``      in       ``line_clk_5``    line in        ``sg13g2_IOPadIn``
23    ``rx_clk_5``         out                        clock out      ``sg13g2_IOPadOut16mA``
24    ``rx_data_5``        out      ``rx_clk_5``      rx out         ``sg13g2_IOPadOut16mA``
====  ===================  =======  ================  =============  =========================

The east side, from north to south, is given in the following table.

====  ===================  =======  ================  =============  =========================
No.   Pad                  Dir.     Clock             Budget         Cell
====  ===================  =======  ================  =============  =========================
1     ``line_clk_6``       in                         clock in       ``sg13g2_IOPadIn``
2     ``line_data_6``      in       ``line_clk_6``    line in        ``sg13g2_IOPadIn``
3     ``rx_clk_6``         out                        clock out      ``sg13g2_IOPadOut16mA``
4     ``rx_data_6``        out      ``rx_clk_6``      rx out         ``sg13g2_IOPadOut16mA``
5     ``line_clk_7``       in                         clock in       ``sg13g2_IOPadIn``
6     ``line_data_7``      in       ``line_clk_7``    line in        ``sg13g2_IOPadIn``
7     ``rx_clk_7``         out                        clock out      ``sg13g2_IOPadOut16mA``
8     ``rx_data_7``        out      ``rx_clk_7``      rx out         ``sg13g2_IOPadOut16mA``
9     ``line_clk_8``       in                         clock in       ``sg13g2_IOPadIn``
10    ``line_data_8``      in       ``line_clk_8``    line in        ``sg13g2_IOPadIn``
11    ``VDD``              supply                                    ``sg13g2_IOPadVdd``
12    ``VSS``              supply                                    ``sg13g2_IOPadVss``
13    ``IOVDD``            supply                                    ``sg13g2_IOPadIOVdd``
14    ``IOVSS``            supply                                    ``sg13g2_IOPadIOVss``
15    ``rx_clk_8``         out                        clock out      ``sg13g2_IOPadOut16mA``
16    ``rx_data_8``        out      ``rx_clk_8``      rx out         ``sg13g2_IOPadOut16mA``
17    ``line_clk_9``       in                         clock in       ``sg13g2_IOPadIn``
18    ``line_data_9``      in       ``line_clk_9``    line in        ``sg13g2_IOPadIn``
19    ``rx_clk_9``         out                        clock out      ``sg13g2_IOPadOut16mA``
20    ``rx_data_9``        out      ``rx_clk_9``      rx out         ``sg13g2_IOPadOut16mA``
21    ``line_clk_10``      in                         clock in       ``sg13g2_IOPadIn``
22    ``line_data_10``     in       ``line_clk_10``   line in        ``sg13g2_IOPadIn``
23    ``rx_clk_10``        out                        clock out      ``sg13g2_IOPadOut16mA``
24    ``rx_data_10``       out      ``rx_clk_10``     rx out         ``sg13g2_IOPadOut16mA``
====  ===================  =======  ================  =============  =========================

The north side, from west to east, is given in the following table.

====  ===================  =======  ================  =============  =========================
No.   Pad                  Dir.     Clock             Budget         Cell
====  ===================  =======  ================  =============  =========================
1     ``line_clk_11``      in                         clock in       ``sg13g2_IOPadIn``
2     ``line_data_11``     in       ``line_clk_11``   line in        ``sg13g2_IOPadIn``
3     ``rx_clk_11``        out                        clock out      ``sg13g2_IOPadOut16mA``
4     ``rx_data_11``       out      ``rx_clk_11``     rx out         ``sg13g2_IOPadOut16mA``
5     ``drop_clk``         in                         clock in       ``sg13g2_IOPadIn``
6     ``drop_data[7]``     in       ``drop_clk``      drop in        ``sg13g2_IOPadIn``
7     ``drop_data[6]``     in       ``drop_clk``      drop in        ``sg13g2_IOPadIn``
8     ``drop_data[5]``     in       ``drop_clk``      drop in        ``sg13g2_IOPadIn``
9     ``drop_data[4]``     in       ``drop_clk``      drop in        ``sg13g2_IOPadIn``
10    ``drop_data[3]``     in       ``drop_clk``      drop in        ``sg13g2_IOPadIn``
11    ``VDD``              supply                                    ``sg13g2_IOPadVdd``
12    ``VSS``              supply                                    ``sg13g2_IOPadVss``
13    ``IOVDD``            supply                                    ``sg13g2_IOPadIOVdd``
14    ``IOVSS``            supply                                    ``sg13g2_IOPadIOVss``
15    ``drop_data[2]``     in       ``drop_clk``      drop in        ``sg13g2_IOPadIn``
16    ``drop_data[1]``     in       ``drop_clk``      drop in        ``sg13g2_IOPadIn``
17    ``drop_data[0]``     in       ``drop_clk``      drop in        ``sg13g2_IOPadIn``
18    ``drop_par``         in       ``drop_clk``      drop in        ``sg13g2_IOPadIn``
19    ``drop_pl``          in       ``drop_clk``      drop in        ``sg13g2_IOPadIn``
20    ``drop_c1j1``        in       ``drop_clk``      drop in        ``sg13g2_IOPadIn``
21    ``line_clk_12``      in                         clock in       ``sg13g2_IOPadIn``
22    ``line_data_12``     in       ``line_clk_12``   line in        ``sg13g2_IOPadIn``
23    ``rx_clk_12``        out                        clock out      ``sg13g2_IOPadOut16mA``
24    ``rx_data_12``       out      ``rx_clk_12``     rx out         ``sg13g2_IOPadOut16mA``
====  ===================  =======  ================  =============  =========================

The south side, from west to east, is given in the following table.

====  ===================  =======  ================  =============  =========================
No.   Pad                  Dir.     Clock             Budget         Cell
====  ===================  =======  ================  =============  =========================
1     ``add_clk``          out                        clock out      ``sg13g2_IOPadOut16mA``
2     ``add_data[7]``      out      ``add_clk``       add out        ``sg13g2_IOPadOut16mA``
3     ``add_data[6]``      out      ``add_clk``       add out        ``sg13g2_IOPadOut16mA``
4     ``add_data[5]``      out      ``add_clk``       add out        ``sg13g2_IOPadOut16mA``
5     ``add_data[4]``      out      ``add_clk``       add out        ``sg13g2_IOPadOut16mA``
6     ``add_data[3]``      out      ``add_clk``       add out        ``sg13g2_IOPadOut16mA``
7     ``add_data[2]``      out      ``add_clk``       add out        ``sg13g2_IOPadOut16mA``
8     ``add_data[1]``      out      ``add_clk``       add out        ``sg13g2_IOPadOut16mA``
9     ``add_data[0]``      out      ``add_clk``       add out        ``sg13g2_IOPadOut16mA``
10    ``add_par``          out      ``add_clk``       add out        ``sg13g2_IOPadOut16mA``
11    ``VDD``              supply                                    ``sg13g2_IOPadVdd``
12    ``VSS``              supply                                    ``sg13g2_IOPadVss``
13    ``IOVDD``            supply                                    ``sg13g2_IOPadIOVdd``
14    ``IOVSS``            supply                                    ``sg13g2_IOPadIOVss``
15    ``add_c1j1``         out      ``add_clk``       add out        ``sg13g2_IOPadOut16mA``
16    ``core_clk``         in                         clock in       ``sg13g2_IOPadIn``
17    ``spi_sclk``         in                         clock in       ``sg13g2_IOPadIn``
18    ``spi_csn``          in       ``spi_sclk``      spi in         ``sg13g2_IOPadIn``
19    ``spi_mosi``         in       ``spi_sclk``      spi in         ``sg13g2_IOPadIn``
20    ``spi_miso``         out      ``spi_sclk``      spi out        ``sg13g2_IOPadOut16mA``
21    ``rst_n``            in                         asynchronous   ``sg13g2_IOPadIn``
22    ``irq_n``            out                        asynchronous   ``sg13g2_IOPadOut16mA``
23    ``test_mode``        in                         static         ``sg13g2_IOPadIn``
24    ``scan_en``          in                         static         ``sg13g2_IOPadIn``
====  ===================  =======  ================  =============  =========================

In mode ``shift``, ``line_data_K`` carries the input of scan chain K and
``rx_data_K`` its output, for K = 1 to 8. ``rx_data_9`` to ``rx_data_12``
keep their function.

1.2 Pad budgets
---------------

All budgets apply at the package pins in mode ``func``, at both corners.
The budget names used in the pad tables are defined in the following table.

=============  ====================  ==========================================================  ======
Budget         Reference             Requirement                                                 Load
=============  ====================  ==========================================================  ======
drop in        ``drop_clk`` rising   the input changes between 1.5 ns and 6.0 ns after the edge
add out        ``add_clk`` rising    the output is valid from 5 ns before to 1.5 ns after the    10 pF
                                     edge
line in        ``line_clk_N``        the input changes between 2 ns and 11 ns after the edge
               rising
rx out         ``rx_clk_N`` rising   the output is stable from 3 ns before to 3 ns after the     10 pF
                                     edge
spi in         ``spi_sclk`` rising   the input changes between 0 ns and 40 ns after the edge
spi out        ``spi_sclk`` rising   the output is valid 40 ns before the host's sampling edge
                                     and held until after it
clock in       none                  periods as in the Specification, section 3.1
clock out      none                  forwarded (``add_clk``) or gapped (``rx_clk_N``) clock      10 pF
asynchronous   none                  ``rst_n`` is asserted asynchronously and released through
                                     synchronizers, and ``irq_n`` is a level
static         none                  held constant within a mode
=============  ====================  ==========================================================  ======

In mode ``shift`` the scan pins are timed against ``core_clk`` at 40 ns.
The specification sets no pad budget for them.

1.3 Pad cells and instance names
--------------------------------

Inputs use ``sg13g2_IOPadIn`` (pad to ``p2c``) and outputs
``sg13g2_IOPadOut16mA`` (``c2p`` to pad). The supply pads use
``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd`` and
``sg13g2_IOPadIOVss`` and are kept through synthesis. A signal pad instance
is named ``u_pad_<port>``, with the bit index appended for a bus
(``u_pad_drop_data_3``). A supply pad is named after its net and side
(``u_pad_vdd_w``, ``u_pad_iovss_n``).

2 Drop bus
==========

2.1 Bus frame
-------------

The drop bus carries an STM-4 of 9 rows by 1080 columns, 9720 bytes every
125 µs, one byte on each rising edge of ``drop_clk``, row by row. Bit 7 of a
byte is its first bit on a line, here and everywhere else. Column c (0 to
1079) belongs to VC-4 number (c mod 4) + 1 and to STM-1 column c / 4 (0 to
269). STM-1 columns 0 to 8 carry the section overhead and the AU-4
pointer, and columns 9 to 269 the AU-4 payload area. The bus signals are
given in the following table.

===============  ==========================================================================
Signal           Content
===============  ==========================================================================
``drop_data``    the byte
``drop_pl``      high for every byte that belongs to a VC-4, as the framer found it from the
                 AU-4 pointer (high on H3 at a negative AU-4 justification, low on the three
                 bytes after H3 at a positive one)
``drop_c1j1``    the C1 (J0) byte at row 0, column 24 when ``drop_pl`` is low, and the J1
                 byte of a VC-4 when ``drop_pl`` is high
``drop_par``     odd parity over ``drop_data``, so the nine bits XOR to 1
===============  ==========================================================================

The chip restarts its frame count at each C1 mark and each VC-4's column
count at that VC-4's J1 mark. Both counts flywheel when the marks stop.
After a reset of the bus domain, the TU-3 bytes of a VC-4 reach the pointer
interpreter only from that VC-4's first J1 mark on. Until then its three
channels stay in LOP and count no indication. J1 marks before the first C1
mark after a reset are ignored. After a C1 mark that moves the frame, each
VC-4 keeps its count until its next J1 mark. A parity error sets
``GLOBAL_EVENT`` bit 1, and the byte is used as received.

2.2 VC-4, TUG-3 and channel numbers
-----------------------------------

A VC-4 has 9 rows of 261 columns. The chip counts the ``drop_pl`` bytes of
each AU-4 from its J1 mark into VC-4 column k (0 to 260) and row r (0 to 8).
Column 0 is the VC-4 path overhead and columns 1 and 2 are fixed stuff.
Columns 3 to 260 belong to TUG-3 number t = (k - 3) mod 3 (0 to 2), at TUG-3
column j = (k - 3) / 3 (0 to 85). The TUG-3 t of VC-4 v (0 to 3) carries
channel N = 3v + t + 1. Channel N is therefore the TU-3 of VC-4 (N - 1) / 3
+ 1 and TUG-3 (N - 1) mod 3 + 1.

TUG-3 column 0 holds H1 in row 0, H2 in row 1, H3 in row 2 and fixed stuff in
rows 3 to 8. Columns 1 to 85 are the TU-3 payload area of 765 bytes.

2.3 TU-3 pointer
----------------

The pointer offsets run from 0 to 764. Offset 0 is TUG-3 row 2, column 1, the
byte right after H3. The count runs along the row over columns 1 to 85 and
then on to the next row, and after row 8 it continues in rows 0 and 1 of the
next frame (offsets 595 to 764). Offset o therefore sits at row
(2 + o / 85) mod 9, column 1 + o mod 85.

The pointer bytes are coded as given in the following table.

=========  ==============================  ===================================================
Byte       Bits 7 to 0                     Content
=========  ==============================  ===================================================
H1         ``N N N N S S I D``             NDF bits N (normal ``0110``, enabled ``1001``), SS
                                           bits (sent as ``10``) and value bits 9 and 8
H2         ``I D I D I D I D``             value bits 7 to 0
=========  ==============================  ===================================================

The 10-bit value is ``{H1[1:0], H2[7:0]}``. Its I bits are value bits 9, 7,
5, 3 and 1, and its D bits are 8, 6, 4, 2 and 0. TU-AIS is H1 = H2 = 0xFF.

An increment in frame n inverts the I bits of the pointer P, the byte at
offset 0 of frame n is a stuff byte, and the pointer is P + 1 from frame
n + 1. A decrement inverts the D bits, H3 of frame n carries a VC-3 byte,
and the pointer is P - 1 from frame n + 1. Both wrap between 0 and 764.

2.4 Pointer interpretation
--------------------------

Each channel's pointer is interpreted after ITU-T G.783 with the states NORM,
AIS and LOP. The state after reset is LOP with no pointer, and it raises no
event. Every frame, H1 and H2 are classified against the pointer in force as
given in the following table. "Within one bit" means that at most one of
the four NDF bits differs from the pattern.

==============  ================================================================================
Indication      Condition
==============  ================================================================================
AIS             H1 = H2 = 0xFF
NDF             NDF within one bit of ``1001`` and a value from 0 to 764
normal          NDF within one bit of ``0110`` and a value equal to the pointer in force. The
                SS bits are ignored.
increment       NDF normal, state NORM, three or more of the five I bits inverted against the
                pointer in force and fewer than three of the D bits inverted
decrement       NDF normal, state NORM, three or more of the five D bits inverted and fewer
                than three of the I bits inverted
new pointer     NDF normal, a value from 0 to 764 that differs from the pointer in force, and
                neither an increment nor a decrement. In AIS and LOP there is no pointer in
                force, so every such value is a new pointer.
invalid         everything else, including NDF enabled with a value above 764, and an
                increment or decrement that is not accepted
==============  ================================================================================

The indications act as given in the following table. A run counts
consecutive frames with the same indication (for new pointers, with the same
value too), and any other indication ends it. Two runs are counted more
widely. The NDF run counts every frame with NDF within one bit of ``1001``,
whatever the value. The invalid run also counts every new pointer that is
not accepted in its frame, so a stream of changing in-range pointers leads
to LOP. This follows the ETSI reading of the ITU-T G.783 state machine.

======================  ================================================================================
Indication              Action
======================  ================================================================================
NDF                     The value is accepted at once, the state becomes NORM and an NDF event is
                        counted. The eighth frame of an NDF run leads to LOP instead, whatever its
                        value, and later NDFs of the run keep LOP.
increment, decrement    Accepted only if at least three frames lie between this frame and the frame
                        of the last pointer change (an acceptance or a justification). The window
                        that starts at H3 of this frame uses the pointer moved by one, and the event
                        is counted. Otherwise the frame counts as invalid.
new pointer             The third equal new pointer of a run is accepted and the state becomes NORM.
                        This counts an NDF event only for the first acceptance after reset. Until
                        then each new pointer of the run counts as invalid.
AIS                     The third AIS of a run leads to AIS.
invalid                 The eighth invalid pointer of a run leads to LOP.
======================  ================================================================================

Entering AIS or LOP from another state sets the matching event bit and drops
the pointer. A decision taken at H2 of frame n applies from H3 of frame n.
The bytes of rows 0 and 1 of frame n that follow H1 and H2 still belong to
the window of frame n - 1 and are handled with its state and pointer.

In state NORM every byte that carries VC-3 data is written into the receive
store. These are the payload bytes of the window, less the stuff byte of an
increment, plus H3 in a decrement window. The byte at the offset equal to
the pointer in force is the J1. In an increment window the byte at offset 0
is stuff and never a J1, so an increment from 764 leaves that window without
a J1. In a decrement window H3 carries the VC-3 byte that comes before
offset 0, so a decrement from 0 puts the J1 in H3 and the next one at offset
764. Nothing is written in AIS or LOP.

2.5 Path overhead on the drop side
----------------------------------

B3 is the BIP-8 over every VC-3 byte written from one J1 up to the byte
before the next J1, whatever their number. It is compared with the B3 byte
(VC-3 byte 85) after the second J1, and only if the state stayed NORM from
the first J1 on. A pointer change within NORM does not stop the comparison.
A B3 byte that follows the H2 that ends NORM is not compared.
The number of differing bits (0 to 8) is added to the channel's B3 counter
and returned as REI on the add side (section 3.3).

The J1 bytes of consecutive windows are written to consecutive bytes of the
channel's receive trace, modulo 16. The count starts at byte 0 with the first
J1 after the pointer is accepted from AIS or LOP. The receive trace
therefore holds the last 16 J1 bytes as a rotation of the sent trace.

3 Add bus
=========

3.1 Bus frame
-------------

The add frame is the drop frame delayed by exactly 5 bus cycles at the
pins. When the C1 mark is sampled at the drop pins at edge 0, the framer
samples the C1 mark on ``add_c1j1`` at edge 5. The add frame restarts at
every C1 mark and flywheels over 9720 cycles when the marks stop.

All four VC-4s sit at a fixed AU-4 pointer of 522, so VC-4 v's J1 is in
row 0 at column 36 + v (STM-1 column 9), and VC-4 column k is STM-1 column
k + 9 in every row. The add side makes no AU-4 justification. Channels sit
in the TUG-3s as on the drop side (section 2.2). The add signals are given
in the following table.

===============  ==========================================================================
Signal           Content
===============  ==========================================================================
``add_data``     TU-3 bytes, and zero for every other byte (section overhead, AU-4 pointer,
                 VC-4 path overhead and fixed stuff, TUG-3 fixed stuff in rows 3 to 8)
``add_c1j1``     high at the C1 position (row 0, column 24) and at the four J1 positions
                 (row 0, columns 36 to 39)
``add_par``      odd parity over ``add_data`` in every cycle, reset included
``add_clk``      ``drop_clk`` forwarded, from the clock branch that launches the add outputs
===============  ==========================================================================

The add bus has no payload signal.

3.2 TU-3 pointer generation
---------------------------

H1, H2 and H3 are coded as in section 2.3 with normal NDF ``0110`` and SS
``10``. H3 is 0x00 unless it carries data in a decrement, and the stuff byte
of an increment is 0x00.

The pointer generator compares the offset at which each J1 read from the
transmit store lands with the pointer being sent. When they differ, the
measured offset is sent as a new pointer with NDF ``1001`` in the next frame
whose payload holds a J1 at that offset, and with normal NDF from the frame
after it. This happens for the first J1 after a reset, after a restart of
the add frame that moved it, and after a re-centre of the transmit store.

A TU-3 is sent as TU-AIS, with all ones in H1, H2, H3 and the payload, until
its first pointer is set. The VC-3s read before then are sent as TU-AIS,
with the line bits they carry. It returns to TU-AIS from the first H1 at which
the read side of the channel's transmit store is not active. That side is
inactive while ``CORE_RESET`` is 1 and until it has started at a J1 with 64
bytes held.

Justification is decided at H1 of each frame from the channel's transmit
store fill in bytes. A fill above 72 gives a decrement, with H3 carrying
data, and a fill below 56 gives an increment, with a stuff byte after H3. A
justification is made at most once in four frames, and not in the three
frames that follow a new pointer.

3.3 Path overhead sent
----------------------

The VC-3 has 9 rows of 85 columns. VC-3 byte i, counted from J1 = 0, sits at
row i / 85, column i mod 85. Column 0 holds the path overhead, J1, B3, C2,
G1, F2, H4, F3, K3 and N1 from row 0 to row 8. The bytes sent are given in
the following table.

======  ====================================================================================
Byte    Value
======  ====================================================================================
J1      transmit trace byte f mod 16 in the VC-3 built in 8 kHz frame f, with f counted
        by the core domain (section 8)
B3      BIP-8 over the 765 bytes of the previous VC-3
C2      0x04
G1      ``{REI[3:0], RDI, 3'b000}``. A drop report sums the B3 comparisons made in its
        window, 0 when there is none, and REI carries the sum of the channel's latest
        report, at most 8. RDI is 1 while ``CHAN_STATUS`` shows ``TU_AIS`` or ``TU_LOP``.
others  0x00
======  ====================================================================================

4 C-3 mapping
=============

4.1 Justification coding
------------------------

The C-3 is VC-3 columns 1 to 84, with C-3 column c (0 to 83) and row r (0 to
8). The layouts below use these bit codes: I data, R fixed stuff, O overhead,
C justification control and S justification opportunity. R and O bits are
sent as 0 and ignored on reception. When all five C bits of an opportunity
are 1 the S bit is stuff, sent as 0. When all five are 0 the S bit carries
data. The receiver takes the majority of the five C bits. On the add side
the mapper decides each opportunity from its capture FIFO fill, so only the
bit stream, not the pattern of decisions, is fixed.

4.2 DS3
-------

Every row of a DS3 C-3 has the layout given in the following table.

=========  ===============================
Column c   Byte
=========  ===============================
0, 1       R
2          ``R R C I I I I I``
3 to 27    I (25 bytes)
28         R
29         ``C C R R R R R R``
30 to 55   I (26 bytes)
56         R
57         ``C C R R O O R S``
58 to 83   I (26 bytes)
=========  ===============================

Each row has one opportunity, the last bit of column 57, and its five C bits
are those of columns 2, 29 and 57 of the same row. A row carries 621 fixed
data bits plus S. At the nominal rate S carries data in three of the nine
rows, which gives 5592 bits a frame.

4.3 E3
------

An E3 C-3 is three subframes of three rows (rows 0 to 2, 3 to 5 and 6 to 8).
Let t be the row within the subframe (0 to 2). Each row of 84 columns is four
quarters of 21 bytes, with quarter q = c / 21 (0 to 3) and place k = c mod
21. The layout is given in the following table.

=====================================  ==========================  ==========================
Place k                                Rows t = 0, 1               Row t = 2
=====================================  ==========================  ==========================
0, 4, 8, 12, 16                        R                           R
1 to 3, 5 to 7, 9 to 11, 13 to 15      I                           I
17, q = 0 or 2                         R                           R
17, q = 1 (c = 38)                     ``R R R R R R C1 C2``       ``R R R R R R C1 C2``
17, q = 3 (c = 80)                     ``R R R R R R C1 C2``       R
18 to 20, q = 0 to 2                   I                           I
18, q = 3 (c = 81)                     I                           ``R R R R R R R S1``
19, q = 3 (c = 82)                     I                           ``S2 I I I I I I I``
20, q = 3 (c = 83)                     I                           I
=====================================  ==========================  ==========================

A subframe has 1431 fixed data bits, five C1 bits that control S1, five C2
bits that control S2, and 573 R bits. At the nominal rate three of the six S
bits of a frame carry data, which gives 4296 bits. The reference model sends
S1 as stuff and S2 as data in every subframe at that rate. This layout rests
on one secondary source (Specification, section 2.5).

5 Line and receive interfaces
=============================

5.1 Line input
--------------

``line_data_N`` is sampled on the rising edge of ``line_clk_N``. The line
clock runs at 44.736 MHz for DS3 or 34.368 MHz for E3, as selected by
``CHAN_CTRL`` bit 0, within 20 ppm. The line clock of a channel held in
``LINE_RESET`` may be absent. The chip does not frame the line signal.
Its bits enter the C-3 data bits in the order they arrive, bit 7 of each
C-3 byte first.

5.2 Receive output
------------------

``rx_clk_N`` is a gapped clock. Each data bit is carried by one high phase
that lasts exactly one core cycle (8.573 ns), and at least one core cycle
low lies between two high phases. ``rx_data_N`` changes on the falling edge
of ``rx_clk_N`` and is sampled by the line interface on the rising edge.
Each rising edge presents the next data bit of the received C-3 stream, in
order, with the stuff and control bits removed. After a reset of the
channel's core side, ``rx_clk_N`` stays low until the desynchronizer's bit
buffer first holds 16 bits. The first rising edge after the reset presents
0, which is not a data bit, and the data bits follow from the second. The
same reset clears the desynchronizer's phase accumulator, so the high phases
after it are spaced from phase 0 by an increment within 64 of the nominal
one. The mean bit rate follows the receive store fill as given in the
Specification, section 2.1.
``rx_data_N`` is defined only at the rising edges of ``rx_clk_N``.

With the ECO applied and ``RX_AIS_ENABLE`` set, each rising edge presents 1
while the all-ones substitute runs, and the bit rate settles at the nominal
line rate (Specification, section 8).

6 SPI
=====

6.1 Transfer
------------

The SPI port works in mode 0 with the most significant bit first. One
transfer is 56 bits while ``spi_csn`` is low, as given in the following
table.

==========  ==============  ========================================  ====================================
Bits        Field           ``spi_mosi``                              ``spi_miso``
==========  ==============  ========================================  ====================================
1           rw              1 for a read, 0 for a write               0
2 to 16     address         15-bit word address                       0
17 to 24    turnaround      ignored                                   0
25 to 56    data            32-bit write data, ignored in a read      32-bit read data, 0 in a write
==========  ==============  ========================================  ====================================

The chip samples ``spi_mosi`` on rising edges of ``spi_sclk`` and launches
``spi_miso`` on rising edges as well. The host samples each ``spi_miso`` bit
on the next rising edge, which is ordinary mode 0 timing for the host, so
data bit 31 is launched at the 24th rising edge and sampled at the 25th.
``spi_miso`` is 0 while ``spi_csn`` is high.

A write takes effect after the 56th rising edge. It is applied in the core
domain before the 16th bit of any later transfer is sampled. A read returns
the value at the time its 16th bit is sampled or a later value, taken before
the first data bit is launched. A transfer with fewer than 56 rising edges is
discarded. The host
raises ``spi_csn`` after the 56th rising edge and keeps it high for at least
one period of ``spi_sclk`` between transfers.

6.2 Timing
----------

``spi_sclk`` runs at up to 10 MHz (100 ns). ``spi_csn`` and ``spi_mosi``
change between 0 ns and 40 ns after a rising edge of ``spi_sclk``, and
``spi_csn`` falls at least 60 ns before the first rising edge. The chip
launches ``spi_miso`` so that it is valid 40 ns before the host's sampling
edge, one period after the launching edge.

7 Registers
===========

7.1 Address map
---------------

Addresses are 15-bit word addresses and every register is 32 bits wide. Bits
not listed read as 0 and ignore writes. Addresses outside the map read as 0
and ignore writes. The register map is given in the following table, where
the channel registers of channel N (1 to 12) start at 0x0010 + 16 (N - 1).

=====================  ===================  ======  =========================================
Address                Name                 Access  Reset
=====================  ===================  ======  =========================================
0x0000                 ``ID``               RO      0x4842_0001
0x0001                 ``SCRATCH``          RW      0x0000_0000
0x0002                 ``GLOBAL_CTRL``      RW      0x0000_0000
0x0003                 ``GLOBAL_STATUS``    RO      live
0x0004                 ``GLOBAL_EVENT``     W1C     0x0000_0000
0x0005                 ``GLOBAL_MASK``      RW      0x0000_0000
channel base + 0       ``CHAN_CTRL``        RW      0x0000_0006
channel base + 1       ``CHAN_STATUS``      RO      live
channel base + 2       ``CHAN_EVENT``       W1C     0x0000_0000
channel base + 3       ``CHAN_MASK``        RW      0x0000_0000
channel base + 4       ``TX_POINTER``       RO      live
0x1000 to 0x11FF       memory words         RW      0x0000_0000 (section 8)
=====================  ===================  ======  =========================================

7.2 Global registers
--------------------

The bits of the global registers are given in the following table.

=================  =====  ===================  ===============================================================
Register           Bit    Name                 Function
=================  =====  ===================  ===============================================================
``GLOBAL_CTRL``    0      ``BUS_RESET``        holds the bus domain in reset while 1
``GLOBAL_CTRL``    1      ``IRQ_ENABLE``       enables ``irq_n``
``GLOBAL_STATUS``  0      ``DROP_CLK_LOST``    1 while no edge of the drop clock watch has been seen for 32
                                               core cycles. It is 0 after ``rst_n``.
``GLOBAL_STATUS``  1      ``BUS_READY``        1 when the bus domain is out of reset and released
``GLOBAL_EVENT``   0      drop clock lost      set when ``DROP_CLK_LOST`` rises
``GLOBAL_EVENT``   1      drop parity error    set by a parity error on the drop bus
``GLOBAL_MASK``    1:0                         interrupt mask for ``GLOBAL_EVENT``, 1 enables
=================  =====  ===================  ===============================================================

7.3 Channel registers
---------------------

The bits of the channel registers are given in the following table.

=================  =====  =====================  ===============================================================
Register           Bit    Name                   Function
=================  =====  =====================  ===============================================================
``CHAN_CTRL``      0      ``E3``                 1 for E3, 0 for DS3
``CHAN_CTRL``      1      ``CORE_RESET``         holds the slice's core side in reset while 1
``CHAN_CTRL``      2      ``LINE_RESET``         holds the slice's line side in reset while 1
``CHAN_CTRL``      3      ``RX_AIS_ENABLE``      1 sends all ones on ``rx_data_N`` during ``TU_AIS`` or
                                                 ``TU_LOP`` once the ECO is applied, and is only stored
                                                 in the frozen design
``CHAN_STATUS``    0      ``TU_AIS``             drop side in AIS
``CHAN_STATUS``    1      ``TU_LOP``             drop side in LOP, or drop clock lost, or a receive store
                                                 underflow in the current or the previous 8 kHz frame
``CHAN_STATUS``    25:16  receive pointer        pointer in force in NORM, taken from the channel's drop
                                                 report within 20 µs of the H2 that accepted or moved the
                                                 pointer, not specified otherwise
``CHAN_EVENT``     0      AIS entered            drop side entered AIS
``CHAN_EVENT``     1      LOP entered            drop side entered LOP
``CHAN_EVENT``     2      NDF                    NDF event counted (section 2.4)
``CHAN_EVENT``     3      increment              increment accepted
``CHAN_EVENT``     4      decrement              decrement accepted
``CHAN_EVENT``     5      receive re-centre      receive store re-centred
``CHAN_EVENT``     6      transmit re-centre     transmit store re-centred
``CHAN_EVENT``     7      capture overflow       a line byte found the capture FIFO full
``CHAN_EVENT``     8      capture underflow      the mapper needed bits and found none, and sent zeros
``CHAN_EVENT``     9      desync underflow       the desynchronizer had a carry and no bit
``CHAN_MASK``      9:0                           interrupt mask for ``CHAN_EVENT``, 1 enables
``TX_POINTER``     9:0    transmit pointer       pointer carried by the current frame's H1 and H2, so a
                                                 justification shows from the next frame. Not specified
                                                 while the TU-3 is TU-AIS.
=================  =====  =====================  ===============================================================

``TU_AIS`` and ``TU_LOP`` are live levels. The drop side's AIS and LOP states
reach them together, as one value, a few core cycles after the H2 that
decided them. A receive store underflow holds ``TU_LOP`` at 1 for the
rest of the 8 kHz frame in which it occurred and for the whole next one.

A pointer event, B3 comparison or J1 reaches its event bit, counter or trace
byte with the channel's drop report, which is written within 20 µs of the
H3 that ends the window in which it occurred.

``E3`` must be changed only while ``CORE_RESET`` and ``LINE_RESET`` are both
1. Software releases a channel after choosing DS3 or E3, and may clear both
reset bits in one write or in either order.

``RX_AIS_ENABLE`` is 0 after ``rst_n`` and may be written at any time. With
the ECO applied, a channel whose bit is 1 replaces its received VC-3 by an
all-ones VC-3 at the nominal rate from the next frame after ``TU_AIS`` or
``TU_LOP`` is set, and returns to the received data at the first J1 that its
receive store delivers after both have cleared. The rules, timing and reset
behaviour are given in the Specification, section 8. The bit changes no
other register, event or counter.

7.4 Interrupt
-------------

``irq_n`` is low while ``IRQ_ENABLE`` is 1 and any bit of
``GLOBAL_EVENT & GLOBAL_MASK`` or of any ``CHAN_EVENT & CHAN_MASK`` is set.
It follows the registers within a few core cycles and is high during and
after reset.

8 Trace and counter memory
==========================

The 512 words of the trace and counter memory are read and written at
address 0x1000 + w. Channel N owns words 16 (N - 1) to 16 (N - 1) + 15, as
given in the following table. Words 192 to 511 are free.

===========  ======================  ===============================================================
Word         Content                 Rule
===========  ======================  ===============================================================
+0 to +3     receive trace           16 J1 bytes received (section 2.5)
+4 to +7     transmit trace          16 bytes sent as J1 (section 3.3)
+8           B3 errors               bits found in error (section 2.5)
+9           increments              accepted increments
+10          decrements              accepted decrements
+11          NDF events              NDF events, the first acceptance after reset included
+12 to +15   free
===========  ======================  ===============================================================

Trace byte k of either trace is in word k / 4, in bits 31:24 for k mod 4 = 0,
then 23:16, 15:8 and 7:0. The counters saturate at 0xFFFF_FFFF.

A counter word is cleared only by an SPI read that completes its 56th bit,
and then by subtracting the value that the read returned. Events counted
while the read was under way therefore stay in the counter, and a read cut
short clears nothing.

After ``rst_n`` a sweep writes 0 to all 512 words, one word per core cycle
(4.4 µs in all). SPI accesses are served ahead of the sweep, and a read that
reaches a word before the sweep does returns an unknown value. Soft resets
leave the memory unchanged. Free words return what was written to them.

9 Resets at the pins
====================

A reset of one domain affects the pins as given in the following table. The
registers and the memory keep their values through every soft reset.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - While asserted
     - After release
   * - ``rst_n`` low
     - ``add_data`` is 0, ``add_c1j1`` 0 and ``add_par`` 1. ``rx_clk_N`` is
       low, ``spi_miso`` 0 and ``irq_n`` high. ``add_clk`` follows
       ``drop_clk``.
     - The registers hold their reset values, so every channel is held by
       ``CORE_RESET`` and ``LINE_RESET`` and every TU-3 on the add bus is
       TU-AIS. The bus domain runs and every pointer starts in LOP. The
       memory is cleared by its sweep (section 8).
   * - ``BUS_RESET``
     - The add outputs are as under ``rst_n`` and the drop bus is ignored.
       ``BUS_READY`` is 0 and ``TU_LOP`` is 1 for every channel. No store
       passes bytes, so the receive outputs carry no valid data.
     - Every pointer restarts in LOP, and its first acceptance counts an NDF
       event. Every channel's stores restart, and the add side sends each
       TU-3 as TU-AIS until its first pointer goes out with NDF.
   * - ``CORE_RESET[N]``
     - ``rx_clk_N`` is low, and channel N's TU-3 on the add bus is TU-AIS
       from its next H1. The TU-3's bytes before that H1 are free. The
       drop side of channel N, its counters and its status run on. No
       capture event is raised. Other channels are not affected.
     - The receive side restarts at the first J1 that has 64 bytes written
       after it,
       and ``rx_clk_N`` starts as given in section 5.2. The add side sends
       TU-AIS until its first pointer goes out with NDF.
   * - ``LINE_RESET[N]``
     - ``line_data_N`` is ignored. The VC-3 and its pointer run on, with the
       C-3 data bits sent as zeros. At most one capture underflow event is
       raised, as the reset takes effect.
     - Line bits are mapped again.
   * - ``spi_csn`` high
     - A transfer in progress is discarded unless its 56th bit was sampled.
     - The next falling edge starts a transfer.

A transfer whose ``spi_csn`` falls after ``rst_n`` has risen is handled
normally, the first one included. No port accepts a transfer while the logic
behind it is in reset. A transfer offered in the first cycle after a reset
ends is either taken and handled normally or held off until the port is
ready, and it is never lost or corrupted.

10 Ordering rules
=================

Where two requests meet on one register, memory word or resource, the
outcome is as given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - SPI write of 1 to an event bit, and a hardware event on that bit in
       the same core cycle
     - The bit stays set, because the event wins.
   * - SPI read of a counter word, and an event on that counter
     - Every event is counted once, either in the value returned or in the
       counter afterwards.
   * - SPI write of a counter word, and an event on that counter
     - The write sets the value and later events add to it. An event in the
       same core cycle is applied before or after the write, and the order
       is free.
   * - SPI write of a transmit trace byte, and the trace read of a frame
     - The byte is used from the first frame whose trace read follows the
       write. In the same core cycle the order is free.
   * - SPI access to a receive trace word, and a J1 capture
     - A read returns the word before or after the capture. Of a write and a
       capture the later one stands, and in the same core cycle the order is
       free. A capture takes effect when its drop report is written.
   * - SPI access, and any drop report to the memory
     - The report is delayed, never lost, and a channel's reports are applied
       in order.
   * - ``spi_csn`` rising right after the 56th rising edge of a write
     - The write completes as sent.
   * - SPI read of ``CHAN_STATUS`` or ``TX_POINTER`` while the pointer
       changes
     - The old or the new value is returned, never a mix of both.
   * - First transfer after ``rst_n``
     - Handled normally once ``spi_csn`` falls after ``rst_n`` rises.
   * - SPI write of ``RX_AIS_ENABLE``, and a change of ``TU_AIS`` or
       ``TU_LOP`` in the same core cycle (with the ECO applied)
     - Both act together with their new values, as given in the
       Specification, section 8.4.
