module cvp_tap
  import cvp_pkg::*;
(
  input  logic              tck,
  input  logic              tms,
  input  logic              tdi,
  output logic              tdo,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              bist_done,
  input  logic [MACROS-1:0] bist_fail,
  output logic              bist_start
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE = 32'h1C0D_E001;
  localparam int STATUS_LENGTH = MACROS + 2;

  // power-up reset on tck
  logic tap_rst_n;

  cvp_reset_sync reset_sync (
    .clk      (tck),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(tap_rst_n)
  );

  // bist status into tck
  logic              done_synced;
  logic [MACROS-1:0] fail_synced;

  cvp_sync #(
    .WIDTH(MACROS + 1)
  ) status_sync (
    .clk  (tck),
    .rst_n(tap_rst_n),
    .d    ({bist_fail, bist_done}),
    .q    ({fail_synced, done_synced})
  );

  // controller
  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    unique case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck) begin
    if (!tap_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck) begin
    if (!tap_rst_n) begin
      ir_shift <= '0;
      instruction <= IR_IDCODE;
    end else begin
      unique case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR:       ir_shift <= IR_CAPTURE;
        SHIFT_IR:         ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        instruction <= ir_shift;
        default:          ;
      endcase
    end
  end

  // data registers share one shift register, entered at the selected length
  logic [31:0] dr_shift;
  logic        start_bit;
  logic        select_idcode;
  logic        select_ctrl;
  logic        select_status;

  assign select_idcode = instruction == IR_IDCODE;
  assign select_ctrl = instruction == IR_MBIST_CTRL;
  assign select_status = instruction == IR_MBIST_STATUS;

  always_ff @(posedge tck) begin
    if (!tap_rst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        dr_shift <= IDCODE;
      end else if (select_ctrl) begin
        dr_shift <= {31'b0, start_bit};
      end else if (select_status) begin
        dr_shift <= {2'b0, fail_synced, |fail_synced, done_synced};
      end else begin
        dr_shift <= '0;
      end
    end else if (state == SHIFT_DR) begin
      if (select_idcode) begin
        dr_shift <= {tdi, dr_shift[31:1]};
      end else if (select_status) begin
        dr_shift <= {2'b0, tdi, dr_shift[STATUS_LENGTH-1:1]};
      end else begin
        dr_shift <= {31'b0, tdi};
      end
    end
  end

  always_ff @(posedge tck) begin
    if (!tap_rst_n) begin
      start_bit <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      start_bit <= 1'b0;
    end else if (state == UPDATE_DR && select_ctrl) begin
      start_bit <= dr_shift[0];
    end
  end

  // nothing reaches the core until the power-up reset has been seen on tck
  assign bist_start = start_bit & tap_rst_n;

  // tdo on the falling edge
  logic tdo_falling;

  always_ff @(negedge tck) begin
    if (!tap_rst_n) begin
      tdo_falling <= 1'b0;
    end else if (state == SHIFT_DR) begin
      tdo_falling <= dr_shift[0];
    end else if (state == SHIFT_IR) begin
      tdo_falling <= ir_shift[0];
    end else begin
      tdo_falling <= 1'b0;
    end
  end

  assign tdo = tdo_falling & tap_rst_n;

endmodule
