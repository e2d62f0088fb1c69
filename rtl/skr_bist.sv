// March C- memory BIST controller driving every SRAM wrapper in parallel.
module skr_bist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,     // scan enable, forces the clock gate on
  input  logic       start_level,     // TCK domain
  input  logic       idle,
  input  logic       table_busy,
  output logic       bist_pending,
  output logic       bist_running,
  output logic       bist_done,
  output logic       bist_refused,
  output logic       refused_event,
  output logic       bist_active,
  output logic       bist_en,
  output logic       bist_we,
  output logic [7:0] bist_addr,
  output logic       bist_data,
  output logic       bist_check,
  output logic       bist_expect,
  output logic       bist_clear
);

  // START
  logic start_sync;
  logic start_previous;
  logic start_edge;
  logic accept;
  logic refuse;

  skr_sync #(.WIDTH(1)) u_start_sync (
    .clk (clk),
    .d   (start_level),
    .q   (start_sync)
  );

  // The edge detector follows the level through reset, so a level that is
  // already high when reset ends does not start a run.
  always_ff @(posedge clk) begin
    start_previous <= start_sync;
  end

  assign start_edge = start_sync && !start_previous;

  // A start waits for a table access in flight, then runs or is refused
  assign accept = bist_pending && !table_busy && idle;
  assign refuse = (bist_pending && !table_busy && !idle) || (start_edge && bist_running);

  logic sequence_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_pending <= 1'b0;
      bist_running <= 1'b0;
      bist_done <= 1'b0;
      bist_refused <= 1'b0;
      refused_event <= 1'b0;
    end else begin
      refused_event <= refuse;
      if (start_edge && !bist_running) begin
        bist_pending <= 1'b1;
      end else if (bist_pending && !table_busy) begin
        bist_pending <= 1'b0;
      end
      if (accept) begin
        bist_running <= 1'b1;
        bist_done <= 1'b0;
        bist_refused <= 1'b0;
      end else if (sequence_end) begin
        bist_running <= 1'b0;
        bist_done <= 1'b1;
      end
      if (refuse) begin
        bist_refused <= 1'b1;
      end
    end
  end

  // SEQUENCER CLOCK
  logic sequencer_clk;

  skr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (bist_pending || bist_running || !rst_n),
    .test_enable (test_enable),
    .gclk        (sequencer_clk)
  );

  // MARCH C- SEQUENCE
  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
  // 4 down(r1,w0), 5 up(r0). Down elements drive the inverted counter.
  logic [2:0] element;
  logic [7:0] address;
  logic       second;          // write half of a read-write element
  logic       issuing;
  logic [2:0] check_pipe;
  logic [2:0] expect_pipe;
  logic       read_write;
  logic       is_write;
  logic       read_value;
  logic       write_value;
  logic       down;
  logic       last_address;

  assign read_write = (element != 3'd0) && (element != 3'd5);
  assign is_write = (element == 3'd0) || second;
  assign read_value = (element == 3'd2) || (element == 3'd4);
  assign write_value = (element == 3'd1) || (element == 3'd3);
  assign down = (element == 3'd3) || (element == 3'd4);
  assign last_address = (address == 8'd255);
  assign sequence_end = bist_running && !issuing && !bist_en && (check_pipe == 3'd0) && !bist_clear;

  always_ff @(posedge sequencer_clk) begin
    if (!rst_n) begin
      element <= 3'd0;
      address <= 8'd0;
      second <= 1'b0;
      issuing <= 1'b0;
      check_pipe <= 3'd0;
      expect_pipe <= 3'd0;
      bist_active <= 1'b0;
      bist_en <= 1'b0;
      bist_we <= 1'b0;
      bist_addr <= 8'd0;
      bist_data <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_clear <= accept;
      check_pipe <= {check_pipe[1:0], issuing && !is_write};
      expect_pipe <= {expect_pipe[1:0], read_value};
      if (accept) begin
        bist_active <= 1'b1;
        issuing <= 1'b1;
        element <= 3'd0;
        address <= 8'd0;
        second <= 1'b0;
      end else if (issuing) begin
        bist_en <= 1'b1;
        bist_we <= is_write;
        bist_addr <= down ? ~address : address;
        bist_data <= write_value;
        if (read_write && !second) begin
          second <= 1'b1;
        end else begin
          second <= 1'b0;
          address <= address + 8'd1;
          if (last_address) begin
            element <= element + 3'd1;
            if (element == 3'd5) begin
              issuing <= 1'b0;
            end
          end
        end
      end else begin
        bist_en <= 1'b0;
        bist_we <= 1'b0;
        if (sequence_end) begin
          bist_active <= 1'b0;
        end
      end
    end
  end

  // Each wrapper compares the read issued two cycles before bist_check
  assign bist_check = check_pipe[2];
  assign bist_expect = expect_pipe[2];

endmodule
