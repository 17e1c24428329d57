// Kinglet-CAL top-level testbench

module kinglet_cal_tb;

  import kcal_pkg::NTAP;
  import kcal_pkg::BURST_GAP;
  import kcal_model_pkg::*;

  localparam int MAX_ERRORS = 10;
  localparam int REG_TIMEOUT = 6000;
  localparam int RESET_CYCLES = 4;
  localparam int REG_RESET_CYCLES = 2;
  localparam int BIST_OPERATIONS = 2 * 10 * 512;

  // Run control
  string test_name;
  int seed;
  real clk_period;
  real reg_period;
  real reg_phase;
  real watchdog_us;
  int errors;
  int checked_results;
  int checked_words;
  bit exact;

  // Clocks and resets
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;

  // Design ports
  logic [3:0]   smp_valid;
  logic [63:0]  smp_data;
  logic [27:0]  smp_strip;
  logic [15:0]  smp_cell;
  logic         pt_in_valid;
  logic [127:0] pt_in_data;
  logic         pt_out_valid;
  logic [127:0] pt_out_data;
  logic [63:0]  m_axis_tdata;
  logic [63:0]  m_axis_tuser;
  logic [7:0]   m_axis_tkeep;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         m_axis_ovf;
  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         test_mode;
  logic         scan_en;
  logic         mbist_en;
  logic [14:0]  scan_in;
  logic [14:0]  scan_out;
  logic         mbist_done;
  logic         mbist_fail;

  kinglet_cal dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .smp_strip     (smp_strip),
    .smp_cell      (smp_cell),
    .pt_in_valid   (pt_in_valid),
    .pt_in_data    (pt_in_data),
    .pt_out_valid  (pt_out_valid),
    .pt_out_data   (pt_out_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_ovf    (m_axis_ovf),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .mbist_en      (mbist_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  kcal_model model;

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

  function automatic void expect_equal(input string what, input logic [63:0] seen, input logic [63:0] wanted);
    if (seen !== wanted) begin
      fail($sformatf("%s is 0x%0h, expected 0x%0h", what, seen, wanted));
    end
  endfunction

  // Clocks
  initial begin
    clk = 0;
    wait (clk_period > 0);
    forever begin
      #(clk_period / 2);
      clk = ~clk;
    end
  end

  initial begin
    reg_clk = 0;
    wait (reg_period > 0);
    #(reg_phase);
    forever begin
      #(reg_period / 2);
      reg_clk = ~reg_clk;
    end
  end

  // Values the design captured on the latest clk edge
  int edge_count;
  bit cap_rst_n;
  bit [3:0] cap_valid;
  logic [63:0] cap_data;
  logic [27:0] cap_strip;
  logic [15:0] cap_cell;
  bit cap_pt_valid;
  logic [127:0] cap_pt_data;
  bit cap_tready;
  bit cap_mbist_en;
  int last_tready_low;

  always @(posedge clk) begin
    edge_count++;
    cap_rst_n = rst_n;
    cap_valid = smp_valid;
    cap_data = smp_data;
    cap_strip = smp_strip;
    cap_cell = smp_cell;
    cap_pt_valid = pt_in_valid;
    cap_pt_data = pt_in_data;
    cap_tready = m_axis_tready;
    cap_mbist_en = mbist_en;
    if (!m_axis_tready) begin
      last_tready_low = edge_count;
    end
  end

  // Checker state
  int next_result;
  int open_burst_seen;
  bit lane_dropping[LANES];
  int clear_skips;
  bit prev_tvalid;
  logic [63:0] prev_tdata;
  logic [63:0] prev_tuser;
  logic [7:0] prev_tkeep;
  bit prev_tlast;
  int presented_burst;
  int presented_count;
  int max_latency;
  int unknown_results;
  int ovf_unsure_until;
  bit ovf_unsure;
  int measured_burst;
  int first_handshake;
  int last_handshake;
  int partial_words;
  int watch_full_burst;

  function automatic void checker_reset();
    next_result = model.results.size();
    open_burst_seen = model.bursts.size();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_dropping[lane] = 0;
    end
    prev_tvalid = 0;
    presented_burst = -1;
  endfunction

  function automatic bit same_result(input result_t wanted, input logic [15:0] charge, input logic [15:0] user);
    logic [15:0] wanted_user;
    wanted_user = {2'b00, wanted.hazard, wanted.illegal, wanted.saturated, wanted.cell_tag, wanted.strip};
    return user == wanted_user && (wanted.unknown || charge == wanted.charge);
  endfunction

  // Find the next expected result that the observed one must be
  function automatic int match_result(input int quarter, input int present_edge);
    logic [15:0] charge;
    logic [15:0] user;
    charge = m_axis_tdata[16*quarter +: 16];
    user = m_axis_tuser[16*quarter +: 16];
    while (1) begin
      result_t wanted;
      if (next_result >= model.results.size()) begin
        fail($sformatf("unexpected result charge 0x%0h user 0x%0h in quarter %0d", charge, user, quarter));
        return -1;
      end
      wanted = model.results[next_result];
      if (wanted.overflow_dropped) begin
        next_result++;
        continue;
      end
      if (wanted.droppable && (lane_dropping[wanted.lane] || !same_result(wanted, charge, user))) begin
        lane_dropping[wanted.lane] = 1;
        clear_skips++;
        next_result++;
        continue;
      end
      next_result++;
      if (!same_result(wanted, charge, user)) begin
        fail($sformatf("result of edge %0d slot %0d lane %0d: charge 0x%0h user 0x%0h, expected charge 0x%0h user 0x%0h",
                       wanted.edge_in, wanted.slot, wanted.lane, charge, user, wanted.charge,
                       {2'b00, wanted.hazard, wanted.illegal, wanted.saturated, wanted.cell_tag, wanted.strip}));
      end
      if (wanted.unknown) begin
        unknown_results++;
        fail($sformatf("result of edge %0d lane %0d depends on a table word the bench never wrote", wanted.edge_in, wanted.lane));
      end
      checked_results++;

      // Latency of results that never met back-pressure
      if (last_tready_low < wanted.edge_in) begin
        int latency;
        latency = present_edge - wanted.edge_in;
        if (latency > max_latency) begin
          max_latency = latency;
        end
        if (latency > LATENCY_LIMIT) begin
          fail($sformatf("result of edge %0d presented after %0d cycles", wanted.edge_in, latency));
        end
      end
      return wanted.id;
    end
  endfunction

  // Skip what is left of a burst that the design has ended
  function automatic void close_burst(input int burst);
    while (next_result < model.results.size() && model.results[next_result].burst <= burst) begin
      result_t wanted;
      wanted = model.results[next_result];
      if (wanted.droppable) begin
        lane_dropping[wanted.lane] = 1;
        clear_skips++;
      end else if (!wanted.overflow_dropped) begin
        fail($sformatf("burst %0d ended before the result of edge %0d lane %0d", burst, wanted.edge_in, wanted.lane));
      end
      next_result++;
    end
    open_burst_seen = burst + 1;
  endfunction

  // Judge a word on its first presentation
  function automatic void check_word(input int present_edge);
    int count;
    int burst;

    checked_words++;
    case (m_axis_tkeep)
      8'h00: count = 0;
      8'h03: count = 1;
      8'h0f: count = 2;
      8'h3f: count = 3;
      8'hff: count = 4;
      default: begin
        fail($sformatf("tkeep 0x%0h is not a run of filled quarters", m_axis_tkeep));
        count = 0;
      end
    endcase
    if (count == 0 && !m_axis_tlast) begin
      fail("empty word without tlast");
    end
    for (int quarter = count; quarter < 4; quarter++) begin
      if (m_axis_tdata[16*quarter +: 16] !== 0 || m_axis_tuser[16*quarter +: 16] !== 0) begin
        fail($sformatf("unfilled quarter %0d is not 0", quarter));
      end
    end

    burst = -1;
    for (int quarter = 0; quarter < count; quarter++) begin
      int id;
      id = match_result(quarter, present_edge);
      if (id >= 0) begin
        int result_burst;
        result_burst = model.results[id].burst;
        if (burst >= 0 && result_burst != burst) begin
          fail($sformatf("one word holds results of bursts %0d and %0d", burst, result_burst));
        end
        burst = result_burst;
      end
    end

    // Every burst ends with one word that has tlast
    if (burst >= 0) begin
      while (burst > open_burst_seen) begin
        if (!model.bursts[open_burst_seen].last_dropped) begin
          fail($sformatf("burst %0d ended without tlast", open_burst_seen));
        end
        close_burst(open_burst_seen);
      end
      if (burst < open_burst_seen) begin
        fail($sformatf("result of burst %0d after its tlast", burst));
      end
    end
    if (m_axis_tlast) begin
      int ending;
      ending = burst >= 0 ? burst : open_burst_seen;
      if (ending >= model.bursts.size() || !model.bursts[ending].ended) begin
        fail($sformatf("tlast before burst %0d ended", ending));
      end else begin
        close_burst(ending);
      end
    end
    presented_burst = burst >= 0 ? burst : open_burst_seen - 1;
    presented_count = count;

    // A single lane fills four-result words
    if (burst >= 0 && burst == watch_full_burst && count != 4 && !m_axis_tlast) begin
      partial_words++;
      fail($sformatf("word of %0d results in a one-lane burst", count));
    end
  endfunction

  // Compare the outputs after each clk edge with the model
  always @(negedge clk) begin
    if (edge_count > 0 && model != null) begin
      bit handshake;

      model.mbist_en = cap_mbist_en;
      model.step(edge_count, cap_rst_n, cap_valid, cap_data, cap_strip, cap_cell, cap_pt_valid, cap_pt_data, cap_tready);
      if (model.input_fault) begin
        fail("the bench drove a sample on the third edge after reset");
        model.input_fault = 0;
      end

      if (!cap_rst_n) begin
        checker_reset();
        if (edge_count > 2 && (m_axis_tvalid !== 0 || m_axis_ovf !== 0 || pt_out_valid !== 0)) begin
          fail("tvalid, ovf or pt_out_valid is not low in reset");
        end
      end else begin
        // Pass-through beats
        if (pt_out_valid !== model.pt_out_valid) begin
          fail($sformatf("pt_out_valid is %b, expected %b", pt_out_valid, model.pt_out_valid));
        end else if (pt_out_valid && pt_out_data !== model.pt_out_data) begin
          fail("pt_out_data differs from the beat two cycles earlier");
        end

        // Stream, cycle by cycle
        if (exact) begin
          if (m_axis_tvalid !== (model.stream.size() > 0)) begin
            fail($sformatf("tvalid is %b, model holds %0d words", m_axis_tvalid, model.stream.size()));
          end else if (m_axis_tvalid) begin
            word_t word;
            word = model.stream[0];
            if (m_axis_tdata !== word.data || m_axis_tuser !== word.user || m_axis_tkeep !== word.keep || m_axis_tlast !== word.last) begin
              fail($sformatf("word data 0x%0h user 0x%0h keep 0x%0h last %b, expected data 0x%0h user 0x%0h keep 0x%0h last %b",
                             m_axis_tdata, m_axis_tuser, m_axis_tkeep, m_axis_tlast, word.data, word.user, word.keep, word.last));
            end
          end
        end

        // Overflow flag
        if (!ovf_unsure && edge_count > ovf_unsure_until) begin
          if (model.first_drop_edge < 0 && m_axis_ovf !== 0) begin
            fail("m_axis_ovf is set with no word dropped");
          end
          if (model.first_drop_edge >= 0 && edge_count >= model.first_drop_edge + 2 && m_axis_ovf !== 1) begin
            fail("m_axis_ovf is not set after a dropped word");
          end
        end

        // Stream handshakes and held words
        handshake = prev_tvalid && cap_tready;
        if (handshake && presented_burst == measured_burst && measured_burst >= 0) begin
          if (first_handshake < 0) begin
            first_handshake = edge_count;
          end
          last_handshake = edge_count;
        end
        if (prev_tvalid && !handshake) begin
          if (m_axis_tvalid !== 1 || m_axis_tdata !== prev_tdata || m_axis_tuser !== prev_tuser ||
              m_axis_tkeep !== prev_tkeep || m_axis_tlast !== prev_tlast) begin
            fail("a presented word changed before it was transferred");
          end
        end else if (m_axis_tvalid === 1) begin
          check_word(edge_count);
        end
        prev_tvalid = m_axis_tvalid === 1;
        prev_tdata = m_axis_tdata;
        prev_tuser = m_axis_tuser;
        prev_tkeep = m_axis_tkeep;
        prev_tlast = m_axis_tlast;
      end
    end
  end

  // Macro pin activity, counted by the bench SRAM models
  localparam int MACROS = 3 * LANES;

  int unsigned clock_mark[MACROS];
  int unsigned select_mark[MACROS];
  int unsigned clock_seen[MACROS];
  bit [3:0] reset_edges;

  function automatic string macro_name(input int macro);
    string kinds[3] = '{"pedestal", "gain", "state"};
    return $sformatf("lane %0d %s macro", macro / 3, kinds[macro % 3]);
  endfunction

  // Note the counts at the start of a window
  function automatic void mark_activity();
    for (int macro = 0; macro < MACROS; macro++) begin
      clock_mark[macro] = kcal_fault_pkg::clock_edges[macro];
      select_mark[macro] = kcal_fault_pkg::selects[macro];
    end
  endfunction

  // Judge the window since the mark: stopped clocks, and selects up to a limit
  function automatic void check_activity(input string window, input bit [MACROS-1:0] clock_stopped,
                                         input int unsigned select_limit[MACROS]);
    for (int macro = 0; macro < MACROS; macro++) begin
      int unsigned clocks;
      int unsigned selects;
      clocks = kcal_fault_pkg::clock_edges[macro] - clock_mark[macro];
      selects = kcal_fault_pkg::selects[macro] - select_mark[macro];
      if (clock_stopped[macro] && clocks != 0) begin
        fail($sformatf("%s clock ran for %0d edges in %s", macro_name(macro), clocks, window));
      end
      if (selects > select_limit[macro]) begin
        fail($sformatf("%s selected on %0d edges in %s, at most %0d expected", macro_name(macro), selects, window,
                       select_limit[macro]));
      end
    end
  endfunction

  // Check the macro clocks while a lane reset is asserted. Every gate in
  // front of reset registers is open then, and the lane reset is asserted
  // until the third edge after rst_n rises (two synchronizer stages and the
  // lane retiming stage), so every macro clock has an edge on each of them.
  always @(negedge clk) begin
    reset_edges = {reset_edges[2:0], !cap_rst_n};
    if (edge_count > 2 && kcal_fault_pkg::models == MACROS && reset_edges != 0) begin
      string when;
      if (reset_edges[0]) begin
        when = "while rst_n is low";
      end else begin
        when = $sformatf("on edge %0d after rst_n rose", reset_edges[1] ? 1 : (reset_edges[2] ? 2 : 3));
      end
      for (int macro = 0; macro < MACROS; macro++) begin
        if (kcal_fault_pkg::clock_edges[macro] == clock_seen[macro]) begin
          fail($sformatf("%s clock has no edge %s, while its lane reset is asserted", macro_name(macro), when));
        end
      end
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      clock_seen[macro] = kcal_fault_pkg::clock_edges[macro];
    end
  end

  // Register port
  int reg_reset_epoch;
  int reg_edges;
  bit reg_port_busy;
  int last_ack_edge;
  realtime last_ack_time;
  realtime ack_rise_time;
  bit rst_n_at_reg_edge;
  bit prev_reg_ack;

  always @(negedge reg_rst_n) begin
    reg_reset_epoch++;
  end

  // Time at which the acknowledge reached the pin
  always @(posedge reg_ack) begin
    ack_rise_time = $realtime;
  end

  always @(posedge reg_clk) begin
    reg_edges++;
    rst_n_at_reg_edge = rst_n;
  end

  // Register-port outputs are 0 in reset
  initial begin
    forever begin
      @(negedge reg_clk);
      #0.01;
      if (reg_edges > 2 && !reg_rst_n && (reg_ack !== 0 || reg_rdata !== 0)) begin
        fail("reg_ack or reg_rdata is not 0 in reg_rst_n");
      end
      if (reg_edges > 2 && reg_rst_n && reg_ack === 1 && !reg_port_busy) begin
        fail("reg_ack without a request");
      end
      if (reg_edges > 2 && reg_ack === 1 && !prev_reg_ack && !rst_n_at_reg_edge) begin
        fail("reg_ack rose while the core was in reset");
      end
      prev_reg_ack = reg_ack === 1;
    end
  end

  function automatic void scramble_register_inputs();
    reg_we = 1'($urandom);
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
  endfunction

  // Register transfers run in one process, because Verilator inlines a task
  // into every caller and the runs would grow too large to compile.
  bit request_write;
  logic [15:0] request_address;
  logic [31:0] request_wdata;
  int request_hold;
  bit request_immediate;
  logic [31:0] answer_rdata;
  bit answer_acknowledged;
  event request_posted;
  event answer_ready;

  // One four-phase transfer. It returns with acknowledged low if reg_rst_n abandoned it.
  task automatic reg_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit acknowledged, input int hold = 0,
                              input bit immediate = 0);
    while (reg_port_busy) begin
      @(negedge reg_clk);
    end
    reg_port_busy = 1;
    request_write = write;
    request_address = address;
    request_wdata = wdata;
    request_hold = hold;
    request_immediate = immediate;
    -> request_posted;
    @(answer_ready);
    rdata = answer_rdata;
    acknowledged = answer_acknowledged;
  endtask

  initial begin
    forever begin
      int epoch;
      int waited;

      @(request_posted);
      answer_acknowledged = 0;
      answer_rdata = '0;
      if (!request_immediate) begin
        @(negedge reg_clk);
      end
      epoch = reg_reset_epoch;
      reg_req = 1;
      reg_we = request_write;
      reg_addr = request_address;
      reg_wdata = request_wdata;

      // Wait for the acknowledge
      waited = 0;
      while (1) begin
        @(negedge reg_clk);
        #0.01;
        if (reg_reset_epoch != epoch) begin
          break;
        end
        if (reg_ack === 1) begin
          answer_rdata = reg_rdata;
          answer_acknowledged = 1;
          last_ack_edge = edge_count;
          last_ack_time = ack_rise_time;
          break;
        end
        waited++;
        if (waited > REG_TIMEOUT) begin
          fail($sformatf("no acknowledge for %s of 0x%04h", request_write ? "write" : "read", request_address));
          break;
        end
      end

      // Hold the request, then release it and wait for the acknowledge to fall
      if (answer_acknowledged) begin
        for (int cycle = 0; cycle < request_hold; cycle++) begin
          @(negedge reg_clk);
          #0.01;
          if (reg_reset_epoch != epoch) begin
            break;
          end
          if (reg_ack !== 1 || reg_rdata !== answer_rdata) begin
            fail("reg_ack or reg_rdata changed while the request was held");
          end
        end
      end
      reg_req = 0;
      scramble_register_inputs();
      waited = 0;
      while (answer_acknowledged) begin
        @(negedge reg_clk);
        #0.01;
        if (reg_ack !== 1 || reg_reset_epoch != epoch) begin
          break;
        end
        if (reg_rdata !== answer_rdata) begin
          fail("reg_rdata changed while reg_ack was high");
        end
        waited++;
        if (waited > REG_TIMEOUT) begin
          fail("reg_ack does not fall");
          break;
        end
      end
      reg_port_busy = 0;
      -> answer_ready;
    end
  end

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    bit acknowledged;
    reg_transfer(1, address, value, rdata, acknowledged);
    if (!acknowledged) begin
      fail($sformatf("write of 0x%04h was not acknowledged", address));
    end
    model.apply_write(address, value);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    bit acknowledged;
    reg_transfer(0, address, '0, value, acknowledged);
    if (!acknowledged) begin
      fail($sformatf("read of 0x%04h was not acknowledged", address));
    end
  endtask

  // Read a register or table word and compare it with the model
  task automatic reg_check(input logic [15:0] address, input logic [31:0] mask = '1);
    logic [31:0] value;
    logic [31:0] wanted;
    reg_read(address, value);
    if (model.expect_read(address, wanted)) begin
      if ((value & mask) !== (wanted & mask)) begin
        fail($sformatf("read of 0x%04h gave 0x%08h, expected 0x%08h", address, value, wanted));
      end
    end else begin
      fail($sformatf("read of 0x%04h checks a word the bench never wrote", address));
    end
  endtask

  task automatic check_status(input bit [3:0] clear_busy, input bit bist_done, input bit bist_fail);
    logic [31:0] value;
    reg_read(ADDR_STATUS, value);
    expect_equal("STATUS", value, model.status_value(clear_busy, bist_done, bist_fail));
  endtask

  task automatic check_counters();
    reg_check(ADDR_COLLISION);
    reg_check(ADDR_HAZARD);
    reg_check(ADDR_OVERFLOW);
    reg_check(ADDR_ILLEGAL);
    reg_check(ADDR_CLEAR_DROP);
  endtask

  // Clear STATUS and counters so that the next part starts from zero
  task automatic clear_events();
    reg_write(ADDR_STATUS, 32'h1f);
    reg_write(ADDR_COLLISION, 0);
    reg_write(ADDR_HAZARD, 0);
    reg_write(ADDR_OVERFLOW, 0);
    reg_write(ADDR_ILLEGAL, 0);
    reg_write(ADDR_CLEAR_DROP, 0);
  endtask

  task automatic configure(input bit retention, input bit [NTAP-1:0] taps, input bit [3:0] lanes);
    logic [31:0] value;
    value = '0;
    value[0] = retention;
    value[NTAP:1] = taps;
    value[7:4] = lanes;
    reg_write(ADDR_CONFIG, value);
  endtask

  // Sample input
  typedef struct {
    logic [3:0]   valid;
    logic [63:0]  data;
    logic [27:0]  strip;
    logic [15:0]  cell_tag;
    bit           pt_valid;
    logic [127:0] pt_data;
  } cycle_t;

  int plan_cycle;
  int strip_last[LANES][32];
  int release_mark;
  int core_release_edge;

  function automatic cycle_t empty_cycle();
    cycle_t cycle;
    cycle = '{default: 0};
    return cycle;
  endfunction

  function automatic logic [127:0] random_wide();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic void put_sample(inout cycle_t cycle, input int slot, input int lane, input int strip, input int cell_tag,
                                     input int stage, input int code);
    cycle.valid[slot] = 1;
    cycle.data[16*slot +: 16] = {2'(stage), 14'(code)};
    cycle.strip[7*slot +: 7] = {2'(lane), 5'(strip)};
    cycle.cell_tag[4*slot +: 4] = 4'(cell_tag);
  endfunction

  // A strip of the set that the lane left at least four plan cycles ago
  function automatic int pick_strip(input int lane, input int strips[$]);
    int candidates[$];
    int strip;
    foreach (strips[i]) begin
      if (plan_cycle - strip_last[lane][strips[i]] >= HAZARD_DISTANCE) begin
        candidates.push_back(strips[i]);
      end
    end
    if (candidates.size() == 0) begin
      fail("strip set too small to avoid a repeat hazard");
      return strips[0];
    end
    strip = candidates[$urandom_range(0, candidates.size() - 1)];
    strip_last[lane][strip] = plan_cycle;
    return strip;
  endfunction

  function automatic void note_strip(input int lane, input int strip);
    strip_last[lane][strip] = plan_cycle;
  endfunction

  function automatic void shuffle_slots(output int slots[4]);
    for (int i = 0; i < 4; i++) begin
      slots[i] = i;
    end
    for (int i = 3; i > 0; i--) begin
      int j;
      int keep;
      j = $urandom_range(0, i);
      keep = slots[i];
      slots[i] = slots[j];
      slots[j] = keep;
    end
  endfunction

  task automatic drive(input cycle_t cycle);
    // Keep the third edge after a core reset free
    if (rst_n && edge_count == release_mark + 2) begin
      cycle = empty_cycle();
    end
    smp_valid = cycle.valid;
    smp_data = cycle.data;
    smp_strip = cycle.strip;
    smp_cell = cycle.cell_tag;
    pt_in_valid = cycle.pt_valid;
    if (cycle.pt_valid) begin
      pt_in_data = cycle.pt_data;
    end
  endtask

  // Drive a plan, one cycle per clk edge, then hold the input idle
  task automatic play(input cycle_t plan[$]);
    foreach (plan[i]) begin
      @(negedge clk);
      drive(plan[i]);
    end
    @(negedge clk);
    drive(empty_cycle());
  endtask

  task automatic idle(input int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  // Let every result leave and every burst end
  task automatic drain();
    idle(BURST_GAP + LATENCY_LIMIT + 8);
  endtask

  // Table contents
  typedef enum int {
    PROFILE_REALISTIC,
    PROFILE_WIDE,
    PROFILE_EXTREME
  } profile_t;

  function automatic logic [15:0] pick_pedestal(input profile_t profile);
    case (profile)
      PROFILE_REALISTIC: return 16'($urandom_range(0, 3000));
      PROFILE_WIDE:      return 16'($urandom_range(0, 16383));
      default:           return 16'($urandom);
    endcase
  endfunction

  function automatic logic [15:0] pick_gain(input profile_t profile);
    case (profile)
      PROFILE_REALISTIC: return 16'($urandom_range(16'h0800, 16'h2000));
      default:           return 16'($urandom);
    endcase
  endfunction

  function automatic logic [15:0] pick_coefficient(input profile_t profile);
    case (profile)
      PROFILE_REALISTIC: return 16'($urandom_range(0, 12000) - 6000);
      default:           return 16'($urandom);
    endcase
  endfunction

  task automatic load_entry(input int lane, input int strip, input int cell_tag, input bit [2:0] stages, input profile_t profile);
    int entry;
    entry = strip * 16 + cell_tag;
    for (int stage = 0; stage < STAGES; stage++) begin
      if (stages[stage]) begin
        reg_write(table_address(lane, TABLE_PEDESTAL, entry, stage), 32'(pick_pedestal(profile)));
        reg_write(table_address(lane, TABLE_GAIN, entry, stage), 32'(pick_gain(profile)));
      end
    end
    reg_write(table_address(lane, TABLE_GAIN, entry, 3), 32'(pick_coefficient(profile)));
  endtask

  task automatic load_taps(input int lane, input profile_t profile);
    for (int t = 0; t < NTAP; t++) begin
      reg_write(table_address(lane, TABLE_LANE, t, 0), 32'(pick_coefficient(profile)));
    end
  endtask

  // Start a state clear in the idle lanes and wait for its end
  task automatic clear_idle_lanes(input bit [3:0] lanes);
    logic [31:0] value;
    int polls;
    reg_write(ADDR_CLEAR, 32'(lanes));
    idle(520);
    polls = 0;
    do begin
      reg_read(ADDR_CLEAR, value);
      polls++;
    end while ((value[3:0] & lanes) != 0 && polls < 20);
    if ((value[3:0] & lanes) != 0) begin
      fail("state clear does not end");
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) begin
        model.clear_done(lane);
      end
    end
  endtask

  // Strip and cell sets that a test uses in each lane
  int lane_strips[LANES][$];
  int lane_cells[LANES][$];

  function automatic void choose_sets(input int lane, input int strips, input int cells);
    int pool[$];
    lane_strips[lane].delete();
    lane_cells[lane].delete();
    for (int i = 0; i < 32; i++) begin
      pool.push_back(i);
    end
    pool.shuffle();
    for (int i = 0; i < strips; i++) begin
      lane_strips[lane].push_back(pool[i]);
    end
    pool.delete();
    for (int i = 0; i < 16; i++) begin
      pool.push_back(i);
    end
    pool.shuffle();
    for (int i = 0; i < cells; i++) begin
      lane_cells[lane].push_back(pool[i]);
    end
  endfunction

  task automatic load_sets(input int lane, input bit [2:0] stages, input int wide_percent);
    foreach (lane_strips[lane][i]) begin
      foreach (lane_cells[lane][j]) begin
        profile_t profile;
        profile = $urandom_range(0, 99) < wide_percent ? PROFILE_WIDE : PROFILE_REALISTIC;
        load_entry(lane, lane_strips[lane][i], lane_cells[lane][j], stages, profile);
      end
    end
  endtask

  // A random legal sample for a lane from its sets
  function automatic void random_sample(inout cycle_t cycle, input int slot, input int lane, input bit [2:0] stages);
    int stage;
    do begin
      stage = $urandom_range(0, 2);
    end while (!stages[stage]);
    put_sample(cycle, slot, lane, pick_strip(lane, lane_strips[lane]),
               lane_cells[lane][$urandom_range(0, lane_cells[lane].size() - 1)], stage, $urandom_range(0, 16383));
  endfunction

  // Plan of a burst with one sample per cycle in each lane of a mask
  function automatic void plan_burst(ref cycle_t plan[$], input int cycles, input bit [3:0] lanes, input bit [2:0] stages,
                                     input bit pass_through);
    for (int i = 0; i < cycles; i++) begin
      cycle_t cycle;
      int slots[4];
      cycle = empty_cycle();
      shuffle_slots(slots);
      for (int lane = 0; lane < LANES; lane++) begin
        if (lanes[lane]) begin
          random_sample(cycle, slots[lane], lane, stages);
        end
      end
      if (pass_through) begin
        cycle.pt_valid = 1;
        cycle.pt_data = random_wide();
      end
      plan.push_back(cycle);
      plan_cycle++;
    end
  endfunction

  task automatic gap_plan(ref cycle_t plan[$], input int cycles);
    repeat (cycles) begin
      plan.push_back(empty_cycle());
      plan_cycle++;
    end
  endtask

  // Core reset of a given length in clk cycles, from just after a falling edge
  task automatic core_reset(input int cycles);
    @(negedge clk);
    #0.5;
    rst_n = 0;
    repeat (cycles) begin
      @(negedge clk);
    end
    #0.5;
    rst_n = 1;
    release_mark = edge_count;
    core_release_edge = edge_count;
  endtask

  task automatic register_reset(input int cycles);
    @(negedge reg_clk);
    #0.5;
    reg_rst_n = 0;
    repeat (cycles) begin
      @(negedge reg_clk);
    end
    #0.5;
    reg_rst_n = 1;
  endtask

  // Wait out the reset release so that samples from the fourth edge on count
  task automatic after_core_reset();
    idle(4);
  endtask

  // Known arithmetic cases of the specification
  task automatic check_model_arithmetic();
    int taps[NTAP];
    int history[NTAP];
    logic [15:0] charge;
    bit saturated;
    bit [NTAP-1:0] tap_en;

    for (int t = 0; t < NTAP; t++) begin
      taps[t] = 0;
      history[t] = 0;
    end
    tap_en = '0;
    if (NTAP >= 2) begin
      taps[0] = 4096;
      taps[1] = 2048;
      history[0] = 2000;
      history[1] = 1000;
      tap_en = '1;
    end
    charge_of(1000, 0, 4096, 0, 0, 0, taps, history, tap_en, charge, saturated);
    expect_equal("model ghost case", charge, NTAP >= 2 ? 16'd688 : 16'd1000);
    tap_en = '0;
    charge_of(2048, 0, 1, 0, 0, 0, taps, history, tap_en, charge, saturated);
    expect_equal("model half up", charge, 16'd1);
    charge_of(2048, 4096, 1, 0, 0, 0, taps, history, tap_en, charge, saturated);
    expect_equal("model negative half", charge, 16'd0);
    charge_of(16383, 0, 16'hffff, 0, 0, 0, taps, history, tap_en, charge, saturated);
    expect_equal("model saturation", {saturated, charge}, {1'b1, 16'h7fff});
    charge_of(0, 16'hffff, 16'hffff, 0, 0, 0, taps, history, tap_en, charge, saturated);
    expect_equal("model negative saturation", {saturated, charge}, {1'b1, 16'h8000});
    charge_of(3000, 1000, 8192, -16384, 1000, 1, taps, history, tap_en, charge, saturated);
    expect_equal("model retention", charge, 16'd4500);
  endtask

  event run_start;
  event run_done;

  `include "tb/kcal_tb_tests.svh"

  // Watchdog
  initial begin
    wait (watchdog_us > 0);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog after %0.0f us", watchdog_us));
    $display("BENCH FAIL test=%s: watchdog", test_name);
    $error("watchdog");
    $finish;
  end

  // Progress of long runs
  task automatic progress(input string what);
    $display("[%0.1f us] %s: %s (%0d results, %0d words checked)", $realtime / 1000.0, test_name, what, checked_results, checked_words);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 8.474;
    end
    void'($urandom(seed));
    reg_phase = real'($urandom_range(0, 4900)) / 100.0;
    void'($value$plusargs("reg_phase_ns=%f", reg_phase));
    if (!$value$plusargs("reg_period_ns=%f", reg_period)) begin
      reg_period = 50.0;
    end
    watchdog_us = 3000.0;
    model = new();
    exact = 1;
    measured_burst = -1;
    first_handshake = -1;
    watch_full_burst = -1;
    ovf_unsure_until = -1;
    last_tready_low = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int strip = 0; strip < 32; strip++) begin
        strip_last[lane][strip] = -100;
      end
    end

    // Power-up: both resets asserted, mode pins functional
    rst_n = 1;
    reg_rst_n = 1;
    smp_valid = '0;
    smp_data = '0;
    smp_strip = '0;
    smp_cell = '0;
    pt_in_valid = 0;
    pt_in_data = '0;
    m_axis_tready = 1;
    reg_req = 0;
    scramble_register_inputs();
    test_mode = 0;
    scan_en = 0;
    mbist_en = 0;
    scan_in = '0;
    #1;
    rst_n = 0;
    reg_rst_n = 0;
    $display("test=%s seed=%0d clk %0.3f ns reg_clk %0.1f ns from %0.2f ns", test_name, seed, clk_period, reg_period, reg_phase);
    check_model_arithmetic();
    idle(6);
    #0.5;
    rst_n = 1;
    release_mark = edge_count;
    @(negedge reg_clk);
    #0.5;
    reg_rst_n = 1;
    after_core_reset();
    checker_reset();
    if (kcal_fault_pkg::models != MACROS) begin
      fail($sformatf("macro activity cannot be checked: %0d of %0d macros have the bench model", kcal_fault_pkg::models,
                     MACROS));
    end

    -> run_start;
    @(run_done);

    // Every result and every burst end must have left
    drain();
    while (next_result < model.results.size()) begin
      result_t wanted;
      wanted = model.results[next_result];
      if (wanted.droppable) begin
        clear_skips++;
      end else if (!wanted.overflow_dropped) begin
        fail($sformatf("result of edge %0d lane %0d never left", wanted.edge_in, wanted.lane));
      end
      next_result++;
    end
    for (int burst = open_burst_seen; burst < model.bursts.size(); burst++) begin
      if (!model.bursts[burst].last_dropped) begin
        fail($sformatf("burst %0d never got tlast", burst));
      end
    end
    if (checked_results == 0 && test_name != "idle" && test_name != "bist") begin
      fail("no result was checked");
    end
    $display("FIGURE latency_cycles %0d", max_latency);
    $display("%s: %0d results and %0d words checked, %0d bursts, %0d errors", test_name, checked_results, checked_words,
             model.bursts.size(), errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test=%s: %0d errors", test_name, errors);
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
