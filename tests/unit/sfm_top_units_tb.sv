`timescale 1ns/1ps

module sfm_top_units_tb;

  int errors = 0;
  int seed = 1;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n;
  real  reg_phase_ns = 1.3;

  always #0.4715 clk = ~clk;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    reg_phase_ns = 0.5 + real'(seed % 7) * 0.41;
    #(reg_phase_ns);
    forever #2.0 reg_clk = ~reg_clk;
  end

  initial begin
    #1000us;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL at %0t: %s", $time, message);
    end
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // arbiter
  logic             arb_valid_in [9];
  logic [8:0]       request_valid;
  logic [8:0][35:0] request_index;
  logic [7:0][1:0]  request_delta;
  logic [7:0][1:0]  request_op;
  logic [7:0][1:0]  request_tag;
  logic             bank_sweep;
  logic             bank_req_valid;
  logic [35:0]      bank_req_index;
  logic [4:0]       bank_req_delta;
  logic             bank_req_mode_set;
  logic             bank_req_mode_clear;
  logic [7:0]       credit;
  logic [8:0]       response_mask;
  logic [7:0][1:0]  response_tag;

  sfm_request_arbiter u_arbiter (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .request_valid       (request_valid),
    .request_index       (request_index),
    .request_delta       (request_delta),
    .request_op          (request_op),
    .request_tag         (request_tag),
    .bank_sweep          (bank_sweep),
    .bank_req_valid      (bank_req_valid),
    .bank_req_index      (bank_req_index),
    .bank_req_delta      (bank_req_delta),
    .bank_req_mode_set   (bank_req_mode_set),
    .bank_req_mode_clear (bank_req_mode_clear),
    .credit              (credit),
    .response_mask       (response_mask),
    .response_tag        (response_tag)
  );

  task automatic arbiter_idle();
    request_valid = '0;
    request_index = '0;
    request_delta = '0;
    request_op = '0;
    request_tag = '0;
    bank_sweep = 1'b0;
  endtask

  task automatic offer(input int requester, input logic [35:0] index, input int delta, input int op, input int tag);
    request_valid[requester] = 1'b1;
    request_index[requester] = index;
    if (requester < 8) begin
      request_delta[requester] = 2'(delta);
      request_op[requester] = 2'(op);
      request_tag[requester] = 2'(tag);
    end
  endtask

  task automatic expect_grant(input string name, input logic [35:0] index, input int delta, input bit set, input bit clear);
    check(bank_req_valid === 1'b1, $sformatf("%s: no request at the bank pins", name));
    check(bank_req_index === index, $sformatf("%s: index %h, expected %h", name, bank_req_index, index));
    check($signed(bank_req_delta) == delta, $sformatf("%s: delta %0d, expected %0d", name, $signed(bank_req_delta), delta));
    check(bank_req_mode_set === set && bank_req_mode_clear === clear,
          $sformatf("%s: mode set %b clear %b, expected %b %b", name, bank_req_mode_set, bank_req_mode_clear, set, clear));
  endtask

  task automatic test_arbiter();
    logic [35:0] bucket_x;
    logic [35:0] bucket_y;
    logic [35:0] bucket_z;
    int last_pick;
    int grants [9];

    bucket_x = 36'h1_2345_6789;
    bucket_y = 36'h1_2345_6788;
    bucket_z = 36'hA_BCDE_F012;

    // merge: four lanes on one bucket, one elsewhere
    arbiter_idle();
    cycles(2);
    offer(0, bucket_x, 1, 0, 1);
    offer(2, bucket_x, 1, 0, 2);
    offer(5, bucket_x, -1, 0, 3);
    offer(7, bucket_x, 1, 0, 0);
    offer(3, bucket_y, 1, 0, 2);
    cycles(1);
    arbiter_idle();
    expect_grant("merge", bucket_x, 2, 1'b0, 1'b0);
    cycles(1);
    check(credit === 8'b1010_0101, $sformatf("merge: credits %b", credit));
    expect_grant("second bucket", bucket_y, 1, 1'b0, 1'b0);
    cycles(1);
    check(credit === 8'b0000_1000, $sformatf("second bucket: credits %b", credit));
    check(bank_req_valid === 1'b0, "idle after two grants");
    cycles(1);
    check(credit === 8'd0, "credits are single pulses");
    check(response_mask === 9'd0, "delay line early");
    cycles(1);
    check(response_mask === 9'b0_1010_0101, $sformatf("delay line mask %b at grant plus 4", response_mask));
    check(response_tag[0] == 2'd1 && response_tag[2] == 2'd2 && response_tag[5] == 2'd3 && response_tag[7] == 2'd0,
          "delay line tags");
    cycles(1);
    check(response_mask === 9'b0_0000_1000 && response_tag[3] == 2'd2, "delay line of the second grant");
    cycles(1);
    check(response_mask === 9'd0, "delay line empty");

    // mode requests alone merge with a lookup, set wins
    offer(1, bucket_z, sfm_lane_pkg::DELTA_NO_LOOKUP, 1, 0);
    offer(4, bucket_z, sfm_lane_pkg::DELTA_NO_LOOKUP, 2, 0);
    offer(6, bucket_z, -1, 0, 1);
    cycles(1);
    arbiter_idle();
    expect_grant("mode merge", bucket_z, -1, 1'b1, 1'b0);
    cycles(1);
    check(credit === 8'b0101_0010, $sformatf("mode merge: credits %b", credit));
    cycles(3);
    check(response_mask === 9'b0_0100_0000, $sformatf("mode merge: only the lookup is answered, mask %b", response_mask));

    // a lone mode-clear
    offer(2, bucket_z, sfm_lane_pkg::DELTA_NO_LOOKUP, 2, 0);
    cycles(1);
    arbiter_idle();
    expect_grant("mode clear", bucket_z, 0, 1'b0, 1'b1);
    cycles(4);
    check(response_mask === 9'd0, "mode clear alone gets no response");

    // lookups that carry an operation are answered, and a lone set still wins over a carried clear
    offer(3, bucket_z, 1, 2, 1);
    offer(5, bucket_z, 0, 0, 3);
    cycles(1);
    arbiter_idle();
    expect_grant("lookup with clear", bucket_z, 1, 1'b0, 1'b1);
    cycles(4);
    check(response_mask === 9'b0_0010_1000 && response_tag[3] == 2'd1 && response_tag[5] == 2'd3,
          $sformatf("lookup with clear: mask %b", response_mask));
    offer(0, bucket_z, 0, 1, 2);
    cycles(1);
    arbiter_idle();
    expect_grant("lookup with set", bucket_z, 0, 1'b1, 1'b0);
    cycles(4);
    check(response_mask === 9'b0_0000_0001 && response_tag[0] == 2'd2, $sformatf("lookup with set: mask %b", response_mask));
    offer(7, bucket_z, -1, 2, 0);
    offer(2, bucket_z, sfm_lane_pkg::DELTA_NO_LOOKUP, 1, 0);
    cycles(1);
    arbiter_idle();
    expect_grant("carried clear and lone set", bucket_z, -1, 1'b1, 1'b0);
    cycles(4);
    check(response_mask === 9'b0_1000_0000, $sformatf("carried clear and lone set: mask %b", response_mask));

    // a carried set and a carried clear, both answered
    offer(1, bucket_z, 1, 1, 2);
    offer(4, bucket_z, 1, 2, 0);
    cycles(1);
    arbiter_idle();
    expect_grant("carried set and clear", bucket_z, 2, 1'b1, 1'b0);
    cycles(1);
    check(credit === 8'b0001_0010, $sformatf("carried set and clear: credits %b", credit));
    cycles(3);
    check(response_mask === 9'b0_0001_0010 && response_tag[1] == 2'd2 && response_tag[4] == 2'd0,
          $sformatf("carried set and clear: mask %b", response_mask));

    // operation 3 changes no bit, in a lookup or alone, and still returns the credit
    offer(5, bucket_z, -1, 3, 1);
    offer(6, bucket_z, sfm_lane_pkg::DELTA_NO_LOOKUP, 3, 0);
    cycles(1);
    arbiter_idle();
    expect_grant("operation 3", bucket_z, -1, 1'b0, 1'b0);
    cycles(1);
    check(credit === 8'b0110_0000, $sformatf("operation 3: credits %b", credit));
    cycles(3);
    check(response_mask === 9'b0_0010_0000 && response_tag[5] == 2'd1, $sformatf("operation 3: mask %b", response_mask));

    // the debug lookup merged with a lookup that carries a set
    offer(8, bucket_y, 0, 0, 0);
    offer(2, bucket_y, 0, 1, 3);
    cycles(1);
    arbiter_idle();
    expect_grant("debug and carried set", bucket_y, 0, 1'b1, 1'b0);
    cycles(4);
    check(response_mask === 9'b1_0000_0100 && response_tag[2] == 2'd3,
          $sformatf("debug and carried set: mask %b", response_mask));

    // debug lookup merges like a lane with delta 0
    offer(8, bucket_y, 0, 0, 0);
    offer(3, bucket_y, 1, 0, 1);
    offer(6, bucket_y, 1, 0, 2);
    cycles(1);
    arbiter_idle();
    expect_grant("debug merge", bucket_y, 2, 1'b0, 1'b0);
    cycles(4);
    check(response_mask === 9'b1_0100_1000, $sformatf("debug merge mask %b", response_mask));

    // round robin over nine distinct buckets, two rounds
    for (int round = 0; round < 2; round++) begin
      cycles(2);
      for (int i = 0; i < 9; i++) begin
        offer(i, 36'(i * 4099 + 17), 1, 0, 0);
      end
      cycles(1);
      arbiter_idle();
      for (int c = 0; c < 9; c++) begin
        int who;
        who = -1;
        for (int i = 0; i < 9; i++) begin
          if (bank_req_index == 36'(i * 4099 + 17)) begin
            who = i;
          end
        end
        check(bank_req_valid === 1'b1 && who >= 0, $sformatf("round robin cycle %0d: no grant", c));
        if (c > 0) begin
          check(who == (last_pick + 1) % 9, $sformatf("round robin picked %0d after %0d", who, last_pick));
        end else if (round > 0) begin
          check(who == (last_pick + 1) % 9, $sformatf("second round starts at %0d after %0d", who, last_pick));
        end
        last_pick = who;
        cycles(1);
      end
      check(bank_req_valid === 1'b0, "round robin: nine grants only");
    end

    // saturated requesters, each asking again right after its grant, share the bank evenly
    cycles(2);
    for (int i = 0; i < 9; i++) begin
      offer(i, 36'(i * 4099 + 17), 1, 0, 0);
      grants[i] = 0;
    end
    cycles(1);
    arbiter_idle();
    last_pick = -1;
    for (int c = 0; c < 45; c++) begin
      int who;
      who = -1;
      for (int i = 0; i < 9; i++) begin
        if (bank_req_valid === 1'b1 && bank_req_index == 36'(i * 4099 + 17)) begin
          who = i;
        end
      end
      check(who >= 0, $sformatf("saturated cycle %0d: no grant", c));
      if (who >= 0) begin
        grants[who]++;
      end
      request_valid = '0;
      if (last_pick >= 0) begin
        offer(last_pick, 36'(last_pick * 4099 + 17), 1, 0, 0);
      end
      last_pick = who;
      cycles(1);
    end
    arbiter_idle();
    for (int i = 0; i < 9; i++) begin
      check(grants[i] == 5, $sformatf("saturated: requester %0d granted %0d times of 45", i, grants[i]));
    end
    cycles(12);

    // sweep reservations suppress the next cycle
    cycles(3);
    offer(4, bucket_x, 1, 0, 0);
    bank_sweep = 1'b1;
    cycles(1);
    request_valid = '0;
    check(bank_req_valid === 1'b0, "sweep in cycle 0 keeps cycle 1 free");
    cycles(1);
    bank_sweep = 1'b0;
    check(bank_req_valid === 1'b0, "sweep in cycle 1 keeps cycle 2 free");
    check(credit === 8'd0, "no credit during the sweep slot");
    cycles(1);
    expect_grant("after sweep", bucket_x, 1, 1'b0, 1'b0);
    bank_sweep = 1'b1;
    cycles(1);
    bank_sweep = 1'b0;
    check(credit === 8'b0001_0000, "credit after the sweep slot");
    check(bank_req_valid === 1'b0, "sweep slot while idle");
    cycles(5);
  endtask

  // capture buffer
  logic [7:0]       cap_valid;
  logic [7:0]       cap_mask;
  logic [7:0][1:0]  cap_tag;
  logic [7:0][15:0] cap_min;
  logic [7:0]       cap_mode;
  logic             rsp_valid;
  logic [15:0]      rsp_min;
  logic             rsp_mode;
  logic [1:0]       rsp_tag;

  sfm_capture_buffer u_capture (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .bank_valid       (cap_valid),
    .bank_mask        (cap_mask),
    .bank_tag         (cap_tag),
    .bank_min         (cap_min),
    .bank_mode        (cap_mode),
    .lookup_rsp_valid (rsp_valid),
    .lookup_rsp_min   (rsp_min),
    .lookup_rsp_mode  (rsp_mode),
    .lookup_rsp_tag   (rsp_tag)
  );

  task automatic capture_idle();
    cap_valid = '0;
    cap_mask = '0;
    cap_tag = '0;
    cap_min = '0;
    cap_mode = '0;
  endtask

  task automatic answer(input int bank, input bit mine, input int tag, input int minimum, input bit mode);
    cap_valid[bank] = 1'b1;
    cap_mask[bank] = mine;
    cap_tag[bank] = 2'(tag);
    cap_min[bank] = 16'(minimum);
    cap_mode[bank] = mode;
  endtask

  task automatic expect_response(input string name, input int tag, input int minimum, input bit mode);
    check(rsp_valid === 1'b1 && rsp_tag == 2'(tag) && rsp_min == 16'(minimum) && rsp_mode === mode,
          $sformatf("%s: got valid %b tag %0d min %0d mode %b, expected tag %0d min %0d mode %b",
                    name, rsp_valid, rsp_tag, rsp_min, rsp_mode, tag, minimum, mode));
  endtask

  task automatic test_capture();
    capture_idle();
    cycles(2);
    check(rsp_valid === 1'b0, "capture idle after reset");

    // tag 2 first, tag 0 next, tags 3 and 1 together from two banks
    answer(3, 1'b1, 2, 302, 1'b0);
    answer(0, 1'b0, 0, 999, 1'b1);
    cycles(1);
    capture_idle();
    check(rsp_valid === 1'b0, "tag 2 held until tag 0");
    answer(1, 1'b1, 0, 100, 1'b1);
    cycles(1);
    capture_idle();
    expect_response("out of order, tag 0", 0, 100, 1'b1);
    answer(5, 1'b1, 3, 503, 1'b1);
    answer(6, 1'b1, 1, 601, 1'b0);
    cycles(1);
    capture_idle();
    expect_response("out of order, tag 1", 1, 601, 1'b0);
    cycles(1);
    expect_response("out of order, tag 2", 2, 302, 1'b0);
    cycles(1);
    expect_response("out of order, tag 3", 3, 503, 1'b1);
    cycles(1);
    check(rsp_valid === 1'b0, "one response for each answer");

    // one each cycle, in order, wrapping the tags
    for (int k = 0; k < 6; k++) begin
      answer(k % 8, 1'b1, k % 4, 1000 + k, k[0]);
      cycles(1);
      capture_idle();
      expect_response($sformatf("stream %0d", k), k % 4, 1000 + k, k[0]);
    end
    cycles(1);
    check(rsp_valid === 1'b0, "stream ends");
  endtask

  // verdict buffer
  logic        lane_valid;
  logic [35:0] lane_data;
  logic        vrd_credit;
  logic        vrd_valid;
  logic [71:0] vrd_data;
  logic        vrd_ready;

  sfm_verdict_buffer u_verdict (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .lane_valid (lane_valid),
    .lane_data  (lane_data),
    .vrd_credit (vrd_credit),
    .vrd_valid  (vrd_valid),
    .vrd_data   (vrd_data),
    .vrd_ready  (vrd_ready)
  );

  function automatic logic [71:0] random_verdict();
    return {8'($urandom), $urandom, $urandom};
  endfunction

  // A returned credit becomes usable credit_delay cycles after its pulse. A delay of 0 spends it in the
  // cycle of the pulse, sooner than a registered lane could, to press the buffer hardest.
  task automatic test_verdict();
    logic [71:0] outstanding [$];
    int          returning [$];
    int          credits;
    int          credit_delay;
    int          sent;
    int          received;
    int          burst_sent;
    int          latency_checked;
    int          empty_send;
    logic [71:0] empty_verdict;
    logic [71:0] verdict;
    logic [35:0] idle_data;
    bit          second_beat;
    bit          was_valid;
    bit          was_ready;
    bit          was_transfer;
    logic [71:0] was_data;

    outstanding.delete();
    returning.delete();
    credits = 2;
    sent = 0;
    received = 0;
    burst_sent = 0;
    latency_checked = 0;
    empty_send = -10;
    empty_verdict = '0;
    verdict = '0;
    second_beat = 1'b0;
    was_valid = 1'b0;
    was_ready = 1'b0;
    was_transfer = 1'b0;
    was_data = '0;
    lane_valid = 1'b0;
    lane_data = '0;
    vrd_ready = 1'b0;
    cycles(2);
    check(vrd_valid === 1'b0 && vrd_credit === 1'b0, "verdict buffer idle after reset");

    for (int c = 0; c < 3300; c++) begin
      bit ready_now;
      bit want;
      bit paced;
      bit empty;
      bit transfer;
      bit hold_idle;

      // phases
      paced = 1'b0;
      hold_idle = 1'b0;
      if (c < 400) begin
        ready_now = 1'b1;
        want = 1'b1;
        credit_delay = 0;
      end else if (c < 500) begin
        ready_now = 1'b0;
        want = 1'b1;
        credit_delay = 0;
      end else if (c < 1500) begin
        ready_now = ($urandom % 4) != 0;
        want = ($urandom % 2) == 0;
        credit_delay = $urandom % 4;
      end else if (c < 2500) begin
        ready_now = ($urandom % 4) == 0;
        want = ($urandom % 3) == 0;
        credit_delay = $urandom % 7;
        hold_idle = 1'b1;
      end else if (c < 2540 || c >= 3240) begin
        ready_now = 1'b1;
        want = 1'b0;
        credit_delay = 0;
      end else begin
        // a credit delay of 11 makes the round trip 14 cycles, the longest at which two credits carry a
        // verdict every 7 cycles
        ready_now = 1'b1;
        paced = (c - 2540) % 7 == 0;
        want = paced;
        credit_delay = 11;
        hold_idle = 1'b1;
      end

      // port outputs of this cycle
      check(!$isunknown({vrd_valid, vrd_credit}), $sformatf("cycle %0d: unknown vrd_valid or vrd_credit", c));
      check(vrd_credit === was_transfer, $sformatf("cycle %0d: vrd_credit %b after a cycle %s a transfer", c, vrd_credit,
                                                   was_transfer ? "with" : "without"));
      if (was_valid && !was_ready) begin
        check(vrd_valid === 1'b1, $sformatf("cycle %0d: verdict withdrawn while stalled", c));
        check(vrd_data === was_data,
              $sformatf("cycle %0d: vrd_data went from %h to %h while stalled", c, was_data, vrd_data));
      end
      if (vrd_valid === 1'b1 && outstanding.size() == 0) begin
        check(1'b0, $sformatf("cycle %0d: verdict %h at the port with none sent", c, vrd_data));
      end

      // sent to an empty buffer two cycles ago
      if (c == empty_send + 1) begin
        check(vrd_valid === 1'b0, $sformatf("cycle %0d: verdict at the port one cycle after lane_valid", c));
      end
      if (c == empty_send + 2) begin
        check(vrd_valid === 1'b1 && vrd_data === empty_verdict,
              $sformatf("cycle %0d: vrd_valid %b data %h two cycles after lane_valid, expected %h", c, vrd_valid,
                        vrd_data, empty_verdict));
        latency_checked++;
      end

      // credits back to the lane
      if (vrd_credit === 1'b1) begin
        returning.push_back(c + credit_delay);
      end
      for (int i = returning.size() - 1; i >= 0; i--) begin
        if (returning[i] <= c) begin
          credits++;
          returning.delete(i);
        end
      end
      check(credits + returning.size() + outstanding.size() <= 2,
            $sformatf("cycle %0d: %0d credits held, %0d returning, %0d verdicts out", c, credits, returning.size(),
                      outstanding.size()));

      // transfer at the port
      empty = outstanding.size() == 0;
      vrd_ready = ready_now;
      transfer = vrd_valid === 1'b1 && ready_now;
      if (transfer && outstanding.size() > 0) begin
        logic [71:0] expected;
        expected = outstanding.pop_front();
        check(vrd_data === expected,
              $sformatf("cycle %0d: verdict %0d is %h, expected %h", c, received, vrd_data, expected));
        received++;
      end

      // lane side
      if (paced && (second_beat || credits == 0)) begin
        check(1'b0, $sformatf("cycle %0d: no credit for a verdict every 7 cycles with a 14-cycle round trip", c));
      end
      idle_data = hold_idle ? verdict[71:36] : 36'({$urandom, $urandom});
      if (second_beat) begin
        lane_valid = 1'b0;
        lane_data = verdict[71:36];
        second_beat = 1'b0;
      end else if (want && credits > 0) begin
        verdict = random_verdict();
        lane_valid = 1'b1;
        lane_data = verdict[35:0];
        second_beat = 1'b1;
        credits--;
        outstanding.push_back(verdict);
        sent++;
        if (c < 400) begin
          burst_sent++;
        end
        if (empty) begin
          empty_send = c;
          empty_verdict = verdict;
        end
      end else begin
        lane_valid = 1'b0;
        lane_data = idle_data;
      end

      was_valid = vrd_valid === 1'b1;
      was_ready = ready_now;
      was_data = vrd_data;
      was_transfer = transfer;
      cycles(1);
    end

    lane_valid = 1'b0;
    vrd_ready = 1'b1;
    cycles(4);
    check(vrd_valid === 1'b0 && vrd_credit === 1'b0, "verdict buffer idle at the end");
    $display("verdicts sent %0d received %0d, %0d in the first 400 cycles, %0d sent to an empty buffer", sent, received,
             burst_sent, latency_checked);
    check(received == sent && outstanding.size() == 0, $sformatf("verdicts sent %0d received %0d", sent, received));
    check(credits == 2 && returning.size() == 0, $sformatf("lane ends with %0d credits", credits));
    check(burst_sent >= 150, $sformatf("only %0d verdicts in 400 cycles with the port always ready", burst_sent));
    check(latency_checked >= 100, $sformatf("only %0d verdicts sent to an empty buffer", latency_checked));
  endtask

  // register port with its core
  logic        reg_rst_n;
  logic        csr_req;
  logic        csr_write;
  logic [15:0] csr_addr;
  logic [31:0] csr_wdata;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic        csr_irq;
  logic        core_rst_n;
  logic        register_rst_n;
  logic        control_rst_n;
  logic [7:0]  lane_rst_n;
  logic        port_rst_n;
  logic        request;
  logic        write;
  logic [15:2] address;
  logic [31:0] write_data;
  logic        core_ack;
  logic [31:0] core_read_data;
  logic        core_irq;
  logic        write_slot_period;
  logic        write_epoch_period;
  logic        write_commit;
  logic        corrupt_current;
  logic        corrupt_next;
  logic        write_stage;
  logic [1:0]  stage_index;
  logic        write_slot;
  logic [5:0]  write_control;
  logic [31:0] slot_period;
  logic [4:0]  slot;
  logic [31:0] epoch_period;
  logic        halve_start;
  int          slot_period_writes;
  int          executions;

  // wire delays from the port to the core, as placement can leave them, all within one clk period
  logic        core_write;
  logic [15:2] core_address;
  logic [31:0] core_write_data;

  assign #0.8 core_write = write;
  assign #0.1 core_address = address;
  assign #0.8 core_write_data = write_data;

  sfm_reset_pipe u_reset_pipe (
    .clk        (clk),
    .reg_clk    (reg_clk),
    .rst_n      (rst_n),
    .reg_rst_n  (reg_rst_n),
    .test_mode  (1'b0),
    .core_rst_n     (core_rst_n),
    .register_rst_n (register_rst_n),
    .control_rst_n  (control_rst_n),
    .lane_rst_n     (lane_rst_n),
    .port_rst_n (port_rst_n)
  );

  sfm_reg_port u_reg_port (
    .reg_clk        (reg_clk),
    .reg_rst_n      (port_rst_n),
    .scan_en        (1'b0),
    .csr_req        (csr_req),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (csr_ack),
    .csr_rdata      (csr_rdata),
    .csr_irq        (csr_irq),
    .request        (request),
    .write          (write),
    .address        (address),
    .write_data     (write_data),
    .core_ack       (core_ack),
    .core_read_data (core_read_data),
    .core_irq       (core_irq)
  );

  sfm_reg_core u_reg_core (
    .clk                  (clk),
    .rst_n                (register_rst_n),
    .scan_en              (1'b0),
    .request              (request),
    .write                (core_write),
    .address              (core_address),
    .write_data           (core_write_data),
    .acknowledge          (core_ack),
    .read_data            (core_read_data),
    .irq                  (core_irq),
    .corrupt_current      (corrupt_current),
    .corrupt_next         (corrupt_next),
    .write_stage          (write_stage),
    .stage_index          (stage_index),
    .write_commit         (write_commit),
    .write_slot_period    (write_slot_period),
    .write_slot           (write_slot),
    .write_epoch_period   (write_epoch_period),
    .write_on_base        (write_control[0]),
    .write_on_floor       (write_control[1]),
    .write_on_step        (write_control[2]),
    .write_off_threshold  (write_control[3]),
    .write_ratio          (write_control[4]),
    .write_window         (write_control[5]),
    .fault                (1'b0),
    .lane_fault           (8'd0),
    .keys_cleared         (1'b1),
    .current_valid        (1'b0),
    .previous_valid       (1'b0),
    .staged_valid         (1'b0),
    .commit_ignored       (1'b0),
    .commit_ignored_event (write_commit),
    .sketch_ready         (1'b1),
    .slot_period          (slot_period),
    .slot                 (slot),
    .epoch_period         (epoch_period),
    .on_base              (16'd1024),
    .on_floor             (16'd64),
    .on_step              (16'd64),
    .off_threshold        (16'd512),
    .ratio                (9'd128),
    .window               (32'd0),
    .on_threshold         (16'd1024),
    .window_cookies       (32'hC00C1E55),
    .window_completions   (32'h0000_0C0D),
    .stat_lane            (),
    .stat_select          (),
    .stat_value           (32'hDEAD_BEEF),
    .debug_valid          (),
    .debug_bank           (),
    .debug_index          (),
    .bank_valid           (8'd0),
    .bank_mask            (8'd0),
    .bank_min             ('0),
    .bank_mode            (8'd0)
  );

  sfm_slot_timer u_slot (
    .clk          (clk),
    .rst_n        (control_rst_n),
    .scan_en      (1'b0),
    .write_data   (core_write_data),
    .write_period (write_slot_period),
    .write_slot   (1'b0),
    .period       (slot_period),
    .slot         (slot)
  );

  sfm_epoch_timer u_epoch (
    .clk          (clk),
    .rst_n        (control_rst_n),
    .scan_en      (1'b0),
    .write_data   (core_write_data),
    .write_period (write_epoch_period),
    .period       (epoch_period),
    .halve_start  (halve_start)
  );

  always @(posedge clk) begin
    if (u_reg_core.execute === 1'b1) begin
      executions <= executions + 1;
    end
    if (write_slot_period) begin
      slot_period_writes <= slot_period_writes + 1;
    end
  end

  // the core takes write, address and write data as qualified data behind its synchronized request, so
  // they must stand still while that request is high, through a port reset as well
  int port_changes = 0;

  always @(write or address or write_data) begin
    if (u_reg_core.request_sync === 1'b1) begin
      port_changes++;
      if (port_changes <= 10) begin
        check(1'b0, $sformatf("port write %b address %h data %h changed while the core's synchronized request is high",
                              write, {address, 2'b00}, write_data));
      end else begin
        errors++;
      end
    end
  end

  // every transfer that the core runs during a held-transfer trial must be the held one
  localparam logic [15:0] HELD_ADDRESS = 16'h001C;
  localparam logic [31:0] HELD_DATA = 32'h9E37_79B9;

  bit held_trial = 1'b0;
  int held_runs;
  int held_wrong;

  always @(posedge clk) begin
    if (held_trial && u_reg_core.execute === 1'b1) begin
      held_runs++;
      if (core_write !== 1'b1 || core_address !== HELD_ADDRESS[15:2] || core_write_data !== HELD_DATA ||
          write_stage !== 1'b1 || stage_index !== 2'd3 || corrupt_current !== 1'b0 || corrupt_next !== 1'b0 ||
          write_commit !== 1'b0 || write_slot_period !== 1'b0 || write_slot !== 1'b0 || write_epoch_period !== 1'b0 ||
          write_control !== '0) begin
        held_wrong++;
        if (held_wrong <= 10) begin
          $display("FAIL at %0t: the core ran a %s of %h with data %h (CONTROL bits %b) in place of the held write of %h",
                   $time, core_write ? "write" : "read", {core_address, 2'b00}, core_write_data,
                   {corrupt_next, corrupt_current}, HELD_ADDRESS);
        end
      end
    end
  end

  // the acknowledgment may only follow the request. rst_n alone leaves the port running, so only
  // reg_rst_n excuses the handshake for a while.
  logic last_req;
  logic last_ack;
  int   reset_recent;

  always @(posedge reg_clk) begin
    if (reg_rst_n !== 1'b1) begin
      reset_recent <= 12;
    end else if (reset_recent > 0) begin
      reset_recent <= reset_recent - 1;
    end else begin
      if (csr_ack && !last_ack) begin
        check(last_req === 1'b1, "csr_ack rose without a request");
      end
      if (!csr_ack && last_ack) begin
        check(last_req === 1'b0, "csr_ack fell while the request was held");
      end
    end
    last_req <= csr_req;
    last_ack <= csr_ack;
  end

  // host side of the four-phase handshake, driven just after reg_clk rises
  task automatic host_transfer(input bit is_write, input logic [15:0] addr, input logic [31:0] data,
                               output logic [31:0] read_value, output int waited);
    @(posedge reg_clk);
    #0.2;
    csr_write = is_write;
    csr_addr = addr;
    csr_wdata = data;
    @(posedge reg_clk);
    #0.2;
    csr_req = 1'b1;
    waited = 0;
    while (csr_ack !== 1'b1 && waited < 100) begin
      @(posedge reg_clk);
      #0.2;
      waited++;
    end
    check(csr_ack === 1'b1, $sformatf("no csr_ack for the transfer of %h", addr));
    read_value = csr_rdata;
    csr_req = 1'b0;
    while (csr_ack !== 1'b0 && waited < 200) begin
      @(posedge reg_clk);
      #0.2;
      waited++;
    end
    check(csr_ack === 1'b0, $sformatf("csr_ack stays high after the transfer of %h", addr));
  endtask

  // a transfer with rst_n, reg_rst_n or both asserted delay ns after the call. csr_req rises 8 ns after the
  // call, so delays below 8 ns put the request in reset.
  task automatic transfer_across_reset(input int mode, input real delay, input int kind);
    logic [15:0] addr;
    logic [31:0] wanted;
    logic [31:0] value;
    int waited;
    string what;

    case (kind)
      0: addr = 16'h0024;
      1: addr = 16'h0068;
      default: addr = 16'h0020;
    endcase
    wanted = kind == 1 ? 32'hC00C1E55 : 32'd0;
    what = $sformatf("%s at %.2f ns, %s of %h", mode == 0 ? "rst_n" : mode == 1 ? "reg_rst_n" : "both resets",
                     delay - 8.0, kind == 1 ? "read" : "write", addr);

    @(posedge reg_clk);
    #0.2;
    executions = 0;
    fork
      host_transfer(kind != 1, addr, 32'h0000_0100, value, waited);
      begin
        #(delay);
        if (mode != 1) begin
          rst_n = 1'b0;
        end
        if (mode != 0) begin
          reg_rst_n = 1'b0;
        end
        fork
          if (mode != 1) begin
            repeat (16) @(negedge clk);
            rst_n = 1'b1;
          end
          if (mode != 0) begin
            repeat (8) @(posedge reg_clk);
            #0.3;
            reg_rst_n = 1'b1;
          end
        join
      end
    join
    check(value === wanted, $sformatf("%s: csr_rdata %h, expected %h", what, value, wanted));
    if (mode == 0) begin
      check(executions == 1, $sformatf("%s: executed %0d times", what, executions));
    end else begin
      check(executions >= 1 && executions <= 2, $sformatf("%s: executed %0d times", what, executions));
    end

    // the next transfer must be answered by its own acknowledgment
    host_transfer(1'b0, 16'h006C, 32'd0, value, waited);
    check(value === 32'h0000_0C0D, $sformatf("%s: next read gives %h", what, value));
  endtask

  // a write of KEY_STAGE3 held across a reset of reg_rst_n, alone or with rst_n. With both, rst_n falls
  // first and the request reaches the core in reset, then reg_rst_n falls and rst_n is released delay ns
  // later. With reg_rst_n alone, it falls delay ns after the request rises.
  task automatic held_write_across_reset(input bit both, input real delay, output int runs, output bit wrong);
    int wrong_before;
    int waited;

    @(posedge reg_clk);
    #0.2;
    csr_write = 1'b1;
    csr_addr = HELD_ADDRESS;
    csr_wdata = HELD_DATA;
    wrong_before = held_wrong;
    held_runs = 0;
    held_trial = 1'b1;
    if (both) begin
      rst_n = 1'b0;
    end
    @(posedge reg_clk);
    #0.2;
    csr_req = 1'b1;
    if (both) begin
      repeat (4) @(posedge reg_clk);
      #1.0;
    end
    fork
      begin
        #(delay);
        if (both) begin
          rst_n = 1'b1;
        end else begin
          reg_rst_n = 1'b0;
        end
      end
      begin
        if (both) begin
          reg_rst_n = 1'b0;
        end else begin
          #(delay);
        end
        #0.01;
        repeat (8) @(posedge reg_clk);
        #0.3;
        reg_rst_n = 1'b1;
      end
    join

    // the host holds the transfer until its acknowledgment
    waited = 0;
    while (csr_ack !== 1'b1 && waited < 100) begin
      @(posedge reg_clk);
      #0.2;
      waited++;
    end
    check(csr_ack === 1'b1, $sformatf("held write, %s at %.3f ns: no csr_ack", both ? "both resets" : "reg_rst_n", delay));
    csr_req = 1'b0;
    while (csr_ack !== 1'b0 && waited < 200) begin
      @(posedge reg_clk);
      #0.2;
      waited++;
    end
    repeat (2) @(posedge reg_clk);
    held_trial = 1'b0;
    runs = held_runs;
    wrong = held_wrong != wrong_before;
  endtask

  task automatic held_write_sweep(input bit both);
    int runs;
    bit wrong;
    int twice;
    int failed;

    twice = 0;
    failed = 0;
    for (int step = 0; step < 900; step++) begin
      held_write_across_reset(both, real'(step) * 0.013, runs, wrong);
      if (runs == 2) begin
        twice++;
      end
      if (wrong || runs < 1 || runs > 2) begin
        failed++;
      end
      check(runs >= 1 && runs <= 2, $sformatf("held write, %s at %.3f ns: ran %0d times", both ? "both resets" : "reg_rst_n",
                                              real'(step) * 0.013, runs));
    end
    check(held_wrong == 0, $sformatf("held write: %0d runs of another transfer", held_wrong));
    $display("held write of KEY_STAGE3 across %s: 900 trials, %0d ran twice, %0d ran another transfer or ran a wrong number of times",
             both ? "both resets" : "reg_rst_n", twice, failed);
  endtask

  task automatic test_register_port();
    logic [31:0] value;
    int waited;

    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    reg_rst_n = 1'b0;
    repeat (10) @(posedge reg_clk);
    #0.3;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);

    slot_period_writes = 0;
    host_transfer(1'b1, 16'h0024, 32'h1234_5678, value, waited);
    $display("register transfer took %0d reg_clk cycles from csr_req to csr_ack low", waited + 1);
    check(value === 32'd0, "read data after a write is 0");
    host_transfer(1'b0, 16'h0024, 32'd0, value, waited);
    check(value === 32'h1234_5678, $sformatf("SLOT_PERIOD read back %h", value));
    check(slot_period_writes == 1, $sformatf("write executed %0d times", slot_period_writes));
    host_transfer(1'b0, 16'h0068, 32'd0, value, waited);
    check(value === 32'hC00C1E55, $sformatf("WINDOW_COOKIES read %h", value));
    host_transfer(1'b0, 16'h0027, 32'd0, value, waited);
    check(value === 32'h1234_5678, "address bits 1:0 ignored");
    host_transfer(1'b0, 16'h0070, 32'd0, value, waited);
    check(value === 32'd0, "unmapped address reads 0");
    host_transfer(1'b0, 16'h1024, 32'd0, value, waited);
    check(value === 32'd0, "alias of SLOT_PERIOD reads 0");
    host_transfer(1'b0, 16'h0008, 32'd0, value, waited);
    check(value === 32'h2, $sformatf("IRQ_STATUS after reset %h", value));
    check(csr_irq === 1'b1, "keys cleared by reset raises csr_irq");
    host_transfer(1'b1, 16'h0008, 32'h2, value, waited);
    repeat (4) @(posedge reg_clk);
    check(csr_irq === 1'b0, "csr_irq falls after the write to clear");

    // reg_rst_n in each cycle of a transfer, held by the host across the reset; a negative
    // offset raises the request while the reset is already asserted, and the port reset
    // takes hold two reg_clk edges after the pin falls
    for (int offset = -6; offset < 14; offset++) begin
      int executed;
      bit saw_ack;
      bit acked_early;
      logic [31:0] wanted;

      wanted = 32'hA000_0000 + 32'(offset + 6);
      slot_period_writes = 0;
      saw_ack = 1'b0;
      @(posedge reg_clk);
      #0.2;
      csr_write = 1'b1;
      csr_addr = 16'h0024;
      csr_wdata = wanted;
      for (int c = -14; c < 8; c++) begin
        @(posedge reg_clk);
        #0.2;
        if (c == -offset) begin
          csr_req = 1'b1;
        end
        if (c >= -offset && csr_ack === 1'b1 && !saw_ack) begin
          saw_ack = 1'b1;
          csr_req = 1'b0;
        end
        if (c == 0) begin
          acked_early = saw_ack;
          reg_rst_n = 1'b0;
        end
      end
      check(csr_ack === 1'b0, $sformatf("offset %0d: csr_ack low in reset", offset));
      reg_rst_n = 1'b1;
      while (!saw_ack) begin
        @(posedge reg_clk);
        #0.2;
        if (csr_ack === 1'b1) begin
          saw_ack = 1'b1;
          csr_req = 1'b0;
        end
      end
      while (csr_ack !== 1'b0) begin
        @(posedge reg_clk);
        #0.2;
      end
      executed = slot_period_writes;
      $display("reg_rst_n at offset %0d: acknowledged before reset %b, executed %0d", offset, acked_early, executed);
      check(executed >= 1 && executed <= 2, $sformatf("offset %0d: write executed %0d times", offset, executed));
      check(offset > -3 || executed == 1, $sformatf("offset %0d: request raised in reset executed %0d times", offset, executed));
      host_transfer(1'b0, 16'h0024, 32'd0, value, waited);
      check(value === wanted, $sformatf("offset %0d: SLOT_PERIOD %h, expected %h", offset, value, wanted));
    end

    // an access right after reg_rst_n ends
    reg_rst_n = 1'b0;
    repeat (8) @(posedge reg_clk);
    #0.3;
    reg_rst_n = 1'b1;
    slot_period_writes = 0;
    host_transfer(1'b1, 16'h002C, 32'h0000_0777, value, waited);
    host_transfer(1'b0, 16'h002C, 32'd0, value, waited);
    check(value === 32'h777, "access in the first cycle after reg_rst_n");

    // each reset in every clk cycle of a transfer, from before csr_req rises to after csr_ack falls
    for (int mode = 0; mode < 3; mode++) begin
      for (real delay = 0.0; delay < 56.0; delay += 0.6) begin
        for (int kind = 0; kind < 3; kind++) begin
          transfer_across_reset(mode, delay, kind);
        end
      end
      $display("register transfers across %s done, %0d errors", mode == 0 ? "rst_n" : mode == 1 ? "reg_rst_n" : "both resets",
               errors);
    end

    held_write_sweep(1'b0);
    held_write_sweep(1'b1);
    check(port_changes == 0, $sformatf("port outputs changed %0d times under a high synchronized request", port_changes));
  endtask

  // key store
  logic [31:0] ks_data;
  logic        ks_stage;
  logic [1:0]  ks_index;
  logic        ks_commit;
  logic        ks_corrupt_current;
  logic        ks_corrupt_next;
  logic [7:0]  ks_lane_fault;
  logic [31:0] key_word;
  logic [1:0]  key_index;
  logic [3:0]  key_parity;
  logic        key_write;
  logic        key_commit;
  logic        key_fault;
  logic [7:0]  lane_fault_seen;
  logic        keys_cleared;
  logic        current_valid;
  logic        previous_valid;
  logic        staged_valid;
  logic        commit_ignored;
  logic        commit_ignored_event;

  sfm_key_store u_key_store (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .write_data           (ks_data),
    .write_stage          (ks_stage),
    .stage_index          (ks_index),
    .write_commit         (ks_commit),
    .corrupt_current      (ks_corrupt_current),
    .corrupt_next         (ks_corrupt_next),
    .lane_fault           (ks_lane_fault),
    .key_word             (key_word),
    .key_index            (key_index),
    .key_parity           (key_parity),
    .key_write            (key_write),
    .key_commit           (key_commit),
    .fault                (key_fault),
    .lane_fault_seen      (lane_fault_seen),
    .keys_cleared         (keys_cleared),
    .current_valid        (current_valid),
    .previous_valid       (previous_valid),
    .staged_valid         (staged_valid),
    .commit_ignored       (commit_ignored),
    .commit_ignored_event (commit_ignored_event)
  );

  task automatic key_idle();
    ks_data = '0;
    ks_stage = 1'b0;
    ks_index = '0;
    ks_commit = 1'b0;
    ks_corrupt_current = 1'b0;
    ks_corrupt_next = 1'b0;
    ks_lane_fault = '0;
  endtask

  task automatic stage_word(input int index, input logic [31:0] data, input bit corrupted);
    logic [3:0] parity;
    ks_stage = 1'b1;
    ks_index = 2'(index);
    ks_data = data;
    cycles(1);
    key_idle();
    for (int b = 0; b < 4; b++) begin
      parity[b] = ^data[8*b +: 8];
    end
    parity[0] = parity[0] ^ corrupted;
    check(key_write === 1'b1 && key_index == 2'(index) && key_word === data && key_parity === parity,
          $sformatf("key bus word %0d: write %b index %0d word %h parity %b", index, key_write, key_index, key_word, key_parity));
  endtask

  task automatic commit_key(input bit accepted);
    ks_commit = 1'b1;
    cycles(1);
    key_idle();
    check(key_commit === accepted, $sformatf("commit sent %b, expected %b", key_commit, accepted));
    check(commit_ignored_event === !accepted, "commit ignored event");
  endtask

  task automatic test_key_store();
    key_idle();
    rst_n = 1'b0;
    cycles(4);
    rst_n = 1'b1;
    cycles(4);
    check(keys_cleared === 1'b1 && current_valid === 1'b0 && previous_valid === 1'b0 && staged_valid === 1'b0,
          "key store reset state");
    check(key_fault === 1'b0, "reset keys carry matching parity");

    for (int w = 0; w < 3; w++) begin
      stage_word(w, 32'h0101_0000 * 32'(w + 1) + 32'h0000_7F3C, 1'b0);
    end
    commit_key(1'b0);
    check(commit_ignored === 1'b1 && current_valid === 1'b0, "commit of a partly written key is ignored");
    stage_word(3, 32'hFFFF_0001, 1'b0);
    cycles(1);
    check(staged_valid === 1'b1, "staged-valid after four words");
    commit_key(1'b1);
    cycles(1);
    check(current_valid === 1'b1 && previous_valid === 1'b0 && staged_valid === 1'b0 && keys_cleared === 1'b0 &&
          commit_ignored === 1'b0, "first commit");
    commit_key(1'b0);

    // word 0 written last, so staged-valid and the data byte change parity in one write
    stage_word(3, 32'h1357_9BDF, 1'b0);
    stage_word(2, 32'h2468_ACE0, 1'b0);
    stage_word(1, 32'h0F0F_0F0F, 1'b0);
    ks_corrupt_next = 1'b1;
    cycles(1);
    key_idle();
    stage_word(0, 32'h8000_0001, 1'b1);
    commit_key(1'b1);
    cycles(3);
    check(current_valid === 1'b1 && previous_valid === 1'b1, "second commit keeps the first key as previous");
    check(key_fault === 1'b0, "no parity error after two commits");
    stage_word(2, 32'h0000_0003, 1'b0);

    ks_corrupt_current = 1'b1;
    cycles(1);
    key_idle();
    cycles(2);
    check(key_fault === 1'b1, "inverted parity bit sets the key fault");

    // a repeated CONTROL write stores the same inverted bit
    ks_corrupt_current = 1'b1;
    cycles(1);
    key_idle();
    cycles(2);
    check(u_key_store.store_error === 1'b1, "second parity inversion of a valid key restores the parity");
    stage_word(0, 32'h0, 1'b0);
    cycles(5);
    check(key_fault === 1'b1, "key fault is sticky");

    rst_n = 1'b0;
    cycles(4);
    rst_n = 1'b1;
    cycles(4);
    check(key_fault === 1'b0, "rst_n clears the key fault");
    ks_corrupt_current = 1'b1;
    cycles(2);
    key_idle();
    cycles(2);
    check(u_key_store.store_error === 1'b1, "parity inversion in two consecutive cycles restores the reset key");
    rst_n = 1'b0;
    cycles(4);
    rst_n = 1'b1;
    cycles(4);
    check(key_fault === 1'b0 && u_key_store.store_error === 1'b0, "rst_n restores the parity of the reset key");
    ks_lane_fault = 8'h08;
    cycles(1);
    key_idle();
    cycles(2);
    check(key_fault === 1'b1, "a lane parity error sets the key fault");
    check(lane_fault_seen === 8'd0, "lane fault bits follow the lanes");
  endtask

  // threshold controller
  logic [7:0]  tc_cookie;
  logic [7:0]  tc_completion;
  logic [31:0] tc_data;
  logic [5:0]  tc_write;
  logic [15:0] tc_on_threshold;
  logic [31:0] tc_window_cookies;
  logic [31:0] tc_window_completions;

  sfm_threshold_ctrl u_threshold (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .event_cookie        (tc_cookie),
    .event_completion    (tc_completion),
    .write_data          (tc_data),
    .write_on_base       (tc_write[0]),
    .write_on_floor      (tc_write[1]),
    .write_on_step       (tc_write[2]),
    .write_off_threshold (tc_write[3]),
    .write_ratio         (tc_write[4]),
    .write_window        (tc_write[5]),
    .on_base             (),
    .on_floor            (),
    .on_step             (),
    .off_threshold       (),
    .ratio               (),
    .window              (),
    .on_threshold        (tc_on_threshold),
    .window_cookies      (tc_window_cookies),
    .window_completions  (tc_window_completions)
  );

  task automatic set_register(input int register, input int value);
    tc_write = 6'(1 << register);
    tc_data = 32'(value);
    cycles(1);
    tc_write = '0;
  endtask

  // events for one 40-cycle window: cookies and completions spread over its cycles
  task automatic window_of(input int cookies, input int completions, output int lowest);
    lowest = 65535;
    for (int c = 0; c < 40; c++) begin
      tc_cookie = c < cookies ? 8'h01 : 8'h00;
      tc_completion = c < completions ? 8'h80 : 8'h00;
      if (int'(tc_on_threshold) < lowest) begin
        lowest = int'(tc_on_threshold);
      end
      cycles(1);
    end
    tc_cookie = '0;
    tc_completion = '0;
  endtask

  task automatic test_threshold();
    int lowest;

    tc_cookie = '0;
    tc_completion = '0;
    tc_write = '0;
    tc_data = '0;
    cycles(2);
    check(tc_on_threshold == 16'd1024, "on-threshold after reset");

    // floor below the off-threshold
    set_register(0, 64);
    set_register(1, 16);
    set_register(2, 16);
    set_register(3, 48);
    set_register(4, 128);
    cycles(3);
    check(tc_on_threshold == 16'd64, $sformatf("window 0 holds the base, %0d", tc_on_threshold));
    set_register(5, 40);
    for (int k = 0; k < 5; k++) begin
      window_of(10, 0, lowest);
      check(lowest >= 49, $sformatf("on-threshold %0d below off + 1", lowest));
    end
    check(tc_on_threshold == 16'd49, $sformatf("lowered to off + 1, at %0d", tc_on_threshold));
    check(tc_window_cookies == 32'd10 && tc_window_completions == 32'd0,
          $sformatf("window counts %0d %0d", tc_window_cookies, tc_window_completions));

    // ratio exactly met raises, one completion short lowers
    set_register(3, 8);
    cycles(3);
    window_of(4, 2, lowest);
    cycles(3);
    check(tc_on_threshold == 16'd32, $sformatf("ratio met raises one step from the floor, %0d", tc_on_threshold));
    window_of(4, 2, lowest);
    window_of(4, 1, lowest);
    cycles(3);
    check(tc_on_threshold == 16'd32, $sformatf("raise then lower, %0d", tc_on_threshold));
    window_of(0, 0, lowest);
    window_of(0, 0, lowest);
    window_of(0, 0, lowest);
    cycles(3);
    check(tc_on_threshold == 16'd64, $sformatf("no cookies raises to the base, %0d", tc_on_threshold));
  endtask

  // a transfer is never executed while the core is in reset
  always @(posedge clk) begin
    if (register_rst_n !== 1'b1 || control_rst_n !== 1'b1 || core_rst_n !== 1'b1) begin
      check(write_slot_period !== 1'b1 && write_commit !== 1'b1, "strobe while the core is in reset");
    end
  end

  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    arbiter_idle();
    capture_idle();
    lane_valid = 1'b0;
    lane_data = '0;
    vrd_ready = 1'b0;
    csr_req = 1'b0;
    slot_period_writes = 0;
    executions = 0;
    cycles(20);
    rst_n = 1'b1;
    cycles(6);

    test_arbiter();
    $display("arbiter checks done, %0d errors", errors);
    test_capture();
    $display("capture buffer checks done, %0d errors", errors);
    test_verdict();
    $display("verdict buffer checks done, %0d errors", errors);
    test_key_store();
    $display("key store checks done, %0d errors", errors);
    test_threshold();
    $display("threshold controller checks done, %0d errors", errors);
    test_register_port();
    $display("register port checks done, %0d errors", errors);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
