module sfm_epoch_timer_equiv (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic [31:0] write_data,
  input logic        write_period
);

  logic [31:0] old_period;
  logic        old_halve_start;
  logic [31:0] new_period;
  logic        new_halve_start;

  logic        reset_done = 1'b0;

  sfm_epoch_timer_old u_old (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_data   (write_data),
    .write_period (write_period),
    .period       (old_period),
    .halve_start  (old_halve_start)
  );

  sfm_epoch_timer u_new (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_data   (write_data),
    .write_period (write_period),
    .period       (new_period),
    .halve_start  (new_halve_start)
  );

  always_ff @(posedge clk) begin
    reset_done <= 1'b1;
  end

  // reset cycle
  always_comb begin
    if (!reset_done) begin
      assume (!rst_n);
    end
  end

  // functional mode only, as in the other proofs
  always_comb begin
    assume (!scan_en);
  end

  // A written period starts at once in the present version, while the old one kept counting
  // against the new length. The two agree when a nonzero period is written only while it is 0.
  always_comb begin
    assume (!write_period || write_data == 32'd0 || u_old.period == 32'd0);
  end

  // ports
  always_comb begin
    if (reset_done) begin
      assert (new_period == old_period);
      assert (new_halve_start == old_halve_start);
    end
  end

  // invariants for the induction
  always_comb begin
    if (reset_done) begin
      if (u_old.period == 32'd0) begin
        assert (u_new.remaining == 32'd0);
        assert (!u_new.epoch_end);
      end else begin
        assert (u_old.count < u_old.period);
        assert (u_new.remaining == u_old.period - u_old.count);
        assert (u_new.epoch_end == u_old.epoch_end);
      end
    end
  end

endmodule
