module sfm_bank_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic        halve_start;
  logic        bank_req_valid;
  logic [35:0] bank_req_index;
  logic [4:0]  bank_req_delta;
  logic        bank_req_mode_set;
  logic        bank_req_mode_clear;
  logic        bank_rsp_valid;
  logic [15:0] bank_rsp_min;
  logic        bank_rsp_mode;
  logic        bank_sweep;
  logic        bank_ready;

  sfm_bank dut (.*);

  real half_period_ns = 0.4715;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      half_period_ns = period_ns / 2.0;
    end
    clk = 1'b0;
    forever begin
      #(half_period_ns) clk = ~clk;
    end
  end

  initial begin
    #100us;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // reference model
  int counter_model [4][512];
  bit mode_model [512];
  bit expect_valid [8];
  int expect_min [8];
  bit expect_mode [8];

  // sweep schedule
  int sweep_left;
  int sweep_at;
  bit sweep_clear;
  int sweep_word;
  int ready_at;
  bit next_taken;
  int next_word;
  bit next_clear;
  bit slot_taken;
  int slot_word;
  bit slot_clear;
  bit reserving;
  int reserving_word;
  bit halve_pulse;

  int  cycle;
  bit  in_reset;
  int  errors;
  int  responses;
  int  sweep_slots;
  int  halvings;
  int  saturated_high;
  int  saturated_low;

  // forwarding coverage by distance from the last write of the word
  int  last_write [4][128];
  bit  last_was_sweep [4][128];
  int  after_request [8];
  int  after_sweep [8];
  int  sweep_after_request [8];

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic void note_read(int row, int word, bit is_sweep);
    int distance;
    distance = cycle - last_write[row][word];
    if (distance >= 1 && distance <= 7) begin
      if (is_sweep) begin
        if (!last_was_sweep[row][word]) begin
          sweep_after_request[distance]++;
        end
      end else if (last_was_sweep[row][word]) begin
        after_sweep[distance]++;
      end else begin
        after_request[distance]++;
      end
    end
    last_write[row][word] = cycle;
    last_was_sweep[row][word] = is_sweep;
  endfunction

  function automatic void model_request(logic [35:0] index, logic [4:0] delta, bit set, bit clear);
    int lowest;
    lowest = 65535;
    for (int r = 0; r < 4; r++) begin
      int bucket;
      int value;
      bucket = int'(index[9*r +: 9]);
      value = counter_model[r][bucket] + int'($signed(delta));
      if (value > 65535) begin
        value = 65535;
        saturated_high++;
      end
      if (value < 0) begin
        value = 0;
        saturated_low++;
      end
      counter_model[r][bucket] = value;
      if (value < lowest) begin
        lowest = value;
      end
      note_read(r, bucket / 4, 1'b0);
    end
    if (set) begin
      mode_model[index[8:0]] = 1'b1;
    end else if (clear) begin
      mode_model[index[8:0]] = 1'b0;
    end
    expect_valid[(cycle + 4) % 8] = 1'b1;
    expect_min[(cycle + 4) % 8] = lowest;
    expect_mode[(cycle + 4) % 8] = mode_model[index[8:0]];
  endfunction

  function automatic void model_sweep(int word, bit clear);
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        if (clear) begin
          counter_model[r][4*word + c] = 0;
        end else begin
          counter_model[r][4*word + c] = counter_model[r][4*word + c] / 2;
        end
      end
      if (!clear) begin
        note_read(r, word, 1'b1);
      end else begin
        last_write[r][word] = cycle;
        last_was_sweep[r][word] = 1'b1;
      end
    end
    sweep_slots++;
  endfunction

  // outputs of the current cycle
  function automatic void observe();
    int slot;
    slot = cycle % 8;
    if (in_reset) begin
      if (bank_rsp_valid !== 1'b0 || bank_ready !== 1'b0) begin
        fail("response or ready during reset");
      end
      return;
    end
    if ((^{bank_rsp_valid, bank_rsp_min, bank_rsp_mode, bank_sweep, bank_ready}) === 1'bx) begin
      fail($sformatf("unknown output %b %h %b %b %b", bank_rsp_valid, bank_rsp_min, bank_rsp_mode,
                     bank_sweep, bank_ready));
    end
    if (bank_rsp_valid !== expect_valid[slot]) begin
      fail($sformatf("bank_rsp_valid %b, expected %b", bank_rsp_valid, expect_valid[slot]));
    end else if (expect_valid[slot]) begin
      responses++;
      if (bank_rsp_min !== 16'(expect_min[slot]) || bank_rsp_mode !== expect_mode[slot]) begin
        fail($sformatf("response min %0d mode %b, expected min %0d mode %b",
                       bank_rsp_min, bank_rsp_mode, expect_min[slot], expect_mode[slot]));
      end
    end
    expect_valid[slot] = 1'b0;
    reserving = sweep_left > 0 && sweep_at == cycle;
    reserving_word = sweep_word;
    if (bank_sweep !== reserving) begin
      fail($sformatf("bank_sweep %b, expected %b", bank_sweep, reserving));
    end
    if (bank_ready !== (cycle >= ready_at)) begin
      fail($sformatf("bank_ready %b, expected %b", bank_ready, cycle >= ready_at));
    end
    slot_taken = next_taken;
    slot_word = next_word;
    slot_clear = next_clear;
  endfunction

  task automatic begin_cycle();
    @(negedge clk);
    cycle++;
    observe();
  endtask

  task automatic end_cycle(input bit valid, input logic [35:0] index, input logic [4:0] delta,
                           input bit set, input bit clear);
    bit running;

    // pins, with noise on the fields of an idle slot
    halve_start = halve_pulse;
    bank_req_valid = valid;
    if (valid) begin
      bank_req_index = index;
      bank_req_delta = delta;
      bank_req_mode_set = set;
      bank_req_mode_clear = clear;
    end else begin
      bank_req_index = {4'($urandom), 32'($urandom)};
      bank_req_delta = 5'($urandom);
      bank_req_mode_set = 1'($urandom);
      bank_req_mode_clear = 1'($urandom);
    end

    // the slot
    if (slot_taken) begin
      if (valid) begin
        fail("bench drove a request into a reserved slot");
      end
      model_sweep(slot_word, slot_clear);
    end else if (valid) begin
      model_request(index, delta, set, clear);
    end

    // reservations
    running = sweep_left > 0;
    next_taken = reserving;
    next_word = reserving_word;
    next_clear = sweep_clear;
    if (reserving) begin
      sweep_word++;
      sweep_left--;
      sweep_at += sweep_clear ? 1 : 4;
      if (sweep_clear && sweep_left == 0) begin
        ready_at = cycle + 2;
      end
    end
    if (halve_pulse && !running) begin
      sweep_left = 128;
      sweep_at = cycle + 1;
      sweep_clear = 1'b0;
      sweep_word = 0;
      halvings++;
    end
    halve_pulse = 1'b0;
  endtask

  task automatic idle(input int count);
    repeat (count) begin
      begin_cycle();
      end_cycle(1'b0, '0, '0, 1'b0, 1'b0);
    end
  endtask

  // issue in the next free slot
  task automatic issue(input logic [35:0] index, input logic [4:0] delta, input bit set, input bit clear);
    bit done;
    done = 1'b0;
    while (!done) begin
      begin_cycle();
      if (slot_taken) begin
        end_cycle(1'b0, '0, '0, 1'b0, 1'b0);
      end else begin
        end_cycle(1'b1, index, delta, set, clear);
        done = 1'b1;
      end
    end
  endtask

  // issue in exactly the next slot
  task automatic issue_now(input logic [35:0] index, input logic [4:0] delta, input bit set, input bit clear);
    begin_cycle();
    if (slot_taken) begin
      fail("directed sequence met a sweep slot");
      end_cycle(1'b0, '0, '0, 1'b0, 1'b0);
    end else begin
      end_cycle(1'b1, index, delta, set, clear);
    end
  endtask

  task automatic reset_bank(input int length);
    in_reset = 1'b1;
    rst_n = 1'b0;
    bank_req_valid = 1'b0;
    halve_start = 1'b0;
    repeat (length) begin
      @(negedge clk);
      observe();
    end
    rst_n = 1'b1;
    in_reset = 1'b0;
    cycle = 0;
    for (int i = 0; i < 8; i++) begin
      expect_valid[i] = 1'b0;
    end
    for (int i = 0; i < 512; i++) begin
      mode_model[i] = 1'b0;
    end
    for (int r = 0; r < 4; r++) begin
      for (int w = 0; w < 128; w++) begin
        last_write[r][w] = -100;
      end
    end
    sweep_left = 128;
    sweep_at = 0;
    sweep_clear = 1'b1;
    sweep_word = 0;
    ready_at = 1 << 30;
    next_taken = 1'b0;
    observe();
    end_cycle(1'b0, '0, '0, 1'b0, 1'b0);
  endtask

  task automatic wait_ready();
    while (cycle + 1 < ready_at) begin
      idle(1);
    end
  endtask

  task automatic wait_sweep_done();
    while (sweep_left > 0 || next_taken) begin
      idle(1);
    end
  endtask

  function automatic logic [4:0] random_delta();
    int value;
    value = int'($urandom_range(16)) - 8;
    return 5'(value);
  endfunction

  function automatic logic [35:0] random_index();
    return {4'($urandom), 32'($urandom)};
  endfunction

  // one word in every row, random counters
  function automatic logic [35:0] word_index(int word);
    logic [35:0] index;
    for (int r = 0; r < 4; r++) begin
      index[9*r +: 9] = {7'(word), 2'($urandom)};
    end
    return index;
  endfunction

  // same counters, every row in another word
  function automatic logic [35:0] other_word(logic [35:0] index);
    logic [35:0] result;
    for (int r = 0; r < 4; r++) begin
      result[9*r +: 9] = {index[9*r+2 +: 7] ^ 7'(1 + $urandom_range(126)), 2'($urandom)};
    end
    return result;
  endfunction

  // same words, every row on another counter
  function automatic logic [35:0] other_counter(logic [35:0] index);
    logic [35:0] result;
    for (int r = 0; r < 4; r++) begin
      result[9*r +: 9] = {index[9*r+2 +: 7], index[9*r +: 2] ^ 2'(1 + $urandom_range(2))};
    end
    return result;
  endfunction

  // first request after the clear sweep, on its last word
  task automatic check_after_clear();
    issue_now(word_index(127), 5'd3, 1'b0, 1'b0);
    for (int i = 0; i < 64; i++) begin
      issue(random_index(), 5'd0, 1'b0, 1'b0);
    end
  endtask

  // the same bucket again after distance - 1 slots of the given kind
  task automatic distance_sequence(input int distance, input int kind);
    logic [35:0] bucket;
    bucket = random_index();
    issue_now(bucket, 5'(1 + $urandom_range(7)), 1'b0, 1'b0);
    for (int g = 1; g < distance; g++) begin
      case (kind)
        0: idle(1);
        1: issue_now(other_word(bucket), random_delta(), 1'b0, 1'b0);
        2: issue_now(other_counter(bucket), random_delta(), 1'b0, 1'b0);
        default: issue_now(bucket, random_delta(), 1'b0, 1'b0);
      endcase
    end
    issue_now(bucket, random_delta(), 1'b0, 1'b0);
    issue_now(bucket, random_delta(), 1'b0, 1'b0);
    idle(6);
  endtask

  // 1000 more, then +3 and +2 with another word between
  task automatic merged_example();
    logic [35:0] bucket;
    int start;
    bucket = random_index();
    start = counter_model[0][bucket[8:0]];
    repeat (125) begin
      issue_now(bucket, 5'd8, 1'b0, 1'b0);
    end
    idle(6);
    issue_now(bucket, 5'd3, 1'b0, 1'b0);
    issue_now(other_word(bucket), 5'd1, 1'b0, 1'b0);
    issue_now(bucket, 5'd2, 1'b0, 1'b0);
    idle(6);
    if (counter_model[0][bucket[8:0]] != start + 1005) begin
      fail("bench model missed 1005");
    end
  endtask

  task automatic mode_sequence();
    logic [35:0] bucket;
    bucket = random_index();
    issue_now(bucket, 5'd0, 1'b1, 1'b0);
    issue_now(bucket, 5'd0, 1'b0, 1'b1);
    issue_now(bucket, 5'd3, 1'b1, 1'b1);
    issue_now(bucket, 5'h1f, 1'b0, 1'b0);
    idle(2);
    issue_now(bucket, 5'd5, 1'b0, 1'b1);
    issue_now(other_word(bucket), 5'd0, 1'b1, 1'b0);
    issue_now(bucket, 5'd0, 1'b0, 1'b0);
    idle(6);
  endtask

  logic [35:0] hot [8];

  task automatic random_traffic(input int count, input int halve_odds);
    for (int i = 0; i < count; i++) begin
      logic [35:0] index;
      logic [4:0]  delta;
      bit          set;
      bit          clear;
      int          pick;
      if (halve_odds > 0 && $urandom_range(halve_odds - 1) == 0) begin
        halve_pulse = 1'b1;
      end
      pick = int'($urandom_range(99));
      if (pick < 25) begin
        idle(1);
        continue;
      end
      if (pick < 75) begin
        index = hot[$urandom_range(7)];
      end else if (pick < 85) begin
        index = other_counter(hot[$urandom_range(7)]);
      end else begin
        index = random_index();
      end
      delta = random_delta();
      pick = int'($urandom_range(99));
      set = pick < 12 || pick >= 94;
      clear = (pick >= 12 && pick < 24) || pick >= 94;
      issue(index, delta, set, clear);
    end
  endtask

  // requests on the word of a sweep slot, one or two slots before and after it
  task automatic around_sweep(input int count);
    int done;
    done = 0;
    while (done < count && sweep_left > 0) begin
      begin_cycle();
      if (sweep_at == cycle + 1 && !slot_taken) begin
        logic [35:0] bucket;
        bucket = word_index(sweep_word);
        case (done % 4)
          0: begin
            end_cycle(1'b1, bucket, 5'(1 + $urandom_range(7)), 1'b0, 1'b0);
            idle(2);
            issue_now(bucket, random_delta(), 1'b0, 1'b0);
          end
          1: begin
            end_cycle(1'b0, '0, '0, 1'b0, 1'b0);
            issue_now(bucket, 5'(1 + $urandom_range(7)), 1'b0, 1'b0);
            idle(1);
            issue_now(bucket, random_delta(), 1'b0, 1'b0);
          end
          2: begin
            end_cycle(1'b0, '0, '0, 1'b0, 1'b0);
            issue_now(bucket, 5'(1 + $urandom_range(7)), 1'b0, 1'b0);
            idle(1);
            issue_now(other_word(bucket), random_delta(), 1'b0, 1'b0);
            issue_now(bucket, random_delta(), 1'b0, 1'b0);
          end
          default: begin
            end_cycle(1'b1, bucket, 5'(1 + $urandom_range(7)), 1'b0, 1'b0);
            issue_now(other_word(bucket), random_delta(), 1'b0, 1'b0);
            idle(1);
            issue_now(bucket, random_delta(), 1'b0, 1'b0);
            issue_now(bucket, random_delta(), 1'b0, 1'b0);
          end
        endcase
        done++;
      end else begin
        end_cycle(1'b0, '0, '0, 1'b0, 1'b0);
      end
    end
  endtask

  task automatic saturation();
    logic [35:0] bucket;
    bucket = random_index();
    repeat (8200) begin
      issue_now(bucket, 5'd8, 1'b0, 1'b0);
    end
    issue_now(bucket, 5'd7, 1'b0, 1'b0);
    issue_now(other_counter(bucket), 5'd8, 1'b0, 1'b0);
    issue_now(bucket, 5'd1, 1'b0, 1'b0);
    if (counter_model[0][bucket[8:0]] != 65535) begin
      fail("bench model did not reach 65535");
    end
    repeat (8200) begin
      issue_now(bucket, 5'h18, 1'b0, 1'b0);
    end
    issue_now(bucket, 5'h1f, 1'b0, 1'b0);
    if (counter_model[0][bucket[8:0]] != 0) begin
      fail("bench model did not reach 0");
    end
    idle(6);
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    scan_en = 1'b0;
    halve_pulse = 1'b0;
    errors = 0;
    for (int r = 0; r < 4; r++) begin
      for (int i = 0; i < 512; i++) begin
        counter_model[r][i] = 0;
      end
    end

    // clear sweep, with a halving request that must be ignored
    reset_bank(20);
    idle(60);
    halve_pulse = 1'b1;
    wait_ready();
    check_after_clear();

    // forwarding at distances 1 to 5
    for (int repeat_count = 0; repeat_count < 20; repeat_count++) begin
      for (int distance = 1; distance <= 5; distance++) begin
        for (int kind = 0; kind < 4; kind++) begin
          distance_sequence(distance, kind);
        end
      end
    end
    merged_example();
    mode_sequence();

    // traffic on a few hot buckets, then with halving sweeps
    for (int i = 0; i < 8; i++) begin
      hot[i] = (i < 4) ? random_index() : other_counter(hot[i - 4]);
    end
    random_traffic(4000, 0);
    halve_pulse = 1'b1;
    random_traffic(1200, 40);
    wait_sweep_done();
    halve_pulse = 1'b1;
    idle(1);
    around_sweep(60);
    wait_sweep_done();
    saturation();

    // reset in traffic, halving requested in the last clear cycle and the one after
    halve_pulse = 1'b1;
    random_traffic(300, 0);
    reset_bank(16);
    while (cycle < 126) begin
      idle(1);
    end
    halve_pulse = 1'b1;
    idle(1);
    halve_pulse = 1'b1;
    idle(1);
    wait_ready();
    check_after_clear();
    random_traffic(1500, 30);
    wait_sweep_done();
    idle(8);

    $display("responses %0d, sweep slots %0d, halving sweeps %0d, saturated high %0d, low %0d",
             responses, sweep_slots, halvings, saturated_high, saturated_low);
    $display("request after request at distance 1..5: %0d %0d %0d %0d %0d",
             after_request[1], after_request[2], after_request[3], after_request[4], after_request[5]);
    $display("request after sweep at distance 1..3: %0d %0d %0d, sweep after request: %0d %0d %0d",
             after_sweep[1], after_sweep[2], after_sweep[3],
             sweep_after_request[1], sweep_after_request[2], sweep_after_request[3]);
    for (int d = 1; d <= 5; d++) begin
      if (after_request[d] == 0) begin
        fail($sformatf("no request after request at distance %0d", d));
      end
    end
    for (int d = 1; d <= 2; d++) begin
      if (after_sweep[d] == 0 || sweep_after_request[d] == 0) begin
        fail($sformatf("no request and sweep at distance %0d", d));
      end
    end
    if (halvings < 3 || saturated_high == 0 || saturated_low == 0 || responses < 10000) begin
      fail("stimulus fell short");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
