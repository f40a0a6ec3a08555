// ---------------------------------------------------------------------------
// nc_router.sv    Five-port mesh router with credit flow control
// ---------------------------------------------------------------------------

module nc_router
  import nc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // North link
  input  logic [FLIT_WIDTH-1:0] mesh_n_in_flit,
  input  logic                  mesh_n_in_valid,
  output logic                  mesh_n_in_credit,
  output logic [FLIT_WIDTH-1:0] mesh_n_out_flit,
  output logic                  mesh_n_out_valid,
  input  logic                  mesh_n_out_credit,

  // East link
  input  logic [FLIT_WIDTH-1:0] mesh_e_in_flit,
  input  logic                  mesh_e_in_valid,
  output logic                  mesh_e_in_credit,
  output logic [FLIT_WIDTH-1:0] mesh_e_out_flit,
  output logic                  mesh_e_out_valid,
  input  logic                  mesh_e_out_credit,

  // South link
  input  logic [FLIT_WIDTH-1:0] mesh_s_in_flit,
  input  logic                  mesh_s_in_valid,
  output logic                  mesh_s_in_credit,
  output logic [FLIT_WIDTH-1:0] mesh_s_out_flit,
  output logic                  mesh_s_out_valid,
  input  logic                  mesh_s_out_credit,

  // West link
  input  logic [FLIT_WIDTH-1:0] mesh_w_in_flit,
  input  logic                  mesh_w_in_valid,
  output logic                  mesh_w_in_credit,
  output logic [FLIT_WIDTH-1:0] mesh_w_out_flit,
  output logic                  mesh_w_out_valid,
  input  logic                  mesh_w_out_credit,

  // Local input from the converter
  input  logic                  local_in_valid,
  input  logic [FLIT_WIDTH-1:0] local_in_flit,
  output logic                  local_in_ready,

  // Local output to the scheduler
  output logic                  local_out_valid,
  output logic [FLIT_WIDTH-1:0] local_out_flit,
  input  logic                  local_out_ready
);

  localparam int PORTS      = 5;
  localparam int LINKS      = 4;
  localparam int PORT_LOCAL = 4;

  // Credit round trip on an abutted link, counted from the cycle in which
  // an output is granted (its counter drops) to the earliest cycle in which
  // the same credit can grant again: output register (1), neighbour input
  // register (2), its buffer head granted (3), its in_credit register (4),
  // our out_credit register (5), counter updated (6). Six cycles, so the
  // eight buffer slots keep a link busy every cycle with two to spare.
  localparam int                          CREDIT_WIDTH = $clog2(ROUTER_DEPTH + 1);
  localparam logic [CREDIT_WIDTH-1:0]     CREDIT_FULL  = CREDIT_WIDTH'(ROUTER_DEPTH);

  // The local input loop is shorter (accept, input register, head granted,
  // credit register) and needs four slots for one flit a cycle.
  localparam int                          LOCAL_DEPTH      = 4;
  localparam int                          LOCAL_SLOT_WIDTH = $clog2(LOCAL_DEPTH + 1);
  localparam logic [LOCAL_SLOT_WIDTH-1:0] LOCAL_FULL       = LOCAL_SLOT_WIDTH'(LOCAL_DEPTH);

  // ---------------------------------------------------------------------------
  // Port arrays, index 0 north, 1 east, 2 south, 3 west, 4 local
  // ---------------------------------------------------------------------------

  logic [PORTS-1:0]                 in_valid;
  logic [PORTS-1:0][FLIT_WIDTH-1:0] in_flit;
  logic [LINKS-1:0]                 out_credit;
  logic [PORTS-1:0]                 out_valid;
  logic [PORTS-1:0][FLIT_WIDTH-1:0] out_flit;

  logic                             local_accept;

  assign local_accept = local_in_valid && local_in_ready;

  assign in_valid[0] = mesh_n_in_valid;
  assign in_valid[1] = mesh_e_in_valid;
  assign in_valid[2] = mesh_s_in_valid;
  assign in_valid[3] = mesh_w_in_valid;
  assign in_valid[4] = local_accept;

  assign in_flit[0] = mesh_n_in_flit;
  assign in_flit[1] = mesh_e_in_flit;
  assign in_flit[2] = mesh_s_in_flit;
  assign in_flit[3] = mesh_w_in_flit;
  assign in_flit[4] = local_in_flit;

  assign out_credit[0] = mesh_n_out_credit;
  assign out_credit[1] = mesh_e_out_credit;
  assign out_credit[2] = mesh_s_out_credit;
  assign out_credit[3] = mesh_w_out_credit;

  assign mesh_n_out_valid = out_valid[0];
  assign mesh_e_out_valid = out_valid[1];
  assign mesh_s_out_valid = out_valid[2];
  assign mesh_w_out_valid = out_valid[3];
  assign local_out_valid  = out_valid[4];

  assign mesh_n_out_flit = out_flit[0];
  assign mesh_e_out_flit = out_flit[1];
  assign mesh_s_out_flit = out_flit[2];
  assign mesh_w_out_flit = out_flit[3];
  assign local_out_flit  = out_flit[4];

  // ---------------------------------------------------------------------------
  // Input buffers
  // ---------------------------------------------------------------------------

  logic [PORTS-1:0]                 head_valid;
  logic [PORTS-1:0][4:0]            head_route;
  logic [PORTS-1:0][FLIT_WIDTH-1:0] head_flit;
  logic [PORTS-1:0]                 pop;
  logic [PORTS-1:0]                 buffer_credit;

  for (genvar i = 0; i < PORTS; i++) begin : g_input
    nc_router_input #(
      .DEPTH ((i == PORT_LOCAL) ? LOCAL_DEPTH : ROUTER_DEPTH)
    ) u_input (
      .clk        (clk),
      .rst        (rst),
      .in_valid   (in_valid[i]),
      .in_flit    (in_flit[i]),
      .head_valid (head_valid[i]),
      .head_route (head_route[i]),
      .head_flit  (head_flit[i]),
      .pop        (pop[i]),
      .credit     (buffer_credit[i])
    );
  end

  assign mesh_n_in_credit = buffer_credit[0];
  assign mesh_e_in_credit = buffer_credit[1];
  assign mesh_s_in_credit = buffer_credit[2];
  assign mesh_w_in_credit = buffer_credit[3];

  // ---------------------------------------------------------------------------
  // Local input ready
  // ---------------------------------------------------------------------------

  logic [LOCAL_SLOT_WIDTH-1:0] local_slots;
  logic [LOCAL_SLOT_WIDTH-1:0] local_slots_next;

  always_comb begin
    local_slots_next = local_slots;
    if (local_accept && !buffer_credit[PORT_LOCAL]) begin
      local_slots_next = local_slots - 1'b1;
    end
    else if (!local_accept && buffer_credit[PORT_LOCAL]) begin
      local_slots_next = local_slots + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      local_slots    <= LOCAL_FULL;
      local_in_ready <= 1'b0;
    end
    else begin
      local_slots    <= local_slots_next;
      local_in_ready <= (local_slots_next != '0);
    end
  end

  // ---------------------------------------------------------------------------
  // Arbitration and crossbar
  // ---------------------------------------------------------------------------

  logic [PORTS-1:0][PORTS-1:0]      request;
  logic [PORTS-1:0][PORTS-1:0]      grant;
  logic [PORTS-1:0]                 output_enable;
  logic [PORTS-1:0]                 grant_valid;
  logic [PORTS-1:0][FLIT_WIDTH-1:0] grant_flit;

  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      for (int i = 0; i < PORTS; i++) begin
        request[o][i] = head_valid[i] && head_route[i][o];
      end
    end
  end

  for (genvar o = 0; o < PORTS; o++) begin : g_output
    nc_router_output #(
      .INPUTS (PORTS)
    ) u_output (
      .clk         (clk),
      .rst         (rst),
      .request     (request[o]),
      .enable      (output_enable[o]),
      .flits       (head_flit),
      .grant       (grant[o]),
      .grant_valid (grant_valid[o]),
      .grant_flit  (grant_flit[o])
    );
  end

  always_comb begin
    pop = '0;
    for (int o = 0; o < PORTS; o++) begin
      pop = pop | grant[o];
    end
  end

  // ---------------------------------------------------------------------------
  // Link outputs
  // ---------------------------------------------------------------------------

  logic [LINKS-1:0]                   credit_return;
  logic [LINKS-1:0][CREDIT_WIDTH-1:0] credits;

  for (genvar o = 0; o < LINKS; o++) begin : g_link
    assign output_enable[o] = (credits[o] != '0);

    always_ff @(posedge clk) begin
      if (rst) begin
        credit_return[o] <= 1'b0;
        credits[o]       <= CREDIT_FULL;
        out_valid[o]     <= 1'b0;
      end
      else begin
        credit_return[o] <= out_credit[o];
        out_valid[o]     <= grant_valid[o];
        if (grant_valid[o] && !credit_return[o]) begin
          credits[o] <= credits[o] - 1'b1;
        end
        else if (!grant_valid[o] && credit_return[o]) begin
          credits[o] <= credits[o] + 1'b1;
        end
      end
    end

    // The crossbar gives zero when nothing is granted, so the flit register
    // loads every cycle and is never unknown after reset.
    always_ff @(posedge clk) begin
      out_flit[o] <= grant_flit[o];
    end

    credit_overflow : assert property (
      @(posedge clk) disable iff (rst !== 1'b0)
      !(credit_return[o] && !grant_valid[o] && credits[o] == CREDIT_FULL)
    );
  end

  // ---------------------------------------------------------------------------
  // Local output
  // ---------------------------------------------------------------------------

  assign output_enable[PORT_LOCAL] = !out_valid[PORT_LOCAL] || local_out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid[PORT_LOCAL] <= 1'b0;
    end
    else if (output_enable[PORT_LOCAL]) begin
      out_valid[PORT_LOCAL] <= grant_valid[PORT_LOCAL];
    end
  end

  always_ff @(posedge clk) begin
    if (output_enable[PORT_LOCAL]) begin
      out_flit[PORT_LOCAL] <= grant_flit[PORT_LOCAL];
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Pass-through latency: a flit valid at input i in cycle c that finds its
  // buffer empty and its output free and uncontested in cycle c+2 is valid at
  // that output in cycle c+3.
  for (genvar i = 0; i < PORTS; i++) begin : g_latency_input
    for (genvar o = 0; o < PORTS; o++) begin : g_latency_output
      pass_through : assert property (
        @(posedge clk) disable iff (rst !== 1'b0)
        $past(in_valid[i], 2) && !$past(head_valid[i]) && request[o] == PORTS'(1 << i) && output_enable[o]
        |=> out_valid[o]
      );
    end
  end

endmodule
