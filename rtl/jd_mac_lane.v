// One complex multiply-accumulate lane with its initial value and write-back rounding.
module jd_mac_lane (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        product_valid,
    input  wire        first,
    input  wire        use_init,
    input  wire        round,
    input  wire        conj_a,
    input  wire        conj_b,
    input  wire        negate,
    input  wire [31:0] operand_a,
    input  wire [31:0] operand_b,

    input  wire        init_load,
    input  wire [31:0] init_value,
    input  wire        init_conj,
    input  wire [15:0] init_add,
    input  wire [4:0]  round_shift,
    input  wire        init_load_wide,
    input  wire [39:0] init_wide_re,
    input  wire [39:0] init_wide_im,

    output wire [39:0] accumulator_re,
    output wire [39:0] accumulator_im,

    input  wire        wb_enable,
    input  wire        wb_tree,
    input  wire [39:0] tree_re,
    input  wire [39:0] tree_im,
    input  wire [4:0]  wb_shift,
    output reg  [31:0] result,
    output reg         result_saturated
);

    // OPERAND REGISTERS
    // The product uses four multipliers: with s = -1 for one conjugate,
    // re = ar*br - s*ai*bi and im = s*ar*bi + ai*br.
    // A conjugate on operand a is taken as the conjugate of the whole product.
    // There is no pre-adder, so the operand stage holds only the bank and buffer selects.
    wire               swap_sign = conj_a ^ conj_b;

    // Radix-4 Booth digit {negative, two, one} of the bit triple {b[2k+1], b[2k], b[2k-1]}.
    // A triple of ones gives a negative zero, which the product corrects with its carry.
    function [2:0] booth_digit;
        input [2:0] bits;
        begin
            booth_digit[0] = bits[1] ^ bits[0];
            booth_digit[1] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
            booth_digit[2] = bits[2];
        end
    endfunction

    function [23:0] booth_digits;
        input [15:0] multiplier;
        reg   [16:0] bits;
        integer      index;
        begin
            booth_digits = 24'd0;
            bits = {multiplier, 1'b0};
            for (index = 0; index < 8; index = index + 1) begin
                booth_digits = {booth_digit(bits[2:0]), booth_digits[23:3]};
                bits = bits >> 2;
            end
        end
    endfunction

    reg signed [15:0] a_re;             // for p_rr
    reg signed [15:0] a_re_ri;          // for p_ri
    reg signed [15:0] a_im;             // for p_ii
    reg signed [15:0] a_im_ir;          // for p_ir
    reg        [23:0] b_re_digits;      // for p_rr
    reg        [23:0] b_re_digits_ir;   // for p_ir
    reg        [23:0] b_im_digits;      // for p_ii
    reg        [23:0] b_im_digits_ri;   // for p_ri
    reg               valid_1;
    reg               first_1;
    reg               use_init_1;
    reg               round_1;
    reg  [4:0]        shift_1;
    reg               swap_1;
    reg               sign_re_1;
    reg               sign_im_1;

    // The b operands are registered as Booth digits, so the recoding is done a cycle ahead
    // of the multipliers. Each multiplier has its own copy of the digits and of the a
    // operand to halve their fanout. An op without a product enters zero operands, whose
    // digits are zero, so its terms are zero.
    always @(posedge clk) begin
        if (product_valid | valid_1) begin
            a_re <= product_valid ? operand_a[15:0] : 16'sd0;
            a_re_ri <= product_valid ? operand_a[15:0] : 16'sd0;
            a_im <= product_valid ? operand_a[31:16] : 16'sd0;
            a_im_ir <= product_valid ? operand_a[31:16] : 16'sd0;
            b_re_digits <= product_valid ? booth_digits(operand_b[15:0]) : 24'd0;
            b_re_digits_ir <= product_valid ? booth_digits(operand_b[15:0]) : 24'd0;
            b_im_digits <= product_valid ? booth_digits(operand_b[31:16]) : 24'd0;
            b_im_digits_ri <= product_valid ? booth_digits(operand_b[31:16]) : 24'd0;
        end
    end

    // The valid bits reset to one, so that the clock edges during reset clear the
    // operand and product registers that an aborted op may have left behind.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b1;
            first_1 <= 1'b0;
            use_init_1 <= 1'b0;
            round_1 <= 1'b0;
            shift_1 <= 5'd1;
            swap_1 <= 1'b0;
            sign_re_1 <= 1'b0;
            sign_im_1 <= 1'b0;
        end else begin
            valid_1 <= product_valid;
            first_1 <= first;
            use_init_1 <= use_init;
            round_1 <= round;
            shift_1 <= round_shift;
            swap_1 <= swap_sign;
            sign_re_1 <= negate;
            sign_im_1 <= negate ^ conj_a;
        end
    end

    // PARTIAL PRODUCTS
    reg signed [31:0] p_rr;
    reg signed [31:0] p_ii;
    reg signed [31:0] p_ri;
    reg signed [31:0] p_ir;
    reg               valid_2;
    reg               first_2;
    reg               base_acc_2;
    reg               base_init_2;
    reg  [31:0]       start_constant_2;
    reg               swap_2;
    reg               sign_re_2;
    reg               sign_im_2;

    // Signed 16 x 16 product from the Booth digits of the multiplier. Each row enters with
    // its sign bit inverted, and the constant 0xAAAB0000 stands for the sign extensions.
    // The carry of a negative row enters at the row's lowest weight.
    function [31:0] booth_product;
        input [15:0] multiplicand;
        input [23:0] digits;
        reg   [17:0] extended;
        reg   [23:0] remaining;
        reg   [16:0] row;
        reg   [31:0] sum;
        integer      index;
        begin
            extended = {multiplicand[15], multiplicand, 1'b0};
            remaining = digits;
            sum = 32'hAAAB_0000;
            for (index = 0; index < 8; index = index + 1) begin
                row = (({17{remaining[0]}} & extended[17:1]) | ({17{remaining[1]}} & extended[16:0])) ^ {17{remaining[2]}};
                sum = sum + ({15'd0, ~row[16], row[15:0]} << (2 * index)) + ({31'd0, remaining[2]} << (2 * index));
                remaining = remaining >> 3;
            end
            booth_product = sum;
        end
    endfunction

    always @(posedge clk) begin
        if (valid_1 | valid_2) begin
            p_rr <= booth_product(a_re, b_re_digits);
            p_ii <= booth_product(a_im, b_im_digits);
            p_ri <= booth_product(a_re_ri, b_im_digits_ri);
            p_ir <= booth_product(a_im_ir, b_re_digits_ir);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_2 <= 1'b1;
            first_2 <= 1'b0;
            base_acc_2 <= 1'b1;
            base_init_2 <= 1'b0;
            start_constant_2 <= 32'd0;
            swap_2 <= 1'b0;
            sign_re_2 <= 1'b0;
            sign_im_2 <= 1'b0;
        end else begin
            valid_2 <= valid_1;
            first_2 <= first_1;
            base_acc_2 <= ~first_1;
            base_init_2 <= first_1 & use_init_1;
            start_constant_2 <= (first_1 & ~use_init_1 & round_1) ? (32'd1 << (shift_1 - 5'd1)) : 32'd0;
            swap_2 <= swap_1;
            sign_re_2 <= sign_re_1;
            sign_im_2 <= sign_im_1;
        end
    end

    // Terms of the accumulation. A subtracted term enters inverted with a carry of one.
    wire        minus_rr_re = sign_re_2;
    wire        minus_ii_re = ~(sign_re_2 ^ swap_2);
    wire        minus_ri_im = sign_im_2 ^ swap_2;
    wire        minus_ir_im = sign_im_2;

    wire [39:0] rr_wide = {{8{p_rr[31]}}, p_rr};
    wire [39:0] ii_wide = {{8{p_ii[31]}}, p_ii};
    wire [39:0] ri_wide = {{8{p_ri[31]}}, p_ri};
    wire [39:0] ir_wide = {{8{p_ir[31]}}, p_ir};
    wire [39:0] term_rr_re = rr_wide ^ {40{minus_rr_re}};
    wire [39:0] term_ii_re = ii_wide ^ {40{minus_ii_re}};
    wire [39:0] term_ri_im = ri_wide ^ {40{minus_ri_im}};
    wire [39:0] term_ir_im = ir_wide ^ {40{minus_ir_im}};
    wire [1:0]  carry_re = {1'b0, minus_rr_re} + {1'b0, minus_ii_re};
    wire [1:0]  carry_im = {1'b0, minus_ri_im} + {1'b0, minus_ir_im};

    // INITIAL VALUE
    // Every sum starts with the rounding constant 2^(n-1) of its write-back, in the
    // initial value or in one lane's accumulator. The initial value is shifted by n
    // too, so the constant fills a bit that is zero.
    // The selected value is held first and aligned in the next cycle, which the two
    // cycles from the operand stage to the first accumulation allow. A tree value in
    // the same cycle wins, as it did when both went straight into the register.
    reg  [31:0] init_held;
    reg         init_held_conj;
    reg  [15:0] init_held_add;
    reg  [4:0]  init_held_shift;
    reg         init_held_valid;

    always @(posedge clk) begin
        if (init_load) begin
            init_held <= init_value;
            init_held_conj <= init_conj;
            init_held_add <= init_add;
            init_held_shift <= round_shift;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            init_held_valid <= 1'b0;
        else
            init_held_valid <= init_load;
    end

    wire signed [39:0] round_constant = 40'sd1 <<< (init_held_shift - 5'd1);
    wire signed [16:0] init_re_narrow = {init_held[15], init_held[15:0]} + {1'b0, init_held_add};
    wire signed [16:0] init_im_value = {init_held[31], init_held[31:16]};
    wire signed [16:0] init_im_narrow = init_held_conj ? -init_im_value : init_im_value;
    wire signed [39:0] init_re_wide = {{23{init_re_narrow[16]}}, init_re_narrow};
    wire signed [39:0] init_im_wide = {{23{init_im_narrow[16]}}, init_im_narrow};

    reg signed [39:0] init_re;
    reg signed [39:0] init_im;

    always @(posedge clk) begin
        if (init_load_wide) begin
            init_re <= init_wide_re;
            init_im <= init_wide_im;
        end else if (init_held_valid) begin
            init_re <= (init_re_wide <<< init_held_shift) | round_constant;
            init_im <= (init_im_wide <<< init_held_shift) | round_constant;
        end
    end

    // One initial value a cycle
    always @(posedge clk) begin
        assert (!(init_load && init_load_wide));
    end

    // ACCUMULATOR
    reg signed [39:0] acc_re;
    reg signed [39:0] acc_im;

    // The base of the sum is picked by two exclusive flags formed a stage earlier, so
    // the adders wait for one AND-OR level and not for two selects in a row. A sum that
    // starts from its rounding constant 2^(n-1) finds it decoded a stage earlier too, in
    // start_constant_2, which is zero otherwise.
    wire signed [39:0] base_re = ({40{base_acc_2}} & acc_re) | ({40{base_init_2}} & init_re) | {8'd0, start_constant_2};
    wire signed [39:0] base_im = ({40{base_acc_2}} & acc_im) | ({40{base_init_2}} & init_im) | {8'd0, start_constant_2};

    always @(posedge clk) begin
        if (valid_2 | first_2) begin
            acc_re <= base_re + term_rr_re + term_ii_re + {38'd0, carry_re};
            acc_im <= base_im + term_ri_im + term_ir_im + {38'd0, carry_im};
        end
    end

    assign accumulator_re = acc_re;
    assign accumulator_im = acc_im;

    // WRITE-BACK
    // The sum already holds its rounding constant, so rounding is a shift. The result
    // saturates when any bit above the 16 kept ones differs from the sign.
    wire signed [39:0] wb_source_re = wb_tree ? tree_re : acc_re;
    wire signed [39:0] wb_source_im = wb_tree ? tree_im : acc_im;
    wire signed [39:0] shifted_re = wb_source_re >>> wb_shift;
    wire signed [39:0] shifted_im = wb_source_im >>> wb_shift;
    wire [5:0]         high_start = {1'b0, wb_shift} + 6'd15;
    wire [39:0]        high_mask = {40{1'b1}} << high_start;
    wire               overflow_re = (((wb_source_re ^ {40{wb_source_re[39]}}) & high_mask) != 40'd0);
    wire               overflow_im = (((wb_source_im ^ {40{wb_source_im[39]}}) & high_mask) != 40'd0);
    wire [15:0]        saturated_re = overflow_re ? {wb_source_re[39], {15{~wb_source_re[39]}}} : shifted_re[15:0];
    wire [15:0]        saturated_im = overflow_im ? {wb_source_im[39], {15{~wb_source_im[39]}}} : shifted_im[15:0];

    always @(posedge clk) begin
        if (wb_enable)
            result <= {saturated_im, saturated_re};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            result_saturated <= 1'b0;
        else
            result_saturated <= wb_enable & (overflow_re | overflow_im);
    end

endmodule
