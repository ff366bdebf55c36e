module dsc_predictor_window (
  input  logic clk,
  input  logic rst_n,
  input  logic prev_valid,
  input  logic [77:0] prev_pixels,
  output logic prev_pop,
  input  logic take,
  input  logic line_first,
  input  logic line_last,
  output logic result_valid,
  output logic [3:0][2:0][8:0] neighbours,
  output logic [3:0][2:0][8:0] filtered,
  output logic bp_better,
  output logic [3:0] bp_offset
);

  // previous-line groups c-4 to c, newest in window[4]
  logic [4:0][77:0] window;
  logic [14:0][25:0] line_pixels;
  logic window_valid;

  // offsets 3 to 6 and the left sum in phase 0, offsets 7 to 10 in phase 1
  logic phase;
  logic [4:0][11:0] sad;
  logic [3:0][11:0] near_sad;
  logic [11:0] near_sad_left;

  // least sum of offsets 3 to 6, found in phase 1
  logic [11:0] near_best;
  logic [1:0] near_index;

  // sums of group c, held until the loop takes the group
  logic [11:0] held_near_best;
  logic [1:0] held_near_index;
  logic [3:0][11:0] held_far_sad;
  logic [11:0] held_sad_left;
  logic held_valid;

  logic load;

  assign line_pixels = window;

  for (genvar k = 0; k < 4; k++) begin : units
    logic [2:0][25:0] reference;
    assign reference = phase ? line_pixels[7-k:5-k] : line_pixels[11-k:9-k];
    dsc_predictor_sad u_sad (
      .current(window[4]),
      .reference(reference),
      .sad(sad[k])
    );
  end

  dsc_predictor_sad u_sad_left (
    .current(window[4]),
    .reference(line_pixels[13:11]),
    .sad(sad[4])
  );

  // the sums load as group c+1 shifts in, which leaves groups c-1 to c+1 in
  // the window for the neighbours at the take
  assign load = window_valid && phase && prev_valid && (!held_valid || take);
  assign prev_pop = load || (!window_valid && prev_valid);
  assign result_valid = held_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      phase <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      window_valid <= window_valid || prev_pop;
      if (window_valid && (!phase || load)) begin
        phase <= !phase;
      end
      held_valid <= load || (held_valid && !take);
    end
  end

  always_ff @(posedge clk) begin
    if (prev_pop) begin
      window <= {prev_pixels, window[4:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!phase) begin
      near_sad <= sad[3:0];
      near_sad_left <= sad[4];
    end
  end

  // lowest offset wins a tie
  always_comb begin
    logic [1:0][11:0] pair_sad;
    logic [1:0] pair_index;
    for (int i = 0; i < 2; i++) begin
      pair_index[i] = near_sad[2*i+1] < near_sad[2*i];
      pair_sad[i] = pair_index[i] ? near_sad[2*i+1] : near_sad[2*i];
    end
    near_index[1] = pair_sad[1] < pair_sad[0];
    near_index[0] = near_index[1] ? pair_index[1] : pair_index[0];
    near_best = near_index[1] ? pair_sad[1] : pair_sad[0];
  end

  always_ff @(posedge clk) begin
    if (load) begin
      held_near_best <= near_best;
      held_near_index <= near_index;
      held_far_sad <= sad[3:0];
      held_sad_left <= near_sad_left;
    end
  end

  // neighbours of the held group, replicated at the line ends
  logic [5:0][25:0] span;
  logic [5:0][2:0][8:0] span_value;

  always_comb begin
    span = line_pixels[12:7];
    if (line_first) begin
      span[0] = line_pixels[9];
      span[1] = line_pixels[9];
    end
    if (line_last) begin
      span[5] = line_pixels[11];
    end
  end

  for (genvar k = 0; k < 6; k++) begin : spans
    assign span_value[k][0] = {1'b0, span[k][25:18]};
    assign span_value[k][1] = span[k][17:9];
    assign span_value[k][2] = span[k][8:0];
  end

  for (genvar k = 0; k < 4; k++) begin : filters
    for (genvar c = 0; c < 3; c++) begin : components
      logic [11:0] sum;
      assign sum = {{3{span_value[k][c][8]}}, span_value[k][c]} + {{2{span_value[k+1][c][8]}}, span_value[k+1][c], 1'b0}
                 + {{3{span_value[k+2][c][8]}}, span_value[k+2][c]} + 12'd2;
      assign filtered[k][c] = sum[10:2];
    end
  end

  assign neighbours = span_value[4:1];

  // least sum, lowest offset on a tie
  logic seven_wins;
  logic [11:0] first_best;
  logic [2:0] first_index;
  logic nine_wins;
  logic [11:0] second_best;
  logic second_wins;
  logic [11:0] pairs_best;
  logic [2:0] best_index;
  logic [4:0] below_left;

  always_comb begin
    seven_wins = held_far_sad[0] < held_near_best;
    first_best = seven_wins ? held_far_sad[0] : held_near_best;
    first_index = seven_wins ? 3'd4 : {1'b0, held_near_index};
    nine_wins = held_far_sad[2] < held_far_sad[1];
    second_best = nine_wins ? held_far_sad[2] : held_far_sad[1];
    second_wins = second_best < first_best;
    pairs_best = second_wins ? second_best : first_best;
    best_index = second_wins ? (nine_wins ? 3'd6 : 3'd5) : first_index;
    if (held_far_sad[3] < pairs_best) begin
      best_index = 3'd7;
    end
    below_left[0] = held_near_best < held_sad_left;
    for (int i = 0; i < 4; i++) begin
      below_left[i+1] = held_far_sad[i] < held_sad_left;
    end
  end

  assign bp_better = |below_left;
  assign bp_offset = 4'(best_index) + 4'd3;

endmodule
