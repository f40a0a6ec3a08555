// ---------------------------------------------------------------------------
// nc_regport_cfg.sv    Register port, configuration clock side
// ---------------------------------------------------------------------------

module nc_regport_cfg (
  input  logic        cfg_clk,
  input  logic        cfg_rst,

  // Register port pins
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // To the core side
  output logic        cfg_req,
  output logic        cfg_we,
  output logic [15:0] cfg_addr,
  output logic [31:0] cfg_wdata,

  // From the core side
  input  logic        core_ack,
  input  logic        core_busy,
  input  logic [31:0] core_rdata
);

  // ---------------------------------------------------------------------------
  // Returned levels
  // ---------------------------------------------------------------------------

  logic ack_sync;
  logic busy_sync;

  nc_sync2 #(
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk (cfg_clk),
    .rst (cfg_rst),
    .d   (core_ack),
    .q   (ack_sync)
  );

  // Both stages reset to busy, so after a cfg_clk reset no request is
  // forwarded until the real busy level of the core side has crossed.
  nc_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_busy_sync (
    .clk (cfg_clk),
    .rst (cfg_rst),
    .d   (core_busy),
    .q   (busy_sync)
  );

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    ACKED
  } state_t;

  state_t state;
  logic   accept;

  assign accept = (state == IDLE) && reg_req && !ack_sync && !busy_sync;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      state   <= IDLE;
      cfg_req <= 1'b0;
      reg_ack <= 1'b0;
    end
    else begin
      case (state)
        IDLE: begin
          if (accept) begin
            cfg_req <= 1'b1;
            state   <= WAIT_ACK;
          end
        end

        WAIT_ACK: begin
          if (ack_sync) begin
            cfg_req <= 1'b0;
            reg_ack <= 1'b1;
            state   <= ACKED;
          end
        end

        ACKED: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            state   <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Request fields
  // ---------------------------------------------------------------------------

  // No reset on purpose: a request accepted by the core side just before a
  // cfg_clk reset must keep its fields until the core has captured them.
  always_ff @(posedge cfg_clk) begin
    if (accept) begin
      cfg_we    <= reg_we;
      cfg_addr  <= reg_addr;
      cfg_wdata <= reg_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  // The core side holds core_rdata from before its acknowledge rises until
  // the request falls, so it is stable when the synchronized level is seen.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      reg_rdata <= '0;
    end
    else if (state == WAIT_ACK && ack_sync) begin
      reg_rdata <= core_rdata;
    end
  end

endmodule
