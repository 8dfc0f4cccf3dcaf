Written with git diff on a tree that has qam64_model.patch applied; git apply skips this line.

diff --git a/design.json b/design.json
index 9ebd908..a495e40 100644
--- a/design.json
+++ b/design.json
@@ -64,7 +64,8 @@
       "+test=reset_handshake +seed=3",
       "+test=ring_write_mid_slot +seed=1",
       "+test=reset_ring_alone +seed=1",
-      "+test=registers +seed=1"
+      "+test=registers +seed=1",
+      "+test=qam64 +seed=1"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/rtl/jd_bias_sinr.v b/rtl/jd_bias_sinr.v
index cc1e929..176a8a3 100644
--- a/rtl/jd_bias_sinr.v
+++ b/rtl/jd_bias_sinr.v
@@ -36,6 +36,8 @@ module jd_bias_sinr (
     localparam [15:0] QPSK_GAIN = 16'd46341;
     localparam [15:0] QAM16_GAIN = 16'd20724;
     localparam [15:0] QAM16_THRESHOLD = 16'd41449;
+    localparam [15:0] QAM64_GAIN = 16'd20225;        // one bit above round(2^18 a/4), with h one larger
+    localparam [15:0] QAM64_THRESHOLD = 16'd20225;
     localparam [14:0] U_MAX = 15'd32256;
 
     // CADENCE
@@ -59,9 +61,11 @@ module jd_bias_sinr (
     wire [7:0]  scale_mantissa;
     wire [23:0] qpsk_product;
     wire [23:0] qam16_product;
+    wire [23:0] qam64_product;
     reg  [2:0]  scale_exponent;
     reg  [15:0] qpsk_scale;
     reg  [15:0] qam16_scale;
+    reg  [15:0] qam64_scale;
 
     always @(*) begin
         if (config_llr_scale[7])
@@ -85,16 +89,19 @@ module jd_bias_sinr (
     assign scale_mantissa = config_llr_scale << (3'd7 - scale_position);
     assign qpsk_product = scale_mantissa * QPSK_GAIN + 24'd128;
     assign qam16_product = scale_mantissa * QAM16_GAIN + 24'd128;
+    assign qam64_product = scale_mantissa * QAM64_GAIN + 24'd128;
 
     // The configuration is static while symbols flow, so these follow it without reset.
     always @(posedge clk) begin
         scale_exponent <= scale_position;
         qpsk_scale <= qpsk_product[23:8];
         qam16_scale <= qam16_product[23:8];
+        qam64_scale <= qam64_product[23:8];
     end
 
     // SYMBOL REGISTERS
     wire [1:0]  code;
+    wire [1:0]  code_modulation;
     reg         input_valid;
     reg  [8:0]  input_index;
     reg  [1:0]  input_modulation;
@@ -124,6 +131,9 @@ module jd_bias_sinr (
 
     assign code = config_modulation[{bias_index[3:0], 1'b0} +: 2];
 
+    // Codes 10 and 11 are 64QAM only while the slot's enable is set, and 16QAM otherwise.
+    assign code_modulation = (code == 2'b00) ? 2'b00 : ((code[1] & config_qam64) ? 2'b10 : 2'b01);
+
     // SHARED MULTIPLIER
     // The right operand is split at bits 6 and 12, so the first stage forms three short
     // partial products and the second stage adds them.
@@ -193,6 +203,8 @@ module jd_bias_sinr (
     reg  [2:0]  pairs;
     wire [14:0] normal;
     wire [31:0] threshold_product;
+    wire [31:0] qam16_threshold_product;
+    wire [31:0] qam64_threshold_product;
     reg  [11:0] threshold;
     reg  [4:0]  shift;
 
@@ -216,12 +228,14 @@ module jd_bias_sinr (
     end
 
     assign normal = u << {pairs, 1'b0};
-    assign threshold_product = beta * QAM16_THRESHOLD + 32'd262144;
+    assign qam16_threshold_product = beta * QAM16_THRESHOLD + 32'd262144;
+    assign qam64_threshold_product = beta * QAM64_THRESHOLD + 32'd262144;
+    assign threshold_product = middle_modulation[1] ? qam64_threshold_product : qam16_threshold_product;
 
     always @(posedge clk) begin
         if (beat[0]) begin
             threshold <= threshold_product[30:19];
-            shift <= 5'd27 - {2'b00, scale_exponent} - {1'b0, pairs, 1'b0};
+            shift <= 5'd27 + {4'd0, middle_modulation[1]} - {2'b00, scale_exponent} - {1'b0, pairs, 1'b0};
         end
     end
 
@@ -265,7 +279,7 @@ module jd_bias_sinr (
     always @(posedge clk) begin
         if (beat[3]) begin
             input_index <= bias_index;
-            input_modulation <= {1'b0, code != 2'b00};
+            input_modulation <= code_modulation;
             input_diagonal <= bias_diagonal;
             input_x0 <= bias_x0;
             input_x1 <= bias_x1;
@@ -275,7 +289,7 @@ module jd_bias_sinr (
             middle_x1 <= input_x1;
             late_index <= middle_index;
             late_modulation <= middle_modulation;
-            late_scale <= (middle_modulation != 2'b00) ? qam16_scale : qpsk_scale;
+            late_scale <= middle_modulation[1] ? qam64_scale : (middle_modulation[0] ? qam16_scale : qpsk_scale);
             late_x0 <= middle_x0;
             late_x1 <= middle_x1;
             late_threshold <= threshold;
diff --git a/rtl/jd_demapper.v b/rtl/jd_demapper.v
index 5577447..8092536 100644
--- a/rtl/jd_demapper.v
+++ b/rtl/jd_demapper.v
@@ -52,6 +52,8 @@ module jd_demapper (
     reg  signed [24:0] partial_low;
     reg  signed [23:0] partial_high;
     reg  [26:0]        product_threshold;
+    reg  [28:0]        product_threshold_3;
+    reg  [29:0]        product_threshold_5;
     reg  [4:0]         product_shift;
     reg  [1:0]         product_modulation;
     reg  [8:0]         product_index;
@@ -75,17 +77,23 @@ module jd_demapper (
         partial_low <= $signed({1'b0, demap_gain}) * $signed({1'b0, component[7:0]});
         partial_high <= $signed({1'b0, demap_gain}) * $signed(component[15:8]);
         product_threshold <= demap_threshold;
+        product_threshold_3 <= {2'd0, demap_threshold} + {1'b0, demap_threshold, 1'b0};
+        product_threshold_5 <= {3'd0, demap_threshold} + {1'b0, demap_threshold, 2'd0};
         product_shift <= demap_shift;
         product_modulation <= demap_modulation;
         product_index <= demap_index;
     end
 
     // METRICS
-    // All five sums are formed at once from the partial products and selected by sign,
-    // to keep one adder on the path.
+    // All sums are formed at once from the partial products and selected by sign and
+    // region, to keep one carry-propagate adder on the path.
     wire signed [33:0] low;
     wire signed [33:0] high;
     wire signed [33:0] threshold;
+    wire signed [33:0] threshold_2;
+    wire signed [33:0] threshold_3;
+    wire signed [33:0] threshold_5;
+    wire signed [33:0] threshold_6;
     wire signed [33:0] wide;
     wire signed [33:0] threshold_minus;
     wire signed [33:0] threshold_plus;
@@ -93,19 +101,26 @@ module jd_demapper (
     wire signed [33:0] double_plus;
     wire               inner;
     wire               qam16;
+    wire               qam64;
     reg  signed [33:0] sign_metric;
-    wire signed [33:0] amplitude_metric;
+    reg  signed [33:0] amplitude_metric;
     reg                metric_valid;
     reg  [1:0]         metric_part;
     reg                metric_qam16;
+    reg                metric_qam64;
     reg  [8:0]         metric_index;
     reg  [4:0]         metric_shift;
     reg  signed [33:0] metric_sign;
     reg  signed [33:0] metric_amplitude;
+    reg  signed [33:0] metric_middle;
 
     assign low = {{9{partial_low[24]}}, partial_low};
     assign high = {{2{partial_high[23]}}, partial_high, 8'd0};
     assign threshold = {7'd0, product_threshold};
+    assign threshold_2 = {6'd0, product_threshold, 1'b0};
+    assign threshold_3 = {5'd0, product_threshold_3};
+    assign threshold_5 = {4'd0, product_threshold_5};
+    assign threshold_6 = {4'd0, product_threshold_3, 1'b0};
     assign wide = low + high;
     assign threshold_minus = threshold - low - high;
     assign threshold_plus = threshold + low + high;
@@ -113,17 +128,56 @@ module jd_demapper (
     assign double_plus = (low <<< 1) + (high <<< 1) + threshold;
     assign inner = !threshold_minus[33] && !threshold_plus[33];
     assign qam16 = (product_modulation != 2'b00);
+    assign qam64 = product_modulation[1];
+
+    // 64QAM sums, named for X >= 0 (minus) and X < 0 (plus)
+    wire signed [33:0] double_threshold_minus = threshold_2 - low - high;
+    wire signed [33:0] double_threshold_plus = threshold_2 + low + high;
+    wire signed [33:0] triple_threshold_minus = threshold_3 - low - high;
+    wire signed [33:0] triple_threshold_plus = threshold_3 + low + high;
+    wire signed [33:0] rise_minus = low + high - threshold;
+    wire signed [33:0] rise_plus = 34'sd0 - low - high - threshold;
+    wire signed [33:0] triple_minus = low + high + (low <<< 1) + (high <<< 1) - threshold_3;
+    wire signed [33:0] triple_plus = low + high + (low <<< 1) + (high <<< 1) + threshold_3;
+    wire signed [33:0] quadruple_minus = (low <<< 2) + (high <<< 2) - threshold_6;
+    wire signed [33:0] quadruple_plus = (low <<< 2) + (high <<< 2) + threshold_6;
+    wire signed [33:0] inner_amplitude_minus = threshold_3 - (low <<< 1) - (high <<< 1);
+    wire signed [33:0] inner_amplitude_plus = threshold_3 + (low <<< 1) + (high <<< 1);
+    wire signed [33:0] outer_amplitude_minus = threshold_5 - (low <<< 1) - (high <<< 1);
+    wire signed [33:0] outer_amplitude_plus = threshold_5 + (low <<< 1) + (high <<< 1);
+    wire               within_2 = !double_threshold_minus[33] && !double_threshold_plus[33];
+    wire               within_3 = !triple_threshold_minus[33] && !triple_threshold_plus[33];
+    reg  signed [33:0] middle_metric;
 
     always @(*) begin
         if (!qam16 || inner)
             sign_metric = wide;
-        else if (wide[33])
-            sign_metric = double_plus;
+        else if (!qam64 || within_2)
+            sign_metric = wide[33] ? double_plus : double_minus;
+        else if (within_3)
+            sign_metric = wide[33] ? triple_plus : triple_minus;
+        else
+            sign_metric = wide[33] ? quadruple_plus : quadruple_minus;
+    end
+
+    always @(*) begin
+        if (!qam64)
+            amplitude_metric = wide[33] ? threshold_plus : threshold_minus;
+        else if (inner)
+            amplitude_metric = wide[33] ? inner_amplitude_plus : inner_amplitude_minus;
+        else if (within_3)
+            amplitude_metric = wide[33] ? double_threshold_plus : double_threshold_minus;
+        else
+            amplitude_metric = wide[33] ? outer_amplitude_plus : outer_amplitude_minus;
+    end
+
+    always @(*) begin
+        if (within_2)
+            middle_metric = wide[33] ? rise_plus : rise_minus;
         else
-            sign_metric = double_minus;
+            middle_metric = wide[33] ? triple_threshold_plus : triple_threshold_minus;
     end
 
-    assign amplitude_metric = wide[33] ? threshold_plus : threshold_minus;
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n)
             metric_valid <= 1'b0;
@@ -134,10 +188,12 @@ module jd_demapper (
     always @(posedge clk) begin
         metric_part <= product_part;
         metric_qam16 <= qam16;
+        metric_qam64 <= qam64;
         metric_index <= product_index;
         metric_shift <= product_shift - 5'd1;
         metric_sign <= sign_metric;
         metric_amplitude <= amplitude_metric;
+        metric_middle <= middle_metric;
     end
 
     // LLR WORDS
@@ -169,13 +225,17 @@ module jd_demapper (
 
     wire [4:0] sign_field;
     wire [4:0] amplitude_field;
+    wire [4:0] middle_field;
     reg  [4:0] field0_sign [0:1];
     reg  [4:0] field0_amplitude [0:1];
+    reg  [4:0] field0_middle [0:1];
     reg  [4:0] field1_sign [0:1];
     reg  [4:0] field1_amplitude [0:1];
+    reg  [4:0] field1_middle [0:1];
 
     assign sign_field = llr_field(metric_sign, metric_shift);
     assign amplitude_field = metric_qam16 ? llr_field(metric_amplitude, metric_shift) : 5'd0;
+    assign middle_field = metric_qam64 ? llr_field(metric_middle, metric_shift) : 5'd0;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n)
@@ -188,17 +248,19 @@ module jd_demapper (
         if (metric_valid && !metric_part[1]) begin
             field0_sign[metric_part[0]] <= sign_field;
             field0_amplitude[metric_part[0]] <= amplitude_field;
+            field0_middle[metric_part[0]] <= middle_field;
         end
         if (metric_valid && metric_part[1]) begin
             field1_sign[metric_part[0]] <= sign_field;
             field1_amplitude[metric_part[0]] <= amplitude_field;
+            field1_middle[metric_part[0]] <= middle_field;
         end
         if (metric_valid && (metric_part == 2'd3))
             llr_address <= metric_index;
     end
 
-    assign llr0_write_data = {12'd0, field0_amplitude[1], field0_amplitude[0], field0_sign[1], field0_sign[0]};
-    assign llr1_write_data = {12'd0, field1_amplitude[1], field1_amplitude[0], field1_sign[1], field1_sign[0]};
+    assign llr0_write_data = {2'd0, field0_middle[1], field0_middle[0], field0_amplitude[1], field0_amplitude[0], field0_sign[1], field0_sign[0]};
+    assign llr1_write_data = {2'd0, field1_middle[1], field1_middle[0], field1_amplitude[1], field1_amplitude[0], field1_sign[1], field1_sign[0]};
 
     assign busy = (step != 3'd0) || product_valid || metric_valid || llr_write;
 
diff --git a/rtl/jd_ring.v b/rtl/jd_ring.v
index 9987a12..2cdbd3d 100644
--- a/rtl/jd_ring.v
+++ b/rtl/jd_ring.v
@@ -26,7 +26,7 @@ module jd_ring #(
 );
 
     localparam IDENTIFIER = 16'h4A44;
-    localparam REVISION = 16'h0001;
+    localparam REVISION = 16'h0002;
 
     localparam ADDRESS_ID = 8'h00;
     localparam ADDRESS_REVISION = 8'h01;
@@ -92,9 +92,11 @@ module jd_ring #(
 
     // STAGED AND COMMITTED REGISTERS
     reg        staged_enable;
+    reg        staged_qam64;
     reg  [7:0] staged_llr_scale;
     reg  [31:0] staged_modulation;
     reg        committed_enable;
+    reg        committed_qam64;
     reg  [7:0] committed_llr_scale;
     reg  [31:0] committed_modulation;
     reg  [3:0] commit_count;
@@ -104,12 +106,14 @@ module jd_ring #(
     always @(posedge clk_ring or negedge rst_ring_n) begin
         if (!rst_ring_n) begin
             staged_enable <= DEFAULT_CONTROL_ENABLE;
+            staged_qam64 <= 1'b0;
             staged_llr_scale <= DEFAULT_LLR_SCALE;
             staged_modulation <= DEFAULT_MODULATION;
         end else if (write_hit) begin
             case (register_address)
                 ADDRESS_CONTROL: begin
                     staged_enable <= ring_in_data[0];
+                    staged_qam64 <= ring_in_data[1];
                 end
                 ADDRESS_LLR_SCALE: begin
                     staged_llr_scale <= ring_in_data[7:0];
@@ -129,11 +133,13 @@ module jd_ring #(
     always @(posedge clk_ring or negedge rst_ring_n) begin
         if (!rst_ring_n) begin
             committed_enable <= DEFAULT_CONTROL_ENABLE;
+            committed_qam64 <= 1'b0;
             committed_llr_scale <= DEFAULT_LLR_SCALE;
             committed_modulation <= DEFAULT_MODULATION;
             commit_count <= 4'd0;
         end else if (commit) begin
             committed_enable <= staged_enable;
+            committed_qam64 <= staged_qam64;
             committed_llr_scale <= staged_llr_scale;
             committed_modulation <= staged_modulation;
             commit_count <= commit_count + 4'd1;
@@ -167,7 +173,7 @@ module jd_ring #(
 
     always @(posedge clk_ring) begin
         if (snapshot_take) begin
-            snapshot_word <= {commit_count, 1'b0, committed_enable, committed_llr_scale, committed_modulation};
+            snapshot_word <= {commit_count, committed_qam64, committed_enable, committed_llr_scale, committed_modulation};
         end
     end
 
@@ -330,7 +336,7 @@ module jd_ring #(
         case (register_address)
             ADDRESS_ID: read_value = IDENTIFIER;
             ADDRESS_REVISION: read_value = REVISION;
-            ADDRESS_CONTROL: read_value = {15'd0, staged_enable};
+            ADDRESS_CONTROL: read_value = {14'd0, staged_qam64, staged_enable};
             ADDRESS_LLR_SCALE: read_value = {8'd0, staged_llr_scale};
             ADDRESS_MODULATION_LOW: read_value = staged_modulation[15:0];
             ADDRESS_MODULATION_HIGH: read_value = staged_modulation[31:16];
diff --git a/rtl/jd_sequencer.v b/rtl/jd_sequencer.v
index 390e412..7fae461 100644
--- a/rtl/jd_sequencer.v
+++ b/rtl/jd_sequencer.v
@@ -9,6 +9,8 @@ module jd_sequencer #(
     input  wire               slot_start,
     input  wire [4:0]         slot_codes,
     input  wire [15:0]        slot_sigma2,
+    input  wire               config_qam64,
+    input  wire [31:0]        config_modulation,
     input  wire               loader_inv_write,
     input  wire [8:0]         loader_inv_address,
     input  wire [31:0]        loader_inv_write_data,
@@ -283,13 +285,34 @@ module jd_sequencer #(
         end
     end
 
-    assign slot_exponent = exponent;
+    // 64QAM FORMATS
+    // A 64QAM slot keeps two more fraction bits in G (J = H - 2) and, from E = 9 on, in Dinv, S, T
+    // and s (F = E - 2). Every other slot keeps F = E and J = H, the formats of the base revision.
+    reg        qam64_slot;
+    reg        qam64_codes;
+
+    always @(*) begin : qam64_search
+        integer k;
+        qam64_codes = 1'b0;
+        for (k = 0; k < 16; k = k + 1) begin
+            if ((k < slot_codes) && config_modulation[2 * k + 1])
+                qam64_codes = 1'b1;
+        end
+    end
+
+    wire       inverse_narrow = qam64_slot & (exponent >= 4'd9);
+    wire [3:0] inverse_exponent = inverse_narrow ? exponent - 4'd2 : exponent;
+    wire [4:0] coupling_offset = qam64_slot ? 5'd15 : 5'd13;   // 13 - J + H
+    wire [4:0] product_offset = qam64_slot ? 5'd15 : 5'd17;    // 17 + J - H
+
+    assign slot_exponent = inverse_exponent;
 
     wire [4:0] shift_13h = 5'd13 - {2'd0, half_exponent};
+    wire [4:0] shift_13j = coupling_offset - {2'd0, half_exponent};
     wire [3:0] shift_15h = 4'd15 - {1'b0, half_exponent};
-    wire [4:0] shift_f4 = 5'd15 + {1'b0, exponent} - {1'b0, half_exponent, 1'b0};
-    wire [4:0] shift_f5 = 5'd17 + {2'd0, half_exponent} - {1'b0, exponent};
-    wire [4:0] shift_s2 = 5'd15 - {1'b0, exponent};
+    wire [4:0] shift_f4 = 5'd15 + {1'b0, inverse_exponent} - {1'b0, half_exponent, 1'b0};
+    wire [4:0] shift_f5 = product_offset + {2'd0, half_exponent} - {1'b0, inverse_exponent};
+    wire [4:0] shift_s2 = 5'd15 - {1'b0, inverse_exponent};
 
     // STATE
     reg  [4:0] phase;
@@ -1372,6 +1395,11 @@ module jd_sequencer #(
             PH_F4: wb_shift_value = shift_f4;
             PH_F5: wb_shift_value = shift_f5;
             PH_S2: wb_shift_value = shift_s2;
+            PH_F1: wb_shift_value = shift_13j;
+            PH_S1: wb_shift_value = shift_13j;
+            PH_S3: wb_shift_value = shift_13j;
+            PH_R1: wb_shift_value = shift_13j;
+            PH_R2: wb_shift_value = shift_13j;
             default: wb_shift_value = shift_13h;
         endcase
     end
@@ -2265,6 +2293,7 @@ module jd_sequencer #(
             handover_half <= 1'b0;
             codes <= 5'd1;
             exponent <= 4'd1;
+            qam64_slot <= 1'b0;
             p_stream <= 1'b0;
             p_stream_pattern <= PL_INV_ROW;
             p_stream_half <= 1'b0;
@@ -2289,6 +2318,7 @@ module jd_sequencer #(
                         phase <= PH_SETUP;
                         codes <= slot_codes;
                         exponent <= 4'd15 - sigma_position;
+                        qam64_slot <= config_qam64 & qam64_codes;
                     end
                 end
                 PH_SETUP: begin
diff --git a/rtl/jd_top.v b/rtl/jd_top.v
index 2fe3636..1687aef 100644
--- a/rtl/jd_top.v
+++ b/rtl/jd_top.v
@@ -252,6 +252,8 @@ module jd_top #(
         .slot_start                  (slot_start),
         .slot_codes                  (slot_codes),
         .slot_sigma2                 (slot_sigma2),
+        .config_qam64                (config_qam64),
+        .config_modulation           (config_modulation),
         .loader_inv_write            (inv_write),
         .loader_inv_address          (inv_address),
         .loader_inv_write_data       (inv_write_data),
diff --git a/tb/jd_tb.sv b/tb/jd_tb.sv
index 94f3a68..335f2bf 100644
--- a/tb/jd_tb.sv
+++ b/tb/jd_tb.sv
@@ -67,7 +67,7 @@ module jd_tb;
   localparam logic [7:0] ADDRESS_APPLIED         = 8'h0A;
 
   localparam logic [15:0] ID_VALUE       = 16'h4A44;
-  localparam logic [15:0] REVISION_VALUE = 16'h0001;
+  localparam logic [15:0] REVISION_VALUE = 16'h0002;
   localparam logic [15:0] CONTROL_RESET  = 16'h0001;
   localparam logic [15:0] SCALE_RESET    = 16'h0020;
 
@@ -245,8 +245,18 @@ module jd_tb;
     commit_count = 4'd0;
   endtask
 
+  // The 64QAM enable changes a slot's LLRs only where one of its codes is 10 or 11.
+  function automatic logic slot_wide_codes(input int slot);
+    logic wide;
+    wide = 1'b0;
+    for (int k = 0; k < slot_codes[slot]; k++)
+      wide = wide | slot_modulation[slot][2 * k + 1];
+    return wide;
+  endfunction
+
   function automatic logic config_matches(input int slot);
     return committed_control[0] == 1'b1
+        && (committed_control[1] == slot_qam64[slot] || !slot_wide_codes(slot))
         && committed_scale[7:0] == slot_scale[slot]
         && {committed_modulation_high, committed_modulation_low} == slot_modulation[slot];
   endfunction
@@ -411,6 +421,8 @@ module jd_tb;
   int          load_alternate_of;
   int          primary_misses;
   int          alternate_misses;
+  int          alternate_old;
+  int          alternate_new;
   logic        applied_known;
   logic        alternate_active;
   logic [7:0]  load_tag;
@@ -555,6 +567,10 @@ module jd_tb;
                          primary_misses, alternate_misses));
         else
           slots_checked = slots_checked + 1;
+        if (primary_misses == 0)
+          alternate_old = alternate_old + 1;
+        else
+          alternate_new = alternate_new + 1;
         if (verbose)
           $display("%0.3f slot %0d took the %s configuration", $realtime, entry.number,
                    primary_misses == 0 ? "old" : "new");
@@ -760,7 +776,7 @@ module jd_tb;
     case (address)
       ADDRESS_ID:              value = ID_VALUE;
       ADDRESS_REVISION:        value = REVISION_VALUE;
-      ADDRESS_CONTROL:         value = {15'h0, staged_control[0]};
+      ADDRESS_CONTROL:         value = {14'h0, staged_control[1:0]};
       ADDRESS_LLR_SCALE:       value = {8'h00, staged_scale[7:0]};
       ADDRESS_MODULATION_LOW:  value = staged_modulation_low;
       ADDRESS_MODULATION_HIGH: value = staged_modulation_high;
@@ -1027,6 +1043,8 @@ module jd_tb;
 
   // TESTS
   int workload_first;
+  int qam64_first;
+  int qam64_count;
   int small_first;
   int small_count;
   int pair_first;
@@ -1102,6 +1120,19 @@ module jd_tb;
     check_status_registers("after the workload");
     if (slots_timed != count)
       fail($sformatf("slot time checked on %0d of the %0d workload slots", slots_timed, count));
+    $display("workload: %0d cycles at most for a K = 16 slot with the 64QAM enable clear", slot_cycles_most);
+
+    // every code 64QAM at K = 16, the first slot straight after rst_jd_n
+    load_case("qam64", qam64_first, qam64_count);
+    pulse_resets(1'b1, 1'b0, RESET_NS);
+    slot_cycles_most = 0;
+    slots_timed = 0;
+    send_slot(qam64_first);
+    send_slot(qam64_first);
+    wait_idle("64QAM workload", 400000);
+    check_status_registers("after the 64QAM workload");
+    if (slots_timed != 2)
+      fail($sformatf("slot time checked on %0d of the 2 64QAM workload slots", slots_timed));
     $display("FIGURE slot_cycles %0d", slot_cycles_most);
   endtask
 
@@ -1488,6 +1519,131 @@ module jd_tb;
     end
   endtask
 
+  // First small or pair slot with a code 10 or 11, or without one.
+  function automatic int small_slot_with(input logic wide);
+    for (int s = 0; s < small_count + pair_count; s++) begin
+      int slot;
+      slot = s < small_count ? small_first + s : pair_first + s - small_count;
+      if (slot_wide_codes(slot) == wide)
+        return slot;
+    end
+    return NO_SLOT;
+  endfunction
+
+  task automatic test_qam64();
+    int first;
+    int count;
+    int wide_slot;
+
+    load_case("qam64", first, count);
+    load_small_cases();
+    saturation_known = 1'b1;
+    llr_mode = 1;
+    llr_ready_percent = 70;
+    ring_noise_percent = 10;
+    status_poll = 1'b1;
+    wide_slot = small_slot_with(1'b1);
+    if (wide_slot == NO_SLOT || small_slot_with(1'b0) == NO_SLOT)
+      fail("the cases small and pair lack a slot with or without a code 10 or 11");
+
+    // every slot of the case under its own enable, which is set, set, set, clear and set
+    for (int s = 0; s < count; s++)
+      send_slot(first + s);
+    wait_idle("64QAM slots", 400000);
+    check_status_registers("after the 64QAM slots");
+
+    // slots without a code 10 or 11 give base LLRs with the enable set
+    for (int s = 0; s < small_count + pair_count; s++) begin
+      int slot;
+      slot = s < small_count ? small_first + s : pair_first + s - small_count;
+      if (!slot_wide_codes(slot)) begin
+        commit_config(16'h0003, {8'h00, slot_scale[slot]}, slot_modulation[slot]);
+        send_slot(slot);
+      end
+    end
+    wait_idle("base slots with the enable set", 200000);
+
+    // COMMIT of a cleared enable during a 64QAM slot applies from the next slot
+    ensure_config(first + 2);
+    queue_slot_words(first + 2, slot_ce_words[first + 2]);
+    wait_headers_taken();
+    ring_write(ADDRESS_CONTROL, 16'h0001);
+    ring_write(ADDRESS_COMMIT, 16'h0001);
+    if (expect_queue.size() == 0 && load_state != LOADING)
+      fail("the slot left before the enable was cleared");
+    send_slot(wide_slot);
+    wait_idle("enable cleared during a slot", 200000);
+    check_status_registers("after the enable was cleared during a slot");
+
+    // header close to a COMMIT of the enable: the slot takes one whole set or the other
+    alternate_slot = first + 3;
+    for (int s = 1; s < slot_ce_words[first + 1]; s++)
+      if (case_ce[slot_ce_base[first + 1] + s] !== case_ce[slot_ce_base[first + 3] + s])
+        alternate_slot = NO_SLOT;
+    if (alternate_slot == NO_SLOT)
+      fail("slots 1 and 3 of the case qam64 differ in their channel data");
+    // The snapshot is taken 116 to 166 ns after the header, so a COMMIT executed 400 ns after the header
+    // must leave the old enable and one executed before the header the new one.
+    for (int trial = 0; trial < 3; trial++) begin
+      int id;
+      int commits;
+      ensure_config(first + 1);
+      ring_write(ADDRESS_CONTROL, 16'h0001);
+      alternate_for = first + 1;
+      commits = commit_count;
+      if (trial == 0) begin
+        queue_slot_words(first + 1, slot_ce_words[first + 1]);
+        wait_header_taken();
+        #(400.0);
+        ring_frame_send({1'b0, 1'b0, NODE_ADDRESS, ADDRESS_COMMIT}, 16'h0001, id);
+      end else if (trial == 1) begin
+        ring_frame_send({1'b0, 1'b0, NODE_ADDRESS, ADDRESS_COMMIT}, 16'h0001, id);
+        while (commit_count == 4'(commits))
+          @(posedge clk_jd);
+        queue_slot_words(first + 1, slot_ce_words[first + 1]);
+      end else begin
+        ring_frame_send({1'b0, 1'b0, NODE_ADDRESS, ADDRESS_COMMIT}, 16'h0001, id);
+        #(real'(random_range(0, 20)) * 10.0);
+        queue_slot_words(first + 1, slot_ce_words[first + 1]);
+      end
+      ring_frame_wait(id);
+      wait_idle("header around a commit of the enable", 400000);
+      alternate_for = NO_SLOT;
+      if (trial == 0 && alternate_old != 1)
+        fail("a slot took the enable of a COMMIT executed 400 ns after its header");
+      if (trial == 1 && alternate_new != 1)
+        fail("a slot kept the enable that a COMMIT before its header had replaced");
+    end
+    alternate_slot = NO_SLOT;
+
+    // rst_jd_n alone clears the clk_jd copy, and the next slot takes the committed enable again
+    ensure_config(first + 2);
+    queue_slot_words(first + 2, slot_ce_words[first + 2]);
+    while (expect_queue.size() == 0)
+      @(posedge clk_jd);
+    wait_jd_cycles(2000);
+    pulse_resets(1'b1, 1'b0, RESET_NS);
+    send_slot(first + 2);
+    wait_idle("64QAM slot after rst_jd_n", 200000);
+    check_status_registers("after rst_jd_n with the enable set");
+
+    // rst_ring_n alone clears the staged and committed enable
+    ensure_config(first + 2);
+    wait_headers_taken();
+    pulse_resets(1'b0, 1'b1, RESET_NS);
+    wait_ring_cycles(6);
+    ring_expect(ADDRESS_CONTROL, 16'h0001, 16'hFFFF, "CONTROL after rst_ring_n");
+    ring_write(ADDRESS_MODULATION_HIGH, slot_modulation[wide_slot][31:16]);
+    ring_write(ADDRESS_MODULATION_LOW, slot_modulation[wide_slot][15:0]);
+    ring_write(ADDRESS_LLR_SCALE, {8'h00, slot_scale[wide_slot]});
+    ring_write(ADDRESS_COMMIT, 16'h0001);
+    if (!config_matches(wide_slot))
+      fail("bench order: the configuration after rst_ring_n is not that of the slot");
+    queue_slot_words(wide_slot, slot_ce_words[wide_slot]);
+    wait_idle("slot after rst_ring_n", 200000);
+    check_status_registers("after rst_ring_n with the enable set");
+  endtask
+
   task automatic test_reset_ring_alone();
     int first;
     int id;
@@ -1582,7 +1738,7 @@ module jd_tb;
       ring_expect(8'(address), value, mask, "after writes to every address");
     end
 
-    // every bit of the staged registers, qam64_enable reads 0
+    // every bit of the staged registers, qam64_enable reads back
     for (int bit_index = 0; bit_index < 16; bit_index++) begin
       ring_write(ADDRESS_CONTROL, 16'h0001 << bit_index);
       ring_write(ADDRESS_LLR_SCALE, 16'h0001 << bit_index);
@@ -1594,7 +1750,7 @@ module jd_tb;
       end
     end
     ring_write(ADDRESS_CONTROL, 16'hFFFF);
-    ring_expect(ADDRESS_CONTROL, 16'h0001, 16'hFFFF, "qam64_enable");
+    ring_expect(ADDRESS_CONTROL, 16'h0003, 16'hFFFF, "qam64_enable");
 
     // commit count wraps
     for (int i = 0; i < 17; i++) begin
@@ -1735,6 +1891,8 @@ module jd_tb;
     alternate_slot = NO_SLOT;
     primary_misses = 0;
     alternate_misses = 0;
+    alternate_old = 0;
+    alternate_new = 0;
     alternate_active = 1'b0;
     applied_known = 1'b1;
     ring_noise_percent = 0;
@@ -1765,6 +1923,7 @@ module jd_tb;
       "ring_write_mid_slot": test_ring_write_mid_slot();
       "reset_ring_alone":    test_reset_ring_alone();
       "registers":           test_registers();
+      "qam64":               test_qam64();
       default: begin
         fail($sformatf("unknown test %s", test_name));
         $finish;
@@ -1784,6 +1943,7 @@ module jd_tb;
     case (test_name)
       "workload":        return 3.0e6;
       "reset_handshake": return 1.2e7;
+      "qam64":           return 6.0e6;
       "traffic":         return 4.0e6;
       default:           return 3.0e6;
     endcase
