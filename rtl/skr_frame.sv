// Frame control: frame in flight, early close and flush detection.
module skr_frame (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic sof_accept,
  input  logic sof_wait,
  input  logic input_active,
  input  logic window_done,
  input  logic window_push,    // window taken by the covariance unit
  input  logic window_pop,     // covariance result taken by the dispatcher
  input  logic dispatch_idle,
  input  logic output_empty,
  input  logic frame_sent,     // beat with the last pixel of the frame taken
  output logic frame_busy,
  output logic frame_close,
  output logic pipe_empty      // no window between window former and dispatcher
);

  logic       busy;
  logic       close;
  logic [3:0] pipe_count;
  logic       flushed;

  assign flushed = window_done & (pipe_count == 4'd0) & dispatch_idle & output_empty;

  // A frame is closed early by a held start of frame while its input is still
  // arriving, or by a cleared enable; it then ends after the current output row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      close <= 1'b0;
    end else if (sof_accept) begin
      busy <= 1'b1;
      close <= 1'b0;
    end else if (busy) begin
      if (flushed) begin
        busy <= 1'b0;
        close <= 1'b0;
      end else if ((sof_wait & input_active) | ~enable) begin
        close <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_count <= 4'd0;
    end else begin
      pipe_count <= pipe_count + {3'd0, window_push} - {3'd0, window_pop};
    end
  end

  assign frame_busy = busy;
  assign frame_close = close & busy;
  assign pipe_empty = pipe_count == 4'd0;

  // FLUSH CHECK
  // The flush itself is detected from the empty pipeline, which also covers a
  // frame closed between rows where no job carries eof.
  always_ff @(posedge clk) begin
    if (rst_n && frame_sent) begin
      assert (busy && window_done && pipe_count == 4'd0);
    end
  end

endmodule
