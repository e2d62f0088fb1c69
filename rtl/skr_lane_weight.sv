// Kernel weight of one tap from the steering matrix and the lane's profile table.
module skr_lane_weight (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] steering,          // {c22, c12, c11} of the pass
  input  logic        tap_valid,
  input  logic        tap_first,
  input  logic [2:0]  tap_x,             // {column, phase a}
  input  logic [2:0]  tap_y,             // {row, phase b}
  input  logic [11:0] tap_pixel,
  output logic        table_read,
  output logic [7:0]  table_addr,
  input  logic [31:0] table_word,
  output logic [15:0] weight,            // 0 for an empty tap
  output logic        weight_first,
  output logic [2:0]  weight_x,
  output logic [2:0]  weight_y,
  output logic [11:0] weight_pixel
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

  function automatic logic signed [39:0] times_square(input logic signed [39:0] value, input logic [2:0] code);
    case (code)
      3'd0, 3'd7: return (value <<< 5) + (value <<< 4) + value;
      3'd1, 3'd6: return (value <<< 4) + (value <<< 3) + value;
      3'd2, 3'd5: return (value <<< 3) + value;
      default: return value;
    endcase
  endfunction

  logic [15:0] c11;
  logic [15:0] c12;
  logic [15:0] c22;

  assign {c22, c12, c11} = steering;

  // FORM PRODUCTS
  logic               form_valid;
  logic               form_first;
  logic [2:0]         form_x;
  logic [2:0]         form_y;
  logic [11:0]        form_pixel;
  logic [21:0]        diag_x;        // c11 ux^2
  logic [21:0]        diag_y;        // c22 uy^2
  logic signed [19:0] cross_x;       // c12 ux
  logic signed [39:0] diag_x_full;
  logic signed [39:0] diag_y_full;
  logic signed [39:0] cross_x_full;

  assign diag_x_full = times_square(40'(c11), tap_x);
  assign diag_y_full = times_square(40'(c22), tap_y);
  assign cross_x_full = times_offset(40'(signed'(c12)), tap_x);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      form_valid <= 1'b0;
    end else begin
      form_valid <= tap_valid;
    end
  end

  always_ff @(posedge clk) begin
    form_first <= tap_first;
    form_x <= tap_x;
    form_y <= tap_y;
    form_pixel <= tap_pixel;
    diag_x <= diag_x_full[21:0];
    diag_y <= diag_y_full[21:0];
    cross_x <= cross_x_full[19:0];
  end

  // FORM AND TABLE INDEX
  logic signed [39:0] cross_full;
  logic signed [25:0] form;
  logic [7:0]         index;
  logic [7:0]         fraction;

  assign cross_full = times_offset(40'(cross_x), form_y);
  assign form = signed'({4'd0, diag_x}) + signed'({4'd0, diag_y}) + signed'({cross_full[24:0], 1'b0});

  always_comb begin
    if (form[25]) begin
      index = 8'd0;
      fraction = 8'd0;
    end else if (form[24:16] != 9'd0) begin
      index = 8'd255;
      fraction = 8'd0;
    end else begin
      index = form[15:8];
      fraction = form[7:0];
    end
  end

  logic        read_first;
  logic [2:0]  read_x;
  logic [2:0]  read_y;
  logic [11:0] read_pixel;
  logic [7:0]  read_fraction;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_read <= 1'b0;
    end else begin
      table_read <= form_valid;
    end
  end

  always_ff @(posedge clk) begin
    table_addr <= index;
    read_fraction <= fraction;
    read_first <= form_first;
    read_x <= form_x;
    read_y <= form_y;
    read_pixel <= form_pixel;
  end

  // TABLE WORD
  logic        word_valid;
  logic        word_first;
  logic [2:0]  word_x;
  logic [2:0]  word_y;
  logic [11:0] word_pixel;
  logic [7:0]  word_fraction;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= table_read;
    end
  end

  always_ff @(posedge clk) begin
    word_fraction <= read_fraction;
    word_first <= read_first;
    word_x <= read_x;
    word_y <= read_y;
    word_pixel <= read_pixel;
  end

  // INTERPOLATION
  // value + (slope * fraction >> 8) is formed as (value * 256 + slope * fraction) >> 8.
  logic signed [25:0] sum;
  logic               sum_valid;
  logic               sum_first;
  logic [2:0]         sum_x;
  logic [2:0]         sum_y;
  logic [11:0]        sum_pixel;
  logic signed [24:0] slope_product;

  assign slope_product = signed'(table_word[31:16]) * signed'({1'b0, word_fraction});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum <= signed'({2'b00, table_word[15:0], 8'd0}) + 26'(slope_product);
    sum_first <= word_first;
    sum_x <= word_x;
    sum_y <= word_y;
    sum_pixel <= word_pixel;
  end

  // CLAMP
  logic [15:0] clamped;

  always_comb begin
    if (sum[25]) begin
      clamped = 16'd0;
    end else if (sum[24]) begin
      clamped = 16'hFFFF;
    end else begin
      clamped = sum[23:8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight <= 16'd0;
      weight_first <= 1'b0;
    end else begin
      weight <= sum_valid ? clamped : 16'd0;
      weight_first <= sum_valid && sum_first;
    end
  end

  always_ff @(posedge clk) begin
    weight_x <= sum_x;
    weight_y <= sum_y;
    weight_pixel <= sum_pixel;
  end

endmodule
