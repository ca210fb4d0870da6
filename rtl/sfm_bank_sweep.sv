module sfm_bank_sweep (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       halve_start,
  output logic       bank_sweep,
  output logic       bank_ready,
  output logic       slot_sweep,
  output logic       slot_clear,
  output logic [6:0] slot_word
);

  logic       clear_run;
  logic       halve_run;
  logic [6:0] reserve_word;
  logic [1:0] gap;
  logic       last;
  logic       start;
  logic       reserved;
  logic       reserved_clear;
  logic [6:0] reserved_word;

  assign last = bank_sweep & (reserve_word == 7'd127);
  assign start = halve_start & ~clear_run & ~halve_run;

  // reservations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_run <= 1'b1;
      halve_run <= 1'b0;
      bank_sweep <= 1'b1;
      reserve_word <= 7'd0;
      gap <= 2'd0;
      bank_ready <= 1'b0;
    end else begin
      clear_run <= clear_run & ~last;
      halve_run <= (halve_run & ~last) | start;
      bank_sweep <= (clear_run & ~last) | (halve_run & ~last & (gap == 2'd1)) | start;
      reserve_word <= reserve_word + {6'd0, bank_sweep};
      bank_ready <= ~clear_run;
      if (bank_sweep | start) begin
        gap <= 2'd3;
      end else if (gap != 2'd0) begin
        gap <= gap - 2'd1;
      end
    end
  end

  // the reserved slot, then its entry into the request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 1'b0;
      slot_sweep <= 1'b0;
    end else begin
      reserved <= bank_sweep;
      slot_sweep <= reserved;
    end
  end

  always_ff @(posedge clk) begin
    reserved_clear <= clear_run;
    reserved_word <= reserve_word;
    slot_clear <= reserved_clear;
    slot_word <= reserved_word;
  end

endmodule
