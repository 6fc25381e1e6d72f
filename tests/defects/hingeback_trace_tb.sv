// ----------------------------------------------------------------------------
// hingeback_trace_tb.sv
// Receive trace and REI tests at the chip pins
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module hingeback_trace_tb;

    import hb_tb_formats_pkg::*;

    // ========================================================================
    // Register map
    // ========================================================================

    localparam int        CHAN_CTRL   = 0;
    localparam int        CHAN_STATUS = 1;

    localparam int        TRACE_WORD  = 0;
    localparam int        B3_WORD     = 8;
    localparam int        INC_WORD    = 9;
    localparam int        DEC_WORD    = 10;
    localparam int        NDF_WORD    = 11;

    localparam bit [31:0] LINE_HELD   = 32'h4;

    function automatic int chan_address(int channel, int offset);
        return 'h10 + 16 * (channel - 1) + offset;
    endfunction

    function automatic int memory_address(int channel, int word);
        return 'h1000 + 16 * (channel - 1) + word;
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
    // held until the next plan entry, NDF, increment and decrement are sent
    // in one frame and followed by normal words.
    localparam int SEND_INVALID = 0;
    localparam int SEND_AIS     = 1;
    localparam int SEND_NORMAL  = 2;
    localparam int SEND_NDF     = 3;
    localparam int SEND_INC     = 4;
    localparam int SEND_DEC     = 5;

    localparam int PLAN_FRAMES  = 96;

    // An entry can also set the state expected in the window that starts at
    // the frame's H3 (norm) and mark that window's first J1 as trace byte 0.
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

    // acceptance from AIS or LOP, which restarts the trace
    function automatic void plan_accept(int channel, int frame, int pointer);
        plan(channel, frame, SEND_NDF, pointer, 1, 1);
    endfunction

    // NORM holds until the third AIS, so the first two AIS windows write
    // J1 = 0xFF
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
    longint    bus_cycle      = 0;

    // far end
    int        send_mode      [1:12] = '{default: SEND_INVALID};
    int        far_pointer    [1:12] = '{default: 0};
    bit        expect_norm    [1:12] = '{default: 0};
    byte       h1_sent        [1:12] = '{default: 8'h0b};
    byte       h2_sent        [1:12] = '{default: 8'hff};
    int        inc_sent       [1:12] = '{default: 0};
    int        dec_sent       [1:12] = '{default: 0};
    int        ndf_sent       [1:12] = '{default: 0};

    // window that starts at the next H3
    int        next_pointer   [1:12] = '{default: 0};
    bit        next_inc       [1:12] = '{default: 0};
    bit        next_dec       [1:12] = '{default: 0};
    bit        next_ais       [1:12] = '{default: 0};
    bit        next_norm      [1:12] = '{default: 0};
    bit        next_restart   [1:12] = '{default: 0};

    // window under way
    int        window_pointer [1:12] = '{default: 0};
    bit        window_inc     [1:12] = '{default: 0};
    bit        window_dec     [1:12] = '{default: 0};
    bit        window_ais     [1:12] = '{default: 0};
    bit        window_norm    [1:12] = '{default: 0};
    bit        restart_due    [1:12] = '{default: 0};

    // VC-3 stream
    int        vc3_index      [1:12] = '{default: -1};
    byte       vc3_parity     [1:12] = '{default: 0};
    byte       vc3_b3         [1:12] = '{default: 0};
    bit [15:0] payload_state  [1:12];
    byte       b3_flip        [1:12] = '{default: 0};
    int        b3_flipped     [1:12] = '{default: 0};
    int        j1_sent        [1:12] = '{default: 0};

    // receive trace expected from the J1s sent in NORM windows
    byte       expected_trace [1:12][16];
    int        trace_position [1:12] = '{default: 0};
    int        trace_written  [1:12] = '{default: 0};
    byte       j1_history     [1:12][32];
    int        j1_logged      [1:12] = '{default: 0};

    // last J1 written after the H2 that left NORM, and the byte it replaced
    bit        late_valid     [1:12] = '{default: 0};
    int        late_position  [1:12];
    byte       late_replaced  [1:12];

    initial
        for (int channel = 1; channel <= 12; channel++) begin
            payload_state[channel] = 16'(channel * 4099 + 1);
            for (int position = 0; position < 16; position++)
                expected_trace[channel][position] = 8'h00;
        end

    // distinct over any 253 consecutive J1s, and never 0x00 or 0xFF
    function automatic byte j1_value(int channel, int count);
        return 8'(1 + (count * 29 + channel * 53) % 253);
    endfunction

    function automatic void record_j1(int channel, byte value, bit late);
        if (restart_due[channel]) begin
            trace_position[channel] = 0;
            restart_due[channel]    = 0;
        end
        late_valid[channel]    = late;
        late_position[channel] = trace_position[channel];
        late_replaced[channel] = expected_trace[channel][trace_position[channel]];
        expected_trace[channel][trace_position[channel]] = value;
        trace_position[channel] = (trace_position[channel] + 1) % 16;
        trace_written[channel]++;
        j1_history[channel][j1_logged[channel] % 32] = value;
        j1_logged[channel]++;
    endfunction

    // H1 and H2 of the frame, and the window that follows its H3
    function automatic void plan_frame(int channel);
        int       kind;
        bit [3:0] flag;
        bit [9:0] word;

        kind = (drop_frames < PLAN_FRAMES) ? plan_kind[channel][drop_frames] : -1;
        next_inc[channel]     = 0;
        next_dec[channel]     = 0;
        next_restart[channel] = 0;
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
            SEND_NORMAL: begin
                send_mode[channel]   = SEND_NORMAL;
                far_pointer[channel] = plan_value[channel][drop_frames];
                word                 = far_pointer[channel];
            end
            SEND_NDF: begin
                send_mode[channel]   = SEND_NORMAL;
                far_pointer[channel] = plan_value[channel][drop_frames];
                word                 = far_pointer[channel];
                flag                 = 4'b1001;
                ndf_sent[channel]++;
            end
            SEND_INC: begin
                send_mode[channel]   = SEND_NORMAL;
                word                 = far_pointer[channel] ^ I_BITS;
                far_pointer[channel] = (far_pointer[channel] + 1) % VC3_BYTES;
                next_inc[channel]    = 1;
                inc_sent[channel]++;
            end
            SEND_DEC: begin
                send_mode[channel]   = SEND_NORMAL;
                word                 = far_pointer[channel] ^ D_BITS;
                far_pointer[channel] = (far_pointer[channel] + VC3_BYTES - 1) % VC3_BYTES;
                next_dec[channel]    = 1;
                dec_sent[channel]++;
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

    function automatic byte vc3_content(int channel);
        int  index;
        byte value;
        index = vc3_index[channel];
        if (index < VC3_BYTES && index % 85 == 0) begin
            case (index / 85)
                1: begin
                    value = vc3_b3[channel] ^ b3_flip[channel];
                    if (b3_flip[channel] != 0)
                        b3_flipped[channel]++;
                end
                2:       value = 8'h04;
                default: value = 8'h00;
            endcase
            return value;
        end
        payload_state[channel] = payload_state[channel] * 16'd25173 + 16'd13849;
        return payload_state[channel][15:8];
    endfunction

    // Row 1 bytes after H2 still belong to the window before, even when that
    // H2 has left NORM
    localparam int ROW_1_OFFSET = 680;

    function automatic bit late_offset(int channel, int offset);
        return offset >= ROW_1_OFFSET && !expect_norm[channel];
    endfunction

    // A J1 is placed only where the pointer puts it, so a changed pointer
    // cuts the VC-3 under way short or stretches it
    function automatic byte vc3_data(int channel, bit j1, bit late = 0);
        byte value;
        if (j1) begin
            vc3_b3[channel]     = vc3_parity[channel];
            vc3_parity[channel] = 0;
            vc3_index[channel]  = 0;
            value               = j1_value(channel, j1_sent[channel]);
            j1_sent[channel]++;
            if (window_norm[channel])
                record_j1(channel, value, late);
        end else if (vc3_index[channel] >= 0) begin
            vc3_index[channel]++;
            value = vc3_content(channel);
        end else begin
            value = 8'h00;
        end
        vc3_parity[channel] ^= value;
        return value;
    endfunction

    // H3 opens the next window. A decrement from 0 puts the J1 in H3.
    function automatic byte window_start(int channel);
        window_pointer[channel] = next_pointer[channel];
        window_inc[channel]     = next_inc[channel];
        window_dec[channel]     = next_dec[channel];
        window_ais[channel]     = next_ais[channel];
        window_norm[channel]    = next_norm[channel];
        if (next_restart[channel])
            restart_due[channel] = 1;
        if (window_ais[channel])
            return 8'hff;
        if (window_dec[channel])
            return vc3_data(channel, window_pointer[channel] == VC3_BYTES - 1);
        return 8'h00;
    endfunction

    // NORM holds for two AIS frames, and their J1s are all ones
    function automatic byte window_byte(int channel, int offset);
        if (window_ais[channel]) begin
            if (window_norm[channel] && offset == window_pointer[channel])
                record_j1(channel, 8'hff, late_offset(channel, offset));
            return 8'hff;
        end
        if (window_inc[channel] && offset == 0)
            return 8'h00;
        return vc3_data(channel, offset == window_pointer[channel], late_offset(channel, offset));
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

    // ========================================================================
    // Add bus G1
    // ========================================================================

    localparam int ADD_LATENCY = 5;

    int  add_row        [ADD_LATENCY];
    int  add_column     [ADD_LATENCY];
    int  add_frame      [ADD_LATENCY];
    bit  add_placed     [ADD_LATENCY];

    byte add_h1         [1:12] = '{default: 8'hff};
    int  add_pointer    [1:12] = '{default: -1};
    bit  add_inc        [1:12] = '{default: 0};
    bit  add_dec        [1:12] = '{default: 0};
    int  add_window     [1:12] = '{default: -1};
    bit  add_window_inc [1:12] = '{default: 0};
    bit  add_window_dec [1:12] = '{default: 0};
    int  add_index      [1:12] = '{default: -1};

    int  g1_count       [1:12] = '{default: 0};
    int  steady_count   [1:12] = '{default: 0};
    int  steady_first   = -1;
    int  steady_last    = -1;

    int  steady_rei     = 6;

    function automatic void g1_seen(int channel, byte value, int frame);
        int rei;
        rei = value[7:4];
        g1_count[channel]++;
        if (rei > 8)
            fail($sformatf("channel %0d: G1 0x%02x of add frame %0d carries REI %0d, at most 8 expected",
                           channel, value, frame, rei));
        if (frame >= steady_first && frame <= steady_last && steady_first >= 0) begin
            steady_count[channel]++;
            if (rei != steady_rei)
                fail($sformatf("channel %0d: G1 0x%02x of add frame %0d carries REI %0d, expected %0d",
                               channel, value, frame, rei, steady_rei));
        end
    endfunction

    function automatic void add_step(int channel, bit j1, int frame);
        if (j1)
            add_index[channel] = 0;
        else if (add_index[channel] >= 0)
            add_index[channel]++;
        if (add_index[channel] == 3 * 85)
            g1_seen(channel, add_data, frame);
    endfunction

    function automatic void add_pointer_word(int channel);
        bit [9:0] value;
        value            = {add_h1[channel][1:0], add_data};
        add_inc[channel] = 0;
        add_dec[channel] = 0;
        if (add_h1[channel] == 8'hff && add_data == 8'hff)
            add_pointer[channel] = -1;
        else if (add_h1[channel][7:4] == 4'b1001 && value < VC3_BYTES)
            add_pointer[channel] = value;
        else if (add_pointer[channel] >= 0 && (value ^ add_pointer[channel]) == I_BITS) begin
            add_pointer[channel] = (add_pointer[channel] + 1) % VC3_BYTES;
            add_inc[channel]     = 1;
        end else if (add_pointer[channel] >= 0 && (value ^ add_pointer[channel]) == D_BITS) begin
            add_pointer[channel] = (add_pointer[channel] + VC3_BYTES - 1) % VC3_BYTES;
            add_dec[channel]     = 1;
        end else if (value != add_pointer[channel])
            add_pointer[channel] = -1;
    endfunction

    function automatic void add_sample(int row, int column, int frame);
        int channel;
        int tug3_column;
        int offset;
        if (frame_role(column, channel, tug3_column) != ROLE_TU3)
            return;
        if (tug3_column == 0) begin
            case (row)
                0: add_h1[channel] = add_data;
                1: add_pointer_word(channel);
                2: begin
                    add_window[channel]     = add_pointer[channel];
                    add_window_inc[channel] = add_inc[channel];
                    add_window_dec[channel] = add_dec[channel];
                    if (add_window[channel] >= 0 && add_window_dec[channel])
                        add_step(channel, add_window[channel] == VC3_BYTES - 1, frame);
                end
                default: ;
            endcase
            return;
        end
        if (add_window[channel] < 0) begin
            add_index[channel] = -1;
            return;
        end
        offset = payload_offset(row, tug3_column);
        if (add_window_inc[channel] && offset == 0)
            return;
        add_step(channel, offset == add_window[channel], frame);
    endfunction

    // ========================================================================
    // Bus
    // ========================================================================

    // The add frame follows the drop frame by exactly five bus cycles, so
    // each add byte is placed from the drop position five cycles before.
    always @(negedge drop_clk) begin : bus
        int  slot;
        byte data;
        bit  pl;
        bit  mark;

        bus_cycle++;
        slot = int'(bus_cycle % ADD_LATENCY);
        if (add_placed[slot])
            add_sample(add_row[slot], add_column[slot], add_frame[slot]);
        add_placed[slot] = source_on;
        add_row[slot]    = drop_row;
        add_column[slot] = drop_column;
        add_frame[slot]  = drop_frames;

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

    function automatic string trace_text(bit [31:0] words [4]);
        string text;
        text = "";
        foreach (words[word])
            text = {text, $sformatf(" %08x", words[word])};
        return text;
    endfunction

    function automatic string history_text(int channel);
        string text;
        text = "";
        for (int index = (j1_logged[channel] > 32) ? j1_logged[channel] - 32 : 0; index < j1_logged[channel];
             index++)
            text = {text, $sformatf(" %02x", j1_history[channel][index % 32])};
        return text;
    endfunction

    function automatic bit [31:0] trace_word(byte trace [16], int word);
        return {trace[4 * word], trace[4 * word + 1], trace[4 * word + 2], trace[4 * word + 3]};
    endfunction

    // Only the trace_late run judges the last J1 before AIS when it sits in
    // row 1 after the H2 that entered AIS. The other runs also take the
    // trace without it, and go on from that trace, so that they judge their
    // own rule alone.
    bit strict_late = 0;

    // The channel must sit in AIS, so no J1 is written while the words are read
    task automatic check_trace(int channel, string what);
        bit [31:0] value;
        bit [31:0] seen     [4];
        bit [31:0] expected [4];
        byte       shorter  [16];
        bit        missed;

        if (trace_written[channel] == 0)
            fail($sformatf("%s: channel %0d had no J1 sent in NORM", what, channel));
        reg_read(chan_address(channel, CHAN_STATUS), value);
        checks++;
        if (!value[0])
            fail($sformatf("%s: channel %0d CHAN_STATUS reads 0x%08x, TU_AIS expected", what, channel, value));

        missed = 0;
        for (int word = 0; word < 4; word++) begin
            reg_read(memory_address(channel, TRACE_WORD + word), seen[word]);
            expected[word] = trace_word(expected_trace[channel], word);
            checks++;
            if (seen[word] !== expected[word])
                missed = 1;
        end

        if (missed && late_valid[channel] && !strict_late) begin
            shorter = expected_trace[channel];
            shorter[late_position[channel]] = late_replaced[channel];
            missed = 0;
            for (int word = 0; word < 4; word++)
                if (seen[word] !== trace_word(shorter, word))
                    missed = 1;
            if (!missed) begin
                note($sformatf("%s: channel %0d trace taken without its last J1, sent in row 1 after AIS was entered",
                               what, channel));
                expected_trace[channel] = shorter;
            end
        end

        if (missed) begin
            for (int word = 0; word < 4; word++)
                if (seen[word] !== expected[word])
                    fail($sformatf("%s: channel %0d receive trace word %0d reads 0x%08x, expected 0x%08x",
                                   what, channel, word, seen[word], expected[word]));
            note($sformatf("%s: channel %0d receive trace reads    %s", what, channel, trace_text(seen)));
            note($sformatf("%s: channel %0d receive trace expected %s", what, channel, trace_text(expected)));
            note($sformatf("%s: channel %0d J1s sent in NORM, oldest first:%s", what, channel,
                           history_text(channel)));
        end
    endtask

    task automatic check_traces(string what);
        for (int channel = 1; channel <= 12; channel++)
            check_trace(channel, what);
        j1_logged = '{default: 0};
    endtask

    task automatic check_counter(int channel, int word, int expected, string name, string what);
        bit [31:0] value;
        reg_read(memory_address(channel, word), value);
        checks++;
        if (value != expected)
            fail($sformatf("%s: channel %0d %s counter reads %0d, expected %0d", what, channel, name, value,
                           expected));
    endtask

    // ========================================================================
    // Run: trace_accept
    // ========================================================================

    // Odd channels accept an NDF and even channels three equal new pointers
    // from LOP after reset, and the other way round from AIS. Every
    // acceptance restarts the trace at byte 0.
    int spread [12] = '{0, 85, 170, 300, 509, 594, 595, 650, 700, 763, 764, 42};

    task automatic run_trace_accept();
        int pointer;
        for (int channel = 1; channel <= 12; channel++) begin
            pointer = spread[channel - 1];
            plan(channel, 0, SEND_INVALID);
            if (channel % 2) begin
                plan_accept(channel, 4, pointer);
            end else begin
                plan(channel, 2, SEND_NORMAL, pointer);
                plan(channel, 4, SEND_NORMAL, pointer, 1, 1);
            end
            plan_ais(channel, 8);

            pointer = spread[(channel + 3) % 12];
            if (channel % 2) begin
                plan(channel, 16, SEND_NORMAL, pointer);
                plan(channel, 18, SEND_NORMAL, pointer, 1, 1);
            end else begin
                plan_accept(channel, 18, pointer);
            end
            plan_ais(channel, 22);
        end
        source_on = 1;

        wait_frame(12);
        check_traces("from LOP");
        wait_frame(26);
        check_traces("from AIS");
    endtask

    // ========================================================================
    // Run: trace_increment
    // ========================================================================

    // Channels 1 to 6 step from 764, whose window has no J1, and channel 7
    // reaches 764 before its second increment.
    int increment_start [12] = '{764, 764, 764, 764, 764, 764, 763, 0, 84, 594, 595, 300};

    task automatic run_trace_increment();
        for (int channel = 1; channel <= 12; channel++) begin
            plan(channel, 0, SEND_INVALID);
            plan_accept(channel, 2, increment_start[channel - 1]);
            plan(channel, 7, SEND_INC);
            plan(channel, 11, SEND_INC);
            plan(channel, 15, SEND_INC);
            plan_ais(channel, 19);
        end
        source_on = 1;

        wait_frame(23);
        check_traces("increments");
        for (int channel = 1; channel <= 12; channel++)
            check_counter(channel, INC_WORD, inc_sent[channel], "increment", "increments");
    endtask

    // ========================================================================
    // Run: trace_decrement
    // ========================================================================

    // Channels 1 to 6 step from 0, whose window has two J1s, and channels 7
    // and 8 reach 0 before a later decrement.
    int decrement_start [12] = '{0, 0, 0, 0, 0, 0, 1, 2, 85, 595, 764, 300};

    task automatic run_trace_decrement();
        for (int channel = 1; channel <= 12; channel++) begin
            plan(channel, 0, SEND_INVALID);
            plan_accept(channel, 2, decrement_start[channel - 1]);
            plan(channel, 7, SEND_DEC);
            plan(channel, 11, SEND_DEC);
            plan(channel, 15, SEND_DEC);
            plan_ais(channel, 19);
        end
        source_on = 1;

        wait_frame(23);
        check_traces("decrements");
        for (int channel = 1; channel <= 12; channel++)
            check_counter(channel, DEC_WORD, dec_sent[channel], "decrement", "decrements");
    endtask

    // ========================================================================
    // Run: trace_ndf
    // ========================================================================

    // In NORM an NDF repeats the pointer in force, then jumps and jumps
    // back. None of them restarts the trace. An NDF from AIS does.
    int ndf_first [12] = '{0, 0, 0, 0, 764, 764, 764, 764, 300, 595, 85, 700};
    int ndf_jump  [12] = '{764, 764, 764, 764, 0, 0, 0, 0, 301, 100, 700, 85};
    int ndf_read  [1:12];

    task automatic run_trace_ndf();
        for (int channel = 1; channel <= 12; channel++) begin
            plan(channel, 0, SEND_INVALID);
            plan_accept(channel, 2, ndf_first[channel - 1]);
            plan(channel, 5, SEND_NDF, ndf_first[channel - 1]);
            plan(channel, 8, SEND_NDF, ndf_jump[channel - 1]);
            plan(channel, 11, SEND_NDF, ndf_first[channel - 1]);
            plan_ais(channel, 15);

            plan_accept(channel, 23, ndf_jump[channel - 1]);
            plan_ais(channel, 25);
        end
        source_on = 1;

        wait_frame(19);
        check_traces("NDF in NORM");
        for (int channel = 1; channel <= 12; channel++) begin
            check_counter(channel, NDF_WORD, ndf_sent[channel], "NDF", "NDF in NORM");
            ndf_read[channel] = ndf_sent[channel];
        end

        wait_frame(29);
        check_traces("NDF from AIS");
        for (int channel = 1; channel <= 12; channel++)
            check_counter(channel, NDF_WORD, ndf_sent[channel] - ndf_read[channel], "NDF", "NDF from AIS");
    endtask

    // ========================================================================
    // Run: trace_late
    // ========================================================================

    // AIS is entered at the H2 of the third AIS frame, and the J1 of the
    // window before it still follows in row 0 or row 1 of that frame. Both
    // are written (Interface, section 2.4).
    int late_pointer [12] = '{595, 650, 679, 680, 681, 700, 720, 740, 760, 763, 764, 300};

    task automatic run_trace_late();
        strict_late = 1;
        for (int channel = 1; channel <= 12; channel++) begin
            plan(channel, 0, SEND_INVALID);
            plan_accept(channel, 2, late_pointer[channel - 1]);
            plan_ais(channel, 6);
        end
        source_on = 1;

        wait_frame(10);
        check_traces("last J1 before AIS");
    endtask

    // ========================================================================
    // Run: rei_limit
    // ========================================================================

    // Every B3 is sent with six bits inverted. The NDF jumps from the first
    // pointer to the second cut a VC-3 short, which puts two B3 comparisons
    // in one window. The run rei_sum inverts all eight bits, so such a
    // window sums 16 errors, which the counter must take whole.
    localparam int  FLIP_ON   = 5;
    localparam int  JUMP_FROM = 14;
    localparam int  JUMPS     = 4;
    localparam int  FLIP_OFF  = 26;
    byte            flip_mask = 8'h3f;

    int rei_high [12] = '{738, 687, 694, 701, 708, 715, 722, 729, 745, 752, 759, 764};
    int rei_low  [12] = '{400, 375, 350, 325, 300, 275, 250, 225, 200, 175, 150, 125};

    task automatic run_rei_limit();
        for (int channel = 1; channel <= 12; channel++) begin
            plan(channel, 0, SEND_INVALID);
            plan_accept(channel, 1, rei_high[channel - 1]);
            for (int jump = 0; jump < JUMPS; jump++)
                plan(channel, JUMP_FROM + 3 * jump, SEND_NDF,
                     (jump % 2) ? rei_high[channel - 1] : rei_low[channel - 1]);
        end
        source_on = 1;
        for (int channel = 1; channel <= 12; channel++)
            reg_write(chan_address(channel, CHAN_CTRL), LINE_HELD);

        // no B3 error before the flips
        wait_frame(FLIP_ON - 2);
        for (int channel = 1; channel <= 12; channel++)
            check_counter(channel, B3_WORD, 0, "B3", "correct B3");

        wait_frame(FLIP_ON);
        steady_first = FLIP_ON + 4;
        steady_last  = JUMP_FROM;
        for (int channel = 1; channel <= 12; channel++)
            b3_flip[channel] = flip_mask;

        wait_frame(FLIP_OFF);
        for (int channel = 1; channel <= 12; channel++)
            b3_flip[channel] = 0;

        wait_frame(FLIP_OFF + 3);
        for (int channel = 1; channel <= 12; channel++) begin
            check_counter(channel, B3_WORD, $countones(flip_mask) * b3_flipped[channel], "B3", "flipped B3");
            note($sformatf("channel %0d: %0d G1 bytes read, %0d in steady frames, %0d B3 bytes flipped",
                           channel, g1_count[channel], steady_count[channel], b3_flipped[channel]));
            checks += g1_count[channel];
            if (steady_count[channel] < 3)
                fail($sformatf("channel %0d: %0d G1 bytes read in steady frames, at least 3 expected",
                               channel, steady_count[channel]));
            if (g1_count[channel] < 20)
                fail($sformatf("channel %0d: %0d G1 bytes read, at least 20 expected", channel,
                               g1_count[channel]));
        end
    endtask

    // ========================================================================
    // Sequencer
    // ========================================================================

    localparam real WATCHDOG_US = 8000.0;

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
            test_name = "trace_accept";

        fork
            begin
                wait_us(WATCHDOG_US);
                fail($sformatf("watchdog: run %s not finished after %.0f us", test_name, WATCHDOG_US));
                finish_run();
            end
        join_none

        #1.0;
        reset_chip();
        case (test_name)
            "trace_accept":    run_trace_accept();
            "trace_increment": run_trace_increment();
            "trace_decrement": run_trace_decrement();
            "trace_ndf":       run_trace_ndf();
            "trace_late":      run_trace_late();
            "rei_limit":       run_rei_limit();
            "rei_sum":         begin
                                   flip_mask  = 8'hff;
                                   steady_rei = 8;
                                   run_rei_limit();
                               end
            default:           fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule
