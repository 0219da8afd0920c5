// Filter engine for y = sum of C[a] x(a) over the 64 ages of one bunch, on
// two multiply-accumulate units, one per history macro, so a run issues
// reads for 32 cycles. One request can wait behind a running one, and a
// further request is dropped and reported as an overrun. A commit copies the
// shadow coefficients into the active bank at once while the detector or
// the phase loop is off, or else at the start of bunch 0's next run.
module bpc_fir
  import bpc_pkg::*;
(
  input  logic                   clk,
  input  logic                   clk_filt,
  input  logic                   clk_bus,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   reg_write,
  input  logic                   reg_read,
  input  logic [7:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic [31:0]            fir_reg_rdata,
  input  logic                   commit,
  output logic                   commit_pending,
  input  logic                   detector_enable,
  input  logic                   phase_loop_enable,
  input  logic                   mbist_hold,
  input  logic                   filter_request,
  input  logic                   history_busy,
  input  logic [3:0]             filter_bunch,
  input  logic [5:0]             filter_slot,
  input  logic [6:0]             filter_count,
  output logic                   filter_read,
  output logic [8:0]             filter_address0,
  output logic [8:0]             filter_address1,
  output logic                   filter_next_free,
  output logic                   filter_start_read,
  output logic [8:0]             filter_start_address0,
  output logic [8:0]             filter_start_address1,
  output logic [8:0]             filter_continue_address0,
  output logic [8:0]             filter_continue_address1,
  input  logic [31:0]            filter_data0,
  input  logic [31:0]            filter_data1,
  output logic                   result_valid,
  output logic [3:0]             result_bunch,
  output logic [FILTER_WIDTH-1:0] result_value,
  output logic                   filter_overrun,
  input  logic                   gain_busy,
  output logic                   filter_clock_enable
);

  localparam int CW = COEFFICIENT_WIDTH;
  localparam int YW = FILTER_WIDTH;

  // Coefficient banks
  logic [63:0][CW-1:0] shadow;
  logic [63:0][CW-1:0] active;
  logic                swap;
  logic                swap_at_once;
  logic                bunch0_start;
  logic                active_clock;
  logic                coefficient_hit;
  logic [CW-1:0]       shadow_selected;

  // Run state
  logic       run_active;
  logic [3:0] run_bunch;
  logic [5:0] run_slot;
  logic [4:0] run_pair;
  logic [6:0] run_count;
  logic       run_last;
  logic       engine_free;
  logic       waiting;
  logic [3:0] waiting_bunch;
  logic [5:0] waiting_slot;
  logic [6:0] waiting_count;
  logic [5:0] odd_slot;
  logic [8:0] even_address;
  logic [8:0] odd_address;
  logic [3:0] start_bunch;
  logic [5:0] start_slot;
  logic [5:0] start_odd_slot;
  logic [8:0] start_even_address;
  logic [8:0] start_odd_address;
  logic [5:0] continue_slot;
  logic [5:0] continue_odd_slot;
  logic [8:0] continue_even_address;
  logic [8:0] continue_odd_address;

  // Pipeline
  logic          fetch_valid;
  logic          fetch_first;
  logic          fetch_last;
  logic          fetch_swap;
  logic [4:0]    fetch_pair;
  logic [6:0]    fetch_count;
  logic [3:0]    fetch_bunch;
  logic [CW-1:0] even_coefficient;
  logic [CW-1:0] odd_coefficient;
  logic          even_used;
  logic          odd_used;

  logic [1:0][31:0]   sample_word;
  logic [1:0]         sample_used;
  logic [1:0][CW-1:0] coefficient;
  logic               operand_valid;
  logic               operand_first;
  logic               operand_last;
  logic [3:0]         operand_bunch;

  logic [1:0][2:0][25:0] partial;
  logic                  partial_valid;
  logic                  partial_first;
  logic                  partial_last;
  logic [3:0]            partial_bunch;

  logic [1:0][37:0] product;
  logic             product_valid;
  logic             product_first;
  logic             product_last;
  logic [3:0]       product_bunch;

  logic [1:0][YW-1:0] accumulator;
  logic               accumulator_last;

  logic        cycles_hit;
  logic        runs_hit;
  logic [31:0] filter_cycles;
  logic [31:0] filter_runs;

  // Shadow bank, written by the link
  assign coefficient_hit = reg_addr[7:6] == 2'b01;

  for (genvar a = 0; a < 64; a++) begin : g_shadow
    logic          row_clock;
    logic [CW-1:0] row;

    bpc_clock_gate u_gate (
      .clk(clk_bus),
      .enable(reg_write & coefficient_hit & (reg_addr[5:0] == 6'(a))),
      .test_enable(scan_en),
      .gated_clk(row_clock)
    );

    always_ff @(posedge row_clock or negedge rst_n) begin
      if (!rst_n) begin
        row <= '0;
      end else begin
        row <= reg_wdata[CW-1:0];
      end
    end

    assign shadow[a] = row;
  end

  assign shadow_selected = shadow[reg_addr[5:0]];

  // Throughput counters, cleared by any write
  assign cycles_hit = reg_addr == 8'h31;
  assign runs_hit = reg_addr == 8'h32;

  always_ff @(posedge clk_filt or negedge rst_n) begin
    if (!rst_n) begin
      filter_cycles <= '0;
    end else if (reg_write & cycles_hit) begin
      filter_cycles <= '0;
    end else if (filter_read) begin
      filter_cycles <= filter_cycles + 32'd1;
    end
  end

  always_ff @(posedge clk_filt or negedge rst_n) begin
    if (!rst_n) begin
      filter_runs <= '0;
    end else if (reg_write & runs_hit) begin
      filter_runs <= '0;
    end else if (result_valid) begin
      filter_runs <= filter_runs + 32'd1;
    end
  end

  always_ff @(posedge clk_bus or negedge rst_n) begin
    if (!rst_n) begin
      fir_reg_rdata <= '0;
    end else if (reg_read & coefficient_hit) begin
      fir_reg_rdata <= {{(32-CW){shadow_selected[CW-1]}}, shadow_selected};
    end else if (reg_read & cycles_hit) begin
      fir_reg_rdata <= filter_cycles;
    end else if (reg_read & runs_hit) begin
      fir_reg_rdata <= filter_runs;
    end else begin
      fir_reg_rdata <= '0;
    end
  end

  // Commit
  assign swap_at_once = ~detector_enable | ~phase_loop_enable;
  assign bunch0_start = run_active & (run_pair == '0) & (run_bunch == '0);
  assign swap = (commit_pending | commit) & (swap_at_once | bunch0_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
    end else begin
      commit_pending <= (commit_pending | commit) & ~swap;
    end
  end

  // Active bank, copied whole by a commit. A run starting in the swap cycle
  // fetches its first coefficients one cycle later, so it sees the new set.
  bpc_clock_gate u_active_gate (
    .clk(clk_filt),
    .enable(swap),
    .test_enable(scan_en),
    .gated_clk(active_clock)
  );

  always_ff @(posedge active_clock or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
    end else begin
      active <= shadow;
    end
  end

  // Run control
  assign run_last = run_active & (run_pair == 5'd31);
  assign engine_free = ~run_active | run_last;
  assign filter_overrun = filter_request & ~engine_free & waiting;

  always_ff @(posedge clk_filt or negedge rst_n) begin
    if (!rst_n) begin
      run_active <= 1'b0;
      run_bunch <= '0;
      run_slot <= '0;
      run_pair <= '0;
      run_count <= '0;
      waiting <= 1'b0;
      waiting_bunch <= '0;
      waiting_slot <= '0;
      waiting_count <= '0;
    end else if (mbist_hold) begin
      run_active <= 1'b0;
      waiting <= 1'b0;
    end else begin
      if (engine_free) begin
        run_active <= waiting | filter_request;
        run_bunch <= waiting ? waiting_bunch : filter_bunch;
        run_slot <= waiting ? waiting_slot : filter_slot;
        run_count <= waiting ? waiting_count : filter_count;
        run_pair <= '0;
        waiting <= waiting & filter_request;
      end else begin
        run_pair <= run_pair + 5'd1;
        run_slot <= run_slot - 6'd2;
        if (filter_request & ~waiting) begin
          waiting <= 1'b1;
        end
      end
      if (filter_request & (engine_free ? waiting : ~waiting)) begin
        waiting_bunch <= filter_bunch;
        waiting_slot <= filter_slot;
        waiting_count <= filter_count;
      end
    end
  end

  // History reads, even age from macro s0 mod 2
  assign odd_slot = run_slot - 6'd1;
  assign even_address = {run_bunch, run_slot[5:1]};
  assign odd_address = {run_bunch, odd_slot[5:1]};
  assign filter_read = run_active & ~mbist_hold;
  assign filter_address0 = run_slot[0] ? odd_address : even_address;
  assign filter_address1 = run_slot[0] ? even_address : odd_address;

  // Reads of the next cycle, from the run state that the next edge loads.
  // They agree with the registers even while clk_filt is shut, because its
  // enable covers every cycle with a run, a waiting request or a request. A
  // BIST hold that rises in the next cycle is not foreseen, which costs at
  // most a needless hold of a history write or link read.
  // A run that starts and a run that goes on are addressed apart, and the
  // history compares with both and chooses by engine_free last, because
  // engine_free comes late from the run state and the history's write
  // enables follow in the same cycle. A running run reads in the next cycle
  // unless the BIST hold is up.

  assign start_bunch = waiting ? waiting_bunch : filter_bunch;
  assign start_slot = waiting ? waiting_slot : filter_slot;
  assign start_odd_slot = start_slot - 6'd1;
  assign start_even_address = {start_bunch, start_slot[5:1]};
  assign start_odd_address = {start_bunch, start_odd_slot[5:1]};

  assign continue_slot = run_slot - 6'd2;
  assign continue_odd_slot = run_slot - 6'd3;
  assign continue_even_address = {run_bunch, continue_slot[5:1]};
  assign continue_odd_address = {run_bunch, continue_odd_slot[5:1]};

  assign filter_next_free = engine_free;
  assign filter_start_read = ~mbist_hold & (waiting | filter_request);
  assign filter_start_address0 = start_slot[0] ? start_odd_address : start_even_address;
  assign filter_start_address1 = start_slot[0] ? start_even_address : start_odd_address;
  assign filter_continue_address0 = run_slot[0] ? continue_odd_address : continue_even_address;
  assign filter_continue_address1 = run_slot[0] ? continue_even_address : continue_odd_address;

  // Coefficient fetch and the valid-count mask
  assign even_coefficient = active[{fetch_pair, 1'b0}];
  assign odd_coefficient = active[{fetch_pair, 1'b1}];
  assign even_used = {1'b0, fetch_pair, 1'b0} < fetch_count;
  assign odd_used = {1'b0, fetch_pair, 1'b1} < fetch_count;

  always_ff @(posedge clk_filt or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_first <= 1'b0;
      fetch_last <= 1'b0;
      fetch_swap <= 1'b0;
      fetch_pair <= '0;
      fetch_count <= '0;
      fetch_bunch <= '0;
    end else begin
      fetch_valid <= run_active & ~mbist_hold;
      fetch_first <= run_pair == '0;
      fetch_last <= run_last;
      fetch_swap <= run_slot[0];
      fetch_pair <= run_pair;
      fetch_count <= run_count;
      fetch_bunch <= run_bunch;
    end
  end

  // Operands: read data straight from the macro pins, one coefficient per
  // macro. Ages past the valid count are zeroed on the data side, after the
  // register, so that unwritten words never reach the accumulators.
  always_ff @(posedge clk_filt or negedge rst_n) begin
    if (!rst_n) begin
      sample_word <= '0;
      sample_used <= '0;
      coefficient <= '0;
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
      operand_bunch <= '0;
    end else begin
      sample_word[0] <= filter_data0;
      sample_word[1] <= filter_data1;
      sample_used[0] <= fetch_swap ? odd_used : even_used;
      sample_used[1] <= fetch_swap ? even_used : odd_used;
      coefficient[0] <= fetch_swap ? odd_coefficient : even_coefficient;
      coefficient[1] <= fetch_swap ? even_coefficient : odd_coefficient;
      operand_valid <= fetch_valid & ~mbist_hold;
      operand_first <= fetch_first;
      operand_last <= fetch_last;
      operand_bunch <= fetch_bunch;
    end
  end

  // Multiply, coefficient split into three 6-bit digits
  for (genvar m = 0; m < 2; m++) begin : g_mac
    logic signed [19:0] sample;
    logic signed [37:0] product_next;
    logic signed [YW-1:0] product_wide;

    assign sample = sample_used[m] ? sample_word[m][19:0] : '0;
    assign product_next = ($signed(partial[m][2]) <<< 12) + ($signed(partial[m][1]) <<< 6) + $signed(partial[m][0]);
    assign product_wide = $signed(product[m]);

    always_ff @(posedge clk_filt or negedge rst_n) begin
      if (!rst_n) begin
        partial[m] <= '0;
        product[m] <= '0;
        accumulator[m] <= '0;
      end else begin
        partial[m][0] <= 26'(sample * $signed({1'b0, coefficient[m][5:0]}));
        partial[m][1] <= 26'(sample * $signed({1'b0, coefficient[m][11:6]}));
        partial[m][2] <= 26'(sample * $signed(coefficient[m][17:12]));
        product[m] <= product_next;
        if (product_valid) begin
          accumulator[m] <= product_first ? product_wide : accumulator[m] + product_wide;
        end
      end
    end
  end

  always_ff @(posedge clk_filt or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
      partial_last <= 1'b0;
      partial_bunch <= '0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      product_bunch <= '0;
      accumulator_last <= 1'b0;
      result_bunch <= '0;
    end else begin
      partial_valid <= operand_valid & ~mbist_hold;
      partial_first <= operand_first;
      partial_last <= operand_last;
      partial_bunch <= operand_bunch;
      product_valid <= partial_valid & ~mbist_hold;
      product_first <= partial_first;
      product_last <= partial_last;
      product_bunch <= partial_bunch;
      accumulator_last <= product_valid & product_last & ~mbist_hold;
      if (product_valid & product_last) begin
        result_bunch <= product_bunch;
      end
    end
  end

  // Lane sum
  always_ff @(posedge clk_filt or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_value <= '0;
    end else begin
      result_valid <= accumulator_last & ~mbist_hold;
      if (accumulator_last) begin
        result_value <= accumulator[0] + accumulator[1];
      end
    end
  end

  // Clock request, an OR of flops. A request can only come from a history
  // write, offered or held. The active bank gate and the throughput counters
  // hang on this clock, so a commit and a register write turn it on as well.
  assign filter_clock_enable = detector_enable | phase_loop_enable | history_busy | run_active | waiting | fetch_valid | operand_valid | partial_valid | product_valid | accumulator_last | result_valid | gain_busy | commit | commit_pending | reg_write;

endmodule
