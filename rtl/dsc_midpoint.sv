module dsc_midpoint #(
  parameter bit CHROMA = 1'b0
) (
  input  logic [2:0] level,
  input  logic signed [8:0] source,
  input  logic signed [10:0] up_floor,
  input  logic signed [10:0] down_floor,
  input  logic [6:0] up_low,
  output logic signed [9:0] sample,
  output logic signed [8:0] recon
);

  logic negative;
  logic signed [10:0] high;
  logic signed [10:0] limited;
  logic signed [10:0] offset;

  // the midpoint is a multiple of every step, so the reconstruction is the
  // rounded source cut at the level, one step lower for a negative residual
  // whose rounded low bits are all zero.
  assign negative = CHROMA ? source[8] : !source[7];
  assign high = (negative && level != 3'd0 && up_low == 7'd0) ? down_floor : up_floor;

  // the sample has bd - level bits, so the top is one step below 256. Only
  // the top can be exceeded.
  always_comb begin
    if (!high[10] && high[9:8] != 2'b00) begin
      limited = 11'sd256 - (11'sd1 <<< level);
    end else begin
      limited = high;
    end
  end

  assign recon = limited[8:0];
  assign offset = CHROMA ? limited : limited - 11'sd128;
  assign sample = 10'(offset >>> level);

endmodule
