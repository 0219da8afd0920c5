// Register write followed by idle

  // Register stages of the frequency sum, as the specification's Frequency sum
  // gives them: corrections of cycle n reach the frequency registers in cycle n + 3.
  localparam int SUM_STAGES = 3;

  localparam int IDLE_SPAN_CYCLES = 20000;

  // held frequencies of DDS channels 0 to 3 and the LO (22.4, 11.2, 5.6, 17.1 and 22.4 MHz)
  localparam logic [47:0] IDLE_FREQUENCY[5] = '{48'h2FC962FC9630, 48'h17E4B17E4B18, 48'h0BF258BF258C, 48'h247AE147AE14,
                                                48'h2FC962FC9630};

  // loop schedule held from entry 0: Kp = 127, Ki = 16
  localparam logic [63:0] IDLE_SCHEDULE = 64'h0000_0000_0000_7F10;

  localparam logic [31:0] MARKER_DDS_CONTROL = 32'h00002F0F;

  // what the DAC checker expects
  longint      channel_start;
  longint      correction_from;
  longint      correction_until;
  logic [47:0] correction_step[5];
  longint      dac_next;
  int          dac_misses[4];

  function automatic logic [13:0] dds_code(input int channel, input logic [47:0] phase);
    logic [10:0] point;
    logic [8:0]  index;
    logic [15:0] entry;
    point = phase[47:37];
    index = point[9] ? 9'(511 - point[8:0]) : point[8:0];
    entry = sine_image[channel][index];
    if (point[10])
      entry = -entry;
    return 14'(8192 + ($signed(entry) >>> 2));
  endfunction

  // accumulator of a channel started at channel_start, its correction added over [correction_from, correction_until)
  function automatic logic [47:0] dds_phase(input int channel, input longint n);
    longint      corrected_cycles;
    logic [47:0] phase;
    corrected_cycles = (n < correction_until ? n : correction_until) - correction_from;
    if (corrected_cycles < 0)
      corrected_cycles = 0;
    phase = IDLE_FREQUENCY[channel] * 48'(n - channel_start);
    return phase + correction_step[channel] * 48'(corrected_cycles);
  endfunction

  function automatic logic [13:0] dds_expected(input int channel, input longint when);
    if (when < channel_start + 3)
      return 14'd8192;
    return dds_code(channel, dds_phase(channel, when - 3));
  endfunction

  // every DAC sample up to last against the held and corrected frequencies
  task automatic check_dacs(input longint last);
    while (dac_next <= last) begin
      if (dac_next >= cycle) begin
        @(negedge clk);
        continue;
      end
      for (int k = 0; k < 4; k++) begin
        logic [13:0] wanted;
        wanted = dds_expected(k, dac_next);
        if (monitor.value(k, dac_next) !== wanted) begin
          dac_misses[k]++;
          if (dac_misses[k] == 1)
            fail($sformatf("dac%0d is %0d in cycle %0d, expected %0d", k, monitor.value(k, dac_next), dac_next, wanted));
        end
      end
      dac_next++;
    end
  endtask

  // Which frequency change the DAC samples after the CONTROL write follow. The
  // search runs while the samples are still in the monitor's buffer.
  task automatic find_change(input int channel, input longint effect);
    longint saved;
    saved = correction_until;
    for (int delay = -2; delay <= 12; delay++) begin
      bit matched;
      correction_until = effect + delay;
      matched = 1'b1;
      for (longint c = effect; c < effect + 400; c++)
        if (monitor.value(channel, c) !== dds_expected(channel, c))
          matched = 1'b0;
      if (matched) begin
        note($sformatf("dac%0d follows a frequency change %0d cycles after the CONTROL write took effect", channel, delay));
        correction_until = saved;
        return;
      end
    end
    correction_until = saved;
    note($sformatf("dac%0d follows no frequency change within 12 cycles of the CONTROL write", channel));
  endtask

  // bunch 0 alone carries the beam, so only its product may be nonzero
  task automatic check_beam_bunch(input string when);
    logic [31:0] values[$];
    reg_read(REG_BUNCH_PRODUCT, 16, values);
    if (values.size() > 0)
      note($sformatf("BUNCH_PRODUCT[0] %s is %0d", when, $signed(values[0])));
    foreach (values[b])
      if (b == 0) begin
        if ($signed(values[b]) < 32'sd4194304 && $signed(values[b]) > -32'sd4194304)
          fail($sformatf("BUNCH_PRODUCT[0] %s is %h, too small for the beam's bunch", when, values[b]));
      end else if (values[b] !== 32'h0) begin
        fail($sformatf("BUNCH_PRODUCT[%0d] %s is %h, but bunch %0d has no beam", b, when, values[b], b));
      end
  endtask

  task automatic run_write_idle();
    logic [63:0] entries[$];
    logic [31:0] values[$];
    logic [16:0] request[$];
    logic [16:0] response[$];
    logic [31:0] correction;
    logic [31:0] again;
    logic [47:0] corrected;
    longint      changed;
    longint      marker_release;
    longint      marker_latency;
    longint      effect;

    reset_all();
    load_sine_tables(4'hF);

    // Ramps held at entry 0
    for (int k = 0; k < 5; k++) begin
      entries.delete();
      entries.push_back(64'(IDLE_FREQUENCY[k]));
      entries.push_back(64'h0);
      table_write(k, 0, entries, ST_OK);
    end
    entries.delete();
    entries.push_back(IDLE_SCHEDULE);
    table_write(5, 0, entries, ST_OK);

    // Filter passes the newest sample
    values.delete();
    for (int a = 0; a < 64; a++)
      values.push_back(a == 0 ? 32'h10000 : 32'h0);
    reg_write(REG_COEFFICIENT, values, ST_OK);
    send_event(EV_COMMIT, 8'h00);
    values.delete();
    for (int b = 0; b < 16; b++)
      values.push_back(32'd16384);
    reg_write(REG_BUNCH_GAIN, values, ST_OK);
    write1(REG_HARMONIC, 32'd15);
    write1(REG_MAG_THRESHOLD, 32'd4096);
    write1(REG_BUNCH_ENABLE, 32'hFFFF);
    write1(REG_RADIAL_MIN, 32'd1);

    // Beam in bucket 0 on the replica LO
    write1(REG_DDS_CONTROL, 32'h1);
    wait_cycles(8);
    fork
      send_event(EV_RAMP_START, 8'h3F);
      wait_dac_change(0, dac_at_zero(0), 4000, changed);
    join
    if (changed < 0) begin
      fail("DDS channel 0 did not move after RAMP_START");
      return;
    end
    source.frequency_count = 1;
    source.frequency_cycle[0] = 0;
    source.frequency_value[0] = IDLE_FREQUENCY[4];
    source.window = 16'h0;
    source.harmonic = 16;
    source.delay = 7;
    source.quiet_cycles = 32;
    source.row_count = 1;
    source.row_turn[0] = 0;
    for (int b = 0; b < 16; b++) begin
      source.beam_amplitude[0][b] = b == 0 ? 16'd5000 : 16'd0;
      source.beam_phase[0][b] = 16'h1000;
      source.left_amplitude[0][b] = b == 0 ? 16'd6000 : 16'd0;
      source.right_amplitude[0][b] = 16'd0;
    end
    source.gap_amplitude[0] = 16'd5000;
    source.gap_phase[0] = 16'h0;
    for (int i = 0; i < 4; i++)
      source.noise_amplitude[0][i] = 16'd0;
    source.start(changed - 4);

    // Radial correction built up, then held with the detector off
    write1(REG_CONTROL, 32'h7);
    wait_cycles(3500);
    check_beam_bunch("before the idle span");
    write1(REG_CONTROL, 32'h4);
    write1(REG_DDS_CONTROL, 32'h0);
    wait_cycles(400);
    read1(REG_RADIAL_CORR, correction);
    wait_cycles(300);
    read1(REG_RADIAL_CORR, again);
    expect_equal("RADIAL_CORR held with the detector off", again, correction);
    if ($signed(correction) < 32'sd268435456)
      fail($sformatf("radial correction %h is too small to move the DACs at once", correction));
    check_register(REG_RAMP_STATUS, 32'h0);
    for (int k = 0; k < 5; k++) begin
      corrected = IDLE_FREQUENCY[k] + 48'($signed(correction)) * 48'd256;
      correction_step[k] = corrected - IDLE_FREQUENCY[k];
    end

    // Marker: the run bits start every channel from phase 0 in the cycle that the write takes
    // effect, and the radial enables of the same write reach the frequency words SUM_STAGES later.
    build_write(request, REG_DDS_CONTROL, '{MARKER_DDS_CONTROL});
    marker_release = cycle + 60;
    link.release_last_at = marker_release;
    fork
      exchange(request, response, "DDS_CONTROL marker write");
      wait_dac_change(0, 14'd8192, 4000, changed);
    join
    link.release_last_at = 0;
    check_response(response, OP_WRITE, ST_OK, 1, 0, "DDS_CONTROL marker write");
    if (changed < 0) begin
      fail("DDS channel 0 did not start after the marker write");
      return;
    end
    channel_start = changed - 3;
    marker_latency = channel_start - request_cycle;
    correction_from = channel_start + SUM_STAGES;
    correction_until = 64'h7FFF_FFFF_FFFF_FFFF;
    dac_next = channel_start;
    for (int k = 0; k < 4; k++)
      dac_misses[k] = 0;
    check_dacs(cycle - 1);

    // The CONTROL write leaves its last word at the marker's phase of link_clk against clk
    // (5 link cycles in 12 core cycles), so it takes effect as many cycles after that word.
    build_write(request, REG_CONTROL, '{32'h0});
    wait_until(marker_release + 300 - 40);
    check_dacs(cycle - 1);
    link.release_last_at = marker_release + 300;
    exchange(request, response, "CONTROL write");
    link.release_last_at = 0;
    check_response(response, OP_WRITE, ST_OK, 1, 0, "CONTROL write");
    effect = request_cycle + marker_latency;
    correction_until = effect + SUM_STAGES;
    idle_from = effect + 64;

    // Idle: no request, no ramp, no loop
    check_dacs(effect + 600);
    for (int k = 0; k < 4; k++)
      if (dac_misses[k] > 0)
        find_change(k, effect);
    check_dacs(effect + IDLE_SPAN_CYCLES);
    idle_from = -1;
    if (bpc_sram_check_pkg::gate_checks > 0) begin
      if (idle_cycles_judged < IDLE_SPAN_CYCLES - 200)
        fail($sformatf("root gates judged shut over only %0d cycles of the idle span", idle_cycles_judged));
      note($sformatf("root gates judged shut over %0d idle cycles", idle_cycles_judged));
    end

    // The replica LO takes the correction's phase, which the core's LO took from the
    // marker to the CONTROL write, and the detector runs again on the beam in bucket 0.
    @(posedge clk);
    source.accumulator = source.accumulator + correction_step[4] * 48'(correction_until - correction_from);
    write1(REG_CONTROL, 32'h3);
    wait_cycles(3500);
    check_beam_bunch("after the idle span");
    check_dacs(cycle - 1);
    note($sformatf("write_idle: correction %h, write latency %0d cycles, %0d DAC samples checked a channel",
                   correction, marker_latency, dac_next - channel_start));
    check_active_set();
    source.stop();
  endtask
