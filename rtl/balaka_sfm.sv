module balaka_sfm
  import sfm_lane_pkg::*;
(
  input  logic         clk,
  input  logic         reg_clk,
  input  logic         rst_n,
  input  logic         reg_rst_n,
  input  logic         rec0_valid,
  input  logic [207:0] rec0_data,
  output logic         rec0_ready,
  input  logic         rec1_valid,
  input  logic [207:0] rec1_data,
  output logic         rec1_ready,
  input  logic         rec2_valid,
  input  logic [207:0] rec2_data,
  output logic         rec2_ready,
  input  logic         rec3_valid,
  input  logic [207:0] rec3_data,
  output logic         rec3_ready,
  input  logic         rec4_valid,
  input  logic [207:0] rec4_data,
  output logic         rec4_ready,
  input  logic         rec5_valid,
  input  logic [207:0] rec5_data,
  output logic         rec5_ready,
  input  logic         rec6_valid,
  input  logic [207:0] rec6_data,
  output logic         rec6_ready,
  input  logic         rec7_valid,
  input  logic [207:0] rec7_data,
  output logic         rec7_ready,
  output logic         vrd0_valid,
  output logic [71:0]  vrd0_data,
  input  logic         vrd0_ready,
  output logic         vrd1_valid,
  output logic [71:0]  vrd1_data,
  input  logic         vrd1_ready,
  output logic         vrd2_valid,
  output logic [71:0]  vrd2_data,
  input  logic         vrd2_ready,
  output logic         vrd3_valid,
  output logic [71:0]  vrd3_data,
  input  logic         vrd3_ready,
  output logic         vrd4_valid,
  output logic [71:0]  vrd4_data,
  input  logic         vrd4_ready,
  output logic         vrd5_valid,
  output logic [71:0]  vrd5_data,
  input  logic         vrd5_ready,
  output logic         vrd6_valid,
  output logic [71:0]  vrd6_data,
  input  logic         vrd6_ready,
  output logic         vrd7_valid,
  output logic [71:0]  vrd7_data,
  input  logic         vrd7_ready,
  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [15:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,
  output logic         csr_irq,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  logic              core_rst_n;
  logic              register_rst_n;
  logic              control_rst_n;
  logic [7:0]        lane_rst_n;
  logic              port_rst_n;

  logic [7:0]        rec_valid;
  logic [7:0][207:0] rec_data;
  logic [7:0]        rec_ready;
  logic [7:0]        vrd_valid;
  logic [7:0][71:0]  vrd_data;
  logic [7:0]        vrd_ready;

  logic [7:0]        lane_vrd_valid;
  logic [7:0][VERDICT_BEAT-1:0] lane_vrd_data;
  logic [7:0]        vrd_credit;

  logic [7:0]        lookup_req_valid;
  logic [7:0][2:0]   lookup_req_bank;
  logic [7:0][REQUEST_BEAT-1:0] lookup_req_data;
  logic [7:0][7:0]   lookup_credit;

  logic [7:0]        bank_rsp_valid;
  logic [7:0][15:0]  bank_rsp_min;
  logic [7:0]        bank_rsp_mode;
  logic [7:0]        bank_ready;

  logic [7:0][8:0]      arbiter_valid;
  logic [7:0][7:0]      credit;
  logic [7:0][8:0]      response_mask;
  logic [7:0][7:0][1:0] response_tag;
  logic [7:0][7:0]      capture_mask;
  logic [7:0][7:0][1:0] capture_tag;
  logic [7:0]           debug_mask;

  logic [31:0]       key_word;
  logic [1:0]        key_index;
  logic [3:0]        key_parity;
  logic              key_write;
  logic              key_commit;
  logic [15:0]       on_threshold;
  logic [15:0]       off_threshold;
  logic [4:0]        slot;
  logic              halve_start;
  logic              fault;
  logic              sketch_ready;
  logic [7:0]        event_cookie;
  logic [7:0]        event_completion;
  logic [2:0]        stat_lane;
  logic [2:0]        stat_select;
  logic [7:0][31:0]  stat_data;
  logic [7:0][31:0]  stat_link;
  logic [31:0]       stat_value;
  logic [7:0]        key_fault;

  logic              request;
  logic              write;
  logic [15:2]       address;
  logic [31:0]       write_data;
  logic              core_ack;
  logic [31:0]       core_read_data;
  logic              core_irq;

  logic              corrupt_current;
  logic              corrupt_next;
  logic              write_stage;
  logic [1:0]        stage_index;
  logic              write_commit;
  logic              write_slot_period;
  logic              write_slot;
  logic              write_epoch_period;
  logic              write_on_base;
  logic              write_on_floor;
  logic              write_on_step;
  logic              write_off_threshold;
  logic              write_ratio;
  logic              write_window;
  logic [7:0]        lane_fault_seen;
  logic              keys_cleared;
  logic              current_valid;
  logic              previous_valid;
  logic              staged_valid;
  logic              commit_ignored;
  logic              commit_ignored_event;
  logic [31:0]       slot_period;
  logic [31:0]       epoch_period;
  logic [15:0]       on_base;
  logic [15:0]       on_floor;
  logic [15:0]       on_step;
  logic [8:0]        ratio;
  logic [31:0]       window;
  logic [31:0]       window_cookies;
  logic [31:0]       window_completions;
  logic              debug_valid;
  logic [2:0]        debug_bank;
  logic [35:0]       debug_index;
  logic              debug_second;
  logic [REQUEST_BEAT-1:0] debug_data;

  // port groups
  assign rec_valid[0] = rec0_valid;
  assign rec_data[0] = rec0_data;
  assign rec0_ready = rec_ready[0];
  assign rec_valid[1] = rec1_valid;
  assign rec_data[1] = rec1_data;
  assign rec1_ready = rec_ready[1];
  assign rec_valid[2] = rec2_valid;
  assign rec_data[2] = rec2_data;
  assign rec2_ready = rec_ready[2];
  assign rec_valid[3] = rec3_valid;
  assign rec_data[3] = rec3_data;
  assign rec3_ready = rec_ready[3];
  assign rec_valid[4] = rec4_valid;
  assign rec_data[4] = rec4_data;
  assign rec4_ready = rec_ready[4];
  assign rec_valid[5] = rec5_valid;
  assign rec_data[5] = rec5_data;
  assign rec5_ready = rec_ready[5];
  assign rec_valid[6] = rec6_valid;
  assign rec_data[6] = rec6_data;
  assign rec6_ready = rec_ready[6];
  assign rec_valid[7] = rec7_valid;
  assign rec_data[7] = rec7_data;
  assign rec7_ready = rec_ready[7];

  assign vrd0_valid = vrd_valid[0];
  assign vrd0_data = vrd_data[0];
  assign vrd_ready[0] = vrd0_ready;
  assign vrd1_valid = vrd_valid[1];
  assign vrd1_data = vrd_data[1];
  assign vrd_ready[1] = vrd1_ready;
  assign vrd2_valid = vrd_valid[2];
  assign vrd2_data = vrd_data[2];
  assign vrd_ready[2] = vrd2_ready;
  assign vrd3_valid = vrd_valid[3];
  assign vrd3_data = vrd_data[3];
  assign vrd_ready[3] = vrd3_ready;
  assign vrd4_valid = vrd_valid[4];
  assign vrd4_data = vrd_data[4];
  assign vrd_ready[4] = vrd4_ready;
  assign vrd5_valid = vrd_valid[5];
  assign vrd5_data = vrd_data[5];
  assign vrd_ready[5] = vrd5_ready;
  assign vrd6_valid = vrd_valid[6];
  assign vrd6_data = vrd_data[6];
  assign vrd_ready[6] = vrd6_ready;
  assign vrd7_valid = vrd_valid[7];
  assign vrd7_data = vrd_data[7];
  assign vrd_ready[7] = vrd7_ready;

  // top chains are stitched after synthesis
  assign scan_out[35:32] = '0;

  sfm_reset_pipe u_reset_pipe (
    .clk        (clk),
    .reg_clk    (reg_clk),
    .rst_n      (rst_n),
    .reg_rst_n  (reg_rst_n),
    .test_mode  (test_mode),
    .core_rst_n     (core_rst_n),
    .register_rst_n (register_rst_n),
    .control_rst_n  (control_rst_n),
    .lane_rst_n     (lane_rst_n),
    .port_rst_n (port_rst_n)
  );

  // lane partitions
  sfm_lane u_lane0 (
    .clk                 (clk),
    .rst_n               (lane_rst_n[0]),
    .rec_valid           (rec_valid[0]),
    .rec_data            (rec_data[0]),
    .rec_ready           (rec_ready[0]),
    .vrd_valid           (lane_vrd_valid[0]),
    .vrd_data            (lane_vrd_data[0]),
    .vrd_credit          (vrd_credit[0]),
    .lookup_req_valid    (lookup_req_valid[0]),
    .lookup_req_bank     (lookup_req_bank[0]),
    .lookup_req_data     (lookup_req_data[0]),
    .lookup_credit       (lookup_credit[0]),
    .lookup_rsp_valid    (bank_rsp_valid),
    .lookup_rsp_mask     (capture_mask[0]),
    .lookup_rsp_tag      (capture_tag[0]),
    .lookup_rsp_min      (bank_rsp_min),
    .lookup_rsp_mode     (bank_rsp_mode),
    .bank_req_valid      (arbiter_valid[0]),
    .bank_req_data       ({debug_data, lookup_req_data}),
    .bank_credit         (credit[0]),
    .bank_rsp_valid      (bank_rsp_valid[0]),
    .bank_rsp_min        (bank_rsp_min[0]),
    .bank_rsp_mode       (bank_rsp_mode[0]),
    .bank_rsp_mask       (response_mask[0]),
    .bank_rsp_tag        (response_tag[0]),
    .bank_ready          (bank_ready[0]),
    .key_word            (key_word),
    .key_index           (key_index),
    .key_parity          (key_parity),
    .key_write           (key_write),
    .key_commit          (key_commit),
    .cfg_on_threshold    (on_threshold),
    .cfg_off_threshold   (off_threshold),
    .cfg_slot            (slot),
    .cfg_halve_start     (halve_start),
    .cfg_cookie_inhibit  (fault),
    .cfg_sketch_ready    (sketch_ready),
    .event_cookie        (event_cookie[0]),
    .event_completion    (event_completion[0]),
    .stat_select         (stat_select),
    .stat_data           (stat_data[0]),
    .key_fault           (key_fault[0]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[3:0]),
    .scan_out            (scan_out[3:0])
  );

  sfm_lane u_lane1 (
    .clk                 (clk),
    .rst_n               (lane_rst_n[1]),
    .rec_valid           (rec_valid[1]),
    .rec_data            (rec_data[1]),
    .rec_ready           (rec_ready[1]),
    .vrd_valid           (lane_vrd_valid[1]),
    .vrd_data            (lane_vrd_data[1]),
    .vrd_credit          (vrd_credit[1]),
    .lookup_req_valid    (lookup_req_valid[1]),
    .lookup_req_bank     (lookup_req_bank[1]),
    .lookup_req_data     (lookup_req_data[1]),
    .lookup_credit       (lookup_credit[1]),
    .lookup_rsp_valid    (bank_rsp_valid),
    .lookup_rsp_mask     (capture_mask[1]),
    .lookup_rsp_tag      (capture_tag[1]),
    .lookup_rsp_min      (bank_rsp_min),
    .lookup_rsp_mode     (bank_rsp_mode),
    .bank_req_valid      (arbiter_valid[1]),
    .bank_req_data       ({debug_data, lookup_req_data}),
    .bank_credit         (credit[1]),
    .bank_rsp_valid      (bank_rsp_valid[1]),
    .bank_rsp_min        (bank_rsp_min[1]),
    .bank_rsp_mode       (bank_rsp_mode[1]),
    .bank_rsp_mask       (response_mask[1]),
    .bank_rsp_tag        (response_tag[1]),
    .bank_ready          (bank_ready[1]),
    .key_word            (key_word),
    .key_index           (key_index),
    .key_parity          (key_parity),
    .key_write           (key_write),
    .key_commit          (key_commit),
    .cfg_on_threshold    (on_threshold),
    .cfg_off_threshold   (off_threshold),
    .cfg_slot            (slot),
    .cfg_halve_start     (halve_start),
    .cfg_cookie_inhibit  (fault),
    .cfg_sketch_ready    (sketch_ready),
    .event_cookie        (event_cookie[1]),
    .event_completion    (event_completion[1]),
    .stat_select         (stat_select),
    .stat_data           (stat_data[1]),
    .key_fault           (key_fault[1]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[7:4]),
    .scan_out            (scan_out[7:4])
  );

  sfm_lane u_lane2 (
    .clk                 (clk),
    .rst_n               (lane_rst_n[2]),
    .rec_valid           (rec_valid[2]),
    .rec_data            (rec_data[2]),
    .rec_ready           (rec_ready[2]),
    .vrd_valid           (lane_vrd_valid[2]),
    .vrd_data            (lane_vrd_data[2]),
    .vrd_credit          (vrd_credit[2]),
    .lookup_req_valid    (lookup_req_valid[2]),
    .lookup_req_bank     (lookup_req_bank[2]),
    .lookup_req_data     (lookup_req_data[2]),
    .lookup_credit       (lookup_credit[2]),
    .lookup_rsp_valid    (bank_rsp_valid),
    .lookup_rsp_mask     (capture_mask[2]),
    .lookup_rsp_tag      (capture_tag[2]),
    .lookup_rsp_min      (bank_rsp_min),
    .lookup_rsp_mode     (bank_rsp_mode),
    .bank_req_valid      (arbiter_valid[2]),
    .bank_req_data       ({debug_data, lookup_req_data}),
    .bank_credit         (credit[2]),
    .bank_rsp_valid      (bank_rsp_valid[2]),
    .bank_rsp_min        (bank_rsp_min[2]),
    .bank_rsp_mode       (bank_rsp_mode[2]),
    .bank_rsp_mask       (response_mask[2]),
    .bank_rsp_tag        (response_tag[2]),
    .bank_ready          (bank_ready[2]),
    .key_word            (key_word),
    .key_index           (key_index),
    .key_parity          (key_parity),
    .key_write           (key_write),
    .key_commit          (key_commit),
    .cfg_on_threshold    (on_threshold),
    .cfg_off_threshold   (off_threshold),
    .cfg_slot            (slot),
    .cfg_halve_start     (halve_start),
    .cfg_cookie_inhibit  (fault),
    .cfg_sketch_ready    (sketch_ready),
    .event_cookie        (event_cookie[2]),
    .event_completion    (event_completion[2]),
    .stat_select         (stat_select),
    .stat_data           (stat_data[2]),
    .key_fault           (key_fault[2]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[11:8]),
    .scan_out            (scan_out[11:8])
  );

  sfm_lane u_lane3 (
    .clk                 (clk),
    .rst_n               (lane_rst_n[3]),
    .rec_valid           (rec_valid[3]),
    .rec_data            (rec_data[3]),
    .rec_ready           (rec_ready[3]),
    .vrd_valid           (lane_vrd_valid[3]),
    .vrd_data            (lane_vrd_data[3]),
    .vrd_credit          (vrd_credit[3]),
    .lookup_req_valid    (lookup_req_valid[3]),
    .lookup_req_bank     (lookup_req_bank[3]),
    .lookup_req_data     (lookup_req_data[3]),
    .lookup_credit       (lookup_credit[3]),
    .lookup_rsp_valid    (bank_rsp_valid),
    .lookup_rsp_mask     (capture_mask[3]),
    .lookup_rsp_tag      (capture_tag[3]),
    .lookup_rsp_min      (bank_rsp_min),
    .lookup_rsp_mode     (bank_rsp_mode),
    .bank_req_valid      (arbiter_valid[3]),
    .bank_req_data       ({debug_data, lookup_req_data}),
    .bank_credit         (credit[3]),
    .bank_rsp_valid      (bank_rsp_valid[3]),
    .bank_rsp_min        (bank_rsp_min[3]),
    .bank_rsp_mode       (bank_rsp_mode[3]),
    .bank_rsp_mask       (response_mask[3]),
    .bank_rsp_tag        (response_tag[3]),
    .bank_ready          (bank_ready[3]),
    .key_word            (key_word),
    .key_index           (key_index),
    .key_parity          (key_parity),
    .key_write           (key_write),
    .key_commit          (key_commit),
    .cfg_on_threshold    (on_threshold),
    .cfg_off_threshold   (off_threshold),
    .cfg_slot            (slot),
    .cfg_halve_start     (halve_start),
    .cfg_cookie_inhibit  (fault),
    .cfg_sketch_ready    (sketch_ready),
    .event_cookie        (event_cookie[3]),
    .event_completion    (event_completion[3]),
    .stat_select         (stat_select),
    .stat_data           (stat_data[3]),
    .key_fault           (key_fault[3]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[15:12]),
    .scan_out            (scan_out[15:12])
  );

  sfm_lane u_lane4 (
    .clk                 (clk),
    .rst_n               (lane_rst_n[4]),
    .rec_valid           (rec_valid[4]),
    .rec_data            (rec_data[4]),
    .rec_ready           (rec_ready[4]),
    .vrd_valid           (lane_vrd_valid[4]),
    .vrd_data            (lane_vrd_data[4]),
    .vrd_credit          (vrd_credit[4]),
    .lookup_req_valid    (lookup_req_valid[4]),
    .lookup_req_bank     (lookup_req_bank[4]),
    .lookup_req_data     (lookup_req_data[4]),
    .lookup_credit       (lookup_credit[4]),
    .lookup_rsp_valid    (bank_rsp_valid),
    .lookup_rsp_mask     (capture_mask[4]),
    .lookup_rsp_tag      (capture_tag[4]),
    .lookup_rsp_min      (bank_rsp_min),
    .lookup_rsp_mode     (bank_rsp_mode),
    .bank_req_valid      (arbiter_valid[4]),
    .bank_req_data       ({debug_data, lookup_req_data}),
    .bank_credit         (credit[4]),
    .bank_rsp_valid      (bank_rsp_valid[4]),
    .bank_rsp_min        (bank_rsp_min[4]),
    .bank_rsp_mode       (bank_rsp_mode[4]),
    .bank_rsp_mask       (response_mask[4]),
    .bank_rsp_tag        (response_tag[4]),
    .bank_ready          (bank_ready[4]),
    .key_word            (key_word),
    .key_index           (key_index),
    .key_parity          (key_parity),
    .key_write           (key_write),
    .key_commit          (key_commit),
    .cfg_on_threshold    (on_threshold),
    .cfg_off_threshold   (off_threshold),
    .cfg_slot            (slot),
    .cfg_halve_start     (halve_start),
    .cfg_cookie_inhibit  (fault),
    .cfg_sketch_ready    (sketch_ready),
    .event_cookie        (event_cookie[4]),
    .event_completion    (event_completion[4]),
    .stat_select         (stat_select),
    .stat_data           (stat_data[4]),
    .key_fault           (key_fault[4]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[19:16]),
    .scan_out            (scan_out[19:16])
  );

  sfm_lane u_lane5 (
    .clk                 (clk),
    .rst_n               (lane_rst_n[5]),
    .rec_valid           (rec_valid[5]),
    .rec_data            (rec_data[5]),
    .rec_ready           (rec_ready[5]),
    .vrd_valid           (lane_vrd_valid[5]),
    .vrd_data            (lane_vrd_data[5]),
    .vrd_credit          (vrd_credit[5]),
    .lookup_req_valid    (lookup_req_valid[5]),
    .lookup_req_bank     (lookup_req_bank[5]),
    .lookup_req_data     (lookup_req_data[5]),
    .lookup_credit       (lookup_credit[5]),
    .lookup_rsp_valid    (bank_rsp_valid),
    .lookup_rsp_mask     (capture_mask[5]),
    .lookup_rsp_tag      (capture_tag[5]),
    .lookup_rsp_min      (bank_rsp_min),
    .lookup_rsp_mode     (bank_rsp_mode),
    .bank_req_valid      (arbiter_valid[5]),
    .bank_req_data       ({debug_data, lookup_req_data}),
    .bank_credit         (credit[5]),
    .bank_rsp_valid      (bank_rsp_valid[5]),
    .bank_rsp_min        (bank_rsp_min[5]),
    .bank_rsp_mode       (bank_rsp_mode[5]),
    .bank_rsp_mask       (response_mask[5]),
    .bank_rsp_tag        (response_tag[5]),
    .bank_ready          (bank_ready[5]),
    .key_word            (key_word),
    .key_index           (key_index),
    .key_parity          (key_parity),
    .key_write           (key_write),
    .key_commit          (key_commit),
    .cfg_on_threshold    (on_threshold),
    .cfg_off_threshold   (off_threshold),
    .cfg_slot            (slot),
    .cfg_halve_start     (halve_start),
    .cfg_cookie_inhibit  (fault),
    .cfg_sketch_ready    (sketch_ready),
    .event_cookie        (event_cookie[5]),
    .event_completion    (event_completion[5]),
    .stat_select         (stat_select),
    .stat_data           (stat_data[5]),
    .key_fault           (key_fault[5]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[23:20]),
    .scan_out            (scan_out[23:20])
  );

  sfm_lane u_lane6 (
    .clk                 (clk),
    .rst_n               (lane_rst_n[6]),
    .rec_valid           (rec_valid[6]),
    .rec_data            (rec_data[6]),
    .rec_ready           (rec_ready[6]),
    .vrd_valid           (lane_vrd_valid[6]),
    .vrd_data            (lane_vrd_data[6]),
    .vrd_credit          (vrd_credit[6]),
    .lookup_req_valid    (lookup_req_valid[6]),
    .lookup_req_bank     (lookup_req_bank[6]),
    .lookup_req_data     (lookup_req_data[6]),
    .lookup_credit       (lookup_credit[6]),
    .lookup_rsp_valid    (bank_rsp_valid),
    .lookup_rsp_mask     (capture_mask[6]),
    .lookup_rsp_tag      (capture_tag[6]),
    .lookup_rsp_min      (bank_rsp_min),
    .lookup_rsp_mode     (bank_rsp_mode),
    .bank_req_valid      (arbiter_valid[6]),
    .bank_req_data       ({debug_data, lookup_req_data}),
    .bank_credit         (credit[6]),
    .bank_rsp_valid      (bank_rsp_valid[6]),
    .bank_rsp_min        (bank_rsp_min[6]),
    .bank_rsp_mode       (bank_rsp_mode[6]),
    .bank_rsp_mask       (response_mask[6]),
    .bank_rsp_tag        (response_tag[6]),
    .bank_ready          (bank_ready[6]),
    .key_word            (key_word),
    .key_index           (key_index),
    .key_parity          (key_parity),
    .key_write           (key_write),
    .key_commit          (key_commit),
    .cfg_on_threshold    (on_threshold),
    .cfg_off_threshold   (off_threshold),
    .cfg_slot            (slot),
    .cfg_halve_start     (halve_start),
    .cfg_cookie_inhibit  (fault),
    .cfg_sketch_ready    (sketch_ready),
    .event_cookie        (event_cookie[6]),
    .event_completion    (event_completion[6]),
    .stat_select         (stat_select),
    .stat_data           (stat_data[6]),
    .key_fault           (key_fault[6]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[27:24]),
    .scan_out            (scan_out[27:24])
  );

  sfm_lane u_lane7 (
    .clk                 (clk),
    .rst_n               (lane_rst_n[7]),
    .rec_valid           (rec_valid[7]),
    .rec_data            (rec_data[7]),
    .rec_ready           (rec_ready[7]),
    .vrd_valid           (lane_vrd_valid[7]),
    .vrd_data            (lane_vrd_data[7]),
    .vrd_credit          (vrd_credit[7]),
    .lookup_req_valid    (lookup_req_valid[7]),
    .lookup_req_bank     (lookup_req_bank[7]),
    .lookup_req_data     (lookup_req_data[7]),
    .lookup_credit       (lookup_credit[7]),
    .lookup_rsp_valid    (bank_rsp_valid),
    .lookup_rsp_mask     (capture_mask[7]),
    .lookup_rsp_tag      (capture_tag[7]),
    .lookup_rsp_min      (bank_rsp_min),
    .lookup_rsp_mode     (bank_rsp_mode),
    .bank_req_valid      (arbiter_valid[7]),
    .bank_req_data       ({debug_data, lookup_req_data}),
    .bank_credit         (credit[7]),
    .bank_rsp_valid      (bank_rsp_valid[7]),
    .bank_rsp_min        (bank_rsp_min[7]),
    .bank_rsp_mode       (bank_rsp_mode[7]),
    .bank_rsp_mask       (response_mask[7]),
    .bank_rsp_tag        (response_tag[7]),
    .bank_ready          (bank_ready[7]),
    .key_word            (key_word),
    .key_index           (key_index),
    .key_parity          (key_parity),
    .key_write           (key_write),
    .key_commit          (key_commit),
    .cfg_on_threshold    (on_threshold),
    .cfg_off_threshold   (off_threshold),
    .cfg_slot            (slot),
    .cfg_halve_start     (halve_start),
    .cfg_cookie_inhibit  (fault),
    .cfg_sketch_ready    (sketch_ready),
    .event_cookie        (event_cookie[7]),
    .event_completion    (event_completion[7]),
    .stat_select         (stat_select),
    .stat_data           (stat_data[7]),
    .key_fault           (key_fault[7]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[31:28]),
    .scan_out            (scan_out[31:28])
  );

  // request crossbar
  // Each lane partition holds its bank's arbiter, so the top only routes every request to every
  // partition and decodes the bank field into one valid for each arbiter.
  for (genvar b = 0; b < 8; b++) begin : g_bank
    for (genvar i = 0; i < 8; i++) begin : g_requester
      assign arbiter_valid[b][i] = lookup_req_valid[i] && lookup_req_bank[i] == b;
      assign lookup_credit[i][b] = credit[b][i];
      assign capture_mask[i][b] = response_mask[b][i];
      assign capture_tag[i][b] = response_tag[b][i];
    end

    // The register block stands at the west edge, so a debug request takes a register on its
    // way to the bank's arbiter.
    logic debug_request;

    always_ff @(posedge clk) begin
      if (!lane_rst_n[b]) begin
        debug_request <= 1'b0;
      end else begin
        debug_request <= debug_valid && debug_bank == b;
      end
    end

    assign arbiter_valid[b][8] = debug_request;
    assign debug_mask[b] = response_mask[b][8];
  end

  // The debug lookup's index reaches every partition in two beats like a lane's request, the
  // first in the cycle after debug_valid, together with the bank's debug request register. Its
  // second beat has no delta, operation or tag.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      debug_second <= 1'b0;
    end else begin
      debug_second <= debug_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (debug_second) begin
      debug_data <= {debug_index[35:21], 6'd0};
    end else begin
      debug_data <= debug_index[20:0];
    end
  end

  // statistics read chain
  // Each lane's counter joins a registered OR chain beside its lane, so that 32 wires, not 256,
  // reach the register block: lanes 7, 6, 4, 2 and 0 along the south channel, lanes 5, 3 and 1
  // along the middle channel. A lane that is not selected adds zeros. STAT_DATA therefore reads
  // a lane's counter one to five cycles late, by its place in the chain.
  localparam int STAT_UPSTREAM [8] = '{2, 3, 4, 5, 6, -1, 7, -1};

  for (genvar i = 0; i < 8; i++) begin : g_stat
    logic [31:0] link;
    logic [31:0] upstream;

    if (STAT_UPSTREAM[i] < 0) begin : g_first
      assign upstream = '0;
    end else begin : g_next
      assign upstream = stat_link[STAT_UPSTREAM[i]];
    end

    always_ff @(posedge clk) begin
      link <= (stat_lane == 3'(i) ? stat_data[i] : 32'd0) | upstream;
    end

    assign stat_link[i] = link;
  end

  assign stat_value = stat_link[0] | stat_link[1];

  // verdict registers at the west edge
  for (genvar i = 0; i < 8; i++) begin : g_verdict
    sfm_verdict_buffer u_verdict (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .lane_valid (lane_vrd_valid[i]),
      .lane_data  (lane_vrd_data[i]),
      .vrd_credit (vrd_credit[i]),
      .vrd_valid  (vrd_valid[i]),
      .vrd_data   (vrd_data[i]),
      .vrd_ready  (vrd_ready[i])
    );
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sketch_ready <= 1'b0;
    end else begin
      sketch_ready <= bank_ready == 8'hFF;
    end
  end

  // global controllers
  sfm_threshold_ctrl u_threshold (
    .clk                 (clk),
    .rst_n               (control_rst_n),
    .scan_en             (scan_en),
    .event_cookie        (event_cookie),
    .event_completion    (event_completion),
    .write_data          (write_data),
    .write_on_base       (write_on_base),
    .write_on_floor      (write_on_floor),
    .write_on_step       (write_on_step),
    .write_off_threshold (write_off_threshold),
    .write_ratio         (write_ratio),
    .write_window        (write_window),
    .on_base             (on_base),
    .on_floor            (on_floor),
    .on_step             (on_step),
    .off_threshold       (off_threshold),
    .ratio               (ratio),
    .window              (window),
    .on_threshold        (on_threshold),
    .window_cookies      (window_cookies),
    .window_completions  (window_completions)
  );

  sfm_epoch_timer u_epoch (
    .clk          (clk),
    .rst_n        (control_rst_n),
    .scan_en      (scan_en),
    .write_data   (write_data),
    .write_period (write_epoch_period),
    .period       (epoch_period),
    .halve_start  (halve_start)
  );

  sfm_slot_timer u_slot (
    .clk          (clk),
    .rst_n        (control_rst_n),
    .scan_en      (scan_en),
    .write_data   (write_data),
    .write_period (write_slot_period),
    .write_slot   (write_slot),
    .period       (slot_period),
    .slot         (slot)
  );

  sfm_key_store u_key_store (
    .clk                  (clk),
    .rst_n                (control_rst_n),
    .scan_en              (scan_en),
    .write_data           (write_data),
    .write_stage          (write_stage),
    .stage_index          (stage_index),
    .write_commit         (write_commit),
    .corrupt_current      (corrupt_current),
    .corrupt_next         (corrupt_next),
    .lane_fault           (key_fault),
    .key_word             (key_word),
    .key_index            (key_index),
    .key_parity           (key_parity),
    .key_write            (key_write),
    .key_commit           (key_commit),
    .fault                (fault),
    .lane_fault_seen      (lane_fault_seen),
    .keys_cleared         (keys_cleared),
    .current_valid        (current_valid),
    .previous_valid       (previous_valid),
    .staged_valid         (staged_valid),
    .commit_ignored       (commit_ignored),
    .commit_ignored_event (commit_ignored_event)
  );

  // register port
  sfm_reg_port u_reg_port (
    .reg_clk        (reg_clk),
    .reg_rst_n      (port_rst_n),
    .scan_en        (scan_en),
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
    .scan_en              (scan_en),
    .request              (request),
    .write                (write),
    .address              (address),
    .write_data           (write_data),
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
    .write_on_base        (write_on_base),
    .write_on_floor       (write_on_floor),
    .write_on_step        (write_on_step),
    .write_off_threshold  (write_off_threshold),
    .write_ratio          (write_ratio),
    .write_window         (write_window),
    .fault                (fault),
    .lane_fault           (lane_fault_seen),
    .keys_cleared         (keys_cleared),
    .current_valid        (current_valid),
    .previous_valid       (previous_valid),
    .staged_valid         (staged_valid),
    .commit_ignored       (commit_ignored),
    .commit_ignored_event (commit_ignored_event),
    .sketch_ready         (sketch_ready),
    .slot_period          (slot_period),
    .slot                 (slot),
    .epoch_period         (epoch_period),
    .on_base              (on_base),
    .on_floor             (on_floor),
    .on_step              (on_step),
    .off_threshold        (off_threshold),
    .ratio                (ratio),
    .window               (window),
    .on_threshold         (on_threshold),
    .window_cookies       (window_cookies),
    .window_completions   (window_completions),
    .stat_lane            (stat_lane),
    .stat_select          (stat_select),
    .stat_value           (stat_value),
    .debug_valid          (debug_valid),
    .debug_bank           (debug_bank),
    .debug_index          (debug_index),
    .bank_valid           (bank_rsp_valid),
    .bank_mask            (debug_mask),
    .bank_min             (bank_rsp_min),
    .bank_mode            (bank_rsp_mode)
  );

endmodule
