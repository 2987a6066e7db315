// Performance counters of the last pass and the slot count
module pdcch_perf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        addr_valid,
  input  logic        addr_half,
  input  logic        addr_first,
  input  logic        addr_last,
  input  logic        stat_valid,
  input  logic [7:0]  stat_cce,
  input  logic        slot_done,
  output logic [7:0]  perf_latency,
  output logic [15:0] perf_pass_cycles,
  output logic [7:0]  perf_pass_cces,
  output logic [31:0] perf_slots
);

  logic pass_first;
  logic pass_end;
  logic cycling;
  logic timing;
  logic [15:0] cycles;
  logic [7:0] latency;
  logic [7:0] count;

  assign pass_first = addr_valid && !addr_half && addr_first;
  assign pass_end = addr_valid && addr_half && addr_last;

  // Cycle 0 holds the first read address, and the count in cycle k is k.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycling <= 1'b0;
      timing <= 1'b0;
      cycles <= '0;
      latency <= '0;
      count <= '0;
      perf_latency <= '0;
      perf_pass_cycles <= '0;
      perf_pass_cces <= '0;
      perf_slots <= '0;
    end else begin
      if (pass_first) begin
        cycling <= 1'b1;
        timing <= 1'b1;
        cycles <= 16'd1;
        latency <= 8'd1;
        count <= 8'd1;
      end else begin
        if (cycling) begin
          cycles <= cycles + 1'b1;
        end
        if (timing) begin
          latency <= latency + 1'b1;
        end
        if (addr_valid && !addr_half) begin
          count <= count + 1'b1;
        end
      end

      if (pass_end) begin
        cycling <= 1'b0;
        perf_pass_cycles <= cycles + 1'b1;
        perf_pass_cces <= count;
      end

      if (timing && stat_valid && stat_cce == 8'd0) begin
        timing <= 1'b0;
        perf_latency <= latency;
      end

      if (slot_done) begin
        perf_slots <= perf_slots + 1'b1;
      end
    end
  end

endmodule
