r09: clock wires, entry buffers and shift-mode hold
===================================================

r09 keeps r08's placement and trees (the same tree stage, byte for byte)
and changes what lies around them: the wires of the clock nets, the place
of the entry buffers, the shift-mode hold repair, and the ECO's routing. It
is the fourth attempt at the insertion limits, the first that works on the
clock wires rather than the tree's structure.

Reading r07's clock wires
-------------------------

The tree stage estimates clock wires on M5, but nothing kept the router
off the lower layers. The routed clock nets of r07 (``6_final.odb``, read
with OpenROAD's wire decoder over the 2,490 clock nets) lay mostly on M2 to
M4. In the platform's RC table M2 and M3 have 46 and 36 ohm/um against
19 ohm/um on M5, and M6 and M7 have 12 and 13.

.. list-table::
   :header-rows: 1

   * - layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - r07 clock wire (um)
     - 15,802
     - 29,431
     - 12,345
     - 7,264
     - 3,247
     - 39
   * - share
     - 23.2%
     - 43.2%
     - 18.1%
     - 10.7%
     - 4.8%
     - 0.1%

The latest ``clk_link`` register of r07 (``u_tx_link.pcs_tx_data[28]``,
401.4 ps at SS, extracted, 5% OCV) sat behind these stages::

    clk_link (in)                       15.3
    u_link_mux AO22x2, 19.5 fF, 137 ps slew   64.1
    wire to clock_entry_link            33.6
    clock_entry_link BUFx24             43.5
    clkbuf_regs_0, clkbuf_0 (x24)       51.7 with wire
    clkbuf_2_2_0 (x12), clkbuf_4_9 (x24) 76.7 with wire
    three clock_skew BUFx4 (balancing)  81.9
    clkbuf_leaf_53 (x12)                26.0

Three causes stand out. The mux drove about 100 um of trunk, because the
entry buffer that the tree script puts at the mux had been moved to the
middle of the block. In r08's tree stage the entry buffers of ``clk_link``,
``clk_sw`` and ``clk_rb`` ended 132, 123 and 81 um from their muxes, moved
by the stage's legalization among the delay buffers at the clock pins. The
balancing buffers padded the ungated branches to the gated ones. And the
trunk wires ran on the lower layers.

Changes
-------

- Clock nets are routed on M4 to M7 (``set_routing_layers -clock``), all
  within 20 ohm/um, in a hook before global routing. The tree is still
  estimated on M5, whose resistance and capacitance lie within 5% and 10%
  of M4's.
- The trunks, the 377 clock nets that feed only tree buffers, get double
  width and spacing on M6 and M7. Leaf nets and the x4 delay chains keep
  the default rule.
- The first hold session puts each entry buffer back beside its mux before
  any timing, and legalizes it there. The leaf aims of the tree stage were
  set with them at the muxes.
- The shift-mode hold sessions leave the D pins of the 20,115 scan flops
  out. With ``scan_en`` free they were timed on ``scan_clk``, though they
  capture nothing in shift and sign-off holds ``scan_en`` at 1. In r08
  that repair put HB4 cells on functional paths, three of them on
  ``u_ack_ctrl.expected[1]`` to ``scan_count[0]`` at 127.6, 117.4 and
  130.5 ps at SS, and func setup at SS fell to -186.5 ps once routed.
- The ECO routes again after DRT-1231, which stopped r08's slow-corner ECO
  on ``u_replay_buffer.g_group[3].word_q[126]/SE``.

Tree trials not kept
--------------------

Before settling on r08's trees, the tree stage was run three times with
further changes, and each result was read with placement parasitics:

- every cell on the clock paths in SLVT (divider flops and their
  inverters, muxes, gate copies, leaf delay buffers), so that the divided
  trees track ``clk_link`` from SS to FF,
- the entry buffers held at the muxes and the root delay buffers put
  between mux and entry, since one at x12 after the root drove the 45 fF
  trunk with 124 ps of delay at SS,
- x24 allowed in the tree's inner levels,
- the read word registers of the replay buffer delayed, gate copy by gate
  copy, to 10 or 50 ps after the gearbox registers that take them, for the
  1,024-bit word crossing.

.. list-table::
   :header-rows: 1

   * - tree at the tree stage (SS, 5% OCV, placement parasitics)
     - r08
     - trial, word offset 10 ps
     - trial, word offset 50 ps
   * - latest register, clk_link / clk_sw / clk_rb (ps)
     - 508.4 / 500.0 / 486.6
     - 449.5 / 442.4 / 474.1
     - not read
   * - hold endpoints below 0 at FF before repair
     - 4,241
     - 5,664
     - 5,907
   * - word crossing (clk_rb to clk_link) endpoints, worst
     - 960, -72.5 ps
     - 895, -64.3 ps
     - 380, -38.9 ps
   * - word register inputs (clk_rb to clk_rb) endpoints, worst
     - 260, -15.9 ps
     - 684, -35.5 ps
     - 1,442, -63.5 ps
   * - chain buffers of the FF hold session
     - 13,886
     - 33,019
     - 31,627

The trials took about 60 ps off ``clk_link`` and ``clk_sw``, but the
padding chains that set the leaves at SS are cells while the long branches
are mostly wire, which does not scale from SS to FF. Spread at FF grew,
and the hold stage needed 33,019 chain buffers, which would have put the
SLVT share near the 28% limit. The word offset only moved the problem. It
makes the word registers later than the registers that feed them, and the
hold misses there grew as fast as those at the crossing shrank. The trials
were not kept, and the structural answer to both stays the one that the
design review lists as an option: division by gating at the leaf clock
gates, with one tree for the three clocks.

Hold stage
----------

.. list-table::
   :header-rows: 1

   * - session
     - before (setup / hold, ps)
     - added
     - after (setup / hold, ps)
   * - func, FF
     - +189.1 / -333.6
     - 17,579 SLVT chain buffers, then repair
     - +189.1 / -2.2
   * - func, SS
     - -292.9 / -27.2
     - repair of hold, then setup
     - +21.3 / +2.1
   * - shift, FF
     - +405.1 / -125.7
     - 133 SLVT chain buffers, then repair
     - +405.2 / +11.5
   * - shift, SS
     - +15.0 / +5.9
     - repair
     - +15.0 / +12.2

The func FF session added 3,693 more chain buffers than r08's, since with
the entry buffers back at their muxes ``clk_link`` and ``clk_sw`` arrive
earlier against ``clk_rb``. The shift sessions added 133 chain buffers
against r08's 1,328.

Route
-----

The first route gave the trunks double width and spacing on M4 to M7.
Detailed routing did not converge: after three passes it still had 5,807
markers (r08 had 2,871 after as many, and none after eight), 2,018 of them
rect-only markers on M4 and M5 where the double-width wires met pins and
vias::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Rect Only            0      0      0      0      0   1576      0    442

It was stopped in the fourth pass, after 67 minutes of three passes, and
the rule now doubles width and spacing on M6 and M7 alone. A first start of the
route had been ended by the kernel at 37 GB, when a sign-off run of r08
shared the machine.

The second route had no overflow in global routing and ended clean in
detailed routing (30,223 markers after the first pass, none after the
eighth). The ECO was not run on it for lack of time in this session. The
final stage, the own scripts, the views and ``signoff run`` ran on the
routed database, by hand and side by side, as for r08.

Results
-------

.. list-table::
   :header-rows: 1

   * - item (extracted)
     - r07
     - r08, no ECO
     - r09, no ECO
   * - insertion at SS, clk_link / clk_sw / clk_rb (ps)
     - 394.8 / 425.7 / 430.5
     - 455.5 / 453.1 / 451.0
     - 441.0 / 437.8 / 429.8
   * - insertion at FF (ps)
     - 248.0 / 266.1 / 266.4
     - 301.1 / 273.7 / 278.8
     - 307.5 / 282.7 / 278.2
   * - skew at SS (ps)
     - 54.5 / 53.1 / 66.3
     - 76.1 / 58.7 / 67.8
     - 70.6 / 57.2 / 61.7
   * - crossing skew, SS / FF (ps)
     - 78.0 / 44.4
     - 57.0 / 52.9
     - 50.2 / 58.5
   * - clock wire on M2 and M3
     - 66.4%
     - not read
     - 61.8%
   * - setup, func, SS
     - met
     - -186.5 ps, 182 endpoints
     - -320.5 ps, 141 endpoints
   * - setup, shift, SS
     - met
     - -42.4 ps
     - -15.7 ps, 2 endpoints
   * - hold, func, SS / FF
     - -45.2 / -29.9 ps
     - -26.6 / -11.7 ps
     - -26.4 / -17.7 ps
   * - hold, shift, SS / FF
     - -61.5 / -50.8 ps
     - -26.6 / -10.2 ps
     - -105.2 / -68.5 ps, ``rst_n`` into its synchronizer
   * - slew over 250 ps at SS
     - 461 pins
     - 222 pins, worst 474 ps
     - 188 pins, worst 448 ps
   * - SLVT share
     - 19.05%
     - 18.07%
     - 20.10% (22,874 of 113,788)
   * - scan shift, reset check, divider phase, route check
     - chain 4 fails
     - pass
     - pass

The clock layer setting did not take. The routed clock nets of r09 (4,587
nets) lie 19.6% on M2, 42.2% on M3, 21.2% on M4, 13.2% on M5 and 3.8% on
M6, so the trunks found no M6 or M7 to carry the wider rule either. The
global router reported the clock nets (``GRT-0019 Found 4587 clock
nets``) but no clock layer range, and why it did not apply the range was
not found in this session. Putting the entry buffers back took the mux's
delay from 62 to 32 ps at SS, but the entry buffer now drives the trunk on
the lower layers, 49 ps of wire with 149 ps of slew at its far end, and the
latest ``clk_link`` register still sits behind four x4 padding buffers
(116 ps)::

    u_link_mux AO22x2                   32.2   (40.5)
    clock_entry_link BUFx24             27.3   (68.0)
    trunk wire to clkbuf_regs_0         48.9  (116.9)
    clkbuf_regs_0 ... clkbuf_4_15_0    153.5  (270.4)
    wire and four clock_skew BUFx4     131.2  (401.5)
    clkbuf_leaf_104                     26.0  (427.5)

Insertion therefore stays over its limits after this fourth attempt, by
91 ps on ``clk_link`` and 18 and 10 ps on ``clk_sw`` and ``clk_rb``.

Setup at SS got worse, and for the same reason as in r08. The worst path,
``u_apb_regs.ack_timer[13]`` (``clk_sw``) to ``u_ack_ctrl.credit_changed``
(``clk_link``), carries five HB4 cells (``hold42740`` to ``hold42744``,
107 to 115 ps each at SS) and an eight-buffer chain of the func FF
session. The HB4 cells are not in ``4_3_hold_slow.odb`` and are in
``4_cts.odb``, so the shift FF session put them there, for a shift path
through them to an input other than a scan flop's D pin. No shift session
sees func setup, and the func SS session had ended with 31.7 ps of slack
on this path at placement. (This record first gave them to the func FF
session; reading the stage databases in r10 corrected that.)

Shift hold at ``rst_n`` went from -26.6 to -105.2 ps, because the shift
sessions now leave out every scan flop's D pin, and the first stage of the
``rst_n`` synchronizer is a scan flop whose D pin sign-off does time in
shift. That exception must name the synchronizer stages as exceptions to
it in the next run.

Sign-off DRC found 4 markers of M6.W.3, an M6 wire whose width is an even
multiple of the minimum, which the trunks' double width on M6 (0.064 um)
is. An odd multiple, or double spacing alone, avoids that rule. The two
V1.S.2 markers of r08 came back at other places. Gate simulation of the
final netlist passes every run, test=resets included since the bench
forgets the epoch after a scan shift, and the ``clk_link`` port register
skew is back within 50 ps. The clock-pin slew at TT is 72.2 ps on the same
7 pins as in r08.

Not run
-------

The ECO on r09's routed database, and with it the slew and hold repair on
extracted wires. The views were built from r09's final database, and the
views check passed on them. ``signoff run`` ended in SIGNOFF FAIL. Gate simulation and clocks failed
only on pending rows that no longer fail, which are now removed, DRC on the
new M6.W.3 markers, now listed, and record on the figures of
``runs/signoff.csv``, now r09's. The rtl, slack and electrical groups were
open on listed rows. The run was not repeated with the new list.
