.. ----------------------------------------------------------------------
.. verification.rst
.. Frevo-TNR testbench and test plan
.. ----------------------------------------------------------------------

==============================
Frevo-TNR Verification Plan
==============================

1. Testbench
============

The testbench ``tb_frevo_tnr`` holds one instance of ``frevo_tnr`` at its
default parameters and drives every port through models of its neighbours: a
decoder, a memory fetcher, an output sink and an AHB-Lite host. It was written
from the Frevo-TNR Block Specification and the Frevo-TNR Interface
Specification alone. The expected data come from the Python reference model as
case files in ``tests/cases``, whose format is given in the Frevo-TNR Testbench
Cases. The testbench compares every output pixel, the frame count and vector
signature of every frame, the status bits and the port protocol, and measures
the block rate.

``clk`` runs at the period given by ``+period_ns`` (1.0 ns) and ``hclk`` at
2.5 ns, so the two clocks are asynchronous in every run. Both resets are
active low. ``rst_n`` is asserted and released between ``clk`` edges, and
``hresetn`` is asserted and released just after a rising edge of ``hclk``.
The scan inputs are held at 0.

The testbench reads ``NUM_PRED`` from the define ``TNR_NUM_PRED``, which the
design's package reads as well, and takes 3 when it is not defined. It uses the
expected files of that ``NUM_PRED``. It overrides no parameter, reads no
signal inside the design and writes no file. The one exception is the
left-loop gap check of section 9, which ``make bench`` binds into the
scheduler and which the sign-off bench leaves out.

The table below lists the files of the testbench.

==============================  ====================================================
File                            Contents
==============================  ====================================================
``tb/tb_frevo_tnr.sv``          Top level: clocks, resets, host sequence, checks
``tb/tb_case_pkg.sv``           Case data, register map, beat and fill layouts
``tb/tb_decoder.sv``            Decoder model
``tb/tb_fetcher.sv``            Fetcher model
``tb/tb_sink.sv``               Output sink and pixel checker
``tb/tb_ahb_master.sv``         AHB-Lite master
``tb/models/*.sv``              Models of the clock gate and the two SRAM macros
``tb/tb_left_loop_check.sv``    Left-loop gap check, bound into the scheduler
``tb/bench.mk``                 Build and runs under Verilator
==============================  ====================================================

2. Models
=========

The decoder, the fetcher and the sink share ``rst_n`` with the core, as the
Block Specification, section 7.1, requires, and restart at the first block of
a frame after it. The table below gives their behaviour.

=============  ================================================================
Model          Behaviour
=============  ================================================================
Decoder        Sends the side-info word of each block and its four beats on
               separate valid/ready streams, frames in order and the extra
               blocks of a frame after it. With ``+gaps=P`` each word and beat
               is offered after a random gap (P percent a cycle). Valid falls
               at once when ``rst_n`` is asserted and rises with its release,
               so a word and a beat are offered in the first cycle after a
               core reset.
Fetcher        Counts credits from its reset and answers each with one beat,
               0, 1 or 2 cycles after the cycle in which ``ref_credit`` is
               high, within the rule of the Interface Specification, section
               2.4 (random, or fixed by ``+fetch_latency``). It builds the
               beats of every frame from the reference frame in the order of
               the Block Specification, section 5.4, always whole frames, and
               fills rows outside the frame with random values. Its release
               can follow the core's by ``+fetch_release`` cycles. In the
               starvation runs it pauses while it owes beats (section 4).
Sink           Drives ``out_ready`` high, or at random in the backpressure
               run, and compares every beat taken with the expected beat.
AHB master     Pipelined single transfers of 32 bits with no wait state
               expected. It plays the register lists of the case files, polls
               ``STATUS``, ``FRAME_COUNT`` and ``VECTOR_SIGNATURE``, and
               places a transfer in a chosen ``hclk`` cycle. Write data
               arrive at the falling edge of ``hclk``, at the end of the
               1.25 ns input budget, and hold the inverted word before it.
=============  ================================================================

The host plays a frame's register list, which ends with the commit, at the
start of the run for the first frame, and for a later frame once the previous
frame's first block has been accepted and ``STATUS.BUSY`` reads 0. A late
commit is played only after the core has held ``side_ready`` low for 64 cycles
while the frame's first side-info word is offered.

3. Checks
=========

Every check below is made in every run. A failed check prints a line that
starts with ``BENCH ERROR``, with the time and the frame, block, beat and pixel
where they apply, and the run ends with ``BENCH FAIL``. The table below gives
the rules that the checks hold the design to, and the checks.

======================  ============================================================
Rule                    Check
======================  ============================================================
Block Spec. 2.4 to 2.7  Every output beat equals the model's, in order
Block Spec. 2.8, 4.4    ``FRAME_COUNT`` and ``VECTOR_SIGNATURE`` reach the model's
                        values within 2,000 cycles after the last output beat of
                        each frame (of a cut frame, after the first beat of the next
                        frame)
Block Spec. 4.3         ``FRAME_MISMATCH`` is set once a frame with a flag error has
                        ended, and clear while no frame up to the next one has one
Interface Spec. 2.1     ``blk_ready``, ``side_ready``, ``out_valid`` and
                        ``ref_credit`` are 0 at every edge after one that saw
                        ``rst_n`` low
Block Spec. 5.5         ``ref_credit`` stays low for 64 cycles after the release of
                        ``rst_n``, and never rises while the fetcher is still in
                        reset
Block Spec. 5.5         Exactly 12 credits arrive after a core reset before the
                        first set is committed, no more than 12 are ever
                        outstanding, and exactly 12 are outstanding at the end of
                        the run with every beat sent
Interface Spec. 2.1     ``out_data`` holds and ``out_valid`` stays high until the
                        beat is taken
Block Spec. 4.2, 7.1    No frame's first side-info word is accepted before its set
                        is committed, and no frame-start word after a core reset
                        before the new commit
Interface Spec. 3, 4    A commit is accepted when ``BUSY`` is 0, and refused with
                        ``COMMIT_REFUSED`` while the core is in reset
Interface Spec. 3       Commits of a width of 32 or 3872, or of a height of 2168,
                        are refused at the start of every run, and leave ``PENDING``
                        at 0
Interface Spec. 3       ``ID`` reads 0x464E5452, every access has no wait state and
                        an OKAY response
Watchdog                No transfer on any stream for 20,000 cycles, or a run longer
                        than 64 cycles a block plus 5,000 a frame
======================  ============================================================

The case data are built to make small faults visible. Every quantizer level
0 to 63 is used in filtered blocks of every run but the counter run, the
strength and gain tables take rising, falling, alternating and inverse bit
patterns between the sets, and the thresholds set and clear every bit between
the sets. Some current pixels are pushed 64 to 255 levels away, so that every
difference class occurs. Near-tie scenes, in which a runner-up's SAD equals
the best or lies one above it at every engine and offset, make a SAD that is
off by one change the chosen vector and so the pixels and the signature.

4. Runs
=======

The testbench has twelve runs, each selected by plusargs, with ``+period_ns=1``
added last. The table below gives each run, its plusargs, what it stimulates
and the rules and review cases (Frevo-TNR Design Review Record) that it
covers.

================  ================================  ===============================================  ===================
Run               Plusargs                          Stimulus                                         Covers
================  ================================  ===============================================  ===================
``workload``      ``+test=workload``                Three 512x64 frames of mixed motion with noise,  3.5, DR-4, DR-18
                  ``+fetch_latency=2``              intra and skip blocks, one repeating set. The
                                                    fetcher answers at its largest latency. Prints
                                                    ``FIGURE cycles_per_block``, and is the
                                                    activity run for power.
``static``        ``+test=static +gaps=10``         Static noisy scene, zero vectors, mostly skip    2.4, DR-16
                  ``+seed=2``                       blocks, input gaps
``pan``           ``+test=pan +seed=3``             Smooth pan over two frames with a new set for    2.3, 4.1
                                                    each
``left``          ``+test=left``                    The left predictor decides every block but the   3.3, DR-1, DR-3,
                  ``+steady_period=16``             first of each row. Asserts 16 cycles a block.    DR-18
                                                    Also run at ``NUM_PRED`` 2 and 4
                                                    (``make bench-np``).
``limits``        ``+test=limits``                  Decoded vectors at and beyond +/-64 and +/-16,   2.2, 2.4, 5.4,
                  ``+fetch_latency=0 +gaps=5``      intra, skip and rejected blocks, zero vectors    DR-12
                  ``+hold_far=300 +seed=4``         followed by -64, with the fetcher at full
                                                    speed. The decoder holds each block whose
                                                    vector points 56 or more pixels left back for
                                                    300 cycles, so the fill runs up to the release
                                                    limit first.
``edges``         ``+test=edges +seed=5``           Vectors out of all four frame edges and at the   2.3, 5.3, DR-2
                                                    corners
``wide``          ``+test=wide``                    One 3840x16 frame with +/-64 at the first and    5.3, DR-8
                  ``+fetch_latency=2``              last blocks
``backpressure``  ``+test=backpressure +seed=6``    Workload-like data, ``out_ready`` high on half   3.4, DR-18
                                                    of the cycles at random
``starvation``    ``+test=starvation +seed=7``      Workload-like data. The fetcher answers at its   5.6, DR-4
                                                    largest latency and pauses for 16 to 96 cycles
                                                    every 100 to 400 cycles while it owes beats.
``switch``        ``+test=switch +gaps=10``         Two streams of different size and tables, an     4.2, 4.3, DR-9,
                  ``+seed=8``                       early flag that cuts a frame, a late commit      DR-11, DR-14
                                                    after a 64-cycle stall, three blocks outside a
                                                    frame
``core_reset``    ``+test=core_reset``              Core reset after the side word and two beats     7.1, DR-7, DR-13,
                  ``+fetch_release=10 +seed=9``     of a block, with a commit pending, see           DR-15
                                                    section 6
``fabric_reset``  ``+test=fabric_reset +gaps=5``    Fabric reset in mid-frame with blocks and fill   7.2, DR-6
                  ``+seed=10``                      flowing, see section 6
================  ================================  ===============================================  ===================

The sign-off bench takes twelve runs at most, so the runs in the table below
are run besides them. The bounded starvation run is also an extra bench of the
sign-off configuration, so its coverage and its mutants count there. The
counter run takes about two minutes and is run by ``make bench-counter`` alone.

=======================  ================================  ==========================================  ==========
Run                      Plusargs                          Stimulus and check                          Covers
=======================  ================================  ==========================================  ==========
``starvation``, bounded  ``+test=starvation``              Starvation data. The fetcher answers at     5.5, 5.6,
                         ``+bounded_pauses``               latency 0 and pauses for 16 to 96 cycles    DR-4
                         ``+steady_period=16``             every 100 to 400 cycles, but lets each
                         ``+seed=11``                      beat go two cycles after its credit, so a
                                                           pause stretches the round trip from two
                                                           cycles to four. Asserts 16 cycles a block.
``counter``              ``+test=counter +laps=16400``     One 64x16 frame with a repeating set,       4.4
                                                           played 16,400 times. ``FRAME_COUNT`` is
                                                           checked after every frame, up to 16,400,
                                                           so bit 14 is set and read back.
=======================  ================================  ==========================================  ==========

5. Figures
==========

The workload run prints the sustained block rate as
``FIGURE cycles_per_block`` (limit 20.0). It is the time from the first output
beat of the first block of the first frame to the first output beat of the
first block of the last frame, in ``clk`` cycles, divided by the number of
blocks in between. The steady part therefore holds whole frame periods, each
with its own frame boundary (drain, set and the first reference columns), and
leaves out only the pipeline fill at the start and the last frame. The run
also prints the rate within each frame, and the start and end of the steady
part as ``FIGURE steady_start_ns`` and ``FIGURE steady_end_ns``, which bound
the activity window for power.

The left run asserts that every block from the fifth block of a frame on
leaves its first output beat exactly 16 cycles after the previous block's. The
first four blocks are left out because block 3 is the first to need a
reference column that arrives after the frame's first slot (the read interlock,
Block Specification, 5.3).

6. Resets in mid-traffic
========================

The core-reset run plays this sequence:

1. Once the interrupted frame has started, the set of the first frame is
   committed again and left pending, and ``STATUS.PENDING`` must read 1.
2. ``rst_n`` falls between ``clk`` edges just after the second beat of block
   ``r`` has been accepted. The decoder, fetcher and sink models are reset
   with it.
3. Once ``STATUS.BUSY`` shows the reset, a commit is written and must be
   refused with ``COMMIT_REFUSED``.
4. ``rst_n`` rises between ``clk`` edges after at least eight ``hclk``
   periods. The decoder offers the next side-info word and beat in the first
   cycle after the release, and the fetcher leaves its reset 10 cycles after
   the core.
5. From the first ``hclk`` cycle after the release the next set's shadow
   registers are written. The interrupted frame's two extra blocks, the first
   blocks after the reset and without a frame-start flag, need no set and
   must have left within 2,000 cycles, with no set committed. ``STATUS`` is
   then read back to back, and the commit is written in the first cycle after
   the read in which ``BUSY`` is 0. ``PENDING`` must be 0 at that read, so the
   pending commit was dropped.
6. Exactly 12 credits must have arrived before that commit. ``CORE_RESET``
   must be set.

The output beats before the reset must equal a prefix of the expected beats.
After the reset the extra blocks of the interrupted frame and the next frame
are compared in full, and the next frame must end with ``FRAME_COUNT`` 1.

The fabric-reset run asserts ``hresetn`` for four ``hclk`` cycles after block
``r`` of a frame has been accepted, while blocks and reference beats keep
flowing. In the first ``hclk`` cycle after the release the first register of
the next set is written, and it is read back in the next transfer. The
remaining read-write registers and ``STATUS`` must read 0 before they are
written. Every output beat and every frame's status is compared in full,
because the core's processing must not change.

7. Plusargs
===========

The table below gives the plusargs of the testbench.

=====================  ==========================================================
Plusarg                Meaning
=====================  ==========================================================
``+test=NAME``         Case folder ``tests/cases/NAME`` (required)
``+cases=DIR``         Case root other than ``tests/cases``
``+period_ns=T``       ``clk`` period, 1.0 ns
``+hclk_ns=T``         ``hclk`` period, 2.5 ns
``+seed=N``            Seed of every random choice, 1
``+gaps=P``            Decoder gap, percent of cycles, 0
``+ready=P``           ``out_ready`` high, percent of cycles, 100 (50 in the
                       backpressure run)
``+fetch_latency=N``   Fetcher latency 0 to 2, random when absent
``+fetch_release=N``   Fetcher release after the core's, cycles, 0
``+steady_period=N``   Asserted block period in cycles, none when absent
``+timeout_cycles=N``  Watchdog limit in cycles
``+bounded_pauses``    Starvation pauses end for each beat two cycles after its
                       credit, and the fetcher latency is 0 unless given
``+laps=N``            The case's frames are played N times over, 1. Later laps
                       commit no set, so the case's set must repeat, and a case
                       with resets, extra blocks or late commits is refused.
=====================  ==========================================================

The run flags of the case manifest select the workload figure, the
backpressure of the sink and the starvation of the fetcher.

8. Running
==========

``make bench`` builds the testbench with Verilator 5 (``--binary --timing``,
two threads) into ``build/bench/default`` and runs the twelve runs of section
4 and then the bounded starvation run. ``make bench-counter`` builds the
testbench on one thread, which runs the long counter run faster, into
``build/bench/counter`` and runs the counter run. ``make bench-np`` builds the
design with ``TNR_NUM_PRED`` set to 2 and to 4 and runs the left run on each.
All these builds bind the left-loop gap check of section 9 into the design. A
run passes when the last line that the testbench prints is ``BENCH PASS``.
Each target prints one line a run with the verdict, the time and the figure,
and fails when any run fails. The logs are kept beside the executable, and
those of the bounded starvation run in its folder ``extra``.

9. Limits
=========

The gap of eight cycles between a block's last SAD sample and its successor's
first left row is internal and is not seen at the ports. The left run checks
its consequence, 16 cycles a block. ``tb/tb_left_loop_check.sv`` checks the gap
itself in every slot of every run of ``make bench`` and ``make bench-np``. A
slot that starts later than 16 cycles after its predecessor stretches the gap
by its wait, so the gap less that wait must be 8 cycles or fewer, whether the
slots are back to back or not. The check is bound into the scheduler, so the
sign-off bench, which must not reach inside the design, does not hold it.

The starvation run pauses the fetcher for longer than the two cycles that the
Interface Specification, section 2.4, allows. Only correct data is required of
it, because the read interlock alone keeps the window consistent, and its
block rate is not judged. The bounded starvation run pauses only within those
two cycles, and there 16 cycles a block must hold.

Frames of fewer than 64 blocks end less than 1,000 cycles apart, so the
status pair may change while it is read. Only the counter run has them, and
there every frame has the same signature and ``FRAME_COUNT`` only rises. Bit
15 of ``FRAME_COUNT`` and its wrap are not reached, which would take twice and
four times as long.

The time at which ``BUSY`` falls after a core reset is not specified to the
cycle, so the first commit after a core reset is timed on ``BUSY``, not on the
release of ``rst_n``. ``FRAME_COUNT`` right after a fabric reset is not
checked, because a status snapshot may be copied again after it. One core
reset and one fabric reset are played in a run at most.
