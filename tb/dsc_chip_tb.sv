module dsc_chip_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LINE_WORDS = 960;
  localparam int LINE_GROUPS = 640;
  localparam int RING_BITS = 304;
  localparam int MEMORIES = 10;
  localparam int PIX_DEPTH = 1 << 18;
  localparam int STREAM_DEPTH = 1 << 18;
  localparam int SLOTS = 4;
  localparam int BIST_RUN_CYCLES = 61440;

  // input timing rules, in pixel periods
  localparam int LINE_PERIODS = 2152;
  localparam int LINE_ACTIVE_PERIODS = 2 * LINE_WORDS;
  localparam int DEFICIT_LIMIT = 5568;

  // one group every two core cycles is the fastest the engine may go
  localparam int MIN_LINE_CYCLES = 2 * (LINE_GROUPS - 1);

  localparam real SOFT_RESET_GRACE_NS = 500.0;
  localparam real STREAM_STALL_NS = 300000.0;

  typedef struct packed {
    logic [7:0] count;
    logic [2:0] element;
    logic [2:0] background;
    logic [9:0] address;
    logic fail;
  } memory_record_t;

  typedef struct packed {
    memory_record_t [MEMORIES-1:0] record;
    logic [15:0] line_cycles;
    logic reserved_37;
    logic input_error;
    logic bist_fail;
    logic bist_refused;
    logic bist_done;
    logic bist_busy;
    logic [1:0] reserved_30;
    logic bist_start;
    logic pix_soft_reset;
    logic core_soft_reset;
    logic [11:0] slice_height;
    logic [11:0] picture_height;
    logic [1:0] bpp_sel;
    logic enable;
  } ring_image_t;

  // chip pins
  logic core_clk = 1'b0;
  logic pix_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic pix_de = 1'b0;
  logic pix_vs = 1'b0;
  logic [47:0] pix_data = '0;
  logic ring_load = 1'b0;
  logic ring_in = 1'b0;
  wire stream_clk;
  wire stream_valid;
  wire [19:0] stream_data;
  wire ring_out;

  dsc_chip dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .pix_clk(pix_clk),
    .pix_de(pix_de),
    .pix_vs(pix_vs),
    .pix_data(pix_data),
    .stream_clk(stream_clk),
    .stream_valid(stream_valid),
    .stream_data(stream_data),
    .ring_clk(ring_clk),
    .ring_load(ring_load),
    .ring_in(ring_in),
    .ring_out(ring_out)
  );

  // run control
  string test_name = "workload";
  string case_dir = "tests/cases";
  bit finished = 1'b0;
  bit clocks_on = 1'b0;
  real core_period = 9.434;
  real pix_period = 13.468;
  real ring_period = 40.0;
  real watchdog_ns = 1.0e6;

  function automatic void fail(string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s (at %0.1f ns)", reason, $realtime);
    end
    $finish;
  endfunction

  function automatic void pass(string summary);
    if (!finished) begin
      finished = 1'b1;
      $display("%s", summary);
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  // clocks, with unrelated phases
  initial begin
    wait (clocks_on);
    #1.1;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    wait (clocks_on);
    #3.7;
    forever #(pix_period / 2.0) pix_clk = ~pix_clk;
  end

  // while ring_held is set, ring_clk stays where it is and the run drives it
  bit ring_held = 1'b0;

  initial begin
    wait (clocks_on);
    #17.3;
    forever begin
      #(ring_period / 2.0);
      if (ring_held)
        wait (!ring_held);
      else
        ring_clk = ~ring_clk;
    end
  end

  initial begin
    wait (clocks_on);
    #(watchdog_ns);
    fail($sformatf("watchdog: %s did not finish within %0.0f ns", test_name, watchdog_ns));
  end

  // case data
  logic [47:0] pix_words [PIX_DEPTH];
  logic [19:0] stream_words [STREAM_DEPTH];
  int slots = 0;
  int pix_total = 0;
  int stream_total = 0;
  string slot_name [SLOTS];
  int slot_bpp_sel [SLOTS];
  int slot_picture_height [SLOTS];
  int slot_slice_height [SLOTS];
  int slot_frames [SLOTS];
  int slot_stream_frame [SLOTS];
  int slot_pix_frame [SLOTS];
  int slot_pix_base [SLOTS];
  int slot_stream_base [SLOTS];

  function automatic int count_words(string path);
    int fd;
    int count;
    string line;
    count = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return 0;
    end
    while ($fgets(line, fd) != 0) begin
      for (int i = 0; i < line.len(); i++) begin
        if (line[i] == "/")
          break;
        if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r") begin
          count++;
          break;
        end
      end
    end
    $fclose(fd);
    return count;
  endfunction

  function automatic int bits_per_pixel(int bpp_sel);
    return (bpp_sel == 0) ? 6 : (bpp_sel == 1) ? 7 : 8;
  endfunction

  function automatic void load_case(string name);
    logic [31:0] values [6];
    string stem;
    int slot;
    int pix_count;
    int stream_count;
    slot = slots;
    stem = {case_dir, "/", name};
    if (slot == SLOTS)
      fail("too many cases in one run");
    if (count_words({stem, ".cfg"}) != 6)
      fail($sformatf("%s.cfg does not hold six values", stem));
    $readmemh({stem, ".cfg"}, values);
    slot_name[slot] = name;
    slot_bpp_sel[slot] = int'(values[0]);
    slot_picture_height[slot] = int'(values[1]);
    slot_slice_height[slot] = int'(values[2]);
    slot_frames[slot] = int'(values[3]);
    slot_stream_frame[slot] = int'(values[4]);
    slot_pix_frame[slot] = int'(values[5]);
    if (values[0] > 3 || values[1] == 0 || values[1] > 4095 || values[2] == 0 || values[2] > 4095 || values[3] == 0)
      fail($sformatf("%s.cfg holds an illegal configuration", stem));
    if (slot_stream_frame[slot] != 96 * bits_per_pixel(slot_bpp_sel[slot]) * slot_picture_height[slot])
      fail($sformatf("%s.cfg: %0d stream words a frame disagree with the configuration", stem, slot_stream_frame[slot]));
    if (slot_pix_frame[slot] != LINE_WORDS * slot_picture_height[slot])
      fail($sformatf("%s.cfg: %0d input words a frame disagree with the configuration", stem, slot_pix_frame[slot]));

    pix_count = slot_frames[slot] * slot_pix_frame[slot];
    stream_count = slot_frames[slot] * slot_stream_frame[slot];
    if (count_words({stem, ".pix"}) != pix_count)
      fail($sformatf("%s.pix does not hold %0d words", stem, pix_count));
    if (count_words({stem, ".stream"}) != stream_count)
      fail($sformatf("%s.stream does not hold %0d words", stem, stream_count));
    if (pix_total + pix_count > PIX_DEPTH || stream_total + stream_count > STREAM_DEPTH)
      fail("case data too large for the testbench memories");

    slot_pix_base[slot] = pix_total;
    slot_stream_base[slot] = stream_total;
    $readmemh({stem, ".pix"}, pix_words, pix_total, pix_total + pix_count - 1);
    $readmemh({stem, ".stream"}, stream_words, stream_total, stream_total + stream_count - 1);
    pix_total += pix_count;
    stream_total += stream_count;
    slots++;
  endfunction

  // stream words of a case coded before the rate buffer fills when every
  // line comes back to back
  int overrun_words = 0;

  function automatic void load_overrun(string name);
    logic [31:0] values [1];
    string path;
    path = {case_dir, "/", name, ".overrun"};
    if (count_words(path) != 1)
      fail($sformatf("%s does not hold one value", path));
    $readmemh(path, values);
    overrun_words = int'(values[0]);
    if (overrun_words < 1 || overrun_words > slot_stream_frame[slots - 1])
      fail($sformatf("%s holds %0d words, beyond the frame", path, overrun_words));
  endfunction

  // stream monitor; words from check_end on are ignored
  bit monitor_on = 1'b0;
  bit stream_quiet = 1'b0;
  string quiet_reason = "the datapath is held in reset";
  int expect_index = 0;
  int check_end = STREAM_DEPTH;
  int stream_end = 0;

  function automatic string word_place(int index);
    for (int s = 0; s < slots; s++) begin
      if (index >= slot_stream_base[s] && index < slot_stream_base[s] + slot_frames[s] * slot_stream_frame[s]) begin
        int offset;
        offset = index - slot_stream_base[s];
        return $sformatf("%s frame %0d word %0d", slot_name[s], offset / slot_stream_frame[s], offset % slot_stream_frame[s]);
      end
    end
    return "no case";
  endfunction

  always @(negedge stream_clk) begin
    if (monitor_on && stream_valid === 1'b1 && expect_index < check_end) begin
      if (expect_index >= stream_total)
        fail($sformatf("stream word %05h after the last expected word", stream_data));
      else if (stream_data !== stream_words[expect_index])
        fail($sformatf("stream word %0d (%s): expected %05h, got %05h", expect_index, word_place(expect_index), stream_words[expect_index], stream_data));
      expect_index++;
    end
  end

  always @(negedge core_clk) begin
    if (stream_quiet && stream_valid !== 1'b0)
      fail($sformatf("stream_valid high while %s", quiet_reason));
  end

  function automatic void monitor_restart(int slot);
    expect_index = slot_stream_base[slot];
  endfunction

  task automatic wait_stream(int target);
    realtime progress_ns;
    int seen;
    seen = expect_index;
    progress_ns = $realtime;
    while (expect_index < target) begin
      #1000.0;
      if (expect_index != seen) begin
        seen = expect_index;
        progress_ns = $realtime;
      end else if ($realtime - progress_ns > STREAM_STALL_NS) begin
        fail($sformatf("stream stalled at word %0d (%s) of %0d", expect_index, word_place(expect_index), target));
      end
    end
  endtask

  // pixel bus
  int pix_cycles = 0;
  int deficit = 0;
  int deficit_peak = 0;
  bit deficit_checked = 1'b1;
  int burst_recovery_blank = 0;
  int line_start_idle = 0;
  int short_line = -1;
  int extra_lines = 0;
  int frames_sent = 0;
  int pix_line = -1;
  bit frame_vs = 1'b1;

  realtime pix_rise_ns = 0.0;

  always @(posedge pix_clk) begin
    pix_cycles++;
    pix_rise_ns = $realtime;
  end

  task automatic pix_cycle(logic de, logic vs, logic [47:0] data);
    @(negedge pix_clk);
    pix_de = de;
    pix_vs = vs;
    pix_data = data;
  endtask

  // burst deficit, counted at line starts; the last line of a frame counts
  // as its active part, and every idle pixel period after it takes one off
  function automatic void count_deficit(int periods);
    deficit += periods;
    if (deficit < 0)
      deficit = 0;
    if (deficit > deficit_peak)
      deficit_peak = deficit;
  endfunction

  // repeated bursts: 24 back-to-back lines, recovery lines that clear the
  // deficit between them, and 24 back-to-back lines again
  function automatic int line_blank_of(int slot, int line, int line_blank);
    int height;
    height = slot_picture_height[slot];
    if (burst_recovery_blank != 0 && line >= 24 && line < height - 24)
      return burst_recovery_blank;
    return line_blank;
  endfunction

  function automatic logic [47:0] blank_word();
    return {$urandom, $urandom};
  endfunction

  // line_blank is the number of cycles without pix_de after every line
  task automatic send_frame(int slot, int frame, int line_blank);
    int base;
    int line_start;
    base = slot_pix_base[slot] + frame * slot_pix_frame[slot];
    repeat (4)
      pix_cycle(1'b0, frame_vs, blank_word());
    repeat (16)
      pix_cycle(1'b0, 1'b0, blank_word());

    for (int line = 0; line < slot_picture_height[slot] + extra_lines; line++) begin
      if (line == 0)
        count_deficit(-2 * (pix_cycles - line_start_idle));
      else
        count_deficit(LINE_PERIODS - 2 * (pix_cycles - line_start));
      line_start = pix_cycles;
      pix_line = line;
      for (int word = 0; word < LINE_WORDS - (line == short_line); word++)
        pix_cycle(1'b1, 1'b0, pix_words[base + (line % slot_picture_height[slot]) * LINE_WORDS + word]);
      repeat (line_blank_of(slot, line, line_blank))
        pix_cycle(1'b0, 1'b0, blank_word());
    end

    count_deficit(LINE_PERIODS - LINE_ACTIVE_PERIODS);
    line_start_idle = pix_cycles;
    pix_line = -1;
    repeat (16)
      pix_cycle(1'b0, 1'b0, blank_word());
    frames_sent++;
    if (deficit_checked && deficit_peak > DEFICIT_LIMIT)
      fail($sformatf("testbench line timing broke the burst rule: deficit %0d", deficit_peak));
  endtask

  task automatic wait_line(int line, int word);
    wait (pix_line == line);
    repeat (word)
      @(posedge pix_clk);
  endtask

  // register ring
  ring_image_t config_word;

  task automatic ring_shift(input logic [RING_BITS-1:0] value, output logic [RING_BITS-1:0] previous);
    for (int i = 0; i < RING_BITS; i++) begin
      @(negedge ring_clk);
      previous[i] = ring_out;
      ring_load = 1'b0;
      ring_in = value[i];
    end
    @(posedge ring_clk);
  endtask

  // ring_load high for the given number of sampling edges, then low
  task automatic ring_pulse(int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      ring_load = 1'b1;
    end
    @(negedge ring_clk);
    ring_load = 1'b0;
    @(posedge ring_clk);
  endtask

  task automatic ring_write(ring_image_t value);
    logic [RING_BITS-1:0] previous;
    ring_shift(value, previous);
    ring_pulse(1);
  endtask

  function automatic void check_config(ring_image_t status);
    if (status[28:0] !== config_word[28:0] || status.bist_start !== 1'b0 || status.reserved_30 !== 2'b00)
      fail($sformatf("configuration reads %08h, written %08h", status[31:0], config_word[28:0]));
    if (status.reserved_37 !== 1'b0)
      fail("reserved status bit 37 reads 1");
    if (!status.bist_done && (status.bist_fail || status.record != '0))
      fail("BIST records read nonzero without bist_done");
  endfunction

  // a commit captures the status, and the next shift reads it out
  task automatic read_status(output ring_image_t status);
    logic [RING_BITS-1:0] captured;
    ring_write(config_word);
    ring_shift(config_word, captured);
    status = captured;
    check_config(status);
  endtask

  function automatic ring_image_t case_config(int slot);
    ring_image_t value;
    value = '0;
    value.enable = 1'b1;
    value.bpp_sel = slot_bpp_sel[slot][1:0];
    value.picture_height = slot_picture_height[slot][11:0];
    value.slice_height = slot_slice_height[slot][11:0];
    return value;
  endfunction

  // the pixel domain copies the configuration a few cycles after a commit
  task automatic settle();
    repeat (32)
      @(posedge pix_clk);
  endtask

  task automatic configure(int slot);
    config_word = case_config(slot);
    ring_write(config_word);
    settle();
  endtask

  // memory BIST
  function automatic string memory_name(int m);
    case (m)
      0: return "u_line_buf_y";
      1: return "u_line_buf_co";
      2: return "u_line_buf_cg";
      3: return "u_in_fifo_lo";
      4: return "u_in_fifo_hi";
      5: return "u_ss_fifo_y";
      6: return "u_ss_fifo_co";
      7: return "u_ss_fifo_cg";
      8: return "u_rate_buf_lo";
      default: return "u_rate_buf_hi";
    endcase
  endfunction

  function automatic int memory_words(int m);
    return (m >= 3 && m <= 7) ? 256 : 1024;
  endfunction

  function automatic logic [31:0] background_word(int background);
    case (background)
      0: return 32'h0000_0000;
      1: return 32'h5555_5555;
      2: return 32'h3333_3333;
      3: return 32'h0F0F_0F0F;
      4: return 32'h00FF_00FF;
      default: return 32'h0000_FFFF;
    endcase
  endfunction

  // March C- over every background, as the comparator sees it: element 0
  // only writes, elements 2 and 4 read the complement, 3 and 4 count down
  function automatic memory_record_t march_record(int m);
    memory_record_t record;
    logic [dsc_fault_pkg::FAULTS-1:0] hits;
    logic [31:0] expected;
    int address;
    int count;
    record = '0;
    count = 0;
    hits = dsc_fault_pkg::hits_for(memory_name(m));
    for (int background = 0; background < 6; background++) begin
      for (int element = 1; element < 6; element++) begin
        expected = background_word(background);
        if (element == 2 || element == 4)
          expected = ~expected;
        for (int step = 0; step < 1024; step++) begin
          address = (element == 3 || element == 4) ? 1023 - step : step;
          if (address < memory_words(m) && dsc_fault_pkg::corrupt(hits, address, expected) != expected) begin
            if (!record.fail) begin
              record.fail = 1'b1;
              record.address = address[9:0];
              record.background = background[2:0];
              record.element = element[2:0];
            end
            if (count < 255)
              count++;
          end
        end
      end
    end
    record.count = count[7:0];
    return record;
  endfunction

  task automatic start_bist();
    ring_image_t request;
    request = config_word;
    request.bist_start = 1'b1;
    ring_write(request);
  endtask

  task automatic wait_bist_done(input real delay_ns, output ring_image_t status);
    int polls;
    polls = 0;
    #(delay_ns);
    read_status(status);
    while (!status.bist_done || status.bist_busy) begin
      polls++;
      if (polls > 60)
        fail("BIST did not finish");
      #20000.0;
      read_status(status);
    end
  endtask

  // a full run with both soft resets held, so that the start toggle has
  // moved once before a reset test
  task automatic run_bist_once();
    ring_image_t status;
    ring_image_t saved;
    saved = config_word;
    config_word.core_soft_reset = 1'b1;
    config_word.pix_soft_reset = 1'b1;
    start_bist();
    wait_bist_done(500000.0, status);
    if (status.bist_fail || status.record != '0 || status.bist_refused)
      fail("BIST before the reset test did not pass cleanly");
    config_word = saved;
  endtask

  function automatic void check_bist_idle(ring_image_t status, bit done);
    if (status.bist_busy)
      fail("a BIST run started without an accepted request");
    if (status.bist_done !== done)
      fail($sformatf("bist_done reads %0d, expected %0d", status.bist_done, done));
  endfunction

  // every line but a slice's first reads one previous-line group per group
  // slot from each of the three line buffers, and nothing else does
  bit reads_checked = 1'b0;

  function automatic longint expected_line_reads();
    longint reads;
    int height;
    int slices;
    reads = 0;
    for (int slot = 0; slot < slots; slot++) begin
      height = slot_picture_height[slot];
      slices = (height + slot_slice_height[slot] - 1) / slot_slice_height[slot];
      reads += longint'(slot_frames[slot]) * 3 * LINE_GROUPS * (height - slices);
    end
    return reads;
  endfunction

  // checks common to every run
  task automatic finish_run(bit frames_coded);
    ring_image_t status;
    #5000.0;
    if (reads_checked && dsc_fault_pkg::line_buffer_reads != expected_line_reads())
      fail($sformatf("%0d line buffer reads, expected %0d", dsc_fault_pkg::line_buffer_reads, expected_line_reads()));
    read_status(status);
    if (status.input_error)
      fail("input_error set");
    if (status.bist_busy)
      fail("bist_busy set at the end of the run");
    if (frames_coded && status.line_cycles < MIN_LINE_CYCLES)
      fail($sformatf("line_cycles reads %0d, below %0d", status.line_cycles, MIN_LINE_CYCLES));
    if (expect_index != stream_end)
      fail($sformatf("%0d stream words received of %0d", expect_index, stream_end));
    pass($sformatf("%s: %0d stream words checked, peak deficit %0d pixel periods", test_name, stream_end, deficit_peak));
  endtask

  // every chip reset after the one at time zero, for the memory models
  always @(negedge rst_n) begin
    if ($realtime > 0.0) begin
      dsc_fault_pkg::rst_n_fall_ns = $realtime;
      dsc_fault_pkg::rst_n_low = 1'b1;
    end
  end

  always @(posedge rst_n)
    dsc_fault_pkg::rst_n_low = 1'b0;

  task automatic chip_reset();
    rst_n = 1'b0;
    #200.0;
    rst_n = 1'b1;
    repeat (6)
      @(posedge ring_clk);
    dsc_fault_pkg::line_buffer_reads = 0;
    monitor_on = 1'b1;
  endtask

  // runs

  task automatic test_workload();
    configure(0);
    fork
      send_frame(0, 0, 0);
      begin
        wait (pix_de);
        $display("FIGURE workload_start_ns %0.1f", $realtime);
        wait (pix_line == slot_picture_height[0] - 1);
        wait (!pix_de);
        $display("FIGURE workload_end_ns %0.1f", $realtime);
      end
    join
    wait_stream(stream_total);
    finish_run(1'b1);
  endtask

  // at 12.0 ns a line arrives in 11,520 ns and the engine codes it in about
  // 640 x 2 x 9.434 = 12,076 ns, so the input FIFO gains about 46 words a
  // line; a blank of 24 cycles halves that, so the next line always waits
  // in the FIFO and four lines leave well under 256 words in it
  task automatic test_throughput();
    ring_image_t status;
    configure(0);
    send_frame(0, 0, 24);
    wait_stream(stream_total);
    read_status(status);
    if (status.line_cycles < MIN_LINE_CYCLES)
      fail($sformatf("line_cycles reads %0d, below %0d", status.line_cycles, MIN_LINE_CYCLES));
    $display("FIGURE group_interval_cycles %0.3f", real'(status.line_cycles) / real'(LINE_GROUPS - 1));
    finish_run(1'b1);
  endtask

  // a frame sent while enable is 0 is ignored; then each next configuration
  // is committed halfway through the frame before
  task automatic test_frames();
    int commits;
    int first;
    commits = 0;
    config_word = case_config(0);
    config_word.enable = 1'b0;
    ring_write(config_word);
    settle();
    quiet_reason = "a frame is sent with enable at 0";
    stream_quiet = 1'b1;
    send_frame(0, 0, 140);
    #20000.0;
    stream_quiet = 1'b0;
    quiet_reason = "the datapath is held in reset";

    configure(0);
    first = frames_sent;
    fork
      for (int slot = 0; slot < slots; slot++) begin
        wait (commits >= slot);
        settle();
        send_frame(slot, 0, 140);
      end
      for (int slot = 1; slot < slots; slot++) begin
        wait (frames_sent == first + slot - 1);
        wait_line(slot_picture_height[slot - 1] / 2, 100);
        config_word = case_config(slot);
        ring_write(config_word);
        if (frames_sent != first + slot - 1)
          fail("configuration commit did not land inside the frame");
        commits++;
      end
    join
    wait_stream(stream_total);
    finish_run(1'b1);
  endtask

  task automatic test_cases_in_turn();
    for (int slot = 0; slot < slots; slot++) begin
      configure(slot);
      send_frame(slot, 0, 140);
    end
    wait_stream(stream_total);
    finish_run(1'b1);
  endtask

  // in test mode rst_n reaches every register directly, so a pulse between
  // two core_clk edges is a whole reset; the stream must stay quiet after it
  // although no clock edge fell inside it. the clock muxes switch while
  // core_clk is low, and the chip reset that follows restores function
  task automatic test_mode_reset();
    monitor_on = 1'b0;
    @(negedge core_clk);
    test_mode = 1'b1;
    repeat (2)
      @(posedge core_clk);
    #1.0;
    rst_n = 1'b0;
    #2.0;
    rst_n = 1'b1;
    quiet_reason = "nothing is coded after a test-mode reset";
    stream_quiet = 1'b1;
    repeat (40)
      @(posedge core_clk);
    rst_n = 1'b0;
    @(negedge core_clk);
    test_mode = 1'b0;
    monitor_on = 1'b1;
    quiet_reason = "the datapath is held in reset";
  endtask

  // chip resets at drawn points of BIST runs, off the clock edges, with the
  // memory models' datasheet check in force across each reset. the points
  // come from a generator of the bench's own, seeded by +seed=, because
  // gate-level runs reseed $urandom; a failing draw then repeats on any
  // netlist
  typedef enum {
    RESET_ENTRY,
    RESET_MARCH,
    RESET_EXIT
  } reset_place_t;

  int unsigned draw_state = 1;
  int start_latency = -1;

  function automatic int draw(int low, int high);
    draw_state = draw_state * 32'd1664525 + 32'd1013904223;
    return low + int'((draw_state >> 8) % (high - low + 1));
  endfunction

  function automatic bit near(realtime time_ns, realtime mark_ns);
    return time_ns > mark_ns - 0.01 && time_ns < mark_ns + 0.01;
  endfunction

  // edges from the rise of *_BIST_EN to the one that samples an operation.
  // a background takes 10,240 cycles, elements 0 and 5 one for each address
  // and the others two, and elements 3 and 4 count down
  function automatic int march_cycles(int background, int element, int address, int second);
    int position;
    position = (element == 3 || element == 4) ? 1023 - address : address;
    if (element == 0)
      return 2 + background * 10240 + position;
    if (element == 5)
      return 2 + background * 10240 + 9216 + position;
    return 2 + background * 10240 + 1024 + (element - 1) * 2048 + 2 * position + second;
  endfunction

  // cycles count from the rise of *_BIST_EN for entry and march points, and
  // from its fall, BIST_RUN_CYCLES + 2 edges after the rise, for exit points.
  // an entry point's rise is predicted from the start latency of an earlier
  // run
  task automatic reset_in_bist(int number, reset_place_t place, int cycles, string where);
    ring_image_t status;
    realtime rise_ns;
    realtime start_ns;
    realtime mark_ns;
    real fraction;
    bit rose;
    bit fell;
    rise_ns = dsc_fault_pkg::bist_enable_rise_ns;
    fraction = real'(draw(10, 90)) / 100.0;
    config_word = case_config(0);
    config_word.core_soft_reset = 1'b1;
    config_word.pix_soft_reset = 1'b1;
    start_bist();
    @(posedge core_clk);
    start_ns = $realtime;

    case (place)
      RESET_ENTRY: begin
        if (start_latency < 0 || start_latency + cycles < 0)
          fail("entry reset point drawn before a start was timed");
        mark_ns = start_ns + real'(start_latency) * core_period;
        repeat (start_latency + cycles)
          @(posedge core_clk);
      end
      RESET_MARCH: begin
        wait (dsc_fault_pkg::bist_enable_rise_ns > rise_ns);
        mark_ns = dsc_fault_pkg::bist_enable_rise_ns;
        start_latency = $rtoi((mark_ns - start_ns) / core_period + 0.5);
        repeat (cycles)
          @(posedge core_clk);
      end
      default: begin
        wait (dsc_fault_pkg::bist_enable_rise_ns > rise_ns);
        mark_ns = dsc_fault_pkg::bist_enable_rise_ns + real'(BIST_RUN_CYCLES + 2) * core_period;
        repeat (BIST_RUN_CYCLES + 2 + cycles)
          @(posedge core_clk);
      end
    endcase
    #(fraction * core_period);

    // where the reset fell
    rose = dsc_fault_pkg::bist_enable_rise_ns > rise_ns;
    fell = rose && dsc_fault_pkg::bist_enable_fall_ns > dsc_fault_pkg::bist_enable_rise_ns;
    if (place == RESET_ENTRY && (rose !== (cycles >= 0) || (rose && !near(dsc_fault_pkg::bist_enable_rise_ns, mark_ns))))
      fail($sformatf("reset %0d missed the entry idle cycles: *_BIST_EN rise expected at %0.3f ns", number, mark_ns));
    if (place == RESET_MARCH && fell)
      fail("BIST ended before the chip reset");
    if (place == RESET_EXIT && (!rose || fell !== (cycles >= 0) || (fell && !near(dsc_fault_pkg::bist_enable_fall_ns, mark_ns))))
      fail($sformatf("reset %0d missed the exit idle cycles: *_BIST_EN fall expected at %0.3f ns", number, mark_ns));
    $display("%s: reset %0d at %0.3f ns, %0.2f core cycles from the %s of *_BIST_EN, %s", test_name, number, $realtime,
             real'(cycles) + fraction, (place == RESET_EXIT) ? "fall" : "rise", where);

    chip_reset();
    read_status(status);
    check_bist_idle(status, 1'b0);
    if (status.bist_refused || status.bist_fail)
      fail("BIST status not cleared by rst_n");
  endtask

  task automatic march_reset(int number, int last_address);
    int background;
    int element;
    int address;
    int second;
    background = draw(0, 5);
    element = draw(0, 5);
    address = draw(0, last_address);
    second = draw(0, 1);
    reset_in_bist(number, RESET_MARCH, march_cycles(background, element, address, second),
                  $sformatf("in the march elements (background %0d, element %0d, address %0d)", background, element, address));
  endtask

  task automatic resets_in_bist();
    ring_image_t status;
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    draw_state = seed;
    $display("%s: BIST reset points drawn from +seed=%0d", test_name, seed);

    // the second march point lies below address 256, where the 256-word
    // macros operate too
    march_reset(1, 1023);
    reset_in_bist(2, RESET_ENTRY, draw(-4, -1), "in the idle cycles before the rise");
    reset_in_bist(3, RESET_ENTRY, draw(0, 1), "after the rise, before the first operation");
    march_reset(4, 255);
    reset_in_bist(5, RESET_EXIT, -1, "in the idle cycle before the fall");
    reset_in_bist(6, RESET_EXIT, draw(0, 2), "in the idle cycles after the fall");

    // a whole run after the resets
    start_bist();
    wait_bist_done(500000.0, status);
    if (status.bist_fail || status.record != '0 || status.bist_refused)
      fail("BIST after the chip resets did not pass cleanly");
  endtask

  task automatic test_reset_chip();
    ring_image_t probe;
    logic [RING_BITS-1:0] seen;
    logic [RING_BITS-1:0] reset_image;
    ring_image_t status;
    ring_image_t image;
    bit zero_image;
    bit reset_values;
    resets_in_bist();
    configure(0);
    fork
      send_frame(0, 0, 0);
      begin
        wait_line(3, 400);
        test_mode_reset();
        #3.3;
        rst_n = 1'b0;
        #(core_period);
        stream_quiet = 1'b1;
        monitor_restart(1);
        #500.0;

        // the ring ignores the first three edges after the release, so a shift
        // from edge 1 moves only from edge 4 on, and bits 2:0 keep what was
        // in bits 303:301, which is zero whether the ring resets to zeros or
        // to its field reset values
        probe = case_config(1);
        probe.enable = 1'b1;
        probe.bpp_sel = 2'd3;
        probe.core_soft_reset = 1'b1;
        probe.pix_soft_reset = 1'b1;
        @(negedge ring_clk);
        #5.0;
        rst_n = 1'b1;
        seen[0] = ring_out;
        ring_load = 1'b0;
        ring_in = probe[0];
        for (int i = 1; i < RING_BITS; i++) begin
          @(negedge ring_clk);
          seen[i] = ring_out;
          ring_in = probe[i];
        end
        @(posedge ring_clk);
        ring_pulse(1);
        ring_shift(probe, status);

        if (seen[1] !== seen[0] || seen[2] !== seen[0] || seen[3] !== seen[0])
          fail("ring shifted before the fourth ring_clk edge after rst_n");
        if (status[28:3] !== probe[28:3] || status[31:29] !== 3'b000)
          fail($sformatf("ring access from the first edge after rst_n committed %08h", status[31:0]));
        image = '0;
        image.bpp_sel = 2'd2;
        image.picture_height = 12'd1080;
        image.slice_height = 12'd108;
        image.core_soft_reset = 1'b1;
        image.pix_soft_reset = 1'b1;
        reset_image = image;
        zero_image = 1'b1;
        reset_values = 1'b1;
        for (int i = 0; i + 3 < RING_BITS; i++) begin
          zero_image &= seen[i + 3] === 1'b0;
          reset_values &= seen[i + 3] === reset_image[i];
        end
        if ((zero_image || reset_values) && status[2:0] !== 3'b000)
          fail("bits shifted at the first three ring_clk edges after rst_n reached the configuration");
        if (status.bist_busy || status.bist_done || status.bist_refused || status.input_error || status.line_cycles != 0)
          fail("status not cleared by rst_n");
      end
    join

    configure(1);
    stream_quiet = 1'b0;
    send_frame(1, 0, 140);
    wait_stream(stream_total);
    finish_run(1'b1);
  endtask

  // a soft reset set and cleared by the ring while pix_de is high, so that
  // words arrive in the first cycles after the reset ends
  task automatic soft_reset_in_frame(bit core, int next_slot, bit bist_primed);
    ring_image_t status;
    int release_line;
    fork
      send_frame(0, 0, 0);
      begin
        wait_line(1, 200);
        if (next_slot != 0)
          config_word = case_config(next_slot);
        if (core)
          config_word.core_soft_reset = 1'b1;
        else
          config_word.pix_soft_reset = 1'b1;
        ring_write(config_word);
        #(SOFT_RESET_GRACE_NS);
        stream_quiet = 1'b1;
        monitor_restart(1);
        read_status(status);
        check_bist_idle(status, bist_primed);
        config_word.core_soft_reset = 1'b0;
        config_word.pix_soft_reset = 1'b0;
        ring_write(config_word);
        release_line = pix_line;
        if (release_line < 0 || release_line == slot_picture_height[0] - 1)
          fail("soft reset did not end inside the frame");
      end
    join
    read_status(status);
    check_bist_idle(status, bist_primed);
    if (status.input_error)
      fail("input_error set by the frame cut short by the soft reset");
  endtask

  task automatic send_last_frame();
    stream_quiet = 1'b0;
    send_frame(1, 0, 140);
    wait_stream(stream_total);
    finish_run(1'b1);
  endtask

  // a release of the soft resets, returning at the given pix_clk rising edge
  // after the commit. the pixel domain leaves reset at the second edge, so
  // the third takes its first sample of pix_de and pix_vs
  task automatic release_at_pix_edge(int edge_count);
    logic [RING_BITS-1:0] previous;
    realtime commit_ns;
    real lead;
    config_word.core_soft_reset = 1'b0;
    config_word.pix_soft_reset = 1'b0;
    ring_shift(config_word, previous);

    // the commit comes two ring_clk periods after the shift. where that edge
    // would fall within 1 ns of a pix_clk edge, the synchronizer may take
    // either edge, so the ring clock is held high for 2.5 pixel periods to
    // move the commit half a pixel period along
    lead = $realtime + 2.0 * ring_period - pix_rise_ns;
    lead = lead - pix_period * $floor(lead / pix_period);
    if (lead < 1.0 || lead > pix_period - 1.0) begin
      ring_held = 1'b1;
      #(2.5 * pix_period);
      ring_held = 1'b0;
    end

    ring_pulse(1);
    commit_ns = $realtime;
    @(posedge pix_clk);
    if ($realtime - commit_ns < 1.0 || $realtime - commit_ns > pix_period - 1.0)
      fail($sformatf("the releasing commit fell %0.3f ns before a pix_clk edge", $realtime - commit_ns));
    repeat (edge_count - 1)
      @(posedge pix_clk);
  endtask

  task automatic hold_pix_reset();
    config_word.pix_soft_reset = 1'b1;
    ring_write(config_word);
    #(SOFT_RESET_GRACE_NS);
    pix_cycle(1'b0, 1'b0, blank_word());
  endtask

  // pix_vs high at the first sample after the reset is no frame start,
  // whether it rose long before the release or just after it, so the lines
  // that follow without a new rising edge must be ignored
  task automatic vs_high_at_release(bit rise_at_first_sample);
    ring_image_t status;
    hold_pix_reset();
    if (rise_at_first_sample) begin
      release_at_pix_edge(2);
      pix_cycle(1'b0, 1'b1, blank_word());
    end else begin
      pix_cycle(1'b0, 1'b1, blank_word());
      config_word.pix_soft_reset = 1'b0;
      ring_write(config_word);
    end
    quiet_reason = "lines are sent after a pix_vs that was high at the reset release";
    settle();
    frame_vs = 1'b0;
    send_frame(1, 0, 140);
    frame_vs = 1'b1;
    #20000.0;
    read_status(status);
    if (status.input_error)
      fail("input_error set by lines outside a frame");
    quiet_reason = "the datapath is held in reset";
  endtask

  task automatic test_reset_core();
    run_bist_once();
    configure(0);
    soft_reset_in_frame(1'b1, 0, 1'b1);
    send_last_frame();
  endtask

  // the last frame's pix_vs is first sampled high at the fourth edge after
  // the release, and the frame is taken whole
  task automatic test_reset_pix();
    configure(0);
    soft_reset_in_frame(1'b0, 1, 1'b0);
    vs_high_at_release(1'b0);
    vs_high_at_release(1'b1);
    hold_pix_reset();
    release_at_pix_edge(3);
    send_last_frame();
  endtask

  task automatic test_reset_ring();
    logic [RING_BITS-1:0] previous;
    ring_image_t status;
    run_bist_once();
    configure(0);
    fork
      send_frame(0, 0, 140);
      begin
        wait_line(1, 100);

        // every bit is 1, so a stray commit would start BIST with both soft
        // resets held and cut the frame
        ring_shift('1, previous);
        for (int cycles = 2; cycles <= 7; cycles++)
          ring_pulse(cycles);

        // abandoned shift, ring reset, and a commit from the first low edge
        for (int i = 0; i < 40; i++) begin
          @(negedge ring_clk);
          ring_in = 1'b1;
        end
        repeat (8) begin
          @(negedge ring_clk);
          ring_load = 1'b1;
        end
        config_word = case_config(1);
        ring_write(config_word);
        read_status(status);
        check_bist_idle(status, 1'b1);
        if (status.bist_refused || status.bist_fail)
          fail("ring pulses reached the BIST control");
        if (pix_line < 0)
          fail("ring sequence did not end inside the frame");
      end
    join
    settle();
    send_frame(1, 0, 140);
    wait_stream(stream_total);
    finish_run(1'b1);
  endtask

  // bist_busy covers the three idle core cycles after *_BIST_EN falls. the
  // ring clock is held before the run ends, so that the busy synchronizer
  // samples 2.5 core cycles after the fall, and the commit two edges later
  // captures that sample; the shift's last bit goes in at the sampling edge
  task automatic check_bist_exit();
    logic [RING_BITS-1:0] captured;
    ring_image_t status;
    realtime rise_ns;
    realtime start_ns;
    rise_ns = dsc_fault_pkg::bist_enable_rise_ns;
    start_ns = rise_ns + real'(BIST_RUN_CYCLES - 2000) * core_period;
    if (rise_ns == 0.0 || $realtime > start_ns)
      fail("BIST exit check started too late");
    #(start_ns - $realtime);

    for (int i = 0; i < RING_BITS - 1; i++) begin
      @(negedge ring_clk);
      ring_load = 1'b0;
      ring_in = config_word[i];
    end
    @(negedge ring_clk);
    ring_in = config_word[RING_BITS - 1];
    ring_held = 1'b1;
    if (dsc_fault_pkg::bist_enable_fall_ns > rise_ns)
      fail("BIST ended before the ring clock was held");

    wait (dsc_fault_pkg::bist_enable_fall_ns > rise_ns);
    #(2.5 * core_period);
    ring_clk = 1'b1;
    #(ring_period / 2.0);
    ring_clk = 1'b0;
    ring_load = 1'b1;
    #(ring_period / 2.0);
    ring_clk = 1'b1;
    #(ring_period / 2.0);
    ring_clk = 1'b0;
    ring_load = 1'b0;
    #(ring_period / 2.0);
    ring_clk = 1'b1;
    ring_held = 1'b0;

    ring_shift(config_word, captured);
    status = captured;
    if (!status.bist_busy || status.bist_done)
      fail("bist_busy read 0 within the idle cycles after *_BIST_EN fell");
  endtask

  task automatic test_bist();
    ring_image_t status;
    configure(0);

    // a start during video is refused and leaves the stream alone
    fork
      send_frame(0, 0, 140);
      begin
        wait_line(2, 0);
        start_bist();
        read_status(status);
        if (!status.bist_refused || status.bist_busy || status.bist_done)
          fail("BIST start during video was not refused");
      end
    join
    wait_stream(slot_stream_base[1]);

    // accepted start with both soft resets held
    config_word.core_soft_reset = 1'b1;
    config_word.pix_soft_reset = 1'b1;
    start_bist();
    #(SOFT_RESET_GRACE_NS);
    stream_quiet = 1'b1;
    read_status(status);
    if (!status.bist_busy || status.bist_done || status.bist_refused)
      fail("BIST start with both soft resets held was not accepted");

    // a second start while busy is refused, then the soft resets are
    // cleared in mid-run and a whole frame is sent that must be ignored
    start_bist();
    config_word = case_config(1);
    ring_write(config_word);
    read_status(status);
    if (!status.bist_busy || !status.bist_refused)
      fail("BIST start while busy was not refused");
    send_frame(0, 0, 140);
    read_status(status);
    if (!status.bist_busy)
      fail("BIST ended before the ignored frame did");
    check_bist_exit();

    wait_bist_done(0.0, status);
    if (status.bist_fail || status.record != '0)
      fail("BIST failed on fault-free memories");
    if (!status.bist_refused)
      fail("bist_refused cleared without an accepted start");
    settle();
    stream_quiet = 1'b0;
    send_frame(1, 0, 140);
    wait_stream(stream_total);
    finish_run(1'b1);
  endtask

  function automatic void check_records(ring_image_t status);
    memory_record_t expected;
    bit any_fail;
    any_fail = 1'b0;
    for (int m = 0; m < MEMORIES; m++) begin
      expected = march_record(m);
      any_fail |= expected.fail;
      if (status.record[m] !== expected)
        fail($sformatf("%s record: fail %0d address %0d background %0d element %0d count %0d, expected %0d %0d %0d %0d %0d",
                       memory_name(m), status.record[m].fail, status.record[m].address, status.record[m].background,
                       status.record[m].element, status.record[m].count, expected.fail, expected.address,
                       expected.background, expected.element, expected.count));
    end
    if (status.bist_fail !== any_fail)
      fail("bist_fail does not match the memory records");
    for (int m = 0; m < MEMORIES; m++) begin
      if (status.record[m].fail)
        $display("%s: first fail at address %0d, background %0d, element %0d; %0d failing reads",
                 memory_name(m), status.record[m].address, status.record[m].background,
                 status.record[m].element, status.record[m].count);
    end
  endfunction

  task automatic test_bist_fault();
    ring_image_t status;
    config_word = '0;
    config_word.bpp_sel = 2'd2;
    config_word.picture_height = 12'd1080;
    config_word.slice_height = 12'd108;
    config_word.core_soft_reset = 1'b1;
    config_word.pix_soft_reset = 1'b1;

    // one fault in every memory: stuck cells and shorts between two bits,
    // which only a background that sets the bits apart exposes, at odd and
    // even addresses that use the high address bits
    dsc_fault_pkg::inject_stuck(0, "u_line_buf_y", 682, 5, 1'b1);
    dsc_fault_pkg::inject_stuck(1, "u_line_buf_co", 853, 30, 1'b0);
    dsc_fault_pkg::inject_bridge(2, "u_line_buf_cg", 1023, 3, 4);
    dsc_fault_pkg::inject_stuck(3, "u_in_fifo_lo", 170, 0, 1'b1);
    dsc_fault_pkg::inject_bridge(4, "u_in_fifo_hi", 85, 0, 16);
    dsc_fault_pkg::inject_stuck(5, "u_ss_fifo_y", 254, 12, 1'b0);
    dsc_fault_pkg::inject_stuck(6, "u_ss_fifo_co", 129, 31, 1'b1);
    dsc_fault_pkg::inject_bridge(7, "u_ss_fifo_cg", 16, 2, 6);
    dsc_fault_pkg::inject_stuck(8, "u_rate_buf_lo", 513, 20, 1'b1);
    dsc_fault_pkg::inject_bridge(9, "u_rate_buf_hi", 764, 8, 24);
    start_bist();
    wait_bist_done(500000.0, status);
    check_records(status);

    // a second run with a fault in every word of every memory, so that
    // every count saturates
    dsc_fault_pkg::clear();
    for (int m = 0; m < MEMORIES; m++) begin
      if (m % 3 == 2)
        dsc_fault_pkg::inject_bridge(m, memory_name(m), -1, m, m + 16);
      else
        dsc_fault_pkg::inject_stuck(m, memory_name(m), -1, 3 * m, m % 2 == 0);
    end
    start_bist();
    wait_bist_done(500000.0, status);
    for (int m = 0; m < MEMORIES; m++) begin
      if (status.record[m].count != 8'd255)
        fail($sformatf("%s: %0d failing reads with a fault in every word", memory_name(m), status.record[m].count));
    end
    check_records(status);
    dsc_fault_pkg::clear();
    finish_run(1'b0);
  endtask

  // what the stream carries after an input error is not specified, so the
  // monitor sleeps until the soft reset that clears it
  task automatic recover_from_error(string error, bit core, int next_slot);
    ring_image_t status;
    #20000.0;
    read_status(status);
    if (!status.input_error)
      fail($sformatf("%s did not set input_error", error));
    if (core)
      config_word.core_soft_reset = 1'b1;
    else
      config_word.pix_soft_reset = 1'b1;
    ring_write(config_word);
    #(SOFT_RESET_GRACE_NS);
    stream_quiet = 1'b1;
    monitor_restart(next_slot);
    monitor_on = 1'b1;
    read_status(status);
    if (status.input_error)
      fail("input_error not cleared by the soft reset");
    config_word.core_soft_reset = 1'b0;
    config_word.pix_soft_reset = 1'b0;
    ring_write(config_word);
    settle();
    stream_quiet = 1'b0;
    send_frame(next_slot, 0, 140);
    wait_stream(slot_stream_base[next_slot] + slot_stream_frame[next_slot]);
  endtask

  task automatic test_input_error();
    configure(0);

    monitor_on = 1'b0;
    short_line = 2;
    send_frame(0, 0, 140);
    short_line = -1;
    recover_from_error("a short line", 1'b1, 0);

    monitor_on = 1'b0;
    extra_lines = 1;
    send_frame(0, 0, 140);
    extra_lines = 0;
    recover_from_error("a frame with an extra line", 1'b0, 1);

    // a 6 ns pixel clock brings words about twice as fast as the engine
    // takes them, so the input FIFO fills within the first line
    monitor_on = 1'b0;
    pix_period = 6.0;
    send_frame(0, 0, 140);
    pix_period = 13.468;
    recover_from_error("a full input FIFO", 1'b1, 2);

    // every line back to back overruns the rate buffer, the engine waits and
    // the input FIFO fills; the words coded before the rate buffer could be
    // full must still be exact
    configure(3);
    monitor_restart(3);
    check_end = slot_stream_base[3] + overrun_words;
    send_frame(3, 0, 0);
    wait_stream(check_end);
    monitor_on = 1'b0;
    check_end = STREAM_DEPTH;
    config_word = case_config(0);
    recover_from_error("a rate buffer overrun", 1'b0, 0);
    stream_end = slot_stream_base[0] + slot_stream_frame[0];
    finish_run(1'b1);
  endtask

  task automatic test_bursts();
    int recovery_lines;
    recovery_lines = slot_picture_height[0] - 48;
    if (recovery_lines < 1)
      fail("bursts case too short for two bursts of 24 lines");
    burst_recovery_blank = (LINE_PERIODS - LINE_ACTIVE_PERIODS + (DEFICIT_LIMIT + recovery_lines - 1) / recovery_lines + 1) / 2;
    configure(0);
    for (int frame = 0; frame < slot_frames[0]; frame++)
      send_frame(0, frame, 0);
    wait_stream(stream_total);
    finish_run(1'b1);
  endtask

  // stream time dominates every run: 20 bits every two core cycles
  function automatic real run_budget_ns(int bist_runs);
    return 400000.0 + 2.0 * real'(stream_total) * 2.0 * core_period + 2.0 * real'(pix_total) * pix_period
           + real'(bist_runs) * 800000.0;
  endfunction

  initial begin
    int bist_runs;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("period_ns=%f", core_period));
    dsc_fault_pkg::clear();
    config_word = '0;
    bist_runs = 0;

    case (test_name)
      "workload": load_case("workload");
      "throughput": begin
        pix_period = 12.0;
        deficit_checked = 1'b0;
        load_case("throughput");
      end
      "frames": begin
        load_case("frames_bpp6");
        load_case("frames_bpp7");
        load_case("frames_bpp8");
        load_case("frames_low_qp");
      end
      "ich": begin
        load_case("ich_evict");
        load_case("ich_qp_step");
        load_case("ich_palette");
        load_case("loop_edges");
      end
      "reset_chip": begin
        load_case("frames_bpp8");
        load_case("frames_bpp7");
        bist_runs = 5;
      end
      "reset_core": begin
        load_case("frames_bpp8");
        load_case("frames_bpp8");
        bist_runs = 1;
      end
      "reset_pix": begin
        load_case("frames_bpp7");
        load_case("frames_bpp8");
      end
      "reset_ring": begin
        load_case("frames_bpp8");
        load_case("frames_bpp6");
        bist_runs = 1;
      end
      "bist": begin
        load_case("frames_bpp8");
        load_case("frames_bpp6");
        bist_runs = 1;
      end
      "bist_fault": bist_runs = 2;
      "bursts": load_case("bursts");
      "input_error": begin
        deficit_checked = 1'b0;
        load_case("throughput");
        load_case("throughput");
        load_case("throughput");
        load_case("bursts");
        load_overrun("bursts");
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    reads_checked = test_name inside {"workload", "throughput", "frames", "ich", "bursts"};
    stream_end = stream_total;
    watchdog_ns = run_budget_ns(bist_runs);
    clocks_on = 1'b1;
    chip_reset();

    case (test_name)
      "workload": test_workload();
      "throughput": test_throughput();
      "frames": test_frames();
      "ich": test_cases_in_turn();
      "reset_chip": test_reset_chip();
      "reset_core": test_reset_core();
      "reset_pix": test_reset_pix();
      "reset_ring": test_reset_ring();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "bursts": test_bursts();
      "input_error": test_input_error();
      default: ;
    endcase
  end

endmodule
