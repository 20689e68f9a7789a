Integration notes
=================

These notes are for the owner of the line-card chip, who places two copies of
``upstream_deframer``, one for each NG-PON2 port.

Hand-off views
--------------

``make handoff`` builds the views of both levels into ``build/handoff``: GDS, LEF,
Liberty at the slow, typical and fast corners, the routed netlist, SPEF and the
constraints of the three modes. The top's views include the four partitions. The
Liberty views are written from constraints without ``set_driving_cell``, each corner
in a timer run of its own, so that the fast view does not carry the slow corner's
clock-to-output delays. The partition's views hold arcs from both lane sources at its
south pins and ``scan_out``, since its clock mux passes either; the top's constraints
of each mode set aside the arcs of the source that the mode does not use.

Clocks
------

``core_clk`` enters at the north edge and must arrive from a tree matched to the
packet buffer and DBA trees: the block's own insertion to every flop and SRAM is
at most 560 ps at SS with the 5% derate. The lane clocks come from the PHY at the
south edge under each partition, and their insertion, the clock mux included, is
at most 400 ps, as the PHY budget assumes. ``ring_clk`` enters on the west edge.
``scan_clk`` enters at the north edge beside ``core_clk`` and is used only when
``scan_mode`` is high.

All clocks are asynchronous to each other. The chip's constraints must not time
paths between them, because every crossing inside the block is bounded by its own
``set_max_delay`` and checked by the sign-off crossing check.

Power
-----

The block takes power on M8 and M9 from the chip's bumps. The static drop budget
of 2% per rail is shared as 0.4% inside each partition and 1.6% at the top, with
the SRAMs at 2, 3 and 5 mW. The block's own M8 and M9 mesh runs at 12.5 um; the
chip's bumps must feed it over the SRAM groups at least as densely as the sign-off
runs assume (every M9 strap a source).

Test
----

There are 40 scan chains (``scan_in[39:0]`` and ``scan_out[39:0]``): chains 0 to 7
belong to the top and chains 8 to 39 to the partitions, eight for each lane in lane
order. Chains are ordered by clock domain and have a lockup latch where they cross
one. In test mode (``scan_mode`` high) ``scan_clk`` drives every scanned register.
The clock mux enable flops of each lane stay on the lane sources and are not on
any chain.

Operation
---------

After the resets the controller enables the lanes in ``CONTROL``, sets their
delimiters, thresholds and search windows, and then lets the DBA engine send
grants. A lane's rate is changed in service by a write to ``RATE``. Grants accepted
after the write completes take the new rate, and the DBA engine must leave 100 ns
clear before the first window at the new rate.
