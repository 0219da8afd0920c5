// Configuration link. The link_clk side moves words between the pins and two
// asynchronous FIFOs, and the clk side holds the decoder and the encoder.
// Either reset clears both FIFOs, the decoder and the encoder, while the packet
// state of each channel sits in link_clk flops that only link_rst_n clears. So
// after a core reset the rest of a packet the host was sending is dropped, and
// a half-sent response is closed with the abort word. Each side sees the
// other side's reset only on its own clock edges, so the pins and the core
// never see a handshake or a strobe cut inside a cycle.
module bpc_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] link_rx_data,
  input  logic        link_rx_last,
  input  logic        link_rx_valid,
  output logic        link_rx_ready,
  output logic [15:0] link_tx_data,
  output logic        link_tx_last,
  output logic        link_tx_valid,
  input  logic        link_tx_ready,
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
  output logic        link_discard
);

  localparam logic [1:0] FRAME_WAIT   = 2'd0;
  localparam logic [1:0] FRAME_CLOSE  = 2'd1;
  localparam logic [1:0] FRAME_NORMAL = 2'd2;

  localparam logic [15:0] ABORT_WORD = 16'hFF00;

  logic        link_reset_n;
  logic        link_side_rst_n;
  logic        core_side_rst_n;

  logic        core_running_capture;
  logic        core_running_first;
  logic        core_running_link;

  logic        link_running_capture;
  logic        link_running_first;
  logic        link_running_core;
  logic        link_side_cleared;

  logic        decoder_reg_write;
  logic        decoder_reg_read;
  logic        decoder_tbl_req;
  logic        decoder_ramp_tbl_req;
  logic        decoder_tbl_write;
  logic [5:0]  decoder_ramp_start;
  logic [5:0]  decoder_ramp_stop;
  logic        decoder_ramp_event;
  logic        decoder_commit;
  logic        discard_pulse;

  logic        core_live;
  logic        core_up;
  logic        core_side_cleared;
  logic        core_ready;

  logic [1:0]  rx_frame;
  logic        rx_frame_clk;
  logic        rx_open;
  logic        rx_transfer;
  logic        rx_push;
  logic        rx_full;
  logic        rx_empty;
  logic        rx_pop;
  logic [16:0] rx_word;

  logic [1:0]  tx_frame;
  logic        tx_frame_clk;
  logic        tx_open;
  logic        tx_transfer;
  logic        tx_load;
  logic        tx_valid;
  logic [16:0] tx_out;
  logic        tx_pop;
  logic        tx_empty;
  logic        tx_push;
  logic        tx_full;
  logic [16:0] tx_word;
  logic [16:0] tx_head;

  logic        discard_toggle;
  logic        discard_sync;
  logic        discard_seen;
  logic        malformed;

  logic        response_valid;
  logic [63:0] response_data;
  logic [2:0]  response_words;
  logic        response_last;
  logic        response_soon;
  logic        response_ready;

  // link reset
  bpc_reset_sync u_link_reset (
    .clk          (link_clk),
    .test_mode    (test_mode),
    .reset_n      (link_rst_n),
    .sync_reset_n (link_reset_n)
  );

  // Core reset into the link side. The capture flop keeps a short rst_n pulse
  // until the next link_clk edge, and the two stages behind it change only on
  // link_clk edges, so the link side enters reset just after the second (or
  // third) link_clk edge after rst_n falls. The stages are cleared by the link
  // reset, so core_running_link carries both resets.
  always_ff @(posedge link_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_running_capture <= 1'b0;
    end else begin
      core_running_capture <= 1'b1;
    end
  end

  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      core_running_first <= 1'b0;
      core_running_link <= 1'b0;
    end else begin
      core_running_first <= core_running_capture;
      core_running_link <= core_running_first;
    end
  end

  // test mode: the reset pins act on the flops directly
  assign link_side_rst_n = test_mode ? (link_reset_n & rst_n) : core_running_link;

  // Link side reset into the core side, the same way on clk. A link reset
  // clears the decoder just after the second (or third) clk edge after it.
  //
  // After a core reset the core side also waits until it has seen the link
  // side in reset (link_side_cleared). A short rst_n would otherwise let the
  // decoder run again before the link side drops its FIFO pointers, and it
  // would then pop stale words. The stages are set by rst_n, so only a link
  // side reset seen after rst_n rises sets the flag.
  //
  // While one side is in reset the other runs on for two or three of its own
  // edges and sees the reset side's FIFO pointer jump to zero, which can make
  // the FIFO look non-empty. Count the running side's edges from f, the first
  // one after the pointer clears. The pointer passes two stages, so a stale
  // word is popped at f+2 at the earliest. The capture flop clears within
  // 8.3 ns of the pointer (the crossing bound), so the side's reset asserts
  // just after f+2, or after f+3 if the first stage resolves late. In the
  // core, a strobe built from a stale word leaves the decoder at f+3, and the
  // gate below holds it. On the link side the 8.3 ns leave 11.7 ns of the
  // link_clk period, so the reset asserts after f+2 at the latest, and a
  // stale word loaded into the transmit register at f+2 is cleared long
  // before the host samples at f+3. Words popped before that are the words
  // written, because the FIFO words have no reset.
  always_ff @(posedge clk or negedge link_side_rst_n) begin
    if (!link_side_rst_n) begin
      link_running_capture <= 1'b0;
    end else begin
      link_running_capture <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_running_first <= 1'b1;
      link_running_core <= 1'b1;
      link_side_cleared <= 1'b0;
    end else begin
      link_running_first <= link_running_capture;
      link_running_core <= link_running_first;
      link_side_cleared <= link_side_cleared | ~link_running_core;
    end
  end

  assign core_side_rst_n = test_mode ? (rst_n & link_reset_n) : (link_side_cleared & link_running_core);

  // core side out of reset, seen on link_clk
  always_ff @(posedge clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      core_live <= 1'b0;
    end else begin
      core_live <= 1'b1;
    end
  end

  // The link side opens its channels only once it has seen the core side in
  // reset since the last link reset (core_side_cleared), because a link reset
  // reaches the core side only on clk edges, which may come late or not at all
  // while the core clock is stopped. The synchronizer is set by the link reset
  // and keeps running through a core reset, so a low core_up is always fresh.
  bpc_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_up_sync (
    .clk   (link_clk),
    .rst_n (link_reset_n),
    .d     (core_live),
    .q     (core_up)
  );

  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      core_side_cleared <= 1'b0;
    end else begin
      core_side_cleared <= core_side_cleared | ~core_up;
    end
  end

  // test mode resets both sides at once
  assign core_ready = core_up & (core_side_cleared | test_mode);

  // receive framing
  assign link_rx_ready = core_ready & ((rx_frame == FRAME_CLOSE) | ((rx_frame == FRAME_NORMAL) & ~rx_full));
  assign rx_transfer = link_rx_valid & link_rx_ready;
  assign rx_push = rx_transfer & (rx_frame == FRAME_NORMAL);

  // framing clocked while a word is offered or the frame is not normal
  bpc_clock_gate u_rx_frame_gate (
    .clk         (link_clk),
    .enable      (link_rx_valid | (rx_frame != FRAME_NORMAL)),
    .test_enable (scan_en),
    .gated_clk   (rx_frame_clk)
  );

  always_ff @(posedge rx_frame_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      rx_open <= 1'b0;
    end else if (rx_transfer) begin
      rx_open <= ~link_rx_last;
    end
  end

  // A core reset in mid-packet leaves rx_open set, so the rest of that packet
  // is dropped and the event is passed to the core as a toggle.
  always_ff @(posedge rx_frame_clk or negedge link_side_rst_n) begin
    if (!link_side_rst_n) begin
      rx_frame <= FRAME_WAIT;
      discard_toggle <= 1'b0;
    end else if (rx_frame == FRAME_WAIT) begin
      if (core_ready) begin
        rx_frame <= rx_open ? FRAME_CLOSE : FRAME_NORMAL;
        discard_toggle <= discard_toggle ^ rx_open;
      end
    end else if (rx_frame == FRAME_CLOSE) begin
      if (rx_transfer & link_rx_last) begin
        rx_frame <= FRAME_NORMAL;
      end
    end
  end

  bpc_async_fifo #(
    .WIDTH (17)
  ) u_rx_fifo (
    .wr_clk      (link_clk),
    .wr_rst_n    (link_side_rst_n),
    .test_enable (scan_en),
    .wr_push     (rx_push),
    .wr_data     ({link_rx_last, link_rx_data}),
    .wr_full     (rx_full),
    .rd_clk      (clk),
    .rd_rst_n    (core_side_rst_n),
    .rd_pop      (rx_pop),
    .rd_data     (rx_word),
    .rd_empty    (rx_empty)
  );

  // transmit framing, with the pins driven from link_clk registers
  assign link_tx_valid = tx_valid;
  assign link_tx_data = tx_out[15:0];
  assign link_tx_last = tx_out[16];
  assign tx_transfer = tx_valid & link_tx_ready;
  assign tx_load = ~tx_valid | tx_transfer;
  assign tx_pop = tx_load & ~tx_empty & (tx_frame == FRAME_NORMAL);

  // framing clocked while a word waits or is offered, or the frame is not normal
  bpc_clock_gate u_tx_frame_gate (
    .clk         (link_clk),
    .enable      (~tx_empty | tx_valid | (tx_frame != FRAME_NORMAL)),
    .test_enable (scan_en),
    .gated_clk   (tx_frame_clk)
  );

  always_ff @(posedge tx_frame_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      tx_open <= 1'b0;
    end else if (tx_transfer) begin
      tx_open <= ~tx_out[16];
    end
  end

  // A core reset in mid-response leaves tx_open set, so the abort word goes
  // out first and the host sees that response end.
  always_ff @(posedge tx_frame_clk or negedge link_side_rst_n) begin
    if (!link_side_rst_n) begin
      tx_frame <= FRAME_WAIT;
      tx_valid <= 1'b0;
      tx_out <= '0;
    end else if (tx_frame == FRAME_WAIT) begin
      if (core_ready) begin
        tx_frame <= tx_open ? FRAME_CLOSE : FRAME_NORMAL;
      end
    end else if (tx_frame == FRAME_CLOSE) begin
      tx_frame <= FRAME_NORMAL;
      tx_valid <= 1'b1;
      tx_out <= {1'b1, ABORT_WORD};
    end else if (tx_pop) begin
      tx_valid <= 1'b1;
      tx_out <= tx_head;
    end else if (tx_transfer) begin
      tx_valid <= 1'b0;
    end
  end

  bpc_async_fifo #(
    .WIDTH (17)
  ) u_tx_fifo (
    .wr_clk      (clk),
    .wr_rst_n    (core_side_rst_n),
    .test_enable (scan_en),
    .wr_push     (tx_push),
    .wr_data     (tx_word),
    .wr_full     (tx_full),
    .rd_clk      (link_clk),
    .rd_rst_n    (link_side_rst_n),
    .rd_pop      (tx_pop),
    .rd_data     (tx_head),
    .rd_empty    (tx_empty)
  );

  // core side
  bpc_packet_decoder u_decoder (
    .clk            (clk),
    .rst_n          (core_side_rst_n),
    .scan_en        (scan_en),
    .rx_empty       (rx_empty),
    .rx_word        (rx_word),
    .rx_pop         (rx_pop),
    .response_valid (response_valid),
    .response_data  (response_data),
    .response_words (response_words),
    .response_last  (response_last),
    .response_soon  (response_soon),
    .response_ready (response_ready),
    .reg_write      (decoder_reg_write),
    .reg_read       (decoder_reg_read),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .tbl_req        (decoder_tbl_req),
    .ramp_tbl_req   (decoder_ramp_tbl_req),
    .tbl_write      (decoder_tbl_write),
    .tbl_target     (tbl_target),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata),
    .tbl_ack        (tbl_ack),
    .tbl_rdata      (tbl_rdata),
    .ramp_start     (decoder_ramp_start),
    .ramp_stop      (decoder_ramp_stop),
    .ramp_event     (decoder_ramp_event),
    .commit         (decoder_commit),
    .commit_pending (commit_pending),
    .bist_active    (bist_active),
    .dds_run        (dds_run),
    .malformed      (malformed)
  );

  bpc_response_encoder u_encoder (
    .clk            (clk),
    .rst_n          (core_side_rst_n),
    .scan_en        (scan_en),
    .response_valid (response_valid),
    .response_data  (response_data),
    .response_words (response_words),
    .response_last  (response_last),
    .response_soon  (response_soon),
    .response_ready (response_ready),
    .tx_push        (tx_push),
    .tx_word        (tx_word),
    .tx_full        (tx_full)
  );

  // discard events
  bpc_sync u_discard_sync (
    .clk   (clk),
    .rst_n (core_side_rst_n),
    .d     (discard_toggle),
    .q     (discard_sync)
  );

  // A reset discard is counted before the first word after it reaches the
  // decoder, so it never meets a malformed-header pulse in the same cycle.
  always_ff @(posedge clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      discard_seen <= 1'b0;
      discard_pulse <= 1'b0;
    end else begin
      discard_seen <= discard_sync;
      discard_pulse <= malformed | (discard_sync ^ discard_seen);
    end
  end

  // Strobes into the core, gated with the core side's reset. The reset
  // clears the decoder through the clear pins, which timing analysis does
  // not follow to the core's registers. The gate puts the strobes on a timed
  // path from the reset flops, so none is seen after the edge at which the
  // reset asserts. Addresses and data go ungated, because the core takes
  // them only with a strobe, and a table write still under way becomes a read.
  // A table write on the reset edge itself still sees its address and data
  // cleared just after that edge, which may fall inside the macro's hold time.
  assign reg_write    = decoder_reg_write & core_side_rst_n;
  assign reg_read     = decoder_reg_read & core_side_rst_n;
  assign tbl_req      = decoder_tbl_req & core_side_rst_n;
  assign ramp_tbl_req = decoder_ramp_tbl_req & core_side_rst_n;
  assign tbl_write    = decoder_tbl_write & core_side_rst_n;
  assign ramp_start   = decoder_ramp_start & {6{core_side_rst_n}};
  assign ramp_stop    = decoder_ramp_stop & {6{core_side_rst_n}};
  assign ramp_event   = decoder_ramp_event & core_side_rst_n;
  assign commit       = decoder_commit & core_side_rst_n;
  assign link_discard = discard_pulse & core_side_rst_n;

endmodule
