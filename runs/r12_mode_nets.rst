r12: buffered mode nets
=======================

r12 reruns r11 from the hold stage with one change, 8c45d9d: the func SS
hold session buffers the far loads of ``scan_mode`` and of each net that a
cell on it drives, and sizes a weak driver up. In r11, 16 of the 17 pins
over the slew limit hung on the inverted ``scan_mode``, an INVx1 beside
the pins in the north gap whose net ran 97 um south to the divider flops
and the clock muxes (385.0 ps at SS, routed). ``repair_design`` leaves
that net alone, since it is constant in every mode. The RTL is that of
4793b40, the flow that of b8ab119, without the ECO; synthesis, floorplan,
placement and the tree are r11's, kept by their unchanged inputs.

Hold stage
----------

The func SS session reported ``scan_mode, 8 loads over 40 um from the
driver, buffered at (88.5, 174.4)``, ``_100217_ INVx1_ASAP7_75t_SL to
INVx4_ASAP7_75t_SL`` and ``_020187_, 10 loads over 40 um from the driver,
buffered at (90.3, 177.0)``, and ended, as in r11, at +20.6 ps of setup
and +3.6 ps of hold (SS, placement parasitics). A trial of that session
on r11's database had taken the worst slew at the divider and muxes from
338.7 ps to within the 180 ps of the tree stage (placement parasitics).
The shift FF session then differed from r11's slightly: worst hold before
repair -74.2 ps, 2,434 chains threaded (r11: 2,463), and the shift SS
session ended at +29.2 / +25.1 ps.

Route
-----

Global routing: no overflow, 26.17% usage, 1,066,098 um. Detailed
routing: 46 min 4 s at 12 threads, 40.9 GB at its peak, no markers at the
end.

Results
-------

Whole ``signoff run`` and the own scripts (``make -o flow-final signoff``
in a second checkout of b8ab119 with r11's stage databases up to the
tree), extracted.

.. list-table::
   :header-rows: 1

   * - item
     - r11, no ECO
     - r12, no ECO
   * - setup, func, SS
     - -30.9 ps, 45 endpoints, 519.8 ps in all
     - -35.5 ps, 48 endpoints, 573.8 ps in all
   * - setup, func, TT
     - met
     - met
   * - setup, shift, SS
     - -6.5 ps, 1 endpoint
     - met
   * - hold, func, SS / TT / FF (ps)
     - -3.8 / -2.8 / -3.1
     - -3.2 / -2.3 / -2.1 (2 endpoints)
   * - hold, shift, SS / TT / FF (ps)
     - -3.8 / -2.8 / -7.6
     - -5.9 / -9.7 / -11.4 (4 / 9 / 23 endpoints)
   * - slew over 250 ps, SS and TT
     - 17 pins, worst 385.0 ps
     - met
   * - insertion at SS, clk_link / clk_sw / clk_rb (ps, latest register)
     - 444.2 / 447.0 / 449.2
     - 445.9 / 436.2 / 446.1 (means 406.9 / 414.5 / 417.4)
   * - skew within each domain at SS (ps)
     - 52.9 / 45.1 / 66.3
     - 62.3 / 42.5 / 70.4
   * - worst crossing skew at SS (ps)
     - 40.3
     - 41.2
   * - chain buffers (gearbox inputs)
     - 20,234 (6,696)
     - 19,953 (6,624), 1,455 um2
   * - SLVT share
     - 20.51% (25,625 of 124,930)
     - 20.33% (25,344 of 124,649)
   * - DRC
     - 2 V1.S.2
     - the same 2 V1.S.2, at (124.52, 208.61) and (150.87, 157.31)

The worst func setup path is r11's, ``u_tx_link.data_lane[0]`` into the
transmit CRC data term (``data_term_q[4]`` this time). The func hold
misses are scan inputs again (``u_tx_link.g_gearbox[2].gearbox_q[248]`` to
``u_ack_ctrl.refresh_slots[1]`` SI). The shift hold misses are D pins of
``u_replay_ctrl`` from ``u_rx_link.rx_cell`` (``rx_cell[153]`` to
``cell_ack[9]``, -11.4 ps at FF), a func input that the shift chains left
at 25 ps and routing took below zero. The marker at (124.52, 208.61) was
in r10 too.

With the pending list brought to r12, a whole ``signoff run`` on the
same database with ``--record`` (which wrote ``runs/signoff.csv``) ended in
SIGNOFF OPEN: 26 groups pass, and drc and slack are open on listed rows
alone. The own clock report at SS fails on insertion, which is listed
too; every other own script passes.

The layout is ``runs/r12_layout.png`` (supplies hidden).

Not run
-------

The ECO, in either form.
