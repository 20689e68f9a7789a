Upstream deframer specification
===============================

The upstream deframer sits in an NG-PON2 OLT line card between the PHY of four
upstream wavelengths and the upstream packet buffer. For every wavelength it finds
the bursts that the DBA engine granted, corrects them with one shared Reed-Solomon
decoder, parses the XGTC framing and rebuilds the XGEM SDUs, which leave on one
128-bit egress port. The chip carries two of these blocks, one per NG-PON2 port.

The block is built on ASAP7 as a top level, ``upstream_deframer``, that holds four
hardened copies of a lane partition, ``lane_rx`` (instances ``u_lane0`` to
``u_lane3``), twelve SRAMs and the shared decoder. The core clock runs at 1.0 GHz
at the slow corner (SS, 0.63 V, 100 C). Each lane runs at 9.95328 Gb/s (mode
``hi``) or 2.48832 Gb/s (mode ``lo``), and the rate of a lane can be changed in
service. Ports, formats and registers are given in the interface document, and
the reference model of the data path is kept in ``model``.

Data flow
---------

A burst passes these units in order. The first group is inside ``lane_rx`` and
runs in the lane clock, the rest is at the top in ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - level
     - unit
     - job
   * - lane_rx
     - ``lane_clock_mux``
     - glitch-free switch between ``lane_hi`` and ``lane_lo``, and ``scan_clk`` in test mode
   * - lane_rx
     - ``grant_queue``
     - ``GRANT_DEPTH`` burst descriptors, written from core_clk through a small asynchronous FIFO
   * - lane_rx
     - ``burst_window``
     - frame word counter, window open and close, rate switch requests, ``phy_cdr_rst``
   * - lane_rx
     - ``delimiter_search``
     - Hamming correlation of the delimiter at all 32 bit offsets of each word
   * - lane_rx
     - ``word_aligner``, ``descrambler``
     - realign the burst to the found offset, then descramble
   * - lane_rx
     - ``syndrome_unit``
     - 2t syndromes at four bytes a lane cycle
   * - lane_rx
     - ``codeword_packer``, ``lane_fifo``
     - 64-bit entries with tags, into a Gray-pointer asynchronous FIFO read in core_clk
   * - lane_rx
     - ``syndrome_crossing``
     - syndromes held stable and passed to core_clk under a toggle handshake
   * - top
     - ``ring_node``, ``register_file``
     - register ring node in ring_clk, registers in core_clk behind a request and acknowledge crossing
   * - top
     - ``grant_manager``
     - grant words into four grant tables, descriptors to each lane, the frame parity
   * - top
     - ``codeword_buffer`` x4
     - drains its lane FIFO into a 128x64 SRAM of four codeword slots
   * - top
     - ``decode_scheduler``
     - syndrome queue, round robin over lanes, in order within a lane. Zero syndromes bypass the solver.
   * - top
     - ``key_equation_solver``
     - riBM over two codeword contexts interleaved cycle by cycle, t = 16 or 8
   * - top
     - ``chien_forney``
     - root count at 16 positions a cycle, then correction at eight positions (one 64-bit word) a cycle
   * - top
     - ``header_parser`` x4
     - FS header, allocations from the grant table, XGEM headers with HEC, BIP-32
   * - top
     - ``reassembly_lane`` x4
     - packs XGEM payload into 128-bit beats, holds EOP beats for the codeword flag
   * - top
     - ``context_crossbar``
     - 4 x 4, 128 bits, round robin per bank. Port-ID bits 1:0 select the bank.
   * - top
     - ``context_bank`` x4
     - 256x128 SRAM read-modify-write pipeline with a bypass for back-to-back use of one Port-ID
   * - top
     - ``egress_arbiter``
     - round robin over the four banks onto the egress port

Sizes and rates
~~~~~~~~~~~~~~~

A lane at HI delivers 32 bits every 3.215 ns. A full codeword is 248 bytes, 62
lane words or 31 FIFO entries, so each lane ends a codeword every 199.3 core
cycles and the four lanes together one every 49.8 cycles. The key-equation loop
is cut by one register, and two codewords alternate through it, so the solver
takes ``2 x 2t + 4`` cycles for a pair, 68 at t = 16: two codewords every 80 cycles
with load and unload. The corrector takes one 64-bit word a cycle, 31 cycles a
codeword. Egress carries 16 bytes a cycle against at most 5 bytes a cycle of
payload from the four lanes.

Lane partition
--------------

Frame time and windows
~~~~~~~~~~~~~~~~~~~~~~

Frame time is kept in core_clk by a timer that ``frame_sof`` clears, in units of
HI words. Frame time 0 is the core_clk edge that samples ``frame_sof`` (the
registered ``dba_sof``) high. The timer adds 31,104 to a phase accumulator every core
cycle and counts a word each time the phase passes 100,000, which is exactly
311.04 MHz. At each ``frame_sof`` and after each clock switch the core half sends
the timer value, with the frame parity, across a toggle handshake, and the lane
loads its own word counter from it with the handshake's fixed latency added.
Between loads the lane counter advances by 1 a lane cycle in HI and by 4 in LO.
The lane counter is within two HI words of the timer in HI and three in LO. The timer itself is reset
by ``core_rst_n`` alone, so that a lane reset cannot split the lane's frame parity
from the grant manager's. Its snapshot handshake resets with both resets, and
snapshots carry a tag so that only one taken after the lane's own request counts.
The lane asks for one after every reset and every switch.

The lane takes the descriptor at the head of its grant queue. The window opens
when the descriptor's frame parity matches and the lane counter has reached its
start word. The counter can lag or lead the timer, and in LO it steps by four, so
the first searched word can begin a little before or after the frame time of the
start word. The table gives the bounds in HI words and in line bits. They hold when
the lane is idle, with the descriptor at the head of its queue and the frame's
snapshot loaded, by the time the counter reaches the start word. Otherwise the
window opens as soon as that is so. A window at the lane's rate opens only once the
previous window's CDR reset has ended.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - rate
     - earliest opening
     - latest opening
   * - HI
     - 2 HI words (64 bits) before the start word
     - 2 HI words (64 bits) after it
   * - LO
     - 3 HI words (24 bits) before it
     - 6 HI words (48 bits) after it, 3 of them for the counter's step

The delimiter is then searched for ``cfg_search_words`` lane words. If it
is found at bit offset o, the next ``fs_words + n x 2t / 4`` words from the bit
after the delimiter belong to the burst (n codewords), and the window closes after
the last of them. Otherwise the window closes when the search ends. Either way
``phy_cdr_rst`` is high for the next 8 lane cycles. The descriptor leaves the grant
queue at the match, so the next one is at the head when the burst ends.

Descriptor
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - bits
     - field
     - meaning
   * - 15:0
     - start
     - window start in HI words
   * - 31:16
     - fs_words
     - FS burst length before FEC, in 32-bit words (even)
   * - 41:32
     - onu_id
     - ONU-ID, for the scrambler seed and the FS header check
   * - 49:42
     - row
     - grant-table row of the first allocation
   * - 50
     - rate
     - 1 for HI
   * - 51
     - frame
     - frame parity
   * - 52
     - dropped
     - the grant manager dropped a word of the burst
   * - 63:53
     -
     - zero

Delimiter search
~~~~~~~~~~~~~~~~

Only valid words are searched. The correlator keeps the newest valid word and the
63 valid bits received before it, and compares the delimiter with each of the 32
windows that end in the newest word, counting mismatches with a pipelined adder
tree. Every window that ends in a searched word counts, so a delimiter that begins
up to 63 bits (HI) or 31 bits (LO) before the first searched word is still found,
whether those bits were searched or not. A delimiter that begins 64 or 32 bits
before it is not. The first window, in arrival order, whose distance is at most
``cfg_threshold`` is the match. In LO the pattern is ``cfg_delimiter[63:32]``.

We reach back on purpose, because a window can open after its burst has begun
(Frame time and windows). The reach covers all of that lag but the first bit in HI
and the first 17 bits in LO, so the preamble that the interface document asks for
under Upstream burst format is that short. Counting only the windows inside the
searched words would need the whole lag. For example, a HI window that opens 39 bits
after its burst began, on a burst with a 1-bit preamble, finds its delimiter 38
bits before the first searched word. A window that reaches back is no more likely
to match by chance than one that lies in the preamble, whose content is free as
well.

Rate switch
~~~~~~~~~~~

When the head descriptor's rate differs from the lane's, the lane switches as soon
as that descriptor is at the head, even while ``phy_cdr_rst`` is high. The lane
counts HI words since the previous window ended (its last word, or the end of its
search), and it refuses the descriptor with a lost marker only when the window
starts less than 29 HI words (leaving HI) or 25 (leaving LO) after that end by its
own count. The lane sees the previous burst's last bit at the end of its lane word,
up to 1 HI word late (4 at LO), by a counter up to 2 HI words (3 at LO) ahead of
frame time, so no window 32 or more HI words after that bit is refused (29 + 1 + 2
and 25 + 4 + 3). Below 27 (from HI) and 22 (from LO) every such window is refused,
and in between it can be refused, delivered or lost. A descriptor of the next frame
whose start word alone is too close waits for its frame and is then judged in the
same way. After a reset there is no previous window, and no lead applies.

The mux stops the lane clock for at most 50 ns (31.6 ns from HI to LO and 13.4 ns
back were seen in simulation, and the synchronizers' worst case is about 47 ns),
then the lane asks for a fresh snapshot of the core timer and opens no window until
it has one. With a lead of 32 HI words the first window after a switch opened at
most 7.3 HI words late at LO and 1.3 at HI in the lane's unit bench, which a 64-bit
preamble covers. A CDR reset that a switch overlaps counts cycles of both clocks
and lasts through the stop. It is longest when a switch to LO begins in the pulse's
first cycle. The select then changes at the pulse's second HI edge, the HI clock
stops after the third, and the pulse ends at the sixth LO edge, so it lasts 2 HI
cycles, the stop (at most 47 ns) and 5 LO cycles, 118 ns at most. From LO it lasts
at most 7 LO cycles and a stop of about 18 ns, 108 ns. The lane's unit bench saw 94
to 104 ns from HI to LO and about 54 ns back. The packer and the syndrome crossing
take the rate two lane cycles late, because the last codeword's entries and
syndromes are still in the pipeline when the switch begins.

A descriptor whose frame ends before its window could open is written as a lost
marker. A search window of 0 words gives a lost marker at once. A descriptor
marked dropped gives a lost marker in its turn, without a switch, a window or a
CDR reset.

``lane_clock_mux`` gates each source with a ``clock_gate`` whose enable comes from
two flops on that source's falling edge, and ORs the gated clocks. A source is
enabled only after the other's enable has been seen low through its own flops, so
the output never shows a phase under 1.6 ns. The HI half period is 1.6075 ns, only
7.5 ps above that floor, so the mux path uses cells with matched rise and fall and
a light load. ``scan_mode`` selects ``scan_clk`` after the OR through a ``clock_mux2``.
The enable flops are clocked by the raw sources ahead of the mux on purpose, so
they stay off the scan chains and their half-cycle paths are timed.

FIFO entries
~~~~~~~~~~~~

The lane FIFO holds 16 entries of 64 data bits and a 16-bit tag. A data entry
carries two descrambled lane words, the earlier in bits 63:32.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - tag bits
     - field
     - meaning
   * - 15:14
     - kind
     - 0 data, 1 burst start, 2 burst lost, 3 unused
   * - 13:12
     - slot
     - codeword slot, the lane's codeword count modulo 4, from 0 after each reset
       (data entries, zero in a marker)
   * - 11
     - first
     - first entry of a codeword (data entries, zero in a marker)
   * - 10
     - last
     - last entry of a codeword, parity included (data entries, zero in a marker)
   * - 9
     - burst_last
     - the codeword is the burst's last (data entries, zero in a marker)
   * - 8
     - rate
     - rate of the codeword or burst, 1 for HI
   * - 7:0
     -
     - zero

A burst-start or burst-lost entry carries the descriptor's row in data bits 7:0,
its ONU-ID in 17:8, its rate in 18 and its ``fs_words`` in 47:32. The header parser
reads the row and the ONU-ID. No unit reads the rate or ``fs_words`` of a marker,
because a burst's length comes from its grant-table rows and each codeword's rate
from its own tag, so these two fields can leave the marker. A burst-start entry
precedes the burst's first codeword. A lost entry stands for a window that closed
without a delimiter (a search of 0 words included), a descriptor whose frame ended
first, a descriptor refused at a rate switch, or a descriptor marked dropped.
Bit 20 of its data is 1 for a refused descriptor. The core carries that bit into the
stream and reads it nowhere, since the lane counts its refused windows itself.

Syndromes
~~~~~~~~~

``syndrome_unit`` computes ``S_j = r(a^j)`` for j = 0 to 2t-1 over the received bytes
of each codeword, four bytes a cycle by Horner's rule. A shortened codeword simply
has fewer leading bytes. ``syndrome_crossing`` raises ``synd_valid`` 2 to 3 core cycles after the
codeword's last entry is in the FIFO, and holds the syndromes until ``synd_ack``.
The next codeword's syndromes can be ready 5 lane cycles later (a shortened
codeword of 8 data bytes at HI), so the core side must acknowledge within 16 core
cycles. The lane FIFO cannot stall the lane, so a data entry that finds it full is
dropped. A marker is never dropped. It waits in the packer until the FIFO takes it,
and the window logic decides no further descriptor meanwhile, so a window whose
start word passes in that time opens late and can end as a lost burst. Once a
marker has found the FIFO full it takes the first free entry ahead of any data, and
the data entry of that cycle is dropped, so no data entry passes a marker made
before it. The core side drains the FIFO faster than any lane fills it.

Top level
---------

Grant manager
~~~~~~~~~~~~~

The grant manager keeps the frame parity, which toggles at each ``dba_sof``, and
writes each grant word that it stores into its lane's grant table at row
``128 x parity' + index``, where parity' is the parity of the frame that the grant
belongs to and index counts the lane's allocations in that frame. On the last word
of every burst it sends the lane a descriptor with the row of the burst's first
word, the sum of the words plus two, the rate and the parity of the burst's first
word, and bit 52 set when any word of the burst was dropped. A lane whose
``lane_ready`` is low gets no descriptor, since its reset records the loss.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - bits
     - field
     - grant-table row
   * - 13:0
     - alloc_id
     - Alloc-ID
   * - 29:14
     - words
     - allocation size in 32-bit words
   * - 30
     - dbru
     - a DBRu word leads the allocation
   * - 31
     - last
     - last allocation of the burst
   * - 41:32
     - onu_id
     - ONU-ID
   * - 63:42
     -
     - zero

Each header parser reads its lane's grant table through a port of its own, with
the data two cycles after the request. A read wins over a pending write.

A burst can run far into the next frame, and a LO window can search for up to 255
words (3.3 us), so the grant manager guards each table half of each lane. It counts
every burst from the cycle its descriptor is issued until the parser has finished
with it: its start marker taken and the burst parsed (the parser reports the burst
it is in with its half), its lost marker taken, or its marker dropped at a full
stream queue, which the reassembly reports with the marker's half. No marker is
lost at the lane FIFO (Syndromes), so every counted burst is released. The grants of
frame g are written into half parity(g) during frame g-1, so a burst holds the
writes of a half only once the word stream has passed to a later frame. A frame's
own bursts therefore never hold its own grants. A grant word that would write a held
half waits at the head of the input buffer.

A lane reset marks the lane's counted bursts as stale, because markers already in
the codeword buffer survive it and reach the parser ahead of the reset's loss item.
When that loss item is taken or dropped, the stale bursts still counted leave the
count. The parser's and the stream queue's reports reach the grant manager through
one register each.

Codeword buffers and decoder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each ``codeword_buffer`` drains its lane FIFO into a 128x64 SRAM of four slots of 32
rows. A slot is taken by the first entry of a codeword with that slot number and
marked full when its last entry is written. A codeword whose slot is still in use
is dropped with its syndromes, and counted. Markers bypass the SRAM in a small
queue beside the slots, which keeps their order against the codewords. The
corrector reads only full slots.

The scheduler keeps each lane's items in arrival order. A codeword with any
nonzero syndrome goes to the solver, one with all zero skips it but still waits
for its lane's older codewords. Lanes are served round robin.

The solver runs riBM over two contexts, one coefficient update a cycle for each,
interleaved cycle by cycle, so that the one-register cut of the loop costs no
rate. ``chien_forney`` first counts the roots of the error locator over the
codeword's own positions at 16 a cycle. A codeword is uncorrectable when the
locator's degree (its highest nonzero coefficient) exceeds t or the root count
differs from the degree. The degree is the solver's register length. Beyond t a solver may find another
locator than the reference model, so only the flag is binding there. The root
count runs beside the correction, so the entries of an uncorrectable codeword
before its flag may carry corrections at the roots found so far, and later
entries pass as received. Its bytes are therefore not binding, and every fragment
that they touch ends in error. A flag comes no earlier than its codeword's first
data entry. A dropped codeword gives a kind 3 item and no flag. A lane reset
discards that lane's codewords that are not yet complete with their syndromes,
and complete ones are still delivered ahead of the loss item. Each lane has a
16-entry token queue and an 8-entry marker queue beside its slots, and a two-entry
syndrome queue for the solver. A nonzero syndrome set that finds its lane's queue
full is dropped as for want of a slot, which never happens at the lossless
spacing. A lane reset removes only the queue entries whose codewords are not
complete. It then
reads the slot one entry a cycle, evaluates eight positions a cycle and XORs the
Forney magnitudes into the data. Only data entries leave, parity is dropped.

The corrected stream to the header parsers is shared and carries one item a cycle:

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - signal
     - width
     - meaning
   * - ``dec_valid``
     - 1
     - an item is present
   * - ``dec_lane``
     - 2
     - its lane
   * - ``dec_kind``
     - 2
     - 0 data, 1 burst start, 2 loss, 3 codeword dropped
   * - ``dec_data``
     - 64
     - corrected data, or the marker's fields as in the FIFO entry
   * - ``dec_first``, ``dec_last``
     - 1
     - first and last data entry of a codeword
   * - ``dec_burst_last``
     - 1
     - with ``dec_last``, the burst's last codeword
   * - ``flag_valid``, ``flag_lane``, ``flag_uncorrectable``
     - 1, 2, 1
     - the codeword flag, once for every codeword, in order for each lane

A codeword's flag comes before the first data of the next codeword of its lane. A
loss item is sent for a lost marker and, once for each lane reset, before any item
of the lane that follows the reset. A loss item of a lane reset and a dropped
codeword's item carry no marker, and their ``dec_data`` has bit 63 set and every
other bit 0.

Parsing and reassembly
~~~~~~~~~~~~~~~~~~~~~~

A ``header_parser`` follows each burst from its start marker. It reads the burst's
grant-table rows in turn, checks the FS header's HEC and ONU-ID, skips each
DBRu, and splits every allocation into XGEM frames by their headers. A header
whose HEC fails, or whose PLI runs past the allocation, ends the allocation: its
remaining bytes are dropped and a HEC error is counted. An FS header that fails,
a codeword dropped, or a loss ends the burst. An FS header that names another ONU
is a loss and is not counted in ``HEC_ERRORS``. Frames are checked in this order:
idle (Port-ID 0xFFFF), then PLI 0, both dropped, then a Port-ID over 1023, which is
dropped and counted, since the block serves Port-IDs 0 to 1023 only. The trailer's
BIP-32 is compared with the XOR of the burst's words.

The four parsers share one 18-item queue with one set of header checks in front of
them, since the corrected stream carries at most one item a cycle and one codeword
is in flight from the decoder. Each lane has a skid register at its input, so a
parser stalls on a registered flag. The queue holds a codeword full of 1 to 4-byte
SDUs with the flag known by data entry 16. Beyond that an item is dropped, a loss
is recorded and the framing stays whole.

A ``reassembly_lane`` packs each fragment's payload into 128-bit beats and passes
them to the context bank of Port-ID bits 1:0 over the crossbar. It tracks which
codewords carried each fragment and its header (flags are indexed by codeword
number modulo 16), keeps the OR of their flags, and holds each fragment's last
beat until the flag of the codeword that completed it is known. Last beats that
wait for a flag share one pool of six entries across the four lanes, and a later
beat of the same lane and Port-ID joins them there, so that it cannot pass them;
the parser stops only while its lane is busy placing beats and loss marks in the
pool or in its two-slot ready queue, and the stream queue holds the items behind
it. The pool's oldest beat goes to its bank over the crossbar beside the lanes' own
beats, ahead of them at that bank, once its flag is known and its lane's ready
queue holds no beat of its Port-ID. When ``lane_ready`` falls the lane's burst ends
at once.

Each context row holds the state of one Port-ID (rows are Port-ID bits 9:2):

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - bits
     - field
     - meaning
   * - 127:8
     - residue
     - up to 15 bytes of an open SDU that did not fill a beat, first byte in 127:120
   * - 8
     - discard
     - read only when bits 7:3 are zero: the row discards until LF
   * - 7
     - first sent
     - the SDU's first beat has left, so later beats carry no ``egr_sop``
   * - 6:3
     - residue count
     - 0 to 15 bytes
   * - 2:0
     -
     - zero

A closed row is all zero, a discarding row has bit 8 alone, and an open row has
bit 7 set or a nonzero count. Beside the SRAM each row keeps in flops the owner of
its last fragment, which is the fragment's lane (2 bits) and ONU-ID (10 bits), and
a hit bit. That is 13 flops a row and 3,328 a bank, with one 12-bit compare a row
for the loss marks below.

A loss is recorded for each loss item, dropped codeword, failed FS or XGEM header,
and item dropped at a full stream queue, and ``LOSS_COUNT`` counts every one. Each
loss reaches the SDUs of one ONU or the whole lane. A lost marker reaches the ONU-ID
in its data bits 17:8, which the grant of the lost burst named. Where a lost marker
directly follows a failed FS header, the parser takes the header's loss in one step
and the marker in the next, so each reaches only its own ONU. A failed FS or XGEM
header and a dropped codeword reach the ONU of the burst in progress. A lane reset's
loss item (data bit 63 set) and items dropped at a full stream queue reach the whole
lane.

A fragment that finds its context closed starts an SDU. One that finds it open
continues it, prepending the residue, unless a loss that reached the SDU's ONU, or
the whole lane, was recorded between the start of the SDU's previous fragment and
the start of this one. The bank then ends the open SDU with an error beat that
carries its residue (0 to 15 bytes, with ``egr_sop`` if no beat has left), discards
the fragment and keeps discarding until LF. Losses of other ONUs never end an SDU,
however many there are. For example, an SDU of ONU A stays whole while eight
windows of a silent ONU B close between two of its fragments, with bursts of other
ONUs between those windows.

The check is made with loss marks on the context rows. A step of the parser that
records a loss hands it to its reassembly lane with the step's words and the reach
(one ONU-ID, or the whole lane). A step with losses of its own parses no words, and
a failed XGEM header ends its step's words, so a loss always comes after everything
that its step hands on. The lane puts the loss into its ready queue as a mark,
behind the beats of the step and behind the deferred last beat if the step made
one. A mark takes a slot of the ready queue as a beat does, but it leaves without a
bank. One mark a cycle leaves the heads of the four ready queues, round robin over
the lanes, and is registered (``mark``) and applied in the next cycle by every bank
and by the hold pool.

A mark sets the hit bit of every row whose owner has the mark's lane and, unless the
mark reaches the whole lane, its ONU-ID. The rows in the merge and write stages take
the mark with the owner that they are about to write. A fragment's first beat that
finds its row open with the hit bit set is a mismatch and ends the SDU as above. The
first beat then clears the bit, because it has made its check, and the later beats
of the fragment keep it. Only an open row's hit bit is read.

A last beat can wait in the hold pool after its lane has gone on, so a mark can come
after a beat that has not yet reached its bank. The banks leave out every row that
has a beat of the mark's lane in the pool. Instead the pool sets ``passed`` on the
youngest pooled beat of each Port-ID of that lane whose ONU the mark reaches (on a
beat released in that cycle too), and when that beat merges the bank sets the row's
hit bit, if the row stays open. While a mark waits in a lane's ready queue the lane
puts no beat into the pool, so every pooled beat of the lane is older than every
mark that the banks apply.

This ordering makes the check exact. A loss ends or follows the fragment in
progress, so every fragment that started before a loss has all its beats ahead of
the loss's mark. Beats granted from the ready queue before the mark merge before it
is applied, pooled beats are covered by the exclusion and by ``passed``, and beats
behind the mark merge after it. No state of the banks holds the parser back. A mark
only takes its place in the lane's output as a beat does: the next step waits one
cycle when a step makes both a beat and a mark, and a beat bound for the pool waits
while a mark is queued ahead of it, which lasts until the beat ahead of that mark is
granted its bank.

A fragment that is uncorrectable or cut ends its SDU with its merged bytes (up to
16) in an error beat, and the context closes at LF or discards until LF otherwise.
A fresh SDU that is cut before any byte has left sends nothing. At LF the SDU's
last beat leaves with ``egr_eop`` and the context closes. Otherwise the residue and
the first-sent bit are written back, with the fragment's owner and the hit bit
beside them.

The bank reads a row when the crossbar grants a beat, merges in the next cycle and
writes the cycle after, and it takes a beat of a new row only in a cycle without a
write. The write is skipped when the row is unchanged (a whole SDU at a closed row,
or a discarded beat before LF), so such beats go at one a cycle. Back-to-back
beats of one row take the row from the write stage and need no read, so a beat of
the row that the bank took in the cycle before is taken in any cycle; the earlier
beat's write is then dropped, since the later one writes the row again, and the
port is free for a read. The beats of one fragment therefore go at one a cycle.

A beat is granted only when the bank's five-entry egress queue has room for every
beat in its pipeline, counting two for a clean LF last beat, because such a beat can
make two egress beats. The fifth entry lets such beats come in every cycle while one
egress beat waits. All fragments of an SDU must come from one ONU, the owner of its
Port-ID, and arrive on one lane, because a loss marks the rows of its lane by their
owner's ONU-ID. After a core reset the bank writes all 256 rows closed before
``lane_ready`` rises, because neither the SRAM's power-up contents nor a context from
before the reset may be continued.

The ordering of these rules was model-checked before the RTL. The models, what
they leave out and their counterexamples are described in the reassembly ordering
models document. Its rules M2 and M3 (a closed context that checks for losses, and
a core reset counted as a loss) are not adopted. They would discard the first
SDU of every Port-ID of an ONU after each of its losses, and of every Port-ID on the
lane after each reset, on an error-free line. The tail of an SDU whose first
fragment was lost therefore leaves as a shorter SDU without ``egr_error``, which is
a limit of XGEM framing, as the interface document states. An open SDU has no time
limit. One whose remaining fragments are all lost stays open at egress until its
Port-ID sends again, and then ends with an error beat, since the loss of its
fragments reached its ONU.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 20 14 26 24

   * - clock
     - source, side
     - period
     - insertion cap at SS, hi and lo
     - skew
   * - core_clk
     - chip PLL, north
     - 1.0 ns
     - 560 ps to every flop and SRAM
     - 100 ps across the hierarchy
   * - lane_hiN
     - PHY, south
     - 3.215 ns
     - 400 ps, mux included
     - 80 ps
   * - lane_loN
     - PHY, south
     - 12.86 ns
     - 400 ps, mux included
     - 80 ps
   * - ring_clk
     - controller, west
     - 10 ns
     -
     -
   * - scan_clk
     - test pin, north
     - 10 ns, shift only
     -
     -

Insertion and skew are read at SS with the 5% derate and the port's driving cell.
The trees are therefore planned at about 480 ps before derate for core_clk (300 ps
from the port to a partition pin, root mux included, and 180 ps inside) and 350 ps
for a lane clock with its mux. Top flops and SRAMs are balanced to the partitions'
arrival. Lane skew is read over the registers after the mux. Uncertainty is 30 ps
setup on core_clk, 3% of the period on lane clocks, 100 ps on ring_clk and
scan_clk, and 10 ps hold everywhere.

The core root has a test mux at the north pin that selects ``scan_clk`` when
``scan_mode`` is high, and so does the ring_clk root. In ``hi`` and ``lo`` both lane
sources are defined, because the mux's own synchronizers need both, and case
analysis on the mux enables passes one of them. In ``shift`` ``scan_mode`` is 1,
``scan_clk`` drives every scanned register, and ``scan_en`` is timed as an input. The
mux's enable flops stay on the raw lane sources and off the chains, so the shift
constraints define the lane sources too.

Each partition's ``scan_clk`` pin takes a feed mux at the top. In ``hi`` and ``lo``
the mux passes the ``scan_clk`` port, which nothing in the partition uses then, and in
test mode it passes the core root, which then carries ``scan_clk``. The top's tree
feeds the mux's test input from the leaf that drives the same partition's
``core_clk`` pin, and the mux stands beside that pin, so in shift both pins take
``scan_clk`` at one time, as the partition's own shift constraints assume. Fed
straight from the port, the pins of the two outer partitions had taken scan_clk up to
220 ps after their ``core_clk`` pins, which failed hold flat inside them.

Registers use synchronous reset from a ``reset_sync`` in each domain, because
ASAP7's scan flops have no asynchronous reset. The reset of each domain is also
carried through its own ``reset_sync`` into the other domain of every crossing that
it touches, so both halves of a crossing reset together. A raw reset asserts
without a clock only in a domain that it puts wholly into reset. Where the other
domain keeps running, its ``reset_sync`` passes the assertion through its chain too
(``ASYNC_ASSERT`` off), so the reset changes only at that domain's clock edges. These
are the partition's core half under a lane reset, the register file's half of the
ring crossing under a ring reset, and the ring node's half under a core reset. The
register file resets its acknowledge a cycle after ``core_ready`` falls, so the ring
node never sees that reset of the acknowledge before ``core_ready`` low, where it
would look like an answer. Valid and ready stay low on both sides until both report
out of reset. The effect of each reset alone and the minimum length (200 ns) are
given in the interface document.

The minimum length is set by the lane clock. A reset can find the lane mux in the
middle of a switch, with the lane clock stopped. The mux's reset then clears the
LO enables at the next LO falling edge (12.9 ns at most) and sets the HI enables
two HI falling edges later (6.4 ns), and the lane registers take their reset
values at the first edge of the restarted clock (3.2 ns), about 23 ns in all.
Three LO cycles take 38.6 ns. The 200 ns leave a wide margin: the sweep below
passes with 60 ns resets and fails at 50 ns on the ring crossing, where an answered
request leaves after the reset ends, and at 20 ns on every lane crossing.

The crossings unit bench sweeps each reset that reaches a crossing, at 200 ns,
alone and together, across one transfer of that crossing. The reset asserts at
every half core cycle from the clock edge at which the transfer's source register
loads until the handshake has come back, one trial each. The clocks run at their
own frequencies with phases drawn from the seed, and each run starts from a random
two-state state, which is drawn again under six further resets (four in the ring
run). Every trial checks that each transfer arrives once and in order, that
nothing from before a reset leaves a crossing after it, that no port shows valid
or ready before both halves are out of reset, that every register with a reset
holds its reset value at the end of the reset, that the lane clock shows no phase
under 1.6 ns, and that the first access after the reset behaves as the interface
document states. The ring crossing is swept at every core cycle. The transfer
lengths below are those measured in the runs of ``tests/unit/crossings/run.sh``,
which lists the seeds.

.. list-table::
   :header-rows: 1
   :widths: 24 40 12 12 12

   * - crossing
     - transfer swept
     - resets
     - length HI (ns)
     - length LO (ns)
   * - lane FIFO
     - entry written, head register loaded, read pointer back in the lane
     - core, lane, both
     - 7.0
     - 25.9
   * - syndrome handshake
     - request toggled, ``synd_valid``, ``synd_ack`` back in the lane
     - core, lane, both
     - 20.2
     - 26.1
   * - descriptor crossing
     - entry written, popped in the lane, read pointer back in the core
     - core, lane, both
     - 12.0
     - 29.0
   * - frame-time snapshot
     - ``frame_sof`` or the lane's request, snapshot loaded, acknowledge back
     - core, lane, both
     - 12.0 and 15.5
     - 42.0 and 41.2
   * - lane clock mux
     - ``select_hi`` changed until the switch is reported done
     - core, lane, both
     - 37.0 to LO
     - 30.0 to HI
   * - ring request
     - header taken until the answer's last word leaves
     - core, ring, both
     - 100 (ring)
     -

The random start of the ring bench is drawn only for the ring reset and for both
resets together, because the core reset alone leaves the ring node's own domain
undefined. The unit bench rebuilds the partition's and the top's reset wiring
around the crossing modules, so the top-level testbench repeats the lane part on
the real hierarchy. Its run ``test=reset_sweep`` resets each lane three times, 12
resets in all, at 0 to 36.3 ns after the end of a burst in steps of 3.3 ns, which
walks through every lane cycle of the lane pipeline and the FIFO and syndrome
crossings at changing core phases. The sign-off command takes at most twelve
bench runs, so this run stands outside it as ``make bench-reset-sweep``, which
builds and runs the bench as that command does. So do eleven directed runs (``make
bench-directed``): grants dropped at allocation 129 and on a disabled lane, a burst
that runs about 3,000 HI words into the next frame, a silent ONU beside another ONU's
fragmented SDU, PLI 0 frames with Port-IDs over 1023, rate switches in both
directions at the 32-word lead, a reset of everything in traffic, a lost burst of an
SDU's own ONU ahead of eight lost windows of another ONU, eight and twelve lost
windows of other ONUs between two fragments of an SDU with fragments of a third ONU
between them, and twelve failed XGEM headers in one burst, beside full traffic on the
other lanes and with the other lanes idle. Each bench has bad inputs that it must fail on: a descriptor crossing
that shows an entry before both halves are ready, resets of 10 ns, a ring node whose
crossing reset takes the ring reset alone, and, for the top-level run, a lane
partition whose core half takes ``core_rst_n`` alone.

Scan has eight chains in each partition instance and eight at the top, 40 in all.
Top ports ``scan_in[7:0]`` and ``scan_out[7:0]`` serve the top's chains, and
``scan_in[8+8n+k]`` enters chain k of ``u_laneN``. The chains are stitched on the
placed layout. Flops are ordered by clock domain (core_clk, then the lane clock,
then ring_clk at the top), cut into eight runs of equal length, and each run follows
a short path through the placed flops. Where a run passes from one clock tree to
the next, a DLLx1 lockup latch clocked by the launching tree stands between them.
The stages of each synchronizer stay next to each other in stage order, so no chain
ends on a first stage. The mux's falling-edge enable flops and the reset flops on
the raw lane sources stay off the chains. Because SDFH has only QN, each chain
inverts its data once per flop.

Floorplan
---------

The top is 2.11:1 (the requirements ask for about 2.4:1, which the frozen outline
kept), with the partitions in a row on the south edge and the SRAMs above them. Each lane's codeword buffer and grant table stand just above its
partition, near its FIFO and descriptor pins, and the context banks stand in pairs
between the lane columns. Egress and DBA pins are on the north edge, the ring on
the west, PHY pins under each partition.

::

                 north: DBA pins    core_clk, scan_clk, egress pins
   +-----------------------------------------------------------------------------------------+
   | parsers,    GT0 bank0 bank1  GT1 grant manager GT2 bank2 bank3 GT3             decoder  |
   | hold pool   CW0              CW1 register file CW2             CW3                      |
   | ring       +-------------+  +-------------+  +-------------+  +-------------+           |
   |            |   u_lane0   |  |   u_lane1   |  |   u_lane2   |  |   u_lane3   |           |
   | stream     |             |  |             |  |             |  |             |           |
   | queue      +-------------+  +-------------+  +-------------+  +-------------+           |
   +-----------------------------------------------------------------------------------------+
                 south: PHY pins under each partition

All SRAMs are unrotated (R0 or MY) with their M4 pins facing the logic that uses
them. The partition is about 1:1.1. Its routed standard-cell utilization (taps and
fill left out) must lie between 55% and 58%. The plan's 58% is the ceiling, which
leaves room for the repairs and the router, and the floor keeps the frozen outline
within about 5% of what the cells need. The channels between
partitions are at most 10 um wide, carry only routing and have no rows, because
rows under 14 um get no taps. Partition pins are placed by query: PHY and lane
clock pins on the south edge, everything core-side on the north edge, on M3 and M5.
Along each partition's north edge the descriptor pins come first from its west
side (6 to 13 um), then the FIFO (23 to 29 um), the settings (42 to 48 um) and the
syndromes (53 to 72 um).

The height of the die is the partition, a 48.6 um strip over it, the 84 um banks
and two narrow margins (223.8 um), and its width (472.4 um) is that of the outline
frozen with a 21.6 um strip, which was 2.4 times its height. The row with its three
channels takes 317 um of that width and leaves an end of about 76 x 221 um on
either side. The top has 62,900 um2 of rows, and its placed cells (about 30,000
um2 after the tree and the repairs at global route) fill about half of them.

The strip was widened after the reassembly's loss marks gave every context row
its owner and hit flops (3,328 flops and their compares in each bank, about 2,400
um2 of placed cells a bank), which took the top's cells to 64% of the frozen
outline's 50,200 um2 of rows. In that outline the placer moved the banks' logic
into whichever end had room, 170 to 290 um from some of their SRAMs, and the global
route then overflowed round those SRAMs and along the strip, which is the only
place where M2 and M4 cross the SRAM groups, or the SRAM address paths missed
setup by 159 ps. Holding each bank beside its SRAM was tried too, with the banks
moved into the die's ends, and the crossbar's and egress paths from the middle to
the ends then missed setup by 379 ps. The run record 'Top outline for the banks'
owner flops' gives the layouts. The strip of 48.6 um is the first width tried, not
a derived one. It adds 12,700 um2 of rows where those routes run, and the outline
then misses the frozen outline's area (92,982 um2) by 13.7% (105,735 um2) and its
aspect (2.4) with 2.11.

In the placed top of commit cd87e03 (figure below) the data make a loop. Each lane's
words enter its partition from the PHY pins under it and leave its north edge at the
FIFO pins, under the lane's codeword buffer, with the syndromes further east. The
codeword buffers' logic lies in the west half, over lanes 0 and 1, up to 233 um from
the SRAM of lane 3. The decoder fills the middle over lanes 1 to 3, under the SRAMs,
and reads the four codeword buffers and the syndrome pins along the row. Its
corrected stream, one 64-bit item a cycle, runs through the top's two relay registers
to the stream queue, the hold pool and the four parsers, which share that stream and
fill the west end. The parsers' beats go over the crossbar to the banks, whose logic
fills the east end and the north strip round the SRAMs: the centre of the logic of
banks 0 and 1 lies about 195 um east of its SRAM's pins, and that of banks 2 and 3
about 105 um east of theirs. The egress arbiter sits under the egress pins at the north
centre. The grant manager writes the four grant tables from the west end, up to
244 um from the table of lane 3. The ring enters on the west, and the register file's
settings lie along the strip over lanes 0 and 1. The distances are those of
``units.rpt`` (``make upstream_deframer-placed-picture``), from each unit's centre of
cells.

.. figure:: images/upstream_deframer_placed.png
   :width: 100%

   The placed top (``make upstream_deframer-placed-picture``). A cell takes the
   colour of the unit whose instance-name prefix it carries, and a cell without a
   hierarchical name takes the unit of the named cells nearest to it in the netlist.

Partitions route on M1 to M5 and bring power up on M5. The top routes on M1 to M7
and carries power on an M8 and M9 mesh at 12.5 um, down through M7 straps every
6.4 um to M6 straps every 5.4 um, which cross the partitions' M5 pins and the M5
straps over the SRAMs' M4 pins. The 2% static drop is shared as 0.4% in the
partition and 1.6% at the top, measured from the M9 straps. The SRAM groups draw up
to 3.4 W/mm2, so the M6 and M7 runs between the mesh and the SRAMs are kept short.

Budgets
-------

Latency from the last entry of a codeword leaving its lane FIFO to the last egress
beat that the codeword completes is at most 120 core cycles without contention.
Bytes that wait for a later codeword (a partial beat, or a residue saved at a
fragment end) cannot leave earlier and are outside the figure.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - cycles at t = 16
   * - last entry into the buffer, syndromes seen, dispatch
     - 4
   * - solver, 32 iterations of two cycles, load and unload
     - 68
   * - correction over 31 entries, six-stage pipeline, with the root count at 16
       positions a cycle beside it (the flag is known by entry 16)
     - 37
   * - parser, crossbar, bank, egress register
     - 6
   * - total, with 5 cycles of margin
     - 115

Cycles count from the clock edge that pops a codeword's last entry from its lane
FIFO to the edge that registers the last egress beat that the codeword completes.
A beat belongs to the codeword that holds the last byte of the lane's beat, because
the bank adds a saved residue to it. In the decoder's unit bench the last corrected
entry leaves 101 cycles after the last FIFO pop at t = 16, with the stream's two
relay stages.

The stream queue drains at the rate that the decoder fills it, one item a cycle,
so every cycle in which a parser stops during a codeword delays that codeword's
last entry by a cycle. A parser stops while the hold pool is full, which happens
when a codeword full of short SDUs leaves more last beats than the pool holds
before its flag is known. A context bank takes a new row's beat only in a cycle
without a write, but takes a beat of the row that it took in the cycle before in
any cycle, since that beat needs no read. The latency simulation reads at most 120
cycles at t = 16 for codewords full of 1- to 4-byte SDUs on eight Port-IDs of one
bank, 119 with the Port-IDs spread over the banks, 116 for short SDUs, 114 for mixed
traffic and 95 at t = 8.

Sustained throughput is four lanes at HI with no loss, 39.8 Gb/s at least as
measured by the workload run. No codeword is dropped while, on every lane,
successive codewords end at least 160 core cycles apart, except that a burst's
last codeword may follow a full codeword closely, provided that the next burst's
first codeword ends at least 160 cycles after it and 320 cycles after the codeword
before it. Beyond that spacing, with errors on every
lane, a codeword that finds no free slot is dropped, counted, and its SDUs end with
``egr_error``.

The first estimates were 24,000 cells for each partition and 20,000 for the top's
own logic. The first synthesis counted every unit. The partition came to 23,464 cells
at a ``GRANT_DEPTH`` of 32 and about 19,800 at 16, the depth now set. The top's own
logic came to about 106,000 cells: the decoder about 42,000 (solver 15,000, corrector
13,000), the reassembly about 45,000, the register file 5,800 and the grant manager
2,800. These counts follow from the function, which is not cut to meet the first
estimate. The sign-off limits are 40,000 of the top's own cells and 48,000 for a
partition, twice the estimates. The partition meets its limit. The top misses its
limit, and the block misses the requirements' size of about 116,000 placed cells,
with about 250,000 placed; the top's ``size`` check stays on the pending list. The loss
check by owner marks adds about 47,000 cells to the banks (3,328 flops and 256 owner
compares a bank), so the top's own logic comes to about 179,000 cells at synthesis,
and its placed cells need about 32,700 um2, 65% of the rows at the top, against 24,300
um2 before. The frozen floorplan does not route that (run record 'Loss marks by owner in
place of the loss epoch'). SLVT stays at or below 28% of cells.

Verification
------------

The reference model implements the framing, HEC, BIP,
scrambler and both RS codes, and produces the known-answer cases in ``tests/cases``.
The top-level testbench builds bursts from random SDUs, drives the PHY and DBA
ports, and checks egress against the SDUs it sent. The partitions are tested where
they stand by that bench. The project's own scripts cover the rate-switch netlist
simulation, scan shift through all 40 chains, a four-state reset simulation, the
latency simulation, flat timing across the hierarchy, insertion delay and skew,
SLVT share, utilization and channel widths, and the IR sum of the two levels. The
reset sweep drives each crossing with every reset that touches it, at its minimum
length, in each cycle of one transfer, in a unit bench of the crossing modules and in
one run of the top-level testbench. The rate switch is simulated on the routed
partition alone and on the routed top with the partitions' netlists inside, with
delays from both levels' extraction at SS and at FF. Each window at the new rate
starts 32 HI words after the previous burst's last bit, in both directions.

Sign-off
~~~~~~~~

A level is signed off when the sign-off command gives SIGNOFF PASS on its routed
database and every one of the project's scripts above passes on the same databases,
from one ``make signoff`` in a clean checkout. A miss that stays open is listed in
``signoff/pending`` with its figure and cause.

The kit's SRAM views are typical only, so every top-level figure that passes through
an SRAM (slack, insertion delay, power and static drop) is an estimate, taken with
twice the derate at SS and FF. The top's sign-off also sees the partitions through
their abstracts and timing views, so its figures are estimates until the flat checks
confirm them. Documents mark such figures as estimates.

A change after release that is asked for as an ECO is made as one. The released RTL
and scripts stay as they are, so that make rebuilds the released database, and the
ECO is a script on that routed database. Any RTL or test change comes as a patch in
``eco/`` that make applies to a copy. The ECO has a sign-off configuration of its own
with the same limits, a ``[frozen]`` table of what must not change, and its own
targets. Any other change after release, such as mends to the RTL of both levels,
goes through the whole flow again from the changed RTL, inside the frozen outlines
where they hold it, and one ``make signoff`` in a clean checkout judges the new
layouts as above. The loss marks by owner did not fit the top's frozen outline, which
grew by its strip over the partitions (Floorplan). The
released commit stays in the history, so make still rebuilds the released database
from it.
