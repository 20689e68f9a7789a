Bench checks for the lane units' surviving mutants
==================================================

After the record 'Fourth full pass: latency within budget and the grid under the
SRAMs', the sign-off command's mutants check left ten mutants in the lane units
uncaught, seven in the partition's own run and three in the top's. For each we
worked out what the mutation changes at the block's ports and looked for traffic
that shows it. Each new check was run on a copy of the tree with the mutation made
by hand, where the bench must fail, and on the tree itself, where it must pass. The
RTL was not changed. Four of the ten are caught now. The other six cannot be seen at
the top's ports under any input that the specification allows, for the reasons
given below.

New checks
----------

The rate run puts every window's delimiter as early as the counter's tolerance
allows (3 HI words or 2 LO words after the window's start). Before, only the first
window after a switch did, and a lane that opens its windows late by several words
went unseen.

The core reset run now ends with two directed phases. In the first, each lane gets a
grant of 65,534 words. The descriptor carries the FS length in 16 bits, so the
length wraps to zero and the window must close right after the delimiter. The lane's
next burst starts 20 lane words after that segment and is lost if the window stays
open.

In the second phase, single-word grants are timed to reach lane 0's grant queue in
the cycle in which one of its windows pops, ten times with ten descriptors queued
and six times with two. A descriptor that arrives with a pop must land in the entry
that the pop frees. The aim comes from the RTL's latencies. A window pops five lane
cycles after its last PHY word, and a grant reaches the queue at the third lane edge
after the crossing takes it, which is three core cycles after acceptance. Each trial shifts
the aim by up to two lane cycles, so the case stays covered if a latency moves by a
cycle. In a simulation with probes on the queue, every trial without a shift met its
pop in the same cycle (occupancy 10 and 2).

Results
-------

Each failing line is the first one of the run on the hand-made mutant. The last
column gives the failing run, or the reason in the next section.

.. list-table::
   :header-rows: 1
   :widths: 32 34 34

   * - mutant
     - what it changes at the ports
     - bench on the mutant
   * - ``grant_queue.sv:47``, ``occupied[i] & ~occupied[i+1]`` stuck at 0 in ``g_entry[1].land`` (partition)
     - a descriptor that arrives with a pop at two queued is lost, and a stale entry takes its place
     - core reset run: ``lane 0 BURSTS reads 36, expected 38``
   * - ``grant_queue.sv:47``, ``occupied[9]`` stuck at 0 in ``g_entry[9].land`` (partition)
     - the same at ten queued
     - core reset run: ``lane 0 BURSTS reads 31, expected 38``
   * - ``burst_window.sv:173``, ``head_fs_words == 16'd0`` stuck at 0 (``u_lane2``)
     - a burst of no words frames a codeword of 64 data words, and the window stays open 72 words longer
     - core reset run: ``lane 2 BURSTS reads 10, expected 11``
   * - ``burst_window.sv:137``, ``request_due`` inverted in its hold term (``u_lane3``)
     - the lane asks for a snapshot every other cycle, its time is valid only now and then, and windows open up to 6 HI words late at HI and 24 at LO
     - rate run: ``lane 3 BURSTS reads 16, expected 21``
   * - ``frame_timer.sv:93``, ``hold_word[0]`` inverted (partition)
     - windows open one HI word earlier, within the tolerance
     - not visible (1)
   * - ``frame_timer.sv:77``, ``request_seen`` inverted (partition)
     - snapshots go back to back, within the tolerance
     - not visible (2)
   * - ``codeword_packer.sv:76``, ``pending_fs_words[4]`` inverted (partition)
     - bit 36 of burst-start and burst-lost entries
     - not visible (3)
   * - ``codeword_packer.sv:77``, ``marker_valid`` stuck at 0 as the load of ``pending_rate`` (partition)
     - the rate bit of burst-start and burst-lost entries
     - not visible (3)
   * - ``lane_clock_mux.sv:103``, ``active_lo`` stuck at 1 in ``switch_done`` (partition)
     - nothing in the functional modes
     - not visible (4)
   * - ``burst_window.sv:149``, ``~head_pop`` stuck at 1 in ``considered`` (``u_lane3``)
     - nothing, the term is redundant
     - not visible (5)

The tree itself passes the bench (25 of 25 items) and the top's coverage (lines
98.6%, branches 97.2%).

Mutants that cannot be seen
---------------------------

(1) The snapshot's low bit is inverted, so the lane counter loads one word ahead of
the timer when the snapshot word is even and one behind when it is odd. At a frame
start the snapshot holds word 0, so the counter runs one word ahead for the whole
frame. With probes on lane 0, windows at HI opened between 1.39 and 0.23 words before
their start (RTL 0.37 before to 0.75 after). At LO the openings kept their range (0.30
to 4.31 words after the start in the lo run). The
specification lets the counter stand two HI words from the timer at HI and three at
LO, so every opening stays within what it allows. A delimiter that the specification
guarantees to be found, or to be missed, is found or missed by both.

(2) The frame timer sees a new request in every cycle, so it sends snapshots back to
back, each tagged with the inverse of the request it has seen. The lane reloads its
counter from each of them, about every four lane cycles, which keeps it within the
RTL's own band (counter minus timer after a LO edge -1.52 to -0.21 words, RTL -1.27
to +2.79). After a switch or a reset the lane takes the first snapshot sent after its
clock came back, since the one that waited during the clock stop lands before the
switch is complete and is discarded with it. That snapshot is as fresh as the RTL's.
After a HI to LO switch the time was valid 13 ns sooner, with a counter error of
-2.51 words against -2.25. A window after a switch starts at least 32 words after the
switch begins, and both have valid time by then. Window openings at LO stayed between
2.79 and 4.94 words after their start (RTL -0.08 to 4.61), inside the tolerance.

(3) The codeword buffer carries bits 47:32 and 20:0 of a burst-start or burst-lost
entry to the corrected stream, and does not read the tag's rate bit. Of a marker item
the stream queue reads only the ONU-ID (bits 17:8) and the parser only the row (bits
7:0). The parser hands every item's data to its frame stage, which reads it only for
words that the burst stage marks as valid, and no marker is. The decoder takes each
codeword's rate from ``synd_rate``. So no output of the top depends on the FS length
or the rate of a marker. The partition's ``fifo_data`` and ``fifo_tag`` show both,
but the top's bench cannot see those ports.

(4) With ``active_lo`` stuck at 1, ``switch_done`` towards LO is ``~active_hi``. Both
``active_hi`` and ``active_lo`` are synchronized in the muxed clock, which has no edge
while both gates are shut. HI's enable falls on a HI falling edge, after which no HI
edge passes, and LO's gate opens only after that. The first muxed edges after the
switch are therefore LO edges, which move ``active_hi`` to 0 and ``active_lo`` to 1 at
the same edge. A probe over the rate, lo, errors, loss and reset_lane runs found no
cycle with both low while LO was selected. Only with ``scan_mode`` high, when
``scan_clk`` clocks the muxed domain while the enables change, could ``active_hi``
fall first, and ``scan_mode`` must be low in operation.

(5) ``head_pop`` is high in the cycle after ``head_done``. Every cause of
``head_done`` either writes a marker (a stale or refused descriptor, a window of no
search words, a missed delimiter or a match), so the packer's ``pending`` is high and ``marker_ready`` low in that cycle,
or leaves IDLE (a burst's end). ``considered`` is therefore low whenever ``head_pop``
is high, and the mutant is equivalent. A probe over all twelve runs found no cycle
with ``head_pop`` high and the rest of ``considered`` true.

Found on the way
----------------

The delimiter search counts every window that ends in a searched word, with up to 63
bits taken from the words before it, whether they were searched or not. The
specification counts only windows that lie wholly inside the searched words. With the
``request_due`` mutant, delimiters that began up to 1.5 words before the window's
first searched word were still found, at both rates. The RTL is frozen and was not
changed, and no bench check was added, since it would fail on the frozen RTL. This
slack also hides part of that mutant's late openings. It is caught with the rate
run's own seed, and one seed in sixteen misses it.

The first form of the rate run's share drew its random number even where the share
was zero, which changed the traffic of the errors, lo, loss and reset_all runs. The
share now draws only where it is set, and those runs send what they sent before.

Runs
----

The bench was run with ``signoff run signoff/upstream_deframer.toml --only
lock,design,bench`` before and after (commits 8008670 and 9449886). The wall time of
the runs moves with the machine's load, which stood at about 10 during the second
run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - before
     - after
     - note
   * - simulated time, twelve runs
     - 364 us
     - 376 us
     - rate 32 to 34 us, core reset 20 to 30 us
   * - wall time of the runs added up
     - 34.9 s
     - 40.4 s
     - the command notes 40 s as its limit for gate and mutant runs
   * - bench check
     - 143 s
     - 160 s
     - mostly the simulator's build

The mutants check was then run on the final bench at both levels (``--only
mutants``, 4 cores, 11 minutes for the partition and 16 for the top). The draw is
the one of the earlier runs, so the same mutants were judged. The figures before are
those of the last runs of the check, which left the same ten survivors (the top's are
in the record 'Fourth full pass: latency within budget and the grid under the SRAMs').
The check was not run again on commit 8008670.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - level, draw
     - before
     - after
     - survivors after
   * - partition, all
     - 28 of 30
     - 28 of 30
     - ``hold_word[0]`` (1), ``pending_fs_words[4]`` (3)
   * - partition, control
     - 15 of 20
     - 17 of 20
     - ``request_seen`` (2), ``pending_rate`` load (3), ``active_lo`` (4)
   * - top, all
     - 28 of 30
     - 28 of 30
     - ``pend_create`` in ``reassembly_lane.sv`` and ``step_index == codeword_end`` in ``chien_forney.sv``, outside the lane units
   * - top, control
     - 16 of 20
     - 18 of 20
     - ``~head_pop`` (5), and ``rows_done`` in ``header_parser.sv``, outside the lane units

::

    PASS  mutants      2 of 2 items passed, 644 s     (lane_rx: 93.333 % all, 85 % control)
    PASS  mutants      2 of 2 items passed, 967 s     (upstream_deframer: 93.333 % all, 90 % control)

Gate-level simulation of the new phases was not run. The grant queue trials rely on
the netlists keeping the RTL's cycle latencies, which the sign-off command's
``gatesim`` check will show.
