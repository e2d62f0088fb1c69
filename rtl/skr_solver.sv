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

    localparam int LATENCY = 44;
    localparam int REGISTERS = 48;
    localparam int SOURCES = 7;
    localparam int POSITIONS = 12;

    // SLOT COUNTER
    // Starts arrive at fixed slot cycles (context 1 at 0, context 0 at 24), so the
    // counter is realigned by every start and the schedule needs no other state.
    logic [5:0] slot;
    logic [5:0] slot_next;

    assign slot_next = start ? (start_ctx ? 6'd1 : 6'd25) : (slot + 6'd1);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot <= 6'd0;
        end else begin
            slot <= slot_next;
        end
    end

    // SCHEDULE
    // Operand selects are looked up one cycle ahead and registered, so the read
    // multiplexers do not wait for the table decode.
    logic [1:0][POSITIONS-1:0][33:0] chain_value;
    logic [1:0][POSITIONS-1:0]       chain_diagonal;
    logic [REGISTERS-1:0]            multiply_x_next;
    logic [REGISTERS-1:0]            multiply_y_next;
    logic [2:0][REGISTERS-1:0]       fms_x_next;
    logic [2:0][REGISTERS-1:0]       fms_y_next;
    logic [2:0][REGISTERS-1:0]       fms_acc_next;
    logic [2:0]                      fms_negate_next;
    logic [REGISTERS-1:0]            recip_next;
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
        .write_enable      (write_enable),
        .write_source      (write_source),
        .beta_source       (beta_source),
        .finish            (finish)
    );

    logic [REGISTERS-1:0]            multiply_x_select;
    logic [REGISTERS-1:0]            multiply_y_select;
    logic [2:0][REGISTERS-1:0]       fms_x_select;
    logic [2:0][REGISTERS-1:0]       fms_y_select;
    logic [2:0][REGISTERS-1:0]       fms_acc_select;
    logic [2:0]                      fms_negate;
    logic [REGISTERS-1:0]            recip_select;

    always_ff @(posedge clk) begin
        multiply_x_select <= multiply_x_next;
        multiply_y_select <= multiply_y_next;
        fms_x_select <= fms_x_next;
        fms_y_select <= fms_y_next;
        fms_acc_select <= fms_acc_next;
        fms_negate <= fms_negate_next;
        recip_select <= recip_next;
    end

    // STORAGE
    logic [24:0] store [REGISTERS];
    logic [SOURCES-1:0][24:0] source;

    always_ff @(posedge clk) begin
        for (int r = 0; r < REGISTERS; r++) begin
            if (write_enable[r]) begin
                store[r] <= select_source(write_source[r], source);
            end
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

    function automatic logic [24:0] read_store(input logic [REGISTERS-1:0] choice, input logic [24:0] values [REGISTERS]);
        logic [24:0] picked;
        picked = 25'd0;
        for (int r = 0; r < REGISTERS; r++) begin
            picked = picked | (values[r] & {25{choice[r]}});
        end
        return picked;
    endfunction

    // START SAMPLING
    logic [23:0] bias;

    always_ff @(posedge clk) begin
        if (start) begin
            bias <= {regularization, 8'd0};
        end
    end

    // CONVERSION CHAINS
    // Each chain is loaded at start and shifts one moment a cycle into its converter;
    // position 0 is converted straight from the ports in the start cycle.
    logic [33:0] chain [2][1:POSITIONS-1];
    logic        chain_flag [2][1:POSITIONS-1];

    always_ff @(posedge clk) begin
        for (int c = 0; c < 2; c++) begin
            for (int p = 1; p < POSITIONS; p++) begin
                if (start) begin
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

        assign convert_value[c] = start ? chain_value[c][0] : chain[c][1];
        assign diagonal = start ? chain_diagonal[c][0] : chain_flag[c][1];
        assign convert_bias[c] = diagonal ? (start ? {regularization, 8'd0} : bias) : 24'd0;

        skr_int_to_float convert (
            .clk    (clk),
            .value  (convert_value[c]),
            .bias   (convert_bias[c]),
            .result (source[5 + c])
        );
    end

    // MULTIPLIER
    skr_fmul multiply (
        .clk     (clk),
        .x       (read_store(multiply_x_select, store)),
        .y       (read_store(multiply_y_select, store)),
        .product (source[0])
    );

    // MULTIPLY-SUBTRACT UNITS
    // The accumulator and the negate control are read one cycle after the factors.
    for (genvar f = 0; f < 3; f++) begin : g_fms
        skr_fmsub fms (
            .clk    (clk),
            .x      (read_store(fms_x_select[f], store)),
            .y      (read_store(fms_y_select[f], store)),
            .acc    (read_store(fms_acc_select[f], store)),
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

    assign pivot = read_store(recip_select, store);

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
                beta[b] <= select_source(beta_source[b], source);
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
                if (start && (start_ctx == 1'(c))) begin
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
    for (genvar c = 0; c < 2; c++) begin : g_latency
        logic                started;
        logic                finished;
        logic [LATENCY-1:0]  pending;

        assign started = start && (start_ctx == 1'(c));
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

    assert property (@(posedge clk) LATENCY <= 48);

endmodule
