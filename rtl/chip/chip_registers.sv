// Chip registers and ring command execution

module chip_registers #(
  parameter int LINE_ENTRIES = 4
) (
  input  logic        clk_core,
  input  logic        rst_sys_n,

  input  logic        request_toggle,
  input  logic        command_write,
  input  logic [15:0] command_address,
  input  logic [63:0] command_data,
  output logic        acknowledge_toggle,
  output logic [63:0] result_data,
  output logic        result_error,
  output logic        alarm_state,

  output logic        ctl_valid,
  output logic        ctl_write,
  output logic [11:0] ctl_addr,
  output logic [63:0] ctl_wdata,
  input  logic        ctl_ready,
  input  logic        ctl_rvalid,
  input  logic [63:0] ctl_rdata,
  input  logic        qe_alarm,

  output logic        core_soft_reset,
  output logic        ingress_soft_reset,

  input  logic        engine_ready,
  input  logic        cold_start,
  input  logic        ingress_announce,

  input  logic        ev_cell_in,
  input  logic        ev_cell_out,
  input  logic        ev_parity_error,
  input  logic        ev_length_error,
  input  logic        ev_no_buffer,
  input  logic        ev_no_entry
);

  localparam logic [11:0] ADDRESS_ID              = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL         = 12'h001;
  localparam logic [11:0] ADDRESS_STATUS          = 12'h002;
  localparam logic [11:0] ADDRESS_ALARM           = 12'h003;
  localparam logic [11:0] ADDRESS_ALARM_ENABLE    = 12'h004;
  localparam logic [11:0] ADDRESS_CELLS_IN        = 12'h010;
  localparam logic [11:0] ADDRESS_CELLS_OUT       = 12'h011;
  localparam logic [11:0] ADDRESS_PARITY_ERRORS   = 12'h012;
  localparam logic [11:0] ADDRESS_LENGTH_ERRORS   = 12'h013;
  localparam logic [11:0] ADDRESS_NO_BUFFER_DROPS = 12'h014;
  localparam logic [11:0] ADDRESS_NO_ENTRY_DROPS  = 12'h015;

  localparam logic [31:0] CHIP_NAME = 32'h474F_524C;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_EXECUTE,
    STATE_ENGINE_WAIT,
    STATE_ENGINE_PENDING
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        request_seen;
  logic        new_request;
  logic        command_engine;

  logic        ctl_ready_q;
  logic        ctl_rvalid_q;
  logic [63:0] ctl_rdata_q;
  logic        qe_alarm_q;

  logic [5:0]  events;
  logic [31:0] counter [6];

  logic [3:0]  alarm_flags;
  logic [4:0]  alarm_enable;
  logic [4:0]  core_reset_count;
  logic [4:0]  ingress_reset_count;

  logic        chip_write;
  logic        control_write;
  logic [63:0] read_value;

  // Register the engine outputs
  always_ff @(posedge clk_core or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      ctl_ready_q  <= 1'b0;
      ctl_rvalid_q <= 1'b0;
      ctl_rdata_q  <= '0;
      qe_alarm_q   <= 1'b0;
    end else begin
      ctl_ready_q  <= ctl_ready;
      ctl_rvalid_q <= ctl_rvalid;
      ctl_rdata_q  <= ctl_rdata;
      qe_alarm_q   <= qe_alarm;
    end
  end

  // Detect a new ring command
  sync_bit u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_sys_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  assign new_request = (state == STATE_IDLE) && (request_sync != request_seen);

  // Capture the held command into the engine request registers
  always_ff @(posedge clk_core or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      request_seen   <= 1'b0;
      command_engine <= 1'b0;
      ctl_write      <= 1'b0;
      ctl_addr       <= '0;
      ctl_wdata      <= '0;
    end else if (new_request) begin
      request_seen   <= request_sync;
      command_engine <= (command_address[15:12] == 4'd0);
      ctl_write      <= command_write;
      ctl_addr       <= command_address[11:0];
      ctl_wdata      <= command_data;
    end
  end

  // Decode chip register accesses
  assign chip_write    = (state == STATE_EXECUTE) && !command_engine && ctl_write;
  assign control_write = chip_write && (ctl_addr == ADDRESS_CONTROL);

  always_comb begin
    read_value = '0;
    case (ctl_addr)
      ADDRESS_ID:              read_value = {CHIP_NAME, 24'd0, 8'(LINE_ENTRIES)};
      ADDRESS_CONTROL:         read_value = {62'd0, ingress_soft_reset, core_soft_reset};
      ADDRESS_STATUS:          read_value = {62'd0, cold_start, engine_ready};
      ADDRESS_ALARM:           read_value = {59'd0, qe_alarm_q, alarm_flags};
      ADDRESS_ALARM_ENABLE:    read_value = {59'd0, alarm_enable};
      ADDRESS_CELLS_IN:        read_value = {32'd0, counter[0]};
      ADDRESS_CELLS_OUT:       read_value = {32'd0, counter[1]};
      ADDRESS_PARITY_ERRORS:   read_value = {32'd0, counter[2]};
      ADDRESS_LENGTH_ERRORS:   read_value = {32'd0, counter[3]};
      ADDRESS_NO_BUFFER_DROPS: read_value = {32'd0, counter[4]};
      ADDRESS_NO_ENTRY_DROPS:  read_value = {32'd0, counter[5]};
      default:                 read_value = '0;
    endcase
  end

  // Run the command and hold its result while the acknowledge crosses
  always_ff @(posedge clk_core or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      state              <= STATE_IDLE;
      ctl_valid          <= 1'b0;
      acknowledge_toggle <= 1'b0;
      result_data        <= '0;
      result_error       <= 1'b0;
    end else begin
      ctl_valid <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (new_request) begin
            state <= STATE_EXECUTE;
          end
        end

        STATE_EXECUTE: begin
          if (command_engine) begin
            state <= STATE_ENGINE_WAIT;
          end else begin
            result_data        <= ctl_write ? 64'd0 : read_value;
            result_error       <= 1'b0;
            acknowledge_toggle <= !acknowledge_toggle;
            state              <= STATE_IDLE;
          end
        end

        // Hold the request back while a cell is announced, so an enqueue never waits behind it
        STATE_ENGINE_WAIT: begin
          if (engine_ready && ctl_ready_q && !ingress_announce) begin
            ctl_valid <= 1'b1;
            state     <= STATE_ENGINE_PENDING;
          end
        end

        // Wait for the engine's result
        // A core soft reset is itself a ring command, so none can start
        // while an engine command is pending here.
        STATE_ENGINE_PENDING: begin
          if (ctl_rvalid_q) begin
            result_data        <= ctl_rdata_q;
            result_error       <= 1'b0;
            acknowledge_toggle <= !acknowledge_toggle;
            state              <= STATE_IDLE;
          end
        end

        default: state <= STATE_IDLE;
      endcase
    end
  end

  // Time the soft reset pulses
  always_ff @(posedge clk_core or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      core_soft_reset     <= 1'b0;
      core_reset_count    <= '0;
      ingress_soft_reset  <= 1'b0;
      ingress_reset_count <= '0;
    end else begin
      if (control_write && ctl_wdata[0]) begin
        core_soft_reset  <= 1'b1;
        core_reset_count <= 5'd31;
      end else if (core_reset_count != 5'd0) begin
        core_reset_count <= core_reset_count - 5'd1;
      end else begin
        core_soft_reset <= 1'b0;
      end

      if (control_write && ctl_wdata[1]) begin
        ingress_soft_reset  <= 1'b1;
        ingress_reset_count <= 5'd31;
      end else if (ingress_reset_count != 5'd0) begin
        ingress_reset_count <= ingress_reset_count - 5'd1;
      end else begin
        ingress_soft_reset <= 1'b0;
      end
    end
  end

  // Register the event pulses
  always_ff @(posedge clk_core or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      events <= '0;
    end else begin
      events <= {ev_no_entry, ev_no_buffer, ev_length_error, ev_parity_error, ev_cell_out, ev_cell_in};
    end
  end

  // Count the events
  always_ff @(posedge clk_core or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      for (int index = 0; index < 6; index++) begin
        counter[index] <= '0;
      end
    end else begin
      for (int index = 0; index < 6; index++) begin
        if (events[index]) begin
          counter[index] <= counter[index] + 32'd1;
        end
      end
    end
  end

  // Set alarm flags on events, clear them on a written 1
  always_ff @(posedge clk_core or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      alarm_flags  <= '0;
      alarm_enable <= '0;
      alarm_state  <= 1'b0;
    end else begin
      if (chip_write && ctl_addr == ADDRESS_ALARM) begin
        alarm_flags <= (alarm_flags & ~ctl_wdata[3:0]) | events[5:2];
      end else begin
        alarm_flags <= alarm_flags | events[5:2];
      end

      if (chip_write && ctl_addr == ADDRESS_ALARM_ENABLE) begin
        alarm_enable <= ctl_wdata[4:0];
      end

      alarm_state <= |({qe_alarm_q, alarm_flags} & alarm_enable);
    end
  end

endmodule
