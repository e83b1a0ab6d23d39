module cfr_slot_ring (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        restart,
  input  logic [10:0] ring_delay,
  input  logic [11:0] horizon_delay,
  input  logic        in_valid,
  input  logic        in_ant,
  output logic        out_valid,
  output logic        out_ant,
  output logic        hz_valid,
  output logic        hz_ant,
  output logic        hz_inside
);

  localparam int ROWS = 32;
  localparam int COLS = 32;

  // slot register
  logic [1:0] slot;

  always_ff @(posedge clk) begin
    if (rst || restart)
      slot <= '0;
    else
      slot <= {in_ant, in_valid};
  end

  // pointers: the read pointer trails the write pointer by ring_delay slots
  logic [9:0]  write_ptr;
  logic [9:0]  read_ptr;
  logic [10:0] fill;
  logic        from_slot;
  logic        from_assembly;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      write_ptr <= '0;
      read_ptr <= 10'd0 - ring_delay[9:0];
      fill <= ring_delay;
      from_slot <= (ring_delay == 11'd0);
      from_assembly <= (ring_delay != 11'd0) && (ring_delay <= 11'd32);
    end else begin
      write_ptr <= write_ptr + 10'd1;
      read_ptr <= read_ptr + 10'd1;
      if (fill != 11'd0)
        fill <= fill - 11'd1;
    end
  end

  // assembly row: slots of the row being filled, one column per cycle
  logic [2*COLS-1:0] assembly;

  always_ff @(posedge clk) begin
    for (int col = 0; col < COLS; col++)
      if (write_ptr[4:0] == col[4:0])
        assembly[2*col +: 2] <= slot;
  end

  // ring rows, each written once in full when its last column arrives
  logic [2*COLS-1:0]            row_data;
  logic [ROWS-1:0][2*COLS-1:0] rows;

  assign row_data = {slot, assembly[2*COLS-3:0]};

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic              row_clk;
    logic [2*COLS-1:0] stored;

    cfr_clock_gate gate (
      .clk (clk),
      .en  ((write_ptr[4:0] == 5'd31) && (write_ptr[9:5] == row[4:0])),
      .se  (scan_en),
      .gclk(row_clk)
    );

    always_ff @(posedge row_clk)
      stored <= row_data;

    assign rows[row] = stored;
  end

  // read row, loaded with the next row before the read pointer enters it;
  // the row is picked one-hot from a register set a cycle earlier
  logic [ROWS-1:0]   row_pick;
  logic [2*COLS-1:0] picked;
  logic [2*COLS-1:0] read_row;
  logic              read_row_clk;

  always_ff @(posedge clk)
    row_pick <= ROWS'(1) << (read_ptr[9:5] + 5'd1);

  always_comb begin
    picked = '0;
    for (int row = 0; row < ROWS; row++)
      picked = picked | (rows[row] & {2*COLS{row_pick[row]}});
  end

  cfr_clock_gate read_gate (
    .clk (clk),
    .en  (read_ptr[4:0] == 5'd31),
    .se  (scan_en),
    .gclk(read_row_clk)
  );

  always_ff @(posedge read_row_clk)
    read_row <= picked;

  // a slot delayed by 1 to 32 is still in the assembly row, a longer one is
  // taken from the read row; nothing is output until the ring has refilled
  logic [1:0] taken;

  always_comb begin
    if (from_slot)
      taken = slot;
    else if (from_assembly)
      taken = assembly[2*read_ptr[4:0] +: 2];
    else
      taken = read_row[2*read_ptr[4:0] +: 2];
  end

  always_ff @(posedge clk) begin
    if (rst || restart || fill != 11'd0) begin
      out_valid <= 1'b0;
      out_ant <= 1'b0;
    end else begin
      out_valid <= taken[0];
      out_ant <= taken[1] & taken[0];
    end
  end

  // Horizon read point, horizon_delay slots behind the write pointer and
  // built like the output read. A negative horizon_delay puts the point
  // before the ring's input, and then it reads nothing.
  logic [9:0]  horizon_ptr;
  logic [10:0] horizon_fill;
  logic        horizon_from_slot;
  logic        horizon_from_assembly;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      horizon_ptr <= 10'd0 - horizon_delay[9:0];
      horizon_fill <= horizon_delay[11] ? 11'd0 : horizon_delay[10:0];
      horizon_from_slot <= (horizon_delay == 12'd0);
      horizon_from_assembly <= !horizon_delay[11] && (horizon_delay != 12'd0) && (horizon_delay <= 12'd32);
      hz_inside <= !horizon_delay[11];
    end else begin
      horizon_ptr <= horizon_ptr + 10'd1;
      if (horizon_fill != 11'd0)
        horizon_fill <= horizon_fill - 11'd1;
    end
  end

  logic [ROWS-1:0]   horizon_pick;
  logic [2*COLS-1:0] horizon_picked;
  logic [2*COLS-1:0] horizon_row;
  logic              horizon_row_clk;

  always_ff @(posedge clk)
    horizon_pick <= ROWS'(1) << (horizon_ptr[9:5] + 5'd1);

  always_comb begin
    horizon_picked = '0;
    for (int row = 0; row < ROWS; row++)
      horizon_picked = horizon_picked | (rows[row] & {2*COLS{horizon_pick[row]}});
  end

  cfr_clock_gate horizon_gate (
    .clk (clk),
    .en  (horizon_ptr[4:0] == 5'd31),
    .se  (scan_en),
    .gclk(horizon_row_clk)
  );

  always_ff @(posedge horizon_row_clk)
    horizon_row <= horizon_picked;

  logic [1:0] horizon_taken;

  always_comb begin
    if (horizon_from_slot)
      horizon_taken = slot;
    else if (horizon_from_assembly)
      horizon_taken = assembly[2*horizon_ptr[4:0] +: 2];
    else
      horizon_taken = horizon_row[2*horizon_ptr[4:0] +: 2];
  end

  always_ff @(posedge clk) begin
    if (rst || restart || horizon_fill != 11'd0 || !hz_inside) begin
      hz_valid <= 1'b0;
      hz_ant <= 1'b0;
    end else begin
      hz_valid <= horizon_taken[0];
      hz_ant <= horizon_taken[1] & horizon_taken[0];
    end
  end

endmodule
