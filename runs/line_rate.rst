Line rate and correction under load
===================================

Four loads at m256, each legal under the Mannheim-FEC interface, showed the RTL of f3d00f2 stretching block
periods, dropping ``in_ready`` while words were still to come, and leaving codewords with three errors
undecoded. Each load now runs in the testbench after a core reset, with ``in_valid`` and ``out_ready`` high in
every cycle, and the bench checks that every period lasts 512 cycles, that ``in_ready`` stays high while a block
has words to come, and that every block leaves within eight periods. The strip read and three-error loads run
in ``+test=review``, the release and slot 0 loads in ``+test=stress``. Each can also run alone
(``+test=strip_load``, ``release_load``, ``slot_zero_load``, ``three_error_load``, ``word_burst_load``), and
``+load_seed=N`` draws another pattern.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - load
     - errors
     - first failure on the RTL of f3d00f2 (run alone)
   * - strip read (seed 1)
     - one in every row and every column of B[0] to B[57]
     - cycle 5196: ``in_ready is 0 in cycle 1 of T(10) with 0 words of B[10] taken, expected 1``; the strip
       read of B[7] ended in cycle 534 of T(9), and from T(23) on periods lasted 559 to 603 cycles
   * - release (seed 11)
     - 8e-3 in B[1] to B[7], 2e-3 in B[0]
     - cycle 3685: ``T(6) lasted 538 cycles with steady traffic, not 512``; the release of B[0] waited in
       its gate until cycle 78 of T(6)
   * - slot 0 (seed 246)
     - 4e-3 from B[1] on, 1e-3 in B[0]
     - cycle 5219: ``in_ready is 0 in cycle 24 of T(10) with 23 words of B[10] taken``; low in cycles 24 to
       28 of T(10), which then lasted 517 cycles
   * - three errors (seed 22)
     - three in every codeword of pairs 1 to 33 (errors in B[0] to B[33]), 13,056 in all
     - cycle 3660: ``in_ready is 0 in cycle 1 of T(7)``; B[10] left with two wrong bits, CORRECTED 13,048
       for 13,056 errors sent, and B[27] to B[31] left 8.06 to 8.72 periods after their first word

The three-error load failed on 4 of 48 seeds and the slot 0 load on about 10 of 500. The release load was
found by ending the errors at B[7]: with errors in every block at 8e-3 to 1.2e-2 no seed of 16 stretched a
period with three decoders.

Causes and fixes
----------------

Strip reads waited for flips. A strip read of a word with a flip accepted, queued or in flight waited until
the flip was written, and the flips of pair i-1 fall on the rows of B[i-1] just ahead of the strip reader.
The strip read now never waits: the bank arbiter XORs the masks of the flips of the two words that are not yet
written into the read (plan, rule 3). The crossing-update decision is unchanged. The fold costs about 6,100
cells of synthesis, mostly the 256-bit registered mask and the XOR trees over the flip queue.

The release waited for the correction backlog. The release gate waited until no flip for its buffer was
pending, however long that took. It now starts at the latest in cycle 47 of the period at m256 (128 at m192,
115 at m128), and from its first read the arbiter drops every flip of the block and of older blocks, told
apart by sequence number (plan, rule 7).

A row deposit of the previous pair waited for the new pair's clear. The syndrome memory held a row deposit
back on a mark that was set when the deposit entered its port, so a row of pair i-1 still waiting at the
slide was compared with the clear pointer of the new pair's slot. For slot 0 that clear runs below every
address of slot 4, so the row waited for the whole clear. The hold now tests the deposit's own pair number.

The single crossing-update port could not keep up. With three errors in every codeword a period needs 380 to
450 crossing updates, and the one crossing FIFO drained at most one a cycle, in order, behind the sweep and
the deposits on the lanes. Flips waited for room in the FIFO, the result queues filled, and dispatch was
held for 244 to 468 of 512 cycles. Crossing updates now go out through two FIFOs and two request ports, one
for each lane parity.

A design review of the changed rules (design review, R19 to R22) added the word burst load: three errors in
every row and column of every other block, each row's three in one data word, so that every row flip carries
three crossing updates.

After the fixes
---------------

With the RTL of 0e76c8a, ``make bench`` passes all twelve runs, and each load passes alone:

.. list-table::
   :header-rows: 1

   * - load
     - seeds run alone
     - result of the recorded seed
   * - strip read
     - 1 to 12
     - every period 512 cycles, DECODES 10,240, FAILED 0, CORRECTED 14,848 for 14,848 errors
   * - release
     - 11
     - every period 512 cycles; the release reached its latest start once
   * - slot 0
     - 246
     - ``in_ready`` high while words remain, payload exact
   * - three errors
     - 1 to 12 and 22
     - every period 512 cycles, payload exact, FAILED 0, CORRECTED 13,056 for 13,056 errors
   * - word burst
     - 1 to 11
     - every period 512 cycles, payload exact, DECODES 4,352, FAILED 0, CORRECTED 13,056

The unit testbenches pass: the window (56 checks, with a row deposit of the previous pair waiting across the
slide into slot 0), the data side (400 checks, with flips aimed just ahead of the strip reader and a release
backlog in every mode), the decoder and the register file.

Not run, or not in the bench: the m192 form of the slot 0 load, with the words of each block spread evenly,
was run only in a copy of the testbench outside the project (two of 64 seeds failed before the fix, none
after). Loads with ``DECODERS`` = 6 were run only in such copies, since the bench cannot change a parameter.
The mutant that stops bit 1 of the release's countdown to its latest start survives the bench: it makes the
latest start earlier, which the interface allows, so no port shows it. The data-side unit testbench, which
checks the exact start cycle, catches it.
