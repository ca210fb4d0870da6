module sfm_threshold_ctrl_equiv (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic [7:0]  event_cookie,
  input logic [7:0]  event_completion,
  input logic [31:0] write_data,
  input logic [5:0]  config_write
);

  logic [15:0] old_on_base;
  logic [15:0] old_on_floor;
  logic [15:0] old_on_step;
  logic [15:0] old_off_threshold;
  logic [8:0]  old_ratio;
  logic [31:0] old_window;
  logic [15:0] old_on_threshold;
  logic [31:0] old_window_cookies;
  logic [31:0] old_window_completions;

  logic [15:0] new_on_base;
  logic [15:0] new_on_floor;
  logic [15:0] new_on_step;
  logic [15:0] new_off_threshold;
  logic [8:0]  new_ratio;
  logic [31:0] new_window;
  logic [15:0] new_on_threshold;
  logic [31:0] new_window_cookies;
  logic [31:0] new_window_completions;

  logic        reset_done = 1'b0;
  logic        shared_state_match;

  sfm_threshold_ctrl_old u_old (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .event_cookie        (event_cookie),
    .event_completion    (event_completion),
    .write_data          (write_data),
    .write_on_base       (config_write[0]),
    .write_on_floor      (config_write[1]),
    .write_on_step       (config_write[2]),
    .write_off_threshold (config_write[3]),
    .write_ratio         (config_write[4]),
    .write_window        (config_write[5]),
    .on_base             (old_on_base),
    .on_floor            (old_on_floor),
    .on_step             (old_on_step),
    .off_threshold       (old_off_threshold),
    .ratio               (old_ratio),
    .window              (old_window),
    .on_threshold        (old_on_threshold),
    .window_cookies      (old_window_cookies),
    .window_completions  (old_window_completions)
  );

  sfm_threshold_ctrl u_new (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .event_cookie        (event_cookie),
    .event_completion    (event_completion),
    .write_data          (write_data),
    .write_on_base       (config_write[0]),
    .write_on_floor      (config_write[1]),
    .write_on_step       (config_write[2]),
    .write_off_threshold (config_write[3]),
    .write_ratio         (config_write[4]),
    .write_window        (config_write[5]),
    .on_base             (new_on_base),
    .on_floor            (new_on_floor),
    .on_step             (new_on_step),
    .off_threshold       (new_off_threshold),
    .ratio               (new_ratio),
    .window              (new_window),
    .on_threshold        (new_on_threshold),
    .window_cookies      (new_window_cookies),
    .window_completions  (new_window_completions)
  );

  always_ff @(posedge clk) begin
    reset_done <= 1'b1;
  end

  // flops of both versions
  assign shared_state_match =
      u_new.on_base == u_old.on_base &&
      u_new.on_floor == u_old.on_floor &&
      u_new.on_step == u_old.on_step &&
      u_new.off_threshold == u_old.off_threshold &&
      u_new.ratio == u_old.ratio &&
      u_new.window == u_old.window &&
      u_new.cookie_seen == u_old.cookie_seen &&
      u_new.completion_seen == u_old.completion_seen &&
      u_new.cookie_count == u_old.cookie_count &&
      u_new.completion_count == u_old.completion_count &&
      u_new.cookie_total == u_old.cookie_total &&
      u_new.completion_total == u_old.completion_total &&
      u_new.balance == u_old.balance &&
      u_new.window_cookies == u_old.window_cookies &&
      u_new.window_completions == u_old.window_completions &&
      u_new.decide == u_old.decide &&
      u_new.lower == u_old.lower &&
      u_new.on_level == u_old.on_level &&
      u_new.on_threshold == u_old.on_threshold;

  // reset cycle
  // Functional mode only. With scan_en asserted the clock gates open and every scan flop
  // takes its scan input, so the two versions are compared with scan_en low.
  always_comb begin
    assume (!scan_en);
  end

  // A written window starts at once in the present version and clears the totals, while the old
  // one kept counting against the new length. The two agree when the window is written only while
  // it is 0 and nothing has been counted.
  always_comb begin
    assume (!config_write[5] || (u_old.window == 32'd0 && u_old.cookie_total == 32'd0 &&
                                 u_old.completion_total == 32'd0 && u_old.balance == 45'd0 &&
                                 u_old.cookie_count == 4'd0 && u_old.completion_count == 4'd0 &&
                                 u_old.cookie_weight == 13'd0));
  end

  always_comb begin
    if (!reset_done) begin
      assume (!rst_n);
    end
  end

  // ports
  always_comb begin
    if (reset_done) begin
      assert (new_on_base == old_on_base);
      assert (new_on_floor == old_on_floor);
      assert (new_on_step == old_on_step);
      assert (new_off_threshold == old_off_threshold);
      assert (new_ratio == old_ratio);
      assert (new_window == old_window);
      assert (new_on_threshold == old_on_threshold);
      assert (new_window_cookies == old_window_cookies);
      assert (new_window_completions == old_window_completions);
    end
  end

  // invariants for the induction
  always_comb begin
    if (reset_done) begin
      assert (shared_state_match);
      assert (u_new.cookie_weight == u_old.cookie_weight);
      if (u_old.window == 32'd0) begin
        assert (u_new.window_left == 32'd0);
        assert (!u_new.window_end);
      end else begin
        assert (u_old.window_count < u_old.window);
        assert (u_new.window_left == u_old.window - u_old.window_count);
        assert (u_new.window_end == u_old.window_end);
      end
    end
  end

endmodule
