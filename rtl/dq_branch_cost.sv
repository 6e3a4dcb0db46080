// Branch cost of one candidate in the rate cycle: activity select, lambda times rate with
// saturation, plus distortion.
// The product uses radix-4 rows of 0, lambda, 2 lambda and 3 lambda in carry-save form.
// The distortion enters the tree shifted up by five, so the final add gives
// (lambda * rate >> 5) + distortion directly, while a separate carry chain finds the
// product's top bit for the saturation.
module dq_branch_cost
  import dq_pkg::*;
#(
  parameter int RATE_BITS = 10
) (
  input  logic [7:0]                   activity,
  input  logic [7:0][RATE_BITS-1:0]    rates,
  input  logic [LAMBDA_BITS-1:0]       lambda,
  input  logic [LAMBDA_BITS+1:0]       lambda3,
  input  logic [BRANCH_BITS-1:0]       distortion,
  input  logic [BRANCH_BITS:0]         distortion_max,
  output logic [BRANCH_BITS:0]         branch_cost
);

  localparam int WIDTH = BRANCH_BITS + 6;
  localparam int DIGITS = (RATE_BITS + 1) / 2;

  // activity select
  logic [RATE_BITS-1:0] rate;

  always_comb begin
    rate = '0;
    for (int index = 0; index < 8; index++) begin
      rate = rate | ({RATE_BITS{activity[index]}} & rates[index]);
    end
  end

  // partial products
  logic [2*DIGITS-1:0]         digits;
  logic [DIGITS-1:0][WIDTH-1:0] row;

  assign digits = (2 * DIGITS)'(rate);

  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      logic [LAMBDA_BITS+1:0] multiple;
      case (digits[2*digit +: 2])
        2'd0: multiple = '0;
        2'd1: multiple = {2'b00, lambda};
        2'd2: multiple = {1'b0, lambda, 1'b0};
        default: multiple = lambda3;
      endcase
      row[digit] = WIDTH'(multiple) << (2 * digit);
    end
  end

  // reduction
  logic [WIDTH-1:0] level1_sum;
  logic [WIDTH-1:0] level1_carry;
  logic [WIDTH-1:0] level2_sum;
  logic [WIDTH-1:0] level2_carry;
  logic [WIDTH-1:0] product_sum;
  logic [WIDTH-1:0] product_carry;
  logic [WIDTH-1:0] total_sum;
  logic [WIDTH-1:0] total_carry;

  dq_carry_save #(.WIDTH(WIDTH)) u_level1 (
    .a     (row[0]),
    .b     (row[1]),
    .c     (row[2]),
    .sum   (level1_sum),
    .carry (level1_carry)
  );

  dq_carry_save #(.WIDTH(WIDTH)) u_level2 (
    .a     (level1_sum),
    .b     (level1_carry),
    .c     (row[3]),
    .sum   (level2_sum),
    .carry (level2_carry)
  );

  if (DIGITS > 4) begin : g_fifth_row
    dq_carry_save #(.WIDTH(WIDTH)) u_level3 (
      .a     (level2_sum),
      .b     (level2_carry),
      .c     (row[4]),
      .sum   (product_sum),
      .carry (product_carry)
    );
  end else begin : g_four_rows
    assign product_sum = level2_sum;
    assign product_carry = level2_carry;
  end

  dq_carry_save #(.WIDTH(WIDTH)) u_distortion (
    .a     (product_sum),
    .b     (product_carry),
    .c     ({1'b0, distortion, 5'b00000}),
    .sum   (total_sum),
    .carry (total_carry)
  );

  // saturation and final add
  logic             saturated;
  logic [WIDTH-1:0] total;

  if (LAMBDA_BITS + RATE_BITS > BRANCH_BITS + 5) begin : g_saturation
    logic [WIDTH-1:0] product;

    assign product = product_sum + product_carry;
    assign saturated = product[WIDTH-1];
  end else begin : g_no_saturation
    assign saturated = 1'b0;
  end

  assign total = total_sum + total_carry;
  assign branch_cost = saturated ? distortion_max : total[WIDTH-1:5];

endmodule
