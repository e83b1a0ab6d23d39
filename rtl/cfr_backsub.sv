module cfr_backsub #(
  parameter int TAG_W = 8,
  parameter int TAPS = 4
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     clear,
  input  logic [19:0]              pivot_floor,
  input  logic [19:0]              coefficient,
  input  logic                     op_valid,
  input  logic                     op_final,
  input  logic                     op_product,
  input  logic [$clog2(TAPS)-1:0]  op_tap,
  input  logic                     op_outside,
  input  logic [TAG_W-1:0]         op_tag,
  input  logic                     history_shift,
  input  logic [23:0]              rhs_re,
  input  logic [23:0]              rhs_im,
  input  logic [19:0]              diagonal,
  output logic                     bus_next_valid,
  output logic [TAG_W-1:0]         bus_next_tag,
  output logic [23:0]              bus_re,
  output logic [23:0]              bus_im,
  output logic [17:0]              weight_re,
  output logic [17:0]              weight_im,
  output logic                     weight_event,
  output logic [1:0]               weight_lane_event
);

  // An op takes its coefficient in its own cycle and its right-hand side and
  // diagonal two cycles later. Its update leaves through a register, three
  // cycles after the op, and a final op enters the dividers a cycle later.
  // The update's valid and tag leave a cycle ahead of its value, so that each
  // working set can register its own select from them. The same bus carries
  // every divider result back, a cycle after the weight register, into the
  // word that it was solved from.
  localparam int DIVIDER_LATENCY = 15;

  // Recent values, tap 0 is the divider output register itself. The
  // history moves only where the schedule can bring a new value, so a tap
  // counts values, not cycles.
  logic [35:0] history [1:TAPS-1];
  logic [35:0] operand;
  logic [35:0] operand_q;
  logic [19:0] coefficient_q;

  always_ff @(posedge clk) begin
    if (history_shift) begin
      history[1] <= {weight_re, weight_im};
      for (int tap = 2; tap < TAPS; tap++) begin
        history[tap] <= history[tap-1];
      end
    end
  end

  always_comb begin
    operand = {weight_re, weight_im};
    for (int tap = 1; tap < TAPS; tap++) begin
      if (32'(op_tap) == tap) begin
        operand = history[tap];
      end
    end
  end

  // Both factors are registered here, so that the weight register, which also
  // drives the generators, and the working sets do not feed the partial
  // products in the same cycle.
  always_ff @(posedge clk) begin
    coefficient_q <= coefficient;
    operand_q <= operand;
  end

  // products R[i][j] * w_j >>> 12, two stages, shifted by 3 more for a
  // right-hand side, whose values have 15 fractional bits
  logic [25:0] product_re;
  logic [25:0] product_im;

  cfr_mult #(.AW(20), .BW(18), .DROP(12)) multiply_re (
    .clk    (clk),
    .a      (coefficient_q),
    .b      (operand_q[35:18]),
    .product(product_re)
  );

  cfr_mult #(.AW(20), .BW(18), .DROP(12)) multiply_im (
    .clk    (clk),
    .a      (coefficient_q),
    .b      (operand_q[17:0]),
    .product(product_im)
  );

  // op control beside the multipliers
  logic [3:1]       valid_stage;
  logic             final_stage [1:3];
  logic             product_stage [1:3];
  logic             outside_stage [1:3];
  logic [TAG_W-1:0] tag_stage [1:3];

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[2:1], op_valid};
    end
  end

  always_ff @(posedge clk) begin
    final_stage[1] <= op_final;
    product_stage[1] <= op_product;
    outside_stage[1] <= op_outside;
    tag_stage[1] <= op_tag;
    for (int stage = 2; stage <= 3; stage++) begin
      final_stage[stage] <= final_stage[stage-1];
      product_stage[stage] <= product_stage[stage-1];
      outside_stage[stage] <= outside_stage[stage-1];
      tag_stage[stage] <= tag_stage[stage-1];
    end
  end

  // acc - (R[i][j] * w_j >>> 15) or acc - (R[i][j] * z_j >>> 12), exact in
  // 24 bits
  logic [23:0] rhs_re_q;
  logic [23:0] rhs_im_q;
  logic [19:0] diagonal_q;
  logic [23:0] subtrahend_re;
  logic [23:0] subtrahend_im;
  logic [23:0] difference_re;
  logic [23:0] difference_im;

  always_ff @(posedge clk) begin
    rhs_re_q <= rhs_re;
    rhs_im_q <= rhs_im;
    diagonal_q <= diagonal;
  end

  always_comb begin
    subtrahend_re = '0;
    subtrahend_im = '0;
    if (product_stage[3] && outside_stage[3]) begin
      subtrahend_re = product_re[23:0];
      subtrahend_im = product_im[23:0];
    end else if (product_stage[3]) begin
      subtrahend_re = 24'($signed(product_re[25:3]));
      subtrahend_im = 24'($signed(product_im[25:3]));
    end
  end

  cfr_prefix_add #(.W(24)) accumulate_re (
    .a  (rhs_re_q),
    .b  (subtrahend_re),
    .sub(1'b1),
    .sum(difference_re)
  );

  cfr_prefix_add #(.W(24)) accumulate_im (
    .a  (rhs_im_q),
    .b  (subtrahend_im),
    .sub(1'b1),
    .sum(difference_im)
  );

  // The difference is registered for a final op, which takes it from there
  // into the dividers, and on the bus for an update.
  logic             final_ready;
  logic [TAG_W-1:0] update_tag;
  logic [19:0]      diagonal_late;
  logic             weight_next_valid;
  logic             outside_late;
  logic [23:0]      update_re;
  logic [23:0]      update_im;
  logic             update_next_valid;

  assign update_next_valid = valid_stage[3] && !final_stage[3] && !(rst || clear);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      final_ready <= 1'b0;
    end else begin
      final_ready <= valid_stage[3] && final_stage[3];
    end
  end

  always_ff @(posedge clk) begin
    update_tag <= tag_stage[3];
    update_re <= difference_re;
    update_im <= difference_im;
    diagonal_late <= diagonal_q;
  end

  // saturated y and |d| for the dividers
  function automatic logic [19:0] saturate(input logic [23:0] value);
    if (value[23:19] == '0 || value[23:19] == '1) begin
      return value[19:0];
    end
    return value[23] ? 20'h80000 : 20'h7ffff;
  endfunction

  logic [19:0] magnitude;
  logic [19:0] y_re;
  logic [19:0] y_im;
  logic [19:0] divisor;
  logic        divisor_negative;

  cfr_prefix_add #(.W(20)) absolute (
    .a  ('0),
    .b  (diagonal_late),
    .sub(diagonal_late[19]),
    .sum(magnitude)
  );

  // An outside column divides its sum by 2^3 first, so that z has 12
  // fractional bits. Its saturation there counts as an event of the column.
  logic [23:0] dividend_re;
  logic [23:0] dividend_im;
  logic [1:0]  y_clipped;

  assign dividend_re = outside_late ? 24'($signed(update_re[23:3])) : update_re;
  assign dividend_im = outside_late ? 24'($signed(update_im[23:3])) : update_im;

  // the dividers and the weight registers only take final ops
  always_ff @(posedge clk) begin
    if (final_ready) begin
      y_re <= saturate(dividend_re);
      y_im <= saturate(dividend_im);
      y_clipped <= {24'($signed(saturate(dividend_im))) != dividend_im, 24'($signed(saturate(dividend_re))) != dividend_re};
      divisor <= magnitude;
      divisor_negative <= diagonal_late[19];
    end
  end

  cfr_divider divide (
    .clk             (clk),
    .y_re            (y_re),
    .y_im            (y_im),
    .y_clipped       (y_clipped),
    .divisor         (divisor),
    .divisor_negative(divisor_negative),
    .pivot_floor     (pivot_floor),
    .update          (weight_next_valid),
    .quotient_re     (weight_re),
    .quotient_im     (weight_im),
    .event_flag      (weight_event),
    .lane_event      (weight_lane_event)
  );

  // final ops run beside the dividers up to the weight register
  logic [DIVIDER_LATENCY:1] weight_valid_stage;
  logic [TAG_W-1:0] weight_tag_stage [1:DIVIDER_LATENCY];
  logic             weight_outside_stage [1:DIVIDER_LATENCY];

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      weight_valid_stage <= '0;
    end else begin
      weight_valid_stage <= {weight_valid_stage[DIVIDER_LATENCY-1:1], final_ready};
    end
  end

  always_ff @(posedge clk) begin
    outside_late <= outside_stage[3];
    weight_tag_stage[1] <= update_tag;
    weight_outside_stage[1] <= outside_late;
    for (int stage = 2; stage <= DIVIDER_LATENCY; stage++) begin
      weight_tag_stage[stage] <= weight_tag_stage[stage-1];
      weight_outside_stage[stage] <= weight_outside_stage[stage-1];
    end
  end

  assign weight_next_valid = weight_valid_stage[DIVIDER_LATENCY];

  // write-back of the divider result, a cycle behind the weight register
  logic             back_valid;
  logic [TAG_W-1:0] back_tag;
  logic             back_outside;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      back_valid <= 1'b0;
    end else begin
      back_valid <= weight_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    back_tag <= weight_tag_stage[DIVIDER_LATENCY];
    back_outside <= weight_outside_stage[DIVIDER_LATENCY];
  end

  // A weight goes back with its event in bit 18, an outside value with the
  // saturation flag of its lane there.
  assign bus_next_valid = update_next_valid || (back_valid && !(rst || clear));
  assign bus_next_tag = back_valid ? back_tag : tag_stage[3];

  always_ff @(posedge clk) begin
    if (back_valid) begin
      if (back_outside) begin
        bus_re <= {5'd0, weight_lane_event[0], weight_re};
        bus_im <= {5'd0, weight_lane_event[1], weight_im};
      end else begin
        bus_re <= {5'd0, weight_event, weight_re};
        bus_im <= {6'd0, weight_im};
      end
    end else begin
      bus_re <= difference_re;
      bus_im <= difference_im;
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(update_next_valid && back_valid))
        else $error("update and write-back meet on the bus");
      assert (!weight_next_valid || history_shift)
        else $error("divider value outside the cycles in which the history shifts");
    end
  end
`endif

endmodule
