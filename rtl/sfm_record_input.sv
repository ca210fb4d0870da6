module sfm_record_input
  import sfm_lane_pkg::*;
#(
  parameter int INTERVAL = 7
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          port_rst_n,
  input  logic          scan_en,
  input  logic          rec_valid,
  input  logic [207:0]  rec_data,
  output logic          rec_ready,
  input  logic          sketch_ready,
  input  logic          queue_space,
  input  logic [4:0]    slot,
  output logic          accept,
  output logic [135:0]  message,
  output logic [21:0]   handle,
  output record_class_t record_class,
  output logic          ipv6_handshake,
  output logic [2:0]    bank,
  output logic [35:0]   index,
  output logic [7:0]    slot_index,
  output logic [23:0]   cookie_hash
);

  function automatic logic [31:0] swap32(input logic [31:0] value);
    return {value[7:0], value[15:8], value[23:16], value[31:24]};
  endfunction

  function automatic logic [15:0] swap16(input logic [15:0] value);
    return {value[7:0], value[15:8]};
  endfunction

  logic         valid_q;
  logic [207:0] data_q;
  logic         offered;
  logic         transfer;
  logic [3:0]   wait_count;
  logic         open;
  logic         decode_clk;

  record_class_t next_class;
  logic [135:0]  next_message;
  logic [2:0]    next_bank;

  logic [31:0] source_address;
  logic [31:0] destination_address;
  logic [15:0] source_port;
  logic [15:0] destination_port;
  logic [31:0] sequence_number;
  logic [31:0] acknowledgment_number;
  logic        flag_ack;
  logic        flag_rst;
  logic        flag_syn;
  logic        flag_fin;
  logic [15:0] parsed_mss;
  logic        ipv6;
  logic        host_completion;

  logic [31:0] cookie;
  logic [31:0] client_sequence;
  logic [7:0]  last_byte;
  logic [47:0] hash_input;
  logic [38:0] hash;

  // input registers
  always_ff @(posedge clk) begin
    data_q <= rec_data;
  end

  // the ready register clears on the reset pin itself, a cycle ahead of the lane's reset register, so that
  // ready is never high while the rest of the lane is in reset.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      rec_ready <= 1'b0;
    end else begin
      rec_ready <= open;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      offered <= 1'b0;
      wait_count <= '0;
    end else begin
      valid_q <= rec_valid;
      offered <= rec_ready;
      if (transfer) begin
        wait_count <= 4'(INTERVAL - 3);
      end else if (wait_count != 0) begin
        wait_count <= wait_count - 4'd1;
      end
    end
  end

  // ready pacing
  // rec_ready is a register and the lane learns of a transfer one cycle late, so ready is never high in
  // two cycles in a row. every transfer then reaches an engine without waiting.
  assign transfer = valid_q & offered;
  assign open = sketch_ready & queue_space & ~rec_ready & ~transfer & (wait_count == 0);

  // fields
  assign source_address = data_q[207:176];
  assign destination_address = data_q[175:144];
  assign source_port = data_q[143:128];
  assign destination_port = data_q[127:112];
  assign sequence_number = data_q[111:80];
  assign acknowledgment_number = data_q[79:48];
  assign flag_ack = data_q[44];
  assign flag_rst = data_q[42];
  assign flag_syn = data_q[41];
  assign flag_fin = data_q[40];
  assign parsed_mss = data_q[39:24];
  assign ipv6 = data_q[23];
  assign host_completion = data_q[22];

  // classification
  always_comb begin
    if (ipv6) begin
      next_class = CLASS_IPV6;
    end else if (flag_rst) begin
      next_class = CLASS_RST;
    end else if (flag_syn && !flag_ack) begin
      next_class = CLASS_SYN;
    end else if (flag_ack && !flag_syn && !flag_fin) begin
      next_class = host_completion ? CLASS_HOST_COMPLETION : CLASS_PURE_ACK;
    end else begin
      next_class = CLASS_OTHER;
    end
  end

  // cookie message
  assign cookie = acknowledgment_number - 32'd1;
  assign client_sequence = (next_class == CLASS_SYN) ? sequence_number : sequence_number - 32'd1;
  assign last_byte = (next_class == CLASS_SYN) ? {slot, mss_index(parsed_mss)} : cookie[31:24];

  assign next_message[63:0] = {swap32(destination_address), swap32(source_address)};
  assign next_message[127:64] = {swap32(client_sequence), swap16(destination_port), swap16(source_port)};
  assign next_message[135:128] = last_byte;

  // destination hash
  assign hash_input = {destination_address, destination_port};

  for (genvar j = 0; j < sfm_h3_pkg::H3_BITS; j++) begin : g_hash
    assign hash[j] = ^(hash_input & sfm_h3_pkg::H3_MATRIX[j]);
  end

  assign next_bank = hash[2:0];

  // decode register
  // the decoded record waits here for a cycle, so the engines and the context queue load it without
  // logic in front of their wide fanout.
  sfm_clock_gate u_decode_gate (
    .clk       (clk),
    .enable    (transfer),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    message <= next_message;
    handle <= data_q[21:0];
    record_class <= next_class;
    ipv6_handshake <= ipv6 & flag_syn & ~flag_ack;
    bank <= next_bank;
    index <= hash[38:3];
    slot_index <= last_byte;
    cookie_hash <= cookie[23:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept <= 1'b0;
    end else begin
      accept <= transfer;
    end
  end

endmodule
