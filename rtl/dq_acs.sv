// Add-compare-select of one engine, pipeline cycle 6, and the column outputs of cycle 7.
// Each destination state has three candidates: the zero and even level from one origin
// and the odd level from the other. Candidate sums are 24-bit modular path costs, and
// x is below y when bit 23 of x - y is set. Every compare reduces its four terms in
// carry-save form and propagates only the sign, with the tie rule folded into the
// constant, so the loop is two carry-save levels, one carry chain and a one-hot select.
// The best state of the column just written is formed from the path-cost registers in
// the next cycle, both for the traceback and for the pruning that follows a group
// decision at columns 48, 64 and so on.
module dq_acs
  import dq_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // branch costs: zero, even and odd candidate of each origin
  input  logic                             branch_valid,
  input  logic                             branch_first,
  input  logic                             branch_last,
  input  logic                             branch_penultimate,
  input  logic                             branch_sign,
  input  logic [1:0][14:0]                 branch_low,
  input  logic [3:0][2:0][BRANCH_BITS:0]   branch_cost,

  // templates, one-hot activity per state
  output logic [3:0][7:0]                  activity,

  // columns to the traceback
  output logic                             col_valid,
  output logic                             col_first,
  output logic                             col_last,
  output logic [63:0]                      col_levels,
  output logic [1:0]                       col_best
);

  // origins of each destination, by the parity of the level
  localparam logic [3:0][1:0] EVEN_ORIGIN = {2'd3, 2'd1, 2'd2, 2'd0};
  localparam logic [3:0][1:0] ODD_ORIGIN = {2'd2, 2'd0, 2'd3, 2'd1};

  // state
  logic [3:0][COST_BITS-1:0]  path_cost;
  logic [3:0]                 live;
  logic [3:0][2:0]            previous;
  logic [2:0][3:0][1:0]       ancestor;
  logic [3:0][LEVEL_BITS-1:0] level;
  logic [3:0]                 column_low;
  logic [1:0]                 column_group;
  logic [1:0]                 column_slot;
  logic                       state_clk;

  dq_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (branch_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  // column position in the block
  // The slot of the ancestors set at column 16g + 15 is g mod 3. The same slot is
  // decided and pruned at column 16g + 48.
  logic [3:0] low_now;
  logic [1:0] group_now;
  logic [1:0] slot_now;
  logic       prune;
  logic       boundary;

  always_comb begin
    if (branch_first) begin
      low_now = '0;
      group_now = '0;
      slot_now = '0;
    end else begin
      low_now = column_low + 4'd1;
      group_now = column_group;
      slot_now = column_slot;
      if (column_low == 4'd15) begin
        if (column_group != 2'd3) begin
          group_now = column_group + 2'd1;
        end
        if (column_slot == 2'd2) begin
          slot_now = 2'd0;
        end else begin
          slot_now = column_slot + 2'd1;
        end
      end
    end
  end

  assign prune = !branch_first & (low_now == 4'd0) & (group_now == 2'd3);
  assign boundary = low_now == 4'd15;

  // best state of the column in the registers
  logic [3:0][3:0] beats;
  logic [3:0]      best;
  logic [1:0]      sigma;

  always_comb begin
    beats = '0;
    for (int first = 0; first < 4; first++) begin
      for (int second = first + 1; second < 4; second++) begin
        logic [COST_BITS:0] difference;
        difference = {path_cost[first], 1'b1} + {~path_cost[second], 1'b0};
        beats[first][second] = difference[COST_BITS];
        beats[second][first] = !difference[COST_BITS];
      end
    end
    for (int state = 0; state < 4; state++) begin
      best[state] = live[state];
      for (int other = 0; other < 4; other++) begin
        if (other != state) begin
          best[state] = best[state] & (!live[other] | beats[state][other]);
        end
      end
    end
  end

  assign col_best = {best[3] | best[2], best[3] | best[1]};

  always_comb begin
    sigma = '0;
    for (int state = 0; state < 4; state++) begin
      sigma = sigma | ({2{best[state]}} & ancestor[slot_now][state]);
    end
  end

  // origins entering the compare
  logic [3:0]                live_in;
  logic [3:0][COST_BITS-1:0] cost_in;
  logic [3:0][2:0]           previous_in;

  always_comb begin
    cost_in = path_cost;
    previous_in = previous;
    live_in = live;
    if (branch_first) begin
      cost_in[0] = '0;
      previous_in = '0;
      live_in = 4'b0001;
    end else if (prune) begin
      for (int state = 0; state < 4; state++) begin
        live_in[state] = live[state] & (ancestor[slot_now][state] == sigma);
      end
    end
  end

  // candidate sums
  logic [3:0][2:0][COST_BITS-1:0] candidate;

  always_comb begin
    for (int origin = 0; origin < 4; origin++) begin
      for (int kind = 0; kind < 3; kind++) begin
        candidate[origin][kind] = cost_in[origin] + COST_BITS'(branch_cost[origin][kind]);
      end
    end
  end

  // compares
  // Each compare forms x + a - y - b - k for the candidate x + a against the odd
  // candidate y + b, with k = 1 when ties go to x, from the registers rather than from
  // the sums. The complements of y and b bring in two ones, and 2 - k is folded into
  // the free low bits of the carry vectors.
  logic [3:0] zero_over_even;
  logic [3:0] zero_over_odd;
  logic [3:0] even_over_odd;

  for (genvar state = 0; state < 4; state++) begin : g_compare
    localparam int EVEN = int'(EVEN_ORIGIN[state]);
    localparam int ODD = int'(ODD_ORIGIN[state]);
    localparam int QUANTIZER = state % 2;

    logic [COST_BITS-1:0] shared_sum;
    logic [COST_BITS-1:0] shared_carry;
    logic [1:0]           over_odd;

    dq_carry_save #(.WIDTH(COST_BITS)) u_shared (
      .a     (cost_in[EVEN]),
      .b     (~cost_in[ODD]),
      .c     (~COST_BITS'(branch_cost[ODD][2])),
      .sum   (shared_sum),
      .carry (shared_carry)
    );

    for (genvar kind = 0; kind < 2; kind++) begin : g_kind
      logic [COST_BITS-1:0] compare_sum;
      logic [COST_BITS-1:0] compare_carry;
      logic [COST_BITS-1:0] difference;
      logic                 ties_to_odd;

      // ties go to the smaller magnitude: zero always, the even level when L is even
      if (kind == 0) begin : g_zero
        assign ties_to_odd = 1'b0;
      end else begin : g_even
        assign ties_to_odd = branch_low[QUANTIZER][0];
      end

      dq_carry_save #(.WIDTH(COST_BITS)) u_compare (
        .a     (shared_sum),
        .b     (shared_carry | COST_BITS'(1)),
        .c     (COST_BITS'(branch_cost[EVEN][kind])),
        .sum   (compare_sum),
        .carry (compare_carry)
      );

      assign difference = compare_sum + (compare_carry | COST_BITS'(ties_to_odd));
      assign over_odd[kind] = difference[COST_BITS-1];
    end

    assign zero_over_odd[state] = over_odd[0];
    assign even_over_odd[state] = over_odd[1];
    assign zero_over_even[state] = branch_cost[EVEN][0] <= branch_cost[EVEN][1];
  end

  // levels of the even and odd candidates
  // The two magnitudes are the low level L and L + 1. Negated, they are ~(L - 1) and ~L,
  // so one increment and one decrement give all four signed levels.
  logic [1:0][LEVEL_BITS-1:0] even_level;
  logic [1:0][LEVEL_BITS-1:0] odd_level;
  logic [1:0][2:0]            even_clipped;
  logic [1:0][2:0]            odd_clipped;

  always_comb begin
    for (int quantizer = 0; quantizer < 2; quantizer++) begin
      logic [LEVEL_BITS-1:0] low;
      logic [LEVEL_BITS-1:0] low_plus;
      logic [LEVEL_BITS-1:0] low_minus;
      logic [LEVEL_BITS-1:0] signed_low;
      logic [LEVEL_BITS-1:0] signed_high;
      logic [14:0]           even_magnitude;
      logic [14:0]           odd_magnitude;
      low = {1'b0, branch_low[quantizer]};
      low_plus = low + 16'd1;
      low_minus = low - 16'd1;
      signed_low = branch_sign ? ~low_minus : low;
      signed_high = branch_sign ? ~low : low_plus;
      if (low[0]) begin
        even_level[quantizer] = signed_high;
        odd_level[quantizer] = signed_low;
        even_magnitude = low_plus[14:0];
        odd_magnitude = low[14:0];
      end else begin
        even_level[quantizer] = signed_low;
        odd_level[quantizer] = signed_high;
        even_magnitude = low[14:0];
        odd_magnitude = low_plus[14:0];
      end
      even_clipped[quantizer] = (even_magnitude > 15'd4) ? 3'd4 : even_magnitude[2:0];
      odd_clipped[quantizer] = (odd_magnitude > 15'd4) ? 3'd4 : odd_magnitude[2:0];
    end
  end

  // The rate of the first two coefficients of a block reads the initial template. Their
  // rates read the activities written by the last two columns of earlier blocks, which
  // no other rate reads, so those two columns write activity 0 instead. That keeps the
  // forcing out of the rate loop.
  logic block_ending;

  assign block_ending = branch_last | branch_penultimate;

  // compare and select
  logic [3:0][COST_BITS-1:0]  path_next;
  logic [3:0]                 live_next;
  logic [3:0][2:0]            previous_next;
  logic [3:0][7:0]            activity_next;
  logic [2:0][3:0][1:0]       ancestor_next;
  logic [3:0][LEVEL_BITS-1:0] level_next;

  always_comb begin
    ancestor_next = ancestor;
    for (int state = 0; state < 4; state++) begin
      logic [1:0]           even_origin;
      logic [1:0]           odd_origin;
      logic                 quantizer;
      logic [COST_BITS-1:0] zero_sum;
      logic [COST_BITS-1:0] even_sum;
      logic [COST_BITS-1:0] odd_sum;
      logic                 even_live;
      logic                 odd_live;
      logic                 zero_wins;
      logic                 even_wins;
      logic                 odd_wins;
      logic [3:0]           zero_activity;
      logic [3:0]           even_activity;
      logic [3:0]           odd_activity;
      logic [7:0]           zero_onehot;
      logic [7:0]           even_onehot;
      logic [7:0]           odd_onehot;

      even_origin = EVEN_ORIGIN[state];
      odd_origin = ODD_ORIGIN[state];
      quantizer = state[0];
      zero_sum = candidate[even_origin][0];
      even_sum = candidate[even_origin][1];
      odd_sum = candidate[odd_origin][2];

      even_live = live_in[even_origin];
      odd_live = live_in[odd_origin];
      zero_wins = even_live & zero_over_even[state] & (zero_over_odd[state] | !odd_live);
      even_wins = even_live & !zero_over_even[state] & (even_over_odd[state] | !odd_live);
      odd_wins = odd_live & (!even_live | (zero_over_even[state] ? !zero_over_odd[state] : !even_over_odd[state]));

      path_next[state] = ({COST_BITS{zero_wins}} & zero_sum)
                       | ({COST_BITS{even_wins}} & even_sum)
                       | ({COST_BITS{odd_wins}} & odd_sum);
      live_next[state] = zero_wins | even_wins | odd_wins;
      level_next[state] = ({LEVEL_BITS{even_wins}} & even_level[quantizer])
                        | ({LEVEL_BITS{odd_wins}} & odd_level[quantizer]);
      previous_next[state] = ({3{even_wins}} & even_clipped[quantizer])
                           | ({3{odd_wins}} & odd_clipped[quantizer]);

      // templates: the activity adds the clipped level to the origin's own previous level
      zero_activity = {1'b0, previous_in[even_origin]};
      even_activity = {1'b0, even_clipped[quantizer]} + {1'b0, previous_in[even_origin]};
      odd_activity = {1'b0, odd_clipped[quantizer]} + {1'b0, previous_in[odd_origin]};
      for (int value = 0; value < 8; value++) begin
        zero_onehot[value] = block_ending ? (value == 0) : (zero_activity == 4'(value));
        even_onehot[value] = block_ending ? (value == 0) : ((even_activity > 4'd7) ? (value == 7) : (even_activity == 4'(value)));
        odd_onehot[value] = block_ending ? (value == 0) : ((odd_activity > 4'd7) ? (value == 7) : (odd_activity == 4'(value)));
      end
      activity_next[state] = ({8{zero_wins}} & zero_onehot)
                           | ({8{even_wins}} & even_onehot)
                           | ({8{odd_wins}} & odd_onehot)
                           | {7'd0, !(zero_wins | even_wins | odd_wins)};

      for (int slot = 0; slot < 3; slot++) begin
        ancestor_next[slot][state] = odd_wins ? ancestor[slot][odd_origin] : ancestor[slot][even_origin];
      end
      if (boundary) begin
        ancestor_next[slot_now][state] = 2'(state);
      end
    end
  end

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      activity <= {4{8'b0000_0001}};
    end else begin
      activity <= activity_next;
    end
  end

  always_ff @(posedge state_clk) begin
    path_cost <= path_next;
    live <= live_next;
    previous <= previous_next;
    ancestor <= ancestor_next;
    level <= level_next;
    column_low <= low_now;
    column_group <= group_now;
    column_slot <= slot_now;
  end

  // column outputs, cleared between columns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      col_valid <= 1'b0;
      col_first <= 1'b0;
      col_last <= 1'b0;
    end else begin
      col_valid <= branch_valid;
      col_first <= branch_valid & branch_first;
      col_last <= branch_valid & branch_last;
    end
  end

  assign col_levels = level;

endmodule
