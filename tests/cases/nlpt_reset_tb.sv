`timescale 1ps/1ps

module nlpt_reset_tb;

  import nlpt_pkg::*;

  localparam int CLK_PS = 952;
  localparam int PCLK_PS = 5000;
  // the longest of 15 ns, three pclk periods and 16 clk periods
  localparam int RESET_PS = 16 * CLK_PS;
  localparam int WIDTH = POWER_WIDTH * SHORT_HALF_LENGTH;
  localparam int RUN_CYCLES = 400;

  logic                            clk = 0;
  logic                            pclk = 0;
  logic                            rst_n = 1;
  logic                            presetn = 1;
  logic [LANES*SYMBOL_WIDTH-1:0]   sym_in_data = 'x;
  logic                            sym_in_valid = 'x;
  logic [WIDTH-1:0]                north_pwr_in = '0;
  logic [WIDTH-1:0]                south_pwr_in = '0;
  logic                            apb_psel = 0;
  logic                            apb_penable = 0;
  logic                            apb_pwrite = 'x;
  logic [11:0]                     apb_paddr = 'x;
  logic [31:0]                     apb_pwdata = 'x;
  logic                            scan_en = 0;
  logic [SCAN_CHAINS-1:0]          scan_in = '0;
  logic [LANES*SYMBOL_WIDTH-1:0]   sym_out_data;
  logic                            sym_out_valid;
  logic [WIDTH-1:0]                north_pwr_out;
  logic [WIDTH-1:0]                south_pwr_out;
  logic [31:0]                     apb_prdata;
  logic                            apb_pready;
  logic                            apb_pslverr;
  logic [SCAN_CHAINS-1:0]          scan_out;

  nlpt dut (
    .clk, .rst_n, .pclk, .presetn,
    .sym_in_data, .sym_in_valid, .sym_out_data, .sym_out_valid,
    .north_pwr_out, .south_pwr_out, .north_pwr_in, .south_pwr_in,
    .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata,
    .apb_prdata, .apb_pready, .apb_pslverr,
    .scan_en, .scan_in, .scan_out
  );

  // clocks; pclk is offset so that no two edges meet
  always #(CLK_PS / 2) clk = ~clk;
  initial begin
    #1300;
    forever #(PCLK_PS / 2) pclk = ~pclk;
  end

  // unknown outputs, counted at every falling edge once both resets are over
  bit      checking = 0;
  int      samples = 0;
  int      unknown = 0;
  int      first_shown = 0;
  realtime released;

  function automatic int unknown_bits(input logic [1023:0] value, input int width);
    int count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) count++;
    end
    return count;
  endfunction

  task automatic sample(input string clock);
    int found [string];
    found["sym_out_data"] = unknown_bits(sym_out_data, $bits(sym_out_data));
    found["sym_out_valid"] = unknown_bits(sym_out_valid, 1);
    found["north_pwr_out"] = unknown_bits(north_pwr_out, $bits(north_pwr_out));
    found["south_pwr_out"] = unknown_bits(south_pwr_out, $bits(south_pwr_out));
    found["apb_prdata"] = unknown_bits(apb_prdata, $bits(apb_prdata));
    found["apb_pready"] = unknown_bits(apb_pready, 1);
    found["apb_pslverr"] = unknown_bits(apb_pslverr, 1);
    found["scan_out"] = unknown_bits(scan_out, $bits(scan_out));
    samples++;
    foreach (found[port]) begin
      if (found[port] == 0) continue;
      unknown += found[port];
      if (first_shown < 10) begin
        $display("FAIL reset: %0d bits of %s unknown at %0t ps, %0t ps after the resets (%s)",
                 found[port], port, $time, $time - released, clock);
        first_shown++;
      end
    end
  endtask

  always @(negedge clk) if (checking) sample("clk");
  always @(negedge pclk) if (checking) sample("pclk");

  // APB transfer, set up after a pclk edge
  task automatic apb_read(input logic [11:0] address);
    int waited = 0;
    @(posedge pclk) #1000;
    apb_psel = 1;
    apb_pwrite = 0;
    apb_paddr = address;
    @(posedge pclk) #1000;
    apb_penable = 1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 50);
    if (apb_pready !== 1'b1) $error("FAIL reset: no answer to a read of 0x%03h", address);
    #1000;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 'x;
    apb_paddr = 'x;
  endtask

  initial begin
    // unknown state, then both resets, apart and at their minimum length
    repeat (20) @(posedge clk);
    #137 rst_n = 0;
    #2011 presetn = 0;
    sym_in_valid = 0;
    #(RESET_PS - 2011) rst_n = 1;
    #2011 presetn = 1;
    released = $time;
    checking = 1;

    // idle, then a read of CONTROL and of TAP 0, then traffic with unknown
    // data on the invalid groups
    fork
      begin
        apb_read(12'h000);
        apb_read(12'h100);
      end
      begin
        repeat (100) @(posedge clk);
        repeat (200) begin
          @(posedge clk) #200;
          sym_in_valid = $urandom_range(0, 1);
          if (sym_in_valid) begin
            for (int word = 0; word < LANES; word++) sym_in_data[32 * word +: 32] = $urandom;
          end else begin
            sym_in_data = 'x;
          end
        end
        @(posedge clk) #200;
        sym_in_valid = 0;
        sym_in_data = 'x;
      end
    join
    repeat (RUN_CYCLES - 300) @(posedge clk);

    if (unknown != 0) begin
      $error("FAIL reset: %0d unknown output bits over %0d samples after the resets", unknown, samples);
    end else begin
      $display("reset: 0 unknown output bits over %0d samples from the end of the resets", samples);
      $display("PASS reset");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(2 * RUN_CYCLES * CLK_PS + 200 * PCLK_PS);
    $error("FAIL reset: the run did not end");
    $finish;
  end

endmodule
