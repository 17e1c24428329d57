// Register-port reset skew bench

`timescale 1ns/1ps

module kcal_regport_skew_tb;

  import kcal_pkg::NTAP;

  // Clocks and lengths
  localparam real CLK_PERIOD = 8.474;
  localparam real REG_PERIOD = 50.0;
  localparam int RESET_CYCLES = 4;
  localparam int ACK_TIMEOUT = 40;
  localparam int QUIET_CYCLES = 12;

  // rst_n falls from 5.05 ns before to 0.95 ns after each reg_clk edge from
  // the answering edge to the one on which reg_ack rises. The shadow port's
  // core reset falls 0.1 ns after the racing edge.
  localparam real SWEEP_FIRST = -5.05;
  localparam real SWEEP_STEP = 0.1;
  localparam int SWEEP_POINTS = 61;
  localparam real SHADOW_DELAY = 0.1;

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONFIG = 16'h0001;
  localparam logic [31:0] ID_VALUE = 32'h4b434c02;
  localparam logic [31:0] CONFIG_RESET = 32'h000000f0;
  localparam logic [31:0] CONFIG_READABLE = 32'h000000f1 | (32'((1 << NTAP) - 1) << 1);

  // CONFIG before the access, and the values that A and B write. Bits
  // outside the fields are set, so that their masks are checked too.
  localparam logic [31:0] CONFIG_START = 32'h000000a5;
  localparam logic [31:0] CONFIG_A = 32'hdead006b;
  localparam logic [31:0] CONFIG_B = 32'h5a5a003e;

  // Request slots of one case
  localparam int SETUP = 0;
  localparam int EARLIER = 1;
  localparam int ACCESS_A = 2;
  localparam int ACCESS_B = 3;
  localparam int READBACK = 4;
  localparam int ID_CHECK = 5;
  localparam int SLOTS = 6;

  // Failure kinds, counted once per case
  localparam int SECOND_ACK = 0;
  localparam int LOST_REQUEST = 1;
  localparam int STRAY_RUN = 2;
  localparam int READ_DATA = 3;
  localparam int MISSING_ACK = 4;
  localparam int END_CONFIG = 5;
  localparam int NOT_IDLE = 6;
  localparam int BENCH = 7;
  localparam int KINDS = 8;
  localparam int MAX_PRINTED = 4;

  // Registers of the port that can take a level the core reset clears.
  // ack_seen is one only where it retimes the synchronizer's output.
  localparam int MIXED = 4;
  localparam int MIX_ACK_SEEN = 0;
  localparam int MIX_FORWARD = 1;
  localparam int MIX_ACK = 2;
  localparam int MIX_RDATA = 3;

  string kind_names [KINDS];
  string mixed_names [MIXED];
  string access_names [3];
  string next_names [3];

  // Clocks, stopped and started again for every case
  logic clk;
  logic reg_clk;
  bit clocks_running;
  real reg_phase;
  event clocks_start;

  initial begin
    clk = 0;
    forever begin
      @(clocks_start);
      while (clocks_running) begin
        #(CLK_PERIOD / 2);
        clk = clocks_running && !clk;
      end
    end
  end

  initial begin
    reg_clk = 0;
    forever begin
      @(clocks_start);
      #(reg_phase);
      while (clocks_running) begin
        #(REG_PERIOD / 2);
        reg_clk = clocks_running && !reg_clk;
      end
    end
  end

  // Pins and nets
  logic rst_n;
  logic reg_rst_n;
  logic shadow_rst_n;
  logic test_mode;
  logic mbist_en;
  logic core_rst_n;
  logic reg_side_rst_n;
  logic shadow_core_rst_n;

  logic        reg_req;
  logic        reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        forward_request;
  logic        held_we;
  logic [15:0] held_addr;
  logic [15:0] held_wdata;
  logic        core_ack;
  logic        core_idle;
  logic [31:0] core_rdata;

  logic        shadow_ack;
  logic [31:0] shadow_rdata;
  logic        shadow_forward_request;
  logic        shadow_held_we;
  logic [15:0] shadow_held_addr;
  logic [15:0] shadow_held_wdata;

  logic            table_start;
  logic            table_we;
  logic [14:0]     table_addr;
  logic [15:0]     table_wdata;
  logic            retention_en;
  logic [NTAP-1:0] tap_en;
  logic [3:0]      lane_en;
  logic            config_write;
  logic [3:0]      clear_start;
  logic            ovf_clear;

  // Resets, as the top connects them, and the shadow's core reset
  kcal_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  kcal_reset_sync u_reg_reset (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (reg_side_rst_n)
  );

  kcal_reset_sync u_shadow_reset (
    .clk        (clk),
    .rst_n      (shadow_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (shadow_core_rst_n)
  );

  // Register port under test
  kcal_top_regport u_regport (
    .reg_clk         (reg_clk),
    .rst_n           (reg_side_rst_n),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .forward_request (forward_request),
    .held_we         (held_we),
    .held_addr       (held_addr),
    .held_wdata      (held_wdata),
    .core_ack        (core_ack),
    .core_idle       (core_idle),
    .core_rdata      (core_rdata)
  );

  // Shadow port: same inputs, core reset just after the racing edge
  kcal_top_regport u_shadow_regport (
    .reg_clk         (reg_clk),
    .rst_n           (reg_side_rst_n),
    .core_rst_n      (shadow_core_rst_n),
    .test_mode       (test_mode),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (shadow_ack),
    .reg_rdata       (shadow_rdata),
    .forward_request (shadow_forward_request),
    .held_we         (shadow_held_we),
    .held_addr       (shadow_held_addr),
    .held_wdata      (shadow_held_wdata),
    .core_ack        (core_ack),
    .core_idle       (core_idle),
    .core_rdata      (core_rdata)
  );

  // Core side, with the unrelated inputs quiet
  kcal_top_control u_control (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .mbist_en         (mbist_en),
    .forward_request  (forward_request),
    .held_we          (held_we),
    .held_addr        (held_addr),
    .held_wdata       (held_wdata),
    .core_ack         (core_ack),
    .core_idle        (core_idle),
    .core_rdata       (core_rdata),
    .table_start      (table_start),
    .table_we         (table_we),
    .table_addr       (table_addr),
    .table_wdata      (table_wdata),
    .table_done       (1'b0),
    .table_rdata      (16'h0000),
    .retention_en     (retention_en),
    .tap_en           (tap_en),
    .lane_en          (lane_en),
    .config_write     (config_write),
    .clear_start      (clear_start),
    .clear_busy       (4'h0),
    .collision_events (3'd0),
    .hazard_events    (3'd0),
    .illegal_events   (3'd0),
    .overflow_events  (3'd0),
    .lane_clear_drop  (4'h0),
    .overflow_flag    (1'b0),
    .ovf_clear        (ovf_clear),
    .burst_sent       (1'b0),
    .bist_done        (1'b0),
    .bist_fail        (1'b0),
    .bist_fail_bits   (12'h000)
  );

  // Case description
  int access_kind;
  int next_kind;
  bit sweep_reset;
  real reset_offset;
  int combination;
  real answer_edge;
  real racing_anchor;
  real case_start;
  bit ack_seen_retimed;

  // Case state
  bit tracking;
  bit aborted;
  int outstanding;
  int last_answered;
  bit slot_used [SLOTS];
  bit slot_write [SLOTS];
  logic [15:0] slot_address [SLOTS];
  logic [31:0] slot_wdata [SLOTS];
  string slot_names [SLOTS];
  int slot_acks [SLOTS];
  int slot_runs [SLOTS];
  int slot_runs_after_reset [SLOTS];
  logic [31:0] slot_value [SLOTS];
  logic [31:0] config_model;
  bit reset_fell;
  bit mixed;
  bit [MIXED-1:0] differ;
  real first_answer;
  real first_ack_rise;
  bit [KINDS-1:0] case_kinds;
  bit [31:0] scramble_state;

  // Totals
  int cases;
  int failing_cases;
  int kind_cases [KINDS];
  int bench_errors;
  int printed;

  // Pick names with if, not ?:, which pads string literals to one width in
  // this simulator
  function automatic string mixed_list(input bit [MIXED-1:0] mask);
    string text;
    text = "";
    for (int index = 0; index < MIXED; index++) begin
      if (mask[index] && text != "") begin
        text = {text, " ", mixed_names[index]};
      end else if (mask[index]) begin
        text = mixed_names[index];
      end
    end
    if (text == "") begin
      text = "none";
    end
    return text;
  endfunction

  function automatic string answered_name();
    string name;
    name = "nothing";
    if (last_answered >= 0) begin
      name = slot_names[last_answered];
    end
    return name;
  endfunction

  function automatic string case_label();
    string text;
    text = $sformatf("A %s, next %s", access_names[access_kind], next_names[next_kind]);
    if (sweep_reset) begin
      text = {text, $sformatf(", rst_n at %0.2f ns from the edge at %0.2f ns, shadow values: %s", reset_offset,
                              racing_anchor, mixed_list(MIXED'(combination)))};
    end else begin
      text = {text, ", dry run"};
    end
    return text;
  endfunction

  // Report one failure of the case
  function automatic void case_error(input int kind, input string message);
    case_kinds[kind] = 1'b1;
    if (kind == BENCH) begin
      bench_errors++;
    end
    if (printed < MAX_PRINTED) begin
      $display("ERROR %s: %s (%s)", kind_names[kind], message, case_label());
      printed++;
      if (printed == MAX_PRINTED) begin
        $display("regport: further errors of this scenario are counted, not printed");
      end
    end
  endfunction

  function automatic logic [31:0] scramble();
    scramble_state ^= scramble_state << 13;
    scramble_state ^= scramble_state >> 17;
    scramble_state ^= scramble_state << 5;
    return scramble_state;
  endfunction

  function automatic real now();
    return $realtime - case_start;
  endfunction

  // Count acknowledges: one for each outstanding request, none otherwise
  always @(posedge reg_ack) begin
    if (tracking) begin
      if (first_ack_rise < 0 && slot_used[ACCESS_A]) begin
        first_ack_rise = now();
      end
      if (outstanding < 0) begin
        case_error(SECOND_ACK, $sformatf("reg_ack rose at %0.2f ns with no request outstanding, after %s was answered",
                                         now(), answered_name()));
      end else begin
        slot_acks[outstanding]++;
        last_answered = outstanding;
        outstanding = -1;
      end
    end
  end

  // Note the first edge on which a register of the port takes A's
  // acknowledge from its synchronizer
  always @(posedge reg_clk) begin
    if (tracking && first_answer < 0 && slot_used[ACCESS_A] && u_regport.u_ack_sync.data_out === 1'b1) begin
      first_answer = now();
    end
  end

  // Find out whether ack_seen is a register after the synchronizer
  always @(negedge reg_clk) begin
    if (tracking && u_regport.ack_seen !== u_regport.u_ack_sync.data_out) begin
      ack_seen_retimed = 1;
    end
  end

  // CONFIG as the core holds it
  always @(negedge rst_n) begin
    config_model = CONFIG_RESET;
  end

  // Follow every register access that the core runs
  always @(negedge clk) begin
    if (tracking && u_control.exec_state === 1'b1 && u_control.access_table === 1'b0) begin
      note_run(u_control.access_we, u_control.access_addr, u_control.access_wdata);
    end
  end

  function automatic void note_run(input bit write, input logic [14:0] address, input logic [15:0] wdata);
    string what;
    logic [31:0] value;
    what = $sformatf("read of 0x%04h", address);
    if (write) begin
      what = $sformatf("write of 0x%04h", address);
      value = '0;
    end else if (address == ADDR_ID[14:0]) begin
      value = ID_VALUE;
    end else if (address == ADDR_CONFIG[14:0]) begin
      value = config_model;
    end else begin
      value = 'x;
    end

    // A run must belong to the request the host holds
    if (outstanding < 0) begin
      case_error(STRAY_RUN, $sformatf("the core ran a %s at %0.2f ns with no request outstanding, after %s was answered",
                                      what, now(), answered_name()));
    end else if (write != slot_write[outstanding] || address != slot_address[outstanding][14:0] ||
                 (write && wdata != slot_wdata[outstanding][15:0])) begin
      case_error(STRAY_RUN, $sformatf("the core ran a %s at %0.2f ns while %s was outstanding", what, now(),
                                      slot_names[outstanding]));
    end else begin
      slot_runs[outstanding]++;
      if (reset_fell) begin
        slot_runs_after_reset[outstanding]++;
      end
      slot_value[outstanding] = value;
    end

    if (write && address == ADDR_CONFIG[14:0]) begin
      config_model = {16'h0000, wdata} & CONFIG_READABLE;
    end
  endfunction

  // One four-phase transfer, raised now or at the next falling reg_clk edge
  task automatic transfer(input int slot, input bit write, input logic [15:0] address, input logic [31:0] wdata,
                          input string name, input bit immediate);
    int waited;
    logic [31:0] rdata;
    if (aborted) begin
      return;
    end
    if (!immediate) begin
      @(negedge reg_clk);
      #0.01;
    end
    slot_used[slot] = 1;
    slot_write[slot] = write;
    slot_address[slot] = address;
    slot_wdata[slot] = wdata;
    slot_names[slot] = name;
    outstanding = slot;
    reg_req = 1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = wdata;

    // Wait for the acknowledge
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      #0.01;
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      case_error(MISSING_ACK, $sformatf("%s raised at %0.2f ns has no acknowledge after %0d reg_clk cycles", name,
                                        now() - 0.01 - REG_PERIOD * waited, ACK_TIMEOUT));
      aborted = 1;
      return;
    end

    // Judge the answer against the core's last run of this request
    rdata = reg_rdata;
    if (slot_runs[slot] == 0) begin
      case_error(LOST_REQUEST, $sformatf("%s was acknowledged with reg_rdata 0x%08h but never reached the core", name,
                                         rdata));
    end else if (rdata !== slot_value[slot]) begin
      case_error(READ_DATA, $sformatf("%s was answered with reg_rdata 0x%08h, expected 0x%08h", name, rdata,
                                      slot_value[slot]));
    end

    // Release the request and wait for the acknowledge to fall
    reg_req = 0;
    reg_we = 1'(scramble());
    reg_addr = 16'(scramble());
    reg_wdata = scramble();
    waited = 0;
    while (reg_ack === 1'b1) begin
      @(negedge reg_clk);
      #0.01;
      waited++;
      if (reg_ack === 1'b1 && reg_rdata !== rdata) begin
        case_error(READ_DATA, $sformatf("reg_rdata changed to 0x%08h while reg_ack answered %s", reg_rdata, name));
      end
      if (waited > ACK_TIMEOUT) begin
        case_error(NOT_IDLE, $sformatf("reg_ack does not fall after %s", name));
        aborted = 1;
        return;
      end
    end
  endtask

  // Host side of one case: set CONFIG, read another register so that
  // reg_rdata holds a value A never returns, then A, B and a read-back
  task automatic host_sequence();
    logic [31:0] wanted;
    logic [15:0] next_read;

    transfer(SETUP, 1, ADDR_CONFIG, CONFIG_START, "setup write of CONFIG", 0);
    transfer(EARLIER, 0, access_kind == 0 ? ADDR_CONFIG : ADDR_ID, '0, "earlier read", 0);
    case (access_kind)
      0: transfer(ACCESS_A, 0, ADDR_ID, '0, "A (read of ID)", 0);
      1: transfer(ACCESS_A, 0, ADDR_CONFIG, '0, "A (read of CONFIG)", 0);
      default: transfer(ACCESS_A, 1, ADDR_CONFIG, CONFIG_A, "A (write of CONFIG)", 0);
    endcase

    // B as soon as A's acknowledge has fallen
    next_read = access_kind == 1 ? ADDR_ID : ADDR_CONFIG;
    case (next_kind)
      1: transfer(ACCESS_B, 1, ADDR_CONFIG, CONFIG_B, "B (write of CONFIG)", 1);
      2: begin
        if (next_read == ADDR_ID) begin
          transfer(ACCESS_B, 0, ADDR_ID, '0, "B (read of ID)", 1);
        end else begin
          transfer(ACCESS_B, 0, ADDR_CONFIG, '0, "B (read of CONFIG)", 1);
        end
      end
      default: begin
        repeat (QUIET_CYCLES) begin
          @(negedge reg_clk);
        end
        #0.01;
      end
    endcase

    // Read CONFIG and ID back
    transfer(READBACK, 0, ADDR_CONFIG, '0, "read-back of CONFIG", 1);
    transfer(ID_CHECK, 0, ADDR_ID, '0, "read-back of ID", 1);
    if (aborted) begin
      return;
    end

    // Each write must have stuck, A's on whichever side of the reset it ran
    if (next_kind == 1) begin
      wanted = CONFIG_B & CONFIG_READABLE;
    end else if (access_kind == 2 && (!reset_fell || slot_runs_after_reset[ACCESS_A] > 0)) begin
      wanted = CONFIG_A & CONFIG_READABLE;
    end else if (reset_fell) begin
      wanted = CONFIG_RESET;
    end else begin
      wanted = CONFIG_START & CONFIG_READABLE;
    end
    if (slot_runs[READBACK] > 0 && slot_value[READBACK] !== wanted) begin
      case_error(END_CONFIG, $sformatf("CONFIG reads back 0x%08h, expected 0x%08h", slot_value[READBACK], wanted));
    end
    if (access_kind == 1 && !reset_fell && slot_runs[ACCESS_A] > 0 &&
        slot_value[ACCESS_A] !== (CONFIG_START & CONFIG_READABLE)) begin
      case_error(READ_DATA, "A did not see CONFIG as last written");
    end

    // The port must be idle
    repeat (QUIET_CYCLES) begin
      @(negedge reg_clk);
    end
    if (reg_ack !== 1'b0 || forward_request !== 1'b0 || u_regport.idle !== 1'b1 || core_ack !== 1'b0 ||
        core_idle !== 1'b1) begin
      case_error(NOT_IDLE, $sformatf("port not idle at the end: reg_ack %b forward_request %b idle %b core_ack %b core_idle %b",
                                     reg_ack, forward_request, u_regport.idle, core_ack, core_idle));
    end
  endtask

  // Take the chosen registers from the shadow port after the racing edge
  task automatic mix_registers();
    bit [MIXED-1:0] chosen;
    differ[MIX_ACK_SEEN] = ack_seen_retimed && u_regport.ack_seen !== u_shadow_regport.ack_seen;
    differ[MIX_FORWARD] = u_regport.forward_request !== u_shadow_regport.forward_request;
    differ[MIX_ACK] = u_regport.reg_ack !== u_shadow_regport.reg_ack;
    differ[MIX_RDATA] = u_regport.reg_rdata !== u_shadow_regport.reg_rdata;
    mixed = 1;
    chosen = MIXED'(combination);
    if (chosen[MIX_ACK_SEEN]) begin
      force u_regport.ack_seen = u_shadow_regport.ack_seen;
    end
    if (chosen[MIX_FORWARD]) begin
      force u_regport.forward_request = u_shadow_regport.forward_request;
    end
    if (chosen[MIX_ACK]) begin
      force u_regport.reg_ack = u_shadow_regport.reg_ack;
    end
    if (chosen[MIX_RDATA]) begin
      force u_regport.reg_rdata = u_shadow_regport.reg_rdata;
    end
    #0.005;
    if (chosen[MIX_ACK_SEEN]) begin
      release u_regport.ack_seen;
    end
    if (chosen[MIX_FORWARD]) begin
      release u_regport.forward_request;
    end
    if (chosen[MIX_ACK]) begin
      release u_regport.reg_ack;
    end
    if (chosen[MIX_RDATA]) begin
      release u_regport.reg_rdata;
    end

    // Check that each register kept what it was given
    #0.005;
    if ((chosen[MIX_ACK_SEEN] && u_regport.ack_seen !== u_shadow_regport.ack_seen) ||
        (chosen[MIX_FORWARD] && u_regport.forward_request !== u_shadow_regport.forward_request) ||
        (chosen[MIX_ACK] && u_regport.reg_ack !== u_shadow_regport.reg_ack) ||
        (chosen[MIX_RDATA] && u_regport.reg_rdata !== u_shadow_regport.reg_rdata)) begin
      case_error(BENCH, "a register did not keep the shadow's value after release");
    end
  endtask

  // Core reset near one edge: the racing edge is the first reg_clk edge
  // after rst_n falls, if it comes before rst_n rises
  task automatic reset_race();
    real fall_at;
    real edge_at;
    real release_at;
    fall_at = racing_anchor + reset_offset;
    edge_at = racing_anchor + REG_PERIOD * $ceil(reset_offset / REG_PERIOD);
    release_at = fall_at + RESET_CYCLES * CLK_PERIOD;
    #(case_start + fall_at - $realtime);
    rst_n = 0;
    reset_fell = 1;
    if (edge_at < release_at) begin
      #(case_start + edge_at + 0.02 - $realtime);
      mix_registers();
      #(case_start + edge_at + SHADOW_DELAY - $realtime);
    end
    shadow_rst_n = 0;
    #(case_start + release_at - $realtime);
    rst_n = 1;
    shadow_rst_n = 1;
  endtask

  // One case from power-up
  task automatic run_case();
    tracking = 0;
    clocks_running = 0;
    #(2 * REG_PERIOD);
    rst_n = 0;
    shadow_rst_n = 0;
    reg_rst_n = 0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = '0;
    reg_wdata = '0;
    scramble_state = 32'h2545f491;
    aborted = 0;
    outstanding = -1;
    last_answered = -1;
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_used[slot] = 0;
      slot_acks[slot] = 0;
      slot_runs[slot] = 0;
      slot_runs_after_reset[slot] = 0;
      slot_value[slot] = 'x;
      slot_names[slot] = "";
    end
    reset_fell = 0;
    mixed = 0;
    differ = '0;
    first_answer = -1;
    first_ack_rise = -1;
    case_kinds = '0;
    #1;

    // Start the clocks with both resets asserted, then release them
    case_start = $realtime;
    clocks_running = 1;
    tracking = 1;
    -> clocks_start;
    fork
      begin
        #(6 * CLK_PERIOD + 0.5);
        rst_n = 1;
        shadow_rst_n = 1;
      end
      begin
        #(reg_phase + 2 * REG_PERIOD + 0.5);
        reg_rst_n = 1;
      end
    join
    fork
      host_sequence();
      if (sweep_reset) begin
        reset_race();
      end
    join

    // Every request raised has exactly one acknowledge
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_used[slot] && slot_acks[slot] != 1 && !case_kinds[MISSING_ACK]) begin
        case_error(MISSING_ACK, $sformatf("%s has %0d acknowledges", slot_names[slot], slot_acks[slot]));
      end
    end

    tracking = 0;
    cases++;
    if (case_kinds != 0) begin
      failing_cases++;
      for (int kind = 0; kind < KINDS; kind++) begin
        if (case_kinds[kind]) begin
          kind_cases[kind]++;
        end
      end
    end
  endtask

  // Dry run for the answering edge, then the sweep around each edge up to
  // reg_ack's, with every combination of shadow values among the registers
  // that differ
  task automatic run_scenario(input int access, input int next);
    int scenario_cases;
    int scenario_failing;
    int ack_edges;
    bit [MIXED-1:0] differ_first;
    bit [MIXED-1:0] differ_seen;
    access_kind = access;
    next_kind = next;
    printed = 0;
    scenario_cases = cases;
    scenario_failing = failing_cases;

    sweep_reset = 0;
    combination = 0;
    run_case();
    if (first_answer < 0 || first_ack_rise < first_answer) begin
      case_error(BENCH, "the dry run found no answering edge");
      return;
    end
    answer_edge = first_answer;
    ack_edges = int'((first_ack_rise - first_answer) / REG_PERIOD);

    differ_seen = '0;
    for (int racing = 0; racing <= ack_edges; racing++) begin
      racing_anchor = answer_edge + racing * REG_PERIOD;
      for (int point = 0; point < SWEEP_POINTS; point++) begin
        reset_offset = SWEEP_FIRST + point * SWEEP_STEP;
        sweep_reset = 1;
        combination = 0;
        run_case();
        differ_first = differ;
        differ_seen |= differ;

        // A reset just before the edge must change a register of the shadow
        if (reset_offset < 0 && (!mixed || differ == 0)) begin
          case_error(BENCH, "the modelled skew reaches no register");
        end
        for (int chosen = 1; chosen < (1 << MIXED); chosen++) begin
          if ((MIXED'(chosen) & ~differ_first) == 0) begin
            combination = chosen;
            run_case();
            if (differ !== differ_first) begin
              case_error(BENCH, "the shadow port differs from the first run of this offset");
            end
          end
        end
      end
    end

    $display("regport: A %s, next %s: answering edge at %0.2f ns, reg_ack %0d reg_clk edges after it, shadow differs in %s: %0d cases, %0d failing",
             access_names[access], next_names[next], answer_edge, ack_edges, mixed_list(differ_seen),
             cases - scenario_cases, failing_cases - scenario_failing);
  endtask

  initial begin
    kind_names = '{"second acknowledge", "lost request", "access run outside its request", "wrong read data",
                   "missing acknowledge", "wrong CONFIG at the end", "port not idle", "bench"};
    mixed_names = '{"ack_seen", "forward_request", "reg_ack", "reg_rdata"};
    access_names = '{"read of ID", "read of CONFIG", "write of CONFIG"};
    next_names = '{"none", "write of CONFIG", "read"};
    reg_phase = 3.3;
    void'($value$plusargs("reg_phase_ns=%f", reg_phase));
    test_mode = 0;
    mbist_en = 0;
    rst_n = 0;
    shadow_rst_n = 0;
    reg_rst_n = 0;
    config_model = CONFIG_RESET;

    $display("regport: rst_n swept from %0.2f to %0.2f ns around the answering edge in %0.1f ns steps, reg_clk phase %0.1f ns",
             SWEEP_FIRST, SWEEP_FIRST + (SWEEP_POINTS - 1) * SWEEP_STEP, SWEEP_STEP, reg_phase);
    for (int access = 0; access < 3; access++) begin
      for (int next = 0; next < 3; next++) begin
        run_scenario(access, next);
      end
    end

    $display("regport: %0d cases, %0d failing", cases, failing_cases);
    for (int kind = 0; kind < KINDS; kind++) begin
      if (kind_cases[kind] > 0) begin
        $display("regport: %s in %0d cases", kind_names[kind], kind_cases[kind]);
      end
    end
    if (bench_errors > 0) begin
      $display("regport: %0d failed self-checks of the bench", bench_errors);
    end
    if (failing_cases == 0 && bench_errors == 0 && cases > 0) begin
      $display("regport: PASS");
      $finish;
    end else begin
      $display("regport: FAIL");
      $fatal(1, "register-port skew bench failed");
    end
  end

endmodule
