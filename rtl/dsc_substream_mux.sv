module dsc_substream_mux (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             group_valid,
  input  logic             group_slice_first,
  input  logic             group_slice_last,
  input  logic [2:0][6:0]  element_length,
  input  logic             size_valid,
  input  logic [1:0]       size_bpp_sel,
  input  logic [11:0]      size_slice_lines,
  input  logic [2:0][8:0]  fifo_write_pointer,
  input  logic [2:0][8:0]  fifo_boundary,
  input  logic [2:0]       fifo_boundary_valid,
  output logic             fifo_boundary_clear,
  output logic [2:0]       fifo_renable,
  output logic [2:0][7:0]  fifo_raddress,
  input  logic [2:0][31:0] fifo_rdata,
  output logic             buffer_wenable,
  output logic [9:0]       buffer_waddress,
  output logic [63:0]      buffer_wdata,
  output logic [10:0]      buffer_write_pointer,
  input  logic [10:0]      buffer_read_pointer,
  output logic             room
);

  // grp_ready falls with more than QUEUE_ROOM due entries or FIFO_ROOM
  // words in a fifo; the rest covers the groups started before it is seen
  // (one entry and two words each) and a slice's final partial word
  localparam int DELAY = 127;
  localparam int QUEUE = 16;
  localparam int QUEUE_ROOM = 9;
  localparam int FIFO_ROOM = 240;

  // request to read data: registered request, macro, wrapper register
  localparam int READ_LATENCY = 3;

  logic [2:0][6:0]       level;
  logic [2:0][6:0]       level_start;
  logic [2:0]            request;

  logic [DELAY-1:0][2:0] delay_line;
  logic [QUEUE-1:0][2:0] queue_mask;
  logic [QUEUE-1:0]      queue_last;
  logic [4:0]            due;
  logic [6:0]            flush_count;
  logic                  slice_ended;
  logic                  dummy;
  logic                  push;
  logic [2:0]            push_mask;
  logic                  marker;
  logic                  enqueue;
  logic [3:0]            head;
  logic                  pop;

  logic [3:0]            bpp;
  logic [19:0]           slice_words;
  logic [19:0]           word_count;

  logic [2:0]            entry_mask;
  logic                  entry_last;
  logic                  filling;
  logic                  second_half;
  logic [2:0]            source_bit;
  logic [1:0]            source;
  logic [2:0][8:0]       read_pointer;
  logic [2:0][8:0]       fifo_used;
  logic [2:0]            at_boundary;
  logic [2:0]            pair_ready;
  logic [10:0]           issue_count;
  logic [10:0]           buffer_used;
  logic                  space;
  logic                  fill_done;
  logic                  issue_first;
  logic                  issue;
  logic                  zero_word;
  logic                  last_word;
  logic                  finish;

  logic [READ_LATENCY-1:0]      tag_valid;
  logic [READ_LATENCY-1:0]      tag_zero;
  logic [READ_LATENCY-1:0]      tag_second;
  logic [READ_LATENCY-1:0][1:0] tag_source;
  logic [31:0]                  read_word;
  logic [31:0]                  first_word;

  // decoder model, run when a group is coded: a group's requests depend
  // only on the element lengths before it, so only the request bits wait
  for (genvar s = 0; s < 3; s++) begin : g_model
    assign level_start[s] = group_slice_first ? 7'd0 : level[s];
    assign request[s] = !level_start[s][6];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        level[s] <= '0;
      end else if (group_valid) begin
        level[s] <= {1'b1, level_start[s][5:0]} - element_length[s];
      end
    end
  end

  // 127-group delay line, then the queue of due requests, which takes only
  // entries that request words or end a slice; after a slice's last group,
  // empty entries push its final requests out
  assign dummy = slice_ended && flush_count != 7'd0 && !group_valid && due <= 5'(QUEUE_ROOM);
  assign push = group_valid || dummy;
  assign push_mask = group_valid ? request : 3'b000;
  assign marker = flush_count == 7'd1;
  assign enqueue = push && (delay_line[DELAY-1] != 3'b000 || marker);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_line <= '0;
    end else if (push) begin
      delay_line <= {delay_line[DELAY-2:0], push_mask};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_mask <= '0;
      queue_last <= '0;
    end else if (enqueue) begin
      queue_mask <= {queue_mask[QUEUE-2:0], delay_line[DELAY-1]};
      queue_last <= {queue_last[QUEUE-2:0], marker};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_count <= '0;
      slice_ended <= 1'b0;
    end else begin
      if (group_valid && group_slice_last) begin
        flush_count <= 7'(DELAY);
      end else if (push && flush_count != 7'd0) begin
        flush_count <= flush_count - 7'd1;
      end
      if (group_valid) begin
        slice_ended <= group_slice_last;
      end
    end
  end

  assign head = 4'(due - 5'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due <= '0;
    end else begin
      due <= due + 5'(enqueue) - 5'(pop);
    end
  end

  // slice size S in mux words, 30 H bpp
  always_comb begin
    case (size_bpp_sel)
      2'd0: bpp = 4'd6;
      2'd1: bpp = 4'd7;
      default: bpp = 4'd8;
    endcase
  end

  always_ff @(posedge clk) begin
    if (size_valid) begin
      slice_words <= (20'(size_slice_lines) * 20'd30) * 20'(bpp);
    end
  end

  // each request takes two fifo words in consecutive cycles, first word
  // first; words past the slice's end in its fifo are sent as zeros
  assign source_bit = entry_mask & (~entry_mask + 3'd1);
  assign source = source_bit[0] ? 2'd0 : (source_bit[1] ? 2'd1 : 2'd2);

  for (genvar s = 0; s < 3; s++) begin : g_fifo_state
    assign fifo_used[s] = fifo_write_pointer[s] - read_pointer[s];
    assign at_boundary[s] = fifo_boundary_valid[s] && read_pointer[s] == fifo_boundary[s];
    assign pair_ready[s] = fifo_boundary_valid[s] || fifo_used[s] >= 9'd2;
  end

  assign buffer_used = issue_count - buffer_read_pointer;
  assign space = buffer_used < 11'd1024;
  assign fill_done = filling && !second_half && word_count >= slice_words;

  always_comb begin
    if (filling) begin
      issue_first = !second_half && !fill_done && space;
    end else begin
      issue_first = !second_half && entry_mask != 3'b000 && space && pair_ready[source];
    end
  end

  assign issue = issue_first || second_half;
  assign zero_word = filling || at_boundary[source];
  assign last_word = second_half && !filling && (entry_mask & ~source_bit) == 3'b000;
  assign finish = !filling && ((!second_half && entry_mask == 3'b000) || last_word);
  assign pop = finish && !entry_last && due != 5'd0;
  assign fifo_boundary_clear = fill_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_mask <= '0;
      entry_last <= 1'b0;
      filling <= 1'b0;
      second_half <= 1'b0;
      word_count <= '0;
      issue_count <= '0;
    end else begin
      second_half <= issue_first;
      if (issue_first) begin
        issue_count <= issue_count + 11'd1;
      end
      if (pop) begin
        entry_mask <= queue_mask[head];
        entry_last <= queue_last[head];
      end else if (second_half && !filling) begin
        entry_mask <= entry_mask & ~source_bit;
      end
      if (finish && entry_last) begin
        filling <= 1'b1;
        entry_last <= 1'b0;
      end else if (fill_done) begin
        filling <= 1'b0;
      end
      if (fill_done) begin
        word_count <= '0;
      end else if (issue_first) begin
        word_count <= word_count + 20'd1;
      end
    end
  end

  for (genvar s = 0; s < 3; s++) begin : g_fifo_read
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pointer[s] <= '0;
        fifo_renable[s] <= 1'b0;
      end else begin
        fifo_renable[s] <= issue && !zero_word && source == 2'(s);
        if (issue && !zero_word && source == 2'(s)) begin
          read_pointer[s] <= read_pointer[s] + 9'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      fifo_raddress[s] <= read_pointer[s][7:0];
    end
  end

  // follow each word to its read data; the mux word is written when its
  // second word arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[READ_LATENCY-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    tag_zero <= {tag_zero[READ_LATENCY-2:0], zero_word};
    tag_second <= {tag_second[READ_LATENCY-2:0], second_half};
    tag_source <= {tag_source[READ_LATENCY-2:0], source};
    first_word <= read_word;
  end

  assign read_word = tag_zero[READ_LATENCY-1] ? 32'd0 : fifo_rdata[tag_source[READ_LATENCY-1]];
  assign buffer_wenable = tag_valid[READ_LATENCY-1] && tag_second[READ_LATENCY-1];
  assign buffer_wdata = {first_word, read_word};
  assign buffer_waddress = buffer_write_pointer[9:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write_pointer <= '0;
    end else if (buffer_wenable) begin
      buffer_write_pointer <= buffer_write_pointer + 11'd1;
    end
  end

  assign room = due <= 5'(QUEUE_ROOM) && fifo_used[0] <= 9'(FIFO_ROOM) && fifo_used[1] <= 9'(FIFO_ROOM) && fifo_used[2] <= 9'(FIFO_ROOM);

endmodule
