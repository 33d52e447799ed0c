Dandelion-PRML interface
========================

Dandelion-PRML is the PRML read detector of the tape drive controller,
built for 12 tracks. This note gives what is seen at the ports of both levels and at
the AHB-Lite registers, enough to verify the block from. The arithmetic and
the cycle timing of the detector are in the plan (Dandelion-PRML plan,
sections "Detector arithmetic" and "Timing of the sample stream").

``T`` is the number of tracks, ``4 * CHANNELS``. The first synthesis set
``CHANNELS`` to 3, so ``T`` is 12 (see the plan, section "Sizing"). Track ``t``
is detected in partition ``t mod 4``, channel ``t div 4``. Cycle numbers
below count ``clk_sample`` rising edges unless a clock is named.

Top ports (``prml_top``)
------------------------

The ports lie on the north edge, west to east, in the order of this table.
Every input is sampled on the rising edge of the clock given, and every
output changes only after a rising edge of that clock.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_sample``
     - in
     - 1
     - 
     - sample clock, 115 MHz
   * - ``rst_sample_n``
     - in
     - 1
     - async
     - sample-domain reset, asserted asynchronously, released through a synchronizer
   * - ``fe_sample``
     - in
     - 6T
     - clk_sample
     - sample of track ``t`` at ``[6t+5:6t]``, two's complement
   * - ``fe_dropout``
     - in
     - T
     - clk_sample
     - dropout flag of track ``t`` at bit ``t``
   * - ``fmt_data``
     - out
     - 32
     - clk_sample
     - decision word, bit 0 the earliest decision
   * - ``fmt_erasure``
     - out
     - 4
     - clk_sample
     - erasure flag of byte ``k`` of ``fmt_data`` at bit ``k``
   * - ``fmt_channel``
     - out
     - 4
     - clk_sample
     - track number of the word
   * - ``fmt_valid``
     - out
     - 1
     - clk_sample
     - word valid
   * - ``fmt_ready``
     - in
     - 1
     - clk_sample
     - formatter accepts the word; a word moves in every cycle where ``fmt_valid`` and ``fmt_ready`` are both high
   * - ``clk_fabric``
     - in
     - 1
     - 
     - fabric clock, 100 MHz, asynchronous to ``clk_sample``
   * - ``rst_fabric_n``
     - in
     - 1
     - clk_fabric
     - AHB reset, asserted asynchronously and released synchronously by the fabric
   * - ``hsel`` ``haddr[15:0]`` ``htrans[1:0]`` ``hwrite`` ``hsize[2:0]`` ``hburst[2:0]`` ``hprot[3:0]`` ``hmastlock`` ``hready`` ``hwdata[31:0]``
     - in
     - 
     - clk_fabric
     - AHB-Lite slave inputs
   * - ``hreadyout`` ``hresp`` ``hrdata[31:0]``
     - out
     - 
     - clk_fabric
     - AHB-Lite slave outputs
   * - ``servo_bin``
     - in
     - 6
     - clk_sample
     - servo bin of the head position
   * - ``servo_valid``
     - in
     - 1
     - clk_sample
     - a new bin report in this cycle
   * - ``clk_scan``
     - in
     - 1
     - 
     - scan clock, 125 MHz
   * - ``test_mode``
     - in
     - 1
     - static
     - selects the scan clocks
   * - ``scan_en``
     - in
     - 1
     - clk_scan
     - shift (1) or capture (0), sampled once per scan frame
   * - ``scan_bypass``
     - in
     - 4
     - static
     - bit ``p`` replaces partition ``p``'s chain segments by one-bit bypass registers
   * - ``scan_in``
     - in
     - 4
     - clk_scan
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - clk_scan
     - chain outputs
   * - ``scan_phase``
     - out
     - 1
     - clk_scan
     - high in the ``clk_scan`` cycle of phase 0 of every scan frame
   * - ``bist_mode``
     - in
     - 1
     - async
     - starts memory BIST while high
   * - ``bist_done``
     - out
     - 1
     - clk_sample
     - BIST finished
   * - ``bist_fail``
     - out
     - 1
     - clk_sample
     - BIST found a fault

Decision words
--------------

Each track's decisions form a stream of 32-bit words. Word ``w`` of a track
holds the decisions for samples ``S0 + 32w`` to ``S0 + 32w + 31``, where
``S0`` is the first detected sample (see "Detection start"). Bit ``i`` is the
decision for sample ``S0 + 32w + i``. A decision bit is 1 for the positive
NRZ level.

The top deskews the streams and sends them in output slots. Slot ``j``
carries one word of every track, in track order 0 to T-1, each with its
``fmt_channel``. The word of track ``t`` in slot ``j`` is made of stream bits
``32j - D(t)`` to ``32j - D(t) + 31``, where ``D(t)`` is the track's deskew
delay in bits. Stream bits with a negative index read as 0 and their bytes
are flagged erased. Output byte ``k`` is flagged when any stream bit that it
carries lies in an erased stream byte, or when the slot follows an overrun
(see "Formatter stalls"). Stream byte ``q`` of a track holds samples
``S0 + 8q`` to ``S0 + 8q + 7`` and is erased when any of them carried a
dropout flag. The top keeps each track's erased bytes as up to four
intervals of byte positions. An erased byte next to the newest interval
extends it, and a fifth separate interval is merged into the newest, which
then also covers the clean bytes between them. Output flags are exact while
at most four separate erased runs lie between the later of the first byte
that slot ``j - 2`` reads (``j`` the slot being read) and the word 63 before
the newest, and the newest word written, and are a superset of the exact
flags otherwise.

``fmt_valid`` stays low while the sample domain is in reset, during BIST and
while DETECT_ENABLE is clear. A word held with ``fmt_valid`` high keeps its
value until it is accepted, unless DETECT_ENABLE is cleared, the sample
domain enters reset or BIST starts, which withdraw it. The first slot sent
after detection starts is slot 0.

Formatter stalls
----------------

While ``fmt_ready`` is low, the top stores incoming words in the deskew
buffers. The stall that is absorbed without loss is at least
``60 - Wmax`` slots (``32 * (60 - Wmax)`` cycles), where ``Wmax`` is the
largest word delay ``D(t) div 32`` of any track. When a track's next write
would overwrite a word that a pending slot still needs, the oldest pending
slot is dropped on all tracks together. The drop adds one to OVERRUN_COUNT,
and the next slot that is sent has all four erasure flags set on every
track. Slot numbering continues across a drop, so the tracks stay aligned.
While words stored during a stall are waiting and ``fmt_ready`` is high,
``fmt_valid`` is high in every cycle.

Detection start
---------------

Detection runs when DETECT_ENABLE is set and a servo report has loaded the
taps. The first detected sample ``S0`` is the switch sample of the first
servo report that is accepted while DETECT_ENABLE is set and detection is
not running. Clearing DETECT_ENABLE stops detection at once in every
channel, clears the path metrics, the decision packing, the decision links,
the deskew buffers' pointers, the erasure intervals and the output FIFO,
and drops the LMS updates not yet applied to the taps.
Settings in CTRL and DESKEW_DELAY must only be changed while detection is
stopped. The cycle at which a change made while running takes effect is
unspecified.

Target switching
----------------

A report (``servo_valid`` high, bin ``B``) that arrives with the sample of
cycle ``c`` takes effect with sample ``c + K``, ``K = 10``, in all channels.
That sample is the switch sample. From it on, every channel detects with the
four taps of its own table word ``{B, channel}``. Until it, the previous
taps stay in use.

The table serves a report only when the previous accepted report is at
least ``SMIN = 16`` cycles older (a report exactly 16 cycles later is
accepted). A report that comes sooner is discarded, counted once in
SERVO_DROP_COUNT, and changes nothing; it does not extend the busy time.
``srv_bin`` is ignored while ``srv_valid`` is low. A report for the live bin
is a full switch: it loads the live taps' integer parts, holds LMS around its
switch sample and writes the bin back. The taps that a switch
loads are the newest copy of the bin:

.. list-table::
   :header-rows: 1

   * - new bin ``B`` is
     - taps loaded at the switch sample
   * - the live bin
     - the live taps as used for the sample before the switch sample
   * - the bin awaiting write-back
     - the write-back copy
   * - any other bin
     - the table word, including any AHB write to ``{B, channel}`` that completes before the switch sample

After the switch sample, the old bin's taps, as used for the sample before
the switch sample, are written back to the table, unless the live taps were
not valid. The old bin is written one channel a cycle, channel 0 first, from
the cycle after the switch sample, and a sample reset in those cycles leaves
the words not yet written as they were. The live taps are not valid after a
sample-domain reset and after BIST, and become valid at the first switch
sample.

Target table accesses
---------------------

The single-port table of each partition is shared by switch reads, write-backs
and AHB accesses, in that priority. The outcome for an AHB access to word
``{B, channel}`` is:

.. list-table::
   :header-rows: 1

   * - ``B`` is
     - AHB write
     - AHB read returns
   * - the live bin
     - updates the table and the live taps of that channel (the fraction bits of the tap accumulators are cleared)
     - the live taps (integer part)
   * - awaiting write-back
     - updates the table and the write-back copy, so the write-back writes the new word
     - the write-back copy
   * - the incoming bin, between the first switch read and the switch sample
     - updates the table and the shadow word, so the switch loads the new word
     - the shadow word
   * - any other bin
     - updates the table
     - the table word

When one bin is in more than one role (a switch back to the bin awaiting
write-back), the first matching row applies. An AHB write is seen by every
switch sample that follows its OKAY response by more than 8 cycles of
``clk_sample``. Switch samples are timed by the cycle in which they are at
the ``fe_sample`` pins, and none before the address phase sees the write. In
between, the order of the write and the switch is free, but the write is
never lost. A read returns the word as it stands at one point between its
address phase and its OKAY.

Table word layout: tap 0 in bits ``[7:0]``, tap 1 ``[15:8]``, tap 2 ``[23:16]``,
tap 3 ``[31:24]``, each two's complement with two fraction bits (units of a
quarter sample step).

AHB-Lite slave
--------------

The slave has 32-bit registers on word addresses and no wait state for
register ID. Every other access crosses to ``clk_sample`` by a request and
acknowledge handshake with the address and data held stable, and
``hreadyout`` stays low until the acknowledge returns. Byte and half-word
writes (``hsize`` below 2) update the addressed bytes of a register, and
write the whole word of a table. ``htrans`` IDLE and BUSY get a zero-wait
OKAY. Bursts are served as single transfers. ``hprot`` and ``hmastlock`` are
ignored.

ERROR is the two-cycle AHB response. It is given:

- to any access other than ID while the sample domain is in reset, as seen
  through a two-stage synchronizer in ``clk_fabric``;
- to a table access while BIST runs, and to one that is in flight when BIST
  starts or when the sample domain enters reset;
- to an access to an address that is not in the map.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x0000
     - ID
     - RO
     - 0x5052_4D4C, held in ``clk_fabric``
   * - 0x0004
     - CTRL
     - RW
     - bit 0 DETECT_ENABLE, bit 1 LMS_ENABLE, bits [11:8] LMS_STEP, reset 0
   * - 0x0008
     - STATUS
     - RO
     - bit 0 running, bit 1 bist_done, bit 2 bist_fail, bit 3 BIST active
   * - 0x000C
     - SERVO_DROP_COUNT
     - RW
     - [15:0] reports discarded by any partition, saturating; a write of any size clears it
   * - 0x0010
     - OVERRUN_COUNT
     - RW
     - [15:0] output slots dropped, saturating; a write of any size clears it
   * - 0x0014
     - LINK_LOSS_COUNT
     - RW
     - [15:0] decision words lost in a partition, saturating; a write of any size clears it
   * - 0x0040 + 4t
     - DESKEW_DELAY(t)
     - RW
     - [10:0] delay ``D(t)`` in bits for ``t`` below ``T``, reset 0; a value over DMAX = 1,951 is stored as 1,951; addresses of ``t`` from ``T`` up are not in the map
   * - 0x1000 + 0x400 p + 16 B + 4 c
     - TABLE(p, B, c)
     - RW
     - target table word of partition ``p``, bin ``B``, channel ``c``; words with ``c`` of ``CHANNELS`` or more are plain storage

Partition ports (``prml_part``)
-------------------------------

Every partition port is registered inside the partition, and the top
registers every signal on its side too. The ports lie on the north edge in
this order.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - partition clock (``clk_sample`` or the partition's scan domain clock)
   * - ``rst_n``
     - in
     - 1
     - synchronous active-low reset, released on the same cycle in every partition
   * - ``smp_sample``
     - in
     - 6C
     - sample of channel ``c`` at ``[6c+5:6c]``
   * - ``smp_dropout``
     - in
     - C
     - dropout flag of channel ``c``
   * - ``srv_bin``
     - in
     - 6
     - servo bin, aligned with the samples
   * - ``srv_valid``
     - in
     - 1
     - servo report in this cycle
   * - ``srv_drop``
     - out
     - 1
     - one-cycle pulse: a report was discarded
   * - ``tbl_req``
     - in
     - 1
     - table request, held with its address and data until ``tbl_ack``; low for at least one cycle between requests; a request still high after its ``tbl_ack`` is not served again
   * - ``tbl_write``
     - in
     - 1
     - write (1) or read (0)
   * - ``tbl_addr``
     - in
     - 8
     - ``{bin[5:0], channel[1:0]}``
   * - ``tbl_wdata``
     - in
     - 32
     - write data
   * - ``tbl_ack``
     - out
     - 1
     - one-cycle pulse: the request is done; read data is valid with it
   * - ``tbl_rdata``
     - out
     - 32
     - read data
   * - ``cfg_enable``
     - in
     - 1
     - DETECT_ENABLE
   * - ``cfg_lms_enable``
     - in
     - 1
     - LMS_ENABLE
   * - ``cfg_lms_step``
     - in
     - 4
     - LMS_STEP
   * - ``dec_data``
     - out
     - 32
     - decision word
   * - ``dec_erasure``
     - out
     - 4
     - byte erasure flags
   * - ``dec_channel``
     - out
     - 2
     - channel of the word
   * - ``dec_valid``
     - out
     - 1
     - word valid; sent only with a credit
   * - ``dec_credit``
     - in
     - 1
     - one-cycle pulse: the top has freed one word of its link FIFO
   * - ``dec_lost``
     - out
     - 1
     - one-cycle pulse: a decision word was lost for want of credit
   * - ``run``
     - out
     - 1
     - detection running
   * - ``bist_run``
     - in
     - 1
     - run memory BIST; the pipelines are held in reset, and stay in reset
       until the memories have left BIST, up to three cycles after it falls
   * - ``bist_done``
     - out
     - 1
     - BIST finished, held until ``bist_run`` falls
   * - ``bist_fail``
     - out
     - 1
     - BIST found a fault, held until ``bist_run`` falls
   * - ``scan_in``
     - in
     - 4
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - chain outputs
   * - ``scan_en``
     - in
     - 1
     - scan enable of the partition's domain
   * - ``test_mode``
     - in
     - 1
     - test mode (static), not read inside the partition, since the top
       holds ``rst_n`` inactive and selects the partition's clock

The outcome table of "Target table accesses" applies to ``tbl_req``: a write
is seen by every switch sample more than 8 cycles after its ``tbl_ack`` and
by none before ``tbl_req`` rises, and a read returns the word as it stands
at one point in between.

Decision link
-------------

The link from a partition to the top uses credits. After reset the partition
holds four credits. It sends a word (``dec_valid`` high for one cycle) only
while it holds a credit, and spends one per word. The top writes each word
into a four-word FIFO and returns one credit (``dec_credit`` for one cycle)
for each word that leaves the FIFO. The channels of a partition finish a
decoded block of 64 samples in the same cycle. A block's words are sent word
``2k`` of channels 0 to ``C-1``, then word ``2k+1`` of channels 0 to ``C-1``. A partition
keeps eight words waiting; a word that finds no room is lost, ``dec_lost``
pulses, and LINK_LOSS_COUNT counts it. With the top draining its FIFOs at the
rate of the streams no word is lost. A clear (``cfg_enable`` low) gives the
partition its four credits again, and the top empties its link FIFOs without
returning credits.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
     - ports while it is asserted
   * - ``rst_sample_n``
     - 4 cycles of ``clk_sample`` and 3 of ``clk_fabric``
     - every sample-domain register: pipelines, live taps (not valid), links, deskew pointers, erasure intervals, output FIFO, counters, CTRL, DESKEW_DELAY, BIST engines
     - ``fmt_valid`` low, ``bist_done`` and ``bist_fail`` low, AHB accesses other than ID answered ERROR
   * - ``rst_fabric_n``
     - 2 cycles of ``clk_fabric``
     - the AHB slave and its side of the handshake
     - ``hreadyout`` high, ``hresp`` OKAY; the sample domain keeps running
   * - both together
     - the longer of the two
     - all of the above
     - as above

The target tables and the deskew buffers keep their contents through either
reset. The sample reset is released on the same ``clk_sample`` edge in all
four partitions. The first cycle after either reset accepts a transfer: an
AHB access in the first ``clk_fabric`` cycle after ``rst_fabric_n`` rises is
served, and samples and servo reports in the first ``clk_sample`` cycle
after the released reset reaches the partitions are taken. Resets are held
inactive while ``test_mode`` is high.

A sample reset alone during an AHB access ends that access with ERROR. A
fabric reset alone during an access abandons it; a write that had crossed
to ``clk_sample`` is done, one that had not is not.

Memory BIST
-----------

A rise of ``bist_mode`` (synchronized to ``clk_sample``) starts the five
engines: one per partition for its three SRAMs and one in the top for the
two deskew buffers. While BIST runs, the partitions' pipelines, the top's
link FIFOs, deskew pointers, erasure intervals, output packing and FIFO are
held in reset, ``fmt_valid`` is low, and table accesses get ERROR.
``bist_done`` rises when all five engines have finished, and ``bist_fail``
with it if any found a fault. Both stay until ``bist_mode`` falls. BIST
runs, for the ERROR rule, ``fmt_valid`` and STATUS bit 3, from the rise of
``bist_mode`` until it falls. ``bist_mode`` high when a sample reset ends
starts BIST as a rise does. BIST overwrites the target tables and deskew
buffers, so software reloads the
tables afterwards. The live taps are then not valid and detection restarts
with the next servo report.

Scan
----

The scan frame is five ``clk_scan`` cycles, phase 0 to 4. ``scan_phase`` is
high in phase 0. ``scan_in``, ``scan_en`` and ``scan_out`` change once per
frame and are specified against phase 0: the tester drives ``scan_in`` and
``scan_en`` for a frame before the rising edge that ends phase 0, and reads
``scan_out`` after phase 4. In a shift frame domain ``top`` shifts on phase
0, partition 3 on phase 1, partition 2 on 2, partition 1 on 3 and partition
0 on 4. In a capture frame all five domains capture on phase 2. The
registered scan enable falls at phase 0 of a capture frame and rises again
at phase 3. The phase counter is held at phase 0 while ``test_mode`` is low.
Counting the first rising edge of ``clk_scan`` that samples ``test_mode``
high as edge 1, the first frame's phase 0 ends on edge 7 (two synchronizer
stages, four cycles of start delay and the phase-0 register).
