// Register ring node with its configuration and status crossings.
module jd_ring #(
    parameter NODE_ADDRESS = 6'h0A
) (
    input  wire        clk_ring,
    input  wire        rst_ring_n,
    input  wire        ring_in_valid,
    input  wire [15:0] ring_in_data,
    output reg         ring_out_valid,
    output reg  [15:0] ring_out_data,
    input  wire        clk_jd,
    input  wire        rst_jd_n,
    input  wire        snapshot_request,
    output reg         config_current,
    output reg         config_enable,
    output reg  [7:0]  config_llr_scale,
    output reg  [31:0] config_modulation,
    output reg         config_qam64,
    input  wire [7:0]  slot_tag,
    input  wire        slot_start,
    input  wire        slot_done,
    input  wire        slot_saturated,
    input  wire        short_event,
    input  wire        invalid_event,
    input  wire        surplus_event
);

    localparam IDENTIFIER = 16'h4A44;
    localparam REVISION = 16'h0001;

    localparam ADDRESS_ID = 8'h00;
    localparam ADDRESS_REVISION = 8'h01;
    localparam ADDRESS_CONTROL = 8'h02;
    localparam ADDRESS_LLR_SCALE = 8'h03;
    localparam ADDRESS_MODULATION_LOW = 8'h04;
    localparam ADDRESS_MODULATION_HIGH = 8'h05;
    localparam ADDRESS_COMMIT = 8'h06;
    localparam ADDRESS_STATUS = 8'h08;
    localparam ADDRESS_EVENTS = 8'h09;
    localparam ADDRESS_APPLIED = 8'h0A;

    localparam DEFAULT_CONTROL_ENABLE = 1'b1;
    localparam DEFAULT_LLR_SCALE = 8'h20;
    localparam DEFAULT_MODULATION = 32'd0;

    // FRAME DECODE
    reg        aligned;                 // an idle cycle was seen since reset
    reg        expect_data;
    reg        access_hit;
    reg        access_read;
    reg  [7:0] register_address;
    reg  [15:0] read_value;

    wire header_word = ring_in_valid & aligned & ~expect_data;
    wire data_word = ring_in_valid & expect_data;
    wire header_hit = header_word & ~ring_in_data[14] & (ring_in_data[13:8] == NODE_ADDRESS);
    wire write_hit = data_word & access_hit & ~access_read;
    wire read_hit = data_word & access_hit & access_read;

    always @(posedge clk_ring or negedge rst_ring_n) begin
        if (!rst_ring_n) begin
            aligned <= 1'b0;
            expect_data <= 1'b0;
            access_hit <= 1'b0;
            access_read <= 1'b0;
            register_address <= 8'd0;
        end else begin
            if (~ring_in_valid) begin
                aligned <= 1'b1;
            end
            expect_data <= header_word;
            access_hit <= header_hit;
            if (header_hit) begin
                access_read <= ring_in_data[15];
                register_address <= ring_in_data[7:0];
            end
        end
    end

    // FORWARDING
    // No reset here, so words pass through unchanged while the node is held in reset.
    always @(posedge clk_ring) begin
        ring_out_valid <= ring_in_valid;
        if (header_hit) begin
            ring_out_data <= ring_in_data | 16'h4000;
        end else if (read_hit) begin
            ring_out_data <= read_value;
        end else begin
            ring_out_data <= ring_in_data;
        end
    end

    // STAGED AND COMMITTED REGISTERS
    reg        staged_enable;
    reg  [7:0] staged_llr_scale;
    reg  [31:0] staged_modulation;
    reg        committed_enable;
    reg  [7:0] committed_llr_scale;
    reg  [31:0] committed_modulation;
    reg  [3:0] commit_count;

    wire commit = write_hit & (register_address == ADDRESS_COMMIT) & ring_in_data[0];

    always @(posedge clk_ring or negedge rst_ring_n) begin
        if (!rst_ring_n) begin
            staged_enable <= DEFAULT_CONTROL_ENABLE;
            staged_llr_scale <= DEFAULT_LLR_SCALE;
            staged_modulation <= DEFAULT_MODULATION;
        end else if (write_hit) begin
            case (register_address)
                ADDRESS_CONTROL: begin
                    staged_enable <= ring_in_data[0];
                end
                ADDRESS_LLR_SCALE: begin
                    staged_llr_scale <= ring_in_data[7:0];
                end
                ADDRESS_MODULATION_LOW: begin
                    staged_modulation[15:0] <= ring_in_data;
                end
                ADDRESS_MODULATION_HIGH: begin
                    staged_modulation[31:16] <= ring_in_data;
                end
                default: begin
                end
            endcase
        end
    end

    always @(posedge clk_ring or negedge rst_ring_n) begin
        if (!rst_ring_n) begin
            committed_enable <= DEFAULT_CONTROL_ENABLE;
            committed_llr_scale <= DEFAULT_LLR_SCALE;
            committed_modulation <= DEFAULT_MODULATION;
            commit_count <= 4'd0;
        end else if (commit) begin
            committed_enable <= staged_enable;
            committed_llr_scale <= staged_llr_scale;
            committed_modulation <= staged_modulation;
            commit_count <= commit_count + 4'd1;
        end
    end

    // SNAPSHOT, RING SIDE
    reg        snapshot_acknowledge;
    reg [45:0] snapshot_word;           // no reset, loaded only when a request is taken
    wire       snapshot_request_synced;
    reg        snapshot_request_level;

    jd_sync u_snapshot_request_sync (
        .clk   (clk_ring),
        .rst_n (rst_ring_n),
        .d     (snapshot_request_level),
        .q     (snapshot_request_synced)
    );

    wire snapshot_take = snapshot_request_synced & ~snapshot_acknowledge;

    always @(posedge clk_ring or negedge rst_ring_n) begin
        if (!rst_ring_n) begin
            snapshot_acknowledge <= 1'b0;
        end else if (snapshot_take) begin
            snapshot_acknowledge <= 1'b1;
        end else if (~snapshot_request_synced) begin
            snapshot_acknowledge <= 1'b0;
        end
    end

    always @(posedge clk_ring) begin
        if (snapshot_take) begin
            snapshot_word <= {commit_count, 1'b0, committed_enable, committed_llr_scale, committed_modulation};
        end
    end

    // SNAPSHOT, JD SIDE
    reg  snapshot_pending;
    wire snapshot_acknowledge_synced;
    reg  [7:0] applied_tag;
    reg  [3:0] applied_commit;

    jd_sync u_snapshot_acknowledge_sync (
        .clk   (clk_jd),
        .rst_n (rst_jd_n),
        .d     (snapshot_acknowledge),
        .q     (snapshot_acknowledge_synced)
    );

    wire snapshot_arrived = snapshot_request_level & snapshot_acknowledge_synced;
    wire snapshot_launch = ~snapshot_request_level & ~snapshot_acknowledge_synced & snapshot_pending;

    // A snapshot that answers an older header is dropped, because the pending request follows it.
    wire snapshot_final = snapshot_arrived & ~snapshot_pending & ~snapshot_request;

    always @(posedge clk_jd or negedge rst_jd_n) begin
        if (!rst_jd_n) begin
            snapshot_request_level <= 1'b0;
            snapshot_pending <= 1'b0;
            config_current <= 1'b0;
        end else begin
            if (snapshot_arrived) begin
                snapshot_request_level <= 1'b0;
            end else if (snapshot_launch) begin
                snapshot_request_level <= 1'b1;
            end
            if (snapshot_request) begin
                snapshot_pending <= 1'b1;
            end else if (snapshot_launch) begin
                snapshot_pending <= 1'b0;
            end
            if (snapshot_request) begin
                config_current <= 1'b0;
            end else if (snapshot_final) begin
                config_current <= 1'b1;
            end
        end
    end

    always @(posedge clk_jd or negedge rst_jd_n) begin
        if (!rst_jd_n) begin
            config_enable <= DEFAULT_CONTROL_ENABLE;
            config_llr_scale <= DEFAULT_LLR_SCALE;
            config_modulation <= DEFAULT_MODULATION;
            config_qam64 <= 1'b0;
            applied_tag <= 8'd0;
            applied_commit <= 4'd0;
        end else if (snapshot_final) begin
            config_modulation <= snapshot_word[31:0];
            config_llr_scale <= snapshot_word[39:32];
            config_enable <= snapshot_word[40];
            config_qam64 <= snapshot_word[41];
            applied_commit <= snapshot_word[45:42];
            applied_tag <= slot_tag;
        end
    end

    // SLOT EVENTS
    reg        slot_busy;
    reg  [7:0] running_tag;
    reg  [7:0] completed_tag;
    reg  [3:0] dropped_count;
    reg  [3:0] surplus_count;
    reg  [3:0] saturated_count;
    reg  [3:0] completed_count;

    always @(posedge clk_jd or negedge rst_jd_n) begin
        if (!rst_jd_n) begin
            slot_busy <= 1'b0;
            running_tag <= 8'd0;
            completed_tag <= 8'd0;
            dropped_count <= 4'd0;
            surplus_count <= 4'd0;
            saturated_count <= 4'd0;
            completed_count <= 4'd0;
        end else begin
            if (slot_start) begin
                slot_busy <= 1'b1;
                running_tag <= slot_tag;
            end else if (slot_done) begin
                slot_busy <= 1'b0;
            end
            if (slot_done) begin
                completed_tag <= running_tag;
                completed_count <= completed_count + 4'd1;
            end
            if (slot_done & slot_saturated) begin
                saturated_count <= saturated_count + 4'd1;
            end
            if (surplus_event) begin
                surplus_count <= surplus_count + 4'd1;
            end
            dropped_count <= dropped_count + {3'd0, short_event} + {3'd0, invalid_event};
        end
    end

    // STATUS, JD SIDE
    reg        status_acknowledge;
    reg [36:0] status_word;             // no reset, loaded only when a request is taken
    wire       status_request_synced;
    reg        status_request;

    jd_sync u_status_request_sync (
        .clk   (clk_jd),
        .rst_n (rst_jd_n),
        .d     (status_request),
        .q     (status_request_synced)
    );

    wire status_take = status_request_synced & ~status_acknowledge;

    always @(posedge clk_jd or negedge rst_jd_n) begin
        if (!rst_jd_n) begin
            status_acknowledge <= 1'b0;
        end else if (status_take) begin
            status_acknowledge <= 1'b1;
        end else if (~status_request_synced) begin
            status_acknowledge <= 1'b0;
        end
    end

    always @(posedge clk_jd) begin
        if (status_take) begin
            status_word <= {applied_commit, applied_tag, completed_count, saturated_count, surplus_count, dropped_count, slot_busy, completed_tag};
        end
    end

    // STATUS, RING SIDE
    wire       status_acknowledge_synced;
    reg  [36:0] status_copy;

    jd_sync u_status_acknowledge_sync (
        .clk   (clk_ring),
        .rst_n (rst_ring_n),
        .d     (status_acknowledge),
        .q     (status_acknowledge_synced)
    );

    always @(posedge clk_ring or negedge rst_ring_n) begin
        if (!rst_ring_n) begin
            status_request <= 1'b0;
            status_copy <= 37'd0;
        end else if (status_request & status_acknowledge_synced) begin
            status_request <= 1'b0;
            status_copy <= status_word;
        end else if (~status_request & ~status_acknowledge_synced) begin
            status_request <= 1'b1;
        end
    end

    // READ DATA
    always @(*) begin
        case (register_address)
            ADDRESS_ID: read_value = IDENTIFIER;
            ADDRESS_REVISION: read_value = REVISION;
            ADDRESS_CONTROL: read_value = {15'd0, staged_enable};
            ADDRESS_LLR_SCALE: read_value = {8'd0, staged_llr_scale};
            ADDRESS_MODULATION_LOW: read_value = staged_modulation[15:0];
            ADDRESS_MODULATION_HIGH: read_value = staged_modulation[31:16];
            ADDRESS_COMMIT: read_value = {12'd0, commit_count};
            ADDRESS_STATUS: read_value = {7'd0, status_copy[8:0]};
            ADDRESS_EVENTS: read_value = status_copy[24:9];
            ADDRESS_APPLIED: read_value = {4'd0, status_copy[36:25]};
            default: read_value = 16'd0;
        endcase
    end

endmodule
