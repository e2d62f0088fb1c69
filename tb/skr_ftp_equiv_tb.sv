`timescale 1ns/1ps

module skr_ftp_equiv_tb #(
  parameter int WIDTH = 17
);

  localparam int WORD = WIDTH + 9;
  localparam int LATENCY = 4;

  // CLOCK AND UNITS
  logic            clk = 1'b0;
  logic [WORD-1:0] a = '0;
  logic [WORD-1:0] b = '0;
  logic [WORD-1:0] c = '0;
  logic [WORD-1:0] d = '0;
  logic            scaled = 1'b0;
  logic            negate = 1'b1;
  logic            floor = 1'b0;
  logic [WORD-1:0] result;
  logic [WORD-1:0] expected;
  logic            floored;
  logic            expected_floored;

  initial forever #5 clk = ~clk;

  skr_ftp #(.WIDTH(WIDTH)) dut (
    .clk     (clk),
    .a       (a),
    .b       (b),
    .c       (c),
    .d       (d),
    .scaled  (scaled),
    .negate  (negate),
    .floor   (floor),
    .floored (floored),
    .result  (result)
  );

  skr_ftp_reference #(.WIDTH(WIDTH)) reference (
    .clk     (clk),
    .a       (a),
    .b       (b),
    .c       (c),
    .d       (d),
    .scaled  (scaled),
    .negate  (negate),
    .floor   (floor),
    .floored (expected_floored),
    .result  (expected)
  );

  // OPERANDS
  function automatic logic [WIDTH-1:0] mantissa();
    int pick;
    pick = $urandom_range(99);
    if (pick < 8) return '0;
    if (pick < 16) return '1;
    if (pick < 22) return WIDTH'(1) << $urandom_range(WIDTH - 1);
    if (pick < 28) return ~(WIDTH'(1) << $urandom_range(WIDTH - 1));
    if (pick < 34) return WIDTH'($urandom_range(15));
    if (pick < 40) return {1'b1, (WIDTH - 1)'(0)} | WIDTH'($urandom_range(7));
    if (pick < 46) return WIDTH'($urandom) & (WIDTH'(-1) << $urandom_range(WIDTH - 1));
    return WIDTH'($urandom);
  endfunction

  function automatic logic [7:0] exponent();
    int pick;
    pick = $urandom_range(99);
    if (pick < 5) return 8'd0;
    if (pick < 10) return 8'd255;
    if (pick < 20) return 8'(8'd120 + 8'($urandom_range(16)));
    return 8'($urandom);
  endfunction

  function automatic int product_gap();
    int pick;
    pick = $urandom_range(11);
    case (pick)
      0, 1, 2: return $urandom_range(4) - 2;
      3: return $urandom_range(4) + 61;
      4: return -($urandom_range(4) + 61);
      5: return $urandom_range(2) + 16;
      6: return -($urandom_range(2) + 16);
      default: return $urandom_range(160) - 80;
    endcase
  endfunction

  // The exponent of d is chosen to give the wanted gap between the products
  // where that fits in eight bits, and at random otherwise.
  logic [7:0] exponent_a;
  logic [7:0] exponent_b;
  logic [7:0] exponent_c;
  logic [7:0] exponent_d;
  int         wanted;
  int         shape;
  longint     counts[8];

  task automatic draw();
    shape = $urandom_range(9);
    exponent_a = exponent();
    exponent_b = exponent();
    exponent_c = exponent();
    scaled = $urandom_range(2) == 0;
    if (shape < 3) begin
      // scaled-mode limits, e_a - e_c around +-127
      scaled = 1'b1;
      wanted = ($urandom_range(1) ? 127 : -127) + $urandom_range(4) - 2;
      if (int'(exponent_a) - wanted >= 0 && int'(exponent_a) - wanted <= 255) begin
        exponent_c = 8'(int'(exponent_a) - wanted);
      end else begin
        exponent_a = 8'(int'(exponent_c) + wanted);
      end
    end
    wanted = int'(exponent_a) + int'(exponent_b) - int'(exponent_c) - product_gap();
    exponent_d = (shape < 8 && wanted >= 0 && wanted <= 255) ? 8'(wanted) : exponent();
    a = {1'($urandom), exponent_a, mantissa()};
    b = {1'($urandom), exponent_b, mantissa()};
    c = {1'($urandom), exponent_c, mantissa()};
    d = {1'($urandom), exponent_d, mantissa()};
    negate = $urandom_range(3) != 0;
    floor = $urandom_range(1) == 1;

    // CORNERS SEEN
    if (scaled && int'(exponent_a) - int'(exponent_c) < -127) counts[0]++;
    if (scaled && int'(exponent_a) - int'(exponent_c) > 127) counts[1]++;
    if (a[WIDTH-1:0] == '0 || b[WIDTH-1:0] == '0 || c[WIDTH-1:0] == '0 || d[WIDTH-1:0] == '0) counts[2]++;
    if (a[WIDTH-1:0] == '1 && b[WIDTH-1:0] == '1) counts[3]++;
    if (int'(exponent_a) + int'(exponent_b) == int'(exponent_c) + int'(exponent_d)) counts[4]++;
    wanted = int'(exponent_a) + int'(exponent_b) - int'(exponent_c) - int'(exponent_d);
    if (wanted == 63 || wanted == 64 || wanted == -63 || wanted == -64) counts[5]++;
    if (wanted == 1 || wanted == -1 || wanted == 2 || wanted == -2) counts[6]++;
    if (floor) counts[7]++;
  endtask

  // COMPARE
  longint cycles;
  longint compared;
  longint mismatches;
  longint floors;
  longint shown;
  int     seed;

  initial begin
    cycles = 1000000;
    shown = 10;
    seed = 1;
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("shown=%d", shown));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    compared = 0;
    mismatches = 0;
    floors = 0;
    foreach (counts[i]) counts[i] = 0;

    for (longint cycle = 0; cycle < cycles + LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY) begin
        compared++;
        if (expected_floored) floors++;
        if (result !== expected || floored !== expected_floored) begin
          mismatches++;
          if (mismatches <= shown) begin
            $display("FAIL cycle %0d: result %h floored %b, expected %h floored %b",
                     cycle, result, floored, expected, expected_floored);
          end
        end
      end
      draw();
    end

    $display("corners: c saturated %0d, c zero %0d, zero mantissa %0d, all-ones a b %0d, equal products %0d, gap 63/64 %0d, gap 1/2 %0d, floor on %0d, floored %0d",
             counts[0], counts[1], counts[2], counts[3], counts[4], counts[5], counts[6], counts[7], floors);
    if (mismatches == 0 && compared == cycles) begin
      $display("FTP EQUIV PASS: %0d cycles compared, seed %0d", compared, seed);
    end else begin
      $display("FTP EQUIV FAIL: %0d of %0d cycles differ, seed %0d", mismatches, compared, seed);
      $fatal(1, "units differ");
    end
    $finish;
  end

endmodule
