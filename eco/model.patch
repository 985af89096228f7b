diff --git a/model/block.py b/model/block.py
index 67aee26..5b265bd 100644
--- a/model/block.py
+++ b/model/block.py
@@ -13,10 +13,14 @@ from .numeric import check_line, line_distance, precedes, precedes_or_equals, wr
 from .ports import LINE_WORDS, pack_pixels, unpack_words
 from .resampler import resample
 
-ID_VALUE = 0x4D474301
+ID_VALUE = 0x4D474302
 COUNT16_MAX = 0xFFFF
 NO_SNAPSHOT = 0xFFFF
-BLOCK_LINES = 16
+
+# Lines between code-block marks by PERIOD (BLOCK_LINES bits 1:0). The line
+# count runs modulo 32, and PERIOD 3 marks as PERIOD 0 does.
+BLOCK_SPANS = (16, 8, 32, 16)
+BLOCK_COUNT = 32
 
 # Word 0 of a line leaves after pixel 3 and word 511 after pixel 2,047, so
 # with the output never held the line takes this many issue cycles between
@@ -28,6 +32,33 @@ FIRST_WORD_PIXEL = 3
 COUNT_FIRST_TILE_WAIT = True
 
 
+class BlockLines:
+    """BLOCK_LINES from rst_n: PERIOD and the output line that it applies from."""
+
+    def __init__(self):
+        self.period = 0
+        self.changes = [(0, 0)]
+
+    def write(self, value, line_active, next_line):
+        """A write lands only while no output line is active and applies from next_line."""
+        if line_active:
+            return False
+        if next_line < self.changes[-1][0]:
+            raise ValueError(f"a write for line {next_line} follows one for line {self.changes[-1][0]}")
+        self.period = value & 0x3
+        if self.changes[-1][0] == next_line:
+            self.changes[-1] = (next_line, self.period)
+        else:
+            self.changes.append((next_line, self.period))
+        return True
+
+    def period_at(self, line):
+        return [period for first, period in self.changes if first <= line][-1]
+
+    def marked(self, line):
+        return (line % BLOCK_COUNT) % BLOCK_SPANS[self.period_at(line)] == 0
+
+
 @dataclass(frozen=True)
 class TimedRecord:
     effective_line: int
@@ -67,12 +98,14 @@ class Result:
     state: dict
     held_records: int = 0
 
-    def output_words(self):
+    def output_words(self, block_lines=None):
+        """Output words with their marks, line j counted from rst_n."""
+        block_lines = block_lines or BlockLines()
         words = []
         for j, line in enumerate(self.lines):
             for w, data in enumerate(line):
                 sol = int(w == 0)
-                block = int(w == 0 and j % BLOCK_LINES == 0)
+                block = int(w == 0 and block_lines.marked(j))
                 words.append((sol, block, data))
         return words
 
@@ -84,7 +117,7 @@ class Result:
             cycles.append(LINE_PIXELS - 1 - FIRST_WORD_PIXEL + late)
         return cycles
 
-    def registers(self, shadow=None, write_dropped=False, memory_test=None):
+    def registers(self, shadow=None, write_dropped=False, memory_test=None, block_lines=None):
         """Expected (value, mask) by address once the block is idle."""
         c = self.counts
         s = self.state
@@ -109,6 +142,7 @@ class Result:
             regs[address] = (s["snapshot_q"][i] & 0xFFFFFFFF, snapshot_mask)
         for i, address in enumerate(range(0x3D, 0x40)):
             regs[address] = (s["bias"][i] & 0xFFFFFFFF, 0xFFFFFFFF)
+        regs[0x40] = ((block_lines or BlockLines()).period, 0xFFFFFFFF)
         regs.update((memory_test or MemoryTestRegisters()).registers())
         return regs
 
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 8994042..7af147b 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -9,7 +9,7 @@ from dataclasses import replace
 from pathlib import Path
 
 from .attitude import RATE, SET, STAR, AttitudeRecord
-from .block import NO_SNAPSHOT, TimedCommit, TimedRecord, TimedTile, run
+from .block import ID_VALUE, NO_SNAPSHOT, BlockLines, TimedCommit, TimedRecord, TimedTile, run
 from .coordinates import RESET_TOP, clamp_column, pixel_coordinate, row_span
 from .geometry import Config, Tile
 from .mbist import KEY, TEST_CYCLES, MemoryTestRegisters, fault_free
@@ -181,6 +181,7 @@ class Case:
         self.pending = False
         self.dropped = False
         self.memory_test = MemoryTestRegisters()
+        self.block_lines = BlockLines()
         self.notes = []
 
     # Stimulus
@@ -235,6 +236,21 @@ class Case:
     def reg_flag(self, n):
         self.reg.append(f"F {n}")
 
+    # Code-block period
+    def write_period(self, value, line_active, next_line):
+        """Write BLOCK_LINES, accepted only while no output line is active."""
+        self.reg.append(f"WR 40 {value & 0xFFFFFFFF:08x}")
+        if not self.block_lines.write(value, line_active, next_line):
+            self.dropped = True
+
+    def period_between_lines(self, value, lines_out):
+        """Change PERIOD once a stopped pixel source has let lines_out lines out."""
+        self.reg_wait("E", lines_out - 1)
+        self.reg_wait("L", 0)
+        self.write_period(value, line_active=False, next_line=lines_out)
+        self.read(0x40, value & 0x3)
+        self.read(0x30, int(self.dropped) << 1, 0x2)
+
     def setup(self, config, commit_line, flag=None):
         for address, value in config.registers():
             self.write(address, value)
@@ -265,14 +281,14 @@ class Case:
         if result.held_records:
             self.held.append("att_in")
         self.reg_wait("Q", settle)
-        registers = result.registers(self.shadow, self.dropped, self.memory_test)
+        registers = result.registers(self.shadow, self.dropped, self.memory_test, self.block_lines)
         for address in list(range(0x00, 0x02)) + list(range(0x0F, 0x24)) + list(range(0x2F, 0x48)) + [0xFF]:
             value, mask = registers.get(address, (0, 0xFFFFFFFF))
             self.read(address, value, mask)
 
     # Expected output
     def segment(self, result, minimum_words=None):
-        words = result.output_words()
+        words = result.output_words(self.block_lines)
         minimum = len(words) if minimum_words is None else minimum_words
         self.segments.append((len(result.lines), minimum, words, result.line_cycles()))
 
@@ -327,6 +343,16 @@ def model_segment(pix_words, att_words, dem_words, tiles, records, commits, late
     return result
 
 
+def lines_before_stop(pix_words, tiles, records, commits, late_after=None):
+    """Output lines that a pixel source stopped after pix_words allows, or None
+    where the source would be held at the port before it reaches the stop."""
+    try:
+        stopped = run(frame_pixels(pix_words).lines, tiles, effective_lines(records, late_after), commits)
+    except ValueError:
+        return None
+    return len(stopped.lines)
+
+
 # ---------------------------------------------------------------------------
 # Attitude tracks
 # ---------------------------------------------------------------------------
@@ -457,9 +483,16 @@ def edge_features(result):
     return features
 
 
-def standard_start(case, config, release=1):
-    case.read(0x00, 0x4D474301)
+def standard_start(case, config, release=1, period=None):
+    case.read(0x00, ID_VALUE)
     case.read(0x37, NO_SNAPSHOT)
+
+    # The first line waits for its tile, which waits for the release flag,
+    # so no line is active at this write and PERIOD applies from line 0.
+    if period is not None:
+        case.read(0x40, 0)
+        case.write_period(period, line_active=False, next_line=0)
+        case.read(0x40, period & 0x3)
     case.setup(config, 0, release)
     case.dem.wait("F", release)
 
@@ -530,7 +563,7 @@ def case_backpressure():
     records = workload_track(n_input + 2, drift_plan, star_every=3)
 
     case.control += ["GI 300 17", "GA 400 18", "GD 250 19", "GO 350 20"]
-    standard_start(case, config)
+    standard_start(case, config, period=1)
     case.tile(tile0)
     for n in range(n_input):
         case.pixel_line(scene.line(n))
@@ -552,6 +585,8 @@ ORDER_FIRST_STEP = 14
 ORDER_FIRST_FLAG = 5
 ORDER_LEADS = (88, 89, 90, 91, 92, 93, 94, 95, 96)
 ATTITUDE_HEADER_FLAG = 24
+PERIOD_FLAG = 25
+PERIOD_LINE = 56
 
 # Cycles that a register program waits after a start, so that the test has
 # ended with room for the accesses around the start
@@ -578,7 +613,8 @@ def gated_record(case, record, flag):
 
 def case_registers():
     case = Case("c_registers", "register map, reads while busy, dropped writes, passed commit, "
-                "writes and a header in the cycle of a snapshot", 300000)
+                "writes and a header in the cycle of a snapshot, code-block period changed between lines",
+                300000)
     steps = order_steps()
     n_input = steps[-1][0] + 6
     scene = TextureScene(13, kind="gradient", flag_rate=0.0)
@@ -588,7 +624,7 @@ def case_registers():
     # Reset values
     for address in ([0x00, 0x01, 0x0F] + list(range(0x10, 0x23)) + list(range(0x30, 0x40))
                     + list(range(0x40, 0x48)) + [0x80, 0xFF]):
-        value = {0x00: 0x4D474301, 0x37: NO_SNAPSHOT}.get(address, 0)
+        value = {0x00: ID_VALUE, 0x37: NO_SNAPSHOT}.get(address, 0)
         mask = 0 if 0x39 <= address <= 0x3C else 0xFFFFFFFF
         # The first program waits for a tile from the first cycle after the
         # reset, so the tile wait count may already read 1
@@ -608,7 +644,7 @@ def case_registers():
     case.read_memory_test()
     case.memory_write(KEY, word_moved=False)
     case.read_memory_test()
-    case.read(0x00, 0x4D474301)
+    case.read(0x00, ID_VALUE)
     case.read(0x37, NO_SNAPSHOT)
     case.read(0x30, 0)
     case.write(0x10, 0x13579BDF)
@@ -622,7 +658,7 @@ def case_registers():
     # Read-only and unmapped writes
     for address in (0x00, 0x30, 0x31, 0x37, 0x3F, 0x01, 0x23, 0xFF):
         case.write(address, 0xFFFFFFFF)
-    case.read(0x00, 0x4D474301)
+    case.read(0x00, ID_VALUE)
     case.read(0x30, 0)
     case.read(0x31, 0)
     case.read(0x37, NO_SNAPSHOT)
@@ -644,6 +680,12 @@ def case_registers():
     case.write(0x1B, 0x12345678)
     case.write(0x22, 0x0005)
     case.read(0x30, 0x3)
+
+    # BLOCK_LINES is outside the shadow set, so the pending commit does not
+    # hold it, and bits 31:2 ignore the write
+    case.read(0x40, 0)
+    case.write_period(0xFFFFFFFE, line_active=False, next_line=0)
+    case.read(0x40, 2)
     case.reg_flag(1)
     case.read_shadow()
     case.dem.wait("F", 1)
@@ -655,7 +697,7 @@ def case_registers():
     case.read(0x30, 0x6, 0x7)
     case.read(0x31, 0)
     case.read_shadow()
-    case.read(0x00, 0x4D474301)
+    case.read(0x00, ID_VALUE)
     case.read(0x33, 0, 0)
     case.read(0x32, 0, 0)
 
@@ -778,13 +820,28 @@ def case_registers():
     if on_time.lines[HEADER_LINE] == result.lines[HEADER_LINE]:
         raise AssertionError("the header on time gives the same words")
     case.notes.append(f"header tagged {HEADER_LINE} accepted in the cycle of its snapshot, late")
+
+    # After the order steps the pixel source stops once the window of line 55
+    # is complete, so the first line after the change is line 56, which
+    # PERIOD 1 marks and PERIOD 2 does not
+    stop_input = result.programs[PERIOD_LINE - 1].top + 1
+    stop_output = lines_before_stop(case.pix.words[:stop_input * LINE_WORDS], tiles, records, commits, late_after)
+    if stop_output != PERIOD_LINE or stop_output < steps[-1][0] + 3:
+        raise AssertionError(f"the register case changes its period at line {stop_output}")
+    stop_record = case.pix.records.index("W F 3") + 1 + stop_input * LINE_WORDS
+    case.pix.records.insert(stop_record, f"W F {PERIOD_FLAG}")
+    case.period_between_lines(1, stop_output)
+    case.reg_flag(PERIOD_FLAG)
+    case.notes.append(f"pixel source stopped after input line {stop_input - 1}, PERIOD 1 from output line {stop_output}")
+
     case.segment(result)
     case.final_reads(result)
     return case, result
 
 
 def case_resets():
-    case = Case("d_resets", "rst_n alone, reg_rst_n alone and both, at the minimum length", 300000)
+    case = Case("d_resets", "rst_n alone, reg_rst_n alone and both, at the minimum length, "
+                "rst_n in mid-period", 300000)
     results = []
     pix_start = att_start = dem_start = 0
 
@@ -799,6 +856,11 @@ def case_resets():
     # Segment 0, cut by rst_n
     scene, config, tile0, records = segment_inputs(21, 8, 0, 40)
     case.read(0x37, NO_SNAPSHOT)
+
+    # PERIOD 1 before the first tile, until rst_n cuts line 2
+    case.read(0x40, 0)
+    case.write_period(1, line_active=False, next_line=0)
+    case.read(0x40, 1)
     case.setup(config, 0, 1)
     case.dem.wait("F", 1)
     case.tile(tile0)
@@ -857,7 +919,7 @@ def case_resets():
         raise AssertionError("a start after discarded words is accepted")
     case.read(0x45, case.memory_test.status())
     case.read(0x37, NO_SNAPSHOT)
-    case.read(0x00, 0x4D474301)
+    case.read(0x00, ID_VALUE)
     case.read(0x38, 0)
     case.read(0x30, 0)
     case.shadow = {}
@@ -865,6 +927,13 @@ def case_resets():
     case.dropped = False
     case.read_shadow()
 
+    # rst_n cut line 2 of a period of eight, so the line count starts again
+    # from 0, which PERIOD 2 marks
+    case.block_lines = BlockLines()
+    case.read(0x40, 0)
+    case.write_period(2, line_active=False, next_line=0)
+    case.read(0x40, 2)
+
     scene, config, tile1, records = segment_inputs(22, 9, 0x9ABC, 55)
     case.setup(config, 0, 3)
     case.dem.wait("F", 3)
@@ -882,8 +951,9 @@ def case_resets():
     case.reg_wait("O", 3)
     case.reg_flag(4)
     case.reg_wait("F", 5)
-    case.read(0x00, 0x4D474301)
+    case.read(0x00, ID_VALUE)
     case.read_shadow()
+    case.read(0x40, 2)
     case.read_memory_test()
     case.control += ["W F 4", "RP 4", "F 5"]
 
@@ -900,11 +970,15 @@ def case_resets():
     case.memory_test.reset()
     case.reg_wait("F", 6)
     case.read(0x37, NO_SNAPSHOT)
-    case.read(0x00, 0x4D474301)
+    case.read(0x00, ID_VALUE)
     case.shadow = {}
     case.pending = False
     case.dropped = False
     case.read_shadow()
+    case.block_lines = BlockLines()
+    case.read(0x40, 0)
+    case.write_period(0xFFFFFFFF, line_active=False, next_line=0)
+    case.read(0x40, 3)
 
     scene, config, tile2, records = segment_inputs(23, 7, 0x0007, 35)
     junk = TextureScene(24).line(0)
@@ -931,7 +1005,7 @@ def case_resets():
 
 def case_edges():
     case = Case("e_edges", "window clamp, window held back, two-row advance, column, post and look clamps, "
-                "source columns running left", 200000)
+                "source columns running left, PERIOD 3, a period write dropped in a line", 200000)
     n_input = 21
     scene = TextureScene(31, kind="checker", flag_rate=0.005)
     config = base_config(post_scale=(1 << 24) // 30)
@@ -961,7 +1035,7 @@ def case_edges():
         raise AssertionError("a start after a pixel word is accepted")
     case.read_memory_test()
 
-    standard_start(case, config)
+    standard_start(case, config, period=0xFFFFFFFF)
     case.tile(tile0)
     for n in range(n_input):
         errors = {3: (100,), 4: (0,)}.get(n, ())
@@ -972,6 +1046,14 @@ def case_edges():
     case.reg_wait("O", 2)
     case.commit_applied()
     case.setup(fold, fold_line)
+
+    # A period write while line 4 is active is dropped, although the pending
+    # commit does not hold BLOCK_LINES, so line 8 stays unmarked
+    case.reg_wait("O", 4)
+    case.read(0x30, 0x1, 0x3)
+    case.write_period(1, line_active=True, next_line=5)
+    case.read(0x30, 0x3, 0x3)
+    case.read(0x40, 3)
     case.reg_wait("O", fold_line)
     case.commit_applied()
     case.read(0x31, fold_line)
@@ -991,7 +1073,8 @@ def case_edges():
 
 def case_tiles():
     case = Case("f_tiles", "late tile, first tile with any first line, held third tile, DEM framing, "
-                "tile header after the snapshot of its first line", 200000)
+                "tile header after the snapshot of its first line, PERIOD 1 and a write of it dropped in a line",
+                200000)
     n_input = 16
     scene = TextureScene(41)
     config = base_config()
@@ -1007,7 +1090,7 @@ def case_tiles():
     # until it is refused
     header_flag = 8
     pixel_flag = 9
-    standard_start(case, config)
+    standard_start(case, config, period=0xA5A5A5A5)
     case.tile(tile0, header_flag=header_flag)
     case.reg_wait("F", header_flag)
     if case.memory_write(KEY, word_moved=True):
@@ -1045,6 +1128,13 @@ def case_tiles():
     case.dem.flag(21)
     case.commit_applied()
 
+    # A write of the period in force while line 3 is active is dropped too
+    case.reg_wait("O", 3)
+    case.read(0x30, 0x0, 0x2)
+    case.write_period(1, line_active=True, next_line=4)
+    case.read(0x30, 0x2, 0x2)
+    case.read(0x40, 1)
+
     tiles = [TimedTile(0, tile0), TimedTile(5, tile1, waited=True), TimedTile(8, tile2),
              TimedTile(late_header + 1, tile3)]
     result = model_segment(case.pix.words, case.att.words, case.dem.words, tiles, records,
@@ -1110,7 +1200,8 @@ def attitude_stream(snapshot):
 
 
 def case_attitude():
-    case = Case("g_attitude", "far-ahead and late records, star signs, unknown and cut records", 200000)
+    case = Case("g_attitude", "far-ahead and late records, star signs, unknown and cut records, "
+                "code-block period changed between lines", 200000)
     n_input = 14
     scene = TextureScene(51)
     config = base_config(gain_att=q30(0.5), gain_bias=q30(0.05))
@@ -1131,12 +1222,16 @@ def case_attitude():
     for _ in range(4):
         program, records, before_late = attitude_stream(snapshot)
         early = effective_lines(records[:before_late])
-        reached = run(stalled_lines, tiles, early, commits).state["snapshot_line"]
+        stalled = run(stalled_lines, tiles, early, commits)
+        reached = stalled.state["snapshot_line"]
         if reached == snapshot:
             break
         snapshot = reached
     else:
         raise AssertionError("the stalled snapshot line does not settle")
+    stall_output = len(stalled.lines)
+    if stall_output > 8:
+        raise AssertionError(f"PERIOD 1 from line {stall_output} leaves line 8 out")
 
     case.att = program
     late_index = before_late
@@ -1153,6 +1248,9 @@ def case_attitude():
     case.reg_wait("R", snapshot)
     case.read(0x37, snapshot)
     case.read(0x35, late_before << 16, 0xFFFF0000)
+
+    # During the stall PERIOD 1 is written, which marks line 8
+    case.period_between_lines(1, stall_output)
     case.reg_flag(30)
     case.reg_wait("O", snapshot)
     case.read(0x35, (late_before + 1) << 16, 0xFFFF0000)
@@ -1161,6 +1259,8 @@ def case_attitude():
                            late_after={late_index: snapshot})
     if result.counts["late_records"] != late_before + 1:
         raise AssertionError("late count differs from the plan")
+    if len(result.lines) <= 8:
+        raise AssertionError("line 8, marked by PERIOD 1, is not output")
     case.notes.append(f"late record tagged {records[late_index].tag} is sent once SNAPSHOT_LINE reads {snapshot}")
     case.segment(result)
     case.final_reads(result)
@@ -1370,12 +1470,34 @@ def case_long_run():
     return case, result
 
 
+def check_block_marks():
+    """Marks and BLOCK_LINES against hand-counted lines."""
+    expected = {0: [0, 16, 32, 48], 1: [0, 8, 16, 24, 32, 40, 48, 56], 2: [0, 32], 3: [0, 16, 32, 48]}
+    for period, marks in expected.items():
+        block_lines = BlockLines()
+        block_lines.write(period, line_active=False, next_line=0)
+        got = [line for line in range(64) if block_lines.marked(line)]
+        if got != marks or block_lines.period != period:
+            raise AssertionError(f"PERIOD {period} marks lines {got}, reads {block_lines.period}")
+
+    # A write in a line changes nothing, and one between lines 39 and 40
+    # applies from line 40 with bits 31:2 ignored
+    block_lines = BlockLines()
+    if block_lines.write(1, line_active=True, next_line=3) or block_lines.period != 0:
+        raise AssertionError("a period write while a line is active lands")
+    block_lines.write(0xFFFFFFFE, line_active=False, next_line=40)
+    got = [line for line in range(16, 80) if block_lines.marked(line)]
+    if got != [16, 32, 64] or block_lines.period != 2:
+        raise AssertionError(f"PERIOD 2 from line 40 marks lines {got}, reads {block_lines.period}")
+
+
 CASES = [case_workload, case_backpressure, case_registers, case_resets, case_edges, case_tiles,
          case_attitude, case_flat, case_phases, case_long_run]
 
 
 def main(argv):
     selected = set(argv[1:])
+    check_block_marks()
     for make in CASES:
         case, result = make()
         if selected and case.name not in selected:
