// Distortion and rate, pipeline cycles 4 and 5.
// Cycle 4 squares the five errors and forms the rate of every candidate level for each
// of the eight activities of the coefficient's region. Cycle 5 is the rate loop: each
// origin state selects its rates by the one-hot activity of its template after n - 2,
// and twelve branch-cost units add lambda times rate to the distortion.
// The block's lambda arrives two cycles after lam_req and moves with the block's first
// coefficient, so a block of one coefficient can be followed at once by the next.
module dq_rate
  import dq_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // lambda of the block
  input  logic                             lambda_load,
  input  logic                             lambda_advance,
  input  logic [LAMBDA_BITS-1:0]           lam_data,

  // candidates, cycle 4: even Q0, odd Q0, even Q1, odd Q1
  input  logic                             cand_valid,
  input  logic                             cand_first,
  input  logic                             cand_last,
  input  logic                             cand_sign,
  input  logic [1:0][14:0]                 cand_low,
  input  logic [14:0]                      cand_zero_error,
  input  logic                             cand_zero_saturated,
  input  logic [3:0][9:0]                  cand_error,
  input  logic [3:0][2:0]                  cand_class,
  input  logic [3:0][3:0]                  cand_golomb,
  input  logic [3:0]                       cand_shift,

  // rate-table rows of the region, one per activity
  input  logic [7:0][6:0]                  rate_zero,
  input  logic [7:0][7:0]                  rate_one,
  input  logic [7:0][8:0]                  rate_two,
  input  logic [7:0][8:0]                  rate_three,
  input  logic [7:0][8:0]                  rate_even_big,
  input  logic [7:0][8:0]                  rate_odd_big,

  // templates after n - 2, one-hot activity per state
  input  logic [3:0][7:0]                  activity,

  // stage status and branch costs in cycle 6: zero, even and odd candidate of each origin
  output logic                             rate_valid,
  output logic                             branch_valid,
  output logic                             branch_first,
  output logic                             branch_last,
  output logic                             branch_penultimate,
  output logic                             branch_sign,
  output logic [1:0][14:0]                 branch_low,
  output logic [3:0][2:0][BRANCH_BITS:0]   branch_cost
);

  localparam logic [BRANCH_BITS-1:0] BRANCH_MAX = '1;

  // stage valids and gates
  logic lambda_in_clk;
  logic lambda_stage_clk;
  logic lambda_block_clk;
  logic rate_clk;
  logic branch_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_valid <= 1'b0;
      branch_valid <= 1'b0;
    end else begin
      rate_valid <= cand_valid;
      branch_valid <= rate_valid;
    end
  end

  dq_clock_gate u_lambda_in_gate (
    .clk         (clk),
    .enable      (lambda_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (lambda_in_clk)
  );

  dq_clock_gate u_lambda_stage_gate (
    .clk         (clk),
    .enable      (lambda_advance | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (lambda_stage_clk)
  );

  dq_clock_gate u_lambda_block_gate (
    .clk         (clk),
    .enable      ((cand_valid & cand_first) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (lambda_block_clk)
  );

  dq_clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (cand_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (rate_clk)
  );

  dq_clock_gate u_branch_gate (
    .clk         (clk),
    .enable      (rate_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (branch_clk)
  );

  // lambda pipeline
  logic [LAMBDA_BITS-1:0] lambda_in;
  logic [LAMBDA_BITS-1:0] lambda_stage;
  logic [LAMBDA_BITS-1:0] lambda;
  logic [LAMBDA_BITS+1:0] lambda3;

  always_ff @(posedge lambda_in_clk) begin
    lambda_in <= lam_data;
  end

  always_ff @(posedge lambda_stage_clk) begin
    lambda_stage <= lambda_in;
  end

  always_ff @(posedge lambda_block_clk) begin
    lambda <= lambda_stage;
    lambda3 <= {1'b0, lambda_stage, 1'b0} + {2'b00, lambda_stage};
  end

  // cycle 4: distortion
  // An error of 2^15 or more saturates at every QP, so the zero candidate squares 15 bits.
  // The other errors are at most 512, and 512 is the only one with bit 9 set.
  logic [4:0][BRANCH_BITS-1:0] distortion;
  logic [29:0]                 zero_square;
  logic [39:0]                 zero_scaled;

  dq_square #(.WIDTH(15)) u_zero_square (
    .value  (cand_zero_error),
    .square (zero_square)
  );

  assign zero_scaled = 40'(zero_square) << cand_shift;
  assign distortion[0] = (cand_zero_saturated | (|zero_scaled[39:29])) ? BRANCH_MAX : zero_scaled[28:9];

  for (genvar index = 0; index < 4; index++) begin : g_square
    logic [17:0] low_square;
    logic [18:0] square;
    logic [28:0] scaled;

    dq_square #(.WIDTH(9)) u_square (
      .value           (cand_error[index][8:0]),
      .square          (low_square)
    );

    assign square = cand_error[index][9] ? 19'h40000 : {1'b0, low_square};
    assign scaled = 29'(square) << cand_shift;
    assign distortion[index+1] = scaled[28:9];
  end

  // cycle 4: rates by activity
  // The exp-Golomb suffix of a level from 4 up is 16 * (2 * prefix + 1).
  logic [3:0][7:0][9:0] rate;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      logic [8:0] suffix;
      suffix = {cand_golomb[index], 1'b1, 4'b0000};
      for (int active = 0; active < 8; active++) begin
        logic [2:0][9:0] by_class;
        if (index[0]) begin
          by_class[0] = 10'(rate_one[active]);
          by_class[1] = 10'(rate_three[active]);
          by_class[2] = 10'(rate_odd_big[active]) + 10'(suffix);
        end else begin
          by_class[0] = 10'(rate_zero[active]);
          by_class[1] = 10'(rate_two[active]);
          by_class[2] = 10'(rate_even_big[active]) + 10'(suffix);
        end
        rate[index][active] = ({10{cand_class[index][0]}} & by_class[0])
                            | ({10{cand_class[index][1]}} & by_class[1])
                            | ({10{cand_class[index][2]}} & by_class[2]);
      end
    end
  end

  // rate stage registers
  logic                        rate_first;
  logic                        rate_last;
  logic                        rate_sign;
  logic [1:0][14:0]            rate_low;
  logic [4:0][BRANCH_BITS-1:0] rate_distortion;
  logic [7:0][6:0]             rate_zero_level;
  logic [3:0][7:0][9:0]        rate_level;

  always_ff @(posedge rate_clk) begin
    rate_first <= cand_first;
    rate_last <= cand_last;
    rate_sign <= cand_sign;
    rate_low <= cand_low;
    rate_distortion <= distortion;
    rate_zero_level <= rate_zero;
    rate_level <= rate;
  end

  // cycle 5: rate loop
  logic [4:0][BRANCH_BITS:0]      distortion_max;
  logic [3:0][2:0][BRANCH_BITS:0] cost;

  always_comb begin
    for (int index = 0; index < 5; index++) begin
      distortion_max[index] = {1'b0, rate_distortion[index]} + {1'b0, BRANCH_MAX};
    end
  end

  for (genvar origin = 0; origin < 4; origin++) begin : g_origin
    localparam int QUANTIZER = origin / 2;

    dq_branch_cost #(.RATE_BITS(7)) u_zero (
      .activity        (activity[origin]),
      .rates           (rate_zero_level),
      .lambda          (lambda),
      .lambda3         (lambda3),
      .distortion      (rate_distortion[0]),
      .distortion_max  (distortion_max[0]),
      .branch_cost     (cost[origin][0])
    );

    dq_branch_cost #(.RATE_BITS(10)) u_even (
      .activity        (activity[origin]),
      .rates           (rate_level[2*QUANTIZER]),
      .lambda          (lambda),
      .lambda3         (lambda3),
      .distortion      (rate_distortion[2*QUANTIZER+1]),
      .distortion_max  (distortion_max[2*QUANTIZER+1]),
      .branch_cost     (cost[origin][1])
    );

    dq_branch_cost #(.RATE_BITS(10)) u_odd (
      .activity        (activity[origin]),
      .rates           (rate_level[2*QUANTIZER+1]),
      .lambda          (lambda),
      .lambda3         (lambda3),
      .distortion      (rate_distortion[2*QUANTIZER+2]),
      .distortion_max  (distortion_max[2*QUANTIZER+2]),
      .branch_cost     (cost[origin][2])
    );
  end

  always_ff @(posedge branch_clk) begin
    branch_first <= rate_first;
    branch_last <= rate_last;
    branch_penultimate <= cand_valid & cand_last & !cand_first;
    branch_sign <= rate_sign;
    branch_low <= rate_low;
    branch_cost <= cost;
  end

endmodule
