Clean sign-off run and release 1.0
==================================

The specification signs a level off only from one ``make signoff`` in a clean
checkout, and on the last pass ('Sixth full pass: straps beside the SRAMs and hold
margins by class') its parts had run as make calls of their own. This pass ran the
one target eight times, each from a fresh clone with an empty build folder and 4
layout threads. The first run showed an ordering fault in the target itself, the
second lost the top's sign-off run to the kernel's out-of-memory killer, the third
ended with every other process when the machine was replaced, the fourth found the
top's recorded power wrong because of the first run's ordering fault, the fifth
passed both levels with the release bars but lost the top's scan shift simulation
to its time-out, the sixth, with fewer parts side by side, ended when the machine
was replaced, the seventh was stopped because its clone lay where the sign-off
command found no locked limits to compare, and the eighth, at commit dbb9c38, passed
in full: SIGNOFF PASS at both levels with the release bars, and every project check
and simulation. That run is release 1.0. The top was laid
out for the first time without the register file's placement step (commit 5a88e32);
neither the RTL nor the partition's files changed, and every run built the same two
layouts.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - run
     - commit
     - result
   * - first clean run, from 21:14 UTC
     - 846e487
     - both layouts; partition SIGNOFF PASS; top SIGNOFF FAIL on ``levels`` alone;
       every project check and simulation passing; 8,695 s
   * - partition ``--release``
     - 846e487
     - SIGNOFF PASS, 28 passed, with ``record`` compared; 1,788 s at ``-j 4``
   * - second clean run, from 23:42 UTC
     - ee082ba
     - partition SIGNOFF PASS, 28 passed, ``record`` compared; the top's sign-off run
       killed after about 80 minutes; the IR sum, which reads its report, failed, and the
       other checks and simulations passed
   * - third clean run with ``SIGNOFF_FLAGS=--release``, from 01:28 UTC on 26 December
     - 89de86c
     - both layouts in 1,508 s; partition SIGNOFF PASS, 28 passed, with the release
       bars; the top's run had passed every check that it had finished by 03:30, with
       its timing audits still running, when the machine was replaced at about 03:49
       and the run ended without a verdict; its log and build folder went with the
       machine
   * - fourth clean run with ``SIGNOFF_FLAGS=--release``, from 03:50 UTC on 26 December
     - 89de86c
     - both layouts in 1,165 s; partition SIGNOFF PASS, 28 passed, with the release
       bars; top SIGNOFF FAIL on ``record`` alone (``power_mw`` 141.39 against 127.34
       recorded), every other check passing; every project check and simulation
       passing; 7,003 s
   * - fifth clean run with ``SIGNOFF_FLAGS=--release``, from 05:53 UTC on 26 December
     - 80240e8
     - both layouts in 1,219 s; partition SIGNOFF PASS, 28 passed; top SIGNOFF PASS,
       30 passed; both with the release bars and ``record`` compared; the top's scan
       shift simulation stopped at its 3,600 s time-out; every other project check and
       simulation passing; 7,161 s
   * - sixth clean run, the same with ``SIGNOFF_SIDE=2``, from 07:53 UTC on 26 December
     - 80240e8
     - both layouts in 976 s; partition SIGNOFF PASS, 28 passed, its step ended at
       1,545 s; the top's scan shift passed in 2,594 s on 4 threads; the top's sign-off
       run was still running when the machine was replaced at about 09:10, and the run
       ended without a verdict; its log and build folder went with the machine
   * - seventh clean run, the same, from 09:21 UTC on 26 December
     - dbb9c38
     - both layouts in 963 s, the same as before; partition SIGNOFF PASS, 27 passed,
       with ``lock`` not applicable, since the clone lay where the sign-off command
       found no locked limits to compare; stopped at 09:57, in the top's step
   * - eighth clean run, the same, from 09:58 UTC on 26 December
     - dbb9c38
     - both layouts in 1,032 s; partition SIGNOFF PASS, 28 passed; top SIGNOFF PASS, 30
       passed; both with the release bars and ``record`` compared; every project check
       and simulation passing (``make signoff: every part passed``); 5,799 s. Release
       1.0

The first run used ``make signoff THREADS=4 SIGNOFF_SIDE=3 SIGNOFF_TOP_JOBS=8
SIGNOFF_LANE_JOBS=4 SIGNOFF_FLAGS=--record``. Its make ran the two sign-off runs side
by side, and the top's failed ``levels``::

    FAIL  levels       0 of 1 items passed, 0 s
            fail lane_rx: no run of its own has judged this GDS; see 'signoff help levels'

The sign-off command runs in a copy of the project taken when it starts, and the
partition's run had not yet written its verdict when the top's began. On the last
pass the partition's earlier run was still in the build folder, which hid the
ordering. ``make signoff`` now gives the partition's run a step of its own before the
top's (commit 557f745). Both levels' figures from the first run went into
``runs/signoff.csv`` (commit ee082ba), so that later runs' ``record`` check compares
them rather than writing them. A top ``--release`` run started in the first clone at
23:26 was stopped at 23:40 without a verdict, because it had copied the record of the
earlier layout before the first run rewrote it.

The second run's partition passed alone in 748 s at ``-j 10``. A top ``--release``
run was then started beside its top run, to save time. Each holds about 14 GB, and with
the top's scan shift simulation beside them the machine's 47 GB ran out: the kernel
killed the plain run's process (``Out of memory: Killed process ... (python3)
... anon-rss:14368536kB``), make reported ``signoff-top`` killed, and the checks that
read the top's report failed for want of it (``check-ir-sum``; flat timing and
insertion read the extraction that the killed run had already written, and passed). The
release run was stopped at 01:27 to leave the machine to a third run. That run passes
``--release`` to both sign-off runs, so that the one ``make signoff`` also gives the
release bars; a release run applies every check of a plain run, with no item allowed
open and ``record`` compared. The fourth and fifth runs repeat the third's command on
a new machine of the same kind, with the same sign-off command (version 1.6d)::

    make signoff THREADS=4 SIGNOFF_SIDE=3 SIGNOFF_LANE_JOBS=12 SIGNOFF_TOP_JOBS=10 SIGNOFF_FLAGS=--release

The sixth to eighth runs gave each step two parts side by side, and the seventh and
eighth ran on another new machine of the same kind, with the same tool versions::

    make signoff THREADS=4 SIGNOFF_SIDE=2 SIGNOFF_LANE_JOBS=12 SIGNOFF_TOP_JOBS=10 SIGNOFF_FLAGS=--release

The seventh run's clone lay outside the project's working folder, where the sign-off
command found no locked limits beside it; its partition run passed with ``lock`` not
applicable (27 passed), which falls short of the release bars as the project reads
them, so the run was stopped and the eighth started from a clone beside the project's
checkout, where ``lock`` compares both limits files and passes.

Layout
------

The partition came out byte for byte as the one of commit 8a766d4 (final DEF
checksum ``ef1ae952``), so its figures stand. The top, from synthesis, in every run:

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 13 13 14

   * - stage
     - setup SS (ps)
     - hold FF (ps)
     - shift setup SS (ps)
     - shift hold FF (ps)
     - overflow (edges)
   * - tree (estimated wires)
     - +8.2
     - +14.8
     - +97.6
     - +14.8
     -
   * - global route (estimated wires)
     - +40.5
     - +15.0
     - +50.4
     - +15.0
     - 87
   * - detailed route (extracted)
     - +42.0
     - +12.9
     - +64.7
     - +12.9
     -
   * - final, after the ECO stage (extracted)
     - +41.9
     - +15.0
     - +64.2
     - +15.0
     -

These match the trial of the last pass (+40.5 ps at global route, +41.9 ps final, 87
gcell edges over the adjusted capacity and none short of tracks). The ECO stage found
no setup miss, put in 426 hold buffers and resized 27 cells (shift at SS read -4.9 ps
of hold before it), and routed 832 nets again; the router left no violation. Both
levels took 1,557 s from an empty folder in the first run and 1,272 s in the second,
the partition's to its views running beside the top's synthesis.

Note that the short table at the head of each stage's timing report is written before
extraction, from the global route's estimate, so on routed stages it reads low
(core_clk -10.8 ps here, -37.0 ps on the last layout). The table 'Setup and hold in
each scene, extracted' at its end is the stage's figure, as in the rows above. A rerun
of the detailed route from the same global route, in a scratch folder at the same
thread count, gave the same DEF byte for byte.

Sign-off
--------

The eighth run, at commit dbb9c38, with ``--release`` at both levels, is the
release's::

    SIGNOFF PASS lane_rx: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS upstream_deframer: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    make signoff: every part passed

Its steps, counted from the start of the target: layouts to 1,032 s, the partition's
sign-off run (``-j 12``, about 10 minutes) to 1,642 s, the top's sign-off run
(``-j 10``, about 61 minutes) beside the scan shift and the simulations of the flow's
netlists to 5,492 s, and the checks with the top's rate-switch runs to 5,799 s. The
top's scan shift, now on one simulator thread, took 521 s beside the top's sign-off
run, and the partition's 8 s. Every figure of both levels equals the fourth and fifth
runs'; the check lines of both levels are in ``runs/excerpts/``.

The fifth run, at commit 80240e8, with ``--release`` at both levels::

    SIGNOFF PASS lane_rx: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS upstream_deframer: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure of both levels equals the fourth run's, and the top's ``record`` passes
16 of 16 items. The make target still failed, on the top's scan shift, which ran
beside the top's sign-off run::

    scan shift: upstream_deframer, 40 chains, 2803 cycles, 3601 s, log .../upstream_deframer/scan_shift/simulation.log
    scan shift: FAIL, the simulation did not finish (status None, 0 of 40 chains reported)
    make signoff: failed in top-sign-off (the make errors above name the parts)

With ``SIGNOFF_SIDE=3`` that step ran the top's sign-off run at ``-j 10`` beside two
simulations of 4 threads each, 18 threads on 15 cores. The same simulation of the
same netlists took 746 s in the fourth run, 1,531 s in the first and 793 s alone on
the last pass, and a rerun beside the sixth run's layouts had not ended after 30
minutes, at 1.4 to 2.2 of its 4 threads' worth of processor time, when it was stopped
to leave the cores to the sixth run. The simulator's time with several threads
depends on the load around it. With one thread (``SIM_THREADS=1``), on the fifth
run's netlists and beside the sixth run's top sign-off run, it passed in 890 s, and
commit 67bb04c makes one thread the scan shift's default (``SCAN_THREADS``). The sixth
run, at commit 80240e8 from before that change, gave each step two parts side by side
(14 threads); its scan shift took 2,594 s on 4 threads.

The fourth run at commit 89de86c failed at the top on ``record`` alone::

    FAIL  record       15 of 16 items passed, 0 s
            fail power_mw: 141.39, recorded as 127.34 (within 2.55)
    SIGNOFF FAIL upstream_deframer (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Its power report counts 87.93 mW as macros: the twelve SRAMs at 33.88 mW from their
typical views, the 40 mW that the specification's limits give them for the static
drop (2, 3 and 5 mW by type), and the four partitions at 3.513 mW each, which the
command takes from the partition's own run; 127.34 + 4 x 3.513 = 141.39. In the first
run the top's sign-off run started before the partition's had written its report (the
ordering fault above), and the partitions were counted at nothing, with no item
failing. What that run's figures showed as the SRAMs' share falling from 87.9 to
73.9 mW was the partitions' share missing; the SRAMs' share is 73.9 mW in both runs.
The record of that run had been committed (ee082ba), and the second and third runs'
top runs never reached ``record``. ``runs/signoff.csv`` now carries 141.392 mW from the
fourth run's report (commit 80240e8). A run with ``--only power --record`` in the fourth
clone, by which the command renews that figure itself, took 842 s and wrote the same
file byte for byte (``SIGNOFF PARTIAL upstream_deframer``, ``figures: power_mw=141.39``).

Item by item on the top in the fourth run, against the last pass (layout of 5aee9aa):

- ``slack`` passes, 54 of 54 items: setup +38.7 ps at SS (``dba_valid`` to the grant
  manager's skid register; +4.3 ps on the last layout, at the register file's write
  strobe) and hold +14.6 ps at FF. These are estimates, as before.
- ``ir`` passes: VDD 0.763% and VSS 0.769% (at most 1.6%), at the SRAMs of codeword
  buffers 0 and 1.
- ``power``: 141.4 mW in the sustained workload at TT (*est.*), against 141.7 mW, the
  partitions and SRAMs counted as above.
- ``levels`` passes: the partition's report in the top's copy of the project says
  PASS.
- ``mutants`` catches 29 of 30 and 18 of 20 in control; ``size`` reads 1.0557e+05 of
  the top's own cells; ``goals`` pass (die 92,981 um2, 39.813 Gb/s).
- the other checks pass as on the last pass: lock, design, structure, placement, grid,
  crossings (15 of 15), equiv, bench (25 of 25), lvs, coverage, rtl, parasitics,
  electrical, corners, macros, gatesim, routing, exceptions, clocks, constrained (26
  of 26), sdc (39 of 39) and drc. The first run's figures were the same, but for power
  and ``levels``.

The partition reads as before: setup +127.7 ps, hold +8.3 ps, 3.51 mW, drop 0.21% and
0.24%, mutants 28 of 30 and 17 of 20. The eighth run's check lines are in
``runs/excerpts/lane_rx_signoff.txt`` and ``runs/excerpts/upstream_deframer_signoff.txt``.

The project's own checks and simulations
----------------------------------------

All pass on the layouts above, with the same figures in the first, second, fourth,
fifth and eighth runs, but the top's scan shift in the fifth. The top's checks read the
sign-off command's extraction of the top.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - this pass
     - last pass (5aee9aa)
   * - flat timing, setup SS (hi, lo)
     - +39.1 ps
     - +3.3 ps
   * - flat timing, hold FF (hi, lo)
     - +13.4 ps
     - +13.4 ps
   * - flat timing, shift hold SS / FF
     - +38.7 / +11.9 ps
     - +38.7 / +11.4 ps
   * - core_clk insertion / skew (SS)
     - 390.2 / 34.5 ps
     - 375.2 / 47.2 ps
   * - lane clock insertion / skew (SS)
     - 302.6 to 332.1 / 9.5 ps
     - 300.8 to 329.4 / 9.5 ps
   * - SLVT share (partition, top, block)
     - 0.1%, 9.6%, 6.2%
     - 0.1%, 8.2%, 5.3%
   * - utilization, channels
     - 56.6%, 4.27 to 4.41 um
     - the same
   * - IR sum, VDD / VSS
     - 0.972% / 1.005%
     - 0.971% / 1.004%
   * - rate switch on the routed top, shortest phase SS / FF
     - 1.6009 / 1.6036 ns, 32 of 32 first bursts exact
     - 1.6010 / 1.6035 ns, 32 of 32
   * - latency, hi / lo
     - 118 / 92 cycles
     - 118 / 92 cycles
   * - scan shift, 40 chains
     - pass, 2,803 cycles
     - pass

Also passing: the four-state reset simulation on the RTL and both final netlists, the
partition's rate switch (1.6014 ns at SS, 1.6064 ns at FF), the reset sweep's top run
and its bad input, and the clock-path slew check (no constraint limits it). The top's
scan shift took 1,531 s in the first run beside the sign-off runs (793 s on the last
pass, alone); the rate switch on the routed top took 383 s at SS and 334 s at FF. The
rate-switch runs still allow timing-check violations at synchronizer first stages
and at the scheduler's syndrome registers, as before.

The landing checks (``.ci/run``) in a fresh clone of commit dbb9c38, with an empty
HOME and nothing beside them, took 736 s on 15 cores, every one of their 14 parts
passing.

Hand-off
--------

``make handoff`` in the first clone, after its ``make signoff``, took 11 minutes 5
seconds and wrote 35 files; every view check passed. Its constraint check read the
top's setup at SS as +37.1 ps in ``hi`` against the flow's +41.9 ps (hold +42.0 ps in
both), and the partition's as in the flow to 0.2 ps.
In the third clone, at commit 89de86c, it took 758 s beside the top's sign-off run
and wrote the same 35 files with the same sizes and checksums; its ``MANIFEST`` names
commit 89de86c with no local change. In the fourth and fifth clones it took 659 s and
698 s. In the eighth, the release's, it took 612 s (``THREADS=3``) beside the partition's
sign-off run and wrote 35 files; its ``MANIFEST`` names commit dbb9c38 with no local
change and equals, but for that line, the one written in the seventh clone (710 s).

Mishaps
-------

While the first run's sign-off steps ran, a probe meant for a scratch folder was
started with the partition's placement command unchanged. It was stopped within
seconds, before it wrote a database, but it overwrote ``build/lane_rx/place.log`` in
the first clone; the database and DEF kept their checksums and dates, and the second
run's log is whole.

Open after this pass
--------------------

- Placement guidance: the decoder fills the east end and the parsers with the stream
  queue the west end, up to about 300 um from the SRAMs and pins that they use,
  because the top's logic needs about 32,000 um2 at the placer's density and the rows
  between the SRAMs hold about 21,000. Timing passes through the relay registers on
  the long paths. Keeping them nearer needs a floorplan change.
- The interface gives no shortest gap between two windows of a lane at the same rate,
  and the frame timer assumes a lane clock at exactly 311.04 MHz (see the last pass).
- The mux's shortest phase on the routed top is 1.6009 ns at SS, 0.9 ps above its
  floor, since the HI half period is 7.5 ps above it by design.
- The rate-switch top runs allow timing-check violations at the scheduler's
  ``synd_nonzero`` and ``examined_*`` registers on reasoning from the RTL.
- The reset sweep's top-level run sweeps lane resets only.
- The marker's rate and ``fs_words`` fields (review row R22) leave the partition at its
  next RTL change.
- The sign-off command adds the 40 mW that the limits give the SRAMs for the static
  drop to the 33.9 mW that their typical views give for the workload, so the top's
  power may count the SRAMs twice over; the figure is an estimate either way.
