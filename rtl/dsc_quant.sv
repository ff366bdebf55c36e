module dsc_quant (
  input  logic clk,
  input  logic rst_n,
  input  logic grp_start,
  input  logic [77:0] grp_src,
  input  logic [77:0] grp_src_next,
  input  logic [3:0][2:0][8:0] grp_neighbours_next,
  input  logic [3:0][2:0][8:0] grp_filtered_next,
  input  logic grp_bp_use_next,
  input  logic [7:0] grp_bp_select_next,
  input  logic grp_first_line_next,
  input  logic grp_line_first_next,
  input  logic grp_flat_present,
  input  logic grp_flat,
  input  logic grp_flat_next,
  input  logic grp_slice_first,
  input  logic grp_slice_last,
  input  logic [1:0] grp_bpp_sel,
  input  logic [11:0] grp_slice_lines,
  input  logic [3:0] rc_qp_next,
  input  logic signed [15:0] rc_allowance,
  output logic grp_done,
  output logic [7:0] grp_bits,
  output logic sym_valid,
  output dsc_pkg::group_sym_t sym,
  output logic recon_valid,
  output logic [77:0] recon_pixels,
  input  logic [2:0] ich_best_valid,
  input  logic [2:0][4:0] ich_best_index,
  input  logic [2:0][8:0] ich_best_error,
  input  logic [2:0][2:0] ich_tail_valid,
  input  logic [2:0][2:0][8:0] ich_tail_error,
  output logic [2:0][4:0] ich_index,
  input  logic [2:0][25:0] ich_color,
  output logic ich_update,
  output logic ich_update_move,
  output logic ich_update_clear,
  output logic [77:0] ich_update_pixels
);

  import dsc_pkg::*;

  function automatic logic signed [8:0] component(input logic [25:0] value, input int part);
    if (part == 0) begin
      return {1'b0, value[25:18]};
    end else if (part == 1) begin
      return value[17:9];
    end
    return value[8:0];
  endfunction

  function automatic logic [6:0] step_mask(input logic [2:0] depth);
    return 7'((8'd1 << depth) - 8'd1);
  endfunction

  function automatic logic [6:0] step_half(input logic [2:0] depth);
    return 7'((8'd1 << depth) >> 1);
  endfunction

  logic second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second <= 1'b0;
    end else begin
      second <= grp_start;
    end
  end

  assign grp_done = second;

  // loop state: the line's last ten reconstructed pixels, newest first
  logic [9:0][25:0] line;
  logic [2:0][3:0] predicted;
  logic previous_ich;
  logic [2:0][4:0] previous_index;

  // quantization levels, decoded a cycle ahead from the QP and flatness that
  // rate control and the predictor will present. A flat group limits QP to 1,
  // which leaves luma at level 0 and chroma at level 1 unless QP is 0.
  logic [2:0][2:0] next_level;
  logic [2:0][2:0] level;
  logic [2:0][6:0] half;
  logic [2:0][6:0] mask;

  always_comb begin
    if (grp_flat_next) begin
      next_level[0] = 3'd0;
      next_level[1] = {2'b00, rc_qp_next != 4'd0};
    end else begin
      next_level[0] = rc_qp_next[3:1];
      next_level[1] = (rc_qp_next == 4'd15) ? 3'd7 : 3'((rc_qp_next + 4'd1) >> 1);
    end
    next_level[2] = next_level[1];
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      level[c] <= next_level[c];
      half[c] <= step_half(next_level[c]);
      mask[c] <= step_mask(next_level[c]);
    end
  end

  // block prediction from the current line. Select k is offset k+3, so pixel
  // p reads line[k+2-p]. The part from pixels older than the last group is
  // selected a cycle early from the next select and the line as it will be
  // after any update, which leaves one AND-OR over the newest three pixels.
  logic [2:0][25:0] bp_held;
  logic [2:0][25:0] bp_pixel;
  logic [2:0][2:0][8:0] source_part;
  logic [2:0][2:0][8:0] bp_part;

  for (genvar p = 0; p < 3; p++) begin : g_part
    logic [25:0] held_next;
    logic [25:0] recent_term;

    always_comb begin
      held_next = 26'd0;
      for (int k = p + 1; k < 8; k++) begin
        if (second) begin
          held_next = held_next | ({26{grp_bp_select_next[k]}} & line[k - 1 - p]);
        end else begin
          held_next = held_next | ({26{grp_bp_select_next[k]}} & line[k + 2 - p]);
        end
      end
    end

    always_ff @(posedge clk) begin
      bp_held[p] <= held_next;
    end

    // the newest offsets select across every component of the pixel, so
    // each pixel takes its own copy of them
    logic [p:0] recent_select;

    (* keep *)
    always_ff @(posedge clk) begin
      recent_select <= grp_bp_select_next[p:0];
    end

    always_comb begin
      recent_term = 26'd0;
      for (int k = 0; k <= p; k++) begin
        recent_term = recent_term | ({26{recent_select[k]}} & line[k + 2 - p]);
      end
    end

    assign bp_pixel[p] = bp_held[p] | recent_term;

    for (genvar c = 0; c < 3; c++) begin : g_component
      assign source_part[p][c] = component(grp_src[26*p +: 26], c);
      assign bp_part[p][c] = component(bp_pixel[p], c);
    end
  end

  // blended neighbours, their order, cc - bb and the biased sources, formed
  // a cycle ahead from the values that the predictor and the level register
  // will hold, so that they always match the group in the loop
  logic [2:0][6:0] next_half;
  logic [2:0][6:0] next_mask;
  logic [2:0][8:0] left_start_next;
  logic [2:0][2:0][8:0] blend_b;
  logic [2:0][2:0][9:0] corner;
  logic [2:0][8:0] low_bound;
  logic [2:0][8:0] high_bound;
  logic [2:0][2:0] low_order;
  logic [2:0][2:0][8:0] bound_b;
  logic [2:0][2:0] high_order;
  logic [2:0][2:0][9:0] source_up;
  logic [2:0][2:0][9:0] source_down;

  for (genvar c = 0; c < 3; c++) begin : g_setup
    logic [3:0][8:0] neighbours;
    logic [3:0][8:0] filtered;
    logic [2:0][8:0] source;
    logic [2:0][8:0] blend_b_next;
    logic [2:0][9:0] corner_next;
    logic [8:0] low_bound_next;
    logic [8:0] high_bound_next;
    logic [2:0] order_next;
    logic [2:0][9:0] source_up_next;
    logic [2:0][9:0] source_down_next;

    assign next_half[c] = step_half(next_level[c]);
    assign next_mask[c] = step_mask(next_level[c]);

    for (genvar k = 0; k < 4; k++) begin : g_neighbour
      assign neighbours[k] = grp_neighbours_next[k][c];
      assign filtered[k] = grp_filtered_next[k][c];
    end

    for (genvar p = 0; p < 3; p++) begin : g_source
      assign source[p] = component(grp_src_next[26*p +: 26], c);
    end

    dsc_mmap_setup #(
      .CHROMA(c != 0)
    ) u_setup (
      .level(next_level[c]),
      .half(next_half[c]),
      .mask(next_mask[c]),
      .first_line(grp_first_line_next),
      .neighbours(neighbours),
      .filtered(filtered),
      .source(source),
      .left_start(left_start_next[c]),
      .blend_b(blend_b_next),
      .corner(corner_next),
      .low_bound(low_bound_next),
      .high_bound(high_bound_next),
      .order(order_next),
      .source_up(source_up_next),
      .source_down(source_down_next)
    );

    // kept, so that the copy below is not merged into these
    (* keep *)
    always_ff @(posedge clk) begin
      blend_b[c] <= blend_b_next;
      corner[c] <= corner_next;
      low_bound[c] <= low_bound_next;
      high_bound[c] <= high_bound_next;
      source_up[c] <= source_up_next;
      source_down[c] <= source_down_next;
    end

    // the blended values feed both the sums and the quantizers, and the
    // order selects many bits, so each of these takes a second copy
    (* keep *)
    always_ff @(posedge clk) begin
      bound_b[c] <= blend_b_next;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      low_order[c] <= order_next;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      high_order[c] <= order_next;
    end
  end

  // the group's flags and its left value drive every pixel's selects and
  // differences, so each component and pixel takes its own copy, kept apart
  // through synthesis. The left value is the last reconstruction, or the
  // line's start value for the first group of a line.
  logic [2:0][2:0] bp_use;
  logic [2:0] first_line;
  logic [2:0][2:0][8:0] left;
  logic [2:0][2:0][8:0] recon_group;
  logic [2:0][2:0][8:0] recon_fallback;
  logic [2:0][8:0] recon_third;
  logic other_ich;
  logic p_within_m;
  logic p_within_ich;

  for (genvar c = 0; c < 3; c++) begin : g_flag
    logic [8:0] left_other;
    logic left_recent;
    logic left_chosen;
    logic left_predicted;
    logic left_fallback;
    logic [8:0] left_next;

    // the mode arrives last, so the left value takes its own copy of the
    // P-mode select and one AND-OR after it
    dsc_mode_select u_left_select (
      .other_ich(other_ich),
      .p_within_m(p_within_m),
      .p_within_ich(p_within_ich),
      .chosen(left_chosen)
    );

    assign left_recent = second && !grp_line_first_next;
    assign left_other = grp_line_first_next ? left_start_next[c] : component(line[0], c);
    assign left_predicted = left_recent && left_chosen;
    assign left_fallback = left_recent && !left_chosen;
    assign left_next = ({9{left_predicted}} & recon_third[c]) | ({9{left_fallback}} & recon_fallback[2][c])
                     | ({9{!left_recent}} & left_other);

    for (genvar p = 0; p < 3; p++) begin : g_pixel
      (* keep *)
      always_ff @(posedge clk) begin
        bp_use[c][p] <= grp_bp_use_next;
      end

      (* keep *)
      always_ff @(posedge clk) begin
        left[c][p] <= left_next;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      first_line[c] <= grp_first_line_next;
    end
  end

  // pixels 0 and 1 in the first cycle, pixel 2 in the second
  logic [2:0][10:0] residual_first;
  logic [2:0][8:0] recon_first;
  logic [2:0][10:0] residual_second;
  logic [2:0][10:0] held_residual_first;
  logic [2:0][8:0] held_recon_first;
  logic [2:0][10:0] held_residual_second;
  logic [2:0][8:0] held_recon_second;
  logic [2:0][10:0] residual_third;
  logic [2:0][3:0] outcome_third;
  logic [2:0][3:0][11:0] fit_third;
  logic [2:0][8:0] recon_last;

  for (genvar c = 0; c < 3; c++) begin : g_pixel
    localparam int WIDTH = (c != 0) ? 12 : 11;

    logic [2:0][8:0] source;
    logic [2:0][8:0] bp_prediction;
    logic [1:0][10:0] low_residual;
    logic [1:0][8:0] low_recon;
    logic [1:0][10:0] high_residual;
    logic [1:0][8:0] high_recon;
    logic [1:0][WIDTH-1:0] difference;
    logic [1:0][WIDTH-1:0] over;
    logic [1:0][WIDTH-1:0] under;
    logic [1:0][8:0] over_recon;
    logic [1:0][8:0] under_recon;
    logic [1:0][WIDTH-1:0] corner_limit;
    logic [WIDTH-1:0] floor_limit;
    logic [WIDTH-1:0] ceiling_limit;
    logic [2:0][WIDTH-1:0] earlier_limit;
    logic [3:0] outcome_first;
    logic [3:0][10:0] choice_first;
    logic [WIDTH-1:0] sum_third;
    logic [3:0][10:0] over_third_choice;
    logic [3:0][10:0] under_third_choice;
    logic [2:0] test_second;
    logic [10:0] over_second;
    logic [10:0] under_second;
    logic [3:0] outcome_second;

    for (genvar p = 0; p < 3; p++) begin : g_part
      assign source[p] = source_part[p][c];
      assign bp_prediction[p] = bp_part[p][c];
    end

    dsc_mmap_start #(
      .CHROMA(c != 0)
    ) u_start (
      .mask(mask[c]),
      .first_line(first_line[c]),
      .bp_use(bp_use[c]),
      .left(left[c]),
      .blend_b(blend_b[c]),
      .bound_b(bound_b[c]),
      .corner(corner[c]),
      .low_bound(low_bound[c]),
      .high_bound(high_bound[c]),
      .low_order(low_order[c]),
      .high_order(high_order[c]),
      .source(source),
      .source_up(source_up[c]),
      .source_down(source_down[c]),
      .bp_prediction(bp_prediction),
      .outcome_first(outcome_first),
      .choice_first(choice_first),
      .residual_first(residual_first[c]),
      .recon_first(recon_first[c]),
      .low_residual(low_residual),
      .low_recon(low_recon),
      .high_residual(high_residual),
      .high_recon(high_recon),
      .difference(difference),
      .over(over),
      .under(under),
      .over_recon(over_recon),
      .under_recon(under_recon),
      .corner_limit(corner_limit),
      .floor_limit(floor_limit),
      .ceiling_limit(ceiling_limit),
      .earlier_limit(earlier_limit)
    );

    dsc_mmap_step #(
      .CHROMA(c != 0)
    ) u_second (
      .bp_use(bp_use[c][1]),
      .outcome_first(outcome_first),
      .choice_first(choice_first),
      .residual_first(residual_first[c]),
      .corner_limit(corner_limit[0]),
      .floor_limit(floor_limit),
      .ceiling_limit(ceiling_limit),
      .earlier_limit(earlier_limit[0]),
      .difference(difference[0]),
      .over(over[0]),
      .under(under[0]),
      .low_residual(low_residual[0]),
      .high_residual(high_residual[0]),
      .over_third(over[1]),
      .under_third(under[1]),
      .test(test_second),
      .over_residual(over_second),
      .under_residual(under_second),
      .sum_next(sum_third),
      .over_third_choice(over_third_choice),
      .under_third_choice(under_third_choice)
    );

    // pixel 1's residual, from an outcome formed apart from the one that
    // selects the running sum. Its reconstruction is selected in the second
    // cycle from the registered outcome.
    assign outcome_second[0] = bp_use[c][1] || test_second[0];
    assign outcome_second[1] = !bp_use[c][1] && !test_second[0] && test_second[1];
    assign outcome_second[2] = !bp_use[c][1] && !test_second[0] && !test_second[1] && test_second[2];
    assign outcome_second[3] = !bp_use[c][1] && !test_second[0] && !test_second[1] && !test_second[2];
    assign residual_second[c] = ({11{outcome_second[0]}} & low_residual[0]) | ({11{outcome_second[1]}} & high_residual[0])
                              | ({11{outcome_second[2]}} & over_second) | ({11{outcome_second[3]}} & under_second);

    // middle register: the running sum after pixel 1 and pixel 2's terms.
    // It is read only in the cycle after grp_start, so it loads in every
    // cycle and needs no enable.
    logic [WIDTH-1:0] held_sum;
    logic [WIDTH-1:0] held_corner_limit;
    logic [WIDTH-1:0] held_floor_limit;
    logic [WIDTH-1:0] held_ceiling_limit;
    logic [1:0][WIDTH-1:0] held_earlier_limit;
    logic [WIDTH-1:0] held_difference;
    logic [3:0] held_outcome_second;
    logic [3:0][8:0] held_recon_choice;
    logic [3:0][10:0] held_over_choice;
    logic [3:0][10:0] held_under_choice;
    logic [10:0] held_over_residual;
    logic [10:0] held_under_residual;
    logic [10:0] held_low_residual;
    logic [10:0] held_high_residual;
    logic [8:0] held_low_recon;
    logic [8:0] held_high_recon;
    logic [8:0] held_over_recon;
    logic [8:0] held_under_recon;

    always_ff @(posedge clk) begin
      held_residual_first[c] <= residual_first[c];
      held_recon_first[c] <= recon_first[c];
      held_residual_second[c] <= residual_second[c];
      held_outcome_second <= outcome_second;
      held_recon_choice <= {under_recon[0], over_recon[0], high_recon[0], low_recon[0]};
      held_sum <= sum_third;
      held_corner_limit <= corner_limit[1];
      held_floor_limit <= floor_limit;
      held_ceiling_limit <= ceiling_limit;
      held_earlier_limit <= earlier_limit[2:1];
      held_difference <= difference[1];
      held_over_choice <= over_third_choice;
      held_under_choice <= under_third_choice;
      held_low_residual <= low_residual[1];
      held_high_residual <= high_residual[1];
      held_low_recon <= low_recon[1];
      held_high_recon <= high_recon[1];
      held_over_recon <= over_recon[1];
      held_under_recon <= under_recon[1];
    end

    always_comb begin
      held_recon_second[c] = '0;
      held_over_residual = '0;
      held_under_residual = '0;
      for (int i = 0; i < 4; i++) begin
        held_recon_second[c] = held_recon_second[c] | ({9{held_outcome_second[i]}} & held_recon_choice[i]);
        held_over_residual = held_over_residual | ({11{held_outcome_second[i]}} & held_over_choice[i]);
        held_under_residual = held_under_residual | ({11{held_outcome_second[i]}} & held_under_choice[i]);
      end
    end

    // pixel 2's widths for each outcome of pixel 1, selected after the
    // widths by copies of that outcome, one for each sign, so that the cost
    // does not wait for the residual select
    logic [3:0] held_over_outcome;
    logic [3:0] held_under_outcome;
    logic [11:0] held_over_fit;
    logic [11:0] held_under_fit;

    (* keep *)
    always_ff @(posedge clk) begin
      held_over_outcome <= outcome_second;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      held_under_outcome <= outcome_second;
    end

    always_comb begin
      held_over_fit = '0;
      held_under_fit = '0;
      for (int i = 0; i < 4; i++) begin
        held_over_fit = held_over_fit | ({12{held_over_outcome[i]}} & residual_fit(held_over_choice[i]));
        held_under_fit = held_under_fit | ({12{held_under_outcome[i]}} & residual_fit(held_under_choice[i]));
      end
    end

    dsc_mmap_last #(
      .CHROMA(c != 0)
    ) u_third (
      .bp_use(bp_use[c][2]),
      .sum(held_sum),
      .corner_limit(held_corner_limit),
      .floor_limit(held_floor_limit),
      .ceiling_limit(held_ceiling_limit),
      .earlier_limit(held_earlier_limit),
      .difference(held_difference),
      .over_residual(held_over_residual),
      .under_residual(held_under_residual),
      .over_fit(held_over_fit),
      .under_fit(held_under_fit),
      .low_residual(held_low_residual),
      .high_residual(held_high_residual),
      .low_recon(held_low_recon),
      .high_recon(held_high_recon),
      .over_recon(held_over_recon),
      .under_recon(held_under_recon),
      .other_ich(other_ich),
      .p_within_m(p_within_m),
      .p_within_ich(p_within_ich),
      .fallback_recon(recon_fallback[2][c]),
      .outcome(outcome_third[c]),
      .fit(fit_third[c]),
      .residual(residual_third[c]),
      .recon(recon_third[c]),
      .group_recon(recon_last[c])
    );
  end

  // the other modes' sizes and the budgets, from the levels and the room
  logic [7:0] bits_m;
  logic ich_cheaper;
  logic m_fits;
  logic ich_fits;
  logic signed [9:0] budget_m;
  logic signed [9:0] budget_ich;

  dsc_mode_budget u_budget (
    .level(level),
    .flat_present(grp_flat_present),
    .allowance(rc_allowance),
    .bits_m(bits_m),
    .ich_cheaper(ich_cheaper),
    .m_fits(m_fits),
    .ich_fits(ich_fits),
    .budget_m(budget_m),
    .budget_ich(budget_ich)
  );

  // rest of the middle register
  logic [2:0][2:0] held_level;
  logic [2:0][6:0] held_half;
  logic [2:0][6:0] held_mask;
  logic [7:0] held_bits_m;
  logic held_ich_cheaper;
  logic held_m_fits;
  logic held_ich_fits;
  logic signed [9:0] held_budget_m;
  logic signed [9:0] held_budget_ich;

  always_ff @(posedge clk) begin
    held_level <= level;
    held_half <= half;
    held_mask <= mask;
    held_bits_m <= bits_m;
    held_ich_cheaper <= ich_cheaper;
    held_m_fits <= m_fits;
    held_ich_fits <= ich_fits;
    held_budget_m <= budget_m;
    held_budget_ich <= budget_ich;
  end

  // history candidates, chosen in the second cycle
  logic [2:0] search_valid;
  logic [2:0][2:0] tail_valid;
  logic [2:0][4:0] select_index;
  logic [2:0] select_pass;
  logic ich_allowed;

  assign search_valid = grp_slice_first ? 3'b000 : ich_best_valid;
  assign tail_valid = grp_slice_first ? 9'd0 : ich_tail_valid;

  for (genvar p = 0; p < 3; p++) begin : g_select
    dsc_history_select u_select (
      .clk(clk),
      .load(grp_start),
      .source(grp_src[26*p +: 26]),
      .recent(line[2:0]),
      .previous_ich(previous_ich | grp_slice_first),
      .previous_index(previous_index),
      .best_valid(search_valid[p]),
      .best_index(ich_best_index[p]),
      .best_error(ich_best_error[p]),
      .tail_valid(tail_valid[p]),
      .tail_error(ich_tail_error[p]),
      .level(held_level[0]),
      .index(select_index[p]),
      .pass(select_pass[p])
    );
  end

  // residuals of the group, each a quantized residual scaled by its step
  logic [2:0][2:0][10:0] scaled;

  logic [2:0][11:0] fit_early;

  assign scaled = {residual_third, held_residual_second, held_residual_first};

  for (genvar c = 0; c < 3; c++) begin : g_fit
    assign fit_early[c] = residual_fit(held_residual_first[c]) & residual_fit(held_residual_second[c]);
  end

  // mode decision
  logic [2:0][3:0] predicted_used;
  logic [1:0] mode;
  logic predicted_chosen;
  logic [7:0] bits;
  logic [2:0][3:0] size;
  logic [2:0][4:0] zig;

  assign predicted_used = grp_slice_first ? 12'd0 : predicted;
  assign ich_allowed = &select_pass;

  dsc_mode_decision u_decision (
    .fit_early(fit_early),
    .fit_choice(fit_third),
    .outcome(outcome_third),
    .level(held_level),
    .predicted(predicted_used),
    .flat_present(grp_flat_present),
    .ich_allowed(ich_allowed),
    .bits_m(held_bits_m),
    .ich_cheaper(held_ich_cheaper),
    .m_fits(held_m_fits),
    .ich_fits(held_ich_fits),
    .budget_m(held_budget_m),
    .budget_ich(held_budget_ich),
    .mode(mode),
    .predicted_chosen(predicted_chosen),
    .other_ich(other_ich),
    .p_within_m(p_within_m),
    .p_within_ich(p_within_ich),
    .bits(bits),
    .size(size),
    .zig(zig)
  );

  // midpoint prediction, and the forced case at levels 7 and 8
  logic [2:0][2:0][9:0] sample;
  logic [2:0][2:0][8:0] recon_midpoint;
  logic [2:0][2:0] forced_low;

  for (genvar p = 0; p < 3; p++) begin : g_midpoint
    for (genvar c = 0; c < 3; c++) begin : g_component
      logic signed [10:0] up_floor;
      logic signed [10:0] down_floor;
      logic [6:0] up_low;

      dsc_round u_round (
        .half(held_half[c]),
        .mask(held_mask[c]),
        .source(source_part[p][c]),
        .up_floor(up_floor),
        .down_floor(down_floor),
        .up_low(up_low)
      );

      dsc_midpoint #(
        .CHROMA(c != 0)
      ) u_midpoint (
        .level(held_level[c]),
        .source(source_part[p][c]),
        .up_floor(up_floor),
        .down_floor(down_floor),
        .up_low(up_low),
        .sample(sample[p][c]),
        .recon(recon_midpoint[p][c])
      );

      assign forced_low[p][c] = (c == 0) ? (signed'(source_part[p][c]) <= 9'sd64) : (signed'(source_part[p][c]) <= -9'sd128);
    end
  end

  // P-mode selects, one for each group of loads
  logic [2:0] recon_chosen;
  logic [2:0] history_chosen;
  logic [2:0][2:0] value_chosen;
  logic size_chosen;

  for (genvar c = 0; c < 3; c++) begin : g_chosen
    dsc_mode_select u_recon_select (
      .other_ich(other_ich),
      .p_within_m(p_within_m),
      .p_within_ich(p_within_ich),
      .chosen(recon_chosen[c])
    );

    dsc_mode_select u_history_select (
      .other_ich(other_ich),
      .p_within_m(p_within_m),
      .p_within_ich(p_within_ich),
      .chosen(history_chosen[c])
    );

    for (genvar p = 0; p < 3; p++) begin : g_value
      dsc_mode_select u_value_select (
        .other_ich(other_ich),
        .p_within_m(p_within_m),
        .p_within_ich(p_within_ich),
        .chosen(value_chosen[p][c])
      );
    end
  end

  dsc_mode_select u_size_select (
    .other_ich(other_ich),
    .p_within_m(p_within_m),
    .p_within_ich(p_within_ich),
    .chosen(size_chosen)
  );

  // group reconstruction and symbols. The fallback mode's choices are made
  // ahead of the decision, which then selects against P-mode last.
  logic [2:0][2:0][8:0] recon_p;
  logic [77:0] pixels_group;
  logic [2:0][2:0][8:0] recon_history;
  logic [77:0] pixels_history;
  logic [2:0][2:0][9:0] value_fallback;
  logic [2:0][2:0][9:0] value;
  logic [2:0][2:0][9:0] residual;
  logic [2:0][3:0] size_fallback;
  logic [2:0][3:0] size_group;
  logic [2:0][4:0] zig_group;

  logic [2:0][2:0] fallback_forced_copy;
  logic [2:0][2:0] fallback_indexed_copy;

  assign recon_p = {recon_third, held_recon_second, held_recon_first};

  for (genvar p = 0; p < 3; p++) begin : g_group
    for (genvar c = 0; c < 3; c++) begin : g_component
      logic signed [10:0] scaled_signed;

      assign scaled_signed = scaled[p][c];
      assign residual[p][c] = 10'(scaled_signed >>> held_level[c]);

      // the fallback mode again, for this pixel's loads alone
      dsc_fallback_select u_fallback_select (
        .ich_allowed(ich_allowed),
        .ich_cheaper(held_ich_cheaper),
        .ich_fits(held_ich_fits),
        .m_fits(held_m_fits),
        .forced(fallback_forced_copy[p][c]),
        .indexed(fallback_indexed_copy[p][c])
      );

      always_comb begin
        if (fallback_forced_copy[p][c]) begin
          value_fallback[p][c] = forced_low[p][c] ? -10'sd1 : 10'sd0;
          if (c == 0) begin
            recon_fallback[p][c] = forced_low[p][c] ? 9'sd0 : 9'sd128;
          end else begin
            recon_fallback[p][c] = forced_low[p][c] ? -9'sd256 : 9'sd0;
          end
        end else if (fallback_indexed_copy[p][c]) begin
          value_fallback[p][c] = residual[p][c];
          recon_fallback[p][c] = component(ich_color[p], c);
        end else begin
          value_fallback[p][c] = sample[p][c];
          recon_fallback[p][c] = recon_midpoint[p][c];
        end
      end

      assign value[p][c] = ({10{value_chosen[p][c]}} & residual[p][c]) | ({10{!value_chosen[p][c]}} & value_fallback[p][c]);
      if (p == 2) begin : g_last
        assign recon_group[p][c] = recon_last[c];
      end else begin : g_earlier
        assign recon_group[p][c] = ({9{recon_chosen[c]}} & recon_p[p][c]) | ({9{!recon_chosen[c]}} & recon_fallback[p][c]);
      end
      assign recon_history[p][c] = ({9{history_chosen[c]}} & recon_p[p][c]) | ({9{!history_chosen[c]}} & recon_fallback[p][c]);
    end

    assign pixels_group[26*p +: 26] = {recon_group[p][0][7:0], recon_group[p][1], recon_group[p][2]};
    assign pixels_history[26*p +: 26] = {recon_history[p][0][7:0], recon_history[p][1], recon_history[p][2]};
  end

  for (genvar c = 0; c < 3; c++) begin : g_size
    always_comb begin
      if (fallback_forced_copy[0][c]) begin
        size_fallback[c] = 4'd1;
      end else if (fallback_indexed_copy[0][c]) begin
        size_fallback[c] = 4'd0;
      end else begin
        size_fallback[c] = ((c == 0) ? 4'd8 : 4'd9) - 4'(held_level[c]);
      end
    end

    assign size_group[c] = size_chosen ? size[c] : size_fallback[c];
    assign zig_group[c] = size_chosen ? zig[c] : 5'd0;
  end

  // loop state update at the end of the second cycle
  always_ff @(posedge clk) begin
    if (second) begin
      line <= {line[6:0], pixels_group[25:0], pixels_group[51:26], pixels_group[77:52]};
      previous_index <= select_index;
      if (size_chosen) begin
        predicted <= size;
      end else if (grp_slice_first) begin
        predicted <= 12'd0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_ich <= 1'b0;
      sym_valid <= 1'b0;
      recon_valid <= 1'b0;
    end else begin
      if (second) begin
        previous_ich <= mode == MODE_ICH;
      end
      sym_valid <= second;
      recon_valid <= second;
    end
  end

  always_ff @(posedge clk) begin
    if (second) begin
      sym.mode <= mode;
      sym.flat_present <= grp_flat_present;
      sym.flat <= grp_flat;
      sym.size <= size_group;
      sym.zig <= zig_group;
      sym.value <= value;
      sym.index <= select_index;
      sym.slice_first <= grp_slice_first;
      sym.slice_last <= grp_slice_last;
      sym.bpp_sel <= grp_bpp_sel;
      sym.slice_lines <= grp_slice_lines;
      grp_bits <= bits;
    end
  end

  assign recon_pixels = {line[0], line[1], line[2]};

  // history lookup and update
  assign ich_index = select_index;
  assign ich_update = second;
  assign ich_update_move = mode == MODE_ICH;
  assign ich_update_clear = grp_slice_last;
  assign ich_update_pixels = pixels_history;

endmodule
