diff --git a/tb/README.rst b/tb/README.rst
index 0c1b5c5..83a2d60 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -11,7 +11,8 @@ Monoceros-GC testbench
 
 ``monoceros_gc_tb`` is the self-checking testbench of ``monoceros_gc``. It was
 written from the specification and the interface description, and it plays
-one case of ``tests/cases`` per run. Each case is a set of programs written
+one case per run from ``build/eco/src/tests/cases``, the patched copy of
+``tests/cases`` that metal revision 0x02 is checked with. Each case is a set of programs written
 by the reference model, so the bench holds no expected value of its own
 beyond the limits, reset values and self-test outcomes that the specification
 states.
@@ -288,6 +289,44 @@ f_tiles     a start after the first DEM header, the pixel source held back until
             is refused
 =========== =========================================================================
 
+2.3 Code-block period
+---------------------
+
+BLOCK_LINES (specification, section 12) is exercised inside the runs above,
+so that the mutant check meets every case of it, while the workload keeps
+PERIOD 0. The output checker compares ``pix_out_block`` on every word with
+the model, and every run reads BLOCK_LINES and STATUS among its final
+registers. The runs that write BLOCK_LINES are listed below.
+
+============== ======================================================== ===================
+Run            Checks                                                   Covers
+============== ======================================================== ===================
+backpressure   PERIOD 1 written before the first tile                   section 12.6
+registers      0 after reset, then 0xFFFF_FFFE written while the        C3, C6, sections
+               commit for line 0 is pending, read back as 2 (lines 0    12.2, 12.4, 12.6
+               and 32 marked, 16 and 48 not), then the pixel source
+               stopped after line 55, STATUS polled until
+               ``line_active`` is low, 1 written and read back, so
+               line 56 is marked
+reset_core,    PERIOD 1 cut by ``rst_n`` in line 2, 0 read after the    section 12.5
+reset_reg,     release and line 0 marked again under PERIOD 2, which
+reset_both     ``reg_rst_n`` leaves in place, and 0 after both resets,
+               then 3
+edges          PERIOD 3 written as 0xFFFF_FFFF reads back 3 and marks   C3, sections
+               lines 0 and 16 only, and a write of 1 in line 4 is       12.2, 12.4
+               dropped with ``write_dropped`` set and PERIOD unchanged
+tiles          PERIOD 1 marks lines 0 and 8, and the same value         section 12.4
+               written in line 3 is dropped with ``write_dropped`` set
+attitude       PERIOD 1 written while the pixel source is stalled       C3, section 12.6
+               after line 6, so line 8 is marked
+============== ======================================================== ===================
+
+The register program waits for ``line_active`` low with ``W L 0``, which
+polls STATUS like the wait for SNAPSHOT_LINE. A change is planned only after
+the last line that the stopped source allows has left the port, so the poll
+is the procedure of the specification, section 12.6, and the outcome does
+not rest on it.
+
 3. Assertions
 =============
 
@@ -340,7 +379,8 @@ was not taken completely.
 
 The sign-off command builds the bench with Verilator (``--binary --timing``)
 and runs every entry of ``bench.plusargs`` in ``design.json`` from the
-project root, with ``+period_ns=10`` added. One run by hand looks as below,
+project root, with ``+period_ns=10`` added, and the bench reads its cases
+from there. One run by hand looks as below,
 after a build with the design and bench files of ``design.json`` and the
 SRAM model of the PDK::
 
diff --git a/tb/tb_pkg.sv b/tb/tb_pkg.sv
index 5eae7f6..5a3015b 100644
--- a/tb/tb_pkg.sv
+++ b/tb/tb_pkg.sv
@@ -33,7 +33,8 @@ package tb_pkg;
   localparam logic [7:0] ADDR_LINE_COUNT    = 8'h32;
   localparam logic [7:0] ADDR_GEOM_CYCLES   = 8'h33;
   localparam logic [7:0] ADDR_SNAPSHOT_LINE = 8'h37;
-  localparam logic [31:0] ID_VALUE          = 32'h4D47_4301;
+  localparam logic [31:0] ID_VALUE          = 32'h4D47_4302;
+  localparam int         STATUS_LINE_ACTIVE = 5;
 
   // Memory self-test
   localparam logic [7:0]  ADDR_MBIST_CONTROL = 8'h44;
@@ -106,7 +107,10 @@ package tb_pkg;
     return 20.0 + 0.002 * real'(1 + run_seed() % 7);
   endfunction
 
-  // Runs and the cases that they play
+  // Runs and the cases that they play. The runs start from the project
+  // root, and the patched cases stand at the fixed place of the patched copy.
+  localparam string CASES_DIR = "build/eco/src/tests/cases";
+
   function automatic string test_name();
     string name;
     if (!$value$plusargs("test=%s", name)) name = "workload";
@@ -115,7 +119,7 @@ package tb_pkg;
 
   function automatic string case_folder();
     string name;
-    if ($value$plusargs("case=%s", name)) return {"tests/cases/", name};
+    if ($value$plusargs("case=%s", name)) return {CASES_DIR, "/", name};
     case (test_name())
       "workload":     name = "a_sustained";
       "backpressure": name = "b_backpressure";
@@ -130,7 +134,7 @@ package tb_pkg;
       "phases":       name = "i_phases";
       default:        name = test_name();
     endcase
-    return {"tests/cases/", name};
+    return {CASES_DIR, "/", name};
   endfunction
 
   // Reads while the master waits, in the register run only
diff --git a/tb/tb_register_master.sv b/tb/tb_register_master.sv
index 2f1be6f..4e0390f 100644
--- a/tb/tb_register_master.sv
+++ b/tb/tb_register_master.sv
@@ -239,6 +239,7 @@ module tb_register_master
   task automatic wait_event(byte event_kind, int event_number, int pc);
     logic [63:0] reached;
     logic [31:0] snapshot;
+    logic [31:0] status;
 
     reached = progress.cycle;
     forever begin
@@ -248,6 +249,10 @@ module tb_register_master
         access(1'b0, ADDR_SNAPSHOT_LINE, 32'h0, pc, snapshot);
         if (precedes_or_equals(event_number[15:0], snapshot[15:0]) && snapshot[15:0] != 16'hFFFF) break;
         continue;
+      end else if (event_kind == "L") begin
+        access(1'b0, ADDR_STATUS, 32'h0, pc, status);
+        if (status[STATUS_LINE_ACTIVE] === event_number[0]) break;
+        continue;
       end else if (happened(progress, event_kind, event_number)) begin
         break;
       end else if (busy_reads()) begin
@@ -722,7 +727,7 @@ module tb_register_master
       case (op[pc])
         "W": begin
           if (kind[pc] == "R" || kind[pc] == "C" || kind[pc] == "O" || kind[pc] == "E"
-              || kind[pc] == "F" || kind[pc] == "Q") begin
+              || kind[pc] == "F" || kind[pc] == "Q" || kind[pc] == "L") begin
             wait_event(kind[pc], number[pc], pc);
           end else begin
             $display("ERROR: reg_ops record %0d: unknown event %c", pc, kind[pc]);
