// Egress entry order test

`timescale 1ns / 1ps

module egress_order_tb;

  localparam int LINE_ENTRIES = 4;
  localparam int ENTRY_BITS = $clog2(LINE_ENTRIES);

  logic                    clk_core;
  logic                    rst_core_n;
  logic                    deq_valid;
  logic [1:0]              deq_class;
  logic                    deq_ready;
  logic                    deq_cbr_only;
  logic [LINE_ENTRIES-1:0] fill_entry;
  logic                    select_valid;
  logic [ENTRY_BITS-1:0]   select_entry;
  logic [3:0]              select_word;
  logic [6:0][31:0]        slice_word;
  logic [10*LINE_ENTRIES-1:0] entry_circuit;
  logic                    out_clk;
  logic [31:0]             out_data;
  logic                    out_soc;
  logic                    out_valid;
  logic                    out_parity;
  logic                    ev_cell_out;

  egress #(
    .LINE_ENTRIES (LINE_ENTRIES)
  ) dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .test_mode      (1'b0),
    .deq_valid      (deq_valid),
    .deq_class      (deq_class),
    .deq_ready      (deq_ready),
    .deq_cbr_only   (deq_cbr_only),
    .fill_entry     (fill_entry),
    .select_valid   (select_valid),
    .select_entry   (select_entry),
    .select_word    (select_word),
    .slice_word     (slice_word),
    .entry_circuit  (entry_circuit),
    .scan_chain_out (8'd0),
    .out_clk        (out_clk),
    .out_data       (out_data),
    .out_soc        (out_soc),
    .out_valid      (out_valid),
    .out_parity     (out_parity),
    .ev_cell_out    (ev_cell_out)
  );

  initial begin
    clk_core = 1'b0;
    forever #5 clk_core = !clk_core;
  end

  // Each slice returns the entry and word it is asked for, so out_data shows
  // which entry is on the bus.
  always_ff @(posedge clk_core) begin
    for (int slice = 0; slice < 7; slice++) begin
      slice_word[slice] <= (select_valid && select_word[3:1] == 3'(slice)) ? {28'(select_entry), select_word} : 32'd0;
    end
  end

  int errors;
  int sent_entries[$];
  int sent_classes[$];
  int sent_circuits[$];
  int fill_circuits[$];
  logic [1:0] entry_class[LINE_ENTRIES];

  // load each entry's circuit with its line, as slice 0's entry does
  always @(posedge clk_core) begin
    if (fill_entry != '0) begin
      for (int entry = 0; entry < LINE_ENTRIES; entry++) begin
        if (fill_entry[entry]) begin
          entry_circuit[10*entry +: 10] <= 10'(fill_circuits.pop_front());
        end
      end
    end
  end

  task automatic fail(input string message);
    $display("[egress_order] ERROR at %0t: %s", $time, message);
    errors++;
  endtask

  // record each cell on the bus by its entry and the class it was filled with
  always @(posedge clk_core) begin
    if (fill_entry != '0) begin
      for (int entry = 0; entry < LINE_ENTRIES; entry++) begin
        if (fill_entry[entry]) begin
          entry_class[entry] = dut.deq_class_q;
        end
      end
    end
  end

  always @(negedge out_clk) begin
    if (out_valid === 1'b1 && out_soc === 1'b1) begin
      sent_entries.push_back(int'(out_data[31:4]));
      sent_classes.push_back(int'(entry_class[out_data[4+ENTRY_BITS-1:4]]));
      sent_circuits.push_back(int'(entry_circuit[10*out_data[4+ENTRY_BITS-1:4] +: 10]));
    end
  end

  task automatic dequeue(input logic [1:0] class_number, input int circuit);
    fill_circuits.push_back(circuit);
    @(posedge clk_core);
    #1;
    deq_valid = 1'b1;
    deq_class = class_number;
    @(posedge clk_core);
    #1;
    deq_valid = 1'b0;
  endtask

  task automatic expect_ready(input logic ready, input logic cbr_only, input string when);
    if (deq_ready !== ready || deq_cbr_only !== cbr_only) begin
      fail($sformatf("%s: deq_ready %b deq_cbr_only %b, expected %b %b", when, deq_ready, deq_cbr_only, ready, cbr_only));
    end
  endtask

  initial begin
    errors = 0;
    deq_valid = 1'b0;
    deq_class = 2'd0;
    rst_core_n = 1'b0;
    repeat (4) @(posedge clk_core);
    #1 rst_core_n = 1'b1;
    repeat (4) @(posedge clk_core);
    expect_ready(1'b1, 1'b0, "after reset");

    // fill three entries with classes 2, 1, 3, four cycles apart
    $display("[egress_order] dequeue classes 2, 1, 3, then 0");
    dequeue(2'd2, 1);
    repeat (3) @(posedge clk_core);
    dequeue(2'd1, 2);
    repeat (3) @(posedge clk_core);
    dequeue(2'd3, 3);

    // check the free count by cycle t+3 of the last deq_valid
    repeat (2) @(posedge clk_core);
    #1;
    expect_ready(1'b1, 1'b1, "three entries busy");

    // a class 0 cell must follow the cell on the bus
    dequeue(2'd0, 4);
    repeat (2) @(posedge clk_core);
    #1;
    expect_ready(1'b0, 1'b0, "four entries busy");

    repeat (4 * 30) @(posedge clk_core);
    #1;
    expect_ready(1'b1, 1'b0, "after all cells left");

    $display("[egress_order] classes in bus order: %p", sent_classes);
    if (sent_classes.size() != 4) begin
      fail($sformatf("%0d cells left, expected 4", sent_classes.size()));
    end else if (sent_classes[0] != 2 || sent_classes[1] != 0 || sent_classes[2] != 1 || sent_classes[3] != 3) begin
      fail("bus order is not 2, 0, 1, 3");
    end

    // a class 0 cell waits for the older cell of its own circuit, which
    // goes ahead of an older class 1 cell of another circuit
    $display("[egress_order] dequeue class 2 of circuit 1, class 1 of circuits 2 and 5, class 0 of circuit 5");
    sent_classes.delete();
    sent_circuits.delete();
    dequeue(2'd2, 1);
    repeat (3) @(posedge clk_core);
    dequeue(2'd1, 2);
    repeat (3) @(posedge clk_core);
    dequeue(2'd1, 5);
    repeat (5) @(posedge clk_core);
    dequeue(2'd0, 5);
    repeat (4 * 30) @(posedge clk_core);
    #1;
    expect_ready(1'b1, 1'b0, "after the circuit's cells left");
    $display("[egress_order] circuits in bus order: %p, classes %p", sent_circuits, sent_classes);
    if (sent_circuits.size() != 4) begin
      fail($sformatf("%0d cells left, expected 4", sent_circuits.size()));
    end else if (sent_circuits[0] != 1 || sent_circuits[1] != 5 || sent_circuits[2] != 5 || sent_circuits[3] != 2 ||
                 sent_classes[1] != 1 || sent_classes[2] != 0) begin
      fail("bus order is not circuit 1, 5 (class 1), 5 (class 0), 2");
    end

    if (errors == 0) begin
      $display("[egress_order] PASS");
    end else begin
      $display("[egress_order] FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
