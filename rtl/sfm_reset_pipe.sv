module sfm_reset_pipe (
  input  logic       clk,
  input  logic       reg_clk,
  input  logic       rst_n,
  input  logic       reg_rst_n,
  input  logic       test_mode,
  output logic       core_rst_n,
  output logic       register_rst_n,
  output logic       control_rst_n,
  output logic [7:0] lane_rst_n,
  output logic       port_rst_n
);

  logic            core_sync;
  logic            port_sync;

  sfm_sync u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_sync)
  );

  // One copy for the verdict buffers at the west edge, one for the register block, one for the
  // key store, the threshold controller and the timers, and one beside each lane, all of the
  // same depth, so that each stands beside the flops that it resets. Each copy is a module of
  // its own, because synthesis merges equal registers within a module into one.
  sfm_reset_stage u_core_stage (
    .clk         (clk),
    .sync_rst_n  (core_sync),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .stage_rst_n (core_rst_n)
  );

  sfm_reset_stage u_register_stage (
    .clk         (clk),
    .sync_rst_n  (core_sync),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .stage_rst_n (register_rst_n)
  );

  sfm_reset_stage u_control_stage (
    .clk         (clk),
    .sync_rst_n  (core_sync),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .stage_rst_n (control_rst_n)
  );

  for (genvar i = 0; i < 8; i++) begin : g_lane
    sfm_reset_stage u_stage (
      .clk         (clk),
      .sync_rst_n  (core_sync),
      .rst_n       (rst_n),
      .test_mode   (test_mode),
      .stage_rst_n (lane_rst_n[i])
    );
  end

  sfm_sync u_port_sync (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (port_sync)
  );

  assign port_rst_n = test_mode ? reg_rst_n : port_sync;

endmodule
