Bantayan-DSK interface
======================

This note gives every port and register of ``bantayan_dsk`` and what is seen
at them. Behaviour behind the ports is in :doc:`specification`.


Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``rx_lane0`` to ``rx_lane9``
     - in
     - 16 each
     - ``rx_clk``
     - south
     - data lanes; bit 0 is the earliest bit of each word (bit 15 when
       ``CONTROL.bit_order`` is 1)
   * - ``rx_dsk``
     - in
     - 16
     - ``rx_clk``
     - south
     - deskew lane; bit 0 earliest (bit 15 when ``CONTROL.bit_order`` is
       1)
   * - ``rx_clk``
     - in
     - 1
     -
     - south
     - lane clock from the SerDes, 698.8 MHz
   * - ``out_data``
     - out
     - 128
     - ``core_clk``
     - south
     - descrambled, frame-aligned OTU4 data; bit 127 earliest
   * - ``out_valid``
     - out
     - 1
     - ``core_clk``
     - south
     - ``out_data`` holds a word of the frame
   * - ``out_sof``
     - out
     - 1
     - ``core_clk``
     - south
     - the word holds the FAS at bits 127 to 80, high only with
       ``out_valid``
   * - ``out_mfas``
     - out
     - 8
     - ``core_clk``
     - south
     - multiframe count of the current frame
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 12 each
     - ``cfg_clk_out``
     - north
     - AXI4-Lite addresses (byte address, bits 1:0 ignored)
   * - ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_bready``, ``s_axi_arvalid``, ``s_axi_rready``
     - in
     - 1 each
     - ``cfg_clk_out``
     - north
     - AXI4-Lite handshakes
   * - ``s_axi_wdata``, ``s_axi_wstrb``
     - in
     - 32, 4
     - ``cfg_clk_out``
     - north
     - write data and byte strobes
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rvalid``
     - out
     - 1 each
     - ``cfg_clk_out``
     - north
     - AXI4-Lite handshakes
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - out
     - 2 each
     - ``cfg_clk_out``
     - north
     - always OKAY (0)
   * - ``s_axi_rdata``
     - out
     - 32
     - ``cfg_clk_out``
     - north
     - read data
   * - ``cfg_clk_out``
     - out
     - 1
     -
     - north
     - the register clock, 500 MHz, forwarded to the AXI4-Lite master
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - north
     - register reset, active low
   * - ``scan_clk``
     - in
     - 1
     -
     - north
     - tester clock, 125 MHz
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - ``scan_clk``
     - north
     - scan shift enable and test mode; both 0 in use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - ``scan_clk``
     - north
     - scan chains
   * - ``rx_rst_n``
     - in
     - 1
     - async
     - north
     - rx domain reset, active low
   * - ``core_clk``
     - in
     - 1
     -
     - east
     - core clock from the chip PLL, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - east
     - core domain reset, active low

The AXI4-Lite master drives and samples the ``s_axi_*`` ports on the rising
edge of ``cfg_clk_out``. ``scan_in`` and ``scan_out`` are wired through the
chains after synthesis; in the RTL ``scan_out`` is low.


AXI4-Lite slave
---------------

* One write and one read can be under way at a time. A write is accepted when
  ``s_axi_awvalid`` and ``s_axi_wvalid`` are both high: ``s_axi_awready`` and
  ``s_axi_wready`` then rise together for one cycle. The response follows with
  ``s_axi_bvalid`` and waits for ``s_axi_bready``. A read is accepted by
  ``s_axi_arready`` and answered with ``s_axi_rvalid``, which waits for
  ``s_axi_rready``. Each ready rises two cycles after its valids at the
  earliest, and for a new transfer of a kind not before the second cycle
  after the one in which the previous response of that kind was taken.
* Byte strobes are honoured on every register.
* Every response is OKAY. Reads of unmapped addresses return 0, and writes to
  them are ignored.
* A read and a write accepted in the same cycle on the same address: the read
  returns the value from before the write.
* A write-one-to-clear and a new event on the same bit in the same cycle: the
  event wins and the bit stays set.
* While ``cfg_rst_n`` is low all ready and valid outputs are low, also before
  the first ``cfg_clk_out`` edge. A transfer may start on the first
  ``cfg_clk_out`` edge after ``cfg_rst_n`` has risen; the slave accepts it as
  soon as its synchronized reset has ended, within eight ``cfg_clk_out``
  cycles.
* During a reset of the rx or core domain alone the slave works normally; the
  reads of that domain's status are given in the register table.


Registers
---------

Addresses are byte offsets. Fields not listed read 0.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields (bits: name, reset)
   * - 0x000
     - ``ID``
     - RO
     - 31:0 ``id``, 0x4253_4B02 (release 1.0, without ``bit_order``, reads
       0x4253_4B01)
   * - 0x004
     - ``CONTROL``
     - RW
     - 0 ``search_enable``, 1; 1 ``restart``, reads 0 (write 1 unlocks all
       lanes and searches them again); 8 ``bit_order``, 0 (1 takes bit 15 of
       each lane word as the earliest; a change unlocks all lanes and
       searches them again)
   * - 0x008
     - ``DSK_DELAY``
     - RW
     - 11:0 ``dsk_delay`` (``D``), 0x800
   * - 0x00C
     - ``RX_STATUS``
     - RO
     - 9:0 ``lane_locked``; 16 ``dsk_locked``; 31 ``rx_reset``. While
       ``rx_reset`` is set the other fields read 0.
   * - 0x010
     - ``RX_EVENTS``
     - W1C
     - 9:0 ``search_failed``; 25:16 ``lane_dropped``; 28 ``dsk_lock_lost``;
       29 ``global_search``; 30 ``fifo_overflow``. All reset to 0.
   * - 0x014
     - ``CORE_STATUS``
     - RO
     - 0 ``in_frame``; 1 ``mf_locked``; 31 ``core_reset``. During a core
       reset only ``core_reset`` is set.
   * - 0x018
     - ``CORE_EVENTS``
     - W1C
     - 0 ``frame_lost``; 1 ``frame_found``. All reset to 0.
   * - 0x01C
     - ``CAPABILITY``
     - RO
     - 5:0 ``corr_offsets``, the ``CORR_OFFSETS`` of the build
   * - 0x040 + 4k (k = 0 to 9)
     - ``LANE_CFG``
     - RW
     - 11:0 ``manual_delay``, 0; 16 ``manual``, 0
   * - 0x080 + 4k (k = 0 to 9)
     - ``LANE_DELAY``
     - RO
     - 11:0 ``delay`` in use; 16 ``locked``. Both read 0 while
       ``RX_STATUS.rx_reset`` is set.

Rx status and events are read from the latest snapshot, at most 16
``cfg_clk`` cycles old. Core status is read directly.

* ``RX_STATUS.rx_reset`` is set from the fall of ``rx_rst_n``, also while
  ``cfg_clk`` is stopped, until the first snapshot taken after the third cfg
  edge that follows the rise of the pin. Until then ``RX_STATUS`` reads
  0x8000_0000. That snapshot holds the rx status as it is after the reset. A
  read close to either edge of an rx reset can show either value.
* A cfg reset does not stop the snapshots, so a read after it shows the rx
  status as at any time, and ``rx_reset`` alone during an rx reset.
* Rx events raised in the last few cycles before an rx or cfg reset, or
  during a cfg reset, can be lost.
* ``LANE_DELAY.delay`` reads 0 for an unlocked lane that is not manual.

Change of bit order
~~~~~~~~~~~~~~~~~~~

A write that changes ``CONTROL.bit_order`` reads back at once and reaches
the lanes with the configuration latency of any ``CONTROL`` write. From the
rx edge that takes it until the lanes lock again, within 2,000 ``rx_clk``
cycles at 32 offsets:

.. list-table::
   :header-rows: 1

   * - where
     - seen
   * - ``RX_STATUS.lane_locked``, ``LANE_DELAY``
     - 0 from the next snapshot for every lane that is not manual, until the
       lane locks again
   * - ``RX_STATUS.dsk_locked``
     - 0 for 253 to 256 rx cycles at least, then 1 once the deskew framer has found
       the framing word in the new order
   * - ``RX_EVENTS``
     - ``global_search`` set; ``search_failed`` of a lane whose search result
       met the restart; ``dsk_lock_lost`` is not set by the change
   * - ``out_valid``, ``out_data``
     - the same duty, words not aligned until every lane is locked
   * - ``CORE_STATUS``, ``out_sof``, ``out_mfas``
     - ``in_frame`` stays 1 at 32 offsets. At 8 offsets the framer loses the
       frame and finds it again (``frame_lost``, then ``frame_found``), and
       at 16 offsets it can lose it when ``D`` and the lane delays are large.
       ``out_sof`` and ``out_mfas`` follow the frame as at any loss

A write of the value already set changes nothing. A cfg reset returns the
setting to 0, which is a change when it was 1. An rx reset applies the
setting again once the set is resent, and the lanes then lock as after any
rx reset.
