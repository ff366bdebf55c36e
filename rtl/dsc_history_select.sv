module dsc_history_select (
  input  logic [25:0] source,
  input  logic [2:0][25:0] recent,
  input  logic previous_ich,
  input  logic [2:0][4:0] previous_index,
  input  logic best_valid,
  input  logic [4:0] best_index,
  input  logic [8:0] best_error,
  input  logic [2:0] tail_valid,
  input  logic [2:0][8:0] tail_error,
  input  logic [2:0] level,
  output logic [4:0] index,
  output logic pass
);

  // errors against the previous group's colors, entries 0 to 2 after a push
  logic [2:0][8:0] recent_error;

  for (genvar k = 0; k < 3; k++) begin : g_recent
    dsc_color_error u_error (
      .pixel(source),
      .color(recent[k]),
      .error(recent_error[k])
    );
  end

  // four candidates in rank order. After a push they are the three new
  // colors and the best entry, which moved up by three. After a move to the
  // front they are the best entry and the three tail entries, in their old
  // order, renumbered below.
  logic [3:0] candidate_valid;
  logic [3:0][8:0] candidate_error;
  logic [3:0][4:0] candidate_index;

  always_comb begin
    if (previous_ich) begin
      candidate_valid = {tail_valid, best_valid};
      candidate_error = {tail_error, best_error};
      candidate_index = {5'd31, 5'd30, 5'd29, best_index};
    end else begin
      candidate_valid = {best_valid, 3'b111};
      candidate_error = {best_error, recent_error};
      candidate_index = {best_index + 5'd3, 5'd2, 5'd1, 5'd0};
    end
  end

  // least error, first in rank on a tie
  logic take_second;
  logic take_fourth;
  logic take_right;
  logic pair_low_valid;
  logic pair_high_valid;
  logic [8:0] pair_low_error;
  logic [8:0] pair_high_error;
  logic [4:0] pair_low_index;
  logic [4:0] pair_high_index;
  logic chosen_valid;
  logic [8:0] chosen_error;
  logic [4:0] chosen_index;

  assign take_second = candidate_valid[1] && (!candidate_valid[0] || candidate_error[1] < candidate_error[0]);
  assign take_fourth = candidate_valid[3] && (!candidate_valid[2] || candidate_error[3] < candidate_error[2]);
  assign pair_low_valid = candidate_valid[0] | candidate_valid[1];
  assign pair_low_error = take_second ? candidate_error[1] : candidate_error[0];
  assign pair_low_index = take_second ? candidate_index[1] : candidate_index[0];
  assign pair_high_valid = candidate_valid[2] | candidate_valid[3];
  assign pair_high_error = take_fourth ? candidate_error[3] : candidate_error[2];
  assign pair_high_index = take_fourth ? candidate_index[3] : candidate_index[2];
  assign take_right = pair_high_valid && (!pair_low_valid || pair_high_error < pair_low_error);
  assign chosen_valid = pair_low_valid | pair_high_valid;
  assign chosen_error = take_right ? pair_high_error : pair_low_error;
  assign chosen_index = take_right ? pair_high_index : pair_low_index;

  // error test at QP >> 1
  assign pass = chosen_valid && ((chosen_error >> level) == 9'd0);

  // renumbering after a move to the front
  logic [4:0] first;
  logic [4:0] second;
  logic [4:0] third;
  logic second_new;
  logic third_new;
  logic [1:0] shift;

  assign first = previous_index[2];
  assign second = previous_index[1];
  assign third = previous_index[0];
  assign second_new = second != first;
  assign third_new = third != first && third != second;
  assign shift = 2'(first > chosen_index) + 2'(second_new && second > chosen_index) + 2'(third_new && third > chosen_index);

  always_comb begin
    if (!previous_ich) begin
      index = chosen_index;
    end else if (chosen_index == first) begin
      index = 5'd0;
    end else if (chosen_index == second) begin
      index = 5'd1;
    end else if (chosen_index == third) begin
      index = second_new ? 5'd2 : 5'd1;
    end else begin
      index = chosen_index + 5'(shift);
    end
  end

endmodule
