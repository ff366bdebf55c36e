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
  logic [31:0][25:0] history;
  logic [31:0] history_valid;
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
        held_valid <= history_valid & {32{search_enable}};
      end
    end

    for (genvar p = 0; p < 3; p++) begin : g_pixel
      logic [31:0][8:0] error;
      logic [31:0][8:0] held_error;

      for (genvar k = 0; k < 32; k++) begin : g_entry
        dsc_color_error u_error (
          .pixel(ich_src[26*p +: 26]),
          .color(history[k]),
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

      for (genvar k = 0; k < 16; k++) begin : g_entry
        dsc_color_error u_error (
          .pixel(source[26*p +: 26]),
          .color(phase ? entry[16 + k] : history[k]),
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

      // second half without the tail, in the next slot's first cycle, and
      // the choice against the first half
      dsc_best_merge u_high (
        .valid(high_valid[12:0]),
        .error(held_error[12:0]),
        .first_valid(low_valid),
        .first_index(low_index),
        .first_error(low_error),
        .best_valid(ich_best_valid[p]),
        .best_index(ich_best_index[p]),
        .best_error(ich_best_error[p])
      );

      assign ich_tail_valid[p] = high_valid[15:13];
      assign ich_tail_error[p] = held_error[15:13];
    end
  end

  // colors of the loop's chosen entries
  for (genvar p = 0; p < 3; p++) begin : g_color
    assign ich_color[p] = entry[ich_index[p]];
  end

  // the loop's update is registered at the end of its second cycle and
  // written a cycle later. The search reads that cycle's entries through
  // history, which gives them as updated; the color lookup and the second
  // phase come a cycle or more after the write.
  logic pending;
  logic pending_move;
  logic pending_clear;
  logic pending_second_new;
  logic [31:0][4:0] pending_source;
  logic [77:0] pending_pixels;

  // after a move to the front every other entry moves down by the number of
  // moved entries above it. Each entry's source for a move is decoded from
  // the indexes in the loop's second cycle, as a one-hot of the front color
  // (bit 0) or the entry shift places up (bit shift + 1).
  logic [4:0] first;
  logic [4:0] second;
  logic [4:0] third;
  logic second_new;
  logic third_new;
  logic [1:0] moved_count;
  logic [31:0] moved;
  logic [31:0][1:0] above;
  logic [31:0][4:0] source_next;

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
    for (int k = 0; k < 32; k++) begin
      if (k < 3 && k <= 32'(moved_count)) begin
        source_next[k] = 5'b00001;
      end else begin
        source_next[k] = 5'b00010;
        for (int shift = 1; shift < 4; shift++) begin
          if (shift <= k && !moved[k - shift] && above[k - shift] == 2'(shift)) begin
            source_next[k] = 5'(5'b00010 << shift);
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= ich_update;
    end
  end

  always_ff @(posedge clk) begin
    if (ich_update) begin
      pending_move <= ich_update_move;
      pending_clear <= ich_update_clear;
      pending_second_new <= second_new;
      pending_source <= source_next;
      pending_pixels <= ich_update_pixels;
    end
  end

  // a push takes the three new colors and moves every entry down by three
  logic [2:0][25:0] front;
  logic [31:0][4:0] route;
  logic [31:0][25:0] entry_next;
  logic [31:0] valid_next;

  assign front[0] = pending_pixels[77:52];
  assign front[1] = (pending_move && !pending_second_new) ? pending_pixels[25:0] : pending_pixels[51:26];
  assign front[2] = pending_pixels[25:0];

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      if (pending_move) begin
        route[k] = pending_source[k];
      end else begin
        route[k] = (k < 3) ? 5'b00001 : 5'b10000;
      end
      entry_next[k] = k < 3 ? {26{route[k][0]}} & front[k] : 26'd0;
      valid_next[k] = k < 3 ? route[k][0] : 1'b0;
      for (int shift = 0; shift < 4; shift++) begin
        if (shift <= k) begin
          entry_next[k] = entry_next[k] | ({26{route[k][shift + 1]}} & entry[k - shift]);
          valid_next[k] = valid_next[k] | (route[k][shift + 1] & entry_valid[k - shift]);
        end
      end
    end
  end

  assign history = pending ? entry_next : entry;
  assign history_valid = pending ? (pending_clear ? 32'd0 : valid_next) : entry_valid;

  always_ff @(posedge clk) begin
    if (pending) begin
      entry <= entry_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (pending) begin
      entry_valid <= history_valid;
    end
  end

endmodule
