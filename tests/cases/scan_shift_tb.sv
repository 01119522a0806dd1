`timescale 1ps/1ps

module scan_shift_tb;

  // the tile's netlist with TILE defined, else the top's
`ifdef TILE
  localparam int CHAINS = 1;
  localparam string DESIGN = "nlpt_tile";
`else
  localparam int CHAINS = 9;
  localparam string DESIGN = "nlpt";
`endif
  localparam int PERIOD_PS = 5000;
  localparam int MARGIN = 64;

  logic              clk = 0;
  logic              scan_en = 1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef TILE
  nlpt_tile dut (
    .clk, .tile_reset (1'b0), .scan_en, .scan_in (scan_in[0]), .scan_out (scan_out[0]),
    .sym_in ('0), .valid_in (1'b0), .pwr_north ('0), .pwr_south ('0), .taps ('0),
    .long_term ('0), .ring_sums ('0), .chain_in ('0),
    .pwr_out (), .chain_out (), .sym_out (), .valid_out ()
  );
`else
  nlpt dut (
    .clk, .rst_n (1'b1), .pclk (clk), .presetn (1'b1),
    .sym_in_data ('0), .sym_in_valid (1'b0), .north_pwr_in ('0), .south_pwr_in ('0),
    .apb_psel (1'b0), .apb_penable (1'b0), .apb_pwrite (1'b0), .apb_paddr ('0), .apb_pwdata ('0),
    .scan_en, .scan_in, .scan_out,
    .sym_out_data (), .sym_out_valid (), .north_pwr_out (), .south_pwr_out (),
    .apb_prdata (), .apb_pready (), .apb_pslverr ()
  );
`endif

  always #(PERIOD_PS / 2) clk = ~clk;

  // each chain's flops, from +lengthN
  int   lengths [CHAINS];
  bit   shifted [CHAINS][$];
  logic leaving [CHAINS][$];

  initial begin
    int chains;
    int cycles;
    int faults;

    cycles = 0;
    faults = 0;

    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $error("FAIL scan_shift %s: +chains gives %0d chains, the bench has %0d", DESIGN, chains, CHAINS);
      $finish;
    end
    foreach (lengths[chain]) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) || lengths[chain] <= 0) begin
        $error("FAIL scan_shift %s: no +length%0d", DESIGN, chain);
        $finish;
      end
      cycles = lengths[chain] + MARGIN > cycles ? lengths[chain] + MARGIN : cycles;
    end

    // after each rising edge: sample the outputs, then drive the next bits
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle > 0) @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        leaving[chain].push_back(scan_out[chain]);
        shifted[chain].push_back($urandom_range(0, 1));
        scan_in[chain] = shifted[chain][cycle];
      end
    end

    // the first known bit gives a chain's length, the rest must follow the
    // pattern, inverted by an odd length
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int wrong;
      bit inverted;

      length = -1;
      wrong = 0;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (!$isunknown(leaving[chain][cycle])) begin
          length = cycle;
          break;
        end
      end
      if (length < 0) begin
        $display("FAIL scan_shift %s: chain %0d: nothing known leaves it in %0d cycles, %0d flops expected",
                 DESIGN, chain, cycles, lengths[chain]);
        faults++;
        continue;
      end
      inverted = leaving[chain][length] ^ shifted[chain][0];
      for (int cycle = length; cycle < cycles; cycle++) begin
        if (leaving[chain][cycle] !== (shifted[chain][cycle - length] ^ inverted)) wrong++;
      end
      if (length != lengths[chain] || inverted != lengths[chain] % 2 || wrong != 0) begin
        $display("FAIL scan_shift %s: chain %0d: %0d flops, %s, %0d of %0d bits wrong; expected %0d flops, %s",
                 DESIGN, chain, length, inverted ? "inverted" : "not inverted", wrong, cycles - length,
                 lengths[chain], lengths[chain] % 2 ? "inverted" : "not inverted");
        faults++;
      end else begin
        $display("scan_shift %s: chain %0d: %0d flops, %s, %0d bits through",
                 DESIGN, chain, length, inverted ? "inverted" : "not inverted", cycles - length);
      end
    end

    if (faults != 0) $error("FAIL scan_shift %s: %0d of %0d chains wrong", DESIGN, faults, CHAINS);
    else $display("PASS scan_shift %s", DESIGN);
    $finish;
  end

endmodule
