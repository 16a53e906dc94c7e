r17: six RTL repairs and a wide clock tree
==========================================

r17 is release 1.2's block with the six RTL repairs of commits dc1456f to
cee8b93 and a clock tree whose nets above the leaf drivers are routed at
twice the width and spacing, laid out once from synthesis in a new build
folder (RTL of cee8b93, flow of 4cd7b95). It reached the ECO stage's
detailed route and was stopped there, so it has had no ``signoff run``. The
clock report judges insertion on the late arrival at SS with 5% OCV from
this run on.

Cause read from release 1.2
---------------------------

Judged on the late arrival, r16's latest ``clk_link`` register is at
362.9 ps, 12.9 ps over the limit. Its tree stage, rebuilt from release
1.2's flow on this machine, reads 377.6 ps on the placement estimate (the
clock report fails it) and 396.1 ps on a global route. On that route the
trunk from the entry buffer to the root took 53.3 ps of wire with 162 ps of
slew at the root buffer, and the nets from the level-5 buffers to their 13
leaf buffers 31.8 ps with 99 ps of slew.

Changes
-------

- RTL: the six repairs listed in the README, each with a bench step that
  fails on release 1.2's RTL.
- Tree: every net above the leaf drivers gets the rule ``clock_wide``
  (twice the width and spacing). The ``pclk`` tree is matched to
  ``clk_link`` with the difference that the wide nets make on a global
  route, which the placement estimate cannot see.
- Route: the wide nets stay on M6 and M7, and the rule has the default
  width on M4 and M5. The first detailed route, with the wide nets on M4
  to M7, kept 90 to 150 Rect Only markers on M4 and M5 from iteration 11
  to 17 and was stopped there (the LEF's RECTONLY rule, where a wide wire
  meets a via's narrower metal).
- Clock report: insertion on the late arrival, skew and crossings still
  on the midway latency.

Tree stage
----------

On the tree stage's global route at SS (late arrival, ps):

.. list-table::
   :header-rows: 1

   * - figure
     - r16 tree, narrow
     - r17 tree, wide on M4 to M7
     - r17 tree, wide on M6 and M7
   * - latest ``clk_link`` / ``clk_sw`` register
     - 396.1 / 393.3
     - 346.0 / 345.6
     - 322.0 / 320.3
   * - mean ``clk_link`` / ``pclk``
     - 366.8 / 357.1
     - 327.9 / 325.6
     - 306.6 / 319.1
   * - skew, midway, ``clk_link`` / ``clk_sw`` / ``clk_rb``
     - 51.9 / 40.3 / 40.9
     - 40.8 / 33.3 / 33.1
     - 37.3 / 28.4 / 32.2


The ``pclk`` tree was matched on the wide-on-M4-to-M7 route, so on the
route that r17 got it sits 12.5 ps after ``clk_link`` on the mean.

Route
-----

The first route kept the wide rule on M4 to M7 and was stopped in the
detailed route: from iteration 11 to 17 the router held 88 to 148 markers,
almost all Rect Only on M4 and M5 (69 and 36 at iteration 14), where the
wide wires met the narrower metal of the vias. The second route keeps the
wide nets on M6 and M7 and gives the rule the default width on M4 and M5.
Its global route took 18 minutes with extra iterations against overflow and
ended with none, after dropping the rule on two nets
(``clknet_1_1_0_clk_link_g``, a level-1 net, and
``clknet_4_10__leaf_clk_link_g_regs``). Its detailed route took 68 minutes
at 12 threads (39.8 GB peak): 27,875 markers after the first pass, 3,650,
2,317, 100, then 15 with 9 Rect Only on M6, and none at the end.

The routed database, before the ECO, read by the clock report on the
ECO's SS extraction::

    clock: clk_link insertion, late arrival, min 286.9 max 330.7 mean 310.5 ps over 9501 registers, limit 350: PASS
    clock: clk_sw   insertion, late arrival, min 293.7 max 330.2 mean 312.0 ps over 7986 registers, limit 420: PASS
    clock: clk_rb   insertion, late arrival, min 291.3 max 328.8 mean 311.3 ps over 3097 registers, limit 420: PASS
    clock: clk_link skew 37.6 ps ... limit 80: PASS

The crossings were within 27.9 ps at SS. The latest ``clk_link`` path: mux
32.1, entry buffer 27.2, trunk and root buffer 66.9, three levels 105.7,
leaf stage 61.1, gate copy 30.1, register pin 7.6, total 330.7 ps (r16:
362.9 ps, with the trunk at 85.8 and the leaf stage at 76.6).

ECO
---

The ECO's extraction read func setup at SS -95.0 ps, hold +29.8 ps at SS
and +5.2 ps at FF, 496 slew violations by its own count (a separate
reading of the same extraction with the func constraints found three, up
to 629 ps at ``u_replay_buffer`` hold register inputs and an SRAM data
input) and six ``pclk`` clock pins over 60 ps. Every setup miss (105
endpoints) ends at a ``u_apb_regs`` counter bit and starts at
``u_ack_ctrl.events``, launched on ``clk_link`` and captured on ``clk_sw``
one ``clk_link`` cycle later. The worst path holds two hold delay cells
(HB4xp67, 278 ps) from the hold stage and ten levels of the counters'
2-bit add and saturation, which the repair of two errors in one ``clk_sw``
cycle brought in. The ECO's SS repair read +10.3 ps afterwards, on the old
wires, with two slew violations, and the six clock pins moved to a buffer
of their own (56.1 ps). The fast corner was met. Shift hold at FF was
-16.3 ps at two func inputs, and after six chain buffers -13.8 ps. The run
was stopped at the start of the ECO's detailed route, so none of this is
signed off.

Left open or not run
--------------------

- ``make signoff SIGNOFF_FLAGS="--release --record"`` on r17: not run.
  The views, ``runs/signoff.csv`` and the integration notes are release
  1.2's.
- The counter paths above. After r17 the RTL registers the event counts on
  ``clk_sw`` in ``llr_apb_regs`` before the add, which gives them a whole
  ``clk_sw`` cycle (bench 12 of 12 runs on it), not yet laid out.
- ``pclk`` was matched on a route with the wide nets on M4 to M7. After
  r17 the tree stage measures on the route stage's layers, not yet laid
  out.
- The shift hold at FF, -13.8 ps after the ECO's shift repair.
- The tree stage's own clock report reads the placement estimate, which
  leaves out the wide nets.

