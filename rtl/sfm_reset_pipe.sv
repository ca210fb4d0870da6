module sfm_reset_pipe (
  input  logic       clk,
  input  logic       reg_clk,
  input  logic       rst_n,
  input  logic       reg_rst_n,
  input  logic       test_mode,
  output logic       core_rst_n,
  output logic [7:0] lane_rst_n,
  output logic       port_rst_n
);

  logic            core_sync;
  logic [1:0]      core_stage;
  logic            port_sync;

  sfm_sync u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_sync)
  );

  // one copy for the west edge and one beside each lane, all of the same depth
  always_ff @(posedge clk) begin
    core_stage <= {core_stage[0], core_sync};
  end

  assign core_rst_n = test_mode ? rst_n : core_stage[1];

  for (genvar i = 0; i < 8; i++) begin : g_lane
    logic [1:0] stage;

    always_ff @(posedge clk) begin
      stage <= {stage[0], core_sync};
    end

    assign lane_rst_n[i] = test_mode ? rst_n : stage[1];
  end

  sfm_sync u_port_sync (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (port_sync)
  );

  assign port_rst_n = test_mode ? reg_rst_n : port_sync;

endmodule
