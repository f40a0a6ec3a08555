// ---------------------------------------------------------------------------
// nc_router_input.sv    Router input register and flit buffer
// ---------------------------------------------------------------------------

module nc_router_input
  import nc_pkg::*;
#(
  parameter int DEPTH = ROUTER_DEPTH
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  in_valid,
  input  logic [FLIT_WIDTH-1:0] in_flit,

  output logic                  head_valid,
  output logic [4:0]            head_route,
  output logic [FLIT_WIDTH-1:0] head_flit,
  input  logic                  pop,

  output logic                  credit
);

  localparam int PORT_NORTH = 0;
  localparam int PORT_EAST  = 1;
  localparam int PORT_SOUTH = 2;
  localparam int PORT_WEST  = 3;
  localparam int PORT_LOCAL = 4;

  localparam int                     POINTER_WIDTH = $clog2(DEPTH);
  localparam logic [POINTER_WIDTH-1:0] LAST          = POINTER_WIDTH'(DEPTH - 1);

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  logic                  capture_valid;
  logic [FLIT_WIDTH-1:0] capture_flit;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end
    else begin
      capture_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_flit <= in_flit;
  end

  // ---------------------------------------------------------------------------
  // Route and hop update
  // ---------------------------------------------------------------------------

  logic [5:0]            dx;
  logic [5:0]            dy;
  logic                  dx_zero;
  logic                  dy_zero;
  logic [4:0]            route;
  logic [5:0]            dx_next;
  logic [5:0]            dy_next;
  logic [FLIT_WIDTH-1:0] write_flit;

  assign dx      = capture_flit[FLIT_DX_MSB:FLIT_DX_LSB];
  assign dy      = capture_flit[FLIT_DY_MSB:FLIT_DY_LSB];
  assign dx_zero = (dx == 6'd0);
  assign dy_zero = (dy == 6'd0);

  assign route[PORT_EAST]  = !dx[5] && !dx_zero;
  assign route[PORT_WEST]  = dx[5];
  assign route[PORT_NORTH] = dx_zero && !dy[5] && !dy_zero;
  assign route[PORT_SOUTH] = dx_zero && dy[5];
  assign route[PORT_LOCAL] = dx_zero && dy_zero;

  always_comb begin
    dx_next = dx;
    dy_next = dy;
    if (route[PORT_EAST]) begin
      dx_next = dx - 6'd1;
    end
    if (route[PORT_WEST]) begin
      dx_next = dx + 6'd1;
    end
    if (route[PORT_NORTH]) begin
      dy_next = dy - 6'd1;
    end
    if (route[PORT_SOUTH]) begin
      dy_next = dy + 6'd1;
    end
  end

  always_comb begin
    write_flit                          = capture_flit;
    write_flit[FLIT_DX_MSB:FLIT_DX_LSB] = dx_next;
    write_flit[FLIT_DY_MSB:FLIT_DY_LSB] = dy_next;
  end

  // ---------------------------------------------------------------------------
  // Flit buffer
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0][FLIT_WIDTH-1:0] buffer_flit;
  logic [DEPTH-1:0][4:0]            buffer_route;
  logic [POINTER_WIDTH-1:0]         write_pointer;
  logic [POINTER_WIDTH-1:0]         read_pointer;
  logic [POINTER_WIDTH-1:0]         follow_pointer;
  logic [POINTER_WIDTH:0]           count;
  logic [POINTER_WIDTH:0]           count_next;

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      buffer_flit[write_pointer]  <= write_flit;
      buffer_route[write_pointer] <= route;
    end
  end

  always_comb begin
    count_next = count;
    if (capture_valid && !pop) begin
      count_next = count + 1'b1;
    end
    else if (!capture_valid && pop) begin
      count_next = count - 1'b1;
    end
  end

  // follow_pointer is always read_pointer + 1, so a pop only selects
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer  <= '0;
      read_pointer   <= '0;
      follow_pointer <= POINTER_WIDTH'(1);
      count          <= '0;
    end
    else begin
      if (capture_valid) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer   <= follow_pointer;
        follow_pointer <= (follow_pointer == LAST) ? '0 : follow_pointer + 1'b1;
      end
      count <= count_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Head register
  // ---------------------------------------------------------------------------

  // The head entry is kept in its own register, so arbitration starts from
  // flip-flops and not from the buffer read mux. After a pop it takes the
  // following entry, or the flit written now if the buffer runs empty. Both
  // choices are made ahead of the pop, which only selects between them.
  logic [FLIT_WIDTH-1:0] follow_flit;
  logic [4:0]            follow_route;
  logic [FLIT_WIDTH-1:0] hold_flit;
  logic [4:0]            hold_route;
  logic [FLIT_WIDTH-1:0] advance_flit;
  logic [4:0]            advance_route;
  logic                  count_zero;
  logic                  count_one;

  assign count_zero    = (count == '0);
  assign count_one     = (count == (POINTER_WIDTH+1)'(1));
  assign follow_flit   = buffer_flit[follow_pointer];
  assign follow_route  = buffer_route[follow_pointer];
  assign hold_flit     = count_zero ? write_flit : head_flit;
  assign hold_route    = count_zero ? route : head_route;
  assign advance_flit  = count_one ? write_flit : follow_flit;
  assign advance_route = count_one ? route : follow_route;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end
    else begin
      head_valid <= (count_next != '0);
    end
  end

  always_ff @(posedge clk) begin
    head_flit  <= pop ? advance_flit : hold_flit;
    head_route <= pop ? advance_route : hold_route;
  end

  // ---------------------------------------------------------------------------
  // Credit return
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= 1'b0;
    end
    else begin
      credit <= pop;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  buffer_overflow : assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    !(capture_valid && !pop && count == DEPTH[POINTER_WIDTH:0])
  );

  head_copy : assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    head_valid |-> (head_flit == buffer_flit[read_pointer]) && (head_route == buffer_route[read_pointer])
  );

  pop_from_empty : assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    !(pop && !head_valid)
  );

endmodule
