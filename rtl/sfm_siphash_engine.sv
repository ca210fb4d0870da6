module sfm_siphash_engine #(
  parameter int MESSAGE_BYTES = 17,
  parameter int DIGEST_BITS = 24
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        load,
  input  logic [8*MESSAGE_BYTES-1:0] message,
  input  logic [127:0]                key,
  input  logic                        key_valid,
  output logic [DIGEST_BITS-1:0]      digest_previous,
  output logic [DIGEST_BITS-1:0]      digest_current,
  output logic                        previous_valid,
  output logic                        current_valid,
  output logic                        done
);

  typedef struct packed {
    logic [63:0] v3;
    logic [63:0] v2;
    logic [63:0] v1;
    logic [63:0] v0;
  } sip_state_t;

  localparam int MESSAGE_BLOCKS = MESSAGE_BYTES / 8 + 1;
  localparam int LAST_STEP = 4 * MESSAGE_BLOCKS + 8;

  function automatic logic [63:0] rotl(input logic [63:0] value, input int amount);
    return (value << amount) | (value >> (64 - amount));
  endfunction

  function automatic sip_state_t initial_state(input logic [127:0] key_value, input logic [63:0] first_block);
    sip_state_t state;
    state.v0 = key_value[63:0] ^ 64'h736f6d6570736575;
    state.v1 = key_value[127:64] ^ 64'h646f72616e646f6d;
    state.v2 = key_value[63:0] ^ 64'h6c7967656e657261;
    state.v3 = key_value[127:64] ^ 64'h7465646279746573 ^ first_block;
    return state;
  endfunction

  logic       busy;
  logic [4:0] step;
  logic       load_current;
  logic       capture_previous;
  logic       capture_current;
  logic       previous_key_valid;
  logic       current_key_valid;

  logic state_clk;
  logic message_clk;

  logic [8*MESSAGE_BYTES-1:0]   message_q;
  logic [64*MESSAGE_BLOCKS-1:0] blocks;

  sip_state_t first_state;
  sip_state_t second_state;
  sip_state_t first_result;
  sip_state_t second_result;
  sip_state_t loaded_state;

  logic [63:0] first_sum_low;
  logic [63:0] first_sum_high;
  logic [63:0] second_sum_low;
  logic [63:0] second_sum_high;
  logic [63:0] inject_v0;
  logic [63:0] inject_v3;
  logic        finalize;
  logic [63:0] digest;

  // schedule
  // the previous-key value enters the first stage at the load and the current-key value one cycle later,
  // so the previous-key value sits in the second stage on odd steps and the current-key value on even steps.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      load_current <= 1'b0;
      capture_current <= 1'b0;
      done <= 1'b0;
    end else begin
      load_current <= load;
      capture_current <= capture_previous;
      done <= capture_current;
      if (load) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        busy <= step != 5'(LAST_STEP);
        step <= step + 5'd1;
      end
    end
  end

  assign capture_previous = busy & (step == 5'(LAST_STEP - 1));

  sfm_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (load | busy),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  sfm_clock_gate u_message_gate (
    .clk       (clk),
    .enable    (load),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (message_clk)
  );

  always_ff @(posedge message_clk) begin
    message_q <= message;
  end

  // the last block carries the length in its top byte
  always_comb begin
    blocks = '0;
    blocks[8*MESSAGE_BYTES-1:0] = message_q;
    blocks[64*MESSAGE_BLOCKS-1 -: 8] = 8'(MESSAGE_BYTES);
  end

  // first half round
  assign first_sum_low = first_state.v0 + first_state.v1;
  assign first_sum_high = first_state.v2 + first_state.v3;

  assign first_result.v0 = rotl(first_sum_low, 32);
  assign first_result.v1 = rotl(first_state.v1, 13) ^ first_sum_low;
  assign first_result.v2 = first_sum_high;
  assign first_result.v3 = rotl(first_state.v3, 16) ^ first_sum_high;

  // message words enter after the second half that ends each compression block
  always_comb begin
    inject_v0 = '0;
    inject_v3 = '0;
    finalize = 1'b0;
    for (int block = 0; block < MESSAGE_BLOCKS; block++) begin
      if (busy && (step == 5'(4 * block + 3) || step == 5'(4 * block + 4))) begin
        inject_v0 = blocks[64*block +: 64];
        if (block + 1 < MESSAGE_BLOCKS) begin
          inject_v3 = blocks[64*(block+1) +: 64];
        end else begin
          finalize = 1'b1;
        end
      end
    end
  end

  // second half round
  assign second_sum_low = second_state.v0 + second_state.v3;
  assign second_sum_high = second_state.v2 + second_state.v1;

  assign second_result.v0 = second_sum_low ^ inject_v0;
  assign second_result.v1 = rotl(second_state.v1, 17) ^ second_sum_high;
  assign second_result.v2 = rotl(second_sum_high, 32) ^ {56'd0, {8{finalize}}};
  assign second_result.v3 = second_sum_low ^ (rotl(second_state.v3, 21) ^ inject_v3);

  // v0 cancels in the final xor of the four words
  assign digest = rotl(second_state.v1, 17) ^ rotl(second_state.v3, 21) ^ second_sum_high ^ rotl(second_sum_high, 32);

  // state
  always_comb begin
    if (load) begin
      loaded_state = initial_state(key, message[63:0]);
    end else begin
      loaded_state = initial_state(key, blocks[63:0]);
    end
  end

  always_ff @(posedge state_clk) begin
    if (load || load_current) begin
      first_state <= loaded_state;
    end else begin
      first_state <= second_result;
    end
    second_state <= first_result;
  end

  // The next record can load the engine before done, so each valid bit is captured with its digest.
  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      previous_key_valid <= 1'b0;
      current_key_valid <= 1'b0;
      previous_valid <= 1'b0;
      current_valid <= 1'b0;
    end else begin
      if (load) begin
        previous_key_valid <= key_valid;
      end
      if (load_current) begin
        current_key_valid <= key_valid;
      end
      if (capture_previous) begin
        previous_valid <= previous_key_valid;
      end
      if (capture_current) begin
        current_valid <= current_key_valid;
      end
    end
  end

  always_ff @(posedge state_clk) begin
    if (capture_previous) begin
      digest_previous <= digest[DIGEST_BITS-1:0];
    end
    if (capture_current) begin
      digest_current <= digest[DIGEST_BITS-1:0];
    end
  end

endmodule
