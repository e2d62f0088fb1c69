// Behavioural model of the kit's integrated clock gate cell, for the project's
// own RTL builds that are not run by the sign-off command (scripts/
// assert_bench.sh). The enable is latched while the clock is low; SE forces it.
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);
  logic enable;

  always_latch begin
    if (!CLK) enable = ENA | SE;
  end

  assign GCLK = CLK & enable;
endmodule
