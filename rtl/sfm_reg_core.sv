module sfm_reg_core (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             request,
  input  logic             write,
  input  logic [15:2]      address,
  input  logic [31:0]      write_data,
  output logic             acknowledge,
  output logic [31:0]      read_data,
  output logic             irq,

  output logic             corrupt_current,
  output logic             corrupt_next,
  output logic             write_stage,
  output logic [1:0]       stage_index,
  output logic             write_commit,
  output logic             write_slot_period,
  output logic             write_slot,
  output logic             write_epoch_period,
  output logic             write_on_base,
  output logic             write_on_floor,
  output logic             write_on_step,
  output logic             write_off_threshold,
  output logic             write_ratio,
  output logic             write_window,

  input  logic             fault,
  input  logic [7:0]       lane_fault,
  input  logic             keys_cleared,
  input  logic             current_valid,
  input  logic             previous_valid,
  input  logic             staged_valid,
  input  logic             commit_ignored,
  input  logic             commit_ignored_event,
  input  logic             sketch_ready,
  input  logic [31:0]      slot_period,
  input  logic [4:0]       slot,
  input  logic [31:0]      epoch_period,
  input  logic [15:0]      on_base,
  input  logic [15:0]      on_floor,
  input  logic [15:0]      on_step,
  input  logic [15:0]      off_threshold,
  input  logic [8:0]       ratio,
  input  logic [31:0]      window,
  input  logic [15:0]      on_threshold,
  input  logic [31:0]      window_cookies,
  input  logic [31:0]      window_completions,

  output logic [2:0]       stat_lane,
  output logic [2:0]       stat_select,
  input  logic [31:0]      stat_value,

  output logic             debug_valid,
  output logic [2:0]       debug_bank,
  output logic [35:0]      debug_index,
  input  logic [7:0]       bank_valid,
  input  logic [7:0]       bank_mask,
  input  logic [7:0][15:0] bank_min,
  input  logic [7:0]       bank_mode
);

  localparam logic [15:2] CONTROL            = 14'h0000;
  localparam logic [15:2] STATUS             = 14'h0001;
  localparam logic [15:2] IRQ_STATUS         = 14'h0002;
  localparam logic [15:2] IRQ_ENABLE         = 14'h0003;
  localparam logic [15:2] KEY_STAGE0         = 14'h0004;
  localparam logic [15:2] KEY_STAGE3         = 14'h0007;
  localparam logic [15:2] KEY_COMMIT         = 14'h0008;
  localparam logic [15:2] SLOT_PERIOD        = 14'h0009;
  localparam logic [15:2] SLOT               = 14'h000A;
  localparam logic [15:2] EPOCH_PERIOD       = 14'h000B;
  localparam logic [15:2] ON_BASE            = 14'h000C;
  localparam logic [15:2] ON_FLOOR           = 14'h000D;
  localparam logic [15:2] ON_STEP            = 14'h000E;
  localparam logic [15:2] OFF_THRESHOLD      = 14'h000F;
  localparam logic [15:2] RATIO              = 14'h0010;
  localparam logic [15:2] WINDOW             = 14'h0011;
  localparam logic [15:2] ON_THRESHOLD       = 14'h0012;
  localparam logic [15:2] DEBUG_INDEX_LO     = 14'h0014;
  localparam logic [15:2] DEBUG_INDEX_HI     = 14'h0015;
  localparam logic [15:2] DEBUG_START        = 14'h0016;
  localparam logic [15:2] DEBUG_RESULT       = 14'h0017;
  localparam logic [15:2] STAT_SELECT        = 14'h0018;
  localparam logic [15:2] STAT_DATA          = 14'h0019;
  localparam logic [15:2] WINDOW_COOKIES     = 14'h001A;
  localparam logic [15:2] WINDOW_COMPLETIONS = 14'h001B;

  logic        request_sync;
  logic        execute;
  logic        store;
  logic        read_clock;
  logic [31:0] read_value;

  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [2:0]  irq_set;
  logic [2:0]  irq_clear;
  logic        fault_seen;

  logic        stat_clock;
  logic        write_stat_select;

  logic        debug_clock;
  logic        write_debug_index;
  logic        debug_start;
  logic        debug_busy;
  logic        debug_done;
  logic        debug_mode;
  logic [15:0] debug_min;
  logic [7:0]  debug_hit;
  logic [16:0] debug_result;

  // one execution for each rising request
  sfm_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  assign execute = rst_n & request_sync & ~acknowledge;
  assign store = execute & write;

  // the acknowledgment has no reset and falls only with the synchronized request. rst_n must not clear
  // it, because the port may already have passed it to the host, and the request still held at the core
  // would then be executed and answered a second time.
  always_ff @(posedge clk) begin
    acknowledge <= request_sync & (acknowledge | execute);
  end

  // write strobes
  assign corrupt_current = store && address == CONTROL && write_data[0];
  assign corrupt_next = store && address == CONTROL && write_data[1];
  assign write_stage = store && address >= KEY_STAGE0 && address <= KEY_STAGE3;
  assign stage_index = address[3:2];
  assign write_commit = store && address == KEY_COMMIT;
  assign write_slot_period = store && address == SLOT_PERIOD;
  assign write_slot = store && address == SLOT;
  assign write_epoch_period = store && address == EPOCH_PERIOD;
  assign write_on_base = store && address == ON_BASE;
  assign write_on_floor = store && address == ON_FLOOR;
  assign write_on_step = store && address == ON_STEP;
  assign write_off_threshold = store && address == OFF_THRESHOLD;
  assign write_ratio = store && address == RATIO;
  assign write_window = store && address == WINDOW;
  assign write_debug_index = store && (address == DEBUG_INDEX_LO || address == DEBUG_INDEX_HI);
  assign debug_start = store && address == DEBUG_START;
  assign write_stat_select = store && address == STAT_SELECT;

  // interrupt status, set wins over clear
  assign irq_set = {commit_ignored_event, 1'b0, fault & ~fault_seen};
  assign irq_clear = store && address == IRQ_STATUS ? write_data[2:0] : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault_seen <= 1'b0;
      irq_status <= 3'b010;
      irq_enable <= 3'b111;
      irq <= 1'b0;
    end else begin
      fault_seen <= fault;
      irq_status <= irq_set | (irq_status & ~irq_clear);
      if (store && address == IRQ_ENABLE) begin
        irq_enable <= write_data[2:0];
      end
      irq <= (irq_status & irq_enable) != 3'd0;
    end
  end

  // statistics select
  sfm_clock_gate u_stat_gate (
    .clk       (clk),
    .enable    (write_stat_select),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (stat_clock)
  );

  always_ff @(posedge stat_clock) begin
    if (!rst_n) begin
      stat_lane <= '0;
      stat_select <= '0;
    end else begin
      stat_lane <= write_data[6:4];
      stat_select <= write_data[2:0];
    end
  end

  // debug lookup, requester 8, one lookup at a time
  sfm_clock_gate u_debug_gate (
    .clk       (clk),
    .enable    (write_debug_index),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (debug_clock)
  );

  always_ff @(posedge debug_clock) begin
    if (!rst_n) begin
      debug_index <= '0;
    end else if (address == DEBUG_INDEX_LO) begin
      debug_index[17:0] <= {write_data[24:16], write_data[8:0]};
    end else begin
      debug_index[35:18] <= {write_data[24:16], write_data[8:0]};
    end
  end

  assign debug_hit = bank_valid & bank_mask;

  always_comb begin
    debug_result = '0;
    for (int b = 0; b < 8; b++) begin
      debug_result = debug_result | ({bank_mode[b], bank_min[b]} & {17{debug_hit[b]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      debug_valid <= 1'b0;
      debug_bank <= '0;
      debug_busy <= 1'b0;
      debug_done <= 1'b0;
      debug_mode <= 1'b0;
      debug_min <= '0;
    end else begin
      debug_valid <= debug_start & ~debug_busy;
      if (debug_start && !debug_busy) begin
        debug_bank <= write_data[2:0];
        debug_busy <= 1'b1;
        debug_done <= 1'b0;
      end else if (debug_hit != 8'd0) begin
        debug_busy <= 1'b0;
        debug_done <= 1'b1;
        debug_mode <= debug_result[16];
        debug_min <= debug_result[15:0];
      end
    end
  end

  // read data, taken in the executing cycle
  always_comb begin
    read_value = '0;
    case (address)
      STATUS:             read_value = {16'd0, lane_fault, 1'b0, sketch_ready, commit_ignored, staged_valid,
                                        previous_valid, current_valid, keys_cleared, fault};
      IRQ_STATUS:         read_value = {29'd0, irq_status};
      IRQ_ENABLE:         read_value = {29'd0, irq_enable};
      SLOT_PERIOD:        read_value = slot_period;
      SLOT:               read_value = {27'd0, slot};
      EPOCH_PERIOD:       read_value = epoch_period;
      ON_BASE:            read_value = {16'd0, on_base};
      ON_FLOOR:           read_value = {16'd0, on_floor};
      ON_STEP:            read_value = {16'd0, on_step};
      OFF_THRESHOLD:      read_value = {16'd0, off_threshold};
      RATIO:              read_value = {23'd0, ratio};
      WINDOW:             read_value = window;
      ON_THRESHOLD:       read_value = {16'd0, on_threshold};
      DEBUG_INDEX_LO:     read_value = {7'd0, debug_index[17:9], 7'd0, debug_index[8:0]};
      DEBUG_INDEX_HI:     read_value = {7'd0, debug_index[35:27], 7'd0, debug_index[26:18]};
      DEBUG_RESULT:       read_value = {debug_done, 14'd0, debug_mode, debug_min};
      STAT_SELECT:        read_value = {25'd0, stat_lane, 1'b0, stat_select};
      STAT_DATA:          read_value = stat_value;
      WINDOW_COOKIES:     read_value = window_cookies;
      WINDOW_COMPLETIONS: read_value = window_completions;
      default:            read_value = '0;
    endcase
  end

  sfm_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (execute),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (read_clock)
  );

  // held through rst_n like the acknowledgment, since the port takes it only when that arrives
  always_ff @(posedge read_clock) begin
    if (execute) begin
      read_data <= write ? 32'd0 : read_value;
    end
  end

endmodule
