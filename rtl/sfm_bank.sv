module sfm_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        halve_start,
  input  logic        bank_req_valid,
  input  logic [35:0] bank_req_index,
  input  logic [4:0]  bank_req_delta,
  input  logic        bank_req_mode_set,
  input  logic        bank_req_mode_clear,
  output logic        bank_rsp_valid,
  output logic [15:0] bank_rsp_min,
  output logic        bank_rsp_mode,
  output logic        bank_sweep,
  output logic        bank_ready
);

  logic        request_valid;
  logic [35:0] request_index;
  logic [4:0]  request_delta;
  logic        request_mode_set;
  logic        request_mode_clear;

  logic        slot_sweep;
  logic        slot_clear;
  logic [6:0]  slot_word;
  logic        slot_request;
  logic        slot_valid;
  logic        slot_read;
  logic        slot_mode;

  logic        compute_valid;
  logic        compute_halve;
  logic [4:0]  compute_delta;
  logic        compute_respond;
  logic        compute_mode;

  logic        update_valid;
  logic        update_respond;
  logic        update_mode;
  logic        write_valid;

  logic [15:0] row_counter [4];
  logic [15:0] minimum_01;
  logic [15:0] minimum_23;
  logic [15:0] minimum;

  // request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= bank_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_index <= bank_req_index;
    request_delta <= bank_req_delta;
    request_mode_set <= bank_req_mode_set;
    request_mode_clear <= bank_req_mode_clear;
  end

  sfm_bank_sweep u_sweep (
    .clk         (clk),
    .rst_n       (rst_n),
    .halve_start (halve_start),
    .bank_sweep  (bank_sweep),
    .bank_ready  (bank_ready),
    .slot_sweep  (slot_sweep),
    .slot_clear  (slot_clear),
    .slot_word   (slot_word)
  );

  // a request that arrives in a reserved slot is dropped, the sweep keeps the slot
  assign slot_request = request_valid & ~slot_sweep;
  assign slot_valid = slot_request | slot_sweep;
  assign slot_read = slot_request | (slot_sweep & ~slot_clear);

  sfm_mode_table u_mode (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .access  (slot_request),
    .index   (request_index[8:0]),
    .set     (request_mode_set),
    .clear   (request_mode_clear),
    .mode    (slot_mode)
  );

  // pipeline valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compute_valid <= 1'b0;
      update_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      compute_valid <= slot_valid;
      update_valid <= compute_valid;
      write_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    compute_halve <= slot_sweep & ~slot_clear;
    compute_delta <= slot_request ? request_delta : 5'd0;
    compute_respond <= slot_request;
    compute_mode <= slot_mode;
    update_respond <= compute_respond;
    update_mode <= compute_mode;
  end

  // rows
  sfm_bank_row u_row0 (
    .clk            (clk),
    .slot_read      (slot_read),
    .slot_word      (slot_sweep ? slot_word : request_index[8:2]),
    .slot_counter   (request_index[1:0]),
    .compute_valid  (compute_valid),
    .compute_halve  (compute_halve),
    .compute_delta  (compute_delta),
    .update_valid   (update_valid),
    .write_valid    (write_valid),
    .update_counter (row_counter[0])
  );

  sfm_bank_row u_row1 (
    .clk            (clk),
    .slot_read      (slot_read),
    .slot_word      (slot_sweep ? slot_word : request_index[17:11]),
    .slot_counter   (request_index[10:9]),
    .compute_valid  (compute_valid),
    .compute_halve  (compute_halve),
    .compute_delta  (compute_delta),
    .update_valid   (update_valid),
    .write_valid    (write_valid),
    .update_counter (row_counter[1])
  );

  sfm_bank_row u_row2 (
    .clk            (clk),
    .slot_read      (slot_read),
    .slot_word      (slot_sweep ? slot_word : request_index[26:20]),
    .slot_counter   (request_index[19:18]),
    .compute_valid  (compute_valid),
    .compute_halve  (compute_halve),
    .compute_delta  (compute_delta),
    .update_valid   (update_valid),
    .write_valid    (write_valid),
    .update_counter (row_counter[2])
  );

  sfm_bank_row u_row3 (
    .clk            (clk),
    .slot_read      (slot_read),
    .slot_word      (slot_sweep ? slot_word : request_index[35:29]),
    .slot_counter   (request_index[28:27]),
    .compute_valid  (compute_valid),
    .compute_halve  (compute_halve),
    .compute_delta  (compute_delta),
    .update_valid   (update_valid),
    .write_valid    (write_valid),
    .update_counter (row_counter[3])
  );

  // minimum over the rows
  assign minimum_01 = (row_counter[1] < row_counter[0]) ? row_counter[1] : row_counter[0];
  assign minimum_23 = (row_counter[3] < row_counter[2]) ? row_counter[3] : row_counter[2];
  assign minimum = (minimum_23 < minimum_01) ? minimum_23 : minimum_01;

  // response register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_rsp_valid <= 1'b0;
      bank_rsp_min <= 16'd0;
      bank_rsp_mode <= 1'b0;
    end else begin
      bank_rsp_valid <= update_valid & update_respond;
      if (update_valid & update_respond) begin
        bank_rsp_min <= minimum;
        bank_rsp_mode <= update_mode;
      end
    end
  end

endmodule
