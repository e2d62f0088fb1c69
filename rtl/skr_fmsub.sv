// Solver float multiply-subtract acc - x * y with both truncations of separate operations, three stages.
module skr_fmsub (
    input  logic        clk,
    input  logic [24:0] x,           // factors, cycle t
    input  logic [24:0] y,
    input  logic [24:0] acc,         // accumulator, cycle t + 1
    input  logic        negate,      // cycle t + 1; 0 adds the product (acc 0 gives the plain product)
    output logic [24:0] result       // cycle t + 2, combinational from the stage register
);

    // STAGE 1: PARTIAL PRODUCTS
    // The product exponent, with its zero and saturation cases, is formed here for
    // both values of the product's top bit, beside the multiplier.
    logic        product_sign;
    logic [9:0]  exponent_next;
    logic        operand_zero;
    logic [23:0] low;
    logic [23:0] high;
    logic [1:0]  zero;
    logic [1:0]  saturate;
    logic [1:0][7:0] exponent;

    assign exponent_next = {2'b00, x[23:16]} + {2'b00, y[23:16]} - 10'd128;
    assign operand_zero = (x[15:0] == 16'd0) || (y[15:0] == 16'd0);

    always_ff @(posedge clk) begin
        product_sign <= x[24] ^ y[24];
        low <= x[15:0] * y[7:0];
        high <= x[15:0] * y[15:8];
    end

    for (genvar t = 0; t < 2; t++) begin : g_exponent
        logic [9:0] biased;
        logic       zero_next;
        logic       saturate_next;

        assign biased = exponent_next + 10'(t);
        assign zero_next = operand_zero || biased[9] || (biased == 10'd0);
        assign saturate_next = !zero_next && biased[8];

        always_ff @(posedge clk) begin
            zero[t] <= zero_next;
            saturate[t] <= saturate_next;
            if (zero_next) begin
                exponent[t] <= 8'd0;
            end else if (saturate_next) begin
                exponent[t] <= 8'hFF;
            end else begin
                exponent[t] <= biased[7:0];
            end
        end
    end

    // STAGE 2: PRODUCT AND ALIGNMENT
    // Everything that depends on the exponent is prepared for both values of the
    // product's top bit, which arrives last from the carry-propagate adder. The
    // accumulator is taken as the larger operand on equal exponents, and stage 3
    // corrects the sign if its mantissa was in fact the smaller one.
    logic [31:0] full;
    logic        top;
    logic        sign_b;

    assign full = {8'd0, low} + {high, 8'd0};
    assign top = full[31];
    assign sign_b = product_sign ^ negate;

    logic [1:0][7:0]  product_exponent;
    logic [1:0][15:0] product_mantissa;
    logic [1:0]       acc_big;
    logic [1:0][7:0]  shift;
    logic [1:0][17:0] acc_aligned;
    logic [1:0][17:0] product_aligned;

    for (genvar t = 0; t < 2; t++) begin : g_top
        logic [15:0] mantissa;

        assign mantissa = (t == 1) ? full[31:16] : full[30:15];
        assign product_exponent[t] = exponent[t];

        always_comb begin
            if (zero[t]) begin
                product_mantissa[t] = 16'd0;
            end else if (saturate[t]) begin
                product_mantissa[t] = 16'hFFFF;
            end else begin
                product_mantissa[t] = mantissa;
            end
        end

        assign acc_big[t] = acc[23:16] >= product_exponent[t];
        assign shift[t] = acc_big[t] ? (acc[23:16] - product_exponent[t]) : (product_exponent[t] - acc[23:16]);
        assign acc_aligned[t] = (shift[t] < 8'd18) ? ({acc[15:0], 2'b00} >> shift[t][4:0]) : 18'd0;
        assign product_aligned[t] = (shift[t] < 8'd18) ? ({product_mantissa[t], 2'b00} >> shift[t][4:0]) : 18'd0;
    end

    logic        big_sign;
    logic [7:0]  big_exponent;
    logic [15:0] big_mantissa;
    logic [17:0] aligned;
    logic        subtract;
    logic        big_zero;
    logic        big_maximum;
    logic [7:0]  big_exponent_next;

    assign big_exponent_next = acc_big[top] ? acc[23:16] : product_exponent[top];

    always_ff @(posedge clk) begin
        if (acc_big[top]) begin
            big_sign <= acc[24];
            big_mantissa <= acc[15:0];
            aligned <= product_aligned[top];
            big_zero <= acc[15:0] == 16'd0;
        end else begin
            big_sign <= sign_b;
            big_mantissa <= product_mantissa[top];
            aligned <= acc_aligned[top];
            big_zero <= product_exponent[top] == 8'd0;
        end
        big_exponent <= big_exponent_next;
        big_maximum <= big_exponent_next == 8'hFF;
        subtract <= acc[24] ^ sign_b;
    end

    // STAGE 3: ADD, NORMALIZE, PACK
    // The add and subtract paths each find their own zero and overflow cases, so the
    // packed result does not wait for a test of the normalized mantissa.
    logic [18:0] total;
    logic [18:0] difference;
    logic [17:0] magnitude;
    logic        sign;
    logic [4:0]  leading;
    logic [17:0] normalized;
    logic [9:0]  reduced;
    logic [24:0] sum_word;
    logic [24:0] difference_word;

    assign total = {1'b0, big_mantissa, 2'b00} + {1'b0, aligned};
    assign difference = {1'b0, big_mantissa, 2'b00} - {1'b0, aligned};
    assign magnitude = difference[18] ? (aligned - {big_mantissa, 2'b00}) : difference[17:0];
    assign sign = subtract ? (big_sign ^ difference[18]) : big_sign;

    always_comb begin
        leading = 5'd18;
        for (int i = 0; i < 18; i++) begin
            if (magnitude[i]) begin
                leading = 5'(17 - i);
            end
        end
    end

    assign normalized = magnitude << leading;
    assign reduced = {2'b00, big_exponent} - {5'd0, leading};

    always_comb begin
        if (big_zero) begin
            sum_word = 25'd0;
        end else if (!total[18]) begin
            sum_word = {sign, big_exponent, total[17:2]};
        end else if (big_maximum) begin
            sum_word = {sign, 8'hFF, 16'hFFFF};
        end else begin
            sum_word = {sign, 8'(big_exponent + 8'd1), total[18:3]};
        end
    end

    assign difference_word = (reduced[9] || (reduced == 10'd0) || (leading == 5'd18)) ? 25'd0 : {sign, reduced[7:0], normalized[17:2]};
    assign result = subtract ? difference_word : sum_word;

endmodule
