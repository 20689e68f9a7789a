Second full pass: grid, views of both rates and an ECO stage
============================================================

This pass took up the misses of the record 'First full pass and RTL freeze'. Both
levels were rebuilt with ``make upstream_deframer-gds`` at 4 threads, the partition at
commit 8a766d4 and the top at ffc8132, and the sign-off command was run in full on
each. The RTL is unchanged (frozen from 72ba28b).

Changes
-------

- Partition: global route buffers each scan input and scan_en after its last repair.
  The tree stage's buffer on ``scan_in[0]`` had been taken out by the repairs, which
  failed sign-off's ``electrical``.
- Partition views: the view constraints leave both gates of the lane mux open, so the
  views carry arcs from ``lane_hi`` and ``lane_lo`` at the south pins and ``scan_out``.
  The top's constraints of each mode set aside the arcs of the source whose gate is
  shut in that mode. With views written in hi only, the top's lo run had read -2.40 ns
  at the PHY pins.
- ``scan_out`` in hi and lo: a token 50 ps budget outside, in place of [0, 0], which
  sign-off's ``sdc`` check refuses (an output budget needs a maximum above zero).
- Top grid: M6 and M8 both run across, so the bumps' mesh had met the lower grid only
  where one M6 strap lay under one M8 strap, one via stack a rail, which explains the
  395% drop of the first pass. M7 straps now join them. A probe of sign-off's ``ir``
  with M7 every 12.8 um, M6 every 10.8 um and the mesh at 25 um read 2.56% on VDD and
  2.72% on VSS at the codeword buffers' SRAMs (run in ``build/signoff_probe/top``, not
  kept). The grid was then tightened to a 12.5 um mesh, M7 every 6.4 um and M6 every
  5.4 um.
- Top global route: after the shift mode's hold repair a last setup repair keeps
  30 ps in hand. With the denser grid the stage had ended at -16.8 ps, and the final
  stage at -27.4 ps at SS, after the setup repair itself had met +24 ps.
- Top ECO stage between detailed route and final: setup and hold repair on the
  detailed route's extracted wires, then routing of the nets whose pins changed or
  moved. On this layout it resized 3 cells, added 336 hold buffers and rerouted 752
  nets, with no router DRC; the detailed route had ended at -3.2 ps at SS.
- Scan shift simulation on the final netlists (it had read the stitched ones).
- Flat timing check: the constraints are read with the trees built, so that port
  budgets count from the mean clock arrival; the partitions' 3 ns bound on their
  delimiter settings goes through the partitions' pins; in shift the PHY ports are
  timed against scan_clk. Its first run on this pass had read -640 ps setup and
  -261 ps hold in hi from those three faults of its own.

Layout
------

.. list-table::
   :header-rows: 1
   :widths: 24 13 13 13 13 12 12

   * - level, stage
     - setup SS (ps)
     - hold FF (ps)
     - shift setup SS (ps)
     - shift hold FF (ps)
     - router DRC
     - cells
   * - lane_rx, final
     - +125.5
     - +13.4
     - +742.3
     - +12.2
     - 0
     - 22,351
   * - upstream_deframer, detailed route
     - -3.2
     - +13.3
     - +74.4
     - +12.2
     - 0
     -
   * - upstream_deframer, final (after ECO)
     - +6.1
     - +15.1
     - +74.1
     - +15.1
     - 0
     - 157,603

Figures are from each level's ``final.timing.rpt`` (and ``droute.timing.rpt``),
extracted wires, both corners and the shift scenes loaded; cells are those of the
final DEF less taps, fill and decap, as ``make check-slvt`` counts them. The top's
global route ended with 216 gcell edges over the adjusted capacity (34 in the pass
before the grid was tightened), none short of tracks. The partition's trees are as
before: 170.5 ps (core_clk) and 258.6 ps (lane clock with its mux) at SS with derate,
duty error +4.9 ps at SS.

Sign-off of the partition
-------------------------

``make signoff-lane`` (``signoff run signoff/lane_rx.toml -j 4``) on the partition
built at commit 8a766d4 (no partition file changed after it)::

    SIGNOFF PASS lane_rx: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Setup slack +127.7 ps, hold +8.3 ps, 3.51 mW. The full output's check lines are in
``runs/excerpts/lane_rx_signoff.txt``.

Sign-off of the top
-------------------

``signoff run signoff/upstream_deframer.toml --record -j 4`` on the top built at
commit ffc8132, started at 16:39 UTC. It had not ended when this record was written
(the design-rule, mutant and record checks were still running), so
it has no verdict here. Its items so far (check lines in
``runs/excerpts/upstream_deframer_signoff.txt``):

- ``size`` open: 102,220 cells against 60,000 (pending, the locked limit).
- ``crossings`` failed: the PHY pins now meet arcs of both lane sources in hi too,
  and their entry covered only lo and shift; the partition's ``phy_cdr_rst`` no
  longer crossed. The entry was mended (commit ada825a) and a run of
  ``--only crossings`` on the same layout passed 15 of 15.
- ``ir`` failed only on the pending row, which had nothing left under it: VDD 1.21%
  and VSS 1.58% against 1.6%. The row was removed.
- ``sdc``, ``exceptions``, ``constrained`` and ``clocks`` stopped with an error
  after 11,592 s: their shared constraint audit in shift at SS had not finished
  after 60 minutes (patience 3). Its log repeats STA-1010 (no common period between
  scan_clk at 10 ns and each lane_lo at 12.86 ns). The cause is not proven; the views'
  new lane_lo arcs at the partitions' pins may bring those clock pairs into shift. The
  four checks passed on the synthesized netlist in the early run of e48fdf8. Pending.
- passed: design, structure, placement, grid, equiv, lvs, bench (25 of 25), coverage,
  rtl, parasitics, electrical, slack (54 of 54, every mode and corner), corners,
  power, macros, gatesim (24 of 24) and routing.

CI's early run of the top on commit ada825a then failed ``constrained``: the false
paths that set the idle lane source aside at the PHY pins override the crossings'
bounds. They became bounds of one LO period (commit e48fdf8); the early run passes
``exceptions``, ``constrained`` and ``sdc`` with them, and CI passed end to end on
e48fdf8 (``.ci/run`` on a fresh clone with an empty HOME, 51 min 54 s). The top's
layout was built with the false paths; the bounds change no logic, and the layout was
not rebuilt with them.

The project's own checks and simulations
----------------------------------------

Run as the parts of ``make signoff`` (``make checks``, ``make sims``,
``make scan-shift``), each as a make call of its own beside the sign-off runs, on the
final layouts above:

- flat timing (``make check-flat-timing``): hi and lo pass at SS and FF (setup
  +15.3 ps at SS, hold +13.4 ps at FF). Shift fails hold: -153.1 ps at SS and
  -63.7 ps at FF, on D pins inside each partition from registers on the top's core
  tree (descriptor crossing) to registers behind the lane mux (grant queue). Flat,
  scan_clk reaches the capture about 350 ps after the launch, because the top brings
  it to the partition's core_clk and scan_clk pins through trees of different depth,
  while the partition's own shift constraints put it on both pins at once. Only a
  capture cycle uses those D paths, and the chains cross the boundary through lockup
  latches; the SI endpoints were not counted separately. Pending.
- insertion and skew (``make check-insertion``), hi and lo at SS: core_clk 429.0 ps
  (at most 560) with 76.6 ps of skew (at most 100) over 21,926 registers and SRAMs;
  the lane clocks 297.8 to 330.5 ps (at most 400) with 9.5 ps of skew (at most 80).
- SLVT share (``make check-slvt``): 0.1% partition, 7.9% top, 5.1% block (at most 28%).
- utilization (``make check-utilization``): 56.6% (at most 58%).
- channels (``make check-channels``): 4.27 to 4.41 um, no rows or cells (at most 10 um).
- clock-path slew (``make check-clock-slew``): no constraint limits clock-path slew,
  so there is nothing to measure.
- IR sum (``make check-ir-sum``): not run, since it reads the top run's report, which
  the unfinished run had not written. Added by hand from the two runs' ``ir`` logs:
  1.21% + 0.21% = 1.42% on VDD and 1.58% + 0.24% = 1.82% on VSS, against 2%.
- four-state reset (``make sim-reset``): passes on RTL and netlist.
- latency (``make sim-latency``): 126 core cycles at t = 16 (the first pass's record
  gave 127), 103 at t = 8, against 120. Pending.
- rate switch on the routed partition (``make sim-rate-switch``): passes at SS and FF;
  shortest mux output phase 1.6014 ns at SS; every first burst after a switch exact.
- scan shift (``make scan-shift``, final netlists): the partition's 8 chains and the
  top's 40 chains shift the pattern through (top 2,724 cycles, 870 s).
