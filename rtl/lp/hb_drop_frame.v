// ----------------------------------------------------------------------------
// hb_drop_frame.v
// Drop bus pad registers and TU-3 slot decode
// ----------------------------------------------------------------------------

module hb_drop_frame (
    input  wire       drop_clk,
    input  wire       bus_rst_n,

    input  wire [7:0] drop_data,
    input  wire       drop_pl,
    input  wire       drop_c1j1,
    input  wire       drop_par,

    output reg        slot_valid,
    output reg  [3:0] slot_chan,
    output reg  [3:0] slot_row,
    output reg  [6:0] slot_col,
    output reg  [7:0] slot_byte,
    output reg        frame_mark,
    output reg        parity_error
);

    // ------------------------------------------------------------------------
    // Pad registers (edge 0)
    // ------------------------------------------------------------------------

    reg [7:0] pad_data;
    reg       pad_pl;
    reg       pad_c1j1;
    reg       pad_par;

    always @(posedge drop_clk or negedge bus_rst_n) begin
        if (!bus_rst_n) begin
            pad_data <= 8'd0;
            pad_pl   <= 1'b0;
            pad_c1j1 <= 1'b0;
            pad_par  <= 1'b1;
        end else begin
            pad_data <= drop_data;
            pad_pl   <= drop_pl;
            pad_c1j1 <= drop_c1j1;
            pad_par  <= drop_par;
        end
    end

    wire c1_mark = pad_c1j1 & ~pad_pl;
    wire j1_mark = pad_c1j1 & pad_pl;

    // ------------------------------------------------------------------------
    // AU-4 interleave phase
    // ------------------------------------------------------------------------

    // Only the STM-4 column modulo 4 is used. 1080 columns are a multiple
    // of 4, so a 2-bit counter restarted by C1 flywheels exactly like the
    // full 9720-byte counter would. The reset leaves the bus at any column,
    // so the phase is known only from the first C1 mark after it.
    localparam [1:0] C1_NEXT_PHASE = 2'd1;

    reg  [1:0] phase;
    reg        phase_known;
    wire [1:0] au4 = phase;

    always @(posedge drop_clk or negedge bus_rst_n) begin
        if (!bus_rst_n) begin
            phase       <= 2'd0;
            phase_known <= 1'b0;
        end else if (c1_mark) begin
            phase       <= C1_NEXT_PHASE;
            phase_known <= 1'b1;
        end else begin
            phase <= phase + 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // VC-4 position per AU-4
    // ------------------------------------------------------------------------

    // Column k of a VC-4 is held as head (k < 3, with k in tug), or as TUG-3
    // number tug and TUG-3 column tug_col for k >= 3. Slots are given out
    // only after the AU-4's first J1 mark, so that no TU-3 sees H1 and H2
    // from unaligned counters after a reset. J1 marks ahead of the first C1
    // mark are ignored, because the phase could give them to another AU-4.
    reg [3:0]  vc4_aligned;
    reg [3:0]  vc4_head;
    reg [7:0]  vc4_tug;
    reg [27:0] vc4_tug_col;
    reg [15:0] vc4_row;

    integer v;

    always @(posedge drop_clk or negedge bus_rst_n) begin
        if (!bus_rst_n) begin
            vc4_aligned <= 4'b0000;
            vc4_head    <= 4'b1111;
            vc4_tug     <= 8'd0;
            vc4_tug_col <= 28'd0;
            vc4_row     <= 16'd0;
        end else begin
            for (v = 0; v < 4; v = v + 1) begin
                if (pad_pl && au4 == v[1:0]) begin
                    if (j1_mark && phase_known) begin
                        vc4_aligned[v]         <= 1'b1;
                        vc4_head[v]            <= 1'b1;
                        vc4_tug[2*v +: 2]      <= 2'd1;
                        vc4_tug_col[7*v +: 7]  <= 7'd0;
                        vc4_row[4*v +: 4]      <= 4'd0;
                    end else if (vc4_head[v]) begin
                        if (vc4_tug[2*v +: 2] == 2'd2) begin
                            vc4_head[v]       <= 1'b0;
                            vc4_tug[2*v +: 2] <= 2'd0;
                        end else begin
                            vc4_tug[2*v +: 2] <= vc4_tug[2*v +: 2] + 2'd1;
                        end
                    end else if (vc4_tug[2*v +: 2] != 2'd2) begin
                        vc4_tug[2*v +: 2] <= vc4_tug[2*v +: 2] + 2'd1;
                    end else if (vc4_tug_col[7*v +: 7] != 7'd85) begin
                        vc4_tug[2*v +: 2]     <= 2'd0;
                        vc4_tug_col[7*v +: 7] <= vc4_tug_col[7*v +: 7] + 7'd1;
                    end else begin
                        vc4_head[v]           <= 1'b1;
                        vc4_tug[2*v +: 2]     <= 2'd0;
                        vc4_tug_col[7*v +: 7] <= 7'd0;
                        if (vc4_row[4*v +: 4] == 4'd8) begin
                            vc4_row[4*v +: 4] <= 4'd0;
                        end else begin
                            vc4_row[4*v +: 4] <= vc4_row[4*v +: 4] + 4'd1;
                        end
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Slot decode (edge 1)
    // ------------------------------------------------------------------------

    wire       cur_aligned = vc4_aligned[au4];
    wire       cur_head    = vc4_head[au4];
    wire [1:0] cur_tug     = vc4_tug[2*au4 +: 2];
    wire [6:0] cur_tug_col = vc4_tug_col[7*au4 +: 7];
    wire [3:0] cur_row     = vc4_row[4*au4 +: 4];

    always @(posedge drop_clk or negedge bus_rst_n) begin
        if (!bus_rst_n) begin
            slot_valid   <= 1'b0;
            slot_chan    <= 4'd0;
            slot_row     <= 4'd0;
            slot_col     <= 7'd0;
            slot_byte    <= 8'd0;
            frame_mark   <= 1'b0;
            parity_error <= 1'b0;
        end else begin
            slot_valid   <= pad_pl & ~j1_mark & ~cur_head & cur_aligned;
            slot_chan    <= {au4, 1'b0} + {2'b00, au4} + {2'b00, cur_tug};
            slot_row     <= cur_row;
            slot_col     <= cur_tug_col;
            slot_byte    <= pad_data;
            frame_mark   <= c1_mark;
            parity_error <= ~(^{pad_par, pad_data});
        end
    end

endmodule
