// CCE-to-REG address generator. Up to three bundle cursors walk the
// interleaver in b' coordinates (row and column of bundle x), each stepping by
// the number of bundles in a CCE, so n_shift is never needed. A CCE is read in
// two cycles of three distinct banks each. All four front ends read the same
// bank addresses, each from its own copy of the address register.
module pdcch_addr_gen
  import pdcch_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   start,
  input  logic                                   interleaved,
  input  logic [1:0]                             bundle_code,
  input  logic [1:0]                             rows_code,
  input  logic [8:0]                             bundles,
  input  logic [8:0]                             columns,
  input  logic [7:0]                             base,
  input  logic [7:0]                             cces,

  // One copy for every gather (mode) and every front end (reads), each
  // beside its loads. The copies are equal, and keep stops synthesis from
  // merging them into one register again.
  (* keep *) output logic [NUM_ANTENNAS*2-1:0]           gather_mode,
  (* keep *) output logic [NUM_ANTENNAS*NUM_BANKS-1:0]   rd_enable,
  (* keep *) output logic [NUM_ANTENNAS*NUM_BANKS*8-1:0] rd_addr,
  (* keep *) output logic [NUM_ANTENNAS*NUM_LANES*2-1:0] rd_lane,
  output logic                                   addr_valid,
  output logic                                   addr_half,
  output logic                                   addr_first,
  output logic                                   addr_last
);

  localparam logic [1:0] MODE_L2 = 2'd0;
  localparam logic [1:0] MODE_L3 = 2'd1;
  localparam logic [1:0] MODE_L6 = 2'd2;
  localparam int CURSORS = 3;
  localparam int READS = 2 * NUM_LANES;

  // pass constants
  // This mode register serves stage 2 alone. It is kept, so that synthesis
  // does not replace it with one of the gathers' copies.
  (* keep *) logic [1:0] mode;
  logic [1:0] start_mode;
  logic [1:0] start_step;
  logic [2:0] start_rows;
  logic [1:0] step;
  logic [2:0] rows;
  logic [9:0] step_columns;
  logic [9:0] bundles_once;
  logic [9:0] bundles_twice;
  logic [7:0] base_q;
  logic [7:0] remaining;
  logic       running;
  logic       phase;
  logic       first_cce;

  // cursors
  logic [2:0] row [CURSORS];
  logic [8:0] column [CURSORS];
  logic [9:0] row_base [CURSORS];

  // stage 1: interleaver coordinates
  logic       valid1;
  logic       first1;
  logic       last1;
  logic [8:0] coordinate [CURSORS];
  logic       parity [CURSORS];

  // stage 2: bank and word offset of every read
  logic       valid2;
  logic       first2;
  logic       last2;
  logic [1:0] bank2 [READS];
  logic [7:0] offset2 [READS];

  // stage 3: bank and word
  logic       valid3;
  logic       first3;
  logic       last3;
  logic [1:0] bank3 [READS];
  logic [7:0] word3 [READS];

  logic       advance;

  always_comb begin
    start_mode = MODE_L6;
    start_step = 2'd1;
    start_rows = 3'd1;
    if (interleaved) begin
      case (bundle_code)
        2'd0: begin
          start_mode = MODE_L2;
          start_step = 2'd3;
        end
        2'd1: begin
          start_mode = MODE_L3;
          start_step = 2'd2;
        end
        default: ;
      endcase
      case (rows_code)
        2'd0: start_rows = 3'd2;
        2'd1: start_rows = 3'd3;
        default: start_rows = 3'd6;
      endcase
    end
  end

  // pass control
  assign advance = running && phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      phase <= 1'b0;
      remaining <= '0;
      first_cce <= 1'b0;
      mode <= MODE_L6;
      gather_mode <= {NUM_ANTENNAS{MODE_L6}};
    end else if (start) begin
      running <= 1'b1;
      phase <= 1'b0;
      remaining <= cces;
      first_cce <= 1'b1;
      mode <= start_mode;
      gather_mode <= {NUM_ANTENNAS{start_mode}};
    end else if (running) begin
      phase <= !phase;
      if (advance) begin
        if (remaining != 0) begin
          remaining <= remaining - 1'b1;
          first_cce <= 1'b0;
        end else if (!valid1 && !valid2) begin
          running <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      step <= start_step;
      rows <= start_rows;
      base_q <= base;
      bundles_once <= {1'b0, bundles};
      bundles_twice <= {bundles, 1'b0};
      case (start_step)
        2'd1: step_columns <= {1'b0, columns};
        2'd2: step_columns <= {columns, 1'b0};
        default: step_columns <= {columns, 1'b0} + {1'b0, columns};
      endcase
    end
  end

  // Cursor t starts at bundle x = t and steps by the bundles of one CCE,
  // keeping row = x mod R, column = x div R and row_base = row * C.
  always_ff @(posedge clk) begin
    if (start) begin
      for (int t = 0; t < CURSORS; t++) begin
        if (start_rows == 3'd1) begin
          row[t] <= 3'd0;
          column[t] <= 9'(t);
          row_base[t] <= 10'd0;
        end else if (start_rows == 3'd2 && t == 2) begin
          row[t] <= 3'd0;
          column[t] <= 9'd1;
          row_base[t] <= 10'd0;
        end else begin
          row[t] <= 3'(t);
          column[t] <= 9'd0;
          row_base[t] <= 10'(t) * {1'b0, columns};
        end
      end
    end else if (advance) begin
      for (int t = 0; t < CURSORS; t++) begin
        logic [3:0] stepped;
        stepped = {1'b0, row[t]} + {2'b00, step};
        if (stepped >= {rows, 1'b0}) begin
          row[t] <= 3'(stepped - {rows, 1'b0});
          column[t] <= column[t] + 9'd2;
          row_base[t] <= row_base[t] + step_columns - bundles_twice;
        end else if (stepped >= {1'b0, rows}) begin
          row[t] <= 3'(stepped - {1'b0, rows});
          column[t] <= column[t] + 9'd1;
          row_base[t] <= row_base[t] + step_columns - bundles_once;
        end else begin
          row[t] <= stepped[2:0];
          row_base[t] <= row_base[t] + step_columns;
        end
      end
    end
  end

  // stage 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else if (start) begin
      valid1 <= 1'b0;
    end else if (advance) begin
      valid1 <= remaining != 0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      first1 <= first_cce;
      last1 <= remaining == 8'd1;
      for (int t = 0; t < CURSORS; t++) begin
        coordinate[t] <= 9'(row_base[t] + {1'b0, column[t]});
        parity[t] <= row[t][0] ^ column[t][0];
      end
    end
  end

  // stage 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else if (start) begin
      valid2 <= 1'b0;
    end else if (advance) begin
      valid2 <= valid1;
    end
  end

  // For L = 2 the middle bundle is the one whose parity differs from the
  // other two, so that neither cycle reads a bank twice.
  always_ff @(posedge clk) begin
    if (advance) begin
      logic [1:0] middle;
      logic [1:0] leading;
      logic [1:0] trailing;
      logic [9:0] six;
      logic [9:0] slot;
      first2 <= first1;
      last2 <= last1;
      middle = parity[0] == parity[1] ? 2'd2 : parity[0] == parity[2] ? 2'd1 : 2'd0;
      leading = middle == 2'd0 ? 2'd1 : 2'd0;
      trailing = middle == 2'd2 ? 2'd1 : 2'd2;
      six = {coordinate[0][7:0], 2'b00} + {coordinate[0], 1'b0};
      for (int l = 0; l < READS; l++) begin
        case (mode)
          MODE_L2: begin
            logic [1:0] pick;
            pick = l < 2 ? leading : l < 4 ? middle : trailing;
            bank2[l] <= {parity[pick], 1'(l % 2)};
            offset2[l] <= coordinate[pick][8:1];
          end
          MODE_L3: begin
            slot = {coordinate[l / 3], 1'b0} + {1'b0, coordinate[l / 3]} + 10'(l % 3);
            bank2[l] <= slot[1:0];
            offset2[l] <= slot[9:2];
          end
          default: begin
            slot = six + 10'(l);
            bank2[l] <= slot[1:0];
            offset2[l] <= slot[9:2];
          end
        endcase
      end
    end
  end

  // stage 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
    end else if (start) begin
      valid3 <= 1'b0;
    end else if (advance) begin
      valid3 <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      first3 <= first2;
      last3 <= last2;
      for (int l = 0; l < READS; l++) begin
        bank3[l] <= bank2[l];
        word3[l] <= base_q + offset2[l];
      end
    end
  end

  // Address registers, one copy for every front end. The first half of a
  // CCE goes out in the cycle after stage 3 loads, the second half one later.
  // A bank that is not read keeps its address. The bank decode uses constant
  // indices only, because a loop of non-blocking writes to a variable
  // part-select keeps just the last write in Yosys.
  logic [NUM_BANKS-1:0]   enable_next;
  logic [NUM_BANKS*8-1:0] addr_next;
  logic [NUM_LANES*2-1:0] lane_next;

  always_comb begin
    enable_next = '0;
    addr_next = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int t = 0; t < NUM_LANES; t++) begin
        if (bank3[3*phase+t] == 2'(b)) begin
          enable_next[b] = 1'b1;
          addr_next[8*b +: 8] = word3[3*phase+t];
        end
      end
    end
    for (int t = 0; t < NUM_LANES; t++) begin
      lane_next[2*t +: 2] = bank3[3*phase+t];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_enable <= '0;
      addr_valid <= 1'b0;
    end else begin
      addr_valid <= valid3 && running;
      rd_enable <= valid3 && running ? {NUM_ANTENNAS{enable_next}} : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (valid3 && running) begin
      addr_half <= phase;
      addr_first <= first3;
      addr_last <= last3;
      rd_lane <= {NUM_ANTENNAS{lane_next}};
      for (int a = 0; a < NUM_ANTENNAS; a++) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          if (enable_next[b]) begin
            rd_addr[NUM_BANKS*8*a + 8*b +: 8] <= addr_next[8*b +: 8];
          end
        end
      end
    end
  end

  // no bank read twice in one cycle, on the first front end's lanes
  // The check runs from the first reset on, since a simulation may start from
  // any state.
  bit checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
                   !addr_valid || (rd_lane[1:0] != rd_lane[3:2] && rd_lane[1:0] != rd_lane[5:4]
                                   && rd_lane[3:2] != rd_lane[5:4]));

endmodule
