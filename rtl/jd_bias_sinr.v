// Per-symbol MMSE bias and SINR gain for the demapper.
module jd_bias_sinr (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        bias_valid,
    output wire        bias_ready,
    input  wire [8:0]  bias_index,
    input  wire [15:0] bias_diagonal,
    input  wire [31:0] bias_x0,
    input  wire [31:0] bias_x1,

    input  wire [3:0]  slot_exponent,
    input  wire [15:0] slot_sigma2,
    input  wire [31:0] config_modulation,
    input  wire [7:0]  config_llr_scale,
    input  wire        config_qam64,

    output reg         rsqrt_valid,
    output reg  [15:0] rsqrt_value,
    output reg  [3:0]  rsqrt_scale,
    input  wire        rsqrt_result_valid,
    input  wire [15:0] rsqrt_result,

    output reg         demap_valid,
    output reg  [8:0]  demap_index,
    output reg  [1:0]  demap_modulation,
    output reg  [15:0] demap_gain,
    output reg  [26:0] demap_threshold,
    output reg  [4:0]  demap_shift,
    output reg  [31:0] demap_x0,
    output reg  [31:0] demap_x1,
    output wire        busy
);

    localparam [15:0] QPSK_GAIN = 16'd46341;
    localparam [15:0] QAM16_GAIN = 16'd20724;
    localparam [15:0] QAM16_THRESHOLD = 16'd41449;
    localparam [14:0] U_MAX = 15'd32256;

    // CADENCE
    // One symbol is taken every fourth cycle, in beat 3. The two-stage multiplier takes
    // sigma^2 s in beat 0, the squared root in beat 1, the threshold product in beat 2
    // and the gain in beat 3, each for a different symbol. The beat is one-hot to keep
    // its decoding off the multiplier path.
    reg [3:0] beat;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            beat <= 4'b0001;
        else
            beat <= {beat[2:0], beat[3]};
    end

    assign bias_ready = beat[3];

    // LLR SCALE
    reg  [2:0]  scale_position;
    wire [7:0]  scale_mantissa;
    wire [23:0] qpsk_product;
    wire [23:0] qam16_product;
    reg  [2:0]  scale_exponent;
    reg  [15:0] qpsk_scale;
    reg  [15:0] qam16_scale;

    always @(*) begin
        if (config_llr_scale[7])
            scale_position = 3'd7;
        else if (config_llr_scale[6])
            scale_position = 3'd6;
        else if (config_llr_scale[5])
            scale_position = 3'd5;
        else if (config_llr_scale[4])
            scale_position = 3'd4;
        else if (config_llr_scale[3])
            scale_position = 3'd3;
        else if (config_llr_scale[2])
            scale_position = 3'd2;
        else if (config_llr_scale[1])
            scale_position = 3'd1;
        else
            scale_position = 3'd0;
    end

    assign scale_mantissa = config_llr_scale << (3'd7 - scale_position);
    assign qpsk_product = scale_mantissa * QPSK_GAIN + 24'd128;
    assign qam16_product = scale_mantissa * QAM16_GAIN + 24'd128;

    // The configuration is static while symbols flow, so these follow it without reset.
    always @(posedge clk) begin
        scale_exponent <= scale_position;
        qpsk_scale <= qpsk_product[23:8];
        qam16_scale <= qam16_product[23:8];
    end

    // SYMBOL REGISTERS
    wire [1:0]  code;
    reg         input_valid;
    reg  [8:0]  input_index;
    reg  [1:0]  input_modulation;
    reg  [15:0] input_diagonal;
    reg  [31:0] input_x0;
    reg  [31:0] input_x1;
    reg         middle_valid;
    reg  [8:0]  middle_index;
    reg  [1:0]  middle_modulation;
    reg  [31:0] middle_x0;
    reg  [31:0] middle_x1;
    reg         late_valid;
    reg  [8:0]  late_index;
    reg  [1:0]  late_modulation;
    reg  [31:0] late_x0;
    reg  [31:0] late_x1;
    reg  [11:0] late_threshold;
    reg  [15:0] late_scale;
    reg  [4:0]  late_shift;
    reg         final_valid;
    reg  [8:0]  final_index;
    reg  [1:0]  final_modulation;
    reg  [31:0] final_x0;
    reg  [31:0] final_x1;
    reg  [11:0] final_threshold;
    reg  [4:0]  final_shift;

    assign code = config_modulation[{bias_index[3:0], 1'b0} +: 2];

    // SHARED MULTIPLIER
    // The right operand is split at bits 6 and 12, so the first stage forms three short
    // partial products and the second stage adds them.
    reg  [15:0]        inverse;
    reg  [15:0]        gain;
    reg  signed [16:0] multiplier_left;
    reg  signed [16:0] multiplier_right;
    reg  signed [22:0] partial_low;
    reg  signed [22:0] partial_middle;
    reg  signed [21:0] partial_high;
    wire signed [33:0] product;
    reg  signed [31:0] noise_product;

    always @(*) begin
        multiplier_left = ({17{beat[0]}} & {1'b0, slot_sigma2})
                        | ({17{beat[1]}} & {1'b0, rsqrt_result})
                        | ({17{beat[2]}} & {1'b0, gain})
                        | ({17{beat[3]}} & {1'b0, late_scale});
        multiplier_right = ({17{beat[0]}} & {input_diagonal[15], input_diagonal})
                         | ({17{beat[1]}} & {1'b0, rsqrt_result})
                         | ({17{beat[2]}} & {5'd0, final_threshold})
                         | ({17{beat[3]}} & {1'b0, inverse});
    end

    always @(posedge clk) begin
        partial_low <= multiplier_left * $signed({1'b0, multiplier_right[5:0]});
        partial_middle <= multiplier_left * $signed({1'b0, multiplier_right[11:6]});
        partial_high <= multiplier_left * $signed(multiplier_right[16:12]);
    end

    assign product = {{11{partial_low[22]}}, partial_low} + {{5{partial_middle[22]}}, partial_middle, 6'd0} + {partial_high, 12'd0};

    always @(posedge clk) begin
        if (beat[1])
            noise_product <= product[31:0];
        if (beat[2])
            inverse <= product[30:15];
        if (beat[0])
            gain <= product[30:15];
    end

    // U AND BETA
    reg  [3:0]         noise_shift;
    wire signed [31:0] noise_scaled;
    wire signed [31:0] noise_rounded;
    wire [14:0]        u_next;
    reg  [14:0]        u;
    reg  [15:0]        beta;

    // The slot exponent is static during the phase, so its shift follows it without reset.
    always @(posedge clk) begin
        noise_shift <= 4'd14 - slot_exponent;
    end

    assign noise_scaled = noise_product >>> noise_shift;
    assign noise_rounded = (noise_scaled + 32'sd1) >>> 1;
    assign u_next = (noise_rounded < 32'sd1) ? 15'd1 : ((noise_rounded > $signed({17'd0, U_MAX})) ? U_MAX : noise_rounded[14:0]);

    always @(posedge clk) begin
        if (beat[2])
            u <= u_next;
        if (beat[3])
            beta <= 16'd32768 - {1'b0, u};
    end

    // NORMALIZE U
    reg  [2:0]  pairs;
    wire [14:0] normal;
    wire [31:0] threshold_product;
    reg  [11:0] threshold;
    reg  [4:0]  shift;

    always @(*) begin
        if (u[14:13] != 2'd0)
            pairs = 3'd0;
        else if (u[12:11] != 2'd0)
            pairs = 3'd1;
        else if (u[10:9] != 2'd0)
            pairs = 3'd2;
        else if (u[8:7] != 2'd0)
            pairs = 3'd3;
        else if (u[6:5] != 2'd0)
            pairs = 3'd4;
        else if (u[4:3] != 2'd0)
            pairs = 3'd5;
        else if (u[2:1] != 2'd0)
            pairs = 3'd6;
        else
            pairs = 3'd7;
    end

    assign normal = u << {pairs, 1'b0};
    assign threshold_product = beta * QAM16_THRESHOLD + 32'd262144;

    always @(posedge clk) begin
        if (beat[0]) begin
            threshold <= threshold_product[30:19];
            shift <= 5'd27 - {2'b00, scale_exponent} - {1'b0, pairs, 1'b0};
        end
    end

    // RECIPROCAL SQUARE-ROOT REQUEST
    // Value and scale stay zero between requests because jd_top ORs both requesters.
    wire request;
    reg  root_seen;

    assign request = beat[0] && middle_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rsqrt_valid <= 1'b0;
            rsqrt_value <= 16'd0;
            rsqrt_scale <= 4'd0;
            root_seen <= 1'b0;
        end else begin
            rsqrt_valid <= request;
            rsqrt_value <= request ? {1'b0, normal} : 16'd0;
            rsqrt_scale <= request ? 4'd1 : 4'd0;
            if (beat[1])
                root_seen <= rsqrt_result_valid;
        end
    end

    // SYMBOL PIPELINE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            middle_valid <= 1'b0;
            late_valid <= 1'b0;
            final_valid <= 1'b0;
        end else if (beat[3]) begin
            input_valid <= bias_valid;
            middle_valid <= input_valid;
            late_valid <= middle_valid;
            final_valid <= late_valid && root_seen;
        end
    end

    always @(posedge clk) begin
        if (beat[3]) begin
            input_index <= bias_index;
            input_modulation <= {1'b0, code != 2'b00};
            input_diagonal <= bias_diagonal;
            input_x0 <= bias_x0;
            input_x1 <= bias_x1;
            middle_index <= input_index;
            middle_modulation <= input_modulation;
            middle_x0 <= input_x0;
            middle_x1 <= input_x1;
            late_index <= middle_index;
            late_modulation <= middle_modulation;
            late_scale <= (middle_modulation != 2'b00) ? qam16_scale : qpsk_scale;
            late_x0 <= middle_x0;
            late_x1 <= middle_x1;
            late_threshold <= threshold;
            late_shift <= shift;
            final_index <= late_index;
            final_modulation <= late_modulation;
            final_x0 <= late_x0;
            final_x1 <= late_x1;
            final_threshold <= late_threshold;
            final_shift <= late_shift;
        end
    end

    // OUTPUT TO THE DEMAPPER
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            demap_valid <= 1'b0;
        else
            demap_valid <= beat[3] && final_valid;
    end

    always @(posedge clk) begin
        if (beat[3]) begin
            demap_index <= final_index;
            demap_modulation <= final_modulation;
            demap_gain <= gain;
            demap_threshold <= product[26:0];
            demap_shift <= final_shift;
            demap_x0 <= final_x0;
            demap_x1 <= final_x1;
        end
    end

    assign busy = input_valid || middle_valid || late_valid || final_valid || demap_valid;

endmodule
