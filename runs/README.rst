Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Slack is the worst core_clk setup slack at SS with the 5% derate and
the specification's uncertainty, TNS is over every clock, and cells are placed
cells with buffers. Hold, overflow and DRC count are not measured before
routing. For the routed runs of the record 'First full pass and RTL freeze', worst
hold at FF is +13.4 ps (partition) and +8.6 ps (top), no gcell edge is short of
tracks, and the router left no DRC violation at either level; each row holds every
mode, whose figures the record gives. For those of 'Second full pass: grid, views of
both rates and an ECO stage', worst hold at FF is +13.4 ps (partition) and +15.1 ps
(top), the top's global route ended with 216 gcell edges over the adjusted capacity
and none short of tracks, and the router left no DRC violation. For the top of 'Third
full pass: scan clock feeds and the top's constraint audit', worst hold at FF is
+14.9 ps, the global route ended with 97 gcell edges over the adjusted capacity and
none short of tracks, and the router left no DRC violation; the partition was not
rebuilt. For the top of 'Fourth full pass: latency within budget and the grid under
the SRAMs', worst hold at FF is +14.8 ps, the global route ended with 47 gcell edges
over the adjusted capacity and none short of tracks, and the router left no DRC
violation; the partition was not rebuilt. For the top of 'Fifth full pass: SRAM
clock buffers', worst hold at FF is +14.7 ps, the global route ended with 44 gcell
edges over the adjusted capacity and none short of tracks, and the router left no
DRC violation; the partition was not rebuilt. For the top of 'Sixth full pass:
straps beside the SRAMs and hold margins by class', worst hold at FF is +14.4 ps, the
global route ended with 55 gcell edges over the adjusted capacity (87 for its trial)
and none short of tracks, and the router left no DRC violation. For the top of 'Clean
sign-off run and release 1.0', worst hold at FF is +15.0 ps, the global route ended
with 87 gcell edges over the adjusted capacity and none short of tracks, and the
router left no DRC violation. For those of 'Mends after release 1.0', worst hold at FF
is +10.2 ps (partition) and +14.2 ps (top), the top's global route ended with 282 gcell
edges over the adjusted capacity and none short of tracks, and the router left no DRC
violation at either level. For those of 'Grant-table guard from the descriptor and the
loss epoch' (clean run), worst hold at FF is +11.4 ps (partition) and +15.0 ps (top), the
top's global route ended with 188 gcell edges over the adjusted capacity and none short
of tracks, and the router left no DRC violation at either level. For those of 'Stream
queue timing, the top's surviving mutants and the scan shift's models' (clean run),
worst hold at FF is +11.4 ps (partition) and +15.2 ps (top), the top's global route ended
with 13 gcell edges over the adjusted capacity and one short of tracks, and the router
left no DRC violation at either level. The two layouts of 'Loss marks by owner in place
of the loss epoch' reached global route only, on the partition of commit f003b77, and
neither was routed. The layouts of 'Top outline for the banks' owner flops' ran on the
partition of their session; their overflow is the global route's first pass in
tracks over the adjusted capacity, and only layout E was routed. For those of 'Port
buffers kept through every repair', worst hold at FF is +11.0 ps (partition) and +14.4
ps (top), the top's global route ended with 100 gcell edges over the adjusted capacity
and none short of tracks, and the router left no DRC violation at either level. The record of each run is the file named in the first column.

.. list-table::
   :header-rows: 1
   :widths: 18 14 12 10 10 12 12 12

   * - record
     - level
     - stage
     - commit
     - WNS (ps)
     - TNS (ns)
     - cells
     - area (um2)
   * - ``r01_first_synthesis``
     - lane_rx
     - synthesis
     - 0856267, depth 32
     - (estimate) -2
     -
     - 23,464
     - 3,403
   * - ``r01_first_synthesis``
     - upstream_deframer
     - synthesis
     - before 6ac811e
     -
     -
     - 110,646
     - 41,073
   * - ``r02_first_placement``
     - lane_rx
     - global placement
     - before 6ac811e
     - +96.0
     - 0.0
     - 25,381
     -
   * - ``r02_first_placement``
     - upstream_deframer
     - global placement
     - before 6ac811e
     - -676.9
     - -110.6
     - 147,603
     -
   * - ``r03_bench_bringup``
     - upstream_deframer
     - testbench, 12 runs
     - 2f2c018
     - all pass
     -
     -
     -
   * - ``r04_placement``
     - lane_rx
     - global placement
     - a0a3d53
     - +122.7
     - 0.0
     - 22,412
     -
   * - ``r04_placement``
     - upstream_deframer
     - global placement
     - a0a3d53
     - -281.2
     - -133.5
     - 138,876
     - 51,870
   * - ``r05_placement_repair``
     - upstream_deframer
     - global placement
     - 89b66ae
     - +48.9
     - 0.0
     - 141,949
     - 52,364
   * - ``r06_top_routability``
     - upstream_deframer
     - global route
     - 020f03c
     - (tree stage) +29.8
     - 0.0
     -
     -
   * - ``r07_first_full_pass``
     - lane_rx
     - GDS and full sign-off
     - cf9feea
     - +125.4
     - 0.0
     - 22,350
     -
   * - ``r07_first_full_pass``
     - upstream_deframer
     - GDS and full sign-off
     - cf9feea
     - +37.0
     - 0.0
     - 159,900
     -
   * - ``r08_second_full_pass``
     - lane_rx
     - GDS and full sign-off (PASS)
     - 8a766d4
     - +125.5
     - 0.0
     - 22,351
     -
   * - ``r08_second_full_pass``
     - upstream_deframer
     - GDS after ECO and full sign-off
     - ffc8132
     - +6.1
     - 0.0
     - 157,603
     -
   * - ``r09_third_full_pass``
     - upstream_deframer
     - GDS after ECO, feeds on the core root (not signed off)
     - 8729898
     - +70.2
     - 0.0
     - 155,178
     -
   * - ``r09_third_full_pass``
     - upstream_deframer
     - GDS after ECO and full sign-off
     - b450619
     - +53.6
     - 0.0
     - 155,070
     -
   * - ``r10_fourth_full_pass``
     - upstream_deframer
     - synthesis
     - 6600492
     -
     -
     - 105,780
     - 38,250
   * - ``r10_fourth_full_pass``
     - upstream_deframer
     - GDS after ECO (sign-off stopped, shift hold miss in flat timing)
     - 1fc8e56
     - +53.1
     - 0.0
     - 160,616
     -
   * - ``r10_fourth_full_pass``
     - upstream_deframer
     - GDS after ECO and full sign-off
     - bf86d37
     - +53.2
     - 0.0
     - 160,680
     -
   * - ``r11_lane_mutants``
     - both
     - testbench and mutants, four more caught
     - 9449886
     -
     -
     -
     -
   * - ``r12_decoder_reassembly_mutants``
     - upstream_deframer
     - testbench and mutants, one more caught
     - ec8c540
     -
     -
     -
     -
   * - ``r13_fifth_full_pass``
     - upstream_deframer
     - GDS after ECO and full sign-off
     - 78bb234
     - +34.9
     - 0.0
     - 156,449
     -
   * - ``r14_sixth_full_pass``
     - upstream_deframer
     - GDS after ECO and full sign-off (SIGNOFF PASS)
     - 5aee9aa
     - +8.4
     - 0.0
     - 158,278
     - 21,230
   * - ``r14_sixth_full_pass``
     - upstream_deframer
     - trial to the final stage, no register file step
     - 5aee9aa, place.tcl changed
     - +41.9
     - 0.0
     -
     -
   * - ``r15_clean_signoff_release``
     - lane_rx
     - clean ``make signoff`` and ``--release`` (SIGNOFF PASS), layout as 8a766d4
     - ee082ba
     - +125.5
     - 0.0
     - 22,351
     - 3,414
   * - ``r15_clean_signoff_release``
     - upstream_deframer
     - clean ``make signoff``, every check but ``levels`` (target's order) passing
     - 846e487
     - +41.9
     - 0.0
     - 161,429
     - 21,427
   * - ``r15_clean_signoff_release``
     - lane_rx
     - clean ``make signoff`` with ``--release`` (SIGNOFF PASS), release 1.0
     - dbb9c38
     - +125.5
     - 0.0
     - 22,351
     - 3,414
   * - ``r15_clean_signoff_release``
     - upstream_deframer
     - clean ``make signoff`` with ``--release`` (SIGNOFF PASS, every check passing),
       release 1.0
     - dbb9c38
     - +41.9
     - 0.0
     - 161,429
     - 21,427
   * - ``r16_mends_after_release``
     - lane_rx
     - clean ``make signoff`` with ``--record`` (SIGNOFF PASS), mends after release 1.0
     - 138a3f1
     - +155.8
     - 0.0
     - 22,652
     - 3,439
   * - ``r16_mends_after_release``
     - upstream_deframer
     - clean ``make signoff`` with ``--record`` (SIGNOFF OPEN, size pending), mends
       after release 1.0
     - 138a3f1
     - +27.1
     - 0.0
     - 161,426
     - 22,182
   * - ``r17_guard_and_loss_epoch``
     - upstream_deframer
     - trial layout after the timing changes, global route and ECO
     - c089b20
     - +6.4
     - 0.0
     -
     -
   * - ``r17_guard_and_loss_epoch``
     - lane_rx
     - clean ``make signoff`` with ``--record`` (SIGNOFF PASS), guard and loss epoch
     - 7a82683
     - +113.9
     - 0.0
     - 22,822
     - 3,446
   * - ``r17_guard_and_loss_epoch``
     - upstream_deframer
     - clean ``make signoff`` with ``--record`` (SIGNOFF FAIL: slack, mutants; size
       pending), guard and loss epoch
     - 7a82683
     - -21.3
     - -4.94
     - 192,516
     - 25,852
   * - ``r18_stream_queue_mutants_scan_models``
     - lane_rx
     - clean ``make signoff`` with ``--record`` (SIGNOFF PASS), stream queue's one-hot
       count
     - f003b77
     - +113.9
     - 0.0
     - 22,822
     - 3,446
   * - ``r18_stream_queue_mutants_scan_models``
     - upstream_deframer
     - clean ``make signoff`` with ``--record`` (SIGNOFF OPEN, size pending), stream
       queue's one-hot count
     - f003b77
     - +24.7
     - 0.0
     - 192,184
     - 26,097
   * - ``r19_loss_marks``
     - upstream_deframer
     - synthesis, loss marks by owner
     - 0d4e4bc
     -
     -
     - 179,140
     - 48,342
   * - ``r19_loss_marks``
     - upstream_deframer
     - global route (stopped: 1,471 gcell edges over the adjusted capacity)
     - 0d4e4bc
     - -10.5
     -
     -
     -
   * - ``r19_loss_marks``
     - upstream_deframer
     - global route (failed, GRT-0232: congestion between the SRAMs of banks 2 and 3)
     - 0ca912f
     -
     -
     - 222,375
     -
   * - ``r20_top_outline``
     - upstream_deframer
     - global route (GRT-0116, 24,353 tracks over): A, frozen outline, no padding
     - d6fa13d
     - +55.8 (placement)
     -
     -
     -
   * - ``r20_top_outline``
     - upstream_deframer
     - global route (432 tracks over): B, banks 2 and 3 in the west end
     - d6fa13d
     - -159.2
     -
     -
     -
   * - ``r20_top_outline``
     - upstream_deframer
     - global route (GRT-0116, 13,043 tracks over): C, owner flops held in the ends
     - 7118cb0
     - -102.3 (placement)
     -
     -
     -
   * - ``r20_top_outline``
     - upstream_deframer
     - global route (GRT-0116, 28,221 tracks over): D, one bank between each pair of columns
     - 7118cb0
     - +70.1 (placement)
     -
     -
     -
   * - ``r20_top_outline``
     - upstream_deframer
     - global route (GRT-0116, 7,516 tracks over): F, banks in the die's ends, held beside their SRAMs
     - 7118cb0
     - +50.4 (placement)
     -
     -
     -
   * - ``r20_top_outline``
     - upstream_deframer
     - global route (GRT-0116, 15,149 tracks over): G, as F with the lane columns at the north edge
     - 7118cb0
     - +67.9 (placement)
     -
     -
     -
   * - ``r20_top_outline``
     - upstream_deframer
     - global route (201 tracks over): H, as F with the crossbar free
     - 7118cb0
     - -379.2
     -
     -
     -
   * - ``r20_top_outline``
     - upstream_deframer
     - detailed route (no violation): E, a 48.6 um strip over the partitions
     - 7118cb0
     - +17.3
     -
     -
     -
   * - ``r21_port_buffers``
     - lane_rx
     - detailed route (no violation), port buffers kept
     - a6e4997
     - +180.6
     - 0
     - 22,514
     - 3,429
   * - ``r21_port_buffers``
     - upstream_deframer
     - detailed route (no violation), port buffers kept
     - a6e4997
     - +34.4
     - 0
     -
     -
   * - ``r21_port_buffers``
     - upstream_deframer
     - ECO with slew repair on the extracted wires (no violation)
     - cd87e03
     - +34.4
     - 0
     - 209,725
     -
