r11: the word crossing's hold check, threaded chains and the scan entry delay
=============================================================================

r11 is a run from a clean build folder, synthesis to sign-off, with the
RTL of 4793b40 and the hold stage of 854457a, without the ECO (the stage
is off since b8ab119). The RTL change of 4793b40 is a simulation-only
assertion, which a ``translate_off`` pragma keeps out of synthesis; the
synthesized netlist has no register of it (searched by name). Each change
answers a cause read on r10's databases, or on r11's own first hold run.

Causes found in r10
-------------------

**Hold at the word crossing (F2).** 13,238 of r10's 26,425 chain
buffers stood at the D pins of the ``u_tx_link`` gearbox registers, which
capture the ``clk_rb`` word registers on ``clk_link``. The default hold
check of that crossing is against the ``clk_link`` edge on which
``clk_rb`` rises. The gearbox clock gates never pass that edge: a gearbox
loads on the ``clk_link`` edge after each ``clk_rb`` edge. Timed at FF
with placement parasitics on r11's tree, the path
``u_replay_buffer.g_group[2].word_q[126]`` to
``u_tx_link.g_gearbox[2].gearbox_q[126]`` has the word register's clock
at 264.1 ps (the divider flop at 55.7 ps, its output at 85.4 ps, then the
``clk_rb`` tree) and the gearbox register's clock at 392.1 ps, through the
four ``clock_delay_link`` buffers and a 97.6 ps leaf. The two branches
share only the ``clk_link`` pin (no reconvergence credit), so the check
against the same edge misses by 103.9 ps (302.0 ps of data arrival against
392.1 ps of clock, 8.0 ps of uncertainty and 5.8 ps of hold time), and
r10's hold stage put 13,238 buffers on the 1,024 gearbox inputs for a race
that the gates rule out.

**Spread chains.** The hold stage inserts a chain at its pin, and
legalization spreads its buffers around that pin in no order. On r10's
tree database the chains ran 123,378 um between their cells. A trial that
swapped the places of each chain's alike buffers into a short path from
the driver to the load (2,116 chains, 6 s) cut that to 64,775 um and took
func setup at SS from -69.1 to +27.4 ps (placement parasitics, TNS to 0);
the ``pcs_rx_data[125]`` to ``u_rx_link.beat_data[125]`` path, r10's worst,
went to +129.6 ps.

**Routed slew.** r10's routed SDC carries the tree stage's 180 ps; 1,598
pins were over it and 186 over the 250 ps of sign-off, mostly clock gate
copy enables. One net, ``net19553``, ran from a BUFx6f to 32 gate copies
spanning y = 30 to 158 um (67 fF of wire, 568.9 ps at SS), where the
placement estimate had met 180 ps.

**Routing margins.** Routing took r10's func hold from +3.3 to -25.2 ps
and its shift hold from +12.3 to -17.9 ps, from the hold stage's 2 ps and
12 ps of margin.

**The ECO.** A detailed route in a new session routes every net again,
even where the ECO keeps the wires: r10's slow ECO gave the router
1,101,683 guides and it assigned 490,000 wires, then had 102,150 markers
after its first pass (the whole route from empty had 34,690). Each corner
of the ECO therefore costs a whole route.

First hold run
--------------

The first r11 hold run, with the changes for the causes above, ended with
52,138 hold buffers on the tree (SLVT 25.29% of 144,346 cells) and 17,136
chain buffers still at the gearbox inputs, put there by the shift FF
session. The shift path of ``word_q[126]`` to ``gearbox_q[126]`` at FF had
``scan_clk`` at the word register at 225.4 ps and at the gearbox register
at 412.2 ps (hold -156.6 ps): in shift the divider is bypassed, so the
``clk_rb`` and ``clk_sw`` trees lose the delay that func gives them and
capture ahead of ``clk_link`` on the same edge. The mean ``scan_clk``
latency was 342.3 ps at the 8,965 ``clk_link`` registers, 252.7 ps at the
3,098 ``clk_rb`` registers and 261.2 ps at the 7,990 ``clk_sw`` registers.
Global routing of that database had no overflow (1,110,774 um), and the
run was stopped as detailed routing started.

Changes
-------

- Constraints (4793b40): hold from the word registers to the gearbox is
  checked against the ``clk_link`` edge before the load (multicycle 1 for
  hold, ``-end``). The assertion in ``usakos_llr`` fails any bench run in
  which a gearbox gate passes a ``clk_rb`` edge, from the first link reset
  after scan mode. All 17 bench tests pass; with the gearbox load moved to
  phase 3 every test fails on it. Setup keeps the 1.0 ns from the
  ``clk_rb`` edge.
- Hold stage (bb8fa4b): each session threads its chains after
  legalization; the func chains aim at 20 ps, the shift chains at 25 ps;
  the func SS session runs ``repair_design -max_wire_length 80`` before
  hold repair; ``HOLD_SLACK_MARGIN`` goes from 2 to 15 ps and the shift
  margin from 12 to 25 ps.
- Hold stage (854457a): the first shift session delays ``scan_clk`` at the
  scan input of the ``clk_rb`` and ``clk_sw`` muxes with x4 buffers,
  measured one at a time, until each tree's mean ``scan_clk`` latency is
  within half a buffer of the ``clk_link`` mean. A trial of that session
  on the first run's database took its worst hold before repair from
  -156.6 to -74.7 ps, its chain buffers from 21,520 to 10,380, and the
  gearbox inputs' buffers from 17,136 to 6,557.

Hold stage
----------

Figures of each session's own report, placement parasitics.

.. list-table::
   :header-rows: 1

   * - session
     - before (setup / hold, ps)
     - added
     - after (setup / hold, ps)
   * - func, FF
     - +10.3 (stand-in) / -244.5
     - 9,585 chain buffers (4 pins cut short by setup), then repair (9,768
       hold buffers in all); 928 chains threaded, 35,071 to 17,824 um
     - +8.5 (stand-in), +287.0 / +15.8
   * - func, SS
     - -53.8 / +2.9
     - ``repair_design`` (24 slew violations, 1,134 long wires, 1,191
       buffers), 45 hold buffers, then setup repair
     - +20.6 / +3.6
   * - shift, FF
     - -102.8 (stand-in) / -74.7, after 6 + 6 scan entry buffers (mean
       ``clk_rb`` 339.5 ps, ``clk_sw`` 348.0 ps against 342.2 ps)
     - 10,640 chain buffers at 2,487 func inputs (4 cut short), 5,994 hold
       buffers; 2,463 chains threaded, 68,955 to 57,346 um
     - -112.9 (stand-in), +462.1 / +27.0
   * - shift, SS
     - +30.7 / +6.7
     - 9 chain buffers at 8 func inputs, repair of hold, then setup
     - +30.7 / +25.1

Timed again on the written database (func, placement parasitics): setup
+20.3 ps and hold +25.1 ps at SS, hold +9.4 ps at FF.

.. list-table::
   :header-rows: 1

   * - hold buffers (database after the hold stage)
     - r10
     - r11, first hold run
     - r11
   * - chain buffers
     - 26,425 (2,669 chains)
     - 31,108 (2,504 chains)
     - 20,234 (1,475 um2, 3,241 chains)
   * - hold buffers, chains and repair
     - not counted
     - 52,138
     - 41,254 (3,620 um2)
   * - at the gearbox D pins
     - 13,238
     - 17,136
     - 6,696
   * - SLVT share
     - 26.05% routed
     - 25.29% at the tree
     - 20.51% routed (25,625 of 124,930)

Route
-----

Global routing: no overflow, 26.23% usage, 1,068,545 um, 126,501 nets.
Detailed routing: 49 min 40 s at 12 threads, 41.7 GB at its peak, 28,811
markers after the first pass and none at the end.

Results
-------

Whole ``signoff run`` and the own scripts (``make -o flow-final signoff``
with 4 jobs), extracted.

.. list-table::
   :header-rows: 1

   * - item
     - r10, no ECO
     - r11, no ECO
   * - setup, func, SS
     - -346.9 ps, 185 endpoints
     - -30.9 ps, 45 endpoints, 519.8 ps in all
   * - setup, func, TT
     - -101.1 ps
     - met
   * - setup, shift, SS
     - met
     - -6.5 ps, 1 endpoint
   * - hold, func, SS / TT / FF (ps)
     - -25.2 / -18.0 / -20.9
     - -3.8 / -2.8 / -3.1 (2 endpoints)
   * - hold, shift, SS / TT / FF (ps)
     - -8.5 / -13.9 / -17.9
     - -3.8 / -2.8 / -7.6 (2 / 4 / 7 endpoints)
   * - slew over 250 ps, SS
     - 186 pins, worst 568.9 ps
     - 17 pins, worst 385.0 ps
   * - insertion at SS, clk_link / clk_sw / clk_rb (ps, latest register)
     - 594.9 / 437.2 / 461.7
     - 444.2 / 447.0 / 449.2 (means 415.0 / 423.4 / 425.4)
   * - skew within each domain at SS (ps)
     - 202.0 / 39.8 / 78.5
     - 52.9 / 45.1 / 66.3
   * - worst crossing skew at SS (ps)
     - 182.0
     - 40.3
   * - SLVT share
     - 26.05%
     - 20.51%

The worst func setup path, ``u_tx_link.data_lane[0]`` to
``u_tx_link.data_term_q[3]``, is the transmit CRC data term: 948 ps of
data at SS with the launch clock at 450.3 ps and the capture clock at
397.0 ps. Both registers sit behind six ``clock_skew`` buffers of the tree
stage, and the launch side's branch is 53 ps later. The shift setup miss
is ``u_clock_reset.count[1]`` to ``link_rb_end``, on the divider's own
branch. The func hold misses are two scan inputs of ``u_flit_builder``
(``group_q[35]`` to ``group_q[34]`` SI), and the shift FF one is
``reset_hold`` to ``rst_rb_q``; routing took them below the 15 and 25 ps
that the hold stage left.

Sixteen of the 17 slew pins hang on the inverted ``scan_mode``: an INVx1
beside the pins in the north gap drives the divider flops and clock muxes
97 um south (385.0 ps at SS). ``repair_design`` leaves that net alone,
since it is constant in every mode. The hold stage now buffers it and its
driver at the SS session (8c45d9d), which is not in r11. The seventeenth
pin, ``_100717_/A2``, is at 272.0 ps.

The layout is ``runs/r11_layout.png`` (supplies hidden).

Not run
-------

The ECO, in either form. r11 was not routed with 8c45d9d.
