// Request decoder for the link. Words arrive from the receive FIFO through one
// input register, and each header is checked for its opcode, target and event
// code and the start address against the end of the register space or table.
// A malformed request is dropped up to its last-flagged word and counted. Good
// requests drive the register bus, the table bus and the event strobes, and
// hand a response header, plus any read data, to the encoder in request order.
// Table answers come from eleven sources across the die and are registered
// here before the sequencer or the encoder sees them.
module bpc_packet_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rx_empty,
  input  logic [16:0] rx_word,
  output logic        rx_pop,
  output logic        response_valid,
  output logic [63:0] response_data,
  output logic [2:0]  response_words,
  output logic        response_last,
  output logic        response_soon,
  input  logic        response_ready,
  output logic        reg_write,
  output logic        reg_read,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  output logic        tbl_req,
  output logic        ramp_tbl_req,
  output logic        tbl_write,
  output logic [3:0]  tbl_target,
  output logic [9:0]  tbl_addr,
  output logic [63:0] tbl_wdata,
  input  logic        tbl_ack,
  input  logic [63:0] tbl_rdata,
  output logic [5:0]  ramp_start,
  output logic [5:0]  ramp_stop,
  output logic        ramp_event,
  output logic        commit,
  input  logic        commit_pending,
  input  logic        bist_active,
  input  logic [3:0]  dds_run,
  output logic        malformed
);

  localparam logic [3:0] OP_REG_WRITE   = 4'h1;
  localparam logic [3:0] OP_REG_READ    = 4'h2;
  localparam logic [3:0] OP_TABLE_WRITE = 4'h3;
  localparam logic [3:0] OP_TABLE_READ  = 4'h4;
  localparam logic [3:0] OP_EVENT       = 4'h5;

  localparam logic [3:0] STATUS_OK    = 4'd0;
  localparam logic [3:0] STATUS_BUSY  = 4'd1;
  localparam logic [3:0] STATUS_SHORT = 4'd2;
  localparam logic [3:0] STATUS_LONG  = 4'd3;

  localparam logic [3:0] STATE_HEADER        = 4'd0;
  localparam logic [3:0] STATE_ADDRESS       = 4'd1;
  localparam logic [3:0] STATE_REG_DATA      = 4'd2;
  localparam logic [3:0] STATE_TABLE_DATA    = 4'd3;
  localparam logic [3:0] STATE_TABLE_WRITE   = 4'd4;
  localparam logic [3:0] STATE_REG_READ      = 4'd5;
  localparam logic [3:0] STATE_REG_WAIT      = 4'd6;
  localparam logic [3:0] STATE_REG_CAPTURE   = 4'd7;
  localparam logic [3:0] STATE_TABLE_READ    = 4'd8;
  localparam logic [3:0] STATE_RESPOND       = 4'd9;
  localparam logic [3:0] STATE_SKIP          = 4'd10;

  logic [3:0]  state;
  logic        sequence_clk;
  logic        input_clk;
  logic        header_clk;
  logic        data_clk;
  logic        header_take;
  logic        data_take;

  logic        word_valid;
  logic        word_last;
  logic [15:0] word_data;
  logic        word_take;

  logic [3:0]  opcode;
  logic [3:0]  target;
  logic [7:0]  count;
  logic        refuse;
  logic [9:0]  address;
  logic [7:0]  remaining;
  logic [1:0]  word_index;
  logic [63:0] entry_data;
  logic        entry_last;
  logic [3:0]  status;
  logic        skip_after;

  logic [3:0]  head_opcode;
  logic [3:0]  head_target;
  logic        head_table_op;
  logic        head_target_table;
  logic        head_malformed;
  logic        head_refuse;

  logic        table_op;
  logic        ramp_table;
  logic [16:0] address_end;
  logic        out_of_range;
  logic        coefficient_overlap;
  logic        address_refuse;
  logic [1:0]  entry_words_minus_one;
  logic [63:0] entry_next;
  logic        read_op;

  logic        tbl_ack_returned;
  logic [63:0] tbl_rdata_returned;

  // input register
  assign word_take = word_valid & ((state == STATE_HEADER)
                                 | (state == STATE_ADDRESS)
                                 | (state == STATE_REG_DATA)
                                 | (state == STATE_TABLE_DATA)
                                 | (state == STATE_SKIP));
  assign rx_pop = ~rx_empty & (~word_valid | word_take);

  // clocked while a word waits in the FIFO or here
  bpc_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (~rx_empty | word_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_last <= 1'b0;
      word_data <= '0;
    end else if (rx_pop) begin
      word_valid <= 1'b1;
      word_last <= rx_word[16];
      word_data <= rx_word[15:0];
    end else if (word_take) begin
      word_valid <= 1'b0;
    end
  end

  // header checks
  assign head_opcode = word_data[15:12];
  assign head_target = word_data[11:8];
  assign head_table_op = (head_opcode == OP_TABLE_WRITE) | (head_opcode == OP_TABLE_READ);
  assign head_target_table = (head_target <= 4'd6) | (head_target[3:2] == 2'b10);

  always_comb begin
    case (head_opcode)
      OP_REG_WRITE:   head_malformed = 1'b0;
      OP_REG_READ:    head_malformed = 1'b0;
      OP_TABLE_WRITE: head_malformed = ~head_target_table | (head_target == 4'd6);
      OP_TABLE_READ:  head_malformed = ~head_target_table;
      OP_EVENT:       head_malformed = head_target > 4'd2;
      default:        head_malformed = 1'b1;
    endcase
  end

  // Table requests are refused while BIST runs, and a sine table is refused
  // while its channel runs, both sampled with the header.
  assign head_refuse = head_table_op & (bist_active | (head_target[3] & dds_run[head_target[1:0]]));

  // start address checks
  assign table_op = (opcode == OP_TABLE_WRITE) | (opcode == OP_TABLE_READ);
  assign read_op = (opcode == OP_REG_READ) | (opcode == OP_TABLE_READ);
  assign address_end = {1'b0, word_data} + {9'd0, count};

  always_comb begin
    if (~table_op | (target <= 4'd5)) begin
      out_of_range = |address_end[16:8];
    end else if (target == 4'd6) begin
      out_of_range = |address_end[16:10];
    end else begin
      out_of_range = |address_end[16:9];
    end
  end

  // coefficient range 0x40 to 0x7F, given an in-range start below 0x100
  assign coefficient_overlap = ~word_data[7] & (address_end[7] | address_end[6]);
  assign address_refuse = refuse | ((opcode == OP_REG_WRITE) & commit_pending & coefficient_overlap);

  assign ramp_table = target <= 4'd5;

  // table entry assembly, most significant word first
  always_comb begin
    if (~table_op | (target <= 4'd5)) begin
      entry_words_minus_one = 2'd3;
    end else if (target == 4'd6) begin
      entry_words_minus_one = 2'd1;
    end else begin
      entry_words_minus_one = 2'd0;
    end
  end

  assign entry_next = (word_index == 2'd0) ? {48'd0, word_data} : {entry_data[47:0], word_data};

  assign reg_addr = address[7:0];
  assign reg_wdata = entry_data[31:0];
  assign tbl_write = opcode == OP_TABLE_WRITE;
  assign tbl_target = target;
  assign tbl_addr = address;
  assign tbl_wdata = entry_data;

  // Response items go straight into the encoder. A read is issued only while
  // the encoder is idle, so its data always finds the encoder ready.
  always_comb begin
    if (state == STATE_RESPOND) begin
      response_valid = 1'b1;
      response_data = {48'd0, opcode, status, count};
      response_words = 3'd1;
      response_last = ~(read_op & (status == STATUS_OK));
    end else if (state == STATE_REG_CAPTURE) begin
      response_valid = 1'b1;
      response_data = {32'd0, reg_rdata};
      response_words = 3'd2;
      response_last = remaining == 8'd0;
    end else begin
      response_valid = (state == STATE_TABLE_READ) & tbl_ack_returned;
      response_data = tbl_rdata_returned;
      response_words = {1'b0, entry_words_minus_one} + 3'd1;
      response_last = remaining == 8'd0;
    end
  end

  // Encoder clock request, from the state alone
  assign response_soon = (state == STATE_RESPOND) | (state == STATE_REG_CAPTURE) | (state == STATE_TABLE_READ);

  // The sequencer is clocked while a word waits, while a packet is open and
  // for the cycle that clears a malformed-header pulse. A header state with
  // no word changes nothing.
  bpc_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (word_valid | (state != STATE_HEADER) | malformed),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  // header fields, clocked only as a header is taken
  assign header_take = word_valid & (state == STATE_HEADER);

  bpc_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_take),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      opcode <= '0;
      target <= '0;
      count <= '0;
      refuse <= 1'b0;
    end else begin
      opcode <= head_opcode;
      target <= head_target;
      count <= word_data[7:0];
      refuse <= head_refuse;
    end
  end

  // entry data, clocked only as a data word is taken
  assign data_take = word_valid & ((state == STATE_REG_DATA) | (state == STATE_TABLE_DATA));

  bpc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_take),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_data <= '0;
    end else begin
      entry_data <= entry_next;
    end
  end

  // Table answers. The sources hold tbl_ack for one cycle and keep their read
  // words at zero otherwise, so both registers simply follow the bus. Every
  // source guards its access for the extra cycle in which tbl_req stays high.
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_ack_returned <= 1'b0;
      tbl_rdata_returned <= '0;
    end else begin
      tbl_ack_returned <= tbl_ack;
      tbl_rdata_returned <= tbl_rdata;
    end
  end

  // request sequencing
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_HEADER;
      address <= '0;
      remaining <= '0;
      word_index <= '0;
      entry_last <= 1'b0;
      status <= STATUS_OK;
      skip_after <= 1'b0;
      reg_write <= 1'b0;
      reg_read <= 1'b0;
      tbl_req <= 1'b0;
      ramp_tbl_req <= 1'b0;
      ramp_start <= '0;
      ramp_stop <= '0;
      ramp_event <= 1'b0;
      commit <= 1'b0;
      malformed <= 1'b0;
    end else begin
      reg_write <= 1'b0;
      reg_read <= 1'b0;
      ramp_start <= '0;
      ramp_stop <= '0;
      ramp_event <= 1'b0;
      commit <= 1'b0;
      malformed <= 1'b0;

      if (reg_write) begin
        address <= address + 10'd1;
      end

      case (state)
        STATE_HEADER: begin
          if (word_valid) begin
            skip_after <= ~word_last;
            if (head_malformed) begin
              malformed <= 1'b1;
              state <= word_last ? STATE_HEADER : STATE_SKIP;
            end else if (head_opcode == OP_EVENT) begin
              ramp_start <= (head_target == 4'd0) ? word_data[5:0] : 6'd0;
              ramp_stop <= (head_target == 4'd1) ? word_data[5:0] : 6'd0;
              ramp_event <= head_target == 4'd0;
              commit <= head_target == 4'd2;
              status <= word_last ? STATUS_OK : STATUS_LONG;
              state <= STATE_RESPOND;
            end else if (word_last) begin
              status <= head_refuse ? STATUS_BUSY : STATUS_SHORT;
              state <= STATE_RESPOND;
            end else begin
              state <= STATE_ADDRESS;
            end
          end
        end

        STATE_ADDRESS: begin
          if (word_valid) begin
            address <= word_data[9:0];
            remaining <= count;
            word_index <= '0;
            skip_after <= ~word_last;
            if (out_of_range) begin
              malformed <= 1'b1;
              state <= word_last ? STATE_HEADER : STATE_SKIP;
            end else if (address_refuse) begin
              status <= STATUS_BUSY;
              state <= STATE_RESPOND;
            end else if (read_op) begin
              status <= word_last ? STATUS_OK : STATUS_LONG;
              state <= STATE_RESPOND;
            end else if (word_last) begin
              status <= STATUS_SHORT;
              state <= STATE_RESPOND;
            end else begin
              state <= table_op ? STATE_TABLE_DATA : STATE_REG_DATA;
            end
          end
        end

        STATE_REG_DATA: begin
          if (word_valid) begin
            word_index <= {1'b0, ~word_index[0]};
            skip_after <= 1'b0;
            if (word_index[0]) begin
              reg_write <= 1'b1;
              remaining <= remaining - 8'd1;
            end
            if (word_index[0] & (remaining == 8'd0)) begin
              status <= word_last ? STATUS_OK : STATUS_LONG;
              skip_after <= ~word_last;
              state <= STATE_RESPOND;
            end else if (word_last) begin
              status <= STATUS_SHORT;
              state <= STATE_RESPOND;
            end
          end
        end

        STATE_TABLE_DATA: begin
          if (word_valid) begin
            word_index <= word_index + 2'd1;
            if (word_index == entry_words_minus_one) begin
              word_index <= '0;
              entry_last <= word_last;
              tbl_req <= 1'b1;
              ramp_tbl_req <= ramp_table;
              state <= STATE_TABLE_WRITE;
            end else if (word_last) begin
              status <= STATUS_SHORT;
              skip_after <= 1'b0;
              state <= STATE_RESPOND;
            end
          end
        end

        STATE_TABLE_WRITE: begin
          if (tbl_ack_returned) begin
            tbl_req <= 1'b0;
            ramp_tbl_req <= 1'b0;
            address <= address + 10'd1;
            remaining <= remaining - 8'd1;
            skip_after <= 1'b0;
            if (remaining == 8'd0) begin
              status <= entry_last ? STATUS_OK : STATUS_LONG;
              skip_after <= ~entry_last;
              state <= STATE_RESPOND;
            end else if (entry_last) begin
              status <= STATUS_SHORT;
              state <= STATE_RESPOND;
            end else begin
              state <= STATE_TABLE_DATA;
            end
          end
        end

        STATE_REG_READ: begin
          if (response_ready) begin
            reg_read <= 1'b1;
            state <= STATE_REG_WAIT;
          end
        end

        STATE_REG_WAIT: begin
          state <= STATE_REG_CAPTURE;
        end

        STATE_REG_CAPTURE: begin
          address <= address + 10'd1;
          remaining <= remaining - 8'd1;
          state <= (remaining == 8'd0) ? STATE_HEADER : STATE_REG_READ;
        end

        STATE_TABLE_READ: begin
          if (~tbl_req & response_ready) begin
            tbl_req <= 1'b1;
            ramp_tbl_req <= ramp_table;
          end
          if (tbl_ack_returned) begin
            tbl_req <= 1'b0;
            ramp_tbl_req <= 1'b0;
            address <= address + 10'd1;
            remaining <= remaining - 8'd1;
            if (remaining == 8'd0) begin
              state <= STATE_HEADER;
            end
          end
        end

        STATE_RESPOND: begin
          if (response_ready) begin
            if (read_op & (status == STATUS_OK)) begin
              state <= (opcode == OP_REG_READ) ? STATE_REG_READ : STATE_TABLE_READ;
            end else begin
              state <= skip_after ? STATE_SKIP : STATE_HEADER;
            end
          end
        end

        STATE_SKIP: begin
          if (word_valid & word_last) begin
            state <= STATE_HEADER;
          end
        end

        default: begin
          state <= STATE_HEADER;
        end
      endcase
    end
  end

endmodule
