module sfm_epoch_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] write_data,
  input  logic        write_period,
  output logic [31:0] period,
  output logic        halve_start
);

  logic        period_clock;
  logic [31:0] remaining;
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

  // Cycles left in the epoch count down, and the last one is flagged a cycle ahead, so that
  // no 32-bit comparison stands in front of the count. A written period starts at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
      epoch_end <= 1'b0;
      halve_start <= 1'b0;
    end else begin
      halve_start <= epoch_end;
      if (write_period) begin
        remaining <= write_data;
        epoch_end <= write_data == 32'd1;
      end else if (period == 32'd0) begin
        remaining <= '0;
        epoch_end <= 1'b0;
      end else if (epoch_end) begin
        remaining <= period;
        epoch_end <= period == 32'd1;
      end else begin
        remaining <= remaining - 32'd1;
        epoch_end <= remaining == 32'd2;
      end
    end
  end

endmodule
