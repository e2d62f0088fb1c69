// Three job buffers, filled in turn from the job bus and read by the passes.
module skr_lane_jobs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,           // beat addressed to this lane
  input  logic [2:0]  beat,
  input  logic [63:0] data,
  output logic        complete,        // beat 5 written this cycle
  output logic [1:0]  complete_buffer,
  input  logic [1:0]  tap_buffer,
  input  logic [47:0] tap_select,      // one-hot {buffer, row, column}
  output logic [11:0] tap_pixel,
  output logic [1:0]  tap_phase,       // {b, a}
  input  logic [1:0]  steer_buffer,
  output logic [47:0] steer_c,         // {C22, C12, C11}
  input  logic [1:0]  refine_buffer,
  output logic [78:0] covariance,      // {G22, G12, G11}
  input  logic [1:0]  flag_buffer,
  output logic [2:0]  flags            // {eof, eol, sof}
);

  localparam int BUFFERS = 3;
  localparam int BITS = 324;

  logic [BITS-1:0] job [BUFFERS];
  logic [1:0]      write_buffer;

  // FILL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_buffer <= 2'd0;
    end else if (write && beat == 3'd5) begin
      write_buffer <= write_buffer == 2'd2 ? 2'd0 : write_buffer + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < BUFFERS; index++) begin
      if (write && write_buffer == 2'(index)) begin
        case (beat)
          3'd0: job[index][63:0] <= data;
          3'd1: job[index][127:64] <= data;
          3'd2: job[index][191:128] <= data;
          3'd3: job[index][255:192] <= data;
          3'd4: job[index][319:256] <= data;
          default: job[index][323:320] <= data[3:0];
        endcase
      end
    end
  end

  assign complete = write && beat == 3'd5;
  assign complete_buffer = write_buffer;

  // READ
  always_comb begin
    tap_pixel = 12'd0;
    for (int index = 0; index < BUFFERS; index++) begin
      for (int pixel = 0; pixel < 16; pixel++) begin
        tap_pixel = tap_pixel | (job[index][12 * pixel +: 12] & {12{tap_select[16 * index + pixel]}});
      end
    end
  end

  always_comb begin
    case (tap_buffer)
      2'd0: tap_phase = job[0][320:319];
      2'd1: tap_phase = job[1][320:319];
      default: tap_phase = job[2][320:319];
    endcase
    case (steer_buffer)
      2'd0: steer_c = job[0][318:271];
      2'd1: steer_c = job[1][318:271];
      default: steer_c = job[2][318:271];
    endcase
    case (refine_buffer)
      2'd0: covariance = job[0][270:192];
      2'd1: covariance = job[1][270:192];
      default: covariance = job[2][270:192];
    endcase
    case (flag_buffer)
      2'd0: flags = job[0][323:321];
      2'd1: flags = job[1][323:321];
      default: flags = job[2][323:321];
    endcase
  end

endmodule
