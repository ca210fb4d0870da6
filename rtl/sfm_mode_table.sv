module sfm_mode_table (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       access,
  input  logic [8:0] index,
  input  logic       set,
  input  logic       clear,
  output logic       mode
);

  logic [511:0] mode_bits;
  logic         write;
  logic         table_clk;
  logic [7:0]   select_low;
  logic [7:0]   select_middle;
  logic [7:0]   select_high;
  logic         write_bit;

  assign write = access & (set | clear);

  // set wins over clear
  assign mode = write ? set : mode_bits[index];

  // the table changes only on mode requests, so its 512 flops sit behind one gate
  sfm_clock_gate u_gate (
    .clk       (clk),
    .enable    (write),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  // write decode
  // Reset selects every bit and writes 0 through the decode, which leaves one enable mux per flop instead of
  // a mux and a reset gate.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      select_low[i] = ~rst_n | (write & (index[2:0] == i[2:0]));
      select_middle[i] = ~rst_n | (index[5:3] == i[2:0]);
      select_high[i] = ~rst_n | (index[8:6] == i[2:0]);
    end
  end

  assign write_bit = set & rst_n;

  always_ff @(posedge table_clk) begin
    for (int i = 0; i < 512; i++) begin
      if (select_high[i / 64] & select_middle[(i / 8) % 8] & select_low[i % 8]) begin
        mode_bits[i] <= write_bit;
      end
    end
  end

endmodule
