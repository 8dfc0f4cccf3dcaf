`timescale 1ns/1ps
module four_state_tb;

    // PINS
    reg         clk_jd = 1'b0;
    reg         clk_ring = 1'b0;
    reg         rst_jd_n = 1'b0;
    reg         rst_ring_n = 1'b0;
    reg         ce_valid = 1'b0;
    reg         ce_first = 1'b0;
    reg  [47:0] ce_data = 48'd0;
    wire        ce_ready;
    wire        llr_valid;
    wire [31:0] llr_data;
    reg         llr_ready = 1'b1;
    reg         ring_in_valid = 1'b0;
    reg  [15:0] ring_in_data = 16'd0;
    wire        ring_out_valid;
    wire [15:0] ring_out_data;
    reg         scan_en = 1'b0;
    reg         test_mode = 1'b0;
    reg  [7:0]  scan_in = 8'd0;
    wire [7:0]  scan_out;

    jd_top dut (
        .clk_jd         (clk_jd),
        .clk_ring       (clk_ring),
        .rst_jd_n       (rst_jd_n),
        .rst_ring_n     (rst_ring_n),
        .ce_valid       (ce_valid),
        .ce_first       (ce_first),
        .ce_data        (ce_data),
        .ce_ready       (ce_ready),
        .llr_valid      (llr_valid),
        .llr_data       (llr_data),
        .llr_ready      (llr_ready),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // CLOCKS
    always #4.069 clk_jd = ~clk_jd;
    always #25.0 clk_ring = ~clk_ring;

    // SETTINGS
    localparam RESET_NS = 200.0;          // the specification's minimum reset length
    localparam WORDS_MAX = 4096;

    reg [48:0]  ce_words [0:WORDS_MAX-1];
    reg [1023:0] ce_file;
    integer     settle_cycles;
    integer     cycles_max;
    integer     slot_words;
    integer     codes;
    integer     index;

    // CHECKS
    // Outputs are sampled on the falling edge of their clock, where the netlist has settled. scan_out is left
    // out, because in the functional mode it shows the last register of a chain, a data register without reset.
    reg         checking_jd = 1'b0;
    reg         checking_ring = 1'b0;
    integer     samples = 0;
    integer     unknown = 0;
    integer     llr_words = 0;
    integer     first_flags = 0;
    integer     last_flags = 0;

    task report_unknown(input [8*16-1:0] name, input [1:0] value);
        begin
            unknown = unknown + 1;
            if (unknown <= 10)
                $display("four_state: %0s unknown (%b) at %0.3f ns", name, value, $realtime);
        end
    endtask

    always @(negedge clk_jd) begin
        if (checking_jd) begin
            samples = samples + 1;
            if (^ce_ready === 1'bx) report_unknown("ce_ready", ce_ready);
            if (^llr_valid === 1'bx) report_unknown("llr_valid", llr_valid);
            if (llr_valid === 1'b1) begin
                if (^llr_data[31:30] === 1'bx) report_unknown("llr_data[31:30]", llr_data[31:30]);
                if (llr_ready) begin
                    llr_words = llr_words + 1;
                    if (llr_data[30] === 1'b1) first_flags = first_flags + 1;
                    if (llr_data[31] === 1'b1) last_flags = last_flags + 1;
                end
            end
        end
    end

    always @(negedge clk_ring) begin
        if (checking_ring && ^ring_out_valid === 1'bx) report_unknown("ring_out_valid", ring_out_valid);
    end

    // STIMULUS
    initial begin
        if (!$value$plusargs("ce=%s", ce_file)) ce_file = "tests/cases/small.ce.hex";
        if (!$value$plusargs("settle=%d", settle_cycles)) settle_cycles = 300;
        if (!$value$plusargs("cycles=%d", cycles_max)) cycles_max = 20000;
        for (index = 0; index < WORDS_MAX; index = index + 1) ce_words[index] = 49'bx;
        $readmemh(ce_file, ce_words);
        codes = ce_words[0][4:0];
        slot_words = 1 + codes * (codes + 1) / 2 + codes * codes + 22 * codes;
        if (ce_words[0][48] !== 1'b1 || codes < 1 || codes > 16 || ^ce_words[slot_words - 1] === 1'bx) begin
            $display("four_state: FAIL, %0s does not begin with a whole slot", ce_file);
            $fatal(1);
        end

        // Both resets from time 0, released apart so that each domain leaves reset on its own.
        #(RESET_NS);
        rst_jd_n = 1'b1;
        checking_jd = 1'b1;
        #(RESET_NS / 2);
        rst_ring_n = 1'b1;
        checking_ring = 1'b1;

        // One slot on the ce_ link, offered without gaps.
        index = 0;
        @(posedge clk_jd);
        #1;
        while (index < slot_words && samples < cycles_max) begin
            ce_valid = 1'b1;
            ce_first = ce_words[index][48];
            ce_data = ce_words[index][47:0];
            @(posedge clk_jd);
            if (ce_ready === 1'b1) index = index + 1;
            #1;
        end
        ce_valid = 1'b0;
        ce_first = 1'b0;
        ce_data = 48'd0;

        // The slot's LLR words, then a quiet stretch.
        while (last_flags == 0 && samples < cycles_max) @(negedge clk_jd);
        repeat (settle_cycles) @(negedge clk_jd);
        checking_jd = 1'b0;
        checking_ring = 1'b0;

        $display("four_state: %0d clk_jd cycles checked, slot of K = %0d (%0d words), %0d LLR words (%0d first, %0d last), %0d unknown samples",
            samples, codes, slot_words, llr_words, first_flags, last_flags, unknown);
        if (unknown == 0 && llr_words == 44 * codes && first_flags == 1 && last_flags == 1) begin
            $display("four_state: PASS");
            $finish;
        end else begin
            $display("four_state: FAIL");
            $fatal(1);
        end
    end

endmodule
