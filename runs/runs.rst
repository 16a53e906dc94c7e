Runs
====

Each row is one flow run that decided something. Slack is setup WNS at SS
with 5% OCV and the specification's uncertainty, ideal clocks, after
detailed placement. Hold is the worst hold slack at SS and FF before the
clock tree, where hold repair has not yet run. Overflow is the global
placer's routability estimate, since no run has been routed yet. Figures
that involve the SRAM rest on its typical-only view and are estimates.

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
