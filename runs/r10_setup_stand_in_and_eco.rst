r10: setup stand-in for the fast sessions, shift chains and the ECO
===================================================================

r10 is the first run since r08 from a clean build folder, synthesis to
sign-off, with the RTL of 4826741. It answers the causes that r09 left,
each found in r09's databases before the run.

Causes found in r09
-------------------

**Setup at SS.** r09's worst path, ``u_apb_regs.ack_timer[13]`` to
``u_ack_ctrl.credit_changed``, carried five HB4 cells. Timing the stage
databases at SS with placement parasitics showed them absent from
``4_3_hold_slow.odb`` (slack +31.7 ps) and present in ``4_cts.odb``
(-283.7 ps), so the shift FF session put them there, for a shift path
through them to an input other than a scan flop's D pin. r09's record had
given them to the func FF session, and is corrected. No session but the
func SS one sees func setup at SS, and a hold buffer sized at FF takes
about 2.2 times its delay at SS (HB4 49.2 ps at FF and 110.9 ps at SS,
INVx1 9.8 and 21.9 ps, medians over r09's sign-off paths).

**Clock layer range.** The global router applies ``set_routing_layers
-clock`` only to clock nets that reach no register clock pin. Read on
r09's routed database, the 1,562 nets above the leaves lay 88% on M4 and
M5 (14,140 um), so the range did take, while the 3,025 leaf nets, 80% of
the clock wire, were routed as signals, 75% on M2 and M3. The double-width
rule on M6 and M7 therefore covered 640 um of wire, and made the four
M6.W.3 markers.

**Register match.** Synthesis took ``u_tx_issue.peer_credits_q``, an
array of eight 8-bit registers written once per VC, for a memory and
widened it to two words of 32 bits, so the flop named
``peer_credits_q[1][0..7]`` held VC 4 (D from ``peer_cell[32..39]``) and
the real VC 1 was ``peer_credits_q[0][8..15]``. The ``signoff`` rtl check
matches registers by name and found VC 1 against VC 4. The netlist was
right, which is why equivalence and gate simulation passed.

**Shift setup.** ``u_clock_reset.phase_mark`` to ``reset_hold`` missed by
15.7 ps in shift through the divider branch's chain, and no session
repaired shift setup.

Changes
-------

- RTL (4826741): each VC's credit register is declared inside
  ``g_vc_fields``, so no memory is inferred.
- The fast hold sessions, func and shift, and the fast ECO read setup with
  late data cell delays scaled by 2.1 as a stand-in for SS. On r09's tree
  this gave 15.5 ps of worst setup at FF against 17.1 ps at SS (2.0 gave
  55.1 ps, 2.2 gave -22.6 ps). Repairs keep 20 ps of it (5 ps in the ECO).
- Hold chains stop at the setup they leave, counted at 25 ps of SS setup
  a buffer. A trial with 20 ps on r09's tree left the stand-in at
  -123.7 ps, from a 38-buffer chain on the divider's branch that also
  delays ``u_clock_reset.count[0]`` to ``running``.
- In shift, the D pins, clock gate enables and SRAM inputs get chains at
  the pin alone, within both the func setup that the SS session writes for
  each of them and the shift stand-in. Scan inputs get hold buffers as
  before. r09 had left the D pins out, and sign-off times them in shift.
- The shift SS session repairs shift setup, without removing buffers.
- The ECO repairs setup at SS before hold, without removing buffers.
- The clock trunks lose the double-width rule. The layer range stays.
- ``make signoff`` runs its checks side by side.

Hold stage
----------

.. list-table::
   :header-rows: 1

   * - session
     - before (setup / hold, ps)
     - added
     - after (setup / hold, ps)
   * - func, FF
     - +10.0 (stand-in) / -312.0
     - 16,005 SLVT chain buffers (6 pins cut short by setup), then repair
     - +9.2 (stand-in), +296.9 / +7.3
   * - func, SS
     - -26.2 / -33.0
     - repair of hold, then setup
     - +27.9 / +3.3
   * - shift, FF
     - -135.7 (stand-in) / -131.7
     - 10,415 chain buffers at 1,998 func inputs (9 cut short), 7,698 hold
       buffers at scan inputs
     - -151.4 (stand-in), +476.3 / +15.3
   * - shift, SS
     - +107.4 / -20.5
     - 5 chain buffers, repair of hold, then setup
     - +80.0 / +12.3

The shift stand-in is pessimistic on paths from the divider, which is
clocked at the pin, into the trees, since at SS the trees arrive later by
more than they do at FF. It cut the chains at
``u_clock_reset.link_rb_end`` (-45.4 ps at FF), ``link_sw_end``
(-35.8 ps) and ``reset_hold`` (-29.1 ps) to none.

Route and ECO
-------------

Global routing had no overflow (28.30% usage, 1,143,530 um, 4,797 clock
nets). Detailed routing ended clean after 78 minutes at 41.8 GB, with
34,690 markers after the first pass.

The ECO's slow extraction read -351.1 ps of setup, -25.2 ps of hold and
1,598 pins over the 180 ps slew of the routed SDC at SS. Its repair took
setup to +2.0 ps and hold to +3.2 ps on its own estimate (733 cells
resized, 6 buffers, 119 hold buffers) and left 1,291 nets to route again.
Detailed routing then stopped twice on a pin without an access point
(DRT-1231: ``u_rx_buffer.g_slot[1].g_entry[0].g_high.bank[68]`` D, then
``u_ack_ctrl.in_reset`` SE), each time about 20 minutes in, after the
whole design's pin access. The third attempt had 102,150 markers after its
first pass and held 45 GB of the machine's 47, and it was stopped 84
minutes into the stage. The final stage, the own scripts, the views and
``signoff run`` ran on the routed database without the ECO
(``make -o flow-eco flow-final``, then ``make -o flow-final signoff``).

Results
-------

.. list-table::
   :header-rows: 1

   * - item (extracted)
     - r09, no ECO
     - r10, no ECO
   * - insertion at SS, clk_link / clk_sw / clk_rb (ps)
     - 441.0 / 437.8 / 429.8
     - 594.9 / 437.2 / 461.7
   * - insertion at FF (ps)
     - 307.5 / 282.7 / 278.2
     - 370.9 / 279.7 / 292.7
   * - skew at SS (ps)
     - 70.6 / 57.2 / 61.7
     - 202.0 / 39.8 / 78.5
   * - worst crossing skew, SS / FF (ps)
     - 50.2 / 58.5
     - 182.0 / 105.5
   * - setup, func, SS
     - -320.5 ps, 141 endpoints
     - -346.9 ps, 185 endpoints (TT -101.1 ps, 9)
   * - setup, shift, SS
     - -15.7 ps
     - met
   * - hold, func, SS / TT / FF (ps)
     - -26.4 / -19.4 / -17.7
     - -25.2 / -18.0 / -20.9
   * - hold, shift, SS / TT / FF (ps)
     - -105.2 / -70.7 / -68.5
     - -8.5 / -13.9 / -17.9
   * - slew over 250 ps at SS
     - 188 pins, worst 448 ps
     - 186 pins, worst 569 ps
   * - clock-pin slew at TT
     - 72.2 ps on 7 pins
     - met
   * - DRC
     - 4 M6.W.3, 2 V1.S.2
     - 4 V1.S.2
   * - register match (``signoff`` rtl)
     - 24 registers not matched
     - met
   * - SLVT share
     - 20.10%
     - 26.05% (31,856 of 122,286)
   * - scan shift, reset check, divider phase, route check, views check
     - pass
     - pass

The clock layer range holds on r10 too: the 1,854 nets above the leaves
lie 86% on M4 and M5, and the 2,943 leaf nets 77% on M2 and M3.

Two new faults came with r10. The latest ``clk_link`` registers
(``u_ack_ctrl.events``, ``u_tx_link.last_beat``) sit behind twelve x4
delay buffers, six in front of ``clkbuf_4_12__f_clk_link_g_regs`` and six
in front of a leaf below it. The tree stage groups registers by their
driver and delays the driver at its input, and with this placement some
level-four buffers drive registers as well as lower leaves, so those
leaves were delayed twice. The tree stage now delays such a driver at its
registers alone (5ce16bb). Run at the tree stage on r10's placement, it
moves the latest ``clk_link`` register from 696.7 to 566.7 ps (SS,
placement parasitics); it has not been routed. The func hold sessions
run on that tree start from -244.5 ps of hold at FF (r10: -312.0 ps), add
15,752 chain buffers (r10: 16,005) and end at +7.3 ps (FF) and +21.9 ps of
setup and +2.0 ps of hold (SS), with placement parasitics.

The worst setup path, ``pcs_rx_data[125]`` to
``u_rx_link.beat_data[125]``, carries 16 chain buffers, ten of the func FF
session and six of the shift FF session. They were inserted at the
register's pin and spread by legalization along the input's wire, so each
drives up to 23 fF and the sixteen take 768 ps at SS, against the 25 ps a
buffer that their bound counts. Chains need a bound read after
legalization, or buffers strong enough for the wire they end up driving.

The whole ``signoff run`` ended in SIGNOFF FAIL on rows of the old pending
list and on ``record``. With the list and ``runs/signoff.csv`` brought to
r10, the groups that failed were run again (``--only
slack,clocks,record,electrical,drc``): slack, electrical and drc stay open
on listed rows, and clocks and record pass. rtl passed in the whole run,
so every miss of r10 now stands in ``signoff/pending``.

The layout is ``runs/r10_layout.png`` (supplies hidden).

Not run
-------

The ECO to its end, so no figure here has ECO repair. r10 was not routed
again with the tree fix.
