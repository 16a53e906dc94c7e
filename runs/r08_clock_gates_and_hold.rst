r08: clock gates, divider buffer, hold by mode, ECO stage (to hold repair)
==========================================================================

r08 is the first run after the RTL changes at bd14352 (B1, B2 and the
per-VC registers of ``u_tx_issue``). It reached the end of the hold stage
(``4_cts.odb``) and was not routed in this session, so it has no sign-off
run. r07 stays the latest whole sign-off.

Changes and their causes
------------------------

- Clock-pin slew at TT was 115.4 ps against 60 in r07. Every copy that
  drove a pin over the limit drove a group more than 60 um across, with
  ICGx4. Read on r07's database with its TT parasitics, ICGx8DC alone left
  85 pins over (worst 94 ps), all on groups over 60 um. The gates are now
  ICGx8DC in groups of at most 20 registers and 40 um of half perimeter
  (1,473 copies, 846 in r07).
- One SLVT buffer now sits between the ``clk_link`` pin and the divider
  flops, for the tree and port buffer checks.
- With that buffer the divided trees came out about 45 ps behind
  ``clk_link`` at the tree (401 / 394 against 348 ps mean). ``clk_link`` is
  now delayed at its root by two buffers (mean 385.5 ps), and the three
  clocks share one leaf aim (415.9 ps), to keep the crossings within 80 ps
  once routed (78.0 ps in r07).
- Each lockup latch is moved to its source flop's clock net after the gate
  split and again after the tree. In r07 all three latches sat on other
  nets, one on a copy 86 ps later, which broke chain 4 in simulation. The
  scan shift check now also fails on such a latch.
- Design repair after the tree aims at 180 ps of slew, since nets within
  250 ps at placement reached 495 ps once routed.
- Hold is repaired in ``func`` at FF and SS and then in ``shift`` at FF
  and SS, with ``scan_en`` left free in shift because OpenSTA passes no edge
  through a clock gate whose SE is held at 1.
- The ECO stage extracts each corner in a session of its own and repairs
  slew and hold on the routed database with an incremental route. On r07's
  database at FF it took hold from -29.9 to +1.7 ps with a clean route (826
  endpoints, 1,644 nets routed again, 31 minutes).

Hold stage
----------

A first try added 25 ps of hold margin at the link clock crossings. It put
18,579 SLVT chain buffers on the 1,024-bit word crossing and took slow
corner setup to -209 ps, and was dropped.

.. list-table::
   :header-rows: 1

   * - session
     - before (setup / hold, ps)
     - added
     - after (setup / hold, ps)
   * - func, FF
     - +209.9 / -319.1
     - 13,886 SLVT chain buffers on 1,012 pins, then repair
     - +209.8 / -3.5
   * - func, SS
     - -209.0 / -26.3
     - repair of hold, then setup
     - +20.6 / +2.0
   * - shift, FF
     - +424.2 / -139.6
     - 1,328 SLVT chain buffers on 178 pins, then repair
     - +372.5 / +11.4
   * - shift, SS
     - -21.5 / +10.1
     - repair
     - -21.5 / +14.0

These slacks use placement parasitics. Shift setup at SS is -21.5 ps with
``scan_en`` free, on a path that sign-off times with ``scan_en`` held.

Not done
--------

Routing, the ECO, GDS, the own scripts and the sign-off run of r08 were not
run. The chain buffers are many more than in r05 (4,577), because the
shared leaf aim removed the offset that had given the word crossing hold
margin, and their share of SLVT cells was not counted.
