diff -ru a/tb/kholm_ti_tb.sv b/tb/kholm_ti_tb.sv
--- a/tb/kholm_ti_tb.sv
+++ b/tb/kholm_ti_tb.sv
@@ -18,9 +18,11 @@
   localparam logic [6:0] STATUS = 7'h04;
   localparam logic [6:0] IRQ_STATUS = 7'h05;
   localparam logic [6:0] IRQ_ENABLE = 7'h06;
+  localparam logic [6:0] FILL_MAX_CORE = 7'h07;
   localparam logic [6:0] QPSK_LEVEL = 7'h08;
   localparam logic [6:0] QAM_INNER = 7'h09;
   localparam logic [6:0] QAM_OUTER = 7'h0A;
+  localparam logic [6:0] FILL_MAX_ENH = 7'h0B;
   localparam logic [6:0] TBL_ADDR = 7'h0C;
   localparam logic [6:0] TBL_I = 7'h0D;
   localparam logic [6:0] TBL_Q = 7'h0E;
@@ -548,6 +550,7 @@
   real     spi_lag_ns;
   real     spi_gap_ns;
   real     spi_mosi_ns;
+  event    spi_bit7;
   event    spi_bit23;
   int      spi_frames;
 
@@ -583,6 +586,8 @@
         if (k < frame_data_from && spi_miso !== 1'b0)
           error($sformatf("spi_miso %b outside read data, bit %0d", spi_miso, k));
         spi_sclk_drive = 1'b1;
+        if (k == 7)
+          -> spi_bit7;
         if (k == 23)
           -> spi_bit23;
         #(spi_half_ns);
@@ -657,6 +662,7 @@
       shadow[a] = 16'h0000;
       shadow_written[a] = 1'b0;
     end
+    marks_expected(0, 0, 0, 0);
   endtask
 
   // geometry writes to an enabled channel are refused by the chip, and the shadow keeps the old value
@@ -687,6 +693,81 @@
     end
   endtask
 
+  // fill marks, core layer first
+  // Words in a FIFO's three output registers are not part of its fill, and the mark may trail the write
+  // side's fill by FILL_LAG words.
+  localparam int FIFO_WORDS = 256;
+  localparam int OUTPUT_WORDS = 3;
+  localparam int FILL_LAG = 6;
+  localparam int READ_START = 3;
+
+  int mark_low [0:1];
+  int mark_high [0:1];
+  int mark_seen [0:1];
+
+  function automatic logic [6:0] mark_address(input int layer);
+    return (layer == 0) ? FILL_MAX_CORE : FILL_MAX_ENH;
+  endfunction
+
+  function automatic string mark_name(input int layer);
+    return (layer == 0) ? "FILL_MAX_CORE" : "FILL_MAX_ENH";
+  endfunction
+
+  function automatic void marks_expected(input int core_low, input int core_high, input int enh_low,
+                                         input int enh_high);
+    mark_low[0] = core_low;
+    mark_high[0] = core_high;
+    mark_low[1] = enh_low;
+    mark_high[1] = enh_high;
+  endfunction
+
+  task automatic mark_expect(input int layer, input string what, output int value);
+    logic [15:0] data;
+    spi_read(mark_address(layer), data);
+    value = int'(data[8:0]);
+    mark_seen[layer] = value;
+    if (data[15:9] != 0)
+      error($sformatf("%s: %s reads 0x%04h, bits 15:9 not 0", what, mark_name(layer), data));
+    if (value < mark_low[layer] || value > mark_high[layer])
+      error($sformatf("%s: %s %0d, expected %0d to %0d", what, mark_name(layer), value, mark_low[layer],
+                      mark_high[layer]));
+  endtask
+
+  task automatic check_marks(input string what, input int core_low, input int core_high, input int enh_low,
+                             input int enh_high);
+    int core_value;
+    int enh_value;
+    marks_expected(core_low, core_high, enh_low, enh_high);
+    mark_expect(0, what, core_value);
+    mark_expect(1, what, enh_value);
+    note($sformatf("%s: FILL_MAX_CORE %0d (%0d to %0d), FILL_MAX_ENH %0d (%0d to %0d)", what, core_value,
+                   core_low, core_high, enh_value, enh_low, enh_high));
+  endtask
+
+  // a write of any data loads the fill of its cycle, read back with the next frame
+  task automatic write_mark(input int layer, input logic [15:0] data, input int fill, input string what);
+    int value;
+    reg_write(mark_address(layer), data);
+    mark_low[layer] = fill;
+    mark_high[layer] = fill;
+    mark_expect(layer, what, value);
+    note($sformatf("%s: %s written with 0x%04h, read right after: %0d (%0d)", what, mark_name(layer), data,
+                   value, fill));
+  endtask
+
+  // A burst of count words at one per input cycle into a FIFO that the aligner drains at one word per core
+  // cycle at most. Reads start within READ_START cycles of the first write and then keep up, so the fill
+  // can't pass the upper bound.
+  function automatic int burst_low(input int count);
+    int bound;
+    bound = count - (count - 1) * RX_PERIOD_PS / core_period_ps - 1 - FILL_LAG;
+    return (bound < 0) ? 0 : bound;
+  endfunction
+
+  function automatic int burst_high(input int count);
+    return count - (count - 1) * RX_PERIOD_PS / core_period_ps + READ_START;
+  endfunction
+
   task automatic read_identity();
     logic [15:0] data;
     reg_expect(ID, ID_VALUE, "identity");
@@ -887,6 +968,7 @@
   task automatic test_workload();
     int figure;
     run_case("workload", SOURCE_PACED, 1'b0, 0, 0);
+    check_marks("workload", 1, FIFO_WORDS, 1, FIFO_WORDS);
     figure = throughput_figure(0);
     $display("FIGURE cells_per_kcycle %0d", figure);
     if (figure < 1000)
@@ -1025,11 +1107,19 @@
     play_setup(-1, 16'h0000);
     expect_none();
     reg_write(IRQ_ENABLE, 16'h0003);
+    check_marks("marks after the chip reset", 0, 0, 0, 0);
+
+    // the core FIFO filled to exactly 256 words behind its output registers, with no drop
+    send_cells(FIFO_WORDS + OUTPUT_WORDS, 1'b1, 1'b1, 1'b0, SOURCE_FULL);
+    wait_core_cycles(20);
+    expect_irq_status(0, "core FIFO full without a drop");
+    check_marks("core FIFO full without a drop", FIFO_WORDS, FIFO_WORDS, 0, 0);
 
     // core layer alone: its FIFO fills behind an FEC start that has no partner
     send_cells(300, 1'b1, 1'b1, 1'b0, SOURCE_FULL);
     wait_core_cycles(20);
     expect_irq_status(OVF_CORE, "core FIFO overflow");
+    check_marks("core FIFO overflow", FIFO_WORDS, FIFO_WORDS, 0, 0);
 
     // clear, no new drop, then one more cell into the full FIFO: the bit sets again
     reg_write(IRQ_STATUS, 16'(OVF_CORE));
@@ -1081,6 +1171,11 @@
     join
     wait_core_cycles(200);
     expect_irq_status(0, "cells during the input-path reset");
+    check_marks("input-path reset with a full FIFO", FIFO_WORDS, FIFO_WORDS, 0, burst_high(100));
+
+    // a write on empty FIFOs brings either mark to 0
+    write_mark(0, 16'hFFFF, 0, "core FIFO empty");
+    write_mark(1, 16'h01FF, 0, "enhanced FIFO empty");
 
     // enhanced layer alone, its interrupt first masked
     reg_write(IRQ_ENABLE, 16'(OVF_CORE));
@@ -1089,6 +1184,7 @@
     expect_irq_status(OVF_ENH, "enhanced FIFO overflow, masked");
     reg_write(IRQ_ENABLE, 16'(OVF_CORE | OVF_ENH));
     expect_irq_status(OVF_ENH, "enhanced FIFO overflow");
+    check_marks("enhanced FIFO overflow", 0, 0, FIFO_WORDS, FIFO_WORDS);
 
     // both layers while the core clock stands still: the status waits for the clock
     reg_write(CTRL, 16'h0001);
@@ -1102,6 +1198,7 @@
     core_clock_on = 1'b1;
     wait_core_cycles(20);
     expect_irq_status(OVF_CORE | OVF_ENH, "both FIFOs overflow with the core clock stopped");
+    check_marks("both FIFOs overflow with the core clock stopped", FIFO_WORDS, FIFO_WORDS, FIFO_WORDS, FIFO_WORDS);
 
     // recovery: flush, clear, enable, and the case runs clean
     fork
@@ -1123,6 +1220,7 @@
     wait_case_out("pi_2 after the overflows");
     irq_watch = 1'b0;
     check_status_end("pi_2 after the overflows", 0, 1'b1);
+    check_marks("pi_2 after the overflows", FIFO_WORDS, FIFO_WORDS, FIFO_WORDS, FIFO_WORDS);
   endtask
 
   // table load under traffic (review R1) and a table write to an enabled channel
@@ -2008,6 +2106,69 @@
     expect_irq_status(0, "datapath reset sweep");
   endtask
 
+  // Fill marks across soft resets in mid-traffic. Both layers burst in hunt, and an input-path reset lands
+  // with about RESET_WORDS words written to each FIFO. Its pointer clear reads as a fill of about that many
+  // words for a cycle, which the marks must not take.
+  task automatic marks_in_soft_resets();
+    localparam int BURST = 600;
+    localparam int RESET_WORDS = 467;
+    localparam int HELD = 200;
+    int lead;
+    int launched;
+    int enh_value;
+
+    // empty FIFOs, pointers at 0 and the aligner in hunt
+    reg_write(CH_EN, 16'h0000);
+    reg_write(CTRL, 16'h0001);
+    wait_core_cycles(40);
+    write_mark(0, 16'h0000, 0, "FIFOs cleared");
+    write_mark(1, 16'hFFFF, 0, "FIFOs cleared");
+
+    // The reset starts 3 to 5 core cycles after bit 23, and a cell is written two input cycles after its
+    // launch.
+    lead = int'((spi_lead_ns + 46.0 * spi_half_ns) * 1000.0) / RX_PERIOD_PS;
+    fork
+      send_cells(BURST, 1'b0, 1'b1, 1'b1, SOURCE_FULL);
+      begin
+        wait_rx_edges(1);
+        while (core_position < RESET_WORDS - lead - 2)
+          @(posedge rx_clk_drive);
+        fork
+          reg_write(CTRL, 16'h0001);
+          begin
+            @(spi_bit23);
+            launched = core_position;
+          end
+        join
+      end
+    join
+    wait_core_cycles(20);
+    note($sformatf("input-path reset with %0d to %0d words written to each FIFO", launched, launched + 4));
+    check_marks("input-path reset in a burst", burst_low(launched), burst_high(launched + 4),
+                burst_low(launched), burst_high(launched + 4));
+    enh_value = mark_seen[1];
+
+    // the core FIFO held across a datapath reset in mid-burst keeps its words, and its mark goes on
+    fork
+      send_cells(HELD, 1'b1, 1'b1, 1'b0, SOURCE_FULL);
+      begin
+        wait_rx_edges(1);
+        while (core_position < 20)
+          @(posedge rx_clk_drive);
+        reg_write(CTRL, 16'h0002);
+      end
+    join
+    check_marks("datapath reset with the core FIFO filling", HELD - OUTPUT_WORDS, HELD - OUTPUT_WORDS,
+                enh_value, enh_value);
+
+    // an input-path reset with the core FIFO held: both marks stay
+    reg_write(CTRL, 16'h0001);
+    wait_core_cycles(40);
+    check_marks("input-path reset with the core FIFO held", HELD - OUTPUT_WORDS, HELD - OUTPUT_WORDS,
+                enh_value, enh_value);
+    expect_irq_status(0, "fill marks in soft resets");
+  endtask
+
   task automatic test_reset_soft();
     int n;
     int mask;
@@ -2020,6 +2181,7 @@
     soft_reset_in_block(1'b1, n);
     wait_case_out("input-path reset");
     check_status_end("input-path reset", 0, 1'b1);
+    check_marks("input-path reset in mid-block", 1, FIFO_WORDS, 1, FIFO_WORDS);
 
     // datapath reset while idle, then in mid-block during a read-out and a seed division: the stream restarts
     reg_write(CTRL, 16'h0002);
@@ -2030,6 +2192,7 @@
     wait_case_out("datapath reset");
     check_status_end("datapath reset", 0, 1'b1);
     irq_watch = 1'b0;
+    marks_in_soft_resets();
 
     // each cycle around the end of each soft reset, on a case with a 64-cell block
     setup_case("max_geometry", 1'b1);
@@ -2104,6 +2267,23 @@
     sweep_chip_reset();
     chip_reset_in_soft_resets();
     all_resets_from_random_state();
+    marks_in_chip_reset();
+  endtask
+
+  // Both marks raised to known values, the core FIFO's by cells held in it and the enhanced FIFO's by the
+  // cells left over once the pairs are gone, then rst_n alone clears them.
+  task automatic marks_in_chip_reset();
+    localparam int CORE_CELLS = 103;
+    localparam int ENH_LEFT = 40;
+    reg_write(CH_EN, 16'h0000);
+    write_mark(0, 16'h1234, 0, "after the case");
+    write_mark(1, 16'h4321, 0, "after the case");
+    send_cells(CORE_CELLS, 1'b1, 1'b1, 1'b0, SOURCE_FULL);
+    send_cells(CORE_CELLS + ENH_LEFT, 1'b1, 1'b0, 1'b1, SOURCE_FULL);
+    check_marks("before rst_n", CORE_CELLS - OUTPUT_WORDS, CORE_CELLS - OUTPUT_WORDS, ENH_LEFT - OUTPUT_WORDS,
+                ENH_LEFT - OUTPUT_WORDS);
+    chip_reset(100.0);
+    check_marks("after rst_n", 0, 0, 0, 0);
   endtask
 
   // rst_n while both soft resets are counting: they end with it, and a pair and a write right after the
@@ -2199,6 +2379,7 @@
 
   task automatic all_resets_from_random_state();
     int          cutoff [0:3];
+    int          value;
     scramble();
     fork
       reg_write(CTRL, 16'h0003);
@@ -2218,6 +2399,8 @@
         reg_expect(7'(a), ID_VALUE, "after every reset");
       else if (a == CONFIG)
         reg_expect(7'(a), 16'(channels), "after every reset");
+      else if (a == FILL_MAX_CORE || a == FILL_MAX_ENH)
+        mark_expect((a == FILL_MAX_ENH) ? 1 : 0, "after every reset", value);
       else
         reg_expect(7'(a), 16'h0000, "after every reset");
     end
@@ -2366,6 +2549,7 @@
 
   // every register: reset values, writable bits, unused bits and addresses
   task automatic check_all_registers(input string what, input int last);
+    int value;
     for (int a = 0; a <= last; a++) begin
       if (a == ID)
         reg_expect(7'(a), ID_VALUE, what);
@@ -2373,6 +2557,8 @@
         reg_expect(7'(a), 16'(channels), what);
       else if (a == CTRL || a == STATUS || a == IRQ_STATUS)
         reg_expect(7'(a), 16'h0000, what);
+      else if (a == FILL_MAX_CORE || a == FILL_MAX_ENH)
+        mark_expect((a == FILL_MAX_ENH) ? 1 : 0, what, value);
       else
         reg_expect(7'(a), shadow[a], what);
     end
@@ -2387,6 +2573,78 @@
     reg_write(TBL_Q, pattern);
   endtask
 
+  // FIFO fills before each sweep, whose writes load the marks with them
+  task automatic fills_for_sweep(input int step);
+    localparam int FIRST = 100;
+    localparam int SECOND = 40;
+    localparam int RISING = 200;
+    logic [15:0] data;
+    int          position;
+    int          low;
+    int          high;
+    int          value;
+    case (step)
+      // core FIFO held by the aligner
+      0: begin
+        send_cells(FIRST, 1'b1, 1'b1, 1'b0, SOURCE_FULL);
+        check_marks("core FIFO held", FIRST - OUTPUT_WORDS, FIRST - OUTPUT_WORDS, 0, 0);
+      end
+
+      // enhanced burst paired with the held cells, which empties both FIFOs
+      1: begin
+        send_cells(FIRST, 1'b1, 1'b0, 1'b1, SOURCE_FULL);
+        wait_core_cycles(20);
+        check_marks("enhanced burst against the held core FIFO", FIRST - OUTPUT_WORDS, FIRST - OUTPUT_WORDS,
+                    burst_low(FIRST), burst_high(FIRST));
+
+        // the pairs locked the aligner, which the sweep expects in hunt
+        reg_write(CTRL, 16'h0001);
+        wait_core_cycles(40);
+        check_marks("input-path reset after the pairs", FIRST - OUTPUT_WORDS, FIRST - OUTPUT_WORDS, mark_seen[1],
+                    mark_seen[1]);
+        marks_expected(0, 0, 0, 0);
+      end
+
+      // core FIFO held again
+      2: begin
+        send_cells(SECOND, 1'b1, 1'b1, 1'b0, SOURCE_FULL);
+        check_marks("core FIFO held again", SECOND - OUTPUT_WORDS, SECOND - OUTPUT_WORDS, 0, 0);
+      end
+
+      // a mark write and a read while the held FIFO takes a cell in every input cycle
+      default: begin
+        fork
+          send_cells(RISING, 1'b1, 1'b1, 1'b0, SOURCE_FULL);
+          begin
+            wait_rx_edges(1);
+            while (core_position < 20)
+              @(posedge rx_clk_drive);
+            reg_write(FILL_MAX_CORE, 16'hA5A5);
+            fork
+              spi_read(FILL_MAX_CORE, data);
+              begin
+                @(spi_bit7);
+                position = core_position;
+              end
+            join
+          end
+        join
+
+        // A cell is written two input cycles after it is launched, and the snapshot is taken up to 4 core
+        // cycles after bit 7, when up to 5 more cells may be in.
+        low = SECOND + position - 2 - OUTPUT_WORDS - FILL_LAG;
+        high = SECOND + position + 3 - OUTPUT_WORDS;
+        value = int'(data);
+        if (value < low || value > high)
+          error($sformatf("read snapshot of a rising fill: FILL_MAX_CORE 0x%04h, expected %0d to %0d", data, low,
+                          high));
+        note($sformatf("read snapshot of a rising fill: FILL_MAX_CORE %0d (%0d to %0d)", value, low, high));
+        check_marks("mark written while the fill rises", SECOND + RISING - OUTPUT_WORDS,
+                    SECOND + RISING - OUTPUT_WORDS, 0, 0);
+      end
+    endcase
+  endtask
+
   task automatic test_registers();
     logic [15:0] patterns [0:3];
     patterns[0] = 16'hFFFF;
@@ -2397,6 +2655,7 @@
     read_identity();
     check_all_registers("reset value", 127);
     for (int p = 0; p < 4; p++) begin
+      fills_for_sweep(p);
       write_every_register(patterns[p], p == 0 ? 127 : 47);
       check_all_registers($sformatf("pattern %04h", patterns[p]), p == 0 ? 127 : 47);
     end
