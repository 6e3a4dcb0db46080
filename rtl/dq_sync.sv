// Two-flop synchronizer
module dq_sync #(
  parameter bit RESET = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic meta;
  logic stable;

  // first stage feeds only the second
  always_ff @(posedge clk) begin
    if (RESET && !rst_n) begin
      meta <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta <= data_in;
      stable <= meta;
    end
  end

  assign data_out = stable;

endmodule
