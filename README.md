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
on the south edge, the 48.6 um strip over them, and the codeword buffers, grant tables
and context banks' SRAMs above it. The crossbar and the banks' logic fill the east end
and the room round the SRAMs, the decoder the middle over lanes 1 to 3, and the parsers,
the stream queue, the hold pool and the codeword buffers the west end.
`doc/images/upstream_deframer_placed.png` shows the placed top with each unit in its own
colour, and `doc/images/lane_rx_final.png` the routed partition. The pictures are of the
layouts of commit cd87e03, whose placement of the top and whose partition are those of
commit a6e4997.

## Status

**Not signed off.** The RTL carries the loss check by owner marks (commit d3db501 and
after): a loss ends exactly the SDUs of its own ONU, or of its lane, however many losses
of other ONUs lie between their fragments, and the parser never waits for the banks.
Its owner and hit flops did not fit the top's frozen outline, so the top's die is now
472.392 x 223.830 um, with a 48.6 um strip over the partitions (the specification's
Floorplan section, run record 'Top outline for the banks' owner flops'). The placement
stage of both levels marks each buffer that it puts at a port, and that buffer's port
net, do-not-touch, so no later repair removes or bypasses it, and the top's
ECO stage repairs slew and capacitance on the extracted wires (run record 'Port buffers
kept through every repair').

Two `make signoff` runs with 4 layout threads and `--record` made the figures below.
The first, from a clean checkout of commit a6e4997 with an empty build folder, passed
the partition (`SIGNOFF PASS lane_rx: 27 passed`) and failed the top's `electrical`
item on slew at SS, and the partition's rate-switch run on two timing checks of a scan
input that the flop does not read; it was stopped before the top's run ended. The
second, in the same checkout moved to commit cd87e03, which mends both, kept the first
run's stages whose inputs had not changed (the partition's layout and the top's up to
the detailed route) and ran the top's ECO, final and GDS stages and every sign-off run,
check and simulation again. Its partition step ended:

    SIGNOFF PASS lane_rx: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

When this commit landed, the top's run had passed lock, design, placement, structure,
bench (25 of 25), grid, coverage, equiv, gatesim, crossings, rtl, parasitics,
electrical (19 of 19, the port buffers and slew among them), slack (54 of 54), corners,
power, mutants (28 of 30 and 18 of 20) and drc, with size open on its pending row. Its
macros, lvs, ir, clocks, constraint (sdc, constrained, exceptions), routing, levels and
goals items had not reported, so the top is not judged by them here, and neither had
the project's checks and the top's rate-switch runs that `make signoff` runs after it.
The four-state reset, the latency, the partition's rate switch and the reset sweep
passed beside it, and the scan shift passed at both levels.

The project's checks ran on the same layouts from a checkout of commit cd87e03 beside
the sign-off run, reading its extraction: insertion and skew, SLVT share,
utilization, channels and clock slew passed, and flat timing missed hold in `shift` at
FF by 2.0 ps at five registers inside `u_lane3` (Open). The static drop sum needs the
top's `ir` item and did not run. The top's rate-switch runs, run the same way, passed
at SS and FF (shortest mux phase 1.6007 ns at SS, 32 of 32 first bursts exact at each
corner).

The top misses three targets, each on `signoff/pending` with its figure: its own cells
(1.7858e+05 at sign-off against 60,000 by the sign-off command's rule), its die area
(105,735 um2 against the locked 92,982) and the requirements' aspect (2.11:1 against
about 2.4:1). The check lines of both levels are in `runs/excerpts/`, and the hand-off
(`make handoff`, below) was built and checked from the layouts of this run.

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
again, the partition inside its frozen outline. Release 1.0 itself was judged against a top cell
limit raised to 212,000, under which it passed at both levels.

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
  its routed layout, port buffers that no repair removes, and an ECO stage on the top's
  routed database that repairs slew, capacitance and timing on the extracted wires
- the hand-off of the layouts of commit cd87e03 (`make handoff`)
- the project's own checks and simulations, each seen to fail on a bad input, the
  rate switch on the routed top and the scan shift of all 40 chains among them, at the
  32-word lead in both directions
- the integration notes

Open:

- the top's outline (pending): the owner marks take each bank from about 8,900 to about
  21,500 cells at synthesis and the top's placed cells to 64% of the frozen outline's
  rows, and no layout tried inside that outline routed with setup met (run record 'Top
  outline for the banks' owner flops'); the strip over the partitions grew from 21.6 to
  48.6 um, so the die (472.392 x 223.830 um, 105,735 um2) misses the locked outline goal
  of 92,982 um2 by 13.7% and the requirements' aspect of about 2.4:1 with 2.11:1
- the top's size (pending): 1.7858e+05 own cells against 60,000 at the sign-off of
  commit cd87e03; the decoder and the reassembly follow from the function (run record
  'First synthesis: cells by unit'), and the owner marks add about 47,000 cells
- a `make signoff` with an empty build folder at commit cd87e03: the run that signed
  these layouts kept the first run's stages up to the top's detailed route, whose
  inputs had not changed
- the port buffers cannot be resized, so the top's placement repair has less room:
  its setup after placement fell from +56.9 to +1.5 ps, and the routed top's from
  +56.2 to +34.4 ps (run record 'Port buffers kept through every repair')
- flat timing in `shift` at FF (a capture on `scan_clk`): hold -2.0 ps at five
  grant-queue registers of `u_lane3`, whose data come from the descriptor crossing's
  registers on the core side of the same partition; the partition's own run read
  +10.2 ps there, and its hold repair keeps no margin for the 12 ps that the top's
  clock feeds take off; the mend is a new layout of the partition with that margin, and
  of the top on its views
- the top's sign-off draw of mutants at commit cd87e03 left four survivors that no run
  record explains and that have no test yet: `codeword_packer.sv` line 94
  (`pending_refused` stuck at 0, lane 3), `context_crossbar.sv` line 74 (`last_lane[6]`
  inverted), `burst_window.sv` line 168 (`~head_pop` stuck at 1, lane 3) and
  `header_parser.sv` line 403 (`rows_done` stuck at 0, lane 0, control)
- one surviving mutant has no test: the hold pool's sixth entry with its flag wait stuck
  at 1 (`hold_pool.sv` line 92) delays a beat that was placed without a flag wait until
  its codeword's flag; in every run that flag was already known, and the case that would
  show it (latency or a stream-queue drop) is not built
- placement guidance: the placer alone decides where the stream queue goes; in two of
  the three layouts of commit 7a82683's RTL it sat beside the decoder, 330 um from the
  parsers, and in this one beside them, and a region that held it there overflowed the
  global route; with the one-hot count the queue's loop met here with 19.6 ps to spare,
  but a layout with the queue beside the decoder was not tried on this RTL
- the mux output's shortest phase on the routed top is 1.6007 ns at SS, as the HI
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
| testbench, twelve runs | all pass | all pass at both levels, sustained 39.813 Gb/s | sign-off `bench` of both levels |
| directed runs (dropped grants, a burst past its frame, a silent ONU, PLI 0, the switch lead, a reset of everything in traffic, a loss among another ONU's eight, losses of other ONUs between two fragments, an XGEM header storm with and without traffic on the other lanes) | all pass | all eleven pass | `make bench-directed`, in CI of commit cd87e03 |
| reset sweep at every crossing | no word lost, duplicated or corrupted uncounted | the top run passes, and the bad partition is caught | `make bench-reset-sweep`, and the 13 unit sweeps in CI of commit cd87e03 |
| line and branch coverage | 90% | passes at both levels (3 of 3 items each) | sign-off `coverage` |
| mutants | 85% of 30 drawn, 70% of 20 in control | top 28 of 30 and 18 of 20; partition 28 of 30 and 15 of 20 | sign-off `mutants` |
| setup, hold in the flow (partition, extracted) | 0 ps | +180.6 ps at SS, +11.0 ps at FF, all scenes | `final.log` |
| setup, hold in the flow (top, after ECO, extracted), *est.* | 0 ps | +34.4 ps at SS, +14.4 ps at FF, all scenes | `final.log` |
| setup, hold at sign-off (partition) | 0 ps | +182.6 ps, +8.6 ps, every mode and corner | sign-off `slack` |
| setup, hold at sign-off (top), *est.* | 0 ps | passes: +45.7 ps setup at SS in `hi` and `lo`, +14.3 ps hold at FF, 54 of 54 items, every mode and corner | sign-off `slack` |
| flat timing across the hierarchy, *est.* | 0 ps | **missed** in `shift` at FF: hold -2.0 ps at five grant-queue registers of `u_lane3` (captured behind the lane mux 86.5 ps after their launch on the core side); setup +43.9 ps at SS in `hi` and `lo`, hold +14.0 ps at FF in `hi` and `lo`, +14.4 ps at SS in `shift` | `make check-flat-timing` |
| core_clk insertion and skew across the hierarchy (SS, derate), *est.* | 560 ps, 100 ps | 393.2 ps, 39.9 ps | `make check-insertion` |
| lane clock insertion and skew with the mux | 400 ps, 80 ps | 296.8 to 329.5 ps (`hi`), 300.5 to 327.2 ps (`lo`), 6.6 ps | `make check-insertion` |
| mux output duty error (R13) | phases of 1.6 ns at least | +4.9 ps at SS, +0.6 ps at FF | `final.clocks.rpt` of the partition |
| static drop, partition and top added (R12), *est.* | 2% per rail | not read on this layout: the top's sign-off `ir` item had not reported when this commit landed (commit f003b77: VDD 1.069%, VSS 1.012%) | `make check-ir-sum` |
| power, sustained workload, hi, TT, *est.* | no limit | the top's `power` passed (13 of 13); its figure is written at the run's end, which had not come when this commit landed (commit f003b77: 152.6 mW); partition 3.52 mW | sign-off `power` |
| block size | about 116,000 placed cells and 12 SRAMs (24,000 a partition, 20,000 of the top's own) | **missed**: 299,781 placed logic cells (the top's own 209,725 and 22,514 in each partition, taps, fill and decap aside) | `make check-slvt` |
| partition cells | 48,000 at most | 20,271 at synthesis | sign-off `size` |
| top's own cells | 40,000 at most (60,000 by the sign-off rule) | **missed**: 1.7858e+05 with 16 macros, buffers and ties aside (pending) | sign-off `size` |
| die area | 6,369 um2 (partition), 92,982 um2 (top) | 6,368.4 um2; **missed** at the top: 105,735 um2 (472.392 x 223.830 um, pending) | sign-off `goals` of the partition; the top's had not reported when this commit landed |
| top aspect | about 2.4:1 | **missed**: 2.110:1 (pending); the check's other 31 items pass | `make upstream_deframer-check-floorplan` on the placed top of commit cd87e03 |
| partition utilization | 55% to 58% | 56.9% routed | `make check-utilization` |
| channels between partitions | 10 um at most | 4.27 to 4.41 um, no rows | `make check-channels` |
| SLVT share | 28% at most | 2.4% partition, 6.3% top, 5.1% block | `make check-slvt` |
| latency, last FIFO entry to egress | 120 cycles at most | 120 at t = 16 with short SDUs on one bank, 116 short, 114 mixed; 95 at t = 8 | `make sim-latency` |
| four-state reset | no unknown control output | passes on RTL and both final netlists | `make sim-reset` |
| rate switch on the routed partition, window at the 32-word lead | no phase under 1.6 ns, no error | 1.6014 ns at SS, 1.6063 ns at FF, 32 of 32 first bursts exact at each corner | `make sim-rate-switch` |
| rate switch on the routed top, window at the 32-word lead, *est.* | no phase under 1.6 ns, no error in the first burst after a switch | 8 switches a lane; 1.6007 ns at SS, 1.6034 ns at FF; 32 of 32 first bursts exact at each corner (run beside the sign-off run, reading its extraction) | `make sim-rate-switch-top-ss`, `-ff` |
| scan shift, 40 chains, final netlists | every chain shifts | partition's 8 chains pass (642 cycles), and the top's 40 (4,647 cycles, 13 s on one thread) | `make scan-shift` |
| CI | about 20 minutes | passes: 79.2 minutes on 4 threads (`CI_CORES=4`) in a fresh clone of commit cd87e03 with an empty HOME, beside the second sign-off run | `.ci/run` |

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
netlist and SPEF against the slack of the flow's own constraints at SS on the same
layout. It writes `MANIFEST` only when every check passes. The integration notes in
`doc/` describe the views and how the two copies of the block sit on the chip.

The current hand-off is that of the layouts of commit cd87e03: `make handoff` in a
checkout of that commit, reading the second sign-off run's build folder
(`HANDOFF_SOURCE`), built and checked its 35 files, and `make handoff-check-bad` saw all
eight bad inputs fail (on the layouts of commit a6e4997, whose partition is the same).
Its MANIFEST names commit cd87e03 and the checksum of each routed DEF.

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

The top no longer holds its frozen outline. The loss check by owner marks took its cells
to 64% of that outline's rows, and it is now 472.392 x 223.830 um (core 470.232 x
220.590 um, 62,892 um2 of rows, about half of them in cells), as the specification's
Floorplan section and the run record 'Top outline for the banks' owner flops' describe.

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
    make bench-directed            # the eleven directed runs of the top bench beyond the sign-off command's twelve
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
lock, design, bench, coverage and mutants checks on both levels, the eleven directed runs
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
