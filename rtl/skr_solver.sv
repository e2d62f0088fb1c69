// Two-context LDL' solver of the weighted normal equations on a static 64-cycle schedule.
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

    localparam int LATENCY = 45;
    localparam int REGISTERS = 48;
    localparam int SOURCES = 7;
    localparam int POSITIONS = 12;
    localparam int READS = REGISTERS + SOURCES;

    // START
    // The lane raises start one cycle before the moments are sampled. Registered
    // copies of it do the sampling, because a single start net to the 800 chain
    // and converter loads was buffered into a chain of over a nanosecond.
    localparam int LOADS = 2 * (POSITIONS - 1) + 2;

    logic [LOADS-1:0] load;
    logic             load_ctx;

    for (genvar k = 0; k < LOADS; k++) begin : g_load
        (* keep *) always_ff @(posedge clk) begin
            if (!rst_n) begin
                load[k] <= 1'b0;
            end else begin
                load[k] <= start;
            end
        end
    end

    always_ff @(posedge clk) begin
        load_ctx <= start_ctx;
    end

    // SLOT COUNTER
    // Starts arrive at fixed slot cycles, so the counter is realigned by every
    // start and the schedule needs no other state. The sampling cycle of context 1
    // is local slot 0, that of context 0 local slot 24.
    logic [5:0] slot;
    logic [5:0] slot_next;

    assign slot_next = start ? (start_ctx ? 6'd0 : 6'd24) : (slot + 6'd1);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot <= 6'd0;
        end else begin
            slot <= slot_next;
        end
    end

    // SCHEDULE
    // Selects are looked up one cycle ahead and registered, so the read
    // multiplexers do not wait for the table decode.
    logic [1:0][POSITIONS-1:0][33:0] chain_value;
    logic [1:0][POSITIONS-1:0]       chain_diagonal;
    logic [READS-1:0]                multiply_x_next;
    logic [READS-1:0]                multiply_y_next;
    logic [2:0][READS-1:0]           fms_x_next;
    logic [2:0][READS-1:0]           fms_y_next;
    logic [2:0][READS-1:0]           fms_acc_next;
    logic [2:0]                      fms_negate_next;
    logic [READS-1:0]                recip_next;
    logic [SOURCES-1:0]              multiply_x_direct_next;
    logic [SOURCES-1:0]              multiply_y_direct_next;
    logic [2:0][SOURCES-1:0]         fms_x_direct_next;
    logic [2:0][SOURCES-1:0]         fms_y_direct_next;
    logic [2:0][SOURCES-1:0]         fms_acc_direct_next;
    logic [SOURCES-1:0]              recip_direct_next;
    logic [REGISTERS-1:0]            write_enable;
    logic [REGISTERS-1:0][SOURCES-1:0] write_source;
    logic [2:0][SOURCES-1:0]         beta_source;
    logic [1:0]                      finish;

    skr_solver_schedule lookahead (
        .slot              (slot_next),
        .moments           (moments),
        .rhs               (rhs),
        .chain_value       (),
        .chain_diagonal    (),
        .multiply_x_select (multiply_x_next),
        .multiply_y_select (multiply_y_next),
        .fms_x_select      (fms_x_next),
        .fms_y_select      (fms_y_next),
        .fms_acc_select    (fms_acc_next),
        .fms_negate        (fms_negate_next),
        .recip_select      (recip_next),
        .multiply_x_direct (multiply_x_direct_next),
        .multiply_y_direct (multiply_y_direct_next),
        .fms_x_direct      (fms_x_direct_next),
        .fms_y_direct      (fms_y_direct_next),
        .fms_acc_direct    (fms_acc_direct_next),
        .recip_direct      (recip_direct_next),
        .write_enable      (),
        .write_source      (),
        .beta_source       (),
        .finish            ()
    );

    skr_solver_schedule schedule (
        .slot              (slot),
        .moments           (moments),
        .rhs               (rhs),
        .chain_value       (chain_value),
        .chain_diagonal    (chain_diagonal),
        .multiply_x_select (),
        .multiply_y_select (),
        .fms_x_select      (),
        .fms_y_select      (),
        .fms_acc_select    (),
        .fms_negate        (),
        .recip_select      (),
        .multiply_x_direct (),
        .multiply_y_direct (),
        .fms_x_direct      (),
        .fms_y_direct      (),
        .fms_acc_direct    (),
        .recip_direct      (),
        .write_enable      (write_enable),
        .write_source      (write_source),
        .beta_source       (beta_source),
        .finish            (finish)
    );

    logic [READS-1:0]                multiply_x_select;
    logic [READS-1:0]                multiply_y_select;
    logic [2:0][READS-1:0]           fms_x_select;
    logic [2:0][READS-1:0]           fms_y_select;
    logic [2:0][READS-1:0]           fms_acc_select;
    logic [2:0]                      fms_negate;
    logic [READS-1:0]                recip_select;
    logic [SOURCES-1:0]              multiply_x_direct;
    logic [SOURCES-1:0]              multiply_y_direct;
    logic [2:0][SOURCES-1:0]         fms_x_direct;
    logic [2:0][SOURCES-1:0]         fms_y_direct;
    logic [2:0][SOURCES-1:0]         fms_acc_direct;
    logic [SOURCES-1:0]              recip_direct;

    always_ff @(posedge clk) begin
        multiply_x_select <= multiply_x_next;
        multiply_y_select <= multiply_y_next;
        fms_x_select <= fms_x_next;
        fms_y_select <= fms_y_next;
        fms_acc_select <= fms_acc_next;
        fms_negate <= fms_negate_next;
        recip_select <= recip_next;
        multiply_x_direct <= multiply_x_direct_next;
        multiply_y_direct <= multiply_y_direct_next;
        fms_x_direct <= fms_x_direct_next;
        fms_y_direct <= fms_y_direct_next;
        fms_acc_direct <= fms_acc_direct_next;
        recip_direct <= recip_direct_next;
    end

    // STORAGE
    // Unit results are registered. A value is read from its unit's result
    // register in the cycle it appears and from the store after that, so no
    // unit output has to reach the store in the cycle it is formed.
    logic [24:0] store [REGISTERS];
    logic [SOURCES-1:0][24:0] source;
    logic [SOURCES-1:0][24:0] result;
    logic [24:0] readable [READS];

    always_ff @(posedge clk) begin
        result <= source;
    end

    always_ff @(posedge clk) begin
        for (int r = 0; r < REGISTERS; r++) begin
            if (write_enable[r]) begin
                store[r] <= select_source(write_source[r], result);
            end
        end
    end

    always_comb begin
        for (int r = 0; r < REGISTERS; r++) begin
            readable[r] = store[r];
        end
        for (int s = 0; s < SOURCES; s++) begin
            readable[REGISTERS + s] = result[s];
        end
    end

    function automatic logic [24:0] select_source(input logic [SOURCES-1:0] choice, input logic [SOURCES-1:0][24:0] values);
        logic [24:0] picked;
        picked = 25'd0;
        for (int s = 0; s < SOURCES; s++) begin
            picked = picked | (values[s] & {25{choice[s]}});
        end
        return picked;
    endfunction

    function automatic logic [24:0] read_store(input logic [READS-1:0] choice, input logic [24:0] values [READS]);
        logic [24:0] picked;
        picked = 25'd0;
        for (int r = 0; r < READS; r++) begin
            picked = picked | (values[r] & {25{choice[r]}});
        end
        return picked;
    endfunction

    // REGULARIZATION
    // A frame setting, static while any solve runs, so the converters take it
    // from a local register and not from the settings wires in the sampling cycle.
    logic [23:0] bias;

    always_ff @(posedge clk) begin
        bias <= {regularization, 8'd0};
    end

    // CONVERSION CHAINS
    // Each chain is loaded in the sampling cycle and shifts one moment a cycle into
    // its converter. Position 0 is converted straight from the ports in that cycle.
    logic [33:0] chain [2][1:POSITIONS-1];
    logic        chain_flag [2][1:POSITIONS-1];

    always_ff @(posedge clk) begin
        for (int c = 0; c < 2; c++) begin
            for (int p = 1; p < POSITIONS; p++) begin
                if (load[c * (POSITIONS - 1) + p - 1]) begin
                    chain[c][p] <= chain_value[c][p];
                    chain_flag[c][p] <= chain_diagonal[c][p];
                end else if (p == POSITIONS - 1) begin
                    chain[c][p] <= 34'd0;
                    chain_flag[c][p] <= 1'b0;
                end else begin
                    chain[c][p] <= chain[c][p+1];
                    chain_flag[c][p] <= chain_flag[c][p+1];
                end
            end
        end
    end

    logic [1:0][33:0] convert_value;
    logic [1:0][23:0] convert_bias;

    for (genvar c = 0; c < 2; c++) begin : g_convert
        logic diagonal;
        logic first;

        assign first = load[2 * (POSITIONS - 1) + c];
        assign convert_value[c] = first ? chain_value[c][0] : chain[c][1];
        assign diagonal = first ? chain_diagonal[c][0] : chain_flag[c][1];
        assign convert_bias[c] = diagonal ? bias : 24'd0;

        skr_int_to_float convert (
            .clk    (clk),
            .value  (convert_value[c]),
            .bias   (convert_bias[c]),
            .result (source[5 + c])
        );
    end

    // OPERANDS
    // Each operand is fetched from the store or a result register into its
    // operand register one cycle before use. A value formed in the cycle before
    // its use comes straight from its result register instead.
    function automatic logic [24:0] operand(input logic [SOURCES-1:0] direct, input logic [24:0] fetched,
                                            input logic [SOURCES-1:0][24:0] values);
        return (direct == '0) ? fetched : select_source(direct, values);
    endfunction

    logic [24:0]       multiply_x_fetched;
    logic [24:0]       multiply_y_fetched;
    logic [2:0][24:0]  fms_x_fetched;
    logic [2:0][24:0]  fms_y_fetched;
    logic [2:0][24:0]  fms_acc_fetched;
    logic [24:0]       recip_fetched;

    always_ff @(posedge clk) begin
        multiply_x_fetched <= read_store(multiply_x_select, readable);
        multiply_y_fetched <= read_store(multiply_y_select, readable);
        for (int f = 0; f < 3; f++) begin
            fms_x_fetched[f] <= read_store(fms_x_select[f], readable);
            fms_y_fetched[f] <= read_store(fms_y_select[f], readable);
            fms_acc_fetched[f] <= read_store(fms_acc_select[f], readable);
        end
        recip_fetched <= read_store(recip_select, readable);
    end

    // MULTIPLIER
    skr_fmul multiply (
        .clk     (clk),
        .x       (operand(multiply_x_direct, multiply_x_fetched, result)),
        .y       (operand(multiply_y_direct, multiply_y_fetched, result)),
        .product (source[0])
    );

    // MULTIPLY-SUBTRACT UNITS
    // The accumulator and the negate control are read one cycle after the factors.
    for (genvar f = 0; f < 3; f++) begin : g_fms
        skr_fmsub fms (
            .clk    (clk),
            .x      (operand(fms_x_direct[f], fms_x_fetched[f], result)),
            .y      (operand(fms_y_direct[f], fms_y_fetched[f], result)),
            .acc    (operand(fms_acc_direct[f], fms_acc_fetched[f], result)),
            .negate (fms_negate[f]),
            .result (source[1 + f])
        );
    end

    // RECIPROCAL WITH PIVOT FLOOR
    // A pivot below the floor (256) takes the floor's reciprocal, a constant.
    localparam logic [24:0] FLOOR = 25'h0888000;
    localparam logic [24:0] FLOOR_RECIPROCAL = 25'h077FFFC;

    logic [24:0] pivot;
    logic [24:0] reciprocal;
    logic        below_floor;

    assign pivot = operand(recip_direct, recip_fetched, result);

    always_ff @(posedge clk) begin
        below_floor <= pivot[24] || (pivot[23:0] < FLOOR[23:0]);
    end

    skr_frecip recip (
        .clk        (clk),
        .x          (pivot),
        .reciprocal (reciprocal)
    );

    assign source[4] = below_floor ? FLOOR_RECIPROCAL : reciprocal;

    // RESULTS
    logic [24:0] beta [3];

    always_ff @(posedge clk) begin
        for (int b = 0; b < 3; b++) begin
            if (beta_source[b] != '0) begin
                beta[b] <= select_source(beta_source[b], result);
            end
        end
    end

    assign beta0 = beta[0];
    assign beta_x = beta[1];
    assign beta_y = beta[2];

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
                if (load[0] && (load_ctx == 1'(c))) begin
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

        assign started = load[0] && (load_ctx == 1'(c));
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
