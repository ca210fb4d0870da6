module sfm_cookie_check
  import sfm_lane_pkg::*;
#(
  parameter int ENGINES = 3
) (
  input  logic [ENGINES-1:0]    done,
  input  logic [24*ENGINES-1:0] digest_previous,
  input  logic [24*ENGINES-1:0] digest_current,
  input  logic [ENGINES-1:0]    previous_valid,
  input  logic [ENGINES-1:0]    current_valid,
  input  record_class_t         check_class,
  input  logic [7:0]            check_slot_index,
  input  logic [23:0]           check_hash,
  input  logic [4:0]            slot,
  input  logic                  key_fault,
  input  logic                  cookie_inhibit,
  output logic                  validate,
  output logic                  validate_cookie,
  output logic                  validate_enabled,
  output logic [1:0]            validate_delta,
  output logic                  validate_write_hash,
  output logic [23:0]           validate_hash
);

  logic [23:0] hash_previous;
  logic [23:0] hash_current;
  logic        key_previous_valid;
  logic        key_current_valid;
  logic [4:0]  cookie_slot;
  logic        slot_match;
  logic        hash_match;

  // engine that finished this cycle, at most one
  always_comb begin
    hash_previous = '0;
    hash_current = '0;
    key_previous_valid = 1'b0;
    key_current_valid = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      if (done[e]) begin
        hash_previous |= digest_previous[24*e +: 24];
        hash_current |= digest_current[24*e +: 24];
        key_previous_valid |= previous_valid[e];
        key_current_valid |= current_valid[e];
      end
    end
  end

  assign validate = |done;

  // validation
  assign cookie_slot = check_slot_index[7:3];
  assign slot_match = (cookie_slot == slot) | (cookie_slot == slot - 5'd1);
  assign hash_match = (key_current_valid & (check_hash == hash_current)) | (key_previous_valid & (check_hash == hash_previous));

  assign validate_enabled = key_current_valid & ~key_fault & ~cookie_inhibit;
  assign validate_cookie = (check_class == CLASS_PURE_ACK) & validate_enabled & slot_match & hash_match;

  assign validate_write_hash = check_class == CLASS_SYN;
  assign validate_hash = hash_current;

  // delta
  always_comb begin
    case (check_class)
      CLASS_SYN: validate_delta = DELTA_PLUS;
      CLASS_RST: validate_delta = DELTA_MINUS;
      CLASS_HOST_COMPLETION: validate_delta = DELTA_MINUS;
      CLASS_PURE_ACK: validate_delta = validate_cookie ? DELTA_MINUS : DELTA_ZERO;
      default: validate_delta = DELTA_ZERO;
    endcase
  end

endmodule
