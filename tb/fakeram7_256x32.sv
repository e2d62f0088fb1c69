// Simulation model of the fakeram7_256x32 macro with stuck-at fault injection.
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] memory [0:255];
  string       path;

  initial begin
    path = skr_fault_pkg::normalize_path($sformatf("%m"));
  end

  // STUCK-AT FAULT
  function automatic logic [31:0] faulty_read(logic [7:0] address);
    logic [31:0] word;
    word = memory[address];
    if (skr_fault_pkg::fault_enable && address == skr_fault_pkg::fault_address) begin
      if (skr_fault_pkg::path_contains(path, skr_fault_pkg::fault_macro_tag)) begin
        word[skr_fault_pkg::fault_bit] = skr_fault_pkg::fault_value;
      end
    end
    return word;
  endfunction

  // A write leaves rd_out unknown, because the design must only use rd_out
  // after a read.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= 'x;
      end else begin
        rd_out <= faulty_read(addr_in);
      end
    end
  end

endmodule
