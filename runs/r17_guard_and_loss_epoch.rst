Grant-table guard from the descriptor and the loss epoch
========================================================

Two defects were reported against the mended design of commit 138a3f1, each with an input
and its outcome. Grant-table rows were rewritten under a LO window that was still searching
when the 1,024-cycle hold after ``dba_sof`` ended, and the loss check between two fragments of
an SDU wrapped at eight losses, so that a loss of the SDU's own ONU followed by losses of other
ONUs joined the fragments silently. Both were mended in the RTL, each with a test that fails
before the mend, and both levels went through the whole flow again inside their frozen
outlines. The interface's ``phyN_cdr_rst`` row now also gives the longest pulse that a rate
switch can make (118 ns), derived in the specification's Rate switch section.

The mends
---------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - defect
     - mend
     - test, before the mend
   * - grant-table rows rewritten under a window still searching at its frame's end
     - the grant manager counts each burst per lane and table half from its descriptor
       until its start marker is taken and the burst parsed, its lost marker is taken, or
       its marker is dropped at the stream queue (reported with its half); only bursts
       of frames before the word's frame hold a write; a lane reset marks its counts stale
       until its loss item reaches the parser; a marker that finds the lane FIFO full
       waits in the packer, ahead of any later data, instead of being dropped, so no
       count can leak
     - directed run ``late_lo_burst``: ``lane 0 HEC_ERRORS reads 8, expected 0``, ``got a
       good SDU of 542 bytes`` (806 sent); grant manager bench, 26 errors on the earlier
       guard; lane bench, core side stopped: ``2141 of 2144 entries seen``, a burst's
       data ahead of its start marker
   * - eight or more losses between two fragments join them silently
     - each lane keeps a loss epoch of eight values that merges a run of losses with no
       fragment start between them; the tag carries the epoch, each value's lap parity
       and a hit bit per value; each row keeps its lane and lap parity in flops beside
       the SRAM; a fragment ends its SDU for a loss of its ONU or lane since the row's
       epoch, or when the row's value has been entered again; a scan in idle bank cycles
       ends lapped open rows, and the parser waits rather than lap a value that a bank
       still marks
     - reassembly bench case ``many_losses``: ``port 640 SDU 0 error 0, expected 1`` for
       A's loss and 7, 8, 9 or 15 of B's, and 8 or 16 of A's own; ``epoch_laps``: ``port
       652 open at egress 1, expected 0``; directed run ``loss_epoch``: ``got a good SDU of
       808 bytes`` (1,200 sent)

Reading the parser for the second mend showed a fault of its own: a lost marker met the
loss of a failed FS header in one parser step only when the marker reached the head of the
stream in exactly that cycle, and the two then made one loss of the whole lane, so a third
ONU's open SDU ended or not by timing. The parser now takes the header's loss alone and the
marker in the next step (reassembly bench case ``marker_header``: ``port 660 SDU 0 error 1,
expected 0`` before). The top bench's scoreboard and the reference model follow the epoch
rule; the ``loss`` run of the sign-off bench failed on the old scoreboard (``unexpected
errored SDU of 52 bytes``) where the design and the model agreed.

Area
----

The mends cost 19,265 cells at the top's synthesis (112,389 to 131,654) and 2,576 um2
(39,298 to 41,874). Each context bank grew from about 5,160 to 8,960 cells (2,135 to
2,645 um2 with its SRAM), mostly the 768 flops of row lanes and parities with their write
decode and read mux, and the grant manager from 3,096 to 5,764 cells. The partition grew
by one register.

Placement
---------

The first layout of the mended RTL missed setup by 144.6 ps at global route (estimated
wires, total -121,836 ps), against -29.2 ps for commit 138a3f1. The placed picture showed
the banks' new flops at the die's west and east edges, up to 280 um from their banks, and
the stream queue moved 250 um east, away from the parsers it feeds. Neither the density
nor regions mended it:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - top placement, RTL before the timing changes
     - place, worst setup (ps)
     - global route (ps)
   * - density 0.60 (the flow's)
     - -40.2
     - -144.6
   * - density 0.66
     - -37.8
     - -247.3
   * - density 0.72
     - +20.8
     - -454.7
   * - density 0.55
     - -41.4
     - -120.7
   * - density 0.50
     - -46.8
     - -101.4
   * - the row-lane flops kept in the channels between facing banks
     - -166.6
     - not run
   * - the row-lane flops kept within their bank pair's span
     - -208.2
     - not run
   * - and the stream queue in the west third
     - detailed placement failed (3,152 cells)
     -

The worst paths were new logic, not only distance. The bank's choice between a granted
beat and its scan waited on the crossbar's grant before the bypass compare and the SRAM
address (g_bank[3].merge_bypass, -40.2 ps at placement), and the grant manager's burst
counts added the head word's pop into a chain of adders (stale_bursts, -208.2 ps in one
trial). The scan now takes only cycles in which no beat waits for its bank, which the
crossbar reports from registers, and the counts take the issue and the frame change a
cycle late, with the guard reading every counted burst in that cycle (commits c089b20 and
7a82683; the control bench caught the first form of the late counts, ``lane 2 row 128
rewritten under the guard``). With those, at density 0.60 and no regions:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - top, commit c089b20
     - setup SS (ps)
     - hold FF (ps)
     - total setup (ps)
   * - placement
     - +27.0
     -
     - 0
   * - clock tree (estimated wires)
     - +1.3
     - +15.0
     - 0
   * - global route (estimated wires)
     - -70.0
     - +15.0
     - -10,088.9
   * - detailed route (extracted)
     - -21.6
     - +12.8
     - -600.7
   * - final after the ECO stage (extracted)
     - +6.4
     - +14.7
     - 0

The global route ended with 89 gcell edges over the adjusted capacity and one short of
tracks, and the router left no DRC violation.

The clean sign-off run
----------------------

One ``make signoff`` from a clean checkout of commit 7a82683, with an empty build folder, 4
layout threads and ``--record``, laid out both levels in 1,037 s. The same top layout at 8
threads gave the same figures at every stage, so the difference from commit c089b20 (+6.4 ps)
lies in the RTL of commit 7a82683, whose few added gates in the grant manager moved the
placement; the placed picture shows the stream queue in the north-east corner again.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - layout, commit 7a82683
     - setup SS (ps)
     - hold FF (ps)
     - total setup (ps)
   * - partition, final (extracted)
     - +113.9
     - +11.4
     - 0
   * - top, global route (estimated wires)
     - -111.8
     - +15.0
     - -113,456.1
   * - top, detailed route (extracted)
     - -86.3
     - +11.7
     - -15,863.5
   * - top, final after the ECO stage (extracted)
     - -21.3
     - +15.0
     - -4,943.5

At sign-off the partition passed every check (27). The top failed ``slack`` on setup in
``hi`` and ``lo`` at SS::

    fail setup/hi/SS: -0.022424 ns (at least 0), u_reassembly.u_queue.queue_empty$_SDFF_PP1_/QN
    to u_reassembly.u_queue.entries[586]$_DFFE_PP_/D; 892 of 54544 endpoints miss, by 6.078 ns in all

and ``mutants`` on the draw over the whole design, 25 of 30 caught (83.3% against 85%).
The survivors sit in the new logic and the bench does not yet reach them:

- ``grant_manager.sv`` line 356, ``head_store`` stuck at 0 in the guard's hold;
- ``header_parser.sv`` line 544, ``step_hit`` stuck at 1 in a new epoch record;
- ``context_bank.sv`` line 281, ``scan_end`` stuck at 0, so the scan never ends a row;
- ``codeword_packer.sv`` line 94, ``pending_refused`` stuck at 0 on a marker that waits;
- ``context_crossbar.sv`` line 88, one bit of ``last_lane`` inverted (round robin order).

The control draw passed (17 of 19 caught beside one equivalent; the survivors are the
parser's ``rows_done``, ``started`` and ``stall`` terms). The size check stays open on the
pending list at 1.3164e+05 of the top's own cells. The top's scan shift simulation timed
out at 3,600 s (3,464 cycles), beside the partition's sign-off run and, for its first 35
minutes, beside the layout trials above.

Tried on the same layout, not kept
----------------------------------

- A second round of setup and hold repair in the ECO stage on the first round's
  extraction: the setup repair was taken back as worse, hold repair moved 72 nets, and setup ended at -17.5 ps (total -645.9 ps).
- The stream queue's registers kept in the free corner west of partition 0, where the
  layout of commit c089b20 had them: placement met +28.8 ps, the clock tree missed by
  156.5 ps on one scan input, and the global route stopped on congestion (13% of the die over what
  detailed routing can fill, up to 157% near (305.5, 83.2) um), as the
  queue's inputs from the decoder then crossed the die.

Left open
---------

- The top's setup (-21.3 ps in the flow, -22.4 ps at sign-off) and the five surviving
  mutants of the whole-design draw, which need tests that reach the guard's hold of a
  stored word, the scan's end of a lapped row, a refused marker that waits at a full lane
  FIFO, and the crossbar's round-robin order.
- The hand-off views were not rebuilt on these layouts.
- Conservative ends: an SDU whose lane's epoch advances eight times between two of its
  fragments ends with ``egr_error`` although no loss reached its ONU.
- A storm of about nine epoch advances within about 500 cycles makes the parser wait for
  the scan, and the shared stream queue can then drop items.
- Two resets of one lane in quick succession can release the guard early for the
  bursts before the first reset; counts stop at zero, so nothing leaks.
- The top bench never fills a lane FIFO, so only the lane bench exercises a marker that
  waits there.
