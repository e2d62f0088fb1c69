// Output pixel of the second fit and the lane's result queue.
module skr_lane_results (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,            // second solve of a job done
  input  logic [24:0] beta0,
  input  logic [2:0]  flags,           // {eof, eol, sof}
  output logic        res_valid,
  output logic [11:0] res_pixel,
  output logic [2:0]  res_flags,
  input  logic        res_pop,
  output logic        empty
);

  localparam int DEPTH = 4;

  // CAPTURE
  logic        held;
  logic [24:0] held_beta;
  logic [2:0]  held_flags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      held_beta <= beta0;
      held_flags <= flags;
    end
  end

  // FLOAT TO PIXEL
  logic              sign;
  logic [7:0]        exponent;
  logic [15:0]       mantissa;
  logic signed [9:0] right;
  logic [16:0]       rounded;
  logic [11:0]       pixel;

  assign {sign, exponent, mantissa} = held_beta;
  assign right = 10'sd131 - signed'(10'(exponent));

  always_comb begin
    rounded = 17'd0;
    if (mantissa == 16'd0 || sign) begin
      pixel = 12'd0;
    end else if (right <= 10'sd0) begin
      pixel = 12'd4095;
    end else if (right > 10'sd17) begin
      pixel = 12'd0;
    end else begin
      rounded = (17'(mantissa) + (17'd1 << (right - 10'sd1))) >> right;
      pixel = rounded[16:12] != 5'd0 ? 12'd4095 : rounded[11:0];
    end
  end

  // QUEUE
  logic [14:0] entry [DEPTH];
  logic [1:0]  write_ptr;
  logic [1:0]  read_ptr;
  logic [2:0]  count;
  logic        do_pop;

  assign do_pop = res_pop && count != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      count <= 3'd0;
    end else begin
      if (held) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (do_pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      count <= count + 3'(held) - 3'(do_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (held) begin
      entry[write_ptr] <= {held_flags, pixel};
    end
  end

  assign res_valid = count != 3'd0;
  assign {res_flags, res_pixel} = entry[read_ptr];
  assign empty = count == 3'd0 && !held;

  // The dispatcher's credits bound the results of a lane to the queue depth.
  assert property (@(posedge clk) disable iff (!rst_n) !held || count != 3'(DEPTH) || do_pop);

endmodule
