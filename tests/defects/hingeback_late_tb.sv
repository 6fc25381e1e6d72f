// ----------------------------------------------------------------------------
// hingeback_late_tb.sv
// Receive data before and after alarms at the chip pins
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module hingeback_late_tb;

    import hb_tb_formats_pkg::*;

    // ========================================================================
    // Register map
    // ========================================================================

    localparam int        CHAN_CTRL      = 0;
    localparam int        CHAN_STATUS    = 1;
    localparam int        CHAN_EVENT     = 2;

    localparam bit [31:0] CTRL_E3        = 32'h1;
    localparam bit [31:0] CORE_HELD      = 32'h2;
    localparam bit [31:0] LINE_HELD      = 32'h4;
    localparam bit [31:0] ALL_EVENTS     = 32'h3ff;

    localparam int        EVENT_AIS      = 0;
    localparam int        EVENT_LOP      = 1;
    localparam int        EVENT_RECENTRE = 5;
    localparam int        EVENT_DESYNC   = 9;

    function automatic int chan_address(int channel, int offset);
        return 'h10 + 16 * (channel - 1) + offset;
    endfunction

    // ========================================================================
    // Chip
    // ========================================================================

    logic        core_clk  = 0;
    logic        rst_n     = 1;
    logic        test_mode = 1;
    logic        scan_en   = 0;
    logic        drop_clk  = 0;
    logic        drop_pl   = 0;
    logic        drop_c1j1 = 0;
    logic        drop_par  = 1;
    logic [7:0]  drop_data = 0;
    logic        spi_sclk  = 0;
    logic        spi_csn   = 0;
    logic        spi_mosi  = 0;

    wire         add_clk;
    wire         add_c1j1;
    wire         add_par;
    wire  [7:0]  add_data;
    wire         spi_miso;
    wire         irq_n;
    wire  [12:1] rx_clk;
    wire  [12:1] rx_data;

    // The line sides stay in LINE_RESET, so the line pins are never used
    hingeback dut (
        .core_clk     (core_clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .drop_clk     (drop_clk),
        .drop_pl      (drop_pl),
        .drop_c1j1    (drop_c1j1),
        .drop_par     (drop_par),
        .drop_data    (drop_data),
        .add_clk      (add_clk),
        .add_c1j1     (add_c1j1),
        .add_par      (add_par),
        .add_data     (add_data),
        .spi_sclk     (spi_sclk),
        .spi_csn      (spi_csn),
        .spi_mosi     (spi_mosi),
        .spi_miso     (spi_miso),
        .irq_n        (irq_n),
        .line_clk_1   (1'b0),
        .line_clk_2   (1'b0),
        .line_clk_3   (1'b0),
        .line_clk_4   (1'b0),
        .line_clk_5   (1'b0),
        .line_clk_6   (1'b0),
        .line_clk_7   (1'b0),
        .line_clk_8   (1'b0),
        .line_clk_9   (1'b0),
        .line_clk_10  (1'b0),
        .line_clk_11  (1'b0),
        .line_clk_12  (1'b0),
        .line_data_1  (1'b0),
        .line_data_2  (1'b0),
        .line_data_3  (1'b0),
        .line_data_4  (1'b0),
        .line_data_5  (1'b0),
        .line_data_6  (1'b0),
        .line_data_7  (1'b0),
        .line_data_8  (1'b0),
        .line_data_9  (1'b0),
        .line_data_10 (1'b0),
        .line_data_11 (1'b0),
        .line_data_12 (1'b0),
        .rx_clk_1     (rx_clk[1]),
        .rx_clk_2     (rx_clk[2]),
        .rx_clk_3     (rx_clk[3]),
        .rx_clk_4     (rx_clk[4]),
        .rx_clk_5     (rx_clk[5]),
        .rx_clk_6     (rx_clk[6]),
        .rx_clk_7     (rx_clk[7]),
        .rx_clk_8     (rx_clk[8]),
        .rx_clk_9     (rx_clk[9]),
        .rx_clk_10    (rx_clk[10]),
        .rx_clk_11    (rx_clk[11]),
        .rx_clk_12    (rx_clk[12]),
        .rx_data_1    (rx_data[1]),
        .rx_data_2    (rx_data[2]),
        .rx_data_3    (rx_data[3]),
        .rx_data_4    (rx_data[4]),
        .rx_data_5    (rx_data[5]),
        .rx_data_6    (rx_data[6]),
        .rx_data_7    (rx_data[7]),
        .rx_data_8    (rx_data[8]),
        .rx_data_9    (rx_data[9]),
        .rx_data_10   (rx_data[10]),
        .rx_data_11   (rx_data[11]),
        .rx_data_12   (rx_data[12])
    );

    // Power-on reset with test_mode high, so that every asynchronous reset
    // sees an edge
    initial begin
        #0.5 rst_n = 0;
        #0.3 test_mode = 0;
        spi_csn = 1;
    end

    initial begin
        prbs_setup();
        c3_setup();
    end

    // ========================================================================
    // Clocks
    // ========================================================================

    real core_period = 8.573;
    real drop_period = 12.8595;

    initial begin : core_clock
        int period_ps;
        int high_ps;
        period_ps = $rtoi(core_period * 1000.0 + 0.5);
        high_ps   = period_ps / 2;
        forever begin
            #((period_ps - high_ps) / 1000.0) core_clk = 1;
            #(high_ps / 1000.0) core_clk = 0;
        end
    end

    initial begin : drop_clock
        forever begin
            #(drop_period / 2.0) drop_clk = 1;
            #(drop_period / 2.0) drop_clk = 0;
        end
    end

    // ========================================================================
    // Frame plan
    // ========================================================================

    // H1 and H2 sent by each channel. AIS, invalid and normal words are
    // held until the next plan entry, and an NDF, increment or decrement is
    // sent in one frame and followed by normal words.
    localparam int SEND_INVALID   = 0;
    localparam int SEND_AIS       = 1;
    localparam int SEND_NORMAL    = 2;
    localparam int SEND_NDF       = 3;
    localparam int SEND_INCREMENT = 4;
    localparam int SEND_DECREMENT = 5;

    localparam int PLAN_FRAMES  = 256;

    // An entry can also set the state expected in the window that starts at
    // the frame's H3 (norm) and mark an acceptance from AIS or LOP (restart).
    int plan_kind    [1:12][PLAN_FRAMES];
    int plan_value   [1:12][PLAN_FRAMES];
    int plan_norm    [1:12][PLAN_FRAMES];
    bit plan_restart [1:12][PLAN_FRAMES];

    initial
        for (int channel = 1; channel <= 12; channel++)
            for (int frame = 0; frame < PLAN_FRAMES; frame++)
                plan_kind[channel][frame] = -1;

    function automatic void plan(int channel, int frame, int kind, int value = 0, int norm = -1,
                                 bit restart = 0);
        plan_kind[channel][frame]    = kind;
        plan_value[channel][frame]   = value;
        plan_norm[channel][frame]    = norm;
        plan_restart[channel][frame] = restart;
    endfunction

    function automatic void plan_accept(int channel, int frame, int pointer);
        plan(channel, frame, SEND_NDF, pointer, 1, 1);
    endfunction

    // The eighth invalid pointer enters LOP at its H2
    function automatic void plan_lop(int channel, int frame);
        plan(channel, frame, SEND_INVALID);
        plan(channel, frame + 7, SEND_INVALID, 0, 0);
    endfunction

    // The third AIS enters AIS at its H2
    function automatic void plan_ais(int channel, int frame);
        plan(channel, frame, SEND_AIS);
        plan(channel, frame + 2, SEND_AIS, 0, 0);
    endfunction

    // ========================================================================
    // Drop bus source
    // ========================================================================

    bit        source_on      = 0;
    int        drop_row       = 0;
    int        drop_column    = 0;
    int        drop_frames    = 0;

    // far end
    int        send_mode      [1:12] = '{default: SEND_INVALID};
    int        far_pointer    [1:12] = '{default: 0};
    bit        expect_norm    [1:12] = '{default: 0};
    byte       h1_sent        [1:12] = '{default: 8'h0b};
    byte       h2_sent        [1:12] = '{default: 8'hff};

    // window that starts at the next H3
    int        next_pointer   [1:12] = '{default: 0};
    bit        next_ais       [1:12] = '{default: 0};
    bit        next_norm      [1:12] = '{default: 0};
    bit        next_restart   [1:12] = '{default: 0};
    int        next_justify   [1:12] = '{default: 0};

    // window under way, and the pointer before the last change
    int        window_pointer [1:12] = '{default: 0};
    bit        window_ais     [1:12] = '{default: 0};
    bit        window_norm    [1:12] = '{default: 0};
    int        window_justify [1:12] = '{default: 0};
    int        pointer_before [1:12] = '{default: -1};
    realtime   pointer_moved  [1:12] = '{default: 0.0};

    // VC-3 stream
    bit        e3_channel     [1:12] = '{default: 0};
    int        vc3_index      [1:12] = '{default: -1};
    byte       vc3_parity     [1:12] = '{default: 0};
    byte       vc3_b3         [1:12] = '{default: 0};
    longint    data_next      [1:12] = '{default: 0};

    // Data bits written in NORM, as line bit indices. first_bit is the
    // first data bit after the first J1 written since the last acceptance.
    bit        first_due      [1:12] = '{default: 0};
    longint    first_bit      [1:12] = '{default: -1};
    longint    norm_last_bit  [1:12] = '{default: -1};

    // data bits in row 1 after H2 of the NORM window under way
    longint    late_first     [1:12];
    longint    late_last      [1:12];
    longint    late_bits      [1:12] = '{default: 0};

    // the same, frozen at the H3 that ends NORM
    bit        alarm_known      [1:12] = '{default: 0};
    longint    alarm_last_bit   [1:12];
    longint    alarm_late_first [1:12];
    longint    alarm_late_last  [1:12];
    longint    alarm_late_bits  [1:12];

    // H1 and H2 of the frame, and the window that follows its H3
    function automatic void plan_frame(int channel);
        int       kind;
        bit [3:0] flag;
        bit [9:0] word;

        kind = (drop_frames < PLAN_FRAMES) ? plan_kind[channel][drop_frames] : -1;
        next_restart[channel] = 0;
        next_justify[channel] = 0;
        if (kind >= 0) begin
            if (plan_norm[channel][drop_frames] >= 0)
                expect_norm[channel] = plan_norm[channel][drop_frames][0];
            next_restart[channel] = plan_restart[channel][drop_frames];
        end

        flag = 4'b0110;
        word = far_pointer[channel];
        case (kind)
            SEND_INVALID, SEND_AIS:
                send_mode[channel] = kind;
            SEND_NORMAL, SEND_NDF: begin
                send_mode[channel]   = SEND_NORMAL;
                far_pointer[channel] = plan_value[channel][drop_frames];
                word                 = far_pointer[channel];
                if (kind == SEND_NDF)
                    flag = 4'b1001;
            end
            SEND_INCREMENT: begin
                send_mode[channel]    = SEND_NORMAL;
                word                  = word ^ I_BITS;
                far_pointer[channel]  = (far_pointer[channel] + 1) % VC3_BYTES;
                next_justify[channel] = 1;
            end
            SEND_DECREMENT: begin
                send_mode[channel]    = SEND_NORMAL;
                word                  = word ^ D_BITS;
                far_pointer[channel]  = (far_pointer[channel] + VC3_BYTES - 1) % VC3_BYTES;
                next_justify[channel] = -1;
            end
            default: ;
        endcase

        case (send_mode[channel])
            SEND_AIS: begin
                h1_sent[channel] = 8'hff;
                h2_sent[channel] = 8'hff;
            end
            SEND_INVALID: begin
                h1_sent[channel] = 8'h0b;
                h2_sent[channel] = 8'hff;
            end
            default: begin
                h1_sent[channel] = {flag, 2'b10, word[9:8]};
                h2_sent[channel] = word[7:0];
            end
        endcase
        next_ais[channel]     = (send_mode[channel] == SEND_AIS);
        next_pointer[channel] = far_pointer[channel];
        next_norm[channel]    = expect_norm[channel];
    endfunction

    // DS3 C-3 with S carrying data in rows 2, 5 and 8, which is 5592 data
    // bits a VC-3
    function automatic bit stuff_row(int row);
        return row % 3 != 2;
    endfunction

    // E3 C-3 with S1 stuff and S2 data in every subframe, which is 4296 data
    // bits a VC-3
    function automatic int vc3_data_bits(int channel);
        return e3_channel[channel] ? 4296 : 5592;
    endfunction

    function automatic bit take_bit(int channel);
        bit value;
        value = line_bit(channel, data_next[channel]);
        data_next[channel]++;
        return value;
    endfunction

    // A VC-3 stretched past 765 bytes by a pointer change is padded with
    // bytes that carry no data
    function automatic byte vc3_content(int channel);
        int  index;
        int  row;
        int  column;
        bit  e3;
        byte value;

        index = vc3_index[channel];
        if (index >= VC3_BYTES)
            return 8'h00;
        row    = index / 85;
        column = index % 85;
        e3     = e3_channel[channel];

        if (column == 0)
            case (row)
                1:       return vc3_b3[channel];
                2:       return 8'h04;
                default: return 8'h00;
            endcase

        for (int position = 7; position >= 0; position--)
            case (c3_kind[e3][row][column - 1][position])
                BIT_DATA: value[position] = take_bit(channel);
                BIT_C_A:  value[position] = e3 || stuff_row(row);
                BIT_S_A:  value[position] = (e3 || stuff_row(row)) ? 1'b0 : take_bit(channel);
                BIT_S_B:  value[position] = take_bit(channel);
                default:  value[position] = 1'b0;
            endcase
        return value;
    endfunction

    // Row 1 bytes after H2 still belong to the window before, even when that
    // H2 has left NORM
    localparam int ROW_1_OFFSET = 680;

    function automatic void note_written(int channel, longint first, int offset);
        if (data_next[channel] == first)
            return;
        norm_last_bit[channel] = data_next[channel] - 1;
        if (offset >= ROW_1_OFFSET) begin
            if (late_bits[channel] == 0)
                late_first[channel] = first;
            late_last[channel] = data_next[channel] - 1;
            late_bits[channel] += data_next[channel] - first;
        end
    endfunction

    // A J1 is placed only where the pointer puts it, so a changed pointer
    // cuts the VC-3 under way short or stretches it
    function automatic byte vc3_data(int channel, bit j1, int offset);
        byte    value;
        longint first;

        first = data_next[channel];
        if (j1) begin
            vc3_b3[channel]     = vc3_parity[channel];
            vc3_parity[channel] = 0;
            vc3_index[channel]  = 0;
            value               = 8'(16 * channel + 1);
            if (window_norm[channel] && first_due[channel]) begin
                first_bit[channel] = data_next[channel];
                first_due[channel] = 0;
            end
        end else if (vc3_index[channel] >= 0) begin
            vc3_index[channel]++;
            value = vc3_content(channel);
        end else begin
            value = 8'h00;
        end
        vc3_parity[channel] ^= value;

        if (window_norm[channel])
            note_written(channel, first, offset);
        return value;
    endfunction

    // H3 opens the next window. In a decrement window it carries the VC-3
    // byte before offset 0, which is the J1 when the pointer moves to 764.
    function automatic byte window_start(int channel);
        if (window_norm[channel] && !next_norm[channel]) begin
            alarm_known[channel]      = 1;
            alarm_last_bit[channel]   = norm_last_bit[channel];
            alarm_late_first[channel] = late_first[channel];
            alarm_late_last[channel]  = late_last[channel];
            alarm_late_bits[channel]  = late_bits[channel];
        end

        if (next_pointer[channel] != window_pointer[channel]) begin
            pointer_before[channel] = window_pointer[channel];
            pointer_moved[channel]  = $realtime;
        end
        window_pointer[channel] = next_pointer[channel];
        window_ais[channel]     = next_ais[channel];
        window_norm[channel]    = next_norm[channel];
        window_justify[channel] = next_justify[channel];
        late_bits[channel]      = 0;
        if (next_restart[channel])
            first_due[channel] = 1;
        if (window_ais[channel])
            return 8'hff;
        if (window_justify[channel] < 0)
            return vc3_data(channel, window_pointer[channel] == VC3_BYTES - 1, -1);
        return 8'h00;
    endfunction

    // Under AIS only H1, H2 and H3 carry all ones, and the payload keeps
    // its VC-3s at the old pointer. The bytes of the last NORM window then
    // differ from every byte the store held before them. Offset 0 of an
    // increment window is stuff.
    function automatic byte window_byte(int channel, int offset);
        if (offset == 0 && window_justify[channel] > 0)
            return 8'h00;
        return vc3_data(channel, offset == window_pointer[channel], offset);
    endfunction

    function automatic int payload_offset(int row, int tug3_column);
        return (row >= 2) ? (row - 2) * 85 + tug3_column - 1 : 595 + row * 85 + tug3_column - 1;
    endfunction

    function automatic byte tu3_byte(int channel, int row, int tug3_column);
        if (tug3_column > 0)
            return window_byte(channel, payload_offset(row, tug3_column));
        case (row)
            0:       return h1_sent[channel];
            1:       return h2_sent[channel];
            2:       return window_start(channel);
            default: return 8'h00;
        endcase
    endfunction

    // STM-4 byte with AU-4 pointer 522, so every VC-4 starts at row 0 just
    // after the section overhead
    task automatic drop_byte(output byte data, output bit pl, output bit mark);
        int stm1_column;
        int vc4_column;
        int channel;
        int tug3_column;
        stm1_column = drop_column / 4;
        data        = 0;
        pl          = 0;
        mark        = 0;
        if (stm1_column < 9) begin
            if (drop_row == 0 && drop_column < 12)
                data = 8'hf6;
            else if (drop_row == 0 && drop_column < 24)
                data = 8'h28;
            else if (drop_row == 0 && drop_column == 24) begin
                data = 8'h01;
                mark = 1;
            end else if (drop_row == 3)
                case (stm1_column)
                    0:       data = 8'h6a;
                    1, 2:    data = 8'h9b;
                    3:       data = 8'h0a;
                    4, 5:    data = 8'hff;
                    default: data = 8'h00;
                endcase
            return;
        end
        pl         = 1;
        vc4_column = stm1_column - 9;
        if (vc4_column == 0) begin
            mark = (drop_row == 0);
            data = (drop_row == 2) ? 8'h12 : 8'h00;
            return;
        end
        if (frame_role(drop_column, channel, tug3_column) == ROLE_TU3)
            data = tu3_byte(channel, drop_row, tug3_column);
    endtask

    always @(negedge drop_clk) begin : bus
        byte data;
        bit  pl;
        bit  mark;

        if (source_on) begin
            if (drop_row == 0 && drop_column == 0)
                for (int channel = 1; channel <= 12; channel++)
                    plan_frame(channel);
            drop_byte(data, pl, mark);
            drop_data = data;
            drop_pl   = pl;
            drop_c1j1 = mark;
            drop_par  = odd_parity(data);
            if (++drop_column == FRAME_COLUMNS) begin
                drop_column = 0;
                if (++drop_row == 9) begin
                    drop_row = 0;
                    drop_frames++;
                end
            end
        end
    end

    // ========================================================================
    // Receive checker
    // ========================================================================

    // The first part follows the bits from the channel's start to the last
    // bit written in NORM. The second part starts after the settle time
    // that follows a new pointer and runs to the end.
    localparam int RX_SKIP   = 64;
    localparam int RX_SEARCH = 4000;

    string     rx_what     [1:12] = '{default: "after recovery"};
    int        rx_part     [1:12] = '{default: 0};
    int        rx_edges    [1:12];
    int        rx_skip     [1:12];
    bit [14:0] rx_window   [1:12];
    bit        rx_locked   [1:12];
    bit        rx_stopped  [1:12];
    bit        rx_missed   [1:12];
    bit        rx_seen     [1:12];
    longint    rx_lower    [1:12];
    longint    rx_start    [1:12];
    longint    rx_next     [1:12];

    function automatic void rx_arm(int channel, int part, longint lower, int skip);
        rx_part[channel]    = part;
        rx_edges[channel]   = 0;
        rx_skip[channel]    = skip;
        rx_window[channel]  = 0;
        rx_locked[channel]  = 0;
        rx_stopped[channel] = 0;
        rx_missed[channel]  = 0;
        rx_lower[channel]   = lower;
        rx_start[channel]   = -1;
        rx_next[channel]    = -1;
    endfunction

    // The newest 15 bits give the sequence position, taken as the latest
    // one written so far
    function automatic void rx_lock(int channel);
        int     index;
        longint base;
        longint newest;
        longint found;

        index  = prbs_index[rx_window[channel]];
        newest = norm_last_bit[channel];
        found  = -1;
        if (index >= 0 && newest >= 0) begin
            base  = (longint'(index) - channel_phase(channel) + PRBS_PERIOD) % PRBS_PERIOD;
            found = newest - ((newest - base) % PRBS_PERIOD + PRBS_PERIOD) % PRBS_PERIOD;
            if (found - 14 >= rx_lower[channel]) begin
                rx_locked[channel] = 1;
                rx_start[channel]  = found - 14;
                rx_next[channel]   = found + 1;
                return;
            end
        end

        if (rx_part[channel] == 2) begin
            if (found >= 0)
                fail({$sformatf("%s: channel %0d rx_data_%0d carries line bit %0d at the end of the ",
                                rx_what[channel], channel, channel, found),
                      $sformatf("settle time, but the first J1 after the new pointer comes before line bit %0d",
                                rx_lower[channel])});
            else
                fail($sformatf("%s: channel %0d rx_data_%0d carries no sent bits after the settle time",
                               rx_what[channel], channel, channel));
            rx_stopped[channel] = 1;
        end else if (rx_edges[channel] > rx_skip[channel] + RX_SEARCH) begin
            fail($sformatf("channel %0d: rx_data_%0d did not follow the sent bits within %0d rising edges",
                           channel, channel, RX_SEARCH));
            rx_stopped[channel] = 1;
        end
    endfunction

    function automatic void rx_take(int channel, bit value);
        bit expected;

        if (rx_part[channel] == 0 || rx_stopped[channel])
            return;
        rx_edges[channel]++;

        if (!rx_locked[channel]) begin
            rx_window[channel] = {rx_window[channel][13:0], value};
            if (rx_edges[channel] >= rx_skip[channel] + 15)
                rx_lock(channel);
            return;
        end

        if (rx_part[channel] == 1 && alarm_known[channel] && rx_next[channel] > alarm_last_bit[channel]) begin
            rx_stopped[channel] = 1;
            return;
        end

        expected = line_bit(channel, rx_next[channel]);
        if (value != expected) begin
            rx_missed[channel]  = 1;
            rx_seen[channel]    = value;
            rx_stopped[channel] = 1;
            if (rx_part[channel] == 2)
                fail({$sformatf("%s: channel %0d rx_data_%0d line bit %0d reads %0d, expected %0d, ",
                                rx_what[channel], channel, channel, rx_next[channel], value, expected),
                      $sformatf("after %0d bits in order", rx_next[channel] - rx_start[channel])});
            return;
        end
        rx_next[channel]++;
    endfunction

    for (genvar channel = 1; channel <= 12; channel++) begin : receive
        always @(posedge rx_clk[channel])
            rx_take(channel, rx_data[channel]);
    end

    // ========================================================================
    // SPI host, mode 0
    // ========================================================================

    localparam real SPI_HALF = 50.0;

    task automatic spi_transfer(input bit read, input int address, input bit [31:0] value,
                                output bit [31:0] result);
        bit [55:0] frame;
        frame    = {read, address[14:0], 8'h00, value};
        result   = 0;
        spi_csn  = 0;
        spi_mosi = frame[55];
        #(2.0 * SPI_HALF);
        for (int position = 0; position < 56; position++) begin
            if (position >= 24)
                result = {result[30:0], spi_miso};
            spi_sclk = 1;
            if (position == 55)
                break;
            #10.0;
            spi_mosi = frame[54 - position];
            #(SPI_HALF - 10.0);
            spi_sclk = 0;
            #(SPI_HALF);
        end
        #30.0;
        spi_csn  = 1;
        spi_mosi = 0;
        #(SPI_HALF - 30.0);
        spi_sclk = 0;
        #(2.0 * SPI_HALF);
    endtask

    task automatic reg_write(int address, bit [31:0] value);
        bit [31:0] ignored;
        spi_transfer(0, address, value, ignored);
    endtask

    task automatic reg_read(int address, output bit [31:0] value);
        spi_transfer(1, address, 0, value);
    endtask

    // ========================================================================
    // Common steps
    // ========================================================================

    int checks = 0;

    task automatic wait_us(real time_us);
        #(time_us * 1000.0);
    endtask

    task automatic wait_frame(int frame);
        wait (drop_frames >= frame);
    endtask

    task automatic reset_chip();
        rst_n = 0;
        #200.0;
        rst_n = 1;
        #50.0;
    endtask

    function automatic longint smaller(longint first, longint second);
        return (first < second) ? first : second;
    endfunction

    function automatic longint larger(longint first, longint second);
        return (first > second) ? first : second;
    endfunction

    task automatic clear_events();
        for (int channel = 1; channel <= 12; channel++)
            reg_write(chan_address(channel, CHAN_EVENT), ALL_EVENTS);
    endtask

    // No alarm entered, no receive re-centre and no desynchronizer
    // underflow since the events were cleared
    function automatic void judge_quiet(string what, int channel, bit [31:0] value);
        checks++;
        if (value[EVENT_AIS] || value[EVENT_LOP])
            fail($sformatf("%s: channel %0d CHAN_EVENT reads 0x%03x, no AIS or LOP entered (bits 0, 1) expected",
                           what, channel, value[9:0]));
        if (value[EVENT_RECENTRE])
            fail($sformatf("%s: channel %0d CHAN_EVENT reads 0x%03x, receive re-centre (bit 5) set", what,
                           channel, value[9:0]));
        if (value[EVENT_DESYNC])
            fail($sformatf("%s: channel %0d CHAN_EVENT reads 0x%03x, desync underflow (bit 9) set", what,
                           channel, value[9:0]));
    endfunction

    task automatic check_quiet(string what);
        bit [31:0] value;
        for (int channel = 1; channel <= 12; channel++) begin
            reg_read(chan_address(channel, CHAN_EVENT), value);
            judge_quiet(what, channel, value);
        end
    endtask

    task automatic check_norm(string what, int pointer [1:12]);
        bit [31:0] value;
        for (int channel = 1; channel <= 12; channel++) begin
            reg_read(chan_address(channel, CHAN_STATUS), value);
            checks++;
            if (value[1:0] != 0 || value[25:16] != pointer[channel])
                fail($sformatf("%s: channel %0d CHAN_STATUS reads 0x%08x, NORM with pointer %0d expected",
                               what, channel, value, pointer[channel]));
        end
    endtask

    // The alarm must show in CHAN_STATUS and CHAN_EVENT (bit 0 for AIS,
    // bit 1 for LOP)
    task automatic check_alarm(string what, int alarm_bit);
        bit [31:0] status [1:12];
        bit [31:0] value;
        for (int channel = 1; channel <= 12; channel++)
            reg_read(chan_address(channel, CHAN_STATUS), status[channel]);
        for (int channel = 1; channel <= 12; channel++) begin
            reg_read(chan_address(channel, CHAN_EVENT), value);
            checks += 2;
            if (!status[channel][alarm_bit])
                fail($sformatf("%s: channel %0d CHAN_STATUS reads 0x%08x, bit %0d expected set", what, channel,
                               status[channel], alarm_bit));
            if (!value[alarm_bit])
                fail($sformatf("%s: channel %0d CHAN_EVENT reads 0x%03x, bit %0d expected set", what, channel,
                               value[9:0], alarm_bit));
        end
    endtask

    // Every bit written in NORM up to the last one, in order, and the data
    // bits of the last window's row 1 after H2 among them
    function automatic void check_last_window(int channel, int pointer);
        longint covered;
        longint checked;
        longint late_seen;

        rx_part[channel] = 0;
        if (!alarm_known[channel] || alarm_late_bits[channel] == 0) begin
            fail($sformatf("channel %0d (pointer %0d): no data bits sent after H2 of a NORM window before the alarm",
                           channel, pointer));
            return;
        end
        if (!rx_locked[channel]) begin
            fail($sformatf("channel %0d (pointer %0d): rx_data_%0d never followed the sent bits", channel, pointer,
                           channel));
            return;
        end

        covered = rx_next[channel] - 1;
        checked = smaller(covered, alarm_last_bit[channel]) - rx_start[channel] + 1;
        checks += int'(checked);
        if (covered < alarm_last_bit[channel]) begin
            if (rx_missed[channel])
                fail({$sformatf("channel %0d (pointer %0d): rx_data_%0d line bit %0d reads %0d, expected %0d, ",
                                channel, pointer, channel, rx_next[channel], rx_seen[channel],
                                line_bit(channel, rx_next[channel])),
                      $sformatf("and the last bit written in NORM is line bit %0d", alarm_last_bit[channel])});
            else
                fail({$sformatf("channel %0d (pointer %0d): rx_data_%0d stopped after line bit %0d, ", channel,
                                pointer, channel, covered),
                      $sformatf("and the last bit written in NORM is line bit %0d", alarm_last_bit[channel])});
        end

        late_seen = smaller(covered, alarm_late_last[channel]) - larger(rx_start[channel], alarm_late_first[channel])
                    + 1;
        late_seen = larger(late_seen, 0);
        checks++;
        if (late_seen != alarm_late_bits[channel])
            fail({$sformatf("channel %0d (pointer %0d): %0d of the %0d data bits sent after H2 of the last ",
                            channel, pointer, late_seen, alarm_late_bits[channel]),
                  $sformatf("NORM window reached rx_data_%0d in order", channel)});
        note({$sformatf("channel %0d (pointer %0d): %0d bits checked from line bit %0d, the last %0d of them ",
                        channel, pointer, checked, rx_start[channel], alarm_late_bits[channel]),
              $sformatf("(line bits %0d to %0d) sent after H2 of the last NORM window, %0d of these seen",
                        alarm_late_first[channel], alarm_late_last[channel], late_seen)});
    endfunction

    // ========================================================================
    // Runs: late_lop_data, late_ais_data and late_lop_odd
    // ========================================================================

    // Every pointer puts the J1 in row 1, after H2, and late_ais_data moves
    // them to other channels. Half of the channels come back at their old
    // pointer.
    int late_pointer    [12] = '{697, 749, 764, 680, 689, 705, 713, 722, 731, 740, 757, 763};
    int recover_pointer [12] = '{697, 100, 764, 0, 689, 300, 713, 600, 731, 50, 757, 400};

    // The documents give no settle time after an alarm with RX_AIS_ENABLE
    // at 0. The store re-centres at every underflow during the alarm and
    // may hand over stale bytes up to the first J1 of new bytes, so the
    // second part starts three frames after the frame that accepts the new
    // pointer.
    localparam int ACCEPT_FRAME  = 1;
    localparam int QUIET_FRAME   = 3;
    localparam int SETTLE_FRAMES = 3;
    localparam int CHECK_FRAMES  = 4;
    localparam int VC3_DATA_BITS = 5592;

    // Every NORM window writes 765 bytes. late_lop_data and late_ais_data
    // enter the alarm after an even number of windows and late_lop_odd
    // after an odd one, so that the last byte written falls at either place
    // in a 16-bit store word (Specification, section 2.3).
    localparam int LOP_START     = 4;
    localparam int AIS_START     = 7;
    localparam int ODD_LOP_START = 3;

    int pointer_old [1:12];
    int pointer_new [1:12];

    task automatic run_late_data(bit lop, int alarm_start);
        int    alarm_frame;
        int    recover_frame;
        int    armed_frame;
        int    shift;
        string what;
        longint matched;

        alarm_frame   = lop ? alarm_start + 7 : alarm_start + 2;
        recover_frame = alarm_frame + 3;
        armed_frame   = recover_frame + SETTLE_FRAMES;
        shift         = lop ? 0 : 6;
        what          = lop ? "LOP" : "AIS";

        // Plan
        for (int channel = 1; channel <= 12; channel++) begin
            pointer_old[channel] = late_pointer[(channel - 1 + shift) % 12];
            pointer_new[channel] = recover_pointer[(channel - 1 + shift) % 12];
            plan(channel, 0, SEND_INVALID);
            plan_accept(channel, ACCEPT_FRAME, pointer_old[channel]);
            if (lop)
                plan_lop(channel, alarm_start);
            else
                plan_ais(channel, alarm_start);
            plan_accept(channel, recover_frame, pointer_new[channel]);
        end

        // Channels out of core reset, lines held
        for (int channel = 1; channel <= 12; channel++) begin
            reg_write(chan_address(channel, CHAN_CTRL), LINE_HELD);
            rx_arm(channel, 1, 0, RX_SKIP);
        end
        source_on = 1;

        // Steady NORM before the alarm
        wait_frame(QUIET_FRAME);
        for (int channel = 1; channel <= 12; channel++) begin
            checks++;
            if (first_bit[channel] < 0)
                fail($sformatf("channel %0d: no J1 written in NORM by frame %0d", channel, QUIET_FRAME));
        end
        clear_events();
        wait_frame(alarm_frame - 1);
        check_norm("before the alarm", pointer_old);
        check_quiet("before the alarm");

        // Last window
        wait_frame(alarm_frame + 1);
        for (int channel = 1; channel <= 12; channel++)
            check_last_window(channel, pointer_old[channel]);
        check_alarm($sformatf("after %s", what), lop ? EVENT_LOP : EVENT_AIS);

        // Recovery
        wait_frame(armed_frame);
        for (int channel = 1; channel <= 12; channel++)
            if (first_bit[channel] < 0 || first_bit[channel] <= alarm_last_bit[channel]) begin
                fail($sformatf("after recovery: channel %0d had no J1 written after the new pointer %0d", channel,
                               pointer_new[channel]));
                rx_arm(channel, 0, 0, 0);
            end else
                rx_arm(channel, 2, first_bit[channel], 0);
        clear_events();

        wait_frame(armed_frame + CHECK_FRAMES);
        for (int channel = 1; channel <= 12; channel++) begin
            if (rx_part[channel] != 2)
                continue;
            rx_part[channel] = 0;
            if (!rx_locked[channel]) begin
                if (!rx_stopped[channel])
                    fail($sformatf("after recovery: channel %0d rx_data_%0d gave %0d rising edges in %0d frames",
                                   channel, channel, rx_edges[channel], CHECK_FRAMES));
                continue;
            end
            matched = rx_next[channel] - rx_start[channel];
            checks += int'(matched);
            note($sformatf("after recovery: channel %0d (pointer %0d): %0d bits checked in order from line bit %0d",
                           channel, pointer_new[channel], matched, rx_start[channel]));
            if (!rx_missed[channel] && matched < (CHECK_FRAMES - 1) * VC3_DATA_BITS)
                fail($sformatf("after recovery: channel %0d rx_data_%0d gave %0d bits in %0d frames, under %0d",
                               channel, channel, matched, CHECK_FRAMES, (CHECK_FRAMES - 1) * VC3_DATA_BITS));
        end
        check_norm("after recovery", pointer_new);
        check_quiet("after recovery");
    endtask

    // ========================================================================
    // Run: late_resume_order
    // ========================================================================

    // While the alarm lasts the read side of the store replays its last 64
    // bytes, so the place it has reached when writes restart is set by the
    // alarm's length and the channel. Alarm kind, length, pointer and the
    // way of recovery therefore change from channel to channel and from
    // cycle to cycle. Channels 5 and 9 carry E3.
    //
    // Each stretch carries three justifications, four frames apart from the
    // fourth frame after the acceptance. After a recovery all three are
    // increments, each of which writes one byte less, so that a store
    // resumed only a few bytes behind its writes runs empty within the
    // stretch instead of some frames after it.
    localparam int RESUME_CYCLES  = 6;
    localparam int RESUME_CHECK   = 12;
    localparam int STRETCHES      = RESUME_CYCLES + 1;
    localparam int JUSTIFY_FIRST  = 4;
    localparam int JUSTIFY_SPACE  = 4;
    localparam int JUSTIFICATIONS = 3;

    int    stretch_start   [1:12][STRETCHES];
    int    stretch_stop    [1:12][STRETCHES];
    string stretch_name    [1:12][STRETCHES];

    // Plan of one channel, which returns the frame its last stretch ends
    function automatic int resume_plan(int channel);
        int    pointer;
        int    accept;
        int    start;
        int    entry;
        int    length;
        bit    lop;
        bit    by_ndf;
        bit    same;
        string how;
        string kind;
        string age;

        pointer = (97 * channel + 40) % VC3_BYTES;
        accept  = ACCEPT_FRAME;
        plan(channel, 0, SEND_INVALID);
        plan_accept(channel, accept, pointer);
        stretch_name[channel][0] = "after the release";

        for (int cycle = 0; cycle <= RESUME_CYCLES; cycle++) begin
            stretch_start[channel][cycle] = accept + SETTLE_FRAMES;
            stretch_stop[channel][cycle]  = accept + SETTLE_FRAMES + RESUME_CHECK;

            // Justifications, with two decrements after the release
            for (int step = 0; step < JUSTIFICATIONS; step++) begin
                if (cycle == 0 && step != 1) begin
                    plan(channel, accept + JUSTIFY_FIRST + step * JUSTIFY_SPACE, SEND_DECREMENT);
                    pointer = (pointer + VC3_BYTES - 1) % VC3_BYTES;
                end else begin
                    plan(channel, accept + JUSTIFY_FIRST + step * JUSTIFY_SPACE, SEND_INCREMENT);
                    pointer = (pointer + 1) % VC3_BYTES;
                end
            end
            if (cycle == RESUME_CYCLES)
                break;

            lop    = (channel + cycle) % 2 == 0;
            by_ndf = (channel + cycle) % 3 != 2;
            same   = (2 * channel + cycle) % 3 == 0;
            length = 1 + (5 * channel + 11 * cycle) % 16;
            if (!by_ndf)
                length = int'(larger(length, 3));
            start  = stretch_stop[channel][cycle];
            entry  = lop ? start + 7 : start + 2;
            accept = entry + length;
            if (accept >= PLAN_FRAMES - RESUME_CHECK - SETTLE_FRAMES)
                return PLAN_FRAMES;
            if (!same)
                pointer = (pointer + 151 + 53 * cycle + 29 * channel) % VC3_BYTES;

            if (lop)
                plan_lop(channel, start);
            else
                plan_ais(channel, start);
            if (by_ndf) begin
                plan_accept(channel, accept, pointer);
                how = "NDF";
            end else begin
                plan(channel, accept - 2, SEND_NORMAL, pointer);
                plan(channel, accept, SEND_NORMAL, pointer, 1, 1);
                how = "three new pointers";
            end
            kind = lop ? "LOP" : "AIS";
            age  = same ? "the old" : "new";
            stretch_name[channel][cycle + 1] = $sformatf("cycle %0d, %0d frames of %s, %s to %s pointer %0d",
                                                         cycle + 1, length, kind, how, age, pointer);
        end
        return stretch_stop[channel][RESUME_CYCLES];
    endfunction

    // Register traffic of the run. Event clears and reads at the ends of
    // the stretches go first, and the rest of the time CHAN_STATUS of each
    // watched channel is read in turn. A sweep of twelve reads takes about
    // 75 us, and an underflow holds TU_LOP for at least one 8 kHz frame, so
    // no underflow in a stretch escapes the status reads.
    bit    registers_on  = 0;
    bit    clear_due     [1:12] = '{default: 0};
    bit    judge_due     [1:12] = '{default: 0};
    bit    watched       [1:12] = '{default: 0};
    string watch_what    [1:12];
    int    status_reads  [1:12] = '{default: 0};
    int    reads_total   = 0;

    // The receive pointer follows a justification within 20 us of its H2,
    // and H3 comes one row (13.9 us) after H2, so a read up to 20 us after
    // H3 may still return the pointer before it.
    localparam real POINTER_LAG_US = 20.0;

    function automatic void judge_status(int channel, bit [31:0] value);
        int  pointer;
        bit  lagging;

        checks++;
        status_reads[channel]++;
        reads_total++;
        pointer = value[25:16];
        lagging = pointer == pointer_before[channel] && $realtime - pointer_moved[channel] < POINTER_LAG_US * 1000.0;
        if (value[1])
            fail($sformatf("%s: channel %0d CHAN_STATUS reads 0x%08x, TU_LOP (bit 1) set in NORM",
                           watch_what[channel], channel, value));
        else if (value[0] || (pointer != window_pointer[channel] && pointer != next_pointer[channel] && !lagging))
            fail($sformatf("%s: channel %0d CHAN_STATUS reads 0x%08x, NORM with pointer %0d expected",
                           watch_what[channel], channel, value, window_pointer[channel]));
    endfunction

    task automatic serve_registers();
        bit [31:0] value;
        int        channel;
        int        turn;

        turn = 0;
        while (registers_on) begin
            channel = 0;
            for (int candidate = 1; candidate <= 12; candidate++)
                if (channel == 0 && (clear_due[candidate] || judge_due[candidate]))
                    channel = candidate;

            if (channel != 0 && clear_due[channel]) begin
                clear_due[channel] = 0;
                reg_write(chan_address(channel, CHAN_EVENT), ALL_EVENTS);
                watched[channel] = 1;
            end else if (channel != 0) begin
                judge_due[channel] = 0;
                reg_read(chan_address(channel, CHAN_EVENT), value);
                judge_quiet(watch_what[channel], channel, value);
            end else begin
                for (int step = 0; step < 12 && channel == 0; step++) begin
                    turn = turn % 12 + 1;
                    if (watched[turn])
                        channel = turn;
                end
                if (channel == 0)
                    wait_us(1.0);
                else begin
                    reg_read(chan_address(channel, CHAN_STATUS), value);
                    judge_status(channel, value);
                end
            end
        end
    endtask

    // Every data bit of the stretch in order, at least all but one frame
    // of them
    function automatic void finish_stretch(int channel);
        longint matched;

        rx_part[channel] = 0;
        if (!rx_locked[channel]) begin
            if (!rx_stopped[channel])
                fail($sformatf("%s: channel %0d rx_data_%0d gave %0d rising edges in %0d frames", rx_what[channel],
                               channel, channel, rx_edges[channel], RESUME_CHECK));
            return;
        end
        matched = rx_next[channel] - rx_start[channel];
        checks += int'(matched);
        if (!rx_missed[channel] && matched < (RESUME_CHECK - 1) * vc3_data_bits(channel))
            fail($sformatf("%s: channel %0d rx_data_%0d gave %0d bits in %0d frames, under %0d", rx_what[channel],
                           channel, channel, matched, RESUME_CHECK, (RESUME_CHECK - 1) * vc3_data_bits(channel)));
        if (verbose)
            note($sformatf("%s: channel %0d: %0d bits in order from line bit %0d, %0d status reads",
                           rx_what[channel], channel, matched, rx_start[channel], status_reads[channel]));
    endfunction

    task automatic run_resume_order();
        int last_frame;
        int stretch [1:12];
        int judged;

        // Plan
        last_frame = 0;
        for (int channel = 1; channel <= 12; channel++) begin
            e3_channel[channel] = (channel == 5 || channel == 9);
            stretch[channel]    = 0;
            last_frame          = int'(larger(last_frame, resume_plan(channel)));
        end
        if (last_frame >= PLAN_FRAMES) begin
            fail($sformatf("the plan of late_resume_order needs more than %0d frames", PLAN_FRAMES));
            return;
        end

        // Channels out of core reset, lines held, E3 chosen in reset
        for (int channel = 1; channel <= 12; channel++) begin
            if (e3_channel[channel])
                reg_write(chan_address(channel, CHAN_CTRL), CTRL_E3 | CORE_HELD | LINE_HELD);
            reg_write(chan_address(channel, CHAN_CTRL), (e3_channel[channel] ? CTRL_E3 : 0) | LINE_HELD);
        end
        source_on    = 1;
        registers_on = 1;
        fork
            serve_registers();
        join_none

        // Stretches, each from SETTLE_FRAMES after its acceptance
        judged = 0;
        for (int frame = 1; frame <= last_frame; frame++) begin
            wait_frame(frame);
            for (int channel = 1; channel <= 12; channel++) begin
                int index;
                index = stretch[channel];
                if (index >= STRETCHES)
                    continue;

                if (frame == stretch_start[channel][index]) begin
                    rx_what[channel]      = stretch_name[channel][index];
                    watch_what[channel]   = stretch_name[channel][index];
                    status_reads[channel] = 0;
                    clear_due[channel]    = 1;
                    checks++;
                    if (first_bit[channel] < 0 || (alarm_known[channel] && first_bit[channel] <= alarm_last_bit[channel]))
                        fail($sformatf("%s: channel %0d had no J1 written in NORM by frame %0d", rx_what[channel],
                                       channel, frame));
                    else
                        rx_arm(channel, 2, first_bit[channel], 0);
                end

                if (frame == stretch_stop[channel][index]) begin
                    watched[channel]   = 0;
                    judge_due[channel] = 1;
                    finish_stretch(channel);
                    stretch[channel]++;
                    judged++;
                end
            end
        end

        while (judge_due.or())
            wait_us(1.0);
        registers_on = 0;
        wait_us(20.0);

        note($sformatf("late_resume_order: %0d stretches of %0d frames judged, %0d status reads", judged,
                       RESUME_CHECK, reads_total));
        if (judged != 12 * STRETCHES)
            fail($sformatf("only %0d of %0d stretches judged", judged, 12 * STRETCHES));
        if (reads_total < judged * RESUME_CHECK)
            fail($sformatf("only %0d status reads in %0d stretches", reads_total, judged));
    endtask

    // ========================================================================
    // Sequencer
    // ========================================================================

    real   watchdog_us = 3500.0;
    string test_name;

    task automatic finish_run();
        if (checks == 0)
            fail($sformatf("run %s made no check", test_name));
        note($sformatf("run %s ended at %.1f us with %0d checks", test_name, $realtime / 1000.0, checks));
        fail_summary();
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", error_count);
        $finish;
    endtask

    initial begin : sequencer
        if (!$value$plusargs("test=%s", test_name))
            test_name = "late_lop_data";
        verbose = $test$plusargs("verbose");
        if (test_name == "late_resume_order")
            watchdog_us = 32000.0;

        fork
            begin
                wait_us(watchdog_us);
                fail($sformatf("watchdog: run %s not finished after %.0f us", test_name, watchdog_us));
                finish_run();
            end
        join_none

        #1.0;
        reset_chip();
        case (test_name)
            "late_lop_data":     run_late_data(1, LOP_START);
            "late_ais_data":     run_late_data(0, AIS_START);
            "late_lop_odd":      run_late_data(1, ODD_LOP_START);
            "late_resume_order": run_resume_order();
            default:             fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule
