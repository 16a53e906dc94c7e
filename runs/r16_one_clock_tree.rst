r16: one clock tree for the three link clocks
=============================================

r16 is the first run with the divided clocks gated from the ``clk_link``
tree (RTL of 3d2bf66, flow of 74618f3), from synthesis to GDS in a new
build folder, and then ``make signoff SIGNOFF_FLAGS=--record``. The flow
stages up to the route ran with the tree of 0a36241, the ECO and final
stages with the clock-net split and orientation check of a4ace9c, and the
views with the east-port script of 74618f3. It is the
fifth attempt at the insertion limits and the first that changes the
clock architecture (design review C1).

Causes read from release 1.1
----------------------------

Release 1.1's tree stage (r15's ``4_1_cts.odb``) put ``clk_link``'s latest
register at 494.4 ps at SS. Its latest path held the scan mux at 96.7 ps
with 161 ps of slew, because legalization had moved the entry buffer away
from the mux, and six BUFx4 delay buffers (171 ps) that the leaf
balancing put ahead of one register, rounding to the nearest 20 ps step
where a BUFx4 takes 26 to 40 ps. The divided trees started behind the
divider's flop, inverter and mux (about 180 ps before their entry
buffers), and ``clk_link`` was delayed at its root to follow them. The
three trees met only at the ``clk_link`` pin, so no crossing got common
path credit, and in shift each tree had its own mux.

Changes
-------

- RTL: ``llr_div_gate`` gates ``clk_link`` with the phase term of its
  clock. The ungated divided registers hang on one gate of each clock in
  ``llr_clock_reset``, and each unit's own gates take the unit's enable
  with the phase term. Only ``clk_link`` and ``pclk`` keep a scan mux.
  The phase registers are held low by ``scan_mode``, like the divider.
- Constraints: ``clk_sw`` and ``clk_rb`` are generated at every divided
  gate and copy (edges 1, 2, 5 and 1, 2, 9), with multicycle paths on the
  gate enables from ``clk_sw`` and ``clk_rb`` and an assertion on the
  phase spacing.
- Tree: one tree from the ``clk_link`` mux, every gate split into copies
  of about 20 registers and one for each SRAM clock pin, the copies in
  SLVT, clustered six to a leaf buffer within 30 um, the entry buffer
  fixed beside the mux, leaf delays counted at 36 ps and at most three.
- Hold, ECO and views: the flow's shift timing holds the mux selects
  rather than ``scan_mode``, since ``scan_mode`` now opens every divided
  gate.
- ECO: where the driver of a register clock pin over 60 ps at SS has no
  larger size, the pins over the limit move to a buffer of their own.
- Final stage: a cell whose orientation disagrees with its row is flipped
  in place when its signal pins are symmetric. The tree stage had fixed the
  ``pclk`` entry buffer beside its mux as R0 in an MX row, so its VDD pin
  lay on the VSS rail, and the first final stage stopped on PSM-0069. The
  buffer's A and Y pins are symmetric about the middle of the row, so its
  routed wires still reach them, and DRC and LVS pass.

Tree stage
----------

Release 1.1's tree stage is r15's ``4_1_cts.odb``. Both columns are the own
clock report on placement parasitics at SS, latest register (mean).

.. list-table::
   :header-rows: 1

   * - figure (ps, SS)
     - r15 tree stage
     - r16 tree stage
   * - insertion ``clk_link`` / ``clk_sw`` / ``clk_rb``
     - 494.4 (448.6) / 472.9 (434.6) / 462.3 (427.8)
     - 348.2 (326.1) / 348.1 (328.3) / 347.1 (326.4)
   * - skew within each domain
     - 72.2 / 58.2 / 77.3
     - 43.7 / 34.7 / 41.2
   * - worst crossing skew, SS / FF
     - 55.0 / 60.2
     - 28.6 / 23.4

Release 1.1's figures fell by 47 to 62 ps from its tree stage to its routed
database (432.8 / 420.6 / 415.6 ps), most of it from the entry buffer that
its hold stage moved back beside the mux, and by 10 to 14 ps from its hold
stage's database. Either correction put every r16 clock within its limit,
so r16 was routed. Three tree trials on the first placement came before
it: the builder's default clustering of the gate copies (latest
``clk_link`` register 382.8 ps, with 91 ps on the trunk and 102 ps at the
leaf stage), three repeaters on the trunk (378.1 ps, the trunk slower at
111 ps) and the clustering of six copies within 30 um with SLVT copies
(343.2 ps on that placement). The stage delays of the latest path are in
the specification's clock tree section.

Hold stage
----------

On placement parasitics, session by session (11 minutes in all):

.. list-table::
   :header-rows: 1

   * - session
     - r15
     - r16
   * - func FF
     - hold -346.5 to +18.2 ps, 5,539 chain buffers
     - hold -58.0 to +16.0 ps, 2,068 chain buffers at 239 pins
   * - func SS
     - setup -61.2 to +50.7 ps
     - setup +6.2 to +53.4 ps, no chain
   * - shift FF
     - hold -104.9 to +31.9 ps, 23,078 chain buffers at 4,211 func inputs
     - hold -90.8 to +32.3 ps, 7,304 chain buffers at 3,020 func inputs,
       383 of them between the ``clk_link`` and ``pclk`` trees
   * - shift SS
     - 11 chain buffers
     - no chain
   * - func FF, last
     - no chain
     - hold +19.4 to +27.1 ps, no chain

The final database holds 9,372 hold-stage chain buffers (683.2 um2),
against r15's 28,628 (2,087.0 um2), and 698 clock tree buffers against
2,986. On the same database before its shift FF session, the func inputs
under target were also counted as sign-off's shift mode times them, with
``scan_mode`` and ``scan_en`` held at 1 and the clock gates open: 3,046
inputs and 7,549 chain buffers, and no input that misses in capture
alone. Capture on ``scan_clk``, which the flow's view closes and no
sign-off mode times, costs no chain buffers. Read as written, the shift
constraints left 18,533 of the 20,160 register clock pins without a rising
edge in OpenSTA, which is why the flow holds the mux selects instead.

Route and ECO
-------------

Global routing had no overflow (24.82% usage, 1,008,809 um) and detailed
routing took 41 minutes at 12 threads (39.8 GB peak) and ended with no
violation. The ECO's extraction read func setup at SS +24.8 ps, hold +24.9
ps at SS and +6.5 ps at FF, and shift hold -1.6 ps at FF at one func input,
which got two chain buffers. Seven register clock pins were over 60 ps at
SS, at up to 80.4 ps, on one ``pclk`` leaf net (``clknet_3_1__leaf_pclk_g``,
the ``u_apb_regs`` status synchronizer) whose BUFx24 driver has no larger
size; they moved to a buffer of their own and read 45.9 ps on the old
wires. The ECO took 50 minutes with its detailed route, and the final
stage 5.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on the routed database, whole
``signoff run``::

    PASS  lvs          7 of 7 items passed, 303 s
    PASS  electrical   19 of 19 items passed, 449 s
    PASS  slack        45 of 45 items passed, 452 s
    PASS  ir           2 of 2 items passed, 864 s
    PASS  gatesim      24 of 24 items passed, 1168 s
    PASS  clocks       19 of 19 items passed, 1479 s
    PASS  drc          3 of 3 items passed, 1502 s
    PASS  rtl          7 of 7 items passed, 1734 s
    SIGNOFF PASS usakos_llr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own scripts passed: clock report at SS and at FF, scan shift through
16 of 16 chains, SLVT share, route check, four-state reset check and the
divider-phase simulation. The views failed in that run. The east-port
measurement of ``flow/views_east.tcl`` wants every east input captured
by ``clk_sw`` alone, and ``xb_ig_ready`` now also reaches the ingress
port's divided gate enables, which are checked on ``clk_link`` with the
multicycle paths that put the check on the ``clk_sw`` edge. The script now
counts a divided gate's enable as its own clock. ``make signoff
SIGNOFF_FLAGS=--release`` on the same database, every flow stage kept by
its stamp, then built every view and passed the views check (8 of 8), and
every own script passed again::

    PASS  slack        45 of 45 items passed, 466 s
    PASS  gatesim      24 of 24 items passed, 1290 s
    PASS  mutants      2 of 2 items passed, 1708 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS usakos_llr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: PASS (9 of 9) ``xb_ig_ready`` now has ``write_timing_model``'s own arcs
against ``clk_link`` beside the measured ones, and its own hold arc is
58.2 ps below the measured one at SS (integration notes).

.. list-table::
   :header-rows: 1

   * - figure
     - r15 (release 1.1)
     - r16
   * - insertion at SS, latest register, ``clk_link`` / ``clk_sw`` / ``clk_rb`` (ps, limits 350 / 420 / 420)
     - 432.8 / 420.6 / 415.6
     - 334.5 / 331.7 / 326.4
   * - mean arrival at SS (ps)
     - 387.1 / 389.3 / 387.4
     - 308.3 / 310.1 / 309.1
   * - insertion at FF, latest register (ps)
     - 292.7 / 267.7 / 268.3
     - 243.2 / 241.5 / 230.9
   * - skew within each domain at SS (ps, limit 80)
     - 72.7 / 53.0 / 72.7
     - 48.7 / 39.5 / 38.3
   * - worst crossing skew, SS / FF (ps, limit 80)
     - 51.0 / 67.3
     - 27.9 / 25.7
   * - latest ``clk_link`` path at SS (late arrival, ps)
     - not traced in r15's record
     - mux 32.2, entry 26.2, trunk 85.8, three levels 105.7, leaf
       buffer 76.6, gate copy 30.4, register pin 6.1, total 362.9
   * - setup, ``func``, SS / TT / FF (ps)
     - +4.1 / +237.5 / +287.7
     - +25.3 / +258.2 / +359.1
   * - hold, ``func``, SS / TT / FF (ps)
     - +24.4 / +17.7 / +8.7
     - +25.0 / +16.0 / +6.7
   * - hold, ``shift``, SS / TT / FF (ps)
     - +10.2 / +6.5 / +6.5
     - +16.9 / +13.8 / +6.7
   * - clock-pin slew at TT, worst (ps, limit 60)
     - 49.02
     - 44.49
   * - hold-stage chain buffers, func FF / shift FF / others
     - 5,539 / 23,078 / 11
     - 2,068 / 7,304 / 0
   * - chain buffers in the final database
     - 28,628 (2,087.0 um2)
     - 9,372 (683.2 um2), and 2 from the ECO
   * - clock tree buffers, clock gate copies
     - 2,986, 1,445
     - 698, 1,615
   * - cells (sign-off), synthesized cells
     - 133,728, 74,089
     - 111,703, 74,081
   * - cell area (sign-off)
     - 19,066.3 um2
     - 17,451.2 um2
   * - SLVT share (limit 28%)
     - 24.37% (32,593)
     - 15.00% (16,755)
   * - power, workload at TT (estimate), clock power
     - 94.2 mW, 18.1 mW
     - 90.6 mW, 16.9 mW
   * - utilization, sign-off / route check
     - 66.38% / 65.84%
     - 62.87% / 62.33%
   * - routed wire, vias
     - 873,755 um, 1,182,005
     - 824,173 um, 1,052,282
   * - static IR drop
     - 1.08% (7.57 mV)
     - 1.12% (7.85 mV)
   * - DRC, LVS
     - clean, passes
     - clean, passes

Slack figures are sign-off's, with the SRAM paths estimates on its
typical-only view, and so is the power. Insertion, skew and crossing
figures are the own clock report's on the final database and SPEF, one
corner per session, latency midway between the early and late arrival.
The clock power fell although the tree above the gates now toggles at
1 GHz for every register, since the tree has 2,288 fewer buffers and the
hold chains 19,256 fewer cells.

Left open or not run
--------------------

- The phase registers' copies are merged by synthesis despite the keep
  attribute on their process, so one register drives each clock's gate
  enables through repair buffers. Timing to every copy is met, but the
  RTL says more than the netlist holds.
- hold.tcl's shift query reads 5,000 paths, and on r16's database before
  the shift FF session it left out 192 func inputs between the ``pclk``
  and ``clk_link`` trees at 25.9 to 40.0 ps, which met 25 ps but not the
  40 ps between trees. Routed, sign-off's shift hold is +6.7 ps at FF.
- The tree stage fixes the entry buffers without their row's orientation,
  and the final stage corrects it.
- The ninth beat after idle (design review B1) is unchanged.
- Mutants: 26 of 30 (release 1.1: 27 of 30) and 17 of 20 with the held
  bench. The two new survivors in the clock RTL are listed in
  ``tb/README.rst``.
