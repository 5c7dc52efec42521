// Cell traffic and scoreboard

  // Cell records
  static function int new_cell(int circuit, int kind);
    cell_t c;
    int index;
    index = cells.size();
    c.circuit = circuit;
    c.class_id = path_class[circuit_path[circuit]];
    c.line[31:0] = {index[21:0], circuit[9:0]};
    c.line[63:32] = {8'h00, 2'b00, circuit[9:0], 12'h000} ^ $urandom();
    for (int w = 2; w < CELL_WORDS; w++)
      c.line[32 * w +: 32] = $urandom();
    c.kind = kind;
    c.offer = (kind == KIND_GOOD || kind == KIND_LONG) ? 1 : 0;
    c.leave = -1;
    c.order = 1'b1;
    c.rule = 1'b0;
    c.nobuffer = 0;
    c.t_first = 0.0;
    c.first_edge = 0;
    c.t_last = 0.0;
    c.dead_after = 0.0;
    c.left = 0;
    c.t_launch = 0.0;
    cells.push_back(c);
    return index;
  endfunction

  static function void push_word(logic [31:0] data, bit soc, bit bad_parity, int cell_index, int word);
    in_item_t item;
    item.data = data;
    item.soc = soc;
    item.valid = 1'b1;
    item.bad_parity = bad_parity;
    item.cell_index = cell_index;
    item.word = word;
    in_queue.push_back(item);
    if (in_gap_percent > 0 && $urandom_range(99) < in_gap_percent)
      push_idle($urandom_range(3, 1));
  endfunction

  static function void push_idle(int count);
    in_item_t item;
    item.valid = 1'b0;
    item.cell_index = -1;
    item.word = -1;
    for (int i = 0; i < count; i++) begin
      item.data = in_noise ? $urandom() : 32'd0;
      item.soc = in_noise ? $urandom_range(1) : 1'b0;
      item.bad_parity = in_noise ? $urandom_range(1) : 1'b0;
      in_queue.push_back(item);
    end
  endfunction

  // Queue a cell; extra is the short length, the long overrun or the bad parity word
  static function int queue_cell(int circuit, int kind = KIND_GOOD, int extra = 0);
    int index;
    int words;
    index = new_cell(circuit, kind);
    words = (kind == KIND_SHORT) ? extra : CELL_WORDS;
    for (int w = 0; w < words; w++)
      push_word(cells[index].line[32 * w +: 32], w == 0, kind == KIND_PARITY && w == extra, index, w);
    if (kind == KIND_LONG)
      for (int w = 0; w < extra; w++)
        push_word($urandom(), 1'b0, 1'b0, index, CELL_WORDS + w);
    return index;
  endfunction

  static task wait_ingress_idle();
    while (in_queue.size() > 0)
      @(posedge in_clk);
    @(posedge in_clk);
    @(posedge in_clk);
  endtask

  // Drive in_data 1 ns after each in_clk edge and note when words are sampled
  static task run_ingress_driver();
    in_item_t driven;
    in_item_t idle;
    idle.data = '0;
    idle.soc = 1'b0;
    idle.valid = 1'b0;
    idle.bad_parity = 1'b0;
    idle.cell_index = -1;
    idle.word = -1;
    driven = idle;
    forever begin
      @(posedge in_clk);
      in_edges = (rst_n === 1'b1) ? in_edges + 1 : 0;
      if (driven.valid && driven.cell_index >= 0) begin
        in_word_time = $realtime;
        in_word_cell = driven.cell_index;
        in_word_index = driven.word;
        if (driven.word == 0) begin
          cells[driven.cell_index].t_first = $realtime;
          cells[driven.cell_index].first_edge = in_edges;
        end
        if (driven.word == CELL_WORDS - 1 || (cells[driven.cell_index].kind == KIND_SHORT && driven.word == 0))
          cells[driven.cell_index].t_last = $realtime;
      end
      #1;
      if (in_queue.size() > 0 && (in_hold_edges == 0 || (rst_n === 1'b1 && in_edges >= in_hold_edges)))
        driven = in_queue.pop_front();
      else
        driven = idle;
      in_data = driven.data;
      in_soc = driven.soc;
      in_valid = driven.valid;
      in_parity = ~(^driven.data) ^ driven.bad_parity;
    end
  endtask

  // Egress monitor, sampled at the falling edge of clk_core
  static task run_egress_monitor();
    logic [447:0] line;
    int words;
    logic clock_before;
    bit stopped;
    int low_edges;

    words = 0;
    clock_before = 1'b0;
    stopped = 1'b0;
    low_edges = 0;
    forever begin
      @(negedge clk_core);
      if (!egress_checks) begin
        clock_before = out_clk;
        low_edges = 0;
        words = 0;
        continue;
      end
      if (rst_n !== 1'b1) begin
        check(out_clk === 1'b0 && out_valid === 1'b0, "out_clk or out_valid not held low in chip reset");
      end
      if (out_clk === clock_before) begin
        if (!stopped) begin
          stopped = 1'b1;
          egress_stop_time = $realtime;
          if (!core_reset_allowed)
            error("out_clk stopped outside a core reset");
          check(out_clk === 1'b0, "out_clk stopped high");
          if (words > 0) begin
            out_cells_cut++;
            if (!core_reset_allowed)
              error($sformatf("cell cut after %0d words", words));
            words = 0;
          end
        end
        check(out_valid === 1'b0, "out_valid set while out_clk is stopped");
      end else if (out_clk === 1'b1) begin
        if (stopped) begin
          stopped = 1'b0;
          egress_restart_time = core_edge_time;
          egress_low_cycles = low_edges;
        end
        take_word(core_edge_time, line, words);
      end else if (out_clk !== 1'b0) begin
        error("out_clk is unknown");
      end
      clock_before = out_clk;
      low_edges = (out_clk === 1'b0) ? low_edges + 1 : 0;
    end
  endtask

  static task take_word(realtime launch_time, inout logic [447:0] line, inout int words);
    check((^{out_data, out_parity}) === 1'b1,
          $sformatf("egress parity wrong: data %h parity %b", out_data, out_parity));
    if (out_valid === 1'b1) begin
      last_out_word_time = launch_time;
      if (out_soc === 1'b1) begin
        if (words > 0) begin
          out_cells_cut++;
          if (!core_reset_allowed)
            error($sformatf("out_soc after %0d words of a cell", words));
        end
        words = 0;
        out_launch = launch_time;
      end else if (words == 0) begin
        error($sformatf("egress word %h without out_soc", out_data));
        return;
      end
      line[32 * words +: 32] = out_data;
      words++;
      if (words == CELL_WORDS) begin
        cell_out(line, out_launch);
        words = 0;
      end
    end else if (out_valid === 1'b0) begin
      check(out_data === 32'd0 && out_soc === 1'b0 && out_parity === 1'b1,
            $sformatf("idle egress bus not clean: data %h soc %b parity %b", out_data, out_soc, out_parity));
      if (words > 0) begin
        if (!core_reset_allowed)
          error($sformatf("gap after %0d words of a cell", words));
        out_cells_cut++;
        words = 0;
      end
    end else begin
      error("out_valid is unknown");
    end
  endtask

  // Check a cell that left against the one that was sent
  static function void cell_out(logic [447:0] line, realtime launch);
    int index;
    int circuit;
    out_record_t record;

    index = int'(line[31:10]);
    circuit = int'(line[9:0]);
    out_cells_total++;
    check_count++;
    if (index >= cells.size()) begin
      error($sformatf("cell with unknown tag %h left", line[31:0]));
      return;
    end
    if (cells[index].line !== line) begin
      for (int w = 0; w < CELL_WORDS; w++)
        if (cells[index].line[32 * w +: 32] !== line[32 * w +: 32]) begin
          error($sformatf("cell %0d left corrupted: word %0d is %h, sent %h",
                          index, w, line[32 * w +: 32], cells[index].line[32 * w +: 32]));
          break;
        end
      return;
    end
    if (cells[index].kind == KIND_PARITY || cells[index].kind == KIND_SHORT)
      error($sformatf("malformed cell %0d left", index));
    if (cells[index].left > 0)
      error($sformatf("cell %0d of circuit %0d left twice", index, circuit));
    if (cells[index].leave == 0)
      error($sformatf("cell %0d of circuit %0d left, but must not", index, circuit));
    if (cells[index].dead_after > 0.0 && launch > cells[index].dead_after)
      error($sformatf("cell %0d of circuit %0d left after the core reset that should have lost it", index, circuit));
    if (cells[index].order && last_out_cell[circuit] > index)
      error($sformatf("cell %0d of circuit %0d left after cell %0d of the same circuit", index, circuit,
                      last_out_cell[circuit]));
    if (last_out_cell[circuit] < index)
      last_out_cell[circuit] = index;
    cells[index].left++;
    cells[index].t_launch = launch;
    record.cell_index = index;
    record.class_id = cells[index].class_id;
    record.t_launch = launch;
    out_log.push_back(record);
  endfunction

  // Wait until the ingress is idle and the egress has been quiet for a few cell times
  static task drain();
    realtime quiet;
    wait_ingress_idle();
    quiet = (line_entries + 4) * CELL_CYCLES * core_period;
    do begin
      #(quiet / 4.0);
    end while ($realtime - last_out_word_time < quiet);
  endtask

  // Cells that must or must not leave
  static task check_cells_left(int first, int last, string what);
    int missing;
    int total;
    missing = 0;
    total = 0;
    for (int k = first; k <= last && k < cells.size(); k++) begin
      if (cells[k].leave == 1) begin
        total++;
        if (cells[k].left != 1) begin
          missing++;
          if (missing <= 5)
            error($sformatf("%s: cell %0d of circuit %0d (word 13 at %0.1f ns) did not leave", what, k,
                            cells[k].circuit, cells[k].t_last));
        end
      end
    end
    check(missing == 0, $sformatf("%s: %0d of %0d cells missing", what, missing, total));
  endtask

  static function void expect_leave(int first, int last, int leave);
    for (int k = first; k <= last && k < cells.size(); k++)
      cells[k].leave = leave;
  endfunction

  static function void param_reset_all();
    param_changes.delete();
    for (int p = 0; p < PARAM_COUNT; p++) begin
      param_now[p] = 0;
      param_start[p] = 0;
    end
  endfunction

  static function void param_change(int param, int value, realtime t_lo, realtime t_hi);
    change_t change;
    change.param = param;
    change.t_lo = t_lo;
    change.t_hi = t_hi;
    change.old_value = param_now[param];
    change.new_value = value;
    param_changes.push_back(change);
    param_now[param] = value;
  endfunction

  static function void param_range(int param, realtime t_lo, realtime t_hi, output int low, output int high);
    int value;
    value = param_start[param];
    low = 32'h7fffffff;
    high = -1;
    foreach (param_changes[i]) begin
      if (param_changes[i].param != param)
        continue;
      if (param_changes[i].t_hi < t_lo) begin
        value = param_changes[i].new_value;
      end else if (param_changes[i].t_lo <= t_hi) begin
        low = (param_changes[i].old_value < low) ? param_changes[i].old_value : low;
        low = (param_changes[i].new_value < low) ? param_changes[i].new_value : low;
        high = (param_changes[i].old_value > high) ? param_changes[i].old_value : high;
        high = (param_changes[i].new_value > high) ? param_changes[i].new_value : high;
      end
    end
    low = (value < low) ? value : low;
    high = (value > high) ? value : high;
  endfunction

  static function bit pool_admits(int held, int used, int guarantee, int cap, int common);
    return (held < guarantee) || ((held - guarantee) < cap && used < common);
  endfunction

  static function int cbr_launched(realtime t_lo, realtime t_hi);
    int count;
    count = 0;
    foreach (out_log[i])
      if (out_log[i].class_id == 0 && out_log[i].t_launch >= t_lo && out_log[i].t_launch < t_hi)
        count++;
    return count;
  endfunction

  // Judge every cell marked for the rule whose outcome the bounds decide
  static task check_admission(int first, int last, string what);
    int held_low[CLASSES];
    int held_high[CLASSES];
    int admitted[CLASSES];
    int gone_low[CLASSES];
    int gone_high[CLASSES];
    int g_low[CLASSES];
    int g_high[CLASSES];
    int c_low;
    int c_high;
    int s_low;
    int s_high;
    int limit_low;
    int limit_high;
    int depth_low;
    int depth_high;
    int used_low;
    int used_high;
    int circuit_admitted;
    int circuit_gone_low;
    int circuit_gone_high;
    int decided;
    int open;
    int class_id;
    realtime decide_by;
    realtime gone_by;
    bit must_admit;
    bit must_discard;

    decided = 0;
    open = 0;
    for (int k = first; k <= last && k < cells.size(); k++) begin
      if (!cells[k].rule || cells[k].offer != 1)
        continue;
      class_id = cells[k].class_id;
      decide_by = cells[k].t_last + DECIDE_CYCLES * core_period;
      gone_by = decide_by + ((line_entries + 1) * CELL_CYCLES + 16) * core_period;
      gone_by += CELL_CYCLES * core_period *
                 cbr_launched(cells[k].t_last, cells[k].t_last + (line_entries + 12) * CELL_CYCLES * core_period);
      for (int c = 0; c < CLASSES; c++) begin
        admitted[c] = 0;
        gone_low[c] = 0;
        gone_high[c] = 0;
      end
      circuit_admitted = 0;
      circuit_gone_low = 0;
      circuit_gone_high = 0;
      for (int j = first; j < k; j++) begin
        if (cells[j].offer != 1 || cells[j].left == 0)
          continue;
        admitted[cells[j].class_id]++;
        if (cells[j].t_launch < cells[k].t_last)
          gone_low[cells[j].class_id]++;
        if (cells[j].t_launch < gone_by)
          gone_high[cells[j].class_id]++;
        if (cells[j].circuit == cells[k].circuit) begin
          circuit_admitted++;
          if (cells[j].t_launch < cells[k].t_last)
            circuit_gone_low++;
          if (cells[j].t_launch < gone_by)
            circuit_gone_high++;
        end
      end
      used_low = 0;
      used_high = 0;
      for (int c = 0; c < CLASSES; c++) begin
        held_high[c] = admitted[c] - gone_low[c];
        held_low[c] = admitted[c] - gone_high[c];
        param_range(PARAM_G + c, cells[k].t_last, decide_by, g_low[c], g_high[c]);
        used_high += (held_high[c] > g_low[c]) ? held_high[c] - g_low[c] : 0;
        used_low += (held_low[c] > g_high[c]) ? held_low[c] - g_high[c] : 0;
      end
      param_range(PARAM_C + class_id, cells[k].t_last, decide_by, c_low, c_high);
      param_range(PARAM_S, cells[k].t_last, decide_by, s_low, s_high);
      param_range(PARAM_LIMIT + cells[k].circuit, cells[k].t_last, decide_by, limit_low, limit_high);
      depth_high = circuit_admitted - circuit_gone_low;
      depth_low = circuit_admitted - circuit_gone_high;
      must_admit = depth_high < limit_low && pool_admits(held_high[class_id], used_high, g_low[class_id], c_low, s_low);
      must_discard = depth_low >= limit_high || !pool_admits(held_low[class_id], used_low, g_high[class_id], c_high, s_high);
      if (must_admit || must_discard)
        decided++;
      else
        open++;
      if (must_admit && cells[k].left == 0)
        error($sformatf("%s: cell %0d (circuit %0d, class %0d) discarded, but the rule admits it: n %0d, G %0d, C %0d, U %0d, S %0d, depth %0d, limit %0d",
                        what, k, cells[k].circuit, class_id, held_high[class_id], g_low[class_id], c_low,
                        used_high, s_low, depth_high, limit_low));
      if (must_discard && cells[k].left > 0)
        error($sformatf("%s: cell %0d (circuit %0d, class %0d) admitted, but the rule discards it: n %0d, G %0d, C %0d, U %0d, S %0d, depth %0d, limit %0d",
                        what, k, cells[k].circuit, class_id, held_low[class_id], g_high[class_id], c_high,
                        used_low, s_high, depth_low, limit_high));
      check_count++;
    end
    note($sformatf("%s: admission rule decided %0d cells, %0d left open by timing", what, decided, open));
  endtask

  static function void count_outcomes(int first, int last, output int accepted[CLASSES], output int discarded[CLASSES]);
    for (int c = 0; c < CLASSES; c++) begin
      accepted[c] = 0;
      discarded[c] = 0;
    end
    for (int k = first; k <= last && k < cells.size(); k++) begin
      if (cells[k].offer != 1)
        continue;
      if (cells[k].left > 0)
        accepted[cells[k].class_id]++;
      else
        discarded[cells[k].class_id]++;
    end
  endfunction
