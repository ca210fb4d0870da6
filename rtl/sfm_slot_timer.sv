module sfm_slot_timer (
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
  logic [31:0] remaining;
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

  // Cycles left in the slot count down, and the last one is flagged a cycle ahead, as in the
  // epoch timer. A written slot or period starts a full period.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
      slot_end <= 1'b0;
      slot <= '0;
    end else if (write_slot) begin
      remaining <= period;
      slot_end <= period == 32'd1;
      slot <= write_data[4:0];
    end else begin
      if (slot_end) begin
        slot <= slot + 5'd1;
      end
      if (write_period) begin
        remaining <= write_data;
        slot_end <= write_data == 32'd1;
      end else if (period == 32'd0) begin
        remaining <= '0;
        slot_end <= 1'b0;
      end else if (slot_end) begin
        remaining <= period;
        slot_end <= period == 32'd1;
      end else begin
        remaining <= remaining - 32'd1;
        slot_end <= remaining == 32'd2;
      end
    end
  end

endmodule
