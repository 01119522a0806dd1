--- a/tb/nlpt_tb.sv
+++ b/tb/nlpt_tb.sv
@@ -129,9 +129,12 @@
   end
 
   // watchdog
+  longint watchdog_end;
+
   initial begin
     #1;
-    #(watchdog_ps);
+    watchdog_end = $time + watchdog_ps;
+    while ($time < watchdog_end) #(watchdog_end - $time);
     fail($sformatf("watchdog: test %s still running", test));
     $display("BENCH FAIL watchdog");
     $finish;
@@ -487,6 +490,13 @@
     presetn = 1;
   endtask
 
+  // both resets at their minimum length, and a fresh watchdog time for the next sequence of the run
+  task automatic restart();
+    pulse_resets(1, 1);
+    apb_align();
+    watchdog_end = $time + watchdog_ps;
+  endtask
+
   task automatic set_traffic(int kind, bit with_gaps = 0);
     traffic = kind;
     gaps = with_gaps;
@@ -944,13 +954,489 @@
     clk_wait(20);
   endtask
 
+  // freeze_long
+  localparam int LONG = N + 1;
+  localparam logic [31:0] CONTROL_MASK = 32'h0000_1ff3;
+  localparam logic [31:0] CONTROL_VALUES [12] = '{
+    32'h0000_0002, 32'h0000_0000, 32'h0000_0003, 32'h0000_0082, 32'hffff_ffff, 32'h0000_0001,
+    32'hffff_fffd, 32'h0000_1ff2, 32'h0000_0a32, 32'h5555_5556, 32'haaaa_aaa9, 32'h0000_0080
+  };
+  localparam logic [31:0] LONG_VALUES [4] = '{32'h0001_2345, 32'hfffe_d000, 32'h0000_4abc, 32'hffff_8765};
+  localparam logic [31:0] LONG_CONTROLS [4] = '{32'h0000_0032, 32'h0000_0033, 32'h0000_0031, 32'h0000_0222};
+
+  localparam int READ_CONTROL = 0;
+  localparam int WRITE_CONTROL = 1;
+  localparam int READ_TAP = 2;
+  localparam int WRITE_TAP = 3;
+
+  task automatic miss(string what);
+    fail(what);
+    $error("%s", what);
+  endtask
+
+  // a mismatch with the model ends the run with $error too
+  task automatic close_run();
+    if (errors > 0) $error("test %s: %0d mismatches", test, errors);
+  endtask
+
+  // last pclk edge at which each reset is seen, two edges after its last low sample
+  longint apb_edge = 0;
+  longint rst_seen_until = -1;
+  longint preset_seen_until = -1;
+
+  always @(posedge pclk) begin
+    if (!rst_n) rst_seen_until = apb_edge + 2;
+    if (!presetn) preset_seen_until = apb_edge + 2;
+    apb_edge = apb_edge + 1;
+  end
+
+  task automatic read_long_taps(output int values [4], input bit keep = 1);
+    for (int j = 0; j < 4; j++) get_tap(LONG + j, values[j], keep);
+  endtask
+
+  task automatic read_short_taps(output int values [N + 1], input bit keep = 1);
+    for (int k = 0; k <= N; k++) get_tap(k, values[k], keep);
+  endtask
+
+  task automatic check_long_taps(int want [4], string when, input bit keep = 1);
+    int values [4];
+    read_long_taps(values, keep);
+    for (int j = 0; j < 4; j++)
+      if (values[j] != want[j]) miss($sformatf("%s: tap %0d read %h, expected %h", when, LONG + j, values[j], want[j]));
+  endtask
+
+  // at step 8 an update moves an accumulator by at most 2048
+  function automatic bit near(int value, int target, longint edges);
+    longint distance = longint'(value) - longint'(target);
+    if (distance < 0) distance = -distance;
+    return distance <= 2048 * edges;
+  endfunction
+
+  // a transfer that may meet a reset, with the pclk edges at which it was presented and answered
+  task automatic reset_transfer(bit write, logic [11:0] address, logic [31:0] wdata,
+                                output logic [31:0] rdata, output bit error,
+                                output longint presented, output longint answered);
+    apb_psel = 1;
+    apb_penable = 0;
+    apb_pwrite = write;
+    apb_paddr = address;
+    apb_pwdata = write ? wdata : random32();
+    apb_align();
+    apb_penable = 1;
+    presented = -1;
+    forever begin
+      @(posedge pclk);
+      #(PCLK_SAMPLE_PS);
+      if (presented < 0) presented = apb_edge - 1;
+      if (apb_pready) begin
+        if (apb_edge - 1 <= preset_seen_until) miss($sformatf("address %h answered during the APB reset", address));
+        break;
+      end
+      if (apb_edge - presented > 400) begin
+        miss($sformatf("no apb_pready for address %h", address));
+        break;
+      end
+    end
+    answered = apb_edge - 1;
+    rdata = apb_prdata;
+    error = apb_pslverr;
+    apb_transfers++;
+    if (error) apb_errors++;
+    @(posedge pclk);
+    #(PCLK_DRIVE_PS);
+    apb_penable = 0;
+    apb_garbage(0);
+  endtask
+
+  // One reset of minimum length, with one access started start_ps after it ends. A negative start must not
+  // lie before -10 ns, or the access can meet the pclk edges before the reset takes effect. While the compute
+  // reset is seen on pclk, a CONTROL read is answered at once and any other access at once with pslverr.
+  // Otherwise the refresh goes first, and no answer comes before edge F+4, F being the first pclk edge
+  // without the reset.
+  task automatic reset_access(bit compute, int kind, int start_ps, int k, logic [31:0] wdata,
+                              output logic [31:0] rdata, output bit taken);
+    bit error;
+    bit seen;
+    longint presented;
+    longint answered;
+    longint clear_edge;
+    fork
+      pulse_resets(compute, !compute);
+      begin
+        #(RESET_CYCLES * clk_ps + start_ps);
+        reset_transfer(kind == WRITE_CONTROL || kind == WRITE_TAP, kind < READ_TAP ? 12'h000 : tap_address(k),
+                       wdata, rdata, error, presented, answered);
+      end
+    join
+    clear_edge = (compute ? rst_seen_until : preset_seen_until) + 1;
+    seen = compute && presented < clear_edge;
+    if (seen && (error != (kind != READ_CONTROL) || answered != presented))
+      miss($sformatf("access %0d at pclk edge %0d during rst_n: answered at %0d, pslverr %b", kind, presented, answered, error));
+    if (!seen && (error || answered < clear_edge + 4))
+      miss($sformatf("access %0d at pclk edge %0d, reset seen until %0d: answered at %0d, pslverr %b",
+                     kind, presented, clear_edge - 1, answered, error));
+    if (error && rdata !== 0) miss($sformatf("access %0d ended with pslverr and prdata %h", kind, rdata));
+    taken = !error;
+  endtask
+
+  task automatic run_control_bits();
+    logic [31:0] value;
+    logic [31:0] want;
+    logic [31:0] rdata;
+    bit taken;
+
+    // reset value, then bit 1 with and without the other bits
+    set_traffic(QAM);
+    expect_transfer(0, 12'h000, 32'd0, 32'h0000_0080, 0);
+    foreach (CONTROL_VALUES[i]) begin
+      expect_transfer(1, 12'h000, CONTROL_VALUES[i], 32'd0, 0, i % 3 == 0);
+      expect_transfer(0, 12'h000, 32'd0, CONTROL_VALUES[i] & CONTROL_MASK, 0, i % 2 == 0);
+    end
+    repeat (16) begin
+      value = random32();
+      expect_transfer(1, 12'h000 + 12'(pick(0, 3)), value, 32'd0, 0, 1);
+      expect_transfer(0, 12'h000 + 12'(pick(0, 3)), 32'd0, value & CONTROL_MASK, 0, random32() % 2 == 1);
+    end
+    expect_transfer(0, 12'h004, 32'd0, {20'd0, 4'(N), 8'd0}, 0);
+
+    // rst_n leaves CONTROL as written and refuses a write while it is seen
+    for (int round = 0; round < 8; round++) begin
+      value = round % 2 == 0 ? 32'h0000_1a72 : 32'h0000_0c43;
+      expect_transfer(1, 12'h000, value, 32'd0, 0);
+      clk_wait(pick(0, 5));
+      reset_access(1, round < 4 ? READ_CONTROL : WRITE_CONTROL, -8000 + 4000 * (round % 4), 0, value ^ 32'h0000_0012, rdata, taken);
+      want = round >= 4 && taken ? (value ^ 32'h0000_0012) & CONTROL_MASK : value & CONTROL_MASK;
+      if (round < 4 && rdata !== want) miss($sformatf("CONTROL read %h after rst_n, expected %h", rdata, want));
+      expect_transfer(0, 12'h000, 32'd0, want, 0);
+      expect_transfer(0, 12'h004, 32'd0, {20'd0, 4'(N), 8'd0}, 0);
+    end
+
+    // presetn returns CONTROL to its reset value
+    for (int round = 0; round < 8; round++) begin
+      value = round % 2 == 0 ? 32'h0000_1a72 : 32'h0000_0c43;
+      expect_transfer(1, 12'h000, value, 32'd0, 0);
+      clk_wait(pick(0, 5));
+      reset_access(0, round < 4 ? READ_CONTROL : WRITE_CONTROL, -8000 + 4000 * (round % 4), 0, 32'h0000_0002, rdata, taken);
+      want = round >= 4 ? 32'h0000_0002 : 32'h0000_0080;
+      if (round < 4 && rdata !== want) miss($sformatf("CONTROL read %h after presetn, expected %h", rdata, want));
+      expect_transfer(0, 12'h000, 32'd0, want, 0);
+    end
+    set_traffic(QUIET);
+    clk_wait(60);
+  endtask
+
+  task automatic run_long_hold();
+    int warm [N + 5];
+    int loaded [4];
+    int earlier [N + 1];
+    int later [N + 1];
+    int values [4];
+    int moved;
+
+    // adapt, then load the long taps for a warm start with both bits set
+    set_traffic(QAM);
+    apb_write(12'h000, 32'h0000_0030);
+    clk_wait(400);
+    for (int k = 0; k < N + 5; k++) get_tap(k, warm[k], 1);
+    apb_write(12'h000, 32'h0000_0033);
+    for (int j = 0; j < 4; j++) begin
+      loaded[j] = int'(extended(32'(warm[LONG + j] + (j % 2 == 0 ? 4951 : -9320))));
+      write_tap(LONG + j, 32'(loaded[j]), 1);
+    end
+    check_long_taps(loaded, "loaded");
+
+    // freeze cleared: long taps held while the short taps adapt, then with leak
+    for (int phase = 0; phase < 2; phase++) begin
+      expect_transfer(1, 12'h000, phase == 0 ? 32'h0000_0032 : 32'h0000_0322, 32'd0, 0, 1);
+      read_short_taps(earlier);
+      for (int round = 0; round < 3; round++) begin
+        apb_idle(pick(10, 30));
+        check_long_taps(loaded, "held");
+        read_short_taps(later);
+        moved = 0;
+        for (int k = 0; k <= N; k++) if (later[k] != earlier[k]) moved++;
+        if (moved == 0) miss("no short tap moved while the long taps were held");
+        earlier = later;
+      end
+    end
+
+    // with freeze as well, and with freeze alone, every tap holds
+    for (int phase = 0; phase < 2; phase++) begin
+      expect_transfer(1, 12'h000, phase == 0 ? 32'h0000_0033 : 32'h0000_0031, 32'd0, 0, 1);
+      read_short_taps(earlier);
+      apb_idle(pick(10, 30));
+      check_long_taps(loaded, "frozen");
+      read_short_taps(later);
+      for (int k = 0; k <= N; k++)
+        if (later[k] != earlier[k]) miss($sformatf("tap %0d moved from %h to %h while frozen", k, earlier[k], later[k]));
+    end
+
+    // released, the long taps adapt from the held values
+    expect_transfer(1, 12'h000, 32'h0000_0030, 32'd0, 0, 1);
+    apb_idle(30);
+    read_long_taps(values);
+    moved = 0;
+    for (int j = 0; j < 4; j++) if (values[j] != loaded[j]) moved++;
+    if (moved == 0) miss("no long tap moved after freeze_long was cleared");
+    set_traffic(QUIET);
+    clk_wait(60);
+  endtask
+
+  task automatic run_long_traffic();
+    int held [4];
+    int values [4];
+    int earlier [N + 1];
+    int later [N + 1];
+    logic [31:0] control;
+    int moved;
+
+    set_traffic(QAM);
+    apb_write(12'h000, 32'h0000_0030);
+    clk_wait(300);
+    for (int round = 0; round < 8; round++) begin
+      set_traffic(QAM, round % 2 == 1);
+      control = 32'(pick(2, 4) << 4) | 32'(3 * pick(0, 1) << 8);
+
+      // set in mid-traffic
+      apb_write(12'h000, control | 32'h0000_0002, random32() % 2 == 1);
+      read_long_taps(held);
+      for (int k = 0; k < 3; k++) get_tap(k, earlier[k], 1);
+      apb_idle(pick(5, 30));
+      check_long_taps(held, "held in traffic");
+      moved = 0;
+      for (int k = 0; k < 3; k++) begin
+        get_tap(k, later[k], 1);
+        if (later[k] != earlier[k]) moved++;
+      end
+      if (moved == 0) miss("no short tap moved while the long taps were held");
+
+      // cleared in mid-traffic
+      apb_write(12'h000, control, random32() % 2 == 1);
+      apb_idle(pick(20, 40));
+      read_long_taps(values);
+      moved = 0;
+      for (int j = 0; j < 4; j++) if (values[j] != held[j]) moved++;
+      if (moved == 0) miss("no long tap moved after freeze_long was cleared");
+    end
+
+    // back-to-back changes, and freeze over freeze_long
+    set_traffic(QAM);
+    apb_write(12'h000, 32'h0000_0032, 1);
+    apb_write(12'h000, 32'h0000_0030, 1);
+    apb_write(12'h000, 32'h0000_0032, 1);
+    apb_write(12'h000, 32'h0000_0033, 1);
+    read_long_taps(held);
+    read_short_taps(earlier);
+    apb_idle(10);
+    check_long_taps(held, "frozen");
+    read_short_taps(later);
+    for (int k = 0; k <= N; k++)
+      if (later[k] != earlier[k]) miss($sformatf("tap %0d moved from %h to %h while frozen", k, earlier[k], later[k]));
+    apb_write(12'h000, 32'h0000_0032, 1);
+    apb_idle(20);
+    check_long_taps(held, "held after freeze");
+    read_short_taps(later);
+    moved = 0;
+    for (int k = 0; k <= N; k++) if (later[k] != earlier[k]) moved++;
+    if (moved == 0) miss("no short tap moved after freeze was cleared");
+    apb_write(12'h000, 32'h0000_0030);
+    set_traffic(QUIET);
+    clk_wait(60);
+  endtask
+
+  task automatic run_long_tap_write();
+    int held [4];
+    int values [4];
+    int value;
+    logic [31:0] data;
+
+    set_traffic(QAM);
+    apb_write(12'h000, 32'h0000_0030);
+    clk_wait(300);
+
+    // loads while held, with freeze, freeze alone and leak
+    foreach (LONG_CONTROLS[round]) begin
+      apb_write(12'h000, LONG_CONTROLS[round], 1);
+      read_long_taps(held);
+      for (int j = 0; j < 4; j++) begin
+        data = TAP_VALUES[(4 * round + 3 * j) % (N + 5)];
+        write_tap(LONG + j, data, random32() % 2 == 1);
+        held[j] = int'(extended(data));
+        check_long_taps(held, "after a write");
+      end
+      apb_idle(pick(20, 40));
+      check_long_taps(held, "held after writes");
+    end
+
+    // short taps load and adapt beside the held long taps, at step 10
+    apb_write(12'h000, 32'h0000_00a2, 1);
+    read_long_taps(held);
+    for (int k = 0; k <= N; k += 3) write_tap_running(k, 32'h0000_00a2, k % 2 == 0);
+    check_long_taps(held, "after short tap writes");
+
+    // with both bits clear a write loads and the tap adapts
+    apb_write(12'h000, 32'h0000_00a0, 1);
+    for (int j = 0; j < 4; j++) write_tap_running(LONG + j, 32'h0000_00a0, j % 2 == 0);
+
+    // loaded while held, then released
+    apb_write(12'h000, 32'h0000_0032, 1);
+    write_tap(LONG + 1, 32'h0012_3456, 1);
+    apb_idle(20);
+    check_tap(LONG + 1, 32'h0012_3456, 1);
+    apb_write(12'h000, 32'h0000_0030, 1);
+    apb_idle(30);
+    get_tap(LONG + 1, value, 1);
+    if (value == 32'h0012_3456) miss("tap loaded while held did not adapt after release");
+    set_traffic(QUIET);
+    clk_wait(60);
+  endtask
+
+  // rst_n clears the accumulators, and the refresh holds the long taps again
+  task automatic run_long_rst_n();
+    int want [4];
+    int shorts [N + 1];
+    int kind;
+    int tap;
+    int refused = 0;
+    int accepted = 0;
+    int nonzero = 0;
+    logic [31:0] control;
+    logic [31:0] value;
+    logic [31:0] rdata;
+    bit taken;
+
+    set_traffic(QAM);
+    apb_write(12'h000, 32'h0000_0030);
+    clk_wait(200);
+    for (int round = 0; round < 32; round++) begin
+      kind = round % 4;
+      tap = LONG + (round / 4) % 4;
+      control = 32'h0000_0032;
+      apb_write(12'h000, control, 1);
+      for (int j = 0; j < 4; j++) begin
+        write_tap(LONG + j, LONG_VALUES[(j + round) % 4], 1);
+        want[j] = int'(extended(LONG_VALUES[(j + round) % 4]));
+      end
+      check_long_taps(want, "before rst_n");
+      clk_wait(pick(0, 5));
+
+      value = kind == WRITE_CONTROL ? (round % 8 < 4 ? 32'h0000_0042 : 32'h0000_0232) : TAP_VALUES[round % (N + 5)];
+      reset_access(1, kind, -8000 + 2000 * (round / 4), tap, value, rdata, taken);
+      for (int j = 0; j < 4; j++) want[j] = 0;
+      if (kind == READ_CONTROL && rdata !== control) miss($sformatf("CONTROL read %h after rst_n", rdata));
+      if (kind == READ_TAP && rdata !== 0) miss($sformatf("tap %0d read %h after rst_n", tap, rdata));
+      if (kind == WRITE_CONTROL && taken) control = value;
+      if (kind == WRITE_TAP && taken) want[tap - LONG] = int'(extended(value));
+      if (kind != READ_CONTROL) begin
+        if (taken) accepted++;
+        else refused++;
+      end
+
+      expect_transfer(0, 12'h000, 32'd0, control, 0, 1);
+      check_long_taps(want, "after rst_n");
+      apb_idle(pick(10, 25));
+      check_long_taps(want, "after rst_n");
+    end
+    if (accepted == 0 || refused == 0)
+      miss($sformatf("accesses after rst_n: %0d accepted, %0d refused", accepted, refused));
+
+    clk_wait(200);
+    read_short_taps(shorts);
+    for (int k = 0; k <= N; k++) if (shorts[k] != 0) nonzero++;
+    if (nonzero == 0) miss("no short tap adapted after rst_n");
+    set_traffic(QUIET);
+    clk_wait(60);
+  endtask
+
+  // presetn clears CONTROL, and the refresh that follows releases the long taps
+  task automatic run_long_presetn();
+    int want [4];
+    int values [4];
+    int later [4];
+    int kind;
+    int tap;
+    int moved;
+    longint start_edge;
+    logic [31:0] control;
+    logic [31:0] value;
+    logic [31:0] rdata;
+    bit taken;
+
+    set_traffic(QAM);
+    apb_write(12'h000, 32'h0000_0030);
+    clk_wait(200);
+    for (int round = 0; round < 32; round++) begin
+      kind = round % 4;
+      tap = LONG + (round / 4) % 4;
+      apb_write(12'h000, 32'h0000_0032, 1);
+      for (int j = 0; j < 4; j++) begin
+        write_tap(LONG + j, LONG_VALUES[(j + round) % 4], 1);
+        want[j] = int'(extended(LONG_VALUES[(j + round) % 4]));
+      end
+      check_long_taps(want, "before presetn");
+      clk_wait(pick(0, 5));
+
+      value = kind == WRITE_CONTROL ? (round % 8 < 4 ? 32'h0000_0042 : 32'h0000_0232) : TAP_VALUES[round % (N + 5)];
+      start_edge = clk_edges;
+      reset_access(0, kind, -8000 + 2000 * (round / 4), tap, value, rdata, taken);
+      control = kind == WRITE_CONTROL ? value : 32'h0000_0080;
+      if (kind == READ_CONTROL && rdata !== control) miss($sformatf("CONTROL read %h after presetn", rdata));
+      if (kind == READ_TAP && !near(int'($signed(rdata)), want[tap - LONG], clk_edges - start_edge))
+        miss($sformatf("tap %0d read %h after presetn, held at %h", tap, rdata, want[tap - LONG]));
+      if (kind == WRITE_TAP) want[tap - LONG] = int'(extended(value));
+
+      expect_transfer(0, 12'h000, 32'd0, control, 0, 1);
+      read_long_taps(values);
+      if (kind == WRITE_TAP && !near(values[tap - LONG], want[tap - LONG], clk_edges - start_edge))
+        miss($sformatf("tap %0d read %h after a write of %h", tap, values[tap - LONG], want[tap - LONG]));
+      apb_idle(pick(20, 30));
+      read_long_taps(later);
+      moved = 0;
+      for (int j = 0; j < 4; j++) if (later[j] != values[j]) moved++;
+      if (kind == WRITE_CONTROL && moved != 0) miss("long taps moved after CONTROL was written with freeze_long");
+      if (kind != WRITE_CONTROL && moved == 0) miss("no long tap moved after presetn");
+    end
+    set_traffic(QUIET);
+    clk_wait(60);
+  endtask
+
+  task automatic run_long_sequence(string name);
+    int previous = errors;
+    case (name)
+      "freeze_long_control":   run_control_bits();
+      "freeze_long_hold":      run_long_hold();
+      "freeze_long_traffic":   run_long_traffic();
+      "freeze_long_tap_write": run_long_tap_write();
+      "freeze_long_rst_n":     run_long_rst_n();
+      "freeze_long_presetn":   run_long_presetn();
+      default: ;
+    endcase
+    $display("%s: done at clk cycle %0d, %0d mismatches", name, clk_edges, errors - previous);
+  endtask
+
+  // the six sequences in one run
+  task automatic run_freeze_long();
+    run_long_sequence("freeze_long_control");
+    restart();
+    run_long_sequence("freeze_long_hold");
+    restart();
+    run_long_sequence("freeze_long_traffic");
+    restart();
+    run_long_sequence("freeze_long_tap_write");
+    restart();
+    run_long_sequence("freeze_long_rst_n");
+    restart();
+    run_long_sequence("freeze_long_presetn");
+  endtask
+
   // both resets from time zero
   initial begin : main
     #1;
     case (test)
-      "workload", "apb", "gaps", "full_scale", "rst_n", "presetn", "both_resets",
+      "workload", "apb", "gaps", "full_scale", "rst_n", "presetn", "rst_n_then_presetn", "both_resets",
       "sweep_write_rst_n", "sweep_read_rst_n", "sweep_write_presetn", "sweep_read_presetn",
-      "tap_write": ;
+      "tap_write", "freeze_long", "freeze_long_control", "freeze_long_hold", "freeze_long_traffic",
+      "freeze_long_tap_write", "freeze_long_rst_n", "freeze_long_presetn": ;
       default: begin
         fail($sformatf("unknown test %s", test));
         $display("BENCH FAIL");
@@ -970,12 +1456,26 @@
       "full_scale":    run_full_scale();
       "rst_n":         run_single_reset(1, 0);
       "presetn":       run_single_reset(0, 1);
+      "rst_n_then_presetn": begin
+        run_single_reset(1, 0);
+        restart();
+        run_single_reset(0, 1);
+      end
       "both_resets":   run_single_reset(1, 1);
       "sweep_write_rst_n":   run_sweep(1, 0, 0);
       "sweep_read_rst_n":    run_sweep(1, 0, 1);
       "sweep_write_presetn": run_sweep(0, 1, 0);
       "sweep_read_presetn":  run_sweep(0, 1, 1);
       "tap_write":           run_tap_write();
+      "freeze_long": begin
+        run_freeze_long();
+        close_run();
+      end
+      "freeze_long_control", "freeze_long_hold", "freeze_long_traffic",
+      "freeze_long_tap_write", "freeze_long_rst_n", "freeze_long_presetn": begin
+        run_long_sequence(test);
+        close_run();
+      end
       default: ;
     endcase
 
--- a/designs/nlpt.json
+++ b/designs/nlpt.json
@@ -44,14 +44,14 @@
       "+test=apb",
       "+test=gaps +verilator+rand+reset+2 +verilator+seed+11",
       "+test=full_scale +verilator+rand+reset+2 +verilator+seed+12",
-      "+test=rst_n",
-      "+test=presetn",
+      "+test=rst_n_then_presetn +verilator+rand+reset+2 +verilator+seed+17",
       "+test=both_resets +verilator+rand+reset+2 +verilator+seed+13",
       "+test=sweep_write_rst_n",
       "+test=sweep_read_rst_n",
       "+test=sweep_write_presetn",
       "+test=sweep_read_presetn +verilator+rand+reset+2 +verilator+seed+14",
-      "+test=tap_write +verilator+rand+reset+2 +verilator+seed+15"
+      "+test=tap_write +verilator+rand+reset+2 +verilator+seed+15",
+      "+test=freeze_long +verilator+rand+reset+2 +verilator+seed+16"
     ]
   },
   "spec": "doc/specification.rst",
