// Goral-QM chip testbench

`timescale 1ns/1ps

module goral_chip_tb;

  localparam int CELL_WORDS = 14;
  localparam int CELL_CYCLES = 28;
  localparam int LATENCY_LIMIT = 24;
  localparam int CIRCUITS = 1024;
  localparam int PATHS = 256;
  localparam int CLASSES = 4;
  localparam int BUFFER_LINES = 1024;
  localparam int SWEEP_CYCLES = 1024;
  localparam int CORE_RESET_CYCLES = 32;

  // Pads
  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        in_clk = 1'b0;
  logic [31:0] in_data = '0;
  logic        in_soc = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_parity = 1'b1;
  wire         out_clk;
  wire  [31:0] out_data;
  wire         out_soc;
  wire         out_valid;
  wire         out_parity;
  logic        ring_clk = 1'b0;
  logic        ring_in = 1'b0;
  wire         ring_out;
  wire         alarm;

  goral_chip dut (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .in_clk     (in_clk),
    .in_data    (in_data),
    .in_soc     (in_soc),
    .in_valid   (in_valid),
    .in_parity  (in_parity),
    .out_clk    (out_clk),
    .out_data   (out_data),
    .out_soc    (out_soc),
    .out_valid  (out_valid),
    .out_parity (out_parity),
    .ring_clk   (ring_clk),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .alarm      (alarm)
  );

  // Run options
  string       test_name;
  int unsigned seed = 0;
  int          rounds = 0;
  realtime     core_period = 0.0;
  realtime     core_high = 0.0;
  realtime     in_period = 0.0;
  realtime     in_high = 0.0;
  realtime     ring_period = 0.0;
  realtime     watchdog_ns = 0.0;
  int          line_entries = 0;
  int          error_count = 0;
  int          check_count = 0;

  // Clocks
  bit      in_pause = 1'b0;
  bit      in_paused = 1'b0;
  realtime core_edge_time = 0.0;
  int      core_cycle = 0;

  always @(posedge clk_core) begin
    core_edge_time = $realtime;
    core_cycle++;
  end

  `include "tb_state.svh"

  // Keep every task as a static method of this class. A module task is copied
  // into each of its call sites by Verilator, which made the build run for tens
  // of minutes, while a class method is compiled once.
  class tb;

  // Report helpers
  static function void note(string text);
    $display("[%10.3f us] %s", $realtime / 1000.0, text);
  endfunction

  static function void error(string text);
    error_count++;
    if (error_count <= 40)
      $display("[%10.3f us] ERROR %s", $realtime / 1000.0, text);
    else if (error_count == 41)
      $display("[%10.3f us] ERROR (further errors not printed)", $realtime / 1000.0);
  endfunction

  static function void check(bit condition, string text);
    check_count++;
    if (!condition)
      error(text);
  endfunction

  static function realtime round_ps(realtime value);
    return $rtoi(value * 1000.0 + 0.5) / 1000.0;
  endfunction

  static function int cycles_after(realtime from, realtime to);
    real span;
    span = (to - from) / core_period;
    return $rtoi(span + 0.999);
  endfunction

  // Clocks
  static task run_core_clock();
    clk_core = 1'b0;
    #(core_period / 2.0);
    forever begin
      clk_core = 1'b1;
      #(core_high);
      clk_core = 1'b0;
      #(core_period - core_high);
    end
  endtask

  static task run_in_clock(realtime start);
    in_clk = 1'b0;
    #(start);
    forever begin
      if (in_pause) begin
        in_paused = 1'b1;
        wait (!in_pause);
        in_paused = 1'b0;
      end
      in_clk = 1'b1;
      #(in_high);
      in_clk = 1'b0;
      #(in_period - in_high);
    end
  endtask

  static task run_ring_clock(realtime start);
    ring_clk = 1'b0;
    #(start);
    forever begin
      ring_clk = 1'b1;
      #(ring_period / 2.0);
      ring_clk = 1'b0;
      #(ring_period / 2.0);
    end
  endtask


  static function void set_in_period(realtime period);
    in_period = round_ps(period);
    in_high = round_ps(period / 2.0);
  endfunction

  // Hold in_clk low at the end of its cycle
  static task pause_in_clock();
    in_pause = 1'b1;
    wait (in_paused);
  endtask

  // Restart in_clk with a rising edge at the given time
  static task resume_in_clock_at(realtime when);
    if (when > $realtime)
      #(round_ps(when - $realtime));
    in_pause = 1'b0;
  endtask

  static task wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  static task wait_ns(realtime span);
    #(span);
  endtask

  // Watchdog
  static task run_watchdog();
    #(watchdog_ns);
    error($sformatf("watchdog: run %s still busy after %0.0f us", test_name, watchdog_ns / 1000.0));
    $display("BENCH FAIL");
    $finish;
  endtask

  static task finish_run();
    note($sformatf("%0d checks, %0d errors, %0d cells sent, %0d cells out, %0d egress edges checked",
                   check_count, error_count, cells.size(), out_cells_total, egress_edges_checked));
    if (error_count == 0 && check_count > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  `include "tb_ring.svh"
  `include "tb_cells.svh"
  `include "tb_setup.svh"
  `include "tb_runs.svh"

  endclass

  // Egress launch check
  // The constraints time clk_core to out_clk as a multicycle path (2 setup,
  // 1 hold), which is safe only if the egress pads keep their values at every
  // clk_core edge where out_clk falls and change only where it rises. A reset
  // clears the pads without a clock, so a change to the idle bus passes only
  // when out_clk is still stopped at the next edge.
  always @(negedge clk_core) begin : egress_launch_check
    logic [35:0] pads;
    bit          rose;
    bit          stopped;

    pads = {out_clk, out_valid, out_soc, out_parity, out_data};
    if (egress_seen) begin
      rose = egress_before[35] === 1'b0 && pads[35] === 1'b1;
      stopped = egress_before[35] === 1'b0 && pads[35] === 1'b0;
      egress_edges_checked++;
      if (egress_clear_open && !stopped)
        tb::error("egress pads cleared at an edge where out_clk fell, with out_clk running on");
      egress_clear_open = 1'b0;
      if (pads[34:0] !== egress_before[34:0] && !rose) begin
        if (pads[35] === 1'b0 && pads[34:0] === EGRESS_IDLE)
          egress_clear_open = 1'b1;
        else
          tb::error($sformatf("egress pads changed at a clk_core edge where out_clk did not rise: out_clk %b to %b, valid %b to %b, soc %b to %b, parity %b to %b, data %h to %h",
                              egress_before[35], pads[35], egress_before[34], pads[34], egress_before[33], pads[33],
                              egress_before[32], pads[32], egress_before[31:0], pads[31:0]));
      end
    end
    egress_before = pads;
    egress_seen = 1'b1;
  end

  // Main
  initial begin : main
    realtime period_ns;

    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    ring_in = 1'b0;
    in_data = '0;
    in_soc = 1'b0;
    in_valid = 1'b0;
    in_parity = 1'b1;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 9.645;
    core_period = tb::round_ps(period_ns);
    core_high = tb::round_ps(period_ns / 2.0);
    ring_period = 80.0;
    tb::set_in_period(19.290);
    line_entries = 4;
    watchdog_ns = 3.0e6;
    void'($urandom(seed * 7919 + test_name.len()));

    tb::note($sformatf("run %s, seed %0d, clk_core %0.3f ns", test_name, seed, core_period));
    fork
      tb::run_core_clock();
      tb::run_in_clock(tb::round_ps($urandom_range(19000) / 1000.0 + 0.5));
      tb::run_ring_clock(tb::round_ps($urandom_range(79000) / 1000.0 + 0.5));
      tb::run_watchdog();
      tb::run_ring_sender();
      tb::run_ring_receiver();
      tb::run_ingress_driver();
      tb::run_egress_monitor();
    join_none

    case (test_name)
      "workload":    tb::run_workload();
      "latency":     tb::run_latency();
      "reset_chip":  tb::run_reset_chip();
      "reset_soft":  tb::run_reset_soft();
      "commands":    tb::run_commands();
      "pools":       tb::run_pools();
      "purge":       tb::run_purge();
      "errors":      tb::run_errors();
      "priority":    tb::run_priority();
      "order":       tb::run_order();
      "ring":        tb::run_ring();
      "random":      tb::run_random();
      default:       tb::error($sformatf("unknown test %s", test_name));
    endcase

    tb::finish_run();
  end

endmodule
