diff -ru a/rtl/kh_cdc_fifo.v b/rtl/kh_cdc_fifo.v
--- a/rtl/kh_cdc_fifo.v
+++ b/rtl/kh_cdc_fifo.v
@@ -12,7 +12,8 @@
   input         read_clear,
   output [15:0] head,
   output        ready,
-  input         pop
+  input         pop,
+  output [8:0]  fill
 );
 
   reg  [8:0]  write_pointer;
@@ -170,4 +171,17 @@
   assign head  = head_data;
   assign ready = head_valid;
 
+  // fill as the read side sees it: the synchronized write pointer less the read pointer
+  reg     [8:0] write_pointer_sync;
+  integer       bit_index;
+
+  always @(*) begin
+    write_pointer_sync[8] = write_gray_sync[8];
+    for (bit_index = 7; bit_index >= 0; bit_index = bit_index - 1) begin
+      write_pointer_sync[bit_index] = write_pointer_sync[bit_index + 1] ^ write_gray_sync[bit_index];
+    end
+  end
+
+  assign fill = write_pointer_sync - read_pointer;
+
 endmodule
diff -ru a/rtl/kh_core.v b/rtl/kh_core.v
--- a/rtl/kh_core.v
+++ b/rtl/kh_core.v
@@ -124,6 +124,9 @@
     .overflow_ack     (ovf_enh_ack)
   );
 
+  wire [8:0]  core_fill;
+  wire [8:0]  enh_fill;
+
   kh_cdc_fifo u_fifo_core (
     .scan_en     (scan_en),
     .write_clk   (clk_rx),
@@ -136,7 +139,8 @@
     .read_clear  (srst_in),
     .head        (core_head),
     .ready       (core_ready),
-    .pop         (core_pop)
+    .pop         (core_pop),
+    .fill        (core_fill)
   );
 
   kh_cdc_fifo u_fifo_enh (
@@ -151,7 +155,8 @@
     .read_clear  (srst_in),
     .head        (enh_head),
     .ready       (enh_ready),
-    .pop         (enh_pop)
+    .pop         (enh_pop),
+    .fill        (enh_fill)
   );
 
   // registers
@@ -213,6 +218,8 @@
     .ovf_core_ack     (ovf_core_ack),
     .ovf_enh_request  (ovf_enh_request),
     .ovf_enh_ack      (ovf_enh_ack),
+    .core_fill        (core_fill),
+    .enh_fill         (enh_fill),
     .locked           (locked),
     .align_err        (align_err),
     .busy             (busy),
diff -ru a/rtl/kh_regfile.v b/rtl/kh_regfile.v
--- a/rtl/kh_regfile.v
+++ b/rtl/kh_regfile.v
@@ -16,6 +16,9 @@
   input                 ovf_enh_request,
   output                ovf_enh_ack,
 
+  input  [8:0]          core_fill,
+  input  [8:0]          enh_fill,
+
   input                 locked,
   input                 align_err,
   input  [N_CH-1:0]     busy,
@@ -130,9 +133,11 @@
   wire write_ch_en      = write_pending & (write_address == 7'h03);
   wire write_irq_status = write_pending & (write_address == 7'h05);
   wire write_irq_enable = write_pending & (write_address == 7'h06);
+  wire write_fill_core  = write_pending & (write_address == 7'h07);
   wire write_qpsk       = write_pending & (write_address == 7'h08);
   wire write_qam_inner  = write_pending & (write_address == 7'h09);
   wire write_qam_outer  = write_pending & (write_address == 7'h0A);
+  wire write_fill_enh   = write_pending & (write_address == 7'h0B);
   wire write_tbl_addr   = write_pending & (write_address == 7'h0C);
   wire write_tbl_i      = write_pending & (write_address == 7'h0D);
   wire write_tbl_q      = write_pending & (write_address == 7'h0E);
@@ -480,6 +485,45 @@
     end
   endgenerate
 
+  // FIFO fill high-water marks. Both hold through the input-path reset, because its pointer
+  // clear reads as a fill of up to 511 for a few cycles. A write loads the present fill.
+  reg  [8:0] fill_max_core;
+  reg  [8:0] fill_max_enh;
+  wire       fill_max_core_load = ~srst_in_q & (write_fill_core | (core_fill > fill_max_core));
+  wire       fill_max_enh_load  = ~srst_in_q & (write_fill_enh | (enh_fill > fill_max_enh));
+  wire       fill_max_core_gclk;
+  wire       fill_max_enh_gclk;
+
+  kh_clkgate u_gate_fill_max_core (
+    .clk     (clk),
+    .enable  (fill_max_core_load),
+    .scan_en (scan_en),
+    .gclk    (fill_max_core_gclk)
+  );
+
+  kh_clkgate u_gate_fill_max_enh (
+    .clk     (clk),
+    .enable  (fill_max_enh_load),
+    .scan_en (scan_en),
+    .gclk    (fill_max_enh_gclk)
+  );
+
+  always @(posedge fill_max_core_gclk or negedge rst_n) begin
+    if (!rst_n) begin
+      fill_max_core <= 9'd0;
+    end else begin
+      fill_max_core <= core_fill;
+    end
+  end
+
+  always @(posedge fill_max_enh_gclk or negedge rst_n) begin
+    if (!rst_n) begin
+      fill_max_enh <= 9'd0;
+    end else begin
+      fill_max_enh <= enh_fill;
+    end
+  end
+
   // interrupt status: set wins over clear
   reg  [3:0] irq_status;
   reg        irq_q;
@@ -514,9 +558,11 @@
       7'h04:   global_value = status_word;
       7'h05:   global_value = {12'd0, irq_status};
       7'h06:   global_value = {12'd0, irq_enable};
+      7'h07:   global_value = {7'd0, fill_max_core};
       7'h08:   global_value = {1'b0, qpsk_q};
       7'h09:   global_value = {1'b0, qam_inner_q};
       7'h0A:   global_value = {1'b0, qam_outer_q};
+      7'h0B:   global_value = {7'd0, fill_max_enh};
       7'h0C:   global_value = {8'd0, tbl_address};
       7'h0D:   global_value = tbl_i;
       7'h0E:   global_value = tbl_q;
