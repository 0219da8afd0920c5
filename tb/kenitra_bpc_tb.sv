`timescale 1ns/1ps

// Kenitra-BPC top-level testbench
module kenitra_bpc_tb;

  // ports
  logic        clk;
  logic        rst_n;
  logic        link_clk;
  logic        link_rst_n;
  logic        tck;
  logic        trst_n;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        test_mode;
  logic        scan_en;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;
  logic [13:0] adc_beam;
  logic [13:0] adc_gap;
  logic [13:0] adc_left;
  logic [13:0] adc_right;
  logic [13:0] dac0_data;
  logic [13:0] dac1_data;
  logic [13:0] dac2_data;
  logic [13:0] dac3_data;
  logic [15:0] link_rx_data;
  logic        link_rx_last;
  logic        link_rx_valid;
  logic        link_rx_ready;
  logic [15:0] link_tx_data;
  logic        link_tx_last;
  logic        link_tx_valid;
  logic        link_tx_ready;

  longint      cycle;

  kenitra_bpc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .link_clk      (link_clk),
    .link_rst_n    (link_rst_n),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .adc_beam      (adc_beam),
    .adc_gap       (adc_gap),
    .adc_left      (adc_left),
    .adc_right     (adc_right),
    .dac0_data     (dac0_data),
    .dac1_data     (dac1_data),
    .dac2_data     (dac2_data),
    .dac3_data     (dac3_data),
    .link_rx_data  (link_rx_data),
    .link_rx_last  (link_rx_last),
    .link_rx_valid (link_rx_valid),
    .link_rx_ready (link_rx_ready),
    .link_tx_data  (link_tx_data),
    .link_tx_last  (link_tx_last),
    .link_tx_valid (link_tx_valid),
    .link_tx_ready (link_tx_ready)
  );

  bpc_link_host link (
    .link_clk (link_clk),
    .cycle    (cycle),
    .rx_data  (link_rx_data),
    .rx_last  (link_rx_last),
    .rx_valid (link_rx_valid),
    .rx_ready (link_rx_ready),
    .tx_data  (link_tx_data),
    .tx_last  (link_tx_last),
    .tx_valid (link_tx_valid),
    .tx_ready (link_tx_ready)
  );

  bpc_tap_host tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  bpc_adc_source source (
    .clk       (clk),
    .cycle     (cycle),
    .adc_beam  (adc_beam),
    .adc_gap   (adc_gap),
    .adc_left  (adc_left),
    .adc_right (adc_right)
  );

  bpc_dac_monitor monitor (
    .clk       (clk),
    .cycle     (cycle),
    .dac0_data (dac0_data),
    .dac1_data (dac1_data),
    .dac2_data (dac2_data),
    .dac3_data (dac3_data)
  );

  // The SRAM models judge no BIST_EN change under a core reset
  always @(rst_n)
    bpc_sram_check_pkg::core_reset = rst_n !== 1'b1;

  // Root gates in idle
  // The idle run marks its quiet span, and root gates count as shut there
  // once the link ports have been still for LINK_QUIET_CYCLES, which covers
  // the few cycles that a register access keeps the bus and sum gates open.
  localparam int LINK_QUIET_CYCLES = 32;

  longint idle_from;
  int     link_quiet;
  longint idle_cycles_judged;

  initial begin
    idle_from = -1;
    link_quiet = 0;
    idle_cycles_judged = 0;
  end

  always @(posedge clk) begin
    if (link_rx_valid === 1'b1 || link_tx_valid === 1'b1)
      link_quiet <= 0;
    else if (link_quiet < LINK_QUIET_CYCLES)
      link_quiet <= link_quiet + 1;
    if (bpc_sram_check_pkg::root_gates_shut)
      idle_cycles_judged <= idle_cycles_judged + 1;
  end

  always @(idle_from or link_quiet or cycle or rst_n)
    bpc_sram_check_pkg::root_gates_shut = idle_from >= 0 && cycle >= idle_from && link_quiet >= LINK_QUIET_CYCLES
                                          && rst_n === 1'b1;

  // Clocks

  real period_ns;
  real high_ns;

  // While clk_held is set the core clock stays low, and clock_step gives it single edges. The rising edges,
  // given or held, lie on a grid of clk_period_ps from clk_grid_ps.
  bit     clk_held;
  int     clk_steps;
  longint clk_grid_ps;
  longint clk_period_ps;

  initial begin
    clk = 1'b0;
    cycle = 0;
    clk_held = 1'b0;
    clk_steps = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_period_ps = longint'(high_ns * 1000.0) + longint'((period_ns - high_ns) * 1000.0);
    #1.3;
    forever begin
      clk_grid_ps = longint'($realtime * 1000.0);
      if (!clk_held || clk_steps > 0) begin
        if (clk_held)
          clk_steps--;
        clk = 1'b1;
      end
      #(high_ns);
      clk = 1'b0;
      #(period_ns - high_ns);
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  localparam longint LINK_HALF_PS = 10000;

  initial begin
    link_clk = 1'b0;
    #0.7;
    forever begin
      #(LINK_HALF_PS / 1000.0) link_clk = ~link_clk;
    end
  end

  initial begin
    tck = 1'b0;
    #2.9;
    forever begin
      #25.0 tck = ~tck;
    end
  end

  // Verdict

  int    errors;
  string test;

  bit finished;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    errors += monitor.mismatches;
    monitor.mismatches = 0;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in run %s", errors, test);
    $finish;
  endtask

  task automatic fail(input string what);
    errors++;
    $display("BENCH FAIL %s (cycle %0d, %0t)", what, cycle, $realtime);
  endtask

  // a run with many failures stops early
  initial begin
    int limit;
    finished = 1'b0;
    if (!$value$plusargs("max_errors=%d", limit))
      limit = 25;
    wait (errors >= limit);
    finish_run();
  end

  task automatic expect_equal(input string what, input logic [63:0] seen, input logic [63:0] wanted);
    if (seen !== wanted)
      fail($sformatf("%s is %h, expected %h", what, seen, wanted));
  endtask

  task automatic note(input string what);
    $display("note: %s", what);
  endtask

  // watchdog, in microseconds of simulated time
  initial begin
    real limit_us;
    string name;
    if (!$value$plusargs("test=%s", name))
      name = "link";
    case (name)
      "virus":      limit_us = 3000;
      "idle":       limit_us = 2000;
      "loop_delay": limit_us = 4000;
      "mbist":      limit_us = 4000;
      default:      limit_us = 3000;
    endcase
    #(limit_us * 1000.0);
    $display("BENCH FAIL watchdog: run %s still busy after %0.0f us", name, limit_us);
    $finish;
  end

  // Register map and link packets

  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ = 4'h2;
  localparam logic [3:0] OP_TABLE_WRITE = 4'h3;
  localparam logic [3:0] OP_TABLE_READ = 4'h4;
  localparam logic [3:0] OP_EVENT = 4'h5;

  localparam logic [3:0] ST_OK = 4'd0;
  localparam logic [3:0] ST_BUSY = 4'd1;
  localparam logic [3:0] ST_SHORT = 4'd2;
  localparam logic [3:0] ST_LONG = 4'd3;

  localparam logic [3:0] EV_RAMP_START = 4'd0;
  localparam logic [3:0] EV_RAMP_STOP = 4'd1;
  localparam logic [3:0] EV_COMMIT = 4'd2;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_HARMONIC = 8'h03;
  localparam logic [7:0] REG_WINDOW_PHASE = 8'h04;
  localparam logic [7:0] REG_MAG_THRESHOLD = 8'h05;
  localparam logic [7:0] REG_BUNCH_ENABLE = 8'h06;
  localparam logic [7:0] REG_RADIAL_MIN = 8'h07;
  localparam logic [7:0] REG_DDS_CONTROL = 8'h08;
  localparam logic [7:0] REG_RAMP_PRESCALE = 8'h09;
  localparam logic [7:0] REG_RAMP_STATUS = 8'h0A;
  localparam logic [7:0] REG_LINK_DISCARDS = 8'h0B;
  localparam logic [7:0] REG_PHASE_CORR = 8'h0C;
  localparam logic [7:0] REG_RADIAL_CORR = 8'h0D;
  localparam logic [7:0] REG_RADIAL_ERROR = 8'h0E;
  localparam logic [7:0] REG_BUNCH_GAIN = 8'h10;
  localparam logic [7:0] REG_BUNCH_PRODUCT = 8'h20;
  localparam logic [7:0] REG_PRODUCT_SUM = 8'h30;
  localparam logic [7:0] REG_FILTER_CYCLES = 8'h31;
  localparam logic [7:0] REG_FILTER_RUNS = 8'h32;
  localparam logic [7:0] REG_COEFFICIENT = 8'h40;

  localparam logic [31:0] ID_VALUE = 32'h4B425043;
  localparam logic [31:0] IDCODE_VALUE = 32'h1B9C006F;

  localparam int LINK_TIMEOUT = 40000;

  // value a register reads right after reset
  function automatic logic [31:0] reset_value(input int address);
    if (address == REG_ID)
      return ID_VALUE;
    if (address == REG_RAMP_PRESCALE)
      return 32'd3;
    return 32'd0;
  endfunction

  // bits a write can set
  function automatic logic [31:0] write_mask(input int address);
    if (address >= REG_BUNCH_GAIN && address < REG_BUNCH_GAIN + 16)
      return 32'h0000FFFF;
    if (address >= REG_COEFFICIENT && address < REG_COEFFICIENT + 64)
      return 32'h0003FFFF;
    case (address)
      REG_CONTROL:       return 32'h00000007;
      REG_HARMONIC:      return 32'h0000000F;
      REG_WINDOW_PHASE:  return 32'h0000FFFF;
      REG_MAG_THRESHOLD: return 32'h00FFFFFF;
      REG_BUNCH_ENABLE:  return 32'h0000FFFF;
      REG_RADIAL_MIN:    return 32'h1FFFFFFF;
      REG_DDS_CONTROL:   return 32'h00003FFF;
      REG_RAMP_PRESCALE: return 32'h0000FFFF;
      default:           return 32'h00000000;
    endcase
  endfunction

  // what a plain read returns after a write of value
  function automatic logic [31:0] readback(input int address, input logic [31:0] value);
    logic [31:0] kept;
    kept = value & write_mask(address);
    if (address >= REG_COEFFICIENT && address < REG_COEFFICIENT + 64)
      return {{14{kept[17]}}, kept[17:0]};
    return kept;
  endfunction

  function automatic logic [16:0] word(input logic [15:0] data, input bit last);
    return {last, data};
  endfunction

  function automatic logic [15:0] header(input logic [3:0] opcode, input logic [3:0] field, input int count);
    return {opcode, field, 8'(count - 1)};
  endfunction

  // arrival cycles of the words of the last response taken
  longint response_cycles[$];
  longint request_cycle;

  task automatic take_response(output logic [16:0] response[$], input string what);
    link.request.delete();
    link.want_response = 1'b1;
    link.posted++;
    wait (link.served == link.posted);
    response = link.response;
    response_cycles = link.response_cycles;
    if (!link.response_ok)
      fail($sformatf("no response to %s", what));
  endtask

  task automatic send_request(input logic [16:0] request[$]);
    link.request = request;
    link.want_response = 1'b0;
    link.posted++;
    wait (link.served == link.posted);
    request_cycle = link.request_cycle;
  endtask

  task automatic exchange(input logic [16:0] request[$], output logic [16:0] response[$], input string what);
    link.request = request;
    link.want_response = 1'b1;
    link.posted++;
    wait (link.served == link.posted);
    request_cycle = link.request_cycle;
    response = link.response;
    response_cycles = link.response_cycles;
    if (!link.response_ok)
      fail($sformatf("no response to %s", what));
  endtask

  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    tap.is_instruction = 1'b1;
    tap.value = 64'(code);
    tap.posted++;
    wait (tap.served == tap.posted);
    captured = tap.captured[3:0];
  endtask

  task automatic tap_dr(input logic [63:0] value, input int length, output logic [63:0] captured);
    tap.is_instruction = 1'b0;
    tap.value = value;
    tap.length = length;
    tap.posted++;
    wait (tap.served == tap.posted);
    captured = tap.captured;
  endtask

  // header, then data words; only the final word carries last
  task automatic check_response(input logic [16:0] response[$], input logic [3:0] opcode, input logic [3:0] status,
                                input int count, input int data_words, input string what);
    if (response.size() == 0)
      return;
    expect_equal({what, " response header"}, response[0][15:0], {opcode, status, 8'(count - 1)});
    if (response.size() != data_words + 1) begin
      fail($sformatf("%s response has %0d words, expected %0d", what, response.size(), data_words + 1));
      return;
    end
    foreach (response[i])
      if (response[i][16] !== (i == response.size() - 1))
        fail($sformatf("%s response word %0d has last = %b", what, i, response[i][16]));
  endtask

  function automatic void build_write(ref logic [16:0] request[$], input logic [7:0] address, input logic [31:0] values[$]);
    request.delete();
    request.push_back(word(header(OP_WRITE, 4'h0, values.size()), 1'b0));
    request.push_back(word({8'h00, address}, 1'b0));
    foreach (values[i]) begin
      request.push_back(word(values[i][31:16], 1'b0));
      request.push_back(word(values[i][15:0], i == values.size() - 1));
    end
  endfunction

  task automatic reg_write(input logic [7:0] address, input logic [31:0] values[$], input logic [3:0] status);
    logic [16:0] request[$];
    logic [16:0] response[$];
    build_write(request, address, values);
    exchange(request, response, $sformatf("write of %0d registers at %h", values.size(), address));
    check_response(response, OP_WRITE, status, values.size(), 0, $sformatf("write at %h", address));
  endtask

  task automatic write1(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] values[$];
    values.push_back(value);
    reg_write(address, values, ST_OK);
  endtask

  task automatic reg_read(input logic [7:0] address, input int count, output logic [31:0] values[$]);
    logic [16:0] request[$];
    logic [16:0] response[$];
    values.delete();
    request.push_back(word(header(OP_READ, 4'h0, count), 1'b0));
    request.push_back(word({8'h00, address}, 1'b1));
    exchange(request, response, $sformatf("read of %0d registers at %h", count, address));
    check_response(response, OP_READ, ST_OK, count, 2 * count, $sformatf("read at %h", address));
    for (int i = 0; i < count; i++)
      if (2 * i + 2 < response.size())
        values.push_back({response[2 * i + 1][15:0], response[2 * i + 2][15:0]});
      else
        values.push_back('x);
  endtask

  task automatic read1(input logic [7:0] address, output logic [31:0] value);
    logic [31:0] values[$];
    reg_read(address, 1, values);
    value = values[0];
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] wanted);
    logic [31:0] value;
    read1(address, value);
    expect_equal($sformatf("register %h", address), value, wanted);
  endtask

  function automatic int table_width(input int target);
    if (target < 6)
      return 4;
    if (target == 6)
      return 2;
    return 1;
  endfunction

  function automatic void build_table_write(ref logic [16:0] request[$], input int target, input int address,
                                            input logic [63:0] entries[$]);
    int width;
    width = table_width(target);
    request.delete();
    request.push_back(word(header(OP_TABLE_WRITE, 4'(target), entries.size()), 1'b0));
    request.push_back(word(16'(address), 1'b0));
    foreach (entries[i])
      for (int k = width - 1; k >= 0; k--)
        request.push_back(word(entries[i][16 * k +: 16], i == entries.size() - 1 && k == 0));
  endfunction

  task automatic table_write(input int target, input int address, input logic [63:0] entries[$], input logic [3:0] status);
    logic [16:0] request[$];
    logic [16:0] response[$];
    build_table_write(request, target, address, entries);
    exchange(request, response, $sformatf("table %0d write at %0d", target, address));
    check_response(response, OP_TABLE_WRITE, status, entries.size(), 0, $sformatf("table %0d write", target));
  endtask

  task automatic table_read(input int target, input int address, input int count, output logic [63:0] entries[$],
                            input logic [3:0] status);
    logic [16:0] request[$];
    logic [16:0] response[$];
    int width;
    width = table_width(target);
    entries.delete();
    request.push_back(word(header(OP_TABLE_READ, 4'(target), count), 1'b0));
    request.push_back(word(16'(address), 1'b1));
    exchange(request, response, $sformatf("table %0d read at %0d", target, address));
    check_response(response, OP_TABLE_READ, status, count, status == ST_OK ? width * count : 0,
                   $sformatf("table %0d read", target));
    if (status != ST_OK)
      return;
    for (int i = 0; i < count; i++) begin
      logic [63:0] entry;
      entry = '0;
      for (int k = 0; k < width; k++)
        if (1 + width * i + k < response.size())
          entry = {entry[47:0], response[1 + width * i + k][15:0]};
      entries.push_back(entry);
    end
  endtask

  task automatic send_event(input logic [3:0] code, input logic [7:0] mask);
    logic [16:0] request[$];
    logic [16:0] response[$];
    request.push_back(word({OP_EVENT, code, mask}, 1'b1));
    exchange(request, response, $sformatf("event %0d", code));
    expect_equal("event response", response.size() ? response[0] : 17'h0, {1'b1, OP_EVENT, ST_OK, mask});
  endtask

  // Link protocol monitor: the core holds a word until it is taken

  bit          tx_watch;
  bit          tx_held;
  logic [16:0] tx_held_word;

  initial begin
    tx_watch = 1'b0;
    tx_held = 1'b0;
  end

  always @(posedge link_clk) begin
    if (tx_watch && rst_n && link_rst_n) begin
      if (tx_held && (link_tx_valid !== 1'b1 || {link_tx_last, link_tx_data} !== tx_held_word))
        fail("link_tx word changed or valid fell before the host took it");
      tx_held = link_tx_valid === 1'b1 && link_tx_ready !== 1'b1;
      tx_held_word = {link_tx_last, link_tx_data};
    end else begin
      tx_held = 1'b0;
    end
  end

  // No transfer while the link side is in reset, DAC at mid-scale during a core reset.
  // A core reset reaches the link side on link_clk, so words may still move on the
  // first CORE_RESET_LINK_EDGES rising edges after rst_n falls, and none after.
  localparam int CORE_RESET_LINK_EDGES = 2;

  bit      reset_watch;
  realtime core_reset_fell;
  int      core_reset_edges;

  initial begin
    reset_watch = 1'b0;
    core_reset_fell = 0.0;
    core_reset_edges = 0;
  end

  always @(negedge rst_n) begin
    core_reset_fell = $realtime;
    core_reset_edges = 0;
  end

  always @(posedge link_clk) begin
    if (rst_n === 1'b0 && $realtime > core_reset_fell)
      core_reset_edges++;
    if (reset_watch && link_rst_n === 1'b0 && link_rx_ready !== 1'b0)
      fail("link_rx_ready is high while a link reset is asserted");
    if (reset_watch && link_rst_n === 1'b0 && link_tx_valid !== 1'b0)
      fail("link_tx_valid is high while a link reset is asserted");
    if (reset_watch && rst_n === 1'b0 && core_reset_edges > CORE_RESET_LINK_EDGES && link_rx_ready !== 1'b0)
      fail($sformatf("link_rx_ready is high on link_clk edge %0d of a core reset", core_reset_edges));
    if (reset_watch && rst_n === 1'b0 && core_reset_edges > CORE_RESET_LINK_EDGES && link_tx_valid !== 1'b0)
      fail($sformatf("link_tx_valid is high on link_clk edge %0d of a core reset", core_reset_edges));
  end

  always @(negedge clk)
    if (reset_watch && rst_n === 1'b0 && {dac0_data, dac1_data, dac2_data, dac3_data} !== {4{14'd8192}})
      fail("DAC outputs are not at mid-scale during a core reset");

  // tdo moves only with a falling edge of tck, or with a TAP reset
  realtime tck_fell;

  initial
    tck_fell = -1.0;

  always @(negedge tck)
    tck_fell = $realtime;

  always @(tdo)
    if (reset_watch && trst_n === 1'b1 && $realtime != tck_fell)
      fail("tdo changed away from a falling edge of tck");

  // Resets and waits

  task automatic wait_cycles(input longint count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic clock_step(input int edges);
    clk_steps = edges;
    wait (clk_steps == 0);
    @(negedge clk);
  endtask

  task automatic wait_until(input longint when);
    while (cycle < when)
      @(posedge clk);
  endtask

  // all three domains in reset, then released; tx capture starts after the release
  task automatic reset_all();
    tx_watch = 1'b0;
    link.capture = 1'b0;
    link.flush();
    rst_n = 1'b0;
    link_rst_n = 1'b0;
    wait_cycles(4);

    // A second falling edge reaches flops whose synchronized reset net started low at time 0
    // and so never saw an edge; gated clocks stay off during reset and would not clear them.
    rst_n = 1'b1;
    link_rst_n = 1'b1;
    wait_cycles(8);
    rst_n = 1'b0;
    link_rst_n = 1'b0;
    tap.reset(2);
    tap.steps(1'b0, 1);
    wait_cycles(20);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge link_clk);
    link_rst_n = 1'b1;
    wait_cycles(8);
    link.capture = 1'b1;
    tx_watch = 1'b1;
    reset_watch = 1'b1;
    wait_ready(2000);
  endtask

  task automatic wait_ready(input int limit);
    int waited = 0;
    while (link_rx_ready !== 1'b1 && waited < limit) begin
      @(posedge link_clk);
      waited++;
    end
    if (link_rx_ready !== 1'b1)
      fail("link_rx_ready stays low after reset");
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    #1.0;
    rst_n = 1'b0;
    wait_cycles(cycles);
    @(negedge clk);
    #1.0;
    rst_n = 1'b1;
  endtask

  // Sine tables and the DDS idle output

  logic [15:0] sine_quarter[512];
  logic [15:0] sine_image[4][512];

  task automatic load_sine_file();
    $readmemh("tests/cases/sine_quarter.hex", sine_quarter);
    $readmemh("tests/cases/sine_quarter.hex", source.quarter);
  endtask

  task automatic load_sine_tables(input int mask);
    logic [63:0] entries[$];
    for (int k = 0; k < 4; k++) begin
      if (!mask[k])
        continue;
      for (int half = 0; half < 2; half++) begin
        entries.delete();
        for (int i = 256 * half; i < 256 * half + 256; i++) begin
          entries.push_back(64'(sine_quarter[i]));
          sine_image[k][i] = sine_quarter[i];
        end
        table_write(8 + k, 256 * half, entries, ST_OK);
      end
    end
  endtask

  // DAC code for accumulator phase 0 with the image of a sine table
  function automatic logic [13:0] dac_at_zero(input int channel);
    logic signed [15:0] entry;
    entry = signed'(sine_image[channel][0]);
    return 14'(8192 + (entry >>> 2));
  endfunction

  function automatic logic [13:0] dac_port(input int channel);
    case (channel)
      0:       return dac0_data;
      1:       return dac1_data;
      2:       return dac2_data;
      default: return dac3_data;
    endcase
  endfunction

  // first cycle, from now on, at which a channel leaves the given code
  task automatic wait_dac_change(input int channel, input logic [13:0] from, input int limit, output longint when);
    when = -1;
    repeat (limit) begin
      @(negedge clk);
      if (dac_port(channel) !== from) begin
        when = cycle;
        return;
      end
    end
  endtask

  // Runs

  `include "kenitra_bpc_tb_link.svh"
  `include "kenitra_bpc_tb_resets.svh"
  `include "kenitra_bpc_tb_mbist.svh"
  `include "kenitra_bpc_tb_model.svh"
  `include "kenitra_bpc_tb_write_idle.svh"
  `include "kenitra_bpc_tb_active_set.svh"

  bit started;

  initial begin
    errors = 0;
    started = 1'b0;
    rst_n = 1'b0;
    link_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test))
      test = "link";
    load_sine_file();
    case (test)
      "link", "resets", "mbist", "idle", "virus", "loop_delay", "ramps", "detector", "filter", "radial", "lo_track",
      "write_idle":
        started = 1'b1;
      default: begin
        fail($sformatf("unknown run %s", test));
        finish_run();
      end
    endcase
  end

  // one process a run keeps each coroutine small
  initial begin
    wait (started);
    if (test == "link") begin
      run_link();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "resets") begin
      run_resets();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "mbist") begin
      run_mbist();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "idle") begin
      run_idle();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "write_idle") begin
      run_write_idle();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "virus") begin
      run_virus();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "loop_delay") begin
      run_loop_delay();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test inside {"ramps", "detector", "filter", "radial", "lo_track"}) begin
      run_scenario_list(test);
      finish_run();
    end
  end

endmodule
