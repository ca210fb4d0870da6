module sfm_context_queue
  import sfm_lane_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          push,
  input  logic [21:0]   push_handle,
  input  record_class_t push_class,
  input  logic          push_ipv6_handshake,
  input  logic [2:0]    push_bank,
  input  logic [35:0]   push_index,
  input  logic [7:0]    push_slot_index,
  input  logic [23:0]   push_hash,
  output logic          space,

  input  logic          validate,
  input  logic          validate_cookie,
  input  logic          validate_enabled,
  input  logic [1:0]    validate_delta,
  input  logic          validate_write_hash,
  input  logic [23:0]   validate_hash,
  output record_class_t check_class,
  output logic [7:0]    check_slot_index,
  output logic [23:0]   check_hash,

  output logic          issue_ready,
  output logic          issue_lookup,
  output logic [2:0]    issue_bank,
  output logic [35:0]   issue_index,
  output logic [1:0]    issue_delta,
  input  logic          issue,

  output logic          decide_ready,
  output record_class_t decide_class,
  output logic          decide_ipv6_handshake,
  output logic [21:0]   decide_handle,
  output logic [7:0]    decide_slot_index,
  output logic [23:0]   decide_hash,
  output logic          decide_cookie,
  output logic          decide_enabled,
  output logic [2:0]    decide_bank,
  output logic [35:0]   decide_index,
  input  logic          decide
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + POINTER_BITS'(1);
  endfunction

  logic [POINTER_BITS-1:0] push_pointer;
  logic [POINTER_BITS-1:0] validate_pointer;
  logic [POINTER_BITS-1:0] issue_pointer;
  logic [POINTER_BITS-1:0] decide_pointer;
  logic [POINTER_BITS:0]   count;

  logic [DEPTH-1:0] validated;
  logic [DEPTH-1:0] issued;

  logic [21:0]   entry_handle [DEPTH];
  record_class_t entry_class [DEPTH];
  logic          entry_ipv6_handshake [DEPTH];
  logic [2:0]    entry_bank [DEPTH];
  logic [35:0]   entry_index [DEPTH];
  logic [7:0]    entry_slot_index [DEPTH];
  logic [23:0]   entry_hash [DEPTH];
  logic          entry_cookie [DEPTH];
  logic          entry_enabled [DEPTH];
  logic [1:0]    entry_delta [DEPTH];

  logic [DEPTH-1:0] record_clk;
  logic [DEPTH-1:0] result_clk;
  logic [DEPTH-1:0] push_here;
  logic [DEPTH-1:0] validate_here;

  // pointers and entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_pointer <= '0;
      validate_pointer <= '0;
      issue_pointer <= '0;
      decide_pointer <= '0;
      count <= '0;
      validated <= '0;
      issued <= '0;
    end else begin
      if (push) begin
        push_pointer <= advance(push_pointer);
      end
      if (validate) begin
        validate_pointer <= advance(validate_pointer);
        validated[validate_pointer] <= 1'b1;
      end
      if (issue) begin
        issue_pointer <= advance(issue_pointer);
        issued[issue_pointer] <= 1'b1;
      end
      if (decide) begin
        decide_pointer <= advance(decide_pointer);
        validated[decide_pointer] <= 1'b0;
        issued[decide_pointer] <= 1'b0;
      end
      if (push && !decide) begin
        count <= count + 1'b1;
      end else if (decide && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  assign space = count != (POINTER_BITS + 1)'(DEPTH);

  // entries
  // the record fields are written once at the push. the results of the cookie check arrive about 22 cycles
  // later on their own gate, and a SYN's hash then replaces the cookie hash that an ACK keeps.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign push_here[i] = push && push_pointer == POINTER_BITS'(i);
    assign validate_here[i] = validate && validate_pointer == POINTER_BITS'(i);

    sfm_clock_gate u_record_gate (
      .clk       (clk),
      .enable    (push_here[i]),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (record_clk[i])
    );

    sfm_clock_gate u_result_gate (
      .clk       (clk),
      .enable    (push_here[i] | validate_here[i]),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (result_clk[i])
    );

    logic [21:0]   handle;
    record_class_t record_class;
    logic          ipv6_handshake;
    logic [2:0]    bank;
    logic [35:0]   index;
    logic [7:0]    slot_index;
    logic [23:0]   hash;
    logic          cookie;
    logic          enabled;
    logic [1:0]    delta;

    always_ff @(posedge record_clk[i]) begin
      handle <= push_handle;
      record_class <= push_class;
      ipv6_handshake <= push_ipv6_handshake;
      bank <= push_bank;
      index <= push_index;
      slot_index <= push_slot_index;
    end

    always_ff @(posedge result_clk[i]) begin
      cookie <= validate_cookie;
      enabled <= validate_enabled;
      delta <= validate_delta;
      if (push_here[i]) begin
        hash <= push_hash;
      end else if (validate_write_hash) begin
        hash <= validate_hash;
      end
    end

    assign entry_handle[i] = handle;
    assign entry_class[i] = record_class;
    assign entry_ipv6_handshake[i] = ipv6_handshake;
    assign entry_bank[i] = bank;
    assign entry_index[i] = index;
    assign entry_slot_index[i] = slot_index;
    assign entry_hash[i] = hash;
    assign entry_cookie[i] = cookie;
    assign entry_enabled[i] = enabled;
    assign entry_delta[i] = delta;
  end

  // cookie check reads the oldest record not yet checked
  assign check_class = entry_class[validate_pointer];
  assign check_slot_index = entry_slot_index[validate_pointer];
  assign check_hash = entry_hash[validate_pointer];

  // lookup issue reads the oldest record not yet issued
  assign issue_ready = validated[issue_pointer] & ~issued[issue_pointer];
  assign issue_lookup = entry_class[issue_pointer] != CLASS_IPV6;
  assign issue_bank = entry_bank[issue_pointer];
  assign issue_index = entry_index[issue_pointer];
  assign issue_delta = entry_delta[issue_pointer];

  // decision reads the oldest record
  assign decide_ready = issued[decide_pointer];
  assign decide_class = entry_class[decide_pointer];
  assign decide_ipv6_handshake = entry_ipv6_handshake[decide_pointer];
  assign decide_handle = entry_handle[decide_pointer];
  assign decide_slot_index = entry_slot_index[decide_pointer];
  assign decide_hash = entry_hash[decide_pointer];
  assign decide_cookie = entry_cookie[decide_pointer];
  assign decide_enabled = entry_enabled[decide_pointer];
  assign decide_bank = entry_bank[decide_pointer];
  assign decide_index = entry_index[decide_pointer];

endmodule
