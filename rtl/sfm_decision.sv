module sfm_decision
  import sfm_lane_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic [15:0]   on_threshold,
  input  logic [15:0]   off_threshold,

  input  logic          decide_ready,
  input  record_class_t decide_class,
  input  logic          decide_ipv6_handshake,
  input  logic [21:0]   decide_handle,
  input  logic [7:0]    decide_slot_index,
  input  logic [23:0]   decide_hash,
  input  logic          decide_cookie,
  input  logic          decide_enabled,
  input  logic [2:0]    decide_bank,
  input  logic [35:0]   decide_index,

  input  logic          lookup_result_valid,
  input  logic [15:0]   lookup_result_min,
  input  logic          lookup_result_mode,
  input  logic          ipv6_result_valid,
  output logic          decide,
  output logic          decide_lookup,

  output logic          verdict_push,
  output logic [1:0]    verdict_action,
  output logic [21:0]   verdict_handle,
  output logic [7:0]    verdict_slot_index,
  output logic [23:0]   verdict_hash,

  output logic          mode_request,
  output logic          mode_set,
  output logic [2:0]    mode_bank,
  output logic [35:0]   mode_index,

  output logic          event_cookie,
  output logic          event_completion,
  output logic          count_record,
  output logic          count_syn,
  output logic          count_drop,
  output logic          count_ipv6_handshake
);

  logic cookie_mode;

  assign decide_lookup = decide_class != CLASS_IPV6;
  assign decide = decide_ready & (decide_lookup ? lookup_result_valid : ipv6_result_valid);

  // hysteresis
  assign cookie_mode = lookup_result_mode ? (lookup_result_min >= off_threshold) : (lookup_result_min >= on_threshold);

  // verdict
  always_comb begin
    verdict_action = ACTION_FORWARD;
    case (decide_class)
      CLASS_SYN: begin
        if (cookie_mode && decide_enabled) begin
          verdict_action = ACTION_COOKIE;
        end
      end
      CLASS_PURE_ACK: begin
        if (decide_cookie) begin
          verdict_action = ACTION_ACCEPT;
        end else if (cookie_mode && decide_enabled) begin
          verdict_action = ACTION_DROP;
        end
      end
      default: verdict_action = ACTION_FORWARD;
    endcase
  end

  assign verdict_push = decide;
  assign verdict_handle = decide_handle;
  assign verdict_slot_index = decide_slot_index;
  assign verdict_hash = decide_hash;

  // stored mode bit follows the hysteresis
  assign mode_request = decide & decide_lookup & (cookie_mode != lookup_result_mode);
  assign mode_set = cookie_mode;
  assign mode_bank = decide_bank;
  assign mode_index = decide_index;

  // events and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_cookie <= 1'b0;
      event_completion <= 1'b0;
      count_record <= 1'b0;
      count_syn <= 1'b0;
      count_drop <= 1'b0;
      count_ipv6_handshake <= 1'b0;
    end else begin
      event_cookie <= decide && verdict_action == ACTION_COOKIE;
      event_completion <= decide && verdict_action == ACTION_ACCEPT;
      count_record <= decide;
      count_syn <= decide && decide_class == CLASS_SYN;
      count_drop <= decide && verdict_action == ACTION_DROP;
      count_ipv6_handshake <= decide && decide_ipv6_handshake;
    end
  end

endmodule
