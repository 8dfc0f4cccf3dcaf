// Reset synchroniser with asynchronous assertion and a test bypass.
module jd_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst_n_out
);

    reg first_stage;
    reg second_stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_stage <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // In test mode the pin drives every reset directly, so scan can control it.
    assign rst_n_out = test_mode ? rst_n : second_stage;

endmodule
