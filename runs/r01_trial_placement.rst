r01: first placement at full size
=================================

The RTL at commit 12a0a87 (``NAK_RANGES`` = 8) was taken through
synthesis, the scan swap, the derived floorplan, the power grid and
placement with the committed flow (8 threads, about 20 minutes). No clock
tree was built, so every slack below is with ideal clocks.

.. image:: r01_place.png

Size
----

A first synthesis with 16 NAK ranges gave 70,534 logic cells without
buffers. With 8 ranges, the value within 8 to 32 that comes nearest the
planned 50,000, synthesis gives 73,952 cells with buffers and the eight
SRAMs, about 68,900 of them logic cells, and 22,283 um2. The plan's
estimate of about 50,000 cells was low, and the specification now carries
the measured size.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after the scan swap
     - 12,741.6 um2
   * - SRAMs
     - 11,235.8 um2
   * - core
     - 169.776 x 271.080 um (1.597:1)
   * - starting utilization
     - 52.10%
   * - die
     - 174.096 x 275.400 um
   * - placed design area
     - 24,227 um2, 53%

Timing
------

The report lines, from ``flow/report_place.tcl`` on ``3_place.odb``::

   report: clk_link WNS 10.39 ps TNS 0.0 ps, 0 failing endpoints
   report: clk_sw WNS 329.38 ps TNS 0.0 ps, 0 failing endpoints
   report: clk_rb WNS 732.22 ps TNS 0.0 ps, 0 failing endpoints
   report: pclk WNS 4146.33 ps TNS 0.0 ps, 0 failing endpoints

Every clock meets setup at SS with 5% OCV (10% on the SRAM) and the
specification's uncertainty. The worst ``clk_link`` path runs from the
transmit slot-kind register through the beat select into the CRC data term
of ``llr_tx_link``::

   u_tx_link.slot_kind[1]$_SDFFE_PP0P_ -> u_tx_link.data_term_q[41]$_DFF_P_
      923.0   data arrival time
      933.4   data required time
       10.4   slack (MET)

The select and the 256-to-64 XOR tree share one cycle, so this path has
the least margin for the clock tree and extraction. If it fails after the
tree, the beat select moves one stage ahead of the XOR tree, which adds one
cycle to the transmit path and leaves the NAK-to-replay count at 32 of 32.

Hold at FF is -1.5 ps before the tree. It is repaired with the tree.

Routing
-------

The global placer's routability estimate left 198 of overflow in 1.28% of
the tiles. Where it lies was not examined. The design was not routed in
this run, so DRC, antennas, the power grid's IR drop and the clock tree
figures were not measured.

Early sign-off
--------------

``signoff run signoff/usakos_llr.toml --early`` on this run's placed
database passed lock, placement (taps), constrained, exceptions and
sdc in both modes, with 84,412 timed endpoints and 14 exceptions.
