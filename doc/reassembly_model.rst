Reassembly ordering models
==========================

The XGEM reassembly keeps a context for every Port-ID in four banks of single-port
SRAM. Fragments of one Port-ID read and write their context in arrival order, and
losses, codeword flags and resets meet them in between. We checked these rules in
two small Murphi models before the RTL of ``reassembly_lane``,
``context_crossbar`` and ``context_bank`` was written. Both models are in
``model/murphi`` and ``make model`` runs them with Rumur. This document gives what
they cover, the rules that the models added to the specification, the two rules
that were considered and not adopted, the limits that remain, and each
counterexample as a bench scenario.

Models
------

``fragments.m`` is the message model. It has two Port-IDs on one lane (two lanes in
one variant), each sending two SDUs of up to three fragments. The parser sends a
fragment's first beat with the lane's loss count, then its last beat, which waits in
the lane's queue for the codeword flag. The bank takes one message of the queue at a
time and applies the context rules. It takes the oldest message of each Port-ID, so
a message of the other Port-ID can pass a last beat that waits for its flag, as it
does at the hold pool (M7). With ``HOLD_POOL`` at 0 the bank keeps the lane's order.
Losses are a lost burst, a dropped codeword, a lane reset and a HEC failure that
drops the rest of an allocation. Each may take the next fragment of either Port-ID,
and the last three may cut the fragment in progress. A core reset clears the lane
queues, restarts the lane counts at 0 and sweeps the rows closed. A message that the
context state does not expect is an assertion failure. Fragment sizes are abstracted
to whether a fragment completes an egress beat.

``bank_pipeline.m`` is cycle by cycle. Two lanes reach one bank (and two banks in a
second run) through the crossbar, one Port-ID a lane. The bank has a read stage that
addresses the SRAM, a modify stage that gets the read data one cycle later and
applies the context rules, and a write stage that writes the row and hands egress
beats on into an egress queue of three beats. A beat right behind one of its own
Port-ID makes no read and takes its context from the write stage (M9). The model has
two forms of request. Per fragment, a fragment's first beat reads its row, its last
beat writes it, and the beats between use a working copy per lane. Per beat
(``PER_BEAT``), every beat reads its row and writes it back unless it left the row
unchanged, which is the form that the design takes. The SRAM rows, the read data
register, the three stages, the working copies, the round-robin pointers and the
egress queues are all in the state. A beat is 2 bytes in the model for the 16 bytes
of the design, so a residue is 0 or 1 byte. Fields of empty stages are undefined.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - property
     - check
   * - good delivery
     - an SDU leaves good only if it holds fragments of one SDU of its source in order, from some fragment up to LF, with no fragment lost after its first delivered one and no uncorrectable codeword (``fragments.m``)
   * - clean SDU kept
     - an SDU whose fragments all reach the bank clean, under one loss count of its lane from its first fragment to LF, leaves good if the Port-ID's previous SDU reached LF at the bank or a core reset came between them (``fragments.m``)
   * - start and end
     - no SOP while the Port-ID's SDU is open, no beat without SOP, and at the end of traffic no SDU is open unless its rest was lost (both models)
   * - ownership
     - one fragment at a time holds a Port-ID's context (both models)
   * - data
     - the context that a fragment's first beat reads equals the one that the previous fragment of its Port-ID leaves in arrival order, and the rows equal the arrival-order result at the end (``bank_pipeline.m``)
   * - order
     - good beats of an SDU leave in byte order from its first byte, 16 bytes each but the last (``bank_pipeline.m``, which loses no fragment)
   * - row code
     - no open context has the code of a closed or discarding row (``bank_pipeline.m``)
   * - single port
     - no cycle has both a read and a write at one bank, where a beat that takes its context from the write stage makes no read (``bank_pipeline.m``)
   * - deadlock
     - every run reaches the end of traffic, checked as stuttering deadlock (both models)

Rules the models add
--------------------

The specification as first written fails the properties above. These rules make
both models pass, and the specification, the interface document and the RTL
follow them.

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - id
     - rule
   * - M1
     - An XGEM header whose HEC fails, or whose PLI runs past the allocation, records a loss on the lane.
   * - M4
     - The count that the last beat writes back is the one that its fragment's first beat carried, not the lane's count when the write happens. A loss item can reach the lane while a last beat waits for its flag. The design keeps no count. Its form of the rule is that the later beats of a fragment keep the row's hit bit, and that a loss which comes while a beat waits in the hold pool reaches the row through that beat (``passed``) when it merges.
   * - M5
     - When a codeword is dropped or the lane is reset in the middle of a fragment, the lane sends a cut in place of the last beat. The bank then ends the SDU with an error beat and discards until LF.
   * - M6
     - The fragments of one Port-ID arrive on one lane. The stored count belongs to that lane, and per fragment (M7) the bank holds a working copy for each lane. In the design the row's owner holds that lane.
   * - M7
     - The specification states which beats read and write the row. Both forms pass with M8 and M9, and the design takes the per-beat form. The beats of one Port-ID reach the crossbar in the order of their lane. A last beat that waits for its flag is placed in the hold pool, and the later beats of its lane and Port-ID join it there, so only the lane's other Port-IDs pass it. The message model fails when a later beat of the Port-ID may pass the waiting one (check ``fragments_pool_no_join``). Only the per-beat form lets Port-IDs pass, because per fragment the lane's working copy holds one open fragment.
   * - M8
     - The write-to-read bypass takes the write stage's row into the modify stage in place of the SRAM data when both hold one Port-ID, whether the write stage writes or not. This covers a read granted in the cycle after a write of that row, and a beat granted without a read under M9.
   * - M9
     - Take beats A and B of one Port-ID that a bank is granted in cycles 1 and 2. A reads in cycle 1, merges in cycle 2 and writes in cycle 3. B needs no read, because it merges in cycle 3 with A's row from the write stage (M8), so the crossbar grants it in any cycle, also in one with a write. A's write in cycle 3 is dropped, which frees the port for another Port-ID's read, and B writes the row in cycle 4 even if it leaves the row unchanged. Without that write the row would keep the context from before A for a later read to find (check ``bank_per_beat_no_redo``). Any other beat reads in its grant cycle, and the crossbar does not grant it in a cycle with a write that is not dropped, because the SRAM has one port. The beat waits one cycle in its lane. Back-to-back beats of one Port-ID go at one a cycle, and a beat behind a write of another Port-ID waits one cycle. The earlier rule, under which every beat that reads waits for a cycle without a write, also passes (``FOLLOW`` at 0, check ``bank_per_beat_no_follow``).
   * - M10
     - A last beat can make two egress beats (a residue of 9 bytes and a last beat of 16 give 16 and 9), and banks meet at the egress port. Each bank has an egress queue of three beats, and the crossbar grants a beat only if the queue has room for the worst case of every beat in the bank's pipeline (two for a last beat, one otherwise). The RTL counts two only for a clean last beat with LF, the only kind that can make two. The models pass with three entries, in separate runs with four (one bank in 119 s, two banks in 162 s, two banks per beat in 168 s), and with five, the design's size (one bank, 18,063,228 states in 143 s on two threads). The design takes five, so that such beats reach one bank in every cycle at line rate and within the latency budget, as the specification states.
   * - M11
     - The bank sets SOP on the first beat of an SDU that leaves, so the row must tell whether that beat has left. The row has no state field. Bit 7 is set once the first beat has left, and bits 6:3 count 0 to 15 residue bytes. A row whose bit 7, count and bit 8 are all zero is closed, and one with bit 8 set and bits 7:3 zero discards until LF. Every other row is open. Bit 8 belongs to the residue, which is empty in both codes. An open SDU always holds a residue byte or has sent a beat, because the parser drops frames with PLI 0, so it never shows either code. The pipeline model asserts this on every context that it keeps (check ``bank_empty_fragment`` lets a fragment carry no byte).

Rules considered and not adopted
--------------------------------

XGEM has no mark for the first fragment of an SDU, so a fragment that finds its
context closed cannot tell a new SDU from the tail of one whose first fragment was
lost. Two rules would close that case:

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - id
     - rule
   * - M2
     - A context also keeps the loss count when it closes at LF. A fragment that finds its context closed with another count is discarded, and the context discards until LF, as for an open context.
   * - M3
     - A core reset records a loss on every lane, so the lane counts restart at 1 against rows swept closed with count 0. It matters only together with M2, which it extends to a first fragment that came before the reset.

With both rules no SDU leaves good without its first fragment, up to the wrap of
the count (check ``fragments_closed_checks_loss_head``, run without the clean SDU
property). The loss count belongs to the lane, however, not to the Port-ID. Every
loss of an ONU then changes the count against every closed context of that ONU,
every lane reset against every closed context of the lane, and every core reset
against all of them, so the first SDU of every such Port-ID after each loss or reset
is discarded, although all of its fragments arrive clean. Check
``fragments_closed_checks_loss`` shows it: a lost burst of P's ONU that held another
Port-ID's fragment, then a whole clean SDU of P, which is discarded. That price
falls on an error-free line, so M2 and M3 are not adopted, and the case they would
close is a limit of the framing (below). Restricting the check to the first XGEM
frame of an allocation, where a continuing fragment must stand, would lower the
price and is not modelled.

Limits
------

The adopted rules allow the following, which the specification and the interface
document state as limits:

* A fragment that finds its context closed starts an SDU. The tail of an SDU whose
  first fragment was lost, or came before a core reset, therefore leaves as a
  shorter SDU without ``egr_error``, and the packet buffer's length checks must
  catch it (check ``fragments_head_lost``, which asserts that every good SDU starts
  at its first fragment).
* An SDU whose remaining fragments are all lost stays open at egress until its
  Port-ID sends again, and then ends with an error beat. The packet buffer needs its
  own timeout for a Port-ID that stops (check ``fragments_strict_end``).
* After a core reset, SDUs open at egress get no EOP. The packet buffer must drop
  them when the block resets.
* M9 and M10 add stalls that the latency budget does not list. A beat that reads
  waits one cycle behind a write of another Port-ID, within the budget's margin. The
  models do not check throughput.

Results
-------

``make model`` ran each check below with Rumur 2025.02.02, four threads, C built
with ``-O2 -mcx16``. The passing checks use the adopted rules, and
``bank_per_beat_no_follow`` the form of M9 before the design let a beat of the same
Port-ID follow without a read. Each failing check reverts one adopted rule or the
assumption that it rests on, shows one of the limits (of the models, for the wrap
check), or adds the two rules that were not adopted, and it must reach the named
counterexample. The checks without M8 run with M9 as the design has it, so their
beats that follow without a read get no bypass either. A check fails the target if it gives any other result or runs
past 300 s. The target took 37 minutes, about 24 of them in building the 26
verifiers, on a machine shared with other jobs. A failing check stops at its first
counterexample, so its state count and time change from run to run with the thread
schedule (the wrap check took 15 to 114 s in four runs).

.. list-table::
   :header-rows: 1
   :widths: 40 16 12 32

   * - check
     - states
     - time (s)
     - result
   * - ``fragments``
     - 7,764,398
     - 59
     - pass
   * - ``fragments_no_core_reset``
     - 11,829,379
     - 94
     - pass
   * - ``fragments_lane_order``
     - 7,267,583
     - 53
     - pass
   * - ``bank``
     - 7,732,602
     - 56
     - pass
   * - ``bank_two_banks``
     - 9,499,523
     - 91
     - pass
   * - ``bank_per_beat``
     - 6,349,262
     - 55
     - pass
   * - ``bank_two_banks_per_beat``
     - 10,801,586
     - 99
     - pass
   * - ``bank_per_beat_no_follow`` (earlier M9)
     - 6,217,386
     - 50
     - pass
   * - ``fragments_head_lost`` (limit)
     - 33,365
     - 0
     - SDU left good without its first fragment
   * - ``fragments_loss_wrap`` (limit of the models)
     - 15,588,847
     - 114
     - SDU left good with a fragment lost
   * - ``fragments_strict_end`` (limit)
     - 225,666
     - 1
     - SDU never ended
   * - ``fragments_hec_not_loss`` (M1)
     - 231,420
     - 2
     - SDU left good with a fragment lost
   * - ``fragments_current_loss`` (M4)
     - 260,086
     - 2
     - SDU left good with a fragment lost
   * - ``fragments_cut_abandoned`` (M5)
     - 235
     - 0
     - SDU open at egress with a closed context
   * - ``fragments_lane_move`` (M6)
     - 373
     - 0
     - two fragments own one context
   * - ``fragments_pool_no_join`` (M7)
     - 859
     - 0
     - two fragments own one context
   * - ``fragments_closed_checks_loss`` (M2, M3)
     - 2,299
     - 0
     - whole clean SDU discarded
   * - ``fragments_closed_checks_loss_head`` (M2, M3)
     - 10,526,929
     - 96
     - pass
   * - ``bank_no_bypass`` (M8)
     - 33,986
     - 0
     - stale context read
   * - ``bank_no_read_stall`` (M9)
     - 567
     - 0
     - read and write in one cycle
   * - ``bank_no_egress_queue`` (M10)
     - 74,003
     - 0
     - two egress beats in one cycle
   * - ``bank_two_banks_no_egress_queue`` (M10)
     - 6,866
     - 0
     - two egress beats in one cycle
   * - ``bank_per_beat_no_bypass`` (M8)
     - 1,178
     - 0
     - stale context read
   * - ``bank_per_beat_no_read_stall`` (M9)
     - 2,305
     - 0
     - read and write in one cycle
   * - ``bank_per_beat_no_redo`` (M9)
     - 31,641
     - 1
     - stale context read
   * - ``bank_empty_fragment`` (M11)
     - 2
     - 0
     - open context with the closed code

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The message model has a queue of two messages per lane and at most three losses a
run. With a queue of three and seven losses it passed 212 million states in 30
minutes without ending, so it was cut. Three losses give every case below the wrap,
and the wrap check runs with eight losses and no core reset. Letting Port-IDs pass
at the hold pool makes about four times the states. With three losses and a core
reset the model passed 28,241,149 states in 251 s (272 s in a second run), too close
to the time-out, so the design's form runs with two losses and a core reset
(``fragments``) and with three losses and none (``fragments_no_core_reset``), and
the lane-order form with both (``fragments_lane_order``). A run in lane order is
also a run with the pool, so the wrap check runs in lane order. The model lets a
message pass any message of another Port-ID, which includes every order that the
pool gives. The pool's depth, its sharing among lanes and its priority at the
crossbar are not modelled. The message model has one core reset a run and treats the
reset as atomic, not cycle by cycle. It does not model byte counts, miscorrected
codewords or a codeword that carries the ends of several fragments. Its Port-IDs
belong to one ONU, so every loss reaches both of them. That a loss reaches only the
SDUs of the ONU whose burst it cut, and every SDU of the lane for a lane reset, is
not modelled. The reassembly unit bench covers it (case ``onu_loss``).

Both models reduce the loss check to whether any loss of the lane came between two
fragments of a Port-ID. The message model keeps a lane count modulo 8, which a
fragment takes at the parser and the row keeps. With one ONU and at most three
losses a run, the count gives the design's rule exactly. The wrap check
(``fragments_loss_wrap``) shows where the count stops doing so, at eight losses
between two fragments, which join silently. That is a limit of the models alone,
because the design keeps no count and a loss sets the hit bit of the rows that it
reaches until their next fragment has read it. The models also leave out how the
design places a loss against the fragments. In both, the order of the parser decides
it. The design sends each loss as a mark behind its step's beats in the lane's ready
queue, applies one mark a cycle to every bank, leaves out the rows with a pooled
beat of the mark's lane, and lets the youngest such beat carry the mark
(``passed``). That ordering is checked by the reassembly unit bench (cases
``other_losses``, ``storm`` and ``pool_order``) and by the top bench's directed runs
``loss_others`` and ``hec_storm``.

The pipeline model has two fragments a lane and SDUs of up to 8 bytes (4 with two
banks, which ran past five minutes at 8). Its loss count is one bit, which only
tests that the count travels with the data. It has no lost fragment, lane reset,
core reset or cut, whose rules the message model covers. One Port-ID a lane means
that a bank never sees one Port-ID from two lanes, which M6 forbids, nor the
Port-IDs of one lane out of order, which the message model covers. In the two-bank
runs each bank serves one Port-ID, so beats of two Port-IDs meet at a bank only in
the one-bank runs. The read data register holds in a cycle without a read, whereas
the RTL's SRAM model returns the old word of a row that it writes. A beat that makes
no read never uses the register, because the bypass takes its row from the write
stage. The remaining two of the four lanes and banks and the 256-cycle sweep are not
modelled.

Bench scenarios
---------------

Each counterexample becomes a test. P and Q are Port-IDs on lane 0, and Q' is on
lane 1 in bank 1. "Lost burst" is a granted window with no delimiter. The expected
egress assumes the adopted rules.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - case
     - stimulus
     - expected egress
   * - M1
     - P's SDU A has three fragments. A's first fragment arrives, the XGEM header of its second fails its HEC, and its last arrives in P's next allocation.
     - A ends with an error beat when its last fragment arrives, and nothing more for A.
   * - M2, M3
     - A lost burst of lane 0 holds Q's fragment, and P, whose context is closed, then sends SDU B whole and clean. As a second case, ``core_rst_n`` is held 200 ns and P sends B after ``STATUS`` bit 4 rises.
     - B leaves good in both cases.
   * - head lost
     - A lost burst holds P's first fragment of A. A's last fragment (LF, clean) arrives in the next burst. As a second case, P's first fragment of A arrives, ``core_rst_n`` is held 200 ns, and A's last fragment arrives after ``STATUS`` bit 4 rises.
     - A's last fragment leaves as a good SDU of its own, after A's beats from before the reset (with no EOP) in the second case. This is the documented limit, and the test records it.
   * - M4
     - P's SDU A has three fragments. A's first fragment ends in the last codeword of a burst. The next window of lane 0, which holds A's second fragment, closes without a delimiter before that codeword's flag. A's last fragment arrives in the next burst.
     - A ends with an error beat when its last fragment arrives, and nothing more for A.
   * - M5
     - P's fragment of more than 16 bytes without LF starts, and a later codeword of it is dropped for want of a free slot (or ``lane_rst_n0`` falls).
     - A's SOP beat, then an error beat on P right after the drop. P's next fragment is discarded up to its LF.
   * - M6
     - Not legal input. P's fragments on lanes 0 and 1 at once make two owners of one context.
     - The specification states that the fragments of one Port-ID arrive on one lane.
   * - M7
     - P's fragment of SDU A (no LF) ends in a codeword whose flag comes late. The same codeword carries A's last fragment (LF) and then the start of a fragment of Q that ends in a later codeword, all on lane 0.
     - Q's first beats may leave before A ends. A leaves whole, with the beats of its two fragments in order.
   * - wrap
     - P's first fragment of A arrives, eight windows of lane 0 close without a delimiter, the last of which holds A's second fragment, and A's last fragment arrives.
     - A ends with an error beat, since the last window's loss reached A's ONU. The top bench's directed run ``loss_epoch`` covers it with A's lost window ahead of eight lost windows of another ONU.
   * - end
     - P's first fragment of A arrives (SOP leaves), and A's remaining fragments are in a lost burst. P then sends nothing.
     - No EOP for A. When P sends again, A ends with an error beat.
   * - M8
     - P's SDU A ends with a last fragment of up to 16 bytes, and the next XGEM frame starts B on P, so the two requests reach bank 0 in consecutive cycles.
     - A's EOP, then B from a closed context with SOP.
   * - M9
     - As M8 with one idle bank cycle between A's last beat and B's first beat, for example with Q's beat granted between them. Per beat, also a fragment of two beats whose first beat follows a damaged last beat of P after one idle cycle. As a third case, P's SDU A has three fragments, the first of up to 16 bytes in an uncorrectable codeword. The second fragment's first beat waits behind the first's last beat in the hold pool and reaches bank 0 in the next cycle, and its last beat comes some cycles later.
     - As M8 in the first two cases. In the third, an error beat for A, and nothing more for A.
   * - M10
     - P's fragment leaves a residue of 9 bytes, and its next fragment (LF) has a last beat of 16 bytes. As a second case, lane 0 ends P with an error beat in the cycle in which lane 1 sends a full beat of Q'.
     - First case: a 16-byte beat and an EOP beat of 9 bytes in consecutive cycles. Second case: both beats leave, one cycle apart.
   * - M11
     - P sends SDU A as a fragment of 15 bytes and a last fragment of 17 bytes, then SDU B as a fragment of exactly 16 bytes and a last fragment of 1 byte.
     - A: a 16-byte beat with SOP, then an EOP beat of 16 bytes. B: a 16-byte beat with SOP, then an EOP beat of 1 byte without SOP.
