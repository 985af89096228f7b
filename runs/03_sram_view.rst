.. ===========================================================================
.. 03_sram_view.rst -- placed design on the kit's SRAM view
.. ===========================================================================

==============================================
Runs 03 and 04: placed design, kit's SRAM view
==============================================

This is the placed design of record, built by ``make place`` from the full
RTL at S = 2,840 um (rows 03 and 04 of the run table). Synthesis and layout read the kit's own SRAM Liberty in
place of the flow platform's copy (run 02). The placement buffers that
repair had put on every SRAM read data pin are gone, and the electrical
report is empty.

::

    utilization             46.15 %  (target 46 +- 1)
    PASS

The figures by path group, at the slow corner with ideal clocks, the
limits' uncertainty and 5% derates, are listed below.

============== ========== ========== ========
Group          WNS (ns)   TNS (ns)   Failing
============== ========== ========== ========
clk            0.994      0          0
bank_to_tap    5.429      0          0
reg_clk        7.513      0          0
asynchronous   3.300      0          0
path delay     1.866      0          0
hold (all)     0.031      0          0
============== ========== ========== ========

The worst paths are these:

- clk: ``u_geometry.phase[1]`` to ``u_geometry.g_slot[1].u_r.q[19]``, 35
  cells (five of them placement buffers), 8.20 ns. The same cone feeds the
  post coordinates (``g_slot[*].u_pu``, ``u_pv``) with about 1.1 ns.
- bank_to_tap: ``u_tap_network.capture[0][4]`` to
  ``u_tap_network.tap_reg[4]``, 5 cells, 3.85 ns. An sg13g2_nand4_1 of the
  column select drives the long wire (0.081 pF, 1.46 ns slew, 1.32 ns).
- pixel input: ``pix_in_valid`` to ``u_line_store.input_line[15]``, 22 cells
  after the 5.0 ns budget, mostly a ripple of nand2/nor2 pairs in the line
  counter, 3.16 ns, slack 1.30 ns.
- hold: ``u_dem_store.write_count[2]`` to the address of DEM bank 0, 0.031 ns
  with ideal clocks. The SRAM's address hold (0.85 ns at slow) will need hold
  buffers once the clock tree is in.

Shift mode, timed on the same database, has 25.3 ns of setup slack on clk
and 0.354 ns of hold slack. Global routing of the placed design ended with
no overflow. Its fullest gcells lie at the northwest corner of DEM bank 0,
beside the pin edge, where demand is about 11% above what detailed routing
can take, on 0.1% of the die. The
early sign-off run (``make early``) passed lock, sdc, constrained and
exceptions.

The eight chains hold 1,404 or 1,405 flops each on clk and 84 on reg_clk.
``make chains`` traced every chain in the placed netlist from scan_in to
scan_out through the placement buffers, with each flop on its chain's clock
and enabled by scan_en, and passed. The utilization check passed at 46.15%,
and fails as it should against a wrong target:

::

    $ python3 scripts/utilization.py build/place/monoceros_gc.def --target 40
    utilization             46.15 %  (target 40 +- 1)
    FAIL: utilization 46.15% is +6.15 points off the target

The flow stops at placement, so the DRC count, clock latencies, port budgets
behind the tree, extracted timing and static drop are not yet known. To try
the constraints behind a tree, a trial clock tree was built on a copy of run
03 outside the flow, and the functional SDC was sourced twice with
``clock_tree_built`` set. It read without error and put reference pins on
both clocks (mean clk arrival 2.05 ns); clk then met setup by 0.84 ns, and
hold missed by 0.020 ns on two ends before any hold repair.

The first build on the kit's view (row 03) buffered the scan enable by an
option of the placement tool's own. The flow now lifts the case analysis of
scan_en and test_mode around repair_design instead, so that it keeps to
OpenROAD's commands (row 04). Both give scan_en a buffer tree.

=========================== ============== ============== ==============
Figure                      Run 02         Run 03         Run 04
=========================== ============== ============== ==============
utilization                 46.21%         46.15%         46.15%
placed cells                62,057         61,670         61,686
WNS / TNS (clk)             1.173 / 0 ns   1.014 / 0 ns   0.994 / 0 ns
bank_to_tap WNS             5.478 ns       5.430 ns       5.429 ns
hold WNS                    -0.005 ns      0.017 ns       0.031 ns
capacitance violations      384            0              0
global-route overflow       0              0              0
=========================== ============== ============== ==============
