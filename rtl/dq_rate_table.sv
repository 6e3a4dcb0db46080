// Rate table of one engine: 2*CLASSES rows, written by the converter's passes and read
// by the distortion stage eight rows (one per activity) at a time.
// A row is kept as the six bin-cost sums that the rate of a level needs, formed once when
// the row is written. The converter's costs are at most 112, so b0 fits 7 bits, the
// level-1 sum 8 bits and the four sums of five terms 9 bits (51 bits instead of 64).
module dq_rate_table
  import dq_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // converter
  input  logic                    tbl_we,
  input  logic [6:0]              tbl_row,
  input  logic [63:0]             tbl_data,

  // read by position region, one-hot
  input  logic [2*REGIONS-1:0]    read_group,
  output logic [7:0][6:0]         rate_zero,
  output logic [7:0][7:0]         rate_one,
  output logic [7:0][8:0]         rate_two,
  output logic [7:0][8:0]         rate_three,
  output logic [7:0][8:0]         rate_even_big,
  output logic [7:0][8:0]         rate_odd_big
);

  localparam int ENTRY_BITS = 51;

  // boundary flops
  logic             write_pending;
  logic [6:0]       write_row;
  logic [7:0][6:0]  bin_cost;
  logic             input_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= tbl_we;
    end
  end

  dq_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (tbl_we | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    write_row <= tbl_row;
    for (int index = 0; index < 8; index++) begin
      bin_cost[index] <= tbl_data[8*index +: 7];
    end
  end

  // row sums
  logic [8:0]            common;
  logic [ENTRY_BITS-1:0] entry;

  assign common = 9'(bin_cost[1]) + 9'(bin_cost[3]) + 9'd16;
  assign entry[6:0] = bin_cost[0];
  assign entry[14:7] = 8'(bin_cost[1]) + 8'(bin_cost[2]) + 8'd16;
  assign entry[23:15] = common + 9'(bin_cost[4]) + 9'(bin_cost[6]);
  assign entry[32:24] = common + 9'(bin_cost[5]) + 9'(bin_cost[6]);
  assign entry[41:33] = common + 9'(bin_cost[4]) + 9'(bin_cost[7]);
  assign entry[50:42] = common + 9'(bin_cost[5]) + 9'(bin_cost[7]);

  // rows, each on its own gate
  logic [TABLE_ROWS-1:0][ENTRY_BITS-1:0] rows;

  for (genvar row = 0; row < TABLE_ROWS; row++) begin : g_row
    logic                  row_clk;
    logic [ENTRY_BITS-1:0] stored;

    dq_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write_pending & (write_row == 7'(row))) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      stored <= entry;
    end

    assign rows[row] = stored;
  end

  // read
  logic [7:0][ENTRY_BITS-1:0] selected;

  always_comb begin
    for (int activity = 0; activity < 8; activity++) begin
      selected[activity] = '0;
      for (int group = 0; group < 2 * REGIONS; group++) begin
        selected[activity] = selected[activity] | ({ENTRY_BITS{read_group[group]}} & rows[8*group+activity]);
      end
      rate_zero[activity] = selected[activity][6:0];
      rate_one[activity] = selected[activity][14:7];
      rate_two[activity] = selected[activity][23:15];
      rate_three[activity] = selected[activity][32:24];
      rate_even_big[activity] = selected[activity][41:33];
      rate_odd_big[activity] = selected[activity][50:42];
    end
  end

endmodule
