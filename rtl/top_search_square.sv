// Square of a signed 19-bit value in two stages.
module top_search_square (
  input  logic               clk,
  input  logic signed [18:0] value,
  output logic        [37:0] square  // of the value one clock earlier
);

  localparam int LOW = 8;

  logic signed [29:0] high_part;
  logic signed [27:0] low_part;

  // PARTIAL PRODUCTS
  always_ff @(posedge clk) begin
    high_part <= value * $signed(value[18:LOW]);
    low_part <= value * $signed({1'b0, value[LOW-1:0]});
  end

  // FINAL ADD
  assign square = 38'((38'(high_part) <<< LOW) + 38'(low_part));

endmodule
