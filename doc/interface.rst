Interface of the upstream deframer
==================================

This document gives everything that is seen at the ports and in the registers of
``upstream_deframer`` and of its lane partition ``lane_rx``, in enough detail to
build a testbench from it. Bit 0 is the least significant bit of every field, and
the first byte of a word on a wire is always its most significant byte.

Top-level ports
---------------

All resets are active low and are asserted asynchronously. Every other input is
synchronous to the clock in the last column.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 16 40

   * - port
     - dir
     - width
     - clock
     - use
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 100 MHz
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 100 MHz
   * - ``lane_hi0`` .. ``lane_hi3``
     - in
     - 1
     -
     - PHY word clocks for 9.95328 Gb/s, 311.04 MHz
   * - ``lane_lo0`` .. ``lane_lo3``
     - in
     - 1
     -
     - PHY word clocks for 2.48832 Gb/s, 77.76 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring domain reset
   * - ``lane_rst_n0`` .. ``lane_rst_n3``
     - in
     - 1
     - async
     - lane domain resets
   * - ``phyN_data``
     - in
     - 32
     - lane N
     - PHY word, bit 31 received first
   * - ``phyN_valid``
     - in
     - 1
     - lane N
     - ``phyN_data`` holds a received word
   * - ``phyN_cdr_rst``
     - out
     - 1
     - lane N
     - CDR reset, high for 8 lane cycles after each burst window. A pulse that a rate
       switch overlaps counts cycles of both clocks and lasts through the clock stop, at
       most 118 ns. It changes only at rising edges of the lane clock.
   * - ``dba_data``
     - in
     - 64
     - core
     - grant word
   * - ``dba_valid``
     - in
     - 1
     - core
     - ``dba_data`` is valid
   * - ``dba_ready``
     - out
     - 1
     - core
     - a grant word is accepted where ``dba_valid`` and ``dba_ready`` are both high
   * - ``dba_sof``
     - in
     - 1
     - core
     - one-cycle pulse at the start of each upstream frame
   * - ``egr_data``
     - out
     - 128
     - core
     - SDU bytes, first byte in bits 127:120
   * - ``egr_port_id``
     - out
     - 16
     - core
     - XGEM Port-ID of the beat
   * - ``egr_sop``, ``egr_eop``
     - out
     - 1
     - core
     - first and last beat of an SDU
   * - ``egr_bytes``
     - out
     - 5
     - core
     - valid bytes in the beat, 1 to 16, counted from bit 127
   * - ``egr_error``
     - out
     - 1
     - core
     - on an ``egr_eop`` beat: the SDU is damaged and must be discarded
   * - ``egr_valid``
     - out
     - 1
     - core
     - the beat is valid. Egress has no ready.
   * - ``ring_in_data``
     - in
     - 16
     - ring
     - register ring word
   * - ``ring_in_frame``
     - in
     - 1
     - ring
     - first word of a ring frame
   * - ``ring_out_data``, ``ring_out_frame``
     - out
     - 16, 1
     - ring
     - ring words passed on
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode: ``scan_clk`` drives every register
   * - ``scan_en``
     - in
     - 1
     - scan
     - shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40
     - scan
     - chains 0 to 7 at the top, then eight for each lane in lane order

``scan_mode`` and ``scan_en`` must be low in operation. ``scan_out`` is driven low
until the chains are stitched into the netlist.

Partition ports
---------------

``lane_rx`` is instantiated four times (``u_lane0`` to ``u_lane3``). Its ports on
the north edge belong to ``core_clk``, those on the south edge to the lane.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 12 46

   * - port
     - dir
     - width
     - clock
     - use
   * - ``core_clk``, ``scan_clk``, ``lane_hi``, ``lane_lo``
     - in
     - 1
     -
     - clocks; at the top ``scan_clk`` takes a feed mux, which passes the core root from the
       leaf of ``core_clk`` in test mode
   * - ``core_rst_n``, ``lane_rst_n``
     - in
     - 1
     - async
     - raw resets, straight from the top ports
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     -
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan
     - the partition's eight chains
   * - ``phy_data``, ``phy_valid``
     - in
     - 32, 1
     - lane
     - PHY word
   * - ``phy_cdr_rst``
     - out
     - 1
     - lane
     - CDR reset
   * - ``frame_sof``
     - in
     - 1
     - core
     - registered ``dba_sof``
   * - ``desc_data``
     - in
     - 64
     - core
     - burst descriptor
   * - ``desc_valid``, ``desc_ready``
     - in, out
     - 1
     - core
     - descriptor handshake. A descriptor of the frame after the current one must not
       be offered until 100 core cycles after ``frame_sof``. The lane takes the new frame
       parity only when the frame's snapshot arrives, up to about 81 ns after
       ``frame_sof`` at LO, and an earlier descriptor could open in the current frame.
       The grant manager offers none before cycle 1,024.
   * - ``cfg_delimiter``
     - in
     - 64
     - core, static
     - delimiter pattern. LO uses bits 63:32.
   * - ``cfg_threshold``
     - in
     - 7
     - core, static
     - largest Hamming distance that is a match
   * - ``cfg_search_words``
     - in
     - 8
     - core, static
     - lane words searched for the delimiter once the window opens
   * - ``fifo_data``, ``fifo_tag``
     - out
     - 64, 16
     - core
     - head entry of the lane FIFO
   * - ``fifo_valid``, ``fifo_pop``
     - out, in
     - 1
     - core
     - the head entry is removed where both are high
   * - ``synd_data``
     - out
     - 256
     - core
     - syndromes S0 to S31, S0 in bits 7:0. LO uses S0 to S15 and drives the rest low.
   * - ``synd_slot``, ``synd_rate``, ``synd_words``
     - out
     - 2, 1, 5
     - core
     - codeword slot, rate (1 for HI) and entries in the codeword
   * - ``synd_valid``, ``synd_ack``
     - out, in
     - 1
     - core
     - ``synd_valid`` stays high, with the fields stable, until a one-cycle ``synd_ack``
   * - ``lane_ready``
     - out
     - 1
     - core
     - both halves of the lane are out of reset

The static ``cfg_*`` inputs must change only while the lane has no open window and
no descriptor that can open one (the lane disabled in ``CONTROL``, and its earlier
bursts ended).

Grant words
-----------

The DBA engine sends one 64-bit grant word for each allocation. Words that belong
to one burst are sent in order, with no word for the same lane between them.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - bits
     - field
     - meaning
   * - 63:62
     - lane
     - wavelength, 0 to 3
   * - 61
     - first
     - first allocation of a burst
   * - 60
     - last
     - last allocation of a burst. A burst of one allocation has both set.
   * - 59:46
     - alloc_id
     - Alloc-ID
   * - 45:30
     - start
     - burst start, in HI words from the frame start (first word only)
   * - 29:14
     - words
     - size of the allocation in 32-bit words, DBRu included
   * - 13:4
     - onu_id
     - ONU-ID (first word only)
   * - 3
     - dbru
     - the allocation begins with a 4-byte DBRu
   * - 2:0
     -
     - zero

Grant words accepted between two ``dba_sof`` pulses belong to the frame that the
second pulse starts. At most 128 allocations a lane a frame are stored. A lane
holds up to ``GRANT_DEPTH`` + 4 descriptors, dropped bursts included, in its grant
queue and the four-entry crossing in front of it, before one waits (``GRANT_DEPTH``
is 16 in the delivered top). A descriptor can also wait for a few lane cycles when
descriptors for one lane come faster than the crossing passes them on. The FS burst
of a grant is ``2 + sum(words)`` words long, which must be even.

The DBA engine must keep these gaps between the bursts of one lane. A gap counts in
HI words from the frame time of the previous burst's last bit to the next burst's
start word.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - bursts
     - shortest gap
     - why
   * - both at HI
     - 12 HI words
     - the next window opens only after the previous one's CDR reset (8 HI cycles)
   * - both at LO
     - 44 HI words
     - the next window opens only after the previous one's CDR reset (8 LO cycles)
   * - at different rates
     - 32 HI words (100 ns)
     - the lane switches its clock in the gap

A burst at the other rate that starts less than 27 HI words after a HI burst, or less
than 22 after a LO burst, is refused and counted in ``BURSTS_LOST``. Between those
figures and 32 it can be refused, delivered or lost. No gap applies to the first
burst of a lane after a reset.

``dba_ready`` is low during core reset and the sweep that follows it, for the
first 1,024 core cycles after each ``dba_sof``, while a grant word waits to write a
grant-table half that a burst of an earlier frame on its lane still reads, and while
a descriptor waits for room in its lane. Such a burst holds its half from the
acceptance of its last grant word until it has been parsed or its loss recorded,
wherever it is, so a window may search past the end of its frame.
It falls in the cycle after a descriptor starts to wait, or after a word is accepted
behind one that waits, so up to two accepted words wait in the grant manager's input
buffer. A word that waits holds the words of every lane behind it. Every grant word
is judged against ``CONTROL`` and ``lane_ready`` when it leaves that buffer. Grants
for a lane whose ``lane_ready`` is low, grants for a lane disabled in ``CONTROL``,
and allocations over 128 in a frame are accepted, dropped and counted in
``GRANTS_DROPPED``.

A burst takes the rate that the ``RATE`` register gives its lane in the cycle in
which its first grant word is accepted, so every burst whose first word is accepted
after a ring write to ``RATE`` has completed takes the new rate. A word accepted in
the cycle of a ``dba_sof`` pulse belongs to the frame that the pulse starts.

The last word of every burst gives the lane a descriptor, unless the lane's
``lane_ready`` is low. If any word of the burst was dropped, the descriptor is
marked dropped. It opens no window, and the lane records a lost burst in its turn,
because the ONU still sends the burst. Once a word of a burst is dropped, its later
words are dropped and counted too, and so are the remaining words of a burst still
open when the frame changes (its descriptor keeps the frame of its first word). A
word that is not a first word, with no burst open, is dropped and counted and gives
no descriptor. A descriptor that waits for its lane is discarded only if the lane's
``lane_ready`` falls, and the lane reset then records the loss. ``GRANTS_DROPPED``
does not count the words of a discarded descriptor again. The frame parity is 0
after core reset.

Upstream burst format
---------------------

Within a burst window the PHY words carry, in order, a preamble of any content, the
delimiter (all 64 bits of ``DELIMITER`` in HI, bits 63:32 in LO), and the FS burst,
which is FEC-encoded and then scrambled. The delimiter may start at any bit
offset of a word. Words with ``phyN_valid`` low are skipped as if absent.

The burst begins at the frame time of its start word. Frame time 0 is the core_clk
edge that samples ``frame_sof`` high at the partition, one cycle after the edge that
samples ``dba_sof`` high. The window can open somewhat before or after that, and
the search also counts delimiters that begin shortly before its first word
(specification, Frame time and windows and Delimiter search).
When the preamble is within these lengths, a delimiter with at most ``THRESHOLD``
bit errors lies within the search, and it is found unless an earlier window matches
by chance.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - rate
     - shortest preamble
     - longest preamble
   * - HI
     - 1 bit
     - 32 x ``SEARCH_WORDS`` - 128 bits
   * - LO
     - 17 bits
     - 32 x ``SEARCH_WORDS`` - 56 bits

A shorter preamble loses the burst when the window opens late enough, and a longer
one when it opens early enough. With the reset value of ``SEARCH_WORDS`` the longest
preambles are 896 and 968 bits. The table holds for bursts that keep the gaps under
Grant words and start at word 2 of the frame or later (HI), or at word 7 or later
(LO). These bursts need a longer preamble:

* a burst that starts earlier in its frame, at least 101 bits (HI) or 81 bits (LO),
  because its window waits for the frame's snapshot to reach the lane;
* the first burst after a rate switch, at least 64 bits, because its window waits
  for the switch and a fresh snapshot.

FS burst
~~~~~~~~

Before FEC the FS burst is a sequence of 32-bit words.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - part
     - content
   * - FS header
     - ONU-ID (31:22), Ind (21:13), HEC (12:0)
   * - allocations
     - one for each grant word of the burst, in grant order, each exactly ``words``
       long: a DBRu word when ``dbru`` is set, then XGEM frames. A tail of fewer
       than eight bytes is padding.
   * - FS trailer
     - BIP-32, the XOR of every earlier word of the FS burst

An XGEM frame is an 8-byte header followed by PLI payload bytes and zero padding
up to a multiple of four bytes.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - bits
     - field
     - meaning
   * - 63:50
     - PLI
     - payload length in bytes
   * - 49:48
     - key index
     - passed on unchanged in meaning. Payloads are not decrypted here.
   * - 47:32
     - Port-ID
     - 0 to 1023 are served. 0xFFFF marks an idle frame.
   * - 31:14
     - options
     - ignored
   * - 13
     - LF
     - last fragment of the SDU
   * - 12:0
     - HEC
     - header check

HEC
~~~

The HEC of the XGEM header and of the FS header is a BCH(63,12) remainder in bits
12:1 and an even parity bit in bit 0. The remainder is that of the header's
information bits (51 for XGEM, 19 for FS, most significant first), multiplied by
x^12, divided by x^12 + x^10 + x^8 + x^5 + x^4 + x^3 + 1. The parity bit makes the
number of ones in the whole header (64 or 32 bits) even. The block checks the HEC
and never corrects a header.

FEC
~~~

The FS burst is cut into codewords of K data bytes (216 in HI, 232 in LO), the
last one shortened to what remains, and each gets 2t parity bytes (t = 16 in HI,
8 in LO). The code is Reed-Solomon over GF(2^8) with the field polynomial
x^8 + x^4 + x^3 + x^2 + 1 and generator ``g(x) = (x - a^0)(x - a^1) ... (x - a^(2t-1))``,
a = 0x02. The data bytes are the high-order coefficients, sent first, and the
parity is the remainder of ``m(x) x^2t`` divided by ``g(x)``. Because every part is a
multiple of eight bytes, each codeword fills whole 64-bit FIFO entries: 31 for a
full codeword, and ``K'/8 + 2t/8`` for a shortened one.

Scrambling
~~~~~~~~~~

Every bit from the first bit after the delimiter to the last parity bit of the
burst is XORed with the sequence ``c(k) = c(k-58) XOR c(k-39)`` (the polynomial
x^58 + x^39 + 1), where c(0) to c(57) are the bits of the seed, most significant
first. The seed is ``{48'hFFFF_FFFF_FFFF, onu_id}`` with the ONU-ID of the burst's
grant. (ITU-T G.989.3 also places the superframe counter in the initial state.
This block leaves it out, so the DBA engine and the ONUs must agree on that.)

Egress
------

Each SDU leaves as a sequence of beats on one Port-ID: ``egr_sop`` on the first,
``egr_eop`` on the last, 16 bytes in every beat but the last, which holds 1 to 16.
Beats of different Port-IDs may be interleaved. Beats of one Port-ID are never
interleaved with another SDU of that Port-ID and leave in order. A damaged SDU
ends with an ``egr_eop`` beat with ``egr_error`` high, and only such a beat may have
``egr_bytes`` equal to 0. ``egr_error`` is high when any of these holds:

* a codeword that carried any byte of the SDU or of its XGEM headers was
  uncorrectable;
* a loss that reached the SDU's ONU, or the whole lane, was recorded between the
  start of one fragment of the SDU and the start of the next (see below);
* the rest of the SDU was cut off by a HEC failure, a dropped codeword, a lost
  burst or a lane reset.

The outcome is exact. Losses of other ONUs never end an SDU, however many lie
between its fragments. Between fragments nothing ends an open SDU, so an SDU whose
remaining fragments are all lost stays open at egress, without ``egr_eop``, until
its Port-ID sends again, and then ends with ``egr_error``. The packet buffer needs
its own timeout for a Port-ID that stops.

A loss is recorded on a lane when a burst window closes without a delimiter, when
a descriptor's frame ends before its window could open, when a burst is refused
because a rate switch could not be made in time, when a burst's grants were dropped
by the grant manager, when a codeword is dropped for want of a free slot, when a
burst's FS header fails its HEC or names another ONU, when an XGEM header fails its
HEC or its PLI runs past the allocation (the rest of the allocation is lost), and
when the lane is reset. A loss reaches only the SDUs of the ONU whose burst it cut,
as named by the burst's grant. A lane reset reaches every SDU of the lane, and so do
the few other losses that the specification lists under Parsing and reassembly.

A fragment is damaged when any codeword that holds its XGEM header or payload
bytes was uncorrectable; padding does not count. An uncorrectable codeword leaves
the decoder as received, and parsing goes on over its bytes. A fragment that is
cut off, or damaged, ends its SDU in error; the context then closes if the
fragment had LF set, and discards until LF otherwise.

XGEM has no start-of-SDU mark, so a fragment that finds its context closed starts
a new SDU. If the first fragment of an SDU is lost while the context is closed,
the rest of that SDU leaves as a shorter SDU without ``egr_error``. This is a limit
of the framing, and the packet buffer's length checks must catch it.

The register ring
-----------------

The ring carries frames of three words, ``ring_in_frame`` high on the first:

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - word
     - bits
     - meaning
   * - 0
     - 15
     - response (0 in a request)
   * -
     - 14
     - write (1) or read (0)
   * -
     - 13:8
     - hop count
   * -
     - 7
     - busy: the node refused the request
   * - 1
     - 15:0
     - register address
   * - 2
     - 15:0
     - write data, or read data in a response

A request with hop count 0 is for this node. The node carries it out and sends the
frame on as a response, with bit 15 set and, for a read, the register's value in
word 2. A request with a higher hop count leaves with the count one lower, and a
response leaves unchanged, two ring cycles after it arrived. The node sends its
own response only after two idle words, so a frame that arrives in the third
cycle of that response, and any frame right behind it, leaves three cycles after
arrival until the next idle word or request that the node takes. For two ring
cycles after ``ring_rst_n`` rises arriving words are dropped, and until the crossing
is ready, and during a core reset, requests for this node are returned busy. The
controller keeps one request outstanding at this node. A second request for the
node that arrives while one is being served is returned at once with bits 15 and 7
set. Idle words have ``ring_in_frame`` low. A write has taken effect in core_clk
before its response leaves the node.

Registers
---------

Registers are 16 bits wide and live in core_clk. Unused addresses read as zero
and ignore writes. Bits outside a register's field read as zero and ignore writes.
Counters wrap at 16 bits. A write to a counter sets it, and an increment in the
same cycle is added to the written value, so no event is lost.

.. list-table::
   :header-rows: 1
   :widths: 16 20 10 14 40

   * - address
     - name
     - access
     - reset
     - content
   * - 0x0000
     - ``ID``
     - RO
     - 0x5D01
     - block identifier
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0x0000
     - bits 3:0 enable lanes 0 to 3. A disabled lane drops its new grants and records
       a loss for each of their bursts. Bursts already in its grant queue still open.
   * - 0x0002
     - ``RATE``
     - RW
     - 0x000F
     - bits 3:0, rate of each lane's new grants: 1 for HI, 0 for LO
   * - 0x0003
     - ``STATUS``
     - RO
     - 0x0000
     - bits 3:0 ``lane_ready`` of each lane, bit 4 the context sweep after core reset is done
   * - 0x0004
     - ``SCRATCH``
     - RW
     - 0x0000
     - no function
   * - 0x0100 + 0x20 N + 0..3
     - ``DELIMITER``
     - RW
     - see below
     - delimiter of lane N, bits 15:0 at offset 0 to 63:48 at offset 3
   * - 0x0100 + 0x20 N + 4
     - ``THRESHOLD``
     - RW
     - 0x0008
     - bits 6:0, largest Hamming distance that counts as a match
   * - 0x0100 + 0x20 N + 5
     - ``SEARCH_WORDS``
     - RW
     - 0x0020
     - bits 7:0, lane words searched once a window opens
   * - 0x0100 + 0x20 N + 8
     - ``BURSTS``
     - counter
     - 0
     - bursts delimited
   * - 0x0100 + 0x20 N + 9
     - ``BURSTS_LOST``
     - counter
     - 0
     - lost markers: windows closed without a delimiter (a search of 0 words included),
       descriptors whose frame ended before their window could open, bursts refused
       for a rate switch, and bursts whose grants were dropped
   * - 0x0100 + 0x20 N + 10
     - ``CW_CORRECTED``
     - counter
     - 0
     - codewords with 1 to t byte errors, parity bytes included
   * - 0x0100 + 0x20 N + 11
     - ``CW_UNCORRECTABLE``
     - counter
     - 0
     - codewords with more errors than t
   * - 0x0100 + 0x20 N + 12
     - ``CW_DROPPED``
     - counter
     - 0
     - codewords dropped for want of a free slot
   * - 0x0100 + 0x20 N + 13
     - ``HEC_ERRORS``
     - counter
     - 0
     - FS and XGEM headers whose HEC failed, and XGEM headers whose PLI runs past the
       allocation
   * - 0x0100 + 0x20 N + 14
     - ``BIP_ERRORS``
     - counter
     - 0
     - FS bursts whose BIP-32 did not match
   * - 0x0100 + 0x20 N + 15
     - ``SDU_ERRORS``
     - counter
     - 0
     - SDUs that left with ``egr_error``
   * - 0x0100 + 0x20 N + 16
     - ``GRANTS_DROPPED``
     - counter
     - 0
     - grant words dropped
   * - 0x0100 + 0x20 N + 17
     - ``LOSS_COUNT``
     - RO
     - 0
     - losses recorded on the lane, modulo 2^16
   * - 0x0100 + 0x20 N + 18
     - ``PORTID_DROPPED``
     - counter
     - 0
     - XGEM frames of PLI 1 or more dropped for a Port-ID over 1023

Write a lane's ``DELIMITER``, ``THRESHOLD`` and ``SEARCH_WORDS`` only while the lane is
disabled in ``CONTROL`` and none of its bursts can still open a window, because the
lane reads them without synchronizers. No register shows the grant queue. Grants
accepted after the lane was disabled open no window, and those accepted before it
belong to the current frame or the next, so the writes are safe from the second
``dba_sof`` after the lane was disabled, once its last granted burst has ended.

The delimiter resets to 0xB2C5_0FA1_4C7D_93E6. The threshold's reset value suits
the 64-bit HI delimiter. A lane that runs at LO should have a threshold of 3 or
less, because the 32-bit LO delimiter lies only 12 bits from some windows of an
alternating preamble, so a delimiter with four bit errors could otherwise be found
at the wrong offset.

Resets
------

Each reset must be held low for at least 200 ns. That covers three LO cycles,
a clock switch in progress (50 ns at most) and the two-stage synchronizers of every
domain that the reset reaches. A reset asserts without a clock in the domains that
it resets as a whole, and their registers take their reset values at the next edge
of their own clock. Where a reset reaches a domain that keeps running (a lane reset
at the partition's core half, a ring reset at the register file's half of the ring
crossing, a core reset at the ring node's half), it first passes a two-stage
synchronizer of that domain, so those registers take their reset values at the
third edge of their clock after the reset asserts. Every register holds its reset
value until the reset ends. No port accepts a transfer until the logic behind it is
out of reset.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect when asserted alone
   * - ``core_rst_n``
     - Resets the core domain, the registers included, and every crossing into it,
       so that every lane's grant queue, FIFO and syndrome handshake are emptied on
       both sides and the lane logic restarts. Open windows are abandoned. After
       the release the four context banks are written closed (256 cycles), and only
       then do ``STATUS`` bit 4, ``lane_ready`` and ``dba_ready`` rise. Bytes of SDUs
       open at the reset are never sent. A ring request in progress gets a response
       only if the register file finished it before the reset, and it is never
       carried out after the reset ends. A finished request can still go unanswered
       when its acknowledge reaches the ring node in the same ring cycle as the reset.
   * - ``lane_rst_nN``
     - Resets lane N's domain, its clock mux (to HI) and both halves of its
       crossings. Its queued descriptors and open window are abandoned. The core
       side records a loss on lane N before it takes lane N's next codeword, drops
       lane N's partly received codeword, and ends lane N's open SDUs with
       ``egr_error``. Other lanes go on undisturbed.
   * - ``ring_rst_n``
     - Resets the ring node and both halves of its register crossing. A request in
       progress is either carried out entirely or not at all, and gets no response.
       Register values are kept.

A transfer that a port completes at the first clock edge after a reset asserts,
or at the partition's core-side ports in the first three core edges after a lane
reset alone asserts, still counts as made before the reset. What a crossing
holds when a reset asserts is discarded on both sides and is never delivered
after the reset. For a lane reset the loss item and ``LOSS_COUNT`` account for it,
and a core reset empties everything downstream as well. A word that enters a
crossing after the reset is delivered exactly once and in order.

Under a lane or core reset ``phyN_cdr_rst`` goes low at the first rising edge of the
lane clock and stays low until the first window after the reset closes. From
power-up until that edge its value is undefined.

In the first cycles after a reset ends, the ports behave as follows:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - port
     - first access after the reset
   * - ``desc_ready`` (partition)
     - low until both halves are out of reset, and high in the first cycle of
       ``lane_ready``, so a descriptor held on ``desc_valid`` across the reset is
       taken in that cycle
   * - ``fifo_valid``, ``synd_valid`` (partition)
     - low in every cycle in which ``lane_ready`` is low
   * - ``dba_ready``
     - after a lane reset, high in the first core cycle after the release, unless one
       of the holds under Grant words keeps it low. A grant for the lane in that
       cycle is accepted, dropped and counted in ``GRANTS_DROPPED``, because the
       lane's ``lane_ready`` is still low.
   * - ``ring_in_*``
     - after ``ring_rst_n``, a request that arrives in the first two ring cycles is
       dropped, and later ones are returned busy until the crossing is ready. After
       ``core_rst_n`` alone, requests are returned busy until the crossing is ready.

Conflicts
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests that meet
     - outcome
   * - two lanes reach one context bank in a cycle
     - round robin among the requesting lanes, per bank. The lane that waits keeps
       its data, and nothing is lost at line rate.
   * - two fragments of one Port-ID in back-to-back bank cycles
     - the second sees the context as the first one leaves it (write bypass)
   * - corrector read and FIFO drain at one codeword buffer
     - the corrector reads, and the drain waits a cycle
   * - parser read and DBA write at one grant table
     - the parser reads, and the write waits in the grant manager
   * - DBA write to a grant-table half that a burst of an earlier frame on its lane
       still reads
     - the word waits at the head of the grant manager's buffer, with every word
       behind it, until that burst has been parsed or its loss recorded. Grants of
       one frame never wait for that frame's bursts.
   * - ring write and a counter increment on one register
     - the increment is added to the written value
   * - ring write to ``RATE`` and a grant word in one cycle
     - the grant takes the old rate
   * - four banks at the egress port
     - round robin, one beat a cycle
