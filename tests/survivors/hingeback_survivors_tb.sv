// ----------------------------------------------------------------------------
// hingeback_survivors_tb.sv
// Chip testbench for the revision's gated bank survivors
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module hingeback_survivors_tb;

    import hb_tb_formats_pkg::*;

    // ========================================================================
    // Register map
    // ========================================================================

    localparam int        ADDR_GLOBAL_CTRL = 'h0002;

    localparam int        CHAN_CTRL        = 0;
    localparam int        CHAN_EVENT       = 2;
    localparam int        TX_POINTER       = 4;

    localparam bit [31:0] LINE_HELD        = 32'h4;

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

    // Power-on reset with test_mode high, as in the chip testbench, so that
    // every asynchronous reset sees an edge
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

    // ========================================================================
    // Drop bus source
    // ========================================================================

    // Every TU-3 carries a DS3 C-3 at the nominal rate, filled from the
    // channel's PRBS-15 phase. The S bit carries data in rows 2, 5 and 8,
    // which gives 5592 data bits per VC-3. The first frames after a reset
    // send the pointer with NDF, so that it is taken at once.
    bit     source_on                = 0;
    int     ndf_until                = 2;
    int     drop_row                 = 0;
    int     drop_column              = 0;
    int     drop_frames              = 0;
    longint bus_cycle                = 0;
    int     tu3_pointer  [1:12];
    int     pointer_next [1:12];
    int     vc3_index    [1:12]      = '{default: -1};
    longint data_sent    [1:12]      = '{default: 0};
    byte    vc3_parity   [1:12]      = '{default: 0};
    byte    vc3_b3       [1:12]      = '{default: 0};

    // a pointer of its own for each channel and round, taking effect at the
    // next frame
    function automatic void choose_pointers(int round);
        for (int channel = 1; channel <= 12; channel++)
            pointer_next[channel] = (85 * ((channel + 2 * round) % 9) + 24 + 3 * channel + 19 * round) % VC3_BYTES;
    endfunction

    initial begin
        choose_pointers(0);
        tu3_pointer = pointer_next;
    end

    function automatic bit next_data_bit(int channel);
        bit value;
        value = line_bit(channel, data_sent[channel]);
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

    // TU-3 byte at a payload offset, which starts a VC-3 at the pointer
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

    // STM-4 byte at the current position with AU-4 pointer 522, so every
    // VC-4 starts at row 0 just after the section overhead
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
    // Receive outputs
    // ========================================================================

    // A checker follows its channel's data bits in the PRBS. A wrong stretch
    // is judged 64 bits after it starts: bits 17 to 64 matching in place mean
    // that bits were changed with the stream otherwise intact, anything else
    // is a slip, after which the checker hunts again. A store re-centre gives
    // a slip, and the demapper stays misframed up to the next J1, which can
    // look like changed bits. So a stream is trusted only after 2000 bits in
    // place, more than three C-3 rows, and only a trusted stream may fail.
    localparam int HUNT        = 0;
    localparam int CONFIRM     = 1;
    localparam int LOCKED      = 2;
    localparam int CHANGE_SPAN = 16;
    localparam int JUDGE_SPAN  = 64;
    localparam int TRUST_BITS  = 2000;

    class stream_check;
        int        channel;
        int        state;
        bit [14:0] window;
        int        filled;
        int        position;
        int        confirmed;
        longint    clean;
        int        stretch;
        int        changed;
        bit        late_miss;
        longint    slips;
        longint    changes;
        realtime   stretch_time;

        function new(int channel);
            this.channel = channel;
            state        = HUNT;
        endfunction

        function bit trusted();
            return state == LOCKED && clean >= TRUST_BITS;
        endfunction

        function void hunt();
            if (filled >= 15 && window != 0) begin
                position  = prbs_index[window];
                confirmed = 0;
                state     = CONFIRM;
            end else begin
                state = HUNT;
            end
        endfunction

        function void push(bit value);
            bit expected;
            window = {window[13:0], value};
            if (filled < 15)
                filled++;
            if (state == HUNT) begin
                hunt();
                return;
            end

            position = (position + 1) % PRBS_PERIOD;
            expected = prbs_bits[position];
            if (state == CONFIRM) begin
                if (value != expected)
                    hunt();
                else if (++confirmed == 32) begin
                    state   = LOCKED;
                    clean   = 0;
                    stretch = 0;
                end
                return;
            end

            // wrong stretch under way
            if (stretch > 0) begin
                stretch++;
                if (value != expected) begin
                    if (stretch <= CHANGE_SPAN)
                        changed++;
                    else
                        late_miss = 1;
                end
                if (late_miss) begin
                    slips++;
                    stretch = 0;
                    hunt();
                    return;
                end
                if (stretch == JUDGE_SPAN) begin
                    if (clean >= TRUST_BITS) begin
                        changes++;
                        fail($sformatf("rx_data_%0d: %0d bits changed within %0d bits at %.3f us, with no slip",
                                       channel, changed, CHANGE_SPAN, stretch_time / 1.0e3));
                    end
                    stretch = 0;
                    clean   = clean + JUDGE_SPAN - CHANGE_SPAN;
                end
                return;
            end

            if (value == expected) begin
                clean++;
                return;
            end
            stretch      = 1;
            changed      = 1;
            late_miss    = 0;
            stretch_time = $realtime;
        endfunction
    endclass

    stream_check rx_check [1:12];

    initial begin
        prbs_setup();
        c3_setup();
        for (int channel = 1; channel <= 12; channel++)
            rx_check[channel] = new(channel);
    end

    for (genvar channel = 1; channel <= 12; channel++) begin : receive
        always @(posedge rx_clk[channel])
            rx_check[channel].push(rx_data[channel]);
    end

    // ========================================================================
    // Add bus pointers
    // ========================================================================

    // The add frame follows the drop frame by exactly five bus cycles, so
    // each add byte is placed from the drop position five cycles before.
    localparam int ADD_LATENCY = 5;

    int      add_row       [ADD_LATENCY];
    int      add_column    [ADD_LATENCY];
    bit      add_placed    [ADD_LATENCY];
    byte     add_h1        [1:12];
    int      add_pointer   [1:12]      = '{default: -1};
    realtime add_ndf_time  [1:12]      = '{default: 0.0};

    task automatic add_sample(int row, int column);
        int       channel;
        int       tug3_column;
        bit [9:0] value;
        if (frame_role(column, channel, tug3_column) != ROLE_TU3 || tug3_column != 0)
            return;
        if (row == 0) begin
            add_h1[channel] = add_data;
            if (add_data[7:4] == 4'b1001)
                add_ndf_time[channel] = $realtime;
        end
        if (row != 1)
            return;
        value = {add_h1[channel][1:0], add_data};
        if (add_h1[channel] == 8'hff && add_data == 8'hff)
            add_pointer[channel] = -1;
        else if (add_h1[channel][7:4] == 4'b1001)
            add_pointer[channel] = value;
        else if (add_pointer[channel] >= 0 && (value ^ add_pointer[channel]) == I_BITS)
            add_pointer[channel] = (add_pointer[channel] + 1) % VC3_BYTES;
        else if (add_pointer[channel] >= 0 && (value ^ add_pointer[channel]) == D_BITS)
            add_pointer[channel] = (add_pointer[channel] + VC3_BYTES - 1) % VC3_BYTES;
        else if (value != add_pointer[channel])
            add_pointer[channel] = -1;
    endtask

    // ========================================================================
    // Bus
    // ========================================================================

    always @(negedge drop_clk) begin : bus
        int  slot;
        byte data;
        bit  pl;
        bit  mark;

        bus_cycle++;
        slot = int'(bus_cycle % ADD_LATENCY);
        if (add_placed[slot])
            add_sample(add_row[slot], add_column[slot]);
        add_placed[slot] = source_on;
        add_row[slot]    = drop_row;
        add_column[slot] = drop_column;

        if (source_on) begin
            if (drop_row == 0 && drop_column == 0)
                tu3_pointer = pointer_next;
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
        frame  = {read, address[14:0], 8'h00, value};
        result = 0;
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

    task automatic wait_us(real time_us);
        #(time_us * 1000.0);
    endtask

    task automatic reset_chip();
        rst_n = 0;
        #200.0;
        rst_n = 1;
        #50.0;
    endtask

    task automatic release_cores();
        for (int channel = 1; channel <= 12; channel++)
            reg_write(chan_address(channel, CHAN_CTRL), LINE_HELD);
    endtask

    // ========================================================================
    // Run: tx_pointer
    // ========================================================================

    // The pointer generator resets its pointers to 0, and a channel's
    // pointer changes again only at the H1 that sends its first pointer with
    // NDF. So TX_POINTER must read 0 after a reset of the bus domain, in any
    // read that ends before that H1 has reached the add bus.
    bit [9:0] tx_before [1:12];

    task automatic wait_add_pointers(real limit_us, string what);
        realtime start;
        bit      done;
        start = $realtime;
        done  = 0;
        while (!done && $realtime - start < limit_us * 1000.0) begin
            wait_us(5.0);
            done = 1;
            for (int channel = 1; channel <= 12; channel++)
                if (add_pointer[channel] < 0 || add_ndf_time[channel] < start)
                    done = 0;
        end
        if (!done)
            fail($sformatf("%s: not every channel sent a pointer with NDF within %.0f us", what, limit_us));
    endtask

    task automatic read_pointers_before(string what);
        bit [31:0] value;
        for (int channel = 1; channel <= 12; channel++) begin
            reg_read(chan_address(channel, TX_POINTER), value);
            tx_before[channel] = value[9:0];
            if (value[9:0] != add_pointer[channel])
                fail($sformatf("%s: TX_POINTER of channel %0d is %0d, the add bus carries %0d",
                               what, channel, value[9:0], add_pointer[channel]));
        end
    endtask

    task automatic check_pointers_cleared(realtime reset_time, int least, string what);
        bit [31:0] value;
        int        judged;
        judged = 0;
        for (int channel = 1; channel <= 12; channel++) begin
            reg_read(chan_address(channel, TX_POINTER), value);
            if (add_ndf_time[channel] > reset_time)
                continue;
            if (tx_before[channel] != 0)
                judged++;
            if (value[9:0] != 0)
                fail($sformatf("%s: TX_POINTER of channel %0d reads %0d before its first pointer went out, 0 expected",
                               what, channel, value[9:0]));
        end
        note($sformatf("%s: %0d channels judged with a nonzero pointer before the reset", what, judged));
        if (judged < least)
            fail($sformatf("%s: only %0d channels judged, at least %0d needed", what, judged, least));
    endtask

    task automatic run_tx_pointer();
        realtime reset_time;

        release_cores();
        wait_add_pointers(400.0, "start");
        read_pointers_before("start");

        // BUS_RESET alone. The register copies keep the old pointers during the
        // reset and are refreshed from the generator within about 1 us of the
        // release.
        reg_write(ADDR_GLOBAL_CTRL, 32'h1);
        wait_us(2.0);
        reg_write(ADDR_GLOBAL_CTRL, 32'h0);
        reset_time = $realtime;
        wait_us(3.0);
        check_pointers_cleared(reset_time, 6, "after BUS_RESET");

        // rst_n in mid-traffic leaves every channel held by CORE_RESET
        wait_add_pointers(400.0, "after BUS_RESET");
        read_pointers_before("after BUS_RESET");
        reset_chip();
        reset_time = $realtime;
        wait_us(3.0);
        check_pointers_cleared(reset_time, 10, "after rst_n");
    endtask

    // ========================================================================
    // Run: rx_edge
    // ========================================================================

    // A stopped drop clock drains every receive store by about 6.1 bytes a
    // microsecond, and the fill stays where the pause left it, because the
    // desynchronizer corrects it only by parts per million. The first pause
    // takes the fills from about 62 to about 13 bytes, then steps of one
    // byte each hold for two bus rows, so that every store meets the end of
    // its written data at the row gaps until it runs empty and re-centres.
    // Each round restarts the stores with BUS_RESET and moves the TU-3
    // pointers, which moves the C-3 rows against the bus row gaps.
    localparam int  EDGE_ROUNDS = 4;
    localparam int  EDGE_STEPS  = 24;
    localparam real FIRST_US    = 8.0;
    localparam real SHIFT_US    = 0.05;
    localparam real STEP_US     = 0.16;
    localparam real WATCH_US    = 28.0;

    task automatic wait_trusted(real limit_us, string what);
        realtime start;
        bit      done;
        start = $realtime;
        done  = 0;
        while (!done && $realtime - start < limit_us * 1000.0) begin
            wait_us(5.0);
            done = 1;
            for (int channel = 1; channel <= 12; channel++)
                if (!rx_check[channel].trusted())
                    done = 0;
        end
        if (!done)
            fail($sformatf("%s: not every receive output follows its stream after %.0f us", what, limit_us));
    endtask

    task automatic pause_drop(real time_us);
        drop_running = 0;
        wait_us(time_us);
        drop_running = 1;
    endtask

    task automatic run_rx_edge();
        bit [31:0] value;
        longint    slips [1:12];
        int        step;
        bit        emptied;

        release_cores();
        for (int round = 0; round < EDGE_ROUNDS; round++) begin
            if (round > 0) begin
                reg_write(ADDR_GLOBAL_CTRL, 32'h1);
                choose_pointers(round);
                ndf_until = drop_frames + 3;
                reg_write(ADDR_GLOBAL_CTRL, 32'h0);
            end
            wait_trusted(500.0, $sformatf("round %0d", round));
            for (int channel = 1; channel <= 12; channel++)
                slips[channel] = rx_check[channel].slips;

            // steps until every store has run empty
            pause_drop(FIRST_US + SHIFT_US * round);
            wait_us(WATCH_US);
            step    = 0;
            emptied = 0;
            while (!emptied && step < EDGE_STEPS) begin
                pause_drop(STEP_US);
                wait_us(WATCH_US);
                step++;
                emptied = 1;
                for (int channel = 1; channel <= 12; channel++)
                    if (rx_check[channel].slips == slips[channel])
                        emptied = 0;
            end
            for (int channel = 1; channel <= 12; channel++)
                if (rx_check[channel].slips == slips[channel])
                    fail($sformatf("round %0d: the receive store of channel %0d never ran empty", round, channel));
            note($sformatf("round %0d: every store ran empty after %0d steps", round, step));
        end

        // the slips came from store re-centres
        for (int channel = 1; channel <= 12; channel++) begin
            reg_read(chan_address(channel, CHAN_EVENT), value);
            if (!value[5])
                fail($sformatf("CHAN_EVENT of channel %0d is 0x%03x, with no receive re-centre", channel, value));
        end
        for (int channel = 1; channel <= 12; channel++)
            note($sformatf("rx_data_%0d: %0d slips, %0d changes without a slip", channel,
                           rx_check[channel].slips, rx_check[channel].changes));
    endtask

    // ========================================================================
    // Sequencer
    // ========================================================================

    string test_name;

    initial begin : sequencer
        if (!$value$plusargs("test=%s", test_name))
            test_name = "tx_pointer";

        fork
            begin
                wait_us(5000.0);
                $display("ERROR watchdog: run %s not finished, %0d errors before", test_name, error_count);
                fail_summary();
                $display("BENCH FAIL");
                $finish;
            end
        join_none

        #1.0;
        reset_chip();
        source_on = 1;
        case (test_name)
            "tx_pointer": run_tx_pointer();
            "rx_edge":    run_rx_edge();
            default:      fail($sformatf("unknown test %s", test_name));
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
