module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  localparam logic [63:0] COLLISION_PATTERN = 64'h5a5a_a5a5_3c3c_c3c3;

  logic [63:0] memory [128];

  // arbitrary power-up contents, so that a missing clear shows
  initial begin
    logic [63:0] state;
    state = 64'h9e37_79b9_7f4a_7c15;
    for (int i = 0; i < 128; i++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      memory[i] = state;
    end
    rdata_out = state;
  end

  // masked write
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // a read of the word written on the same edge is undefined, so return a damaged word
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= memory[raddr_in] ^ COLLISION_PATTERN;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
