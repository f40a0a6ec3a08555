// ---------------------------------------------------------------------------
// nc_converter.sv    Output events to flits through the routing table
// ---------------------------------------------------------------------------

module nc_converter (
  input  logic              clk,
  input  logic              rst,
  input  logic [1:0]        out_valid,
  input  logic [1:0][7:0]   out_neuron,
  input  logic [1:0]        out_activation,
  input  logic [1:0][7:0]   out_value,
  input  logic              somatic_parity,
  input  logic              release_valid,
  input  logic              release_parity,
  input  logic              timestep_start,
  input  logic              start_parity,
  output logic              local_in_valid,
  output logic [35:0]       local_in_flit,
  input  logic              local_in_ready,
  input  logic              mem_req,
  input  logic              mem_we,
  input  logic [15:0]       mem_addr,
  input  logic [31:0]       mem_wdata,
  output logic              mem_done,
  output logic [31:0]       mem_rdata,
  input  logic              clear_start,
  output logic              clear_done,
  output logic              output_late
);

  localparam int PARITIES   = 2;
  localparam int GROUPS     = 16;
  localparam int GROUP_SIZE = 16;
  localparam int LANES_OUT  = 2;
  localparam int BUFFER     = 3;

  // Lowest set bit of a group
  function automatic logic [3:0] lowest_bit(input logic [GROUP_SIZE-1:0] bits);
    lowest_bit = 4'd0;
    for (int i = GROUP_SIZE - 1; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_bit = i[3:0];
      end
    end
  endfunction

  // Two or more bits set, by a tree of (any, two) pairs
  function automatic logic two_or_more(input logic [GROUP_SIZE-1:0] bits);
    logic [GROUP_SIZE-1:0] any_level;
    logic [GROUP_SIZE-1:0] two_level;
    any_level = bits;
    two_level = '0;
    for (int width = GROUP_SIZE / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        two_level[i] = two_level[2*i] || two_level[2*i+1] || (any_level[2*i] && any_level[2*i+1]);
        any_level[i] = any_level[2*i] || any_level[2*i+1];
      end
    end
    two_or_more = two_level[0];
  endfunction

  // ---------------------------------------------------------------------------
  // Pending outputs
  // ---------------------------------------------------------------------------

  logic [PARITIES-1:0][255:0]       pending;
  logic [PARITIES-1:0][255:0]       pending_next;
  logic [PARITIES-1:0][255:0]       arrive;
  logic [PARITIES-1:0][255:0]       pick_clear;
  logic [PARITIES-1:0][255:0][7:0]  value;
  logic [PARITIES-1:0][GROUPS-1:0]  group_any;
  logic [PARITIES-1:0][GROUPS-1:0]  group_two;
  logic [PARITIES-1:0][GROUPS-1:0]  group_any_next;
  logic [PARITIES-1:0][GROUPS-1:0]  group_two_next;

  // Spikes are stored with value 0 and activations are never 0, so the value
  // alone gives the flit kind. A zero activation adds nothing and is dropped.
  // Outputs are registered on entry, so the map updates start from local
  // registers wherever the somatic unit is placed.
  logic [LANES_OUT-1:0]             lane_valid;
  logic [LANES_OUT-1:0][7:0]        lane_neuron;
  logic [LANES_OUT-1:0][7:0]        lane_value;
  logic                             lane_parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= '0;
    end else begin
      for (int k = 0; k < LANES_OUT; k++) begin
        lane_valid[k] <= out_valid[k] && !(out_activation[k] && out_value[k] == 8'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES_OUT; k++) begin
      lane_neuron[k] <= out_neuron[k];
      lane_value[k]  <= out_activation[k] ? out_value[k] : 8'd0;
    end
    lane_parity <= somatic_parity;
  end

  always_comb begin
    arrive = '0;
    for (int k = 0; k < LANES_OUT; k++) begin
      if (lane_valid[k]) begin
        arrive[lane_parity][lane_neuron[k]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES_OUT; k++) begin
      if (lane_valid[k]) begin
        value[lane_parity][lane_neuron[k]] <= lane_value[k];
      end
    end
  end

  // An arrival for the neuron picked in the same cycle is carried by that
  // pick, because the value is read in the following cycle.
  assign pending_next = (pending | arrive) & ~pick_clear;

  for (genvar p = 0; p < PARITIES; p++) begin : g_parity
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign group_any_next[p][g] = |pending_next[p][g*GROUP_SIZE +: GROUP_SIZE];
      assign group_two_next[p][g] = two_or_more(pending_next[p][g*GROUP_SIZE +: GROUP_SIZE]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending   <= '0;
      group_any <= '0;
      group_two <= '0;
    end else begin
      pending   <= pending_next;
      group_any <= group_any_next;
      group_two <= group_two_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Release and late outputs
  // ---------------------------------------------------------------------------

  logic [PARITIES-1:0] released;
  logic                latest_release;
  logic                late_arrival;
  logic                late_at_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      released       <= '0;
      latest_release <= 1'b0;
    end else begin
      for (int p = 0; p < PARITIES; p++) begin
        if (release_valid && release_parity == p[0]) begin
          released[p] <= 1'b1;
        end else if (timestep_start && start_parity == p[0]) begin
          released[p] <= 1'b0;
        end
      end
      if (release_valid) begin
        latest_release <= release_parity;
      end
    end
  end

  always_comb begin
    late_arrival = 1'b0;
    for (int k = 0; k < LANES_OUT; k++) begin
      if (lane_valid[k] && pending[lane_parity][lane_neuron[k]]) begin
        late_arrival = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      output_late <= 1'b0;
    end else begin
      output_late <= late_arrival || late_at_start;
    end
  end

  // ---------------------------------------------------------------------------
  // Search: group select, then bit pick
  // ---------------------------------------------------------------------------

  logic                     select_valid;
  logic                     select_parity;
  logic [3:0]               select_group;
  logic [GROUP_SIZE-1:0]    select_bits;
  logic [3:0]               pick_bit;
  logic                     space;
  logic                     pick;

  // Bit pick from the group chosen in the previous cycle. The group flags are
  // exact, so a selected group always holds a pending bit.
  assign select_bits = pending[select_parity][select_group*GROUP_SIZE +: GROUP_SIZE];
  assign pick_bit    = lowest_bit(select_bits);
  assign pick        = select_valid && released[select_parity] && space;

  always_comb begin
    pick_clear = '0;
    if (pick) begin
      pick_clear[select_parity][{select_group, pick_bit}] = 1'b1;
    end
  end

  // Group select on the registered group flags. The group being picked keeps
  // its flag only if a second bit remains after the pick. Both outcomes are
  // searched ahead and the late pick only chooses between them.
  logic [GROUPS-1:0]               select_mask;
  logic                            drop_selected;
  logic [PARITIES-1:0]             any_kept;
  logic [PARITIES-1:0]             any_dropped;
  logic [PARITIES-1:0][3:0]        lowest_kept;
  logic [PARITIES-1:0][3:0]        lowest_dropped;
  logic [PARITIES-1:0]             available;
  logic [PARITIES-1:0][3:0]        first_group;
  logic                            older;
  logic                            next_parity;
  logic [3:0]                      next_group;

  always_comb begin
    select_mask               = '1;
    select_mask[select_group] = 1'b0;
  end

  assign drop_selected = pick && !group_two[select_parity][select_group];

  for (genvar p = 0; p < PARITIES; p++) begin : g_available
    assign any_kept[p]       = |group_any[p];
    assign any_dropped[p]    = |(group_any[p] & select_mask);
    assign lowest_kept[p]    = lowest_bit(group_any[p]);
    assign lowest_dropped[p] = lowest_bit(group_any[p] & select_mask);

    always_comb begin
      if (drop_selected && select_parity == p[0]) begin
        available[p]   = released[p] && any_dropped[p];
        first_group[p] = lowest_dropped[p];
      end else begin
        available[p]   = released[p] && any_kept[p];
        first_group[p] = lowest_kept[p];
      end
    end
  end

  // Outputs of the starting parity still pending after this cycle's pick
  assign late_at_start = timestep_start
                      && ((drop_selected && select_parity == start_parity) ? any_dropped[start_parity]
                                                                           : any_kept[start_parity]);

  // The parity released first drains first
  assign older       = !latest_release;
  assign next_parity = available[older] ? older : !older;
  assign next_group  = first_group[next_parity];

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= |available;
    end
  end

  always_ff @(posedge clk) begin
    select_parity <= next_parity;
    select_group  <= next_group;
  end

  // ---------------------------------------------------------------------------
  // Route read and flit assembly
  // ---------------------------------------------------------------------------

  logic        pick_valid;
  logic        pick_parity;
  logic [7:0]  pick_neuron;
  logic        route_valid;
  logic [7:0]  flit_value;
  logic [31:0] read_data;
  logic        push;
  logic        activation;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid  <= 1'b0;
      route_valid <= 1'b0;
    end else begin
      pick_valid  <= pick;
      route_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    pick_parity <= select_parity;
    pick_neuron <= {select_group, pick_bit};
    flit_value  <= value[pick_parity][pick_neuron];
  end

  // Route word: enable, dx, dy, axon, delay
  assign activation = (flit_value != 8'd0);
  assign push       = route_valid && read_data[31];

  // ---------------------------------------------------------------------------
  // Flit buffer
  // ---------------------------------------------------------------------------

  // Entry 0 drives the router. A pick is made only while the buffer has room
  // for every flit still in the route read, so no read data is ever lost.
  // The upper kind bit is always 0 and is not stored.
  localparam int ENTRY_BITS = 35;

  logic [BUFFER-1:0]                  entry_valid;
  logic [BUFFER-1:0][ENTRY_BITS-1:0]  entry_flit;
  logic [ENTRY_BITS-1:0]              push_entry;
  logic                               transfer;
  logic [2:0]                         committed;

  assign push_entry = {read_data[30:25],
                       read_data[24:19],
                       activation,
                       activation ? 6'd0 : read_data[10:5],
                       read_data[18:11],
                       flit_value};
  assign transfer   = entry_valid[0] && local_in_ready;
  assign committed  = 3'(entry_valid[0]) + 3'(entry_valid[1]) + 3'(entry_valid[2])
                    + 3'(pick_valid) + 3'(route_valid) - 3'(transfer);
  assign space      = (committed < 3'(BUFFER));

  logic [BUFFER-1:0]                  shifted_valid;
  logic [BUFFER-1:0][ENTRY_BITS-1:0]  shifted_flit;
  logic [BUFFER-1:0]                  next_valid;
  logic [BUFFER-1:0][ENTRY_BITS-1:0]  next_flit;

  always_comb begin
    if (transfer) begin
      shifted_valid = {1'b0, entry_valid[BUFFER-1:1]};
      shifted_flit  = {{ENTRY_BITS{1'b0}}, entry_flit[BUFFER-1:1]};
    end else begin
      shifted_valid = entry_valid;
      shifted_flit  = entry_flit;
    end
    next_valid = shifted_valid;
    next_flit  = shifted_flit;
    for (int e = 0; e < BUFFER; e++) begin
      if (push && !shifted_valid[e] && (e == 0 || shifted_valid[e-1])) begin
        next_valid[e] = 1'b1;
        next_flit[e]  = push_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_flit <= next_flit;
  end

  assign local_in_valid = entry_valid[0];
  assign local_in_flit  = {entry_flit[0][34:23], 1'b0, entry_flit[0][22:0]};

  // ---------------------------------------------------------------------------
  // Register access and clear
  // ---------------------------------------------------------------------------

  logic       clear_pending;
  logic       clear_go;
  logic [7:0] clear_word;
  logic       clear_last_write;
  logic       register_active;
  logic       register_accept;
  logic       register_read_op;
  logic       register_read_capture;
  logic       register_write_op;

  // Table accesses take cycles in which no route is read
  assign clear_go        = clear_pending && !pick;
  assign register_accept = mem_req && !register_active && !clear_pending && !pick;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_pending    <= 1'b0;
      clear_word       <= 8'd0;
      clear_last_write <= 1'b0;
      clear_done       <= 1'b0;
    end else begin
      if (clear_start) begin
        clear_pending <= 1'b1;
      end else if (clear_go && clear_word == 8'd255) begin
        clear_pending <= 1'b0;
      end
      if (clear_go) begin
        clear_word <= clear_word + 8'd1;
      end
      clear_last_write <= clear_go && (clear_word == 8'd255);
      clear_done       <= clear_last_write;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      register_active       <= 1'b0;
      register_read_op      <= 1'b0;
      register_read_capture <= 1'b0;
      register_write_op     <= 1'b0;
      mem_done              <= 1'b0;
    end else begin
      if (register_accept) begin
        register_active <= 1'b1;
      end else if (mem_done) begin
        register_active <= 1'b0;
      end
      register_read_op      <= register_accept && !mem_we;
      register_read_capture <= register_read_op;
      register_write_op     <= register_accept && mem_we;
      mem_done              <= register_write_op || register_read_capture;
    end
  end

  always_ff @(posedge clk) begin
    if (register_read_capture) begin
      mem_rdata <= read_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Routing table
  // ---------------------------------------------------------------------------

  logic        table_enable;
  logic        table_write;
  logic [7:0]  table_address;
  logic [31:0] table_write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_enable <= 1'b0;
      table_write  <= 1'b0;
    end else begin
      table_enable <= pick || clear_go || register_accept;
      table_write  <= !pick && (clear_go || (register_accept && mem_we));
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      table_address <= {select_group, pick_bit};
    end else if (clear_go) begin
      table_address <= clear_word;
    end else begin
      table_address <= mem_addr[7:0];
    end
    table_write_data <= clear_go ? 32'd0 : mem_wdata;
  end

  always_ff @(posedge clk) begin
    if (!rst && select_valid) begin
      a_select_pending : assert (|select_bits);
    end
  end

  nc_sram_256x32 u_route_sram (
    .clk          (clk),
    .chip_enable  (table_enable),
    .write_enable (table_write),
    .address      (table_address),
    .write_data   (table_write_data),
    .read_data    (read_data)
  );

endmodule
