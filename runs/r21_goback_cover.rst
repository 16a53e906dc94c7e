r21: the go-back cover mend, with clock-pin and hold steps in the ECO
=====================================================================

r21 lays out the RTL of commit 8ace7af from synthesis on. In go-back mode
a NAK in the ``clk_sw`` cycle after a replay timeout's load was compared
with the pointer from before the load, so a NAK of a number ahead of the
oldest unacknowledged flit replaced the timeout's go-back and the flits
before it waited a whole ``REPLAY_TIMEOUT``. The ECO stage gained two
steps during the run (commits d939b6a and 48d0854), and the ECO stage ran
again from the routed database with them.

Changes against r20
-------------------

- RTL: ``nak_covered`` and ``fallback_covered`` in ``llr_replay_ctrl``
  compare with the loaded pointer, measured against the oldest number that
  the NAK's offsets were taken against, in the cycle after a load
  (8ace7af). The bench's ``cases`` run has a step for it that fails in 17
  of its 20 sweeps on d31c94c (bf84702).
- ECO: a register clock pin over 60 ps at SS behind a clock gate copy is
  moved to a buffer, as behind a buffer at its largest size (d939b6a).
- ECO: the slow session reads hold again after its setup repair and
  clock-pin step and repairs it if negative (48d0854).

Synthesis to route
------------------

Synthesis gave 75,774 cells (r20: 75,929), and the floorplan 52.75% of the
core. The tree stage (50 minutes) split the 70 clock gates into 1,697
copies and put 46 upper tree nets on the wide rule, and its global route
dropped the rule from five nets (GRT-0273). ``pclk`` was matched with seven
delay buffers and 188 delay buffers went in at leaves.

The hold stage chained 2,857 buffers at 305 func inputs at FF and its
repair added 719 hold buffers (r20: 4,224). The slow session ended at func
setup +50.8 ps. In shift at FF the chains took 6,724 buffers at 2,537 func
inputs, 592 of them between trees (r20: 4,544 at 2,302, 190 between
trees), and the repair 2,932 hold buffers. The last FF session's stand-in
for SS setup read -42.7 ps (r20: +18.7). Timed at SS on placement
parasitics, the stage's database read -75.2 ps, with 57 func endpoints
under zero and the worst six of them in ``u_ack_ctrl.ctl_cell``::

    u_ack_ctrl.range_last[2][2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)   68.7
    hold47636/Y (HB4xp67_ASAP7_75t_R)                              112.2
    hold20330/Y (HB4xp67_ASAP7_75t_R)                              130.3
    ...
    hold23354/Y (HB4xp67_ASAP7_75t_R)                              112.7
    hold_chain_381544566/Y (BUFx2_ASAP7_75t_SL)                     22.3
    u_ack_ctrl.ctl_cell[137]$_SDFF_PP0_/D                          slack -75.2

``hold20330`` and ``hold23354`` are from the func FF session and
``hold47636`` and the chain buffer from the shift FF session, whose
repair sees only shift setup. ``repair_timing -setup -skip_buffer_removal`` at SS on a copy of
that database resized two cells and reached +30.2 ps, so the route went
ahead and the ECO's SS repair was left to take it.

The route stage's global route ran extra iterations and ended with no
overflow, dropping the rule from four nets (GRT-0273). Its detailed route
took 50 minutes at 12 threads (40.7 GB peak): 28,182 markers after the
first pass, then 3,770, 2,431, 42, 2, 2 and none.

ECO
---

The SS extraction of the filled route read func setup -74.6 ps and hold
+25.1 ps, with 550 slew violations and 12 register clock pins over 60 ps.
The FF extraction read hold -0.3 ps. The ECO stage ran three times on
this route, and the first two were stopped before their detailed route
got under way:

- In the first run the clock-pin step left
  ``u_rx_buffer.g_slot[2].g_entry[0].g_high.bank[86]$_DFF_P_/CLK`` at
  121.2 ps. The register is 23 um from its gate copy
  (``ICGx8DC_ASAP7_75t_SL``), and the step sized only buffers and
  inverters. It was also the latest ``clk_link`` register at SS, at
  346.8 ps late arrival on the filled route (limit 350).
- In the second run, with that pin moved to a buffer, the slow session
  read SS hold -6.3 ps after its setup repair and clock-pin step, where it
  had read +25.1 ps before them, and left it, because it judged hold on
  the first reading.

In the third run the slow session repaired slew in up to three rounds
(416 pins over 180 ps left, none over 200 ps, on the global-route
estimate) and setup to +17.0 ps. It moved 11 ``pclk`` register clock pins
of up to 92.6 ps to a buffer, and the register above to a buffer beside
it, which left every register clock pin under 60 ps (worst 55.7 ps). Its
hold repair then put one hold buffer in and ended at SS hold +23.5 ps. The
FF session read setup (stand-in) +24.1 ps and hold +6.5 ps and left the
database as it was. In shift at FF the two reset pins of the ``presetn``
synchronizer got 6 chain buffers.

The ECO's detailed route took 47 minutes at 12 threads (40.0 GB peak):
28,033 markers after the first pass, then 3,833, 2,418, 43, 5, 4, 4 and
none. The check session then read the extracted route at SS::

    eco: 0 pins over 220 ps, 0 over 250 ps, worst 202.6 ps
    eco: no pin over 250 ps at the slow corner after the ECO's route

The final stage flipped the ``clk_link`` entry buffer to its row's
orientation, as in r20.

Own scripts on the final database
---------------------------------

The clock report, SLVT share and route check ran on ``6_final.odb`` and
its SPEF in the sign-off checkout.

.. list-table::
   :header-rows: 1

   * - figure
     - r20
     - r21
   * - insertion at SS, latest register, late arrival, ``clk_link`` / ``clk_sw`` / ``clk_rb`` (ps, limits 350 / 420 / 420)
     - 342.4 / 335.0 / 326.4
     - 337.1 / 337.9 / 332.2
   * - insertion at FF, late arrival (ps)
     - 245.9 / 237.4 / 223.2
     - 237.2 / 238.3 / 227.0
   * - skew within each domain at SS (ps, limit 80)
     - 50.0 / 37.7 / 33.4
     - 42.6 / 56.8 / 35.9
   * - worst crossing skew at SS / FF (ps, limit 80)
     - 27.5 / 26.5
     - 50.0 / 34.7
   * - worst signal slew at SS after the ECO (ps, limit 250)
     - 206.1
     - 202.6
   * - SLVT share
     - 13.01% (14,891 of 114,433)
     - 12.34% (14,128 of 114,458)
   * - utilization, floorplan / routed
     - 52.77% / 63.26%
     - 52.76% / 63.29%

The latest ``clk_link`` register at SS is now
``u_rx_buffer.g_slot[2].g_entry[2].g_low.bank[127]``, 12.9 ps under the
limit::

    clock: clk_link latest clock path to u_rx_buffer.g_slot[2].g_entry[2].g_low.bank[127]$_DFF_P_/CLK, latency 310.2 ps, late arrival 337.1 ps, 8 cells

The worst crossing at SS is ``clk_link`` into ``clk_sw``, from
``u_rx_buffer.g_slot[1].g_entry[2].g_low.bank[53]`` to
``u_rx_buffer.output_low[94]`` (-50.0 ps), where r20's worst was 27.5 ps.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of
48d0854, with ``build`` linked to r21's build folder. Every flow stage was
kept by its stamp, and the sign-off run and the own scripts took 40
minutes side by side. It ended::

    SIGNOFF PASS usakos_llr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    signoff: PASS

``lock`` was not applicable in that checkout, which has no lock beside it,
and ``record`` wrote the 19 figures of ``runs/signoff.csv``. Every own
script passed: views (8 of 8 checks), scan shift, clock report at SS and
FF, SLVT share, route check, the four-state reset check and the divider
phase. Figures from that run's reports:

.. list-table::
   :header-rows: 1

   * - check
     - r21
   * - slack
     - 45 of 45: func setup +15.8 ps at SS (TT +242.3, FF +336.3), func
       hold +32.1 / +19.4 / +9.8 ps at SS / TT / FF, shift setup
       +3,859.1 ps at SS, shift hold +13.8 / +6.8 / +0.3 ps and removal
       +11.1 / +7.9 / +5.0 ps
   * - electrical
     - 19 of 19: worst slew 202.6 ps at SS, 166.8 ps at TT, 167.5 ps at FF
   * - clocks
     - 19 of 19: worst register clock pin 48.44 ps at TT (limit 60); port
       skew at SS 22.6 ps on ``clk_link`` (limit 50), 39.1 ps on
       ``clk_sw`` (limit 100)
   * - drc
     - 3 of 3: deck of 258 rules, no marker; GDS and database agree
   * - routing
     - 6 of 6: no open of 116,169 signal nets, no short, no rule
       violation, nothing above M7
   * - lvs
     - 7 of 7
   * - equiv, rtl
     - 6 of 6 and 7 of 7: all 20,685 registers' next states proved equal
       to the synthesised netlist; 20,550 of 20,720 proved equal to the
       RTL, an item that passes as the check reads it, and no difference
       from the RTL in 64 random runs of 20,000 cycles
   * - gatesim
     - 24 of 24: every bench run on the synthesised and the final netlist
   * - power, ir
     - 90.5 mW at TT (46.4 in the SRAMs, 17.3 in the clock network); drop
       0.99% (6.92 mV) on VDD and 1.08% (7.54 mV) on VSS, both estimates
   * - bench, mutants, coverage
     - 17 of 17; 26 of 30 and 16 of 20; 99.8% of lines and 99.4% of
       branches

The shift hold at FF of +0.3 ps is on ``u_clock_reset.link_in_reset`` to
``u_apb_regs.u_status_sync.stage[0]``. It passes, but it is the thinnest
margin of the run.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/signoff/release``
ran at ceb31f5 in the working checkout, with ``runs/signoff.csv`` renewed
and every flow stage kept by its stamp, in 37 minutes. It ended::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS usakos_llr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: PASS

``lock`` passed (2 of 2) against the locked limits, ``record`` found
``runs/signoff.csv`` equal to the run's figures, and every own script
passed again. r21 is release 1.4.

Not run or not checked
----------------------

The ECO's two mends were tried only on r21's route, the third ECO run
being the one that the release uses. The bench step was not run on
release 1.2's RTL. No model run (``make model``) was made for the RTL
change.
