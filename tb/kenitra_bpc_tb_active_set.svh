// Active set written during a run

  // Interface specification, Gains and enables: a new active set that takes
  // effect in cycle w reaches the frequency register in cycle w + 12.
  localparam int SET_TO_FREQUENCY = 12;

  // Loop schedule with a phase loop gain G = 32767, Kp and Ki as before
  localparam logic signed [15:0] SET_GAIN = 16'sh7FFF;
  localparam logic [63:0] SET_SCHEDULE = {16'h0, 16'h0, SET_GAIN, 8'h7F, 8'h10};

  localparam int SET_WRITE_SPACING = 240;

  // frequency steps of DDS channel 3, on top of the held frequency
  int          step_count;
  longint      step_at[3];
  logic [47:0] step_value[3];

  function automatic logic [31:0] loop_correction(input logic [31:0] sum);
    longint product;
    product = (longint'($signed(sum)) * longint'(SET_GAIN)) >>> 12;
    if (product > 64'sh7FFF_FFFF)
      return 32'h7FFF_FFFF;
    if (product < -64'sh8000_0000)
      return 32'h8000_0000;
    return 32'(product);
  endfunction

  function automatic logic [13:0] stepped_dac(input longint when);
    logic [47:0] phase;
    longint      n;
    if (when < channel_start + 3)
      return 14'd8192;
    n = when - 3;
    phase = dds_phase(3, n);
    for (int i = 0; i < step_count; i++)
      if (n > step_at[i])
        phase += step_value[i] * 48'(n - step_at[i]);
    return dds_code(3, phase);
  endfunction

  // The cycle of frequency step index that DAC 3 follows over [from, stop),
  // or -1 unless exactly one cycle in [low, high] fits.
  task automatic find_step(input int index, input longint from, input longint stop, input longint low,
                           input longint high, input string what, output longint found);
    int fits;
    found = -1;
    fits = 0;
    step_count = index + 1;
    for (longint t = low; t <= high; t++) begin
      bit matched;
      step_at[index] = t;
      matched = 1'b1;
      for (longint n = from; n < stop && matched; n++)
        if (monitor.value(3, n) !== stepped_dac(n))
          matched = 1'b0;
      if (matched) begin
        fits++;
        found = t;
      end
    end
    if (fits != 1) begin
      fail($sformatf("dac3 after the %s fits %0d frequency steps in cycles %0d to %0d", what, fits, low, high));
      found = -1;
    end
    step_at[index] = found;
  endtask

  // Products frozen with the detector off, beam in buckets 0, 8 and 12. DDS 3
  // takes the phase correction, and a BUNCH_ENABLE write and a HARMONIC write
  // each take a bunch out of the sum. Every write's last word is released on
  // the same phase of link_clk, so all take effect equally late.
  task automatic check_active_set();
    logic [63:0] entries[$];
    logic [31:0] products[$];
    logic [16:0] request[$];
    logic [16:0] response[$];
    logic [31:0] sum;
    logic [31:0] correction[3];
    logic [31:0] value;
    longint      release_at;
    longint      accepted[3];
    longint      found[3];
    longint      latency;
    string       what[3];

    source.beam_amplitude[0][8] = 16'd5000;
    source.beam_phase[0][8] = 16'h0800;
    source.beam_amplitude[0][12] = 16'd5000;
    source.beam_phase[0][12] = 16'h1800;
    entries.delete();
    entries.push_back(SET_SCHEDULE);
    table_write(5, 0, entries, ST_OK);
    send_event(EV_RAMP_START, 8'h20);
    wait_cycles(3500);
    write1(REG_CONTROL, 32'h2);
    wait_cycles(400);

    reg_read(REG_BUNCH_PRODUCT, 16, products);
    foreach (products[b])
      if (b inside {0, 8, 12}) begin
        if ($signed(products[b]) < 32'sd1048576 && $signed(products[b]) > -32'sd1048576)
          fail($sformatf("BUNCH_PRODUCT[%0d] is %h, too small for a bunch with beam", b, products[b]));
      end else if (products[b] !== 32'h0) begin
        fail($sformatf("BUNCH_PRODUCT[%0d] is %h, but bunch %0d has no beam", b, products[b], b));
      end
    if (products.size() < 16)
      return;
    sum = products[0] + products[8] + products[12];
    check_register(REG_PRODUCT_SUM, sum);
    correction[0] = loop_correction(sum);
    correction[1] = loop_correction(products[0] + products[12]);
    correction[2] = loop_correction(products[0]);
    check_register(REG_PHASE_CORR, correction[0]);
    check_dacs(cycle - 1);

    // DDS_CONTROL adds the phase correction to channel 3, then bunch 8 and bunch 12 leave the sum
    what = '{"DDS_CONTROL write", "BUNCH_ENABLE write", "HARMONIC write"};
    release_at = cycle + 60;
    for (int i = 0; i < 3; i++) begin
      case (i)
        0:       build_write(request, REG_DDS_CONTROL, '{MARKER_DDS_CONTROL | 32'h80});
        1:       build_write(request, REG_BUNCH_ENABLE, '{32'hFEFF});
        default: build_write(request, REG_HARMONIC, '{32'd11});
      endcase
      wait_until(release_at + i * SET_WRITE_SPACING - 40);
      link.release_last_at = release_at + i * SET_WRITE_SPACING;
      exchange(request, response, what[i]);
      link.release_last_at = 0;
      check_response(response, OP_WRITE, ST_OK, 1, 0, what[i]);
      accepted[i] = request_cycle;
    end
    wait_until(accepted[2] + 300);

    // The DDS_CONTROL write reaches the frequency register SUM_STAGES after it takes effect,
    // which gives the latency of all three.
    step_value[0] = 48'($signed(correction[0])) << 8;
    step_value[1] = (48'($signed(correction[1])) - 48'($signed(correction[0]))) << 8;
    step_value[2] = (48'($signed(correction[2])) - 48'($signed(correction[1]))) << 8;
    find_step(0, accepted[0], accepted[1], accepted[0], accepted[0] + 40, what[0], found[0]);
    if (found[0] < 0)
      return;
    latency = found[0] - SUM_STAGES - accepted[0];
    for (int i = 1; i < 3; i++) begin
      longint stop;
      stop = i < 2 ? accepted[i + 1] : accepted[i] + 300;
      find_step(i, accepted[i], stop, accepted[i], accepted[i] + 60, what[i], found[i]);
      if (found[i] < 0)
        return;
      note($sformatf("active set: the %s reaches the frequency register %0d cycles after it takes effect",
                     what[i], found[i] - accepted[i] - latency));
      if (found[i] - accepted[i] - latency != SET_TO_FREQUENCY)
        fail($sformatf("the %s reaches the frequency register %0d cycles after it takes effect, expected %0d",
                       what[i], found[i] - accepted[i] - latency, SET_TO_FREQUENCY));
    end
    check_register(REG_PRODUCT_SUM, products[0]);
    check_register(REG_PHASE_CORR, correction[2]);
    check_register(REG_BUNCH_PRODUCT + 8, 32'h0);
    check_register(REG_BUNCH_PRODUCT + 12, 32'h0);

    // With both loops off only the settle keeps clk_filt open for the sum
    write1(REG_CONTROL, 32'h0);
    wait_cycles(200);
    write1(REG_BUNCH_ENABLE, 32'hFEFE);
    wait_cycles(200);
    check_register(REG_PRODUCT_SUM, 32'h0);
    check_register(REG_BUNCH_PRODUCT, 32'h0);
    note($sformatf("active set: write latency %0d cycles, corrections %h, %h and %h, %0d cycles from the marker",
                   latency, correction[0], correction[1], correction[2], cycle - channel_start));
  endtask
