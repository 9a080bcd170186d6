--- a/rtl/cranesbill_mis.sv
+++ b/rtl/cranesbill_mis.sv
@@ -392,7 +392,7 @@
     .clear_hits            (clear_hits)
   );
 
-  mis_ring u_ring (
+  mis_ring #(.LANES(LANES)) u_ring (
     .ring_clk              (ring_clk),
     .ring_rst_n            (ring_domain_rst_n),
     .scan_en               (scan_en),
--- a/rtl/mis_ring.sv
+++ b/rtl/mis_ring.sv
@@ -1,4 +1,6 @@
-module mis_ring (
+module mis_ring #(
+  parameter int LANES = 48
+) (
   input  logic         ring_clk,
   input  logic         ring_rst_n,
   input  logic         scan_en,
@@ -46,6 +48,7 @@
   localparam logic [7:0] ADDR_ACTIVE_STAGES = 8'h04;
   localparam logic [7:0] ADDR_CODES_SEARCHED = 8'h05;
   localparam logic [7:0] ADDR_FRAME_LENGTH = 8'h06;
+  localparam logic [7:0] ADDR_ID = 8'h07;
   localparam logic [7:0] ADDR_BANK_ADDR = 8'h08;
   localparam logic [7:0] ADDR_BANK_DATA = 8'h09;
   localparam logic [7:0] ADDR_HIT0 = 8'h20;
@@ -53,6 +56,10 @@
   localparam logic [7:0] ADDR_HIT2 = 8'h22;
   localparam logic [7:0] ADDR_SEARCH_CYCLES = 8'h23;
 
+  // release 2.0
+  localparam logic [3:0] RELEASE_MAJOR = 4'd2;
+  localparam logic [3:0] RELEASE_MINOR = 4'd0;
+
   logic         apply_acknowledge_synced;
   logic         bank_acknowledge_synced;
   logic         compute_ready_synced;
@@ -443,6 +450,7 @@
       ADDR_ACTIVE_STAGES: read_value = {14'd0, shadow_active_stages};
       ADDR_CODES_SEARCHED: read_value = {11'd0, shadow_codes_searched};
       ADDR_FRAME_LENGTH: read_value = {6'd0, shadow_frame_length};
+      ADDR_ID: read_value = {RELEASE_MAJOR, RELEASE_MINOR, 8'(LANES)};
       ADDR_BANK_ADDR: read_value = {8'd0, bank_address};
       ADDR_HIT0: read_value = hit0;
       ADDR_HIT1: read_value = hit1;
