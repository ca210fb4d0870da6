`timescale 1ps/1ps

module reset_x_tb;

  localparam CLK_PERIOD = 943;
  localparam REG_CLK_PERIOD = 4000;
  localparam RST_CYCLES = 16;
  localparam REG_RST_CYCLES = 8;
  localparam PIN_SKEW = 100;
  localparam REPORT_LIMIT = 40;

  reg clk = 1'b0;
  reg reg_clk = 1'b0;
  reg rst_n = 1'b1;
  reg reg_rst_n = 1'b1;

  wire [7:0]  rec_ready;
  wire [7:0]  vrd_valid;
  wire [71:0] vrd_data [0:7];
  wire        csr_ack;
  wire [31:0] csr_rdata;
  wire        csr_irq;
  wire [35:0] scan_out;

  integer flop_errors = 0;
  integer output_errors = 0;
  integer exempt_unknown = 0;
  integer failures = 0;
  integer macro_words_unknown = 0;
  integer verdicts_unknown;
  integer port;
  time    rst_fall;
  time    rst_release;
  time    reg_fall;
  time    reg_release;

  always begin
    #(CLK_PERIOD - CLK_PERIOD / 2) clk = 1'b1;
    #(CLK_PERIOD / 2) clk = 1'b0;
  end

  always begin
    #(REG_CLK_PERIOD / 2) reg_clk = 1'b1;
    #(REG_CLK_PERIOD / 2) reg_clk = 1'b0;
  end

  balaka_sfm dut (
    .clk (clk), .reg_clk (reg_clk), .rst_n (rst_n), .reg_rst_n (reg_rst_n),
    .rec0_valid (1'b0), .rec0_data (208'd0), .rec0_ready (rec_ready[0]),
    .rec1_valid (1'b0), .rec1_data (208'd0), .rec1_ready (rec_ready[1]),
    .rec2_valid (1'b0), .rec2_data (208'd0), .rec2_ready (rec_ready[2]),
    .rec3_valid (1'b0), .rec3_data (208'd0), .rec3_ready (rec_ready[3]),
    .rec4_valid (1'b0), .rec4_data (208'd0), .rec4_ready (rec_ready[4]),
    .rec5_valid (1'b0), .rec5_data (208'd0), .rec5_ready (rec_ready[5]),
    .rec6_valid (1'b0), .rec6_data (208'd0), .rec6_ready (rec_ready[6]),
    .rec7_valid (1'b0), .rec7_data (208'd0), .rec7_ready (rec_ready[7]),
    .vrd0_valid (vrd_valid[0]), .vrd0_data (vrd_data[0]), .vrd0_ready (1'b1),
    .vrd1_valid (vrd_valid[1]), .vrd1_data (vrd_data[1]), .vrd1_ready (1'b1),
    .vrd2_valid (vrd_valid[2]), .vrd2_data (vrd_data[2]), .vrd2_ready (1'b1),
    .vrd3_valid (vrd_valid[3]), .vrd3_data (vrd_data[3]), .vrd3_ready (1'b1),
    .vrd4_valid (vrd_valid[4]), .vrd4_data (vrd_data[4]), .vrd4_ready (1'b1),
    .vrd5_valid (vrd_valid[5]), .vrd5_data (vrd_data[5]), .vrd5_ready (1'b1),
    .vrd6_valid (vrd_valid[6]), .vrd6_data (vrd_data[6]), .vrd6_ready (1'b1),
    .vrd7_valid (vrd_valid[7]), .vrd7_data (vrd_data[7]), .vrd7_ready (1'b1),
    .csr_req (1'b0), .csr_write (1'b0), .csr_addr (16'd0), .csr_wdata (32'd0),
    .csr_ack (csr_ack), .csr_rdata (csr_rdata), .csr_irq (csr_irq),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (36'd0), .scan_out (scan_out)
  );

  task flop_unknown(input [8*160-1:0] name);
    begin
      if (flop_errors < REPORT_LIMIT) $display("FAIL unknown flop %0s", name);
      flop_errors = flop_errors + 1;
    end
  endtask

  task output_unknown(input [8*32-1:0] name, input [35:0] value);
    begin
      $display("FAIL unknown output %0s = %0b", name, value);
      output_errors = output_errors + 1;
    end
  endtask

  `include "flop_checks.vh"

  // vrd<p>_data comes from a verdict register without reset and is defined only while vrd<p>_valid is high
  task check_outputs;
    begin
      if (^rec_ready === 1'bx) output_unknown("rec<p>_ready", rec_ready);
      if (^vrd_valid === 1'bx) output_unknown("vrd<p>_valid", vrd_valid);
      if (^csr_ack === 1'bx) output_unknown("csr_ack", csr_ack);
      if (^csr_irq === 1'bx) output_unknown("csr_irq", csr_irq);
      if (^csr_rdata === 1'bx) output_unknown("csr_rdata", csr_rdata);
      if (^scan_out === 1'bx) output_unknown("scan_out", scan_out);
    end
  endtask

  // the macros are not reset, so their words must be unknown until the clear sweep and known after it
  task check_all(input [8*48-1:0] when, input integer macro_words_expected);
    begin
      flop_errors = 0;
      output_errors = 0;
      exempt_unknown = 0;
      check_outputs;
      check_flops;
      count_macro_words;
      $display("%0s at %0t ps: %0d unknown outputs, %0d unknown flop groups, %0d of %0d exempt groups unknown, %0d unknown macro words",
               when, $time, output_errors, flop_errors, exempt_unknown, EXEMPT_GROUPS, macro_words_unknown);
      if (macro_words_unknown != macro_words_expected) begin
        $display("FAIL %0d unknown macro words, expected %0d", macro_words_unknown, macro_words_expected);
        failures = failures + 1;
      end
      failures = failures + output_errors + flop_errors;
    end
  endtask

  initial begin
    #1 clear_macros;

    // the state is unknown with both pins high, then each reset is held for its minimum
    repeat (3) @(posedge reg_clk);
    #PIN_SKEW reg_rst_n = 1'b0;
    reg_fall = $time;
    reg_release = reg_fall + REG_RST_CYCLES * REG_CLK_PERIOD;
    while ($time + RST_CYCLES * CLK_PERIOD + CLK_PERIOD < reg_release) @(posedge clk);
    #PIN_SKEW rst_n = 1'b0;
    rst_fall = $time;
    repeat (RST_CYCLES) @(posedge clk);
    #PIN_SKEW rst_n = 1'b1;
    rst_release = $time;
    #(reg_release - $time) reg_rst_n = 1'b1;
    $display("rst_n low from %0t to %0t ps, reg_rst_n low from %0t to %0t ps", rst_fall, rst_release, reg_fall, reg_release);

    check_all("end of minimum resets", MACROS * 128);
    verdicts_unknown = 0;
    for (port = 0; port < 8; port = port + 1) if (^vrd_data[port] === 1'bx) verdicts_unknown = verdicts_unknown + 1;
    $display("vrd_data unknown on %0d of 8 ports, allowed while vrd_valid is low", verdicts_unknown);

    // the clear sweep of 128 cycles runs after the reset, and nothing may turn unknown in it
    repeat (160) @(posedge clk);
    #PIN_SKEW check_all("after the clear sweep", 0);

    $display("%0d flop bits, %0d checked groups, %0d exempt groups, %0d macros filled with X",
             FLOP_BITS, CHECKED_GROUPS, EXEMPT_GROUPS, MACROS);
    if (failures == 0) $display("RESET-X PASS");
    else $display("RESET-X FAIL");
    $finish;
  end

endmodule
