// Weighted moments of one pass, accumulated one tap a cycle over four stages.
module skr_lane_moments (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [15:0]  weight,       // 0 for an empty tap
  input  logic         first,        // first tap of a pass
  input  logic [2:0]   tap_x,        // {column, phase a}
  input  logic [2:0]   tap_y,        // {row, phase b}
  input  logic [11:0]  pixel,
  output logic [509:0] moments,      // 15 x 34-bit, order of skr_arith.MOMENTS
  output logic [167:0] rhs           // 6 x 28-bit, order of skr_arith.RHS_MOMENTS
);

  // Offsets are coded n = {index, phase}, offset = 2n - 7 quarter pixels.
  // The sign goes in as an inverted operand plus carry-in, so no negation
  // carry chain precedes the adder.
  function automatic logic signed [39:0] times_offset(input logic signed [39:0] value, input logic [2:0] code);
    logic signed [39:0] high;
    logic               high_negative;
    logic               low_negative;
    case (code)
      3'd0, 3'd7: high = value <<< 3;
      3'd1, 3'd6: high = value <<< 2;
      default: high = value <<< 1;
    endcase
    high_negative = !code[2];
    low_negative = code == 3'd1 || code == 3'd2 || code == 3'd4 || code == 3'd7;
    return (high_negative ? ~high : high) + (low_negative ? ~value : value) + 40'(high_negative) + 40'(low_negative);
  endfunction

  // Clearing on the first tap of a pass avoids a hold path, because empty taps
  // arrive with weight 0 and add nothing.
  function automatic logic signed [39:0] base(input logic signed [39:0] value, input logic clear);
    return clear ? 40'sd0 : value;
  endfunction

  // STAGE 1: DEGREE 0
  logic signed [20:0] m00;
  logic signed [19:0] wx;            // w ux
  logic signed [19:0] wy;            // w uy
  logic [21:0]        pixel_low;
  logic [21:0]        pixel_high;
  logic               first1;
  logic [2:0]         x1;
  logic [2:0]         y1;
  logic signed [39:0] wx_full;
  logic signed [39:0] wy_full;

  assign wx_full = times_offset(40'(weight), tap_x);
  assign wy_full = times_offset(40'(weight), tap_y);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first1 <= 1'b0;
    end else begin
      first1 <= first;
    end
  end

  always_ff @(posedge clk) begin
    m00 <= 21'(base(40'(m00), first) + 40'(weight));
    wx <= wx_full[19:0];
    wy <= wy_full[19:0];
    pixel_low <= weight * pixel[5:0];
    pixel_high <= weight * pixel[11:6];
    x1 <= tap_x;
    y1 <= tap_y;
  end

  // STAGE 2: DEGREE 1
  logic signed [23:0] m10;
  logic signed [23:0] m01;
  logic signed [22:0] wxx;
  logic signed [22:0] wxy;
  logic signed [22:0] wyy;
  logic [15:0]        weight_pixel;  // (w * pixel) >> 12
  logic               first2;
  logic [2:0]         x2;
  logic [2:0]         y2;
  logic signed [39:0] wxx_full;
  logic signed [39:0] wxy_full;
  logic signed [39:0] wyy_full;
  logic [27:0]        pixel_product;

  assign wxx_full = times_offset(40'(wx), x1);
  assign wxy_full = times_offset(40'(wx), y1);
  assign wyy_full = times_offset(40'(wy), y1);
  assign pixel_product = {pixel_high, 6'd0} + 28'(pixel_low);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first2 <= 1'b0;
    end else begin
      first2 <= first1;
    end
  end

  always_ff @(posedge clk) begin
    m10 <= 24'(base(40'(m10), first1) + 40'(wx));
    m01 <= 24'(base(40'(m01), first1) + 40'(wy));
    wxx <= wxx_full[22:0];
    wxy <= wxy_full[22:0];
    wyy <= wyy_full[22:0];
    weight_pixel <= pixel_product[27:12];
    x2 <= x1;
    y2 <= y1;
  end

  // STAGE 3: DEGREE 2, RIGHT-HAND SIDE DEGREE 0
  logic signed [26:0] m20;
  logic signed [26:0] m11;
  logic signed [26:0] m02;
  logic signed [25:0] wxxx;
  logic signed [25:0] wxxy;
  logic signed [25:0] wxyy;
  logic signed [25:0] wyyy;
  logic signed [20:0] n00;
  logic signed [19:0] px;            // wp ux
  logic signed [19:0] py;            // wp uy
  logic               first3;
  logic [2:0]         x3;
  logic [2:0]         y3;
  logic signed [39:0] wxxx_full;
  logic signed [39:0] wxxy_full;
  logic signed [39:0] wxyy_full;
  logic signed [39:0] wyyy_full;
  logic signed [39:0] px_full;
  logic signed [39:0] py_full;

  assign wxxx_full = times_offset(40'(wxx), x2);
  assign wxxy_full = times_offset(40'(wxx), y2);
  assign wxyy_full = times_offset(40'(wyy), x2);
  assign wyyy_full = times_offset(40'(wyy), y2);
  assign px_full = times_offset(40'(weight_pixel), x2);
  assign py_full = times_offset(40'(weight_pixel), y2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first3 <= 1'b0;
    end else begin
      first3 <= first2;
    end
  end

  always_ff @(posedge clk) begin
    m20 <= 27'(base(40'(m20), first2) + 40'(wxx));
    m11 <= 27'(base(40'(m11), first2) + 40'(wxy));
    m02 <= 27'(base(40'(m02), first2) + 40'(wyy));
    wxxx <= wxxx_full[25:0];
    wxxy <= wxxy_full[25:0];
    wxyy <= wxyy_full[25:0];
    wyyy <= wyyy_full[25:0];
    n00 <= 21'(base(40'(n00), first2) + 40'(weight_pixel));
    px <= px_full[19:0];
    py <= py_full[19:0];
    x3 <= x2;
    y3 <= y2;
  end

  // STAGE 4: DEGREES 3 AND 4, RIGHT-HAND SIDE DEGREES 1 AND 2
  logic signed [29:0] m30;
  logic signed [29:0] m21;
  logic signed [29:0] m12;
  logic signed [29:0] m03;
  logic signed [33:0] m40;
  logic signed [33:0] m31;
  logic signed [33:0] m22;
  logic signed [33:0] m13;
  logic signed [33:0] m04;
  logic signed [23:0] n10;
  logic signed [23:0] n01;
  logic signed [26:0] n20;
  logic signed [26:0] n11;
  logic signed [26:0] n02;

  always_ff @(posedge clk) begin
    m30 <= 30'(base(40'(m30), first3) + 40'(wxxx));
    m21 <= 30'(base(40'(m21), first3) + 40'(wxxy));
    m12 <= 30'(base(40'(m12), first3) + 40'(wxyy));
    m03 <= 30'(base(40'(m03), first3) + 40'(wyyy));
    m40 <= 34'(base(40'(m40), first3) + times_offset(40'(wxxx), x3));
    m31 <= 34'(base(40'(m31), first3) + times_offset(40'(wxxx), y3));
    m22 <= 34'(base(40'(m22), first3) + times_offset(40'(wxxy), y3));
    m13 <= 34'(base(40'(m13), first3) + times_offset(40'(wxyy), y3));
    m04 <= 34'(base(40'(m04), first3) + times_offset(40'(wyyy), y3));
    n10 <= 24'(base(40'(n10), first3) + 40'(px));
    n01 <= 24'(base(40'(n01), first3) + 40'(py));
    n20 <= 27'(base(40'(n20), first3) + times_offset(40'(px), x3));
    n11 <= 27'(base(40'(n11), first3) + times_offset(40'(px), y3));
    n02 <= 27'(base(40'(n02), first3) + times_offset(40'(py), y3));
  end

  // OUTPUT ORDER
  assign moments = {
    m04, m13, m22, m31, m40,
    34'(m03), 34'(m12), 34'(m21), 34'(m30),
    34'(m02), 34'(m11), 34'(m20),
    34'(m01), 34'(m10),
    34'(m00)
  };

  assign rhs = {28'(n02), 28'(n11), 28'(n20), 28'(n01), 28'(n10), 28'(n00)};

endmodule
