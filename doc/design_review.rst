Mannheim-FEC design review
==========================

The plan was reviewed against the requirements before any design work, and a second review of the plan
followed. Each finding below comes with the case that fails, how serious
it is, the fix now in the specification, and the test or run that covers it. Findings R1 to R13 come from
the plan's review, R14 to R18 from the second review of the plan, and R19 to R22 from the review of the
changes that fold flips into strip reads, give the release a latest start and split the crossing updates
by lane parity.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 26 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A core reset arrives in the middle of a block. The ingest counts the next word it takes as word 0, so
       every later block straddles two real ones and every decode fails.
     - serious
     - After a core reset the ingest discards words until one carries ``in_sob``.
     - ``+test=core_reset`` (reset at a mid-block word, output from the next whole block on)
   * - R2
     - A flip in B[i] during T(i) updates the crossing codeword of pair i+1, which has no slot yet. The
       update lands in the slot of pair i-4, where it later flips a correct bit, or it waits and is counted
       twice once the strip reader reads the corrected bit.
     - serious
     - A flip updates its crossing codeword only if the strip reader has already read the word, decided
       from its position at the start of the flip's accept cycle. A strip read of a word returns it with
       the flips accepted, queued or in flight for it applied, so it never waits.
     - ``+test=review``, ``tb/unit/fec_data_side_tb.sv``
   * - R3
     - A result of the oldest pair returns after the slide, or a flip in its column half updates it, but its
       slot now holds the newest pair, and a correct bit of the newest block is later flipped.
     - serious
     - Results, queue entries and updates carry the pair's sequence number. Updates to a departed pair are
       dropped, and their data flips go ahead.
     - ``+test=review``, ``tb/unit/fec_window_tb.sv``
   * - R4
     - Counters kept on ``aclk`` miss one-cycle events and several failures in one cycle. ``aresetn`` both
       clears them and has to keep them. MODE returns to its reset value while the core runs another mode.
     - serious
     - The counters live in the core, add every event of a cycle, saturate, and are read through a copy
       taken on an ``aclk`` edge. MODE takes the active mode during an AXI reset.
     - ``+test=axi_reset``, ``+test=axi``, ``tb/unit/fec_registers_tb.sv``
   * - R5
     - The client holds ``out_ready`` low for 100 cycles at m256. The release of B[i-6] has not finished at
       the slide, and B[i+1] overwrites its buffer. A single idle input cycle also breaks a fixed period.
     - serious
     - A period lasts at least P cycles and ends only when its block is complete and the release has
       finished. ``in_ready`` is low in between. A stopped input leaves its last blocks inside, because the
       staircase goes on only with real blocks.
     - ``+test=stalls`` in every mode
   * - R6
     - A write-back can land three cycles after its read, but forwarding covered only the next cycle. Two
       deposits to one word two cycles apart lose one, and the slot never becomes decodable or stops matching
       the data.
     - serious
     - Every lane read compares with all write-backs of its lane in flight and takes the youngest match.
       Read during write returns the old word, and the forward path covers it.
     - ``+test=review`` (deposits and updates one, two and three cycles apart), ``tb/unit/fec_window_tb.sv``
   * - R7
     - After a core reset in mid-traffic the first block was encoded against a block the core never saw.
       Pair 0 fails almost every decode and miscorrects some.
     - minor
     - Pair 0 is neither decoded nor counted after a core reset.
     - ``+test=core_reset`` (no failure counted for pair 0)
   * - R8
     - One result flips two bits in one 128-bit word as two read-modify-writes. The second read misses the
       first flip, so one correction is lost while both syndromes are updated.
     - serious
     - Flips in one word are merged into one masked read-modify-write, and every data read waits for
       writes in flight to its word.
     - ``+test=m128`` (two and three errors in one row half), ``tb/unit/fec_data_side_tb.sv``
   * - R9
     - Update reads won the read ports over the sweep, and incomplete slots were swept, which gave about
       1,640 useful decodes per m256 period (1.28 passes) before any correction.
     - serious
     - The sweep has priority on the read ports, except that it leaves them to a waiting deposit in two
       cycles of every three. It reads ahead up to four words a cycle into a FIFO and skips incomplete slots
       and zero syndromes.
     - ``+test=workload`` (decodes dispatched per period)
   * - R10
     - A single update pipeline gives 512 updates per m256 period, half of them taken by deposits, so
       dispatch stalls above a pre-FEC bit error rate of about 2.9e-3.
     - serious
     - Ten update lanes, one per syndrome macro, and a data path of one flipped word a cycle. The design bit
       error rate is 4e-3 from B[1] on. Pair 0 after a core reset is never decoded, so B[0] is corrected
       through pair 1 alone and cannot be fully corrected at 4e-3.
     - ``+test=stress`` (4e-3 from B[1] on, 1e-3 in B[0]), which passes with every period at 512 cycles
   * - R11
     - The cell budget counted 5,000 cells per decoder and 5,000 for the multiplexers. Log and root tables,
       inversions, write selects and bus repeaters need about 9,900 and 8,500.
     - serious (estimate)
     - The budget is raised to about 69,500 cells at four decoders with one bus per stream. ``DECODERS`` is
       set at the first synthesis, and the planned size is corrected if still off.
     - first synthesis record in ``runs/`` (cells per unit)
   * - R12
     - The 3,352 macro input pins need 55 ps of hold with balanced clocks, which takes thousands of hold
       buffers near the 10% area cap, and the ECO's extra 5 ps could then touch more than 3% of instances.
     - serious
     - The macros get their own clock branch about 50 ps ahead of the flip-flops that drive them.
     - first clock-tree record in ``runs/`` (hold-buffer area, A0 endpoints within 5 ps of hold or above
       100 ps of slew), timing in ``signoff/mannheim_fec.toml``
   * - R13
     - Each macro pin channel carries 534 nets on about 750 vertical tracks, 71% full before any strap.
     - minor
     - The channels carry no straps, and the pin escapes climb over the macros on M5 and M7.
     - global-route congestion in the first placement record in ``runs/``
   * - R14
     - Five positions have S1 and S3 sums of zero. With four of them in error the fifth aliases, and a
       decoder that checks only S1 and S3 accepts a single-error result that does not match S5. The bits it
       flips leave the stored syndrome no longer tracking the data.
     - serious
     - A result is accepted only if its error pattern reproduces S1, S3 and S5.
     - ``tb/unit/fec_decoder_tb.sv``, ``+test=review``
   * - R15
     - After the slide the sweep reads the newest pair's slot before its clear has reached that word, and it
       decodes the departed pair's syndromes as the new pair's.
     - serious
     - The new pair is left out of the sweep until its slots are cleared, and reads of it are discarded,
       those in the syndrome FIFO included. Own and crossing updates of the new pair wait until its clear
       is done.
     - ``tb/unit/fec_window_tb.sv``, ``+test=review``
   * - R16
     - Strip reads outrank correction on their buffer for half the period at m256. Decodes stop behind a
       full correction queue, and a flip for the release buffer waits behind a blocked one, so the release
       starts late and the period stretches.
     - serious
     - While a flip for its buffer waits, the strip reader leaves at least one cycle in four of its banks to
       correction, and otherwise it reads every cycle. Flips wait in one queue, from which a flip for a free
       bank passes a blocked one, and flips for the release buffer go first. A strip read never waits for a
       flip of its word, and the release starts at the latest in a fixed cycle of the period and drops the
       flips of its block that are not yet written.
     - ``+test=workload`` (input rate at m256), ``+test=stress`` (every period 512 cycles at 4e-3 from B[1]
       on, and at 8e-3 with the release backlog), ``+test=review`` (one error in every row and column, and
       three errors in every codeword), ``tb/unit/fec_data_side_tb.sv`` (a waiting flip gets a cycle in
       four, flips folded into strip reads, the latest release start)
   * - R17
     - A release read bus of one word cannot finish a block within the period at m256 or m192, because 512
       or 384 reads plus the pipeline latency exceed P.
     - serious
     - The release reads both words of a row in one cycle over a two-word bus.
     - ``+test=workload``, ``+test=m192``
   * - R18
     - With both resets low, MODE loads the active mode and the active mode loads MODE, so the mode after
       power-up is undefined.
     - serious
     - At every ``aclk`` edge that samples both resets low, MODE takes m256, and the active mode takes MODE
       at the next ``clk`` edge with ``rst_n`` low. At power-up ``rst_n`` stays low for at least one ``clk``
       edge after the first ``aclk`` edge at which both resets are low.
     - ``+test=axi`` (power-up values), ``tb/unit/fec_registers_tb.sv``
   * - R19
     - A row flip whose three bits fall in one data word makes three crossing updates in one cycle, and at
       least two go to one lane parity. With three errors in every row and column of every other block, a
       crossing FIFO of four entries fills after a few such words, and an update that found no room would
       leave a corrected bit in its crossing syndrome.
     - serious
     - A flip is issued only when each crossing FIFO has room for its updates of that parity, so the burst
       backs up into the correction queue and dispatch holds (rule 9). The lane budget counts up to three
       crossing updates a word.
     - ``+test=review`` (word burst load: three errors in every row and column of every other block, each
       row's three in one word)
   * - R20
     - The correction need of three errors in every codeword was given as 384 words a period against the
       window buffers. One block can hold all 3m errors of its pairs, and first-pass flips fall on B[i] and
       B[i-1], which leave correction 256 bank cycles each a period at m256.
     - moderate
     - The plan gives the need as 1.5m bits a period on average and up to 3m, against the two newest
       buffers, and a spill of one or two periods, well before the release.
     - ``+test=review`` (three-error and word burst loads, every block exact)
   * - R21
     - A flip of B[i-6] accepted in the first read cycle of its release is not yet in the queue when the
       queued flips are dropped, and it could be written later into the buffer of B[i+1].
     - minor
     - The drop on acceptance holds from the first read cycle on, that cycle included.
     - ``tb/unit/fec_data_side_tb.sv`` (release backlog with flips of released blocks), ``+test=stress``
       (release load)
   * - R22
     - The strip bound assumed that every deposit is taken at once, but the sweep keeps the read ports one
       cycle in three.
     - minor
     - The plan gives both bounds, 427 and 459 cycles at m256, each below P.
     - ``tb/unit/fec_data_side_tb.sv`` (strip done-by cycles)
