// Reset synchronizer
module dq_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_early_n,
  output logic reset_out_n
);

  logic [1:0] assert_stage;
  logic [1:0] release_stage;

  // asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      assert_stage <= 2'b00;
    end else begin
      assert_stage <= {assert_stage[0], 1'b1};
    end
  end

  // Plain flops after the asynchronous pair, so the reset seen by every
  // synchronous flop and clock-gate override both asserts and releases on an edge.
  always_ff @(posedge clk) begin
    release_stage <= {release_stage[0], assert_stage[1]};
  end

  assign reset_early_n = release_stage[0];
  assign reset_out_n   = release_stage[1];

endmodule
