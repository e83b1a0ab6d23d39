module cfr_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst
);

  logic meta;
  logic released;

  // asserted asynchronously, released on the second edge
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta <= 1'b0;
      released <= 1'b0;
    end else begin
      meta <= 1'b1;
      released <= meta;
    end
  end

  assign rst = test_mode ? ~arst_n : ~released;

endmodule
