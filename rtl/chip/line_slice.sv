// Line slice, one cell buffer macro

module line_slice #(
  parameter int SLICE = 0,
  parameter int LINE_ENTRIES = 4,
  localparam int ENTRY_BITS = $clog2(LINE_ENTRIES)
) (
  input  logic                    clk_core,
  input  logic                    scan_en,

  // word bus
  input  logic                    bus_valid,
  input  logic [3:0]              bus_index,
  input  logic [ENTRY_BITS-1:0]   bus_entry,
  input  logic [31:0]             bus_data,

  // macro control from buffer_control
  input  logic                    sram_enable,
  input  logic                    sram_write,
  input  logic [9:0]              sram_address,
  input  logic [ENTRY_BITS-1:0]   write_entry,
  input  logic                    write_from_bus,

  // egress entry load and word select
  input  logic [LINE_ENTRIES-1:0] fill_entry,
  input  logic                    next_select_valid,
  input  logic [ENTRY_BITS-1:0]   next_select_entry,
  input  logic [3:0]              next_select_word,
  output logic [31:0]             slice_word,
  output logic [10*LINE_ENTRIES-1:0] entry_circuit
);

  localparam logic [2:0] SLICE_ID = 3'(SLICE);

  logic [64*LINE_ENTRIES-1:0] ingress_lines;
  logic [64*LINE_ENTRIES-1:0] egress_lines;
  logic [63:0]                write_line;
  logic [63:0]                write_data;
  logic [63:0]                read_data;
  logic [2*LINE_ENTRIES-1:0]  word_select;

  // ingress entries, one clock gate per word
  for (genvar entry = 0; entry < LINE_ENTRIES; entry++) begin : g_ingress
    for (genvar half = 0; half < 2; half++) begin : g_word
      logic        load;
      logic        gated_clk;
      logic [31:0] word_q;

      assign load = bus_valid && bus_entry == ENTRY_BITS'(entry) && bus_index == {SLICE_ID, 1'(half)};

      clock_gate u_gate (
        .clk         (clk_core),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        word_q <= bus_data;
      end

      assign ingress_lines[64*entry+32*half +: 32] = word_q;
    end
  end

  // A line is written while its word 13 is still in the word bus register,
  // so the last slice takes that word straight from the bus. A write that
  // waited for a read finds it in the entry.
  assign write_line = ingress_lines[64*write_entry +: 64];

  if (SLICE == 6) begin : g_bypass
    assign write_data[63:32] = write_from_bus ? bus_data : write_line[63:32];
  end else begin : g_entry
    assign write_data[63:32] = write_line[63:32];
  end
  assign write_data[31:0] = write_line[31:0];

  // cell buffer macro
  sram_1024x64 u_sram (
    .clk   (clk_core),
    .enable(sram_enable),
    .write (sram_write),
    .addr  (sram_address),
    .wdata (write_data),
    .mask  ({64{1'b1}}),
    .rdata (read_data)
  );

  // egress entries, loaded straight from the macro pins
  for (genvar entry = 0; entry < LINE_ENTRIES; entry++) begin : g_egress
    logic        gated_clk;
    logic [63:0] line_q;

    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (fill_entry[entry]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      line_q <= read_data;
    end

    assign egress_lines[64*entry +: 64] = line_q;
    assign entry_circuit[10*entry +: 10] = line_q[9:0];
  end

  // hold this slice's word select, one bit a word
  // The egress select register sits far from most slices, so each slice
  // registers its own decoded copy of the select from its next state.
  always_ff @(posedge clk_core) begin
    for (int word = 0; word < 2*LINE_ENTRIES; word++) begin
      word_select[word] <= next_select_valid && next_select_word[3:1] == SLICE_ID &&
        {next_select_entry, next_select_word[0]} == (ENTRY_BITS+1)'(word);
    end
  end

  // select this slice's word for the egress
  always_ff @(posedge clk_core) begin
    slice_word <= 32'd0;
    for (int word = 0; word < 2*LINE_ENTRIES; word++) begin
      if (word_select[word]) begin
        slice_word <= egress_lines[32*word +: 32];
      end
    end
  end

endmodule
