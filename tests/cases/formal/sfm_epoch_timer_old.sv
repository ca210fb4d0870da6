// written by make formal-references from rtl/sfm_epoch_timer.sv of c5d4a81
module sfm_epoch_timer_old (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] write_data,
  input  logic        write_period,
  output logic [31:0] period,
  output logic        halve_start
);

  logic        period_clock;
  logic [31:0] count;
  logic        epoch_end;

  sfm_clock_gate u_period_gate (
    .clk       (clk),
    .enable    (write_period),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (period_clock)
  );

  always_ff @(posedge period_clock) begin
    if (!rst_n) begin
      period <= '0;
    end else begin
      period <= write_data;
    end
  end

  assign epoch_end = period != 32'd0 && {1'b0, count} + 33'd1 >= {1'b0, period};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      halve_start <= 1'b0;
    end else begin
      halve_start <= epoch_end;
      if (epoch_end || period == 32'd0) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
    end
  end

endmodule
