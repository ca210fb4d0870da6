module sfm_verdict_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lane_valid,
  input  logic [71:0] lane_data,
  output logic        vrd_credit,
  output logic        vrd_valid,
  output logic [71:0] vrd_data,
  input  logic        vrd_ready
);

  logic        pop;
  logic        head_load;
  logic        head_clock;
  logic        spare_valid;
  logic        spare_load;
  logic        spare_clock;
  logic [71:0] spare_data;

  // the lane holds two credits, so a verdict never arrives with both entries full
  assign pop = vrd_valid & vrd_ready;
  assign head_load = (pop | ~vrd_valid) & (spare_valid | lane_valid);
  assign spare_load = lane_valid & vrd_valid & (spare_valid | ~pop);

  sfm_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (head_clock)
  );

  sfm_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_load),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (spare_clock)
  );

  always_ff @(posedge head_clock) begin
    vrd_data <= spare_valid ? spare_data : lane_data;
  end

  always_ff @(posedge spare_clock) begin
    spare_data <= lane_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vrd_valid <= 1'b0;
      spare_valid <= 1'b0;
      vrd_credit <= 1'b0;
    end else begin
      vrd_valid <= head_load | (vrd_valid & ~pop);
      spare_valid <= spare_load | (spare_valid & ~pop);
      vrd_credit <= pop;
    end
  end

endmodule
