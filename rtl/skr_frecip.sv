// Solver float reciprocal from a 64-entry seed and one Newton step, two register stages.
module skr_frecip (
    input  logic        clk,
    input  logic [24:0] x,           // positive, non-zero
    output logic [24:0] reciprocal   // combinational from the stage register
);

    // SEED TABLE
    // The first product mantissa * seed is split at bit 9: the table also holds
    // 2^31 + 2^15 - 1 - (2^15 + index * 2^9) * seed, so stage 1 needs only a 9x16
    // product and yields d = 2^16 - estimate directly (|d| < 512).
    function automatic logic [15:0] seed_of(input int index);
        seed_of = 16'((((1 << 24) / (129 + 2 * index)) + 1) / 2);
    endfunction

    function automatic logic [25:0] offset_of(input int index);
        longint base;
        base = (64'd1 << 31) + (64'd1 << 15) - 64'd1 - ((64'd1 << 15) + 64'(index) * 64'd512) * 64'(seed_of(index));
        offset_of = base[25:0];
    endfunction

    logic [15:0] seed_table [64];
    logic [25:0] offset_table [64];

    always_comb begin
        for (int i = 0; i < 64; i++) begin
            seed_table[i] = seed_of(i);
            offset_table[i] = offset_of(i);
        end
    end

    // STAGE 1: ESTIMATE
    logic [15:0] seed_next;
    logic [25:0] offset;
    logic [25:0] delta;

    assign seed_next = seed_table[x[14:9]];
    assign offset = offset_table[x[14:9]];
    assign delta = offset - ({17'd0, x[8:0]} * {10'd0, seed_next});

    logic [15:0] seed;
    logic [10:0] correction;
    logic [7:0]  exponent;

    always_ff @(posedge clk) begin
        seed <= seed_next;
        correction <= delta[25:15];
        exponent <= 8'd255 - x[23:16];
    end

    // STAGE 2: NEWTON STEP
    logic signed [27:0] scaled;
    logic [31:0] refined;

    assign scaled = $signed({1'b0, seed}) * $signed(correction);
    assign refined = {seed, 16'd0} + 32'($signed(scaled));
    assign reciprocal = (exponent == 8'd0) ? 25'd0 : {1'b0, exponent, refined[31:16]};

endmodule
