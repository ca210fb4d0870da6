module sfm_key_copy (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [31:0]  key_word,
  input  logic [1:0]   key_index,
  input  logic [3:0]   key_parity,
  input  logic         key_write,
  input  logic         key_commit,
  input  logic         load_previous,
  input  logic         load_current,
  output logic [127:0] engine_key,
  output logic         engine_key_valid,
  output logic         key_fault
);

  localparam logic [31:0] RESET_WORD = 32'h5a5a5a5a;

  logic [31:0] word_q;
  logic [1:0]  index_q;
  logic [3:0]  parity_q;
  logic        write_q;
  logic        commit_q;
  logic        committed;

  logic [31:0] staged_word [4];
  logic [3:0]  staged_parity [4];
  logic [31:0] current_word [4];
  logic [3:0]  current_parity [4];
  logic        current_valid;
  logic [31:0] previous_word [4];
  logic [3:0]  previous_parity [4];
  logic        previous_valid;

  logic [3:0] staged_clk;
  logic       commit_clk;

  logic        use_current;
  logic [15:0] engine_parity;
  logic        stored_error;
  logic        load_error;

  // key bus registers
  always_ff @(posedge clk) begin
    word_q <= key_word;
    index_q <= key_index;
    parity_q <= key_parity;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      commit_q <= 1'b0;
      committed <= 1'b0;
    end else begin
      write_q <= key_write;
      commit_q <= key_commit;
      committed <= commit_q;
    end
  end

  // staged copy, one gate a word
  // parity bits are stored as the bus delivers them and are never recomputed, so that a bad word shows.
  for (genvar i = 0; i < 4; i++) begin : g_staged
    sfm_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_q && index_q == 2'(i)),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (staged_clk[i])
    );

    logic [31:0] word;
    logic [3:0]  parity;

    always_ff @(posedge staged_clk[i]) begin
      if (!rst_n) begin
        word <= RESET_WORD;
        parity <= 4'd0;
      end else begin
        word <= word_q;
        parity <= parity_q;
      end
    end

    assign staged_word[i] = word;
    assign staged_parity[i] = parity;
  end

  // current and previous copies
  // the valid bit counts into the parity of byte 0, so a commit flips that bit as the current key turns valid.
  sfm_clock_gate u_commit_gate (
    .clk       (clk),
    .enable    (commit_q),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        current_word[i] <= RESET_WORD;
        current_parity[i] <= 4'd0;
        previous_word[i] <= RESET_WORD;
        previous_parity[i] <= 4'd0;
      end
      current_valid <= 1'b0;
      previous_valid <= 1'b0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        current_word[i] <= staged_word[i];
        previous_word[i] <= current_word[i];
        previous_parity[i] <= current_parity[i];
      end
      current_parity[0] <= staged_parity[0] ^ 4'b0001;
      for (int i = 1; i < 4; i++) begin
        current_parity[i] <= staged_parity[i];
      end
      current_valid <= 1'b1;
      previous_valid <= current_valid;
    end
  end

  // engine key bus
  // the current-key value loads one cycle after the record. a commit on the load edge has moved that key
  // into the previous copy by then, so the bus takes it from there.
  assign use_current = load_current & ~committed;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (use_current) begin
        engine_key[32*i +: 32] = current_word[i];
        engine_parity[4*i +: 4] = current_parity[i];
      end else begin
        engine_key[32*i +: 32] = previous_word[i];
        engine_parity[4*i +: 4] = previous_parity[i];
      end
    end
    if (use_current) begin
      engine_key_valid = current_valid;
    end else begin
      engine_key_valid = previous_valid;
    end
  end

  // parity checks
  always_comb begin
    stored_error = 1'b0;
    for (int i = 0; i < 4; i++) begin
      for (int b = 0; b < 4; b++) begin
        stored_error |= ^{staged_word[i][8*b +: 8], staged_parity[i][b]};
        if (i == 0 && b == 0) begin
          stored_error |= ^{current_word[i][8*b +: 8], current_parity[i][b], current_valid};
          stored_error |= ^{previous_word[i][8*b +: 8], previous_parity[i][b], previous_valid};
        end else begin
          stored_error |= ^{current_word[i][8*b +: 8], current_parity[i][b]};
          stored_error |= ^{previous_word[i][8*b +: 8], previous_parity[i][b]};
        end
      end
    end
  end

  always_comb begin
    load_error = 1'b0;
    for (int b = 0; b < 16; b++) begin
      if (b == 0) begin
        load_error |= ^{engine_key[7:0], engine_parity[0], engine_key_valid};
      end else begin
        load_error |= ^{engine_key[8*b +: 8], engine_parity[b]};
      end
    end
    load_error &= load_previous | load_current;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_fault <= 1'b0;
    end else if (stored_error || load_error) begin
      key_fault <= 1'b1;
    end
  end

endmodule
