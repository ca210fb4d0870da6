module sfm_verdict_queue
  import sfm_lane_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [1:0]  push_action,
  input  logic [21:0] push_handle,
  input  logic [7:0]  push_slot_index,
  input  logic [23:0] push_hash,
  output logic [2:0]  count,
  input  logic        vrd_credit,
  output logic        vrd_valid,
  output logic [VERDICT_BEAT-1:0] vrd_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [1:0]              credits;
  logic                    credit_q;
  logic                    send;

  logic [1:0]  entry_action [DEPTH];
  logic [21:0] entry_handle [DEPTH];
  logic [7:0]  entry_slot_index [DEPTH];
  logic [23:0] entry_hash [DEPTH];
  logic [DEPTH-1:0] entry_clk;
  logic             data_clk;
  logic             high_clk;
  logic [2*VERDICT_BEAT-1:0] head_verdict;
  logic [VERDICT_BEAT-1:0]   verdict_high;

  logic [1:0]  head_action;
  logic [7:0]  head_slot_index;
  logic [31:0] head_cookie;
  logic [15:0] head_mss;

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    sfm_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_pointer == POINTER_BITS'(i)),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [1:0]  action;
    logic [21:0] handle;
    logic [7:0]  slot_index;
    logic [23:0] hash;

    always_ff @(posedge entry_clk[i]) begin
      action <= push_action;
      handle <= push_handle;
      slot_index <= push_slot_index;
      hash <= push_hash;
    end

    assign entry_action[i] = action;
    assign entry_handle[i] = handle;
    assign entry_slot_index[i] = slot_index;
    assign entry_hash[i] = hash;
  end

  // credits
  // the lane starts with one credit for each entry of the top's two-entry verdict buffer. a
  // verdict's second beat keeps the link busy for a cycle, so none is sent in the cycle after another.
  assign send = (count != 0) & ((credits != 0) | credit_q) & ~vrd_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credits <= 2'd2;
      credit_q <= 1'b0;
      vrd_valid <= 1'b0;
    end else begin
      credit_q <= vrd_credit;
      vrd_valid <= send;
      if (push) begin
        write_pointer <= write_pointer + POINTER_BITS'(1);
      end
      if (send) begin
        read_pointer <= read_pointer + POINTER_BITS'(1);
      end
      if (push && !send) begin
        count <= count + 3'd1;
      end else if (send && !push) begin
        count <= count - 3'd1;
      end
      if (credit_q && !send) begin
        credits <= credits + 2'd1;
      end else if (send && !credit_q) begin
        credits <= credits - 2'd1;
      end
    end
  end

  // verdict register
  assign head_action = entry_action[read_pointer];
  assign head_slot_index = entry_slot_index[read_pointer];
  assign head_cookie = (head_action == ACTION_COOKIE) ? {head_slot_index, entry_hash[read_pointer]} : 32'd0;
  assign head_mss = (head_action == ACTION_ACCEPT) ? MSS_TABLE[head_slot_index[2:0]] : 16'd0;

  assign head_verdict = {head_action, entry_handle[read_pointer], head_cookie, head_mss};

  // The register holds the first beat (bits 35 to 0) while the verdict is valid and the second
  // beat in the next cycle, from a register of the high half loaded with the verdict.
  sfm_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (send | vrd_valid),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      vrd_data <= '0;
    end else if (vrd_valid) begin
      vrd_data <= verdict_high;
    end else begin
      vrd_data <= head_verdict[35:0];
    end
  end

  sfm_clock_gate u_high_gate (
    .clk       (clk),
    .enable    (send),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (high_clk)
  );

  always_ff @(posedge high_clk) begin
    if (!rst_n) begin
      verdict_high <= '0;
    end else begin
      verdict_high <= head_verdict[71:36];
    end
  end

endmodule
