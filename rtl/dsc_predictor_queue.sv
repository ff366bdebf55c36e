module dsc_predictor_queue (
  input  logic clk,
  input  logic rst_n,
  input  logic sg_valid,
  output logic sg_ready,
  input  logic [311:0] sg_pixels,
  input  logic sg_line_first,
  input  logic sg_line_last,
  input  logic sg_slice_first_line,
  input  logic sg_slice_last_line,
  input  logic [1:0] sg_bpp_sel,
  input  logic [11:0] sg_slice_lines,
  input  logic pop,
  output logic head_valid,
  output logic [77:0] head_pixels,
  output logic head_supergroup_first,
  output logic head_line_early,
  output logic head_line_first,
  output logic head_line_last,
  output logic head_first_line,
  output logic head_last_line,
  output logic head_flat,
  output logic [1:0] head_bpp_sel,
  output logic [11:0] head_slice_lines,
  output logic next_valid,
  output logic line_end_valid,
  output logic line_end_slice_last
);

  // flatness is read from sg_pixels over two cycles, so the offered data must
  // hold while sg_ready is low, as a valid and ready handshake keeps it
  logic [1:0][155:0] offered_halves;
  assign offered_halves = sg_pixels;

  // supergroup being issued
  logic current_valid;
  logic [3:0][77:0] current_pixels;
  logic [1:0] group;
  logic current_line_first;
  logic current_line_last;
  logic current_first_line;
  logic current_last_line;
  logic current_flat;
  logic [1:0] current_bpp_sel;
  logic [11:0] current_slice_lines;

  // flatness is gathered six pixels a cycle while the supergroup is offered
  logic [1:0] halves_done;
  logic flat_step;
  logic flat_ready;
  logic offered_flat;

  assign flat_step = sg_valid && !halves_done[1];
  assign flat_ready = sg_valid && halves_done[1];
  assign sg_ready = flat_ready && (!current_valid || (pop && group == 2'd3));

  dsc_predictor_flatness u_flatness (
    .clk(clk),
    .step(flat_step),
    .first(!halves_done[0]),
    .pixels(offered_halves[halves_done[0]]),
    .flat(offered_flat)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halves_done <= 2'd0;
    end else if (sg_ready) begin
      halves_done <= 2'd0;
    end else if (flat_step) begin
      halves_done <= halves_done + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      group <= 2'd0;
    end else if (sg_ready) begin
      current_valid <= 1'b1;
      group <= 2'd0;
    end else if (pop) begin
      current_valid <= group != 2'd3;
      group <= group + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (sg_ready) begin
      current_pixels <= sg_pixels;
      current_line_first <= sg_line_first;
      current_line_last <= sg_line_last;
      current_first_line <= sg_slice_first_line;
      current_last_line <= sg_slice_last_line;
      current_flat <= offered_flat;
      current_bpp_sel <= sg_bpp_sel;
      current_slice_lines <= sg_slice_lines;
    end
  end

  // head group
  assign head_valid = current_valid;
  assign head_pixels = current_pixels[group];
  assign head_supergroup_first = group == 2'd0;
  assign head_line_early = current_line_first;
  assign head_line_first = current_line_first && group == 2'd0;
  assign head_line_last = current_line_last && group == 2'd3;
  assign head_first_line = current_first_line;
  assign head_last_line = current_last_line;
  assign head_flat = current_flat;
  assign head_bpp_sel = current_bpp_sel;
  assign head_slice_lines = current_slice_lines;

  // the successor of the last group joins once its supergroup's flatness is known
  assign next_valid = current_valid && (group != 2'd3 || flat_ready);

  // the fetch side learns at each line end whether a slice ends there
  assign line_end_valid = sg_valid && sg_line_last && halves_done == 2'd0;
  assign line_end_slice_last = sg_slice_last_line;

endmodule
