Usakos-LLR specification
========================

Usakos-LLR is the link-level retry slice of one port of a scale-up
accelerator switch. The switch has 144 ports at 200 Gb/s and one slice per
port. Each slice sits at the die edge between its port's PCS/FEC on the west
side and the long run to the central crossbar on the east side, about 3 mm
away across the spine.

Fresh flits from the crossbar get a sequence number and a CRC, are kept in a
replay buffer until the far end acknowledges them, and are sent again when
the far end reports a bad or missing flit. Received flits are checked and
passed to the crossbar, and their acknowledgements and returned credits go
back to the far end in control cells. The block is built in ASAP7 as one
flat level named ``usakos_llr``, with a 1.0 GHz link clock at the SS corner
(0.63 V, 100 C). It holds about 70,000 logic cells and eight SRAM macros.

The ports, registers and collision rules that you verify against are given
in the interface specification.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Unit
     - Clock
     - Job
   * - ``llr_clock_reset``
     - link
     - divider, clock muxes, reset synchronizers and sequencer
   * - ``llr_eg_port``
     - sw
     - egress port registers with a one-beat skid, format check, egress
       credit returns
   * - ``llr_flit_builder``
     - sw
     - two-flit staging, header, sequence number
   * - ``llr_tx_issue``
     - sw
     - slot decision, link credits, window
   * - ``llr_replay_ctrl``
     - sw
     - NAK range table, go-back pointer, replay timer (no VC table, see
       Credits)
   * - ``llr_replay_buffer``
     - rb
     - eight SRAM wrappers, write word registers, fresh-word hold register,
       gearbox-side word register
   * - ``llr_tx_link``
     - link
     - gearbox, control cell insertion, CRC-64 generator, output register
   * - ``llr_rx_link``
     - link
     - input register, CRC-64 checker, header decode, sequence check
   * - ``llr_rx_buffer``
     - link, sw
     - three-flit store, 256-to-512-bit gearbox, ingress skid and port
       registers
   * - ``llr_ack_ctrl``
     - link
     - link state, coalescing, NAK generation, received map, credit counts
   * - ``llr_apb_regs``
     - pclk
     - registers, counters, clock-crossing handshakes

Size
----

The size was planned at about 50,000 cells, from an estimate for each unit.
The first full synthesis was run by the flow (Yosys in ORFS, without ABC, at
the WC corner with LVT, RVT and SLVT cells) on the RTL at commit 768f14b,
with ``NAK_RANGES`` at 16. It gave 70,534 logic cells, so the block is about
70,000 logic cells, not 50,000. The unit estimates were low mainly in the
CRC matrices, the 1,024-bit selection in the builder, the receive store and
the replay buffer's hold register.

``NAK_RANGES`` is therefore set to 8, the value within the allowed 8 to 32
that comes nearest the planned size. The same flow on the RTL with 8 ranges
(commit aa68423) gave 1,606 logic cells fewer. The second column is the
present RTL (commit eab680c), which also registers the transmit lane
select.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Count
     - 16 ranges, 768f14b
     - 8 ranges, eab680c
   * - logic cells, buffers excluded
     - 70,534
     - 69,222
   * - buffers
     - 5,323
     - 5,107
   * - cells in all, with buffers and the eight SRAMs
     - 75,857
     - 74,329
   * - flops with synchronous or no reset
     - 20,265
     - 20,112
   * - flops with asynchronous inputs
     - 8
     - 8
   * - clock gates
     - 66
     - 66
   * - SLVT share of the cells (limit 28%)
     - 11.2%
     - 13.9%
   * - cell area, before the scan swap
     - 11,260 um2
     - 11,104 um2
   * - cell area, after the scan swap
     - 12,966 um2
     - 12,798 um2
   * - SRAM area
     - 11,236 um2
     - 11,236 um2

The RTL of commit 05cd744 (r18 and r19) gave 75,636 cells with the eight SRAMs,
20,666 flops and 70 clock gates, of which about 480 flops are the receive
store's two beat registers and 16 the registered event counts. The RTL of
commit d31c94c (r20) gave 75,929 cells.

The table keeps the estimates for each unit, before scan. A unit that has
been synthesized alone has its cell count beside the estimate. Each of those
runs mapped one unit by itself with its own settings, so these counts are
estimates as well and do not add up to the full count. The estimate for
``llr_replay_ctrl`` still contains the VC table, which is not built. Hold
buffers at the SRAM inputs and the clock trees come later and are in none of
the counts.

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 40

   * - Unit
     - Flops, estimate
     - Cells, estimate
     - Cells, unit synthesis
   * - ``llr_clock_reset``
     - 20
     - 100
     -
   * - ``llr_eg_port``
     - 1,100
     - 1,800
     - 2,153
   * - ``llr_flit_builder``
     - 4,100
     - 6,000
     - 9,282
   * - ``llr_tx_issue``
     - 200
     - 1,500
     - with ``llr_replay_ctrl``
   * - ``llr_replay_ctrl``
     - 800
     - 4,000
     - 7,336 for both units, 16 ranges
   * - ``llr_replay_buffer``
     - 2,100
     - 3,000
     - 5,186
   * - ``llr_tx_link``
     - 1,500
     - 8,000
     - 8,022
   * - ``llr_rx_link``
     - 500
     - 7,000
     - 7,253
   * - ``llr_rx_buffer``
     - 7,300
     - 12,000
     - 13,462
   * - ``llr_ack_ctrl``
     - 400
     - 2,500
     - 2,474
   * - ``llr_apb_regs``
     - 1,200
     - 5,000
     -
   * - total
     - about 19,000
     - about 50,600
     - 70,534 in the full synthesis

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 26 10 50

   * - Clock
     - Source
     - Period
     - Drives
   * - ``clk_link``
     - port, from the port PLL
     - 1.0 ns
     - link datapaths, gearboxes, CRC, receive checks, ACK and NAK
       generation
   * - ``clk_sw``
     - on-block divide by 2
     - 2.0 ns
     - crossbar ports, flit builder, issue, replay control
   * - ``clk_rb``
     - on-block divide by 4
     - 4.0 ns
     - replay buffer SRAMs and their word registers
   * - ``pclk``
     - port
     - 10 ns
     - APB registers, asynchronous to all others
   * - ``scan_clk``
     - port
     - 10 ns
     - every flop in scan shift

Both divided clocks are gated from the ``clk_link`` tree. A two-bit binary
counter on ``clk_link`` sets two phase terms, each high in the ``clk_link``
cycle before a divided rising edge. ``clk_sw`` passes every second and
``clk_rb`` every fourth ``clk_link`` pulse, and both rise when the count
wraps from 3 to 0. While the counter runs, every ``clk_rb`` rising edge is
also a ``clk_sw`` rising edge and a ``clk_link`` rising edge. Each divided
pulse is one ``clk_link`` high phase wide (500 ps at 1.0 GHz), so ``clk_sw``
has a duty cycle of 25% and ``clk_rb`` one of 12.5%.

``clk_sw`` is the crossbar's core clock and must be edge-aligned with it.
The top supplies ``clk_sw_phase``, a ``clk_link`` input that is high in the
cycle before each rising edge of the crossbar's clock. After a reset
request the counter runs until the sequencer has clocked the domain resets
in, and then parks at 3 with both phase terms low until the release (see
`rst_n entry`_). Scan mode holds it at 3. When released, it waits for ``clk_sw_phase`` and
takes its first step, from 3 to 0, on the ``clk_link`` edge where the
crossbar's clock rises, so both divided clocks rise on that edge. A running
counter that disagrees with ``clk_sw_phase`` is not moved. It sets
``phase_error`` instead, which stays set until the next ``rst_n``, because
only a reset realigns the divider.

Divided clock gates
~~~~~~~~~~~~~~~~~~~

Every divided register is clocked by a clock gate (``llr_div_gate``) on the
``clk_link`` tree. The gate's latch takes its functional enable ANDed with
the phase term of its clock while ``clk_link`` is low, and passes the next
``clk_link`` pulse when both were high. The ungated divided registers hang
on one gate of each clock in ``llr_clock_reset`` with the enable tied high.
The gated ones are data registers without a reset (the builder's beat
store, the egress port registers in ``u_eg_port``, the ingress port and skid
registers in ``u_rx_buffer`` and the replay buffer's data, hold and word
registers), and each has its unit's own gate, which replaces the former
gate on the divided clock. Every valid flag, counter and other register
with a reset is ungated, so a domain reset reaches it on every divided
edge. A functional enable therefore changes only
after a divided edge, while the phase term is low for at least one
``clk_link`` cycle, and the latch never sees it change in the cycle that
it passes.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Phase register
     - Gates
     - Copies in the netlist
   * - ``sw_phase_q``
     - ``u_sw_gate`` (ungated ``clk_sw`` registers), and the gates of
       ``u_eg_port``, ``u_flit_builder`` and ``u_rx_buffer``
     - 1
   * - ``rb_phase_q``
     - ``u_rb_gate`` (ungated ``clk_rb`` registers and the SRAM clock pins),
       and the gates of ``u_replay_buffer``
     - 1

The RTL writes one copy of each register for every unit with gates of its
own, marked to be kept, but synthesis merges the copies, which have an
asynchronous clear, into one register for each clock (r16). Each phase net
then reaches all of its gate copies through the buffers that repair puts
on it, and its timing to the farthest copy is checked like any other path.
Each term is ORed with ``scan_mode``, and each
gate takes ``scan_en`` as its test enable, so that every divided register
takes ``scan_clk`` in shift and in capture. The tree stage splits every
gate into copies near its registers (see `Clock trees`_), and each copy
keeps the enable of its gate.

The constraints define ``clk_sw`` and ``clk_rb`` as clocks generated from
``clk_link`` on the output of every gate and gate copy, with the edges 1, 2
and 5 (``clk_sw``) or 1, 2 and 9 (``clk_rb``) of ``clk_link``. The gates'
enables are captured on ``clk_link``. An enable launched by a ``clk_sw``
register has two ``clk_link`` cycles, and one launched by a ``clk_rb``
register into a ``clk_rb`` gate has four, because the phase term is never
high on two ``clk_link`` edges in a row for ``clk_sw``, nor twice within four
for ``clk_rb``, and the ``clk_rb`` term is high only with the ``clk_sw``
term. These multicycle paths keep their hold check on the launching edge,
where the latch closes. An assertion in ``llr_clock_reset`` checks the
phase spacing in every testbench run, from the fourth ``clk_link`` edge
after each ``rst_n`` release or scan exit.

The SRAMs take a ``clk_rb`` pulse of 500 ps high in 4 ns. The macro's
Liberty view gives no minimum pulse width, and its typical-only timing is
an estimate, so the pulse width at the SRAM clock pin rests on the
assumption that the macro captures on the rising edge alone, as its model
does.

Only ``clk_link`` and ``pclk`` pass through a scan-bypass clock mux
(``llr_clock_mux``), and the divided clocks follow ``clk_link``'s. In scan
shift (``scan_mode`` high) both muxes select ``scan_clk``, every divided
gate is open, the counter is held at 3, the SRAM chip enables are held low,
and the reset synchronizers are bypassed so that the domain resets follow
the ``rst_n`` pin, which the tester holds high. ``scan_mode`` may change
only while ``clk_link`` and ``scan_clk`` are both low, so each mux switches
between two low clocks and no gate latch is open on a high clock. You must
apply ``presetn`` as well as ``rst_n`` after leaving scan mode and before any
traffic, because a shift also loads the APB side's access state, response
registers and handshake request, and only ``presetn`` clears them.

The divider's three flops (two count flops and the run flop), the phase
registers and the ``clk_sw_phase`` pin flop are clocked from the
``clk_link`` tree and are held asynchronously by ``scan_mode``, so through
shift they launch and capture nothing and leave the counter parked at 3
and every phase term low at scan exit. A phase register left high by
chain data or by its value before shift would otherwise open its gates on
the first ``clk_link`` edge after scan exit, ahead of the divider. The
divider-phase simulation checks every divided pulse at each reset release
and scan exit, with gate copies on the phase terms of the units.

Slot phase
~~~~~~~~~~

A slot is 8 ``clk_link`` cycles, which is 4 ``clk_sw`` cycles and 2
``clk_rb`` cycles, and carries one flit or control cell each way. Every
domain keeps its own slot phase counter, cleared by its own domain reset
(link 0 to 7, sw 0 to 3, rb 0 to 1). All three domain resets release on one
``clk_rb`` edge, so link phase *p* always coincides with sw phase *p*/2 and
rb phase *p*/4 (integer division).

``llr_clock_reset`` also gives the ``clk_link`` logic two flags. ``link_sw_end``
is high when the next ``clk_link`` edge is also a ``clk_sw`` rising edge, and
``link_rb_end`` when it is also a ``clk_rb`` rising edge.

Crossings among the link clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Paths among ``clk_link``, ``clk_sw`` and ``clk_rb`` are synchronous and are
timed at their real edge relation, which is 1.0 ns from ``clk_link`` to
``clk_sw`` and back and 1.0 ns from ``clk_rb`` to ``clk_link``. These hops
are register to register with no logic between. A ``clk_link`` register
that ``clk_sw`` logic reads loads only on ``clk_link`` edges that are not
``clk_sw`` edges (enable ``~link_sw_end``), so its value is held across
every ``clk_sw`` edge and for both ``clk_link`` cycles of a ``clk_sw``
period. A ``clk_link`` register that ``clk_rb`` logic reads likewise loads
only on edges that are not ``clk_rb`` edges (enable ``~link_rb_end``) and
holds for four cycles. A register that changed on a shared edge would be
captured there in a zero-delay netlist simulation but only one ``clk_sw``
cycle later in RTL simulation and in silicon, where the divided clocks
come from the ``clk_link`` tree, and this rule keeps the three in agreement.
Captures from ``clk_sw`` or ``clk_rb`` into ``clk_link`` need no such
rule. A multicycle path is used only
where an enable qualifies the capture and a testbench assertion shows it.

The gearbox register is the one such capture. Its clock gates pass only the
``clk_link`` edge one cycle after each ``clk_rb`` edge, never the edge on
which ``clk_rb`` rises, so a new word never races its own capture. Its hold
from the word register is therefore checked against the ``clk_link`` edge
before the load (a multicycle of 1 for hold), while setup keeps the 1.0 ns
from the ``clk_rb`` edge. An assertion in ``usakos_llr`` fails any bench run
in which a gearbox gate passes a ``clk_rb`` edge, from the first link reset
after scan mode on. Scan shift moves the link phase against the divider, so
the rule holds again only once ``rst_n`` has been applied.

Resets
------

``rst_n`` resets the three link domains together, because the replay state
spans all three. ``presetn`` resets the APB side alone. Both are active low
and asynchronous to every clock.

The link domains use three synchronous, active-high domain resets
(``rst_link``, ``rst_sw`` and ``rst_rb``), each registered in its own domain.
Datapath flops take these as synchronous resets, so they can become scan
flops. The ``rst_n`` synchronizer is a plain two-flop synchronizer on
``clk_link`` with no asynchronous assert, because ``clk_link`` runs through
every reset and the sequencer clocks the domain resets in anyway. The
``presetn`` synchronizer asserts asynchronously. A domain
never accepts or offers a transfer while it is in reset, and while the link
side is in reset it also drives ``xb_eg_link_up`` low.

What each reset does
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - State
     - ``rst_n`` alone
     - ``presetn`` alone
   * - link state, sequence numbers, replay buffer pointers, window, credits,
       receive map, timers
     - cleared, link state INIT, ``peer_seen`` 0, ``own_epoch`` advanced
       by one at the release
     - untouched
   * - link registers (``CTRL``, timers, ``CREDIT_INIT``, ``IRQ_STATUS``,
       ``IRQ_ENABLE``, counters)
     - reset values
     - untouched
   * - east handshake outputs, ``xb_eg_link_up``
     - cleared on a ``clk_sw`` edge, see below
     - untouched
   * - ``pcs_tx_valid``
     - cleared on a ``clk_link`` edge
     - untouched
   * - APB-side state (access state, ``apb_pready``, ``apb_pslverr``,
       ``apb_prdata``, handshake request)
     - untouched, except that an access to a link register ends with
       ``apb_pslverr``
     - cleared
   * - ``STATUS`` and ``apb_irq`` synchronizers on ``pclk``
     - follow the link side
     - keep sampling, so they are valid when ``presetn`` is released
   * - APB-to-link handshake in flight
     - the link side drops its acknowledge, and the APB side ends the access
       with ``apb_pslverr`` once it sees ``link_in_reset``
     - the APB side drops its request, and the link side drops its
       acknowledge in turn. A write already seen by the link side may take
       effect

Register accesses cross between ``pclk`` and ``clk_sw`` through a four-phase
level handshake. The link side raises its acknowledge after it has done the
access and drops it when the request drops. The APB side starts no link
access until it sees the acknowledge low. This rule lets either reset end a
handshake cleanly, because neither side can start a new request on top of
an old acknowledge.

``rst_n`` entry
~~~~~~~~~~~~~~~

``rst_n`` is synchronized on ``clk_link`` by two flops. When the sequencer
sees the synchronized request, it asserts all three domain resets at once
while the divided clocks still run, so the east handshake outputs clear
synchronously on a ``clk_sw`` edge. The divider runs for four more
``clk_rb`` edges and then parks at count 3 with both divided clocks low. The
table counts ``clk_link`` rising edges after ``rst_n`` falls and gives the
worst case.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Event
   * - 1 to 3
     - The synchronizer's second flop shows the request after edge 2, or after
       edge 3 when the fall meets edge 1 inside its setup window.
   * - 4
     - ``rst_link``, ``link_in_reset`` and the sequencer's hold are
       registered. ``pcs_tx_valid`` clears at edge 5, which can cut a flit
       short on the pins. The far end sees fewer than eight beats and
       handles it as a bad flit.
   * - 5 or 6
     - ``rst_sw`` is registered at the first ``clk_sw`` edge after edge 4.
       The east handshake outputs and ``xb_eg_link_up`` clear on the same
       edge, because their flops take the hold that feeds ``rst_sw``.
   * - 5 to 8
     - ``rst_rb`` is registered at the first ``clk_rb`` edge after edge 4.
   * - 9 to 24
     - Four more ``clk_rb`` edges with every domain reset asserted and every
       clock running.
   * - 24 to 27
     - The counter steps on to 3 and parks, 19 edges after the one that
       registered ``rst_rb``. Both divided clocks stay low.

The divider parks only once ``rst_sw`` and ``rst_rb`` have been clocked in
and a ``clk_link`` register sees the east handshake outputs
(``xb_eg_ready``, ``xb_eg_credit_valid``, ``xb_eg_link_up`` and
``xb_ig_valid``) all low. In an entry from a running link both hold long
before edge 24, so the table is unchanged. After power-up the sequencer
flops can start in any state and claim an entry already finished, and this
test keeps the divided clocks running until the east pin flops have been
cleared.

``rst_n`` exit
~~~~~~~~~~~~~~

On release, the divider waits for ``clk_sw_phase`` and starts on the
crossbar's edge. The domain resets stay asserted for four ``clk_rb`` edges
with the clocks running, and all three are released together on one
``clk_rb`` rising edge. The table counts ``clk_link`` edges after ``rst_n``
rises. *S* is the crossbar clock edge on which the divider starts, at most
edge 6 (release seen by edge 3, one register on ``clk_sw_phase`` at the pin,
and a crossbar edge every two cycles).

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Event
   * - 1 to 3
     - The synchronizer shows the release after edge 2, or after edge 3.
   * - *S*
     - The counter steps from 3 to 0, and ``clk_sw`` and ``clk_rb`` rise
       with the crossbar's clock. This is ``clk_rb`` edge R1.
   * - *S* + 4, + 8, + 12
     - ``clk_rb`` edges R2 to R4, with every domain reset still asserted.
   * - *S* + 16
     - ``clk_rb`` edge R5. The three domain resets and ``link_in_reset`` are
       released together, and every slot phase counter starts at 0.
   * - *S* + 17
     - First ``clk_link`` edge out of reset. The link is in INIT and sends a
       control cell in every slot. ``xb_eg_link_up`` stays low until the
       link is UP.

The APB side sees ``link_in_reset`` through a two-flop ``pclk``
synchronizer, so link-register accesses keep ending with ``apb_pslverr``
for two or three ``pclk`` cycles after edge *S* + 16. If ``clk_sw_phase``
never pulses, the divider does not start and the link side stays in reset.

Minimum lengths
~~~~~~~~~~~~~~~

``rst_n`` must stay low until the divider has parked, so that every exit
starts from count 3 with the clocks low. Entry parks the divider by edge 26
at worst. A release passes the synchronizer in two edges at best, so a low
time of 25 ``clk_link`` cycles is the least that works. The minimum is set
at 32 ``clk_link`` cycles, four whole slots, which leaves seven cycles of
margin for the sequencer's own registers. ``clk_link`` must run during the
reset. Because ``link_in_reset`` stays set from edge 4 of entry to edge
*S* + 16 of exit, it lasts at least 45 ns even at the minimum length, which
is longer than the 20 ns that the ``pclk`` synchronizer needs to see it. A
``rst_n`` pulse shorter than 32 cycles is not supported.

``presetn`` passes a two-flop reset synchronizer on ``pclk`` that asserts
at once and releases after two edges. The APB-side flops take the
synchronized reset on the next ``pclk`` edge. The minimum low time is set
by the handshake that the reset must drain. The table counts ``pclk``
edges after ``presetn`` falls.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Event
   * - 1
     - Every APB-side flop clears, apart from the setup-phase flop of the
       early ``ID`` and ``STATUS`` answer, and the handshake request drops.
   * - 1 to 2
     - The link side sees the request low after its two-flop ``clk_sw``
       synchronizer and drops its acknowledge on the next ``clk_sw`` edge,
       within 8 ns of edge 1.
   * - 3, 4
     - The acknowledge, now low, passes the APB side's two-flop
       synchronizer, which ``presetn`` does not clear.

So ``presetn`` must stay low for at least 4 ``pclk`` cycles, and ``pclk``
must run during the reset. After a shorter reset the first link access
still waits for the acknowledge to drop before it raises its request, so
the handshake stays correct, but the access takes longer. The APB side
leaves reset on the second ``pclk`` rising edge after ``presetn`` rises. An
access whose setup phase falls in the first two ``pclk`` cycles after
``presetn`` rises is still served, with one extra wait state.

A setup phase on the second edge is decoded from its access phase on the
third edge, the first that the access logic runs. A setup phase on the
first edge would wait for that third edge too, which is two wait states, so
``ID`` and ``STATUS`` are answered by the response registers on the second
edge instead. While the synchronized reset is still set, they load
``apb_pready`` and the read data when the access phase of such a register
is on the bus and its setup phase was seen on the edge before, also under
the synchronized reset. The APB master is reset by ``presetn`` too, so a
setup phase seen in that window follows the release of ``presetn``, and the
synchronizer itself is unchanged. The flop that records the setup phase has
no reset and is low one edge after ``apb_psel`` falls. Link registers and
errors are still answered from the third edge.

Flit format
-----------

A flit is 2,048 bits. It crosses the west ports as eight 256-bit link beats,
the east ports as four 512-bit crossbar beats, and the replay buffer as two
1,024-bit SRAM words.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Unit
     - Flit bits
     - Count
   * - link beat *b*
     - [256 *b* + 255 : 256 *b*]
     - *b* = 0 to 7
   * - crossbar beat *k*
     - [512 *k* + 511 : 512 *k*]
     - *k* = 0 to 3
   * - SRAM word *h*
     - [1024 *h* + 1023 : 1024 *h*]
     - *h* = 0 to 1

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Field
     - Flit bits
     - Meaning
   * - sequence number
     - [9:0]
     - 0 to 1,023, data flits only
   * - VC
     - [12:10]
     - virtual channel, data flits only
   * - reserved
     - [13]
     - 0
   * - type
     - [15:14]
     - 01 data, 10 control (00 and 11 are never sent)
   * - payload
     - [1983:16]
     - 1,968 bits
   * - CRC
     - [2047:1984]
     - CRC-64, top 64 bits of link beat 7

The 16 header bits and 64 CRC bits are the 80 link-field bits. The crossbar
delivers egress flits with them at zero. A non-zero link field is counted as
an egress format error and is overwritten. The slice frames egress flits by
counting four beats, so an ``xb_eg_last`` on any other beat, or missing from
beat 3, is also counted as an egress format error and changes no framing. Ingress flits go to the crossbar
with the link fields at zero, and their VC is given on ``xb_ig_vc``.

Control cell format
-------------------

A control cell is a whole flit of type 10 with VC 0 and sequence number 0.
It has no sequence number of its own and is never replayed. Every field is
in link beat 0, every other bit is zero, and the CRC is computed as for a
data flit.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Field
     - Flit bits
     - Meaning
   * - header
     - [15:0]
     - type 10, all else 0
   * - ``ack_seq``
     - [25:16]
     - cumulative ACK, the next sequence number that the sender expects
   * - ``nak_count``
     - [28:26]
     - 0 for no NAK, 1 to 4 for the number of ranges
   * - ``init``
     - [29]
     - sender is in INIT
   * - ``init_ack``
     - [30]
     - sender in INIT has seen the far end's ``init``, or sender is UP
   * - ``selective``
     - [31]
     - 1 when the ranges are selective NAKs, 0 for a go-back NAK, and 0 in
       start cells
   * - range 0 first, last
     - [41:32], [51:42]
     - first NAK'd range, inclusive
   * - range 1 first, last
     - [61:52], [71:62]
     - second range
   * - range 2 first, last
     - [81:72], [91:82]
     - third range
   * - range 3 first, last
     - [101:92], [111:102]
     - fourth range
   * - ``epoch``
     - [115:112]
     - sender's ``own_epoch``
   * - ``echo``
     - [119:116]
     - sender's ``peer_epoch``, meaningful when ``init_ack`` is 1
   * - credit count VC *v*
     - [128 + 8 *v* + 7 : 128 + 8 *v*]
     - cumulative credits returned for VC *v*, modulo 256, *v* = 0 to 7

A go-back NAK is ``nak_count`` 1, ``selective`` 0 and range 0 equal to
{*n*, *n*}, where *n* is the NAK'd number. Ranges at or above ``nak_count``
are zero. The ``selective`` bit of every cell from an UP end gives the
sender's receive mode. A receiver reads a ``nak_count`` of 5 to 7 as 4.

CRC-64
------

The flit CRC uses the polynomial 0x42F0E1EBA9EA3693 with an initial value of
all ones and no final XOR. It is computed over flit bits 0 to 1983 in
ascending bit order. For each bit *d*, ``fb = crc[63] ^ d`` and
``crc = {crc[62:0], 1'b0} ^ (fb ? POLY : 0)``. The result goes into flit
bits [2047:1984] with ``crc[0]`` at bit 1984. The receiver recomputes the
CRC over bits 0 to 1983 and compares it with the received field.

The values below were computed from this definition and serve as a check
for the models and the testbench.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Flit bits 0 to 1983
     - CRC
   * - all zero
     - 0x2ADCC46F955032D2
   * - data flit header, VC 0, sequence 0, zero payload
     - 0x4F23E3DBD6F511D0
   * - control cell with only ``init`` set
     - 0xAA68D5C2B29D5E89

In the datapaths the CRC is split into a data term, computed one
``clk_link`` cycle ahead from the beat alone, and a 64-bit state term in the
loop. Only the state term is on the 1 GHz feedback path.

In the transmitter the beat mux ahead of the data term takes its lane
selects from registers decoded a cycle ahead, eight copies of the four
selects, each copy driving one 32-bit slice of the beat. With one register
a lane, each select drove 256 mux gates through a chain of buffers and held
the slowest data-term path at SS (r12).

Link protocol
-------------

Start and restart
~~~~~~~~~~~~~~~~~

Each end has a link state, INIT or UP, kept in ``llr_ack_ctrl``. After
``rst_n``, and while ``CTRL.enable`` is 0, an end is in INIT. In INIT it
sends a control cell in every slot with ``init`` 1 and ``init_ack`` equal to
``peer_seen``, sends no data flit, and discards every data flit it
receives. It holds its sequence, replay, window and credit state cleared,
which means next sequence number 0, nothing outstanding, expected number 0,
an empty receive map, cumulative credit counts of 0, and link credits equal
to ``CREDIT_INIT`` for each VC.

Each end also keeps a 4-bit ``own_epoch``, which it increments at the
release of ``rst_n``, whenever ``CTRL.enable`` is cleared (in INIT as
well) and at a restart, and a 4-bit ``peer_epoch``. Every cell carries
``epoch`` = ``own_epoch`` and ``echo`` = ``peer_epoch``, and ``echo`` has a
meaning only when ``init_ack`` is 1. The epoch lets an end tell a start cell
of the far end's latest start from one sent before it. ``own_epoch`` is the
one piece of link state that ``rst_n`` does not clear, because each reset
must give the end an epoch that its earlier cells did not carry. Its value
after power-up is arbitrary, which the protocol allows, and so is its value
after a scan shift, which loads it as it loads every flop. A four-state
simulation therefore sees it as unknown, and a link looped back in such a
simulation does not come UP.

The start exchange runs as follows:

#. In INIT, a good cell with ``init`` 1 sets ``peer_seen`` and records its
   ``epoch`` as ``peer_epoch``. A later such cell overwrites it.
#. An end in INIT goes UP on a good cell with ``init_ack`` 1, while
   ``peer_seen`` is 1, whose ``epoch`` equals ``peer_epoch`` and whose
   ``echo`` equals ``own_epoch``. Any other cell is ignored in INIT. One
   cell can set ``peer_seen`` and bring the end UP at once.
#. The cell that brings an end UP is not otherwise applied. It always
   carries ``ack_seq`` 0, no NAK and credit counts of 0.
#. An end sends a cell at once after it goes UP, and every cell from an UP
   end has ``init`` 0 and ``init_ack`` 1.
#. At every transition to UP the end loads its link credits from
   ``CREDIT_INIT`` and passes that many egress credits for each VC to the
   crossbar.

An end that is UP and receives a good cell with ``init`` 1 and an ``epoch``
other than ``peer_epoch`` has met a far end that restarted. It clears its
state, goes to INIT with ``peer_seen`` 1 and the cell's epoch as
``peer_epoch``, and counts a link restart. A start cell with ``epoch`` equal
to ``peer_epoch`` is not applied, because the far end is only finishing its
own start, but it makes a control cell wanted so that the far end can
finish without waiting for the refresh timer. An UP end ignores a cell with
``init`` 0 whose ``epoch`` differs from ``peer_epoch``. While
``CTRL.enable`` is 0, ``peer_seen`` is held at 0 and the end does not go UP.
Clearing ``CTRL.enable`` while UP takes the end to INIT at once, which
counts as a link restart and, through the new epoch, restarts the far end.

An epoch of 4 bits is safe while no end enters INIT 16 times within one
link round trip (the cell on the wire, the PCS/FEC and the receive checks,
both ways). An entry through ``rst_n`` takes at least the 32-cycle minimum
plus 16 cycles of sequencing, 48 ns, and a restart entry needs a round trip
of its own, so 16 entries take at least 768 ns. The link round trip must
therefore stay below 0.75 us. A 1-bit epoch was shown to fail with two
resets of one end within a round trip.

While an end is not UP, ``xb_eg_link_up`` is low. It rises only after the
end has cleared its own credit state, and then the initial egress credits
follow, one per ``clk_sw`` cycle. Data flits that the far end sends before
this end is UP are discarded and recovered by the far end's NAK or
timeout handling, as for any lost flit.

Window and sequence numbers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sequence numbers are 10 bits and count modulo 1,024. The transmitter sends a
fresh flit only while fewer than 128 flits are unacknowledged, so a number
is never ambiguous within the window. Number *a* is ahead of number *b* when
(*a* - *b*) mod 1,024 is between 1 and 127. The replay buffer holds flit
*n* at SRAM address {*n* mod 128, *h*} for word *h*. It stores the header
and payload, with the CRC field at zero, and the CRC is recomputed on every
send.

An ACK is accepted when ``ack_seq`` lies from the oldest unacknowledged
number up to the next number to send, inclusive. It releases every flit
before ``ack_seq``. A place that an accepted ACK frees is open to the
decisions from the second ``clk_sw`` cycle after the ACK is applied, one
cycle after a go-back pointer loaded with it. A NAK is checked against the
window that its own cell's ACK leaves. A range is in that window when its
first number is not ahead of its last, every number in it has been sent, and
none is before the oldest unacknowledged number once the ACK is applied. A
go-back NAK is accepted when its range is in the window, and a selective NAK
only when every range that it lists is, otherwise the whole NAK is ignored.
Any other ACK or NAK is stale or out of window, and it is ignored without
being counted. The ACK and a go-back of one cell take effect on the same
``clk_sw`` edge.

Go-back mode
~~~~~~~~~~~~

With ``CTRL.selective`` 0 the receiver accepts only the expected number.
When it sees a bad flit (CRC mismatch or FEC flag), a dropped flit or a good
data flit ahead of the expected number, it wants one NAK of the expected
number and then discards every data flit until the expected one arrives.
While that NAK is outstanding, the NAK timer repeats it. A good data flit
behind the expected number is a duplicate and is discarded without a NAK.
Flits discarded for their number are counted as sequence errors, except
a flit dropped for a full store, which is counted in ``RX_DROPS``.

The transmitter obeys the ``selective`` bit of each received cell. On a
go-back NAK of *n* it moves its read pointer back to *n* and replays every
flit from *n* up to the last one sent, then resumes fresh flits. An ACK
that passes the replay pointer moves it up to the oldest unacknowledged
flit two ``clk_sw`` cycles after the ACK is applied, so a decision in
those two cycles can still send a just-released flit, which is still in
the buffer. A go-back
NAK that arrives during a replay restarts the replay from its number if that
number is not ahead of the flit that the replay issues next. A number
ahead of it is ignored, because the running replay will send that flit
anyway. The replay pointer is compared one ``clk_sw`` cycle late, so a NAK
of the flit being issued in that cycle restarts from it and the flit is sent
twice. The receiver discards the second copy as a duplicate.

Selective mode
~~~~~~~~~~~~~~

With ``CTRL.selective`` 1 the receiver delivers every good new data flit in
its window as it arrives and records it in a 128-bit received map. The
expected number steps over one received number per ``clk_link`` cycle, so
the ACK can lag the fill of a long range by about as many cycles as the
range has numbers. When a good
flit arrives ahead of the highest number received so far plus one, the
numbers between form a new missing range, and a NAK is wanted. A range
counts as missing whenever the expected number is short of the highest
number received plus one, also while it steps over received numbers. A
NAK is also wanted when a flit is dropped for a full store, when a bad flit
arrives while any range is missing, and when the NAK timer expires with a
range missing. When a NAK is wanted, a scan of the received map runs from
the expected number, one number per ``clk_link`` cycle, up to the highest
number received or the fourth range, and the cell is wanted when the scan
ends. Ranges that the expected number has passed by the time the cell is
loaded are left out, and one that it has entered starts at the expected
number. A range NAK'd before is therefore NAK'd again, and the transmitter
replays it again, which the receiver's map absorbs as duplicates. Good
flits behind the expected number or already in the map are discarded, and
they and the good flits that open a new range are counted as sequence
errors, unless the store was full, which counts them in ``RX_DROPS``.
Order across a NAK'd range is not
kept in this mode.

The transmitter appends each accepted range to a table of ``NAK_RANGES``
entries (8, see Size) and replays the ranges in order. When
a range arrives at a full table, the transmitter clears the table and goes
back to the oldest number NAK'd since its replay engine was last idle or
last went back, or to the oldest unacknowledged number if that one has been
acknowledged, as in go-back mode. This covers the range being replayed, so
no NAK'd flit is lost, but it can take in ranges already replayed. A
running go-back from an older number is left to run instead, and the table
is kept. The test for a full table
does not count an entry popped in the same cycle, so it can fall back one
entry early. A range whose numbers have
all been acknowledged by the time it is reached is skipped, and one that has
been partly acknowledged is cut to its unacknowledged part. Both tests use
offsets taken one ``clk_sw`` cycle earlier, so a cut range starts at the
oldest unacknowledged number of that cycle, against which its offsets were
taken, and not at the present one. A range acknowledged whole in that cycle
is then replayed as a few duplicates. Starting it at the present oldest
number would put its last number behind its first, and the run would wrap
the sequence space. A go-back,
whether from a go-back NAK, a full table or the replay timeout, clears the
table.

Replay timeout
~~~~~~~~~~~~~~

While flits are outstanding, the replay timer counts slots. It restarts
from zero in every slot in which an ACK releases at least one flit, and
whenever nothing is outstanding. When it reaches ``REPLAY_TIMEOUT``, the
transmitter clears the range table, goes back to the oldest unacknowledged
flit and replays from there, counts a replay timeout, and restarts the
timer. A ``REPLAY_TIMEOUT`` of 0 acts as 1.

The timer steps on a registered outstanding count, which does not yet show
an ACK applied on the same ``clk_sw`` edge. The step therefore counts an ACK
accepted in that cycle as progress and restarts the timer. Otherwise a
timer expiring on the edge where an ACK empties the window would start a
go-back at the next sequence number, which would not end until the pointer
had wrapped, replaying up to 1,023 stale buffer slots. A timeout whose
go-back is loaded on the same edge as an ACK starts from the oldest number
before that ACK, and the move-up of the replay pointer ends it, so at most
one just-released flit is sent again.

Credits
~~~~~~~

The transmitter keeps a link credit count for each VC. It is loaded from
``CREDIT_INIT`` at every transition to UP and raised by the modulo-256
difference between each received cumulative count and the last count
accepted for that VC. A fresh flit needs a credit and takes one. A replayed
flit re-uses the credit taken at its first issue, because the issue restores
and takes it in the same cycle, so replay never waits for credit. The
restore and the take on one VC leave the count unchanged, so a table of the
VC of each flit in the window (128 x 3 bits) would drive nothing, and the
replay control has none.

Every credit that the slice gains, from the load at UP and from the far end,
is passed to the crossbar on ``xb_eg_credit_valid`` and ``xb_eg_credit_vc``,
one per ``clk_sw`` cycle. The crossbar sends a flit on a VC only against
such a credit, so its count equals the link count less the flits staged in
the slice, and the staged head flit never waits for credit.

Ingress credits from the crossbar (``xb_ig_credit_valid`` and
``xb_ig_credit_vc``, one per ``clk_sw`` cycle) are counted for each VC. The
cumulative counts, modulo 256, go to the far end in every control cell.
Because each count is cumulative, any later cell repairs a lost one.

Control cells
~~~~~~~~~~~~~

A control cell is wanted in any of these cases:

* ``CTRL.coalesce_count`` good data flits have been accepted since the last
  cell (1 to 8, and 0 means 8),
* a new NAK is wanted,
* the NAK timer expires with a NAK outstanding, which repeats the NAK,
* the ACK timer expires and the ACK or any credit count has changed since
  the last cell,
* the refresh timer expires and no cell was sent during its interval,
  whatever has changed,
* a start cell of the paired far end arrives while UP.

In INIT a cell is wanted in every slot, and one more is wanted right after
the transition to UP. The timers count slots. The ACK timer runs while the
ACK or a credit count differs from that in the last cell and restarts with
every cell. The NAK timer runs while a NAK is outstanding and restarts when
it fires or a cell carries the NAK. The refresh timer restarts with every
cell, so it fires after ``REFRESH_TIMER`` slots without one. A timer fires
when its count reaches its register value, so a value of 0 fires it without
waiting a slot.

The content of a cell is loaded when the cell becomes wanted, not when the
gearbox takes it, and the load clears the trigger, the pending NAK and the
coalescing count. Its ACK and credit counts can therefore be up to two
slots old at the decision that sends it (see Transmit path). A cell carries
NAK ranges only while a NAK is pending, and in selective mode only once the
scan of the received map has ended. A cell loaded while the scan runs
therefore carries none and leaves the NAK pending. In selective mode a bad
flit or an expiry of the NAK timer adds no range, so a NAK already pending,
or a loaded NAK cell that the gearbox has not yet taken, answers it. Every
other trigger that arrives after a cell is loaded and before it is sent is
answered by the next cell, and so is a new missing range or a flit dropped
for a full store once the scan has begun. A NAK whose ranges have all been
received before its cell is loaded is dropped without a cell, unless its
scan stopped at four ranges, in which case the map is scanned again.

Merge
~~~~~

For each slot the issue logic picks, in this order, a control cell, a
replayed flit, a fresh flit, or nothing. A fresh flit also needs a link
credit on its VC and a free place in the window. An idle slot drives
``pcs_tx_valid`` low for its eight beats.

While UP, a control cell never takes two slots in a row. The decision after
a control slot ignores ``ctl_want``, because that signal is cleared only
when the gearbox takes the cell, after the next decision has been made.
In selective mode the next range waits in a register stage behind the
current one and is promoted right after the decision that takes the
current range's last flit, so consecutive ranges replay with no idle slot.
Each fully acknowledged range costs one ``clk_sw`` cycle to drop. If a
one-flit range ends with more than two acknowledged ranges ahead of the
next good one, that one slot goes to a fresh flit or is idle. This is the
only stall in a replay. A range acknowledged just before it is promoted can
still be replayed, and the receiver discards the copies.

An ``ACK_TIMER`` below 8 slots can let control cells take most slots while
data is received, so keep it at 8 or more.

Transmit path
-------------

Egress beats are registered at the east pins, behind a one-beat skid so
that ``xb_eg_ready`` comes from a flop. The flit builder packs them into two
1,024-bit words, writes the header and stages up to two flits. The builder
shows ``fresh_avail`` and ``fresh_vc`` in sw phase 2 of each slot.

Every slot is fixed to the SRAM phase and owns two ``clk_rb`` cycles. In
sw phase 2 of slot *N* - 1 the issue logic decides what slot *N* carries,
and it shows ``issue_valid`` with ``issue_kind`` and ``issue_seq`` in sw
phase 3. A fresh decision takes the next sequence number and a link credit
in the same cycle. In slot *N* the replay buffer writes (fresh) or reads
(replay) word 0 in rb phase 0 and word 1 in rb phase 1, at addresses
{``issue_seq`` mod 128, 0} and {``issue_seq`` mod 128, 1}, so each
``clk_rb`` cycle is a write or a read, never both. Each word reaches the
word register beside the gearbox one ``clk_rb`` cycle after its SRAM cycle,
from the read data (replay) or from a 1,024-bit hold register (fresh). The
hold register is needed because the macro gives no defined read data during
a write, so a fresh word waits there for one ``clk_rb`` cycle. Every slot
kind therefore reaches the gearbox at the same offset, and a fresh slot can
follow a replay slot with no idle beat.

The table counts ``clk_link`` edges from the start of slot *N*. Edge *e*
ends cycle *e* - 1. ``clk_sw`` edges are the even edges and ``clk_rb``
edges the multiples of 4.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Edge
     - Clock
     - What is loaded
   * - -2
     - ``clk_sw``
     - ``issue_valid``, ``issue_kind`` and ``issue_seq`` for slot *N*
   * - 0
     - ``clk_rb``
     - SRAM input registers take word 0 (address, chip enable, write
       enable, and for a fresh slot the head word with its header). The
       builder releases word 0.
   * - 4
     - ``clk_rb``
     - The macros sample word 0, and the input registers take word 1. The
       builder releases word 1.
   * - 8
     - ``clk_rb``
     - The macros sample word 1, and the word register takes word 0.
   * - 9
     - ``clk_link``
     - The gearbox register takes word 0.
   * - 10
     - ``clk_link``
     - Beat 0 and its CRC data term are registered.
   * - 11
     - ``clk_link``
     - The CRC state is updated and the output register takes beat 0, which
       is at the pins in cycle 11.
   * - 12, 13
     - ``clk_rb``, ``clk_link``
     - The word register and then the gearbox register take word 1.

Slot *N* occupies the ``pcs_tx`` pins in cycles 11 to 18, and beat 7 in
cycle 18 carries the CRC in bits [255:192]. Slot *N* + 1 follows in cycle
19 with no gap. The first beat is at the pins 13 ``clk_link`` cycles after
``issue_valid`` rises.

A control slot uses the same cycles. The replay buffer leaves the chip
enable low, and in cycle 9 the gearbox builds beat 0 from the cell register
of ``llr_ack_ctrl`` and pulses ``ctl_taken``. The ACK, NAK ranges and credit
counts are loaded into that register when the cell becomes wanted, less than
two slots before the decision that sends it, and a change after the load
goes in a later cell. ``ctl_want`` falls at edge 11 unless another cell is
wanted, whose content is then loaded at that edge. Beats 1 to 6 of a cell
are zero, and beat 7 holds only the CRC. An idle slot drives
``pcs_tx_valid`` and ``pcs_tx_sof`` low and ``pcs_tx_data`` to zero for its
eight beats.

The staging releases each word as it is written, so the builder takes a new
flit every slot.

Receive path
------------

Link beats are registered at the west pins and framed by ``pcs_rx_sof``.
Beats are counted only while ``pcs_rx_valid`` is high, so a gap inside a
flit is allowed. A flit that does not have exactly eight beats before the
next ``pcs_rx_sof`` is treated as a bad flit. The CRC-64 checker gives a
verdict a few cycles after the last beat. A flit with ``pcs_rx_fec_err`` on
any beat counts as an FEC error, and a flit with a CRC mismatch and no FEC
flag counts as a CRC error. A flit of type 00 or 11 with a good CRC is
handled as a CRC error. Good control cells go to ``llr_ack_ctrl``. Good data
flits go to the three-flit store. While UP the receiver accepts a good data
flit for the crossbar when its number is the expected one in go-back mode,
or a new number in its window (the 128 numbers from the expected one) in
selective mode, and in both modes only if the store has room for it. An
accepted flit is counted in ``RX_DATA_FLITS`` at its verdict, and the others
are discarded. Valid beats that come after reset and before the first
``pcs_rx_sof`` make one bad flit, counted in ``RX_CRC_ERRORS``, or in
``RX_FEC_ERRORS`` if one of its first eight beats carries
``pcs_rx_fec_err``.

Valid beats after the eighth and before the next ``pcs_rx_sof`` belong to
the flit that the eighth beat ended. They are not written to the store, and
the flit counts once, as a CRC error unless one of its first eight beats
carries ``pcs_rx_fec_err``. The verdict is formed while the beat
after the eighth is in the pin register, so a ninth beat that follows the
eighth directly makes the flit bad at no cost in latency, and the flit is
dropped and handled as missing. A good verdict is not held on an idle link.
If the ninth beat comes after one or more cycles with ``pcs_rx_valid`` low,
the first eight beats have already been taken as a good flit. The ninth
beat then gives a CRC error of its own two cycles after it reaches the pins,
which in go-back mode also sends a NAK, and the flit stays delivered
although the rule makes it bad. Holding every good verdict until the next
valid beat shows ``pcs_rx_sof`` would cover this case as well. On an idle
link, however, the last flit or cell would then wait for the far end's next
refresh cell, which would itself wait for the one after, so the last cell
received would never be applied, and the NAK-to-replay count below would not
hold for a NAK cell followed by an idle slot.

The store releases each 512-bit part as it leaves on the ingress port.
Good data flits in order (in selective mode, any good new flit) leave as
four 512-bit beats on ``clk_sw``. The ingress port is a skid buffer.
``xb_ig_ready`` drives the clock-gate enables of the output registers
directly inside the 700 ps left at the pin, and a second register holds the
beat in flight.

Store allowance
~~~~~~~~~~~~~~~

The store has three places, and they are taken in turn by the flits that
the store keeps, so a kept flit reuses the place of the third kept flit
before it. A data flit that is dropped, short, bad or discarded leaves its
place to the next flit. Beats 0 and 1 of a data flit wait in two registers
and are written into part 0 with beat 2, because the verdict of the flit
before is known only then.

The table follows flit *k*, whose beat 0 reaches the store at cycle
0, and flit *k* + 3, the third kept flit after it, which arrives three
slots later at the full rate. *V*
is the verdict latency after the last beat and *H* the hop from the verdict
to the first ingress beat at the east pins, both in ``clk_link`` cycles.
The plan allows *V* = 3 and *H* up to 6.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - ``clk_link`` cycle
   * - flit *k* last beat written
     - 7
   * - flit *k* ingress beat *m* leaves, with ``xb_ig_ready`` high
     - 7 + *V* + *H* + 2 *m*
   * - flit *k* + 3 writes the two link beats that reuse part *m*
     - 24 + 2 *m*, and 26 for part 0

Part *m* is free for flit *k* + 3 with a slack of 17 - *V* - *H* cycles
(two more for part 0), which is at least 8 ``clk_link`` cycles. The store
therefore absorbs four ``clk_sw`` cycles of ``xb_ig_ready`` low while data
flits arrive at the full rate. Every received slot that delivers nothing (a
control cell, an idle slot, a bad or discarded data flit) gives back four
more. A flit that still finds its part of the store in use is dropped
whole, counted in ``RX_DROPS`` and handled as missing.

Throughput
----------

The link carries one flit, data or control, in every slot while there is
work, in both directions at once. That is one flit per 8 ``clk_link``
cycles each way.

With both directions loaded, each end must send one control cell for every
8 data flits it receives. If each end sends data flits in a fraction *d* of
its slots, it also needs *d* / 8 for cells, so *d* + *d* / 8 = 1 and
*d* = 8/9. The link carries 256 bits per ns, and a data flit has 1,968
payload bits of 2,048, so the payload rate is 256 Gb/s x 8/9 x 1,968/2,048
= 218.67 Gb/s, above the port's 200 Gb/s. The testbench reports both the
figure for all flits and the figure for data flits alone.

NAK to first replayed beat
--------------------------

The count runs from a NAK cell's last beat at the ``pcs_rx`` pins to the
first replayed beat at the ``pcs_tx`` pins, with no control cell or earlier
replay pending. The limit is 32 ``clk_link`` cycles, worst case over the
eight slot phases at which the NAK can arrive.

Let the last beat be at the pins in cycle *t*. The receive side registers it
at edge *t* + 1 and its CRC verdict at edge *t* + 3. ``llr_ack_ctrl``
loads ``peer_cell_valid`` on the first edge from *t* + 4 on that is not a
``clk_sw`` edge, and the crossing register of the replay control captures
it on the next edge *C*, a ``clk_sw`` edge. *C* is the first ``clk_sw``
edge from *t* + 5 on, so *C* - *t* is 5 or 6. The transmit side then takes
these steps, counted in ``clk_sw`` cycles from cycle c0, which ends at *C*:

#. At the end of c0 the cell is captured by the crossing register.
#. In c1 the ACK and NAK numbers are turned into offsets from the oldest
   unacknowledged number.
#. At the end of c2 the ACK is applied and the go-back pointer is loaded
   (in selective mode, with the replay engine idle, the first range is
   loaded directly).
#. The first decision that sees the new pointer is at the first sw phase 2
   from c3 on, and ``issue_valid`` follows one cycle later.
#. The first beat is at the pins 13 ``clk_link`` cycles after
   ``issue_valid`` rises.

The sw phase of c0 decides how long step 4 waits. With c0 in sw phase 3 the
decision is in c3, in phase 2 it is in c4, in phase 1 in c5, and in phase 0
it is in c6, because the load at the end of c2 is just too late for the
decision registered on the same edge. From the start of c0 to the rise of
``issue_valid`` that is 8, 10, 12 or 14 ``clk_link`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 18 14 22 24

   * - Link phase of cycle *t*
     - *t* to start of c0
     - sw phase of c0
     - c0 to ``issue_valid``
     - Total
   * - 0
     - 4
     - 2
     - 10
     - 27
   * - 1
     - 3
     - 2
     - 10
     - 26
   * - 2
     - 4
     - 3
     - 8
     - 25
   * - 3
     - 3
     - 3
     - 8
     - 24
   * - 4
     - 4
     - 0
     - 14
     - 31
   * - 5
     - 3
     - 0
     - 14
     - 30
   * - 6
     - 4
     - 1
     - 12
     - 29
   * - 7
     - 3
     - 1
     - 12
     - 28

The total is the sum of the two middle columns and 13. The worst case is
31 cycles, with the NAK's last beat in link phase 4, which leaves one cycle
of the limit. One more register on the receive side between the pins and
``peer_cell_valid`` would use it up. A full NAK table adds two ``clk_sw``
cycles to step 3, a pending control cell adds one slot, and a selective
range that arrives while a replay runs waits in the table until the ranges
ahead of it are done. None of these is counted in the limit.

The testbench measures the worst case by sending the NAK at each of the
eight slot phases.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 28 42

   * - Path
     - Allowed
     - How it is met
   * - east ports (``clk_sw``)
     - 2.0 ns, 1.30 ns outside, 0.70 ns inside
     - flop at the pin on both sides, ``xb_ig_ready`` to a few clock-gate
       enables
   * - west ports (``clk_link``)
     - 1.0 ns, 0.40 ns outside
     - flop at the pin
   * - ``clk_sw_phase`` (``clk_link``)
     - 1.0 ns, 0.40 ns outside
     - flop at the pin
   * - ``clk_rb`` word register to ``clk_link`` gearbox
     - 1.0 ns, hold against the ``clk_link`` edge before the load
     - word register placed at the gearbox
   * - ``clk_sw`` to ``clk_link`` and back
     - 1.0 ns
     - short hops, registers at both ends
   * - SRAM bus (``clk_rb``)
     - 4.0 ns
     - long wires between spread macros, about five hold buffers on each of
       the 1,104 SRAM inputs for 50 ps of SRAM hold (estimate)
   * - issue decision (``clk_sw``)
     - 2.0 ns, one cycle
     - NAK table search pipelined ahead of it
   * - CRC-64 state loop (``clk_link``)
     - 1.0 ns
     - state term only
   * - APB ports (``pclk``)
     - 10 ns, 5 ns outside
     - flop at the pin

Setup uncertainty is 30 ps on ``clk_link``, 60 ps on ``clk_sw``, 120 ps on
``clk_rb`` and 300 ps on ``pclk`` and ``scan_clk``. Hold uncertainty is
8 ps on every clock. Timing is checked at SS with 5% OCV, and hold also at
FF. Placed timing at SS, with scan flops, clock gates, OCV and uncertainty
in, must be within about 5% of each period before the RTL is frozen.

The SRAM model has a typical corner only. Every figure that rests on SRAM
timing (the SRAM bus, the hold buffers, the SRAM-to-word-register path) is
an estimate until a slow-corner SRAM view exists.

Floorplan
---------

The outline was set at the RTL freeze from the netlist after the scan swap,
and the floorplan script has written it as fixed figures since, so that no
later netlist moves it. It added up the standard-cell area *A*\ :sub:`c`
and the SRAM area *A*\ :sub:`s` and sized the core for 52% starting
utilization as a 1.6:1 rectangle with the long sides west and east:

* core area *A* = (*A*\ :sub:`c` + *A*\ :sub:`s`) / 0.52,
* width *W* = sqrt(*A* / 1.6), rounded to a multiple of 0.432 um (8 sites),
* height *H* = 1.6 *W*, rounded to whole 0.27 um rows with a row count of 4
  mod 8.

That row count keeps the M4 pins of the mirrored north SRAMs, which are
flush with the top edge, on the M4 tracks. A margin of 2.16 um surrounds the
core.

On the RTL of the freeze the cells after the scan swap and the eight
``fakeram_256x128`` macros (16.72 x 84.0 um each) took the areas given in
the Size table. The core came to 169.776 um wide and 271.08 um tall (1,004
rows) at 52.2% utilization, and the die to 174.096 x 275.40 um. The
netlist with 16 ranges gave a core of 170.64 x 273.24 um.

The script places the two west SRAM columns in the least room that holds the
west strip and their channels, so that the clock gap between columns 1 and
2 falls near the middle of the core and also serves as the channel of
column 2. Room left over widens the strips and channels.

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 40

   * - Across the core, west to east
     - Least width (um)
     - Present RTL (um)
     - Contents
   * - west strip
     - 23
     - 25.47
     - transmit gearbox, word register, CRC generator and output registers
       above, input registers, CRC checker and sequence check below
   * - columns 0 and 1 with their west channels
     - 2 x (8 + 16.72)
     - 9.52 + 16.72, 9.63 + 16.72
     - SRAMs and pin channels
   * - clock gap, channel of column 2
     - 15
     - 15.25
     - clock entry at the centre of the north edge
   * - column 2
     - 16.72
     - 16.72
     - SRAMs
   * - column 3 with its west channel
     - 8 + 16.72
     - 17.84 + 16.72
     - SRAMs and pin channel
   * - east strip
     - 15
     - 25.18
     - egress port registers above, ingress port registers below
   * - total
     - 143.88
     - 169.78
     -

The SRAMs stand in two rows of four. One row is flush with the south edge of
the core and one with the north edge, which leaves a central band of about
103 um between them. Each SRAM has its pins on its west face on M4, so each
gets a channel of at least 8 um on its west side, with soft blockages at the
channel mouths. The north row is mirrored about x (MX), so both rows turn
their clock pins towards the central band. The north row leaves a gap of
about 15 um at the centre of the north edge for the clock entry.

The central band holds the issue logic, replay control, builder and receive
store. The transmit path runs east to west in its upper half and the
receive path west to east in its lower half. Transmit units spread into the
SRAM channels and the lower half where needed, so that no region starts
above about 55%.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Edge
     - Upper half
     - Lower half
   * - west
     - ``pcs_tx_*`` (258 pins)
     - ``pcs_rx_*`` (259 pins)
   * - east
     - ``xb_eg_*`` (523 pins)
     - ``xb_ig_*`` (522 pins)
   * - north
     - clocks, resets, scan and APB, with ``clk_link``, ``clk_sw_phase`` and
       ``scan_clk`` in the central gap above the clock generator
     -

The east edge is the densest. 523 pins in about 136 um is one pin every
0.26 um, which the pin script spreads over the horizontal layers M4 and M6.

Power grid
----------

The standard-cell rows get M1 and M2 rails. M5 and M6 carry straps across
the core, and M5 straps over each SRAM reach its M4 supply pins. M7 straps
join M6 to M8, because M6 and M8 are both horizontal and a stacked via from
M6 to M8 alone would fall foul of the kit's V6 spacing. M8 and M9 carry
power, and the block's power pins are on M9. Signals route on M1 to M7
only. Via arrays use a cut pitch no smaller than the cut width plus the
kit's cut spacing for each via layer (0.078 um on V7 and 0.097 um on V8).

The technology LEF gives V1 cuts 18 nm of spacing, while the rule deck asks
23 nm corner to corner between cuts under an M2 end cap (V1.S.2), and the
router does not check a routed cut against the cuts inside a pin of its own
net. At the clock gates (``ICG*DC``), whose pins reach M2 through cuts of
their own, it put a cut 18 nm from the CLK pin's cut twice a run (r10 to
r12). Global routing therefore starts with a V1 obstruction over each of
those pin cuts, grown by 5 nm, and detailed routing ends by removing them
(``flow/via_keepout.tcl``).

Static IR drop must stay within 3% of the supply on each rail, which is
18.9 mV at 0.63 V, with 5 mW for each SRAM and the logic power taken from
the workload run's activity. The 3% is this block's share of the chip's
drop.

Clock trees
-----------

The clock generator (divider, phase registers and scan muxes) sits under
the clock pins in the central gap of the north edge. One tree is built from
the ``clk_link`` mux for all three link clocks, and one from the ``pclk``
mux. SRAM clock pins are taken off the macro tree and clocked like
registers.

As built (``flow/cts.tcl``), each clock gate, divided or not, is split into
copies, one for each group of about 20 nearby registers, and each copy
drives its group directly as a leaf of the tree. Each SRAM clock pin gets a
``clk_rb`` gate copy of its own. The ``clk_link`` tree is then built from
the mux output in SLVT buffers down to the gate copies and the ungated
``clk_link`` registers, with an x24 entry buffer at the mux. Every register
is therefore one cell below the tree's last buffer level, a gate copy or a
leaf buffer, and the three link clocks share every level above the copies.
Every tree net above the leaf drivers is routed on the rule ``clock_wide``:
160 nm wide with 72 nm spacing on M6 and M7, and at the default width with
twice the spacing on M4 and M5. The width is five times the layers'
minimum, since the deck forbids an even multiple of it there (M6.W.3,
M7.W.3) and the LEF's width table for the two layers lists 32, 160, 288,
416 and 544 nm; the spacing is the LEF's beside wires wider than 32 nm.
The wide wires cut the resistance of the trunk and of the long nets to the
leaf buffers. A net that the global router cannot fit on the rule is routed
at the default width, with a GRT-0273 warning (one net to a leaf buffer in
the route stage of r20). Delay buffers in front of the early leaf
drivers bring the registers to within about 60 ps of the latest tenth. The
``pclk`` tree is delayed to the mean arrival of ``clk_link``, measured on a
global route, because the placement estimate does not see the wide nets and
they take more off the ``clk_link`` tree. In ``func`` its timing is free, since
``pclk`` is asynchronous, but in shift every tree runs on ``scan_clk`` and
an early ``pclk`` tree gives hold misses into the others.

Insertion is measured from the ``clk_link`` pin to each register's clock
pin as the late arrival at SS with 5% OCV, the condition of the limits.
Skew within a domain and at the crossings is taken from the latency midway
between the early and the late arrival. For the divided clocks insertion
includes the gate copy, which replaces the former divider, its
clock-to-output and its scan mux. The latest path is budgeted stage by
stage in late arrival at SS, on the tree stage's global route, whose
estimate counts the wide nets, against the figures of r17's tree stage
(latest ``clk_sw`` register, which has no delay buffer):

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Stage
     - Budget
     - r17 tree stage
     - Running total
   * - ``clk_link`` pin and scan mux (AO22) driving the entry buffer
     - 35 ps
     - 32.9 ps
     - 32.9 ps
   * - entry buffer beside the mux
     - 30 ps
     - 29.8 ps
     - 62.7 ps
   * - wide trunk from the north edge and the tree's root buffer
     - 75 ps
     - 69.1 ps
     - 131.8 ps
   * - three tree levels, SLVT x12 and x24 buffers with their wide nets
     - 115 ps
     - 112.2 ps
     - 244.0 ps
   * - wide net to the leaf buffer and the leaf buffer, six gate copies
       within 30 um
     - 65 ps
     - 63.2 ps
     - 307.2 ps
   * - gate copy (SLVT x8) and its leaf net
     - 40 ps
     - 38.4 ps
     - 345.6 ps
   * - total, late arrival on the global route
     - 360 ps
     - 345.6 ps
     -

On the same estimate, r16's tree (narrow nets) put its latest register at
396.1 ps, and routing and extraction took r16 to 362.9 ps. The route stage
then keeps the wide nets on M6 and M7 and gives them the default width on
M4 and M5, where twice the width broke the LEF's rectangles-only rule at
the vias. r20's final database reads 342.4 ps extracted (mux 32.0, entry
26.8, trunk and root 65.2, three levels 102.5, leaf stage 76.1, gate copy
30.8, register pin 9.1), 7.6 ps under the limit. The trunk and the net
to the leaf buffers are the long wires. At
single width the trunk alone took 53 ps of wire with 162 ps of slew at the
root buffer. Repeaters on the trunk every 60 um made it slower (three x24
stages of 36 ps), and the builder's default clustering of the gate copies,
four to a leaf buffer over up to 168 um, took 86 to 102 ps at the leaf
stage.

The limits stay 350 ps on ``clk_link`` and 420 ps on ``clk_sw`` and
``clk_rb``. Since the divided clocks now take ``clk_link``'s path, the
``clk_link`` budget binds all three.

In shift, ``scan_clk`` takes the same tree and the same gate copies as
``clk_link``, so the three link clocks keep their func skew on
``scan_clk``.

Hold is repaired after the tree in five sessions, func at FF and then SS,
shift at FF and then SS, and func at FF again after the slow sessions'
setup repair, each with one corner and one mode loaded as
sign-off times them. A hold buffer sized at FF takes about 2.2 times its
delay at SS, so the FF sessions read setup with late data cell delays
scaled by 2.1, which put r09's tree at FF within 5 ps of its SS setup, and
no repair there takes a path below 20 ps of that setup. In shift, sign-off
also times the D pins, clock gate enables and SRAM inputs, which capture
nothing while ``scan_en`` is high. The flow's shift sessions leave
``scan_en`` free and hold only the clock mux selects, so they also close
capture (``scan_mode`` high, ``scan_en`` low) on ``scan_clk``, which no
sign-off mode times. On r16's database before its shift FF session the
flow's view found 3,020 func inputs under their target and gave them 7,304
chain buffers. The same database timed as sign-off's shift mode, with its
clock gates open, needs 7,549 buffers at 3,046 inputs, and no input misses
in capture alone, so capture costs no chain buffers. Their hold is
repaired by buffer chains
at the pin alone, each within the func setup that the SS session left at
that pin, so that a shift repair never costs func timing. Scan inputs get
hold buffers. Legalization spreads a chain's buffers around its pin, so
each session then gives a chain's alike buffers their places again in the
order of a short path from the driver to the load. Hold is repaired to
20 ps in func and 30 ps in shift, and the shift chains at func inputs aim at
25 ps within one tree and 40 ps between the ``clk_link`` and ``pclk``
trees, since routing moves two trees apart (r12: 36 ps taken from
``u_rx_link.rx_cell`` on the ``clk_link`` tree into ``u_replay_ctrl`` on
the former ``clk_sw`` tree). With one tree for the link clocks, a crossing
among them differs only below its last shared buffer, at most the leaf
buffer and the gate copy (about 110 ps of late arrival at SS), so the 5% OCV
on the two sides leaves about 11 ps where the separate trees of release
1.1 left about 39 ps over the whole path. The margins stay as they were,
since they cover what routing moves. Setup is
repaired after the tree and in the func SS session to 50 ps on placement
parasitics, since routing took 71 ps from r12's worst path. The ECO stage on the routed database extracts the filled route at SS and at
FF, each in a session of its own, repairs slew, setup and hold at SS on the
SS extraction, sizing up the driver of any register clock pin over 60 ps
there (sign-off holds those pins to 60 ps at TT, and routed they read about
0.92 of their SS slew at TT), then func hold at FF and shift hold at FF on the FF
extraction (the shift repair by chains at the func inputs within the func
setup that the SS repair left), placing the new and resized cells with the
others locked, and routes once for all. The repair sessions read new and
changed nets on the incremental global route, since the placement estimate
reads a long net beside an SRAM at a seventh of its extracted slew, and
repair signal slew at SS to 200 ps, 50 ps under the limit. A last session
extracts the ECO's route at SS and fails the stage if any pin is over
250 ps. A detailed
route in a new session routes every net again, so the ECO costs a whole
detailed route. It runs by default, and ``LLR_ECO=0`` leaves it out.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Design budget
     - Limit
     - Margin
   * - insertion, ``clk_link``, routed, late arrival
     - 320 ps
     - 350 ps
     - 30 ps
   * - insertion, ``clk_sw`` and ``clk_rb``, gate copy included, routed,
       late arrival
     - 320 ps
     - 420 ps
     - 100 ps
   * - skew at every crossing among the link clocks, SS and FF
     - 50 ps
     - 80 ps
     - 30 ps
   * - skew within a domain
     - 60 ps
     - 80 ps
     - 20 ps

The margins are left for routing and the fast corner.

Test
----

Every flop becomes an ASAP7 SDFH scan flop. Its output is inverting, so the
value shifted along a chain inverts at each flop. Eight flops are left
out, all with an asynchronous input:

* the two flops of the ``presetn`` synchronizer, which assert at once on
  ``presetn`` low,
* the divider's two count flops and its run flop, the two phase registers
  and the ``clk_sw_phase`` pin flop, which are held asynchronously by
  ``scan_mode``, so they stay still through shift, leave the divider
  parked at 3 and every phase term low at scan exit.

The ``rst_n`` synchronizer has no asynchronous input and is an ordinary
scan flop pair. Every other reset is synchronous, and the east handshake
outputs are ordinary scan flops.

The scan flops are stitched on the netlist into 16 chains by location
(``scan_in[15:0]`` to ``scan_out[15:0]``), about 1,255 flops each. A lockup
latch is inserted wherever a chain passes from one clock tree to another.
Clock gates (``llr_icg``) take ``scan_en`` as their test enable. The scan
ports stand in the RTL, with ``scan_out`` tied low there.

Protocol models
---------------

The link protocol and the transmit issue pipeline are checked in Murphi
(rumur). ``make model`` runs both models outside CI on 4 threads, with a
limit of 300 s for each run, and each counterexample is kept as a test case
in ``tests/cases``. The whole set of runs takes about 10 minutes. Each check
is also shown to fail, by mutants that put a fault back into a copy of the
model and must stop with the named error.

Link protocol model
~~~~~~~~~~~~~~~~~~~

The model holds two ends, each with a transmitter and a receiver, and one
in-order channel each way with room for two messages. Any message in a
channel can be lost at any time, which stands for a CRC or FEC error. The
sizes are scaled down to the smallest at which requests collide.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Model
     - Design
   * - sequence space, window
     - 8, 3
     - 1,024, 128
   * - VCs
     - 1
     - 8
   * - link credits
     - 2 at one end, 1 or 0 at the other
     - ``CREDIT_INIT``
   * - credit count modulus
     - 3
     - 256
   * - NAK table entries, ranges per cell
     - 2, 1
     - ``NAK_RANGES``, 4
   * - coalescing count
     - 2
     - ``CTRL.coalesce_count``
   * - resets of one end alone
     - 1 or 2 per run, at any time
     - any

The timers (ACK, NAK, refresh and replay timeout) fire as free events, and
each end has a crossbar ingress buffer that returns credits at free times.
The model asserts on every message that its state does not expect (an ACK
or NAK outside the window, a go-back NAK that differs from the ACK, a credit
gain above ``CREDIT_INIT``, a data flit outside both the window and the
duplicate range, a link coming UP on a cell that carries state). It checks
that every delivered flit is the one expected at its position, that
go-back delivers in order and selective delivers each flit once, and that
for each direction of a paired link the link credits, the flits sent and
not delivered, the flits in the far crossbar buffer and the credits in
transit add up to ``CREDIT_INIT`` exactly. It checks deadlock, and that from
every reachable state both ends can reach UP, paired, with empty windows
and every credit home. That last check is a reachability property (AG EF),
not liveness under fairness, so it shows that no state is a trap.

.. list-table::
   :header-rows: 1
   :widths: 52 18 12 18

   * - Run
     - States
     - Time
     - Result
   * - go-back, data both ways, credits 2 and 1, one reset
     - 5,362,351
     - 147 s
     - pass
   * - go-back, data one way, credits 2, two resets
     - 674,309
     - 13 s
     - pass
   * - selective, data one way, credits 2, two resets
     - 4,558,154
     - 128 s
     - pass

Each run reaches a full NAK table, all credits out, a reset of one end in
mid-traffic and a lost last cell with credits left behind. Seven mutants
stop with their errors within 5 s: no epoch, a 1-bit epoch, no refresh
timer, a crossbar that keeps ingress flits, a replay that takes a credit, a
go-back receiver that accepts out of order, and a selective receiver that
delivers duplicates.

.. list-table::
   :header-rows: 1
   :widths: 8 36 10 46

   * - Finding
     - Case
     - Severity
     - Outcome
   * - L1
     - The start rules without an epoch accept stale cells. An end reset while start cells
       of the far end's earlier start are still on the wire takes one of
       them as the answer to its new start and goes UP, and the far end
       never restarts. In a second case the far end is reset just after
       this end went UP, sets ``peer_seen`` from an old start cell and goes
       UP on this end's first UP cell. In both, the two ends disagree on
       sequence, window and credits, and data is lost.
     - serious
     - Fixed by the ``epoch`` and ``echo`` fields and the start rules
       above. With them every check passes.
   * - L2
     - A complete ingress flit that the crossbar still holds when the link
       restarts, and frees after ``xb_eg_link_up`` rises again, returns a
       credit that the slice counts in the new session. The far end has
       already loaded ``CREDIT_INIT`` and holds one credit too many.
     - serious
     - The crossbar must free every ingress entry of the port when
       ``xb_eg_link_up`` falls, and return no credit for those flits. With
       that rule every check passes.
   * - L3
     - Without the refresh timer, losing the last cell that carries a
       credit count deadlocks the link, because nothing changes afterwards.
     - serious
     - Confirms the refresh timer. With it every check passes.

The model settles these points, and the design follows them:

* a cell that sets ``peer_seen`` can also bring the end UP,
* a cell is wanted at once after the transition to UP, and on a start cell
  of the paired far end received while UP,
* the coalescing count counts accepted flits only,
* a cell carries a NAK only when a NAK is due, and its ranges are those
  open when the cell is loaded, listed from the expected number upward,
* in go-back mode a flit ahead of the expected number raises one NAK and a
  flit behind it is dropped silently as a duplicate,
* a go-back run is replayed before the table, and a full table sends the
  go-back pointer to the oldest number NAK'd since the replay engine was
  last idle or last went back (the oldest unacknowledged number if that one
  has been acknowledged), unless a running go-back pointer is older, in
  which case the go-back runs on and the table is kept. The model's
  receiver NAKs from its expected number, which is also the ACK, so in the
  model this target is always the oldest unacknowledged number.

The model lets an ACK move a running replay pointer up to the oldest
unacknowledged flit and asserts that a released flit is never replayed. The
replay control does the same two ``clk_sw`` cycles after the ACK, so a
flit released just before its replay decision can still be sent again. The receiver discards such copies as duplicates, so on this point
the design is a little looser than the model.

The link model leaves out more than one VC, more than one missing range
per window (so the four-range cell and the cut of a longer list are not
exercised), mixed receive modes and a mode change at a restart, two-way
data at full credit in selective mode, every timer value, slot phase and
latency, and ``CTRL.enable``, which it treats as a reset.

Issue pipeline model
~~~~~~~~~~~~~~~~~~~~

The pipeline model steps ``llr_tx_issue`` and ``llr_replay_ctrl`` one
``clk_sw`` cycle at a time with the slot phase. It holds the slot decision
with the hold after a control cell and the delay of ``ctl_taken``, the
crossing registers, the pipeline of a received cell with the bypass into the
replay run, the NAK table with its next stage and the drop, promote and pop
steps, the go-back load and its priorities, the registered outstanding
count, the replay timeout, the credit gains and takes, the egress credit
return, a crossbar that sends only against returned credits, and the
builder's two-flit staging. Its far end sends a cell at most once a slot and
acknowledges or NAKs only flits issued before its previous decision. Only
the stalls and bypasses of the transmit pipeline as designed are in it.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - Go-back run
     - Selective run
     - Design
   * - sequence space, window
     - 8, 4
     - 8, 4
     - 1,024, 128
   * - VCs, link credits
     - 2, 2 each
     - 1, no credit loop
     - 8, ``CREDIT_INIT``
   * - NAK table entries, ranges per cell
     - unused, 1
     - 2, 2
     - ``NAK_RANGES``, 4
   * - control cells
     - at any sw phase
     - none
     - yes

The model checks that every fresh flit is inside the window and that a
replay reads a buffer slot that still holds its flit. Every flit that a NAK
or a timeout asked for must stay held by the replay run, the next stage or
the table until it is replayed or acknowledged, and go-back must send no
fresh flit while such a flit waits. A slot may be idle only after a control
cell, in the selective replay bubble, or with no work. The staged head flit
never waits for credit, the link credits balance with the far end, and the
egress credits owed, in the return register, held by the crossbar and
staged add up to the link credits in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 52 18 12 18

   * - Run
     - States
     - Time
     - Result
   * - go-back
     - 4,200,210
     - 136 s
     - pass
   * - selective
     - 926,532
     - 48 s
     - pass

Five mutants stop with their errors within 5 s: a timeout load that tests
only the registered outstanding count, a cut range promoted from the present
oldest number, a replay gated by credit, a fresh flit that takes no credit,
and a go-back ignore test of greater-or-equal instead of greater.

.. list-table::
   :header-rows: 1
   :widths: 8 36 10 46

   * - Finding
     - Case
     - Severity
     - Outcome
   * - M4
     - Replay timeout right after the last ACK. The timer step sees the
       outstanding count from before an ACK applied on the same edge. When
       that ACK empties the window, the go-back of the timeout starts at the
       next sequence number and runs until the pointer wraps, up to 1,023
       stale buffer slots, while fresh flits wait.
     - serious
     - The model was fixed by a second test on the timeout's go-back, that
       the next sequence number differs from the oldest unacknowledged
       number, and both runs then pass. The design instead counts an ACK of
       the same cycle as progress for the timer step, as stated in Replay
       timeout, which the model names as an alternative but does not
       check.
   * - M5
     - Selective range acknowledged one cycle before its promotion. The
       stale and cut tests use offsets one cycle old, but the run started at
       the present oldest number. A range acknowledged whole in that cycle
       looked cut, not stale, and its run, with the last number behind the
       first, wrapped the sequence space.
     - serious
     - A cut range starts at the oldest number against which its offsets
       were taken, as stated in Selective mode, so the run is at most a few
       duplicates. With that rule both runs pass.

The model settles these points, and the design follows them:

* the replay pointer keeps its value when a run ends, so right after a
  go-back load its registered offset still belongs to the previous run,
  which is harmless only because the loads that can meet in adjacent cycles
  involve the timeout, whose target is the oldest flit and which is never
  ignored,
* every offset in one computation is taken against one oldest number, and
  the fall-back target of a full table uses the offset taken with its cell,
  because a target taken against a newer oldest number lost a NAK'd flit in
  the model,
* the floor of the NAK'd numbers is cleared by a go-back load and while the
  replay engine is idle, and a floor that has been acknowledged counts as
  the oldest unacknowledged number,
* ranges appended in the cycle of a timeout load are discarded, because the
  go-back from the oldest flit covers them.

A go-back NAK of one cell and the full-table fall-back of the cell before
never meet in one cycle, because cells are at least four ``clk_sw`` cycles
apart, so their priority is not exercised. The model reaches the replays of
just-acknowledged flits, the selective replay bubble and the one-slot wait
of a trigger during the control hold, all as described above.

The pipeline model leaves out the link restart (the link stays UP), the
datapath after ``issue_valid``, and control cells and the credit loop in the
selective run, which together take over 300 s and are covered in the
go-back run with the same table logic. It checks that no NAK'd flit is lost
but not that ranges are replayed in NAK order. It has no liveness property,
since that proof alone took over 300 s, so progress rests on the idle-slot
check and the hold invariant.
