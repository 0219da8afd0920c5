// IEEE 1149.1 test access port with a 4-bit instruction register. It holds
// IDCODE, BYPASS and the two memory BIST registers. The state machine and the
// instruction register are reset straight from trst_n, and tdo is launched
// on the falling edge of tck.
module bpc_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        scan_en,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic [13:0] mbist_status,
  output logic        mbist_run,
  output logic        mbist_invert,
  output logic        tap_alive
);

  localparam logic [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'h1;
  localparam logic [3:0] SELECT_DR        = 4'h2;
  localparam logic [3:0] CAPTURE_DR       = 4'h3;
  localparam logic [3:0] SHIFT_DR         = 4'h4;
  localparam logic [3:0] EXIT1_DR         = 4'h5;
  localparam logic [3:0] PAUSE_DR         = 4'h6;
  localparam logic [3:0] EXIT2_DR         = 4'h7;
  localparam logic [3:0] UPDATE_DR        = 4'h8;
  localparam logic [3:0] SELECT_IR        = 4'h9;
  localparam logic [3:0] CAPTURE_IR       = 4'hA;
  localparam logic [3:0] SHIFT_IR         = 4'hB;
  localparam logic [3:0] EXIT1_IR         = 4'hC;
  localparam logic [3:0] PAUSE_IR         = 4'hD;
  localparam logic [3:0] EXIT2_IR         = 4'hE;
  localparam logic [3:0] UPDATE_IR        = 4'hF;

  localparam logic [3:0]  IDCODE       = 4'h1;
  localparam logic [3:0]  MBIST_CTRL   = 4'h8;
  localparam logic [3:0]  MBIST_STATUS = 4'h9;
  localparam logic [31:0] IDCODE_VALUE = 32'h1B9C006F;

  logic [3:0]  state;
  logic [3:0]  next_state;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] data_shift;
  logic        shift_clk;
  logic [13:0] status_sync;
  logic        select_idcode;
  logic        select_control;
  logic        select_status;

  // state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // reset indication for the BIST controller
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_alive <= 1'b0;
    end else begin
      tap_alive <= 1'b1;
    end
  end

  // Both shift registers are clocked only in the capture and shift states,
  // since TCK keeps running while the port waits in Run-Test/Idle.
  bpc_clock_gate u_shift_gate (
    .clk         (tck),
    .enable      ((state == CAPTURE_IR) | (state == SHIFT_IR) | (state == CAPTURE_DR) | (state == SHIFT_DR)),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  // instruction register
  always_ff @(posedge shift_clk or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= IDCODE;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  assign select_idcode = instruction == IDCODE;
  assign select_control = instruction == MBIST_CTRL;
  assign select_status = instruction == MBIST_STATUS;

  // BIST status from the core clock
  bpc_sync #(
    .WIDTH (14)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (mbist_status),
    .q     (status_sync)
  );

  // data registers share one shift register, cut to length by the instruction
  always_ff @(posedge shift_clk or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        data_shift <= IDCODE_VALUE;
      end else if (select_control) begin
        data_shift <= {30'd0, mbist_invert, mbist_run};
      end else if (select_status) begin
        data_shift <= {18'd0, status_sync};
      end else begin
        data_shift <= '0;
      end
    end else if (state == SHIFT_DR) begin
      if (select_idcode) begin
        data_shift <= {tdi, data_shift[31:1]};
      end else if (select_control) begin
        data_shift[1:0] <= {tdi, data_shift[1]};
      end else if (select_status) begin
        data_shift[13:0] <= {tdi, data_shift[13:1]};
      end else begin
        data_shift[0] <= tdi;
      end
    end
  end

  // MBIST_CTRL, updated on the falling edge in Update-DR
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_run <= 1'b0;
      mbist_invert <= 1'b0;
    end else if ((state == UPDATE_DR) & select_control) begin
      mbist_run <= data_shift[0];
      mbist_invert <= data_shift[1];
    end
  end

  // tdo on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
