module sfm_reset_stage (
  input  logic clk,
  input  logic sync_rst_n,
  input  logic rst_n,
  input  logic test_mode,
  output logic stage_rst_n
);

  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], sync_rst_n};
  end

  // test mode takes the reset straight from the port
  assign stage_rst_n = test_mode ? rst_n : stage[1];

endmodule
