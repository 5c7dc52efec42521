// Goral-QM chip top

module goral_chip #(
  parameter int LINE_ENTRIES = 4
) (
  input  wire         clk_core,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire         in_clk,
  input  wire  [31:0] in_data,
  input  wire         in_soc,
  input  wire         in_valid,
  input  wire         in_parity,
  input  wire         ring_clk,
  input  wire         ring_in,
  output wire         out_clk,
  output wire  [31:0] out_data,
  output wire         out_soc,
  output wire         out_valid,
  output wire         out_parity,
  output wire         ring_out,
  output wire         alarm
);

  localparam int ENTRY_BITS = $clog2(LINE_ENTRIES);

  // Tied straight to an input port, the inout pin of a pad counts as a driver
  // of that port in Verilator, which then stops. Each input port therefore
  // reaches its pad through a net of its own.
  wire        clk_core_pin;
  wire        rst_n_pin;
  wire        test_mode_pin;
  wire        scan_en_pin;
  wire        in_clk_pin;
  wire [31:0] in_data_pin;
  wire        in_soc_pin;
  wire        in_valid_pin;
  wire        in_parity_pin;
  wire        ring_clk_pin;
  wire        ring_in_pin;

  assign clk_core_pin = clk_core;
  assign rst_n_pin = rst_n;
  assign test_mode_pin = test_mode;
  assign scan_en_pin = scan_en;
  assign in_clk_pin = in_clk;
  assign in_data_pin = in_data;
  assign in_soc_pin = in_soc;
  assign in_valid_pin = in_valid;
  assign in_parity_pin = in_parity;
  assign ring_clk_pin = ring_clk;
  assign ring_in_pin = ring_in;

  // core side of the pads
  logic        clk_core_pad;
  logic        rst_n_pad;
  logic        test_mode_pad;
  logic        scan_en_pad;
  logic        in_clk_pad;
  logic [31:0] in_data_pad;
  logic [1:0]  qe_scan_in;
  logic        in_soc_pad;
  logic        in_valid_pad;
  logic        in_parity_pad;
  logic        ring_clk_pad;
  logic        ring_in_pad;
  logic        out_clk_pad;
  logic [31:0] out_data_pad;
  logic        out_soc_pad;
  logic        out_valid_pad;
  logic        out_parity_pad;
  logic        ring_out_pad;
  logic        alarm_pad;

  // clocks and resets
  logic in_clk_muxed;
  logic ring_clk_muxed;
  logic rst_core_n;
  logic rst_sys_n;
  logic rst_ring_n;
  logic rst_in_n;
  logic rst_fifo_n;
  logic ingress_ready;
  logic cold_start;
  logic core_soft_reset;
  logic ingress_soft_reset;

  // ingress FIFO
  logic [7:0][33:0] fifo_storage;
  logic [3:0]       write_gray;
  logic [3:0]       read_gray;
  logic             fifo_ready;
  logic             word_valid;
  logic [31:0]      word_data;
  logic             word_soc;
  logic             word_parity;

  // word bus and macro control
  logic                  bus_valid;
  logic [3:0]            bus_index;
  logic [ENTRY_BITS-1:0] bus_entry;
  logic [31:0]           bus_data;
  logic                  line_request;
  logic [ENTRY_BITS-1:0] line_entry;
  logic [9:0]            line_address;
  logic                  line_write;
  logic                  sram_enable;
  logic                  sram_write;
  logic [9:0]            sram_address;
  logic [ENTRY_BITS-1:0] write_entry;
  logic                  write_from_bus;

  // egress
  logic [LINE_ENTRIES-1:0] fill_entry;
  logic                    select_valid;
  logic [ENTRY_BITS-1:0]   select_entry;
  logic [3:0]              select_word;
  logic                    next_select_valid;
  logic [ENTRY_BITS-1:0]   next_select_entry;
  logic [3:0]              next_select_word;
  logic [6:0][31:0]        slice_word;
  logic [6:0][10*LINE_ENTRIES-1:0] slice_circuit;
  logic [7:0]              scan_chain_out;

  // u_qe ports
  logic [1:0]  qe_scan_out;
  logic [9:0]  free_addr;
  logic        free_valid;
  logic        enq_valid;
  logic [9:0]  enq_circuit;
  logic        enq_written;
  logic [9:0]  enq_addr;
  logic        enq_ready;
  logic        deq_ready;
  logic        deq_cbr_only;
  logic        deq_valid;
  logic [9:0]  deq_addr;
  logic [1:0]  deq_class;
  logic        ctl_valid;
  logic        ctl_write;
  logic [11:0] ctl_addr;
  logic [63:0] ctl_wdata;
  logic        ctl_ready;
  logic        ctl_rvalid;
  logic [63:0] ctl_rdata;
  logic        qe_alarm;

  // status and events
  logic engine_ready;
  logic ingress_announce;
  logic ev_cell_in;
  logic ev_cell_out;
  logic ev_parity_error;
  logic ev_length_error;
  logic ev_no_buffer;
  logic ev_no_entry;

  // south, west to east
  sg13g2_IOPadIn u_pad_s01_clk_core (.pad(clk_core_pin), .p2c(clk_core_pad));
  sg13g2_IOPadIn u_pad_s02_rst_n (.pad(rst_n_pin), .p2c(rst_n_pad));
  sg13g2_IOPadIn u_pad_s03_test_mode (.pad(test_mode_pin), .p2c(test_mode_pad));
  sg13g2_IOPadIn u_pad_s04_scan_en (.pad(scan_en_pin), .p2c(scan_en_pad));
  sg13g2_IOPadIn u_pad_s05_in_data15 (.pad(in_data_pin[15]), .p2c(in_data_pad[15]));
  sg13g2_IOPadIn u_pad_s06_in_data14 (.pad(in_data_pin[14]), .p2c(in_data_pad[14]));
  sg13g2_IOPadIn u_pad_s07_in_data13 (.pad(in_data_pin[13]), .p2c(in_data_pad[13]));
  sg13g2_IOPadIn u_pad_s08_in_data12 (.pad(in_data_pin[12]), .p2c(in_data_pad[12]));
  sg13g2_IOPadIn u_pad_s09_in_data11 (.pad(in_data_pin[11]), .p2c(in_data_pad[11]));
  sg13g2_IOPadIn u_pad_s10_in_data10 (.pad(in_data_pin[10]), .p2c(in_data_pad[10]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_s11_iovdd ();
  (* keep *) sg13g2_IOPadVdd u_pad_s12_vdd ();
  (* keep *) sg13g2_IOPadVss u_pad_s13_vss ();
  (* keep *) sg13g2_IOPadIOVss u_pad_s14_iovss ();
  sg13g2_IOPadIn u_pad_s15_in_data9 (.pad(in_data_pin[9]), .p2c(in_data_pad[9]));
  sg13g2_IOPadIn u_pad_s16_in_data8 (.pad(in_data_pin[8]), .p2c(in_data_pad[8]));
  sg13g2_IOPadIn u_pad_s17_in_data7 (.pad(in_data_pin[7]), .p2c(in_data_pad[7]));
  sg13g2_IOPadIn u_pad_s18_in_data6 (.pad(in_data_pin[6]), .p2c(in_data_pad[6]));
  sg13g2_IOPadIn u_pad_s19_in_data5 (.pad(in_data_pin[5]), .p2c(in_data_pad[5]));
  sg13g2_IOPadIn u_pad_s20_in_data4 (.pad(in_data_pin[4]), .p2c(in_data_pad[4]));
  sg13g2_IOPadIn u_pad_s21_in_data3 (.pad(in_data_pin[3]), .p2c(in_data_pad[3]));
  sg13g2_IOPadIn u_pad_s22_in_data2 (.pad(in_data_pin[2]), .p2c(in_data_pad[2]));
  sg13g2_IOPadIn u_pad_s23_in_data1 (.pad(in_data_pin[1]), .p2c(in_data_pad[1]));
  sg13g2_IOPadIn u_pad_s24_in_data0 (.pad(in_data_pin[0]), .p2c(in_data_pad[0]));

  // west, south to north
  sg13g2_IOPadIn u_pad_w01_in_clk (.pad(in_clk_pin), .p2c(in_clk_pad));
  sg13g2_IOPadIn u_pad_w02_in_soc (.pad(in_soc_pin), .p2c(in_soc_pad));
  sg13g2_IOPadIn u_pad_w03_in_valid (.pad(in_valid_pin), .p2c(in_valid_pad));
  sg13g2_IOPadIn u_pad_w04_in_parity (.pad(in_parity_pin), .p2c(in_parity_pad));
  sg13g2_IOPadIn u_pad_w05_in_data31 (.pad(in_data_pin[31]), .p2c(in_data_pad[31]));
  sg13g2_IOPadIn u_pad_w06_in_data30 (.pad(in_data_pin[30]), .p2c(in_data_pad[30]));
  sg13g2_IOPadIn u_pad_w07_in_data29 (.pad(in_data_pin[29]), .p2c(in_data_pad[29]));
  sg13g2_IOPadIn u_pad_w08_in_data28 (.pad(in_data_pin[28]), .p2c(in_data_pad[28]));
  sg13g2_IOPadIn u_pad_w09_in_data27 (.pad(in_data_pin[27]), .p2c(in_data_pad[27]));
  sg13g2_IOPadIn u_pad_w10_in_data26 (.pad(in_data_pin[26]), .p2c(in_data_pad[26]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_w11_iovdd ();
  (* keep *) sg13g2_IOPadVdd u_pad_w12_vdd ();
  (* keep *) sg13g2_IOPadVss u_pad_w13_vss ();
  (* keep *) sg13g2_IOPadIOVss u_pad_w14_iovss ();
  sg13g2_IOPadIn u_pad_w15_in_data25 (.pad(in_data_pin[25]), .p2c(in_data_pad[25]));
  sg13g2_IOPadIn u_pad_w16_in_data24 (.pad(in_data_pin[24]), .p2c(in_data_pad[24]));
  sg13g2_IOPadIn u_pad_w17_in_data23 (.pad(in_data_pin[23]), .p2c(in_data_pad[23]));
  sg13g2_IOPadIn u_pad_w18_in_data22 (.pad(in_data_pin[22]), .p2c(in_data_pad[22]));
  sg13g2_IOPadIn u_pad_w19_in_data21 (.pad(in_data_pin[21]), .p2c(in_data_pad[21]));
  sg13g2_IOPadIn u_pad_w20_in_data20 (.pad(in_data_pin[20]), .p2c(in_data_pad[20]));
  sg13g2_IOPadIn u_pad_w21_in_data19 (.pad(in_data_pin[19]), .p2c(in_data_pad[19]));
  sg13g2_IOPadIn u_pad_w22_in_data18 (.pad(in_data_pin[18]), .p2c(in_data_pad[18]));
  sg13g2_IOPadIn u_pad_w23_in_data17 (.pad(in_data_pin[17]), .p2c(in_data_pad[17]));
  sg13g2_IOPadIn u_pad_w24_in_data16 (.pad(in_data_pin[16]), .p2c(in_data_pad[16]));

  // north, west to east
  sg13g2_IOPadIn u_pad_n01_ring_clk (.pad(ring_clk_pin), .p2c(ring_clk_pad));
  sg13g2_IOPadIn u_pad_n02_ring_in (.pad(ring_in_pin), .p2c(ring_in_pad));
  sg13g2_IOPadOut30mA u_pad_n03_ring_out (.pad(ring_out), .c2p(ring_out_pad));
  sg13g2_IOPadOut30mA u_pad_n04_alarm (.pad(alarm), .c2p(alarm_pad));
  sg13g2_IOPadOut30mA u_pad_n05_out_data15 (.pad(out_data[15]), .c2p(out_data_pad[15]));
  sg13g2_IOPadOut30mA u_pad_n06_out_data14 (.pad(out_data[14]), .c2p(out_data_pad[14]));
  sg13g2_IOPadOut30mA u_pad_n07_out_data13 (.pad(out_data[13]), .c2p(out_data_pad[13]));
  sg13g2_IOPadOut30mA u_pad_n08_out_data12 (.pad(out_data[12]), .c2p(out_data_pad[12]));
  sg13g2_IOPadOut30mA u_pad_n09_out_data11 (.pad(out_data[11]), .c2p(out_data_pad[11]));
  sg13g2_IOPadOut30mA u_pad_n10_out_data10 (.pad(out_data[10]), .c2p(out_data_pad[10]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_n11_iovdd ();
  (* keep *) sg13g2_IOPadVdd u_pad_n12_vdd ();
  (* keep *) sg13g2_IOPadVss u_pad_n13_vss ();
  (* keep *) sg13g2_IOPadIOVss u_pad_n14_iovss ();
  sg13g2_IOPadOut30mA u_pad_n15_out_data9 (.pad(out_data[9]), .c2p(out_data_pad[9]));
  sg13g2_IOPadOut30mA u_pad_n16_out_data8 (.pad(out_data[8]), .c2p(out_data_pad[8]));
  sg13g2_IOPadOut30mA u_pad_n17_out_data7 (.pad(out_data[7]), .c2p(out_data_pad[7]));
  sg13g2_IOPadOut30mA u_pad_n18_out_data6 (.pad(out_data[6]), .c2p(out_data_pad[6]));
  sg13g2_IOPadOut30mA u_pad_n19_out_data5 (.pad(out_data[5]), .c2p(out_data_pad[5]));
  sg13g2_IOPadOut30mA u_pad_n20_out_data4 (.pad(out_data[4]), .c2p(out_data_pad[4]));
  sg13g2_IOPadOut30mA u_pad_n21_out_data3 (.pad(out_data[3]), .c2p(out_data_pad[3]));
  sg13g2_IOPadOut30mA u_pad_n22_out_data2 (.pad(out_data[2]), .c2p(out_data_pad[2]));
  sg13g2_IOPadOut30mA u_pad_n23_out_data1 (.pad(out_data[1]), .c2p(out_data_pad[1]));
  sg13g2_IOPadOut30mA u_pad_n24_out_data0 (.pad(out_data[0]), .c2p(out_data_pad[0]));

  // east, south to north
  sg13g2_IOPadOut30mA u_pad_e01_out_data31 (.pad(out_data[31]), .c2p(out_data_pad[31]));
  sg13g2_IOPadOut30mA u_pad_e02_out_data30 (.pad(out_data[30]), .c2p(out_data_pad[30]));
  sg13g2_IOPadOut30mA u_pad_e03_out_data29 (.pad(out_data[29]), .c2p(out_data_pad[29]));
  sg13g2_IOPadOut30mA u_pad_e04_out_data28 (.pad(out_data[28]), .c2p(out_data_pad[28]));
  sg13g2_IOPadOut30mA u_pad_e05_out_data27 (.pad(out_data[27]), .c2p(out_data_pad[27]));
  sg13g2_IOPadOut30mA u_pad_e06_out_data26 (.pad(out_data[26]), .c2p(out_data_pad[26]));
  sg13g2_IOPadOut30mA u_pad_e07_out_soc (.pad(out_soc), .c2p(out_soc_pad));
  sg13g2_IOPadOut30mA u_pad_e08_out_valid (.pad(out_valid), .c2p(out_valid_pad));
  sg13g2_IOPadOut30mA u_pad_e09_out_parity (.pad(out_parity), .c2p(out_parity_pad));
  sg13g2_IOPadOut30mA u_pad_e10_out_clk (.pad(out_clk), .c2p(out_clk_pad));
  (* keep *) sg13g2_IOPadIOVdd u_pad_e11_iovdd ();
  (* keep *) sg13g2_IOPadVdd u_pad_e12_vdd ();
  (* keep *) sg13g2_IOPadVss u_pad_e13_vss ();
  (* keep *) sg13g2_IOPadIOVss u_pad_e14_iovss ();
  sg13g2_IOPadOut30mA u_pad_e15_out_data25 (.pad(out_data[25]), .c2p(out_data_pad[25]));
  sg13g2_IOPadOut30mA u_pad_e16_out_data24 (.pad(out_data[24]), .c2p(out_data_pad[24]));
  sg13g2_IOPadOut30mA u_pad_e17_out_data23 (.pad(out_data[23]), .c2p(out_data_pad[23]));
  sg13g2_IOPadOut30mA u_pad_e18_out_data22 (.pad(out_data[22]), .c2p(out_data_pad[22]));
  sg13g2_IOPadOut30mA u_pad_e19_out_data21 (.pad(out_data[21]), .c2p(out_data_pad[21]));
  sg13g2_IOPadOut30mA u_pad_e20_out_data20 (.pad(out_data[20]), .c2p(out_data_pad[20]));
  sg13g2_IOPadOut30mA u_pad_e21_out_data19 (.pad(out_data[19]), .c2p(out_data_pad[19]));
  sg13g2_IOPadOut30mA u_pad_e22_out_data18 (.pad(out_data[18]), .c2p(out_data_pad[18]));
  sg13g2_IOPadOut30mA u_pad_e23_out_data17 (.pad(out_data[17]), .c2p(out_data_pad[17]));
  sg13g2_IOPadOut30mA u_pad_e24_out_data16 (.pad(out_data[16]), .c2p(out_data_pad[16]));

  clock_reset u_clock_reset (
    .clk_core           (clk_core_pad),
    .in_clk_pad         (in_clk_pad),
    .ring_clk_pad       (ring_clk_pad),
    .rst_n              (rst_n_pad),
    .test_mode          (test_mode_pad),
    .scan_en            (scan_en_pad),
    .core_soft_reset    (core_soft_reset),
    .ingress_soft_reset (ingress_soft_reset),
    .in_clk             (in_clk_muxed),
    .ring_clk           (ring_clk_muxed),
    .rst_core_n         (rst_core_n),
    .rst_sys_n          (rst_sys_n),
    .rst_ring_n         (rst_ring_n),
    .rst_in_n           (rst_in_n),
    .rst_fifo_n         (rst_fifo_n),
    .ingress_ready      (ingress_ready),
    .cold_start         (cold_start)
  );

  control_ring #(
    .LINE_ENTRIES (LINE_ENTRIES)
  ) u_control_ring (
    .ring_clk           (ring_clk_muxed),
    .rst_ring_n         (rst_ring_n),
    .clk_core           (clk_core_pad),
    .rst_sys_n          (rst_sys_n),
    .ring_in            (ring_in_pad),
    .ring_out           (ring_out_pad),
    .alarm              (alarm_pad),
    .ctl_valid          (ctl_valid),
    .ctl_write          (ctl_write),
    .ctl_addr           (ctl_addr),
    .ctl_wdata          (ctl_wdata),
    .ctl_ready          (ctl_ready),
    .ctl_rvalid         (ctl_rvalid),
    .ctl_rdata          (ctl_rdata),
    .qe_alarm           (qe_alarm),
    .core_soft_reset    (core_soft_reset),
    .ingress_soft_reset (ingress_soft_reset),
    .engine_ready       (engine_ready),
    .cold_start         (cold_start),
    .ev_cell_in         (ev_cell_in),
    .ev_cell_out        (ev_cell_out),
    .ev_parity_error    (ev_parity_error),
    .ev_length_error    (ev_length_error),
    .ev_no_buffer       (ev_no_buffer),
    .ev_no_entry        (ev_no_entry),
    .ingress_announce   (ingress_announce)
  );

  // Hold the engine's scan inputs at 0 outside test mode, so that ingress
  // data never reaches the engine's chains in functional mode.
  assign qe_scan_in = in_data_pad[7:6] & {2{test_mode_pad}};

  // Chains 6 and 7 run through the engine. The other chain ends are joined
  // by scan stitching.
  goral_qe u_qe (
    .clk_core     (clk_core_pad),
    .rst_core_n   (rst_core_n),
    .cold_start   (cold_start),
    .test_mode    (test_mode_pad),
    .scan_en      (scan_en_pad),
    .scan_in      (qe_scan_in),
    .scan_out     (qe_scan_out),
    .free_addr    (free_addr),
    .free_valid   (free_valid),
    .enq_valid    (enq_valid),
    .enq_circuit  (enq_circuit),
    .enq_written  (enq_written),
    .enq_addr     (enq_addr),
    .enq_ready    (enq_ready),
    .deq_ready    (deq_ready),
    .deq_cbr_only (deq_cbr_only),
    .deq_valid    (deq_valid),
    .deq_addr     (deq_addr),
    .deq_class    (deq_class),
    .ctl_valid    (ctl_valid),
    .ctl_write    (ctl_write),
    .ctl_addr     (ctl_addr),
    .ctl_wdata    (ctl_wdata),
    .ctl_ready    (ctl_ready),
    .ctl_rvalid   (ctl_rvalid),
    .ctl_rdata    (ctl_rdata),
    .qe_alarm     (qe_alarm)
  );

  assign scan_chain_out = {qe_scan_out, 6'd0};

  ingress_capture u_ingress_capture (
    .in_clk     (in_clk_muxed),
    .rst_in_n   (rst_in_n),
    .fifo_ready (fifo_ready),
    .in_data    (in_data_pad),
    .in_soc     (in_soc_pad),
    .in_valid   (in_valid_pad),
    .in_parity  (in_parity_pad),
    .read_gray  (read_gray),
    .write_gray (write_gray),
    .storage    (fifo_storage)
  );

  ingress_fifo u_ingress_fifo (
    .clk_core      (clk_core_pad),
    .rst_fifo_n    (rst_fifo_n),
    .ingress_ready (ingress_ready),
    .storage       (fifo_storage),
    .write_gray    (write_gray),
    .read_gray     (read_gray),
    .fifo_ready    (fifo_ready),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_soc      (word_soc),
    .word_parity   (word_parity)
  );

  ingress_assembly #(
    .LINE_ENTRIES (LINE_ENTRIES)
  ) u_ingress_assembly (
    .clk_core         (clk_core_pad),
    .rst_fifo_n       (rst_fifo_n),
    .rst_core_n       (rst_core_n),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_soc         (word_soc),
    .word_parity      (word_parity),
    .bus_valid        (bus_valid),
    .bus_index        (bus_index),
    .bus_entry        (bus_entry),
    .bus_data         (bus_data),
    .line_request     (line_request),
    .line_entry       (line_entry),
    .line_address     (line_address),
    .line_write       (line_write),
    .free_addr        (free_addr),
    .free_valid       (free_valid),
    .enq_ready        (enq_ready),
    .enq_valid        (enq_valid),
    .enq_circuit      (enq_circuit),
    .enq_written      (enq_written),
    .enq_addr         (enq_addr),
    .engine_ready     (engine_ready),
    .ingress_announce (ingress_announce),
    .ev_cell_in       (ev_cell_in),
    .ev_parity_error  (ev_parity_error),
    .ev_length_error  (ev_length_error),
    .ev_no_buffer     (ev_no_buffer),
    .ev_no_entry      (ev_no_entry)
  );

  buffer_control #(
    .LINE_ENTRIES (LINE_ENTRIES)
  ) u_buffer_control (
    .clk_core       (clk_core_pad),
    .rst_core_n     (rst_core_n),
    .deq_valid      (deq_valid),
    .deq_addr       (deq_addr),
    .line_request   (line_request),
    .line_entry     (line_entry),
    .line_address   (line_address),
    .line_write     (line_write),
    .sram_enable    (sram_enable),
    .sram_write     (sram_write),
    .sram_address   (sram_address),
    .write_entry    (write_entry),
    .write_from_bus (write_from_bus)
  );

  // line slices, macro CB k holds words 2k and 2k+1
  for (genvar slice = 0; slice < 7; slice++) begin : g_slice
    line_slice #(
      .SLICE        (slice),
      .LINE_ENTRIES (LINE_ENTRIES)
    ) u_slice (
      .clk_core       (clk_core_pad),
      .scan_en        (scan_en_pad),
      .bus_valid      (bus_valid),
      .bus_index      (bus_index),
      .bus_entry      (bus_entry),
      .bus_data       (bus_data),
      .sram_enable    (sram_enable),
      .sram_write     (sram_write),
      .sram_address   (sram_address),
      .write_entry    (write_entry),
      .write_from_bus (write_from_bus),
      .fill_entry     (fill_entry),
      .next_select_valid (next_select_valid),
      .next_select_entry (next_select_entry),
      .next_select_word  (next_select_word),
      .slice_word     (slice_word[slice]),
      .entry_circuit  (slice_circuit[slice])
    );
  end

  egress #(
    .LINE_ENTRIES (LINE_ENTRIES)
  ) u_egress (
    .clk_core       (clk_core_pad),
    .rst_core_n     (rst_core_n),
    .test_mode      (test_mode_pad),
    .deq_valid      (deq_valid),
    .deq_class      (deq_class),
    .deq_ready      (deq_ready),
    .deq_cbr_only   (deq_cbr_only),
    .fill_entry     (fill_entry),
    .select_valid   (select_valid),
    .select_entry   (select_entry),
    .select_word    (select_word),
    .next_select_valid (next_select_valid),
    .next_select_entry (next_select_entry),
    .next_select_word  (next_select_word),
    .slice_word     (slice_word),
    .entry_circuit  (slice_circuit[0]),
    .scan_chain_out (scan_chain_out),
    .out_clk        (out_clk_pad),
    .out_data       (out_data_pad),
    .out_soc        (out_soc_pad),
    .out_valid      (out_valid_pad),
    .out_parity     (out_parity_pad),
    .ev_cell_out    (ev_cell_out)
  );

endmodule
