Mutants of the decoder and the reassembly
=========================================

The top's mutants run on the fourth pass left six survivors. Three of them lie in the
decoder and the reassembly, and this record covers those. One now fails the bench, and
the other two change nothing that any allowed input can show. The three in
``burst_window.sv`` are not treated here.

Slot release of the corrector
-----------------------------

The mutant inverts ``step_index == codeword_end`` where the corrector releases lane 1's
codeword slot (``chien_forney.sv`` line 248). The slot is then released at every step of
a codeword but its last, from the first step on, so it is free while the corrector still
reads it. A codeword that comes for that slot during the read takes it, the next release
pulse frees it again, and its token then waits for a slot that never becomes ready.

No run had ever dropped a codeword for want of a slot. Every codeword of the stress run
carries errors, so the lane's two-entry syndrome queue fills before its four slots do, and
all 16 drops of that run were at the queue. A probe on the buffers saw 16 rejections at
the queue and no first entry dropped at a taken slot, in any of the twelve runs.

The stress run now ends with three frames of empty bursts, one short codeword each, 90
cycles apart on every lane. The corrector spends 28 cycles on a codeword with its burst
marker, so the four lanes fall 22 cycles further behind with each burst. A lane's first
drop therefore comes while the codeword that holds the slot is being read, since the read
takes 27 cycles. Two errored codewords at the start of each frame hold every lane behind
the solver and shorten the build-up. The two lanes served last in the corrector's round
run out of slots first, and the lane that starts first is served first, so the lead goes
to lanes 3, 1 and 3 and the second and third frames reach all four lanes. With a probe on
the buffers and the corrector, 20 seeds of the run all gave every lane at least one drop
inside the read of its slot. The bench reads back ``CW_DROPPED``, requires at least one
drop on each lane and the same advance of ``LOSS_COUNT``, and each frame ends with one SDU
per lane, after a drain, which must leave.

On the mutant the stress run now stops egress::

    fail run/test=stress,seed=6: BENCH FAIL lane 0 BURSTS reads 84, expected 108, after:
        note: 4, 6, 8 and 4 codewords dropped for want of a slot in the slot frames
    BENCH FAIL egress: Port-ID 242: SDU 653 (lane 1, 8 bytes, allowed good ) never left

The same inversion on lane 0, 2 or 3 alone fails the run as well. A first version of the
frames used clean codewords with SDUs at 103 cycles. Its drops fell on one or two lanes,
never on lane 1 for seed 6, and the sign-off's mutant survived it.

Two that no input reaches
-------------------------

``pend_create`` stuck at 1 in ``!pend_create`` (``reassembly_lane.sv`` line 245, lane 2)
makes ``part_count`` take ``total - 4`` whenever ``total`` is 4 or more, where the design
takes 0 when the step ends the fragment with no deferred last beat. ``total`` is
``part_count`` plus the step's word count. A parser step carries at most two payload
words and ``part_count`` is at most 3, so ``total`` is at most 5. At 4 both give 0, and at
5 the step always defers a beat, so both give 1. Only totals of 6 or 7 would differ, so
the mutant is equivalent in every reachable state, although the sign-off's proof did not
finish within its time. Eleven of the twelve runs ended fragments at totals of 4 and of 5
(the sustained run 67 and 33 times), and no step of any run carried three words.

``rows_done`` stuck at 0 (``header_parser.sv`` line 384, lane 0) only matters where a slot
needs a row after the burst's last allocation has ended. The FS burst is ``2 + sum(words)``
words long and even, as the interface document's section on grant words requires, and the
grant manager takes the descriptor's length from the same words that it writes into the
rows. The last allocation therefore ends on the first word of the burst's final entry,
and the trailer is its second word, which takes no slot. A burst whose allocations hold no
words is one entry of header and trailer, again without a slot. An odd FS burst would leave
a word after the last allocation, and the parser of lane 0 would then wait for a row
forever, but the interface does not allow one. A probe on the parsers found no read of the
register that could change a step, in any run.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - before
     - after
   * - mutants, all drawn
     - 28 of 30
     - 29 of 30 (1 proved equivalent)
   * - mutants, control
     - 16 of 20
     - 16 of 20 (2 proved equivalent)
   * - line coverage
     - 2,178 of 2,210
     - 2,182 of 2,210
   * - branch coverage
     - 768 of 790
     - 774 of 790
   * - stress run, simulated time
     - 20 us
     - 27 us
   * - sign-off ``bench``, twelve runs with four jobs
     - 157 s
     - 135 s

The mutant figures before are those of the fourth pass, and the coverage before was
measured at commit 8008670. The bench times are wall times on a shared machine, and the
build takes most of them. The new lines and branches are the buffer's drop of a codeword
at a taken slot and of its later entries, and arms of the parser's slot choice that only
bursts without allocated words reach. The bench passes at both levels, and the latency simulation,
which builds the bench's packages, gives 118 and 92 cycles as before. The bench was not
run on the netlists (``gatesim``), because this work built no netlist.
