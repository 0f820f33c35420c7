// Signed multiplier in two stages: split partial products, then the final add.
module top_eigen_mult #(
  parameter int A_WIDTH = 17,
  parameter int B_WIDTH = 16
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product  // of a and b one clock earlier
);

  localparam int LOW = 8;

  logic signed [A_WIDTH+B_WIDTH-LOW-1:0] high_part;
  logic signed [A_WIDTH+LOW-1:0]         low_part;

  // PARTIAL PRODUCTS
  always_ff @(posedge clk) begin
    high_part <= a * $signed(b[B_WIDTH-1:LOW]);
    low_part <= a * $signed({1'b0, b[LOW-1:0]});
  end

  // FINAL ADD
  assign product = ((A_WIDTH+B_WIDTH)'(high_part) <<< LOW) + (A_WIDTH+B_WIDTH)'(low_part);

endmodule
