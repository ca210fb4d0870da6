// written by make formal-references from rtl/sfm_slot_timer.sv of c5d4a81
module sfm_slot_timer_old (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] write_data,
  input  logic        write_period,
  input  logic        write_slot,
  output logic [31:0] period,
  output logic [4:0]  slot
);

  logic        period_clock;
  logic [31:0] count;
  logic        slot_end;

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

  assign slot_end = period != 32'd0 && {1'b0, count} + 33'd1 >= {1'b0, period};

  // a written slot starts a full period
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      slot <= '0;
    end else if (write_slot) begin
      count <= '0;
      slot <= write_data[4:0];
    end else begin
      if (slot_end || period == 32'd0) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
      if (slot_end) begin
        slot <= slot + 5'd1;
      end
    end
  end

endmodule
