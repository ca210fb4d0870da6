module sfm_lookup_requester
  import sfm_lane_pkg::*;
#(
  parameter int VERDICT_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        issue_ready,
  input  logic        issue_lookup,
  input  logic [2:0]  issue_bank,
  input  logic [35:0] issue_index,
  input  logic [1:0]  issue_delta,
  output logic        issue,
  input  logic [2:0]  verdict_count,

  input  logic        mode_request,
  input  logic        mode_set,
  input  logic [2:0]  mode_bank,
  input  logic [35:0] mode_index,

  input  logic        take,
  input  logic        take_lookup,
  output logic        lookup_result_valid,
  output logic [15:0] lookup_result_min,
  output logic        lookup_result_mode,
  output logic        ipv6_result_valid,

  output logic        lookup_req_valid,
  output logic [2:0]  lookup_req_bank,
  output logic [REQUEST_BEAT-1:0] lookup_req_data,
  input  logic [7:0]  lookup_credit,
  input  logic        lookup_rsp_valid,
  input  logic [15:0] lookup_rsp_min,
  input  logic        lookup_rsp_mode,
  input  logic [1:0]  lookup_rsp_tag
);

  // an IPv6 record waits as long as a lookup from the request register to the result buffer
  localparam int IPV6_DELAY = 11;
  localparam int MODE_DEPTH = 4;
  // a record reaches the requester every 7 cycles at most, so a queued mode request waits that long
  // for a lookup of its bit before it goes alone
  localparam int MODE_WAIT = 7;

  function automatic logic [MODE_DEPTH-1:0] lowest(input logic [MODE_DEPTH-1:0] bits);
    return bits & (~bits + 1'b1);
  endfunction

  logic [7:0]  credit_q;
  logic [7:0]  credit_held;
  logic [7:0]  credit_available;
  logic [7:0]  credit_spent;

  logic [1:0]  issue_tag;
  logic [1:0]  take_tag;
  logic [2:0]  in_flight;
  logic        room;
  logic        send_lookup;
  logic        send_mode;
  logic        send_ipv6;

  logic [MODE_DEPTH-1:0] mode_valid;
  logic                  mode_entry_set [MODE_DEPTH];
  logic [2:0]            mode_entry_bank [MODE_DEPTH];
  logic [35:0]           mode_entry_index [MODE_DEPTH];
  logic [2:0]            mode_age [MODE_DEPTH];
  logic [MODE_DEPTH-1:0] mode_match;
  logic [MODE_DEPTH-1:0] mode_hit;
  logic [MODE_DEPTH-1:0] mode_carried;
  logic [MODE_DEPTH-1:0] mode_ready;
  logic [MODE_DEPTH-1:0] mode_sent;
  logic [MODE_DEPTH-1:0] mode_leave;
  logic [MODE_DEPTH-1:0] mode_write;
  logic [MODE_DEPTH-1:0] mode_clk;
  logic                  send_set;
  logic [2:0]            send_bank;
  logic [35:0]           send_index;
  logic                  lookup_waiting;
  logic                  carry;
  logic                  carry_set;

  logic        response_valid;
  logic [15:0] response_min;
  logic        response_mode;
  logic [1:0]  response_tag;

  logic [3:0]  result_valid;
  logic [15:0] result_min [4];
  logic        result_mode [4];
  logic [3:0]  result_clk;
  logic        request_clk;

  logic        link_busy;
  logic [2*REQUEST_BEAT-1:0] request_word;
  logic [REQUEST_BEAT-1:0]   request_high;
  logic                      high_clk;

  logic [IPV6_DELAY-1:0] ipv6_delay;
  logic [2:0]            ipv6_count;

  // link input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
      response_valid <= 1'b0;
    end else begin
      credit_q <= lookup_credit;
      response_valid <= lookup_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_min <= lookup_rsp_min;
    response_mode <= lookup_rsp_mode;
    response_tag <= lookup_rsp_tag;
  end

  // issue
  // every issued record holds a place in the verdict queue until its verdict leaves, so responses never
  // wait for room. at most four records are in flight, which also bounds the lookup tags.
  // a request's second beat keeps the link busy for a cycle, so no request is sent in the cycle after
  // another.
  assign link_busy = lookup_req_valid;
  assign credit_available = credit_held | credit_q;
  assign room = ({1'b0, in_flight} + {1'b0, verdict_count}) < 4'(VERDICT_DEPTH);
  assign issue = issue_ready & room & (~issue_lookup | (credit_available[issue_bank] & ~link_busy));
  assign send_lookup = issue & issue_lookup;
  assign send_ipv6 = issue & ~issue_lookup;
  assign lookup_waiting = issue_ready & issue_lookup;

  // mode request queue
  // One entry per mode bit, found by bank and row 0 index. A newer request for a bit in the queue replaces
  // the entry, and a request that finds every entry holding another bit is dropped, since the bucket's next
  // response asks again.
  // The lane's next lookup of the bit carries the entry, so a flood on one bucket spends no credit on its
  // mode bit. An entry goes alone only after MODE_WAIT cycles, and never ahead of a lookup of its bank,
  // since its credit round trip would hold that lookup back.
  for (genvar i = 0; i < MODE_DEPTH; i++) begin : g_mode
    assign mode_match[i] = mode_valid[i] && mode_entry_bank[i] == mode_bank
                           && mode_entry_index[i][8:0] == mode_index[8:0];
    assign mode_hit[i] = mode_valid[i] && mode_entry_bank[i] == issue_bank
                         && mode_entry_index[i][8:0] == issue_index[8:0];
    assign mode_ready[i] = mode_valid[i] & (mode_age[i] == 3'(MODE_WAIT)) & credit_available[mode_entry_bank[i]]
                           & ~link_busy & ~send_lookup & ~(lookup_waiting & (mode_entry_bank[i] == issue_bank));
  end

  assign mode_carried = mode_hit & {MODE_DEPTH{send_lookup}};
  assign mode_sent = lowest(mode_ready);
  assign send_mode = |mode_ready;
  assign mode_leave = mode_sent | mode_carried;

  // an entry that leaves in the cycle of a new request for its bit stays only if the operation changes
  always_comb begin
    if (|mode_match) begin
      for (int i = 0; i < MODE_DEPTH; i++) begin
        mode_write[i] = mode_request & mode_match[i] & ~(mode_leave[i] & (mode_entry_set[i] == mode_set));
      end
    end else begin
      mode_write = {MODE_DEPTH{mode_request}} & lowest(~mode_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_valid <= '0;
    end else begin
      mode_valid <= mode_write | (mode_valid & ~mode_leave);
    end
  end

  for (genvar i = 0; i < MODE_DEPTH; i++) begin : g_mode_age
    always_ff @(posedge clk) begin
      if (!rst_n || mode_write[i]) begin
        mode_age[i] <= '0;
      end else if (mode_valid[i] && mode_age[i] != 3'(MODE_WAIT)) begin
        mode_age[i] <= mode_age[i] + 3'd1;
      end
    end
  end

  for (genvar i = 0; i < MODE_DEPTH; i++) begin : g_mode_entry
    sfm_clock_gate u_gate (
      .clk       (clk),
      .enable    (mode_write[i]),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (mode_clk[i])
    );

    logic        set;
    logic [2:0]  bank;
    logic [35:0] index;

    always_ff @(posedge mode_clk[i]) begin
      set <= mode_set;
      bank <= mode_bank;
      index <= mode_index;
    end

    assign mode_entry_set[i] = set;
    assign mode_entry_bank[i] = bank;
    assign mode_entry_index[i] = index;
  end

  always_comb begin
    send_set = 1'b0;
    send_bank = '0;
    send_index = '0;
    carry_set = 1'b0;
    for (int i = 0; i < MODE_DEPTH; i++) begin
      send_set = send_set | (mode_sent[i] & mode_entry_set[i]);
      send_bank = send_bank | ({3{mode_sent[i]}} & mode_entry_bank[i]);
      send_index = send_index | ({36{mode_sent[i]}} & mode_entry_index[i]);
      carry_set = carry_set | (mode_hit[i] & mode_entry_set[i]);
    end
  end

  assign carry = |mode_hit;

  // credits
  always_comb begin
    credit_spent = '0;
    if (send_mode) begin
      credit_spent[send_bank] = 1'b1;
    end else if (send_lookup) begin
      credit_spent[issue_bank] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_held <= '1;
    end else begin
      credit_held <= credit_available & ~credit_spent;
    end
  end

  // request register
  // The word is the second beat (index bits 35 to 21, delta, operation, tag) above the first
  // (index bits 20 to 0). The register holds the first beat while the request is valid and the
  // second beat in the next cycle, from a register of the high half loaded with the request.
  always_comb begin
    if (send_mode) begin
      request_word = {send_index[35:21], DELTA_NO_LOOKUP, send_set ? OP_MODE_SET : OP_MODE_CLEAR, 2'd0,
                      send_index[20:0]};
    end else begin
      request_word = {issue_index[35:21], issue_delta, carry ? (carry_set ? OP_MODE_SET : OP_MODE_CLEAR) : OP_NONE,
                      issue_tag, issue_index[20:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_req_valid <= 1'b0;
    end else begin
      lookup_req_valid <= send_lookup | send_mode;
    end
  end

  sfm_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (send_lookup | send_mode | link_busy),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (link_busy) begin
      lookup_req_data <= request_high;
    end else begin
      lookup_req_data <= request_word[20:0];
    end
  end

  sfm_clock_gate u_high_gate (
    .clk       (clk),
    .enable    (send_lookup | send_mode),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (high_clk)
  );

  always_ff @(posedge high_clk) begin
    lookup_req_bank <= send_mode ? send_bank : issue_bank;
    request_high <= request_word[41:21];
  end

  // tags and records in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_tag <= '0;
      take_tag <= '0;
      in_flight <= '0;
    end else begin
      if (send_lookup) begin
        issue_tag <= issue_tag + 2'd1;
      end
      if (take && take_lookup) begin
        take_tag <= take_tag + 2'd1;
      end
      if (issue && !take) begin
        in_flight <= in_flight + 3'd1;
      end else if (take && !issue) begin
        in_flight <= in_flight - 3'd1;
      end
    end
  end

  // results by tag
  for (genvar t = 0; t < 4; t++) begin : g_result
    sfm_clock_gate u_gate (
      .clk       (clk),
      .enable    (response_valid && response_tag == 2'(t)),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (result_clk[t])
    );

    logic [15:0] minimum;
    logic        mode;

    always_ff @(posedge result_clk[t]) begin
      minimum <= response_min;
      mode <= response_mode;
    end

    assign result_min[t] = minimum;
    assign result_mode[t] = mode;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        result_valid[t] <= 1'b0;
      end else if (response_valid && response_tag == 2'(t)) begin
        result_valid[t] <= 1'b1;
      end else if (take && take_lookup && take_tag == 2'(t)) begin
        result_valid[t] <= 1'b0;
      end
    end
  end

  assign lookup_result_valid = result_valid[take_tag];
  assign lookup_result_min = result_min[take_tag];
  assign lookup_result_mode = result_mode[take_tag];

  // IPv6 records in place of a response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ipv6_delay <= '0;
      ipv6_count <= '0;
    end else begin
      ipv6_delay <= {ipv6_delay[IPV6_DELAY-2:0], send_ipv6};
      if (ipv6_delay[IPV6_DELAY-1] && !(take && !take_lookup)) begin
        ipv6_count <= ipv6_count + 3'd1;
      end else if (!ipv6_delay[IPV6_DELAY-1] && take && !take_lookup) begin
        ipv6_count <= ipv6_count - 3'd1;
      end
    end
  end

  assign ipv6_result_valid = ipv6_count != 0;

endmodule
