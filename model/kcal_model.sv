// Kinglet-CAL reference model

package kcal_model_pkg;

  import kcal_pkg::NTAP;
  import kcal_pkg::BURST_GAP;

  localparam int LANES = 4;
  localparam int ENTRIES = 512;
  localparam int STAGES = 3;
  localparam int LATENCY_LIMIT = 14;
  localparam int FIRST_PRESENT = 11;
  localparam int HAZARD_DISTANCE = 4;
  localparam int COUNTER_MAX = 32'h0000ffff;
  localparam logic [31:0] ID_VALUE = 32'h4b434c01;
  localparam logic [31:0] CONFIG_RESET = 32'h000000f0;
  localparam logic [31:0] CONFIG_READABLE = 32'h000000f1 | ((32'h1 << NTAP) - 1) << 1;

  // Register addresses
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONFIG = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_COLLISION = 16'h0003;
  localparam logic [15:0] ADDR_HAZARD = 16'h0004;
  localparam logic [15:0] ADDR_OVERFLOW = 16'h0005;
  localparam logic [15:0] ADDR_ILLEGAL = 16'h0006;
  localparam logic [15:0] ADDR_CLEAR_DROP = 16'h0007;
  localparam logic [15:0] ADDR_CLEAR = 16'h0008;
  localparam logic [15:0] ADDR_BIST = 16'h0009;

  // Table numbers in the table space
  localparam int TABLE_PEDESTAL = 0;
  localparam int TABLE_GAIN = 1;
  localparam int TABLE_STATE = 2;
  localparam int TABLE_LANE = 3;

  // Clear of one lane as the model sees it
  typedef enum int {
    CLEAR_NONE,
    CLEAR_UNCERTAIN,
    CLEAR_RUNNING
  } clear_mode_t;

  typedef struct {
    int          id;
    int          edge_in;
    int          burst;
    int          lane;
    int          slot;
    logic [6:0]  strip;
    logic [3:0]  cell_tag;
    logic [15:0] charge;
    bit          saturated;
    bit          illegal;
    bit          hazard;
    bit          droppable;
    bit          unknown;
    bit          overflow_dropped;
  } result_t;

  typedef struct {
    logic [63:0] data;
    logic [63:0] user;
    logic [7:0]  keep;
    bit          last;
    int          count;
    int          ids[4];
    int          burst;
  } word_t;

  typedef struct {
    int first_edge;
    int last_edge;
    int results;
    bit ended;
    bit closed;
    bit last_dropped;
  } burst_t;

  typedef struct {
    int edge_in;
    int entry;
    int strip;
    int charge;
    bit known;
  } write_t;

  function automatic int signed16(input logic [15:0] value);
    return int'($signed(value));
  endfunction

  function automatic logic [15:0] table_address(input int lane, input int table_number, input int entry, input int quarter);
    return {1'b1, 2'(lane), 2'(table_number), 9'(entry), 2'(quarter)};
  endfunction

  // Charge of one legal sample, bit-exact
  function automatic void charge_of(
    input  int          code,
    input  int          pedestal,
    input  int          gain,
    input  int          retention,
    input  int          state,
    input  bit          retention_en,
    input  int          taps[NTAP],
    input  int          history[NTAP],
    input  bit [NTAP-1:0] tap_en,
    output logic [15:0] charge,
    output bit          saturated
  );
    longint difference;
    longint product;
    longint retained;
    longint ghost;
    longint sum;
    longint rounded;

    difference = longint'(code) - longint'(pedestal);
    product = difference * longint'(gain);
    retained = retention_en ? longint'(retention) * longint'(state) : 64'sd0;
    ghost = 0;
    for (int t = 0; t < NTAP; t++) begin
      if (tap_en[t]) begin
        ghost += longint'(taps[t]) * longint'(history[t]);
      end
    end
    sum = product * 8 - retained - ghost;
    rounded = (sum + 64'sd16384) >>> 15;

    // Saturate to 16 bits
    saturated = 0;
    if (rounded > 32767) begin
      rounded = 32767;
      saturated = 1;
    end else if (rounded < -32768) begin
      rounded = -32768;
      saturated = 1;
    end
    charge = 16'(rounded);
  endfunction

  // One lane: tables, state, history and the repeat-hazard rule
  class kcal_lane_model;
    int pedestal[ENTRIES][STAGES];
    int gain[ENTRIES][STAGES];
    int retention[ENTRIES];
    int spare[ENTRIES];
    int state[ENTRIES];
    bit pedestal_known[ENTRIES][STAGES];
    bit gain_known[ENTRIES][STAGES];
    bit retention_known[ENTRIES];
    bit spare_known[ENTRIES];
    bit state_known[ENTRIES];
    int history[32][NTAP];
    bit history_known[32][NTAP];
    int taps[NTAP];
    int last_visit[32];
    write_t pending[$];
    write_t recent[$];

    function new();
      forget_tables();
      reset_core(0);
    endfunction

    function void forget_tables();
      for (int entry = 0; entry < ENTRIES; entry++) begin
        for (int stage = 0; stage < STAGES; stage++) begin
          pedestal_known[entry][stage] = 0;
          gain_known[entry][stage] = 0;
        end
        retention_known[entry] = 0;
        spare_known[entry] = 0;
        state_known[entry] = 0;
      end
    endfunction

    function void clear_history();
      for (int strip = 0; strip < 32; strip++) begin
        for (int t = 0; t < NTAP; t++) begin
          history[strip][t] = 0;
          history_known[strip][t] = 1;
        end
        last_visit[strip] = -1000;
      end
    endfunction

    // Core reset: writes still in flight leave their state words undefined
    function void reset_core(input int reset_edge);
      foreach (recent[i]) begin
        if (recent[i].edge_in + 9 >= reset_edge) begin
          state_known[recent[i].entry] = 0;
        end
      end
      while (pending.size() > 0) begin
        if (pending[0].edge_in + 9 < reset_edge) begin
          state[pending[0].entry] = pending[0].charge;
          state_known[pending[0].entry] = pending[0].known;
        end
        void'(pending.pop_front());
      end
      recent.delete();
      clear_history();
      for (int t = 0; t < NTAP; t++) begin
        taps[t] = 0;
      end
    endfunction

    // State clear: every state word and history becomes zero
    function void clear_state();
      pending.delete();
      recent.delete();
      for (int entry = 0; entry < ENTRIES; entry++) begin
        state[entry] = 0;
        state_known[entry] = 1;
      end
      clear_history();
    endfunction

    // Make visible the writes of samples that entered L0 on or before limit
    function void commit(input int limit);
      while (pending.size() > 0 && pending[0].edge_in <= limit) begin
        write_t write;
        write = pending.pop_front();
        state[write.entry] = write.charge;
        state_known[write.entry] = write.known;
        for (int t = NTAP - 1; t > 0; t--) begin
          history[write.strip][t] = history[write.strip][t-1];
          history_known[write.strip][t] = history_known[write.strip][t-1];
        end
        history[write.strip][0] = write.charge;
        history_known[write.strip][0] = write.known;
      end
    endfunction

    function void commit_all();
      commit(32'h7fffffff);
    endfunction

    // State word of an entry before and after one more legal sample on it.
    // It commits every write, so call it only while the lane is idle.
    function bit state_around(
      input  logic [15:0]   sample,
      input  int            strip,
      input  int            cell_tag,
      input  bit            retention_en,
      input  bit [NTAP-1:0] tap_en,
      output logic [15:0]   old_word,
      output logic [15:0]   new_word
    );
      int entry;
      int stage;
      int operand_history[NTAP];
      bit known;
      bit saturated;

      commit_all();
      entry = strip * 16 + cell_tag;
      stage = int'(sample[15:14]);
      old_word = 16'(state[entry]);
      new_word = old_word;
      if (stage == 3) begin
        return 0;
      end
      known = pedestal_known[entry][stage] && gain_known[entry][stage] && state_known[entry];
      if (retention_en) begin
        known &= retention_known[entry];
      end
      for (int t = 0; t < NTAP; t++) begin
        operand_history[t] = history[strip][t];
        if (tap_en[t]) begin
          known &= history_known[strip][t];
        end
      end
      charge_of(int'(sample[13:0]), pedestal[entry][stage], gain[entry][stage], retention[entry], state[entry],
                retention_en, taps, operand_history, tap_en, new_word, saturated);
      return known;
    endfunction

    function void process(
      input int            edge_in,
      input logic [15:0]   sample,
      input int            strip,
      input int            cell_tag,
      input bit            retention_en,
      input bit [NTAP-1:0] tap_en,
      inout result_t       result
    );
      int entry;
      int code;
      int stage;
      int operand_history[NTAP];
      bit known;
      logic [15:0] charge;
      bit saturated;

      entry = strip * 16 + cell_tag;
      code = int'(sample[13:0]);
      stage = int'(sample[15:14]);
      commit(edge_in - HAZARD_DISTANCE);
      result.hazard = (edge_in - last_visit[strip]) < HAZARD_DISTANCE;
      last_visit[strip] = edge_in;

      if (stage == 3) begin
        result.charge = 0;
        result.saturated = 0;
        result.illegal = 1;
        result.unknown = 0;
        return;
      end

      known = pedestal_known[entry][stage] && gain_known[entry][stage];
      if (retention_en) begin
        known &= retention_known[entry] && state_known[entry];
      end
      for (int t = 0; t < NTAP; t++) begin
        operand_history[t] = history[strip][t];
        if (tap_en[t]) begin
          known &= history_known[strip][t];
        end
      end
      charge_of(code, pedestal[entry][stage], gain[entry][stage], retention[entry], state[entry],
                retention_en, taps, operand_history, tap_en, charge, saturated);
      result.charge = charge;
      result.saturated = saturated;
      result.illegal = 0;
      result.unknown = !known;
      pending.push_back('{edge_in, entry, strip, signed16(charge), known});
      recent.push_back('{edge_in, entry, strip, signed16(charge), known});
      while (recent.size() > 16) begin
        void'(recent.pop_front());
      end
    endfunction
  endclass

  // Top level: distribution, packer, stream, pass-through, registers
  class kcal_model;
    kcal_lane_model lanes[LANES];

    // Configuration
    bit retention_en;
    bit [NTAP-1:0] tap_en;
    bit [3:0] lane_en;
    bit mbist_en;

    // Status and counters
    bit [4:0] status;
    int collision_count;
    int hazard_count;
    int overflow_count;
    int illegal_count;
    int clear_drop_count;
    clear_mode_t clear_mode[LANES];

    // Results and bursts
    result_t results[$];
    burst_t bursts[$];
    int open_burst;
    int oldest_unclosed;
    int since_release;
    int reset_count;
    bit input_fault;

    // Packer and stream
    int packer[$];
    word_t stream[$];
    bit handshake;
    word_t handshake_word;
    int dropped_words;
    int first_drop_edge;

    // Pass-through
    bit pt_stage_valid;
    logic [127:0] pt_stage_data;
    bit pt_out_valid;
    logic [127:0] pt_out_data;

    function new();
      for (int lane = 0; lane < LANES; lane++) begin
        lanes[lane] = new();
      end
      mbist_en = 0;
      reset_core(0);
    endfunction

    function void reset_core(input int reset_edge);
      for (int lane = 0; lane < LANES; lane++) begin
        if (clear_mode[lane] != CLEAR_NONE) begin
          for (int entry = 0; entry < ENTRIES; entry++) begin
            lanes[lane].state_known[entry] = 0;
          end
        end
        lanes[lane].reset_core(reset_edge);
        clear_mode[lane] = CLEAR_NONE;
      end
      retention_en = CONFIG_RESET[0];
      tap_en = '0;
      lane_en = CONFIG_RESET[7:4];
      status = '0;
      collision_count = 0;
      hazard_count = 0;
      overflow_count = 0;
      illegal_count = 0;
      clear_drop_count = 0;
      foreach (bursts[i]) begin
        bursts[i].ended = 1;
        bursts[i].closed = 1;
      end
      oldest_unclosed = bursts.size();
      open_burst = -1;
      since_release = 0;
      packer.delete();
      stream.delete();
      handshake = 0;
      first_drop_edge = -1;
      pt_stage_valid = 0;
      pt_out_valid = 0;
      reset_count++;
    endfunction

    function int bump(input int count);
      return count < COUNTER_MAX ? count + 1 : count;
    endfunction

    // Results with their edge less than or equal to limit, at the head of the packer
    function int available(input int limit);
      int count;
      count = 0;
      while (count < packer.size() && results[packer[count]].edge_in <= limit) begin
        count++;
      end
      return count;
    endfunction

    // Whether the packer holds a result of burst after position index
    function bit later_in_burst(input int index, input int burst);
      for (int i = index; i < packer.size(); i++) begin
        if (results[packer[i]].burst == burst) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // The oldest burst whose end every one of its results has passed
    function int closing_burst(input int edge_now);
      while (oldest_unclosed < bursts.size() && bursts[oldest_unclosed].closed) begin
        oldest_unclosed++;
      end
      if (oldest_unclosed < bursts.size() && bursts[oldest_unclosed].ended &&
          bursts[oldest_unclosed].last_edge <= edge_now - FIRST_PRESENT) begin
        return oldest_unclosed;
      end
      return -1;
    endfunction

    // Word that leaves the packer on this edge
    function bit depart(input int edge_now, output word_t word);
      int count;
      int take;
      int closing;
      bit final_word;

      word = '{default: 0};
      count = available(edge_now - FIRST_PRESENT);
      closing = closing_burst(edge_now);
      take = 0;
      if (count >= 4) begin
        take = 4;
      end else if (count > 0 && results[packer[0]].edge_in + LATENCY_LIMIT <= edge_now) begin
        take = count;
      end else if (count > 0 && closing >= 0 && results[packer[0]].burst == closing && !later_in_burst(count, closing)) begin
        take = count;
      end else if (count == 0 && closing >= 0 && !later_in_burst(0, closing)) begin
        word.last = 1;
        word.burst = closing;
        bursts[closing].closed = 1;
        return 1;
      end else begin
        return 0;
      end

      for (int quarter = 0; quarter < take; quarter++) begin
        result_t result;
        result = results[packer.pop_front()];
        word.ids[quarter] = result.id;
        word.data[16*quarter +: 16] = result.charge;
        word.user[16*quarter +: 16] = {2'b00, result.hazard, result.illegal, result.saturated, result.cell_tag, result.strip};
        word.keep[2*quarter +: 2] = 2'b11;
        word.burst = result.burst;
      end
      word.count = take;
      final_word = closing >= 0 && word.burst == closing && !later_in_burst(0, closing);
      if (final_word) begin
        word.last = 1;
        bursts[closing].closed = 1;
      end
      return 1;
    endfunction

    // Advance the model by one clk edge with the values the design captured on it
    function void step(
      input int           edge_now,
      input bit           rst_n,
      input bit [3:0]     valid,
      input logic [63:0]  data,
      input logic [27:0]  strip,
      input logic [15:0]  cell_tag,
      input bit           pt_valid,
      input logic [127:0] pt_data,
      input bit           tready
    );
      bit leaves;
      word_t word;
      int held;
      bit accept;

      if (!rst_n) begin
        reset_core(edge_now);
        return;
      end
      since_release++;

      // Stream handshake and packer departure
      held = stream.size();
      handshake = held > 0 && tready;
      if (handshake) begin
        handshake_word = stream.pop_front();
      end
      leaves = depart(edge_now, word);
      if (leaves) begin
        if (held <= 1 || (held == 2 && word.last)) begin
          stream.push_back(word);
        end else begin
          for (int quarter = 0; quarter < word.count; quarter++) begin
            results[word.ids[quarter]].overflow_dropped = 1;
            overflow_count = bump(overflow_count);
          end
          if (word.last) begin
            bursts[word.burst].last_dropped = 1;
          end
          status[2] = 1;
          dropped_words++;
          if (first_drop_edge < 0) begin
            first_drop_edge = edge_now;
          end
        end
      end

      // Pass-through stages
      pt_out_valid = pt_stage_valid;
      pt_out_data = pt_stage_data;
      accept = since_release >= 4;
      if (since_release == 3 && (pt_valid || valid != 0)) begin
        input_fault = 1;
      end
      pt_stage_valid = accept && pt_valid;
      if (accept && pt_valid) begin
        pt_stage_data = pt_data;
      end

      // Input register and crossbar
      if (accept && !mbist_en && valid != 0) begin
        distribute(edge_now, valid, data, strip, cell_tag);
      end

      // Burst end after BURST_GAP idle input cycles
      if (open_burst >= 0 && edge_now - bursts[open_burst].last_edge >= BURST_GAP) begin
        bursts[open_burst].ended = 1;
        open_burst = -1;
      end
    endfunction

    // Steer the valid slots of one input cycle to their lanes
    function void distribute(
      input int           edge_now,
      input bit [3:0]     valid,
      input logic [63:0]  data,
      input logic [27:0]  strip,
      input logic [15:0]  cell_tag
    );
      bit [3:0] taken;

      if (open_burst < 0) begin
        open_burst = bursts.size();
        bursts.push_back('{edge_now, edge_now, 0, 0, 0, 0});
      end
      bursts[open_burst].last_edge = edge_now;
      taken = '0;
      for (int slot = 0; slot < 4; slot++) begin
        int lane;
        result_t result;

        if (!valid[slot]) begin
          continue;
        end
        lane = int'(strip[7*slot + 5 +: 2]);
        if (!lane_en[lane]) begin
          continue;
        end
        if (taken[lane]) begin
          collision_count = bump(collision_count);
          status[0] = 1;
          continue;
        end
        taken[lane] = 1;
        if (clear_mode[lane] == CLEAR_RUNNING) begin
          clear_drop_count = bump(clear_drop_count);
          status[4] = 1;
          continue;
        end

        result = '{default: 0};
        result.id = results.size();
        result.edge_in = edge_now;
        result.burst = open_burst;
        result.lane = lane;
        result.slot = slot;
        result.strip = strip[7*slot +: 7];
        result.cell_tag = cell_tag[4*slot +: 4];
        result.droppable = clear_mode[lane] == CLEAR_UNCERTAIN;
        lanes[lane].process(edge_now, data[16*slot +: 16], int'(strip[7*slot +: 5]), int'(result.cell_tag),
                            retention_en, tap_en, result);
        if (result.hazard && !result.droppable) begin
          hazard_count = bump(hazard_count);
          status[1] = 1;
        end
        if (result.illegal && !result.droppable) begin
          illegal_count = bump(illegal_count);
          status[3] = 1;
        end
        results.push_back(result);
        packer.push_back(result.id);
        bursts[open_burst].results++;
      end
    endfunction

    // Configuration register
    function logic [31:0] config_value();
      logic [31:0] value;
      value = '0;
      value[0] = retention_en;
      for (int t = 0; t < NTAP; t++) begin
        value[1+t] = tap_en[t];
      end
      value[7:4] = lane_en;
      return value;
    endfunction

    function logic [31:0] status_value(input bit [3:0] clear_busy, input bit bist_done, input bit bist_fail);
      return {18'b0, bist_fail, bist_done, clear_busy, 3'b0, status};
    endfunction

    // Expected read data of a register or table word that the model knows
    function bit expect_read(input logic [15:0] address, output logic [31:0] value);
      int lane;
      int table_number;
      int entry;
      int quarter;

      value = '0;
      if (!address[15]) begin
        case (address)
          ADDR_ID:         value = ID_VALUE;
          ADDR_CONFIG:     value = config_value();
          ADDR_COLLISION:  value = 32'(collision_count);
          ADDR_HAZARD:     value = 32'(hazard_count);
          ADDR_OVERFLOW:   value = 32'(overflow_count);
          ADDR_ILLEGAL:    value = 32'(illegal_count);
          ADDR_CLEAR_DROP: value = 32'(clear_drop_count);
          default:         value = '0;
        endcase
        return 1;
      end
      if (mbist_en) begin
        return 1;
      end
      lane = int'(address[14:13]);
      table_number = int'(address[12:11]);
      entry = int'(address[10:2]);
      quarter = int'(address[1:0]);
      case (table_number)
        TABLE_PEDESTAL: begin
          if (quarter == 3) begin
            value = 32'(lanes[lane].spare[entry]);
            return lanes[lane].spare_known[entry];
          end
          value = 32'(lanes[lane].pedestal[entry][quarter]);
          return lanes[lane].pedestal_known[entry][quarter];
        end
        TABLE_GAIN: begin
          if (quarter == 3) begin
            value = {16'b0, 16'(lanes[lane].retention[entry])};
            return lanes[lane].retention_known[entry];
          end
          value = 32'(lanes[lane].gain[entry][quarter]);
          return lanes[lane].gain_known[entry][quarter];
        end
        TABLE_STATE: begin
          if (quarter != 0) begin
            return 1;
          end
          lanes[lane].commit_all();
          value = {16'b0, 16'(lanes[lane].state[entry])};
          return lanes[lane].state_known[entry];
        end
        default: begin
          if (quarter == 0 && entry < NTAP) begin
            value = {16'b0, 16'(lanes[lane].taps[entry])};
          end
          return 1;
        end
      endcase
    endfunction

    // Effect of a write that was acknowledged
    function void apply_write(input logic [15:0] address, input logic [31:0] value);
      int lane;
      int table_number;
      int entry;
      int quarter;

      if (!address[15]) begin
        case (address)
          ADDR_CONFIG: begin
            retention_en = value[0];
            for (int t = 0; t < NTAP; t++) begin
              tap_en[t] = value[1+t];
            end
            lane_en = value[7:4];
          end
          ADDR_STATUS: begin
            status &= ~value[4:0];
            if (value[2]) begin
              first_drop_edge = -1;
            end
          end
          ADDR_COLLISION:  collision_count = 0;
          ADDR_HAZARD:     hazard_count = 0;
          ADDR_OVERFLOW:   overflow_count = 0;
          ADDR_ILLEGAL:    illegal_count = 0;
          ADDR_CLEAR_DROP: clear_drop_count = 0;
          default: ;
        endcase
        return;
      end
      if (mbist_en) begin
        return;
      end
      lane = int'(address[14:13]);
      table_number = int'(address[12:11]);
      entry = int'(address[10:2]);
      quarter = int'(address[1:0]);
      case (table_number)
        TABLE_PEDESTAL: begin
          if (quarter == 3) begin
            lanes[lane].spare[entry] = int'(value[15:0]);
            lanes[lane].spare_known[entry] = 1;
          end else begin
            lanes[lane].pedestal[entry][quarter] = int'(value[15:0]);
            lanes[lane].pedestal_known[entry][quarter] = 1;
          end
        end
        TABLE_GAIN: begin
          if (quarter == 3) begin
            lanes[lane].retention[entry] = signed16(value[15:0]);
            lanes[lane].retention_known[entry] = 1;
          end else begin
            lanes[lane].gain[entry][quarter] = int'(value[15:0]);
            lanes[lane].gain_known[entry][quarter] = 1;
          end
        end
        TABLE_STATE: begin
          if (quarter == 0) begin
            lanes[lane].commit_all();
            lanes[lane].state[entry] = signed16(value[15:0]);
            lanes[lane].state_known[entry] = 1;
          end
        end
        default: begin
          if (quarter == 0 && entry < NTAP) begin
            lanes[lane].taps[entry] = signed16(value[15:0]);
          end
        end
      endcase
    endfunction

    // A BIST run leaves every table undefined
    function void forget_tables();
      for (int lane = 0; lane < LANES; lane++) begin
        lanes[lane].forget_tables();
      end
    endfunction

    function void clear_done(input int lane);
      lanes[lane].clear_state();
      clear_mode[lane] = CLEAR_NONE;
    endfunction
  endclass

endpackage
