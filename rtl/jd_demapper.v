// Max-log Gray demapper writing one LLR word per symbol and field.
module jd_demapper (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        demap_valid,
    input  wire [8:0]  demap_index,
    input  wire [1:0]  demap_modulation,
    input  wire [15:0] demap_gain,
    input  wire [26:0] demap_threshold,
    input  wire [4:0]  demap_shift,
    input  wire [31:0] demap_x0,
    input  wire [31:0] demap_x1,

    output reg         llr_write,
    output reg  [8:0]  llr_address,
    output wire [31:0] llr0_write_data,
    output wire [31:0] llr1_write_data,
    output wire        busy
);

    // COMPONENT SEQUENCE
    // The bias stage holds its outputs for four cycles, in which the components
    // field 0 I, field 0 Q, field 1 I and field 1 Q pass the multiplier in turn.
    reg  [3:1] step;
    reg  [1:0] part;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            step <= 3'd0;
        else
            step <= {step[2:1], demap_valid};
    end

    always @(*) begin
        if (step[1])
            part = 2'd1;
        else if (step[2])
            part = 2'd2;
        else if (step[3])
            part = 2'd3;
        else
            part = 2'd0;
    end

    // PRODUCT
    // The component is split at bit 8 into two short partial products, and their sum
    // is folded into the metric adders of the next stage.
    reg  [15:0]        component;
    reg                product_valid;
    reg  [1:0]         product_part;
    reg  signed [24:0] partial_low;
    reg  signed [23:0] partial_high;
    reg  [26:0]        product_threshold;
    reg  [4:0]         product_shift;
    reg  [1:0]         product_modulation;
    reg  [8:0]         product_index;

    always @(*) begin
        component = ({16{demap_valid}} & demap_x0[15:0])
                  | ({16{step[1]}} & demap_x0[31:16])
                  | ({16{step[2]}} & demap_x1[15:0])
                  | ({16{step[3]}} & demap_x1[31:16]);
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            product_valid <= 1'b0;
        else
            product_valid <= demap_valid || (step != 3'd0);
    end

    always @(posedge clk) begin
        product_part <= part;
        partial_low <= $signed({1'b0, demap_gain}) * $signed({1'b0, component[7:0]});
        partial_high <= $signed({1'b0, demap_gain}) * $signed(component[15:8]);
        product_threshold <= demap_threshold;
        product_shift <= demap_shift;
        product_modulation <= demap_modulation;
        product_index <= demap_index;
    end

    // METRICS
    // All five sums are formed at once from the partial products and selected by sign,
    // to keep one adder on the path.
    wire signed [33:0] low;
    wire signed [33:0] high;
    wire signed [33:0] threshold;
    wire signed [33:0] wide;
    wire signed [33:0] threshold_minus;
    wire signed [33:0] threshold_plus;
    wire signed [33:0] double_minus;
    wire signed [33:0] double_plus;
    wire               inner;
    wire               qam16;
    reg  signed [33:0] sign_metric;
    wire signed [33:0] amplitude_metric;
    reg                metric_valid;
    reg  [1:0]         metric_part;
    reg                metric_qam16;
    reg  [8:0]         metric_index;
    reg  [4:0]         metric_shift;
    reg  signed [33:0] metric_sign;
    reg  signed [33:0] metric_amplitude;

    assign low = {{9{partial_low[24]}}, partial_low};
    assign high = {{2{partial_high[23]}}, partial_high, 8'd0};
    assign threshold = {7'd0, product_threshold};
    assign wide = low + high;
    assign threshold_minus = threshold - low - high;
    assign threshold_plus = threshold + low + high;
    assign double_minus = (low <<< 1) + (high <<< 1) - threshold;
    assign double_plus = (low <<< 1) + (high <<< 1) + threshold;
    assign inner = !threshold_minus[33] && !threshold_plus[33];
    assign qam16 = (product_modulation != 2'b00);

    always @(*) begin
        if (!qam16 || inner)
            sign_metric = wide;
        else if (wide[33])
            sign_metric = double_plus;
        else
            sign_metric = double_minus;
    end

    assign amplitude_metric = wide[33] ? threshold_plus : threshold_minus;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            metric_valid <= 1'b0;
        else
            metric_valid <= product_valid;
    end

    always @(posedge clk) begin
        metric_part <= product_part;
        metric_qam16 <= qam16;
        metric_index <= product_index;
        metric_shift <= product_shift - 5'd1;
        metric_sign <= sign_metric;
        metric_amplitude <= amplitude_metric;
    end

    // LLR WORDS
    // Each metric is shifted right by h - 1 and clamped to -64..63, which keeps every
    // rounded value of magnitude 15 or more on the clamp.
    function [4:0] llr_field;
        input signed [33:0] metric;
        input [4:0]         amount;
        reg signed [33:0]   shifted;
        reg signed [7:0]    clamped;
        reg signed [7:0]    rounded;
        begin
            shifted = metric >>> amount;
            if (shifted > 34'sd63)
                clamped = 8'sd63;
            else if (shifted < -34'sd64)
                clamped = -8'sd64;
            else
                clamped = shifted[7:0];
            rounded = (clamped + 8'sd1) >>> 1;
            if (rounded > 8'sd15)
                llr_field = 5'd15;
            else if (rounded < -8'sd15)
                llr_field = 5'b10001;
            else
                llr_field = rounded[4:0];
        end
    endfunction

    wire [4:0] sign_field;
    wire [4:0] amplitude_field;
    reg  [4:0] field0_sign [0:1];
    reg  [4:0] field0_amplitude [0:1];
    reg  [4:0] field1_sign [0:1];
    reg  [4:0] field1_amplitude [0:1];

    assign sign_field = llr_field(metric_sign, metric_shift);
    assign amplitude_field = metric_qam16 ? llr_field(metric_amplitude, metric_shift) : 5'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            llr_write <= 1'b0;
        else
            llr_write <= metric_valid && (metric_part == 2'd3);
    end

    always @(posedge clk) begin
        if (metric_valid && !metric_part[1]) begin
            field0_sign[metric_part[0]] <= sign_field;
            field0_amplitude[metric_part[0]] <= amplitude_field;
        end
        if (metric_valid && metric_part[1]) begin
            field1_sign[metric_part[0]] <= sign_field;
            field1_amplitude[metric_part[0]] <= amplitude_field;
        end
        if (metric_valid && (metric_part == 2'd3))
            llr_address <= metric_index;
    end

    assign llr0_write_data = {12'd0, field0_amplitude[1], field0_amplitude[0], field0_sign[1], field0_sign[0]};
    assign llr1_write_data = {12'd0, field1_amplitude[1], field1_amplitude[0], field1_sign[1], field1_sign[0]};

    assign busy = (step != 3'd0) || product_valid || metric_valid || llr_write;

endmodule
