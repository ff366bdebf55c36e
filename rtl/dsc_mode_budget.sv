module dsc_mode_budget (
  input  logic [2:0][2:0] level,
  input  logic flat_present,
  input  logic signed [15:0] allowance,
  output logic [7:0] bits_m,
  output logic ich_cheaper,
  output logic m_fits,
  output logic ich_fits,
  output logic signed [9:0] budget_m,
  output logic signed [9:0] budget_ich
);

  // room for a group's bits after its mode header
  logic signed [15:0] room_budget;
  logic signed [9:0] room;

  assign room_budget = allowance - 16'sd1 - 16'(flat_present);

  always_comb begin
    if (room_budget > 16'sd255) begin
      room = 10'sd255;
    end else if (room_budget < -16'sd1) begin
      room = -10'sd1;
    end else begin
      room = 10'(room_budget);
    end
  end

  // the other modes' sizes and what each leaves P-mode
  logic [7:0] bits_ich;
  logic signed [9:0] room_m;
  logic signed [9:0] room_ich;

  assign bits_m = 8'd2 + 8'(flat_present) + 8'd3 * (8'd26 - 8'(level[0]) - 8'(level[1]) - 8'(level[2]));
  assign bits_ich = 8'd17 + 8'(flat_present);
  assign ich_cheaper = bits_ich <= bits_m;

  assign room_m = 10'(bits_m) - 10'd1 - 10'(flat_present);
  assign room_ich = 10'sd16;
  assign m_fits = room_m <= room;
  assign ich_fits = room_ich <= room;
  assign budget_m = m_fits ? room_m : room;
  assign budget_ich = ich_fits ? room_ich : room;

endmodule
