module cfr_givens #(
  parameter int NUM_GEN = 4,
  parameter int NUM_OUT = 3,
  parameter int LANES = 3,
  parameter int SECOND = 6,
  parameter int RHS = 3
) (
  input  logic                  clk,
  input  logic [1:0]            in_kind,
  input  logic [19:0]           in_x,
  input  logic [19:0]           in_y,
  input  logic [LANES*20-1:0]   in_u,
  input  logic [LANES*20-1:0]   in_v,
  output logic [19:0]           out_x,
  output logic [LANES*20-1:0]   out_u,
  output logic [LANES*20-1:0]   out_v
);

  // results leave 17 cycles after the inputs, from the registers of the last
  // iteration
  localparam int LATENCY = 16;

  // issue kinds: the matrix columns with the vectoring lane, then the outside
  // columns SECOND and the right-hand sides RHS cycles later, which take the
  // direction bits of the matrix issue
  localparam logic [1:0] MATRIX = 2'd0;
  localparam logic [1:0] OUTSIDE = 2'd1;
  localparam logic [1:0] RIGHT = 2'd2;
  localparam int DEPTH = (SECOND > RHS) ? SECOND : RHS;

  // lanes that each issue kind uses
  function automatic logic takes(input int lane, input logic [1:0] issue);
    if (issue == MATRIX) begin
      return lane < NUM_GEN - 1;
    end
    if (issue == OUTSIDE) begin
      return lane < NUM_OUT;
    end
    return lane < 2;
  endfunction

  // both rows are negated when M[k][k] < 0, and the first direction is taken
  // from the negated y, which is still 0 or -2^19 when y is
  logic negate;
  logic y_zero;
  logic y_lowest;
  logic first_minus;

  assign negate = in_x[19];
  assign y_zero = (in_y == '0);
  assign y_lowest = (in_y == 20'h80000);
  assign first_minus = negate ? !(y_zero || (in_y[19] && !y_lowest)) : in_y[19];

  logic [19:0] vector_x [LATENCY];
  logic [19:0] vector_y [LATENCY];
  logic [LANES-1:0][19:0] lane_u [LATENCY];
  logic [LANES-1:0][19:0] lane_v [LATENCY];
  logic negate_q;
  logic first_turn_q;
  logic [1:0] kind [0:LATENCY-2];

  // the issue kind travels beside the lanes
  always_ff @(posedge clk) begin
    kind[0] <= in_kind;
    for (int step = 1; step < LATENCY - 1; step++) begin
      kind[step] <= kind[step-1];
    end
  end

  // Every rotation lane has its own copy of the negation and of each
  // direction bit, because one register cannot drive the adders of all the
  // lanes in the cycle. The copies, and the vectoring lane's own bits, are
  // kept, or synthesis would merge them.
  (* keep *)
  always_ff @(posedge clk) begin
    vector_x[0] <= in_x;
    vector_y[0] <= in_y;
    negate_q <= negate;
    first_turn_q <= negate ^ first_minus;
  end

  always_ff @(posedge clk) begin
    lane_u[0] <= in_u;
    lane_v[0] <= in_v;
  end

  logic [LANES-1:0] lane_negate;
  logic [LANES-1:0] lane_first_turn;
  logic [LATENCY-1:1][LANES-1:0] direction;
  logic [LATENCY-1:1]            second_direction;
  logic [LATENCY-1:1]            rhs_direction;
  logic [LATENCY-1:1]            turn;

  // The later issues take the negation and every direction bit of their
  // matrix issue, SECOND or RHS cycles older. The delays start from copies of
  // their own, which always carry the matrix issue's bits.
  logic [DEPTH-1:0] negate_delay;
  logic [DEPTH-1:0] turn_delay;
  logic             second_negate;
  logic             second_turn;
  logic             rhs_negate;
  logic             rhs_turn;

  (* keep *)
  always_ff @(posedge clk) begin
    negate_delay[0] <= negate;
    turn_delay[0] <= negate ^ first_minus;
  end

  if (DEPTH > 1) begin : g_first_delay
    always_ff @(posedge clk) begin
      negate_delay[DEPTH-1:1] <= negate_delay[DEPTH-2:0];
      turn_delay[DEPTH-1:1] <= turn_delay[DEPTH-2:0];
    end
  end

  assign second_negate = negate_delay[SECOND-1];
  assign second_turn = turn_delay[SECOND-1];
  assign rhs_negate = negate_delay[RHS-1];
  assign rhs_turn = turn_delay[RHS-1];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (takes(lane, OUTSIDE) && in_kind == OUTSIDE) begin
        lane_negate[lane] <= second_negate;
        lane_first_turn[lane] <= second_turn;
      end else if (takes(lane, RIGHT) && in_kind == RIGHT) begin
        lane_negate[lane] <= rhs_negate;
        lane_first_turn[lane] <= rhs_turn;
      end else begin
        lane_negate[lane] <= negate;
        lane_first_turn[lane] <= negate ^ first_minus;
      end
    end
  end

  // first iteration with the negation folded in, u1 = n u + s n v and
  // v1 = n v - s n u where n = -1 for a negated pair
  logic [19:0] first_x;
  logic [19:0] first_y;

  cfr_signed_sum #(.W(20)) first_vector_x (
    .a       (vector_x[0]),
    .b       (vector_y[0]),
    .negate_a(negate_q),
    .negate_b(first_turn_q),
    .sum     (first_x)
  );

  cfr_signed_sum #(.W(20)) first_vector_y (
    .a       (vector_y[0]),
    .b       (vector_x[0]),
    .negate_a(negate_q),
    .negate_b(!first_turn_q),
    .sum     (first_y)
  );

  (* keep *)
  always_ff @(posedge clk) begin
    vector_x[1] <= first_x;
    vector_y[1] <= first_y;
  end

  assign turn[1] = first_y[19];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_first_lane
    logic [19:0] first_u;
    logic [19:0] first_v;

    cfr_signed_sum #(.W(20)) sum_u (
      .a       (lane_u[0][lane]),
      .b       (lane_v[0][lane]),
      .negate_a(lane_negate[lane]),
      .negate_b(lane_first_turn[lane]),
      .sum     (first_u)
    );

    cfr_signed_sum #(.W(20)) sum_v (
      .a       (lane_v[0][lane]),
      .b       (lane_u[0][lane]),
      .negate_a(lane_negate[lane]),
      .negate_b(!lane_first_turn[lane]),
      .sum     (first_v)
    );

    always_ff @(posedge clk) begin
      lane_u[1][lane] <= first_u;
      lane_v[1][lane] <= first_v;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (takes(lane, OUTSIDE) && kind[0] == OUTSIDE) begin
        direction[1][lane] <= second_direction[1];
      end else if (takes(lane, RIGHT) && kind[0] == RIGHT) begin
        direction[1][lane] <= rhs_direction[1];
      end else begin
        direction[1][lane] <= first_y[19];
      end
    end
  end

  // direction bits of the matrix issues, SECOND and RHS cycles older for the
  // later issues, from a copy of each bit that only the delay takes
  for (genvar step = 1; step < LATENCY; step++) begin : g_direction_delay
    logic [DEPTH-1:0] chain;

    (* keep *)
    always_ff @(posedge clk) begin
      chain[0] <= turn[step];
    end

    if (DEPTH > 1) begin : g_chain
      always_ff @(posedge clk) begin
        chain[DEPTH-1:1] <= chain[DEPTH-2:0];
      end
    end

    assign second_direction[step] = chain[SECOND-1];
    assign rhs_direction[step] = chain[RHS-1];
  end

  // iterations 1 .. 14, where the rotation lanes follow the registered
  // direction bit of the vectoring lane
  for (genvar step = 1; step < LATENCY - 1; step++) begin : g_step
    logic [19:0] next_x;
    logic [19:0] next_y;

    assign turn[step+1] = next_y[19];

    cfr_cordic_step #(.W(20), .SHIFT(step)) vector_step (
      .minus (vector_y[step][19]),
      .x     (vector_x[step]),
      .y     (vector_y[step]),
      .x_next(next_x),
      .y_next(next_y)
    );

    (* keep *)
    always_ff @(posedge clk) begin
      vector_x[step+1] <= next_x;
      vector_y[step+1] <= next_y;
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic [19:0] next_u;
      logic [19:0] next_v;

      cfr_cordic_step #(.W(20), .SHIFT(step)) rotate_step (
        .minus (direction[step][lane]),
        .x     (lane_u[step][lane]),
        .y     (lane_v[step][lane]),
        .x_next(next_u),
        .y_next(next_v)
      );

      always_ff @(posedge clk) begin
        lane_u[step+1][lane] <= next_u;
        lane_v[step+1][lane] <= next_v;
      end

      (* keep *)
      always_ff @(posedge clk) begin
        if (takes(lane, OUTSIDE) && kind[step] == OUTSIDE) begin
          direction[step+1][lane] <= second_direction[step+1];
        end else if (takes(lane, RIGHT) && kind[step] == RIGHT) begin
          direction[step+1][lane] <= rhs_direction[step+1];
        end else begin
          direction[step+1][lane] <= next_y[19];
        end
      end
    end
  end

  // Iteration 15 is registered before it is written back, because the
  // working sets are spread over the solver.
  logic [19:0]            last_x;
  logic [19:0]            unused_last_y;
  logic [LANES-1:0][19:0] last_u;
  logic [LANES-1:0][19:0] last_v;

  cfr_cordic_step #(.W(20), .SHIFT(LATENCY - 1)) last_vector_step (
    .minus (vector_y[LATENCY-1][19]),
    .x     (vector_x[LATENCY-1]),
    .y     (vector_y[LATENCY-1]),
    .x_next(last_x),
    .y_next(unused_last_y)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_last_lane
    cfr_cordic_step #(.W(20), .SHIFT(LATENCY - 1)) rotate_step (
      .minus (direction[LATENCY-1][lane]),
      .x     (lane_u[LATENCY-1][lane]),
      .y     (lane_v[LATENCY-1][lane]),
      .x_next(last_u[lane]),
      .y_next(last_v[lane])
    );
  end

  always_ff @(posedge clk) begin
    out_x <= last_x;
    out_u <= last_u;
    out_v <= last_v;
  end

endmodule
