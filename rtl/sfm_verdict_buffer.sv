module sfm_verdict_buffer
  import sfm_lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lane_valid,
  input  logic [VERDICT_BEAT-1:0] lane_data,
  output logic        vrd_credit,
  output logic        vrd_valid,
  output logic [71:0] vrd_data,
  input  logic        vrd_ready
);

  logic        beat_valid;
  logic [VERDICT_BEAT-1:0]   beat_first;
  logic [2*VERDICT_BEAT-1:0] verdict;
  logic        pop;
  logic        head_load;
  logic        head_clock;
  logic        spare_valid;
  logic        spare_load;
  logic        spare_clock;
  logic [71:0] spare_data;

  // A verdict arrives in two beats, the first with its valid. The first-beat register takes the
  // link every cycle, so in the cycle after the valid it holds the first beat while the link
  // carries the second, and the whole verdict enters the buffer then.
  always_ff @(posedge clk) begin
    beat_first <= lane_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= lane_valid;
    end
  end

  assign verdict = {lane_data, beat_first};

  // the lane holds two credits, so a verdict never arrives with both entries full
  assign pop = vrd_valid & vrd_ready;
  assign head_load = (pop | ~vrd_valid) & (spare_valid | beat_valid);
  assign spare_load = beat_valid & vrd_valid & (spare_valid | ~pop);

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
    vrd_data <= spare_valid ? spare_data : verdict;
  end

  always_ff @(posedge spare_clock) begin
    spare_data <= verdict;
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
