// MAC lanes, adder tree, vector buffer and write-back scaling of the detector.
module jd_mac_array #(
    parameter LANES = 4
) (
    input  wire               clk,
    input  wire               rst_n,

    input  wire [127:0]       bank_read_data,
    input  wire [31:0]        inv_read_data,
    input  wire [31:0]        piv_read_data,
    input  wire [31:0]        mf0_read_data,
    input  wire [31:0]        mf1_read_data,

    input  wire [15:0]        sigma2,
    input  wire [4:0]         round_shift,
    input  wire [LANES*5-1:0] wb_shift,
    input  wire [3:0]         scale_shift,

    input  wire [LANES-1:0]   lane_valid,
    input  wire [LANES-1:0]   lane_first,
    input  wire [LANES-1:0]   lane_use_init,
    input  wire [LANES-1:0]   lane_round,
    input  wire               conj_a,
    input  wire               conj_b,
    input  wire               negate,
    input  wire               operand_a_from_buffer,
    input  wire [3:0]         bank_select,
    input  wire               buffer_tree,
    input  wire [31:0]        lane_select,
    input  wire [31:0]        broadcast_select,
    input  wire [LANES-1:0]   init_load,
    input  wire [2:0]         init_source,
    input  wire               init_conj,
    input  wire               init_diagonal,
    input  wire [3:0]         init_offset,
    input  wire               scale_capture,

    input  wire               load_valid,
    input  wire [4:0]         load_entry,
    input  wire [2:0]         load_source,

    input  wire               tree_load,
    input  wire [LANES-1:0]   wb_enable,
    input  wire               wb_tree,
    input  wire [LANES-1:0]   tree_to_init,

    input  wire               direct_write,
    input  wire [4:0]         direct_entry,
    input  wire [LANES-1:0]   direct_lanes,
    input  wire               hold_load,
    input  wire               pivot_hold_load,

    input  wire               scale_start,
    input  wire               scale_from_pivot,
    input  wire               scale_negate,
    input  wire               scale_hold_start,
    input  wire               scale_diagonal_start,
    input  wire               rsqrt_result_valid,
    input  wire [15:0]        rsqrt_result,
    input  wire               scale_buffer_write,
    input  wire [4:0]         scale_buffer_entry,

    output wire [LANES*32-1:0] lane_result,
    output wire [LANES-1:0]   lane_saturated,
    output reg  [31:0]        scale_result,
    output reg                scale_saturated,
    output wire               pivot_clamped
);

    localparam [2:0] INIT_INV = 3'd0;
    localparam [2:0] INIT_MF0 = 3'd1;
    localparam [2:0] INIT_MF1 = 3'd2;
    localparam [2:0] INIT_BANK = 3'd3;
    localparam [2:0] INIT_BUFFER = 3'd4;

    localparam [2:0] LOAD_BANK0 = 3'd0;
    localparam [2:0] LOAD_BANK1 = 3'd1;
    localparam [2:0] LOAD_BANK2 = 3'd2;
    localparam [2:0] LOAD_BANK3 = 3'd3;
    localparam [2:0] LOAD_INV = 3'd4;
    localparam [2:0] LOAD_PIV = 3'd5;
    localparam [2:0] LOAD_MF0 = 3'd6;

    genvar l;
    genvar e;

    // VECTOR BUFFER
    wire [1023:0] buffer;
    reg  [31:0]   load_data;
    wire [31:0]   direct_data;
    reg  [31:0]   direct_lane_data;
    wire [31:0]   scale_value;

    always @(*) begin
        case (load_source)
            LOAD_BANK0: load_data = bank_read_data[31:0];
            LOAD_BANK1: load_data = bank_read_data[63:32];
            LOAD_BANK2: load_data = bank_read_data[95:64];
            LOAD_BANK3: load_data = bank_read_data[127:96];
            LOAD_INV: load_data = inv_read_data;
            LOAD_PIV: load_data = piv_read_data;
            LOAD_MF0: load_data = mf0_read_data;
            default: load_data = mf1_read_data;
        endcase
    end

    // One lane result, or the scaled result, goes into the buffer per cycle.
    always @(*) begin : direct_select
        integer lane_index;
        direct_lane_data = lane_result[31:0];
        for (lane_index = 1; lane_index < LANES; lane_index = lane_index + 1) begin
            if (direct_lanes[lane_index])
                direct_lane_data = lane_result[lane_index*32 +: 32];
        end
    end

    assign direct_data = scale_buffer_write ? scale_value : direct_lane_data;

    wire [4:0] direct_target = scale_buffer_write ? scale_buffer_entry : direct_entry;
    wire       direct_valid = scale_buffer_write | direct_write;

    generate
        for (e = 0; e < 32; e = e + 1) begin : entry
            reg  [31:0] word;
            wire        load_hit = load_valid & (load_entry == e);
            wire        direct_hit = direct_valid & (direct_target == e);

            always @(posedge clk) begin
                if (load_hit)
                    word <= load_data;
                else if (direct_hit)
                    word <= direct_data;
            end

            assign buffer[e*32 +: 32] = word;
        end
    endgenerate

    // BUFFER READ
    // AND-OR selects with one-hot registered controls, built as eight groups of four entries whose outputs are kept
    // through synthesis. Mapped freely, each select became a chain of about 16 gates, which gave the worst setup
    // paths of the routed runs s05 and s06 (select registers to the lanes' operand and initial-value registers).
    genvar g;
    wire [31:0] broadcast_group [0:7];

    generate
        for (g = 0; g < 8; g = g + 1) begin : broadcast_read
            (* keep *) wire [31:0] group_data =
                  (buffer[(4*g)*32 +: 32]     & {32{broadcast_select[4*g]}})
                | (buffer[(4*g + 1)*32 +: 32] & {32{broadcast_select[4*g + 1]}})
                | (buffer[(4*g + 2)*32 +: 32] & {32{broadcast_select[4*g + 2]}})
                | (buffer[(4*g + 3)*32 +: 32] & {32{broadcast_select[4*g + 3]}});
            assign broadcast_group[g] = group_data;
        end
    endgenerate

    wire [31:0] broadcast_data = broadcast_group[0] | broadcast_group[1] | broadcast_group[2] | broadcast_group[3]
                               | broadcast_group[4] | broadcast_group[5] | broadcast_group[6] | broadcast_group[7];

    // OPERAND SELECTION
    // Lane l works on column or term LANES*g + l, which sits in bank (LANES*g + l) mod 4.
    wire [31:0] bank_word [0:3];

    assign bank_word[0] = bank_read_data[31:0];
    assign bank_word[1] = bank_read_data[63:32];
    assign bank_word[2] = bank_read_data[95:64];
    assign bank_word[3] = bank_read_data[127:96];

    reg [31:0] common_init;

    always @(*) begin
        case (init_source)
            INIT_MF0: common_init = mf0_read_data;
            INIT_MF1: common_init = mf1_read_data;
            INIT_BUFFER: common_init = broadcast_data;
            default: common_init = inv_read_data;
        endcase
    end

    // The diagonal of R0 takes sigma^2. An initial value init_offset bits finer than its sum enters shifted by that
    // much less, so the write-back's rounding constant goes into its real part here, ahead of the shift.
    wire [15:0] round_add = (init_offset == 4'd0) ? 16'd0 : (16'd1 << (init_offset - 4'd1));
    wire [15:0] init_add = init_diagonal ? sigma2 : round_add;

    // ADDER TREE
    wire [39:0] accumulator_re [0:LANES-1];
    wire [39:0] accumulator_im [0:LANES-1];
    reg  [39:0] tree_sum_re;
    reg  [39:0] tree_sum_im;
    reg  [39:0] tree_re;
    reg  [39:0] tree_im;

    always @(*) begin : tree_add
        integer lane_index;
        tree_sum_re = 40'd0;
        tree_sum_im = 40'd0;
        for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin
            tree_sum_re = tree_sum_re + accumulator_re[lane_index];
            tree_sum_im = tree_sum_im + accumulator_im[lane_index];
        end
    end

    always @(posedge clk) begin
        if (tree_load) begin
            tree_re <= tree_sum_re;
            tree_im <= tree_sum_im;
        end
    end

    // LANES
    generate
        for (l = 0; l < LANES; l = l + 1) begin : lane
            reg [31:0] bank_operand;

            always @(*) begin : lane_read
                integer index;
                bank_operand = 32'd0;
                for (index = 0; index < 4; index = index + 1) begin
                    bank_operand = bank_operand | (bank_word[index] & {32{bank_select[(index - l) & 3]}});
                end
            end

            // Entry i is selected by lane_select[(i & 16) | ((i - l) & 15)], in kept groups of four as above.
            wire [31:0] lane_group [0:7];

            for (g = 0; g < 8; g = g + 1) begin : lane_buffer_read
                (* keep *) wire [31:0] group_data =
                      (buffer[(4*g)*32 +: 32]     & {32{lane_select[((4*g) & 16)     | ((4*g - l) & 15)]}})
                    | (buffer[(4*g + 1)*32 +: 32] & {32{lane_select[((4*g + 1) & 16) | ((4*g + 1 - l) & 15)]}})
                    | (buffer[(4*g + 2)*32 +: 32] & {32{lane_select[((4*g + 2) & 16) | ((4*g + 2 - l) & 15)]}})
                    | (buffer[(4*g + 3)*32 +: 32] & {32{lane_select[((4*g + 3) & 16) | ((4*g + 3 - l) & 15)]}});
                assign lane_group[g] = group_data;
            end

            wire [31:0] lane_buffer_data = lane_group[0] | lane_group[1] | lane_group[2] | lane_group[3]
                                         | lane_group[4] | lane_group[5] | lane_group[6] | lane_group[7];

            wire [31:0] operand_b = buffer_tree ? lane_buffer_data : broadcast_data;
            wire [31:0] operand_a = operand_a_from_buffer ? lane_buffer_data : bank_operand;
            wire [31:0] init_value = (init_source == INIT_BANK) ? bank_operand : common_init;

            jd_mac_lane u_lane (
                .clk              (clk),
                .rst_n            (rst_n),
                .product_valid    (lane_valid[l]),
                .first            (lane_first[l]),
                .use_init         (lane_use_init[l]),
                .round            (lane_round[l]),
                .conj_a           (conj_a),
                .conj_b           (conj_b),
                .negate           (negate),
                .operand_a        (operand_a),
                .operand_b        (operand_b),
                .init_load        (init_load[l]),
                .init_value       (init_value),
                .init_conj        (init_conj),
                .init_add         (init_add),
                .round_shift      (round_shift),
                .init_load_wide   (tree_to_init[l]),
                .init_wide_re     (tree_re),
                .init_wide_im     (tree_im),
                .accumulator_re   (accumulator_re[l]),
                .accumulator_im   (accumulator_im[l]),
                .wb_enable        (wb_enable[l]),
                .wb_tree          (wb_tree),
                .tree_re          (tree_re),
                .tree_im          (tree_im),
                .wb_shift         (wb_shift[l*5 +: 5]),
                .result           (lane_result[l*32 +: 32]),
                .result_saturated (lane_saturated[l])
            );
        end
    endgenerate

    // PIVOT
    // The pivot is the real part of the lane 0 result, clamped to at least 1.
    wire signed [15:0] pivot_raw = lane_result[15:0];

    assign pivot_clamped = (pivot_raw < 16'sd1);
    wire [15:0]        pivot = pivot_clamped ? 16'd1 : pivot_raw;

    // SCALING OPERANDS
    reg [5:1][15:0] scale_pipe;
    reg [31:0] hold;
    reg [15:0] pivot_hold;
    reg [15:0] reciprocal;

    always @(posedge clk) begin
        if (scale_capture)
            scale_pipe[1] <= piv_read_data[15:0];
        scale_pipe[2] <= scale_pipe[1];
        scale_pipe[3] <= scale_pipe[2];
        scale_pipe[4] <= scale_pipe[3];
        scale_pipe[5] <= scale_pipe[4];
    end

    always @(posedge clk) begin
        if (hold_load)
            hold <= lane_result[31:0];
        if (pivot_hold_load)
            pivot_hold <= pivot;
        if (rsqrt_result_valid)
            reciprocal <= rsqrt_result;
    end

    // SCALING MULTIPLY
    reg  [31:0] scale_operand;
    reg  [15:0] scale_factor;

    always @(*) begin
        if (scale_hold_start) begin
            scale_operand = hold;
            scale_factor = rsqrt_result_valid ? rsqrt_result : reciprocal;
        end else if (scale_diagonal_start) begin
            scale_operand = {16'd0, pivot_hold};
            scale_factor = reciprocal;
        end else begin
            scale_operand = lane_result[31:0];
            scale_factor = scale_from_pivot ? reciprocal : scale_pipe[5];
        end
    end

    // The operands are registered first, so that the selection and the negation stay
    // out of the multiplier stage.
    wire               scale_any = scale_start | scale_hold_start | scale_diagonal_start;
    wire               scale_minus = scale_negate & scale_start;
    wire signed [16:0] operand_re_wide = {scale_operand[15], scale_operand[15:0]};
    wire signed [16:0] operand_im_wide = {scale_operand[31], scale_operand[31:16]};
    reg  signed [16:0] scale_operand_re;
    reg  signed [16:0] scale_operand_im;
    reg  signed [15:0] scale_factor_signed;
    reg                scale_active_1;

    always @(posedge clk) begin
        if (scale_any) begin
            scale_operand_re <= scale_minus ? -operand_re_wide : operand_re_wide;
            scale_operand_im <= scale_minus ? -operand_im_wide : operand_im_wide;
            scale_factor_signed <= {1'b0, scale_factor[14:0]};
        end
    end

    reg signed [32:0]  scaled_re;
    reg signed [32:0]  scaled_im;

    always @(posedge clk) begin
        if (scale_active_1) begin
            scaled_re <= scale_operand_re * scale_factor_signed;
            scaled_im <= scale_operand_im * scale_factor_signed;
        end
    end

    reg scale_active;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scale_active_1 <= 1'b0;
            scale_active <= 1'b0;
        end else begin
            scale_active_1 <= scale_any;
            scale_active <= scale_active_1;
        end
    end

    // SCALING WRITE-BACK
    // The shift is fixed for a slot, so it is taken from a register to keep the exponent
    // decode off the path into the vector buffer. The real and the imaginary shifter have
    // a copy each, which halves the fanout of its bits.
    reg  [3:0]         scale_pre_shift;
    reg  [3:0]         scale_pre_shift_im;

    always @(posedge clk) begin
        scale_pre_shift <= scale_shift - 4'd1;
        scale_pre_shift_im <= scale_shift - 4'd1;
    end

    wire signed [32:0] scale_pre_re = scaled_re >>> scale_pre_shift;
    wire signed [32:0] scale_pre_im = scaled_im >>> scale_pre_shift_im;

    // Rounding adds the last bit shifted out to the quotient. The range is judged on the
    // quotient and that bit, so the increment covers only the 16 kept bits and stays off
    // the saturation decision.
    wire signed [31:0] scale_quotient_re = scale_pre_re[32:1];
    wire signed [31:0] scale_quotient_im = scale_pre_im[32:1];
    wire               scale_half_re = scale_pre_re[0];
    wire               scale_half_im = scale_pre_im[0];
    wire               scale_high_re = ~scale_quotient_re[31] & ((scale_quotient_re[30:15] != 16'd0) | (scale_half_re & (scale_quotient_re[14:0] == 15'h7fff)));
    wire               scale_high_im = ~scale_quotient_im[31] & ((scale_quotient_im[30:15] != 16'd0) | (scale_half_im & (scale_quotient_im[14:0] == 15'h7fff)));
    wire               scale_low_re = scale_quotient_re[31] & (scale_quotient_re[30:15] != 16'hffff) & ~(scale_half_re & (scale_quotient_re[30:0] == 31'h7fff7fff));
    wire               scale_low_im = scale_quotient_im[31] & (scale_quotient_im[30:15] != 16'hffff) & ~(scale_half_im & (scale_quotient_im[30:0] == 31'h7fff7fff));
    wire [15:0]        scale_sum_re = scale_quotient_re[15:0] + {15'd0, scale_half_re};
    wire [15:0]        scale_sum_im = scale_quotient_im[15:0] + {15'd0, scale_half_im};
    wire               scale_overflow_re = scale_high_re | scale_low_re;
    wire               scale_overflow_im = scale_high_im | scale_low_im;
    wire [15:0]        scale_value_re = scale_high_re ? 16'h7fff : (scale_low_re ? 16'h8000 : scale_sum_re);
    wire [15:0]        scale_value_im = scale_high_im ? 16'h7fff : (scale_low_im ? 16'h8000 : scale_sum_im);
    assign scale_value = {scale_value_im, scale_value_re};

    always @(posedge clk) begin
        if (scale_active)
            scale_result <= scale_value;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            scale_saturated <= 1'b0;
        else
            scale_saturated <= scale_active & (scale_overflow_re | scale_overflow_im);
    end

endmodule
