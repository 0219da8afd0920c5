// Host end of the configuration link
module bpc_link_host (
  input  logic        link_clk,
  input  longint      cycle,
  output logic [15:0] rx_data,
  output logic        rx_last,
  output logic        rx_valid,
  input  logic        rx_ready,
  input  logic [15:0] tx_data,
  input  logic        tx_last,
  input  logic        tx_valid,
  output logic        tx_ready
);

  // pacing, in percent of link cycles, and a stall of the responses for as long as hold_ready is set
  int unsigned gap_percent;
  int unsigned stall_percent;
  bit          hold_ready;

  // words received from the core, with the core cycle of their arrival
  bit          capture;
  logic [16:0] received[$];
  longint      received_cycle[$];

  // bookkeeping of the sender
  longint      accepted;
  longint      last_accept_cycle;
  longint      accept_cycles[$];
  longint      release_last_at;
  bit          abort;
  bit          sending;

  initial begin
    rx_data = '0;
    rx_last = 1'b0;
    rx_valid = 1'b0;
    tx_ready = 1'b0;
    gap_percent = 0;
    stall_percent = 0;
    hold_ready = 1'b0;
    capture = 1'b0;
    accepted = 0;
    last_accept_cycle = 0;
    abort = 1'b0;
    sending = 1'b0;
    release_last_at = 0;
  end

  // receive side
  always @(negedge link_clk) begin
    if (stall_percent == 0)
      tx_ready <= capture && !hold_ready;
    else
      tx_ready <= capture && !hold_ready && ($urandom_range(99) >= stall_percent);
  end

  always @(posedge link_clk) begin
    if (capture && tx_valid && tx_ready) begin
      received.push_back({tx_last, tx_data});
      received_cycle.push_back(cycle);
    end
  end

  // One word, offered from a falling edge until a rising edge finds ready high.
  // Returns with valid still high, at the falling edge after the transfer.
  task automatic offer(input logic [16:0] word, output bit done);
    done = 1'b0;
    while (gap_percent != 0 && $urandom_range(99) < gap_percent && !abort) begin
      rx_valid = 1'b0;
      @(negedge link_clk);
    end
    if (abort)
      return;
    rx_data = word[15:0];
    rx_last = word[16];
    rx_valid = 1'b1;
    forever begin
      @(posedge link_clk);
      if (rx_ready === 1'b1)
        break;
      if (abort)
        return;
    end
    accepted++;
    last_accept_cycle = cycle;
    accept_cycles.push_back(cycle);
    done = 1'b1;
    @(negedge link_clk);
  endtask

  task automatic idle();
    rx_valid = 1'b0;
    rx_last = 1'b0;
  endtask

  // Whole packet; a raised abort stops it at the next word boundary.
  task automatic send(input logic [16:0] words[$], output int sent);
    bit done;
    sent = 0;
    sending = 1'b1;
    accept_cycles.delete();
    @(negedge link_clk);
    foreach (words[i]) begin
      if (i == words.size() - 1 && cycle < release_last_at) begin
        idle();
        while (cycle < release_last_at && !abort)
          @(negedge link_clk);
      end
      offer(words[i], done);
      if (!done)
        break;
      sent++;
    end
    idle();
    sending = 1'b0;
  endtask

  function automatic int pending_packets();
    int count = 0;
    foreach (received[i])
      if (received[i][16])
        count++;
    return count;
  endfunction

  // Next complete response, with the core cycle at which each word arrived
  task automatic take(output logic [16:0] words[$], output longint arrivals[$], input int limit, output bit ok);
    int waited = 0;
    logic [16:0] word;
    words.delete();
    arrivals.delete();
    ok = 1'b0;
    while (pending_packets() == 0 && waited < limit) begin
      @(posedge link_clk);
      waited++;
    end
    if (pending_packets() == 0)
      return;
    forever begin
      word = received.pop_front();
      words.push_back(word);
      arrivals.push_back(received_cycle.pop_front());
      if (word[16])
        break;
    end
    ok = 1'b1;
  endtask

  // Request server: the bench posts a packet and waits until it is served, so the
  // sending and receiving code exists once instead of at every call site.
  logic [16:0] request[$];
  bit          want_response;
  int          response_limit;
  int          posted;
  int          served;
  logic [16:0] response[$];
  longint      response_cycles[$];
  longint      request_cycle;
  bit          response_ok;

  initial begin
    posted = 0;
    served = 0;
    want_response = 1'b0;
    response_limit = 40000;
    forever begin
      int sent;
      wait (posted != served);
      if (request.size() != 0) begin
        send(request, sent);
        request_cycle = last_accept_cycle;
      end
      response_ok = 1'b1;
      if (want_response)
        take(response, response_cycles, response_limit, response_ok);
      served++;
    end
  end

  task automatic flush();
    received.delete();
    received_cycle.delete();
  endtask

endmodule
