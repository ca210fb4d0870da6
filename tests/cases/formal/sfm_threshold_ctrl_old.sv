// written by make formal-references from rtl/sfm_threshold_ctrl.sv of c5d4a81
module sfm_threshold_ctrl_old (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  event_cookie,
  input  logic [7:0]  event_completion,
  input  logic [31:0] write_data,
  input  logic        write_on_base,
  input  logic        write_on_floor,
  input  logic        write_on_step,
  input  logic        write_off_threshold,
  input  logic        write_ratio,
  input  logic        write_window,
  output logic [15:0] on_base,
  output logic [15:0] on_floor,
  output logic [15:0] on_step,
  output logic [15:0] off_threshold,
  output logic [8:0]  ratio,
  output logic [31:0] window,
  output logic [15:0] on_threshold,
  output logic [31:0] window_cookies,
  output logic [31:0] window_completions
);

  logic [5:0]  config_write;
  logic [5:0]  config_clock;

  logic [7:0]  cookie_seen;
  logic [7:0]  completion_seen;
  logic [3:0]  cookie_ones;
  logic [3:0]  completion_ones;
  logic [3:0]  cookie_count;
  logic [3:0]  completion_count;
  logic [12:0] cookie_weight;
  logic [13:0] term;

  logic [31:0] window_count;
  logic        window_end;
  logic [32:0] cookie_sum;
  logic [32:0] completion_sum;
  logic [31:0] cookie_total;
  logic [31:0] completion_total;
  logic [31:0] cookie_next;
  logic [31:0] completion_next;
  logic [44:0] balance;
  logic [44:0] balance_next;

  logic        decide;
  logic        lower;
  logic [15:0] on_level;
  logic [16:0] lowered;
  logic [16:0] raised;
  logic [16:0] off_plus_one;
  logic [15:0] on_minimum;

  // programmed values
  assign config_write = {write_window, write_ratio, write_off_threshold, write_on_step, write_on_floor, write_on_base};

  for (genvar i = 0; i < 6; i++) begin : g_config_gate
    sfm_clock_gate u_gate (
      .clk       (clk),
      .enable    (config_write[i]),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (config_clock[i])
    );
  end

  always_ff @(posedge config_clock[0]) begin
    if (!rst_n) begin
      on_base <= 16'd1024;
    end else begin
      on_base <= write_data[15:0];
    end
  end

  always_ff @(posedge config_clock[1]) begin
    if (!rst_n) begin
      on_floor <= 16'd64;
    end else begin
      on_floor <= write_data[15:0];
    end
  end

  always_ff @(posedge config_clock[2]) begin
    if (!rst_n) begin
      on_step <= 16'd64;
    end else begin
      on_step <= write_data[15:0];
    end
  end

  always_ff @(posedge config_clock[3]) begin
    if (!rst_n) begin
      off_threshold <= 16'd512;
    end else begin
      off_threshold <= write_data[15:0];
    end
  end

  always_ff @(posedge config_clock[4]) begin
    if (!rst_n) begin
      ratio <= 9'd128;
    end else begin
      ratio <= write_data[8:0];
    end
  end

  always_ff @(posedge config_clock[5]) begin
    if (!rst_n) begin
      window <= '0;
    end else begin
      window <= write_data;
    end
  end

  // event counts of all lanes
  always_comb begin
    cookie_ones = '0;
    completion_ones = '0;
    for (int i = 0; i < 8; i++) begin
      cookie_ones = cookie_ones + {3'd0, cookie_seen[i]};
      completion_ones = completion_ones + {3'd0, completion_seen[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cookie_seen <= '0;
      completion_seen <= '0;
      cookie_count <= '0;
      completion_count <= '0;
      cookie_weight <= '0;
    end else begin
      cookie_seen <= event_cookie;
      completion_seen <= event_completion;
      cookie_count <= cookie_ones;
      completion_count <= completion_ones;
      // A new ratio weights cookies from the second cycle after its write, since the write
      // data crosses from reg_clk and must not reach the multiplier.
      cookie_weight <= 13'(cookie_ones * ratio);
    end
  end

  // window balance, 256 * completions - ratio * cookies, kept exact over any window length
  assign term = {2'b00, completion_count, 8'd0} - {1'b0, cookie_weight};
  assign balance_next = balance + {{31{term[13]}}, term};

  assign cookie_sum = {1'b0, cookie_total} + {29'd0, cookie_count};
  assign completion_sum = {1'b0, completion_total} + {29'd0, completion_count};
  assign cookie_next = cookie_sum[32] ? '1 : cookie_sum[31:0];
  assign completion_next = completion_sum[32] ? '1 : completion_sum[31:0];

  assign window_end = window != 32'd0 && {1'b0, window_count} + 33'd1 >= {1'b0, window};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_count <= '0;
      cookie_total <= '0;
      completion_total <= '0;
      balance <= '0;
      window_cookies <= '0;
      window_completions <= '0;
      decide <= 1'b0;
      lower <= 1'b0;
    end else begin
      decide <= window_end;
      if (window_end) begin
        window_count <= '0;
        cookie_total <= '0;
        completion_total <= '0;
        balance <= '0;
        window_cookies <= cookie_next;
        window_completions <= completion_next;
        lower <= cookie_next != 32'd0 && balance_next[44];
      end else begin
        window_count <= window == 32'd0 ? 32'd0 : window_count + 32'd1;
        cookie_total <= cookie_next;
        completion_total <= completion_next;
        balance <= balance_next;
      end
    end
  end

  // one step toward the floor or the base
  assign lowered = {1'b0, on_level} - {1'b0, on_step};
  assign raised = {1'b0, on_level} + {1'b0, on_step};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      on_level <= 16'd1024;
    end else if (window == 32'd0) begin
      on_level <= on_base;
    end else if (decide && lower) begin
      on_level <= lowered[16] || lowered[15:0] < on_floor ? on_floor : lowered[15:0];
    end else if (decide) begin
      on_level <= raised > {1'b0, on_base} ? on_base : raised[15:0];
    end
  end

  // never below the off-threshold plus one
  assign off_plus_one = {1'b0, off_threshold} + 17'd1;
  assign on_minimum = off_plus_one[16] ? 16'hFFFF : off_plus_one[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      on_threshold <= 16'd1024;
    end else begin
      on_threshold <= on_level < on_minimum ? on_minimum : on_level;
    end
  end

endmodule
