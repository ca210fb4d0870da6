module sfm_capture_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0]       bank_valid,
  input  logic [7:0]       bank_mask,
  input  logic [7:0][1:0]  bank_tag,
  input  logic [7:0][15:0] bank_min,
  input  logic [7:0]       bank_mode,
  output logic             lookup_rsp_valid,
  output logic [15:0]      lookup_rsp_min,
  output logic             lookup_rsp_mode,
  output logic [1:0]       lookup_rsp_tag
);

  logic [7:0]       hit;
  logic [3:0][7:0]  hit_tag;
  logic [3:0]       entry_write;
  logic [3:0]       entry_clock;
  logic [16:0]      entry_next [4];
  logic [16:0]      entry [4];
  logic [3:0]       entry_valid;
  logic [1:0]       next_tag;
  logic             deliver;

  assign hit = bank_valid & bank_mask;

  // route each bank response to the entry of its tag
  for (genvar t = 0; t < 4; t++) begin : g_entry
    logic [16:0] term [8];
    logic [16:0] response;

    for (genvar b = 0; b < 8; b++) begin : g_bank
      assign hit_tag[t][b] = hit[b] && bank_tag[b] == 2'(t);
      assign term[b] = {bank_mode[b], bank_min[b]} & {17{hit_tag[t][b]}};
    end

    always_comb begin
      entry_next[t] = '0;
      for (int b = 0; b < 8; b++) begin
        entry_next[t] = entry_next[t] | term[b];
      end
    end

    assign entry_write[t] = hit_tag[t] != 8'd0;

    sfm_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write[t]),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clock[t])
    );

    always_ff @(posedge entry_clock[t]) begin
      response <= entry_next[t];
    end

    assign entry[t] = response;
  end

  // hand over in tag order
  assign deliver = entry_valid[next_tag];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      next_tag <= '0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        entry_valid[t] <= entry_write[t] | (entry_valid[t] & ~(deliver && next_tag == 2'(t)));
      end
      if (deliver) begin
        next_tag <= next_tag + 2'd1;
      end
    end
  end

  assign lookup_rsp_valid = deliver;
  assign lookup_rsp_min = entry[next_tag][15:0];
  assign lookup_rsp_mode = entry[next_tag][16];
  assign lookup_rsp_tag = next_tag;

endmodule
