module sfm_key_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] write_data,
  input  logic        write_stage,
  input  logic [1:0]  stage_index,
  input  logic        write_commit,
  input  logic        corrupt_current,
  input  logic        corrupt_next,
  input  logic [7:0]  lane_fault,
  output logic [31:0] key_word,
  output logic [1:0]  key_index,
  output logic [3:0]  key_parity,
  output logic        key_write,
  output logic        key_commit,
  output logic        fault,
  output logic [7:0]  lane_fault_seen,
  output logic        keys_cleared,
  output logic        current_valid,
  output logic        previous_valid,
  output logic        staged_valid,
  output logic        commit_ignored,
  output logic        commit_ignored_event
);

  localparam logic [31:0] RESET_WORD = 32'h5A5A5A5A;

  logic [3:0]       write_parity;
  logic [3:0]       word_write;
  logic [3:0]       word_clock;
  logic [3:0][31:0] staged_word;
  logic [3:0][3:1]  staged_upper;
  logic [3:1]       staged_lower;
  logic [3:0][3:0]  staged_parity;
  logic [3:0]       written;
  logic [3:0]       written_next;
  logic             staged_valid_next;
  logic             staged_parity_zero;
  logic             status_write;
  logic             status_clock;

  logic             commit_accept;
  logic             commit_reject;
  logic             current_write;
  logic             current_clock;
  logic             previous_clock;
  logic [3:0][31:0] current_word;
  logic [3:0][3:0]  current_parity;
  logic [3:0][31:0] previous_word;
  logic [3:0][3:0]  previous_parity;

  logic             bus_clock;
  logic             corrupt_armed;
  logic [2:0][15:0] byte_error;
  logic             store_error;
  logic             parity_error;

  for (genvar b = 0; b < 4; b++) begin : g_write_parity
    assign write_parity[b] = ^write_data[8*b +: 8];
  end

  assign commit_accept = write_commit & staged_valid;
  assign commit_reject = write_commit & ~staged_valid;

  // staged key, one gate a word
  for (genvar w = 0; w < 4; w++) begin : g_staged_word
    assign word_write[w] = write_stage && stage_index == w;

    sfm_clock_gate u_gate (
      .clk       (clk),
      .enable    (word_write[w]),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (word_clock[w])
    );

    logic [31:0] word;
    logic [3:1]  upper;

    always_ff @(posedge word_clock[w]) begin
      if (!rst_n) begin
        word <= RESET_WORD;
        upper <= '0;
      end else begin
        word <= write_data;
        upper <= write_parity[3:1];
      end
    end

    assign staged_word[w] = word;
    assign staged_upper[w] = upper;
  end

  for (genvar w = 1; w < 4; w++) begin : g_staged_lower
    logic lower;

    always_ff @(posedge word_clock[w]) begin
      if (!rst_n) begin
        lower <= 1'b0;
      end else begin
        lower <= write_parity[0];
      end
    end

    assign staged_lower[w] = lower;
  end

  assign staged_parity[0] = {staged_upper[0], staged_parity_zero};

  for (genvar w = 1; w < 4; w++) begin : g_staged_parity
    assign staged_parity[w] = {staged_upper[w], staged_lower[w]};
  end

  // written marks and staged-valid, which is counted into the parity of byte 0
  assign written_next = commit_accept ? 4'd0 : written | word_write;
  assign staged_valid_next = written_next == 4'hF;
  assign status_write = write_stage | commit_accept;

  sfm_clock_gate u_status_gate (
    .clk       (clk),
    .enable    (status_write),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (status_clock)
  );

  always_ff @(posedge status_clock) begin
    if (!rst_n) begin
      written <= '0;
      staged_valid <= 1'b0;
      staged_parity_zero <= 1'b0;
    end else begin
      written <= written_next;
      staged_valid <= staged_valid_next;
      if (word_write[0]) begin
        staged_parity_zero <= write_parity[0] ^ staged_valid_next;
      end else begin
        staged_parity_zero <= staged_parity_zero ^ staged_valid ^ staged_valid_next;
      end
    end
  end

  // current and previous key
  assign current_write = commit_accept | corrupt_current;

  sfm_clock_gate u_current_gate (
    .clk       (clk),
    .enable    (current_write),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (current_clock)
  );

  sfm_clock_gate u_previous_gate (
    .clk       (clk),
    .enable    (commit_accept),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (previous_clock)
  );

  always_ff @(posedge current_clock) begin
    if (!rst_n) begin
      current_word <= {4{RESET_WORD}};
      current_parity <= '0;
      current_valid <= 1'b0;
    end else if (commit_accept) begin
      current_word <= staged_word;
      current_parity <= staged_parity;
      current_valid <= staged_valid;
    end else begin
      current_parity[0][0] <= ~^{current_word[0][7:0], current_valid};
    end
  end

  always_ff @(posedge previous_clock) begin
    if (!rst_n) begin
      previous_word <= {4{RESET_WORD}};
      previous_parity <= '0;
      previous_valid <= 1'b0;
    end else begin
      previous_word <= current_word;
      previous_parity <= current_parity;
      previous_valid <= current_valid;
    end
  end

  // parity of every byte, every cycle, with each valid bit in byte 0
  for (genvar w = 0; w < 4; w++) begin : g_check_word
    for (genvar b = 0; b < 4; b++) begin : g_check_byte
      localparam bit FIRST = w == 0 && b == 0;

      assign byte_error[0][4*w+b] = ^staged_word[w][8*b +: 8] ^ staged_parity[w][b] ^ (FIRST & staged_valid);
      assign byte_error[1][4*w+b] = ^current_word[w][8*b +: 8] ^ current_parity[w][b] ^ (FIRST & current_valid);
      assign byte_error[2][4*w+b] = ^previous_word[w][8*b +: 8] ^ previous_parity[w][b] ^ (FIRST & previous_valid);
    end
  end

  assign store_error = byte_error != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_error <= 1'b0;
      lane_fault_seen <= '0;
      fault <= 1'b0;
    end else begin
      parity_error <= store_error;
      lane_fault_seen <= lane_fault;
      fault <= fault | parity_error | (lane_fault_seen != 8'd0);
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keys_cleared <= 1'b1;
      commit_ignored <= 1'b0;
      commit_ignored_event <= 1'b0;
    end else begin
      commit_ignored_event <= commit_reject;
      if (commit_accept) begin
        keys_cleared <= 1'b0;
        commit_ignored <= 1'b0;
      end else if (commit_reject) begin
        commit_ignored <= 1'b1;
      end
    end
  end

  // key bus to the lanes
  sfm_clock_gate u_bus_gate (
    .clk       (clk),
    .enable    (write_stage),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (bus_clock)
  );

  always_ff @(posedge bus_clock) begin
    key_word <= write_data;
    key_index <= stage_index;
    key_parity <= write_parity ^ {3'd0, corrupt_armed};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_write <= 1'b0;
      key_commit <= 1'b0;
      corrupt_armed <= 1'b0;
    end else begin
      key_write <= write_stage;
      key_commit <= commit_accept;
      if (corrupt_next) begin
        corrupt_armed <= 1'b1;
      end else if (write_stage) begin
        corrupt_armed <= 1'b0;
      end
    end
  end

endmodule
