// Testbench runs

  static task wait_until(realtime when);
    if (when > $realtime)
      #(when - $realtime);
  endtask

  // Print traffic counts every 20 us while a run sends cells
  static task run_progress();
    progress_on = 1'b1;
    fork
      while (progress_on) begin
        #(20000.0);
        if (progress_on)
          note($sformatf("%0d cells sent, %0d out, %0d words queued", cells.size(), out_cells_total,
                         in_queue.size()));
      end
    join_none
  endtask

  // Keep the ingress busy with cells on the given circuits until stopped
  static task start_feed(int circuits[$]);
    feed_circuits = circuits;
    feed_on = 1'b1;
    fork
      while (feed_on) begin
        while (feed_on && in_queue.size() < 4 * CELL_WORDS)
          void'(queue_cell(pick(feed_circuits)));
        @(posedge in_clk);
      end
    join_none
  endtask

  static function int pick(int choices[$]);
    return choices[$urandom_range(choices.size() - 1)];
  endfunction

  static function void mark(int first, int last, int leave, bit rule);
    for (int k = first; k <= last && k < cells.size(); k++) begin
      cells[k].leave = leave;
      cells[k].rule = rule;
    end
  endfunction

  static task wait_cell_out(int index, int cycles);
    for (int i = 0; i < cycles && cells[index].left == 0; i++)
      @(posedge clk_core);
  endtask

  static task print_cycles();
    $display("FIGURE cycles %0d", core_cycle);
  endtask

  // A class, or one circuit, surely held a cell when one that arrived well before leaves later
  static function bit still_waiting(int class_id, int circuit, realtime when, int first, int last);
    realtime margin;
    margin = (40 + (line_entries + 2) * CELL_CYCLES) * core_period;
    for (int k = first; k <= last; k++)
      if (cells[k].class_id == class_id && (circuit < 0 || cells[k].circuit == circuit) && cells[k].left > 0 &&
          cells[k].t_last + margin < when && cells[k].t_launch > when)
        return 1'b1;
    return 1'b0;
  endfunction

  static function bit path_waiting(int path, realtime when, int first, int last);
    realtime margin;
    margin = (40 + (line_entries + 2) * CELL_CYCLES) * core_period;
    for (int k = first; k <= last; k++)
      if (circuit_path[cells[k].circuit] == path && cells[k].left > 0 && cells[k].t_last + margin < when &&
          cells[k].t_launch > when)
        return 1'b1;
    return 1'b0;
  endfunction

  // Sustained full rate both ways
  static task run_workload();
    int circuits[$] = '{3, 17, 130, 131, 402, 403, 777, 1020};
    int paths[4] = '{5, 66, 129, 250};
    int first;
    int main_first;
    int main_last;
    int out_first;
    int out_last;
    realtime in_span;
    realtime out_span;
    real ingress_rate;
    real egress_rate;

    start_run();
    for (int c = 1; c < CLASSES; c++)
      setup_path(paths[c], c);
    for (int i = 0; i < circuits.size(); i++)
      setup_circuit(circuits[i], paths[i / 2], 64);
    for (int c = 0; c < CLASSES; c++)
      post_pool(PARAM_G + c, 128);
    ring_flush();
    note("8 circuits on 4 paths of classes 0 to 3 configured, G 128 per class");

    // Fill a few cells ahead at 66 MHz, then run at 51.84 MHz
    run_progress();
    first = cells.size();
    set_in_period(15.0);
    for (int i = 0; i < 6; i++)
      void'(queue_cell(pick(circuits)));
    while (in_queue.size() > 0)
      @(posedge in_clk);
    set_in_period(19.290);
    main_first = cells.size();
    for (int i = 0; i < 360; i++)
      void'(queue_cell(pick(circuits)));
    main_last = cells.size() - 1;
    mark(first, main_last, 1, 1'b1);
    drain();
    progress_on = 1'b0;

    // Rates over the measured window
    in_span = cells[main_last].t_last + in_period - cells[main_first].t_first;
    ingress_rate = (main_last - main_first + 1) * 1000.0 / in_span;
    out_first = -1;
    out_last = -1;
    foreach (out_log[i]) begin
      if (out_log[i].t_launch < cells[main_first].t_first + 2000.0 || out_log[i].t_launch > cells[main_last].t_last)
        continue;
      if (out_first < 0)
        out_first = i;
      out_last = i;
    end
    if (out_last > out_first) begin
      out_span = out_log[out_last].t_launch - out_log[out_first].t_launch;
      egress_rate = (out_last - out_first) * 1000.0 / out_span;
    end else begin
      egress_rate = 0.0;
      error("no egress window to measure");
    end
    note($sformatf("ingress %0d cells in %0.1f ns, egress %0d cells in %0.1f ns",
                   main_last - main_first + 1, in_span, out_last - out_first, out_span));

    check_cells_left(first, main_last, "workload");
    check_admission(first, main_last, "workload");
    expect_range(REG_CELLS_IN, cells.size(), cells.size(), "workload CELLS_IN");
    expect_range(REG_CELLS_OUT, cells.size(), cells.size(), "workload CELLS_OUT");
    expect_engine_counters(first, main_last, 4'b1001, "workload");
    run_checks();
    $display("FIGURE ingress_cells_per_us %0.4f", ingress_rate);
    $display("FIGURE egress_cells_per_us %0.4f", egress_rate);
    check(ingress_rate >= 3.70, $sformatf("ingress rate %0.4f cells per us below 3.70", ingress_rate));
    check(egress_rate >= 3.70, $sformatf("egress rate %0.4f cells per us below 3.70", egress_rate));
    print_cycles();
  endtask

  // CBR latency at every phase between in_clk and clk_core, with the egress bus idle and busy
  static task run_latency();
    int cbr = 21;
    int spare = 600;
    int frames = 16;
    int cbr_busy[$] = '{22, 23};
    int other_busy[$] = '{24, 25};
    int worst;
    int busy_worst;
    int measured;
    int load_count;
    bit load_on;
    int index;
    int latency;
    int offset;
    realtime frame_end;
    realtime start;
    realtime phase;
    realtime first_edge;

    start_run();
    setup_path(7, 0);
    setup_circuit(cbr, 7, 16);
    setup_path(8, 2);
    setup_circuit(spare, 8, 4);
    setup_path(11, 0);
    setup_path(12, 1);
    foreach (cbr_busy[i])
      setup_circuit(cbr_busy[i], 11, 64);
    foreach (other_busy[i])
      setup_circuit(other_busy[i], 12, 512);
    post_pool(PARAM_G + 0, 64);
    post_pool(PARAM_G + 1, 512);
    ring_flush();
    note("CBR circuit 21 on path 7, spare circuit 600 for ring load");
    note("circuits 22 and 23 on path 11 in class 0, 24 and 25 on path 12 in class 1, for the busy bus");

    // Keep engine commands on the ring: context reads, register reads, context writes
    load_on = 1'b1;
    load_count = 0;
    fork
      while (load_on) begin
        if (ring_tx_queue.size() < 2) begin
          case (load_count % 3)
            0: void'(ring_post(OP_READ, ENG_CIRCUIT + 16'(spare), 64'd0));
            1: void'(ring_post(OP_READ, ENG_OCCUPANCY, 64'd0));
            default: void'(ring_post(OP_WRITE, ENG_CIRCUIT + 16'(spare),
                                     (64'd8 << 42) | (64'(load_count % 16) << 31)));
          endcase
          load_count++;
        end
        @(posedge ring_clk);
      end
    join_none
    wait_ns(2 * RING_BITS * ring_period);

    worst = 0;
    measured = 0;
    for (int m = 0; m < frames; m++) begin
      // Frames run back to back, so the next command arrives on a fixed grid
      frame_end = ring_start_time + RING_BITS * ring_period;
      while (frame_end - (CELL_WORDS + 6) * in_period < $realtime)
        frame_end += (RING_BITS + RING_GAP) * ring_period;

      // One cell placed near the frame's command, two more between commands
      for (int n = 0; n < 3; n++) begin
        if (n == 0) begin
          offset = (m % 8) * 4 - 8;
          phase = m * core_period / frames;
        end else begin
          offset = n * 250;
          phase = ((m * 7 + n * 5) % 24) * core_period / 24;
        end
        pause_in_clock();
        start = frame_end + offset * core_period - CELL_WORDS * in_period;
        if (start < $realtime + in_period)
          start = $realtime + in_period;
        first_edge = core_edge_time + core_period * $ceil((start - core_edge_time) / core_period) + phase;
        index = queue_cell(cbr);
        cells[index].leave = 1;
        resume_in_clock_at(round_ps(first_edge));
        wait_cell_out(index, CELL_WORDS * 2 + 120);
        if (cells[index].left == 0) begin
          error($sformatf("latency cell %0d did not leave", index));
          continue;
        end
        latency = cycles_after(cells[index].t_last, cells[index].t_launch);
        measured++;
        if (latency > worst)
          worst = latency;
        note($sformatf("phase %5.2f ns, word 13 %6.1f cycles from a ring frame end: %0d cycles",
                       phase, (cells[index].t_last - frame_end) / core_period, latency));
        check(latency <= LATENCY_LIMIT, $sformatf("CBR latency %0d cycles above %0d", latency, LATENCY_LIMIT));
        wait_core(CELL_CYCLES);
      end
    end
    note($sformatf("%0d latency cells with the egress bus idle, worst %0d cycles", measured, worst));

    latency_on_busy_bus(cbr_busy, other_busy, busy_worst);
    load_on = 1'b0;
    ring_flush();
    drain();
    check_cells_left(0, cells.size() - 1, "latency");
    expect_engine_counters(0, cells.size() - 1, 4'b0011, "latency");
    expect_chip_counters("latency");
    run_checks();
    note($sformatf("CBR latency worst %0d cycles with the egress bus idle, %0d cycles with it busy", worst,
                   busy_worst));
    if (busy_worst > worst)
      worst = busy_worst;
    $display("FIGURE cbr_latency_cycles %0d", worst);
    print_cycles();
  endtask

  // Send class 0 cells among class 1 cells at 66 MHz, faster than the egress
  // sends them, and measure each class 0 cell that finds class 0 empty. Such
  // a cell can wait for a whole cell that the egress started before it was
  // ready, because a cell on the bus is never preempted, so its bound is one
  // cell time above that of the idle bus.
  static task latency_on_busy_bus(int cbr_circuits[$], int other_circuits[$], output int worst);
    int count = 400;
    int phase_bins = 8;
    int position_bins = 7;
    int first;
    int last;
    int step;
    int previous;
    int latency;
    int measured;
    int over;
    int gaps;
    int pauses;
    int last_out;
    int bin;
    int phase_hits[];
    int position_hits[];
    int phases_covered;
    int positions_covered;
    bit empty;
    realtime cell_time;
    realtime word_13;
    realtime phase;
    realtime position;
    realtime bus_start;
    realtime bus_end;
    realtime idle;
    realtime pause_time;

    // Queue six class 1 cells, then hold in_clk so that the class 0 cell's
    // word 13 lands at the next point of a golden-ratio sweep across the
    // cell on the bus. The launches of a busy bus lie on a grid of 28 cycles
    // from a clk_core edge, so the sweep covers every in_clk phase as well.
    set_in_period(15.15);
    cell_time = CELL_CYCLES * core_period;
    first = cells.size();
    step = 0;
    for (int i = 0; i < count; i++) begin
      if (i % 7 != 6) begin
        void'(queue_cell(other_circuits[i % other_circuits.size()]));
        continue;
      end
      while (in_queue.size() > 0 || out_log.size() == 0 || out_log[out_log.size() - 1].cell_index < first)
        @(posedge in_clk);
      pause_in_clock();
      word_13 = out_log[out_log.size() - 1].t_launch + (step * 0.618034 - $floor(step * 0.618034)) * cell_time;
      while (word_13 - CELL_WORDS * in_period < $realtime + in_period)
        word_13 += cell_time;
      void'(queue_cell(cbr_circuits[step % cbr_circuits.size()]));
      resume_in_clock_at(round_ps(word_13 - CELL_WORDS * in_period));
      step++;
    end
    last = cells.size() - 1;
    mark(first, last, 1, 1'b0);
    drain();
    set_in_period(19.290);
    check_cells_left(first, last, "busy bus");

    // Check the gaps between cells while class 1 held cells
    // Allow one idle out_clk cycle before a class 0 cell, because the egress
    // holds its pick while it compares a newly loaded class 0 entry's circuit
    // with the older class 1 to 3 entries.
    pause_time = 2 * core_period;
    last_out = -1;
    gaps = 0;
    pauses = 0;
    bus_start = 0.0;
    bus_end = 0.0;
    foreach (out_log[i]) begin
      if (out_log[i].cell_index < first || out_log[i].cell_index > last)
        continue;
      if (last_out < 0)
        bus_start = out_log[i].t_launch;
      idle = out_log[i].t_launch - bus_end;
      if (last_out >= 0 && idle > core_period / 2.0 && still_waiting(1, -1, bus_end, first, last)) begin
        if (out_log[i].class_id == 0 && idle > pause_time - core_period / 2.0 &&
            idle <= pause_time + core_period / 2.0) begin
          pauses++;
        end else begin
          gaps++;
          if (gaps <= 5)
            error($sformatf("egress bus idle for %0.1f cycles before cell %0d (class %0d) while class 1 held cells",
                            idle / core_period, out_log[i].cell_index, out_log[i].class_id));
        end
      end
      last_out = i;
      bus_end = out_log[i].t_launch + cell_time;
    end
    check(gaps == 0, $sformatf("egress bus idle %0d times under load", gaps));
    note($sformatf("egress bus under load from %0.3f us to %0.3f us, %0d gaps, %0d pauses of one out_clk cycle",
                   bus_start / 1000.0, bus_end / 1000.0, gaps, pauses));

    // Measure class 0 cells whose word 13 came after the last word of the class 0 cell before
    phase_hits = new[phase_bins];
    position_hits = new[position_bins];
    worst = 0;
    measured = 0;
    over = 0;
    previous = -1;
    for (int k = first; k <= last; k++) begin
      if (cells[k].class_id != 0)
        continue;
      empty = previous < 0 || (cells[previous].left > 0 &&
                               cells[k].t_last > cells[previous].t_launch + (2 * CELL_WORDS - 2) * core_period);
      previous = k;
      if (!empty || cells[k].left == 0)
        continue;
      latency = cycles_after(cells[k].t_last, cells[k].t_launch);
      phase = cells[k].t_last - core_period / 2.0;
      phase -= $floor(phase / core_period) * core_period;
      position = cell_on_bus(cells[k].t_last);
      bin = $rtoi(phase / core_period * phase_bins);
      phase_hits[bin % phase_bins]++;
      bin = $rtoi(position / cell_time * position_bins);
      position_hits[bin % position_bins]++;
      measured++;
      if (latency > LATENCY_LIMIT)
        over++;
      if (latency > worst)
        worst = latency;
      note($sformatf("busy bus: cell %0d, phase %4.2f ns, word 13 %4.1f cycles into the cell on the bus: %0d cycles",
                     k, phase, position / core_period, latency));
      check(latency <= LATENCY_LIMIT + CELL_CYCLES,
            $sformatf("CBR latency %0d cycles above %0d with the egress bus busy", latency,
                      LATENCY_LIMIT + CELL_CYCLES));
    end

    // Check that the sweep reached every phase and every part of the cell on the bus
    phases_covered = 0;
    foreach (phase_hits[b])
      phases_covered += (phase_hits[b] > 0) ? 1 : 0;
    positions_covered = 0;
    foreach (position_hits[b])
      positions_covered += (position_hits[b] > 0) ? 1 : 0;
    check(phases_covered == phase_bins,
          $sformatf("busy bus: word 13 fell in %0d of %0d phase bins", phases_covered, phase_bins));
    check(positions_covered == position_bins,
          $sformatf("busy bus: word 13 fell in %0d of %0d parts of the cell on the bus", positions_covered,
                    position_bins));
    check(measured == step, $sformatf("busy bus: only %0d of %0d class 0 cells found class 0 empty", measured, step));
    note($sformatf("busy bus: %0d class 0 cells found class 0 empty, %0d over %0d cycles, worst %0d cycles",
                   measured, over, LATENCY_LIMIT, worst));
  endtask

  // Time since the cell on the egress bus started, at a given moment
  static function realtime cell_on_bus(realtime when);
    realtime start;
    start = 0.0;
    foreach (out_log[i])
      if (out_log[i].t_launch <= when)
        start = out_log[i].t_launch;
    return when - start;
  endfunction

  // Chip reset in mid-traffic, swept across a word crossing
  static task run_reset_chip();
    int cbr = 40;
    int other = 41;
    int iterations = 9;
    int first;
    int trigger;
    int probe;
    int after;
    int position;
    int planned;
    bit stopped;
    realtime t13;
    realtime release_time;

    start_run();
    ring_hold_edges = 2;
    setup_path(9, 1);
    setup_circuit(other, 9, 64);
    setup_circuit(cbr, 0, 64);
    post_pool(PARAM_G + 0, 64);
    post_pool(PARAM_G + 1, 64);
    ring_flush();

    for (int it = 0; it < iterations; it++) begin
      // Build queues, then assert rst_n a swept delay after a word 13 is sampled
      set_in_period(15.0);
      first = cells.size();
      for (int i = 0; i < 16; i++)
        void'(queue_cell(it == 0 ? pick('{cbr, other}) : cbr));
      trigger = first + 9;
      do
        @(negedge in_clk);
      while (!(in_word_cell == trigger && in_word_index >= 12));
      t13 = in_word_time + in_period;
      wait_until(t13 + (it % 6) * 5 * core_period / 6);
      in_queue.delete();
      chip_reset_assert();
      note($sformatf("iteration %0d: rst_n %0.2f cycles after a word 13 was sampled", it,
                     ($realtime - t13) / core_period));

      // Stop in_clk across the release in the last three iterations, so that
      // the core side is ready before the first in_clk edge and only the
      // in_clk side decides which edge takes the first word.
      stopped = it >= 6;
      planned = stopped ? it - 3 : 2 + it % 5;
      if (stopped)
        pause_in_clock();

      // First ingress word and first ring frame right after release
      in_hold_edges = planned - 1;
      probe = queue_cell(cbr);
      cells[probe].leave = 0;
      cells[probe].offer = 0;
      void'(reg_post(ENG_CIRCUIT + 16'(cbr), 64'(64) << 31));
      circuit_limit[cbr] = 64;
      param_change(PARAM_LIMIT + cbr, 64, $realtime, ring_horizon());
      #(200.0);
      chip_reset_release();
      release_time = $realtime;
      if (stopped)
        resume_in_clock_at(release_time + (6.0 + $urandom_range(2000) / 1000.0) * core_period);
      wait_egress_running(release_time);
      wait_ingress_idle();
      in_hold_edges = 0;

      // Words at the first four in_clk edges are dropped, so the cell counts only from the fifth
      position = cells[probe].first_edge;
      check(position == planned, $sformatf("first cell after release sampled at in_clk edge %0d, planned %0d",
                                           position, planned));
      cells[probe].nobuffer = (position >= 5) ? 1 : 0;
      if (stopped)
        note($sformatf("first cell after release sampled at in_clk edge %0d, in_clk stopped across the release",
                       position));
      else
        note($sformatf("first cell after release sampled at in_clk edge %0d", position));

      // Cleared contexts and registers, and the count of the first cell
      if (it == 0) begin
        expect_value(ENG_CIRCUIT + 16'(other), '1, 64'd0, "context after rst_n");
        expect_value(ENG_GUARANTEE + 16'd1, 64'h7FF, 64'd0, "G[1] after rst_n");
      end
      expect_result(ENG_GUARANTEE, 64'd64, 0, "G[0]");
      expect_range(REG_NO_BUFFER_DROPS, cells[probe].nobuffer, cells[probe].nobuffer,
                   $sformatf("NO_BUFFER_DROPS after rst_n, first word 0 at in_clk edge %0d", position));
      expect_range(REG_CELLS_IN, 0, 0, "CELLS_IN after rst_n, before traffic");
      run_checks();
      param_change(PARAM_G + 0, 64, release_time, $realtime);

      // Traffic works again
      set_in_period(19.290);
      after = cells.size();
      for (int i = 0; i < 5; i++)
        void'(queue_cell(cbr));
      mark(after, cells.size() - 1, 1, 1'b0);
      if (it == 0)
        queue_discarded(other, 2);
      drain();
      check_cells_left(after, cells.size() - 1, "after rst_n");
    end
    expect_range(REG_CELLS_IN, cells.size() - after, cells.size() - after, "CELLS_IN after the last rst_n");
    run_checks();
    print_cycles();
  endtask

  // Cells on an unconfigured circuit must be discarded
  static function void queue_discarded(int circuit, int count);
    int index;
    for (int i = 0; i < count; i++) begin
      index = queue_cell(circuit);
      cells[index].leave = 0;
    end
  endfunction

  // Core and ingress soft resets in mid-traffic
  static task run_reset_soft();
    int cbr = 101;
    int ubr = 100;
    int iterations = 9;
    int first;
    int ticket;
    int after;
    int seen;
    real offset;
    realtime t_lo;
    realtime t_hi;
    realtime t_stop;
    realtime frame_end;

    start_run();
    setup_path(20, 1);
    setup_path(21, 0);
    setup_circuit(ubr, 20, 64);
    setup_circuit(cbr, 21, 64);
    post_pool(PARAM_G + 0, 64);
    post_pool(PARAM_G + 1, 64);
    post_weights(3, 2, 1);
    ring_flush();
    run_progress();

    for (int it = 0; it < iterations; it++) begin
      set_in_period(15.0);
      first = cells.size();
      if (it % 3 == 0) begin
        // Core soft reset at a random point; out_clk shows when it starts and ends
        for (int i = 0; i < 60; i++)
          void'(queue_cell(pick('{cbr, ubr})));
        wait_ns($urandom_range(3000, 500));
        core_soft_reset(t_stop);
        note($sformatf("iteration %0d: core soft reset, out_clk held low for %0d cycles", it, egress_low_cycles));
        t_lo = t_stop;
        if (it == 0) begin
          expect_value(ENG_WEIGHT, 64'hFF_FFFF, 64'h01_0101, "WEIGHT after core soft reset");
          expect_value(REG_STATUS, 64'h3, 64'h1, "STATUS after a core soft reset sweep");
          expect_value(ENG_CIRCUIT + 16'(ubr), MASK_CIRCUIT_SETUP | (64'd1 << 60), (64'd20 << 42) | (64'd64 << 31),
                       "context after core soft reset");
        end
        restore_guarantees(t_stop);
      end else begin
        // Ingress soft reset, with a word 13 sampled at a swept offset from the frame that starts it
        ticket = reg_post(REG_CONTROL, 64'd2);
        seen = ring_frames_sent;
        while (ring_frames_sent == seen)
          @(posedge ring_clk);
        frame_end = ring_start_time + RING_BITS * ring_period;
        pause_in_clock();
        for (int i = 0; i < 30; i++)
          void'(queue_cell(pick('{cbr, ubr})));
        offset = (it - it / 3 - 1) * 0.75 - 1.0;
        resume_in_clock_at(round_ps(frame_end + offset * core_period - 21 * CELL_WORDS * in_period));
        ring_flush();
        t_lo = frame_end - ring_period;
        t_hi = frame_end + 3 * ring_period + 100 * core_period;
        note($sformatf("iteration %0d: ingress soft reset, word 13 of a cell %0.2f cycles from the frame end", it,
                       (cells[first + 20].t_last - frame_end) / core_period));
      end

      // Cells near the reset may be lost; the rest must leave
      wait_ingress_idle();
      if (it % 3 == 0)
        t_hi = $realtime;
      for (int k = first; k < cells.size(); k++) begin
        if (cells[k].t_last < t_lo - 16 * core_period) begin
          if (it % 3 != 0)
            cells[k].leave = 1;
        end else if (cells[k].t_first < t_hi + 4 * in_period) begin
          cells[k].leave = -1;
          cells[k].offer = -1;
          cells[k].nobuffer = (it % 3 == 0) ? -1 : 0;
        end else begin
          cells[k].leave = 1;
        end
      end

      // Traffic right after the reset
      set_in_period(19.290);
      after = cells.size();
      for (int i = 0; i < 4; i++)
        void'(queue_cell(pick('{cbr, ubr})));
      mark(after, cells.size() - 1, 1, 1'b0);
      drain();
      check_cells_left(first, cells.size() - 1, it % 3 == 0 ? "core soft reset" : "ingress soft reset");
    end
    progress_on = 1'b0;

    // One cell stopped after word 6 across each kind of soft reset
    cut_cell_reset(cbr, 1'b0);
    cut_cell_reset(cbr, 1'b1);

    // One cell at a chosen in_clk edge after each kind of soft reset
    edge_cell_reset(cbr, 1'b0, 3);
    edge_cell_reset(cbr, 1'b0, 5);
    edge_cell_reset(cbr, 1'b1, 4);

    expect_value(REG_CONTROL, 64'h3, 64'd0, "CONTROL after soft resets");
    expect_chip_counters("reset_soft");
    expect_range(REG_LENGTH_ERRORS, 0, iterations + 2, "LENGTH_ERRORS after soft resets");
    run_checks();
    print_cycles();
  endtask

  // Start a core soft reset and wait for out_clk to run again. The reset
  // lasts at least 32 cycles, and out_clk stays low for all of them.
  static task core_soft_reset(output realtime t_stop);
    realtime t_start;
    t_start = $realtime;
    core_reset_allowed = 1'b1;
    void'(reg_post(REG_CONTROL, 64'd1));
    while (egress_stop_time <= t_start && $realtime < t_start + 20000.0)
      @(posedge clk_core);
    check(egress_stop_time > t_start, "core soft reset did not stop out_clk");
    t_stop = egress_stop_time - 2 * core_period;
    cells_lost_at(t_stop);
    engine_registers_reset(t_stop, t_stop);
    wait_egress_running(t_stop);
    check(egress_low_cycles >= CORE_RESET_CYCLES,
          $sformatf("core soft reset held out_clk low for %0d cycles, fewer than %0d", egress_low_cycles,
                    CORE_RESET_CYCLES));
  endtask

  // Write G[0] and G[1] again after a core soft reset
  static task restore_guarantees(realtime t_stop);
    expect_result(ENG_GUARANTEE, 64'd64, 0, "G[0] after core soft reset");
    expect_result(ENG_GUARANTEE + 16'd1, 64'd64, 0, "G[1] after core soft reset");
    run_checks();
    param_change(PARAM_G + 0, 64, t_stop, $realtime);
    param_change(PARAM_G + 1, 64, t_stop, $realtime);
  endtask

  // Stop in_clk after word 6 of a cell, run a soft reset, then send the rest
  // of the cell and one more. The cut cell may count once in LENGTH_ERRORS,
  // and its last seven words, which come before any in_soc, count nothing.
  static task cut_cell_reset(int circuit, bit core);
    logic [63:0] count_before;
    logic [63:0] count_after;
    int cut;
    int next;
    string kind;
    realtime t_stop;

    kind = "ingress";
    if (core)
      kind = "core";
    drain();
    reg_read(REG_LENGTH_ERRORS, count_before);
    cut = queue_cell(circuit);
    cells[cut].leave = 0;
    cells[cut].offer = 0;
    while (!(in_word_cell == cut && in_word_index == 6))
      @(negedge in_clk);
    pause_in_clock();
    if (core) begin
      core_soft_reset(t_stop);
      restore_guarantees(t_stop);
    end else begin
      void'(reg_post(REG_CONTROL, 64'd2));
      ring_flush();
    end
    resume_in_clock_at($realtime + in_period);
    push_idle(4);
    next = queue_cell(circuit);
    cells[next].leave = 1;
    drain();
    check_cells_left(next, next, "after a cut cell");
    reg_read(REG_LENGTH_ERRORS, count_after);
    note($sformatf("%s soft reset with a cell stopped after word 6: LENGTH_ERRORS went up by %0d", kind,
                   count_after - count_before));
    check(count_after >= count_before && count_after - count_before <= 1,
          $sformatf("LENGTH_ERRORS went from %0d to %0d for one cell cut by a %s soft reset", count_before, count_after,
                    kind));
  endtask

  // Stop in_clk with the ingress idle, run a soft reset, and start in_clk
  // again with word 0 of a cell at the given edge. The ingress takes words
  // from the fifth edge after the reset, so an earlier cell is dropped whole
  // and a later one leaves.
  static task edge_cell_reset(int circuit, bit core, int planned);
    logic [63:0] count_before;
    logic [63:0] count_after;
    int base;
    int probe;
    int next;
    int position;
    string kind;
    string outcome;
    realtime t_stop;

    kind = "ingress";
    if (core)
      kind = "core";
    drain();
    reg_read(REG_CELLS_IN, count_before);
    pause_in_clock();
    base = in_edges;
    if (core) begin
      core_soft_reset(t_stop);
      restore_guarantees(t_stop);
    end else begin
      void'(reg_post(REG_CONTROL, 64'd2));
      ring_flush();
    end

    // Queue the cell behind idle words, then one more cell
    push_idle(planned - 2);
    probe = queue_cell(circuit);
    cells[probe].leave = (planned >= 5) ? 1 : 0;
    cells[probe].offer = (planned >= 5) ? 1 : 0;
    push_idle(4);
    next = queue_cell(circuit);
    cells[next].leave = 1;
    resume_in_clock_at($realtime + in_period);
    drain();

    position = cells[probe].first_edge - base;
    outcome = "dropped";
    if (cells[probe].left > 0)
      outcome = "left";
    note($sformatf("%s soft reset with in_clk stopped: cell %0d sampled at in_clk edge %0d, %s", kind, probe,
                   position, outcome));
    check(position == planned, $sformatf("cell after a %s soft reset sampled at in_clk edge %0d, planned %0d", kind,
                                         position, planned));
    check_cells_left(probe, next, $sformatf("after a %s soft reset", kind));
    reg_read(REG_CELLS_IN, count_after);
    check(count_after - count_before == 64'(1 + cells[probe].offer),
          $sformatf("CELLS_IN went from %0d to %0d across the %s soft reset with a cell at in_clk edge %0d",
                    count_before, count_after, kind, position));
  endtask

  // Every command on one circuit under traffic
  static task run_commands();
    int target = 300;
    int first;
    int after;
    realtime t_limit;

    start_run();
    setup_path(30, 1);
    setup_path(32, 2);
    setup_circuit(target, 30, 8);
    post_pool(PARAM_G + 1, 32);
    post_pool(PARAM_G + 2, 32);
    post_pool(PARAM_G + 3, 32);
    ring_flush();
    run_progress();

    // Enqueues faster than dequeues keep the circuit linked
    set_in_period(15.0);
    first = cells.size();
    start_feed('{target});
    wait_ns(6000.0);

    // Depth limit under traffic is accepted, a write that selects a list field is refused as a whole
    t_limit = $realtime;
    expect_result(ENG_MASK, MASK_LIMIT, 0, "MASK of the depth limit");
    expect_result(ENG_CIRCUIT + 16'(target), 64'd12 << 31, 0, "depth limit of a linked circuit");
    expect_result(ENG_MASK, MASK_LIMIT | 64'h3FF, 0, "MASK of the head and depth limit");
    expect_result(ENG_CIRCUIT + 16'(target), (64'd3 << 31) | 64'd5, 1, "head and limit of a linked circuit");
    expect_value(ENG_CIRCUIT + 16'(target), MASK_CIRCUIT_SETUP | (64'd1 << 60), (64'd30 << 42) | (64'd12 << 31) | (64'd1 << 60),
                 "context after the refused write");
    expect_result(ENG_RELINK, (64'd32 << 16) | 64'(target), 1, "relink of a linked circuit");
    expect_result(ENG_MASK, 64'hFF << 42, 0, "MASK of the path field");
    expect_result(ENG_CIRCUIT + 16'(target), 64'd32 << 42, 1, "path of a linked circuit");
    expect_result(ENG_MASK, MASK_PATH_CLASS, 0, "MASK of the class field");
    expect_result(ENG_PATH + 16'd30, 64'd3 << 28, 1, "class of a linked path");
    run_checks();
    mask_shadow = MASK_PATH_CLASS;
    param_change(PARAM_LIMIT + target, 12, t_limit, $realtime);

    // Purge under traffic, then let the circuit drain
    reg_write_expect(ENG_PURGE, 64'(target), 0, "purge under traffic");
    wait_ns(4000.0);
    feed_on = 1'b0;
    drain();
    progress_on = 1'b0;

    // The idle path can move to class 3
    expect_result(ENG_PATH + 16'd30, 64'd3 << 28, 0, "class of an idle path");
    run_checks();
    path_class[30] = 3;
    after = cells.size();
    set_in_period(19.290);
    for (int i = 0; i < 5; i++)
      void'(queue_cell(target));
    mark(after, cells.size() - 1, 1, 1'b0);
    drain();
    check_cells_left(after, cells.size() - 1, "after the class change");

    // Writes that are always refused, and a relink of the idle circuit
    expect_range(ENG_ACCEPT + 16'd3, 5, 5, "ACCEPT_COUNT[3] after the class change");
    expect_value(ENG_OCCUPANCY + 16'd1, 64'h7FF, 64'd0, "OCCUPANCY[1] after the class change");
    expect_result(ENG_ALARM, 64'h4, 0, "clear of the engine ALARM");
    expect_value(ENG_ALARM, 64'h4, 64'h0, "engine ALARM bit 2 after its clear");
    expect_result(ENG_LINK + 16'd5, 64'd7, 1, "write to a link word");
    expect_value(ENG_ALARM, 64'h4, 64'h4, "engine ALARM bit 2 after the link word write");
    expect_result(ENG_ALARM, 64'h4, 0, "clear of the engine ALARM");
    expect_result(ENG_PATH + 16'h100, 64'd0, 1, "write above the path addresses");
    expect_value(ENG_ALARM, 64'h4, 64'h4, "engine ALARM bit 2 after the write above the paths");
    expect_result(ENG_RELINK, (64'd32 << 16) | 64'(target), 0, "relink of an idle circuit");
    expect_value(ENG_CIRCUIT + 16'(target), (64'hFF << 42) | (64'd1 << 60) | (64'h7FF << 20), 64'd32 << 42,
                 "context after relink");
    run_checks();
    circuit_path[target] = 32;

    // Cells now go to class 2
    after = cells.size();
    for (int i = 0; i < 6; i++)
      void'(queue_cell(target));
    mark(after, cells.size() - 1, 1, 1'b0);
    drain();
    check_cells_left(after, cells.size() - 1, "after relink");
    expect_range(ENG_ACCEPT + 16'd2, 6, 6, "ACCEPT_COUNT[2] after relink");
    expect_engine_idle("commands", 4'b1100, 1'b0);
    run_checks();

    // Classes 1 and 2 in turn, with class 3 empty. Path 30 was the last
    // path of class 3, and its head circuit now queues in class 2.
    setup_path(31, 1);
    setup_circuit(target + 1, 31, 32);
    ring_flush();
    note("classes 1 and 2 in turn at 66 MHz, class 3 empty");
    set_in_period(15.0);
    after = cells.size();
    for (int i = 0; i < 12; i++) begin
      void'(queue_cell(target));
      void'(queue_cell(target + 1));
    end
    mark(after, cells.size() - 1, 1, 1'b0);
    drain();
    check_cells_left(after, cells.size() - 1, "classes 1 and 2 in turn");
    expect_range(ENG_ACCEPT + 16'd2, 18, 18, "ACCEPT_COUNT[2] after classes 1 and 2 in turn");
    expect_engine_idle("classes 1 and 2 in turn", 4'b1110, 1'b1);
    run_checks();
    print_cycles();
  endtask

  // Pool limits and threshold changes with cells queued
  static task run_pools();
    int circuits[$] = '{200, 201, 202, 203, 204};
    int first;
    int last;

    start_run();
    setup_path(40, 1);
    setup_path(41, 2);
    setup_path(42, 3);
    setup_circuit(200, 40, 40);
    setup_circuit(201, 40, 5);
    setup_circuit(202, 41, 40);
    setup_circuit(203, 41, 40);
    setup_circuit(204, 42, 40);
    post_pool(PARAM_G + 1, 6);
    post_pool(PARAM_C + 1, 10);
    post_pool(PARAM_G + 2, 4);
    post_pool(PARAM_C + 2, 6);
    post_pool(PARAM_G + 3, 2);
    post_pool(PARAM_C + 3, 20);
    post_pool(PARAM_S, 12);
    ring_flush();
    note("classes 1 to 3 with G 6 4 2, C 10 6 20, S 12");
    run_progress();

    // Queues build while in_clk runs at 66 MHz
    set_in_period(15.0);
    first = cells.size();
    start_feed(circuits);
    wait_ns(15000.0);
    note("G[1] lowered to 0 with class 1 cells held");
    change_pool(PARAM_G + 1, 0);
    wait_ns(5000.0);
    note("G[1] raised to 8, S lowered to 5");
    change_pool(PARAM_G + 1, 8);
    change_pool(PARAM_S, 5);
    wait_ns(5000.0);
    note("C[2] raised to 12, S raised to 16");
    change_pool(PARAM_C + 2, 12);
    change_pool(PARAM_S, 16);
    wait_ns(5000.0);
    feed_on = 1'b0;
    drain();
    last = cells.size() - 1;
    mark(first, last, -1, 1'b1);
    check_admission(first, last, "pools");
    expect_engine_idle("pools", 4'b0010, 1'b1);
    run_checks();

    // Common pool still usable after the changes
    set_in_period(15.0);
    first = cells.size();
    for (int i = 0; i < 100; i++)
      void'(queue_cell(pick(circuits)));
    drain();
    last = cells.size() - 1;
    mark(first, last, -1, 1'b1);
    check_admission(first, last, "pools after drain");
    expect_engine_counters(0, last, 4'b0110, "pools");
    run_checks();

    // Each class alone, held against S: its excess climbs past 16 to 24, so
    // the common use counts bit 4 of it
    for (int c = 1; c < CLASSES; c++) begin
      post_pool(PARAM_G + c, 4);
      post_pool(PARAM_C + c, 60);
    end
    post_pool(PARAM_S, 20);
    ring_flush();
    for (int c = 1; c < CLASSES; c++) begin
      note($sformatf("class %0d alone with G 4, C 60, S 20", c));
      first = cells.size();
      for (int i = 0; i < 180; i++)
        void'(queue_cell(circuits[2 * c - 2]));
      drain();
      last = cells.size() - 1;
      mark(first, last, -1, 1'b1);
      check_admission(first, last, $sformatf("class %0d against S", c));
    end
    expect_engine_idle("against S", 4'b1110, 1'b1);
    run_checks();

    // Every buffer line used again, by eight class 1 circuits of one path in turn
    post_pool(PARAM_G + 1, 512);
    setup_path(43, 1);
    for (int i = 0; i < 8; i++)
      setup_circuit(210 + i, 43, 512);
    ring_flush();
    note("1300 cells on eight circuits of one path, G[1] 512");
    first = cells.size();
    for (int i = 0; i < 1300; i++)
      void'(queue_cell(210 + i % 8));
    last = cells.size() - 1;
    mark(first, last, 1, 1'b0);
    drain();
    progress_on = 1'b0;
    check_cells_left(first, last, "every line used again");
    expect_engine_idle("every line used again", 4'b0010, 1'b1);
    run_checks();
    print_cycles();
  endtask

  // Purge of the only CBR circuit with cells queued, and relinks after it
  static task run_purge();
    int cbr_a = 500;
    int cbr_b = 501;
    int ubr = 502;
    int slow = 503;
    int waiting = 505;
    int first;
    int second;
    int ticket;
    int index;
    int seen;
    realtime frame_end;
    realtime purge_by;
    realtime turn_by;

    start_run();
    setup_path(52, 1);
    setup_path(53, 3);
    setup_circuit(cbr_a, 50, 64);
    setup_circuit(cbr_b, 51, 64);
    setup_circuit(ubr, 52, 400);
    setup_circuit(slow, 53, 64);
    post_pool(PARAM_G + 0, 64);
    post_pool(PARAM_G + 1, 400);
    post_pool(PARAM_G + 3, 16);
    post_weights(100, 1, 1);
    ring_flush();
    run_progress();

    // CBR cells faster than the egress; the purge lands with some queued and the
    // first cell of the other path reaches the engine a few cycles around it
    set_in_period(15.0);
    for (int it = 0; it < 5; it++) begin
      ticket = reg_post(ENG_PURGE, 64'(cbr_a));
      seen = ring_frames_sent;
      while (ring_frames_sent == seen)
        @(posedge ring_clk);
      frame_end = ring_start_time + RING_BITS * ring_period;
      pause_in_clock();
      first = cells.size();
      for (int i = 0; i < 30; i++)
        void'(queue_cell(cbr_a));
      second = cells.size();
      for (int i = 0; i < 6; i++)
        void'(queue_cell(cbr_b));
      mark(second, cells.size() - 1, 1, 1'b0);
      resume_in_clock_at(round_ps(frame_end + (16 - 10 * it) * core_period - 31 * CELL_WORDS * in_period));
      drain();
      note($sformatf("purge of CBR circuit 500 sampled %0.1f cycles after the first word 13 on circuit 501",
                     (ring_end_time[ticket] - cells[second].t_last) / core_period));
      check_cells_left(second, cells.size() - 1, "CBR after purge");
    end
    set_in_period(19.290);
    expect_result(ENG_RELINK, (64'd54 << 16) | 64'(cbr_a), 0, "relink of the purged CBR circuit");
    expect_result(ENG_RELINK, (64'd55 << 16) | 64'(cbr_b), 0, "relink of the second CBR circuit");
    run_checks();
    circuit_path[cbr_a] = 54;
    circuit_path[cbr_b] = 55;
    index = cells.size();
    for (int i = 0; i < 4; i++) begin
      void'(queue_cell(cbr_a));
      void'(queue_cell(cbr_b));
    end
    mark(index, cells.size() - 1, 1, 1'b0);
    drain();
    check_cells_left(index, cells.size() - 1, "both CBR circuits after relink");

    // A purged circuit stays linked until its class gets a turn: class 1 is
    // backlogged with weight 100, so class 3 gets one turn in 101
    set_in_period(15.0);
    for (int i = 0; i < 30; i++)
      void'(queue_cell(ubr));
    for (int i = 0; i < 4; i++)
      void'(queue_cell(slow));
    start_feed('{ubr});
    seen = out_log.size();
    while (!(out_log.size() > seen && out_log[out_log.size() - 1].class_id == 3))
      @(posedge clk_core);
    note("class 3 cell of circuit 503 left; purging 503 and relinking it at once");
    seen = out_log.size();
    void'(reg_post(ENG_PURGE, 64'(slow)));
    reg_write_expect(ENG_RELINK, (64'd52 << 16) | 64'(slow), 1, "relink while the purged circuit is linked");

    // After 100 class 1 turns the clean-up has run
    while (out_log.size() < seen + 115)
      @(posedge clk_core);
    reg_write_expect(ENG_RELINK, (64'd52 << 16) | 64'(slow), 0, "relink after the clean-up");
    circuit_path[slow] = 52;
    feed_on = 1'b0;
    drain();
    progress_on = 1'b0;
    second = cells.size();
    for (int i = 0; i < 3; i++)
      void'(queue_cell(slow));
    mark(second, cells.size() - 1, 1, 1'b0);
    drain();
    check_cells_left(second, cells.size() - 1, "after relink of the purged circuit");

    // A purge while the only cell of a class 3 circuit waits for its class.
    // The cell joins the empty class 3 just after a class 3 turn, so class 1
    // is served 100 times before class 3 comes again.
    setup_circuit(waiting, 53, 64);
    ring_flush();
    set_in_period(15.0);
    run_progress();
    for (int i = 0; i < 30; i++)
      void'(queue_cell(ubr));
    start_feed('{ubr});
    first = queue_cell(waiting);
    mark(first, first, 1, 1'b0);
    wait_cell_out(first, 200 * CELL_CYCLES);
    check(cells[first].left == 1, "class 3 cell of circuit 505 did not leave under the class 1 backlog");
    second = queue_cell(waiting);
    mark(second, second, 0, 1'b0);
    while (cells[second].t_last == 0.0)
      @(posedge in_clk);
    wait_core(DECIDE_CYCLES);
    ticket = reg_post(ENG_PURGE, 64'(waiting));
    ring_flush();

    // The purge must act before class 3 can be served again
    purge_by = ring_end_time[ticket] + (RING_BITS + RING_GAP) * ring_period;
    turn_by = cells[first].t_launch + (100 - line_entries - 2) * CELL_CYCLES * core_period;
    note($sformatf("purge of circuit 505 done by %0.1f us, class 3 served again from %0.1f us on",
                   purge_by / 1000.0, turn_by / 1000.0));
    check(purge_by < turn_by, "purge of circuit 505 may land after the next class 3 turn");
    seen = out_log.size();
    while (out_log.size() < seen + 115)
      @(posedge clk_core);
    feed_on = 1'b0;
    drain();
    progress_on = 1'b0;
    expect_engine_idle("purge", 4'b1011, 1'b0);
    run_checks();
    print_cycles();
  endtask

  // Malformed cells and their counters
  static task run_errors();
    int good = 700;
    int unset = 701;
    int pooled = 702;
    int first;
    int index;

    // Words before the first in_soc, and two cells during the sweep
    for (int i = 0; i < CIRCUITS; i++)
      last_out_cell[i] = -1;
    param_reset_all();
    core_reset_allowed = 1'b1;
    egress_checks = 1'b1;
    in_noise = 1'b1;
    in_hold_edges = 6;
    for (int i = 0; i < 20; i++)
      push_word($urandom(), 1'b0, 1'b0, -1, -1);
    push_idle(3);
    for (int i = 0; i < 2; i++) begin
      index = queue_cell(good);
      cells[index].offer = 0;
      cells[index].nobuffer = 1;
      cells[index].leave = 0;
    end
    void'(queue_cell(good, KIND_PARITY, 6));
    #(250.0);
    rst_n = 1'b1;
    chip_epoch = $realtime;
    engine_epoch = $realtime;
    engine_registers_reset(0.0, $realtime);
    contexts_cleared(0.0, $realtime);
    wait_egress_running(0.0);
    wait_ingress_idle();
    in_hold_edges = 0;
    identify_chip();

    setup_path(70, 1);
    setup_path(72, 2);
    setup_circuit(good, 70, 32);
    setup_circuit(pooled, 72, 32);
    post_pool(PARAM_G + 1, 32);
    post_pool(PARAM_G + 0, 32);
    ring_flush();
    note("circuit 700 configured, 701 left at limit 0, 702 in a class with no pool");

    in_gap_percent = 10;
    first = cells.size();
    index = queue_cell(good);
    cells[index].leave = 1;

    // Parity errors in words 0, 7 and 13, and twice in one cell
    void'(queue_cell(good, KIND_PARITY, 0));
    void'(queue_cell(good, KIND_PARITY, 7));
    void'(queue_cell(good, KIND_PARITY, 13));
    index = new_cell(good, KIND_PARITY);
    for (int w = 0; w < CELL_WORDS; w++)
      push_word(cells[index].line[32 * w +: 32], w == 0, w == 3 || w == 9, index, w);
    index = queue_cell(good);
    cells[index].leave = 1;

    // Short cells: the in_soc word starts a new cell, and a short cell with bad parity counts as short
    void'(queue_cell(good, KIND_SHORT, 5));
    index = new_cell(good, KIND_SHORT);
    for (int w = 0; w < 9; w++)
      push_word(cells[index].line[32 * w +: 32], w == 0, w == 4, index, w);
    index = queue_cell(good);
    cells[index].leave = 1;
    void'(queue_cell(good, KIND_SHORT, 1));
    void'(queue_cell(good, KIND_SHORT, 13));
    index = queue_cell(good);
    cells[index].leave = 1;

    // Long cells: the cell is kept and each overrun counted once
    index = queue_cell(good, KIND_LONG, 3);
    cells[index].leave = 1;
    index = queue_cell(good, KIND_LONG, 1);
    cells[index].leave = 1;
    push_idle(4);
    push_word($urandom(), 1'b0, 1'b0, -1, -1);
    index = queue_cell(good);
    cells[index].leave = 1;

    // Engine discards: limit 0 and an empty pool
    for (int i = 0; i < 2; i++) begin
      index = queue_cell(unset);
      cells[index].leave = 0;
      index = queue_cell(pooled);
      cells[index].leave = 0;
    end
    index = queue_cell(good);
    cells[index].leave = 1;
    drain();
    in_gap_percent = 0;
    check_cells_left(first, cells.size() - 1, "errors");

    // Counters and alarms
    expect_chip_counters("errors");
    expect_range(REG_PARITY_ERRORS, 5, 5, "PARITY_ERRORS");
    expect_range(REG_LENGTH_ERRORS, 6, 6, "LENGTH_ERRORS");
    expect_range(REG_NO_ENTRY_DROPS, 0, 0, "NO_ENTRY_DROPS");
    expect_engine_counters(first, cells.size() - 1, 4'b0111, "errors");
    expect_value(REG_ALARM, 64'h1F, 64'h07, "chip ALARM");
    expect_value(ENG_ALARM, 64'h7, 64'h3, "engine ALARM");
    expect_result(ENG_ALARM_ENABLE, 64'h1, 0, "engine ALARM_ENABLE");
    expect_value(REG_ALARM, 64'h10, 64'h10, "chip ALARM bit 4 following the engine alarm");
    expect_result(REG_ALARM_ENABLE, 64'h10, 0, "chip ALARM_ENABLE");
    run_checks();
    wait_ns(4 * ring_period);
    check(alarm === 1'b1, "alarm pad clear with the engine alarm enabled");
    expect_result(ENG_ALARM, 64'h1, 0, "engine ALARM clear");
    expect_result(REG_ALARM, 64'h1, 0, "chip ALARM clear");
    expect_value(REG_ALARM, 64'h1F, 64'h06, "chip ALARM after clear");
    run_checks();
    wait_ns(4 * ring_period);
    check(alarm === 1'b0, "alarm pad set after the engine alarm cleared");
    print_cycles();
  endtask

  // Strict priority and weighted round robin
  static task run_priority();
    int cbr = 800;
    int cbr_second = 805;
    int first_path[$] = '{801, 811};
    int second_path = 804;
    int class2 = 802;
    int class3 = 803;
    int first;
    int last;
    int index;
    int count;
    int run_class;
    int run_length;
    int expected_next;
    int weights[4];
    int checked;
    int alternations;
    int path_turns;
    int previous_circuit;
    int previous_path;
    int circuit;
    bit all_busy;
    bit partial;
    realtime bound;

    start_run();
    setup_path(81, 1);
    setup_path(82, 2);
    setup_path(83, 3);
    setup_circuit(cbr, 80, 200);
    setup_circuit(801, 81, 200);
    setup_circuit(811, 81, 200);
    setup_path(84, 1);
    setup_circuit(second_path, 84, 200);
    setup_circuit(class2, 82, 200);
    setup_circuit(class3, 83, 200);
    setup_circuit(cbr_second, 85, 200);
    post_pool(PARAM_G + 0, 16);
    post_pool(PARAM_G + 1, 300);
    post_pool(PARAM_G + 2, 300);
    post_pool(PARAM_G + 3, 300);
    post_weights(3, 2, 1);
    ring_flush();
    weights = '{0, 3, 2, 1};
    run_progress();

    // Classes 1 to 3 backlogged in proportion to their weights
    set_in_period(15.0);
    first = cells.size();
    for (int i = 0; i < 12; i++) begin
      void'(queue_cell(class3));
      void'(queue_cell(class2));
      void'(queue_cell(pick(first_path)));
      void'(queue_cell(second_path));
    end
    for (int i = 0; i < 30; i++) begin
      void'(queue_cell(801));
      void'(queue_cell(811));
      void'(queue_cell(second_path));
      void'(queue_cell(second_path));
      void'(queue_cell(class2));
      void'(queue_cell(class2));
      void'(queue_cell(class3));
    end
    last = cells.size() - 1;
    mark(first, last, 1, 1'b0);
    drain();
    check_cells_left(first, last, "round robin");

    // Each run of a class is its weight long, in the order 1, 2, 3
    checked = 0;
    alternations = 0;
    path_turns = 0;
    run_class = -1;
    run_length = 0;
    partial = 1'b1;
    previous_circuit = -1;
    previous_path = -1;
    foreach (out_log[i]) begin
      if (out_log[i].cell_index < first || out_log[i].cell_index > last)
        continue;

      // Paths of class 1, and circuits of path 81, take turns while both wait
      if (out_log[i].class_id == 1) begin
        circuit = cells[out_log[i].cell_index].circuit;
        if (previous_path >= 0 && path_waiting(81, out_log[i].t_launch, first, last) &&
            path_waiting(84, out_log[i].t_launch, first, last)) begin
          check(circuit_path[circuit] != previous_path,
                $sformatf("path %0d served twice in a row in class 1", previous_path));
          path_turns++;
        end
        previous_path = circuit_path[circuit];
        if (circuit_path[circuit] == 81) begin
          if (previous_circuit >= 0 && still_waiting(1, 801, out_log[i].t_launch, first, last) &&
              still_waiting(1, 811, out_log[i].t_launch, first, last)) begin
            check(circuit != previous_circuit, $sformatf("circuit %0d served twice in a row in path 81", circuit));
            alternations++;
          end
          previous_circuit = circuit;
        end
      end

      all_busy = 1'b1;
      for (int c = 1; c < CLASSES; c++)
        all_busy &= still_waiting(c, -1, out_log[i].t_launch, first, last);
      if (!all_busy) begin
        run_class = -1;
        continue;
      end
      if (run_class < 0) begin
        run_class = out_log[i].class_id;
        run_length = 1;
        partial = 1'b1;
      end else if (out_log[i].class_id == run_class) begin
        run_length++;
        check(run_length <= weights[run_class],
              $sformatf("class %0d served %0d times in a row, weight %0d", run_class, run_length, weights[run_class]));
      end else begin
        expected_next = (run_class % 3) + 1;
        check(out_log[i].class_id == expected_next,
              $sformatf("class %0d followed class %0d", out_log[i].class_id, run_class));
        if (!partial) begin
          check(run_length == weights[run_class],
                $sformatf("class %0d served %0d times, weight %0d", run_class, run_length, weights[run_class]));
          checked++;
        end
        partial = 1'b0;
        run_class = out_log[i].class_id;
        run_length = 1;
      end
    end
    note($sformatf("round robin: %0d class runs, %0d path turns and %0d circuit turns checked", checked, path_turns,
                   alternations));
    check(checked >= 12, $sformatf("only %0d round robin runs could be checked", checked));
    check(path_turns >= 12, $sformatf("only %0d path turns could be checked", path_turns));

    // CBR cells into UBR at full rate follow only the cell on the bus
    first = cells.size();
    for (int i = 0; i < 10; i++) begin
      for (int j = 0; j < 10 + $urandom_range(4); j++)
        void'(queue_cell(801));
      index = queue_cell(cbr);
    end
    last = cells.size() - 1;
    mark(first, last, 1, 1'b0);
    drain();
    check_cells_left(first, last, "CBR into UBR");
    count = 0;
    for (int k = first; k <= last; k++) begin
      if (cells[k].circuit != cbr || cells[k].left == 0)
        continue;
      bound = cells[k].t_last + LATENCY_LIMIT * core_period;
      foreach (out_log[i])
        if (out_log[i].t_launch > bound && out_log[i].t_launch < cells[k].t_launch)
          error($sformatf("cell %0d of class %0d left between CBR cell %0d and its bound", out_log[i].cell_index,
                          out_log[i].class_id, k));
      check(cycles_after(cells[k].t_last, cells[k].t_launch) <= LATENCY_LIMIT + CELL_CYCLES,
            $sformatf("CBR cell %0d took %0d cycles behind UBR", k, cycles_after(cells[k].t_last, cells[k].t_launch)));
      count++;
    end
    note($sformatf("%0d CBR cells checked against UBR at full rate", count));

    // A single class 3 cell behind a backlogged class 1; weight 0 counts as 1
    reg_write_expect(ENG_WEIGHT, 64'h00_0008, 0, "WEIGHT");
    first = cells.size();
    for (int i = 0; i < 40; i++)
      void'(queue_cell(801));
    index = queue_cell(class3);
    for (int i = 0; i < 40; i++)
      void'(queue_cell(801));
    last = cells.size() - 1;
    mark(first, last, 1, 1'b0);
    drain();
    progress_on = 1'b0;
    check_cells_left(first, last, "class 3 behind class 1");
    count = 0;
    foreach (out_log[i])
      if (out_log[i].class_id == 1 && out_log[i].cell_index >= first &&
          out_log[i].t_launch > cells[index].t_last + 40 * core_period &&
          out_log[i].t_launch < cells[index].t_launch)
        count++;
    note($sformatf("class 3 cell waited behind %0d class 1 cells", count));
    check(count <= 8 + line_entries, $sformatf("class 3 cell waited behind %0d class 1 cells", count));

    class_zero_backlog(cbr, cbr_second, '{801, 804, class2, class3});
    print_cycles();
  endtask

  // Keep class 0 backlogged on two paths while single cells start the lists
  // of classes 1 to 3 (a path joins an empty list, and a second path of
  // class 1 joins behind it). A head or tail write for one class that also
  // lands on class 0 sends a later cell down class 0 or loses a class 0 path.
  static task class_zero_backlog(int cbr, int cbr_second, int others[$]);
    int first;
    int last;
    int joined;
    int early;
    realtime bound;

    reg_write_expect(ENG_GUARANTEE, 64'd64, 0, "G[0] for the class 0 backlog");
    param_change(PARAM_G + 0, 64, $realtime, $realtime);
    run_progress();

    // Build the backlog at 66 MHz, then add one cell of another class every six
    set_in_period(15.0);
    first = cells.size();
    for (int i = 0; i < 60; i++)
      void'(queue_cell(i % 2 == 0 ? cbr : cbr_second));
    foreach (others[j]) begin
      void'(queue_cell(others[j]));
      for (int i = 0; i < 5; i++)
        void'(queue_cell(i % 2 == 0 ? cbr : cbr_second));
    end
    for (int i = 0; i < 10; i++)
      void'(queue_cell(i % 2 == 0 ? cbr : cbr_second));
    last = cells.size() - 1;
    mark(first, last, 1, 1'b0);
    drain();
    progress_on = 1'b0;
    set_in_period(19.290);
    check_cells_left(first, last, "class 0 backlog");

    // Count the cells of classes 1 to 3 that joined while class 0 surely held cells
    joined = 0;
    for (int k = first; k <= last; k++)
      if (cells[k].class_id != 0 && still_waiting(0, -1, cells[k].t_last, first, last))
        joined++;
    note($sformatf("%0d of %0d cells of classes 1 to 3 joined while class 0 held cells", joined, others.size()));
    check(joined == others.size(),
          $sformatf("only %0d of %0d cells of classes 1 to 3 joined while class 0 held cells", joined, others.size()));

    // No cell of classes 1 to 3 may leave between a class 0 cell's bound and that cell
    early = 0;
    for (int k = first; k <= last; k++) begin
      if (cells[k].class_id != 0 || cells[k].left == 0)
        continue;
      bound = cells[k].t_last + LATENCY_LIMIT * core_period;
      foreach (out_log[i])
        if (out_log[i].class_id != 0 && out_log[i].t_launch > bound && out_log[i].t_launch < cells[k].t_launch) begin
          early++;
          if (early <= 5)
            error($sformatf("cell %0d of class %0d left while class 0 cell %0d waited past its bound",
                            out_log[i].cell_index, out_log[i].class_id, k));
        end
      check_count++;
    end
    check(early == 0, $sformatf("%0d cells of classes 1 to 3 left ahead of waiting class 0 cells", early));
    expect_engine_idle("class 0 backlog", 4'b1111, 1'b0);
    run_checks();
  endtask

  // Cells of one circuit in admission order when the circuit or its path moves into class 0
  static task run_order();
    start_run();
    order_into_class_zero("relink");
    restart_chip();
    order_into_class_zero("path write");
    restart_chip();
    order_into_class_zero("path class");
    print_cycles();
  endtask

  // Class 2 cells keep the bus busy while the only cell X of circuit 100 is
  // dequeued into an egress entry behind them, and class 0 cells then arrive
  // faster than the egress sends them, so X waits. Once the circuit is idle,
  // and one cell time for each line entry later, the circuit is relinked to
  // a class 0 path, or its path field is written with that path, or its own
  // path is put in class 0. Its next cell Y then queues in class 0 and must
  // still leave after X.
  static task order_into_class_zero(string what);
    int slow = 100;
    int busy = 200;
    int cbr = 300;
    int first;
    int last;
    int x;
    int y;
    int result;
    bit waiting;
    logic [63:0] value;

    setup_path(10, 1);
    setup_path(20, 2);
    setup_path(30, 0);
    setup_path(31, 0);
    setup_circuit(slow, 10, 1000);
    setup_circuit(busy, 20, 1000);
    setup_circuit(cbr, 30, 1000);
    post_pool(PARAM_G + 0, 700);
    post_pool(PARAM_G + 1, 100);
    post_pool(PARAM_G + 2, 100);
    post_pool(PARAM_S, 124);
    ring_flush();
    note($sformatf("%s: circuit %0d on path 10 in class 1, %0d on path 20 in class 2, %0d on path 30 in class 0",
                   what, slow, busy, cbr));
    run_progress();

    // Queue the class 2 cells, X and the class 0 cells at 66 MHz
    set_in_period(15.15);
    first = cells.size();
    for (int i = 0; i < 60; i++)
      void'(queue_cell(busy));
    x = queue_cell(slow);
    for (int i = 0; i < 500; i++)
      void'(queue_cell(cbr));

    // Wait for X's enqueue, then for its dequeue, and one cell time for each line entry
    while (cells[x].t_last == 0.0)
      @(posedge in_clk);
    wait_core(DECIDE_CYCLES);
    value = 64'd1 << 60;
    for (int tries = 0; tries < 40 && field_linked(value); tries++)
      reg_read(ENG_CIRCUIT + 16'(slow), value);
    check(!field_linked(value), $sformatf("%s: circuit %0d still linked after X was enqueued", what, slow));
    wait_core(CELL_CYCLES * line_entries);
    waiting = cells[x].left == 0;

    // Move the circuit, or its path, into class 0
    if (what == "relink") begin
      reg_write(ENG_RELINK, 64'(slow) | (64'd31 << 16), result);
      check(result == 0, $sformatf("relink of the idle circuit %0d to path 31 gave result %0d", slow, result));
      circuit_path[slow] = 31;
    end else if (what == "path write") begin
      reg_write_expect(ENG_MASK, 64'hFF << 42, 0, "path write: MASK of the path field");
      mask_shadow = 64'hFF << 42;
      reg_write_expect(ENG_CIRCUIT + 16'(slow), 64'd31 << 42, 0, "path write: path 31 for the idle circuit 100");
      circuit_path[slow] = 31;
    end else begin
      value = 64'd1 << 30;
      for (int tries = 0; tries < 40 && value[30]; tries++)
        reg_read(ENG_PATH + 16'd10, value);
      check(!value[30], "path class: path 10 still linked after circuit 100 went idle");
      reg_write_expect(ENG_MASK, MASK_PATH_CLASS, 0, "path class: MASK of the class field");
      mask_shadow = MASK_PATH_CLASS;
      reg_write_expect(ENG_PATH + 16'd10, 64'd0, 0, "path class: class 0 for the idle path 10");
      path_class[10] = 0;
    end
    note($sformatf("%s: circuit %0d moved into class 0 with X %s", what, slow,
                   waiting ? "still in an egress entry" : "already sent"));

    // Queue Y behind the class 0 cells, then more class 0 cells
    y = queue_cell(slow);
    for (int i = 0; i < 100; i++)
      void'(queue_cell(cbr));
    last = cells.size() - 1;
    mark(first, last, 1, 1'b0);
    drain();
    progress_on = 1'b0;
    set_in_period(19.290);

    // Check X before Y, with the order of every circuit checked by the egress monitor
    check_cells_left(first, last, what);
    if (cells[x].left > 0 && cells[y].left > 0) begin
      note($sformatf("%s: X left at %0.3f us, Y at %0.3f us", what, cells[x].t_launch / 1000.0,
                     cells[y].t_launch / 1000.0));
      check(cells[x].t_launch < cells[y].t_launch,
            $sformatf("%s: Y (cell %0d) of circuit %0d left at %0.3f us, before X (cell %0d) at %0.3f us", what, y,
                      slow, cells[y].t_launch / 1000.0, x, cells[x].t_launch / 1000.0));
    end
    expect_chip_counters(what);
    expect_engine_counters(first, last, 4'b0111, what);
    expect_engine_idle(what, 4'b0111, 1'b1);
    run_checks();
  endtask

  // Register access through the ring
  static task run_ring();
    int status;
    int ticket;
    int circuit = 900;
    logic [63:0] value;
    logic [88:0] frame;
    bit ok;
    realtime t_start;

    for (int i = 0; i < CIRCUITS; i++)
      last_out_cell[i] = -1;
    param_reset_all();
    core_reset_allowed = 1'b1;
    egress_checks = 1'b1;
    #(230.0);
    rst_n = 1'b1;
    chip_epoch = $realtime;
    engine_epoch = $realtime;
    engine_registers_reset(0.0, $realtime);
    contexts_cleared(0.0, $realtime);
    wait_egress_running(0.0);

    // Fetch before any command
    ring_single(OP_FETCH, 16'h0000, 64'd0, status, value);
    check(status == STATUS_ERROR, $sformatf("fetch before any command gave status %0d", status));

    // Frames for other nodes pass with only hop changed; op 0 passes too
    for (int hop = 1; hop < 16; hop += 2)
      ticket = ring_send(ring_frame(4'(hop), (hop / 2) % 4, hop < 8 ? REG_CONTROL : REG_ALARM_ENABLE,
                                    {32'hA5A5_0000 | hop, 32'hFFFF_FFFF}));
    ticket = ring_send(ring_frame(4'd0, OP_PASS, REG_CONTROL, 64'd3));
    ring_flush();
    identify_chip();

    // Addresses outside the map
    ring_single(OP_READ, 16'h2000, 64'd0, status, value);
    check(status == STATUS_ERROR, $sformatf("read of space 2 gave status %0d", status));
    ring_single(OP_WRITE, 16'hF004, 64'd1, status, value);
    check(status == STATUS_ERROR, $sformatf("write to space 15 gave status %0d", status));

    // Reset values, and only the listed bits writable
    expect_value(REG_CONTROL, 64'h3, 64'd0, "CONTROL");
    expect_value(REG_ALARM_ENABLE, '1, 64'd0, "chip ALARM_ENABLE after the frames for other nodes");
    expect_value(ENG_MASK, '1, '1, "MASK");
    expect_value(ENG_WEIGHT, '1, 64'h01_0101, "WEIGHT");
    expect_value(ENG_ALARM_ENABLE, '1, 64'd0, "engine ALARM_ENABLE");
    expect_result(ENG_COMMON_SIZE, '1, 0, "COMMON_SIZE");
    expect_value(ENG_COMMON_SIZE, '1, 64'h7FF, "COMMON_SIZE written with ones");
    expect_result(ENG_WEIGHT, '1, 0, "WEIGHT");
    expect_value(ENG_WEIGHT, '1, 64'hFF_FFFF, "WEIGHT written with ones");
    expect_result(REG_ALARM_ENABLE, '1, 0, "chip ALARM_ENABLE");
    expect_value(REG_ALARM_ENABLE, '1, 64'h1F, "chip ALARM_ENABLE written with ones");
    expect_result(ENG_GUARANTEE, 64'h3A, 0, "G[0]");
    expect_value(REG_ALARM_ENABLE, '1, 64'h1F, "chip ALARM_ENABLE after a write to engine address 0x004");
    expect_value(ENG_GUARANTEE, '1, 64'h3A, "G[0] written");
    expect_result(ENG_GUARANTEE + 16'd2, 64'h1234_5678_9ABC_D0E5, 0, "G[2]");
    expect_value(ENG_GUARANTEE + 16'd2, '1, 64'h0E5, "G[2] written");
    run_checks();
    note("register reset values and writable bits checked");

    // Context words keep unused bits; link words have only the next field
    expect_result(ENG_CIRCUIT + 16'(circuit), (64'h5 << 61) | (64'd3 << 42) | (64'd20 << 31), 0, "whole circuit word");
    expect_value(ENG_CIRCUIT + 16'(circuit), '1, (64'h5 << 61) | (64'd3 << 42) | (64'd20 << 31), "circuit word");
    expect_result(ENG_PATH + 16'd3, (64'h3 << 62) | (64'd1 << 28), 0, "whole path word");
    expect_value(ENG_PATH + 16'd3, '1, (64'h3 << 62) | (64'd1 << 28), "path word");
    expect_value(ENG_LINK + 16'd7, 64'hFFFF_FFFF_FFFF_FC00, 64'd0, "link word unused bits");
    expect_result(ENG_GUARANTEE + 16'd1, 64'd16, 0, "G[1]");
    run_checks();
    circuit_path[circuit] = 3;
    circuit_limit[circuit] = 20;
    path_class[3] = 1;
    weight_shadow = 32'hFF_FFFF;

    // Counters after a few cells
    for (int i = 0; i < 5; i++) begin
      ticket = queue_cell(circuit);
      cells[ticket].leave = 1;
    end
    drain();
    check_cells_left(0, cells.size() - 1, "ring");
    expect_range(REG_CELLS_IN, 5, 5, "CELLS_IN");
    expect_range(REG_CELLS_OUT, 5, 5, "CELLS_OUT");
    expect_range(ENG_ACCEPT + 16'd1, 5, 5, "ACCEPT_COUNT[1]");
    run_checks();

    // Busy needs an engine command still waiting when the next frame arrives, so
    // the ring runs at 25 MHz here, against the sweep that a core soft reset starts
    ring_flush();
    ring_period = 40.0;
    wait_ns(4 * 80.0);
    for (int round = 0; round < 2; round++) begin
      t_start = $realtime;
      core_reset_allowed = 1'b1;
      void'(reg_post(REG_CONTROL, 64'd1));
      ticket = ring_send(ring_frame(4'd0, OP_READ, ENG_WEIGHT, 64'd0));
      if (round == 0)
        void'(ring_send(ring_frame(4'd0, OP_FETCH, 16'h0000, 64'd0)));
      else
        void'(ring_send(ring_frame(4'd0, OP_READ, REG_ID, 64'd0)));
      ring_wait(ticket, frame, ok);
      check(ok && frame[81:80] == 2'(STATUS_DONE),
            $sformatf("engine read during the sweep gave status %0d", frame[81:80]));
      ring_wait(ticket + 1, frame, ok);
      check(ok && frame[81:80] == 2'(STATUS_BUSY),
            $sformatf("%s while an engine command waits gave status %0d", round == 0 ? "fetch" : "read",
                      frame[81:80]));
      wait_egress_running(t_start);
      check(egress_low_cycles >= CORE_RESET_CYCLES,
            $sformatf("core soft reset held out_clk low for %0d cycles, fewer than %0d", egress_low_cycles,
                      CORE_RESET_CYCLES));
      engine_registers_reset($realtime, $realtime);
      wait_ns(12000.0);
      ring_single(OP_FETCH, 16'h0000, 64'd0, status, value);
      check(status == STATUS_DONE && value == 64'h01_0101,
            $sformatf("fetch after the sweep gave status %0d, data %h", status, value));
    end
    note("busy status checked during two core soft reset sweeps");

    // Run the ring at 50 MHz for the bulk configuration. The workload run keeps it at 12.5 MHz.
    ring_period = 20.0;
    wait_ns(4 * 80.0);
    unlisted_addresses();
    every_path_class();
    path_classes_after_reset();
    ring_flush();
    ring_period = 80.0;
    wait_ns(4 * 80.0);
    print_cycles();
  endtask

  // Addresses in spaces 0 and 1 that no table lists read 0 and ignore writes.
  // Each differs from a listed register in one or two bits, so a partial
  // decode would show on the listed register.
  static task unlisted_addresses();
    logic [15:0] unlisted[$] = '{16'h1005, 16'h100F, 16'h1016, 16'h1024, 16'h1081, 16'h1403, 16'h1FFF,
                                 16'h0013, 16'h001E, 16'h001F, 16'h0023, 16'h0041, 16'h00C3, 16'h0102,
                                 16'h0204, 16'h0212, 16'h03FF};

    // Set the writable registers to known values
    void'(reg_post(ENG_MASK, 64'h5555_AAAA_5555_AAAA));
    void'(reg_post(ENG_COMMON_SIZE, 64'h2AA));
    void'(reg_post(ENG_WEIGHT, 64'h07_0503));
    for (int c = 0; c < CLASSES; c++) begin
      void'(reg_post(ENG_GUARANTEE + 16'(c), 64'(16 * c + 17)));
      void'(reg_post(ENG_CAP + 16'(c), 64'(c + 261)));
    end
    void'(reg_post(ENG_ALARM_ENABLE, 64'h5));
    void'(reg_post(REG_ALARM_ENABLE, 64'h0A));

    // Write ones to every unlisted address, then read everything back
    foreach (unlisted[i])
      void'(reg_post(unlisted[i], '1));
    foreach (unlisted[i])
      expect_value(unlisted[i], '1, 64'd0, $sformatf("unlisted address %h", unlisted[i]));
    expect_value(REG_CONTROL, '1, 64'd0, "CONTROL after writes to unlisted addresses");
    expect_value(REG_ALARM_ENABLE, '1, 64'h0A, "chip ALARM_ENABLE after writes to unlisted addresses");
    expect_value(ENG_MASK, '1, 64'h5555_AAAA_5555_AAAA, "MASK after writes to unlisted addresses");
    expect_value(ENG_COMMON_SIZE, '1, 64'h2AA, "COMMON_SIZE after writes to unlisted addresses");
    expect_value(ENG_WEIGHT, '1, 64'h07_0503, "WEIGHT after writes to unlisted addresses");
    for (int c = 0; c < CLASSES; c++) begin
      expect_value(ENG_GUARANTEE + 16'(c), '1, 64'(16 * c + 17), $sformatf("G[%0d] after writes to unlisted addresses", c));
      expect_value(ENG_CAP + 16'(c), '1, 64'(c + 261), $sformatf("C[%0d] after writes to unlisted addresses", c));
    end
    expect_value(ENG_ALARM_ENABLE, '1, 64'h5, "engine ALARM_ENABLE after writes to unlisted addresses");
    run_checks();
    note($sformatf("%0d unlisted addresses read 0 and left the listed registers alone", unlisted.size()));

    // Return the registers to their reset values
    void'(reg_post(ENG_MASK, '1));
    mask_shadow = '1;
    void'(reg_post(ENG_COMMON_SIZE, 64'd0));
    void'(reg_post(ENG_WEIGHT, 64'h01_0101));
    for (int c = 0; c < CLASSES; c++) begin
      void'(reg_post(ENG_GUARANTEE + 16'(c), 64'd0));
      void'(reg_post(ENG_CAP + 16'(c), 64'd0));
    end
    void'(reg_post(ENG_ALARM_ENABLE, 64'd0));
    void'(reg_post(REG_ALARM_ENABLE, 64'd0));
    ring_flush();
  endtask

  // Give every path a class that differs from the class of each path whose
  // number differs in one bit, and send one cell through each on a circuit of
  // its own. Even-parity paths take class 2 and odd-parity paths 1 or 3 by a
  // hash, so no path keeps the reset class 0. A class write that lands in
  // the class copy of another path, or in none, then moves a cell to another
  // class's counters.
  static function int class_by_parity(int path);
    if (^path[7:0] == 1'b0)
      return 2;
    return (path[1] ^ path[4] ^ path[6]) ? 3 : 1;
  endfunction

  static task every_path_class();
    int per_class[CLASSES];

    for (int c = 0; c < CLASSES; c++)
      per_class[c] = 0;
    for (int p = 0; p < PATHS; p++) begin
      setup_path(p, class_by_parity(p));
      setup_circuit(512 + p, p, 4);
      per_class[class_by_parity(p)]++;
    end
    for (int c = 1; c < CLASSES; c++)
      post_pool(PARAM_G + c, 256);
    ring_flush();
    note($sformatf("paths in classes 1, 2 and 3: %0d, %0d and %0d, one circuit on each", per_class[1],
                   per_class[2], per_class[3]));
    cell_on_every_path("every path");
  endtask

  // One cell through each path, counted by class
  static task cell_on_every_path(string what);
    int first;
    int last;
    int index;

    first = cells.size();
    for (int p = 0; p < PATHS; p++) begin
      index = queue_cell(512 + p);
      cells[index].leave = 1;
    end
    last = cells.size() - 1;
    drain();
    check_cells_left(first, last, what);
    expect_engine_counters(first, last, 4'b1111, what);
    for (int c = 0; c < CLASSES; c++)
      expect_range(ENG_DISCARD + 16'(c), 0, 0, $sformatf("%s DISCARD_COUNT[%0d]", what, c));
    run_checks();
  endtask

  // Classes after a core soft reset, which reloads them from the path words.
  // Path 1 is written again before the cells, because a class copy that took
  // every write would otherwise end with the class of path 255, which every
  // path of even parity shares.
  static task path_classes_after_reset();
    realtime t_stop;
    bit cold;

    core_soft_reset(t_stop);
    wait_engine_ready(cold);
    check(!cold, "STATUS reads a cold start after a core soft reset");
    note($sformatf("core soft reset with every path configured, out_clk held low for %0d cycles",
                   egress_low_cycles));
    for (int c = 1; c < CLASSES; c++)
      post_pool(PARAM_G + c, 256);
    setup_path(1, class_by_parity(1));
    ring_flush();
    cell_on_every_path("every path after a core soft reset");
  endtask

  // Random traffic and settings, one round for each seed from +seed on
  static task run_random();
    for (int round = 0; round < rounds; round++) begin
      if (round == 0) begin
        start_run();
      end else begin
        restart_chip();
        void'($urandom((seed + round) * 7919 + test_name.len()));
        note($sformatf("round %0d, seed %0d", round + 1, seed + round));
      end
      random_round();
    end
    print_cycles();
  endtask

  static task random_round();
    int circuits[$];
    int paths[4] = '{11, 12, 13, 14};
    int classes[4];
    int first;
    int last;
    int result;

    for (int p = 0; p < 4; p++) begin
      classes[p] = (p == 0) ? 0 : $urandom_range(3, 1);
      setup_path(paths[p], classes[p]);
    end
    for (int i = 0; i < 6; i++) begin
      circuits.push_back(100 * i + $urandom_range(99));
      setup_circuit(circuits[i], paths[i % 4], $urandom_range(24, 2));
    end
    for (int c = 0; c < CLASSES; c++) begin
      post_pool(PARAM_G + c, $urandom_range(6));
      post_pool(PARAM_C + c, $urandom_range(8));
    end
    post_pool(PARAM_S, $urandom_range(10));
    post_weights($urandom_range(4), $urandom_range(4), $urandom_range(4));
    ring_flush();
    note($sformatf("path classes %0d %0d %0d %0d, G %0d %0d %0d %0d, S %0d", classes[0], classes[1], classes[2],
                   classes[3], param_now[PARAM_G], param_now[PARAM_G + 1], param_now[PARAM_G + 2],
                   param_now[PARAM_G + 3], param_now[PARAM_S]));
    run_progress();

    in_noise = 1'b1;
    first = cells.size();
    for (int block = 0; block < 6; block++) begin
      set_in_period(round_ps(15.0 + $urandom_range(3000) / 1000.0));
      in_gap_percent = $urandom_range(10);
      for (int i = 0; i < 50; i++)
        void'(queue_cell(pick(circuits)));
      while (in_queue.size() > 20 * CELL_WORDS)
        @(posedge in_clk);
      if (block == 2) begin
        change_pool(PARAM_G + classes[1], $urandom_range(6));
        change_limit(circuits[1], $urandom_range(20, 2), result);
        check(result == 0, $sformatf("limit write gave %0d", result));
      end
    end
    drain();
    progress_on = 1'b0;
    last = cells.size() - 1;
    mark(first, last, -1, 1'b1);
    check_admission(first, last, "random");
    expect_engine_counters(first, last, 4'b1111, "random");
    expect_chip_counters("random");
    run_checks();
  endtask
