`timescale 1ns/1ps

module skr_steer_equiv_tb;

  // CLOCK AND UNITS
  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               start = 1'b0;
  logic        [25:0] g11 = '0;
  logic signed [26:0] g12 = '0;
  logic        [25:0] g22 = '0;
  logic        [15:0] floor = 16'd1;
  logic        [15:0] gain = 16'd1;
  logic               done;
  logic        [15:0] c11;
  logic signed [15:0] c12;
  logic        [15:0] c22;
  logic               expected_done;
  logic        [15:0] expected_c11;
  logic signed [15:0] expected_c12;
  logic        [15:0] expected_c22;

  initial forever #5 clk = ~clk;

  skr_steer dut (
    .clk   (clk),
    .rst_n (rst_n),
    .start (start),
    .g11   (g11),
    .g12   (g12),
    .g22   (g22),
    .floor (floor),
    .gain  (gain),
    .done  (done),
    .c11   (c11),
    .c12   (c12),
    .c22   (c22)
  );

  skr_steer_reference reference (
    .clk   (clk),
    .rst_n (rst_n),
    .start (start),
    .g11   (g11),
    .g12   (g12),
    .g22   (g22),
    .floor (floor),
    .gain  (gain),
    .done  (expected_done),
    .c11   (expected_c11),
    .c12   (expected_c12),
    .c22   (expected_c22)
  );

  // OPERANDS
  // Covariances are drawn over all bit lengths, so that every alignment
  // window of the determinant and every trace length is reached.
  function automatic logic [25:0] diagonal();
    int pick;
    pick = $urandom_range(99);
    if (pick < 6) return '0;
    if (pick < 10) return '1;
    if (pick < 18) return 26'($urandom_range(7));
    if (pick < 24) return 26'(1) << $urandom_range(25);
    if (pick < 30) return (26'(1) << $urandom_range(25)) - 26'(1);
    return 26'($urandom) >> $urandom_range(25);
  endfunction

  function automatic logic [15:0] setting();
    int pick;
    pick = $urandom_range(99);
    if (pick < 15) return 16'd0;
    if (pick < 30) return 16'hFFFF;
    if (pick < 40) return 16'($urandom_range(3));
    if (pick < 50) return 16'd1 << $urandom_range(15);
    return 16'($urandom) >> $urandom_range(15);
  endfunction

  // g12 near +-sqrt(g11 g22) brings the determinant to zero, a few units
  // either side of it, or below zero.
  function automatic logic signed [26:0] offdiagonal(input logic [25:0] a, input logic [25:0] c);
    int     pick;
    longint magnitude;
    longint limit;
    pick = $urandom_range(99);
    limit = (longint'(1) << 26) - 1;
    if (pick < 5) return '0;
    if (pick < 9) return -27'sd67108864;
    if (pick < 13) return 27'sd67108863;
    if (pick < 20) return 27'($urandom_range(16)) - 27'sd8;
    if (pick < 55) begin
      magnitude = longint'($sqrt(real'(a) * real'(c))) + longint'($urandom_range(6)) - 3;
      if (pick < 40) magnitude = magnitude + longint'($urandom_range(64)) - 32;
      if (magnitude < 0) magnitude = 0;
      if (magnitude > limit) magnitude = limit;
    end else begin
      magnitude = longint'($urandom) >> $urandom_range(31);
      if (magnitude > limit) magnitude = limit;
    end
    return $urandom_range(1) ? -27'(magnitude) : 27'(magnitude);
  endfunction

  // A restart one or two cycles after a start is outside the unit's contract,
  // because the shift and magnitude steps then overwrite the new operands.
  function automatic int start_gap();
    int pick;
    pick = $urandom_range(99);
    if (pick < 50) return 24;
    if (pick < 56) return $urandom_range(20) + 3;
    if (pick < 80) return 24 + $urandom_range(3);
    return 24 + $urandom_range(60);
  endfunction

  // CORNERS SEEN
  // 0 starts, 1 done, 2 tiny trace, 3 determinant clamped, 4 determinant zero,
  // 5 negative g12, 6 g11 and g22 zero, 7 huge diagonal, 8 floor 0, 9 floor FFFF,
  // 10 gain 0, 11 gain FFFF, 12 restart before done, 13 reset within a job,
  // 14 c12 saturated, 15..21 first root windows 2..8, 22 w12 saturated,
  // 23 gain b capped under a nonzero digit
  localparam int CORNERS = 24;
  longint counts[CORNERS];

  task automatic draw_start();
    g11 = diagonal();
    g22 = diagonal();
    g12 = offdiagonal(g11, g22);
    gain = setting();
    if ($urandom_range(199) == 0) floor = setting();
    counts[0]++;
    if (g12 < 0) counts[5]++;
    if (g11 == '0 && g22 == '0) counts[6]++;
    if (g11 == '1 || g22 == '1) counts[7]++;
    if (floor == 16'd0) counts[8]++;
    if (floor == 16'hFFFF) counts[9]++;
    if (gain == 16'd0) counts[10]++;
    if (gain == 16'hFFFF) counts[11]++;
  endtask

  // COMPARE
  longint cycles;
  longint mismatches;
  longint shown;
  int     seed;
  int     gap;
  int     reset_left;
  logic   armed;
  logic   busy;

  initial begin
    cycles = 1000000;
    shown = 10;
    seed = 1;
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("shown=%d", shown));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    mismatches = 0;
    foreach (counts[i]) counts[i] = 0;
    armed = 1'b0;
    busy = 1'b0;
    gap = 3;
    reset_left = 2;

    for (longint cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);

      // The outputs have no reset, so they are compared from the first done on.
      if (done !== expected_done || (armed && (c11 !== expected_c11 || c12 !== expected_c12 || c22 !== expected_c22))) begin
        mismatches++;
        if (mismatches <= shown) begin
          $display("FAIL cycle %0d: done %b c %h %h %h, expected done %b c %h %h %h", cycle,
                   done, c11, c12, c22, expected_done, expected_c11, expected_c12, expected_c22);
        end
      end
      if (expected_done) begin
        armed = 1'b1;
        busy = 1'b0;
        counts[1]++;
        if (expected_c12 == 16'sh7FFF || expected_c12 == -16'sh8000) counts[14]++;
      end

      // decisions of the reference at its DECIDE phase
      if (rst_n && reference.phase == 3'd2 && !start) begin
        if (reference.tiny) counts[2]++;
        if (reference.product[30]) counts[3]++;
        if (reference.product[30:0] == '0) counts[4]++;
        if (!reference.skip_sqrt) counts[15 + (int'(reference.root_bits) - 4) / 2]++;
      end
      if (rst_n && reference.post_step == 3'd3 && reference.w12 == 42'sd1 <<< 40) counts[22]++;
      if (rst_n && reference.digit_delayed_valid && reference.product[41:40] != 2'd0 && reference.digit_delayed != 2'd0) begin
        counts[23]++;
      end

      // STIMULUS
      start = 1'b0;
      if (reset_left > 0) begin
        reset_left--;
        rst_n = reset_left == 0;
      end else if ($urandom_range(9999) == 0) begin
        if (busy) counts[13]++;
        busy = 1'b0;
        reset_left = $urandom_range(3) + 1;
        rst_n = 1'b0;
      end
      gap--;
      if (gap <= 0) begin
        if (busy) counts[12]++;
        start = 1'b1;
        busy = rst_n;
        draw_start();
        gap = start_gap();
      end else if ($urandom_range(3) == 0) begin
        // held ports between starts are not sampled
        g11 = 26'($urandom);
        g12 = 27'($urandom);
        g22 = 26'($urandom);
        gain = 16'($urandom);
      end
    end

    $display("corners: starts %0d, done %0d, tiny %0d, det clamped %0d, det zero %0d, negative offdiagonal %0d, zero diagonal %0d, huge diagonal %0d, zero floor %0d, full floor %0d, zero gain %0d, full gain %0d, restarts %0d, resets in a job %0d, saturated offdiagonal %0d, windows %0d %0d %0d %0d %0d %0d %0d, saturated sum %0d, capped gain %0d",
             counts[0], counts[1], counts[2], counts[3], counts[4], counts[5], counts[6], counts[7], counts[8], counts[9],
             counts[10], counts[11], counts[12], counts[13], counts[14], counts[15], counts[16], counts[17], counts[18],
             counts[19], counts[20], counts[21], counts[22], counts[23]);
    if (mismatches == 0) begin
      $display("STEER EQUIV PASS: %0d cycles compared, seed %0d", cycles, seed);
    end else begin
      $display("STEER EQUIV FAIL: %0d of %0d cycles differ, seed %0d", mismatches, cycles, seed);
      $fatal(1, "units differ");
    end
    $finish;
  end

endmodule
