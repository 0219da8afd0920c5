// MBIST run: TAP registers, March runs, diagnostic invert and aborts

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [3:0] IR_BYPASS = 4'hF;

  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    expect_equal("Capture-IR value", captured, 4'b0001);
  endtask

  task automatic mbist_control(input logic [1:0] value, output logic [1:0] previous);
    logic [63:0] captured;
    tap_instruction(IR_MBIST_CTRL);
    tap_dr(64'(value), 2, captured);
    previous = captured[1:0];
  endtask

  task automatic mbist_status(output logic [13:0] status);
    logic [63:0] captured;
    tap_instruction(IR_MBIST_STATUS);
    tap_dr(64'h0, 14, captured);
    status = captured[13:0];
  endtask

  // MBIST_STATUS until done or aborted, with the DACs held while STATUS says BIST is active.
  // first_poll[k] is the poll that first showed fail bit k (-1 if none did), polls the number taken.
  task automatic mbist_wait(input int limit, output logic [13:0] status, output longint took, output int first_poll[12],
                            output int polls);
    longint      started;
    logic [31:0] value;
    logic [13:0] held[4];
    bit          holding;
    started = cycle;
    holding = 1'b0;
    status = '0;
    polls = 0;
    foreach (first_poll[k])
      first_poll[k] = -1;
    tap_instruction(IR_MBIST_STATUS);
    while (cycle - started < limit) begin
      logic [63:0] captured;
      read1(REG_STATUS, value);
      if (value[3] && !holding) begin
        holding = 1'b1;
        for (int k = 0; k < 4; k++)
          held[k] = dac_port(k);
      end
      if (holding && value[3])
        for (int k = 0; k < 4; k++)
          if (dac_port(k) !== held[k])
            fail($sformatf("dac%0d moved while memory BIST is active", k));
      tap_dr(64'h0, 14, captured);
      status = captured[13:0];
      foreach (first_poll[k])
        if (status[2 + k] && first_poll[k] < 0)
          first_poll[k] = polls;
      polls++;
      if (status[0] || !status[1])
        break;
      wait_cycles(500);
    end
    took = cycle - started;
  endtask

  task automatic check_tables_usable(input string what);
    logic [63:0] entries[$];
    logic [63:0] entry;
    entry = random64();
    table_write(5, 17, '{entry}, ST_OK);
    check_table(5, 17, '{entry}, what);
    write1(REG_DDS_CONTROL, 32'h0);
    for (int k = 0; k < 4; k++) begin
      table_write(8 + k, 0, '{64'(sine_quarter[k])}, ST_OK);
      check_table(8 + k, 0, '{64'(sine_quarter[k])}, what);
    end
    table_write(0, 255, '{entry}, ST_OK);
    check_table(0, 255, '{entry}, what);

    // Two history reads, one on port A of each history macro. After an abort by a core reset they are
    // the first edges that these macros see, so the SRAM models judge them against the BIST_EN seen last.
    table_read(6, 64 * 3 + 5, 2, entries, ST_OK);
    check_register(REG_STATUS, 32'h0);
  endtask

  // Table accesses around a BIST start

  localparam int ACCESS_BEFORE = 0;
  localparam int ACCESS_WAITED = 1;
  localparam int ACCESS_REFUSED = 2;

  // core cycles by which the request leads the run bit, from the earliest request to the latest
  localparam int LEAD_MOST = 16;
  localparam int LEAD_LEAST = -4;

  function automatic logic [63:0] entry_mask(input int target);
    return table_width(target) == 4 ? '1 : 64'((1 << (16 * table_width(target))) - 1);
  endfunction

  function automatic string access_name(input bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  // One table access and a register read behind it, offered against the TAP update that sets the run bit. run is
  // the measured length of a whole March run.
  task automatic access_at_start(input int target, input int address, input bit write, input int lead,
                                 input longint run, output int outcome);
    logic [63:0] captured;
    logic [63:0] earlier;
    logic [63:0] value;
    logic [63:0] seen;
    logic [63:0] entries[$];
    logic [16:0] request[$];
    logic [16:0] response[$];
    logic [16:0] behind[$];
    logic [3:0]  opcode;
    longint      sent;
    longint      answered;
    string       what;

    what = $sformatf("%s of table %0d led by %0d core cycles over the run bit", access_name(write), target, lead);
    opcode = write ? OP_TABLE_WRITE : OP_TABLE_READ;

    // entry before the run
    if (target == 6) begin
      table_read(target, address, 1, entries, ST_OK);
      earlier = entries.size() ? entries[0] : 'x;
    end else begin
      earlier = random64() & entry_mask(target);
      table_write(target, address, '{earlier}, ST_OK);
    end
    value = random64() & entry_mask(target);
    if (write)
      build_table_write(request, target, address, '{value});
    else
      request = '{word(header(opcode, 4'(target), 1), 1'b0), word(16'(address), 1'b1)};

    // Both are offered with the core clock stopped, the request `lead` core edges ahead of the run bit (behind it
    // when negative), and the clock then runs on, so that the sweep moves in whole core cycles.
    tap_dr(64'h0, 2, captured);
    @(negedge clk);
    clk_held = 1'b1;
    if (lead < 0) begin
      tap_dr(64'h1, 2, captured);
      clock_step(-lead);
    end
    send_request(request);
    send_request('{word(header(OP_READ, 4'h0, 1), 1'b0), word({8'h00, REG_ID}, 1'b1)});
    if (lead > 0)
      clock_step(lead);
    if (lead >= 0)
      tap_dr(64'h1, 2, captured);
    sent = cycle;
    clk_held = 1'b0;
    take_response(response, what);
    answered = response_cycles.size() ? response_cycles[$] : cycle;
    take_response(behind, {"register read behind the ", what});

    // later response in order
    check_response(behind, OP_READ, ST_OK, 1, 2, {"read behind the ", what});
    if (behind.size() == 3)
      expect_equal({"ID behind the ", what}, {behind[1][15:0], behind[2][15:0]}, ID_VALUE);

    // BUSY and an answer before the run come at once, an answer after the run not before its end
    outcome = -1;
    seen = 'x;
    if (response.size() && response[0][11:8] == ST_BUSY) begin
      check_response(response, opcode, ST_BUSY, 1, 0, what);
      if (answered - sent < 200)
        outcome = ACCESS_REFUSED;
    end else begin
      check_response(response, opcode, ST_OK, 1, write ? 0 : table_width(target), what);
      if (answered - sent < 200)
        outcome = ACCESS_BEFORE;
      else if (answered - sent > run - 1000)
        outcome = ACCESS_WAITED;
      if (!write && response.size() == table_width(target) + 1) begin
        seen = '0;
        for (int k = 1; k <= table_width(target); k++)
          seen = {seen[47:0], response[k][15:0]};
      end
    end
    if ($test$plusargs("verbose"))
      note($sformatf("%s: clock on in cycle %0d, answered %0d cycles later, outcome %0d, data %h", what, sent,
                     answered - sent, outcome, seen));
    if (outcome < 0)
      fail($sformatf("%s answered %0d cycles after the clock ran on", what, answered - sent));

    // entry against the outcome
    if (outcome == ACCESS_WAITED) begin
      tap_instruction(IR_MBIST_STATUS);
      tap_dr(64'h0, 14, captured);
      expect_equal({"MBIST_STATUS after the ", what}, captured[13:0], 14'b01);
      tap_instruction(IR_MBIST_CTRL);
      table_read(target, address, 1, entries, ST_OK);
      if (write) begin
        // The write may reach the table just before the March, which then overwrites it like every other word.
        seen = entries.size() ? entries[0] : 'x;
        if (seen !== value && seen !== '0 && seen !== entry_mask(target))
          fail($sformatf("entry after the %s is %h, neither the word written (%h) nor what the March leaves", what,
                         seen, value));
        if (seen !== value)
          note($sformatf("%s overwritten by the March", what));
      end else begin
        if (seen !== '0 && seen !== entry_mask(target))
          fail($sformatf("%s returned %h, which the March does not leave", what, seen));
        expect_equal({"entry after the ", what}, entries.size() ? entries[0] : 'x, seen);
      end
    end else begin
      if (outcome == ACCESS_BEFORE && !write)
        expect_equal({"data of the ", what}, seen, earlier);

      // a fall of test_mode ends the run early
      test_mode = 1'b0;
      wait_cycles(20);
      test_mode = 1'b1;
    end
  endtask

  // The outcome may only move from an answer before the run to an answer after it and then to BUSY as the request
  // comes later, and at least one request must wait for the run. The run bit is left at 0.
  task automatic sweep_bist_start(input int target, input int address, input bit write, input longint run);
    logic [63:0] captured;
    int          outcome;
    int          latest;
    int          waited;
    string       outcomes;
    string       what;

    what = $sformatf("%s of table %0d", access_name(write), target);
    latest = ACCESS_BEFORE;
    waited = 0;
    outcomes = "";
    for (int lead = LEAD_MOST; lead >= LEAD_LEAST; lead--) begin
      access_at_start(target, address, write, lead, run, outcome);
      if (outcome < 0) begin
        outcomes = {outcomes, "?"};
        continue;
      end
      outcomes = {outcomes, outcome == ACCESS_BEFORE ? "b" : outcome == ACCESS_WAITED ? "w" : "r"};
      if (outcome < latest)
        fail($sformatf("%s led by %0d core cycles, answered %s after a request that came earlier",
                       what, lead, outcome == ACCESS_BEFORE ? "before the run" : "after the run"));
      if (outcome > latest)
        latest = outcome;
      if (outcome == ACCESS_WAITED)
        waited++;
    end
    note($sformatf("%s led by %0d down to %0d core cycles (b answered before the run, w after it, r refused): %s", what,
                   LEAD_MOST, LEAD_LEAST, outcomes));
    if (waited == 0)
      fail($sformatf("no %s waited for the BIST run", what));
    tap_dr(64'h0, 2, captured);
  endtask

  task automatic run_mbist();
    logic [63:0] captured;
    logic [63:0] entries[$];
    logic [31:0] value;
    logic [13:0] status;
    logic [1:0]  previous;
    logic [15:0] pattern;
    longint      took;
    longint      full;
    int          wait_for;
    int          first_poll[12];
    int          polls;
    int          earliest;
    logic [3:0]  bypass_codes[4] = '{IR_BYPASS, 4'h0, 4'h5, 4'hE};

    // IDCODE right after the TAP reset, the host keeping tms high only while trst_n rises
    rst_n = 1'b0;
    link_rst_n = 1'b0;
    @(negedge tck);
    tap.tms = 1'b1;
    #7.0;
    tap.trst_n = 1'b1;
    idcode_after_release("at power-up");
    rst_n = 1'b1;
    link_rst_n = 1'b1;
    tap.trst_n = 1'b0;
    reset_all();

    // instruction register, BYPASS and IDCODE
    foreach (bypass_codes[i]) begin
      tap_instruction(bypass_codes[i]);
      pattern = 16'($urandom);
      tap_dr(64'(pattern), 16, captured);
      expect_equal($sformatf("BYPASS through instruction %h", bypass_codes[i]), captured[15:0], {pattern[14:0], 1'b0});
    end
    tap_instruction(IR_IDCODE);
    tap_dr(64'h0, 32, captured);
    expect_equal("IDCODE", captured[31:0], IDCODE_VALUE);

    // MBIST_CTRL reads back in Capture-DR; no run without test_mode
    mbist_control(2'b10, previous);
    expect_equal("MBIST_CTRL after reset", previous, 2'b00);
    mbist_control(2'b00, previous);
    expect_equal("MBIST_CTRL readback", previous, 2'b10);
    mbist_control(2'b01, previous);
    wait_cycles(2000);
    mbist_status(status);
    expect_equal("MBIST_STATUS without test_mode", status, 14'h0);
    check_register(REG_STATUS, 32'h0);
    mbist_control(2'b00, previous);
    expect_equal("MBIST_CTRL readback of run", previous, 2'b01);

    // functional state: sine tables, DDS channels running on ramps
    load_sine_tables(4'hF);
    for (int k = 0; k < 5; k++) begin
      entries.delete();
      entries.push_back(64'(48'h2FC9_6E3C_0000 + 48'h0123_4567_89AB * k));
      entries.push_back({16'd60000, 48'h0000_0001_0000});
      entries.push_back(64'h0);
      table_write(k, 0, entries, ST_OK);
    end
    send_event(EV_RAMP_START, 8'h1F);
    write1(REG_DDS_CONTROL, 32'hF);

    // a March run with every DDS channel running
    test_mode = 1'b1;
    wait_cycles(20);
    mbist_control(2'b01, previous);
    mbist_status(status);
    expect_equal("MBIST_STATUS just after the start", status, 14'b10);
    check_register(REG_STATUS, 32'h8);
    table_read(8, 0, 1, entries, ST_BUSY);
    table_read(2, 0, 1, entries, ST_BUSY);
    table_write(5, 0, '{64'h1}, ST_BUSY);
    check_register(REG_DDS_CONTROL, 32'hF);
    mbist_wait(400000, status, full, first_poll, polls);
    expect_equal("MBIST_STATUS after a March run", status, 14'b01);
    note($sformatf("March run took about %0d cycles", full));
    check_register(REG_STATUS, 32'h0);
    check_register(REG_RAMP_STATUS, 32'h1F);

    // diagnostic invert fails every macro
    mbist_control(2'b00, previous);
    mbist_control(2'b11, previous);
    mbist_wait(400000, status, took, first_poll, polls);
    expect_equal("MBIST_STATUS after a diagnostic run", status, {12'hFFF, 2'b01});

    // The first pass runs on all twelve macros at once, port A of the history macros included, and
    // port B follows, so every fail bit must show up within one poll of the first.
    earliest = polls;
    foreach (first_poll[k])
      if (first_poll[k] >= 0 && first_poll[k] < earliest)
        earliest = first_poll[k];
    if (polls < 6)
      fail($sformatf("only %0d MBIST_STATUS polls during the diagnostic run", polls));
    foreach (first_poll[k])
      if (first_poll[k] < 0 || first_poll[k] > earliest + 1)
        fail($sformatf("diagnostic run: fail bit %0d first seen at poll %0d, the first fail bit at poll %0d of %0d", k,
                       first_poll[k], earliest, polls));
    note($sformatf("diagnostic run: first fail bits at poll %0d of %0d", earliest, polls));
    mbist_control(2'b00, previous);
    expect_equal("MBIST_CTRL readback of the diagnostic run", previous, 2'b11);
    check_tables_usable("tables after the diagnostic run");

    // Table accesses decoded around a BIST start. The write sweep runs with +bist_start_writes.
    tap_instruction(IR_MBIST_CTRL);
    sweep_bist_start(2, 40, 1'b0, full);
    sweep_bist_start(6, 64 * 5 + 3, 1'b0, full);
    sweep_bist_start(9, 100, 1'b0, full);
    if ($test$plusargs("bist_start_writes"))
      sweep_bist_start(2, 41, 1'b1, full);

    // TAP reset at a random point of a run
    write1(REG_DDS_CONTROL, 32'hF);
    mbist_control(2'b01, previous);
    mbist_status(status);
    expect_equal("MBIST_STATUS after a restart", status, 14'b10);
    wait_for = $urandom_range(100, full > 800 ? int'(full) - 600 : 200);
    wait_cycles(wait_for);
    #($urandom_range(1, 8000) * 1.0ps);
    tap.trst_n = 1'b0;
    #($urandom_range(30, 400) * 1.0ns);
    @(negedge tck);
    tap.tms = 1'b1;
    #($urandom_range(1, 15) * 1.0ns);
    tap.trst_n = 1'b1;
    idcode_after_release("after a TAP reset aborted BIST");
    wait_cycles(20);
    mbist_status(status);
    expect_equal($sformatf("MBIST_STATUS after a TAP reset %0d cycles into a run", wait_for), status[1:0], 2'b00);
    check_tables_usable("tables after a TAP reset aborted BIST");

    // fall of test_mode at a random point of a run
    write1(REG_DDS_CONTROL, 32'hF);
    mbist_control(2'b00, previous);
    mbist_control(2'b01, previous);
    wait_for = $urandom_range(100, full > 800 ? int'(full) - 600 : 200);
    wait_cycles(wait_for);
    #($urandom_range(1, 8000) * 1.0ps);
    test_mode = 1'b0;
    wait_cycles(20);
    mbist_status(status);
    expect_equal($sformatf("MBIST_STATUS after test_mode fell %0d cycles into a run", wait_for), status[1:0], 2'b00);
    check_tables_usable("tables after test_mode fell during BIST");
    test_mode = 1'b1;
    wait_cycles(200);
    mbist_status(status);
    expect_equal("MBIST_STATUS when test_mode rises with run already set", status[1:0], 2'b00);

    // core reset at a random point of a run
    mbist_control(2'b00, previous);
    mbist_control(2'b01, previous);
    wait_cycles($urandom_range(100, 3000));
    core_reset($urandom_range(2, 20));
    wait_ready(2000);
    mbist_status(status);
    expect_equal("MBIST_STATUS after a core reset during a run", status[1:0], 2'b00);
    check_tables_usable("tables after a core reset aborted BIST");

    // a rise of the run bit under a core reset starts nothing
    mbist_control(2'b00, previous);
    @(negedge clk);
    #1.0;
    rst_n = 1'b0;
    tap_dr(64'h1, 2, captured);
    wait_cycles($urandom_range(1, 20));
    @(negedge clk);
    #1.0;
    rst_n = 1'b1;
    wait_ready(2000);
    wait_cycles(2000);
    mbist_status(status);
    expect_equal("MBIST_STATUS after the run bit rose under a core reset", status, 14'h0);
    check_register(REG_STATUS, 32'h0);
    check_tables_usable("tables after the run bit rose under a core reset");

    // a whole run started as soon as the TAP allows after a core reset
    mbist_control(2'b00, previous);
    core_reset($urandom_range(2, 20));
    tap_dr(64'h1, 2, captured);
    wait_ready(2000);
    mbist_wait(400000, status, took, first_poll, polls);
    expect_equal("MBIST_STATUS of a run started just after a core reset", status, 14'b01);
    check_tables_usable("tables after a run started just after a core reset");
    mbist_control(2'b00, previous);
    test_mode = 1'b0;
  endtask
