// Two-flop synchronizer for levels entering a clock domain.
module skr_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;  // first stage, may go metastable

  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
