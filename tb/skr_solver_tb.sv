`timescale 1ns/1ps

module skr_solver_tb #(
  parameter int OFFSET = 24  // context 0 start after the context 1 start of a slot
);

  localparam int SLOT = 64;
  localparam int LATENCY_LIMIT = 47;
  localparam int FIELDS = 27;
  localparam int MAX_VECTORS = 8192;
  localparam int WORDS = 3 + FIELDS * MAX_VECTORS;
  localparam int RING = 128;

  // Field positions in a vector
  localparam int F_INDEX = 0;
  localparam int F_CONTEXT = 1;
  localparam int F_REGULARIZATION = 2;
  localparam int F_MOMENTS = 3;
  localparam int F_RHS = 18;
  localparam int F_BETA0 = 24;
  localparam int F_BETA_X = 25;
  localparam int F_BETA_Y = 26;

  // Moments unit stage of each accumulator
  localparam int MOMENT_STAGE [15] = '{1, 2, 2, 3, 3, 3, 4, 4, 4, 4, 5, 5, 5, 5, 5};
  localparam int RHS_STAGE [6] = '{3, 4, 4, 5, 5, 5};

  // CLOCK AND DUT
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic         start_ctx = 1'b0;
  logic [509:0] moments = '0;
  logic [167:0] rhs = '0;
  logic [15:0]  regularization = '0;
  logic         done;
  logic         done_ctx;
  logic [24:0]  beta0;
  logic [24:0]  beta_x;
  logic [24:0]  beta_y;

  initial forever #5 clk = ~clk;

  skr_solver dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .start_ctx      (start_ctx),
    .moments        (moments),
    .rhs            (rhs),
    .regularization (regularization),
    .done           (done),
    .done_ctx       (done_ctx),
    .beta0          (beta0),
    .beta_x         (beta_x),
    .beta_y         (beta_y)
  );

  // BENCH STATE
  logic [33:0] words [WORDS];
  string vector_file;
  int    vector_count = 0;
  int    latency;
  int    seed = 1;
  int    idle_percent = 10;
  int    reset_count = 3;
  int    shown = 10;
  int    hold = 3;

  int    cycle = 0;
  int    value_errors = 0;
  int    timing_errors = 0;
  int    setup_errors = 0;
  int    checked [2];
  int    dones_seen = 0;
  int    idle_starts = 0;
  int    resets_done = 0;
  int    solves_cut = 0;
  bit    compared [MAX_VECTORS];

  // Expected done per cycle: the cycle, context and vector (-1 for an idle start)
  bit    expect_valid [RING];
  int    expect_cycle [RING];
  bit    expect_ctx [RING];
  int    expect_vector [RING];

  int    queue0 [$];
  int    queue1 [$];

  task automatic value_fail(input string message);
    value_errors++;
    if (value_errors <= shown) $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  task automatic timing_fail(input string message);
    timing_errors++;
    if (timing_errors <= shown) $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  task automatic setup_fail(input string message);
    setup_errors++;
    $display("FAIL %s", message);
  endtask

  function automatic int field(input int vector, input int index);
    return int'(words[2 + FIELDS * vector + index]);
  endfunction

  function automatic logic [33:0] word(input int vector, input int index);
    return words[2 + FIELDS * vector + index];
  endfunction

  // VECTOR FILE
  task automatic read_vectors();
    int trailer;
    for (int i = 0; i < WORDS; i++) words[i] = '1;
    $readmemh(vector_file, words);
    if (words[0] == '1 || words[1] == '1) begin
      setup_fail($sformatf("cannot read vectors from %s", vector_file));
      return;
    end
    vector_count = int'(words[0]);
    if (vector_count < 1 || vector_count > MAX_VECTORS || int'(words[1]) != FIELDS) begin
      setup_fail($sformatf("%s: header gives %0d vectors of %0d fields", vector_file, vector_count, int'(words[1])));
      vector_count = 0;
      return;
    end
    for (int v = 0; v < vector_count; v++) begin
      bit bad;
      bad = field(v, F_INDEX) != v || word(v, F_CONTEXT) > 1 || word(v, F_REGULARIZATION) > 34'hFFFF
          || word(v, F_BETA0) >> 25 != 0 || word(v, F_BETA_X) >> 25 != 0 || word(v, F_BETA_Y) >> 25 != 0;
      for (int i = 0; i < 6; i++) bad |= word(v, F_RHS + i) >> 28 != 0;
      if (bad) begin
        setup_fail($sformatf("%s: vector %0d malformed", vector_file, v));
        vector_count = 0;
        return;
      end
    end
    trailer = int'(words[2 + FIELDS * vector_count]);
    if (trailer != vector_count) begin
      setup_fail($sformatf("%s: no trailer after vector %0d", vector_file, vector_count - 1));
      vector_count = 0;
    end
  endtask

  function automatic logic [509:0] vector_moments(input int vector);
    logic [509:0] bus;
    for (int i = 0; i < 15; i++) bus[34 * i +: 34] = word(vector, F_MOMENTS + i);
    return bus;
  endfunction

  function automatic logic [167:0] vector_rhs(input int vector);
    logic [167:0] bus;
    for (int i = 0; i < 6; i++) bus[28 * i +: 28] = 28'(word(vector, F_RHS + i));
    return bus;
  endfunction

  function automatic logic [511:0] noise();
    logic [511:0] bus;
    for (int i = 0; i < 16; i++) bus[32 * i +: 32] = $urandom;
    return bus;
  endfunction

  // OUTPUT CHECK
  // Runs at every falling edge, before the inputs of the cycle are driven.
  // The outputs then show the rising edge that began the cycle.
  task automatic check_outputs();
    int slot;
    slot = cycle % RING;
    if (expect_valid[slot] && expect_cycle[slot] == cycle) begin
      int vector;
      vector = expect_vector[slot];
      expect_valid[slot] = 1'b0;
      if (done !== 1'b1) begin
        timing_fail($sformatf("no done for the context %0d start of cycle %0d", expect_ctx[slot], cycle - latency - 1));
      end else if (done_ctx !== expect_ctx[slot]) begin
        timing_fail($sformatf("done_ctx %b for the context %0d start of cycle %0d", done_ctx, expect_ctx[slot],
                              cycle - latency - 1));
      end else begin
        dones_seen++;
        if (vector >= 0) begin
          if (expect_ctx[slot] == 1'b0) begin
            if (beta_x !== 25'(word(vector, F_BETA_X))) begin
              value_fail($sformatf("vector %0d context 0 regularization %0d: beta_x %07h, expected %07h",
                                   vector, field(vector, F_REGULARIZATION), beta_x, word(vector, F_BETA_X)));
            end
            if (beta_y !== 25'(word(vector, F_BETA_Y))) begin
              value_fail($sformatf("vector %0d context 0 regularization %0d: beta_y %07h, expected %07h",
                                   vector, field(vector, F_REGULARIZATION), beta_y, word(vector, F_BETA_Y)));
            end
          end else if (beta0 !== 25'(word(vector, F_BETA0))) begin
            value_fail($sformatf("vector %0d context 1 regularization %0d: beta0 %07h, expected %07h",
                                 vector, field(vector, F_REGULARIZATION), beta0, word(vector, F_BETA0)));
          end
          compared[vector] = 1'b1;
          checked[expect_ctx[slot]]++;
        end
      end
    end else if (done !== 1'b0) begin
      timing_fail($sformatf("done %b (done_ctx %b) with no solve due", done, done_ctx));
    end
  endtask

  task automatic tick();
    @(negedge clk);
    cycle++;
    check_outputs();
  endtask

  function automatic bit real_pending();
    for (int i = 0; i < RING; i++) begin
      if (expect_valid[i] && expect_vector[i] >= 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  // STIMULUS
  int  sample_vector = -2;  // vector whose moments the next cycle carries, -1 for noise of an idle start
  int  position = -1;       // cycles since the last sampling cycle, -1 after a reset
  int  groups [$];          // first vector of each regularization group
  int  group = 0;
  bit  first_slot = 1'b1;   // context 1 has no job in the first slot of a run
  int  issued = 0;
  int  next_reset = 0;
  int  reset_phase = -1;

  task automatic issue(input bit ctx);
    int vector;
    int slot;
    vector = -1;
    if (!(first_slot && ctx) && int'($urandom_range(99)) >= idle_percent) begin
      if (ctx == 1'b0 && queue0.size() > 0) vector = queue0.pop_front();
      if (ctx == 1'b1 && queue1.size() > 0) vector = queue1.pop_front();
    end
    if (vector < 0) idle_starts++;
    else issued++;
    start = 1'b1;
    start_ctx = ctx;
    sample_vector = vector;
    slot = (cycle + 1 + latency) % RING;
    if (expect_valid[slot]) begin
      setup_fail($sformatf("two dones due in cycle %0d", cycle + 1 + latency));
    end
    expect_valid[slot] = 1'b1;
    expect_cycle[slot] = cycle + 1 + latency;
    expect_ctx[slot] = ctx;
    expect_vector[slot] = vector;
  endtask

  // Holds the reset from this cycle for length cycles. The next driven cycle
  // releases it. Solves cut by the reset are dropped, and their vectors go
  // back to the front of their queues.
  task automatic reset_solver(input int length);
    int requeue [$];
    for (int i = 0; i < RING; i++) begin
      if (expect_valid[i] && expect_vector[i] >= 0) requeue.push_back(expect_vector[i]);
      solves_cut += int'(expect_valid[i]);
      expect_valid[i] = 1'b0;
    end
    requeue.sort();
    while (requeue.size() > 0) begin
      int vector;
      vector = requeue.pop_back();
      if (field(vector, F_CONTEXT) == 0) queue0.push_front(vector);
      else queue1.push_front(vector);
      issued--;
    end
    rst_n = 1'b0;
    start = 1'b0;
    sample_vector = -2;
    position = -1;
    for (int i = 1; i < length; i++) begin
      tick();
      moments = 510'(noise());
      rhs = 168'(noise());
      start_ctx = 1'(($urandom));
    end
  endtask

  task automatic load_group(input int index);
    int last;
    last = index + 1 < groups.size() ? groups[index + 1] : vector_count;
    regularization = 16'(word(groups[index], F_REGULARIZATION));
    for (int v = groups[index]; v < last; v++) begin
      if (field(v, F_CONTEXT) == 0) queue0.push_back(v);
      else queue1.push_back(v);
    end
  endtask

  // PORT HOLD
  // The ports change as the lane's accumulators do. After a sampling cycle a
  // moment of stage k holds to position k + hold and is noise from then on.
  // The lane holds context 0 longer, but both contexts share the positions.
  task automatic change_ports();
    logic [509:0] fresh_moments;
    logic [167:0] fresh_rhs;
    fresh_moments = 510'(noise());
    fresh_rhs = 168'(noise());
    if (position >= 0) position++;
    for (int i = 0; i < 15; i++) begin
      if (position < 0 || position > MOMENT_STAGE[i] + hold) moments[34 * i +: 34] = fresh_moments[34 * i +: 34];
    end
    for (int i = 0; i < 6; i++) begin
      if (position < 0 || position > RHS_STAGE[i] + hold) rhs[28 * i +: 28] = fresh_rhs[28 * i +: 28];
    end
  endtask

  // Drives one cycle of the slot at phase. Returns 1 when a reset was run, so
  // that the caller starts a new run.
  task automatic drive_cycle(input int phase, output bit was_reset);
    was_reset = 1'b0;
    rst_n = 1'b1;
    start = 1'b0;
    start_ctx = 1'(($urandom));
    if (sample_vector >= 0) begin
      moments = vector_moments(sample_vector);
      rhs = vector_rhs(sample_vector);
      position = 0;
    end else if (sample_vector == -1) begin
      moments = 510'(noise());
      rhs = 168'(noise());
      position = 0;
    end else begin
      change_ports();
    end
    sample_vector = -2;
    if (reset_phase >= 0 && phase == reset_phase) begin
      reset_phase = -1;
      reset_solver(4 + int'($urandom_range(6)));
      resets_done++;
      was_reset = 1'b1;
      return;
    end
    if (phase == 0) issue(1'b1);
    if (phase == OFFSET) issue(1'b0);
  endtask

  // MAIN
  initial begin
    int limit;
    int lead;
    bit finished;
    bit was_reset;
    int tail;

    if (!$value$plusargs("vectors=%s", vector_file)) vector_file = "tests/cases/solver_vectors.hex";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("idle_percent=%d", idle_percent));
    void'($value$plusargs("resets=%d", reset_count));
    void'($value$plusargs("shown=%d", shown));
    void'($value$plusargs("hold=%d", hold));
    latency = dut.LATENCY;
    if ($value$plusargs("latency=%d", latency)) begin
      $display("bench takes LATENCY as %0d in place of the solver's %0d", latency, dut.LATENCY);
    end
    $display("solver LATENCY %0d, context 0 starts %0d cycles after context 1, vectors %s", latency, OFFSET,
             vector_file);
    $display("ports hold a stage-k moment to position k + %0d after sampling", hold);

    if (OFFSET < 1 || OFFSET >= SLOT) setup_fail($sformatf("OFFSET %0d outside 1 to %0d", OFFSET, SLOT - 1));
    if (latency > LATENCY_LIMIT) begin
      setup_fail($sformatf("LATENCY %0d is above the %0d cycles a solve may take", latency, LATENCY_LIMIT));
    end
    if (latency < 1 || latency + 2 > RING) setup_fail($sformatf("LATENCY %0d cannot be checked", latency));
    read_vectors();
    if (latency < 1 || latency + 2 > RING || vector_count == 0) begin
      $display("SOLVER BENCH FAIL: cannot run");
      $fatal(1);
    end

    for (int v = 0; v < vector_count; v++) begin
      if (v == 0 || word(v, F_REGULARIZATION) != word(v - 1, F_REGULARIZATION)) groups.push_back(v);
      compared[v] = 1'b0;
    end
    for (int i = 0; i < RING; i++) expect_valid[i] = 1'b0;
    checked[0] = 0;
    checked[1] = 0;
    limit = 200 * vector_count + 20000;

    // reset, then the first group
    load_group(0);
    moments = 510'(noise());
    rhs = 168'(noise());
    reset_solver(8);
    resets_done = 0;
    solves_cut = 0;
    next_reset = reset_count > 0 ? vector_count / (reset_count + 1) : vector_count + 1;
    finished = 1'b0;
    tail = 0;
    while (!finished && cycle < limit) begin
      // The lane's clock stops while it has no work, so from reset release the
      // solver sees at most a few cycles before the first slot.
      lead = int'($urandom_range(3));
      for (int i = 0; i < lead; i++) begin
        tick();
        drive_cycle(-1, was_reset);
      end
      first_slot = 1'b1;
      was_reset = 1'b0;

      // slots back to back until a reset or the end
      while (!was_reset && !finished && cycle < limit) begin
        if (queue0.size() == 0 && queue1.size() == 0 && !real_pending()) begin
          if (group + 1 < groups.size()) begin
            group++;
            load_group(group);
            first_slot = 1'b1;
          end else begin
            tail++;
            finished = tail > 2;
          end
        end
        if (resets_done < reset_count && issued >= next_reset && reset_phase < 0) begin
          reset_phase = 1 + int'($urandom_range(SLOT - 2));
          next_reset += vector_count / (reset_count + 1);
        end
        for (int phase = 0; phase < SLOT && !was_reset && !finished; phase++) begin
          tick();
          drive_cycle(phase, was_reset);
        end
        first_slot = 1'b0;
      end
    end
    start = 1'b0;
    tick();

    // summary
    if (cycle >= limit) setup_fail($sformatf("bench still running after %0d cycles", limit));
    for (int v = 0; v < vector_count; v++) begin
      if (!compared[v]) begin
        setup_fail($sformatf("vector %0d never compared", v));
        break;
      end
    end
    if (value_errors == 0 && timing_errors == 0 && setup_errors == 0) begin
      $display("%s%s", $sformatf("SOLVER BENCH PASS: %0d vectors (%0d context 0, %0d context 1) match, ", vector_count,
                                 checked[0], checked[1]),
               $sformatf("%0d dones at LATENCY %0d, %0d idle starts, %0d resets cutting %0d solves, %0d cycles",
                         dones_seen, latency, idle_starts, resets_done, solves_cut, cycle));
      $finish;
    end else begin
      $display("%s%s", $sformatf("SOLVER BENCH FAIL: %0d value mismatches, %0d timing errors, %0d other errors; ",
                                 value_errors, timing_errors, setup_errors),
               $sformatf("%0d of %0d vectors compared, %0d dones at LATENCY %0d", checked[0] + checked[1],
                         vector_count, dones_seen, latency));
      $fatal(1);
    end
  end

endmodule
