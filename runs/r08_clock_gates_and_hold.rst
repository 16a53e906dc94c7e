r08: clock gates, divider buffer, hold by mode, ECO stage (routed, ECO stopped)
===============================================================================

r08 is the first run after the RTL changes at bd14352 (B1, B2 and the
per-VC registers of ``u_tx_issue``), with the flow of commit cfaeee2. It
was routed, and its sign-off ran on the routed database, since its ECO
stopped on a pin without access.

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

Route, ECO and sign-off
-----------------------

Global routing had no overflow and detailed routing ended clean after 59
minutes (40.8 GB peak at 12 threads). The ECO's slow-corner extraction
read setup at -186.5 ps and hold at -26.6 ps at SS, with 1,170 slew
misses. Its repair took hold to +3.1 ps and the slew misses to 20, but its
detailed routing stopped::

    [ERROR DRT-1231] Pin u_replay_buffer.g_group\[3\].word_q\[126\]$_DFF_P_/SE does not have access point

so the ECO was not applied. The final stage, the own scripts, the views
and ``signoff run`` ran on the routed database before the ECO, by hand
(``do-finish do-gds`` and ``make signoff`` with the flow stages taken as
made), so r08 has no ``final`` stamp.

The setup miss is a hold repair's doing. With ``scan_en`` free, the shift
sessions timed the scan flops' D pins on ``scan_clk`` and put HB4 cells on
functional paths. The worst path, ``u_ack_ctrl.expected[1]`` to
``u_ack_ctrl.scan_count[0]``, carried three of them at 127.6, 117.4 and
130.5 ps at SS.

.. list-table::
   :header-rows: 1

   * - item (``signoff run``, extracted)
     - r07
     - r08, before the ECO
   * - setup, func, SS
     - met
     - -186.5 ps, 182 endpoints
   * - setup, shift, SS
     - met
     - -42.4 ps, 4 endpoints (``u_clock_reset.count[0]`` to ``reset_hold``)
   * - hold, func, SS / TT / FF
     - -45.2 / -31.2 / -29.9 ps
     - -26.6 / -17.3 / -11.7 ps
   * - hold, shift, SS / FF
     - -61.5 / -50.8 ps
     - -26.6 / -10.2 ps
   * - removal, shift
     - -68.2 ps
     - met
   * - slew, SS
     - 461 pins, worst 495 ps
     - 222 pins, worst 474 ps, the ENA pins of ``u_rx_buffer`` bank gate copies
   * - insertion at SS, clk_link / clk_sw / clk_rb
     - 394.8 / 425.7 / 430.5 ps
     - 455.5 / 453.1 / 451.0 ps
   * - skew at SS, clk_link / clk_sw / clk_rb
     - 54.5 / 53.1 / 66.3 ps
     - 76.1 / 58.7 / 67.8 ps
   * - crossing skew, SS / FF
     - 78.0 / 44.4 ps
     - 57.0 / 52.9 ps
   * - insertion at FF
     - 248.0 / 266.1 / 266.4 ps
     - 301.1 / 273.7 / 278.8 ps
   * - scan shift, 16 chains
     - chain 4 fails
     - passes
   * - port buffer between ``clk_link`` and the divider
     - missing
     - passes
   * - SLVT share
     - 19.05%
     - 18.07% (20,336 of 112,554)
   * - gate simulation
     - five runs failed at seed 2
     - ``test=errors`` passes; ``final/test=resets`` fails at one seed
       (``verilator+seed+7``): ``pcs_tx: epoch 9 after entering INIT, 12
       before``

Insertion rose by about 60 ps on ``clk_link`` as planned, since it is now
delayed to the divided trees, and on the others as well, because the entry
buffers of ``clk_link``, ``clk_sw`` and ``clk_rb`` ended 132, 123 and 81 um
from their muxes, which then drove the trunks (62 ps and 131 ps of slew at
SS on the ``clk_link`` mux). r09 takes up these causes.
