module nlpt_config_sync
  import nlpt_pkg::*;
(
  input  logic                           clk,
  input  logic                           compute_reset,
  input  logic                           apb_reset,
  input  logic                           req,
  input  logic [9:0]                     control,
  input  logic                           control_freeze_long,
  input  logic [3:0]                     index,
  input  logic                           tap_write,
  input  logic [ACC_WIDTH-1:0]           tap_value,
  input  logic [TAPS-1:0][ACC_WIDTH-1:0] accumulators,
  output logic                           req_seen,
  output logic [ACC_WIDTH-1:0]           hold,
  output logic                           freeze,
  output logic                           freeze_long,
  output logic [TAPS-1:0][3:0]           step,
  output logic [TAPS-1:0][4:0]           leak,
  output logic                           loading,
  output logic [TAPS-1:0]                load,
  output logic [ACC_WIDTH-1:0]           load_value
);

  logic handshake_reset;
  logic req_sync;
  logic apply;

  assign handshake_reset = compute_reset | apb_reset;

  nlpt_sync u_req_sync (
    .clk   (clk),
    .reset (handshake_reset),
    .d     (req),
    .q     (req_sync)
  );

  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      req_seen <= 1'b0;
    end else begin
      req_seen <= req_sync;
    end
  end

  // control, index and the tap value are held stable while the request is open
  assign apply = !handshake_reset && req_sync != req_seen;

  // Step and leak are held once per tap. Each selects a shifter in its tap's
  // update, and a single copy would fan out to every tap on that path.
  always_ff @(posedge clk) begin
    if (compute_reset) begin
      freeze <= 1'b0;
      freeze_long <= 1'b0;
      step <= {TAPS{4'd8}};
      leak <= '0;
    end else if (apply) begin
      freeze <= control[0];
      freeze_long <= control_freeze_long;
      step <= {TAPS{control[4:1]}};
      leak <= {TAPS{control[9:5]}};
    end
  end

  // a tap write loads its accumulator at the applying edge
  assign loading = apply && tap_write;

  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      load[tap] = loading && index == 4'(tap);
    end
  end

  assign load_value = tap_value;

  always_ff @(posedge clk) begin
    if (apply) begin
      hold <= '0;
      for (int tap = 0; tap < TAPS; tap++) begin
        if (index == 4'(tap)) begin
          hold <= accumulators[tap];
        end
      end
    end
  end

endmodule
