module dsc_best_merge (
  input  logic [12:0] valid,
  input  logic [12:0][8:0] error,
  input  logic first_valid,
  input  logic [3:0] first_index,
  input  logic [8:0] first_error,
  output logic best_valid,
  output logic [4:0] best_index,
  output logic [8:0] best_error
);

  // entries 16 to 28 in pairs and then fours, in index order. The right
  // branch wins only with a strictly smaller error, so the lower index keeps
  // a tie.
  logic [5:0] pair_valid;
  logic [5:0][8:0] pair_error;
  logic [5:0][3:0] pair_index;

  for (genvar k = 0; k < 6; k++) begin : g_pair
    logic take_right;

    assign take_right = valid[2*k + 1] && (!valid[2*k] || error[2*k + 1] < error[2*k]);
    assign pair_valid[k] = valid[2*k] | valid[2*k + 1];
    assign pair_error[k] = take_right ? error[2*k + 1] : error[2*k];
    assign pair_index[k] = take_right ? 4'(2*k + 1) : 4'(2*k);
  end

  // five candidates in rank order: the first half's best, the three fours
  // and entry 28
  logic [4:0] rank_valid;
  logic [4:0][8:0] rank_error;
  logic [4:0][4:0] rank_index;

  assign rank_valid[0] = first_valid;
  assign rank_error[0] = first_error;
  assign rank_index[0] = {1'b0, first_index};

  for (genvar k = 0; k < 3; k++) begin : g_four
    logic take_right;

    assign take_right = pair_valid[2*k + 1] && (!pair_valid[2*k] || pair_error[2*k + 1] < pair_error[2*k]);
    assign rank_valid[k + 1] = pair_valid[2*k] | pair_valid[2*k + 1];
    assign rank_error[k + 1] = take_right ? pair_error[2*k + 1] : pair_error[2*k];
    assign rank_index[k + 1] = {1'b1, take_right ? pair_index[2*k + 1] : pair_index[2*k]};
  end

  assign rank_valid[4] = valid[12];
  assign rank_error[4] = error[12];
  assign rank_index[4] = 5'd28;

  // least error, first in rank on a tie, from all pairs at once, so that the
  // last step is one compare deep
  logic [4:0][4:0] below;
  logic [4:0] win;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      for (int j = 0; j < 5; j++) begin
        below[i][j] = rank_error[i] < rank_error[j];
      end
    end
    for (int i = 0; i < 5; i++) begin
      win[i] = rank_valid[i];
      for (int j = 0; j < 5; j++) begin
        if (j < i) begin
          win[i] = win[i] & (!rank_valid[j] | below[i][j]);
        end else if (j > i) begin
          win[i] = win[i] & (!rank_valid[j] | !below[j][i]);
        end
      end
    end
  end

  always_comb begin
    best_error = '0;
    best_index = '0;
    for (int i = 0; i < 5; i++) begin
      best_error = best_error | ({9{win[i]}} & rank_error[i]);
      best_index = best_index | ({5{win[i]}} & rank_index[i]);
    end
  end

  assign best_valid = |rank_valid;

endmodule
