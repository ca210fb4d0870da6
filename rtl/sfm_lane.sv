module sfm_lane
  import sfm_lane_pkg::*;
#(
  parameter int SIPHASH_ENGINES = 3
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              rec_valid,
  input  logic [207:0]      rec_data,
  output logic              rec_ready,

  output logic              vrd_valid,
  output logic [VERDICT_BEAT-1:0] vrd_data,
  input  logic              vrd_credit,

  output logic              lookup_req_valid,
  output logic [2:0]        lookup_req_bank,
  output logic [REQUEST_BEAT-1:0] lookup_req_data,
  input  logic [7:0]        lookup_credit,
  input  logic [7:0]        lookup_rsp_valid,
  input  logic [7:0]        lookup_rsp_mask,
  input  logic [7:0][1:0]   lookup_rsp_tag,
  input  logic [7:0][15:0]  lookup_rsp_min,
  input  logic [7:0]        lookup_rsp_mode,

  input  logic [8:0]        bank_req_valid,
  input  logic [8:0][REQUEST_BEAT-1:0] bank_req_data,
  output logic [7:0]        bank_credit,
  output logic              bank_rsp_valid,
  output logic [15:0]       bank_rsp_min,
  output logic              bank_rsp_mode,
  output logic [8:0]        bank_rsp_mask,
  output logic [7:0][1:0]   bank_rsp_tag,
  output logic              bank_ready,

  input  logic [31:0]       key_word,
  input  logic [1:0]        key_index,
  input  logic [3:0]        key_parity,
  input  logic              key_write,
  input  logic              key_commit,

  input  logic [15:0]       cfg_on_threshold,
  input  logic [15:0]       cfg_off_threshold,
  input  logic [4:0]        cfg_slot,
  input  logic              cfg_halve_start,
  input  logic              cfg_cookie_inhibit,
  input  logic              cfg_sketch_ready,

  output logic              event_cookie,
  output logic              event_completion,
  input  logic [2:0]        stat_select,
  output logic [31:0]       stat_data,
  output logic              key_fault,

  input  logic              scan_en,
  input  logic              test_mode,
  input  logic [3:0]        scan_in,
  output logic [3:0]        scan_out
);

  localparam int ENGINES = SIPHASH_ENGINES;
  localparam int INTERVAL = (20 + ENGINES - 1) / ENGINES;
  localparam int CONTEXT_DEPTH = 8;
  localparam int VERDICT_DEPTH = 4;

  logic        reset_n;
  logic [15:0] on_threshold;
  logic [15:0] off_threshold;
  logic [4:0]  slot;
  logic        halve_start;
  logic        cookie_inhibit;
  logic        sketch_ready;

  logic          accept;
  logic          accept_q;
  logic [135:0]  message;
  logic [21:0]   record_handle;
  record_class_t record_class;
  logic          record_ipv6_handshake;
  logic [2:0]    record_bank;
  logic [35:0]   record_index;
  logic [7:0]    record_slot_index;
  logic [23:0]   record_cookie_hash;
  logic          queue_space;

  logic [ENGINES-1:0]    engine_select;
  logic [127:0]          engine_key;
  logic                  engine_key_valid;
  logic [ENGINES-1:0]    engine_done;
  logic [24*ENGINES-1:0] engine_digest_previous;
  logic [24*ENGINES-1:0] engine_digest_current;
  logic [ENGINES-1:0]    engine_previous_valid;
  logic [ENGINES-1:0]    engine_current_valid;

  logic          validate;
  logic          validate_cookie;
  logic          validate_enabled;
  logic [1:0]    validate_delta;
  logic          validate_write_hash;
  logic [23:0]   validate_hash;
  record_class_t check_class;
  logic [7:0]    check_slot_index;
  logic [23:0]   check_hash;

  logic          issue_ready;
  logic          issue_lookup;
  logic [2:0]    issue_bank;
  logic [35:0]   issue_index;
  logic [1:0]    issue_delta;
  logic          issue;

  logic          decide_ready;
  record_class_t decide_class;
  logic          decide_ipv6_handshake;
  logic [21:0]   decide_handle;
  logic [7:0]    decide_slot_index;
  logic [23:0]   decide_hash;
  logic          decide_cookie;
  logic          decide_enabled;
  logic [2:0]    decide_bank;
  logic [35:0]   decide_index;
  logic          decide;
  logic          decide_lookup;

  logic          lookup_result_valid;
  logic [15:0]   lookup_result_min;
  logic          lookup_result_mode;
  logic          ipv6_result_valid;

  logic          verdict_push;
  logic [1:0]    verdict_action;
  logic [21:0]   verdict_handle;
  logic [7:0]    verdict_slot_index;
  logic [23:0]   verdict_hash;
  logic [2:0]    verdict_count;

  logic          mode_request;
  logic          mode_set;
  logic [2:0]    mode_bank;
  logic [35:0]   mode_index;

  logic [7:0]        bus_valid;
  logic [7:0]        bus_mask;
  logic [7:0][1:0]   bus_tag;
  logic [7:0][15:0]  bus_min;
  logic [7:0]        bus_mode;

  logic          response_valid;
  logic [15:0]   response_min;
  logic          response_mode;
  logic [1:0]    response_tag;

  logic [8:0]        request_arrived;
  logic [8:0][REQUEST_BEAT-1:0] request_beat;
  logic [8:0][REQUEST_BEAT-1:0] request_first;
  logic [8:0]        request_valid;
  logic [8:0][35:0]  request_index;
  logic [7:0][1:0]   request_delta;
  logic [7:0][1:0]   request_op;
  logic [7:0][1:0]   request_tag;

  logic          merged_valid;
  logic [35:0]   merged_index;
  logic [4:0]    merged_delta;
  logic          merged_mode_set;
  logic          merged_mode_clear;
  logic          sweep;

  logic          count_record;
  logic          count_syn;
  logic          count_drop;
  logic          count_ipv6_handshake;

  // reset and configuration registers
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    on_threshold <= cfg_on_threshold;
    off_threshold <= cfg_off_threshold;
    slot <= cfg_slot;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      halve_start <= 1'b0;
      cookie_inhibit <= 1'b0;
      sketch_ready <= 1'b0;
    end else begin
      halve_start <= cfg_halve_start;
      cookie_inhibit <= cfg_cookie_inhibit;
      sketch_ready <= cfg_sketch_ready;
    end
  end

  // chains are inserted after synthesis
  assign scan_out = '0;

  sfm_record_input #(
    .INTERVAL (INTERVAL)
  ) u_record_input (
    .clk            (clk),
    .rst_n          (reset_n),
    .port_rst_n     (rst_n),
    .scan_en        (scan_en),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_ready      (rec_ready),
    .sketch_ready   (sketch_ready),
    .queue_space    (queue_space),
    .slot           (slot),
    .accept         (accept),
    .message        (message),
    .handle         (record_handle),
    .record_class   (record_class),
    .ipv6_handshake (record_ipv6_handshake),
    .bank           (record_bank),
    .index          (record_index),
    .slot_index     (record_slot_index),
    .cookie_hash    (record_cookie_hash)
  );

  // engines in turn
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      engine_select <= ENGINES'(1);
      accept_q <= 1'b0;
    end else begin
      accept_q <= accept;
      if (accept) begin
        engine_select <= {engine_select[ENGINES-2:0], engine_select[ENGINES-1]};
      end
    end
  end

  sfm_key_copy u_key_copy (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .key_word         (key_word),
    .key_index        (key_index),
    .key_parity       (key_parity),
    .key_write        (key_write),
    .key_commit       (key_commit),
    .load_previous    (accept),
    .load_current     (accept_q),
    .engine_key       (engine_key),
    .engine_key_valid (engine_key_valid),
    .key_fault        (key_fault)
  );

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    sfm_siphash_engine #(
      .MESSAGE_BYTES (17),
      .DIGEST_BITS   (24)
    ) u_engine (
      .clk             (clk),
      .rst_n           (reset_n),
      .scan_en         (scan_en),
      .load            (accept & engine_select[e]),
      .message         (message),
      .key             (engine_key),
      .key_valid       (engine_key_valid),
      .digest_previous (engine_digest_previous[24*e +: 24]),
      .digest_current  (engine_digest_current[24*e +: 24]),
      .previous_valid  (engine_previous_valid[e]),
      .current_valid   (engine_current_valid[e]),
      .done            (engine_done[e])
    );
  end

  sfm_context_queue #(
    .DEPTH (CONTEXT_DEPTH)
  ) u_context_queue (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .scan_en               (scan_en),
    .push                  (accept),
    .push_handle           (record_handle),
    .push_class            (record_class),
    .push_ipv6_handshake   (record_ipv6_handshake),
    .push_bank             (record_bank),
    .push_index            (record_index),
    .push_slot_index       (record_slot_index),
    .push_hash             (record_cookie_hash),
    .space                 (queue_space),
    .validate              (validate),
    .validate_cookie       (validate_cookie),
    .validate_enabled      (validate_enabled),
    .validate_delta        (validate_delta),
    .validate_write_hash   (validate_write_hash),
    .validate_hash         (validate_hash),
    .check_class           (check_class),
    .check_slot_index      (check_slot_index),
    .check_hash            (check_hash),
    .issue_ready           (issue_ready),
    .issue_lookup          (issue_lookup),
    .issue_bank            (issue_bank),
    .issue_index           (issue_index),
    .issue_delta           (issue_delta),
    .issue                 (issue),
    .decide_ready          (decide_ready),
    .decide_class          (decide_class),
    .decide_ipv6_handshake (decide_ipv6_handshake),
    .decide_handle         (decide_handle),
    .decide_slot_index     (decide_slot_index),
    .decide_hash           (decide_hash),
    .decide_cookie         (decide_cookie),
    .decide_enabled        (decide_enabled),
    .decide_bank           (decide_bank),
    .decide_index          (decide_index),
    .decide                (decide)
  );

  sfm_cookie_check #(
    .ENGINES (ENGINES)
  ) u_cookie_check (
    .done                (engine_done),
    .digest_previous     (engine_digest_previous),
    .digest_current      (engine_digest_current),
    .previous_valid      (engine_previous_valid),
    .current_valid       (engine_current_valid),
    .check_class         (check_class),
    .check_slot_index    (check_slot_index),
    .check_hash          (check_hash),
    .slot                (slot),
    .key_fault           (key_fault),
    .cookie_inhibit      (cookie_inhibit),
    .validate            (validate),
    .validate_cookie     (validate_cookie),
    .validate_enabled    (validate_enabled),
    .validate_delta      (validate_delta),
    .validate_write_hash (validate_write_hash),
    .validate_hash       (validate_hash)
  );

  sfm_lookup_requester #(
    .VERDICT_DEPTH (VERDICT_DEPTH)
  ) u_lookup_requester (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .issue_ready         (issue_ready),
    .issue_lookup        (issue_lookup),
    .issue_bank          (issue_bank),
    .issue_index         (issue_index),
    .issue_delta         (issue_delta),
    .issue               (issue),
    .verdict_count       (verdict_count),
    .mode_request        (mode_request),
    .mode_set            (mode_set),
    .mode_bank           (mode_bank),
    .mode_index          (mode_index),
    .take                (decide),
    .take_lookup         (decide_lookup),
    .lookup_result_valid (lookup_result_valid),
    .lookup_result_min   (lookup_result_min),
    .lookup_result_mode  (lookup_result_mode),
    .ipv6_result_valid   (ipv6_result_valid),
    .lookup_req_valid    (lookup_req_valid),
    .lookup_req_bank     (lookup_req_bank),
    .lookup_req_data     (lookup_req_data),
    .lookup_credit       (lookup_credit),
    .lookup_rsp_valid    (response_valid),
    .lookup_rsp_min      (response_min),
    .lookup_rsp_mode     (response_mode),
    .lookup_rsp_tag      (response_tag)
  );

  // responses of every bank for this lane, handed over in tag order
  // The capture buffer decodes mask and tag into its entries' gate enables, and from the pins that
  // decode missed setup by 66 ps inside a 300 ps share (lane-xb3), so the buses are registered
  // here first.
  always_ff @(posedge clk) begin
    bus_tag <= lookup_rsp_tag;
    bus_min <= lookup_rsp_min;
    bus_mode <= lookup_rsp_mode;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bus_valid <= '0;
      bus_mask <= '0;
    end else begin
      bus_valid <= lookup_rsp_valid;
      bus_mask <= lookup_rsp_mask;
    end
  end

  sfm_capture_buffer u_capture (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .bank_valid       (bus_valid),
    .bank_mask        (bus_mask),
    .bank_tag         (bus_tag),
    .bank_min         (bus_min),
    .bank_mode        (bus_mode),
    .lookup_rsp_valid (response_valid),
    .lookup_rsp_min   (response_min),
    .lookup_rsp_mode  (response_mode),
    .lookup_rsp_tag   (response_tag)
  );

  sfm_decision u_decision (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .on_threshold          (on_threshold),
    .off_threshold         (off_threshold),
    .decide_ready          (decide_ready),
    .decide_class          (decide_class),
    .decide_ipv6_handshake (decide_ipv6_handshake),
    .decide_handle         (decide_handle),
    .decide_slot_index     (decide_slot_index),
    .decide_hash           (decide_hash),
    .decide_cookie         (decide_cookie),
    .decide_enabled        (decide_enabled),
    .decide_bank           (decide_bank),
    .decide_index          (decide_index),
    .lookup_result_valid   (lookup_result_valid),
    .lookup_result_min     (lookup_result_min),
    .lookup_result_mode    (lookup_result_mode),
    .ipv6_result_valid     (ipv6_result_valid),
    .decide                (decide),
    .decide_lookup         (decide_lookup),
    .verdict_push          (verdict_push),
    .verdict_action        (verdict_action),
    .verdict_handle        (verdict_handle),
    .verdict_slot_index    (verdict_slot_index),
    .verdict_hash          (verdict_hash),
    .mode_request          (mode_request),
    .mode_set              (mode_set),
    .mode_bank             (mode_bank),
    .mode_index            (mode_index),
    .event_cookie          (event_cookie),
    .event_completion      (event_completion),
    .count_record          (count_record),
    .count_syn             (count_syn),
    .count_drop            (count_drop),
    .count_ipv6_handshake  (count_ipv6_handshake)
  );

  sfm_verdict_queue #(
    .DEPTH (VERDICT_DEPTH)
  ) u_verdict_queue (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .push            (verdict_push),
    .push_action     (verdict_action),
    .push_handle     (verdict_handle),
    .push_slot_index (verdict_slot_index),
    .push_hash       (verdict_hash),
    .count           (verdict_count),
    .vrd_credit      (vrd_credit),
    .vrd_valid       (vrd_valid),
    .vrd_data        (vrd_data)
  );

  sfm_lane_stats u_stats (
    .clk                  (clk),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .count_record         (count_record),
    .count_syn            (count_syn),
    .count_cookie         (event_cookie),
    .count_accept         (event_completion),
    .count_drop           (count_drop),
    .count_ipv6_handshake (count_ipv6_handshake),
    .stat_select          (stat_select),
    .stat_data            (stat_data)
  );

  // requests of every requester for this lane's bank
  // The arbiter picks among the requests entering their slots in the same cycle, which is too
  // much logic behind a pin that the crossbar reaches from across the die, so every request is
  // registered here first. These registers take no clock gate: a gate's enable from the pins
  // missed setup by 163 ps, because the gate is clocked ahead of the registers (lane-xb3).
  // A request arrives in two beats, the first with its valid. The beat register takes the pins
  // every cycle and the first-beat register takes the beat register every cycle, so in the cycle
  // after the first beat was registered the two hold the whole request.
  always_ff @(posedge clk) begin
    request_beat <= bank_req_data;
    request_first <= request_beat;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_arrived <= '0;
      request_valid <= '0;
    end else begin
      request_arrived <= bank_req_valid;
      request_valid <= request_arrived;
    end
  end

  for (genvar r = 0; r < 9; r++) begin : g_request
    assign request_index[r] = {request_beat[r][20:6], request_first[r]};
  end

  for (genvar r = 0; r < 8; r++) begin : g_request_fields
    assign request_delta[r] = request_beat[r][5:4];
    assign request_op[r] = request_beat[r][3:2];
    assign request_tag[r] = request_beat[r][1:0];
  end

  sfm_request_arbiter u_arbiter (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .request_valid       (request_valid),
    .request_index       (request_index),
    .request_delta       (request_delta),
    .request_op          (request_op),
    .request_tag         (request_tag),
    .bank_sweep          (sweep),
    .bank_req_valid      (merged_valid),
    .bank_req_index      (merged_index),
    .bank_req_delta      (merged_delta),
    .bank_req_mode_set   (merged_mode_set),
    .bank_req_mode_clear (merged_mode_clear),
    .credit              (bank_credit),
    .response_mask       (bank_rsp_mask),
    .response_tag        (bank_rsp_tag)
  );

  sfm_bank u_bank (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .halve_start         (halve_start),
    .bank_req_valid      (merged_valid),
    .bank_req_index      (merged_index),
    .bank_req_delta      (merged_delta),
    .bank_req_mode_set   (merged_mode_set),
    .bank_req_mode_clear (merged_mode_clear),
    .bank_rsp_valid      (bank_rsp_valid),
    .bank_rsp_min        (bank_rsp_min),
    .bank_rsp_mode       (bank_rsp_mode),
    .bank_sweep          (sweep),
    .bank_ready          (bank_ready)
  );

endmodule
