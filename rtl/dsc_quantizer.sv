module dsc_quantizer #(
  parameter bit CHROMA = 1'b0
) (
  input  logic [6:0] half,
  input  logic signed [10:0] up_floor,
  input  logic signed [10:0] down_floor,
  input  logic [6:0] up_low,
  input  logic [6:0] prediction_low,
  input  logic negative,
  output logic signed [8:0] recon,
  output logic signed [10:0] high
);

  logic borrow;
  logic signed [10:0] unclamped;

  // the reconstruction keeps the prediction's bits below the level. The bits
  // above are those of the rounded source, one step lower when its low bits
  // fall below the prediction's. A negative residual rounds from one less,
  // which turns the strict compare into less-or-equal.
  always_comb begin
    if (negative && half != 7'd0) begin
      borrow = up_low <= prediction_low;
    end else begin
      borrow = up_low < prediction_low;
    end
  end

  assign high = borrow ? down_floor : up_floor;
  assign unclamped = high | {4'b0000, prediction_low};

  always_comb begin
    recon = unclamped[8:0];
    if (CHROMA) begin
      if (!unclamped[10] && unclamped[9:8] != 2'b00) begin
        recon = 9'sd255;
      end else if (unclamped[10] && unclamped[9:8] != 2'b11) begin
        recon = -9'sd256;
      end
    end else begin
      if (unclamped[10]) begin
        recon = 9'sd0;
      end else if (unclamped[9:8] != 2'b00) begin
        recon = 9'sd255;
      end
    end
  end

endmodule
