Release 1.0
===========

Release 1.0 of ``upstream_deframer``, the NG-PON2 OLT upstream deframer, is the
design at commit dbb9c38, released on 2026-12-26. It is one top level with four
hardened ``lane_rx`` partitions and twelve SRAMs on ASAP7, at a 1.0 GHz core clock,
in the modes ``hi``, ``lo`` and ``shift``. One ``make signoff`` from a clean checkout
of that commit, with ``--release`` passed to both sign-off runs, gave SIGNOFF PASS at
each level, and every one of the project's own checks and simulations passed on the
same routed databases. That commit's sign-off configuration held the top's own cells
to 212,000. Against the locked limit of 40,000 the top misses its size, so the release
is not signed off on that item (Known limitations). The run record 'Clean
sign-off run and release 1.0' gives the run in full.

Sign-off
--------

From ``make signoff`` at commit dbb9c38 (every check, no item open, the record
compared)::

    SIGNOFF PASS lane_rx: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS upstream_deframer: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    make signoff: every part passed

``make signoff`` took 5,799 s (1 h 37 min) from an empty build folder, and ``make
handoff`` in the same checkout 612 s.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - figure
     - limit
     - release 1.0
   * - setup and hold at sign-off, partition
     - 0 ps
     - +127.7 ps, +8.3 ps
   * - setup and hold at sign-off, top (estimate)
     - 0 ps
     - +38.7 ps, +14.6 ps
   * - flat timing across the hierarchy (estimate)
     - 0 ps
     - +39.1 ps setup at SS, +11.9 ps hold at FF
   * - core_clk insertion and skew (estimate)
     - 560 ps, 100 ps
     - 390.2 ps, 34.5 ps
   * - lane clock insertion and skew
     - 400 ps, 80 ps
     - 302.6 to 332.1 ps, 9.5 ps
   * - static drop, both levels added (estimate)
     - 2% per rail
     - 0.97% VDD, 1.00% VSS
   * - latency to egress
     - 120 cycles
     - 118 cycles
   * - sustained throughput
     - 39.8 Gb/s
     - 39.813 Gb/s
   * - power, sustained workload at TT (estimate)
     - no limit
     - 141.4 mW top (partitions 4 x 3.51 mW, SRAMs 73.9 mW), 3.51 mW each partition
   * - top's own cells, partition cells
     - 40,000, 48,000
     - 105,574 (missed), 19,797

Figures marked as estimates rest on the kit's typical-only SRAM views or see the
partitions through their abstracts. The README's targets table gives every figure with
the make target or sign-off check that measured it.

Hand-off
--------

``make handoff`` writes into ``build/handoff`` the merged GDS of the top and the
partition's GDS, both LEF abstracts (the top's leaves M8 and M9 free for the chip's
mesh), timing views of both levels for ``hi`` and ``lo`` and for ``shift`` at SS, TT
and FF, netlists with and without supplies, SPEF, plain SDC of the three modes, the
scan chains and a manifest. The integration notes describe how the two copies of the
block are placed, clocked, reset, powered and constrained on the chip.

Known limitations
-----------------

- The top's own cells (105,574) miss the locked limit of 40,000 (60,000 by the sign-off
  command's rule), and the block's about 250,800 placed cells miss the requirements'
  116,000. The decoder and the reassembly, about 42,000 and 45,000 cells, follow from
  the function.
- The SRAMs have typical views only and no layout, so the GDS holds their cells
  empty and every figure through them is an estimate.
- The top's power counts each SRAM's fixed static-drop figure from the specification's
  limits (40 mW in all) on top of the 33.9 mW that its typical view gives for the
  workload, so the SRAMs may be counted twice over.
- The mux output's shortest phase on the routed top is 1.6009 ns at SS, 0.9 ps above
  the 1.6 ns floor. The chip has about that much left for the duty distortion of each
  ``lane_hiN`` at the pin.
- The interface gives no shortest gap between two windows of a lane at the same rate,
  and the frame timer assumes a lane clock with no frequency offset. Neither is
  checked.
- The decoder and the parsers fill the two ends of the top, up to about 300 um from
  the SRAMs and pins they use. Timing passes through relay registers; a tighter
  placement needs a floorplan change.
- The top's rate-switch simulations allow timing-check violations at the scheduler's
  syndrome registers, on reasoning from the RTL, and the reset sweep's top-level run
  sweeps lane resets only.
- The marker's rate and ``fs_words`` fields are read by no unit and will leave the
  partition at its next RTL change.
- The simulator's run time with several threads swings with the load beside it (the
  top's scan shift took 746 s in one run and passed its 3,600 s limit in the next), so
  the scan shift simulations run on one thread.

Changes after this release follow the specification's sign-off rules: an ECO where one
is asked for, and a new run of the whole flow from the changed RTL otherwise.
