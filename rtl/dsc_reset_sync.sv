module dsc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic release_request,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] stages;

  // release_request may come from another clock domain, so the first
  // stage doubles as its synchronizer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], release_request};
    end
  end

  // scan test drives every reset straight from the pad
  assign rst_sync_n = test_mode ? rst_n : stages[1];

endmodule
