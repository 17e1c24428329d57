// Kinglet-CAL testbench runs

  // Random stream back-pressure
  bit ready_random;
  int ready_percent;

  always @(negedge clk) begin
    if (ready_random) begin
      m_axis_tready = $urandom_range(0, 99) < ready_percent;
    end
  end

  // Load the sets of every lane in the mask, with taps, and clear the state
  task automatic prepare_lanes(input bit [3:0] lanes, input int strips, input int cells, input bit [2:0] stages,
                               input int wide_percent, input profile_t tap_profile);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) begin
        choose_sets(lane, strips, cells);
        load_sets(lane, stages, wide_percent);
        load_taps(lane, tap_profile);
      end
    end
    configure(1, '1, 4'hf);
    clear_idle_lanes(lanes);
  endtask

  // Full-load power workload and throughput
  task automatic test_workload();
    cycle_t plan[$];

    progress("loading tables");
    prepare_lanes(4'hf, 8, 4, 3'b111, 0, PROFILE_REALISTIC);

    progress("full-load burst of 2048 samples");
    plan_burst(plan, 512, 4'hf, 3'b111, 1);
    measured_burst = model.bursts.size();
    $display("FIGURE workload_start_ns %0.0f", $realtime);
    play(plan);
    drain();
    $display("FIGURE workload_end_ns %0.0f", $realtime);
    if (first_handshake < 0) begin
      fail("no handshake of the full-load burst was seen");
    end else begin
      $display("FIGURE burst_cycles %0d", last_handshake - first_handshake + 1);
    end
    check_status(0, 0, 0);
    check_counters();
  endtask

  // Clocks running, no valid input
  task automatic test_idle();
    int unsigned no_selects[MACROS];

    // Select no macro for a configuration write, which opens every lane clock
    no_selects = '{default: 0};
    mark_activity();
    configure(1, '1, 4'hf);
    idle(50);
    check_activity("a configuration write", '0, no_selects);

    // Stop every lane clock, since no root gate enable is high in idle
    progress("idle window: no macro clock edge and no macro selected");
    mark_activity();
    $display("FIGURE idle_start_ns %0.0f", $realtime);
    idle(2000);
    $display("FIGURE idle_end_ns %0.0f", $realtime);
    check_activity("the idle window", '1, no_selects);

    mark_activity();
    expect_equal("mbist_done in function mode", {mbist_done, mbist_fail}, 2'b00);
    reg_check(ADDR_ID);
    check_status(0, 0, 0);
    check_counters();
    check_activity("register reads", '0, no_selects);
  endtask

  // A 32-strip region of interest in one lane
  task automatic test_one_lane();
    cycle_t plan[$];
    int lane;
    int cell_tag;

    lane = $urandom_range(0, 3);
    progress($sformatf("loading lane %0d", lane));
    choose_sets(lane, 32, 1);
    cell_tag = lane_cells[lane][0];
    load_sets(lane, 3'b111, 0);
    load_taps(lane, PROFILE_REALISTIC);
    configure(1, '1, 4'hf);
    clear_idle_lanes(4'(1 << lane));

    progress("one-lane burst");
    for (int i = 0; i < 1024; i++) begin
      cycle_t cycle;
      cycle = empty_cycle();
      put_sample(cycle, $urandom_range(0, 3), lane, i % 32, cell_tag, $urandom_range(0, 2), $urandom_range(0, 16383));
      note_strip(lane, i % 32);
      plan.push_back(cycle);
      plan_cycle++;
    end
    watch_full_burst = model.bursts.size();
    mark_activity();
    $display("FIGURE one_lane_start_ns %0.0f", $realtime);
    play(plan);
    drain();
    $display("FIGURE one_lane_end_ns %0.0f", $realtime);

    // Keep the other lanes' clocks and macros still. A sample reads each
    // macro once and writes its state back on port B.
    progress($sformatf("macro activity of the one-lane load: lane %0d only, one select a sample and port", lane));
    begin
      int unsigned limits[MACROS];
      bit [MACROS-1:0] stopped;
      stopped = '1;
      for (int macro = 0; macro < MACROS; macro++) begin
        limits[macro] = 0;
        if (macro / 3 == lane) begin
          stopped[macro] = 0;
          limits[macro] = macro % 3 == 2 ? 2 * plan.size() : plan.size();
        end
      end
      check_activity("the one-lane load", stopped, limits);
    end
    check_status(0, 0, 0);
    check_counters();
  endtask

  // Regions of interest of four to seven strips that return to one cell
  task automatic test_single_cell();
    configure(1, '1, 4'hf);
    for (int phase = 0; phase < 8; phase++) begin
      int roi[LANES][$];
      int cells[LANES][2];
      int stage[LANES];
      cycle_t plan[$];

      // Choose the regions and load their entries
      for (int lane = 0; lane < LANES; lane++) begin
        int size;
        size = 4 + (lane + phase) % 4;
        choose_sets(lane, size, 2);
        roi[lane] = lane_strips[lane];
        cells[lane][0] = lane_cells[lane][0];
        cells[lane][1] = phase >= 4 ? lane_cells[lane][1] : lane_cells[lane][0];
        stage[lane] = $urandom_range(0, 2);
        foreach (roi[lane][i]) begin
          for (int c = 0; c < (phase >= 4 ? 2 : 1); c++) begin
            load_entry(lane, roi[lane][i], cells[lane][c], 3'(1 << stage[lane]),
                       $urandom_range(0, 99) < 30 ? PROFILE_WIDE : PROFILE_REALISTIC);
          end
        end
        load_taps(lane, phase % 2 ? PROFILE_WIDE : PROFILE_REALISTIC);
      end
      clear_idle_lanes(4'hf);

      // Return to each strip after exactly its region size
      progress($sformatf("phase %0d, regions of %0d to %0d strips, %0d cells", phase, 4, 7, phase >= 4 ? 2 : 1));
      for (int i = 0; i < 64; i++) begin
        cycle_t cycle;
        int slots[4];
        cycle = empty_cycle();
        shuffle_slots(slots);
        for (int lane = 0; lane < LANES; lane++) begin
          int size;
          int strip;
          size = roi[lane].size();
          strip = roi[lane][i % size];
          put_sample(cycle, slots[lane], lane, strip, cells[lane][(i / size) % 2], stage[lane], $urandom_range(0, 16383));
          note_strip(lane, strip);
        end
        plan.push_back(cycle);
        plan_cycle++;
      end
      play(plan);
      drain();
    end
    check_status(0, 0, 0);
    check_counters();
  endtask

  // Back-pressure and overflow
  task automatic test_backpressure();
    bit [3:0] partial_lanes[8] = '{4'b0011, 4'b0111, 4'b0001, 4'b1110, 4'b0101, 4'b1000, 4'b1011, 4'b0110};
    cycle_t plan[$];

    progress("loading tables");
    prepare_lanes(4'hf, 6, 2, 3'b111, 20, PROFILE_REALISTIC);

    progress("full load with random ready");
    plan_burst(plan, 200, 4'hf, 3'b111, 1);
    ready_percent = 70;
    ready_random = 1;
    play(plan);
    drain();
    ready_random = 0;
    m_axis_tready = 1;
    drain();

    // Overflow across a burst end: the word with tlast keeps its entry
    progress("overflow across a burst end");
    plan.delete();
    plan_burst(plan, 40, 4'hf, 3'b111, 0);
    fork
      play(plan);
      begin
        idle(20);
        m_axis_tready = 0;
        idle(20 + BURST_GAP + 30);
        m_axis_tready = 1;
      end
    join
    drain();

    // Ready low across two bursts
    progress("ready low across two bursts");
    plan.delete();
    plan_burst(plan, 6, 4'hf, 3'b111, 0);
    gap_plan(plan, BURST_GAP + 4);
    plan_burst(plan, 6, 4'b0101, 3'b111, 0);
    @(negedge clk);
    m_axis_tready = 0;
    play(plan);
    idle(40);
    m_axis_tready = 1;
    drain();

    // Words of one to three results dropped while the buffer is full
    progress("partial words dropped");
    plan.delete();
    plan_burst(plan, 3, 4'hf, 3'b111, 0);
    foreach (partial_lanes[i]) begin
      plan_burst(plan, 1, partial_lanes[i], 3'b111, 0);
      gap_plan(plan, 5);
    end
    plan_burst(plan, 1, 4'hf, 3'b111, 0);
    @(negedge clk);
    m_axis_tready = 0;
    play(plan);
    idle(40);
    m_axis_tready = 1;
    drain();

    // One lane, partial words under random ready
    progress("one lane with random ready");
    for (int round = 0; round < 6; round++) begin
      plan.delete();
      plan_burst(plan, 5 + 7 * round, 4'(1 << (round % 4)), 3'b111, 0);
      ready_percent = 40 + 10 * round;
      ready_random = 1;
      play(plan);
      drain();
      ready_random = 0;
      m_axis_tready = 1;
      drain();
    end

    // Flag, status and counter
    progress($sformatf("%0d words dropped", model.dropped_words));
    if (model.dropped_words == 0) begin
      fail("back-pressure dropped no word");
    end
    expect_equal("m_axis_ovf", m_axis_ovf, 1);
    check_status(0, 0, 0);
    check_counters();
    ovf_unsure = 1;
    reg_write(ADDR_STATUS, 32'h4);
    ovf_unsure = 0;
    idle(4);
    expect_equal("m_axis_ovf after clearing", m_axis_ovf, 0);
    check_status(0, 0, 0);
    reg_write(ADDR_OVERFLOW, 32'h0);
    check_counters();

    // A clean burst afterwards
    plan.delete();
    plan_burst(plan, 30, 4'hf, 3'b111, 1);
    play(plan);
    drain();
    check_status(0, 0, 0);
  endtask

  // Table upload and read-back, and uploads that meet a burst
  task automatic test_upload();
    logic [15:0] unlisted[5] = '{16'h000a, 16'h0010, 16'h0100, 16'h1234, 16'h7fff};
    int entries[$];
    int lane;
    cycle_t plan[$];
    logic [31:0] value;

    // Control registers
    progress("control registers");
    reg_check(ADDR_ID);
    reg_check(ADDR_CONFIG);
    check_status(0, 0, 0);
    check_counters();
    reg_check(ADDR_CLEAR);
    reg_check(ADDR_BIST);
    reg_write(ADDR_CONFIG, 32'hffffffff);
    reg_check(ADDR_CONFIG);
    for (int i = 0; i < 6; i++) begin
      reg_write(ADDR_CONFIG, {$urandom} | 32'h10);
      reg_check(ADDR_CONFIG);
    end
    reg_write(ADDR_ID, 32'h0);
    reg_check(ADDR_ID);
    reg_write(ADDR_BIST, 32'hffffffff);
    reg_check(ADDR_BIST);
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], $urandom);
      reg_check(unlisted[i]);
    end
    configure(0, '0, 4'hf);

    // Walk every address bit of the table space
    progress("table write and read-back");
    entries.push_back(0);
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      entries.push_back(1 << bit_index);
    end
    entries.push_back(511);
    entries.push_back($urandom_range(0, 511));
    for (int l = 0; l < LANES; l++) begin
      foreach (entries[i]) begin
        if (l != 0 && i > 2 && i != 11) begin
          continue;
        end
        for (int quarter = 0; quarter < 4; quarter++) begin
          if (quarter < 3) begin
            reg_write(table_address(l, TABLE_PEDESTAL, entries[i], quarter), $urandom);
          end
          reg_write(table_address(l, TABLE_GAIN, entries[i], quarter), $urandom);
        end
        reg_write(table_address(l, TABLE_STATE, entries[i], 0), $urandom);
      end
    end
    for (int l = 0; l < LANES; l++) begin
      for (int t = 0; t < NTAP; t++) begin
        reg_write(table_address(l, TABLE_LANE, t, 0), $urandom);
      end
    end
    for (int l = 0; l < LANES; l++) begin
      foreach (entries[i]) begin
        if (l != 0 && i > 2 && i != 11) begin
          continue;
        end
        for (int quarter = 0; quarter < 4; quarter++) begin
          if (quarter < 3) begin
            reg_check(table_address(l, TABLE_PEDESTAL, entries[i], quarter));
          end
          reg_check(table_address(l, TABLE_GAIN, entries[i], quarter));
        end
        reg_check(table_address(l, TABLE_STATE, entries[i], 0));
      end
      for (int t = 0; t < NTAP; t++) begin
        reg_check(table_address(l, TABLE_LANE, t, 0));
      end
    end

    // Addresses outside the tables read 0 and ignore writes
    progress("unused table addresses");
    for (int l = 0; l < LANES; l++) begin
      for (int quarter = 1; quarter < 4; quarter++) begin
        reg_write(table_address(l, TABLE_STATE, entries[l % 3], quarter), $urandom);
        reg_check(table_address(l, TABLE_STATE, entries[l % 3], quarter));
        reg_write(table_address(l, TABLE_LANE, quarter % NTAP, quarter), $urandom);
        reg_check(table_address(l, TABLE_LANE, quarter % NTAP, quarter));
      end
      reg_write(table_address(l, TABLE_LANE, NTAP, 0), $urandom);
      reg_check(table_address(l, TABLE_LANE, NTAP, 0));
      reg_write(table_address(l, TABLE_LANE, 300 + l, 0), $urandom);
      reg_check(table_address(l, TABLE_LANE, 300 + l, 0));
      reg_check(table_address(l, TABLE_STATE, entries[l % 3], 0));
      for (int t = 0; t < NTAP; t++) begin
        reg_check(table_address(l, TABLE_LANE, t, 0));
      end
    end

    // Uploads that meet a burst in each of their cycles
    progress("uploads meeting bursts");
    prepare_lanes(4'hf, 6, 2, 3'b111, 10, PROFILE_REALISTIC);
    for (int step = 0; step < 5 * 150; step++) begin
      int offset;
      int kind;
      int target;
      logic [15:0] address;
      logic [31:0] data;
      bit used;

      // State writes meet the burst in every lane, the other accesses in turn.
      // Offsets 0 to 30 come three more times from a random phase, because the
      // command reaches the lane a varying number of clk cycles after reg_req.
      offset = step % 150 < 57 ? step % 150 - 6 : (step % 150 - 57) % 31;
      lane = step < 4 * 150 ? step / 150 : step % 4;
      kind = step < 4 * 150 ? 2 : (step % 3 == 2 ? 3 : step % 3);
      #(real'($urandom_range(0, 4999)) / 100.0);
      do begin
        target = $urandom_range(0, 511);
        used = 0;
        foreach (lane_strips[lane][i]) begin
          foreach (lane_cells[lane][j]) begin
            if (target == lane_strips[lane][i] * 16 + lane_cells[lane][j]) begin
              used = 1;
            end
          end
        end
      end while (used);
      case (kind)
        0: address = table_address(lane, TABLE_PEDESTAL, target, $urandom_range(0, 2));
        1: address = table_address(lane, TABLE_GAIN, target, $urandom_range(0, 3));
        2: address = table_address(lane, TABLE_STATE, target, 0);
        default: address = table_address(lane, TABLE_GAIN, lane_strips[lane][0] * 16 + lane_cells[lane][0], $urandom_range(0, 3));
      endcase
      data = $urandom;
      plan.delete();
      plan_burst(plan, 12, offset % 2 ? 4'(1 << lane) : 4'hf, 3'b111, 0);

      fork
        begin
          if (offset < 0) begin
            idle(-offset);
          end
          if (kind == 3) begin
            reg_check(address);
          end else begin
            reg_write(address, data);
          end
        end
        begin
          if (offset >= 0) begin
            @(posedge reg_req);
            @(negedge clk);
            idle(offset);
          end
          play(plan);
        end
      join
      drain();
      if (kind != 3) begin
        reg_check(address);
      end
    end

    // Free cycles between the samples of a burst still leave samples in
    // flight, so a table access to that lane waits for the end of the burst
    progress("table accesses held by bursts with free cycles");
    for (int round = 0; round < 3 * LANES; round++) begin
      int kind;
      int target;
      int burst_end_edge;
      int access_ack_edge;
      logic [15:0] address;
      logic [31:0] data;
      bit used;

      lane = round % LANES;
      kind = (round + round / LANES) % 4;
      do begin
        target = $urandom_range(0, 511);
        used = 0;
        foreach (lane_strips[lane][i]) begin
          foreach (lane_cells[lane][j]) begin
            if (target == lane_strips[lane][i] * 16 + lane_cells[lane][j]) begin
              used = 1;
            end
          end
        end
      end while (used);
      case (kind)
        0: address = table_address(lane, TABLE_PEDESTAL, target, $urandom_range(0, 3));
        1: address = table_address(lane, TABLE_GAIN, target, $urandom_range(0, 3));
        2: address = table_address(lane, TABLE_STATE, target, 0);
        default: address = table_address(lane, TABLE_PEDESTAL, lane_strips[lane][1] * 16 + lane_cells[lane][1], $urandom_range(0, 2));
      endcase
      data = $urandom;

      // One to three free cycles after each sample, ending on a sample
      plan.delete();
      while (plan.size() < 150) begin
        cycle_t cycle;
        cycle = empty_cycle();
        random_sample(cycle, $urandom_range(0, 3), lane, 3'b111);
        plan.push_back(cycle);
        plan_cycle++;
        if (plan.size() < 150) begin
          gap_plan(plan, $urandom_range(1, 3));
        end
      end
      if (!plan[plan.size() - 1].valid) begin
        cycle_t cycle;
        cycle = empty_cycle();
        random_sample(cycle, $urandom_range(0, 3), lane, 3'b111);
        plan.push_back(cycle);
        plan_cycle++;
      end

      burst_end_edge = 0;
      fork
        begin
          play(plan);
          burst_end_edge = edge_count;
        end
        begin
          idle(16);
          if (kind == 3) begin
            reg_check(address);
          end else begin
            reg_write(address, data);
          end
          access_ack_edge = last_ack_edge;
        end
      join
      if (access_ack_edge < burst_end_edge + 8) begin
        fail($sformatf("access to 0x%04h acknowledged on edge %0d, while lane %0d had samples in flight until edge %0d",
                       address, access_ack_edge, lane, burst_end_edge + 8));
      end
      drain();
      if (kind != 3) begin
        reg_check(address);
      end
    end

    // Every table word that the bursts used is intact
    progress("bursts after the uploads");
    plan.delete();
    plan_burst(plan, 60, 4'hf, 3'b111, 1);
    play(plan);
    drain();
    check_status(0, 0, 0);
    check_counters();
  endtask

  // Visit every entry of each lane's sets once, without a repeat hazard
  function automatic void plan_visit(ref cycle_t plan[$], input bit [3:0] lanes);
    int longest;
    longest = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane] && lane_strips[lane].size() * lane_cells[lane].size() > longest) begin
        longest = lane_strips[lane].size() * lane_cells[lane].size();
      end
    end
    for (int i = 0; i < longest; i++) begin
      cycle_t cycle;
      int slots[4];
      cycle = empty_cycle();
      shuffle_slots(slots);
      for (int lane = 0; lane < LANES; lane++) begin
        int strips;
        int strip;
        strips = lane_strips[lane].size();
        if (!lanes[lane] || i >= strips * lane_cells[lane].size()) begin
          continue;
        end
        strip = lane_strips[lane][i % strips];
        put_sample(cycle, slots[lane], lane, strip, lane_cells[lane][i / strips], $urandom_range(0, 2), $urandom_range(0, 16383));
        note_strip(lane, strip);
      end
      plan.push_back(cycle);
      plan_cycle++;
    end
  endfunction

  // State clear meeting a burst, and what the clear leaves behind
  task automatic test_clear();
    cycle_t plan[$];
    int full_check;
    logic [31:0] value;

    progress("loading tables");
    prepare_lanes(4'hf, 6, 2, 3'b111, 10, PROFILE_REALISTIC);
    plan_burst(plan, 40, 4'hf, 3'b111, 0);
    play(plan);
    drain();

    full_check = $urandom_range(0, 3);
    for (int base = -4; base <= 48; base += 4) begin
      int start;
      int last_sample;

      // Lane l starts its samples base + l cycles after the clear request
      progress($sformatf("clear meeting bursts at offsets %0d to %0d", base, base + 3));
      plan.delete();
      start = 8;
      for (int i = 0; i < start + base + 3 + 24; i++) begin
        cycle_t cycle;
        int slots[4];
        cycle = empty_cycle();
        shuffle_slots(slots);
        for (int lane = 0; lane < LANES; lane++) begin
          if (i >= start + base + lane && i < start + base + lane + 24) begin
            random_sample(cycle, slots[lane], lane, 3'b111);
          end
        end
        plan.push_back(cycle);
        plan_cycle++;
      end
      exact = 0;
      fork
        play(plan);
        begin
          idle(start - 2);
          for (int lane = 0; lane < LANES; lane++) begin
            model.clear_mode[lane] = CLEAR_UNCERTAIN;
          end
          reg_write(ADDR_CLEAR, 32'hf);
        end
      join
      last_sample = edge_count;

      // The clear ends 512 cycles after the pipeline drains
      idle(560);
      reg_read(ADDR_CLEAR, value);
      expect_equal("CLEAR busy after the clear", value, 0);
      for (int lane = 0; lane < LANES; lane++) begin
        model.clear_done(lane);
        lane_dropping[lane] = 0;
      end
      exact = 1;

      // Dropped samples are counted
      reg_read(ADDR_CLEAR_DROP, value);
      expect_equal("CLEAR_DROP_COUNT", value, model.clear_drop_count + clear_skips);
      if (clear_skips == 0) begin
        fail("the clear dropped no sample");
      end
      model.status[4] = 1;
      check_status(0, 0, 0);
      clear_skips = 0;
      reg_write(ADDR_CLEAR_DROP, 0);
      reg_write(ADDR_STATUS, 32'h10);

      // Every state word reads 0 and the next burst sees zero retention
      if (base == 0) begin
        progress($sformatf("reading every state word of lane %0d", full_check));
        for (int entry = 0; entry < ENTRIES; entry++) begin
          reg_check(table_address(full_check, TABLE_STATE, entry, 0));
        end
      end
      plan.delete();
      plan_visit(plan, 4'hf);
      play(plan);
      drain();
    end

    // A table access waits while its lane clears
    progress("table access during a clear");
    begin
      int clear_edge;
      reg_write(ADDR_CLEAR, 32'h2);
      clear_edge = last_ack_edge;
      reg_read(ADDR_CLEAR, value);
      expect_equal("CLEAR busy during the clear", value, 32'h2);
      check_status(4'h2, 0, 0);
      reg_read(table_address(1, TABLE_STATE, lane_strips[1][0] * 16 + lane_cells[1][0], 0), value);
      if (last_ack_edge - clear_edge < 500) begin
        fail($sformatf("table access to a clearing lane finished after %0d cycles", last_ack_edge - clear_edge));
      end
      expect_equal("state word after the clear", value, 0);
      model.clear_done(1);
      reg_read(ADDR_CLEAR, value);
      expect_equal("CLEAR busy after the clear", value, 0);
    end
    plan.delete();
    plan_visit(plan, 4'hf);
    play(plan);
    drain();
    check_status(0, 0, 0);
    check_counters();
  endtask

  // March C- in mode mbist
  task automatic test_bist();
    bit [11:0] fault_sets[2] = '{12'h808, 12'h042};
    cycle_t plan[$];
    int started;
    int cycles;
    logic [31:0] value;

    progress("mode mbist and core reset");
    @(negedge clk);
    mbist_en = 1;
    core_reset(RESET_CYCLES);
    started = edge_count;

    // Samples are ignored and table accesses have no effect meanwhile
    for (int lane = 0; lane < LANES; lane++) begin
      choose_sets(lane, 4, 2);
    end
    plan_burst(plan, 20, 4'hf, 3'b111, 0);
    fork
      play(plan);
      begin
        reg_read(ADDR_BIST, value);
        expect_equal("BIST while running", value, 0);
        reg_write(table_address(2, TABLE_GAIN, 7, 1), 32'h1234);
        reg_check(table_address(2, TABLE_GAIN, 7, 1));
      end
    join

    cycles = 0;
    while (mbist_done !== 1 && edge_count - started < BIST_OPERATIONS + 1000) begin
      @(negedge clk);
      if (mbist_fail !== 0) begin
        fail("mbist_fail rose");
        break;
      end
    end
    cycles = edge_count - started;
    progress($sformatf("mbist_done after %0d cycles", cycles));
    if (mbist_done !== 1) begin
      fail("mbist_done never rose");
    end else if (cycles < BIST_OPERATIONS) begin
      fail($sformatf("mbist_done after %0d cycles, fewer than the %0d operations", cycles, BIST_OPERATIONS));
    end
    expect_equal("mbist_fail", mbist_fail, 0);
    idle(20);
    expect_equal("mbist_done held", {mbist_done, mbist_fail}, 2'b10);
    reg_read(ADDR_BIST, value);
    expect_equal("BIST register", value, 32'h00010000);
    check_status(0, 1, 0);
    reg_check(table_address(0, TABLE_PEDESTAL, 3, 0));
    model.forget_tables();

    // March C- finds one inverted read bit in the marked macros. The run
    // start has already failed if a macro lacks the bench model.
    foreach (fault_sets[i]) begin
      progress($sformatf("BIST with faulty macros 0x%03h", fault_sets[i]));
      kcal_fault_pkg::faulty = fault_sets[i];
      kcal_fault_pkg::fault_bit = $urandom_range(0, 15);
      core_reset(RESET_CYCLES);
      started = edge_count;
      while (mbist_done !== 1 && edge_count - started < BIST_OPERATIONS + 1000) begin
        @(negedge clk);
      end
      if (mbist_done !== 1) begin
        fail("mbist_done never rose with faulty macros");
      end
      expect_equal("mbist_fail with faulty macros", mbist_fail, 1);
      reg_read(ADDR_BIST, value);
      expect_equal("BIST register with faulty macros", value, 32'h00030000 | 32'(fault_sets[i]));
      check_status(0, 1, 1);
      kcal_fault_pkg::faulty = '0;
    end

    // Reset in the checkerboard half of a failing run, then a full clean run
    progress("rst_n in mid-run, after a faulty macro has failed");
    kcal_fault_pkg::faulty = 12'h001;
    kcal_fault_pkg::fault_bit = $urandom_range(0, 15);
    core_reset(RESET_CYCLES);
    idle(BIST_OPERATIONS * 3 / 4);
    kcal_fault_pkg::faulty = '0;
    core_reset(RESET_CYCLES);
    started = edge_count;
    reg_read(ADDR_BIST, value);
    expect_equal("BIST register after rst_n in mid-run", value, 0);
    while (mbist_done !== 1 && edge_count - started < BIST_OPERATIONS + 1000) begin
      @(negedge clk);
      if (mbist_fail !== 0) begin
        fail("mbist_fail rose in the run after rst_n");
        break;
      end
    end
    cycles = edge_count - started;
    if (mbist_done !== 1) begin
      fail("mbist_done never rose after rst_n in mid-run");
    end else if (cycles < BIST_OPERATIONS) begin
      fail($sformatf("mbist_done %0d cycles after rst_n in mid-run, fewer than the %0d operations", cycles, BIST_OPERATIONS));
    end
    reg_read(ADDR_BIST, value);
    expect_equal("BIST register of the run after rst_n", value, 32'h00010000);
    check_status(0, 1, 0);

    // Back to function mode
    progress("function mode after BIST");
    @(negedge clk);
    mbist_en = 0;
    core_reset(RESET_CYCLES);
    after_core_reset();
    idle(4);
    expect_equal("mbist_done after reset", {mbist_done, mbist_fail}, 2'b00);
    reg_check(ADDR_BIST);
    check_status(0, 0, 0);
    prepare_lanes(4'b1001, 4, 2, 3'b111, 20, PROFILE_REALISTIC);
    plan.delete();
    plan_burst(plan, 40, 4'b1001, 3'b111, 1);
    play(plan);
    drain();
    check_counters();
  endtask

  // Collisions, repeat hazards, illegal gain stage, saturation, disabled lanes
  task automatic test_errors();
    int codes[5] = '{2047, 2048, 2049, 6143, 6144};
    cycle_t plan[$];
    int patterns[$];

    progress("loading tables");
    prepare_lanes(4'hf, 8, 2, 3'b111, 30, PROFILE_WIDE);

    // Every set of two or more slots for one lane
    progress("collisions");
    for (int pattern = 0; pattern < 16; pattern++) begin
      if ($countones(pattern) >= 2) begin
        patterns.push_back(pattern);
      end
    end
    for (int i = 0; i < 66; i++) begin
      cycle_t cycle;
      int lane;
      int pattern;
      int others[$];
      bit first;
      cycle = empty_cycle();
      lane = $urandom_range(0, 3);
      pattern = patterns[i % patterns.size()];
      first = 1;
      for (int slot = 0; slot < 4; slot++) begin
        if (pattern[slot]) begin
          if (first) begin
            random_sample(cycle, slot, lane, 3'b111);
            first = 0;
          end else begin
            put_sample(cycle, slot, lane, $urandom_range(0, 31), $urandom_range(0, 15), $urandom_range(0, 3), $urandom_range(0, 16383));
          end
        end
      end
      for (int other = 0; other < LANES; other++) begin
        if (other != lane) begin
          others.push_back(other);
        end
      end
      others.shuffle();
      for (int slot = 0; slot < 4; slot++) begin
        if (!pattern[slot] && others.size() > 0 && $urandom_range(0, 1)) begin
          random_sample(cycle, slot, others.pop_front(), 3'b111);
        end
      end
      plan.push_back(cycle);
      plan_cycle++;
    end
    play(plan);
    drain();
    check_counters();

    // Returns to a strip one to three cycles later, with illegal gain stages among them
    progress("repeat hazards and illegal gain stage");
    plan.delete();
    for (int i = 0; i < 120; i++) begin
      cycle_t cycle;
      int slots[4];
      cycle = empty_cycle();
      shuffle_slots(slots);
      for (int lane = 0; lane < LANES; lane++) begin
        int strip;
        if ($urandom_range(0, 4) == 0) begin
          continue;
        end
        strip = lane_strips[lane][$urandom_range(0, 2)];
        put_sample(cycle, slots[lane], lane, strip, lane_cells[lane][$urandom_range(0, 1)],
                   $urandom_range(0, 9) == 0 ? 3 : $urandom_range(0, 2), $urandom_range(0, 16383));
        note_strip(lane, strip);
      end
      plan.push_back(cycle);
      plan_cycle++;
    end
    play(plan);
    drain();
    check_counters();

    // Illegal samples in an orderly burst write neither state nor history
    progress("illegal gain stage without hazards");
    plan.delete();
    for (int i = 0; i < 80; i++) begin
      cycle_t cycle;
      int slots[4];
      cycle = empty_cycle();
      shuffle_slots(slots);
      for (int lane = 0; lane < LANES; lane++) begin
        random_sample(cycle, slots[lane], lane, 3'b111);
        if ($urandom_range(0, 3) == 0) begin
          cycle.data[16*slots[lane] + 14 +: 2] = 2'b11;
        end
      end
      plan.push_back(cycle);
      plan_cycle++;
    end
    play(plan);
    drain();

    // Rounding half up and saturation at both ends
    progress("rounding and saturation");
    configure(0, '0, 4'hf);
    reg_write(table_address(1, TABLE_PEDESTAL, 5, 0), 0);
    reg_write(table_address(1, TABLE_GAIN, 5, 0), 1);
    reg_write(table_address(1, TABLE_PEDESTAL, 5, 1), 4096);
    reg_write(table_address(1, TABLE_GAIN, 5, 1), 1);
    reg_write(table_address(1, TABLE_PEDESTAL, 5, 2), 0);
    reg_write(table_address(1, TABLE_GAIN, 5, 2), 16'hffff);
    reg_write(table_address(1, TABLE_PEDESTAL, 6, 0), 16'hffff);
    reg_write(table_address(1, TABLE_GAIN, 6, 0), 16'hffff);
    plan.delete();
    foreach (codes[i]) begin
      for (int stage = 0; stage < 2; stage++) begin
        cycle_t cycle;
        cycle = empty_cycle();
        put_sample(cycle, 2 * stage, 1, 0, 5, stage, codes[i]);
        plan.push_back(cycle);
        plan_cycle++;
        gap_plan(plan, 3);
      end
    end
    for (int i = 0; i < 6; i++) begin
      cycle_t cycle;
      cycle = empty_cycle();
      put_sample(cycle, i % 4, 1, 0, i % 2 ? 5 : 6, i % 2 ? 2 : 0, i < 3 ? 16383 : $urandom_range(0, 16383));
      plan.push_back(cycle);
      plan_cycle++;
      gap_plan(plan, 4);
    end
    play(plan);
    drain();
    configure(1, '1, 4'hf);

    // Samples for a disabled lane are ignored
    progress("disabled lanes");
    for (int disabled = 0; disabled < LANES; disabled++) begin
      bit [3:0] enabled;
      enabled = ~(4'(1 << disabled));
      configure(1, '1, enabled);
      plan.delete();
      plan_burst(plan, 20, 4'hf, 3'b111, 0);
      plan_burst(plan, 2, enabled, 3'b111, 0);
      play(plan);
      drain();
    end
    configure(1, '1, 4'hf);
    check_counters();

    // Sticky status bits clear one at a time, counters on any write
    progress("status and counters");
    check_status(0, 0, 0);
    reg_write(ADDR_STATUS, 32'h0);
    check_status(0, 0, 0);
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      reg_write(ADDR_STATUS, 32'(1 << bit_index));
      check_status(0, 0, 0);
    end
    reg_write(ADDR_COLLISION, $urandom);
    check_counters();
    reg_write(ADDR_HAZARD, $urandom);
    check_counters();
    reg_write(ADDR_ILLEGAL, $urandom);
    check_counters();

    // Counters stop at 0xffff: three collisions a cycle, then four illegal
    // hazard results a cycle that the full stream buffer drops
    progress("counters to their limit");
    plan.delete();
    for (int i = 0; i < 22000; i++) begin
      cycle_t cycle;
      cycle = empty_cycle();
      random_sample(cycle, 0, 0, 3'b111);
      for (int slot = 1; slot < 4; slot++) begin
        put_sample(cycle, slot, 0, $urandom_range(0, 31), 0, 0, 0);
      end
      plan.push_back(cycle);
      plan_cycle++;
    end
    play(plan);
    drain();
    plan.delete();
    for (int i = 0; i < 16400; i++) begin
      cycle_t cycle;
      cycle = empty_cycle();
      for (int lane = 0; lane < LANES; lane++) begin
        put_sample(cycle, lane, lane, lane_strips[lane][0], 0, 3, $urandom_range(0, 16383));
      end
      plan.push_back(cycle);
      plan_cycle++;
    end
    @(negedge clk);
    m_axis_tready = 0;
    play(plan);
    idle(20);
    m_axis_tready = 1;
    drain();
    check_counters();
    expect_equal("saturated counters", {16'(model.collision_count), 16'(model.hazard_count), 16'(model.illegal_count),
                 16'(model.overflow_count)}, 64'hffffffffffffffff);
  endtask

  // Burst ends by idle input cycles, and the empty word after dropped samples
  task automatic test_burst_end();
    cycle_t plan[$];
    logic [31:0] value;

    progress("loading tables");
    prepare_lanes(4'hf, 6, 2, 3'b111, 10, PROFILE_REALISTIC);

    // Gaps of one to seven cycles keep one burst, eight end it
    progress("gaps inside bursts");
    for (int gap = 1; gap <= BURST_GAP + 1; gap++) begin
      int bursts_before;
      bursts_before = model.bursts.size();
      plan.delete();
      plan_burst(plan, 3 + gap % 3, gap % 2 ? 4'b0010 : 4'b1011, 3'b111, gap % 2);
      gap_plan(plan, gap);
      plan_burst(plan, 2 + gap % 4, gap % 3 ? 4'b0100 : 4'b1111, 3'b111, 0);
      play(plan);
      drain();
      if (model.bursts.size() - bursts_before != (gap >= BURST_GAP ? 2 : 1)) begin
        fail($sformatf("gap of %0d cycles gave %0d bursts", gap, model.bursts.size() - bursts_before));
      end
    end

    // Bursts of one to nine samples in one or two lanes
    progress("short bursts");
    for (int size = 1; size <= 9; size++) begin
      plan.delete();
      plan_burst(plan, size, 4'(1 << (size % 4)), 3'b111, 0);
      play(plan);
      drain();
      plan.delete();
      plan_burst(plan, (size + 1) / 2, size % 2 ? 4'b0011 : 4'b1100, 3'b111, 0);
      if (size % 2) begin
        plan_burst(plan, 1, 4'b0001, 3'b111, 0);
      end
      play(plan);
      drain();
    end

    // Back-to-back bursts eight idle cycles apart
    progress("bursts eight idle cycles apart");
    plan.delete();
    for (int burst = 0; burst < 5; burst++) begin
      plan_burst(plan, 1 + burst, 4'(burst + 3), 3'b111, 1);
      gap_plan(plan, BURST_GAP);
    end
    play(plan);
    drain();

    // The last samples of a burst are dropped by a state clear
    progress("burst whose last samples a clear drops");
    reg_write(ADDR_CLEAR, 32'h4);
    model.clear_mode[2] = CLEAR_RUNNING;
    plan.delete();
    plan_burst(plan, 6, 4'b0101, 3'b111, 0);
    plan_burst(plan, 10, 4'b0100, 3'b111, 0);
    gap_plan(plan, BURST_GAP + 2);
    plan_burst(plan, 5, 4'b0100, 3'b111, 0);
    play(plan);
    drain();
    idle(560);
    reg_read(ADDR_CLEAR, value);
    expect_equal("CLEAR busy after the clear", value, 0);
    model.clear_done(2);
    check_counters();
    check_status(0, 0, 0);
    plan.delete();
    plan_visit(plan, 4'b0100);
    play(plan);
    drain();
  endtask

  // Resets alone, together, in mid-traffic and in each cycle of a transfer
  task automatic test_resets();
    cycle_t plan[$];
    logic [31:0] value;
    bit acknowledged;

    progress("loading tables");
    prepare_lanes(4'hf, 6, 2, 3'b111, 0, PROFILE_REALISTIC);

    // Core reset alone in mid-traffic
    progress("rst_n in mid-burst");
    plan_burst(plan, 80, 4'hf, 3'b111, 1);
    fork
      play(plan);
      begin
        idle(30);
        core_reset(RESET_CYCLES);
        reg_transfer(0, ADDR_ID, 0, value, acknowledged, 0, 1);
        expect_equal("ID read in the first cycle after rst_n", value, ID_VALUE);
      end
    join
    drain();
    reg_check(ADDR_CONFIG);
    check_status(0, 0, 0);
    check_counters();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int t = 0; t < NTAP; t++) begin
        reg_check(table_address(lane, TABLE_LANE, t, 0));
      end
    end

    // Register-port reset alone in mid-traffic
    progress("reg_rst_n in mid-burst");
    for (int lane = 0; lane < LANES; lane++) begin
      load_taps(lane, PROFILE_REALISTIC);
    end
    configure(1, '1, 4'hf);
    clear_idle_lanes(4'hf);
    plan.delete();
    plan_burst(plan, 80, 4'hf, 3'b111, 1);
    fork
      play(plan);
      begin
        idle(20);
        register_reset(REG_RESET_CYCLES);
        reg_transfer(0, ADDR_CONFIG, 0, value, acknowledged, 0, 1);
        expect_equal("CONFIG read in the first cycle after reg_rst_n", value, model.config_value());
      end
    join
    drain();

    // A request raised during each reset is served after it
    progress("requests raised in reset");
    fork
      core_reset(RESET_CYCLES * 6);
      begin
        idle(2);
        reg_transfer(1, ADDR_CONFIG, 32'h000000a3, value, acknowledged);
        if (last_ack_edge <= core_release_edge) begin
          fail("acknowledge before rst_n ended");
        end
      end
    join
    model.apply_write(ADDR_CONFIG, 32'h000000a3);
    reg_check(ADDR_CONFIG);
    fork
      register_reset(REG_RESET_CYCLES * 2);
      begin
        @(negedge reg_rst_n);
        #(reg_period);
        reg_transfer(0, ADDR_ID, 0, value, acknowledged, 0, 1);
        expect_equal("ID read raised in reg_rst_n", {acknowledged, value}, {1'b1, ID_VALUE});
      end
    join

    // rst_n in each cycle of a transfer
    progress("rst_n in each cycle of a transfer");
    for (int offset = 0; offset < 64; offset++) begin
      logic [31:0] wanted;
      int kind;
      realtime reset_at;
      realtime ack_at;
      last_ack_time = 1.0e12;
      kind = offset % 3;
      wanted = {24'b0, 4'hf, 4'($urandom)} & CONFIG_READABLE;
      fork
        begin
          case (kind)
            0: reg_transfer(1, ADDR_CONFIG, wanted, value, acknowledged, offset % 4);
            1: reg_transfer(0, ADDR_ID, 0, value, acknowledged, offset % 4);
            default: reg_transfer(1, table_address(offset % 4, TABLE_LANE, 0, 0), wanted, value, acknowledged, offset % 4);
          endcase
          ack_at = last_ack_time;
          if (!acknowledged) begin
            fail("a transfer met by rst_n was not acknowledged");
          end
          if (kind == 1) begin
            expect_equal("ID read met by rst_n", value, ID_VALUE);
          end
        end
        begin
          @(posedge reg_req);
          @(negedge clk);
          idle(offset);
          reset_at = $realtime;
          core_reset(RESET_CYCLES);
        end
      join
      idle(4);

      // Executed after the reset, or before it when it came after the acknowledge
      if (kind == 0) begin
        reg_read(ADDR_CONFIG, value);
        if (value !== wanted && !(reset_at > ack_at && value === CONFIG_RESET)) begin
          fail($sformatf("CONFIG is 0x%0h after rst_n met its write of 0x%0h", value, wanted));
        end
        model.apply_write(ADDR_CONFIG, value);
      end else if (kind == 2) begin
        logic [15:0] address;
        address = table_address(offset % 4, TABLE_LANE, 0, 0);
        reg_read(address, value);
        if (value[15:0] !== wanted[15:0] && !(reset_at > ack_at && value === 0)) begin
          fail($sformatf("tap is 0x%0h after rst_n met its write of 0x%0h", value, wanted[15:0]));
        end
        model.apply_write(address, value);
      end
    end
    reg_check(ADDR_ID);

    // reg_rst_n in each cycle of a transfer, then a request in its first cycle
    progress("reg_rst_n in each cycle of a transfer");
    for (int offset = 0; offset < 64; offset++) begin
      logic [31:0] old_value;
      logic [31:0] wanted;
      logic [31:0] first_read;
      bit completed;
      old_value = model.config_value();
      wanted = {24'b0, 4'hf, 4'($urandom)} & CONFIG_READABLE;
      completed = 0;
      fork
        begin
          reg_transfer(1, ADDR_CONFIG, wanted, value, acknowledged, offset % 3);
          completed = acknowledged;
        end
        begin
          @(posedge reg_req);
          @(negedge clk);
          idle(offset);
          register_reset(REG_RESET_CYCLES);
          reg_transfer(0, ADDR_CONFIG, 0, first_read, acknowledged, 0, 1);
          if (!acknowledged) begin
            fail("request in the first cycle after reg_rst_n was not acknowledged");
          end
        end
      join
      if (first_read !== wanted && (completed || first_read !== old_value)) begin
        fail($sformatf("read after reg_rst_n gave 0x%0h, expected 0x%0h or 0x%0h", first_read, old_value, wanted));
      end
      model.apply_write(ADDR_CONFIG, first_read);
      reg_check(ADDR_CONFIG);
    end

    // Both resets at their minimum lengths from random points of traffic
    progress("both resets together");
    for (int round = 0; round < 8; round++) begin
      plan.delete();
      plan_burst(plan, 60, 4'hf, 3'b111, 1);
      fork
        play(plan);
        begin
          idle($urandom_range(5, 40));
          reg_transfer(1, 16'h0123, $urandom, value, acknowledged);
        end
        begin
          idle($urandom_range(10, 50));
          fork
            core_reset(RESET_CYCLES + round % 2);
            begin
              #(real'($urandom_range(0, 3000)) / 100.0);
              register_reset(REG_RESET_CYCLES);
            end
          join
          if (round % 2) begin
            reg_transfer(0, ADDR_ID, 0, value, acknowledged, 0, 1);
            expect_equal("ID read after both resets", value, ID_VALUE);
          end
        end
      join
      drain();
      reg_check(ADDR_CONFIG);
      check_status(0, 0, 0);
      check_counters();
    end

    // A table write held off by traffic and reg_rst_n, then a new status read
    progress("reg_rst_n while a table write waits for traffic");
    for (int lane = 0; lane < LANES; lane++) begin
      load_taps(lane, PROFILE_REALISTIC);
    end
    configure(1, '1, 4'hf);
    clear_idle_lanes(4'hf);
    begin
      logic [15:0] address;
      logic [31:0] written;
      int burst_end_edge;
      address = table_address(1, TABLE_PEDESTAL, 0, 0);
      foreach (lane_strips[1][i]) begin
        foreach (lane_cells[1][j]) begin
          if (lane_strips[1][i] * 16 + lane_cells[1][j] == 0) begin
            address = table_address(1, TABLE_PEDESTAL, 511, 0);
          end
        end
      end
      written = 32'(16'($urandom));
      plan.delete();
      plan_burst(plan, 2, 4'b0010, 3'b111, 0);
      plan[0].data |= 64'hc000c000c000c000;
      plan_burst(plan, 300, 4'b0010, 3'b111, 0);
      fork
        begin
          play(plan);
          burst_end_edge = edge_count;
        end
        begin
          idle(40);
          reg_transfer(1, address, written, value, acknowledged);
          if (acknowledged) begin
            fail("table write abandoned by reg_rst_n was acknowledged");
          end
        end
        begin
          idle(40);
          @(posedge reg_req);
          repeat (6) begin
            @(negedge reg_clk);
          end
          register_reset(REG_RESET_CYCLES);
          reg_transfer(0, ADDR_STATUS, 0, value, acknowledged, 0, 1);
          if (!acknowledged) begin
            fail("status read after reg_rst_n was not acknowledged");
          end
          expect_equal("STATUS read after reg_rst_n", value, model.status_value(0, 0, 0));
          if (edge_count < burst_end_edge || burst_end_edge == 0) begin
            fail("status read answered before the held table write was done");
          end
        end
      join
      drain();
      model.apply_write(address, written);
      reg_check(address);
    end
    check_counters();
    clear_events();
    plan.delete();
    plan_burst(plan, 40, 4'hf, 3'b111, 1);
    play(plan);
    drain();

    // Every strip history holds results when rst_n meets a full pipeline, and none after it
    progress("strip histories across rst_n");
    begin
      int cell_tag;
      cell_tag = $urandom_range(0, 15);
      for (int lane = 0; lane < LANES; lane++) begin
        for (int strip = 0; strip < 32; strip++) begin
          reg_write(table_address(lane, TABLE_PEDESTAL, strip * 16 + cell_tag, 0), 32'(pick_pedestal(PROFILE_REALISTIC)));
          reg_write(table_address(lane, TABLE_GAIN, strip * 16 + cell_tag, 0), 32'(pick_gain(PROFILE_REALISTIC)));
        end
      end
      for (int round = 0; round < 2; round++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          load_taps(lane, PROFILE_WIDE);
        end
        configure(0, '1, 4'hf);
        plan.delete();
        for (int i = 0; i < (round == 0 ? 64 : 32); i++) begin
          cycle_t cycle;
          int slots[4];
          cycle = empty_cycle();
          shuffle_slots(slots);
          for (int lane = 0; lane < LANES; lane++) begin
            int strip;
            strip = (i + 8 * lane) % 32;
            put_sample(cycle, slots[lane], lane, strip, cell_tag, 0, $urandom_range(0, 16383));
            note_strip(lane, strip);
          end
          plan.push_back(cycle);
          plan_cycle++;
        end
        if (round == 0) begin
          fork
            play(plan);
            begin
              idle(58);
              core_reset(RESET_CYCLES);
            end
          join
          after_core_reset();
        end else begin
          play(plan);
        end
        drain();
      end
    end
  endtask

  // State reads that meet the write-back of a sample of the same cell
  task automatic test_state_read();
    int lanes[2];
    int first_start;
    int last_start;
    int longest_train;

    lanes[0] = 0;
    lanes[1] = $urandom_range(1, 3);
    progress($sformatf("loading lanes %0d and %0d", lanes[0], lanes[1]));
    prepare_lanes(4'((1 << lanes[0]) | (1 << lanes[1])), 6, 2, 3'b111, 10, PROFILE_REALISTIC);

    // A sample that enters L0 on edge 1 is read on port A on edge 2 and
    // written back on port B on edge 8. A read that waits behind a train of
    // n samples, the target first, finds port A free on edge n + 2, so trains
    // of 1 to 10 samples put it from five edges before the write-back to four
    // after it. Only a command that reaches the lane on the edge before the
    // target enters L0 waits behind the train. An earlier train makes the top
    // hold the command until the lane is idle, and a later one lets the read
    // go first. The register-port latency in core cycles is not specified.
    // Here that command lands at start 4, so starts 2 to 6 are swept, and the
    // run fails if no start held the read behind the train.
    first_start = 2;
    last_start = 6;
    longest_train = 10;
    progress($sformatf("reads give the word before (b) or after (a) the sample, trains of 1 to %0d samples", longest_train));

    foreach (lanes[i]) begin
      int lane;
      lane = lanes[i];
      for (int target = 0; target < 3; target++) begin
        int strip;
        int cell_tag;
        int entry;
        int others[$];
        logic [15:0] address;
        bit held;

        strip = lane_strips[lane][target];
        cell_tag = lane_cells[lane][target % 2];
        entry = strip * 16 + cell_tag;
        address = table_address(lane, TABLE_STATE, entry, 0);
        foreach (lane_strips[lane][k]) begin
          if (k != target) begin
            others.push_back(lane_strips[lane][k]);
          end
        end
        held = 0;

        for (int start = first_start; start <= last_start; start++) begin
          string reads;
          bit early;
          reads = "";
          for (int length = 1; length <= longest_train; length++) begin
            cycle_t plan[$];
            logic [15:0] sample;
            logic [15:0] old_word;
            logic [15:0] new_word;
            logic [31:0] value;
            logic [31:0] wanted;
            bit known;
            int tries;

            // Load a state word that the sample's result replaces
            reg_write(address, 32'(16'($urandom)));
            tries = 0;
            do begin
              sample = {2'($urandom_range(0, 2)), 14'($urandom_range(0, 16383))};
              known = model.lanes[lane].state_around(sample, strip, cell_tag, model.retention_en, model.tap_en, old_word,
                                                     new_word);
              tries++;
            end while (known && (new_word == old_word || new_word == ~old_word) && tries < 20);
            if (!known || new_word == old_word || new_word == ~old_word) begin
              fail($sformatf("no sample on lane %0d entry %0d changes its state word 0x%04h", lane, entry, old_word));
            end

            // Send the target first, then samples of the other strips
            for (int k = 0; k < length; k++) begin
              cycle_t cycle;
              cycle = empty_cycle();
              if (k == 0) begin
                put_sample(cycle, $urandom_range(0, 3), lane, strip, cell_tag, int'(sample[15:14]), int'(sample[13:0]));
              end else begin
                put_sample(cycle, $urandom_range(0, 3), lane, others[(k - 1) % others.size()],
                           lane_cells[lane][$urandom_range(0, 1)], $urandom_range(0, 2), $urandom_range(0, 16383));
              end
              plan.push_back(cycle);
              plan_cycle++;
            end
            idle(16);

            fork
              reg_read(address, value);
              begin
                @(posedge reg_req);
                @(posedge reg_clk);
                @(posedge reg_clk);
                @(posedge clk);
                idle(start);
                play(plan);
              end
            join
            drain();

            // Exactly the word before or after the sample
            if (value === {16'b0, old_word}) begin
              reads = {reads, "b"};
            end else if (value === {16'b0, new_word}) begin
              reads = {reads, "a"};
            end else begin
              reads = {reads, "x"};
              fail($sformatf("state read of lane %0d entry %0d behind %0d samples from start %0d gave 0x%08h, %s",
                             lane, entry, length, start, value,
                             $sformatf("not the word before (0x%04h) or after (0x%04h) the sample", old_word, new_word)));
            end
            if (!model.expect_read(address, wanted) || wanted !== {16'b0, new_word}) begin
              fail($sformatf("model state of lane %0d entry %0d is 0x%08h after the sample, not 0x%04h", lane, entry, wanted,
                             new_word));
            end
          end
          progress($sformatf("lane %0d strip %0d cell %0d, start %0d: %s", lane, strip, cell_tag, start, reads));

          // Count a row as held when a train of two or more samples still
          // leaves the word before and a longer one does not. A lone sample
          // does not count, because the top can send the command on the edge
          // after the crossbar sent the sample, before the lane's busy flag
          // reaches it.
          early = 0;
          for (int k = 1; k < reads.len(); k++) begin
            if (reads[k] == "b") begin
              early = 1;
            end else if (early) begin
              held = 1;
            end
          end
        end
        if (!held) begin
          fail($sformatf("no train held the state read of lane %0d entry %0d, so no read met the write-back", lane, entry));
        end
      end
    end
    check_status(0, 0, 0);
    check_counters();
  endtask

  // Each run has its own process, so that each coroutine stays small enough to compile
  initial begin
    @(run_start);
    case (test_name)
      "workload", "idle", "one_lane", "single_cell", "backpressure", "upload", "clear", "bist", "errors", "resets",
      "burst_end", "state_read": ;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        -> run_done;
      end
    endcase
  end

  initial begin
    @(run_start);
    if (test_name == "workload") begin
      test_workload();
      -> run_done;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "idle") begin
      test_idle();
      -> run_done;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "one_lane") begin
      test_one_lane();
      -> run_done;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "single_cell") begin
      test_single_cell();
      -> run_done;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "backpressure") begin
      test_backpressure();
      -> run_done;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "upload") begin
      test_upload();
      -> run_done;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "clear") begin
      test_clear();
      -> run_done;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "bist") begin
      test_bist();
      -> run_done;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "errors") begin
      test_errors();
      -> run_done;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "resets") begin
      test_resets();
      -> run_done;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "burst_end") begin
      test_burst_end();
      -> run_done;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "state_read") begin
      test_state_read();
      -> run_done;
    end
  end
