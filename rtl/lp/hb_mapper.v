// ----------------------------------------------------------------------------
// hb_mapper.v
// C-3 mapping with bit justification and VC-3 overhead
// ----------------------------------------------------------------------------

module hb_mapper #(
    parameter CAPTURE_DEPTH = 8
) (
    input  wire       core_clk,
    input  wire       core_rst_n,
    input  wire       e3_mode,
    input  wire       frame_sync,
    input  wire [7:0] tx_j1_byte,
    input  wire [7:0] tx_g1_byte,
    output wire       tx_valid,
    output wire [7:0] tx_byte,
    output wire       tx_j1,
    input  wire       tx_take,
    input  wire       tx_ready,
    input  wire       fifo_ready,
    input  wire       fifo_valid,
    input  wire [7:0] fifo_byte,
    input  wire [4:0] fifo_fill,
    output wire       fifo_pop,
    output wire       capture_underflow,

    input  wire       scan_en
);

    // Targets for bits on hand (FIFO bytes times 8 plus held bits). A DS3 row
    // climbs about 30 bits above its starting fill, while an E3 row swings
    // about 20 bits either way, so the DS3 target sits lower.
    localparam [7:0] TARGET_DS3 = 4 * CAPTURE_DEPTH - 8;
    localparam [7:0] TARGET_E3  = 4 * CAPTURE_DEPTH + 4;

    // ------------------------------------------------------------------------
    // C-3 byte layout
    // ------------------------------------------------------------------------

    localparam [3:0] KIND_POH    = 4'd0;
    localparam [3:0] KIND_FIXED  = 4'd1;
    localparam [3:0] KIND_DATA   = 4'd2;
    localparam [3:0] KIND_DS3_C1 = 4'd3;    // r r c i i i i i
    localparam [3:0] KIND_DS3_C2 = 4'd4;    // c c r r r r r r
    localparam [3:0] KIND_DS3_S  = 4'd5;    // c c r r o o r s
    localparam [3:0] KIND_E3_C   = 4'd6;    // r r r r r r c1 c2
    localparam [3:0] KIND_E3_S1  = 4'd7;    // r r r r r r r s1
    localparam [3:0] KIND_E3_S2  = 4'd8;    // s2 i i i i i i i

    function [3:0] byte_kind;
        input       e3;
        input [3:0] row;
        input [6:0] column;
        reg   [1:0] phase;
        reg   [6:0] c3_column;
        reg   [1:0] quarter;
        reg   [6:0] place;
        begin
            case (row)
                4'd0, 4'd3, 4'd6: phase = 2'd0;
                4'd1, 4'd4, 4'd7: phase = 2'd1;
                default:          phase = 2'd2;
            endcase

            // E3 rows are four quarters of 21 C-3 columns
            c3_column = column - 1'b1;
            if (c3_column >= 7'd63)
                quarter = 2'd3;
            else if (c3_column >= 7'd42)
                quarter = 2'd2;
            else if (c3_column >= 7'd21)
                quarter = 2'd1;
            else
                quarter = 2'd0;
            place = c3_column - 7'd21 * quarter;

            if (column == 7'd0) begin
                byte_kind = KIND_POH;
            end else if (!e3) begin
                case (c3_column)
                    7'd0, 7'd1, 7'd28, 7'd56: byte_kind = KIND_FIXED;
                    7'd2:                     byte_kind = KIND_DS3_C1;
                    7'd29:                    byte_kind = KIND_DS3_C2;
                    7'd57:                    byte_kind = KIND_DS3_S;
                    default:                  byte_kind = KIND_DATA;
                endcase
            end else begin
                if (place <= 7'd16 && place[1:0] == 2'b00)
                    byte_kind = KIND_FIXED;
                else if (place == 7'd17 && quarter == 2'd1)
                    byte_kind = KIND_E3_C;
                else if (place == 7'd17 && quarter == 2'd3 && phase != 2'd2)
                    byte_kind = KIND_E3_C;
                else if (place == 7'd17)
                    byte_kind = KIND_FIXED;
                else if (phase == 2'd2 && c3_column == 7'd81)
                    byte_kind = KIND_E3_S1;
                else if (phase == 2'd2 && c3_column == 7'd82)
                    byte_kind = KIND_E3_S2;
                else
                    byte_kind = KIND_DATA;
            end
        end
    endfunction

    // Control bits beside the data field
    function [7:0] overhead_bits;
        input [3:0] kind;
        input       stuff_a;
        input       stuff_b;
        begin
            case (kind)
                KIND_DS3_C1: overhead_bits = {2'b00, stuff_a, 5'b00000};
                KIND_DS3_C2: overhead_bits = {stuff_a, stuff_a, 6'b000000};
                KIND_DS3_S:  overhead_bits = {stuff_a, stuff_a, 6'b000000};
                KIND_E3_C:   overhead_bits = {6'b000000, stuff_a, stuff_b};
                default:     overhead_bits = 8'h00;
            endcase
        end
    endfunction

    function [3:0] data_bits;
        input [3:0] kind;
        input       stuff_a;
        input       stuff_b;
        begin
            case (kind)
                KIND_DATA:   data_bits = 4'd8;
                KIND_DS3_C1: data_bits = 4'd5;
                KIND_DS3_S:  data_bits = stuff_a ? 4'd0 : 4'd1;
                KIND_E3_S1:  data_bits = stuff_a ? 4'd0 : 4'd1;
                KIND_E3_S2:  data_bits = stuff_b ? 4'd7 : 4'd8;
                default:     data_bits = 4'd0;
            endcase
        end
    endfunction

    // ------------------------------------------------------------------------
    // Frame and byte slots
    // ------------------------------------------------------------------------

    reg        active;
    reg  [4:0] slot;
    reg  [4:0] group;
    reg  [3:0] row;
    reg  [6:0] column;
    reg  [7:0] j1_value;
    reg  [7:0] g1_value;

    wire [3:0] kind      = byte_kind(e3_mode, row, column);
    wire       last_byte = (row == 4'd8) & (column == 7'd84);
    wire       long_slot = (group == 5'd16) & ~last_byte;
    wire       slot_open = active & (slot == 5'd0);
    wire       slot_done = active & (slot == (long_slot ? 5'd19 : 5'd18));

    // Bank clocks
    wire       overhead_enable = frame_sync;
    wire       byte_enable     = frame_sync | slot_done;
    wire       row_enable      = frame_sync | (slot_done & (column == 7'd84));
    wire       overhead_clk;
    wire       byte_clk;
    wire       row_clk;

    hb_clock_gate u_overhead_gate (
        .clk         (core_clk),
        .enable      (overhead_enable),
        .test_enable (scan_en),
        .gclk        (overhead_clk)
    );

    hb_clock_gate u_byte_gate (
        .clk         (core_clk),
        .enable      (byte_enable),
        .test_enable (scan_en),
        .gclk        (byte_clk)
    );

    hb_clock_gate u_row_gate (
        .clk         (core_clk),
        .enable      (row_enable),
        .test_enable (scan_en),
        .gclk        (row_clk)
    );

    // Slots of 19 cycles, with every 17th one a cycle longer, spread the
    // 765 bytes over 14579 of the 14580 cycles. A frame-end gap would add
    // its line bits to the swing that the capture FIFO has to absorb.
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            active <= 1'b0;
            slot   <= 5'd0;
        end else if (frame_sync) begin
            active <= 1'b1;
            slot   <= 5'd0;
        end else if (slot_done) begin
            slot <= 5'd0;
            if (last_byte)
                active <= 1'b0;
        end else if (active) begin
            slot <= slot + 1'b1;
        end
    end

    // Byte position
    always @(posedge byte_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            group  <= 5'd0;
            column <= 7'd0;
        end else if (frame_sync) begin
            group  <= 5'd0;
            column <= 7'd0;
        end else begin
            if (group == 5'd16)
                group <= 5'd0;
            else
                group <= group + 1'b1;
            if (column == 7'd84)
                column <= 7'd0;
            else
                column <= column + 1'b1;
        end
    end

    always @(posedge row_clk or negedge core_rst_n) begin
        if (!core_rst_n)
            row <= 4'd0;
        else if (frame_sync)
            row <= 4'd0;
        else
            row <= row + 1'b1;
    end

    // J1 and G1 for the frame
    always @(posedge overhead_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            j1_value <= 8'h00;
            g1_value <= 8'h00;
        end else begin
            j1_value <= tx_j1_byte;
            g1_value <= tx_g1_byte;
        end
    end

    // ------------------------------------------------------------------------
    // Justification
    // ------------------------------------------------------------------------

    reg        stuff_a;
    reg        stuff_b;
    reg        primed;
    reg  [3:0] held_count;

    wire [7:0] on_hand     = {fifo_fill, 3'b000} + {4'b0000, held_count};
    wire [7:0] target      = e3_mode ? TARGET_E3 : TARGET_DS3;
    wire       row_start   = slot_open & (column == 7'd0);
    wire       decide_ds3  = row_start & ~e3_mode;
    wire       decide_e3   = row_start & e3_mode & (row == 4'd0 || row == 4'd3 || row == 4'd6);

    // DS3 carries data in its S bit when the FIFO is above target. E3 has
    // two opportunities a subframe, one of which carries data at the
    // nominal rate, so S1 and S2 get thresholds either side of the target.
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            stuff_a <= 1'b1;
            stuff_b <= 1'b1;
        end else if (decide_ds3) begin
            stuff_a <= (on_hand < TARGET_DS3);
            stuff_b <= 1'b1;
        end else if (decide_e3) begin
            stuff_a <= (on_hand < TARGET_E3 - 8'd2);
            stuff_b <= (on_hand < TARGET_E3 + 8'd2);
        end
    end

    // Expected rise of the fill since the last decision point, in sixteenths
    // of a bit: the line bits of each byte slot (7.31 in DS3, 5.62 in E3)
    // less the data bits that the slot takes. A start at target plus this
    // rise puts the fill on target at the next decision point, so the line
    // bits from the release on are mapped and the fill keeps its swing.
    localparam signed [12:0] SLOT_BITS_DS3 = 13'sd117;
    localparam signed [12:0] SLOT_BITS_E3  = 13'sd90;

    reg  signed [12:0] rise;
    wire               next_decides = (column == 7'd84) &
                                      (~e3_mode | row == 4'd2 | row == 4'd5 | row == 4'd8);
    wire signed [12:0] slot_rise    = (e3_mode ? SLOT_BITS_E3 : SLOT_BITS_DS3)
                                      - $signed({5'd0, data_bits(kind, stuff_a, stuff_b), 4'd0});
    wire signed [12:0] start_level  = $signed({1'b0, target, 4'd0}) + rise;
    wire signed [12:0] hand_level   = $signed({1'b0, on_hand, 4'd0});

    always @(posedge byte_clk or negedge core_rst_n) begin
        if (!core_rst_n)
            rise <= 13'sd0;
        else if (frame_sync | next_decides)
            rise <= 13'sd0;
        else
            rise <= rise + slot_rise;
    end

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n)
            primed <= 1'b0;
        else if (!fifo_ready)
            primed <= 1'b0;
        else if (slot_open && hand_level >= start_level)
            primed <= 1'b1;
    end

    // ------------------------------------------------------------------------
    // Data bits
    // ------------------------------------------------------------------------

    reg  [3:0] bits_left;
    reg  [7:0] data_field;
    reg  [7:0] held_byte;
    reg        underflow_q;

    wire       need_bit  = active & ~slot_open & (bits_left != 4'd0);
    wire       have_bit  = (held_count != 4'd0);
    wire       fetch     = need_bit & ~have_bit & primed & fifo_valid;
    wire       starved   = need_bit & ~have_bit & ~fetch;

    // Until the first frame, bytes above target are dropped, so that the
    // capture FIFO reports no overflow
    wire       discard   = fifo_valid & ~primed & ~active & (on_hand > target + 8'd8);

    // Bit mover, one bit a cycle. The held byte is the capture FIFO's
    // qualified crossing, so it and its count stay on the free clock.
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            held_byte   <= 8'h00;
            held_count  <= 4'd0;
            underflow_q <= 1'b0;
        end else begin
            underflow_q <= starved & primed;
            if (!fifo_ready) begin
                held_count <= 4'd0;
            end else if (fetch) begin
                held_byte  <= fifo_byte;
                held_count <= 4'd8;
            end else if (need_bit & have_bit) begin
                held_byte  <= {held_byte[6:0], 1'b0};
                held_count <= held_count - 1'b1;
            end
        end
    end

    // Data field, loaded at the slot start and shifted once per bit
    wire       field_enable = slot_open | (need_bit & have_bit) | starved;
    wire       field_clk;

    hb_clock_gate u_field_gate (
        .clk         (core_clk),
        .enable      (field_enable),
        .test_enable (scan_en),
        .gclk        (field_clk)
    );

    // A starved slot shifts in a zero, as have_bit is low
    always @(posedge field_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            bits_left  <= 4'd0;
            data_field <= 8'h00;
        end else if (slot_open) begin
            bits_left  <= data_bits(kind, stuff_a, stuff_b);
            data_field <= 8'h00;
        end else begin
            bits_left  <= bits_left - 1'b1;
            data_field <= {data_field[6:0], held_byte[7] & have_bit};
        end
    end

    assign fifo_pop          = fetch | discard;
    assign capture_underflow = underflow_q;

    // ------------------------------------------------------------------------
    // Byte out and B3
    // ------------------------------------------------------------------------

    reg  [7:0] b3_sum;
    reg  [7:0] b3_value;
    reg        valid_q;
    reg  [7:0] byte_q;
    reg        j1_q;
    reg  [7:0] poh_byte;

    always @(*) begin
        case (row)
            4'd0:    poh_byte = j1_value;
            4'd1:    poh_byte = b3_value;
            4'd2:    poh_byte = 8'h04;
            4'd3:    poh_byte = g1_value;
            default: poh_byte = 8'h00;
        endcase
    end

    wire [7:0] vc3_byte = (kind == KIND_POH) ? poh_byte :
                          (data_field | overhead_bits(kind, stuff_a, stuff_b));

    // B3 covers the previous VC-3
    always @(posedge byte_clk or negedge core_rst_n) begin
        if (!core_rst_n)
            b3_sum <= 8'h00;
        else if (frame_sync)
            b3_sum <= 8'h00;
        else
            b3_sum <= b3_sum ^ vc3_byte;
    end

    always @(posedge overhead_clk or negedge core_rst_n) begin
        if (!core_rst_n)
            b3_value <= 8'h00;
        else
            b3_value <= b3_sum;
    end

    // Byte handed to the transmit store
    wire       transmit_enable = tx_ready & slot_done;
    wire       transmit_clk;

    hb_clock_gate u_transmit_gate (
        .clk         (core_clk),
        .enable      (transmit_enable),
        .test_enable (scan_en),
        .gclk        (transmit_clk)
    );

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n)
            valid_q <= 1'b0;
        else if (!tx_ready)
            valid_q <= 1'b0;
        else if (slot_done)
            valid_q <= 1'b1;
        else if (tx_take)
            valid_q <= 1'b0;
    end

    always @(posedge transmit_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            byte_q <= 8'h00;
            j1_q   <= 1'b0;
        end else begin
            byte_q <= vc3_byte;
            j1_q   <= (row == 4'd0) & (column == 7'd0);
        end
    end

    assign tx_valid = valid_q;
    assign tx_byte  = byte_q;
    assign tx_j1    = j1_q;

endmodule
