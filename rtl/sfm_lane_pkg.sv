package sfm_lane_pkg;

  typedef enum logic [2:0] {
    CLASS_OTHER           = 3'd0,
    CLASS_IPV6            = 3'd1,
    CLASS_RST             = 3'd2,
    CLASS_SYN             = 3'd3,
    CLASS_HOST_COMPLETION = 3'd4,
    CLASS_PURE_ACK        = 3'd5
  } record_class_t;

  localparam logic [1:0] ACTION_FORWARD = 2'd0;
  localparam logic [1:0] ACTION_COOKIE  = 2'd1;
  localparam logic [1:0] ACTION_ACCEPT  = 2'd2;
  localparam logic [1:0] ACTION_DROP    = 2'd3;

  localparam logic [1:0] OP_NONE       = 2'd0;
  localparam logic [1:0] OP_MODE_SET   = 2'd1;
  localparam logic [1:0] OP_MODE_CLEAR = 2'd2;

  // The request and verdict links between a lane and the top carry each transfer in two beats,
  // the low half first. A request's second beat holds index bits 35 to 21, delta, operation and
  // tag; a verdict's holds bits 71 to 36.
  localparam int REQUEST_BEAT = 21;
  localparam int VERDICT_BEAT = 36;

  localparam logic [1:0] DELTA_ZERO      = 2'b00;
  localparam logic [1:0] DELTA_PLUS      = 2'b01;
  localparam logic [1:0] DELTA_MINUS     = 2'b11;
  // a mode request alone, with no lookup and no response
  localparam logic [1:0] DELTA_NO_LOOKUP = 2'b10;

  localparam logic [15:0] MSS_TABLE [8] = '{
    16'd536,
    16'd1024,
    16'd1200,
    16'd1300,
    16'd1380,
    16'd1440,
    16'd1460,
    16'd8960
  };

  // largest entry not above the parsed value, entry 0 also below 536
  function automatic logic [2:0] mss_index(input logic [15:0] mss);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 1; i < 8; i++) begin
      if (mss >= MSS_TABLE[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

endpackage
