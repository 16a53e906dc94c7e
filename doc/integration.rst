Usakos-LLR integration
======================

Usakos-LLR is one flat hard block, ``usakos_llr``, placed at the die edge
for each switch port. Its west edge faces the port's PCS/FEC and its east
edge faces the run to the central crossbar. This document lists what you
must provide and respect when you place it in the chip. Port meanings and
registers are in the interface specification. The figures below are those
of release 1.4 (r21), read from its sign-off run, its own scripts and its
views on the final database and SPEF.

Clocks
------

You supply ``clk_link`` (1.0 GHz, from the port PLL), ``pclk`` (100 MHz,
asynchronous) and ``scan_clk`` (100 MHz). The block divides ``clk_link`` by
2 for ``clk_sw`` and by 4 for ``clk_rb`` with clock gates on its one
``clk_link`` tree, so each divided pulse is one ``clk_link`` high phase
wide (500 ps). ``clk_sw`` must match the
crossbar's core clock, so you also supply ``clk_sw_phase`` on ``clk_link``.
It is high in the ``clk_link`` cycle before each rising edge of the
crossbar's clock, and it must keep pulsing while ``clk_link`` runs. After
every reset release the block starts its divider on that edge. If the
running divider and ``clk_sw_phase`` ever disagree, the block sets
``phase_error`` and leaves the divider alone until the next ``rst_n``.

The east ports are timed against ``clk_sw`` as generated inside the block.
The crossbar's clock at the far end must be balanced to it at the top, with
the crossbar clock's insertion matched to the block's ``clk_sw`` insertion.

The clocks of release 1.4 (r21, extracted, the block's clock report)
reach the registers with the latencies below. Insertion is the late arrival
with 5% OCV, the measure of the limits, and the latest register of each
clock meets its limit at SS. Skew within a domain and at crossings is
judged on the latency midway between the early and the late arrival.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS, late arrival, min / mean / max (ps)
     - SS, midway, min / max (ps)
     - FF, late arrival, min / mean / max (ps)
     - Limit, late arrival (ps)
   * - ``clk_link``
     - 287.5 / 314.0 / 337.1
     - 267.7 / 310.2
     - 196.9 / 216.0 / 237.2
     - 350
   * - ``clk_sw``, gate copy included
     - 273.6 / 317.4 / 337.9
     - 254.0 / 310.8
     - 194.7 / 217.8 / 238.3
     - 420
   * - ``clk_rb``, gate copy included
     - 294.1 / 316.0 / 332.2
     - 271.9 / 307.8
     - 200.8 / 216.9 / 227.0
     - 420

The skew within each domain is 42.6 / 56.8 / 35.9 ps at SS and the worst
crossing skew among the three clocks 50.0 ps at SS and 34.7 ps at FF, all
against 80 ps. The SRAM clock pins are at 315.1 to 332.2 ps late arrival
at SS.

The east port budgets count from the mean ``clk_sw`` arrival at the
1,569 east port registers, which sign-off's clocks check reads at 293.0 ps
at SS (spread 39.1 ps).

Balance the crossbar's clock to the block's ``clk_sw`` at the east pins:
its insertion at the crossbar's flops, seen from the common point of the
two clocks, must equal the ``clk_sw`` insertion above, and the east port
budgets assume that it does. ``clk_sw_phase`` is timed on ``clk_link``
with 400 ps outside the block, like the west ports.

``scan_mode`` may change only while ``clk_link`` and ``scan_clk`` are both
low, and you must apply ``presetn`` as well as ``rst_n`` after leaving scan
mode. If ``clk_link`` cannot be parked low, note that the scan mux cuts a
high ``clk_link`` pulse short when ``scan_mode`` rises, and every open gate
passes that short pulse. Hold ``scan_en`` low whenever ``scan_mode`` is low,
since it opens every clock gate.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum low time
     - Condition
   * - ``rst_n``
     - 32 ``clk_link`` cycles
     - ``clk_link`` and ``clk_sw_phase`` run during and after the reset.
   * - ``presetn``
     - 4 ``pclk`` cycles
     - ``pclk`` runs during the reset.

Each may be asserted alone at any time, in any order, and ``clk_link``,
``clk_sw_phase`` and ``pclk`` must run while it is low. ``rst_n`` clears the link side and
all link registers, so software must write ``CREDIT_INIT``, the timers and
``CTRL`` again afterwards. ``presetn`` clears only the APB side. The link
side is out of reset at most 22 ``clk_link`` cycles after ``rst_n`` rises,
and APB accesses to link registers end with ``apb_pslverr`` until
``STATUS.link_in_reset`` reads 0.

Crossbar duties
---------------

``xb_eg_link_up`` is low during reset and whenever the link is not UP. When
the crossbar sees it low, it must:

* drop every egress credit that it holds for this port,
* drop any partial egress flit and any partial ingress flit,
* free every ingress entry that holds a flit of this port and return no
  credit for it, since such a credit would be counted in the new session
  and give the far end one credit too many.

While ``xb_eg_link_up`` is low the slice offers and accepts nothing on the
east ports and ignores ``xb_ig_credit_valid``. When it rises, the slice
passes ``CREDIT_INIT[v]`` egress credits for each VC and every credit
gained from the far end, one per ``clk_sw`` cycle. The crossbar sends an
egress flit on a VC only against such a credit, and it returns one ingress
credit for each flit that it has taken from the port and freed.

Credits at start-up
-------------------

Program ``CREDIT_INIT[v]`` at each end with the number of flits of VC *v*
that the far end's crossbar can hold for its port, then set ``CTRL.enable``
at both ends. The link comes UP after a few slots of start cells, and the
egress credits reach the crossbar from then on. A ``CREDIT_INIT`` write
while the link is UP takes effect at the next start.

Link round trip
---------------

Every control cell carries a 4-bit epoch that tells a start cell of the far
end's latest start from an older one. It is safe while no end enters INIT
16 times within one link round trip. The quickest entry, through ``rst_n``,
takes at least 48 ns, so the round trip through both ends' PCS/FEC, the
channel and the receive checks must stay below 0.75 us. A longer link needs
a wider epoch.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 36

   * - Ports
     - Clock
     - Outside the block
     - Note
   * - ``xb_*``
     - ``clk_sw``
     - 1.30 ns
     - 0.70 ns is left inside. Flop at the pin.
   * - ``pcs_tx_*``, ``pcs_rx_*``
     - ``clk_link``
     - 0.40 ns
     - Flop at the pin.
   * - ``clk_sw_phase``
     - ``clk_link``
     - 0.40 ns
     - Flop at the pin.
   * - ``apb_*``
     - ``pclk``
     - 5 ns
     - Flop at the pin.

The 1.30 ns on the east side covers the 3 mm run to the crossbar and its
own flop.

Pins and power
--------------

The block is a 1.6:1 rectangle with its long sides west and east. Its die
is 174.096 x 275.400 um (47,946 um2) around a core of 169.776 x
271.080 um, frozen at the RTL freeze and held by the floorplan script and
the floorplan check.

``pcs_tx_*`` is on the upper half of the west edge and ``pcs_rx_*`` on the
lower half. ``xb_eg_*`` is on the upper half of the east edge and
``xb_ig_*`` on the lower half. Clocks, resets, scan and APB are on the north
edge, with ``clk_link``, ``clk_sw_phase`` and ``scan_clk`` at its centre.
The block routes signals on M1 to M7. Its ``VDD`` and ``VSS`` pins are on
M9, and the top grid must connect to them there. The block's static IR
drop is held within 3% of the supply on each rail, which is its share of
the chip's drop.

Scan
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
stitched by location after placement, 1,288 to 1,292 flops long (20,668
scan flops in all, r21). Every flop shifts on ``scan_clk`` while ``scan_mode``
is high, since the two clock muxes then select it and every divided clock
gate is open, and ``scan_en`` selects the scan inputs and holds every clock
gate open. One lockup latch (``scan_lockup_14_0``) sits where chain 14
passes from the ``pclk`` tree to the ``clk_link`` tree, clocked from the
leaf net of the flop before it. The chains invert, since the scan flops
have only a QN output. The eight flops with an asynchronous set or reset
(the ``presetn`` synchronizer, the divider's three flops, its two phase
registers and the ``clk_sw_phase`` pin flop) are on no chain. Change
``scan_mode`` only with ``clk_link`` and ``scan_clk`` low. After scan mode
you must apply ``presetn`` as well as ``rst_n``, because a shift loads the
APB side's access state, response registers and handshake request too, and
only ``presetn`` clears them. A scan shift leaves ``own_epoch`` arbitrary, as
power-up does, which the protocol allows.

Keep-outs and supply
--------------------

Route nothing of the top over the block below M9, since its abstract
blocks M1 to M8 over the whole outline. Signal pins can be reached only at
the edges, on M4 (west and east) and M5 (north). The block's ``VDD`` and
``VSS`` pins are 16 straps each on M9, and the top grid must join them
there along their length.

Sign-off's static drop on r21 is 0.99% (6.92 mV) on ``VDD`` and 1.08%
(7.54 mV) on ``VSS`` at worst,
against the block's 3% share. It assumes ideal supplies over the 16 M9 pin
straps of each rail, the workload run's activity and 5 mW in each SRAM, so
your grid and bumps add their own drop on top.

The block draws 90.5 mW at TT in the workload run (r21, sign-off's power
check), 46.4 mW of it in the SRAMs and 17.3 mW in the clock network, with the SRAMs at 5 mW each. This is an estimate, since the SRAM
figure is the specification's and the activity comes from a run without
cell delays.

Hand-off views
--------------

The repository's Makefile builds every view from its own checkout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Use
   * - GDS
     - layout for chip assembly, with the SRAM abstracts drawn in
   * - LEF
     - abstract with pins, blockages and M9 power pins
   * - Liberty
     - timing model of the ports
   * - netlist
     - gate-level Verilog after scan insertion
   * - SPEF
     - extracted parasitics
   * - SDC, ``func``
     - constraints for the functional mode
   * - SDC, ``shift``
     - constraints for scan shift
   * - crossing-skew report
     - skew between launch and capture clocks at every crossing among
       ``clk_link``, ``clk_sw`` and ``clk_rb``, at SS and FF

The SRAM timing model has a typical corner only, so every figure in these
views that rests on SRAM timing is an estimate.

Run ``make views`` once the flow has written ``6_final.odb``,
``6_final.gds`` and ``6_final.spef``. The views are written to
``build/views/``, and ``manifest.txt`` there lists each file with its
SHA-256 and that of the database it came from. A missing input stops the
target. ``make signoff`` builds the views too, after the flow and the
checks.

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 30

   * - File
     - View
     - Corner
     - Mode
   * - ``usakos_llr.gds``
     - GDS
     -
     -
   * - ``usakos_llr.lef``
     - LEF
     -
     -
   * - ``usakos_llr_slow_func.lib``
     - Liberty
     - SS, 0.63 V, 100 C
     - ``func``
   * - ``usakos_llr_slow_shift.lib``
     - Liberty
     - SS
     - ``shift``
   * - ``usakos_llr_fast_func.lib``
     - Liberty
     - FF
     - ``func``
   * - ``usakos_llr_fast_shift.lib``
     - Liberty
     - FF
     - ``shift``
   * - ``usakos_llr.v``
     - netlist
     -
     -
   * - ``usakos_llr_pg.v``
     - netlist with ``VDD`` and ``VSS``
     -
     -
   * - ``usakos_llr.spef``
     - SPEF
     - one RC corner
     -
   * - ``usakos_llr_func.sdc``
     - SDC
     -
     - ``func``
   * - ``usakos_llr_shift.sdc``
     - SDC
     -
     - ``shift``
   * - ``crossing_skew_slow.txt``, ``crossing_skew_fast.txt``
     - crossing-skew report
     - SS, FF
     - ``func``

The abstract has one obstruction over the whole block on every layer from
M1 to M8, so you can connect to the signal pins only at the block's edges.
On M9 it holds only the ``VDD`` and ``VSS`` pins, since the block has no
other shape there, and your grid joins them on M9.

Each Liberty model is written by ``write_timing_model`` in an OpenROAD
session that loads only its own corner's libraries and the final SPEF,
because with both corners loaded the fast model gets the slow corner's
clock-to-output delays. The models are written from the mode's constraints
without ``set_driving_cell`` and ``set_load``, since the tool would
otherwise add the clock port's driver to every arc and the constraints'
4 fF to every output table. ``write_timing_model`` sets the constraints'
derates and clock uncertainty aside, so the models carry neither the
block's 5% OCV derate nor its 10% SRAM derate. Apply your own derate to the
model cell. The models carry no source latency on the clocks defined at
ports, while ``clk_sw`` keeps its latency from the ``clk_link`` pin through
the tree and its gate copy. In ``func`` the scan enable is held low, as
in sign-off. The header of each model lists the ports left without arcs
and repeats that its SRAM figures are estimates.

``write_timing_model`` relates every arc to a clock port. The east ports are
timed against ``clk_sw``, which is generated inside the block, so the tool
writes no arcs for ``xb_*``. ``flow/views_east.tcl`` measures them in the
same session, as the tool would against ``clk_sw``, and adds them to the
``func`` models against ``clk_link``: setup and hold on each of the 522
east inputs and clock-to-output on each of the 523 east outputs. Each arc
refers to the ``clk_link`` rising edge on which ``clk_sw`` rises, the edge
that ends a ``clk_link`` cycle with ``clk_sw_phase`` high. Time them at the
top with a multicycle path of 2 for setup and 1 for hold on ``clk_link``.
Clock-to-output uses the latest arrival only, as the tool does, so the
fast model is optimistic for hold at the top by the spread of the east
output registers' clock arrivals.

In r21 the models are faster than the block's own ``report_checks`` in
the same session by 20.3 to 32.8 ps at SS and 13.0 to 19.2 ps at FF on the
sample arcs that ``flow/views_east.tcl`` prints (for example
``xb_eg_data[0]`` setup -69.6 ps in the SS model against -46.7 ps, and hold
134.4 against 147.4 ps at FF), which is the 5% OCV derate that the models
leave out, as said above. On every sample arc but the hold of
``xb_ig_ready`` (below) the east arc that the script measures equals the
model's, and the script's clock-to-output of ``pcs_tx_data[0]``, measured the
same way, is within 0.08 ps of ``write_timing_model``'s over 7 loads.
``xb_ig_ready`` also reaches the ingress port's divided clock gates, whose
enables are checked on ``clk_link``, so ``write_timing_model`` gives it
arcs of its own beside the measured ones. Its own hold arc (49.5 ps at SS,
67.6 ps at FF) is below the measured one (180.5 and 144.9 ps), so make sure
that your timer applies every arc of the pin, or take the measured figure.

The ``shift`` models leave ``scan_en`` and ``scan_mode`` free and hold the
clock mux selects instead. Held at 1, either holds every clock gate open,
and OpenSTA then passes no clock edge through the gate, which would leave
most chains without arcs at ``scan_in`` and ``scan_out``. With both free
the shift models also hold the capture paths from the functional ports,
timed on ``scan_clk``.

``usakos_llr.v`` has no tap, filler or decap cells and serves simulation
and timing. ``usakos_llr_pg.v`` has every cell with its supply pins and
serves LVS and power-aware checks. The SDC files are the block's own
constraints in ps and fF. They source ``/opt/signoff/sdc.tcl`` for the port
budgets against the mean clock arrival, so you need the sign-off tools
installed to read them. The crossing-skew reports are the clock report of
``tests/clock_report`` on the final database and SPEF, one corner per
session.

What the block's checks do not cover
------------------------------------

- Timing at the top. The models carry no derate, and the east arcs need
  the multicycle path given above. Flat timing of the block inside the
  chip was not run. The block's worst hold slack is +0.3 ps in shift and
  +9.8 ps in func, both at FF, and its worst setup slack +15.8 ps at SS
  (r21, sign-off's slack check), which is
  all the margin that the block leaves for a top whose own timing reads
  its paths differently.
- The SRAMs. Their timing view is typical only and is derated by 10% at
  SS and FF, their layout is an abstract, and their power is the 5 mW per
  SRAM of the specification.
- Antennas, since the kit has no antenna rules.
- Scan test coverage. The chains are flushed in simulation, but no ATPG
  was run.
- IR drop with real bumps, and dynamic drop.
