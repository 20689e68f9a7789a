Loss marks by owner in place of the loss epoch
==============================================

Two defects came with the loss epoch of the record 'Grant-table guard from the descriptor
and the loss epoch'. An SDU that no loss reached ended with ``egr_error`` once its lane's
epoch had advanced eight times, for example over eight windows of a silent ONU with bursts
of other ONUs between them, and the banks' lap scan ended such open SDUs at once. A burst
of failed XGEM headers made the parser wait for the banks' scans before it could enter an
epoch value again, and since the stream queue is one queue for the four lanes, that wait
made it drop items of every lane. Both came from the epoch's eight values: a value that
comes round again cannot tell an old row from a new one without the row's owner, and only
the scan could clear it.

The mend
--------

The epoch, its records, the fragments' tags, the lap scan and the parser's entry guard are
gone (commit d3db501). Each context row keeps its owner, the lane (2 bits) and ONU-ID
(10 bits) of its last fragment, and a hit bit in flops beside the SRAM. A loss travels as
a mark in its lane's ready queue behind the beats of its step, one mark a cycle leaves the
heads of the four ready queues, and every bank sets the hit bit of the rows of the mark's
lane whose owner it reaches. A first beat that finds its row open and hit ends the SDU.
Rows with a beat of the mark's lane still in the hold pool are left out, and the youngest
such beat carries the mark to its bank (``passed``). The specification's Parsing and
reassembly section gives the rules; the design review's rows R23 and R24 hold the two
failing cases. A read-only review of the mechanism, cycle by cycle and with a stress run
of 14 x 3,000 bursts on a scratch copy of the unit bench, found no functional fault. It
found the area below, a statement of the specification that was too strong (a mark holds
the parser for a cycle as a beat does), a path that no test reached (a deposit held back
by a queued mark, now reached by the unit bench's ``storm`` case), and a wide fan-out from
one mark register to 1,024 row compares, after which each bank and the pool register a
copy of their own (commit 0ca912f).

Tests
-----

Each new test failed on commit 0f294ed and passes on the mend:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - test
     - on commit 0f294ed
   * - top bench, directed run ``loss_others`` (8 and 12 lost windows of ONU B with
       bursts of ONU X between them, and eight windows of B and C in turn, between two
       fragments of ONU A's 1,200-byte SDUs)
     - ``Port-ID 690: expected SDU 0 (lane 2, 1200 bytes, allowed good , 8 losses of ONU
       B and none of its own between its fragments) ..., got an errored SDU of 392
       bytes``; the open SDU of Q: ``got an errored SDU of 24 bytes``. With 4 or 7 pairs
       the run passed there.
   * - top bench, directed runs ``hec_storm`` (lanes 1 to 3 in full traffic) and
       ``hec_storm +storm_alone`` (lane 0 alone)
     - ``lane 0 counts 22 HEC errors for the 24 XGEM headers that fail on its line``;
       ``lane 1 counts 2 losses, 1 more than its line and the start-up give, and no
       dropped codeword, so the shared stream queue dropped its items``, the same on
       lanes 2 and 3; alone, lane 0 read 25 losses for 24 and three or four open SDUs of
       other ONUs ended in error
   * - reassembly unit bench, cases ``other_losses`` and ``storm``
     - 385 errors, among them 319 items dropped at the full queue, ``port 680 SDU 0 error
       1, expected 0`` and ``lane 0 HEC errors 10 and loss count 11, expected 12 and 12``
   * - reassembly unit bench, case ``pool_order`` (a loss behind fragments that wait in
       the hold pool)
     - passes there too (the epoch kept this order); it fails on scratch copies of the
       mend without ``passed`` (23 errors) or without the pool exclusion (13 errors)
   * - reference model, six tests of 8, 12 and 40 losses of other ONUs
     - ``6 failed, 83 passed``

Two runs of the sign-off bench changed their expectation with the rule: in ``late_lo_burst``
the bank-2 row that the epoch lapped now continues and must leave whole, and in ``loss`` an
SDU whose remaining fragments were lost stays open at egress. The latency simulation reads
120 cycles at HI and 95 at LO, as before. On the RTL, ``coverage`` passes (3 of 3) and
``mutants`` first passed with 27 of 30 and 17 of 20, with four new survivors. The ``loss``
run now also sends SDUs on every free Port-ID from two ONUs a lane, each of which loses a
window between its fragments, so that every row's owner flops meet a mark that must reach
them and one that must not, and it ends bursts of first fragments on all four banks with
a failed XGEM header while their last beats wait in the hold pool (commits 451c008 to
a0fadd8). With that bench ``mutants`` catches 28 of 30 and 19 of 20:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - verdict
   * - ``context_bank.sv:288``, bank 2's ``stray`` inverted in the cone of ``stays_open``
     - caught by ``loss``: ``Port-ID 398: expected SDU 646 (lane 0, 42 bytes, allowed error
       , a header of its ONU failed while its first fragment waited in the hold pool) ...,
       got a good SDU of 42 bytes``
   * - ``context_bank.sv:165``, bank 1's row write condition for ``side_owner``, and for
       ``side_lane``
     - caught by ``loss``: ``Port-ID 233: expected SDU 1264 (lane 2, 16 bytes, allowed
       error , its ONU lost a window between its fragments) ..., got a good SDU of 16
       bytes``, and the same for Port-ID 485
   * - ``header_parser.sv:403``, lane 0's ``rows_done`` stuck at 0
     - not visible: the lane takes a burst's length from its grants (2 plus the words, an
       even count), so the last allocation word and the trailer always share the final
       entry and no slot is read after the rows run out. The twelve runs gave identical
       logs and an identical digest of every output at every core clock edge with and
       without it (the digest does change under the owner-flop mutant), and a probe saw
       no cycle in which a parser reads ``rows_done`` at 1 in a deciding slot, over the
       twelve runs and the eleven directed runs. An odd-length burst, which the interface
       forbids, was not tried
   * - ``codeword_packer.sv:94`` and ``context_crossbar.sv:74``
     - not visible, as the record 'Stream queue timing, the top's surviving mutants and
       the scan shift's models' gives

Size and layout
---------------

The owner costs 2,560 flops a bank, each with its write select, and a 12-bit compare a row.
Synthesis of commit 0d4e4bc counted 179,140 cells (35,840 registers, 48,342 um2 with the
macros) against 132,211 (26,440, 41,951 um2) for commit f003b77, and each bank about 21,500
cells against about 8,900. With a mark register a bank (commit 0ca912f) synthesis counted
179,461 cells, and the sign-off command's ``size`` reads 1.7873e+05 of the top's own cells
on that netlist.

Two layouts of the top ran to global route in the frozen floorplan, on the partition of
commit f003b77 (4 threads):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - top
     - commit 0d4e4bc
     - commit 0ca912f (a mark copy a bank)
   * - placed area with the partitions and SRAMs (um2), utilization
     - 67,224, 74%
     - 67,182, 74%
   * - global route, gcell edges over the adjusted capacity
     - 1,471 (stopped there)
     - GRT-0232, 20% of the die over the detailed router's capacity
   * - worst setup at global route (ps)
     - -10.5
     - not reached

Commit f003b77 placed 59,452 um2 at 65% and ended its global route with 13 edges over. The
banks' logic grew from about 1,680 to 3,700 um2 each, and the placer put all four in the
east end, so banks 0 and 1 sat 200 to 250 um from their SRAMs and their 128-bit buses
crossed the north edge and the strip above the partitions. The router reported 2,795 nets
across the 23 um gap between the SRAMs of banks 2 and 3, where the die holds 2,143 tracks.
The per-bank mark copies did not move the banks. Two trials of the placement on commit
c812352 were not kept. Regions that held banks 0 and 1 west of the column of lane 1 and
banks 2 and 3 east of the column of lane 2 left the rest of the logic 335% of the rows
between them, since the placer keeps other cells out of a region. A placement without
the timing-driven mode kept the density at 0.68 instead of 0.82, but put the banks east
again (bank 0 248 um from its SRAM); its global route started with 975 gcell edges over
the adjusted capacity and 10% of the die over the detailed router's capacity, and setup
read -57.0 ps at placement. Two more trials moved the SRAMs of banks 0 and 1 into the
west end and those of banks 2 and 3 into the east end, one pair above the other, so that
each bank's logic had room beside its SRAM. Placed freely, banks 0 and 1 went beside their
SRAMs, but the decoder took the east end and banks 2 and 3 sat 230 to 314 um from theirs:
the global route ended with 230 gcell edges over the adjusted capacity and none short of
tracks, and setup read -155.4 ps (TNS -115.6 ns) at the address of bank 3's SRAM. With each
bank's registers and the logic connected to them (about 20,700 cells a bank) held at its
end, the ends filled to 70% and setup read -1,257.2 ps at placement, on the crossbar's
paths from the lanes' ready queues to bank 0's merge registers, which then cross the die;
that trial was stopped at placement. Within the locked outline the banks must stay beside
the crossbar, where the owner marks' area leaves no room. The mended top is therefore not
laid out,
and the layouts, sign-off figures and hand-off of the README stay those of commit f003b77.

Not done
--------

- a routed top with the mend, and ``make signoff``: the floorplan was laid out for banks of
  about 1,700 um2 beside the crossbar, and the ends of the frozen outline, the only room
  left, are too far from the crossbar. A smaller form of the rows' owner flops (a clock
  gate a row in place of 13 write selects would take about a third of their area) or a
  larger outline are the next things to try. A synthesis trial of the clock gates (a gate
  a row on the owner and lane flops, test input tied low, not kept) counted 156,569 cells
  and 47,163 um2 with the macros, 22,600 cells and 1,221 um2 fewer than commit 0ca912f,
  which leaves the banks' logic at about 2,700 um2 each against about 1,270 before the
  mend. Laid out in the frozen floorplan, it placed 30,865 um2 (61.8% of the rows) with
  +37.6 ps of setup, but the tree builder left core_clk with 390 ps of skew and 695 ps of
  insertion at SS behind the 1,024 gates, and the global route's first passes left 35,741
  gcell edges over; it was stopped there
