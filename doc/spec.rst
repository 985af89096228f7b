.. ===========================================================================
.. spec.rst -- Monoceros-GC block specification
.. ===========================================================================

================================
Monoceros-GC block specification
================================

1. Design
=========

Monoceros-GC corrects the geometry of one 2,048-pixel swath segment of a
pushbroom imager. It keeps an attitude estimate from gyro samples and
star-tracker quaternions, computes for every output line where each output
pixel lies in the input image, and resamples the input with a 4x4 cubic
kernel at one output pixel per clock. The block is flat, built in IHP SG13G2
and closed at 100 MHz at the slow corner (1.08 V, 125 C). It holds six
RM_IHPSG13_1P_1024x64_c2_bm_bist SRAMs: four line banks and two DEM banks.
The level, the top module and the sign-off configuration are named
``monoceros_gc``.

The block runs on two clocks. ``clk`` (100 MHz) clocks everything except the
register-port front end, which runs on ``reg_clk`` (50 MHz). The two clocks
are asynchronous.

This specification covers metal revisions 0x01 and 0x02 of the release 1.4
base layers. Revision 0x02 (release 1.4.1) makes the code-block period of the
pixel output a register field (section 12). Everything else is common to both
revisions.

1.1 Units
---------

The units below are each one module in its own file.

============== ================================================================ ============
Unit           Function                                                         Clock
============== ================================================================ ============
line_store     input framing, write FIFO, four line banks, line bookkeeping     clk
coord_interp   ray table, per-pixel source coordinates, line window, issue      clk
tap_fetch      bank requests, word tags, two-word window per bank               clk
tap_network    read-data capture at each bank, row rotation, column select      clk
resampler      32-phase coefficients, vertical and horizontal pass, clamp       clk
pix_out        output buffer, word packing, line start, block mark              clk
geometry       sequenced program on one shared multiplier, ray table writes     clk
dem_store      tile loader, two DEM banks, bilinear post fetch                  clk
att_filter     record parser, propagation, correction, renormalization          clk
reg_port       handshake front end, crossing, configuration and status          reg_clk, clk
mbist_ctrl     memory self-test sequencer, start rules, status, first failure   clk
mbist_collar   one per SRAM: BIST-port drive, expected data, compare, fail bit  clk
============== ================================================================ ============

SRAMs, clock gates, synchronizers and reset synchronizers sit behind the
wrappers ``sram_1024x64``, ``clock_gate``, ``sync_2ff`` and ``reset_sync``.

The sizing parameter ``KERNEL_COLUMNS`` is the number of kernel columns that
the resampler evaluates per clock. It is 4 (16 vertical multipliers, one pixel
per clock).

2. Numeric conventions
======================

2.1 Formats
-----------

All arithmetic values are two's complement. A format Qm.n has m integer bits
including the sign and n fraction bits. The table lists the formats used.

================= =========== ============== ==========================================
Quantity          Format      Width (bits)   Unit
================= =========== ============== ==========================================
quaternion        Q2.30       32             1.0 = 2^30
rotation entry    Q2.30       32             1.0 = 2^30
look vector       Q2.30       32             body frame, z towards nadir
gyro increment    Q2.30       32             rad per sample
gyro bias         Q2.30       32             rad per sample
filter gain       Q2.30       32             legal range 0 to 1.0
reciprocal        Q3.29       32             1.0 = 2^29
ray ratio         Q2.30       32             tangent of the ray in x or y
ground position   Q24.8       32             metres, local tangent plane
altitude          Q24.8       32             metres above the DEM datum
height            Q24.8       32             metres (posts are whole metres)
post coordinate   Q8.8        16             DEM post spacings
scale factor      Q8.24       32             posts or pixels per metre
ray offset        Q11.5       16             pixels, 1/32 resolution
source line       Q16.5       21             lines, 1/32 resolution, modulo 2^16
source column     Q13.5       18             pixels, 1/32 resolution
================= =========== ============== ==========================================

2.2 Operations
--------------

The geometry and the attitude filter use three operations. ``sat32(x)``
clamps an integer to -2^31 to 2^31 - 1. ``mulsh(a, b, s)`` is
``sat32(floor(a * b / 2^s))``, where the product is exact and the floor is
towards minus infinity (an arithmetic right shift). ``add(a, b)`` is
``sat32(a + b)``, and ``sub(a, b)`` is ``sat32(a - b)``. Every sum and
product of these two units uses them unless a rule below says otherwise, so
the model and the RTL agree bit for bit. A sum of three terms is formed
exactly and saturated once.

Comparisons of line numbers and tags are modulo 2^16: ``a`` precedes or equals
``b`` when ``(b - a) mod 2^16 < 2^15``, and ``a`` precedes ``b`` when it precedes
or equals ``b`` and is not equal to it. ``max`` and ``min`` of line numbers
follow the same order.

Within one cycle a snapshot acts first: a register write, a COMMIT or an
attitude header that is accepted in the cycle of the snapshot of line ``S``
is treated as arriving after that snapshot.

3. Interfaces
=============

3.1 Ports
---------

The table lists every port of ``monoceros_gc``. Directions are seen from the
block. All interface signals are synchronous to the clock named.

================ ===== ====== ======== ========================================
Port             Dir   Width  Clock    Function
================ ===== ====== ======== ========================================
clk              in    1               core clock, 100 MHz
rst_n            in    1               core reset, active low, asynchronous
reg_clk          in    1               register-port clock, 50 MHz
reg_rst_n        in    1               register-port reset, active low
pix_in_valid     in    1      clk      input word valid
pix_in_ready     out   1      clk      input word accepted when both high
pix_in_data      in    64     clk      four input pixels
pix_in_sol       in    1      clk      first word of an input line
pix_out_valid    out   1      clk      output word valid
pix_out_ready    in    1      clk      output word taken when both high
pix_out_data     out   64     clk      four output pixels
pix_out_sol      out   1      clk      first word of an output line
pix_out_block    out   1      clk      first word of a code-block line
att_valid        in    1      clk      attitude word valid
att_ready        out   1      clk      attitude word accepted
att_data         in    32     clk      attitude record word
att_start        in    1      clk      first word of an attitude record
dem_valid        in    1      clk      DEM word valid
dem_ready        out   1      clk      DEM word accepted
dem_data         in    64     clk      DEM tile word
dem_start        in    1      clk      first word of a DEM tile
reg_req          in    1      reg_clk  request level
reg_ack          out   1      reg_clk  acknowledge level
reg_write        in    1      reg_clk  1 for a write, 0 for a read
reg_addr         in    8      reg_clk  register address
reg_wdata        in    32     reg_clk  write data
reg_rdata        out   32     reg_clk  read data, valid while reg_ack is high
test_mode        in    1               scan test mode, 0 in function
scan_en          in    1               scan shift enable, 0 in function
scan_in          in    8               scan chain inputs
scan_out         out   8               scan chain outputs
================ ===== ====== ======== ========================================

A word moves on a valid/ready port in every cycle in which valid and ready are
both high at the rising edge of ``clk``. A source holds a word and its valid
until it moves. Every ready and acknowledge output comes from a flip-flop.

3.2 Pixel words
---------------

A pixel is 16 bits: a 12-bit value in bits 11:0 and four flag bits in bits
15:12. A word carries four adjacent pixels, pixel ``4w + i`` of the line in bits
``16i + 15`` to ``16i``. A line is 512 words (2,048 pixels), and
``pix_in_sol`` is asserted with word 0 of every line.

After ``rst_n`` the line store discards words until the first word with
``pix_in_sol``, which starts input line 0. From then on words are counted 0 to
511 and the line number advances after word 511. A word with ``pix_in_sol`` at
a count other than 0, or a word 0 without it, is stored as counted and adds one
to the framing error count (register FRAMING).

Output words use the same layout. ``pix_out_sol`` is asserted with word 0 of
every output line. In revision 0x01 ``pix_out_block`` is asserted with word 0
of every output line ``j`` for which ``j mod 16 = 0``. In revision 0x02 the
period is set by BLOCK_LINES and is 16 lines after ``rst_n`` (section 12.3).
Output lines are numbered from 0 after ``rst_n``.

3.3 Attitude records
--------------------

An attitude record is a header word followed by its payload. ``att_start`` is
asserted with the header and with no other word. The header holds the record
type in bits 31:28 and the line tag in bits 15:0. Bits 27:16 are ignored.

====== ========== ============== ================================================
Type   Name       Payload words  Payload
====== ========== ============== ================================================
1      rate       3              gyro increments x, y, z (Q2.30 rad per sample)
2      star       4              measured quaternion w, x, y, z (Q2.30)
3      set        4              quaternion w, x, y, z that replaces the estimate
====== ========== ============== ================================================

A header of any other type starts a record of unknown length: it is
discarded at once, with its words up to the next ``att_start``, and counts
once in FRAMING. A word with
``att_start`` inside a record ends that record, which is discarded and
counted, and starts a new one. A word without ``att_start`` where a header is
expected is discarded and counted. After ``rst_n`` words are discarded until
the first ``att_start``, without being counted.

3.4 DEM tiles
-------------

A DEM tile is a header word followed by 1,024 post words. ``dem_start`` is
asserted with the header only. The header holds:

========= ====================================================
Bits      Field
========= ====================================================
63:40     origin x, signed whole metres (post column 0)
39:16     origin y, signed whole metres (post row 0)
15:0      first line, the output line from which the tile applies
========= ====================================================

Post word ``16r + c/4`` (integer division) holds the four posts of row ``r``
starting at column ``4 * (c/4)``, post ``c mod 4`` in bits ``16 (c mod 4) + 15``
to ``16 (c mod 4)``. A post is a signed 16-bit height in whole metres. Post
``(r, c)`` lies at ground position x = origin x + c * spacing, y = origin y +
r * spacing, where the spacing is set by POST_SCALE.

Framing follows the attitude port. A word with ``dem_start`` inside a tile
discards the partial tile (counted in FRAMING) and starts a new one, words
without ``dem_start`` where a header is expected are discarded and counted,
and after ``rst_n`` words are discarded uncounted until the first
``dem_start``.

3.5 Register port
-----------------

The register port is a four-phase handshake on ``reg_clk``. The master drives
``reg_write``, ``reg_addr`` and ``reg_wdata`` and then raises ``reg_req``,
holding all of them until it sees ``reg_ack`` high. The block raises
``reg_ack`` when the access is done, with ``reg_rdata`` valid for a read, and
lowers it after the master lowers ``reg_req``. The master may raise
``reg_req`` again only after it has seen ``reg_ack`` low. An access takes 8 to
14 ``reg_clk`` cycles from ``reg_req`` to ``reg_ack`` at the rated clocks (10 ns
and 20 ns), depending on the phase of the clocks. At another ``reg_clk`` period
of 5 ns or more the handshake is unchanged and only its latency differs.

4. Registers
============

Registers are 32 bits wide and addressed by the 8-bit register number. A
write to a read-only or unmapped address changes nothing and is
acknowledged. A read of an unmapped or write-only address returns 0. All
registers are in the ``clk`` domain and are cleared by ``rst_n`` alone.

4.1 Register map
----------------

The configuration registers 0x10 to 0x21 are shadow registers. A write to
COMMIT schedules the copy of the whole shadow set into the active set, which
is what the geometry and the attitude filter use.

======= ============== ===== ========== ===============================================
Address Name           Type  Format     Function
======= ============== ===== ========== ===============================================
0x00    ID             RO               0x4D47_4301 in revision 0x01, 0x4D47_4302 in 0x02:
                                        31:8 block code, 7:0 metal revision (4.4)
0x10    LOOK_X0        RW    Q2.30      look vector of ray 0, x
0x11    LOOK_Y0        RW    Q2.30      look vector of ray 0, y
0x12    LOOK_Z0        RW    Q2.30      look vector of ray 0, z
0x13    LOOK_DX        RW    Q2.30      look vector step per ray, x
0x14    LOOK_DY        RW    Q2.30      look vector step per ray, y
0x15    LOOK_DZ        RW    Q2.30      look vector step per ray, z
0x16    POS_X          RW    Q24.8      position x at the commit line
0x17    POS_Y          RW    Q24.8      position y at the commit line
0x18    VEL_X          RW    Q24.8      position step per line, x
0x19    VEL_Y          RW    Q24.8      position step per line, y
0x1A    ALTITUDE       RW    Q24.8      altitude above the datum
0x1B    NOM_X0         RW    Q24.8      nominal cross-track offset of ray 0
0x1C    NOM_DX         RW    Q24.8      nominal cross-track step per ray
0x1D    INV_GSD_X      RW    Q8.24      pixels per metre across track
0x1E    INV_GSD_Y      RW    Q8.24      lines per metre along track
0x1F    POST_SCALE     RW    Q8.24      posts per metre
0x20    GAIN_ATT       RW    Q2.30      attitude correction gain
0x21    GAIN_BIAS      RW    Q2.30      gyro bias correction gain
0x22    COMMIT         WO    15:0       output line from which the shadow set applies
0x30    STATUS         RO               see 4.2
0x31    APPLIED_LINE   RO    15:0       line at which the last set was applied
0x32    LINE_COUNT     RO               15:0 output lines started, 31:16 input lines complete
0x33    GEOM_CYCLES    RO               15:0 last program, 31:16 largest since reset
0x34    CLAMP_COUNT    RO               15:0 pixels clamped, 31:16 rays with a post clamp
0x35    ATT_COUNT      RO               15:0 records applied, 31:16 late records
0x36    WAIT_COUNT     RO               15:0 lines that waited for a tile, 31:16 look clamps
0x37    SNAPSHOT_LINE  RO    15:0       line of the last snapshot (0xFFFF before the first)
0x38    FRAMING        RO               7:0 pixel, 15:8 attitude, 23:16 DEM framing errors
0x39    ATT_W          RO    Q2.30      estimate at the last snapshot, w
0x3A    ATT_X          RO    Q2.30      estimate at the last snapshot, x
0x3B    ATT_Y          RO    Q2.30      estimate at the last snapshot, y
0x3C    ATT_Z          RO    Q2.30      estimate at the last snapshot, z
0x3D    BIAS_X         RO    Q2.30      gyro bias after the last applied record, x
0x3E    BIAS_Y         RO    Q2.30      gyro bias after the last applied record, y
0x3F    BIAS_Z         RO    Q2.30      gyro bias after the last applied record, z
0x40    BLOCK_LINES    RW    1:0        code-block period, revision 0x02 only (12.2)
0x44    MBIST_CONTROL  WO               0x4D42_0001 starts a memory self-test (11.3)
0x45    MBIST_STATUS   RO               self-test state and fail bits (11.4)
0x46    MBIST_FAIL     RO               first failure of the last test (11.4)
======= ============== ===== ========== ===============================================

Every count except LINE_COUNT saturates at its largest value, and the two
fields of LINE_COUNT wrap modulo 2^16 as line numbers do. The counts are
cleared by ``rst_n`` only. Note that with zero column offsets pixels 0, 2,046
and 2,047 clamp a column in every line. RW registers read back the shadow
value, except BLOCK_LINES, which is not a shadow register and reads back the
period in force. Every register is 0 after ``rst_n`` (ATT_W to ATT_Z included,
until the first snapshot) except ID and SNAPSHOT_LINE. The wait of the first
program after ``rst_n`` for its first tile counts in WAIT_COUNT bits 15:0.

4.2 STATUS
----------

The STATUS bits are listed below.

===== ================ ==========================================================
Bit   Name             Meaning
===== ================ ==========================================================
0     commit_pending   a COMMIT was written and its line has not been reached
1     write_dropped    sticky: a configuration or COMMIT write was ignored (4.3),
                       or in revision 0x02 a BLOCK_LINES write was dropped because
                       an output line was active (12.4)
2     tile_active      a DEM tile is active
3     tile_pending     a tile is loading, or is loaded and not yet active
4     geometry_busy    the geometry program is running
5     line_active      an output line is being resampled
===== ================ ==========================================================

4.3 Commit rules
----------------

A COMMIT write with line ``c`` marks the shadow set pending. At the snapshot of
the first line ``j`` for which ``c`` precedes or equals ``j``, the shadow set is
copied into the active set, APPLIED_LINE is set to ``j`` and the pending bit
clears. A commit for a line that has already passed is therefore applied at the
next snapshot. While a commit is pending, writes to 0x10 to 0x22 are
acknowledged but ignored, and they set ``write_dropped``. This keeps a
committed set from tearing.

The active set is used by the geometry of line ``j`` and every later line, and
by every attitude record applied after the snapshot of line ``j`` (effective
line ``j + 1`` and later).

4.4 Metal revision
------------------

ID bits 7:0 hold the metal revision of the layout, and bits 31:8 the block
code 0x4D4743. The revision is 0x01 for the base layers of release 1.4, and
release 1.3 reads the same value, so both releases behave identically at
every port. Each change of the metal layers alone on the 1.4 base layers
increments it. Each bit comes from a tie cell of its own, with the opposite
tie cell beside it, so that such a change can rewrite any bit by metal.
Revision 0x02 (release 1.4.1, section 12) is the first such change. It
connects bits 0 and 1 to the opposite cells of their pairs, so ID reads
0x4D47_4302.

5. Attitude filter
==================

5.1 State
---------

The state is the quaternion estimate ``q = (w, x, y, z)`` and the gyro bias
``b = (bx, by, bz)``. After ``rst_n``, ``q = (2^30, 0, 0, 0)`` and ``b = 0``.
The quaternion product ``a (x) c`` of ``a = (aw, ax, ay, az)`` and ``c = (cw, cx,
cy, cz)`` is::

    w = aw cw - ax cx - ay cy - az cz
    x = aw cx + ax cw + ay cz - az cy
    y = aw cy - ax cz + ay cw + az cx
    z = aw cz + ax cy - ay cx + az cw

In the filter every product is ``mulsh(., ., 30)`` and each component is one
sum of its (up to four) products, formed exactly and saturated once.

5.2 Rate record
---------------

For gyro increments ``g = (gx, gy, gz)``:

1. ``h_i = floor(sub(g_i, b_i) / 2)`` for each axis.
2. ``d = q (x) (0, hx, hy, hz)``, with the products above (terms in ``cw``
   vanish).
3. ``q_i = add(q_i, d_i)``.
4. Renormalize ``q`` (5.4).

5.3 Star and set records
------------------------

For a measured quaternion ``m``:

1. ``e = conj(q) (x) m``, where ``conj(q) = (w, -x, -y, -z)``.
2. If ``e_w < 0``, every component of ``e`` is negated (``sat32(-e_i)``). A
   star tracker may send either sign of the same attitude, and without this
   rule the gains would drive the estimate away from the measurement.
3. ``c_i = mulsh(GAIN_ATT, e_i, 30)`` for the vector part.
4. ``d = q (x) (0, cx, cy, cz)`` and ``q_i = add(q_i, d_i)``.
5. ``b_i = sub(b_i, mulsh(GAIN_BIAS, e_i, 30))`` for the vector part.
6. Renormalize ``q`` (5.4).

A set record replaces ``q`` with ``m`` and leaves ``b`` unchanged, without
renormalization.

5.4 Renormalization
-------------------

``n = sat32(w*w + x*x + y*y + z*z)`` with each square ``mulsh(., ., 30)``,
``s = sat32(floor((3 * 2^30 - n) / 2))`` formed at full width, and then
``q_i = mulsh(q_i, s, 30)``. This is the first-order form of ``q / |q|``.
Gains from 0 to 1.0 keep ``n`` within range, with ``n`` saturating only at a
gain of exactly 1.0 on an error of 90 degrees.

5.5 Record timing
-----------------

Each record has an effective line: the snapshot of line ``j`` uses the state
after every record of effective line ``j`` or earlier, applied in arrival
order.

A header tagged ``t`` is accepted into the filter and then held, with
``att_ready`` low, until the snapshot of line ``t - 1`` has been taken. The
snapshot of line ``j`` waits until the filter has finished every record that it
holds whose tag precedes or equals ``j``, including payload words still to
come. A record offered before the snapshot of line ``t`` has been taken therefore
gets effective line ``t``, provided the records ahead of it allow. A record whose tag
precedes or equals the last snapshot line ``S`` when its header is accepted is
late: it gets effective line ``S + 1`` and adds one to the late count.

In arrival order, a record's effective line is never earlier than that of the
record before it. A record tagged far ahead holds every record behind it at the
port.

The filter multiplies 32 x 8 bits a cycle (about four cycles a product). A
star record takes about 180 cycles and a rate record about 100, so both can
share one tag within a line.

6. Geometry
===========

6.1 Line program
----------------

For each output line ``j`` the geometry runs one program during line ``j - 1``
and writes the half ``j mod 2`` of the ray table, which ``coord_interp`` reads
for line ``j``. The program starts when three conditions hold: the table half
is free (line ``j - 2`` has issued all its coordinates), the attitude filter
allows the snapshot of line ``j`` (5.5), and a DEM tile is usable for line ``j``
(7.2). It then takes the snapshot:

1. The attitude ``q`` is copied, and SNAPSHOT_LINE becomes ``j``.
2. A pending commit whose line precedes or equals ``j`` is applied (4.3).
3. The position ``P`` advances: ``P = (POS_X, POS_Y)`` of the active set if a
   commit was applied at this snapshot, else ``P_i = add(P_i, VEL_i)``. After
   ``rst_n``, ``P = 0``.
4. The DEM tile switch, if due, is made (7.2).

The rotation matrix ``R`` is formed from the snapshot ``q`` with nine products
``mulsh(., ., 30)``, written xx, yy, zz, xy, xz, yz, wx, wy and wz below::

    R00 = 2^30 - 2 (yy + zz)     R01 = 2 (xy - wz)           R02 = 2 (xz + wy)
    R10 = 2 (xy + wz)            R11 = 2^30 - 2 (xx + zz)    R12 = 2 (yz - wx)
    R20 = 2 (xz - wy)            R21 = 2 (yz + wx)           R22 = 2^30 - 2 (xx + yy)

Each entry is formed exactly from the products and saturated once.

6.2 Ray program
---------------

For each ray ``k`` from 0 to 32, with ``A`` = ALTITUDE:

1. Look vector: ``v_0 = (LOOK_X0, LOOK_Y0, LOOK_Z0)`` and ``v_(k+1) = add(v_k,
   (LOOK_DX, LOOK_DY, LOOK_DZ))``, per component.
2. Rotation: ``u_i = sat32(sum over n of mulsh(R_in, v_n, 30))``.
3. Vertical clamp: ``z = max(u_2, 2^29)``. A ray with ``u_2 < 2^29`` adds one
   to the look clamp count (WAIT_COUNT bits 31:16).
4. Reciprocal by four Newton steps in Q3.29 (the seed is good for ``z`` up to
   1.2, which every look vector of norm 1.0 or less meets): ``r = 3 * 2^29 - z``, then four
   times ``e = sub(2^30, mulsh(z, r, 30))`` and ``r = mulsh(r, e, 29)``.
5. Ray ratios: ``tx = mulsh(u_0, r, 29)``, ``ty = mulsh(u_1, r, 29)``.
6. Height iterations: ``h = 0``, then three times: ground position (step 7),
   post lookup (6.3) giving the new ``h``.
7. Ground position: ``gx = add(P_x, mulsh(sub(A, h), tx, 30))`` and ``gy =
   add(P_y, mulsh(sub(A, h), ty, 30))``.
8. After the third lookup the ground position is formed once more with the
   final ``h``.
9. Nominal point: ``n_0 = add(P_x, NOM_X0)`` and ``n_(k+1) = add(n_k,
   NOM_DX)``.
10. Offsets: ``col_off = sat16(mulsh(sub(n_k, gx), INV_GSD_X, 27))`` and
    ``line_off = sat16(mulsh(sub(P_y, gy), INV_GSD_Y, 27))``, where ``sat16``
    clamps to -32768 to 32767. They are written as entry ``k`` of the table
    half, in units of 1/32 pixel.

A ray takes 44 products, so a line takes 1,461. The program interleaves rays to
keep the three-stage multiplier busy and must finish within 2,000 cycles,
which GEOM_CYCLES reports (cycles from the snapshot to the last table write).

6.3 Post lookup
---------------

With the active tile's origin ``(ox, oy)`` (whole metres) and ``S`` =
POST_SCALE:

1. ``pu = mulsh(sub(gx, ox * 256), S, 24)`` and ``pv = mulsh(sub(gy, oy *
   256), S, 24)``, in Q8.8 post spacings.
2. Each is clamped to 0 to 62 * 256 + 255 (16,127), so that no lookup reaches
   row or column 64. A ray with any clamp in its three lookups adds one to the
   post clamp count.
3. ``iu = pu >> 8``, ``fu = pu mod 256``, ``iv = pv >> 8``, ``fv = pv mod 256``.
4. With posts ``p(r, c)``: ``top = 256 p(iv, iu) + fu (p(iv, iu+1) - p(iv,
   iu))``, ``bot = 256 p(iv+1, iu) + fu (p(iv+1, iu+1) - p(iv+1, iu))`` and ``h =
   floor((256 top + fv (bot - top)) / 256)``, all exact. ``h`` is the height in
   Q24.8.

Rows ``iv`` and ``iv + 1`` lie in different DEM banks, so a lookup reads both in
one cycle, and a second time when ``iu`` and ``iu + 1`` lie in different words.

7. DEM store
============

7.1 Banks
---------

Post row ``r`` of a tile goes to DEM bank ``r mod 2``, at word address ``512 *
slot + 16 * (r / 2) + c / 4``, where ``slot`` (0 or 1) is the tile slot. The
loader writes a tile into the free slot while the geometry reads the active
one. Both share the single-port banks, so geometry reads have priority and
the loader holds at least four words in a FIFO. ``dem_ready`` is registered
from the FIFO fill level and from the slot state.

7.2 Tile rules
--------------

A slot is free, loading, loaded or active. After ``rst_n`` both slots are free
and no tile is active.

- The first tile after ``rst_n`` becomes active as soon as it is loaded,
  whatever its first line.
- A later tile waits in its slot. At the snapshot of line ``j`` it becomes
  active if its first line precedes or equals ``j``, and the old active slot is
  freed. If it is not fully loaded by then, the program of line ``j`` waits
  for it, and WAIT_COUNT bits 15:0 add one.
- The program of a line also waits while no tile is active.
- A tile whose header is accepted after the snapshot of its first line
  becomes active at the next snapshot.
- ``dem_ready`` is low while no slot is free and no tile is loading, during
  ``rst_n``, and while the FIFO is nearly full. A tile must be complete before
  the program of its first line starts, which is one line before that line is
  output, or the line waits.

8. Source coordinates and line window
=====================================

8.1 Per-pixel coordinates
-------------------------

For pixel ``p`` (0 to 2,047) of output line ``j``, with ``k = p / 64`` and ``f =
p mod 64``, and ``L_k``, ``C_k`` the line and column offsets of entry ``k``::

    line_off(p) = L_k + floor((L_(k+1) - L_k) f / 64)
    col_off(p)  = C_k + floor((C_(k+1) - C_k) f / 64)
    sl = (32 j + line_off(p)) mod 2^21            source line, Q16.5
    sc = 32 p + col_off(p)                        source column, Q13.5

The source row is ``R = sl >> 5`` (modulo 2^16) and the row phase ``sl mod
32``. The source column is ``C = floor(sc / 32)`` and the column phase ``sc mod
32``. Kernel row ``i`` (0 to 3) is row ``R - 1 + i``, and kernel column ``i`` is
column ``C - 1 + i``.

8.2 Line window
---------------

Each output line reads a window of six consecutive stored rows, from ``bottom
= top - 5`` to ``top``. With ``lo = j + floor(min_k L_k / 32)`` and ``hi = j + floor(max_k L_k / 32)``
(modulo 2^16), the least and greatest source rows of the 33 rays::

    top(j) = max(top(j - 1), min(hi + 2, lo - 1 + 5))

with ``top(-1) = 5`` after ``rst_n`` and ``max`` and ``min`` taken modulo 2^16
(2.2). The top never decreases, so a window never moves back onto rows that
the input has since overwritten. Kernel rows below ``bottom`` or above ``top``
are clamped to the nearest window row, and kernel columns outside 0 to 2,047
to the nearest column. A pixel with any clamped row or column adds one to
CLAMP_COUNT bits 15:0. Output flags are only the OR of the taps' flags, so the
count is the record of a clamp.

The line starts when input line ``top`` is complete. A kernel row that is
clamped reads the bank of the row it is clamped to, never the bank of the
row it names, because that bank may hold a newer line in mid-write. Reads
of a line bank have priority over writes, which wait in the input FIFO of at
least four words. Input line ``n`` goes to
bank ``n mod 4`` at word address ``512 * ((n / 4) mod 2) + w`` and overwrites
line ``n - 8``. A word of input line ``n`` is written only while ``n - 8``
precedes ``B``. ``B`` is the bottom of the oldest output line whose window is
known (its ray table is complete) and whose reads are not all issued, or the
bottom of the last such line when none is outstanding (0 after ``rst_n``).
Otherwise ``pix_in_ready`` is held low. A line's window releases the input as
soon as its ray table is complete, so the input can always reach ``top + 2``
of the next line and no advance of the window, however large, stops the block.
Six rows in a window of eight slots leave two lines for writing ahead, so a
window that advances by two rows between lines does not stall the input.

8.3 Tap fetch
-------------

Kernel row ``i`` of a pixel at row ``R`` comes from bank ``(R' - 1 + i) mod
4``, where ``R' - 1 + i`` is the row after the window clamp, so each bank
supplies at most one distinct row. Four consecutive columns span at
most two words, so each bank keeps a tagged window of two words at the tap
network, the last two words that it read, and reads only the words that the
window lacks. A read replaces the older of the two. When a bank needs two
reads for one pixel (which can happen only at the first pixel of a line, a new
row in that bank, a jump of more than one word, or a step back past the older
word), ``coord_interp`` inserts one empty slot ahead of the pixel, which reads
the lower word, and the pixel's own slot reads the higher one. The number of
empty slots of a line therefore follows from its coordinates alone, and the
model counts it. Every coordinate takes exactly five
cycles from entering F1 to its taps being registered at the multipliers:

===== ================================================================= ==================
Stage Work                                                              Registers at
===== ================================================================= ==================
F1    row, word index, word offset, phases, clamps                      tap core
F2    tag compare, per-bank read request, slot and word address         tap core
F3    address and enables cross to the banks                            SRAM inputs
F4    SRAM access, read data captured beside the pins                   bank pin edge
F5    row rotation and column select into the 16 tap registers          tap core
===== ================================================================= ==================

The output buffer holds every pixel in flight, and ``coord_interp`` issues a
coordinate only against a free slot, with at least 24 credits. A line takes
2,048 issue cycles, one empty slot at its start, one for each other pixel for
which a bank needs two reads, and 4 to 6 cycles between lines. The interval
between two ``pix_out_sol`` words is the cost of the first line plus the empty
slots ahead of pixels 1 to 3 of the second line, less those of the first. A
line therefore completes within 2,500 cycles when adjacent rays' column
offsets differ by less than 64 pixels, the source row changes at fewer than 100 pixels of the
line, and the window advances by at most two rows from the line before
(section 8.2), which covers every geometry the instrument produces.

9. Resampler
============

9.1 Coefficients
----------------

For phase ``m`` (0 to 31) let ``x = m / 32`` and ``a = -0.5``. The cubic
convolution kernel is ``W(t) = (a + 2)|t|^3 - (a + 3)|t|^2 + 1`` for ``|t| <= 1``
and ``a|t|^3 - 5a|t|^2 + 8a|t| - 4a`` for ``1 < |t| < 2``. The four weights of
phase ``m`` are ``W(1 + x)``, ``W(x)``, ``W(1 - x)`` and ``W(2 - x)`` for kernel
taps 0 to 3. Each is scaled by 256 and rounded to the nearest integer, ties away
from zero. The residual ``256 - sum`` is then added to the largest weight
(tap 1 when taps 1 and 2 are equal), so every phase sums to exactly 256. With
independent rounding ten phases would sum to 255 or 257, and a flat field would
come out in bands. Weights are signed 10-bit with 8 fraction bits.

9.2 Passes
----------

With ``v`` the row phase weights, ``u`` the column phase weights and
``d(i, n)`` the value of tap row ``i``, column ``n``::

    col(n) = sum over i of v(i) d(i, n)               24 bits, exact
    acc    = sum over n of u(n) col(n)                exact
    value  = clamp(floor((acc + 2^15) / 2^16), 0, 4095)

The vertical pass comes first, at full precision, and the result is rounded once
to nearest with ties up. The output flags are the OR of the 16 taps' flags. The
pass is pipelined in five stages.

10. Clocks, resets and modes
============================

10.1 Clocks
-----------

The table lists the clocks by mode.

=========== ======= ======= ======= ======= ==========================
Clock       Port    func    shift   capture Uncertainty setup / hold
=========== ======= ======= ======= ======= ==========================
clk         clk     10 ns   40 ns   40 ns   0.30 / 0.05 ns
reg_clk     reg_clk 20 ns   40 ns   40 ns   0.60 / 0.05 ns
=========== ======= ======= ======= ======= ==========================

In ``shift`` and ``capture`` both clocks are test clocks of the same period.
The tester fixes no phase between them, so the crossings inside ``reg_port``
stay bounded as in function.

10.2 Crossing
-------------

Every crossing between the clocks is in ``reg_port``. A request level and an
acknowledge level cross through two-flop synchronizers, with the address, the
write data and the read data held in registers that are stable while the level
that qualifies them is high. The reg_clk side captures an access into its
holding registers, raises the request level, and waits for the acknowledge
level. The core side performs the access once it sees the request, raises the
acknowledge level, and lowers it once the request falls. A new request is raised
only after the acknowledge level is seen low. Levels are used rather than toggles
so that a reset of one side cannot leave a phantom request or acknowledge.

10.3 Resets
-----------

``rst_n`` and ``reg_rst_n`` assert asynchronously and are released through a
two-flop reset synchronizer in their own domain. Minimum lengths are 8 cycles
of ``clk`` for ``rst_n`` and 4 cycles of ``reg_clk`` for ``reg_rst_n``. The core
reset must last long enough for the reg_clk side to see it through its
synchronizer (two ``reg_clk`` cycles and one of margin), so that a register
transfer in flight is requested again after the release.

``rst_n`` alone clears the whole core: line store, windows and line numbers,
the attitude state, the tiles, all registers (shadow and active) and every
count. ``pix_out_valid`` is low during the reset. ``pix_in_ready``,
``att_ready`` and ``dem_ready`` are low during the reset and rise at the third
rising edge of ``clk`` after ``rst_n`` rises. The core side executes no register access while in reset, and an
access that it executed before the reset can still be acknowledged. A
register access in flight when ``rst_n`` asserts completes exactly once. If
the core had executed it before the reset, the reset clears its effect and
the acknowledge follows. Otherwise it is executed after the release, on the
reset state. Software
therefore writes its configuration again after a core reset, and checks
``commit_pending`` before it repeats a COMMIT.

``reg_rst_n`` alone clears the reg_clk side: ``reg_ack`` falls and the request
level falls. A write cut by ``reg_rst_n`` may or may not have been executed, and
the master repeats it after the release, reading ``commit_pending`` and
APPLIED_LINE first when the write was a COMMIT. The core is not affected.

In test mode (``test_mode`` high: ``shift`` and ``capture``) both resets bypass
their synchronizers and reach the reset pin of every flip-flop of their
domain directly. They are then synchronous inputs of the test clock of their
domain, ``clk`` for ``rst_n`` and ``reg_clk`` for ``reg_rst_n``: the tester
changes each only between 0 and 10.0 ns after the rising edge of that clock,
counted from the clock's mean arrival at the block's registers, the budget of
the scan ports. Recovery and removal are timed against that clock at every
reset pin, at the slow and the fast corner. Shift needs both resets high; a
capture pattern may assert and release them within the same budget.

10.4 Modes
----------

The block has three modes: ``func`` (``scan_en = 0``, ``test_mode = 0``),
``shift`` (``scan_en = 1``, ``test_mode = 1``, both clocks at 25 MHz) and
``capture`` (``test_mode = 1``, ``scan_en`` switching, both clocks at 25 MHz).
It is full scan. Every flip-flop is a scan flip-flop, in eight chains stitched by location,
seven on ``clk`` and one on ``reg_clk``, so that no chain crosses a clock.
``test_mode`` routes the reset pins around the synchronizers and holds the SRAMs
disabled on both ports. Clock gates are sg13g2_slgcp_1 behind ``clock_gate``, with
``scan_en`` on the gate's test input. A group of 8 register bits or more that
loads under one condition is clocked through a gate of its own, enabled by
that condition, and holds no multiplexer. Narrower groups, groups whose
load condition comes from an input port in the same cycle, and the registers
on ``reg_clk`` keep a hold multiplexer. The floorplan document derives the width in its section 8.

In ``capture`` the tester lowers ``scan_en`` after the last shift edge, gives
one or more capture edges, and raises it again before the next shift. It
provides:

- ``scan_en`` changed only between 0 and 10.0 ns after a rising edge of each
  test clock, counted from that clock's mean arrival at the block's
  registers. At 40 ns it is therefore settled at the pins at least 30 ns
  before the capture edge; inside the block it reaches every scan flip-flop
  and clock-gate test pin through a buffer tree of its own, and both of these
  budgets and the crossing of ``scan_en`` between the two test clocks are
  timed.
- ``test_mode`` high throughout, and both resets as in section 10.3: high,
  unless the pattern asserts and releases them within their budget.
- The SRAMs disabled. ``test_mode`` holds every macro's functional and BIST
  enables low, so no pattern writes or reads the arrays, and the read data
  that the capture registers beside the banks take in are the macros' held
  outputs, which a pattern generator treats as unknown.

10.5 Memory test
----------------

The six SRAMs are tested by the memory self-test of section 11, which is run
in function mode through the register port. Scan does not reach the arrays:
in ``shift`` and ``capture`` both ports of every macro are disabled, and a
pattern generator treats the macros' read data as unknown.

11. Memory self-test
====================

11.1 Connection
---------------

Each SRAM has a collar (``mbist_collar``) at its pin edge, and one sequencer
(``mbist_ctrl``) drives all six in lock step. The macros are numbered in the
table below, which is also the order of the fail bits and of the macro field
of MBIST_FAIL.

===== ===========================
Macro SRAM
===== ===========================
0     line bank 0
1     line bank 1
2     line bank 2
3     line bank 3
4     DEM bank 0
5     DEM bank 1
===== ===========================

The collar drives the macro's BIST port (A_BIST_EN, A_BIST_MEN, A_BIST_WEN,
A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM) from its own registers.
A_BIST_CLK is the ``clk`` net that also drives A_CLK. A_BIST_BM enables the
write of a bit when 1 and is all ones except in the mask element. The
functional pins (A_MEN, A_WEN, A_REN, A_ADDR, A_DIN) keep their drive, with no
multiplexer added, and each A_DOUT bit keeps its one load, the capture
register beside the bank. The collar compares the output of that register:
the tap network's capture register for a line bank, and the DEM store's
capture register for a DEM bank, which also loads after a BIST read.

A_BIST_EN and A_BIST_MEN are cleared asynchronously by ``rst_n`` and are low
whenever ``test_mode`` is high. A_BIST_EN rises and falls only after a cycle
in which neither port of the macro was accessed.

11.2 Sequence
-------------

A test is one March C- pass with each of two data backgrounds, followed by
one mask element. For the word at address ``a`` (0 to 1023), bit ``i`` (0 to
63) of the background ``B`` is 0 in the solid pass and ``(i + a[0] + a[1])
mod 2`` in the checkerboard pass. "w0" writes ``B(a)``, "w1" writes its
inverse, "r0" reads and expects ``B(a)`` and "r1" its inverse. The elements
are numbered as below, and every element with an arrow up runs from address
0 to 1023, every one with an arrow down from 1023 to 0. An element with two
operations performs both at one address before it moves to the next.

======= ============== ============ ==============================
Element Background     Direction    Operations
======= ============== ============ ==============================
0       solid          up           w0
1       solid          up           r0, w1
2       solid          up           r1, w0
3       solid          down         r0, w1
4       solid          down         r1, w0
5       solid          up           r0
6       checkerboard   up           w0
7       checkerboard   up           r0, w1
8       checkerboard   up           r1, w0
9       checkerboard   down         r0, w1
10      checkerboard   down         r1, w0
11      checkerboard   up           r0
12      checkerboard   up           w1 with mask M, read
======= ============== ============ ==============================

In element 12 the write puts the inverse of ``B(a)`` into the bits where the
mask ``M = 0xAAAA_AAAA_AAAA_AAAA`` is 1 and keeps the others, so the read
expects ``B(a) XOR M``. Every other write has all 64 bits enabled.

The macros perform one access per ``clk`` cycle, the same access in all six
at once, so a test is 22,528 accesses: 10 x 1,024 in each pass and 2 x 1,024
in element 12. A read is compared two cycles after the macro samples it. A
mismatch in any bit sets the macro's fail bit, and the first mismatch of the
test is kept in MBIST_FAIL. If several macros fail in that cycle, the
lowest-numbered one is kept.

11.3 Start
----------

A write of 0x4D42_0001 to MBIST_CONTROL requests a test. Any other value
written to MBIST_CONTROL is acknowledged and ignored. A read returns 0.

A request is accepted only if no test is running or being started, and no
pixel word and no DEM word has moved at ``pix_in_*`` or ``dem_*`` since
``rst_n``. A word that moves in the cycle in which the request is judged
counts as moved. Every word counts, also one that the block discards before
the first ``pix_in_sol`` or ``dem_start``. Attitude words do not count. A
request that is not accepted sets ``refused`` and changes nothing else; one
that meets a running test leaves that test as it is.

The request is judged over two ``clk`` cycles. In the first, a request that
finds a test running or a word already moved is refused. Otherwise both
``pix_in_ready`` and ``dem_ready`` are low from the next cycle. In the second
cycle the request is refused if a word moved in the first. A refused request
of this kind holds the two ready outputs low for exactly one cycle. An
accepted request keeps them low until the test ends, exactly 22,535 ``clk``
cycles in all, counted from the first cycle in which they are low. In the
cycle after the last of these cycles the test results are in MBIST_STATUS and
MBIST_FAIL, ``busy`` is clear and ``done`` is set, and the ready outputs are
high again. With the first cycle of the low ready outputs numbered 1, the
macros make the first access of the test (the write of element 0 at address
0, with A_BIST_EN and A_BIST_MEN high) in cycle 5 and the last (the read of
element 12 at address 1023) in cycle 22,532.

During a test the arrays are written with test data. The line store and the
DEM store are untouched otherwise, and since no word moved before the start
they hold no line and no tile, as after ``rst_n``. The attitude port, the
register port and every register keep working, and the geometry waits for a
tile as it does after a reset. The results stay readable until the next
accepted start or ``rst_n``.

11.4 Registers
--------------

The bits of MBIST_STATUS are listed below. The other bits read 0.

===== ========= ======================================================================
Bit   Name      Meaning
===== ========= ======================================================================
0     busy      a request is being judged or a test is running
1     done      the last accepted test has completed; cleared by an accepted start
2     refused   sticky, a request was refused since ``rst_n``
13:8  fail      bit ``8 + n`` set: macro ``n`` failed in the last test; cleared by an
                accepted start
===== ========= ======================================================================

MBIST_FAIL holds the first failure of the last test, and is cleared by an
accepted start. The other bits read 0. While a test runs, the fail bits and
MBIST_FAIL show the failures found so far.

====== ========= =====================================================
Bits   Name      Meaning
====== ========= =====================================================
31     valid     a mismatch was found
26:24  macro     the macro of the first mismatch (section 11.1)
19:16  element   its element (section 11.2)
9:0    address   its address
====== ========= =====================================================

All three registers read 0 after ``rst_n``.

11.5 Resets and test mode
-------------------------

``rst_n`` in a test stops it at once: A_BIST_EN and A_BIST_MEN fall, and
MBIST_STATUS and MBIST_FAIL are cleared. The arrays then hold test data, which
the line store and DEM store never read before they are written again. A
request cut by ``rst_n`` in phase B is executed once (section 10.3), either
before the reset, which stops the test and clears MBIST_STATUS and MBIST_FAIL,
or after the release on the reset state, where it is accepted unless a pixel or
DEM word moves first. ``reg_rst_n`` does not affect a test. A request cut by
``reg_rst_n`` may already have been executed and may have started a test, so
software reads MBIST_STATUS before it repeats one; a repeat that meets the
running test is refused and leaves it as it is.

``test_mode`` high disables both ports of every macro. A test that runs while
``test_mode`` is high reads the macros' held outputs and fails: ``done`` and
all six fail bits are set, and MBIST_FAIL names address 0.

11.6 Procedure
--------------

Software tests the memories as follows:

1. Stop the pixel and DEM sources (valid low).
2. Apply ``rst_n``.
3. Write 0x4D42_0001 to MBIST_CONTROL.
4. Read MBIST_STATUS until ``busy`` is clear. A test takes 22,535 ``clk``
   cycles, about 0.23 ms at 100 MHz. ``done`` with no fail bit set is a pass.
   ``refused`` means that a word moved first, and the procedure is repeated.
5. Write the configuration, and restart the sources.

A source that keeps sending gets the request refused, and the line store and
DEM store are never corrupted.

11.7 Not covered
----------------

The macro's own multiplexer selects the BIST pins, so neither the self-test
nor scan reaches the functional pins A_MEN, A_WEN, A_REN, A_ADDR and A_DIN,
or their wires from the last scan flip-flop. The macro also takes its clock
from A_BIST_CLK while A_BIST_EN is high, so the A_CLK pin is not reached
either. Functional traffic through the block's ports exercises them.

12. Code-block period
=====================

12.1 Revisions
--------------

Revision 0x02 is release 1.4.1, the first change of the metal layers alone on
the base layers of release 1.4. The compressor downstream tiles the corrected
image into code cubes whose edge along track is 8, 16 or 32 lines, and it
takes the first line of each cube from ``pix_out_block``. The thesis "DCT
Based SPIHT Architecture for Hyperspectral Image Data Compression" codes DCT
cubes of 8 x 8 x 8 and 16 x 16 x 16 and DWT cubes of 32 x 32 x 32 and
16 x 16 x 16 (abstract and section 3.3), and section 4.3 divides the bands
for code cubes of 32 x 32 x 32 and of 16 x 16 x 16 (its Figures 4.5 and
4.6). Revision 0x01 marks every 16th line only, which serves the 16-line
cubes alone, so revision 0x02 makes the period a register field. Its value
after ``rst_n`` gives 16 lines, so a master that never writes BLOCK_LINES
sees the two revisions differ in ID alone.

The table lists what belongs to each revision.

================== =================================== ===================================
Item               Revision 0x01 (release 1.4)         Revision 0x02 (release 1.4.1)
================== =================================== ===================================
ID                 0x4D47_4301                         0x4D47_4302
code-block period  every 16th line, fixed              every 16th, 8th or 32nd line, set
                                                       by BLOCK_LINES
address 0x40       unmapped (reads 0, writes ignored)  BLOCK_LINES (section 12.2)
output line count  4 bits                              5 bits
``write_dropped``  configuration and COMMIT writes     as in 0x01, and BLOCK_LINES writes
                   while a commit is pending           while an output line is active
base layers        release 1.4                         release 1.4, unchanged
outline, pins      release 1.4                         release 1.4, unchanged
================== =================================== ===================================

Revision 0x02 is built from the spare cells of release 1.4 by rewiring alone.
Its three new flip-flops (PERIOD and the fifth bit of the line count) are
spare scan flip-flops that already stand in the chains, so the chains keep
their lengths.

12.2 BLOCK_LINES
----------------

BLOCK_LINES (0x40) is a read-write register in the ``clk`` domain with one
field. Its bits are listed below.

===== ======== ====== ====== ===============================================
Bits  Name     Access Reset  Meaning
===== ======== ====== ====== ===============================================
1:0   PERIOD   RW     0      code-block period, table below
31:2           RO     0      read 0, writes ignored
===== ======== ====== ====== ===============================================

The values of PERIOD are listed below. Every value reads back as written.

======= ==================== ===============================
PERIOD  Marked lines         Period
======= ==================== ===============================
0       every 16th           16 lines, as in revision 0x01
1       every 8th            8 lines
2       every 32nd           32 lines
3       every 16th           16 lines, marked as with 0
======= ==================== ===============================

BLOCK_LINES is not part of the shadow set. A COMMIT does not copy it, and a
pending commit does not hold it.

12.3 Marks
----------

Output line ``k`` is numbered from 0 by the output lines started since
``rst_n``, as in section 3.2. A line starts when STATUS.line_active rises for
it. Line ``k`` carries ``pix_out_block`` on its word 0 when ``k mod 32`` is a
multiple of the period in force for it, which is the period that PERIOD gives
when the line starts. At PERIOD 0 the rule reduces to ``k mod 16 = 0``, the
marks of revision 0x01. Every period divides 32 and 32 divides 2^16, so the
marks continue without a break where the line number wraps.

A change of PERIOD does not restart the count. If the period changes from 16
to 8 lines before line 40 starts, line 40 is marked. If it changes before
line 41 starts, the next marked line is 48.

12.4 Writes
-----------

A write to BLOCK_LINES is judged in the ``clk`` cycle in which the core
performs the access (section 3.5).

- If STATUS.line_active is low in that cycle, the write is accepted. PERIOD
  takes write data bits 1:0 at the end of the cycle, and the new period
  applies from the next line to start. No line already started changes its
  mark.
- If STATUS.line_active is high in that cycle, the write is acknowledged,
  changes nothing and sets ``write_dropped``, also when it carries the value
  that PERIOD already holds.

A pending commit has no part in this rule. A BLOCK_LINES write while a
commit is pending is judged by ``line_active`` alone, and writes to 0x10 to
0x22 keep the rule of section 4.3.

The outcome of every write is therefore visible at the register port, in the
value that BLOCK_LINES reads back and in ``write_dropped``. Note that
``write_dropped`` is sticky and may already be set by an earlier write, so
the read-back decides. In sustained traffic ``line_active`` is low for only a
few cycles between lines, and a write made then is normally dropped. The
period is changed with the pixel source stopped (section 12.6).

12.5 Resets
-----------

``rst_n`` clears PERIOD to 0 and the output line count to 0, so the first
output line after the release is line 0, it is marked, and the period is 16
lines. ``reg_rst_n`` alone changes neither PERIOD nor the line count.

A BLOCK_LINES write in flight when ``rst_n`` asserts completes exactly once
(section 10.3). If the core had executed it, the reset clears its effect.
Otherwise it is executed after the release on the reset state, where no
output line is active, so it is accepted. A write cut by ``reg_rst_n`` may or
may not have been executed, so the master reads BLOCK_LINES back and repeats
the write if it differs.

12.6 Procedure
--------------

After ``rst_n`` no output line is active, so a BLOCK_LINES write made with
the rest of the configuration, before the pixel source starts, is accepted.
In traffic, software changes the period as follows:

1. Stop the pixel source (``pix_in_valid`` low).
2. Read STATUS until ``line_active`` is low, and note ``write_dropped``.
3. Write BLOCK_LINES.
4. Read BLOCK_LINES and STATUS. If PERIOD differs from the value written, or
   ``write_dropped`` was clear in step 2 and is now set, a line had started
   in between, and the procedure is repeated from step 2.
5. Restart the pixel source.

An output line whose input is already stored can still start after the
source stops, until one needs an input row that has not been received, which
takes more lines while the window does not advance. This is why step 4 checks
the outcome.
