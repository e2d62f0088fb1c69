// Window former: 5x5 edge-replicated windows in output row order.
module skr_window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         frame_start,
  input  logic         frame_close,
  input  logic [9:0]   frame_width,
  input  logic [11:0]  frame_height,

  // line buffer
  input  logic         window_ready,
  input  logic [11:0]  window_row,
  output logic         window_start,
  output logic         window_next,
  output logic         rd_en,
  output logic [7:0]   rd_addr,
  input  logic [119:0] rd_data,

  // covariance unit
  output logic         win_valid,
  input  logic         win_ready,
  output logic [299:0] win_data,
  output logic [3:0]   win_flags,   // {b, first window of frame, last column, last row}

  output logic         window_done
);

  typedef enum logic [3:0] {
    DONE,
    WAIT,
    FILL_0,
    FILL_1,
    FILL_2,
    FILL_3,
    FILL_4,
    FILL_5,
    EMIT,
    FETCH,
    LOAD
  } state_t;

  state_t      state;
  logic        phase_b;
  logic [9:0]  remaining;    // columns after the current one
  logic        first_column;
  logic        odd_column_x;
  logic        last_column;
  logic        fetch_column; // the next step needs a new word
  logic [7:0]  address;
  logic [3:0][59:0] window_body;    // columns 0 to 3, five rows each
  logic [59:0] window_edge;         // column 4
  logic [59:0] spare;               // odd column of the last word read

  // COLUMNS OF THE READ WORD
  logic [59:0] even_column;
  logic [59:0] odd_column;

  always_comb begin
    for (int r = 0; r < 5; r++) begin
      even_column[12*r +: 12] = rd_data[24*r +: 12];
      odd_column[12*r +: 12] = rd_data[24*r + 12 +: 12];
    end
  end

  // WINDOW STEP
  logic handshake;
  logic step;
  logic last_window_row;

  assign handshake = win_valid & win_ready;
  assign step = handshake & ~last_column;
  assign last_window_row = window_row == frame_height - 12'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= DONE;
      phase_b <= 1'b0;
      address <= 8'd0;
    end else if (frame_start) begin
      state <= WAIT;
      phase_b <= 1'b0;
    end else begin
      case (state)
        WAIT: begin
          if (frame_close) begin
            state <= DONE;
          end else if (window_ready) begin
            state <= FILL_0;
            address <= 8'd0;
          end
        end
        FILL_0: begin
          state <= FILL_1;
        end
        FILL_1: begin
          state <= FILL_2;
        end
        FILL_2: begin
          state <= FILL_3;
          address <= 8'd1;
        end
        FILL_3: begin
          state <= FILL_4;
        end
        FILL_4: begin
          state <= FILL_5;
        end
        FILL_5: begin
          state <= EMIT;
        end
        EMIT: begin
          if (handshake && last_column) begin
            if (frame_close) begin
              state <= DONE;
            end else if (!phase_b) begin
              phase_b <= 1'b1;
              state <= FILL_0;
              address <= 8'd0;
            end else if (last_window_row) begin
              state <= DONE;
            end else begin
              phase_b <= 1'b0;
              state <= WAIT;
            end
          end else if (step && fetch_column) begin
            state <= FETCH;
            address <= address + 8'd1;
          end
        end
        FETCH: begin
          state <= LOAD;
        end
        LOAD: begin
          state <= EMIT;
        end
        default: begin
          state <= DONE;
        end
      endcase
    end
  end

  // COLUMN POSITION
  // Column x enters the window at x+3, so a word is read after every odd x
  // while x+3 is inside the line.
  always_ff @(posedge clk) begin
    if (state == FILL_5) begin
      remaining <= frame_width - 10'd1;
      first_column <= 1'b1;
      odd_column_x <= 1'b0;
      last_column <= 1'b0;
      fetch_column <= 1'b0;
    end else if (state == EMIT && step) begin
      remaining <= remaining - 10'd1;
      first_column <= 1'b0;
      odd_column_x <= ~odd_column_x;
      last_column <= remaining == 10'd1;
      fetch_column <= ~odd_column_x & (remaining >= 10'd4);
    end
  end

  // WINDOW REGISTER
  // The window fills by shifting in columns 0, 0, 0, 1, 2. Past the east edge
  // the spare register still holds the last column, so shifting it in again
  // replicates the edge.
  logic        shift;
  logic        shift_hold;   // column 4 keeps its value
  logic        load_spare;
  logic [59:0] shift_in;

  assign shift = (state == FILL_1) | (state == FILL_2) | (state == FILL_3) | (state == FILL_4) | (state == FILL_5)
               | (state == LOAD) | ((state == EMIT) & step & ~fetch_column);
  assign shift_hold = (state == FILL_2) | (state == FILL_3);
  assign load_spare = (state == FILL_1) | (state == FILL_5) | (state == LOAD);
  assign shift_in = load_spare ? even_column : spare;

  // The window register sits on gated clocks to spare a hold mux on each of
  // its 360 flops.
  logic shift_clk;
  logic edge_clk;
  logic spare_clk;

  skr_clock_gate u_gate_shift (
    .clk         (clk),
    .enable      (shift),
    .test_enable (test_enable),
    .gclk        (shift_clk)
  );

  skr_clock_gate u_gate_edge (
    .clk         (clk),
    .enable      (shift & ~shift_hold),
    .test_enable (test_enable),
    .gclk        (edge_clk)
  );

  skr_clock_gate u_gate_spare (
    .clk         (clk),
    .enable      (load_spare),
    .test_enable (test_enable),
    .gclk        (spare_clk)
  );

  always_ff @(posedge shift_clk) begin
    window_body[0] <= window_body[1];
    window_body[1] <= window_body[2];
    window_body[2] <= window_body[3];
    window_body[3] <= window_edge;
  end

  always_ff @(posedge edge_clk) begin
    window_edge <= shift_in;
  end

  always_ff @(posedge spare_clk) begin
    spare <= odd_column;
  end

  // OUTPUTS
  assign rd_en = (state == FILL_0) | (state == FILL_4) | (state == FETCH);
  assign rd_addr = address;
  assign window_start = (state == WAIT) & ~frame_start & ~frame_close & window_ready & ~phase_b;
  assign window_next = (state == EMIT) & handshake & last_column & phase_b & ~frame_close & ~last_window_row;
  assign window_done = state == DONE;

  assign win_valid = state == EMIT;
  assign win_flags[3] = phase_b;
  assign win_flags[2] = (window_row == 12'd0) & ~phase_b & first_column;
  assign win_flags[1] = last_column;
  assign win_flags[0] = (last_window_row & phase_b) | frame_close;

  always_comb begin
    for (int r = 0; r < 5; r++) begin
      for (int c = 0; c < 4; c++) begin
        win_data[12*(5*r+c) +: 12] = window_body[c][12*r +: 12];
      end
      win_data[12*(5*r+4) +: 12] = window_edge[12*r +: 12];
    end
  end

endmodule
