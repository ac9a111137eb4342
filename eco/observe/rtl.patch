--- a/designs/trk_lane.json
+++ b/designs/trk_lane.json
@@ -19,6 +19,7 @@
     "rtl/trk_peak.sv",
     "rtl/trk_sram_256x48.sv",
     "rtl/trk_sram_512x64.sv",
+    "rtl/trk_sram_observe.sv",
     "rtl/trk_twiddle.sv"
   ],
   "inc": [],
--- a/designs/trk_top.json
+++ b/designs/trk_top.json
@@ -25,6 +25,7 @@
     "rtl/trk_ring_node.sv",
     "rtl/trk_sram_256x48.sv",
     "rtl/trk_sram_512x64.sv",
+    "rtl/trk_sram_observe.sv",
     "rtl/trk_sync.sv",
     "rtl/trk_tap.sv",
     "rtl/trk_tap_control.sv",
--- a/rtl/trk_sram_256x48.sv
+++ b/rtl/trk_sram_256x48.sv
@@ -17,6 +17,8 @@
 
   logic [47:0] macro_dout;
   logic        read_issued;   // the macro took a read on the last edge
+  logic [58:0] observed;      // functional inputs in their order along the macro's edge
+  logic [2:0]  observe_q;     // group parities, read only by the scan chains
 
   // MACRO
   RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
@@ -39,6 +41,19 @@
     .A_BIST_BM   ({48{1'b1}})
   );
 
+  // TEST OBSERVATION
+  // Three groups: A_DIN[19:0]; A_DIN[23:20] with A_ADDR[6], A_ADDR[7], A_MEN,
+  // A_ADDR[1], A_ADDR[0], A_WEN, A_REN, A_ADDR[3], A_ADDR[2], A_ADDR[5] and
+  // A_ADDR[4] and A_DIN[28:24]; A_DIN[47:29].
+  assign observed = {din[47:24], addr[4], addr[5], addr[2], addr[3], ren, wen,
+                     addr[0], addr[1], men, addr[7], addr[6], din[23:0]};
+
+  trk_sram_observe #(.WIDTH(59), .GROUPS(3)) u_observe (
+    .clk      (clk),
+    .pins     (observed),
+    .parity_q (observe_q)
+  );
+
   // CAPTURE
   always_ff @(posedge clk) begin
     read_issued <= bist_en ? bist_men & bist_ren : men & ren;
--- a/rtl/trk_sram_512x64.sv
+++ b/rtl/trk_sram_512x64.sv
@@ -17,6 +17,8 @@
 
   logic [63:0] macro_dout;
   logic        read_issued;   // the macro took a read on the last edge
+  logic [75:0] observed;      // functional inputs in their order along the macro's edge
+  logic [3:0]  observe_q;     // group parities, read only by the scan chains
 
   // MACRO
   RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
@@ -39,6 +41,19 @@
     .A_BIST_BM   ({64{1'b1}})
   );
 
+  // TEST OBSERVATION
+  // Four groups of 19 pins: A_DIN[18:0]; A_DIN[31:19] with A_ADDR[6], A_ADDR[7],
+  // A_MEN, A_ADDR[1], A_ADDR[0] and A_WEN; A_REN, A_ADDR[3], A_ADDR[2],
+  // A_ADDR[5], A_ADDR[4], A_ADDR[8] with A_DIN[44:32]; A_DIN[63:45].
+  assign observed = {din[63:32], addr[8], addr[4], addr[5], addr[2], addr[3], ren,
+                     wen, addr[0], addr[1], men, addr[7], addr[6], din[31:0]};
+
+  trk_sram_observe #(.WIDTH(76), .GROUPS(4)) u_observe (
+    .clk      (clk),
+    .pins     (observed),
+    .parity_q (observe_q)
+  );
+
   // CAPTURE
   always_ff @(posedge clk) begin
     read_issued <= bist_en ? bist_men & bist_ren : men & ren;
--- /dev/null
+++ b/rtl/trk_sram_observe.sv
@@ -0,0 +1,41 @@
+// Parity observation of an SRAM's functional inputs for production test.
+//
+// The macro's functional input pins, in their order along the macro's edge,
+// are cut into GROUPS groups of consecutive pins, at most
+// ceil(WIDTH / GROUPS) each. Each group's parity is taken into one
+// flip-flop on every clock. The flip-flops have no functional load: the scan
+// chains read them after capture, so they are kept. The module is kept whole
+// in synthesis, so that each tree's inputs are the nets at the macro's pins.
+(* keep_hierarchy *)
+module trk_sram_observe #(
+  parameter int WIDTH  = 76,
+  parameter int GROUPS = 4
+) (
+  input  logic              clk,
+  input  logic [WIDTH-1:0]  pins,
+  output logic [GROUPS-1:0] parity_q
+);
+
+  localparam int SIZE = (WIDTH + GROUPS - 1) / GROUPS;
+
+  logic [GROUPS-1:0] parity;
+  (* keep *) logic [GROUPS-1:0] parity_held;
+
+  assign parity_q = parity_held;
+
+  always_comb begin
+    for (int g = 0; g < GROUPS; g++) begin
+      parity[g] = 1'b0;
+      for (int i = g * SIZE; i < (g + 1) * SIZE; i++) begin
+        if (i < WIDTH) begin
+          parity[g] = parity[g] ^ pins[i];
+        end
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    parity_held <= parity;
+  end
+
+endmodule
