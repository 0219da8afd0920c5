// Resets run: each reset alone in mid-traffic, and an access offered right after each release

  function automatic logic [63:0] pattern_entry(input int table_number, input int index, input bit fresh);
    return {fresh ? 8'hA5 : 8'h3C, 8'(table_number), 16'(index), 32'(fresh ? 32'hC001_0000 + index : 32'h0DD0_0000 + index)};
  endfunction

  task automatic fill_ramp(input int target, input int count, input bit fresh);
    logic [63:0] entries[$];
    for (int i = 0; i < count; i++)
      entries.push_back(pattern_entry(target, i, fresh));
    table_write(target, 0, entries, ST_OK);
  endtask

  // After a cut table load: complete entries only, new ones before old ones
  task automatic check_cut_load(input int target, input int count, input longint accepts[$], input longint cut, input string what);
    logic [63:0] entries[$];
    bit          seen_old;
    int          fresh;
    table_read(target, 0, count, entries, ST_OK);
    seen_old = 1'b0;
    fresh = 0;
    for (int i = 0; i < count && i < entries.size(); i++) begin
      bit is_new;
      bit is_old;
      int last_word;
      is_new = entries[i] === pattern_entry(target, i, 1'b1);
      is_old = entries[i] === pattern_entry(target, i, 1'b0);
      last_word = 2 + 4 * i + 3;
      if (!is_new && !is_old)
        fail($sformatf("%s: entry %0d is torn (%h)", what, i, entries[i]));
      if (is_new && seen_old)
        fail($sformatf("%s: entry %0d is new behind an old one", what, i));
      if (is_old)
        seen_old = 1'b1;
      if (is_new)
        fresh++;
      if (is_old && last_word < accepts.size() && accepts[last_word] + 128 < cut)
        fail($sformatf("%s: entry %0d was complete %0d cycles before the reset and is not written", what, i,
                       cut - accepts[last_word]));
      if (is_new && (2 + 4 * i >= accepts.size() || accepts[2 + 4 * i] > cut))
        fail($sformatf("%s: entry %0d was written though it arrived after the reset", what, i));
    end
    note($sformatf("%s: %0d of %0d entries written, %0d words accepted", what, fresh, count, accepts.size()));
  endtask

  // IDCODE straight after a TAP reset, with no Test-Logic-Reset preamble
  task automatic idcode_after_release(input string what);
    logic [63:0] captured;
    #2.0;
    tap.tms = 1'b0;
    @(posedge tck);
    tap_dr(64'h0, 32, captured);
    expect_equal({"IDCODE ", what}, captured[31:0], IDCODE_VALUE);
  endtask

  // Core clock edges from a link reset release to link_rx_ready, with the core clock stepped by hand.
  // A read is offered from the first link cycle after the release and must be answered.
  task automatic link_release_edges(input bit mode, output int edges);
    logic [16:0] response[$];
    @(negedge clk);
    clk_held = 1'b1;
    test_mode = mode;
    @(negedge link_clk);
    link_rst_n = 1'b0;
    repeat (4)
      @(negedge link_clk);
    link_rst_n = 1'b1;
    edges = -1;
    fork
      send_request('{word(header(OP_READ, 4'h0, 1), 1'b0), word({8'h00, REG_ID}, 1'b1)});
      begin
        for (int n = 0; n <= 8 && edges < 0; n++) begin
          if (n > 0)
            clock_step(1);
          repeat (8)
            @(posedge link_clk);
          if (link_rx_ready === 1'b1 || link.accept_cycles.size() > 0)
            edges = n;
        end

        // test_mode moves only with the clock stopped and the synchronizer settled
        clock_step(4);
        test_mode = 1'b0;
        clk_held = 1'b0;
      end
    join
    take_response(response, "read offered at a link reset release with the core clock stopped");
    check_response(response, OP_READ, ST_OK, 1, 2, "read offered at a link reset release");
    if (response.size() == 3)
      expect_equal("ID after a link reset with the core clock stopped", {response[1][15:0], response[2][15:0]}, ID_VALUE);
  endtask

  // DDS frequencies ahead of a core reset: 15, 7.5, 30 and 3.75 MHz
  localparam logic [47:0] PRESET_FREQUENCY[4] = '{48'h200000000000, 48'h100000000000, 48'h400000000000,
                                                  48'h080000000000};

  localparam int HOLD_CYCLES = 1000;

  // Every channel runs at a held ramp frequency when the core reset comes, and the first access after
  // it is a DDS_CONTROL write of the run bits alone. Reset clears the frequency words and nothing
  // loads them again, so every accumulator stays at 0 and every DAC holds the code of sine entry 0.
  task automatic run_bits_after_reset();
    logic [63:0] entries[$];
    logic [16:0] request[$];
    logic [16:0] response[$];
    logic [13:0] first;
    logic [13:0] wanted;
    longint      released;
    longint      changed;
    longint      start;
    int          misses[4];

    load_sine_tables(4'hF);
    for (int k = 0; k < 4; k++) begin
      entries.delete();
      entries.push_back(64'(PRESET_FREQUENCY[k]));
      entries.push_back(64'h0);
      table_write(k, 0, entries, ST_OK);
    end
    write1(REG_DDS_CONTROL, 32'hF);
    send_event(EV_RAMP_START, 8'h0F);
    wait_cycles(100);
    for (int k = 0; k < 4; k++) begin
      bit moved;
      moved = 1'b0;
      first = monitor.value(k, cycle - 64);
      for (longint c = cycle - 63; c < cycle; c++)
        if (monitor.value(k, c) !== first)
          moved = 1'b1;
      if (!moved)
        fail($sformatf("dac%0d does not move before the core reset", k));
    end

    // core reset, the write offered while it is asserted, once the link side is in reset
    build_write(request, REG_DDS_CONTROL, '{32'hF});
    #($urandom_range(1, 8000) * 1.0ps);
    rst_n = 1'b0;
    released = -1;
    fork
      begin
        repeat (CORE_RESET_LINK_EDGES)
          @(posedge link_clk);
        exchange(request, response, "DDS_CONTROL write offered during a core reset");
      end
      begin
        #($urandom_range(200, 600) * 1.0ns);
        rst_n = 1'b1;
        released = cycle;
      end
      wait_dac_change(0, 14'd8192, 4000, changed);
    join
    check_response(response, OP_WRITE, ST_OK, 1, 0, "DDS_CONTROL write after a core reset");
    if (changed < 0) begin
      fail("DDS channel 0 did not start after the DDS_CONTROL write that followed a core reset");
      return;
    end
    start = changed - 3;
    if (start <= released)
      fail($sformatf("the run bits took effect in cycle %0d, before the core reset ended in cycle %0d", start, released));

    // every sample from the release on
    wait_until(start + HOLD_CYCLES + 4);
    for (int k = 0; k < 4; k++)
      misses[k] = 0;
    for (longint c = released; c < start + HOLD_CYCLES; c++)
      for (int k = 0; k < 4; k++) begin
        wanted = c < start + 3 ? 14'd8192 : dac_at_zero(k);
        if (monitor.value(k, c) !== wanted) begin
          misses[k]++;
          if (misses[k] == 1)
            fail($sformatf("dac%0d is %0d in cycle %0d after a core reset and a DDS_CONTROL write, expected %0d",
                           k, monitor.value(k, c), c, wanted));
        end
      end
    note($sformatf("run bits after a core reset: effect %0d cycles after the release, %0d samples checked a channel",
                   start - released, start + HOLD_CYCLES - released));
  endtask

  // Link reset placed against the decode of a request. With held set, the core clock is stopped
  // while the whole request moves into the receive FIFO, and the reset comes after the given number
  // of core clock edges. Otherwise the reset comes that many core edges and offset_ns after the
  // last word moves. The host drops what it has of the response.
  task automatic link_reset_in_request(input logic [16:0] request[$], input bit held, input int edges,
                                       input real offset_ns);
    link.accept_cycles.delete();
    if (held) begin
      @(negedge clk);
      clk_held = 1'b1;
      send_request(request);
      if (edges > 0)
        clock_step(edges);
      link_rst_n = 1'b0;
      clock_step(4);
      clk_held = 1'b0;
    end else begin
      fork
        send_request(request);
        begin
          wait (link.accept_cycles.size() == request.size());
          repeat (edges)
            @(posedge clk);
          #(offset_ns * 1.0ns);
          link_rst_n = 1'b0;
        end
      join
    end
    repeat (3)
      @(posedge link_clk);
    @(negedge link_clk);
    link_rst_n = 1'b1;
    wait_ready(2000);
    link.flush();
  endtask

  // Outcomes of a sweep with the clock stopped, by edge count: not done up to a point, done from
  // there on, each at least once
  function automatic bit done_in_order(input string outcomes);
    int switches;
    switches = 0;
    for (int i = 1; i < outcomes.len(); i++)
      if (outcomes[i] != outcomes[i - 1])
        switches++;
    return outcomes.len() > 1 && outcomes[0] == "n" && outcomes[outcomes.len() - 1] == "d" && switches == 1;
  endfunction

  localparam int  LINK_SWEEP_EDGES = 7;
  localparam real LINK_SWEEP_OFFSET_NS[4] = '{0.4, 2.6, 5.1, 7.9};

  // DDS_CONTROL moves DAC 0 four core edges after the decoder's write strobe: the register on the
  // next edge, and the DAC three cycles after the run bit is set.
  localparam int WRITE_STROBE_TO_DAC = 4;

  // A register write cut by a link reset is made whole or not at all. With the clock stopped, a
  // write whose strobe leaves the decoder on the first core edge after the reset or earlier is
  // made, and a later one is not.
  task automatic link_reset_in_write();
    logic [16:0] request[$];
    logic [16:0] response[$];
    logic [31:0] value;
    string       outcomes;
    int          reference;
    bit          done;
    bit          seen[2];

    // the write's own timing with the clock stopped and no reset
    write1(REG_DDS_CONTROL, 32'h0);
    wait_cycles(8);
    build_write(request, REG_DDS_CONTROL, '{32'hF});
    @(negedge clk);
    clk_held = 1'b1;
    send_request(request);
    reference = -1;
    for (int m = 1; m <= 40 && reference < 0; m++) begin
      clock_step(1);
      if (dac0_data !== 14'd8192)
        reference = m;
    end
    clk_held = 1'b0;
    take_response(response, "DDS_CONTROL write with the core clock stopped");
    if (reference < 0) begin
      fail("DDS_CONTROL write with the core clock stopped never reached DAC 0");
      return;
    end

    outcomes = "";
    for (int n = 0; n <= reference; n++) begin
      write1(REG_DDS_CONTROL, 32'h0);
      wait_cycles(8);
      link_reset_in_request(request, 1'b1, n, 0.0);
      read1(REG_DDS_CONTROL, value);
      wait_cycles(8);
      if (value !== 32'h0 && value !== 32'hF)
        fail($sformatf("DDS_CONTROL is %h after a link reset %0d edges into its write", value, n));
      done = value === 32'hF;
      outcomes = {outcomes, done ? "d" : "n"};
      for (int k = 0; k < 4; k++)
        expect_equal($sformatf("dac%0d after a link reset %0d edges into a DDS_CONTROL write", k, n), dac_port(k),
                     done ? dac_at_zero(k) : 14'd8192);
      if (done != (reference - WRITE_STROBE_TO_DAC <= n + 1))
        fail($sformatf("DDS_CONTROL write strobed on edge %0d is %s by a link reset after edge %0d",
                       reference - WRITE_STROBE_TO_DAC, done ? "made" : "lost", n));
    end
    if (!done_in_order(outcomes))
      fail($sformatf("DDS_CONTROL writes against a link reset with the clock stopped read %s", outcomes));
    note($sformatf("DDS_CONTROL write against a link reset, clock stopped: %s (strobe on edge %0d)", outcomes,
                   reference - WRITE_STROBE_TO_DAC));

    // with the clock running, at offsets within the cycle
    seen = '{1'b0, 1'b0};
    for (int n = 0; n < LINK_SWEEP_EDGES; n++)
      foreach (LINK_SWEEP_OFFSET_NS[i]) begin
        write1(REG_DDS_CONTROL, 32'h0);
        wait_cycles(8);
        link_reset_in_request(request, 1'b0, n, LINK_SWEEP_OFFSET_NS[i]);
        read1(REG_DDS_CONTROL, value);
        wait_cycles(8);
        if (value !== 32'h0 && value !== 32'hF)
          fail($sformatf("DDS_CONTROL is %h after a link reset %0d edges and %0.1f ns after its write", value, n,
                         LINK_SWEEP_OFFSET_NS[i]));
        done = value === 32'hF;
        seen[done] = 1'b1;
        for (int k = 0; k < 4; k++)
          expect_equal($sformatf("dac%0d after a link reset %0d edges and %0.1f ns after a DDS_CONTROL write", k, n,
                                 LINK_SWEEP_OFFSET_NS[i]), dac_port(k), done ? dac_at_zero(k) : 14'd8192);
      end
    if (!seen[0] || !seen[1])
      fail("link resets swept across a DDS_CONTROL write do not both keep and lose it");
    write1(REG_DDS_CONTROL, 32'h0);
  endtask

  // A COMMIT cut by a link reset is taken whole or not at all. With the detector and the phase loop
  // on and no bunch window, the commit stays pending.
  task automatic link_reset_in_commit();
    logic [16:0] request[$];
    logic [31:0] value;
    string       outcomes;
    bit          done;
    bit          seen[2];

    request = '{word({OP_EVENT, EV_COMMIT, 8'h00}, 1'b1)};
    outcomes = "";
    seen = '{1'b0, 1'b0};
    for (int round = 0; round < 2 * LINK_SWEEP_EDGES + LINK_SWEEP_EDGES * $size(LINK_SWEEP_OFFSET_NS); round++) begin
      bit held;
      int n;
      held = round < 2 * LINK_SWEEP_EDGES;
      n = held ? round : (round - 2 * LINK_SWEEP_EDGES) / $size(LINK_SWEEP_OFFSET_NS);
      write1(REG_CONTROL, 32'h0);
      write1(REG_CONTROL, 32'h3);
      read1(REG_STATUS, value);
      expect_equal("commit pending ahead of a COMMIT", value[2], 1'b0);
      link_reset_in_request(request, held, n,
                            held ? 0.0 : LINK_SWEEP_OFFSET_NS[(round - 2 * LINK_SWEEP_EDGES) % $size(LINK_SWEEP_OFFSET_NS)]);
      read1(REG_STATUS, value);
      done = value[2] === 1'b1;
      if (held)
        outcomes = {outcomes, done ? "d" : "n"};
      else
        seen[done] = 1'b1;
    end
    write1(REG_CONTROL, 32'h0);
    read1(REG_STATUS, value);
    expect_equal("commit pending with the detector off", value[2], 1'b0);
    if (!done_in_order(outcomes))
      fail($sformatf("COMMITs against a link reset with the clock stopped read %s", outcomes));
    if (!seen[0] || !seen[1])
      fail("link resets swept across a COMMIT do not both keep and lose it");
    note($sformatf("COMMIT against a link reset, clock stopped: %s", outcomes));
  endtask

  // A RAMP_START cut by a link reset starts all four engines of its mask or none, and each engine
  // that reads as running drives its channel from its start frequency.
  localparam logic [47:0] START_FREQUENCY = 48'h200000000000;

  task automatic link_reset_in_ramp_start();
    logic [16:0] request[$];
    logic [31:0] value;
    logic [63:0] entries[$];
    string       outcomes;
    bit          done;
    bit          seen[2];

    load_sine_tables(4'hF);
    for (int k = 0; k < 4; k++)
      table_write(k, 0, '{64'(START_FREQUENCY), {16'hFFFF, 48'h0}}, ST_OK);
    request = '{word({OP_EVENT, EV_RAMP_START, 8'h0F}, 1'b1)};
    outcomes = "";
    seen = '{1'b0, 1'b0};
    for (int round = 0; round < 2 * LINK_SWEEP_EDGES + LINK_SWEEP_EDGES * $size(LINK_SWEEP_OFFSET_NS); round++) begin
      bit held;
      int n;
      held = round < 2 * LINK_SWEEP_EDGES;
      n = held ? round : (round - 2 * LINK_SWEEP_EDGES) / $size(LINK_SWEEP_OFFSET_NS);

      // a core reset stops the engines and clears the frequencies
      core_reset(4);
      wait_ready(2000);
      write1(REG_DDS_CONTROL, 32'hF);
      link_reset_in_request(request, held, n,
                            held ? 0.0 : LINK_SWEEP_OFFSET_NS[(round - 2 * LINK_SWEEP_EDGES) % $size(LINK_SWEEP_OFFSET_NS)]);
      read1(REG_RAMP_STATUS, value);
      if (value !== 32'h0 && value !== 32'hF)
        fail($sformatf("RAMP_STATUS is %h after a link reset %0d edges into a RAMP_START of engines 0 to 3", value, n));
      done = value === 32'hF;
      wait_cycles(64);
      for (int k = 0; k < 4; k++) begin
        bit moved;
        moved = 1'b0;
        for (longint c = cycle - 63; c < cycle; c++)
          if (monitor.value(k, c) !== dac_at_zero(k))
            moved = 1'b1;
        if (moved != value[k])
          fail($sformatf("dac%0d %s with RAMP_STATUS bit %0d at %b after a link reset %0d edges into a RAMP_START",
                         k, moved ? "moves" : "stands", k, value[k], n));
      end
      if (held)
        outcomes = {outcomes, done ? "d" : "n"};
      else
        seen[done] = 1'b1;
    end
    core_reset(4);
    wait_ready(2000);
    if (!done_in_order(outcomes))
      fail($sformatf("RAMP_STARTs against a link reset with the clock stopped read %s", outcomes));
    if (!seen[0] || !seen[1])
      fail("link resets swept across a RAMP_START do not both keep and lose it");
    note($sformatf("RAMP_START against a link reset, clock stopped: %s", outcomes));
  endtask

  localparam real LAST_WORD_LEAD_NS[6] = '{0.3, 2.5, 6.0, 10.5, 15.0, 19.6};

  // Core reset a lead of 0.3 to 19.6 ns ahead of the link_clk edge that takes the last word of a
  // request. The host and the block must agree on that word: if it moved, the next word is a
  // header, and if it did not, the host sends it again and it is discarded and counted. The
  // request itself is lost either way, since it never reached the decoder.
  task automatic core_reset_at_last_request_word();
    logic [16:0] request[$];
    logic [16:0] response[$];
    logic [31:0] value;
    longint      rose;
    bit          resent;
    string       outcome;

    build_write(request, REG_BUNCH_GAIN + 5, '{32'h0000_1357});
    foreach (LAST_WORD_LEAD_NS[i]) begin
      link.accept_cycles.delete();
      fork
        send_request(request);
        begin
          wait (link.accept_cycles.size() == request.size() - 1);
          #((20.0 - LAST_WORD_LEAD_NS[i]) * 1.0ns);
          rst_n = 1'b0;
          #($urandom_range(40, 300) * 1.0ns);
          rst_n = 1'b1;
          rose = cycle;
        end
      join
      resent = link.last_accept_cycle > rose;
      wait_ready(2000);
      wait_cycles(50);
      if (link.received.size() != 0)
        fail($sformatf("%0d words came back for a request cut %0.1f ns ahead of its last word", link.received.size(),
                       LAST_WORD_LEAD_NS[i]));
      link.flush();
      exchange('{word(header(OP_READ, 4'h0, 1), 1'b0), word({8'h00, REG_ID}, 1'b1)}, response,
               "read behind a request cut at its last word");
      check_response(response, OP_READ, ST_OK, 1, 2, "read behind a request cut at its last word");
      if (response.size() == 3)
        expect_equal("ID behind a request cut at its last word", {response[1][15:0], response[2][15:0]}, ID_VALUE);
      read1(REG_LINK_DISCARDS, value);
      if (value !== 32'(resent))
        fail($sformatf("LINK_DISCARDS is %0d after a core reset %0.1f ns ahead of a request's last word, which was %s",
                       value, LAST_WORD_LEAD_NS[i], resent ? "sent again" : "taken"));
      check_register(REG_BUNCH_GAIN + 5, 32'h0);
      outcome = resent ? "word sent again and discarded" : "word taken";
      note($sformatf("core reset %0.1f ns ahead of a request's last word: %s", LAST_WORD_LEAD_NS[i], outcome));
    end
  endtask

  // Core reset a lead of 0.3 to 19.6 ns ahead of the link_clk edge at which the host would take the
  // last word of a response. If the host took it, the next response follows with no abort word
  // ahead of it, and if not, the response ends with the abort word.
  task automatic core_reset_at_last_response_word();
    logic [16:0] request[$];
    logic [16:0] response[$];
    logic [31:0] values[$];
    bit          aborted;
    string       outcome;

    reg_read(REG_ID, 2, values);
    request = '{word(header(OP_READ, 4'h0, 2), 1'b0), word({8'h00, REG_ID}, 1'b1)};
    foreach (LAST_WORD_LEAD_NS[i]) begin
      fork
        exchange(request, response, "read cut at its last response word");
        begin
          // the last word is loaded on a link_clk edge and offered up to the next
          forever begin
            @(posedge link_clk);
            #0.1;
            if (link_tx_valid === 1'b1 && link_tx_last === 1'b1)
              break;
          end
          #((19.9 - LAST_WORD_LEAD_NS[i]) * 1.0ns);
          rst_n = 1'b0;
          #($urandom_range(40, 300) * 1.0ns);
          rst_n = 1'b1;
        end
      join
      aborted = response.size() > 0 && response[response.size() - 1] === {1'b1, 16'hFF00};
      if (response.size() != 5)
        fail($sformatf("read cut %0.1f ns ahead of its last response word has %0d words", LAST_WORD_LEAD_NS[i],
                       response.size()));
      else begin
        expect_equal("header of a read cut at its last word", response[0], {1'b0, header(OP_READ, ST_OK, 2)});
        for (int w = 1; w < 4; w++)
          expect_equal($sformatf("word %0d of a read cut at its last word", w), response[w],
                       {1'b0, values[(w - 1) / 2][16 * (1 - (w - 1) % 2) +: 16]});
        if (!aborted)
          expect_equal("last word of a read cut at its last word", response[4], {1'b1, values[1][15:0]});
      end
      wait_ready(2000);
      wait_cycles(50);
      if (link.received.size() != 0)
        fail($sformatf("%0d words came unasked after a response cut %0.1f ns ahead of its last word",
                       link.received.size(), LAST_WORD_LEAD_NS[i]));
      link.flush();
      exchange('{word(header(OP_READ, 4'h0, 1), 1'b0), word({8'h00, REG_ID}, 1'b1)}, response,
               "read behind a response cut at its last word");
      check_response(response, OP_READ, ST_OK, 1, 2, "read behind a response cut at its last word");
      if (response.size() == 3)
        expect_equal("ID behind a response cut at its last word", {response[1][15:0], response[2][15:0]}, ID_VALUE);
      outcome = aborted ? "abort word" : "word taken";
      note($sformatf("core reset %0.1f ns ahead of a response's last word: %s", LAST_WORD_LEAD_NS[i], outcome));
      values[1] = 32'h0;
    end
  endtask

  task automatic run_resets();
    logic [16:0] request[$];
    logic [16:0] response[$];
    logic [16:0] words[$];
    logic [63:0] entries[$];
    logic [63:0] captured;
    logic [31:0] values[$];
    logic [31:0] value;
    logic [13:0] held[4];
    logic [3:0]  ir;
    longint      cut;
    longint      accepts[$];
    int          sent;
    int          cut_after;
    int          needed[2];
    int          address;
    bit          done;

    reset_all();

    // channels running at frequency 0 show sine entry 0
    for (int k = 0; k < 4; k++) begin
      sine_image[k][0] = 16'(16'h0400 + 16'h0123 * k);
      table_write(8 + k, 0, '{64'(sine_image[k][0])}, ST_OK);
    end
    fill_ramp(2, 100, 1'b0);
    fill_ramp(3, 100, 1'b0);
    fill_ramp(1, 200, 1'b0);
    write1(REG_CONTROL, 32'h4);
    write1(REG_HARMONIC, 32'h7);
    write1(REG_BUNCH_GAIN + 3, 32'h1234);
    write1(REG_COEFFICIENT + 5, 32'h2_0001);
    write1(REG_DDS_CONTROL, 32'hF);
    send_request('{word(16'h9000, 1'b1)});
    check_register(REG_LINK_DISCARDS, 32'h1);
    wait_cycles(10);
    for (int k = 0; k < 4; k++)
      expect_equal($sformatf("dac%0d before the core reset", k), dac_port(k), dac_at_zero(k));

    // core reset with the link idle, a read offered once the link side is in reset and before the release
    request = '{word(header(OP_READ, 4'h0, 2), 1'b0), word({8'h00, REG_ID}, 1'b1)};
    #($urandom_range(1, 8000) * 1.0ps);
    rst_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_LINK_EDGES)
          @(posedge link_clk);
        send_request(request);
      end
      begin
        #($urandom_range(200, 600) * 1.0ns);
        rst_n = 1'b1;
      end
    join
    take_response(response, "read offered during a core reset");
    check_response(response, OP_READ, ST_OK, 2, 4, "read offered during a core reset");
    if (response.size() == 5) begin
      expect_equal("ID after a core reset", {response[1][15:0], response[2][15:0]}, ID_VALUE);
      expect_equal("CONTROL after a core reset", {response[3][15:0], response[4][15:0]}, 32'h0);
    end
    reg_read(8'h00, 64, values);
    for (int a = 0; a < 64 && a < values.size(); a++)
      expect_equal($sformatf("register %h after a core reset", a), values[a], reset_value(a));
    check_register(REG_COEFFICIENT + 5, 32'h0);
    for (int k = 0; k < 4; k++)
      expect_equal($sformatf("dac%0d after a core reset", k), dac_port(k), 14'd8192);
    check_table(2, 98, '{pattern_entry(2, 98, 1'b0), pattern_entry(2, 99, 1'b0)}, "ramp table after a core reset");
    for (int k = 0; k < 4; k++)
      check_table(8 + k, 0, '{64'(sine_image[k][0])}, "sine table after a core reset");

    // core reset in the middle of a table load: the rest is discarded and counted
    write1(REG_DDS_CONTROL, 32'hF);
    entries.delete();
    for (int i = 0; i < 100; i++)
      entries.push_back(pattern_entry(2, i, 1'b1));
    build_table_write(request, 2, 0, entries);
    cut_after = $urandom_range(8, 380);
    fork
      send_request(request);
      begin
        wait (link.accept_cycles.size() >= cut_after);
        #($urandom_range(1, 19000) * 1.0ps);
        rst_n = 1'b0;
        cut = cycle;
        #($urandom_range(30, 300) * 1.0ns);
        rst_n = 1'b1;
      end
    join
    accepts = link.accept_cycles;
    wait_cycles(300);
    if (link.received.size() != 0)
      fail("a response came for a table load cut by a core reset");
    link.flush();
    check_register(REG_LINK_DISCARDS, 32'h1);
    check_cut_load(2, 100, accepts, cut, "table load cut by a core reset");
    check_register(REG_DDS_CONTROL, 32'h0);

    // core reset in the middle of a response: the abort word ends it, later responses follow
    entries.delete();
    for (int i = 0; i < 200; i++)
      entries.push_back(pattern_entry(1, i, 1'b0));
    link.stall_percent = 50;
    request = '{word(header(OP_TABLE_READ, 4'd1, 200), 1'b0), word(16'd0, 1'b1)};
    send_request(request);
    cut_after = $urandom_range(3, 600);
    wait (link.received.size() >= cut_after);
    #($urandom_range(1, 19000) * 1.0ps);
    rst_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_LINK_EDGES)
          @(posedge link_clk);
        send_request('{word(header(OP_READ, 4'h0, 1), 1'b0), word({8'h00, REG_ID}, 1'b1)});
      end
      begin
        #($urandom_range(50, 400) * 1.0ns);
        rst_n = 1'b1;
      end
    join
    take_response(response, "table read cut by a core reset");
    if (response.size() < 2 || response.size() >= 802) begin
      fail($sformatf("table read cut by a core reset has %0d words", response.size()));
    end else begin
      expect_equal("header of a cut response", response[0], {1'b0, header(OP_TABLE_READ, ST_OK, 200)});
      for (int i = 1; i + 1 < response.size(); i++)
        expect_equal($sformatf("cut response word %0d", i), response[i],
                     {1'b0, entries[(i - 1) / 4][16 * (3 - (i - 1) % 4) +: 16]});
      expect_equal("abort word", response[response.size() - 1], {1'b1, 16'hFF00});
    end
    take_response(response, "read behind a cut response");
    check_response(response, OP_READ, ST_OK, 1, 2, "read behind a cut response");
    if (response.size() == 3)
      expect_equal("ID behind a cut response", {response[1][15:0], response[2][15:0]}, ID_VALUE);
    link.stall_percent = 0;
    check_register(REG_LINK_DISCARDS, 32'h0);

    // Core reset inside a multi-entry read of a south-row table, at a few
    // cycles' spread around a response word, so that some resets meet an
    // access on its way to the table or back. A clean read and write follow.
    for (int round = 0; round < 6; round++) begin
      entries.delete();
      for (int i = 0; i < 64; i++)
        entries.push_back(pattern_entry(3, i, 1'b0));
      request = '{word(header(OP_TABLE_READ, 4'd3, 64), 1'b0), word(16'd0, 1'b1)};
      send_request(request);
      cut_after = $urandom_range(5, 200);
      wait (link.received.size() >= cut_after);
      wait_cycles($urandom_range(0, 11));
      #($urandom_range(1, 8000) * 1.0ps);
      rst_n = 1'b0;
      #($urandom_range(30, 300) * 1.0ns);
      rst_n = 1'b1;
      take_response(response, "south-row table read cut by a core reset");
      if (response.size() < 2 || response.size() >= 258) begin
        fail($sformatf("south-row table read cut by a core reset has %0d words", response.size()));
      end else begin
        expect_equal("header of a cut south-row read", response[0], {1'b0, header(OP_TABLE_READ, ST_OK, 64)});
        for (int i = 1; i + 1 < response.size(); i++)
          expect_equal($sformatf("cut south-row response word %0d", i), response[i],
                       {1'b0, entries[(i - 1) / 4][16 * (3 - (i - 1) % 4) +: 16]});
        expect_equal("abort word of a cut south-row read", response[response.size() - 1], {1'b1, 16'hFF00});
      end
      wait_ready(2000);
      address = $urandom_range(0, 90);
      request = '{word(header(OP_TABLE_READ, 4'd3, 6), 1'b0), word(16'(address), 1'b1)};
      exchange(request, response, "south-row table read after a core reset in mid-access");
      check_response(response, OP_TABLE_READ, ST_OK, 6, 24, "south-row table read after a core reset in mid-access");
      for (int i = 0; i < 6 && 4 * i + 4 < response.size(); i++)
        expect_equal($sformatf("table 3 entry %0d after a core reset in mid-access", address + i),
                     {response[4 * i + 1][15:0], response[4 * i + 2][15:0], response[4 * i + 3][15:0], response[4 * i + 4][15:0]},
                     pattern_entry(3, address + i, 1'b0));
      captured = pattern_entry(3, address + 5, 1'b0);
      if (response.size() == 25)
        expect_equal("final word of a read after a core reset in mid-access", response[24], {1'b1, captured[15:0]});
      table_write(3, address, '{pattern_entry(3, address, 1'b1), pattern_entry(3, address + 1, 1'b1)}, ST_OK);
      check_table(3, address, '{pattern_entry(3, address, 1'b1), pattern_entry(3, address + 1, 1'b1)},
                  "south-row table write after a core reset in mid-access");
      table_write(3, address, '{pattern_entry(3, address, 1'b0), pattern_entry(3, address + 1, 1'b0)}, ST_OK);
    end

    // link reset in the middle of a table load: registers and signal path untouched
    write1(REG_CONTROL, 32'h4);
    write1(REG_HARMONIC, 32'h9);
    write1(REG_DDS_CONTROL, 32'hF);
    wait_cycles(10);
    for (int k = 0; k < 4; k++)
      held[k] = dac_port(k);
    entries.delete();
    for (int i = 0; i < 100; i++)
      entries.push_back(pattern_entry(3, i, 1'b1));
    build_table_write(request, 3, 0, entries);
    cut_after = $urandom_range(8, 380);
    fork
      send_request(request);
      begin
        wait (link.accept_cycles.size() >= cut_after);
        #($urandom_range(1, 19000) * 1.0ps);
        link_rst_n = 1'b0;
        cut = cycle;
        link.abort = 1'b1;
      end
    join
    accepts = link.accept_cycles;
    link.abort = 1'b0;
    link.idle();
    repeat ($urandom_range(2, 12))
      @(posedge link_clk);
    link.flush();
    request = '{word(header(OP_READ, 4'h0, 2), 1'b0), word({8'h00, REG_CONTROL}, 1'b1)};
    fork
      send_request(request);
      begin
        #($urandom_range(1, 40000) * 1.0ps);
        link_rst_n = 1'b1;
      end
    join
    take_response(response, "read offered during a link reset");
    check_response(response, OP_READ, ST_OK, 2, 4, "read offered during a link reset");
    if (response.size() == 5) begin
      expect_equal("CONTROL after a link reset", {response[1][15:0], response[2][15:0]}, 32'h4);
      expect_equal("STATUS after a link reset", {response[3][15:0], response[4][15:0]}, 32'h0);
    end
    check_register(REG_HARMONIC, 32'h9);
    check_register(REG_LINK_DISCARDS, 32'h0);
    check_cut_load(3, 100, accepts, cut, "table load cut by a link reset");
    for (int k = 0; k < 4; k++)
      expect_equal($sformatf("dac%0d across a link reset", k), dac_port(k), held[k]);

    // link reset in the middle of a response: the response is lost, the next one is clean
    link.stall_percent = 60;
    request = '{word(header(OP_TABLE_READ, 4'd1, 200), 1'b0), word(16'd0, 1'b1)};
    send_request(request);
    cut_after = $urandom_range(3, 600);
    wait (link.received.size() >= cut_after);
    #($urandom_range(1, 19000) * 1.0ps);
    link_rst_n = 1'b0;
    repeat ($urandom_range(2, 10))
      @(posedge link_clk);
    link.flush();
    request = '{word(header(OP_READ, 4'h0, 1), 1'b0), word({8'h00, REG_HARMONIC}, 1'b1)};
    fork
      send_request(request);
      begin
        #($urandom_range(1, 40000) * 1.0ps);
        link_rst_n = 1'b1;
      end
    join
    take_response(response, "read behind a response lost to a link reset");
    check_response(response, OP_READ, ST_OK, 1, 2, "read behind a lost response");
    if (response.size() == 3)
      expect_equal("HARMONIC behind a lost response", {response[1][15:0], response[2][15:0]}, 32'h9);
    link.stall_percent = 0;
    wait_cycles(100);
    if (link.received.size() != 0)
      fail("words arrived after the response that followed a link reset");

    // TAP resets during link traffic touch nothing else; the TAP state survives a core reset
    fork
      begin
        for (int n = 0; n < 12; n++) begin
          value = $urandom & 32'hFFFF;
          write1(REG_BUNCH_GAIN + 8'(n), value);
          check_register(REG_BUNCH_GAIN + 8'(n), value);
        end
        check_table(1, 150, '{pattern_entry(1, 150, 1'b0), pattern_entry(1, 151, 1'b0)}, "ramp table during TAP resets");
      end
      begin
        for (int n = 0; n < 3; n++) begin
          tap_ir(4'hF, ir);
          fork
            tap_dr({$urandom, $urandom}, 64, captured);
            begin
              #($urandom_range(1, 3000) * 1.0ns);
              tap.trst_n = 1'b0;
            end
          join
          @(negedge tck);
          tap.tms = 1'b1;
          #($urandom_range(1, 20) * 1.0ns);
          tap.trst_n = 1'b1;
          idcode_after_release("after a TAP reset during link traffic");
        end
      end
    join
    check_register(REG_HARMONIC, 32'h9);
    for (int k = 0; k < 4; k++)
      expect_equal($sformatf("dac%0d across TAP resets", k), dac_port(k), held[k]);

    tap_ir(4'hF, ir);
    expect_equal("instruction capture", ir, 4'b0001);
    core_reset(12);
    wait_ready(2000);
    tap_dr(64'h5, 3, captured);
    expect_equal("BYPASS across a core reset", captured[2:0], 3'b010);
    tap_ir(4'h1, ir);
    tap_dr(64'h0, 32, captured);
    expect_equal("IDCODE after a core reset", captured[31:0], IDCODE_VALUE);

    // an access in the first link cycle after a link reset with nothing in flight
    @(negedge link_clk);
    link_rst_n = 1'b0;
    repeat (3)
      @(negedge link_clk);
    link_rst_n = 1'b1;
    send_request('{word(header(OP_READ, 4'h0, 1), 1'b0), word({8'h00, REG_ID}, 1'b1)});
    take_response(response, "read in the first cycle after a link reset");
    check_response(response, OP_READ, ST_OK, 1, 2, "read in the first cycle after a link reset");

    // The link reset reaches the core side through a synchronizer of two stages or more in the
    // functional mode, and directly in test mode, which must save at least those two edges.
    link_release_edges(1'b0, needed[0]);
    link_release_edges(1'b1, needed[1]);
    note($sformatf("core clock edges from a link reset release to link_rx_ready: %0d functional, %0d in test mode",
                   needed[0], needed[1]));
    if (needed[0] < 2)
      fail($sformatf("link_rx_ready rose %0d core clock edges after a link reset release in the functional mode", needed[0]));
    if (needed[1] < 0 || needed[1] > needed[0] - 2)
      fail($sformatf("link_rx_ready rose %0d core clock edges after a link reset release in test mode, against %0d functional",
                     needed[1], needed[0]));

    // each reset inside the cycle of a strobe or of a last transfer
    core_reset(4);
    wait_ready(2000);
    link_reset_in_write();
    link_reset_in_commit();
    link_reset_in_ramp_start();
    core_reset_at_last_request_word();
    core_reset_at_last_response_word();

    // the first access after a core reset starts the channels
    run_bits_after_reset();
  endtask
