module sfm_verdict_pack (
  input  logic [71:0] lane_data,
  output logic [55:0] packed_data
);

  // A verdict carries a cookie only with action 1 and an MSS only with action 2, and both fields
  // are zero otherwise, so they share one 32-bit field across the die.
  assign packed_data = {lane_data[71:48], lane_data[47:16] | {16'd0, lane_data[15:0]}};

endmodule
