Usakos-LLR design review
========================

The plan was reviewed against the requirements alone, in a review that had
no part in writing it. Each finding was worked as a concrete case, and the plan was changed as
the table shows. Rows DR-01 to DR-15 come from the review of the first plan.
Rows R2-1 to R2-4 come from the later changes to start-up, restart and
reset, and rows L1, L2, M4 and M5 from the protocol models, whose findings
changed the design. Row C1 is a proposal from the closure runs, and rows
N1 to N9 come from the review of the clocking that carried it out. The covering tests are testbench runs (``test=``
names), the model runs of ``make model``, and flow runs. The cases run
sends the ACK of M4 and M5 at 16 and 24 offsets around the critical
``clk_sw`` edge.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 33 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Egress credits reached the crossbar only when the far end returned
       some, and the far end returns none before a flit is sent, so every VC
       stalled at start-up.
     - serious
     - Every credit gained, the APB load included, is passed to the
       crossbar, one per ``clk_sw`` cycle.
     - ``test=credits``
   * - DR-02
     - A two-flit receive store held each flit for longer than two slots,
       so about one back-to-back flit in three was dropped and NAK'd.
     - serious
     - Three-flit store released per 512-bit beat, which absorbs four
       ``clk_sw`` cycles of ``xb_ig_ready`` low.
     - ``test=ingress``
   * - DR-03
     - A registered ``xb_ig_ready`` acts one cycle late, so a ready pattern
       of 0, 1, 1 sends a beat twice and the reverse skips one.
     - serious
     - The ingress port is a skid buffer, and ``xb_ig_ready`` drives the
       output registers' clock-gate enables directly.
     - ``test=ingress``, placed timing
   * - DR-04
     - Control cells take whole slots, so with both directions loaded data
       flits fill only 8 of 9 slots.
     - serious
     - The throughput figure counts every flit per slot. The payload,
       218.67 Gb/s, is above the port's 200 Gb/s, and the data-only figure
       is reported beside it.
     - ``test=workload``
   * - DR-05
     - The NAK-to-replay count left out the pin register, the decision lead
       and the table search.
     - minor
     - Count derived cycle by cycle over all eight slot phases in the
       specification.
     - ``test=goback``, ``test=selective``
   * - DR-06
     - With no further flits arriving, the 8-flit trigger never fires and
       returned ingress credits stay at this end.
     - minor
     - The ACK timer sends a cell when the ACK or a credit count has
       changed.
     - ``test=modes``, ``test=credits``
   * - DR-07
     - With the divided clocks stopped in reset, the east pin flops kept
       ``xb_eg_ready`` and credit valid high, and an APB access to a link
       register never ended.
     - serious
     - The domain resets are asserted with the divided clocks running, so
       the east outputs clear on a ``clk_sw`` edge. The divider stops only
       after four more ``clk_rb`` edges, and on release the resets are held
       for four ``clk_rb`` edges with the clocks running. APB ends
       link-register accesses with ``apb_pslverr`` while the link is in
       reset.
     - ``test=resets``, ``test=apb``
   * - DR-08
     - ``clk_sw`` had no defined phase against the crossbar's clock and came
       out 1 ns off after about half of all resets.
     - serious
     - ``clk_sw_phase`` input, and the divider starts on its mark at every
       release.
     - ``test=resets``, divider-phase simulation
   * - DR-09
     - Scan exit or reset entry could raise ``clk_rb`` without ``clk_sw``.
     - serious
     - The divider is held at 3, both clocks low, in reset and in scan mode,
       and ``scan_mode`` changes only with the clocks low.
     - divider-phase simulation, ``test=resets``
   * - DR-10
     - Replayed words reached the gearbox one ``clk_rb`` cycle after fresh
       words, so a fresh slot after a replay collided or waited four beats.
     - serious
     - Fresh words pass through the same word register, so every slot kind
       reaches the gearbox at one offset.
     - ``test=goback``, ``test=selective``
   * - DR-11
     - Credits returned in a control cell that arrived with an FEC flag were
       lost for good, and the VC stalled.
     - serious
     - Control cells carry cumulative credit counts for each VC, modulo
       256, and the receiver applies the difference.
     - ``test=errors``, ``test=credits``
   * - DR-12
     - A matching delay on ``clk_link`` put every tree at 405 to 490 ps of
       insertion against 350 ps.
     - serious
     - Generator at the clock pins with no matching delay, divided trees
       built shorter by the divider delay less about 40 ps, budgets of
       330, 390, 50 and 60 ps.
     - clock report
   * - DR-13
     - Area was costed with non-scan flops, so the core started at 54 to 55%
       instead of 52%.
     - serious
     - Area restated with scan flops, utilization counted after the scan
       swap, outline set from the measured area, SRAM hold buffers budgeted
       outside the synthesis count.
     - synthesis cell count, floorplan check
   * - DR-14
     - The strips, channels and columns came to 156 um in a 150 um core.
     - minor
     - Minimum widths are stated and positions come from the measured
       outline.
     - floorplan check
   * - DR-15
     - M6 and M8 are both horizontal and the grid had no M7, so it could join
       only through stacked vias against the V6 spacing rule.
     - minor
     - M7 straps join M6 to M8, with via cut pitches that the rules allow.
     - sign-off grid, IR and DRC
   * - R2-1
     - A lost last control cell with no later traffic left returned credits
       at this end for good.
     - serious
     - The refresh timer sends a cell whenever no cell was sent during its
       interval. The link model confirmed it (L3).
     - ``test=credits``, ``test=cases``, link model
   * - R2-2
     - A reset at one end left the two ends out of step. The far end
       expected 500 while the restarted end sent 0, and a stale credit
       count gave 219 phantom credits.
     - serious
     - INIT and UP link states with an ``init`` and ``init_ack`` exchange
       that clears both ends before traffic.
     - ``test=restart``
   * - R2-3
     - After a reset of the slice alone, the crossbar kept its old egress
       credits and got new ones on top, and a flit cut between beats resumed
       in the middle.
     - serious
     - ``xb_eg_link_up`` output. While it is low the crossbar drops its
       egress credits for the port and any partial flit.
     - ``test=restart``, ``test=resets``
   * - R2-4
     - An asynchronous clear of the east handshake outputs could reach the
       running crossbar close to its clock edge.
     - serious
     - Synchronous clear on a ``clk_sw`` edge with the divided clocks still
       running, divider stopped only after four ``clk_rb`` edges.
     - ``test=resets``
   * - L1
     - A start cell sent before the far end's latest reset brought an end
       UP alone, so the two ends disagreed on sequence, window and credits.
     - serious
     - Every cell carries the sender's 4-bit epoch and an echo of the far
       end's, and an end goes UP only on a cell that answers its latest
       start.
     - ``test=cases``, ``test=restart``, link model
   * - L2
     - An ingress flit held by the crossbar across a restart returned a
       credit in the new session, one more than the far end's
       ``CREDIT_INIT``.
     - serious
     - When ``xb_eg_link_up`` falls the crossbar frees the port's ingress
       entries and returns no credit for them.
     - ``test=cases``, link model
   * - M4
     - A replay timeout on the edge where an ACK emptied the window started
       a go-back at the next number, up to 1,023 stale replays.
     - serious
     - The timer step counts an ACK of the same cycle as progress. The model
       checked a guard on the go-back load instead.
     - ``test=cases``, issue pipeline model with the guard
   * - M5
     - A selective range acknowledged one cycle before its promotion ran
       from the present oldest number, behind which its last lay, and
       wrapped the sequence space.
     - serious
     - A cut range starts at the oldest number against which its offsets
       were taken.
     - ``test=cases``, issue pipeline model
   * - B1
     - A received flit with a beat sent twice has nine beats before the
       next ``pcs_rx_sof``. With a middle beat repeated it counts as two
       CRC errors, and with the last beat repeated its first eight beats
       are delivered as a good flit.
     - minor
     - Beats after the eighth stay out of the store and the CRC and make
       the flit one bad flit, counted once. The verdict also looks at the
       beat after the eighth, which is already in the pin register, so it
       comes no later. A ninth beat after an idle cycle is counted as a CRC
       error of its own, and the flit before it stays delivered, because a
       verdict held on an idle link would leave the last cell received
       unapplied. With a held verdict the goback, selective, errors and
       resets runs did not drain.
     - ``test=errors``, with the ninth beat straight after the eighth and
       with two extra beats each after an idle cycle
   * - B2
     - An ID or STATUS read whose setup phase ends on the first ``pclk``
       edge after ``presetn`` rises takes two wait states. The interface
       gives one.
     - minor
     - The response registers answer ``ID`` and ``STATUS`` on the second
       edge, while the synchronized reset still holds the access logic,
       when the setup phase was seen on the first edge. The two-flop
       ``presetn`` synchronizer is unchanged.
     - ``test=resets``
   * - C1
     - Insertion stays over the limits after four attempts (r03, r04, r05
       to r08, r09). The divided trees start behind ``clk_link`` by the
       divider flop, its inverter and the mux, and the crossing skew limit
       makes ``clk_link`` follow them. Trees balanced at SS drift apart at
       FF, since the long branches are mostly wire and the balancing
       buffers are cells, and the 1,024-bit word crossing then needs
       thousands of hold buffers.
     - target missed
     - The ``clk_sw`` and ``clk_rb`` registers are clocked from the
       ``clk_link`` tree through gates enabled in the divider's phase
       (``llr_div_gate``), so that the three domains are one tree with a
       common path down to the gate copies. The SDC generates the divided
       clocks at every gate and gate copy, and the SRAMs take a pulse one
       ``clk_link`` high phase wide.
     - divider-phase simulation, every testbench run, the clock report at
       the tree stage and on r16
   * - N1
     - A unit gate passes an edge only when its functional enable is high,
       so a register behind it would miss a domain reset while the
       crossbar holds its ready low.
     - none
     - Holds as planned. Every gated register is a data register without
       a reset, and every valid flag and counter is ungated, so the
       domain resets reach all of them. The text now says so.
     - ``test=resets``, ``test=ingress``
   * - N2
     - The phase registers were ordinary scan flops, so chain data, or
       their value from before shift, opened the gates on the first
       ``clk_link`` edge after scan exit, ahead of the divider. A lone
       ``clk_sw`` or ``clk_rb`` edge followed.
     - serious
     - The phase registers are held low asynchronously by ``scan_mode``,
       like the divider, and stay out of the chains.
     - divider-phase simulation, ``+scan_without_shift`` (fails before
       the fix) and the scan cases
   * - N3
     - The east port delays count from a clock that reaches the gates
       about 285 ps after the pin, so an output would be timed against
       more than the 0.70 ns left inside.
     - none
     - Holds as planned. The port delays are given against the mean
       arrival of the port registers' clock (``at_mean_arrival``), and
       sign-off judges the port budgets and the skew at the port
       registers.
     - sign-off timing, port budgets
   * - N4
     - A hold multicycle of 1 given without ``-end`` moves the latch's hold
       check a whole cycle early, and one on ``clk_rb`` of 3 by three.
     - serious if written so
     - The multicycles on the divided gate enables are given with
       ``-end`` for setup and hold, only from ``clk_sw`` and ``clk_rb``
       (east inputs count from ``clk_sw``), and an assertion in
       ``llr_clock_reset`` checks the phase spacing that they rest on.
     - sign-off timing, every testbench run
   * - N5
     - The clocking text held the counter at 3 for the whole synchronized
       reset, while the entry sequence needs it running until the domain
       resets are clocked in.
     - minor
     - Text corrected. The counter parks only after the domain resets are
       clocked in.
     - ``test=resets``, divider-phase simulation
   * - N6
     - The insertion budget tables disagreed (340 ps in the stage table,
       330 ps in the margins table).
     - minor
     - One stage budget of 380 ps of late arrival (350 ps as judged) at
       the tree stage, and a routed design figure of 336 ps for every link
       clock against the limits of 350 and 420 ps.
     - clock report
   * - N7
     - 130 ps for the tree levels is optimistic for about 1,000 leaves on
       this die. Three x12 levels with the root net reach 155 to 175 ps,
       which puts the latest path at 365 to 385 ps.
     - minor, estimate
     - Judged at the tree stage against the stage budget before routing.
       Gate copies are ICGx8DC.
     - tree-stage clock report, r16
   * - N8
     - Parts of the text still described the divider on the pin, two
       clock-level flops and separate divided trees.
     - minor
     - Test, clock tree and hold text rewritten for one tree.
     - floorplan check (flop counts), clock report
   * - N9
     - The note that OpenSTA passes no edge through a clock gate whose
       enable is held at 1 did not show on a small case, where the register
       stayed timed.
     - note
     - Holds in the flow. On r16's database before the shift sessions,
       the shift constraints read as written (``scan_mode`` and ``scan_en``
       held at 1) left 18,533 of 20,160 register clock pins without a
       rising edge. The flow frees ``scan_en`` and holds the mux selects
       alone in its shift timing, which times every register.
     - hold stage shift sessions, r16 record
