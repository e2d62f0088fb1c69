// Solver float multiplier, truncating, two register stages to the product.
module skr_fmul (
    input  logic        clk,
    input  logic [24:0] x,
    input  logic [24:0] y,
    output logic [24:0] product      // combinational from the stage register
);

    // STAGE 1: PARTIAL PRODUCTS
    logic        sign_next;
    logic        zero_next;
    logic [9:0]  exponent_next;
    logic [23:0] low_next;
    logic [23:0] high_next;

    assign sign_next = x[24] ^ y[24];
    assign zero_next = (x[15:0] == 16'd0) || (y[15:0] == 16'd0);
    assign exponent_next = {2'b00, x[23:16]} + {2'b00, y[23:16]} - 10'd128;
    assign low_next = x[15:0] * y[7:0];
    assign high_next = x[15:0] * y[15:8];

    logic        sign;
    logic        zero;
    logic [9:0]  exponent;
    logic [23:0] low;
    logic [23:0] high;

    always_ff @(posedge clk) begin
        sign <= sign_next;
        zero <= zero_next;
        exponent <= exponent_next;
        low <= low_next;
        high <= high_next;
    end

    // STAGE 2: SUM, NORMALIZE, PACK
    logic [31:0] full;
    logic [15:0] mantissa;
    logic [9:0]  biased;

    assign full = {8'd0, low} + {high, 8'd0};
    assign mantissa = full[31] ? full[31:16] : full[30:15];
    assign biased = exponent + {9'd0, full[31]};

    always_comb begin
        if (zero || biased[9] || (biased == 10'd0)) begin
            product = 25'd0;
        end else if (biased[8]) begin
            product = {sign, 8'hFF, 16'hFFFF};
        end else begin
            product = {sign, biased[7:0], mantissa};
        end
    end

endmodule
