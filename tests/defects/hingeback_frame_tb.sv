// ----------------------------------------------------------------------------
// hingeback_frame_tb.sv
// Chip testbench for framing and NDF pointers after resets
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module hingeback_frame_tb;

    import hb_tb_formats_pkg::*;

    // ========================================================================
    // Register map
    // ========================================================================

    localparam int        ADDR_GLOBAL_CTRL   = 'h0002;
    localparam int        ADDR_GLOBAL_STATUS = 'h0003;
    localparam int        ADDR_MEMORY        = 'h1000;

    localparam int        CHAN_CTRL          = 0;
    localparam int        CHAN_STATUS        = 1;
    localparam int        CHAN_EVENT         = 2;
    localparam int        TRACE_WORD         = 4;
    localparam int        NDF_WORD           = 11;

    localparam bit [31:0] BUS_RESET          = 32'h1;
    localparam bit [31:0] BUS_READY          = 32'h2;
    localparam bit [31:0] LINE_HELD          = 32'h4;
    localparam bit [31:0] EVENTS_ALL         = 32'h3ff;
    localparam bit [31:0] EVENTS_BAD         = 32'h01b;
    localparam bit [31:0] EVENT_NDF          = 32'h004;

    function automatic int chan_address(int channel, int offset);
        return 'h10 + 16 * (channel - 1) + offset;
    endfunction

    function automatic int ndf_address(int channel);
        return ADDR_MEMORY + 16 * (channel - 1) + NDF_WORD;
    endfunction

    function automatic int trace_address(int channel, int word);
        return ADDR_MEMORY + 16 * (channel - 1) + TRACE_WORD + word;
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

    // Power-on reset falls while test_mode is high, so that every
    // asynchronous reset in the chip sees an edge. The runs release it.
    initial begin
        #0.5 rst_n = 0;
        #0.3 test_mode = 0;
        spi_csn = 1;
    end

    // ========================================================================
    // Clocks
    // ========================================================================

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

    // ========================================================================
    // Drop bus source
    // ========================================================================

    localparam int  VC4_COLUMNS  = 261;
    localparam int  VC4_BYTES    = 9 * VC4_COLUMNS;
    localparam real DRIVE_DELAY  = 3.0;

    int      au4_pointer  [4]     = '{522, 522, 522, 522};
    int      tu3_pointer  [1:12];
    bit      ndf_armed    [4]     = '{default: 0};
    bit      ndf_frame    [4]     = '{default: 0};
    bit      j1_seen      [4]     = '{default: 0};
    realtime first_j1     [4]     = '{default: 0.0};
    int      drop_row             = 0;
    int      drop_column          = 0;
    realtime c1_time              = 0.0;
    event    c1_sent;

    function automatic int tu3_choice(int round, int channel);
        return (50 + 37 * channel + 97 * round) % VC3_BYTES;
    endfunction

    function automatic byte vc3_byte(int channel, int index);
        int row;
        int column;
        row    = index / 85;
        column = index % 85;
        if (column == 0)
            case (row)
                0:       return byte'(8'h80 | channel);
                2:       return 8'h04;
                default: return 8'h00;
            endcase
        return byte'(index * 37 + channel * 91 + (index >> 4));
    endfunction

    function automatic byte tu3_byte(int vc4, int channel, int row, int tug3_column);
        bit [9:0] pointer;
        bit [3:0] flag;
        int       offset;
        pointer = tu3_pointer[channel];
        flag    = ndf_frame[vc4] ? 4'b1001 : 4'b0110;
        if (tug3_column == 0)
            case (row)
                0:       return {flag, 2'b10, pointer[9:8]};
                1:       return pointer[7:0];
                default: return 8'h00;
            endcase
        offset = (row >= 2) ? (row - 2) * 85 + tug3_column - 1 : 595 + row * 85 + tug3_column - 1;
        return vc3_byte(channel, (offset - pointer + VC3_BYTES) % VC3_BYTES);
    endfunction

    // Section overhead and AU-4 pointers
    function automatic byte overhead_byte(int row, int column);
        int       stm1_column;
        bit [9:0] pointer;
        stm1_column = column / 4;
        pointer     = au4_pointer[column % 4];
        if (row == 0)
            case (stm1_column)
                0, 1, 2: return 8'hf6;
                3, 4, 5: return 8'h28;
                6:       return (column == 24) ? 8'h01 : 8'h00;
                default: return 8'h00;
            endcase
        if (row == 3)
            case (stm1_column)
                0:       return {6'b011010, pointer[9:8]};
                1, 2:    return 8'h9b;
                3:       return pointer[7:0];
                4, 5:    return 8'hff;
                default: return 8'h00;
            endcase
        return 8'h00;
    endfunction

    // The payload area of each AU-4 starts at row 3 just after H3, and the
    // VC-4 J1 sits 3 x pointer bytes into it.
    task automatic drop_byte(output byte data, output bit pl, output bit mark);
        int vc4;
        int index;
        int vc4_row;
        int vc4_column;
        vc4  = drop_column % 4;
        data = 0;
        pl   = 0;
        mark = 0;
        if (drop_column / 4 < 9) begin
            data = overhead_byte(drop_row, drop_column);
            mark = (drop_row == 0 && drop_column == 24);
            return;
        end

        pl    = 1;
        index = ((drop_row + 6) % 9) * VC4_COLUMNS + drop_column / 4 - 9;
        index = (index - 3 * au4_pointer[vc4] + VC4_BYTES) % VC4_BYTES;
        vc4_row    = index / VC4_COLUMNS;
        vc4_column = index % VC4_COLUMNS;
        if (index == 0) begin
            mark           = 1;
            ndf_frame[vc4] = ndf_armed[vc4];
            if (ndf_armed[vc4]) begin
                ndf_armed[vc4] = 0;
                j1_seen[vc4]   = 1;
                first_j1[vc4]  = $realtime;
            end
        end

        if (vc4_column == 0)
            case (vc4_row)
                0:       data = 8'h2a;
                2:       data = 8'h12;
                default: data = 8'h00;
            endcase
        else if (vc4_column >= 3)
            data = tu3_byte(vc4, 3 * vc4 + (vc4_column - 3) % 3 + 1, vc4_row, (vc4_column - 3) / 3);
    endtask

    always @(posedge drop_clk) begin : bus
        byte data;
        bit  pl;
        bit  mark;
        #(DRIVE_DELAY);
        drop_byte(data, pl, mark);
        drop_data = data;
        drop_pl   = pl;
        drop_c1j1 = mark;
        drop_par  = odd_parity(data);
        if (mark && !pl) begin
            c1_time = $realtime;
            -> c1_sent;
        end
        if (++drop_column == FRAME_COLUMNS) begin
            drop_column = 0;
            drop_row    = (drop_row + 1) % 9;
        end
    end

    // ========================================================================
    // SPI host, mode 0
    // ========================================================================

    localparam real SPI_HALF = 50.0;

    realtime spi_start = 0.0;

    task automatic spi_transfer(input bit read, input int address, input bit [31:0] value,
                                output bit [31:0] result);
        bit [55:0] frame;
        frame     = {read, address[14:0], 8'h00, value};
        result    = 0;
        spi_start = $realtime;
        spi_csn   = 0;
        spi_mosi  = frame[55];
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

    // A read returns a value taken between its 16th and 24th rising edges
    task automatic status_read(int channel, output bit [31:0] value, output realtime early,
                               output realtime late);
        reg_read(chan_address(channel, CHAN_STATUS), value);
        early = spi_start + 16.0 * 2.0 * SPI_HALF;
        late  = spi_start + 24.0 * 2.0 * SPI_HALF;
    endtask

    // ========================================================================
    // Round set-up
    // ========================================================================

    // Every VC-4 J1 lies in rows 3 to 8 of the bus frame. The sets for rst_n
    // keep it in rows 6 to 8, so that every channel is read once in LOP
    // before its first NORM.
    localparam int AU4_SETS [4][4] = '{
        '{ 60, 300, 420, 180},
        '{  0,  87, 174, 261},
        '{480, 350, 200,  10},
        '{400,  20, 240, 460}
    };

    localparam int AU4_LATE [4][4] = '{
        '{300, 480, 261, 400},
        '{521, 270, 350, 440},
        '{333, 333, 333, 333},
        '{460, 380, 500, 290}
    };

    int checks = 0;

    function automatic void choose_pointers(int round, bit late);
        for (int vc4 = 0; vc4 < 4; vc4++)
            au4_pointer[vc4] = late ? AU4_LATE[round % 4][vc4] : AU4_SETS[round % 4][vc4];
        for (int channel = 1; channel <= 12; channel++)
            tu3_pointer[channel] = tu3_choice(round, channel);
    endfunction

    function automatic void arm_ndf();
        for (int vc4 = 0; vc4 < 4; vc4++) begin
            ndf_armed[vc4] = 1;
            j1_seen[vc4]   = 0;
        end
    endfunction

    // Bus cycle offset cycles after a C1 mark, at least lead from now
    task automatic next_release(int offset, real lead, output realtime release_time);
        if (c1_time == 0.0)
            @(c1_sent);
        release_time = c1_time + offset * drop_period;
        while (release_time < $realtime + lead)
            release_time += FRAME_BYTES * drop_period;
    endtask

    // ========================================================================
    // Checks after a release
    // ========================================================================

    // J1 marks ahead of the first C1 mark after a reset are ignored, so a
    // VC-4 may align only at its J1 mark a frame after the first one. The
    // NDF sent in the first frame is then missed, and the pointer is taken
    // as the third equal new pointer, three frames later. The receive
    // pointer field can trail TU_LOP by up to one frame, because the bus
    // domain reports to the core domain once a frame. So a NORM read may
    // still show the value the field held outside NORM for one frame, and
    // the deadline for the right pointer is five frames after the first J1.
    localparam real SETTLE_US   = 150.0;
    localparam real DEADLINE_US = 625.0;
    localparam real WATCH_US    = 800.0;

    int field_before [1:12];

    task automatic snapshot_fields(string what);
        bit [31:0] value;
        realtime   early;
        realtime   late;
        for (int channel = 1; channel <= 12; channel++) begin
            status_read(channel, value, early, late);
            field_before[channel] = value[25:16];
            checks++;
            if (!value[1])
                fail($sformatf("%s: channel %0d reads CHAN_STATUS 0x%08x in reset, TU_LOP 1 expected",
                               what, channel, value));
        end
    endtask

    task automatic watch_channels(realtime release_time, string what);
        bit [31:0] value;
        bit [31:0] again;
        realtime   early;
        realtime   late;
        realtime   again_early;
        realtime   again_late;
        realtime   norm_since [1:12];
        int        vc4;
        int        expected;
        int        pointer;
        bit        norm;
        bit        right_seen [1:12];
        bit        judged     [1:12];

        right_seen = '{default: 0};
        judged     = '{default: 0};
        norm_since = '{default: 0.0};
        while ($realtime < release_time + WATCH_US * 1000.0 && !judged.and())
            for (int channel = 1; channel <= 12; channel++) begin
                vc4      = (channel - 1) / 3;
                expected = tu3_pointer[channel];
                status_read(channel, value, early, late);
                norm     = (value[1:0] == 2'b00);
                pointer  = value[25:16];
                checks++;

                if (!j1_seen[vc4] || late < first_j1[vc4]) begin
                    if (!value[1])
                        fail($sformatf("%s: channel %0d reads CHAN_STATUS 0x%08x before the first J1 mark of VC-4 %0d, TU_LOP 1 expected",
                                       what, channel, value, vc4 + 1));
                    else
                        field_before[channel] = pointer;
                    continue;
                end

                if (!norm) begin
                    norm_since[channel]   = 0.0;
                    field_before[channel] = pointer;
                end else begin
                    if (norm_since[channel] == 0.0)
                        norm_since[channel] = late;
                    if (pointer == expected)
                        right_seen[channel] = 1;
                    else if (early > norm_since[channel] + SETTLE_US * 1000.0)
                        fail($sformatf("%s: channel %0d in NORM with pointer %0d for more than a frame, its TU-3 sent only %0d",
                                       what, channel, pointer, expected));
                    else if (pointer != field_before[channel]) begin
                        // an old and a new field can meet in one read
                        status_read(channel, again, again_early, again_late);
                        if (again[1:0] == 2'b00 && again[25:16] != expected && again[25:16] != field_before[channel])
                            fail($sformatf("%s: channel %0d in NORM with pointer %0d, its TU-3 sent only %0d",
                                           what, channel, again[25:16], expected));
                    end
                end

                if (early <= first_j1[vc4] + DEADLINE_US * 1000.0)
                    continue;
                judged[channel] = 1;
                if (!(norm && pointer == expected))
                    fail($sformatf("%s: channel %0d reads CHAN_STATUS 0x%08x %.0f us after the first J1 mark of VC-4 %0d, NORM with pointer %0d expected",
                                   what, channel, value, (early - first_j1[vc4]) / 1000.0, vc4 + 1, expected));
            end

        for (int channel = 1; channel <= 12; channel++) begin
            checks++;
            if (!right_seen[channel])
                fail($sformatf("%s: channel %0d never read NORM with pointer %0d",
                               what, channel, tu3_pointer[channel]));
            else if (!judged[channel])
                fail($sformatf("%s: channel %0d not read after its deadline", what, channel));
        end
    endtask

    // Each far end sent exactly one NDF after the release and never changed
    // its pointer after it.
    task automatic check_counts(string what);
        bit [31:0] value;
        for (int channel = 1; channel <= 12; channel++) begin
            reg_read(ndf_address(channel), value);
            checks++;
            if (value != 1)
                fail($sformatf("%s: channel %0d counted %0d NDF events, 1 expected", what, channel, value));
            reg_read(chan_address(channel, CHAN_EVENT), value);
            checks++;
            if ((value & EVENTS_BAD) != 0 || (value & EVENT_NDF) == 0)
                fail($sformatf("%s: channel %0d has CHAN_EVENT 0x%03x, NDF alone expected of bits 4:0",
                               what, channel, value));
        end
    endtask

    function automatic void round_note(string what, realtime release_time, int errors_before);
        note($sformatf("%s: J1 marks at %.1f, %.1f, %.1f and %.1f us after the release, %0d errors in the round",
                       what, (first_j1[0] - release_time) / 1000.0, (first_j1[1] - release_time) / 1000.0,
                       (first_j1[2] - release_time) / 1000.0, (first_j1[3] - release_time) / 1000.0,
                       error_count - errors_before));
    endfunction

    // ========================================================================
    // Run: j1_before_c1
    // ========================================================================

    localparam int BUS_ROUNDS               = 4;
    localparam int BUS_OFFSETS [BUS_ROUNDS] = '{300, 1200, 550, 1050};

    // The write's 56th rising edge falls offset cycles after C1. It is
    // applied in the core domain and passes the bus reset synchronizer
    // within about 150 bus cycles, which keeps the release within 300 to
    // 1,500 cycles of C1 and ahead of row 3.
    task automatic run_j1_before_c1();
        bit [31:0] value;
        bit [31:0] ignored;
        realtime   release_time;
        int        errors_before;
        string     what;

        #1.0;
        rst_n = 1;
        wait_us(20.0);

        for (int round = 0; round < BUS_ROUNDS; round++) begin
            errors_before = error_count;
            what = $sformatf("round %0d, BUS_RESET released %0d cycles after C1", round, BUS_OFFSETS[round]);
            reg_write(ADDR_GLOBAL_CTRL, BUS_RESET);

            // Later rounds find the NDF counters cleared by the check read
            // of the round before.
            for (int channel = 1; channel <= 12; channel++) begin
                reg_write(chan_address(channel, CHAN_EVENT), EVENTS_ALL);
                if (round == 0)
                    reg_read(ndf_address(channel), ignored);
            end
            snapshot_fields(what);
            reg_read(ADDR_GLOBAL_STATUS, value);
            checks++;
            if (value & BUS_READY)
                fail($sformatf("%s: GLOBAL_STATUS 0x%08x in BUS_RESET, BUS_READY 0 expected", what, value));
            choose_pointers(round, 0);

            next_release(BUS_OFFSETS[round], 56.0 * 2.0 * SPI_HALF, release_time);
            #(release_time - 56.0 * 2.0 * SPI_HALF - $realtime);
            fork
                begin
                    #(release_time - $realtime);
                    arm_ndf();
                end
            join_none
            reg_write(ADDR_GLOBAL_CTRL, 32'h0);

            watch_channels(release_time, what);
            check_counts(what);
            reg_read(ADDR_GLOBAL_STATUS, value);
            checks++;
            if (!(value & BUS_READY))
                fail($sformatf("%s: GLOBAL_STATUS 0x%08x after the release, BUS_READY 1 expected", what, value));
            round_note(what, release_time, errors_before);
        end
    endtask

    // ========================================================================
    // Run: first_c1_after_rst
    // ========================================================================

    localparam int RESET_ROUNDS                 = 4;
    localparam int RESET_OFFSETS [RESET_ROUNDS] = '{320, 760, 1180, 1480};

    // The first round releases the power-on reset. The drop bus runs
    // through every reset, and rst_n reaches the bus domain through its
    // two-flop synchronizer only.
    task automatic run_first_c1_after_rst();
        realtime release_time;
        int      errors_before;
        string   what;

        for (int round = 0; round < RESET_ROUNDS; round++) begin
            errors_before = error_count;
            what = $sformatf("round %0d, rst_n released %0d cycles after C1", round, RESET_OFFSETS[round]);
            if (round > 0)
                rst_n = 0;
            choose_pointers(round, 1);
            field_before = '{default: -1};
            next_release(RESET_OFFSETS[round], 2000.0, release_time);
            #(release_time - $realtime);
            rst_n = 1;
            arm_ndf();

            watch_channels(release_time, what);
            check_counts(what);
            round_note(what, release_time, errors_before);
        end
    endtask

    // ========================================================================
    // Add bus NDF checks
    // ========================================================================

    // Transmit trace bytes carry the position in the high nibble and a tag
    // of the channel in the low one. No tag is 0x0, 0x8 or 0xf, so a trace
    // byte never equals 0x00, 0xff, C2 or G1, nor a C-3 byte of a channel
    // in LINE_RESET.
    localparam int TRACE_TAG [1:12]  = '{1, 2, 3, 5, 6, 7, 9, 10, 11, 12, 13, 14};
    localparam int FOLLOW_FRAMES     = 3;
    localparam real FRAME_NS         = 125000.0;

    function automatic byte trace_byte(int channel, int position);
        return byte'(16 * (position % 16) + TRACE_TAG[channel]);
    endfunction

    function automatic int trace_position(int channel, byte value);
        if (value[3:0] != TRACE_TAG[channel][3:0])
            return -1;
        return value[7:4];
    endfunction

    function automatic bit [31:0] trace_word(int channel, int word);
        return {trace_byte(channel, 4 * word), trace_byte(channel, 4 * word + 1),
                trace_byte(channel, 4 * word + 2), trace_byte(channel, 4 * word + 3)};
    endfunction

    // Add frame position
    bit      add_watch     = 0;
    bit      add_synced    = 0;
    int      add_row       = 0;
    int      add_column    = 0;
    int      since_mark    = 1000;
    int      add_moves     = 0;
    string   stage         = "";

    // Pointer bytes of the frame under way
    byte     sent_h1        [1:12];
    byte     sent_h2        [1:12];
    bit      h1_seen        [1:12];
    bit      h2_seen        [1:12];

    // Window under way, frame 0 being the NDF frame
    int      window_pointer [1:12];
    int      window_frame   [1:12];
    bit      window_found   [1:12];
    bit      window_missed  [1:12];
    int      stray_offset   [1:12];
    byte     stray_byte     [1:12];

    // Latest NDF and the frames after it
    int      run_pointer    [1:12];
    int      run_frames     [1:12];
    int      run_j1s        [1:12];
    bit      run_failed     [1:12];
    int      trace_next     [1:12];
    byte     ndf_h1         [1:12];
    byte     ndf_h2         [1:12];
    realtime ndf_time       [1:12];
    realtime j1_time        [1:12];

    int      ndf_judged     [1:12];

    function automatic void clear_watch();
        add_synced     = 0;
        since_mark     = 1000;
        add_moves      = 0;
        h1_seen        = '{default: 0};
        h2_seen        = '{default: 0};
        window_pointer = '{default: -1};
        run_pointer    = '{default: -1};
        run_frames     = '{default: 0};
        run_j1s        = '{default: 0};
        run_failed     = '{default: 0};
        ndf_time       = '{default: 0.0};
    endfunction

    function automatic string ndf_text(int channel);
        return $sformatf("ch%0d NDF to offset %0d (H1 0x%02x, H2 0x%02x) at %.3f us", channel,
                         {ndf_h1[channel][1:0], ndf_h2[channel]}, ndf_h1[channel], ndf_h2[channel],
                         ndf_time[channel] / 1000.0);
    endfunction

    function automatic void open_window(int channel, int frame);
        window_pointer[channel] = run_pointer[channel];
        window_frame[channel]   = frame;
        window_found[channel]   = 0;
        window_missed[channel]  = 0;
        stray_offset[channel]   = -1;
    endfunction

    function automatic void close_window(int channel);
        if (window_pointer[channel] >= 0 && !window_found[channel])
            fail($sformatf("%s: frame %0d of the %s ended before offset %0d", stage, window_frame[channel],
                           ndf_text(channel), window_pointer[channel]));
        if (window_missed[channel] && stray_offset[channel] >= 0)
            note($sformatf("%s: ch%0d carried trace byte 0x%02x at offset %0d of that window", stage, channel,
                           stray_byte[channel], stray_offset[channel]));
        window_pointer[channel] = -1;
    endfunction

    // A restart of the add frame ends every window under way
    function automatic void cut_windows();
        for (int channel = 1; channel <= 12; channel++) begin
            if (window_pointer[channel] >= 0 && !window_found[channel]) begin
                fail($sformatf("%s: the add frame restarted before offset %0d of frame %0d of the %s", stage,
                               window_pointer[channel], window_frame[channel], ndf_text(channel)));
                run_failed[channel] = 1;
            end
            window_pointer[channel] = -1;
            run_pointer[channel]    = -1;
            h1_seen[channel]        = 0;
            h2_seen[channel]        = 0;
        end
    endfunction

    // H1 and H2 are judged at H3, where the window starts
    function automatic void pointer_end(int channel);
        bit [9:0] value;
        bit [9:0] pointer;
        byte      normal_h1;
        close_window(channel);
        if (!(h1_seen[channel] && h2_seen[channel]))
            return;
        h1_seen[channel] = 0;
        h2_seen[channel] = 0;
        value = {sent_h1[channel][1:0], sent_h2[channel]};

        if (sent_h1[channel][7:4] == 4'b1001) begin
            ndf_h1[channel]      = sent_h1[channel];
            ndf_h2[channel]      = sent_h2[channel];
            ndf_time[channel]    = $realtime;
            run_frames[channel]  = 0;
            run_j1s[channel]     = 0;
            run_failed[channel]  = 0;
            trace_next[channel]  = -1;
            run_pointer[channel] = -1;
            checks++;
            if (sent_h1[channel][3:2] != 2'b10 || value > VC3_BYTES - 1) begin
                fail($sformatf("%s: %s, SS 10 and an offset up to 764 expected", stage, ndf_text(channel)));
                run_failed[channel] = 1;
                return;
            end
            run_pointer[channel] = value;
            open_window(channel, 0);
            return;
        end

        if (run_pointer[channel] < 0 || run_frames[channel] == FOLLOW_FRAMES)
            return;
        run_frames[channel]++;
        checks++;
        pointer   = run_pointer[channel];
        normal_h1 = {4'b0110, 2'b10, pointer[9:8]};
        if (sent_h1[channel] != normal_h1 || sent_h2[channel] != pointer[7:0]) begin
            fail($sformatf("%s: frame %0d after the %s carries H1 0x%02x, H2 0x%02x, 0x%02x and 0x%02x expected",
                           stage, run_frames[channel], ndf_text(channel), sent_h1[channel], sent_h2[channel],
                           normal_h1, pointer[7:0]));
            run_pointer[channel] = -1;
            run_failed[channel]  = 1;
            return;
        end
        open_window(channel, run_frames[channel]);
    endfunction

    function automatic void payload_byte(int channel, int offset, byte value);
        int position;
        if (window_pointer[channel] < 0)
            return;
        position = trace_position(channel, value);
        if (offset != window_pointer[channel]) begin
            if (window_missed[channel] && stray_offset[channel] < 0 && position >= 0) begin
                stray_offset[channel] = offset;
                stray_byte[channel]   = value;
            end
            return;
        end

        window_found[channel] = 1;
        j1_time[channel]      = $realtime;
        checks++;
        if (window_frame[channel] == 0) begin
            ndf_judged[channel]++;
            if (position < 0) begin
                fail($sformatf("%s: %s, and the byte at that offset is 0x%02x, not a J1 (trace bytes 0x%02x to 0x%02x)",
                               stage, ndf_text(channel), value, trace_byte(channel, 0), trace_byte(channel, 15)));
                window_missed[channel] = 1;
                run_pointer[channel]   = -1;
                run_failed[channel]    = 1;
                return;
            end
            note($sformatf("%s: %s, J1 0x%02x there", stage, ndf_text(channel), value));
            trace_next[channel] = (position + 1) % 16;
            return;
        end

        if (value != trace_byte(channel, trace_next[channel])) begin
            fail($sformatf("%s: frame %0d after the %s carries 0x%02x at that offset, J1 0x%02x expected", stage,
                           window_frame[channel], ndf_text(channel), value, trace_byte(channel, trace_next[channel])));
            window_missed[channel] = 1;
            run_pointer[channel]   = -1;
            run_failed[channel]    = 1;
            return;
        end
        run_j1s[channel]++;
        trace_next[channel] = (trace_next[channel] + 1) % 16;
    endfunction

    function automatic void tu3_take(int channel, int row, int tug3_column, byte value);
        if (tug3_column > 0) begin
            payload_byte(channel, (row >= 2) ? (row - 2) * 85 + tug3_column - 1 : 595 + row * 85 + tug3_column - 1,
                         value);
            return;
        end
        case (row)
            0: begin
                sent_h1[channel] = value;
                h1_seen[channel] = 1;
            end
            1: begin
                sent_h2[channel] = value;
                h2_seen[channel] = h1_seen[channel];
            end
            2:       pointer_end(channel);
            default: ;
        endcase
    endfunction

    function automatic void move_add_frame(int column);
        if (add_synced) begin
            add_moves++;
            note($sformatf("%s: add frame restarted at row %0d, column %0d", stage, add_row, add_column));
            cut_windows();
        end
        add_row    = 0;
        add_column = column;
        add_synced = 1;
    endfunction

    // The frame is found from a J1 mark 12 cycles after the C1 copy. Once
    // found, a mark off the marked positions is taken as a C1 copy at once,
    // so that no byte of the restarted frame is placed by the old count.
    // Outputs launched at a rising edge of add_clk are taken at the falling
    // edge that follows.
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
        if (add_watch && add_c1j1 === 1'b1) begin
            if (add_synced && !add_marked(add_row, add_column))
                move_add_frame(24);
            else if (since_mark == 11 && !(add_synced && add_row == 0 && add_column == 36))
                move_add_frame(36);
        end
        since_mark = (add_c1j1 === 1'b1) ? 0 : since_mark + 1;
        if (add_watch && add_synced && frame_role(add_column, channel, tug3_column) == ROLE_TU3)
            tu3_take(channel, add_row, tug3_column, add_data);
    end

    // ========================================================================
    // NDF run steps
    // ========================================================================

    // Sets the drop frame so that its C1 byte follows the rising edge of
    // drop_clk nearest to moment, with first_edge the next rising edge
    function automatic void place_c1(realtime first_edge, realtime moment);
        int edges;
        int index;
        edges       = $rtoi((moment - first_edge) / drop_period + 0.5);
        index       = ((24 - edges) % FRAME_BYTES + FRAME_BYTES) % FRAME_BYTES;
        drop_row    = index / FRAME_COLUMNS;
        drop_column = index % FRAME_COLUMNS;
    endfunction

    task automatic wait_until(realtime moment);
        if (moment > $realtime)
            #(moment - $realtime);
    endtask

    // The memory sweep after rst_n must be over before the traces are written
    task automatic set_up_channels(bit [12:1] channels);
        bit [31:0] value;
        for (int channel = 1; channel <= 12; channel++)
            if (channels[channel])
                for (int word = 0; word < 4; word++)
                    reg_write(trace_address(channel, word), trace_word(channel, word));

        for (int channel = 1; channel <= 12; channel++)
            if (channels[channel])
                for (int word = 0; word < 4; word++) begin
                    reg_read(trace_address(channel, word), value);
                    checks++;
                    if (value != trace_word(channel, word))
                        fail($sformatf("%s: ch%0d transmit trace word %0d reads 0x%08x, 0x%08x written", stage,
                                       channel, word, value, trace_word(channel, word)));
                end

        for (int channel = 1; channel <= 12; channel++)
            if (channels[channel])
                reg_write(chan_address(channel, CHAN_CTRL), LINE_HELD);
    endtask

    // Every channel given must have sent an NDF after since, with its J1
    // judged, and the frames after it judged unless a check failed first.
    task automatic judge_channels(bit [12:1] channels, realtime since);
        for (int channel = 1; channel <= 12; channel++) begin
            if (!channels[channel])
                continue;
            checks++;
            if (ndf_time[channel] < since)
                fail($sformatf("%s: ch%0d sent no NDF after the C1 mark at %.3f us, at least 1 expected", stage,
                               channel, since / 1000.0));
            else if (!run_failed[channel] && run_j1s[channel] < FOLLOW_FRAMES)
                fail($sformatf("%s: %0d frames with their J1 judged after the %s, %0d expected", stage,
                               run_j1s[channel], ndf_text(channel), FOLLOW_FRAMES));
        end
    endtask

    function automatic int ndf_total();
        int total;
        total = 0;
        for (int channel = 1; channel <= 12; channel++)
            total += ndf_judged[channel];
        return total;
    endfunction

    // ========================================================================
    // Run: ndf_before_c1
    // ========================================================================

    // rst_n is released with drop_clk stopped, so the bus domain leaves
    // reset only when the clock starts. The add frame then runs free until
    // the first C1 mark, about 54 us after the transmit store of channel 4
    // starts.
    localparam real       RELEASE_US      = 9.0;
    localparam real       DROP_START_US   = 332.0;
    localparam real       FIRST_C1_US     = 448.5;
    localparam int        BEFORE_FRAMES   = 6;
    localparam bit [12:1] BEFORE_CHANNELS = 12'b0000_0001_1000;

    task automatic run_ndf_before_c1();
        realtime first_c1;
        stage        = "ndf_before_c1";
        drop_running = 0;
        choose_pointers(0, 0);
        wait_us(0.05);
        place_c1(DROP_START_US * 1000.0 + drop_period / 2.0, FIRST_C1_US * 1000.0);
        wait_until(RELEASE_US * 1000.0);
        rst_n = 1;
        clear_watch();
        add_watch = 1;

        wait_us(10.0);
        set_up_channels(BEFORE_CHANNELS);

        wait_until(DROP_START_US * 1000.0);
        drop_running = 1;
        @(c1_sent);
        first_c1 = c1_time;
        note($sformatf("%s: first C1 mark on the drop bus, %0d add frame restarts so far", stage, add_moves));
        wait_until(first_c1 + BEFORE_FRAMES * FRAME_NS);

        judge_channels(BEFORE_CHANNELS, first_c1);
        note($sformatf("%s: %0d NDFs judged, %0d add frame restarts", stage, ndf_total(), add_moves));
        if (ndf_total() == 0)
            fail($sformatf("%s: no NDF judged", stage));
    endtask

    // ========================================================================
    // Run: ndf_bus_release
    // ========================================================================

    // A transmit store restarts at a J1 with 64 bytes held, which is where
    // its J1 is read in steady state. So each channel's first J1 after a
    // release is read at the phase of the J1s seen before it. During
    // BUS_RESET, while the chip ignores the drop bus, the drop frame is moved
    // so that the first C1 mark comes GAP_US after the last of these J1s.
    // BUS_RESET is released LEAD_US ahead of the first of them, so that the
    // core side of each store has restarted before its J1 is written.
    localparam bit [12:1] RELEASE_CHANNELS         = 12'b0001_0001_1001;
    localparam int        RELEASE_ROUNDS           = 3;
    localparam real       LEAD_US [RELEASE_ROUNDS] = '{22.0, 37.0, 55.0};
    localparam real       GAP_US  [RELEASE_ROUNDS] = '{12.0, 30.0, 20.0};
    localparam int        RELEASE_FRAMES           = 6;
    localparam real       START_US                 = 950.0;
    localparam real       SPI_EDGE_56              = 56.0 * 2.0 * SPI_HALF;

    function automatic realtime wrap_frame(realtime value);
        while (value >= FRAME_NS / 2.0)
            value -= FRAME_NS;
        while (value < -FRAME_NS / 2.0)
            value += FRAME_NS;
        return value;
    endfunction

    task automatic release_round(int round);
        realtime base;
        realtime earliest;
        realtime latest;
        realtime phase;
        realtime first_j1;
        realtime release_time;
        realtime c1_planned;
        realtime round_c1;
        int      errors_before;
        int      judged_before;
        bit      first;

        // J1 phases seen so far, against the first channel's
        first    = 1;
        base     = 0.0;
        earliest = 0.0;
        latest   = 0.0;
        for (int channel = 1; channel <= 12; channel++) begin
            if (!RELEASE_CHANNELS[channel])
                continue;
            if (first)
                base = j1_time[channel];
            first    = 0;
            phase    = wrap_frame(j1_time[channel] - base);
            earliest = (phase < earliest) ? phase : earliest;
            latest   = (phase > latest) ? phase : latest;
        end
        // room for both writes ahead of the release
        first_j1 = base + earliest;
        while (first_j1 < $realtime + (LEAD_US[round] + 25.0) * 1000.0)
            first_j1 += FRAME_NS;
        release_time = first_j1 - LEAD_US[round] * 1000.0;
        c1_planned   = first_j1 + (latest - earliest) + GAP_US[round] * 1000.0;

        // BUS_RESET, with the drop frame moved
        errors_before = error_count;
        judged_before = ndf_total();
        add_watch     = 0;
        reg_write(ADDR_GLOBAL_CTRL, BUS_RESET);
        wait_us(3.0);
        stage = $sformatf("round %0d, BUS_RESET released %.1f us ahead of C1", round,
                          (c1_planned - release_time) / 1000.0);
        clear_watch();
        add_watch = 1;
        @(negedge drop_clk);
        place_c1($realtime + drop_period / 2.0, c1_planned);

        // release at the write's 56th rising edge
        wait_until(release_time - SPI_EDGE_56);
        reg_write(ADDR_GLOBAL_CTRL, 32'h0);
        @(c1_sent);
        round_c1 = c1_time;
        note($sformatf("%s: J1s expected from %.1f to %.1f us, C1 mark at %.1f us", stage, first_j1 / 1000.0,
                       (first_j1 + latest - earliest) / 1000.0, round_c1 / 1000.0));
        wait_until(round_c1 + RELEASE_FRAMES * FRAME_NS);

        judge_channels(RELEASE_CHANNELS, round_c1);
        note($sformatf("%s: %0d NDFs judged, %0d add frame restarts, %0d errors in the round", stage,
                       ndf_total() - judged_before, add_moves, error_count - errors_before));
    endtask

    task automatic run_ndf_bus_release();
        stage = "start";
        choose_pointers(1, 0);
        #1.0;
        rst_n = 1;
        clear_watch();
        add_watch = 1;

        wait_us(10.0);
        set_up_channels(RELEASE_CHANNELS);
        wait_until(START_US * 1000.0);
        judge_channels(RELEASE_CHANNELS, 0.0);

        for (int round = 0; round < RELEASE_ROUNDS; round++)
            release_round(round);
        if (ndf_total() == 0)
            fail("ndf_bus_release: no NDF judged");
    endtask

    // ========================================================================
    // Sequencer
    // ========================================================================

    localparam real WATCHDOG_US = 9000.0;

    string test_name;

    task automatic wait_us(real time_us);
        #(time_us * 1000.0);
    endtask

    task automatic finish_run();
        fail_summary();
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", error_count);
        $finish;
    endtask

    initial begin : sequencer
        if (!$value$plusargs("test=%s", test_name))
            test_name = "j1_before_c1";

        fork
            begin
                wait_us(WATCHDOG_US);
                fail($sformatf("watchdog: run %s not finished after %.0f us", test_name, WATCHDOG_US));
                finish_run();
            end
        join_none

        case (test_name)
            "j1_before_c1":       run_j1_before_c1();
            "first_c1_after_rst": run_first_c1_after_rst();
            "ndf_before_c1":      run_ndf_before_c1();
            "ndf_bus_release":    run_ndf_bus_release();
            default:              fail($sformatf("unknown test %s", test_name));
        endcase

        note($sformatf("run %s ended at %.1f us after %0d checks", test_name, $realtime / 1000.0, checks));
        if (checks == 0)
            fail($sformatf("run %s made no checks", test_name));
        finish_run();
    end

endmodule
