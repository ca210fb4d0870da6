`timescale 1ns/1ps

module sfm_lane_tb;
  import sfm_lane_pkg::*;

  // the lane's default, which the sign-off runs keep. make test-lane-four builds the bench with four engines
`ifdef SFM_LANE_TB_FOUR_ENGINES
  localparam int SIPHASH_ENGINES = 4;
`else
  localparam int SIPHASH_ENGINES = 3;
`endif

  localparam int INTERVAL = (20 + SIPHASH_ENGINES - 1) / SIPHASH_ENGINES;
  localparam int MAX_RECORDS = 16384;
  localparam int TRACE = 256;
  localparam int CONTENTION_WINDOW = 64;
  // lookup cycles of a request entering its pending slot and of its response at the lookup_rsp pins
  localparam int SLOT_CYCLES = 3;
  localparam int RESPONSE_CYCLES = 7;
  // first beats at the lane pins after the record's transfer without contention
  localparam int REQUEST_LATENCY = 26;
  localparam int VERDICT_LATENCY = 39;
  // response bus registers, capture buffer, response register, decision, events and verdict register
  localparam int RESPONSE_TO_VERDICT = VERDICT_LATENCY - REQUEST_LATENCY - RESPONSE_CYCLES;
  localparam logic [31:0] RESET_WORD = 32'h5a5a5a5a;
  localparam int WATCHDOG_CYCLES = 200000;
  // cycle of a credit at the lookup_credit pins
  localparam int CREDIT_CYCLES = 4;
  // a credit is usable two cycles after its pulse, so with four engines a stream to one bank waits for its
  // credit and the bench excuses those waits and the intervals they stretch
  localparam bit CREDIT_BOUND = CREDIT_CYCLES + 2 > INTERVAL;
  // the top's verdict buffer takes a verdict with its second beat and shows it at its port a cycle later, and
  // vrd_credit follows the transfer there by one more
  localparam int DRAIN_CYCLES = 3;

  typedef logic [7:0] message_bytes_t [32];

  typedef struct packed {
    logic [207:0]  data;
    logic [31:0]   transfer_cycle;
    record_class_t record_class;
    logic          ipv6_handshake;
    logic [1:0]    delta;
    logic          cookie_valid;
    logic          enabled;
    logic [31:0]   cookie;
    logic [15:0]   mss;
    logic [2:0]    bank;
    logic [35:0]   index;
    logic          expected_known;
    logic [71:0]   expected;
    logic [31:0]   issue_cycle;
    logic [1:0]    tag;
    logic [31:0]   response_due;
  } record_t;

  typedef struct packed {
    logic [31:0] due;
    logic [2:0]  bank;
    logic [15:0] minimum;
    logic        mode;
    logic [1:0]  tag;
  } response_t;

  typedef struct packed {
    logic        valid;
    logic [35:0] index;
    logic [1:0]  delta;
    logic [1:0]  op;
    logic [1:0]  tag;
  } slot_t;

  typedef struct packed {
    logic [35:0] index;
    logic [1:0]  delta;
    logic [1:0]  op;
    logic [1:0]  tag;
  } request_t;

  typedef struct packed {
    logic [8:0]      mask;
    logic [7:0][1:0] tag;
    logic [15:0]     minimum;
    logic            mode;
  } bank_response_t;

  typedef struct packed {
    logic [31:0] due;
    logic [3:0]  requester;
    logic [35:0] index;
    logic [1:0]  delta;
    logic [1:0]  op;
    logic [1:0]  tag;
  } injection_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;
  int   break_check = 0;
  real  period_ns = 0.943;
  int   seed = 0;

  // the clock of +period_ns (sign-off adds the design's), else the design's 0.943 ns
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      period_ns = 0.943;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= WATCHDOG_CYCLES) begin
      $display("BENCH FAIL (time-out after %0d cycles)", cycle);
      $finish;
    end
  end

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("error at cycle %0d: %s", cycle, text);
    end
  endtask

  // reference SipHash-2-4
  function automatic logic [63:0] rotl64(input logic [63:0] value, input int amount);
    return (value << amount) | (value >> (64 - amount));
  endfunction

  function automatic logic [255:0] sip_round(input logic [255:0] state);
    logic [63:0] v0;
    logic [63:0] v1;
    logic [63:0] v2;
    logic [63:0] v3;
    {v3, v2, v1, v0} = state;
    v0 = v0 + v1;
    v1 = rotl64(v1, 13);
    v1 = v1 ^ v0;
    v0 = rotl64(v0, 32);
    v2 = v2 + v3;
    v3 = rotl64(v3, 16);
    v3 = v3 ^ v2;
    v0 = v0 + v3;
    v3 = rotl64(v3, 21);
    v3 = v3 ^ v0;
    v2 = v2 + v1;
    v1 = rotl64(v1, 17);
    v1 = v1 ^ v2;
    v2 = rotl64(v2, 32);
    return {v3, v2, v1, v0};
  endfunction

  function automatic logic [63:0] siphash24(input logic [127:0] key, input message_bytes_t data, input int length);
    logic [63:0]  v0;
    logic [63:0]  v1;
    logic [63:0]  v2;
    logic [63:0]  v3;
    logic [63:0]  block;
    logic [255:0] state;
    int           blocks;
    v0 = key[63:0] ^ 64'h736f6d6570736575;
    v1 = key[127:64] ^ 64'h646f72616e646f6d;
    v2 = key[63:0] ^ 64'h6c7967656e657261;
    v3 = key[127:64] ^ 64'h7465646279746573;
    blocks = length / 8 + 1;
    for (int b = 0; b < blocks; b++) begin
      block = '0;
      for (int i = 0; i < 8; i++) begin
        if (8 * b + i < length) begin
          block[8*i +: 8] = data[8*b+i];
        end
      end
      if (b == blocks - 1) begin
        block[63:56] = 8'(length);
      end
      v3 = v3 ^ block;
      state = sip_round(sip_round({v3, v2, v1, v0}));
      {v3, v2, v1, v0} = state;
      v0 = v0 ^ block;
    end
    v2 = v2 ^ 64'hff;
    state = sip_round(sip_round(sip_round(sip_round({v3, v2, v1, v0}))));
    {v3, v2, v1, v0} = state;
    return v0 ^ v1 ^ v2 ^ v3;
  endfunction

  function automatic message_bytes_t cookie_message(input logic [207:0] data, input logic [31:0] client_sequence,
                                                    input logic [7:0] last_byte);
    message_bytes_t bytes;
    for (int i = 0; i < 32; i++) begin
      bytes[i] = 8'd0;
    end
    for (int i = 0; i < 4; i++) begin
      bytes[i] = data[207 - 8*i -: 8];
      bytes[4+i] = data[175 - 8*i -: 8];
      bytes[12+i] = client_sequence[31 - 8*i -: 8];
    end
    bytes[8] = data[143:136];
    bytes[9] = data[135:128];
    bytes[10] = data[127:120];
    bytes[11] = data[119:112];
    bytes[16] = last_byte;
    return bytes;
  endfunction

  function automatic logic [23:0] cookie_hash(input logic [127:0] key, input logic [207:0] data,
                                              input logic [31:0] client_sequence, input logic [7:0] last_byte);
    logic [63:0] result;
    result = siphash24(key, cookie_message(data, client_sequence, last_byte), 17);
    if (break_check == 2) begin
      result[0] = ~result[0];
    end
    return result[23:0];
  endfunction

  function automatic logic [38:0] destination_hash(input logic [207:0] data);
    logic [47:0] value;
    logic [38:0] hash;
    value = {data[175:144], data[127:112]};
    for (int j = 0; j < 39; j++) begin
      hash[j] = 1'b0;
      for (int i = 0; i < 48; i++) begin
        hash[j] = hash[j] ^ (value[i] & sfm_h3_pkg::H3_MATRIX[j][i]);
      end
    end
    return hash;
  endfunction

  function automatic logic [2:0] table_index(input logic [15:0] mss);
    logic [15:0] entries [8];
    logic [2:0]  index;
    entries = '{16'd536, 16'd1024, 16'd1200, 16'd1300, 16'd1380, 16'd1440, 16'd1460, 16'd8960};
    index = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (mss >= entries[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [15:0] table_value(input logic [2:0] index);
    logic [15:0] entries [8];
    entries = '{16'd536, 16'd1024, 16'd1200, 16'd1300, 16'd1380, 16'd1440, 16'd1460, 16'd8960};
    return entries[index];
  endfunction

  function automatic logic [3:0] word_parity(input logic [31:0] word);
    return {^word[31:24], ^word[23:16], ^word[15:8], ^word[7:0]};
  endfunction

  // request beats
  function automatic logic [20:0] first_beat(input request_t request);
    return request.index[20:0];
  endfunction

  function automatic logic [20:0] second_beat(input request_t request);
    return {request.index[35:21], request.delta, request.op, request.tag};
  endfunction

  function automatic request_t join_beats(input logic [20:0] first, input logic [20:0] second);
    request_t request;
    request.index = {second[20:6], first};
    request.delta = second[5:4];
    request.op = second[3:2];
    request.tag = second[1:0];
    return request;
  endfunction

  // records
  localparam logic [7:0] FLAGS_SYN = 8'h02;
  localparam logic [7:0] FLAGS_ACK = 8'h10;
  localparam logic [7:0] FLAGS_SYN_ACK = 8'h12;
  localparam logic [7:0] FLAGS_RST = 8'h04;
  localparam logic [7:0] FLAGS_FIN_ACK = 8'h11;
  localparam logic [7:0] FLAGS_PSH_ACK = 8'h18;

  function automatic logic [207:0] make_record(input logic [31:0] source_address, input logic [31:0] destination_address,
                                               input logic [15:0] source_port, input logic [15:0] destination_port,
                                               input logic [31:0] sequence_number, input logic [31:0] acknowledgment,
                                               input logic [7:0] flags, input logic [15:0] mss, input logic ipv6,
                                               input logic host_completion);
    return {source_address, destination_address, source_port, destination_port, sequence_number, acknowledgment,
            flags, mss, ipv6, host_completion, 22'd0};
  endfunction

  // lane
  logic         rec_valid = 1'b0;
  logic [207:0] rec_data = '0;
  logic         rec_ready;
  logic         vrd_valid;
  logic [35:0]  vrd_data;
  logic         vrd_credit = 1'b0;
  logic         lookup_req_valid;
  logic [2:0]   lookup_req_bank;
  logic [20:0]  lookup_req_data;
  logic [7:0]        lookup_credit = '0;
  logic [7:0]        lookup_rsp_valid = '0;
  logic [7:0]        lookup_rsp_mask = '0;
  logic [7:0][1:0]   lookup_rsp_tag = '0;
  logic [7:0][15:0]  lookup_rsp_min = '0;
  logic [7:0]        lookup_rsp_mode = '0;
  logic [8:0]        bank_req_valid = '0;
  logic [8:0][20:0]  bank_req_data = '0;
  logic [7:0]        bank_credit;
  logic              bank_rsp_valid;
  logic [15:0]       bank_rsp_min;
  logic              bank_rsp_mode;
  logic [8:0]        bank_rsp_mask;
  logic [7:0][1:0]   bank_rsp_tag;
  logic              bank_ready;
  logic [31:0]  key_word = '0;
  logic [1:0]   key_index = '0;
  logic [3:0]   key_parity = '0;
  logic         key_write = 1'b0;
  logic         key_commit = 1'b0;
  logic [15:0]  cfg_on_threshold = 16'd2;
  logic [15:0]  cfg_off_threshold = 16'd0;
  logic [4:0]   cfg_slot = 5'd9;
  logic         cfg_cookie_inhibit = 1'b0;
  logic         cfg_halve_start = 1'b0;
  logic         cfg_sketch_ready = 1'b0;
  logic         event_cookie;
  logic         event_completion;
  logic [2:0]   stat_select = '0;
  logic [31:0]  stat_data;
  logic         key_fault;
  logic [3:0]   scan_out;

`ifdef SFM_LANE_TB_FOUR_ENGINES
  sfm_lane #(
    .SIPHASH_ENGINES (SIPHASH_ENGINES)
  ) dut (
`else
  sfm_lane dut (
`endif
    .clk                 (clk),
    .rst_n               (rst_n),
    .rec_valid           (rec_valid),
    .rec_data            (rec_data),
    .rec_ready           (rec_ready),
    .vrd_valid           (vrd_valid),
    .vrd_data            (vrd_data),
    .vrd_credit          (vrd_credit),
    .lookup_req_valid    (lookup_req_valid),
    .lookup_req_bank     (lookup_req_bank),
    .lookup_req_data     (lookup_req_data),
    .lookup_credit       (lookup_credit),
    .lookup_rsp_valid    (lookup_rsp_valid),
    .lookup_rsp_mask     (lookup_rsp_mask),
    .lookup_rsp_tag      (lookup_rsp_tag),
    .lookup_rsp_min      (lookup_rsp_min),
    .lookup_rsp_mode     (lookup_rsp_mode),
    .bank_req_valid      (bank_req_valid),
    .bank_req_data       (bank_req_data),
    .bank_credit         (bank_credit),
    .bank_rsp_valid      (bank_rsp_valid),
    .bank_rsp_min        (bank_rsp_min),
    .bank_rsp_mode       (bank_rsp_mode),
    .bank_rsp_mask       (bank_rsp_mask),
    .bank_rsp_tag        (bank_rsp_tag),
    .bank_ready          (bank_ready),
    .key_word            (key_word),
    .key_index           (key_index),
    .key_parity          (key_parity),
    .key_write           (key_write),
    .key_commit          (key_commit),
    .cfg_on_threshold    (cfg_on_threshold),
    .cfg_off_threshold   (cfg_off_threshold),
    .cfg_slot            (cfg_slot),
    .cfg_halve_start     (cfg_halve_start),
    .cfg_cookie_inhibit  (cfg_cookie_inhibit),
    .cfg_sketch_ready    (cfg_sketch_ready),
    .event_cookie        (event_cookie),
    .event_completion    (event_completion),
    .stat_select         (stat_select),
    .stat_data           (stat_data),
    .key_fault           (key_fault),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             (4'd0),
    .scan_out            (scan_out)
  );

  // top crossbars: the partition holds bank own_bank (+bank) and its lane is requester own_lane (+lane). The
  // bench plays the other seven banks and the other eight requesters of this one, and it drives the
  // crossbar wires between edges from the partition's registered outputs, as it drives every other input
  int own_bank = 0;
  int own_lane = 0;

  // engines alone, outside the lane. make test-lane defines SFM_LANE_TB_ENGINES, and the sign-off runs, which
  // allow one design instance, leave them out
`ifdef SFM_LANE_TB_ENGINES
  logic         vector_load = 1'b0;
  logic [119:0] vector_message = '0;
  logic [127:0] vector_key = '0;
  logic [63:0]  vector_previous;
  logic [63:0]  vector_current;
  logic         vector_previous_valid;
  logic         vector_current_valid;
  logic         vector_done;

  sfm_siphash_engine #(
    .MESSAGE_BYTES (15),
    .DIGEST_BITS   (64)
  ) u_vector_engine (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .load            (vector_load),
    .message         (vector_message),
    .key             (vector_key),
    .key_valid       (1'b1),
    .digest_previous (vector_previous),
    .digest_current  (vector_current),
    .previous_valid  (vector_previous_valid),
    .current_valid   (vector_current_valid),
    .done            (vector_done)
  );

  logic         engine_load = 1'b0;
  logic [135:0] engine_message = '0;
  logic [127:0] engine_key = '0;
  logic         engine_key_valid = 1'b0;
  logic [63:0]  engine_previous;
  logic [63:0]  engine_current;
  logic         engine_previous_valid;
  logic         engine_current_valid;
  logic         engine_done;

  sfm_siphash_engine #(
    .MESSAGE_BYTES (17),
    .DIGEST_BITS   (64)
  ) u_engine (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .load            (engine_load),
    .message         (engine_message),
    .key             (engine_key),
    .key_valid       (engine_key_valid),
    .digest_previous (engine_previous),
    .digest_current  (engine_current),
    .previous_valid  (engine_previous_valid),
    .current_valid   (engine_current_valid),
    .done            (engine_done)
  );
`endif

  // model state
  record_t      records [MAX_RECORDS];
  logic [207:0] source_queue [$];
  int           lookup_order [$];
  response_t    response_queue [$];
  int           drain_queue [$];
  logic [7:0]   credit_pulse [int];

  int records_sent = 0;
  int verdicts_received = 0;
  int last_transfer = -1;
  bit source_continuous = 1'b0;
  bit check_interval = 1'b0;
  bit check_latency = 1'b0;
  bit exact_interval = 1'b0;
  bit input_blocked = 1'b1;
  int shortest_latency = -1;
  int interval_checks = 0;
  int latency_checks = 0;
  int last_response_due [8] = '{default: 0};
  int last_delivery = -1000;
  int credit_delay = CREDIT_CYCLES;
  int credit_jitter = 0;
  int response_jitter = 0;
  int drain_delay = DRAIN_CYCLES;
  bit drain_stall = 1'b0;
  int vrd_outstanding = 0;
  int vrd_outstanding_peak = 0;
  int expected_tag = 0;
  int mode_requests = 0;
  int mode_alone = 0;
  int mode_carried = 0;
  bit [7:0] model_credit = 8'hff;
  int credit_time [8] = '{default: -100};
  int hold_count [8] = '{default: 0};
  bit [7:0] credit_withheld = '0;
  int last_issue = -1000;
  int last_issue_id = -1;
  int last_contention = -1000;
  int waiting_records = 0;
  int stretched_intervals = 0;
  int response_delay = RESPONSE_CYCLES;
  int bank_lookups [8] = '{default: 0};
  logic [40:0] mode_log [$];

  // the mode requests that decisions ask for, oldest first, each {op, bank, all four row indices}: a lookup
  // whose hysteresis result differs from its stored bit asks for one (specification, Mode requests)
  logic [40:0] mode_expected [$];
  int          mode_checks = 0;
  logic [35:0] mode_index_high = '0;
  logic [35:0] mode_index_low = '0;

  // vrd_data holds the last verdict's second beat between verdicts and is 0 after reset (interface, Partition
  // ports)
  int          reset_cycles = 0;
  bit          vrd_data_known = 1'b0;
  logic [35:0] vrd_data_expected = '0;

  // first beats on the lane's links, waiting for their second
  bit          request_open = 1'b0;
  int          request_cycle = 0;
  logic [2:0]  request_bank = '0;
  logic [20:0] request_first = '0;
  int          last_request = -1000;
  int          last_lookup = -1000;
  bit          verdict_open = 1'b0;
  int          verdict_cycle = 0;
  int          verdict_id = 0;
  logic [35:0] verdict_first = '0;
  int          last_verdict = -1000;
  int          verdict_before_last = -1000;
  int          request_beat_checks = 0;
  int          verdict_beat_checks = 0;
  int          spaced_verdicts = 0;
  int          credit_verdicts = 0;
  int          vrd_hold_checks = 0;
  int          vrd_zero_checks = 0;
  int          vrd_held_resets = 0;

  // per cycle: a mode request on the port, the credits the lane could use, and the last cycle so far with a
  // mode request or a credit held back by the bench
  bit         trace_mode [TRACE];
  int         trace_alone [TRACE];
  logic [7:0] trace_usable [TRACE];
  int         trace_contention [TRACE];

  logic [127:0] model_staged = {4{RESET_WORD}};
  logic [127:0] model_current = {4{RESET_WORD}};
  logic [127:0] model_previous = {4{RESET_WORD}};
  logic         model_current_valid = 1'b0;
  logic         model_previous_valid = 1'b0;
  logic         model_fault = 1'b0;

  int unsigned sketch_counter [8][4][512];
  logic        sketch_mode [8][512];

  // model of the partition's bank
  logic [8:0]     beat_open = '0;
  logic [20:0]    beat_first [9];
  slot_t          bank_request [9];
  int             request_record [9] = '{default: -1};
  slot_t          bank_slot [9];
  int             slot_record [9] = '{default: -1};
  int             own_lookup_id = -1;
  int             pick_start = 0;
  int             release_cycle = -1;
  int             halve_starts [$];
  logic [7:0]     credit_expected [int];
  bank_response_t response_expected [int];
  logic [15:0]    held_minimum = '0;
  logic           held_mode = 1'b0;
  bit             sketch_enable = 1'b0;
  bit             sketch_ready_next = 1'b0;
  logic [2:0]     sketch_ready_history = '0;

  // other requesters, and the bank's pins by cycle
  logic [7:0]     lane_credit = 8'hff;
  bit             debug_busy = 1'b0;
  logic [8:0]     second_open = '0;
  logic [20:0]    second_data [9];
  injection_t     injections [$];
  int             contention_rate = 0;
  int             response_noise = 10;
  logic [35:0]    hot_index [$];
  logic [35:0]    contention_index [4];
  bit             halve_pulse [int];
  logic [8:0]     request_log [int];
  logic [7:0]     credit_log [int];
  bank_response_t response_log [int];

  int bank_grants = 0;
  int merged_grants = 0;
  int lane_merges = 0;
  int debug_grants = 0;
  int mode_only_grants = 0;
  int choice_cycles = 0;
  int sweep_waits = 0;
  int halved_words = 0;
  int noise_responses = 0;
  int late_deliveries = 0;
  int coinciding_responses = 0;

  int tally [6];
  int cookie_events = 0;
  int completion_events = 0;
  int commit_cycle = -100;
  int commit_on_load = 0;
  int commit_before_load = 0;

  // model of a transferred record
  function automatic record_t classify(input logic [207:0] data, input int id);
    record_t     record;
    logic [7:0]  flags;
    logic [31:0] cookie;
    logic [31:0] sequence_less;
    logic [38:0] hash;
    logic [4:0]  cookie_slot;
    logic        slot_match;
    logic        match_current;
    logic        match_previous;
    logic [7:0]  last_byte;
    record = '0;
    record.data = data;
    record.transfer_cycle = 32'(cycle);
    flags = data[47:40];
    if (data[23]) begin
      record.record_class = CLASS_IPV6;
    end else if (flags[2]) begin
      record.record_class = CLASS_RST;
    end else if (flags[1] && !flags[4]) begin
      record.record_class = CLASS_SYN;
    end else if (flags[4] && !flags[1] && !flags[0]) begin
      record.record_class = data[22] ? CLASS_HOST_COMPLETION : CLASS_PURE_ACK;
    end else begin
      record.record_class = CLASS_OTHER;
    end
    record.ipv6_handshake = data[23] & flags[1] & ~flags[4];
    hash = destination_hash(data);
    record.bank = hash[2:0];
    record.index = hash[38:3];
    record.enabled = model_current_valid & ~model_fault & ~cfg_cookie_inhibit;
    if (record.record_class == CLASS_SYN) begin
      last_byte = {cfg_slot, table_index(data[39:24])};
      record.cookie = {last_byte, cookie_hash(model_current, data, data[111:80], last_byte)};
    end
    if (record.record_class == CLASS_PURE_ACK) begin
      cookie = data[79:48] - 32'd1;
      sequence_less = data[111:80] - 32'd1;
      cookie_slot = cookie[31:27];
      slot_match = (cookie_slot == cfg_slot) || (cookie_slot == cfg_slot - 5'd1);
      match_current = model_current_valid && cookie_hash(model_current, data, sequence_less, cookie[31:24]) == cookie[23:0];
      match_previous = model_previous_valid && cookie_hash(model_previous, data, sequence_less, cookie[31:24]) == cookie[23:0];
      record.cookie_valid = record.enabled & slot_match & (match_current | match_previous);
      record.mss = table_value(cookie[26:24]);
    end
    case (record.record_class)
      CLASS_SYN: record.delta = DELTA_PLUS;
      CLASS_RST: record.delta = DELTA_MINUS;
      CLASS_HOST_COMPLETION: record.delta = DELTA_MINUS;
      CLASS_PURE_ACK: record.delta = record.cookie_valid ? DELTA_MINUS : DELTA_ZERO;
      default: record.delta = DELTA_ZERO;
    endcase
    if (record.record_class == CLASS_IPV6) begin
      record.expected_known = 1'b1;
      record.expected = {ACTION_FORWARD, 22'(id), 32'd0, 16'd0};
    end
    return record;
  endfunction

  function automatic logic [71:0] expected_verdict(input record_t record, input int id, input int minimum, input logic mode);
    logic       cookie_mode;
    logic [1:0] action;
    cookie_mode = mode ? (minimum >= int'(cfg_off_threshold)) : (minimum >= int'(cfg_on_threshold));
    action = ACTION_FORWARD;
    if (record.record_class == CLASS_SYN && cookie_mode && record.enabled) begin
      action = ACTION_COOKIE;
    end
    if (record.record_class == CLASS_PURE_ACK) begin
      if (record.cookie_valid) begin
        action = ACTION_ACCEPT;
      end else if (cookie_mode && record.enabled) begin
        action = ACTION_DROP;
      end
    end
    return {action, 22'(id), (action == ACTION_COOKIE) ? record.cookie : 32'd0,
            (action == ACTION_ACCEPT) ? record.mss : 16'd0};
  endfunction

  // an IPv6 record issues in order without the request register, so its issue cycle follows from the record
  // before it
  task automatic settle_issue(input int id);
    int issue;
    for (int j = last_issue_id + 1; j < id; j++) begin
      if (records[j].record_class != CLASS_IPV6) begin
        fail($sformatf("record %0d: verdict before its lookup", j));
      end
      issue = int'(records[j].transfer_cycle) + REQUEST_LATENCY;
      if (issue <= last_issue) begin
        issue = last_issue + 1;
      end
      records[j].issue_cycle = 32'(issue);
      last_issue = issue;
      last_issue_id = j;
    end
  endtask

  // a lookup's decision asks to set or clear its bucket's stored bit where the hysteresis result differs from it
  function automatic void expect_mode_request(input record_t record, input int minimum, input logic mode);
    logic cookie_mode;
    cookie_mode = mode ? (minimum >= int'(cfg_off_threshold)) : (minimum >= int'(cfg_on_threshold));
    if (cookie_mode != mode) begin
      mode_expected.push_back({cookie_mode ? OP_MODE_SET : OP_MODE_CLEAR, record.bank, record.index});
    end
  endfunction

  // a mode request on the link must be, bit for bit, one that a decision asked for. the queue keeps one entry
  // for each stored bit (bank and row 0 index), and a newer request for the bit replaces the entry, so the
  // request that leaves also settles every older one for its bit. A lookup that carries a request shows its
  // own index, which may differ from the asking bucket in rows 1 to 3.
  task automatic check_mode_request(input logic [40:0] request, input bit carried);
    int found;
    found = -1;
    foreach (mode_expected[i]) begin
      if (found < 0 && (mode_expected[i] === request ||
                        (carried && mode_expected[i][40:36] === request[40:36] && mode_expected[i][8:0] === request[8:0]))) begin
        found = i;
      end
    end
    mode_checks++;
    mode_index_high |= request[35:0];
    mode_index_low |= ~request[35:0];
    if (found < 0) begin
      fail($sformatf("mode request op %0d bank %0d index %h, which no decision asked for", request[40:39],
                     request[38:36], request[35:0]));
      foreach (mode_expected[i]) begin
        if (mode_expected[i][38:36] == request[38:36] && mode_expected[i][8:0] == request[8:0]) begin
          $display("  asked for that bit: op %0d bank %0d index %h", mode_expected[i][40:39], mode_expected[i][38:36],
                   mode_expected[i][35:0]);
        end
      end
      return;
    end
    for (int i = found; i >= 0; i--) begin
      if (mode_expected[i][38:36] == request[38:36] && mode_expected[i][8:0] == request[8:0]) begin
        mode_expected.delete(i);
      end
    end
  endtask

  function automatic int delta_value(input logic [1:0] delta);
    return (delta == DELTA_PLUS) ? 1 : (delta == DELTA_MINUS) ? -1 : 0;
  endfunction

  // saturating update, minimum after it
  function automatic int update_bucket(input int bank, input logic [35:0] index, input int delta);
    int minimum;
    int value;
    minimum = 65535;
    for (int r = 0; r < 4; r++) begin
      value = int'(sketch_counter[bank][r][index[9*r +: 9]]) + delta;
      if (value < 0) begin
        value = 0;
      end
      if (value > 65535) begin
        value = 65535;
      end
      sketch_counter[bank][r][index[9*r +: 9]] = value;
      if (value < minimum) begin
        minimum = value;
      end
    end
    return minimum;
  endfunction

  function automatic int bucket_minimum(input int bank, input logic [35:0] index);
    int minimum;
    minimum = 65535;
    for (int r = 0; r < 4; r++) begin
      if (int'(sketch_counter[bank][r][index[9*r +: 9]]) < minimum) begin
        minimum = int'(sketch_counter[bank][r][index[9*r +: 9]]);
      end
    end
    return minimum;
  endfunction

  function automatic int bucket_maximum(input int bank, input logic [35:0] index);
    int maximum;
    maximum = 0;
    for (int r = 0; r < 4; r++) begin
      if (int'(sketch_counter[bank][r][index[9*r +: 9]]) > maximum) begin
        maximum = int'(sketch_counter[bank][r][index[9*r +: 9]]);
      end
    end
    return maximum;
  endfunction

  // other lanes, k = 0 to 6
  function automatic int other_lane(input int k);
    return (k < own_lane) ? k : k + 1;
  endfunction

  // lane lookup answered, at the lookup_rsp pins in cycle due
  function automatic void answer_lookup(input int id, input int minimum, input logic mode, input int due);
    records[id].response_due = 32'(due);
    records[id].expected = expected_verdict(records[id], id, minimum, mode);
    records[id].expected_known = 1'b1;
    expect_mode_request(records[id], minimum, mode);
  endfunction

  // word in this cycle's halving slot, or -1
  function automatic int halving_word();
    int offset;
    foreach (halve_starts[i]) begin
      offset = cycle - halve_starts[i] - 3;
      if (offset >= 0 && offset % 4 == 0 && offset / 4 < 128) begin
        return offset / 4;
      end
    end
    return -1;
  endfunction

  function automatic void halve_word(input int word);
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        sketch_counter[own_bank][r][4*word + c] = sketch_counter[own_bank][r][4*word + c] / 2;
      end
    end
  endfunction

  function automatic string response_text(input bank_response_t response);
    return $sformatf("mask %b tags %b min %0d mode %0d", response.mask, response.tag, response.minimum, response.mode);
  endfunction

  // one cycle of the bank: outputs checked, then the pick, then the whole requests, which enter their slots in
  // the next cycle, then the second beats that complete requests, then this cycle's first beats
  task automatic bank_step();
    request_t       request;
    logic [7:0]     credit;
    bank_response_t seen;
    bank_response_t expected;
    bank_response_t response;
    logic [8:0]     pending;
    logic [8:0]     merged;
    logic [35:0]    index;
    logic           set;
    logic           clear;
    bit             choice;
    bit             tags_match;
    int             pick;
    int             word;
    int             delta;
    int             minimum;

    seen = {bank_rsp_mask, bank_rsp_tag, bank_rsp_min, bank_rsp_mode};
    if (bank_req_valid != '0) begin
      request_log[cycle] = bank_req_valid;
    end
    if (bank_credit != '0) begin
      credit_log[cycle] = bank_credit;
    end
    if (bank_rsp_valid) begin
      response_log[cycle] = seen;
    end

    // reset, outputs 0 from its third cycle
    if (!rst_n) begin
      beat_open = '0;
      for (int i = 0; i < 9; i++) begin
        bank_request[i] = '0;
        request_record[i] = -1;
        bank_slot[i] = '0;
        slot_record[i] = -1;
      end
      pick_start = 0;
      release_cycle = -1;
      halve_starts.delete();
      credit_expected.delete();
      response_expected.delete();
      held_minimum = '0;
      held_mode = 1'b0;
      lane_credit = 8'hff;
      debug_busy = 1'b0;
      injections.delete();
      if (reset_cycles >= 3 && (bank_credit !== '0 || bank_rsp_valid !== 1'b0 || bank_ready !== 1'b0)) begin
        fail($sformatf("bank_credit %b, bank_rsp_valid %b, bank_ready %b during reset", bank_credit, bank_rsp_valid,
                       bank_ready));
      end
      return;
    end
    if (release_cycle < 0) begin
      release_cycle = cycle;
    end

    // outputs
    credit = credit_expected.exists(cycle) ? credit_expected[cycle] : 8'd0;
    credit_expected.delete(cycle);
    if (bank_credit !== credit) begin
      fail($sformatf("bank_credit %b, expected %b", bank_credit, credit));
    end
    lane_credit = lane_credit | (bank_credit & ~(8'd1 << own_lane));
    if (response_expected.exists(cycle)) begin
      expected = response_expected[cycle];
      response_expected.delete(cycle);
      tags_match = 1'b1;
      for (int i = 0; i < 8; i++) begin
        if (expected.mask[i] && bank_rsp_tag[i] !== expected.tag[i]) begin
          tags_match = 1'b0;
        end
      end
      if (bank_rsp_valid !== 1'b1 || bank_rsp_mask !== expected.mask || !tags_match ||
          bank_rsp_min !== expected.minimum || bank_rsp_mode !== expected.mode) begin
        fail($sformatf("bank response valid %b %s, expected %s", bank_rsp_valid, response_text(seen),
                       response_text(expected)));
      end
      held_minimum = expected.minimum;
      held_mode = expected.mode;
      if (expected.mask[8]) begin
        debug_busy = 1'b0;
      end
    end else if (bank_rsp_valid !== 1'b0) begin
      fail($sformatf("bank response valid %b %s, none expected", bank_rsp_valid, response_text(seen)));
      held_minimum = bank_rsp_min;
      held_mode = bank_rsp_mode;
    end else if (bank_rsp_min !== held_minimum || bank_rsp_mode !== held_mode) begin
      fail($sformatf("bank_rsp_min %0d mode %0d between responses, expected %0d mode %0d held", bank_rsp_min,
                     bank_rsp_mode, held_minimum, held_mode));
      held_minimum = bank_rsp_min;
      held_mode = bank_rsp_mode;
    end
    if (bank_ready !== (cycle >= release_cycle + 130)) begin
      fail($sformatf("bank_ready %b in cycle %0d after the reset, expected to rise in cycle 129", bank_ready,
                     cycle - release_cycle - 1));
    end

    // halving starts, ignored for 509 cycles after one
    while (halve_starts.size() > 0 && cycle > halve_starts[0] + 511) begin
      void'(halve_starts.pop_front());
    end
    if (cfg_halve_start && cycle > release_cycle + 129 &&
        (halve_starts.size() == 0 || cycle - halve_starts[$] >= 510)) begin
      halve_starts.push_back(cycle);
    end

    // arbitration
    for (int i = 0; i < 9; i++) begin
      pending[i] = bank_slot[i].valid;
    end
    word = halving_word();
    if (cycle <= release_cycle + 129 || word >= 0) begin
      if (word >= 0) begin
        halve_word(word);
        halved_words++;
      end
      if (pending != '0) begin
        sweep_waits++;
      end
    end else if (pending != '0) begin
      pick = 0;
      for (int k = 8; k >= 0; k--) begin
        if (pending[(pick_start + k) % 9]) begin
          pick = (pick_start + k) % 9;
        end
      end
      pick_start = (pick + 1) % 9;
      index = bank_slot[pick].index;
      merged = '0;
      response = '0;
      delta = 0;
      set = 1'b0;
      clear = 1'b0;
      choice = 1'b0;
      for (int i = 0; i < 9; i++) begin
        if (pending[i] && bank_slot[i].index == index) begin
          merged[i] = 1'b1;
          // a lookup, with or without an operation, is answered, and a mode request alone is not
          if (i == 8 || bank_slot[i].delta != DELTA_NO_LOOKUP) begin
            response.mask[i] = 1'b1;
            if (i < 8) begin
              delta += delta_value(bank_slot[i].delta);
              response.tag[i] = bank_slot[i].tag;
            end
          end
          if (i < 8 && bank_slot[i].op == OP_MODE_SET) begin
            set = 1'b1;
          end else if (i < 8 && bank_slot[i].op == OP_MODE_CLEAR) begin
            clear = 1'b1;
          end
        end else if (pending[i]) begin
          choice = 1'b1;
        end
      end
      minimum = update_bucket(own_bank, index, delta);
      if (set) begin
        sketch_mode[own_bank][index[8:0]] = 1'b1;
      end else if (clear) begin
        sketch_mode[own_bank][index[8:0]] = 1'b0;
      end
      response.minimum = 16'(minimum);
      response.mode = sketch_mode[own_bank][index[8:0]];
      if (merged[7:0] != '0) begin
        credit_expected[cycle + CREDIT_CYCLES - SLOT_CYCLES] = merged[7:0];
      end
      response_expected[cycle + RESPONSE_CYCLES - SLOT_CYCLES] = response;
      if (response.mask[own_lane] && slot_record[own_lane] >= 0) begin
        answer_lookup(slot_record[own_lane], minimum, response.mode, cycle + RESPONSE_CYCLES - SLOT_CYCLES);
      end
      for (int i = 0; i < 9; i++) begin
        if (merged[i]) begin
          bank_slot[i].valid = 1'b0;
          slot_record[i] = -1;
        end
      end
      bank_grants++;
      if ($countones(merged) > 1) begin
        merged_grants++;
      end
      if ($countones(merged) > 1 && merged[own_lane]) begin
        lane_merges++;
      end
      if (merged[8]) begin
        debug_grants++;
      end
      if (response.mask == '0) begin
        mode_only_grants++;
      end
      if (choice) begin
        choice_cycles++;
      end
    end

    // whole requests
    for (int i = 0; i < 9; i++) begin
      if (bank_request[i].valid) begin
        if (bank_slot[i].valid) begin
          fail($sformatf("requester %0d asks the bank while its slot is pending", i));
        end
        bank_slot[i] = bank_request[i];
        slot_record[i] = request_record[i];
      end
    end

    // second beats
    for (int i = 0; i < 9; i++) begin
      bank_request[i] = '0;
      request_record[i] = -1;
      if (beat_open[i]) begin
        request = join_beats(beat_first[i], bank_req_data[i]);
        bank_request[i] = {1'b1, request};
        request_record[i] = (i == own_lane) ? own_lookup_id : -1;
      end
    end

    // first beats
    for (int i = 0; i < 9; i++) begin
      if (bank_req_valid[i] && beat_open[i]) begin
        fail($sformatf("bank_req_valid[%0d] in the second beat of its request", i));
      end
      beat_first[i] = bank_req_data[i];
    end
    beat_open = bank_req_valid;
  endtask

  // pins sampled at the edge, once the first reset has acted: outputs are not judged before that
  bit judging = 1'b0;

  always @(posedge clk) begin
    // the lane's reset register follows rst_n one edge later, and the verdict register clears at the edge after
    // that, so from the third edge of a reset vrd_data reads 0 until the next verdict
    reset_cycles = rst_n ? 0 : reset_cycles + 1;
    if (reset_cycles >= 3) begin
      judging = 1'b1;
    end
    if (judging) begin
      sample_pins();
    end
    // the top's registered AND of all bank_ready, the bench's banks clearing with this one
    sketch_ready_next = sketch_enable && bank_ready;
  end

  task automatic sample_pins();
    int          id;
    int          due;
    int          slot;
    logic [2:0]  bank;
    logic [7:0]  usable;

    own_lookup_id = -1;
    sketch_ready_history = {sketch_ready_history[1:0], cfg_sketch_ready};
    if ($countones(lookup_rsp_valid & lookup_rsp_mask) > 1) begin
      coinciding_responses++;
    end
    if (rec_valid && rec_ready) begin
      if (input_blocked) begin
        fail("record transferred while the lane must refuse it");
      end
      // cfg_sketch_ready and rec_ready are both registered in the lane
      if (!sketch_ready_history[2]) begin
        fail("record taken before cfg_sketch_ready");
      end
      id = records_sent;
      records_sent++;
      records[id] = classify(rec_data, id);

      if (records[id].record_class != CLASS_IPV6) begin
        lookup_order.push_back(id);
      end
      if (check_interval && last_transfer >= 0 && source_continuous) begin
        interval_checks++;
        // lookups held up by contention can fill the context queue and hold off the next record
        if (cycle - last_transfer > INTERVAL && last_contention >= cycle - CONTENTION_WINDOW && !exact_interval) begin
          stretched_intervals++;
        end else if (cycle - last_transfer != INTERVAL) begin
          fail($sformatf("record interval %0d, expected %0d", cycle - last_transfer, INTERVAL));
        end
      end
      last_transfer = cycle;
      source_continuous = 1'b1;
      void'(source_queue.pop_front());
    end else if (!rec_valid) begin
      source_continuous = 1'b0;
    end

    // a credit pulse driven in cycle p reaches the lane's input register at the next edge, so the earliest
    // request that spends it is seen here in cycle p + 2
    if (lookup_credit[own_bank]) begin
      model_credit[own_bank] = 1'b1;
      credit_time[own_bank] = cycle;
    end
    for (int b = 0; b < 8; b++) begin
      usable[b] = model_credit[b] && credit_time[b] <= cycle - 2;
    end
    if (credit_withheld != 0) begin
      last_contention = cycle;
    end
    if (CREDIT_BOUND && lookup_order.size() > 0 &&
        int'(records[lookup_order[0]].transfer_cycle) + REQUEST_LATENCY + 1 < cycle) begin
      last_contention = cycle;
    end
    slot = cycle % TRACE;
    trace_mode[slot] = 1'b0;
    trace_alone[slot] = -1;
    trace_usable[slot] = usable;
    trace_contention[slot] = last_contention;

    // second beat of a request
    if (request_open) begin
      request_open = 1'b0;
      if (lookup_req_valid) begin
        fail("lookup_req_valid in two consecutive cycles");
      end
      if (reset_cycles < 3) begin
        take_request(request_cycle, request_bank, request_first, lookup_req_data);
      end
    end

    // first beat, which spends the credit
    if (lookup_req_valid) begin
      bank = lookup_req_bank;
      if (!usable[bank]) begin
        fail($sformatf("request to bank %0d without a credit", bank));
      end
      model_credit[bank] = 1'b0;
      if (bank == 3'(own_bank)) begin
        // credit from the partition's arbiter
        if (hold_count[bank] != 0) begin
          fail($sformatf("bench holds the credit of bank %0d, the partition's own", bank));
          hold_count[bank] = 0;
        end
      end else if (hold_count[bank] == 1) begin
        credit_withheld[bank] = 1'b1;
        hold_count[bank] = 0;
      end else begin
        if (hold_count[bank] > 1) begin
          hold_count[bank]--;
        end
        due = cycle + credit_delay + ((credit_jitter > 0) ? $urandom_range(credit_jitter) : 0);
        if (credit_pulse.exists(due)) begin
          credit_pulse[due] = credit_pulse[due] | (8'd1 << bank);
        end else begin
          credit_pulse[due] = 8'd1 << bank;
        end
      end
      request_open = 1'b1;
      request_cycle = cycle;
      request_bank = bank;
      request_first = lookup_req_data;
    end

    if (event_cookie) begin
      cookie_events++;
    end
    if (event_completion) begin
      completion_events++;
    end
    if (scan_out != 4'd0) begin
      fail("scan_out is not tied low");
    end

    // verdict beats
    if (reset_cycles >= 3) begin
      if (vrd_valid) begin
        fail("verdict during reset");
      end
      verdict_open = 1'b0;
      vrd_data_known = 1'b1;
      vrd_data_expected = '0;
    end
    if (verdict_open) begin
      verdict_open = 1'b0;
      if (vrd_valid) begin
        fail("vrd_valid in two consecutive cycles");
      end
      vrd_data_known = 1'b1;
      vrd_data_expected = vrd_data;
      take_verdict(verdict_id, verdict_cycle, verdict_first, vrd_data);
    end else if (!vrd_valid && vrd_data_known) begin
      if (vrd_data !== vrd_data_expected) begin
        fail($sformatf("vrd_data %h between verdicts, expected %h, %s", vrd_data, vrd_data_expected,
                       (vrd_data_expected == '0) ? string'("0 after reset") : string'("the last second beat")));
      end
      if (vrd_data_expected == '0) begin
        vrd_zero_checks++;
      end else begin
        vrd_hold_checks++;
      end
    end
    if (vrd_valid) begin
      vrd_outstanding++;
      if (vrd_outstanding > vrd_outstanding_peak) begin
        vrd_outstanding_peak = vrd_outstanding;
      end
      if (vrd_outstanding > 2) begin
        fail("verdict sent while the verdict buffer is full");
      end
      drain_queue.push_back(cycle + drain_delay);
      verdict_open = 1'b1;
      verdict_cycle = cycle;
      verdict_id = verdicts_received;
      verdict_first = vrd_data;
      verdicts_received++;
    end

    bank_step();
  endtask

  // a lane request rebuilt from its beats, the first in cycle issue
  task automatic take_request(input int issue, input logic [2:0] bank, input logic [20:0] first,
                              input logic [20:0] second);
    request_t  request;
    request_t  expected;
    response_t response;
    int        id;
    int        minimum;
    int        due;
    int        earliest;
    int        ready;
    logic      mode;
    request = join_beats(first, second);
    if (request.delta != DELTA_NO_LOOKUP) begin
      if (lookup_order.size() == 0) begin
        fail("lookup without a record");
        last_request = issue;
        return;
      end
      id = lookup_order.pop_front();
      bank_lookups[bank]++;
      expected.index = records[id].index;
      expected.delta = records[id].delta;
      expected.op = request.op;
      expected.tag = 2'(expected_tag);
      expected_tag = (expected_tag + 1) % 4;
      request_beat_checks++;
      if (bank !== records[id].bank || first !== first_beat(expected) || second !== second_beat(expected)) begin
        fail($sformatf("record %0d: lookup to bank %0d with beats %h %h (index %h delta %0d tag %0d), expected bank %0d with %h %h (index %h delta %0d tag %0d)",
                       id, bank, first, second, request.index, request.delta, request.tag, records[id].bank,
                       first_beat(expected), second_beat(expected), expected.index, expected.delta, expected.tag));
      end
      settle_issue(id);
      if (check_latency) begin
        earliest = int'(records[id].transfer_cycle) + REQUEST_LATENCY;
        if (earliest <= last_issue) begin
          earliest = last_issue + 1;
        end
        // the second beat of the request before keeps the link
        if (earliest <= last_request + 1) begin
          earliest = last_request + 2;
        end
        if (issue < earliest) begin
          fail($sformatf("record %0d: request %0d cycles after the transfer, expected at least %0d", id,
                         issue - int'(records[id].transfer_cycle), earliest - int'(records[id].transfer_cycle)));
        end
        if (issue > int'(records[id].transfer_cycle) + REQUEST_LATENCY) begin
          waiting_records++;
        end
        // a lookup may wait only while a mode request's beats hold the request register, or while its bank's
        // credit is out shortly after a mode request or a credit held back
        for (int c = earliest; c < issue; c++) begin
          if (issue - c >= TRACE) begin
            fail($sformatf("record %0d: request waited %0d cycles", id, issue - earliest));
            break;
          end
          if (!trace_mode[c % TRACE] && (trace_usable[c % TRACE][bank] ||
              (!CREDIT_BOUND && trace_contention[c % TRACE] < c - CONTENTION_WINDOW))) begin
            fail($sformatf("record %0d: request held without contention in cycle %0d, %0d after the transfer",
                           id, c, c - int'(records[id].transfer_cycle)));
            break;
          end
        end

        // no mode request of the same bank goes alone while this lookup waits
        ready = int'(records[id].transfer_cycle) + REQUEST_LATENCY;
        if (ready <= last_issue) begin
          ready = last_issue + 1;
        end
        if (ready <= last_lookup + 1) begin
          ready = last_lookup + 2;
        end
        for (int c = ready; c < issue && issue - c < TRACE; c++) begin
          if (trace_alone[c % TRACE] == int'(bank)) begin
            fail($sformatf("record %0d: mode request alone to bank %0d in cycle %0d while the lookup waited", id, bank,
                           c));
          end
        end
      end
      // a lookup may carry a queued mode request for its own bit
      if (request.op == OP_MODE_SET || request.op == OP_MODE_CLEAR) begin
        mode_requests++;
        mode_carried++;
        mode_log.push_back({request.op, bank, request.index});
        check_mode_request({request.op, bank, request.index}, 1'b1);
      end else if (request.op != OP_NONE) begin
        fail($sformatf("record %0d: lookup with operation %0d", id, request.op));
      end
      records[id].issue_cycle = 32'(issue);
      records[id].tag = request.tag;
      last_issue = issue;
      last_issue_id = id;
      last_lookup = issue;
      if (bank == 3'(own_bank)) begin
        // answered at the grant
        own_lookup_id = id;
        hot_index.push_back(request.index);
        if (hot_index.size() > 8) begin
          void'(hot_index.pop_front());
        end
      end else begin
        minimum = update_bucket(bank, request.index, delta_value(request.delta));
        if (request.op == OP_MODE_SET || request.op == OP_MODE_CLEAR) begin
          sketch_mode[bank][request.index[8:0]] = request.op == OP_MODE_SET;
        end
        mode = sketch_mode[bank][request.index[8:0]];
        // each bank's bus carries one response a cycle, in the order of its grants
        due = issue + response_delay + ((response_jitter > 0) ? $urandom_range(response_jitter) : 0);
        if (due <= last_response_due[bank]) begin
          due = last_response_due[bank] + 1;
        end
        last_response_due[bank] = due;
        response.due = 32'(due);
        response.bank = bank;
        response.minimum = 16'(minimum);
        response.mode = mode;
        response.tag = request.tag;
        response_queue.push_back(response);
        answer_lookup(id, minimum, mode, due);
      end
    end else if (request.op == OP_MODE_SET || request.op == OP_MODE_CLEAR) begin
      mode_requests++;
      mode_alone++;
      for (int c = issue; c <= issue + 1; c++) begin
        trace_mode[c % TRACE] = 1'b1;
      end
      trace_alone[issue % TRACE] = int'(bank);
      if (last_contention < issue + 1) begin
        last_contention = issue + 1;
      end
      mode_log.push_back({request.op, bank, request.index});
      expected = request;
      expected.delta = DELTA_NO_LOOKUP;
      expected.tag = 2'd0;
      request_beat_checks++;
      if (second !== second_beat(expected)) begin
        fail($sformatf("mode request with second beat %h (delta %0d tag %0d), expected %h", second, request.delta,
                       request.tag, second_beat(expected)));
      end
      check_mode_request({request.op, bank, request.index}, 1'b0);
      if (bank != 3'(own_bank)) begin
        sketch_mode[bank][request.index[8:0]] = request.op == OP_MODE_SET;
      end
    end else begin
      fail($sformatf("mode request without an operation (%0d) in second beat %h", request.op, second));
    end
    last_request = issue;
  endtask

  // a verdict rebuilt from its beats, the first in cycle sent
  task automatic take_verdict(input int id, input int sent, input logic [35:0] first, input logic [35:0] second);
    logic [71:0] verdict;
    int          due;
    bit          spaced;
    verdict = {second, first};
    if (id >= records_sent || int'(records[id].transfer_cycle) >= sent) begin
      fail("verdict without a record");
    end else if (!records[id].expected_known) begin
      fail($sformatf("verdict %0d before its lookup", id));
    end else begin
      verdict_beat_checks++;
      if (first !== records[id].expected[35:0] || second !== records[id].expected[71:36]) begin
        fail($sformatf("verdict %0d: beats %h %h, expected %h %h", id, first, second, records[id].expected[35:0],
                       records[id].expected[71:36]));
      end
      // the lane hands responses on in tag order, one a cycle at most, so a response that overtook an
      // older one counts from the cycle after the older one's
      if (records[id].record_class != CLASS_IPV6) begin
        if (int'(records[id].response_due) <= last_delivery) begin
          records[id].response_due = 32'(last_delivery + 1);
          late_deliveries++;
        end
        last_delivery = int'(records[id].response_due);
      end
      if (check_latency) begin
        latency_checks++;
        // an IPv6 record leaves as if its response had come back in the uncontended time
        settle_issue(id + 1);
        if (records[id].record_class == CLASS_IPV6) begin
          records[id].response_due = records[id].issue_cycle + 32'(RESPONSE_CYCLES);
        end
        // the second beat of the verdict before keeps the link, so a verdict right behind it leaves a cycle late
        due = int'(records[id].response_due) + RESPONSE_TO_VERDICT;
        spaced = due <= last_verdict + 1;
        if (spaced) begin
          due = last_verdict + 2;
          spaced_verdicts++;
        end
        // with two verdict credits, a third verdict within the credit round trip waits for the credit of
        // the verdict two before. Only responses that bunch up, as with four engines, get there.
        if (due < verdict_before_last + DRAIN_CYCLES + 2) begin
          due = verdict_before_last + DRAIN_CYCLES + 2;
          credit_verdicts++;
        end
        if (sent != due) begin
          fail($sformatf("verdict %0d latency %0d, %0d cycles after its issue, %0d after its response, expected %0d after its response%s",
                         id, sent - int'(records[id].transfer_cycle), sent - int'(records[id].issue_cycle),
                         sent - int'(records[id].response_due), due - int'(records[id].response_due),
                         spaced ? string'(" and 2 after the verdict before") : string'("")));
        end
        if (shortest_latency < 0 || sent - int'(records[id].transfer_cycle) < shortest_latency) begin
          shortest_latency = sent - int'(records[id].transfer_cycle);
        end
      end
      tally[0]++;
      if (records[id].record_class == CLASS_SYN) begin
        tally[1]++;
      end
      if (verdict[71:70] == ACTION_COOKIE) begin
        tally[2]++;
      end
      if (verdict[71:70] == ACTION_ACCEPT) begin
        tally[3]++;
      end
      if (verdict[71:70] == ACTION_DROP) begin
        tally[4]++;
      end
      if (records[id].ipv6_handshake) begin
        tally[5]++;
      end
    end
    verdict_before_last = last_verdict;
    last_verdict = sent;
  endtask

  // lookup_rsp buses: the partition's own bank, and the bench's banks with responses for other lanes and
  // stale fields on idle buses
  task automatic drive_responses();
    logic [7:0]       valid;
    logic [7:0]       mask;
    logic [7:0][1:0]  tag;
    logic [7:0][15:0] minimum;
    logic [7:0]       mode;
    int               bank;
    valid = '0;
    mask = 8'($urandom);
    tag = 16'($urandom);
    minimum = {$urandom, $urandom, $urandom, $urandom};
    mode = 8'($urandom);
    for (int n = response_queue.size() - 1; n >= 0; n--) begin
      if (int'(response_queue[n].due) < cycle) begin
        fail("response slot missed by the bench");
        response_queue.delete(n);
      end else if (int'(response_queue[n].due) == cycle) begin
        bank = int'(response_queue[n].bank);
        valid[bank] = 1'b1;
        mask[bank] = 1'b1;
        tag[bank] = response_queue[n].tag;
        minimum[bank] = response_queue[n].minimum;
        mode[bank] = response_queue[n].mode;
        response_queue.delete(n);
      end
    end
    for (int b = 0; b < 8; b++) begin
      if (b != own_bank && !valid[b] && $urandom_range(99) < response_noise) begin
        valid[b] = 1'b1;
        mask[b] = 1'b0;
        noise_responses++;
      end
    end
    valid[own_bank] = bank_rsp_valid;
    mask[own_bank] = bank_rsp_mask[own_lane];
    tag[own_bank] = bank_rsp_tag[own_lane];
    minimum[own_bank] = bank_rsp_min;
    mode[own_bank] = bank_rsp_mode;
    lookup_rsp_valid <= valid;
    lookup_rsp_mask <= mask;
    lookup_rsp_tag <= tag;
    lookup_rsp_min <= minimum;
    lookup_rsp_mode <= mode;
  endtask

  function automatic bit requester_free(input int requester);
    return (requester == 8) ? !debug_busy : (requester != own_lane && lane_credit[requester]);
  endfunction

  function automatic logic [35:0] contention_target();
    int choice;
    choice = $urandom_range(9);
    if (choice < 5 && hot_index.size() > 0) begin
      return hot_index[$urandom_range(hot_index.size() - 1)];
    end else if (choice < 8) begin
      return contention_index[$urandom_range(3)];
    end
    return 36'({$urandom, $urandom});
  endfunction

  // bank_req: the lane's own beats, passed on whatever the bank, and the other requesters' with queued ones
  // first. A requester's second beat follows its first, and idle requesters' data changes freely
  task automatic drive_requests();
    logic [8:0]       valid;
    logic [8:0][20:0] data;
    logic [20:0]      second [9];
    request_t         request;
    int               requester;
    int               n;
    valid = '0;
    for (int r = 0; r < 9; r++) begin
      data[r] = second_open[r] ? second_data[r] : 21'($urandom);
    end
    if (rst_n && release_cycle >= 0 && cycle > release_cycle) begin
      n = 0;
      while (n < injections.size()) begin
        requester = int'(injections[n].requester);
        if (int'(injections[n].due) <= cycle && !valid[requester] && !second_open[requester] &&
            requester_free(requester)) begin
          valid[requester] = 1'b1;
          request.index = injections[n].index;
          request.delta = injections[n].delta;
          request.op = injections[n].op;
          request.tag = injections[n].tag;
          if (requester < 8) begin
            lane_credit[requester] = 1'b0;
          end else begin
            request.delta = DELTA_ZERO;
            request.op = OP_NONE;
            request.tag = 2'd0;
            debug_busy = 1'b1;
          end
          data[requester] = first_beat(request);
          second[requester] = second_beat(request);
          injections.delete(n);
        end else begin
          n++;
        end
      end
      for (int r = 0; r < 9; r++) begin
        if (contention_rate > 0 && !valid[r] && !second_open[r] && requester_free(r) &&
            $urandom_range(99) < contention_rate) begin
          valid[r] = 1'b1;
          request = '0;
          request.index = contention_target();
          if (r < 8) begin
            request.delta = ($urandom_range(2) == 0) ? DELTA_MINUS : ($urandom_range(1) == 0) ? DELTA_ZERO : DELTA_PLUS;
            request.op = ($urandom_range(1) == 0) ? OP_MODE_SET : OP_MODE_CLEAR;
            request.tag = 2'($urandom);
            // mode requests alone, lookups that carry one, plain lookups
            case ($urandom_range(9))
              0: begin
                request.delta = DELTA_NO_LOOKUP;
                request.tag = 2'd0;
              end
              1: begin
              end
              default: request.op = OP_NONE;
            endcase
            lane_credit[r] = 1'b0;
          end else begin
            debug_busy = 1'b1;
          end
          data[r] = first_beat(request);
          second[r] = second_beat(request);
        end
      end
    end
    valid[own_lane] = lookup_req_valid && lookup_req_bank == 3'(own_bank);
    data[own_lane] = lookup_req_data;
    second_open = valid;
    second_open[own_lane] = 1'b0;
    for (int r = 0; r < 9; r++) begin
      second_data[r] = second[r];
    end
    bank_req_valid <= valid;
    bank_req_data <= data;
  endtask

  // pins driven between edges
  always @(negedge clk) begin
    if (source_queue.size() > 0) begin
      rec_valid <= 1'b1;
      rec_data <= {source_queue[0][207:22], 22'(records_sent)};
    end else begin
      rec_valid <= 1'b0;
    end

    drive_responses();
    drive_requests();
    cfg_sketch_ready <= sketch_ready_next;
    cfg_halve_start <= halve_pulse.exists(cycle);
    halve_pulse.delete(cycle);

    lookup_credit <= (8'(bank_credit[own_lane]) << own_bank);
    if (credit_pulse.exists(cycle)) begin
      lookup_credit <= credit_pulse[cycle] | (8'(bank_credit[own_lane]) << own_bank);
      model_credit = model_credit | credit_pulse[cycle];
      for (int b = 0; b < 8; b++) begin
        if (credit_pulse[cycle][b]) begin
          credit_time[b] = cycle;
        end
      end
      credit_pulse.delete(cycle);
    end

    vrd_credit <= 1'b0;
    if (!drain_stall && drain_queue.size() > 0 && drain_queue[0] <= cycle) begin
      vrd_credit <= 1'b1;
      vrd_outstanding--;
      void'(drain_queue.pop_front());
    end
  end

  // key bus
  task automatic write_key(input logic [127:0] key, input bit bad_parity);
    for (int i = 0; i < 4; i++) begin
      @(negedge clk);
      key_word <= key[32*i +: 32];
      key_index <= 2'(i);
      key_parity <= word_parity(key[32*i +: 32]) ^ ((bad_parity && i == 0) ? 4'b0001 : 4'b0000);
      key_write <= 1'b1;
      @(negedge clk);
      key_write <= 1'b0;
    end
    model_staged = key;
    if (bad_parity) begin
      model_fault = 1'b1;
    end
    repeat (4) @(negedge clk);
  endtask

  // an engine loads two cycles after the transfer and the key copies change two cycles after the commit
  // pin, so a record transferred in the commit cycle or later sees the new key.
  task automatic commit_key();
    @(negedge clk);
    commit_now();
  endtask

  task automatic commit_now();
    key_commit <= 1'b1;
    commit_cycle = cycle;
    model_previous = model_current;
    model_previous_valid = model_current_valid;
    model_current = model_staged;
    model_current_valid = 1'b1;
    @(negedge clk);
    key_commit <= 1'b0;
    if (last_transfer == commit_cycle - 1) begin
      commit_on_load++;
    end
    if (last_transfer == commit_cycle) begin
      commit_before_load++;
    end
    repeat (4) @(negedge clk);
  endtask

  // a reset of length cycles; with first_record, a SYN waits at the port for the lane to come out of it
  task automatic reset_lane(input int length, input bit first_record);
    @(negedge clk);
    if (vrd_data_known && vrd_data_expected != '0) begin
      vrd_held_resets++;
    end
    $display("reset of %0d cycles at cycle %0d, vrd_data holding %h", length, cycle, vrd_data_expected);
    rst_n <= 1'b0;
    // a record may still pass in the first cycle of the reset, it is lost with the records in flight
    @(negedge clk);
    input_blocked = 1'b1;
    repeat (length - 1) @(negedge clk);
    source_queue.delete();
    lookup_order.delete();
    response_queue.delete();
    drain_queue.delete();
    credit_pulse.delete();
    records_sent = 0;
    verdicts_received = 0;
    last_transfer = -1;
    last_response_due = '{default: 0};
    last_delivery = -1000;
    expected_tag = 0;
    model_credit = 8'hff;
    credit_time = '{default: -100};
    hold_count = '{default: 0};
    credit_withheld = '0;
    last_issue = -1000;
    last_issue_id = -1;
    last_request = -1000;
    last_lookup = -1000;
    last_verdict = -1000;
    verdict_before_last = -1000;
    request_open = 1'b0;
    verdict_open = 1'b0;
    mode_log.delete();
    mode_expected.delete();
    vrd_outstanding = 0;
    model_staged = {4{RESET_WORD}};
    model_current = {4{RESET_WORD}};
    model_previous = {4{RESET_WORD}};
    model_current_valid = 1'b0;
    model_previous_valid = 1'b0;
    model_fault = 1'b0;
    for (int i = 0; i < 6; i++) begin
      tally[i] = 0;
    end
    cookie_events = 0;
    completion_events = 0;
    for (int b = 0; b < 8; b++) begin
      for (int i = 0; i < 512; i++) begin
        sketch_mode[b][i] = 1'b0;
        for (int r = 0; r < 4; r++) begin
          sketch_counter[b][r][i] = 0;
        end
      end
    end
    if (first_record) begin
      source_queue.push_back(syn_record(32'h01020304, 16'd1024));
    end
    rst_n <= 1'b1;
    @(negedge clk);
    input_blocked = 1'b0;
  endtask

  // commit in the cycle of a SYN's transfer, or one cycle after it, which is its engine load
  task automatic commit_on_transfer(input int offset);
    write_key({$urandom, $urandom, $urandom, $urandom}, 1'b0);
    @(negedge clk);
    while (!(rec_valid && rec_ready)) begin
      @(negedge clk);
    end
    if (offset == 1) begin
      @(negedge clk);
    end
    commit_now();
  endtask

  task automatic rotate_keys(input int count);
    for (int i = 0; i < count; i++) begin
      repeat ($urandom_range(40, 3)) @(negedge clk);
      write_key({$urandom, $urandom, $urandom, $urandom}, 1'b0);
      commit_key();
    end
  endtask

  // withheld credits come back two cycles from now
  task automatic release_credits();
    @(negedge clk);
    if (credit_pulse.exists(cycle + 2)) begin
      credit_pulse[cycle + 2] = credit_pulse[cycle + 2] | credit_withheld;
    end else begin
      credit_pulse[cycle + 2] = credit_withheld;
    end
    credit_withheld = '0;
  endtask

  task automatic wait_idle();
    int guard;
    guard = 0;
    while ((source_queue.size() > 0 || verdicts_received != records_sent) && guard < 20000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 20000) begin
      fail($sformatf("lane stuck with %0d records and %0d verdicts", records_sent, verdicts_received));
    end
    repeat (12) @(posedge clk);
  endtask

  task automatic wait_verdict(input int id);
    int guard;
    guard = 0;
    while (verdicts_received <= id && guard < 2000) begin
      @(posedge clk);
      guard++;
    end
    repeat (2) @(posedge clk);
  endtask

  // record generators
  function automatic logic [31:0] random_address(input int destinations);
    return 32'h0a000000 + $urandom_range(destinations - 1);
  endfunction

  function automatic logic [207:0] syn_record(input logic [31:0] destination, input logic [15:0] mss);
    return make_record($urandom, destination, 16'($urandom), 16'd443, $urandom, 32'd0, FLAGS_SYN, mss, 1'b0, 1'b0);
  endfunction

  // an ACK that answers a cookie computed from the given key, slot and index, or a forged one
  function automatic logic [207:0] ack_record(input logic [127:0] key, input logic [31:0] destination, input logic [4:0] slot,
                                              input logic [2:0] index, input bit forged);
    logic [207:0] data;
    logic [31:0]  client_sequence;
    logic [63:0]  result;
    logic [23:0]  hash;
    client_sequence = $urandom;
    data = make_record($urandom, destination, 16'($urandom), 16'd443, client_sequence + 32'd1, 32'd0, FLAGS_ACK, 16'd0,
                       1'b0, 1'b0);
    result = siphash24(key, cookie_message(data, client_sequence, {slot, index}), 17);
    hash = result[23:0];
    if (forged) begin
      hash = hash ^ 24'(1 << $urandom_range(23));
    end
    data[79:48] = {slot, index, hash} + 32'd1;
    return data;
  endfunction

  function automatic logic [207:0] rst_record(input logic [31:0] destination);
    return make_record($urandom, destination, 16'($urandom), 16'd443, $urandom, $urandom, FLAGS_RST, 16'd0, 1'b0, 1'b0);
  endfunction

  function automatic logic [38:0] bucket_hash(input logic [31:0] destination, input logic [15:0] port);
    return destination_hash(make_record(32'd0, destination, 16'd0, port, 32'd0, 32'd0, 8'd0, 16'd0, 1'b0, 1'b0));
  endfunction

  // a request in cycle due, or once its requester is free
  task automatic queue_request(input int requester, input logic [35:0] index, input logic [1:0] delta,
                               input logic [1:0] op, input logic [1:0] tag, input int due);
    injection_t injection;
    if (requester == own_lane || requester > 8) begin
      fail($sformatf("bench request for requester %0d, which it does not play", requester));
      return;
    end
    injection.due = 32'(due);
    injection.requester = 4'(requester);
    injection.index = index;
    injection.delta = delta;
    injection.op = op;
    injection.tag = tag;
    injections.push_back(injection);
  endtask

  function automatic bit bank_idle();
    for (int i = 0; i < 9; i++) begin
      if (bank_request[i].valid || bank_slot[i].valid) begin
        return 1'b0;
      end
    end
    return injections.size() == 0 && bank_req_valid == '0 && beat_open == '0 && credit_expected.size() == 0 &&
           response_expected.size() == 0 && !debug_busy;
  endfunction

  task automatic wait_bank_idle();
    int guard;
    guard = 0;
    while (!bank_idle() && guard < 5000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 5000) begin
      fail("partition's bank still busy after 5000 cycles");
    end
    @(negedge clk);
  endtask

  // bucket state through requests only: decrements to 0, increments, then a mode request
  task automatic set_index(input logic [35:0] index, input int count, input logic mode);
    int step;
    wait_bank_idle();
    while (bucket_maximum(own_bank, index) > 0) begin
      step = (bucket_maximum(own_bank, index) < 7) ? bucket_maximum(own_bank, index) : 7;
      for (int k = 0; k < step; k++) begin
        queue_request(other_lane(k), index, DELTA_MINUS, OP_NONE, 2'(k), cycle + 1);
      end
      wait_bank_idle();
    end
    while (bucket_minimum(own_bank, index) < count) begin
      step = (count - bucket_minimum(own_bank, index) < 7) ? count - bucket_minimum(own_bank, index) : 7;
      for (int k = 0; k < step; k++) begin
        queue_request(other_lane(k), index, DELTA_PLUS, OP_NONE, 2'(k), cycle + 1);
      end
      wait_bank_idle();
    end
    if (sketch_mode[own_bank][index[8:0]] != mode) begin
      queue_request(other_lane(0), index, DELTA_NO_LOOKUP, mode ? OP_MODE_SET : OP_MODE_CLEAR, 2'd0, cycle + 1);
      wait_bank_idle();
    end
    if (bucket_minimum(own_bank, index) != count || bucket_maximum(own_bank, index) != count ||
        sketch_mode[own_bank][index[8:0]] != mode) begin
      fail($sformatf("bucket %h of the partition's bank not set to %0d mode %0d", index, count, mode));
    end
  endtask

  task automatic set_bucket(input logic [31:0] destination, input logic [15:0] port, input int count,
                            input logic mode);
    logic [38:0] hash;
    hash = bucket_hash(destination, port);
    if (hash[2:0] == 3'(own_bank)) begin
      set_index(hash[38:3], count, mode);
      return;
    end
    for (int r = 0; r < 4; r++) begin
      sketch_counter[hash[2:0]][r][hash[3 + 9*r +: 9]] = count;
    end
    sketch_mode[hash[2:0]][hash[11:3]] = mode;
  endtask

  function automatic logic stored_mode(input logic [31:0] destination);
    logic [38:0] hash;
    hash = bucket_hash(destination, 16'd443);
    return sketch_mode[hash[2:0]][hash[11:3]];
  endfunction

  // the first destination from start whose port 443 bucket is in the bank and has a mode index of its own
  function automatic logic [31:0] destination_in_bank(input logic [31:0] start, input int bank,
                                                      input logic [31:0] taken [$]);
    logic [31:0] destination;
    logic [38:0] hash;
    logic [38:0] other;
    bit          clash;
    for (int offset = 0; offset < 4096; offset++) begin
      destination = start + 32'(offset) * 32'h00fedcb7;
      hash = bucket_hash(destination, 16'd443);
      clash = 1'b0;
      foreach (taken[i]) begin
        other = bucket_hash(taken[i], 16'd443);
        if (other[11:0] == hash[11:0]) begin
          clash = 1'b1;
        end
      end
      if (hash[2:0] == 3'(bank) && !clash) begin
        return destination;
      end
    end
    return start;
  endfunction

  task automatic pick_destination(input logic [31:0] start, input int bank, inout logic [31:0] taken [$],
                                  output logic [31:0] destination);
    logic [38:0] hash;
    destination = destination_in_bank(start, bank, taken);
    hash = bucket_hash(destination, 16'd443);
    if (hash[2:0] != 3'(bank)) begin
      fail($sformatf("no destination from %h in bank %0d", start, bank));
    end
    taken.push_back(destination);
  endtask

  function automatic logic [207:0] random_record(input int destinations);
    int          kind;
    logic [31:0] destination;
    logic [4:0]  slot;
    destination = random_address(destinations);
    kind = $urandom_range(99);
    slot = ($urandom_range(3) == 0) ? cfg_slot - 5'd1 : cfg_slot;
    if ($urandom_range(9) == 0) begin
      slot = cfg_slot + 5'd3;
    end
    if (kind < 35) begin
      return syn_record(destination, 16'($urandom_range(9000)));
    end else if (kind < 55) begin
      return ack_record(model_current, destination, slot, 3'($urandom_range(7)), 1'b0);
    end else if (kind < 62) begin
      return ack_record(model_previous, destination, slot, 3'($urandom_range(7)), 1'b0);
    end else if (kind < 72) begin
      return ack_record(model_current, destination, slot, 3'($urandom_range(7)), 1'b1);
    end else if (kind < 78) begin
      return make_record($urandom, destination, 16'($urandom), 16'd80, $urandom, $urandom, FLAGS_RST, 16'd0, 1'b0, 1'b0);
    end else if (kind < 83) begin
      return make_record($urandom, destination, 16'($urandom), 16'd80, $urandom, $urandom, FLAGS_ACK, 16'd0, 1'b0, 1'b1);
    end else if (kind < 88) begin
      return make_record($urandom, destination, 16'($urandom), 16'd80, $urandom, $urandom,
                         ($urandom_range(1) == 0) ? FLAGS_FIN_ACK : FLAGS_SYN_ACK, 16'd0, 1'b0, 1'b0);
    end else if (kind < 91) begin
      return make_record($urandom, destination, 16'($urandom), 16'd80, $urandom, $urandom, FLAGS_PSH_ACK, 16'd0, 1'b0, 1'b0);
    end
    return make_record($urandom, $urandom, 16'($urandom), 16'($urandom), $urandom, $urandom,
                       ($urandom_range(1) == 0) ? FLAGS_SYN : FLAGS_ACK, 16'($urandom), 1'b1, $urandom_range(1) == 0);
  endfunction

  // engine checks
  task automatic check_vector_engine();
    message_bytes_t bytes;
    logic [127:0]   key;
    logic [63:0]    expected;
    logic [63:0]    model;
    for (int i = 0; i < 32; i++) begin
      bytes[i] = 8'(i);
    end
    for (int i = 0; i < 16; i++) begin
      key[8*i +: 8] = 8'(i);
    end
    expected = 64'ha129ca6149be45e5;
    if (break_check == 1) begin
      expected[0] = ~expected[0];
    end
    model = siphash24(key, bytes, 15);
    if (model != expected) begin
      fail($sformatf("reference SipHash %h, paper %h", model, expected));
    end
`ifdef SFM_LANE_TB_ENGINES
    @(negedge clk);
    vector_load <= 1'b1;
    vector_key <= key;
    vector_message <= 120'h0e0d0c0b0a09080706050403020100;
    @(negedge clk);
    vector_load <= 1'b0;
    vector_key <= key;
    while (!vector_done) begin
      @(negedge clk);
    end
    if (vector_previous != expected || vector_current != expected) begin
      fail($sformatf("engine on the paper vector: %h %h, expected %h", vector_previous, vector_current, expected));
    end
    $display("engine on the paper vector: %h %h", vector_previous, vector_current);
`else
    $display("reference SipHash on the paper vector: %h", model);
`endif
  endtask

`ifdef SFM_LANE_TB_ENGINES
  task automatic check_random_engine(input int rounds, input int period);
    logic [127:0]   previous_key [4];
    logic [127:0]   current_key [4];
    message_bytes_t bytes [4];
    logic [63:0]    expected_previous;
    logic [63:0]    expected_current;
    logic [135:0]   message;
    int             loaded;
    int             checked;
    int             wait_cycles;
    loaded = 0;
    checked = 0;
    wait_cycles = 0;
    while (checked < rounds) begin
      @(negedge clk);
      engine_load <= 1'b0;
      if (wait_cycles == 0 && loaded < rounds) begin
        previous_key[loaded % 4] = {$urandom, $urandom, $urandom, $urandom};
        current_key[loaded % 4] = {$urandom, $urandom, $urandom, $urandom};
        for (int i = 0; i < 32; i++) begin
          bytes[loaded % 4][i] = (i < 17) ? 8'($urandom) : 8'd0;
        end
        for (int i = 0; i < 8; i++) begin
          message[8*i +: 8] = bytes[loaded % 4][i];
          message[64 + 8*i +: 8] = bytes[loaded % 4][8+i];
        end
        message[135:128] = bytes[loaded % 4][16];
        engine_load <= 1'b1;
        engine_message <= message;
        engine_key <= previous_key[loaded % 4];
        engine_key_valid <= 1'b0;
        loaded++;
        wait_cycles = period - 1;
      end else if (wait_cycles == period - 1) begin
        engine_key <= current_key[(loaded - 1) % 4];
        engine_key_valid <= 1'b1;
        wait_cycles--;
      end else if (wait_cycles > 0) begin
        engine_key <= {$urandom, $urandom, $urandom, $urandom};
        wait_cycles--;
      end
      if (engine_done) begin
        expected_previous = siphash24(previous_key[checked % 4], bytes[checked % 4], 17);
        expected_current = siphash24(current_key[checked % 4], bytes[checked % 4], 17);
        if (engine_previous != expected_previous || engine_current != expected_current || engine_previous_valid ||
            !engine_current_valid) begin
          fail($sformatf("engine run %0d: %h %h, expected %h %h", checked, engine_previous, engine_current,
                         expected_previous, expected_current));
        end
        checked++;
      end
    end
    @(negedge clk);
    engine_load <= 1'b0;
  endtask
`endif

  // lane phases
  task automatic directed_cookie();
    int           first;
    logic [207:0] ack;
    logic [31:0]  cookie;
    logic [71:0]  verdict;
    first = records_sent;
    for (int i = 0; i < 3; i++) begin
      source_queue.push_back(syn_record(32'hc0a80001, 16'd1460));
      wait_verdict(first + i);
    end
    verdict = records[first + 2].expected;
    if (verdict[71:70] != ACTION_COOKIE) begin
      fail("third SYN to one destination did not get a cookie");
    end
    cookie = verdict[47:16];
    if (cookie[26:24] != 3'd6 || cookie[31:27] != cfg_slot) begin
      fail("cookie carries the wrong MSS index or slot");
    end
    ack = records[first + 2].data;
    ack[47:40] = FLAGS_ACK;
    ack[39:24] = 16'd0;
    ack[111:80] = ack[111:80] + 32'd1;
    ack[79:48] = cookie + 32'd1;
    source_queue.push_back(ack);
    wait_verdict(first + 3);
    verdict = records[first + 3].expected;
    if (verdict[71:70] != ACTION_ACCEPT || verdict[15:0] != 16'd1460) begin
      fail("ACK answering the cookie was not accepted with MSS 1460");
    end
    ack[79:48] = (cookie ^ 32'h00000100) + 32'd1;
    source_queue.push_back(ack);
    wait_verdict(first + 4);
    verdict = records[first + 4].expected;
    if (verdict[71:70] != ACTION_DROP) begin
      fail("forged ACK was not dropped in cookie mode");
    end
    wait_idle();
    $display("directed: cookie %h, accepted with MSS %0d, forged ACK dropped", cookie, records[first + 3].expected[15:0]);
  endtask

  task automatic set_thresholds(input int on, input int off);
    @(negedge clk);
    cfg_on_threshold <= 16'(on);
    cfg_off_threshold <= 16'(off);
    repeat (4) @(negedge clk);
  endtask

  // one lane streaming to one bucket: the count crosses on, falls back between off and on, and the stored
  // bit must keep the bucket in cookie mode
  task automatic stream_hysteresis();
    logic [31:0] destination;
    int          first;
    int          requests;
    int          cookies;
    destination = 32'h0b000001;
    set_bucket(destination, 16'd443, 0, 1'b0);
    set_thresholds(100, 10);
    requests = mode_requests;
    first = records_sent + 250;
    for (int n = 0; n < 150; n++) begin
      source_queue.push_back(syn_record(destination, 16'd1460));
    end
    for (int n = 0; n < 100; n++) begin
      source_queue.push_back(rst_record(destination));
    end
    for (int n = 0; n < 6; n++) begin
      source_queue.push_back(syn_record(destination, 16'd1460));
    end
    wait_idle();
    if (!stored_mode(destination)) begin
      fail("stored mode bit of the streamed bucket is clear");
    end
    cookies = 0;
    for (int i = first; i < first + 6; i++) begin
      if (records[i].expected[71:70] == ACTION_COOKIE) begin
        cookies++;
      end else begin
        fail($sformatf("SYN %0d at count %0d of the stream got action %0d", i, 51 + i - first,
                       records[i].expected[71:70]));
      end
    end
    $display("stream to one bucket: %0d mode requests, stored bit %0d, %0d cookies for the 6 SYNs at count 51 to 56",
             mode_requests - requests, stored_mode(destination), cookies);
    set_thresholds(2, 0);
  endtask

  // a single-destination flood whose count walks across a band one count wide, so the bucket's stored bit
  // changes every few records. Each block of eight records has four SYNs, two ACKs with valid cookies, a RST
  // and a host completion, whose deltas add to zero.
  task automatic band_walk_flood(input int blocks);
    logic [31:0]  destination;
    logic [31:0]  taken [$];
    logic [38:0]  hash;
    logic [207:0] block [$];
    int           carried;
    int           alone;
    int           waiting;
    int           first;
    pick_destination(32'h0d000000, own_bank, taken, destination);
    hash = bucket_hash(destination, 16'd443);
    set_bucket(destination, 16'd443, 200, 1'b0);
    set_thresholds(201, 200);
    carried = mode_carried;
    alone = mode_alone;
    waiting = waiting_records;
    first = records_sent;
    exact_interval = !CREDIT_BOUND;
    for (int n = 0; n < blocks; n++) begin
      block.delete();
      for (int i = 0; i < 4; i++) begin
        block.push_back(syn_record(destination, 16'd1460));
      end
      for (int i = 0; i < 2; i++) begin
        block.push_back(ack_record(model_current, destination, cfg_slot, 3'($urandom_range(7)), 1'b0));
      end
      block.push_back(rst_record(destination));
      block.push_back(make_record($urandom, destination, 16'($urandom), 16'd443, $urandom, $urandom, FLAGS_ACK, 16'd0,
                                  1'b0, 1'b1));
      block.shuffle();
      foreach (block[i]) begin
        source_queue.push_back(block[i]);
      end
    end
    wait_idle();
    exact_interval = 1'b0;
    if (mode_carried - carried < blocks) begin
      fail($sformatf("band walk: %0d mode requests carried by lookups in %0d records", mode_carried - carried,
                     records_sent - first));
    end
    if (!CREDIT_BOUND && waiting_records != waiting) begin
      fail($sformatf("band walk: %0d lookups waited", waiting_records - waiting));
    end
    if (bucket_minimum(own_bank, hash[38:3]) != 200) begin
      fail($sformatf("band walk: count %0d at the end, expected 200", bucket_minimum(own_bank, hash[38:3])));
    end
    $display("band walk: %0d records to one bucket, %0d mode requests carried and %0d alone, %0d lookups waited",
             records_sent - first, mode_carried - carried, mode_alone - alone, waiting_records - waiting);
    set_thresholds(2, 0);
  endtask

  // SYNs to A and C of bank 0 and B of bank 4 back to back, each asking to set its bit
  task automatic back_to_back_modes();
    logic [31:0] destination [3];
    logic [31:0] taken [$];
    int          requests;
    pick_destination(32'h0b100000, 0, taken, destination[0]);
    pick_destination(32'h0b100000, 4, taken, destination[1]);
    pick_destination(32'h0b100000, 0, taken, destination[2]);
    for (int i = 0; i < 3; i++) begin
      set_bucket(destination[i], 16'd443, 0, 1'b0);
    end
    set_thresholds(1, 0);
    requests = mode_requests;
    for (int i = 0; i < 3; i++) begin
      source_queue.push_back(syn_record(destination[i], 16'd536));
    end
    wait_idle();
    for (int i = 0; i < 3; i++) begin
      if (!stored_mode(destination[i])) begin
        fail($sformatf("stored mode bit of SYN %0d of three back to back is clear", i));
      end
    end
    if (mode_requests - requests != 3) begin
      fail($sformatf("%0d mode requests for three buckets", mode_requests - requests));
    end
    $display("three buckets back to back: %0d mode requests, stored bits %0d %0d %0d", mode_requests - requests,
             stored_mode(destination[0]), stored_mode(destination[1]), stored_mode(destination[2]));
    set_thresholds(2, 0);
  endtask

  // five mode requests wait for credits held back by the top. the first bucket asks twice, the second time
  // to clear because another lane has set its bit in between, so four entries hold the newest operation of
  // four buckets and the fifth bucket is dropped until its next response. a lookup to the second bucket waits
  // for the same credit and must leave after that bucket's mode request, and one to bank 7 behind it must
  // leave as soon as the register and its credit allow.
  task automatic mode_queue_limits();
    logic [31:0] destination [5];
    logic [31:0] taken [$];
    logic [38:0] hash [5];
    logic [40:0] expected [$];
    int          candidates [7] = '{1, 2, 3, 5, 6, 4, 0};
    int          banks [5];
    int          count;
    logic [7:0]  held_banks;
    int          requests;
    int          lookups;
    int          found;
    int          held;
    int          first;
    logic [31:0] other;
    // held credits, not of the partition's own bank
    count = 0;
    held_banks = '0;
    foreach (candidates[i]) begin
      if (candidates[i] != own_bank && count < 5) begin
        banks[count] = candidates[i];
        held_banks[candidates[i]] = 1'b1;
        count++;
      end
    end
    for (int i = 0; i < 5; i++) begin
      pick_destination(32'h0b200000, banks[i], taken, destination[i]);
      hash[i] = bucket_hash(destination[i], 16'd443);
      set_bucket(destination[i], 16'd443, 1, 1'b0);
      hold_count[banks[i]] = (i == 0) ? 2 : 1;
    end
    pick_destination(32'h0b300000, 7, taken, other);
    set_thresholds(2, 2);
    // late responses put the first SYN's decision after the RST's lookup even at 10 cycles a record
    response_delay = RESPONSE_CYCLES + 4;
    requests = mode_requests;
    mode_log.delete();
    lookups = bank_lookups[banks[0]];
    first = records_sent;
    source_queue.push_back(syn_record(destination[0], 16'd536));
    source_queue.push_back(rst_record(destination[0]));
    for (int i = 1; i < 5; i++) begin
      source_queue.push_back(syn_record(destination[i], 16'd536));
    end
    source_queue.push_back(syn_record(destination[1], 16'd536));
    source_queue.push_back(syn_record(other, 16'd536));
    for (int guard = 0; guard < 2000 && bank_lookups[banks[0]] == lookups; guard++) begin
      @(negedge clk);
    end
    sketch_mode[banks[0]][hash[0][11:3]] = 1'b1;
    wait_verdict(first + 5);
    if (verdicts_received != first + 6 || records_sent != first + 8) begin
      fail($sformatf("%0d of 8 records and %0d verdicts with the credits held", records_sent - first,
                     verdicts_received - first));
    end
    if (mode_requests != requests || credit_withheld != held_banks) begin
      fail($sformatf("%0d mode requests with the credits held, credits held %b", mode_requests - requests,
                     credit_withheld));
    end
    release_credits();
    wait_idle();
    expected.push_back({OP_MODE_CLEAR, hash[0][2:0], hash[0][38:3]});
    for (int i = 1; i < 4; i++) begin
      expected.push_back({OP_MODE_SET, hash[i][2:0], hash[i][38:3]});
    end
    if (mode_log.size() != 4) begin
      fail($sformatf("%0d mode requests after the credits came back, expected 4", mode_log.size()));
    end
    held = mode_log.size();
    foreach (expected[i]) begin
      found = 0;
      foreach (mode_log[j]) begin
        if (mode_log[j] == expected[i]) begin
          found++;
        end
      end
      if (found != 1) begin
        fail($sformatf("mode request %0d of the held queue sent %0d times", i, found));
      end
    end
    if (stored_mode(destination[0]) || !stored_mode(destination[1]) || !stored_mode(destination[2]) ||
        !stored_mode(destination[3]) || stored_mode(destination[4])) begin
      fail($sformatf("stored bits %0d %0d %0d %0d %0d after the held queue, expected 0 1 1 1 0",
                     stored_mode(destination[0]), stored_mode(destination[1]), stored_mode(destination[2]),
                     stored_mode(destination[3]), stored_mode(destination[4])));
    end
    source_queue.push_back(syn_record(destination[4], 16'd536));
    wait_idle();
    if (!stored_mode(destination[4])) begin
      fail("dropped mode request was not asked again by the next response");
    end
    $display("held mode queue: %0d requests when the credits came back, %0d after the dropped bucket's next SYN",
             held, mode_requests - requests - held);
    response_delay = RESPONSE_CYCLES;
    set_thresholds(2, 0);
  endtask

  // a SYN to A queues a set in the first entry of the empty queue. the SYN to B right behind it, a bucket of
  // the same bank and row 0 index, finds the bit set by another lane and asks to clear it while the set
  // still waits, so the clear replaces the set and is the only request for the bit
  task automatic newer_mode_request();
    logic [31:0] destination [2];
    logic [31:0] taken [$];
    logic [38:0] hash [2];
    int          bank;
    int          lookups;
    int          first;
    int          sent;
    logic [40:0] leaving;
    bit          found;

    bank = (own_bank + 3) % 8;
    pick_destination(32'h0b500000, bank, taken, destination[0]);
    hash[0] = bucket_hash(destination[0], 16'd443);

    // B differs from A in rows 1 to 3
    found = 1'b0;
    for (int offset = 1; offset < 65536 && !found; offset++) begin
      destination[1] = destination[0] + 32'(offset);
      hash[1] = bucket_hash(destination[1], 16'd443);
      found = hash[1][11:0] == hash[0][11:0] && hash[1][20:12] != hash[0][20:12] &&
              hash[1][29:21] != hash[0][29:21] && hash[1][38:30] != hash[0][38:30];
    end
    if (!found) begin
      fail($sformatf("newer mode request: no second bucket for bank %0d index %h", bank, hash[0][11:3]));
      return;
    end

    // B first, since the buckets share their row 0 counter
    set_bucket(destination[1], 16'd443, 0, 1'b0);
    set_bucket(destination[0], 16'd443, 1, 1'b0);
    set_thresholds(2, 2);
    first = mode_log.size();
    lookups = bank_lookups[bank];
    source_queue.push_back(syn_record(destination[0], 16'd536));
    source_queue.push_back(syn_record(destination[1], 16'd536));

    // another lane sets the bit between the two lookups
    for (int guard = 0; guard < 2000 && bank_lookups[bank] == lookups; guard++) begin
      @(negedge clk);
    end
    sketch_mode[bank][hash[0][11:3]] = 1'b1;
    wait_idle();

    sent = 0;
    leaving = '0;
    for (int i = first; i < mode_log.size(); i++) begin
      if (mode_log[i][38:36] == 3'(bank) && mode_log[i][8:0] == hash[0][11:3]) begin
        sent++;
        leaving = mode_log[i];
      end
    end
    if (sent != 1 || leaving[40:39] != OP_MODE_CLEAR || stored_mode(destination[0])) begin
      fail($sformatf("newer mode request: %0d requests for bank %0d index %h, the last op %0d index %h, stored bit %0d; expected one clear from %h",
                     sent, bank, hash[0][11:3], leaving[40:39], leaving[35:0], stored_mode(destination[0]),
                     hash[1][38:3]));
    end
    $display("newer mode request: %0d request for the bit of two buckets, op %0d, stored bit %0d", sent,
             leaving[40:39], stored_mode(destination[0]));
    set_thresholds(2, 0);
  endtask

  // one grant from cycle first on: credits only in credit_cycle, one response when the lookup budget puts it
  task automatic expect_grant(input string label, input int first, input int credit_cycle, input logic [7:0] credits,
                              input bank_response_t expected);
    bank_response_t seen;
    bit             tags_match;
    int             response_cycle;
    response_cycle = credit_cycle + RESPONSE_CYCLES - CREDIT_CYCLES;
    for (int c = first; c <= response_cycle + 2; c++) begin
      if (c == credit_cycle) begin
        if ((credit_log.exists(c) ? credit_log[c] : 8'd0) !== credits) begin
          fail($sformatf("%s: bank_credit %b %0d cycles after cycle %0d, expected %b", label,
                         credit_log.exists(c) ? credit_log[c] : 8'd0, c - first, first, credits));
        end
      end else if (credit_log.exists(c)) begin
        fail($sformatf("%s: bank_credit %b %0d cycles after cycle %0d, expected %b after %0d only", label, credit_log[c],
                       c - first, first, credits, credit_cycle - first));
      end
      if (c == response_cycle) begin
        if (!response_log.exists(c)) begin
          fail($sformatf("%s: no bank response %0d cycles after cycle %0d", label, c - first, first));
        end else begin
          seen = response_log[c];
          tags_match = 1'b1;
          for (int i = 0; i < 8; i++) begin
            if (expected.mask[i] && seen.tag[i] !== expected.tag[i]) begin
              tags_match = 1'b0;
            end
          end
          if (seen.mask !== expected.mask || !tags_match || seen.minimum !== expected.minimum ||
              seen.mode !== expected.mode) begin
            fail($sformatf("%s: bank response %s, expected %s", label, response_text(seen), response_text(expected)));
          end
        end
      end else if (response_log.exists(c)) begin
        fail($sformatf("%s: bank response %s %0d cycles after cycle %0d, expected one after %0d only", label,
                       response_text(response_log[c]), c - first, first, response_cycle - first));
      end
    end
  endtask

  task automatic expect_request(input string label, input int requester, input int request);
    if (!request_log.exists(request) || !request_log[request][requester]) begin
      fail($sformatf("%s: requester %0d not on bank_req in cycle %0d", label, requester, request));
    end
  endtask

  // credit delay of one request
  task automatic expect_credit_delay(input string label, input int lane, input int request, input int delay);
    expect_request(label, lane, request);
    for (int c = request + 1; c < request + delay; c++) begin
      if (credit_log.exists(c) && credit_log[c][lane]) begin
        fail($sformatf("%s: credit %0d cycles after the request, expected %0d", label, c - request, delay));
      end
    end
    if (!credit_log.exists(request + delay) || !credit_log[request + delay][lane]) begin
      fail($sformatf("%s: no credit %0d cycles after the request", label, delay));
    end
  endtask

  // requests at the bank's pins, lane idle
  task automatic bank_port_checks();
    bank_response_t expected;
    logic [35:0]    index;
    int             first;
    int             a;
    int             b;
    a = other_lane(2);
    b = other_lane(5);
    index = 36'({$urandom, $urandom});
    set_index(index, 5, 1'b0);

    // one request
    first = cycle + 2;
    queue_request(a, index, DELTA_PLUS, OP_NONE, 2'd2, first);
    wait_bank_idle();
    expected = '0;
    expected.mask[a] = 1'b1;
    expected.tag[a] = 2'd2;
    expected.minimum = 16'd6;
    expect_request("one request", a, first);
    expect_grant("one request", first, first + CREDIT_CYCLES, 8'(1 << a), expected);

    // two lanes merged
    first = cycle + 2;
    queue_request(a, index, DELTA_PLUS, OP_NONE, 2'd1, first);
    queue_request(b, index, DELTA_PLUS, OP_NONE, 2'd3, first);
    wait_bank_idle();
    expected = '0;
    expected.mask[a] = 1'b1;
    expected.mask[b] = 1'b1;
    expected.tag[a] = 2'd1;
    expected.tag[b] = 2'd3;
    expected.minimum = 16'd8;
    expect_request("two lanes merged", a, first);
    expect_request("two lanes merged", b, first);
    expect_grant("two lanes merged", first, first + CREDIT_CYCLES, 8'((1 << a) | (1 << b)), expected);

    // debug lookup alone
    first = cycle + 2;
    queue_request(8, index, DELTA_ZERO, OP_NONE, 2'd0, first);
    wait_bank_idle();
    expected = '0;
    expected.mask[8] = 1'b1;
    expected.minimum = 16'd8;
    expect_request("debug lookup", 8, first);
    expect_grant("debug lookup", first, first + CREDIT_CYCLES, 8'd0, expected);

    // two lanes and the debug lookup
    first = cycle + 2;
    queue_request(a, index, DELTA_MINUS, OP_NONE, 2'd0, first);
    queue_request(b, index, DELTA_PLUS, OP_NONE, 2'd2, first);
    queue_request(8, index, DELTA_ZERO, OP_NONE, 2'd0, first);
    wait_bank_idle();
    expected = '0;
    expected.mask[a] = 1'b1;
    expected.mask[b] = 1'b1;
    expected.mask[8] = 1'b1;
    expected.tag[b] = 2'd2;
    expected.minimum = 16'd8;
    expect_grant("two lanes and the debug lookup merged", first, first + CREDIT_CYCLES, 8'((1 << a) | (1 << b)),
                 expected);

    // mode-set alone and the debug lookup
    first = cycle + 2;
    queue_request(a, index, DELTA_NO_LOOKUP, OP_MODE_SET, 2'd0, first);
    queue_request(8, index, DELTA_ZERO, OP_NONE, 2'd0, first);
    wait_bank_idle();
    expected = '0;
    expected.mask[8] = 1'b1;
    expected.minimum = 16'd8;
    expected.mode = 1'b1;
    expect_grant("mode-set with the debug lookup", first, first + CREDIT_CYCLES, 8'(1 << a), expected);

    // mode-clear alone, answered but naming no requester
    first = cycle + 2;
    queue_request(b, index, DELTA_NO_LOOKUP, OP_MODE_CLEAR, 2'd0, first);
    wait_bank_idle();
    expected = '0;
    expected.minimum = 16'd8;
    expect_grant("mode-clear alone", first, first + CREDIT_CYCLES, 8'(1 << b), expected);

    // lookups that carry a mode operation are answered with the new bit
    first = cycle + 2;
    queue_request(a, index, DELTA_PLUS, OP_MODE_SET, 2'd3, first);
    wait_bank_idle();
    expected = '0;
    expected.mask[a] = 1'b1;
    expected.tag[a] = 2'd3;
    expected.minimum = 16'd9;
    expected.mode = 1'b1;
    expect_grant("lookup with mode-set", first, first + CREDIT_CYCLES, 8'(1 << a), expected);

    // a carried clear merged with a lone set, which wins
    first = cycle + 2;
    queue_request(b, index, DELTA_MINUS, OP_MODE_CLEAR, 2'd1, first);
    queue_request(a, index, DELTA_NO_LOOKUP, OP_MODE_SET, 2'd0, first);
    wait_bank_idle();
    expected = '0;
    expected.mask[b] = 1'b1;
    expected.tag[b] = 2'd1;
    expected.minimum = 16'd8;
    expected.mode = 1'b1;
    expect_grant("lookup with mode-clear and a lone mode-set", first, first + CREDIT_CYCLES, 8'((1 << a) | (1 << b)),
                 expected);

    first = cycle + 2;
    queue_request(b, index, DELTA_ZERO, OP_MODE_CLEAR, 2'd2, first);
    wait_bank_idle();
    expected = '0;
    expected.mask[b] = 1'b1;
    expected.tag[b] = 2'd2;
    expected.minimum = 16'd8;
    expect_grant("lookup with mode-clear", first, first + CREDIT_CYCLES, 8'(1 << b), expected);
    $display("bank pins: credit %0d and response %0d cycles after a request, lanes %0d and %0d and the debug lookup merged",
             CREDIT_CYCLES, RESPONSE_CYCLES, a, b);
  endtask

  // requests during the clear sweep, to one bucket in cycles 4, 64 and 126, all granted in cycle 129, when the
  // last enters its slot
  task automatic clear_sweep_probe();
    bank_response_t expected;
    logic [35:0]    index;
    int             zero;
    int             a;
    int             b;
    while (release_cycle < 0) begin
      @(negedge clk);
    end
    zero = release_cycle + 1;
    if (cycle >= zero + 4) begin
      fail("clear sweep probe started too late");
      return;
    end
    a = other_lane(0);
    b = other_lane(6);
    index = 36'({$urandom, $urandom});
    queue_request(a, index, DELTA_PLUS, OP_NONE, 2'd1, zero + 4);
    queue_request(8, index, DELTA_ZERO, OP_NONE, 2'd0, zero + 64);
    queue_request(b, index, DELTA_MINUS, OP_NONE, 2'd2, zero + 129 - SLOT_CYCLES);
    while (cycle < zero + 130) begin
      @(negedge clk);
    end
    wait_bank_idle();
    expect_request("clear sweep", a, zero + 4);
    expect_request("clear sweep", 8, zero + 64);
    expect_request("clear sweep", b, zero + 129 - SLOT_CYCLES);
    expected = '0;
    expected.mask[a] = 1'b1;
    expected.mask[b] = 1'b1;
    expected.mask[8] = 1'b1;
    expected.tag[a] = 2'd1;
    expected.tag[b] = 2'd2;
    expect_grant("clear sweep", zero + 4, zero + 130, 8'((1 << a) | (1 << b)), expected);
  endtask

  // lane lookup merged with another lane's request. Only the merged minimum of 2 gives the SYN cookie mode
  task automatic merge_with_lane();
    bank_response_t expected;
    logic [31:0]    destination;
    logic [31:0]    taken [$];
    logic [38:0]    hash;
    int             first;
    int             request;
    int             other;
    pick_destination(32'h0b400000, own_bank, taken, destination);
    hash = bucket_hash(destination, 16'd443);
    set_bucket(destination, 16'd443, 0, 1'b0);
    other = other_lane(3);
    first = records_sent;
    source_queue.push_back(syn_record(destination, 16'd1460));
    for (int guard = 0; guard < 1000 && records_sent == first; guard++) begin
      @(negedge clk);
    end
    if (records_sent == first) begin
      fail("no SYN transferred for the merge with the lane");
      return;
    end
    request = int'(records[first].transfer_cycle) + REQUEST_LATENCY;
    queue_request(other, hash[38:3], DELTA_PLUS, OP_NONE, 2'd1, request);
    wait_verdict(first);
    wait_bank_idle();
    if (int'(records[first].issue_cycle) != request) begin
      fail($sformatf("lane lookup %0d cycles after the transfer, expected %0d", int'(records[first].issue_cycle) -
                     int'(records[first].transfer_cycle), REQUEST_LATENCY));
    end
    expected = '0;
    expected.mask[own_lane] = 1'b1;
    expected.mask[other] = 1'b1;
    expected.tag[own_lane] = records[first].tag;
    expected.tag[other] = 2'd1;
    expected.minimum = 16'd2;
    expect_request("merge with the lane", other, request);
    expect_request("merge with the lane", own_lane, request);
    expect_grant("merge with the lane", request, request + CREDIT_CYCLES, 8'((1 << own_lane) | (1 << other)), expected);
    if (records[first].expected[71:70] != ACTION_COOKIE) begin
      fail("SYN merged with another lane's request did not see the merged minimum");
    end
    wait_idle();
    $display("lane %0d merged with lane %0d on bank %0d: one response, verdict action %0d", own_lane, other, own_bank,
             records[first].expected[71:70]);
  endtask

  // halving sweeps at the partition's bank
  task automatic halving_sweep();
    bank_response_t expected;
    logic [35:0]    index;
    int             start;
    int             first;
    int             probe_slot [8];
    int             probe_request [8];
    int             probe_delay [8];
    bit             probe_swept [8] = '{1, 0, 0, 1, 0, 1, 1, 0};
    int             probe_lane [8];
    string          probe_name [8];
    // slot probes, lane idle: starts at h+1 and h+509 ignored, the one at h+510 taken
    index = 36'({$urandom, $urandom});
    set_index(index, 9, 1'b0);
    start = cycle + 4;
    halve_pulse[start] = 1'b1;
    halve_pulse[start + 1] = 1'b1;
    halve_pulse[start + 509] = 1'b1;
    halve_pulse[start + 510] = 1'b1;
    probe_slot = '{start + 43, start + 82, start + 84, start + 511, start + 524, start + 525, start + 1021,
                   start + 1025};
    probe_name = '{"slot of word 10", "cycle before word 20's slot", "slot of a start at h+1",
                   "slot of word 127", "slot of a start at h+509", "slot of word 3 of the sweep from h+510",
                   "slot of word 127 of the sweep from h+510", "cycle after the sweep from h+510"};
    for (int i = 0; i < 8; i++) begin
      probe_request[i] = probe_slot[i] - SLOT_CYCLES;
      probe_delay[i] = CREDIT_CYCLES + int'(probe_swept[i]);
      probe_lane[i] = other_lane(i % 7);
      queue_request(probe_lane[i], 36'({$urandom, $urandom}), DELTA_PLUS, OP_NONE, 2'(i), probe_request[i]);
    end
    while (cycle < start + 1030) begin
      @(negedge clk);
    end
    wait_bank_idle();
    for (int i = 0; i < 8; i++) begin
      expect_credit_delay({"halving, ", probe_name[i]}, probe_lane[i], probe_request[i], probe_delay[i]);
    end

    // each sweep halves every word once
    first = cycle + 2;
    queue_request(8, index, DELTA_ZERO, OP_NONE, 2'd0, first);
    wait_bank_idle();
    expected = '0;
    expected.mask[8] = 1'b1;
    expected.minimum = 16'd2;
    expect_grant("bucket of 9 after two halving sweeps", first, first + CREDIT_CYCLES, 8'd0, expected);

    // sweeps under traffic and contention
    for (int i = 0; i < 4; i++) begin
      contention_index[i] = 36'({$urandom, $urandom});
    end
    contention_rate = 20;
    halve_pulse[cycle + 100] = 1'b1;
    halve_pulse[cycle + 800] = 1'b1;
    halve_pulse[cycle + 1500] = 1'b1;
    random_traffic(250, 16);
    contention_rate = 0;
    wait_bank_idle();
    $display("halving: %0d words halved, %0d cycles in which a sweep held back a pending request", halved_words,
             sweep_waits);
  endtask

  // pure ACKs with cookies of the reset key to a bucket in cookie mode, and a commit offset cycles after the
  // transfer of ACK J. With keyed set, K1 is current before the commit and the previous key is the reset
  // key, whose valid bit is clear, so every ACK is dropped. Otherwise no key is valid before the commit, and
  // the ACKs transferred before it are forwarded. The records behind ACK J reload its engine after the commit.
  task automatic commit_race(input bit keyed, input int offset);
    localparam int J = 4;
    logic [31:0] destination;
    logic [31:0] taken [$];
    logic [4:0]  slot;
    int          first;
    int          transfer;
    reset_lane(16, 1'b0);
    clear_sweep_probe();
    pick_destination(32'h0c000000 + 32'(offset), int'($urandom_range(7)), taken, destination);
    set_bucket(destination, 16'd443, 5, 1'b1);
    if (keyed) begin
      write_key({$urandom, $urandom, $urandom, $urandom}, 1'b0);
      commit_key();
    end
    write_key({$urandom, $urandom, $urandom, $urandom}, 1'b0);
    first = records_sent;
    for (int n = 0; n < J + 8; n++) begin
      slot = ($urandom_range(1) == 0) ? cfg_slot : cfg_slot - 5'd1;
      source_queue.push_back(ack_record({4{RESET_WORD}}, destination, slot, 3'($urandom_range(7)),
                                        !keyed && (n + offset) % 2 == 1));
    end
    for (int guard = 0; guard < 2000 && records_sent <= first + J; guard++) begin
      @(negedge clk);
    end
    transfer = int'(records[first + J].transfer_cycle);
    while (cycle < transfer + offset) begin
      @(negedge clk);
    end
    if (cycle != transfer + offset) begin
      fail($sformatf("commit race: commit %0d cycles after the transfer, wanted %0d", cycle - transfer, offset));
    end
    commit_now();
    wait_idle();
    for (int i = first; i < records_sent; i++) begin
      if (records[i].expected[71:70] != ((keyed || int'(records[i].transfer_cycle) >= commit_cycle) ? ACTION_DROP :
                                                                                                     ACTION_FORWARD)) begin
        fail($sformatf("commit race: model expects action %0d for ACK %0d", records[i].expected[71:70], i - first));
      end
    end
  endtask

  task automatic commit_races();
    int    first_error;
    int    race_error;
    string failed [2];
    first_error = errors;
    for (int keyed = 1; keyed >= 0; keyed--) begin
      failed[keyed] = "";
      for (int offset = 1; offset <= 24; offset++) begin
        race_error = errors;
        commit_race(keyed != 0, offset);
        if (errors != race_error) begin
          failed[keyed] = $sformatf("%s %0d", failed[keyed], offset);
        end
      end
    end
    $display("commit races, %0d engines: commits 1 to 24 cycles after a pure ACK, with and without a valid key before, %0d errors",
             SIPHASH_ENGINES, errors - first_error);
    if (errors != first_error) begin
      $display("  offsets failing with K1 valid:%s", failed[1]);
      $display("  offsets failing with no valid key:%s", failed[0]);
    end
  endtask

  task automatic random_traffic(input int count, input int destinations);
    for (int i = 0; i < count; i++) begin
      source_queue.push_back(random_record(destinations));
    end
    wait_idle();
  endtask

  task automatic read_statistics();
    for (int s = 0; s < 6; s++) begin
      @(negedge clk);
      stat_select <= 3'(s);
      repeat (2) @(negedge clk);
      if (stat_data != 32'(tally[s])) begin
        fail($sformatf("statistic %0d reads %0d, expected %0d", s, stat_data, tally[s]));
      end
    end
    if (cookie_events != tally[2] || completion_events != tally[3]) begin
      fail($sformatf("%0d cookie and %0d completion events for %0d cookies and %0d accepts", cookie_events,
                     completion_events, tally[2], tally[3]));
    end
    $display("statistics: records %0d, SYNs %0d, cookies %0d, accepts %0d, drops %0d, IPv6 handshakes %0d",
             tally[0], tally[1], tally[2], tally[3], tally[4], tally[5]);
  endtask

  initial begin
    logic [127:0] first_key;
    logic [127:0] second_key;
    int           first_record;
    int           flood_credit_delay;
    int           waiting;
    int           requests;

    if (!$value$plusargs("break=%d", break_check)) begin
      break_check = 0;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("bank=%d", own_bank) || own_bank < 0 || own_bank > 7) begin
      own_bank = 0;
    end
    if (!$value$plusargs("lane=%d", own_lane) || own_lane < 0 || own_lane > 7) begin
      own_lane = own_bank;
    end
    $display("partition holds bank %0d, its lane is requester %0d", own_bank, own_lane);
    if (!$value$plusargs("flood_credit_delay=%d", flood_credit_delay)) begin
      flood_credit_delay = INTERVAL - 2;
    end
    for (int b = 0; b < 8; b++) begin
      for (int i = 0; i < 512; i++) begin
        sketch_mode[b][i] = 1'b0;
        for (int r = 0; r < 4; r++) begin
          sketch_counter[b][r][i] = 0;
        end
      end
    end

    // reset, then hold the lane until the sketch is ready
    source_queue.push_back(syn_record(32'h01020304, 16'd536));
    repeat (20) @(negedge clk);
    rst_n <= 1'b1;
    clear_sweep_probe();
    repeat (200) @(negedge clk);
    if (records_sent != 0) begin
      fail("record taken before cfg_sketch_ready");
    end
    input_blocked = 1'b0;
    sketch_enable = 1'b1;

    check_vector_engine();
`ifdef SFM_LANE_TB_ENGINES
    check_random_engine(12, 24);
    check_random_engine(12, 20);
`endif

    // keys committed around pure ACKs in flight, then the start-up state again
    commit_races();
    reset_lane(16, 1'b1);
    clear_sweep_probe();
    repeat (200) @(negedge clk);

    // no key committed yet, reset key must never validate
    source_queue.push_back(ack_record({4{RESET_WORD}}, 32'h01020304, cfg_slot, 3'd2, 1'b0));
    wait_idle();
    if (records[0].expected[71:70] != ACTION_FORWARD || records[1].expected[71:70] != ACTION_FORWARD) begin
      fail("cookie verdict before a key was committed");
    end

    first_key = {$urandom, $urandom, $urandom, $urandom};
    write_key(first_key, 1'b0);
    commit_key();
    directed_cookie();
    bank_port_checks();

    // uncontended, full rate
    check_interval = 1'b1;
    check_latency = 1'b1;
    random_traffic(400, 64);
    // the flood's buckets keep cookie mode, so no mode request takes the credit of the 7-cycle round trip
    credit_delay = flood_credit_delay;
    set_bucket(32'h0a000000, 16'd443, 0, 1'b1);
    set_bucket(32'h0a000000, 16'd80, 0, 1'b1);
    requests = mode_requests;
    waiting = waiting_records;
    random_traffic(200, 1);
    if (mode_requests != requests || (!CREDIT_BOUND && waiting_records != waiting)) begin
      fail($sformatf("%0d mode requests and %0d waiting lookups in the single-destination flood",
                     mode_requests - requests, waiting_records - waiting));
    end
    if (shortest_latency != VERDICT_LATENCY) begin
      fail($sformatf("shortest verdict latency %0d, expected %0d", shortest_latency, VERDICT_LATENCY));
    end
    $display("uncontended: request %0d and verdict %0d cycles after the transfer over %0d verdicts, interval %0d cycles over %0d transfers",
             REQUEST_LATENCY, shortest_latency, latency_checks, INTERVAL, interval_checks);
    band_walk_flood(50);
    credit_delay = CREDIT_CYCLES;

    // second key, so cookies of the first validate as previous
    second_key = {$urandom, $urandom, $urandom, $urandom};
    write_key(second_key, 1'b0);
    commit_key();
    cfg_slot <= cfg_slot + 5'd1;
    repeat (4) @(negedge clk);
    random_traffic(300, 16);

    // mode requests, which go ahead of lookups
    stream_hysteresis();
    back_to_back_modes();
    mode_queue_limits();
    newer_mode_request();
    merge_with_lane();
    $display("%0d lookups waited for mode requests or held credits over %0d verdicts, %0d intervals stretched",
             waiting_records, latency_checks, stretched_intervals);
    check_interval = 1'b0;
    check_latency = 1'b0;

    // contention on credits and responses, and other requesters at the partition's bank
    for (int i = 0; i < 4; i++) begin
      contention_index[i] = 36'({$urandom, $urandom});
    end
    credit_jitter = 12;
    response_jitter = 9;
    contention_rate = 15;
    random_traffic(300, 4);
    credit_jitter = 0;
    response_jitter = 0;
    contention_rate = 0;
    wait_bank_idle();
    halving_sweep();

    // commits while records are in flight
    for (int i = 0; i < 400; i++) begin
      source_queue.push_back(random_record(16));
    end
    rotate_keys(24);
    wait_idle();
    for (int i = 0; i < 120; i++) begin
      source_queue.push_back(syn_record(32'hc0a80001, 16'd1300));
    end
    for (int i = 0; i < 8; i++) begin
      commit_on_transfer(i % 2);
    end
    wait_idle();
    $display("commits under traffic: %0d on a load edge, %0d one cycle before", commit_on_load, commit_before_load);
    if (commit_on_load == 0 || commit_before_load == 0) begin
      fail("commit and load never met");
    end

    // verdict link stall
    drain_stall = 1'b1;
    for (int i = 0; i < 120; i++) begin
      source_queue.push_back(random_record(32));
    end
    repeat (400) @(negedge clk);
    first_record = records_sent;
    repeat (200) @(negedge clk);
    if (records_sent != first_record || source_queue.size() == 0 || vrd_outstanding != 2) begin
      fail("verdict stall did not hold the lane");
    end
    $display("verdict stall: lane holds at %0d records, %0d verdicts, %0d in the top's buffer", records_sent,
             verdicts_received, vrd_outstanding);
    drain_stall = 1'b0;
    wait_idle();

    // cookies inhibited by the top, then by the lane's own key fault
    cfg_cookie_inhibit <= 1'b1;
    repeat (4) @(negedge clk);
    random_traffic(60, 1);
    cfg_cookie_inhibit <= 1'b0;
    repeat (4) @(negedge clk);
    write_key({$urandom, $urandom, $urandom, $urandom}, 1'b1);
    if (!key_fault) begin
      fail("bad key parity did not raise key_fault");
    end
    first_record = records_sent;
    random_traffic(60, 1);
    for (int i = first_record; i < records_sent; i++) begin
      if (records[i].expected[71:70] != ACTION_FORWARD) begin
        fail("cookie verdict while key_fault is set");
      end
    end

    read_statistics();

    // reset in mid-traffic, then every count, key and flag starts over
    for (int i = 0; i < 100; i++) begin
      source_queue.push_back(random_record(8));
    end
    repeat (300) @(negedge clk);
    reset_lane(16, 1'b1);
    repeat (2) @(negedge clk);
    if (key_fault || stat_data != 0 || vrd_valid || lookup_req_valid) begin
      fail("lane state survived the reset");
    end
    clear_sweep_probe();
    read_statistics();
    random_traffic(100, 4);
    for (int i = 0; i < records_sent; i++) begin
      if (records[i].expected[71:70] != ACTION_FORWARD) begin
        fail("cookie verdict after reset before a key was committed");
      end
    end
    read_statistics();

    // reset while idle after verdicts: vrd_data must clear and stay 0 until the next verdict, then hold it
    reset_lane(8, 1'b0);
    clear_sweep_probe();
    repeat (300) @(negedge clk);
    random_traffic(40, 4);
    repeat (50) @(negedge clk);
    if (vrd_held_resets < 2) begin
      fail($sformatf("%0d resets came while vrd_data held a verdict, so its reset was not seen", vrd_held_resets));
    end
    $display("vrd_data: %0d cycles held the last second beat, %0d read 0 after a reset, %0d resets held a verdict",
             vrd_hold_checks, vrd_zero_checks, vrd_held_resets);
    // a fault in an index bit shows only if the requests carry it both high and low
    $display("mode requests: %0d checked bit for bit against the model, %0d alone and %0d carried by a lookup",
             mode_checks, mode_alone, mode_carried);
    if (~mode_index_high != '0 || ~mode_index_low != '0) begin
      fail($sformatf("index bits never high %h, never low %h in the mode requests", ~mode_index_high, ~mode_index_low));
    end

    $display("records %0d, verdicts %0d, mode requests %0d, verdict buffer peak %0d", records_sent, verdicts_received,
             mode_requests, vrd_outstanding_peak);
    $display("bank %0d: %0d grants, %0d merged (%0d with the lane), %0d with the debug lookup, %0d of mode requests alone, %0d picks among several buckets",
             own_bank, bank_grants, merged_grants, lane_merges, debug_grants, mode_only_grants, choice_cycles);
    $display("lookup_rsp: %0d responses for other lanes ignored, %0d handed on behind an older one, %0d cycles with two or more",
             noise_responses, late_deliveries, coinciding_responses);
    if (merged_grants == 0 || lane_merges == 0 || debug_grants == 0 || mode_only_grants == 0 || choice_cycles == 0 ||
        sweep_waits == 0 || halved_words == 0 || noise_responses == 0 || late_deliveries == 0 ||
        coinciding_responses == 0) begin
      fail("a bank or response case never came up");
    end
    $display("two-beat links: %0d requests and %0d verdicts rebuilt and checked beat by beat, %0d verdicts a cycle late behind the one before",
             request_beat_checks, verdict_beat_checks, spaced_verdicts);
    $display("verdict credits: %0d verdicts waited for the credit of the verdict two before", credit_verdicts);
    if (request_beat_checks == 0 || verdict_beat_checks == 0) begin
      fail("no request or verdict rebuilt from its beats");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
