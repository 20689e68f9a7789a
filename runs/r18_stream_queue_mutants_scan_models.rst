Stream queue timing, the top's surviving mutants and the scan shift's models
============================================================================

The clean run of commit 7a82683 left three items open at the top: setup missed by 22.4 ps
at SS, five mutants of the whole-design draw survived (25 of 30 caught, 26 needed), and the
scan shift simulation did not finish within its 3,600 s time-out. Each had its own cause,
and each was mended at that cause: one RTL change in the stream queue, a new part of one
bench run, and the bench's copies of the cell models.

Setup in the stream queue
-------------------------

Every failing endpoint (892 at sign-off) was an entry register of the stream queue, on the
loop from the queue's empty flag through the head multiplexer to the four parsers and back
as their ``consume``. The worst path spent about 200 ps on the wire out to the parsers,
about 420 ps in the parser's decision and 100 ps on the way back, where the queue took the
``consume`` into a subtraction of its count and an 18-way compare before each entry's write
enable::

    u_reassembly.u_queue.queue_empty$_SDFF_PP1_/QN   0.439
    remap93088/Y (OR2x6)                            0.847   parser's decision
    remap92180/Y (XOR2x1)                           1.129   count minus pop
    remap48749/Y (OR2x6)                            1.194   place compare
    u_reassembly.u_queue.entries[586]$_DFFE_PP_/D   1.300   slack -22.4 ps

The queue now keeps its count one-hot (commit aef9d57). Both places that an arrival can take,
the count and one less after a pop, are decoded from registers, and the ``consume`` only
selects between them; the overflow needs no subtraction either. The change leaves the
queue's outputs as they were: a miter of the old and new queue from reset, with their
unreset registers equal, was proved by property-directed reachability (SymbiYosys, ``abc
pdr``, about 8 minutes), and a lockstep simulation of both over 4,000,000 random cycles with
771,003 drops gave no mismatch and failed at once on a copy without the overflow's pop term.
Neither check is kept in the tree. The reassembly unit bench now reads the count from the
one-hot register.

The same script and settings then placed the queue beside the parsers again, but the
margin no longer rests on that: the loop is shorter by the subtraction and the compare
wherever the queue lands.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - top, worst setup at SS (hold at FF)
     - commit 7a82683
     - commit aef9d57 (trial)
     - clean run, commit f003b77
   * - placement
     - -76.1
     - +48.5
     - +48.5
   * - clock tree (estimated wires)
     - not read
     - +13.3 (+11.5)
     - +13.3 (+11.5)
   * - global route (estimated wires)
     - -111.8 (+15.0)
     - -18.4 (+13.8)
     - -18.4 (+13.8)
   * - detailed route (extracted)
     - -86.3 (+11.7)
     - +25.3 (+13.8)
     - +25.3 (+13.8)
   * - after the ECO stage (extracted)
     - -21.3 (+15.0)
     - +25.3 (+15.2)
     - +25.3 (+15.2)
   * - sign-off ``slack``
     - -22.4 (+14.1)
     - +19.6 (+14.5)
     - +19.6 (+14.5)

The trial and the clean run's layout gave the same figures at every stage, at 4 threads.
The global route ended with 13 gcell edges over the adjusted capacity and one short of
tracks (none after the repair's incremental reroute), and the router left no DRC
violation. The flow's final stage read +24.7 ps at SS.

Surviving mutants
-----------------

The sign-off command's bench takes at most twelve runs, so the late LO burst run of the
grant-table guard moved into the twelve in place of the reset-all run. The core reset run
now resets the core in frame 2 and everything in frame 4, and the reset-all run stays
among the directed runs. Each of the 32 mutants that the reset-all run had caught first is
still caught (29 by the core reset run, the rest by others). The late LO burst run also
drives lane 3 through four failed FS headers of one entry each, every one followed at once
by another ONU's start marker, and through a row of a bank-2 Port-ID that the epoch laps.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - verdict
   * - ``grant_manager.sv:356``, ``head_store`` stuck at 0 in the guard's hold
     - caught by the late LO burst run: ``lane 0 HEC_ERRORS reads 8, expected 0``
   * - ``header_parser.sv:544``, lane 3's ``step_hit`` stuck at 1 in a new epoch record
     - caught by the late LO burst run's lane 3 part: ``Port-ID 931 ... got an errored
       SDU of 592 bytes`` (1,192 sent). The header's loss and the next start marker
       must meet in one parser step, which depends on the decoder's timing; 5 of 6
       seeds catch it
   * - ``context_bank.sv:281``, bank 2's ``scan_end`` in the error beat's data
     - not visible: the scan takes only cycles in which no beat is granted, so the merge
       beat is zero and ``combined`` equals the residue. A lapped bank-2 row in the late
       LO burst run gave an identical log with and without the mutant
   * - ``codeword_packer.sv:94``, lane 3's ``pending_refused``
     - not visible: marker bit 20 is read by no core logic, and the rate run's three
       refused bursts of lane 3 gave an identical log with and without the mutant
   * - ``context_crossbar.sv:88``, one bit of bank 3's ``last_lane``
     - not visible, as the record 'Mends after release 1.0' gives

Scan shift
----------

The shift script strips the specify blocks from its run-time copies of the kit's cell
models and ties each ``delayed_`` wire to its input. The scan flops also declare
``delayed_D__bar``, ``delayed_SE__bar`` and ``delayed_SI__bar``, which their own inverters
drive, so the copies gave each of those nets a second driver, three in every scan flop
(26,426 at the top). The simulator slowed on them from a few hundred cycles on, to about
10 s a cycle; every log showed ``D__bar is used ahead of its declaration``, and Icarus
refused the same models. The script now ties a ``delayed_`` wire only where it copies an
input port, and stops if a gate of the model also drives it (commit a4f5acb). The top's
shift through all 40 chains (3,464 cycles) then passed in about 6 s on one thread, and
each planted fault still fails its own chain alone. The time-out is now 600 s. The
script had these extra drivers from the start, so the earlier runs that passed (858 s on
the layouts of commit 138a3f1) ran with them too; they only gave X glitches on a flop's D
input just after the clock edge.

The clean sign-off run
----------------------

One ``make signoff`` from a clean checkout of commit f003b77, with an empty build folder, 4
layout threads and ``--record``, laid out both levels in 1,519 s and ended after 8,268 s:

.. code-block:: text

    SIGNOFF PASS lane_rx: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN upstream_deframer (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record
    make signoff: every part passed

The top's ``slack`` check passed all 54 items (setup +19.6 ps at SS in ``hi`` and ``lo``,
+64.1 ps in ``shift``, hold +14.5 ps at FF), and ``mutants`` caught 27 of 30 (90%) and 17 of
20 in control. Only ``size`` stays open, on the pending list, at 1.3175e+05 of the top's own
cells against 60,000; the one-hot count added about 540 cells at synthesis (131,654 to
132,195). Every one of the project's own checks and simulations passed:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - commit 7a82683
     - commit f003b77
   * - flat timing, setup at SS (hold at FF)
     - -22.5 ps (+12.4 ps)
     - +23.0 ps (+12.4 ps)
   * - ``core_clk`` insertion and skew at SS
     - 382.1 ps, 31.7 ps
     - 391.0 ps, 39.0 ps
   * - top's scan shift, 40 chains
     - time-out at 3,600 s
     - 3,465 cycles in 5 s
   * - static drop, partition and top added
     - 1.067%, 1.010%
     - 1.069%, 1.012%
   * - power, sustained workload at TT
     - 151.0 mW
     - 152.6 mW
   * - SLVT share, top's own cells
     - 12.4%
     - 14.3%

The latency runs read 120 cycles at HI and 95 at LO as before, and the top's rate-switch
runs 1.6008 ns at SS and 1.6035 ns at FF, 32 of 32 first bursts exact. ``make handoff``
on these layouts built and checked its 35 files in 653 s, beside the top's sign-off run,
and ``make handoff-check-bad`` then saw its eight bad inputs fail in 364 s.
``.ci/run`` in a fresh clone of commit f003b77 with an empty HOME passed in 43.7 minutes
on 6 threads, beside the layouts and the partition's sign-off run.

Left open
---------

- The top's size, as before (pending).
- The catch of the parser's ``step_hit`` mutant depends on the decoder's timing: the
  failed header's loss and the next start marker must meet in one parser step, which 5
  of 6 seeds gave.
- The placer alone still decides where the stream queue goes; no layout of this RTL with
  the queue beside the decoder was tried, so the margin there is not known.
- The lockstep run and the proof of the queue are not in the tree.
