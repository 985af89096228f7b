.. ===========================================================================
.. interface.rst -- Monoceros-GC ports, registers and ordering
.. ===========================================================================

==================================
Monoceros-GC interface description
==================================

1. Design
=========

Monoceros-GC is seen from outside as a block with four streaming ports on the
core clock ``clk`` (100 MHz) and one register port on ``reg_clk`` (50 MHz).
The two clocks are asynchronous. Input lines of 2,048 pixels enter on the
pixel input, attitude records and DEM tiles enter on their own ports, and
corrected lines of 2,048 pixels leave on the pixel output at one pixel per
clock. The register port sets the geometry and the filter gains and reads
status and counts. It also starts a built-in self-test of the six SRAMs and
reads its result (section 11).

Two metal revisions of the release 1.4 base layers are described. Revision
0x02 (release 1.4.1) adds the register BLOCK_LINES, which sets the code-block
period of ``pix_out_block`` to 8, 16 or 32 lines (section 9.6). Revision 0x01
(release 1.4) marks every 16th line. Everything else is common to both, and
with BLOCK_LINES at its reset value the two differ at the pins in ID alone.

This document gives what a testbench or an integrator observes at the pins.
The arithmetic behind the output values is defined in the Monoceros-GC block
specification, sections 5 to 9, and is not repeated here.

2. Ports
========

2.1 Port list
-------------

The table lists every port of ``monoceros_gc``. Directions are seen from the
block. The budget is the external delay reserved outside the block, from the
clock edge to an input pin or from an output pin to the next edge, in the
``func``, ``shift`` and ``capture`` modes alike, except where the table notes
otherwise. Minimum external delays are 0 ns. Every input is driven by an
sg13g2_buf_4 and every output drives 10 fF.

================ ===== ====== ========= ======== ==========================================
Port             Dir   Width  Clock     Budget   Function
================ ===== ====== ========= ======== ==========================================
clk              in    1                         core clock
rst_n            in    1      async              core reset, active low; in shift and capture
                                                   on clk with 10.0 ns (section 3.2)
reg_clk          in    1                         register-port clock
reg_rst_n        in    1      async              register-port reset, active low; in shift
                                                   and capture on reg_clk with 10.0 ns
pix_in_valid     in    1      clk       5.0 ns   input word valid
pix_in_ready     out   1      clk       5.0 ns   input word accepted when both are high
pix_in_data      in    64     clk       5.0 ns   four input pixels
pix_in_sol       in    1      clk       5.0 ns   word 0 of an input line
pix_out_valid    out   1      clk       3.5 ns   output word valid
pix_out_ready    in    1      clk       5.0 ns   output word taken when both are high
pix_out_data     out   64     clk       3.5 ns   four output pixels
pix_out_sol      out   1      clk       3.5 ns   word 0 of an output line
pix_out_block    out   1      clk       3.5 ns   word 0 of the first line of a code block,
                                                   section 6
att_valid        in    1      clk       4.5 ns   attitude word valid
att_ready        out   1      clk       4.5 ns   attitude word accepted when both are high
att_data         in    32     clk       4.5 ns   attitude record word
att_start        in    1      clk       4.5 ns   header word of a record
dem_valid        in    1      clk       4.5 ns   DEM word valid
dem_ready        out   1      clk       4.5 ns   DEM word accepted when both are high
dem_data         in    64     clk       4.5 ns   DEM tile word
dem_start        in    1      clk       4.5 ns   header word of a tile
reg_req          in    1      reg_clk   9.0 ns   request level
reg_ack          out   1      reg_clk   9.0 ns   acknowledge level
reg_write        in    1      reg_clk   9.0 ns   1 for a write, 0 for a read
reg_addr         in    8      reg_clk   9.0 ns   register address
reg_wdata        in    32     reg_clk   9.0 ns   write data
reg_rdata        out   32     reg_clk   9.0 ns   read data, valid while reg_ack is high
test_mode        in    1      static             1 in scan test, 0 in function
scan_en          in    1      see 3.3            1 during scan shift, 0 in function; in
                                                   capture on clk and reg_clk with 10.0 ns
scan_in          in    8      see 3.3   10.0 ns  scan chain inputs, shift and capture
scan_out         out   8      see 3.3   10.0 ns  scan chain outputs, shift and capture
================ ===== ====== ========= ======== ==========================================

2.2 Timing margins
------------------

The time left inside the block for each interface is the clock period less
the budget and the setup uncertainty of that clock. The table gives it in the
``func`` mode, and for the scan pins in the ``shift`` mode. It includes the
clock insertion delay to the port flip-flops, so every ready and acknowledge
output comes straight from a flip-flop placed at its pin.

=================== ======== ======== ============= ===========
Interface           Period   Budget   Uncertainty   Inside
=================== ======== ======== ============= ===========
pixel input         10 ns    5.0 ns   0.30 ns       4.70 ns
pix_out_ready       10 ns    5.0 ns   0.30 ns       4.70 ns
pixel output        10 ns    3.5 ns   0.30 ns       6.20 ns
attitude, DEM       10 ns    4.5 ns   0.30 ns       5.20 ns
register port       20 ns    9.0 ns   0.60 ns       10.40 ns
scan, clk chains    40 ns    10.0 ns  0.30 ns       29.70 ns
scan, reg_clk chain 40 ns    10.0 ns  0.60 ns       29.40 ns
=================== ======== ======== ============= ===========

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The two clocks are listed below with their periods in each mode. They have no
phase relation, and every crossing between them lies inside the register
port.

=========== ======= ======= ======= ================= ===============
Clock       func    shift   capture Setup uncertainty Hold uncertainty
=========== ======= ======= ======= ================= ===============
clk         10 ns   40 ns   40 ns   0.30 ns           0.05 ns
reg_clk     20 ns   40 ns   40 ns   0.60 ns           0.05 ns
=========== ======= ======= ======= ================= ===============

3.2 Resets
----------

Both resets assert asynchronously and are released inside the block through a
two-flop synchronizer in their own clock domain, so the logic leaves reset two
edges of its clock after the pin rises. The minimum lengths and the effect of
each reset alone are listed below.

=========== ================== ==========================================================
Reset       Minimum length     Clears
=========== ================== ==========================================================
rst_n       8 clk cycles       line store, line numbers, window, attitude state, both
                               DEM slots, every register (shadow and active), every count,
                               a running memory self-test
reg_rst_n   4 reg_clk cycles   register-port front end in the reg_clk domain only
=========== ================== ==========================================================

While ``rst_n`` is low, and until the logic behind each port is ready again,
``pix_in_ready``, ``att_ready`` and ``dem_ready`` are low, ``pix_out_valid`` is
low and the core executes no register access. An access that the core executed
before the reset can still be acknowledged. ``reg_rst_n`` alone leaves
every core port, the line numbering and every register untouched. While
``reg_rst_n`` is low ``reg_ack`` is low and ``reg_req`` is not sampled. Section
10 gives the outcome of each reset on a transfer in flight.

With ``test_mode`` high both resets bypass their synchronizers and act on the
flip-flops at once. In ``shift`` and ``capture`` each is then an input of its
domain's test clock (``clk`` for ``rst_n``, ``reg_clk`` for ``reg_rst_n``) and
may change only between 0 and 10.0 ns after that clock's rising edge, counted
from its mean arrival at the registers. Recovery and removal are timed
against it at every reset pin.

3.3 Modes
---------

The block has three modes. ``test_mode`` is static in each; ``scan_en`` is
static in ``func`` and ``shift`` and switches in ``capture``. Both clocks run
at 25 MHz in ``shift`` and ``capture``.

======== ========= =========== ======================================================
Mode     scan_en   test_mode   Behaviour
======== ========= =========== ======================================================
func     0         0           normal operation
shift    1         1           eight scan chains shift, SRAMs disabled, reset pins
                               bypass their synchronizers
capture  0, then 1 1           the flip-flops take in the logic's values for one or
                               more capture edges; ``scan_en`` changes within
                               10.0 ns after an edge of each clock, so it is settled
                               at least 30 ns before the capture edge
======== ========= =========== ======================================================

``test_mode`` high disables both ports of every SRAM, the functional port and
the BIST port, so no scan pattern writes or reads the arrays. The capture
registers beside the banks then take in the macros' held outputs, which a
pattern generator treats as unknown. The arrays are tested in ``func`` by the
memory self-test of section 11.

Every flip-flop is on one of the eight chains. Seven chains are clocked by
``clk`` and one by ``reg_clk``, so no chain crosses between the clocks.

4. Streaming handshake
======================

The four streaming ports follow one rule. A word moves in every cycle in which
valid and ready are both high at a rising edge of ``clk``. The source raises
valid without waiting for ready and holds the word and its valid until the
word moves, and the block does the same on the pixel output. The block drives
``pix_in_ready``, ``att_ready`` and ``dem_ready`` from flip-flops, so none of
them depends on an input in the same cycle. Ready may fall in any cycle, including the cycle after a word
has moved, and a source must not assume that a ready seen high will still be
high after the next edge. The start markers (``pix_in_sol``, ``att_start``,
``dem_start``, ``pix_out_sol``, ``pix_out_block``) belong to the word that
they accompany and are valid only with it.

5. Pixel input
==============

5.1 Word format
---------------

A pixel is 16 bits and a word carries four adjacent pixels. Pixel ``4w + i`` of
a line lies in word ``w`` as shown below.

==================== =====================================
Bits                 Field
==================== =====================================
16i + 11 to 16i      value of pixel 4w + i, 12 bits unsigned
16i + 15 to 16i + 12 flags of pixel 4w + i, 4 bits
==================== =====================================

A line is 512 words. ``pix_in_sol`` is high with word 0 of every line and
with no other word.

5.2 Framing
-----------

After ``rst_n`` the block discards words until the first word with
``pix_in_sol``, which becomes word 0 of input line 0. From then on it counts
words 0 to 511 and advances the line number after word 511. A word with
``pix_in_sol`` at a count other than 0, or a word 0 without it, is stored at
its counted place and adds one to FRAMING bits 7:0. The count is not
realigned by the marker.

5.3 Acceptance
--------------

The block accepts up to one word per cycle. ``pix_in_ready`` falls for three
reasons. The write FIFO can fill while the line bank of the current line is
busy with reads, which costs a few cycles in a line. The line store also
holds off the first word of input line ``n`` until line ``n - 8`` lies below
the window of the oldest output line whose ray table is complete and whose
reads are not all issued. When no such line is outstanding, the window of the
last such line counts, and after ``rst_n`` the bottom is line 0. The input can
therefore always reach two lines above the top of the next window, however far
the window advances. Input line numbers, like every line number, wrap modulo
2^16. Finally, a memory self-test request holds ``pix_in_ready`` low while the
request is judged and through the test (section 11.2).

6. Pixel output
===============

Output words have the format of section 5.1, with the flags of a pixel equal
to the OR of the flags of its sixteen source taps. ``pix_out_sol`` is high
with word 0 of every output line. Output lines are numbered from 0 after
``rst_n`` and wrap modulo 2^16. In revision 0x01 ``pix_out_block`` is high
with word 0 of output line ``j`` when ``j mod 16 = 0``. In revision 0x02 it is
high with word 0 of line ``j`` when ``j mod 32`` is a multiple of the period
that BLOCK_LINES gives at the start of line ``j`` (section 9.6), 16 lines
after ``rst_n``.

The block produces one pixel per clock, so ``pix_out_valid`` is high for about
one cycle in four during a line. A line costs 2,048 issue cycles, one empty
slot at its start, one for each other pixel for which a bank needs two reads
(Monoceros-GC block specification, section 8.3), and 4 to 6 cycles between
lines. The interval between two ``pix_out_sol`` words is the cost of the first
line plus the empty slots ahead of pixels 1 to 3 of the second line, less those
of the first. An output line starts when its ray table is written and the top row of
its window has been received. When adjacent rays' column offsets differ by less
than 64 pixels, the source row changes at fewer than 100 pixels of the line,
and the window advances by at most two rows from the line before
(specification, section 8.2), the interval between two ``pix_out_sol`` words
never exceeds 2,500 cycles.

``pix_out_ready`` may be held low for any time. The block then stops issuing
coordinates once its output buffer of at least 24 pixels is committed, and no
word is lost or reordered. Back-pressure slows the line, so it shows in the
line interval.

7. Attitude port
================

7.1 Record format
-----------------

A record is one header word followed by its payload. ``att_start`` is high
with the header and with no other word. The header is laid out as follows.

========= =====================================================
Bits      Field
========= =====================================================
31:28     record type
27:16     ignored
15:0      line tag, the first output line that the record affects
========= =====================================================

The record types and their payloads are listed below. Payload words are
signed Q2.30 (1.0 = 2^30) in the order given.

====== ======= ======== ===============================================
Type   Name    Payload  Payload words
====== ======= ======== ===============================================
1      rate    3        gyro increments x, y, z, radians per sample
2      star    4        measured quaternion w, x, y, z
3      set     4        quaternion w, x, y, z that replaces the estimate
====== ======= ======== ===============================================

7.2 Framing
-----------

After ``rst_n`` words are discarded, without a count, until the first word
with ``att_start``. A header of another type starts a record of unknown length
whose words are discarded up to the next ``att_start``. A word with
``att_start`` inside a record discards the partial record and starts a new
one. A word without ``att_start`` where a header is expected is discarded.
Each of these three cases adds one to FRAMING bits 15:8.

7.3 Timing and effective line
-----------------------------

Every output line ``j`` takes a snapshot of the attitude when its geometry
program starts. That is no earlier than the end of coordinate issue for line
``j - 2``, so the snapshot falls at about the start of output line ``j - 1``.
SNAPSHOT_LINE shows the line of the last snapshot and is 0xFFFF after
``rst_n``. A record has an effective line, and the snapshot of line ``j`` uses
the state after every record of effective line ``j`` or earlier, in arrival
order. The port behaves as follows.

1. A header tagged ``t`` is accepted and then held, with ``att_ready`` low,
   until ``t - 1`` precedes or equals SNAPSHOT_LINE. Its payload is accepted
   after that.
2. The snapshot of line ``j`` waits until every accepted record whose tag
   precedes or equals ``j`` is finished, including payload words still to come.
3. A record whose tag precedes or equals SNAPSHOT_LINE when its header is
   accepted is late. It gets the effective line SNAPSHOT_LINE + 1 and adds one
   to ATT_COUNT bits 31:16.
4. Records are taken in arrival order, so a record tagged far ahead holds every
   record behind it at the port.

Comparisons are modulo 2^16: ``a`` precedes or equals ``b`` when ``(b - a) mod
2^16 < 2^15``. A record tagged ``t`` is never late when its header is offered
before ``pix_out_sol`` of output line ``t - 2`` and no record ahead of it is
held for a later line. A star and a rate record can share one tag. ATT_COUNT
bits 15:0 count applied records.

8. DEM port
===========

8.1 Tile format
---------------

A tile is one header word followed by 1,024 post words. ``dem_start`` is high
with the header only. The header fields are listed below.

========= ====================================================
Bits      Field
========= ====================================================
63:40     origin x, signed whole metres, post column 0
39:16     origin y, signed whole metres, post row 0
15:0      first line, the output line from which the tile applies
========= ====================================================

Post word ``16r + q`` (``q`` = 0 to 15) holds the posts of row ``r`` at columns
``4q`` to ``4q + 3``, post ``4q + i`` in bits ``16i + 15`` to ``16i``. A post is
a signed 16-bit height in whole metres. Post ``(r, c)`` lies at x = origin x +
c * spacing and y = origin y + r * spacing, with the spacing set by POST_SCALE.

8.2 Framing
-----------

Framing follows the attitude port. After ``rst_n`` words are discarded,
without a count, until the first ``dem_start``. A ``dem_start`` inside a tile
discards the partial tile and starts a new one, and a word without
``dem_start`` where a header is expected is discarded. Both add one to FRAMING
bits 23:16.

8.3 Tile switching
------------------

The block has two tile slots. The first complete tile after ``rst_n`` becomes
active at once, whatever its first line. A later tile waits in the other slot
and becomes active at the snapshot of the first line ``j`` for which its first
line precedes or equals ``j``, which frees the old slot. If its first line has
been reached but the tile is still loading, the geometry of that line waits
for it and WAIT_COUNT bits 15:0 add one. The geometry also waits while no tile
is active, so no output line starts after ``rst_n`` until a tile has loaded.

``dem_ready`` is low during ``rst_n``, while no slot is free and no tile is
loading, and while the loader FIFO is nearly full. The next tile therefore
loads only after the switch that frees a slot. A tile takes about 1,025 cycles
to load at full rate and must be complete before the snapshot of its first
line, which is taken while the line before it is output. STATUS shows
``tile_active`` and ``tile_pending``. Like ``pix_in_ready``, ``dem_ready`` is
held low while a memory self-test request is judged and through the test
(section 11.2).

9. Register port
================

9.1 Handshake
-------------

The register port is a four-phase handshake on ``reg_clk``. The phases are
listed below in order.

===== =========================================================================
Phase Pins
===== =========================================================================
A     idle: ``reg_req`` and ``reg_ack`` low
B     the master drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
      ``reg_req``, and holds all four
C     the block raises ``reg_ack`` 8 to 14 ``reg_clk`` cycles after ``reg_req``
      at the rated clocks (10 ns and 20 ns), with ``reg_rdata`` valid for a read.
      At another ``reg_clk`` period of 5 ns or more the handshake is unchanged
      and only its latency differs.
D     the master lowers ``reg_req`` after it has seen ``reg_ack`` high
E     the block lowers ``reg_ack``, and the master may raise ``reg_req`` again
      only after it has seen ``reg_ack`` low
===== =========================================================================

The latency of phase C depends on the phase relation of the clocks. The
access itself takes place in the ``clk`` domain once, between phases B and C.
``reg_rdata`` holds its value while ``reg_ack`` is high. A write to a
read-only or unmapped address changes nothing and is acknowledged, and a read
of an unmapped or write-only address returns 0.

9.2 Register map
----------------

Registers are 32 bits wide, addressed by the 8-bit register number and held in
the ``clk`` domain. The map lists every register with its value after
``rst_n``. Unlisted addresses are unmapped. Fields narrower than 32 bits read
0 in their unused bits, and the unused bits of COMMIT are ignored. Every count
except LINE_COUNT saturates at its largest value, and every count is cleared
only by ``rst_n``.

======= ============== ===== ========== =========== ==============================================
Address Name           Type  Format     Reset       Function
======= ============== ===== ========== =========== ==============================================
0x00    ID             RO    2 fields   0x4D4743nn  31:8 block code 0x4D4743, 7:0 metal revision nn,
                                                    0x01 or 0x02
0x10    LOOK_X0        RW    Q2.30      0           look vector of ray 0, x (body frame)
0x11    LOOK_Y0        RW    Q2.30      0           look vector of ray 0, y
0x12    LOOK_Z0        RW    Q2.30      0           look vector of ray 0, z (towards nadir)
0x13    LOOK_DX        RW    Q2.30      0           look vector step per ray, x
0x14    LOOK_DY        RW    Q2.30      0           look vector step per ray, y
0x15    LOOK_DZ        RW    Q2.30      0           look vector step per ray, z
0x16    POS_X          RW    Q24.8      0           position x at the commit line, metres
0x17    POS_Y          RW    Q24.8      0           position y at the commit line, metres
0x18    VEL_X          RW    Q24.8      0           position step per line, x
0x19    VEL_Y          RW    Q24.8      0           position step per line, y
0x1A    ALTITUDE       RW    Q24.8      0           altitude above the DEM datum
0x1B    NOM_X0         RW    Q24.8      0           nominal cross-track offset of ray 0
0x1C    NOM_DX         RW    Q24.8      0           nominal cross-track step per ray
0x1D    INV_GSD_X      RW    Q8.24      0           pixels per metre across track
0x1E    INV_GSD_Y      RW    Q8.24      0           lines per metre along track
0x1F    POST_SCALE     RW    Q8.24      0           DEM posts per metre
0x20    GAIN_ATT       RW    Q2.30      0           attitude correction gain, legal 0 to 1.0
0x21    GAIN_BIAS      RW    Q2.30      0           gyro bias correction gain, legal 0 to 1.0
0x22    COMMIT         WO    15:0                   output line from which the shadow set applies
0x30    STATUS         RO    bits       0           state bits, section 9.3
0x31    APPLIED_LINE   RO    15:0       0           line at which the last set was applied
0x32    LINE_COUNT     RO    2 x 16     0           15:0 output lines started, 31:16 input lines complete
0x33    GEOM_CYCLES    RO    2 x 16     0           15:0 last program, 31:16 largest since reset
0x34    CLAMP_COUNT    RO    2 x 16     0           15:0 pixels with a clamped tap, 31:16 rays with a post clamp
0x35    ATT_COUNT      RO    2 x 16     0           15:0 records applied, 31:16 late records
0x36    WAIT_COUNT     RO    2 x 16     0           15:0 lines that waited for a tile, 31:16 look clamps
0x37    SNAPSHOT_LINE  RO    15:0       0xFFFF      line of the last snapshot
0x38    FRAMING        RO    3 x 8      0           7:0 pixel, 15:8 attitude, 23:16 DEM framing errors
0x39    ATT_W          RO    Q2.30      0           estimate at the last snapshot, w
0x3A    ATT_X          RO    Q2.30      0           estimate at the last snapshot, x
0x3B    ATT_Y          RO    Q2.30      0           estimate at the last snapshot, y
0x3C    ATT_Z          RO    Q2.30      0           estimate at the last snapshot, z
0x3D    BIAS_X         RO    Q2.30      0           gyro bias after the last applied record, x
0x3E    BIAS_Y         RO    Q2.30      0           gyro bias after the last applied record, y
0x3F    BIAS_Z         RO    Q2.30      0           gyro bias after the last applied record, z
0x40    BLOCK_LINES    RW    1:0        0           code-block period, revision 0x02 only, section 9.6
0x44    MBIST_CONTROL  WO    key                    self-test start, section 9.5
0x45    MBIST_STATUS   RO    bits       0           self-test state and fail bits, section 9.5
0x46    MBIST_FAIL     RO    bits       0           first failure of the last test, section 9.5
======= ============== ===== ========== =========== ==============================================

The registers 0x10 to 0x21 are shadow registers and read back the value last
written. The geometry and the filter use only the active copy, which changes
only as described in section 9.4. ATT_W to ATT_Z read 0 until the first
snapshot, although the estimate itself starts at (1.0, 0, 0, 0). GEOM_CYCLES
counts from the snapshot to the last ray table write. The two fields of
LINE_COUNT are line numbers and wrap modulo 2^16. BLOCK_LINES is not a shadow
register, and it reads back the period in force.

ID bits 7:0 are the metal revision of the layout. The revision is 0x01 for
the base layers of release 1.4, which release 1.3 also reads, and 0x02 for
release 1.4.1, the first change of the metal layers alone on that base. Each
later such change adds one. In revision 0x01 the address 0x40 is unmapped, so
it reads 0 and a write to it changes nothing. Software that tells the block
by its identifier compares bits 31:8 only.

9.3 STATUS
----------

The STATUS bits are listed below. Bits 31:6 read 0.

===== ================ ==========================================================
Bit   Name             Meaning
===== ================ ==========================================================
0     commit_pending   a COMMIT was accepted and its line has not been reached
1     write_dropped    sticky, a write to 0x10 to 0x22 was ignored (section 9.4), or in
                       revision 0x02 a write to BLOCK_LINES was dropped because an
                       output line was active (section 9.6)
2     tile_active      a DEM tile is active
3     tile_pending     a tile is loading, or is loaded and not yet active
4     geometry_busy    a geometry program is running
5     line_active      an output line is being resampled
===== ================ ==========================================================

9.4 Commit
----------

A COMMIT write with line ``c`` marks the shadow set pending. At the snapshot of
the first line ``j`` for which ``c`` precedes or equals ``j``, the whole shadow
set is copied to the active set, APPLIED_LINE becomes ``j``, the position
restarts from POS_X and POS_Y, and ``commit_pending`` clears. A commit for a
line that has already passed is applied at the next snapshot. The new set is
used by the geometry of line ``j`` and every later line, and by every attitude
record of effective line ``j + 1`` or later. While a commit is pending, writes
to 0x10 to 0x22 are acknowledged, change nothing and set ``write_dropped``.

9.5 Memory self-test registers
------------------------------

A write of 0x4D42_0001 to MBIST_CONTROL requests a memory self-test, which is
accepted or refused as section 11.2 describes. Any other value written to
MBIST_CONTROL is acknowledged and ignored. The test reports through
MBIST_STATUS and MBIST_FAIL, which name the SRAMs by the macro numbers below.

===== ================
Macro SRAM
===== ================
0     line bank 0
1     line bank 1
2     line bank 2
3     line bank 3
4     DEM bank 0
5     DEM bank 1
===== ================

The MBIST_STATUS bits are listed below. Bits 7:3 and 31:14 read 0.

===== ========= ======================================================================
Bit   Name      Meaning
===== ========= ======================================================================
0     busy      a request is being judged or a test is running
1     done      set when the last accepted test completes, cleared by an accepted start
2     refused   sticky, a request was refused since ``rst_n``
13:8  fail      bit ``8 + n`` is set when macro ``n`` failed in the last test, cleared
                by an accepted start
===== ========= ======================================================================

MBIST_FAIL holds the first mismatch of the last test and is cleared by an
accepted start. If several macros fail first in the same cycle, it holds the
lowest-numbered one. Its fields are listed below, and the other bits read 0.

====== ========= ===========================================================
Bits   Name      Meaning
====== ========= ===========================================================
31     valid     a mismatch was found
26:24  macro     macro of the first mismatch
19:16  element   its march element, 0 to 12, numbered as in the Monoceros-GC
                 block specification, section 11.2
9:0    address   its word address
====== ========= ===========================================================

A test has passed when MBIST_STATUS shows ``busy`` clear, ``done`` set and no
fail bit set. Both registers keep the result until the next accepted start or
``rst_n``.

9.6 Code-block period
---------------------

BLOCK_LINES (0x40) sets how often ``pix_out_block`` marks an output line.
The compressor tiles the corrected image into code cubes whose edge along
track is 8, 16 or 32 lines, and it starts a cube at each marked line. The
thesis "DCT Based SPIHT Architecture for Hyperspectral Image Data
Compression" uses DCT code cubes of 8 x 8 x 8 and 16 x 16 x 16 and DWT code
cubes of 32 x 32 x 32 (abstract and section 3.3, and section 4.3 with its
Figures 4.5 and 4.6), while revision 0x01 marks every 16th line only.

The register belongs to revision 0x02, together with the fifth bit of the
line count, the wider meaning of ``write_dropped`` and the ID value
0x4D47_4302. Revision 0x01 has a fixed period of 16 lines, leaves 0x40
unmapped and reads ID as 0x4D47_4301. The register's bits are listed below.

===== ======== ====== ====== ===============================================
Bits  Name     Access Reset  Meaning
===== ======== ====== ====== ===============================================
1:0   PERIOD   RW     0      code-block period, table below
31:2           RO     0      read 0, writes ignored
===== ======== ====== ====== ===============================================

Every value of PERIOD reads back as written. The periods are listed below.

======= =================== ======================================
PERIOD  Marked lines        Note
======= =================== ======================================
0       every 16th          value after ``rst_n``, as revision 0x01
1       every 8th
2       every 32nd
3       every 16th          marked as with 0, reads back 3
======= =================== ======================================

Output line ``k`` is numbered from 0 by the output lines started since
``rst_n``, and a line starts when STATUS.line_active rises for it. Line ``k``
carries ``pix_out_block`` on word 0 when ``k mod 32`` is a multiple of the
period in force at its start. At PERIOD 0 the marks are those of revision
0x01. A change of PERIOD does not restart the count, so a change from 16 to
8 lines made before line 41 starts gives the next mark at line 48.

A write to BLOCK_LINES is judged in the ``clk`` cycle in which the core
performs the access (section 9.1, between phases B and C). It is accepted
only if ``line_active`` is low in that cycle, and then applies from the next
line to start. A write while ``line_active`` is high is acknowledged,
changes nothing and sets ``write_dropped``. The outcome of every write can
therefore be seen at the register port, in the value read back and in
``write_dropped``. Since ``write_dropped`` is sticky, the read-back decides
when the flag was already set.

BLOCK_LINES is not in the shadow set. A COMMIT does not copy it, a pending
commit does not hold it, and a snapshot neither reads nor writes it. In
sustained traffic ``line_active`` is low for only a few cycles between
lines, so a write made then is normally dropped. Software changes the period
with the pixel source stopped, as the Monoceros-GC block specification,
section 12.6, and the integration notes, section 12.1, give it, or before the
source starts after ``rst_n``, when no line is active.

``rst_n`` sets PERIOD to 0 and the line count to 0. ``reg_rst_n`` alone
changes neither. Section 10 gives the outcome of each reset on a write in
flight.

10. Ordering and resets
=======================

10.1 Requests on one resource
-----------------------------

Wherever two requests can meet on one register, memory or record, the outcome
is given below. Where the order is free, neither request can change what the
other one reads or writes, and only the timing differs.

============================================ ===============================================================
Requests that meet                           Outcome
============================================ ===============================================================
configuration write and a geometry or filter The geometry and the filter read only the active set, which
read of the same register                    changes only at a snapshot with a commit. The order is free.
configuration write while a commit is        The write is ignored and sets ``write_dropped``.
pending
configuration write in the cycle of the      The snapshot acts first. The commit is then no longer pending,
snapshot that applies a commit               so the write lands in the shadow set and is not part of the set
                                             just copied.
COMMIT in the cycle of a snapshot            The snapshot acts first, so the commit is applied at the next
                                             snapshot. APPLIED_LINE reports the line in every case.
register read of a value that changes in     The read returns the value before or after the change. Each
the same cycle                               register is read whole, but ATT_W to ATT_Z are four reads and
                                             can span two snapshots. SNAPSHOT_LINE read before and after
                                             shows whether they did.
DEM load and a geometry lookup in one bank   The lookup goes first and the word waits in the loader FIFO,
                                             which can lower ``dem_ready``. The loader writes only the free
                                             slot and the geometry reads only the active one, so the order
                                             is free.
line write and a tap read in one line bank   The read goes first and the word waits in the write FIFO, which
                                             can lower ``pix_in_ready``. The hold-off of section 5.3 keeps
                                             every write away from the rows in use, so the order is free.
attitude header and the snapshot of a line   Section 7.3 applies. A header accepted in the cycle of the
                                             snapshot of line ``j`` is compared with the new SNAPSHOT_LINE
                                             ``j``, so a record tagged ``j`` or earlier is late.
DEM tile and the snapshot of its first line  A tile whose header has been accepted is always used from its
                                             first line, waiting if it is still loading. Whether WAIT_COUNT
                                             counts a wait of a few cycles depends on timing. A tile whose
                                             header is accepted after the snapshot of its first line is used
                                             from the next snapshot.
self-test request and a pixel or DEM word    The word moves as usual and counts as moved, so the request is
that moves in the first cycle in which the   refused and sets ``refused``. ``pix_in_ready`` and ``dem_ready``
request is judged (section 11.2)             are low for exactly one cycle, the next. A word that moved in an
                                             earlier cycle refuses the request without lowering them.
self-test request during a test              The request is refused and sets ``refused``. The running test,
                                             its result and the ready outputs are not affected.
self-test request and an attitude word       Attitude words do not count, so the request is judged on the
                                             pixel and DEM ports alone. ``att_ready`` is not affected, and
                                             records are taken as usual before, during and after the test.
register access during a self-test           Every register is read and written as usual. MBIST_STATUS shows
                                             ``busy``, and its fail bits and MBIST_FAIL show the failures
                                             found so far. They give the result of the test from the cycle
                                             after ``busy`` clears.
BLOCK_LINES write and the start of an output The outcome is given by ``line_active`` in the cycle of the
line (revision 0x02)                         write's access. Low, the write is accepted, and a line that starts
                                             in the next cycle or later uses the new period. High, the write is
                                             dropped and sets ``write_dropped``, and the line keeps the period
                                             in force at its start. Neither cycle is seen at the pins, so the
                                             master reads BLOCK_LINES and STATUS for the outcome (section 9.6).
BLOCK_LINES write and a COMMIT, a pending    BLOCK_LINES is not in the shadow set, and neither the commit nor
commit or a snapshot                         the snapshot reads or writes it. The order is free.
BLOCK_LINES write and the mark of a line     The mark of a line is fixed by the period in force at its start,
already started                              and an accepted write finds no line active. The order is free.
============================================ ===============================================================

10.2 Reset of the core alone
----------------------------

The outcome of ``rst_n`` alone on a transfer in flight is listed by port. A
register access is listed by the phases of section 9.1.

======================== ==========================================================================
Port or phase            Outcome of rst_n alone
======================== ==========================================================================
pixel input              Accepted words of the current line are lost. After the release the block
                         discards words until the next ``pix_in_sol``, which starts input line 0.
pixel output             ``pix_out_valid`` falls at once, so a word offered but not taken is
                         withdrawn. The next output word is word 0 of output line 0.
attitude port            A partial record is lost. Words are discarded, uncounted, until the next
                         ``att_start``. The estimate restarts from (1.0, 0, 0, 0) with zero bias.
DEM port                 A partial tile is lost, both slots are freed and no tile is active. Words
                         are discarded, uncounted, until the next ``dem_start``.
register, phase B        The access is executed once and then acknowledged, either before the reset,
                         which clears its effect, or after the release on the reset state. A
                         read-back shows which.
register, phase C        The access was executed before the reset, which cleared its effect, and is
                         not executed again. ``reg_ack`` stays high until the master lowers
                         ``reg_req``.
register, phases D and E ``reg_ack`` falls once the reset has cleared the core acknowledge. The
                         access is complete and its effect is cleared by the reset.
memory self-test         A running test stops at once, and MBIST_STATUS and MBIST_FAIL read 0. The
                         arrays keep test data, which the block does not read before it writes the
                         words again. A request cut in phase B is executed once, either before
                         the reset, which stops the test and clears MBIST_STATUS and MBIST_FAIL,
                         or after the release on the reset state, where it is accepted unless a
                         pixel or DEM word moves first.
code-block period        PERIOD returns to 0 and the line count to 0, so output line 0 after the
                         release is marked and the period is 16 lines. A BLOCK_LINES write cut in
                         phase B is executed once, either before the reset, which clears its
                         effect, or after the release on the reset state, where no line is active,
                         so it is accepted.
======================== ==========================================================================

A COMMIT executed on the reset state leaves the zero shadow set pending, and
configuration writes are then dropped until its line is reached. A master that
sees SNAPSHOT_LINE at 0xFFFF after an access has met a core reset should
therefore read STATUS before it writes the configuration again.

10.3 Reset of the register port alone
-------------------------------------

``reg_rst_n`` alone lowers ``reg_ack`` and the request level at once in every
phase. An access cut in phase B or C may or may not have been executed in the
core, and a read returns nothing. The master repeats a cut write after the
release. A repeated configuration write is harmless. A repeated COMMIT whose
first copy was executed is ignored and sets ``write_dropped`` while that
commit is pending, and is scheduled again if the first copy has already been
applied. The core ports, the line numbering and every register are not
affected.

A memory self-test is not affected by ``reg_rst_n`` either. A request cut in
phase B or C may already have been executed and started a test, so the master
reads MBIST_STATUS before it repeats the request. A repeat that meets the
running test is refused, sets ``refused`` and leaves the test as it is.

PERIOD and the line count are not affected by ``reg_rst_n`` either. A
BLOCK_LINES write cut in phase B or C may or may not have been executed, so
the master reads BLOCK_LINES back and writes it again, with the pixel source
stopped, if the value differs.

The core can need 3 ``clk`` cycles to lower the acknowledge of a cut access,
and the port requests again no earlier than 6 ``reg_clk`` cycles after
``reg_rst_n`` falls. The minimum length of 4 ``reg_clk`` cycles therefore
holds for a ``reg_clk`` period of 5 ns or more, which the specified 20 ns
meets. A faster ``reg_clk`` needs a longer reset.

10.4 Access after a reset
-------------------------

A transfer may be offered in the first cycle after either reset ends. On the
streaming ports the block raises ready at the third rising edge of ``clk``
after ``rst_n`` rises, and the word moves then. ``reg_req`` is a level, so a
request raised while the register port is still in reset is taken as soon as
it leaves reset, and a request that reaches the core in the first cycle after ``rst_n``
is executed on the reset state. A self-test request executed then is judged
like any other, and is refused if a pixel or DEM word moves in its cycle.

11. Memory self-test
====================

11.1 Test
---------

The block tests its six SRAMs with a built-in self-test that reaches every
cell through each macro's BIST port. One request runs a March C- pass with a
solid and with a checkerboard data background on all six macros at once,
followed by one element that checks the bit mask. The elements and the
compare are defined in the Monoceros-GC block specification, sections 11.1
and 11.2. A test runs in ``func`` at the functional clocks, and is started
and read through the register port (section 9.5).

With ``test_mode`` high both ports of every macro are disabled (section 3.3).
A test that runs while ``test_mode`` is high reads the macros' held outputs
and fails: ``done`` and all six fail bits are set, and MBIST_FAIL names
address 0.

11.2 Start and ready outputs
----------------------------

A request is accepted only if no test is running or being started, and no
pixel word and no DEM word has moved since ``rst_n``. Every word counts, also
one that the block discards before the first ``pix_in_sol`` or
``dem_start``. Attitude words do not count. A request that is not accepted
sets ``refused`` and changes nothing else.

The request is judged over two ``clk`` cycles, as the Monoceros-GC block
specification, section 11.3, states, and the ready outputs can fall only from
the second. The outcome at the pins is listed below.

=============================================== ========= ========================================
Case                                            Request   ``pix_in_ready`` and ``dem_ready``
=============================================== ========= ========================================
a test is running, or a word moved before the   refused   not affected
first cycle
a word moves in the first cycle                 refused   low for exactly one cycle, the second
no word moved                                   accepted  low from the second cycle for 22,535
                                                          cycles in all
=============================================== ========= ========================================

Because both ready outputs come from flip-flops, a word that moves in the
first cycle was offered while they were still high, and no word can move in
the second. In the cycle after the last of the 22,535 cycles, ``busy`` is
clear, ``done`` is set, the result is in MBIST_STATUS and MBIST_FAIL, and both
ready outputs are high again.

During a test the attitude port, the register port and every register keep
working. The line store and the DEM store hold no line and no tile, as after
``rst_n``, so the geometry waits for a tile and no output word is produced.
After the test the arrays hold test data and both stores are still empty, so
the pixel and DEM ports take their first words as after ``rst_n``. A further
request is accepted by the same rule while no word has moved.

11.3 Procedure
--------------

Software, or a tester at wafer test, runs the memory self-test as follows.

1. Stop the pixel and DEM sources (valid low).
2. Apply ``rst_n`` (section 3.2).
3. Write 0x4D42_0001 to MBIST_CONTROL.
4. Read MBIST_STATUS until ``busy`` is clear. ``done`` with no fail bit set
   is a pass, and MBIST_FAIL locates a failure. ``refused`` means that a word
   moved first, and the procedure is repeated from step 1.
5. Write the configuration and restart the sources.

A source that keeps sending gets the request refused, and the line store and
the DEM store are not corrupted.
