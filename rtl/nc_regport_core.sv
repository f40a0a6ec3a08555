// ---------------------------------------------------------------------------
// nc_regport_core.sv    Register port, core clock side and registers
// ---------------------------------------------------------------------------

module nc_regport_core
  import nc_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // From the configuration clock side
  input  logic              cfg_req,
  input  logic              cfg_we,
  input  logic [15:0]       cfg_addr,
  input  logic [31:0]       cfg_wdata,

  // To the configuration clock side
  output logic              core_ack,
  output logic              core_busy,
  output logic [31:0]       core_rdata,

  // Control
  output logic              ctrl_run,
  output logic              ctrl_neuron_mode,
  output logic              ctrl_count_enable,
  output logic [2:0]        ctrl_count_k,
  output logic [4:0]        ctrl_shift,
  output logic              input_mode,
  output logic              input_mode_write,
  output logic              clear_start,

  // Status events
  input  logic              status_late_tick,
  input  logic              status_overrun,
  input  logic              status_flit_error,
  input  logic              status_kind_error,
  input  logic              status_staging_error,
  input  logic              status_output_late,
  input  logic              flit_error_count_pulse,
  input  logic              clear_done,

  // Counters
  input  logic [31:0]       timestep_count,
  input  logic [15:0]       ts_cycles,
  input  logic [15:0]       ts_events,
  input  logic              clear_busy,

  // Memory access bus
  output logic              mem_we,
  output logic [15:0]       mem_addr,
  output logic [31:0]       mem_wdata,
  output logic              mem_req_route,
  output logic              mem_req_bank,
  output logic              mem_req_state,
  output logic [7:0]        mem_req_weight,
  output logic              mem_hold,
  input  logic              mem_done_route,
  input  logic              mem_done_bank,
  input  logic              mem_done_state,
  input  logic [7:0]        mem_done_weight,
  input  logic [31:0]       mem_rdata_route,
  input  logic [31:0]       mem_rdata_bank,
  input  logic [31:0]       mem_rdata_state,
  input  logic [7:0][31:0]  mem_rdata_weight
);

  // ---------------------------------------------------------------------------
  // Request crossing
  // ---------------------------------------------------------------------------

  logic req_sync;

  // The request level is sampled through rst_n too, so that after a reset
  // the core still sees the request that it had taken before.
  nc_sync2 #(
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (cfg_req),
    .q   (req_sync)
  );

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  // The held address drives the bus to every unit, so it is decoded into
  // registered targets in a cycle of its own and the access acts on those.
  logic       target_internal;
  logic [2:0] target_register;
  logic       target_route;
  logic       target_bank;
  logic       target_state;
  logic [7:0] target_weight;
  logic       target_clear;
  logic       target_ctrl;
  logic       target_input_mode;
  logic       target_status;
  logic       target_flit_errors;

  always_ff @(posedge clk) begin
    target_internal    <= (mem_addr[15:3] == 13'd0);
    target_register    <= mem_addr[2:0];
    target_route       <= (mem_addr[15:8] == WINDOW_ROUTE[15:8]);
    target_bank        <= (mem_addr[15:9] == WINDOW_BANK[15:9]);
    target_state       <= (mem_addr[15:10] == WINDOW_STATE[15:10]);
    target_clear       <= (mem_addr == ADDR_COMMAND) && mem_we && mem_wdata[0];
    target_ctrl        <= (mem_addr == ADDR_CTRL);
    target_input_mode  <= (mem_addr == ADDR_INPUT_MODE);
    target_status      <= (mem_addr == ADDR_STATUS);
    target_flit_errors <= (mem_addr == ADDR_FLIT_ERRORS);
    for (int t = 0; t < 8; t++) begin
      target_weight[t] <= (mem_addr[15:14] == WINDOW_WEIGHT[15:14]) && (mem_addr[13:11] == 3'(t));
    end
  end

  // ---------------------------------------------------------------------------
  // Internal read data
  // ---------------------------------------------------------------------------

  logic [5:0]  status_flags;
  logic [15:0] flit_errors;
  logic [31:0] internal_rdata;

  always_comb begin
    internal_rdata = '0;
    if (target_internal) begin
      case (target_register)
        ADDR_CTRL[2:0]: begin
          internal_rdata[0]    = ctrl_run;
          internal_rdata[1]    = ctrl_neuron_mode;
          internal_rdata[2]    = ctrl_count_enable;
          internal_rdata[6:4]  = ctrl_count_k;
          internal_rdata[12:8] = ctrl_shift;
        end
        ADDR_INPUT_MODE[2:0]: begin
          internal_rdata[0] = input_mode;
        end
        ADDR_STATUS[2:0]: begin
          internal_rdata[5:0]               = status_flags;
          internal_rdata[STATUS_CLEAR_BUSY] = clear_busy;
        end
        ADDR_FLIT_ERRORS[2:0]: begin
          internal_rdata[15:0] = flit_errors;
        end
        ADDR_TIMESTEP[2:0]: begin
          internal_rdata = timestep_count;
        end
        ADDR_TS_CYCLES[2:0]: begin
          internal_rdata[15:0] = ts_cycles;
        end
        ADDR_TS_EVENTS[2:0]: begin
          internal_rdata[15:0] = ts_events;
        end
        default: begin
          internal_rdata = '0;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Memory returns
  // ---------------------------------------------------------------------------

  // The feeders sit beside their tiles across the core. Every unit drives
  // its read data only with its done pulse and 0 otherwise, so the returns
  // are merged by OR, first for each column of slices (tiles 0 to 2, 3 and
  // 4, 5 to 7) and the hub units, then into one result. A request therefore
  // falls three cycles after its done pulse.
  localparam int SOURCES = 4;

  logic [SOURCES-1:0]       source_done;
  logic [SOURCES-1:0][31:0] source_rdata;
  logic                     memory_done;
  logic [31:0]              memory_result;

  logic port_rst;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      source_done <= '0;
      memory_done <= 1'b0;
    end
    else begin
      source_done[0] <= |mem_done_weight[2:0];
      source_done[1] <= |mem_done_weight[4:3];
      source_done[2] <= |mem_done_weight[7:5];
      source_done[3] <= mem_done_route | mem_done_bank | mem_done_state;
      memory_done    <= |source_done;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      source_rdata  <= '0;
      memory_result <= '0;
    end
    else begin
      source_rdata[0] <= mem_rdata_weight[0] | mem_rdata_weight[1] | mem_rdata_weight[2];
      source_rdata[1] <= mem_rdata_weight[3] | mem_rdata_weight[4];
      source_rdata[2] <= mem_rdata_weight[5] | mem_rdata_weight[6] | mem_rdata_weight[7];
      source_rdata[3] <= mem_rdata_route | mem_rdata_bank | mem_rdata_state;
      memory_result   <= source_rdata[0] | source_rdata[1] | source_rdata[2] | source_rdata[3];
    end
  end

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    DISPATCH,
    MEMORY,
    CLEAR,
    ACK
  } state_t;

  state_t state;
  logic   request_taken;
  logic   write_access;
  logic   ctrl_write;
  logic   input_mode_access;
  logic   status_write;
  logic   flit_errors_write;

  assign write_access      = (state == DISPATCH) && mem_we;
  assign ctrl_write        = write_access && target_ctrl;
  assign input_mode_access = write_access && target_input_mode;
  assign status_write      = write_access && target_status;
  assign flit_errors_write = write_access && target_flit_errors;

  // A dispatched request is taken. rst_n keeps it acknowledged and busy
  // while its level is high, so the reset never executes it a second time.
  assign request_taken = req_sync && (state == DISPATCH || state == MEMORY || state == CLEAR || state == ACK);

  // A taken route write or wide-word commit is held through rst_n until its
  // memory returns done, and only then acknowledged. The memory owners keep
  // their side of the access out of reset for as long as mem_hold and their
  // request are high. The hold follows the request level, so both resets
  // together still drop the request.
  //
  // The held write is registered, so that mem_hold is one gate from
  // flip-flops where it crosses the core. mem_held is loaded with what the
  // next cycle holds: the fields decoded as the target registers take them,
  // and a state that stays in DISPATCH or MEMORY. It is also high for the
  // ACK cycle after a write to an unmapped address ending in 3, where the
  // hold changes nothing, because that state keeps its outputs alike with
  // or without reset and no memory request is open.
  logic held_write_next;
  logic mem_held;

  assign held_write_next = mem_we && ((mem_addr[15:8] == WINDOW_ROUTE[15:8]) ||
                           (&mem_addr[1:0] && (mem_addr[15:3] != 13'd0) && (mem_addr[15:9] != WINDOW_BANK[15:9]) &&
                            (mem_addr[2] || (mem_addr[15:10] != WINDOW_STATE[15:10]))));

  always_ff @(posedge clk) begin
    mem_held <= !port_rst && held_write_next &&
                (state == DECODE || state == DISPATCH || (state == MEMORY && !memory_done));
  end

  assign mem_hold = req_sync && mem_held;
  assign port_rst = rst && !mem_hold;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      state          <= request_taken ? ACK : IDLE;
      core_busy      <= request_taken;
      core_ack       <= request_taken;
      mem_req_route  <= 1'b0;
      mem_req_bank   <= 1'b0;
      mem_req_state  <= 1'b0;
      mem_req_weight <= '0;
      clear_start    <= 1'b0;
    end
    else begin
      clear_start <= 1'b0;

      case (state)
        IDLE: begin
          if (req_sync) begin
            core_busy <= 1'b1;
            state     <= DECODE;
          end
        end

        DECODE: begin
          state <= DISPATCH;
        end

        DISPATCH: begin
          mem_req_route  <= target_route;
          mem_req_bank   <= target_bank;
          mem_req_state  <= target_state;
          mem_req_weight <= target_weight;
          if (target_route || target_bank || target_state || (|target_weight)) begin
            state <= MEMORY;
          end
          else if (target_clear) begin
            clear_start <= 1'b1;
            state       <= CLEAR;
          end
          else begin
            core_ack <= 1'b1;
            state    <= ACK;
          end
        end

        MEMORY: begin
          if (memory_done) begin
            mem_req_route  <= 1'b0;
            mem_req_bank   <= 1'b0;
            mem_req_state  <= 1'b0;
            mem_req_weight <= '0;
            core_ack       <= 1'b1;
            state          <= ACK;
          end
        end

        // The compute side answers a refused clear with clear_done as well,
        // so this state always ends.
        CLEAR: begin
          if (clear_done) begin
            core_ack <= 1'b1;
            state    <= ACK;
          end
        end

        ACK: begin
          if (!req_sync) begin
            core_ack  <= 1'b0;
            core_busy <= 1'b0;
            state     <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Captured request
  // ---------------------------------------------------------------------------

  // The held fields are stable for two cycles before the synchronized
  // request is seen, so they are captured as plain data at acceptance.
  always_ff @(posedge clk) begin
    if (port_rst) begin
      mem_we    <= 1'b0;
      mem_addr  <= '0;
      mem_wdata <= '0;
    end
    else if (state == IDLE && req_sync) begin
      mem_we    <= cfg_we;
      mem_addr  <= cfg_addr;
      mem_wdata <= cfg_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  // No reset on purpose: the value must stay put if rst_n arrives after the
  // acknowledge has started to cross, while the other side samples it.
  always_ff @(posedge clk) begin
    if (state == DISPATCH) begin
      core_rdata <= mem_we ? '0 : internal_rdata;
    end
    else if (state == MEMORY && memory_done) begin
      core_rdata <= mem_we ? '0 : memory_result;
    end
  end

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_run          <= 1'b0;
      ctrl_neuron_mode  <= 1'b0;
      ctrl_count_enable <= 1'b0;
      ctrl_count_k      <= '0;
      ctrl_shift        <= '0;
      input_mode        <= 1'b0;
      input_mode_write  <= 1'b0;
    end
    else begin
      input_mode_write <= input_mode_access;

      if (ctrl_write) begin
        ctrl_run          <= mem_wdata[0];
        ctrl_neuron_mode  <= mem_wdata[1];
        ctrl_count_enable <= mem_wdata[2];
        ctrl_count_k      <= mem_wdata[6:4];
        ctrl_shift        <= mem_wdata[12:8];
      end

      if (input_mode_access) begin
        input_mode <= mem_wdata[0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status flags and flit error count
  // ---------------------------------------------------------------------------

  logic [5:0] status_events;
  logic [5:0] status_clear;

  assign status_events[STATUS_LATE_TICK]     = status_late_tick;
  assign status_events[STATUS_OVERRUN]       = status_overrun;
  assign status_events[STATUS_FLIT_ERROR]    = status_flit_error;
  assign status_events[STATUS_KIND_ERROR]    = status_kind_error;
  assign status_events[STATUS_STAGING_ERROR] = status_staging_error;
  assign status_events[STATUS_OUTPUT_LATE]   = status_output_late;

  assign status_clear = status_write ? mem_wdata[5:0] : 6'b0;

  // An event in the cycle of a write-1-to-clear wins, so it is never lost.
  always_ff @(posedge clk) begin
    if (rst) begin
      status_flags <= '0;
    end
    else begin
      status_flags <= (status_flags & ~status_clear) | status_events;
    end
  end

  // A count pulse in the cycle of a clearing write is counted after the clear.
  always_ff @(posedge clk) begin
    if (rst) begin
      flit_errors <= '0;
    end
    else if (flit_errors_write) begin
      flit_errors <= {15'b0, flit_error_count_pulse};
    end
    else if (flit_error_count_pulse && flit_errors != 16'hFFFF) begin
      flit_errors <= flit_errors + 16'd1;
    end
  end

endmodule
