Bantayan-DSK specification
==========================

Bantayan-DSK is the receive deskew and OTU4 framer of one line port of a 100G
OTN transponder. The optics module sends OTU4 bit-interleaved over ten data
lanes of 11.18 Gb/s and one deskew lane. The SerDes delivers 16 bits of every
lane on each ``rx_clk`` cycle. The block removes up to 4,095 bits of skew per
lane, rebuilds the bit-interleaved stream, moves it into the core clock
domain, finds the OTU4 frame and hands 128-bit descrambled words to the FEC
decoder. It is one flat block, ``bantayan_dsk``, in ASAP7 at a 1.0 GHz core
clock, about 50,000 cells and eleven 64 x 64 SRAMs.

Ports, registers and what is seen at them are in :doc:`interface`. This
document gives the behaviour and every number that verification needs.


Bit order and skew
------------------

We number bits in time order throughout.

* Each 16-bit lane word carries its earliest bit on bit 0. On ``rx_lane0`` to
  ``rx_lane9`` and ``rx_dsk``, bit 0 is received first and bit 15 last. This
  is the order of the SerDes parallel interface; the integration notes repeat
  it for the chip team.
* The order at the pins is a setting, ``CONTROL.bit_order``. At 0, its
  reset value, bit 0 is the earliest as above. At 1, bit 15 of each
  word is the earliest, on all eleven lanes alike. Each lane front end reverses
  the captured word when the setting is 1, after the capture register and
  before the packer and the deskew framer, so every unit past the capture
  register sees bit 0 earliest and everything below holds for both settings.
* Receive bit time: bit ``i`` of the word taken on ``rx_clk`` cycle ``n`` has
  receive time ``16n + i``.
* The OTU4 stream bit ``10t + k`` is bit ``t`` of data lane ``k`` (lane bit
  time ``t``).
* Lane ``k`` delivers its lane bit ``t`` at receive time ``t + s_k``, where
  ``s_k`` is the lane's arrival delay in bits. The deskew lane delivers its
  bit ``t`` at ``t + s_d``. The transmitter sends all eleven lanes word
  aligned.
* The offset of lane ``k`` is ``o_k = s_k - s_d``, positive when the lane
  arrives after the deskew lane.
* On the output, ``out_data[127]`` is the earliest bit of each word.


Deskew lane
-----------

The deskew lane repeats a frame of 42 words (672 bits):

.. list-table::
   :header-rows: 1

   * - words
     - content
   * - 0
     - framing word ``0xF628``, sent most significant bit first
   * - 1
     - header, which must differ from ``0xF628``. The receiver ignores it.
   * - 2 + 4k to 5 + 4k
     - sample of data lane ``k`` (k = 0 to 9): the 64 bits that the
       transmitter sent on lane ``k`` during these same four word times, in
       time order

So the sample of lane ``k`` in deskew frame ``f`` holds lane bits
``T .. T + 63`` with ``T = 672f + 32 + 64k``, and carries them on deskew bits
``T .. T + 63``.

Deskew-lane framer
~~~~~~~~~~~~~~~~~~

* The framer looks for the framing word at every one of the 16 bit positions
  of a word.
* Lock is declared when the framing word is found again exactly 672 bits after
  a previous find at the same position. Samples are handed on from the frame
  that gave the second find, except that lanes 0 and 1 arm too early for it
  (see "Freeze") and take their first sample from the next frame.
* The framer keeps one candidate per bit position. A false framing word at
  the same position within a frame replaces the true candidate and delays
  the lock by one frame.
* In lock, a frame whose framing word differs in any bit is a miss. Four
  misses in a row drop the lock, raise the event ``dsk_lock_lost`` and start a
  new search.


Delays and the search window
----------------------------

Each lane ``k`` is delayed by ``d_k`` bits, and the deskew lane by ``D`` bits
(``DSK_DELAY``, 0 to 4,095, reset 2,048). All lanes are aligned when
``s_k + d_k = s_d + D`` for every ``k``, so the search looks for

    ``d_k = D - o_k``, with ``0 <= d_k <= 4095``.

The window is therefore ``D - 4095 <= o_k <= D``. With the reset value the
window is centred on the deskew lane (``-2047 <= o_k <= 2048``). For a system
whose skew spread is up to 4,095 bits, ``D`` is programmed so that every lane
falls inside the window: ``D = 4095`` when the deskew lane arrives first, and
``D = 0`` when it arrives last.

A lane delay of ``d`` bits is made of ``d / 64`` whole words in the delay line
and ``d mod 64`` bits in the realigner's shifter.


Acquisition
-----------

Delay line fill
~~~~~~~~~~~~~~~

Every lane, the deskew lane included, packs its bits into 64-bit words and
writes one word to its delay line every fourth ``rx_clk`` cycle. A lane's ring
is *full* once 64 words have been written since its last reset or unfreeze.

Freeze
~~~~~~

A lane ``k`` is searched when it is not locked, not set to manual, searching
is enabled (``CONTROL.search_enable``), and the deskew framer is locked. Such a
lane arms when its ring is full and the framer is at aligned word ``4k - 4`` of
a frame (word 38 of the previous frame for lane 0). It then uses the sample in
words ``2 + 4k`` to ``5 + 4k`` that follow. We arm nine words ahead of the
sample's end because, with ``D = 0``, the line may have to stop writing two
cycles before the sample's last bit reaches the pins, well before the framer
has aligned that bit.

Let ``E`` be the receive time of the sample's last bit on the deskew lane. The
delay line keeps writing until the word that holds receive bit ``E + D`` is
complete in the packer, and freezes instead of writing that word. The packer
keeps it. A searched lane always reads its ring at delay 4,095, which is the
word that the next write overwrites, so the last read before the freeze leaves
the overwritten word in the read port. The frozen lane thus holds 66
consecutive words (4,224 bits):

* the word in the read port, which the last write replaced in the ring,
* the 64 words of the ring,
* the word in the packer, which holds bit ``E + D`` at its bit ``e``
  (0 to 63).

The frozen bits run from receive time ``E + D - e - 4160`` to
``E + D - e + 63``. The delays ``d = 0`` to ``4095`` need bits ``E + D - 4158``
to ``E + D``, which always lie inside, so every alignment is tested. The
search writes the packer's word into the slot of the oldest ring word once it
has read that word, so the line gives all 66 words through its read port.
Several lanes can be frozen at one time.

Search
~~~~~~

The correlator serves the lanes held for a search (frozen and waiting) one at
a time. It takes the first held lane above the one it served last, or the
lowest held lane when there is none above, and starts from the lowest after
reset. A lane that the same edge aborts (by a restart, a change of ``D`` or of
bit order, a global search or ``manual``) is not served, and a search result
locks a lane only while that lane is in its search state.

A search tests the sample against the lane's frozen bits at all 4,096
delays, ``CORR_OFFSETS`` consecutive delays per ``rx_clk`` cycle, with the
compare and the select done in one cycle. It takes ``4096 / CORR_OFFSETS``
cycles plus at most 16 cycles of set-up.

* Exactly one match: the lane's delay becomes ``d_k``, the lane is locked, and
  the line is unfrozen.
* No match, or more than one: the line is unfrozen, the event
  ``search_failed`` of the lane is raised, and the lane arms again on a later
  sample once its ring is full. A lane that no search finds (a lane outside
  the window, or a dead lane) stays unlocked and keeps being searched. Its
  ``search_failed`` event shows this, and the OTU4 framer stays out of frame.

``CORR_OFFSETS`` is a parameter of the top, 8, 16 or 32. The value in use is
given in :ref:`size`.

Lock time
~~~~~~~~~

From the first clean deskew frame at the pins, with full rings, the lock of
all ten lanes takes two frames for the deskew framer (84 cycles), up to one
frame until the first sample, ``D / 16`` cycles of freeze and ten searches in
turn. At 16 offsets and the reset ``D`` this is about 84 + 42 + 128 + 10 x 272
= 2,970 ``rx_clk`` cycles, within the limit of 4,000. The lock time scales
with ``16 / CORR_OFFSETS``. The rings fill in 256 cycles after reset, so a
clean deskew lane from reset release adds nothing beyond that.


Monitor
-------

After a lane locks, its output is checked against the deskew lane.

* A lane is monitored once it is locked, not manual, and 80 words have been
  written since its unfreeze (317 to 320 ``rx_clk`` cycles). By then its delay line has refilled
  for any delay plus the pipeline, so no word from before the freeze is read.
* In every deskew frame, each delayed deskew sample is compared with the
  realigned bits of its lane at the same time (offset 0). The comparison is
  exact over 64 bits.
* At the end of each frame the results are judged together:

  - If the deskew framer is out of lock, nothing is counted and the fault
    count is cleared.
  - If at least two lanes are monitored and all of them mismatched, the frame
    is a deskew-lane fault. The lanes' mismatch counts are kept, and the
    fault count is raised by one.
  - Otherwise the fault count is cleared. Each monitored lane that
    mismatched raises its count by one, and each that matched clears it.

* A lane whose count reaches 4 is unlocked, raises ``lane_dropped``, and is
  searched again. The other lanes keep their delays.
* When the fault count reaches 32 (32 frames in a row in which every
  monitored lane mismatched while the deskew framer stayed locked), all lanes
  that are not manual are unlocked and searched again, and ``global_search``
  is raised. This recovers from a
  jump of the deskew lane alone, and from a loss of signal after which the
  lanes return with new skews, because every lane then mismatches from the
  frame in which the deskew framer locks again. An error burst on the deskew
  lane shorter than 32 frames, or one that drops the framer's lock, changes
  no delay.
* A change that reaches the pins of all data lanes at once without a loss of
  signal shows on lane ``k`` only ``d_k`` bits later. When the delays differ
  by more than about three frames, some lanes still match while others
  mismatch, so the first lanes are dropped one by one and searched again at
  their new delays. Either way the block locks again by itself.
* A change of ``D`` by a register write or by a cfg reset, and a write of
  ``CONTROL.restart``, also unlock all lanes and search them again, and raise
  ``global_search``. The restart crosses as a toggle bit, so a cfg reset after
  an odd number of restart writes returns the bit to 0 and also restarts the
  search. The set sent again after an rx reset also restarts the search, and
  raises ``global_search``, when its ``D``, restart bit or bit order differs
  from the reset values.
* A restart, a change of ``D`` or setting ``manual`` aborts a lane that is
  armed, frozen or being searched. Clearing ``search_enable`` only stops new
  arming. A restart in the same cycle as a search result also raises that
  lane's ``search_failed``.
* An unlocked lane that is not manual runs at ``d = 4095`` and reports a delay
  of 0.

Change of bit order
~~~~~~~~~~~~~~~~~~~

The rx copy of ``CONTROL.bit_order`` crosses with the rest of the
configuration set (see "Configuration latency"). Let rx edge C be the edge on
which the rx domain takes a set whose ``bit_order`` differs from the one in
use.

* The lane word taken by the capture register on edge C is the first in the
  new order, on every lane. The words already in the packers, the rings and
  the realigner keep the old order.
* On edge C + 1 the search restarts as for a change of ``D``. All lanes that
  are not manual are unlocked on edge C + 2, an armed, frozen or searched lane
  is aborted, and ``global_search`` is raised.
* The deskew framer drops its lock on edge C + 2 and may not lock again until
  64 write slots have passed since edge C + 1 (253 to 256 cycles). Every ring
  has then been written again in the new order, and since a lane freezes at
  least one write slot after it arms, no frozen ring holds a word of the old
  order. The framer keeps looking for the framing word meanwhile, in the new
  order only, and locks on the first confirmed find after the wait. The
  forced loss of lock does not raise ``dsk_lock_lost``.
* The configuration and status crossings and the FIFO are not reset, and
  ``P`` stays 12.
* Manual lanes keep their delays, which the chip's software must program for
  the new order.

All lanes must lock again within the lock time from reset, 4,000 cycles at
16 offsets, which is 2,000 at the 32 offsets of this build. Counted from edge
C, the lock of all ten lanes goes through these steps:

* The wait ends on the 64th write slot after edge C + 1, at most 257 cycles
  after edge C.
* The framer locks on the next confirmed find, at most one frame (42
  cycles) later.
* The lock starts the frame count at aligned word 1, so lane 2 arms 4 cycles
  later, at word 4, and is the first lane frozen and searched.
* Lane 2 is held for its search at most 12, 140 and 268 cycles after it
  arms, at ``D`` = 0, 2,048 and 4,095 (about ``D / 16 + 12``), because its
  line writes on until the word with receive bit ``E + D`` is packed.
* Each search takes 133 to 135 cycles at 32 offsets, 129 to 131 of them
  scanning and four for the load, the fill, the result and the return to
  idle. The other lanes arm within 38 cycles of lane 2 and are held before
  its search ends, so the ten searches follow one another without a gap, in
  the order 2 to 9, 0 and 1.

The instant of edge C acts through the two waits. The lock comes one cycle
sooner for each cycle that C comes later, until the end of the 64-slot wait
passes a framing word and the lock moves one frame later.

The sum is at most 257 + 42 + 4 + 268 + 10 x 135 = 1,921 cycles at
``D = 4095``, 1,793 at the reset ``D`` and 1,665 at ``D = 0``. A false
framing word at the framer's bit position in the frame before the lock adds
one frame (see "Deskew-lane framer"), which gives 1,963 at ``D = 4095``.
The lock after a change is thus within the limit at every ``D``.

The bench sees the lock at the first read of ``RX_STATUS`` that shows it.
The status snapshot is up to 16 ``cfg_clk`` cycles old and the bench reads
about every 7 rx cycles, so its figure ``order_lock_cycles`` lies up to 30
cycles above the lock. The bench changes the order at instants one write
slot apart across a deskew frame, in both directions, and once in each of
the ten searches of a search under way, at ``D`` = 0, 2,048 and 4,095. The
worst of its 96 cases in the bench sweep of run r25 was 1,920 cycles, at
``D = 4095`` for a change from 1 to 0 with edge C in the first cycle of a
deskew frame.

.. list-table::
   :header-rows: 1

   * - ``D``
     - lock, at most
     - bench figure, at most
     - worst in the bench sweep of run r25
   * - 0
     - 1,665
     - 1,695
     - 1,661
   * - 2,048
     - 1,793
     - 1,823
     - 1,794
   * - 4,095
     - 1,921
     - 1,951
     - 1,920

Between the change and the new lock, ``out_valid`` keeps its duty, but the
words are not aligned, as during any search. They stay wrong until every
line has refilled for its delay after its search, up to 256 cycles after the
last lock. The OTU4 framer drops the frame after five failed FAS checks in a
row, which needs more than four frames (3,264 ``rx_clk`` cycles) of wrong
words.

* At 32 offsets the words are wrong for at most about 2,200 cycles, so the
  framer keeps the frame when the stream returns at the same alignment.
* At 16 offsets the framer can lose the frame when ``D`` plus the delay of
  lane 1, the last lane searched, exceeds about 4,000 bits.
* At 8 offsets the lock after a change takes about 5,700 cycles, and the
  framer loses the frame and finds it again.

The setting changes nothing else, and a write of the value already set does
not restart the search.

Manual lanes
~~~~~~~~~~~~

A lane with ``LANE_CFG.manual`` set uses ``LANE_CFG.manual_delay`` as its
delay, is reported locked, and is neither searched nor monitored. Clearing
``manual`` leaves the lane unlocked, so it is searched.


Realigner and the stage table
-----------------------------

Each lane, the deskew lane included, reads one word from its delay line every
fourth cycle, on the edge after the write. A delay of ``d = 64q + 16a + b``
bits (``a`` from 0 to 3, ``b`` from 0 to 15) is made as follows:

* the read address is ``q + 1`` words behind the next write address,
* a register keeps bits 16 to 63 of the previous word read, so seven 16-bit
  chunks are at hand, and a chunk register takes the one that lies ``a``
  chunks behind the current chunk,
* a bit shifter delays the chunk stream by ``b`` bits, using the chunk and
  the one before it.

A searched lane runs at ``d = 4095``, as the freeze needs, and a manual lane
at its manual delay. The deskew lane runs at ``D``, and its realigned output
feeds the monitor, not the FIFO.

The ten data lanes are interleaved into one 160-bit word, registered twice on
the way east and written to the FIFO in every ``rx_clk`` cycle. In the FIFO
word, bit ``159 - (10i + k)`` is bit ``t0 + i`` of lane ``k`` (i = 0 to 15),
so the word holds 160 consecutive stream bits with the earliest on bit 159.

The path from a lane pin to the FIFO write takes ``d_k`` bits plus a fixed
latency of ``P`` cycles, the same for every lane. With ``d_k = 0``, a lane
word taken by the capture register on one edge is written to the FIFO on the
``P``-th edge, counting that edge as the first. The read side takes each
64-bit word at a fixed point after its first 16 bits were captured, so ``P``
is the same for all four lane words of a packed word. ``P`` must be at most
14, and it is 12:

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - cycles
   * - capture register at the pins
     - ``lane_frontend``
     - 1
   * - packer shift register, then three more lane words until the packed
       word is complete (for the first 16 bits of a word)
     - ``lane_frontend``
     - 4
   * - SRAM write
     - ``delay_line``
     - 1
   * - SRAM read into the macro's output register
     - ``delay_line``
     - 1
   * - chunk register
     - ``realigner``
     - 1
   * - bit shifter output register
     - ``realigner``
     - 1
   * - interleave registers on the way east (two)
     - ``realigner``
     - 2
   * - FIFO write
     - ``async_fifo``
     - 1
   * - total ``P``
     -
     - 12


Asynchronous FIFO
-----------------

The FIFO holds eight words of 160 bits in flip-flops. Its write and read
pointers cross in Gray code through two-stage synchronizers.

* A word is written in every ``rx_clk`` cycle in which the write side is out of
  reset. The write side is held for 16 cycles after the rx reset ends, which is
  longer than the 12 cycles (``P``) that the first lane word takes to reach
  it. Registers of the lane pipeline that no reset clears therefore never
  reach the core, and a four-state simulation keeps ``out_valid`` known.
  When the FIFO is full the word is dropped and ``fifo_overflow`` is
  raised. At the nominal clocks the reader is faster than the writer, so the
  FIFO stays below six words. ``core_clk`` may run slow or stop. The FIFO
  then drops words and raises ``fifo_overflow``, and the framer finds the
  frame again once the clock is back.
* The gearbox reads whenever the FIFO is not empty and it has room. An empty
  FIFO only pauses the output, so there is no underflow event.
* Resets: each side's reset is carried into the other side as a request
  through a synchronizer, and the other side echoes it back. A side stays held
  until its request has been echoed and the other side's request has ended,
  and the pointers clear only while both sides are held. Each side's copy of
  the other's pointer is cleared during its own hold. Both pointers therefore
  restart from zero together, even after a reset of one cycle. A reset counts
  from the edge on which it reaches the logic, two cycles after the
  synchronizer (see "Resets"), and no word written before that edge is read
  after the pointers restart. After an rx reset, the words already in the
  gearbox and framer leave the block when the next words arrive. No
  ``fifo_overflow`` is raised during a reset.


Gearbox
-------

Four 160-bit words give five 128-bit words. The gearbox keeps the bit order,
so the earliest bit of each output word is bit 127. At the nominal clocks a
word leaves in 160 x 698.8 / (128 x 1000) = 87.3% of core cycles.


OTU4 framer
-----------

An OTU4 frame has 4 rows of 4,080 bytes, 130,560 bits, or exactly 1,020
words of 128 bits. It begins with the frame alignment signal (FAS)
``F6 F6 F6 28 28 28`` and the multiframe alignment signal (MFAS) byte.

Frame search
~~~~~~~~~~~~

* Out of frame, every word is searched at all 128 bit positions for the 48-bit
  FAS. Byte matches of ``0xF6`` and ``0x28`` are computed once per bit position
  and shared by the position tests.
* A find at position ``p`` is confirmed if the FAS is found again at the same
  position exactly 1,020 words later. The framer is then in frame. If the
  confirmation fails, the search starts again with the next word.
* In frame, the FAS is checked at the expected place once per frame. A check
  fails on any wrong bit. Five failures in a row take the framer out of frame
  and raise ``frame_lost``. A good check clears the count.

Output
~~~~~~

* In frame, the words are realigned so that each frame starts at
  ``out_data[127]`` of the word with ``out_sof`` high. Word ``j`` of a frame
  carries frame bits ``128j`` to ``128j + 127``.
* ``out_valid`` is high for every word of a frame that begins in frame,
  starting with the frame of the confirming FAS. Out of frame it is low. While
  ``out_valid`` is low, ``out_data`` carries no defined value.
* After a core reset the first word starts no search.
* The data is descrambled. The FAS bytes pass as received.

Descrambler
~~~~~~~~~~~

The descrambler undoes the frame synchronous scrambler of ITU-T G.709,
*Interfaces for the optical transport network*, clause 11.2 "Scrambling".
Its generating polynomial is 1 + x + x^3 + x^12 + x^16. It is reset to all
ones on the most significant bit of the MFAS byte, and every bit from there
on is added to its x^16 output. Its sequence ``z(0), z(1), ...`` has ``z(0)``
to ``z(15)`` equal to 1 and

    ``z(n) = z(n-1) xor z(n-3) xor z(n-12) xor z(n-16)``.

The sequence begins with the bytes ``FF FF 4E 91 05 D2 13 1F``, first bit most
significant. Frame bit ``48 + n`` is XORed with ``z(n)`` for ``n`` from 0 to
130,511.

Multiframe
~~~~~~~~~~

* The MFAS is frame byte 6 (frame bits 48 to 55) after descrambling.
* Multiframe lock is declared when two frames in a row carry MFAS values that
  follow each other (modulo 256). Five frames in a row with an unexpected value
  drop it, and the frame that drops the lock counts as the first of the next
  pair. The frame of the confirming FAS only records its MFAS. Leaving frame
  clears the multiframe lock.
* ``out_mfas`` is held for all words of a frame, from the ``out_sof`` word on.
  In multiframe lock it is the expected count (the previous frame's plus one),
  so a single corrupted MFAS byte does not reach the decoder. Out of lock it is
  the received value. A frame that declares or drops the lock already shows
  the new choice.


Registers and crossings
-----------------------

The AXI4-Lite slave and the registers run on ``cfg_clk``. The register map is
in :doc:`interface`.

* Configuration for the rx domain (``CONTROL``, ``DSK_DELAY``, ``LANE_CFG``)
  crosses by a toggle handshake. The cfg side holds the whole set stable in a
  register, toggles a request, and sends again whenever a register changed
  while a transfer was under way. The rx side takes the set when it sees the
  toggle and answers with its own toggle.
* After a reset of the rx domain or of the cfg domain ends, the cfg side sends
  the whole set again, so the rx side always applies what the registers read
  back.
* The rx side takes the cfg reset from a ready register in the cfg reset
  synchronizer. The ``cfg_rst_n`` pin clears it at once, even while
  ``cfg_clk`` is stopped, and it is set on the cfg edge on which the
  synchronous cfg reset falls. The rx domain therefore never takes a set from
  cfg registers that hold their power-up content.
* Rx status returns by a snapshot handshake. The cfg side requests, the rx
  side copies its status and its events gathered since the last snapshot into
  a held register and answers. A snapshot is at most 16 ``cfg_clk`` cycles old.
* The status crossing sees an rx reset through a chain of three cfg
  registers, which the ``rx_rst_n`` pin clears at once, also while
  ``cfg_clk`` is stopped, and which lets it go three cfg edges after the pin
  rises. From the fall of the pin until the first snapshot taken after the
  chain is through, the registers show the rx domain in reset. That snapshot
  holds the rx status as it is after the reset.
* A cfg reset resets nothing in the status crossing, so the snapshots go on
  through it.
* Core status is read directly by the cfg domain, as ``cfg_clk`` is derived
  from ``core_clk`` and timed with it. Core events are stretched to two core
  cycles so that a ``cfg_clk`` edge sees them.

Configuration latency
~~~~~~~~~~~~~~~~~~~~~

The handshake sets how soon the rx domain uses a new configuration. Below, a
cfg edge is a rising edge of ``cfg_clk_out``, an rx edge is one of
``rx_clk``, and the set is taken on the rx edge on which the rx domain loads
it into its own register.

* Every write, a write-one-to-clear included, changes the register on the
  cfg edge on which ``s_axi_bvalid`` rises (edge B). If a write to
  ``CONTROL``, ``DSK_DELAY`` or ``LANE_CFG`` meets no transfer under way, the
  set is sent on edge B + 1 and taken on the third rx edge after edge B + 1.
* A transfer is under way from its send until the rx side's answer has come
  back through its synchronizer, which takes at most 7 cfg cycles (6 with
  ideal sampling). A write that meets a transfer is sent when it ends, by
  edge B + 7. No transfer is under way when no other configuration write has
  had its response, and no rx or cfg reset has ended, in the 16 cfg cycles
  before edge B.
* After a cfg reset, counting the first cfg edge at which ``cfg_rst_n`` is
  high as edge 1, the cfg logic leaves reset on edge 4 and sends the reset
  values on edge 5. The rx side restarts its half of the handshake once the
  end of the reset has passed its own synchronizer, and takes the set on the
  fifth rx edge after edge 4.
* After an rx reset, counting the first rx edge at which ``rx_rst_n`` is high
  as edge 1, the rx logic leaves reset on edge 4 and runs on the reset values
  until the set comes. The cfg side sends it on the third cfg edge after rx
  edge 4, and it is taken on the third rx edge after the send.

These counts assume ideal sampling, which the RTL and a netlist without
delays give. In silicon a synchronizer takes its input one edge late when the
input changes close before the receiving edge, within the 1 ns that the
constraints allow a crossing path plus the difference of the two trees'
insertion delays. It can also take it one edge early when the receiving tree
is the slower one. Each synchronizer on the way therefore moves the take by
one edge either way:

.. list-table::
   :header-rows: 1

   * - case
     - counted from
     - taken with ideal sampling
     - taken in silicon
   * - write, no transfer under way
     - cfg edge B + 1
     - rx edge 3
     - rx edge 2 to 4, at most 7.72 ns after edge B
   * - write that meets a transfer
     - the send, by cfg edge B + 6 (B + 7 in silicon)
     - rx edge 3
     - rx edge 2 to 4, at most 19.72 ns after edge B
   * - cfg reset
     - cfg edge 4
     - rx edge 5
     - rx edge 4 to 6
   * - rx reset
     - the send, on the third cfg edge after rx edge 4 (second to fourth
       in silicon)
     - rx edge 3
     - rx edge 2 to 4

The times in nanoseconds are for the nominal clocks.

A new lane delay whose word and chunk parts are unchanged (bits 11 to 4)
changes only the bit shifter. If the set is taken on rx edge C, the new delay
is used from the FIFO word written on edge C + 5 on, after the delay
register, the bit shifter, the two interleave registers and the FIFO write.
A change of the chunk or word part arrives with the next chunk or word that
the lane reads from its delay line.


Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - logic
   * - ``rx_clk``
     - port, from the SerDes
     - 1.431 ns
     - lane front ends, deskew, delay lines, realigner, FIFO write
   * - ``core_clk``
     - port, from the chip PLL
     - 1.000 ns
     - FIFO read, gearbox, framer, output
   * - ``cfg_clk``
     - divide-by-2 of ``core_clk``
     - 2.000 ns
     - AXI4-Lite slave and registers
   * - ``cfg_clk_out``
     - ``cfg_clk`` forwarded to an output port
     - 2.000 ns
     - reference for the AXI4-Lite ports
   * - ``scan_clk``
     - port, from the tester
     - 8.000 ns
     - scan shift in every domain, controller programming

``rx_clk`` and ``core_clk`` are asynchronous. ``cfg_clk`` and ``core_clk``
are synchronous and timed together.

Divider and controllers
~~~~~~~~~~~~~~~~~~~~~~~

* ``cfg_clock_divider`` makes the cfg clock from ``core_clk`` ahead of the
  controllers: a clock gate passes every other ``core_clk`` pulse, enabled by a
  toggle register on the same clock. A cfg edge always coincides with a core
  edge.
* The toggle register is reset asynchronously only while both ``core_rst_n``
  and ``cfg_rst_n`` are low, so the cfg clock and ``cfg_clk_out`` keep running
  through a reset of either domain alone.
* Three on-chip clock controllers (``occ``) sit at the roots of the rx, core
  and cfg trees. The cfg controller takes the divided clock, so in capture it
  gives one or two pulses 2 ns apart and the cfg logic is tested at its own
  speed.
* Each controller passes its fast clock in functional mode (``test_mode``
  low). In test mode with ``scan_en`` high it passes ``scan_clk``. When
  ``scan_en`` falls, the controller waits until the fall has passed its
  synchronizer in the fast domain and then passes exactly one or two fast
  pulses, as its control bit says (0 gives one pulse, 1 gives two). It then
  passes nothing until ``scan_en`` rises. Both switches happen while both
  inputs are quiet, so no short pulse reaches the tree.
* Each control bit is a register on ``scan_clk``, loaded while ``scan_en`` is
  high from the scan input of the first chain of its domain. It sits at the
  head of that chain: ``scan_in[0]`` for rx, ``scan_in[10]`` for core and
  ``scan_in[15]`` for cfg. Chains 0 to 9 are rx, 10 to 14 core and 15 cfg.
  The controllers' other registers, the divider's toggle register and the
  reset synchronizers are on no chain.
* The tester keeps the fast clocks running during shift, holds ``scan_clk``
  low for at least three fast cycles after every change of ``scan_en`` (6 ns
  for cfg), and leaves at least six fast cycles between the fall and the rise
  of ``scan_en`` (12 ns for cfg).
* ``scan_en`` reaches the scan flops and the clock gates through eight delay
  cells after its port buffer, about 240 ps at FF and 420 ps at SS. The scan
  clock trees take up to 220 ps at FF and 300 ps at SS, so a change of
  ``scan_en`` that comes with a ``scan_clk`` edge at the pins is taken at the
  next edge at every corner. The controllers' synchronizers take ``scan_en``
  ahead of the delay cells, because each scan gate must open within three
  fast cycles of the change.
* The cfg pulses are whole core pulses, 500 ps high, 2 ns apart.
* The controllers' and the divider's clock gates have their test enable tied
  low. Every other clock gate opens on ``scan_en`` for shift.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks at the controller outputs
   * - ``func``
     - 0
     - 0
     - ``rx_clk``, ``core_clk``, ``cfg_clk``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk_rx``, ``scan_clk_core``, ``scan_clk_cfg``
   * - ``capture``
     - 1
     - 0
     - ``rx_clk_capture``, ``core_clk_capture``, ``cfg_clk_capture``, and
       each output also on ``scan_clk``

Every register is clocked in every mode. In ``capture`` the constraints also
define each output on ``scan_clk``, because the scan gate stays open until the
fall of ``scan_en`` has crossed its synchronizer. Once the capture pulses have
passed, ``scan_clk`` reaches no tree until ``scan_en`` rises again.

In ``shift`` the constraints hold each controller's fast gate enable at 0
rather than ``scan_en`` itself, so that the paths from the ``scan_en`` pin are
timed there: to every scan flop and clock gate within three fast cycles of
the change (4.293 ns on rx, 3 ns on core, 6 ns on cfg), to each controller's
synchronizer within half a fast cycle, and from the synchronizer to the scan
gate within the other half. Each bound counts from the ``scan_clk`` edge
that the pin's 2 ns input delay counts from.

Resets
~~~~~~

* ``rx_rst_n``, ``core_rst_n`` and ``cfg_rst_n`` are active low. Each is
  asserted asynchronously into a two-stage reset synchronizer in its domain
  and released synchronously. In test mode the synchronizer is bypassed: the
  pin drives ``rst_n_sync`` directly, and the synchronous reset follows it
  through the two plain registers.
* The synchronizer is followed by two plain registers without a reset pin,
  and the domain's synchronous resets are taken from the second. The
  assertion of a reset therefore also reaches the logic on a clock edge, two
  cycles after the synchronizer, and never inside a setup window.
* ASAP7's scan flip-flops have no reset pin, so every other register has a
  synchronous reset or none. The exceptions are the synchronizers' own
  registers, the divider's toggle register, the AXI4-Lite ready and valid
  output registers, which the cfg synchronizer clears asynchronously so that
  they are low throughout a cfg reset, even one that stops ``cfg_clk``, and
  the status crossing's chain of three registers, which ``rx_rst_n`` clears.

What a reset of one domain alone does:

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rx_rst_n``
     - All rx logic restarts: deskew framer, fills, locks and delays. The FIFO
       restarts on both sides. The cfg registers keep their values, read
       ``RX_STATUS.rx_reset`` as 1 and the other rx status as 0, and send the
       configuration again when the reset ends.
   * - ``core_rst_n``
     - The gearbox and framer restart out of frame, ``out_valid`` falls, and
       the FIFO restarts on both sides. ``CORE_STATUS`` reads
       ``core_reset`` as 1 and the rest as 0. ``cfg_clk`` keeps running.
   * - ``cfg_rst_n``
     - The AXI4-Lite slave accepts nothing and its ready and valid outputs are
       low. The registers return to their reset values and are sent to the rx
       domain when the reset ends. If ``D`` had been changed, its return to
       2,048 starts a new search of all lanes. Events are cleared.
       ``CONTROL.bit_order`` returns to 0 as well, which is a change of order
       when it was 1.


Units
-----

Every unit is one module in one file under ``rtl/``. The instance names below
are used by the constraints and the floorplan scripts. Buses of lanes hold lane
``k`` at bits ``[16k+15:16k]`` (lane words) or ``[12k+11:12k]`` (delays).
Internal resets are synchronous and active high.

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - clock
     - job
   * - ``u_occ_rx``, ``u_occ_core``, ``u_occ_cfg``
     - ``occ``
     - fast clock, ``scan_clk``
     - on-chip clock controllers at the tree roots
   * - ``u_cfg_div``
     - ``cfg_clock_divider``
     - ``core_clk`` pin
     - divide-by-2 for the cfg controller
   * - ``u_rst_rx``, ``u_rst_core``, ``u_rst_cfg``
     - ``reset_sync``
     - own domain
     - reset synchronizer and the two plain registers
   * - ``u_rx``
     - ``rx_datapath``
     - rx
     - lane front ends, deskew framer, delay lines, correlator, monitor,
       realigner
   * - ``u_fifo``
     - ``async_fifo``
     - rx, core
     - 160 x 8 FIFO
   * - ``u_gearbox``
     - ``gearbox_160_128``
     - core
     - 160 to 128 bits
   * - ``u_framer``
     - ``otu4_framer``
     - core
     - FAS search, aligner, descrambler, MFAS, output registers
   * - ``u_regs``
     - ``axi_regs``
     - cfg
     - AXI4-Lite slave and registers
   * - ``u_cfg_to_rx``
     - ``cfg_to_rx``
     - cfg, rx
     - configuration toggle handshake
   * - ``u_rx_to_cfg``
     - ``rx_to_cfg``
     - rx, cfg
     - status snapshot handshake

Inside ``u_rx``, lane ``k`` has ``g_lane[k].u_frontend`` (``lane_frontend``)
and ``g_lane[k].u_line`` (``delay_line``), the deskew lane has
``u_dsk_frontend`` and ``u_dsk_line``, and there are ``u_dsk_framer``
(``dsk_framer``), ``u_correlator`` (``deskew_correlator``) and
``u_realigner`` (``realigner``). Each ``delay_line`` holds ``u_sram``
(``sram_64x64_1r1w``), which holds ``u_mem`` (``fakeregfile_64x64``). The
wrappers ``sync_2ff``, ``clock_gate`` (an ``ICGx2_ASAP7_75t_L`` whose test
enable is ``scan_en``) and ``clock_mux`` are used wherever those functions
appear.

Unit ports
~~~~~~~~~~

``rx_datapath`` (parameter ``CORR_OFFSETS``):

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst``, ``scan_en``
     - in
     - 1
     - rx clock, reset, test enable of the clock gates
   * - ``lane_data``, ``dsk_data``
     - in
     - 160, 16
     - the lane and deskew pins
   * - ``dsk_delay``, ``search_enable``, ``restart_toggle``, ``manual``, ``manual_delay``
     - in
     - 12, 1, 1, 10, 120
     - configuration, held stable between updates; a change of
       ``restart_toggle`` is a restart
   * - ``bit_order``
     - in
     - 1
     - lane bit order, 1 for bit 15 earliest; held stable between updates,
       and a change restarts the search
   * - ``fifo_data``
     - out
     - 160
     - interleaved word, written to the FIFO every cycle
   * - ``lane_locked``, ``lane_delay``, ``dsk_locked``
     - out
     - 10, 120, 1
     - status
   * - ``search_failed``, ``lane_dropped``, ``dsk_lock_lost``, ``global_search``
     - out
     - 10, 10, 1, 1
     - events, one-cycle pulses

``async_fifo``: ``wr_clk``, ``wr_rst``, ``wr_data[159:0]``, ``overflow``
(one-cycle pulse on the write side); ``rd_clk``, ``rd_rst``, ``rd_en``,
``rd_data[159:0]``, ``rd_empty``.

``gearbox_160_128``: ``clk``, ``rst``, ``fifo_data[159:0]``, ``fifo_empty``,
``fifo_read``, ``word[127:0]``, ``word_valid``.

``otu4_framer``: ``clk``, ``rst``, ``word[127:0]``, ``word_valid``,
``out_data[127:0]``, ``out_valid``, ``out_sof``, ``out_mfas[7:0]`` (output
registers, wired straight to the ports), ``in_frame``, ``mf_locked``,
``frame_lost``, ``frame_found`` (two-cycle pulses).

``axi_regs`` (parameter ``CORR_OFFSETS``): ``clk``, ``rst``, ``rst_n_async`` (clears the ready and valid
registers), the ``s_axi_*`` ports; out to ``cfg_to_rx`` the configuration set
``{restart_toggle, search_enable, dsk_delay, manual, manual_delay}``, with
``bit_order`` above ``restart_toggle``, and
``config_write`` (a pulse after each write to it); in from ``rx_to_cfg`` the
rx status and event pulses and ``rx_in_reset``; in from the core domain
``in_frame``, ``mf_locked``, ``frame_lost``, ``frame_found`` and
``core_in_reset``.

``cfg_to_rx`` (parameter ``WIDTH``): ``cfg_clk``, ``cfg_rst``,
``cfg_ready`` (the cfg reset synchronizer's ready), ``cfg_data``,
``cfg_send``; ``rx_clk``, ``rx_rst``, ``rx_data``, ``rx_reset_value``. It sends again on its own after either reset ends, and
``rx_data`` returns to ``rx_reset_value`` during an rx reset.

``rx_to_cfg`` (parameters ``STATUS_WIDTH``, ``EVENT_WIDTH``): ``rx_clk``,
``rx_rst``, ``rx_rst_n_async`` (the ``rx_rst_n`` pin), ``rx_status``,
``rx_events``; ``cfg_clk``, ``cfg_status``, ``cfg_events`` (one-cycle
pulses), ``rx_in_reset``.

``occ``: ``fast_clk``, ``scan_clk``, ``test_mode``, ``scan_en``,
``scan_in``, ``clk_out``, ``scan_out``.

``cfg_clock_divider``: ``core_clk``, ``core_rst_n``, ``cfg_rst_n``,
``div_clk``.

``reset_sync``: ``clk``, ``rst_n_in``, ``test_mode``, ``rst_n_sync``
(asserted asynchronously, released on a clock edge), ``rst`` (synchronous,
active high, from the second plain register), ``ready`` (cleared with
``rst_n_sync``, set on the edge on which ``rst`` falls).


Floorplan
---------

The core holds the synthesized standard cells and the eleven SRAMs at 53%
utilization, in a rectangle of 2.2:1 with its long edge south. At 32
offsets the standard cells take 4,602 um2 and the SRAMs 2,575 um2, so the
core is 172.3 x 78.6 um inside a margin of 2.16 um (8 rows and 45 M4 pitches,
which puts the SRAMs' M4 pins on track when they sit on the core edge).

* The eleven SRAMs (8.36 x 28 um, pins on one 28 um edge) stand in one row
  flush with the south core edge, in lane order from the west, with the
  deskew lane's at the east end. Even lanes are mirrored (MY) and face the
  next odd lane (R0) across a shared channel of 10.37 um. The channel holds
  the two SRAMs' interface registers (78 inputs and 64 outputs each) and the
  hold buffers that their inputs will need, at about 68% density. The
  deskew lane's SRAM faces east.
* Each SRAM has a halo of 1.0 um beside it and 1.08 um above. Channel rows
  are shorter than the tap cell's minimum, so their taps are placed by
  script.
* Lane pins lie below the channels of their SRAMs. From west to east the
  south edge carries ``rx_lane0`` to ``rx_lane9``, ``rx_dsk``, ``rx_clk``,
  and then the 138 output pins in the 13 um east of the SRAM row. AXI4-Lite
  pins take the east half of the north edge, test pins and ``rx_rst_n`` the
  west half, and ``core_clk`` and ``core_rst_n`` the east edge. Pins are on
  M5 (south and north) and M4 (east).
* The lane front ends, delay-line control and realigner fill the band above
  the SRAM row. The interleaved word runs east to the FIFO, and the gearbox,
  framer and output registers take the east end above the output pins.
* The power grid has M1 and M2 rails, M5 and M6 stripes at 5.4 um, and M7 and
  M8 stripes at 10.8 um, with the supply pins as full-length M8 straps.
  Signals use M2 to M7.

Clock trees
-----------

Each controller is the root of its domain and sits beside its clock pin:
``u_occ_rx`` by ``rx_clk`` on the south edge, ``u_occ_core``, the divider
and ``u_occ_cfg`` by ``core_clk`` on the east edge. The SRAM clock pins are
on the register tree behind their clock gates. The insertion delay must be
at most 350 ps on ``core_clk`` and ``rx_clk`` and 420 ps on ``cfg_clk``,
controllers included, and the skew at most 80 ps per domain.

* Every controller's clock gate and OR2 mux is an upsized SLVT cell, and so
  are the tree's buffers. Registers stay LVT.
* A clock gate that drives more than 16 registers is split into copies, so
  that every gate is a leaf of the tree.
* The rx trunk is the rx controller's output net. It runs from the
  controller at the east end of the lane row to the tree's two root
  buffers, which the tree builder places within 9 um of the row's middle,
  and distribution starts there.
* Clock nets above the leaves are routed on M6 and M7, and leaf nets use
  the signal layers. The trunks and the nets that the root buffers drive
  carry the tree builder's non-default rule of double spacing (12 nets).
  M7 runs north and south in this kit, so the rx trunk's east-west run is
  on M6.
* ``cfg_clk_out`` is taken from a leaf buffer of the cfg tree, so that the
  forwarded clock leaves the block with the registers' latency.

``scripts/clock_report.tcl`` measures insertion and skew per domain at SS,
TT and FF after the tree and after routing, and fails unless every load of
the rx trunk is a tree buffer within a tenth of the row's length of its
middle.

The insertion stage tables below give the worst path of each domain at SS
after routing, with extracted parasitics and without OCV derates (run r14,
from the project's clock report). Times are the arrival at each stage's
output, in ps. The rx root buffer stands at the middle of the lane row, and
the 49 ps before it are the trunk's wire and the buffer. The cfg domain's
worst path ends at a register behind a clock gate from synthesis
(``u_cfg_to_rx.held``).

.. list-table:: rx_clk
   :header-rows: 1

   * - stage
     - cell
     - at (ps)
   * - clock port buffer
     - BUFx12 SLVT
     - 24.6
   * - controller clock gate
     - ICGx4 SLVT
     - 42.4
   * - controller mux
     - OR2x6 SLVT
     - 67.8
   * - root buffer
     - BUFx24 SLVT
     - 117.0
   * - branch buffer
     - BUFx16f SLVT
     - 143.7
   * - branch buffer
     - BUFx24 SLVT
     - 175.3
   * - leaf buffer
     - BUFx16f SLVT
     - 206.2
   * - SRAM read clock gate
     - ICGx5 SLVT
     - 245.9
   * - SRAM clock pin
     -
     - 251.9

.. list-table:: core_clk
   :header-rows: 1

   * - stage
     - cell
     - at (ps)
   * - clock port buffer
     - BUFx12 SLVT
     - 26.2
   * - controller clock gate
     - ICGx4 SLVT
     - 44.2
   * - controller mux
     - OR2x6 SLVT
     - 67.7
   * - root buffer
     - BUFx24 SLVT
     - 95.0
   * - root buffer
     - BUFx24 SLVT
     - 119.1
   * - branch buffer
     - BUFx16f SLVT
     - 150.1
   * - leaf buffer
     - BUFx16f SLVT
     - 183.6
   * - register clock pin
     -
     - 186.0

.. list-table:: cfg_clk
   :header-rows: 1

   * - stage
     - cell
     - at (ps)
   * - clock port buffer
     - BUFx12 SLVT
     - 26.2
   * - divider clock gate
     - ICGx4 SLVT
     - 49.1
   * - controller clock gate
     - ICGx4 SLVT
     - 67.0
   * - controller mux
     - OR2x6 SLVT
     - 92.9
   * - root buffer
     - BUFx24 SLVT
     - 140.7
   * - branch buffer
     - BUFx24 SLVT
     - 165.7
   * - leaf buffer
     - BUFx16f SLVT
     - 188.4
   * - register clock gate
     - ICGx5 SLVT
     - 221.1
   * - register clock pin
     -
     - 223.5


.. _size:

Size
----

The plan asked for about 50,000 cells. The first synthesis of the whole RTL
gave 31,324 cells at 16 offsets, so ``CORR_OFFSETS`` is 32, the value
nearest that figure, and the planned size is corrected to about 33,000
cells before the clock tree and hold repair. No function was added or left
out to move the figure.

.. list-table::
   :header-rows: 1

   * - unit
     - cells (synthesized alone, ASAP7 LVT)
   * - rx datapath at 32 offsets (front ends, deskew framer, 11 delay lines,
       correlator, monitor, realigner)
     - 21,952
   * - FIFO
     - 5,595
   * - gearbox
     - 1,100
   * - framer and descrambler
     - 6,424
   * - registers and crossings
     - 3,209
   * - whole block after flat synthesis (buffers included)
     - 33,023
