// Model-driven runs, aligned at the first new frequency word

  localparam int VECTOR_WORDS = 131072;

  localparam int TAG_FILE = 8'h01;
  localparam int TAG_GEN_AT = 8'h02;
  localparam int TAG_GEN_PARAMS = 8'h04;
  localparam int TAG_GEN_SEED = 8'h05;
  localparam int TAG_RUN = 8'h06;
  localparam int TAG_ALIGN = 8'h07;
  localparam int TAG_READS = 8'h08;
  localparam int TAG_ROW = 8'h10;
  localparam int TAG_ROW_BEAM = 8'h11;
  localparam int TAG_ROW_PLATES = 8'h12;
  localparam int TAG_ROW_GAP = 8'h13;
  localparam int TAG_ROW_NOISE = 8'h14;
  localparam int TAG_SETUP_WRITE = 8'h20;
  localparam int TAG_SETUP_TABLE = 8'h21;
  localparam int TAG_START = 8'h24;
  localparam int TAG_TIMED_WRITE = 8'h30;
  localparam int TAG_TIMED_EVENT = 8'h32;
  localparam int TAG_TIMED_TABLE = 8'h33;
  localparam int TAG_HISTORY_READ = 8'h34;
  localparam int TAG_TABLE_READ = 8'h35;
  localparam int TAG_STALLED_WRITES = 8'h36;
  localparam int TAG_DAC_SUM = 8'h40;
  localparam int TAG_REGISTER = 8'h41;
  localparam int TAG_HISTORY = 8'h46;
  localparam int TAG_DELAY = 8'h50;
  localparam int TAG_END = 8'h7F;

  localparam int ACTION_WRITE = 0;
  localparam int ACTION_EVENT = 1;
  localparam int ACTION_TABLE = 2;
  localparam int ACTION_HISTORY_READ = 3;
  localparam int ACTION_TABLE_READ = 4;
  localparam int ACTION_STALLED = 5;

  // landing of a timed request may miss the model's cycle by this much
  localparam int LANDING_TOLERANCE = 4;

  logic [63:0] vectors[VECTOR_WORDS];

  // scenario contents
  longint      run_length;
  int          run_block_log2;
  bit          run_dac_check;
  bit          run_read_every_write;
  bit          run_exact_landing;
  bit          run_goes_on;
  bit          run_radial_poll;
  bit          run_stalled;
  longint      read_interval;
  longint      align_model;
  longint      align_dut;
  logic [7:0]  start_mask;
  logic [7:0]  setup_address[$];
  logic [31:0] setup_value[$];
  int          setup_table_target[$];
  int          setup_table_address[$];
  int          setup_table_count[$];
  int          setup_table_first[$];
  longint      action_cycle[$];
  int          action_kind[$];
  int          action_a[$];
  int          action_b[$];
  int          action_c[$];
  int          action_first[$];
  bit          action_exact[$];
  logic [63:0] pool[$];
  logic [63:0] ramp_image[6][256];
  bit          ramp_known[6][256];

  // what the model expects
  longint      timeline_cycle[256][$];
  logic [31:0] timeline_value[256][$];
  longint      history_cycle[1024][$];
  logic [31:0] history_value[1024][$];
  bit          history_read_back[1024][$];
  longint      last_history_read;
  longint      delay_last[$];
  int          delay_channel[$];
  int          delay_kind[$];
  int          delay_bunch[$];
  longint      delay_change[$];

  // link timing found at setup
  longint      write_latency;
  longint      held_latency;
  int          worst_delay;
  int          landing_misses;

  bit          sine_loaded;
  bit          verbose;

  initial begin
    sine_loaded = 1'b0;
    verbose = $test$plusargs("verbose");
    worst_delay = -1;
    landing_misses = 0;
  end

  function automatic longint to_model(input longint when);
    return when - align_dut + align_model;
  endfunction

  function automatic longint to_dut(input longint when);
    return when - align_model + align_dut;
  endfunction

  task automatic clear_scenario();
    setup_address.delete();
    setup_value.delete();
    setup_table_target.delete();
    setup_table_address.delete();
    setup_table_count.delete();
    setup_table_first.delete();
    action_cycle.delete();
    action_kind.delete();
    action_a.delete();
    action_b.delete();
    action_c.delete();
    action_first.delete();
    action_exact.delete();
    pool.delete();
    for (int a = 0; a < 256; a++) begin
      timeline_cycle[a].delete();
      timeline_value[a].delete();
    end
    for (int e = 0; e < 1024; e++) begin
      history_cycle[e].delete();
      history_value[e].delete();
      history_read_back[e].delete();
    end
    last_history_read = -1;
    delay_last.delete();
    delay_channel.delete();
    delay_kind.delete();
    delay_bunch.delete();
    delay_change.delete();
    monitor.disarm();
    source.row_count = 0;
    source.frequency_count = 0;
    run_dac_check = 1'b0;
    run_read_every_write = 1'b0;
    run_exact_landing = 1'b0;
    run_goes_on = 1'b0;
    run_radial_poll = 1'b0;
    run_stalled = 1'b0;
    read_interval = 0;
  endtask

  function automatic logic [55:0] payload(input int index);
    return vectors[index][55:0];
  endfunction

  function automatic int tag(input int index);
    return int'(vectors[index][63:56]);
  endfunction

  function automatic logic [63:0] entry_at(input int index);
    return {vectors[index][31:0], vectors[index + 1][31:0]};
  endfunction

  task automatic load_scenario(input string name);
    int   count;
    int   i;
    int   row;
    int   address;
    logic [55:0] p;

    clear_scenario();
    for (int k = 0; k < VECTOR_WORDS; k++)
      vectors[k] = '0;
    $readmemh({"tests/cases/", name, ".hex"}, vectors);
    if (tag(0) != TAG_FILE) begin
      fail($sformatf("vector file of %s is missing or damaged", name));
      return;
    end
    count = int'(vectors[0][31:0]);
    row = -1;
    address = -1;
    i = 1;
    while (i < count) begin
      p = payload(i);
      case (tag(i))
        TAG_GEN_AT: begin
          source.frequency_cycle[source.frequency_count] = longint'(p[31:0]);
          source.frequency_value[source.frequency_count] = vectors[i + 1][47:0];
          source.frequency_count++;
          i++;
        end
        TAG_GEN_PARAMS: begin
          source.window = p[15:0];
          source.harmonic = int'(p[23:16]);
          source.delay = int'(p[31:24]);
          source.quiet_cycles = int'(p[47:32]);
        end
        TAG_GEN_SEED:
          source.noise_seed[p[33:32]] = p[31:0];
        TAG_RUN: begin
          run_length = longint'(p[31:0]);
          run_block_log2 = int'(p[39:32]);
          run_dac_check = p[40];
          run_read_every_write = p[41];
          run_exact_landing = p[42];
          run_goes_on = p[43];
          run_radial_poll = p[44];
          run_stalled = p[45];
        end
        TAG_ALIGN:
          align_model = longint'(p[31:0]);
        TAG_READS:
          read_interval = longint'(p[31:0]);
        TAG_ROW: begin
          row = source.row_count;
          source.row_count++;
          source.row_turn[row] = longint'(p[31:0]);
        end
        TAG_ROW_BEAM: begin
          source.beam_amplitude[row][p[51:48]] = p[31:16];
          source.beam_phase[row][p[51:48]] = p[15:0];
        end
        TAG_ROW_PLATES: begin
          source.left_amplitude[row][p[51:48]] = p[31:16];
          source.right_amplitude[row][p[51:48]] = p[15:0];
        end
        TAG_ROW_GAP: begin
          source.gap_amplitude[row] = p[31:16];
          source.gap_phase[row] = p[15:0];
        end
        TAG_ROW_NOISE:
          source.noise_amplitude[row][p[49:48]] = p[15:0];
        TAG_SETUP_TABLE: begin
          setup_table_target.push_back(int'(p[51:48]));
          setup_table_address.push_back(int'(p[41:32]));
          setup_table_count.push_back(int'(p[15:0]));
          setup_table_first.push_back(pool.size());
          for (int k = 0; k < int'(p[15:0]); k++)
            pool.push_back(entry_at(i + 1 + 2 * k));
          i += 2 * int'(p[15:0]);
        end
        TAG_SETUP_WRITE: begin
          setup_address.push_back(p[39:32]);
          setup_value.push_back(p[31:0]);
        end
        TAG_START:
          start_mask = p[7:0];
        TAG_TIMED_WRITE: begin
          action_cycle.push_back(longint'(p[55:32]));
          action_kind.push_back(ACTION_WRITE);
          action_a.push_back(int'(p[7:0]));
          action_b.push_back(int'(p[15:8]));
          action_c.push_back(int'(p[19:16]));
          action_exact.push_back(p[20]);
          action_first.push_back(pool.size());
          for (int k = 0; k < int'(p[15:8]); k++)
            pool.push_back(64'(vectors[i + 1 + k][31:0]));
          i += int'(p[15:8]);
        end
        TAG_STALLED_WRITES: begin
          action_cycle.push_back(longint'(p[55:32]));
          action_kind.push_back(ACTION_STALLED);
          action_a.push_back(int'(p[7:0]));
          action_b.push_back(int'(p[23:16]));
          action_c.push_back(int'(p[31:24]));
          action_exact.push_back(1'b1);
          action_first.push_back(pool.size());
          for (int k = 0; k < 3; k++)
            pool.push_back(64'(vectors[i + 1 + k][31:0]));
          i += 3;
        end
        TAG_TIMED_EVENT: begin
          action_cycle.push_back(longint'(p[55:32]));
          action_kind.push_back(ACTION_EVENT);
          action_a.push_back(int'(p[11:8]));
          action_b.push_back(int'(p[7:0]));
          action_c.push_back(0);
          action_exact.push_back(1'b0);
          action_first.push_back(0);
        end
        TAG_TIMED_TABLE: begin
          action_cycle.push_back(longint'(p[55:32]));
          action_kind.push_back(ACTION_TABLE);
          action_a.push_back(int'(p[19:16]));
          action_b.push_back(int'(p[31:20]));
          action_c.push_back(int'(p[9:0]));
          action_exact.push_back(1'b0);
          action_first.push_back(pool.size());
          for (int k = 0; k < int'(p[31:20]); k++)
            pool.push_back(entry_at(i + 1 + 2 * k));
          i += 2 * int'(p[31:20]);
        end
        TAG_HISTORY_READ, TAG_TABLE_READ: begin
          action_cycle.push_back(longint'(p[55:32]));
          action_kind.push_back(tag(i) == TAG_HISTORY_READ ? ACTION_HISTORY_READ : ACTION_TABLE_READ);
          action_a.push_back(int'(p[31:28]));
          action_b.push_back(int'(p[27:12]));
          action_c.push_back(int'(p[9:0]));
          action_exact.push_back(1'b0);
          action_first.push_back(0);
        end
        TAG_DAC_SUM:
          monitor.expected[p[49:48]].push_back(p[31:0]);
        TAG_REGISTER: begin
          if (p[55]) begin
            timeline_cycle[address].push_back(longint'(p[54:32]));
            timeline_value[address].push_back(p[31:0]);
          end else if (!p[54]) begin
            address = int'(p[39:32]);
            timeline_cycle[address].push_back(0);
            timeline_value[address].push_back(p[31:0]);
          end
        end
        TAG_HISTORY: begin
          history_cycle[64 * p[31:28] + p[27:22]].push_back(longint'(p[55:32]));
          history_value[64 * p[31:28] + p[27:22]].push_back({{13{p[18]}}, p[18:0]});
          history_read_back[64 * p[31:28] + p[27:22]].push_back(1'b0);
        end
        TAG_DELAY: begin
          delay_last.push_back(longint'(p[55:32]));
          delay_channel.push_back(int'(p[17:16]));
          delay_kind.push_back(int'(p[15:8]));
          delay_bunch.push_back(int'(p[7:0]));
          delay_change.push_back(longint'(vectors[i + 1][31:0]));
          i++;
        end
        TAG_END:
          break;
        default: ;
      endcase
      i++;
    end
  endtask

  // Checks against timelines

  // the value in the first cycle of a window, or any value taken inside it
  function automatic bit timeline_allows(input int address, input longint first, input longint last, input logic [31:0] value);
    logic [31:0] current;
    current = timeline_value[address][0];
    for (int i = 1; i < timeline_cycle[address].size(); i++) begin
      if (timeline_cycle[address][i] <= first)
        current = timeline_value[address][i];
      else if (timeline_cycle[address][i] <= last) begin
        if (timeline_value[address][i] === value)
          return 1'b1;
      end else
        break;
    end
    return current === value;
  endfunction

  function automatic string timeline_text(input int address, input longint first, input longint last);
    string text;
    text = "";
    for (int i = 0; i < timeline_cycle[address].size(); i++) begin
      if (timeline_cycle[address][i] > last)
        break;
      if (i + 1 < timeline_cycle[address].size() && timeline_cycle[address][i + 1] <= first)
        continue;
      text = {text, $sformatf(" %h@%0d", timeline_value[address][i], timeline_cycle[address][i])};
    end
    return text;
  endfunction

  task automatic check_timeline(input int address, input longint first, input longint last, input logic [31:0] value);
    if (timeline_cycle[address].size() == 0)
      return;
    if (!timeline_allows(address, to_model(first), to_model(last), value))
      fail($sformatf("register %h reads %h between model cycles %0d and %0d; the model has%s", address, value,
                     to_model(first), to_model(last), timeline_text(address, to_model(first), to_model(last))));
  endtask

  task automatic read_and_check(input logic [7:0] address, input int count);
    logic [31:0] values[$];
    reg_read(address, count, values);
    for (int i = 0; i < count && i < values.size(); i++) begin
      longint arrived;
      arrived = 2 * i + 1 < response_cycles.size() ? response_cycles[2 * i + 1] : cycle;
      if (address + i == REG_LINK_DISCARDS)
        expect_equal("LINK_DISCARDS during a run", values[i], 32'h0);
      else
        check_timeline(address + i, request_cycle, arrived, values[i]);
    end
  endtask

  task automatic read_history(input int start, input int count);
    logic [63:0] entries[$];
    longint      first;
    table_read(6, start, count, entries, ST_OK);
    first = to_model(request_cycle);
    for (int k = 0; k < count && k < entries.size(); k++) begin
      int          e;
      longint      last;
      bit          known;
      bit          allowed;
      int          newest;
      logic [31:0] current;
      e = start + k;
      last = to_model(2 * k + 1 < response_cycles.size() ? response_cycles[2 * k + 1] : cycle);
      known = 1'b0;
      allowed = 1'b0;
      for (int i = 0; i < history_cycle[e].size(); i++) begin
        if (history_cycle[e][i] <= first) begin
          known = 1'b1;
          newest = i;
          current = history_value[e][i];
        end else if (history_cycle[e][i] <= last) begin
          if (!known)
            break;
          if (history_value[e][i] === entries[k][31:0]) begin
            allowed = 1'b1;
            history_read_back[e][i] = 1'b1;
          end
        end
      end
      if (known && current === entries[k][31:0])
        history_read_back[e][newest] = 1'b1;
      if (known && !allowed && current !== entries[k][31:0])
        fail($sformatf("history entry %0d (bunch %0d slot %0d) reads %h, the model has %h", e, e / 64, e % 64,
                       entries[k][31:0], current));
    end
  endtask

  // every history write up to the last read must have been read back
  task automatic check_read_back();
    int total;
    int missed;
    total = 0;
    missed = 0;
    for (int e = 0; e < 1024; e++)
      for (int i = 0; i < history_cycle[e].size(); i++)
        if (history_cycle[e][i] >= align_model && history_cycle[e][i] <= last_history_read) begin
          total++;
          if (!history_read_back[e][i]) begin
            missed++;
            if (missed <= 5)
              fail($sformatf("history write of bunch %0d slot %0d in model cycle %0d was not read back", e / 64,
                             e % 64, history_cycle[e][i]));
          end
        end
    if (total == 0)
      fail("no history write was read back");
    note($sformatf("%0d history writes read back, %0d missed", total - missed, missed));
  endtask

  // Radial registers read in order

  // A read may take a change up to this many cycles outside its window, so that the check holds when an issue
  // of the detector moves a radial update by a few cycles. The model's updates lie one turn apart.
  localparam int RADIAL_SLACK = 16;

  int radial_index[2];
  int radial_changes[2];
  int radial_reads;
  int radial_misses;
  bit radial_matched[2];

  task automatic clear_radial_reads();
    for (int k = 0; k < 2; k++) begin
      radial_index[k] = 0;
      radial_changes[k] = 0;
      radial_matched[k] = 1'b1;
    end
    radial_reads = 0;
    radial_misses = 0;
  endtask

  // first change from `from` on whose value the register holds somewhere in [first, last], or -1
  function automatic int timeline_match(input int address, input int from, input longint first, input longint last,
                                        input logic [31:0] value);
    for (int i = from; i < timeline_cycle[address].size(); i++) begin
      if (timeline_cycle[address][i] > last)
        break;
      if ((i + 1 == timeline_cycle[address].size() || timeline_cycle[address][i + 1] > first)
          && timeline_value[address][i] === value)
        return i;
    end
    return -1;
  endfunction

  // RADIAL_CORR and RADIAL_ERROR must step through the model's values in order. A mismatch is reported when it
  // starts, and the reads that go on mismatching are counted.
  task automatic read_radial();
    logic [31:0] values[$];
    reg_read(REG_RADIAL_CORR, 2, values);
    radial_reads++;
    for (int k = 0; k < 2 && k < values.size(); k++) begin
      int     address;
      int     found;
      longint first;
      longint last;
      address = REG_RADIAL_CORR + k;
      first = to_model(request_cycle) - RADIAL_SLACK;
      last = to_model(2 * k + 1 < response_cycles.size() ? response_cycles[2 * k + 1] : cycle) + RADIAL_SLACK;
      found = timeline_match(address, radial_index[k], first, last, values[k]);
      if (found >= 0) begin
        if (found != radial_index[k])
          radial_changes[k]++;
        radial_index[k] = found;
        radial_matched[k] = 1'b1;
      end else begin
        radial_misses++;
        if (radial_matched[k])
          fail($sformatf("register %h reads %h between model cycles %0d and %0d; in order the model has%s", address,
                         values[k], first + RADIAL_SLACK, last - RADIAL_SLACK,
                         timeline_text(address, first, last)));
        radial_matched[k] = 1'b0;
      end
    end
  endtask

  task automatic check_radial_reads(input string name);
    note($sformatf("%s: %0d radial reads, %0d of %0d RADIAL_CORR and %0d of %0d RADIAL_ERROR changes seen", name,
                   radial_reads, radial_changes[0], timeline_cycle[REG_RADIAL_CORR].size() - 1, radial_changes[1],
                   timeline_cycle[REG_RADIAL_ERROR].size() - 1));
    if (radial_misses > 0)
      fail($sformatf("%s: %0d register values of %0d radial reads differ from the model", name, radial_misses,
                     2 * radial_reads));
    if (radial_changes[0] == 0 || radial_changes[1] == 0)
      fail($sformatf("%s: the radial reads saw no change of RADIAL_CORR or RADIAL_ERROR", name));
  endtask

  // Timed requests

  // the final word goes out so that the request takes effect in the model's cycle
  task automatic timed_request(input logic [16:0] request[$], input longint model_cycle, input string what,
                               output logic [16:0] response[$]);
    longint target;
    longint landed;
    target = to_dut(model_cycle);

    // The header goes out as late as the packet allows, since a refusal is decided on it.
    wait_until(target - write_latency - (5 * request.size()) / 2 - 24);
    link.release_last_at = target - write_latency - 1;
    send_request(request);
    link.release_last_at = 0;
    landed = request_cycle + write_latency;
    if (verbose)
      note($sformatf("%s lands near model cycle %0d, wanted %0d", what, to_model(landed), model_cycle));
    if (landed - target > LANDING_TOLERANCE || target - landed > LANDING_TOLERANCE) begin
      landing_misses++;
      fail($sformatf("%s landed near cycle %0d, %0d cycles from the model's", what, to_model(landed), landed - target));
    end
    take_response(response, what);
  endtask

  // With the core clock stopped, the whole request waits in the receive FIFO, and once the clock runs on it
  // takes effect held_latency cycles later, exactly where the model has it.
  task automatic held_request(input logic [16:0] request[$], input longint model_cycle, input string what,
                              output logic [16:0] response[$]);
    longint resume;
    resume = to_dut(model_cycle) - held_latency;
    if (cycle >= resume)
      fail($sformatf("%s is offered too late to land in model cycle %0d", what, model_cycle));
    while (cycle < resume)
      @(negedge clk);
    clk_held = 1'b1;
    send_request(request);
    clk_held = 1'b0;
    if (verbose)
      note($sformatf("%s lands in model cycle %0d", what, to_model(resume + held_latency)));
    take_response(response, what);
  endtask

  // Writes behind a stalled read

  // The host holds link_tx_ready low and sends a read of 16 registers from 0 and three single-register writes
  // behind it. The response fills the transmit side, so the decoder stops in the read and the writes wait in
  // the receive FIFO. STALL_CYCLES later the core clock is stopped, link_tx_ready rises on a fall of link_clk
  // and the clock runs on from an edge chosen as below, so the writes are carried out stall_latency,
  // + stall_spacing[0] and + stall_spacing[1] cycles after the stop, as the setup measured them.
  localparam int STALL_CYCLES = 400;
  localparam int STALL_LEAD = 1000;

  // core clock edges searched for one with the calibration's phase, about 4 us
  localparam int STALL_SEARCH_EDGES = 480;

  longint stall_latency;
  longint stall_spacing[2];
  longint stall_offset_ps;
  longint stall_stop;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // first rising edge of the core clock grid at or after `when`
  function automatic longint next_grid(input longint when);
    if (when <= clk_grid_ps)
      return clk_grid_ps;
    return clk_grid_ps + ((when - clk_grid_ps + clk_period_ps - 1) / clk_period_ps) * clk_period_ps;
  endfunction

  // The link and the core side meet only on clock edges, so a release repeats the calibration exactly when
  // each of its first `edges` core edges falls in the same half-period of link_clk, counted from the fall that
  // raised link_tx_ready, and meets a link_clk edge exactly when that one did.
  function automatic bit calibration_phase(input longint offset, input int edges);
    for (int n = 0; n < edges; n++) begin
      longint here;
      longint there;
      here = offset + n * clk_period_ps;
      there = stall_offset_ps + n * clk_period_ps;
      if (here / LINK_HALF_PS != there / LINK_HALF_PS || (here % LINK_HALF_PS == 0) != (there % LINK_HALF_PS == 0))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // `stop` is the cycle in which the core clock stops, or -1 for STALL_CYCLES after the read is taken. A
  // calibration resumes on the core edge `edge_index` after the first one past the fall, and keeps its phase.
  task automatic stalled_exchange(input logic [7:0] address, input logic [31:0] values[$], input longint stop,
                                  input bit calibrating, input int edge_index, input string what);
    logic [16:0] request[$];
    logic [16:0] writes[$];
    logic [16:0] response[$];
    longint      sent;
    longint      fall;
    longint      rise;
    int          edges;
    int          taken;
    bit          found;

    link.hold_ready = 1'b1;
    @(negedge link_clk);
    @(negedge link_clk);
    request = '{word(header(OP_READ, 4'h0, 16), 1'b0), word(16'h0000, 1'b1)};
    send_request(request);
    sent = request_cycle;
    foreach (values[i]) begin
      build_write(request, address, '{values[i]});
      writes = {writes, request};
    end
    link.request = writes;
    link.want_response = 1'b0;
    link.posted++;

    if (stop < 0)
      stop = sent + STALL_CYCLES;
    if (stop - sent < STALL_CYCLES - 40)
      fail($sformatf("%s: the read waits only %0d cycles before the release", what, stop - sent));
    while (cycle < stop)
      @(negedge clk);
    clk_held = 1'b1;
    stall_stop = cycle;
    taken = link.accept_cycles.size();
    if (link_rx_ready !== 1'b0 || link_tx_valid !== 1'b1)
      fail($sformatf("%s: the writes do not wait behind the read (link_rx_ready %b, link_tx_valid %b)", what,
                     link_rx_ready, link_tx_valid));

    // the fall of link_clk that raises link_tx_ready, and the core edge that the clock resumes on
    @(posedge link_clk);
    fall = now_ps() + LINK_HALF_PS;
    found = 1'b0;
    if (calibrating) begin
      rise = next_grid(fall + 500) + edge_index * clk_period_ps;
      stall_offset_ps = rise - fall;
      found = 1'b1;
    end else begin
      edges = int'(stall_latency + stall_spacing[1]) + 4;
      for (int k = 0; k < STALL_SEARCH_EDGES && !found; k++) begin
        longint base;
        longint here;
        rise = next_grid(fall + stall_offset_ps - LINK_HALF_PS) + k * clk_period_ps;
        base = (stall_offset_ps / LINK_HALF_PS) * LINK_HALF_PS;
        here = fall + ((rise - base - fall) / (2 * LINK_HALF_PS)) * 2 * LINK_HALF_PS;
        if (rise - here >= base && rise - here < base + LINK_HALF_PS && calibration_phase(rise - here, edges)) begin
          fall = here;
          found = 1'b1;
        end
      end
    end
    if (!found) begin
      fail($sformatf("%s: no core clock edge within %0d has the calibration's phase against link_clk", what,
                     STALL_SEARCH_EDGES));
      rise = next_grid(fall + stall_offset_ps);
    end
    #((fall - LINK_HALF_PS / 2 - now_ps()) / 1000.0);
    link.hold_ready = 1'b0;
    #((rise - 1000 - now_ps()) / 1000.0);
    clk_held = 1'b0;
    if (verbose)
      note($sformatf("%s: core clock stopped in cycle %0d with %0d of %0d words of the writes taken, resumed %0d ps after link_tx_ready rose",
                     what, stall_stop, taken, writes.size(), rise - fall));

    wait (link.served == link.posted);
    take_response(response, {what, ": read"});
    check_response(response, OP_READ, ST_OK, 16, 32, {what, ": read"});
    for (int i = 0; i < 16 && 2 * i + 2 < response.size(); i++) begin
      logic [31:0] value;
      value = {response[2 * i + 1][15:0], response[2 * i + 2][15:0]};
      if (i == REG_ID)
        expect_equal({what, ": ID"}, value, ID_VALUE);
      else if (i == REG_LINK_DISCARDS)
        expect_equal({what, ": LINK_DISCARDS"}, value, 32'h0);
      else if (!calibrating)
        check_timeline(i, sent, response_cycles[2 * i + 1], value);
    end
    foreach (values[i]) begin
      take_response(response, $sformatf("%s: write %0d", what, i + 1));
      check_response(response, OP_WRITE, ST_OK, 1, 0, $sformatf("%s: write %0d", what, i + 1));
    end
  endtask

  // The same traffic with DDS_CONTROL writes that stop, start and stop the channels gives the cycles of the
  // writes at DAC 0, three cycles after each, with the channels running at frequency 0. The spacing depends on
  // where the core clock resumes against link_clk, so the 12 core edges after the fall are tried in turn until
  // one gives the spacing of the vectors.
  task automatic calibrate_stall(input logic [31:0] run_value);
    logic [31:0] values[$];
    longint      changed[3];
    longint      wanted[2];
    string       sweep;
    bit          found;

    wanted = '{-1, -1};
    foreach (action_kind[n])
      if (action_kind[n] == ACTION_STALLED && wanted[0] < 0)
        wanted = '{action_b[n], action_c[n]};
    values = '{32'h0, run_value, 32'h0};
    sweep = "";
    found = 1'b0;
    for (int k = 0; k < 12 && !found; k++) begin
      fork
        stalled_exchange(REG_DDS_CONTROL, values, -1, 1'b1, k, "stalled DDS_CONTROL writes");
        begin
          wait_dac_change(0, dac_at_zero(0), 4000, changed[0]);
          expect_equal("dac0 after the first stalled write", dac0_data, 14'd8192);
          wait_dac_change(0, 14'd8192, 400, changed[1]);
          expect_equal("dac0 after the second stalled write", dac0_data, dac_at_zero(0));
          wait_dac_change(0, dac_at_zero(0), 400, changed[2]);
          expect_equal("dac0 after the third stalled write", dac0_data, 14'd8192);
        end
      join
      stall_latency = changed[0] - 3 - stall_stop;
      stall_spacing[0] = changed[1] - changed[0];
      stall_spacing[1] = changed[2] - changed[0];
      if (changed[0] < 0 || changed[1] < 0 || changed[2] < 0 || stall_latency < 0) begin
        fail($sformatf("stalled DDS_CONTROL writes did not all reach DAC 0 (cycles %0d, %0d, %0d after the stop in %0d)",
                       changed[0], changed[1], changed[2], stall_stop));
        break;
      end
      sweep = {sweep, $sformatf(" %0d/%0d/%0d", stall_latency, stall_spacing[0], stall_spacing[1])};
      found = stall_spacing[0] == wanted[0] && stall_spacing[1] == wanted[1];
      write1(REG_DDS_CONTROL, run_value);
      wait_cycles(20);
      expect_equal("dac0 running again after the stalled writes", dac0_data, dac_at_zero(0));
    end
    note($sformatf("writes behind a stalled read, by the core edge resumed on:%s", sweep));
    if (!found)
      fail($sformatf("no core edge of the sweep spaces the stalled writes by %0d and %0d cycles", wanted[0], wanted[1]));
    else
      note($sformatf("stalled writes land %0d, +%0d and +%0d cycles after the clock stop, resumed %0d ps after link_tx_ready rose",
                     stall_latency, stall_spacing[0], stall_spacing[1], stall_offset_ps));
  endtask

  task automatic stalled_writes(input int n);
    logic [31:0] values[$];
    longint      stop;
    string       what;
    what = $sformatf("stalled writes at %h in model cycle %0d", action_a[n], action_cycle[n]);
    if (action_b[n] != stall_spacing[0] || action_c[n] != stall_spacing[1])
      fail($sformatf("%s: the vectors space the writes by %0d and %0d cycles, the setup measured %0d and %0d", what,
                     action_b[n], action_c[n], stall_spacing[0], stall_spacing[1]));
    stop = to_dut(action_cycle[n]) - stall_latency;
    if (cycle > stop - STALL_CYCLES - 30)
      fail($sformatf("%s: offered too late", what));
    wait_until(stop - STALL_CYCLES - 30);
    for (int k = 0; k < 3; k++)
      values.push_back(pool[action_first[n] + k][31:0]);
    stalled_exchange(8'(action_a[n]), values, stop, 1'b0, 0, what);
  endtask

  task automatic perform_action(input int n);
    logic [16:0] request[$];
    logic [16:0] response[$];
    logic [31:0] values[$];
    logic [63:0] entries[$];
    case (action_kind[n])
      ACTION_WRITE: begin
        for (int k = 0; k < action_b[n]; k++)
          values.push_back(pool[action_first[n] + k][31:0]);
        build_write(request, 8'(action_a[n]), values);
        if (action_exact[n])
          held_request(request, action_cycle[n], $sformatf("timed write at %h", action_a[n]), response);
        else
          timed_request(request, action_cycle[n], $sformatf("timed write at %h", action_a[n]), response);
        check_response(response, OP_WRITE, 4'(action_c[n]), action_b[n], 0, $sformatf("timed write at %h", action_a[n]));
      end
      ACTION_EVENT: begin
        request.push_back(word({OP_EVENT, 4'(action_a[n]), 8'(action_b[n])}, 1'b1));
        timed_request(request, action_cycle[n], $sformatf("timed event %0d", action_a[n]), response);
        check_response(response, OP_EVENT, ST_OK, action_b[n] + 1, 0, "timed event");
      end
      ACTION_TABLE: begin
        for (int k = 0; k < action_b[n]; k++) begin
          entries.push_back(pool[action_first[n] + k]);
          if (action_a[n] < 6) begin
            ramp_image[action_a[n]][action_c[n] + k] = pool[action_first[n] + k];
            ramp_known[action_a[n]][action_c[n] + k] = 1'b1;
          end
        end
        build_table_write(request, action_a[n], action_c[n], entries);
        timed_request(request, action_cycle[n], $sformatf("timed table %0d write", action_a[n]), response);
        check_response(response, OP_TABLE_WRITE, ST_OK, action_b[n], 0, "timed table write");
      end
      ACTION_HISTORY_READ: begin
        wait_until(to_dut(action_cycle[n]));
        read_history(action_c[n], action_b[n]);
        last_history_read = action_cycle[n];
      end
      ACTION_STALLED:
        stalled_writes(n);
      ACTION_TABLE_READ: begin
        wait_until(to_dut(action_cycle[n]));
        table_read(action_a[n], action_c[n], action_b[n], entries, ST_OK);
        for (int k = 0; k < action_b[n] && k < entries.size(); k++)
          if (ramp_known[action_a[n]][action_c[n] + k])
            expect_equal($sformatf("ramp table %0d entry %0d read while the engines run", action_a[n], action_c[n] + k),
                         entries[k], ramp_image[action_a[n]][action_c[n] + k]);
      end
      default: ;
    endcase
  endtask

  // Setup, alignment and the run itself

  task automatic setup_scenario(input string name);
    logic [63:0] entries[$];
    logic [31:0] values[$];
    logic [16:0] request[$];
    logic [16:0] response[$];
    longint      changed;
    longint      effect;

    reset_all();
    if (!sine_loaded) begin
      load_sine_tables(4'hF);
      sine_loaded = 1'b1;
    end
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 512; i++)
        sine_image[k][i] = sine_quarter[i];

    for (int t = 0; t < 6; t++)
      for (int i = 0; i < 256; i++)
        ramp_known[t][i] = 1'b0;
    foreach (setup_table_target[t]) begin
      entries.delete();
      for (int k = 0; k < setup_table_count[t]; k++) begin
        entries.push_back(pool[setup_table_first[t] + k]);
        ramp_image[setup_table_target[t]][setup_table_address[t] + k] = pool[setup_table_first[t] + k];
        ramp_known[setup_table_target[t]][setup_table_address[t] + k] = 1'b1;
      end
      table_write(setup_table_target[t], setup_table_address[t], entries, ST_OK);
    end

    // coefficients and the commit go ahead of the enables, so the swap is immediate
    values.delete();
    for (int a = 0; a < 64; a++)
      values.push_back(32'h0);
    foreach (setup_address[w])
      if (setup_address[w] >= REG_COEFFICIENT && setup_address[w] < REG_COEFFICIENT + 64)
        values[setup_address[w] - REG_COEFFICIENT] = setup_value[w];
    reg_write(REG_COEFFICIENT, values, ST_OK);
    send_event(EV_COMMIT, 8'h00);
    foreach (setup_address[w])
      if (!(setup_address[w] >= REG_COEFFICIENT && setup_address[w] < REG_COEFFICIENT + 64) && setup_address[w] != REG_DDS_CONTROL)
        write1(setup_address[w], setup_value[w]);

    // the DDS run bits, last, give the latency from the final word to the register
    foreach (setup_address[w])
      if (setup_address[w] == REG_DDS_CONTROL) begin
        for (int k = 0; k < 4; k++)
          expect_equal($sformatf("dac%0d before the run bits", k), dac_port(k), 14'd8192);
        build_write(request, REG_DDS_CONTROL, '{setup_value[w]});
        fork
          exchange(request, response, "DDS_CONTROL write");
          wait_dac_change(0, 14'd8192, 4000, changed);
        join
        check_response(response, OP_WRITE, ST_OK, 1, 0, "DDS_CONTROL write");
        effect = changed - 3;
        write_latency = effect - request_cycle;
        if (changed < 0 || write_latency < 0 || write_latency > 200)
          fail($sformatf("DDS channel 0 did not start after its run bit (latency %0d)", write_latency));
        expect_equal("dac0 running at frequency 0", dac0_data, dac_at_zero(0));

        // The run bits are cleared by a write offered with the clock stopped, which measures held_latency,
        // and then set again.
        if (run_exact_landing) begin
          longint resume;
          @(negedge clk);
          resume = cycle;
          clk_held = 1'b1;
          build_write(request, REG_DDS_CONTROL, '{32'h0});
          send_request(request);
          clk_held = 1'b0;
          wait_dac_change(0, dac_at_zero(0), 400, changed);
          take_response(response, "DDS_CONTROL write with the clock stopped");
          held_latency = changed - 3 - resume;
          if (changed < 0 || held_latency < 0 || held_latency > 100)
            fail($sformatf("DDS channel 0 did not stop after a write with the clock stopped (latency %0d)",
                           held_latency));
          write1(REG_DDS_CONTROL, setup_value[w]);
          wait_cycles(20);
          expect_equal("dac0 running again at frequency 0", dac0_data, dac_at_zero(0));
        end
        if (run_stalled)
          calibrate_stall(setup_value[w]);
      end
  endtask

  task automatic start_scenario();
    longint changed;
    fork
      send_event(EV_RAMP_START, start_mask);
      wait_dac_change(0, dac_at_zero(0), 4000, changed);
    join
    if (changed < 0) begin
      fail("DDS channel 0 did not move after RAMP_START");
      return;
    end
    align_dut = changed - 4;
    source.start(align_dut);
    if (run_dac_check)
      monitor.arm(align_dut, align_dut + run_length, run_block_log2);
  endtask

  // loop delay: from the last window sample to the first changed DAC sample, less the DDS latency
  task automatic measure_delays();
    for (int n = 0; n < delay_last.size(); n++) begin
      longint last;
      longint seen;
      int     measured;
      logic [13:0] previous;
      last = to_dut(delay_last[n]);
      wait_until(last + 300);
      previous = monitor.value(delay_channel[n], last);
      seen = -1;
      for (longint c = last + 1; c <= last + 300; c++)
        if (monitor.value(delay_channel[n], c) !== previous) begin
          seen = c;
          break;
        end
      if (seen < 0) begin
        fail($sformatf("%s step of bunch %0d: dac%0d did not move", delay_kind[n] ? "radial" : "phase", delay_bunch[n],
                       delay_channel[n]));
        continue;
      end
      measured = int'(seen - last - 4);
      if (measured > worst_delay)
        worst_delay = measured;
      if (seen != to_dut(delay_change[n]))
        fail($sformatf("%s loop delay for bunch %0d is %0d cycles, the model has %0d", delay_kind[n] ? "radial" : "phase",
                       delay_bunch[n], measured, int'(delay_change[n] - delay_last[n] - 4)));
    end
  endtask

  task automatic run_scenario(input string name);
    longint finish;
    int     next;
    longint next_read;

    load_scenario(name);
    setup_scenario(name);
    start_scenario();
    finish = align_dut + run_length;
    if (name == "idle")
      idle_from = cycle + 64;
    clear_radial_reads();
    fork
      measure_delays();
      begin
        next = 0;
        next_read = cycle + 200;
        forever begin
          longint due;
          longint lead;
          due = next < action_cycle.size() ? to_dut(action_cycle[next]) : finish + 1000000;
          lead = next < action_cycle.size() && action_kind[next] == ACTION_STALLED ? STALL_LEAD : 600;
          if (next < action_cycle.size() && cycle >= due - lead) begin
            perform_action(next);
            next++;
          end else if (cycle >= finish) begin
            break;
          end else if (read_interval > 0 && cycle >= next_read && cycle + 400 < due && cycle + 300 < finish) begin
            read_and_check(REG_STATUS, 13);
            read_and_check(REG_BUNCH_PRODUCT, 19);
            next_read = cycle + read_interval;
          end else if (run_radial_poll && cycle + 100 < finish) begin
            read_radial();
          end else begin
            @(posedge clk);
          end
        end
      end
    join
    wait_until(finish + 2);
    idle_from = -1;
    monitor.armed = 1'b0;
    if (run_dac_check && monitor.checked == 0)
      fail($sformatf("%s: no DAC checksum was compared", name));
    if (run_read_every_write)
      check_read_back();
    if (run_radial_poll)
      check_radial_reads(name);
    note($sformatf("%s: %0d cycles from the alignment, write latency %0d cycles, %0d DAC checksums compared",
                   name, run_length, write_latency, monitor.checked));
    if (!run_goes_on)
      source.stop();
  endtask

  // scenario player, so that the scenario code exists once
  string scenario_name;
  int    scenario_posted;
  int    scenario_served;

  initial begin
    scenario_posted = 0;
    scenario_served = 0;
    forever begin
      wait (scenario_posted != scenario_served);
      run_scenario(scenario_name);
      scenario_served++;
    end
  end

  task automatic play(input string name);
    scenario_name = name;
    scenario_posted++;
    wait (scenario_served == scenario_posted);
  endtask

  task automatic run_scenario_list(input string run);
    case (run)
      "ramps":    play("ramps");
      "detector": begin
        play("detector_wrap");
        play("detector_stale");
        play("detector_long");
        play("history_fast");
        reset_at_history_write(1);
        source.stop();
        play("history_drain");
        read_at_history_write();
        bist_at_history_write();
        read_at_bist_start();
        reset_at_history_write(0);
        source.stop();
      end
      "filter": begin
        play("filter");
        play("above_top_rate");
      end
      "radial": begin
        play("radial");
        play("short_windows");
        play("stalled_writes");
      end
      "lo_track": begin
        play("lo_track");
        play("lo_detector_off");
      end
      default:    fail($sformatf("no scenarios for %s", run));
    endcase
  endtask

  // BIST started around a registered write of bunch 3. The run bit is set with the core clock stopped `lead`
  // cycles ahead of the write's cycle, and a fall of test_mode aborts the run 40 cycles later, before the
  // March reaches the bunch's addresses. The write is made ahead of the BIST hold (m), takes its slot but
  // loses its sample when the hold rises in the next cycle, as port A would store it (s), or is dropped
  // together with its slot (d), which the bunch's next write shows. Along the sweep the outcomes must read
  // m, then s exactly once, then d.
  localparam int BIST_BUNCH = 3;
  localparam int BIST_LEAD_MOST = 14;

  // A link read of the slot that a history write takes, offered with the core clock stopped at points from
  // READ_LEAD_MOST cycles ahead of the write's cycle to as many behind it. Port A takes the write first, so
  // the read must return the slot's earlier word up to some point and the new sample from there on, both
  // must occur, and every read is answered. Writes of bunch 3 are left to the BIST starts.
  localparam int READ_LEAD_MOST = 4;

  task automatic read_at_history_write();
    logic [63:0] entries[$];
    logic [16:0] request[$];
    logic [16:0] response[$];
    logic [31:0] earlier;
    logic [31:0] sample;
    logic [31:0] value;
    longint      when;
    longint      resume;
    int          entry;
    string       outcomes;
    string       what;

    outcomes = "";
    for (int lead = READ_LEAD_MOST; lead >= -READ_LEAD_MOST; lead--) begin
      when = -1;
      for (int e = 0; e < 192; e++)
        foreach (history_cycle[e][i])
          if (history_cycle[e][i] > to_model(cycle) + 200 && (when < 0 || history_cycle[e][i] < when)) begin
            when = history_cycle[e][i];
            entry = e;
            sample = history_value[e][i];
          end
      if (when < 0) begin
        fail($sformatf("the model has no history write left for the read led by %0d cycles", lead));
        break;
      end

      // the slot's word ahead of the write
      table_read(6, entry, 1, entries, ST_OK);
      earlier = entries.size() ? entries[0][31:0] : 'x;
      if (earlier === sample) begin
        note($sformatf("history entry %0d already holds %h, read led by %0d cycles skipped", entry, sample, lead));
        continue;
      end

      what = $sformatf("read of history entry %0d led by %0d cycles over its write", entry, lead);
      request = '{word(header(OP_TABLE_READ, 4'd6, 1), 1'b0), word(16'(entry), 1'b1)};
      resume = to_dut(when) - held_latency - lead;
      if (cycle >= resume)
        fail($sformatf("%s is offered too late", what));
      while (cycle < resume)
        @(negedge clk);
      clk_held = 1'b1;
      send_request(request);
      clk_held = 1'b0;
      take_response(response, what);
      check_response(response, OP_TABLE_READ, ST_OK, 1, 2, what);
      value = response.size() == 3 ? {response[1][15:0], response[2][15:0]} : 'x;
      if (value === earlier) begin
        outcomes = {outcomes, "o"};
      end else if (value === sample) begin
        outcomes = {outcomes, "n"};
      end else begin
        fail($sformatf("%s returns %h, neither the earlier %h nor the new %h", what, value, earlier, sample));
        outcomes = {outcomes, "x"};
      end
    end
    note($sformatf("history reads against a write, leads %0d to %0d: %s", READ_LEAD_MOST, -READ_LEAD_MOST, outcomes));
    if (!read_order(outcomes))
      fail($sformatf("history reads around a write gave %s; they must read o, then n, both at least once", outcomes));
  endtask

  // o at least once, then n to the end
  function automatic bit read_order(input string outcomes);
    int k;
    k = 0;
    while (k < outcomes.len() && outcomes[k] == "o")
      k++;
    if (k == 0 || k >= outcomes.len())
      return 1'b0;
    while (k < outcomes.len() && outcomes[k] == "n")
      k++;
    return k == outcomes.len();
  endfunction

  // m at least once, then exactly one s, then d at least once
  function automatic bit sweep_order(input string outcomes);
    int k;
    k = 0;
    while (k < outcomes.len() && outcomes[k] == "m")
      k++;
    if (k == 0 || k >= outcomes.len() || outcomes[k] != "s")
      return 1'b0;
    k++;
    if (k >= outcomes.len())
      return 1'b0;
    while (k < outcomes.len() && outcomes[k] == "d")
      k++;
    return k == outcomes.len();
  endfunction

  task automatic bist_at_history_write();
    longint      when[$];
    logic [31:0] sample[$];
    logic [63:0] captured;
    logic [63:0] entries[$];
    logic [31:0] first;
    logic [31:0] second;
    int          slot;
    int          next;
    int          dropped;
    string       outcomes;

    // the bunch's writes in cycle order, with the slot of the first one ahead
    for (int e = 64 * BIST_BUNCH; e < 64 * BIST_BUNCH + 64; e++)
      for (int i = 0; i < history_cycle[e].size(); i++) begin
        int k;
        k = 0;
        while (k < when.size() && when[k] < history_cycle[e][i])
          k++;
        when.insert(k, history_cycle[e][i]);
        sample.insert(k, history_value[e][i]);
      end
    next = 0;
    while (next < when.size() && when[next] < to_model(cycle) + 400)
      next++;
    slot = -1;
    for (int e = 64 * BIST_BUNCH; e < 64 * BIST_BUNCH + 64 && next < when.size(); e++)
      foreach (history_cycle[e][i])
        if (history_cycle[e][i] == when[next])
          slot = e % 64;
    if (slot < 0) begin
      fail("no write of the BIST bunch is left for the BIST starts");
      return;
    end

    tap_instruction(IR_MBIST_CTRL);
    outcomes = "";
    dropped = 0;
    for (int lead = 0; lead <= BIST_LEAD_MOST && dropped < 3; lead++) begin
      if (next + 1 >= when.size()) begin
        fail($sformatf("the model has no write of bunch %0d left for lead %0d", BIST_BUNCH, lead));
        break;
      end
      tap_dr(64'h0, 2, captured);
      while (cycle < to_dut(when[next]) - lead)
        @(negedge clk);
      clk_held = 1'b1;
      #5.0;
      test_mode = 1'b1;
      tap_dr(64'h1, 2, captured);
      clk_held = 1'b0;
      wait_cycles(40);
      @(negedge clk);
      clk_held = 1'b1;
      #5.0;
      test_mode = 1'b0;
      #5.0;
      clk_held = 1'b0;

      // the next write lands in the slot after the write's, or in the write's own slot if it was dropped
      wait_until(to_dut(when[next + 1]) + 60);
      table_read(6, 64 * BIST_BUNCH + slot, 1, entries, ST_OK);
      first = entries.size() ? entries[0][31:0] : 'x;
      table_read(6, 64 * BIST_BUNCH + (slot + 1) % 64, 1, entries, ST_OK);
      second = entries.size() ? entries[0][31:0] : 'x;
      if (first === sample[next] && second === sample[next + 1]) begin
        outcomes = {outcomes, "m"};
        if (dropped > 0)
          fail($sformatf("history write made with BIST started %0d cycles ahead, after one dropped with less", lead));
        slot = (slot + 2) % 64;
      end else if (first !== sample[next] && second === sample[next + 1]) begin
        outcomes = {outcomes, "s"};
        dropped++;
        slot = (slot + 2) % 64;
      end else if (first === sample[next + 1]) begin
        outcomes = {outcomes, "d"};
        dropped++;
        slot = (slot + 1) % 64;
      end else begin
        fail($sformatf("history slots %0d and %0d of bunch %0d read %h and %h after BIST started %0d cycles ahead of a write of %h, next %h",
                       slot, (slot + 1) % 64, BIST_BUNCH, first, second, lead, sample[next], sample[next + 1]));
        break;
      end
      next += 2;
    end
    note($sformatf("history write against a BIST start, leads 0 to %0d: %s", outcomes.len() - 1, outcomes));
    if (!sweep_order(outcomes))
      fail($sformatf("BIST starts around a history write gave %s; it must read m, then s once, then d", outcomes));
  endtask

  // A link read of a history entry of bunch 15, offered with the core clock stopped `lead` cycles ahead of a
  // BIST start that a fall of test_mode aborts 40 cycles later, before the March reaches the bunch. Just
  // before, port A reads another word of the same macro, so a read that the BIST hold cuts off at the macro
  // and is answered all the same returns that word. Each read must be answered with the entry's own word
  // before the run (b) or after it (w), or refused (r), and along the leads the outcome may only move from
  // b to w to r, with b and w both seen.
  localparam int READ_BIST_LEAD_MOST = 14;

  task automatic read_at_bist_start();
    logic [63:0] entries[$];
    logic [63:0] captured;
    logic [16:0] request[$];
    logic [16:0] response[$];
    logic [31:0] own;
    logic [31:0] other;
    logic [31:0] value;
    longint      sent;
    longint      answered;
    int          entry;
    string       outcomes;
    string       what;

    // an entry whose word differs from that of the same slot of bunch 14
    entry = -1;
    for (int slot = 0; slot < 64 && entry < 0; slot++) begin
      table_read(6, 64 * 15 + slot, 1, entries, ST_OK);
      own = entries.size() ? entries[0][31:0] : 'x;
      table_read(6, 64 * 14 + slot, 1, entries, ST_OK);
      other = entries.size() ? entries[0][31:0] : 'x;
      if (own !== other)
        entry = 64 * 15 + slot;
    end
    if (entry < 0) begin
      fail("bunches 14 and 15 hold the same words, so a stale read cannot be told apart");
      return;
    end

    tap_instruction(IR_MBIST_CTRL);
    outcomes = "";
    for (int lead = READ_BIST_LEAD_MOST; lead >= 0; lead--) begin
      what = $sformatf("read of history entry %0d led by %0d core cycles over the run bit", entry, lead);
      table_read(6, entry - 64, 1, entries, ST_OK);
      request = '{word(header(OP_TABLE_READ, 4'd6, 1), 1'b0), word(16'(entry), 1'b1)};
      tap_dr(64'h0, 2, captured);
      @(negedge clk);
      clk_held = 1'b1;
      send_request(request);
      if (lead > 0)
        clock_step(lead);
      #5.0;
      test_mode = 1'b1;
      tap_dr(64'h1, 2, captured);
      sent = cycle;
      clk_held = 1'b0;
      wait_cycles(40);
      @(negedge clk);
      clk_held = 1'b1;
      #5.0;
      test_mode = 1'b0;
      #5.0;
      clk_held = 1'b0;
      take_response(response, what);
      answered = response_cycles.size() ? response_cycles[$] : cycle;
      wait_cycles(200);
      if (response.size() && response[0][11:8] == ST_BUSY) begin
        check_response(response, OP_TABLE_READ, ST_BUSY, 1, 0, what);
        outcomes = {outcomes, "r"};
        continue;
      end
      check_response(response, OP_TABLE_READ, ST_OK, 1, 2, what);
      value = response.size() == 3 ? {response[1][15:0], response[2][15:0]} : 'x;
      if (value !== own) begin
        fail($sformatf("%s returns %h, the entry holds %h and the word read before it is %h", what, value, own, other));
        outcomes = {outcomes, "x"};
      end else begin
        outcomes = {outcomes, answered - sent < 30 ? "b" : "w"};
      end
    end
    note($sformatf("history reads against a BIST start, leads %0d to 0: %s", READ_BIST_LEAD_MOST, outcomes));
    if (!bist_read_order(outcomes))
      fail($sformatf("history reads around a BIST start gave %s; they must read b, then w, then r", outcomes));
  endtask

  // b at least once, then w at least once, then r to the end
  function automatic bit bist_read_order(input string outcomes);
    int k;
    int from;
    k = 0;
    while (k < outcomes.len() && outcomes[k] == "b")
      k++;
    if (k == 0)
      return 1'b0;
    from = k;
    while (k < outcomes.len() && outcomes[k] == "w")
      k++;
    if (k == from)
      return 1'b0;
    while (k < outcomes.len() && outcomes[k] == "r")
      k++;
    return k == outcomes.len();
  endfunction

  // A core reset that comes and goes with the clock stopped in the cycle of a registered history write
  // (after 0) or in the next cycle, in which port A stores the sample (after 1). Test mode bypasses the reset
  // synchronizer, so no clock edge falls inside the reset, and the write must be gone afterwards: no filter
  // run, no cycles counted.
  task automatic reset_at_history_write(input int after);
    longint now;
    longint target;
    now = to_model(cycle);
    target = -1;
    for (int e = 0; e < 1024; e++)
      for (int i = 0; i < history_cycle[e].size(); i++)
        if (history_cycle[e][i] > now + 30 && (target < 0 || history_cycle[e][i] < target))
          target = history_cycle[e][i];
    if (target < 0) begin
      fail("no history write is left for the reset in the cycle of a write");
      return;
    end
    while (cycle < to_dut(target) + after)
      @(negedge clk);
    clk_held = 1'b1;
    #5.0;
    test_mode = 1'b1;
    #5.0;
    rst_n = 1'b0;
    #5.0;
    rst_n = 1'b1;
    #5.0;
    clk_held = 1'b0;
    wait_cycles(200);
    check_register(REG_FILTER_RUNS, 32'h0);
    check_register(REG_FILTER_CYCLES, 32'h0);
    check_register(REG_STATUS, 32'h0);

    // back to the functional mode with the clock stopped
    @(negedge clk);
    clk_held = 1'b1;
    #5.0;
    test_mode = 1'b0;
    #5.0;
    clk_held = 1'b0;
    wait_cycles(20);
    check_register(REG_FILTER_RUNS, 32'h0);
  endtask

  task automatic run_idle();
    play("idle");
    check_register(REG_RAMP_STATUS, 32'h0);

    // gate checks, where a bench binds them in
    if (bpc_sram_check_pkg::gate_checks > 0) begin
      expect_equal("root clock gates found by the gate check", bpc_sram_check_pkg::root_gate_checks, 9);
      if (idle_cycles_judged < 10000)
        fail($sformatf("root gates judged shut over only %0d idle cycles", idle_cycles_judged));
      note($sformatf("%0d gate checks, root gates judged shut over %0d idle cycles", bpc_sram_check_pkg::gate_checks,
                     idle_cycles_judged));
    end
  endtask

  task automatic run_virus();
    logic [31:0] cycles;
    logic [31:0] runs;
    play("virus");
    write1(REG_CONTROL, 32'h0);
    wait_cycles(300);
    read1(REG_FILTER_CYCLES, cycles);
    read1(REG_FILTER_RUNS, runs);
    if (runs == 0) begin
      fail($sformatf("no filter run completed (FILTER_CYCLES %0d)", cycles));
    end else begin
      expect_equal("FILTER_CYCLES against 32 cycles a run", cycles, 32 * runs);
      $display("FIGURE filter_update_cycles %0d", (16 * cycles + runs / 2) / runs);
    end
  endtask

  task automatic run_loop_delay();
    play("loop_delay_h16_fast");
    play("loop_delay_h4_fast");
    play("loop_delay_h16_slow");
    play("loop_delay_h4_slow");
    if (worst_delay >= 0)
      $display("FIGURE loop_delay_cycles %0d", worst_delay);
    else
      fail("no loop delay was measured");
  endtask
