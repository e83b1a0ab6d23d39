module cfr_slot_ring #(
  parameter int AHEAD = 270
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        restart,
  input  logic [10:0] ring_delay,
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
  localparam int PAIRS = COLS / 2;
  localparam logic [10:0] AHEAD_SLOTS = 11'(AHEAD);
  localparam logic [9:0]  AHEAD_PTR = 10'(AHEAD);

  // the two read points load their rows through one multiplexer, in
  // different cycles
  if (AHEAD % COLS == 0) begin : g_ahead
    $error("AHEAD must not be a multiple of the row length");
  end

  // slot register
  logic [1:0] slot;

  always_ff @(posedge clk) begin
    if (rst || restart)
      slot <= '0;
    else
      slot <= {in_ant, in_valid};
  end

  // Two slots of one row are kept in three bits, because two accepted
  // samples of one antenna are never in adjacent slots: the valid bits, and
  // the antenna of the even slot when it is valid, else that of the odd one.
  function automatic logic [2:0] pair_code(input logic [1:0] even, input logic [1:0] odd);
    return {even[0] ? even[1] : odd[1], odd[0], even[0]};
  endfunction

  function automatic logic [1:0] pair_slot(input logic [2:0] code, input logic odd);
    logic [1:0] even_slot;
    logic [1:0] odd_slot;
    even_slot = {code[2] & code[0], code[0]};
    odd_slot = {code[1] & (code[2] ^ code[0]), code[1]};
    return odd ? odd_slot : even_slot;
  endfunction

  // pointers: the read pointer trails the write pointer by ring_delay slots,
  // and the horizon read point is AHEAD slots ahead of it
  logic [9:0]  write_ptr;
  logic [9:0]  read_ptr;
  logic [9:0]  horizon_ptr;
  logic [10:0] fill;
  logic        from_slot;
  logic        from_assembly;
  logic        horizon_from_slot;
  logic        horizon_from_assembly;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      write_ptr <= '0;
      read_ptr <= 10'd0 - ring_delay[9:0];
      fill <= ring_delay;
      from_slot <= (ring_delay == 11'd0);
      from_assembly <= (ring_delay != 11'd0) && (ring_delay <= 11'd32);
      horizon_from_slot <= (ring_delay == AHEAD_SLOTS);
      horizon_from_assembly <= (ring_delay > AHEAD_SLOTS) && (ring_delay <= AHEAD_SLOTS + 11'd32);
      hz_inside <= (ring_delay >= AHEAD_SLOTS);
    end else begin
      write_ptr <= write_ptr + 10'd1;
      read_ptr <= read_ptr + 10'd1;
      if (fill != 11'd0)
        fill <= fill - 11'd1;
    end
  end

  assign horizon_ptr = read_ptr + AHEAD_PTR;

  // assembly row: slots of the row being filled, one column per cycle
  logic [2*COLS-1:0] assembly;

  always_ff @(posedge clk) begin
    for (int col = 0; col < COLS; col++)
      if (write_ptr[4:0] == col[4:0])
        assembly[2*col +: 2] <= slot;
  end

  // ring rows, each written once in full when its last column arrives
  logic [2*COLS-1:0]            row_data;
  logic [3*PAIRS-1:0]           row_code;
  logic [ROWS-1:0][3*PAIRS-1:0] rows;

  assign row_data = {slot, assembly[2*COLS-3:0]};

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++)
      row_code[3*pair +: 3] = pair_code(row_data[4*pair +: 2], row_data[4*pair+2 +: 2]);
  end

  // The rows are stored inverted. The library's flip-flops have an inverted
  // output only, which then feeds the multiplexer without an inverter.
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic               row_clk;
    logic [3*PAIRS-1:0] stored_n;

    cfr_clock_gate gate (
      .clk (clk),
      .en  ((write_ptr[4:0] == 5'd31) && (write_ptr[9:5] == row[4:0])),
      .se  (scan_en),
      .gclk(row_clk)
    );

    always_ff @(posedge row_clk)
      stored_n <= ~row_code;

    assign rows[row] = ~stored_n;
  end

  // Read rows, each loaded with the next row before its pointer enters it.
  // The row is picked one-hot from a register set a cycle earlier, for the
  // read point that loads next.
  logic [ROWS-1:0]    row_pick;
  logic [3*PAIRS-1:0] picked;
  logic [3*PAIRS-1:0] read_row;
  logic [3*PAIRS-1:0] horizon_row;
  logic               read_row_clk;
  logic               horizon_row_clk;

  always_ff @(posedge clk) begin
    if (read_ptr[4:0] == 5'd30)
      row_pick <= ROWS'(1) << (read_ptr[9:5] + 5'd1);
    else
      row_pick <= ROWS'(1) << (horizon_ptr[9:5] + 5'd1);
  end

  always_comb begin
    picked = '0;
    for (int row = 0; row < ROWS; row++)
      picked = picked | (rows[row] & {3*PAIRS{row_pick[row]}});
  end

  cfr_clock_gate read_gate (
    .clk (clk),
    .en  (read_ptr[4:0] == 5'd31),
    .se  (scan_en),
    .gclk(read_row_clk)
  );

  cfr_clock_gate horizon_gate (
    .clk (clk),
    .en  (horizon_ptr[4:0] == 5'd31),
    .se  (scan_en),
    .gclk(horizon_row_clk)
  );

  always_ff @(posedge read_row_clk)
    read_row <= picked;

  always_ff @(posedge horizon_row_clk)
    horizon_row <= picked;

  // a slot delayed by 1 to 32 is still in the assembly row, a longer one is
  // taken from the read row; nothing is output until the ring has refilled
  logic [1:0] taken;

  always_comb begin
    if (from_slot)
      taken = slot;
    else if (from_assembly)
      taken = assembly[2*read_ptr[4:0] +: 2];
    else
      taken = pair_slot(read_row[3*read_ptr[4:1] +: 3], read_ptr[0]);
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

  // Horizon read point, ring_delay - AHEAD slots behind the write pointer
  // and read like the output. For ring_delay below AHEAD the point lies
  // before the ring's input, and then it reads nothing.
  logic [1:0] horizon_taken;

  always_comb begin
    if (horizon_from_slot)
      horizon_taken = slot;
    else if (horizon_from_assembly)
      horizon_taken = assembly[2*horizon_ptr[4:0] +: 2];
    else
      horizon_taken = pair_slot(horizon_row[3*horizon_ptr[4:1] +: 3], horizon_ptr[0]);
  end

  always_ff @(posedge clk) begin
    if (rst || restart || fill > AHEAD_SLOTS || !hz_inside) begin
      hz_valid <= 1'b0;
      hz_ant <= 1'b0;
    end else begin
      hz_valid <= horizon_taken[0];
      hz_ant <= horizon_taken[1] & horizon_taken[0];
    end
  end

`ifndef SYNTHESIS
  // the pair code holds only for slots of different antennas
  always_ff @(posedge clk) begin
    if (!rst && !restart && slot[0] && in_valid) begin
      assert (slot[1] != in_ant)
        else $error("two samples of one antenna in adjacent slots");
    end
  end
`endif

endmodule
