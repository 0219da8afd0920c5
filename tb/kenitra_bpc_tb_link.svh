// Link run: framing, every opcode, statuses, malformed headers, register map

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  function automatic bit is_writable(input int address);
    return write_mask(address) != 0;
  endfunction

  // a request that should get no response at all, then a read that must be answered
  task automatic expect_discard(input logic [16:0] request[$], input string what, inout int discards);
    logic [31:0] value;
    send_request(request);
    discards++;
    read1(REG_LINK_DISCARDS, value);
    expect_equal({"LINK_DISCARDS after ", what}, value, 32'(discards & 16'hFFFF));
    if (link.received.size() != 0)
      fail($sformatf("words left over after %s", what));
  endtask

  task automatic check_table(input int target, input int address, input logic [63:0] wanted[$], input string what);
    logic [63:0] entries[$];
    table_read(target, address, wanted.size(), entries, ST_OK);
    foreach (wanted[i])
      if (i < entries.size())
        expect_equal($sformatf("%s, table %0d entry %0d", what, target, address + i), entries[i], wanted[i]);
  endtask

  // a ramp table read checked entry by entry, down to its final word and last flag
  task automatic check_ramp_read(input int target, input int address, input logic [63:0] wanted[$], input string what);
    logic [16:0] request[$];
    logic [16:0] response[$];
    request = '{word(header(OP_TABLE_READ, 4'(target), wanted.size()), 1'b0), word(16'(address), 1'b1)};
    exchange(request, response, $sformatf("%s, table %0d read at %0d", what, target, address));
    check_response(response, OP_TABLE_READ, ST_OK, wanted.size(), 4 * wanted.size(), what);
    foreach (wanted[i])
      if (4 * i + 4 < response.size())
        expect_equal($sformatf("%s, table %0d entry %0d", what, target, address + i),
                     {response[4 * i + 1][15:0], response[4 * i + 2][15:0], response[4 * i + 3][15:0], response[4 * i + 4][15:0]},
                     wanted[i]);
    if (response.size() == 4 * wanted.size() + 1)
      expect_equal($sformatf("%s, final word", what), response[response.size() - 1], {1'b1, wanted[wanted.size() - 1][15:0]});
  endtask

  task automatic run_link();
    logic [31:0] values[$];
    logic [31:0] wanted[$];
    logic [31:0] value;
    logic [63:0] entries[$];
    logic [63:0] image[6][256];
    logic [16:0] request[$];
    logic [16:0] response[$];
    int          discards;
    longint      started;
    int          address;
    int          not_tables[5] = '{7, 12, 13, 14, 15};
    int          prescales[3] = '{0, 3, 1};
    int          south_row[3] = '{2, 3, 5};

    reset_all();
    discards = 0;

    // reset values, whole register space in one read
    reg_read(8'h00, 256, values);
    for (int a = 0; a < 256; a++)
      if (a < values.size())
        expect_equal($sformatf("register %h after reset", a), values[a], reset_value(a));

    // fields one register at a time, read-only registers ignore writes
    for (int a = 0; a < 256; a++) begin
      if (a == REG_STATUS || a == REG_FILTER_CYCLES || a == REG_FILTER_RUNS)
        continue;
      if (a >= 8'h80 && ($urandom_range(7) != 0))
        continue;
      value = $urandom;
      if (a == REG_CONTROL)
        value[1:0] = 2'b00;
      write1(8'(a), value);
      check_register(8'(a), is_writable(a) ? readback(a, value) : reset_value(a));
    end
    write1(REG_DDS_CONTROL, 32'h0);
    write1(REG_CONTROL, 32'h0);

    // STATUS is write-one-to-clear, the filter counters clear on any write
    write1(REG_STATUS, 32'hFFFF_FFFF);
    check_register(REG_STATUS, 32'h0);
    write1(REG_FILTER_CYCLES, 32'h1234_5678);
    check_register(REG_FILTER_CYCLES, 32'h0);
    write1(REG_FILTER_RUNS, 32'h0000_0001);
    check_register(REG_FILTER_RUNS, 32'h0);

    // all 256 registers in one write and one read
    values.delete();
    for (int a = 0; a < 256; a++) begin
      value = $urandom;
      if (a == REG_CONTROL || a == REG_DDS_CONTROL || a == REG_STATUS)
        value = 32'h0;
      values.push_back(value);
    end
    reg_write(8'h00, values, ST_OK);
    wanted = values;
    reg_read(8'h00, 256, values);
    for (int a = 0; a < 256 && a < values.size(); a++)
      expect_equal($sformatf("register %h after a full write", a), values[a],
                   is_writable(a) ? readback(a, wanted[a]) : reset_value(a));
    write1(REG_RAMP_PRESCALE, 32'd3);
    write1(REG_HARMONIC, 32'd15);

    // coefficient bank, 64 registers in one packet
    values.delete();
    for (int a = 0; a < 64; a++)
      values.push_back($urandom);
    reg_write(REG_COEFFICIENT, values, ST_OK);
    wanted = values;
    reg_read(REG_COEFFICIENT, 64, values);
    for (int a = 0; a < 64 && a < values.size(); a++)
      expect_equal($sformatf("COEFFICIENT[%0d]", a), values[a], readback(REG_COEFFICIENT + a, wanted[a]));

    // ramp tables: full table in one packet, then scattered writes
    for (int t = 0; t < 6; t++) begin
      entries.delete();
      for (int i = 0; i < 256; i++) begin
        image[t][i] = random64();
        entries.push_back(image[t][i]);
      end
      table_write(t, 0, entries, ST_OK);
    end
    for (int t = 0; t < 6; t++) begin
      table_read(t, 0, 256, entries, ST_OK);
      for (int i = 0; i < 256 && i < entries.size(); i++)
        if (entries[i] !== image[t][i]) begin
          fail($sformatf("table %0d entry %0d is %h, expected %h", t, i, entries[i], image[t][i]));
          break;
        end
    end
    for (int n = 0; n < 8; n++) begin
      int t;
      int count;
      t = $urandom_range(5);
      count = $urandom_range(1, 6);
      address = $urandom_range(0, 256 - count);
      entries.delete();
      for (int i = 0; i < count; i++) begin
        image[t][address + i] = random64();
        entries.push_back(image[t][address + i]);
      end
      table_write(t, address, entries, ST_OK);
      address = $urandom_range(0, 250);
      entries.delete();
      for (int i = 0; i < 6; i++)
        entries.push_back(image[t][address + i]);
      check_table(t, address, entries, "scattered ramp write");
    end
    entries.delete();
    entries.push_back(random64());
    image[2][255] = entries[0];
    table_write(2, 255, entries, ST_OK);
    check_table(2, 255, entries, "last ramp entry");

    // South-row tables while their engines fetch. Every entry is a one-tick
    // segment, so at prescale 7 each engine reads its table every 8 cycles for
    // about 2,000 cycles, and link accesses keep meeting those reads.
    write1(REG_RAMP_PRESCALE, 32'd7);
    foreach (south_row[n]) begin
      int t;
      t = south_row[n];
      entries.delete();
      for (int i = 0; i < 256; i++) begin
        image[t][i] = random64();
        image[t][i][63:48] = 16'd1;
        entries.push_back(image[t][i]);
      end
      table_write(t, 0, entries, ST_OK);
    end
    send_event(EV_RAMP_START, 8'h2C);
    for (int n = 0; n < 6; n++) begin
      int t;
      int count;
      t = south_row[n % 3];
      count = $urandom_range(2, 6);
      address = $urandom_range(0, 256 - count);
      entries.delete();
      for (int i = 0; i < count; i++)
        entries.push_back(image[t][address + i]);
      check_ramp_read(t, address, entries, "multi-entry read while the engine fetches");
      count = $urandom_range(1, 5);
      address = $urandom_range(0, 256 - count);
      entries.delete();
      for (int i = 0; i < count; i++) begin
        image[t][address + i] = random64();
        image[t][address + i][63:48] = 16'd1;
        entries.push_back(image[t][address + i]);
      end
      build_table_write(request, t, address, entries);
      exchange(request, response, "table write ending while the engine fetches");
      expect_equal($sformatf("response to a %0d-entry write of table %0d while its engine fetches", count, t),
                   response.size() == 1 ? response[0] : 17'hx, {1'b1, header(OP_TABLE_WRITE, ST_OK, count)});
    end
    check_register(REG_RAMP_STATUS, 32'h2C);
    send_event(EV_RAMP_STOP, 8'h2C);
    write1(REG_RAMP_PRESCALE, 32'd3);
    foreach (south_row[n]) begin
      int t;
      t = south_row[n];
      table_read(t, 0, 256, entries, ST_OK);
      for (int i = 0; i < 256 && i < entries.size(); i++)
        if (entries[i] !== image[t][i]) begin
          fail($sformatf("table %0d entry %0d after writes during fetches is %h, expected %h", t, i, entries[i], image[t][i]));
          break;
        end
      image[t][0] = 64'h0;
      image[t][1] = 64'h0;
      table_write(t, 0, '{64'h0, 64'h0}, ST_OK);
    end
    send_event(EV_RAMP_START, 8'h2C);
    wait_cycles(20);
    check_register(REG_RAMP_STATUS, 32'h0);

    // sine tables of stopped channels
    for (int k = 0; k < 4; k++) begin
      for (int half = 0; half < 2; half++) begin
        entries.delete();
        for (int i = 256 * half; i < 256 * half + 256; i++) begin
          sine_image[k][i] = 16'($urandom);
          entries.push_back(64'(sine_image[k][i]));
        end
        table_write(8 + k, 256 * half, entries, ST_OK);
      end
      for (int half = 0; half < 2; half++) begin
        table_read(8 + k, 256 * half, 256, entries, ST_OK);
        for (int i = 0; i < 256 && i < entries.size(); i++)
          if (entries[i] !== 64'(sine_image[k][256 * half + i])) begin
            fail($sformatf("sine table %0d entry %0d is %h, expected %h", k, 256 * half + i, entries[i],
                           sine_image[k][256 * half + i]));
            break;
          end
      end
    end

    // phase history reads: two words an entry, whatever it holds
    table_read(6, 0, 4, entries, ST_OK);
    table_read(6, 1023, 1, entries, ST_OK);

    // the DDS output at frequency 0 follows table entry 0 once running
    write1(REG_DDS_CONTROL, 32'h0000_000F);
    wait_cycles(8);
    for (int k = 0; k < 4; k++)
      expect_equal($sformatf("dac%0d of a running channel at frequency 0", k), dac_port(k), dac_at_zero(k));

    // R12: sine tables of running channels are refused at once, later responses follow in order
    for (int k = 0; k < 4; k++) begin
      request.delete();
      request.push_back(word(header(OP_TABLE_READ, 4'(8 + k), 4), 1'b0));
      request.push_back(word(16'd0, 1'b1));
      send_request(request);
      started = request_cycle;
      request.delete();
      request.push_back(word(header(OP_READ, 4'h0, 1), 1'b0));
      request.push_back(word({8'h00, REG_ID}, 1'b1));
      send_request(request);
      take_response(response, "read of a running sine table");
      check_response(response, OP_TABLE_READ, ST_BUSY, 4, 0, "running sine table read");
      if (response_cycles.size() && response_cycles[0] - started > 200)
        fail($sformatf("BUSY for a running sine table took %0d cycles", response_cycles[0] - started));
      take_response(response, "register read behind a refused table read");
      check_response(response, OP_READ, ST_OK, 1, 2, "read behind a refused table read");
      if (response.size() == 3)
        expect_equal("ID behind a refused table read", {response[1][15:0], response[2][15:0]}, ID_VALUE);
      entries.delete();
      entries.push_back(64'h0000_0000_0000_5A5A);
      entries.push_back(64'h0000_0000_0000_A5A5);
      table_write(8 + k, 7, entries, ST_BUSY);
    end
    write1(REG_DDS_CONTROL, 32'h0000_0000);
    wait_cycles(8);
    for (int k = 0; k < 4; k++)
      expect_equal($sformatf("dac%0d after the run bit falls", k), dac_port(k), 14'd8192);
    for (int k = 0; k < 4; k++) begin
      entries.delete();
      entries.push_back(64'(sine_image[k][7]));
      entries.push_back(64'(sine_image[k][8]));
      check_table(8 + k, 7, entries, "sine entries after a refused write");
    end
    write1(REG_DDS_CONTROL, 32'h0000_0005);
    check_table(9, 0, '{64'(sine_image[1][0])}, "sine table of a stopped channel beside running ones");
    table_read(8, 0, 1, entries, ST_BUSY);
    table_read(10, 0, 1, entries, ST_BUSY);
    write1(REG_DDS_CONTROL, 32'h0000_0000);

    // SHORT: the last flag came early, only complete registers or entries were written
    values.delete();
    for (int i = 0; i < 4; i++)
      values.push_back(32'h0001_0000 * (i + 1) + 32'h11 * (i + 1));
    reg_write(REG_COEFFICIENT, '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0}, ST_OK);
    build_write(request, REG_COEFFICIENT, values);
    request = request[0:5];
    request[5][16] = 1'b1;
    exchange(request, response, "short register write");
    check_response(response, OP_WRITE, ST_SHORT, 4, 0, "short register write");
    reg_read(REG_COEFFICIENT, 6, values);
    expect_equal("COEFFICIENT[0] after a short write", values[0], readback(REG_COEFFICIENT, 32'h0001_0011));
    expect_equal("COEFFICIENT[1] after a short write", values[1], readback(REG_COEFFICIENT, 32'h0002_0022));
    expect_equal("COEFFICIENT[2] after a short write", values[2], 32'h0);
    expect_equal("COEFFICIENT[3] after a short write", values[3], 32'h0);

    build_write(request, REG_COEFFICIENT + 4, '{32'h0000_0444, 32'h0000_0555, 32'h0000_0666});
    request = request[0:4];
    request[4][16] = 1'b1;
    exchange(request, response, "short register write cut inside a register");
    check_response(response, OP_WRITE, ST_SHORT, 3, 0, "register write cut inside a register");
    reg_read(REG_COEFFICIENT + 4, 2, values);
    expect_equal("COEFFICIENT[4] after a cut write", values[0], 32'h0000_0444);
    expect_equal("COEFFICIENT[5] after a cut write", values[1], 32'h0);

    request.delete();
    request.push_back(word(header(OP_WRITE, 4'h0, 1), 1'b0));
    request.push_back(word({8'h00, REG_BUNCH_GAIN}, 1'b1));
    exchange(request, response, "register write without data");
    check_response(response, OP_WRITE, ST_SHORT, 1, 0, "register write without data");
    request.delete();
    request.push_back(word(header(OP_WRITE, 4'h0, 2), 1'b1));
    exchange(request, response, "register write header alone");
    check_response(response, OP_WRITE, ST_SHORT, 2, 0, "register write header alone");
    request.delete();
    request.push_back(word(header(OP_READ, 4'h0, 2), 1'b1));
    exchange(request, response, "register read header alone");
    check_response(response, OP_READ, ST_SHORT, 2, 0, "register read header alone");
    request.delete();
    request.push_back(word(header(OP_TABLE_READ, 4'd3, 2), 1'b1));
    exchange(request, response, "table read header alone");
    check_response(response, OP_TABLE_READ, ST_SHORT, 2, 0, "table read header alone");

    entries.delete();
    for (int i = 0; i < 3; i++)
      entries.push_back(random64());
    build_table_write(request, 1, 10, entries);
    request = request[0:8];
    request[8][16] = 1'b1;
    exchange(request, response, "short ramp table write");
    check_response(response, OP_TABLE_WRITE, ST_SHORT, 3, 0, "short ramp table write");
    image[1][10] = entries[0];
    check_table(1, 9, '{image[1][9], image[1][10], image[1][11], image[1][12]}, "short ramp table write");

    entries.delete();
    for (int i = 0; i < 5; i++)
      entries.push_back(64'($urandom_range(65535)));
    build_table_write(request, 9, 100, entries);
    request = request[0:4];
    request[4][16] = 1'b1;
    exchange(request, response, "short sine table write");
    check_response(response, OP_TABLE_WRITE, ST_SHORT, 5, 0, "short sine table write");
    for (int i = 0; i < 3; i++)
      sine_image[1][100 + i] = entries[i][15:0];
    check_table(9, 100, '{64'(sine_image[1][100]), 64'(sine_image[1][101]), 64'(sine_image[1][102]),
                          64'(sine_image[1][103]), 64'(sine_image[1][104])}, "short sine table write");

    // LONG: the expected last word had no last flag; carried out, the rest discarded
    read1(REG_LINK_DISCARDS, value);
    discards = value;
    build_write(request, REG_BUNCH_GAIN + 6, '{32'h0000_7E57});
    request[3][16] = 1'b0;
    request.push_back(word(16'hDEAD, 1'b0));
    request.push_back(word(16'h1234, 1'b0));
    request.push_back(word(16'h5678, 1'b1));
    exchange(request, response, "long register write");
    check_response(response, OP_WRITE, ST_LONG, 1, 0, "long register write");
    check_register(REG_BUNCH_GAIN + 6, 32'h0000_7E57);

    request.delete();
    request.push_back(word(header(OP_READ, 4'h0, 1), 1'b0));
    request.push_back(word({8'h00, REG_ID}, 1'b0));
    request.push_back(word(16'h1000 | REG_ID, 1'b1));
    exchange(request, response, "long register read");
    check_response(response, OP_READ, ST_LONG, 1, 0, "long register read");

    entries.delete();
    entries.push_back(64'h0000_0000_0000_3C3C);
    build_table_write(request, 10, 200, entries);
    request[2][16] = 1'b0;
    request.push_back(word(16'hFFFF, 1'b1));
    exchange(request, response, "long sine table write");
    check_response(response, OP_TABLE_WRITE, ST_LONG, 1, 0, "long sine table write");
    sine_image[2][200] = 16'h3C3C;
    check_table(10, 200, '{64'h3C3C, 64'(sine_image[2][201])}, "long sine table write");

    // a long event still acts
    entries.delete();
    entries.push_back(64'h0000_1000_0000_0000);
    entries.push_back({16'd2000, 48'h0000_0001_0000});
    entries.push_back(64'h0);
    table_write(0, 0, entries, ST_OK);
    request.delete();
    request.push_back(word({OP_EVENT, EV_RAMP_START, 8'h01}, 1'b0));
    request.push_back(word(16'h5555, 1'b1));
    exchange(request, response, "long event");
    check_response(response, OP_EVENT, ST_LONG, 2, 0, "long event");
    check_register(REG_RAMP_STATUS, 32'h1);
    send_event(EV_RAMP_STOP, 8'h01);
    check_register(REG_RAMP_STATUS, 32'h0);

    // whether a LONG packet counts as a discard is not stated, so only later counts are checked
    read1(REG_LINK_DISCARDS, value);
    if (value != discards && value != discards + 4)
      note($sformatf("LINK_DISCARDS went from %0d to %0d over four LONG packets", discards, value));
    discards = value;

    // malformed headers: no response, counted, the next request is served
    request.delete();
    request.push_back(word(16'h0000, 1'b1));
    expect_discard(request, "opcode 0", discards);
    request.delete();
    request.push_back(word(16'h6003, 1'b0));
    request.push_back(word(16'h0001, 1'b0));
    request.push_back(word(16'h0002, 1'b0));
    request.push_back(word(16'h2000, 1'b1));
    expect_discard(request, "opcode 6 with words behind it", discards);
    request.delete();
    request.push_back(word(16'hF0FF, 1'b1));
    expect_discard(request, "opcode 15", discards);
    build_table_write(request, 6, 0, '{64'h1});
    expect_discard(request, "table write to the phase history", discards);
    foreach (not_tables[i]) begin
      int target;
      target = not_tables[i];
      request.delete();
      request.push_back(word(header(OP_TABLE_READ, 4'(target), 1), 1'b0));
      request.push_back(word(16'd0, 1'b1));
      expect_discard(request, $sformatf("table read of target %0d", target), discards);
    end
    build_table_write(request, 7, 0, '{64'h1});
    expect_discard(request, "table write to target 7", discards);
    request.delete();
    request.push_back(word({OP_EVENT, 4'd3, 8'h01}, 1'b1));
    expect_discard(request, "event 3", discards);
    request.delete();
    request.push_back(word({OP_EVENT, 4'd15, 8'h3F}, 1'b1));
    expect_discard(request, "event 15", discards);
    build_write(request, 8'hFF, '{32'h1, 32'h2});
    expect_discard(request, "register write past 0xFF", discards);
    request.delete();
    request.push_back(word(header(OP_READ, 4'h0, 129), 1'b0));
    request.push_back(word(16'h0080, 1'b1));
    expect_discard(request, "register read past 0xFF", discards);
    request.delete();
    request.push_back(word(header(OP_WRITE, 4'h0, 1), 1'b0));
    request.push_back(word(16'h0100, 1'b0));
    request.push_back(word(16'h0000, 1'b0));
    request.push_back(word(16'h0001, 1'b1));
    expect_discard(request, "register write at address 0x100", discards);
    request.delete();
    request.push_back(word(header(OP_TABLE_READ, 4'd0, 2), 1'b0));
    request.push_back(word(16'd255, 1'b1));
    expect_discard(request, "ramp table read past entry 255", discards);
    request.delete();
    request.push_back(word(header(OP_TABLE_READ, 4'd5, 1), 1'b0));
    request.push_back(word(16'd256, 1'b1));
    expect_discard(request, "ramp table read at entry 256", discards);
    build_table_write(request, 8, 510, '{64'h1, 64'h2, 64'h3});
    expect_discard(request, "sine table write past entry 511", discards);
    request.delete();
    request.push_back(word(header(OP_TABLE_READ, 4'd6, 25), 1'b0));
    request.push_back(word(16'd1000, 1'b1));
    expect_discard(request, "history read past entry 1023", discards);
    check_table(8, 510, '{64'(sine_image[0][510]), 64'(sine_image[0][511])}, "sine table after a malformed write");
    check_register(REG_BUNCH_GAIN + 6, 32'h0000_7E57);

    // boundaries that are legal
    reg_read(8'hFF, 1, values);
    expect_equal("register 0xFF", values.size() ? values[0] : 32'hx, 32'h0);
    table_read(6, 1023, 1, entries, ST_OK);
    table_read(0, 255, 1, entries, ST_OK);
    expect_equal("ramp table 0 entry 255", entries.size() ? entries[0] : 64'hx, image[0][255]);

    // requests in flight together, with idle words and host stalls, answered in order
    link.gap_percent = 30;
    link.stall_percent = 40;
    write1(REG_DDS_CONTROL, 32'h0000_0002);
    for (int round = 0; round < 3; round++) begin
      logic [31:0] gain;
      gain = $urandom & 32'hFFFF;
      request.delete();
      request.push_back(word(header(OP_READ, 4'h0, 1), 1'b0));
      request.push_back(word({8'h00, REG_ID}, 1'b1));
      build_write(response, REG_BUNCH_GAIN + 5, '{gain});
      request = {request, response};
      request.push_back(word(header(OP_TABLE_READ, 4'd9, 8), 1'b0));
      request.push_back(word(16'd0, 1'b1));
      request.push_back(word(header(OP_READ, 4'h0, 1), 1'b0));
      request.push_back(word({8'h00, REG_BUNCH_GAIN + 8'h5}, 1'b1));
      request.push_back(word(header(OP_TABLE_READ, 4'd2, 16), 1'b0));
      request.push_back(word(16'd16, 1'b1));
      request.push_back(word(16'h7000, 1'b1));
      request.push_back(word({OP_EVENT, EV_COMMIT, 8'h00}, 1'b1));
      request.push_back(word(header(OP_READ, 4'h0, 1), 1'b0));
      request.push_back(word({8'h00, REG_LINK_DISCARDS}, 1'b1));
      send_request(request);
      discards++;
      take_response(response, "pipelined ID read");
      check_response(response, OP_READ, ST_OK, 1, 2, "pipelined ID read");
      if (response.size() == 3)
        expect_equal("pipelined ID", {response[1][15:0], response[2][15:0]}, ID_VALUE);
      take_response(response, "pipelined gain write");
      check_response(response, OP_WRITE, ST_OK, 1, 0, "pipelined gain write");
      take_response(response, "pipelined read of a running sine table");
      check_response(response, OP_TABLE_READ, ST_BUSY, 8, 0, "pipelined read of a running sine table");
      take_response(response, "pipelined gain read");
      check_response(response, OP_READ, ST_OK, 1, 2, "pipelined gain read");
      if (response.size() == 3)
        expect_equal("pipelined gain", {response[1][15:0], response[2][15:0]}, gain);
      take_response(response, "pipelined ramp table read");
      check_response(response, OP_TABLE_READ, ST_OK, 16, 64, "pipelined ramp table read");
      for (int i = 0; i < 16 && 4 * i + 4 < response.size(); i++)
        expect_equal($sformatf("pipelined ramp table 2 entry %0d", 16 + i),
                     {response[4 * i + 1][15:0], response[4 * i + 2][15:0], response[4 * i + 3][15:0], response[4 * i + 4][15:0]},
                     image[2][16 + i]);
      take_response(response, "pipelined commit");
      check_response(response, OP_EVENT, ST_OK, 1, 0, "pipelined commit");
      take_response(response, "pipelined LINK_DISCARDS read");
      check_response(response, OP_READ, ST_OK, 1, 2, "pipelined LINK_DISCARDS read");
      if (response.size() == 3)
        expect_equal("pipelined LINK_DISCARDS", {response[1][15:0], response[2][15:0]}, 32'(discards));
    end
    link.gap_percent = 0;
    link.stall_percent = 0;
    write1(REG_DDS_CONTROL, 32'h0000_0000);
    check_register(REG_STATUS, 32'h0);

    // prescale: values below 3 act as 3, a tick every P+1 cycles
    entries.delete();
    entries.push_back(64'h0000_1000_0000_0000);
    entries.push_back({16'd200, 48'h0000_0000_1000});
    entries.push_back(64'h0);
    for (int t = 0; t < 5; t++)
      table_write(t, 0, entries, ST_OK);
    table_write(5, 0, '{{16'd200, 48'h1234_5678_9ABC}, 64'h0}, ST_OK);
    foreach (prescales[i]) begin
      int prescale;
      prescale = prescales[i];
      write1(REG_RAMP_PRESCALE, 32'(prescale));
      send_event(EV_RAMP_START, 8'h3F);
      started = request_cycle;
      wait_until(started + 700);
      check_register(REG_RAMP_STATUS, 32'h3F);
      wait_until(started + 900);
      check_register(REG_RAMP_STATUS, 32'h0);
    end
    write1(REG_RAMP_PRESCALE, 32'd7);
    send_event(EV_RAMP_START, 8'h15);
    check_register(REG_RAMP_STATUS, 32'h15);
    send_event(EV_RAMP_START, 8'h2A);
    check_register(REG_RAMP_STATUS, 32'h3F);
    send_event(EV_RAMP_STOP, 8'h03);
    check_register(REG_RAMP_STATUS, 32'h3C);
    wait_cycles(200);
    check_register(REG_RAMP_STATUS, 32'h3C);
    send_event(EV_RAMP_STOP, 8'h3F);
    check_register(REG_RAMP_STATUS, 32'h0);
    write1(REG_RAMP_PRESCALE, 32'd3);

    // commit with the detector off swaps at once
    send_event(EV_COMMIT, 8'h00);
    check_register(REG_STATUS, 32'h0);

    // commit pending: the detector and phase loop run with the LO stopped, so bunch 0 never runs
    write1(REG_CONTROL, 32'h3);
    send_event(EV_COMMIT, 8'h00);
    check_register(REG_STATUS, 32'h4);
    reg_write(REG_COEFFICIENT + 9, '{32'h0001_2345}, ST_BUSY);
    reg_write(REG_PRODUCT_SUM, '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
                                 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0}, ST_BUSY);
    reg_write(REG_COEFFICIENT + 63, '{32'h1}, ST_BUSY);
    reg_write(8'h3F, '{32'h1}, ST_OK);
    reg_write(8'h80, '{32'h1}, ST_OK);
    check_register(REG_COEFFICIENT + 4, 32'h0000_0444);
    check_register(REG_COEFFICIENT + 9, readback(REG_COEFFICIENT + 9, wanted[9]));
    send_event(EV_COMMIT, 8'h00);
    check_register(REG_STATUS, 32'h4);

    // a core reset clears the pending commit and every register, and keeps the tables
    core_reset(10);
    wait_ready(2000);
    check_register(REG_STATUS, 32'h0);
    check_register(REG_CONTROL, 32'h0);
    check_register(REG_COEFFICIENT + 4, 32'h0);
    check_register(REG_LINK_DISCARDS, 32'h0);
    reg_write(REG_COEFFICIENT + 9, '{32'h0001_2345}, ST_OK);
    check_register(REG_COEFFICIENT + 9, 32'h0001_2345);
    check_table(3, 40, '{image[3][40], image[3][41]}, "ramp table after a core reset");
    check_table(11, 300, '{64'(sine_image[3][300])}, "sine table after a core reset");
  endtask
