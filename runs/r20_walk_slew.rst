r20: the walk mend and the ECO's slew repair on the global route
================================================================

r20 lays out the RTL of commit d31c94c, which keeps a range missing in
selective mode while the expected number steps over received numbers, from
synthesis on, with the ECO stage of commit bc640ca. The ECO's repair
sessions now read new and changed nets on the incremental global route, not
on placement, repair signal slew at SS to 200 ps, and a last session
extracts the ECO's route at SS and stops the flow if any pin is over the
SDC's 250 ps.

Changes against r19
-------------------

- RTL: ``missing`` in ``llr_ack_ctrl`` no longer excludes the cycles in
  which the expected number steps over a received number (d31c94c).
- ECO: changed nets on the global-route estimate, slew repaired to 200 ps
  in up to three rounds with each pin over 180 ps printed, and the slew
  check of the ECO's route (bc640ca).

Why the ECO's estimate changed
------------------------------

On r19's filled route, before any repair, the three estimates of the same
pins read as follows (SS, func):

.. list-table::
   :header-rows: 1

   * - pin
     - placement estimate (ps)
     - global route (ps)
     - extracted (ps)
   * - ``u_replay_buffer.g_group[1].hold_q[33]`` D
     - 46.2
     - 424.5
     - 329.2
   * - ``u_replay_buffer.g_group[1].hold_q[15]`` D
     - 48.9
     - 375.5
     - 305.5
   * - ``u_replay_buffer.g_macro[2]`` ``wd_in[33]``
     - 36.0
     - 318.7
     - 246.8
   * - ``place14861/A``
     - 95.3
     - 478.6
     - 290.1

``repair_design`` buffered these nets, and the ECO then judged the new
nets on placement, where they read well under the limit, although the
routed wires of the same runs came back at 322.4 ps at sign-off. With the
global-route estimate the slow repair session on r19's filled route
inserted 32 buffers in 22 nets (r19: 6 in 13) and left no signal pin over
200 ps; six ``pclk`` register clock pins up to 210.6 ps stayed over, which
the clock-pin step then moved to new buffers as in r19. The new check,
run on r19's ECO route, fails as it should::

    eco: u_replay_buffer.g_group[1].hold_q[33]$_DFF_P_/D at 322.4 ps, net net39518 from wire39519/Y (BUFx12f_ASAP7_75t_R)
    eco: 6 pins over 220 ps, 4 over 250 ps, worst 322.4 ps
    Error: eco.tcl, 108 eco: 4 pins over 250 ps at the slow corner after the ECO's route

Its first version read no slew at all after ``extract_parasitics`` alone
(0 pins, worst 0.0 ps) and passed; it now writes and reads the SPEF, and
fails when the worst input slew is under 20 ps.

Synthesis to route
------------------

Synthesis gave 75,929 cells (r19: 75,628), and the floorplan 52.77% of
the core. The tree stage (64 minutes) split the 70 clock gates into 1,682
copies and put 50 upper tree nets on the rule; its global route dropped
the rule from three nets (GRT-0273). ``pclk`` was matched with seven delay
buffers and 180 delay buffers went in at leaves. The hold stage chained
4,808 buffers at 544 func inputs at FF (r19: 2,087 at 228) and 4,544 at
2,302 func inputs in shift at FF (r19: 5,569 at 2,705). The route stage's
global route ran 30 extra iterations before it ended with no overflow,
dropping the rule from ``clknet_5_20__leaf_clk_link_g``, and its detailed
route took 65 minutes at 12 threads (39.6 GB peak): 29,172 markers after
the first pass, then 3,768, 2,416, 67, 4, 4 and none.

ECO
---

The SS extraction of the filled route read func setup -6.3 ps and hold
+20.1 ps (r19: -57.7 and +24.4), the FF extraction hold +6.7 ps. The slow
repair session repaired slew in 24 nets with 25 buffers and 9 resized
cells and left no signal pin over 200 ps (441 over 180 ps, on the
global-route estimate), moved six ``pclk`` register clock pins of up to
74.5 ps to a new buffer, and ended at setup +15.9 ps. The FF session was
met and left the database as it was. In shift at FF the two reset pins of
the ``presetn`` synchronizer and one D pin got 10 chain buffers. The ECO's
detailed route took 62 minutes at 12 threads (39.8 GB peak): 28,697
markers after the first pass, then 3,665, 2,403, 37, 1, 1 and none. The
check session then read the extracted route at SS::

    eco: 0 pins over 220 ps, 0 over 250 ps, worst 206.1 ps
    eco: no pin over 250 ps at the slow corner after the ECO's route

The final stage flipped the ``clk_link`` entry buffer to its row's
orientation, as in r19.

Own scripts on the final database
---------------------------------

The clock report, SLVT share and route check ran on ``6_final.odb`` and
its SPEF in the run's checkout.

.. list-table::
   :header-rows: 1

   * - figure
     - r19
     - r20
   * - insertion at SS, latest register, late arrival, ``clk_link`` / ``clk_sw`` / ``clk_rb`` (ps, limits 350 / 420 / 420)
     - 334.0 / 329.5 / 329.5
     - 342.4 / 335.0 / 326.4
   * - insertion at FF, late arrival (ps)
     - 232.3 / 230.7 / 228.2
     - 245.9 / 237.4 / 223.2
   * - skew within each domain at SS (ps, limit 80)
     - 41.9 / 25.0 / 27.5
     - 50.0 / 37.7 / 33.4
   * - worst crossing skew at SS (ps, limit 80)
     - 28.5
     - 27.5
   * - worst signal slew at SS after the ECO (ps, limit 250)
     - 322.4 (sign-off)
     - 206.1 (ECO check)
   * - SLVT share
     - 11.17% (12,518 of 112,082)
     - 13.01% (14,891 of 114,433)
   * - utilization, floorplan / routed
     - 52.72% / 62.82%
     - 52.77% / 63.26%

The latest ``clk_link`` register at SS is 7.6 ps under the limit::

    clock: clk_link latest clock path to u_rx_buffer.g_slot[1].g_entry[2].g_low.bank[36]$_DFF_P_/CLK, latency 314.7 ps, late arrival 342.4 ps, 8 cells

Its path takes 32.0 ps in the mux, 26.8 in the entry buffer, 65.2 in the
trunk and root, 102.5 in three levels, 76.1 at the leaf buffer (r19: 53.8),
30.8 in the gate copy and 9.1 at the pin. The leaf stage is the one that
grew.

Sign-off
--------

Before ``make signoff``, ``signoff run`` ran with ``--only electrical``,
``--only slack`` and ``--only clocks,lvs,ir,power`` on the final database,
each in a folder of its own. The electrical check failed only on the six
slew rows that r19 had left in ``signoff/pending``, which are removed::

    slew/func/SS pass 0 pins over; worst u_replay_buffer.g_group[3].word_q[22]$_DFF_P_/D 0.2061 ns (at most 0.25)
    fail pending/slew/func/SS: nothing fails under the pending row usakos_llr:electrical:slew/func/SS: remove the row

``make signoff SIGNOFF_FLAGS=--record`` then ran on a clean checkout of
e40282a, with ``build`` linked to r20's build folder. Every flow stage was
kept by its stamp, and the sign-off run and the own scripts took 31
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
     - r20
   * - slack
     - 45 of 45: func setup +11.4 ps at SS (TT +264.9, FF +346.6), func
       hold +24.4 / +12.9 / +7.0 ps at SS / TT / FF, shift setup
       +3,782.6 ps at SS, shift hold as in func
   * - electrical
     - 19 of 19: worst slew 206.1 ps at SS, 179.5 ps at TT, 177.2 ps at FF
   * - clocks
     - 19 of 19: worst register clock pin 51.4 ps at TT (limit 60); port
       skew at SS 18.2 ps on ``clk_link`` (limit 50), 17.8 ps on
       ``clk_sw`` (limit 100)
   * - drc
     - 3 of 3: deck of 258 rules, no marker; GDS and database agree
   * - routing
     - 6 of 6: no open of 116,133 signal nets, no short, no rule
       violation, nothing above M7
   * - lvs
     - 7 of 7
   * - equiv, rtl
     - 6 of 6 and 7 of 7: all 20,675 registers' next states proved equal
       to the synthesised netlist; 20,538 of 20,710 proved equal to the
       RTL, an item that passes as the check reads it, and no difference
       from the RTL in 64 random runs of 20,000 cycles
   * - gatesim
     - 24 of 24: every bench run on the synthesised and the final netlist
   * - power, ir
     - 91.0 mW at TT (46.4 in the SRAMs, 17.3 in the clock network); drop
       1.05% (7.32 mV) on VDD and 1.00% (7.02 mV) on VSS, both estimates
   * - bench, mutants, coverage
     - 17 of 17; 26 of 30 and 16 of 20; 99.8% of lines and 99.4% of
       branches

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/signoff/release``
ran at 3f9576c in the working checkout, with ``runs/signoff.csv`` renewed
and every flow stage kept by its stamp, in 29 minutes. It ended::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS usakos_llr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: PASS

``lock`` passed (2 of 2) against the locked limits, ``record`` found
``runs/signoff.csv`` equal to the run's figures, and every own script
passed again. r20 is release 1.3.
