// Weighted moments of one pass, accumulated one tap a cycle over five stages.
module skr_lane_moments (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [15:0]  weight,       // 0 for an empty tap
  input  logic         first,        // first tap of a pass
  input  logic [2:0]   tap_x,        // {column, phase a}
  input  logic [2:0]   tap_y,        // {row, phase b}
  input  logic [1:0][3:0] tap_x_control,  // tap_x decoded, see decode()
  input  logic [1:0][3:0] tap_y_control,
  input  logic [11:0]  pixel,
  output logic [509:0] moments,      // 15 x 34-bit, order of skr_arith.MOMENTS
  output logic [167:0] rhs           // 6 x 28-bit, order of skr_arith.RHS_MOMENTS
);

  // Offsets are coded n = {index, phase}, offset = 2n - 7 quarter pixels. A
  // product by the offset is formed from the code decoded one stage ahead into
  // {shift by 3, shift by 2, high negative, low negative}, with one copy of the
  // controls for bits 19:0 and one for bits 39:20. The sign goes in as an
  // inverted operand plus carry-in, so no negation carry chain precedes the adder.
  function automatic logic [3:0] decode(input logic [2:0] code);
    return {code == 3'd0 || code == 3'd7, code == 3'd1 || code == 3'd6, !code[2],
            code == 3'd1 || code == 3'd2 || code == 3'd4 || code == 3'd7};
  endfunction

  function automatic logic signed [39:0] times_control(input logic signed [39:0] value, input logic [1:0][3:0] control);
    logic [1:0][39:0] high;
    logic [39:0]      high_term;
    logic [39:0]      low_term;
    for (int half = 0; half < 2; half++) begin
      if (control[half][3]) begin
        high[half] = value <<< 3;
      end else if (control[half][2]) begin
        high[half] = value <<< 2;
      end else begin
        high[half] = value <<< 1;
      end
    end
    for (int i = 0; i < 40; i++) begin
      high_term[i] = high[i / 20][i] ^ control[i / 20][1];
      low_term[i] = value[i] ^ control[i / 20][0];
    end
    return high_term + low_term + 40'(control[0][1]) + 40'(control[0][0]);
  endfunction

  // Clearing on the first tap of a pass avoids a hold path, because empty taps
  // arrive with weight 0 and add nothing.
  function automatic logic signed [39:0] base(input logic signed [39:0] value, input logic clear);
    return clear ? 40'sd0 : value;
  endfunction

  // FIRST-TAP FLAGS
  // Each accumulator has its own copy of the flag at its stage. The copies are
  // kept apart in synthesis, because one flop driving 450 clear inputs became a
  // buffer chain of more than a nanosecond.
  logic [3:0]  first1;
  logic [3:0]  first2;
  logic [5:0]  first3;
  logic [7:0]  first4;

  for (genvar k = 0; k < 4; k++) begin : g_first1
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        first1[k] <= 1'b0;
      end else begin
        first1[k] <= first;
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_first2
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        first2[k] <= 1'b0;
      end else begin
        first2[k] <= first1[k];
      end
    end
  end

  for (genvar k = 0; k < 6; k++) begin : g_first3
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        first3[k] <= 1'b0;
      end else begin
        first3[k] <= first2[k % 4];
      end
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_first4
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        first4[k] <= 1'b0;
      end else begin
        first4[k] <= first3[k % 6];
      end
    end
  end

  // OFFSET CONTROLS
  // Every product has its own registered controls, decoded one stage ahead from
  // the offset codes, for the same reason as the flags.
  localparam logic [2:0] Y_TERMS2 = 3'b110;       // wxx, wxy, wyy
  localparam logic [5:0] Y_TERMS3 = 6'b101010;    // wxxx, wxxy, wxyy, wyyy, px, py
  localparam logic [7:0] Y_TERMS4 = 8'b11011110;  // wxxxx, wxxxy, wxxyy, wxyyy, wyyyy, pxx, pxy, pyy

  logic [2:0]           x1;
  logic [2:0]           y1;
  logic [2:0]           x2;
  logic [2:0]           y2;
  logic [3:0]           decoded_x0;
  logic [3:0]           decoded_y0;
  logic [3:0]           decoded_x1;
  logic [3:0]           decoded_y1;
  logic [3:0]           decoded_x2;
  logic [3:0]           decoded_y2;
  logic [2:0][1:0][3:0] control2;
  logic [5:0][1:0][3:0] control3;
  logic [7:0][1:0][3:0] control4;

  always_ff @(posedge clk) begin
    x1 <= tap_x;
    y1 <= tap_y;
    x2 <= x1;
    y2 <= y1;
  end

  assign decoded_x0 = decode(tap_x);
  assign decoded_y0 = decode(tap_y);
  assign decoded_x1 = decode(x1);
  assign decoded_y1 = decode(y1);
  assign decoded_x2 = decode(x2);
  assign decoded_y2 = decode(y2);

  for (genvar term = 0; term < 3; term++) begin : g_control2
    for (genvar half = 0; half < 2; half++) begin : g_half
      for (genvar b = 0; b < 4; b++) begin : g_bit
        if (Y_TERMS2[term]) begin : g_y
          (* keep *) always_ff @(posedge clk) begin
            control2[term][half][b] <= decoded_y0[b];
          end
        end else begin : g_x
          (* keep *) always_ff @(posedge clk) begin
            control2[term][half][b] <= decoded_x0[b];
          end
        end
      end
    end
  end

  for (genvar term = 0; term < 6; term++) begin : g_control3
    for (genvar half = 0; half < 2; half++) begin : g_half
      for (genvar b = 0; b < 4; b++) begin : g_bit
        if (Y_TERMS3[term]) begin : g_y
          (* keep *) always_ff @(posedge clk) begin
            control3[term][half][b] <= decoded_y1[b];
          end
        end else begin : g_x
          (* keep *) always_ff @(posedge clk) begin
            control3[term][half][b] <= decoded_x1[b];
          end
        end
      end
    end
  end

  for (genvar term = 0; term < 8; term++) begin : g_control4
    for (genvar half = 0; half < 2; half++) begin : g_half
      for (genvar b = 0; b < 4; b++) begin : g_bit
        if (Y_TERMS4[term]) begin : g_y
          (* keep *) always_ff @(posedge clk) begin
            control4[term][half][b] <= decoded_y2[b];
          end
        end else begin : g_x
          (* keep *) always_ff @(posedge clk) begin
            control4[term][half][b] <= decoded_x2[b];
          end
        end
      end
    end
  end

  // STAGE 1: DEGREE 0
  logic signed [20:0] m00;
  logic signed [19:0] wx;            // w ux
  logic signed [19:0] wy;            // w uy
  logic [21:0]        pixel_low;
  logic [21:0]        pixel_high;
  logic signed [39:0] wx_full;
  logic signed [39:0] wy_full;

  assign wx_full = times_control(40'(weight), tap_x_control);
  assign wy_full = times_control(40'(weight), tap_y_control);

  always_ff @(posedge clk) begin
    m00 <= 21'(base(40'(m00), first) + 40'(weight));
    wx <= wx_full[19:0];
    wy <= wy_full[19:0];
    pixel_low <= weight * pixel[5:0];
    pixel_high <= weight * pixel[11:6];
  end

  // STAGE 2: DEGREE 1
  logic signed [23:0] m10;
  logic signed [23:0] m01;
  logic signed [22:0] wxx;
  logic signed [22:0] wxy;
  logic signed [22:0] wyy;
  logic [15:0]        weight_pixel;  // (w * pixel) >> 12
  logic signed [39:0] wxx_full;
  logic signed [39:0] wxy_full;
  logic signed [39:0] wyy_full;
  logic [27:0]        pixel_product;

  assign wxx_full = times_control(40'(wx), control2[0]);
  assign wxy_full = times_control(40'(wx), control2[1]);
  assign wyy_full = times_control(40'(wy), control2[2]);
  assign pixel_product = {pixel_high, 6'd0} + 28'(pixel_low);

  always_ff @(posedge clk) begin
    m10 <= 24'(base(40'(m10), first1[0]) + 40'(wx));
    m01 <= 24'(base(40'(m01), first1[1]) + 40'(wy));
    wxx <= wxx_full[22:0];
    wxy <= wxy_full[22:0];
    wyy <= wyy_full[22:0];
    weight_pixel <= pixel_product[27:12];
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
  logic signed [39:0] wxxx_full;
  logic signed [39:0] wxxy_full;
  logic signed [39:0] wxyy_full;
  logic signed [39:0] wyyy_full;
  logic signed [39:0] px_full;
  logic signed [39:0] py_full;

  assign wxxx_full = times_control(40'(wxx), control3[0]);
  assign wxxy_full = times_control(40'(wxx), control3[1]);
  assign wxyy_full = times_control(40'(wyy), control3[2]);
  assign wyyy_full = times_control(40'(wyy), control3[3]);
  assign px_full = times_control(40'(weight_pixel), control3[4]);
  assign py_full = times_control(40'(weight_pixel), control3[5]);

  always_ff @(posedge clk) begin
    m20 <= 27'(base(40'(m20), first2[0]) + 40'(wxx));
    m11 <= 27'(base(40'(m11), first2[1]) + 40'(wxy));
    m02 <= 27'(base(40'(m02), first2[2]) + 40'(wyy));
    wxxx <= wxxx_full[25:0];
    wxxy <= wxxy_full[25:0];
    wxyy <= wxyy_full[25:0];
    wyyy <= wyyy_full[25:0];
    n00 <= 21'(base(40'(n00), first2[3]) + 40'(weight_pixel));
    px <= px_full[19:0];
    py <= py_full[19:0];
  end

  // STAGE 4: DEGREE 3, RIGHT-HAND SIDE DEGREE 1, TERMS OF DEGREE 4
  logic signed [29:0] m30;
  logic signed [29:0] m21;
  logic signed [29:0] m12;
  logic signed [29:0] m03;
  logic signed [23:0] n10;
  logic signed [23:0] n01;
  logic signed [33:0] wxxxx;
  logic signed [33:0] wxxxy;
  logic signed [33:0] wxxyy;
  logic signed [33:0] wxyyy;
  logic signed [33:0] wyyyy;
  logic signed [26:0] pxx;
  logic signed [26:0] pxy;
  logic signed [26:0] pyy;
  logic signed [39:0] wxxxx_full;
  logic signed [39:0] wxxxy_full;
  logic signed [39:0] wxxyy_full;
  logic signed [39:0] wxyyy_full;
  logic signed [39:0] wyyyy_full;
  logic signed [39:0] pxx_full;
  logic signed [39:0] pxy_full;
  logic signed [39:0] pyy_full;

  assign wxxxx_full = times_control(40'(wxxx), control4[0]);
  assign wxxxy_full = times_control(40'(wxxx), control4[1]);
  assign wxxyy_full = times_control(40'(wxxy), control4[2]);
  assign wxyyy_full = times_control(40'(wxyy), control4[3]);
  assign wyyyy_full = times_control(40'(wyyy), control4[4]);
  assign pxx_full = times_control(40'(px), control4[5]);
  assign pxy_full = times_control(40'(px), control4[6]);
  assign pyy_full = times_control(40'(py), control4[7]);

  always_ff @(posedge clk) begin
    m30 <= 30'(base(40'(m30), first3[0]) + 40'(wxxx));
    m21 <= 30'(base(40'(m21), first3[1]) + 40'(wxxy));
    m12 <= 30'(base(40'(m12), first3[2]) + 40'(wxyy));
    m03 <= 30'(base(40'(m03), first3[3]) + 40'(wyyy));
    n10 <= 24'(base(40'(n10), first3[4]) + 40'(px));
    n01 <= 24'(base(40'(n01), first3[5]) + 40'(py));
    wxxxx <= wxxxx_full[33:0];
    wxxxy <= wxxxy_full[33:0];
    wxxyy <= wxxyy_full[33:0];
    wxyyy <= wxyyy_full[33:0];
    wyyyy <= wyyyy_full[33:0];
    pxx <= pxx_full[26:0];
    pxy <= pxy_full[26:0];
    pyy <= pyy_full[26:0];
  end

  // STAGE 5: DEGREE 4, RIGHT-HAND SIDE DEGREE 2
  // Degrees 0 to 3 are complete one to four cycles earlier and hold until the
  // first tap of the next pass reaches their stage.
  logic signed [33:0] m40;
  logic signed [33:0] m31;
  logic signed [33:0] m22;
  logic signed [33:0] m13;
  logic signed [33:0] m04;
  logic signed [26:0] n20;
  logic signed [26:0] n11;
  logic signed [26:0] n02;

  always_ff @(posedge clk) begin
    m40 <= 34'(base(40'(m40), first4[0]) + 40'(wxxxx));
    m31 <= 34'(base(40'(m31), first4[1]) + 40'(wxxxy));
    m22 <= 34'(base(40'(m22), first4[2]) + 40'(wxxyy));
    m13 <= 34'(base(40'(m13), first4[3]) + 40'(wxyyy));
    m04 <= 34'(base(40'(m04), first4[4]) + 40'(wyyyy));
    n20 <= 27'(base(40'(n20), first4[5]) + 40'(pxx));
    n11 <= 27'(base(40'(n11), first4[6]) + 40'(pxy));
    n02 <= 27'(base(40'(n02), first4[7]) + 40'(pyy));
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
