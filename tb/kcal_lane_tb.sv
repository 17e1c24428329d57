// Kinglet-CAL lane partition testbench

module kcal_lane_tb;

  import kcal_pkg::NTAP;
  import kcal_pkg::ENTRY_BITS;
  import kcal_pkg::LANE_CHAINS;
  import kcal_model_pkg::*;

  localparam int MAX_ERRORS = 10;
  localparam int RESET_CYCLES = 4;
  localparam int WATCHDOG_CYCLES = 100000;
  localparam int RESULT_EDGES = 7;
  localparam int MACRO_ACK_EDGES = 3;
  localparam int LOCAL_ACK_EDGES = 1;
  localparam int BIST_FAIL_EDGES = 3;
  localparam int ACK_TIMEOUT = 2000;
  localparam int CLEAR_TIMEOUT = 2000;
  localparam int CLEAR_WORDS = 512;

  // Run control
  string test_name;
  int seed;
  real clk_period;
  int errors;
  int edge_count;
  int checked_results;
  int checked_accesses;
  int checked_bist;

  // Design ports
  logic                   clk;
  logic                   rst_n;
  logic                   clk_en;
  logic                   test_mode;
  logic                   scan_en;
  logic [LANE_CHAINS-1:0] scan_in;
  logic [LANE_CHAINS-1:0] scan_out;
  logic                   mbist_en;
  logic                   in_valid;
  logic [15:0]            in_data;
  logic [4:0]             in_strip;
  logic [3:0]             in_cell;
  logic [1:0]             in_slot;
  logic                   cfg_retention_en;
  logic [NTAP-1:0]        cfg_tap_en;
  logic                   out_valid;
  logic [15:0]            out_charge;
  logic [4:0]             out_strip;
  logic [3:0]             out_cell;
  logic [1:0]             out_slot;
  logic [2:0]             out_flags;
  logic                   out_clear_drop;
  logic                   up_valid;
  logic                   up_we;
  logic [1:0]             up_table;
  logic [ENTRY_BITS-1:0]  up_addr;
  logic [1:0]             up_quarter;
  logic [15:0]            up_wdata;
  logic                   up_clear;
  logic                   up_ack;
  logic [15:0]            up_rdata;
  logic                   up_busy;
  logic                   up_clear_busy;
  logic                   bist_valid;
  logic                   bist_write;
  logic [ENTRY_BITS-1:0]  bist_addr;
  logic                   bist_data;
  logic                   bist_checker;
  logic                   bist_clear;
  logic [2:0]             bist_fail;

  kcal_lane dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .clk_en           (clk_en),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .mbist_en         (mbist_en),
    .in_valid         (in_valid),
    .in_data          (in_data),
    .in_strip         (in_strip),
    .in_cell          (in_cell),
    .in_slot          (in_slot),
    .cfg_retention_en (cfg_retention_en),
    .cfg_tap_en       (cfg_tap_en),
    .out_valid        (out_valid),
    .out_charge       (out_charge),
    .out_strip        (out_strip),
    .out_cell         (out_cell),
    .out_slot         (out_slot),
    .out_flags        (out_flags),
    .out_clear_drop   (out_clear_drop),
    .up_valid         (up_valid),
    .up_we            (up_we),
    .up_table         (up_table),
    .up_addr          (up_addr),
    .up_quarter       (up_quarter),
    .up_wdata         (up_wdata),
    .up_clear         (up_clear),
    .up_ack           (up_ack),
    .up_rdata         (up_rdata),
    .up_busy          (up_busy),
    .up_clear_busy    (up_clear_busy),
    .bist_valid       (bist_valid),
    .bist_write       (bist_write),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_checker     (bist_checker),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail)
  );

  kcal_lane_model lane_model;

  // Report a mismatch and stop after too many
  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0.1f ns edge %0d: %s", $realtime, edge_count, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL test=%s: %0d errors, stopped", test_name, errors);
      $error("bench stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void expect_equal(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    if (seen !== wanted) begin
      fail($sformatf("%s is 0x%0h, expected 0x%0h", what, seen, wanted));
    end
  endfunction

  function automatic void progress(input string message);
    $display("[%0d] %s", edge_count, message);
  endfunction

  // Clock and edge count
  initial begin
    clk = 0;
    wait (clk_period > 0);
    forever begin
      #(clk_period / 2);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    edge_count++;
  end

  // Stop a run that hangs
  initial begin
    wait (clk_period > 0);
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("BENCH FAIL test=%s: watchdog after %0d cycles", test_name, WATCHDOG_CYCLES);
    $error("watchdog");
    $finish;
  end

  // Inputs change after the falling edge, outputs are read there too
  task automatic next_cycle();
    @(negedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) next_cycle();
  endtask

  // Idle values: the shared fields carry other lanes' traffic
  task automatic scramble_samples();
    in_data = 16'($urandom);
    in_strip = 5'($urandom);
    in_cell = 4'($urandom);
    in_slot = 2'($urandom);
  endtask

  task automatic scramble_upload();
    up_we = 1'($urandom);
    up_table = 2'($urandom);
    up_addr = ENTRY_BITS'($urandom);
    up_quarter = 2'($urandom);
    up_wdata = 16'($urandom);
  endtask

  task automatic scramble_bist();
    bist_write = 1'($urandom);
    bist_addr = ENTRY_BITS'($urandom);
    bist_data = 1'($urandom);
    bist_checker = 1'($urandom);
  endtask

  // Expected results
  typedef struct {
    int          edge_out;
    logic [15:0] charge;
    logic [4:0]  strip;
    logic [3:0]  cell_tag;
    logic [1:0]  slot;
    logic [2:0]  flags;
    bit          unknown;
  } expected_t;

  expected_t expected[$];
  int last_capture;
  int expected_drops;
  int seen_drops;
  bit watch_bist_quiet;
  bit clear_busy_seen;
  int clear_rise_edge;
  int clear_fall_edge;

  // Check results, busy and drops after every edge
  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      if (out_valid === 1'b1) begin
        if (expected.size() == 0) begin
          fail($sformatf("unexpected result strip %0d cell %0d", out_strip, out_cell));
        end else begin
          expected_t wanted;
          wanted = expected.pop_front();
          if (wanted.edge_out != edge_count) begin
            fail($sformatf("result of strip %0d cell %0d on edge %0d, expected on edge %0d", wanted.strip, wanted.cell_tag,
                           edge_count, wanted.edge_out));
          end
          expect_equal("out_strip", 32'(out_strip), 32'(wanted.strip));
          expect_equal("out_cell", 32'(out_cell), 32'(wanted.cell_tag));
          expect_equal("out_slot", 32'(out_slot), 32'(wanted.slot));
          expect_equal("out_flags[2:1]", 32'(out_flags[2:1]), 32'(wanted.flags[2:1]));
          if (!wanted.unknown) begin
            expect_equal($sformatf("out_charge of strip %0d cell %0d", wanted.strip, wanted.cell_tag), 32'(out_charge),
                         32'(wanted.charge));
            expect_equal("out_flags[0]", 32'(out_flags[0]), 32'(wanted.flags[0]));
          end
          checked_results++;
        end
      end
      if (expected.size() > 0 && expected[0].edge_out < edge_count) begin
        fail($sformatf("no result for strip %0d cell %0d on edge %0d", expected[0].strip, expected[0].cell_tag,
                       expected[0].edge_out));
        void'(expected.pop_front());
      end

      // A sample is in flight from its capture until its result leaves
      if (last_capture > 0 && edge_count > last_capture && edge_count <= last_capture + RESULT_EDGES && up_busy !== 1'b1) begin
        fail($sformatf("up_busy low with a sample captured on edge %0d", last_capture));
      end
      if (out_clear_drop === 1'b1) begin
        seen_drops++;
      end
      if (up_clear_busy === 1'b1 && !clear_busy_seen) begin
        clear_rise_edge = edge_count;
      end
      if (up_clear_busy === 1'b0 && clear_busy_seen) begin
        clear_fall_edge = edge_count;
      end
      clear_busy_seen = up_clear_busy === 1'b1;
      if (watch_bist_quiet && bist_fail !== 3'b000) begin
        fail($sformatf("bist_fail is %b while mbist_en is low", bist_fail));
      end
    end
  end

  // Reset the lane with the mode pins already set
  task automatic reset_lane();
    rst_n = 0;
    wait_cycles(RESET_CYCLES);
    rst_n = 1;
    lane_model.reset_core(edge_count);
    last_capture = 0;
    wait_cycles(3);
  endtask

  // Change mbist_en while idle, then reset as every mode change is followed
  task automatic set_mode(input bit bist_mode);
    wait_cycles(2);
    mbist_en = bist_mode;
    wait_cycles(2);
    reset_lane();
    progress($sformatf("mbist_en %0d", bist_mode));
  endtask

  // Change the configuration while idle, with the root gate opened once
  task automatic set_config(input bit retention_en, input logic [NTAP-1:0] tap_en);
    cfg_retention_en = retention_en;
    cfg_tap_en = tap_en;
    clk_en = 1;
    next_cycle();
    clk_en = 0;
    wait_cycles(2);
  endtask

  // Table contents in the model
  function automatic void model_write(input int table_number, input int entry, input int quarter, input logic [15:0] value);
    case (table_number)
      0: begin
        if (quarter == 3) begin
          lane_model.spare[entry] = int'(value);
          lane_model.spare_known[entry] = 1;
        end else begin
          lane_model.pedestal[entry][quarter] = int'(value);
          lane_model.pedestal_known[entry][quarter] = 1;
        end
      end
      1: begin
        if (quarter == 3) begin
          lane_model.retention[entry] = signed16(value);
          lane_model.retention_known[entry] = 1;
        end else begin
          lane_model.gain[entry][quarter] = int'(value);
          lane_model.gain_known[entry][quarter] = 1;
        end
      end
      2: begin
        if (quarter == 0) begin
          lane_model.state[entry] = signed16(value);
          lane_model.state_known[entry] = 1;
        end
      end
      default: begin
        if (quarter == 0 && entry < NTAP) begin
          lane_model.taps[entry] = signed16(value);
        end
      end
    endcase
  endfunction

  function automatic logic [15:0] model_read(input int table_number, input int entry, input int quarter);
    case (table_number)
      0: return quarter == 3 ? 16'(lane_model.spare[entry]) : 16'(lane_model.pedestal[entry][quarter]);
      1: return quarter == 3 ? 16'(lane_model.retention[entry]) : 16'(lane_model.gain[entry][quarter]);
      2: return 16'(lane_model.state[entry]);
      default: return 16'(lane_model.taps[entry]);
    endcase
  endfunction

  // Edges from capture to acknowledge for a command that is served at once
  function automatic int ack_edges_of(input int table_number, input int quarter);
    if (mbist_en || table_number == 3 || (table_number == 2 && quarter != 0)) begin
      return LOCAL_ACK_EDGES;
    end
    return MACRO_ACK_EDGES;
  endfunction

  // One upload command: fields held until up_ack, which must come after
  // exactly ack_edges edges, or within the time-out when ack_edges is 0
  task automatic command(input bit write, input int table_number, input int entry, input int quarter,
                         input logic [15:0] data, input int ack_edges, output logic [15:0] read_data);
    int capture;
    string what;

    what = $sformatf("%s table %0d entry %0d quarter %0d", write ? "write" : "read", table_number, entry, quarter);
    up_valid = 1;
    clk_en = 1;
    up_we = write;
    up_table = 2'(table_number);
    up_addr = ENTRY_BITS'(entry);
    up_quarter = 2'(quarter);
    up_wdata = data;
    capture = edge_count + 1;
    next_cycle();
    up_valid = 0;
    clk_en = 0;
    while (up_ack !== 1'b1 && edge_count - capture < ACK_TIMEOUT) begin
      next_cycle();
    end
    if (up_ack !== 1'b1) begin
      fail($sformatf("no up_ack for %s", what));
    end else if (ack_edges > 0 && edge_count - capture != ack_edges) begin
      fail($sformatf("up_ack for %s %0d edges after capture, expected %0d", what, edge_count - capture, ack_edges));
    end
    read_data = up_rdata;
    if (write) begin
      expect_equal($sformatf("up_rdata of %s", what), 32'(up_rdata), 32'h0);
    end
    checked_accesses++;
    next_cycle();
    if (up_ack !== 1'b0) begin
      fail($sformatf("up_ack for %s longer than one cycle", what));
    end
    scramble_upload();
  endtask

  task automatic write_table(input int table_number, input int entry, input int quarter, input logic [15:0] data);
    logic [15:0] ignored;
    command(1, table_number, entry, quarter, data, ack_edges_of(table_number, quarter), ignored);
    if (!mbist_en) begin
      model_write(table_number, entry, quarter, data);
    end
  endtask

  task automatic check_table(input int table_number, input int entry, input int quarter);
    logic [15:0] value;
    command(0, table_number, entry, quarter, 16'($urandom), ack_edges_of(table_number, quarter), value);
    expect_equal($sformatf("table %0d entry %0d quarter %0d", table_number, entry, quarter), 32'(value),
                 32'(model_read(table_number, entry, quarter)));
  endtask

  // One input cycle, with or without a sample
  task automatic sample_cycle(input bit valid, input int strip, input int cell_tag, input logic [15:0] data, input int slot,
                              input bit dropped);
    result_t result;
    expected_t wanted;

    scramble_samples();
    in_valid = valid;
    if (valid) begin
      in_data = data;
      in_strip = 5'(strip);
      in_cell = 4'(cell_tag);
      in_slot = 2'(slot);
      if (dropped) begin
        expected_drops++;
      end else begin
        last_capture = edge_count + 1;
        lane_model.process(edge_count + 1, data, strip, cell_tag, cfg_retention_en, cfg_tap_en, result);
        wanted.edge_out = edge_count + 1 + RESULT_EDGES;
        wanted.charge = result.charge;
        wanted.strip = 5'(strip);
        wanted.cell_tag = 4'(cell_tag);
        wanted.slot = 2'(slot);
        wanted.flags = {result.hazard, result.illegal, result.saturated};
        wanted.unknown = result.unknown;
        expected.push_back(wanted);
      end
    end
    next_cycle();
    in_valid = 0;
  endtask

  task automatic drain();
    int start;
    start = edge_count;
    while (expected.size() > 0 && edge_count - start < 100) begin
      next_cycle();
    end
    wait_cycles(12);
    expect_equal("up_busy when the lane is idle", 32'(up_busy), 32'h0);
    lane_model.commit_all();
  endtask

  // One BIST operation or clear in one cycle
  task automatic bist_cycle(input bit valid, input bit write, input int address, input bit data, input bit checkerboard,
                            input bit clear);
    scramble_bist();
    clk_en = 1;
    bist_valid = valid;
    bist_clear = clear;
    if (valid) begin
      bist_write = write;
      bist_addr = ENTRY_BITS'(address);
      bist_data = data;
      bist_checker = checkerboard;
    end
    next_cycle();
    bist_valid = 0;
    bist_clear = 0;
  endtask

  task automatic bist_idle(input int count);
    repeat (count) bist_cycle(0, 0, 0, 0, 0, 0);
  endtask

  task automatic expect_fail(input string what, input logic [2:0] wanted);
    expect_equal($sformatf("bist_fail %s", what), 32'(bist_fail), 32'(wanted));
    checked_bist++;
  endtask

  // Write and read back one background over every word
  task automatic bist_march(input bit data, input bit checkerboard);
    for (int address = 0; address < 512; address++) begin
      bist_cycle(1, 1, address, data, checkerboard, 0);
    end
    for (int address = 0; address < 512; address++) begin
      bist_cycle(1, 0, address, data, checkerboard, 0);
    end
    bist_idle(BIST_FAIL_EDGES + 1);
  endtask

  // A read of the other background must set every flag exactly three edges
  // after capture; clear_offset puts bist_clear on that many edges after it
  task automatic bist_wrong_read(input int address, input bit data, input bit checkerboard, input int clear_offset,
                                 input logic [2:0] flags_before, input logic [2:0] flags_after);
    int capture;
    capture = edge_count + 1;
    for (int offset = 0; offset <= BIST_FAIL_EDGES + 1; offset++) begin
      bist_cycle(offset == 0, 0, address, !data, checkerboard, offset == clear_offset);
      if (offset < BIST_FAIL_EDGES) begin
        expect_fail($sformatf("%0d edges after a failing read", offset), offset >= clear_offset ? 3'b000 : flags_before);
      end else begin
        expect_fail($sformatf("%0d edges after a failing read", offset), flags_after);
      end
    end
  endtask

  // BIST collar
  task automatic test_bist();
    logic [15:0] ignored;
    logic [15:0] pedestal_value;
    logic [15:0] gain_value;
    logic [15:0] state_value;

    set_mode(1);
    bist_cycle(0, 0, 0, 0, 0, 1);
    expect_fail("after bist_clear", 3'b000);

    // Solid background
    bist_march(0, 0);
    expect_fail("after solid 0 read-back", 3'b000);
    bist_march(1, 0);
    expect_fail("after solid 1 read-back", 3'b000);
    progress("solid backgrounds read back without a fail");

    // Compare timing and the clear
    bist_wrong_read(17, 1, 0, 99, 3'b000, 3'b111);
    bist_cycle(1, 0, 18, 1, 0, 0);
    bist_idle(BIST_FAIL_EDGES + 1);
    expect_fail("sticky after a good read", 3'b111);
    bist_cycle(0, 0, 0, 0, 0, 1);
    expect_fail("on the edge after bist_clear", 3'b000);
    bist_wrong_read(300, 1, 0, BIST_FAIL_EDGES - 1, 3'b000, 3'b111);
    bist_cycle(0, 0, 0, 0, 0, 1);
    bist_wrong_read(301, 1, 0, BIST_FAIL_EDGES, 3'b000, 3'b000);
    bist_idle(2);
    expect_fail("after a clear that met the compare", 3'b000);
    progress("bist_fail rises three edges after capture and bist_clear wins over a compare");

    // Checkerboard background
    bist_march(0, 1);
    expect_fail("after checkerboard 0 read-back", 3'b000);
    for (int background = 0; background < 2; background++) begin
      bist_cycle(1, 0, 64 + background, background, 0, 0);
      bist_idle(BIST_FAIL_EDGES + 1);
      expect_fail($sformatf("after a solid %0d read of checkerboard words", background), 3'b111);
      bist_cycle(0, 0, 0, 0, 0, 1);
    end
    bist_wrong_read(65, 0, 1, 99, 3'b000, 3'b111);
    bist_cycle(0, 0, 0, 0, 0, 1);
    expect_fail("after bist_clear", 3'b000);
    progress("checkerboard background read back");

    // Table commands and clears are answered without effect
    write_table(0, 41, 0, 16'h1234);
    write_table(1, 41, 2, 16'h5678);
    write_table(2, 41, 0, 16'h9abc);
    write_table(3, 0, 0, 16'h4321);
    command(0, 0, 41, 0, 16'h0, LOCAL_ACK_EDGES, ignored);
    command(0, 2, 41, 0, 16'h0, LOCAL_ACK_EDGES, ignored);
    up_clear = 1;
    clk_en = 1;
    next_cycle();
    up_clear = 0;
    clk_en = 0;
    for (int cycle = 0; cycle < 20; cycle++) begin
      if (up_clear_busy !== 1'b0) begin
        fail("up_clear_busy rose for a clear while mbist_en is high");
        break;
      end
      next_cycle();
    end
    progress("commands and a clear while mbist_en is high acknowledged without access");

    // Operations while mbist_en is low change nothing and compare nothing
    set_mode(0);
    pedestal_value = 16'($urandom);
    gain_value = 16'($urandom);
    state_value = 16'($urandom);
    write_table(0, 40, 0, pedestal_value);
    write_table(1, 40, 1, gain_value);
    write_table(2, 40, 0, state_value);
    watch_bist_quiet = 1;
    for (int address = 32; address < 96; address++) begin
      bist_cycle(1, 1, address, 1, 0, 0);
    end
    for (int address = 32; address < 96; address++) begin
      bist_cycle(1, 0, address, address[0], 0, 0);
      bist_cycle(1, 0, address, !address[0], 1, 0);
    end
    bist_idle(BIST_FAIL_EDGES + 2);
    clk_en = 0;
    watch_bist_quiet = 0;
    expect_fail("after operations with mbist_en low", 3'b000);
    check_table(0, 40, 0);
    check_table(1, 40, 1);
    check_table(2, 40, 0);
    progress("operations with mbist_en low ignored");

    set_mode(1);
    for (int address = 32; address < 96; address++) begin
      if (address != 40) begin
        bist_cycle(1, 0, address, 0, 1, 0);
      end
    end
    bist_idle(BIST_FAIL_EDGES + 1);
    expect_fail("reading the checkerboard after operations with mbist_en low", 3'b000);
    clk_en = 0;
    progress("checkerboard intact after operations with mbist_en low and commands with mbist_en high");
  endtask

  // Tables and tap coefficients
  int entries[$];

  task automatic test_upload();
    int start;
    int first_length;
    int second_length;

    set_mode(0);
    for (int tap = 0; tap < NTAP; tap++) begin
      check_table(3, tap, 0);
    end
    progress("tap coefficients read 0 after reset");

    entries = '{0, 511, 31, 256};
    repeat (4) entries.push_back($urandom_range(0, 511));
    foreach (entries[i]) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        write_table(0, entries[i], quarter, 16'($urandom));
        write_table(1, entries[i], quarter, 16'($urandom));
        write_table(2, entries[i], quarter, 16'($urandom));
      end
    end
    for (int tap = 0; tap < NTAP; tap++) begin
      write_table(3, tap, 0, 16'($urandom));
    end
    foreach (entries[i]) begin
      for (int quarter = 3; quarter >= 0; quarter--) begin
        check_table(0, entries[i], quarter);
        check_table(1, entries[i], quarter);
      end
      check_table(2, entries[i], 0);
    end
    for (int tap = 0; tap < NTAP; tap++) begin
      check_table(3, tap, 0);
    end
    progress($sformatf("%0d table accesses checked", checked_accesses));

    // State clear
    run_clear(start);
    first_length = edge_count - start;
    if (first_length < CLEAR_WORDS) begin
      fail($sformatf("state clear took %0d cycles for %0d words", first_length, CLEAR_WORDS));
    end
    lane_model.clear_state();
    foreach (entries[i]) begin
      check_table(2, entries[i], 0);
    end
    progress($sformatf("state clear of %0d cycles left zeros", first_length));

    // A second clear command while the clear runs is ignored
    foreach (entries[i]) begin
      write_table(2, entries[i], 0, 16'($urandom));
    end
    up_clear = 1;
    clk_en = 1;
    start = edge_count + 1;
    next_cycle();
    up_clear = 0;
    wait_cycles(100);
    up_clear = 1;
    next_cycle();
    up_clear = 0;
    wait_clear_end(start);
    clk_en = 0;
    second_length = edge_count - start;
    expect_equal("length of a clear with a second command", second_length, first_length);
    lane_model.clear_state();
    foreach (entries[i]) begin
      check_table(2, entries[i], 0);
    end
    progress("clear command during a clear ignored");
  endtask

  // Wait until up_clear_busy falls for the clear taken on edge start
  task automatic wait_clear_end(input int start);
    while (!(clear_fall_edge > start) && edge_count - start < CLEAR_TIMEOUT) begin
      next_cycle();
    end
    if (!(clear_rise_edge >= start)) begin
      fail("up_clear_busy never rose");
    end else if (!(clear_fall_edge > start)) begin
      fail("up_clear_busy never fell");
    end else if (clear_rise_edge != start) begin
      fail($sformatf("up_clear_busy rose on edge %0d for a clear taken on edge %0d", clear_rise_edge, start));
    end
  endtask

  task automatic run_clear(output int start);
    up_clear = 1;
    clk_en = 1;
    start = edge_count + 1;
    next_cycle();
    up_clear = 0;
    wait_clear_end(start);
    clk_en = 0;
  endtask

  // Calibration tables

  function automatic logic [15:0] pedestal_value();
    return $urandom_range(0, 3) == 0 ? 16'($urandom) : 16'($urandom_range(0, 3000));
  endfunction

  function automatic logic [15:0] gain_value();
    return $urandom_range(0, 3) == 0 ? 16'($urandom) : 16'($urandom_range(16'h0800, 16'h2000));
  endfunction

  function automatic logic [15:0] coefficient_value(input int limit);
    return $urandom_range(0, 3) == 0 ? 16'($urandom) : 16'($urandom_range(0, 2 * limit) - limit);
  endfunction

  task automatic load_tables();
    int start;
    for (int strip = 0; strip < 32; strip++) begin
      for (int cell_tag = 0; cell_tag < 16; cell_tag++) begin
        for (int stage = 0; stage < 3; stage++) begin
          write_table(0, strip * 16 + cell_tag, stage, pedestal_value());
          write_table(1, strip * 16 + cell_tag, stage, gain_value());
        end
        write_table(1, strip * 16 + cell_tag, 3, coefficient_value(16'h2000));
      end
    end
    for (int tap = 0; tap < NTAP; tap++) begin
      write_table(3, tap, 0, coefficient_value(16'h1000));
    end
    run_clear(start);
    lane_model.clear_state();
    progress("tables loaded for every strip, state cleared");
  endtask

  // Burst on cells below cell_limit. Spread bursts visit the strips in turn,
  // the others stay on five neighbouring strips, so repeat hazards are common.
  task automatic burst(input int cycles, input bit spread, input int density, input int cell_limit);
    int order;
    int base;
    order = $urandom_range(0, 31);
    base = $urandom_range(0, 27);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if ($urandom_range(1, 100) <= density) begin
        int strip;
        logic [1:0] stage;
        if (spread && $urandom_range(0, 9) != 0) begin
          order = (order + 1) % 32;
          strip = order;
        end else if (spread) begin
          strip = $urandom_range(0, 31);
        end else begin
          strip = base + $urandom_range(0, 4);
        end
        stage = $urandom_range(0, 19) == 0 ? 2'd3 : 2'($urandom_range(0, 2));
        sample_cycle(1, strip, $urandom_range(0, cell_limit - 1), {stage, 14'($urandom)}, $urandom_range(0, 3), 0);
      end else begin
        sample_cycle(0, 0, 0, 16'h0, 0, 0);
      end
    end
  endtask

  // Samples against the reference model
  task automatic test_samples();
    int start;
    logic [15:0] value;

    set_mode(0);
    load_tables();

    // One burst per configuration
    for (int round = 0; round < 8; round++) begin
      set_config(round[0], NTAP'(round >> 1));
      burst(150, round < 4, round < 4 ? 100 : 70, 16);
      drain();
      progress($sformatf("retention %0d taps %b: %0d results checked", cfg_retention_en, cfg_tap_en, checked_results));
    end

    // A burst that starts in each cycle of a table access. Writes go to
    // cell 15, which these bursts leave alone.
    set_config(1, '1);
    for (int delay = 0; delay < 5; delay++) begin
      for (int kind = 0; kind < 3; kind++) begin
        int table_number;
        int entry;
        int quarter;
        logic [15:0] data;
        table_number = kind == 0 ? 0 : kind;
        entry = 16 * $urandom_range(0, 31) + (kind == 0 ? $urandom_range(0, 15) : 15);
        quarter = kind == 2 ? 0 : $urandom_range(0, kind == 0 ? 2 : 3);
        data = 16'($urandom);
        fork
          begin
            if (kind == 0) begin
              command(0, table_number, entry, quarter, 16'h0, 0, value);
              expect_equal("pedestal read during a burst", 32'(value), 32'(model_read(table_number, entry, quarter)));
            end else begin
              command(1, table_number, entry, quarter, data, 0, value);
            end
          end
          begin
            wait_cycles(delay);
            burst(40, 1, 100, 15);
          end
        join
        if (kind != 0) begin
          model_write(table_number, entry, quarter, data);
        end
        drain();
        if (kind != 0) begin
          check_table(table_number, entry, quarter);
        end
      end
    end
    progress("table accesses met bursts in each of their cycles");

    // Clear during a burst: the sample taken with it is processed, later ones dropped
    burst(20, 1, 100, 16);
    up_clear = 1;
    clk_en = 1;
    start = edge_count + 1;
    sample_cycle(1, 7, 3, {2'd1, 14'($urandom)}, 2, 0);
    up_clear = 0;
    lane_model.clear_state();
    for (int cycle = 0; cycle < 40; cycle++) begin
      sample_cycle($urandom_range(0, 3) != 0, $urandom_range(0, 31), $urandom_range(0, 15),
                   {2'($urandom_range(0, 2)), 14'($urandom)}, $urandom_range(0, 3), 1);
    end
    wait_clear_end(start);
    clk_en = 0;
    next_cycle();
    expect_equal("clear drops", seen_drops, expected_drops);
    progress($sformatf("clear during a burst dropped %0d samples", seen_drops));
    burst(200, 1, 100, 16);
    drain();
    progress("samples after the clear saw zero state and history");
  endtask

  // Run one test
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "samples";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 8.474;
    end
    void'($urandom(seed));
    lane_model = new();
    $display("test=%s seed=%0d clk %0.3f ns", test_name, seed, clk_period);

    rst_n = 0;
    clk_en = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    mbist_en = 0;
    in_valid = 0;
    cfg_retention_en = 0;
    cfg_tap_en = '0;
    up_valid = 0;
    up_clear = 0;
    bist_valid = 0;
    bist_clear = 0;
    scramble_samples();
    scramble_upload();
    scramble_bist();
    next_cycle();

    case (test_name)
      "bist":    test_bist();
      "upload":  test_upload();
      "samples": test_samples();
      default:   fail($sformatf("unknown test %s", test_name));
    endcase
    drain();

    if (expected.size() != 0) begin
      fail($sformatf("%0d results never came", expected.size()));
    end
    expect_equal("samples dropped by a clear", seen_drops, expected_drops);
    if (test_name == "samples" && checked_results == 0) begin
      fail("no result was checked");
    end
    if (test_name == "bist" && checked_bist == 0) begin
      fail("no BIST flag was checked");
    end
    if (checked_accesses == 0) begin
      fail("no table access was checked");
    end
    $display("%s: %0d results, %0d table accesses and %0d BIST flags checked, %0d errors", test_name, checked_results,
             checked_accesses, checked_bist, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
