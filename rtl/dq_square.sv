// Squarer with the partial-product matrix folded about its diagonal
module dq_square #(
  parameter int WIDTH = 15
) (
  input  logic [WIDTH-1:0]   value,
  output logic [2*WIDTH-1:0] square
);

  logic [WIDTH-1:0][2*WIDTH-1:0] row;

  // bit i alone lands at 2i, each pair i < j once at i + j + 1
  always_comb begin
    for (int first = 0; first < WIDTH; first++) begin
      row[first] = '0;
      row[first][2*first] = value[first];
      for (int second = first + 1; second < WIDTH; second++) begin
        row[first][first+second+1] = value[first] & value[second];
      end
    end
  end

  always_comb begin
    square = '0;
    for (int index = 0; index < WIDTH; index++) begin
      square = square + row[index];
    end
  end

endmodule
