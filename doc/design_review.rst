==============================
Hingeback-MAP: Design Review
==============================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans and the design's own
hazards. Each fault below was shown with a failing case, and the plan was
fixed. Rows R1 to R13 come from the review of the first plan, rows N1 to
N4 from a second review of the fixed plan, rows R14 to R18 from a review
of the outlines after the first full pass, and rows R19 to R22 from the
review of revision 1.1 (Specification, section 9). Testbench runs are named by their
``+test`` argument, and sign-off runs by their number in ``runs/``.

The findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Add outputs launched on the falling edge of the bus clock change about
       8.0 ns (50% duty) to 8.6 ns (55%) after ``add_clk`` at the pins, past
       the 7.47 ns limit.
     - serious
     - Launch on the rising edge from the branch that drives ``add_clk``,
       with a fixed data delay, and read the store one slot earlier to keep
       5 cycles of latency.
     - ``signoff timing (port budgets)`` at every corner, each alone: met
       in run 045, +0.829 ns at slow setup and +0.120 ns at fast hold at
       worst; ``+test=workload`` (``add_latency_cycles`` 5)
   * - R2
     - A negative AU-4 justification on the drop bus puts three channels'
       TU-3 bytes into the add H3 bytes and moves the add J1 by 3 bytes.
     - serious
     - Only the frame marker crosses to the south. The add side has its own
       slot counter with the VC-4s at a fixed AU-4 pointer of 522.
     - ``+test=resets`` (AU-4 increments and decrements on the drop bus,
       fixed ``add_c1j1`` positions, every channel checked bit by bit)
   * - R3
     - The mapper takes no bits during a row's overhead and stuff bytes, and
       a capture FIFO of 4 entries overflows or underflows in every frame.
     - serious
     - The minimum depth is derived in the Specification, section 5 (7
       entries), and ``CAPTURE_DEPTH`` is chosen between 7 and 16.
     - the derivation, and ``+test=resets`` with E3 and DS3 channels at plus
       and minus 20 ppm, with no capture overflow or underflow
   * - R4
     - Fixed stuff and control bytes carry no bits to the receive outputs,
       which capped the throughput figure at about 0.94 (DS3) and 0.73 (E3)
       on a correct chip.
     - serious
     - A frame's bytes all count when all its payload bits arrived intact,
       over whole frames after lock, with the stores drained.
     - ``+test=workload`` (``bus_bytes_per_cycle``)
   * - R5
     - After a row's last data bit the next one is four bytes on, and a
       2-byte read-ahead leaves a carry without a bit.
     - minor
     - The bit buffer holds data bits only and is sized for the longest
       non-data run with the read latency counted in.
     - ``+test=workload`` and ``+test=resets``, no desynchronizer underflow
       and bit-exact receive outputs
   * - R6
     - With its reset released through a synchronizer on ``spi_sclk``, the
       SPI logic shifts the first two bits of a transfer while still in
       reset.
     - serious
     - ``spi_csn`` clears the bit counter and shift register directly,
       timed as recovery and removal.
     - ``+test=tu3_ptr``, which carries the SPI checks (first transfer after reset and after every
       ``spi_csn`` fall), and ``signoff timing`` (recovery and removal),
       met in run 045
   * - R7
     - A bus-domain soft reset in mid-traffic makes a Gray pointer jump and
       a J1 toggle return to 0, so the core side reads unwritten bytes and
       realigns to a false J1.
     - serious
     - Each half of every store, FIFO and toggle crossing is released by
       its own synchronizer and stays not ready until the other half is
       released. The first J1 after a reset is a new pointer.
     - ``+test=resets``
   * - R8
     - The planned all-ones output, forced at the store read side, sets
       every control bit and runs 536 ppm (DS3) or 698 ppm (E3) slow, and
       the J1 marks it would follow stop.
     - serious
     - The read side substitutes a nominal-rate C-3 of ones framed by its
       own flywheeling counter and reports a centred fill.
     - ``+test=eco_ais`` and ``+test=eco_lop`` on the patched RTL: all ones
       at 5,592 or 5,593 (DS3) and 4,296 or 4,297 (E3) rising edges of
       ``rx_clk_N`` per 125 µs, the other channels undisturbed; both fail
       on the frozen RTL
   * - R9
     - A stopped drop clock or a framer that stops marking raises no alarm,
       while the receive outputs replay stale data.
     - serious
     - The core domain reports drop clock loss and receive store underflow
       as loss of pointer. The drop frame counters flywheel.
     - ``+test=drop_loss``
   * - R10
     - Six 300 µm slices and the keep-out need 2.18 mm in the west column of
       a 1.89 mm core, and the die taken as pad-limited is too small.
     - serious
     - 52% at each level with slices counted by outline, slices about 250
       by 460 µm, the keep-out a fifth of the core side, the die derived in
       the Specification, section 6.1, and fixed at RTL freeze.
     - the floorplan check in CI, and the die derived again from the freeze
       netlists at 52% (2,610 µm, run 034, row R14)
   * - R11
     - ``rx_data`` launched by a core-clock register changes about 0 ns
       after the rising edge of ``rx_clk`` at the pins, against 3 ns of
       hold.
     - serious
     - Launch ``rx_data_N`` on the falling edge of the gapped clock, which
       is generated by a gate after its register.
     - the slice's ``signoff timing`` (run 033), and the top's ``signoff
       timing (port budgets)`` through the slices' views, which relate
       ``rx_data`` to the ``rx_clk`` pin: +3.862 ns setup and +4.675 ns
       hold at worst over every corner (run 045)
   * - R12
     - A falling-edge launch of ``spi_miso`` leaves 7 ns for 2.7 ns of input
       pad, 4.3 ns of output pad, the tree and the flop.
     - serious
     - Launch on the rising edge, sampled a full period later, leaving
       57 ns.
     - ``signoff timing (port budgets)``: +49.67 ns setup (slow) and
       +2.30 ns hold (fast) in run 045, and ``+test=tu3_ptr`` (SPI reads)
   * - R13
     - The 512x32 SRAM input hold was quoted as 0.85 ns slow and 0.34 ns
       fast instead of 0.91 ns and 0.36 ns, and the keep-out was not tied
       to the real core side.
     - minor
     - Figures corrected in the plan.
     - ``signoff timing`` (hold at every SRAM pin, every corner), met in
       run 045, and the floorplan check in CI (keep-out 386 µm, a fifth of
       the core side)
   * - R14
     - The outlines were sized from the cells after scan, tree and repair,
       so the slice started at 38% and the die came to 2,860 µm, where 52%
       of the freeze netlists gives a core of about 1,930 µm.
     - serious
     - Both outlines are derived from the synthesized netlists at 52%
       (Specification, section 6.1), and the die is rounded to the nearest
       10 µm.
     - the levels report and the floorplan step: the slice starts at 52.0%
       (run 033) and the top at 52.0% on a 2,610 µm die (run 034);
       sign-off's ``die_area_um2`` goal of at most a 2,640 µm square in the
       top's whole run (run 045)
   * - R15
     - The utilization check held the routed figure to 50 to 54%, which a
       52% start fails by construction at both levels, and the placement
       density of the slice lay below its placed utilization.
     - serious
     - The levels report measures the start on the synthesized netlist over
       the floorplan's core, within the outline's rounding, and reports the
       routed figure beside it. The slice's placement density is 0.70.
     - the levels report: fails on run 032's outline (38.12% against
       51.97 to 52.03%), passes on the rebuilt levels (runs 043 and 045); the
       floorplan check in CI (slice 61.1% and top 55.7% placed)
   * - R16
     - With the keep-out empty, Metal2 covered 34.5% of the die against
       35%, and 42 windows of 800 µm held less than 25% of Metal1 to
       Metal5, around the keep-out and the ring's corners.
     - serious
     - The keep-out stays empty on every layer. The project's own tiled
       fill sets per-layer and per-region targets, denser near the keep-out
       and the ring's corners.
     - the kit's DRC deck with density in the top's whole run (run 045)
   * - R17
     - A buffer added after routing behind an SRAM read data pin made a
       Metal4 net with antenna ratio 231.8 against 200, and an ECO that
       rewires read data pins could expose up to 64 such nets.
     - serious
     - The ECO's substitute follows the read data register, so no SRAM pin
       net changes (Specification, section 8). Every routed change ends with
       antenna repair and an incremental route, and fails if a net is left.
     - sign-off's antenna check in the top's whole runs of the frozen chip
       (run 045) and the ECO chip (run 046); the kit's stricter antenna deck
       on the frozen chip's final GDS (run 038)
   * - R18
     - Section 6's figures were rounded the wrong way: a die rounded up to
       2,620 µm starts the top at 51.5%.
     - minor
     - Figures corrected, and the die rounded to the nearest 10 µm.
     - the derivation in Specification, section 6.1, from the floorplan
       steps of runs 033 and 034
   * - N1
     - After the drop frame moves or a transmit store re-centres, the add
       side keeps sending the old TU-3 pointer while the J1s land at
       another offset.
     - serious
     - Compare each J1's slot with the pointer sent, and send the measured
       pointer with NDF enabled.
     - ``+test=drop_loss`` (a drop C1 after six rows and a drop clock
       pause, with the add bus reader checking every pointer)
   * - N2
     - ``spi_csn`` rising right after the 56th edge of a write clears the
       SPI logic before the core domain has taken the write.
     - serious
     - The holding register that passes the transfer to the core domain is
       not reset by ``spi_csn``.
     - ``+test=tu3_ptr`` (``spi_csn`` rising right after the last edge of a
       write)
   * - N3
     - A soft reset of one channel reaches stores shared with two other
       channels and is asserted asynchronously on the SRAM port logic of a
       running domain, corrupting the neighbours' bytes.
     - serious
     - Each channel has its own store state. Reset requests cross through
       synchronizers, access stops before a synchronous clear, and shared
       port logic is reset only with its whole domain.
     - ``+test=resets`` (each channel reset alone in mid-traffic, the
       neighbours checked), and ``signoff crossings``
   * - N4
     - The all-ones output of the planned ECO cannot start when the chip
       leaves reset without a drop clock, because the receive read side
       waits for a write half that is never released.
     - serious
     - The substitute source runs once the core half is released, and the
       read port is ready for substitute bytes whatever the write half's
       reset state (Specification, section 8).
     - ``+test=eco_no_drop_clk`` on the patched RTL: every enabled channel
       gives the substitute with no drop clock from reset; it fails on the
       frozen RTL, as it must; the ECO chip's whole run (run 050).
   * - R19
     - A gate whose enable is taken from its bank's main load misses the
       bank's other updates: each channel's event bits change on every
       hardware event, ``TX_POINTER`` on its snapshot and the underflow
       flags at ``frame_sync``, and a receive store's read pointers clear
       on a hold request and re-centre on ``recentre_now``. ``irq_n`` would
       stay high after an alarm and the pointers would stay stale after
       ``BUS_RESET``.
     - serious
     - Each enable is the OR of every condition that changes its bank, and
       the gated register keeps no hold branch. Every gated bank is proved
       to hold as in the ECO chip with ``scan_en`` low (Specification,
       section 9.4).
     - ``make lp-equiv``: all ten modules of ``rtl/lp`` proved, 9,364
       points (run 060); ``make lp-equiv-fails`` fails on the event gate
       without its write term (run 060); the locked bench's eleven runs,
       ``tu3_ptr``, ``drop_loss`` and ``resets`` among them, pass on the
       revision's RTL (run 060) and on its synthesized and final netlists
       (``signoff gatesim``, runs 068 and 071)
   * - R20
     - Gated branches and enable setup do not fit release 1.0's margins:
       the top closed at +0.109 ns setup and +0.030 ns hold, both worst
       paths end in candidate banks, and a gate's enable is set up at a
       clock pin that is ahead of its bank.
     - serious
     - Each candidate bank has an insertion budget from its slack in the
       ECO chip, and a bank under 0.7 ns is not gated (Specification,
       section 9.2). Each gate's clock pin is moved up the tree by its
       subtree's delay (``gate_balance.tcl``), and a last routed round
       delays the clock pins of gates and registers whose setup or gating
       check is short (``timing_skew.tcl``). A clock balance stage
       (``clock_balance.tcl``, two passes) delays the early branches of
       the routed tree into one window, and hold is repaired after it in
       both modes.
     - sign-off's setup, hold, gating and clock checks at every corner and
       mode pass (runs 068 and 071, +0.111 ns setup and +0.041 ns hold in
       run 071), and flat timing holds at both corners (run 071). With the
       clock balance stage, the levels report's skew over gated and free
       sinks is 0.449 ns on ``core_clk`` and 0.429 ns on ``drop_clk``
       against 0.5 ns (run 078; 1.028 and 0.892 ns in run 071, causes by
       group in run 073), with sign-off's slack passing at every corner and
       mode in the top's whole run 079 and flat timing at both corners
   * - R21
     - A mutant in a gated bank, such as a gate's clock inverted or an
       enable stuck high on a bank whose input is its whole next state,
       changes nothing at the pins, and the locked bench cannot take a
       better test.
     - serious
     - The locked files stay as they are. A missing enable term is caught
       by the gating proof. Runs and checks of the revision's own go in
       files of their own.
     - sign-off's mutants on the revision: 26 of 30 and 20 of 20 at the
       top (run 062), 28 of 30 and 19 of 20 at the slice (run 061). Two
       survivors sit in gated banks, and the project's own runs
       ``tx_pointer`` and ``rx_edge`` (``make lp-survivors``) pass on the
       RTL and fail on each of them (runs 069 and 071,
       ``tb/README.rst``).
   * - R22
     - Moving the test clock multiplexers changes nothing, because they
       already drive their trees' roots; the bus domain shifts late because
       the drop multiplexer's test input hangs on a core buffer at 1.43 ns
       where 0.47 ns is needed (run 035).
     - serious
     - Each test input gets a feed of its own from the core clock pad,
       sized to its need, and the chain order follows the measured shift
       arrivals (Specification, section 9.5).
     - the SPI multiplexer's feed meets its need (2.300 ns against 2.326
       ns); the drop multiplexer's need of 0.486 ns lies below what the pad
       can reach 1.6 mm away, and its input stays on the tree at 1.093 ns
       (runs 063 and 067). The shift hold repair then took 652 cells
       (run 067) against 451 in release 1.0's same step. Open: the drop
       feed, which needs the multiplexer nearer the core clock pad.
