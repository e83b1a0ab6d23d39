module cfr_correct #(
  parameter int NUM_GEN = 4,
  parameter int NUM_OUT = 3
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  clear,
  input  logic                                  load_valid,
  input  logic                                  load_used,
  input  logic [((NUM_OUT > 1) ? $clog2(NUM_OUT) : 1)-1:0] load_column,
  input  logic [17:0]                           load_re,
  input  logic [17:0]                           load_im,
  input  logic                                  row_load,
  input  logic [17:0]                           row_w_re,
  input  logic [17:0]                           row_w_im,
  input  logic                                  row_event,
  input  logic [NUM_OUT*19-1:0]                 row_z,
  input  logic                                  capture,
  input  logic [NUM_OUT-1:0]                    capture_z,
  input  logic [17:0]                           divider_re,
  input  logic [17:0]                           divider_im,
  input  logic                                  divider_event,
  input  logic [1:0]                            divider_lane_event,
  input  logic                                  operand_valid,
  input  logic [((NUM_OUT > 1) ? $clog2(NUM_OUT) : 1)-1:0] operand_column,
  input  logic                                  operand_direct,
  input  logic                                  operand_first,
  input  logic                                  operand_last,
  input  logic [2:0]                            operand_row,
  input  logic                                  send_valid,
  input  logic [2:0]                            send_row,
  output logic [17:0]                           weight_re,
  output logic [17:0]                           weight_im,
  output logic                                  weight_event
);

  localparam int N = NUM_GEN;
  localparam int K = NUM_OUT;
  localparam int PRODUCT_W = 24;
  localparam int SUM_W = 24;

  // outside weights as read, 0 for an unused column
  logic [K-1:0][17:0] outside_re;
  logic [K-1:0][17:0] outside_im;
  logic [K-1:0]       outside_used;

  always_ff @(posedge clk) begin
    if (load_valid) begin
      outside_re[load_column] <= load_re;
      outside_im[load_column] <= load_im;
      outside_used[load_column] <= load_used;
    end
  end

  // the row being corrected: from the working set, or for the last row
  // straight from the divider register as its values appear
  logic [17:0]        held_re;
  logic [17:0]        held_im;
  logic               held_event;
  logic [K-1:0][17:0] held_z;
  logic [K-1:0]       held_clipped;

  always_ff @(posedge clk) begin
    if (row_load) begin
      held_re <= row_w_re;
      held_im <= row_w_im;
      held_event <= row_event;
    end else if (capture) begin
      held_re <= divider_re;
      held_im <= divider_im;
      held_event <= divider_event;
    end
    for (int column = 0; column < K; column++) begin
      if (row_load) begin
        held_z[column] <= row_z[column*19 +: 18];
        held_clipped[column] <= row_z[column*19 + 18];
      end else if (capture_z[column]) begin
        held_z[column] <= (column % 2 == 0) ? divider_re : divider_im;
        held_clipped[column] <= divider_lane_event[column % 2];
      end
    end
  end

  // operands W_k and z_k of one column per cycle, and the row's weight with
  // the first of them. A saturated z of a used column is an event of the row.
  logic [17:0] factor_re;
  logic [17:0] factor_im;
  logic [17:0] value;
  logic        clipped_stage [1:3];
  logic [36:0] weight_stage [1:3];
  logic [3:1]  valid_stage;
  logic        first_stage [1:3];
  logic        last_stage [1:3];
  logic [2:0]  row_stage [1:3];

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      factor_re <= outside_re[operand_column];
      factor_im <= outside_im[operand_column];
      if (operand_direct) begin
        value <= operand_column[0] ? divider_im : divider_re;
        clipped_stage[1] <= outside_used[operand_column] && divider_lane_event[operand_column[0]];
      end else begin
        value <= held_z[operand_column];
        clipped_stage[1] <= outside_used[operand_column] && held_clipped[operand_column];
      end
    end
    if (operand_valid && operand_first) begin
      weight_stage[1] <= {held_event, held_re, held_im};
    end
    for (int stage = 2; stage <= 3; stage++) begin
      weight_stage[stage] <= weight_stage[stage-1];
      clipped_stage[stage] <= clipped_stage[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[2:1], operand_valid};
    end
  end

  always_ff @(posedge clk) begin
    first_stage[1] <= operand_first;
    last_stage[1] <= operand_last;
    row_stage[1] <= operand_row;
    for (int stage = 2; stage <= 3; stage++) begin
      first_stage[stage] <= first_stage[stage-1];
      last_stage[stage] <= last_stage[stage-1];
      row_stage[stage] <= row_stage[stage-1];
    end
  end

  // (W_k * z_k) >>> 12, two stages
  logic [PRODUCT_W-1:0] product_re;
  logic [PRODUCT_W-1:0] product_im;

  cfr_mult #(.AW(18), .BW(18), .DROP(12)) multiply_re (
    .clk    (clk),
    .a      (factor_re),
    .b      (value),
    .product(product_re)
  );

  cfr_mult #(.AW(18), .BW(18), .DROP(12)) multiply_im (
    .clk    (clk),
    .a      (factor_im),
    .b      (value),
    .product(product_im)
  );

  // acc = w - sum of the products, exact, then saturated to +-65535
  logic [SUM_W-1:0] sum_re;
  logic [SUM_W-1:0] sum_im;
  logic             sum_event;
  logic             base_event;
  logic [SUM_W-1:0] base_re;
  logic [SUM_W-1:0] base_im;
  logic [SUM_W-1:0] next_re;
  logic [SUM_W-1:0] next_im;
  logic [17:0]      result_re;
  logic [17:0]      result_im;
  logic             result_event;

  assign base_re = first_stage[3] ? SUM_W'($signed(weight_stage[3][35:18])) : sum_re;
  assign base_im = first_stage[3] ? SUM_W'($signed(weight_stage[3][17:0])) : sum_im;

  cfr_prefix_add #(.W(SUM_W)) accumulate_re (
    .a  (base_re),
    .b  (SUM_W'($signed(product_re))),
    .sub(1'b1),
    .sum(next_re)
  );

  cfr_prefix_add #(.W(SUM_W)) accumulate_im (
    .a  (base_im),
    .b  (SUM_W'($signed(product_im))),
    .sub(1'b1),
    .sum(next_im)
  );

  function automatic logic [17:0] clip(input logic [SUM_W-1:0] sum);
    if ($signed(sum) > $signed(SUM_W'(65535))) begin
      return 18'sd65535;
    end
    if ($signed(sum) < $signed(-SUM_W'(65535))) begin
      return -18'sd65535;
    end
    return sum[17:0];
  endfunction

  assign result_re = clip(next_re);
  assign result_im = clip(next_im);
  assign base_event = (first_stage[3] ? weight_stage[3][36] : sum_event) || clipped_stage[3];
  assign result_event = base_event || (SUM_W'($signed(result_re)) != next_re) || (SUM_W'($signed(result_im)) != next_im);

  always_ff @(posedge clk) begin
    if (valid_stage[3]) begin
      sum_re <= next_re;
      sum_im <= next_im;
      sum_event <= base_event;
    end
  end

  // rows 1 to N - 1 wait here for the weight port, row 0 goes straight out
  logic [N-1:1][36:0] finished;

  always_ff @(posedge clk) begin
    for (int row = 1; row < N; row++) begin
      if (valid_stage[3] && last_stage[3] && 32'(row_stage[3]) == row) begin
        finished[row] <= {result_event, result_re, result_im};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_valid) begin
      if (send_row == '0) begin
        {weight_event, weight_re, weight_im} <= {result_event, result_re, result_im};
      end else begin
        {weight_event, weight_re, weight_im} <= finished[send_row];
      end
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst && send_valid && send_row == '0) begin
      assert (valid_stage[3] && last_stage[3] && row_stage[3] == '0)
        else $error("row 0 sent before its correction ends");
    end
    if (!rst && valid_stage[3] && last_stage[3]) begin
      assert ($signed(next_re) >= -(1 <<< 22) && $signed(next_re) < (1 <<< 22)
              && $signed(next_im) >= -(1 <<< 22) && $signed(next_im) < (1 <<< 22))
        else $error("correction sum reaches 2^22");
    end
  end
`endif

endmodule
