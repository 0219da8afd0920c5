// Asynchronous FIFO of 8 words with Gray-coded pointers crossing the two
// clocks. The words are flops written on the write clock and read through a
// mux on the read clock. A word is read only after the write pointer that
// covers it has passed the two synchronizing stages.
module bpc_async_fifo #(
  parameter int WIDTH = 17
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             test_enable,
  input  logic             wr_push,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_pop,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  logic [7:0][WIDTH-1:0] words;
  logic                  words_clk;
  logic                  read_clk;

  logic [3:0] write_count;
  logic [3:0] write_next;
  logic [3:0] write_gray;
  logic [3:0] read_gray_first;
  logic [3:0] read_gray_sync;

  logic [3:0] read_count;
  logic [3:0] read_next;
  logic [3:0] read_gray;
  logic [3:0] write_gray_first;
  logic [3:0] write_gray_sync;

  // write side
  assign write_next = write_count + 4'd1;
  assign wr_full = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};

  // The words and the write pointer are clocked only while a push is
  // offered, so an idle link leaves them still. The full flag stays out of
  // the enable to keep it short.
  bpc_clock_gate u_words_gate (
    .clk         (wr_clk),
    .enable      (wr_push),
    .test_enable (test_enable),
    .gated_clk   (words_clk)
  );

  always_ff @(posedge words_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_count <= '0;
      write_gray <= '0;
    end else if (~wr_full) begin
      write_count <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // The words have no reset. The two sides of the FIFO enter reset a few
  // cycles apart, and the side still running may read words up to the
  // pointer it last saw, so a reset must not change them under it.
  always_ff @(posedge words_clk) begin
    if (~wr_full) begin
      words[write_count[2:0]] <= wr_data;
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      read_gray_first <= '0;
      read_gray_sync <= '0;
    end else begin
      read_gray_first <= read_gray;
      read_gray_sync <= read_gray_first;
    end
  end

  // read side
  assign read_next = read_count + 4'd1;
  assign rd_empty = read_gray == write_gray_sync;
  assign rd_data = words[read_count[2:0]];

  // read pointer, clocked only while a pop is offered
  bpc_clock_gate u_read_gate (
    .clk         (rd_clk),
    .enable      (rd_pop),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_count <= '0;
      read_gray <= '0;
    end else if (~rd_empty) begin
      read_count <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      write_gray_first <= '0;
      write_gray_sync <= '0;
    end else begin
      write_gray_first <= write_gray;
      write_gray_sync <= write_gray_first;
    end
  end

endmodule
