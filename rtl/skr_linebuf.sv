// Six-row line buffer ring with window advance and row edge replication.
module skr_linebuf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         frame_start,
  input  logic [11:0]  frame_height,

  // row writes
  input  logic         wr_en,
  input  logic [2:0]   wr_slot,
  input  logic [7:0]   wr_addr,
  input  logic [23:0]  wr_data,
  input  logic         row_done,
  output logic [11:0]  write_limit,   // rows below this may be written

  // window reads
  input  logic         window_start,
  input  logic         window_next,
  output logic         window_ready,
  output logic [11:0]  window_row,
  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  output logic [119:0] rd_data,       // window row r at [24r +: 24]

  // memory test
  input  logic         bist_active,
  input  logic         bist_en,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic [5:0]   bist_fail,
  output logic [47:0]  bist_fail_addr
);

  // RING COUNTERS
  logic [11:0] rows_done;
  logic [11:0] y;
  logic [2:0]  y_slot;
  logic        started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_done <= 12'd0;
      y <= 12'd0;
      y_slot <= 3'd0;
      started <= 1'b0;
      write_limit <= 12'd3;
    end else if (frame_start) begin
      rows_done <= 12'd0;
      y <= 12'd0;
      y_slot <= 3'd0;
      started <= 1'b0;
      write_limit <= 12'd3;
    end else begin
      if (row_done) begin
        rows_done <= rows_done + 12'd1;
      end
      if (window_next) begin
        y <= y + 12'd1;
        y_slot <= (y_slot == 3'd5) ? 3'd0 : y_slot + 3'd1;
        started <= 1'b0;
      end else if (window_start) begin
        started <= 1'b1;
      end
      write_limit <= y + {11'd0, started} + 12'd3;
    end
  end

  // Window y needs rows up to min(y+2, H-1).
  logic [12:0] rows_needed;

  assign rows_needed = {1'b0, y} + 13'd3;
  assign window_ready = ({1'b0, rows_done} >= rows_needed) | (rows_done >= frame_height);
  assign window_row = y;

  // ROW MAP
  // Window row r holds input row y+r-2, clamped to 0..H-1, in slot (row mod 6).
  logic        top_0;
  logic        top_1;
  logic        bottom_0;
  logic        bottom_1;
  logic [2:0]  row_slot [5];
  logic [4:0][2:0] row_slot_q;
  logic [5:0]  read_mask;

  assign top_0 = y == 12'd0;
  assign top_1 = y == 12'd1;
  assign bottom_0 = y == frame_height - 12'd1;
  assign bottom_1 = y == frame_height - 12'd2;

  always_comb begin
    for (int r = 0; r < 5; r++) begin
      int offset;
      int position;
      offset = r - 2;
      if (top_0 && offset < 0) begin
        offset = 0;
      end
      if (top_1 && offset < -1) begin
        offset = -1;
      end
      if (bottom_0 && offset > 0) begin
        offset = 0;
      end
      if (bottom_1 && offset > 1) begin
        offset = 1;
      end
      position = int'(y_slot) + offset + 6;
      if (position >= 12) begin
        position = position - 12;
      end else if (position >= 6) begin
        position = position - 6;
      end
      row_slot[r] = 3'(position);
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 5; r++) begin
      row_slot_q[r] <= row_slot[r];
    end
  end

  always_comb begin
    read_mask = 6'd0;
    for (int r = 0; r < 5; r++) begin
      read_mask[row_slot_q[r]] = 1'b1;
    end
  end

  // MACRO PORTS
  logic        ce [6];
  logic        we [6];
  logic [7:0]  addr [6];
  logic [31:0] wdata;
  logic [31:0] rdata [6];

  assign wdata = {8'd0, wr_data};

  always_comb begin
    for (int m = 0; m < 6; m++) begin
      we[m] = wr_en && (wr_slot == 3'(m));
      ce[m] = we[m] || (rd_en && read_mask[m]);
      addr[m] = we[m] ? wr_addr : rd_addr;
    end
  end

  always_comb begin
    for (int r = 0; r < 5; r++) begin
      rd_data[24*r +: 24] = rdata[row_slot_q[r]][23:0];
    end
  end

  // LINE BUFFER MACROS
  skr_sram_256x32 u_sram_0 (
    .clk            (clk),
    .ce             (ce[0]),
    .we             (we[0]),
    .addr           (addr[0]),
    .wdata          (wdata),
    .rdata          (rdata[0]),
    .bist_active    (bist_active),
    .bist_en        (bist_en),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[0]),
    .bist_fail_addr (bist_fail_addr[7:0])
  );

  skr_sram_256x32 u_sram_1 (
    .clk            (clk),
    .ce             (ce[1]),
    .we             (we[1]),
    .addr           (addr[1]),
    .wdata          (wdata),
    .rdata          (rdata[1]),
    .bist_active    (bist_active),
    .bist_en        (bist_en),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[1]),
    .bist_fail_addr (bist_fail_addr[15:8])
  );

  skr_sram_256x32 u_sram_2 (
    .clk            (clk),
    .ce             (ce[2]),
    .we             (we[2]),
    .addr           (addr[2]),
    .wdata          (wdata),
    .rdata          (rdata[2]),
    .bist_active    (bist_active),
    .bist_en        (bist_en),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[2]),
    .bist_fail_addr (bist_fail_addr[23:16])
  );

  skr_sram_256x32 u_sram_3 (
    .clk            (clk),
    .ce             (ce[3]),
    .we             (we[3]),
    .addr           (addr[3]),
    .wdata          (wdata),
    .rdata          (rdata[3]),
    .bist_active    (bist_active),
    .bist_en        (bist_en),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[3]),
    .bist_fail_addr (bist_fail_addr[31:24])
  );

  skr_sram_256x32 u_sram_4 (
    .clk            (clk),
    .ce             (ce[4]),
    .we             (we[4]),
    .addr           (addr[4]),
    .wdata          (wdata),
    .rdata          (rdata[4]),
    .bist_active    (bist_active),
    .bist_en        (bist_en),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[4]),
    .bist_fail_addr (bist_fail_addr[39:32])
  );

  skr_sram_256x32 u_sram_5 (
    .clk            (clk),
    .ce             (ce[5]),
    .we             (we[5]),
    .addr           (addr[5]),
    .wdata          (wdata),
    .rdata          (rdata[5]),
    .bist_active    (bist_active),
    .bist_en        (bist_en),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[5]),
    .bist_fail_addr (bist_fail_addr[47:40])
  );

  // RING CHECK
  // Reads and writes never meet on one macro while the ring rules hold.
  always_ff @(posedge clk) begin
    if (rst_n && wr_en && rd_en) begin
      assert (!read_mask[wr_slot]);
    end
  end

endmodule
