// ---------------------------------------------------------------------------
// nc_core.sv    Acrylic-NC neural core top
// ---------------------------------------------------------------------------

module nc_core
  import nc_pkg::*;
(
  input  logic                  clk,
  input  logic                  cfg_clk,
  input  logic                  rst_n,
  input  logic                  cfg_rst_n,
  input  logic                  tick,

  input  logic [FLIT_WIDTH-1:0] mesh_n_in_flit,
  input  logic                  mesh_n_in_valid,
  output logic                  mesh_n_in_credit,
  output logic [FLIT_WIDTH-1:0] mesh_n_out_flit,
  output logic                  mesh_n_out_valid,
  input  logic                  mesh_n_out_credit,

  input  logic [FLIT_WIDTH-1:0] mesh_e_in_flit,
  input  logic                  mesh_e_in_valid,
  output logic                  mesh_e_in_credit,
  output logic [FLIT_WIDTH-1:0] mesh_e_out_flit,
  output logic                  mesh_e_out_valid,
  input  logic                  mesh_e_out_credit,

  input  logic [FLIT_WIDTH-1:0] mesh_s_in_flit,
  input  logic                  mesh_s_in_valid,
  output logic                  mesh_s_in_credit,
  output logic [FLIT_WIDTH-1:0] mesh_s_out_flit,
  output logic                  mesh_s_out_valid,
  input  logic                  mesh_s_out_credit,

  input  logic [FLIT_WIDTH-1:0] mesh_w_in_flit,
  input  logic                  mesh_w_in_valid,
  output logic                  mesh_w_in_credit,
  output logic [FLIT_WIDTH-1:0] mesh_w_out_flit,
  output logic                  mesh_w_out_valid,
  input  logic                  mesh_w_out_credit,

  input  logic                  reg_req,
  input  logic                  reg_we,
  input  logic [15:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,

  input  logic                  scan_en,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_rst;
  logic cfg_rst;
  logic tile_rst_n;

  nc_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst      (core_rst)
  );

  nc_reset_sync u_cfg_reset (
    .clk      (cfg_clk),
    .rst_n_in (cfg_rst_n),
    .rst      (cfg_rst)
  );

  // Registered once more at the hub, then sent to the tiles as a plain level
  always_ff @(posedge clk) begin
    tile_rst_n <= ~core_rst;
  end

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  logic                cfg_req;
  logic                cfg_we;
  logic [15:0]         cfg_addr;
  logic [31:0]         cfg_wdata;
  logic                core_ack;
  logic                core_busy;
  logic [31:0]         core_rdata;

  logic                ctrl_run;
  logic                ctrl_neuron_mode;
  logic                ctrl_count_enable;
  logic [2:0]          ctrl_count_k;
  logic [4:0]          ctrl_shift;
  logic                input_mode;
  logic                input_mode_write;
  logic                clear_start;

  logic                status_late_tick;
  logic                status_overrun;
  logic                status_flit_error;
  logic                status_kind_error;
  logic                status_staging_error;
  logic                status_output_late;
  logic                flit_error_count_pulse;
  logic                clear_done;

  logic [31:0]         timestep_count;
  logic [15:0]         ts_cycles;
  logic [15:0]         ts_events;
  logic                clear_busy;

  logic                mem_we;
  logic [15:0]         mem_addr;
  logic [31:0]         mem_wdata;
  logic                mem_req_route;
  logic                mem_req_bank;
  logic                mem_req_state;
  logic [7:0]          mem_req_weight;
  logic                mem_hold;
  logic                mem_done_route;
  logic                mem_done_bank;
  logic                mem_done_state;
  logic [7:0]          mem_done_weight;
  logic [31:0]         mem_rdata_route;
  logic [31:0]         mem_rdata_bank;
  logic [31:0]         mem_rdata_state;
  logic [7:0][31:0]    mem_rdata_weight;

  nc_regport_cfg u_regport_cfg (
    .cfg_clk    (cfg_clk),
    .cfg_rst    (cfg_rst),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .core_ack   (core_ack),
    .core_busy  (core_busy),
    .core_rdata (core_rdata)
  );

  nc_regport_core u_regport_core (
    .clk                    (clk),
    .rst                    (core_rst),
    .cfg_req                (cfg_req),
    .cfg_we                 (cfg_we),
    .cfg_addr               (cfg_addr),
    .cfg_wdata              (cfg_wdata),
    .core_ack               (core_ack),
    .core_busy              (core_busy),
    .core_rdata             (core_rdata),
    .ctrl_run               (ctrl_run),
    .ctrl_neuron_mode       (ctrl_neuron_mode),
    .ctrl_count_enable      (ctrl_count_enable),
    .ctrl_count_k           (ctrl_count_k),
    .ctrl_shift             (ctrl_shift),
    .input_mode             (input_mode),
    .input_mode_write       (input_mode_write),
    .clear_start            (clear_start),
    .status_late_tick       (status_late_tick),
    .status_overrun         (status_overrun),
    .status_flit_error      (status_flit_error),
    .status_kind_error      (status_kind_error),
    .status_staging_error   (status_staging_error),
    .status_output_late     (status_output_late),
    .flit_error_count_pulse (flit_error_count_pulse),
    .clear_done             (clear_done),
    .timestep_count         (timestep_count),
    .ts_cycles              (ts_cycles),
    .ts_events              (ts_events),
    .clear_busy             (clear_busy),
    .mem_we                 (mem_we),
    .mem_addr               (mem_addr),
    .mem_wdata              (mem_wdata),
    .mem_req_route          (mem_req_route),
    .mem_req_bank           (mem_req_bank),
    .mem_req_state          (mem_req_state),
    .mem_req_weight         (mem_req_weight),
    .mem_hold               (mem_hold),
    .mem_done_route         (mem_done_route),
    .mem_done_bank          (mem_done_bank),
    .mem_done_state         (mem_done_state),
    .mem_done_weight        (mem_done_weight),
    .mem_rdata_route        (mem_rdata_route),
    .mem_rdata_bank         (mem_rdata_bank),
    .mem_rdata_state        (mem_rdata_state),
    .mem_rdata_weight       (mem_rdata_weight)
  );

  // ---------------------------------------------------------------------------
  // Router
  // ---------------------------------------------------------------------------

  logic                  local_in_valid;
  logic [FLIT_WIDTH-1:0] local_in_flit;
  logic                  local_in_ready;
  logic                  local_out_valid;
  logic [FLIT_WIDTH-1:0] local_out_flit;
  logic                  local_out_ready;

  nc_router u_router (
    .clk               (clk),
    .rst               (core_rst),
    .mesh_n_in_flit    (mesh_n_in_flit),
    .mesh_n_in_valid   (mesh_n_in_valid),
    .mesh_n_in_credit  (mesh_n_in_credit),
    .mesh_n_out_flit   (mesh_n_out_flit),
    .mesh_n_out_valid  (mesh_n_out_valid),
    .mesh_n_out_credit (mesh_n_out_credit),
    .mesh_e_in_flit    (mesh_e_in_flit),
    .mesh_e_in_valid   (mesh_e_in_valid),
    .mesh_e_in_credit  (mesh_e_in_credit),
    .mesh_e_out_flit   (mesh_e_out_flit),
    .mesh_e_out_valid  (mesh_e_out_valid),
    .mesh_e_out_credit (mesh_e_out_credit),
    .mesh_s_in_flit    (mesh_s_in_flit),
    .mesh_s_in_valid   (mesh_s_in_valid),
    .mesh_s_in_credit  (mesh_s_in_credit),
    .mesh_s_out_flit   (mesh_s_out_flit),
    .mesh_s_out_valid  (mesh_s_out_valid),
    .mesh_s_out_credit (mesh_s_out_credit),
    .mesh_w_in_flit    (mesh_w_in_flit),
    .mesh_w_in_valid   (mesh_w_in_valid),
    .mesh_w_in_credit  (mesh_w_in_credit),
    .mesh_w_out_flit   (mesh_w_out_flit),
    .mesh_w_out_valid  (mesh_w_out_valid),
    .mesh_w_out_credit (mesh_w_out_credit),
    .local_in_valid    (local_in_valid),
    .local_in_flit     (local_in_flit),
    .local_in_ready    (local_in_ready),
    .local_out_valid   (local_out_valid),
    .local_out_flit    (local_out_flit),
    .local_out_ready   (local_out_ready)
  );

  // ---------------------------------------------------------------------------
  // Timestep control
  // ---------------------------------------------------------------------------

  logic       timestep_start;
  logic       start_parity;
  logic       issue_enable;
  logic       delivery_pause;
  logic       issue_done;
  logic       event_issued;
  logic       somatic_start;
  logic       somatic_busy;
  logic       count_window_end;
  logic       somatic_parity;
  logic       release_valid;
  logic       release_parity;
  logic       clear_go;
  logic [9:0] unit_clear_done;

  nc_timestep u_timestep (
    .clk              (clk),
    .rst              (core_rst),
    .tick             (tick),
    .ctrl_run         (ctrl_run),
    .ctrl_count_k     (ctrl_count_k),
    .timestep_start   (timestep_start),
    .start_parity     (start_parity),
    .issue_enable     (issue_enable),
    .delivery_pause   (delivery_pause),
    .issue_done       (issue_done),
    .event_issued     (event_issued),
    .somatic_start    (somatic_start),
    .somatic_busy     (somatic_busy),
    .count_window_end (count_window_end),
    .somatic_parity   (somatic_parity),
    .release_valid    (release_valid),
    .release_parity   (release_parity),
    .clear_start      (clear_start),
    .unit_clear_done  (unit_clear_done),
    .clear_go         (clear_go),
    .clear_busy       (clear_busy),
    .clear_done       (clear_done),
    .status_late_tick (status_late_tick),
    .status_overrun   (status_overrun),
    .timestep_count   (timestep_count),
    .ts_cycles        (ts_cycles),
    .ts_events        (ts_events)
  );

  // ---------------------------------------------------------------------------
  // Input scheduler
  // ---------------------------------------------------------------------------

  logic       issue_valid;
  logic [7:0] issue_axon;
  logic [7:0] issue_operand;
  logic       scheduler_flit_error;
  logic       scheduler_kind_error;

  nc_scheduler u_scheduler (
    .clk               (clk),
    .rst               (core_rst),
    .input_mode        (input_mode),
    .input_mode_write  (input_mode_write),
    .local_out_valid   (local_out_valid),
    .local_out_flit    (local_out_flit),
    .local_out_ready   (local_out_ready),
    .timestep_start    (timestep_start),
    .issue_enable      (issue_enable),
    .delivery_pause    (delivery_pause),
    .issue_done        (issue_done),
    .event_issued      (event_issued),
    .issue_valid       (issue_valid),
    .issue_axon        (issue_axon),
    .issue_operand     (issue_operand),
    .status_flit_error (scheduler_flit_error),
    .status_kind_error (scheduler_kind_error),
    .mem_req           (mem_req_bank),
    .mem_we            (mem_we),
    .mem_addr          (mem_addr),
    .mem_wdata         (mem_wdata),
    .mem_done          (mem_done_bank),
    .mem_rdata         (mem_rdata_bank)
  );

  // ---------------------------------------------------------------------------
  // Slices: weight feeder and tile
  // ---------------------------------------------------------------------------

  logic [TILES-1:0]                 event_valid;
  logic [TILES-1:0][7:0]            event_operand;
  logic [TILES-1:0][255:0]          weight;
  logic [TILES-1:0][ACC_WIDTH-1:0]  readout_sum;
  logic [TILES-1:0]                 feeder_staging_error;
  logic                             readout_valid;
  logic [4:0]                       readout_neuron;
  logic [TILES-1:0]                 tile_readout_valid;
  logic [TILES-1:0][4:0]            tile_readout_neuron;

  // The tiles span the core and their inputs close early, so each tile takes
  // the somatic readout request from a register of its own, a cycle later.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      tile_readout_valid <= '0;
    end
    else begin
      tile_readout_valid <= {TILES{readout_valid}};
    end
  end

  always_ff @(posedge clk) begin
    tile_readout_neuron <= {TILES{readout_neuron}};
  end

  // Tile scan outputs stay open until the chains are stitched
  logic [TILES-1:0][1:0]            tile_scan_out;

  nc_feeder u_feeder0 (
    .clk           (clk),
    .rst           (core_rst),
    .issue_valid   (issue_valid),
    .issue_axon    (issue_axon),
    .issue_operand (issue_operand),
    .event_valid   (event_valid[0]),
    .event_operand (event_operand[0]),
    .weight        (weight[0]),
    .mem_req       (mem_req_weight[0]),
    .mem_we        (mem_we),
    .mem_addr      (mem_addr),
    .mem_wdata     (mem_wdata),
    .mem_done      (mem_done_weight[0]),
    .mem_rdata     (mem_rdata_weight[0]),
    .clear_start   (clear_go),
    .clear_done    (unit_clear_done[0]),
    .staging_error (feeder_staging_error[0])
  );

  nc_tile u_tile0 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .event_valid    (event_valid[0]),
    .event_operand  (event_operand[0]),
    .weight         (weight[0]),
    .readout_valid  (tile_readout_valid[0]),
    .readout_neuron (tile_readout_neuron[0]),
    .readout_sum    (readout_sum[0]),
    .scan_en        (scan_en),
    .scan_in        (2'b00),
    .scan_out       (tile_scan_out[0])
  );

  nc_feeder u_feeder1 (
    .clk           (clk),
    .rst           (core_rst),
    .issue_valid   (issue_valid),
    .issue_axon    (issue_axon),
    .issue_operand (issue_operand),
    .event_valid   (event_valid[1]),
    .event_operand (event_operand[1]),
    .weight        (weight[1]),
    .mem_req       (mem_req_weight[1]),
    .mem_we        (mem_we),
    .mem_addr      (mem_addr),
    .mem_wdata     (mem_wdata),
    .mem_done      (mem_done_weight[1]),
    .mem_rdata     (mem_rdata_weight[1]),
    .clear_start   (clear_go),
    .clear_done    (unit_clear_done[1]),
    .staging_error (feeder_staging_error[1])
  );

  nc_tile u_tile1 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .event_valid    (event_valid[1]),
    .event_operand  (event_operand[1]),
    .weight         (weight[1]),
    .readout_valid  (tile_readout_valid[1]),
    .readout_neuron (tile_readout_neuron[1]),
    .readout_sum    (readout_sum[1]),
    .scan_en        (scan_en),
    .scan_in        (2'b00),
    .scan_out       (tile_scan_out[1])
  );

  nc_feeder u_feeder2 (
    .clk           (clk),
    .rst           (core_rst),
    .issue_valid   (issue_valid),
    .issue_axon    (issue_axon),
    .issue_operand (issue_operand),
    .event_valid   (event_valid[2]),
    .event_operand (event_operand[2]),
    .weight        (weight[2]),
    .mem_req       (mem_req_weight[2]),
    .mem_we        (mem_we),
    .mem_addr      (mem_addr),
    .mem_wdata     (mem_wdata),
    .mem_done      (mem_done_weight[2]),
    .mem_rdata     (mem_rdata_weight[2]),
    .clear_start   (clear_go),
    .clear_done    (unit_clear_done[2]),
    .staging_error (feeder_staging_error[2])
  );

  nc_tile u_tile2 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .event_valid    (event_valid[2]),
    .event_operand  (event_operand[2]),
    .weight         (weight[2]),
    .readout_valid  (tile_readout_valid[2]),
    .readout_neuron (tile_readout_neuron[2]),
    .readout_sum    (readout_sum[2]),
    .scan_en        (scan_en),
    .scan_in        (2'b00),
    .scan_out       (tile_scan_out[2])
  );

  nc_feeder u_feeder3 (
    .clk           (clk),
    .rst           (core_rst),
    .issue_valid   (issue_valid),
    .issue_axon    (issue_axon),
    .issue_operand (issue_operand),
    .event_valid   (event_valid[3]),
    .event_operand (event_operand[3]),
    .weight        (weight[3]),
    .mem_req       (mem_req_weight[3]),
    .mem_we        (mem_we),
    .mem_addr      (mem_addr),
    .mem_wdata     (mem_wdata),
    .mem_done      (mem_done_weight[3]),
    .mem_rdata     (mem_rdata_weight[3]),
    .clear_start   (clear_go),
    .clear_done    (unit_clear_done[3]),
    .staging_error (feeder_staging_error[3])
  );

  nc_tile u_tile3 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .event_valid    (event_valid[3]),
    .event_operand  (event_operand[3]),
    .weight         (weight[3]),
    .readout_valid  (tile_readout_valid[3]),
    .readout_neuron (tile_readout_neuron[3]),
    .readout_sum    (readout_sum[3]),
    .scan_en        (scan_en),
    .scan_in        (2'b00),
    .scan_out       (tile_scan_out[3])
  );

  nc_feeder u_feeder4 (
    .clk           (clk),
    .rst           (core_rst),
    .issue_valid   (issue_valid),
    .issue_axon    (issue_axon),
    .issue_operand (issue_operand),
    .event_valid   (event_valid[4]),
    .event_operand (event_operand[4]),
    .weight        (weight[4]),
    .mem_req       (mem_req_weight[4]),
    .mem_we        (mem_we),
    .mem_addr      (mem_addr),
    .mem_wdata     (mem_wdata),
    .mem_done      (mem_done_weight[4]),
    .mem_rdata     (mem_rdata_weight[4]),
    .clear_start   (clear_go),
    .clear_done    (unit_clear_done[4]),
    .staging_error (feeder_staging_error[4])
  );

  nc_tile u_tile4 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .event_valid    (event_valid[4]),
    .event_operand  (event_operand[4]),
    .weight         (weight[4]),
    .readout_valid  (tile_readout_valid[4]),
    .readout_neuron (tile_readout_neuron[4]),
    .readout_sum    (readout_sum[4]),
    .scan_en        (scan_en),
    .scan_in        (2'b00),
    .scan_out       (tile_scan_out[4])
  );

  nc_feeder u_feeder5 (
    .clk           (clk),
    .rst           (core_rst),
    .issue_valid   (issue_valid),
    .issue_axon    (issue_axon),
    .issue_operand (issue_operand),
    .event_valid   (event_valid[5]),
    .event_operand (event_operand[5]),
    .weight        (weight[5]),
    .mem_req       (mem_req_weight[5]),
    .mem_we        (mem_we),
    .mem_addr      (mem_addr),
    .mem_wdata     (mem_wdata),
    .mem_done      (mem_done_weight[5]),
    .mem_rdata     (mem_rdata_weight[5]),
    .clear_start   (clear_go),
    .clear_done    (unit_clear_done[5]),
    .staging_error (feeder_staging_error[5])
  );

  nc_tile u_tile5 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .event_valid    (event_valid[5]),
    .event_operand  (event_operand[5]),
    .weight         (weight[5]),
    .readout_valid  (tile_readout_valid[5]),
    .readout_neuron (tile_readout_neuron[5]),
    .readout_sum    (readout_sum[5]),
    .scan_en        (scan_en),
    .scan_in        (2'b00),
    .scan_out       (tile_scan_out[5])
  );

  nc_feeder u_feeder6 (
    .clk           (clk),
    .rst           (core_rst),
    .issue_valid   (issue_valid),
    .issue_axon    (issue_axon),
    .issue_operand (issue_operand),
    .event_valid   (event_valid[6]),
    .event_operand (event_operand[6]),
    .weight        (weight[6]),
    .mem_req       (mem_req_weight[6]),
    .mem_we        (mem_we),
    .mem_addr      (mem_addr),
    .mem_wdata     (mem_wdata),
    .mem_done      (mem_done_weight[6]),
    .mem_rdata     (mem_rdata_weight[6]),
    .clear_start   (clear_go),
    .clear_done    (unit_clear_done[6]),
    .staging_error (feeder_staging_error[6])
  );

  nc_tile u_tile6 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .event_valid    (event_valid[6]),
    .event_operand  (event_operand[6]),
    .weight         (weight[6]),
    .readout_valid  (tile_readout_valid[6]),
    .readout_neuron (tile_readout_neuron[6]),
    .readout_sum    (readout_sum[6]),
    .scan_en        (scan_en),
    .scan_in        (2'b00),
    .scan_out       (tile_scan_out[6])
  );

  nc_feeder u_feeder7 (
    .clk           (clk),
    .rst           (core_rst),
    .issue_valid   (issue_valid),
    .issue_axon    (issue_axon),
    .issue_operand (issue_operand),
    .event_valid   (event_valid[7]),
    .event_operand (event_operand[7]),
    .weight        (weight[7]),
    .mem_req       (mem_req_weight[7]),
    .mem_we        (mem_we),
    .mem_addr      (mem_addr),
    .mem_wdata     (mem_wdata),
    .mem_done      (mem_done_weight[7]),
    .mem_rdata     (mem_rdata_weight[7]),
    .clear_start   (clear_go),
    .clear_done    (unit_clear_done[7]),
    .staging_error (feeder_staging_error[7])
  );

  nc_tile u_tile7 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .event_valid    (event_valid[7]),
    .event_operand  (event_operand[7]),
    .weight         (weight[7]),
    .readout_valid  (tile_readout_valid[7]),
    .readout_neuron (tile_readout_neuron[7]),
    .readout_sum    (readout_sum[7]),
    .scan_en        (scan_en),
    .scan_in        (2'b00),
    .scan_out       (tile_scan_out[7])
  );

  // ---------------------------------------------------------------------------
  // Somatic unit
  // ---------------------------------------------------------------------------

  logic [1:0]      somatic_out_valid;
  logic [1:0][7:0] somatic_out_neuron;
  logic [1:0]      somatic_out_activation;
  logic [1:0][7:0] somatic_out_value;
  logic            somatic_staging_error;

  nc_somatic u_somatic (
    .clk              (clk),
    .rst              (core_rst),
    .start            (somatic_start),
    .busy             (somatic_busy),
    .neuron_mode      (ctrl_neuron_mode),
    .count_enable     (ctrl_count_enable),
    .count_window_end (count_window_end),
    .shift            (ctrl_shift),
    .readout_valid    (readout_valid),
    .readout_neuron   (readout_neuron),
    .readout_sum      (readout_sum),
    .out_valid        (somatic_out_valid),
    .out_neuron       (somatic_out_neuron),
    .out_activation   (somatic_out_activation),
    .out_value        (somatic_out_value),
    .mem_req          (mem_req_state),
    .mem_hold         (mem_hold),
    .mem_we           (mem_we),
    .mem_addr         (mem_addr),
    .mem_wdata        (mem_wdata),
    .mem_done         (mem_done_state),
    .mem_rdata        (mem_rdata_state),
    .clear_start      (clear_go),
    .clear_done       (unit_clear_done[8]),
    .staging_error    (somatic_staging_error),
    .scan_en          (scan_en)
  );

  // ---------------------------------------------------------------------------
  // Output converter
  // ---------------------------------------------------------------------------

  logic converter_output_late;

  nc_converter u_converter (
    .clk             (clk),
    .rst             (core_rst),
    .out_valid       (somatic_out_valid),
    .out_neuron      (somatic_out_neuron),
    .out_activation  (somatic_out_activation),
    .out_value       (somatic_out_value),
    .somatic_parity  (somatic_parity),
    .release_valid   (release_valid),
    .release_parity  (release_parity),
    .timestep_start  (timestep_start),
    .start_parity    (start_parity),
    .local_in_valid  (local_in_valid),
    .local_in_flit   (local_in_flit),
    .local_in_ready  (local_in_ready),
    .mem_req         (mem_req_route),
    .mem_hold        (mem_hold),
    .mem_we          (mem_we),
    .mem_addr        (mem_addr),
    .mem_wdata       (mem_wdata),
    .mem_done        (mem_done_route),
    .mem_rdata       (mem_rdata_route),
    .clear_start     (clear_go),
    .clear_done      (unit_clear_done[9]),
    .output_late     (converter_output_late)
  );

  // ---------------------------------------------------------------------------
  // Status events
  // ---------------------------------------------------------------------------

  assign status_flit_error      = scheduler_flit_error;
  assign status_kind_error      = scheduler_kind_error;
  assign status_staging_error   = (|feeder_staging_error) | somatic_staging_error;
  assign status_output_late     = converter_output_late;
  assign flit_error_count_pulse = scheduler_flit_error | scheduler_kind_error;

endmodule
