module RM_IHPSG13_2P_1024x32_c2_bm_bist (
  input A_CLK,
  input A_MEN,
  input A_WEN,
  input A_REN,
  input [9:0] A_ADDR,
  input [31:0] A_DIN,
  input A_DLY,
  output [31:0] A_DOUT,
  input [31:0] A_BM,
  input A_BIST_CLK,
  input A_BIST_EN,
  input A_BIST_MEN,
  input A_BIST_WEN,
  input A_BIST_REN,
  input [9:0] A_BIST_ADDR,
  input [31:0] A_BIST_DIN,
  input [31:0] A_BIST_BM,
  input B_CLK,
  input B_MEN,
  input B_WEN,
  input B_REN,
  input [9:0] B_ADDR,
  input [31:0] B_DIN,
  input B_DLY,
  output [31:0] B_DOUT,
  input [31:0] B_BM,
  input B_BIST_CLK,
  input B_BIST_EN,
  input B_BIST_MEN,
  input B_BIST_WEN,
  input B_BIST_REN,
  input [9:0] B_BIST_ADDR,
  input [31:0] B_BIST_DIN,
  input [31:0] B_BIST_BM
);

  // BIST pins take over each port, clock included
  wire a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire a_enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire a_write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire a_read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [9:0] a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] a_mask = A_BIST_EN ? A_BIST_BM : A_BM;

  wire b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire b_enable = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire b_write = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire b_read = B_BIST_EN ? B_BIST_REN : B_REN;
  wire [9:0] b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_data = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [31:0] b_mask = B_BIST_EN ? B_BIST_BM : B_BM;

  reg [31:0] memory [0:1023];
  reg [31:0] a_read_data;
  reg [31:0] b_read_data;

  function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] value, logic [31:0] bits);
    return (old & ~bits) | (value & bits);
  endfunction

  // fault injection
  string instance_path;
  int unsigned seen_serial = 0;
  logic [dsc_fault_pkg::FAULTS-1:0] fault_hits = '0;

  initial instance_path = $sformatf("%m");

  function automatic logic [31:0] sensed(int word, logic [31:0] value);
    if (seen_serial != dsc_fault_pkg::fault_serial) begin
      seen_serial = dsc_fault_pkg::fault_serial;
      fault_hits = dsc_fault_pkg::hits_for(instance_path);
    end
    if (fault_hits == '0)
      return value;
    return dsc_fault_pkg::corrupt(fault_hits, word, value);
  endfunction

  // no conflict handling between the ports: a read on one port in the
  // cycle that the other writes the same word returns the old word
  always @(posedge a_clock) begin
    if (a_enable && a_write) begin
      memory[a_address] <= merge(memory[a_address], a_data, a_mask);
      if (a_read)
        a_read_data <= sensed(a_address, merge(memory[a_address], a_data, a_mask));
    end else if (a_enable && a_read) begin
      a_read_data <= sensed(a_address, memory[a_address]);
    end
  end

  always @(posedge b_clock) begin
    if (b_enable && b_write) begin
      memory[b_address] <= merge(memory[b_address], b_data, b_mask);
      if (b_read)
        b_read_data <= sensed(b_address, merge(memory[b_address], b_data, b_mask));
    end else if (b_enable && b_read) begin
      b_read_data <= sensed(b_address, memory[b_address]);
    end
  end

  // rst_n low after time zero
  function automatic bit chip_reset_held();
    return dsc_fault_pkg::rst_n_low && $realtime > dsc_fault_pkg::rst_n_fall_ns;
  endfunction

  // the RM_IHPSG13_2P_1024x32_c2_bm_bist datasheet (operation tables) allows no
  // read, write or write-through one cycle before and after *_BIST_EN
  // changes: *_MEN and *_BIST_MEN must be low, in a chip reset as at any
  // other time. a clock is checked only once its port has been idle with
  // *_BIST_EN low, so that nothing is judged before the first reset has
  // acted. while rst_n is low, every *_MEN and *_BIST_MEN must also be low
  // at each edge of its clock, and *_BIST_EN from the second edge of
  // *_BIST_CLK on
  bit a_function_armed = 1'b0;
  logic a_function_mode = 1'b0;
  bit a_function_access = 1'b0;
  bit a_bist_armed = 1'b0;
  logic a_bist_mode = 1'b0;
  bit a_bist_access = 1'b0;
  int a_bist_reset_edges = 0;
  bit b_function_armed = 1'b0;
  logic b_function_mode = 1'b0;
  bit b_function_access = 1'b0;
  bit b_bist_armed = 1'b0;
  logic b_bist_mode = 1'b0;
  bit b_bist_access = 1'b0;
  int b_bist_reset_edges = 0;

  always @(posedge A_CLK) begin
    if (chip_reset_held() && A_MEN !== 1'b0)
      $error("A_MEN high at an edge of A_CLK while rst_n is low");
    if (a_function_armed && A_BIST_EN !== a_function_mode && (A_MEN !== 1'b0 || a_function_access))
      $error("A_MEN high in the cycle before or after A_BIST_EN changes (datasheet, operation tables)");
    if (a_function_armed && A_BIST_EN === 1'b0 && A_MEN !== 1'b0 && A_WEN !== 1'b0 && A_REN !== 1'b0)
      $error("A_REN high in a write cycle, a write-through that the design never uses");
    a_function_armed = a_function_armed || (A_BIST_EN === 1'b0 && a_function_mode === 1'b0 && A_MEN === 1'b0 && !a_function_access);
    a_function_mode = A_BIST_EN;
    a_function_access = A_MEN !== 1'b0;
  end

  always @(posedge A_BIST_CLK) begin
    a_bist_reset_edges = chip_reset_held() ? a_bist_reset_edges + 1 : 0;
    if (chip_reset_held() && A_BIST_MEN !== 1'b0)
      $error("A_BIST_MEN high at an edge of A_BIST_CLK while rst_n is low");
    if (a_bist_reset_edges >= 2 && A_BIST_EN !== 1'b0)
      $error("A_BIST_EN high at the second or a later edge of A_BIST_CLK while rst_n is low");
    if (a_bist_armed && A_BIST_EN !== a_bist_mode && (A_BIST_MEN !== 1'b0 || a_bist_access))
      $error("A_BIST_MEN high in the cycle before or after A_BIST_EN changes (datasheet, operation tables)");
    if (a_bist_armed && A_BIST_EN === 1'b1 && A_BIST_MEN !== 1'b0 && A_BIST_WEN !== 1'b0 && A_BIST_REN !== 1'b0)
      $error("A_BIST_REN high in a write cycle, a write-through that the design never uses");
    a_bist_armed = a_bist_armed || (A_BIST_EN === 1'b0 && a_bist_mode === 1'b0 && A_BIST_MEN === 1'b0 && !a_bist_access);
    a_bist_mode = A_BIST_EN;
    a_bist_access = A_BIST_MEN !== 1'b0;
  end

  always @(posedge B_CLK) begin
    if (chip_reset_held() && B_MEN !== 1'b0)
      $error("B_MEN high at an edge of B_CLK while rst_n is low");
    if (b_function_armed && B_BIST_EN !== b_function_mode && (B_MEN !== 1'b0 || b_function_access))
      $error("B_MEN high in the cycle before or after B_BIST_EN changes (datasheet, operation tables)");
    if (b_function_armed && B_BIST_EN === 1'b0 && B_MEN !== 1'b0 && B_WEN !== 1'b0 && B_REN !== 1'b0)
      $error("B_REN high in a write cycle, a write-through that the design never uses");
    b_function_armed = b_function_armed || (B_BIST_EN === 1'b0 && b_function_mode === 1'b0 && B_MEN === 1'b0 && !b_function_access);
    b_function_mode = B_BIST_EN;
    b_function_access = B_MEN !== 1'b0;
  end

  always @(posedge B_BIST_CLK) begin
    b_bist_reset_edges = chip_reset_held() ? b_bist_reset_edges + 1 : 0;
    if (chip_reset_held() && B_BIST_MEN !== 1'b0)
      $error("B_BIST_MEN high at an edge of B_BIST_CLK while rst_n is low");
    if (b_bist_reset_edges >= 2 && B_BIST_EN !== 1'b0)
      $error("B_BIST_EN high at the second or a later edge of B_BIST_CLK while rst_n is low");
    if (b_bist_armed && B_BIST_EN !== b_bist_mode && (B_BIST_MEN !== 1'b0 || b_bist_access))
      $error("B_BIST_MEN high in the cycle before or after B_BIST_EN changes (datasheet, operation tables)");
    if (b_bist_armed && B_BIST_EN === 1'b1 && B_BIST_MEN !== 1'b0 && B_BIST_WEN !== 1'b0 && B_BIST_REN !== 1'b0)
      $error("B_BIST_REN high in a write cycle, a write-through that the design never uses");
    b_bist_armed = b_bist_armed || (B_BIST_EN === 1'b0 && b_bist_mode === 1'b0 && B_BIST_MEN === 1'b0 && !b_bist_access);
    b_bist_mode = B_BIST_EN;
    b_bist_access = B_BIST_MEN !== 1'b0;
  end

  assign A_DOUT = a_read_data;
  assign B_DOUT = b_read_data;

endmodule
