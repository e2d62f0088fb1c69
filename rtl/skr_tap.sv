// IEEE 1149.1 test port with IDCODE, BIST control, BIST result and scan configuration.
module skr_tap #(
  parameter int          LANES = 4,
  parameter logic [31:0] IDCODE = 32'h1534_B001
) (
  input  logic                     jtag_tck,
  input  logic                     jtag_trst_n,
  input  logic                     jtag_tms,
  input  logic                     jtag_tdi,
  output logic                     jtag_tdo,
  output logic                     test_mode,
  output logic                     bist_start,
  input  logic                     bist_done,        // core domain
  input  logic                     bist_refused,     // core domain
  input  logic [6+LANES-1:0]       bist_fail,        // stable while done
  input  logic [8*(6+LANES)-1:0]   bist_fail_addr    // stable while done
);

  localparam int MACROS = 6 + LANES;
  localparam int RESULT_BITS = 2 + 9 * MACROS;

  // CONTROLLER STATES
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] SELECT_DR        = 4'h7;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] SELECT_IR        = 4'h4;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] UPDATE_IR        = 4'hD;

  localparam logic [3:0] INSTR_IDCODE       = 4'b0001;
  localparam logic [3:0] INSTR_BIST_CONTROL = 4'b1000;
  localparam logic [3:0] INSTR_BIST_RESULT  = 4'b1001;
  localparam logic [3:0] INSTR_SCAN_CONFIG  = 4'b1010;

  // CONTROLLER
  // Kept in the standard encoding, so that shift mode can hold the state
  // register at Run-Test/Idle (4'hC) by case analysis.
  (* fsm_encoding = "none" *) logic [3:0] state;
  logic [3:0] state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = jtag_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = jtag_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = jtag_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = jtag_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = jtag_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = jtag_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = jtag_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      ir_shift <= INSTR_IDCODE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {jtag_tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      instruction <= INSTR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= INSTR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  logic select_idcode;
  logic select_bist_control;
  logic select_bist_result;
  logic select_scan_config;
  logic select_bypass;

  assign select_idcode = (instruction == INSTR_IDCODE);
  assign select_bist_control = (instruction == INSTR_BIST_CONTROL);
  assign select_bist_result = (instruction == INSTR_BIST_RESULT);
  assign select_scan_config = (instruction == INSTR_SCAN_CONFIG);
  assign select_bypass = !(select_idcode || select_bist_control || select_bist_result || select_scan_config);

  // RESULT CROSSING
  // Fail flags and addresses are static once done is set, so only done and
  // refused are synchronized and the rest is masked with the synchronized done.
  logic done_sync;
  logic refused_sync;
  logic [RESULT_BITS-1:0] result_capture;

  skr_sync #(.WIDTH(2)) u_status_sync (
    .clk (jtag_tck),
    .d   ({bist_refused, bist_done}),
    .q   ({refused_sync, done_sync})
  );

  always_comb begin
    result_capture[0] = done_sync;
    result_capture[1] = refused_sync;
    for (int m = 0; m < MACROS; m++) begin
      result_capture[2 + 9 * m] = bist_fail[m] & done_sync;
      result_capture[3 + 9 * m +: 8] = bist_fail_addr[8 * m +: 8] & {8{done_sync}};
    end
  end

  // DATA REGISTERS
  // IDCODE shares the low 32 bits of the result shift register.
  logic [RESULT_BITS-1:0] dr_shift;
  logic                   bypass_shift;
  logic                   control_shift;
  logic                   config_shift;

  always_ff @(posedge jtag_tck) begin
    if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        dr_shift[31:0] <= IDCODE;
      end else begin
        dr_shift <= result_capture;
      end
      bypass_shift <= 1'b0;
      control_shift <= bist_start;
    end else if (state == SHIFT_DR) begin
      dr_shift <= {jtag_tdi, dr_shift[RESULT_BITS-1:1]};
      if (select_idcode) begin
        dr_shift[31] <= jtag_tdi;
      end
      bypass_shift <= jtag_tdi;
      control_shift <= jtag_tdi;
    end
  end

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      config_shift <= 1'b0;
    end else if (state == CAPTURE_DR) begin
      config_shift <= test_mode;
    end else if (state == SHIFT_DR) begin
      config_shift <= jtag_tdi;
    end
  end

  // UPDATE REGISTERS
  // The start level is cleared by every capture of BIST_CONTROL and set only
  // by an update that shifted in 1, so each start is a fresh rising edge.
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      bist_start <= 1'b0;
    end else if (select_bist_control && state == CAPTURE_DR) begin
      bist_start <= 1'b0;
    end else if (select_bist_control && state == UPDATE_DR && control_shift) begin
      bist_start <= 1'b1;
    end
  end

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      test_mode <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      test_mode <= 1'b0;
    end else if (select_scan_config && state == UPDATE_DR) begin
      test_mode <= config_shift;
    end
  end

  // TEST DATA OUTPUT
  logic tdo_select;
  logic tdo_data;
  logic tdo_enable;

  always_comb begin
    if (state == SHIFT_IR) begin
      tdo_select = ir_shift[0];
    end else if (select_bypass) begin
      tdo_select = bypass_shift;
    end else if (select_bist_control) begin
      tdo_select = control_shift;
    end else if (select_scan_config) begin
      tdo_select = config_shift;
    end else begin
      tdo_select = dr_shift[0];
    end
  end

  always_ff @(negedge jtag_tck) begin
    tdo_data <= tdo_select;
  end

  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      tdo_enable <= 1'b0;
    end else begin
      tdo_enable <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

  assign jtag_tdo = tdo_data & tdo_enable;

endmodule
