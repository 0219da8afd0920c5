// Phase history: 16 bunches x 64 decimated samples in two two-port macros,
// slot s of bunch b in macro s mod 2 at address 32 b + s / 2. The decimator
// write is registered on entry and then takes port A first, link reads use
// free cycles, and port B belongs to the filter. Port A's access is decided
// a cycle ahead and registered at the macros. A write that meets the
// filter's read address of the cycle in which it reaches the macro is held
// for a cycle and a link read waits, so the ports never share an address.
// Each write advances the bunch's slot and valid count and requests a
// filter run, which starts once the sample is in the macro.
module bpc_history
  import bpc_pkg::*;
(
  input  logic                    clk,
  input  logic                    clk_memory,
  input  logic                    clk_hist,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    history_write,
  input  logic [3:0]              history_bunch,
  input  logic [SAMPLE_WIDTH-1:0] history_sample,
  input  logic                    phase_loop_enable,
  input  logic [15:0]             bunch_enable,
  input  logic                    bist_active,
  input  logic                    reg_access_seen,
  input  logic                    filter_read,
  input  logic [8:0]              filter_address0,
  input  logic [8:0]              filter_address1,
  input  logic                    filter_next_free,
  input  logic                    filter_start_read,
  input  logic [8:0]              filter_start_address0,
  input  logic [8:0]              filter_start_address1,
  input  logic [8:0]              filter_continue_address0,
  input  logic [8:0]              filter_continue_address1,
  output logic [31:0]             filter_data0,
  output logic [31:0]             filter_data1,
  output logic                    filter_request,
  output logic                    filter_wake,
  output logic [3:0]              filter_bunch,
  output logic [5:0]              filter_slot,
  output logic [6:0]              filter_count,
  input  logic                    tbl_req,
  input  logic                    tbl_write,
  input  logic [3:0]              tbl_target,
  input  logic [9:0]              tbl_addr,
  output logic                    history_tbl_ack,
  output logic [63:0]             history_tbl_rdata,
  input  logic                    mbist_hold,
  input  logic                    mbist_enable,
  input  logic                    mbist_men,
  input  logic                    mbist_wen,
  input  logic                    mbist_ren,
  input  logic [8:0]              mbist_addr,
  input  logic                    mbist_data,
  input  logic                    mbist_port_b,
  input  logic                    mbist_check,
  input  logic                    mbist_expect,
  output logic [1:0]              mbist_fail,
  output logic                    history_clock_enable,
  output logic                    memory_clock_enable
);

  localparam logic [3:0] TARGET = 4'd6;
  localparam logic [6:0] DEPTH = 7'd64;

  logic [15:0][5:0] write_slot;
  logic [15:0][6:0] valid_count;
  logic             phase_loop_enable_seen;
  logic [15:0]      bunch_enable_seen;
  logic [15:0]      clear_count;

  logic                    write_strobe;
  logic [3:0]              write_bunch;
  logic [SAMPLE_WIDTH-1:0] write_sample;

  logic                    pending;
  logic [3:0]              pending_bunch;
  logic [SAMPLE_WIDTH-1:0] pending_sample;

  logic                    candidate;
  logic [3:0]              candidate_bunch;
  logic [SAMPLE_WIDTH-1:0] candidate_sample;
  logic [5:0]              candidate_slot;
  logic [8:0]              candidate_address;
  logic                    write_collision;
  logic                    write_now;
  logic [6:0]              count_before;
  logic [6:0]              count_after;

  logic       link_read;
  logic       link_read_seen;
  logic       read_macro;
  logic [8:0] read_address;
  logic       read_collision;
  logic       read_now;
  logic       port_a_read;
  logic       read_issued;
  logic       read_issued_macro;
  logic       read_returned;
  logic       read_returned_macro;
  logic       read_answered;

  logic [1:0]              port_a_enable;
  logic                    port_a_write;
  logic [8:0]              port_a_address;
  logic [SAMPLE_WIDTH-1:0] port_a_sample;
  logic [31:0]             port_a_data;
  logic [1:0][31:0]        port_a_dout;
  logic [1:0][31:0]        link_data;
  logic [1:0][31:0]        port_b_dout;
  logic [1:0][8:0]         filter_address;
  logic [1:0][8:0]         filter_start_address;
  logic [1:0][8:0]         filter_continue_address;
  logic                    write_start_collision;
  logic                    write_continue_collision;
  logic                    read_start_collision;
  logic                    read_continue_collision;

  assign filter_address[0] = filter_address0;
  assign filter_address[1] = filter_address1;
  assign filter_start_address[0] = filter_start_address0;
  assign filter_start_address[1] = filter_start_address1;
  assign filter_continue_address[0] = filter_continue_address0;
  assign filter_continue_address[1] = filter_continue_address1;

  // The detector's write crosses the die, so it is registered here before
  // it selects a slot and count.
  always_ff @(posedge clk_hist or negedge rst_n) begin
    if (!rst_n) begin
      write_strobe <= 1'b0;
      write_bunch <= '0;
      write_sample <= '0;
    end else begin
      write_strobe <= history_write;
      write_bunch <= history_bunch;
      write_sample <= history_sample;
    end
  end

  // Write candidate, a held write first
  assign candidate = pending | write_strobe;
  assign candidate_bunch = pending ? pending_bunch : write_bunch;
  assign candidate_sample = pending ? pending_sample : write_sample;
  assign candidate_slot = write_slot[candidate_bunch];
  assign candidate_address = {candidate_bunch, candidate_slot[5:1]};

  // The write reaches the macro in the next cycle, so it is compared with
  // the filter's read of that cycle, which a starting or a running run makes.
  assign write_start_collision = filter_start_read & (filter_start_address[candidate_slot[0]] == candidate_address);
  assign write_continue_collision = ~mbist_hold & (filter_continue_address[candidate_slot[0]] == candidate_address);
  assign write_collision = filter_next_free ? write_start_collision : write_continue_collision;
  assign write_now = candidate & ~mbist_hold & ~write_collision;

  always_ff @(posedge clk_hist or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_bunch <= '0;
      pending_sample <= '0;
    end else if (mbist_hold) begin
      pending <= 1'b0;
    end else if (pending) begin
      if (write_now) begin
        pending <= write_strobe;
        pending_bunch <= write_bunch;
        pending_sample <= write_sample;
      end
    end else if (write_strobe & ~write_now) begin
      pending <= 1'b1;
      pending_bunch <= write_bunch;
      pending_sample <= write_sample;
    end
  end

  // Slots and valid counts
  always_ff @(posedge clk_hist or negedge rst_n) begin
    if (!rst_n) begin
      phase_loop_enable_seen <= 1'b0;
      bunch_enable_seen <= '0;
    end else begin
      phase_loop_enable_seen <= phase_loop_enable;
      bunch_enable_seen <= bunch_enable;
    end
  end

  for (genvar b = 0; b < 16; b++) begin : g_count
    assign clear_count[b] = bist_active | (phase_loop_enable & ~phase_loop_enable_seen) | (bunch_enable[b] & ~bunch_enable_seen[b]);
  end

  // A clear in the cycle of a write is applied first, so the new sample
  // counts as the first valid one.
  assign count_before = clear_count[candidate_bunch] ? '0 : valid_count[candidate_bunch];
  assign count_after = (count_before == DEPTH) ? DEPTH : count_before + 7'd1;

  always_ff @(posedge clk_hist or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
      valid_count <= '0;
    end else begin
      for (int b = 0; b < 16; b++) begin
        if (clear_count[b]) begin
          valid_count[b] <= '0;
        end
      end
      if (write_now) begin
        write_slot[candidate_bunch] <= candidate_slot + 6'd1;
        valid_count[candidate_bunch] <= count_after;
      end
    end
  end

  // Link reads in free port A cycles
  assign link_read = tbl_req & ~tbl_write & (tbl_target == TARGET);
  assign read_macro = tbl_addr[0];
  assign read_address = {tbl_addr[9:6], tbl_addr[5:1]};
  assign read_start_collision = filter_start_read & (filter_start_address[read_macro] == read_address);
  assign read_continue_collision = ~mbist_hold & (filter_continue_address[read_macro] == read_address);
  assign read_collision = filter_next_free ? read_start_collision : read_continue_collision;
  assign read_now = link_read & link_read_seen & ~port_a_read & ~read_issued & ~read_returned & ~read_answered & ~candidate & ~mbist_hold & ~read_collision;

  // The macro gate opens from link_read_seen rather than from the decoder's
  // request, which arrives too late for the early-clocked gate, so a read
  // goes ahead only once the request has been seen for a cycle. The decoder
  // drops tbl_req one cycle after read_returned, since it registers the
  // acknowledge, so read_answered holds off that cycle. A read that reaches
  // the macro as the BIST hold rises is dropped by the wrapper, so it is not
  // answered and waits for the run like a read that meets the hold.
  always_ff @(posedge clk_hist or negedge rst_n) begin
    if (!rst_n) begin
      link_read_seen <= 1'b0;
      read_issued <= 1'b0;
      read_issued_macro <= 1'b0;
      read_returned <= 1'b0;
      read_returned_macro <= 1'b0;
      read_answered <= 1'b0;
    end else begin
      link_read_seen <= link_read;
      read_issued <= port_a_read & ~mbist_hold;
      read_issued_macro <= read_macro;
      read_returned <= read_issued;
      read_returned_macro <= read_issued_macro;
      read_answered <= read_returned;
    end
  end

  // Port A read data, registered straight from the macro pins
  always_ff @(posedge clk_hist or negedge rst_n) begin
    if (!rst_n) begin
      link_data <= '0;
    end else begin
      link_data <= port_a_dout;
    end
  end

  assign history_tbl_ack = read_returned;
  assign history_tbl_rdata = read_returned ? {32'd0, link_data[read_returned_macro]} : '0;

  // Port A and the filter request, registered at the macros. The access
  // decided in one cycle is made on the edge that ends the next, and the
  // filter's run starts after that edge.
  always_ff @(posedge clk_hist or negedge rst_n) begin
    if (!rst_n) begin
      port_a_enable <= '0;
      port_a_write <= 1'b0;
      port_a_read <= 1'b0;
      port_a_address <= '0;
      port_a_sample <= '0;
      filter_bunch <= '0;
      filter_slot <= '0;
      filter_count <= '0;
    end else begin
      port_a_enable[0] <= write_now ? ~candidate_slot[0] : read_now & ~read_macro;
      port_a_enable[1] <= write_now ? candidate_slot[0] : read_now & read_macro;
      port_a_write <= write_now;
      port_a_read <= read_now;
      port_a_address <= write_now ? candidate_address : read_address;
      port_a_sample <= candidate_sample;
      filter_bunch <= candidate_bunch;
      filter_slot <= candidate_slot;
      filter_count <= count_after;
    end
  end

  assign port_a_data = {{(32-SAMPLE_WIDTH){port_a_sample[SAMPLE_WIDTH-1]}}, port_a_sample};
  assign filter_request = port_a_write;

  // The filter's wake: a copy of port_a_write on the free-running clock, for
  // the filter gate's enable alone, so that the hold delay that the filter's
  // registers ask of filter_request stays off the gate's path. It equals
  // port_a_write in every cycle: in a cycle with clk_hist stopped,
  // history_clock_enable was low, so port_a_write was 0 and stays 0, and
  // write_now, which needs pending or write_strobe, was 0 as well.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_wake <= 1'b0;
    end else begin
      filter_wake <= write_now;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      filter_wake_copy: assert (filter_wake == port_a_write);
    end
  end

  // Clock request. A detector write and its registered copy, a held write,
  // port A's stage, a link read, BIST and the cycle after a register access,
  // in which the enables seen here may change.
  assign history_clock_enable = history_write | write_strobe | pending | port_a_write | link_read | link_read_seen | port_a_read | read_issued | read_returned | bist_active | reg_access_seen;

  // Macro clock request. Every access of either port. Port A is used only in
  // the cycle of its registered access. The BIST run, which also clocks the
  // wrappers' BIST registers, opens the gate from the top.
  assign memory_clock_enable = port_a_write | port_a_read | filter_read;

  // Macros
  for (genvar m = 0; m < 2; m++) begin : g_macro
    bpc_sram_history u_sram (
      .clk(clk_memory),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .a_men(port_a_enable[m]),
      .a_wen(port_a_write),
      .a_addr(port_a_address),
      .a_wdata(port_a_data),
      .a_dout(port_a_dout[m]),
      .b_men(filter_read),
      .b_wen(1'b0),
      .b_addr(filter_address[m]),
      .b_wdata(32'd0),
      .b_dout(port_b_dout[m]),
      .mbist_hold(mbist_hold),
      .mbist_enable(mbist_enable),
      .mbist_men(mbist_men),
      .mbist_wen(mbist_wen),
      .mbist_ren(mbist_ren),
      .mbist_addr(mbist_addr),
      .mbist_data(mbist_data),
      .mbist_port_b(mbist_port_b),
      .mbist_check(mbist_check),
      .mbist_expect(mbist_expect),
      .mbist_fail(mbist_fail[m])
    );
  end

  assign filter_data0 = port_b_dout[0];
  assign filter_data1 = port_b_dout[1];

endmodule
