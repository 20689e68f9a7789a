Port buffers kept through every repair
======================================

The clean run of the record 'Top outline for the banks' owner flops' (commit 3620c1c)
failed the top's ``electrical`` item on ``port_buffers``: the setup repair of the
placement stage had taken out the buffer that ``buffer_ports`` put on ``dba_valid``, so
the port met an AND2x4 directly, and no later stage put a buffer back. This record
holds the mend, the two clean runs that followed it and the mends that those runs
called for.

Mends
-----

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - commit
     - found by
     - mend
   * - b4157d3
     - the top's ``electrical`` item of commit 3620c1c (``port_buffers``: ``dba_valid``)
     - The placement scripts of both levels mark every buffer that ``buffer_ports``
       adds, and its signal net to the port, do-not-touch in the database, so no repair
       in placement, tree, global route or ECO may remove or bypass it. The pending row
       of ``port_buffers`` was taken off.
   * - a6e4997
     - the first clean run of b4157d3, which stopped after 20 s in the partition's chain
       stitching (ODB-0372): the port buffers' supply pins had marked VDD and VSS too
     - Only signal nets are marked. Chain stitching clears the mark of a ``scan_out``
       port buffer for the one change of its input (from the tie cell to the chain's last
       flop), and of a ``scan_in`` port net for the link to its head buffer, and sets it
       again.
   * - 9489909
     - ``make handoff`` on the layouts of a6e4997: the top's written ``shift``
       constraints read hold +32.5 ps at SS, 5.6 ps from the +38.1 ps of the flow's final
       report (tolerance 5 ps)
     - The flow's own ``shift`` constraints, timed at SS alone on the same database, read
       +33.8 ps. The final report times both corners in one session, where the port
       budgets count from the register nearest the mean clock arrival over both corners
       (the budget of ``dba_data[8]`` moved by 4 ps). The check now holds each mode's
       written file to the flow's own constraints of that mode at SS alone, written by
       the session that writes the file; ``lo`` is now held too.
   * - 2d51cd8
     - the partition's rate-switch run at SS on the layouts of a6e4997: 282 timing-check
       violations, two away from synchronizers (setup of
       ``u_grant_queue.entry[12][11]`` in lanes 0 and 2, 22.7 and 23.5 ps short)
     - A monitor on that flop's pins showed no change of D near either edge: its SI,
       driven by the chain's first lock-up latch, changed 19 ps before the lane clock
       edge while SE stayed 0. The library gives each SI setup and hold once guarded by SE
       and once unguarded, and the delay file annotated both. Both rate-switch exports
       now leave the 15,420 unguarded SI checks out and say so; the SE-guarded ones and
       every check of D, SE and CLK stay.
   * - cd87e03
     - the top's ``electrical`` item of the layouts of a6e4997 (slew at SS:
       ``load_slew50052/A`` 0.3273 ns and ``load_slew50062/A`` 0.3204 ns against 0.32 ns),
       and the flow's final report, which listed three such pins up to 381.9 ps
     - Every slew repair had run on global-route estimates; the ECO stage, the only one
       on extracted wires, repaired timing alone. It now runs ``repair_design`` with a
       10% slew margin before its setup and hold repair: on these wires it found 4 slew
       violations, resized 4 cells and put 4 buffers in.

The run record 'Top outline for the banks' owner flops' names the two directed runs of
the top bench for the loss check by owner marks (``loss_others`` and ``hec_storm``, the
latter with and without traffic on the other lanes) and the reassembly unit bench's
cases, which failed on the loss epoch before the mend and are part of
``make bench-directed`` and ``make unit-tests`` in CI.

First clean run (commit a6e4997)
--------------------------------

One ``make signoff`` ran from a clean checkout of commit a6e4997 with an empty build
folder (``THREADS=4 SIGNOFF_SIDE=2 SIGNOFF_LANE_JOBS=12 SIGNOFF_TOP_JOBS=8
SIGNOFF_FLAGS=--record``), from 02:20 UTC. The partition's layout took 201 s and the
top's 2,201 s.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - commit 3620c1c
     - commit a6e4997
   * - port buffers kept (top, partition)
     - none kept
     - 425, 513
   * - top: core_clk setup at SS after placement
     - +56.9 ps
     - +1.5 ps
   * - top: global route, setup at SS
     - +20.6 ps
     - -7.9 ps (TNS -12.8 ps), 171 tracks over the adjusted capacity on 163 edges, none
       short of tracks
   * - top: detailed route
     - no violation
     - no violation (19 left by the ECO's first pass, none at its end)
   * - top: setup at SS, hold at FF in the flow, extracted
     - +56.2 ps, +14.8 ps
     - +34.4 ps, +14.4 ps
   * - partition: setup at SS, hold at FF in the flow, extracted
     - +113.9 ps, +11.4 ps
     - +180.6 ps, +11.0 ps

The port buffers cannot be resized either, so the placement's repair had less room: the
top's setup after placement fell from +56.9 to +1.5 ps, and the routed top ended 21.8 ps
closer to its limit than before.

The partition's run gave ``SIGNOFF PASS lane_rx: 27 passed`` (setup +182.6 ps, hold
+8.6 ps), and the scan shift passed at both levels (the top's 40 chains in 4,647
cycles). Beside the top's run, the four-state reset, the latency (120 cycles at HI, 95
at LO) and the reset sweep with its bad-partition catch passed, and the partition's
rate switch at SS failed its timing-check judgement on the two SI checks above (mend
2d51cd8). The top's run passed lock, placement, structure, grid, design, bench (25 of
25), coverage, equiv, gatesim, crossings, rtl, parasitics, slack (54 of 54), corners and
power, with size open on its pending row, and failed ``electrical`` 16 of 19: the
``port_buffers`` item passed, and slew at SS failed in each mode on the two pins above
(mend cd87e03). The run was stopped at 4,343 s of the top's sign-off run, before its
macros, lvs, ir, drc, mutants, clocks, constraint, routing, levels and goals items had
reported, and before the project's checks, so that a second run could start on the
mended ECO stage.

Second run (commit cd87e03)
---------------------------

The same checkout, moved to commit cd87e03 with ``runs/signoff.csv`` restored, ran
``make signoff`` again with the same settings and the first run's build folder, from
04:37 UTC. Every stage whose inputs were unchanged was kept: the partition's layout
whole and the top's up to the detailed route. The top's ECO, final and GDS stages ran
again (613 s), and gave the final DEF of a trial of the same ECO in a copy of that build,
byte for byte.

The partition's run gave ``SIGNOFF PASS lane_rx: 27 passed`` again, and the scan shift
passed at both levels (8 chains in 642 cycles, 40 in 4,647). Beside the top's run, the
four-state reset on the RTL and both final netlists, the latency (120 cycles at HI
with short SDUs on one bank, 95 at LO), the reset sweep with its bad-partition catch
and the partition's rate switch (1.6014 ns at SS, 1.6063 ns at FF, 32 of 32 first
bursts exact; 280 and 44 timing-check violations, all at synchronizer first stages)
passed. The top's run:

When this record was written the top's run had passed lock, design, placement,
structure, bench (25 of 25), grid, coverage, equiv, gatesim, crossings, rtl,
parasitics, electrical (19 of 19: ``port_buffers`` and slew among them), slack (54 of
54; the reports' worst are +45.7 ps setup at SS in ``hi`` and ``lo`` and +14.3 ps hold
at FF), corners, power, mutants (28 of 30 and 18 of 20) and drc (at 6,608 s), and size
was open on its pending row (1.7858e+05 own cells). Its three constraint audits had run
for an hour, and its macros, lvs, ir, clocks, constraint, routing, levels and goals items
had not reported. The mutant draw left four survivors that no record explains:
``codeword_packer.sv`` line 94 (``pending_refused`` stuck at 0), ``context_crossbar.sv``
line 74 (``last_lane[6]`` inverted), ``burst_window.sv`` line 168 (``~head_pop`` stuck
at 1) and ``header_parser.sv`` line 403 (``rows_done`` stuck at 0, control).

The project's checks on these layouts:

The checks step of ``make signoff`` had not started when this record was written. The
same checks, run from a checkout of commit cd87e03 beside the sign-off run and reading
its extraction (``make check-insertion check-slvt check-utilization check-channels
check-clock-slew check-flat-timing`` with its own ``CHECKS_BUILD``), gave:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - insertion and skew (SS, derate)
     - pass: ``core_clk`` 393.2 ps and 39.9 ps of skew; lane clocks 296.8 to 329.5 ps
       (``hi``) and 300.5 to 327.2 ps (``lo``), 6.6 ps of skew
   * - SLVT share
     - pass: 2.4% partition, 6.3% top (209,725 cells), 5.1% block (299,781 cells)
   * - partition utilization
     - pass: 56.9%
   * - channels
     - pass: 4.27 to 4.41 um, no rows or cells
   * - clock slew
     - pass: no clock-path slew limit in the constraints
   * - flat timing
     - **fail** in ``shift`` at FF: hold -2.0 ps at
       ``u_lane3/u_grant_queue.entry[4][26]``, with four more grant-queue registers of
       ``u_lane3`` between -1.0 and -0.7 ps. The data leave the descriptor crossing on
       the partition's core side at 211.7 ps and are captured behind the lane mux at
       298.2 ps; the partition's own flow read +10.2 ps in ``shift`` at FF. Every other
       mode and corner passes: setup +43.9 ps at SS and hold +14.0 ps at FF in ``hi``
       and ``lo``; in ``shift`` setup +754.2 ps and hold +14.4 ps at SS.

The static drop sum needs the top's ``ir`` item and was not run. The top's rate-switch
runs (``make sim-rate-switch-top-ss sim-rate-switch-top-ff``, the same way, with their
own ``SIMS_BUILD``) passed: 8 switches a lane, shortest mux phase 1.6007 ns at SS and
1.6034 ns at FF, 32 of 32 first bursts after a switch exact at each corner, and 1,558
(SS) and 125 (FF) timing-check violations, all at synchronizer first stages and the
syndrome registers.

``make upstream_deframer-check-floorplan`` on the placed top (the placement of commit
a6e4997) failed only its aspect item (2.110:1 against 2.2 to 2.6); the channels between
the partitions are 4.27 to 4.41 um with no rows. ``.ci/run`` in a fresh clone of commit
cd87e03 with an empty HOME passed every part in 79.2 minutes on 4 threads
(``CI_CORES=4``), beside this run.

Hand-off
--------

``make handoff`` in a checkout of commit cd87e03, reading this run's build folder
(``HANDOFF_SOURCE``), built and checked its 35 files beside the top's sign-off run. Its
constraint check read, at SS, against the flow's own constraints of each mode:

.. list-table::
   :header-rows: 1
   :widths: 24 12 16 16 16 16

   * - level
     - mode
     - setup (ps)
     - flow's (ps)
     - hold (ps)
     - flow's (ps)
   * - upstream_deframer
     - hi, lo
     - +34.3
     - +34.4
     - +38.1
     - +38.0
   * - upstream_deframer
     - shift
     - +128.0
     - +128.0
     - +32.7
     - +34.0
   * - lane_rx
     - hi, lo
     - +182.1
     - +181.7
     - +29.6
     - +29.0
   * - lane_rx
     - shift
     - +751.0
     - +751.0
     - +37.3
     - +37.3

``make handoff-check-bad`` at commit 9489909 on the layouts of commit a6e4997 saw all
eight bad inputs fail; the partition's constraints without their reference registers
read hold -151.4 ps there, 180.4 ps from the flow's +29.0 ps.

Not done
--------

- The top's sign-off items that had not reported, the checks step of ``make signoff``
  and the static drop sum on these layouts.
- Flat hold in ``shift`` at FF inside ``u_lane3`` (-2.0 ps): a new layout of the
  partition with a hold margin in its shift scenes for the top's clock feeds, then of
  the top on its views.
- Tests for the four surviving mutants of the top's draw.
- A ``make signoff`` with an empty build folder at commit cd87e03: the second run kept
  the first run's stages up to the top's detailed route, whose inputs had not changed.
- A floorplan that meets the locked die area (92,982 um2) or the requirements' aspect of
  about 2.4:1, as in the record 'Top outline for the banks' owner flops'; the mends here
  change neither.
