// Slot schedule, loop control and address generation of the detector engine.
module jd_sequencer #(
    parameter LANES = 4
) (
    input  wire               clk,
    input  wire               rst_n,

    // LOADER
    input  wire               slot_start,
    input  wire [4:0]         slot_codes,
    input  wire [15:0]        slot_sigma2,
    input  wire               loader_inv_write,
    input  wire [8:0]         loader_inv_address,
    input  wire [31:0]        loader_inv_write_data,
    output wire               busy,

    // FACTOR BANKS
    output reg  [3:0]         bank_enable,
    output reg  [3:0]         bank_write,
    output reg  [35:0]        bank_address,
    output reg  [127:0]       bank_write_data,
    input  wire [127:0]       bank_macro_data,

    // PIVOT AND INVERSE MEMORIES
    output reg                piv_enable,
    output reg                piv_write,
    output reg  [8:0]         piv_address,
    output reg  [31:0]        piv_write_data,
    input  wire [31:0]        piv_macro_data,
    output reg                inv_enable,
    output reg                inv_write,
    output reg  [8:0]         inv_address,
    output reg  [31:0]        inv_write_data,
    input  wire [31:0]        inv_macro_data,

    // MATCHED-FILTER MEMORIES, PORT B
    output reg                mf0_enable,
    output reg                mf0_write,
    output reg  [8:0]         mf0_address,
    output reg  [31:0]        mf0_write_data,
    input  wire [31:0]        mf0_macro_data,
    output reg                mf1_enable,
    output reg                mf1_write,
    output reg  [8:0]         mf1_address,
    output reg  [31:0]        mf1_write_data,
    input  wire [31:0]        mf1_macro_data,

    // RECIPROCAL SQUARE ROOT
    output wire               rsqrt_valid,
    output wire [15:0]        rsqrt_pivot,
    output wire [3:0]         rsqrt_scale,
    output wire               rsqrt_clamp,
    input  wire               rsqrt_result_valid,
    input  wire [15:0]        rsqrt_result,

    // BIAS STAGE
    input  wire               llr_free,
    output wire               bias_valid,
    input  wire               bias_ready,
    output reg  [8:0]         bias_index,
    output wire [15:0]        bias_diagonal,
    output wire [31:0]        bias_x0,
    output wire [31:0]        bias_x1,
    output wire [3:0]         slot_exponent,
    input  wire               bias_busy,
    input  wire               demap_busy,

    // STATUS
    output reg                slot_done,
    output reg                slot_saturated,

    // MAC ARRAY
    output wire [127:0]       array_bank_data,
    output wire [31:0]        array_inv_data,
    output wire [31:0]        array_piv_data,
    output wire [31:0]        array_mf0_data,
    output wire [31:0]        array_mf1_data,
    output wire [4:0]         array_round_shift,
    output wire [LANES*5-1:0] array_wb_shift,
    output wire [3:0]         array_scale_shift,
    output wire [LANES-1:0]   array_lane_valid,
    output wire [LANES-1:0]   array_lane_first,
    output wire [LANES-1:0]   array_lane_use_init,
    output wire [LANES-1:0]   array_lane_round,
    output wire               array_conj_a,
    output wire               array_conj_b,
    output wire               array_negate,
    output wire               array_operand_a_from_buffer,
    output reg  [3:0]         array_bank_select,
    output wire               array_buffer_tree,
    output reg  [31:0]        array_lane_select,
    output reg  [31:0]        array_broadcast_select,
    output wire [LANES-1:0]   array_init_load,
    output wire [2:0]         array_init_source,
    output wire               array_init_conj,
    output wire               array_init_diagonal,
    output wire [3:0]         array_init_offset,
    output wire               array_scale_capture,
    output wire               array_load_valid,
    output wire [4:0]         array_load_entry,
    output wire [2:0]         array_load_source,
    output wire               array_tree_load,
    output wire [LANES-1:0]   array_wb_enable,
    output wire               array_wb_tree,
    output wire [LANES-1:0]   array_tree_to_init,
    output wire               array_direct_write,
    output wire [4:0]         array_direct_entry,
    output wire [LANES-1:0]   array_direct_lanes,
    output wire               array_hold_load,
    output wire               array_pivot_hold_load,
    output wire               array_scale_start,
    output wire               array_scale_from_pivot,
    output wire               array_scale_negate,
    output wire               array_scale_hold_start,
    output wire               array_scale_diagonal_start,
    output wire               array_scale_buffer_write,
    output wire [4:0]         array_scale_buffer_entry,
    input  wire [LANES*32-1:0] array_lane_result,
    input  wire [LANES-1:0]   array_lane_saturated,
    input  wire [31:0]        array_scale_result,
    input  wire               array_scale_saturated,
    input  wire               array_pivot_clamped
);

    // PHASES
    localparam [4:0] PH_IDLE = 5'd0;
    localparam [4:0] PH_SETUP = 5'd1;
    localparam [4:0] PH_D0 = 5'd2;
    localparam [4:0] PH_F1 = 5'd3;
    localparam [4:0] PH_F2 = 5'd4;
    localparam [4:0] PH_F3 = 5'd5;
    localparam [4:0] PH_F4 = 5'd6;
    localparam [4:0] PH_F5 = 5'd7;
    localparam [4:0] PH_LOAD0 = 5'd8;
    localparam [4:0] PH_S1 = 5'd9;
    localparam [4:0] PH_S2 = 5'd10;
    localparam [4:0] PH_S3 = 5'd11;
    localparam [4:0] PH_S21 = 5'd12;
    localparam [4:0] PH_R1 = 5'd13;
    localparam [4:0] PH_R2 = 5'd14;
    localparam [4:0] PH_DRAIN = 5'd15;
    localparam [4:0] PH_DEMAP = 5'd16;
    localparam [4:0] PH_FINISH = 5'd17;

    // Steps inside a phase
    localparam [2:0] ST_PIVOT = 3'd0;
    localparam [2:0] ST_NEXT = 3'd1;
    localparam [2:0] ST_WAIT = 3'd2;
    localparam [2:0] ST_COLUMN = 3'd3;
    localparam [2:0] ST_TREE = 3'd0;
    localparam [2:0] ST_BUBBLE = 3'd1;
    localparam [2:0] ST_SEPARATE = 3'd2;
    localparam [2:0] ST_INIT = 3'd0;
    localparam [2:0] ST_PRODUCT = 3'd1;
    localparam [2:0] ST_START = 3'd0;
    localparam [2:0] ST_CHAIN = 3'd1;

    // Write-back destinations
    localparam [3:0] DS_BANK_D = 4'd0;
    localparam [3:0] DS_PIVOT = 4'd1;
    localparam [3:0] DS_HOLD = 4'd2;
    localparam [3:0] DS_CHOLESKY = 4'd3;
    localparam [3:0] DS_INVERSE = 4'd4;
    localparam [3:0] DS_BANK_DINV = 4'd5;
    localparam [3:0] DS_BANK_G = 4'd6;
    localparam [3:0] DS_TREE_INIT = 4'd7;
    localparam [3:0] DS_BUFFER = 4'd8;
    localparam [3:0] DS_MF = 4'd9;
    localparam [3:0] DS_INV = 4'd10;
    localparam [3:0] DS_INV_T = 4'd11;

    // Counter that a broadcast entry comes from
    localparam [1:0] BC_UNIT = 2'd0;
    localparam [1:0] BC_OUTER = 2'd1;
    localparam [1:0] BC_INNER = 2'd2;

    // Preload patterns
    localparam [2:0] PL_INV_ROW = 3'd0;
    localparam [2:0] PL_INV_HERMITIAN = 3'd1;
    localparam [2:0] PL_INV_COLUMN = 3'd2;
    localparam [2:0] PL_MF = 3'd3;
    localparam [2:0] PL_PIV_COLUMN = 3'd4;
    localparam [2:0] PL_PIV_PAIR = 3'd5;
    localparam [2:0] PL_CHOLESKY = 3'd6;

    // Array source codes
    localparam [2:0] INIT_INV = 3'd0;
    localparam [2:0] INIT_MF0 = 3'd1;
    localparam [2:0] INIT_MF1 = 3'd2;
    localparam [2:0] INIT_BANK = 3'd3;
    localparam [2:0] INIT_BUFFER = 3'd4;
    localparam [2:0] LOAD_INV = 3'd4;
    localparam [2:0] LOAD_PIV = 3'd5;
    localparam [2:0] LOAD_MF0 = 3'd6;
    localparam [2:0] LOAD_MF1 = 3'd7;

    // Factor bank map (words, the same in every bank)
    localparam [8:0] BASE_G = 9'd0;
    localparam [8:0] BASE_DINV = 9'd256;
    localparam [8:0] BASE_C = 9'd416;
    localparam [8:0] BASE_X = 9'd456;
    localparam [8:0] PIV_X = 9'd64;
    localparam [8:0] INV_T = 9'd256;

    // Cycles from the last read of a task to its last memory write, with margin
    localparam [3:0] LOAD_DELAY = 4'd12;

    localparam [LANES-1:0] NO_LANES = {LANES{1'b0}};
    localparam [LANES-1:0] ALL_LANES = {LANES{1'b1}};
    localparam [4:0] LANE_COUNT = LANES;


    // ADDRESS HELPERS
    function automatic [8:0] full_address;
        input [8:0] base;
        input [3:0] column;
        input [3:0] row;
        begin
            full_address = base + {3'd0, column[3:2], row};
        end
    endfunction

    // The column within a matrix of a five-bit group position: its low four bits. A call,
    // rather than a part-select after a variable index of a packed array, elaborates in every
    // simulator that the project uses.
    function automatic [3:0] column_of;
        input [4:0] position;
        begin
            column_of = position[3:0];
        end
    endfunction

    // Column c of a lower triangle starts at 0, 16, 28 or 36 by c / 4 in bank c mod 4.
    function automatic [8:0] lower_address;
        input [8:0] base;
        input [3:0] column;
        input [3:0] row;
        reg   [5:0] offset;
        reg   [3:0] depth;
        begin
            case (column[3:2])
                2'd0: offset = 6'd0;
                2'd1: offset = 6'd16;
                2'd2: offset = 6'd28;
                default: offset = 6'd36;
            endcase
            depth = row - column;
            lower_address = base + {3'd0, offset} + {5'd0, depth};
        end
    endfunction

    function automatic [1:0] factor_row;
        input [4:0] block_row;
        begin
            factor_row = (block_row >= 5'd3) ? 2'd3 : block_row[1:0];
        end
    endfunction

    function automatic [8:0] dinv_base;
        input [1:0] row;
        begin
            dinv_base = BASE_DINV + {2'd0, row, 5'd0} + {4'd0, row, 3'd0};
        end
    endfunction

    function automatic [8:0] g_base;
        input [1:0] row;
        begin
            g_base = BASE_G + {1'b0, row, 6'd0};
        end
    endfunction

    // Largest multiple of LANES not above the argument
    function automatic [4:0] group_floor;
        input [4:0] value;
        integer     candidate;
        begin
            group_floor = 5'd0;
            for (candidate = 0; candidate < 17; candidate = candidate + LANES) begin
                if (candidate <= value)
                    group_floor = candidate[4:0];
            end
        end
    endfunction

    // SLOT CONSTANTS
    reg  [4:0] codes;
    reg  [3:0] exponent;
    wire [3:0] last = codes[3:0] - 4'd1;
    wire [2:0] half_exponent = exponent[3:1] + {2'd0, exponent[0]};
    reg  [3:0] sigma_position;

    always @(*) begin : sigma_search
        integer b;
        sigma_position = 4'd0;
        for (b = 0; b < 16; b = b + 1) begin
            if (slot_sigma2[b])
                sigma_position = b[3:0];
        end
    end

    // SLOT FORMATS (numerics section, formats and slot exponents)
    // From E = 9 on, S, T and s have f = F - 15 with F = E - 2, the pivot reciprocals and X
    // f = P - 15 with P = H - 1, and G f = J - 13 with J = H - 6. Below, F = E, P = H and J = H - 2.
    // Dinv of factor row i takes its own F_i (row formats below).
    wire       narrow = (exponent >= 4'd9);
    wire [3:0] inverse_exponent = narrow ? exponent - 4'd2 : exponent;
    wire [2:0] pivot_exponent = narrow ? half_exponent - 3'd1 : half_exponent;
    wire [4:0] coupling_offset = narrow ? 5'd19 : 5'd15;   // 13 - J + H
    wire [4:0] product_offset = narrow ? 5'd11 : 5'd15;    // 17 + J - H

    assign slot_exponent = inverse_exponent;

    wire [4:0] shift_13j = coupling_offset - {2'd0, half_exponent};
    wire [3:0] shift_15p = 4'd15 - {1'b0, pivot_exponent};

    // STATE
    reg  [4:0] phase;
    reg  [4:0] drain_next;
    reg  [1:0] row;
    reg  [4:0] block;
    reg        field;
    reg  [3:0] unit_index;
    reg  [4:0] outer;
    reg  [4:0] inner;
    reg  [2:0] step;
    reg  [1:0] part_lane;
    reg  [1:0] init_lane;
    reg        handover_half;

    wire [1:0] block_factor = factor_row(block);
    wire [1:0] previous_factor = factor_row(block - 5'd1);

    // ROW FORMATS
    // Dinv of factor row i has f = F_i - 15 with F_i = min(F, 17 - floor(log2 d)) from the row's smallest pivot d,
    // which bounds the row's range. S takes Dinv(i) shifted by F - F_i less in R2.
    reg  [3:0][3:0] row_inverse;

    wire [3:0] factor_inverse = row_inverse[row];
    wire [3:0] block_inverse = row_inverse[block_factor];
    wire [4:0] shift_f4 = 5'd15 + {1'b0, factor_inverse} - {1'b0, pivot_exponent, 1'b0};
    wire [4:0] shift_f5 = product_offset + {2'd0, half_exponent} - {1'b0, factor_inverse};
    wire [4:0] shift_s2 = 5'd15 - {1'b0, block_inverse};
    wire [3:0] recursion_offset = inverse_exponent - block_inverse;

    // BUFFER HAZARDS
    // A pending entry waits for a lane or scaled result, a loading entry for the preload.
    reg  [31:0] pending;
    reg  [31:0] loading;
    wire [31:0] busy_entry = pending | loading;

    // SIGNALS USED AHEAD OF THEIR LOGIC
    wire             op_issue;
    wire [LANES-1:0] op_lane_round;
    wire             next_row_wait;
    wire             post_accept;
    wire             advance_post;
    reg              demap_read;
    reg  [8:0]       demap_address;
    reg              p_posted;
    reg              p_start_now;
    reg  [2:0]       p_start_pattern;
    reg  [3:0]       p_start_unit;
    reg              p_start_half;
    reg  [3:0]       p_start_first;
    reg  [3:0]       p_start_last;

    // OP DESCRIPTION
    reg         op_want;
    reg  [3:0]  op_bank_read;
    reg  [8:0]  op_address_base;
    reg         op_address_lower;
    reg  [3:0]  op_address_row;
    reg  [3:0][8:0] op_bank_address;
    reg         op_inv_read;
    reg  [8:0]  op_inv_address;
    reg         op_piv_read;
    reg  [8:0]  op_piv_address;
    reg         op_mf_read;
    reg  [8:0]  op_mf_address;
    reg  [LANES-1:0] op_lane_valid;
    reg  [LANES-1:0] op_lane_first;
    reg  [LANES-1:0] op_lane_use_init;
    reg         op_conj_a;
    reg         op_conj_b;
    reg         op_negate;
    reg         op_a_from_buffer;
    reg  [4:0]  op_group;
    reg         op_tree;
    reg         op_half;
    reg  [3:0]  op_broadcast;
    reg  [1:0]  op_broadcast_source;
    reg         op_broadcast_read;
    reg  [LANES-1:0] op_init_load;
    reg  [2:0]  op_init_source;
    reg         op_init_conj;
    reg         op_init_diagonal;
    reg         op_scale_capture;
    reg         op_wb;
    reg  [3:0]  op_dest;
    reg  [LANES-1:0] op_dest_lanes;
    reg  [3:0]  op_dest_row;
    reg  [3:0]  op_dest_column;
    reg  [4:0]  op_dest_block;
    reg         op_dest_half;
    reg         op_dest_buffer;
    reg  [LANES-1:0] op_buffer_mark;
    reg         op_single_mark;
    reg  [4:0]  op_single_entry;

    // Counter advance
    reg         step_want;
    reg         step_ready;
    reg  [3:0]  next_unit;
    reg  [4:0]  next_outer;
    reg  [4:0]  next_inner;
    reg  [2:0]  next_step;
    reg  [1:0]  next_part;
    reg         task_end;
    reg         next_init_lane;

    // Preload command from the task
    reg         post_load;
    reg  [2:0]  post_pattern;
    reg  [3:0]  post_unit;
    reg         post_half;
    reg  [3:0]  post_first;
    reg  [3:0]  post_last;

    // Per-lane and per-bank group positions
    reg [3:0][4:0] bank_index;

    always @(*) begin
        case (phase)
            PH_F4, PH_S3, PH_R1, PH_R2, PH_S21: op_group = outer;
            PH_F5, PH_S2: op_group = (step == ST_TREE) ? inner : outer;
            default: op_group = inner;
        endcase
    end

    always @(*) begin : group_positions
        integer b;
        for (b = 0; b < 4; b = b + 1) begin
            bank_index[b] = op_group + {3'd0, b[1:0] - op_group[1:0]};
        end
    end

    // The same positions from inner and from outer. Each task groups by a fixed counter,
    // so the op generation takes these and does not wait for the phase decode of op_group.
    reg  [LANES-1:0][4:0] inner_lane;
    reg  [LANES-1:0][4:0] outer_lane;
    reg  [3:0][4:0]       inner_bank;
    reg  [3:0][4:0]       outer_bank;
    reg  [3:0]  inner_bank_ok;
    reg  [3:0]  outer_bank_ok;

    always @(*) begin : counter_positions
        integer b;
        integer l;
        for (l = 0; l < LANES; l = l + 1) begin
            inner_lane[l] = inner + l[4:0];
            outer_lane[l] = outer + l[4:0];
        end
        for (b = 0; b < 4; b = b + 1) begin
            inner_bank[b] = inner + {3'd0, b[1:0] - inner[1:0]};
            outer_bank[b] = outer + {3'd0, b[1:0] - outer[1:0]};
            inner_bank_ok[b] = ({3'd0, b[1:0] - inner[1:0]} < LANE_COUNT);
            outer_bank_ok[b] = ({3'd0, b[1:0] - outer[1:0]} < LANE_COUNT);
        end
    end

    reg pivot_done;
    reg p_active;
    reg [4:0] stream_next;

    // Tree-part bounds of the two-mode tasks
    wire        two_mode_s2 = (phase == PH_S2);
    wire [4:0]  part_column = outer + {3'd0, part_lane};
    wire [4:0]  part_terms = two_mode_s2 ? part_column + 5'd1 : part_column;
    wire [4:0]  part_last_group = group_floor(part_terms - 5'd1);

    // Idle cycles between the last tree part and the separate part, so that the tree
    // result reaches the lane's initial value before that lane's first product.
    wire        bubble_tail = two_mode_s2 && (part_column[3:0] == last) && (part_lane != 2'd0);
    wire [2:0]  bubble_need = 3'd2 + {2'd0, bubble_tail};
    wire [1:0]  bubble_count = (bubble_need > {1'b0, part_lane}) ? bubble_need[1:0] - part_lane : 2'd0;

    reg  [1:0]  part_next_lane;
    reg         part_next_exists;

    always @(*) begin : next_part_lane
        integer l;
        part_next_exists = 1'b0;
        part_next_lane = part_lane;
        for (l = LANES - 1; l >= 0; l = l - 1) begin
            if ((l[1:0] > part_lane) && (outer + l[4:0] < codes) && (two_mode_s2 || (outer + l[4:0] != 5'd0))) begin
                part_next_exists = 1'b1;
                part_next_lane = l[1:0];
            end
        end
    end

    // Separate-part start of a two-mode group
    wire [4:0] separate_first = two_mode_s2 ? ((outer + 5'd1 > {1'b0, last}) ? {1'b0, last} : outer + 5'd1) : outer;

    // OP GENERATION
    always @(*) begin : op_generation
        integer b;
        integer l;
        op_want = 1'b0;
        op_bank_read = 4'd0;
        op_address_base = BASE_G;
        op_address_lower = 1'b0;
        op_address_row = 4'd0;
        op_inv_read = 1'b0;
        op_inv_address = 9'd0;
        op_piv_read = 1'b0;
        op_piv_address = 9'd0;
        op_mf_read = 1'b0;
        op_mf_address = 9'd0;
        op_lane_valid = NO_LANES;
        op_lane_first = NO_LANES;
        op_lane_use_init = NO_LANES;
        op_conj_a = 1'b0;
        op_conj_b = 1'b0;
        op_negate = 1'b0;
        op_a_from_buffer = 1'b0;
        op_tree = 1'b0;
        op_half = 1'b0;
        op_broadcast = 4'd0;
        op_broadcast_source = BC_INNER;
        op_broadcast_read = 1'b0;
        op_init_load = NO_LANES;
        op_init_source = INIT_INV;
        op_init_conj = 1'b0;
        op_init_diagonal = 1'b0;
        op_scale_capture = 1'b0;
        op_wb = 1'b0;
        op_dest = DS_BANK_D;
        op_dest_lanes = NO_LANES;
        op_dest_row = 4'd0;
        op_dest_column = 4'd0;
        op_dest_block = block;
        op_dest_half = 1'b0;
        op_dest_buffer = 1'b0;
        op_buffer_mark = NO_LANES;
        op_single_mark = 1'b0;
        op_single_entry = 5'd0;
        step_want = 1'b0;
        step_ready = 1'b0;
        next_unit = unit_index;
        next_outer = outer;
        next_inner = inner;
        next_step = step;
        next_part = part_lane;
        task_end = 1'b0;
        next_init_lane = 1'b0;
        post_load = 1'b0;
        post_pattern = PL_INV_ROW;
        post_unit = 4'd0;
        post_half = 1'b0;
        post_first = 4'd0;
        post_last = last;

        case (phase)

            // D0 = sat16(R0 + sigma^2 I), one output a cycle
            PH_D0: begin
                op_want = 1'b1;
                op_tree = 1'b1;
                op_lane_first = ALL_LANES;
                op_lane_use_init[init_lane] = 1'b1;
                op_init_load[init_lane] = 1'b1;
                op_inv_read = 1'b1;
                op_inv_address = {1'b0, unit_index, outer[3:0]};
                op_init_source = INIT_INV;
                op_init_conj = 1'b1;
                op_init_diagonal = (outer[3:0] == unit_index);
                op_wb = 1'b1;
                op_dest = DS_BANK_D;
                op_dest_row = outer[3:0];
                op_dest_column = unit_index;
                next_init_lane = 1'b1;
                if (outer[3:0] == last) begin
                    next_unit = unit_index + 4'd1;
                    next_outer = {1'b0, unit_index} + 5'd1;
                    task_end = (unit_index == last);
                end else begin
                    next_outer = outer + 5'd1;
                end
            end

            // F1: D = B - G(i-1) R1^H, column c of D against row c of R1 in the buffer
            PH_F1: begin
                op_want = 1'b1;
                op_tree = 1'b1;
                op_half = unit_index[0];
                op_conj_b = 1'b1;
                op_negate = 1'b1;
                for (l = 0; l < LANES; l = l + 1) begin
                    op_lane_valid[l] = (inner_lane[l] < codes);
                end
                op_address_base = g_base(row - 2'd1);
                op_address_lower = 1'b0;
                op_address_row = outer[3:0];
                for (b = 0; b < 4; b = b + 1) begin
                    op_bank_read[b] = inner_bank_ok[b] && (inner_bank[b] < codes);
                end
                if (inner == 5'd0) begin
                    op_lane_first = ALL_LANES;
                    op_lane_use_init[init_lane] = 1'b1;
                    op_init_load[init_lane] = 1'b1;
                    op_inv_read = 1'b1;
                    op_inv_address = {1'b0, unit_index, outer[3:0]};
                    op_init_source = INIT_INV;
                    op_init_conj = 1'b1;
                    op_init_diagonal = (outer[3:0] == unit_index);
                end
                if (inner + LANE_COUNT >= codes) begin
                    op_wb = 1'b1;
                    op_dest = DS_BANK_D;
                    op_dest_row = outer[3:0];
                    op_dest_column = unit_index;
                    next_init_lane = 1'b1;
                    next_inner = 5'd0;
                    if (outer[3:0] == last) begin
                        next_unit = unit_index + 4'd1;
                        next_outer = {1'b0, unit_index} + 5'd1;
                        task_end = (unit_index == last);
                    end else begin
                        next_outer = outer + 5'd1;
                    end
                end else begin
                    next_inner = inner + LANE_COUNT;
                end
            end

            // F2: left-looking Cholesky, column j = unit_index, row j of C in half j mod 2
            PH_F2: begin
                op_tree = 1'b1;
                op_half = unit_index[0];
                op_conj_b = 1'b1;
                op_negate = 1'b1;
                case (step)
                    ST_PIVOT: begin
                        op_want = 1'b1;
                        op_a_from_buffer = 1'b1;
                        for (l = 0; l < LANES; l = l + 1) begin
                            op_lane_valid[l] = (inner_lane[l] < {1'b0, unit_index});
                        end
                        if (inner == 5'd0) begin
                            op_lane_first = ALL_LANES;
                            op_lane_use_init[init_lane] = 1'b1;
                            op_init_load[init_lane] = 1'b1;
                            op_init_source = INIT_BUFFER;
                            op_broadcast = unit_index;
                            op_broadcast_source = BC_UNIT;
                            op_broadcast_read = 1'b1;
                        end
                        if (inner + LANE_COUNT >= {1'b0, unit_index}) begin
                            op_wb = 1'b1;
                            op_dest = DS_PIVOT;
                            op_dest_column = unit_index;
                            next_init_lane = 1'b1;
                            next_inner = 5'd0;
                            next_outer = {1'b0, unit_index} + 5'd1;
                            next_step = (unit_index == last) ? ST_WAIT : ST_NEXT;
                        end else begin
                            next_inner = inner + LANE_COUNT;
                        end
                    end
                    ST_NEXT, ST_COLUMN: begin
                        op_want = 1'b1;
                        for (l = 0; l < LANES; l = l + 1) begin
                            op_lane_valid[l] = (inner_lane[l] < {1'b0, unit_index});
                        end
                        op_address_base = BASE_C;
                        op_address_lower = 1'b1;
                        op_address_row = outer[3:0];
                        for (b = 0; b < 4; b = b + 1) begin
                            op_bank_read[b] = inner_bank_ok[b] && (inner_bank[b] < {1'b0, unit_index});
                        end
                        if (inner == 5'd0) begin
                            op_lane_first = ALL_LANES;
                            op_lane_use_init[init_lane] = 1'b1;
                            op_init_load[init_lane] = 1'b1;
                            op_init_source = INIT_BUFFER;
                            op_broadcast = outer[3:0];
                            op_broadcast_source = BC_OUTER;
                            op_broadcast_read = 1'b1;
                        end
                        if (inner + LANE_COUNT >= {1'b0, unit_index}) begin
                            op_wb = 1'b1;
                            op_dest_row = outer[3:0];
                            op_dest_column = unit_index;
                            next_init_lane = 1'b1;
                            next_inner = 5'd0;
                            if (step == ST_NEXT) begin
                                op_dest = DS_HOLD;
                                op_single_mark = 1'b1;
                                op_single_entry = {~unit_index[0], unit_index};
                                next_step = ST_WAIT;
                                next_outer = outer + 5'd1;
                            end else begin
                                op_dest = DS_CHOLESKY;
                                op_scale_capture = 1'b1;
                                op_dest_buffer = (outer[3:0] == unit_index + 4'd2);
                                op_single_mark = op_dest_buffer;
                                op_single_entry = {unit_index[0], unit_index};
                                if (outer[3:0] == last) begin
                                    next_unit = unit_index + 4'd1;
                                    next_step = ST_PIVOT;
                                end else begin
                                    next_outer = outer + 5'd1;
                                end
                            end
                        end else begin
                            next_inner = inner + LANE_COUNT;
                        end
                    end
                    default: begin
                        // Wait for the reciprocal of pivot j, then scale the rest of the column.
                        step_want = 1'b1;
                        step_ready = pivot_done;
                        if (unit_index == last) begin
                            task_end = 1'b1;
                        end else if (outer > {1'b0, last}) begin
                            next_unit = unit_index + 4'd1;
                            next_step = ST_PIVOT;
                        end else begin
                            next_step = ST_COLUMN;
                        end
                    end
                endcase
            end

            // F3: X = C^-1 by two column chains, column j0 in half 0 and j0 + 1 in half 1
            PH_F3: begin
                if (step == ST_START) begin
                    step_want = 1'b1;
                    step_ready = ~p_active;
                    post_load = ~p_active & (unit_index < last);
                    post_pattern = PL_PIV_PAIR;
                    post_unit = unit_index;
                    post_first = unit_index;
                    post_last = (unit_index == last) ? last : unit_index + 4'd1;
                    next_step = ST_CHAIN;
                    next_outer = {1'b0, unit_index} + 5'd1;
                    next_part = 2'd0;
                    next_inner = group_floor({1'b0, unit_index});
                    if (unit_index >= last) begin
                        task_end = 1'b1;
                    end
                end else begin
                    op_want = 1'b1;
                    op_tree = 1'b1;
                    op_half = part_lane[0];
                    for (l = 0; l < LANES; l = l + 1) begin
                        op_lane_valid[l] = (inner_lane[l] >= {1'b0, unit_index} + {4'd0, part_lane[0]}) && (inner_lane[l] < outer);
                    end
                    op_address_base = BASE_C;
                    op_address_lower = 1'b1;
                    op_address_row = outer[3:0];
                    for (b = 0; b < 4; b = b + 1) begin
                        op_bank_read[b] = inner_bank_ok[b] && (inner_bank[b] >= {1'b0, unit_index} + {4'd0, part_lane[0]}) && (inner_bank[b] < outer);
                    end
                    if (inner == group_floor({1'b0, unit_index} + {4'd0, part_lane[0]})) begin
                        op_lane_first = ALL_LANES;
                    end
                    if (inner + LANE_COUNT >= outer) begin
                        op_wb = 1'b1;
                        op_dest = DS_INVERSE;
                        op_dest_row = outer[3:0];
                        op_dest_column = unit_index + {3'd0, part_lane[0]};
                        op_dest_half = part_lane[0];
                        op_dest_buffer = 1'b1;
                        op_single_mark = 1'b1;
                        op_single_entry = {part_lane[0], outer[3:0]};
                        op_piv_read = 1'b1;
                        op_piv_address = {3'd0, row, outer[3:0]};
                        op_scale_capture = 1'b1;
                        if ((part_lane[0] == 1'b0) && (outer > {1'b0, unit_index} + 5'd1)) begin
                            next_part = 2'd1;
                            next_inner = group_floor({1'b0, unit_index} + 5'd1);
                        end else if (outer[3:0] == last) begin
                            next_step = ST_START;
                            next_unit = unit_index + 4'd2;
                            task_end = ({1'b0, unit_index} + 5'd2 >= {1'b0, last});
                        end else begin
                            next_part = 2'd0;
                            next_outer = outer + 5'd1;
                            next_inner = group_floor({1'b0, unit_index});
                        end
                    end else begin
                        next_inner = inner + LANE_COUNT;
                    end
                end
            end

            // F4: Dinv = X^H X, row r against column r of X in the buffer
            PH_F4: begin
                op_want = 1'b1;
                op_half = unit_index[0];
                op_conj_b = 1'b1;
                op_broadcast = inner[3:0];
                op_broadcast_source = BC_INNER;
                op_broadcast_read = 1'b1;
                for (l = 0; l < LANES; l = l + 1) begin
                    op_lane_valid[l] = (outer_lane[l] <= {1'b0, unit_index});
                end
                op_address_base = BASE_X;
                op_address_lower = 1'b1;
                op_address_row = inner[3:0];
                for (b = 0; b < 4; b = b + 1) begin
                    op_bank_read[b] = outer_bank_ok[b] && (outer_bank[b] <= {1'b0, unit_index});
                end
                if (inner[3:0] == unit_index) begin
                    op_lane_first = op_lane_valid;
                end
                if (inner[3:0] == last) begin
                    op_wb = 1'b1;
                    op_dest = DS_BANK_DINV;
                    op_dest_lanes = op_lane_valid;
                    op_dest_row = unit_index;
                    op_dest_column = outer[3:0];
                    if (outer + LANE_COUNT > {1'b0, unit_index}) begin
                        next_outer = 5'd0;
                        next_unit = unit_index + 4'd1;
                        next_inner = {1'b0, unit_index} + 5'd1;
                        task_end = (unit_index == last);
                    end else begin
                        next_outer = outer + LANE_COUNT;
                        next_inner = {1'b0, unit_index};
                    end
                end else begin
                    next_inner = inner + 5'd1;
                end
            end

            // F5 and S2: tree parts to the lanes' initial values, then the separate part
            PH_F5, PH_S2: begin
                op_want = 1'b1;
                op_half = (phase == PH_F5) ? unit_index[0] : block[0];
                case (step)
                    ST_TREE: begin
                        op_tree = 1'b1;
                        op_conj_a = (phase == PH_F5);
                        for (l = 0; l < LANES; l = l + 1) begin
                            op_lane_valid[l] = (inner_lane[l] < part_terms);
                        end
                        op_address_base = (phase == PH_F5) ? dinv_base(row) : dinv_base(block_factor);
                        op_address_lower = 1'b1;
                        op_address_row = part_column[3:0];
                        for (b = 0; b < 4; b = b + 1) begin
                            op_bank_read[b] = inner_bank_ok[b] && (inner_bank[b] < part_terms);
                        end
                        if (inner == 5'd0) begin
                            op_lane_first = ALL_LANES;
                        end
                        if (inner == part_last_group) begin
                            op_wb = 1'b1;
                            op_dest = DS_TREE_INIT;
                            op_dest_lanes[part_lane] = 1'b1;
                            next_inner = 5'd0;
                            if (part_next_exists) begin
                                next_part = part_next_lane;
                            end else if (bubble_count != 2'd0) begin
                                next_step = ST_BUBBLE;
                                next_inner = {3'd0, bubble_count} - 5'd1;
                            end else begin
                                next_step = ST_SEPARATE;
                                next_inner = separate_first;
                            end
                        end else begin
                            next_inner = inner + LANE_COUNT;
                        end
                    end
                    ST_BUBBLE: begin
                        op_want = 1'b0;
                        step_want = 1'b1;
                        step_ready = 1'b1;
                        if (inner == 5'd0) begin
                            next_step = ST_SEPARATE;
                            next_inner = separate_first;
                        end else begin
                            next_inner = inner - 5'd1;
                        end
                    end
                    default: begin
                        op_conj_a = (phase == PH_S2);
                        op_broadcast = inner[3:0];
                        op_broadcast_source = BC_INNER;
                        op_broadcast_read = 1'b1;
                        for (l = 0; l < LANES; l = l + 1) begin
                            if (outer_lane[l] < codes) begin
                                if (phase == PH_F5) begin
                                    op_lane_valid[l] = (inner >= outer_lane[l]);
                                    op_lane_first[l] = (inner == outer_lane[l]);
                                    op_lane_use_init[l] = (outer_lane[l] != 5'd0);
                                end else begin
                                    op_lane_valid[l] = (inner > outer_lane[l]);
                                    op_lane_first[l] = (outer_lane[l] + 5'd1 > {1'b0, last}) ? (inner[3:0] == last) : (inner == outer_lane[l] + 5'd1);
                                    op_lane_use_init[l] = 1'b1;
                                end
                                op_dest_lanes[l] = 1'b1;
                            end
                        end
                        op_address_base = (phase == PH_F5) ? dinv_base(row) : dinv_base(block_factor);
                        op_address_lower = 1'b1;
                        op_address_row = inner[3:0];
                        for (b = 0; b < 4; b = b + 1) begin
                            if (phase == PH_F5) begin
                                op_bank_read[b] = outer_bank_ok[b] && (outer_bank[b] < codes) && (inner >= outer_bank[b]);
                            end else begin
                                op_bank_read[b] = outer_bank_ok[b] && (outer_bank[b] < codes) && (inner > outer_bank[b]);
                            end
                        end
                        if (inner[3:0] == last) begin
                            op_wb = 1'b1;
                            op_dest = (phase == PH_F5) ? DS_BANK_G : DS_MF;
                            op_dest_row = unit_index;
                            op_dest_column = outer[3:0];
                            op_dest_half = ~block[0];
                            op_dest_buffer = (phase == PH_S2) && (block == 5'd21);
                            if (op_dest_buffer) begin
                                op_buffer_mark = op_dest_lanes;
                            end
                            next_step = ST_TREE;
                            next_inner = 5'd0;
                            next_outer = outer + LANE_COUNT;
                            next_part = 2'd0;
                            if (outer + LANE_COUNT >= codes) begin
                                next_outer = 5'd0;
                                next_part = 2'd0;
                                if (phase == PH_F5) begin
                                    next_unit = unit_index + 4'd1;
                                    next_part = (codes > 5'd1) ? 2'd1 : 2'd0;
                                    next_step = (codes > 5'd1) ? ST_TREE : ST_SEPARATE;
                                    task_end = (unit_index == last);
                                end else begin
                                    task_end = 1'b1;
                                end
                            end
                        end else begin
                            next_inner = inner + 5'd1;
                        end
                    end
                endcase
            end

            // S1: w(i) = y(i) - G(i-1) w(i-1), w(i-1) in half (i-1) mod 2, w(i) into half i mod 2
            PH_S1: begin
                op_want = 1'b1;
                op_tree = 1'b1;
                op_half = ~block[0];
                op_negate = 1'b1;
                for (l = 0; l < LANES; l = l + 1) begin
                    op_lane_valid[l] = (inner_lane[l] < codes);
                end
                op_address_base = g_base(previous_factor);
                op_address_lower = 1'b0;
                op_address_row = outer[3:0];
                for (b = 0; b < 4; b = b + 1) begin
                    op_bank_read[b] = inner_bank_ok[b] && (inner_bank[b] < codes);
                end
                if (inner == 5'd0) begin
                    op_lane_first = ALL_LANES;
                    op_lane_use_init[init_lane] = 1'b1;
                    op_init_load[init_lane] = 1'b1;
                    op_mf_read = 1'b1;
                    op_mf_address = {block, outer[3:0]};
                    op_init_source = field ? INIT_MF1 : INIT_MF0;
                end
                if (inner + LANE_COUNT >= codes) begin
                    op_wb = 1'b1;
                    op_dest = DS_BUFFER;
                    op_dest_half = block[0];
                    op_dest_row = outer[3:0];
                    op_single_mark = 1'b1;
                    op_single_entry = {block[0], outer[3:0]};
                    next_init_lane = 1'b1;
                    next_inner = 5'd0;
                    if (outer[3:0] == last) begin
                        next_outer = 5'd0;
                        task_end = 1'b1;
                    end else begin
                        next_outer = outer + 5'd1;
                    end
                end else begin
                    next_inner = inner + LANE_COUNT;
                end
            end

            // S3: x(i) = v(i) - G(i)^H x(i+1), x(i+1) in half i mod 2
            PH_S3: begin
                op_want = 1'b1;
                op_half = block[0];
                if (step == ST_INIT) begin
                    op_init_load[part_lane] = 1'b1;
                    op_mf_read = 1'b1;
                    op_mf_address = {block, outer[3:0] + {2'd0, part_lane}};
                    op_init_source = field ? INIT_MF1 : INIT_MF0;
                    if ((part_lane == LANE_COUNT[1:0] - 2'd1) || (outer + {3'd0, part_lane} + 5'd1 >= codes)) begin
                        next_step = ST_PRODUCT;
                        next_part = 2'd0;
                        next_inner = 5'd0;
                    end else begin
                        next_part = part_lane + 2'd1;
                    end
                end else begin
                    op_conj_a = 1'b1;
                    op_negate = 1'b1;
                    op_broadcast = inner[3:0];
                    op_broadcast_source = BC_INNER;
                    op_broadcast_read = 1'b1;
                    for (l = 0; l < LANES; l = l + 1) begin
                        op_lane_valid[l] = (outer_lane[l] < codes);
                    end
                    op_address_base = g_base(block_factor);
                    op_address_lower = 1'b0;
                    op_address_row = inner[3:0];
                    for (b = 0; b < 4; b = b + 1) begin
                        op_bank_read[b] = outer_bank_ok[b] && (outer_bank[b] < codes);
                    end
                    if (inner == 5'd0) begin
                        op_lane_first = op_lane_valid;
                        op_lane_use_init = op_lane_valid;
                    end
                    if (inner[3:0] == last) begin
                        op_wb = 1'b1;
                        op_dest = DS_MF;
                        op_dest_lanes = op_lane_valid;
                        op_dest_column = outer[3:0];
                        op_dest_half = ~block[0];
                        op_dest_buffer = 1'b1;
                        op_buffer_mark = op_lane_valid;
                        next_step = ST_INIT;
                        next_inner = 5'd0;
                        if (outer + LANE_COUNT >= codes) begin
                            next_outer = 5'd0;
                            task_end = 1'b1;
                        end else begin
                            next_outer = outer + LANE_COUNT;
                        end
                    end else begin
                        next_inner = inner + 5'd1;
                    end
                end
            end

            // R1: T(i) = S(i+1) G(i), row r of the full S(i+1) in the buffer
            PH_R1: begin
                op_want = 1'b1;
                op_half = handover_half ^ unit_index[0];
                op_broadcast = inner[3:0];
                op_broadcast_source = BC_INNER;
                op_broadcast_read = 1'b1;
                op_conj_b = (inner[3:0] > unit_index);
                for (l = 0; l < LANES; l = l + 1) begin
                    op_lane_valid[l] = (outer_lane[l] < codes);
                end
                op_address_base = g_base(block_factor);
                op_address_lower = 1'b0;
                op_address_row = inner[3:0];
                for (b = 0; b < 4; b = b + 1) begin
                    op_bank_read[b] = outer_bank_ok[b] && (outer_bank[b] < codes);
                end
                if (inner == 5'd0) begin
                    op_lane_first = op_lane_valid;
                end
                if ((unit_index == last) && (outer == 5'd0) && (inner == 5'd0) && (codes > 5'd1)) begin
                    post_load = 1'b1;
                    post_pattern = PL_INV_COLUMN;
                    post_unit = 4'd0;
                    post_half = handover_half ^ codes[0];
                    post_first = 4'd0;
                    post_last = last - 4'd1;
                end
                if (inner[3:0] == last) begin
                    op_wb = 1'b1;
                    op_dest = DS_INV_T;
                    op_dest_lanes = op_lane_valid;
                    op_dest_row = unit_index;
                    op_dest_column = outer[3:0];
                    op_dest_half = handover_half ^ codes[0];
                    op_dest_buffer = (unit_index == last) && (outer == 5'd0);
                    op_single_mark = op_dest_buffer;
                    op_single_entry = {handover_half ^ codes[0], last};
                    next_inner = 5'd0;
                    if (outer + LANE_COUNT >= codes) begin
                        next_outer = 5'd0;
                        next_unit = unit_index + 4'd1;
                        task_end = (unit_index == last);
                    end else begin
                        next_outer = outer + LANE_COUNT;
                    end
                end else begin
                    next_inner = inner + 5'd1;
                end
            end

            // R2 and S(21): S(i) = Dinv << n + T(i)^H G(i), column r of T(i) in the buffer
            PH_R2, PH_S21: begin
                op_want = 1'b1;
                op_half = handover_half ^ unit_index[0];
                for (l = 0; l < LANES; l = l + 1) begin
                    op_dest_lanes[l] = (outer_lane[l] <= {1'b0, unit_index});
                end
                if ((unit_index == last) && (outer == 5'd0) && (step == ST_INIT) && (block != 5'd0) && (codes > 5'd1)) begin
                    post_load = 1'b1;
                    post_pattern = PL_INV_HERMITIAN;
                    post_unit = 4'd0;
                    post_half = (phase == PH_S21) ? 1'b0 : handover_half ^ codes[0];
                    post_first = 4'd0;
                    post_last = last - 4'd1;
                end
                if (step == ST_INIT) begin
                    op_lane_first = op_dest_lanes;
                    op_lane_use_init = op_dest_lanes;
                    op_init_load = op_dest_lanes;
                    op_init_source = INIT_BANK;
                    op_address_base = dinv_base(block_factor);
                    op_address_lower = 1'b1;
                    op_address_row = unit_index;
                    for (b = 0; b < 4; b = b + 1) begin
                        op_bank_read[b] = outer_bank_ok[b] && (outer_bank[b] <= {1'b0, unit_index});
                    end
                    next_step = ST_PRODUCT;
                    next_inner = 5'd0;
                end else begin
                    if (phase == PH_R2) begin
                        op_conj_b = 1'b1;
                        op_broadcast = inner[3:0];
                        op_broadcast_source = BC_INNER;
                        op_broadcast_read = 1'b1;
                        op_lane_valid = op_dest_lanes;
                        op_address_base = g_base(block_factor);
                        op_address_lower = 1'b0;
                        op_address_row = inner[3:0];
                        for (b = 0; b < 4; b = b + 1) begin
                            op_bank_read[b] = outer_bank_ok[b] && (outer_bank[b] <= {1'b0, unit_index});
                        end
                    end
                    if (((phase == PH_R2) && (inner[3:0] == last)) || ((phase == PH_S21) && (inner + 5'd2 >= LANE_COUNT))) begin
                        op_wb = 1'b1;
                        op_dest = DS_INV;
                        op_dest_row = unit_index;
                        op_dest_column = outer[3:0];
                        op_dest_half = (phase == PH_S21) ? 1'b0 : handover_half ^ codes[0];
                        op_dest_buffer = (unit_index == last) && (outer == 5'd0) && (block != 5'd0);
                        op_single_mark = op_dest_buffer;
                        op_single_entry = {op_dest_half, last};
                        next_step = ST_INIT;
                        next_inner = 5'd0;
                        if (outer + LANE_COUNT > {1'b0, unit_index}) begin
                            next_outer = 5'd0;
                            next_unit = unit_index + 4'd1;
                            task_end = (unit_index == last);
                        end else begin
                            next_outer = outer + LANE_COUNT;
                        end
                    end else begin
                        next_inner = inner + 5'd1;
                    end
                end
            end

            // First vector of a field: w(0) = y(0) into half 0
            PH_LOAD0: begin
                step_want = 1'b1;
                step_ready = ~p_active & ~p_posted;
                post_load = 1'b1;
                post_pattern = PL_MF;
                post_half = 1'b0;
                post_first = 4'd0;
                post_last = last;
                task_end = 1'b1;
            end

            default: begin
            end
        endcase
    end

    // The rounding constant enters the first accumulation of one lane of a tree op
    // without an initial value, and of every lane of a separate op.
    assign op_lane_round = op_tree ? ((op_lane_use_init != NO_LANES) ? NO_LANES : {{(LANES-1){1'b0}}, 1'b1}) : op_lane_first;

    // Every op reads column bank_index[b] of one matrix in bank b, all at the same row.
    always @(*) begin : bank_addresses
        integer b;
        for (b = 0; b < 4; b = b + 1) begin
            if (op_address_lower)
                op_bank_address[b] = lower_address(op_address_base, column_of(bank_index[b]), op_address_row);
            else
                op_bank_address[b] = full_address(op_address_base, column_of(bank_index[b]), op_address_row);
        end
    end

    // PRELOAD ENGINE
    reg        p_stream;
    reg  [2:0] p_stream_pattern;
    reg        p_stream_half;
    reg  [2:0] p_pattern;
    reg  [3:0] p_unit;
    reg  [3:0] p_entry;
    reg  [3:0] p_last;
    reg        p_half;
    reg  [3:0] p_delay;
    reg  [2:0] p_posted_pattern;
    reg  [3:0] p_posted_unit;
    reg        p_posted_half;
    reg  [3:0] p_posted_first;
    reg  [3:0] p_posted_last;

    wire       p_stream_start = ~p_active & ~p_posted & p_stream & (stream_next <= {1'b0, last}) & (stream_next <= {1'b0, unit_index} + 5'd1);

    // Entry address and memory of the preload
    reg        p_skip;
    reg        p_entry_half;
    reg  [3:0] p_bank_select;
    reg        p_inv_select;
    reg        p_piv_select;
    reg        p_mf_select;
    reg  [8:0] p_address;
    reg  [2:0] p_source;

    always @(*) begin
        p_skip = 1'b0;
        p_entry_half = p_half;
        p_bank_select = 4'd0;
        p_inv_select = 1'b0;
        p_piv_select = 1'b0;
        p_mf_select = 1'b0;
        p_address = 9'd0;
        p_source = LOAD_INV;
        case (p_pattern)
            PL_INV_ROW: begin
                p_inv_select = 1'b1;
                p_address = INV_T + {1'b0, p_unit, p_entry};
            end
            PL_INV_HERMITIAN: begin
                p_inv_select = 1'b1;
                p_address = (p_entry <= p_unit) ? {1'b0, p_unit, p_entry} : {1'b0, p_entry, p_unit};
            end
            PL_INV_COLUMN: begin
                p_inv_select = 1'b1;
                p_address = INV_T + {1'b0, p_entry, p_unit};
            end
            PL_MF: begin
                p_mf_select = 1'b1;
                p_address = {5'd0, p_entry};
                p_source = field ? LOAD_MF1 : LOAD_MF0;
            end
            PL_PIV_COLUMN: begin
                p_piv_select = 1'b1;
                p_address = PIV_X + {1'b0, p_unit, p_entry};
                p_source = LOAD_PIV;
            end
            PL_PIV_PAIR: begin
                p_piv_select = 1'b1;
                p_address = {3'd0, row, p_entry};
                p_source = LOAD_PIV;
                p_entry_half = p_entry[0];
            end
            default: begin
                // Row u of C comes from the columns of C, the rest of the half is column u of D.
                if (({1'b0, p_entry} + 5'd2 == {1'b0, p_unit}) || ({1'b0, p_entry} + 5'd1 == {1'b0, p_unit})) begin
                    p_skip = 1'b1;
                end
                if (p_entry < p_unit) begin
                    p_bank_select[p_entry[1:0]] = 1'b1;
                    p_address = lower_address(BASE_C, p_entry, p_unit);
                    p_source = {1'b0, p_entry[1:0]};
                end else begin
                    p_bank_select[p_unit[1:0]] = 1'b1;
                    p_address = lower_address(BASE_C, p_unit, p_entry);
                    p_source = {1'b0, p_unit[1:0]};
                end
            end
        endcase
    end

    // Entries a preload will fill
    function automatic [31:0] load_mask;
        input [2:0] pattern;
        input [3:0] unit;
        input       half;
        input [3:0] first;
        input [3:0] stop;
        integer     entry;
        begin
            load_mask = 32'd0;
            for (entry = 0; entry < 16; entry = entry + 1) begin
                if ((entry >= first) && (entry <= stop)) begin
                    if (pattern == PL_PIV_PAIR) begin
                        load_mask[{entry[0], entry[3:0]}] = 1'b1;
                    end else if (!((pattern == PL_CHOLESKY) && ((entry + 2 == {28'd0, unit}) || (entry + 1 == {28'd0, unit})))) begin
                        load_mask[{half, entry[3:0]}] = 1'b1;
                    end
                end
            end
        end
    endfunction

    // WRITES IN THIS CYCLE
    // Writes have fixed timing and take the port; reads that meet them wait.
    reg  [3:0]  write_bank;
    reg         write_clash;
    reg  [3:0][8:0]  write_bank_address;
    reg  [3:0][31:0] write_bank_data;
    reg         write_inv;
    reg  [8:0]  write_inv_address;
    reg  [31:0] write_inv_data;
    reg         write_piv;
    reg  [8:0]  write_piv_address;
    reg  [31:0] write_piv_data;
    reg         write_mf;
    reg         write_mf_field;
    reg  [8:0]  write_mf_address;
    reg  [31:0] write_mf_data;

    // Preload issue
    // The issue is formed for a cycle without and with an op read, and op_issue picks one
    // last, because op_issue is the latest signal of the sequencer.
    wire        p_write_busy = ((p_bank_select & write_bank) != 4'd0) |
                               (p_inv_select & write_inv) |
                               (p_piv_select & write_piv) |
                               (p_mf_select & write_mf & (write_mf_field == field));
    wire        p_op_busy = ((p_bank_select & op_bank_read) != 4'd0) |
                            (p_inv_select & op_inv_read) |
                            (p_piv_select & op_piv_read) |
                            (p_mf_select & op_mf_read);
    wire        p_entry_pending = pending[{p_entry_half, p_entry}];
    wire        p_ready = p_active & (p_delay == 4'd0);
    wire        p_issue_alone = p_ready & ~p_skip & ~p_write_busy & ~p_entry_pending;
    wire        p_issue_beside = p_issue_alone & ~p_op_busy;
    wire        p_issue = op_issue ? p_issue_beside : p_issue_alone;
    wire        p_step = op_issue ? p_ready & (p_skip | p_issue_beside) : p_ready & (p_skip | p_issue_alone);

    // ISSUE
    // The entries that a broadcast may read are looked up from the counters in both halves, and the op's choice
    // picks one of them afterwards, so that the lookup does not wait for the op generation.
    wire [1:0]  unit_busy = {busy_entry[{1'b1, unit_index}], busy_entry[{1'b0, unit_index}]};
    wire [1:0]  outer_busy = {busy_entry[{1'b1, outer[3:0]}], busy_entry[{1'b0, outer[3:0]}]};
    wire [1:0]  inner_busy = {busy_entry[{1'b1, inner[3:0]}], busy_entry[{1'b0, inner[3:0]}]};
    wire [1:0]  broadcast_busy = (op_broadcast_source == BC_UNIT) ? unit_busy :
                                 (op_broadcast_source == BC_OUTER) ? outer_busy : inner_busy;
    reg         write_conflict;
    reg         buffer_conflict;

    always @(*) begin : conflicts
        integer l;
        write_conflict = ((op_bank_read & write_bank) != 4'd0) |
                         (op_inv_read & write_inv) |
                         (op_piv_read & write_piv) |
                         (op_mf_read & write_mf);
        buffer_conflict = op_broadcast_read & broadcast_busy[op_half];
        if (op_tree) begin
            for (l = 0; l < LANES; l = l + 1) begin
                if (op_lane_valid[l] && (op_half ? busy_entry[{1'b1, column_of(inner_lane[l])}] : busy_entry[{1'b0, column_of(inner_lane[l])}]))
                    buffer_conflict = 1'b1;
            end
        end
    end

    // Lane results of a separate op must stay until the serial writes have read them.
    reg  [2:0] serial_guard;
    wire       serial_dest = (op_dest == DS_MF) | (op_dest == DS_INV) | (op_dest == DS_INV_T);

    // A lane's initial value is loaded at the operand stage and read two cycles later
    // at the first accumulation, so a new load waits until the last use has passed.
    reg [LANES-1:0][1:0] init_guard;
    reg        init_blocked;

    always @(*) begin : init_block
        integer l;
        init_blocked = 1'b0;
        for (l = 0; l < LANES; l = l + 1) begin
            if (op_init_load[l] && (init_guard[l] != 2'd0))
                init_blocked = 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin : init_guards
        integer l;
        if (!rst_n) begin
            for (l = 0; l < LANES; l = l + 1) begin
                init_guard[l] <= 2'd0;
            end
        end else begin
            for (l = 0; l < LANES; l = l + 1) begin
                if (op_issue && op_lane_first[l] && op_lane_use_init[l])
                    init_guard[l] <= 2'd1;
                else if (init_guard[l] != 2'd0)
                    init_guard[l] <= init_guard[l] - 2'd1;
            end
        end
    end

    // A streamed unit is loaded before the task reaches it.
    wire stream_behind = p_stream & (stream_next <= {1'b0, unit_index});

    assign op_issue = op_want & ~write_conflict & ~buffer_conflict & ~stream_behind & ~init_blocked & ~next_row_wait & ~(op_wb & (serial_guard != 3'd0));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            serial_guard <= 3'd0;
        else if (op_issue & op_wb & serial_dest & ~op_tree)
            serial_guard <= LANE_COUNT[2:0];
        else if (serial_guard != 3'd0)
            serial_guard <= serial_guard - 3'd1;
    end
    wire advance = op_issue | (step_want & step_ready);

    // Shifts by phase
    reg [4:0] wb_shift_value;
    wire      recursion_init = (phase == PH_R2) | (phase == PH_S21);
    wire [3:0] init_offset_value = recursion_init ? recursion_offset : 4'd0;
    wire [4:0] round_shift_value = wb_shift_value - {1'b0, init_offset_value};

    always @(*) begin
        case (phase)
            PH_F2: wb_shift_value = 5'd15;
            PH_F3: wb_shift_value = 5'd15;
            PH_F4: wb_shift_value = shift_f4;
            PH_F5: wb_shift_value = shift_f5;
            PH_S2: wb_shift_value = shift_s2;
            default: wb_shift_value = shift_13j;
        endcase
    end

    // RECORDS OF ISSUED WRITE-BACK OPS
    // Stage n holds the op issued n cycles ago. Tree ops write back one cycle later
    // than separate ops because of the adder tree register.
    localparam RECORD_STAGES = 11;

    reg  [RECORD_STAGES:1]            record_valid;
    reg  [RECORD_STAGES:1]            record_tree;
    reg  [RECORD_STAGES:1][3:0]       record_dest;
    reg  [RECORD_STAGES:1][LANES-1:0] record_lanes;
    reg  [RECORD_STAGES:1][3:0]       record_row;
    reg  [RECORD_STAGES:1][3:0]       record_column;
    reg  [RECORD_STAGES:1][4:0]       record_block;
    reg  [RECORD_STAGES:1]            record_half;
    reg  [RECORD_STAGES:1]            record_buffer;
    reg  [RECORD_STAGES:1]            record_field;
    reg  [RECORD_STAGES:1][1:0]       record_row_factor;
    reg  [RECORD_STAGES:1][4:0]       record_shift;
    always @(posedge clk or negedge rst_n) begin : record_control
        integer s;
        if (!rst_n) begin
            for (s = 1; s <= RECORD_STAGES; s = s + 1) begin
                record_valid[s] <= 1'b0;
            end
        end else begin
            record_valid[1] <= op_issue & op_wb;
            for (s = 2; s <= RECORD_STAGES; s = s + 1) begin
                record_valid[s] <= record_valid[s-1];
            end
        end
    end

    always @(posedge clk) begin : record_fields
        integer s;
        record_tree[1] <= op_tree;
        record_dest[1] <= op_dest;
        record_lanes[1] <= op_dest_lanes;
        record_row[1] <= op_dest_row;
        record_column[1] <= op_dest_column;
        record_block[1] <= op_dest_block;
        record_half[1] <= op_dest_half;
        record_buffer[1] <= op_dest_buffer;
        record_field[1] <= field;
        record_row_factor[1] <= row;
        record_shift[1] <= wb_shift_value;
        for (s = 2; s <= RECORD_STAGES; s = s + 1) begin
            record_tree[s] <= record_tree[s-1];
            record_dest[s] <= record_dest[s-1];
            record_lanes[s] <= record_lanes[s-1];
            record_row[s] <= record_row[s-1];
            record_column[s] <= record_column[s-1];
            record_block[s] <= record_block[s-1];
            record_half[s] <= record_half[s-1];
            record_buffer[s] <= record_buffer[s-1];
            record_field[s] <= record_field[s-1];
            record_row_factor[s] <= record_row_factor[s-1];
            record_shift[s] <= record_shift[s-1];
        end
    end

    // The op for t(j+1) reads C[j+1][j-1] from a bank, and the scaled write of that
    // entry may still be on its way.
    reg cholesky_row_busy;

    always @(*) begin : cholesky_busy
        integer s;
        cholesky_row_busy = 1'b0;
        for (s = 1; s <= RECORD_STAGES; s = s + 1) begin
            if (record_valid[s] && (record_dest[s] == DS_CHOLESKY) && (record_row[s] == outer[3:0]))
                cholesky_row_busy = 1'b1;
        end
    end

    assign next_row_wait = (phase == PH_F2) & (step == ST_NEXT) & cholesky_row_busy;

    // Stage of the separate write-back and of the writes that follow it
    wire wb_separate = record_valid[6] & ~record_tree[6];
    wire wb_tree_stage = record_valid[7] & record_tree[7];
    wire w_separate = record_valid[7] & ~record_tree[7];
    // Stage 8 tree writes by destination, decoded a cycle ahead from stage 7 so that the pivot request, the hold
    // and scale starts and the direct capture wait for a register and not for the record decode.
    reg  pivot_request;
    reg  hold_load_now;
    reg  scale_start_now;
    reg  direct_tree;
    wire tree_next = record_valid[7] & record_tree[7];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pivot_request <= 1'b0;
            hold_load_now <= 1'b0;
            scale_start_now <= 1'b0;
            direct_tree <= 1'b0;
        end else begin
            pivot_request <= tree_next & (record_dest[7] == DS_PIVOT);
            hold_load_now <= tree_next & (record_dest[7] == DS_HOLD);
            scale_start_now <= tree_next & ((record_dest[7] == DS_CHOLESKY) | (record_dest[7] == DS_INVERSE));
            direct_tree <= tree_next & (record_dest[7] == DS_BUFFER);
        end
    end
    wire sc_third = record_valid[10] & record_tree[10] & ((record_dest[10] == DS_CHOLESKY) | (record_dest[10] == DS_INVERSE));
    wire sc_write = record_valid[11] & record_tree[11] & ((record_dest[11] == DS_CHOLESKY) | (record_dest[11] == DS_INVERSE));

    // SERIAL WRITES
    // The lane results of a separate op go to a single-port memory one per cycle.
    reg              serial_active;
    reg  [1:0]       serial_lane;
    reg  [LANES-1:0] serial_lanes;
    reg              serial_inv;
    reg  [3:0]       serial_row;
    reg  [3:0]       serial_column;
    reg  [4:0]       serial_block;
    reg              serial_field;
    reg              serial_buffer;
    reg              serial_half;
    reg              serial_t;

    wire serial_start = w_separate & ((record_dest[7] == DS_MF) | (record_dest[7] == DS_INV) | (record_dest[7] == DS_INV_T));
    wire [3:0] serial_target = serial_column + {2'd0, serial_lane};
    wire serial_lane_valid = serial_lanes[serial_lane];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            serial_active <= 1'b0;
            serial_lane <= 2'd0;
        end else if (serial_start) begin
            serial_active <= 1'b1;
            serial_lane <= 2'd0;
        end else if (serial_active) begin
            serial_lane <= serial_lane + 2'd1;
            if (serial_lane == LANE_COUNT[1:0] - 2'd1)
                serial_active <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (serial_start) begin
            serial_lanes <= record_lanes[7];
            serial_inv <= (record_dest[7] != DS_MF);
            serial_row <= record_row[7];
            serial_column <= record_column[7];
            serial_block <= record_block[7];
            serial_field <= record_field[7];
            serial_buffer <= record_buffer[7] & (record_dest[7] == DS_MF);
            serial_half <= record_half[7];
            serial_t <= (record_dest[7] == DS_INV_T);
        end
    end

    // PIVOT RECIPROCAL
    // The request leaves at the tree write-back of the pivot op; the result arrives
    // four cycles later and starts the writes of r_j and the scaling of the held t.
    reg  [3:0] pivot_column;
    reg  [1:0] pivot_factor;
    reg        pivot_next_row;
    reg  [3:0] pivot_wait;
    reg        pivot_writing;

    wire pivot_result = pivot_wait[3];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pivot_wait <= 4'd0;
            pivot_writing <= 1'b0;
        end else begin
            pivot_wait <= {pivot_wait[2:0], pivot_request};
            pivot_writing <= pivot_result;
        end
    end

    always @(posedge clk) begin
        if (pivot_request) begin
            pivot_column <= record_column[8];
            pivot_factor <= record_row_factor[8];
            pivot_next_row <= (record_column[8] != last);
        end
    end

    // Smallest pivot of the row so far, then the row's format. A clamped pivot counts as 1.
    reg  [15:0] row_pivot;
    reg  [1:0]  row_pivot_factor;
    reg         row_pivot_valid;
    wire [15:0] pivot_word = array_lane_result[15:0];
    wire        pivot_low = array_pivot_clamped | pivot_word[15] | (pivot_word == 16'd0);
    wire [15:0] pivot_floor = pivot_low ? 16'd1 : pivot_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_pivot <= 16'h7FFF;
            row_pivot_factor <= 2'd0;
            row_pivot_valid <= 1'b0;
        end else begin
            row_pivot_valid <= pivot_request;
            if (pivot_request) begin
                row_pivot_factor <= record_row_factor[8];
                if ((record_column[8] == 4'd0) || (pivot_floor < row_pivot))
                    row_pivot <= pivot_floor;
            end
        end
    end

    reg [3:0] row_position;

    always @(*) begin : row_search
        integer b;
        row_position = 4'd0;
        for (b = 0; b < 15; b = b + 1) begin
            if (row_pivot[b])
                row_position = b[3:0];
        end
    end

    wire [4:0] row_bound = 5'd17 - {1'b0, row_position};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            row_inverse <= {4{4'd1}};
        else if (row_pivot_valid)
            row_inverse[row_pivot_factor] <= (row_bound < {1'b0, inverse_exponent}) ? row_bound[3:0] : inverse_exponent;
    end

    // Reciprocal kept for the copy of X
    reg [15:0] reciprocal_word;

    always @(posedge clk) begin
        if (pivot_result)
            reciprocal_word <= rsqrt_result;
    end

    // Scaled C[j+1][j] from the held t. The scaling starts when both the reciprocal
    // and the held t(j+1) are there, normally in the cycle of the reciprocal.
    reg  reciprocal_valid;
    reg  hold_valid;
    reg  hold_done;
    reg  hold_second;
    reg  hold_third;
    reg  hold_writing;
    reg  diagonal_scale;
    reg  [3:0] hold_column;

    wire pivot_issue = op_issue & op_wb & (op_dest == DS_PIVOT);
    wire hold_trigger = pivot_next_row & hold_valid & ~hold_done & (pivot_result | reciprocal_valid);
    wire diagonal_trigger = pivot_next_row ? hold_trigger : pivot_result;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reciprocal_valid <= 1'b0;
            hold_valid <= 1'b0;
            hold_done <= 1'b0;
            hold_second <= 1'b0;
            hold_third <= 1'b0;
            hold_writing <= 1'b0;
            diagonal_scale <= 1'b0;
            pivot_done <= 1'b0;
        end else begin
            if (pivot_issue)
                reciprocal_valid <= 1'b0;
            else if (pivot_result)
                reciprocal_valid <= 1'b1;
            if (hold_load_now)
                hold_valid <= 1'b1;
            else if (hold_trigger)
                hold_valid <= 1'b0;
            if (pivot_issue)
                hold_done <= 1'b0;
            else if (hold_trigger)
                hold_done <= 1'b1;
            hold_second <= hold_trigger;
            hold_third <= hold_second;
            hold_writing <= hold_third;
            diagonal_scale <= diagonal_trigger;
            if ((advance & (phase == PH_F2) & (step == ST_WAIT)) | pivot_issue)
                pivot_done <= 1'b0;
            else if ((pivot_result | reciprocal_valid) & (~pivot_next_row | hold_done | hold_trigger))
                pivot_done <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (pivot_request)
            hold_column <= record_column[8];
    end

    // WRITE REQUESTS
    reg [LANES-1:0][31:0] lane_word;

    always @(*) begin : lane_words
        integer l;
        for (l = 0; l < LANES; l = l + 1) begin
            lane_word[l] = array_lane_result[l*32 +: 32];
        end
    end

    reg [31:0] serial_word;
    reg [31:0] diagonal_word;

    always @(*) begin : serial_select
        integer l;
        serial_word = lane_word[0];
        diagonal_word = lane_word[0];
        for (l = 0; l < LANES; l = l + 1) begin
            if (serial_lane == l[1:0])
                serial_word = lane_word[l];
            if (record_column[7] + l[3:0] == record_row[7])
                diagonal_word = lane_word[l];
        end
    end

    // BANK WRITE SELECTS
    // The bank selects of the stage 7, 8 and 11 writes are decoded a cycle ahead from the stage before, so that
    // the bank write data and enables wait for registers and not for the record decode.
    reg  [3:0]            tree_bank_select;
    reg  [3:0][LANES-1:0] lane_bank_select;
    reg  [3:0]            scale_bank_select;

    always @(posedge clk or negedge rst_n) begin : bank_selects
        integer b;
        integer l;
        reg [1:0] lane_bank;
        if (!rst_n) begin
            tree_bank_select <= 4'd0;
            lane_bank_select <= {4 * LANES{1'b0}};
            scale_bank_select <= 4'd0;
        end else begin
            for (b = 0; b < 4; b = b + 1) begin
                tree_bank_select[b] <= record_valid[7] & record_tree[7] & (record_dest[7] == DS_BANK_D) &
                                       (record_column[7][1:0] == b[1:0]);
                scale_bank_select[b] <= record_valid[10] & record_tree[10] &
                                        ((record_dest[10] == DS_CHOLESKY) | (record_dest[10] == DS_INVERSE)) &
                                        (record_column[10][1:0] == b[1:0]);
                for (l = 0; l < LANES; l = l + 1) begin
                    lane_bank = record_column[6][1:0] + l[1:0];
                    lane_bank_select[b][l] <= record_valid[6] & ~record_tree[6] &
                                              ((record_dest[6] == DS_BANK_DINV) | (record_dest[6] == DS_BANK_G)) &
                                              record_lanes[6][l] & (lane_bank == b[1:0]);
                end
            end
        end
    end

    always @(*) begin : bank_writes
        integer b;
        integer l;
        write_bank = 4'd0;
        write_clash = 1'b0;
        for (b = 0; b < 4; b = b + 1) begin
            write_bank_address[b] = 9'd0;
            write_bank_data[b] = 32'd0;
        end
        write_inv = 1'b0;
        write_inv_address = 9'd0;
        write_inv_data = 32'd0;
        write_piv = 1'b0;
        write_piv_address = 9'd0;
        write_piv_data = 32'd0;
        write_mf = 1'b0;
        write_mf_field = 1'b0;
        write_mf_address = 9'd0;
        write_mf_data = 32'd0;

        // D and the separate results into the banks
        for (b = 0; b < 4; b = b + 1) begin
            if (tree_bank_select[b]) begin
                write_clash = write_clash | write_bank[b];
                write_bank[b] = 1'b1;
                write_bank_address[b] = lower_address(BASE_C, record_column[8], record_row[8]);
                write_bank_data[b] = lane_word[0];
            end
        end
        for (l = 0; l < LANES; l = l + 1) begin
            for (b = 0; b < 4; b = b + 1) begin
                if (lane_bank_select[b][l]) begin
                    write_clash = write_clash | write_bank[b];
                    write_bank[b] = 1'b1;
                    write_bank_data[b] = lane_word[l];
                    if (record_dest[7] == DS_BANK_DINV)
                        write_bank_address[b] = lower_address(dinv_base(record_row_factor[7]), record_column[7] + l[3:0], record_row[7]);
                    else
                        write_bank_address[b] = full_address(g_base(record_row_factor[7]), record_column[7] + l[3:0], record_row[7]);
                end
            end
        end

        // Scaled results of C and X
        for (b = 0; b < 4; b = b + 1) begin
            if (scale_bank_select[b]) begin
                write_clash = write_clash | write_bank[b];
                write_bank[b] = 1'b1;
                write_bank_address[b] = lower_address((record_dest[11] == DS_CHOLESKY) ? BASE_C : BASE_X, record_column[11], record_row[11]);
                write_bank_data[b] = array_scale_result;
            end
        end
        if (sc_write) begin
            if (record_dest[11] != DS_CHOLESKY) begin
                write_clash = write_clash | write_piv;
                write_piv = 1'b1;
                write_piv_address = PIV_X + {1'b0, record_column[11], record_row[11]};
                write_piv_data = array_scale_result;
            end
        end
        if (hold_writing) begin
            write_clash = write_clash | write_bank[hold_column[1:0]];
            write_bank[hold_column[1:0]] = 1'b1;
            write_bank_address[hold_column[1:0]] = lower_address(BASE_C, hold_column, hold_column + 4'd1);
            write_bank_data[hold_column[1:0]] = array_scale_result;
        end

        // Reciprocal r_j into the pivot table, the copy of X and the diagonal of X
        if (pivot_result) begin
            write_clash = write_clash | write_piv;
            write_piv = 1'b1;
            write_piv_address = {3'd0, pivot_factor, pivot_column};
            write_piv_data = {16'd0, rsqrt_result};
            write_clash = write_clash | write_bank[pivot_column[1:0]];
            write_bank[pivot_column[1:0]] = 1'b1;
            write_bank_address[pivot_column[1:0]] = lower_address(BASE_X, pivot_column, pivot_column);
            write_bank_data[pivot_column[1:0]] = {16'd0, rsqrt_result};
        end
        if (pivot_writing) begin
            write_clash = write_clash | write_piv;
            write_piv = 1'b1;
            write_piv_address = PIV_X + {1'b0, pivot_column, pivot_column};
            write_piv_data = {16'd0, reciprocal_word};
        end

        // Diagonal entries s(i)[r]
        if (w_separate && (record_dest[7] == DS_INV) && ({1'b0, record_column[7]} + LANE_COUNT > {1'b0, record_row[7]})) begin
            write_clash = write_clash | write_piv;
            write_piv = 1'b1;
            write_piv_address = {record_block[7], record_row[7]};
            write_piv_data = diagonal_word;
        end

        // Serial writes
        if (serial_active && serial_lane_valid) begin
            if (serial_inv) begin
                write_clash = write_clash | write_inv;
                write_inv = 1'b1;
                write_inv_address = serial_t ? INV_T + {1'b0, serial_row, serial_target} : {1'b0, serial_row, serial_target};
                write_inv_data = serial_word;
            end else begin
                write_clash = write_clash | write_mf;
                write_mf = 1'b1;
                write_mf_field = serial_field;
                write_mf_address = {serial_block, serial_target};
                write_mf_data = serial_word;
            end
        end

        // Loader writes while idle
        if ((phase == PH_IDLE) && loader_inv_write) begin
            write_clash = write_clash | write_inv;
            write_inv = 1'b1;
            write_inv_address = loader_inv_address;
            write_inv_data = loader_inv_write_data;
        end
    end

    // MACRO INPUT REGISTERS
    // Each single-port macro takes one access per cycle: a write, or the read of the
    // op or of the preload. The next port values are built for both outcomes of
    // op_issue, which selects between them in front of the registers.
    reg  [3:0]  bank_enable_op;
    reg  [3:0]  bank_enable_alone;
    reg  [3:0][8:0] bank_address_op;
    reg  [3:0][8:0] bank_address_alone;
    reg         inv_enable_op;
    reg         inv_enable_alone;
    reg  [8:0]  inv_address_op;
    reg  [8:0]  inv_address_alone;
    reg         piv_enable_op;
    reg         piv_enable_alone;
    reg  [8:0]  piv_address_op;
    reg  [8:0]  piv_address_alone;
    reg         mf0_enable_op;
    reg         mf0_enable_alone;
    reg  [8:0]  mf0_address_op;
    reg  [8:0]  mf0_address_alone;
    reg         mf1_enable_op;
    reg         mf1_enable_alone;
    reg  [8:0]  mf1_address_op;
    reg  [8:0]  mf1_address_alone;

    always @(*) begin : port_candidates
        integer b;

        // Factor banks
        bank_enable_op = write_bank | op_bank_read | (p_issue_beside ? p_bank_select : 4'd0);
        bank_enable_alone = write_bank | (p_issue_alone ? p_bank_select : 4'd0);
        for (b = 0; b < 4; b = b + 1) begin
            if (write_bank[b])
                bank_address_op[b] = write_bank_address[b];
            else if (op_bank_read[b])
                bank_address_op[b] = op_bank_address[b];
            else if (p_issue_beside & p_bank_select[b])
                bank_address_op[b] = p_address;
            else
                bank_address_op[b] = bank_address[b*9 +: 9];
            if (write_bank[b])
                bank_address_alone[b] = write_bank_address[b];
            else if (p_issue_alone & p_bank_select[b])
                bank_address_alone[b] = p_address;
            else
                bank_address_alone[b] = bank_address[b*9 +: 9];
        end

        // Inverse memory
        inv_enable_op = write_inv | op_inv_read | (p_issue_beside & p_inv_select);
        inv_enable_alone = write_inv | (p_issue_alone & p_inv_select);
        if (write_inv)
            inv_address_op = write_inv_address;
        else if (op_inv_read)
            inv_address_op = op_inv_address;
        else if (p_issue_beside & p_inv_select)
            inv_address_op = p_address;
        else
            inv_address_op = inv_address;
        if (write_inv)
            inv_address_alone = write_inv_address;
        else if (p_issue_alone & p_inv_select)
            inv_address_alone = p_address;
        else
            inv_address_alone = inv_address;

        // Pivot memory
        piv_enable_op = write_piv | op_piv_read | (p_issue_beside & p_piv_select) | demap_read;
        piv_enable_alone = write_piv | (p_issue_alone & p_piv_select) | demap_read;
        if (write_piv)
            piv_address_op = write_piv_address;
        else if (op_piv_read)
            piv_address_op = op_piv_address;
        else if (p_issue_beside & p_piv_select)
            piv_address_op = p_address;
        else if (demap_read)
            piv_address_op = demap_address;
        else
            piv_address_op = piv_address;
        if (write_piv)
            piv_address_alone = write_piv_address;
        else if (p_issue_alone & p_piv_select)
            piv_address_alone = p_address;
        else if (demap_read)
            piv_address_alone = demap_address;
        else
            piv_address_alone = piv_address;

        // Matched-filter memories
        mf0_enable_op = (write_mf & ~write_mf_field) | (op_mf_read & ~field) | (p_issue_beside & p_mf_select & ~field) | demap_read;
        mf0_enable_alone = (write_mf & ~write_mf_field) | (p_issue_alone & p_mf_select & ~field) | demap_read;
        mf1_enable_op = (write_mf & write_mf_field) | (op_mf_read & field) | (p_issue_beside & p_mf_select & field) | demap_read;
        mf1_enable_alone = (write_mf & write_mf_field) | (p_issue_alone & p_mf_select & field) | demap_read;
        if (write_mf & ~write_mf_field)
            mf0_address_op = write_mf_address;
        else if (op_mf_read & ~field)
            mf0_address_op = op_mf_address;
        else if (p_issue_beside & p_mf_select & ~field)
            mf0_address_op = p_address;
        else if (demap_read)
            mf0_address_op = demap_address;
        else
            mf0_address_op = mf0_address;
        if (write_mf & ~write_mf_field)
            mf0_address_alone = write_mf_address;
        else if (p_issue_alone & p_mf_select & ~field)
            mf0_address_alone = p_address;
        else if (demap_read)
            mf0_address_alone = demap_address;
        else
            mf0_address_alone = mf0_address;
        if (write_mf & write_mf_field)
            mf1_address_op = write_mf_address;
        else if (op_mf_read & field)
            mf1_address_op = op_mf_address;
        else if (p_issue_beside & p_mf_select & field)
            mf1_address_op = p_address;
        else if (demap_read)
            mf1_address_op = demap_address;
        else
            mf1_address_op = mf1_address;
        if (write_mf & write_mf_field)
            mf1_address_alone = write_mf_address;
        else if (p_issue_alone & p_mf_select & field)
            mf1_address_alone = p_address;
        else if (demap_read)
            mf1_address_alone = demap_address;
        else
            mf1_address_alone = mf1_address;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_enable <= 4'd0;
            bank_write <= 4'd0;
            inv_enable <= 1'b0;
            inv_write <= 1'b0;
            piv_enable <= 1'b0;
            piv_write <= 1'b0;
            mf0_enable <= 1'b0;
            mf0_write <= 1'b0;
            mf1_enable <= 1'b0;
            mf1_write <= 1'b0;
        end else begin
            bank_enable <= op_issue ? bank_enable_op : bank_enable_alone;
            bank_write <= write_bank;
            inv_enable <= op_issue ? inv_enable_op : inv_enable_alone;
            inv_write <= write_inv;
            piv_enable <= op_issue ? piv_enable_op : piv_enable_alone;
            piv_write <= write_piv;
            mf0_enable <= op_issue ? mf0_enable_op : mf0_enable_alone;
            mf0_write <= write_mf & ~write_mf_field;
            mf1_enable <= op_issue ? mf1_enable_op : mf1_enable_alone;
            mf1_write <= write_mf & write_mf_field;
        end
    end

    always @(posedge clk) begin : bank_ports
        integer b;
        for (b = 0; b < 4; b = b + 1) begin
            bank_address[b*9 +: 9] <= op_issue ? bank_address_op[b] : bank_address_alone[b];
            if (write_bank[b])
                bank_write_data[b*32 +: 32] <= write_bank_data[b];
        end
        inv_address <= op_issue ? inv_address_op : inv_address_alone;
        if (write_inv)
            inv_write_data <= write_inv_data;
        piv_address <= op_issue ? piv_address_op : piv_address_alone;
        if (write_piv)
            piv_write_data <= write_piv_data;
        mf0_address <= op_issue ? mf0_address_op : mf0_address_alone;
        if (write_mf & ~write_mf_field)
            mf0_write_data <= write_mf_data;
        mf1_address <= op_issue ? mf1_address_op : mf1_address_alone;
        if (write_mf & write_mf_field)
            mf1_write_data <= write_mf_data;
    end

    // One access per single-port macro and cycle
    always @(posedge clk) begin : access_checks
        integer b;
        assert (!write_clash);
        assert (!(op_tree && (op_group != inner)));
        for (b = 0; b < 4; b = b + 1) begin
            assert (!(write_bank[b] && op_issue && op_bank_read[b]));
            assert (!(p_issue && p_bank_select[b] && (write_bank[b] || (op_issue && op_bank_read[b]))));
        end
        assert (!(write_inv && ((op_issue && op_inv_read) || (p_issue && p_inv_select))));
        assert (!(write_piv && ((op_issue && op_piv_read) || (p_issue && p_piv_select))));
        assert (!(write_mf && ((op_issue && op_mf_read) || (p_issue && p_mf_select))));
        assert (!((op_issue && op_inv_read) && (p_issue && p_inv_select)));
        assert (!((op_issue && op_piv_read) && (p_issue && p_piv_select)));
    end

    // READ REGISTERS AT THE MACROS
    reg [127:0] bank_data;
    reg [31:0]  inv_data;
    reg [31:0]  piv_data;
    reg [31:0]  mf0_data;
    reg [31:0]  mf1_data;

    always @(posedge clk) begin
        bank_data <= bank_macro_data;
        inv_data <= inv_macro_data;
        piv_data <= piv_macro_data;
        mf0_data <= mf0_macro_data;
        mf1_data <= mf1_macro_data;
    end

    assign array_bank_data = bank_data;
    assign array_inv_data = inv_data;
    assign array_piv_data = piv_data;
    assign array_mf0_data = mf0_data;
    assign array_mf1_data = mf1_data;

    // OPERAND-STAGE PIPELINE
    localparam OPERAND_BITS = 5 * LANES + 29;

    wire [OPERAND_BITS-1:0] operand_word = {
        op_issue ? op_lane_valid : NO_LANES,
        op_issue ? op_lane_first : NO_LANES,
        op_lane_use_init,
        op_lane_round,
        op_conj_a,
        op_conj_b,
        op_negate,
        op_a_from_buffer,
        op_tree,
        op_issue ? op_init_load : NO_LANES,
        op_init_source,
        op_init_conj,
        op_init_diagonal,
        init_offset_value,
        op_issue & op_scale_capture,
        round_shift_value,
        p_issue,
        {p_entry_half, p_entry},
        p_source
    };

    reg [3:1][OPERAND_BITS-1:0] operand_stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_stage[1] <= {OPERAND_BITS{1'b0}};
            operand_stage[2] <= {OPERAND_BITS{1'b0}};
            operand_stage[3] <= {OPERAND_BITS{1'b0}};
        end else begin
            operand_stage[1] <= operand_word;
            operand_stage[2] <= operand_stage[1];
            operand_stage[3] <= operand_stage[2];
        end
    end

    wire [OPERAND_BITS-1:0] operand_now = operand_stage[3];

    assign {
        array_lane_valid,
        array_lane_first,
        array_lane_use_init,
        array_lane_round,
        array_conj_a,
        array_conj_b,
        array_negate,
        array_operand_a_from_buffer,
        array_buffer_tree,
        array_init_load,
        array_init_source,
        array_init_conj,
        array_init_diagonal,
        array_init_offset,
        array_scale_capture,
        array_round_shift,
        array_load_valid,
        array_load_entry,
        array_load_source
    } = operand_now;

    // OPERAND SELECTS
    // The bank and buffer selects reach the array decoded one-hot from registers, so that
    // no decode or wide select fanout sits in front of the lanes' operand registers.
    // Lane l rotates them by l: bank (rotation + l) mod 4 and entry {half, (base + l) mod 16}.
    wire [8:0] select_word = {op_half, op_group[3:0], op_broadcast};
    reg [2:1][8:0] select_stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_stage[1] <= 9'd0;
            select_stage[2] <= 9'd0;
            array_bank_select <= 4'd0;
            array_lane_select <= 32'd0;
            array_broadcast_select <= 32'd0;
        end else begin
            select_stage[1] <= select_word;
            select_stage[2] <= select_stage[1];
            array_bank_select <= 4'd1 << select_stage[2][5:4];
            array_lane_select <= 32'd1 << select_stage[2][8:4];
            array_broadcast_select <= 32'd1 << {select_stage[2][8], select_stage[2][3:0]};
        end
    end

    // WRITE-BACK CONTROLS

    assign array_tree_load = record_valid[6] & record_tree[6];

    // The lane write-back controls are registered from the records one stage earlier,
    // because the lanes' result registers sit behind a long shift and saturation path.
    // The shift is registered once for each lane, so that each copy drives the shifters of
    // one lane only and can stand beside them.
    reg  [LANES-1:0] wb_enable_early;
    reg              wb_tree_early;

    wire wb_separate_next = record_valid[5] & ~record_tree[5];
    wire wb_tree_next = record_valid[6] & record_tree[6] & (record_dest[6] != DS_TREE_INIT);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wb_enable_early <= NO_LANES;
            wb_tree_early <= 1'b0;
        end else begin
            wb_enable_early <= wb_separate_next ? record_lanes[5] : (wb_tree_next ? {{(LANES-1){1'b0}}, 1'b1} : NO_LANES);
            wb_tree_early <= wb_tree_next;
        end
    end

    wire [4:0] wb_shift_next = wb_separate_next ? record_shift[5] : record_shift[6];

    genvar shift_lane;
    generate
        for (shift_lane = 0; shift_lane < LANES; shift_lane = shift_lane + 1) begin : wb_shift_copy
            reg [4:0] wb_shift_early;

            always @(posedge clk) begin
                wb_shift_early <= wb_shift_next;
            end

            assign array_wb_shift[shift_lane*5 +: 5] = wb_shift_early;
        end
    endgenerate

    assign array_wb_enable = wb_enable_early;
    assign array_wb_tree = wb_tree_early;

    always @(posedge clk) begin
        assert (wb_enable_early == (wb_separate ? record_lanes[6] : ((wb_tree_stage & (record_dest[7] != DS_TREE_INIT)) ? {{(LANES-1){1'b0}}, 1'b1} : NO_LANES)));
        assert (wb_tree_early == (wb_tree_stage & (record_dest[7] != DS_TREE_INIT)));
        assert ((wb_enable_early == NO_LANES) || (array_wb_shift[4:0] == (wb_separate ? record_shift[6] : record_shift[7])));
    end
    assign array_tree_to_init = (wb_tree_stage & (record_dest[7] == DS_TREE_INIT)) ? record_lanes[7] : NO_LANES;
    assign array_hold_load = hold_load_now;
    assign array_pivot_hold_load = pivot_request;
    assign array_scale_start = scale_start_now;
    assign array_scale_from_pivot = (record_dest[8] == DS_CHOLESKY);
    assign array_scale_negate = (record_dest[8] == DS_INVERSE);
    assign array_scale_hold_start = hold_trigger;
    assign array_scale_diagonal_start = diagonal_scale;
    assign array_scale_buffer_write = (sc_third & record_buffer[10]) | hold_third;
    assign array_scale_buffer_entry = sc_third ? ((record_dest[10] == DS_CHOLESKY) ? {record_column[10][0], record_column[10]} : {record_half[10], record_row[10]}) : {~pivot_column[0], pivot_column};

    // Lane results into the buffer
    wire direct_capture = w_separate & ((record_dest[7] == DS_INV) | (record_dest[7] == DS_INV_T)) & record_buffer[7];
    wire direct_serial = serial_active & serial_buffer & serial_lane_valid;

    assign array_direct_write = direct_tree | direct_capture | direct_serial;
    assign array_direct_entry = direct_tree ? {record_half[8], record_row[8]} : (direct_capture ? {record_half[7], last} : {serial_half, serial_target});
    assign array_direct_lanes = direct_serial ? (ALL_LANES & ({{(LANES-1){1'b0}}, 1'b1} << serial_lane)) : NO_LANES;

    // The shifts travel with the op, since tasks follow each other without a gap.
    assign array_scale_shift = shift_15p;

    // BUFFER HAZARD BITS
    // A pending bit clears three cycles before its write, because a read issued then
    // reaches the buffer one cycle after the write.
    wire clear_tree = record_valid[5] & record_tree[5] & (record_dest[5] == DS_BUFFER);
    wire clear_capture = record_valid[4] & ~record_tree[4] & ((record_dest[4] == DS_INV) | (record_dest[4] == DS_INV_T)) & record_buffer[4];
    wire clear_scaled = record_valid[7] & record_tree[7] & record_buffer[7] & ((record_dest[7] == DS_CHOLESKY) | (record_dest[7] == DS_INVERSE));
    // When t(j+1) is held in time, the scaling starts with the reciprocal two cycles
    // later, so the bit clears here; otherwise it clears with the late start.
    wire clear_hold = pivot_next_row & ((pivot_wait[2] & (hold_valid | hold_load_now)) | hold_trigger);
    localparam SERIAL_CLEAR = 4 + LANES;

    wire clear_serial = record_valid[SERIAL_CLEAR] & ~record_tree[SERIAL_CLEAR] & (record_dest[SERIAL_CLEAR] == DS_MF) & record_buffer[SERIAL_CLEAR];

    reg [31:0] pending_set;
    reg [31:0] pending_clear;

    // The marks of the op are formed first and taken with op_issue last.
    always @(*) begin : pending_marks
        integer l;
        pending_set = 32'd0;
        pending_clear = 32'd0;
        if (op_single_mark)
            pending_set[op_single_entry] = 1'b1;
        for (l = 0; l < LANES; l = l + 1) begin
            if (op_buffer_mark[l])
                pending_set[{op_dest_half, outer[3:0] + l[3:0]}] = 1'b1;
        end
        if (clear_tree)
            pending_clear[{record_half[5], record_row[5]}] = 1'b1;
        if (clear_capture)
            pending_clear[{record_half[4], last}] = 1'b1;
        if (clear_scaled)
            pending_clear[(record_dest[7] == DS_CHOLESKY) ? {record_column[7][0], record_column[7]} : {record_half[7], record_row[7]}] = 1'b1;
        if (clear_hold)
            pending_clear[{~pivot_column[0], pivot_column}] = 1'b1;
        if (clear_serial) begin
            for (l = 0; l < LANES; l = l + 1) begin
                if (record_lanes[SERIAL_CLEAR][l])
                    pending_clear[{record_half[SERIAL_CLEAR], record_column[SERIAL_CLEAR] + l[3:0]}] = 1'b1;
            end
        end
    end

    // Loading bits for both outcomes of op_issue
    reg [31:0] start_set;
    reg [31:0] post_set;
    reg [31:0] entry_clear;
    reg [31:0] loading_op;
    reg [31:0] loading_alone;

    always @(*) begin
        start_set = 32'd0;
        post_set = 32'd0;
        entry_clear = 32'd0;
        if (p_start_now & ~p_posted)
            start_set = load_mask(p_start_pattern, p_start_unit, p_start_half, p_start_first, p_start_last);
        if (post_load)
            post_set = load_mask(post_pattern, post_unit, post_half, post_first, post_last);
        entry_clear[{p_entry_half, p_entry}] = 1'b1;
        loading_op = (loading & ~(p_issue_beside ? entry_clear : 32'd0)) | start_set | post_set;
        loading_alone = (loading & ~(p_issue_alone ? entry_clear : 32'd0)) | start_set | ((step_want & step_ready) ? post_set : 32'd0);
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 32'd0;
            loading <= 32'd0;
        end else begin
            pending <= (pending & ~pending_clear) | (op_issue ? pending_set : 32'd0);
            loading <= op_issue ? loading_op : loading_alone;
        end
    end

    // PRELOAD CONTROL
    reg  [3:0] p_start_delay;

    always @(*) begin
        p_start_now = 1'b0;
        p_start_pattern = p_posted_pattern;
        p_start_unit = p_posted_unit;
        p_start_half = p_posted_half;
        p_start_first = p_posted_first;
        p_start_last = p_posted_last;
        p_start_delay = LOAD_DELAY;
        if (~p_active & p_posted) begin
            p_start_now = 1'b1;
        end else if (p_stream_start) begin
            p_start_now = 1'b1;
            p_start_pattern = p_stream_pattern;
            p_start_unit = stream_next[3:0];
            p_start_half = p_stream_half ^ stream_next[0];
            p_start_first = ((p_stream_pattern == PL_PIV_COLUMN) ? stream_next[3:0] : 4'd0);
            p_start_last = last;
            p_start_delay = ((phase == PH_R1) || (phase == PH_R2)) ? LOAD_DELAY : 4'd0;
        end
    end

    assign post_accept = post_load & advance_post;
    assign advance_post = (step_want & step_ready) | op_issue;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p_active <= 1'b0;
            p_posted <= 1'b0;
            p_delay <= 4'd0;
            p_entry <= 4'd0;
        end else begin
            if (p_start_now) begin
                p_active <= (p_start_first <= p_start_last);
                p_delay <= p_start_delay;
                p_entry <= p_start_first;
            end else if (p_active) begin
                if (p_delay != 4'd0) begin
                    p_delay <= p_delay - 4'd1;
                end else if (p_step) begin
                    p_entry <= p_entry + 4'd1;
                    if (p_entry == p_last)
                        p_active <= 1'b0;
                end
            end
            if (post_accept)
                p_posted <= 1'b1;
            else if (p_start_now & p_posted)
                p_posted <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (p_start_now) begin
            p_pattern <= p_start_pattern;
            p_unit <= p_start_unit;
            p_half <= p_start_half;
            p_last <= p_start_last;
        end
        if (post_accept) begin
            p_posted_pattern <= post_pattern;
            p_posted_unit <= post_unit;
            p_posted_half <= post_half;
            p_posted_first <= post_first;
            p_posted_last <= post_last;
        end
    end

    // PHASE CONTROL
    wire pipeline_empty = ~record_valid[1] & ~record_valid[2] & ~record_valid[3] & ~record_valid[4] &
                          ~record_valid[5] & ~record_valid[6] & ~record_valid[7] &
                          ~record_valid[8] & ~record_valid[9] & ~record_valid[10] & ~record_valid[11] & ~serial_active &
                          (pivot_wait == 4'd0) & ~pivot_writing & ~hold_second & ~hold_third & ~hold_writing & ~diagonal_scale & ~p_active & ~p_posted &
                          (pending == 32'd0) & (loading == 32'd0);

    reg demap_finished;

    // NEXT STATE FOR BOTH OUTCOMES OF ADVANCE
    // The counters and the phase are formed once for an advance and once for a stall, and advance picks one
    // in front of the registers, so that the late issue decision passes a multiplexer and not the whole update.
    reg  [1:0][4:0] phase_outcome;
    reg  [1:0][4:0] drain_next_outcome;
    reg  [1:0][1:0] row_outcome;
    reg  [1:0][4:0] block_outcome;
    reg  [1:0] field_outcome;
    reg  [1:0][3:0] unit_index_outcome;
    reg  [1:0][4:0] outer_outcome;
    reg  [1:0][4:0] inner_outcome;
    reg  [1:0][2:0] step_outcome;
    reg  [1:0][1:0] part_lane_outcome;
    reg  [1:0][1:0] init_lane_outcome;
    reg  [1:0] handover_half_outcome;
    reg  [1:0] p_stream_outcome;
    reg  [1:0][2:0] p_stream_pattern_outcome;
    reg  [1:0] p_stream_half_outcome;
    reg  [1:0][4:0] stream_next_outcome;
    reg  [4:0] phase_new;
    reg  [4:0] drain_next_new;
    reg  [1:0] row_new;
    reg  [4:0] block_new;
    reg        field_new;
    reg  [3:0] unit_index_new;
    reg  [4:0] outer_new;
    reg  [4:0] inner_new;
    reg  [2:0] step_new;
    reg  [1:0] part_lane_new;
    reg  [1:0] init_lane_new;
    reg        handover_half_new;
    reg        p_stream_new;
    reg  [2:0] p_stream_pattern_new;
    reg        p_stream_half_new;
    reg  [4:0] stream_next_new;

    always @(*) begin : control_next
        integer outcome;
        reg go;
        for (outcome = 0; outcome < 2; outcome = outcome + 1) begin
            go = (outcome == 1);
            phase_new = phase;
            drain_next_new = drain_next;
            row_new = row;
            block_new = block;
            field_new = field;
            unit_index_new = unit_index;
            outer_new = outer;
            inner_new = inner;
            step_new = step;
            part_lane_new = part_lane;
            init_lane_new = init_lane;
            handover_half_new = handover_half;
            p_stream_new = p_stream;
            p_stream_pattern_new = p_stream_pattern;
            p_stream_half_new = p_stream_half;
            stream_next_new = stream_next;

            if (p_stream_start)
                stream_next_new = stream_next + 5'd1;

            if (go) begin
                unit_index_new = next_unit;
                outer_new = next_outer;
                inner_new = next_inner;
                step_new = next_step;
                part_lane_new = next_part;
                if (next_init_lane)
                    init_lane_new = (init_lane == LANE_COUNT[1:0] - 2'd1) ? 2'd0 : init_lane + 2'd1;
            end

            case (phase)
                PH_IDLE: begin
                    if (slot_start) begin
                        phase_new = PH_SETUP;
                    end
                end
                PH_SETUP: begin
                    row_new = 2'd0;
                    unit_index_new = 4'd0;
                    outer_new = 5'd0;
                    inner_new = 5'd0;
                    step_new = 3'd0;
                    init_lane_new = 2'd0;
                    phase_new = PH_D0;
                end
                PH_DRAIN: begin
                    if (pipeline_empty) begin
                        phase_new = drain_next;
                        unit_index_new = 4'd0;
                        outer_new = 5'd0;
                        inner_new = 5'd0;
                        step_new = 3'd0;
                        part_lane_new = 2'd0;
                        init_lane_new = 2'd0;
                        stream_next_new = 5'd0;
                        p_stream_new = 1'b0;
                        case (drain_next)
                            PH_F1: begin
                                p_stream_new = 1'b1;
                                p_stream_pattern_new = PL_INV_ROW;
                                p_stream_half_new = 1'b0;
                                outer_new = 5'd0;
                            end
                            PH_F2: begin
                                p_stream_new = 1'b1;
                                p_stream_pattern_new = PL_CHOLESKY;
                                p_stream_half_new = 1'b0;
                            end
                            PH_F4: begin
                                p_stream_new = 1'b1;
                                p_stream_pattern_new = PL_PIV_COLUMN;
                                p_stream_half_new = 1'b0;
                                inner_new = 5'd0;
                            end
                            PH_F5: begin
                                p_stream_new = 1'b1;
                                p_stream_pattern_new = PL_INV_ROW;
                                p_stream_half_new = 1'b0;
                                part_lane_new = (codes > 5'd1) ? 2'd1 : 2'd0;
                                step_new = (codes > 5'd1) ? ST_TREE : ST_SEPARATE;
                            end
                            PH_S21: begin
                                block_new = 5'd21;
                                handover_half_new = 1'b0;
                            end
                            default: begin
                            end
                        endcase
                    end
                end
                PH_DEMAP: begin
                    if (demap_finished)
                        phase_new = PH_FINISH;
                end
                PH_FINISH: begin
                    phase_new = PH_IDLE;
                end
                default: begin
                    if (go & task_end) begin
                        unit_index_new = 4'd0;
                        outer_new = 5'd0;
                        inner_new = 5'd0;
                        step_new = 3'd0;
                        part_lane_new = 2'd0;
                        init_lane_new = 2'd0;
                        case (phase)
                            PH_D0, PH_F1: begin
                                phase_new = PH_DRAIN;
                                drain_next_new = PH_F2;
                            end
                            PH_F2: begin
                                phase_new = PH_DRAIN;
                                drain_next_new = PH_F3;
                                p_stream_new = 1'b0;
                            end
                            PH_F3: begin
                                phase_new = PH_DRAIN;
                                drain_next_new = PH_F4;
                            end
                            PH_F4: begin
                                phase_new = PH_DRAIN;
                                drain_next_new = PH_F5;
                                p_stream_new = 1'b0;
                            end
                            PH_F5: begin
                                phase_new = PH_DRAIN;
                                p_stream_new = 1'b0;
                                if (row == 2'd3) begin
                                    drain_next_new = PH_LOAD0;
                                    field_new = 1'b0;
                                end else begin
                                    drain_next_new = PH_F1;
                                    row_new = row + 2'd1;
                                end
                            end
                            PH_LOAD0: begin
                                phase_new = PH_S2;
                                block_new = 5'd0;
                                step_new = ST_TREE;
                            end
                            PH_S1: begin
                                phase_new = PH_S2;
                                step_new = ST_TREE;
                            end
                            PH_S2: begin
                                if (block == 5'd21) begin
                                    phase_new = PH_S3;
                                    block_new = 5'd20;
                                    step_new = ST_INIT;
                                end else begin
                                    phase_new = PH_S1;
                                    block_new = block + 5'd1;
                                end
                            end
                            PH_S3: begin
                                if (block == 5'd0) begin
                                    phase_new = PH_DRAIN;
                                    if (field) begin
                                        drain_next_new = PH_S21;
                                    end else begin
                                        drain_next_new = PH_LOAD0;
                                        field_new = 1'b1;
                                    end
                                end else begin
                                    block_new = block - 5'd1;
                                    step_new = ST_INIT;
                                end
                            end
                            PH_S21: begin
                                phase_new = PH_R1;
                                block_new = 5'd20;
                                handover_half_new = 1'b0;
                                p_stream_new = 1'b1;
                                p_stream_pattern_new = PL_INV_HERMITIAN;
                                p_stream_half_new = 1'b0;
                                stream_next_new = 5'd1;
                            end
                            PH_R1: begin
                                phase_new = PH_R2;
                                handover_half_new = handover_half ^ codes[0];
                                p_stream_pattern_new = PL_INV_COLUMN;
                                p_stream_half_new = handover_half ^ codes[0];
                                stream_next_new = 5'd1;
                            end
                            PH_R2: begin
                                if (block == 5'd0) begin
                                    phase_new = PH_DRAIN;
                                    drain_next_new = PH_DEMAP;
                                    p_stream_new = 1'b0;
                                end else begin
                                    phase_new = PH_R1;
                                    block_new = block - 5'd1;
                                    handover_half_new = handover_half ^ codes[0];
                                    p_stream_pattern_new = PL_INV_HERMITIAN;
                                    p_stream_half_new = handover_half ^ codes[0];
                                    stream_next_new = 5'd1;
                                end
                            end
                            default: begin
                            end
                        endcase
                    end
                end
            endcase

            phase_outcome[outcome] = phase_new;
            drain_next_outcome[outcome] = drain_next_new;
            row_outcome[outcome] = row_new;
            block_outcome[outcome] = block_new;
            field_outcome[outcome] = field_new;
            unit_index_outcome[outcome] = unit_index_new;
            outer_outcome[outcome] = outer_new;
            inner_outcome[outcome] = inner_new;
            step_outcome[outcome] = step_new;
            part_lane_outcome[outcome] = part_lane_new;
            init_lane_outcome[outcome] = init_lane_new;
            handover_half_outcome[outcome] = handover_half_new;
            p_stream_outcome[outcome] = p_stream_new;
            p_stream_pattern_outcome[outcome] = p_stream_pattern_new;
            p_stream_half_outcome[outcome] = p_stream_half_new;
            stream_next_outcome[outcome] = stream_next_new;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= PH_IDLE;
            drain_next <= PH_IDLE;
            row <= 2'd0;
            block <= 5'd0;
            field <= 1'b0;
            unit_index <= 4'd0;
            outer <= 5'd0;
            inner <= 5'd0;
            step <= 3'd0;
            part_lane <= 2'd0;
            init_lane <= 2'd0;
            handover_half <= 1'b0;
            codes <= 5'd1;
            exponent <= 4'd1;
            p_stream <= 1'b0;
            p_stream_pattern <= PL_INV_ROW;
            p_stream_half <= 1'b0;
            stream_next <= 5'd0;
        end else begin
            if ((phase == PH_IDLE) && slot_start) begin
                codes <= slot_codes;
                exponent <= 4'd15 - sigma_position;
            end
            phase <= phase_outcome[advance];
            drain_next <= drain_next_outcome[advance];
            row <= row_outcome[advance];
            block <= block_outcome[advance];
            field <= field_outcome[advance];
            unit_index <= unit_index_outcome[advance];
            outer <= outer_outcome[advance];
            inner <= inner_outcome[advance];
            step <= step_outcome[advance];
            part_lane <= part_lane_outcome[advance];
            init_lane <= init_lane_outcome[advance];
            handover_half <= handover_half_outcome[advance];
            p_stream <= p_stream_outcome[advance];
            p_stream_pattern <= p_stream_pattern_outcome[advance];
            p_stream_half <= p_stream_half_outcome[advance];
            stream_next <= stream_next_outcome[advance];
        end
    end

    // DEMAPPING PHASE
    // The bias stage takes a symbol every fourth cycle. Reads leave in the cycle after
    // bias_ready was high, so the data reaches the stage three cycles later with ready high.
    reg [4:0] demap_block;
    reg [3:0] demap_code;
    reg       demap_issuing;
    reg       ready_previous;
    reg [2:0] demap_flight;
    reg [3:1][8:0] demap_index_stage;
    reg [1:0] demap_settle;

    always @(*) begin
        demap_read = (phase == PH_DEMAP) & demap_issuing & llr_free & ready_previous;
        demap_address = {demap_block, demap_code};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            demap_block <= 5'd0;
            demap_code <= 4'd0;
            demap_issuing <= 1'b0;
            ready_previous <= 1'b0;
            demap_flight <= 3'd0;
            demap_settle <= 2'd0;
        end else begin
            ready_previous <= bias_ready;
            demap_flight <= {demap_flight[1:0], demap_read};
            if ((phase == PH_DRAIN) && (drain_next == PH_DEMAP) && pipeline_empty) begin
                demap_block <= 5'd0;
                demap_code <= 4'd0;
                demap_issuing <= 1'b1;
                    demap_settle <= 2'd0;
            end else if (demap_read) begin
                if (demap_code == last) begin
                    demap_code <= 4'd0;
                    demap_block <= demap_block + 5'd1;
                    if (demap_block == 5'd21)
                        demap_issuing <= 1'b0;
                end else begin
                    demap_code <= demap_code + 4'd1;
                end
            end
            if ((phase == PH_DEMAP) && ~demap_issuing && (demap_flight == 3'd0) && ~bias_valid) begin
                if (demap_settle != 2'd2)
                    demap_settle <= demap_settle + 2'd1;
            end else begin
                demap_settle <= 2'd0;
            end
        end
    end

    always @(posedge clk) begin
        demap_index_stage[1] <= demap_address;
        demap_index_stage[2] <= demap_index_stage[1];
        demap_index_stage[3] <= demap_index_stage[2];
    end

    always @(*) begin
        bias_index = demap_index_stage[3];
        demap_finished = (demap_settle == 2'd2) & ~bias_busy & ~demap_busy;
    end

    assign bias_valid = demap_flight[2];
    assign bias_diagonal = piv_data[15:0];
    assign bias_x0 = mf0_data;
    assign bias_x1 = mf1_data;

    always @(posedge clk) begin
        assert (!(bias_valid && !bias_ready));
        assert (!(pivot_result && !rsqrt_result_valid));
    end

    // RECIPROCAL REQUEST
    assign rsqrt_valid = pivot_request;
    // The raw pivot goes out with its clamp, which the unit applies late: the pivot is the
    // real part of lane 0's result, clamped to at least 1.
    assign rsqrt_pivot = pivot_request ? array_lane_result[15:0] : 16'd0;
    assign rsqrt_clamp = pivot_request & array_pivot_clamped;
    assign rsqrt_scale = pivot_request ? {1'b0, pivot_exponent} : 4'd0;

    // STATUS
    assign busy = (phase != PH_IDLE);

    wire saturation_event = (array_lane_saturated != NO_LANES) | array_scale_saturated | (pivot_request & array_pivot_clamped);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_done <= 1'b0;
            slot_saturated <= 1'b0;
        end else begin
            slot_done <= (phase == PH_FINISH);
            if (phase == PH_SETUP)
                slot_saturated <= 1'b0;
            else if (saturation_event)
                slot_saturated <= 1'b1;
        end
    end

endmodule
