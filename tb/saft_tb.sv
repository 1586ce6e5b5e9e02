// faults that the testbench switches on in the memory models of the macros
package saft_fault;

  typedef enum logic [1:0] {
    NONE,
    COUPLING,
    BRIDGE
  } kind_t;

  string macros[5] = '{"u_voxel0", "u_voxel1", "u_sample0", "u_sample1", "u_table"};

  // by bist_fail bit: 5 x partition + macro
  kind_t kind [20] = '{default: NONE};
  bit placed [20] = '{default: 1'b0};
  int models = 0;

  function automatic int position(input string text, input string part);
    for (int index = 0; index + part.len() <= text.len(); index++)
      if (text.substr(index, index + part.len() - 1) == part)
        return index;
    return -1;
  endfunction

  // a model finds its partition and macro in its instance name, and -1 when it cannot
  function automatic int place(input string path);
    int at = position(path, "u_focus");
    int partition = -1;
    int macro = -1;
    if (at >= 0 && at + 7 < path.len() && path.getc(at + 7) >= "0" && path.getc(at + 7) <= "3")
      partition = path.getc(at + 7) - "0";
    foreach (macros[index])
      if (position(path, macros[index]) >= 0)
        macro = index;
    if (partition < 0 || macro < 0)
      return -1;
    placed[5 * partition + macro] = 1'b1;
    models++;
    return 5 * partition + macro;
  endfunction

endpackage

// what the memory models see at the macro pins
package saft_pins;

  // readout edge 0: the edge at which a voxel bank samples the first of 16 consecutive readout
  // addresses {e, 0} to {e, 15}
  real readout_ns [4][$];

  // by bist_fail bit, the last edge at which BIST_EN was sampled high after being low
  real bist_enable_ns [20] = '{default: 0.0};

  // by partition, the table's A_MEN, A_WEN and A_REN as they are now
  logic [2:0] table_enables [4] = '{default: 3'b000};

  task automatic fail(input string message);
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    $finish;
  endtask

endpackage

module saft_tb;

  localparam logic [3:0] OP_WORD = 4'h1;
  localparam logic [3:0] OP_WORD_IN_RESET = 4'h3;
  localparam logic [3:0] OP_IDLE = 4'h4;
  localparam logic [3:0] OP_RESET_PULSE = 4'h5;
  localparam logic [3:0] OP_IDLE_IN_RESET = 4'h6;
  localparam logic [3:0] OP_BIST = 4'h8;
  localparam logic [3:0] OP_TAP_RESET = 4'h9;
  localparam logic [3:0] OP_BIST_REQUEST = 4'hA;
  localparam logic [3:0] OP_BIST_FINISH = 4'hB;
  localparam logic [3:0] OP_BIST_CUT = 4'hC;
  localparam logic [3:0] OP_BIST_STOPPED = 4'hD;
  localparam logic [3:0] OP_BIST_STATUS = 4'hE;
  localparam logic [3:0] OP_END = 4'hF;

  localparam logic [3:0] IR_IDCODE = 4'h2;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [3:0] IR_ENGINE_STATUS = 4'hA;
  localparam logic [3:0] IR_BYPASS = 4'hF;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [31:0] IDCODE = 32'h1ADE5AF1;

  localparam int ASCAN_WORDS = 258;
  localparam int COLUMN_BEATS = 64;
  localparam int WINDOW_COLUMNS = 32;
  localparam int SWEEP_UPDATE_CYCLES = 1024;
  localparam int BIST_LIMIT_CYCLES = 50000;
  localparam int BIST_TIMEOUT_CYCLES = 80000;
  localparam int DRAIN_TIMEOUT_CYCLES = 40000;
  localparam int DRAIN_QUIET_CYCLES = 1500;
  localparam int STATUS_POLL_LIMIT = 40;

  // bist_start reaches the partitions at least 14 edges after the edge that first samples
  // REQUEST high, and busy falls 35,853 edges after that
  localparam int BIST_MIN_CYCLES = 14 + 35854;

  // from the edge that samples the last word of an A-scan to the first east beat, idle engine
  localparam int EGRESS_CYCLES = 17;

  // from readout edge 0 to the edge at which the east output register takes the first beat
  localparam int READOUT_EAST_CYCLES = 5;
  localparam int EGRESS_LIMIT_CYCLES = 6;

  // tck cycles watched after a core reset in test mode
  localparam int TEST_MODE_CYCLES = 40;

  // tck is asynchronous to clk; this phase keeps its edges away from the clk edges at the start
  localparam real TCK_PERIOD_NS = 50.0;
  localparam real TCK_PHASE_NS = 6.3;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic west_valid = 1'b0;
  logic [31:0] west_data = '0;
  logic east_valid;
  logic [63:0] east_data;
  logic tck = 1'b0;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  saft_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .west_valid(west_valid),
    .west_data(west_data),
    .east_valid(east_valid),
    .east_data(east_data),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name = "";
  real period_ns = 8.333;
  int period_ps = 8333;

  // clocks

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    forever begin
      #((period_ps - period_ps / 2) / 1000.0);
      clk = 1'b1;
      #((period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  // tck may stop low after a full low phase, as IEEE 1149.1 allows
  bit tck_running = 1'b1;
  bit tck_stopped = 1'b0;

  initial begin
    #(TCK_PHASE_NS);
    forever begin
      tck = 1'b1;
      #(TCK_PERIOD_NS / 2.0);
      tck = 1'b0;
      #(TCK_PERIOD_NS / 2.0);
      if (!tck_running) begin
        tck_stopped = 1'b1;
        wait (tck_running);
        tck_stopped = 1'b0;
      end
    end
  end

  event never;

  // the caller stops here, since the time step still completes after $finish
  task automatic fail(input string message);
    $display("BENCH FAIL test=%s at %0.3f ns: %s", test_name, $realtime, message);
    $finish;
    @(never);
  endtask

  // case files

  logic [35:0] west_lines[$];
  logic [63:0] east_expected[$];
  logic [15:0] status_expected[4];

  function automatic int hex_digit(input byte character);
    if (character >= "0" && character <= "9")
      return character - "0";
    if (character >= "a" && character <= "f")
      return character - "a" + 10;
    if (character >= "A" && character <= "F")
      return character - "A" + 10;
    return -1;
  endfunction

  function automatic string trimmed(input string text);
    int last = text.len();
    while (last > 0 && (text.getc(last - 1) == "\n" || text.getc(last - 1) == "\r" || text.getc(last - 1) == " " || text.getc(last - 1) == "\t"))
      last--;
    return last == 0 ? "" : text.substr(0, last - 1);
  endfunction

  function automatic bit parse_hex(input string text, input int digits, output logic [63:0] value);
    value = '0;
    if (text.len() != digits)
      return 1'b0;
    for (int index = 0; index < digits; index++) begin
      int digit = hex_digit(text.getc(index));
      if (digit < 0)
        return 1'b0;
      value = {value[59:0], 4'(digit)};
    end
    return 1'b1;
  endfunction

  task automatic read_hex_file(input string path, input int digits, output logic [63:0] values[$]);
    int file;
    int number = 0;
    string line;
    logic [63:0] value;
    values.delete();
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot open %s", path));
    while ($fgets(line, file) > 0) begin
      number++;
      line = trimmed(line);
      if (line.len() == 0)
        continue;
      if (!parse_hex(line, digits, value)) begin
        $fclose(file);
        fail($sformatf("%s line %0d is not %0d hex digits: '%s'", path, number, digits, line));
      end
      values.push_back(value);
    end
    $fclose(file);
  endtask

  task automatic read_case();
    logic [63:0] values[$];
    bit ended = 1'b0;
    read_hex_file($sformatf("tests/cases/%s.west.hex", test_name), 9, values);
    foreach (values[index]) begin
      logic [3:0] op = values[index][35:32];
      if (ended)
        fail($sformatf("west line %0d follows the end of stream", index + 1));
      if (!(op inside {OP_WORD, OP_WORD_IN_RESET, OP_IDLE, OP_RESET_PULSE, OP_IDLE_IN_RESET, OP_BIST, OP_TAP_RESET,
                       OP_BIST_REQUEST, OP_BIST_FINISH, OP_BIST_CUT, OP_BIST_STOPPED, OP_BIST_STATUS, OP_END}))
        fail($sformatf("west line %0d has unknown op %h", index + 1, op));
      ended = op == OP_END;
      west_lines.push_back(values[index][35:0]);
    end
    if (!ended)
      fail("west file has no end of stream (op f)");
    read_hex_file($sformatf("tests/cases/%s.east.hex", test_name), 16, east_expected);
    if (east_expected.size() % COLUMN_BEATS != 0)
      fail($sformatf("east file holds %0d beats, not whole columns of %0d", east_expected.size(), COLUMN_BEATS));
    read_hex_file($sformatf("tests/cases/%s.status.hex", test_name), 4, values);
    if (values.size() != 4)
      fail($sformatf("status file holds %0d lines, not 4", values.size()));
    foreach (status_expected[index])
      status_expected[index] = values[index][15:0];
  endtask

  // clk edge count and east monitor

  longint clk_edges = 0;
  real edge_ns = 0.0;
  bit monitor_on = 1'b0;
  int beat_count = 0;
  int cut_columns = 0;
  longint column_edges[$];
  logic [63:0] column_beats[$];
  longint column_start = 0;
  real column_start_ns = 0.0;
  int egress_cycles = -1;

  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;
    edge_ns <= $realtime;
  end

  // Readout edge 0 of each partition, seen at its voxel bank, against the edge at which the east
  // output register takes the partition's first beat of the column. The figure is the westmost
  // partition's, which is the farthest from the east edge.
  task automatic check_egress(input int column);
    for (int partition = 0; partition < 4; partition++) begin
      real beat_ns = column_start_ns + 16 * partition * period_ns;
      real readout_ns = -1.0;
      int cycles;
      while (saft_pins::readout_ns[partition].size() != 0 && saft_pins::readout_ns[partition][0] < beat_ns)
        readout_ns = saft_pins::readout_ns[partition].pop_front();
      if (readout_ns < 0.0)
        fail($sformatf("east column %0d: no readout in u_focus%0d before its first beat", column, partition));
      cycles = int'((beat_ns - readout_ns) / period_ns);
      if (cycles > EGRESS_LIMIT_CYCLES)
        fail($sformatf("east column %0d: u_focus%0d's first beat leaves %0d cycles after its readout, over the limit of %0d",
                       column, partition, cycles, EGRESS_LIMIT_CYCLES));
      if (cycles != READOUT_EAST_CYCLES)
        fail($sformatf("east column %0d: u_focus%0d's first beat leaves %0d cycles after its readout, expected %0d",
                       column, partition, cycles, READOUT_EAST_CYCLES));
      if (partition == 0 && cycles > egress_cycles)
        egress_cycles = cycles;
    end
  endtask

  // a whole column is compared at once, because a core reset may still cut it
  task automatic check_column();
    int column = beat_count / COLUMN_BEATS;
    if (beat_count >= east_expected.size())
      fail($sformatf("unexpected east column %0d starting at clk edge %0d, first beat %h; %0d beats expected",
                     column, column_start, column_beats[0], east_expected.size()));
    foreach (column_beats[beat]) begin
      logic [63:0] expected = east_expected[beat_count + beat];
      if (column_beats[beat] !== expected) begin
        int lane = 0;
        while (lane < 3 && column_beats[beat][16 * lane +: 16] === expected[16 * lane +: 16])
          lane++;
        fail($sformatf("east beat %0d (column %0d, row %0d) expected %h, got %h at clk edge %0d",
                       beat_count + beat, column, 4 * beat + lane, expected, column_beats[beat], column_start + beat));
      end
    end
    check_egress(column);
    column_edges.push_back(column_start);
    $display("east column %0d starts at clk edge %0d", column, column_start);
    beat_count += COLUMN_BEATS;
    column_beats.delete();
  endtask

  // A reset pulse between two edges is low at no edge, so each fall of rst_n is noted here. The
  // table port's state at that moment shows which resets met a table read or write.
  bit reset_fell = 1'b0;
  int resets_in_table_read = 0;
  int resets_in_table_write = 0;

  always @(negedge rst_n) begin
    bit reading;
    bit writing;
    reset_fell = 1'b1;
    reading = 1'b0;
    writing = 1'b0;
    foreach (saft_pins::table_enables[partition]) begin
      writing |= saft_pins::table_enables[partition] ==? 3'b11?;
      reading |= saft_pins::table_enables[partition] == 3'b101;
    end
    if (monitor_on && reading)
      resets_in_table_read++;
    if (monitor_on && writing)
      resets_in_table_write++;
  end

  // outputs are registered on the rising edge and judged a quarter period after it
  logic east_valid_seen = 1'b0;
  logic [63:0] east_data_seen = '0;
  logic rst_n_seen = 1'b0;

  always @(posedge clk) begin
    #(period_ns / 4.0);
    east_valid_seen = east_valid;
    east_data_seen = east_data;
    rst_n_seen = rst_n && !reset_fell;
    reset_fell = 1'b0;
    if (monitor_on) begin
      if (!rst_n_seen) begin
        if (east_valid_seen)
          fail($sformatf("east_valid is 1 at clk edge %0d while rst_n is low", clk_edges));
        if (column_beats.size() != 0) begin
          $display("east column %0d cut by a core reset after %0d beats, discarded", beat_count / COLUMN_BEATS, column_beats.size());
          column_beats.delete();
          cut_columns++;
        end
      end else if (east_valid_seen) begin
        if (column_beats.size() == 0) begin
          column_start = clk_edges;
          column_start_ns = edge_ns;
        end
        column_beats.push_back(east_data_seen);
        if (column_beats.size() == COLUMN_BEATS)
          check_column();
      end else if (column_beats.size() != 0) begin
        fail($sformatf("east column %0d stopped after %0d of %0d beats at clk edge %0d",
                       beat_count / COLUMN_BEATS, column_beats.size(), COLUMN_BEATS, clk_edges));
      end
    end
  end

  // the east port changes only at rising edges, except that rst_n clears east_valid at once
  always @(negedge clk) begin
    #(period_ns / 4.0);
    if (monitor_on && rst_n && rst_n_seen && !reset_fell && (east_valid !== east_valid_seen || east_data !== east_data_seen))
      fail($sformatf("east_valid, east_data changed from %b %h to %b %h between clk edge %0d and the next rising edge",
                     east_valid_seen, east_data_seen, east_valid, east_data, clk_edges));
  end

  // west stream

  logic [31:0] noise = 32'h5AF1_1ADE;
  int release_count = 0;
  int cycles_since_release = 0;
  bit previous_idle = 1'b0;
  bit in_ascan = 1'b0;
  int ascan_word = 0;
  longint header_edge = 0;
  real header_ns = 0.0;
  int early_headers = 0;
  longint ascan_header_edges[$];
  real ascan_header_ns[$];
  longint ascan_end_edges[$];
  real ascan_end_ns[$];
  bit in_config = 1'b0;
  int config_left = 0;
  real config_end_ns[$];

  // follows the framing rules to find complete A-scans and the earliest header after each core reset
  task automatic track_word(input logic reset_released, input logic valid, input logic [31:0] data);
    longint sample_edge = clk_edges + 1;
    real sample_ns = edge_ns + period_ns;
    if (!reset_released) begin
      cycles_since_release = 0;
      previous_idle = 1'b0;
      in_ascan = 1'b0;
      in_config = 1'b0;
      return;
    end
    cycles_since_release++;
    if (cycles_since_release == 1)
      release_count++;
    if (!valid) begin
      in_ascan = 1'b0;
      in_config = 1'b0;
      previous_idle = 1'b1;
      return;
    end
    if (previous_idle) begin
      in_ascan = data[31:28] == 4'h1;
      in_config = data[31:28] == 4'h2 && data[13:0] != 14'd0;
      config_left = data[13:0];
      ascan_word = 1;
      header_edge = sample_edge;
      header_ns = sample_ns;
      if (cycles_since_release == 4 && release_count > 1)
        early_headers++;
    end else if (in_ascan) begin
      ascan_word++;
      if (ascan_word == ASCAN_WORDS) begin
        ascan_header_edges.push_back(header_edge);
        ascan_header_ns.push_back(header_ns);
        ascan_end_edges.push_back(sample_edge);
        ascan_end_ns.push_back(sample_ns + period_ns);
        in_ascan = 1'b0;
      end
    end else if (in_config) begin
      config_left--;
      if (config_left == 0) begin
        config_end_ns.push_back(sample_ns);
        in_config = 1'b0;
      end
    end
    previous_idle = 1'b0;
  endtask

  task automatic drive_word(input logic reset_level, input logic [31:0] data);
    @(negedge clk);
    rst_n = reset_level;
    west_valid = 1'b1;
    west_data = data;
    track_word(reset_level, 1'b1, data);
  endtask

  // low from the falling edge to an eighth of a period before the rising edge, which is edge 1
  int reset_pulses = 0;

  task automatic drive_reset_pulse();
    @(negedge clk);
    rst_n = 1'b0;
    west_valid = 1'b0;
    noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
    west_data = noise;
    track_word(1'b0, 1'b0, '0);
    #(period_ns * 3.0 / 8.0);
    rst_n = 1'b1;
    track_word(1'b1, 1'b0, '0);
    reset_pulses++;
  endtask

  // data is not held at zero while valid is low, so a design that reads it then shows up
  task automatic drive_idle(input logic reset_level, input longint cycles);
    for (longint cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      rst_n = reset_level;
      west_valid = 1'b0;
      noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
      west_data = noise;
      track_word(reset_level, 1'b0, '0);
    end
  endtask

  // test access port: tms and tdi change on the falling tck edge, tdo is sampled on the rising one

  logic mbist_request = 1'b0;
  bit tap_shifting = 1'b0;

  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    if (!tap_shifting && tdo !== 1'b0)
      fail("tdo is not 0 outside Shift-IR and Shift-DR");
  endtask

  task automatic tap_idle(input int cycles);
    logic unused;
    repeat (cycles) tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_shift(input int width, input logic [127:0] data_in, output logic [127:0] data_out);
    data_out = '0;
    tap_shifting = 1'b1;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      logic out_bit;
      tap_step(bit_index == width - 1, data_in[bit_index], out_bit);
      data_out[bit_index] = out_bit;
    end
    tap_shifting = 1'b0;
  endtask

  // from run-test/idle back to run-test/idle
  task automatic ir_scan(input logic [3:0] instruction);
    logic unused;
    logic [127:0] captured;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_shift(4, 128'(instruction), captured);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (captured[3:0] !== IR_CAPTURE)
      fail($sformatf("IR capture value %b, expected %b (loading instruction %h)", captured[3:0], IR_CAPTURE, instruction));
  endtask

  task automatic dr_scan(input int width, input logic [127:0] data_in, output logic [127:0] data_out,
                         output real capture_ns, output real update_ns);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    capture_ns = $realtime;
    tap_shift(width, data_in, data_out);
    tap_step(1'b1, 1'b0, unused);
    @(negedge tck);
    update_ns = $realtime;
    tms = 1'b0;
    @(posedge tck);
  endtask

  task automatic dr_read(input int width, output logic [127:0] data_out);
    real capture_ns;
    real update_ns;
    dr_scan(width, '0, data_out, capture_ns, update_ns);
  endtask

  task automatic check_idcode(input logic [31:0] value, input string where);
    if (value !== IDCODE)
      fail($sformatf("IDCODE reads %h %s, expected %h", value, where, IDCODE));
  endtask

  // the TAP acts on TMS from the third rising tck edge after trst_n rises, and this access uses that edge
  task automatic tap_release_and_read_idcode(input string where);
    logic unused;
    logic [127:0] value;
    @(negedge tck);
    tms = 1'b1;
    trst_n = 1'b1;
    mbist_request = 1'b0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_shift(32, '0, value);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    check_idcode(value[31:0], where);
  endtask

  task automatic tap_reset_pulse(input int cycles);
    @(negedge tck);
    tms = 1'b1;
    trst_n = 1'b0;
    tap_shifting = 1'b0;
    repeat (cycles) @(negedge tck);
    tap_release_and_read_idcode("in the first access after trst_n");
  endtask

  // memory BIST

  typedef struct packed {
    logic [19:0] fail_bits;
    logic aborted;
    logic done;
    logic busy;
  } mbist_status_t;

  int bist_runs = 0;
  int bist_aborts = 0;
  int bist_tap_resets = 0;

  task automatic write_mbist_request(input logic request, output real update_ns);
    logic [127:0] captured;
    real capture_ns;
    ir_scan(IR_MBIST_CTRL);
    dr_scan(1, 128'(request), captured, capture_ns, update_ns);
    if (captured[0] !== mbist_request)
      fail($sformatf("MBIST_CTRL captures %b, but REQUEST was written %b", captured[0], mbist_request));
    mbist_request = request;
  endtask

  task automatic read_mbist_status(output mbist_status_t status, output real capture_ns);
    logic [127:0] value;
    real update_ns;
    dr_scan(23, '0, value, capture_ns, update_ns);
    status = value[22:0];
    if (!status.done && status.fail_bits != '0)
      fail($sformatf("MBIST_STATUS fail bits %h while done is 0", status.fail_bits));
  endtask

  function automatic string fail_list(input logic [19:0] fail_bits);
    string text = "";
    for (int index = 0; index < 20; index++)
      if (fail_bits[index])
        text = {text, text == "" ? "" : " ", $sformatf("u_focus%0d/%s", index / 5, saft_fault::macros[index % 5])};
    return text == "" ? "none" : text;
  endfunction

  // fail bits that the next run must report, from the faults switched on in the models
  logic [19:0] expected_fail = '0;

  task automatic check_fault_models();
    if (saft_fault::models != 20)
      fail($sformatf("%0d memory models take faults, expected 20 (tb/saft_sram_2p_model.sv and tb/saft_sram_1p_model.sv)",
                     saft_fault::models));
    foreach (saft_fault::placed[index])
      if (!saft_fault::placed[index])
        fail($sformatf("no memory model took the faults of u_focus%0d/%s", index / 5, saft_fault::macros[index % 5]));
  endtask

  // a bridge in every macro, then a coupling in every other one, then no fault
  task automatic set_faults(input int run);
    check_fault_models();
    for (int partition = 0; partition < 4; partition++)
      for (int macro = 0; macro < 5; macro++) begin
        saft_fault::kind_t kind = saft_fault::NONE;
        if (run == 0)
          kind = saft_fault::BRIDGE;
        else if (run == 1 && (partition + macro) % 2 == 0)
          kind = saft_fault::COUPLING;
        saft_fault::kind[5 * partition + macro] = kind;
        expected_fail[5 * partition + macro] = kind != saft_fault::NONE;
      end
    $display("memory BIST run %0d with faults in %s", run + 1, fail_list(expected_fail));
  endtask

  task automatic wait_bist_busy(output real busy_ns);
    mbist_status_t status;
    real start_ns = $realtime;
    ir_scan(IR_MBIST_STATUS);
    do begin
      read_mbist_status(status, busy_ns);
      if (status.done)
        fail("MBIST_STATUS shows done before busy was seen");
      if (status.aborted)
        fail("MBIST_STATUS shows aborted right after REQUEST rose");
      if ($realtime - start_ns > BIST_TIMEOUT_CYCLES * period_ns)
        fail($sformatf("memory BIST did not show busy within %0d clk cycles of the request", BIST_TIMEOUT_CYCLES));
    end while (!status.busy);
  endtask

  // request 1, or 0 then 1 after a run cut by a core reset
  task automatic request_bist(output real request_ns);
    real unused_ns;
    if (mbist_request)
      write_mbist_request(1'b0, unused_ns);
    write_mbist_request(1'b1, request_ns);
  endtask

  // wait for done, check the result, request 0, wait for done to fall
  task automatic finish_bist(input real request_ns, input bit report_cycles);
    mbist_status_t status;
    real seen_ns;
    real unused_ns;
    int cycles;
    bit busy_seen = 1'b0;
    ir_scan(IR_MBIST_STATUS);
    do begin
      read_mbist_status(status, seen_ns);
      busy_seen |= status.busy;
      if (status.aborted)
        fail("MBIST_STATUS shows aborted during a run with no core reset");
      if (seen_ns - request_ns > BIST_TIMEOUT_CYCLES * period_ns)
        fail($sformatf("memory BIST not done after %0d clk cycles", BIST_TIMEOUT_CYCLES));
    end while (!status.done);
    cycles = int'((seen_ns - request_ns) / period_ns);
    bist_runs++;
    $display("memory BIST run %0d done after %0d clk cycles", bist_runs, cycles);
    if (!busy_seen)
      fail("MBIST_STATUS never showed busy before done");

    if (status.fail_bits !== expected_fail)
      fail($sformatf("memory BIST fail bits %h, expected %h (not reported %s, reported in error %s)", status.fail_bits,
                     expected_fail, fail_list(expected_fail & ~status.fail_bits), fail_list(status.fail_bits & ~expected_fail)));
    if (cycles < BIST_MIN_CYCLES)
      fail($sformatf("memory BIST done %0d clk cycles after REQUEST was written, a run takes at least %0d", cycles, BIST_MIN_CYCLES));
    if (cycles > BIST_LIMIT_CYCLES)
      fail($sformatf("memory BIST took %0d clk cycles, over %0d", cycles, BIST_LIMIT_CYCLES));
    if (report_cycles)
      $display("FIGURE mbist_cycles %0d", cycles);

    write_mbist_request(1'b0, unused_ns);
    ir_scan(IR_MBIST_STATUS);
    for (int poll = 0; ; poll++) begin
      read_mbist_status(status, seen_ns);
      if (!status.done && !status.busy && !status.aborted)
        break;
      if (poll == STATUS_POLL_LIMIT)
        fail($sformatf("MBIST_STATUS %b %b %b (busy done aborted) after REQUEST fell, expected 0 0 0",
                       status.busy, status.done, status.aborted));
    end
  endtask

  task automatic run_bist(input bit report_cycles);
    real request_ns;
    request_bist(request_ns);
    finish_bist(request_ns, report_cycles);
  endtask

  // op a writes REQUEST while the west stream goes on, and op b finishes the run
  bit request_open = 1'b0;
  bit request_writing = 1'b0;
  real open_request_ns = 0.0;
  int open_requests = 0;

  task automatic open_bist_request();
    if (request_open)
      fail("op a while the request of an earlier op a is still open");
    if (mbist_request)
      fail("op a needs REQUEST at 0, but a run cut by a core reset left it at 1");
    request_open = 1'b1;
    request_writing = 1'b1;
    open_requests++;
    fork
      begin
        write_mbist_request(1'b1, open_request_ns);
        request_writing = 1'b0;
      end
    join_none
  endtask

  task automatic close_bist_request();
    if (!request_open)
      fail("op b without an open request from op a");
    wait (!request_writing);
    finish_bist(open_request_ns, 1'b0);
    request_open = 1'b0;
    if (test_name == "bist_traffic")
      measure_bist_drain();
  endtask

  // A run that waits for a configuration packet starts a fixed number of edges after the
  // packet's last word, whichever table that word writes. bist_start is registered nine edges
  // after the first edge at which no write waits in the framer's output register, the partitions
  // capture it three edges later, and BIST_EN rises at every macro four edges after that.
  localparam int BIST_DRAIN_MIN_CYCLES = 9 + 3 + 4;
  int drain_cycles[$];

  task automatic measure_bist_drain();
    real rise_ns = saft_pins::bist_enable_ns[0];
    real end_ns = -1.0;
    int cycles;
    check_fault_models();
    foreach (saft_pins::bist_enable_ns[index])
      if (saft_pins::bist_enable_ns[index] != rise_ns)
        fail($sformatf("BIST_EN rises at %0.3f ns at u_focus%0d/%s, but at %0.3f ns at u_focus0/u_voxel0",
                       saft_pins::bist_enable_ns[index], index / 5, saft_fault::macros[index % 5], rise_ns));
    if (rise_ns < open_request_ns)
      fail("BIST_EN did not rise in the memory BIST run of op a");
    foreach (config_end_ns[index])
      if (config_end_ns[index] < rise_ns)
        end_ns = config_end_ns[index];
    if (end_ns < open_request_ns)
      fail("no configuration packet ended between op a and the start of its memory BIST run");
    cycles = int'((rise_ns - end_ns) / period_ns);
    drain_cycles.push_back(cycles);
    $display("BIST_EN rises %0d clk cycles after the last word of the configuration packet that the run waited for", cycles);
    if (cycles < BIST_DRAIN_MIN_CYCLES)
      fail($sformatf("BIST_EN rises %0d clk cycles after the last configuration word, at least %0d expected",
                     cycles, BIST_DRAIN_MIN_CYCLES));
    if (cycles != drain_cycles[0])
      fail($sformatf("BIST_EN rises %0d clk cycles after the last configuration word, but %0d in the earlier run",
                     cycles, drain_cycles[0]));
  endtask

  // a core reset follows in the case file, so it lands in the middle of the run
  task automatic start_bist_for_core_reset();
    real request_ns;
    real seen_ns;
    write_mbist_request(1'b1, request_ns);
    wait_bist_busy(seen_ns);
  endtask

  // judged while rst_n is still low, so the stream after the release keeps its timing
  task automatic check_bist_aborted();
    mbist_status_t status;
    real seen_ns;
    drive_idle(1'b0, 1);
    ir_scan(IR_MBIST_STATUS);
    for (int poll = 0; ; poll++) begin
      read_mbist_status(status, seen_ns);
      if (status.aborted)
        break;
      if (poll == STATUS_POLL_LIMIT)
        fail($sformatf("MBIST_STATUS aborted still 0 after a core reset in mid-run (busy %b, done %b)", status.busy, status.done));
    end
    if (status.done || status.busy)
      fail($sformatf("MBIST_STATUS after a core reset in mid-run: busy %b, done %b, expected 0 0", status.busy, status.done));
    bist_aborts++;
    $display("memory BIST run aborted by a core reset");
  endtask

  task automatic stop_tck();
    tck_running = 1'b0;
  endtask

  // the first rising tck edge comes a quarter period after a rising clk edge, away from the clk
  // edges and from the falling edges at which the stream changes
  task automatic start_tck();
    wait (tck_stopped);
    @(posedge clk);
    #(period_ns / 4.0);
    tck_running = 1'b1;
  endtask

  // Op c writes REQUEST = 1 and returns at edge r + offset, edge r being the first clk edge after
  // the rising tck edge that leaves Update-DR. The core reset of the next op then falls before
  // the next rising edge samples busy, which rises at edge r + 2.
  int bist_cuts = 0;

  task automatic request_bist_for_reset(input int offset);
    real request_ns;
    real unused_ns;
    longint first_edge;
    if (mbist_request)
      write_mbist_request(1'b0, unused_ns);
    stop_tck();
    start_tck();
    write_mbist_request(1'b1, unused_ns);
    request_ns = $realtime;
    first_edge = clk_edges + 1;
    if (request_ns - edge_ns < period_ns / 8.0 || request_ns - edge_ns > period_ns * 7.0 / 8.0)
      fail("the rising tck edge that writes REQUEST is too close to a clk edge to find edge r");
    repeat (int'(first_edge + offset - clk_edges)) @(posedge clk);
    if ($realtime + period_ns / 2.0 > request_ns + TCK_PERIOD_NS - period_ns / 4.0)
      fail($sformatf("the core reset at edge r + %0d would not fall before the next rising tck edge", offset));
    bist_cuts++;
  endtask

  // op d stops tck low in Run-Test/Idle right after the Update-DR that writes REQUEST = 1,
  // before any rising tck edge has sampled busy
  int stopped_requests = 0;

  task automatic request_bist_with_tck_stopped();
    real unused_ns;
    if (mbist_request)
      write_mbist_request(1'b0, unused_ns);
    write_mbist_request(1'b1, unused_ns);
    stop_tck();
    stopped_requests++;
  endtask

  // op e starts tck if op d stopped it
  int status_checks[2] = '{0, 0};

  task automatic check_bist_status(input logic aborted);
    mbist_status_t status;
    real seen_ns;
    string stopped = tck_running ? "" : " after tck was stopped";
    if (!tck_running)
      start_tck();
    ir_scan(IR_MBIST_STATUS);
    repeat (2) begin
      read_mbist_status(status, seen_ns);
      if (status.busy !== 1'b0 || status.done !== 1'b0 || status.aborted !== aborted)
        fail($sformatf("MBIST_STATUS %b %b %b (busy done aborted)%s, expected 0 0 %b",
                       status.busy, status.done, status.aborted, stopped, aborted));
    end
    status_checks[aborted]++;
    $display("MBIST_STATUS busy 0, done 0, aborted %b%s", aborted, stopped);
  endtask

  // REQUEST stays 1 from the aborted run; the traffic since the release was judged against a stream with no run
  task automatic check_request_held();
    mbist_status_t status;
    real seen_ns;
    ir_scan(IR_MBIST_STATUS);
    read_mbist_status(status, seen_ns);
    if (status.busy || status.done)
      fail($sformatf("MBIST_STATUS busy %b, done %b with REQUEST held at 1 since a core reset, expected no run",
                     status.busy, status.done));
  endtask

  // a run cut by trst_n goes on to its end in the engine, and a new run must then pass
  task automatic run_bist_with_tap_reset();
    mbist_status_t status;
    real request_ns;
    real seen_ns;
    write_mbist_request(1'b1, request_ns);
    wait_bist_busy(seen_ns);
    tap_reset_pulse(3);

    ir_scan(IR_MBIST_STATUS);
    read_mbist_status(status, seen_ns);
    if (!status.busy || status.done || status.aborted)
      fail($sformatf("MBIST_STATUS %b %b %b (busy done aborted) right after trst_n in a run, expected 1 0 0",
                     status.busy, status.done, status.aborted));
    do begin
      read_mbist_status(status, seen_ns);
      if (status.done)
        fail("MBIST_STATUS shows done for a run whose REQUEST was cleared by trst_n");
      if (seen_ns - request_ns > BIST_TIMEOUT_CYCLES * period_ns)
        fail($sformatf("memory BIST cut by trst_n still busy after %0d clk cycles", BIST_TIMEOUT_CYCLES));
    end while (status.busy);
    for (int poll = 0; !status.aborted; poll++) begin
      if (poll == 3)
        fail("MBIST_STATUS aborted is still 0 after a run whose result trst_n discarded");
      read_mbist_status(status, seen_ns);
    end
    if (status.done || status.busy)
      fail($sformatf("MBIST_STATUS busy %b, done %b after a run whose result trst_n discarded", status.busy, status.done));
    bist_tap_resets++;
    $display("memory BIST run cut by trst_n ended in the engine");

    run_bist(1'b0);
  endtask

  task automatic tap_reset_in_shift();
    logic unused;
    ir_scan(IR_ENGINE_STATUS);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_shifting = 1'b1;
    repeat (20) tap_step(1'b0, 1'b1, unused);
    tap_reset_pulse(2);
  endtask

  // engine status

  task automatic read_engine_status(output logic [64:0] value);
    logic [127:0] data;
    ir_scan(IR_ENGINE_STATUS);
    tap_idle(12);
    dr_read(65, data);
    value = data[64:0];
  endtask

  task automatic check_engine_status();
    logic [64:0] value;
    string names[4] = '{"FRAME_ERRORS", "ASCAN_DROPS", "CONFIG_DROPS", "ASCANS"};
    read_engine_status(value);
    if (value[0] !== 1'b1)
      fail("ENGINE_STATUS valid is 0 twelve tck cycles after Update-IR");
    for (int index = 0; index < 4; index++)
      if (value[16 * index + 1 +: 16] !== status_expected[index])
        fail($sformatf("ENGINE_STATUS %s is %0d, expected %0d", names[index], value[16 * index + 1 +: 16], status_expected[index]));
    $display("engine status: %0d frame errors, %0d A-scan drops, %0d configuration drops, %0d A-scans",
             value[16:1], value[32:17], value[48:33], value[64:49]);
    begin
      logic [127:0] again;
      dr_read(65, again);
      if (again[64:0] !== value)
        fail($sformatf("ENGINE_STATUS reads %h on a second capture, expected the same snapshot %h", again[64:0], value));
    end
  endtask

  // valid needs one tck cycle in Run-Test/Idle between Update-IR and Select-DR-Scan
  task automatic check_engine_status_timing();
    logic unused;
    logic [127:0] captured;
    logic [127:0] value;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_shift(4, 128'(IR_ENGINE_STATUS), captured);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_shift(65, '0, value);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (value[64:0] !== '0)
      fail($sformatf("ENGINE_STATUS captured straight after Update-IR is %h, expected valid 0 and zeros", value[64:0]));

    ir_scan(IR_ENGINE_STATUS);
    dr_read(65, value);
    if (value[0] !== 1'b1)
      fail("ENGINE_STATUS valid is 0 after one tck cycle in Run-Test/Idle");
  endtask

  // With test_mode high the core runs on tck and rst_n passes the reset synchronizer, so a pulse
  // between two tck edges must by itself put every unit in its reset state, whatever state it
  // powered up in, and no beat may follow on the east port.
  task automatic check_test_mode_reset();
    test_mode = 1'b1;
    #1;
    rst_n = 1'b0;
    trst_n = 1'b0;
    #1;
    rst_n = 1'b1;
    if (tck !== 1'b0)
      fail("the reset pulse in test mode overlaps a tck edge");
    for (int cycle = 0; cycle < TEST_MODE_CYCLES; cycle++) begin
      @(posedge tck);
      #(TCK_PERIOD_NS / 4.0);
      if (east_valid !== 1'b0)
        fail($sformatf("east_valid is %b at tck edge %0d after a core reset in test mode", east_valid, cycle + 1));
    end
    rst_n = 1'b0;
    test_mode = 1'b0;
    $display("core reset in test mode: east idle for %0d tck cycles", TEST_MODE_CYCLES);
  endtask

  // TAP checks while the core is held in reset

  task automatic check_bypass(input logic [3:0] instruction);
    logic [127:0] pattern = 128'hC3A5_96E1;
    logic [127:0] value;
    real capture_ns;
    real update_ns;
    ir_scan(instruction);
    dr_scan(33, pattern, value, capture_ns, update_ns);
    if (value[0] !== 1'b0)
      fail($sformatf("instruction %h captures %b in its one-bit register, expected 0", instruction, value[0]));
    if (value[32:1] !== pattern[31:0])
      fail($sformatf("instruction %h delays tdi to %h, expected %h one bit later", instruction, value[32:1], pattern[31:0]));
  endtask

  task automatic check_tap();
    logic [127:0] value;
    mbist_status_t status;
    real seen_ns;
    logic unused;
    check_bypass(IR_BYPASS);
    for (int code = 0; code < 16; code++)
      if (!(4'(code) inside {IR_IDCODE, IR_MBIST_CTRL, IR_MBIST_STATUS, IR_ENGINE_STATUS, IR_BYPASS}))
        check_bypass(4'(code));

    ir_scan(IR_IDCODE);
    dr_read(32, value);
    check_idcode(value[31:0], "with instruction IDCODE");

    // Test-Logic-Reset through tms selects IDCODE again
    ir_scan(IR_BYPASS);
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    dr_read(32, value);
    check_idcode(value[31:0], "after a reset through tms");

    ir_scan(IR_MBIST_STATUS);
    read_mbist_status(status, seen_ns);
    if (status != '0)
      fail($sformatf("MBIST_STATUS is %h with no run, expected 0", status));

    // the request is not answered while the core is in reset
    read_engine_status(value[64:0]);
    if (value[64:0] !== '0)
      fail($sformatf("ENGINE_STATUS is %h while the core is in reset, expected valid 0 and zeros", value[64:0]));
    $display("TAP checks passed");
  endtask

  // workload figures

  task automatic report_workload();
    int steady;
    int window = -1;
    longint previous_column = -1;
    int next_ascan = 0;
    if (column_edges.size() < WINDOW_COLUMNS + 4)
      fail($sformatf("workload gave %0d columns, steady state needs at least %0d", column_edges.size(), WINDOW_COLUMNS + 4));
    steady = column_edges.size() - WINDOW_COLUMNS - 1;
    $display("FIGURE ascan_cycles %0.1f",
             real'(column_edges[column_edges.size() - 1] - column_edges[WINDOW_COLUMNS]) / steady);

    // first east beat against the last word of the A-scan that retired the column
    foreach (column_edges[column]) begin
      longint latency;
      while (next_ascan < ascan_end_edges.size() && ascan_end_edges[next_ascan] < column_edges[column])
        next_ascan++;
      if (next_ascan == 0)
        fail($sformatf("east column %0d left before any A-scan was complete", column));
      latency = column_edges[column] - ascan_end_edges[next_ascan - 1];
      if (latency != EGRESS_CYCLES)
        fail($sformatf("east column %0d starts %0d clk cycles after the last word of its A-scan, expected %0d",
                       column, latency, EGRESS_CYCLES));
    end
    if (egress_cycles < 0)
      fail("no readout of u_focus0 was measured");
    $display("FIGURE egress_cycles %0d", egress_cycles);

    // the first A-scan after steady state begins; the previous A-scan's sweep runs while it streams in
    foreach (ascan_header_edges[index])
      if (window < 0 && ascan_header_edges[index] > column_edges[WINDOW_COLUMNS])
        window = index;
    if (window < 0)
      fail("no A-scan after the window filled, so no power window");
    foreach (column_edges[column])
      if (column_edges[column] < ascan_header_edges[window])
        previous_column = column_edges[column];
    if (ascan_header_edges[window] - previous_column >= SWEEP_UPDATE_CYCLES)
      fail($sformatf("A-scan %0d streams in %0d cycles after the last readout, so no sweep overlaps it",
                     window, ascan_header_edges[window] - previous_column));
    $display("FIGURE window_from_ns %0.1f", ascan_header_ns[window]);
    $display("FIGURE window_to_ns %0.1f", ascan_end_ns[window]);
  endtask

  // stimulus

  initial begin
    longint budget_cycles = 200000;
    int tap_resets = 0;
    bit abort_pending = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME");
    read_case();

    foreach (west_lines[index])
      case (west_lines[index][35:32])
        OP_IDLE, OP_IDLE_IN_RESET: budget_cycles += west_lines[index][31:0];
        OP_BIST, OP_BIST_FINISH: budget_cycles += 2 * BIST_TIMEOUT_CYCLES;
        OP_TAP_RESET: budget_cycles += 4000 + 6 * west_lines[index][31:0];
        OP_BIST_CUT, OP_BIST_STOPPED, OP_BIST_STATUS: budget_cycles += 4000;
        default: budget_cycles += 1;
      endcase
    $display("test %s: %0d west lines, %0d east beats expected", test_name, west_lines.size(), east_expected.size());
    fork
      begin
        #(budget_cycles * period_ns);
        fail($sformatf("watchdog: no verdict after %0d clk cycles", budget_cycles));
      end
    join_none

    if (test_name == "reset_core")
      check_test_mode_reset();
    #1;
    rst_n = 1'b0;
    trst_n = 1'b0;
    monitor_on = 1'b1;
    repeat (3) @(negedge tck);
    tap_release_and_read_idcode("in the first access after trst_n");
    if (test_name == "tap")
      check_tap();
    $display("west stream starts at clk edge %0d", clk_edges + 1);

    foreach (west_lines[index]) begin
      logic [3:0] op;
      logic [31:0] argument;
      logic [3:0] next_op;
      op = west_lines[index][35:32];
      argument = west_lines[index][31:0];
      next_op = index + 1 < west_lines.size() ? west_lines[index + 1][35:32] : OP_END;
      if (request_open && op inside {OP_BIST, OP_TAP_RESET, OP_BIST_CUT, OP_BIST_STOPPED, OP_BIST_STATUS})
        fail($sformatf("west line %0d has op %h while the request of op a is open", index + 1, op));
      if (!tck_running && op inside {OP_BIST, OP_TAP_RESET, OP_BIST_REQUEST, OP_BIST_FINISH, OP_BIST_CUT, OP_BIST_STOPPED, OP_END})
        fail($sformatf("west line %0d has op %h while tck is stopped", index + 1, op));
      case (op)
        OP_WORD: drive_word(1'b1, argument);
        OP_WORD_IN_RESET: drive_word(1'b0, argument);
        OP_IDLE: drive_idle(1'b1, argument);
        OP_IDLE_IN_RESET: drive_idle(1'b0, argument);
        OP_RESET_PULSE: drive_reset_pulse();
        OP_BIST: begin
          drive_idle(1'b1, 1);
          if (next_op inside {OP_WORD_IN_RESET, OP_IDLE_IN_RESET}) begin
            start_bist_for_core_reset();
            abort_pending = 1'b1;
          end else if (test_name == "reset_tap" && bist_tap_resets == 0) begin
            run_bist_with_tap_reset();
          end else begin
            if (test_name == "mbist_faults")
              set_faults(bist_runs);
            run_bist(test_name == "mbist" && bist_runs == 0);
          end
        end
        OP_TAP_RESET: begin
          drive_idle(1'b1, 1);
          tap_reset_pulse(argument);
          tap_resets++;
        end
        OP_BIST_REQUEST: begin
          drive_idle(1'b1, 1);
          open_bist_request();
        end
        OP_BIST_FINISH: begin
          drive_idle(1'b1, 1);
          close_bist_request();
        end
        OP_BIST_CUT: begin
          drive_idle(1'b1, 1);
          if (!(next_op inside {OP_WORD_IN_RESET, OP_RESET_PULSE, OP_IDLE_IN_RESET}))
            fail($sformatf("west line %0d (op c) is not followed by a core reset", index + 1));
          request_bist_for_reset(argument);
        end
        OP_BIST_STOPPED: begin
          drive_idle(1'b1, 1);
          request_bist_with_tck_stopped();
        end
        OP_BIST_STATUS: begin
          drive_idle(1'b1, 1);
          check_bist_status(argument[0]);
        end
        default: ;
      endcase
      if (op == OP_END)
        break;
      if (abort_pending && !(next_op inside {OP_WORD_IN_RESET, OP_IDLE_IN_RESET})) begin
        check_bist_aborted();
        abort_pending = 1'b0;
      end
    end

    if (request_open)
      fail("the stream ends with the request of op a still open");

    // drain, then make sure nothing more comes out
    for (int cycle = 0; beat_count < east_expected.size(); cycle++) begin
      if (cycle == DRAIN_TIMEOUT_CYCLES)
        fail($sformatf("east stream stopped after %0d of %0d beats", beat_count, east_expected.size()));
      drive_idle(1'b1, 1);
    end
    drive_idle(1'b1, DRAIN_QUIET_CYCLES);

    // counters and the test-specific checks
    if (mbist_request)
      check_request_held();
    if (test_name == "tap")
      check_engine_status_timing();
    check_engine_status();
    $display("east stream: %0d beats in %0d columns match", beat_count, beat_count / COLUMN_BEATS);
    case (test_name)
      "workload": report_workload();
      "reset_core": begin
        if (early_headers == 0)
          fail("the case has no core reset in mid-stream followed by a header at the earliest edge");
        if (cut_columns == 0)
          fail("the case has no core reset in the middle of an east column");
        if (resets_in_table_read == 0)
          fail("the case has no core reset asserted while a sweep reads the table");
        $display("%0d core resets asserted while the table is read", resets_in_table_read);
      end
      "reset_pulse": begin
        if (reset_pulses == 0 || cut_columns == 0)
          fail("the case needs reset pulses between two clk edges (op 5), one of them in the middle of an east column");
        if (resets_in_table_read == 0 || resets_in_table_write == 0)
          fail($sformatf("the case needs core resets asserted while the table is read and while it is written, not %0d and %0d",
                         resets_in_table_read, resets_in_table_write));
        $display("%0d reset pulses, %0d core resets asserted while the table is read and %0d while it is written",
                 reset_pulses, resets_in_table_read, resets_in_table_write);
        if (bist_cuts < 2 || stopped_requests == 0 || status_checks[0] == 0 || status_checks[1] < 2)
          fail("the case needs memory BIST requests cut before and after busy rises (op c) and one with tck stopped (op d), each checked by op e");
      end
      "mbist":
        if (bist_runs < 2 || open_requests == 0)
          fail("the case needs a memory BIST run with the west stream idle (op 8) and one requested in traffic (ops a and b)");
      "mbist_faults":
        if (bist_runs != 3)
          fail($sformatf("the case needs three memory BIST runs (op 8) for its faults, not %0d", bist_runs));
      "bist_traffic":
        if (bist_aborts == 0 || bist_runs == 0 || drain_cycles.size() < 2)
          fail("the case needs a memory BIST run cut by a core reset (op 8 followed by op 6), a full run and two runs requested before a configuration packet (ops a and b)");
      "reset_tap": begin
        if (bist_tap_resets == 0 || tap_resets == 0)
          fail("the case needs a memory BIST run cut by trst_n (op 8) and a trst_n pulse in traffic (op 9)");
        tap_reset_in_shift();
        check_engine_status();
      end
      default: ;
    endcase
    $display("BENCH PASS");
    $finish;
  end

endmodule
