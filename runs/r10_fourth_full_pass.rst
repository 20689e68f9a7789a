Fourth full pass: latency within budget and the grid under the SRAMs
=====================================================================

This pass took up the two misses that the record 'Third full pass: scan clock feeds
and the top's constraint audit' left in the pending list besides the cell count:
the latency of codewords full of short SDUs (126 cycles against 120) and the top's
static drop on VSS (2.03% against its 1.6% share). The partition was not rebuilt
(its layout is that of commit 8a766d4). The top was rebuilt from synthesis with
``make upstream_deframer-gds`` at 4 threads, and the sign-off command was run in
full on both levels.

Latency
-------

The specification put the miss down to the context banks, which took a new row's
beat only every second cycle. A bank change alone (below) left the simulation at
126 cycles, so we traced the worst codeword (``hi`` ``short`` seed 4, lane 3,
codeword 5) cycle by cycle. For ten cycles the lane's parser held its step while the
lane asked the hold pool for a place and the pool, full with its two entries, gave
none; the stream queue behind the parsers grew by one item a cycle to 13. Once the
flag came, the pool's beats went back through the lane's two-entry ready queue, one a
cycle, and the lane's own beats waited behind them. The queue drains one item a
cycle, as fast as the decoder fills it, so each cycle in which a parser stops during a
codeword delays that codeword's last entry by one cycle.

Four changes went in (commit 6600492):

- A later beat of the same lane and Port-ID as a pooled beat joins the pool instead
  of waiting in front of it, and leaves as soon as it is the oldest, without a flag of
  its own.
- The pool's oldest beat asks the crossbar for its bank as a fifth requester, ahead
  of the lanes at that bank, once its flag is known and its lane's ready queue holds
  no beat of its Port-ID. Its beats no longer pass through the ready queue.
- The pool has six entries, up from two.
- A bank takes a beat of the row that it took in the cycle before in any cycle,
  since that beat takes its context from the write stage and needs no read. The
  write that its merge will redo is dropped, so the port is free for another read.

Worst latency at t = 16 over the simulation's four ``hi`` runs, and at t = 8 over its
four ``lo`` runs, for the steps that led there (each row on the RTL of the row above
unless it says otherwise):

.. list-table::
   :header-rows: 1
   :widths: 58 14 14 14

   * - RTL
     - t = 16
     - t = 8
     - mixed, t = 16
   * - commit 80a6197
     - 126
     - 103
     - 122
   * - banks take a beat of the row just taken in any cycle
     - 126
     - 102
     -
   * - pool of 4, 6 or 8 entries alone (on 80a6197)
     - 123
     - 101
     -
   * - pool of 6, later beats of a pooled Port-ID join it, with the bank change
     - 121
     - 97
     -
   * - and the pool's oldest beat goes to the crossbar, pool of 2
     - 124
     -
     -
   * - the same, pool of 4
     - 119
     - 93
     - 115
   * - the same, pool of 6 (commit 6600492)
     - 118
     - 92
     - 112

With four entries, eight more seeds (11 to 18) read up to 121 cycles; with six they
read up to 118, and eight entries gave no better. Without the bank change the pool of
six read 120 at t = 16 and 99 at t = 8. The six-entry pool costs about 630 flops; the
top's synthesis counts 105,780 cells, up from 102,754. The reassembly unit bench passes;
its overflow case had to mix two lanes' codewords of 1-byte SDUs, because one lane's no
longer filled the queue (its high water was 14 of 18). The top's ``bench`` (25 of 25),
``coverage`` and ``mutants`` runs pass on the new RTL.

Grid under the SRAMs
--------------------

Sign-off's worst VSS drop lay on the row at y = 105.3 um, the top row of the logic
band under the SRAMs. The SRAMs' macro grid had a halo of 2.16 um on every side, which
cut the core's M5 straps short at y = 104.78 um, so the row's rails at 105.03 and
105.3 um met no strap across the SRAM columns. The halo below the SRAMs is now 0.54 um
(commit d8c7a7e). The straps then end at 106.1 um (VSS) and 106.5 um (VDD), and
between x = 300 and 340 um the 105.3 um rail carries 12 via stacks where it had none.

Shift-mode hold on the settings
-------------------------------

Flat timing on the first layout of this pass (commit 1fc8e56) failed hold in shift at
FF on six paths from the top's ``cfg_search_words`` registers to the partitions'
burst windows, worst -5.9 ps. In the functional modes those pins are captured on the
lane clocks, and the partitions' views carry no check for them against core_clk; in
shift they are captured on scan_clk behind the lane mux, some 110 ps after the top's
registers. The top's ECO stage now puts two buffers before each of the 32 pins
(commit bf86d37), whose setup budget is 3 ns. The sign-off run on the first layout was
stopped after 33 minutes, and the top was laid out again from the ECO stage.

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
     - cells
   * - upstream_deframer, global route (estimated wires)
     - +31.3
     - +14.9
     - +54.8
     - +14.9
     -
   * - upstream_deframer, detailed route
     - +53.0
     - +13.8
     - +87.7
     - +13.8
     -
   * - upstream_deframer, final, commit 1fc8e56
     - +53.1
     - +14.8
     - +87.9
     - +14.8
     - 160,616
   * - upstream_deframer, final, commit bf86d37
     - +53.2
     - +14.8
     - +87.6
     - +14.8
     - 160,680

Figures are from the flow's timing reports (extracted wires from the detailed route
on). The global route ended with 47 gcell edges over the adjusted capacity, none short
of tracks (97 on the last pass). The ECO stage resized 57 cells, added 402 hold
buffers and the 64 setting buffers and routed 991 nets again, and the router left no
violation.

Sign-off of the partition
-------------------------

``signoff run signoff/lane_rx.toml -j 4 --record`` on the partition of commit 8a766d4
with the top's RTL of commit bf86d37 (the partition's bench runs through the top's),
in 46 minutes::

    SIGNOFF PASS lane_rx: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Setup slack +127.7 ps, hold +8.3 ps, 3.51 mW, as on the last pass. The check lines
are in ``runs/excerpts/lane_rx_signoff.txt``.

Sign-off of the top
-------------------

``signoff run signoff/upstream_deframer.toml -j 5 --record`` on the top built at
commit bf86d37, started at 05:30 UTC from that commit, ended after 11,414 s (190 minutes)::

    SIGNOFF FAIL upstream_deframer (not signed off): 27 passed; failed: clocks; open: size; not applicable: frozen, antenna, rebuilt, faults, record

The check lines are in ``runs/excerpts/upstream_deframer_signoff.txt``. Item by item:

- ``ir`` passes: VDD 1.37% (9.60 mV) and VSS 1.27% (8.91 mV) against the top's share
  of 1.6%, worst at the tree buffer ``clkbuf_leaf_10`` at (95.7, 180.6) um. The last
  pass read 1.53% and 2.03%.
- ``clocks`` failed clock-path slew at TT in hi, lo and shift: 70.764 ps against
  60 ps at ``u_decoder.g_lane[2].u_buffer.read_data[53]``, 256 of 21,138 pins over.
  SS and FF pass, as did every item on the last pass. The worst pin hangs on
  ``clkbuf_leaf_457`` (BUFx6f, 28 sinks over 22 um, the lane 2 codeword buffer
  SRAM's clock pin among them). Pending; the leaves by the codeword buffers need a
  tighter slew target in the tree stage or larger leaf buffers, which needs a new
  layout and sign-off run.
- ``size`` stays open: 1.0557e+05 cells against 60,000 (pending, the locked limit).
- ``constrained`` passes in every mode (26 of 26), with ``scan_clk`` held by case
  analysis in hi and lo, which this run is the first to judge in full.
- ``mutants`` passes (28 of 30 caught, control 16 of 20). The survivors are the
  same as on the last pass and have no test yet: ``pend_create`` stuck at 1 in
  ``reassembly_lane.sv`` line 245, ``step_index == codeword_end`` inverted in
  ``chien_forney.sv`` line 248, ``~head_pop`` stuck at 1 and ``head_fs_words == 0``
  stuck at 0 and ``request_due`` inverted in ``burst_window.sv`` (lines 149, 173,
  137), and ``rows_done`` stuck at 0 in ``header_parser.sv`` line 384.
- passed: lock, design, structure, placement, grid, crossings (15 of 15), bench
  (25 of 25), lvs, equiv, rtl, coverage, macros, electrical, parasitics, slack
  (54 of 54; setup +43.9 ps, hold +14.4 ps), corners, power (140.2 mW), gatesim,
  routing, drc (on 192 of 960 windows, as the command draws them), sdc, exceptions,
  levels and goals.

The project's own checks and simulations
----------------------------------------

Run as the parts of ``make signoff`` (``make checks``, ``make sims``,
``make scan-shift``), each as a make call of its own beside the sign-off runs, on
the final layouts above (top of commit bf86d37):

- flat timing (``make check-flat-timing``): every mode passes at SS and FF. Setup
  +43.5 ps at SS (from the ``dba_data[62]`` input) and hold +13.4 ps at FF in hi and
  lo; in shift hold +31.6 ps at SS and +1.0 ps at FF, the latter on the output
  ``scan_out[3]``, whose shift budget has a minimum of 0. On the layout of commit
  1fc8e56 shift hold at FF was -5.9 ps (above).
- insertion and skew (``make check-insertion``), hi and lo at SS: core_clk 393.8 ps
  (at most 560) with 54.0 ps of skew (at most 100) over 22,557 registers and SRAMs;
  the lane clocks 303.1 to 331.8 ps (at most 400) with 9.5 ps of skew (at most 80).
- SLVT share (``make check-slvt``): 0.1% partition, 6.8% top, 4.4% block (at most 28%).
- utilization (``make check-utilization``): 56.6% (at most 58%).
- channels (``make check-channels``): 4.27 to 4.41 um, no rows or cells (at most 10 um).
- clock-path slew (``make check-clock-slew``): no constraint limits clock-path slew,
  so there is nothing to measure.
- IR sum (``make check-ir-sum``): VDD 11.06 mV (1.58%) and VSS 10.56 mV (1.51%),
  both within 2% (9.60 and 8.91 mV at the top, 1.46 and 1.65 mV in the partition).
  The last pass failed VSS at 2.27%.
- four-state reset (``make sim-reset``): passes on RTL and on the synthesized netlist.
- latency (``make sim-latency``): 118 core cycles at t = 16 (112 for mixed traffic)
  and 92 at t = 8, against 120. Its bad-input run still fails as it must.
- rate switch on the routed partition (``make sim-rate-switch``): passes at SS and FF;
  shortest mux output phase 1.6014 ns at SS; every first burst after a switch exact.
- scan shift (``make scan-shift``, final netlists): the partition's 8 chains and the
  top's 40 chains shift the pattern through (top 2,803 cycles, 1,043 s).
- ordering models (``make model``, outside CI): 26 checks, each with its expected
  result, with the banks' follow rule and the hold pool's order added, as the
  reassembly ordering models document describes. The reassembly unit bench has tests
  of the two new cases.

CI (``.ci/run`` on a fresh clone with an empty HOME) passed on commit bf86d37 in
54 minutes and on commit 512bdf1 (the unit bench's new tests) in 47 minutes.

Open after this pass
--------------------

- Clock-path slew at TT at the top (pending), new on this layout; no layout was
  made to fix it.
- The top's cell count against the locked limit (pending).
- The six surviving mutants listed above have no test yet.
- Flat shift hold at FF is +1.0 ps at ``scan_out[3]``, whose shift budget has a
  minimum of 0; it passes with no margin to spare.
- The sign-off run on the layout of commit 1fc8e56 was stopped after 33 minutes, so
  that layout has no sign-off result; its flat timing figure above comes from the
  project's own check.
