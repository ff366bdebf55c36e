module dsc_toggle_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic toggle,
  output logic pulse
);

  logic toggle_sync;
  logic toggle_seen;

  dsc_sync2 u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (toggle),
    .q     (toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
    end
  end

  assign pulse = toggle_sync ^ toggle_seen;

endmodule
