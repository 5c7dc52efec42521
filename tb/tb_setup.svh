// Reset, configuration and counters

  // Circuit context fields
  static function int field_head(logic [63:0] word);  return int'(word[9:0]);   endfunction
  static function int field_tail(logic [63:0] word);  return int'(word[19:10]); endfunction
  static function int field_depth(logic [63:0] word); return int'(word[30:20]); endfunction
  static function int field_limit(logic [63:0] word); return int'(word[41:31]); endfunction
  static function int field_path(logic [63:0] word);  return int'(word[49:42]); endfunction
  static function bit field_linked(logic [63:0] word); return word[60]; endfunction

  // Mirrors of the chip's configuration after a reset
  static function void engine_registers_reset(realtime t_lo, realtime t_hi);
    mask_shadow = '1;
    weight_shadow = 32'h0001_0101;
    for (int p = PARAM_G; p < PARAM_S + 1; p++)
      if (param_now[p] != 0)
        param_change(p, 0, t_lo, t_hi);
  endfunction

  static function void contexts_cleared(realtime t_lo, realtime t_hi);
    for (int i = 0; i < CIRCUITS; i++) begin
      circuit_path[i] = 0;
      circuit_limit[i] = 0;
      if (param_now[PARAM_LIMIT + i] != 0)
        param_change(PARAM_LIMIT + i, 0, t_lo, t_hi);
    end
    for (int p = 0; p < PATHS; p++)
      path_class[p] = 0;
  endfunction

  // Cells still inside the chip at a core reset are lost and must never leave after it
  static function void cells_lost_at(realtime t_reset);
    for (int k = 0; k < cells.size(); k++) begin
      if (cells[k].left == 0 && cells[k].t_first != 0.0 && cells[k].t_first < t_reset) begin
        if (cells[k].leave == 1)
          cells[k].leave = -1;
        if (cells[k].dead_after == 0.0)
          cells[k].dead_after = t_reset + core_period;
      end
    end
  endfunction

  // Assert rst_n now; the mirrors take their reset values at once
  static function void chip_reset_assert();
    core_reset_allowed = 1'b1;
    rst_n = 1'b0;
    in_edges = 0;
    reset_assert_time = $realtime;
    ring_abort();
    cells_lost_at($realtime);
    engine_registers_reset($realtime, $realtime);
    contexts_cleared($realtime, $realtime);
  endfunction

  static function void chip_reset_release();
    rst_n = 1'b1;
    chip_epoch = $realtime;
    engine_epoch = $realtime;
  endfunction

  static task chip_reset(realtime length);
    chip_reset_assert();
    #(length);
    chip_reset_release();
    note($sformatf("rst_n low for %0.1f ns", length));
  endtask

  // Wait for out_clk to run again after a core reset
  static task wait_egress_running(realtime since);
    realtime limit;
    limit = $realtime + 20000.0;
    while (egress_restart_time <= since && $realtime < limit)
      @(posedge clk_core);
    check(egress_restart_time > since, "out_clk did not restart after the core reset");
    core_reset_allowed = 1'b0;
  endtask

  static task wait_engine_ready(output bit cold);
    logic [63:0] value;
    int tries;
    value = '0;
    for (tries = 0; tries < 12 && !value[0]; tries++)
      reg_read(REG_STATUS, value);
    check(value[0] == 1'b1, "engine not ready after its sweep");
    cold = value[1];
  endtask


  // Read ID and wait for the end of the rst_n sweep
  static task identify_chip();
    logic [63:0] value;
    batch_read(REG_ID);
    batch_read(REG_STATUS);
    run_checks();
    value = ring_batch_values[0];
    check(value[63:32] == CHIP_ID_MAGIC[63:32] && value[31:8] == 24'd0, $sformatf("ID reads %h", value));
    line_entries = int'(value[7:0]);
    check(line_entries >= 3 && line_entries <= 6, $sformatf("LINE_ENTRIES reads %0d", line_entries));
    if (line_entries < 3 || line_entries > 6)
      line_entries = 4;
    value = ring_batch_values[1];

    // Poll STATUS with the loop condition: Verilator drops a task's output after a break
    for (int tries = 0; tries < 12 && !value[0]; tries++)
      reg_read(REG_STATUS, value);
    check(value[1:0] == 2'b11, $sformatf("STATUS reads %h after the rst_n sweep", value));
    note($sformatf("engine ready, LINE_ENTRIES %0d", line_entries));
  endtask

  // Apply rst_n at the start of every run and wait for the engine
  static task start_run();
    for (int i = 0; i < CIRCUITS; i++)
      last_out_cell[i] = -1;
    param_reset_all();
    core_reset_allowed = 1'b1;
    egress_checks = 1'b1;
    #(200.0 + $urandom_range(20000) / 1000.0);
    rst_n = 1'b1;
    chip_epoch = $realtime;
    engine_epoch = $realtime;
    engine_registers_reset(0.0, $realtime);
    contexts_cleared(0.0, $realtime);
    wait_egress_running(0.0);
    identify_chip();
  endtask

  // Apply rst_n between the parts of a run and wait for the engine
  static task restart_chip();
    ring_flush();
    chip_reset(250.0);
    wait_egress_running(chip_epoch);
    identify_chip();
  endtask

  // Bound on when a queued frame has acted
  static function realtime ring_horizon();
    return $realtime + (ring_tx_queue.size() + 3) * (RING_BITS + RING_GAP) * ring_period;
  endfunction

  static function void set_mask(logic [63:0] mask);
    if (mask_shadow !== mask) begin
      void'(reg_post(ENG_MASK, mask));
      mask_shadow = mask;
    end
  endfunction

  // With MASK at its reset value the whole word is written, which an unlinked context accepts
  static function void setup_circuit(int circuit, int path, int limit);
    if (mask_shadow !== '1)
      set_mask(MASK_CIRCUIT_SETUP);
    void'(reg_post(ENG_CIRCUIT + circuit, (64'(path) << 42) | (64'(limit) << 31)));
    circuit_path[circuit] = path;
    circuit_limit[circuit] = limit;
    param_change(PARAM_LIMIT + circuit, limit, $realtime, ring_horizon());
  endfunction

  static function void setup_path(int path, int class_id);
    if (mask_shadow !== '1)
      set_mask(MASK_PATH_CLASS);
    void'(reg_post(ENG_PATH + path, 64'(class_id) << 28));
    path_class[path] = class_id;
  endfunction

  static function void post_pool(int param, int value);
    logic [15:0] address;
    if (param >= PARAM_G && param < PARAM_C)
      address = ENG_GUARANTEE + 16'(param - PARAM_G);
    else if (param >= PARAM_C && param < PARAM_S)
      address = ENG_CAP + 16'(param - PARAM_C);
    else
      address = ENG_COMMON_SIZE;
    void'(reg_post(address, 64'(value)));
    param_change(param, value, $realtime, ring_horizon());
  endfunction

  static function void post_weights(int w1, int w2, int w3);
    weight_shadow = (w3 << 16) | (w2 << 8) | w1;
    void'(reg_post(ENG_WEIGHT, 64'(weight_shadow)));
  endfunction

  // Change a pool setting under traffic, noting when it can take effect
  static task change_pool(int param, int value);
    logic [15:0] address;
    realtime t_lo;
    int result;
    if (param >= PARAM_G && param < PARAM_C)
      address = ENG_GUARANTEE + 16'(param - PARAM_G);
    else if (param >= PARAM_C && param < PARAM_S)
      address = ENG_CAP + 16'(param - PARAM_C);
    else
      address = ENG_COMMON_SIZE;
    t_lo = $realtime;
    reg_write(address, 64'(value), result);
    check(result == 0, $sformatf("pool write to %h gave result %0d", address, result));
    param_change(param, value, t_lo, $realtime);
  endtask

  static task change_limit(int circuit, int limit, output int result);
    realtime t_lo;
    if (mask_shadow !== MASK_LIMIT) begin
      reg_write_expect(ENG_MASK, MASK_LIMIT, 0, "MASK");
      mask_shadow = MASK_LIMIT;
    end
    t_lo = $realtime;
    reg_write(ENG_CIRCUIT + circuit, 64'(limit) << 31, result);
    if (result == 0) begin
      circuit_limit[circuit] = limit;
      param_change(PARAM_LIMIT + circuit, limit, t_lo, $realtime);
    end
  endtask

  // Counters against the cells sent since a reset
  static task counter_expect(logic [15:0] address, int low, int high, string what);
    expect_range(address, low, high, what);
    run_checks();
  endtask

  static function void chip_counts(realtime since, output int in_low, output int in_high,
                                      output int nobuf_low, output int nobuf_high,
                                      output int parity, output int length);
    in_low = 0;
    in_high = 0;
    nobuf_low = 0;
    nobuf_high = 0;
    parity = 0;
    length = 0;
    foreach (cells[k]) begin
      if (cells[k].t_first < since || cells[k].t_first == 0.0)
        continue;
      if (cells[k].kind == KIND_PARITY)
        parity++;
      if (cells[k].kind == KIND_SHORT || cells[k].kind == KIND_LONG)
        length++;
      if (cells[k].offer == 1)
        in_low++;
      if (cells[k].offer != 0 && !(cells[k].kind == KIND_PARITY || cells[k].kind == KIND_SHORT))
        in_high++;
      if (cells[k].nobuffer == 1)
        nobuf_low++;
      if (cells[k].nobuffer != 0 && cells[k].offer != 1)
        nobuf_high++;
    end
  endfunction

  static function void expect_chip_counters(string what);
    int in_low;
    int in_high;
    int nobuf_low;
    int nobuf_high;
    int parity;
    int length;
    chip_counts(chip_epoch, in_low, in_high, nobuf_low, nobuf_high, parity, length);
    expect_range(REG_CELLS_IN, in_low, in_high, {what, " CELLS_IN"});
    expect_range(REG_CELLS_OUT, out_cells_since(chip_epoch), out_cells_since(chip_epoch) + out_cells_cut,
                 {what, " CELLS_OUT"});
    expect_range(REG_NO_BUFFER_DROPS, nobuf_low, nobuf_high, {what, " NO_BUFFER_DROPS"});
  endfunction

  static function int out_cells_since(realtime since);
    int count;
    count = 0;
    foreach (out_log[i])
      if (out_log[i].t_launch >= since)
        count++;
    return count;
  endfunction

  // Accept and discard counters against the cells that left
  static function void expect_engine_counters(int first, int last, bit [3:0] classes, string what);
    int accepted[CLASSES];
    int discarded[CLASSES];
    count_outcomes(first, last, accepted, discarded);
    for (int c = 0; c < CLASSES; c++) begin
      if (!classes[c])
        continue;
      expect_range(ENG_ACCEPT + 16'(c), accepted[c], accepted[c], $sformatf("%s ACCEPT_COUNT[%0d]", what, c));
      if (discarded[c] > 0)
        expect_range(ENG_DISCARD + 16'(c), discarded[c], discarded[c], $sformatf("%s DISCARD_COUNT[%0d]", what, c));
    end
  endfunction

  // Idle engine: nothing held and every line free
  static function void expect_engine_idle(string what, bit [3:0] classes, bit common);
    expect_value(ENG_STATUS, 64'h7FF_0000, 64'(BUFFER_LINES) << 16, {what, " free lines at idle"});
    for (int c = 0; c < CLASSES; c++)
      if (classes[c])
        expect_value(ENG_OCCUPANCY + 16'(c), 64'h7FF, 64'd0, $sformatf("%s OCCUPANCY[%0d]", what, c));
    if (common)
      expect_value(ENG_COMMON_USE, 64'h7FF, 64'd0, {what, " COMMON_USE"});
  endfunction
