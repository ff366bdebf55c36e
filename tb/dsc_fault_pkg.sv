package dsc_fault_pkg;

  localparam int FAULTS = 10;

  typedef enum int {
    STUCK_AT,
    BRIDGE_AND
  } fault_kind_t;

  // fault table, written by the testbench
  bit fault_enable [FAULTS] = '{default: 1'b0};
  fault_kind_t fault_kind [FAULTS] = '{default: STUCK_AT};
  string fault_path [FAULTS] = '{default: ""};
  int fault_address [FAULTS] = '{default: 0};
  int fault_bit [FAULTS] = '{default: 0};
  int fault_partner [FAULTS] = '{default: 0};
  bit fault_value [FAULTS] = '{default: 1'b0};

  // the memory models match their paths again whenever this changes
  int unsigned fault_serial = 0;

  // activity that the memory models report to the testbench
  longint unsigned line_buffer_reads = 0;
  realtime bist_enable_rise_ns = 0.0;
  realtime bist_enable_fall_ns = 0.0;

  // chip resets after the one at time zero, during which the memory models
  // check the memory enables at each clock edge
  bit rst_n_low = 1'b0;
  realtime rst_n_fall_ns = 0.0;

  function automatic bit contains(string text, string part);
    if (part.len() == 0)
      return 1'b0;
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [FAULTS-1:0] hits_for(string path);
    logic [FAULTS-1:0] hits;
    hits = '0;
    for (int f = 0; f < FAULTS; f++)
      hits[f] = fault_enable[f] && contains(path, fault_path[f]);
    return hits;
  endfunction

  // the word that a read returns from a faulty array
  function automatic logic [31:0] corrupt(logic [FAULTS-1:0] hits, int address, logic [31:0] data);
    logic [31:0] result;
    logic bridged;
    result = data;
    for (int f = 0; f < FAULTS; f++) begin
      if (hits[f] && (fault_address[f] < 0 || fault_address[f] == address)) begin
        if (fault_kind[f] == STUCK_AT) begin
          result[fault_bit[f]] = fault_value[f];
        end else begin
          bridged = result[fault_bit[f]] & result[fault_partner[f]];
          result[fault_bit[f]] = bridged;
          result[fault_partner[f]] = bridged;
        end
      end
    end
    return result;
  endfunction

  function automatic void clear();
    for (int f = 0; f < FAULTS; f++)
      fault_enable[f] = 1'b0;
    fault_serial++;
  endfunction

  // an address of -1 places the fault in every word
  function automatic void inject_stuck(int slot, string path, int address, int bit_index, bit value);
    fault_enable[slot] = 1'b1;
    fault_kind[slot] = STUCK_AT;
    fault_path[slot] = path;
    fault_address[slot] = address;
    fault_bit[slot] = bit_index;
    fault_value[slot] = value;
    fault_serial++;
  endfunction

  // wired-AND short between two bits of one word
  function automatic void inject_bridge(int slot, string path, int address, int bit_index, int partner);
    fault_enable[slot] = 1'b1;
    fault_kind[slot] = BRIDGE_AND;
    fault_path[slot] = path;
    fault_address[slot] = address;
    fault_bit[slot] = bit_index;
    fault_partner[slot] = partner;
    fault_serial++;
  endfunction

endpackage
