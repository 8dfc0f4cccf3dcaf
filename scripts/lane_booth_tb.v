// Every signed 16-bit pair of one range of a through the lane's Booth functions.
module lane_booth_tb;
`include "booth_functions.vh"

    reg  [23:0]        digits_of [0:65535];
    reg  signed [15:0] a;
    reg  signed [15:0] b;
    reg  [31:0]        product;
    reg  signed [31:0] expected;
    reg  [63:0]        checked;
    integer            first;
    integer            last;
    integer            a_index;
    integer            b_index;

    initial begin
        if (!$value$plusargs("first=%d", first) || !$value$plusargs("last=%d", last))
            $fatal(1, "booth: no +first or +last");

        // The digits of each b are formed once, before the pairs.
        for (b_index = 0; b_index < 65536; b_index = b_index + 1)
            digits_of[b_index] = booth_digits(b_index[15:0]);

        checked = 64'd0;
        for (a_index = first; a_index <= last; a_index = a_index + 1) begin
            a = a_index[15:0];
            for (b_index = 0; b_index < 65536; b_index = b_index + 1) begin
                b = b_index[15:0];
                product = booth_product(a, digits_of[b_index]);
                expected = a * b;
                if (product !== expected)
                    $fatal(1, "booth: MISMATCH a=%0d b=%0d product=%08h expected=%08h after %0d pairs",
                           a, b, product, expected, checked);
                checked = checked + 64'd1;
            end
        end

        $display("booth: %0d pairs checked, a from %0d to %0d", checked, first, last);
        $finish;
    end

endmodule
