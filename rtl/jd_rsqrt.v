// Reciprocal square root by table seed and one Newton step.
module jd_rsqrt (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire [15:0] in_raw_value,    // the request; for a clamped pivot, its raw value
    input  wire [3:0]  in_scale,
    input  wire        in_clamp,
    input  wire [15:0] in_clamp_value,
    output reg         out_valid,
    output reg  [15:0] out_value
);

    // NORMALIZE
    // The pairs and the shift are found on the raw value, and the clamps of a negative or
    // zero input replace the result last, which keeps them off the path to the seed table.
    // A clamped pivot stands for the value in_clamp_value, whose normalization comes from
    // registers and is chosen by in_clamp in front of the table, so that the pivot's clamp
    // decision runs beside the normalization of the raw value instead of ahead of it.
    function [17:0] normalization;      // {pairs, normal}
        input [15:0] value;
        reg   [2:0]  raw_pairs;
        reg   [14:0] raw_normal;
        begin
            if (value[14:13] != 2'd0)
                raw_pairs = 3'd0;
            else if (value[12:11] != 2'd0)
                raw_pairs = 3'd1;
            else if (value[10:9] != 2'd0)
                raw_pairs = 3'd2;
            else if (value[8:7] != 2'd0)
                raw_pairs = 3'd3;
            else if (value[6:5] != 2'd0)
                raw_pairs = 3'd4;
            else if (value[4:3] != 2'd0)
                raw_pairs = 3'd5;
            else if (value[2:1] != 2'd0)
                raw_pairs = 3'd6;
            else
                raw_pairs = 3'd7;
            raw_normal = value[14:0] << {raw_pairs, 1'b0};
            normalization[17:15] = value[15] ? 3'd0 : raw_pairs;
            normalization[14:0] = value[15] ? 15'h7fff : ((value[14:0] == 15'd0) ? 15'h4000 : raw_normal);
        end
    endfunction

    wire [17:0] value_normalization = normalization(in_raw_value);
    wire [17:0] clamp_normalization = normalization(in_clamp_value);
    wire [2:0]  pairs = in_clamp ? clamp_normalization[17:15] : value_normalization[17:15];
    wire [14:0] normal = in_clamp ? clamp_normalization[14:0] : value_normalization[14:0];

    // OUTPUT SHIFT
    // A shift of scale + 1 - pairs >= 1 rounds to the right, otherwise the result moves left.
    wire signed [5:0] shift;
    wire              shift_right;
    wire [3:0]        shift_amount;

    assign shift = $signed({2'b00, in_scale}) + 6'sd1 - $signed({3'b000, pairs});
    assign shift_right = (shift > 6'sd0);
    assign shift_amount = shift_right ? shift[3:0] - 4'd1 : 4'd0 - shift[3:0];

    // SEED TABLE
    // Entry i holds round(65536 (sqrt(i+1) - sqrt(i))) and its rounded square over 256.
    wire [27:0] seed_table [64:255];
    wire [27:0] table_word;

    assign seed_table[64] = {12'd4080, 16'd65025};
    assign seed_table[65] = {12'd4049, 16'd64041};
    assign seed_table[66] = {12'd4018, 16'd63064};
    assign seed_table[67] = {12'd3988, 16'd62126};
    assign seed_table[68] = {12'd3959, 16'd61225};
    assign seed_table[69] = {12'd3931, 16'd60362};
    assign seed_table[70] = {12'd3903, 16'd59506};
    assign seed_table[71] = {12'd3875, 16'd58655};
    assign seed_table[72] = {12'd3848, 16'd57840};
    assign seed_table[73] = {12'd3822, 16'd57061};
    assign seed_table[74] = {12'd3796, 16'd56288};
    assign seed_table[75] = {12'd3771, 16'd55549};
    assign seed_table[76] = {12'd3746, 16'd54815};
    assign seed_table[77] = {12'd3722, 16'd54114};
    assign seed_table[78] = {12'd3698, 16'd53419};
    assign seed_table[79] = {12'd3675, 16'd52756};
    assign seed_table[80] = {12'd3652, 16'd52098};
    assign seed_table[81] = {12'd3630, 16'd51472};
    assign seed_table[82] = {12'd3608, 16'd50850};
    assign seed_table[83] = {12'd3586, 16'd50232};
    assign seed_table[84] = {12'd3565, 16'd49645};
    assign seed_table[85] = {12'd3544, 16'd49062};
    assign seed_table[86] = {12'd3523, 16'd48483};
    assign seed_table[87] = {12'd3503, 16'd47934};
    assign seed_table[88] = {12'd3483, 16'd47388};
    assign seed_table[89] = {12'd3464, 16'd46872};
    assign seed_table[90] = {12'd3445, 16'd46359};
    assign seed_table[91] = {12'd3426, 16'd45850};
    assign seed_table[92] = {12'd3407, 16'd45342};
    assign seed_table[93] = {12'd3389, 16'd44865};
    assign seed_table[94] = {12'd3371, 16'd44389};
    assign seed_table[95] = {12'd3353, 16'd43916};
    assign seed_table[96] = {12'd3336, 16'd43472};
    assign seed_table[97] = {12'd3319, 16'd43030};
    assign seed_table[98] = {12'd3302, 16'd42591};
    assign seed_table[99] = {12'd3285, 16'd42153};
    assign seed_table[100] = {12'd3269, 16'd41744};
    assign seed_table[101] = {12'd3253, 16'd41336};
    assign seed_table[102] = {12'd3237, 16'd40930};
    assign seed_table[103] = {12'd3221, 16'd40527};
    assign seed_table[104] = {12'd3205, 16'd40125};
    assign seed_table[105] = {12'd3190, 16'd39750};
    assign seed_table[106] = {12'd3175, 16'd39377};
    assign seed_table[107] = {12'd3160, 16'd39006};
    assign seed_table[108] = {12'd3146, 16'd38661};
    assign seed_table[109] = {12'd3131, 16'd38294};
    assign seed_table[110] = {12'd3117, 16'd37952};
    assign seed_table[111] = {12'd3103, 16'd37612};
    assign seed_table[112] = {12'd3089, 16'd37273};
    assign seed_table[113] = {12'd3076, 16'd36960};
    assign seed_table[114] = {12'd3062, 16'd36624};
    assign seed_table[115] = {12'd3049, 16'd36314};
    assign seed_table[116] = {12'd3036, 16'd36005};
    assign seed_table[117] = {12'd3023, 16'd35697};
    assign seed_table[118] = {12'd3010, 16'd35391};
    assign seed_table[119] = {12'd2998, 16'd35109};
    assign seed_table[120] = {12'd2985, 16'd34806};
    assign seed_table[121] = {12'd2973, 16'd34526};
    assign seed_table[122] = {12'd2961, 16'd34248};
    assign seed_table[123] = {12'd2949, 16'd33971};
    assign seed_table[124] = {12'd2937, 16'd33695};
    assign seed_table[125] = {12'd2925, 16'd33420};
    assign seed_table[126] = {12'd2913, 16'd33147};
    assign seed_table[127] = {12'd2902, 16'd32897};
    assign seed_table[128] = {12'd2891, 16'd32648};
    assign seed_table[129] = {12'd2879, 16'd32378};
    assign seed_table[130] = {12'd2868, 16'd32131};
    assign seed_table[131] = {12'd2858, 16'd31907};
    assign seed_table[132] = {12'd2847, 16'd31662};
    assign seed_table[133] = {12'd2836, 16'd31418};
    assign seed_table[134] = {12'd2825, 16'd31174};
    assign seed_table[135] = {12'd2815, 16'd30954};
    assign seed_table[136] = {12'd2805, 16'd30734};
    assign seed_table[137] = {12'd2794, 16'd30494};
    assign seed_table[138] = {12'd2784, 16'd30276};
    assign seed_table[139] = {12'd2774, 16'd30059};
    assign seed_table[140] = {12'd2764, 16'd29843};
    assign seed_table[141] = {12'd2755, 16'd29649};
    assign seed_table[142] = {12'd2745, 16'd29434};
    assign seed_table[143] = {12'd2735, 16'd29220};
    assign seed_table[144] = {12'd2726, 16'd29028};
    assign seed_table[145] = {12'd2717, 16'd28836};
    assign seed_table[146] = {12'd2707, 16'd28624};
    assign seed_table[147] = {12'd2698, 16'd28434};
    assign seed_table[148] = {12'd2689, 16'd28245};
    assign seed_table[149] = {12'd2680, 16'd28056};
    assign seed_table[150] = {12'd2671, 16'd27868};
    assign seed_table[151] = {12'd2662, 16'd27681};
    assign seed_table[152] = {12'd2653, 16'd27494};
    assign seed_table[153] = {12'd2645, 16'd27328};
    assign seed_table[154] = {12'd2636, 16'd27143};
    assign seed_table[155] = {12'd2628, 16'd26978};
    assign seed_table[156] = {12'd2619, 16'd26794};
    assign seed_table[157] = {12'd2611, 16'd26630};
    assign seed_table[158] = {12'd2603, 16'd26467};
    assign seed_table[159] = {12'd2595, 16'd26305};
    assign seed_table[160] = {12'd2587, 16'd26143};
    assign seed_table[161] = {12'd2578, 16'd25961};
    assign seed_table[162] = {12'd2571, 16'd25820};
    assign seed_table[163] = {12'd2563, 16'd25660};
    assign seed_table[164] = {12'd2555, 16'd25500};
    assign seed_table[165] = {12'd2547, 16'd25341};
    assign seed_table[166] = {12'd2539, 16'd25182};
    assign seed_table[167] = {12'd2532, 16'd25043};
    assign seed_table[168] = {12'd2524, 16'd24885};
    assign seed_table[169] = {12'd2517, 16'd24747};
    assign seed_table[170] = {12'd2510, 16'd24610};
    assign seed_table[171] = {12'd2502, 16'd24453};
    assign seed_table[172] = {12'd2495, 16'd24317};
    assign seed_table[173] = {12'd2488, 16'd24180};
    assign seed_table[174] = {12'd2481, 16'd24044};
    assign seed_table[175] = {12'd2473, 16'd23890};
    assign seed_table[176] = {12'd2466, 16'd23755};
    assign seed_table[177] = {12'd2460, 16'd23639};
    assign seed_table[178] = {12'd2453, 16'd23505};
    assign seed_table[179] = {12'd2446, 16'd23371};
    assign seed_table[180] = {12'd2439, 16'd23237};
    assign seed_table[181] = {12'd2432, 16'd23104};
    assign seed_table[182] = {12'd2426, 16'd22990};
    assign seed_table[183] = {12'd2419, 16'd22858};
    assign seed_table[184] = {12'd2412, 16'd22726};
    assign seed_table[185] = {12'd2406, 16'd22613};
    assign seed_table[186] = {12'd2399, 16'd22481};
    assign seed_table[187] = {12'd2393, 16'd22369};
    assign seed_table[188] = {12'd2387, 16'd22257};
    assign seed_table[189] = {12'd2380, 16'd22127};
    assign seed_table[190] = {12'd2374, 16'd22015};
    assign seed_table[191] = {12'd2368, 16'd21904};
    assign seed_table[192] = {12'd2362, 16'd21793};
    assign seed_table[193] = {12'd2356, 16'd21683};
    assign seed_table[194] = {12'd2350, 16'd21572};
    assign seed_table[195] = {12'd2344, 16'd21462};
    assign seed_table[196] = {12'd2338, 16'd21353};
    assign seed_table[197] = {12'd2332, 16'd21243};
    assign seed_table[198] = {12'd2326, 16'd21134};
    assign seed_table[199] = {12'd2320, 16'd21025};
    assign seed_table[200] = {12'd2314, 16'd20916};
    assign seed_table[201] = {12'd2308, 16'd20808};
    assign seed_table[202] = {12'd2303, 16'd20718};
    assign seed_table[203] = {12'd2297, 16'd20610};
    assign seed_table[204] = {12'd2291, 16'd20503};
    assign seed_table[205] = {12'd2286, 16'd20413};
    assign seed_table[206] = {12'd2280, 16'd20306};
    assign seed_table[207] = {12'd2275, 16'd20217};
    assign seed_table[208] = {12'd2269, 16'd20111};
    assign seed_table[209] = {12'd2264, 16'd20022};
    assign seed_table[210] = {12'd2259, 16'd19934};
    assign seed_table[211] = {12'd2253, 16'd19828};
    assign seed_table[212] = {12'd2248, 16'd19740};
    assign seed_table[213] = {12'd2243, 16'd19653};
    assign seed_table[214] = {12'd2237, 16'd19548};
    assign seed_table[215] = {12'd2232, 16'd19460};
    assign seed_table[216] = {12'd2227, 16'd19373};
    assign seed_table[217] = {12'd2222, 16'd19286};
    assign seed_table[218] = {12'd2217, 16'd19200};
    assign seed_table[219] = {12'd2212, 16'd19113};
    assign seed_table[220] = {12'd2207, 16'd19027};
    assign seed_table[221] = {12'd2202, 16'd18941};
    assign seed_table[222] = {12'd2197, 16'd18855};
    assign seed_table[223] = {12'd2192, 16'd18769};
    assign seed_table[224] = {12'd2187, 16'd18683};
    assign seed_table[225] = {12'd2182, 16'd18598};
    assign seed_table[226] = {12'd2177, 16'd18513};
    assign seed_table[227] = {12'd2172, 16'd18428};
    assign seed_table[228] = {12'd2168, 16'd18360};
    assign seed_table[229] = {12'd2163, 16'd18276};
    assign seed_table[230] = {12'd2158, 16'd18191};
    assign seed_table[231] = {12'd2154, 16'd18124};
    assign seed_table[232] = {12'd2149, 16'd18040};
    assign seed_table[233] = {12'd2144, 16'd17956};
    assign seed_table[234] = {12'd2140, 16'd17889};
    assign seed_table[235] = {12'd2135, 16'd17806};
    assign seed_table[236] = {12'd2131, 16'd17739};
    assign seed_table[237] = {12'd2126, 16'd17656};
    assign seed_table[238] = {12'd2122, 16'd17589};
    assign seed_table[239] = {12'd2117, 16'd17507};
    assign seed_table[240] = {12'd2113, 16'd17441};
    assign seed_table[241] = {12'd2109, 16'd17375};
    assign seed_table[242] = {12'd2104, 16'd17292};
    assign seed_table[243] = {12'd2100, 16'd17227};
    assign seed_table[244] = {12'd2096, 16'd17161};
    assign seed_table[245] = {12'd2091, 16'd17079};
    assign seed_table[246] = {12'd2087, 16'd17014};
    assign seed_table[247] = {12'd2083, 16'd16949};
    assign seed_table[248] = {12'd2079, 16'd16884};
    assign seed_table[249] = {12'd2075, 16'd16819};
    assign seed_table[250] = {12'd2070, 16'd16738};
    assign seed_table[251] = {12'd2066, 16'd16673};
    assign seed_table[252] = {12'd2062, 16'd16609};
    assign seed_table[253] = {12'd2058, 16'd16544};
    assign seed_table[254] = {12'd2054, 16'd16480};
    assign seed_table[255] = {12'd2050, 16'd16416};

    assign table_word = seed_table[normal[14:7]];

    // Entry i also holds i times its square, the product term of the eight high bits of
    // the normalized value, so that stage 2 multiplies only the seven low bits. Bits
    // above 16 reach only product bits above 23, which are not used.
    wire [16:0] high_table [64:255];
    wire [16:0] high_word;

    genvar entry;
    generate
        for (entry = 64; entry < 256; entry = entry + 1) begin : high_products
            wire [23:0] full_product = entry * seed_table[entry][15:0];
            assign high_table[entry] = full_product[16:0];
        end
    endgenerate

    assign high_word = high_table[normal[14:7]];

    // STAGE 1
    reg        stage1_valid;
    reg [14:0] stage1_normal;
    reg [16:0] stage1_high;
    reg [11:0] stage1_seed;
    reg [15:0] stage1_square;
    reg        stage1_right;
    reg [3:0]  stage1_amount;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage1_valid <= 1'b0;
        else
            stage1_valid <= in_valid;
    end

    always @(posedge clk) begin
        stage1_normal <= normal;
        stage1_high <= high_word;
        stage1_seed <= table_word[27:16];
        stage1_square <= table_word[15:0];
        stage1_right <= shift_right;
        stage1_amount <= shift_amount;
    end

    // STAGE 2
    // The correction 2^29 - 1 - z q is the inverted product, and its bits 23..8 are
    // exact because the correction stays within 24 bits.
    wire [23:0]       residual_product;
    reg               stage2_valid;
    reg signed [15:0] stage2_error;
    reg [11:0]        stage2_seed;
    reg               stage2_right;
    reg [3:0]         stage2_amount;

    // The seven low-bit rows are written out as one sum with the high product, so that
    // synthesis builds a single carry-save tree and one carry-propagate adder.
    assign residual_product = {stage1_high, 7'd0} +
                              ({8'd0, stage1_square} & {24{stage1_normal[0]}}) +
                              ({7'd0, stage1_square, 1'd0} & {24{stage1_normal[1]}}) +
                              ({6'd0, stage1_square, 2'd0} & {24{stage1_normal[2]}}) +
                              ({5'd0, stage1_square, 3'd0} & {24{stage1_normal[3]}}) +
                              ({4'd0, stage1_square, 4'd0} & {24{stage1_normal[4]}}) +
                              ({3'd0, stage1_square, 5'd0} & {24{stage1_normal[5]}}) +
                              ({2'd0, stage1_square, 6'd0} & {24{stage1_normal[6]}});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage2_valid <= 1'b0;
        else
            stage2_valid <= stage1_valid;
    end

    always @(posedge clk) begin
        stage2_error <= ~residual_product[23:8];
        stage2_seed <= stage1_seed;
        stage2_right <= stage1_right;
        stage2_amount <= stage1_amount;
    end

    // STAGE 3
    wire signed [28:0] correction;
    reg                stage3_valid;
    reg signed [28:16] stage3_correction;
    reg                stage3_right;
    reg [3:0]          stage3_amount;
    reg [34:17]        stage3_base;

    assign correction = $signed({1'b0, stage2_seed}) * stage2_error;

    // The rounding constant of a right shift by k is added as 2^(k+16) before the shift
    // by k + 17, which equals rounding after the shift by 17. It joins the seed here, so
    // that the last stage adds only two terms.
    wire [33:0] round_constant = stage2_right ? (34'd1 << (6'd17 + {2'b00, stage2_amount})) : 34'd0;

    // Below bit 17 the base is the constant 2^16, so the sum keeps of the correction's low
    // bits only their carry into bit 17, which is correction[16]. Only the bits that the
    // result reads are registered.
    wire [35:0] base_sum = {2'b00, stage2_seed, 22'd65536} + {2'b00, round_constant};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage3_valid <= 1'b0;
        else
            stage3_valid <= stage2_valid;
    end

    always @(posedge clk) begin
        stage3_correction <= correction[28:16];
        stage3_right <= stage2_right;
        stage3_amount <= stage2_amount;
        stage3_base <= base_sum[34:17];
    end

    // STAGE 4
    // refined_sum holds bits 34..17 of base + correction.
    wire [17:0]        refined_sum;
    wire [16:0]        refined;
    wire [17:0]        right_shifted;
    wire [22:0]        left_shifted;
    wire [15:0]        result;

    assign refined_sum = stage3_base + {{6{stage3_correction[28]}}, stage3_correction[28:17]} + {17'd0, stage3_correction[16]};
    assign refined = refined_sum[16:0];
    assign right_shifted = refined_sum >> ({1'b0, stage3_amount} + 5'd1);
    assign left_shifted = {6'd0, refined} << stage3_amount[2:0];
    assign result = stage3_right ? ((right_shifted[17:15] != 3'd0) ? 16'd32767 : right_shifted[15:0])
                                 : ((left_shifted[22:15] != 8'd0) ? 16'd32767 : left_shifted[15:0]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            out_valid <= 1'b0;
        else
            out_valid <= stage3_valid;
    end

    always @(posedge clk) begin
        out_value <= result;
    end

endmodule
