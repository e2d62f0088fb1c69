// Fit lane: two-pass steering kernel fit of one output pixel every 64 cycles.
module skr_lane #(
  parameter int LANE = 0,
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             job_valid,
  input  logic [2:0]       job_lane,
  input  logic [2:0]       job_beat,
  input  logic [63:0]      job_data,
  output logic             job_out_valid,
  output logic [2:0]       job_out_lane,
  output logic [2:0]       job_out_beat,
  output logic [63:0]      job_out_data,
  input  logic [15:0]      regularization,
  input  logic [15:0]      steer_gain,
  input  logic [15:0]      refine_gain,
  input  logic [15:0]      steer_floor,
  input  logic             tbl_en,
  input  logic             tbl_we,
  input  logic [LANES-1:0] tbl_lane_mask,
  input  logic [7:0]       tbl_addr,
  input  logic [31:0]      tbl_wdata,
  output logic [31:0]      tbl_rdata,
  input  logic             bist_active,
  input  logic             bist_en,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic             bist_data,
  input  logic             bist_check,
  input  logic             bist_expect,
  input  logic             bist_clear,
  output logic             bist_fail,
  output logic [7:0]       bist_fail_addr,
  output logic             res_valid,
  output logic [11:0]      res_pixel,
  output logic [2:0]       res_flags,
  input  logic             res_pop,
  output logic             busy
);

  // JOB BUS STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_out_valid <= 1'b0;
    end else begin
      job_out_valid <= job_valid;
    end
  end

  always_ff @(posedge clk) begin
    job_out_lane <= job_lane;
    job_out_beat <= job_beat;
    job_out_data <= job_data;
  end

  // JOB BUFFERS
  logic        job_write;
  logic        job_complete;
  logic [1:0]  complete_buffer;
  logic [1:0]  tap_buffer;
  logic [3:0]  tap_index;
  logic [47:0] tap_select;
  logic [11:0] tap_pixel;
  logic [1:0]  tap_phase;
  logic [47:0] job_c;
  logic [78:0] covariance;
  logic [2:0]  job_flags;
  logic        pending;
  logic [1:0]  pending_buffer;
  logic        pass1_valid;
  logic [1:0]  pass1_buffer;
  logic        pass2_valid;
  logic [1:0]  pass2_buffer;

  assign job_write = job_out_valid && job_out_lane == 3'(LANE);

  skr_lane_jobs u_jobs (
    .clk             (clk),
    .rst_n           (rst_n),
    .write           (job_write),
    .beat            (job_out_beat),
    .data            (job_out_data),
    .complete        (job_complete),
    .complete_buffer (complete_buffer),
    .tap_buffer      (tap_buffer),
    .tap_select      (tap_select),
    .tap_pixel       (tap_pixel),
    .tap_phase       (tap_phase),
    .steer_buffer    (pending_buffer),
    .steer_c         (job_c),
    .refine_buffer   (pass2_buffer),
    .covariance      (covariance),
    .flag_buffer     (pass2_buffer),
    .flags           (job_flags)
  );

  logic assembling;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assembling <= 1'b0;
    end else if (job_write) begin
      assembling <= job_out_beat != 3'd5;
    end
  end

  // SLOT SEQUENCE
  // A job waits in its buffer for the next slot start. The counter runs while any
  // job is waiting or in one of the three slots of its life.
  logic       running;
  logic [5:0] slot_cycle;
  logic       slot_start;
  logic       solve_valid;
  logic [2:0] solve_flags;

  assign slot_start = running ? slot_cycle == 6'd63 : pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      slot_cycle <= 6'd0;
      pending <= 1'b0;
      pass1_valid <= 1'b0;
      pass2_valid <= 1'b0;
      solve_valid <= 1'b0;
    end else begin
      if (slot_start) begin
        running <= pending || pass1_valid || pass2_valid;
        slot_cycle <= 6'd0;
        pass1_valid <= pending;
        pass2_valid <= pass1_valid;
        solve_valid <= pass2_valid;
      end else if (running) begin
        slot_cycle <= slot_cycle + 6'd1;
      end
      if (job_complete) begin
        pending <= 1'b1;
      end else if (slot_start) begin
        pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_complete) begin
      pending_buffer <= complete_buffer;
    end
    if (slot_start) begin
      pass1_buffer <= pending_buffer;
      pass2_buffer <= pass1_buffer;
      solve_flags <= job_flags;
    end
  end

  // TAPS
  logic       tap_pass1;
  logic       tap_pass2;
  logic       tap_valid;
  logic [5:0] pass2_offset;

  assign pass2_offset = slot_cycle - 6'd40;
  assign tap_pass1 = running && pass1_valid && slot_cycle < 6'd16;
  assign tap_pass2 = running && pass2_valid && slot_cycle >= 6'd40 && slot_cycle < 6'd56;
  assign tap_valid = tap_pass1 || tap_pass2;
  assign tap_buffer = tap_pass2 ? pass2_buffer : pass1_buffer;
  assign tap_index = tap_pass2 ? pass2_offset[3:0] : slot_cycle[3:0];

  // TAP SELECT
  // The tap pixel is read with a one-hot select registered from the next state
  // of the slot sequence. So the read does not wait for the slot decode, and
  // no buffer select drives the whole window multiplexer.
  logic [5:0] next_cycle;
  logic       next_running;
  logic       next_pass2;
  logic [1:0] next_buffer1;
  logic [1:0] next_buffer2;
  logic       next_tap2;
  logic [5:0] next_offset;
  logic [1:0] next_buffer;
  logic [3:0] next_index;

  assign next_cycle = slot_start ? 6'd0 : (running ? slot_cycle + 6'd1 : slot_cycle);
  assign next_running = slot_start ? (pending || pass1_valid || pass2_valid) : running;
  assign next_pass2 = slot_start ? pass1_valid : pass2_valid;
  assign next_buffer1 = slot_start ? pending_buffer : pass1_buffer;
  assign next_buffer2 = slot_start ? pass1_buffer : pass2_buffer;
  assign next_tap2 = next_running && next_pass2 && next_cycle >= 6'd40 && next_cycle < 6'd56;
  assign next_offset = next_cycle - 6'd40;
  assign next_buffer = next_tap2 ? next_buffer2 : next_buffer1;
  assign next_index = next_tap2 ? next_offset[3:0] : next_cycle[3:0];

  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 3; buffer++) begin
      for (int index = 0; index < 16; index++) begin
        tap_select[16 * buffer + index] <= next_buffer == 2'(buffer) && next_index == 4'(index);
      end
    end
  end

  // CLOCK GATE
  // The gated logic must see exactly the running cycles, because the solver
  // follows a static schedule and a context may be in flight when the lane stops.
  // It also sees every cycle of reset but the first, and the first cycle
  // after it: its registers are reset synchronously, and with the clock
  // stopped they would keep their power-up state, such as a table read in
  // flight that takes the table port from the register port. The reset term
  // is registered in the lane, because the synchronized reset crosses the
  // strip and reached the gate after its setup time (r17: -8.1 ps at lane 0).
  // It is taken from the synchronizer's output, since its first stage may
  // feed nothing but the second (r18's crossings check).
  logic gclk;
  logic reset_open;

  always_ff @(posedge clk) begin
    reset_open <= !rst_n;
  end

  skr_clock_gate u_gate (
    .clk         (clk),
    .enable      (running || reset_open),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  // STEERING MATRIX OF THE PASS
  // Loaded by the slot start even in an idle lane, so it stays on the free clock.
  logic        steer_done;
  logic [47:0] steer_c;
  logic [47:0] steering;

  always_ff @(posedge clk) begin
    if (steer_done) begin
      steering <= steer_c;
    end else if (slot_start && pending) begin
      steering <= job_c;
    end
  end

  // WEIGHTS
  logic        table_read;
  logic [7:0]  table_addr;
  logic [31:0] table_word;
  logic [15:0] weight;
  logic        weight_first;
  logic [2:0]  weight_x;
  logic [2:0]  weight_y;
  logic [1:0][3:0] weight_x_control;
  logic [1:0][3:0] weight_y_control;
  logic [11:0] weight_pixel;

  skr_lane_weight u_weight (
    .clk          (gclk),
    .rst_n        (rst_n),
    .steering     (steering),
    .tap_valid    (tap_valid),
    .tap_first    (tap_index == 4'd0),
    .tap_x        ({tap_index[1:0], tap_phase[0]}),
    .tap_y        ({tap_index[3:2], tap_phase[1]}),
    .tap_pixel    (tap_pixel),
    .table_read   (table_read),
    .table_addr   (table_addr),
    .table_word   (table_word),
    .weight       (weight),
    .weight_first (weight_first),
    .weight_x     (weight_x),
    .weight_y     (weight_y),
    .weight_x_control (weight_x_control),
    .weight_y_control (weight_y_control),
    .weight_pixel (weight_pixel)
  );

  // MOMENTS
  logic [509:0] moments;
  logic [167:0] rhs;

  skr_lane_moments u_moments (
    .clk     (gclk),
    .rst_n   (rst_n),
    .weight  (weight),
    .first   (weight_first),
    .tap_x   (weight_x),
    .tap_y   (weight_y),
    .tap_x_control (weight_x_control),
    .tap_y_control (weight_y_control),
    .pixel   (weight_pixel),
    .moments (moments),
    .rhs     (rhs)
  );

  // SOLVER
  // Context 1 solves the second pass of the job two slots back, context 0 the
  // first pass of the job in this slot. A tap takes 13 cycles from its slot
  // cycle to the moments (eight weight and five moment stages), so the last
  // taps (15 and 55) are in at slot cycles 28 and 4. The solver samples them
  // in the cycle after its start.
  logic        solve_start;
  logic        solve_done;
  logic        solve_done_ctx;
  logic [24:0] beta0;
  logic [24:0] beta_x;
  logic [24:0] beta_y;

  assign solve_start = running && (slot_cycle == 6'd3 || slot_cycle == 6'd27);

  skr_solver u_solver (
    .clk            (gclk),
    .rst_n          (rst_n),
    .start          (solve_start),
    .start_ctx      (slot_cycle == 6'd3),
    .moments        (moments),
    .rhs            (rhs),
    .regularization (regularization),
    .done           (solve_done),
    .done_ctx       (solve_done_ctx),
    .beta0          (beta0),
    .beta_x         (beta_x),
    .beta_y         (beta_y)
  );

  // REFINE
  skr_lane_refine u_refine (
    .clk         (gclk),
    .rst_n       (rst_n),
    .capture     (solve_done && !solve_done_ctx),
    .beta_x      (beta_x),
    .beta_y      (beta_y),
    .start       (running && slot_cycle == 6'd8),
    .covariance  (covariance),
    .refine_gain (refine_gain),
    .steer_floor (steer_floor),
    .steer_gain  (steer_gain),
    .steer_done  (steer_done),
    .steer_c     (steer_c)
  );

  // RESULTS
  logic results_empty;

  skr_lane_results u_results (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (solve_done && solve_done_ctx && solve_valid),
    .beta0     (beta0),
    .flags     (solve_flags),
    .res_valid (res_valid),
    .res_pixel (res_pixel),
    .res_flags (res_flags),
    .res_pop   (res_pop),
    .empty     (results_empty)
  );

  // PROFILE TABLE
  // The register block reaches the table only while the pipeline is idle, so
  // its accesses never meet a pass.
  logic        table_access;
  logic [31:0] table_rdata;

  assign table_access = tbl_en && tbl_lane_mask[LANE];

  skr_sram_256x32 u_table (
    .clk            (clk),
    .ce             (table_read || table_access),
    .we             (table_access && tbl_we),
    .addr           (table_read ? table_addr : tbl_addr),
    .wdata          (tbl_wdata),
    .rdata          (table_rdata),
    .bist_active    (bist_active),
    .bist_en        (bist_en),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr)
  );

  assign table_word = table_rdata;

  always_ff @(posedge clk) begin
    tbl_rdata <= table_rdata;
  end

  assign busy = assembling || job_write || pending || running || !results_empty;

  // SCHEDULE CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(solve_done && !solve_done_ctx) || slot_cycle > 6'd24 || slot_cycle <= 6'd8);

  assert property (@(posedge clk) disable iff (!rst_n) !(solve_done && solve_done_ctx) || (slot_cycle > 6'd0 && slot_cycle <= 6'd48));

  assert property (@(posedge clk) disable iff (!rst_n) !steer_done || (slot_cycle > 6'd17 && slot_cycle <= 6'd40));

  assert property (@(posedge clk) disable iff (!rst_n) !job_complete || !pending || slot_start);

  assert property (@(posedge clk) disable iff (!rst_n) !tap_valid || tap_select[16 * tap_buffer + 6'(tap_index)]);

endmodule
