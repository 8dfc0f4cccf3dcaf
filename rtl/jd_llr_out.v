// LLR buffer reader and output link.
module jd_llr_out (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        slot_done,
    input  wire [4:0]  slot_codes,
    output reg         llr_free,
    output reg         llr0_read,
    output reg         llr1_read,
    output reg  [8:0]  read_address,
    input  wire [31:0] llr0_read_data,
    input  wire [31:0] llr1_read_data,
    output wire        llr_valid,
    output wire [31:0] llr_data,
    input  wire        llr_ready
);

    localparam LAST_BLOCK_ROW = 5'd21;
    localparam DEPTH = 4;               // covers the read address, macro and capture stages

    // READ ORDER
    reg        reading;
    reg        field;
    reg  [4:0] row;
    reg  [3:0] code;
    reg  [3:0] last_code;
    reg  [2:0] pending;                 // words read and not yet taken by the link

    wire consume = llr_valid & llr_ready;
    wire room = (pending != 3'd4) | consume;
    wire issue = reading & room;
    wire last_code_reached = (code == last_code);
    wire last_row_reached = (row == LAST_BLOCK_ROW);
    wire first_read = ~field & (row == 5'd0) & (code == 4'd0);
    wire last_read = field & last_row_reached & last_code_reached;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            llr_free <= 1'b1;
            reading <= 1'b0;
            field <= 1'b0;
            row <= 5'd0;
            code <= 4'd0;
            last_code <= 4'd0;
        end else if (slot_done & llr_free) begin
            llr_free <= 1'b0;
            reading <= 1'b1;
            field <= 1'b0;
            row <= 5'd0;
            code <= 4'd0;
            last_code <= slot_codes[3:0] - 4'd1;
        end else if (issue) begin
            if (last_read) begin
                reading <= 1'b0;
            end
            if (~last_code_reached) begin
                code <= code + 4'd1;
            end else if (~last_row_reached) begin
                code <= 4'd0;
                row <= row + 5'd1;
            end else begin
                code <= 4'd0;
                row <= 5'd0;
                field <= 1'b1;
            end
        end else if (~reading & (pending == 3'd0)) begin
            llr_free <= 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 3'd0;
        end else if (issue & ~consume) begin
            pending <= pending + 3'd1;
        end else if (~issue & consume) begin
            pending <= pending - 3'd1;
        end
    end

    // READ PORT
    reg read_first;
    reg read_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            llr0_read <= 1'b0;
            llr1_read <= 1'b0;
            read_address <= 9'd0;
            read_first <= 1'b0;
            read_last <= 1'b0;
        end else begin
            llr0_read <= issue & ~field;
            llr1_read <= issue & field;
            if (issue) begin
                read_address <= {row, code};
                read_first <= first_read;
                read_last <= last_read;
            end
        end
    end

    // MACRO OUTPUT STAGE
    reg macro_valid;
    reg macro_field;
    reg macro_first;
    reg macro_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            macro_valid <= 1'b0;
            macro_field <= 1'b0;
            macro_first <= 1'b0;
            macro_last <= 1'b0;
        end else begin
            macro_valid <= llr0_read | llr1_read;
            macro_field <= llr1_read;
            macro_first <= read_first;
            macro_last <= read_last;
        end
    end

    // CAPTURE AT THE MACROS
    // These take the macro outputs every cycle with nothing in between, because the read arrives late in the cycle.
    reg [29:0] llr0_capture;
    reg [29:0] llr1_capture;
    reg        capture_valid;
    reg        capture_field;
    reg        capture_first;
    reg        capture_last;

    always @(posedge clk) begin
        llr0_capture <= llr0_read_data[29:0];
        llr1_capture <= llr1_read_data[29:0];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_valid <= 1'b0;
            capture_field <= 1'b0;
            capture_first <= 1'b0;
            capture_last <= 1'b0;
        end else begin
            capture_valid <= macro_valid;
            capture_field <= macro_field;
            capture_first <= macro_first;
            capture_last <= macro_last;
        end
    end

    wire [31:0] capture_word = {capture_last, capture_first, capture_field ? llr1_capture : llr0_capture};

    // OUTPUT QUEUE
    // Entry 0 drives the link. The read side never has more than DEPTH words in flight, so a stall loses nothing.
    reg  [32*DEPTH-1:0] queue_word;
    reg  [DEPTH-1:0]    queue_valid;
    wire [32*DEPTH+31:0] word_above = {32'd0, queue_word};
    wire [DEPTH:0]      valid_above = {1'b0, queue_valid};
    wire [DEPTH-1:0]    shifted_valid = consume ? valid_above[DEPTH:1] : queue_valid;
    wire [DEPTH:0]      valid_below = {shifted_valid, 1'b1};
    wire [DEPTH-1:0]    insert = {DEPTH{capture_valid}} & ~shifted_valid & valid_below[DEPTH-1:0];

    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : queue
            wire [31:0] shifted_word = consume ? word_above[32*entry+32 +: 32] : queue_word[32*entry +: 32];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    queue_word[32*entry +: 32] <= 32'd0;
                end else if (insert[entry]) begin
                    queue_word[32*entry +: 32] <= capture_word;
                end else begin
                    queue_word[32*entry +: 32] <= shifted_word;
                end
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_valid <= {DEPTH{1'b0}};
        end else begin
            queue_valid <= shifted_valid | insert;
        end
    end

    assign llr_valid = queue_valid[0];
    assign llr_data = queue_word[31:0];

endmodule
