// ---------------------------------------------------------------------------
// nc_reg_master.sv    Four-phase register port master on cfg_clk
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module nc_reg_master (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        armed,
  input  real         drive_delay,
  input  int          command_count,
  input  logic        command_we,
  input  logic [15:0] command_addr,
  input  logic [31:0] command_wdata,
  input  logic        command_at_reset_end,
  output int          done_count,
  output logic [31:0] read_data,
  output logic        aborted,
  output logic        reg_req,
  output logic        reg_we,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  typedef enum int {IDLE, REQUEST, RELEASE} state_t;

  state_t     state         = IDLE;
  int         edge_count    = 0;
  int         active_count  = 0;
  logic [3:0] reset_history = 4'b0000;

  initial begin
    done_count = 0;
    read_data  = '0;
    aborted    = 1'b0;
    reg_req    = 1'b0;
    reg_we     = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;
  end

  function automatic string state_name();
    case (state)
      IDLE:    return "idle";
      REQUEST: return "waiting for reg_ack high";
      default: return "waiting for reg_ack low";
    endcase
  endfunction

  // Handshake
  // Port pins are sampled at the edge and driven a fraction of a cycle later.
  // The reset state is read again at the drive point, so a request can rise
  // in the first cycle after cfg_rst_n is released.
  always @(posedge cfg_clk) begin
    logic        ack_seen;
    logic [31:0] rdata_seen;
    logic        reset_seen;

    edge_count    = edge_count + 1;
    ack_seen      = reg_ack;
    rdata_seen    = reg_rdata;
    reset_seen    = cfg_rst_n;
    reset_history = {reset_history[2:0], cfg_rst_n};

    #(drive_delay);

    if (!cfg_rst_n) begin
      if (state != IDLE || done_count != command_count) begin
        aborted = 1'b1;
      end
      state      = IDLE;
      reg_req    = 1'b0;
      done_count = command_count;
    end else begin
      case (state)
        IDLE: begin
          if (armed && ack_seen && reset_history == 4'b1111) begin
            $display("BENCH FAIL register port: reg_ack high with no request (cfg_clk edge %0d)", edge_count);
            $fatal(1);
          end
          if (done_count != command_count) begin
            if (command_at_reset_end && reset_seen) begin
              $display("BENCH FAIL register port: REQ_AT_RESET_END request issued outside the first cycle after a CFG_RESET");
              $fatal(1);
            end
            active_count = command_count;
            aborted      = 1'b0;
            reg_we       = command_we;
            reg_addr     = command_addr;
            reg_wdata    = command_wdata;
            reg_req      = 1'b1;
            state        = REQUEST;
          end
        end

        REQUEST: begin
          // Scramble the fields once the request is down, because the
          // port must work from the values it captured
          if (ack_seen) begin
            read_data = rdata_seen;
            reg_req   = 1'b0;
            reg_addr  = ~reg_addr;
            reg_wdata = ~reg_wdata;
            state     = RELEASE;
          end
        end

        default: begin
          if (!ack_seen) begin
            done_count = active_count;
            state      = IDLE;
          end
        end
      endcase
    end
  end

endmodule
