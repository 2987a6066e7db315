// CCE-tree walk of one bank.
// The stored CCEs are read in order, one a cycle, into a four-word buffer, and
// each CCE taken from it adds its coh and dat into running node sums, one pair
// per aggregation level.
// The hashed nodes that end at that CCE are then sent to the metric stage one
// a cycle, lowest level first, and the walk stalls while a CCE has more than one.
module pdcch_scorer_walk
  import pdcch_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic                               start,
  input  logic [7:0]                         cces,

  output logic                               read_enable,
  output logic [7:0]                         read_addr,
  input  logic [COH_BITS+DAT_BITS-1:0]       read_word,

  output logic [7:0]                         check_cce,
  input  logic [4:0][NUM_SEARCH_SPACES-1:0]  hit,

  output logic                               node_valid,
  output logic [31:0]                        node_energy,
  output logic                               node_carry,
  output logic [11:0]                        node_data,
  output logic                               node_data_carry,
  output logic [2:0]                         node_level,
  output logic [7:0]                         node_first,
  output logic [NUM_SEARCH_SPACES-1:0]       node_mask,

  output logic                               done,
  output logic                               busy
);

  localparam int LEVELS = 5;
  localparam int BANK_BITS = COH_BITS + DAT_BITS;
  localparam int DATA_LOW_BITS = 10;

  logic        active;
  logic [7:0]  count;
  logic [7:0]  issued;
  logic [7:0]  taken;

  logic                      read_pending;
  logic                      read_landing;
  logic [3:0][BANK_BITS-1:0] buffer;
  logic [3:0][BANK_BITS-1:0] buffer_next;
  logic [2:0]                stored;
  logic [2:0]                committed;
  logic                      advance;
  logic                      take;
  logic [COH_BITS-1:0]       coh;
  logic [DAT_BITS-1:0]       dat;

  logic [LEVELS-1:0][15:0]  sum_low;
  logic [LEVELS-1:0][15:0]  sum_high;
  logic [LEVELS-1:0]        sum_carry;
  logic [LEVELS-1:0][DATA_LOW_BITS-1:0]  data_low;
  logic [LEVELS-1:0][11:0]  data_high;
  logic [LEVELS-1:0]        data_carry;
  logic [7:0]             node_cce;
  logic [LEVELS-1:0][NUM_SEARCH_SPACES-1:0]  pending_mask;
  logic [LEVELS-1:0]      pending;
  logic [LEVELS-1:0]      select;
  logic [LEVELS-1:0]      node_end;

  // Read issue
  // A read lands two cycles after it is issued (bank register, then the
  // macro), so reads in flight count against the buffer as if stored.
  assign committed = stored + {2'b0, read_pending} + {2'b0, read_landing};
  assign read_enable = active && issued != count && committed <= 3'd3;
  assign read_addr = issued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (done) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      count <= cces;
      issued <= '0;
    end else if (read_enable) begin
      issued <= issued + 8'd1;
    end
  end

  // Read buffer
  // The oldest word is always in entry 0, so the node sums start from a
  // register and not from a read mux.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_landing <= 1'b0;
      stored <= '0;
    end else begin
      read_pending <= read_enable;
      read_landing <= read_pending;
      stored <= stored + {2'b0, read_landing} - {2'b0, take};
    end
  end

  always_comb begin
    buffer_next = buffer;
    if (take) begin
      buffer_next = {buffer[3], buffer[3:1]};
    end
    if (read_landing) begin
      buffer_next[2'(stored - {2'b0, take})] = read_word;
    end
  end

  always_ff @(posedge clk) begin
    if (take || read_landing) begin
      buffer <= buffer_next;
    end
  end

  assign coh = buffer[0][COH_BITS-1:0];
  assign dat = buffer[0][BANK_BITS-1:COH_BITS];
  assign take = advance && stored != 3'd0;

  // Node sums
  always_ff @(posedge clk) begin
    if (start) begin
      taken <= '0;
    end else if (take) begin
      taken <= taken + 8'd1;
    end
  end

  // Each node sum is kept as a low half, a high half and the carry out of the
  // low half that the high half has not taken yet. That holds every carry
  // chain to 16 bits for coh and to 12 bits for dat, and the metric stage adds
  // the last carry. The dat sum is split at bit 10, the lowest bit the data
  // energy keeps, so its low half never leaves the walk.
  always_ff @(posedge clk) begin
    if (take) begin
      node_cce <= taken;
    end
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_sum
    localparam int HIGH_BITS = COH_BITS - 16 + level;
    localparam int DATA_HIGH_BITS = DAT_BITS - DATA_LOW_BITS + level;
    logic                       first;
    logic [16:0]                low_next;
    logic [HIGH_BITS-1:0]       high;
    logic [DATA_LOW_BITS:0]     data_low_next;
    logic [DATA_HIGH_BITS-1:0]  data_high_sum;

    if (level == 0) begin : g_single
      assign first = 1'b1;
    end else begin : g_node
      assign first = taken[level-1:0] == '0;
    end

    assign low_next = {1'b0, first ? 16'd0 : sum_low[level]} + {1'b0, coh[15:0]};

    always_ff @(posedge clk) begin
      if (take) begin
        sum_low[level] <= low_next[15:0];
        sum_carry[level] <= low_next[16];
        if (first) begin
          high <= HIGH_BITS'(coh[COH_BITS-1:16]);
        end else begin
          high <= high + HIGH_BITS'(coh[COH_BITS-1:16]) + HIGH_BITS'(sum_carry[level]);
        end
      end
    end

    assign sum_high[level] = 16'(high);

    assign data_low_next = {1'b0, first ? DATA_LOW_BITS'(0) : data_low[level]} + {1'b0, dat[DATA_LOW_BITS-1:0]};

    always_ff @(posedge clk) begin
      if (take) begin
        data_low[level] <= data_low_next[DATA_LOW_BITS-1:0];
        data_carry[level] <= data_low_next[DATA_LOW_BITS];
        if (first) begin
          data_high_sum <= DATA_HIGH_BITS'(dat[DAT_BITS-1:DATA_LOW_BITS]);
        end else begin
          data_high_sum <= data_high_sum + DATA_HIGH_BITS'(dat[DAT_BITS-1:DATA_LOW_BITS]) + DATA_HIGH_BITS'(data_carry[level]);
        end
      end
    end

    assign data_high[level] = 12'(data_high_sum);
  end

  // Hashed nodes ending here
  assign check_cce = taken;
  assign node_end[0] = 1'b1;
  assign node_end[1] = taken[0];
  assign node_end[2] = &taken[1:0];
  assign node_end[3] = &taken[2:0];
  assign node_end[4] = &taken[3:0];

  for (genvar level = 0; level < LEVELS; level++) begin : g_pending
    assign pending[level] = |pending_mask[level];
    if (level == 0) begin : g_first
      assign select[level] = pending[level];
    end else begin : g_next
      assign select[level] = pending[level] && !(|pending[level-1:0]);
    end
  end

  assign advance = !(|(pending & ~select));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_mask <= '0;
    end else begin
      for (int level = 0; level < LEVELS; level++) begin
        if (take) begin
          pending_mask[level] <= node_end[level] ? hit[level] : '0;
        end else if (select[level]) begin
          pending_mask[level] <= '0;
        end
      end
    end
  end

  // Serialize to the metric stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_valid <= 1'b0;
    end else begin
      node_valid <= |pending;
    end
  end

  always_ff @(posedge clk) begin
    if (|pending) begin
      node_energy <= '0;
      node_carry <= 1'b0;
      node_data <= '0;
      node_data_carry <= 1'b0;
      node_level <= '0;
      node_first <= node_cce;
      node_mask <= '0;
      for (int level = 0; level < LEVELS; level++) begin
        if (select[level]) begin
          node_energy <= {sum_high[level], sum_low[level]};
          node_carry <= sum_carry[level];
          node_data <= data_high[level];
          node_data_carry <= data_carry[level];
          node_level <= 3'(level);
          node_first <= node_cce & ~8'((1 << level) - 1);
          node_mask <= pending_mask[level];
        end
      end
    end
  end

  assign done = active && take && taken == count - 8'd1;

  assign busy = active || (|pending) || node_valid;

endmodule
