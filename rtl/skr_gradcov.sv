// Gradient covariance and steering matrix of each 5x5 window.
module skr_gradcov (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [15:0]  steer_floor,
  input  logic [15:0]  steer_gain,
  input  logic         win_valid,
  output logic         win_ready,
  input  logic [299:0] win_data,
  input  logic [3:0]   win_flags,
  output logic         gc_valid,
  input  logic         gc_ready,
  output logic [299:0] gc_win,
  output logic [3:0]   gc_flags,
  output logic [25:0]  gc_g11,
  output logic [26:0]  gc_g12,
  output logic [25:0]  gc_g22,
  output logic [15:0]  gc_c11,
  output logic [15:0]  gc_c12,
  output logic [15:0]  gc_c22
);

  localparam logic [4:0] LAST_STEP = 5'd18;

  // GRADIENT STAGE CONTROL
  // The window is read in place and accepted only when its sums are complete,
  // which relies on win_data being held while win_valid waits for win_ready.

  logic [4:0] step;          // 0 when idle
  logic       sums_ready;    // G values wait for the steering stage
  logic       begin_window;
  logic       select_enable;
  logic [3:0] position;
  logic       handshake;

  assign begin_window = step == 5'd0 && !sums_ready && win_valid;
  assign select_enable = begin_window || (step != 5'd0 && step <= 5'd15);
  assign position = begin_window ? 4'd0 : step[3:0];
  assign handshake = win_valid && win_ready;

  // PIXEL SELECT AND DIFFERENCES
  // p = w11 - w00 and m = w01 - w10 give gx = p + m and gy = p - m, so
  // gx^2 + gy^2 and gx*gy follow from p^2, m^2 and p*m.

  logic        [2:0]  row;
  logic        [2:0]  column;
  logic        [11:0] north_west;
  logic        [11:0] north_east;
  logic        [11:0] south_west;
  logic        [11:0] south_east;
  logic signed [12:0] diagonal;
  logic signed [12:0] antidiagonal;

  always_comb begin
    row = {1'b0, position[3:2]};
    column = {1'b0, position[1:0]};
    north_west = win_data[12 * (5 * row + column) +: 12];
    north_east = win_data[12 * (5 * row + column + 1) +: 12];
    south_west = win_data[12 * (5 * (row + 1) + column) +: 12];
    south_east = win_data[12 * (5 * (row + 1) + column + 1) +: 12];
    diagonal = signed'({1'b0, south_east}) - signed'({1'b0, north_west});
    antidiagonal = signed'({1'b0, north_east}) - signed'({1'b0, south_west});
  end

  // PIPELINE REGISTERS

  logic signed [12:0] diff_p;
  logic signed [12:0] diff_m;
  logic               diff_valid;
  logic signed [25:0] square_p;
  logic signed [25:0] square_m;
  logic signed [25:0] product_pm;
  logic               product_valid;
  logic        [27:0] sum_pp;
  logic        [27:0] sum_mm;
  logic signed [28:0] sum_pm;

  always_ff @(posedge clk) begin
    if (select_enable) begin
      diff_p <= diagonal;
      diff_m <= antidiagonal;
    end
    square_p <= diff_p * diff_p;
    square_m <= diff_m * diff_m;
    product_pm <= diff_p * diff_m;
    if (begin_window) begin
      sum_pp <= '0;
      sum_mm <= '0;
      sum_pm <= '0;
    end else if (product_valid) begin
      sum_pp <= sum_pp + 28'(unsigned'(square_p));
      sum_mm <= sum_mm + 28'(unsigned'(square_m));
      sum_pm <= sum_pm + 29'(product_pm);
    end
  end

  // COVARIANCE

  logic signed [30:0] sum_xx;
  logic signed [30:0] sum_yy;
  logic signed [30:0] sum_xy;
  logic        [25:0] g11;
  logic signed [26:0] g12;
  logic        [25:0] g22;

  always_comb begin
    sum_xx = 31'(sum_pp) + 31'(sum_mm) + (31'(sum_pm) <<< 1);
    sum_yy = 31'(sum_pp) + 31'(sum_mm) - (31'(sum_pm) <<< 1);
    sum_xy = 31'(sum_pp) - 31'(sum_mm);
  end

  always_ff @(posedge clk) begin
    if (step == LAST_STEP) begin
      g11 <= 26'(sum_xx >>> 4);
      g12 <= 27'(sum_xy >>> 4);
      g22 <= 26'(sum_yy >>> 4);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
      sums_ready <= 1'b0;
      diff_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      diff_valid <= select_enable;
      product_valid <= diff_valid;
      if (begin_window) begin
        step <= 5'd1;
      end else if (step == LAST_STEP) begin
        step <= 5'd0;
      end else if (step != 5'd0) begin
        step <= step + 5'd1;
      end
      if (step == LAST_STEP) begin
        sums_ready <= 1'b1;
      end else if (handshake) begin
        sums_ready <= 1'b0;
      end
    end
  end

  // STEERING STAGE

  logic steer_busy;
  logic steer_done;

  assign win_ready = sums_ready && !steer_busy;

  skr_steer u_steer (
    .clk   (clk),
    .rst_n (rst_n),
    .start (handshake),
    .g11   (g11),
    .g12   (g12),
    .g22   (g22),
    .floor (steer_floor),
    .gain  (steer_gain),
    .done  (steer_done),
    .c11   (gc_c11),
    .c12   (gc_c12),
    .c22   (gc_c22)
  );

  always_ff @(posedge clk) begin
    if (handshake) begin
      gc_win <= win_data;
      gc_flags <= win_flags;
      gc_g11 <= g11;
      gc_g12 <= g12;
      gc_g22 <= g22;
    end
  end

  // steer holds its outputs until the next start, which waits for this handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steer_busy <= 1'b0;
      gc_valid <= 1'b0;
    end else begin
      if (handshake) begin
        steer_busy <= 1'b1;
      end else if (gc_valid && gc_ready) begin
        steer_busy <= 1'b0;
      end
      if (steer_done) begin
        gc_valid <= 1'b1;
      end else if (gc_ready) begin
        gc_valid <= 1'b0;
      end
    end
  end

  // HANDSHAKE CHECKS

  window_held: assert property (@(posedge clk)
    !rst_n || step == 5'd0 || win_valid);
  output_order: assert property (@(posedge clk)
    !rst_n || !steer_done || (steer_busy && !gc_valid));

endmodule
