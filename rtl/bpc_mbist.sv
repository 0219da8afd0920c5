// Memory BIST controller. One run applies March C- (up w0; up r0 w1; up r1 w0;
// down r0 w1; down r1 w0; down r0) to all twelve macros at once, first through
// the one-port macros and port A of the history macros, then through port B
// of the history macros. Entry and exit hold every functional enable low and
// move the wrappers' BIST enables only between idle cycles. A TAP reset or a
// fall of test_mode ends a run early through the same exit, with done left 0.
module bpc_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        tap_run,
  input  logic        tap_invert,
  input  logic        tap_alive,
  input  logic [11:0] mbist_fail,
  output logic        mbist_hold,
  output logic        mbist_enable,
  output logic        mbist_men,
  output logic        mbist_wen,
  output logic        mbist_ren,
  output logic [8:0]  mbist_addr,
  output logic        mbist_data,
  output logic        mbist_port_b,
  output logic        mbist_check,
  output logic        mbist_expect,
  output logic        bist_active,
  output logic [13:0] mbist_status
);

  localparam logic [1:0] STATE_IDLE  = 2'd0;
  localparam logic [1:0] STATE_ENTER = 2'd1;
  localparam logic [1:0] STATE_MARCH = 2'd2;
  localparam logic [1:0] STATE_EXIT  = 2'd3;

  logic        test_mode_sync;
  logic        run_sync;
  logic        invert_sync;
  logic        alive_sync;
  logic        run_seen;
  logic        start;
  logic        abort;

  logic [1:0]  state;
  logic [2:0]  step;
  logic        aborted;
  logic        invert;
  logic        done;
  logic [11:0] fail_flags;

  logic [2:0]  element;
  logic        second_op;
  logic [8:0]  address;
  logic        port_b;
  logic        issue_expect;

  logic        descending;
  logic        single_op;
  logic        write_op;
  logic        element_done;
  logic        pass_done;

  logic        control_clock_enable;
  logic        control_clk;

  // TAP and mode inputs. The run bit resets to 1 so that a run bit left set
  // in the TAP does not look like a new rise when a core reset ends.
  bpc_sync #(
    .WIDTH       (4),
    .RESET_VALUE (4'b0100)
  ) u_input_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({test_mode, tap_run, tap_invert, tap_alive}),
    .q     ({test_mode_sync, run_sync, invert_sync, alive_sync})
  );

  assign start = run_sync & ~run_seen & test_mode_sync & alive_sync & (state == STATE_IDLE);
  assign abort = ~test_mode_sync | ~alive_sync;

  // March C- sequence
  assign descending = element >= 3'd3;
  assign single_op = (element == 3'd0) | (element == 3'd5);
  assign write_op = (element == 3'd0) | second_op;
  assign element_done = (single_op | second_op) & (address == (descending ? 9'd0 : 9'd511));
  assign pass_done = element_done & (element == 3'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_seen <= 1'b1;
    end else begin
      run_seen <= run_sync;
    end
  end

  // The sequencer and the BIST bus sit still while idle, so they take a clock
  // only during a run and in the cycle that may start one. Their reset values
  // are the idle values, which they would otherwise reach a cycle after reset.
  assign control_clock_enable = (state != STATE_IDLE) | (run_sync & ~run_seen);

  bpc_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // run control
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      step <= '0;
      aborted <= 1'b0;
      invert <= 1'b0;
      done <= 1'b0;
      mbist_hold <= 1'b0;
      mbist_enable <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_ENTER;
            step <= '0;
            aborted <= 1'b0;
            done <= 1'b0;
            mbist_hold <= 1'b1;
          end
        end

        STATE_ENTER: begin
          step <= step + 3'd1;
          if (abort) begin
            state <= STATE_EXIT;
            step <= '0;
            aborted <= 1'b1;
          end else if (step == 3'd0) begin
            mbist_enable <= 1'b1;
          end else if (step == 3'd2) begin
            state <= STATE_MARCH;
            invert <= invert_sync;
          end
        end

        STATE_MARCH: begin
          if (abort) begin
            state <= STATE_EXIT;
            step <= '0;
            aborted <= 1'b1;
          end else if (pass_done & port_b) begin
            state <= STATE_EXIT;
            step <= '0;
          end
        end

        default: begin
          step <= step + 3'd1;
          if (abort) begin
            aborted <= 1'b1;
          end
          if (step == 3'd1) begin
            mbist_enable <= 1'b0;
          end
          if (step == 3'd4) begin
            state <= STATE_IDLE;
            done <= ~(aborted | abort);
            mbist_hold <= 1'b0;
          end
        end
      endcase
    end
  end

  // address and element sequencing
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      element <= '0;
      second_op <= 1'b0;
      address <= '0;
      port_b <= 1'b0;
    end else if (state != STATE_MARCH) begin
      element <= '0;
      second_op <= 1'b0;
      address <= '0;
      port_b <= 1'b0;
    end else if (pass_done) begin
      element <= '0;
      second_op <= 1'b0;
      address <= '0;
      port_b <= 1'b1;
    end else if (element_done) begin
      element <= element + 3'd1;
      second_op <= 1'b0;
      address <= (element >= 3'd2) ? 9'd511 : 9'd0;
    end else if (single_op | second_op) begin
      second_op <= 1'b0;
      address <= descending ? address - 9'd1 : address + 9'd1;
    end else begin
      second_op <= 1'b1;
    end
  end

  // BIST bus, one access a cycle
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_men <= 1'b0;
      mbist_wen <= 1'b1;
      mbist_ren <= 1'b0;
      mbist_addr <= '0;
      mbist_data <= 1'b0;
      mbist_port_b <= 1'b0;
      issue_expect <= 1'b1;
      mbist_check <= 1'b0;
      mbist_expect <= 1'b1;
    end else begin
      mbist_men <= (state == STATE_MARCH) & ~abort;
      mbist_wen <= write_op;
      mbist_ren <= ~write_op;
      mbist_addr <= address;
      mbist_data <= element[0];
      mbist_port_b <= port_b;
      issue_expect <= ~element[0] ^ invert;
      mbist_check <= mbist_men & mbist_ren;
      mbist_expect <= issue_expect;
    end
  end

  // sticky fail flags
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_flags <= '0;
    end else if (start) begin
      fail_flags <= '0;
    end else if (state != STATE_IDLE) begin
      fail_flags <= fail_flags | mbist_fail;
    end
  end

  assign bist_active = mbist_hold;
  assign mbist_status = {fail_flags, mbist_hold, done};

endmodule
