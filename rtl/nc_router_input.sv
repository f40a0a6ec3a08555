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
  logic [POINTER_WIDTH:0]           count;

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      buffer_flit[write_pointer]  <= write_flit;
      buffer_route[write_pointer] <= route;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end
    else begin
      if (capture_valid) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      if (capture_valid && !pop) begin
        count <= count + 1'b1;
      end
      else if (!capture_valid && pop) begin
        count <= count - 1'b1;
      end
    end
  end

  assign head_valid = (count != '0);
  assign head_route = buffer_route[read_pointer];
  assign head_flit  = buffer_flit[read_pointer];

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

  pop_from_empty : assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    !(pop && !head_valid)
  );

endmodule
