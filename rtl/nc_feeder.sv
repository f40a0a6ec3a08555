// ---------------------------------------------------------------------------
// nc_feeder.sv    Weight feeder of one tile and its SRAM pair
// ---------------------------------------------------------------------------

module nc_feeder
  import nc_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  // Events from the scheduler
  input  logic          issue_valid,
  input  logic [7:0]    issue_axon,
  input  logic [7:0]    issue_operand,

  // Tile
  output logic          event_valid,
  output logic [7:0]    event_operand,
  output logic [255:0]  weight,

  // WEIGHT window of this feeder
  input  logic          mem_req,
  input  logic          mem_we,
  input  logic [15:0]   mem_addr,
  input  logic [31:0]   mem_wdata,
  output logic          mem_done,
  output logic [31:0]   mem_rdata,

  // Memory clear
  input  logic          clear_start,
  output logic          clear_done,

  output logic          staging_error
);

  // ---------------------------------------------------------------------------
  // Local reset
  // ---------------------------------------------------------------------------

  // The reset crosses the core to reach the feeder, so it is registered on
  // arrival. The feeder enters and leaves reset a cycle after the hub, as if
  // rst_n had reached it a cycle later, and no request, event or clear can
  // reach it in the extra cycle after the release.
  logic feeder_rst;

  always_ff @(posedge clk) begin
    feeder_rst <= rst;
  end

  // The port keeps a taken weight commit and its request through rst_n
  // until this feeder returns done, and drops every other request at the
  // first reset edge of the hub. A cycle later, when the feeder's own reset
  // begins, a request that is still high is therefore held, and the bus
  // side, staging and SRAM port registers keep out of reset while it is.
  logic port_rst;

  assign port_rst = feeder_rst && !mem_req;

  // ---------------------------------------------------------------------------
  // Inputs from the hub
  // ---------------------------------------------------------------------------

  // The feeder sits beside its tile, up to the far corner of the core, so
  // the register bus, the events and the clear command are taken into
  // registers on arrival. The request is masked from the done of this
  // feeder until the port has dropped it.
  logic        bus_req;
  logic        bus_served;
  logic        bus_we;
  logic [10:0] bus_addr;
  logic [31:0] bus_wdata;

  logic        event_hop_valid;
  logic [7:0]  event_hop_axon;
  logic [7:0]  event_hop_operand;
  logic        clear_go;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      bus_req    <= 1'b0;
      bus_served <= 1'b0;
    end
    else begin
      bus_req    <= mem_req && !mem_done && !bus_served;
      bus_served <= mem_req && (bus_served || mem_done);
    end
  end

  always_ff @(posedge clk) begin
    if (feeder_rst) begin
      event_hop_valid <= 1'b0;
      clear_go        <= 1'b0;
    end
    else begin
      event_hop_valid <= issue_valid;
      clear_go        <= clear_start;
    end
  end

  always_ff @(posedge clk) begin
    bus_we            <= mem_we;
    bus_addr          <= mem_addr[10:0];
    bus_wdata         <= mem_wdata;
    event_hop_axon    <= issue_axon;
    event_hop_operand <= issue_operand;
  end

  // ---------------------------------------------------------------------------
  // Request decode
  // ---------------------------------------------------------------------------

  logic       request_sram;
  logic [7:0] request_word;
  logic [1:0] request_part;
  logic [8:0] request_address;

  assign request_sram    = bus_addr[10];
  assign request_word    = bus_addr[9:2];
  assign request_part    = bus_addr[1:0];
  assign request_address = {request_sram, request_word};

  // ---------------------------------------------------------------------------
  // Staging register
  // ---------------------------------------------------------------------------

  logic [2:0][31:0] staged_data;
  logic [2:0]       staged_valid;
  logic [8:0]       staged_address;
  logic             staged_match;
  logic             staged_complete;

  assign staged_match    = (staged_address == request_address);
  assign staged_complete = staged_match && (staged_valid == 3'b111);

  // ---------------------------------------------------------------------------
  // Request sequence
  // ---------------------------------------------------------------------------

  logic request_busy;
  logic request_want;
  logic stage_write;
  logic commit_write;
  logic refused_write;
  logic sram_access;
  logic sram_grant;
  logic free_cycle;

  logic       clear_active;
  logic [7:0] clear_word;
  logic       clear_grant;

  // An SRAM access of the window takes a cycle with no event read at S1.
  assign free_cycle    = !event_hop_valid;
  assign request_want  = bus_req && !request_busy;
  assign stage_write   = request_want && bus_we && (request_part != 2'd3);
  assign commit_write  = bus_we && (request_part == 2'd3) && staged_complete;
  assign refused_write = request_want && bus_we && (request_part == 2'd3) && !staged_complete;
  assign sram_access   = request_want && (!bus_we || commit_write);
  assign sram_grant    = sram_access && free_cycle;
  assign clear_grant   = clear_active && free_cycle;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      request_busy <= 1'b0;
    end
    else begin
      if (sram_grant || stage_write || refused_write) begin
        request_busy <= 1'b1;
      end
      else if (mem_done) begin
        request_busy <= 1'b0;
      end
    end
  end

  // A last sub-word for another word restarts the staging register empty,
  // because that sub-word is never staged.
  always_ff @(posedge clk) begin
    if (port_rst) begin
      staged_valid   <= '0;
      staged_address <= '0;
    end
    else begin
      if (stage_write) begin
        staged_address <= request_address;
        if (staged_match) begin
          staged_valid[request_part] <= 1'b1;
        end
        else begin
          staged_valid               <= '0;
          staged_valid[request_part] <= 1'b1;
        end
      end
      else if (sram_grant && bus_we) begin
        staged_valid <= '0;
      end
      else if (refused_write && !staged_match) begin
        staged_address <= request_address;
        staged_valid   <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_write) begin
      staged_data[request_part] <= bus_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (feeder_rst) begin
      staging_error <= 1'b0;
    end
    else begin
      staging_error <= refused_write;
    end
  end

  // ---------------------------------------------------------------------------
  // Memory clear
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (feeder_rst) begin
      clear_active <= 1'b0;
      clear_word   <= '0;
      clear_done   <= 1'b0;
    end
    else begin
      clear_done <= clear_grant && (clear_word == 8'hFF);
      if (clear_go) begin
        clear_active <= 1'b1;
        clear_word   <= '0;
      end
      else if (clear_grant) begin
        clear_word <= clear_word + 8'd1;
        if (clear_word == 8'hFF) begin
          clear_active <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // S1: SRAM control and tile operand
  // ---------------------------------------------------------------------------

  logic [1:0]   sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [127:0] sram_write_data;
  logic         access_read;
  logic         access_write;
  logic         read_return;
  logic         read_sram;
  logic [1:0]   read_part;

  always_ff @(posedge clk) begin
    if (feeder_rst) begin
      event_valid <= 1'b0;
    end
    else begin
      event_valid <= event_hop_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (port_rst) begin
      sram_enable  <= '0;
      sram_write   <= 1'b0;
      access_read  <= 1'b0;
      access_write <= 1'b0;
      read_return  <= 1'b0;
    end
    else begin
      access_read  <= sram_grant && !bus_we;
      access_write <= sram_grant && bus_we;
      read_return  <= access_read;
      if (event_hop_valid) begin
        sram_enable <= 2'b11;
        sram_write  <= 1'b0;
      end
      else if (clear_grant) begin
        sram_enable <= 2'b11;
        sram_write  <= 1'b1;
      end
      else if (sram_grant) begin
        sram_enable <= {request_sram, !request_sram};
        sram_write  <= bus_we;
      end
      else begin
        sram_enable <= '0;
        sram_write  <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    event_operand <= event_hop_operand;
    if (event_hop_valid) begin
      sram_address <= event_hop_axon;
    end
    else if (clear_grant) begin
      sram_address    <= clear_word;
      sram_write_data <= '0;
    end
    else if (sram_grant) begin
      sram_address    <= request_word;
      sram_write_data <= {bus_wdata, staged_data[2], staged_data[1], staged_data[0]};
      read_sram       <= request_sram;
      read_part       <= request_part;
    end
  end

  // ---------------------------------------------------------------------------
  // Weight SRAMs, neurons 0 to 15 and 16 to 31 of the tile
  // ---------------------------------------------------------------------------

  logic [127:0] read_data0;
  logic [127:0] read_data1;

  nc_sram_256x128 u_weight_sram0 (
    .clk          (clk),
    .chip_enable  (sram_enable[0]),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (sram_write_data),
    .read_data    (read_data0)
  );

  nc_sram_256x128 u_weight_sram1 (
    .clk          (clk),
    .chip_enable  (sram_enable[1]),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (sram_write_data),
    .read_data    (read_data1)
  );

  assign weight = {read_data1, read_data0};

  // ---------------------------------------------------------------------------
  // Register returns
  // ---------------------------------------------------------------------------

  // Read data is 0 outside the done pulse, so the port merges returns by OR
  logic [127:0] read_word;

  assign read_word = read_sram ? read_data1 : read_data0;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      mem_done <= 1'b0;
    end
    else begin
      mem_done <= read_return || access_write || stage_write || refused_write;
    end
  end

  always_ff @(posedge clk) begin
    if (feeder_rst) begin
      mem_rdata <= '0;
    end
    else begin
      mem_rdata <= read_return ? read_word[read_part*32 +: 32] : '0;
    end
  end

endmodule
