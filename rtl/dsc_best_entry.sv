module dsc_best_entry #(
  parameter int COUNT = 16
) (
  input  logic [COUNT-1:0] valid,
  input  logic [COUNT-1:0][8:0] error,
  output logic best_valid,
  output logic [4:0] best_index,
  output logic [8:0] best_error
);

  // binary tree over 32 leaves in index order; unused leaves are invalid. The
  // right branch wins only with a strictly smaller error, so the lowest index
  // wins a tie.
  logic [62:0] node_valid;
  logic [62:0][8:0] node_error;
  logic [62:0][4:0] node_index;

  for (genvar leaf = 0; leaf < 32; leaf++) begin : g_leaf
    if (leaf < COUNT) begin : g_used
      assign node_valid[31 + leaf] = valid[leaf];
      assign node_error[31 + leaf] = error[leaf];
    end else begin : g_unused
      assign node_valid[31 + leaf] = 1'b0;
      assign node_error[31 + leaf] = '1;
    end
    assign node_index[31 + leaf] = 5'(leaf);
  end

  for (genvar node = 0; node < 31; node++) begin : g_node
    logic take_right;
    assign take_right = node_valid[2*node + 2] && (!node_valid[2*node + 1] || node_error[2*node + 2] < node_error[2*node + 1]);
    assign node_valid[node] = node_valid[2*node + 1] | node_valid[2*node + 2];
    assign node_error[node] = take_right ? node_error[2*node + 2] : node_error[2*node + 1];
    assign node_index[node] = take_right ? node_index[2*node + 2] : node_index[2*node + 1];
  end

  assign best_valid = node_valid[0];
  assign best_index = node_index[0];
  assign best_error = node_error[0];

endmodule
