// Refined covariance from the first fit's slopes, and the steering matrix of the second pass.
module skr_lane_refine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        capture,         // first solve done
  input  logic [24:0] beta_x,
  input  logic [24:0] beta_y,
  input  logic        start,           // slot cycle 8
  input  logic [78:0] covariance,      // {G22, G12, G11} of the job, held while refining
  input  logic [15:0] refine_gain,
  input  logic [15:0] steer_floor,
  input  logic [15:0] steer_gain,
  output logic        steer_done,
  output logic [47:0] steer_c          // {c22, c12, c11}
);

  localparam logic signed [28:0] DIAG_MAX = 29'sd67108863;
  localparam logic signed [28:0] CROSS_MIN = -29'sd67108864;

  // GAIN AS SOLVER FLOAT
  logic [24:0] gain_float;
  logic [4:0]  gain_length;
  logic [15:0] gain_mantissa;

  always_comb begin
    gain_length = 5'd0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (refine_gain[bit_index]) begin
        gain_length = 5'(bit_index + 1);
      end
    end
    gain_mantissa = refine_gain << (5'd16 - gain_length);
  end

  always_ff @(posedge clk) begin
    if (gain_length == 5'd0) begin
      gain_float <= 25'd0;
    end else begin
      gain_float <= {1'b0, 8'(8'd127 + 8'(gain_length)), gain_mantissa};
    end
  end

  // SLOPES
  logic [24:0] slope_x;
  logic [24:0] slope_y;

  always_ff @(posedge clk) begin
    if (capture) begin
      slope_x <= beta_x;
      slope_y <= beta_y;
    end
  end

  // SEQUENCE
  // One multiplier serves the six products: bx bx, bx by, by by in steps 0 to 2,
  // then each of them times the gain in steps 3 to 5 from a one-cycle delayed copy.
  logic [3:0] step;
  logic       active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= 4'd0;
    end else if (start) begin
      active <= 1'b1;
      step <= 4'd0;
    end else if (active) begin
      step <= step + 4'd1;
      if (step == 4'd9) begin
        active <= 1'b0;
      end
    end
  end

  // MULTIPLIER OPERANDS
  logic [24:0] product;
  logic [24:0] product_delayed;
  logic [24:0] operand_a;
  logic [24:0] operand_b;

  always_comb begin
    case (step)
      4'd0: begin
        operand_a = slope_x;
        operand_b = slope_x;
      end
      4'd1: begin
        operand_a = slope_x;
        operand_b = slope_y;
      end
      4'd2: begin
        operand_a = slope_y;
        operand_b = slope_y;
      end
      default: begin
        operand_a = product_delayed;
        operand_b = gain_float;
      end
    endcase
  end

  // MULTIPLY STAGE 1
  logic               mul_sign;
  logic               mul_zero;
  logic signed [9:0]  mul_exponent;
  logic [23:0]        mul_low;
  logic [23:0]        mul_high;

  always_ff @(posedge clk) begin
    mul_sign <= operand_a[24] ^ operand_b[24];
    mul_zero <= operand_a[15:0] == 16'd0 || operand_b[15:0] == 16'd0;
    mul_exponent <= signed'(10'(operand_a[23:16])) + signed'(10'(operand_b[23:16])) - 10'sd128;
    mul_low <= operand_a[15:0] * operand_b[7:0];
    mul_high <= operand_a[15:0] * operand_b[15:8];
  end

  // MULTIPLY STAGE 2
  logic [31:0]       mul_full;
  logic signed [9:0] pack_exponent;
  logic [15:0]       pack_mantissa;

  assign mul_full = {mul_high, 8'd0} + 32'(mul_low);

  always_comb begin
    if (mul_full[31]) begin
      pack_exponent = mul_exponent + 10'sd1;
      pack_mantissa = mul_full[31:16];
    end else begin
      pack_exponent = mul_exponent;
      pack_mantissa = mul_full[30:15];
    end
  end

  always_ff @(posedge clk) begin
    if (mul_zero || pack_mantissa == 16'd0 || pack_exponent < 10'sd1) begin
      product <= 25'd0;
    end else if (pack_exponent > 10'sd255) begin
      product <= {mul_sign, 8'd255, 16'hFFFF};
    end else begin
      product <= {mul_sign, pack_exponent[7:0], pack_mantissa};
    end
    product_delayed <= product;
  end

  // TRUNCATE
  // Steps 5, 6 and 7 see the gained products of G11, G12 and G22 in turn, and
  // their truncated terms are added in steps 6, 7 and 8.
  logic               term_sign;
  logic [7:0]         term_exponent;
  logic [15:0]        term_mantissa;
  logic signed [9:0]  right;
  logic [41:0]        shifted;
  logic               saturate;
  logic [25:0]        magnitude;
  logic signed [28:0] delta_next;
  logic signed [28:0] delta;
  logic signed [28:0] current;
  logic signed [28:0] total;
  logic signed [28:0] limited;
  logic               term_cross;
  logic               is_cross;

  assign {term_sign, term_exponent, term_mantissa} = product;
  assign right = 10'sd121 - signed'(10'(term_exponent));
  assign term_cross = step == 4'd6;

  always_comb begin
    shifted = 42'd0;
    saturate = 1'b0;
    if (right <= 10'sd0) begin
      if (right < -10'sd25) begin
        saturate = 1'b1;
      end else begin
        shifted = 42'(term_mantissa) << (-right);
        saturate = shifted[41:26] != 16'd0;
      end
    end else if (right < 10'sd16) begin
      shifted = 42'(term_mantissa >> right);
    end
    magnitude = shifted[25:0];

    if (term_mantissa == 16'd0) begin
      delta_next = 29'sd0;
    end else if (!term_sign) begin
      delta_next = saturate ? DIAG_MAX : signed'(29'(magnitude));
    end else if (!term_cross) begin
      delta_next = 29'sd0;
    end else begin
      delta_next = saturate ? CROSS_MIN : -signed'(29'(magnitude));
    end
  end

  // ADD AND LIMIT
  always_ff @(posedge clk) begin
    delta <= delta_next;
    is_cross <= term_cross;
    case (step)
      4'd5: current <= signed'(29'(covariance[25:0]));
      4'd6: current <= 29'(signed'(covariance[52:26]));
      default: current <= signed'(29'(covariance[78:53]));
    endcase
  end

  always_comb begin
    total = current + delta;
    if (total > DIAG_MAX) begin
      limited = DIAG_MAX;
    end else if (is_cross && total < CROSS_MIN) begin
      limited = CROSS_MIN;
    end else begin
      limited = total;
    end
  end

  logic [25:0] refined_11;
  logic [26:0] refined_12;
  logic [25:0] refined_22;

  always_ff @(posedge clk) begin
    if (active && step == 4'd6) begin
      refined_11 <= limited[25:0];
    end
    if (active && step == 4'd7) begin
      refined_12 <= limited[26:0];
    end
    if (active && step == 4'd8) begin
      refined_22 <= limited[25:0];
    end
  end

  // STEERING MATRIX
  logic        steer_start;
  logic [15:0] c11;
  logic [15:0] c12;
  logic [15:0] c22;

  assign steer_start = active && step == 4'd9;

  skr_steer u_steer (
    .clk   (clk),
    .rst_n (rst_n),
    .start (steer_start),
    .g11   (refined_11),
    .g12   (refined_12),
    .g22   (refined_22),
    .floor (steer_floor),
    .gain  (steer_gain),
    .done  (steer_done),
    .c11   (c11),
    .c12   (c12),
    .c22   (c22)
  );

  assign steer_c = {c22, c12, c11};

endmodule
