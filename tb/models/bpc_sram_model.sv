// Behavioural SRAM of the kit's bm_bist macros, with the BIST_EN guard
module bpc_sram_model #(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 64,
  parameter int PORTS = 1
) (
  input  wire [PORTS-1:0]                clock, memory_enable, write, read,
  input  wire [PORTS-1:0][ADDR_BITS-1:0] address,
  input  wire [PORTS-1:0][DATA_BITS-1:0] data, mask,
  output reg  [PORTS-1:0][DATA_BITS-1:0] q,
  input  wire [PORTS-1:0]                bist_clock, bist_mode, bist_memory_enable, bist_write, bist_read,
  input  wire [PORTS-1:0][ADDR_BITS-1:0] bist_address,
  input  wire [PORTS-1:0][DATA_BITS-1:0] bist_data, bist_mask
);

  reg [DATA_BITS-1:0] words [0:2**ADDR_BITS-1];

  // time and address of each port's last functional access
  realtime access_time [PORTS];
  reg [ADDR_BITS-1:0] access_address [PORTS];

  initial
    for (int p = 0; p < PORTS; p++)
      access_time[p] = -1.0;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    wire                 port_clock = bist_mode[p] ? bist_clock[p] : clock[p];
    wire                 port_memory_enable = bist_mode[p] ? bist_memory_enable[p] : memory_enable[p];
    wire                 port_write = bist_mode[p] ? bist_write[p] : write[p];
    wire                 port_read = bist_mode[p] ? bist_read[p] : read[p];
    wire [ADDR_BITS-1:0] port_address = bist_mode[p] ? bist_address[p] : address[p];
    wire [DATA_BITS-1:0] port_data = bist_mode[p] ? bist_data[p] : data[p];
    wire [DATA_BITS-1:0] port_mask = bist_mode[p] ? bist_mask[p] : mask[p];

    // Write-through returns the merged word. The ports have no collision
    // handling, so a read of a word that the other port writes on the same
    // edge returns the old word.
    always @(posedge port_clock) begin : access
      reg [DATA_BITS-1:0] merged;
      merged = (words[port_address] & ~port_mask) | (port_data & port_mask);
      if (port_memory_enable & port_write) begin
        words[port_address] <= merged;
        if (port_read)
          q[p] <= merged;
      end else if (port_memory_enable & port_read) begin
        q[p] <= words[port_address];
      end
    end

    // BIST_EN guard
    // No MEN or BIST_MEN may be high on the edge before or the edge after a
    // change of BIST_EN. A core reset clears BIST_EN at once wherever the BIST
    // stands, so edges under reset are not judged.
    bit last_mode;
    bit last_access;

    always @(posedge port_clock) begin
      if (!bpc_sram_check_pkg::core_reset)
        bist_en_quiet: assert (bist_mode[p] == last_mode || !(last_access || memory_enable[p] || bist_memory_enable[p]))
          else $error("%m: port %0d accessed next to a BIST_EN change (MEN %b, BIST_MEN %b, edge before %b)",
                      p, memory_enable[p], bist_memory_enable[p], last_access);
      last_mode <= bist_mode[p];
      last_access <= memory_enable[p] | bist_memory_enable[p];
    end

    // Port use
    // Each functional access is a plain read or a plain write: a
    // write-through (REN with WEN) reads a word that nothing takes. Two ports
    // on one address at one edge collide, which the kit leaves undefined.
    always @(posedge port_clock) begin
      if (!bpc_sram_check_pkg::core_reset && !bist_mode[p] && memory_enable[p]) begin
        plain_access: assert (!(write[p] && read[p]))
          else $error("%m: port %0d reads while it writes address %0d", p, address[p]);
        for (int other = 0; other < PORTS; other++)
          if (other != p)
            no_collision: assert (access_time[other] != $realtime || access_address[other] != address[p])
              else $error("%m: ports %0d and %0d both access address %0d", other, p, address[p]);
        access_time[p] = $realtime;
        access_address[p] = address[p];
      end
    end
  end

endmodule
