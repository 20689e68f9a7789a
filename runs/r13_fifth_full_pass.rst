Fifth full pass: SRAM clock buffers
===================================

The last full pass ('Fourth full pass: latency within budget and the grid under the
SRAMs') left the top failing clock-path slew at TT: 70.8 ps against 60 ps on 256 of
its 21,138 register clock pins. This pass took up that miss. The RTL did not change,
and neither did the partition (its layout is that of commit 8a766d4). The top was
laid out again from the clock tree stage with ``make upstream_deframer-gds`` at 4
threads (25 minutes), and the sign-off command was run on it in full.

Cause
-----

We read the slew at every clock net of the routed top of commit bf86d37 at TT, with
the sign-off run's own TT extraction. Eleven of the twelve SRAMs sat on leaves over the
limit, and no other leaf was:

.. list-table::
   :header-rows: 1
   :widths: 30 20 16 16 18

   * - leaf
     - driver
     - registers
     - SRAM
     - worst slew (ps)
   * - ``clkbuf_leaf_457``
     - BUFx6f
     - 26
     - lane 2 codeword buffer
     - 70.8
   * - ``clkbuf_leaf_524``
     - BUFx6f
     - 21
     - grant table 2
     - 69.8
   * - ``clkbuf_leaf_527``
     - BUFx6f
     - 25
     - context bank 2
     - 69.5
   * - ``clkbuf_leaf_581``
     - BUFx6f
     - 23
     - grant table 3
     - 61.1
   * - ``clkbuf_leaf_10``
     - BUFx12f
     - 33
     - grant table 0
     - 59.5
   * - ``clkbuf_leaf_388`` (no SRAM, for comparison)
     - BUFx12f
     - 30
     -
     - 48.3

The tree stage takes the SRAMs' clock pins off the net before the tree is built and
hangs each on the nearest leaf afterwards, so that the SRAMs are clocked with the
registers they talk to. An SRAM's clock pin is 25 fF, about as much as 40 register
clock pins, on a leaf that the builder had sized for its registers alone.

Fix
---

Each SRAM now takes a BUFx12f of its own, placed beside the leaf's buffer and driven
from the leaf's input net, so that it is still clocked with that leaf's registers
(commit 78bb234). On the flow's extraction at TT the worst register clock pin then
reads 43.8 ps (``clkbuf_leaf_388``), and the new buffers' input nets stay under
51 ps. The tree stage's two hold repairs inserted 2,872 and 468 buffers, against 3,449
and 521 on the last layout.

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
     - +16.7
     - +14.9
     - +56.1
     - +14.9
     -
   * - upstream_deframer, detailed route
     - +35.1
     - +13.1
     - +80.3
     - +13.1
     -
   * - upstream_deframer, final, commit 78bb234
     - +34.9
     - +14.7
     - +80.1
     - +14.7
     - 156,449

Figures are from the flow's timing reports. The global route ended with 44 gcell
edges over the adjusted capacity, none short of tracks (47 on the last pass). The ECO
stage added 408 hold buffers and the 64 setting buffers and routed 1,005 nets again,
and the router left no violation. Setup at SS is 18 ps below the last layout's.

Sign-off of the top
-------------------

``signoff run signoff/upstream_deframer.toml -j 5 --record`` on the top built at
commit 78bb234, started at 10:36 UTC from that commit, ended after 12,940 s (216
minutes, on a machine shared with the bench work of this pass)::

    SIGNOFF FAIL upstream_deframer (not signed off): 26 passed; failed: ir, clocks; open: size; not applicable: frozen, antenna, rebuilt, faults, record

The check lines are in ``runs/excerpts/upstream_deframer_signoff.txt``. Item by item:

- ``clocks``: every slew and skew item passes in every mode, clock-path slew at TT
  among them. The check fails on one item only, the pending row for that slew, under
  which nothing failed any more ("remove the row"). The row was removed while the run
  went on, after the command had read the list, so it still counted.
- ``ir`` fails on VDD: 1.6206% (11.3 mV) against the top's share of 1.6%, at
  ``clkbuf_leaf_10`` at (96.12, 180.63) um; VSS passes. The last pass read 1.37% at
  the same leaf. The leaf stands at the east end of the row above grant table 0,
  which ends at context bank 0's halo. The M5 straps run every 10.8 um, and the one
  that would have served the row end falls inside the halo, so the rails carry the
  row end's current 9.4 um from the last strap at x = 87.6 um. The SRAM's new clock
  buffer stands beside the leaf (at 95.47 um) and adds its current to that run.
  Pending.
- ``size`` stays open: 1.0557e+05 cells against 60,000 (pending, the locked limit).
- ``slack`` passes, 54 of 54 items: setup +37.0 ps at SS (``u_register_file``'s
  write strobe to its counters), hold +14.4 ps at FF. The outputs' hold in shift at FF
  reads +49.9 ps at ``scan_out[3]``, which the flat check below reads as -5.6 ps.
- passed: lock, design, structure, placement, grid, crossings (15 of 15), coverage,
  equiv, bench (25 of 25), lvs, power (140.1 mW), rtl, electrical, parasitics,
  corners, macros, gatesim, routing, drc (on 192 of 960 windows, as the command draws
  them), mutants (28 of 30, control 16 of 20, with the bench of this commit), exceptions,
  constrained (26 of 26), sdc (39 of 39), levels and goals.

The partition was not run again: its layout, views and RTL are those of the last
pass, whose run gave SIGNOFF PASS.

The project's own checks and simulations
----------------------------------------

Run as the parts of ``make signoff``, each as a make call of its own beside the
sign-off run, on the layouts above:

- flat timing (``make check-flat-timing``) fails in shift at FF. Hi and lo pass with
  setup +36.2 ps at SS and hold +13.4 ps at FF, and shift at SS passes with hold
  +17.5 ps. In shift at FF, hold reads -5.6 ps at the output ``scan_out[3]``, and
  -0.9 ps at ``egr_data[43]`` with at least three more ``egr_data`` bits just under 0 (+1.0 ps
  at ``scan_out[3]`` on the last layout). The shift budgets of the outputs count from
  the register at the mean arrival of scan_clk. With the partitions flat, their flops
  join that mean, and the check takes ``u_ring_node.ring_out_data[7]`` at 276.0 ps as
  its reference, where the flow, which sees the partitions through their views, takes
  ``counted_cw_corrected[3]`` at 240.8 ps and reads +40.3 ps at ``scan_out[3]``. The
  outputs carry no hold repair for the difference. Pending.
- insertion and skew (``make check-insertion``), hi and lo at SS: core_clk 380.6 ps
  (at most 560) with 40.9 ps of skew (at most 100) over 22,557 registers and SRAMs;
  the lane clocks 302.9 to 331.8 ps (at most 400) with 9.5 ps of skew (at most 80).
- SLVT share (``make check-slvt``): 0.1% partition, 7.8% top, 5.0% block (at most 28%).
- utilization (``make check-utilization``): 56.6% (at most 58%).
- channels (``make check-channels``): 4.27 to 4.41 um, no rows or cells (at most 10 um).
- clock-path slew (``make check-clock-slew``): no constraint limits clock-path slew,
  so there is nothing to measure. The sign-off command's own limit at TT is judged by
  its ``clocks`` check above.
- IR sum (``make check-ir-sum``): VDD 12.76 mV (1.82%) and VSS 11.64 mV (1.66%),
  both within 2% (11.30 and 9.99 mV at the top, 1.46 and 1.65 mV in the partition).
- scan shift (``make upstream_deframer-scan-shift``, final netlists): the top's 40
  chains shift the pattern through (2,803 cycles, 814 s).
- The reset, latency and rate-switch simulations were not run again: the RTL and the
  partition did not change, so their inputs are those of the last pass.

An experiment on the grid and the outputs
-----------------------------------------

On a copy of the flow of commit 78bb234 we laid out the top again from the grid
stage with two changes, which are not committed: M5 straps every 5.4 um in place of
10.8 um, and an ECO step that puts a BUFx2 ahead of each output with under 50 ps of
hold in the flow (98 outputs). The global route ended with 133 gcell edges over the
adjusted capacity (44 above), and the flow read +12.0 ps of setup at SS and +14.4 ps of
hold at FF after the ECO. The sign-off command's ``ir`` check on that layout (run with
``--only parasitics,ir``) passed with 0.76% on VDD and 0.77% on VSS, at the codeword
buffers' SRAMs; the hot spot at ``clkbuf_leaf_10`` was gone. Flat timing passed in hi
and lo (setup +17.7 ps at SS, hold +13.4 ps at FF) and in shift at SS, and the outputs
passed in shift at FF, but the settings path from ``cfg_search_words[20]`` to lane 2's
burst window read -2.6 ps of hold there despite its two buffers. A second trial from
that layout's ECO stage put three buffers before each ``cfg_search_words`` pin (flow
+12.8 ps of setup at SS, +14.4 ps of hold at FF). Flat timing, on the sign-off
command's extraction of that layout, then passed in every mode and corner, but with
+0.4 ps of hold in shift at FF from ``cfg_delimiter[158]`` to lane 2's delimiter
search, so the delimiter and threshold setting pins need the same buffers. The next
layout takes the grid and output changes and buffers on every setting pin of the
partitions; no full sign-off run was made on either trial.

Open after this pass
--------------------

- The top's static drop on VDD (pending), 0.02 points over its share.
- The project's flat timing in shift at FF, on outputs (pending).
- The top's cell count against the locked limit (pending).
- The delimiter search counts windows that begin before the first searched word,
  against the specification (pending, found by the lane units' mutant work).
- The mutants that the bench does not catch and why are in the records 'Bench checks
  for the lane units' surviving mutants' and 'Mutants of the decoder and the
  reassembly'.
