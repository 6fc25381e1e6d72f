// ----------------------------------------------------------------------------
// hingeback_add_tb.sv
// Add side checks after drop clock pauses, line resets and line clock stops
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module hingeback_add_tb;

    import hb_tb_formats_pkg::*;

    // ========================================================================
    // Register map
    // ========================================================================

    localparam int        CHAN_CTRL   = 0;
    localparam int        CHAN_EVENT  = 2;

    localparam bit [31:0] CTRL_E3     = 32'h1;
    localparam bit [31:0] CORE_HELD   = 32'h2;
    localparam bit [31:0] LINE_HELD   = 32'h4;

    localparam bit [31:0] CAPTURE     = 32'h180;
    localparam bit [31:0] ALL_EVENTS  = 32'h3ff;

    function automatic int chan_address(int channel, int offset);
        return 'h10 + 16 * (channel - 1) + offset;
    endfunction

    function automatic int memory_address(int word);
        return 'h1000 + word;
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
    logic [12:1] line_clk  = 0;
    logic [12:1] line_data = 0;

    wire         add_clk;
    wire         add_c1j1;
    wire         add_par;
    wire  [7:0]  add_data;
    wire         spi_miso;
    wire         irq_n;
    wire  [12:1] rx_clk;
    wire  [12:1] rx_data;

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
        .line_clk_1   (line_clk[1]),
        .line_clk_2   (line_clk[2]),
        .line_clk_3   (line_clk[3]),
        .line_clk_4   (line_clk[4]),
        .line_clk_5   (line_clk[5]),
        .line_clk_6   (line_clk[6]),
        .line_clk_7   (line_clk[7]),
        .line_clk_8   (line_clk[8]),
        .line_clk_9   (line_clk[9]),
        .line_clk_10  (line_clk[10]),
        .line_clk_11  (line_clk[11]),
        .line_clk_12  (line_clk[12]),
        .line_data_1  (line_data[1]),
        .line_data_2  (line_data[2]),
        .line_data_3  (line_data[3]),
        .line_data_4  (line_data[4]),
        .line_data_5  (line_data[5]),
        .line_data_6  (line_data[6]),
        .line_data_7  (line_data[7]),
        .line_data_8  (line_data[8]),
        .line_data_9  (line_data[9]),
        .line_data_10 (line_data[10]),
        .line_data_11 (line_data[11]),
        .line_data_12 (line_data[12]),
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

    localparam real DS3_PERIOD = 1000.0 / 44.736;
    localparam real E3_PERIOD  = 1000.0 / 34.368;

    real core_period  = 8.573;
    real drop_period  = 12.8595;
    bit  drop_running = 1;

    initial begin : core_clock
        int period_ps;
        int high_ps;
        period_ps   = $rtoi(core_period * 1000.0 + 0.5);
        high_ps     = period_ps / 2;
        drop_period = 1.5 * period_ps / 1000.0;
        forever begin
            #((period_ps - high_ps) / 1000.0) core_clk = 1;
            #(high_ps / 1000.0) core_clk = 0;
        end
    end

    initial begin : drop_clock
        real next_edge;
        next_edge = 0.0;
        forever begin
            if (!drop_running) begin
                wait (drop_running);
                next_edge = $realtime;
            end
            next_edge += drop_period / 2.0;
            #(next_edge - $realtime) drop_clk = 1;
            next_edge += drop_period / 2.0;
            #(next_edge - $realtime) drop_clk = 0;
        end
    end

    // One line runs at a time, with new bits on the falling edge. The index
    // of the bit taken at each rising edge is kept for the last 8192 edges.
    // The clock stops low after the falling edge that follows rising edge
    // line_hold_at, and runs again when line_held is cleared.
    int      line_channel = 0;
    real     line_period  = 0.0;
    longint  taken_index [$];
    realtime taken_time  [$];
    longint  line_rises   = 0;
    longint  line_hold_at = -1;
    bit      line_held    = 0;

    initial begin : line_clock
        real next_edge;
        wait (line_period > 0.0);
        next_edge = $realtime;
        forever begin
            next_edge += line_period / 2.0;
            #(next_edge - $realtime) line_clk[line_channel] = 1;
            taken_index.push_back(line_sent[line_channel] - 1);
            taken_time.push_back($realtime);
            line_rises++;
            if (taken_time.size() > 8192) begin
                void'(taken_index.pop_front());
                void'(taken_time.pop_front());
            end
            next_edge += line_period / 2.0;
            #(next_edge - $realtime) line_clk[line_channel] = 0;
            line_data[line_channel] = line_bit(line_channel, line_sent[line_channel]);
            line_sent[line_channel]++;
            if (line_rises == line_hold_at) begin
                line_held = 1;
                wait (!line_held);
                next_edge = $realtime;
            end
        end
    end

    // Index of the first line bit the chip takes after a moment
    function automatic longint taken_after(realtime moment);
        for (int k = 0; k < taken_time.size(); k++)
            if (taken_time[k] > moment)
                return taken_index[k];
        return line_sent[line_channel];
    endfunction

    // ========================================================================
    // Drop bus source
    // ========================================================================

    // Every TU-3 carries a DS3 C-3 at the nominal rate with a fixed pointer,
    // sent with NDF in the first two frames, so that the drop side runs in
    // NORM. The add side does not depend on it.
    bit     source_on                = 0;
    int     ndf_until                = 2;
    int     drop_row                 = 0;
    int     drop_column              = 0;
    int     drop_frames              = 0;
    int     tu3_pointer  [1:12];
    int     vc3_index    [1:12]      = '{default: -1};
    longint data_sent    [1:12]      = '{default: 0};
    byte    vc3_parity   [1:12]      = '{default: 0};
    byte    vc3_b3       [1:12]      = '{default: 0};

    initial
        for (int channel = 1; channel <= 12; channel++)
            tu3_pointer[channel] = (85 * (channel % 9) + 24 + 3 * channel) % VC3_BYTES;

    function automatic bit next_data_bit(int channel);
        bit value;
        value = prbs_bits[int'((data_sent[channel] + 7 * channel) % PRBS_PERIOD)];
        data_sent[channel]++;
        return value;
    endfunction

    function automatic byte vc3_byte(int channel);
        int  row;
        int  column;
        bit  s_data;
        byte value;
        row    = vc3_index[channel] / 85;
        column = vc3_index[channel] % 85;
        value  = 0;
        if (column == 0) begin
            case (row)
                1:       value = vc3_b3[channel];
                2:       value = 8'h04;
                default: value = 8'h00;
            endcase
            return value;
        end
        s_data = (row % 3 == 2);
        for (int position = 7; position >= 0; position--)
            case (c3_kind[0][row][column - 1][position])
                BIT_DATA: value[position] = next_data_bit(channel);
                BIT_C_A:  value[position] = !s_data;
                BIT_S_A:  value[position] = s_data ? next_data_bit(channel) : 1'b0;
                default:  value[position] = 1'b0;
            endcase
        return value;
    endfunction

    function automatic byte tu3_payload(int channel, int offset);
        byte value;
        if (offset == tu3_pointer[channel]) begin
            vc3_b3[channel]     = vc3_parity[channel];
            vc3_parity[channel] = 0;
            vc3_index[channel]  = 0;
        end
        if (vc3_index[channel] < 0)
            return 8'h00;
        value = vc3_byte(channel);
        vc3_parity[channel] ^= value;
        vc3_index[channel]++;
        return value;
    endfunction

    function automatic byte tu3_byte(int channel, int row, int tug3_column);
        bit [9:0] pointer;
        bit [3:0] flag;
        pointer = tu3_pointer[channel];
        flag    = (drop_frames < ndf_until) ? 4'b1001 : 4'b0110;
        if (tug3_column > 0)
            return tu3_payload(channel, (row >= 2) ? (row - 2) * 85 + tug3_column - 1
                                                   : 595 + row * 85 + tug3_column - 1);
        case (row)
            0:       return {flag, 2'b10, pointer[9:8]};
            1:       return pointer[7:0];
            default: return 8'h00;
        endcase
    endfunction

    // STM-4 byte at the current position with AU-4 pointer 522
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

    always @(negedge drop_clk) begin : drop_bus
        byte data;
        bit  pl;
        bit  mark;
        if (source_on) begin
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
    // Add side TU-3 reader
    // ========================================================================

    localparam int ACT_NONE = 0;
    localparam int ACT_INC  = 1;
    localparam int ACT_DEC  = 2;
    localparam int ACT_NDF  = 3;

    // A VC-3 is judged when it starts at the J1 of an NDF window, when it
    // follows a whole VC-3 that did, and at the pointer in force while
    // judging is on. Its J1 must be a transmit trace byte, its path overhead
    // as sent, and the B3 of the VC-3 after it the BIP-8 over its 765 bytes.
    class tu3_follower;
        int      channel;
        bit      e3            = 0;
        bit      trace_on      = 0;
        bit      demap_on      = 0;
        bit      collect       = 0;
        bit      quiet         = 0;

        // pointer
        byte     h1            = 0;
        byte     h2            = 0;
        int      pointer       = -1;
        int      action        = ACT_NONE;
        bit      ndf_window    = 0;
        realtime ndf_time      = 0.0;

        // VC-3 under way and the one before it
        int      index         = -1;
        bit      judged        = 0;
        bit      from_ndf      = 0;
        int      start         = 0;
        byte     bip           = 0;
        int      trace_at      = -1;
        bit      last_full     = 0;
        byte     last_bip      = 0;
        bit      last_ndf      = 0;
        int      last_start    = 0;
        int      last_trace    = -1;

        // C-3
        int      ones_a        = 0;
        int      ones_b        = 0;
        bit      bits [$];

        // H1 and H2 of every frame, with the time of H1
        realtime h1_time       = 0.0;
        byte     h1_log [$];
        byte     h2_log [$];
        realtime time_log [$];

        // counts
        int      ndf_sent      = 0;
        int      ndf_checked   = 0;
        int      ndf_confirmed = 0;
        int      vc3_judged    = 0;

        function new(int channel);
            this.channel = channel;
        endfunction

        function byte trace_byte(int position);
            return {position[3:0], channel[3:0]};
        endfunction

        function string place();
            if (from_ndf)
                return $sformatf("ch%0d NDF to offset %0d", channel, start);
            return $sformatf("ch%0d pointer %0d", channel, start);
        endfunction

        function void disturb();
            judged    = 0;
            last_full = 0;
        endfunction

        // Decision at H3 from this frame's H1 and H2
        function void evaluate(bit judging);
            bit [3:0] flag;
            bit [9:0] value;
            bit [9:0] change;
            flag       = h1[7:4];
            value      = {h1[1:0], h2};
            action     = ACT_NONE;
            ndf_window = 0;
            h1_log.push_back(h1);
            h2_log.push_back(h2);
            time_log.push_back(h1_time);

            if (h1 == 8'hff && h2 == 8'hff) begin
                pointer = -1;
                index   = -1;
                disturb();
                return;
            end
            if (h1[3:2] != 2'b10 || (flag != 4'b1001 && flag != 4'b0110)) begin
                if (judging)
                    fail($sformatf("ch%0d: H1 0x%02x, H2 0x%02x carry no valid pointer", channel, h1, h2));
                pointer = -1;
                index   = -1;
                disturb();
                return;
            end

            if (flag == 4'b1001) begin
                ndf_sent++;
                ndf_time = $realtime;
                if (value > 764) begin
                    fail($sformatf("ch%0d: NDF with offset %0d", channel, value));
                    pointer = -1;
                    index   = -1;
                    disturb();
                    return;
                end
                pointer    = value;
                action     = ACT_NDF;
                ndf_window = 1;
                if (verbose)
                    note($sformatf("ch%0d: NDF to offset %0d", channel, value));
                return;
            end

            if (pointer < 0) begin
                if (judging)
                    fail($sformatf("ch%0d: pointer %0d with normal NDF and no pointer in force", channel, value));
                return;
            end
            change = value ^ pointer[9:0];
            if (change == 0)
                return;
            if (change == I_BITS) begin
                action  = ACT_INC;
                pointer = (pointer + 1) % VC3_BYTES;
            end else if (change == D_BITS) begin
                action  = ACT_DEC;
                pointer = (pointer + VC3_BYTES - 1) % VC3_BYTES;
            end else begin
                if (judging)
                    fail($sformatf("ch%0d: pointer %0d with normal NDF, %0d in force", channel, value, pointer));
                pointer = -1;
                index   = -1;
                disturb();
            end
        endfunction

        function void take(int row, int column, byte value, bit judging);
            int offset;
            if (column == 0) begin
                case (row)
                    0: begin
                        h1      = value;
                        h1_time = $realtime;
                    end
                    1: h2 = value;
                    2: begin
                        evaluate(judging);
                        // H3 carries the byte before offset 0 in a decrement
                        if (action == ACT_DEC)
                            vc3_take(value, pointer == VC3_BYTES - 1, judging);
                    end
                    default: ;
                endcase
                return;
            end
            if (pointer < 0)
                return;
            if (row == 2 && column == 1 && action == ACT_INC)
                return;
            offset = (row >= 2) ? (row - 2) * 85 + column - 1 : 595 + row * 85 + column - 1;
            vc3_take(value, offset == pointer, judging);
        endfunction

        function void start_vc3(byte value, bit judging);
            bit full;
            int position;

            // VC-3 that ends here
            full = judged && index == VC3_BYTES - 1;
            if (judged && !full && !ndf_window)
                fail($sformatf("%s: VC-3 of %0d bytes", place(), index + 1));
            last_full  = full && !ndf_window;
            last_bip   = bip;
            last_ndf   = from_ndf;
            last_start = start;
            last_trace = trace_at;

            index    = 0;
            bip      = 0;
            from_ndf = ndf_window;
            start    = pointer;
            judged   = judging || ndf_window || (last_full && last_ndf);
            trace_at = -1;
            if (!judged)
                return;
            vc3_judged++;

            if (!trace_on) begin
                if (from_ndf)
                    ndf_checked++;
                return;
            end
            for (int k = 0; k < 16; k++)
                if (value == trace_byte(k))
                    position = k;
            if (from_ndf)
                ndf_checked++;
            if (value[3:0] != channel[3:0]) begin
                fail($sformatf("%s: the byte there is 0x%02x, not a J1 (trace bytes 0x0%1x to 0xf%1x)",
                               place(), value, channel[3:0], channel[3:0]));
                judged = 0;
                return;
            end
            trace_at = position;
            if (last_full && last_trace >= 0 && position != (last_trace + 1) % 16)
                fail($sformatf("%s: J1 0x%02x follows J1 0x%02x, 0x%02x expected", place(), value,
                               trace_byte(last_trace), trace_byte((last_trace + 1) % 16)));
        endfunction

        function void vc3_take(byte value, bit j1, bit judging);
            int row;
            int column;
            if (j1)
                start_vc3(value, judging);
            else if (index < 0)
                return;
            else
                index++;
            if (index >= VC3_BYTES) begin
                if (judged)
                    fail($sformatf("%s: no J1 765 bytes after the J1", place()));
                index = -1;
                disturb();
                return;
            end

            bip    = bip ^ value;
            row    = index / 85;
            column = index % 85;
            if (column > 0) begin
                if (demap_on)
                    demap(row, column - 1, value);
                return;
            end
            if (!judged)
                return;
            case (row)
                0: ;
                1: if (last_full) begin
                    if (value != last_bip)
                        fail($sformatf("%s: B3 0x%02x, BIP-8 0x%02x over the VC-3 from %s", place(), value,
                                       last_bip, last_ndf ? $sformatf("the NDF to offset %0d", last_start)
                                                          : $sformatf("offset %0d", last_start)));
                    else if (last_ndf)
                        ndf_confirmed++;
                end
                2: if (value != 8'h04)
                    fail($sformatf("%s: C2 0x%02x in VC-3 row 2, 0x04 expected", place(), value));
                3: if (value[2:0] != 0)
                    fail($sformatf("%s: G1 0x%02x in VC-3 row 3, bits 2:0 set", place(), value));
                default: if (value != 0)
                    fail($sformatf("%s: 0x%02x in VC-3 row %0d, column 0, 0x00 expected", place(), value, row));
            endcase
        endfunction

        function void demap(int row, int column, byte value);
            byte kind;
            bit  value_bit;
            if (c3_opportunity_start(e3, row, column)) begin
                ones_a = 0;
                ones_b = 0;
            end
            for (int position = 7; position >= 0; position--) begin
                value_bit = value[position];
                kind      = c3_kind[e3][row][column][position];
                case (kind)
                    BIT_DATA: if (collect) bits.push_back(value_bit);
                    BIT_C_A:  ones_a += value_bit;
                    BIT_C_B:  ones_b += value_bit;
                    BIT_S_A:  if (ones_a < 3 && collect) bits.push_back(value_bit);
                    BIT_S_B:  if (ones_b < 3 && collect) bits.push_back(value_bit);
                    default:  ;
                endcase
            end
        endfunction
    endclass

    tu3_follower follower [1:12];
    bit          judging    = 0;
    int          add_row    = 0;
    int          add_column = 0;
    bit          add_synced = 0;
    int          since_mark = 1000;
    event        add_frame_start;

    initial begin
        prbs_setup();
        c3_setup();
        for (int channel = 1; channel <= 12; channel++)
            follower[channel] = new(channel);
    end

    // The add frame is taken from the first J1 mark (row 0, column 36), which
    // comes 12 cycles after the C1 copy, so that a stray mark in the first
    // frame after rst_n cannot set it. Outputs launched at a rising edge of
    // add_clk are taken at the falling edge that follows.
    always @(negedge add_clk) begin : add_bus
        int channel;
        int tug3_column;
        if (add_synced) begin
            add_column++;
            if (add_column == FRAME_COLUMNS) begin
                add_column = 0;
                add_row    = (add_row + 1) % 9;
            end
        end
        if (add_c1j1 === 1'b1 && since_mark == 11) begin
            if (add_synced && !(add_row == 0 && add_column == 36))
                note($sformatf("add frame restarted at row %0d column %0d", add_row, add_column));
            add_row    = 0;
            add_column = 36;
            add_synced = 1;
        end
        since_mark = (add_c1j1 === 1'b1) ? 0 : since_mark + 1;
        if (add_synced && add_row == 0 && add_column == 24)
            -> add_frame_start;
        if (add_synced && rst_n && frame_role(add_column, channel, tug3_column) == ROLE_TU3)
            follower[channel].take(add_row, tug3_column, add_data, judging && !follower[channel].quiet);
    end

    // ========================================================================
    // SPI host, mode 0
    // ========================================================================

    localparam real SPI_HALF = 50.0;

    // edge16 and edge56 are the times of the 16th and 56th rising edges
    task automatic spi_transfer(input bit read, input int address, input bit [31:0] value,
                                output bit [31:0] result, output realtime edge16, output realtime edge56);
        bit [55:0] frame;
        frame  = {read, address[14:0], 8'h00, value};
        result = 0;
        spi_csn  = 0;
        spi_mosi = frame[55];
        #(2.0 * SPI_HALF);
        for (int position = 0; position < 56; position++) begin
            if (position >= 24)
                result = {result[30:0], spi_miso};
            spi_sclk = 1;
            if (position == 15)
                edge16 = $realtime;
            if (position == 55) begin
                edge56 = $realtime;
                break;
            end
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
        realtime   edge16;
        realtime   edge56;
        spi_transfer(0, address, value, ignored, edge16, edge56);
    endtask

    task automatic reg_read(int address, output bit [31:0] value);
        realtime edge16;
        realtime edge56;
        spi_transfer(1, address, 0, value, edge16, edge56);
    endtask

    // ========================================================================
    // Common steps
    // ========================================================================

    localparam real FRAME_US = 125.0;

    task automatic wait_us(real time_us);
        #(time_us * 1000.0);
    endtask

    task automatic wait_until(realtime moment);
        if (moment > $realtime)
            #(moment - $realtime);
    endtask

    task automatic reset_chip();
        rst_n = 0;
        #200.0;
        rst_n = 1;
        #50.0;
    endtask

    task automatic write_traces(int channel);
        for (int word = 0; word < 4; word++)
            reg_write(memory_address(16 * (channel - 1) + 4 + word),
                      {follower[channel].trace_byte(4 * word), follower[channel].trace_byte(4 * word + 1),
                       follower[channel].trace_byte(4 * word + 2), follower[channel].trace_byte(4 * word + 3)});
    endtask

    // Waits for a pointer with NDF on every channel given, sent after from
    task automatic wait_pointers(bit [12:1] channels, realtime from, real limit_us, string what);
        bit done;
        done = 0;
        while (!done && $realtime - from < limit_us * 1000.0) begin
            wait_us(5.0);
            done = 1;
            for (int channel = 1; channel <= 12; channel++)
                if (channels[channel] && (follower[channel].pointer < 0 || follower[channel].ndf_time < from))
                    done = 0;
        end
        if (!done)
            for (int channel = 1; channel <= 12; channel++)
                if (channels[channel] && (follower[channel].pointer < 0 || follower[channel].ndf_time < from))
                    fail($sformatf("%s: ch%0d sent no pointer with NDF within %.0f us", what, channel, limit_us));
    endtask

    function automatic int ndf_checked_total();
        int total;
        total = 0;
        for (int channel = 1; channel <= 12; channel++)
            total += follower[channel].ndf_checked;
        return total;
    endfunction

    // ========================================================================
    // Run: store_pause
    // ========================================================================

    // The core side writes 765 bytes into every transmit store each frame,
    // 6.1 bytes a microsecond, whether or not drop_clk runs, so each pause
    // leaves far more than 120 bytes held in every store. The long pause is
    // 1040 us rather than 1 ms, because a whole number of frames can leave
    // every J1 where it was, with no NDF to check. Each pause starts at its
    // own time after the C1 copy, so that the stores stop at different
    // points of their VC-3s.
    localparam int  PAUSES            = 4;
    localparam real PAUSE_US [PAUSES] = '{36.0, 48.0, 134.0, 1040.0};
    localparam real PHASE_US [PAUSES] = '{112.0, 24.0, 81.0, 60.0};
    localparam int  GRACE_FRAMES      = 3;
    localparam int  JUDGED_FRAMES     = 2;

    task automatic check_recentre(string what, bit expected);
        bit [31:0] value;
        for (int channel = 1; channel <= 12; channel++) begin
            reg_read(chan_address(channel, CHAN_EVENT), value);
            if (value[6] != expected)
                fail($sformatf("%s: CHAN_EVENT of channel %0d is 0x%03x, transmit re-centre (bit 6) %s",
                               what, channel, value[9:0], expected ? "not set" : "set"));
        end
    endtask

    task automatic clear_events();
        for (int channel = 1; channel <= 12; channel++)
            reg_write(chan_address(channel, CHAN_EVENT), ALL_EVENTS);
    endtask

    task automatic run_store_pause();
        realtime start;
        realtime traced;
        realtime resumed;
        int      checked_before;
        int      confirmed;
        string   what;

        start = $realtime;
        for (int channel = 1; channel <= 12; channel++)
            reg_write(chan_address(channel, CHAN_CTRL), LINE_HELD);
        for (int channel = 1; channel <= 12; channel++)
            write_traces(channel);
        traced = $realtime;
        wait_pointers('1, start, 1000.0, "start");
        clear_events();

        // J1s built before the trace writes carry zeros
        wait_until(traced + 2.0 * FRAME_US * 1000.0);
        for (int channel = 1; channel <= 12; channel++)
            follower[channel].trace_on = 1;
        judging = 1;
        check_recentre("drop clock running", 0);

        for (int pause = 0; pause < PAUSES; pause++) begin
            what           = $sformatf("pause of %.0f us", PAUSE_US[pause]);
            checked_before = ndf_checked_total();
            judging        = 0;
            for (int channel = 1; channel <= 12; channel++)
                follower[channel].disturb();
            @(add_frame_start);
            wait_us(PHASE_US[pause]);
            drop_running = 0;
            wait_us(PAUSE_US[pause]);
            drop_running = 1;
            resumed = $realtime;

            wait_us(FRAME_US);
            check_recentre(what, 1);
            clear_events();

            // until its NDF the pointer in force may miss the moved J1
            wait_until(resumed + GRACE_FRAMES * FRAME_US * 1000.0);
            judging = 1;
            wait_us(JUDGED_FRAMES * FRAME_US);
            note($sformatf("%s: %0d NDF pointers checked after it", what, ndf_checked_total() - checked_before));
            if (ndf_checked_total() == checked_before)
                fail($sformatf("%s: no pointer with NDF seen on the add bus after the pause", what));
        end

        confirmed = 0;
        for (int channel = 1; channel <= 12; channel++) begin
            confirmed += follower[channel].ndf_confirmed;
            note($sformatf("ch%0d: %0d NDF sent, %0d checked, %0d confirmed by the next B3, %0d VC-3s judged",
                           channel, follower[channel].ndf_sent, follower[channel].ndf_checked,
                           follower[channel].ndf_confirmed, follower[channel].vc3_judged));
        end
        if (ndf_checked_total() == 0)
            fail("no NDF pointer checked in the run");
        if (confirmed == 0)
            fail("no NDF pointer confirmed by the B3 of the VC-3 after it");
    endtask

    // ========================================================================
    // Run: line_release
    // ========================================================================

    // The release write is applied before the 16th bit of the next transfer
    // is sampled, so a read follows it at once. Allowing three line edges for
    // the release synchronizer and one for sampling, the line bit sampled
    // four line clocks after that 16th bit must be mapped.
    localparam int  RELEASES              = 4;
    localparam real HOLD_US [RELEASES]    = '{20.0, 45.0, 70.0, 100.0};
    localparam real WATCH_US              = 40.0;
    localparam int  SYNC_CLOCKS           = 4;
    localparam int  TAIL_BITS             = 256;

    // Follows the collected payload back from its end along the line. first
    // is the earliest line bit matched, and the walk may have matched the
    // zero run of the line that starts there against the zeros sent in
    // LINE_RESET, so the first bit mapped lies in that run or just after it.
    task automatic walk_back(int channel, output longint first, output int matched, output int left,
                             output bit ended);
        bit        stream [$];
        bit [14:0] window;
        int        count;
        longint    base;
        longint    latest;
        longint    line_index;
        int        position;

        stream  = follower[channel].bits;
        count   = stream.size();
        first   = -1;
        matched = 0;
        left    = count;
        ended   = 0;
        if (count < 64)
            return;
        window = 0;
        for (int k = count - 15; k < count; k++)
            window = {window[13:0], stream[k]};
        if (window == 0)
            return;
        base       = (longint'(prbs_index[window]) - channel_phase(channel) + PRBS_PERIOD) % PRBS_PERIOD;
        latest     = line_sent[channel] - 1;
        line_index = latest - ((latest - base) % PRBS_PERIOD + PRBS_PERIOD) % PRBS_PERIOD;
        position   = count - 1;
        while (position >= 0 && line_index >= 0 && stream[position] == line_bit(channel, line_index)) begin
            position--;
            line_index--;
        end
        first   = line_index + 1;
        matched = count - 1 - position;
        left    = position + 1;
        ended   = (position < 0);
    endtask

    task automatic run_line_release(bit e3);
        int        channel;
        bit [31:0] mode;
        bit [31:0] value;
        realtime   start;
        realtime   held;
        realtime   edge16;
        realtime   edge56;
        longint    release_next;
        longint    limit_next;
        longint    first;
        int        matched;
        int        left;
        bit        ended;
        int        ones;
        int        zeros;
        int        tail_ones;
        int        releases_checked;
        string     what;
        string     kind;

        if (!$value$plusargs("channel=%d", channel))
            channel = e3 ? 10 : 5;
        mode = e3 ? CTRL_E3 : 32'h0;
        kind = e3 ? "E3" : "DS3";
        follower[channel].e3       = e3;
        follower[channel].demap_on = 1;
        line_channel = channel;
        line_period  = e3 ? E3_PERIOD : DS3_PERIOD;

        start = $realtime;
        reg_write(chan_address(channel, CHAN_CTRL), mode | CORE_HELD | LINE_HELD);
        reg_write(chan_address(channel, CHAN_CTRL), mode);
        wait_pointers(1 << (channel - 1), start, 1000.0, "start");
        wait_us(2.0 * FRAME_US);
        judging = 1;

        // payload follows the line before any LINE_RESET
        follower[channel].bits.delete();
        follower[channel].collect = 1;
        wait_us(WATCH_US);
        follower[channel].collect = 0;
        walk_back(channel, first, matched, left, ended);
        if (!ended)
            fail($sformatf("ch%0d: add payload follows the line over only its last %0d of %0d bits before LINE_RESET",
                           channel, matched, matched + left));
        else
            note($sformatf("ch%0d: add payload follows line bits %0d to %0d before LINE_RESET", channel, first,
                           first + matched - 1));

        releases_checked = 0;
        for (int round = 0; round < RELEASES; round++) begin
            what = $sformatf("ch%0d %s release %0d after %.0f us", channel, kind, round + 1,
                             HOLD_US[round]);
            follower[channel].bits.delete();
            follower[channel].collect = 1;
            reg_write(chan_address(channel, CHAN_CTRL), mode | LINE_HELD);
            held = $realtime;

            // the one underflow event of the reset is raised by now
            wait_us(HOLD_US[round] - 12.0);
            reg_write(chan_address(channel, CHAN_EVENT), CAPTURE);
            wait_until(held + HOLD_US[round] * 1000.0);

            spi_transfer(0, chan_address(channel, CHAN_CTRL), mode, value, edge16, edge56);
            release_next = taken_after(edge56);
            spi_transfer(1, chan_address(channel, CHAN_CTRL), 0, value, edge16, edge56);
            limit_next = taken_after(edge16) + SYNC_CLOCKS;
            if (value[3:0] != mode[3:0])
                fail($sformatf("%s: CHAN_CTRL reads 0x%x, 0x%x written", what, value[3:0], mode[3:0]));

            wait_us(WATCH_US);
            follower[channel].collect = 0;
            walk_back(channel, first, matched, left, ended);

            ones = 0;
            for (int k = (left > 32) ? left - 32 : 0; k < left; k++)
                ones += follower[channel].bits[k];
            tail_ones = 0;
            for (int k = follower[channel].bits.size() - TAIL_BITS; k < follower[channel].bits.size(); k++)
                if (k >= 0)
                    tail_ones += follower[channel].bits[k];
            zeros = 0;
            while (first >= 0 && zeros < 15 && line_bit(channel, first + zeros) == 0)
                zeros++;
            if (tail_ones == 0)
                fail($sformatf("%s: no line bit mapped within %.0f us after the release, the last %0d payload bits are 0",
                               what, WATCH_US, TAIL_BITS));
            else if (first < 0 || matched < TAIL_BITS)
                fail($sformatf("%s: add payload does not follow the line at its end (%0d of %0d bits)", what,
                               matched, matched + left));
            else if (ended)
                fail($sformatf("%s: add payload carries line bits all through LINE_RESET", what));
            else if (ones != 0)
                fail($sformatf("%s: add payload breaks before line bit %0d, %0d line clocks after the release, with line bits lost",
                               what, first, first - release_next));
            else if (first > limit_next)
                fail($sformatf("%s: first line bit mapped is %0d line clocks after the release, at most %0d expected",
                               what, first - release_next, limit_next - release_next));
            else if (first + zeros < release_next)
                fail($sformatf("%s: line bit sampled %0d line clocks before the release mapped", what,
                               release_next - first - zeros));
            else
                note($sformatf("%s: first line bit mapped is %0d to %0d line clocks after the release (limit %0d), then %0d bits in order",
                               what, first - release_next, first + zeros - release_next, limit_next - release_next,
                               matched));
            releases_checked++;

            reg_read(chan_address(channel, CHAN_EVENT), value);
            if ((value & CAPTURE) != 0)
                fail($sformatf("%s: CHAN_EVENT is 0x%03x, capture event raised after the release", what,
                               value[9:0]));
        end
        if (releases_checked != RELEASES)
            fail($sformatf("only %0d releases checked", releases_checked));
    endtask

    // ========================================================================
    // Runs: line_stop and line_stop_reset
    // ========================================================================

    // The line clock of a running DS3 channel stops STOPS times, for STOP_US
    // each, with no LINE_RESET. While it is stopped the mapper finds no bits,
    // so it sends zeros and raises a capture underflow (CHAN_EVENT bit 8),
    // and no capture overflow (bit 7) may be raised. The bits sampled before
    // the stop in whole bytes must all be sent, in order, with no other bit
    // among them.
    //
    // In line_stop the clock then simply runs again, and the line bits after
    // it must follow those before it, none lost, sent twice or out of order.
    // In line_stop_reset, LINE_RESET is set as the clock runs again and
    // cleared LINE_RESET_US later, so each stop starts from a mapper that was
    // released as the Interface gives, and only the bits up to each stop and
    // those after each release are judged.
    //
    // The add payload is cut at every zero run of GAP_BITS or more: the
    // line's PRBS has no zero run longer than 14 bits, and a stop starves the
    // mapper for several hundred bits. Each piece, which starts and ends
    // with a one, must be a run of consecutive line bits. Before a stop, the
    // line bits after the piece up to the last whole byte sampled must all be
    // zero, since only those can hide among the zeros sent while starved. In
    // line_stop, the line bits between two pieces must all be zero, so that
    // none was lost.
    //
    // The clock runs for RUN_BYTES + r bytes before stop r, so the capture
    // FIFO's write pointer stops at even and odd codes.
    localparam int  STOPS         = 4;
    localparam int  RUN_BYTES     = 101;
    localparam real STOP_US       = 10.0;
    localparam real LINE_RESET_US = 4.0;
    localparam real SETTLE_US     = 20.0;
    localparam real TAIL_US       = 40.0;
    localparam int  GAP_BITS      = 64;

    task automatic run_line_stop(bit reprime);
        int        channel;
        bit [31:0] value;
        realtime   start;
        longint    stop_index [STOPS];
        bit        stream [$];
        int        piece_first [$];
        int        piece_last [$];
        longint    piece_line [$];
        int        zeros;
        int        position;
        int        count;
        bit [14:0] window;
        longint    base;
        longint    latest;
        longint    line_index;
        longint    piece_end;
        int        mismatch;
        int        lost;
        int        stops_judged;
        real       tail_us;

        if (!$value$plusargs("channel=%d", channel))
            channel = 5;
        follower[channel].e3       = 0;
        follower[channel].demap_on = 1;
        line_channel = channel;
        line_period  = DS3_PERIOD;

        start = $realtime;
        reg_write(chan_address(channel, CHAN_CTRL), CORE_HELD | LINE_HELD);
        reg_write(chan_address(channel, CHAN_CTRL), 32'h0);
        wait_pointers(1 << (channel - 1), start, 1000.0, "start");
        wait_us(2.0 * FRAME_US);
        judging = 1;
        reg_write(chan_address(channel, CHAN_EVENT), ALL_EVENTS);

        follower[channel].bits.delete();
        follower[channel].collect = 1;
        for (int round = 0; round < STOPS; round++) begin
            line_hold_at = line_rises + 8 * (RUN_BYTES + round);
            wait (line_held);
            stop_index[round] = taken_index[$];
            wait_us(STOP_US);
            reg_read(chan_address(channel, CHAN_EVENT), value);
            if (value[8] != 1'b1)
                fail($sformatf("ch%0d stop %0d: CHAN_EVENT is 0x%03x, capture underflow (bit 8) not set while the line clock is stopped",
                               channel, round + 1, value[9:0]));
            if (value[7] != 1'b0)
                fail($sformatf("ch%0d stop %0d: CHAN_EVENT is 0x%03x, capture overflow (bit 7) set",
                               channel, round + 1, value[9:0]));
            if (reprime) begin
                reg_write(chan_address(channel, CHAN_CTRL), LINE_HELD);
                line_held = 0;
                wait_us(LINE_RESET_US);
                reg_write(chan_address(channel, CHAN_CTRL), 32'h0);
                wait_us(SETTLE_US);
            end else begin
                line_held = 0;
            end
            reg_write(chan_address(channel, CHAN_EVENT), ALL_EVENTS);
        end
        line_hold_at = -1;
        if (!$value$plusargs("tail_us=%f", tail_us))
            tail_us = TAIL_US;
        wait_us(tail_us);
        follower[channel].collect = 0;
        reg_read(chan_address(channel, CHAN_EVENT), value);
        if (value[7] != 1'b0)
            fail($sformatf("ch%0d: CHAN_EVENT is 0x%03x after the last stop, capture overflow (bit 7) set",
                           channel, value[9:0]));

        // Pieces between zero runs of GAP_BITS or more
        stream = follower[channel].bits;
        count  = stream.size();
        if (verbose)
            for (int k = 0; k < count; k += 100) begin
                string text;
                text = "";
                for (int j = k; j < k + 100 && j < count; j++)
                    text = {text, stream[j] ? "1" : "0"};
                note($sformatf("payload bits from %0d: %s", k, text));
            end
        zeros    = 0;
        position = 0;
        while (position < count && stream[position] == 0)
            position++;
        if (position < count)
            piece_first.push_back(position);
        for (int k = position; k < count; k++) begin
            if (stream[k] == 0) begin
                zeros++;
                continue;
            end
            if (zeros >= GAP_BITS) begin
                piece_last.push_back(k - zeros - 1);
                piece_first.push_back(k);
            end
            zeros = 0;
        end
        if (piece_first.size() > piece_last.size()) begin
            position = count - 1;
            while (stream[position] == 0)
                position--;
            piece_last.push_back(position);
        end
        if (piece_first.size() != STOPS + 1) begin
            fail($sformatf("ch%0d: add payload has %0d pieces between zero runs of %0d bits or more, %0d expected",
                           channel, piece_first.size(), GAP_BITS, STOPS + 1));
            return;
        end

        // Each piece is a run of consecutive line bits
        latest = line_sent[channel] - 1;
        for (int p = 0; p <= STOPS; p++) begin
            if (piece_last[p] - piece_first[p] + 1 < 64) begin
                fail($sformatf("ch%0d: piece %0d of the add payload holds only %0d bits", channel, p,
                               piece_last[p] - piece_first[p] + 1));
                return;
            end
            window = 0;
            for (int k = piece_first[p]; k < piece_first[p] + 15; k++)
                window = {window[13:0], stream[k]};
            base       = (longint'(prbs_index[window]) - 14 - channel_phase(channel) + 2 * PRBS_PERIOD) % PRBS_PERIOD;
            line_index = latest - ((latest - base) % PRBS_PERIOD + PRBS_PERIOD) % PRBS_PERIOD;
            while (line_index + (piece_last[p] - piece_first[p]) > latest)
                line_index -= PRBS_PERIOD;
            mismatch = -1;
            for (int k = piece_first[p]; k <= piece_last[p] && mismatch < 0; k++)
                if (line_index < 0 || stream[k] != line_bit(channel, line_index + (k - piece_first[p])))
                    mismatch = k - piece_first[p];
            if (mismatch >= 0) begin
                fail($sformatf("ch%0d: piece %0d of the add payload (%0d bits) follows the line only over its first %0d bits",
                               channel, p, piece_last[p] - piece_first[p] + 1, mismatch));
                return;
            end
            piece_line.push_back(line_index);
        end

        // Every whole byte before a stop sent, and in line_stop no line bit
        // lost between two pieces
        stops_judged = 0;
        for (int p = 0; p < STOPS; p++) begin
            piece_end = piece_line[p] + (piece_last[p] - piece_first[p]);
            if (piece_end > stop_index[p]) begin
                fail($sformatf("ch%0d stop %0d: piece ends at line bit %0d, after the last bit sampled, %0d",
                               channel, p + 1, piece_end, stop_index[p]));
                continue;
            end
            lost = 0;
            for (longint index = piece_end + 1; index <= stop_index[p] - 7; index++)
                lost += line_bit(channel, index);
            if (lost != 0) begin
                fail($sformatf("ch%0d stop %0d: line bits sent up to %0d, %0d ones sampled in whole bytes before the stop at %0d not sent",
                               channel, p + 1, piece_end, lost, stop_index[p]));
                continue;
            end
            if (!reprime) begin
                if (piece_line[p + 1] <= piece_end) begin
                    fail($sformatf("ch%0d stop %0d: line bits %0d to %0d sent again after the line clock ran again",
                                   channel, p + 1, piece_line[p + 1], piece_end));
                    continue;
                end
                for (longint index = piece_end + 1; index < piece_line[p + 1]; index++)
                    lost += line_bit(channel, index);
                if (lost != 0) begin
                    fail($sformatf("ch%0d stop %0d: line bits %0d to %0d never sent, %0d of them ones",
                                   channel, p + 1, piece_end + 1, piece_line[p + 1] - 1, lost));
                    continue;
                end
            end
            note($sformatf("ch%0d stop %0d: line bits sent up to %0d, last bit sampled %0d, sent again from %0d",
                           channel, p + 1, piece_end, stop_index[p], piece_line[p + 1]));
            stops_judged++;
        end
        if (stops_judged != STOPS)
            fail($sformatf("only %0d of %0d stops judged", stops_judged, STOPS));
    endtask

    // ========================================================================
    // Run: core_reset_short
    // ========================================================================

    // CORE_RESET is set after a channel's H1 and cleared before its next H1.
    // From that next H1 the TU-3 must be TU-AIS until a pointer goes out
    // with NDF, and that pointer must point at a J1, which the follower
    // checks together with the B3 of the VC-3 after it. Start times are
    // given from the C1 copy, which the channel's H1 follows by at most 35
    // bus cycles, and a hold of 0 clears the bit in the transfer right after
    // the one that set it.
    //
    // The drop source starts SOURCE_DELAY_US after rst_n, so the add frame
    // lags the 8 kHz frame and every transmit store starts at a J1 in rows
    // 2 to 8 (offsets near 300). Each reset ends before the next 8 kHz
    // frame, so the store starts again at its J1 ahead of the next H1 and
    // the pointer generator finds it active at every H1.
    localparam real SOURCE_DELAY_US               = 58.5;
    localparam int  SHORT_RESETS                  = 4;
    localparam int  SHORT_CHANNEL  [SHORT_RESETS] = '{11, 4, 7, 9};
    localparam real SHORT_START_US [SHORT_RESETS] = '{3.0, 1.0, 12.0, 20.0};
    localparam real SHORT_HOLD_US  [SHORT_RESETS] = '{19.6, 0.0, 30.0, 8.0};
    localparam int  SHORT_FRAMES                  = 4;
    localparam real H1_MARGIN_US                  = 2.0;

    task automatic run_core_reset_short();
        bit [12:1] channels;
        bit [31:0] ignored;
        realtime   start;
        realtime   traced;
        realtime   frame_start;
        realtime   set_at;
        realtime   release_at;
        realtime   edge16;
        int        channel;
        int        first;
        int        found;
        bit        rejected;
        int        ais_frames;
        int        checked_before;
        int        confirmed_before;
        byte       h1;
        byte       h2;
        bit [9:0]  value;
        string     what;

        channels = 0;
        for (int round = 0; round < SHORT_RESETS; round++)
            channels[SHORT_CHANNEL[round]] = 1;

        // Traces first, so that every J1 sent carries a trace byte
        for (int candidate = 1; candidate <= 12; candidate++)
            if (channels[candidate])
                write_traces(candidate);
        traced = $realtime;
        start  = $realtime;
        for (int candidate = 1; candidate <= 12; candidate++)
            if (channels[candidate])
                reg_write(chan_address(candidate, CHAN_CTRL), LINE_HELD);
        wait_pointers(channels, start, 1000.0, "start");
        wait_until(traced + 2.0 * FRAME_US * 1000.0);
        for (int candidate = 1; candidate <= 12; candidate++)
            follower[candidate].trace_on = channels[candidate];
        judging = 1;

        for (int round = 0; round < SHORT_RESETS; round++) begin
            channel = SHORT_CHANNEL[round];

            // Reset between two H1s. The bytes up to the next H1 are free.
            @(add_frame_start);
            frame_start = $realtime;
            wait_us(SHORT_START_US[round]);
            follower[channel].quiet = 1;
            follower[channel].disturb();
            what = $sformatf("ch%0d (pointer %0d)", channel, follower[channel].pointer);
            spi_transfer(0, chan_address(channel, CHAN_CTRL), CORE_HELD | LINE_HELD, ignored, edge16, set_at);
            wait_us(SHORT_HOLD_US[round]);
            spi_transfer(0, chan_address(channel, CHAN_CTRL), LINE_HELD, ignored, edge16, release_at);
            what = $sformatf("%s CORE_RESET from %.1f to %.1f us", what, set_at / 1000.0, release_at / 1000.0);
            note($sformatf("%s, %.1f us after the C1 copy and %.1f us long", what, (set_at - frame_start) / 1000.0,
                           (release_at - set_at) / 1000.0));
            if (release_at > frame_start + (FRAME_US - H1_MARGIN_US) * 1000.0) begin
                fail($sformatf("%s: released less than %.0f us ahead of the next H1", what, H1_MARGIN_US));
                continue;
            end

            // Frames from the next H1 on. Its rows 0 and 1 are TU-AIS or
            // belong to the window before the reset, so judging starts at H3.
            @(add_frame_start);
            wait (add_row == 2);
            follower[channel].quiet = 0;
            checked_before   = follower[channel].ndf_checked;
            confirmed_before = follower[channel].ndf_confirmed;
            wait_us((SHORT_FRAMES + 2) * FRAME_US);

            first = follower[channel].time_log.size();
            while (first > 0 && follower[channel].time_log[first - 1] > set_at)
                first--;
            found      = -1;
            rejected   = 0;
            ais_frames = 0;
            for (int frame = first; frame < follower[channel].time_log.size() && frame < first + SHORT_FRAMES;
                 frame++) begin
                h1    = follower[channel].h1_log[frame];
                h2    = follower[channel].h2_log[frame];
                value = {h1[1:0], h2};
                if (h1 == 8'hff && h2 == 8'hff) begin
                    ais_frames++;
                    continue;
                end
                if (h1[7:2] == 6'b100110 && value <= 764) begin
                    found = frame;
                    break;
                end
                fail($sformatf("%s: H1 0x%02x, H2 0x%02x in frame %0d after it carry no TU-AIS and no NDF (pointer %0d, NDF %04b)",
                               what, h1, h2, frame - first + 1, value, h1[7:4]));
                rejected = 1;
                break;
            end

            if (found < 0) begin
                if (!rejected)
                    fail($sformatf("%s: no pointer with NDF in the %0d frames after it (%0d TU-AIS)", what,
                                   SHORT_FRAMES, ais_frames));
            end else begin
                value = {follower[channel].h1_log[found][1:0], follower[channel].h2_log[found]};
                note($sformatf("%s: %0d TU-AIS frames, then NDF to offset %0d", what, ais_frames, value));
                if (follower[channel].ndf_checked == checked_before)
                    fail($sformatf("%s: NDF to offset %0d not checked against a J1", what, value));
                else if (follower[channel].ndf_confirmed == confirmed_before)
                    fail($sformatf("%s: NDF to offset %0d not confirmed by the B3 of the VC-3 after it", what, value));
            end
        end
    endtask

    // ========================================================================
    // Sequencer
    // ========================================================================

    string test_name;

    initial begin : sequencer
        if (!$value$plusargs("test=%s", test_name))
            test_name = "store_pause";
        verbose = $test$plusargs("verbose");

        fork
            begin
                wait_us(8000.0);
                fail($sformatf("watchdog: run %s not finished after 8 ms", test_name));
                fail_summary();
                $display("BENCH FAIL (%0d errors)", error_count);
                $finish;
            end
        join_none

        #1.0;
        reset_chip();
        if (test_name == "core_reset_short")
            wait_us(SOURCE_DELAY_US);
        source_on = 1;
        case (test_name)
            "store_pause":      run_store_pause();
            "line_release_ds3": run_line_release(0);
            "line_release_e3":  run_line_release(1);
            "line_stop":        run_line_stop(0);
            "line_stop_reset":  run_line_stop(1);
            "core_reset_short": run_core_reset_short();
            default:            fail($sformatf("unknown test %s", test_name));
        endcase

        note($sformatf("run %s ended at %.1f us", test_name, $realtime / 1000.0));
        fail_summary();
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", error_count);
        $finish;
    end

endmodule
