// Search-space hashing of the slot.
// Y of every search space is first stepped n_s + 1 times through a five-stage
// modular multiplier, the four spaces taking turns. Then, for every space and
// level, Y mod floor(N_CCE / L) and the step floor(N_CCE / M_L) are found bit by
// bit, and the M_L candidate nodes are pushed into a small list of that space
// and level. The walk compares the node it has just summed against all lists.
module pdcch_scorer_hash
  import pdcch_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                start,
  input  logic [6:0]                          slot_number,
  input  logic [NUM_CORESETS*8-1:0]           cs_cces,
  input  logic [NUM_SEARCH_SPACES-1:0]        ss_enable,
  input  logic [NUM_SEARCH_SPACES*2-1:0]      ss_coreset,
  input  logic [NUM_SEARCH_SPACES-1:0]        ss_ue,
  input  logic [NUM_SEARCH_SPACES*16-1:0]     ss_rnti,
  input  logic [NUM_SEARCH_SPACES*20-1:0]     ss_cands,
  output logic                                done,

  input  logic [1:0]                          walk_coreset,
  input  logic [7:0]                          walk_cce,
  output logic [4:0][NUM_SEARCH_SPACES-1:0]   hit
);

  localparam int LEVELS = 5;
  localparam int SPACES = NUM_SEARCH_SPACES;
  localparam int ENTRIES = 8;
  localparam logic [16:0] MODULUS = 17'd65537;

  typedef enum logic [2:0] {
    IDLE,
    CHAIN,
    SETUP,
    DIVIDE,
    GENERATE
  } state_t;

  state_t state;

  // Y chains
  logic [2:0]               phase;
  logic [7:0]               round;
  logic [16:0]              chain_y;
  logic [1:0]               chain_space;
  logic [1:0]               chain_coreset;
  logic [16:0]              times_1;
  logic [18:0]              times_3;
  logic [19:0]              times_5;
  logic [23:0]              times_144;
  logic [1:0]               times_coreset;
  logic [23:0]              product_high;
  logic [23:0]              product_low;
  logic [23:0]              low_term;
  logic [31:0]              product;
  logic [17:0]              folded;
  logic [16:0]              unfolded;
  logic [16:0]              reduced;
  logic [SPACES-1:0][16:0]  space_y;
  logic                     last_round;

  // Per space and level
  logic [1:0]   pair_space;
  logic [2:0]   pair_level;
  logic         last_pair;
  logic [1:0]   setup_coreset;
  logic [31:0]  cces_table;
  logic [7:0]   setup_cces;
  logic [7:0]   setup_nodes;
  logic [3:0]   setup_cands;
  logic [3:0]   setup_count;
  logic         setup_used;

  logic [7:0]   pair_nodes;
  logic [3:0]   pair_count;
  logic [4:0]   step;
  logic [16:0]  y_shift;
  logic [7:0]   y_rem;
  logic [8:0]   y_trial;
  logic         y_fits;
  logic [7:0]   n_shift;
  logic [2:0]   n_rem;
  logic [7:0]   n_quo;
  logic [3:0]   n_trial;
  logic         n_fits;

  logic [7:0]   offset_sum;
  logic [2:0]   offset_rem;
  logic [3:0]   index;
  logic [7:0]   offset;
  logic [8:0]   node_sum;
  logic         node_wraps;
  logic [7:0]   node;
  logic [3:0]   rem_sum;
  logic         rem_carry;

  logic [SPACES-1:0]  linked;

  // Sequencing
  assign last_round = round == {1'b0, slot_number} + 8'd1;
  assign last_pair = pair_level == 3'd4 && pair_space == 2'(SPACES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
    end else if (start) begin
      state <= CHAIN;
      done <= 1'b0;
    end else begin
      case (state)
        CHAIN: begin
          if (last_round && phase == 3'd4) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          if (setup_used) begin
            state <= DIVIDE;
          end else if (last_pair) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
        DIVIDE: begin
          if (step == 5'd0) begin
            state <= GENERATE;
          end
        end
        GENERATE: begin
          if (index == pair_count - 4'd1) begin
            if (last_pair) begin
              state <= IDLE;
              done <= 1'b1;
            end else begin
              state <= SETUP;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pair_space <= '0;
      pair_level <= '0;
    end else if ((state == SETUP && !setup_used) || (state == GENERATE && index == pair_count - 4'd1)) begin
      if (pair_level == 3'd4) begin
        pair_level <= '0;
        pair_space <= pair_space + 2'd1;
      end else begin
        pair_level <= pair_level + 3'd1;
      end
    end
  end

  // Modular multiplier ring
  // A_p is 155 * 256 plus 147, 149 or 159, built from 3y, 5y and 144y so that
  // no stage holds more than one addition. A value leaving the fold stage
  // re-enters chain_y five cycles after it left it, and the four spaces take
  // four of the five slots. Since 2^16 = -1 mod 65537, the product folds to
  // its low half minus its high half.
  assign chain_coreset = ss_coreset[2*chain_space +: 2];

  always_comb begin
    case (times_coreset)
      2'd1: low_term = {4'd0, times_5} + times_144;
      2'd2: low_term = 24'({times_5, 5'd0} - {8'd0, times_1});
      default: low_term = {5'd0, times_3} + times_144;
    endcase
  end

  assign unfolded = folded[16:0] + MODULUS;
  assign reduced = folded[17] ? unfolded : folded[16:0];

  always_ff @(posedge clk) begin
    if (start) begin
      phase <= '0;
      round <= '0;
    end else if (state == CHAIN) begin
      if (phase == 3'd4) begin
        phase <= '0;
        round <= round + 8'd1;
      end else begin
        phase <= phase + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == CHAIN) begin
      chain_y <= (round == 8'd0) ? {1'b0, ss_rnti[16*phase[1:0] +: 16]} : reduced;
      chain_space <= phase[1:0];
      times_1 <= chain_y;
      times_3 <= {chain_y, 1'b0} + {2'd0, chain_y};
      times_5 <= {chain_y, 2'b0} + {3'd0, chain_y};
      times_144 <= {chain_y, 7'd0} + {3'd0, chain_y, 4'd0};
      times_coreset <= chain_coreset;
      product_high <= 24'({times_5, 5'd0} - {5'd0, times_5});
      product_low <= low_term;
      product <= {product_high, 8'd0} + {8'd0, product_low};
      folded <= {2'b0, product[15:0]} - {2'b0, product[31:16]};
      if (last_round && phase != 3'd4) begin
        space_y[phase[1:0]] <= reduced;
      end
    end
  end

  // Pair setup
  assign setup_coreset = ss_coreset[2*pair_space +: 2];
  // A space linked to the missing CORESET 3 gets no candidates
  assign cces_table = {8'd0, cs_cces};
  assign setup_cces = cces_table[8*setup_coreset +: 8];
  assign setup_nodes = setup_cces >> pair_level;
  assign setup_cands = ss_cands[20*pair_space + 4*pair_level +: 4];
  assign setup_count = setup_cands[3] ? 4'd8 : setup_cands;
  assign setup_used = ss_enable[pair_space] && setup_count != 4'd0 && setup_nodes != 8'd0;

  // Y mod floor(N_CCE / L) and N_CCE / M_L, restoring, one bit a cycle
  assign y_trial = {y_rem, y_shift[16]};
  assign y_fits = y_trial >= {1'b0, pair_nodes};
  assign n_trial = {n_rem, n_shift[7]};
  assign n_fits = n_trial >= pair_count;

  always_ff @(posedge clk) begin
    case (state)
      SETUP: begin
        pair_nodes <= setup_nodes;
        pair_count <= setup_count;
        step <= 5'd16;
        y_shift <= ss_ue[pair_space] ? space_y[pair_space] : '0;
        y_rem <= '0;
        n_shift <= setup_cces;
        n_rem <= '0;
      end
      DIVIDE: begin
        step <= step - 5'd1;
        y_shift <= {y_shift[15:0], 1'b0};
        y_rem <= y_fits ? 8'(y_trial - {1'b0, pair_nodes}) : y_trial[7:0];
        if (step < 5'd8) begin
          n_shift <= {n_shift[6:0], 1'b0};
          n_rem <= n_fits ? 3'(n_trial - pair_count) : n_trial[2:0];
          n_quo <= {n_quo[6:0], n_fits};
        end
      end
      default: begin
      end
    endcase
  end

  // Candidate nodes
  // offset_sum and offset_rem hold floor(m N_CCE / M_L) and its remainder, so
  // the offset floor(m N_CCE / (L M_L)) is a shift. Y mod the node count plus
  // the offset is below twice the node count, so one subtraction wraps it.
  assign offset = offset_sum >> pair_level;
  assign node_sum = {1'b0, y_rem} + {1'b0, offset};
  assign node_wraps = node_sum >= {1'b0, pair_nodes};
  assign node = node_wraps ? 8'(node_sum - {1'b0, pair_nodes}) : node_sum[7:0];
  assign rem_sum = {1'b0, offset_rem} + {1'b0, n_rem};
  assign rem_carry = rem_sum >= pair_count;

  always_ff @(posedge clk) begin
    if (state == DIVIDE) begin
      offset_sum <= '0;
      offset_rem <= '0;
      index <= '0;
    end else if (state == GENERATE) begin
      offset_sum <= offset_sum + n_quo + {7'd0, rem_carry};
      offset_rem <= rem_carry ? 3'(rem_sum - pair_count) : rem_sum[2:0];
      index <= index + 4'd1;
    end
  end

  // Candidate lists and match
  for (genvar space = 0; space < SPACES; space++) begin : g_space
    assign linked[space] = ss_enable[space] && ss_coreset[2*space +: 2] == walk_coreset;

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int WIDTH = 8 - level;
      logic                            push;
      logic [ENTRIES-1:0][WIDTH-1:0]   entries;
      logic [ENTRIES-1:0]              filled;
      logic [ENTRIES-1:0]              match;

      assign push = state == GENERATE && pair_space == 2'(space) && pair_level == 3'(level);

      always_ff @(posedge clk) begin
        if (!rst_n || start) begin
          filled <= '0;
        end else if (push) begin
          filled <= {filled[ENTRIES-2:0], 1'b1};
        end
      end

      always_ff @(posedge clk) begin
        if (push) begin
          entries <= {entries[ENTRIES-2:0], node[WIDTH-1:0]};
        end
      end

      for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
        assign match[entry] = filled[entry] && entries[entry] == walk_cce[7:level];
      end

      assign hit[level][space] = linked[space] && |match;
    end
  end

endmodule
