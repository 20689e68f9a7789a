Mends after release 1.0
=======================

Eight defects were reported against release 1.0 (commit dbb9c38), each with an input
and the outcome it gave. They touch both levels: the lane's burst window, the lane
FIFO's reset and the partition's constraints, and at the top the grant manager, the
parsers, the context banks and the reset crossings of the register ring. Each was
mended in the RTL, each but the reset crossings got a test that fails on the release
RTL and passes on the mended one, and both levels went through the whole flow again
inside their frozen outlines, as the specification's rules for changes after release
allow for RTL mends. The locked limit on the top's own cells is 40,000 again, which
the top misses; that miss stays on the pending list (see the record 'First synthesis:
cells by unit' for the cause).

The mends
---------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - defect
     - mend
     - test, on the release RTL
   * - a window at the other rate refused at the documented lead (32 HI words)
     - the lane counts HI words since the previous window ended and refuses only below
       29 (leaving HI) or 25 (leaving LO) by its own count; the switch starts as soon as
       the descriptor is at the head, during the CDR reset, and the descriptor leaves
       the queue at the delimiter match
     - lane bench, g = 16 to 56 and 16 to 100: refused up to 43 and 76 words, delivered
       from 44 and 77; mended, refused up to 29 and 28, delivered from 30 and 29; the
       directed run ``switch_lead``: ``lane 0 BURSTS reads 4, expected 6``
   * - a burst whose grants the block drops records no loss
     - every burst whose last grant word leaves the input buffer gets a descriptor
       unless its lane is in reset, marked dropped (descriptor bit 52) when any word was
       not stored; the lane turns it into a lost marker at its turn; a waiting
       descriptor is discarded only when ``lane_ready`` falls
     - grant manager bench, 9 errors; directed runs ``drop_alloc`` and
       ``drop_disabled``: ``got a good SDU of 2608 bytes`` and ``of 1708 bytes``
   * - grant-table rows rewritten under a burst that runs past its frame
     - the grant manager holds a word for a table half while its lane has start markers
       of that half between the lane FIFO and the parser, or parses a burst of it
     - grant manager bench, 22 errors; directed run ``long_burst``: ``lane 0
       HEC_ERRORS reads 4, expected 0``, an SDU never left
   * - a silent ONU ends the fragmented SDUs of every ONU on its lane (R17)
     - a loss reaches only the SDUs of the ONU that the grant names, or every SDU of the
       lane for a lane reset or a cut at the stream queue; the parser keeps the ONU of
       each of the last eight losses and tags each fragment with one bit for each count
       that its context can hold
     - reassembly bench case ``onu_loss``, 13 errors; directed run ``silent_onu``:
       ``got an errored SDU of 792 bytes``
   * - latency of 121 to 123 cycles with short SDUs on one bank
     - the bank's egress queue has five entries, so a clean LF last beat can follow
       another in every cycle
     - latency runs ``hi:bank:9`` and ``10``: 123 cycles; mended, 120
   * - ``PORTID_DROPPED`` counts PLI 0 frames
     - a PLI 0 frame is dropped uncounted whatever its Port-ID
     - reassembly bench case ``pli_zero``; directed run ``pli0_port``: ``lane 0
       PORTID_DROPPED reads 3, expected 1``
   * - a reset asserts into domains that keep running at any time in their cycle
     - ``reset_sync`` can take the assertion through its chain, which the partition's
       core half, the register file's half of the ring crossing and the ring node's
       half now do; the register file resets its acknowledge a cycle after
       ``core_ready`` falls
     - none: a two-state simulation cannot fail on it; the crossings bench, the reset
       sweep and the four-state reset simulation pass, and the crossing entries of both
       configurations name the new synchronizers
   * - ``phyN_cdr_rst`` falls without a clock at a reset
     - the output is the register itself and falls at the first lane clock edge in
       reset; the constraints no longer bound an unclocked path to it
     - lane bench: ``phy_cdr_rst changed to 0 away from a lane clock edge``

The six directed runs stand outside the sign-off command's twelve, which is its limit,
as ``make bench-directed`` in CI. On the mended RTL the top bench's ``rate`` run first
failed where the bench placed a refused window 10 words after a window and the next
switched window 32 words after it, overlapping the refused one. Windows of a lane
must not overlap, and the lane spends two lane cycles refusing, so the bench now starts
a switched window after a refused one 32 words after the refused window's end. The
``cases`` run now allows the start-up grant's lost burst on lane 0.

Synthesis read the parser's loss tag differently
------------------------------------------------

The mutants check simulates the RTL as Yosys reads it. With no mutant on, five of the
twelve runs failed there, with SDUs that left good with bytes missing or never left::

    run test=lo,seed=2 ... does not pass on the RTL as Yosys reads it: BENCH FAIL
    egress: Port-ID 207: SDU 33 (lane 0, 2560 bytes, allowed error ) never left

Swapping the parser alone for its Yosys model reproduced it, and a side-by-side run of
the two from reset showed the loss tag's hit bits at 0x1e where the RTL gives 0. The
tag's block declared variables inside ``always_comb`` and set a bit at a computed
index. Each term now has a signal of its own (commit cdae052); the Yosys model and the
simulated RTL then agree over 200,000 random cycles, and the RTL agrees with its
earlier form. The first layout below was built before this change and was discarded.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - layout
     - setup SS (ps)
     - hold FF (ps)
     - shift setup SS (ps)
     - shift hold FF (ps)
     - overflow (edges)
     - DRC
   * - partition (extracted)
     - +112.6
     - +9.2
     - +774.3
     - +13.9
     -
     - 0
   * - top, first (before cdae052)
     - +48.5
     - +14.4
     - +92.9
     - +14.4
     - 158
     - 0
   * - top, global route (estimated wires)
     - -2.4
     - +15.0
     -
     -
     - 145
     -
   * - top, detailed route (extracted)
     - +18.8
     - +15.0
     -
     -
     -
     - 0
   * - top, final after the ECO stage (extracted)
     - +18.5
     - +15.0
     - +61.0
     - +15.0
     -
     - 0

The partition was built once, at 57% utilization. The top's ECO stage put in 331 hold
buffers and resized 16 cells. Both layouts took about 16 minutes from an empty folder
on 4 threads.

Clean sign-off runs
-------------------

The first clean ``make signoff`` (commit 73e490f) failed three items of the partition
and was stopped during the top's run:

- ``structure``: an allow entry named ``desc_data[52]`` as an unread input, which the
  burst window now reads (entry corrected in commit 0d5a6eb).
- ``gatesim``: every run of the synthesized partition from random starts failed with
  ``phy0_cdr_rst high for 1 lane cycles at 5.3 ns, not 8``. The output is now the
  register itself and shows its power-up value until the first lane edge in reset.
  The bench counts no pulse in a reset since commit f187858.
- ``goals``: ``die_area_um2: 6420.7 (at most 6369)``. The partition's floorplan sized
  its core from the synthesized cell area, so 168 more cells grew it, and the top's
  die, which follows the partition's height, grew too. The frozen core stands in the
  script since commit 8d0e5c1.

The second (commit 8d0e5c1) gave ``SIGNOFF PASS lane_rx: 27 passed`` in 1,450 s. Its
top layout closed at +57.8 ps setup (SS) and +14.9 ps hold (FF) extracted, with the
router clean, but the final extraction showed one slew violation::

    remap89802/B                          320.0  329.6   -9.6 (VIOLATED)

A BUFx16f drives that net across 160 um. Two ECO trials on the routed layout buffered
the wires that ``repair_design`` found too long (506 to 507 of them) and lost 70 ps and
then 129.5 ps of setup after routing, because the repair judged the new buffers on
estimated wires, so they were dropped. The global route's design repair keeps a 10%
slew margin instead (commit 138a3f1), and the top was laid out again from that stage.

Surviving mutants
-----------------

The mutants check on the mended RTL (commit 73e490f, before the bench changes below)
left four survivors at the top (27 of 30 and 19 of 20 caught) and six in the partition
(28 of 30 and 16 of 20). Each was run on the check's own mutant bench:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - mutant
     - verdict
   * - ``delimiter_search.sv:37``, the carry term ``b[i] & carry`` stuck at 1 in lane 2's
       ``count_low`` (top)
     - a delimiter at its threshold is lost when the second 15-bit count is 4 to 7 and the
       first below 4; the errors run now sweeps two more rounds with each half's errors
       held in one count, and fails on it: ``lane 2 BURSTS reads 130, expected 131``
   * - ``grant_queue.sv:47``, ``occupied[i] & ~occupied[i+1]`` stuck at 0 in
       ``g_entry[1].land`` (partition)
     - caught at release by the core reset run, whose grant queue trials aimed at the
       burst's end; the lane now pops at the delimiter match, so the trials aim there and
       the run fails on it again: ``lane 0 BURSTS reads 36, expected 38``
   * - ``context_crossbar.sv:74``, bank 3's ``last_lane`` bit inverted (top)
     - not visible: the round robin starts from another lane, which only orders beats of
       different Port-IDs, and egress leaves that order free; no run had two lanes
       wanting bank 3 in one cycle
   * - ``header_parser.sv``, ``rows_done`` stuck at 0 (top)
     - not visible, as the record 'Mutants of the decoder and the reassembly' gives; a probe
       found it never read in a burst's data step
   * - ``hold_pool.sv:92``, the sixth entry's flag wait stuck at 1 (top)
     - **open**: a beat placed in that entry without a flag wait waits for its codeword's
       flag. In 34 such placements over 10 runs the flag was already known, so nothing
       changed; it would show only as latency, or as a stream-queue drop after a codeword
       full of short SDUs, a case that no run builds
   * - five partition survivors of release 1.0 (``hold_word[0]``, ``request_seen``,
       ``pending_fs_words[4]``, the ``pending_rate`` load, ``active_lo``)
     - not visible, for the reasons in the record 'Bench checks for the lane units'
       surviving mutants', whose files have not changed

The errors run's sweep grew from 379 to 392 us of simulated time over the twelve runs.
The bench changes are commits f748015 and aadb9a6.

The third clean run, at commit 138a3f1 with ``--record``, gave::

    SIGNOFF PASS lane_rx: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN upstream_deframer (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record

The layouts took 888 s, the partition's run ended at 1,298 s, the top's step at
5,275 s and the checks at 5,579 s. The top's size is the pending miss (1.1196e+05 of its
own cells against 60,000). Every project check and simulation passed but the top's scan
shift, which had not finished at its 3,600 s time-out with one simulator thread (release 1.0's took 521 s). A rerun on the same netlist reached about 250 cycles in 90 s and then moved in bursts between stalls of tens of seconds, without a chain reported, and a second one-thread run of the make target timed out
again. The same netlist then passed on four simulator threads in 2,029 s (``SCAN PASS``,
all 40 chains, no bit wrong), run by hand beside that second run. So every chain
shifts, and the make target's one thread with its 3,600 s limit is what falls short;
the cause of the slow one-thread run is not found, and the item stands in
``signoff/pending``. The layouts were byte for byte those of the same commit in
the working tree (top DEF 0bf29552, partition 017797dc).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0 (dbb9c38)
     - commit 138a3f1
   * - setup, hold at sign-off, partition (ps)
     - +127.7, +8.3
     - +158.9, +10.2
   * - setup, hold at sign-off, top (ps), *est.*
     - +38.7, +14.6
     - +29.7, +14.2
   * - flat setup (SS), hold (FF) (ps), *est.*
     - +39.1, +11.9
     - +29.4, +13.3
   * - top's own cells at sign-off, placed cells top / partition
     - 105,570; 161,429 / 22,351
     - 111,956; 161,426 / 22,652
   * - partition utilization, routed
     - 56.6%
     - 57.1%
   * - power, hi, TT (mW), *est.*
     - 141.4
     - 143.2
   * - static drop added, VDD / VSS, *est.*
     - 0.97% / 1.00%
     - 1.04% / 1.06%
   * - mutants, top / partition (all, control)
     - 29 and 18 / 28 and 17
     - 28 and 19 / 28 and 17
   * - shortest mux phase, routed top, SS / FF (ns), *est.*
     - 1.6009 / 1.6036 (windows 100 words after)
     - 1.6004 / 1.6037 (windows 32 words after)
   * - latency, worst at t = 16 / t = 8 (cycles)
     - 118 / 92
     - 120 / 95

Weaknesses of the mends
-----------------------

These were found by reasoning or by probes during the work, and none has a test that
fails on it:

- The lane's counter is accurate to 2 HI words at HI and 3 at LO, so the lane refuses a
  switched window below 29 (leaving HI) or 25 (leaving LO) words by its own count. A
  window 27 to 31 words after the previous one may be refused, delivered or lost, as the
  interface states. A refused window followed at once by a legal switched window at the
  shortest lead can lose the second, since refusing takes two lane cycles.
- Eight or more losses on a lane between two fragments of an SDU wrap the 3-bit count,
  and only the last (count - held count) modulo 8 of them are then checked, so a lane
  with many silent ONUs can join an SDU whose own ONU lost a burst early among them.
- The grant-table guard clears its count at a cut mark, since the dropped item may have
  been a start marker, so bursts in flight are then unguarded; a burst whose start marker
  has not left the lane FIFO (a LO window still searching past the frame's end with a
  long ``SEARCH_WORDS``) relies on the 1,024-cycle hold; a burst whose last entry is lost
  keeps the guard until its lane's next item; and a held word holds every lane's words.
- After a lane reset alone the partition's core half takes its reset through a two-flop
  chain, so it can see the lane side's reset one core cycle before its own and may pass
  one stale FIFO entry to the decoder (not simulated); no constraint orders the raw
  reset against the lane side's first change.
- The bank's fifth egress entry brings the one-bank case to exactly 120 cycles, with no
  margin left.

Not run or not checked: the six directed runs and the unit benches are not part of
``make signoff`` (they run in CI); no DRC or LVS was run on the GDS beyond the sign-off
command's; the lane-reset ordering named in the README's open list was not simulated.
