module RM_IHPSG13_1P_1024x32_c2_bm_bist (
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
  input [31:0] A_BIST_BM
);

  // BIST pins take over the port, clock included
  wire clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [9:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;

  reg [31:0] memory [0:1023];
  reg [31:0] read_data;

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

  // a read during a write returns the new word
  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= merge(memory[address], data, mask);
      if (read)
        read_data <= sensed(address, merge(memory[address], data, mask));
    end else if (enable && read) begin
      read_data <= sensed(address, memory[address]);
    end
  end

  // rst_n low after time zero
  function automatic bit chip_reset_held();
    return dsc_fault_pkg::rst_n_low && $realtime > dsc_fault_pkg::rst_n_fall_ns;
  endfunction

  // the RM_IHPSG13_1P_1024x32_c2_bm_bist datasheet (operation tables) allows no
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

  always @(posedge A_CLK) begin
    if (chip_reset_held() && A_MEN !== 1'b0)
      $error("A_MEN high at an edge of A_CLK while rst_n is low");
    if (a_function_armed && A_BIST_EN !== a_function_mode && (A_MEN !== 1'b0 || a_function_access))
      $error("A_MEN high in the cycle before or after A_BIST_EN changes (datasheet, operation tables)");
    if (a_function_armed && A_BIST_EN === 1'b0 && A_MEN !== 1'b0 && A_WEN !== 1'b0 && A_REN !== 1'b0)
      $error("A_REN high in a write cycle, a write-through that the design never uses");
`ifndef __ICARUS__
    if (A_BIST_EN === 1'b0 && A_MEN === 1'b1 && A_WEN === 1'b0 && A_REN === 1'b1)
      dsc_fault_pkg::line_buffer_reads++;
`endif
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

  // times of the BIST port's takeover, for the testbench's exit check.
  // Icarus cannot assign a package variable from a module, so the
  // four-state check, which reads neither, leaves these out
`ifndef __ICARUS__
  always @(posedge A_BIST_EN)
    dsc_fault_pkg::bist_enable_rise_ns = $realtime;

  always @(negedge A_BIST_EN)
    dsc_fault_pkg::bist_enable_fall_ns = $realtime;
`endif

  assign A_DOUT = read_data;

endmodule
