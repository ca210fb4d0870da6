module sfm_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        scan_en,
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  output logic        csr_irq,
  output logic        request,
  output logic        write,
  output logic [15:2] address,
  output logic [31:0] write_data,
  input  logic        core_ack,
  input  logic [31:0] core_read_data,
  input  logic        core_irq
);

  logic ack_sync;
  logic ack_seen;
  logic capture;
  logic read_clock;
  logic irq_sync;

  // host side registers
  // A port reset clears only the request. The core can still see the old request for two clk edges,
  // so the command registers hold through the reset.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= csr_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst_n) begin
      write <= csr_write;
      address <= csr_addr[15:2];
      write_data <= csr_wdata;
    end
  end

  // acknowledgment and read data back from the core
  sfm_sync u_ack_sync (
    .clk (reg_clk),
    .d   (core_ack),
    .q   (ack_sync)
  );

  assign capture = ack_sync & ~ack_seen;

  sfm_clock_gate u_read_gate (
    .clk       (reg_clk),
    .enable    (capture),
    .rst_n     (reg_rst_n),
    .scan_en   (scan_en),
    .gated_clk (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (!reg_rst_n) begin
      csr_rdata <= '0;
    end else begin
      csr_rdata <= core_read_data;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      ack_seen <= 1'b0;
      csr_ack <= 1'b0;
    end else begin
      ack_seen <= ack_sync;
      csr_ack <= ack_seen;
    end
  end

  // interrupt level
  sfm_sync u_irq_sync (
    .clk (reg_clk),
    .d   (core_irq),
    .q   (irq_sync)
  );

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      csr_irq <= 1'b0;
    end else begin
      csr_irq <= irq_sync;
    end
  end

endmodule
