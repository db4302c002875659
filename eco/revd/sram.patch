diff -ruN a/rtl/lib/gb_regfile_128x64.sv b/rtl/lib/gb_regfile_128x64.sv
--- a/rtl/lib/gb_regfile_128x64.sv
+++ b/rtl/lib/gb_regfile_128x64.sv
@@ -2,6 +2,7 @@
 
 module gb_regfile_128x64 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        read,
   input  logic [6:0]  raddr,
   output logic [63:0] rdata,
@@ -10,12 +11,30 @@
   input  logic [63:0] wdata
 );
 
+  logic read_clk;
+  logic write_clk;
+
+  // Clock each port only in cycles with an access on it
+  gb_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (read),
+    .test_enable (scan_en),
+    .gated_clk   (read_clk)
+  );
+
+  gb_clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      (write),
+    .test_enable (scan_en),
+    .gated_clk   (write_clk)
+  );
+
   fakeregfile_128x64 u_macro (
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (read),
     .raddr_in  (raddr),
     .rdata_out (rdata),
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (write),
     .waddr_in  (waddr),
     .wdata_in  (wdata),
diff -ruN a/rtl/lib/gb_sram_256x128.sv b/rtl/lib/gb_sram_256x128.sv
--- a/rtl/lib/gb_sram_256x128.sv
+++ b/rtl/lib/gb_sram_256x128.sv
@@ -2,6 +2,7 @@
 
 module gb_sram_256x128 (
   input  logic         clk,
+  input  logic         scan_en,
   input  logic         enable,
   input  logic         write,
   input  logic [7:0]   addr,
@@ -9,8 +10,18 @@
   output logic [127:0] rdata
 );
 
+  logic gated_clk;
+
+  // Clock the macro only in cycles with an access
+  gb_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (scan_en),
+    .gated_clk   (gated_clk)
+  );
+
   fakeram_256x128 u_macro (
-    .clk     (clk),
+    .clk     (gated_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (addr),
diff -ruN a/rtl/lib/gb_sram_256x34.sv b/rtl/lib/gb_sram_256x34.sv
--- a/rtl/lib/gb_sram_256x34.sv
+++ b/rtl/lib/gb_sram_256x34.sv
@@ -2,6 +2,7 @@
 
 module gb_sram_256x34 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        enable,
   input  logic        write,
   input  logic [7:0]  addr,
@@ -9,8 +10,18 @@
   output logic [33:0] rdata
 );
 
+  logic gated_clk;
+
+  // Clock the macro only in cycles with an access
+  gb_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (scan_en),
+    .gated_clk   (gated_clk)
+  );
+
   fakeram7_256x34 u_macro (
-    .clk     (clk),
+    .clk     (gated_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (addr),
diff -ruN a/rtl/lib/gb_sram_256x64.sv b/rtl/lib/gb_sram_256x64.sv
--- a/rtl/lib/gb_sram_256x64.sv
+++ b/rtl/lib/gb_sram_256x64.sv
@@ -2,6 +2,7 @@
 
 module gb_sram_256x64 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        enable,
   input  logic        write,
   input  logic [7:0]  addr,
@@ -9,8 +10,18 @@
   output logic [63:0] rdata
 );
 
+  logic gated_clk;
+
+  // Clock the macro only in cycles with an access
+  gb_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (scan_en),
+    .gated_clk   (gated_clk)
+  );
+
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (gated_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (addr),
diff -ruN a/rtl/tile/gb_atom_cache.sv b/rtl/tile/gb_atom_cache.sv
--- a/rtl/tile/gb_atom_cache.sv
+++ b/rtl/tile/gb_atom_cache.sv
@@ -3,6 +3,7 @@
 module gb_atom_cache (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         scan_en,
   input  logic         fill_write,
   input  logic [7:0]   fill_addr,
   input  logic [127:0] fill_data,
@@ -22,12 +23,13 @@
   assign address = fill_write ? fill_addr : read_addr;
 
   gb_sram_256x128 u_sram (
-    .clk    (clk),
-    .enable (enable),
-    .write  (fill_write),
-    .addr   (address),
-    .wdata  (fill_data),
-    .rdata  (macro_data)
+    .clk     (clk),
+    .scan_en (scan_en),
+    .enable  (enable),
+    .write   (fill_write),
+    .addr    (address),
+    .wdata   (fill_data),
+    .rdata   (macro_data)
   );
 
   // Capture every read's data on the free-running clock. The macro output is
diff -ruN a/rtl/tile/gb_tile.sv b/rtl/tile/gb_tile.sv
--- a/rtl/tile/gb_tile.sv
+++ b/rtl/tile/gb_tile.sv
@@ -139,6 +139,7 @@
   gb_atom_cache u_cache (
     .clk        (clk),
     .rst_n      (tile_rst_n),
+    .scan_en    (scan_en),
     .fill_write (fill_write & (fill_kind == FILL_CACHE)),
     .fill_addr  (fill_index),
     .fill_data  (fill_value),
diff -ruN a/rtl/top/gb_accum_bank.sv b/rtl/top/gb_accum_bank.sv
--- a/rtl/top/gb_accum_bank.sv
+++ b/rtl/top/gb_accum_bank.sv
@@ -3,6 +3,7 @@
 module gb_accum_bank (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         scan_en,
   input  logic         update_valid,
   input  logic [7:0]   update_row,
   input  logic [3:0]   update_mask,
@@ -56,43 +57,47 @@
 
   // Bank rows 0-127 sit in the lower pair of register files
   gb_regfile_128x64 u_low_low (
-    .clk   (clk),
-    .read  (read_enable & ~read_address[7]),
-    .raddr (read_address[6:0]),
-    .rdata (rdata_low_low),
-    .write (write_enable & ~write_address[7]),
-    .waddr (write_address[6:0]),
-    .wdata (write_word[63:0])
+    .clk     (clk),
+    .scan_en (scan_en),
+    .read    (read_enable & ~read_address[7]),
+    .raddr   (read_address[6:0]),
+    .rdata   (rdata_low_low),
+    .write   (write_enable & ~write_address[7]),
+    .waddr   (write_address[6:0]),
+    .wdata   (write_word[63:0])
   );
 
   gb_regfile_128x64 u_low_high (
-    .clk   (clk),
-    .read  (read_enable & ~read_address[7]),
-    .raddr (read_address[6:0]),
-    .rdata (rdata_low_high),
-    .write (write_enable & ~write_address[7]),
-    .waddr (write_address[6:0]),
-    .wdata (write_word[127:64])
+    .clk     (clk),
+    .scan_en (scan_en),
+    .read    (read_enable & ~read_address[7]),
+    .raddr   (read_address[6:0]),
+    .rdata   (rdata_low_high),
+    .write   (write_enable & ~write_address[7]),
+    .waddr   (write_address[6:0]),
+    .wdata   (write_word[127:64])
   );
 
   gb_regfile_128x64 u_high_low (
-    .clk   (clk),
-    .read  (read_enable & read_address[7]),
-    .raddr (read_address[6:0]),
-    .rdata (rdata_high_low),
-    .write (write_enable & write_address[7]),
-    .waddr (write_address[6:0]),
-    .wdata (write_word[63:0])
+    .clk     (clk),
+    .scan_en (scan_en),
+    .read    (read_enable & read_address[7]),
+    .raddr   (read_address[6:0]),
+    .rdata   (rdata_high_low),
+    .write   (write_enable & write_address[7]),
+    .waddr   (write_address[6:0]),
+    .wdata   (write_word[63:0])
   );
 
   gb_regfile_128x64 u_high_high (
-    .clk   (clk),
-    .read  (read_enable & read_address[7]),
-    .raddr (read_address[6:0]),
-    .rdata (rdata_high_high),
-    .write (write_enable & write_address[7]),
-    .waddr (write_address[6:0]),
-    .wdata (write_word[127:64])
+    .clk     (clk),
+    .scan_en (scan_en),
+    .read    (read_enable & read_address[7]),
+    .raddr   (read_address[6:0]),
+    .rdata   (rdata_high_high),
+    .write   (write_enable & write_address[7]),
+    .waddr   (write_address[6:0]),
+    .wdata   (write_word[127:64])
   );
 
   // Track the read in flight
diff -ruN a/rtl/top/gb_atom_records.sv b/rtl/top/gb_atom_records.sv
--- a/rtl/top/gb_atom_records.sv
+++ b/rtl/top/gb_atom_records.sv
@@ -3,6 +3,7 @@
 module gb_atom_records (
   input  logic              clk,
   input  logic              rst_n,
+  input  logic              scan_en,
   input  logic [3:0]        enable,
   input  logic [3:0]        write,
   input  logic [3:0][7:0]   address,
@@ -15,8 +16,9 @@
 
   for (genvar macro = 0; macro < 4; macro++) begin : g_macro
     gb_sram_256x128 u_sram (
-      .clk   (clk),
-      .enable(enable[macro]),
+      .clk    (clk),
+      .scan_en(scan_en),
+      .enable (enable[macro]),
       .write (write[macro]),
       .addr  (address[macro]),
       .wdata (write_data[macro]),
diff -ruN a/rtl/top/gb_cluster.sv b/rtl/top/gb_cluster.sv
--- a/rtl/top/gb_cluster.sv
+++ b/rtl/top/gb_cluster.sv
@@ -239,6 +239,7 @@
   gb_atom_records u_records (
     .clk       (clk),
     .rst_n     (core_rst_n),
+    .scan_en   (scan_en),
     .enable    (record_enable),
     .write     (record_write),
     .address   (record_address),
@@ -273,6 +274,7 @@
     gb_accum_bank u_bank (
       .clk             (clk),
       .rst_n           (core_rst_n),
+      .scan_en         (scan_en),
       .update_valid    (update_valid[bank]),
       .update_row      (update_row[bank]),
       .update_mask     (update_mask[bank]),
@@ -306,6 +308,7 @@
   gb_radius_map u_radius (
     .clk              (clk),
     .rst_n            (core_rst_n),
+    .scan_en          (scan_en),
     .start            (radius_start),
     .atom_count       (atom_count),
     .table_write      (radius_table_write),
diff -ruN a/rtl/top/gb_radius_map.sv b/rtl/top/gb_radius_map.sv
--- a/rtl/top/gb_radius_map.sv
+++ b/rtl/top/gb_radius_map.sv
@@ -3,6 +3,7 @@
 module gb_radius_map (
   input  logic              clk,
   input  logic              rst_n,
+  input  logic              scan_en,
   input  logic              start,
   input  logic [10:0]       atom_count,
   input  logic              table_write,
@@ -175,8 +176,9 @@
   assign table_read = valid[4] | table_write;
 
   gb_sram_256x34 u_table (
-    .clk   (clk),
-    .enable(table_read),
+    .clk    (clk),
+    .scan_en(scan_en),
+    .enable (table_read),
     .write (table_write),
     .addr  (table_write ? table_address : scaled4[23:16]),
     .wdata (table_data),
