Sixth full pass: straps beside the SRAMs and hold margins by class
==================================================================

The last full pass ('Fifth full pass: SRAM clock buffers') left two misses on the
top: the static drop on VDD (1.62% against the top's 1.6% share) at a row end beside
grant table 0, and the project's flat timing in shift at FF (-5.6 ps of hold at
``scan_out[3]``). This pass fixed both at their cause, in one new layout of the top
from the grid stage (commit 5aee9aa, ``make upstream_deframer-gds`` at 4 threads, 24
minutes). Neither the RTL nor the partition changed: the partition's layout is that
of commit 8a766d4. The limits were taken again from the locked set, with the top's
cell limit now 212,000 and an area goal at each level's frozen outline.

Static drop: straps beside the SRAMs
------------------------------------

Rows end 2.16 um from every macro, at the halo that the tap cells keep. The core's
M5 straps run every 10.8 um and are cut inside the SRAMs' grid halo, so a row end
could lie up to about 10 um of thin M2 rail from its last strap. At
``clkbuf_leaf_10`` it was 9.4 um. The trial of the last pass halved the M5 pitch
everywhere, which cured the drop (0.76%) but raised the global route's overflow
from 44 to 133 gcell edges. This pass adds only what the row ends need: one M5
strap pair just outside the halo on each side of each SRAM column, 16 pairs in all
(two sides of eight columns that share no strap within a micron), found by query
from the SRAMs' outlines. pdngen trims each pair where it crosses another macro's
halo, so they stand only where rows end.

Flat hold: margins by class
---------------------------

Flat timing and the flow count from different references in two classes of paths.

- Top outputs in shift. The output budgets count from the register at the mean
  arrival of scan_clk. With the partitions flat their flops join that mean, and the
  reference is a register clocked about 35 ps later (276.0 against 240.8 ps on the
  layout of 78bb234). The flow's hold repairs after the tree, at global route and in
  the ECO stage now aim 40 ps further at every output that shift times against
  scan_clk: the outputs' minimum delay is set 40 ps lower for the repair, against the
  same reference pin, and put back before the stage reports
  (``flow/upstream_deframer/hold_margins.tcl``). A probe showed the margin moving the
  flow's hold at ``scan_out[3]`` from +40.3 to +5.8 ps before repair.
- The partitions' setting pins. The delimiter, threshold and search-length pins are
  quasi-static, and the partitions' views carry no check at them, so no repair sees
  their hold. In shift the partitions' flops take scan_clk behind their lane muxes
  about 110 ps after the top's registers. Each of the 316 setting pins now takes
  three BUFx2 at the tree stage (948 buffers, kept from later repairs), where the last
  layout had two on the search-length pins alone, added in the ECO stage.

Layout
------

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 13 13 14

   * - level, stage
     - setup SS (ps)
     - hold FF (ps)
     - shift setup SS (ps)
     - shift hold FF (ps)
     - overflow (edges)
   * - upstream_deframer, global route (estimated wires)
     - -2.1
     - +14.9
     - +47.8
     - +14.9
     - 55
   * - upstream_deframer, final, commit 5aee9aa
     - +8.4
     - +14.4
     - +93.3
     - +14.4
     -
   * - last pass, final, commit 78bb234
     - +34.9
     - +14.7
     - +80.1
     - +14.7
     - 44

Figures are from the flow's timing reports. The global route's first pass ended with
60 gcell edges over the adjusted capacity and its last incremental pass with 55,
none short of tracks (44 on the last layout, 133 with the halved pitch). The hold
repairs put in 3,011 and 497 buffers after the tree and 741 and 325 at global route
(2,872, 468, 700 and 443 on the last layout). The ECO stage added 370 hold buffers and
routed 795 nets again, and the router left no violation. Setup at SS came out 26 ps
below the last layout's, on the register file's write strobe to its counters, the
same path as before.

Sign-off
--------

``signoff run signoff/upstream_deframer.toml -j 4 --record`` on the top built at
commit 5aee9aa, started at 17:02 UTC from commit a724836, ended after 11,004 s (183
minutes, on a machine shared with the simulations and checks of this pass)::

    SIGNOFF PASS upstream_deframer: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It is the top's first SIGNOFF PASS. The check lines are in
``runs/excerpts/upstream_deframer_signoff.txt``. Item by item, against the last pass:

- ``ir`` passes: VDD 0.763% and VSS 0.768% (at most 1.6%), both at the codeword
  buffers' SRAMs, where the last pass read 1.62% on VDD at ``clkbuf_leaf_10``. The
  straps beside the SRAMs cure the row end as well as the halved pitch of the last
  trial did, with 55 overflowing gcell edges instead of 133.
- ``size`` passes: 1.0557e+05 cells against the corrected plan (212,000, at most
  318,000 at sign-off).
- ``slack`` passes, 54 of 54 items, in every mode and corner: setup +4.3 ps at SS
  (``u_register_file``'s write strobe to its counters, +37.0 ps on the last layout),
  hold +14.1 ps at FF. These are estimates, as the SRAMs have typical views only and the
  partitions are seen through their views.
- ``goals`` passes: the die is 92,981 um2 (at most 92,982) and the sustained workload
  39.813 Gb/s.
- ``clocks`` passes with no pending row, and ``mutants`` catches 29 of 30 and 18 of 20
  in control (with this pass's bench).
- passed too: lock, design, structure, placement, grid, crossings (15 of 15), equiv,
  bench (25 of 25), lvs, coverage, power (141.7 mW, an estimate), rtl, parasitics,
  electrical, corners, macros, gatesim, routing, exceptions, constrained (26 of 26), sdc
  (39 of 39), drc and levels.

The partition was run again beside it, on the limits with its outline goal (46
minutes, from commit b8cc658)::

    SIGNOFF PASS lane_rx: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

with setup +127.7 ps, hold +8.3 ps, 3.51 mW, drop 0.21% and 0.24%, and mutants 28 of 30
and 17 of 20, as before (``runs/excerpts/lane_rx_signoff.txt``).

The project's own checks and simulations
----------------------------------------

Run as the parts of ``make signoff``, each as a make call of its own beside the
sign-off runs, on the layouts above. The top's checks read the sign-off command's
extraction of this layout.

- flat timing (``make check-flat-timing``) passes in every mode and corner, the first
  time on the top. Setup +3.3 ps at SS in hi and lo (the register file's write strobe
  to its counters, +8.4 ps in the flow), hold +13.4 ps at FF in hi and lo, and in shift
  hold +38.7 ps at SS and +11.4 ps at FF (inside lane 0, from the descriptor crossing to
  the grant queue). The outputs and the setting pins no longer bind; the last layout
  read -5.6 ps at ``scan_out[3]``, and its second trial +0.4 ps at
  ``cfg_delimiter[158]``.
- insertion and skew (``make check-insertion``), hi and lo at SS: core_clk 375.2 ps
  (at most 560) with 47.2 ps of skew (at most 100) over 22,557 registers and SRAMs;
  the lane clocks 300.8 to 329.4 ps (at most 400) with 9.5 ps of skew (at most 80).
- SLVT share (``make check-slvt``): 0.1% partition, 8.2% top, 5.3% block (at most 28%).
- utilization (``make check-utilization``): 56.6%, now held to the band of 55% to 58%.
- channels (``make check-channels``): 4.27 to 4.41 um, no rows or cells.
- clock-path slew (``make check-clock-slew``): no constraint limits it, so nothing to
  measure; the sign-off command's own limit is judged by its ``clocks`` check.
- IR sum (``make check-ir-sum``): VDD 6.80 mV (0.971%) and VSS 7.03 mV (1.004%), both
  within 2% (5.34 and 5.38 mV at the top, 1.46 and 1.65 mV in the partition; 1.82% and
  1.66% on the last pass).
- scan shift (``make upstream_deframer-scan-shift``, final netlists): the top's 40
  chains shift the pattern through (2,803 cycles, 793 s).
- four-state reset (``make sim-reset``): passes on the RTL and on both final netlists.
- latency (``make sim-latency``): 118 cycles at t = 16 with short SDUs, 112 mixed, 92
  at t = 8 (limit 120). The RTL has not changed since commit 6600492.
- rate switch on the routed top (``make sim-rate-switch-top-ss`` and ``-ff``, new on
  this pass): the top's netlist with the four partitions' netlists inside, each level
  with delays from the sign-off command's extraction of this layout. Each lane switched
  eight times through the register ring, in runs of 36,681 (SS) and 36,711 (FF) core cycles. The shortest mux
  phase was 1.6010 ns at SS (lane 3, low) and 1.6035 ns at FF (lane 1), and all 32 first
  bursts after a switch left egress exact with ``egr_error`` low and no loss counted.
  The runs took 587 s (SS) and 475 s (FF). The partition's own run stays as the quick
  check (1.6014 ns at SS, 1.6064 ns at FF).

Checks and tests added on this pass
-----------------------------------

- Reset sweep. A unit bench of the crossing modules (lane FIFO, syndrome crossing,
  descriptor crossing, frame-timer snapshot, lane clock mux, ring node with the
  register file) pulses each reset that touches a crossing, at 200 ns, once in every
  half core cycle of one transfer, from a random two-state start redrawn under later
  resets, with the clocks at their own frequencies. 13 sweeps pass; three bad inputs
  (a descriptor crossing that ignores ``lane_ready``, 10 ns resets, a ring node whose
  crossing follows the ring reset alone) each fail. Runs pass down to 50 ns resets; at
  30 ns the ring run fails. A run of the top-level testbench sweeps lane resets from 0
  to 36.3 ns after a burst's end and passes, and fails on a partition whose core half
  ignores the lane reset. No fault was found in the RTL. The sign-off command takes at
  most twelve bench runs, so this run is a make target of its own in ``make signoff``.
- Delimiter search. A window can open up to 64 bits (HI) or 48 bits (LO, three HI words
  of counter deviation and three more for the counter's step of four) after its start
  word. The lane counts every correlation window that ends in a searched word, so a
  delimiter that begins up to 63 bits (HI) or 31 bits (LO) before the first searched
  word is found. The specification now states that rule and the shortest preamble (1
  bit in HI, 17 in LO). The reference model, which counted only windows wholly inside
  the searched words, failed 9 of 14 new tests and was changed; the lane bench checks
  delimiters 1 to 64 bits (HI) and 1 to 32 bits (LO) before the window and every
  window's opening time. Over 16 seeds windows opened up to 42 bits late in HI and 34
  LO bits late in LO.
- Utilization is held to a band (55% to 58%), with a passing case inside it and a
  failing case below it.

Placement by unit
-----------------

The new picture of the placed top by unit (``make upstream_deframer-placed-picture``)
shows where the top's logic goes. The rows between the SRAMs hold about 21,000 um2,
and the top's 138,000 placed cells need about 32,000 um2 at the placer's density of
0.6, so two units fill the ends: the decoder (47,600 cells) the east end and the four
parsers with the stream queue and hold pool the west end. Measured from the placement:

- the decoder's centroid lies 321 um from codeword buffer 0's SRAM and 241 um from
  buffer 1's, and the codeword buffers' own logic is drawn east towards it (buffer 0's
  registers run from x = 76 to 358 um);
- the parsers of lanes 2 and 3 lie 229 and 303 um from their grant tables;
- the placement step that moves the register file's registers beside the ring pins has
  no lasting effect: the incremental pass after it moves all but 107 of 1,413 back
  beside the setting pins they drive.

Timing passes with this placement, through the relay registers on the long paths. The
guidance that would keep each codeword buffer's logic by its SRAM, and the parsers
nearer their grant tables, needs a floorplan change that this pass did not make.

The register file's step did worse than nothing. Its worst path, the write strobe to
the register file's counters, is the top's worst setup path on this layout (+8.4 ps in
the flow, +3.3 ps flat): the registers start in the grid by the ring, and the strobe's
cone is spread between there and the setting pins. A trial from the placement stage
with the step taken out, on a copy of this pass's flow and grid, read:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - layout
     - global route setup SS (ps)
     - final setup SS (ps)
     - sign-off slack, setup / hold (ps)
     - flat setup SS / hold FF (ps)
   * - this pass, commit 5aee9aa
     - -2.1
     - +8.4
     - +4.3 / +14.1
     - +3.3 / +11.4
   * - trial without the register file's step
     - +40.5
     - +41.9
     - +38.7 / +14.6
     - +39.1 / +11.9

The trial's global route ended with 87 gcell edges over the adjusted capacity (55 on
this pass), none short of tracks, and the router left no violation. Its sign-off
figures are from ``signoff run --only slack`` and the flat ones from ``make
check-flat-timing`` on that run's extraction; its static drop, its other sign-off
checks and its simulations were not run. The step is removed from the flow after this
pass's sign-off (see the README), so the next layout is built without it.

Open after this pass
--------------------

- The one ``make signoff`` from a clean checkout has not been run; its parts ran as
  make calls of their own, side by side.
- Placement guidance: the decoder and the parsers fill the ends far from the SRAMs that
  they read (above); the register file's step is removed for the next layout.
- The interface gives no shortest gap between two windows of a lane at the same rate:
  in a probe, a LO burst whose start came while the lane was still closing the last
  window opened 17 to 20 HI words late. The frame timer also assumes a lane clock at
  exactly 311.04 MHz; an offset in ppm would drift the lane counter within a frame, and
  neither the bound nor the bench covers it.
- The rate switch on the routed top leaves the mux 1.0 ps above its 1.6 ns floor at
  SS (1.6010 ns), as the HI half period is only 7.5 ps above it by design. The run
  allows timing-check violations at the scheduler's ``synd_nonzero`` and
  ``examined_*`` registers, which sample the partitions' syndrome fields every cycle
  but are read only while ``synd_valid`` holds them; that allowance rests on reading
  the RTL.
- The reset sweep's top-level run sweeps lane resets only, and is a make target of its
  own, since the sign-off command's bench takes at most twelve runs.
- The marker's rate and ``fs_words`` fields (review row R22) leave the partition at its
  next RTL change.
