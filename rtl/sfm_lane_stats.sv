module sfm_lane_stats (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        count_record,
  input  logic        count_syn,
  input  logic        count_cookie,
  input  logic        count_accept,
  input  logic        count_drop,
  input  logic        count_ipv6_handshake,
  input  logic [2:0]  stat_select,
  output logic [31:0] stat_data
);

  logic [5:0]  increment;
  logic [5:0]  counter_clk;
  logic [31:0] counter [6];
  logic [2:0]  select_q;

  assign increment = {count_ipv6_handshake, count_drop, count_accept, count_cookie, count_syn, count_record};

  // counters, numbered as the select
  for (genvar i = 0; i < 6; i++) begin : g_counter
    sfm_clock_gate u_gate (
      .clk       (clk),
      .enable    (increment[i]),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (counter_clk[i])
    );

    logic [31:0] value;

    always_ff @(posedge counter_clk[i]) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= value + 32'd1;
      end
    end

    assign counter[i] = value;
  end

  // select and data registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q <= '0;
      stat_data <= '0;
    end else begin
      select_q <= stat_select;
      if (select_q < 3'd6) begin
        stat_data <= counter[select_q];
      end else begin
        stat_data <= '0;
      end
    end
  end

endmodule
