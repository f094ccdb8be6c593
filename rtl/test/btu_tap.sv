module btu_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        mbist_start_level,
  input  logic        mbist_done,
  input  logic [15:0] mbist_status
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'h0,
    RUN_TEST_IDLE    = 4'h1,
    SELECT_DR_SCAN   = 4'h2,
    CAPTURE_DR       = 4'h3,
    SHIFT_DR         = 4'h4,
    EXIT1_DR         = 4'h5,
    PAUSE_DR         = 4'h6,
    EXIT2_DR         = 4'h7,
    UPDATE_DR        = 4'h8,
    SELECT_IR_SCAN   = 4'h9,
    CAPTURE_IR       = 4'hA,
    SHIFT_IR         = 4'hB,
    EXIT1_IR         = 4'hC,
    PAUSE_IR         = 4'hD,
    EXIT2_IR         = 4'hE,
    UPDATE_IR        = 4'hF
  } tap_state_t;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h0B7D_0001;

  tap_state_t state;
  tap_state_t state_next;
  logic [3:0] ir_shift;
  logic [3:0] instruction;
  logic [31:0] dr_shift;
  logic done_sync;
  logic done_seen;
  logic [15:0] status_held;
  logic start_write;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_IDCODE;
      instruction <= IR_IDCODE;
    end else begin
      if (state == CAPTURE_IR)
        ir_shift <= 4'b0001;
      else if (state == SHIFT_IR)
        ir_shift <= {tdi, ir_shift[3:1]};

      if (state == TEST_LOGIC_RESET)
        instruction <= IR_IDCODE;
      else if (state == UPDATE_IR)
        instruction <= ir_shift;
    end
  end

  // data registers
  // one shift register serves every instruction, with tdi entering at the
  // selected register's length: 32 for IDCODE, 16 for MBIST_STATUS, else 1
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:       dr_shift <= IDCODE_VALUE;
        IR_MBIST_STATUS: dr_shift <= {16'h0000, status_held};
        IR_MBIST_CTRL:   dr_shift <= {31'd0, mbist_start_level};
        default:         dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE:       dr_shift <= {tdi, dr_shift[31:1]};
        IR_MBIST_STATUS: dr_shift[15:0] <= {tdi, dr_shift[15:1]};
        default:         dr_shift[0] <= tdi;
      endcase
    end
  end

  // start level
  assign start_write = (state == UPDATE_DR) && (instruction == IR_MBIST_CTRL);

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      mbist_start_level <= 1'b0;
    else if (start_write)
      mbist_start_level <= dr_shift[0];
  end

  // held status
  btu_sync u_done_sync (
    .clk(tck),
    .d  (mbist_done),
    .q  (done_sync)
  );

  // done_seen comes out of reset set, so a done still high from a run before
  // trst_n is not copied again
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_seen <= 1'b1;
      status_held <= '0;
    end else begin
      done_seen <= done_sync;
      if (start_write && dr_shift[0] && !mbist_start_level)
        status_held <= '0;
      else if (done_sync && !done_seen)
        status_held <= mbist_status;
    end
  end

  // test data out
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else if (state == SHIFT_IR)
      tdo <= ir_shift[0];
    else
      tdo <= dr_shift[0];
  end

endmodule
