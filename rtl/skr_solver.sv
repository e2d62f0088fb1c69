// Two-context split solver of the weighted normal equations on a static 64-cycle schedule.
module skr_solver (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         start,
    input  logic         start_ctx,
    input  logic [509:0] moments,         // 15 x 34-bit signed
    input  logic [167:0] rhs,             // 6 x 28-bit signed
    input  logic [15:0]  regularization,
    output logic         done,
    output logic         done_ctx,
    output logic [24:0]  beta0,
    output logic [24:0]  beta_x,
    output logic [24:0]  beta_y
);

    localparam int LATENCY = 44;
    localparam int OFFSET = 24;
    localparam int POSITIONS = 8;
    localparam int MANTISSA = 17;
    localparam int WORD = MANTISSA + 9;
    localparam int CHAINS = 3;
    localparam int PRODUCTS = 3;
    localparam int SOURCES = PRODUCTS + 1 + CHAINS;

    // START AND POSITIONS
    // The lane raises start one cycle before the moments are sampled. Converter c
    // takes its moment of position p in the p-th cycle after the sampling cycle,
    // straight from the accumulators of the moments unit, which still hold it
    // (the schedule generator checks this). Every converter has its own one-hot
    // position register, because a single start net to all select loads was
    // buffered into a chain of over a nanosecond. A start restarts the positions.
    logic [CHAINS-1:0][POSITIONS-1:0] position;
    logic                             sampling;
    logic                             load_ctx;

    for (genvar c = 0; c < CHAINS; c++) begin : g_position
        (* keep *) always_ff @(posedge clk) begin
            if (!rst_n) begin
                position[c] <= '0;
            end else begin
                position[c] <= {position[c][POSITIONS-2:0] & {(POSITIONS - 1){!start}}, start};
            end
        end
    end

    assign sampling = position[0][0];

    always_ff @(posedge clk) begin
        load_ctx <= start_ctx;
    end

    // SLOT COUNTER
    // Starts arrive at fixed slot cycles, so the counter is realigned by every
    // start and the schedule needs no other state. The sampling cycle of context 1
    // (constant solve) is local slot 0, that of context 0 (slope solve) local slot OFFSET.
    logic [5:0] slot;
    logic [5:0] slot_next;

    assign slot_next = start ? (start_ctx ? 6'd0 : 6'(OFFSET)) : (slot + 6'd1);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot <= 6'd0;
        end else begin
            slot <= slot_next;
        end
    end

    // SCHEDULE, STORE AND OPERAND FETCH
    // Values carry MANTISSA bits inside the solver and leave it as 25-bit
    // solver floats.
    logic [SOURCES-1:0][WORD-1:0]            result;
    logic [SOURCES-1:0]                      floored;
    logic [CHAINS-1:0][POSITIONS-1:0][33:0]  chain_value;
    logic [CHAINS-1:0][POSITIONS-1:0]        chain_diagonal;
    logic [CHAINS-1:0][POSITIONS-1:0]        chain_floor;
    logic [PRODUCTS-1:0][3:0][WORD-1:0]      product_operand;
    logic [PRODUCTS-1:0]                     product_scaled;
    logic [PRODUCTS-1:0]                     product_floor;
    logic [WORD-1:0]                         recip_operand;
    logic [WORD-1:0]                         recip_limit;
    logic                                    recip_det;
    logic [1:0]                              finish;

    skr_solver_schedule schedule (
        .clk             (clk),
        .slot_next       (slot_next),
        .moments         (moments),
        .rhs             (rhs),
        .result          (result),
        .floored         (floored),
        .chain_value     (chain_value),
        .chain_diagonal  (chain_diagonal),
        .chain_floor     (chain_floor),
        .product_operand (product_operand),
        .product_scaled  (product_scaled),
        .product_floor   (product_floor),
        .recip_operand   (recip_operand),
        .recip_limit     (recip_limit),
        .recip_det       (recip_det),
        .beta0           (beta0),
        .beta_x          (beta_x),
        .beta_y          (beta_y),
        .finish          (finish)
    );

    // REGULARIZATION
    // A frame setting, static while any solve runs, so the converters take it
    // from a local register and not from the settings wires in the sampling cycle.
    logic [23:0] bias;

    always_ff @(posedge clk) begin
        bias <= {regularization, 8'd0};
    end

    // CONVERTERS
    // Positions without a conversion, and every cycle after the last position,
    // give the converter zero with both flags low.
    for (genvar c = 0; c < CHAINS; c++) begin : g_convert
        logic [33:0] value;
        logic        diagonal;
        logic        floor;

        always_comb begin
            value = '0;
            diagonal = 1'b0;
            floor = 1'b0;
            for (int p = 0; p < POSITIONS; p++) begin
                value |= chain_value[c][p] & {34{position[c][p]}};
                diagonal |= chain_diagonal[c][p] & position[c][p];
                floor |= chain_floor[c][p] & position[c][p];
            end
        end

        skr_int_to_float #(.WIDTH(MANTISSA)) convert (
            .clk     (clk),
            .value   (value),
            .bias    (diagonal ? bias : 24'd0),
            .floor   (floor),
            .floored (floored[PRODUCTS + 1 + c]),
            .result  (result[PRODUCTS + 1 + c])
        );
    end

`ifndef SYNTHESIS
    // HOLD CHECK
    // A moment read at a later position must still be what the ports held in
    // the sampling cycle, or the accumulator changed under the conversion.
    for (genvar c = 0; c < CHAINS; c++) begin : g_hold
        logic [POSITIONS-1:0][33:0] sampled;

        always_ff @(posedge clk) begin
            if (position[c][0]) begin
                sampled <= chain_value[c];
            end
        end

        for (genvar p = 1; p < POSITIONS; p++) begin : g_position
            assert property (@(posedge clk) disable iff (!rst_n) !position[c][p] || chain_value[c][p] == sampled[p])
                else $error("HOLD converter %0d position %0d: moment %09h, sampled %09h", c, p,
                            chain_value[c][p], sampled[p]);
        end
    end
`endif

    // TWO-PRODUCT UNITS
    // The schedule only subtracts, so the sum mode is tied off.
    for (genvar u = 0; u < PRODUCTS; u++) begin : g_product
        skr_ftp #(.WIDTH(MANTISSA)) product (
            .clk     (clk),
            .a       (product_operand[u][0]),
            .b       (product_operand[u][1]),
            .c       (product_operand[u][2]),
            .d       (product_operand[u][3]),
            .scaled  (product_scaled[u]),
            .negate  (1'b1),
            .floor   (product_floor[u]),
            .floored (floored[u]),
            .result  (result[u])
        );
    end

    // RECIPROCAL
    skr_frecip #(.WIDTH(MANTISSA)) recip (
        .clk        (clk),
        .x          (recip_operand),
        .limit      (recip_limit),
        .det        (recip_det),
        .floored    (floored[PRODUCTS]),
        .reciprocal (result[PRODUCTS])
    );

    // DONE
    // A context only reports done after a real start, so idle slots stay silent.
    logic [1:0] active;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active <= 2'b00;
            done <= 1'b0;
            done_ctx <= 1'b0;
        end else begin
            for (int c = 0; c < 2; c++) begin
                if (sampling && (load_ctx == 1'(c))) begin
                    active[c] <= 1'b1;
                end else if (finish[c]) begin
                    active[c] <= 1'b0;
                end
            end
            done <= |(finish & active);
            done_ctx <= finish[1] & active[1];
        end
    end

    // LATENCY CHECK
    // Done follows the sampling cycle by LATENCY cycles, the start pulse by one more.
    for (genvar c = 0; c < 2; c++) begin : g_latency
        logic                started;
        logic                finished;
        logic [LATENCY-1:0]  pending;

        assign started = sampling && (load_ctx == 1'(c));
        assign finished = done && (done_ctx == 1'(c));

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                pending <= '0;
            end else begin
                pending <= {pending[LATENCY-2:0], started};
            end
        end

        assert property (@(posedge clk) disable iff (!rst_n) pending[LATENCY-1] == finished);
    end

    assert property (@(posedge clk) LATENCY + 1 <= 48);

endmodule
