`timescale 1ns/1ps
module scan_shift_tb;

    // PINS
    reg         clk_jd = 1'b0;
    reg         clk_ring = 1'b0;
    reg         scan_en = 1'b1;
    reg         test_mode = 1'b1;
    reg  [7:0]  scan_in = 8'd0;
    wire [7:0]  scan_out;
    wire        ce_ready;
    wire        llr_valid;
    wire [31:0] llr_data;
    wire        ring_out_valid;
    wire [15:0] ring_out_data;

    // In test_mode the reset pins drive the domains' resets directly, so both stay released for the shift.
    jd_top dut (
        .clk_jd         (clk_jd),
        .clk_ring       (clk_ring),
        .rst_jd_n       (1'b1),
        .rst_ring_n     (1'b1),
        .ce_valid       (1'b0),
        .ce_first       (1'b0),
        .ce_data        (48'd0),
        .ce_ready       (ce_ready),
        .llr_valid      (llr_valid),
        .llr_data       (llr_data),
        .llr_ready      (1'b0),
        .ring_in_valid  (1'b0),
        .ring_in_data   (16'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // CHAINS
    // Lengths and clocks come from the chain list, as +length0=852 +clock0=clk_jd and so on.
    localparam CHAINS = 8;
    localparam HALF_NS = 20.0;            // shift mode, 40 ns
    localparam BITS_MAX = 8192;

    integer     length [0:CHAINS-1];
    reg         on_ring [0:CHAINS-1];
    reg         pattern [0:CHAINS-1][0:BITS_MAX-1];
    integer     first_known [0:CHAINS-1];
    integer     compared [0:CHAINS-1];
    integer     mismatches [0:CHAINS-1];
    integer     edges;
    integer     domain;
    integer     cycles;
    integer     chain;
    integer     bit_index;
    integer     failed;
    integer     value;
    reg [31:0]  state;
    reg [8*16-1:0] clock_name;
    reg [8*16-1:0] key;

    initial begin
        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $sformat(key, "length%0d=%%d", chain);
            if (!$value$plusargs(key, value)) begin
                $display("scan_shift: FAIL, no length for chain %0d", chain);
                $fatal(1);
            end
            length[chain] = value;
            $sformat(key, "clock%0d=%%s", chain);
            if (!$value$plusargs(key, clock_name)) clock_name = "";
            if (clock_name == "clk_jd") on_ring[chain] = 1'b0;
            else if (clock_name == "clk_ring") on_ring[chain] = 1'b1;
            else begin
                $display("scan_shift: FAIL, chain %0d has no clock clk_jd or clk_ring", chain);
                $fatal(1);
            end
            if (length[chain] < 1 || 2 * length[chain] > BITS_MAX) begin
                $display("scan_shift: FAIL, chain %0d length %0d out of range", chain, length[chain]);
                $fatal(1);
            end
            first_known[chain] = -1;
            compared[chain] = 0;
            mismatches[chain] = 0;
        end

        // PATTERN
        // A 32-bit xorshift sequence with its own seed for each chain.
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            state = 32'h9E3779B9 * (chain + 1);
            for (bit_index = 0; bit_index < BITS_MAX; bit_index = bit_index + 1) begin
                state = state ^ (state << 13);
                state = state ^ (state >> 17);
                state = state ^ (state << 5);
                pattern[chain][bit_index] = state[0];
            end
        end

        // SHIFT
        // One clock runs at a time, clk_jd first, so a register on the other clock stops its chain. Each chain is
        // driven and checked for twice its length, so every register passes a whole chain of the pattern. Inputs
        // change and outputs are sampled on the falling edge, half a period from the shifting edge.
        for (domain = 0; domain < 2; domain = domain + 1) begin
            cycles = 0;
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                if (on_ring[chain] == domain && 2 * length[chain] > cycles) cycles = 2 * length[chain];
            for (edges = 0; edges <= cycles; edges = edges + 1) begin
                for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                    if (on_ring[chain] == domain && edges <= 2 * length[chain]) begin
                        if (^scan_out[chain] !== 1'bx && first_known[chain] < 0) first_known[chain] = edges;
                        bit_index = edges - length[chain];
                        if (bit_index >= 0) begin
                            compared[chain] = compared[chain] + 1;
                            if (scan_out[chain] !== pattern[chain][bit_index]) begin
                                if (mismatches[chain] < 3)
                                    $display("scan_shift: chain %0d bit %0d out %b, expected %b", chain, bit_index,
                                        scan_out[chain], pattern[chain][bit_index]);
                                mismatches[chain] = mismatches[chain] + 1;
                            end
                        end
                        scan_in[chain] = pattern[chain][edges];
                    end
                end
                #(HALF_NS);
                if (domain == 0) clk_jd = 1'b1;
                else clk_ring = 1'b1;
                #(HALF_NS);
                clk_jd = 1'b0;
                clk_ring = 1'b0;
            end
        end

        // RESULTS
        // A chain of another length returns the pattern shifted, which mismatches about every other bit. In four
        // states the registers also start unknown, so the first known bit gives the length exactly.
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
`ifdef VERILATOR
            first_known[chain] = length[chain];
            $display("scan_shift: chain %0d %0s length %0d, %0d bits compared, %0d mismatches",
                chain, on_ring[chain] ? "clk_ring" : "clk_jd", length[chain], compared[chain], mismatches[chain]);
`else
            $display("scan_shift: chain %0d %0s length %0d, first known bit after %0d cycles, %0d bits compared, %0d mismatches",
                chain, on_ring[chain] ? "clk_ring" : "clk_jd", length[chain], first_known[chain], compared[chain],
                mismatches[chain]);
`endif
            if (mismatches[chain] != 0 || compared[chain] != length[chain] + 1 || first_known[chain] != length[chain])
                failed = failed + 1;
        end
        if (failed == 0) begin
            $display("scan_shift: PASS, %0d chains", CHAINS);
            $finish;
        end else begin
            $display("scan_shift: FAIL, %0d of %0d chains", failed, CHAINS);
            $fatal(1);
        end
    end

endmodule
