===================================
Bayreuth-JD interface specification
===================================

The block has two streaming links on ``clk_jd`` and one register ring on ``clk_ring``. Channel
estimation writes one slot at a time over the 48-bit ``ce_`` link, and the block returns the
slot's LLRs over the 32-bit ``llr_`` link to the HARQ soft buffer. The host reads and writes the
block's registers over the ring, which has no flow control. Both links land on the south edge,
and the ring, clocks, resets and test ports on the west edge.

Everything below is seen at the ports of ``jd_top``. A transfer on a link takes place at a rising
edge of ``clk_jd`` at which both valid and ready are high. All cycle counts are ``clk_jd`` cycles
unless a ``clk_ring`` cycle is named.


Ports
=====

The budget of a ``clk_jd`` or ``clk_ring`` port is the external delay that the neighbour uses
(input delay for inputs, output delay for outputs), counted from the clock edge at the block's
registers.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 18 36

   * - port
     - dir
     - width
     - clock
     - budget
     - function
   * - ``clk_jd``
     - in
     - 1
     -
     - 8.138 ns period
     - Datapath clock, 122.88 MHz.
   * - ``clk_ring``
     - in
     - 1
     -
     - 50 ns period
     - Ring clock, 20 MHz, asynchronous to ``clk_jd``.
   * - ``rst_jd_n``
     - in
     - 1
     - async
     - set_max_delay
     - Reset of the ``clk_jd`` domain, active low.
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - set_max_delay
     - Reset of the ``clk_ring`` domain, active low.
   * - ``ce_valid``
     - in
     - 1
     - ``clk_jd``
     - 3.3 ns
     - A word is offered on ``ce_first`` and ``ce_data``.
   * - ``ce_first``
     - in
     - 1
     - ``clk_jd``
     - 3.3 ns
     - The word is a slot header.
   * - ``ce_data``
     - in
     - 48
     - ``clk_jd``
     - 3.3 ns
     - Header, R0, R1 or matched-filter word.
   * - ``ce_ready``
     - out
     - 1
     - ``clk_jd``
     - 3.3 ns
     - The block takes a word at the next edge if ``ce_valid`` is high. Low in reset.
   * - ``llr_valid``
     - out
     - 1
     - ``clk_jd``
     - 3.7 ns
     - An LLR word is offered. Low in reset.
   * - ``llr_data``
     - out
     - 32
     - ``clk_jd``
     - 3.7 ns
     - LLR word with first and last flags.
   * - ``llr_ready``
     - in
     - 1
     - ``clk_jd``
     - 3.7 ns
     - The HARQ buffer takes the word.
   * - ``ring_in_valid``
     - in
     - 1
     - ``clk_ring``
     - 20 ns
     - A ring word arrives.
   * - ``ring_in_data``
     - in
     - 16
     - ``clk_ring``
     - 20 ns
     - Ring word from the upstream node.
   * - ``ring_out_valid``
     - out
     - 1
     - ``clk_ring``
     - 20 ns
     - ``ring_in_valid`` delayed by one ``clk_ring`` cycle.
   * - ``ring_out_data``
     - out
     - 16
     - ``clk_ring``
     - 20 ns
     - Ring word to the downstream node, one ``clk_ring`` cycle after it arrived.
   * - ``scan_en``
     - in
     - 1
     -
     - 20 ns in shift
     - Scan shift enable, and the test enable of every clock gate. Low in functional mode.
   * - ``test_mode``
     - in
     - 1
     -
     - 20 ns in shift
     - Bypasses the reset synchronisers. Low in functional mode.
   * - ``scan_in``
     - in
     - 8
     -
     - 20 ns in shift
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 8
     -
     - 20 ns in shift
     - Scan chain outputs. Low in the RTL, connected when the chains are stitched.

``ce_ready`` is a register output and never depends on ``ce_valid`` in the same cycle. Once
``llr_valid`` is high it stays high, and ``llr_data`` stays unchanged, until the word is taken.
The source on ``ce_`` may withdraw or change a word that has not been taken, because the block
only looks at the words that it takes.


Channel-estimation link
=======================

Word formats
------------

A slot is a header followed by R0, R1 and the matched-filter outputs, in this order. With K codes
it has L(K) = 1 + K(K+1)/2 + K² + 22K words, which is 25 words at K = 1 and 745 at K = 16.
Complex values are packed with I in bits 15 to 0 and Q in bits 31 to 16, both two's complement.
Reserved bits should be 0 and are ignored.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - word
     - bits
     - content
   * - header (``ce_first`` = 1)
     - 4:0
     - K, the number of codes. Valid values are 1 to 16.
   * -
     - 7:5
     - reserved
   * -
     - 15:8
     - slot tag, reported in STATUS and APPLIED
   * -
     - 31:16
     - σ², unsigned, value m·2⁻¹⁵. The loader clamps m to 32 .. 32767.
   * -
     - 47:32
     - reserved
   * - R0, K(K+1)/2 words
     - 31:0
     - Upper triangle of the diagonal block, row-major (r = 0 .. K−1, c = r .. K−1), value m·2⁻¹⁵.
       Bits 47 to 32 are reserved.
   * - R1, K² words
     - 31:0
     - Block below the diagonal, R(i+1, i), row-major (r = 0 .. K−1, c = 0 .. K−1), value m·2⁻¹⁵.
       Bits 47 to 32 are reserved.
   * - matched filter, 22K words
     - 11:0
     - field 0, I
   * -
     - 23:12
     - field 0, Q
   * -
     - 35:24
     - field 1, I
   * -
     - 47:36
     - field 1, Q

Matched-filter word n carries symbol n = i·K + k of both fields (block row i = 0 .. 21, code
k = 0 .. K−1), as 12-bit signed values m·2⁻¹¹. Every word except the header has ``ce_first``
low.

The loader writes R0 (r, c) to ``u_inv`` at r·16 + c and R1 (r, c) at 256 + r·16 + c, as
received. It writes field 0 of word n to ``u_mf0`` and field 1 to ``u_mf1``, both at i·16 + k, as
16-bit values at 2⁻¹² (the 12-bit value shifted left by one bit).

Slots
-----

We count the words that the block takes. A header with a valid K starts a slot, and the slot is
complete when L(K) words including the header have been taken. Processing starts then, without
waiting for the next header.

* ``ce_ready`` is high while the block is idle or loading. It falls on the edge that takes the
  last word of a complete slot, so the next word waits at the link.
* It stays low while the block waits for the slot's configuration and while it computes, and
  rises when the computation ends. The LLR drain of that slot is still running then, and the next
  slot can load during it.
* The configuration is current about 20 cycles after the header is taken, and at most 25 when
  no reset intervenes and the previous header was taken at least 300 ns before, so such a slot
  of 25 or more words never waits for it. After a closer header it is current within 60 cycles,
  because the earlier snapshot handshake ends first.
* Through a slot's header, R0, R1 and matched-filter words ``ce_ready`` stays high, so a slot
  offered without gaps is taken in exactly L(K) consecutive cycles.

Words that do not fit a slot are handled as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - ``ce_first`` before L(K) words
     - The partial slot is dropped and counted in EVENTS[3:0]. The new header starts a slot.
   * - more than L(K) words
     - The slot is processed. The surplus words wait while it computes and are then taken and
       discarded up to the next ``ce_first``. The slot is counted once in EVENTS[7:4], when the
       first surplus word is taken.
   * - header with K = 0 or K > 16
     - The header and the words after it are discarded up to the next ``ce_first``. It is counted
       in EVENTS[3:0]. If it cuts a partial slot short, that slot is counted as well.
   * - words after ``rst_jd_n``
     - Discarded up to the first word with ``ce_first``.
   * - CONTROL[0] = 0 in the slot's snapshot
     - The slot is taken in full but not processed, and nothing is counted. Words up to the next
       ``ce_first`` are discarded.


LLR link
========

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - bits
     - content
   * - 29:0
     - six 5-bit signed LLR fields, field j in bits 5j+4 .. 5j
   * - 30
     - first word of the slot
   * - 31
     - last word of the slot

Each word holds the LLRs of one symbol. The slot's 44K words come in the order of field 0,
symbols n = i·K + k for i = 0 .. 21 and k = 0 .. K−1, and then field 1 in the same order. QPSK
fills fields 0 and 1 (I bit, Q bit). 16QAM fills fields 0 to 3 (I sign, Q sign, I amplitude,
Q amplitude). Unused fields are 0. Which bit of the bit pattern of TS 25.223 each field carries,
and the rotation of the matched-filter outputs that this assumes, is given under the LLR word
table of the numerics section (and of the 64QAM note for 64QAM). A positive LLR means that bit 0 is more likely, and every
LLR lies in −15 .. +15.

While ``llr_ready`` is high the block sends one word every cycle from the first word of a slot
to its last, without gaps. Low ``llr_ready`` holds the current word and loses nothing. The LLR
buffers are free again once the last word has been taken, and the next slot's demapping waits
until then. So a stalled HARQ buffer stalls the block, and the input link with it.


Register ring
=============

Frames
------

A frame is two valid words in consecutive ``clk_ring`` cycles, a header and then a data word.
Idle cycles (``ring_in_valid`` low) may come between frames, and frames may follow each other
without idle cycles.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - header bits
     - content
   * - 15
     - 1 read, 0 write
   * - 14
     - done, set by the node that executes the access
   * - 13:8
     - node address, 0x0A for this block
   * - 7:0
     - register address

The node passes every word on one ``clk_ring`` cycle later, with ``ring_out_valid`` equal to
``ring_in_valid`` of the cycle before. A frame whose header carries address 0x0A and a clear done
bit is executed: the header is passed on with done set, a write takes the data word into the
register and passes it on unchanged, and a read passes on the register's value in place of the
data word. Every other frame, and every word when the node is not aligned, is passed on
unchanged.

The node aligns to frames by idle cycles. After ``rst_ring_n`` it executes no frame until it
has seen an idle cycle, and a header followed by an idle cycle is not a frame. A header for this
node that is followed by an idle cycle is passed on with done set, and nothing is executed. The
forwarding
register has no reset, so ``ring_out_valid`` and ``ring_out_data`` are unknown after power-up
until the first ``clk_ring`` edge.

Registers
---------

All registers are 16 bits wide. Bits not listed read 0 and ignore writes. Other addresses read 0
and ignore writes, and their frames are still marked done.

.. list-table::
   :header-rows: 1
   :widths: 8 18 14 10 50

   * - addr
     - name
     - access
     - reset
     - content
   * - 0x00
     - ID
     - read
     - 0x4A44
     -
   * - 0x01
     - REVISION
     - read
     - 0x0001
     - 0x0002 in the 64QAM revision
   * - 0x02
     - CONTROL
     - staged
     - 0x0001
     - [0] enable, slots are processed. [1] qam64_enable, reads 0 and ignores writes in the base
       revision.
   * - 0x03
     - LLR_SCALE
     - staged
     - 0x0020
     - [7:0] LLR gain, unsigned, in steps of 1/16
   * - 0x04
     - MODULATION_LOW
     - staged
     - 0x0000
     - modulation of codes 0 to 7, code k in [2k+1:2k]
   * - 0x05
     - MODULATION_HIGH
     - staged
     - 0x0000
     - modulation of codes 8 to 15, code k in [2k−15:2k−16]
   * - 0x06
     - COMMIT
     - write, read
     - 0x0000
     - Write with [0] = 1 commits. Reads [3:0], the commit count.
   * - 0x08
     - STATUS
     - read
     - 0x0000
     - [7:0] tag of the last completed slot, [8] busy, a slot is being computed
   * - 0x09
     - EVENTS
     - read
     - 0x0000
     - [3:0] slots dropped, [7:4] slots with surplus words, [11:8] slots with saturation,
       [15:12] slots completed, each modulo 16
   * - 0x0A
     - APPLIED
     - read
     - 0x0000
     - [7:0] tag of the slot that took the latest snapshot, [11:8] commit count in that snapshot

A modulation code is 00 for QPSK and 01 for 16QAM. Codes 10 and 11 give 16QAM in the base
revision (64QAM in the 64QAM revision when qam64_enable is set).

Writes to CONTROL, LLR_SCALE and the two MODULATION registers go to a staged set, and reads of
these addresses return the staged values. A write to COMMIT with bit 0 set copies the whole
staged set into the committed set in one ``clk_ring`` cycle and adds one to the commit count. A
write with bit 0 clear does nothing. The block never uses the staged set, so a slot can never
see a configuration that is only partly written.

STATUS, EVENTS and APPLIED are copies of counters and tags on ``clk_jd``. The copy is refreshed
every six ``clk_ring`` cycles, and a read returns the ``clk_jd`` state of 130 to 430 ns before
the ``clk_ring`` edge that samples the read frame's data word, all fields from the same ``clk_jd``
cycle. The counters are cleared by ``rst_jd_n`` only. A slot
is completed when the block has written its last LLR to the buffer, and busy is high from the
start of its computation until then.


Configuration per slot
======================

Each slot uses one configuration, taken when the loader takes the slot's header. The loader asks
the ring side for a snapshot, and the ring side copies the committed set and the commit count
into a held word at the ``clk_ring`` edge where it takes the request. The ``clk_jd`` side then
captures the held word. The request reaches the ring side 116 to 166 ns after the header is taken
(two to three ``clk_ring`` cycles), and the configuration is current on ``clk_jd`` about 20 cycles
after the header. APPLIED then shows the slot's tag and the commit count that it uses.

Status travels the other way by the same kind of handshake, which the ring side starts again as
soon as the previous one has ended.

Both handshakes are four-phase, with a two-flop synchroniser on each request and acknowledge. A
held word has no reset and is loaded only when its own side takes a new request. The other side
captures it two or three edges of its own clock after the acknowledge rises, while it cannot
change.


Resets
======

``rst_jd_n`` and ``rst_ring_n`` are asserted asynchronously and released through a two-flop
synchroniser in their own domain, so they may rise at any time. In ``test_mode`` the pins drive
the domains' resets directly.

Each reset must be low for at least 200 ns with both clocks running. The length covers the other
domain's side of both handshakes. When one side's request or acknowledge drops at reset, the
other side needs up to three edges of its own clock to see the change and answer it, which is at
most 150 ns on ``clk_ring`` and 25 ns on ``clk_jd``. The side in reset holds its own synchronisers
at 0 meanwhile, so when it leaves reset after 200 ns it sees the true, idle state of the other
side and never takes a stale acknowledge or request. For the same reason a held word that the
reset side reloads after the reset cannot meet a capture that the other side started before it,
because that capture ends within 150 ns of the acknowledge.

After the reset pin rises the domain leaves reset after the second rising edge of its clock.

* ``ce_ready`` rises on the third rising edge of ``clk_jd`` after ``rst_jd_n`` rises, so the
  first word can be taken on the fourth.
* The ring node executes a frame whose header is sampled on the fourth rising edge of
  ``clk_ring`` after ``rst_ring_n`` rises, or later, provided the word sampled on the edge before
  is idle. Earlier words are passed on unchanged.

Reset of ``clk_jd`` alone
-------------------------

The control registers of ``clk_jd`` (valid bits, states, counters and flags) are reset. Data
registers and the macros keep their contents, and nothing reads them until new data has been
written. The scan outputs therefore show unknown values after reset in functional mode.

* ``ce_ready`` and ``llr_valid`` are low at once. A slot that is loading or computing is lost,
  and LLR words not yet taken are lost, so the HARQ buffer sees a slot without a last word. The
  next slot's first word marks its start.
* After the reset the loader discards words up to the next ``ce_first``.
* On the ring side, EVENTS, STATUS and APPLIED read 0 once the status copy has been refreshed.
  The staged and committed sets and the commit count are kept, and the next slot's snapshot uses
  them.

Reset of ``clk_ring`` alone
---------------------------

The node's decoder and registers are reset, and it passes every ring word on unchanged while it
is in reset. A frame meant for it during the reset is passed on with done clear and is not
executed, so the host must repeat it. A frame for this node whose header was passed on before
``rst_ring_n`` fell comes back with done set but is not executed, and a read then returns its own
data word. A word of such a frame that is forwarded at the edge where the reset falls can be
corrupt. The host repeats every frame that is in flight when it asserts the reset.

* The staged and committed sets return to their reset values and the commit count to 0.
  STATUS, EVENTS and APPLIED read 0 until the next status refresh, which restores the
  ``clk_jd`` values within 450 ns after ``rst_ring_n`` rises.
* A slot that is computing keeps the configuration that it took. The next slot takes the reset
  values unless the host commits a new set first.
* A snapshot requested during the reset is completed after it, with the reset values. One that
  was taken just before the reset may still arrive with the set from before it, always whole. A
  complete slot waits for its snapshot with ``ce_ready`` low.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - ring write during a slot
     - Goes to the staged set and changes nothing in the block.
   * - COMMIT during a slot
     - The running slot keeps its snapshot. The new set applies from the next header.
   * - COMMIT close to a header
     - A COMMIT executed before the header is taken applies to that slot. One executed more than
       200 ns after it applies to the next slot, or more than 460 ns after it when the previous
       header was taken less than 300 ns before. In between the order is free, and APPLIED[11:8]
       shows which set the slot took. A COMMIT in the same ``clk_ring`` cycle as the snapshot is
       not in it.
   * - a second header before the first snapshot arrived
     - The earlier snapshot is dropped and a new one is taken for the later header.
   * - input arriving during compute
     - ``ce_ready`` is low and the word waits at the link.
   * - LLR buffers still draining when the next slot's demapping is due
     - Demapping waits until the last word has been taken.
   * - ring access during ``rst_ring_n``
     - Passed on unchanged, not executed. A frame whose header was passed on before the reset
       fell comes back with done set but is not executed, and a word forwarded at the edge where
       the reset falls can be corrupt, so the host repeats every frame in flight.
   * - STATUS or EVENTS read while a slot completes
     - The read returns the state either before or after the completion, never a mix. The new
       values are readable within 450 ns.
   * - reset of one domain during a snapshot or status transfer
     - The transfer is abandoned or completed with whole values. A snapshot lost to
       ``rst_jd_n`` is never needed, because its slot is lost too.


Pin order
=========

The flow places the pins from the lists below, one pin per line. On the south edge the list runs
from west to east, and on the west edge from south to north. A range ``name[a:b]`` stands for the
pins ``name[a]``, ``name[a+1]`` and so on up to ``name[b]``, in that order. The south edge has 85
pins and the west edge 56.

South edge, west to east::

   ce_valid
   ce_first
   ce_data[0:47]
   ce_ready
   llr_valid
   llr_data[0:31]
   llr_ready

West edge, south to north::

   ring_in_valid
   ring_in_data[0:15]
   ring_out_valid
   ring_out_data[0:15]
   clk_jd
   clk_ring
   rst_jd_n
   rst_ring_n
   scan_en
   test_mode
   scan_in[0:7]
   scan_out[0:7]
