module dsc_ich #(
  parameter int ICH_EVALUATORS = 48
) (
  input  logic clk,
  input  logic rst_n,
  input  logic grp_start,
  input  logic ich_src_valid,
  input  logic [77:0] ich_src,
  input  logic ich_src_slice_first,
  output logic [2:0] ich_best_valid,
  output logic [2:0][4:0] ich_best_index,
  output logic [2:0][8:0] ich_best_error,
  output logic [2:0][2:0] ich_tail_valid,
  output logic [2:0][2:0][8:0] ich_tail_error,
  input  logic [2:0][4:0] ich_index,
  output logic [2:0][25:0] ich_color,
  input  logic ich_update,
  input  logic ich_update_move,
  input  logic ich_update_clear,
  input  logic [77:0] ich_update_pixels
);

  logic [31:0][25:0] entry;
  logic [31:0] entry_valid;
  logic search_enable;

  assign search_enable = ich_src_valid & !ich_src_slice_first;

  // search for the next group against the history before this group's
  // update. The entries 0 to 28 give one best entry per pixel, and the three
  // tail entries, which a push would evict, are reported on their own.
  if (ICH_EVALUATORS >= 96) begin : g_single
    for (genvar p = 0; p < 3; p++) begin : g_pixel
      logic [31:0][8:0] error;
      logic best_valid;
      logic [4:0] best_index;
      logic [8:0] best_error;

      for (genvar k = 0; k < 32; k++) begin : g_entry
        dsc_color_error u_error (
          .pixel(ich_src[26*p +: 26]),
          .color(entry[k]),
          .error(error[k])
        );
      end

      dsc_best_entry #(
        .COUNT(29)
      ) u_best (
        .valid(entry_valid[28:0]),
        .error(error[28:0]),
        .best_valid(best_valid),
        .best_index(best_index),
        .best_error(best_error)
      );

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          ich_best_valid[p] <= 1'b0;
          ich_tail_valid[p] <= 3'b000;
        end else if (grp_start) begin
          ich_best_valid[p] <= best_valid & search_enable;
          ich_tail_valid[p] <= entry_valid[31:29] & {3{search_enable}};
        end
      end

      always_ff @(posedge clk) begin
        if (grp_start) begin
          ich_best_index[p] <= best_index;
          ich_best_error[p] <= best_error;
          ich_tail_error[p] <= error[31:29];
        end
      end
    end
  end else begin : g_double
    // half the entries in each cycle of the slot. The second half is searched
    // with the source pixels taken at the slot start, since the predictor
    // moves on to the next group's pixels after that.
    logic phase;
    logic held_enable;
    logic [77:0] held_source;
    logic [77:0] source;
    logic enable;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        phase <= 1'b0;
      end else begin
        phase <= grp_start;
      end
    end

    always_ff @(posedge clk) begin
      if (grp_start) begin
        held_source <= ich_src;
        held_enable <= search_enable;
      end
    end

    assign source = phase ? held_source : ich_src;
    assign enable = phase ? held_enable : search_enable;

    for (genvar p = 0; p < 3; p++) begin : g_pixel
      logic [15:0][8:0] error;
      logic [15:0] valid;
      logic best_valid;
      logic [4:0] best_index;
      logic [8:0] best_error;
      logic low_valid;
      logic [3:0] low_index;
      logic [8:0] low_error;
      logic take_high;

      for (genvar k = 0; k < 16; k++) begin : g_entry
        dsc_color_error u_error (
          .pixel(source[26*p +: 26]),
          .color(phase ? entry[16 + k] : entry[k]),
          .error(error[k])
        );
      end

      // the tail entries stay out of the second half's best entry
      assign valid[12:0] = phase ? entry_valid[28:16] : entry_valid[12:0];
      assign valid[15:13] = phase ? 3'b000 : entry_valid[15:13];

      dsc_best_entry #(
        .COUNT(16)
      ) u_best (
        .valid(valid),
        .error(error),
        .best_valid(best_valid),
        .best_index(best_index),
        .best_error(best_error)
      );

      always_ff @(posedge clk) begin
        if (grp_start) begin
          low_valid <= best_valid;
          low_index <= best_index[3:0];
          low_error <= best_error;
        end
      end

      // the first half has the lower indices and keeps a tie
      assign take_high = best_valid && (!low_valid || best_error < low_error);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          ich_best_valid[p] <= 1'b0;
          ich_tail_valid[p] <= 3'b000;
        end else if (phase) begin
          ich_best_valid[p] <= (low_valid | best_valid) & enable;
          ich_tail_valid[p] <= entry_valid[31:29] & {3{enable}};
        end
      end

      always_ff @(posedge clk) begin
        if (phase) begin
          ich_best_index[p] <= take_high ? {1'b1, best_index[3:0]} : {1'b0, low_index};
          ich_best_error[p] <= take_high ? best_error : low_error;
          ich_tail_error[p] <= error[15:13];
        end
      end
    end
  end

  // colors of the loop's chosen entries
  for (genvar p = 0; p < 3; p++) begin : g_color
    assign ich_color[p] = entry[ich_index[p]];
  end

  // update at the end of the loop; after a move to the front every other
  // entry moves down by the number of moved entries above it
  logic [4:0] first;
  logic [4:0] second;
  logic [4:0] third;
  logic second_new;
  logic third_new;
  logic [1:0] moved_count;
  logic [31:0] moved;
  logic [31:0][1:0] above;
  logic [2:0][25:0] front;
  logic [31:0][25:0] entry_next;
  logic [31:0] valid_next;

  assign first = ich_index[2];
  assign second = ich_index[1];
  assign third = ich_index[0];
  assign second_new = second != first;
  assign third_new = third != first && third != second;
  assign moved_count = 2'(second_new) + 2'(third_new);

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      moved[j] = (5'(j) == first) | (5'(j) == second) | (5'(j) == third);
      above[j] = 2'(first > 5'(j)) + 2'(second_new && second > 5'(j)) + 2'(third_new && third > 5'(j));
    end
  end

  assign front[0] = ich_update_pixels[77:52];
  assign front[1] = (ich_update_move && !second_new) ? ich_update_pixels[25:0] : ich_update_pixels[51:26];
  assign front[2] = ich_update_pixels[25:0];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      if (!ich_update_move || k <= 32'(moved_count)) begin
        entry_next[k] = front[k];
        valid_next[k] = 1'b1;
      end else begin
        entry_next[k] = entry[k];
        valid_next[k] = entry_valid[k];
        for (int shift = 1; shift < 3; shift++) begin
          if (shift <= k && !moved[k - shift] && above[k - shift] == 2'(shift)) begin
            entry_next[k] = entry[k - shift];
            valid_next[k] = entry_valid[k - shift];
          end
        end
      end
    end
    for (int k = 3; k < 32; k++) begin
      if (!ich_update_move) begin
        entry_next[k] = entry[k - 3];
        valid_next[k] = entry_valid[k - 3];
      end else begin
        entry_next[k] = entry[k];
        valid_next[k] = entry_valid[k];
        for (int shift = 1; shift < 4; shift++) begin
          if (!moved[k - shift] && above[k - shift] == 2'(shift)) begin
            entry_next[k] = entry[k - shift];
            valid_next[k] = entry_valid[k - shift];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ich_update) begin
      entry <= entry_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (ich_update) begin
      entry_valid <= ich_update_clear ? 32'd0 : valid_next;
    end
  end

endmodule
