// 256x32 single-port SRAM with its memory BIST mux, comparator and result.
module skr_sram_256x32 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic        bist_active,
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail,
  output logic [7:0]  bist_fail_addr
);

  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [31:0] macro_wdata;
  logic [31:0] macro_rdata;

  // INPUT MUX
  assign macro_ce = bist_active ? bist_en : ce;
  assign macro_we = bist_active ? bist_we : we;
  assign macro_addr = bist_active ? bist_addr : addr;
  assign macro_wdata = bist_active ? {32{bist_data}} : wdata;

  fakeram7_256x32 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  assign rdata = macro_rdata;

  // COMPARE PIPELINE
  // The word is reduced to two flags in the cycle after the read, so the
  // 32-bit compare does not share a cycle with the macro access time and
  // the routing of bist_expect.
  logic       read_has_one;   // some bit of the word read is 1
  logic       read_has_zero;  // some bit of the word read is 0
  logic [7:0] addr_delay1;
  logic [7:0] addr_delay2;
  logic       mismatch;

  always_ff @(posedge clk) begin
    addr_delay1 <= bist_addr;
    addr_delay2 <= addr_delay1;
    read_has_one <= |macro_rdata;
    read_has_zero <= ~&macro_rdata;
  end

  assign mismatch = bist_expect ? read_has_zero : read_has_one;

  // RESULT
  // Kept through core reset, cleared only when a new run starts.
  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
      bist_fail_addr <= 8'd0;
    end else if (bist_check && mismatch && !bist_fail) begin
      bist_fail <= 1'b1;
      bist_fail_addr <= addr_delay2;
    end
  end

endmodule
