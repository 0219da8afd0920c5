// The ramp engine steps its breakpoint table on prescaler ticks. On a start we read
// entry 0 into the output, and after that every entry is read exactly two cycles
// before the tick that consumes it, so the single table port stays free for link
// accesses in all other cycles. Tables 0 to 4 add a signed increment per tick,
// while the loop schedule (table 5) loads the fields of each entry in turn.

module bpc_ramp_engine #(
  parameter int INDEX = 0
) (
  input  logic        clk_table,
  input  logic        clk_ramp,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ramp_start,
  input  logic        ramp_stop,
  input  logic [15:0] ramp_prescale,

  input  logic        tbl_req,
  input  logic        tbl_write,
  input  logic [3:0]  tbl_target,
  input  logic [9:0]  tbl_addr,
  input  logic [63:0] tbl_wdata,
  output logic        tbl_ack,
  output logic [63:0] tbl_rdata,

  input  logic        mbist_hold,
  input  logic        mbist_enable,
  input  logic        mbist_men,
  input  logic        mbist_wen,
  input  logic        mbist_ren,
  input  logic [8:0]  mbist_addr,
  input  logic        mbist_data,
  input  logic        mbist_port_b,
  input  logic        mbist_check,
  input  logic        mbist_expect,
  output logic        mbist_fail,

  output logic [47:0] value,
  output logic        running,
  output logic        ramp_clock_request
);

  localparam bit SCHEDULE = (INDEX == 5);
  localparam logic [3:0] TARGET = 4'(INDEX);

  logic        starting;
  logic [1:0]  first_read;
  logic [15:0] count;
  logic        fetch;
  logic [8:0]  entry_address;
  logic [15:0] remaining;
  logic        segment_done;
  logic [63:0] entry;

  logic        link_request;
  logic        link_wanted;
  logic        link_issued;
  logic        link_answered;
  logic        link_go;

  logic        engine_read;
  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [63:0] memory_dout;

  logic        event_pulse;
  logic        tick;
  logic        advance;
  logic        apply_first;
  logic [15:0] duration;
  logic        table_end;
  logic        value_load;
  logic        value_clk;

  // table port, engine first
  assign engine_read    = starting | (fetch & running & ~ramp_start);
  assign link_go        = link_wanted & ~engine_read & ~mbist_hold;
  assign memory_enable  = (engine_read | link_wanted) & ~mbist_hold;
  assign memory_write   = link_go & tbl_write;
  assign memory_address = engine_read ? entry_address[7:0] : tbl_addr[7:0];

  bpc_sram_ramp table_memory (
    .clk          (clk_table),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .men          (memory_enable),
    .wen          (memory_write),
    .addr         (memory_address),
    .wdata        (tbl_wdata),
    .dout         (memory_dout),
    .mbist_hold   (mbist_hold),
    .mbist_enable (mbist_enable),
    .mbist_men    (mbist_men),
    .mbist_wen    (mbist_wen),
    .mbist_ren    (mbist_ren),
    .mbist_addr   (mbist_addr),
    .mbist_data   (mbist_data),
    .mbist_port_b (mbist_port_b),
    .mbist_check  (mbist_check),
    .mbist_expect (mbist_expect),
    .mbist_fail   (mbist_fail)
  );

  // read data straight from the macro pins
  always_ff @(posedge clk_ramp or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
    end else begin
      entry <= memory_dout;
    end
  end

  // tick and entry decode
  assign event_pulse  = ramp_start | ramp_stop;
  assign tick         = running & ~event_pulse & (count == 16'd0);
  assign advance      = tick & segment_done;
  assign apply_first  = running & ~event_pulse & first_read[1];
  assign duration     = entry[63:48];
  assign table_end    = entry_address[8] | (duration == 16'd0);

  // start and stop
  always_ff @(posedge clk_ramp or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (ramp_start) begin
      running <= 1'b1;
    end else if (ramp_stop) begin
      running <= 1'b0;
    end else if (advance & table_end) begin
      running <= 1'b0;
    end else if (SCHEDULE & apply_first & (duration == 16'd0)) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk_ramp or negedge rst_n) begin
    if (!rst_n) begin
      starting   <= 1'b0;
      first_read <= '0;
    end else begin
      starting   <= ramp_start;
      first_read <= event_pulse ? 2'b00 : {first_read[0], starting};
    end
  end

  // prescaler, running from the start pulse
  always_ff @(posedge clk_ramp or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (ramp_start | tick) begin
      count <= ramp_prescale;
    end else if (running) begin
      count <= count - 16'd1;
    end
  end

  // Decide one cycle ahead so that the port select comes from a register. A
  // count of 3 now is a count of 2 next cycle, two cycles before the tick. The
  // schedule engine can get here while entry 0 is still in flight, so
  // segment_done stays set until entry 0 is applied, and a read that turns out
  // to be early is repeated before its real tick.
  always_ff @(posedge clk_ramp or negedge rst_n) begin
    if (!rst_n) begin
      fetch <= 1'b0;
    end else begin
      fetch <= running & ~event_pulse & (count == 16'd3) & segment_done;
    end
  end

  // entry pointer, bit 8 marks the end of the table
  always_ff @(posedge clk_ramp or negedge rst_n) begin
    if (!rst_n) begin
      entry_address <= '0;
    end else if (ramp_start) begin
      entry_address <= '0;
    end else if (starting) begin
      entry_address <= 9'd1;
    end else if (advance) begin
      entry_address <= entry_address + 9'd1;
    end
  end

  // ticks left in the current segment
  always_ff @(posedge clk_ramp or negedge rst_n) begin
    if (!rst_n) begin
      remaining    <= '0;
      segment_done <= 1'b1;
    end else if (ramp_start) begin
      remaining    <= '0;
      segment_done <= 1'b1;
    end else if (advance | (SCHEDULE & apply_first)) begin
      remaining    <= duration - 16'd1;
      segment_done <= (duration == 16'd1);
    end else if (tick) begin
      remaining    <= remaining - 16'd1;
      segment_done <= (remaining == 16'd1);
    end
  end

  // output value, on its own clock gate
  bpc_clock_gate value_gate (
    .clk         (clk_ramp),
    .enable      (value_load),
    .test_enable (scan_en),
    .gated_clk   (value_clk)
  );

  if (SCHEDULE) begin : schedule

    assign value_load = apply_first | (advance & ~entry_address[8]);

    always_ff @(posedge value_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= entry[47:0];
      end
    end

  end else begin : frequency

    logic [47:0] increment;
    logic [47:0] stepped;
    logic        increment_clk;

    assign value_load = apply_first | (tick & ~(segment_done & table_end));

    bpc_clock_gate increment_gate (
      .clk         (clk_ramp),
      .enable      (advance),
      .test_enable (scan_en),
      .gated_clk   (increment_clk)
    );

    always_ff @(posedge increment_clk or negedge rst_n) begin
      if (!rst_n) begin
        increment <= '0;
      end else begin
        increment <= entry[47:0];
      end
    end

    // Within a segment the next value is summed ahead of its tick, which is
    // safe because ticks are at least four cycles apart. Only the first tick
    // of a segment adds the increment that has just been read.
    always_ff @(posedge clk_ramp or negedge rst_n) begin
      if (!rst_n) begin
        stepped <= '0;
      end else begin
        stepped <= value + increment;
      end
    end

    always_ff @(posedge value_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (apply_first) begin
        value <= entry[47:0];
      end else if (segment_done) begin
        value <= value + entry[47:0];
      end else begin
        value <= stepped;
      end
    end

  end

  // link access in free cycles
  assign link_request = tbl_req & (tbl_target == TARGET);

  // The decoder registers tbl_ack before it drops tbl_req, so the request is
  // still high in the cycle after the acknowledge, and link_answered keeps
  // that cycle from starting the access again.
  always_ff @(posedge clk_ramp or negedge rst_n) begin
    if (!rst_n) begin
      link_wanted   <= 1'b0;
      link_issued   <= 1'b0;
      tbl_ack       <= 1'b0;
      link_answered <= 1'b0;
    end else begin
      link_wanted   <= (link_wanted & ~link_go) | (link_request & ~link_wanted & ~link_issued & ~tbl_ack & ~link_answered);
      link_issued   <= link_go;
      tbl_ack       <= link_issued;
      link_answered <= tbl_ack;
    end
  end

  assign tbl_rdata = entry & {64{tbl_ack}};

  // Clock request. The top holds every engine during BIST by keeping the
  // shared root gate shut while mbist_hold is high.
  assign ramp_clock_request = running | ramp_start | link_request | link_wanted | link_issued | tbl_ack;

endmodule
