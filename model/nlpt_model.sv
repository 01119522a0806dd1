`include "nlpt_model_pkg.sv"

module nlpt_model
  import nlpt_model_pkg::*;
#(
  localparam int N = 9
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic [511:0] sym_in_data,
  input  logic         sym_in_valid,
  input  logic [10 * N - 1:0] north_pwr_in,
  input  logic [10 * N - 1:0] south_pwr_in,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [511:0] sym_out_data,
  output logic         sym_out_valid,
  output logic [10 * N - 1:0] north_pwr_out,
  output logic [10 * N - 1:0] south_pwr_out,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         clk_known,
  output logic         apb_known
);

  localparam int LANES = 16;
  localparam int TAPS = N + 5;
  localparam int DEPTH = 128;

  localparam int IDLE = 0;
  localparam int WAIT = 1;
  localparam int RESPOND = 2;

  // sine table
  int sine [4096];

  initial begin
    for (int theta = 0; theta < 4096; theta++) sine[theta] = rounded_sine(theta);
  end

  // group records, indexed by the clk edge that took the group
  bit          taken       [DEPTH];
  logic [511:0] symbols    [DEPTH];
  int          power       [DEPTH][LANES];
  int          block_power [DEPTH];
  int          north_power [DEPTH][N];
  int          south_power [DEPTH][N];
  int          ring        [DEPTH][4];
  int          short_taps  [DEPTH][N + 1];
  int          long_taps   [DEPTH][4];
  logic [511:0] rotated    [DEPTH];
  int          gradient    [DEPTH][LANES][TAPS];

  // compute domain state
  longint clk_edge = 0;
  longint last_reset = -1000;
  bit     rst_low_clk [8];
  bit     preset_low_clk [8];
  int     acc [TAPS];
  int     chain [LANES][TAPS];
  int     chain_end [TAPS];
  bit     freeze = 0;
  bit     freeze_long = 0;
  int     step = 8;
  int     leak = 0;
  bit     req_meta = 0, req_sync = 0, req_seen = 0;
  int     hold = 0;

  // apb domain state
  longint pclk_edge = 0;
  bit     rst_low_pclk [4];
  bit     preset_low_pclk [4];
  int     state = IDLE;
  bit     req = 0, ack_meta = 0, ack_sync = 0;
  logic [31:0] control = 32'h80;
  int     index = 0;
  bit     refresh = 1;
  bit     in_refresh = 0;
  bit     tap_read = 0;
  bit     tap_write = 0;
  int     tap_value = 0;

  initial begin
    for (int i = 0; i < DEPTH; i++) taken[i] = 0;
    for (int k = 0; k < TAPS; k++) begin
      acc[k] = 0;
      chain_end[k] = 0;
      for (int l = 0; l < LANES; l++) chain[l][k] = 0;
    end
    for (int i = 0; i < 8; i++) begin
      rst_low_clk[i] = 0;
      preset_low_clk[i] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      rst_low_pclk[i] = 0;
      preset_low_pclk[i] = 0;
    end
    sym_out_data = '0;
    sym_out_valid = 0;
    north_pwr_out = '0;
    south_pwr_out = '0;
    apb_prdata = '0;
    apb_pready = 0;
    apb_pslverr = 0;
    clk_known = 0;
    apb_known = 0;
  end

  function automatic int slot(longint edge_number);
    return int'(edge_number & (DEPTH - 1));
  endfunction

  // a group is alive while no reset has hit it since it was taken
  function automatic bit alive(longint group, longint reset_edge);
    return group >= 0 && group > reset_edge && taken[slot(group)];
  endfunction

  function automatic int window_power(int group_slot, int position);
    if (position < 0) return north_power[group_slot][position + N];
    if (position >= LANES) return south_power[group_slot][position - LANES];
    return power[group_slot][position];
  endfunction

  // datapath of one group, once taps, ring sums and neighbor powers are known
  task automatic process_group(int g);
    int long_term = 0;
    for (int j = 0; j < 4; j++) long_term += long_taps[g][j] * ring[g][j];
    for (int lane = 0; lane < LANES; lane++) begin
      int sums [N + 1];
      int total = long_term;
      int theta, sin_value, cos_value, error;
      sums[0] = window_power(g, lane);
      for (int k = 1; k <= N; k++) sums[k] = window_power(g, lane + k) + window_power(g, lane - k);
      for (int k = 0; k <= N; k++) total += short_taps[g][k] * sums[k];
      theta = phase(total);
      sin_value = sine[theta];
      cos_value = sine[(theta + 1024) & 4095];
      rotated[g][32 * lane +: 32] = rotate(symbols[g][32 * lane +: 32], sin_value, cos_value);

      // decision, residual phase and gradients
      error = residual(rotated[g][32 * lane +: 32]);
      for (int k = 0; k <= N; k++) gradient[g][lane][k] = short_gradient(error, sums[k]);
      for (int j = 0; j < 4; j++) gradient[g][lane][N + 1 + j] = long_gradient(error, ring[g][j]);
    end
  endtask

  // compute domain
  always @(posedge clk) begin
    longint t, reset_before;
    bit compute_reset, handshake_reset, copy, live;
    int acc_next [TAPS];
    int chain_next [LANES][TAPS];
    int end_next [TAPS];
    int s, leak_value, carried, own, first, sum;

    t = clk_edge;
    reset_before = last_reset;
    rst_low_clk[t & 7] = !rst_n;
    preset_low_clk[t & 7] = !presetn;
    compute_reset = t >= 4 && rst_low_clk[(t - 4) & 7];
    handshake_reset = compute_reset || (t >= 2 && preset_low_clk[(t - 2) & 7]);

    // accumulators, from the registers as they stand before the edge
    for (int k = 0; k < TAPS; k++) begin
      leak_value = leak == 0 ? 0 : acc[k] >>> leak;
      if (compute_reset) acc_next[k] = 0;
      else if (freeze || (freeze_long && k > N)) acc_next[k] = acc[k];
      else acc_next[k] = clamp(acc[k] + (chain_end[k] >>> step) - leak_value, 24);
    end

    // gradient chain and chain end
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < TAPS; k++) begin
        carried = l == 0 ? 0 : chain[l - 1][k];
        own = alive(t - 51, reset_before) ? gradient[slot(t - 51)][l][k] : 0;
        chain_next[l][k] = compute_reset ? 0 : carried + own;
      end
    end
    for (int k = 0; k < TAPS; k++) end_next[k] = compute_reset ? 0 : chain[LANES - 1][k];

    // configuration transfer, clk half
    // an edge that clears the handshake applies no transfer
    copy = !handshake_reset && req_sync != req_seen;
    if (copy) hold = acc[index];
    if (copy && tap_write) acc_next[index] = tap_value;
    if (compute_reset) begin
      freeze = 0;
      freeze_long = 0;
      step = 8;
      leak = 0;
    end else if (copy) begin
      freeze = control[0];
      freeze_long = control[1];
      step = int'(control[7:4]);
      leak = int'(control[12:8]);
    end
    if (handshake_reset) begin
      req_meta = 0;
      req_sync = 0;
      req_seen = 0;
    end else begin
      req_seen = req_sync;
      req_sync = req_meta;
      req_meta = req;
    end

    acc = acc_next;
    chain = chain_next;
    chain_end = end_next;
    if (compute_reset) begin
      last_reset = t;
      clk_known = 1;
    end

    // input port registers
    s = slot(t);
    taken[s] = sym_in_valid && !compute_reset;
    symbols[s] = sym_in_data;
    block_power[s] = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      power[s][lane] = taken[s] ? exact_power(sym_in_data[32 * lane +: 32]) : 0;
      if (taken[s]) block_power[s] += coarse_power(sym_in_data[32 * lane +: 32]);
    end

    // neighbor powers, taken at s+40
    for (int i = 0; i < N; i++) begin
      north_power[slot(t - 40)][i] = int'(north_pwr_in[10 * i +: 10]);
      south_power[slot(t - 40)][i] = int'(south_pwr_in[10 * i +: 10]);
    end

    // ring sums at s+37, from the history as it stands after s+36
    for (int j = 0; j < 4; j++) begin
      first = j < 2 ? -30 + 15 * j : 1 + 15 * (j - 2);
      sum = 0;
      for (int offset = first; offset < first + 15; offset++)
        if (alive(t - 37 + offset, reset_before)) sum += block_power[slot(t - 37 + offset)];
      ring[slot(t - 37)][j] = sum;
    end

    // long taps after s+36 and short taps after s+38
    for (int j = 0; j < 4; j++) long_taps[slot(t - 36)][j] = acc[N + 1 + j] >>> 12;
    for (int k = 0; k <= N; k++) short_taps[slot(t - 38)][k] = acc[k] >>> 12;

    if (t >= 40 && taken[slot(t - 40)]) process_group(slot(t - 40));

    // output port registers
    sym_out_valid = alive(t - 49, last_reset);
    sym_out_data = sym_out_valid ? rotated[slot(t - 49)] : '0;
    live = alive(t - 39, last_reset);
    for (int i = 0; i < N; i++) begin
      north_pwr_out[10 * i +: 10] = live ? 10'(power[slot(t - 39)][i]) : 10'd0;
      south_pwr_out[10 * i +: 10] = live ? 10'(power[slot(t - 39)][LANES - N + i]) : 10'd0;
    end

    clk_edge = t + 1;
  end

  // apb domain
  always @(posedge pclk) begin
    longint t;
    bit apb_reset, compute_seen, req_now, ack_now, ready, error;
    logic [9:0] word;
    logic [31:0] data;

    t = pclk_edge;
    req_now = req;
    ack_now = ack_sync;
    word = apb_paddr[11:2];

    rst_low_pclk[t & 3] = !rst_n;
    preset_low_pclk[t & 3] = !presetn;
    apb_reset = t >= 2 && preset_low_pclk[(t - 2) & 3];
    compute_seen = t >= 2 && rst_low_pclk[(t - 2) & 3];

    if (apb_reset) begin
      state = IDLE;
      req = 0;
      ack_meta = 0;
      ack_sync = 0;
      control = 32'h80;
      index = 0;
      refresh = 1;
      in_refresh = 0;
      tap_read = 0;
      tap_write = 0;
      apb_pready = 0;
      apb_pslverr = 0;
      apb_prdata = '0;
      apb_known = 1;
    end else begin
      ready = 0;
      error = 0;
      data = '0;

      ack_sync = ack_meta;
      ack_meta = req_seen;
      if (compute_seen) begin
        req = 0;
        ack_meta = 0;
        ack_sync = 0;
        refresh = 1;
      end

      case (state)
        RESPOND: state = IDLE;
        WAIT: begin
          if (compute_seen) begin
            if (in_refresh) state = IDLE;
            else begin
              state = RESPOND;
              ready = 1;
              error = 1;
            end
          end else if (ack_now == req_now) begin
            if (in_refresh) begin
              state = IDLE;
              refresh = 0;
            end else begin
              state = RESPOND;
              ready = 1;
              if (tap_read) data = hold;
            end
          end
        end
        default: begin
          if (refresh && !compute_seen) begin
            req = !req;
            state = WAIT;
            in_refresh = 1;
            tap_write = 0;
          end else if (apb_psel && apb_penable) begin
            if (apb_pwrite && word == 0 && !compute_seen) begin
              control = apb_pwdata & 32'h1ff3;
              req = !req;
              state = WAIT;
              in_refresh = 0;
              tap_read = 0;
              tap_write = 0;
            end else if (word >= 10'h40 && word <= 10'h40 + N + 4 && !compute_seen) begin
              index = int'(word) - 'h40;
              req = !req;
              state = WAIT;
              in_refresh = 0;
              tap_read = !apb_pwrite;
              tap_write = apb_pwrite;
              if (apb_pwrite) tap_value = int'($signed(apb_pwdata[23:0]));
            end else begin
              state = RESPOND;
              ready = 1;
              if (!apb_pwrite && word == 0) data = control;
              else if (!apb_pwrite && word == 1) data = {20'd0, 4'(N), 7'd0, compute_seen};
              else error = 1;
            end
          end
        end
      endcase

      apb_pready = ready;
      apb_pslverr = error;
      apb_prdata = data;
    end

    pclk_edge = t + 1;
  end

endmodule
