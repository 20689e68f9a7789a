Design review
=============

The plan was reviewed against the requirements alone by reviewers who had no part
in writing it, each working concrete cases through it. Every finding below changed
the specification. The last column names the test or run that covers it, and says
so plainly where that test does not exist yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - core_clk trees planned at 530 ps reach about 556 ps at SS with the 5% derate, and the port's BUFx4 driver takes them past the 560 ps cap.
     - high
     - Trees planned at 480 ps before derate (300 ps to a partition pin, 180 ps inside), lanes at 350 ps with the mux, read at SS with derate and driver.
     - insertion and skew check on the routed databases, hi and lo (``make check-insertion``)
   * - R2
     - An SDU ends in word 4 of a codeword with 17 errors. Its EOP leaves near cycle 86, but the flag is known near cycle 107, so the SDU leaves good.
     - high
     - Each fragment's last beat is held until the flag of the codeword that completed it.
     - bench run ``test=errors``
   * - R3
     - A silent ONU's burst is missed, and the parser applies its allocations to the next burst of the lane.
     - high
     - Burst-start entries carry the grant-table row, and a window that closes without a delimiter writes a lost entry.
     - bench run ``test=loss``
   * - R4
     - A rate switch in mid-frame leaves the lane's frame counter 70 to 160 ns late after eight switches, so the first burst after a switch is missed.
     - high
     - Descriptors carry their rate, the DBA engine leaves 100 ns before a window at the other rate and the lane switches in that gap, and frame time is a core_clk timer that the lane reloads from after each switch.
     - bench run ``test=rate``, where every window's delimiter is as early as the counter's tolerance allows, and the rate-switch netlist simulation (``make sim-rate-switch``)
   * - R5
     - A zero-syndrome codeword is dispatched before its last entries reach the buffer, and the corrector reads the slot's previous codeword.
     - high
     - A slot is full only when its last entry is written, and the corrector reads only full slots.
     - bench run ``test=errors`` (aligned lanes, short last codewords)
   * - R6
     - A clean short codeword at a burst's end skips the solver and reaches the parser before the errored codeword ahead of it.
     - high
     - Codewords of one lane reach the corrector in arrival order.
     - bench run ``test=errors`` (aligned lanes, short last codewords)
   * - R7
     - core_rst_n alone resets only the core halves of the crossings, so FIFO words and syndromes are replayed.
     - high
     - Both halves of every crossing reset together, valid and ready stay low until both are out of reset, and every reset lasts at least 200 ns.
     - bench runs ``test=reset_lane``, ``test=reset_core`` (a core reset, then a reset of everything) and
       ``test=reset_ring``, and the directed run ``test=reset_all``
   * - R8
     - The latency figure was not defined for bytes that wait for a later codeword, and the FIFO read port is invisible to the bench.
     - high
     - The figure ends at the last beat that the codeword completes, and the project's latency simulation watches the FIFO read port.
     - ``make sim-latency``: 120 cycles at t = 16 for codewords of short SDUs on one bank, 95 at t = 8
   * - R9
     - A HEC failure drops an SDU's last fragment, and the next SDU of that Port-ID is appended to it without an error.
     - medium
     - A loss epoch per lane, stored by each context with its fragment. A fragment that finds a loss of its ONU, or of the whole lane, recorded since then, or eight advances of the epoch, ends the SDU with ``egr_error``. R23 replaces the epoch with loss marks by owner.
     - bench run ``test=loss``
   * - R10
     - In shift mode ring_clk had no test mux, and the lane mux's enable flops were unclocked.
     - medium
     - Test mux on the ring_clk root. The enable flops stay off the chains, and the shift constraints define the lane sources.
     - scan shift simulation through all 40 chains (``make scan-shift``), sign-off ``constrained`` in shift
   * - R11
     - The top's units come to about 106,000 cells at the first synthesis against the 20,000 estimate (decoder about 42,000, reassembly about 45,000).
     - medium
     - Every unit is counted at the first synthesis and ``GRANT_DEPTH`` is set to 16. The function is not cut. The top's limit is 40,000 cells, which the top misses (about 105,600). Open, on the pending list.
     - run record 'First synthesis: cells by unit', sign-off ``size``
   * - R12
     - The SRAM groups draw 3.4 to 5.5 W/mm2, so bumps 50 um apart give about 2.8% drop.
     - medium
     - 0.4% in the partition and 1.6% at the top; an M8 and M9 mesh at 12.5 um with M7 every 6.4 um and M6 every 5.4 um down to the SRAMs' straps.
     - sign-off ``ir`` at each level and the IR sum check (``make check-ir-sum``)
   * - R13
     - The HI half period is only 7.5 ps above the 1.6 ns phase floor, and a gate can distort the duty cycle by 8 to 17 ps.
     - medium
     - Mux cells with matched rise and fall and a light load, and the duty distortion read from the timer at SS and FF.
     - rate-switch simulation (``make sim-rate-switch``) and the duty error of the mux output in the partition's clock report
   * - R14
     - The mux's enable flops are clocked ahead of the mux and read as lane skew far over 80 ps.
     - medium
     - Lane skew is read over the registers after the mux, and the enable flops' half-cycle paths are timed.
     - insertion and skew check (``make check-insertion``), sign-off ``slack``
   * - R15
     - Short errored bursts on all four lanes exceed the solver's two codewords per 80 cycles.
     - medium
     - The lossless spacing is specified. A codeword with no free slot is dropped, counted, and its SDUs end with ``egr_error``.
     - bench run ``test=stress``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R16
     - An uncorrectable codeword in the middle of a long SDU is ignored when the codeword of its EOP beat is clean.
     - high
     - ``egr_error`` follows the OR of the flags of every codeword that carried the SDU, kept in the context across fragments as its discarding state.
     - bench run ``test=errors``
   * - R17
     - A silent ONU advances its lane's loss count, so fragmented SDUs of every other ONU on the lane end with ``egr_error``.
     - medium
     - Each parser records which ONU each loss reached, as named by the grant of the burst that it cut, or the whole lane for a lane reset, and merges a run of losses with no fragment start between them into one epoch value. A fragment ends its open SDU for a loss of its own ONU or of the whole lane since the epoch in its context row, or when the lane's epoch has advanced eight times since, which losses of silent ONUs that alternate with other ONUs' fragments can cause. R23 and R24 replace the epoch with loss marks by owner.
     - reassembly unit bench, case ``onu_loss``, and the directed bench run ``test=silent_onu`` (``make bench-directed``)
   * - R18
     - Port-IDs that differ only in bits 15:10 share a context and are joined silently.
     - high
     - The block serves Port-IDs 0 to 1023. Frames with a higher Port-ID (other than idle) are dropped and counted.
     - bench run ``test=loss``
   * - R19
     - A lane reset between the bursts of a fragmented SDU discards the queued descriptor without recording a loss.
     - high
     - The core side records a loss for every lane reset before it takes the lane's next codeword.
     - bench run ``test=reset_lane``
   * - R20
     - Fragment contexts survive a core reset, and random power-up contents make a new SDU a continuation.
     - high
     - Every row of every bank is written closed after each core reset, before the core reports ready.
     - bench run ``test=reset_core`` (a core reset, then a reset of everything), from a random start in gate
       simulation
   * - R21
     - A codeword of 13 short SDUs holds 13 EOP beats until the flag at cycle 109, and the last leaves at about 124.
     - medium
     - The corrector counts roots at 16 positions a cycle ahead of the correction, so the flag is known by entry 16.
     - ``make sim-latency``: 116 cycles at t = 16 for short SDUs and 120 with their Port-IDs on one bank, with the hold pool of six entries that takes the later beats of a pooled Port-ID, its head sent to the crossbar beside the lanes, a fragment's beats taken at one a cycle and a five-entry bank egress queue
   * - R22
     - A burst-start or lost marker carries the descriptor's rate and ``fs_words`` across the lane FIFO, and no unit at the top reads them (two mutant survivors in the codeword packer).
     - low
     - None needed. The header parser takes a burst's length from its grant-table rows and each codeword's rate from the codeword's own tag. The fields cost the packer 17 flops and their selects in each partition, and the packer can drop them.
     - mutant survivors in the run record 'Bench checks for the lane units' surviving mutants'; no test, since nothing reads the fields

The reviewers found the partition size, the top's height, the partition's pin
room, the SRAM read timing, the port budgets with registers at the pins and the
decoder's rates sound.

Loss check
----------

The loss epoch of R9 and R17 failed the two cases below, both of which the line can
produce, and was replaced by loss marks on the context rows, as the specification's
Parsing and reassembly section describes.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R23
     - ONU A's SDU has a fragment in one burst and the rest in a later one. Between them, eight windows of a silent ONU B close without a delimiter, each followed by a burst of ONU X that starts a fragment. Each of B's losses takes a new epoch value, so after the eighth the banks' lap scan ends A's open SDU with ``egr_error``, although no loss reached A, and A's next fragment is discarded up to its LF. An SDU of X that is open while the windows pass ends in the same way.
     - high
     - Loss marks by owner. Each row keeps in flops the lane and ONU-ID of its last fragment and a hit bit. A loss travels as a mark behind its step's beats in its lane's ready queue, one mark a cycle reaches every bank, and it sets the hit bit of the rows of its lane whose owner it reaches. Rows with a pooled beat of that lane are left out, and the youngest such beat carries the mark (``passed``). A first beat at an open row whose hit bit is set ends the SDU. Losses of other ONUs never end an SDU, and there is no lap.
     - directed bench run ``test=loss_others`` (``make bench-directed``), reassembly unit bench cases ``other_losses`` and ``pool_order``, and the reference model's tests of eight and twelve losses of other ONUs
   * - R24
     - One burst of ONU A on lane 0 holds twelve short allocations, each ending in an XGEM header whose HEC fails, while lanes 1 to 3 carry full traffic. Every failure advances lane 0's epoch, so its parser soon waits for the banks' scans to pass the values that it must enter again. The stream queue is shared by the four lanes, so that wait makes it drop items of lanes 1 to 3, and their SDUs end with ``egr_error`` although their bursts were clean.
     - high
     - The loss marks of R23. The parser has no epoch to enter and never waits for the banks. A loss takes a slot of its lane's ready queue, as a beat does, and one cycle of the mark path, which is shared by the four lanes.
     - directed bench runs ``test=hec_storm``, with and without traffic on lanes 1 to 3 (``make bench-directed``), and reassembly unit bench case ``storm``

Top outline
-----------

The loss marks of R23 took the top's cells to 64% of the frozen outline's rows, and
its global route failed there. Two floorplans were reviewed against the requirements
and the plan by reviewers who had no part in them, working from the trial layouts of
the run record 'Top outline for the banks' owner flops': the banks in the die's ends,
and then the frozen floorplan with a wider strip over the partitions, which is the
one kept. The figures of R28 and R29 are of that floorplan's layout at commit 3620c1c;
the layout of commit cd87e03, with the port buffers kept, places the banks' logic east
of their SRAMs instead (the specification's Floorplan section).

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R25
     - The four bank SRAMs in the die's ends, each bank held beside its SRAM while the global placer runs. The regions also take the crossbar's selects, so each end receives the five beats that a bank chooses from (about 790 nets) in place of the one it takes (about 316), and 1,490 nets cross the 21.6 um strip above lane 3, which holds about 1,270 tracks. With the crossbar left free, the crossbar's, the egress arbiter's and the hold pool's paths run from the middle to both ends (traced up to 520 um), and setup misses by 379 ps after the first repair at global route.
     - high
     - None in that floorplan. The banks stay between the lane columns, and the strip over the partitions is widened instead.
     - run record 'Top outline for the banks' owner flops', layouts F and H
   * - R26
     - The wider strip (48.6 um) makes the die 472.392 x 223.830 um, 105,735 um2 against the locked outline goal of 92,982 um2 (+13.7%).
     - high
     - None within the outline. The miss stands on the pending list with its figure.
     - sign-off ``goals``
   * - R27
     - The aspect becomes 2.11 against the requirements' "about 2.4:1". Keeping 2.4 at this height needs 537 um of width and 120,240 um2.
     - medium
     - None. The miss stands on the pending list with its figure.
     - ``make upstream_deframer-check-floorplan`` (top aspect 2.2 to 2.6)
   * - R28
     - No bank's logic stands whole beside its SRAM: the owner flops of banks 2 and 3 lie 170 to 210 um west of their SRAMs' pins, and bank 0's output queue about 90 um east of its SRAM. Bank 3's SRAM address and write-back paths are the top's closest setup paths (-71.9 ps at global route before repair).
     - medium
     - None in this change: the repairs close them (+20.6 ps at global route). Guiding each bank's owner flops into the strip over its SRAM is the next step, which the placement alone does not take.
     - sign-off ``slack``
   * - R29
     - The global route's remaining overflow (335 tracks) lies in the strip over lane 2, on M4 and M2, where the buses of banks 2 and 3 cross; the partitions' north pins on M3 are not the limit.
     - low
     - None: the detailed route ends with no violation.
     - sign-off ``drc``
