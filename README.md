# overtone-ustc: NG-PON2 OLT upstream deframer

This block receives the four upstream wavelengths of an NG-PON2 OLT port from the
PHY, finds the granted bursts, corrects them with one shared Reed-Solomon decoder
(RS(248,216) at 9.95328 Gb/s, RS(248,232) at 2.48832 Gb/s), parses the XGTC and
XGEM framing and rebuilds the SDUs onto one 128-bit egress port. It is built on
ASAP7 at a 1.0 GHz core clock as a top level (`upstream_deframer`) with four
hardened lane partitions (`lane_rx`) and twelve SRAMs, in the modes `hi`, `lo`
and `shift`. The design is described in the specification, its ports and registers
in the interface document, and the chip owner's notes in the integration notes,
all in `doc/`.

![Routed top level](doc/images/upstream_deframer_final.png)

The top after detailed routing (supply nets hidden): the four partitions in a row
on the south edge, the codeword buffers, grant tables and context banks above them,
the decoder filling the east end, and the parsers with the stream queue that feeds them
at the west end. `doc/images/upstream_deframer_placed.png` shows the placed top with
each unit in its own colour, and `doc/images/lane_rx_final.png` the routed partition.
The pictures are of the layouts of commit f003b77.

## Status

**Not signed off.** The RTL at this commit carries a mend of the reassembly's loss check
(loss marks by owner, commit d3db501 and after, the run record 'Loss marks by owner in
place of the loss epoch'), with its tests, and the mended top is not laid out: in the
frozen floorplan its global route fails (GRT-0232) on the banks' larger logic. The
layouts, pictures, sign-off figures and hand-off below are those of commit f003b77,
before the mend. There the partition passed, and the top passed every check but its
size. One `make signoff` from a clean checkout of commit f003b77, with an empty build
folder, 4 layout threads and `--record`, ended:

    SIGNOFF PASS lane_rx: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN upstream_deframer (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record
    make signoff: every part passed

It took 8,268 s: the layouts 1,519 s, the partition's sign-off run beside the scan
shift of both levels to 2,104 s, the top's sign-off run (8 jobs) beside the
simulations of the flow's netlists to 7,690 s, and the checks with the top's
rate-switch runs to 8,268 s. Every one of the project's own checks and simulations
passed. The top's own cells (1.3175e+05 at sign-off) are over the locked limit of
40,000 (60,000 by the sign-off command's rule), and `signoff/pending` lists the top's
`size` check. The check lines of both levels are in `runs/excerpts/`, and the run
record 'Stream queue timing, the top's surviving mutants and the scan shift's models'
gives the run.

Three items of the clean run of commit 7a82683 were closed. The top's setup, which
had missed by 22.4 ps in the stream queue's entries, now passes with 19.6 ps to spare
at sign-off: the queue keeps its count one-hot, so the parsers' `consume` only selects
between two places decoded from registers (commit aef9d57, proved equal to the former
queue at its outputs). The top's whole-design mutant draw now catches 27 of 30: the
late LO burst run is one of the sign-off command's twelve and also drives lane 3
through a failed FS header beside another ONU's start and through a lapped row, and
the reset-all run moved to the directed runs, its reset taken by the core reset run.
The top's scan shift simulation, which had not finished within an hour, now takes 5 s:
the shift script's copies of the kit's scan-flop models drove three nets of every flop
twice, and it now ties only the delayed copies of input ports (commit a4f5acb).

The design is release 1.0 (commit dbb9c38) with ten mends to its RTL, each but the
reset crossings' with a test that fails before it (the run records 'Mends after
release 1.0' and 'Grant-table guard from the descriptor and the loss epoch'): a window
at the other rate is switched to at the documented lead of 32 HI words, a burst whose
grants are dropped records a loss, grant-table rows are not rewritten under a burst
still to be parsed wherever it is, a loss ends only the SDUs of its own ONU (review row
R17) however many other losses follow it, short SDUs on one bank stay within 120
cycles, PLI 0 frames are not counted in `PORTID_DROPPED`, resets reach domains that
keep running only at their own clock edges, `phyN_cdr_rst` changes only at lane clock
edges, a marker is never dropped at a full lane FIFO, and a lost marker and a failed FS
header's loss are never merged by timing. Both levels went through the whole flow
again inside their frozen outlines. Release 1.0 itself was judged against a top cell
limit raised to 212,000, under which it passed at both levels.

The loss check by owner marks replaces the loss epoch of that mend: a loss ends exactly
the SDUs of its own ONU, or of its lane, however many losses of other ONUs lie between
their fragments, and the parser never waits for the banks. The testbench's twelve runs,
the eleven directed runs, the unit benches, coverage, mutants and the latency simulation
pass on it (the table's rows on the mended RTL).

Figures below come from that run at commit f003b77 unless a row names another source.
Figures of the top that pass through an SRAM rest on the kit's typical-only SRAM
views, and the top's sign-off sees the partitions through their abstracts, so they are
estimates (marked *est.*).

Closed work:

- specification, interface, integration notes and the design review table
- the Python reference model with known-answer cases, and the Murphi ordering models
- the full RTL of both levels, with scan chains stitched by location (40 chains), the
  ten mends after release 1.0, the stream queue's one-hot count and the loss check by
  owner marks
- the self-checking testbench (twelve runs, a reset sweep and eleven directed runs), its
  coverage and its mutants, in CI; the mutants that it does not catch cannot be seen at
  the ports, for the reasons in the run records 'Bench checks for the lane units'
  surviving mutants', 'Mutants of the decoder and the reassembly', 'Mends after
  release 1.0' and 'Stream queue timing, the top's surviving mutants and the scan
  shift's models' and 'Loss marks by owner in place of the loss epoch', except the one
  named under Open
- the reset sweep of every crossing between clocks, in a unit bench and in one run of
  the top-level testbench (no fault found)
- constraints of both levels in `hi`, `lo` and `shift`
- the flow of both levels to GDS, with the partition's views (both lane sources) from
  its routed layout, and an ECO stage on the top's routed database
- the project's own checks and simulations, each seen to fail on a bad input, the
  rate switch on the routed top and the scan shift of all 40 chains among them, at the
  32-word lead in both directions
- the hand-off views (`make handoff`, built on the layouts of commit f003b77 in 653 s)
  and the integration notes

Open:

- the layout of the mended top: the owner marks take each bank from about 8,900 to about
  21,500 cells at synthesis (1,680 to 3,700 um2 placed) and the top's placed cells to 65%
  of its rows; in the frozen floorplan the placer put all four banks' logic in the east
  end, 200 to 250 um from the SRAMs of banks 0 and 1, and the global route failed on their
  buses, and trials with the bank SRAMs at the ends of the die failed setup on the
  crossbar's paths across it (run record 'Loss marks by owner in place of the loss
  epoch'); `make signoff` has not run on this RTL, and the hand-off is that of commit
  f003b77
- the top's size (pending): 1.3175e+05 own cells against 60,000 at the sign-off of
  commit f003b77, and 1.7873e+05 on the synthesized netlist of the mended RTL; the
  decoder and the reassembly follow from the function (run record 'First synthesis:
  cells by unit'), and the owner marks add about 47,000 cells
- one surviving mutant has no test: the hold pool's sixth entry with its flag wait stuck
  at 1 (`hold_pool.sv` line 92) delays a beat that was placed without a flag wait until
  its codeword's flag; in every run that flag was already known, and the case that would
  show it (latency or a stream-queue drop) is not built
- placement guidance: the placer alone decides where the stream queue goes; in two of
  the three layouts of commit 7a82683's RTL it sat beside the decoder, 330 um from the
  parsers, and in this one beside them, and a region that held it there overflowed the
  global route; with the one-hot count the queue's loop met here with 19.6 ps to spare,
  but a layout with the queue beside the decoder was not tried on this RTL
- the mux output's shortest phase on the routed top is 1.6008 ns at SS, as the HI
  half period is only 7.5 ps above the 1.6 ns floor by design
- the frame timer assumes that the lane clock has no frequency offset from 311.04 MHz,
  which is not checked
- the top's rate-switch runs allow timing-check violations at the scheduler's
  `synd_nonzero` and `examined_*` registers, on reasoning from the RTL, and the reset
  sweep's top-level run sweeps lane resets only
- the marker's rate and `fs_words` fields, which no unit reads (review row R22), still
  cross the lane FIFO
- the sign-off command adds the 40 mW that the specification's limits give the SRAMs
  for the static drop to the 33.9 mW that their typical views give for the workload,
  so the top's power (an estimate) may count the SRAMs twice
- weaknesses of the mends, found by reasoning or probes and listed in the run records
  'Mends after release 1.0', 'Grant-table guard from the descriptor and the loss epoch'
  and 'Loss marks by owner in place of the loss epoch': an SDU whose remaining fragments
  are all lost stays open at egress until its Port-ID sends again, with no time limit; a
  mark holds its lane's parser for a cycle when its step also makes a beat, and a beat
  bound for the hold pool waits while a mark is queued ahead of it; a second reset of a
  lane before the first one's loss item reaches the parser can let the guard release
  early; the top bench never fills a lane FIFO, so only the lane bench exercises a
  marker that waits there; a refused
  window followed at once by a switched window at the shortest lead can lose the second;
  after a lane reset alone the core half can see the lane side's reset a core cycle
  before its own, which no constraint orders

| target | specification | measured | source |
|---|---|---|---|
| testbench, twelve runs | all pass | all pass, sustained 39.813 Gb/s; the same on the mended RTL | sign-off `bench` of both levels; `signoff run --only lock,design,bench` in CI for the mended RTL |
| directed runs (dropped grants, a burst past its frame, a silent ONU, PLI 0, the switch lead, a reset of everything in traffic, a loss among another ONU's eight, losses of other ONUs between two fragments, an XGEM header storm with and without traffic on the other lanes) | all pass | all eleven pass on the mended RTL | `make bench-directed`, commit 52c3b61 |
| reset sweep at every crossing | no word lost, duplicated or corrupted uncounted | the top run passes, and the bad partition is caught | `make bench-reset-sweep`, and the 13 unit sweeps in CI of commit f003b77 |
| line and branch coverage | 90% | passes at both levels (3 of 3 items each); the top passes on the mended RTL | sign-off `coverage`; `make coverage-top`, commit 0ca912f |
| mutants | 85% of 30 drawn, 70% of 20 in control | top 27 of 30 (90%) and 17 of 20; partition 28 of 30 and 15 of 20; the top on the mended RTL 28 of 30 and 19 of 20 | sign-off `mutants`; `make mutants-top` with the bench of commit a0fadd8 |
| setup, hold in the flow (partition, extracted) | 0 ps | +113.9 ps at SS, +11.4 ps at FF, all scenes | `final.log` |
| setup, hold in the flow (top, after ECO, extracted), *est.* | 0 ps | +24.7 ps at SS, +15.2 ps at FF, all scenes | `final.log` |
| setup, hold at sign-off (partition) | 0 ps | +114.6 ps, +8.7 ps, every mode and corner | sign-off `slack` |
| setup, hold at sign-off (top), *est.* | 0 ps | +19.6 ps in `hi` and `lo` at SS, +64.1 ps in `shift`; hold +14.5 ps at FF; 54 of 54 items pass | sign-off `slack` |
| flat timing across the hierarchy, *est.* | 0 ps | setup +23.0 ps at SS in `hi` and `lo`, hold +12.4 ps at FF, every mode | `make check-flat-timing` |
| core_clk insertion and skew across the hierarchy (SS, derate), *est.* | 560 ps, 100 ps | 391.0 ps, 39.0 ps | `make check-insertion` |
| lane clock insertion and skew with the mux | 400 ps, 80 ps | 296.1 to 329.6 ps, 5.9 ps | `make check-insertion` |
| mux output duty error (R13) | phases of 1.6 ns at least | +5.0 ps at SS, +0.6 ps at FF | `final.clocks.rpt` of the partition |
| static drop, partition and top added (R12), *est.* | 2% per rail | VDD 1.069%, VSS 1.012%, both pass | `make check-ir-sum` |
| power, sustained workload, hi, TT, *est.* | no limit | top 152.6 mW, partition 3.53 mW | sign-off `power` |
| block size | about 116,000 placed cells and 12 SRAMs (24,000 a partition, 20,000 of the top's own) | **missed**: 283,472 logic cells placed (192,184 at the top, 22,822 in each partition) | `make check-slvt` |
| partition cells | 48,000 at most | 20,271 at synthesis | sign-off `size` |
| top's own cells | 40,000 at most (60,000 by the sign-off rule) | **missed**: 1.3175e+05 with 16 macros, buffers and ties aside (pending) | sign-off `size` |
| die area | 6,369 um2 (partition), 92,982 um2 (top) | 6,368.4 um2, 92,981 um2 | sign-off `goals` |
| partition utilization | 55% to 58% | 57.2% routed | `make check-utilization` |
| channels between partitions | 10 um at most | 4.27 to 4.41 um, no rows | `make check-channels` |
| SLVT share | 28% at most | 0.1% partition, 14.3% top, 9.8% block | `make check-slvt` |
| latency, last FIFO entry to egress | 120 cycles at most | 120 at t = 16 with short SDUs on one bank, 119 spread over the banks, 116 short, 114 mixed; 95 at t = 8; 120 and 95 on the mended RTL | `make sim-latency`, on the mended RTL at commit 0d4e4bc |
| four-state reset | no unknown control output | passes on RTL and both final netlists | `make sim-reset` |
| rate switch on the routed partition, window at the 32-word lead | no phase under 1.6 ns, no error | 1.6014 ns at SS, 1.6064 ns at FF, 32 of 32 first bursts exact at each corner | `make sim-rate-switch` |
| rate switch on the routed top, window at the 32-word lead, *est.* | no phase under 1.6 ns, no error in the first burst after a switch | 8 switches a lane; 1.6008 ns at SS, 1.6035 ns at FF; 32 of 32 first bursts exact at each corner, the loss counts unmoved | `make sim-rate-switch-top-ss`, `-ff` |
| scan shift, 40 chains, final netlists | every chain shifts | partition's 8 chains pass (642 cycles), and the top's 40 (3,465 cycles, 5 s on one thread) | `make scan-shift` |
| CI | about 20 minutes | passes: 31.1 minutes on 8 threads (`CI_CORES=8`) in a fresh clone of commit a1f3485 with an empty HOME, and 50.0 minutes on 4 threads for commit c812352; 22.9 minutes on 14 threads for commit c577add | `.ci/run` |

## Release 1.0

Release 1.0 is commit dbb9c38, of 26 December 2026. One `make signoff` with `--release`
in a clean checkout of that commit gave SIGNOFF PASS lane_rx: 28 passed and SIGNOFF PASS
upstream_deframer: 30 passed in 5,799 s, with the top's cells held to a limit of 212,000;
the run record 'Clean sign-off run and release 1.0' and the release note 'Release 1.0'
in `doc/` give it in full. make still rebuilds it from that commit.

## Hand-off

The hand-off (`make handoff`, into `build/handoff/`):

| view | files |
|---|---|
| layout | `gds/upstream_deframer.gds` (partitions and cells merged, SRAM cells empty), `gds/lane_rx.gds` |
| abstracts | `lef/upstream_deframer.lef` (M8 and M9 free), `lef/lane_rx.lef` |
| timing views | `lib/LEVEL_{hi_lo,shift}_{ss,tt,ff}.lib` |
| netlists | `verilog/LEVEL.v`, with supplies `verilog/LEVEL.pg.v` |
| parasitics | `spef/LEVEL_{ss,tt,ff}.spef` |
| constraints | `sdc/LEVEL/{hi,lo,shift}.sdc` |
| test | `scan/LEVEL_chains.txt` |
| clocks | `clock_tree_delays.txt` |
| manifest | `MANIFEST`, sizes and SHA-256 of every file, the commit and each layout's DEF checksum |

`make handoff` builds the views listed above from the routed databases in
`build/LEVEL/` and checks each as it goes: the abstracts against the routed die and
its pin layers, the timing views against the abstracts' pins and against each other
by corner, the GDS cells, and the constraints read back with the hand-off's own
netlist and SPEF against the flow's slack. It writes `MANIFEST` only when every check
passes. The integration notes in `doc/` describe the views and how the two copies of
the block sit on the chip.

## Changes after release

A change after release that is asked for as an ECO is made as one, as the
specification's sign-off rules describe: the released RTL and scripts stay as they
are, the ECO is a script on the released routed database, any RTL or test change is a
patch in `eco/` that make applies to a copy, and the ECO has a sign-off configuration
of its own with the same limits, a `[frozen]` table and its own targets. Other changes,
such as RTL mends in both levels, go through the whole flow again inside the frozen
outlines and are judged by one `make signoff` in a clean checkout; make still rebuilds
release 1.0 from commit dbb9c38.

## RTL freeze

The RTL is frozen from commit 72ba28b. A change to it from now on needs a
reason from a report, a review finding or a failing test, named in its commit.
The frozen outlines are:

| level | die (um) | core (um) | utilization |
|---|---|---|---|
| `lane_rx` | 76.086 x 83.700 | 73.926 x 81.540 | 57.5% of the core in standard cells, routed |
| `upstream_deframer` | 472.392 x 196.830 | 470.232 x 193.590 | 62% of the core with the partitions and SRAMs; the top's own cells take about 38% of what they leave |

The run record 'First full pass and RTL freeze' gives the figures behind them.
Since the freeze two changes have reached the top's RTL. Each partition's `scan_clk`
pin takes a feed mux (commits 2a025a9 and da280d9), because flat timing failed hold in
shift inside the partitions (-153.1 ps at SS), as the run record 'Third full pass:
scan clock feeds and the top's constraint audit' describes. The reassembly's hold
pool and context banks changed (commit 6600492), because the latency simulation read
126 cycles against 120, as the run record 'Fourth full pass: latency within budget
and the grid under the SRAMs' describes. The eight mends after release 1.0 (commits
020b1f3 to cdae052) changed both levels, each for a failing test or report named in
its commit, as the run record 'Mends after release 1.0' describes; the partition's
floorplan now holds its frozen core in the script instead of sizing it from the cell
area. The mends of the grant-table guard and the loss check (commits 83e4873 to
7a82683) changed both levels, as the run record 'Grant-table guard from the descriptor
and the loss epoch' describes. The stream queue's count became one-hot (commit
aef9d57), because the top's setup missed by 22.4 ps at sign-off in the queue's
entries, as the run record 'Stream queue timing, the top's surviving mutants and the
scan shift's models' describes. The tool steps and versions are in `tools/README.rst`.

## Building and testing

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, and the tools named in the tool notes in `tools/`, which also
say which tool runs each step. OpenROAD draws the routed pictures, KLayout draws the
placed one and merges the GDS, and Python 3 with pytest runs the reference model's
tests.

    make test                      # the landing checks (what CI runs)
    make bench-directed            # the eight directed runs of the top bench beyond the sign-off command's twelve
    make lane_rx-gds               # the partition to GDS, and lane_rx-abstract its views
    make upstream_deframer-gds     # the top to GDS, after the partition's views
    make signoff                   # both levels to GDS, the sign-off command, own checks and simulations
    make checks                    # the project's own layout checks on the final databases
    make sims scan-shift           # the reset, latency, rate-switch and reset-sweep simulations, and scan shift
    make handoff                   # the chip owner's views of both routed levels, into build/handoff
    make LEVEL-counts              # cells of each unit at synthesis
    make model                     # the Murphi ordering models (not in CI)

`make test` (CI, through `.ci/run`, which runs its parts side by side on up to 15
threads) runs the model's self-tests, the unit benches, the sign-off command's
lock, design, bench, coverage and mutants checks on both levels, the eight directed runs
of the top bench, the partition's
flow through chain stitching with the floorplan check and the equivalence proof,
the top's synthesis on the routed partition's views, the early sign-off of both
levels, the bad-input tests of the project's checks and simulations, the reset
simulation and the partition's scan shift simulation. Each flow stage keeps its
database under `build/LEVEL/` and runs again only when the content of one of its
inputs changes.

`make signoff` runs in four steps: both layouts, the partition's sign-off run beside
the scan shift of both levels, the top's beside the simulations of the flow's
netlists, then the checks and the top's rate-switch runs, which read the sign-off
runs' extraction.
`THREADS` sets the layout threads (4 for every recorded layout), `SIGNOFF_SIDE` how
many parts of a step run side by side, `SIGNOFF_LANE_JOBS` and `SIGNOFF_TOP_JOBS` the
cores of each sign-off run, and `SIGNOFF_FLAGS` passes `--record` or `--release`.

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, wrappers in `rtl/common`, SRAM models in `rtl/macros` |
| `tb/` | the top-level self-checking testbench |
| `model/` | the Python reference model, the case generator and the Murphi models |
| `tests/` | known-answer cases, model tests, unit benches, the floorplan check and the project's simulations |
| `checks/` | the project's own layout checks and their bad-input tests |
| `constraints/` | SDC of both levels in the three modes, and the partition's view constraints |
| `flow/` | the layout stages in OpenROAD commands, chain stitching and the GDS merge |
| `tools/` | tool commands, synthesis script, equivalence job and tool notes |
| `signoff/` | the sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, ordering models |
| `runs/` | the table of runs and a record of each run that decided something |
