// Egress scheduler and bus

module egress #(
  parameter int LINE_ENTRIES = 4,
  localparam int ENTRY_BITS = $clog2(LINE_ENTRIES)
) (
  input  logic                    clk_core,
  input  logic                    rst_core_n,
  input  logic                    test_mode,

  // u_qe dequeue
  input  logic                    deq_valid,
  input  logic [1:0]              deq_class,
  output logic                    deq_ready,
  output logic                    deq_cbr_only,

  // line slices
  output logic [LINE_ENTRIES-1:0] fill_entry,
  output logic                    select_valid,
  output logic [ENTRY_BITS-1:0]   select_entry,
  output logic [3:0]              select_word,
  output logic                    next_select_valid,
  output logic [ENTRY_BITS-1:0]   next_select_entry,
  output logic [3:0]              next_select_word,
  input  logic [6:0][31:0]        slice_word,
  input  logic [10*LINE_ENTRIES-1:0] entry_circuit,

  // scan chain ends
  input  logic [7:0]              scan_chain_out,

  // pads
  output logic                    out_clk,
  output logic [31:0]             out_data,
  output logic                    out_soc,
  output logic                    out_valid,
  output logic                    out_parity,

  output logic                    ev_cell_out
);

  localparam logic [3:0] LAST_WORD = 4'd13;

  logic                                     deq_valid_q;
  logic [1:0]                               deq_class_q;
  logic [LINE_ENTRIES-1:0]                  entry_busy;
  logic [LINE_ENTRIES-1:0]                  entry_loaded;
  logic [2*LINE_ENTRIES-1:0]                entry_class;
  logic [LINE_ENTRIES*LINE_ENTRIES-1:0]     entry_older;

  logic                                     sending;
  logic [ENTRY_BITS-1:0]                    send_entry;
  logic [3:0]                               next_word;

  logic                                     slice_valid;
  logic                                     slice_soc;
  logic                                     slice_last;
  logic [31:0]                              combine_data;
  logic                                     combine_valid;
  logic                                     combine_soc;
  logic                                     combine_last;
  logic [31:0]                              out_data_q;

  logic                                     out_phase;
  logic                                     fill_found;
  logic [ENTRY_BITS-1:0]                    fill_index;
  logic [$clog2(LINE_ENTRIES+1)-1:0]        free_count;
  logic [LINE_ENTRIES-1:0]                  candidate;
  logic [LINE_ENTRIES-1:0]                  candidate_cbr;
  logic [LINE_ENTRIES-1:0]                  fill_done;
  logic [LINE_ENTRIES-1:0]                  fresh;
  logic [LINE_ENTRIES*LINE_ENTRIES-1:0]     same_circuit;
  logic [LINE_ENTRIES-1:0]                  behind_other;
  logic [LINE_ENTRIES-1:0]                  unknown;
  logic [LINE_ENTRIES-1:0]                  holding;
  logic [LINE_ENTRIES-1:0]                  first;
  logic [LINE_ENTRIES-1:0]                  pool;
  logic                                     pick_found;
  logic [ENTRY_BITS-1:0]                    pick_index;

  // divide clk_core for out_clk
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      out_clk <= 1'b0;
    end else begin
      out_clk <= !out_clk;
    end
  end

  // Egress outputs load on the edge where out_clk rises.
  assign out_phase = !out_clk;

  // register the dequeue
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      deq_valid_q <= 1'b0;
    end else begin
      deq_valid_q <= deq_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    deq_class_q <= deq_class;
  end

  // find the lowest free entry
  always_comb begin
    fill_found = 1'b0;
    fill_index = '0;
    for (int entry = LINE_ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_busy[entry]) begin
        fill_found = 1'b1;
        fill_index = ENTRY_BITS'(entry);
      end
    end
  end

  always_comb begin
    free_count = '0;
    for (int entry = 0; entry < LINE_ENTRIES; entry++) begin
      free_count = free_count + {{($bits(free_count) - 1){1'b0}}, !entry_busy[entry]};
    end
  end

  // compare the circuits of the loaded entries
  // An entry's circuit is word 0 of its line in slice 0, so the compare is
  // good from the second cycle after its fill.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fill_done <= '0;
    end else begin
      fill_done <= fill_entry;
    end
  end

  assign fresh = fill_entry | fill_done;

  always_ff @(posedge clk_core) begin
    for (int entry = 0; entry < LINE_ENTRIES; entry++) begin
      for (int other = 0; other < LINE_ENTRIES; other++) begin
        same_circuit[LINE_ENTRIES*entry+other] <=
          entry_circuit[10*entry +: 10] == entry_circuit[10*other +: 10];
      end
    end
  end

  // pick the next cell: class 0 oldest first, then the oldest of any class
  // A class 1 to 3 entry that is older than a class 0 entry of its own
  // circuit joins the class 0 pool, so a circuit moved into class 0 keeps
  // its order. A class 0 entry whose circuit is not yet compared with the
  // older class 1 to 3 entries holds the pick until it is.
  assign candidate = entry_loaded | fill_entry;

  for (genvar entry = 0; entry < LINE_ENTRIES; entry++) begin : g_candidate
    assign candidate_cbr[entry] = candidate[entry] && entry_class[2*entry +: 2] == 2'd0;
  end

  always_comb begin
    for (int entry = 0; entry < LINE_ENTRIES; entry++) begin
      behind_other[entry] = 1'b0;
      holding[entry] = 1'b0;
      for (int other = 0; other < LINE_ENTRIES; other++) begin
        if (other != entry && entry_loaded[other] && entry_class[2*other +: 2] != 2'd0 &&
            entry_older[LINE_ENTRIES*other+entry]) begin
          behind_other[entry] = 1'b1;
        end
        if (other != entry && entry_loaded[other] && entry_class[2*other +: 2] == 2'd0 && !fresh[other] &&
            entry_older[LINE_ENTRIES*entry+other] && same_circuit[LINE_ENTRIES*other+entry]) begin
          holding[entry] = 1'b1;
        end
      end
      if (entry_class[2*entry +: 2] == 2'd0 || !entry_loaded[entry]) begin
        holding[entry] = 1'b0;
      end
    end
  end

  assign unknown = candidate_cbr & fresh & behind_other;
  assign first = (candidate_cbr & ~unknown) | holding;
  assign pool = (|first) ? first : (|unknown) ? '0 : candidate;

  always_comb begin
    pick_found = 1'b0;
    pick_index = '0;
    for (int entry = 0; entry < LINE_ENTRIES; entry++) begin
      logic oldest;
      oldest = pool[entry];
      for (int other = 0; other < LINE_ENTRIES; other++) begin
        if (other != entry && pool[other] && !entry_older[LINE_ENTRIES*entry+other]) begin
          oldest = 1'b0;
        end
      end
      if (oldest) begin
        pick_found = 1'b1;
        pick_index = ENTRY_BITS'(entry);
      end
    end
  end

  // select the next word
  // The line slices keep their own copy of the select, so they take the
  // next state as well.
  always_comb begin
    next_select_valid = 1'b0;
    next_select_entry = select_entry;
    next_select_word = select_word;
    if (!out_phase) begin
      if (sending) begin
        next_select_valid = 1'b1;
        next_select_entry = send_entry;
        next_select_word = next_word;
      end else if (pick_found) begin
        next_select_valid = 1'b1;
        next_select_entry = pick_index;
        next_select_word = 4'd0;
      end
    end
  end

  // fill, send and free the entries
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      entry_busy <= '0;
      entry_loaded <= '0;
      entry_older <= '0;
      fill_entry <= '0;
      sending <= 1'b0;
      send_entry <= '0;
      next_word <= 4'd0;
      select_valid <= 1'b0;
      select_entry <= '0;
      select_word <= 4'd0;
    end else begin
      fill_entry <= '0;
      entry_loaded <= entry_loaded | fill_entry;

      if (deq_valid_q && fill_found) begin
        entry_busy[fill_index] <= 1'b1;
        fill_entry[fill_index] <= 1'b1;
        for (int other = 0; other < LINE_ENTRIES; other++) begin
          entry_older[LINE_ENTRIES*int'(fill_index)+other] <= 1'b0;
          if (other != int'(fill_index)) begin
            entry_older[LINE_ENTRIES*other+int'(fill_index)] <= 1'b1;
          end
        end
      end

      select_valid <= next_select_valid;
      select_entry <= next_select_entry;
      select_word <= next_select_word;
      if (!out_phase) begin
        if (sending) begin
          if (next_word == LAST_WORD) begin
            sending <= 1'b0;
            entry_busy[send_entry] <= 1'b0;
            entry_loaded[send_entry] <= 1'b0;
          end else begin
            next_word <= next_word + 4'd1;
          end
        end else if (pick_found) begin
          sending <= 1'b1;
          send_entry <= pick_index;
          next_word <= 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int entry = 0; entry < LINE_ENTRIES; entry++) begin
      if (deq_valid_q && fill_found && fill_index == entry)
        entry_class[2*entry +: 2] <= deq_class_q;
    end
  end

  // tell the engine how many entries are free
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      deq_ready <= 1'b0;
      deq_cbr_only <= 1'b0;
    end else begin
      deq_ready <= free_count != 0;
      deq_cbr_only <= free_count == 1;
    end
  end

  // follow the slice word select
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      slice_valid <= 1'b0;
      slice_soc <= 1'b0;
      slice_last <= 1'b0;
      combine_valid <= 1'b0;
      combine_soc <= 1'b0;
      combine_last <= 1'b0;
    end else begin
      slice_valid <= select_valid;
      slice_soc <= select_valid && select_word == 4'd0;
      slice_last <= select_valid && select_word == LAST_WORD;
      combine_valid <= slice_valid;
      combine_soc <= slice_soc;
      combine_last <= slice_last;
    end
  end

  // combine the slice words
  always_ff @(posedge clk_core) begin
    combine_data <= slice_word[0] | slice_word[1] | slice_word[2] | slice_word[3] | slice_word[4] | slice_word[5] | slice_word[6];
  end

  // load the out registers with out_clk rising
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      out_data_q <= 32'd0;
      out_soc <= 1'b0;
      out_valid <= 1'b0;
      out_parity <= 1'b1;
      ev_cell_out <= 1'b0;
    end else begin
      ev_cell_out <= 1'b0;
      if (out_phase) begin
        out_data_q <= combine_valid ? combine_data : 32'd0;
        out_soc <= combine_soc;
        out_valid <= combine_valid;
        out_parity <= combine_valid ? ~^combine_data : 1'b1;
        ev_cell_out <= combine_valid && combine_last;
      end
    end
  end

  // put the scan chain ends on out_data[7:0] in test mode
  assign out_data[31:8] = out_data_q[31:8];
  assign out_data[7:0] = test_mode ? scan_chain_out : out_data_q[7:0];

endmodule
