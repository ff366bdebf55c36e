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
  // update. The errors are registered in this slot and reduced in the first
  // cycle of the next one, which holds however long the gap between slots.
  // The entries 0 to 28 give one best entry per pixel, and the three tail
  // entries, which a push would evict, are reported on their own.
  if (ICH_EVALUATORS >= 96) begin : g_single
    logic [31:0] held_valid;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held_valid <= '0;
      end else if (grp_start) begin
        held_valid <= entry_valid & {32{search_enable}};
      end
    end

    for (genvar p = 0; p < 3; p++) begin : g_pixel
      logic [31:0][8:0] error;
      logic [31:0][8:0] held_error;

      for (genvar k = 0; k < 32; k++) begin : g_entry
        dsc_color_error u_error (
          .pixel(ich_src[26*p +: 26]),
          .color(entry[k]),
          .error(error[k])
        );
      end

      always_ff @(posedge clk) begin
        if (grp_start) begin
          held_error <= error;
        end
      end

      dsc_best_entry #(
        .COUNT(29)
      ) u_best (
        .valid(held_valid[28:0]),
        .error(held_error[28:0]),
        .best_valid(ich_best_valid[p]),
        .best_index(ich_best_index[p]),
        .best_error(ich_best_error[p])
      );

      assign ich_tail_valid[p] = held_valid[31:29];
      assign ich_tail_error[p] = held_error[31:29];
    end
  end else begin : g_double
    // half the entries in each cycle of the slot, both into one error
    // register. The second half is searched with the source pixels taken at
    // the slot start, since the predictor moves on to the next group's pixels
    // after that. The first half is reduced in the second cycle while the
    // second half's errors are formed.
    logic phase;
    logic held_enable;
    logic [77:0] held_source;
    logic [77:0] source;
    logic [15:0] low_valid_entries;
    logic [15:0] high_valid;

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
    assign low_valid_entries = entry_valid[15:0] & {16{held_enable}};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        high_valid <= '0;
      end else if (phase) begin
        high_valid <= entry_valid[31:16] & {16{held_enable}};
      end
    end

    for (genvar p = 0; p < 3; p++) begin : g_pixel
      logic [15:0][8:0] error;
      logic [15:0][8:0] held_error;
      logic low_best_valid;
      logic [4:0] low_best_index;
      logic [8:0] low_best_error;
      logic low_valid;
      logic [3:0] low_index;
      logic [8:0] low_error;
      logic high_best_valid;
      logic [4:0] high_best_index;
      logic [8:0] high_best_error;
      logic take_high;

      for (genvar k = 0; k < 16; k++) begin : g_entry
        dsc_color_error u_error (
          .pixel(source[26*p +: 26]),
          .color(phase ? entry[16 + k] : entry[k]),
          .error(error[k])
        );
      end

      always_ff @(posedge clk) begin
        if (grp_start || phase) begin
          held_error <= error;
        end
      end

      // first half, in the second cycle
      dsc_best_entry #(
        .COUNT(16)
      ) u_low (
        .valid(low_valid_entries),
        .error(held_error),
        .best_valid(low_best_valid),
        .best_index(low_best_index),
        .best_error(low_best_error)
      );

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          low_valid <= 1'b0;
        end else if (phase) begin
          low_valid <= low_best_valid;
        end
      end

      always_ff @(posedge clk) begin
        if (phase) begin
          low_index <= low_best_index[3:0];
          low_error <= low_best_error;
        end
      end

      // second half without the tail, in the next slot's first cycle
      dsc_best_entry #(
        .COUNT(13)
      ) u_high (
        .valid(high_valid[12:0]),
        .error(held_error[12:0]),
        .best_valid(high_best_valid),
        .best_index(high_best_index),
        .best_error(high_best_error)
      );

      // the first half has the lower indices and keeps a tie
      assign take_high = high_best_valid && (!low_valid || high_best_error < low_error);

      assign ich_best_valid[p] = low_valid | high_best_valid;
      assign ich_best_index[p] = take_high ? {1'b1, high_best_index[3:0]} : {1'b0, low_index};
      assign ich_best_error[p] = take_high ? high_best_error : low_error;
      assign ich_tail_valid[p] = high_valid[15:13];
      assign ich_tail_error[p] = held_error[15:13];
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
