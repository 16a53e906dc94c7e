Runs
====

Each row is one flow run that decided something. Slack is setup WNS at SS
with 5% OCV and the specification's uncertainty. Up to r03 it is read with
ideal clocks after detailed placement, in r05 with the built trees and
placement parasitics, and in r06 by ``signoff run`` on extracted wires.
Hold is the worst hold slack at SS and FF. Figures that involve the SRAM
rest on its typical-only view and are estimates. The RTL was the same from
eab680c to r07 and changed at bd14352 for r08, at 4826741 for r10 and at
4793b40 for r11 (a simulation-only assertion, which synthesis leaves out)
and at b50c23d for r13 (copies of the transmit lane selects), and at
3d2bf66 for r16 (the divided clocks gated from the ``clk_link`` tree).
The RTL changed at cee8b93 for r17 (six repairs at the ports) and at
05cd744 for r18 (event counts registered ahead of the counters), which
r19 lays out again, and at d31c94c for r20 (a range missing during the
walk in selective mode) and at 8ace7af for r21 (a go-back NAK compared
with the loaded pointer). ``runs/signoff.csv`` holds the figures of r21,
release 1.4.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS clk_link / clk_sw / clk_rb / pclk (ps)
     - TNS (ps)
     - Hold SS / FF (ps)
     - Overflow
     - DRC
     - Area
   * - :doc:`r01_trial_placement`
     - 12a0a87
     - detailed placement
     - +10.4 / +329.4 / +732.2 / +4146.3
     - 0
     - +12.2 / -1.5
     - 198 (1.28% of tiles, placer estimate)
     - not routed
     - core 169.8 x 271.1 um, 24,227 um2 placed, 53%
   * - :doc:`r02_placement_global_route`
     - eab680c
     - detailed placement, trial global route
     - +33.4 / +351.7 / +661.4 / +4150.1
     - 0
     - +2.4 / -6.2
     - 0 (global route, 21.55% usage)
     - not routed in detail
     - core 169.8 x 271.1 um, cells 12,798 um2 after the swap, 52.22%
   * - :doc:`r03_clock_tree_trial`
     - eab680c
     - clock tree (trial on a copy of r02, with 16 scan chains)
     - not reported
     - not reported
     - not reported
     - not routed
     - not routed
     - 82,054 cells after the tree
   * - :doc:`r04_clock_tree_structure`
     - eab680c
     - clock tree trials on the placed database
     - not reported
     - not reported
     - not reported
     - not routed
     - not routed
     - 846 clock gate copies
   * - :doc:`r05_clock_tree_and_hold`
     - eab680c
     - clock tree and hold repair, flow at 230a75e
     - -9.7 at SS (one endpoint)
     - -9.7
     - +2.1 / -4.1 (one endpoint)
     - not routed
     - not routed
     - 10,826 hold cells added
   * - :doc:`r06_first_signoff`
     - eab680c
     - routed, GDS, whole sign-off (FAIL)
     - -64.2 (func, 10 endpoints), pclk met
     - -222
     - -59.8 / -37.7 (func)
     - 0 (global route, 24.1% usage)
     - 0 in the router; 27,136 minimum-area markers at sign-off (patches lost)
     - 90,689 cells, 56.07% utilization, die 174.1 x 275.4 um
   * - :doc:`r07_second_signoff`
     - eab680c
     - routed, GDS, whole sign-off (FAIL), flow at 6723002
     - setup met in both modes; hold -45.2 at SS (func)
     - 0 (setup)
     - -45.2 / -29.9 (func)
     - 0 (global route, 24.5% usage)
     - 0 (sign-off routing, DRC and LVS pass)
     - 94,937 cells, 56.72% utilization, die 174.1 x 275.4 um
   * - :doc:`r08_clock_gates_and_hold`
     - bd14352
     - routed, GDS, whole sign-off before the ECO (FAIL), flow at cfaeee2
     - -186.5 at SS (func), -42.4 (shift)
     - 15,410 ps (func, 182 endpoints)
     - -26.6 / -11.7 (func)
     - 0 (global route)
     - 2 V1.S.2 markers (sign-off DRC); LVS passes
     - 112,554 cells, 61.88% utilization
   * - :doc:`r09_clock_wires_and_hold`
     - bd14352
     - routed, GDS, whole sign-off before the ECO (FAIL), flow at 9d9e5fc
     - -320.5 at SS (func), -15.7 (shift)
     - 17,940 ps (func, 141 endpoints)
     - -26.4 / -17.7 (func)
     - 0 (global route)
     - 0 after detailed routing
     - 113,788 cells, 62.00% utilization
   * - :doc:`r10_setup_stand_in_and_eco`
     - 4826741
     - synthesis to GDS from a clean build folder, ECO stopped in routing,
       whole sign-off before the ECO (FAIL), flow at 0ecb775
     - -346.9 at SS (func), +18.3 (shift)
     - 10,530 ps (func, 185 endpoints)
     - -25.2 / -20.9 (func)
     - 0 (global route)
     - 0 after detailed routing; 4 V1.S.2 markers (sign-off DRC); LVS passes
     - 122,286 cells, 63.18% utilization
   * - :doc:`r11_word_crossing_and_chains`
     - 4793b40
     - synthesis to GDS from a clean build folder without the ECO, whole
       sign-off (FAIL), hold stage at 854457a
     - -30.9 at SS (func), -6.5 (shift)
     - 519.8 ps (func, 45 endpoints)
     - -3.8 / -3.1 (func), -3.8 / -7.6 (shift)
     - 0 (global route)
     - 0 after detailed routing; 2 V1.S.2 markers (sign-off DRC); LVS passes
     - 124,930 cells, 64.31% utilization
   * - :doc:`r12_mode_nets`
     - 4793b40
     - r11 rerun from the hold stage with the mode nets buffered, without
       the ECO, whole sign-off, flow at b8ab119
     - -35.5 at SS (func), met (shift)
     - 573.8 ps (func, 48 endpoints)
     - -3.2 / -2.1 (func), -5.9 / -11.4 (shift)
     - 0 (global route)
     - 0 after detailed routing; 2 V1.S.2 markers (sign-off DRC); LVS passes
     - 124,649 cells, 64.27% utilization
   * - :doc:`r13_selects_keepouts_eco`
     - b50c23d
     - synthesis to GDS from a clean build folder without the ECO; own
       scripts, sign-off stopped; figures from the ECO's extraction
     - -64.9 at SS (func)
     - 4,275 ps (func)
     - +19.6 / +7.2 (func), -14.6 at FF (shift, ``scan_en`` free)
     - 0 (global route)
     - 0 after detailed routing
     - 128,379 cells
   * - :doc:`r13_selects_keepouts_eco`
     - b50c23d
     - r14: r13's filled route through the ECO (a553b93), final stage,
       whole sign-off
     - +7.6 at SS (func), +64.8 (shift)
     - 0
     - +20.2 / +6.8 (func), +5.9 / +3.6 (shift)
     - 0 (global route)
     - 0 after detailed routing; none judged (sign-off DRC); LVS passes
     - 128,545 cells, 65.02% utilization
   * - :doc:`r15_hold_fix_signoff`
     - b50c23d
     - r13's tree through the hold stage of a553b93, route, the ECO of
       bad49c8, final stage, whole sign-off (flow inputs of bad49c8, run
       at fb1cf88): SIGNOFF PASS
     - +4.1 at SS (func), +48.6 (shift)
     - 0
     - +24.4 / +8.7 (func), +10.2 / +6.5 (shift)
     - 0 (global route)
     - 0 after detailed routing; none judged (sign-off DRC); LVS passes
     - 133,728 cells, 66.38% utilization
   * - :doc:`r16_one_clock_tree`
     - 3d2bf66
     - one clock tree for the three link clocks, synthesis to GDS from a
       new build folder with the ECO (flow of 74618f3), whole sign-off:
       SIGNOFF PASS, clock report PASS at SS and FF; then ``make signoff
       SIGNOFF_FLAGS=--release``: SIGNOFF PASS and 9 of 9 own checks
     - +25.3 at SS (func), +3,891.8 (shift)
     - 0
     - +25.0 / +6.7 (func), +16.9 / +6.7 (shift)
     - 0 (global route)
     - 0 after detailed routing; none judged (sign-off DRC); LVS passes
     - 111,703 cells, 62.87% utilization
   * - :doc:`r17_repairs_wide_tree`
     - cee8b93
     - six RTL repairs and wide upper tree nets on M6 and M7, synthesis
       to the ECO stage from a new build folder (flow of 4cd7b95); the
       first route, wide on M4 to M7, stopped on Rect Only markers;
       stopped in the ECO's detailed route, no sign-off
     - -95.0 at SS (func) routed before the ECO, +10.3 after its SS
       repair on the old wires
     - not read
     - +29.8 / +5.2 (func) before the ECO, -16.3 at FF (shift)
     - 0 (global route)
     - 0 after detailed routing; sign-off DRC and LVS not run
     - not measured
   * - :doc:`r18_repairs_signoff`
     - 05cd744
     - r17's RTL with the event counts registered, synthesis to GDS from a
       new build folder with the ECO's scan-input hold repair (b51a1cc),
       then two ``make signoff SIGNOFF_FLAGS=--record``: SIGNOFF FAIL on
       DRC M6.W.3 and M7.W.3 (wide clock wires at 64 nm), and with the
       final stage drawing them at 96 nm (8764362) SIGNOFF FAIL on the
       routing check's LEF spacing on M6 and M7; every other check and own
       script passed
     - +18.6 at SS (func), +3,898.7 (shift)
     - not read
     - +30.5 / +3.9 (func), +22.8 / +1.7 (shift)
     - 0 (global route)
     - route and ECO route ended with no router marker; deck: 146 (64 nm)
       then 0 (96 nm); routing check: 232 spacing places (96 nm); LVS
       passes
     - 111,432 cells, 62.72% utilization
   * - :doc:`r19_wide_rule`
     - 05cd744
     - r18's synthesis and placement, tree to GDS in a new build folder
       with the wide rule at 160 nm and 72 nm spacing on M6 and M7 from
       the tree stage (43fcce8), then ``make signoff
       SIGNOFF_FLAGS=--record``: SIGNOFF FAIL on signal slew (4 pins over
       250 ps at SS on long nets beside the SRAMs); every other check and own script passed, the deck and the routing check among them
     - +18.7 at SS (func), +3,899.9 (shift)
     - not read
     - +30.9 / +8.0 (func), +30.9 / +8.0 (shift)
     - 0 (global route)
     - route and ECO route ended with no router marker; deck clean; routing check clean; LVS passes
     - 112,082 cells, 62.82% utilization
   * - :doc:`r20_walk_slew`
     - d31c94c
     - synthesis to GDS with the ECO's slew repair on the global route and
       its slew check (bc640ca), then ``make signoff
       SIGNOFF_FLAGS=--record``: SIGNOFF PASS, every own script passes;
       ``signoff run --release``: SIGNOFF PASS, 29 groups (release 1.3)
     - +11.4 at SS (func), +3,782.6 (shift)
     - not read
     - +24.4 / +7.0 (func), +24.4 / +7.0 (shift)
     - 0 (global route)
     - route and ECO route ended with no router marker; deck clean; routing check clean; LVS passes
     - 114,433 cells, 63.26% utilization
   * - :doc:`r21_goback_cover`
     - 8ace7af
     - synthesis to GDS, the ECO stage run three times on the route for a
       register clock pin behind a gate copy and hold after the slow
       repair (48d0854), then ``make signoff SIGNOFF_FLAGS=--record``:
       SIGNOFF PASS, every own script passes; ``signoff run --release``:
       SIGNOFF PASS, 29 groups (release 1.4)
     - +15.8 at SS (func), +3,859.1 (shift)
     - not read
     - +32.1 / +9.8 (func), +11.1 / +0.3 (shift)
     - 0 (global route)
     - route and ECO route ended with no router marker; deck clean; routing check clean; LVS passes
     - 114,458 cells, 63.29% utilization
