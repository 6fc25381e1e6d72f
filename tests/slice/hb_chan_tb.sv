// ----------------------------------------------------------------------------
// hb_chan_tb.sv
// Unit testbench of the channel slice
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module hb_chan_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam int     VC3_BYTES     = 765;
    localparam int     VC3_COLUMNS   = 85;
    localparam int     FRAME_CYCLES  = 14580;
    localparam int     PRBS_PERIOD   = 32767;
    localparam real    DS3_PERIOD    = 22.353;
    localparam real    E3_PERIOD     = 29.098;
    localparam longint DS3_NOMINAL   = 6434718;
    localparam longint E3_NOMINAL    = 4943410;
    localparam int     FILL_CENTRE   = 64;
    localparam int     FILL_GAIN     = 16;
    localparam int     STEP_LIMIT    = 64;
    localparam real    PHASE_SCALE   = 16777216.0;

    // Line edges from a line reset release to the first bit sampled: two
    // reset synchronizer flops, two flops that pass on the core side's
    // state and the ready flag
    localparam int     LINE_START_BITS = 5;

    // Mapper start in DS3: the justification target at a capture depth of
    // 8 and the nominal line bits of a byte slot
    localparam real    DS3_TARGET      = 4.0 * 8 - 8;
    localparam real    DS3_SLOT_BITS   = 5592.0 / 765.0;
    localparam int     START_LATENCY   = 4;

    localparam int     ROLE_FIXED       = 0;
    localparam int     ROLE_DATA        = 1;
    localparam int     ROLE_CONTROL     = 2;
    localparam int     ROLE_OPPORTUNITY = 3;

    localparam int     LINE_IDLE   = 0;
    localparam int     LINE_HUNT   = 1;
    localparam int     LINE_LOCKED = 2;
    localparam int     LINE_DRAIN  = 3;
    localparam int     LINE_ZERO   = 4;
    localparam int     LINE_BYTES  = 5;
    localparam int     BYTE_SKIP   = 16;

    // ========================================================================
    // Slice
    // ========================================================================

    logic       core_clk   = 0;
    logic       core_rst_n = 0;
    logic       line_clk   = 0;
    logic       line_rst_n = 0;
    logic       test_mode  = 0;
    logic       scan_en    = 0;
    logic       scan_in    = 0;
    logic       line_value = 0;
    logic       test_value = 0;
    logic       e3_mode    = 0;
    logic       frame_sync = 0;
    logic [7:0] tx_j1_byte = 8'h00;
    logic [7:0] tx_g1_byte = 8'h00;
    logic       tx_take    = 0;
    logic       tx_ready   = 0;
    logic       rx_valid   = 0;
    logic [7:0] rx_byte    = 8'h00;
    logic       rx_j1      = 0;
    logic [6:0] rx_fill    = 7'd0;

    wire        line_data = test_mode ? test_value : line_value;
    wire        scan_out;
    wire        rx_clk;
    wire        rx_data;
    wire        tx_valid;
    wire  [7:0] tx_byte;
    wire        tx_j1;
    wire        rx_pop;
    wire        capture_overflow;
    wire        capture_underflow;
    wire        desync_underflow;

    hb_chan dut (
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n),
        .line_clk          (line_clk),
        .line_rst_n        (line_rst_n),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in),
        .scan_out          (scan_out),
        .line_data         (line_data),
        .rx_clk            (rx_clk),
        .rx_data           (rx_data),
        .e3_mode           (e3_mode),
        .frame_sync        (frame_sync),
        .tx_j1_byte        (tx_j1_byte),
        .tx_g1_byte        (tx_g1_byte),
        .tx_valid          (tx_valid),
        .tx_byte           (tx_byte),
        .tx_j1             (tx_j1),
        .tx_take           (tx_take),
        .tx_ready          (tx_ready),
        .rx_valid          (rx_valid),
        .rx_byte           (rx_byte),
        .rx_j1             (rx_j1),
        .rx_pop            (rx_pop),
        .rx_fill           (rx_fill),
        .capture_overflow  (capture_overflow),
        .capture_underflow (capture_underflow),
        .desync_underflow  (desync_underflow)
    );

    // ========================================================================
    // Results
    // ========================================================================

    int    errors = 0;
    int    checks = 0;
    string test_name;

    function automatic void fail(string text);
        errors++;
        if (errors <= 40)
            $display("ERROR %0.1f ns: %s", $realtime, text);
    endfunction

    function automatic void expect_equal(string what, longint seen, longint expected);
        checks++;
        if (seen != expected)
            fail($sformatf("%s: seen %0d, expected %0d", what, seen, expected));
    endfunction

    function automatic void expect_range(string what, real seen, real low, real high);
        checks++;
        if (seen < low || seen > high)
            fail($sformatf("%s: seen %0.3f, expected %0.3f to %0.3f", what, seen, low, high));
    endfunction

    // ========================================================================
    // Reference sequence and layouts
    // ========================================================================

    bit prbs [PRBS_PERIOD];
    int prbs_place [32768];
    int role_table [2][9][84][8];
    int opportunity_table [2][9][84][8];

    function automatic bit prbs_bit(longint index);
        return prbs[int'(index % PRBS_PERIOD)];
    endfunction

    // PRBS-15 of seed 0x7FFF, and the place of each 15-bit state in it
    function automatic void prbs_setup();
        for (int i = 0; i < 15; i++)
            prbs[i] = 1'b1;
        for (int i = 15; i < PRBS_PERIOD; i++)
            prbs[i] = prbs[i-14] ^ prbs[i-15];
        for (int i = 0; i < 32768; i++)
            prbs_place[i] = -1;
        for (int i = 0; i < PRBS_PERIOD; i++) begin
            int state = 0;
            for (int b = 0; b < 15; b++)
                state = (state << 1) | prbs[(i + b) % PRBS_PERIOD];
            prbs_place[state] = i;
        end
    endfunction

    // Role of one C-3 bit, position 0 being bit 7, with its opportunity
    function automatic int c3_role(bit e3, int row, int column, int position, output int opportunity);
        int subframe = row / 3;
        int third    = row % 3;
        int quarter  = column / 21;
        int place    = column % 21;

        if (!e3) begin
            opportunity = row;
            case (column)
                0, 1, 28, 56: return ROLE_FIXED;
                2:            return (position < 2) ? ROLE_FIXED : ((position == 2) ? ROLE_CONTROL : ROLE_DATA);
                29:           return (position < 2) ? ROLE_CONTROL : ROLE_FIXED;
                57:           return (position < 2) ? ROLE_CONTROL : ((position == 7) ? ROLE_OPPORTUNITY : ROLE_FIXED);
                default:      return ROLE_DATA;
            endcase
        end

        opportunity = 2 * subframe;
        if (place <= 16 && place % 4 == 0)
            return ROLE_FIXED;
        if (place == 17) begin
            if (quarter == 1 || (quarter == 3 && third != 2)) begin
                if (position == 7)
                    opportunity = 2 * subframe + 1;
                return (position >= 6) ? ROLE_CONTROL : ROLE_FIXED;
            end
            return ROLE_FIXED;
        end
        if (quarter == 3 && third == 2 && place == 18)
            return (position == 7) ? ROLE_OPPORTUNITY : ROLE_FIXED;
        if (quarter == 3 && third == 2 && place == 19 && position == 0) begin
            opportunity = 2 * subframe + 1;
            return ROLE_OPPORTUNITY;
        end
        return ROLE_DATA;
    endfunction

    function automatic void layout_setup();
        for (int e = 0; e < 2; e++)
            for (int r = 0; r < 9; r++)
                for (int c = 0; c < 84; c++)
                    for (int p = 0; p < 8; p++) begin
                        int opportunity;
                        role_table[e][r][c][p]  = c3_role(e[0], r, c, p, opportunity);
                        opportunity_table[e][r][c][p] = opportunity;
                    end
    endfunction

    // ========================================================================
    // Clocks and stimulus
    // ========================================================================

    real    core_period = 8.573;
    real    line_period = DS3_PERIOD;
    bit     line_running = 1;
    longint line_sent = 0;
    longint line_edges = 0;

    initial begin
        void'($value$plusargs("period_ns=%f", core_period));
        forever begin
            #(core_period / 2.0) core_clk = 1'b1;
            #(core_period / 2.0) core_clk = 1'b0;
        end
    end

    // A stopped line clock stays low
    initial begin
        forever begin
            if (line_running) begin
                #(line_period / 2.0) line_clk = 1'b1;
                #(line_period / 2.0) line_clk = 1'b0;
            end else begin
                #(core_period);
            end
        end
    end

    // Line bit k is driven after line edge k and sampled at edge k + 1
    always @(posedge line_clk) begin
        line_edges++;
        line_sent++;
        if (start_model && line_edges == start_next_edge) begin
            start_ready.push_back(cycle + 1);
            start_next_edge += 8;
        end
        line_value <= prbs_bit(line_sent);
    end

    // In test mode the capture samples on core_clk, so the line data
    // moves with it there
    always @(posedge core_clk) begin
        test_value <= ~test_value;
    end

    // ========================================================================
    // Bench state
    // ========================================================================

    longint cycle = 0;
    int     frame_cycle = FRAME_CYCLES - 1;
    longint frame_index = 0;
    bit     frame_start = 0;
    longint core_release_frame = -1;
    bit     running = 0;

    int     overflow_events = 0;
    int     underflow_events = 0;
    int     desync_events = 0;
    bit     events_forbidden = 0;

    // Transmit store
    int     turn = 0;
    bit     tx_ready_enable = 1;
    bit     tx_checking = 1;
    int     tx_ready_low_cycles = 0;
    bit     offer_open = 0;
    longint offer_cycle = 0;
    longint last_offer_cycle = -1;
    int     long_slots = 0;
    int     frame_bytes = 0;
    longint taken_total = 0;
    longint taken_window = 0;
    int     window_frames = 0;
    bit     window_open = 0;

    // Transmit decoder
    int     tx_position = -1;
    int     tx_votes [9];
    int     tx_count [9];
    bit [7:0] tx_bip = 0;
    bit [7:0] tx_bip_last = 0;
    bit     tx_bip_known = 0;

    // Line bits in the C-3 data bits
    int     line_state = LINE_IDLE;
    longint line_expect = 0;
    bit     line_window [$];
    bit     line_history [$];
    longint line_first_bound = 0;
    int     line_slack = -1;
    bit     line_zero_lead = 0;
    longint line_drain_end = -1;
    longint line_checked = 0;
    longint line_origin = 0;
    bit     line_bytes_wanted = 0;
    bit [7:0] line_chunk = 0;
    int     line_chunk_bits = 0;
    longint line_bytes_dropped = 0;

    // Mapper start after a DS3 line reset
    bit     start_model = 0;
    longint start_first = 0;
    longint start_next_edge = 0;
    longint start_ready [$];
    int     start_seq = 0;
    real    start_rise = 0.0;
    longint start_offer_last = 0;
    int     start_counts [$];
    longint start_slot_cycle [$];
    real    start_slot_rise [$];
    int     start_history_seq [$];
    int     start_checked = 0;
    int     start_skipped = 0;

    // Receive store
    typedef struct packed {
        bit       j1;
        bit [7:0] value;
        bit [3:0] count;
        bit [7:0] bits;
    } entry_t;

    entry_t store [$];
    bit     store_loopback = 1;
    bit     store_started = 0;
    int     store_j1_at = -1;
    bit     store_open = 1;
    int     fill_forced = -1;
    entry_t stage;
    bit     stage_valid = 0;
    bit     store_reset_request = 0;

    // Receive stream
    bit     rx_expect [$];
    bit     rx_first_pending = 1;
    bit     rx_checking = 1;
    longint rx_bits_checked = 0;
    longint rx_edges = 0;
    longint rx_edges_frame = 0;
    int     rx_frame_counts [$];
    realtime rx_rise_time = 0;
    realtime rx_fall_time = 0;
    bit     rx_fall_seen = 0;
    longint rx_edge_cycles [$];
    bit     rx_record = 0;

    // Generated VC-3s
    bit     gen_e3 = 0;
    longint gen_source = 0;
    int     gen_position = VC3_BYTES;
    entry_t gen_vc3 [VC3_BYTES];
    int     gen_count = 0;
    bit     gen_noise = 0;
    int     gen_stuff_mode = 0;
    bit [7:0] reference_ds3 [1530];
    bit [7:0] reference_e3 [1530];

    int unsigned random_state = 32'h1234_5678;

    function automatic int unsigned random_next();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    // ========================================================================
    // Line bit checker
    // ========================================================================

    function automatic longint wrap_distance(longint seen, longint expected);
        longint d = (seen - expected) % PRBS_PERIOD;
        if (d < 0)
            d += PRBS_PERIOD;
        if (d > PRBS_PERIOD / 2)
            d -= PRBS_PERIOD;
        return d;
    endfunction

    // Searches the data bits after a start for the line bits, with the
    // first line bit that must appear no later than first_bound + slack
    function automatic void line_arm(longint first_bound, int slack, bit zero_lead);
        line_state       = LINE_HUNT;
        line_first_bound = first_bound;
        line_slack       = slack;
        line_zero_lead   = zero_lead;
        line_window.delete();
        line_history.delete();
        start_history_seq.delete();
    endfunction

    function automatic bit [7:0] prbs_byte(longint index);
        bit [7:0] value;
        for (int b = 0; b < 8; b++)
            value[7-b] = prbs_bit(index + b);
        return value;
    endfunction

    // Accepts the bits sampled before a stop, then zeros only
    function automatic void line_drain();
        line_bytes_wanted = 0;
        if (line_state == LINE_LOCKED) begin
            line_state     = LINE_DRAIN;
            line_drain_end = line_expect - 1;
        end else begin
            line_state     = LINE_IDLE;
        end
    endfunction

    function automatic void line_bit(bit value);
        case (line_state)
            LINE_LOCKED: begin
                line_checked++;
                checks++;
                if (value != prbs_bit(line_expect))
                    fail($sformatf("C-3 data bit for line bit %0d: seen %0d, expected %0d",
                                   line_expect, value, prbs_bit(line_expect)));
                line_expect++;
                if (line_bytes_wanted && ((line_expect - line_origin) % 8 + 8) % 8 == 0) begin
                    line_state      = LINE_BYTES;
                    line_chunk_bits = 0;
                end
            end

            // Whole line bytes in order, some of them dropped by the
            // capture FIFO
            LINE_BYTES: begin
                line_chunk = {line_chunk[6:0], value};
                line_chunk_bits++;
                if (line_chunk_bits == 8) begin
                    int found = -1;
                    line_chunk_bits = 0;
                    for (int k = 0; k <= BYTE_SKIP && found < 0; k++)
                        if (prbs_byte(line_expect + 8 * k) == line_chunk)
                            found = k;
                    checks++;
                    if (found < 0) begin
                        fail($sformatf("C-3 byte %02h after line bit %0d: seen no whole line byte in order within %0d bytes",
                                       line_chunk, line_expect, BYTE_SKIP));
                        line_state = LINE_IDLE;
                    end else begin
                        line_bytes_dropped += found;
                        line_expect        += 8 * (found + 1);
                    end
                end
            end
            LINE_DRAIN: begin
                if (value == prbs_bit(line_expect)) begin
                    line_drain_end = line_expect;
                    line_expect++;
                end else begin
                    line_state = LINE_ZERO;
                end
            end
            LINE_ZERO: begin
                checks++;
                if (value != 1'b0)
                    fail("C-3 data bit while the line is stopped or in reset: seen 1, expected 0");
            end
            LINE_HUNT: begin
                line_history.push_back(value);
                start_history_seq.push_back(start_seq);
                line_window.push_back(value);
                if (line_window.size() > 32)
                    void'(line_window.pop_front());
                if (line_window.size() == 32)
                    line_try_lock();
            end
            default: ;
        endcase
    endfunction

    function automatic void line_try_lock();
        int state = 0;
        int place;
        int start;
        int back;
        longint first;
        for (int b = 0; b < 15; b++)
            state = (state << 1) | line_window[b];
        place = prbs_place[state];
        if (place < 0)
            return;
        for (int b = 15; b < 32; b++)
            if (line_window[b] != prbs[(place + b) % PRBS_PERIOD])
                return;

        // Walk back to the first line bit that the data bits hold
        start = line_history.size() - 32;
        back  = 0;
        while (start - back - 1 >= 0 &&
               line_history[start - back - 1] == prbs[((place - back - 1) % PRBS_PERIOD + PRBS_PERIOD) % PRBS_PERIOD])
            back++;
        first = place - back;
        for (int i = 0; i < start - back; i++) begin
            checks++;
            if (line_zero_lead && line_history[i] != 1'b0) begin
                fail($sformatf("C-3 data bit %0d before the first line bit: seen 1, expected 0", i));
                break;
            end
        end
        if (line_slack >= 0) begin
            longint lead = wrap_distance(first, line_first_bound);
            expect_range("first line bit after the start, against the first bit sampled",
                         real'(lead), -24.0, real'(line_slack));
        end
        if (start_model)
            start_judge(place, start);
        line_state  = LINE_LOCKED;
        line_expect = place + 32;
        while (line_expect < line_sent - PRBS_PERIOD / 2)
            line_expect += PRBS_PERIOD;
        line_window.delete();
        line_history.delete();
    endfunction

    // ========================================================================
    // Mapper start after a line reset
    // ========================================================================

    // The mapper starts at the first slot whose bits on hand reach the
    // target plus the expected rise since the row start. A byte counts as
    // on hand a fixed number of core edges after the one that follows its
    // last line edge: three for the synchronizer and pointer register,
    // one into the bits on hand.
    function automatic void start_arm();
        start_model     = 1;
        start_first     = line_sent + LINE_START_BITS;
        start_next_edge = start_first + 8;
        start_seq       = 0;
        start_ready.delete();
        start_counts.delete();
        start_slot_cycle.delete();
        start_slot_rise.delete();
    endfunction

    function automatic void start_slot(int position, int count);
        if (position % VC3_COLUMNS == 0)
            start_rise = 0.0;
        if (start_model) begin
            start_slot_cycle.push_back(start_offer_last);
            start_slot_rise.push_back(start_rise);
            start_counts.push_back(count);
        end
        start_rise += DS3_SLOT_BITS - count;
    endfunction

    function automatic real start_margin(int seq, int latency);
        int bytes = 0;
        foreach (start_ready[k])
            if (start_ready[k] + latency <= start_slot_cycle[seq])
                bytes++;
        return 8.0 * bytes - DS3_TARGET - start_slot_rise[seq];
    endfunction

    // First byte with line bits, or -1. Clear is 0 when a margin lies within
    // half a bit of the threshold, where the rounding of the slot bits
    // could decide it.
    function automatic int start_predict(int latency, output bit clear);
        int prime = -1;
        clear = 1;
        for (int i = 0; i < start_slot_cycle.size() && prime < 0; i++) begin
            real margin = start_margin(i, latency);
            if (margin > -0.5 && margin < 0.5)
                clear = 0;
            if (margin >= 0.0)
                prime = i;
        end
        if (prime < 0)
            return -1;
        while (prime < start_counts.size() && start_counts[prime] == 0)
            prime++;
        return prime;
    endfunction

    function automatic void start_judge(int place, int start);
        longint back  = wrap_distance(place, start_first);
        int     index = start - int'(back);
        int     observed;
        int     predicted;
        bit     clear;
        start_model = 0;
        if (index < 0 || index >= start_history_seq.size()) begin
            fail($sformatf("first line bit %0d after the line reset: seen outside the data bits searched", start_first));
            return;
        end
        observed = start_history_seq[index];
        predicted = start_predict(START_LATENCY, clear);
        if (clear) begin
            start_checked++;
            expect_equal("byte of the first line bit after a DS3 line reset, counted from the release",
                         observed, predicted);
        end else begin
            start_skipped++;
        end
    endfunction

    // ========================================================================
    // Transmit decoder
    // ========================================================================

    function automatic void tx_reset_decoder();
        tx_position  = -1;
        tx_bip_known = 0;
    endfunction

    // One VC-3 byte handed to the store, with its data bits for the drop
    // side model
    function automatic entry_t tx_decode(bit [7:0] value, bit j1);
        entry_t item;
        int     row;
        int     column;
        item.j1    = j1;
        item.value = value;
        item.count = 0;
        item.bits  = 0;

        if (j1) begin
            if (tx_position >= 0)
                expect_equal("VC-3 bytes between two J1 marks", tx_position, VC3_BYTES);
            if (tx_position == VC3_BYTES) begin
                tx_bip_last  = tx_bip;
                tx_bip_known = 1;
            end else begin
                tx_bip_known = 0;
            end
            tx_position = 0;
            tx_bip      = 0;
            for (int i = 0; i < 9; i++) begin
                tx_votes[i] = 0;
                tx_count[i] = 0;
            end
        end
        if (tx_position < 0)
            return item;
        if (tx_position >= VC3_BYTES) begin
            fail($sformatf("VC-3 byte %0d without a J1 mark", tx_position));
            tx_position++;
            return item;
        end

        row    = tx_position / VC3_COLUMNS;
        column = tx_position % VC3_COLUMNS;
        tx_bip ^= value;

        if (column == 0) begin
            case (row)
                0: expect_equal("J1 byte", value, tx_j1_byte);
                1: if (tx_bip_known) expect_equal("B3 byte", value, tx_bip_last);
                2: expect_equal("C2 byte", value, 8'h04);
                3: expect_equal("G1 byte", value, tx_g1_byte);
                default: expect_equal($sformatf("path overhead byte of row %0d", row), value, 0);
            endcase
        end else begin
            for (int p = 0; p < 8; p++) begin
                int  role        = role_table[e3_mode][row][column-1][p];
                int  opportunity = opportunity_table[e3_mode][row][column-1][p];
                bit  b           = value[7-p];
                case (role)
                    ROLE_FIXED: begin
                        checks++;
                        if (b)
                            fail($sformatf("R or O bit %0d of row %0d, C-3 column %0d: seen 1, expected 0",
                                           p, row, column - 1));
                    end
                    ROLE_CONTROL: begin
                        tx_votes[opportunity] += b;
                        tx_count[opportunity]++;
                    end
                    ROLE_OPPORTUNITY: begin
                        expect_equal($sformatf("control bits seen before opportunity %0d", opportunity),
                                     tx_count[opportunity], 5);
                        checks++;
                        if (tx_votes[opportunity] != 0 && tx_votes[opportunity] != 5)
                            fail($sformatf("control bits of opportunity %0d of row %0d: seen %0d ones, expected 0 or 5",
                                           opportunity, row, tx_votes[opportunity]));
                        if (tx_votes[opportunity] < 3) begin
                            item.bits[7 - item.count] = b;
                            item.count++;
                        end else begin
                            expect_equal("stuff bit", b, 0);
                        end
                    end
                    default: begin
                        item.bits[7 - item.count] = b;
                        item.count++;
                    end
                endcase
            end
        end
        tx_position++;
        return item;
    endfunction

    // ========================================================================
    // Receive store and generated VC-3s
    // ========================================================================

    function automatic void gen_restart(bit e3);
        gen_e3        = e3;
        gen_source    = 0;
        gen_position  = VC3_BYTES;
        gen_count     = 0;
    endfunction

    // One VC-3 of the reference data or of the bench's own mapping, with
    // the chosen justification and optional noise in the bits that the
    // receiver must ignore or outvote
    function automatic void gen_build();
        int data_opportunity [6];
        int flips [9][5];
        int control_seen [9];
        bit decisions [9];
        int opportunities = gen_e3 ? 6 : 9;

        for (int o = 0; o < 9; o++) begin
            control_seen[o] = 0;
            case (gen_stuff_mode)
                1: decisions[o] = 1'b1;
                2: decisions[o] = 1'b0;
                3: decisions[o] = random_next() % 2;
                default: decisions[o] = gen_e3 ? (o % 2 == 1) : (o % 3 == 2);
            endcase
            for (int c = 0; c < 5; c++)
                flips[o][c] = 0;
            if (gen_noise) begin
                int wrong = random_next() % 3;
                for (int w = 0; w < wrong; w++)
                    flips[o][random_next() % 5] = 1;
            end
        end

        for (int i = 0; i < VC3_BYTES; i++) begin
            int row    = i / VC3_COLUMNS;
            int column = i % VC3_COLUMNS;
            entry_t item;
            item.j1    = (i == 0);
            item.value = 0;
            item.count = 0;
            item.bits  = 0;
            if (column == 0) begin
                item.value = (row == 2) ? 8'h04 : (gen_noise ? random_next() : 0);
                if (row == 0)
                    item.value = 8'h80 + gen_count;
            end else begin
                for (int p = 0; p < 8; p++) begin
                    int role        = role_table[gen_e3][row][column-1][p];
                    int opportunity = opportunity_table[gen_e3][row][column-1][p];
                    bit b;
                    case (role)
                        ROLE_FIXED:
                            b = gen_noise ? random_next() % 2 : 1'b0;
                        ROLE_CONTROL: begin
                            b = ~decisions[opportunity] ^ flips[opportunity][control_seen[opportunity]];
                            control_seen[opportunity]++;
                        end
                        ROLE_OPPORTUNITY: begin
                            if (decisions[opportunity]) begin
                                b = prbs_bit(gen_source);
                                gen_source++;
                                item.bits[7 - item.count] = b;
                                item.count++;
                            end else begin
                                b = gen_noise ? random_next() % 2 : 1'b0;
                            end
                        end
                        default: begin
                            b = prbs_bit(gen_source);
                            gen_source++;
                            item.bits[7 - item.count] = b;
                            item.count++;
                        end
                    endcase
                    item.value[7-p] = b;
                end
            end
            gen_vc3[i] = item;
        end

        // The first two VC-3s are the reference frames, whose C-3 bytes the
        // bench's mapping must give
        if (gen_count < 2 && gen_stuff_mode == 0 && !gen_noise) begin
            for (int i = 0; i < VC3_BYTES; i++) begin
                bit [7:0] reference = gen_e3 ? reference_e3[gen_count * VC3_BYTES + i]
                                        : reference_ds3[gen_count * VC3_BYTES + i];
                if (i % VC3_COLUMNS != 0)
                    expect_equal($sformatf("bench mapping against the reference, VC-3 %0d byte %0d", gen_count, i),
                                 gen_vc3[i].value, reference);
                gen_vc3[i].value = reference;
            end
        end
        gen_count++;
        gen_position = 0;
    endfunction

    function automatic entry_t gen_next();
        if (gen_position >= VC3_BYTES)
            gen_build();
        gen_position++;
        return gen_vc3[gen_position - 1];
    endfunction

    function automatic void store_restart();
        store.delete();
        store_started = 0;
        store_j1_at   = -1;
        stage_valid   = 0;
        if (!store_loopback)
            gen_restart(gen_e3);
    endfunction

    function automatic void store_write(entry_t item);
        if (!store_loopback)
            return;
        store.push_back(item);
        if (!store_started) begin
            if (item.j1)
                store_j1_at = store.size() - 1;
            if (store_j1_at >= 0 && store.size() - 1 - store_j1_at >= FILL_CENTRE) begin
                for (int i = 0; i < store_j1_at; i++)
                    void'(store.pop_front());
                store_started = 1;
            end
        end
        if (store.size() > 120)
            fail($sformatf("receive store fill: seen %0d bytes, expected at most 120", store.size()));
    endfunction

    function automatic void store_deliver(entry_t item);
        for (int i = 0; i < item.count; i++)
            rx_expect.push_back(item.bits[7-i]);
    endfunction

    // ========================================================================
    // Core domain
    // ========================================================================

    always @(posedge core_clk) begin
        cycle++;

        // Frame timing
        frame_start = frame_sync;
        if (frame_start) begin
            frame_index++;
            if (running && core_rst_n && tx_ready_enable && frame_index - core_release_frame >= 3) begin
                expect_equal("VC-3 bytes taken in an 8 kHz frame", frame_bytes, VC3_BYTES);
                expect_range("VC-3 slots of 20 cycles in an 8 kHz frame", long_slots, 43, 45);
            end
            if (window_open) begin
                taken_window += frame_bytes;
                window_frames++;
            end
            rx_frame_counts.push_back(int'(rx_edges_frame));
            rx_edges_frame = 0;
            frame_bytes    = 0;
            long_slots     = 0;
        end
        frame_cycle = (frame_cycle == FRAME_CYCLES - 1) ? 0 : frame_cycle + 1;
        frame_sync <= (frame_cycle == FRAME_CYCLES - 1);
        if (frame_cycle == 200)
            tx_j1_byte <= random_next();
        if (frame_cycle == 10000)
            tx_g1_byte <= random_next();

        // Status pulses
        if (capture_overflow)
            overflow_events++;
        if (capture_underflow)
            underflow_events++;
        if (desync_underflow)
            desync_events++;
        if (events_forbidden && (capture_overflow || capture_underflow || desync_underflow))
            fail($sformatf("status pulses in normal operation: seen %b%b%b, expected 000",
                           capture_overflow, capture_underflow, desync_underflow));
        if (!core_rst_n && rx_clk)
            fail("rx_clk during core reset: seen 1, expected 0");

        // Transmit store
        if (!tx_ready)
            tx_ready_low_cycles++;
        else
            tx_ready_low_cycles = 0;
        if (tx_ready_low_cycles >= 2 && tx_valid)
            fail("tx_valid while tx_ready is low: seen 1, expected 0");

        if (tx_valid && !offer_open) begin
            offer_open  = 1;
            offer_cycle = cycle;
            if (last_offer_cycle >= 0 && core_rst_n && tx_checking && tx_position > 0) begin
                longint spacing;
                spacing = offer_cycle - last_offer_cycle;
                expect_range($sformatf("cycles between two VC-3 bytes offered at cycle %0d, byte %0d", offer_cycle, tx_position),
                             real'(spacing), 19.0, 20.0);
                if (spacing == 20)
                    long_slots++;
            end
            last_offer_cycle = offer_cycle;
        end
        if (tx_take)
            offer_open = 0;

        turn = (turn == 2) ? 0 : turn + 1;
        if (turn == 0 && tx_valid && tx_ready && !tx_take) begin
            entry_t item;
            tx_take <= 1'b1;
            frame_bytes++;
            taken_total++;
            if (tx_checking)
                item = tx_decode(tx_byte, tx_j1);
            else
                item = '{j1: tx_j1, value: tx_byte, count: 0, bits: 0};
            if (tx_checking && tx_position > 0 && !e3_mode)
                start_slot(tx_position - 1, item.count);
            if (tx_position > 0)
                for (int i = 0; i < item.count; i++)
                    line_bit(item.bits[7-i]);
            start_seq++;
            start_offer_last = offer_cycle;
            if (tx_position > 0)
                store_write(item);
        end else begin
            tx_take <= 1'b0;
        end
        tx_ready <= core_rst_n && tx_ready_enable;

        // Receive store: a pop takes the byte on offer, and the next one
        // is on offer from the same edge
        if (rx_pop && stage_valid) begin
            store_deliver(stage);
            stage_valid = 0;
        end
        if (!core_rst_n || store_reset_request) begin
            store_restart();
            store_reset_request = 0;
        end else if (!stage_valid && store_open) begin
            if (store_loopback && store_started && store.size() > 0) begin
                stage       = store.pop_front();
                stage_valid = 1;
            end else if (!store_loopback) begin
                stage       = gen_next();
                stage_valid = 1;
            end
        end
        rx_valid <= stage_valid;
        rx_byte  <= stage_valid ? stage.value : 8'h00;
        rx_j1    <= stage_valid && stage.j1;
        if (fill_forced >= 0)
            rx_fill <= fill_forced;
        else
            rx_fill <= (store.size() + stage_valid > 127) ? 7'd127 : store.size() + stage_valid;
    end

    // ========================================================================
    // Receive clock and data
    // ========================================================================

    always @(posedge rx_clk) begin
        rx_rise_time = $realtime;
        rx_edges++;
        rx_edges_frame++;
        if (rx_record)
            rx_edge_cycles.push_back(cycle);
        if (rx_fall_seen)
            expect_range("rx_clk low time in core cycles", (rx_rise_time - rx_fall_time) / core_period, 0.99, 1.0e9);
        if (rx_first_pending) begin
            rx_first_pending = 0;
            expect_equal("first rx_data bit after a core reset", rx_data, 0);
            if (rx_checking)
                expect_range("data bits delivered before the first rx_clk edge after a core reset",
                             rx_expect.size(), 16, 1.0e9);
        end else if (rx_checking) begin
            if (rx_expect.size() == 0) begin
                fail("rx_clk edge without a data bit delivered to the slice");
            end else begin
                bit expected;
                expected = rx_expect.pop_front();
                checks++;
                rx_bits_checked++;
                if (rx_data !== expected)
                    fail($sformatf("rx_data bit %0d: seen %b, expected %b", rx_bits_checked, rx_data, expected));
            end
        end
    end

    always @(negedge rx_clk) begin
        rx_fall_time = $realtime;
        rx_fall_seen = 1;
        if (core_rst_n)
            expect_range("rx_clk high time in core cycles", (rx_fall_time - rx_rise_time) / core_period, 0.99, 1.01);
    end

    // ========================================================================
    // Sequences
    // ========================================================================

    task automatic core_cycles(int count);
        repeat (count) @(posedge core_clk);
    endtask

    task automatic wait_frames(int count);
        repeat (count) begin
            @(posedge core_clk);
            while (!frame_sync)
                @(posedge core_clk);
        end
        @(posedge core_clk);
    endtask

    task automatic wait_frame_cycle(int target);
        @(posedge core_clk);
        while (frame_cycle != target)
            @(posedge core_clk);
    endtask

    function automatic real nominal_rate(bit e3);
        return (e3 ? E3_NOMINAL : DS3_NOMINAL) * FRAME_CYCLES / PHASE_SCALE;
    endfunction

    // Both resets asserted, the mode set, then line and core released
    task automatic slice_start(bit e3, real period);
        @(negedge core_clk);
        core_rst_n = 0;
        line_rst_n = 0;
        running    = 0;
        line_state = LINE_IDLE;
        tx_reset_decoder();
        core_cycles(20);
        e3_mode     = e3;
        gen_e3      = e3;
        line_period = period;
        line_running = 1;
        core_cycles(20);
        line_rst_n = 1;
        line_arm(line_sent, -1, 0);
        core_cycles(50);
        core_release();
    endtask

    task automatic core_release();
        @(negedge core_clk);
        core_rst_n         = 1;
        rx_first_pending   = 1;
        rx_checking        = 1;
        rx_expect.delete();
        rx_fall_seen       = 0;
        running            = 1;
        core_release_frame = frame_index;
        last_offer_cycle   = -1;
    endtask

    task automatic core_reset_pulse(int hold);
        @(negedge core_clk);
        core_rst_n = 0;
        running    = 0;
        line_state = LINE_IDLE;
        tx_reset_decoder();
        core_cycles(hold);
        line_arm(line_sent, -1, 0);
        core_release();
    endtask

    // Line reset with the clock stopped for part of it
    task automatic line_reset_pulse(int hold, bit stop_clock);
        @(negedge line_clk);
        line_rst_n = 0;
        line_drain();
        if (stop_clock) begin
            core_cycles(hold / 3);
            line_running = 0;
            core_cycles(hold / 3);
            line_running = 1;
            core_cycles(hold / 3);
        end else begin
            core_cycles(hold);
        end
        @(negedge line_clk);
        line_rst_n  = 1;
        line_origin = line_sent + LINE_START_BITS;
        line_arm(line_sent, LINE_START_BITS, 1);
        if (!e3_mode)
            start_arm();
    endtask

    task automatic expect_locked(string what);
        checks++;
        if (line_state != LINE_LOCKED)
            fail($sformatf("%s: line bits found in the C-3, seen state %0d, expected %0d",
                           what, line_state, LINE_LOCKED));
    endtask

    task automatic finish_run();
        if (checks == 0)
            fail("no check was made");
        $display("checks %0d, line bits %0d, receive bits %0d, bytes taken %0d, starts judged %0d of %0d",
                 checks, line_checked, rx_bits_checked, taken_total, start_checked, start_checked + start_skipped);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    endtask

    // Rising edges of rx_clk per frame, from the frame after skip on
    task automatic expect_rate(string what, bit e3, int skip, real tolerance);
        int counts [$] = rx_frame_counts;
        real nominal = nominal_rate(e3);
        for (int i = skip; i < counts.size(); i++)
            expect_range($sformatf("%s, rx_clk rising edges in frame %0d", what, i), real'(counts[i]),
                         nominal - tolerance, nominal + tolerance);
    endtask

    // ========================================================================
    // Runs
    // ========================================================================

    // Offset of the increment from nominal after one more J1
    function automatic int offset_step(int offset, int target);
        if (target > offset + STEP_LIMIT)
            return offset + STEP_LIMIT;
        if (target < offset - STEP_LIMIT)
            return offset - STEP_LIMIT;
        return target;
    endfunction

    // Extra rx_clk edges over nominal in a number of frames, with the J1
    // that moves the increment lag frames after each frame start
    function automatic real offset_extra(int start, int target, int frames, int lag);
        int  offsets [$];
        real total = 0.0;
        offsets.push_back(start);
        for (int k = 1; k <= frames; k++)
            offsets.push_back(offset_step(offsets[k-1], target));
        for (int k = 1; k <= frames; k++)
            total += offsets[(k - lag < 0) ? 0 : k - lag];
        return total * FRAME_CYCLES / PHASE_SCALE;
    endfunction

    // Holds the receive fill for a number of frames and compares the edges
    // of rx_clk with the increment rule
    task automatic fill_phase(string what, bit e3, int fill, int start_low, int start_high, int frames,
                              output int end_low, output int end_high);
        int  target = FILL_GAIN * (fill - FILL_CENTRE);
        real low    = 1.0e9;
        real high   = -1.0e9;
        real seen   = 0.0;
        wait_frames(1);
        fill_forced = fill;
        rx_frame_counts.delete();
        wait_frames(frames);
        foreach (rx_frame_counts[i])
            seen += rx_frame_counts[i];
        seen -= frames * nominal_rate(e3);
        for (int lag = 0; lag <= 2; lag++) begin
            real a = offset_extra(start_low, target, frames, lag);
            real b = offset_extra(start_high, target, frames, lag);
            low  = (a < low) ? a : low;
            low  = (b < low) ? b : low;
            high = (a > high) ? a : high;
            high = (b > high) ? b : high;
        end
        expect_range($sformatf("%s, rx_clk edges over nominal in %0d frames at fill %0d", what, frames, fill),
                     seen, low - 2.0, high + 2.0);
        end_low  = start_low;
        end_high = start_high;
        for (int k = 0; k < frames - 2; k++) begin
            end_low  = offset_step(end_low, target);
            end_high = offset_step(end_high, target);
        end
        for (int k = frames - 2; k < frames; k++)
            end_high = offset_step(end_high, target);
    endtask

    function automatic real ppm_period(real period, real ppm);
        return period / (1.0 + ppm * 1.0e-6);
    endfunction

    // Sustained DS3 loopback at the nominal rate
    task automatic run_workload();
        real average;
        events_forbidden = 0;
        slice_start(0, DS3_PERIOD);
        wait_frames(3);
        events_forbidden = 1;
        expect_locked("DS3 start");
        rx_frame_counts.delete();
        window_open   = 1;
        taken_window  = 0;
        window_frames = 0;
        wait_frames(8);
        window_open = 0;
        expect_locked("DS3 after eight frames");
        expect_rate("DS3 loopback", 0, 1, 2.0);
        average = real'(taken_window) / window_frames;
        expect_range("VC-3 bytes per 8 kHz frame", average, VC3_BYTES, VC3_BYTES);
        $display("FIGURE vc3_bytes_per_frame %0.2f", average);
    endtask

    // Loopback in one mode at one line rate
    task automatic loopback(string what, bit e3, real period, int frames);
        events_forbidden = 0;
        slice_start(e3, period);
        wait_frames(3);
        events_forbidden = 1;
        expect_locked($sformatf("%s start", what));
        rx_frame_counts.delete();
        wait_frames(frames);
        expect_locked($sformatf("%s after %0d frames", what, frames));
        expect_rate(what, e3, 1, 2.0);
        events_forbidden = 0;
    endtask

    task automatic run_e3();
        loopback("E3 nominal", 1, E3_PERIOD, 6);
    endtask

    task automatic run_ppm();
        loopback("DS3 +20 ppm", 0, ppm_period(DS3_PERIOD, 20.0), 3);
        loopback("DS3 -20 ppm", 0, ppm_period(DS3_PERIOD, -20.0), 3);
        loopback("E3 +20 ppm", 1, ppm_period(E3_PERIOD, 20.0), 3);
        loopback("E3 -20 ppm", 1, ppm_period(E3_PERIOD, -20.0), 3);
    endtask

    // Receive side alone, fed with generated VC-3s and a held fill
    task automatic run_desync();
        int low;
        int high;
        store_loopback = 0;
        fill_forced    = FILL_CENTRE;
        slice_start(0, DS3_PERIOD);
        wait_frames(2);
        rx_frame_counts.delete();
        wait_frames(2);
        expect_rate("DS3 at fill 64", 0, 0, 1.5);
        fill_phase("DS3", 0, 127, -STEP_LIMIT, STEP_LIMIT, 13, low, high);
        fill_phase("DS3", 0, 0, low, high, 6, low, high);
        fill_phase("DS3", 0, 80, low, high, 3, low, high);

        // An empty store starves the bit buffer
        expect_equal("desynchronizer underflows with bytes on offer", desync_events, 0);
        store_open  = 0;
        rx_checking = 0;
        core_cycles(4000);
        checks++;
        if (desync_events == 0)
            fail("desynchronizer underflows with the store empty: seen 0, expected at least 1");
        store_open  = 1;

        gen_restart(1);
        slice_start(1, E3_PERIOD);
        wait_frames(2);
        rx_frame_counts.delete();
        wait_frames(2);
        expect_rate("E3 at fill 64", 1, 0, 1.5);
        fill_phase("E3", 1, 100, -STEP_LIMIT, STEP_LIMIT, 8, low, high);
        fill_phase("E3", 1, 30, low, high, 3, low, high);
    endtask

    // Receive side with majority votes, noise in the bits to be ignored and
    // changing justification
    task automatic run_demap();
        store_loopback = 0;
        fill_forced    = FILL_CENTRE;
        gen_noise      = 1;
        gen_stuff_mode = 3;
        slice_start(0, DS3_PERIOD);
        wait_frames(4);
        gen_stuff_mode = 1;
        wait_frames(1);
        gen_stuff_mode = 2;
        wait_frames(1);
        gen_stuff_mode = 3;
        gen_restart(1);
        slice_start(1, E3_PERIOD);
        wait_frames(4);
        gen_stuff_mode = 1;
        wait_frames(1);
        gen_stuff_mode = 2;
        wait_frames(1);
        checks++;
        if (rx_bits_checked < 30000)
            fail($sformatf("receive bits checked: seen %0d, expected at least 30000", rx_bits_checked));
    endtask

    // Core reset in the middle of operation, against a fresh start
    task automatic run_core_reset();
        longint fresh [$];
        longint again [$];
        longint release_cycle;
        int     low;
        int     high;

        store_loopback = 0;
        fill_forced    = FILL_CENTRE;
        rx_record      = 1;
        rx_edge_cycles.delete();
        slice_start(0, DS3_PERIOD);
        release_cycle = cycle;
        wait_frames(1);
        foreach (rx_edge_cycles[i])
            if (rx_edge_cycles[i] >= release_cycle)
                fresh.push_back(rx_edge_cycles[i] - release_cycle);
        rx_record = 0;
        wait_frames(1);
        fill_phase("DS3 before the core reset", 0, 127, -STEP_LIMIT, STEP_LIMIT, 8, low, high);

        wait_frame_cycle(3333);
        fill_forced = FILL_CENTRE;
        rx_edge_cycles.delete();
        rx_record = 1;
        core_reset_pulse(40);
        release_cycle = cycle;
        wait_frames(1);
        foreach (rx_edge_cycles[i])
            if (rx_edge_cycles[i] >= release_cycle)
                again.push_back(rx_edge_cycles[i] - release_cycle);
        rx_record = 0;
        expect_range("rx_clk edges in the first frame after the core reset", again.size(), 1000, 1.0e9);
        for (int i = 0; i < fresh.size() && i < again.size(); i++) begin
            checks++;
            if (fresh[i] != again[i]) begin
                fail($sformatf("rx_clk edge %0d after the core reset: seen at cycle %0d, expected %0d as after a fresh start",
                               i, again[i], fresh[i]));
                break;
            end
        end
        rx_frame_counts.delete();
        wait_frames(3);
        expect_rate("DS3 after the core reset", 0, 0, 1.5);
        expect_locked("DS3 three frames after the core reset");

        // The slice offers nothing while the store holds it off
        tx_ready_enable = 0;
        wait_frames(1);
        line_state = LINE_IDLE;
        tx_reset_decoder();
        tx_ready_enable    = 1;
        core_release_frame = frame_index;
        last_offer_cycle   = -1;
        line_arm(line_sent, -1, 0);
        wait_frames(3);
        expect_locked("DS3 after tx_ready returns");

        // No capture event comes from a core reset, however short
        store_loopback = 1;
        fill_forced    = -1;
        slice_start(1, E3_PERIOD);
        wait_frames(3);
        expect_locked("E3 loopback start");
        for (int i = 0; i < 3; i++) begin
            overflow_events  = 0;
            underflow_events = 0;
            wait_frame_cycle(2000 + 4100 * i);
            core_reset_glitch();
            wait_frames(2);
            expect_equal($sformatf("capture overflows after short core reset %0d", i), overflow_events, 0);
            expect_equal($sformatf("capture underflows after short core reset %0d", i), underflow_events, 0);
            expect_locked($sformatf("E3 after short core reset %0d", i));
        end
    endtask

    // A core reset shorter than a line period, so the line side never sees
    // it, while the line side keeps its FIFO half running
    task automatic core_reset_glitch();
        @(posedge line_clk);
        #1;
        core_rst_n          = 0;
        store_reset_request = 1;
        running             = 0;
        line_state          = LINE_IDLE;
        tx_reset_decoder();
        @(posedge core_clk);
        #1;
        line_arm(line_sent, -1, 0);
        core_rst_n         = 1;
        rx_first_pending   = 1;
        rx_checking        = 1;
        rx_expect.delete();
        rx_fall_seen       = 0;
        running            = 1;
        core_release_frame = frame_index;
        last_offer_cycle   = -1;
    endtask

    // Line resets at several places in the frame, some with the line clock
    // stopped
    task automatic line_resets(string what, bit e3, real period, int releases [$]);
        slice_start(e3, period);
        wait_frames(3);
        expect_locked($sformatf("%s start", what));
        foreach (releases[i]) begin
            int earlier;
            int hold = 1500 + 300 * (i % 4);
            wait_frame_cycle((releases[i] - hold + FRAME_CYCLES) % FRAME_CYCLES);
            earlier = underflow_events;
            line_reset_pulse(hold, i % 2);
            expect_range($sformatf("%s, capture underflows during line reset %0d", what, i),
                         underflow_events - earlier, 0, 1);
            earlier = underflow_events;
            wait_frames(1);
            expect_locked($sformatf("%s after line reset %0d", what, i));
            expect_equal($sformatf("%s, capture underflows after line reset %0d", what, i),
                         underflow_events - earlier, 0);
            expect_equal($sformatf("%s, capture overflows after line reset %0d", what, i), overflow_events, 0);
        end
    endtask

    // Releases fall in every part of the DS3 row and of the E3 subframe
    task automatic run_line_reset();
        line_resets("DS3", 0, DS3_PERIOD, '{2400, 7500, 12000, 1720, 7400, 12700, 6100, 9900, 3700, 4300, 11200, 14100});
        line_resets("E3", 1, E3_PERIOD, '{2400, 7500, 12000, 1720});
        line_resets("E3 +20 ppm", 1, ppm_period(E3_PERIOD, 20.0), '{3300, 3900, 4500, 8200, 8900, 9500, 13100, 13900});
    endtask

    // Line clock too fast, then stopped outside reset
    task automatic run_capture();
        longint stopped_at;
        slice_start(0, DS3_PERIOD);
        wait_frames(3);
        expect_locked("DS3 start");
        expect_equal("capture overflows at the nominal rate", overflow_events, 0);
        expect_equal("capture underflows at the nominal rate", underflow_events, 0);

        line_reset_pulse(300, 0);
        wait_frames(2);
        expect_locked("DS3 after a line reset");

        // Bytes that find the FIFO full are dropped whole
        line_bytes_wanted = 1;
        line_period = 15.0;
        wait_frames(1);
        checks++;
        if (overflow_events == 0)
            fail("capture overflows with the line clock at 15 ns: seen 0, expected at least 1");
        line_period = DS3_PERIOD;
        core_cycles(2000);
        expect_equal("line bits checked as whole bytes", line_state, LINE_BYTES);
        expect_range("line bytes dropped against capture overflows", line_bytes_dropped - overflow_events, -4, 4);
        line_reset_pulse(300, 0);
        wait_frames(2);
        expect_locked("DS3 after the overflow");

        wait_frame_cycle(4321);
        underflow_events = 0;
        @(negedge line_clk);
        line_running = 0;
        stopped_at   = line_sent;
        line_drain();
        wait_frames(1);
        checks++;
        if (underflow_events == 0)
            fail("capture underflows with the line clock stopped: seen 0, expected at least 1");
        expect_range("last line bit sent after the line clock stopped, against the last sampled",
                     real'(line_drain_end - (stopped_at - 1)), -8.0, 0.0);
        line_running = 1;
        line_reset_pulse(300, 0);
        wait_frames(2);
        expect_locked("DS3 after the line clock restarts");

        // A DS3 clock is too fast for an E3 slice
        overflow_events = 0;
        slice_start(1, DS3_PERIOD);
        line_state = LINE_IDLE;
        wait_frames(2);
        checks++;
        if (overflow_events == 0)
            fail("capture overflows in E3 with a DS3 line clock: seen 0, expected at least 1");
    endtask

    // Starts at every phase of the 8 kHz frame see no capture fault
    task automatic starts(string what, bit e3, real period, int count);
        for (int i = 0; i < count; i++) begin
            wait_frame_cycle((1823 * i + 300) % FRAME_CYCLES);
            overflow_events  = 0;
            underflow_events = 0;
            slice_start(e3, period);
            wait_frames(2);
            expect_equal($sformatf("%s, capture overflows after start %0d", what, i), overflow_events, 0);
            expect_equal($sformatf("%s, capture underflows after start %0d", what, i), underflow_events, 0);
            expect_locked($sformatf("%s after start %0d", what, i));
        end
    endtask

    task automatic run_start();
        starts("DS3", 0, DS3_PERIOD, 8);
        starts("E3", 1, E3_PERIOD, 3);
    endtask

    // Line clock multiplexer and reset bypass in test mode
    task automatic run_test_mode();
        @(negedge core_clk);
        core_rst_n = 0;
        line_rst_n = 0;
        core_cycles(10);
        test_mode   = 1;
        line_state  = LINE_IDLE;
        rx_checking = 0;
        core_cycles(10);
        core_rst_n = 1;
        line_rst_n = 1;
        running    = 0;
        wait_frames(2);
        checks++;
        if (overflow_events == 0)
            fail("capture overflows with core_clk as the line clock: seen 0, expected at least 1");
        expect_equal("rx_clk edges in test mode", rx_edges, 0);
        // Clock gates open with scan_en, so the mapper's bytes are not
        // judged there
        tx_checking = 0;
        scan_en     = 1;
        core_cycles(2000);
        scan_en     = 0;
        expect_equal("rx_clk edges in test mode with scan_en", rx_edges, 0);
        @(negedge core_clk);
        core_rst_n = 0;
        line_rst_n = 0;
        core_cycles(10);
        test_mode   = 0;
        rx_checking = 1;
        tx_checking = 1;
        overflow_events = 0;
        loopback("DS3 after test mode", 0, DS3_PERIOD, 2);
    endtask

    initial begin
        prbs_setup();
        layout_setup();
        $readmemh("tests/cases/c3_ds3_reference.hex", reference_ds3);
        $readmemh("tests/cases/c3_e3_reference.hex", reference_e3);
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        $display("test %s, core period %0.3f ns", test_name, core_period);

        case (test_name)
            "workload":   run_workload();
            "e3":         run_e3();
            "ppm":        run_ppm();
            "desync":     run_desync();
            "demap":      run_demap();
            "core_reset": run_core_reset();
            "line_reset": run_line_reset();
            "capture":    run_capture();
            "test_mode":  run_test_mode();
            "start":      run_start();
            default:    fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

    // Watchdog
    initial begin
        #(30_000_000);
        fail("watchdog: the run did not finish in 30 ms");
        $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
