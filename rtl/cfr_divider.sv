module cfr_divider (
  input  logic        clk,
  input  logic [19:0] y_re,
  input  logic [19:0] y_im,
  input  logic [1:0]  y_clipped,
  input  logic [19:0] divisor,
  input  logic        divisor_negative,
  input  logic [19:0] pivot_floor,
  input  logic        update,
  output logic [17:0] quotient_re,
  output logic [17:0] quotient_im,
  output logic        event_flag,
  output logic [1:0]  lane_event
);

  // both components divide by the same |d|, so the divisor and the pivot test
  // travel once beside the two lanes
  logic        floor_negative;
  logic [19:0] unused_floor_bits;
  logic [19:0] divisor_stage [1:14];
  logic        small_stage [1:14];
  logic [1:0]  clipped_stage [1:14];

  cfr_prefix_add #(.W(21), .FULL_TREE(1'b1)) floor_compare (
    .a  ({1'b0, divisor}),
    .b  ({1'b0, pivot_floor}),
    .sub(1'b1),
    .sum({floor_negative, unused_floor_bits})
  );

  always_ff @(posedge clk) begin
    divisor_stage[1] <= divisor;
    small_stage[1] <= floor_negative;
    clipped_stage[1] <= y_clipped;
    for (int step = 2; step <= 14; step++) begin
      divisor_stage[step] <= divisor_stage[step-1];
      small_stage[step] <= small_stage[step-1];
      clipped_stage[step] <= clipped_stage[step-1];
    end
  end

  logic [1:0][17:0] result;
  logic [1:0]       lane_overflow;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [19:0] y;

    assign y = (lane == 0) ? y_re : y_im;

    // first stage with the sign of yy, the overflow test and the first iteration
    logic [21:0] y_wide;
    logic [21:0] divisor_double;
    logic        high_negative;
    logic [20:0] unused_high_bits;
    logic        low_negative;
    logic [20:0] unused_low_bits;
    logic [21:0] low_sum_row;
    logic [21:0] low_carry_row;
    logic        y_zero;
    logic        start_positive;
    logic        overflow;

    assign y_wide = 22'($signed(y));
    assign divisor_double = {1'b0, divisor, 1'b0};
    assign y_zero = (y == '0);
    assign start_positive = divisor_negative ? (y[19] | y_zero) : !y[19];

    // |y| >= 2 dd when y - 2 dd >= 0 or y + 2 dd - 1 < 0
    cfr_prefix_add #(.W(22), .FULL_TREE(1'b1)) high_compare (
      .a  (y_wide),
      .b  (divisor_double),
      .sub(1'b1),
      .sum({high_negative, unused_high_bits})
    );

    cfr_carry_save #(.W(22)) low_terms (
      .operands ({y_wide, divisor_double, {22{1'b1}}}),
      .sum_row  (low_sum_row),
      .carry_row(low_carry_row)
    );

    cfr_prefix_add #(.W(22), .FULL_TREE(1'b1)) low_compare (
      .a  (low_sum_row),
      .b  (low_carry_row),
      .sub(1'b0),
      .sum({low_negative, unused_low_bits})
    );

    assign overflow = !high_negative || low_negative;

    // r1 = yy -/+ dd with yy = -y for a negative divisor. Both sums are formed
    // ahead of the sign of yy to keep its zero test off the adders.
    logic [20:0] y_signed;
    logic [20:0] divisor_unsigned;
    logic [20:0] remainder_down;
    logic [20:0] remainder_up;
    logic [20:0] first_remainder;

    assign y_signed = 21'($signed(y));
    assign divisor_unsigned = {1'b0, divisor};

    cfr_signed_sum #(.W(21), .FULL_TREE(1'b1)) step_down (
      .a       (y_signed),
      .b       (divisor_unsigned),
      .negate_a(divisor_negative),
      .negate_b(1'b1),
      .sum     (remainder_down)
    );

    cfr_signed_sum #(.W(21), .FULL_TREE(1'b1)) step_up (
      .a       (y_signed),
      .b       (divisor_unsigned),
      .negate_a(divisor_negative),
      .negate_b(1'b0),
      .sum     (remainder_up)
    );

    assign first_remainder = start_positive ? remainder_down : remainder_up;

    // iterations 1 .. 14, one per stage, where the last also settles bit 15
    logic [20:0] remainder [1:14];
    logic [15:0] bits [1:14];
    logic        overflow_stage [1:14];

    always_ff @(posedge clk) begin
      remainder[1] <= first_remainder;
      bits[1] <= {start_positive, 15'd0};
      overflow_stage[1] <= overflow;
    end

    for (genvar step = 1; step < 14; step++) begin : g_step
      logic [20:0] shifted;
      logic [20:0] next;

      assign shifted = {1'b0, divisor_stage[step]} >> step;

      cfr_prefix_add #(.W(21), .FULL_TREE(1'b1)) adder (
        .a  (remainder[step]),
        .b  (shifted),
        .sub(!remainder[step][20]),
        .sum(next)
      );

      always_ff @(posedge clk) begin
        remainder[step+1] <= next;
        bits[step+1] <= bits[step] | (16'(!remainder[step][20]) << (15 - step));
        overflow_stage[step+1] <= overflow_stage[step];
      end
    end

    // q = sum of +/-2^(15-i) = {~b0, ~b0, b1 .. b15, 1}
    logic [20:0] last_shifted;
    logic        last_negative;
    logic [19:0] unused_last_bits;
    logic [15:0] last_bits;

    assign last_shifted = {1'b0, divisor_stage[14]} >> 14;

    cfr_prefix_add #(.W(21), .FULL_TREE(1'b1)) last_adder (
      .a  (remainder[14]),
      .b  (last_shifted),
      .sub(!remainder[14][20]),
      .sum({last_negative, unused_last_bits})
    );

    assign last_bits = bits[14] | {14'd0, !remainder[14][20], !last_negative};
    assign lane_overflow[lane] = overflow_stage[14];

    always_comb begin
      if (small_stage[14]) begin
        result[lane] = '0;
      end else if (overflow_stage[14]) begin
        result[lane] = last_bits[15] ? 18'sd65535 : -18'sd65535;
      end else begin
        result[lane] = {!last_bits[15], !last_bits[15], last_bits[14:0], 1'b1};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (update) begin
      quotient_re <= result[0];
      quotient_im <= result[1];
      event_flag <= small_stage[14] || (lane_overflow != '0);
      lane_event <= (lane_overflow & {2{!small_stage[14]}}) | clipped_stage[14];
    end
  end

endmodule
