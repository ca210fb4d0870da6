module sfm_request_arbiter_equiv (
  input logic             clk,
  input logic             rst_n,
  input logic             scan_en,
  input logic [8:0]       request_valid,
  input logic [8:0][35:0] request_index,
  input logic [7:0][1:0]  request_delta,
  input logic [7:0][1:0]  request_op,
  input logic [7:0][1:0]  request_tag,
  input logic             bank_sweep
);

  logic             old_valid;
  logic [35:0]      old_index;
  logic [4:0]       old_delta;
  logic             old_mode_set;
  logic             old_mode_clear;
  logic [7:0]       old_credit;
  logic [8:0]       old_mask;
  logic [7:0][1:0]  old_tag;

  logic             new_valid;
  logic [35:0]      new_index;
  logic [4:0]       new_delta;
  logic             new_mode_set;
  logic             new_mode_clear;
  logic [7:0]       new_credit;
  logic [8:0]       new_mask;
  logic [7:0][1:0]  new_tag;

  logic             reset_done = 1'b0;
  logic             shared_state_match;

  sfm_request_arbiter_old u_old (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .request_valid       (request_valid),
    .request_index       (request_index),
    .request_delta       (request_delta),
    .request_op          (request_op),
    .request_tag         (request_tag),
    .bank_sweep          (bank_sweep),
    .bank_req_valid      (old_valid),
    .bank_req_index      (old_index),
    .bank_req_delta      (old_delta),
    .bank_req_mode_set   (old_mode_set),
    .bank_req_mode_clear (old_mode_clear),
    .credit              (old_credit),
    .response_mask       (old_mask),
    .response_tag        (old_tag)
  );

  sfm_request_arbiter u_new (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .request_valid       (request_valid),
    .request_index       (request_index),
    .request_delta       (request_delta),
    .request_op          (request_op),
    .request_tag         (request_tag),
    .bank_sweep          (bank_sweep),
    .bank_req_valid      (new_valid),
    .bank_req_index      (new_index),
    .bank_req_delta      (new_delta),
    .bank_req_mode_set   (new_mode_set),
    .bank_req_mode_clear (new_mode_clear),
    .credit              (new_credit),
    .response_mask       (new_mask),
    .response_tag        (new_tag)
  );

  always_ff @(posedge clk) begin
    reset_done <= 1'b1;
  end

  // flops of both versions
  assign shared_state_match =
      u_new.slot_valid == u_old.slot_valid &&
      u_new.sweep_hold == u_old.sweep_hold &&
      u_new.pick == u_old.pick &&
      u_new.priority_mask == u_old.priority_mask &&
      u_new.slot_index == u_old.slot_index &&
      u_new.slot_lookup == u_old.slot_lookup &&
      u_new.slot_set == u_old.slot_set &&
      u_new.slot_clear == u_old.slot_clear &&
      u_new.slot_up == u_old.slot_up &&
      u_new.slot_down == u_old.slot_down &&
      u_new.slot_tag == u_old.slot_tag &&
      u_new.credit == u_old.credit &&
      u_new.mask_stage == u_old.mask_stage &&
      u_new.tag_stage == u_old.tag_stage;

  // The two versions start with equal contents in the flops they share. The tag pipeline has
  // no reset, and unknown tags would otherwise differ at response_tag for four cycles.
  // Functional mode only. With scan_en asserted the clock gates open and every scan flop
  // takes its scan input, so the two versions are compared with scan_en low.
  always_comb begin
    assume (!scan_en);
  end

  // Requests in the encoding that both versions read alike: a lookup without a mode operation, or
  // a mode request alone with delta 2'b10. A lookup that carries a mode operation is new and left to
  // the benches. The slot flags also load during reset, when the clock gates are open.
  for (genvar i = 0; i < 8; i++) begin : g_encoding
    always_comb begin
      if (request_valid[i] || !rst_n) begin
        assume ((request_op[i] == 2'd0 && request_delta[i] != 2'b10)
                || ((request_op[i] == 2'd1 || request_op[i] == 2'd2) && request_delta[i] == 2'b10));
      end
    end
  end

  always_comb begin
    if (!reset_done) begin
      assume (!rst_n);
      assume (shared_state_match);
    end
  end

  // ports
  always_comb begin
    if (reset_done) begin
      assert (new_valid == old_valid);
      assert (new_index == old_index);
      assert (new_delta == old_delta);
      assert (new_mode_set == old_mode_set);
      assert (new_mode_clear == old_mode_clear);
      assert (new_credit == old_credit);
      assert (new_mask == old_mask);
      assert (new_tag == old_tag);
    end
  end

  // invariants for the induction
  always_comb begin
    if (reset_done) begin
      assert (shared_state_match);
      assert (u_new.picked_index == u_old.picked_index);
      assert ((u_new.slot_up & u_new.slot_down) == 8'd0);
    end
  end

endmodule
