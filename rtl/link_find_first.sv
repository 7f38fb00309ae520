// Lowest set bit of a request vector, found by a balanced tree so the depth grows with the log of the width.
module link_find_first #(
  parameter int INDEX_W = 9
) (
  input  logic [(1<<INDEX_W)-1:0] request,
  output logic found,
  output logic [INDEX_W-1:0] index
);

  localparam int WIDTH = 1 << INDEX_W;

  for (genvar level = 0; level <= INDEX_W; level++) begin : g_level
    localparam int NODES = WIDTH >> level;
    logic [NODES-1:0] valid;
    logic [INDEX_W-1:0] position [NODES];

    if (level == 0) begin : g_leaf
      assign valid = request;
      for (genvar node = 0; node < NODES; node++) begin : g_node
        assign position[node] = '0;
      end
    end else begin : g_merge
      for (genvar node = 0; node < NODES; node++) begin : g_node
        logic low_valid;
        logic high_valid;
        assign low_valid = g_level[level-1].valid[2*node];
        assign high_valid = g_level[level-1].valid[2*node+1];
        assign valid[node] = low_valid | high_valid;
        assign position[node] = low_valid ? g_level[level-1].position[2*node]
                                          : (g_level[level-1].position[2*node+1] | INDEX_W'(1 << (level-1)));
      end
    end
  end

  assign found = g_level[INDEX_W].valid[0];
  assign index = g_level[INDEX_W].position[0];

endmodule
