// Lowest set bit of a bit map of up to 256 bits, found by a balanced tree.
module top_lowest_free #(
  parameter int WIDTH = 256
) (
  input  logic [WIDTH-1:0] free,
  output logic             any,
  output logic [7:0]       index
);

  logic [255:0] leaves;
  logic [255:0] found [9];
  logic [7:0]   position [9][256];

  assign leaves = 256'(free);

  // TREE
  always_comb begin
    for (int node = 0; node < 256; node++) begin
      found[0][node] = leaves[node];
      position[0][node] = '0;
    end
    for (int level = 1; level <= 8; level++) begin
      for (int node = 0; node < 256; node++) begin
        found[level][node] = 1'b0;
        position[level][node] = '0;
      end
      for (int node = 0; node < (256 >> level); node++) begin
        found[level][node] = found[level-1][2*node] | found[level-1][2*node+1];
        position[level][node] = found[level-1][2*node] ? position[level-1][2*node] :
                                position[level-1][2*node+1] | (8'd1 << (level - 1));
      end
    end
  end

  assign any = found[8][0];
  assign index = position[8][0];

endmodule
