// Scaling and candidate levels, pipeline cycles 1 to 3.
// The magnitude is multiplied by the block's scale in two stages (radix-4 partial products
// of 0, S, 2S and 3S reduced to carry-save form, then the final add with the shift and
// clamp). Cycle 3 forms the low level of each quantizer, the even and odd candidates with
// their errors, and the rate class and exp-Golomb prefix of each nonzero candidate.
// Stage registers load only when their stage receives a coefficient, which also holds the
// multiplier inputs while the stage is empty.
module dq_candidate
  import dq_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // port register, block scale in cycle 1
  input  logic                        port_valid,
  input  logic                        port_first,
  input  logic                        port_last,
  input  logic [COEF_BITS-1:0]        port_coef,
  input  logic [9:0]                  port_pos,
  input  logic [3:0]                  port_size,
  input  logic                        port_chroma,
  input  logic [SCALE_BITS-1:0]       block_scale,
  input  logic [SCALE_BITS+1:0]       block_scale3,
  input  logic [3:0]                  block_shift,

  // stage status
  output logic                        front_busy,
  output logic                        lambda_load,
  output logic                        lambda_advance,

  // candidates in cycle 4: even Q0, odd Q0, even Q1, odd Q1
  output logic                        cand_valid,
  output logic                        cand_first,
  output logic                        cand_last,
  output logic                        cand_sign,
  output logic [1:0][14:0]            cand_low,
  output logic [14:0]                 cand_zero_error,
  output logic                        cand_zero_saturated,
  output logic [3:0][9:0]             cand_error,
  output logic [3:0][2:0]             cand_class,
  output logic [3:0][3:0]             cand_golomb,
  output logic [3:0]                  cand_shift,
  output logic [2*REGIONS-1:0]        cand_group
);

  localparam int GROUP_BITS = $clog2(2 * REGIONS);
  localparam logic [23:0] U_MAX = 24'd16776447;

  // stage valids
  logic valid1;
  logic valid2;
  logic valid3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      cand_valid <= 1'b0;
    end else begin
      valid1 <= port_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      cand_valid <= valid3;
    end
  end

  assign front_busy = valid1 | valid2 | valid3 | cand_valid;

  // stage gates
  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;
  logic stage4_clk;

  dq_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (port_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  dq_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (valid1 | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  dq_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (valid2 | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  dq_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (valid3 | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  // position region
  logic [10:0]           pos_plus;
  logic [3:0]            band;
  logic [3:0]            region;
  logic [GROUP_BITS-1:0] group0;

  assign pos_plus = {1'b0, port_pos} + 11'd1;

  always_comb begin
    band = '0;
    for (int index = 1; index < 11; index++) begin
      if (pos_plus[index]) begin
        band = 4'(index);
      end
    end
  end

  always_comb begin
    if (band <= {2'b00, port_size[3:2]}) begin
      region = '0;
    end else begin
      region = band - {2'b00, port_size[3:2]};
    end
    if (region > 4'(REGIONS - 1)) begin
      region = 4'(REGIONS - 1);
    end
  end

  assign group0 = port_chroma ? GROUP_BITS'(region) + GROUP_BITS'(REGIONS) : GROUP_BITS'(region);

  // cycle 0: magnitude
  logic [15:0]           magnitude1;
  logic                  sign1;
  logic                  first1;
  logic                  last1;
  logic [GROUP_BITS-1:0] group1;

  always_ff @(posedge stage1_clk) begin
    magnitude1 <= port_coef[15] ? 16'(-port_coef) : port_coef;
    sign1 <= port_coef[15];
    first1 <= port_first;
    last1 <= port_last;
    group1 <= group0;
  end

  // cycle 1: partial products and carry-save reduction
  logic [7:0][31:0] row;

  always_comb begin
    for (int digit = 0; digit < 8; digit++) begin
      logic [17:0] multiple;
      case (magnitude1[2*digit +: 2])
        2'd0: multiple = '0;
        2'd1: multiple = {2'b00, block_scale};
        2'd2: multiple = {1'b0, block_scale, 1'b0};
        default: multiple = block_scale3;
      endcase
      row[digit] = 32'(multiple) << (2 * digit);
    end
  end

  logic [31:0] level1_sum [2];
  logic [31:0] level1_carry [2];
  logic [31:0] level2_sum [2];
  logic [31:0] level2_carry [2];
  logic [31:0] level3_sum;
  logic [31:0] level3_carry;
  logic [31:0] level4_sum;
  logic [31:0] level4_carry;

  dq_carry_save #(.WIDTH(32)) u_level1a (
    .a     (row[0]),
    .b     (row[1]),
    .c     (row[2]),
    .sum   (level1_sum[0]),
    .carry (level1_carry[0])
  );

  dq_carry_save #(.WIDTH(32)) u_level1b (
    .a     (row[3]),
    .b     (row[4]),
    .c     (row[5]),
    .sum   (level1_sum[1]),
    .carry (level1_carry[1])
  );

  dq_carry_save #(.WIDTH(32)) u_level2a (
    .a     (level1_sum[0]),
    .b     (level1_carry[0]),
    .c     (level1_sum[1]),
    .sum   (level2_sum[0]),
    .carry (level2_carry[0])
  );

  dq_carry_save #(.WIDTH(32)) u_level2b (
    .a     (level1_carry[1]),
    .b     (row[6]),
    .c     (row[7]),
    .sum   (level2_sum[1]),
    .carry (level2_carry[1])
  );

  dq_carry_save #(.WIDTH(32)) u_level3 (
    .a     (level2_sum[0]),
    .b     (level2_carry[0]),
    .c     (level2_sum[1]),
    .sum   (level3_sum),
    .carry (level3_carry)
  );

  dq_carry_save #(.WIDTH(32)) u_level4 (
    .a     (level3_sum),
    .b     (level3_carry),
    .c     (level2_carry[1]),
    .sum   (level4_sum),
    .carry (level4_carry)
  );

  logic [31:0]           product_sum;
  logic [31:0]           product_carry;
  logic [3:0]            shift2;
  logic                  sign2;
  logic                  first2;
  logic                  last2;
  logic [GROUP_BITS-1:0] group2;

  always_ff @(posedge stage2_clk) begin
    product_sum <= level4_sum;
    product_carry <= level4_carry;
    shift2 <= block_shift;
    sign2 <= sign1;
    first2 <= first1;
    last2 <= last1;
    group2 <= group1;
  end

  assign lambda_load = valid2 & first2;

  // cycle 2: final add, shift by 6 + floor(qp / 6) and clamp
  logic [31:0] product;
  logic [31:0] scaled;
  logic [23:0] magnitude_u;

  assign product = product_sum + product_carry;
  assign scaled = product >> (5'd6 + {1'b0, shift2});
  assign magnitude_u = (scaled > 32'(U_MAX)) ? U_MAX : scaled[23:0];

  logic [23:0]           u3;
  logic [3:0]            shift3;
  logic                  sign3;
  logic                  first3;
  logic                  last3;
  logic [GROUP_BITS-1:0] group3;

  always_ff @(posedge stage3_clk) begin
    u3 <= magnitude_u;
    shift3 <= shift2;
    sign3 <= sign2;
    first3 <= first2;
    last3 <= last2;
    group3 <= group2;
  end

  assign lambda_advance = valid3 & first3;

  // cycle 3: low levels and errors of A and B
  logic [23:0]      u_half_up;
  logic [1:0][14:0] low;
  logic [1:0][9:0]  error_a;
  logic [1:0][9:0]  error_b;

  assign u_half_up = u3 + 24'd256;
  assign low[0] = u3[23:9];
  assign low[1] = u_half_up[23:9];
  assign error_a[0] = {1'b0, u3[8:0]};
  assign error_b[0] = 10'd512 - {1'b0, u3[8:0]};
  assign error_a[1] = (low[1] == 15'd0) ? {1'b0, u3[8:0]} : {1'b0, u_half_up[8:0]};
  assign error_b[1] = 10'd512 - {1'b0, u_half_up[8:0]};

  // even and odd candidates, rate class and exp-Golomb prefix
  // The class is one-hot: bit 0 for levels 0 and 1, bit 1 for 2 and 3, bit 2 from 4 up.
  // Above 3 the prefix is floor(log2(k / 2 - 1)), taken from the halved level.
  logic [3:0][9:0]  error;
  logic [3:0][2:0]  rate_class;
  logic [3:0][3:0]  golomb;

  always_comb begin
    for (int quantizer = 0; quantizer < 2; quantizer++) begin
      logic        odd;
      logic [13:0] half [2];
      odd = low[quantizer][0];
      half[0] = low[quantizer][14:1] + {13'd0, odd};
      half[1] = low[quantizer][14:1];
      error[2*quantizer] = odd ? error_b[quantizer] : error_a[quantizer];
      error[2*quantizer+1] = odd ? error_a[quantizer] : error_b[quantizer];
      for (int parity = 0; parity < 2; parity++) begin
        logic [13:0] remainder;
        remainder = half[parity] - 14'd1;
        rate_class[2*quantizer+parity][0] = half[parity] == 14'd0;
        rate_class[2*quantizer+parity][1] = half[parity] == 14'd1;
        rate_class[2*quantizer+parity][2] = half[parity] > 14'd1;
        golomb[2*quantizer+parity] = '0;
        for (int index = 1; index < 14; index++) begin
          if (remainder[index]) begin
            golomb[2*quantizer+parity] = 4'(index);
          end
        end
      end
    end
  end

  always_ff @(posedge stage4_clk) begin
    cand_first <= first3;
    cand_last <= last3;
    cand_sign <= sign3;
    cand_low <= low;
    cand_zero_error <= u3[14:0];
    cand_zero_saturated <= |u3[23:15];
    cand_error <= error;
    cand_class <= rate_class;
    cand_golomb <= golomb;
    cand_shift <= shift3;
    for (int group = 0; group < 2 * REGIONS; group++) begin
      cand_group[group] <= group3 == GROUP_BITS'(group);
    end
  end

endmodule
