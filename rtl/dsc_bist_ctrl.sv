module dsc_bist_ctrl (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  output logic               busy,
  output dsc_pkg::bist_cmd_t bist_cmd
);

  localparam int IDLE_CYCLES = 3;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_SETUP,
    STATE_ENTER,
    STATE_RUN,
    STATE_LEAVE,
    STATE_EXIT
  } state_t;

  state_t     state;
  logic [1:0] idle_count;
  logic [2:0] background;
  logic [2:0] element;
  logic [9:0] address;
  logic       second;

  logic       two_ops;
  logic       descending;
  logic       last_address;
  logic       next_descending;
  logic       op_read;
  logic       op_invert;

  // march c- elements: 0 w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 r0
  assign two_ops = (element != 3'd0) & (element != 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign next_descending = (element == 3'd2) | (element == 3'd3);
  assign last_address = descending ? (address == 10'd0) : (address == 10'h3ff);
  assign op_read = two_ops ? ~second : (element == 3'd5);
  assign op_invert = second ? element[0] : (element == 3'd2) | (element == 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      idle_count <= 2'd0;
      background <= 3'd0;
      element <= 3'd0;
      address <= 10'd0;
      second <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_SETUP;
            idle_count <= 2'd0;
          end
        end

        STATE_SETUP: begin
          idle_count <= idle_count + 2'd1;
          if (idle_count == 2'(IDLE_CYCLES - 1)) begin
            state <= STATE_ENTER;
            background <= 3'd0;
            element <= 3'd0;
            address <= 10'd0;
            second <= 1'b0;
          end
        end

        STATE_ENTER: begin
          state <= STATE_RUN;
        end

        STATE_RUN: begin
          if (two_ops & ~second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 10'd1 : address + 10'd1;
            end else begin
              address <= next_descending ? 10'h3ff : 10'd0;
              if (element != 3'd5) begin
                element <= element + 3'd1;
              end else begin
                element <= 3'd0;
                if (background != 3'd5) begin
                  background <= background + 3'd1;
                end else begin
                  background <= 3'd0;
                  state <= STATE_LEAVE;
                end
              end
            end
          end
        end

        STATE_LEAVE: begin
          state <= STATE_EXIT;
          idle_count <= 2'd0;
        end

        // one more cycle for the command register in every wrapper
        STATE_EXIT: begin
          idle_count <= idle_count + 2'd1;
          if (idle_count == 2'(IDLE_CYCLES)) begin
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // broadcast command, registered once here and once in every wrapper
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_cmd <= '0;
      busy <= 1'b0;
    end else begin
      bist_cmd.enable <= (state == STATE_ENTER) | (state == STATE_RUN) | (state == STATE_LEAVE);
      bist_cmd.clear <= (state == STATE_IDLE) & start;
      bist_cmd.write <= (state == STATE_RUN) & ~op_read;
      bist_cmd.read <= (state == STATE_RUN) & op_read;
      bist_cmd.address <= address;
      bist_cmd.background <= background;
      bist_cmd.element <= element;
      bist_cmd.invert <= op_invert;
      busy <= (state != STATE_IDLE) | start;
    end
  end

endmodule
