// Integer moment to solver float with optional diagonal regularization, two register stages.
module skr_int_to_float (
    input  logic        clk,
    input  logic [33:0] value,       // signed
    input  logic [23:0] bias,        // added before conversion (regularization << 8 on the diagonal)
    output logic [24:0] result       // combinational from the stage register
);

    // STAGE 1: SUM AND MAGNITUDE
    // The negated sum is formed beside the sum, as ~value + ~bias + 2, so the
    // sign only selects between two adders instead of starting a second one.
    logic [34:0] total;
    logic [34:0] negated;
    logic [34:0] magnitude_next;

    assign total = {value[33], value} + {11'd0, bias};
    assign negated = ~{value[33], value} + ~{11'd0, bias} + 35'd2;
    assign magnitude_next = total[34] ? negated : total;

    logic        sign;
    logic [34:0] magnitude;

    always_ff @(posedge clk) begin
        sign <= total[34];
        magnitude <= magnitude_next;
    end

    // STAGE 2: NORMALIZE
    logic [5:0]  length;
    logic [34:0] normalized;

    always_comb begin
        length = 6'd0;
        for (int i = 0; i < 35; i++) begin
            if (magnitude[i]) begin
                length = 6'(i + 1);
            end
        end
    end

    assign normalized = magnitude << (6'd35 - length);
    assign result = (length == 6'd0) ? 25'd0 : {sign, 8'(8'd127 + {2'd0, length}), normalized[34:19]};

endmodule
