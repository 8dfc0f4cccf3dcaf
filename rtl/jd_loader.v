// Input loader for the channel-estimation link.
module jd_loader (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        ce_valid,
    input  wire        ce_first,
    input  wire [47:0] ce_data,
    output reg         ce_ready,
    output reg         mf_write,
    output wire [8:0]  mf_address,
    output wire [31:0] mf0_write_data,
    output wire [31:0] mf1_write_data,
    output reg         inv_write,
    output wire [8:0]  inv_address,
    output wire [31:0] inv_write_data,
    output reg  [4:0]  slot_codes,
    output reg  [7:0]  slot_tag,
    output reg  [15:0] slot_sigma2,
    output reg         slot_start,
    output reg         snapshot_request,
    output reg         short_event,
    output reg         invalid_event,
    output reg         surplus_event,
    input  wire        busy,
    input  wire        config_current,
    input  wire        config_enable
);

    localparam IDLE = 3'd0;             // discard until ce_first
    localparam LOAD = 3'd1;
    localparam WAIT = 3'd2;             // all words in, snapshot outstanding
    localparam COMPUTE = 3'd3;
    localparam TAIL = 3'd4;             // discard and count surplus words

    localparam SECTION_R0 = 2'd0;
    localparam SECTION_R1 = 2'd1;
    localparam SECTION_MF = 2'd2;

    localparam LAST_BLOCK_ROW = 5'd21;

    reg  [2:0]  state;
    reg  [2:0]  state_next;
    reg  [1:0]  section;
    reg  [4:0]  row;
    reg  [3:0]  column;
    reg  [3:0]  last_code;
    reg  [8:0]  write_address;
    reg  [31:0] write_data_low;
    reg  [31:0] write_data_high;

    // ACCEPTED WORD
    wire accept = ce_valid & ce_ready;
    wire header = accept & ce_first;
    wire data_word = accept & ~ce_first;

    wire [4:0]  header_codes = ce_data[4:0];
    wire [15:0] header_sigma2 = ce_data[31:16];
    wire        header_valid = (header_codes != 5'd0) & ~(header_codes[4] & (header_codes[3:0] != 4'd0));
    wire        sigma2_high = header_sigma2[15];
    wire        sigma2_low = (header_sigma2[14:5] == 10'd0);

    wire last_column = (column == last_code);
    wire last_row = (row[3:0] == last_code);
    wire last_word = (section == SECTION_MF) & (row == LAST_BLOCK_ROW) & last_column;
    wire loading = (state == LOAD);

    // Matched-filter samples are 12 bits at 2^-11, stored as 16 bits at 2^-12.
    wire [11:0] field0_real = ce_data[11:0];
    wire [11:0] field0_imaginary = ce_data[23:12];
    wire [11:0] field1_real = ce_data[35:24];
    wire [11:0] field1_imaginary = ce_data[47:36];
    wire [31:0] field0_word = {{3{field0_imaginary[11]}}, field0_imaginary, 1'b0, {3{field0_real[11]}}, field0_real, 1'b0};
    wire [31:0] field1_word = {{3{field1_imaginary[11]}}, field1_imaginary, 1'b0, {3{field1_real[11]}}, field1_real, 1'b0};

    // STATE
    always @(*) begin
        state_next = state;
        case (state)
            IDLE: begin
                if (header) begin
                    state_next = header_valid ? LOAD : IDLE;
                end
            end
            LOAD: begin
                if (header) begin
                    state_next = header_valid ? LOAD : IDLE;
                end else if (data_word & last_word) begin
                    state_next = WAIT;
                end
            end
            WAIT: begin
                if (config_current) begin
                    state_next = config_enable ? COMPUTE : IDLE;
                end
            end
            COMPUTE: begin
                if (~busy & ~slot_start) begin
                    state_next = TAIL;
                end
            end
            TAIL: begin
                if (header) begin
                    state_next = header_valid ? LOAD : IDLE;
                end else if (data_word) begin
                    state_next = IDLE;
                end
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            ce_ready <= 1'b0;
        end else begin
            state <= state_next;
            ce_ready <= (state_next == IDLE) | (state_next == LOAD) | (state_next == TAIL);
        end
    end

    // STROBES AND EVENTS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mf_write <= 1'b0;
            inv_write <= 1'b0;
            slot_start <= 1'b0;
            snapshot_request <= 1'b0;
            short_event <= 1'b0;
            invalid_event <= 1'b0;
            surplus_event <= 1'b0;
        end else begin
            mf_write <= data_word & loading & (section == SECTION_MF);
            inv_write <= data_word & loading & (section != SECTION_MF);
            slot_start <= (state == WAIT) & config_current & config_enable;
            snapshot_request <= header & header_valid;
            short_event <= header & loading;
            invalid_event <= header & ~header_valid;
            surplus_event <= data_word & (state == TAIL);
        end
    end

    // DATA CLOCK
    // Everything below changes only on an accepted word, so it runs on a gated clock.
    wire data_clk;

    jd_clock_gate u_data_clock_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (test_enable),
        .gated_clk   (data_clk)
    );

    // SLOT HEADER
    always @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_codes <= 5'd0;
            slot_tag <= 8'd0;
            slot_sigma2 <= 16'd0;
            last_code <= 4'd0;
        end else if (ce_first & header_valid) begin
            slot_codes <= header_codes;
            slot_tag <= ce_data[15:8];
            last_code <= header_codes[3:0] - 4'd1;
            if (sigma2_high) begin
                slot_sigma2 <= 16'd32767;
            end else if (sigma2_low) begin
                slot_sigma2 <= 16'd32;
            end else begin
                slot_sigma2 <= header_sigma2;
            end
        end
    end

    // WORD POSITION
    always @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            section <= SECTION_R0;
            row <= 5'd0;
            column <= 4'd0;
        end else if (ce_first) begin
            section <= SECTION_R0;
            row <= 5'd0;
            column <= 4'd0;
        end else if (loading) begin
            case (section)
                SECTION_R0: begin
                    if (last_column & last_row) begin
                        section <= SECTION_R1;
                        row <= 5'd0;
                        column <= 4'd0;
                    end else if (last_column) begin
                        row <= row + 5'd1;
                        column <= row[3:0] + 4'd1;
                    end else begin
                        column <= column + 4'd1;
                    end
                end
                SECTION_R1: begin
                    if (last_column & last_row) begin
                        section <= SECTION_MF;
                        row <= 5'd0;
                        column <= 4'd0;
                    end else if (last_column) begin
                        row <= row + 5'd1;
                        column <= 4'd0;
                    end else begin
                        column <= column + 4'd1;
                    end
                end
                default: begin
                    if (last_column) begin
                        row <= row + 5'd1;
                        column <= 4'd0;
                    end else begin
                        column <= column + 4'd1;
                    end
                end
            endcase
        end
    end

    // WRITE WORD
    always @(posedge data_clk) begin
        if (section == SECTION_MF) begin
            write_address <= {row, column};
            write_data_low <= field0_word;
        end else begin
            write_address <= {section[0], row[3:0], column};
            write_data_low <= ce_data[31:0];
        end
        write_data_high <= field1_word;
    end

    assign mf_address = write_address;
    assign mf0_write_data = write_data_low;
    assign mf1_write_data = write_data_high;
    assign inv_address = write_address;
    assign inv_write_data = write_data_low;

endmodule
