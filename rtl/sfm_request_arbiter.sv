module sfm_request_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [8:0]       request_valid,
  input  logic [8:0][35:0] request_index,
  input  logic [7:0][1:0]  request_delta,
  input  logic [7:0][1:0]  request_op,
  input  logic [7:0][1:0]  request_tag,
  input  logic             bank_sweep,
  output logic             bank_req_valid,
  output logic [35:0]      bank_req_index,
  output logic [4:0]       bank_req_delta,
  output logic             bank_req_mode_set,
  output logic             bank_req_mode_clear,
  output logic [7:0]       credit,
  output logic [8:0]       response_mask,
  output logic [7:0][1:0]  response_tag
);

  localparam int LATENCY = 4;

  logic [8:0]       slot_valid;
  logic [8:0]       slot_clock;
  logic [8:0][35:0] slot_index;
  logic [7:0]       slot_up;
  logic [7:0]       slot_down;
  logic [7:0]       slot_lookup;
  logic [7:0]       slot_set;
  logic [7:0]       slot_clear;
  logic [7:0][1:0]  slot_tag;

  logic             sweep_hold;
  logic [8:0]       eligible;
  logic [8:0]       above;
  logic [8:0]       candidates;
  logic [8:0]       pick;
  logic [8:0]       priority_mask;
  logic [8:0]       priority_after;
  logic [8:0]       priority_now;
  logic [8:0]       valid_next;
  logic [8:0]       eligible_next;
  logic [8:0]       pick_next;
  logic [35:0]      picked_term [9];
  logic [35:0]      picked_index_next;
  logic [35:0]      picked_index;
  logic [8:0]       same_index;
  logic [8:0]       grant;
  logic [8:0]       grant_lookup;
  logic [7:0][1:0]  slot_step;
  logic [3:0][2:0]  count_pair;
  logic [1:0][3:0]  count_quad;
  logic [3:0]       count_low;
  logic [4:0]       step_count;

  logic [LATENCY-1:0][8:0]      mask_stage;
  logic [LATENCY-1:0][7:0][1:0] tag_stage;

  // pending slots
  for (genvar i = 0; i < 9; i++) begin : g_slot_index
    sfm_clock_gate u_gate (
      .clk       (clk),
      .enable    (request_valid[i]),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (slot_clock[i])
    );

    logic [35:0] index;

    always_ff @(posedge slot_clock[i]) begin
      index <= request_index[i];
    end

    assign slot_index[i] = index;
  end

  for (genvar i = 0; i < 8; i++) begin : g_slot_lane
    logic       lookup;
    logic       set;
    logic       clear;
    logic       up;
    logic       down;
    logic [1:0] tag;

    // a lookup can carry a mode operation, and delta 2'b10 marks a mode request without a lookup
    always_ff @(posedge slot_clock[i]) begin
      lookup <= request_delta[i] != 2'b10;
      set <= request_op[i] == 2'd1;
      clear <= request_op[i] == 2'd2;
      up <= request_delta[i] == 2'b01;
      down <= request_delta[i] == 2'b11;
      tag <= request_tag[i];
    end

    assign slot_lookup[i] = lookup;
    assign slot_set[i] = set;
    assign slot_clear[i] = clear;
    assign slot_up[i] = up;
    assign slot_down[i] = down;
    assign slot_tag[i] = tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      sweep_hold <= 1'b0;
    end else begin
      slot_valid <= valid_next;
      sweep_hold <= bank_sweep;
    end
  end

  // round robin pick, one cycle ahead
  // The pick and the picked index are registered, so only the index compare and the delta
  // sum lie between flops and the bank pins in the grant cycle.
  assign eligible = sweep_hold ? 9'd0 : slot_valid;
  assign valid_next = request_valid | (slot_valid & ~grant);
  assign eligible_next = bank_sweep ? 9'd0 : valid_next;
  assign priority_now = pick != 9'd0 ? priority_after : priority_mask;
  assign above = eligible_next & priority_now;
  assign candidates = above != 9'd0 ? above : eligible_next;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < 9; i++) begin
      pick_next[i] = candidates[i] & ~seen;
      seen = seen | candidates[i];
    end
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < 9; i++) begin
      priority_after[i] = seen;
      seen = seen | pick[i];
    end
  end

  // index of the next pick
  // A slot picked in the cycle that it loads gives its new request's index.
  for (genvar i = 0; i < 9; i++) begin : g_next
    logic take_request;
    logic take_slot;

    assign take_request = pick_next[i] & request_valid[i];
    assign take_slot = pick_next[i] & ~request_valid[i];
    assign picked_term[i] = (request_index[i] & {36{take_request}}) | (slot_index[i] & {36{take_slot}});
  end

  always_comb begin
    picked_index_next = '0;
    for (int i = 0; i < 9; i++) begin
      picked_index_next = picked_index_next | picked_term[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
      pick <= '0;
      picked_index <= '0;
      bank_req_valid <= 1'b0;
    end else begin
      priority_mask <= priority_now;
      pick <= pick_next;
      picked_index <= picked_index_next;
      bank_req_valid <= pick_next != 9'd0;
    end
  end

  // merge on equal indices
  for (genvar i = 0; i < 9; i++) begin : g_row
    assign same_index[i] = slot_index[i] == picked_index;
  end

  // The pick holds at most one bit, and it is empty only in a cycle in which no slot is
  // eligible, so every eligible slot equal to the picked index is granted with it.
  assign grant = same_index & eligible;

  assign grant_lookup = grant & {1'b1, slot_lookup};

  // merged delta, offset by 8
  // A granted slot counts 0 for a down step, 1 for none and 2 for an up step, which needs no
  // adder because up and down are never set together. Every count below is at most a power of
  // two and has its low bits clear when it reaches it, so two counts are added in their low bits
  // alone and their top bits only set the top two bits of the sum.
  for (genvar i = 0; i < 8; i++) begin : g_step
    assign slot_step[i] = {grant[i] & slot_up[i], ~(grant[i] & (slot_up[i] | slot_down[i]))};
  end

  for (genvar i = 0; i < 4; i++) begin : g_count_pair
    logic [1:0] first;
    logic [1:0] second;
    logic [1:0] low;

    assign first = slot_step[2*i];
    assign second = slot_step[2*i+1];
    assign low = first[0] + second[0];
    assign count_pair[i] = {first[1] & second[1], (first[1] ^ second[1]) | low[1], low[0]};
  end

  for (genvar i = 0; i < 2; i++) begin : g_count_quad
    logic [2:0] first;
    logic [2:0] second;
    logic [2:0] low;

    assign first = count_pair[2*i];
    assign second = count_pair[2*i+1];
    assign low = first[1:0] + second[1:0];
    assign count_quad[i] = {first[2] & second[2], (first[2] ^ second[2]) | low[2], low[1:0]};
  end

  assign count_low = count_quad[0][2:0] + count_quad[1][2:0];
  assign step_count = {count_quad[0][3] & count_quad[1][3], (count_quad[0][3] ^ count_quad[1][3]) | count_low[3],
                       count_low[2:0]};
  assign bank_req_delta = step_count - 5'd8;

  assign bank_req_index = picked_index;
  assign bank_req_mode_set = (grant[7:0] & slot_set) != 8'd0;
  assign bank_req_mode_clear = (grant[7:0] & slot_clear) != 8'd0 && !bank_req_mode_set;

  // credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
    end else begin
      credit <= grant[7:0];
    end
  end

  // requester mask and tags for the bank latency
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_stage <= '0;
    end else begin
      mask_stage <= {mask_stage[LATENCY-2:0], grant_lookup};
    end
  end

  always_ff @(posedge clk) begin
    tag_stage <= {tag_stage[LATENCY-2:0], slot_tag};
  end

  assign response_mask = mask_stage[LATENCY-1];
  assign response_tag = tag_stage[LATENCY-1];

endmodule
