.. ===========================================================================
.. 18_crossing_hold.rst -- held register-port data across the clock crossing
.. ===========================================================================

=============================================================
Runs 18: held register-port data across the clock crossing
=============================================================

1. Bench
========

The timing exceptions of the register-port crossing rest on the held access
and read data being stable while the level that qualifies them is high, and
until now no check asserted it (Runs 14, section 6). The bench
``tests/crossing/crossing_hold_tb.sv`` asserts it in simulation. It holds
``reg_port`` with the two reset synchronizers wired as in the top, with
``scan_en`` and ``test_mode`` low, and reads the internal signals of
``reg_port`` by their RTL names. ``make crossing-check`` runs it in the
four-state simulator at zero delay, with the kit's clock gate model.

``clk`` runs at 10 ns. ``reg_clk`` runs in four segments of 800 accesses
each, at the periods below. Each period is a picosecond off a round value,
so the phase between the clocks drifts through every value in a segment.

============= =============== ================================
Segment       ``reg_clk``     Against ``clk``
============= =============== ================================
1             7.301 ns        faster
2             10.101 ns       about equal, drifting 0.1 ns a cycle
3             20.003 ns       the specified 50 MHz
4             33.007 ns       slower
============= =============== ================================

The master acts on the falling edge of ``reg_clk`` and follows the interface
description, section 9.1. It holds ``reg_write``, ``reg_addr`` and
``reg_wdata`` while ``reg_req`` is high and drives random values on them in
every cycle in which ``reg_req`` is low. After ``reg_ack`` has fallen it
raises the next request at once in a third of the accesses, and otherwise
after one to three cycles. The access mix is listed below.

================================= ========= ===================================
Access                            Share     Expected result
================================= ========= ===================================
write, 0x10 to 0x21               40%       one write strobe
read, 0x10 to 0x21                30%       the model value
read, LINE_COUNT (0x32)           15%       a count taken during the access
read, ID                          5%        0x4D474301
write or read, 0x40 to 0xFF       10%       one strobe, or 0 read back
================================= ========= ===================================

The bench drives ``lines_out`` with the ``clk`` cycle count and
``lines_in`` with its complement, so that the read value of LINE_COUNT
changes in every cycle and a late or repeated capture into ``read_hold``
shows. All other status inputs are tied low, and no COMMIT is written.

At the rise of each request the bench starts a core reset with a chance of
1 in 40, and a register-port reset with the same chance, each at a random
time within 40 ns plus 10 ``reg_clk`` periods. Half of the resets have the
minimum length and half are up to two ``reg_clk`` periods longer. The
minimum of ``rst_n`` is 8 ``clk`` cycles, or 3 ``reg_clk`` cycles where that
is longer (specification, section 10.3), and that of ``reg_rst_n`` is 4
``reg_clk`` cycles. The master repeats an access cut by ``reg_rst_n``,
either at once while the port is still in reset, or after the reset pin has
risen, in the first cycle after it or up to two cycles later.

2. Assertions
=============

Two samplers record the levels on every rising edge of ``clk`` and of
``reg_clk``, before the registers of that edge update. A change of a held
register is judged by the levels that the edge which changed it sampled.
Each failing assertion reports with ``$error``, the first 10 of each group
are printed, and the run ends with a count by group and the result line.

The assertions are listed below by group.

======================== ================================================================== ===========================
Assertion                Holds that                                                         Evaluated
======================== ================================================================== ===========================
``a_hold_quiet``         ``request_level``, both stages of ``u_request_sync``,              every change of ``hold_*``
                         ``ack_level`` and both stages of ``u_ack_sync`` are low
``a_hold_at_edge``       the change falls on a ``reg_clk`` edge                             every change of ``hold_*``
``a_request_quiet``      the same levels, request level aside, are low                      every rise of
                                                                                            ``request_level``
``a_request_captured``   ``hold_*`` equal the master's access, with ``reg_req`` high        first edge after the rise
``a_access_data``        ``hold_*`` equal their values at the rise of ``request_level``     every ``clk`` edge with
                                                                                            ``access`` high
``b_read_quiet``         ``ack_level`` before the edge and both stages of ``u_ack_sync``    every change of
                         are low                                                            ``read_hold``
``b_read_at_edge``       the change falls on a ``clk`` edge                                 every change of
                                                                                            ``read_hold``
``b_read_window``        ``read_hold`` keeps its value from the rise of ``ack_level`` until every edge in the window
                         ``ack_seen`` has fallen, or until ``ack_level`` falls unseen
``b_read_delivered``     ``reg_rdata`` equals ``read_hold`` of the last acknowledge         every ``reg_ack``
``c_write_strobes``      a write with no core reset writes the register file once           every ``reg_ack``
``c_read_strobes``       a read never writes the register file                              every ``reg_ack``
``c_write_strobes_*``    after a core reset a write writes at most once, and exactly once   every ``reg_ack`` after a
                         if ``reg_ack`` rises more than 4 ``reg_clk`` cycles after          core reset
                         ``rst_n`` fell
``c_stray_strobe``       a strobe outside a request comes within 3 ``clk`` cycles of a      every such strobe
                         ``reg_rst_n`` that cut one
``readback``             values against a model of the 18 RW registers, ID, unmapped        every read
                         addresses and LINE_COUNT
handshake                ``reg_ack`` rises and falls, each within 200 ``reg_clk`` cycles    every access
======================== ================================================================== ===========================

Group (a) is stricter than the statement in Runs 14, which names the
request level, ``request_seen`` and ``ack_level``. It also requires the
first stage of each synchronizer and ``ack_seen`` to be low, so that a new
access starts only once both levels have settled low on both sides. The
rise of the request level is checked on its own because a repeated access
carries the same data and changes no held register.

A core reset clears every register. A write whose ``reg_ack`` rises more
than 4 ``reg_clk`` cycles after ``rst_n`` fell must show its value, and one
acknowledged earlier may show either its value or 0, as in the testbench
description, section 2. The model keeps both values until a read settles
it. A read across a core reset may return the value before or after it.

3. Runs on the RTL
==================

``make crossing-check`` passed. The simulator took 0.25 s and the target
0.44 s, on 4 threads::

    reg_clk 7.301 ns: 800 accesses, 26 core resets, 15 port resets and 0 violations so far
    reg_clk 10.101 ns: 800 accesses, 45 core resets, 31 port resets and 0 violations so far
    reg_clk 20.003 ns: 800 accesses, 61 core resets, 54 port resets and 0 violations so far
    reg_clk 33.007 ns: 800 accesses, 84 core resets, 75 port resets and 0 violations so far
    (a) held request data     16296 checks      0 violations
    (b) read_hold             54712 checks      0 violations
    (c) write strobes          3201 checks      0 violations
    readback                   1791 checks      0 violations
    handshake                  6400 checks      0 violations
    held data changes 3200, read_hold changes 2350
    accesses across a core reset 95, writes executed once after it 32, writes left open 4
    attempts cut by reg_rst_n 62, repeated in the first cycle after it 11, strobes after a cut 1, resets overlapping 1
    CROSSING PASS: 3200 accesses (1409 writes, 1791 reads), 84 core resets, 75 port resets, 82400 checks

The table lists the other runs on the RTL. ``CROSSING_ARGS`` passes the
seed and the reset rates to the bench.

============================================ ======== ================================================
``CROSSING_ARGS``                            Result   Figures
============================================ ======== ================================================
``+seed=N``, N from 2 to 11                  10 pass  3,200 accesses each, 60 to 91 core resets,
                                                      71 to 97 port resets
``+seed=N``, ``+core_reset_rate=4``,         3 pass   938 to 954 core resets, 835 to 865 port
``+port_reset_rate=4``, N from 1 to 3                 resets, 903 to 927 accesses across a core
                                                      reset, 742 to 782 cut, 174 to 185 overlapping
============================================ ======== ================================================

4. Design errors
================

Each patch below is a plausible error in the crossing. The target applies it
to a copy of the RTL with ``CROSSING_MUTANT=tests/mutants/NAME.patch``. Every
patched run failed with exit status 1 and ``SIM FAIL``. The table gives the
violations by group.

================================ ========================================== ======== ====== ====== ========
Patch                            Error                                      \(a)     \(b)   \(c)   readback
================================ ========================================== ======== ====== ====== ========
``reg_port_hold_in_request``     holding registers load in ``PORT_REQUEST`` 8,814    0      382    285
                                 in place of ``PORT_IDLE``
``reg_port_release_early``       the ``reg_clk`` side no longer waits for   1,360    12     64     107
                                 the acknowledge to fall, in
                                 ``PORT_RELEASE`` or ``PORT_IDLE``
``reg_port_read_gate_request``   read-hold gate enabled by ``request_seen`` 0        29,561 0      0
                                 in place of ``access``
``reg_port_strobe_request``      write strobe from ``request_seen`` in      0        0      1,403  0
                                 place of ``access``
================================ ========================================== ======== ====== ====== ========

The first message of each run is the one expected::

    hold_in_request    (a) held request data at 165.000 ns: request_level high with write x
                       address xx data xxxxxxxx, master requests write 0 address 1b data 7dac5e9b
    release_early      (a) held request data at 416.206 ns: held request data changed to write 1
                       address 1e data c3cccb71 with request_level 0, stage 0, request_seen 0,
                       ack_level 0, stage 0, ack_seen 1
    read_gate_request  (b) read_hold at 435.000 ns: read_hold changed to 1939dc3e with ack_level 1
                       before the edge, stage 1, ack_seen 0
    strobe_request     (c) write strobes at 507.469 ns: write of 20 wrote the register file 5 times

The read-gate and strobe errors change no value that a port shows, since a
repeated capture of a register read and a repeated write of the same value
leave the read data correct. Only groups (b) and (c) catch them.

``reg_port_release_early`` was caught only at the faster ``reg_clk``
periods: 1,025 violations at 7.301 ns and 518 at 10.101 ns, none at 20.003
or 33.007 ns. At 20 ns the round trip of ``reg_ack`` through the master
takes longer than the core needs to lower its acknowledge, so the wait in
``PORT_RELEASE`` has no effect at the specified clock ratio. This is why the
bench runs faster segments.

5. A ``reg_clk`` faster than 5 ns
=================================

``reg_clk`` periods below those of the target were run one at a time with
``CROSSING_ARGS="+port_ps=N +accesses=3000 +port_reset_rate=4"``, which
also raises the rate of ``reg_rst_n`` to 1 in 4. The table lists them.

============ ========== =========================================================
``reg_clk``  Result     Violations
============ ========== =========================================================
6.000 ns     pass       0
5.000 ns     pass       0
4.500 ns     fail       112: (a) 66, (c) 35, readback 11
4.000 ns     fail       307: (a) 174, (c) 102, readback 31
3.000 ns     fail       941: (a) 613, (b) 30, (c) 231, readback 67
============ ========== =========================================================

With ``reg_rst_n`` turned off (``+port_reset_rate=1000000
+core_reset_rate=4``) the runs at 4.500 and 3.000 ns passed, so the cause is
the register-port reset alone. At 4.000 ns ``reg_rst_n`` fell at 6,835.478
ns, 0.478 ns after the core had raised ``ack_level`` for a write of 0x18.
The pin rose at 6,853.103 ns and the port left reset at 6,857.700 ns. Its
synchronizer had been cleared, so it raised the request again at 6,861.700
ns while ``ack_level`` was still high (it fell at 6,865.000 ns)::

    (a) held request data at 6861.700 ns: request_level rose for address 18 with stage 0,
        request_seen 0, ack_level 1, stage 0, ack_seen 0
    (c) write strobes at 6879.700 ns: write of 18 wrote the register file 0 times

The port took the stale acknowledge, raised ``reg_ack`` at 6,877.700 ns, and
the core wrote the register at 6,885.000 ns, after the acknowledge. The core
needs up to 3 ``clk`` cycles (30 ns) after the request level falls to lower
its acknowledge, and the port acts no earlier than 6 ``reg_clk`` cycles after
``reg_rst_n`` falls (4 of minimum length and 2 of release), so the minimum
length holds only for a ``reg_clk`` period of 5 ns or more. The specified
period is 20 ns (specification, section 10.1), so the RTL was not changed.
The interface description gives the minimum length of ``reg_rst_n`` in
``reg_clk`` cycles only, and does not state this bound.

6. What the bench does not show
===============================

The bench is a zero-delay RTL simulation, not a proof. Each synchronizer
settles in the cycle in which it samples, so the extra cycle of a flop that
resolves late is not modelled, and no delay or skew is applied. The bench
therefore shows the protocol that the exceptions of Runs 14 rely on, but not
the 10 ns bound itself, which only timing checks on the layout cover.

Only the ratios of section 1 ran in the target, each with drifting phase.
Periods above 33 ns were not run, and those below 7.3 ns only in the runs of
section 5. The core was the register port alone, not the whole block, with
the status inputs tied. COMMIT, the snapshot and dropped writes were not
exercised. Scan shift, where ``scan_en`` opens the read-hold gate in every
cycle, was not run, and the reset bypass of shift mode stays the open gap of
Runs 14, section 6. The assertions ``a_hold_at_edge`` and ``b_read_at_edge``
were not seen to fail, since no patch moves a held register off its clock.

One further error was tried without a kept patch: ``PORT_CONFIRM`` never
requests the access again after a core reset. It passed, with 78 core resets
and again with 751 at a rate of 1 in 4. The request is repeated only when
the acknowledge comes within 4 ``reg_clk`` cycles of the reset, where the
bench accepts the written value or 0, so with the documents' outcome this
error cannot be told apart from the design at the ports.
