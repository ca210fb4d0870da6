module sfm_bank_row (
  input  logic        clk,
  input  logic        slot_read,
  input  logic [6:0]  slot_word,
  input  logic [1:0]  slot_counter,
  input  logic        compute_valid,
  input  logic        compute_halve,
  input  logic [4:0]  compute_delta,
  input  logic        update_valid,
  input  logic        write_valid,
  output logic [15:0] update_counter
);

  logic [63:0] read_data;
  logic        hit_compute;
  logic        hit_update;
  logic        hit_write;
  logic        from_macro;

  logic [6:0]  compute_word;
  logic [3:0]  counter_pick;
  logic [3:0]  macro_pick;
  logic        select_update;
  logic        select_write;
  logic        select_written;
  logic        select_macro;

  logic [63:0] early_data;
  logic [63:0] forward_data;
  logic [15:0] early_counter;
  logic [15:0] counter;
  logic [5:0]  low;
  logic [10:0] high;
  logic [10:0] high_up;
  logic [10:0] high_down;
  logic        negative;
  logic        carry;
  logic        ones;
  logic        zeros;
  logic [10:0] high_carry;
  logic [10:0] high_no_carry;
  logic [4:0]  low_carry;
  logic [4:0]  low_no_carry;
  logic [15:0] counter_next;
  logic [63:0] next_data;

  logic [6:0]  update_word;
  logic [1:0]  update_index;
  logic [63:0] update_data;
  logic [6:0]  write_word;
  logic [63:0] write_data;
  logic [63:0] written_data;

  sfm_counter_ram u_ram (
    .clk           (clk),
    .read_enable   (slot_read),
    .read_address  (slot_word),
    .read_data     (read_data),
    .write_enable  (write_valid),
    .write_address (write_word),
    .write_data    (write_data)
  );

  // forward selects
  // The slots now in compute, update and write sit in the update, write and written registers on the next
  // edge. Comparing against them one cycle early keeps the compare off the macro data path.
  assign hit_compute = compute_valid & (compute_word == slot_word);
  assign hit_update = update_valid & (update_word == slot_word);
  assign hit_write = write_valid & (write_word == slot_word);
  assign from_macro = slot_read & ~hit_compute & ~hit_update & ~hit_write;

  always_ff @(posedge clk) begin
    compute_word <= slot_word;
    select_update <= slot_read & hit_compute;
    select_write <= slot_read & ~hit_compute & hit_update;
    select_written <= slot_read & ~hit_compute & ~hit_update & hit_write;
    select_macro <= from_macro;
    for (int c = 0; c < 4; c++) begin
      counter_pick[c] <= slot_counter == c[1:0];
      macro_pick[c] <= from_macro & (slot_counter == c[1:0]);
    end
  end

  // forward newest first, a clear slot selects nothing
  always_comb begin
    early_data = ({64{select_update}} & update_data)
               | ({64{select_write}} & write_data)
               | ({64{select_written}} & written_data);
    early_counter = 16'd0;
    counter = 16'd0;
    for (int c = 0; c < 4; c++) begin
      early_counter = early_counter | ({16{counter_pick[c]}} & early_data[16*c +: 16]);
      counter = counter | ({16{macro_pick[c]}} & read_data[16*c +: 16]);
    end
    counter = counter | early_counter;
  end

  assign forward_data = select_macro ? read_data : early_data;

  // saturating add
  // The delta is five bits wide, and bits 15:5 only step by one. Both steps and the saturated values are
  // formed beside the five-bit add, and its carry picks one of them in the last gate before the register.
  assign low = {1'b0, counter[4:0]} + {1'b0, compute_delta};
  assign high = counter[15:5];
  assign negative = compute_delta[4];
  assign carry = low[5];
  assign ones = &high;
  assign zeros = ~(|high);

  always_comb begin
    for (int i = 0; i < 11; i++) begin
      high_up[i] = high[i] ^ (&(high | ~11'((1 << i) - 1)));
      high_down[i] = high[i] ^ ~(|(high & 11'((1 << i) - 1)));
    end
  end

  always_comb begin
    if (negative) begin
      high_carry = high;
      low_carry = low[4:0];
      high_no_carry = zeros ? 11'd0 : high_down;
      low_no_carry = zeros ? 5'd0 : low[4:0];
    end else begin
      high_carry = ones ? 11'h7ff : high_up;
      low_carry = ones ? 5'h1f : low[4:0];
      high_no_carry = high;
      low_no_carry = low[4:0];
    end
  end

  assign counter_next = carry ? {high_carry, low_carry} : {high_no_carry, low_no_carry};

  // new word, or the halved word of a sweep slot
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      if (compute_halve) begin
        next_data[16*c +: 16] = {1'b0, forward_data[16*c+1 +: 15]};
      end else if (counter_pick[c]) begin
        next_data[16*c +: 16] = counter_next;
      end else begin
        next_data[16*c +: 16] = forward_data[16*c +: 16];
      end
    end
  end

  // update, write and written registers
  always_ff @(posedge clk) begin
    update_word <= compute_word;
    update_data <= next_data;
    write_word <= update_word;
    write_data <= update_data;
    written_data <= write_data;
    update_index <= {counter_pick[3] | counter_pick[2], counter_pick[3] | counter_pick[1]};
  end

  assign update_counter = update_data[16*update_index +: 16];

endmodule
