`timescale 1ns/1ps

module cfr_xcheck_tb;

  logic clk_dsp = 1'b0;
  logic rst_dsp_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_ant = 1'b0;
  logic [15:0] in_i = 16'd0;
  logic [15:0] in_q = 16'd0;
  wire out_valid;
  wire out_ant;
  wire [15:0] out_i;
  wire [15:0] out_q;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic [11:0] paddr = 12'd0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = 32'd0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  cfr_top dut (
    .clk_dsp  (clk_dsp),
    .rst_dsp_n(rst_dsp_n),
    .in_valid (in_valid),
    .in_ant   (in_ant),
    .in_i     (in_i),
    .in_q     (in_q),
    .out_valid(out_valid),
    .out_ant  (out_ant),
    .out_i    (out_i),
    .out_q    (out_q),
    .pclk     (pclk),
    .presetn  (presetn),
    .paddr    (paddr),
    .psel     (psel),
    .penable  (penable),
    .pwrite   (pwrite),
    .pwdata   (pwdata),
    .prdata   (prdata),
    .pready   (pready),
    .pslverr  (pslverr),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #0.4705 clk_dsp = ~clk_dsp;

  initial begin
    #1.3;
    forever begin
      pclk = 1'b1;
      #2.0;
      pclk = 1'b0;
      #2.0;
    end
  end

  int dsp_cycles = 0;
  int apb_cycles = 0;
  int data_x_cycles = 0;
  bit dsp_watch = 1'b0;
  bit apb_watch = 1'b0;

  task automatic verdict_fail(input string message);
    $display("XCHECK FAIL: %s", message);
    $finish;
  endtask

  // control outputs in every cycle once the resets have acted

  always @(negedge clk_dsp)
    if (dsp_watch) begin
      dsp_cycles = dsp_cycles + 1;
      if ((^{out_valid, out_ant, scan_out}) === 1'bx)
        verdict_fail($sformatf("at %0.3f ns out_valid=%b out_ant=%b scan_out=%b", $realtime, out_valid,
                               out_ant, scan_out));
      if ((^{out_i, out_q}) === 1'bx)
        data_x_cycles = data_x_cycles + 1;
    end

  always @(negedge pclk)
    if (apb_watch) begin
      apb_cycles = apb_cycles + 1;
      if ((^{pready, pslverr, scan_out[7]}) === 1'bx)
        verdict_fail($sformatf("at %0.3f ns pready=%b pslverr=%b", $realtime, pready, pslverr));
      if ((^prdata) === 1'bx)
        data_x_cycles = data_x_cycles + 1;
    end

  initial begin
    int waits;
    repeat (10)
      @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk_dsp);
    rst_dsp_n = 1'b1;
    repeat (4)
      @(posedge pclk);
    apb_watch = 1'b1;
    dsp_watch = 1'b1;

    // idle inputs
    repeat (200)
      @(negedge clk_dsp);

    // a short burst, one sample a cycle on alternate antennas
    for (int k = 0; k < 64; k++) begin
      in_valid = 1'b1;
      in_ant = k[0];
      in_i = 16'(k * 16'h2f1d + 16'h0c37);
      in_q = 16'(16'h8001 - k * 16'h1b65);
      @(negedge clk_dsp);
    end
    in_valid = 1'b0;
    in_ant = 1'b0;
    in_i = 16'd0;
    in_q = 16'd0;

    // one read of STATUS
    @(posedge pclk);
    #0.5;
    psel = 1'b1;
    paddr = 12'h018;
    @(posedge pclk);
    #0.5;
    penable = 1'b1;
    waits = 0;
    do begin
      @(negedge pclk);
      waits = waits + 1;
      if (waits > 64)
        verdict_fail("STATUS read got no pready");
    end while (pready !== 1'b1);
    if ((^prdata) === 1'bx)
      verdict_fail($sformatf("STATUS read returned %b", prdata));
    @(posedge pclk);
    #0.5;
    psel = 1'b0;
    penable = 1'b0;
    paddr = 12'd0;

    // the burst leaves after the reset DELAY of 1,040 cycles
    repeat (1200)
      @(negedge clk_dsp);
    $display("XCHECK PASS: no X or Z on out_valid, out_ant, pready, pslverr, scan_out in %0d clk_dsp and %0d pclk cycles after reset (data outputs unknown in %0d cycles)",
             dsp_cycles, apb_cycles, data_x_cycles);
    $finish;
  end

endmodule
