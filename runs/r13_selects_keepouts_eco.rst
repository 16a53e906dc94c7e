r13 and r14: lane-select copies, V1 keep-outs and the ECO on the routed database
================================================================================

r13 is a run from a clean build folder, synthesis to GDS, with the RTL and
flow of b50c23d. r14 is r13's filled route taken through the ECO stage
(``LLR_ECO=1``) with the ECO of a553b93 on the rest of b50c23d, then the
final stage and the whole sign-off. Each change answers a cause read on
r12's databases.

Causes found in r12
-------------------

**Setup, the transmit CRC data term.** 43 of r12's 48 failing endpoints
at SS started at one register, ``u_tx_link.data_lane[0]``, the lane select
of the 256-bit beat mux ahead of the CRC data term. It drove 256 mux gates
through a chain of three buffers (``place14975`` to ``place14973``, fanout
31, 29 and 27), 250 ps at SS before the mux. The hold stage's own timing
(placement parasitics) had that path at +35.8 ps and sign-off at -35.5 ps:
64 of the 71 ps came in the data path, in those buffers and their wires.

**Setup, the receive bank gate enables.** The other failing endpoints were
``u_rx_buffer`` bank clock-gate enables from ``u_rx_link.in_sof`` (-21.4 ps),
through an INVx1 with 175 ps of output slew and a string of wire buffers,
with the gate copy's clock 116 ps ahead of the launching register's.

**Shift hold.** 19 of the 21 func inputs among r12's 23 shift hold misses
at FF were ``u_rx_link.rx_cell`` (``clk_link`` tree) into ``u_replay_ctrl``
(``clk_sw`` tree), down to -11.4 ps. The hold stage had left
``rx_cell[153]`` to ``cell_ack[9]`` at 25 ps or more; routed, the capture
clock came 59.6 ps after the launch clock.

**V1.S.2.** Both markers of r12 (and the one of them that r10 and r11 had
too) lie at a clock gate copy (ICGx8DC) 4 nm across and 18 nm up from its
CLK pin's own V1 cut: the router put a VIA12 on the pin's M1 finger next
to the cut that joins the finger to the pin's M2 rail. The LEF gives V1
18 nm of spacing, the deck 23 nm corner to corner under an M2 end cap, and
the router does not check a routed cut against a pin cut of its own net.

**The ECO.** A trial of the ECO's steps on r12's filled route: its own
extraction timed func at SS at -35.5 ps of setup and -3.2 ps of hold and
at FF at -2.1 ps of hold, the sign-off figures to 0.1 ps. The SS repair
took setup to +5.0 ps and hold to +4.7 ps (5 cells resized, 7 slew
buffers, 4 hold buffers, 38 nets changed), FF func hold was then met
(+0.2 ps), and the shift step took shift hold at FF from -27.2 to +0.2 ps
with 160 chain buffers (with ``scan_en`` free, as the hold stage times
shift). A detailed route of those changes with the other wires kept
started over: iteration 0 assigned every net's guide again and held
28.8 GB at 20%, so it was stopped; the ECO's route step therefore routes
every signal net from its guide.

Changes
-------

- RTL (b50c23d): eight copies of the four lane selects, one for each
  32-bit slice of the beat, kept apart in synthesis (``(* keep *)`` on
  the process); the synthesized netlist has the 32 registers.
- Global routing puts a V1 obstruction, grown by 5 nm, over each pin cut
  of the ICG*DC clock gates before pin access, and detailed routing
  removes them before the routed database is written
  (``flow/via_keepout.tcl``; 17,340 obstructions at 1,445 gates in r13).
- Setup is repaired after the tree and in the func SS hold session to
  50 ps on placement parasitics (was 20).
- Hold margins of 20 ps in func (was 15) and 30 ps in shift (was 25), a
  shift chain target of 40 ps for func inputs whose worst path runs
  between trees, and a last func FF hold session after the slow sessions.
- The ECO stage: extraction at SS and FF, func repair at SS then FF, shift
  hold repair at FF by chains at the func inputs within the func setup
  that the SS repair wrote, one detailed route from the guides with the
  V1 keep-outs, fill.

The 40 ps target between trees did not act in r13: the tree membership was
read with the database's escaped instance names, which the timer's names
do not match, so 4 of the 4,211 short func inputs counted as between
trees. a553b93 reads the names unescaped; on r13's database a trial of
that session (not used further) found 2,832 of the 4,211 between trees
and put 22,908 buffers in chains, against r13's 17,746.

r13
---

Placement to routing ran without overflow (26.05% usage, 1,062,889 um).
The hold sessions, on placement parasitics:

.. list-table::
   :header-rows: 1

   * - session
     - before
     - after
   * - func FF
     - hold -346.5 ps
     - hold +18.2 ps
   * - func SS
     - setup -61.2 ps
     - setup +50.7 ps, hold +4.2 ps
   * - shift FF
     - hold -104.9 ps
     - hold +26.3 ps, 17,746 chain buffers at 4,211 func inputs
   * - shift SS
     - setup -38.7 ps
     - setup +37.8 ps
   * - func FF, last
     - hold -42.1 ps
     - hold +25.4 ps

The last func FF session found 42.1 ps of FF hold taken by the slow
sessions' setup repair and the shift chains, which r12 had no session to
see. Detailed routing took 64 min 43 s at 12 threads (41.6 GB peak, with
the ECO trials beside it) and ended with no marker.

The ECO's extraction of r13's filled route (func, the same figures as
sign-off's timing on r12) read setup at SS -64.9 ps (TNS 4,275 ps), all on
``u_rx_buffer`` bank gate enables (``g_slot[2].g_entry[1].g_low`` copy 7
the worst), hold +19.6 ps at SS and +7.2 ps at FF, and, in shift with
``scan_en`` free, -14.6 ps of hold at FF at 68 func inputs. The enable
paths had +50.7 ps on placement parasitics, so routing took about 115 ps
from them; the lane-select paths are no longer among the failing ones.

The own scripts on r13's final database: SLVT 21.23% (27,253 of 128,379
cells); clock report at SS insertion 432.7 / 422.6 / 417.4 ps (latest
register; means 386.8 / 390.3 / 387.7 ps) against 350 / 420 / 420, skews
73.6 / 54.4 / 74.8 ps, crossing skew within 52.2 ps. Chain buffers 23,304
(1,698.9 um2), 6,732 of them at the gearbox inputs. r13's whole
``signoff run`` was started and stopped before it ended, since it and the
ECO's detailed route together would not fit in the machine's 47 GB.

r14
---

The ECO stage (``make signoff LLR_ECO=1`` in a checkout of 315cfc0 with
the ECO files of a553b93, on a copy of r13's build folder, whose stamps
kept every stage up to the filled route) took 76 minutes:

.. list-table::
   :header-rows: 1

   * - step
     - before
     - after
   * - func, SS (extraction)
     - setup -64.9 ps, hold +19.6 ps, 474 pins over the routed SDC's 180 ps
     - setup +6.7 ps, no slew miss (6 slew buffers, 1 buffer and 5 cells
       resized for setup, 29 nets changed)
   * - func, FF
     - hold +7.2 ps
     - met, unchanged
   * - shift, FF (``scan_en`` free)
     - hold -14.6 ps at 68 func inputs
     - +5.1 ps, 159 chain buffers, none cut short by func setup
   * - route
     - 301 nets without wires, 129,806 more cleared
     - no marker after 7 iterations, no antenna violation; 17,340 V1
       keep-outs put in and taken out

The final stage, the own scripts, the views and a whole ``signoff run``
followed (``make signoff``), all on r14's database:

.. list-table::
   :header-rows: 1

   * - item (extracted)
     - r12, no ECO
     - r14, with the ECO
   * - setup, func, SS / TT
     - -35.5 ps, 48 endpoints / met
     - +7.6 / +238.4 ps
   * - setup, shift, SS
     - met
     - -145.2 ps at 3 endpoints (see below)
   * - hold, func, SS / TT / FF
     - -3.2 / -2.3 / -2.1 ps
     - +20.2 / +12.9 / +6.8 ps
   * - hold, shift, SS / TT / FF
     - -5.9 / -9.7 / -11.4 ps
     - +5.9 / +3.4 / +3.6 ps
   * - clock-pin slew, TT (limit 60 ps)
     - met
     - 61.69 ps on 1 of 20,154 pins
   * - insertion at SS, clk_link / clk_sw / clk_rb (latest register)
     - 445.9 / 436.2 / 446.1 ps
     - 433.0 / 422.9 / 417.0 ps (means 386.4 / 390.5 / 386.9)
   * - insertion at FF
     - met
     - 288.8 / 269.9 / 270.6 ps, met
   * - skew within each domain at SS
     - 62.3 / 42.5 / 70.4 ps
     - 73.7 / 54.8 / 74.5 ps
   * - worst crossing skew, SS / FF
     - 41.2 ps / met
     - 51.6 / 40.6 ps
   * - SLVT share
     - 20.33%
     - 21.33% (27,420 of 128,545)
   * - DRC
     - 2 V1.S.2
     - none judged (the V1.S.2 row of the pending list had nothing under it)
   * - LVS, IR drop, power (workload, TT)
     - pass, 0.98%, 93.8 mW
     - pass, 1.12% (7.81 mV), 93.6 mW
   * - cells, utilization
     - 124,649, 64.27%
     - 128,545, 65.56%
   * - own scripts
     - clock report at SS fails on insertion
     - the same; scan shift (16 chains), SLVT, route check, four-state
       reset check, divider phase, clock report at FF and the views check
       pass

That run ended in SIGNOFF FAIL on four groups: slack on the shift SS
setup, clocks on the one clock pin, and drc and slack on pending rows
with nothing under them, which the list must lose; record differed from
r12's figures.

The shift setup miss runs from ``u_clock_reset.count[0]`` (clocked by
``clk_link`` at the pin, ahead of the scan muxes) through the divider's
func hold chain, about 60 SLVT buffers, into ``u_clock_reset.link_rb_end``
on ``scan_clk``: one ``clk_link`` period against about 1.1 ns of chain.
scan_mode holds the divider's six flops asynchronously through shift, so
that path launches nothing there. The shift constraints already bound the
path from ``clk_sw_phase`` into those flops to one ``scan_clk`` period for
that reason; they now bound the paths out of them likewise, and the
divider-phase bench checks the six flops at every ``clk_link`` edge in
scan mode with ``clk_link`` running (256 edges; with ``+bad_scan_hold``,
which disturbs the count in scan mode, it reports 64 errors and FAIL).

The clock pin over 60 ps at TT is
``u_rx_buffer.g_credit[5].count[5]`` on ``clknet_leaf_31_clk_sw_regs``,
six loads driven by an SLVT BUFx12. The ECO's route step routed the clock
nets again with the rest. A stronger driver is a placement change and
costs another whole detailed route, which did not fit; it stays open on
the pending list.

With the pending list brought to r14 (the clock insertion row, as before,
and a row for the clock pin) and the shift constraints of 915538a, a whole
``signoff run`` on the same database with ``--record`` (which wrote
``runs/signoff.csv``) ended in SIGNOFF OPEN: 26 groups pass, and clocks is
open on its listed row alone. Shift setup at SS is +64.8 ps, slack passes
all 45 items, drc its 3, and exceptions its 3 (18 exceptions, 2,368
endpoints). lock was not applicable in that second checkout, which has
no locked limits beside it; the bench run in the main checkout compared
them (2 of 2 pass). This run and the views used the shift constraints of
915538a; the views built by ``make signoff`` before them used those of
b50c23d.

The layout is ``runs/r14_layout.png`` (supplies hidden).

Weaknesses found
----------------

- No stage of the flow times clock-pin slew at TT on the routed wires;
  the ECO's route step routes the clock nets again, and r14's one pin over
  60 ps was first seen by sign-off. On r14's sign-off parasitics that pin
  reads 66.8 ps at SS and 61.69 ps at TT, and no other register clock pin
  is over 58.2 ps at SS. After r14, the ECO's SS step sizes up the driver
  of any register clock pin over 60 ps at SS; a trial of that step on
  r14's routed database went from BUFx12 to BUFx16f to BUFx24 and took the
  pin to 61.9 ps at SS on the old wires. It has not been through a route.
- The flow's shift timing frees ``scan_en``, as the hold stage must for
  the clock gates, while sign-off holds it at 1: the ECO read -14.6 ps of
  shift hold at FF on r13 where sign-off's view of r12 read -11.4 ps, and
  the two views are not the same paths.
- The hold stage's placement parasitics missed the routed setup of the
  receive bank gate enables by about 115 ps in r13, more than the 50 ps
  of margin; the ECO repaired it.
- The hold stage of a553b93 and the shift constraints of 915538a have not
  been through a flow run.

Not run
-------

r13's whole ``signoff run`` (stopped), and the ECO steps' own
``report_checks`` at TT.
