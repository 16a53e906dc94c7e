Usakos-LLR interface
====================

The slice has three faces. The PCS/FEC of its port is on the west side on
``clk_link``, the crossbar is on the east side on ``clk_sw``, and the clocks,
resets, scan and APB ports are on the north side. This document gives every
port and register and the outcome wherever two requests meet on one address
or resource. The flit and control cell formats, the protocol and the reset
sequences are in the specification.

Ports
-----

Every port except the clocks and the asynchronous resets is registered at
the pin on its own clock.

West, PCS/FEC
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``pcs_tx_valid``
     - out
     - 1
     - ``clk_link``
     - High for all eight beats of a flit or control cell, low for all
       eight beats of an idle slot and during reset.
   * - ``pcs_tx_sof``
     - out
     - 1
     - ``clk_link``
     - High with beat 0 of each flit or cell.
   * - ``pcs_tx_data``
     - out
     - 256
     - ``clk_link``
     - Link beat *b* carries flit bits [256 *b* + 255 : 256 *b*]. Zero
       while ``pcs_tx_valid`` is low.
   * - ``pcs_rx_valid``
     - in
     - 1
     - ``clk_link``
     - A beat is present. It may be low between flits and inside a flit.
       ``pcs_rx_sof``, ``pcs_rx_fec_err`` and ``pcs_rx_data`` carry no
       meaning while it is low.
   * - ``pcs_rx_sof``
     - in
     - 1
     - ``clk_link``
     - Marks beat 0 of a flit. A flit without exactly eight valid beats
       before the next ``pcs_rx_sof`` is a bad flit. If the ninth beat comes
       after a cycle with ``pcs_rx_valid`` low, however, the first eight
       beats stand as a flit of their own, and the later beats count as one
       CRC error.
   * - ``pcs_rx_fec_err``
     - in
     - 1
     - ``clk_link``
     - The FEC could not correct this beat. Any flagged beat makes its flit
       bad.
   * - ``pcs_rx_data``
     - in
     - 256
     - ``clk_link``
     - Link beat, in the same order as on transmit.

East, crossbar
~~~~~~~~~~~~~~

A beat moves on a ``clk_sw`` edge where its valid and ready are both high.
A valid beat and its data stay unchanged until they move. While a valid is
low, the data, VC and last signals that go with it carry no meaning and can
be unknown after reset.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``xb_eg_valid``
     - in
     - 1
     - ``clk_sw``
     - Egress beat offered.
   * - ``xb_eg_last``
     - in
     - 1
     - ``clk_sw``
     - High on beat 3 of a flit and only there. The slice frames flits by
       counting beats, so a misplaced ``xb_eg_last`` ends no flit and is
       counted as an egress format error.
   * - ``xb_eg_vc``
     - in
     - 3
     - ``clk_sw``
     - VC of the flit, the same on all four beats. The slice takes it
       from beat 0 and does not check the other beats.
   * - ``xb_eg_data``
     - in
     - 512
     - ``clk_sw``
     - Beat *k* carries flit bits [512 *k* + 511 : 512 *k*]. The 80
       link-field bits (beat 0 bits [15:0], beat 3 bits [511:448]) are zero.
   * - ``xb_eg_ready``
     - out
     - 1
     - ``clk_sw``
     - The slice takes the beat. Driven from a flop, with a one-beat skid
       behind it.
   * - ``xb_eg_credit_valid``
     - out
     - 1
     - ``clk_sw``
     - One egress credit for ``xb_eg_credit_vc`` in this cycle.
   * - ``xb_eg_credit_vc``
     - out
     - 3
     - ``clk_sw``
     - VC of the credit.
   * - ``xb_eg_link_up``
     - out
     - 1
     - ``clk_sw``
     - High while the link is UP. Low during reset and while the link is not
       UP, and then the east handshake is idle.
   * - ``xb_ig_valid``
     - out
     - 1
     - ``clk_sw``
     - Ingress beat offered.
   * - ``xb_ig_last``
     - out
     - 1
     - ``clk_sw``
     - High on beat 3 of a flit.
   * - ``xb_ig_vc``
     - out
     - 3
     - ``clk_sw``
     - VC of the flit, the same on all four beats. The slice takes it
       from beat 0 and does not check the other beats.
   * - ``xb_ig_data``
     - out
     - 512
     - ``clk_sw``
     - Flit beat, with the header and CRC fields zero.
   * - ``xb_ig_ready``
     - in
     - 1
     - ``clk_sw``
     - The crossbar takes the beat. It may change in any cycle.
   * - ``xb_ig_credit_valid``
     - in
     - 1
     - ``clk_sw``
     - The crossbar returns one ingress credit for ``xb_ig_credit_vc``.
   * - ``xb_ig_credit_vc``
     - in
     - 3
     - ``clk_sw``
     - VC of the returned credit.

While ``xb_eg_link_up`` is low the slice raises none of ``xb_eg_ready``,
``xb_ig_valid`` and ``xb_eg_credit_valid``, and it ignores
``xb_ig_credit_valid``. When the crossbar sees it low, it drops every egress
credit that it holds for the port and any partial egress or ingress flit,
and it frees every ingress entry that holds a flit of the port without
returning a credit for it. Every ingress credit returned after the rise is
therefore for a flit delivered after it.

North, APB
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``apb_psel``
     - in
     - 1
     - ``pclk``
     - APB select.
   * - ``apb_penable``
     - in
     - 1
     - ``pclk``
     - APB access phase.
   * - ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - 1 for a write.
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - Byte address. Bits [1:0] must be zero.
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - Read data, valid with ``apb_pready``.
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - Ends the access.
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - The access failed. Valid with ``apb_pready``.
   * - ``apb_irq``
     - out
     - 1
     - ``pclk``
     - High while any bit of ``IRQ_STATUS`` and ``IRQ_ENABLE`` are both
       set, after synchronization to ``pclk``.

North, clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_link``
     - in
     - 1
     -
     - 1.0 GHz link clock from the port PLL. Must run during ``rst_n``.
   * - ``clk_sw_phase``
     - in
     - 1
     - ``clk_link``
     - High in the ``clk_link`` cycle before each rising edge of the
       crossbar's 500 MHz clock.
   * - ``pclk``
     - in
     - 1
     -
     - 100 MHz APB clock, asynchronous to ``clk_link``.
   * - ``rst_n``
     - in
     - 1
     - async
     - Link reset, active low, at least 32 ``clk_link`` cycles.
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low, at least 4 ``pclk`` cycles.
   * - ``scan_clk``
     - in
     - 1
     -
     - 100 MHz shift clock.
   * - ``scan_mode``
     - in
     - 1
     - static
     - Selects ``scan_clk`` for every flop. Changes only while ``clk_link``
       and ``scan_clk`` are low.
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - Shift enable, also the clock gates' test enable.
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - Chain inputs.
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - Chain outputs.

Supplies are ``VDD`` and ``VSS``, with pins on M9.

Registers
---------

Registers are 32 bits wide at word-aligned byte addresses. An access to an
unmapped address, or with ``apb_paddr[1:0]`` not zero, ends with
``apb_pslverr`` and has no effect. Reserved bits read as zero and ignore
writes. A write to a read-only register without a clearing rule (``ID``,
``STATUS``, ``LINK_STATUS``) is ignored without an error.

Registers at 0x000 and 0x004 live on ``pclk`` and end the access in the
cycle after the setup phase, except that an access whose setup phase falls
in the first two ``pclk`` cycles after ``presetn`` rises takes one wait
state. Every register from 0x100 up lives in the
``clk_sw`` domain and is reached through the four-phase handshake, so
``apb_pready`` comes several ``pclk`` cycles later. The wait is normally 3
to 5 ``pclk`` cycles and never more than 10 while the link is out of reset.
While the synchronized ``link_in_reset`` is set, an access to these
registers ends with ``apb_pslverr`` in the cycle after the setup phase, and
an access that ``rst_n`` cuts off also ends with ``apb_pslverr``. The link
registers take their reset values on ``rst_n`` and keep them through
``presetn``.

.. list-table::
   :header-rows: 1
   :widths: 10 20 16 10 44

   * - Address
     - Register
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x4C4C5201
     - Block identifier.
   * - 0x004
     - ``STATUS``
     - RO
     - see text
     - [0] ``link_in_reset``, [1] ``link_up``, [2] ``phase_error``, each
       synchronized to ``pclk``.
   * - 0x100
     - ``CTRL``
     - RW
     - 0x00000080
     - [0] ``enable``, [1] ``selective``, [7:4] ``coalesce_count``.
   * - 0x104
     - ``ACK_TIMER``
     - RW
     - 64
     - [15:0] slots.
   * - 0x108
     - ``NAK_TIMER``
     - RW
     - 256
     - [15:0] slots.
   * - 0x10C
     - ``REPLAY_TIMEOUT``
     - RW
     - 1024
     - [15:0] slots.
   * - 0x110
     - ``REFRESH_TIMER``
     - RW
     - 1024
     - [15:0] slots.
   * - 0x120 + 4 *v*
     - ``CREDIT_INIT[v]``
     - RW
     - 0
     - [7:0] link credits for VC *v* (*v* = 0 to 7) at each transition to
       UP.
   * - 0x140
     - ``LINK_STATUS``
     - RO
     - 0
     - [0] ``link_up``, [1] ``peer_seen``, [2] ``phase_error``,
       [3] ``replay_active``.
   * - 0x144
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] ``link_restart``, [1] ``replay_timeout``, [2] ``phase_error``,
       [3] ``rx_drop``, [4] ``eg_format_error``.
   * - 0x148
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [4:0], one enable for each ``IRQ_STATUS`` bit.
   * - 0x180 to 0x1B4
     - counters
     - RO, write clears
     - 0
     - [31:0], see the counter table.

``STATUS`` reads 0x1 while the link side is held in reset. Its synchronizers
keep sampling through ``presetn``, so it is correct in the first access
after ``presetn``.

Register fields
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Effect
   * - ``CTRL.enable``
     - While 0 the link stays in INIT and sends only start cells with
       ``init_ack`` 0. Setting it starts the start exchange. Clearing it
       while UP takes the link to INIT at once, drops ``xb_eg_link_up`` and
       counts a link restart.
   * - ``CTRL.selective``
     - Receive mode of this end, 0 go-back and 1 selective. Applied at the
       next transition to UP. The transmitter always follows the
       ``selective`` bit of the cells it receives.
   * - ``CTRL.coalesce_count``
     - Good data flits accepted before a control cell is wanted, 1 to 8,
       with 0 read as 8. Applied at once. If the count already reached is
       at or above the new value, a cell is wanted at once.
   * - ``ACK_TIMER``
     - Interval after which a cell is sent if the ACK or a credit count has
       changed. Keep it at 8 slots or more, or cells can take most slots.
   * - ``NAK_TIMER``
     - Interval after which an outstanding NAK is repeated.
   * - ``REPLAY_TIMEOUT``
     - Slots without ACK progress, with flits outstanding, before the
       transmitter goes back to the oldest unacknowledged flit.
   * - ``REFRESH_TIMER``
     - Interval after which a cell is sent if no cell was sent during it.
   * - ``CREDIT_INIT[v]``
     - Must equal the space for VC *v* at the far end, in flits, which is
       the far crossbar's ingress buffering for its port.
   * - ``LINK_STATUS.peer_seen``
     - A start cell from the far end has been seen in INIT.
   * - ``LINK_STATUS.phase_error``
     - The running divider disagreed with ``clk_sw_phase``. Held until the
       next ``rst_n``.
   * - ``LINK_STATUS.replay_active``
     - A replay is running or queued.

Each timer compares its running count with its register, so a write takes
effect from the next ``clk_sw`` cycle. A ``REPLAY_TIMEOUT`` of 0 acts as 1,
and an ACK, NAK or refresh timer set to 0 fires without waiting a slot.

Each ``IRQ_STATUS`` bit is set by its event and cleared by writing 1 to it.
``link_restart`` is set when the link goes from UP to INIT, for a far-end
restart or a cleared ``CTRL.enable``, ``replay_timeout`` when the replay timer expires, ``phase_error`` when
``phase_error`` rises, ``rx_drop`` when a received flit is dropped for a full
store, and ``eg_format_error`` when an egress flit breaks the format.

Counters
~~~~~~~~

Every counter is 32 bits wide and saturates at 0xFFFFFFFF. A write of any
value clears it.

.. list-table::
   :header-rows: 1
   :widths: 10 26 64

   * - Address
     - Counter
     - Counts
   * - 0x180
     - ``TX_DATA_FLITS``
     - fresh data flits sent
   * - 0x184
     - ``TX_REPLAY_FLITS``
     - replayed data flits sent
   * - 0x188
     - ``TX_CTRL_CELLS``
     - control cells sent, start cells included
   * - 0x18C
     - ``RX_DATA_FLITS``
     - good data flits accepted for the crossbar, counted at their verdict
   * - 0x190
     - ``RX_CTRL_CELLS``
     - good control cells received
   * - 0x194
     - ``RX_CRC_ERRORS``
     - flits with a CRC mismatch, a wrong beat count or type 00 or 11, and
       no ``pcs_rx_fec_err`` on their first eight beats
   * - 0x198
     - ``RX_FEC_ERRORS``
     - flits with ``pcs_rx_fec_err`` on any of their first eight beats
   * - 0x19C
     - ``RX_SEQ_ERRORS``
     - good data flits discarded for their number while UP, and in
       selective mode the good flits that open a new missing range, but
       not the flits counted in ``RX_DROPS``
   * - 0x1A0
     - ``RX_DROPS``
     - good data flits dropped because the store was full, whatever their
       number
   * - 0x1A4
     - ``NAKS_SENT``
     - control cells sent with ``nak_count`` above 0
   * - 0x1A8
     - ``NAKS_RECEIVED``
     - received cells whose NAK was accepted
   * - 0x1AC
     - ``REPLAY_TIMEOUTS``
     - replay timer expiries
   * - 0x1B0
     - ``EG_FORMAT_ERRORS``
     - egress flits with a non-zero link field or ``xb_eg_last`` off beat 3
   * - 0x1B4
     - ``LINK_RESTARTS``
     - transitions from UP to INIT, for a far-end restart or a cleared
       ``CTRL.enable``

Data flits received in INIT are discarded without being counted.

Transfers
---------

The slice frames an egress flit by counting beats. A flit that breaks the
egress format is counted once, is sent as framed by the count, and has its
link fields overwritten. Fresh flits leave on the link in the order in which
the crossbar delivered them. Ingress flits leave in sequence order in
go-back mode and in arrival order in selective mode.

At every transition to UP, ``xb_eg_link_up`` rises first. From the next
``clk_sw`` cycle on, the slice passes ``CREDIT_INIT[v]`` egress credits for
each VC and every credit gained from the far end, one per ``clk_sw`` cycle.
The order across VCs is free.

Collisions
----------

The table gives the outcome wherever two requests meet on one address or
resource in the same cycle or while one is in flight.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - clearing write to a counter and an increment of it in the same
       ``clk_sw`` cycle
     - The counter reads 0 afterwards, and the increment is lost.
   * - read of a counter and an increment of it
     - The order is free. The read returns the value before or after.
   * - write of 1 to an ``IRQ_STATUS`` bit and a new event for it in the
       same cycle
     - The bit stays set.
   * - credit gain and credit take on one VC in the same cycle
     - Both are applied, so the count changes by the gain less one.
   * - credit restore and retake for a replayed flit
     - Applied together, so the count is unchanged and replay never waits
       for credit.
   * - credit load at the transition to UP and a gain or take
     - Cannot meet, because gains and takes happen only while UP.
   * - ingress credit returned in the cycle a control cell's content is
       loaded
     - The order is free. The credit is in that cell or the next.
   * - slot wanted by a control cell, a replay and a fresh flit
     - Control cell first, then the replay, then the fresh flit.
   * - ACK and NAK in the same cell
     - The ACK is applied first, and the NAK is checked against the window
       that it leaves.
   * - stale or out-of-window ACK or NAK
     - Ignored and counted nowhere. An ACK behind the oldest unacknowledged
       number or ahead of the next number to send is stale, and so is a NAK
       naming a number that is not outstanding once the same cell's ACK is
       applied. A selective NAK with any such range is ignored whole.
   * - go-back NAK arriving during a replay
     - A NAK'd number not ahead of the flit that the replay issues next
       restarts the replay from that number. A number ahead of it is
       ignored, because the running replay sends that flit anyway.
   * - selective NAK arriving during a replay
     - Each accepted range is appended to the table. If the table cannot
       take every range of the cell, none is appended, the table is
       cleared, and the transmitter goes back to the oldest number NAK'd
       since its replay engine was last idle or last went back (the oldest
       unacknowledged number if that one has been acknowledged).
   * - replay timeout and a NAK in the same cycle
     - The timeout wins and goes back to the oldest unacknowledged flit,
       which covers the NAK.
   * - replay timer expiry on the ``clk_sw`` edge where an ACK empties
       the window
     - The ACK wins. No replay starts, and the timeout is not counted.
   * - go-back of a replay timeout and an ACK on the same ``clk_sw`` edge
     - The replay starts from the oldest unacknowledged number before the
       ACK. At most one flit that the ACK released is sent again, and the
       far end discards it as a duplicate.
   * - ACK that covers a queued selective range less than two ``clk_sw``
       cycles before the range's replay starts
     - The range may still be replayed, at most from the oldest
       unacknowledged number before that ACK up to the range's last number.
       The far end discards these flits as duplicates.
   * - received flit with valid beats after the eighth and before the
       next ``pcs_rx_sof``
     - One bad flit, counted once, in ``RX_FEC_ERRORS`` if one of its first
       eight beats carries ``pcs_rx_fec_err`` and in ``RX_CRC_ERRORS``
       otherwise, and handled as missing. If the ninth beat comes after a cycle with ``pcs_rx_valid``
       low, the first eight beats have already been delivered as a good
       flit, and the later beats count as one CRC error of their own.
   * - ``xb_ig_ready`` low with the receive store full
     - The arriving data flit is dropped whole, counted in ``RX_DROPS``,
       sets ``IRQ_STATUS.rx_drop`` and is handled as missing.
   * - APB access to a link register during ``rst_n``
     - Ends with ``apb_pslverr``. A write has no effect.
   * - APB access in the first ``pclk`` cycle after ``rst_n`` rises
     - Ends with ``apb_pslverr`` until the synchronized ``link_in_reset``
       clears, and is serviced normally from then on.
   * - APB access whose setup phase falls in the first two ``pclk`` cycles
       after ``presetn`` rises
     - Served with the right data and no error, with one wait state on a
       ``pclk`` register. A link-register access first waits for an
       acknowledge left over from a cut-off handshake to drop.
   * - link-register write cut off by ``presetn``
     - The order is free. The write may or may not take effect.
   * - ``CREDIT_INIT`` write while UP
     - Applied at the next transition to UP.
   * - ``CTRL.selective`` change under traffic
     - Applied at the next transition to UP.
   * - timer write under traffic
     - Applied from the next ``clk_sw`` cycle. A timer whose count has
       already reached the new value fires at once.
   * - cell with ``init`` 1 and an epoch other than ``peer_epoch``
       received while UP
     - The link goes to INIT with ``peer_seen`` 1 and the new
       ``peer_epoch``, and counts a restart.
   * - cell with ``init`` 1 and the paired epoch received while UP
     - Not applied, but a control cell is wanted so that the far end can
       finish its start.
   * - cell with ``init`` 0 and an epoch other than ``peer_epoch``
       received while UP
     - Ignored.
   * - cell with ``init`` 1, ``init_ack`` 1 and ``echo`` equal to
       ``own_epoch`` received in INIT with ``peer_seen`` 0
     - Sets ``peer_seen`` and ``peer_epoch`` and brings the link UP at
       once.
   * - cell with ``init_ack`` 1 and an ``echo`` other than ``own_epoch``
       received in INIT
     - Ignored, apart from setting ``peer_seen`` and ``peer_epoch`` when
       its ``init`` is 1, because it answers an earlier start.
   * - ACK, NAK or credit counts in a cell received in INIT
     - Ignored. Only the ``init`` and ``init_ack`` bits are used.
