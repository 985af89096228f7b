.. ===========================================================================
.. 14_exceptions.rst -- timing exceptions and the endpoints they cover
.. ===========================================================================

=====================================================
Runs 14: timing exceptions and their endpoints
=====================================================

1. Exceptions of the block
==========================

The constraints of both modes share seven path exceptions, all in
``constraints/monoceros_gc.common.sdc``. Three bound the two asynchronous
resets, and four bound the register-port crossing between ``clk`` and
``reg_clk`` (specification, sections 10.2 and 10.3). Each bound is a
``set_max_delay -ignore_clock_latency`` paired with a ``set_false_path -hold``,
as sign-off requires for crossings and asynchronous inputs. The constraints
hold no multicycle path, minimum delay, clock group or disabled arc.

Two ``set_case_analysis`` lines set ``scan_en`` and ``test_mode`` to 0 in
``func`` and to 1 in ``shift``. They select the mode rather than excuse a
path, so they are listed with the exceptions but cover no endpoint.

2. Method
=========

``make exceptions`` runs ``scripts/exception_endpoints.tcl`` in the layout
tool once for each mode and writes ``exceptions/func.txt`` and
``exceptions/shift.txt`` in the build folder. The script loads the routed
database with the slow libraries and the propagated clocks, and records
every exception command with its source line while the mode's constraints
are read. For each exception it then searches the paths that match the
exception's own ``-from``, ``-through`` and ``-to`` objects on the checks
that the exception sets, one path per endpoint, and lists the endpoints by
register bus and pin.

A false path removes the paths that it covers, so the script takes it back
with ``unset_path_exceptions``, searches, and sets it again from the same
arguments. A hold false path from a port that has no input delay removes no
check, since no hold check exists there without it. Its endpoints are then
those of the bounded setup paths from the same port, and the report says
so. An exception whose search finds no endpoint is reported as an error and
makes the target fail. Parasitics are not read, because whether a path
exists does not depend on them.

Release 1.0 was run from the build folder of Runs 12 as below, and each mode
took about 2 s::

    make -o <release build>/final/monoceros_gc.odb exceptions \
        BUILD=<release build> EXCEPTIONS_DIR=<own folder>

    EXCEPTIONS func   7 exceptions, 1370 endpoints by exception, 685 distinct
    EXCEPTIONS shift  7 exceptions, 7318 endpoints by exception, 3641 distinct
    EXCEPTIONS both modes: 8688 endpoints by exception

The error path was seen to work once. A copy of the functional constraints
was given three more lines: a full false path from ``pix_out_ready``,
asynchronous clock groups of ``clk`` and ``reg_clk``, and a false path from
``clk`` to ``reg_ack``, which matches no path. The script listed 8 endpoints
for the first and 679 for the clock groups, and it ended with exit status 1
and ``EXCEPTIONS FAIL: 5 exceptions cover no endpoint``. These were the
false path to ``reg_ack`` and the four crossing exceptions, which the clock
groups override.

3. Exceptions, endpoints and proofs
===================================

The table lists every exception with its source line in
``monoceros_gc.common.sdc``, the endpoints that it covers in release 1.0,
the reason written above it, and what supports it. The counts of release
1.1 come from the same target on the routed database of commit 47d637f. Section 4
gives the timing argument of the crossing, and section 6 the gaps.

.. list-table::
   :header-rows: 1
   :widths: 4 18 24 16 26 6 6 6 6

   * - No.
     - SDC line
     - Endpoints covered (1.0)
     - Reason in the SDC
     - Proof or assertion
     - 1.0 func
     - 1.0 shift
     - 1.1 func
     - 1.1 shift
   * - 1
     - 111: ``set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]``
     - func: ``u_core_reset.stages[*]/RESET_B`` 2, input A1 of the reset
       bypass mux 1. shift: RESET_B of 2,911 core flip-flops, GATE of 26
       clock gates.
     - asserts asynchronously and is released through its own
       synchronizer, so it carries a bound in place of a budget
     - func: structural. Sign-off's crossings check, scheme ``reset``,
       finds the raw reset at the synchronizer chains alone (4 crossings,
       pass). Runs ``reset_core`` and ``reset_both`` with the assertions
       of ``tb/tb_port_checks.sv`` under "Core ports in reset". shift: none
       (section 6).
     - 3
     - 2,937
     - 3
     - 2,978
   * - 2
     - 112: ``set_max_delay 20.0 -ignore_clock_latency -from [get_ports reg_rst_n]``
     - func: ``u_port_reset.stages[*]/RESET_B`` 2, bypass mux A1 1. shift:
       RESET_B of the 43 ``reg_clk`` flip-flops (``reg_rdata[*]`` 32,
       ``port_state[*]`` 3, ``reg_ack``, ``request_level``, the four
       stages of ``u_ack_sync`` and ``u_alive_sync``, ``u_port_reset.stages[*]`` 2).
     - as No. 1
     - func: as No. 1, with the run ``reset_reg`` and the assertion
       "reg_ack is not low while the register port is in reset". shift:
       none (section 6).
     - 3
     - 43
     - 3
     - 43
   * - 3
     - 114: ``set_false_path -hold -from [get_ports {rst_n reg_rst_n}]``
     - the endpoints of No. 1 and No. 2. No hold or removal check exists
       there without it, because neither port has an input delay.
     - the resets have no hold relation to either clock
     - func: removes no check, so none is needed beyond No. 1 and No. 2.
       shift: none (section 6).
     - 6
     - 2,980
     - 6
     - 3,021
   * - 4
     - 123: ``set_max_delay 10.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]``
     - ``u_reg_file.shadow[*][*]/D`` 576, ``u_reg_file.g_shadow[*]`` clock
       gates GATE 18, ``read_hold[*]`` 32, ``u_reg_file.commit_line[*]`` 16,
       ``commit_pending``, ``write_dropped``, ``u_request_sync.metastable``,
       all under ``u_reg_port``
     - request and acknowledge levels cross through two-flop synchronizers
       and qualify held address and data, so the crossing is bounded to one
       core period
     - Structural. Sign-off's crossings check passes the schemes
       ``synchroniser`` (``request_level``, ``ack_level``, ``core_alive``,
       3 crossings) and ``qualified`` (held access and read data, 1,204
       crossings). Timing argument of section 4. Readback checks of the
       run ``registers`` ("read ... gave ..., expected ... under mask") and
       of the reset sweeps ("reset sweep: ... read ... gave ..."), in
       ``tb/tb_register_master.sv``, at drifting clock phase. No assertion
       of held-data stability (section 6).
     - 645
     - 645
     - 646
     - 646
   * - 5
     - 124: ``set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]``
     - ``reg_rdata[*]/D`` 32, ``u_ack_sync.metastable``,
       ``u_alive_sync.metastable``
     - as No. 4
     - as No. 4, with the assertion "reg_rdata changed while reg_ack was
       high" of ``tb/tb_port_checks.sv``
     - 34
     - 34
     - 34
     - 34
   * - 6
     - 127: ``set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]``
     - the 645 endpoints of No. 4
     - held data are stable for two synchronizer stages, so no hold check
       applies between the clocks
     - Protocol argument of section 4 and the checks of No. 4. No
       assertion of held-data stability (section 6).
     - 645
     - 645
     - 646
     - 646
   * - 7
     - 128: ``set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]``
     - the 34 endpoints of No. 5
     - as No. 6
     - as No. 6
     - 34
     - 34
     - 34
     - 34
   * - 8
     - 29: ``set_case_analysis $test_level [get_ports scan_en]``
     - none, mode setting
     - the mode holds ``scan_en`` and ``test_mode``
     - sets the mode. Scan shift test ``tests/scan/scan_shift_tb.sv``
       ("SCAN FAIL") in shift.
     - 0
     - 0
     - 0
     - 0
   * - 9
     - 30: ``set_case_analysis $test_level [get_ports test_mode]``
     - none, mode setting
     - as No. 8, with the reset bypass in shift
     - as No. 8
     - 0
     - 0
     - 0
     - 0
   * -
     - Total
     -
     -
     -
     - 1,370
     - 7,318
     - 1,372
     - 7,402

In release 1.1 exception 1 covers 41 more endpoints in ``shift``, the GATE
pins of the new clock gates whose enable holds the gate open during the core
reset. Exception 4 and its hold counterpart cover one more, the GATE pin of
the register file's commit-line gate, whose enable is the same qualified
COMMIT write that loaded ``commit_line`` through its multiplexer in 1.0.
The sign-off run on that layout counts 8,774 excepted endpoints, the sum of
the two totals.

4. Timing argument of the crossing
==================================

On the ``reg_clk`` side the held write flag, address and data
(``hold_write``, ``hold_address``, ``hold_wdata``) and the request level are
loaded on the same ``reg_clk`` edge, and only in ``PORT_IDLE`` once the
acknowledge has been seen low. The core enables a register from them only
when ``access`` is high, which takes the request level through both stages
of ``u_request_sync``. The first capture that uses the held data therefore
comes at least two ``clk`` periods (20 ns in ``func``) after the request
level arrives at the first stage. The 10 ns bound leaves the held data
settled about 10 ns before that capture, less the setup time and the skew
of the ``clk`` tree.

The read path mirrors this. ``read_hold`` and ``ack_level`` are loaded on
the same ``clk`` edge, and ``reg_rdata`` takes ``read_hold`` only after
``ack_level`` has passed both stages of ``u_ack_sync``, at least two
``reg_clk`` periods (40 ns) later.

No hold relation exists in either direction. The held access registers
change only after the core has lowered its acknowledge, which it does once
it has seen the request low, so no core register is enabled while they
change. ``read_hold`` changes only on a new access, after ``reg_rdata`` has
taken it. In ``shift`` both clocks run at 40 ns, the functional inputs of
the scan flip-flops are deselected, and no chain crosses between the clocks
(specification, section 10.4).

5. Comparison with sign-off
===========================

The release 1.0 sign-off gives ``exceptions`` 9 and ``excepted_endpoints``
8,688. Its timing audit of each mode at the slow corner records the
endpoints of each exception line, and the table compares them with the
script's counts.

========== ============ ============ ============ ============
SDC line   Sign-off     Script       Sign-off     Script
           func         func         shift        shift
========== ============ ============ ============ ============
111        3            3            2,937        2,937
112        3            3            43           43
114        6            6            2,980        2,980
123        645          645          645          645
124        34           34           34           34
127        645          645          645          645
128        34           34           34           34
Total      1,370        1,370        7,318        7,318
========== ============ ============ ============ ============

The two totals sum to 8,688 in both, so the script agrees with sign-off on
every line. Sign-off counts 9 exceptions because it includes the two
case-analysis lines, which the script lists as mode settings. Its figure
counts an endpoint once for each exception and mode that covers it. The
endpoints covered by at least one exception number 685 in ``func`` and
3,641 in ``shift``, where 18 clock-gate enables of ``u_reg_file`` are
reached both from ``rst_n`` and from ``reg_clk``.

6. Gaps and what was not checked
================================

Two gaps remain, and neither has a proof. The first has assertions in
simulation since this record was first written (Runs 18).

* The stability of the held data while their qualifying level is high
  (``hold_write``, ``hold_address`` and ``hold_wdata`` while the request
  level is high, ``read_hold`` while the acknowledge level is high) is not
  asserted anywhere and not proved. Sign-off's crossings check verifies the
  structure only and leaves data stability to the testbench. The testbench
  sees only the ports, and its readback checks run without delays, so they
  show that the protocol moves the right values but not that the held data
  are stable at the crossing. Exceptions 4 to 7 rest on the argument of
  section 4 for this. The crossing bench of Runs 18 now asserts it at zero
  delay on the register port with asynchronous clocks and resets in flight,
  and fails on four patched copies of the crossing. It is not a proof, and
  it does not model a synchronizer that resolves a cycle late.
* In ``shift`` the reset pins bypass their synchronizers and reach 2,911
  reset pins of ``clk`` flip-flops and 43 of ``reg_clk`` flip-flops. The
  10 ns and 20 ns bounds are the only checks there, and exception 3 leaves
  no removal check against either clock. The integration notes, section 7,
  require the tester to hold both resets high while it shifts. The scan
  shift test ties them high, so it cannot show a fault, and sign-off lists
  the shift-mode reset crossing as not verified.
  Since release 1.2 the resets are timed inputs of the test clock in shift
  and capture, exception 3 applies in function mode alone, and sign-off
  times recovery and removal at every reset pin in both test modes (Runs 21).

The input A1 of each reset bypass mux is an endpoint in ``func`` only
because ``test_mode`` = 0 deselects it, so its bound times no live path.

The script was run on the slow libraries alone. The fast corner was not
run, and the case analysis is the same at both corners. Its branches for
clock groups and full false paths ran only on the copy of the constraints
in section 2. Those for multicycle paths and minimum delays have not run,
since the constraints hold neither.
