r18: the six repairs laid out, not signed off
=============================================

r18 lays out the RTL of commit 05cd744, release 1.2's RTL with the six
repairs at the ports and the event counts registered ahead of the
counters, once from synthesis in a new build folder, with the wide upper
clock tree of r17, the ECO stage's shift repair of b51a1cc and the final
stage's wide-wire width of 8764362. Sign-off ran twice from a clean clone
of the repository, every flow stage before it kept by its stamp, and
failed both times on the wide clock wires on M6 and M7, so r18 is not
signed off. ``make signoff SIGNOFF_FLAGS="--release --record"`` stops at
once, since ``signoff`` writes the record and applies the release bars in
separate runs; both sign-offs were ``signoff run --record``, and
``--release`` was not run.

Changes against r17
-------------------

- RTL: ``llr_apb_regs`` registers the event counts on ``clk_sw`` ahead of
  the counters' adders (commit 05cd744). r17's routed database missed func
  setup at SS by 95.0 ps on these ``clk_link`` to ``clk_sw`` paths.
- Tree: the ``pclk`` tree is matched to ``clk_link`` on a global route with
  the wide nets on M6 and M7, as the route stage keeps them (05cd744).
- ECO, SS repair: setup is repaired with 15 ps of margin, since the
  changed nets are read on placement estimates until the ECO's route.
- ECO, shift step: after the buffer chains at the func inputs, hold
  buffers at the other endpoints, the scan inputs above all, and the
  chains are timed again after each round.
- Final stage, after the first sign-off: the wide nets are drawn at three
  times the layer width on M6 and M7 (96 nm), where the deck forbids twice
  the width.

Synthesis to route
------------------

Synthesis gave 75,636 cells with the eight SRAMs, 20,666 flops and 70
clock gates (r17: 75,649 and 20,650; the event count registers add 16
flops). The tree stage split the gates into 1,669 copies, routed 47 upper
tree nets at twice the width and spacing, and put 191 delay buffers at
leaves. On its global route the wide nets took 49.8 ps off the mean
``clk_link`` arrival and 19.0 ps off ``pclk``'s, and ``pclk`` was matched
to that with seven delay buffers (mean 316.8 ps against an aim of
323.2 ps on the placement estimate). The hold stage chained 2,078 buffers
at 227 func inputs at FF and 4,931 at 2,632 func inputs in shift at FF,
and 2 more at SS.

The route stage's global route took 8 minutes and ended with no overflow,
and no wide net lost its rule there. Its detailed route took 76 minutes
at 12 threads (39.5 GB peak): 28,323 markers after the first pass, then
3,595, 2,433, 104 and 42. From there 15, then 9, then 3 markers, all Rect
Only on M6, stayed for some 30 iterations, and
the last of them went at iteration 42.

ECO
---

The ECO's SS extraction read func setup -60.6 ps on six endpoints, all
``u_ack_ctrl.ctl_cell`` bits, hold +25.5 ps, 395 slew violations against
the ECO's own 180 ps and 13 ``pclk`` register clock pins over 60 ps (up to
141.7 ps on two leaf nets, whose pins were moved to a buffer each). The
SS repair read +19.0 ps afterwards, with no slew violation. The FF
extraction read hold +6.8 ps, and the FF session left it as it was.

In shift at FF the two reset pins of the ``presetn`` synchronizer were
short by 24.8 ps. The first ECO gave each a chain of four buffers, which
took them to +6.8 ps, but the scan input of ``u_apb_regs.apb_pslverr``,
on the ``pclk`` tree, stayed at -6.1 ps, since the step chained only func
inputs. That ECO was stopped at the start of its detailed route, and the
shift step now repairs the other endpoints with hold buffers after the
chains; it then read +10.2 ps there. The ECO's detailed route, of every
signal net from its guide, took 71 minutes at 12 threads (42.1 GB peak):
28,334 markers after the first pass, then 3,617, 2,340, 95, 37 and 27, then
6 to 13 Rect Only markers on M6 for about ten iterations, and none from
iteration 17. That route ran as the ECO stage's last step by hand, with
the stage's other steps of the same scripts before it, and its stamp was
written as ``flow/flow.mk`` computes it, so that ``make`` keeps it.

Sign-off
--------

The first sign-off, on the final database with the wide nets at twice the
width, failed DRC on two rules and passed every other check that had ended
when it was stopped (size, placement, structure, design, grid, crossings,
macros, coverage, LVS, bench, electrical, parasitics, slack, corners,
power, IR, routing, equivalence, gate simulation and mutants), and every
own script passed::

    FAIL  drc          3 of 5 items passed, 2356 s
            fail rule/M6.W.3: 130 of 'M6 vertical width may not be an even integer multiple of its minimum width'
            fail rule/M7.W.3: 16 of 'M7 horizontal width may not be an even integer multiple of its minimum width'

M6 runs horizontally and M7 vertically, and a wide wire of 64 nm is twice
their 32 nm minimum width, which the rule forbids; the deck reported 146
ends of the wide nets' wires. The final stage now draws the rule at
96 nm on both layers, which leaves 48 nm of the doubled spacing beside and
beyond each wide wire; the route was not run again.

The second sign-off, on the final stage's database with the wide wires at
96 nm and nothing routed again, passed the deck and failed the routing
check, which holds the wires to the LEF's rules::

    PASS  drc          3 of 3 items passed, 2339 s
    FAIL  routing      5 of 7 items passed, 2821 s
            fail rules/Metal_Spacing/M6: 202 ... VDD and clknet_5_18__leaf_clk_link_g at 79.286 138.236 um ...
            fail rules/Metal_Spacing/M7: 30 ... _028366_ and clknet_4_12__leaf_clk_link_g_regs at 29.088 184.848 um ...

The LEF wants 72 nm beside a wire wider than 32 nm on M6 and M7. The router
kept that from the 64 nm wires, and the 16 nm that each side of a 96 nm
wire takes brought 202 places on M6, most of them at the supply straps,
and 30 on M7 under it. The LEF's width table for the two layers (32, 160,
288, 416 and 544 nm) lists neither 64 nor 96 nm. The wide rule therefore
needs a legal width and its spacing at the tree stage, before the route;
that takes a new tree, route and ECO, which did not fit in this run.

In the second sign-off every other check passed: size, placement,
structure, design, grid, crossings, bench, LVS, coverage, macros,
parasitics, electrical, slack, corners, power, equivalence, gate simulation
(24 of 24), IR, register match, DRC, mutants, exceptions, clocks,
constrained, SDC and goals (26 passed), and every own
script passed: the views (views check 8 of 8), scan shift through 16 of
16 chains, the clock report at SS and FF, the SLVT share, the route check,
the four-state reset check and the divider-phase simulation.

.. list-table::
   :header-rows: 1

   * - figure
     - r16 (release 1.2)
     - r18, second sign-off
   * - insertion at SS, latest register, late arrival, ``clk_link`` / ``clk_sw`` / ``clk_rb`` (ps, limits 350 / 420 / 420)
     - 362.9 (``clk_link``)
     - 335.4 / 330.1 / 327.9 (first sign-off: 334.6 / 329.3 / 327.1)
   * - insertion at FF, late arrival (ps)
     - not measured
     - 233.9 / 228.9 / 226.6
   * - skew within each domain at SS, midway latency (ps, limit 80)
     - 48.7 / 39.5 / 38.3
     - 40.5 / 27.8 / 30.0
   * - worst crossing skew, SS / FF (ps, limit 80)
     - 27.9 / 25.7
     - 25.7 / 17.7
   * - latest ``clk_link`` path at SS (late arrival, ps)
     - mux 32.2, entry 26.2, trunk 85.8, three levels 105.7, leaf
       buffer 76.6, gate copy 30.4, register pin 6.1, total 362.9
     - mux 32.1, entry 26.4, trunk and root 69.9, three levels 112.6,
       leaf buffer 54.2, gate copy 27.7, register pin 12.6, total 335.4
   * - setup, ``func``, SS / TT / FF (ps)
     - +25.3 / +258.2 / +359.1
     - +18.6 / +256.3 / +351.4
   * - hold, ``func``, SS / TT / FF (ps)
     - +25.0 / +16.0 / +6.7
     - +30.5 / +17.4 / +3.9
   * - setup, ``shift``, SS (ps)
     - +3,891.8
     - +3,898.7
   * - hold, ``shift``, SS / TT / FF (ps)
     - +16.9 / +13.8 / +6.7
     - +22.8 / +14.1 / +1.7
   * - SLVT share (limit 28%)
     - 15.00% (16,755 of 111,703)
     - 10.66% (11,878 of 111,432)
   * - utilization, route check
     - 62.33%
     - 62.72%
   * - static IR drop, worst rail
     - 1.12% (7.85 mV)
     - 1.22% (8.51 mV, VDD)
   * - clock-pin slew at TT, worst (ps, limit 60)
     - 44.49
     - 43.37
   * - power, workload at TT (estimate)
     - 90.6 mW
     - 90.1 mW
   * - cells (sign-off), synthesized cells, cell area
     - 111,703, 74,081, 17,451.2 um2
     - 111,432, 75,628, 17,630 um2
   * - scan chains
     - 16, 1,258 to 1,259 flops
     - 16, 1,278 to 1,292 flops (20,658 in all)

Slack figures are read from the second sign-off's timing reports, with the
SRAM paths estimates on its typical-only view. Insertion, skew and crossing
figures are the own clock report's on the final database and SPEF, one
corner per session.

Left open or not run
--------------------

- The wide nets were routed at 64 nm and are drawn at 96 nm by the final
  stage. The router did not see the wider wires, and the LEF's width table
  for M6 and M7 lists neither width. The next layout should give the rule
  its width before the route.
- Two ``pclk`` leaf nets reached up to 141.7 ps of slew at SS once routed,
  which the tree stage does not bound; the ECO moved their 13 pins behind
  a new buffer on each net.
- The phase registers' copies are merged by synthesis, the hold stage's
  shift query reads 5,000 paths, and the tree stage fixes the entry
  buffers without their row's orientation, as in r16.
- The ninth beat after idle (design review B1) is unchanged.
- Mutants: 26 of 30 and 16 of 20, the eight survivors listed in
  ``tb/README.rst``.
