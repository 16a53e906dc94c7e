r15: the tree-name fix of the hold stage, the shift constraints and the ECO, to SIGNOFF PASS
============================================================================================

r15 is r13's clock tree database (RTL and flow of b50c23d up to the tree)
taken from the hold stage to GDS by ``make signoff SIGNOFF_FLAGS=--record``
in a checkout of fb1cf88, whose flow inputs are those of bad49c8: the hold
stage of a553b93 (tree membership of the shift chains read with unescaped
names), the shift constraints of 915538a (paths out of the divider's six
flops, which ``scan_mode`` holds through shift, bound to one ``scan_clk``
period) and the ECO stage with the clock-driver sizing step of bad49c8.
The build folder was a copy of r14's, so the stamps kept synthesis,
floorplan, placement and the tree, and every later stage ran again. No
RTL, floorplan or tree setting changed against r13.

The first ``signoff run`` of the stage ended in SIGNOFF FAIL on one item
only: the pending row for clock-pin slew at TT had nothing left under it
("remove the row"). With that row removed, a second whole
``make signoff SIGNOFF_FLAGS=--record`` on the same database (every flow
stage kept by its stamp) gave the figures below.

Sign-off
--------

``signoff run``, whole, with ``--record`` (the second run)::

    PASS  electrical   19 of 19 items passed, 358 s
    PASS  slack        45 of 45 items passed, 360 s
    PASS  ir           2 of 2 items passed, 933 s
    PASS  gatesim      24 of 24 items passed, 1089 s
    PASS  clocks       19 of 19 items passed, 1230 s
    PASS  routing      6 of 6 items passed, 1238 s
    PASS  drc          3 of 3 items passed, 1379 s
    PASS  mutants      2 of 2 items passed, 1483 s
    SIGNOFF PASS usakos_llr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

(the first run's clocks line read "19 of 20 items passed", its one
failure the emptied pending row). ``make signoff`` itself ends in FAIL (1 of 9), since the own clock
report at SS fails on the insertion of ``clk_link`` and ``clk_sw``, the
one item of ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - r14
     - r15
   * - setup, ``func``, SS / TT / FF (ps)
     - +7.6 / +238.4 / +287.9
     - +4.1 / +237.5 / +287.7
   * - hold, ``func``, SS / TT / FF (ps)
     - +20.2 / +12.9 / +6.8
     - +24.4 / +17.7 / +8.7
   * - setup, ``shift``, SS (ps)
     - +64.8
     - +48.6
   * - hold, ``shift``, SS / TT / FF (ps)
     - +5.9 / +3.4 / +3.6
     - +10.2 / +6.5 / +6.5
   * - clock-pin slew at TT, worst (ps, limit 60)
     - 61.69, one pin over
     - 49.02
   * - insertion at SS, latest register, ``clk_link`` / ``clk_sw`` / ``clk_rb`` (ps)
     - 433.0 / 422.9 / 417.0
     - 432.8 / 420.6 / 415.6
   * - mean arrival at SS (ps)
     - 386.4 / 390.5 / 386.9
     - 387.1 / 389.3 / 387.4
   * - skew within each domain at SS (ps)
     - 73.7 / 54.8 / 74.5
     - 72.7 / 53.0 / 72.7
   * - worst crossing skew, SS / FF (ps)
     - 51.6 / 40.6
     - 51.0 / 67.3
   * - cells, utilization (sign-off)
     - 128,545, 65.56%
     - 133,728, 66.38%
   * - SLVT share
     - 21.33% (27,420)
     - 24.37% (32,593)
   * - static IR drop
     - 1.12% (7.81 mV)
     - 1.08% (7.57 mV)
   * - power, workload at TT (estimate)
     - 93.6 mW
     - 94.2 mW
   * - routed wire, vias
     - 864,317 um, 1,155,861
     - 873,755 um, 1,182,005
   * - DRC, LVS
     - clean, passes
     - clean (0 judged markers), passes

Slack figures are sign-off's, with the SRAM paths estimates on its
typical-only view; insertion, skew and crossing figures are the own clock
report's on the final database and SPEF, one corner per session.

Hold stage
----------

On placement parasitics, session by session:

.. list-table::
   :header-rows: 1

   * - session
     - before
     - after
   * - func FF
     - hold -346.5 ps
     - hold +18.2 ps, 5,539 chain buffers
   * - func SS
     - setup -61.2 ps
     - setup +50.7 ps, hold +4.2 ps
   * - shift FF
     - hold -104.9 ps
     - hold +31.9 ps, 23,078 chain buffers at 4,211 func inputs, 8 cut
       short by setup (r13: 17,746)
   * - shift SS
     - setup -20.6 ps
     - setup +22.6 ps, 11 chain buffers (r13: -38.7 to +37.8 ps)
   * - func FF, last
     - hold +8.5 ps
     - hold +25.4 ps, no chain added

With the names read unescaped, the func inputs whose worst shift path
runs between trees got the 40 ps target, and the shift FF session put
5,332 more buffers in chains than r13's. The SS stand-in setup that the
shift FF session reports went from -175.7 ps (r13) to +39.5 ps, since the
shift constraints now bound the paths out of the held divider flops. The
final database holds 28,628 hold-stage chain buffers (2,087.0 um2, 4,488
chains; r13: 23,304, 1,698.9 um2), which is most of the rise in cells and
in SLVT share. The stage took 16 minutes.

Route and ECO
-------------

Global routing: 26.35% usage, 1,076,655 um, no overflow (r13: 26.05%,
1,062,889 um). Detailed routing took 51 minutes at 12 threads, 41.0 GB
at its peak, and ended with no marker.

The ECO stage took 55 minutes:

.. list-table::
   :header-rows: 1

   * - step
     - before
     - after
   * - func, SS (extraction)
     - setup -65.5 ps, hold +21.7 ps, 490 slew violations, no register
       clock pin over 60 ps (worst 56.8 ps)
     - setup +6.7 ps, hold +21.7 ps, no slew violation, 19 nets changed;
       no clock driver sized
   * - func, FF
     - setup +287.8 ps (before the SS step), hold +8.5 ps
     - met, unchanged
   * - shift, FF (``scan_en`` free)
     - hold -4.1 ps at 4 func inputs
     - +5.0 ps, 21 chain buffers, none cut short by func setup
   * - route
     - 58 nets with changed pins; the wires of the other 135,232 signal
       nets removed, guides kept
     - 40 minutes of detailed routing, no marker

The clock-pin slew at TT closed without the new clock-driver step: on this
route no register clock pin was over 60 ps at SS, so the step sized
nothing. The worst pin at TT is still r14's,
``u_rx_buffer.g_credit[5].count[5]``, on the same leaf net
(``clknet_leaf_31_clk_sw_regs``, six registers) with the same SLVT BUFx12
driver, now at 49.02 ps against 61.69: the tree is the same, so the
difference lies in that net's route and the cells placed around it after
the hold stage's new chains; the route was not read layer by layer. The
step stays in the ECO as the repair for such a pin; it has been seen to
act only in the trial on r14's database (BUFx12 to BUFx24, 66.8 to
61.9 ps at SS on the old wires, not routed).

The final stage took 5 minutes; the whole sign-off run about 26 minutes
beside the own scripts and the views.

Own scripts
-----------

On ``6_final.odb`` and ``6_final.spef``: scan shift through 16 of 16
chains (1,258 to 1,259 flops each), four-state reset check, divider phase
(9,044 checks, 256 ``clk_link`` edges in scan mode), SLVT share 24.37%
(limit 28%), route check (core equal to the floorplan's, 52.14% at the
floorplan, 65.84% routed) and the views check (8 of 8) pass. The clock
report passes at FF and fails at SS on insertion only:

::

    clock: clk_link insertion min 360.2 max 432.8 mean 387.1 ps over 8993 registers, limit 350: FAIL
    clock: clk_sw   insertion min 367.6 max 420.6 mean 389.3 ps over 7990 registers, limit 420: FAIL
    clock: clk_rb   insertion min 342.9 max 415.6 mean 387.4 ps over 3098 registers, limit 420: PASS

At FF the insertions are 292.7 / 267.7 / 268.3 ps (latest register),
skews 44.2 / 33.0 / 56.1 ps, and the worst crossing 67.3 ps, from
``u_replay_buffer.g_group[3].word_q[2]`` (``clk_rb``) to
``u_tx_link.g_gearbox[3].gearbox_q[2]`` (``clk_link``), within 80 ps.

Timing models against the block's timing
----------------------------------------

``flow/views_east.tcl`` prints sample arcs of each ``func`` model beside
the block's own ``report_checks`` on the same session (rise at the port,
outputs at 4 fF). The model is faster by 25 to 36 ps at SS and 16 to 21 ps
at FF, since ``write_timing_model`` leaves out the 5% OCV derate of the
constraints; the measured east arcs equal the model's to 0.05 ps.

::

    port                   arc      model   report  difference   (SS, ps)
    pcs_rx_data[0]         setup  -102.67   -70.50      -32.17
    xb_eg_data[0]          setup  -114.66   -85.76      -28.90
    xb_eg_data[0]          hold    161.12   190.45      -29.33
    xb_ig_ready            setup    33.13    62.42      -29.29
    xb_ig_data[0]          clk-out 545.42   572.69      -27.27
    xb_ig_valid            clk-out 713.53   749.21      -35.68
    port                   arc      model   report  difference   (FF, ps)
    xb_eg_data[0]          hold    121.76   139.44      -17.68
    xb_ig_data[0]          clk-out 325.45   341.72      -16.27

Not run or left open
--------------------

- Clock insertion at SS stays open on ``clk_link`` (82.8 ps over) and
  ``clk_sw`` (0.6 ps over); r15 changed no tree structure, so the count of
  tree attempts stays at four.
- ``signoff run --release`` was run on this database with its own output
  folder; its verdict is in the run table.
- The flow's shift view frees ``scan_en``, while sign-off holds it at 1.
- No flat timing of the block inside a chip was run.
