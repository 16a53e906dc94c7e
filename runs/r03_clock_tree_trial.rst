r03: clock tree trial
=====================

``flow/scan_stitch.tcl`` stitched a copy of r02's globally placed database
into 16 chains of 1,252 to 1,257 flops with 3 lockup latches, and
``flow/cts.tcl`` built the trees on it. The flow's own stages were not run
this way yet: the stitching hook is not wired into the flow settings. The
figures come from ``tests/clock_report/run.sh`` with placement parasitics
(no routing, no extraction), one corner per session.

.. list-table::
   :header-rows: 1

   * - ps
     - SS
     - FF
     - limit
   * - clk_link insertion, max (mean)
     - 464 (430)
     - 302
     - 350
   * - clk_sw insertion, max
     - 464
     - 295
     - 420
   * - clk_rb insertion, max
     - 460
     - 290
     - 420
   * - skew within clk_link / clk_sw / clk_rb
     - 71 / 48 / 51
     - 70 / 43 / 37
     - 80
   * - worst crossing skew
     - 51
     - 45
     - 80

Insertion misses its limit at SS on all three clocks. The deepest branches
are the gated ones: a trunk of about 85 ps from the clock muxes at the north
edge to the middle of the die, the tree to the 66 clock gates, the gate, and
a gated tree of up to 516 flops. The tree builder then delays every ungated
branch to the same depth. Buffers every 100 um, LVT gates at x4 and LVT muxes
gained about 38 ps, and SLVT buffers in every tree still left 410 ps on
``clk_link``. The divided trees were aimed at the ``clk_link`` mean rather
than 40 ps later, because with the offset the SS crossings came out at 90 ps.

The scan shift simulation (``tests/scan_shift/run.sh``) passed on all 16
chains of this database and failed as it should with one link cut. The SLVT
share after the tree is 8.93% (7,327 of 82,054 cells).

Next: fewer, larger clock gates, or the gates placed near their flops with
the gated trees built first, so that the ungated branches are not padded to
the gated depth; and the timing repair after the tree, which was not run.
