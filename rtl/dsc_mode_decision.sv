module dsc_mode_decision (
  input  logic [2:0][11:0] fit_early,
  input  logic [2:0][3:0][11:0] fit_choice,
  input  logic [2:0][3:0] outcome,
  input  logic [2:0][2:0] level,
  input  logic [2:0][3:0] predicted,
  input  logic flat_present,
  input  logic ich_allowed,
  input  logic [7:0] bits_m,
  input  logic ich_cheaper,
  input  logic m_fits,
  input  logic ich_fits,
  input  logic signed [9:0] budget_m,
  input  logic signed [9:0] budget_ich,
  output logic [1:0] mode,
  output logic predicted_chosen,
  output logic other_ich,
  output logic p_within_m,
  output logic p_within_ich,
  output logic [7:0] bits,
  output logic [2:0][3:0] size,
  output logic [2:0][4:0] zig
);

  import dsc_pkg::*;

  // cost of each size from the predicted size. The widths that the scaled
  // residuals fit are moved down by the level, which gives the sizes that
  // the quantized residuals fit, so that the level does not pass through
  // the cost table. Pixel 2's residual settles last, so the cost is looked
  // up for each of its four outcomes and then selected.
  logic [2:0][5:0] cost;

  for (genvar c = 0; c < 3; c++) begin : g_component
    logic [11:0][5:0] cost_size;
    logic [11:0] ones;
    logic [11:0] size_early;
    logic [3:0][5:0] cost_choice;
    logic [3:0][3:0] size_choice;

    always_comb begin
      for (int j = 0; j < 12; j++) begin
        if (4'(j) >= predicted[c]) begin
          cost_size[j] = 6'(5 * j + 1) - {1'b0, predicted[c], 1'b0};
        end else begin
          cost_size[j] = 6'(j) + {1'b0, predicted[c], 1'b0};
        end
      end
    end

    assign ones = ~(12'hfff >> level[c]);
    assign size_early = (fit_early[c] >> level[c]) | ones;

    for (genvar o = 0; o < 4; o++) begin : g_outcome
      logic [11:0] fit_group;
      logic [11:0] first_fit;

      assign fit_group = size_early & ((fit_choice[c][o] >> level[c]) | ones);
      assign first_fit = fit_group & ~{fit_group[10:0], 1'b0};

      always_comb begin
        cost_choice[o] = 6'd0;
        size_choice[o] = 4'd0;
        for (int j = 0; j < 12; j++) begin
          if (first_fit[j]) begin
            cost_choice[o] = cost_choice[o] | cost_size[j];
            size_choice[o] = size_choice[o] | 4'(j);
          end
        end
      end
    end

    always_comb begin
      cost[c] = 6'd0;
      size[c] = 4'd0;
      for (int o = 0; o < 4; o++) begin
        cost[c] = cost[c] | ({6{outcome[c][o]}} & cost_choice[o]);
        size[c] = size[c] | ({4{outcome[c][o]}} & size_choice[o]);
      end
    end

    // prefix for the symbols
    assign zig[c] = (size[c] >= predicted[c]) ? 5'({size[c] - predicted[c], 1'b0}) : 5'({predicted[c] - size[c], 1'b0}) - 5'd1;
  end

  // the other modes' costs do not depend on the residuals, so P-mode is
  // judged by comparing the sum of the three costs with what is left. The
  // budgets and fit tests against the room come from the levels and the room
  // alone and are formed a cycle ahead. The history test settles late, so
  // both of its outcomes are compared.
  logic [7:0] bits_p;
  logic [7:0] bits_ich;
  logic [7:0] bits_other;
  logic signed [9:0] left_m;
  logic signed [9:0] left_ich;
  logic other_fits;
  logic [1:0] fallback;
  logic fallback_forced;

  assign bits_ich = 8'd17 + 8'(flat_present);
  assign other_ich = ich_allowed && ich_cheaper;
  assign bits_other = other_ich ? bits_ich : bits_m;

  // each budget less the three costs in one sum, whose sign decides
  assign left_m = budget_m - 10'(cost[0]) - 10'(cost[1]) - 10'(cost[2]);
  assign left_ich = budget_ich - 10'(cost[0]) - 10'(cost[1]) - 10'(cost[2]);
  assign p_within_m = !left_m[9];
  assign p_within_ich = !left_ich[9];
  assign bits_p = 8'd1 + 8'(flat_present) + 8'(cost[0]) + 8'(cost[1]) + 8'(cost[2]);
  assign other_fits = other_ich ? ich_fits : m_fits;

  // P-mode is settled last, by the cost sums. The mode taken otherwise is
  // settled from the room alone. When P-mode wins but does not fit, the
  // other mode costs at least as much and cannot fit either, so the forced
  // case needs no term from the sums.
  assign predicted_chosen = other_ich ? p_within_ich : p_within_m;
  assign fallback_forced = !other_fits;
  assign fallback = (other_ich && other_fits) ? MODE_ICH : MODE_MPP;
  assign mode = predicted_chosen ? MODE_P : fallback;

  always_comb begin
    if (predicted_chosen) begin
      bits = bits_p;
    end else if (fallback_forced) begin
      bits = 8'd11 + 8'(flat_present);
    end else begin
      bits = bits_other;
    end
  end

endmodule
