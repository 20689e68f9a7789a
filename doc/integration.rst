Integration notes
=================

These notes are for the owner of the line-card chip, which carries two copies of
``upstream_deframer``, one for each NG-PON2 port. Each copy is a hard block of
472.392 x 223.830 um with its own supply mesh on M8 and M9. That is 27 um taller
than the outline frozen at 472.392 x 196.830 um, which the loss check by owner
marks did not fit (the specification's Floorplan section), so each copy's slot on
the chip must grow by 27 um in height. It takes the four
upstream wavelengths of its port from the PHY on its south edge, grants from the DBA
engine and the core clock from the PLL on its north edge, and delivers SDUs to the
packet buffer, also on the north edge. The configuration controller reaches it over
the register ring on the west edge.

The outline, pins and hand-off views are those of the layouts of commit cd87e03, from
the second of the two ``make signoff`` runs of the run record 'Port buffers kept
through every repair'. The block is not signed off: the top's own cells, its die area
and its aspect miss their targets, and the project's flat timing misses hold by 2.0 ps
in ``shift`` at FF inside one partition (see the README's Status). The clock
insertion and skew figures below are of these layouts; the figures of the mean clock
arrival, ``scan_clk``, power and static drop that name commit f003b77 are of that
commit's layouts in the frozen outline and have not been read again.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff``, from the
routed databases that the flow leaves in ``build/LEVEL`` (``HANDOFF_SOURCE`` points
it at another copy, which it only reads). It checks every view, and it writes
``MANIFEST`` with the size and SHA-256 of every file, the commit of the checkout and
the checksum of each level's routed DEF, only when all checks pass.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``gds/upstream_deframer.gds``
     - the routed top with its cells and the four partitions merged. The kit has no
       layout for the SRAMs, so the three SRAM cells (``fakeram7_128x64``,
       ``fakeram_256x64``, ``fakeram_256x128``) are empty and must be filled from the
       SRAMs' own layouts.
   * - ``gds/lane_rx.gds``
     - the routed partition
   * - ``lef/upstream_deframer.lef``
     - the top's abstract: size, signal pins with their layers, VDD and VSS pins on
       M8 and M9, and the die obstructed on M1 to M7. M8 and M9 carry no obstruction.
   * - ``lef/lane_rx.lef``
     - the partition's abstract, pins on M3 and M5 and supply pins on M5, the die
       obstructed on M1 to M5
   * - ``lib/upstream_deframer_hi_lo_{ss,tt,ff}.lib``
     - the top's timing view in ``hi`` and ``lo``, whose arcs are equal
   * - ``lib/upstream_deframer_shift_{ss,tt,ff}.lib``
     - the top's timing view in ``shift``
   * - ``lib/lane_rx_hi_lo_{ss,tt,ff}.lib``, ``lib/lane_rx_shift_{ss,tt,ff}.lib``
     - the partition's views, which are those the top was built and signed with in
       ``hi`` and ``lo``
   * - ``verilog/LEVEL.v``, ``verilog/LEVEL.pg.v``
     - the routed netlist, without and with supply connections
   * - ``spef/LEVEL_{ss,tt,ff}.spef``
     - the flow's extraction of the routed level. The kit's extraction rules hold one
       process corner, so the three files are one extraction (hard links).
   * - ``sdc/LEVEL/{hi,lo,shift}.sdc``
     - the constraints of each mode as plain SDC, each file complete in itself
   * - ``scan/LEVEL_chains.txt``
     - the order of every scan chain, its length, inversion parity and lockup latches
   * - ``clock_tree_delays.txt``
     - the clock tree delay of every clock pin in each view, mode and corner

The timing views are written from the routed and extracted layout, one mode and
corner in a session of its own with only that corner's libraries loaded, because a
session with several corners gives the fast view the slow clock-to-output delays.
Their constraints leave out ``set_driving_cell``, which the view would otherwise count
into every arc, since the chip drives each pin itself. The arcs include the block's
5% on-chip variation derate and the SRAMs' 10%, so the chip must not derate the
block's arcs again. The views of ``hi`` and ``lo`` agree byte for byte apart from
the library name, so each is kept once with both modes in its name. The partition's
views hold arcs from both lane sources at its south pins and ``scan_out``, because
its clock mux passes either; the top's constraints of each mode set aside the arcs of
the source that the mode does not use.

Our own constraint files count each port budget from the register nearest the mean
clock arrival, which they find as they are read by calling a procedure of the sign-off
command (``at_mean_arrival``). The chip gets the constraints as the timer holds them
once they are applied to the routed level, so that each budget names its register
(``-reference_pin``) and the files call nothing. Each mode is read into a session
loaded as for the SS view, with the port drivers (``BUFx4_ASAP7_75t_R``) kept and, in
the partition, the other lane source's gate held shut, and written with
``write_sdc``. The registers are therefore picked at SS, whereas the flow picks them
over SS and FF together. At the top the lane clocks reach no register outside the
partitions, so the PHY budgets name no register and count from the lane clock's
edge at the port, as they do in the flow and at sign-off. The written files carry
no comments, and the reasons for their exceptions are given under 'Constraints the
chip must keep' below. The files they were written from are not part of the hand-off.

``make handoff`` checks that each abstract reads in OpenROAD with the routed die's
size and pin count, every signal pin on the die's edge and on the level's pin
layers, the supply pins on their layers, the routing layers obstructed and M8 and M9
free; that each timing view reads in OpenSTA with one cell whose pins are exactly
the abstract's and with setup, hold, clock-to-output and clock tree arcs; that the
clock tree delay of every clock pin falls from SS to TT to FF in every view; and
that each GDS has its level as the only top cell, within the die, with the four
partitions placed and no cell empty but the SRAMs; and that the partition's views of
``hi`` and ``lo`` equal, but for the library name, those the top was built and signed
with.

It also reads each level's constraints in OpenSTA with the hand-off's own netlist,
SPEF and views at SS (for the top, the partition's ``hi_lo`` view, with which the top
was built), each mode in a scene of its own. A file fails if it sources another file
or calls the sign-off command's procedures, if any message comes while it is read (an
unknown command, or an object that matches nothing), or if the worst setup or hold
slack at SS of any mode is more than 5 ps from that of the flow's own constraints of
the mode, timed at SS alone on the routed database in the session that writes the
file. The flow's final report is no reference, because it times both corners in one
session, where the port budgets may count from other registers than at SS alone (on
the layouts of commit a6e4997 the top's ``shift`` hold read +38.1 ps there, against
+33.8 ps at SS alone and +32.5 ps in the written file). On the current layouts the
check gave:

.. list-table::
   :header-rows: 1
   :widths: 22 10 17 17 17 17

   * - level
     - mode
     - setup at SS (ps)
     - flow's constraints
     - hold at SS (ps)
     - flow's constraints
   * - ``upstream_deframer``
     - ``hi``
     - +34.3
     - +34.4
     - +38.1
     - +38.0
   * - ``upstream_deframer``
     - ``lo``
     - +34.3
     - +34.4
     - +38.1
     - +38.0
   * - ``upstream_deframer``
     - ``shift``
     - +128.0
     - +128.0
     - +32.7
     - +34.0
   * - ``lane_rx``
     - ``hi``
     - +182.1
     - +181.7
     - +29.6
     - +29.0
   * - ``lane_rx``
     - ``lo``
     - +182.1
     - +181.7
     - +29.6
     - +29.0
   * - ``lane_rx``
     - ``shift``
     - +751.0
     - +751.0
     - +37.3
     - +37.3

``make handoff-check-bad`` runs the checks on eight bad inputs, each of which must
fail: the router's own abstract of the top (M8 and M9 obstructed), the top's views
against a pin list with a pin changed, views with SS and FF swapped, the top's GDS
with no empty cell allowed, the partition's view at SS against the flow's at FF, and
three sets of the partition's ``hi`` constraints. These are the project's own files,
which call the sign-off command's procedure, the written file with one reference
register renamed, as if it came from another layout, and the written file without its
reference registers, so that every budget counts from the clock edge at the port (the
partition's worst hold at SS then falls from +29.0 to -151.4 ps).

On the current layouts (the MANIFEST gives the checksum of each routed DEF),
``make handoff`` in a checkout of commit cd87e03, reading the second sign-off run's
build folder (``HANDOFF_SOURCE``) beside that run, built and checked every view and
wrote 35 files; its MANIFEST names commit cd87e03. ``make handoff-check-bad`` saw all
eight bad inputs fail on the layouts of commit a6e4997, whose partition is the same
and whose top differs by the ECO stage of commit cd87e03 (its slew repair resized
four cells and added four buffers). The GDS files are the flow's own,
and no DRC or LVS was run on them here. The SPEF files are the flow's extraction, not
the sign-off command's, which adds its own via resistances.

Placement
---------

Both copies are placed unrotated (R0). The abstract declares no symmetry, and every
figure here is for R0. They stand side by side along the PHY, port 0 to the west, so
that each south edge faces its port's PHY and each north edge the PLL,
the MAC and the packet buffer:

.. list-table::
   :header-rows: 1
   :widths: 14 34 16 36

   * - edge
     - pins
     - layer
     - faces
   * - south
     - ``phyN_data``, ``phyN_valid``, ``lane_hiN``, ``lane_loN``, ``lane_rst_nN``,
       ``phyN_cdr_rst``, lane N at x = 105.7 to 123.3 um (lane 0), 186.2 to 203.8,
       266.6 to 284.1 and 346.9 to 364.5 um
     - M3
     - the PHY of the port, each lane under its partition
   * - north
     - ``dba_*`` at x = 210.9 to 217.3 um
     - M5
     - the MAC (DBA engine), on the far side of the MAC's own logic
   * - north
     - ``core_clk``, ``core_rst_n``, ``scan_clk`` at x = 235.4 to 235.6 um
     - M5
     - the PLL and the test clock
   * - north
     - ``egr_*`` at x = 273.9 to 288.5 um
     - M5
     - the packet buffer, adjacent
   * - west
     - ``ring_*``, ``ring_clk``, ``ring_rst_n`` at y = 85.2 to 88.5 um
     - M4
     - the configuration controller (port 0), or the channel to port 0 (port 1)
   * - west
     - ``scan_in[39:0]``, ``scan_en``, ``scan_mode`` at y = 123.2 to 127.1 um
     - M4
     - the test controller, or port 0's ``scan_out``
   * - east
     - ``scan_out[39:0]`` at y = 123.2 to 126.9 um
     - M4
     - port 1's ``scan_in``, or the chip's scan outputs

Pin coordinates are the pin centres in the block's own frame, origin at its
south-west corner. Port 1's ring and scan inputs face port 0's east edge, so the
channel between the two copies carries the ring from port 0 to port 1 and the joined
scan chains. A channel of 27.608 um puts port 1's origin exactly 500 um east of
port 0's, so that the two supply meshes stay on one 12.5 um grid (see Power).

Clocks
------

All clocks enter as scalar ports, and each is its own clock: ``core_clk`` (1.0 GHz,
PLL), ``lane_hiN`` (311.04 MHz) and ``lane_loN`` (77.76 MHz) for each lane from the
PHY, ``ring_clk`` (100 MHz, controller) and ``scan_clk`` (100 MHz, test, used only
while ``scan_mode`` is high). They are asynchronous to each other, and the block has
no generated clocks. Both lane clocks of a lane must run during every reset of the lane
and whenever its rate may change, whichever rate it runs at. The lane's clock mux keeps
its enable flops on both sources, and the LO side's enables are reset only by edges of
``lane_loN``, so a lane whose ``lane_loN`` stood still through its reset may never reach
HI either.

The insertion delay inside the block was read with the 5% derate and a BUFx4 driving
each clock port, to every register and SRAM, partitions included:

.. list-table::
   :header-rows: 1
   :widths: 14 12 16 22 12 24

   * - clock
     - mode
     - SS (ps)
     - FF (ps)
     - cap (ps)
     - chip tree may add at SS (ps)
   * - ``core_clk``
     - hi, lo
     - 393.2
     - not read
     - 560
     - 166.8
   * - ``lane_hi0`` to ``lane_hi3``
     - hi
     - 296.8, 322.6, 329.5, 298.9
     - not read
     - 400
     - 103.2, 77.4, 70.5, 101.1
   * - ``lane_lo0`` to ``lane_lo3``
     - lo
     - 300.5, 327.2, 326.0, 301.6
     - not read
     - 400
     - 99.5, 72.8, 74.0, 98.4
   * - ``ring_clk``
     - hi, lo
     - 165.6 (top's flow report)
     - 103.2
     - none
     -
   * - ``scan_clk``
     - shift
     - 386.9 (mean)
     - 227.6 (mean)
     - none
     -

The SS figures of ``core_clk`` and the lane clocks are from the project's flat check
of insertion and skew (``make check-insertion``) on the layouts of commit cd87e03.
The FF figures of those clocks were not read on these layouts. The ``ring_clk`` and
``scan_clk`` rows are of commit f003b77's layouts: ``ring_clk`` from the routed
levels' own clock reports, ``scan_clk`` the clock arrival at the register nearest the
mean over all registers, from that commit's top sign-off run (284.2 ps at TT).
``clock_tree_delays.txt`` in the hand-off gives the views' own clock tree arcs for
every mode and corner, without a driving cell.

The caps are those of the specification: 560 ps for ``core_clk``, to match the packet
buffer's and the DBA engine's trees, and 400 ps for each lane clock with its mux, as
the PHY budget assumes. The last column is what the chip's tree may add from its
balance point (the PLL's distribution, or the PHY's clock output) to the block's pin,
at SS with the same derate and a drive at the pin no weaker than a BUFx4. A weaker
drive at the pin adds its own delay inside that allowance.

Skew inside the block is 39.9 ps on ``core_clk`` across the hierarchy (at most 100 ps)
and 6.6 ps on each lane clock after its mux (at most 80 ps), from the same flat check.
The port budgets count from the mean clock arrival at the block's registers, which on
commit f003b77's layouts was 335.5 ps after the ``core_clk`` pin at SS (251.2 ps at TT,
205.2 ps at FF) and 157.5 ps after the ``ring_clk`` pin at SS, from that commit's top
sign-off run; ``clock_tree_delays.txt`` gives the views' figures of these layouts. The chip should
clock the DBA engine's and the packet buffer's registers at that mean arrival, or the
budgets below shift by the difference. The views carry the trees as clock tree arcs:
``core_clk`` reads 301.2 to 360.7 ps at SS and zero input slew there, below the flat
figure because no BUFx4 drives the pin.

Each lane's ``lane_clock_mux`` stands at the partition's south edge beside its clock
pins. It gates each source with a clock gate whose enable two flops move on that
source's falling edge, and enables a source only after the other's enable has been
seen low, so the output never shows a phase under 1.6 ns. A switch stops the lane
clock for at most 50 ns (up to 33.5 ns in the rate-switch simulations of the
partition and of the routed top). The HI half period is 1,607.5 ps, only 7.5 ps above
that floor. The mux adds +4.9 ps of duty error at SS (+0.6 ps at FF), from the
partition's clock report, and the rate-switch simulation of the routed top read a
shortest phase of 1.6007 ns at SS with ideal clocks at the block's pins (run record
'Port buffers kept through every repair'). The chip therefore has about 0.7 ps left
for the duty distortion of each ``lane_hiN`` at
the pin, the PHY's and its own wire's together: the low phase at the pin must not be
shorter than the high phase by more than that. The route from the PHY to ``lane_hiN``
should use buffers with matched rise and fall and be checked for duty distortion at SS
and FF.

Resets
------

All resets are active low and are released through a two-stage ``reset_sync`` in each
clock domain they reach, so each can come from a chip reset without synchronizers of
its own. A reset asserts without a clock in the domains that it resets as a whole,
and through the synchronizer in a domain that keeps running. Each reset must be held
low for at least 200 ns while all clocks run. That covers three LO cycles, a clock
switch in progress (50 ns at most) and the synchronizers of every domain that the
reset reaches. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect when asserted alone
   * - ``core_rst_n``
     - Resets the core domain, the registers included, and both halves of every crossing
       into it, so each lane's grant queue, FIFO and syndrome handshake are emptied and
       the lane logic restarts. Open windows are abandoned, and bytes of open SDUs are
       never sent. After the release the context banks are written closed (256 core
       cycles), and only then do ``STATUS`` bit 4, ``lane_ready`` and ``dba_ready`` rise.
   * - ``lane_rst_nN``
     - Resets lane N's domain, its clock mux (to HI) and both halves of its crossings.
       Its queued descriptors and open window are abandoned, the core side records a
       loss on lane N, drops its partly received codeword and ends its open SDUs with
       ``egr_error``. The other lanes go on undisturbed.
   * - ``ring_rst_n``
     - Resets the ring node and both halves of its register crossing. A request in
       progress is carried out entirely or not at all, and gets no response. Register
       values are kept.

``phyN_cdr_rst`` is low while its lane is in reset, from the first rising edge of the
lane clock after a lane or core reset asserts until the first window after the reset
closes, and it changes only at rising lane clock edges.

At power-up we expect this order:

1. Supplies up, ``scan_mode`` and ``scan_en`` low, every reset low.
2. Start ``core_clk``, ``ring_clk`` and both lane clocks of every lane, and keep every
   reset low for at least 200 ns after all of them run.
3. Release the resets in any order. A domain leaves reset two of its clock cycles
   after the release, and a crossing when both its sides have.
4. Poll ``STATUS`` over the ring until bit 4 and bits 3:0 are set, set each lane's
   ``DELIMITER``, ``THRESHOLD`` and ``SEARCH_WORDS``, set ``RATE``, enable the lanes in
   ``CONTROL``, and only then let the DBA engine send grants.

Register ring and rate switch
-----------------------------

The ring carries 16-bit words and a frame flag in ``ring_clk``, in frames of three
words (header, address, data), with a 4.5 ns budget in and out. A node serves a
request whose hop count is 0 and passes others on with the count one lower, two ring
cycles after arrival, so the chip can put both copies on one ring (port 0 at hop 0,
port 1 at hop 1, with port 0's ``ring_out`` wired to port 1's ``ring_in``). The
controller keeps one request outstanding at each node, and a write has taken effect
in ``core_clk`` before its response leaves the node. The two budgets of a direct
connection add up to 9 ns of the 10 ns period, but the real arcs leave far more: at SS
``ring_out_data`` has a clock-to-output of at most 765.3 ps and ``ring_in_data`` a setup
of at most 650.1 ps (``hi_lo`` view, zero input slew and no load). Timed through the
views, the wire between the copies may take several nanoseconds.

A lane's rate is changed in service by a write to its bit of ``RATE`` (1 for HI).
These rules hold:

- A burst takes the rate that ``RATE`` gives its lane in the cycle in which its first
  grant word is accepted, so every burst whose first word is accepted after the
  write's response has left the node takes the new rate. A grant accepted in the
  cycle of the write takes the old rate.
- The DBA engine must start the first window at the new rate at least 100 ns (32 HI
  words) after the previous burst of that lane ends. A burst that starts less than
  27 HI words after a HI window, or 22 after a LO window, is refused and counted in
  ``BURSTS_LOST`` as a loss of its ONU, so an SDU of that ONU that it would have
  continued ends with ``egr_error``. Between those figures and 32 a burst can be
  refused, delivered or lost.
- The lane switches in that gap, even while ``phyN_cdr_rst`` is still high. Its clock
  stops for at most 50 ns, during which no PHY word is taken, and the lane reloads
  its frame time from the core's timer before it opens the next window. A CDR reset
  that the switch overlaps lasts through the stop.
- The first burst at the new rate needs a preamble of at least 64 bits. Bursts at one
  rate keep the shorter gaps given in the interface document (Grant words and
  Upstream burst format).
- A lane at LO should have a ``THRESHOLD`` of 3 or less (interface document,
  Registers).

The rate-switch simulation of the routed top, with the four partitions inside,
switches each lane eight times under burst traffic, each window at the new rate 32 HI
words after the previous window ends, in runs of 37,691 ns (SS) and 39,991 ns (FF) and
passes at both corners: no mux phase under 1.6 ns (1.6007 ns at SS, 1.6034 ns at FF)
and all 32 first bursts after a switch exact (run record 'Port buffers kept through
every repair').

DBA and egress
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 38 16 28

   * - interface
     - ports
     - budget outside the block
     - rule
   * - DBA grants
     - ``dba_data[63:0]``, ``dba_valid``, ``dba_sof`` in, ``dba_ready`` out
     - 550 ps in and out
     - a word passes where ``dba_valid`` and ``dba_ready`` are both high
   * - egress
     - ``egr_data[127:0]``, ``egr_port_id[15:0]``, ``egr_sop``, ``egr_eop``,
       ``egr_bytes[4:0]``, ``egr_error``, ``egr_valid`` out
     - 450 ps out
     - no ready: the packet buffer takes a beat in every cycle with ``egr_valid``

Budgets are in ``core_clk`` and count from the mean clock arrival at the block's
registers (335.5 ps after the pin at SS), with every input driven by a BUFx4 and every
output loaded with 5 fF. The DBA engine sits on the far side of the MAC, hence its
larger budget; the packet buffer is adjacent. ``dba_ready`` is low during core reset
and the context sweep, for the first 1,024 core cycles after each ``dba_sof``, while a
grant word waits to rewrite a grant-table half that a burst of an earlier frame still
reads (until that burst is parsed or its loss recorded, wherever it is), and while a
descriptor waits for room in its lane's grant queue. Egress cannot be
stalled, because the PHY cannot, so the packet buffer must accept one beat a cycle;
the four lanes deliver at most 5 bytes of payload a cycle against 16 a beat. The
formats are in the interface document.

Test
----

There are 40 scan chains (``scan_in[39:0]`` on the west edge, ``scan_out[39:0]`` on the
east edge): chains 0 to 7 belong to the top and chains 8 to 39 to the partitions, eight
for each lane in lane order. Chains are ordered by clock domain and have a lockup latch
where they cross one. In test mode (``scan_mode`` high and static) ``scan_clk`` drives
every scanned register through the core root, the ring root and every lane mux, and
``scan_en`` is timed as an input. Shift runs at 100 MHz with 4.0 ns budgets in and out
of ``scan_in``, ``scan_en`` and ``scan_out``. Because ``scan_en`` is left free in
``shift``, capture at 100 MHz is timed there too; capture at the functional clock rates
is not. The clock mux enable flops of each lane stay on the lane sources and on no
chain.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - chains
     - flops each
     - note
   * - 0 to 7 (top)
     - 3,305
     - chain 7 ends in the ring domain behind one lockup latch
   * - 8 to 39 (partitions)
     - 481 or 482
     - the first chain of each partition (8, 16, 24, 32) holds one lockup latch

Every chain inverts once per flop, because ASAP7's scan flop has only an inverted
output, so the pattern that leaves a chain depends on its length's parity, which
``scan/LEVEL_chains.txt`` gives. The scan shift simulation on the final netlists shifts
a pattern through the partition's eight chains in 642 cycles and through all 40 chains
of the top in 3,465 cycles, and both passed on one simulator thread in the clean
``make signoff`` (the top's in 5 s). The slow shifts of earlier runs came from the
testbench's copies of the cell models, in which the scan flops' inverted input copies
were driven twice (run record 'Stream queue timing, the top's surviving mutants and the
scan shift's models').

At chip level the two copies' chains can be joined across the channel, each of port 0's
``scan_out[k]`` to port 1's ``scan_in[k]``. That gives 40 chip chains with 6,610 shift
cycles, limited by the top's chains. Kept apart, the 80 chains shift in 3,305 cycles.
Where the chip has fewer scan pins, the partition chains are the ones to join with
each other (six of them make up to 2,892 flops), which keeps the shift at 3,305
cycles, but that needs wires from the east edge back to the west edge. Each joint
between the copies should have a lockup latch clocked by the chip's ``scan_clk`` on the
port 0 side, because each copy takes ``scan_clk`` at its own insertion (364.5 to
670.0 ps inside the block at SS on the ``shift`` view).

Power
-----

The block takes VDD and VSS on M9, through straps 1.6 um wide at a 12.5 um pitch,
upright across the whole height (y = 2.151 to 222.759 um): VSS centred at x = 6.08 +
12.5k um (k = 0 to 37) and VDD at x = 9.28 + 12.5k um (k = 0 to 36). The M8 straps below
them run across at the same pitch: VSS centred at y = 7.16 + 12.5k um (k = 0 to 17) and
VDD at y = 10.36 + 12.5k um (k = 0 to 16). Both layers are power pins in the abstract,
and the abstract has no obstruction on either. The chip's mesh over the block must be
these straps: a chip strap on M8 or M9 over the block must lie on one of the block's
straps of the same net or stay off the block. The abstract leaves M8 and M9 free of
obstructions so that the chip's mesh can join the straps, not for the chip's signals,
which should stay off the block on those layers too. With port 1's origin 500 um east of
port 0's, one chip grid serves both.

The static drop limit of 2% per rail counts from the bump points on M9 and is shared
between the levels: 0.4% in the partition, measured from its M5 pins, and 1.6% at the
top. The drop of the package and bumps themselves is the chip's. The SRAM groups draw up
to 3.4 W/mm2 (2, 3 and 5 mW for the 128x64, 256x64 and 256x128 SRAMs), so the chip's
bumps over them should be no farther apart than 25 um on each rail. The SRAM groups
occupy y = 134.5 to 218.5 um over x = 78.7 to 175.8 um and x = 239.5 to 336.6 um.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - figure
     - VDD
     - VSS
     - source
   * - partition drop (share 0.4%)
     - 0.30%
     - 0.24%
     - sign-off ``ir`` of the partition
   * - top drop (share 1.6%)
     - 0.76%
     - 0.77%
     - sign-off ``ir`` of the top
   * - sum (limit 2%)
     - 1.07%
     - 1.01%
     - ``make check-ir-sum``

The figures are estimates from the sign-off runs on commit f003b77's layouts (the
frozen outline), not read again on the current ones, at 0.7 V with
the power of the sustained workload, and with every M9 strap held at the supply over its
whole length, as the sign-off command feeds a grid by default. Bump points 25 um apart
add the M9 straps' own drop between the bumps, which has not been analysed, so the top's
share holds only for that ideal feed. The block's power in the sustained workload (four
lanes at HI, mode ``hi``, TT) was 152.6 mW in commit f003b77's top sign-off run. Of it,
88.0 mW is counted as macros: the four partitions at 3.53 mW each from their own run,
and the twelve SRAMs at 73.9 mW, which is the 33.9 mW that their typical views give
for the workload plus the 40 mW that the specification's limits set for them for the
static drop.

Constraints the chip must keep
------------------------------

Timed through the views, the block's own paths are inside the arcs, and the chip adds
only its constraints at the block's pins. Timed flat, with the netlists and SPEF of both
levels, the chip must carry the block's exceptions. Each of these is in
``sdc/upstream_deframer`` or ``sdc/lane_rx``, whose written files carry no comments,
so the reasons are given here:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - exception
     - reason
   * - ``hi`` and ``lo``: ``scan_mode``, ``scan_en``, ``scan_in`` and ``scan_clk`` held at 0
       by case analysis; ``shift``: ``scan_mode`` at 1
     - test mode is static. In operation nothing shifts and ``scan_clk`` reaches only the
       root muxes' test inputs; in shift it drives every register.
   * - both lane sources of every lane defined as clocks in every mode
     - the mux's enable flops run on the raw sources in every mode. In each partition,
       case analysis on the other source's gate enable passes only the mode's lane clock.
   * - PHY inputs to the idle lane source, and the idle source to ``phyN_cdr_rst``: at most
       12.86 ns (``lane_loN`` in ``hi`` and ``shift``, ``lane_hiN`` in ``lo``)
     - the partition views carry arcs from both sources at the south pins, but the idle
       source's gate is shut for the whole mode, so no path runs through those arcs
   * - raw resets: at most 3 ns, ignoring clock latency, and no hold check
     - asserted asynchronously for 200 ns at least and released through each domain's
       ``reset_sync``; 3 ns is under one HI lane period
   * - ``ring_clk`` and ``core_clk`` each way: at most 1.0 ns, no hold check
     - ring requests and acknowledges cross as toggles through synchronizers, with the
       request's words held stable
   * - each lane: ``core_clk`` and each lane source each way at most 1.0 ns, the two lane
       sources each way at most 3.215 ns, no hold check
     - Gray pointers and toggle handshakes; the bound keeps a pointer or held word settled
       before the far side samples it. The mux's enables cross through two flops of the
       other source.
   * - delimiter settings into the partitions (``cfg_delimiter``, ``cfg_threshold``,
       ``cfg_search_words``): at most 3 ns
     - they change only while the lane is disabled and none of its windows can open
   * - ``hi`` and ``lo``: ``scan_out`` with a 50 ps output delay against ``core_clk``
       (``ring_clk`` for ``scan_out[7]``)
     - the chains' last flops keep toggling with the logic, and nothing reads ``scan_out``
       in operation
   * - ``shift``: the partitions' ``scan_out`` to the top's at most 10 ns
     - the partition views are written in the functional modes, where a chain's last flop
       is on a lane source; in shift it runs on ``scan_clk``
   * - SRAM cells derated by 10% instead of 5%
     - the kit's SRAM views are typical only
   * - uncertainty: 30 ps setup on ``core_clk``, 3% of the period on the lane clocks,
       100 ps on ``ring_clk`` and ``scan_clk``, 10 ps hold on all
     - the specification's margins, which the sign-off used

The bounds on the crossings are ``set_max_delay`` with ``-ignore_clock_latency``. The
chip must not make these clocks exclusive or asynchronous with ``set_clock_groups``, or
cut the crossings with false paths, because either removes the bound that the
synchronizers rely on. Timed through the views, the chip keeps the third row at the PHY
pins, since the views carry setup and hold arcs from both lane sources there. The
views leave out exceptions given with ``-through`` or ``-to``, so their arcs at those pins
are tighter than the block's own constraints, never looser.

Estimates
---------

These figures rest on models that are not the final ones:

- The kit's SRAM views are typical only. Every SRAM delay at SS and FF, and so every
  slack, insertion delay and view arc through an SRAM, takes the typical delay with a
  10% derate. The SRAMs' power for the static drop is the fixed 2, 3 and 5 mW, not a
  figure of the workload, and they have no layout.
- The top's sign-off, its flow reports and its timing views see the partitions
  through their abstracts and timing views. Only the project's flat checks read both
  netlists together: flat timing passes in every mode and corner (in ``hi`` and ``lo``
  setup +23.0 ps at SS and hold +12.4 ps at FF, in ``shift`` hold +39.5 ps at SS and
  +12.4 ps at FF), and the insertion figures above at SS are flat.
- A lane clock's insertion at FF adds the two levels' reports.
- The drop figures hold the M9 straps at the supply along their whole length.
