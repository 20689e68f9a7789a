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
and the decoder, parsers and crossbar in the middle. The routed partition is in
`doc/images/lane_rx_final.png`.

## Status

The design is **not signed off**. The partition is signed off (SIGNOFF PASS, all
three modes, every corner). The top is routed to GDS and the sign-off command has
run on it in full, in all three modes; it fails on its static drop on VDD (1.62%
against 1.6%) and on its cell count against the locked limit (below), and on a
pending row that the run outgrew (clock-path slew at TT now passes). Every miss, of the
command and of the project's own checks, is listed in `signoff/pending` with its
figure and cause. Figures below come from the layouts of the run record 'Fifth full
pass: SRAM clock buffers' (partition built at commit 8a766d4, top at 78bb234) unless a
row names another source.

Closed work:

- specification, interface, integration notes and the design review table
- the Python reference model with known-answer cases, and the Murphi ordering models
- the full RTL of both levels, with scan chains stitched by location (40 chains)
- the self-checking testbench (twelve runs), its coverage and its mutants, in CI; the
  mutants that it does not catch cannot be seen at the ports, for the reasons in the
  run records 'Bench checks for the lane units' surviving mutants' and 'Mutants of the
  decoder and the reassembly'
- constraints of both levels in `hi`, `lo` and `shift`
- the flow of both levels to GDS, with the partition's views (both lane sources) from
  its routed layout, and an ECO stage on the top's routed database
- the partition's sign-off, and a full sign-off run of the top in every mode
- the project's own checks and simulations, each seen to fail on a bad input
- the latency budget for codewords full of short SDUs (118 cycles at t = 16)
- clock-path slew at TT, with a clock buffer of its own for each SRAM

Open work, in `signoff/pending`: the top's static drop on VDD (1.62% against its 1.6%
share, at a row end beside grant table 0), the project's flat timing in shift at FF
on the outputs (-5.6 ps of hold at `scan_out[3]`), and the top's cell count against
its locked limit, which misstates what the function needs. A trial layout with M5
straps at half the pitch and a buffer ahead of each output with little hold cured the
first two, but left a setting path 2.6 ps short of hold in shift; the run record
gives its figures. The delimiter search also counts windows that begin up to 63
bits before the first searched word, which the specification does not allow; no bench
check covers it yet (pending).

| target | specification | measured | source |
|---|---|---|---|
| testbench, twelve runs | all pass | all pass, sustained 39.813 Gb/s | sign-off `bench` of both levels |
| line and branch coverage | 90% | passes at both levels | sign-off `coverage`, in CI |
| mutants | 85% of 30 drawn, 70% of 20 in control | top 29 of 30 and 18 of 20, partition 28 of 30 and 17 of 20 | sign-off `mutants` in CI at commit 86634a6 |
| core_clk setup, hold (partition, routed, extracted) | 0 ps | +125.5 ps at SS, +12.2 ps at FF, all scenes | `final.timing.rpt` |
| core_clk setup, hold (top, routed, after ECO) | 0 ps | +34.9 ps at SS, +14.7 ps at FF, all scenes | `final.timing.rpt` |
| setup, hold at sign-off (partition) | 0 ps | +127.7 ps, +8.3 ps | sign-off `slack` |
| setup, hold at sign-off (top) | 0 ps | +37.0 ps, +14.4 ps, every mode and corner (54 of 54 items) | sign-off `slack` |
| flat timing across the hierarchy | 0 ps | hi and lo pass (+36.2 ps setup at SS, +13.4 ps hold at FF); shift passes at SS (hold +17.5 ps) and fails hold at FF, -5.6 ps at `scan_out[3]` (pending) | `make check-flat-timing` |
| core_clk insertion and skew across the hierarchy (SS, derate) | 560 ps, 100 ps | 380.6 ps, 40.9 ps | `make check-insertion` |
| lane clock insertion and skew with the mux | 400 ps, 80 ps | 302.9 to 331.8 ps, 9.5 ps | `make check-insertion` |
| mux output duty error (R13) | phases of 1.6 ns at least | +4.9 ps at SS, +0.6 ps at FF | `final.clocks.rpt` of the partition |
| static drop, partition and top added (R12) | 2% per rail | VDD 1.82%, VSS 1.66%, both pass; top 1.62% (over its 1.6% share in sign-off `ir`, pending) and 1.43%, partition 0.21% and 0.24% | `make check-ir-sum` |
| partition cells | 48,000 at most | 19,797 at synthesis | sign-off `size` |
| top's own cells | 60,000 at most (1.5 x 40,000) | 1.0557e+05 with 16 macros, over | sign-off `size` (pending) |
| partition utilization | 58% | 56.6% routed | `make check-utilization` |
| channels between partitions | 10 um at most | 4.27 to 4.41 um, no rows | `make check-channels` |
| SLVT share | 28% at most | 0.1% partition, 7.8% top, 5.0% block | `make check-slvt` |
| latency, last FIFO entry to egress | 120 cycles at most | 118 at t = 16 with short SDUs, 112 mixed; 92 at t = 8 (RTL of 6600492) | `make sim-latency` |
| four-state reset | no unknown control output | passes on RTL and netlist (RTL of 6600492) | `make sim-reset` |
| rate switch on the routed partition | no phase under 1.6 ns, no error | 1.6014 ns shortest phase, no error (partition of 8a766d4) | `make sim-rate-switch` |
| scan shift, 40 chains, final netlists | every chain shifts | all 40 pass (the top's 2,803 cycles, on the layout of 78bb234) | `make scan-shift` |

Sign-off runs of that pass (full, all modes and corners; check lines in
`runs/excerpts/`):

    SIGNOFF PASS lane_rx: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF FAIL upstream_deframer (not signed off): 26 passed; failed: ir, clocks; open: size; not applicable: frozen, antenna, rebuilt, faults, record

The partition's line is from the run of the last pass (record 'Fourth full pass:
latency within budget and the grid under the SRAMs'), since the partition has not
changed. In the top's run every check passed but three. `clocks` passes every slew
and skew item, clock-path slew at TT among them (it failed at 70.8 ps on the last
layout), and fails only on the pending row for that slew, which was removed while the
run went on. `ir` fails on VDD at 1.62% against the top's 1.6% share, at a clock
leaf at the end of a row beside grant table 0 (pending). `size` stays open on its
pending row. The power figure is 140.1 mW; drc ran on 192 of the 960 windows that the
command draws.

`make signoff` runs the layouts, both sign-off runs, the checks, the simulations and
the scan shift in turn. On this pass its parts were run as make calls of their own,
side by side, rather than as the one target.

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
say which tool runs each step. OpenROAD draws the pictures, KLayout merges the GDS,
and Python 3 with pytest runs the reference model's tests.

    make test                      # the landing checks (what CI runs)
    make lane_rx-gds               # the partition to GDS, and lane_rx-abstract its views
    make upstream_deframer-gds     # the top to GDS, after the partition's views
    make signoff                   # both levels to GDS, the sign-off command, own checks and simulations
    make checks                    # the project's own layout checks on the final databases
    make sims scan-shift           # the reset, latency, rate-switch and scan shift simulations
    make LEVEL-counts              # cells of each unit at synthesis
    make model                     # the Murphi ordering models (not in CI)

`make test` runs the model's self-tests, the unit benches, the sign-off command's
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
