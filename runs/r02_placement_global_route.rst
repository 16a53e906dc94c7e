r02: placement for timing and a trial global route
==================================================

The RTL at commit eab680c registers the transmit beat selects one cycle
ahead of the 256-bit beat mux, so the CRC data term of ``llr_tx_link`` no
longer starts at the slot-kind decode, which was the worst ``clk_link``
path of r01 (+10.4 ps). The flow at commit a94a8dc takes the floorplan
targets from ``CORE_UTILIZATION`` and ``CORE_ASPECT_RATIO`` alone and
places for timing only, which was 3.6 minutes faster than the
routability-driven placement with no overflow either way.

.. image:: r02_place.png

.. list-table::
   :header-rows: 1

   * - Figure
     - r01
     - r02
   * - logic cells without buffers
     - about 68,900
     - 69,222
   * - WNS clk_link (ps)
     - +10.4
     - +33.4
   * - WNS clk_sw (ps)
     - +329.4
     - +351.7
   * - WNS clk_rb (ps)
     - +732.2
     - +661.4
   * - worst hold at FF before the tree (ps)
     - -1.5
     - -6.2
   * - starting utilization
     - 52.10%
     - 52.22%

The worst ``clk_link`` paths now run from ``u_tx_link.data_lane`` to
``data_term_q`` (64 endpoints near +33 ps). The select still fans out
through about 300 ps of buffers ahead of the XOR tree, so a copy of the
select for each group of lanes is the next step if the tree and extraction
take this margin. Paths under about +60 ps are at risk once the tree adds
skew. The worst hold misses at FF are at SRAM inputs, which the plan
expects to take about five hold buffers each.

A global route of the placed database (a trial outside the flow's stages)
left no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              909293        228011           25.08%             0 /  0 /  0
   M3             1269106        506512           39.91%             0 /  0 /  0
   M4              977823        193518           19.79%             0 /  0 /  0
   M5             1049833        231215           22.02%             0 /  0 /  0
   Total          5771942       1243672           21.55%             0 /  0 /  0

No clock tree, detailed route, DRC, IR drop or whole sign-off run was made.
