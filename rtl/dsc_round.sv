module dsc_round (
  input  logic [6:0] half,
  input  logic [6:0] mask,
  input  logic signed [8:0] source,
  output logic signed [10:0] up_floor,
  output logic signed [10:0] down_floor,
  output logic [6:0] up_low
);

  logic signed [10:0] limit;
  logic signed [10:0] floor_mask;
  logic signed [10:0] up;
  logic signed [10:0] down;

  assign limit = {4'b0000, half};
  assign floor_mask = ~{4'b0000, mask};

  // source plus and minus half a step, split at the quantization level; the
  // lower floor is one step below the upper one whenever the level is not 0
  assign up = source + limit;
  assign down = source - limit;
  assign up_floor = up & floor_mask;
  assign down_floor = down & floor_mask;
  assign up_low = up[6:0] & mask;

endmodule
