// Lowest set bit of a vector, found by a balanced tree.
module retry_find_first #(
  parameter int WIDTH = 256,
  parameter int INDEX_W = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0] bits,
  output logic found,
  output logic [INDEX_W-1:0] index
);

  localparam int NODES = 2 * WIDTH - 1;

  // HEAP OF NODES
  // Node n has children 2n+1 and 2n+2, and the leaves hold bits in order from node WIDTH-1.
  logic node_any [NODES];
  logic [INDEX_W-1:0] node_index [NODES];

  for (genvar leaf = 0; leaf < WIDTH; leaf++) begin : g_leaf
    assign node_any[WIDTH - 1 + leaf] = bits[leaf];
    assign node_index[WIDTH - 1 + leaf] = INDEX_W'(leaf);
  end

  for (genvar node = 0; node < WIDTH - 1; node++) begin : g_node
    assign node_any[node] = node_any[2 * node + 1] | node_any[2 * node + 2];
    assign node_index[node] = node_any[2 * node + 1] ? node_index[2 * node + 1] : node_index[2 * node + 2];
  end

  assign found = node_any[0];
  assign index = node_index[0];

endmodule
