// RE stream ingress. A two-entry skid buffer behind the registered ready feeds
// the slot tag check and the CORESET match. The head REG is held while its tag
// is held (its slot is the next one, pending or starting), processed while
// its tag is the active slot's and the intake was open when it was accepted,
// and dropped otherwise. An entry whose tag was given to a new slot while it
// waited (the next tag moved onto it) is stale and dropped. A REG to be
// processed moves into the REG register, which issues it once for every
// enabled CORESET that contains it, lowest index first, and holds the stream
// for the extra cycles.
module pdcch_fe_ingress
  import pdcch_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         re_valid,
  output logic                         re_ready,
  input  logic [RE_DATA_BITS-1:0]      re_data,
  input  logic [3:0]                   re_symbol,
  input  logic [8:0]                   re_prb,
  input  logic [1:0]                   re_slot,

  input  logic                         start,
  input  logic                         live,
  input  logic                         closed,
  input  logic [1:0]                   next_tag,
  input  logic                         next_moved,
  input  logic [3:0]                   held_tags,
  input  logic [3:0]                   active_tags,
  input  logic [NUM_CORESETS-1:0]      enable,
  input  logic [NUM_CORESETS-1:0][3:0] first_symbol,
  input  logic [NUM_CORESETS-1:0][4:0] symbol_end,
  input  logic [NUM_CORESETS-1:0][8:0] rb_start,
  input  logic [NUM_CORESETS-1:0][9:0] rb_end,

  output logic                         issue_valid,
  output logic [1:0]                   issue_coreset,
  output logic [3:0]                   issue_symbol,
  output logic [8:0]                   issue_prb,
  output logic [2:0][23:0]             issue_dmrs,
  output logic [8:0][23:0]             issue_data,
  output logic                         backlog
);

  // Data REs 0, 2, 3, 4, 6, 7, 8, 10 and 11, four bits each
  localparam logic [35:0] DATA_RES = 36'hba8764320;


  logic [1:0]              count;
  logic [1:0]              count_next;
  logic                    write_slot;
  logic                    read_slot;
  logic                    push;
  logic                    pop;
  logic                    load;
  logic [RE_DATA_BITS-1:0] entry_data   [2];
  logic [3:0]              entry_symbol [2];
  logic [8:0]              entry_prb    [2];
  logic [1:0]              entry_tag    [2];
  logic                    entry_open   [2];
  logic                    entry_stale  [2];
  logic [1:0]              entry_live;
  logic [1:0]              entry_valid;

  logic                    head_valid;
  logic [RE_DATA_BITS-1:0] head_data;
  logic [3:0]              head_symbol;
  logic [8:0]              head_prb;
  logic [1:0]              head_tag;
  logic                    head_stale;
  logic                    hold;
  logic                    drop;
  logic [NUM_CORESETS-1:0] match;

  logic [NUM_CORESETS-1:0] remaining;
  logic [NUM_CORESETS-1:0] remaining_rest;
  logic                    single;

  // Skid buffer
  assign push = re_valid && re_ready;

  // A free entry takes the stream's data in every cycle, so that its enable
  // comes from registers alone. re_valid arrives late in the cycle and would
  // otherwise fan out to every data bit of both entries.
  for (genvar e = 0; e < 2; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (write_slot == e[0] && !entry_valid[e]) begin
        entry_data[e]   <= re_data;
        entry_symbol[e] <= re_symbol;
        entry_prb[e]    <= re_prb;
        entry_tag[e]    <= re_slot;
      end
    end

    // A REG accepted before the intake closed is still written.
    always_ff @(posedge clk) begin
      if (start) begin
        entry_open[e] <= 1'b1;
      end else if (push && write_slot == e[0]) begin
        entry_open[e] <= !closed;
      end
    end

    // An entry accepted before the next tag moved onto its tag belongs to
    // the older slot with that tag.
    always_ff @(posedge clk) begin
      if (push && write_slot == e[0]) begin
        entry_stale[e] <= 1'b0;
      end else if (next_moved && entry_tag[e] == next_tag) begin
        entry_stale[e] <= 1'b1;
      end
    end

    assign entry_valid[e] = count == 2'd2 || (count == 2'd1 && read_slot == e[0]);

    // An entry that the active slot will process
    assign entry_live[e] = entry_valid[e] && entry_open[e] && !entry_stale[e]
                        && active_tags[entry_tag[e]] && !held_tags[entry_tag[e]];
  end

  assign backlog = |entry_live;

  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count      <= '0;
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
      re_ready   <= 1'b0;
    end else begin
      count      <= count_next;
      write_slot <= write_slot ^ push;
      read_slot  <= read_slot ^ pop;
      re_ready   <= live && count_next != 2'd2;
    end
  end

  // Slot tag check
  assign head_valid  = count != 2'd0;
  assign head_data   = entry_data[read_slot];
  assign head_symbol = entry_symbol[read_slot];
  assign head_prb    = entry_prb[read_slot];
  assign head_tag    = entry_tag[read_slot];
  assign head_stale  = entry_stale[read_slot];

  assign hold = !live || (!head_stale && held_tags[head_tag]);
  assign drop = !hold && (head_stale || !active_tags[head_tag] || (closed && !entry_open[read_slot]));

  // CORESET match
  for (genvar c = 0; c < NUM_CORESETS; c++) begin : g_match
    assign match[c] = enable[c]
                   && head_symbol >= first_symbol[c]
                   && {1'b0, head_symbol} < symbol_end[c]
                   && head_prb >= rb_start[c]
                   && {1'b0, head_prb} < rb_end[c];
  end

  // REG register and issue
  assign remaining_rest = remaining & (remaining - 1'b1);
  assign single         = remaining_rest == '0;
  assign pop            = head_valid && !hold && (drop || single);
  assign load           = pop && !drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (load) begin
      remaining <= match;
    end else begin
      remaining <= remaining_rest;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      issue_symbol  <= head_symbol;
      issue_prb     <= head_prb;
      issue_dmrs[0] <= head_data[24*1 +: 24];
      issue_dmrs[1] <= head_data[24*5 +: 24];
      issue_dmrs[2] <= head_data[24*9 +: 24];
      for (int r = 0; r < 9; r++) begin
        issue_data[r] <= head_data[24*DATA_RES[4*r +: 4] +: 24];
      end
    end
  end

  assign issue_valid = remaining != '0;

  always_comb begin
    issue_coreset = 2'd0;
    for (int c = NUM_CORESETS - 1; c >= 0; c--) begin
      if (remaining[c]) begin
        issue_coreset = 2'(c);
      end
    end
  end

  // Protocol checks
  // They run from the first reset on, since a simulation may start from
  // any state.
  bit checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && checks_on) begin
      a_count_bound: assert (count != 2'd3);
      a_push_space: assert (!(push && count == 2'd2));
    end
  end

endmodule
