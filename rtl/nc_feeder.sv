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
  // Request decode
  // ---------------------------------------------------------------------------

  logic       request_sram;
  logic [7:0] request_word;
  logic [1:0] request_part;
  logic [8:0] request_address;

  assign request_sram    = mem_addr[10];
  assign request_word    = mem_addr[9:2];
  assign request_part    = mem_addr[1:0];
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
  logic request_served;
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
  assign free_cycle    = !issue_valid;
  assign request_want  = mem_req && !request_busy && !request_served;
  assign stage_write   = request_want && mem_we && (request_part != 2'd3);
  assign commit_write  = mem_we && (request_part == 2'd3) && staged_complete;
  assign refused_write = request_want && mem_we && (request_part == 2'd3) && !staged_complete;
  assign sram_access   = request_want && (!mem_we || commit_write);
  assign sram_grant    = sram_access && free_cycle;
  assign clear_grant   = clear_active && free_cycle;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_busy   <= 1'b0;
      request_served <= 1'b0;
    end
    else begin
      if (sram_grant || stage_write || refused_write) begin
        request_busy <= 1'b1;
      end
      else if (mem_done) begin
        request_busy <= 1'b0;
      end

      if (mem_done) begin
        request_served <= 1'b1;
      end
      else if (!mem_req) begin
        request_served <= 1'b0;
      end
    end
  end

  // A last sub-word for another word restarts the staging register empty,
  // because that sub-word is never staged.
  always_ff @(posedge clk) begin
    if (rst) begin
      staged_valid   <= '0;
      staged_address <= '0;
      staging_error  <= 1'b0;
    end
    else begin
      staging_error <= refused_write;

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
      else if (sram_grant && mem_we) begin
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
      staged_data[request_part] <= mem_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Memory clear
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_active <= 1'b0;
      clear_word   <= '0;
      clear_done   <= 1'b0;
    end
    else begin
      clear_done <= clear_grant && (clear_word == 8'hFF);
      if (clear_start) begin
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
    if (rst) begin
      event_valid  <= 1'b0;
      sram_enable  <= '0;
      sram_write   <= 1'b0;
      access_read  <= 1'b0;
      access_write <= 1'b0;
      read_return  <= 1'b0;
    end
    else begin
      event_valid  <= issue_valid;
      access_read  <= sram_grant && !mem_we;
      access_write <= sram_grant && mem_we;
      read_return  <= access_read;
      if (issue_valid) begin
        sram_enable <= 2'b11;
        sram_write  <= 1'b0;
      end
      else if (clear_grant) begin
        sram_enable <= 2'b11;
        sram_write  <= 1'b1;
      end
      else if (sram_grant) begin
        sram_enable <= {request_sram, !request_sram};
        sram_write  <= mem_we;
      end
      else begin
        sram_enable <= '0;
        sram_write  <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    event_operand <= issue_operand;
    if (issue_valid) begin
      sram_address <= issue_axon;
    end
    else if (clear_grant) begin
      sram_address    <= clear_word;
      sram_write_data <= '0;
    end
    else if (sram_grant) begin
      sram_address    <= request_word;
      sram_write_data <= {mem_wdata, staged_data[2], staged_data[1], staged_data[0]};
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

  logic [127:0] read_word;

  assign read_word = read_sram ? read_data1 : read_data0;

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_done  <= 1'b0;
      mem_rdata <= '0;
    end
    else begin
      mem_done <= read_return || access_write || stage_write || refused_write;
      if (read_return) begin
        mem_rdata <= read_word[read_part*32 +: 32];
      end
      else if (access_write || stage_write || refused_write) begin
        mem_rdata <= '0;
      end
    end
  end

endmodule
