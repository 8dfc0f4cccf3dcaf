// Joint detector and soft demapper top level.
module jd_top #(
    parameter LANES = 4
) (
    input  wire        clk_jd,
    input  wire        clk_ring,
    input  wire        rst_jd_n,
    input  wire        rst_ring_n,
    input  wire        ce_valid,
    input  wire        ce_first,
    input  wire [47:0] ce_data,
    output wire        ce_ready,
    output wire        llr_valid,
    output wire [31:0] llr_data,
    input  wire        llr_ready,
    input  wire        ring_in_valid,
    input  wire [15:0] ring_in_data,
    output wire        ring_out_valid,
    output wire [15:0] ring_out_data,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // RESETS
    wire jd_rst_n;
    wire ring_rst_n;

    jd_reset_sync u_jd_reset_sync (
        .clk       (clk_jd),
        .rst_n     (rst_jd_n),
        .test_mode (test_mode),
        .rst_n_out (jd_rst_n)
    );

    jd_reset_sync u_ring_reset_sync (
        .clk       (clk_ring),
        .rst_n     (rst_ring_n),
        .test_mode (test_mode),
        .rst_n_out (ring_rst_n)
    );


    // CONFIGURATION AND STATUS
    wire        snapshot_request;
    wire        config_current;
    wire        config_enable;
    wire [7:0]  config_llr_scale;
    wire [31:0] config_modulation;
    wire        config_qam64;
    wire        slot_start;
    wire [4:0]  slot_codes;
    wire [7:0]  slot_tag;
    wire [15:0] slot_sigma2;
    wire        short_event;
    wire        invalid_event;
    wire        surplus_event;

    wire        sequencer_busy;
    wire        slot_done;
    wire        slot_saturated;

    jd_ring #(
        .NODE_ADDRESS (6'h0A)
    ) u_ring (
        .clk_ring          (clk_ring),
        .rst_ring_n        (ring_rst_n),
        .ring_in_valid     (ring_in_valid),
        .ring_in_data      (ring_in_data),
        .ring_out_valid    (ring_out_valid),
        .ring_out_data     (ring_out_data),
        .clk_jd            (clk_jd),
        .rst_jd_n          (jd_rst_n),
        .snapshot_request  (snapshot_request),
        .config_current    (config_current),
        .config_enable     (config_enable),
        .config_llr_scale  (config_llr_scale),
        .config_modulation (config_modulation),
        .config_qam64      (config_qam64),
        .slot_tag          (slot_tag),
        .slot_start        (slot_start),
        .slot_done         (slot_done),
        .slot_saturated    (slot_saturated),
        .short_event       (short_event),
        .invalid_event     (invalid_event),
        .surplus_event     (surplus_event)
    );

    // INPUT LOADER
    wire        mf_write;
    wire [8:0]  mf_address;
    wire [31:0] mf0_write_data;
    wire [31:0] mf1_write_data;
    wire        inv_write;
    wire [8:0]  inv_address;
    wire [31:0] inv_write_data;

    jd_loader u_loader (
        .clk              (clk_jd),
        .rst_n            (jd_rst_n),
        .test_enable      (scan_en),
        .ce_valid         (ce_valid),
        .ce_first         (ce_first),
        .ce_data          (ce_data),
        .ce_ready         (ce_ready),
        .mf_write         (mf_write),
        .mf_address       (mf_address),
        .mf0_write_data   (mf0_write_data),
        .mf1_write_data   (mf1_write_data),
        .inv_write        (inv_write),
        .inv_address      (inv_address),
        .inv_write_data   (inv_write_data),
        .slot_codes       (slot_codes),
        .slot_tag         (slot_tag),
        .slot_sigma2      (slot_sigma2),
        .slot_start       (slot_start),
        .snapshot_request (snapshot_request),
        .short_event      (short_event),
        .invalid_event    (invalid_event),
        .surplus_event    (surplus_event),
        .busy             (sequencer_busy),
        .config_current   (config_current),
        .config_enable    (config_enable)
    );

    // LLR OUTPUT
    wire        llr_free;
    wire        llr0_read;
    wire        llr1_read;
    wire [8:0]  llr_read_address;
    wire [31:0] llr0_b_read_data;
    wire [31:0] llr1_b_read_data;

    jd_llr_out u_llr_out (
        .clk            (clk_jd),
        .rst_n          (jd_rst_n),
        .slot_done      (slot_done),
        .slot_codes     (slot_codes),
        .llr_free       (llr_free),
        .llr0_read      (llr0_read),
        .llr1_read      (llr1_read),
        .read_address   (llr_read_address),
        .llr0_read_data (llr0_b_read_data),
        .llr1_read_data (llr1_b_read_data),
        .llr_valid      (llr_valid),
        .llr_data       (llr_data),
        .llr_ready      (llr_ready)
    );

    // SEQUENCER
    wire [31:0] mf0_a_read_data;
    wire [31:0] mf0_b_read_data;
    wire [31:0] mf1_a_read_data;
    wire [31:0] mf1_b_read_data;
    wire [31:0] fb0_read_data;
    wire [31:0] fb1_read_data;
    wire [31:0] fb2_read_data;
    wire [31:0] fb3_read_data;
    wire [31:0] piv_read_data;
    wire [31:0] inv_read_data;
    wire [3:0]           bank_enable;
    wire [3:0]           bank_write;
    wire [35:0]          bank_address;
    wire [127:0]         bank_write_data;
    wire                 piv_enable;
    wire                 piv_write;
    wire [8:0]           piv_address;
    wire [31:0]          piv_write_data;
    wire                 inv_enable;
    wire                 inv_macro_write;
    wire [8:0]           inv_macro_address;
    wire [31:0]          inv_macro_write_data;
    wire                 mf0_b_enable;
    wire                 mf0_b_write;
    wire [8:0]           mf0_b_address;
    wire [31:0]          mf0_b_write_data;
    wire                 mf1_b_enable;
    wire                 mf1_b_write;
    wire [8:0]           mf1_b_address;
    wire [31:0]          mf1_b_write_data;
    wire                 sequencer_rsqrt_valid;
    wire [15:0]          sequencer_rsqrt_pivot;
    wire [3:0]           sequencer_rsqrt_scale;
    wire                 sequencer_rsqrt_clamp;
    wire                 rsqrt_result_valid;
    wire [15:0]          rsqrt_result;
    wire                 bias_valid;
    wire                 bias_ready;
    wire [8:0]           bias_index;
    wire [15:0]          bias_diagonal;
    wire [31:0]          bias_x0;
    wire [31:0]          bias_x1;
    wire [3:0]           slot_exponent;
    wire                 bias_busy;
    wire                 demap_busy;
    wire [127:0]         array_bank_data;
    wire [31:0]          array_inv_data;
    wire [31:0]          array_piv_data;
    wire [31:0]          array_mf0_data;
    wire [31:0]          array_mf1_data;
    wire [4:0]           array_round_shift;
    wire [LANES-1:0]     array_lane_round;
    wire [LANES*5-1:0]   array_wb_shift;
    wire [3:0]           array_scale_shift;
    wire [LANES-1:0]     array_lane_valid;
    wire [LANES-1:0]     array_lane_first;
    wire [LANES-1:0]     array_lane_use_init;
    wire                 array_conj_a;
    wire                 array_conj_b;
    wire                 array_negate;
    wire                 array_operand_a_from_buffer;
    wire [3:0]           array_bank_select;
    wire                 array_buffer_tree;
    wire [31:0]          array_lane_select;
    wire [31:0]          array_broadcast_select;
    wire [LANES-1:0]     array_init_load;
    wire [2:0]           array_init_source;
    wire                 array_init_conj;
    wire                 array_init_diagonal;
    wire [3:0]           array_init_offset;
    wire                 array_scale_capture;
    wire                 array_load_valid;
    wire [4:0]           array_load_entry;
    wire [2:0]           array_load_source;
    wire                 array_tree_load;
    wire [LANES-1:0]     array_wb_enable;
    wire                 array_wb_tree;
    wire [LANES-1:0]     array_tree_to_init;
    wire                 array_direct_write;
    wire [4:0]           array_direct_entry;
    wire [LANES-1:0]     array_direct_lanes;
    wire                 array_hold_load;
    wire                 array_pivot_hold_load;
    wire                 array_scale_start;
    wire                 array_scale_from_pivot;
    wire                 array_scale_negate;
    wire                 array_scale_hold_start;
    wire                 array_scale_diagonal_start;
    wire                 array_scale_buffer_write;
    wire [4:0]           array_scale_buffer_entry;
    wire [LANES*32-1:0]  array_lane_result;
    wire [LANES-1:0]     array_lane_saturated;
    wire [31:0]          array_scale_result;
    wire                 array_scale_saturated;
    wire                 array_pivot_clamped;

    jd_sequencer #(
        .LANES (LANES)
    ) u_sequencer (
        .clk                         (clk_jd),
        .rst_n                       (jd_rst_n),
        .slot_start                  (slot_start),
        .slot_codes                  (slot_codes),
        .slot_sigma2                 (slot_sigma2),
        .loader_inv_write            (inv_write),
        .loader_inv_address          (inv_address),
        .loader_inv_write_data       (inv_write_data),
        .busy                        (sequencer_busy),
        .bank_enable                 (bank_enable),
        .bank_write                  (bank_write),
        .bank_address                (bank_address),
        .bank_write_data             (bank_write_data),
        .bank_macro_data             ({fb3_read_data, fb2_read_data, fb1_read_data, fb0_read_data}),
        .piv_enable                  (piv_enable),
        .piv_write                   (piv_write),
        .piv_address                 (piv_address),
        .piv_write_data              (piv_write_data),
        .piv_macro_data              (piv_read_data),
        .inv_enable                  (inv_enable),
        .inv_write                   (inv_macro_write),
        .inv_address                 (inv_macro_address),
        .inv_write_data              (inv_macro_write_data),
        .inv_macro_data              (inv_read_data),
        .mf0_enable                  (mf0_b_enable),
        .mf0_write                   (mf0_b_write),
        .mf0_address                 (mf0_b_address),
        .mf0_write_data              (mf0_b_write_data),
        .mf0_macro_data              (mf0_b_read_data),
        .mf1_enable                  (mf1_b_enable),
        .mf1_write                   (mf1_b_write),
        .mf1_address                 (mf1_b_address),
        .mf1_write_data              (mf1_b_write_data),
        .mf1_macro_data              (mf1_b_read_data),
        .rsqrt_valid                 (sequencer_rsqrt_valid),
        .rsqrt_pivot                 (sequencer_rsqrt_pivot),
        .rsqrt_scale                 (sequencer_rsqrt_scale),
        .rsqrt_clamp                 (sequencer_rsqrt_clamp),
        .rsqrt_result_valid          (rsqrt_result_valid),
        .rsqrt_result                (rsqrt_result),
        .llr_free                    (llr_free),
        .bias_valid                  (bias_valid),
        .bias_ready                  (bias_ready),
        .bias_index                  (bias_index),
        .bias_diagonal               (bias_diagonal),
        .bias_x0                     (bias_x0),
        .bias_x1                     (bias_x1),
        .slot_exponent               (slot_exponent),
        .bias_busy                   (bias_busy),
        .demap_busy                  (demap_busy),
        .slot_done                   (slot_done),
        .slot_saturated              (slot_saturated),
        .array_bank_data             (array_bank_data),
        .array_inv_data              (array_inv_data),
        .array_piv_data              (array_piv_data),
        .array_mf0_data              (array_mf0_data),
        .array_mf1_data              (array_mf1_data),
        .array_round_shift           (array_round_shift),
        .array_lane_round            (array_lane_round),
        .array_wb_shift              (array_wb_shift),
        .array_scale_shift           (array_scale_shift),
        .array_lane_valid            (array_lane_valid),
        .array_lane_first            (array_lane_first),
        .array_lane_use_init         (array_lane_use_init),
        .array_conj_a                (array_conj_a),
        .array_conj_b                (array_conj_b),
        .array_negate                (array_negate),
        .array_operand_a_from_buffer (array_operand_a_from_buffer),
        .array_bank_select           (array_bank_select),
        .array_buffer_tree           (array_buffer_tree),
        .array_lane_select           (array_lane_select),
        .array_broadcast_select      (array_broadcast_select),
        .array_init_load             (array_init_load),
        .array_init_source           (array_init_source),
        .array_init_conj             (array_init_conj),
        .array_init_diagonal         (array_init_diagonal),
        .array_init_offset           (array_init_offset),
        .array_scale_capture         (array_scale_capture),
        .array_load_valid            (array_load_valid),
        .array_load_entry            (array_load_entry),
        .array_load_source           (array_load_source),
        .array_tree_load             (array_tree_load),
        .array_wb_enable             (array_wb_enable),
        .array_wb_tree               (array_wb_tree),
        .array_tree_to_init          (array_tree_to_init),
        .array_direct_write          (array_direct_write),
        .array_direct_entry          (array_direct_entry),
        .array_direct_lanes          (array_direct_lanes),
        .array_hold_load             (array_hold_load),
        .array_pivot_hold_load       (array_pivot_hold_load),
        .array_scale_start           (array_scale_start),
        .array_scale_from_pivot      (array_scale_from_pivot),
        .array_scale_negate          (array_scale_negate),
        .array_scale_hold_start      (array_scale_hold_start),
        .array_scale_diagonal_start  (array_scale_diagonal_start),
        .array_scale_buffer_write    (array_scale_buffer_write),
        .array_scale_buffer_entry    (array_scale_buffer_entry),
        .array_lane_result           (array_lane_result),
        .array_lane_saturated        (array_lane_saturated),
        .array_scale_result          (array_scale_result),
        .array_scale_saturated       (array_scale_saturated),
        .array_pivot_clamped         (array_pivot_clamped)
    );

    // MAC ARRAY
    wire array_clk;

    // The gated clocks also run during reset, so that every register behind them
    // sees a clock edge while the reset is low, whatever state it powered up in.
    jd_clock_gate u_array_clock_gate (
        .clk         (clk_jd),
        .enable      (sequencer_busy | ~jd_rst_n),
        .test_enable (scan_en),
        .gated_clk   (array_clk)
    );

    jd_mac_array #(
        .LANES (LANES)
    ) u_mac_array (
        .clk                   (array_clk),
        .rst_n                 (jd_rst_n),
        .bank_read_data        (array_bank_data),
        .inv_read_data         (array_inv_data),
        .piv_read_data         (array_piv_data),
        .mf0_read_data         (array_mf0_data),
        .mf1_read_data         (array_mf1_data),
        .sigma2                (slot_sigma2),
        .round_shift           (array_round_shift),
        .lane_round            (array_lane_round),
        .wb_shift              (array_wb_shift),
        .scale_shift           (array_scale_shift),
        .lane_valid            (array_lane_valid),
        .lane_first            (array_lane_first),
        .lane_use_init         (array_lane_use_init),
        .conj_a                (array_conj_a),
        .conj_b                (array_conj_b),
        .negate                (array_negate),
        .operand_a_from_buffer (array_operand_a_from_buffer),
        .bank_select           (array_bank_select),
        .buffer_tree           (array_buffer_tree),
        .lane_select           (array_lane_select),
        .broadcast_select      (array_broadcast_select),
        .init_load             (array_init_load),
        .init_source           (array_init_source),
        .init_conj             (array_init_conj),
        .init_diagonal         (array_init_diagonal),
        .init_offset           (array_init_offset),
        .scale_capture         (array_scale_capture),
        .load_valid            (array_load_valid),
        .load_entry            (array_load_entry),
        .load_source           (array_load_source),
        .tree_load             (array_tree_load),
        .wb_enable             (array_wb_enable),
        .wb_tree               (array_wb_tree),
        .tree_to_init          (array_tree_to_init),
        .direct_write          (array_direct_write),
        .direct_entry          (array_direct_entry),
        .direct_lanes          (array_direct_lanes),
        .hold_load             (array_hold_load),
        .pivot_hold_load       (array_pivot_hold_load),
        .scale_start           (array_scale_start),
        .scale_from_pivot      (array_scale_from_pivot),
        .scale_negate          (array_scale_negate),
        .scale_hold_start      (array_scale_hold_start),
        .scale_diagonal_start  (array_scale_diagonal_start),
        .rsqrt_result_valid    (rsqrt_result_valid),
        .rsqrt_result          (rsqrt_result),
        .scale_buffer_write    (array_scale_buffer_write),
        .scale_buffer_entry    (array_scale_buffer_entry),
        .lane_result           (array_lane_result),
        .lane_saturated        (array_lane_saturated),
        .scale_result          (array_scale_result),
        .scale_saturated       (array_scale_saturated),
        .pivot_clamped         (array_pivot_clamped)
    );

    // RECIPROCAL SQUARE ROOT
    wire        bias_rsqrt_valid;
    wire [15:0] bias_rsqrt_value;
    wire [3:0]  bias_rsqrt_scale;

    // The sequencer uses the unit only for pivots and the bias stage only while
    // demapping, and both hold their request lines at zero otherwise. The sequencer
    // sends the raw pivot and its clamp apart; a clamped pivot enters as 1.
    jd_rsqrt u_rsqrt (
        .clk            (clk_jd),
        .rst_n          (jd_rst_n),
        .in_valid       (sequencer_rsqrt_valid | bias_rsqrt_valid),
        .in_raw_value   (sequencer_rsqrt_pivot | bias_rsqrt_value),
        .in_scale       (sequencer_rsqrt_scale | bias_rsqrt_scale),
        .in_clamp       (sequencer_rsqrt_clamp),
        .in_clamp_value (16'd1 | bias_rsqrt_value),
        .out_valid      (rsqrt_result_valid),
        .out_value      (rsqrt_result)
    );

    // BIAS AND SINR
    wire        bias_clk;
    wire        demap_valid;
    wire [8:0]  demap_index;
    wire [1:0]  demap_modulation;
    wire [15:0] demap_gain;
    wire [26:0] demap_threshold;
    wire [4:0]  demap_shift;
    wire [31:0] demap_x0;
    wire [31:0] demap_x1;

    jd_clock_gate u_bias_clock_gate (
        .clk         (clk_jd),
        .enable      (sequencer_busy | bias_busy | ~jd_rst_n),
        .test_enable (scan_en),
        .gated_clk   (bias_clk)
    );

    jd_bias_sinr u_bias_sinr (
        .clk                (bias_clk),
        .rst_n              (jd_rst_n),
        .bias_valid         (bias_valid),
        .bias_ready         (bias_ready),
        .bias_index         (bias_index),
        .bias_diagonal      (bias_diagonal),
        .bias_x0            (bias_x0),
        .bias_x1            (bias_x1),
        .slot_exponent      (slot_exponent),
        .slot_sigma2        (slot_sigma2),
        .config_modulation  (config_modulation),
        .config_llr_scale   (config_llr_scale),
        .config_qam64       (config_qam64),
        .rsqrt_valid        (bias_rsqrt_valid),
        .rsqrt_value        (bias_rsqrt_value),
        .rsqrt_scale        (bias_rsqrt_scale),
        .rsqrt_result_valid (rsqrt_result_valid),
        .rsqrt_result       (rsqrt_result),
        .demap_valid        (demap_valid),
        .demap_index        (demap_index),
        .demap_modulation   (demap_modulation),
        .demap_gain         (demap_gain),
        .demap_threshold    (demap_threshold),
        .demap_shift        (demap_shift),
        .demap_x0           (demap_x0),
        .demap_x1           (demap_x1),
        .busy               (bias_busy)
    );

    // DEMAPPER
    wire        demap_clk;
    wire        llr_write;
    wire [8:0]  llr_write_address;
    wire [31:0] llr0_write_data;
    wire [31:0] llr1_write_data;

    jd_clock_gate u_demap_clock_gate (
        .clk         (clk_jd),
        .enable      (demap_valid | demap_busy | ~jd_rst_n),
        .test_enable (scan_en),
        .gated_clk   (demap_clk)
    );

    jd_demapper u_demapper (
        .clk              (demap_clk),
        .rst_n            (jd_rst_n),
        .demap_valid      (demap_valid),
        .demap_index      (demap_index),
        .demap_modulation (demap_modulation),
        .demap_gain       (demap_gain),
        .demap_threshold  (demap_threshold),
        .demap_shift      (demap_shift),
        .demap_x0         (demap_x0),
        .demap_x1         (demap_x1),
        .llr_write        (llr_write),
        .llr_address      (llr_write_address),
        .llr0_write_data  (llr0_write_data),
        .llr1_write_data  (llr1_write_data),
        .busy             (demap_busy)
    );

    // MATCHED-FILTER MEMORIES

    jd_sram_2p u_mf0 (
        .a_clk        (clk_jd),
        .a_enable     (mf_write),
        .a_write      (1'b1),
        .a_address    (mf_address),
        .a_write_data (mf0_write_data),
        .a_read_data  (mf0_a_read_data),
        .b_clk        (clk_jd),
        .b_enable     (mf0_b_enable),
        .b_write      (mf0_b_write),
        .b_address    (mf0_b_address),
        .b_write_data (mf0_b_write_data),
        .b_read_data  (mf0_b_read_data)
    );

    jd_sram_2p u_mf1 (
        .a_clk        (clk_jd),
        .a_enable     (mf_write),
        .a_write      (1'b1),
        .a_address    (mf_address),
        .a_write_data (mf1_write_data),
        .a_read_data  (mf1_a_read_data),
        .b_clk        (clk_jd),
        .b_enable     (mf1_b_enable),
        .b_write      (mf1_b_write),
        .b_address    (mf1_b_address),
        .b_write_data (mf1_b_write_data),
        .b_read_data  (mf1_b_read_data)
    );

    // FACTOR BANKS

    jd_sram_1p u_fb0 (
        .clk        (clk_jd),
        .enable     (bank_enable[0]),
        .write      (bank_write[0]),
        .address    (bank_address[8:0]),
        .write_data (bank_write_data[31:0]),
        .read_data  (fb0_read_data)
    );

    jd_sram_1p u_fb1 (
        .clk        (clk_jd),
        .enable     (bank_enable[1]),
        .write      (bank_write[1]),
        .address    (bank_address[17:9]),
        .write_data (bank_write_data[63:32]),
        .read_data  (fb1_read_data)
    );

    jd_sram_1p u_fb2 (
        .clk        (clk_jd),
        .enable     (bank_enable[2]),
        .write      (bank_write[2]),
        .address    (bank_address[26:18]),
        .write_data (bank_write_data[95:64]),
        .read_data  (fb2_read_data)
    );

    jd_sram_1p u_fb3 (
        .clk        (clk_jd),
        .enable     (bank_enable[3]),
        .write      (bank_write[3]),
        .address    (bank_address[35:27]),
        .write_data (bank_write_data[127:96]),
        .read_data  (fb3_read_data)
    );

    // PIVOT AND INVERSE MEMORIES

    jd_sram_1p u_piv (
        .clk        (clk_jd),
        .enable     (piv_enable),
        .write      (piv_write),
        .address    (piv_address),
        .write_data (piv_write_data),
        .read_data  (piv_read_data)
    );

    jd_sram_1p u_inv (
        .clk        (clk_jd),
        .enable     (inv_enable),
        .write      (inv_macro_write),
        .address    (inv_macro_address),
        .write_data (inv_macro_write_data),
        .read_data  (inv_read_data)
    );

    // LLR BUFFERS
    wire [31:0] llr0_a_read_data;
    wire [31:0] llr1_a_read_data;

    jd_sram_2p u_llr0 (
        .a_clk        (clk_jd),
        .a_enable     (llr_write),
        .a_write      (1'b1),
        .a_address    (llr_write_address),
        .a_write_data (llr0_write_data),
        .a_read_data  (llr0_a_read_data),
        .b_clk        (clk_jd),
        .b_enable     (llr0_read),
        .b_write      (1'b0),
        .b_address    (llr_read_address),
        .b_write_data (32'd0),
        .b_read_data  (llr0_b_read_data)
    );

    jd_sram_2p u_llr1 (
        .a_clk        (clk_jd),
        .a_enable     (llr_write),
        .a_write      (1'b1),
        .a_address    (llr_write_address),
        .a_write_data (llr1_write_data),
        .a_read_data  (llr1_a_read_data),
        .b_clk        (clk_jd),
        .b_enable     (llr1_read),
        .b_write      (1'b0),
        .b_address    (llr_read_address),
        .b_write_data (32'd0),
        .b_read_data  (llr1_b_read_data)
    );

    // SCAN
    assign scan_out = 8'd0;

endmodule
