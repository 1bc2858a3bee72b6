# ----------------------------------------------------------------------------
# sticky_overflow.patch  Sticky video FIFO overflow bit on ring bit 103
# ----------------------------------------------------------------------------

--- a/rtl/amf_core.v
+++ b/rtl/amf_core.v
@@ -141,6 +141,9 @@
   wire [15:0]             fifo_wr_data;
   wire                    sweep_last_written;
   wire                    video_idle;
+`ifdef AMF_STICKY_OVERFLOW
+  reg                     video_overflow_q;
+`endif
 
   // Kept for the late sticky overflow bit, which taps this net; nothing reads it
   // in the base design.
@@ -227,6 +230,9 @@
     .dp_reset        (dp_reset),
     .mbist_run       (mbist_run),
     .mbist_select    (mbist_select),
+`ifdef AMF_STICKY_OVERFLOW
+    .video_overflow  (video_overflow_q),
+`endif
     .mbist_done      (mbist_done),
     .mbist_fail      (mbist_fail),
     .drop_count      (drop_count),
@@ -443,6 +449,22 @@
     .fifo_full    (video_fifo_full)
   );
 
+`ifdef AMF_STICKY_OVERFLOW
+  // ==========================================================================
+  // Sticky video FIFO overflow
+  // ==========================================================================
+
+  // One spare flop, AND and OR: set by a word offered while the FIFO is full,
+  // cleared only with the FIFO itself by rst_dp_n.
+  always @(posedge clk or negedge rst_dp_n) begin
+    if (!rst_dp_n) begin
+      video_overflow_q <= 1'b0;
+    end else begin
+      video_overflow_q <= video_overflow_q | (fifo_wr_en & video_fifo_full);
+    end
+  end
+`endif
+
   // ==========================================================================
   // SRAM port selection
   // ==========================================================================
--- a/rtl/reg_ring.v
+++ b/rtl/reg_ring.v
@@ -18,6 +18,9 @@
   output wire        mbist_run,
   output wire [11:0] mbist_select,
 
+`ifdef AMF_STICKY_OVERFLOW
+  input  wire        video_overflow,
+`endif
   input  wire        mbist_done,
   input  wire [11:0] mbist_fail,
   input  wire [15:0] drop_count,
@@ -104,10 +107,16 @@
     .q     (request_sync)
   );
 
+`ifdef AMF_STICKY_OVERFLOW
+  // The metal-only change moves bit 103 from the tie cell to the overflow
+  // flop. The tie cell stays in the layout with its output left open.
+  assign reserved_bit = video_overflow;
+`else
   // Bit 103 comes from a tie cell so that a metal-only change can rewire it.
   sg13g2_tielo u_reserved_tie (
     .L_LO (reserved_bit)
   );
+`endif
 
   assign status = {reserved_bit, sweep_cycles, solve_cycles, drop_count, mbist_fail, mbist_done};
   assign update = (request_sync != ack_q);
