// ----------------------------------------------------------------------------
// scan_flush_tb.sv
// Shift patterns through the routed top's scan chains
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_flush_tb;

    parameter CHAINS = 8;

    // ========================================================================
    // Chip pins
    // ========================================================================

    reg        core_clk  = 1'b0;
    reg        rst_n     = 1'b0;
    reg        test_mode = 1'b1;
    reg        scan_en   = 1'b1;
    reg        drop_clk  = 1'b0;
    reg        drop_pl   = 1'b0;
    reg        drop_c1j1 = 1'b0;
    reg        drop_par  = 1'b0;
    reg  [7:0] drop_data = 8'h00;
    wire       add_clk;
    wire       add_c1j1;
    wire       add_par;
    wire [7:0] add_data;
    reg        spi_sclk  = 1'b0;
    reg        spi_csn   = 1'b1;
    reg        spi_mosi  = 1'b0;
    wire       spi_miso;
    wire       irq_n;

    wire line_clk_1, line_clk_2, line_clk_3, line_clk_4, line_clk_5, line_clk_6;
    wire line_clk_7, line_clk_8, line_clk_9, line_clk_10, line_clk_11, line_clk_12;
    wire line_data_1, line_data_2, line_data_3, line_data_4, line_data_5, line_data_6;
    wire line_data_7, line_data_8, line_data_9, line_data_10, line_data_11, line_data_12;
    wire rx_clk_1, rx_clk_2, rx_clk_3, rx_clk_4, rx_clk_5, rx_clk_6;
    wire rx_clk_7, rx_clk_8, rx_clk_9, rx_clk_10, rx_clk_11, rx_clk_12;
    wire rx_data_1, rx_data_2, rx_data_3, rx_data_4, rx_data_5, rx_data_6;
    wire rx_data_7, rx_data_8, rx_data_9, rx_data_10, rx_data_11, rx_data_12;

    reg  [CHAINS:1] chain_in = {CHAINS{1'b0}};
    wire [CHAINS:1] chain_out;

    assign {line_clk_12, line_clk_11, line_clk_10, line_clk_9, line_clk_8, line_clk_7,
            line_clk_6, line_clk_5, line_clk_4, line_clk_3, line_clk_2, line_clk_1} = 12'h000;
    assign {line_data_12, line_data_11, line_data_10, line_data_9} = 4'h0;
    assign {line_data_8, line_data_7, line_data_6, line_data_5,
            line_data_4, line_data_3, line_data_2, line_data_1} = chain_in;
    assign chain_out = {rx_data_8, rx_data_7, rx_data_6, rx_data_5,
                        rx_data_4, rx_data_3, rx_data_2, rx_data_1};

    hingeback dut (.*);

    // Shift clock at 25 MHz
    always #20 core_clk = ~core_clk;

    // ========================================================================
    // Chain lengths from the report
    // ========================================================================

    integer length [1:CHAINS];
    integer longest;
    integer failed = 0;

    task read_report;
        string  path;
        string  line;
        string  word;
        integer file;
        integer chain;
        integer value;
        integer fields;

        if (!$value$plusargs("chains=%s", path)) begin
            $display("FLUSH FAIL no chain report given (+chains=FILE)");
            $finish;
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("FLUSH FAIL cannot open %s", path);
            $finish;
        end

        for (chain = 1; chain <= CHAINS; chain = chain + 1)
            length[chain] = 0;

        while ($fgets(line, file)) begin
            if ($sscanf(line, "%s", word) < 1)
                continue;
            if (line[line.len() - 1] == "\n")
                line = line.substr(0, line.len() - 2);
            fields = $sscanf(line, "chain %d length %d %s", chain, value, word);
            if (fields != 2 || chain < 1 || chain > CHAINS || value < 1 || length[chain] != 0) begin
                $display("FLUSH FAIL bad line in %s: %s", path, line);
                $finish;
            end
            length[chain] = value;
        end
        $fclose(file);

        longest = 0;
        for (chain = 1; chain <= CHAINS; chain = chain + 1) begin
            if (length[chain] == 0) begin
                $display("FLUSH FAIL %s gives no length for chain %0d", path, chain);
                $finish;
            end
            if (length[chain] > longest)
                longest = length[chain];
        end
    endtask

    // ========================================================================
    // Stream
    // ========================================================================

    // Each chain gets zeros, one marker bit, a pattern of its own and zeros
    // again. The pattern uses a seed per chain, so that two chains swapped
    // at the pins do not pass.
    integer flush;
    integer pattern;
    integer cycles;

    function [31:0] step(input [31:0] state);
        step = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
    endfunction

    function [31:0] seed(input integer chain);
        seed = 32'h1 + 32'h9e3779b9 * chain;
    endfunction

    // ========================================================================
    // Shift and compare
    // ========================================================================

    reg     [31:0] drive_state [1:CHAINS];
    reg     [31:0] check_state [1:CHAINS];
    integer        arrival     [1:CHAINS];
    integer        compared    [1:CHAINS];
    integer        errors      [1:CHAINS];
    integer        unknown     [1:CHAINS];
    integer        wrong_bit    = 0;
    integer        wrong_length = 0;
    integer        cycle;
    integer        chain;
    integer        position;
    reg            expected;
    reg            seen;

    initial begin
        read_report;

        // Fault injection for checking the bench itself
        if ($value$plusargs("wrong_length=%d", wrong_length) && wrong_length >= 1 && wrong_length <= CHAINS)
            length[wrong_length] = length[wrong_length] + 1;
        void'($value$plusargs("wrong_bit=%d", wrong_bit));

        flush   = longest + 16;
        pattern = longest + 128;
        cycles  = flush + 1 + pattern + longest + 16;

        for (chain = 1; chain <= CHAINS; chain = chain + 1) begin
            drive_state[chain] = seed(chain);
            check_state[chain] = seed(chain);
            arrival[chain]     = -1;
            compared[chain]    = 0;
            errors[chain]      = 0;
            unknown[chain]     = 0;
        end

        #100;
        rst_n = 1'b1;

        // Outputs are read just before the falling edge that sets the next
        // input bit. Bit n of the stream therefore shows at cycle n + length.
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge core_clk);

            for (chain = 1; chain <= CHAINS; chain = chain + 1) begin
                seen     = chain_out[chain];
                position = cycle - length[chain];

                if (cycle >= flush && arrival[chain] < 0 && seen === 1'b1)
                    arrival[chain] = cycle - flush;

                if (position >= 0) begin
                    if (position > flush && position <= flush + pattern)
                        check_state[chain] = step(check_state[chain]);
                    expected = position == flush ||
                               (position > flush && position <= flush + pattern && check_state[chain][0]);
                    if (chain == wrong_bit && position == flush + pattern / 2)
                        expected = ~expected;
                    if (position >= flush && position <= flush + pattern)
                        compared[chain] = compared[chain] + 1;
                    if (seen !== expected) begin
                        errors[chain] = errors[chain] + 1;
                        if (seen !== 1'b0 && seen !== 1'b1)
                            unknown[chain] = unknown[chain] + 1;
                        if (errors[chain] <= 3)
                            $display("chain %0d: rx_data_%0d %b at cycle %0d, expected %b (stream bit %0d)",
                                     chain, chain, seen, cycle, expected, position);
                    end
                end

                if (cycle > flush && cycle <= flush + pattern)
                    drive_state[chain] = step(drive_state[chain]);
                chain_in[chain] = cycle == flush ||
                                  (cycle > flush && cycle <= flush + pattern && drive_state[chain][0]);
            end
        end

        // ====================================================================
        // Summary
        // ====================================================================

        $display("");
        $display("chain  reported  measured  compared  errors  unknown");
        for (chain = 1; chain <= CHAINS; chain = chain + 1) begin
            $display("%5d  %8d  %8d  %8d  %6d  %7d", chain, length[chain], arrival[chain],
                     compared[chain], errors[chain], unknown[chain]);
            if (arrival[chain] != length[chain] || compared[chain] != pattern + 1 || errors[chain] != 0)
                failed = failed + 1;
        end
        $display("");

        if (failed == 0)
            $display("FLUSH PASS %0d chains, %0d bits each after the marker, %0d cycles",
                     CHAINS, pattern, cycles);
        else
            $display("FLUSH FAIL %0d of %0d chains", failed, CHAINS);
        $finish;
    end

endmodule

// The kit's Liberty gives the scan clock gate no function, so the
// simulation needs a model of its own.
module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable;

    always @(*)
        if (!CLK)
            enable = GATE | SCE;

    assign GCLK = CLK & enable;

endmodule
