diff --git a/rtl/monoceros_gc.sv b/rtl/monoceros_gc.sv
index 0c3f3e0..8766623 100644
--- a/rtl/monoceros_gc.sv
+++ b/rtl/monoceros_gc.sv
@@ -188,6 +188,8 @@ module monoceros_gc
   // Register port
   // =========================================================================
 
+  logic [1:0] block_period;
+
   reg_port u_reg_port (
     .reg_clk         (reg_clk),
     .reg_rst_n       (port_rst_n),
@@ -229,7 +231,8 @@ module monoceros_gc
     .dem_framing_inc (dem_framing_inc),
     .mbist_start     (mbist_start),
     .mbist_status    (mbist_status),
-    .mbist_failure   (mbist_failure)
+    .mbist_failure   (mbist_failure),
+    .block_period    (block_period)
   );
 
   // =========================================================================
@@ -567,6 +570,7 @@ module monoceros_gc
     .pixel_valid   (pixel_valid),
     .pixel_value   (pixel_value),
     .pixel_flags   (pixel_flags),
+    .block_period  (block_period),
     .pix_out_valid (pix_out_valid),
     .pix_out_ready (pix_out_ready),
     .pix_out_data  (pix_out_data),
diff --git a/rtl/pix_out.sv b/rtl/pix_out.sv
index b366df7..56f4748 100644
--- a/rtl/pix_out.sv
+++ b/rtl/pix_out.sv
@@ -14,6 +14,9 @@ module pix_out #(
   input  logic [11:0] pixel_value,
   input  logic [3:0]  pixel_flags,
 
+  // Code-block period: 8, 16 or 32 lines
+  input  logic [1:0]  block_period,
+
   // Output port
   output logic        pix_out_valid,
   input  logic        pix_out_ready,
@@ -35,14 +38,24 @@ module pix_out #(
   logic [1:0]  pack_count;
   logic [47:0] pack_pixels;
   logic [8:0]  word_index;
-  logic [3:0]  line_index;
+  logic [4:0]  line_index;
+  logic        block_mark;
   logic        word_push;
   logic [65:0] word_entry;
   logic        word_clock;
   logic [2:0]  slot_clock;
 
   assign word_push  = pixel_valid && (pack_count == 2'd3);
-  assign word_entry = {(word_index == 9'd0) && (line_index == 4'd0), word_index == 9'd0, pixel_flags, pixel_value, pack_pixels};
+  assign word_entry = {(word_index == 9'd0) && block_mark, word_index == 9'd0, pixel_flags, pixel_value, pack_pixels};
+
+  // Period 3 marks as 0 does
+  always_comb begin
+    case (block_period)
+      2'd1:    block_mark = (line_index[2:0] == 3'd0);
+      2'd2:    block_mark = (line_index[4:0] == 5'd0);
+      default: block_mark = (line_index[3:0] == 4'd0);
+    endcase
+  end
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -51,7 +64,7 @@ module pix_out #(
     end else if (pixel_valid) begin
       pack_count <= pack_count + 2'd1;
       if (word_push && (word_index == 9'd511)) begin
-        line_index <= line_index + 4'd1;
+        line_index <= line_index + 5'd1;
       end
     end
   end
diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
index 06b336c..0e8c5d2 100644
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -47,7 +47,9 @@ module reg_file
 
   output logic        mbist_start,
   input  logic [31:0] mbist_status,
-  input  logic [31:0] mbist_failure
+  input  logic [31:0] mbist_failure,
+
+  output logic [1:0]  block_period
 );
 
   // =========================================================================
@@ -74,6 +76,7 @@ module reg_file
   localparam logic [7:0]  ADDR_BIAS_X   = 8'h3D;
   localparam logic [7:0]  ADDR_BIAS_Y   = 8'h3E;
   localparam logic [7:0]  ADDR_BIAS_Z   = 8'h3F;
+  localparam logic [7:0]  ADDR_BLOCK_LINES   = 8'h40;
   localparam logic [7:0]  ADDR_MBIST_CONTROL = 8'h44;
   localparam logic [7:0]  ADDR_MBIST_STATUS  = 8'h45;
   localparam logic [7:0]  ADDR_MBIST_FAIL    = 8'h46;
@@ -90,10 +93,12 @@ module reg_file
   logic [15:0] applied_line;
   logic        configuration_write;
   logic        apply;
+  logic        period_write;
 
   assign configuration_write = write_strobe & (address >= ADDR_CONFIG) & (address <= ADDR_COMMIT);
   assign commit_due = commit_pending & precedes_or_equals(commit_line, next_line);
   assign apply = snap_take & commit_due;
+  assign period_write = write_strobe & (address == ADDR_BLOCK_LINES);
 
   logic        commit_write;
   logic        commit_clock;
@@ -112,6 +117,12 @@ module reg_file
         write_dropped <= 1'b1;
       end
 
+      // A period write lands only between output lines, so that it applies
+      // exactly from the next line to start.
+      if (period_write & line_active) begin
+        write_dropped <= 1'b1;
+      end
+
       if (commit_write) begin
         commit_pending <= 1'b1;
       end else if (apply) begin
@@ -152,6 +163,18 @@ module reg_file
     end
   end
 
+  // =========================================================================
+  // Code-block period
+  // =========================================================================
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      block_period <= 2'd0;
+    end else if (period_write & ~line_active) begin
+      block_period <= write_data[1:0];
+    end
+  end
+
   // =========================================================================
   // Memory self-test start
   // =========================================================================
@@ -439,6 +462,7 @@ module reg_file
       ADDR_BIAS_X:   read_data = bias_applied[0];
       ADDR_BIAS_Y:   read_data = bias_applied[1];
       ADDR_BIAS_Z:   read_data = bias_applied[2];
+      ADDR_BLOCK_LINES:  read_data = {30'd0, block_period};
       ADDR_MBIST_STATUS: read_data = mbist_status;
       ADDR_MBIST_FAIL:   read_data = mbist_failure;
       default:       read_data = '0;
diff --git a/rtl/reg_port.sv b/rtl/reg_port.sv
index 98d1f81..e5d4bd4 100644
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -51,7 +51,9 @@ module reg_port
 
   output logic        mbist_start,
   input  logic [31:0] mbist_status,
-  input  logic [31:0] mbist_failure
+  input  logic [31:0] mbist_failure,
+
+  output logic [1:0]  block_period
 );
 
   // =========================================================================
@@ -239,7 +241,8 @@ module reg_port
     .dem_framing_inc (dem_framing_inc),
     .mbist_start     (mbist_start),
     .mbist_status    (mbist_status),
-    .mbist_failure   (mbist_failure)
+    .mbist_failure   (mbist_failure),
+    .block_period    (block_period)
   );
 
 endmodule
diff --git a/rtl/revision_cells.sv b/rtl/revision_cells.sv
index 065d0c6..77edb99 100644
--- a/rtl/revision_cells.sv
+++ b/rtl/revision_cells.sv
@@ -11,11 +11,11 @@ module revision_cells (
 
   (* keep *) logic [7:0] level;
 
-  // Revision 0x01
-  (* keep *) sg13g2_tiehi u_drive_0    (.L_HI (level[0]));
-  (* keep *) sg13g2_tielo u_opposite_0 (.L_LO ());
-  (* keep *) sg13g2_tielo u_drive_1    (.L_LO (level[1]));
-  (* keep *) sg13g2_tiehi u_opposite_1 (.L_HI ());
+  // Revision 0x02: bits 0 and 1 are driven by their opposite cells
+  (* keep *) sg13g2_tiehi u_drive_0    (.L_HI ());
+  (* keep *) sg13g2_tielo u_opposite_0 (.L_LO (level[0]));
+  (* keep *) sg13g2_tielo u_drive_1    (.L_LO ());
+  (* keep *) sg13g2_tiehi u_opposite_1 (.L_HI (level[1]));
   (* keep *) sg13g2_tielo u_drive_2    (.L_LO (level[2]));
   (* keep *) sg13g2_tiehi u_opposite_2 (.L_HI ());
   (* keep *) sg13g2_tielo u_drive_3    (.L_LO (level[3]));
