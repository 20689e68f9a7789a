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
the decoder filling the east end and the parsers with their stream queue the west
end. `doc/images/upstream_deframer_placed.png` shows the placed top with each unit
in its own colour, and `doc/images/lane_rx_final.png` the routed partition.

## Status

Both levels pass the sign-off command in full, in all three modes: SIGNOFF PASS at
the partition and, for the first time, at the top. Every one of the project's own
checks and simulations passes on the same layouts, and `signoff/pending` is empty.
The design is still **not signed off**, because the specification signs it off only
from one `make signoff` in a clean checkout, and on this pass its parts were run as
make calls of their own, side by side.

Figures below come from the layouts of the run record 'Sixth full pass: straps
beside the SRAMs and hold margins by class' (partition built at commit 8a766d4, top
at commit 5aee9aa) unless a row names another source. Figures of the top that pass
through an SRAM rest on the kit's typical-only SRAM views, and the top's sign-off
sees the partitions through their abstracts, so they are estimates (marked *est.*).

Closed work:

- specification, interface, integration notes and the design review table
- the Python reference model with known-answer cases, and the Murphi ordering models
- the full RTL of both levels, with scan chains stitched by location (40 chains)
- the self-checking testbench (twelve runs and a reset sweep), its coverage and its
  mutants, in CI; the mutants that it does not catch cannot be seen at the ports, for
  the reasons in the run records 'Bench checks for the lane units' surviving mutants'
  and 'Mutants of the decoder and the reassembly'
- the reset sweep of every crossing between clocks, in a unit bench and in one run of
  the top-level testbench (no fault found)
- the delimiter search's reach before the window, settled in the specification from
  the window's opening tolerance and checked by the lane bench and the model
- constraints of both levels in `hi`, `lo` and `shift`
- the flow of both levels to GDS, with the partition's views (both lane sources) from
  its routed layout, and an ECO stage on the top's routed database
- the top's static drop (M5 straps beside each SRAM column) and flat hold in shift
  (hold margins by class), both misses of the last pass
- the project's own checks and simulations, each seen to fail on a bad input, the
  rate switch on the routed top among them
- the hand-off views (`make handoff`) and the integration notes

Open work:

- the one `make signoff` run from a clean checkout at the commit whose figures the
  README gives; the flow at this commit places the top without the register file's
  placement step (commit 5a88e32), so that run lays out a new top
- placement guidance: the picture of the placed top shows the decoder in the east end
  up to 320 um from the codeword buffers of lanes 0 and 1 and the parsers in the west
  end up to 300 um from grant tables 2 and 3, because the top's logic needs more room
  than the rows between the SRAMs; timing passes, and the run record gives the causes
- the mux output's shortest phase on the routed top is 1.6010 ns at SS, 1.0 ps above
  its floor, as the HI half period is only 7.5 ps above it by design
- the interface gives no shortest gap between two windows of a lane at the same
  rate, and the frame timer assumes that the lane clock has no frequency offset
  from 311.04 MHz; neither is checked
- the marker's rate and `fs_words` fields, which no unit reads (review row R22), leave
  the partition at its next RTL change
- release 1.0, once the design is signed off

| target | specification | measured | source |
|---|---|---|---|
| testbench, twelve runs | all pass | all pass, sustained 39.813 Gb/s | sign-off `bench` of both levels |
| reset sweep at every crossing | no word lost, duplicated or corrupted uncounted | 13 sweeps and the top run pass | `make unit-tests`, `make bench-reset-sweep` |
| line and branch coverage | 90% | passes at both levels | sign-off `coverage`, in CI |
| mutants | 85% of 30 drawn, 70% of 20 in control | top 29 of 30 and 18 of 20, partition 28 of 30 and 17 of 20 | sign-off `mutants` |
| setup, hold in the flow (partition, extracted) | 0 ps | +125.5 ps at SS, +12.2 ps at FF, all scenes | `final.timing.rpt` |
| setup, hold in the flow (top, after ECO, extracted), *est.* | 0 ps | +8.4 ps at SS, +14.4 ps at FF, all scenes | `final.timing.rpt` |
| setup, hold at sign-off (partition) | 0 ps | +127.7 ps, +8.3 ps, every mode and corner (45 of 45 items) | sign-off `slack` |
| setup, hold at sign-off (top), *est.* | 0 ps | +4.3 ps, +14.1 ps, every mode and corner (54 of 54 items) | sign-off `slack` |
| flat timing across the hierarchy, *est.* | 0 ps | passes every mode and corner: setup +3.3 ps at SS (hi, lo), hold +13.4 ps at FF (hi, lo), +38.7 ps at SS and +11.4 ps at FF (shift) | `make check-flat-timing` |
| core_clk insertion and skew across the hierarchy (SS, derate), *est.* | 560 ps, 100 ps | 375.2 ps, 47.2 ps | `make check-insertion` |
| lane clock insertion and skew with the mux | 400 ps, 80 ps | 300.8 to 329.4 ps, 9.5 ps | `make check-insertion` |
| mux output duty error (R13) | phases of 1.6 ns at least | +4.9 ps at SS, +0.6 ps at FF | `final.clocks.rpt` of the partition |
| static drop, partition and top added (R12), *est.* | 2% per rail | VDD 0.97%, VSS 1.00%, both pass; top 0.76% and 0.77% (share 1.6%), partition 0.21% and 0.24% (share 0.4%) | `make check-ir-sum` |
| partition cells | 48,000 at most | 19,797 at synthesis | sign-off `size` |
| top's own cells | 212,000 at most | 1.0557e+05 with 16 macros, buffers and ties aside | sign-off `size` |
| partition utilization | 55% to 58% | 56.6% routed | `make check-utilization` |
| channels between partitions | 10 um at most | 4.27 to 4.41 um, no rows | `make check-channels` |
| SLVT share | 28% at most | 0.1% partition, 8.2% top, 5.3% block | `make check-slvt` |
| latency, last FIFO entry to egress | 120 cycles at most | 118 at t = 16 with short SDUs, 112 mixed; 92 at t = 8 | `make sim-latency` |
| four-state reset | no unknown control output | passes on RTL and both final netlists | `make sim-reset` |
| rate switch on the routed partition | no phase under 1.6 ns, no error | 1.6014 ns at SS, 1.6064 ns at FF, no error | `make sim-rate-switch` |
| rate switch on the routed top, *est.* | no phase under 1.6 ns, no error in the first burst after a switch | 8 switches a lane; 1.6010 ns at SS, 1.6035 ns at FF; 32 of 32 first bursts exact, no loss counted (587 s and 475 s) | `make sim-rate-switch-top-ss`, `-ff` |
| scan shift, 40 chains, final netlists | every chain shifts | all 40 pass (the top's 2,803 cycles, 793 s) | `make scan-shift` |
| CI | about 20 minutes | 17.4 minutes on 15 cores, in a fresh clone with an empty HOME (commit 595f3f2; 24.5 minutes at 4aab0c4 while a sign-off run shared the machine) | `.ci/run` |

Sign-off runs of this pass (full, all modes and corners; check lines in
`runs/excerpts/`):

    SIGNOFF PASS lane_rx: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS upstream_deframer: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's run took 183 minutes at `-j 4` and the partition's 46. The top's power is
141.7 mW in the sustained workload (*est.*), and its setup slack at sign-off is thin
(+4.3 ps, the register file's write strobe to its counters). A trial from the
placement stage without the register file's placement step read +38.7 ps there; the
step is removed from the flow after this run (commit 5a88e32), so the next layout differs
from the one whose figures are given here.

`make signoff` runs the layouts, both sign-off runs, the checks, the simulations and
the scan shift in turn. On this pass its parts were run as make calls of their own,
side by side, rather than as the one target.

## Hand-off

`make handoff` writes the chip owner's views of the routed top and partition into
`build/handoff/`: both GDS, the top's LEF abstract (M1 to M7 obstructed, M8 and M9
free for the chip's mesh, the block's own straps as supply pins) and the partition's,
timing views of both levels at SS, TT and FF for `hi`/`lo` and for `shift`, the
netlists with and without supplies, the SPEF of each corner, the constraints of the
three modes and the scan chains, with a manifest of sizes and SHA-256 sums. It checks
each view as it goes. The integration notes in `doc/` describe the views and how the
two copies of the block sit on the chip. From an empty
hand-off folder it took 814 s on the layouts of this pass, on a machine shared with a
sign-off run.

## Changes after release

A change to the released design is made as an ECO, as the specification's sign-off
rules describe. The released RTL and scripts stay as they are, so that make rebuilds
the released database. The ECO is a script on that routed database, any RTL or test
change is a patch in `eco/` that make applies to a copy, and the ECO has a sign-off
configuration of its own with the same limits, a `[frozen]` table and its own
targets.

## RTL freeze

The RTL is frozen from commit 72ba28b. A change to it from now on needs a
reason from a report, a review finding or a failing test, named in its commit.
The frozen outlines are:

| level | die (um) | core (um) | utilization |
|---|---|---|---|
| `lane_rx` | 76.086 x 83.700 | 73.926 x 81.540 | 56.6% of the core in standard cells, routed |
| `upstream_deframer` | 472.392 x 196.830 | 470.232 x 193.590 | 62% of the core with the partitions and SRAMs; the top's own cells take about 38% of what they leave |

The run record 'First full pass and RTL freeze' gives the figures behind them.
Since the freeze two changes have reached the top's RTL. Each partition's `scan_clk`
pin takes a feed mux (commits 2a025a9 and da280d9), because flat timing failed hold in
shift inside the partitions (-153.1 ps at SS), as the run record 'Third full pass:
scan clock feeds and the top's constraint audit' describes. The reassembly's hold
pool and context banks changed (commit 6600492), because the latency simulation read
126 cycles against 120, as the run record 'Fourth full pass: latency within budget
and the grid under the SRAMs' describes.
The tool steps and versions are in `tools/README.rst`.

## Building and testing

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, and the tools named in the tool notes in `tools/`, which also
say which tool runs each step. OpenROAD draws the routed pictures, KLayout draws the
placed one and merges the GDS, and Python 3 with pytest runs the reference model's
tests.

    make test                      # the landing checks (what CI runs)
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
lock, design, bench, coverage and mutants checks on both levels, the partition's
flow through chain stitching with the floorplan check and the equivalence proof,
the top's synthesis on the routed partition's views, the early sign-off of both
levels, the bad-input tests of the project's checks and simulations, the reset
simulation and the partition's scan shift simulation. Each flow stage keeps its
database under `build/LEVEL/` and runs again only when the content of one of its
inputs changes.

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
