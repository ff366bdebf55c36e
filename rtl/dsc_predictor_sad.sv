module dsc_predictor_sad (
  input  logic [2:0][25:0] current,
  input  logic [2:0][25:0] reference,
  output logic [11:0] sad
);

  // |d| is taken as d ^ sign plus the sign bit, and the sign bits join the sum
  logic [8:0][9:0] difference;
  logic [8:0][8:0] folded;
  logic [8:0] negative;

  for (genvar p = 0; p < 3; p++) begin : pixels
    assign difference[3*p] = {2'b00, current[p][25:18]} - {2'b00, reference[p][25:18]};
    assign difference[3*p+1] = {current[p][17], current[p][17:9]} - {reference[p][17], reference[p][17:9]};
    assign difference[3*p+2] = {current[p][8], current[p][8:0]} - {reference[p][8], reference[p][8:0]};
  end

  for (genvar i = 0; i < 9; i++) begin : terms
    assign negative[i] = difference[i][9];
    assign folded[i] = difference[i][8:0] ^ {9{negative[i]}};
  end

  always_comb begin
    sad = 12'(negative[0]) + 12'(negative[1]) + 12'(negative[2]) + 12'(negative[3]) + 12'(negative[4])
        + 12'(negative[5]) + 12'(negative[6]) + 12'(negative[7]) + 12'(negative[8]);
    for (int i = 0; i < 9; i++) begin
      sad = sad + 12'(folded[i]);
    end
  end

endmodule
