`timescale 1ns/1ps

module balaka_sfm_tb;

  import sfm_tb_pkg::*;

  localparam logic [15:0] CONTROL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] IRQ_STATUS = 16'h0008;
  localparam logic [15:0] IRQ_ENABLE = 16'h000C;
  localparam logic [15:0] KEY_STAGE0 = 16'h0010;
  localparam logic [15:0] KEY_COMMIT = 16'h0020;
  localparam logic [15:0] SLOT_PERIOD = 16'h0024;
  localparam logic [15:0] SLOT = 16'h0028;
  localparam logic [15:0] EPOCH_PERIOD = 16'h002C;
  localparam logic [15:0] ON_BASE = 16'h0030;
  localparam logic [15:0] ON_FLOOR = 16'h0034;
  localparam logic [15:0] ON_STEP = 16'h0038;
  localparam logic [15:0] OFF_THRESHOLD = 16'h003C;
  localparam logic [15:0] RATIO = 16'h0040;
  localparam logic [15:0] WINDOW = 16'h0044;
  localparam logic [15:0] ON_THRESHOLD = 16'h0048;
  localparam logic [15:0] DEBUG_INDEX_LO = 16'h0050;
  localparam logic [15:0] DEBUG_INDEX_HI = 16'h0054;
  localparam logic [15:0] DEBUG_START = 16'h0058;
  localparam logic [15:0] DEBUG_RESULT = 16'h005C;
  localparam logic [15:0] STAT_SELECT = 16'h0060;
  localparam logic [15:0] STAT_DATA = 16'h0064;
  localparam logic [15:0] WINDOW_COOKIES = 16'h0068;
  localparam logic [15:0] WINDOW_COMPLETIONS = 16'h006C;

  localparam int STATUS_KEY_FAULT = 0;
  localparam int STATUS_KEYS_CLEARED = 1;
  localparam int STATUS_CURRENT_VALID = 2;
  localparam int STATUS_PREVIOUS_VALID = 3;
  localparam int STATUS_STAGED_VALID = 4;
  localparam int STATUS_COMMIT_IGNORED = 5;
  localparam int STATUS_SKETCH_READY = 6;

  // record transfer to verdict without contention
  localparam int VERDICT_LATENCY = 41;
  localparam int RECORD_INTERVAL = 7;
  // eight lanes on one bank get a record every 8 cycles, and up to four records of a lane wait for the bank
  localparam int FLOOD_GAP_LIMIT = 10;
  localparam int FLOOD_LATENCY_LIMIT = VERDICT_LATENCY + 4 * 8;

  // ports

  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  logic rec_valid [LANES];
  logic [207:0] rec_data [LANES];
  logic rec_ready [LANES];
  logic vrd_valid [LANES];
  logic [71:0] vrd_data [LANES];
  logic vrd_ready [LANES];
  logic csr_req;
  logic csr_write;
  logic [15:0] csr_addr;
  logic [31:0] csr_wdata;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic csr_irq;
  logic scan_en;
  logic test_mode;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  balaka_sfm dut (
    .clk         (clk),
    .reg_clk     (reg_clk),
    .rst_n       (rst_n),
    .reg_rst_n   (reg_rst_n),
    .rec0_valid  (rec_valid[0]),
    .rec0_data   (rec_data[0]),
    .rec0_ready  (rec_ready[0]),
    .vrd0_valid  (vrd_valid[0]),
    .vrd0_data   (vrd_data[0]),
    .vrd0_ready  (vrd_ready[0]),
    .rec1_valid  (rec_valid[1]),
    .rec1_data   (rec_data[1]),
    .rec1_ready  (rec_ready[1]),
    .vrd1_valid  (vrd_valid[1]),
    .vrd1_data   (vrd_data[1]),
    .vrd1_ready  (vrd_ready[1]),
    .rec2_valid  (rec_valid[2]),
    .rec2_data   (rec_data[2]),
    .rec2_ready  (rec_ready[2]),
    .vrd2_valid  (vrd_valid[2]),
    .vrd2_data   (vrd_data[2]),
    .vrd2_ready  (vrd_ready[2]),
    .rec3_valid  (rec_valid[3]),
    .rec3_data   (rec_data[3]),
    .rec3_ready  (rec_ready[3]),
    .vrd3_valid  (vrd_valid[3]),
    .vrd3_data   (vrd_data[3]),
    .vrd3_ready  (vrd_ready[3]),
    .rec4_valid  (rec_valid[4]),
    .rec4_data   (rec_data[4]),
    .rec4_ready  (rec_ready[4]),
    .vrd4_valid  (vrd_valid[4]),
    .vrd4_data   (vrd_data[4]),
    .vrd4_ready  (vrd_ready[4]),
    .rec5_valid  (rec_valid[5]),
    .rec5_data   (rec_data[5]),
    .rec5_ready  (rec_ready[5]),
    .vrd5_valid  (vrd_valid[5]),
    .vrd5_data   (vrd_data[5]),
    .vrd5_ready  (vrd_ready[5]),
    .rec6_valid  (rec_valid[6]),
    .rec6_data   (rec_data[6]),
    .rec6_ready  (rec_ready[6]),
    .vrd6_valid  (vrd_valid[6]),
    .vrd6_data   (vrd_data[6]),
    .vrd6_ready  (vrd_ready[6]),
    .rec7_valid  (rec_valid[7]),
    .rec7_data   (rec_data[7]),
    .rec7_ready  (rec_ready[7]),
    .vrd7_valid  (vrd_valid[7]),
    .vrd7_data   (vrd_data[7]),
    .vrd7_ready  (vrd_ready[7]),
    .csr_req     (csr_req),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack),
    .csr_rdata   (csr_rdata),
    .csr_irq     (csr_irq),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run settings

  string test_name;
  int seed;
  real period_ns;
  real clk_high_ns;
  real clk_low_ns;
  real reg_clk_offset_ns;
  real watchdog_ns;
  longint cycle;
  int failures;

  // reporting

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    if (failures >= 25) begin
      $display("BENCH FAIL stopping after %0d errors", failures);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // model state


  sfm_model model;

  longint statistic [LANES][6];
  int window_completions_expected;
  int latency_constant;
  int latency_samples;

  // reset bookkeeping
  bit core_in_reset;
  bit register_in_reset;
  longint reset_start_cycle;
  longint reset_end_cycle;
  bit monitors_on;

  // probes
  int probe_cookies;
  int probe_forwards;
  int probe_seen_forward [LANES];
  int probe_order_errors;

  // verdicts of logged records
  typedef struct {
    int     lane;
    longint accept_cycle;
    int     record_class;
    bit     alternative_taken;
  } verdict_log_t;
  verdict_log_t verdict_log [$];
  bit log_verdicts;

  // driver state
  send_item_t send_queue [LANES][$];
  expect_t expect_queue [LANES][$];
  send_item_t current_item [LANES];
  bit presenting [LANES];
  int gap_count [LANES];
  longint accepted [LANES];
  longint last_accept_cycle [LANES];
  longint last_verdict_cycle [LANES];
  longint accept_log [LANES][$];
  bit accept_logging;
  longint worst_latency [LANES];
  bit verdict_waiting [LANES];
  longint verdict_first_cycle [LANES];
  logic [71:0] verdict_held [LANES];
  int ready_percent [LANES];
  bit ready_script [LANES][$];
  bit ready_level [LANES];

  // register port state
  bit csr_ack_previous;
  bit csr_req_previous;
  event csr_request_raised;
  real csr_excuse_until;
  int csr_timeout_cycles;

  // the lane queue takes the prediction made with the model state of now
  task automatic queue_record(input int lane, input logic [207:0] record, input int destination, input int gap);
    send_item_t item;

    item.data = record;
    item.gap = gap;
    item.release_cycle = 0;
    item.expected = model.predict(record, destination);
    item.expected.logged = log_verdicts;
    if (destination >= 0 && item.expected.delta < 0) begin
      model.destination_decrements[destination]++;
    end
    send_queue[lane].push_back(item);
  endtask

  // a decrement is issued only against increments already seen in verdicts, so no counter saturates at zero
  task automatic queue_random(input int lane, input int destination, input int weights [KINDS], input int gap);
    logic [207:0] record;
    expect_t guess;
    int kind;

    kind = model.weighted_kind(weights);
    record = model.generate_record(kind, destination);
    guess = model.predict(record, destination);
    if (guess.delta < 0 && model.destination_confirmed[destination] - model.destination_decrements[destination] < 1) begin
      record = model.generate_record(model.chance(50) ? KIND_SYN : KIND_OTHER, destination);
    end
    queue_record(lane, record, destination, gap);
  endtask

  // driver and monitors

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic record_accepted(input int lane, input send_item_t item);
    expect_t entry;

    entry = item.expected;
    entry.accept_cycle = cycle;
    expect_queue[lane].push_back(entry);
    accepted[lane]++;
    last_accept_cycle[lane] = cycle;
    if (accept_logging) begin
      accept_log[lane].push_back(cycle);
    end
    statistic[lane][0]++;
    if (entry.record_class == CLASS_SYN) begin
      statistic[lane][1]++;
    end
    if (entry.ipv6_handshake) begin
      statistic[lane][5]++;
    end
    if (entry.destination >= 0 && entry.record_class != CLASS_IPV6) begin
      model.destination_count[entry.destination] += entry.delta;
      if (model.destination_count[entry.destination] < 0) begin
        model.destination_count[entry.destination] = 0;
      end
      if (model.destination_count[entry.destination] > 65535) begin
        model.destination_count[entry.destination] = 65535;
      end
    end
  endtask

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (core_in_reset) begin
        if (presenting[lane] && rec_ready[lane] && cycle - reset_start_cycle > 8) begin
          fail($sformatf("lane %0d rec_ready high in reset", lane));
        end
        presenting[lane] = 0;
        send_queue[lane].delete();
        gap_count[lane] = 0;
      end else begin
        if (rec_ready[lane] && monitors_on && cycle - reset_end_cycle < 128) begin
          fail($sformatf("lane %0d rec_ready high %0d cycles after rst_n, before the clear sweep can end", lane,
                         cycle - reset_end_cycle));
        end
        if (presenting[lane] && rec_ready[lane]) begin
          record_accepted(lane, current_item[lane]);
          presenting[lane] = 0;
        end
        if (!presenting[lane] && send_queue[lane].size() > 0) begin
          if (gap_count[lane] >= send_queue[lane][0].gap && cycle >= send_queue[lane][0].release_cycle) begin
            current_item[lane] = send_queue[lane].pop_front();
            presenting[lane] = 1;
            gap_count[lane] = 0;
          end else begin
            gap_count[lane]++;
          end
        end else if (!presenting[lane]) begin
          gap_count[lane]++;
        end
      end
      rec_valid[lane] <= presenting[lane];
      rec_data[lane] <= presenting[lane] ? current_item[lane].data : {model.random64(), model.random64(), model.random64(), 16'(model.random32())};
    end
  end

  // record interval of ports that keep offering
  bit interval_check;
  longint interval_last [LANES];
  bit interval_offered [LANES];
  int interval_count [LANES];
  int interval_wrong;

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!interval_check || core_in_reset) begin
        interval_last[lane] = -1;
      end else if (rec_valid[lane] && rec_ready[lane]) begin
        if (interval_last[lane] >= 0 && interval_offered[lane]) begin
          interval_count[lane]++;
          if (cycle - interval_last[lane] != RECORD_INTERVAL) begin
            interval_wrong++;
            if (interval_wrong <= 10) begin
              fail($sformatf("lane %0d took a record %0d cycles after the one before, with a record offered throughout",
                             lane, cycle - interval_last[lane]));
            end
          end
        end
        interval_last[lane] = cycle;
        interval_offered[lane] = 1;
      end else if (!rec_valid[lane]) begin
        interval_offered[lane] = 0;
      end
    end
  end

  function automatic string verdict_text(input logic [71:0] data);
    return $sformatf("action %0d handle %06h cookie %08h mss %0d", data[71:70], data[69:48], data[47:16], data[15:0]);
  endfunction

  function automatic string expect_text(input expect_t entry);
    string text;

    text = $sformatf("action %0d handle %06h cookie %08h mss %0d", entry.action, entry.handle, entry.cookie, entry.mss);
    if (entry.alternative) begin
      text = {text, $sformatf(" or action %0d cookie %08h", entry.alternative_action, entry.alternative_cookie)};
    end
    return text;
  endfunction

  task automatic check_verdict(input int lane, input logic [71:0] data, input longint first_cycle);
    expect_t entry;
    bit match;
    bit alternative_taken;
    logic [1:0] action;
    int latency;

    last_verdict_cycle[lane] = first_cycle;
    if (expect_queue[lane].size() > 0 && first_cycle - expect_queue[lane][0].accept_cycle > worst_latency[lane]) begin
      worst_latency[lane] = first_cycle - expect_queue[lane][0].accept_cycle;
    end
    if (expect_queue[lane].size() == 0) begin
      fail($sformatf("lane %0d verdict without a record: %s", lane, verdict_text(data)));
      return;
    end
    entry = expect_queue[lane].pop_front();
    action = data[71:70];
    match = data[69:48] == entry.handle && action == entry.action && data[47:16] == entry.cookie
            && data[15:0] == entry.mss;
    alternative_taken = 0;
    if (!match && entry.alternative) begin
      match = data[69:48] == entry.handle && action == entry.alternative_action
              && data[47:16] == entry.alternative_cookie && data[15:0] == 16'd0;
      alternative_taken = match;
    end
    if (!match) begin
      fail($sformatf("lane %0d verdict %s, expected %s (class %0d, accepted in cycle %0d)", lane, verdict_text(data),
                     expect_text(entry), entry.record_class, entry.accept_cycle));
    end
    if (entry.logged) begin
      verdict_log.push_back('{lane, entry.accept_cycle, entry.record_class, alternative_taken});
    end

    case (action)
      ACTION_COOKIE: statistic[lane][2]++;
      ACTION_ACCEPT: begin
        statistic[lane][3]++;
        window_completions_expected++;
      end
      ACTION_DROP: statistic[lane][4]++;
      default: begin
      end
    endcase
    if (entry.destination >= 0 && entry.record_class == CLASS_SYN) begin
      model.destination_confirmed[entry.destination]++;
    end

    if (entry.probe != 0) begin
      if (action == ACTION_COOKIE || action == ACTION_DROP) begin
        if (action == ACTION_COOKIE) begin
          probe_cookies++;
        end
        if (probe_seen_forward[lane] != 0) begin
          probe_order_errors++;
        end
      end else begin
        probe_forwards++;
        probe_seen_forward[lane] = 1;
      end
    end

    if (entry.check_latency) begin
      latency = int'(first_cycle - entry.accept_cycle);
      latency_samples++;
      if (latency_constant < 0) begin
        latency_constant = latency;
        note($sformatf("verdict latency %0d cycles from the record transfer", latency));
        if (latency != VERDICT_LATENCY) begin
          fail($sformatf("lane %0d class %0d verdict after %0d cycles, expected %0d", lane, entry.record_class, latency,
                         VERDICT_LATENCY));
        end
      end else if (latency != latency_constant) begin
        fail($sformatf("lane %0d class %0d verdict after %0d cycles, the uncontended latency is %0d", lane,
                       entry.record_class, latency, latency_constant));
      end
    end
  endtask

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (core_in_reset) begin
        if (vrd_valid[lane] && cycle - reset_start_cycle > 8) begin
          fail($sformatf("lane %0d vrd_valid high in reset", lane));
        end
        verdict_waiting[lane] = 0;
      end else if (monitors_on) begin
        if (vrd_valid[lane]) begin
          if (!verdict_waiting[lane]) begin
            verdict_waiting[lane] = 1;
            verdict_first_cycle[lane] = cycle;
            verdict_held[lane] = vrd_data[lane];
          end else if (vrd_data[lane] != verdict_held[lane]) begin
            fail($sformatf("lane %0d verdict changed while stalled: %s to %s", lane, verdict_text(verdict_held[lane]),
                           verdict_text(vrd_data[lane])));
            verdict_held[lane] = vrd_data[lane];
          end
          if (ready_level[lane]) begin
            check_verdict(lane, vrd_data[lane], verdict_first_cycle[lane]);
            verdict_waiting[lane] = 0;
          end
        end else if (verdict_waiting[lane]) begin
          fail($sformatf("lane %0d verdict withdrawn before its transfer", lane));
          verdict_waiting[lane] = 0;
        end
      end

      if (ready_script[lane].size() > 0) begin
        ready_level[lane] = ready_script[lane].pop_front();
      end else begin
        ready_level[lane] = model.random_below(100) < ready_percent[lane];
      end
      vrd_ready[lane] <= ready_level[lane];
    end
  end

  // four-phase checks on the register port
  always @(posedge reg_clk) begin
    if (monitors_on && !register_in_reset && !core_in_reset && $realtime >= csr_excuse_until) begin
      if (csr_ack && !csr_ack_previous && !csr_req_previous) begin
        fail("csr_ack rose without a request");
      end
      if (!csr_ack && csr_ack_previous && csr_req_previous) begin
        fail("csr_ack fell while csr_req was still high");
      end
    end
    csr_ack_previous <= csr_ack;
    csr_req_previous <= csr_req;
  end

  // register port host

  task automatic csr_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, input bit first_cycle = 0);
    int waited;

    // drive half a nanosecond after the edge, since these assignments run in the initial process
    if (!first_cycle) begin
      @(posedge reg_clk);
      #0.5;
      csr_write = write;
      csr_addr = address;
      csr_wdata = data;
      @(posedge reg_clk);
      #0.5;
    end
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    csr_req = 1'b1;
    ->csr_request_raised;

    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > csr_timeout_cycles) begin
        fail($sformatf("no csr_ack for the %s of %04h", write ? "write" : "read", address));
        #0.5;
        csr_req = 1'b0;
        read_data = '0;
        return;
      end
    end while (csr_ack !== 1'b1);
    read_data = csr_rdata;
    if (write && csr_rdata !== 32'd0) begin
      fail($sformatf("csr_rdata %08h after the write of %04h", csr_rdata, address));
    end
    #0.5;
    csr_req = 1'b0;

    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > csr_timeout_cycles) begin
        fail($sformatf("csr_ack stays high after the transfer of %04h", address));
        return;
      end
    end while (csr_ack !== 1'b0);
  endtask

  task automatic csr_write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;

    csr_transfer(1'b1, address, data, unused);
  endtask

  task automatic csr_read_register(input logic [15:0] address, output logic [31:0] data);
    csr_transfer(1'b0, address, data, data);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                 input string what);
    logic [31:0] data;

    csr_read_register(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %04h reads %08h, expected %08h under mask %08h", what, address, data, expected, mask));
    end
  endtask

  task automatic expect_status_bit(input int bit_number, input bit expected, input string what);
    expect_register(STATUS, 32'(expected) << bit_number, 32'd1 << bit_number, what);
  endtask

  // model of the register side effects

  task automatic stage_key_word(input int word, input logic [31:0] value);
    csr_write_register(KEY_STAGE0 + 16'(4 * word), value);
    model.key_staged[word] = value;
    model.key_written[word] = 1;
  endtask

  task automatic commit(output bit taken);
    taken = model.key_written[0] && model.key_written[1] && model.key_written[2] && model.key_written[3];
    csr_write_register(KEY_COMMIT, 32'd0);
    model.commit();
  endtask

  task automatic load_key(input logic [31:0] words [4]);
    bit taken;

    for (int w = 0; w < 4; w++) begin
      stage_key_word(w, words[w]);
    end
    commit(taken);
    if (!taken) begin
      fail("model: staged key not complete");
    end
  endtask

  task automatic load_random_key();
    logic [31:0] words [4];

    for (int w = 0; w < 4; w++) begin
      words[w] = model.random32();
    end
    load_key(words);
  endtask

  task automatic set_slot(input int slot);
    csr_write_register(SLOT, 32'(slot));
    model.current_slot = 5'(slot);
  endtask

  // mode off everywhere, since no counter reaches the thresholds
  task automatic thresholds_mode_off();
    csr_write_register(WINDOW, 32'd0);
    csr_write_register(OFF_THRESHOLD, 32'd65534);
    csr_write_register(ON_BASE, 32'd65535);
  endtask

  // mode on wherever the stored bit is set, since off 0 never clears it and on 1 sets it on any count
  task automatic thresholds_mode_on();
    csr_write_register(WINDOW, 32'd0);
    csr_write_register(OFF_THRESHOLD, 32'd0);
    csr_write_register(ON_BASE, 32'd1);
  endtask

  task automatic debug_lookup(input int bank, input logic [35:0] index, output int minimum, output bit mode,
                              input bit high_first = 0);
    logic [31:0] data;
    int polls;

    if (high_first) begin
      csr_write_register(DEBUG_INDEX_HI, {7'd0, index[35:27], 7'd0, index[26:18]});
      csr_write_register(DEBUG_INDEX_LO, {7'd0, index[17:9], 7'd0, index[8:0]});
    end else begin
      csr_write_register(DEBUG_INDEX_LO, {7'd0, index[17:9], 7'd0, index[8:0]});
      csr_write_register(DEBUG_INDEX_HI, {7'd0, index[35:27], 7'd0, index[26:18]});
    end
    csr_write_register(DEBUG_START, 32'(bank));
    polls = 0;
    do begin
      csr_read_register(DEBUG_RESULT, data);
      polls++;
    end while (!data[31] && polls < 20);
    if (!data[31]) begin
      fail($sformatf("debug lookup on bank %0d never done", bank));
    end
    minimum = int'(data[15:0]);
    mode = data[16];
  endtask

  task automatic check_destination(input int destination, input string what);
    int minimum;
    bit mode;

    debug_lookup(model.destinations[destination].bank, model.destinations[destination].index, minimum, mode);
    if (minimum != model.destination_count[destination]) begin
      fail($sformatf("%s: destination %0d (bank %0d index %09h) counts %0d, expected %0d", what, destination,
                     model.destinations[destination].bank, model.destinations[destination].index, minimum,
                     model.destination_count[destination]));
    end
    if (model.destination_mode_bit[destination] >= 0 && int'(mode) != model.destination_mode_bit[destination]) begin
      fail($sformatf("%s: destination %0d stored mode %0d, expected %0d", what, destination, mode,
                     model.destination_mode_bit[destination]));
    end
  endtask

  task automatic check_all_destinations(input string what);
    foreach (model.destinations[d]) begin
      check_destination(d, what);
    end
  endtask

  task automatic check_statistics(input string what);
    logic [31:0] data;

    for (int lane = 0; lane < LANES; lane++) begin
      for (int counter = 0; counter < 6; counter++) begin
        csr_write_register(STAT_SELECT, 32'((lane << 4) | counter));
        csr_read_register(STAT_DATA, data);
        if (data != 32'(statistic[lane][counter])) begin
          fail($sformatf("%s: lane %0d statistic %0d reads %0d, expected %0d", what, lane, counter, data,
                         statistic[lane][counter]));
        end
      end
    end
  endtask

  // traffic control

  function automatic bit idle();
    for (int lane = 0; lane < LANES; lane++) begin
      if (presenting[lane] || send_queue[lane].size() > 0 || expect_queue[lane].size() > 0 || verdict_waiting[lane]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic drain(input string what, input int limit = 40000);
    int waited;

    waited = 0;
    while (!idle() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!idle()) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (send_queue[lane].size() > 0 || expect_queue[lane].size() > 0 || presenting[lane]) begin
          fail($sformatf("%s: lane %0d stuck with %0d records unsent and %0d verdicts missing (rec_ready %0d, ready %0d)",
                         what, lane, send_queue[lane].size() + int'(presenting[lane]), expect_queue[lane].size(),
                         rec_ready[lane], ready_percent[lane]));
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        send_queue[lane].delete();
        expect_queue[lane].delete();
      end
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic all_ready(input int percent);
    for (int lane = 0; lane < LANES; lane++) begin
      ready_percent[lane] = percent;
      ready_script[lane].delete();
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // count SYNs into each destination, eight lanes at a time
  task automatic prewarm(input int destination_list [$], input int count);
    int lane;

    lane = 0;
    foreach (destination_list[i]) begin
      for (int n = 0; n < count; n++) begin
        queue_record(lane, model.syn_record(destination_list[i]), destination_list[i], 0);
        lane = (lane + 1) % LANES;
      end
    end
    drain("prewarm");
  endtask

  // resets

  function automatic void model_core_reset();
    for (int w = 0; w < 4; w++) begin
      model.key_current[w] = RESET_KEY_WORD;
      model.key_previous[w] = RESET_KEY_WORD;
      model.key_staged[w] = RESET_KEY_WORD;
      model.key_written[w] = 0;
    end
    model.key_current_valid = 0;
    model.key_previous_valid = 0;
    model.key_fault = 0;
    model.current_slot = 5'd0;
    window_completions_expected = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int counter = 0; counter < 6; counter++) begin
        statistic[lane][counter] = 0;
      end
      expect_queue[lane].delete();
      send_queue[lane].delete();
      probe_seen_forward[lane] = 0;
    end
    foreach (model.destinations[d]) begin
      model.destination_count[d] = 0;
      model.destination_confirmed[d] = 0;
      model.destination_decrements[d] = 0;
      model.destination_mode_bit[d] = 0;
    end
  endfunction

  task automatic assert_core_reset();
    #(period_ns * 0.3);
    rst_n = 1'b0;
    core_in_reset = 1;
    reset_start_cycle = cycle;
    csr_excuse_until = $realtime + 100.0;
  endtask

  task automatic release_core_reset();
    #(period_ns * 0.3);
    rst_n = 1'b1;
    model_core_reset();
    core_in_reset = 0;
    reset_end_cycle = cycle;
    csr_excuse_until = $realtime + 100.0;
  endtask

  task automatic core_reset(input int length);
    @(posedge clk);
    assert_core_reset();
    repeat (length) @(posedge clk);
    release_core_reset();
  endtask

  task automatic register_reset(input int length);
    @(posedge reg_clk);
    #1.0;
    reg_rst_n = 1'b0;
    register_in_reset = 1;
    repeat (length) @(posedge reg_clk);
    #1.0;
    reg_rst_n = 1'b1;
    register_in_reset = 0;
    csr_excuse_until = $realtime + 100.0;
  endtask

  task automatic wait_sketch_ready(input string what);
    logic [31:0] data;
    int polls;
    bit ready_seen [LANES];

    polls = 0;
    do begin
      csr_read_register(STATUS, data);
      polls++;
    end while (!data[STATUS_SKETCH_READY] && polls < 100);
    if (!data[STATUS_SKETCH_READY]) begin
      fail($sformatf("%s: sketch never ready", what));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      ready_seen[lane] = presenting[lane];
    end
    repeat (4) begin
      @(posedge clk);
      for (int lane = 0; lane < LANES; lane++) begin
        ready_seen[lane] |= rec_ready[lane];
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (!ready_seen[lane]) begin
        fail($sformatf("%s: lane %0d not ready with the sketch ready", what, lane));
      end
    end
  endtask

  task automatic check_reset_registers(input string what, input bit register_side);
    expect_register(CONTROL, 32'd0, 32'hFFFFFFFF, what);
    expect_register(STATUS, 32'h2, 32'hFF3F, what);
    expect_register(IRQ_STATUS, 32'h2, 32'h7, what);
    if (register_side) begin
      expect_register(IRQ_ENABLE, 32'h7, 32'h7, what);
    end
    for (int w = 0; w < 4; w++) begin
      expect_register(KEY_STAGE0 + 16'(4 * w), 32'd0, 32'hFFFFFFFF, what);
    end
    expect_register(SLOT_PERIOD, 32'd0, 32'hFFFFFFFF, what);
    expect_register(SLOT, 32'd0, 32'h1F, what);
    expect_register(EPOCH_PERIOD, 32'd0, 32'hFFFFFFFF, what);
    expect_register(ON_BASE, 32'd1024, 32'hFFFF, what);
    expect_register(ON_FLOOR, 32'd64, 32'hFFFF, what);
    expect_register(ON_STEP, 32'd64, 32'hFFFF, what);
    expect_register(OFF_THRESHOLD, 32'd512, 32'hFFFF, what);
    expect_register(RATIO, 32'd128, 32'h1FF, what);
    expect_register(WINDOW, 32'd0, 32'hFFFFFFFF, what);
    expect_register(ON_THRESHOLD, 32'd1024, 32'hFFFF, what);
    expect_register(DEBUG_INDEX_LO, 32'd0, 32'h01FF01FF, what);
    expect_register(DEBUG_INDEX_HI, 32'd0, 32'h01FF01FF, what);
    expect_register(DEBUG_RESULT, 32'd0, 32'hFFFFFFFF, what);
    expect_register(STAT_SELECT, 32'd0, 32'h77, what);
    expect_register(WINDOW_COOKIES, 32'd0, 32'hFFFFFFFF, what);
    expect_register(WINDOW_COMPLETIONS, 32'd0, 32'hFFFFFFFF, what);
  endtask

  task automatic check_irq(input bit expected, input string what);
    repeat (12) @(posedge reg_clk);
    if (csr_irq !== expected) begin
      fail($sformatf("%s: csr_irq %0d, expected %0d", what, csr_irq, expected));
    end
  endtask

  // both resets from power-up, then the clear sweep
  task automatic start_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_in_reset = 1;
    register_in_reset = 1;
    reset_start_cycle = 0;
    repeat (24) @(posedge clk);
    repeat (model.random_below(5)) @(posedge reg_clk);
    fork
      begin
        repeat (model.random_below(3)) @(posedge clk);
        release_core_reset();
      end
      begin
        repeat (model.random_below(3)) @(posedge reg_clk);
        #1.0;
        reg_rst_n = 1'b1;
        register_in_reset = 0;
      end
    join
    monitors_on = 1;
    wait_sketch_ready("start-up");
  endtask

  // test pieces

  task automatic uncontended_stream(input int per_lane, input int weights [KINDS], input string what);
    int own [LANES][$];

    foreach (model.destinations[d]) begin
      own[model.destinations[d].bank].push_back(d);
    end
    model.latency_phase = 1;
    all_ready(100);
    for (int n = 0; n < per_lane; n++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (own[lane].size() == 0) begin
          fail("no destination in the lane's own bank");
        end else begin
          queue_random(lane, own[lane][model.random_below(own[lane].size())], weights, model.random_range(6, 14));
        end
      end
    end
    model.latency_phase = 0;
    drain(what);
  endtask

  task automatic random_traffic(input int destination_list [$], input int per_lane, input int weights [KINDS],
                                input int gap_max, input string what);
    for (int n = 0; n < per_lane; n++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int gap;
        gap = model.chance(40) ? 0 : model.random_range(0, gap_max);
        queue_random(lane, destination_list[model.random_below(destination_list.size())], weights, gap);
      end
    end
    drain(what);
  endtask

  task automatic random_ready_pattern();
    for (int lane = 0; lane < LANES; lane++) begin
      ready_script[lane].delete();
      case (model.random_below(4))
        0: ready_percent[lane] = 100;
        1: ready_percent[lane] = model.random_range(60, 95);
        2: ready_percent[lane] = model.random_range(10, 50);
        default: begin
          ready_percent[lane] = model.random_range(70, 100);
          repeat (model.random_range(50, 300)) ready_script[lane].push_back(1'b0);
        end
      endcase
    end
  endtask

  function automatic void set_weights(output int weights [KINDS], input int syn, input int ack_valid_weight,
                                      input int ack_invalid, input int rst, input int host, input int other,
                                      input int ipv6);
    weights[KIND_SYN] = syn;
    weights[KIND_ACK_CURRENT] = ack_valid_weight;
    weights[KIND_ACK_PREVIOUS] = ack_valid_weight / 2;
    weights[KIND_ACK_OLD_SLOT] = ack_invalid;
    weights[KIND_ACK_BAD_HASH] = ack_invalid;
    weights[KIND_ACK_RESET_KEY] = ack_invalid;
    weights[KIND_ACK_RANDOM] = ack_invalid;
    weights[KIND_RST] = rst;
    weights[KIND_HOST_VALID] = host;
    weights[KIND_HOST_RANDOM] = host;
    weights[KIND_OTHER] = other;
    weights[KIND_IPV6] = ipv6;
  endfunction

  task automatic set_destination_mode(input int destination_list [$], input int mode);
    foreach (destination_list[i]) begin
      model.destination_mode[destination_list[i]] = mode;
    end
  endtask

  // siphash and cookie model against known answers

  task automatic check_reference_vectors();
    logic [191:0] message;
    logic [63:0] hash;
    logic [399:0] vectors [64];
    int file;
    logic [31:0] key [4];
    logic [207:0] record;
    logic [31:0] cookie;
    int checked;

    message = '0;
    for (int i = 0; i < 15; i++) begin
      message[8*i +: 8] = 8'(i);
    end
    hash = siphash24(64'h0706050403020100, 64'h0f0e0d0c0b0a0908, message, 15);
    if (hash != 64'ha129ca6149be45e5) begin
      fail($sformatf("siphash-2-4 gives %016h for the reference vector, expected a129ca6149be45e5", hash));
    end

    for (int j = 0; j < 39; j++) begin
      logic [47:0] basis [39];
      h3_basis(basis);
      if (h3_hash(basis[j]) != 39'd1 << j) begin
        fail($sformatf("h3 basis vector %0d is wrong", j));
      end
    end

    file = $fopen("tests/cases/cookie_vectors.hex", "r");
    if (file == 0) begin
      fail("tests/cases/cookie_vectors.hex is missing");
      return;
    end
    $fclose(file);
    for (int i = 0; i < 64; i++) begin
      vectors[i] = 'x;
    end
    $readmemh("tests/cases/cookie_vectors.hex", vectors);
    checked = 0;
    for (int i = 0; i < 64; i++) begin
      if ($isunknown(vectors[i])) begin
        fail($sformatf("cookie vector %0d unreadable", i));
      end else begin
        key[3] = vectors[i][399:368];
        key[2] = vectors[i][367:336];
        key[1] = vectors[i][335:304];
        key[0] = vectors[i][303:272];
        record = vectors[i][207:0];
        cookie = syn_cookie(record, key, vectors[i][268:264]);
        if (cookie != vectors[i][239:208]) begin
          fail($sformatf("cookie vector %0d: model gives %08h, file has %08h", i, cookie, vectors[i][239:208]));
        end
        checked++;
      end
    end
    note($sformatf("siphash reference vector and %0d cookie vectors checked", checked));
  endtask

  // background traffic

  bit feeding;
  bit feed_lane [LANES];
  int feed_destinations [LANES][$];
  int feed_weights [KINDS];
  int feed_gap_max;
  int feed_depth;

  always @(posedge clk) begin
    if (feeding && !core_in_reset) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (feed_lane[lane] && feed_destinations[lane].size() > 0) begin
          while (send_queue[lane].size() < feed_depth) begin
            queue_random(lane, feed_destinations[lane][model.random_below(feed_destinations[lane].size())], feed_weights,
                         feed_gap_max == 0 || model.chance(50) ? 0 : model.random_range(0, feed_gap_max));
          end
        end
      end
    end
  end

  task automatic feed_all(input int destination_list [$], input int weights [KINDS], input int gap_max);
    for (int lane = 0; lane < LANES; lane++) begin
      feed_lane[lane] = 1;
      feed_destinations[lane] = destination_list;
    end
    feed_weights = weights;
    feed_gap_max = gap_max;
    feed_depth = 3;
    feeding = 1;
  endtask

  task automatic feed_stop();
    feeding = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      feed_lane[lane] = 0;
    end
  endtask

  // a record presented exactly in a chosen cycle, for the bank hazard sequences
  task automatic queue_at(input int lane, input logic [207:0] record, input int destination, input longint when);
    send_item_t item;

    item.data = record;
    item.gap = 0;
    item.release_cycle = when;
    item.expected = model.predict(record, destination);
    item.expected.logged = log_verdicts;
    if (destination >= 0 && item.expected.delta < 0) begin
      model.destination_decrements[destination]++;
    end
    send_queue[lane].push_back(item);
  endtask

  task automatic clear_irq_after_reset(input string what);
    expect_register(IRQ_STATUS, 32'h2, 32'h7, what);
    check_irq(1'b1, what);
    csr_write_register(IRQ_STATUS, 32'h2);
    expect_register(IRQ_STATUS, 32'h0, 32'h7, what);
    check_irq(1'b0, what);
  endtask

  function automatic void take_mode_bits(input int destination_list [$], input int bit_value);
    foreach (destination_list[i]) begin
      model.destination_mode_bit[destination_list[i]] = bit_value;
    end
  endfunction

  // workload

  localparam int BAND_STEPS = 10;
  localparam int BAND_STEP_CYCLES = 1200;
  localparam int BAND_WARM_COUNT = 200;
  localparam int BAND_INTERVALS = 1500;
  localparam int BAND_MODE_CHANGES = 20;

  function automatic longint records_transferred();
    longint sum;

    sum = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      sum += accepted[lane];
    end
    return sum;
  endfunction

  // the count can be anywhere between what the verdicts already returned and what the records in flight add
  task automatic band_debug_lookup(input int target);
    int settled;
    int pending;
    longint transferred;
    int minimum;
    bit mode;

    settled = model.destination_count[target];
    pending = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (expect_queue[lane][i]) begin
        if (expect_queue[lane][i].destination == target) begin
          settled -= expect_queue[lane][i].delta;
          pending++;
        end
      end
    end
    transferred = records_transferred();
    debug_lookup(model.destinations[target].bank, model.destinations[target].index, minimum, mode);
    pending += int'(records_transferred() - transferred);
    if (minimum < settled - pending || minimum > settled + pending) begin
      fail($sformatf("debug lookup in the band walk gives %0d, expected %0d to %0d", minimum, settled - pending,
                     settled + pending));
    end
    note($sformatf("debug lookup in the band walk: %0d (mode %0d), settled count %0d", minimum, mode, settled));
  endtask

  task automatic test_workload();
    int target;
    int band;
    longint band_start;
    longint band_end;
    longint step_start;
    real interval;
    real worst;
    int worst_lane;
    int changes;
    int syn_verdicts;
    int last_mode;
    int list [$];
    int weights [KINDS];

    start_up();
    csr_write_register(IRQ_STATUS, 32'h2);
    load_random_key();
    set_slot(model.random_below(32));
    thresholds_mode_on();
    target = model.new_destination(model.random_below(BANKS), MODE_ON);
    list.push_back(target);
    all_ready(100);

    // SYN flood up to the band
    set_weights(weights, 1, 0, 0, 0, 0, 0, 0);
    accept_logging = 1;
    interval_check = 1;
    feed_all(list, weights, 0);
    while (model.destination_count[target] < BAND_WARM_COUNT / 2) begin
      @(posedge clk);
    end

    // records queued from here on may be decided after the band has moved onto the count
    model.destination_mode[target] = MODE_ANY;
    while (model.destination_count[target] < BAND_WARM_COUNT) begin
      @(posedge clk);
    end

    // band walk, SYN 2 : valid ACK 1 : RST 0.5 : host completion 0.5
    for (int k = 0; k < KINDS; k++) begin
      weights[k] = 0;
    end
    weights[KIND_SYN] = 4;
    weights[KIND_ACK_CURRENT] = 2;
    weights[KIND_RST] = 1;
    weights[KIND_HOST_VALID] = 1;
    feed_weights = weights;
    log_verdicts = 1;
    band_start = cycle;
    for (int step = 0; step < BAND_STEPS; step++) begin
      step_start = cycle;
      band = model.destination_count[target];
      csr_write_register(OFF_THRESHOLD, 32'(band));
      csr_write_register(ON_BASE, 32'(band + 1));
      if (step == BAND_STEPS / 2) begin
        band_debug_lookup(target);
      end
      wait_cycles(int'(step_start + BAND_STEP_CYCLES - cycle));
    end
    band_end = cycle;
    feed_stop();
    log_verdicts = 0;
    interval_check = 0;
    accept_logging = 0;
    drain("workload");

    worst = 0.0;
    worst_lane = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      longint first;
      longint last;
      int count;
      count = 0;
      first = 0;
      last = 0;
      foreach (accept_log[lane][i]) begin
        if (accept_log[lane][i] >= band_start && accept_log[lane][i] < band_end) begin
          if (count == 0) begin
            first = accept_log[lane][i];
          end
          last = accept_log[lane][i];
          count++;
        end
      end
      interval = count > 1 ? real'(last - first) / real'(count - 1) : real'(band_end - band_start);
      note($sformatf("lane %0d: %0d records in the band walk, %0.3f cycles apart, %0d intervals checked", lane, count,
                     interval, interval_count[lane]));
      if (interval > worst) begin
        worst = interval;
        worst_lane = lane;
      end
      if (interval_count[lane] < BAND_INTERVALS) begin
        fail($sformatf("lane %0d: only %0d record intervals checked in the flood", lane, interval_count[lane]));
      end
    end
    $display("FIGURE record_interval_cycles %0.3f", worst);
    note($sformatf("worst lane %0d", worst_lane));
    if (interval_wrong > 0) begin
      fail($sformatf("%0d record intervals in the flood differ from %0d cycles", interval_wrong, RECORD_INTERVAL));
    end

    // a SYN verdict shows the mode that its own lookup decided
    changes = 0;
    syn_verdicts = 0;
    last_mode = -1;
    foreach (verdict_log[i]) begin
      if (verdict_log[i].record_class == CLASS_SYN) begin
        if (last_mode >= 0 && int'(verdict_log[i].alternative_taken) != last_mode) begin
          changes++;
        end
        last_mode = int'(verdict_log[i].alternative_taken);
        syn_verdicts++;
      end
    end
    verdict_log.delete();
    note($sformatf("%0d SYN verdicts in the band walk, %0d changes between cookie and forward", syn_verdicts, changes));
    if (changes < BAND_MODE_CHANGES) begin
      fail($sformatf("band walk changed the mode only %0d times, expected at least %0d", changes, BAND_MODE_CHANGES));
    end

    model.destination_mode_bit[target] = -1;
    check_destination(target, "count after the flood");
    note($sformatf("%0d records in the flood, bucket reads %0d", records_transferred(),
                   model.destination_count[target]));
    check_statistics("workload");
  endtask

  // mixed traffic against the model

  task automatic unmapped_registers();
    logic [15:0] unmapped [5] = '{16'h004C, 16'h0070, 16'h0100, 16'h1000, 16'hFFFC};

    foreach (unmapped[i]) begin
      csr_write_register(unmapped[i], model.random32());
      expect_register(unmapped[i], 32'd0, 32'hFFFFFFFF, "unmapped address");
    end
    expect_register(CONTROL, 32'd0, 32'hFFFFFFFF, "CONTROL reads");
    expect_register(KEY_STAGE0 + 16'd8, 32'd0, 32'hFFFFFFFF, "KEY_STAGE reads");
    csr_write_register(16'h0031, 32'h0000_0777);
    expect_register(ON_BASE, 32'h0777, 32'hFFFF, "address bits 1:0 ignored");
  endtask

  task automatic slot_timer_phase(input int destination_list [$]);
    logic [31:0] data;
    int start_slot;
    longint start_cycle;
    int batches;

    csr_write_register(SLOT_PERIOD, 32'd400);
    start_cycle = cycle;
    csr_read_register(SLOT, data);
    start_slot = int'(data[4:0]);
    model.alternative_slot = 1;
    batches = 0;
    while (cycle - start_cycle < 2400) begin
      csr_read_register(SLOT, data);
      model.current_slot = data[4:0];
      for (int lane = 0; lane < LANES; lane++) begin
        int pick;
        pick = destination_list[model.random_below(destination_list.size())];
        queue_record(lane, model.syn_record(pick), pick, 0);
      end
      drain("slot timer");
      batches++;
    end
    model.alternative_slot = 0;
    csr_write_register(SLOT_PERIOD, 32'd0);
    csr_read_register(SLOT, data);
    model.current_slot = data[4:0];
    if (int'(5'(data[4:0] - 5'(start_slot))) < 4 || int'(5'(data[4:0] - 5'(start_slot))) > 8) begin
      fail($sformatf("slot went from %0d to %0d in about %0d cycles with SLOT_PERIOD 400", start_slot, data[4:0],
                     cycle - start_cycle));
    end
    note($sformatf("slot timer: %0d batches, slot %0d to %0d", batches, start_slot, data[4:0]));
  endtask

  task automatic test_mixed();
    int list [$];
    int weights [KINDS];
    int concentrated;

    start_up();
    clear_irq_after_reset("start-up");
    load_random_key();
    load_random_key();
    set_slot(model.random_below(32));
    concentrated = seed % 2 == 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      list.push_back(model.new_destination(bank, MODE_OFF));
      if (!concentrated) begin
        list.push_back(model.new_destination(bank, MODE_OFF));
      end
    end
    if (concentrated) begin
      for (int n = 0; n < 6; n++) begin
        list.push_back(model.new_destination(n % 2, MODE_OFF));
      end
      list.push_back(model.sibling_destination(list[0], MODE_OFF));
      list.push_back(model.sibling_destination(list[1], MODE_OFF));
    end
    set_weights(weights, 30, 14, 4, 6, 4, 6, 5);

    // cookie mode off
    thresholds_mode_off();
    take_mode_bits(list, 0);
    prewarm(list, 3);
    check_all_destinations("prewarm, mode off");
    random_ready_pattern();
    random_traffic(list, concentrated ? 160 : 120, weights, 12, "mixed, mode off");
    all_ready(100);
    check_all_destinations("mixed, mode off");
    check_statistics("mixed, mode off");
    uncontended_stream(16, weights, "uncontended, mode off");

    // cookie mode on
    thresholds_mode_on();
    set_destination_mode(list, MODE_ON);
    prewarm(list, 2);
    wait_cycles(20);
    take_mode_bits(list, 1);
    check_all_destinations("prewarm, mode on");
    random_ready_pattern();
    random_traffic(list, concentrated ? 160 : 120, weights, 12, "mixed, mode on");
    all_ready(100);
    uncontended_stream(16, weights, "uncontended, mode on");
    check_all_destinations("mixed, mode on");
    check_statistics("mixed, mode on");

    if (!concentrated) begin
      slot_timer_phase(list);
    end
    unmapped_registers();
    check_statistics("mixed, end");
    note($sformatf("%0d latency samples", latency_samples));
  endtask

  // keys

  task automatic send_each_lane(input int own [LANES], input int kind);
    for (int lane = 0; lane < LANES; lane++) begin
      queue_record(lane, model.generate_record(kind, own[lane]), own[lane], 0);
    end
  endtask

  task automatic send_key_ack(input int own [LANES], input logic [31:0] key [4], input logic [4:0] slot);
    for (int lane = 0; lane < LANES; lane++) begin
      queue_record(lane, model.cookie_ack(own[lane], key, slot, 0, 0), own[lane], 0);
    end
  endtask

  task automatic expect_accepts(input longint baseline, input longint expected_new, input string what);
    longint now;

    now = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      now += statistic[lane][3];
    end
    if (now - baseline != expected_new) begin
      fail($sformatf("%s: %0d accepts, expected %0d", what, now - baseline, expected_new));
    end
  endtask

  function automatic longint total_accepts();
    longint sum;

    sum = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      sum += statistic[lane][3];
    end
    return sum;
  endfunction

  task automatic test_keys();
    int own [LANES];
    int list [$];
    int weights [KINDS];
    logic [31:0] reset_key [4];
    logic [31:0] key_a [4];
    logic [31:0] key_b [4];
    logic [31:0] key_c [4];
    logic [31:0] key_d [4];
    longint accepts_before;
    bit taken;
    logic [31:0] data;

    check_reference_vectors();
    start_up();
    expect_register(STATUS, 32'h2, 32'hFF3F, "status after reset");
    clear_irq_after_reset("start-up");
    for (int w = 0; w < 4; w++) begin
      reset_key[w] = RESET_KEY_WORD;
      key_a[w] = model.random32();
      key_b[w] = model.random32();
      key_c[w] = model.random32();
      key_d[w] = model.random32();
    end
    thresholds_mode_on();
    set_slot(model.random_below(32));
    for (int lane = 0; lane < LANES; lane++) begin
      own[lane] = model.new_destination(lane, MODE_ON);
      list.push_back(own[lane]);
    end
    set_weights(weights, 30, 14, 4, 6, 4, 6, 5);
    prewarm(list, 16);
    wait_cycles(20);
    take_mode_bits(list, 1);
    check_all_destinations("prewarm without a key");

    // no key yet, the reset key must not validate
    accepts_before = total_accepts();
    send_key_ack(own, reset_key, model.current_slot);
    send_key_ack(own, reset_key, model.previous_slot());
    send_each_lane(own, KIND_SYN);
    drain("reset key before the first commit");
    expect_accepts(accepts_before, 0, "reset key before the first commit");
    uncontended_stream(8, weights, "uncontended, no key");

    // first commit
    for (int w = 0; w < 4; w++) begin
      stage_key_word(w, key_a[w]);
      expect_status_bit(STATUS_STAGED_VALID, w == 3, "staged valid while staging");
    end
    commit(taken);
    expect_register(STATUS, 32'h4, 32'h3D, "status after the first commit");
    accepts_before = total_accepts();
    send_key_ack(own, reset_key, model.current_slot);
    send_key_ack(own, reset_key, model.previous_slot());
    drain("reset key after the first commit");
    expect_accepts(accepts_before, 0, "reset key after the first commit");
    send_each_lane(own, KIND_SYN);
    send_key_ack(own, key_a, model.current_slot);
    send_key_ack(own, key_a, model.previous_slot());
    drain("key a current");
    expect_accepts(accepts_before, 16, "key a current");

    // second commit keeps key a as the previous key
    load_key(key_b);
    expect_register(STATUS, 32'hC, 32'h3D, "status after the second commit");
    accepts_before = total_accepts();
    send_key_ack(own, key_a, model.current_slot);
    send_key_ack(own, reset_key, model.current_slot);
    send_each_lane(own, KIND_SYN);
    drain("key a previous");
    expect_accepts(accepts_before, 8, "key a as the previous key");

    // third commit retires key a
    load_key(key_c);
    accepts_before = total_accepts();
    send_key_ack(own, key_a, model.current_slot);
    send_key_ack(own, key_b, model.current_slot);
    drain("key a retired");
    expect_accepts(accepts_before, 8, "key a retired, key b previous");

    // commit of a partly staged key
    for (int w = 0; w < 3; w++) begin
      stage_key_word(w, key_d[w]);
    end
    expect_status_bit(STATUS_STAGED_VALID, 0, "three words staged");
    expect_status_bit(STATUS_COMMIT_IGNORED, 0, "before the ignored commit");
    commit(taken);
    if (taken) begin
      fail("model took a partial commit");
    end
    expect_status_bit(STATUS_COMMIT_IGNORED, 1, "ignored commit");
    expect_register(IRQ_STATUS, 32'h4, 32'h7, "ignored commit interrupt");
    check_irq(1'b1, "ignored commit interrupt");
    accepts_before = total_accepts();
    send_key_ack(own, key_b, model.current_slot);
    send_key_ack(own, key_c, model.current_slot);
    send_each_lane(own, KIND_SYN);
    drain("after the ignored commit");
    expect_accepts(accepts_before, 16, "keys kept by the ignored commit");
    stage_key_word(3, key_d[3]);
    expect_status_bit(STATUS_STAGED_VALID, 1, "fourth word after the ignored commit");
    commit(taken);
    if (!taken) begin
      fail("model ignored a complete commit");
    end
    accepts_before = total_accepts();
    send_key_ack(own, key_b, model.current_slot);
    send_key_ack(own, key_c, model.current_slot);
    send_key_ack(own, key_d, model.previous_slot());
    send_each_lane(own, KIND_SYN);
    drain("key d");
    expect_accepts(accepts_before, 16, "key d current, key c previous");
    csr_write_register(IRQ_STATUS, 32'h4);
    check_irq(1'b0, "ignored commit interrupt cleared");

    // slot window wraps at 0
    set_slot(0);
    accepts_before = total_accepts();
    send_key_ack(own, key_d, 5'd31);
    send_key_ack(own, key_d, 5'd30);
    send_key_ack(own, key_d, 5'd1);
    send_key_ack(own, key_d, 5'd0);
    drain("slot wrap");
    expect_accepts(accepts_before, 16, "slots 0 and 31 with slot 0");
    set_slot(model.random_range(1, 31));
    random_traffic(list, 30, weights, 6, "keys, random");
    uncontended_stream(8, weights, "uncontended, key valid");
    check_all_destinations("keys before the fault");
    check_statistics("keys before the fault");

    // parity fault in the key store
    csr_write_register(CONTROL, 32'h1);
    model.key_fault = 1;
    expect_register(STATUS, 32'h5, 32'hFF01 | 32'h4, "store parity fault");
    expect_register(IRQ_STATUS, 32'h1, 32'h1, "store parity fault interrupt");
    expect_register(CONTROL, 32'd0, 32'hFFFFFFFF, "CONTROL reads 0");
    check_irq(1'b1, "store parity fault interrupt");
    accepts_before = total_accepts();
    send_key_ack(own, key_d, model.current_slot);
    send_each_lane(own, KIND_SYN);
    drain("store fault");
    expect_accepts(accepts_before, 0, "valid cookies with a store fault");
    uncontended_stream(8, weights, "uncontended, store fault");
    check_all_destinations("store fault");
    check_statistics("store fault");
    expect_status_bit(STATUS_KEY_FAULT, 1, "store fault is sticky");

    // rst_n clears the fault and the keys
    core_reset(20);
    wait_sketch_ready("reset after the store fault");
    expect_register(STATUS, 32'h2, 32'hFF3F, "status after reset");
    check_reset_registers("after the store fault", 1);
    clear_irq_after_reset("after the store fault");
    thresholds_mode_on();
    prewarm(list, 2);
    wait_cycles(20);
    take_mode_bits(list, 1);
    load_key(key_a);
    set_slot(model.random_below(32));
    send_key_ack(own, key_a, model.current_slot);
    drain("key a after reset");

    // parity fault sent to the lanes with the next key word
    csr_write_register(CONTROL, 32'h2);
    for (int w = 0; w < 4; w++) begin
      stage_key_word(w, key_b[w]);
    end
    csr_write_register(KEY_COMMIT, 32'd0);
    model.commit();
    model.key_fault = 1;
    wait_cycles(10);
    expect_register(STATUS, 32'hFF0D, 32'hFF0D, "lane parity fault");
    expect_register(IRQ_STATUS, 32'h1, 32'h1, "lane parity fault interrupt");
    check_irq(1'b1, "lane parity fault interrupt");
    accepts_before = total_accepts();
    send_key_ack(own, key_a, model.current_slot);
    send_key_ack(own, key_b, model.current_slot);
    send_each_lane(own, KIND_SYN);
    drain("lane fault");
    expect_accepts(accepts_before, 0, "valid cookies with a lane fault");
    uncontended_stream(8, weights, "uncontended, lane fault");
    check_all_destinations("lane fault");
    check_statistics("lane fault");
  endtask

  // key commit while records are in the engines

  localparam int COMMIT_STREAM = 20;
  localparam int COMMIT_OFFSETS = 29;
  localparam int COMMIT_TRIALS = 32;

  bit commit_covered [2][COMMIT_OFFSETS];

  task automatic queue_expected(input int lane, input logic [207:0] record, input expect_t expected,
                                input longint when);
    send_item_t item;

    item.data = record;
    item.gap = 0;
    item.release_cycle = when;
    item.expected = expected;
    if (expected.destination >= 0 && expected.delta < 0) begin
      model.destination_decrements[expected.destination]++;
    end
    send_queue[lane].push_back(item);
  endtask

  // the seven SYN lanes start two cycles apart to take a SYN in every cycle, and their cookies then show the
  // first record that sees the commit
  task automatic commit_trial(input int own [LANES], input int ack_lane, input int ack_phase,
                              input logic [31:0] new_key [4], input string what);
    logic [31:0] reset_key [4];
    logic [31:0] old_key [4];
    logic [207:0] record;
    expect_t expected;
    longint base;
    longint last_old;
    longint first_new;
    int syn_lane;
    int phase;
    int offset;
    int first_commit;
    bit taken;
    string resolution;

    for (int w = 0; w < 4; w++) begin
      reset_key[w] = RESET_KEY_WORD;
    end
    old_key = model.key_current;
    first_commit = model.key_current_valid ? 0 : 1;
    for (int w = 0; w < 4; w++) begin
      stage_key_word(w, new_key[w]);
    end

    verdict_log.delete();
    base = cycle + 4;
    syn_lane = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      phase = lane == ack_lane ? ack_phase : 2 * syn_lane;
      for (int n = 0; n < COMMIT_STREAM; n++) begin
        if (lane != ack_lane) begin
          record = model.syn_record(own[lane]);
          expected = model.predict(record, own[lane]);
          expected.alternative = 1;
          expected.alternative_action = ACTION_COOKIE;
          expected.alternative_cookie = syn_cookie(record, new_key, model.current_slot);
          expected.logged = 1;
        end else if (!first_commit && n % 6 == 5) begin
          record = model.cookie_ack(own[lane], old_key, model.chance(50) ? model.current_slot : model.previous_slot(),
                                    0, 0);
          expected = model.predict(record, own[lane]);
        end else begin
          record = model.cookie_ack(own[lane], reset_key,
                                    model.chance(50) ? model.current_slot : model.previous_slot(), 0, 0);
          expected = model.predict(record, own[lane]);
          if (first_commit) begin
            expected.alternative = 1;
            expected.alternative_action = ACTION_DROP;
            expected.alternative_cookie = '0;
          end
          expected.logged = 1;
        end
        queue_expected(lane, record, expected, n == 0 ? base + phase : 0);
      end
      if (lane != ack_lane) begin
        syn_lane++;
      end
    end
    wait_cycles(int'(base + 40 + model.random_below(14) - cycle));
    commit(taken);
    drain(what);

    last_old = -1;
    first_new = -1;
    foreach (verdict_log[i]) begin
      if (verdict_log[i].record_class == CLASS_SYN) begin
        if (!verdict_log[i].alternative_taken) begin
          last_old = verdict_log[i].accept_cycle > last_old ? verdict_log[i].accept_cycle : last_old;
        end else if (first_new < 0 || verdict_log[i].accept_cycle < first_new) begin
          first_new = verdict_log[i].accept_cycle;
        end
      end
    end
    if (last_old < 0 || first_new < 0) begin
      fail($sformatf("%s: the SYN streams do not span the commit", what));
      return;
    end
    if (last_old > first_new) begin
      fail($sformatf("%s: a SYN in cycle %0d took the old key after one in cycle %0d took the new key", what,
                     last_old, first_new));
      return;
    end

    // an unkeyed ACK is forwarded until its record sees the first commit, and dropped from then on
    foreach (verdict_log[i]) begin
      if (verdict_log[i].record_class == CLASS_ACK) begin
        if (first_commit && verdict_log[i].accept_cycle <= last_old && verdict_log[i].alternative_taken) begin
          fail($sformatf("%s: unkeyed ACK in cycle %0d dropped, before the commit seen from cycle %0d", what,
                         verdict_log[i].accept_cycle, first_new));
        end
        if (first_commit && verdict_log[i].accept_cycle >= first_new && !verdict_log[i].alternative_taken) begin
          fail($sformatf("%s: unkeyed ACK in cycle %0d forwarded, after the commit seen from cycle %0d", what,
                         verdict_log[i].accept_cycle, first_new));
        end
        offset = int'(first_new - verdict_log[i].accept_cycle);
        if (first_new == last_old + 1 && offset >= 0 && offset < COMMIT_OFFSETS) begin
          commit_covered[first_commit][offset] = 1;
        end
      end
    end
    resolution = first_new == last_old + 1 ? "" : ", not resolved to one cycle";
    note($sformatf("%s: ACK lane %0d, commit seen from cycle %0d, %0d after the stream start%s", what, ack_lane,
                   first_new, first_new - base, resolution));
    verdict_log.delete();
  endtask

  task automatic test_commit();
    int own [LANES];
    int list [$];
    logic [31:0] first_key [4];
    logic [31:0] second_key [4];
    int trials;
    bit complete;
    string missing;

    start_up();
    for (int lane = 0; lane < LANES; lane++) begin
      own[lane] = model.new_destination(lane, MODE_ON);
      list.push_back(own[lane]);
    end
    all_ready(100);

    trials = 0;
    do begin
      if (trials > 0) begin
        core_reset(16);
        wait_sketch_ready($sformatf("trial %0d", trials));
      end
      thresholds_mode_on();
      set_slot(model.random_below(32));
      prewarm(list, 4);
      wait_cycles(20);
      take_mode_bits(list, 1);
      for (int w = 0; w < 4; w++) begin
        first_key[w] = model.random32();
        second_key[w] = model.random32();
      end
      commit_trial(own, trials % LANES, model.random_below(14), first_key,
                   $sformatf("trial %0d, first commit", trials));
      commit_trial(own, trials % LANES, model.random_below(14), second_key,
                   $sformatf("trial %0d, second commit", trials));
      trials++;
      complete = 1;
      for (int offset = 0; offset < COMMIT_OFFSETS; offset++) begin
        complete &= commit_covered[0][offset] && commit_covered[1][offset];
      end
    end while (trials < COMMIT_TRIALS && (!complete || trials < LANES));

    for (int k = 0; k < 2; k++) begin
      missing = "";
      for (int offset = 0; offset < COMMIT_OFFSETS; offset++) begin
        if (!commit_covered[k][offset]) begin
          missing = {missing, $sformatf(" %0d", offset)};
        end
      end
      if (missing != "") begin
        fail($sformatf("%s commit never seen this many cycles after an unkeyed ACK:%s", k == 1 ? "first" : "second",
                       missing));
      end
    end
    note($sformatf("%0d trials, commit seen 0 to %0d cycles after an unkeyed ACK", trials, COMMIT_OFFSETS - 1));
    check_all_destinations("after the commits");
    check_statistics("after the commits");
  endtask

  // resets

  task automatic transfer_with_register_reset(input int offset, input bit write, input logic [15:0] address,
                                              input logic [31:0] data, output logic [31:0] read_data);
    logic [31:0] result;

    fork
      csr_transfer(write, address, data, result);
      begin
        @(csr_request_raised);
        repeat (offset) @(posedge reg_clk);
        #0.5;
        reg_rst_n = 1'b0;
        register_in_reset = 1;
        repeat (8) @(posedge reg_clk);
        #0.5;
        reg_rst_n = 1'b1;
        register_in_reset = 0;
        csr_excuse_until = $realtime + 100.0;
      end
    join
    read_data = result;
  endtask

  // writable register patterns
  task automatic register_patterns();
    logic [15:0] address [13] = '{IRQ_ENABLE, SLOT_PERIOD, SLOT, EPOCH_PERIOD, ON_BASE, ON_FLOOR, ON_STEP,
                                  OFF_THRESHOLD, RATIO, WINDOW, DEBUG_INDEX_LO, DEBUG_INDEX_HI, STAT_SELECT};
    logic [31:0] field [13] = '{32'h7, 32'hFFFFFFFF, 32'h1F, 32'hFFFFFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF,
                                32'h1FF, 32'hFFFFFFFF, 32'h01FF01FF, 32'h01FF01FF, 32'h77};
    logic [31:0] initial_value [13] = '{32'h7, 32'd0, 32'd0, 32'd0, 32'd1024, 32'd64, 32'd64, 32'd512, 32'd128, 32'd0,
                                        32'd0, 32'd0, 32'd0};
    logic [31:0] pattern [4];
    logic [31:0] mask;

    pattern = '{32'hFFFFFFFF, 32'h55555555, 32'hAAAAAAAA, model.random32()};
    foreach (pattern[p]) begin
      foreach (address[r]) begin
        csr_write_register(address[r], pattern[p]);
      end
      foreach (address[r]) begin
        mask = address[r] == STAT_SELECT ? 32'h7F : field[r];
        expect_register(address[r], pattern[p] & field[r], mask, $sformatf("pattern %08h", pattern[p]));
      end
    end

    // index halves written high first, each with its own value
    csr_write_register(DEBUG_INDEX_HI, 32'h00A5015A);
    csr_write_register(DEBUG_INDEX_LO, 32'h015A00A5);
    expect_register(DEBUG_INDEX_HI, 32'h00A5015A, 32'h01FF01FF, "debug index high after a write of low");
    expect_register(DEBUG_INDEX_LO, 32'h015A00A5, 32'h01FF01FF, "debug index low after a write of high");

    foreach (address[r]) begin
      csr_write_register(address[r], initial_value[r]);
      expect_register(address[r], initial_value[r], field[r], "reset value written back");
    end
    model.current_slot = 5'd0;
  endtask

  // four lanes merge on one bucket of each bank and every lane counts fresh buckets, so a response left
  // over from before the reset shows up as a wrong minimum
  task automatic reset_in_flight(input int destination_list [$], input int weights [KINDS]);
    int merged [BANKS];
    int ladder [BANKS][LANES];
    longint when;
    int lane;

    thresholds_mode_on();
    all_ready(100);
    feed_all(destination_list, weights, 0);
    wait_cycles(model.random_range(150, 400));
    core_reset(16);
    feed_stop();
    wait_sketch_ready("rst_n with lookups in flight");
    take_mode_bits(destination_list, 0);
    check_statistics("rst_n with lookups in flight");

    load_random_key();
    csr_write_register(OFF_THRESHOLD, 32'd1);
    csr_write_register(ON_BASE, 32'd2);
    when = cycle + 12;
    for (int bank = 0; bank < BANKS; bank++) begin
      merged[bank] = model.new_destination(bank, MODE_ANY);
      for (int k = 0; k < 4; k++) begin
        lane = (bank + k) % LANES;
        queue_at(lane, model.syn_record(merged[bank]), merged[bank], when + 8 * bank);
      end
    end
    for (int l = 0; l < LANES; l++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        ladder[bank][l] = model.new_destination((bank + l) % BANKS, MODE_OFF);
        queue_record(l, model.syn_record(ladder[bank][l]), ladder[bank][l], 0);
        model.destination_mode[ladder[bank][l]] = MODE_ON;
        queue_record(l, model.syn_record(ladder[bank][l]), ladder[bank][l], 0);
      end
    end
    drain("lookups after rst_n");
    wait_cycles(20);
    for (int bank = 0; bank < BANKS; bank++) begin
      model.destination_mode_bit[merged[bank]] = 1;
      check_destination(merged[bank], "merged bucket after rst_n");
      for (int l = 0; l < 2; l++) begin
        model.destination_mode_bit[ladder[bank][l]] = 1;
        check_destination(ladder[bank][l], "fresh bucket after rst_n");
      end
    end
    check_all_destinations("buckets in flight at rst_n");
    check_statistics("lookups after rst_n");
  endtask

  // in test mode both resets act on the first edge after their pins fall, ahead of their synchronizers
  task automatic test_mode_resets(input int destination_list [$], input int weights [KINDS]);
    bit holding;
    int waited;

    load_random_key();
    thresholds_mode_on();
    for (int lane = 0; lane < LANES; lane++) begin
      ready_script[lane].delete();
      ready_percent[lane] = 0;
      queue_record(lane, model.syn_record(destination_list[lane]), destination_list[lane], 0);
    end
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      holding = 1;
      for (int lane = 0; lane < LANES; lane++) begin
        holding &= vrd_valid[lane] === 1'b1;
      end
    end while (!holding && waited < 200);
    if (!holding) begin
      fail("test mode: verdicts not held at the stalled ports");
    end

    #(period_ns * 0.1);
    test_mode = 1'b1;
    @(posedge clk);
    assert_core_reset();
    @(posedge clk);
    #(period_ns * 0.1);
    for (int lane = 0; lane < LANES; lane++) begin
      if (vrd_valid[lane] !== 1'b0) begin
        fail($sformatf("test mode: lane %0d vrd_valid still high on the first edge of rst_n", lane));
      end
    end

    repeat (16) @(posedge clk);
    release_core_reset();

    // keys cleared by the reset raise the interrupt once the core is out of reset
    check_irq(1'b1, "test mode: keys cleared by rst_n");
    @(posedge reg_clk);
    #1.0;
    reg_rst_n = 1'b0;
    register_in_reset = 1;
    @(posedge reg_clk);
    #0.5;
    if (csr_irq !== 1'b0) begin
      fail("test mode: csr_irq still high on the first edge of reg_rst_n");
    end
    repeat (8) @(posedge reg_clk);
    #0.5;
    reg_rst_n = 1'b1;
    register_in_reset = 0;
    csr_excuse_until = $realtime + 100.0;

    all_ready(100);
    wait_sketch_ready("test mode resets");
    expect_register(STATUS, 32'h2, 32'hFF3F, "status after test mode resets");
    clear_irq_after_reset("test mode resets");
    load_random_key();
    thresholds_mode_on();
    take_mode_bits(destination_list, -1);
    random_traffic(destination_list, 12, weights, 4, "traffic in test mode");
    wait_cycles(8);
    test_mode = 1'b0;
    random_traffic(destination_list, 12, weights, 4, "traffic after test mode");
    foreach (destination_list[i]) begin
      check_destination(destination_list[i], "traffic after test mode");
    end
    check_statistics("test mode resets");
  endtask

  task automatic test_resets();
    int list [$];
    int own [LANES];
    int weights [KINDS];
    logic [31:0] data;
    logic [31:0] key [4];
    logic [31:0] old_key [4];
    real release_time;
    int transfer_cycles;
    real start_time;
    bit taken;

    start_up();
    clear_irq_after_reset("start-up");
    register_patterns();
    for (int lane = 0; lane < LANES; lane++) begin
      own[lane] = model.new_destination(lane, MODE_ANY);
      list.push_back(own[lane]);
    end
    for (int n = 0; n < 4; n++) begin
      list.push_back(model.new_destination(model.random_below(BANKS), MODE_ANY));
    end
    set_weights(weights, 30, 14, 4, 6, 4, 6, 5);
    load_random_key();
    thresholds_mode_on();
    set_slot(model.random_below(32));

    // rst_n alone in mid-traffic, with a write held in the register port
    random_ready_pattern();
    feed_all(list, weights, 8);
    wait_cycles(model.random_range(200, 600));
    fork
      core_reset(40);
      begin
        wait (core_in_reset);
        wait_cycles(4);
        csr_write_register(ON_STEP, 32'h1234);
        if (core_in_reset) begin
          fail("register write acknowledged while the core is in reset");
        end
      end
    join
    feed_stop();
    all_ready(100);
    expect_register(ON_STEP, 32'h1234, 32'hFFFF, "write held through rst_n");
    expect_register(ON_BASE, 32'd1024, 32'hFFFF, "thresholds after rst_n");
    expect_register(STATUS, 32'h2, 32'hFF3F, "status after rst_n");
    check_statistics("statistics after rst_n");
    wait_sketch_ready("after rst_n");
    take_mode_bits(list, 0);
    check_all_destinations("sketch after rst_n");
    clear_irq_after_reset("after rst_n");

    // an access and a record in the first cycle after rst_n
    load_random_key();
    thresholds_mode_on();
    feed_all(list, weights, 4);
    wait_cycles(model.random_range(100, 300));
    feed_stop();
    @(posedge clk);
    assert_core_reset();
    repeat (model.random_range(16, 24)) @(posedge clk);
    release_core_reset();
    for (int lane = 0; lane < LANES; lane++) begin
      queue_record(lane, model.generate_record(model.weighted_kind(weights), own[lane]), own[lane], 0);
    end
    csr_transfer(1'b0, STATUS, 32'd0, data, 1'b1);
    if ((data & 32'h7F) != 32'h02) begin
      fail($sformatf("STATUS %08h in the first access after rst_n, expected keys cleared and the sketch not ready",
                     data));
    end
    drain("first record after rst_n");
    for (int lane = 0; lane < LANES; lane++) begin
      if (last_accept_cycle[lane] - reset_end_cycle < 128) begin
        fail($sformatf("lane %0d took a record %0d cycles after rst_n", lane, last_accept_cycle[lane] - reset_end_cycle));
      end
    end
    check_statistics("first record after rst_n");
    clear_irq_after_reset("second rst_n");

    // reg_rst_n alone in mid-traffic
    load_random_key();
    thresholds_mode_on();
    set_slot(model.random_below(32));
    csr_write_register(KEY_COMMIT, 32'd0);
    check_irq(1'b1, "commit ignored before reg_rst_n");
    random_ready_pattern();
    feed_all(list, weights, 6);
    wait_cycles(model.random_range(100, 400));
    fork
      register_reset(model.random_range(8, 12));
      begin
        repeat (6) @(posedge reg_clk);
        if (csr_ack !== 1'b0 || csr_irq !== 1'b0) begin
          fail($sformatf("csr_ack %0d csr_irq %0d during reg_rst_n", csr_ack, csr_irq));
        end
      end
    join
    csr_transfer(1'b0, IRQ_STATUS, 32'd0, data, 1'b1);
    if ((data & 32'h7) != 32'h4) begin
      fail($sformatf("IRQ_STATUS %08h in the first access after reg_rst_n, expected 4", data));
    end
    check_irq(1'b1, "interrupt after reg_rst_n");
    wait_cycles(300);
    feed_stop();
    all_ready(100);
    drain("reg_rst_n in mid-traffic");
    expect_register(STATUS, 32'h4, 32'h07, "keys kept through reg_rst_n");
    expect_register(OFF_THRESHOLD, 32'd0, 32'hFFFF, "thresholds kept through reg_rst_n");
    check_statistics("reg_rst_n in mid-traffic");
    csr_write_register(IRQ_STATUS, 32'h7);

    // both resets at their minimum length from a random state
    random_ready_pattern();
    feed_all(list, weights, 6);
    wait_cycles(model.random_range(50, 500));
    fork
      begin
        @(posedge clk);
        assert_core_reset();
        repeat (16) @(posedge clk);
        release_core_reset();
      end
      begin
        #(real'(model.random_range(1, 20000)) / 1000.0);
        register_reset(8);
      end
      begin
        wait_cycles(model.random_range(0, 30));
        csr_transfer(1'b0, model.chance(50) ? STATUS : DEBUG_RESULT, 32'd0, data);
      end
    join
    feed_stop();
    all_ready(100);
    check_reset_registers("both resets at minimum length", 1);
    check_statistics("both resets at minimum length");
    wait_sketch_ready("both resets at minimum length");
    take_mode_bits(list, 0);
    check_all_destinations("sketch after both resets");
    check_irq(1'b1, "keys cleared after both resets");
    csr_write_register(IRQ_STATUS, 32'h2);
    load_random_key();
    thresholds_mode_on();
    random_traffic(list, 20, weights, 4, "after both resets");
    take_mode_bits(list, -1);
    check_all_destinations("traffic after both resets");

    // length of one transfer in reg_clk cycles
    start_time = $realtime;
    csr_read_register(ON_STEP, data);
    transfer_cycles = int'(($realtime - start_time) / 4.0) + 1;
    note($sformatf("one register transfer takes about %0d reg_clk cycles", transfer_cycles));

    // reg_rst_n in each cycle of a transfer
    csr_write_register(ON_STEP, 32'h1234);
    for (int offset = 0; offset <= transfer_cycles + 1; offset++) begin
      logic [31:0] pattern;
      pattern = {7'd0, 9'(model.random32()), 7'd0, 9'(model.random32())};
      transfer_with_register_reset(offset, 1'b1, DEBUG_INDEX_LO, pattern, data);
      expect_register(DEBUG_INDEX_LO, pattern, 32'h01FF01FF, $sformatf("write with reg_rst_n at offset %0d", offset));
      transfer_with_register_reset(offset, 1'b0, ON_STEP, 32'd0, data);
      if (data[15:0] != 16'h1234) begin
        fail($sformatf("read with reg_rst_n at offset %0d gives %08h", offset, data));
      end

      // commit held across reg_rst_n: the repeat must find no staged key
      old_key = model.key_current;
      for (int w = 0; w < 4; w++) begin
        key[w] = model.random32();
        stage_key_word(w, key[w]);
      end
      transfer_with_register_reset(offset, 1'b1, KEY_COMMIT, 32'd0, data);
      model.commit();
      expect_register(STATUS, 32'h0C, 32'h1D, $sformatf("keys after a commit with reg_rst_n at offset %0d", offset));
      for (int lane = 0; lane < LANES; lane++) begin
        queue_record(lane, model.cookie_ack(own[lane], old_key, model.current_slot, 0, 0), own[lane], 0);
        queue_record(lane, model.cookie_ack(own[lane], key, model.current_slot, 0, 0), own[lane], 0);
      end
      drain($sformatf("commit with reg_rst_n at offset %0d", offset));
    end
    csr_write_register(IRQ_STATUS, 32'h7);
    check_statistics("reg_rst_n in transfers");

    // rst_n while a commit request is held: the reset key must never become valid
    for (int offset = 0; offset < 6; offset++) begin
      for (int w = 0; w < 4; w++) begin
        key[w] = model.random32();
        stage_key_word(w, key[w]);
      end
      fork
        commit(taken);
        begin
          @(csr_request_raised);
          repeat (1 + 2 * offset) @(posedge clk);
          assert_core_reset();
          repeat (16) @(posedge clk);
          release_core_reset();
        end
      join
      wait_sketch_ready($sformatf("rst_n with a held commit, offset %0d", offset));
      expect_register(STATUS, 32'h02, 32'h1F, $sformatf("keys after rst_n with a held commit, offset %0d", offset));
      thresholds_mode_on();
      for (int w = 0; w < 4; w++) begin
        old_key[w] = RESET_KEY_WORD;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        queue_record(lane, model.cookie_ack(own[lane], old_key, model.current_slot, 0, 0), own[lane], 0);
        queue_record(lane, model.cookie_ack(own[lane], key, model.current_slot, 0, 0), own[lane], 0);
        queue_record(lane, model.syn_record(own[lane]), own[lane], 0);
      end
      drain($sformatf("rst_n with a held commit, offset %0d", offset));
      expect_accepts(0, 0, "cookies after rst_n with a held commit");
      csr_write_register(IRQ_STATUS, 32'h7);
    end
    check_statistics("rst_n with held commits");

    reset_in_flight(list, weights);
    test_mode_resets(list, weights);
  endtask

  // contention

  task automatic test_contention();
    int flood_bank;
    int near_bank;
    int far_bank;
    int flood [LANES];
    int hot;
    int list [$];
    int near_list [$];
    int far_list [$];
    int flood_list [$];
    int weights [KINDS];
    int mixed_weights [KINDS];
    int lane_zero [$];
    longint stall_start [LANES];
    longint late [LANES];
    int stall;

    start_up();
    clear_irq_after_reset("start-up");
    load_random_key();
    load_random_key();
    set_slot(model.random_below(32));
    thresholds_mode_on();
    flood_bank = model.random_below(BANKS);
    near_bank = (flood_bank + 1 + model.random_below(3)) % BANKS;
    far_bank = (flood_bank + 4 + model.random_below(3)) % BANKS;
    for (int lane = 0; lane < LANES; lane++) begin
      flood[lane] = model.new_destination(flood_bank, MODE_ON);
      flood_list.push_back(flood[lane]);
    end
    hot = model.new_destination(flood_bank, MODE_ON);
    flood_list.push_back(hot);
    for (int n = 0; n < 3; n++) begin
      near_list.push_back(model.new_destination(near_bank, MODE_ON));
      far_list.push_back(model.new_destination(far_bank, MODE_ON));
    end
    list = {flood_list, near_list, far_list};
    prewarm(list, 2);
    wait_cycles(20);
    take_mode_bits(list, 1);
    check_all_destinations("prewarm");
    set_weights(weights, 40, 20, 4, 4, 3, 4, 0);
    set_weights(mixed_weights, 30, 14, 4, 6, 4, 6, 5);
    all_ready(100);

    // two banks answer lane 0 while a third carries the flood
    for (int lane = 1; lane < LANES; lane++) begin
      feed_lane[lane] = 1;
      feed_destinations[lane].delete();
      feed_destinations[lane].push_back(flood[lane]);
      feed_destinations[lane].push_back(hot);
    end
    feed_weights = weights;
    feed_gap_max = 0;
    feed_depth = 3;
    feeding = 1;
    lane_zero = {near_list, far_list, flood_list};
    for (int n = 0; n < 300; n++) begin
      queue_random(0, lane_zero[model.random_below(lane_zero.size())], mixed_weights, model.random_range(0, 3));
      if (n % 30 == 29) begin
        for (int lane = 1; lane < 4; lane++) begin
          feed_destinations[lane][0] = model.chance(50) ? near_list[model.random_below(3)] : flood[lane];
        end
      end
      while (send_queue[0].size() > 4) begin
        @(posedge clk);
      end
    end
    feed_stop();
    drain("two banks for one lane");
    check_all_destinations("two banks for one lane");

    // four lookups of lane 0 on the flooded bank, with debug lookups as the ninth requester
    for (int lane = 0; lane < LANES; lane++) begin
      feed_lane[lane] = 1;
      feed_destinations[lane].delete();
      feed_destinations[lane] = flood_list;
    end
    feed_weights = weights;
    feed_gap_max = 0;
    feed_depth = 3;
    feeding = 1;
    for (int n = 0; n < 6; n++) begin
      int minimum;
      bit mode;
      int pick;
      pick = flood_list[model.random_below(flood_list.size())];
      debug_lookup(flood_bank, model.destinations[pick].index, minimum, mode);
      if (!mode || minimum > 65535) begin
        fail($sformatf("debug lookup in the flood: mode %0d minimum %0d", mode, minimum));
      end
    end
    feed_stop();
    drain("one bank for lane 0");
    check_all_destinations("one bank for lane 0");

    // verdict stalls after a long stall
    stall = model.random_range(300, 600);
    for (int lane = 0; lane < LANES; lane++) begin
      feed_lane[lane] = 1;
      feed_destinations[lane] = list;
      ready_script[lane].delete();
      repeat (stall) ready_script[lane].push_back(1'b0);
      ready_script[lane].push_back(1'b1);
      repeat (model.random_range(1, 40)) ready_script[lane].push_back(1'b0);
      ready_script[lane].push_back(1'b1);
      ready_script[lane].push_back(1'b1);
      ready_script[lane].push_back(1'b0);
      ready_script[lane].push_back(1'b1);
      repeat (model.random_range(100, 200)) ready_script[lane].push_back(1'b0);
      for (int n = 0; n < 200; n++) begin
        ready_script[lane].push_back(model.chance(50));
      end
      ready_percent[lane] = 100;
      stall_start[lane] = accepted[lane];
    end
    feed_weights = mixed_weights;
    feed_gap_max = 0;
    feeding = 1;
    wait_cycles(stall - 100);
    for (int lane = 0; lane < LANES; lane++) begin
      late[lane] = accepted[lane];
    end
    wait_cycles(96);
    for (int lane = 0; lane < LANES; lane++) begin
      if (accepted[lane] != late[lane]) begin
        fail($sformatf("lane %0d took %0d records late in a %0d-cycle verdict stall", lane, accepted[lane] - late[lane],
                       stall));
      end
      note($sformatf("lane %0d took %0d records during the stall", lane, late[lane] - stall_start[lane]));
    end
    wait_cycles(800);
    feed_stop();
    drain("verdict stalls");
    check_all_destinations("verdict stalls");
    check_statistics("contention");
  endtask

  // review sequences

  // idle lanes take records only every other cycle, all in one phase, so odd spacings at the bank come from
  // arbitration alone. the spacing is read from the verdict cycles, which carry the grant delay.
  task automatic hazard_trial(input int bank, input bit same_bucket, output int spacing);
    int first;
    int second;
    int others;
    int second_lane;
    int avoid [$];
    int between [$];
    longint when;

    // A sibling needs a free counter in each of the first destination's words. Once the trials have
    // filled a word, another first destination is drawn, and the one left behind keeps a count of 0.
    first = model.new_destination(bank, MODE_OFF);
    for (int attempt = 0; !same_bucket && !model.sibling_room(first); attempt++) begin
      if (attempt == 64) begin
        fail($sformatf("no destination in bank %0d has room for a sibling", bank));
        break;
      end
      first = model.new_destination(bank, MODE_OFF);
    end
    second = same_bucket ? first : model.sibling_destination(first, MODE_OFF);
    avoid.push_back(first);
    others = model.random_range(0, 4);
    for (int k = 0; k < others; k++) begin
      between.push_back(model.distinct_destination(bank, MODE_OFF, avoid));
      avoid.push_back(between[k]);
    end
    when = cycle + 8;
    queue_at(0, model.syn_record(first), first, when);
    foreach (between[k]) begin
      queue_at(k + 1, model.syn_record(between[k]), between[k], when + 2 * model.random_below(2));
    end
    second_lane = others + 1;
    queue_at(second_lane, model.syn_record(second), second, when + 2 * model.random_below(4));
    drain("hazard trial");
    spacing = int'(last_verdict_cycle[second_lane] - last_verdict_cycle[0]);
    if (spacing < 0) begin
      spacing = -spacing;
    end
    check_destination(first, $sformatf("%s %0d cycles apart with %0d other words", same_bucket ? "bucket" : "word",
                                       spacing, others));
    if (!same_bucket) begin
      check_destination(second, $sformatf("second bucket of the word, %0d cycles apart", spacing));
    end
  endtask

  task automatic hazard_cases(input int bank);
    int seen [2][8];
    int spacing;
    int trials;
    bit covered;

    for (int kind = 0; kind < 2; kind++) begin
      for (int k = 0; k < 8; k++) begin
        seen[kind][k] = 0;
      end
    end
    trials = 0;
    covered = 0;
    while (!covered && trials < 80) begin
      for (int kind = 0; kind < 2; kind++) begin
        hazard_trial(bank, kind == 0, spacing);
        if (spacing < 8) begin
          seen[kind][spacing]++;
        end
      end
      trials++;
      covered = 1;
      for (int kind = 0; kind < 2; kind++) begin
        for (int k = 1; k <= 5; k++) begin
          if (seen[kind][k] == 0) begin
            covered = 0;
          end
        end
      end
    end
    for (int kind = 0; kind < 2; kind++) begin
      note($sformatf("%s hazard spacings 0 to 7 seen %0d %0d %0d %0d %0d %0d %0d %0d times", kind == 0 ? "bucket" : "word",
                     seen[kind][0], seen[kind][1], seen[kind][2], seen[kind][3], seen[kind][4], seen[kind][5],
                     seen[kind][6], seen[kind][7]));
    end
    if (!covered) begin
      fail($sformatf("bank hazard spacings 1 to 5 not all reached in %0d trials", trials));
    end
  endtask

  // the stored bit must follow the hysteresis while one lane streams records to the bucket
  task automatic stream_hysteresis(input int bank);
    int target;

    target = model.new_destination(bank, MODE_OFF);
    csr_write_register(WINDOW, 32'd0);
    csr_write_register(OFF_THRESHOLD, 32'd10);
    csr_write_register(ON_BASE, 32'd100);
    for (int n = 1; n <= 150; n++) begin
      model.destination_mode[target] = n < 100 ? MODE_OFF : MODE_ON;
      queue_record(0, model.syn_record(target), target, 0);
    end
    for (int n = 0; n < 100; n++) begin
      queue_record(0, model.generate_record(KIND_RST, target), target, 0);
    end
    model.destination_mode[target] = MODE_ON;
    for (int n = 0; n < 6; n++) begin
      queue_record(0, model.syn_record(target), target, 0);
    end
    drain("hysteresis in a stream");
    model.destination_mode_bit[target] = 1;
    check_destination(target, "hysteresis in a stream");
    thresholds_mode_off();
  endtask

  task automatic merged_hazard(input int bank);
    int target;
    int other;
    int avoid [$];
    int list [$];
    longint when;

    target = model.new_destination(bank, MODE_OFF);
    avoid.push_back(target);
    other = model.distinct_destination(bank, MODE_OFF, avoid);
    list.push_back(target);
    prewarm(list, 200);
    when = cycle + 8;
    for (int lane = 0; lane < 3; lane++) begin
      queue_at(lane, model.syn_record(target), target, when);
    end
    queue_at(3, model.syn_record(other), other, when);
    queue_at(4, model.syn_record(target), target, when + 2);
    queue_at(5, model.syn_record(target), target, when + 2);
    drain("merged hazard");
    check_destination(target, "+3, other, +2 on 200");
    check_destination(other, "other word between merged updates");

    // saturation at 0 inside the forwarding path
    target = model.new_destination(bank, MODE_OFF);
    when = cycle + 8;
    queue_at(0, model.generate_record(KIND_RST, target), target, when);
    queue_at(1, model.syn_record(target), target, when + 2);
    queue_at(2, model.generate_record(KIND_RST, target), target, when + 4);
    queue_at(3, model.generate_record(KIND_RST, target), target, when + 6);
    queue_at(4, model.syn_record(target), target, when + 8);
    queue_at(5, model.syn_record(target), target, when + 10);
    drain("saturation at 0");
    model.destination_count[target] = 2;
    check_destination(target, "-1 +1 -1 -1 +1 +1 from 0");
  endtask

  task automatic sweep_hazard();
    int target;
    int list [$];
    int weights [KINDS];
    int start_count;
    int threshold;
    int syns;
    int expected;
    longint hit_cycle;
    longint start_cycle;
    int minimum;
    bit mode;

    target = model.new_destination(model.random_below(BANKS), MODE_ANY, -1, 1);
    list.push_back(target);
    threshold = 4000;
    csr_write_register(OFF_THRESHOLD, 32'(threshold));
    csr_write_register(ON_BASE, 32'(threshold + 1));
    prewarm(list, 4400);
    start_count = model.destination_count[target];
    check_destination(target, "before the sweep");

    // seven lanes, one update a cycle, so the sweep slot falls between two updates of the word
    model.probe_number = 1;
    probe_cookies = 0;
    probe_forwards = 0;
    probe_order_errors = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      probe_seen_forward[lane] = 0;
    end
    csr_write_register(EPOCH_PERIOD, 32'd1024);
    start_cycle = cycle;
    for (int lane = 0; lane < 7; lane++) begin
      queue_at(lane, model.syn_record(target), target, cycle + 4 + lane);
    end
    set_weights(weights, 1, 0, 0, 0, 0, 0, 0);
    for (int lane = 0; lane < 7; lane++) begin
      feed_lane[lane] = 1;
      feed_destinations[lane] = list;
    end
    feed_weights = weights;
    feed_gap_max = 0;
    feed_depth = 2;
    feeding = 1;
    hit_cycle = -1;
    while (cycle - start_cycle < 4000) begin
      @(posedge clk);
      if (probe_forwards > 0 && hit_cycle < 0) begin
        hit_cycle = cycle;
      end
      if (hit_cycle >= 0 && cycle - hit_cycle > 64) begin
        break;
      end
      if (model.destination_count[target] - start_count > 1700) begin
        break;
      end
    end
    feed_stop();
    drain("sweep stream");
    model.probe_number = 0;
    csr_write_register(EPOCH_PERIOD, 32'd0);
    wait_cycles(2000);

    syns = model.destination_count[target] - start_count;
    if (hit_cycle < 0) begin
      fail($sformatf("no halving seen in %0d updates after EPOCH_PERIOD 1024", syns));
    end
    if (probe_order_errors != 0) begin
      fail($sformatf("%0d SYNs saw the unhalved count after the halving", probe_order_errors));
    end
    expected = (start_count + probe_cookies) / 2 + (syns - probe_cookies);
    note($sformatf("sweep: %0d updates from %0d, %0d before the halving, %0d cycles after EPOCH_PERIOD", syns,
                   start_count, probe_cookies, hit_cycle - start_cycle));
    model.destination_count[target] = expected;
    check_destination(target, "update, sweep, update");
  endtask

  task automatic floor_below_off(input int key_bank);
    int hot;
    int quiet;
    int list [$];
    int weights [KINDS];
    logic [31:0] data;
    int lowest;

    hot = model.new_destination(key_bank, MODE_ANY);
    quiet = model.new_destination((key_bank + 1) % BANKS, MODE_OFF);
    thresholds_mode_off();
    list.push_back(hot);
    prewarm(list, 200);
    list.delete();
    list.push_back(quiet);
    prewarm(list, 40);
    model.destination_mode[hot] = MODE_ON;

    csr_write_register(OFF_THRESHOLD, 32'd48);
    csr_write_register(ON_BASE, 32'd64);
    csr_write_register(ON_FLOOR, 32'd16);
    csr_write_register(ON_STEP, 32'd8);
    csr_write_register(RATIO, 32'd128);
    expect_register(ON_THRESHOLD, 32'd64, 32'hFFFF, "on-threshold at the base");
    csr_write_register(WINDOW, 32'd300);

    // cookies and no completions lower the on-threshold toward the floor
    set_weights(weights, 1, 0, 0, 0, 0, 0, 0);
    for (int lane = 0; lane < 6; lane++) begin
      feed_lane[lane] = 1;
      feed_destinations[lane].delete();
      feed_destinations[lane].push_back(hot);
    end
    feed_weights = weights;
    feed_gap_max = 2;
    feed_depth = 2;
    feeding = 1;
    lowest = 65535;
    for (int n = 0; n < 24; n++) begin
      for (int lane = 6; lane < 8; lane++) begin
        for (int k = 0; k < 3; k++) begin
          queue_record(lane, model.generate_record(model.chance(50) ? KIND_ACK_RANDOM : KIND_ACK_BAD_HASH, quiet), quiet, 3);
        end
      end
      csr_read_register(ON_THRESHOLD, data);
      if (data[15:0] < 16'd49 || data[15:0] > 16'd64) begin
        fail($sformatf("on-threshold %0d with base 64, floor 16 and off 48", data[15:0]));
      end
      if (int'(data[15:0]) < lowest) begin
        lowest = int'(data[15:0]);
      end
      wait_cycles(100);
    end
    expect_register(ON_THRESHOLD, 32'd49, 32'hFFFF, "on-threshold held at off + 1");
    csr_read_register(WINDOW_COOKIES, data);
    if (data == 0) begin
      fail("WINDOW_COOKIES 0 while cookies are issued");
    end
    expect_register(WINDOW_COMPLETIONS, 32'd0, 32'hFFFFFFFF, "no completions in the cookie flood");
    feed_stop();
    drain("floor below off");
    check_destination(quiet, "quiet destination");

    // no cookies raise it back to the base
    wait_cycles(2400);
    expect_register(ON_THRESHOLD, 32'd64, 32'hFFFF, "on-threshold back at the base");

    // off above the base
    csr_write_register(WINDOW, 32'd0);
    csr_write_register(OFF_THRESHOLD, 32'd100);
    wait_cycles(10);
    csr_read_register(ON_THRESHOLD, data);
    if (data[15:0] < 16'd101) begin
      fail($sformatf("on-threshold %0d below off 100 + 1", data[15:0]));
    end
    thresholds_mode_off();
    note($sformatf("on-threshold went down to %0d", lowest));
  endtask

  task automatic unvalidated_flood(input int bank);
    int target;
    int list [$];
    logic [31:0] data;
    longint accepts_before;
    int minimum;
    bit mode;

    target = model.new_destination(bank, MODE_OFF);
    list.push_back(target);
    csr_write_register(WINDOW, 32'd0);
    csr_write_register(OFF_THRESHOLD, 32'd50);
    csr_write_register(ON_BASE, 32'd1000);
    prewarm(list, 100);
    model.destination_mode_bit[target] = 0;
    check_destination(target, "before the unvalidated flood");

    // the lane's hysteresis says cookie mode while the stored bit is still clear
    csr_write_register(ON_BASE, 32'd80);
    csr_write_register(WINDOW, 32'd400);
    model.destination_mode[target] = MODE_ON;
    accepts_before = total_accepts();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int n = 0; n < 30; n++) begin
        queue_record(lane, model.generate_record(KIND_ACK_OLD_SLOT + model.random_below(4), target), target, 0);
      end
    end
    drain("unvalidated flood");
    wait_cycles(1000);
    model.destination_mode_bit[target] = 1;
    check_destination(target, "after the unvalidated flood");
    expect_accepts(accepts_before, 0, "unvalidated flood");
    expect_register(WINDOW_COMPLETIONS, 32'd0, 32'hFFFFFFFF, "completions after the unvalidated flood");
    expect_register(WINDOW_COOKIES, 32'd0, 32'hFFFFFFFF, "cookies after the unvalidated flood");

    // host completions: forwarded, delta -1, never a completion
    for (int lane = 0; lane < LANES; lane++) begin
      for (int n = 0; n < 10; n++) begin
        queue_record(lane, model.generate_record(model.chance(50) ? KIND_HOST_VALID : KIND_HOST_RANDOM, target), target, 0);
      end
    end
    drain("host completions");
    wait_cycles(1000);
    model.destination_mode_bit[target] = 0;
    check_destination(target, "after host completions");
    expect_accepts(accepts_before, 0, "host completions");
    expect_register(WINDOW_COMPLETIONS, 32'd0, 32'hFFFFFFFF, "completions after host completions");
    csr_write_register(WINDOW, 32'd0);
  endtask

  function automatic longint total_cookies();
    longint sum;

    sum = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      sum += statistic[lane][2];
    end
    return sum;
  endfunction

  // five cookies in one cycle weigh 640 at ratio 128, and 640 has bit 9 set, so two completions leave the
  // balance at -128 and the window must lower the level
  task automatic cookie_weight_window();
    int own [LANES];
    int list [$];
    longint cookies_before;
    longint accepts_before;
    longint window_start;
    longint cookies;
    longint completions;
    longint balance;
    int level;

    for (int lane = 0; lane < LANES; lane++) begin
      own[lane] = model.new_destination(lane, MODE_ANY);
      list.push_back(own[lane]);
    end

    // stored bits set, so with off 0 every later SYN gets a cookie whatever the level
    thresholds_mode_on();
    send_each_lane(own, KIND_SYN);
    send_each_lane(own, KIND_SYN);
    drain("cookie weight warm-up");
    set_destination_mode(list, MODE_ON);

    // An idle lane raises rec_ready every second cycle, and each transfer shifts that phase by one cycle.
    // Lanes out of step with lane 0 take one forwarded record, so the next records are taken together.
    @(posedge clk);
    for (int lane = 1; lane < LANES; lane++) begin
      if (rec_ready[lane] != rec_ready[0]) begin
        queue_record(lane, model.generate_record(KIND_OTHER, own[lane]), own[lane], 0);
      end
    end
    drain("cookie weight lane phase");

    // short windows first, so that the level stands at the base when the weighted window starts
    csr_write_register(RATIO, 32'd128);
    csr_write_register(ON_FLOOR, 32'd100);
    csr_write_register(ON_STEP, 32'd40);
    csr_write_register(ON_BASE, 32'd300);
    csr_write_register(WINDOW, 32'd32);
    wait_cycles(200);
    expect_register(ON_THRESHOLD, 32'd300, 32'hFFFF, "on-threshold before the weighted window");

    // one window with five cookies and two completions in the same cycle
    csr_write_register(WINDOW, 32'd1000);
    window_start = cycle;
    cookies_before = total_cookies();
    accepts_before = total_accepts();
    for (int lane = 0; lane < 7; lane++) begin
      queue_record(lane, model.generate_record(lane < 5 ? KIND_SYN : KIND_ACK_CURRENT, own[lane]), own[lane], 0);
    end
    drain("weighted window");
    cookies = total_cookies() - cookies_before;
    completions = total_accepts() - accepts_before;
    if (cookies != 5 || completions != 2) begin
      fail($sformatf("weighted window: %0d cookies and %0d completions, expected 5 and 2", cookies, completions));
    end
    for (int lane = 1; lane < 5; lane++) begin
      if (last_verdict_cycle[lane] != last_verdict_cycle[0]) begin
        fail($sformatf("weighted window: lane %0d cookie in cycle %0d, lane 0 in cycle %0d", lane,
                       last_verdict_cycle[lane], last_verdict_cycle[0]));
      end
    end

    // expected decision
    balance = 256 * completions - 128 * cookies;
    level = cookies > 0 && balance < 0 ? 260 : 300;
    wait_cycles(int'(window_start + 1010 - cycle));
    expect_register(ON_THRESHOLD, 32'(level), 32'hFFFF,
                    $sformatf("on-threshold after a window with balance %0d", balance));
    expect_register(WINDOW_COOKIES, 32'(cookies), 32'hFFFFFFFF, "cookies of the weighted window");
    expect_register(WINDOW_COMPLETIONS, 32'(completions), 32'hFFFFFFFF, "completions of the weighted window");
    thresholds_mode_off();
  endtask

  task automatic test_review();
    int bank;

    start_up();
    clear_irq_after_reset("start-up");
    load_random_key();
    set_slot(model.random_below(32));
    thresholds_mode_off();
    all_ready(100);
    bank = model.random_below(BANKS);

    hazard_cases(bank);
    merged_hazard(bank);
    stream_hysteresis((bank + 3) % BANKS);
    floor_below_off(bank);
    unvalidated_flood((bank + 2) % BANKS);
    cookie_weight_window();
    check_statistics("review before the sweep");

    sweep_hazard();
    foreach (model.destinations[d]) begin
      if (model.destination_count[d] > 0 && d != model.destinations.size() - 1) begin
        model.destination_count[d] = model.destination_count[d] / 2;
      end
    end
    check_all_destinations("every bucket halved once");
    epoch_spacing();
    check_statistics("review");
  endtask

  // A 1,500-cycle epoch halves once in 2,200 cycles. Its sweep ends about 510 cycles after the start,
  // so a timer that starts again too early halves a second time before the period is cleared.
  task automatic epoch_spacing();
    csr_write_register(EPOCH_PERIOD, 32'd1500);
    wait_cycles(2200);
    csr_write_register(EPOCH_PERIOD, 32'd0);
    wait_cycles(600);
    foreach (model.destinations[d]) begin
      model.destination_count[d] = model.destination_count[d] / 2;
    end
    check_all_destinations("one halving in 2200 cycles with EPOCH_PERIOD 1500");
  endtask

  // banks

  int touched [BANKS][$];
  bit mode_expected [BANKS][512];

  task automatic check_bucket(input int bank, input logic [35:0] index, input int count, input int mode,
                              input string what, input bit read_back = 0);
    int minimum;
    bit stored;

    debug_lookup(bank, index, minimum, stored, read_back);
    if (minimum != count || int'(stored) != mode) begin
      fail($sformatf("%s: bank %0d index %09h counts %0d mode %0d, expected %0d mode %0d", what, bank, index, minimum,
                     stored, count, mode));
    end
    if (read_back) begin
      expect_register(DEBUG_INDEX_LO, {7'd0, index[17:9], 7'd0, index[8:0]}, 32'h01FF01FF, {what, ", index low"});
      expect_register(DEBUG_INDEX_HI, {7'd0, index[35:27], 7'd0, index[26:18]}, 32'h01FF01FF, {what, ", index high"});
    end
  endtask

  function automatic logic [35:0] index_of(input int destination);
    return model.destinations[destination].index;
  endfunction

  function automatic int bank_of(input int destination);
    return model.destinations[destination].bank;
  endfunction

  task automatic check_count(input int destination, input int count, input int mode, input string what,
                             input bit read_back = 0);
    check_bucket(bank_of(destination), index_of(destination), count, mode, what, read_back);
  endtask

  // each sibling shares three rows with the base bucket, so every row holds the smallest counter of some
  // lookup and a row that is never written shows
  task automatic sibling_rows();
    int base [BANKS];
    int sibling [BANKS][4];
    int base_syns;
    int sibling_syns [BANKS][4];
    int lane;
    int total;
    int largest;
    int swap;
    int pick;

    thresholds_mode_off();
    lane = model.random_below(LANES);
    base_syns = 2;
    for (int bank = 0; bank < BANKS; bank++) begin
      base[bank] = model.new_destination(bank, MODE_OFF);
      touched[bank].push_back(base[bank]);
      sibling_syns[bank] = '{1, 2, 3, 5};
      for (int row = 3; row > 0; row--) begin
        pick = model.random_below(row + 1);
        swap = sibling_syns[bank][row];
        sibling_syns[bank][row] = sibling_syns[bank][pick];
        sibling_syns[bank][pick] = swap;
      end
      for (int row = 0; row < 4; row++) begin
        logic [35:0] index;
        index = index_of(base[bank]);
        index[9*row +: 9] = 9'(model.pick_bucket(bank, row, -1, -1));
        sibling[bank][row] = model.add_destination(bank, index, MODE_OFF);
      end
      for (int n = 0; n < base_syns; n++) begin
        queue_record(lane, model.syn_record(base[bank]), base[bank], 0);
        lane = (lane + 1) % LANES;
      end
      for (int row = 0; row < 4; row++) begin
        for (int n = 0; n < sibling_syns[bank][row]; n++) begin
          queue_record(lane, model.syn_record(sibling[bank][row]), sibling[bank][row], 0);
          lane = (lane + 3) % LANES;
        end
      end
    end
    drain("sibling rows");

    for (int bank = 0; bank < BANKS; bank++) begin
      total = 0;
      largest = 0;
      for (int row = 0; row < 4; row++) begin
        total += sibling_syns[bank][row];
        largest = sibling_syns[bank][row] > largest ? sibling_syns[bank][row] : largest;
      end
      check_count(base[bank], base_syns + total - largest, 0, "base bucket", 1);
      for (int row = 0; row < 4; row++) begin
        check_count(sibling[bank][row], sibling_syns[bank][row], 0, $sformatf("sibling in row %0d", row), 1);
      end
      for (int n = 0; n < 2; n++) begin
        check_count(model.new_destination(bank, MODE_OFF), 0, 0, "untouched bucket", 1);
      end
    end
  endtask

  // lane 4 takes four buckets of one bank across an odd on-threshold in four consecutive lookups, so one of
  // the crossings carries each tag and a minimum one short of the threshold shows as a forward
  task automatic odd_threshold_tags(input int bank);
    int target [4];

    csr_write_register(WINDOW, 32'd0);
    csr_write_register(OFF_THRESHOLD, 32'd2);
    csr_write_register(ON_BASE, 32'd3);
    expect_register(ON_THRESHOLD, 32'd3, 32'hFFFF, "odd on-threshold");

    foreach (target[k]) begin
      target[k] = model.new_destination(bank, MODE_OFF);
      touched[bank].push_back(target[k]);
      for (int n = 0; n < 2; n++) begin
        queue_record(4, model.syn_record(target[k]), target[k], 0);
      end
    end
    foreach (target[k]) begin
      model.destination_mode[target[k]] = MODE_ON;
      queue_record(4, model.syn_record(target[k]), target[k], 0);
    end
    drain("odd on-threshold");
    foreach (target[k]) begin
      model.destination_mode_bit[target[k]] = 1;
      check_destination(target[k], "odd on-threshold");
    end

    // back below off, so the later probes find the mode bits clear
    foreach (target[k]) begin
      for (int n = 0; n < 2; n++) begin
        queue_record(4, model.generate_record(KIND_RST, target[k]), target[k], 0);
      end
    end
    drain("odd on-threshold, cooled");
    foreach (target[k]) begin
      model.destination_mode[target[k]] = MODE_OFF;
      model.destination_mode_bit[target[k]] = 0;
      check_destination(target[k], "odd on-threshold, cooled");
    end
    thresholds_mode_off();
  endtask

  // flood of one bank
  task automatic fair_flood(input int bank);
    int flood [LANES];
    int weights [KINDS];
    longint window_start;
    int window;
    int count;
    longint gap;
    longint widest;

    thresholds_mode_off();
    set_weights(weights, 1, 0, 0, 0, 0, 0, 0);
    for (int lane = 0; lane < LANES; lane++) begin
      flood[lane] = model.new_destination(bank, MODE_OFF);
      feed_lane[lane] = 1;
      feed_destinations[lane].delete();
      feed_destinations[lane].push_back(flood[lane]);
      accept_log[lane].delete();
      worst_latency[lane] = 0;
    end
    feed_weights = weights;
    feed_gap_max = 0;
    feed_depth = 3;
    feeding = 1;
    window = 2400;
    wait_cycles(200);
    accept_logging = 1;
    window_start = cycle;
    wait_cycles(window);
    accept_logging = 0;
    feed_stop();
    drain("flood of one bank");

    for (int lane = 0; lane < LANES; lane++) begin
      count = 0;
      widest = 0;
      foreach (accept_log[lane][i]) begin
        if (accept_log[lane][i] >= window_start && accept_log[lane][i] < window_start + window) begin
          count++;
        end
        if (i > 0) begin
          gap = accept_log[lane][i] - accept_log[lane][i - 1];
          widest = gap > widest ? gap : widest;
        end
      end
      note($sformatf("bank %0d flood: lane %0d took %0d records, widest gap %0d, slowest verdict %0d cycles", bank, lane,
                     count, widest, worst_latency[lane]));
      if (count < window / 8 - 4) begin
        fail($sformatf("bank %0d flood: lane %0d took %0d records in %0d cycles", bank, lane, count, window));
      end
      if (widest > FLOOD_GAP_LIMIT || worst_latency[lane] > FLOOD_LATENCY_LIMIT) begin
        fail($sformatf("bank %0d flood: lane %0d waited %0d cycles between records, verdict after up to %0d cycles",
                       bank, lane, widest, worst_latency[lane]));
      end
    end
    accept_logging = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      accept_log[lane].delete();
      check_count(flood[lane], model.destination_count[flood[lane]], 0, "flood bucket");
    end
  endtask

  // grant order of the bank arbiter, timed from the record transfers
  task automatic arbitrate(input int last, input bit member [LANES], output int wait_cycles_of [LANES]);
    bit pending [LANES];
    bit granted [LANES];
    longint start;
    longint now;
    int left;
    int pick;

    start = -1;
    left = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      granted[lane] = 0;
      wait_cycles_of[lane] = 0;
      if (member[lane]) begin
        left++;
        if (start < 0 || last_accept_cycle[lane] < start) begin
          start = last_accept_cycle[lane];
        end
      end
    end
    now = start;
    while (left > 0) begin
      pick = -1;
      for (int step = 1; step <= 9 && pick < 0; step++) begin
        int requester;
        requester = (last + step) % 9;
        if (requester < LANES && member[requester] && !granted[requester] && last_accept_cycle[requester] <= now) begin
          pick = requester;
        end
      end
      if (pick >= 0) begin
        granted[pick] = 1;
        wait_cycles_of[pick] = int'(now - last_accept_cycle[pick]);
        last = pick;
        left--;
      end
      now++;
    end
  endtask

  // lone grant, then several lanes at once
  task automatic resume_order(input int bank, input int trials, inout int checked);
    int target [LANES];
    int lead;
    bit member [LANES];
    int members;
    longint when;
    longint lead_latency;
    longint latency;
    int wait_expected [LANES];

    for (int lane = 0; lane < LANES; lane++) begin
      target[lane] = model.new_destination(bank, MODE_OFF);
    end
    for (int trial = 0; trial < trials; trial++) begin
      lead = model.random_below(LANES);
      members = 0;
      while (members < 2) begin
        members = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          member[lane] = model.chance(50);
          members += int'(member[lane]);
        end
      end
      when = cycle + 8;
      queue_at(lead, model.syn_record(target[lead]), target[lead], when);
      drain("lone request");
      lead_latency = last_verdict_cycle[lead] - last_accept_cycle[lead];
      if (lead_latency != VERDICT_LATENCY) begin
        fail($sformatf("bank %0d: lone verdict of lane %0d after %0d cycles, expected %0d", bank, lead, lead_latency,
                       VERDICT_LATENCY));
      end

      when = cycle + 8;
      for (int lane = 0; lane < LANES; lane++) begin
        if (member[lane]) begin
          queue_at(lane, model.syn_record(target[lane]), target[lane], when);
        end
      end
      drain("requests together");
      arbitrate(lead, member, wait_expected);
      checked++;
      for (int lane = 0; lane < LANES; lane++) begin
        if (member[lane]) begin
          latency = last_verdict_cycle[lane] - last_accept_cycle[lane];
          if (latency != lead_latency + wait_expected[lane]) begin
            fail($sformatf("bank %0d: after lane %0d, lane %0d verdict after %0d cycles, expected %0d", bank, lead, lane,
                           latency, lead_latency + wait_expected[lane]));
          end
        end
      end
    end
  endtask

  // a ladder of nine records crosses the on-threshold on its fifth and counts 4 with the stored bit set on its
  // eighth, and since 9 is 1 modulo 4 the ladders of a lane meet both on every tag
  task automatic mode_bits();
    int ladder [LANES][BANKS];
    int warm [BANKS][LANES];
    int cooled [BANKS][2];
    int owner;
    int bank;
    logic [35:0] index;

    csr_write_register(WINDOW, 32'd0);
    csr_write_register(OFF_THRESHOLD, 32'd3);
    csr_write_register(ON_BASE, 32'd5);
    expect_register(ON_THRESHOLD, 32'd5, 32'hFFFF, "on-threshold for the mode bits");
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < 512; i++) begin
        mode_expected[b][i] = 0;
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < BANKS; k++) begin
        bank = (lane + 3 * k) % BANKS;
        ladder[lane][k] = ladder_destination(bank, lane);
        touched[bank].push_back(ladder[lane][k]);
        index = index_of(ladder[lane][k]);
        mode_expected[bank][index[8:0]] = 1;
        for (int n = 1; n <= 5; n++) begin
          model.destination_mode[ladder[lane][k]] = n >= 5 ? MODE_ON : MODE_OFF;
          queue_record(lane, model.syn_record(ladder[lane][k]), ladder[lane][k], 0);
        end
        for (int n = 0; n < 2; n++) begin
          queue_record(lane, model.generate_record(KIND_RST, ladder[lane][k]), ladder[lane][k], 0);
        end
        for (int n = 0; n < 2; n++) begin
          queue_record(lane, model.syn_record(ladder[lane][k]), ladder[lane][k], 0);
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int b = 0; b < BANKS; b++) begin
        warm[b][lane] = model.new_destination(b, MODE_OFF);
        for (int n = 0; n < 4; n++) begin
          queue_record(lane, model.syn_record(warm[b][lane]), warm[b][lane], 0);
        end
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int j = 0; j < 2; j++) begin
        owner = (b + 1 + 4 * j) % LANES;
        cooled[b][j] = model.new_destination(b, MODE_OFF);
        touched[b].push_back(cooled[b][j]);
        for (int n = 1; n <= 7; n++) begin
          model.destination_mode[cooled[b][j]] = n >= 5 ? MODE_ON : MODE_OFF;
          queue_record(owner, model.syn_record(cooled[b][j]), cooled[b][j], 0);
        end
        for (int n = 0; n < 5; n++) begin
          queue_record(owner, model.generate_record(KIND_RST, cooled[b][j]), cooled[b][j], 0);
        end
      end
    end
    drain("mode bits");
    wait_cycles(20);

    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < BANKS; k++) begin
        check_count(ladder[lane][k], 5, 1, $sformatf("ladder of lane %0d", lane));
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        check_count(warm[b][lane], 4, 0, $sformatf("bucket below on of lane %0d", lane));
      end
      for (int j = 0; j < 2; j++) begin
        check_count(cooled[b][j], 2, 0, "bucket back below off");
      end
    end

    // every mode bit, read through the action of a probe
    csr_write_register(OFF_THRESHOLD, 32'd1);
    csr_write_register(ON_BASE, 32'd1000);
    expect_register(ON_THRESHOLD, 32'd1000, 32'hFFFF, "on-threshold for the mode probes");
    probe_every_bucket("every mode bit");
  endtask

  // one SYN into every counter of every bank
  task automatic probe_every_bucket(input string what);
    int probe;
    int bank;
    logic [8:0] bucket;

    for (int step = 0; step < 512; step++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        bank = (lane + step) % BANKS;
        bucket = 9'(8 * (step / 8) + lane);
        probe = model.add_destination(bank, {4{bucket}}, mode_expected[bank][bucket] ? MODE_ON : MODE_OFF);
        queue_record(lane, model.syn_record(probe), probe, 0);
      end
    end
    drain(what);
  endtask

  // row 0 index with bits 8:6 given, so that the set mode bits of a bank differ in those bits
  function automatic int ladder_destination(input int bank, input int high);
    logic [35:0] index;
    int bucket;

    for (int row = 1; row < 4; row++) begin
      index[9*row +: 9] = 9'(model.pick_bucket(bank, row, -1, -1));
    end
    bucket = (high << 6) | model.random_below(64);
    for (int attempt = 0; attempt < 64 && model.bucket_used[bank][0][bucket]; attempt++) begin
      bucket = (high << 6) | model.random_below(64);
    end
    index[8:0] = 9'(bucket);
    return model.add_destination(bank, index, MODE_OFF);
  endfunction

  // one set bit for each middle and low field of every bank, with a high field that moves on each pass, so a
  // write that reaches another bit of the table shows in the probes
  task automatic mode_walk(input int pass);
    int bank;
    int pair;
    int setter;
    logic [8:0] bucket;

    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < 512; i++) begin
        mode_expected[b][i] = 0;
      end
    end
    thresholds_mode_on();
    for (int step = 0; step < 64; step++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        bank = (lane + step) % BANKS;
        pair = 8 * (step / 8) + lane;
        bucket = 9'((((pair + bank + 3 * pass) % 8) << 6) | pair);
        mode_expected[bank][bucket] = 1;
        setter = model.add_destination(bank, {4{bucket}}, MODE_ON);
        queue_record(lane, model.syn_record(setter), setter, 0);
      end
    end
    drain("mode walk");
    wait_cycles(20);

    csr_write_register(OFF_THRESHOLD, 32'd1);
    csr_write_register(ON_BASE, 32'd1000);
    probe_every_bucket($sformatf("mode walk %0d", pass));

    core_reset(16);
    wait_sketch_ready("mode walk");
    load_random_key();
  endtask

  task automatic test_banks();
    int checked;

    start_up();
    clear_irq_after_reset("start-up");
    load_random_key();
    set_slot(model.random_below(32));
    all_ready(100);

    sibling_rows();
    odd_threshold_tags(4);
    fair_flood(6);
    fair_flood(0);
    checked = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      resume_order(bank, bank == 6 ? 12 : 3, checked);
    end
    note($sformatf("%0d round-robin trials checked", checked));
    mode_bits();
    check_statistics("banks before rst_n");

    // minimum rst_n
    core_reset(16);
    wait_sketch_ready("banks after rst_n");
    for (int b = 0; b < BANKS; b++) begin
      foreach (touched[b][i]) begin
        check_count(touched[b][i], 0, 0, "touched bucket after rst_n");
      end
      for (int n = 0; n < 2; n++) begin
        check_bucket(b, {9'(model.random32()), 9'(model.random32()), 9'(model.random32()), 9'(model.random32())}, 0, 0,
                     "random bucket after rst_n");
      end
    end

    // a leftover count or mode bit turns a probe into a cookie
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < 512; i++) begin
        mode_expected[b][i] = 0;
      end
    end
    load_random_key();
    csr_write_register(OFF_THRESHOLD, 32'd1);
    csr_write_register(ON_BASE, 32'd2);
    expect_register(ON_THRESHOLD, 32'd2, 32'hFFFF, "on-threshold for the probes");
    probe_every_bucket("every bucket after rst_n");
    check_statistics("banks before the mode walk");
    core_reset(16);
    wait_sketch_ready("before the mode walk");
    load_random_key();
    for (int pass = 0; pass < 2; pass++) begin
      mode_walk(pass);
    end
    check_statistics("banks");
  endtask

  // saturation

  task automatic saturation_step(input int destination, input int kind, input int mode, input int count,
                                 input int mode_bit, input string what);
    model.destination_mode[destination] = mode;
    queue_record(0, model.generate_record(kind, destination), destination, 0);
    drain(what);
    wait_cycles(10);
    model.destination_mode_bit[destination] = mode_bit;
    if (model.destination_count[destination] != count) begin
      fail($sformatf("model: %s counts %0d, expected %0d", what, model.destination_count[destination], count));
    end
    check_count(destination, count, mode_bit, what);
  endtask

  // with off at 65534 the on-threshold is 65535, so only a saturated bucket turns cookie mode on
  task automatic test_saturation();
    int target;
    int list [$];
    int weights [KINDS];
    longint start;
    longint total;
    longint start_cycle;

    start_up();
    clear_irq_after_reset("start-up");
    load_random_key();
    set_slot(model.random_below(32));
    thresholds_mode_off();
    expect_register(ON_THRESHOLD, 32'd65535, 32'hFFFF, "on-threshold with off 65534");
    all_ready(100);
    target = model.new_destination(0, MODE_ANY);
    list.push_back(target);

    // eight lanes merge on one bucket until it has passed 65535
    set_weights(weights, 1, 0, 0, 0, 0, 0, 0);
    start = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      start += accepted[lane];
    end
    start_cycle = cycle;
    feed_all(list, weights, 0);
    do begin
      @(posedge clk);
      total = -start;
      for (int lane = 0; lane < LANES; lane++) begin
        total += accepted[lane];
      end
    end while (total < 65535 + 256);
    feed_stop();
    drain("flood to saturation");
    note($sformatf("%0d SYNs into one bucket in %0d cycles", total, cycle - start_cycle));
    wait_cycles(10);
    model.destination_mode_bit[target] = 1;
    check_count(target, 65535, 1, "bucket flooded past 65535");

    // hysteresis at the top of the range, one record at a time
    saturation_step(target, KIND_SYN, MODE_ON, 65535, 1, "SYN on the saturated bucket");
    saturation_step(target, KIND_RST, MODE_ON, 65534, 1, "RST down to off");
    saturation_step(target, KIND_ACK_RANDOM, MODE_ON, 65534, 1, "invalid ACK at off");
    saturation_step(target, KIND_RST, MODE_OFF, 65533, 0, "RST below off");
    saturation_step(target, KIND_ACK_RANDOM, MODE_OFF, 65533, 0, "invalid ACK below off");
    saturation_step(target, KIND_SYN, MODE_OFF, 65534, 0, "SYN below on");
    saturation_step(target, KIND_SYN, MODE_ON, 65535, 1, "SYN up to on");
    saturation_step(target, KIND_SYN, MODE_ON, 65535, 1, "SYN past on");
    check_statistics("saturation");
  endtask

  // lone mode requests

  // A mode request is queued at the decision in T+37 and waits 8 cycles, so its first beat may be at the lane's
  // pins from T+45. A lookup of the lane to the same bank sent in T+45 goes ahead of it, and it then waits at most
  // one credit round trip.
  localparam int MODE_QUEUED = 37;
  localparam int MODE_WAIT = 8;
  localparam int LOOKUP_SENT = 26;
  localparam int CREDIT_ROUND_TRIP = 7;
  localparam int LONE_EARLIEST = MODE_QUEUED + MODE_WAIT;
  localparam int LONE_LATEST = LONE_EARLIEST + CREDIT_ROUND_TRIP;
  localparam int OWN_OFFSET = LONE_EARLIEST - LOOKUP_SENT;
  localparam int LONE_ON = 10;

  task automatic wait_taken(input int lane, output longint when);
    longint taken_before;

    taken_before = accepted[lane];
    for (int waited = 0; accepted[lane] == taken_before && waited < 100; waited++) begin
      @(posedge clk);
    end
    when = accepted[lane] == taken_before ? -1 : last_accept_cycle[lane];
  endtask

  // a bucket of another counter in rows 1 to 3, so with the same mode bit
  function automatic int mode_sibling(input int destination, input int mode);
    logic [35:0] index;

    index = index_of(destination);
    for (int row = 1; row < 4; row++) begin
      index[9*row +: 9] = 9'(model.pick_bucket(bank_of(destination), row, -1, -1));
    end
    return model.add_destination(bank_of(destination), index, mode);
  endfunction

  // The lane's SYN takes the trigger bucket to the on-threshold, and the lane looks up neither it nor the probe
  // bucket again. The other lanes' SYNs to the probe bucket count inside the hysteresis band, so they are
  // forwarded while the bit is clear and get a cookie once it is set. With ahead given, a SYN to another bank goes
  // one record interval earlier, so that its request is still queued when this one comes.
  task automatic lone_mode_trial(input int lane, input int ahead, input int trigger, input int probe, input int own);
    // An idle lane takes a record in the cycle given or the next. No SYN may land on the own SYN's offset, 19,
    // since the two lookups would then meet at the bank.
    int offsets [6] = '{9, 13, 17, 27, 29, 33};
    longint ahead_start;
    longint start;
    longint own_offset;
    longint own_latency;
    int offset;
    int early;
    int late;
    string what;

    what = $sformatf("lone mode request of lane %0d", lane);
    if (ahead >= 0) begin
      what = {what, " behind another"};
    end
    ahead_start = -1;
    model.destination_mode[trigger] = MODE_ON;
    if (ahead >= 0) begin
      model.destination_mode[ahead] = MODE_ON;
      queue_at(lane, model.syn_record(ahead), ahead, cycle + 4);
      queue_record(lane, model.syn_record(trigger), trigger, 0);
      wait_taken(lane, ahead_start);
    end else begin
      queue_at(lane, model.syn_record(trigger), trigger, cycle + 4);
    end
    wait_taken(lane, start);
    if (start < 0 || (ahead >= 0 && start - ahead_start != RECORD_INTERVAL)) begin
      fail($sformatf("%s: SYNs taken in cycles %0d and %0d, the trial needs them %0d apart", what, ahead_start, start,
                     RECORD_INTERVAL));
      drain(what);
      return;
    end

    verdict_log.delete();
    queue_at(lane, model.syn_record(own), own, start + OWN_OFFSET - 1);
    log_verdicts = 1;
    foreach (offsets[k]) begin
      queue_at((lane + 1 + k) % LANES, model.syn_record(probe), probe, start + offsets[k] - 1);
    end
    log_verdicts = 0;
    drain(what);

    // own lookup of the bank in the first cycle the request may take
    own_offset = last_accept_cycle[lane] - start;
    own_latency = last_verdict_cycle[lane] - last_accept_cycle[lane];
    if (own_offset != OWN_OFFSET) begin
      fail($sformatf("%s: own SYN taken %0d cycles after the trigger, the trial needs %0d", what, own_offset,
                     OWN_OFFSET));
    end else if (own_latency != VERDICT_LATENCY) begin
      fail($sformatf("%s: own SYN %0d cycles after the trigger has its verdict after %0d cycles, expected %0d", what,
                     own_offset, own_latency, VERDICT_LATENCY));
    end

    // stored bit through the other lanes' SYNs
    early = 0;
    late = 0;
    foreach (verdict_log[i]) begin
      offset = int'(verdict_log[i].accept_cycle - start);
      if (offset + LOOKUP_SENT < LONE_EARLIEST) begin
        early++;
        if (verdict_log[i].alternative_taken) begin
          fail($sformatf("%s: lane %0d SYN %0d cycles after the trigger got a cookie, bit set before T+%0d", what,
                         verdict_log[i].lane, offset, LONE_EARLIEST));
        end
      end else if (offset + LOOKUP_SENT >= LONE_LATEST) begin
        late++;
        if (!verdict_log[i].alternative_taken) begin
          fail($sformatf("%s: lane %0d SYN %0d cycles after the trigger forwarded, bit still clear at T+%0d", what,
                         verdict_log[i].lane, offset, LONE_LATEST));
        end
      end
    end
    if (early == 0 || late == 0) begin
      fail($sformatf("%s: %0d SYNs before the earliest and %0d after the latest cycle of the request", what, early,
                     late));
    end
    verdict_log.delete();
  endtask

  // Each lane runs one request alone and one queued behind another, so that two queue entries are used. The
  // warm-up stays below on and queues no request, so the trials find the queues empty.
  task automatic lone_mode_requests();
    int single [LANES];
    int single_probe [LANES];
    int ahead [LANES];
    int behind [LANES];
    int behind_probe [LANES];
    int own [LANES];
    int triggers [$];
    int probes [$];
    int bank;

    csr_write_register(OFF_THRESHOLD, 32'd1);
    csr_write_register(ON_BASE, 32'(LONE_ON));
    expect_register(ON_THRESHOLD, 32'(LONE_ON), 32'hFFFF, "on-threshold for the lone mode requests");
    for (int lane = 0; lane < LANES; lane++) begin
      bank = (lane + 3) % BANKS;
      single[lane] = model.new_destination(bank, MODE_OFF);
      behind[lane] = model.new_destination(bank, MODE_OFF);
      own[lane] = model.new_destination(bank, MODE_OFF);
      ahead[lane] = model.new_destination((bank + 4) % BANKS, MODE_OFF);
      single_probe[lane] = mode_sibling(single[lane], MODE_OFF);
      behind_probe[lane] = mode_sibling(behind[lane], MODE_OFF);
      triggers = {triggers, single[lane], behind[lane], ahead[lane]};
      probes = {probes, single_probe[lane], behind_probe[lane]};
    end
    prewarm(triggers, LONE_ON - 1);
    prewarm(probes, 1);
    set_destination_mode(probes, MODE_ANY);

    for (int lane = 0; lane < LANES; lane++) begin
      lone_mode_trial(lane, -1, single[lane], single_probe[lane], own[lane]);
      lone_mode_trial(lane, ahead[lane], behind[lane], behind_probe[lane], own[lane]);
    end

    // counts untouched by the requests
    for (int lane = 0; lane < LANES; lane++) begin
      model.destination_mode_bit[single[lane]] = 1;
      check_destination(single[lane], "bucket after its lone mode request");
    end
    note($sformatf("lone mode requests of %0d lanes checked", LANES));
  endtask

  task automatic test_lone();
    start_up();
    load_random_key();
    set_slot(model.random_below(32));
    all_ready(100);
    lone_mode_requests();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "mixed": test_mixed();
      "keys": test_keys();
      "commit": test_commit();
      "resets": test_resets();
      "contention": test_contention();
      "review": test_review();
      "banks": test_banks();
      "saturation": test_saturation();
      "lone": test_lone();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // run

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    model = new(seed);

    clk = 1'b0;
    reg_clk = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cycle = 0;
    failures = 0;
    monitors_on = 0;
    core_in_reset = 1;
    register_in_reset = 1;
    reset_start_cycle = 0;
    reset_end_cycle = -1000;
    latency_constant = -1;
    latency_samples = 0;
    probe_cookies = 0;
    probe_forwards = 0;
    probe_order_errors = 0;
    accept_logging = 0;
    csr_ack_previous = 0;
    csr_req_previous = 0;
    csr_timeout_cycles = 400;
    csr_excuse_until = 0.0;
    for (int lane = 0; lane < LANES; lane++) begin
      rec_valid[lane] = 1'b0;
      rec_data[lane] = '0;
      vrd_ready[lane] = 1'b0;
      presenting[lane] = 0;
      gap_count[lane] = 0;
      accepted[lane] = 0;
      verdict_waiting[lane] = 0;
      verdict_first_cycle[lane] = 0;
      verdict_held[lane] = '0;
      ready_percent[lane] = 100;
      ready_level[lane] = 0;
      probe_seen_forward[lane] = 0;
      worst_latency[lane] = 0;
    end
    model_core_reset();
    clk_high_ns = real'(int'(period_ns * 500.0)) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    reg_clk_offset_ns = real'(model.random_range(50, 3950)) / 1000.0;
    case (test_name)
      "workload": watchdog_ns = 40000.0;
      "review": watchdog_ns = 200000.0;
      "banks": watchdog_ns = 300000.0;
      "saturation": watchdog_ns = 100000.0;
      default: watchdog_ns = 150000.0;
    endcase
    note($sformatf("test %s seed %0d clk %0.3f ns reg_clk phase %0.3f ns", test_name, seed, period_ns,
                   reg_clk_offset_ns));

    fork
      forever begin
        #(clk_high_ns) clk = 1'b1;
        #(clk_low_ns) clk = 1'b0;
      end
      begin
        #(reg_clk_offset_ns);
        forever begin
          #2.0 reg_clk = 1'b1;
          #2.0 reg_clk = 1'b0;
        end
      end
      begin
        #(watchdog_ns);
        $display("BENCH FAIL watchdog after %0.0f ns in test %s", watchdog_ns, test_name);
        $finish;
      end
      begin
        run_test();
        failures += model.errors;
        if (failures == 0) begin
          $display("BENCH PASS");
        end else begin
          $display("BENCH FAIL %0d errors", failures);
        end
        $finish;
      end
    join_none
  end

endmodule
