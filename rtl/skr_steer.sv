// Steering matrix from the covariance, sequential with one shared multiplier.
module skr_steer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic        [25:0] g11,
  input  logic signed [26:0] g12,
  input  logic        [25:0] g22,
  input  logic        [15:0] floor,
  input  logic        [15:0] gain,
  output logic               done,
  output logic        [15:0] c11,
  output logic signed [15:0] c12,
  output logic        [15:0] c22
);

  localparam int LATENCY = 22;

  typedef enum logic [2:0] {
    IDLE,
    FRONT,
    DECIDE,
    SQRT,
    DEN,
    DIV,
    POST
  } phase_t;

  typedef enum logic [1:0] {
    PASS_NONE,
    PASS_PLAIN,
    PASS_DET,
    PASS_HIGH
  } pass_t;

  // FUNCTIONS

  function automatic logic [4:0] bit_length(input logic [31:0] value);
    logic [4:0] length;
    length = '0;
    for (int i = 0; i < 32; i++) begin
      if (value[i]) begin
        length = 5'(i + 1);
      end
    end
    return length;
  endfunction

  function automatic logic [3:0] root8(input logic [7:0] value);
    logic [3:0] root;
    root = '0;
    for (int i = 1; i < 16; i++) begin
      if (i * i <= int'(value)) begin
        root = 4'(i);
      end
    end
    return root;
  endfunction

  // Quotient digits needed for 2^24 / den when den >= 2^(length - 1).
  function automatic logic [3:0] digits_after_first(input logic [4:0] length);
    return 4'd12 - 4'(length >> 1);
  endfunction

  function automatic logic [16:0] first_partial(input logic [4:0] length);
    return 17'd1 << (length - 5'(length[0]));
  endfunction

  // CONTROL

  phase_t      phase;
  logic  [4:0] count;
  logic  [2:0] sqrt_left;
  logic  [3:0] div_left;
  logic  [2:0] post_step;
  logic        digit_valid;
  logic        digit_delayed_valid;
  logic  [1:0] digit;
  logic  [1:0] digit_delayed;

  // OPERANDS

  logic        [15:0] gain_q;
  logic        [26:0] a_term;       // g11 + floor, then shifted
  logic        [26:0] c_term;       // g22 + floor, then shifted
  logic        [27:0] trace_wide;
  logic        [26:0] b_term;       // g12, then shifted, then magnitude
  logic        [7:0]  b_low;
  logic               b_negative;
  logic        [15:0] trace;        // a + c after the shift
  logic        [4:0]  trace_length;
  logic               tiny;

  // ROOT AND QUOTIENT STATE

  logic        [14:0] root;
  logic        [4:0]  root_length;
  logic        [16:0] remainder;
  logic        [23:0] radicand;
  logic        [16:0] den;
  logic        [18:0] den_triple;
  logic        [16:0] start_partial;
  logic        [19:0] partial_less_trace;    // start_partial - trace
  logic        [19:0] partial_less_double;   // start_partial - 2 trace
  logic        [3:0]  start_digits;
  logic        [16:0] root_triple;           // 3 root + 1 while the root steps run
  logic        [16:0] x11;

  // PRODUCT ACCUMULATORS

  logic        [24:0] p11;
  logic        [7:0]  m12;
  logic signed [41:0] w12;
  logic               w12_saturated;
  logic        [16:0] u22;

  // MULTIPLIER

  logic        [16:0] mul_x;
  logic        [16:0] mul_y;
  pass_t              mul_pass;
  pass_t              s2_pass;
  logic        [22:0] part0;
  logic        [22:0] part1;
  logic        [21:0] part2;
  logic        [42:0] mul_result;
  logic        [42:0] product;

  // START SUMS

  // The floor is a frame setting, static while any start can arrive, so a
  // registered copy stands in for the port and keeps the settings wires and
  // the zero test out of the start sums.
  logic [15:0] floor_min;

  always_ff @(posedge clk) begin
    floor_min <= (floor == 16'd0) ? 16'd1 : floor;
  end

  // NORMALIZING SHIFT

  logic [4:0]  sum_length;
  logic [3:0]  norm_shift;
  logic [12:0] norm_select;     // norm_shift as one-hot
  logic [15:0] a_shifted;
  logic [15:0] c_shifted;

  always_comb begin
    sum_length = bit_length({4'd0, trace_wide});
    norm_shift = (sum_length > 5'd16) ? 4'(sum_length - 5'd16) : 4'd0;
    norm_select[0] = ~|trace_wide[27:16];
    for (int k = 1; k <= 12; k++) begin
      norm_select[k] = trace_wide[15 + k] && ~|(trace_wide >> (16 + k));
    end
    a_shifted = '0;
    c_shifted = '0;
    for (int k = 0; k <= 12; k++) begin
      if (norm_select[k]) begin
        a_shifted = a_shifted | 16'(a_term >> k);
        c_shifted = c_shifted | 16'(c_term >> k);
      end
    end
  end

  // MAGNITUDE AND TINY TRACE ROOT

  logic signed [26:0] b_signed;
  logic        [26:0] b_magnitude;
  logic               b_wide;         // |b| > 32767
  logic               b_small;        // |b| <= 3
  logic        [15:0] b_saturated;
  logic               tiny_next;
  logic        [2:0]  tiny_b;
  logic        [4:0]  tiny_det;
  logic        [2:0]  tiny_root;

  // The limits on |b| are read from b itself, so that they do not wait for the
  // carry of the full negation.
  always_comb begin
    b_signed = signed'(b_term);
    b_magnitude = b_signed[26] ? 27'(-b_signed) : b_term;
    b_wide = b_signed[26] ? !(&b_term[25:15] && |b_term[14:0]) : |b_term[25:15];
    b_small = b_signed[26] ? &b_term[25:2] && |b_term[1:0] : !(|b_term[25:2]);
    b_saturated = b_wide ? 16'h8000 : b_signed[26] ? 16'(-b_term[15:0]) : b_term[15:0];
    tiny_next = (17'(a_term[15:0]) + 17'(c_term[15:0])) < 17'd8;
    tiny_b = !b_small ? 3'd4 : b_signed[26] ? 3'(-b_term[2:0]) : b_term[2:0];
    tiny_det = 5'(a_term[2:0] * c_term[2:0]);
    tiny_root = 3'd0;
    if (tiny_b < 3'd4) begin
      for (int i = 1; i < 4; i++) begin
        if (i * i + int'(tiny_b) * int'(tiny_b) <= int'(tiny_det)) begin
          tiny_root = 3'(i);
        end
      end
    end
  end

  // FIRST ROOT DIGITS

  // The window that holds the leading root digits is picked from nibble flags
  // instead of the bit length and an alignment shift, which were too slow in
  // front of root8. det_reach[j] is set when the determinant has a bit at or
  // above nibble j - 1, and window k (root_bits = 2k) holds nibbles k - 1 and
  // k - 2.
  logic [31:0] det_wide;
  logic [9:1]  det_reach;
  logic [8:1]  trace_reach;
  logic [9:1]  lower_reach;
  logic [8:2]  det_window;
  logic [7:0]  window_byte;
  logic [3:0]  first_root;
  logic [7:0]  first_rem;
  logic [16:0] first_triple;
  logic [23:0] first_radicand;
  logic [2:0]  first_steps;
  logic        skip_sqrt;
  logic [16:0] lower_partial;
  logic [3:0]  lower_digits;

  // the determinant is read from the product register in the cycle after its pass
  always_comb begin
    det_wide = {2'd0, product[30] ? 30'd0 : product[29:0]};
    det_reach[9] = 1'b0;
    for (int j = 1; j <= 8; j++) begin
      det_reach[j] = |(det_wide >> (4 * j - 4));
      trace_reach[j] = |(trace >> (2 * j - 1));
    end
    det_window[2] = !det_reach[3];
    for (int k = 3; k <= 8; k++) begin
      det_window[k] = det_reach[k] && !det_reach[k + 1];
    end

    window_byte = '0;
    first_radicand = '0;
    first_steps = '0;
    for (int k = 2; k <= 8; k++) begin
      if (det_window[k]) begin
        window_byte = window_byte | 8'(det_wide >> (4 * k - 8));
        first_radicand = first_radicand | 24'(det_wide << (32 - 4 * k));
        first_steps = first_steps | 3'(k - 2);
      end
    end
    first_root = root8(window_byte);
    first_rem = window_byte - 8'(first_root * first_root);
    first_triple = 17'(first_root) * 17'd3 + 17'd1;
    skip_sqrt = tiny || !det_reach[1];

    // half the larger of the trace length and det_pairs + 1, as a thermometer
    lower_reach = det_reach | {1'b0, trace_reach};
    lower_partial = '0;
    lower_partial[0] = !lower_reach[1];
    lower_digits = 4'd12;
    for (int j = 1; j <= 8; j++) begin
      lower_partial[2 * j] = lower_reach[j] && !lower_reach[j + 1];
      if (lower_reach[j]) begin
        lower_digits = 4'(12 - j);
      end
    end
  end

  // START LENGTH FROM THE TINY ROOT

  logic [4:0]  tiny_lower;
  logic [16:0] tiny_partial;

  always_comb begin
    tiny_lower = (trace_length > root_length) ? trace_length : root_length + 5'd1;
    tiny_partial = first_partial(tiny_lower);
  end

  // RADIX-4 ROOT STEP

  logic [19:0] sqrt_x;
  logic [20:0] sqrt_try1;
  logic [20:0] sqrt_try2;
  logic [20:0] sqrt_try3;
  logic [1:0]  sqrt_digit;
  logic [19:0] sqrt_rem_next;
  logic [16:0] root_triple_next;

  // 3 (4 root + d) + 1 is 4 root_triple + 3d - 3
  always_comb begin
    case (sqrt_digit)
      2'd0: root_triple_next = {root_triple[14:0] - 15'd1, 2'b01};
      2'd1: root_triple_next = {root_triple[14:0], 2'b00};
      2'd2: root_triple_next = {root_triple[14:0], 2'b11};
      default: root_triple_next = {root_triple[14:0] + 15'd1, 2'b10};
    endcase
  end

  always_comb begin
    sqrt_x = {remainder[15:0], radicand[23:20]};
    sqrt_try1 = {1'b0, sqrt_x} - {3'd0, root, 3'b001};
    sqrt_try2 = {1'b0, sqrt_x} - {2'd0, root, 4'b0100};
    sqrt_try3 = {1'b0, sqrt_x} - {1'b0, root_triple, 3'b001};
    if (!sqrt_try3[20]) begin
      sqrt_digit = 2'd3;
      sqrt_rem_next = sqrt_try3[19:0];
    end else if (!sqrt_try2[20]) begin
      sqrt_digit = 2'd2;
      sqrt_rem_next = sqrt_try2[19:0];
    end else if (!sqrt_try1[20]) begin
      sqrt_digit = 2'd1;
      sqrt_rem_next = sqrt_try1[19:0];
    end else begin
      sqrt_digit = 2'd0;
      sqrt_rem_next = sqrt_x;
    end
  end

  // DENOMINATOR AND FIRST QUOTIENT DIGIT

  logic [19:0] den_try1;
  logic [19:0] den_try2;
  logic [1:0]  den_digit;
  logic [18:0] den_rem;

  always_comb begin
    den_try1 = partial_less_trace - {4'd0, root, 1'b0};
    den_try2 = partial_less_double - {3'd0, root, 2'b00};
    if (!den_try2[19]) begin
      den_digit = 2'd2;
      den_rem = den_try2[18:0];
    end else if (!den_try1[19]) begin
      den_digit = 2'd1;
      den_rem = den_try1[18:0];
    end else begin
      den_digit = 2'd0;
      den_rem = 19'(start_partial);
    end
  end

  // RADIX-4 QUOTIENT STEP

  logic [18:0] div_x;
  logic [19:0] div_try1;
  logic [19:0] div_try2;
  logic [19:0] div_try3;
  logic [1:0]  div_digit;
  logic [18:0] div_rem_next;

  always_comb begin
    div_x = {remainder, 2'b00};
    div_try1 = {1'b0, div_x} - {3'd0, den};
    div_try2 = {1'b0, div_x} - {2'd0, den, 1'b0};
    div_try3 = {1'b0, div_x} - {1'b0, den_triple};
    if (!div_try3[19]) begin
      div_digit = 2'd3;
      div_rem_next = div_try3[18:0];
    end else if (!div_try2[19]) begin
      div_digit = 2'd2;
      div_rem_next = div_try2[18:0];
    end else if (!div_try1[19]) begin
      div_digit = 2'd1;
      div_rem_next = div_try1[18:0];
    end else begin
      div_digit = 2'd0;
      div_rem_next = div_x;
    end
  end

  // ON-THE-FLY PRODUCTS

  logic [24:0] p11_next;
  logic [7:0]  m12_next;
  logic        gain_b_capped;
  logic [42:0] w12_sum;
  logic [41:0] w12_final;

  // Saturation of w12 at 2^40 is absorbing, so it is kept as a flag and put
  // into the value only before the sign is applied. A capped gain b with a
  // nonzero digit always saturates, so the sum can take the uncapped low bits.
  always_comb begin
    p11_next = {p11[22:0], 2'b00} + (digit[0] ? 25'(x11) : 25'd0) + (digit[1] ? {7'd0, x11, 1'b0} : 25'd0);
    m12_next = (m12 << 2) + (digit[0] ? b_low : 8'd0) + (digit[1] ? {b_low[6:0], 1'b0} : 8'd0);
    gain_b_capped = product[41:40] != 2'd0;
    w12_sum = {w12[40:0], 2'b00} + (digit_delayed[0] ? 43'(product[39:0]) : 43'd0) + (digit_delayed[1] ? {2'd0, product[39:0], 1'b0} : 43'd0);
    w12_final = w12_saturated ? {2'b01, 40'd0} : w12;
  end

  // C12 FROM THE SCALED SUM

  logic signed [41:0] c12_diff;
  logic signed [41:0] c12_wide;
  logic        [15:0] c12_next;

  always_comb begin
    c12_diff = w12 - $signed({18'd0, product[23:0]});
    c12_wide = c12_diff >>> 24;
    if (c12_wide > 42'sd32767) begin
      c12_next = 16'h7FFF;
    end else if (c12_wide < -42'sd32768) begin
      c12_next = 16'h8000;
    end else begin
      c12_next = c12_wide[15:0];
    end
  end

  // MULTIPLIER

  logic [42:0] mul_addend;
  logic [42:0] mul_sum;

  // z - p is formed as ~(~z + p) so that both passes share one adder
  always_comb begin
    mul_addend = '0;
    if (s2_pass == PASS_DET) begin
      mul_addend = ~product;
    end else if (s2_pass == PASS_HIGH) begin
      mul_addend = {product[25:0], 17'd0};
    end
    mul_sum = mul_addend + 43'(part0) + {14'd0, part1, 6'd0} + {9'd0, part2, 12'd0};
    mul_result = (s2_pass == PASS_DET) ? ~mul_sum : mul_sum;
  end

  always_ff @(posedge clk) begin
    part0 <= mul_x * mul_y[5:0];
    part1 <= mul_x * mul_y[11:6];
    part2 <= mul_x * mul_y[16:12];
    if (s2_pass != PASS_NONE) begin
      product <= mul_result;
    end
  end

  // SEQUENCER

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      count <= '0;
      post_step <= '0;
      digit_valid <= 1'b0;
      digit_delayed_valid <= 1'b0;
      mul_pass <= PASS_NONE;
      s2_pass <= PASS_NONE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      digit_valid <= 1'b0;
      digit_delayed_valid <= digit_valid;
      s2_pass <= mul_pass;
      mul_pass <= PASS_NONE;
      if (post_step != 3'd0) begin
        post_step <= (post_step == 3'd5) ? 3'd0 : post_step + 3'd1;
      end
      if (count != 5'd0) begin
        count <= count + 5'd1;
      end
      if (count == 5'(LATENCY - 1)) begin
        done <= 1'b1;
        count <= '0;
        phase <= IDLE;
      end

      if (phase == FRONT) begin
        if (count == 5'd1 || count == 5'd3) begin
          mul_pass <= PASS_PLAIN;
        end
        if (count == 5'd2) begin
          mul_pass <= PASS_DET;
        end
        if (count == 5'd4) begin
          mul_pass <= PASS_HIGH;
        end
      end
      if (post_step >= 3'd1 && post_step <= 3'd3) begin
        mul_pass <= PASS_PLAIN;
      end

      if (start) begin
        phase <= FRONT;
        count <= 5'd1;
        post_step <= '0;
        digit_valid <= 1'b0;
        digit_delayed_valid <= 1'b0;
        mul_pass <= PASS_NONE;
        s2_pass <= PASS_NONE;
      end else begin
        case (phase)
          FRONT: begin
            if (count == 5'd4) begin
              phase <= DECIDE;
            end
          end
          DECIDE: begin
            if (skip_sqrt) begin
              phase <= DIV;
              digit_valid <= 1'b1;
            end else if (det_window[2]) begin
              phase <= DEN;
            end else begin
              phase <= SQRT;
            end
          end
          SQRT: begin
            if (sqrt_left == 3'd1) begin
              phase <= DEN;
            end
          end
          DEN: begin
            phase <= DIV;
            digit_valid <= 1'b1;
          end
          DIV: begin
            digit_valid <= 1'b1;
            if (div_left == 4'd1) begin
              phase <= POST;
              post_step <= 3'd1;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // DATAPATH

  always_ff @(posedge clk) begin
    if (start) begin
      gain_q <= gain;
      a_term <= 27'(g11) + 27'(floor_min);
      c_term <= 27'(g22) + 27'(floor_min);
      trace_wide <= 28'(g11) + 28'(g22) + 28'({floor_min, 1'b0});
      b_term <= g12;
    end

    // shift and clear
    if (phase == FRONT && count == 5'd1) begin
      a_term <= 27'(a_shifted);
      c_term <= 27'(c_shifted);
      b_term <= 27'(signed'(b_term) >>> norm_shift);
      mul_x <= {1'b0, a_shifted};
      mul_y <= {1'b0, c_shifted};
      p11 <= '0;
      m12 <= '0;
      w12 <= '0;
      w12_saturated <= 1'b0;
    end

    // magnitude, trace and tiny root
    if (phase == FRONT && count == 5'd2) begin
      b_term <= b_magnitude;
      b_low <= b_term[7:0];
      b_negative <= b_term[26];
      mul_x <= {1'b0, b_saturated};
      mul_y <= {1'b0, b_saturated};
      trace <= a_term[15:0] + c_term[15:0];
      tiny <= tiny_next;
      root <= tiny_next ? 15'(tiny_root) : 15'd0;
      root_length <= (!tiny_next || tiny_root == 3'd0) ? 5'd0 : (tiny_root == 3'd1) ? 5'd1 : 5'd2;
    end
    if (phase == FRONT && count == 5'd3) begin
      trace_length <= bit_length({16'd0, trace});
      mul_x <= {1'b0, gain_q};
      mul_y <= {7'd0, b_term[26:17]};
    end
    if (phase == FRONT && count == 5'd4) begin
      start_partial <= tiny_partial;
      partial_less_trace <= 20'(tiny_partial) - 20'(trace);
      partial_less_double <= 20'(tiny_partial) - {3'd0, trace, 1'b0};
      start_digits <= digits_after_first(tiny_lower);
      mul_y <= b_term[16:0];
    end

    // first root digits
    if (phase == DECIDE && !skip_sqrt) begin
      root <= 15'(first_root);
      root_triple <= first_triple;
      remainder <= 17'(first_rem);
      radicand <= first_radicand;
      sqrt_left <= first_steps;
      start_partial <= lower_partial;
      partial_less_trace <= 20'(lower_partial) - 20'(trace);
      partial_less_double <= 20'(lower_partial) - {3'd0, trace, 1'b0};
      start_digits <= lower_digits;
    end

    // root digits
    if (phase == SQRT) begin
      root <= {root[12:0], sqrt_digit};
      root_triple <= root_triple_next;
      remainder <= 17'(sqrt_rem_next);
      radicand <= {radicand[19:0], 4'd0};
      sqrt_left <= sqrt_left - 3'd1;
    end

    // denominator and first quotient digit
    if ((phase == DECIDE && skip_sqrt) || phase == DEN) begin
      den <= 17'(trace) + {1'b0, root, 1'b0};
      den_triple <= 19'(trace) + {2'd0, trace, 1'b0} + {2'b0, root, 2'b00} + {3'b0, root, 1'b0};
      x11 <= 17'(a_term[15:0]) + 17'(root);
      remainder <= den_rem[16:0];
      digit <= den_digit;
      div_left <= start_digits;
    end

    // quotient digits
    if (phase == DIV) begin
      remainder <= div_rem_next[16:0];
      digit <= div_digit;
      div_left <= div_left - 4'd1;
    end

    // on-the-fly products
    if (digit_valid) begin
      p11 <= p11_next;
      m12 <= m12_next;
    end
    digit_delayed <= digit;
    if (digit_delayed_valid) begin
      w12 <= {1'b0, w12_sum[40:0]};
      if (w12_sum[42:40] != 3'd0 || (gain_b_capped && digit_delayed != 2'd0)) begin
        w12_saturated <= 1'b1;
      end
    end

    // final passes
    if (post_step == 3'd1) begin
      mul_x <= {1'b0, gain_q};
      mul_y <= {9'd0, m12_next};
    end
    if (post_step == 3'd2) begin
      mul_y <= p11[24:8];
      u22 <= 17'((25'h100_0000 - 25'(remainder) - p11) >> 8);
    end
    if (post_step == 3'd3) begin
      mul_y <= u22;
      w12 <= b_negative ? -w12_final : w12_final;
    end
    if (post_step == 3'd4) begin
      c11 <= mul_result[31:16];
      c12 <= c12_next;
    end
    if (post_step == 3'd5) begin
      c22 <= mul_result[31:16];
    end
  end

  // WIDTH, VALUE AND LATENCY CHECKS

  // Remainders stay below 2r + 1 and den, so the dropped upper bits are zero.
  root_rem_width: assert property (@(posedge clk)
    !rst_n || phase != SQRT || sqrt_rem_next[19:16] == 4'd0);
  quotient_rem_width: assert property (@(posedge clk)
    !rst_n || phase != DIV || div_rem_next[18:17] == 2'd0);
  first_rem_width: assert property (@(posedge clk)
    !rst_n || !(phase == DEN || (phase == DECIDE && skip_sqrt)) || den_rem[18:17] == 2'd0);
  root_triple_value: assert property (@(posedge clk)
    !rst_n || phase != SQRT || root_triple == 17'(root) * 17'd3 + 17'd1);
  partial_difference: assert property (@(posedge clk)
    !rst_n || !(phase == DEN || (phase == DECIDE && skip_sqrt))
    || (partial_less_trace == 20'(start_partial) - 20'(trace)
        && partial_less_double == 20'(start_partial) - {3'd0, trace, 1'b0}));
  result_in_time: assert property (@(posedge clk)
    !rst_n || start || count != 5'(LATENCY - 1) || (phase == POST && (post_step == 3'd0 || post_step == 3'd5)));

endmodule
