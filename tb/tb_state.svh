// Testbench state

  // Ring frames
  localparam int RING_BITS = 89;
  localparam int RING_GAP = 2;
  localparam int OP_PASS = 0;
  localparam int OP_READ = 1;
  localparam int OP_WRITE = 2;
  localparam int OP_FETCH = 3;
  localparam int STATUS_DONE = 1;
  localparam int STATUS_BUSY = 2;
  localparam int STATUS_ERROR = 3;

  logic [88:0] ring_tx_queue[$];
  int          ring_tx_ticket[$];
  logic [88:0] ring_sent[int];
  logic [88:0] ring_received[int];
  realtime     ring_end_time[int];
  bit          ring_posted[int];
  int          ring_tickets = 0;
  int          ring_rx_count = 0;
  int          ring_frames_sent = 0;
  realtime     ring_start_time = 0.0;
  int          ring_hold_edges = 4;
  int          ring_edges = 0;
  bit          ring_idle_line = 1'b0;

  // Batched register checks
  localparam int CHECK_NONE = 0;
  localparam int CHECK_VALUE = 1;
  localparam int CHECK_RANGE = 2;
  localparam int CHECK_RESULT = 3;

  typedef struct {
    int          op;
    logic [15:0] address;
    logic [63:0] data;
    int          kind;
    logic [63:0] mask;
    logic [63:0] expected;
    longint      low;
    longint      high;
    string       what;
  } ring_check_t;

  ring_check_t ring_batch[$];
  logic [63:0] ring_batch_values[$];

  // Cells
  localparam int DECIDE_CYCLES = 30;
  localparam int KIND_GOOD = 0;
  localparam int KIND_PARITY = 1;
  localparam int KIND_SHORT = 2;
  localparam int KIND_LONG = 3;

  typedef struct {
    int          circuit;
    int          class_id;
    logic [447:0] line;
    int          kind;
    int          offer;
    int          leave;
    bit          order;
    bit          rule;
    int          nobuffer;
    realtime     t_first;
    int          first_edge;
    realtime     t_last;
    realtime     dead_after;
    int          left;
    realtime     t_launch;
  } cell_t;

  typedef struct {
    logic [31:0] data;
    bit          soc;
    bit          valid;
    bit          bad_parity;
    int          cell_index;
    int          word;
  } in_item_t;

  typedef struct {
    int      cell_index;
    int      class_id;
    realtime t_launch;
  } out_record_t;

  cell_t       cells[$];
  in_item_t    in_queue[$];
  out_record_t out_log[$];
  int          last_out_cell[CIRCUITS];
  int          in_gap_percent = 0;
  bit          in_noise = 1'b0;
  int          in_hold_edges = 0;
  int          in_edges = 0;
  realtime     in_word_time = 0.0;
  int          in_word_cell = -1;
  int          in_word_index = 0;
  int          out_cells_total = 0;
  int          out_cells_cut = 0;
  bit          egress_checks = 1'b0;
  bit          core_reset_allowed = 1'b1;
  realtime     egress_stop_time = 0.0;
  realtime     egress_restart_time = 0.0;
  int          egress_low_cycles = 0;
  realtime     last_out_word_time = 0.0;
  realtime     out_launch = 0.0;
  int          circuit_path[CIRCUITS];
  int          circuit_limit[CIRCUITS];
  int          path_class[PATHS];

  // Pool and limit history, for the admission rule
  localparam int PARAM_G = 0;
  localparam int PARAM_C = 4;
  localparam int PARAM_S = 8;
  localparam int PARAM_LIMIT = 9;
  localparam int PARAM_COUNT = PARAM_LIMIT + CIRCUITS;

  typedef struct {
    int      param;
    realtime t_lo;
    realtime t_hi;
    int      old_value;
    int      new_value;
  } change_t;

  change_t param_changes[$];
  int      param_now[PARAM_COUNT];
  int      param_start[PARAM_COUNT];

  // Register map
  localparam logic [15:0] REG_ID = 16'h1000;
  localparam logic [15:0] REG_CONTROL = 16'h1001;
  localparam logic [15:0] REG_STATUS = 16'h1002;
  localparam logic [15:0] REG_ALARM = 16'h1003;
  localparam logic [15:0] REG_ALARM_ENABLE = 16'h1004;
  localparam logic [15:0] REG_CELLS_IN = 16'h1010;
  localparam logic [15:0] REG_CELLS_OUT = 16'h1011;
  localparam logic [15:0] REG_PARITY_ERRORS = 16'h1012;
  localparam logic [15:0] REG_LENGTH_ERRORS = 16'h1013;
  localparam logic [15:0] REG_NO_BUFFER_DROPS = 16'h1014;
  localparam logic [15:0] REG_NO_ENTRY_DROPS = 16'h1015;

  localparam logic [15:0] ENG_STATUS = 16'h0000;
  localparam logic [15:0] ENG_MASK = 16'h0001;
  localparam logic [15:0] ENG_COMMON_SIZE = 16'h0002;
  localparam logic [15:0] ENG_WEIGHT = 16'h0003;
  localparam logic [15:0] ENG_GUARANTEE = 16'h0004;
  localparam logic [15:0] ENG_CAP = 16'h0008;
  localparam logic [15:0] ENG_OCCUPANCY = 16'h000C;
  localparam logic [15:0] ENG_COMMON_USE = 16'h0010;
  localparam logic [15:0] ENG_ALARM = 16'h0011;
  localparam logic [15:0] ENG_ALARM_ENABLE = 16'h0012;
  localparam logic [15:0] ENG_ACCEPT = 16'h0014;
  localparam logic [15:0] ENG_DISCARD = 16'h0018;
  localparam logic [15:0] ENG_PURGE = 16'h001C;
  localparam logic [15:0] ENG_RELINK = 16'h001D;
  localparam logic [15:0] ENG_CIRCUIT = 16'h0400;
  localparam logic [15:0] ENG_PATH = 16'h0800;
  localparam logic [15:0] ENG_LINK = 16'h0C00;

  localparam logic [63:0] MASK_CIRCUIT_SETUP = 64'h0003_FFFF_8000_0000;
  localparam logic [63:0] MASK_LIMIT = 64'h0000_03FF_8000_0000;
  localparam logic [63:0] MASK_PATH_CLASS = 64'h0000_0000_3000_0000;
  localparam logic [63:0] CHIP_ID_MAGIC = 64'h474F_524C_0000_0000;

  // Mirrors of the configuration
  logic [63:0] mask_shadow = '1;
  int          weight_shadow = 0;
  realtime     chip_epoch = 0.0;
  realtime     engine_epoch = 0.0;
  realtime     reset_assert_time = 0.0;

  // Background processes
  bit          progress_on = 1'b0;
  bit          feed_on = 1'b0;
  int          feed_circuits[$];

  // Egress launch check
  localparam logic [34:0] EGRESS_IDLE = {1'b0, 1'b0, 1'b1, 32'd0};

  logic [35:0] egress_before = '0;
  bit          egress_seen = 1'b0;
  bit          egress_clear_open = 1'b0;
  int          egress_edges_checked = 0;
