module nlpt_apb_regs
  import nlpt_pkg::*;
(
  input  logic                 pclk,
  input  logic                 apb_reset,
  input  logic                 compute_reset,
  input  logic                 scan_en,
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,
  input  logic                 req_seen,
  input  logic [ACC_WIDTH-1:0] hold,
  output logic                 req,
  output logic [9:0]           control,
  output logic                 freeze_long,
  output logic [3:0]           index,
  output logic                 tap_write,
  output logic [ACC_WIDTH-1:0] tap_value
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RESPOND
  } state_t;

  localparam logic [9:0] TAP_WORD = 10'h040;

  state_t      state;
  logic        refresh;
  logic        refreshing;
  logic        tap_read;
  logic        ack_sync;
  logic        access;
  logic [9:0]  word;
  logic        control_word;
  logic        status_word;
  logic        tap_word;
  logic        control_write;
  logic        tap_access;
  logic        tap_load;
  logic        control_enable;
  logic        control_clk;
  logic [31:0] control_data;
  logic [31:0] status_data;
  logic [31:0] hold_data;

  logic unused_bits;
  assign unused_bits = ^{apb_paddr[1:0], apb_pwdata[31:ACC_WIDTH]};

  // decode
  assign access = apb_psel & apb_penable;
  assign word = apb_paddr[11:2];
  assign control_word = word == 10'd0;
  assign status_word = word == 10'd1;
  assign tap_word = word >= TAP_WORD && word < TAP_WORD + 10'(TAPS);

  assign control_write = state == IDLE && !refresh && access && apb_pwrite && control_word && !compute_reset;
  assign tap_access = state == IDLE && !refresh && access && !apb_pwrite && tap_word && !compute_reset;
  assign tap_load = state == IDLE && !refresh && access && apb_pwrite && tap_word && !compute_reset;

  assign control_data = {19'd0, control[9:5], control[4:1], 2'd0, freeze_long, control[0]};
  assign status_data = {20'd0, 4'(SHORT_HALF_LENGTH), 7'd0, compute_reset};
  assign hold_data = 32'($signed(hold));

  // acknowledge from the compute side
  nlpt_sync u_ack_sync (
    .clk   (pclk),
    .reset (apb_reset | compute_reset),
    .d     (req_seen),
    .q     (ack_sync)
  );

  // CONTROL, clocked only on a write or reset
  assign control_enable = apb_reset | control_write;

  nlpt_clock_gate u_control_gate (
    .clk         (pclk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (apb_reset) begin
      control <= {5'd0, 4'd8, 1'b0};
      freeze_long <= 1'b0;
    end else begin
      control <= {apb_pwdata[12:8], apb_pwdata[7:4], apb_pwdata[0]};
      freeze_long <= apb_pwdata[1];
    end
  end

  // tap value, held while its request is open
  always_ff @(posedge pclk) begin
    if (tap_load) begin
      tap_value <= apb_pwdata[ACC_WIDTH-1:0];
    end
  end

  // transfer state machine
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      state <= IDLE;
      req <= 1'b0;
      refresh <= 1'b1;
      refreshing <= 1'b0;
      tap_read <= 1'b0;
      tap_write <= 1'b0;
      index <= 4'd0;
      apb_prdata <= '0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      if (compute_reset) begin
        req <= 1'b0;
        refresh <= 1'b1;
      end

      case (state)
        RESPOND: begin
          state <= IDLE;
          apb_prdata <= '0;
          apb_pready <= 1'b0;
          apb_pslverr <= 1'b0;
        end

        WAIT: begin
          if (compute_reset) begin
            if (refreshing) begin
              state <= IDLE;
            end else begin
              state <= RESPOND;
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
            end
          end else if (ack_sync == req) begin
            if (refreshing) begin
              state <= IDLE;
              refresh <= 1'b0;
            end else begin
              state <= RESPOND;
              apb_pready <= 1'b1;
              apb_prdata <= tap_read ? hold_data : '0;
            end
          end
        end

        default: begin
          if (refresh && !compute_reset) begin
            state <= WAIT;
            req <= ~req;
            refreshing <= 1'b1;
            tap_read <= 1'b0;
            tap_write <= 1'b0;
          end else if (access) begin
            if (control_write) begin
              state <= WAIT;
              req <= ~req;
              refreshing <= 1'b0;
              tap_read <= 1'b0;
              tap_write <= 1'b0;
            end else if (tap_access) begin
              state <= WAIT;
              req <= ~req;
              refreshing <= 1'b0;
              tap_read <= 1'b1;
              tap_write <= 1'b0;
              index <= 4'(word - TAP_WORD);
            end else if (tap_load) begin
              state <= WAIT;
              req <= ~req;
              refreshing <= 1'b0;
              tap_read <= 1'b0;
              tap_write <= 1'b1;
              index <= 4'(word - TAP_WORD);
            end else if (!apb_pwrite && control_word) begin
              state <= RESPOND;
              apb_pready <= 1'b1;
              apb_prdata <= control_data;
            end else if (!apb_pwrite && status_word) begin
              state <= RESPOND;
              apb_pready <= 1'b1;
              apb_prdata <= status_data;
            end else begin
              state <= RESPOND;
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
            end
          end
        end
      endcase
    end
  end

endmodule
