// Job dispatcher: two fit jobs per column, paced round robin over the lanes.
module skr_dispatch #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               frame_start,
  input  logic               frame_close,
  input  logic               window_done,
  input  logic               pipe_empty,

  // covariance unit
  input  logic               gc_valid,
  output logic               gc_ready,
  input  logic [299:0]       gc_win,
  input  logic [3:0]         gc_flags,   // {b, first window of frame, last column, last row}
  input  logic [25:0]        gc_g11,
  input  logic [26:0]        gc_g12,
  input  logic [25:0]        gc_g22,
  input  logic [15:0]        gc_c11,
  input  logic [15:0]        gc_c12,
  input  logic [15:0]        gc_c22,

  // job bus
  output logic               job_valid,
  output logic [2:0]         job_lane,
  output logic [2:0]         job_beat,
  output logic [63:0]        job_data,

  input  logic [LANES-1:0]   credit_return,
  output logic               dispatch_idle   // column buffer empty and every credit back
);

  localparam int CREDITS = 4;
  localparam int BASE_INTERVAL = 64 / LANES;
  localparam int LONG_SLOTS = 64 % LANES;   // lanes below this get one extra cycle

  // COLUMN BUFFER
  // One column is held here while its two jobs go out, so the covariance unit
  // can work on the next column meanwhile. Only rows b to b+3 are kept.
  logic         held;
  logic         take;
  logic         release_column;
  logic         buffer_clk;
  logic [239:0] held_rows;
  logic [25:0]  held_g11;
  logic [26:0]  held_g12;
  logic [25:0]  held_g22;
  logic [15:0]  held_c11;
  logic [15:0]  held_c12;
  logic [15:0]  held_c22;
  logic [3:0]   held_flags;

  assign gc_ready = ~held | release_column;
  assign take = gc_valid & gc_ready;

  skr_clock_gate u_gate_buffer (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gclk        (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    held_rows <= gc_flags[3] ? gc_win[299:60] : gc_win[239:0];
    held_g11 <= gc_g11;
    held_g12 <= gc_g12;
    held_g22 <= gc_g22;
    held_c11 <= gc_c11;
    held_c12 <= gc_c12;
    held_c22 <= gc_c22;
    held_flags <= gc_flags;
  end

  // JOB WORD
  logic         phase_a;
  logic         eof;
  logic [383:0] job;

  assign eof = phase_a & held_flags[1] & (held_flags[0] | (frame_close & window_done & pipe_empty));

  always_comb begin
    job = 384'd0;
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        job[12*(4*r+c) +: 12] = held_rows[12*(5*r+c+int'(phase_a)) +: 12];
      end
    end
    job[217:192] = held_g11;
    job[244:218] = held_g12;
    job[270:245] = held_g22;
    job[286:271] = held_c11;
    job[302:287] = held_c12;
    job[318:303] = held_c22;
    job[319] = phase_a;
    job[320] = held_flags[3];
    job[321] = ~phase_a & held_flags[2];
    job[322] = phase_a & held_flags[1];
    job[323] = eof;
  end

  // ISSUE CONTROL
  logic [2:0] lane;
  logic [2:0] beat;
  logic       sending;
  logic [6:0] timer;
  logic [LANES-1:0][2:0] credit;
  logic       lane_credit;
  logic       start;
  logic       last_beat;

  always_comb begin
    lane_credit = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (int'(lane) == l && credit[l] != 3'd0) begin
        lane_credit = 1'b1;
      end
    end
  end

  assign start = held & ~sending & (timer == 7'd0) & lane_credit;
  assign last_beat = sending & (beat == 3'd5);
  assign release_column = last_beat & phase_a;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (take) begin
      held <= 1'b1;
    end else if (release_column) begin
      held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane <= 3'd0;
      beat <= 3'd0;
      sending <= 1'b0;
      timer <= 7'd0;
      phase_a <= 1'b0;
    end else if (frame_start) begin
      lane <= 3'd0;
      beat <= 3'd0;
      sending <= 1'b0;
      timer <= 7'd0;
      phase_a <= 1'b0;
    end else begin
      if (timer != 7'd0) begin
        timer <= timer - 7'd1;
      end
      if (start) begin
        sending <= 1'b1;
        beat <= 3'd0;
        if (int'(lane) < LONG_SLOTS) begin
          timer <= 7'(BASE_INTERVAL);
        end else begin
          timer <= 7'(BASE_INTERVAL - 1);
        end
      end else if (last_beat) begin
        sending <= 1'b0;
        phase_a <= ~phase_a;
        lane <= (int'(lane) == LANES - 1) ? 3'd0 : lane + 3'd1;
      end else if (sending) begin
        beat <= beat + 3'd1;
      end
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        credit[l] <= 3'(CREDITS);
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (start && int'(lane) == l && !credit_return[l]) begin
          credit[l] <= credit[l] - 3'd1;
        end else if (credit_return[l] && !(start && int'(lane) == l)) begin
          credit[l] <= credit[l] + 3'd1;
        end
      end
    end
  end

  always_comb begin
    dispatch_idle = ~held;
    for (int l = 0; l < LANES; l++) begin
      if (credit[l] != 3'(CREDITS)) begin
        dispatch_idle = 1'b0;
      end
    end
  end

  // BUS REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
    end else begin
      job_valid <= sending;
    end
  end

  // Data follows the job word every cycle, because job_valid qualifies it.
  always_ff @(posedge clk) begin
    job_lane <= lane;
    job_beat <= beat;
    job_data <= job[64*beat +: 64];
  end

  // ISSUE CHECK
  always_ff @(posedge clk) begin
    if (rst_n && start) begin
      assert (!sending);
    end
  end

endmodule
