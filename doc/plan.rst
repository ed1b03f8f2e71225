Mannheim-FEC specification
==========================

Mannheim-FEC is the rate-adaptive staircase FEC decoder of the flexible coherent DSP. The DSP carries four
instances, each taking a quarter of the line-side stream, and every figure here is for one instance. The
block is one flat level, ``mannheim_fec``, in the ASAP7 kit with 24 SRAM macros, and it closes at 1.06 GHz at
the slow corner (SS, 0.63 V, 100 C, 5% OCV). It takes hard decisions from the deinterleaver, corrects them by
iterative decoding over a window of five block pairs, and hands the payload to the client framer.

What you see at the ports and registers, cycle by cycle, is specified in the Mannheim-FEC interface. This
document gives the code, the units, the memories, the rules that keep them consistent, and the sizes,
floorplan and clocking that follow.


Code and modes
--------------

Each mode fixes the block width m at 256, 192 or 128. The interface (section Blocks and words) gives the
words per block, the block period P and the payload of every mode, and how the bits of a block sit in the
input and output words. P is 2m in every mode, so a row takes two cycles on average.

The two blocks B[i-1] and B[i] form pair i. Row r of pair i is column r of B[i-1] followed by row r of B[i],
2m bits in transmit order j = 0 to 2m-1. Bit j with j < m is the bit at row j, column r of B[i-1], and bit j
with j >= m is the bit at row r, column j-m of B[i]. Bit j is the coefficient of x^d with degree d = 2m-1-j.

Every row of every pair is a codeword of the binary triple-error-correcting BCH code over GF(2^10),
shortened to 2m bits.

- The field polynomial is x^10 + x^3 + 1 (0x409). Bit k of a field element is the coefficient of alpha^k.
- The generator is g(x) = m1(x) m3(x) m5(x) = 0x50a91113, of degree 30 (bit k is the coefficient of x^k).
- Encoding is systematic. The last 30 columns of every block are parity, the remainder of the first 2m-30
  transmit-order bits times x^30, divided by g(x).
- The encoder starts from an all-zero block B[-1].

A bit of block b at row R and column C belongs to two codewords. It is bit j = m + C of codeword (b, R), its
row part, and bit j = R of codeword (b+1, C), its column part.

The syndromes are S1, S3 and S5, each the sum of alpha^(k d) over the set bits (k = 1, 3, 5). A syndrome is
30 bits with S1 in [9:0], S3 in [19:10] and S5 in [29:20]. A slot of the syndrome memory is 32 bits, the
syndrome in [29:0], bit 30 set once the row part is in and bit 31 once the column part is in.

The decoder solves the error locator of degree one to three in closed form, without a Chien search, and
returns up to three positions j. It accepts a result only if the locator degree equals the number of
distinct roots, every root lies inside the shortened 2m bits, and the error pattern reproduces S1, S3 and S5.
A syndrome with S3 = S1^3 but S5 different from S1^5, or with S1 = S3 = 0 and S5 not zero, is therefore a
failure. A zero syndrome is never dispatched.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 10 48 20

   * - interface
     - edge
     - ports
     - clock
   * - core clock and reset
     - west
     - ``clk``, ``rst_n``
     - clk
   * - deinterleaver link
     - west
     - ``in_valid``, ``in_ready``, ``in_data[127:0]``, ``in_sob``
     - clk
   * - client link
     - east
     - ``out_valid``, ``out_ready``, ``out_data[127:0]``, ``out_sob``
     - clk
   * - AXI4-Lite slave
     - north
     - ``aclk``, ``aresetn``, ``s_axi_*`` (12-bit address, 32-bit data)
     - aclk
   * - scan
     - west in, east out
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - clk, aclk

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output sees 10 fF. The port budgets are in the
integration guide.


Clocks, resets and modes
------------------------

``clk`` is the core clock at 943 ps. ``aclk`` is a synchronous divide-by-two of it, made by the DSP's clock
unit and delivered on its own pin, with its rising edges on every other ``clk`` rising edge. The
constraints declare it as a generated clock on the ``aclk`` port with ``clk`` as its source, so every path
between the two domains is timed by STA and no synchronizer is needed.

Both resets are synchronous and active low. ``rst_n`` resets the core and drops every block in flight.
``aresetn`` resets only the AXI slave. The MODE register and the core's active mode load each other so that
neither reset alone changes the mode. With both resets low MODE takes m256, and the active mode takes it from
MODE one ``clk`` edge later (rule 11). A mode change is a write to MODE followed by a core reset. The
interface (section Resets) gives each case at the ports.

After a core reset the core clears the whole syndrome memory, 640 words through ten write ports in 64 cycles,
before it raises ``in_ready``.

There are two timing modes.

.. list-table::
   :header-rows: 1

   * - mode
     - clk
     - aclk
     - scan_en
   * - func
     - 943 ps
     - 1886 ps, generated from clk
     - 0
   * - shift
     - 10 ns from the tester
     - 10 ns, in phase with clk
     - 1

Every flip-flop is a scan flip-flop. Chains 0 to 14 hold the ``clk`` flip-flops and chain 15 the ``aclk``
flip-flops, so no chain crosses a domain. Clock gates are ICG cells behind ``fec_clock_gate``, whose test
enable is ``scan_en``.


Window and period timeline
--------------------------

During period T(i) block B[i] arrives. A period lasts at least P cycles and ends when B[i] is complete and
the release of B[i-6] has finished. The interface (section Block periods and in_ready) gives the exact rule.
The deinterleaver link is registered at the port. Every word taken enters a port register at the edge of
its transfer, and the core counts and stores it from there a cycle later. ``in_ready`` and the end of a
period are decided from the next state of the counters, so the periods seen at the link follow the
interface's rule, and the core's own ``period_start`` comes one cycle after the link's period boundary.
Block b lives in buffer b mod 7, pair p in pair slot p mod 5, and a 4-bit sequence number travels with
every tag so that ages can be compared.

The window in T(i) is pairs i-4 to i, and only pairs 1 and later are decoded. Every period uses seven block
buffers.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - block
     - role
     - use during T(i)
   * - B[i]
     - ingest
     - written row by row; its rows give the row syndromes of pair i
   * - B[i-1]
     - strip
     - read in column strips for the column syndromes of pair i; the read may go on into T(i+1)
   * - B[i-2] to B[i-5]
     - window
     - corrected only
   * - B[i-6]
     - release
     - read, stripped of parity and sent to the client

Pair i is built in the slot that pair i-5 left at the end of T(i-1). The slot is cleared at the start of
T(i), and until the clear is done pair i is left out of the sweep and its deposits and updates wait (rule 5).
Codeword (i, r) becomes decodable once both its row part (row r of B[i]) and its column part (column r of
B[i-1]) are in.

Pair i leaves at the end of T(i+4). B[i] belongs to pairs i and i+1, so it is final when pair i+1 leaves at
the end of T(i+5), and it is released during T(i+6). B[0] after a core reset is corrected through pair 1
alone, because pair 0 is never decoded. Blocks leave only as later blocks arrive.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - unit
     - modules
     - job
   * - ingest and syndrome
     - ``fec_ingest``, ``fec_row_syndrome``, ``fec_strip_reader``
     - takes the deinterleaver link into a port register, counts words and periods, packs rows into row
       slots, computes row syndromes, and reads the previous block in column strips for its column
       syndromes
   * - component decoders
     - ``fec_decoder`` (``DECODERS`` instances)
     - take one syndrome a cycle and return up to three positions, or a failure, after a fixed latency
   * - window scheduler
     - ``fec_scheduler``
     - sweeps the open pairs in the order oldest +0, +2, +4, +1, +3 through a small syndrome FIFO and
       feeds every decoder each cycle
   * - correction
     - ``fec_correction``, ``fec_correction_queue``, ``fec_correction_power``
     - queues results, flips data bits by masked read-modify-write, updates the own and the crossing
       codeword's syndromes through the transposed address generator
   * - release
     - ``fec_release``
     - reads the finished block two words a cycle, drops parity, packs the payload and drives the client
       link
   * - registers
     - ``fec_registers``
     - AXI4-Lite slave and MODE in the aclk domain; the counters live in the core
   * - memories
     - ``fec_data_bank``, ``fec_bank_arbiter``, ``fec_syndrome_bank``, ``fec_syndrome_memory``,
       ``fec_syndrome_lane``, ``fec_syndrome_port``
     - macro wrappers, bank arbiters, and the syndrome update lanes with their forward paths

The top, ``mannheim_fec``, joins the units, and ``fec_data_side`` groups those that own the data banks. The
packages ``fec_pkg``, ``fec_gf_pkg`` and ``fec_data_field_pkg`` hold the common sizes, the field arithmetic
and the syndrome matrices.

``DECODERS`` sets the size. Three to six are accepted, and the value is chosen at the first synthesis to
come nearest the planned size. Decodes per period (under Sizes and margins) gives the chosen value.


Memories
--------

Data. 14 ``fakeram_256x128`` macros, single port, 256 words of 128 bits. Buffer b is macros 2b and 2b+1,
its banks 0 and 1. Row r of a block occupies a row slot of two words at address r in every mode. Word w of
row r lives in bank (r + w) mod 2. At m192 word 1 holds row bits 128 to 191 in its bits 0 to 63, and at
m128 only word 0 is used. The skew puts consecutive rows of one word column in different banks, so the strip
reader reads two rows a cycle, and it puts the two words of a row in different banks, so the release reads a
whole row a cycle.

Each bank serves one access a cycle with the fixed priority ingest write, strip read, release read,
correction. Ingest, strip reader and release never share a buffer, and the release claims both banks of its
buffer for the whole of its read phase. Each stream has its own bus along the macro row: ingest write data
(one bus for bank 0 and one for bank 1 of every buffer), correction write data, strip read data (two words),
release read data (two words) and correction read data.

The bank arbiter drives the enable, write enable and address of every bank from registers. Write data comes
from the three registered write buses through one 2:1 multiplexer per bank, whose select is registered too,
so no arbitration logic lies between a register and a macro input. A correction read-modify-write reads the
word, applies its mask and waits in one of three write-back slots for a free cycle of its bank. Three slots
keep one flip a cycle going while the write-backs find their banks free.

Syndromes. 10 ``fakeregfile_64x64`` macros with one read and one write port. A word holds two slots. The
slot of codeword r in pair slot s is half r mod 2 (bits [31:0] for even r) of word 128s + r/2, and word w
lives in macro w mod 10 at address w/10. The five pair slots fill the 640 words exactly at m256, and the
interleave spreads sweeps, deposits and updates over all ten macros.

Every deposit and update is a read-modify-write through the update lane of its macro, ten lanes in all. A
lane's write-back lands within three cycles of its read. Every lane read is compared with all write-backs of
that lane still in flight and takes the youngest match's value from a forward path, one multiplexer behind
the SRAM read. A read and a write of one word in the same cycle return the old word, and the forward path
covers that case too. The sweep has priority on the read ports and reads up to four words a cycle, but it
leaves them to a waiting deposit in two cycles of every three (rule 10).


Rules that close the known hazards
----------------------------------

1. Syndromes track the data. Every flip XORs its contribution into both codewords that hold the bit. For the
   decoded codeword the correction unit XORs in the syndrome that the decoder consumed, which the accepted
   pattern equals. Updates commute, so the order of deposits and updates into a slot is free.
2. A result is accepted only if its pattern reproduces S1, S3 and S5 (see Code and modes). A pattern that
   matched only S1 and S3 would flip bits that do not clear the syndrome, and the stored syndrome would stop
   tracking the data.
3. A flip updates its crossing codeword only if the strip reader has already read that word of that block.
   The data side decides this from the strip reader's position at the start of the flip's accept cycle, and
   a strip read never waits for a flip. In the cycle after a strip grant the bank arbiter XORs into the read
   the masks of the flips of its two words that are queued, in the data stage or in a write-back slot. These
   are exactly the flips decided as not yet read: a flip accepted in the grant cycle is queued by then, a
   later one sees the advanced position, and no flip of the two words is picked or written back while the
   strip holds both banks. The strip buffer is B[i-1], or B[i-2] while that strip runs late. A flip in a
   block newer than the strip buffer never updates a crossing codeword, because the strip reader reads the
   corrected bit later. A flip in an older block always does while the crossing pair is in the window.
4. Every result, queue entry and update carries its pair's sequence number. An update whose pair has left
   the window when it is written is dropped, and its data flip still goes ahead.
5. A pair's slots are cleared at the start of the period in which it opens, before the strip reader starts
   on its column part. Until the clear is done the new pair is left out of the sweep, and every slot read of
   it, in the syndrome FIFO too, is discarded. A row deposit of the new pair waits until the clear has
   written its word, and a column deposit until the whole clear is done. Own and crossing updates of the new
   pair wait until its clear is done. Deposits of the previous pair do not wait. Entries of the departed pair
   are discarded from the FIFO at the slide.
6. While a flip for its buffer waits, the strip reader leaves at least one cycle in four of that buffer's
   banks to correction, and otherwise it reads every cycle. Without these cycles the flips of the strip
   buffer would hold the write-back slots, and with them all correction, for a whole strip. Flips wait in one queue, from which the oldest
   flip whose bank is free is taken, so a flip for a free bank passes one for a busy bank. Flips for the
   release buffer go first.
7. The release of B[i-6] starts when no flip for its buffer is queued, in a decoder or in flight, and at
   the latest in the cycle that the Release table gives. From its first read the block takes no flip. In
   that cycle the bank arbiter drops the queued and in-flight flips of its buffer, and from then on it
   drops on acceptance every flip of B[i-6] and of older blocks, which it tells apart by the block's
   sequence number. Their syndrome updates are already dropped (rule 4). The release reads both words of a
   row in one cycle and never waits for a flip. The drop on acceptance holds in the first read cycle too.
8. Flips of one result that fall in one data word are merged into one masked read-modify-write. A correction
   read of a word waits while a read-modify-write of that word is in flight, so at most one is in flight
   for each word. Strip reads fold such flips in (rule 3), and release reads meet none (rule 7).
9. The correction queue signals full before it can overflow, and the scheduler then holds dispatch. The
   correction unit always gets bank cycles, so the hold ends.
10. The sweep visits the open pairs in the order oldest +0, +2, +4, +1, +3, leaving out offsets beyond
    the newest open pair. A visit starts only when the results of the visit before last, and of the last
    visit if it swept the same pair or a neighbour, have reached the syndromes. Two codewords that share a
    bit lie in neighbouring pairs, so neither is decoded while the other's flip of that bit is on its way,
    which would otherwise flip the bit in every pass. A visit counts as unfinished while any of its updates
    waits in either crossing FIFO or in a request port, and the two crossing FIFOs drain independently. The sweep has priority on the syndrome read ports, and
    it yields them to a waiting row or column deposit in two cycles of every three.
11. At every ``aclk`` edge that samples both resets low, MODE is loaded with m256. The active mode takes MODE
    at the next ``clk`` edge that samples ``rst_n`` low, because the core does not sample ``aresetn``, which
    arrives too late in the ``aclk`` cycle for a ``clk`` register. At power-up ``rst_n`` must therefore stay
    low for at least one ``clk`` edge after the first ``aclk`` edge at which both resets are low, and the
    mode after power-up is then m256.


Sizes and margins
-----------------

These figures follow from the structure above. Figures marked as estimates rest on the first cell
budget or on the macros' typical-only abstract views, and the first synthesis and layout replace them.

Decodes per period
~~~~~~~~~~~~~~~~~~

The design has three decoders (``DECODERS`` = 3). Each takes one syndrome a cycle, so the core dispatches
up to 3P = 6m syndromes a period, 1,536 in a 512-cycle period at m256. The window holds five pairs of m
codewords, so that is 6m / 5m = 1.2 passes over the window a period, the same in every mode.

.. list-table::
   :header-rows: 1

   * - mode
     - decodes per period
     - codewords in the window
     - sweep reads per period, without and with skipping
   * - m256
     - 1,536
     - 1,280
     - 768 to 2,048
   * - m192
     - 1,152
     - 960
     - 576 to 1,536
   * - m128
     - 768
     - 640
     - 384 to 1,024

A sweep read returns two slots, so the decoders need ``DECODERS`` / 2 reads a cycle when no slot is skipped.
The sweep reads four words a cycle, which leaves room to skip incomplete slots and zero syndromes and still
keep every decoder fed.

Each accepted result takes the correction unit one cycle for every data word that it flips, up to three.
Under a heavy load the correction path, not the decoders, therefore sets the pace, and dispatch is held while
the result queues are full. With three errors in every codeword, pair i holds 3m errors between B[i-1] and
B[i], so a period carries 1.5m flipped bits on average (384 at m256) and up to 3m when one block of the
pair holds them all.

Data bank cycles
~~~~~~~~~~~~~~~~

The table counts the accesses of each bank of a buffer in one period, and what is left for correction.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - buffer
     - access
     - m256 (P = 512)
     - m192 (P = 384)
     - m128 (P = 256)
   * - B[i]
     - ingest writes
     - 256
     - 192
     - 64
   * - B[i-1]
     - strip reads
     - 256
     - 192
     - 64
   * - B[i-6]
     - release reads
     - 256
     - 192
     - 128
   * - B[i], B[i-1]
     - left for correction
     - 256
     - 192
     - 192
   * - B[i-2] to B[i-5]
     - left for correction
     - 512
     - 384
     - 256

At m256 a block is 512 words, half in each bank. At m192 the 192 rows fill 384 slot words, and at m128 the 128
rows use word 0 alone, which alternates between the banks. The release reads both words of a row in every
mode, so at m128 it reads both banks for each of the 128 rows. The correction unit issues at most one flipped
word a cycle, P read-modify-writes or 2P bank accesses a period. First-pass flips fall mostly on the two newest
buffers, B[i] and B[i-1], whose banks leave correction 256 cycles each a period at m256. A steady load of
three errors in every codeword uses about three quarters of that, and a block that holds all 3m errors of its
pairs spills its flips into the next period or two, well before its release in T(i+6). Later passes fall on
the window buffers, which offer 8P.

Strip reader
~~~~~~~~~~~~

The strip reader reads one block at a time. The strip of B[i] starts in T(i+1) when the strip of B[i-1] and
its last deposit are done and the clear of pair i+1 is done (13 cycles for 128 words on ten ports, about 15
with the handshakes). It reads each 128-column strip two rows a cycle, so a strip of m rows takes m/2 reads.
After the read it deposits the strip's column syndromes four columns (two syndrome words) a cycle, 32
deposit cycles for a 128-column strip. At m192 the second strip holds only 64 columns and takes 16.

A strip that is not finished at the end of its period goes on in the next one, where its pair is the
previous one, and it deposits into the previous pair (``col_dep_previous``). A period ends only once the
strip of B[i-2] is done, so a strip falls behind by at most one period, and a period is stretched only when
strips take longer than P on average.

The strip reader reads in every cycle unless a flip for its buffer waits (rule 6). It then leaves at least
one cycle in four to correction, so under a steady stream of such flips its reads take up to a third longer.
It never waits for a flip of the word that it reads (rule 3). The strips of a block therefore take at most the
clear, m/2 reads each with one yield for every three reads, three drain cycles and the deposit cycles: 427
cycles at m256, 325 at m192 and 136 at m128 when every deposit is taken at once, and 459, 349 and 152 when
the sweep keeps the read ports one cycle in three (rule 10). Both bounds lie below P, so the strips never
move the end of a period.

The done-by cycles below are those of the last column deposit at the line rate with flips, counted from the
first cycle of the pair's period. They come from the data-side unit testbench with seed 1, the figures in
parentheses from its run with 96 flips a block aimed just ahead of the strip reader.

.. list-table::
   :header-rows: 1

   * - mode
     - strips
     - read cycles
     - deposit cycles
     - done by cycle
     - margin to P
   * - m256
     - 2
     - 2 x 128
     - 2 x 32
     - 350 (422)
     - 162 (90)
   * - m192
     - 2
     - 2 x 96
     - 32 + 16
     - 268 (321)
     - 116 (63)
   * - m128
     - 1
     - 64
     - 32
     - 119 (131)
     - 137 (125)

Release
~~~~~~~

The release reads one row a cycle over the two-word read bus and sends at most one payload word a cycle.
Its read and packing pipeline adds 7 cycles from the first read to the last payload word, and the next
period starts 3 cycles after that word at the earliest. Cycles count from the core's period start as
cycle 0.

.. list-table::
   :header-rows: 1

   * - mode
     - row reads
     - payload words
     - cycles needed
     - latest first read
     - last word by
     - margin to P
   * - m256
     - 256
     - 452
     - 459
     - 47
     - 505
     - 7
   * - m192
     - 192
     - 243
     - 250
     - 128
     - 377
     - 7
   * - m128
     - 128
     - 98
     - 135
     - 115
     - 249
     - 7

The release starts in cycle 2 of the period when no flip for its buffer is pending, and at the latest in
the cycle of the table, four cycles ahead of the last start that still ends within the period (51, 132 and
119). A flip of the block that is not written by then is dropped (rule 7), so above the design error rate
the block can keep errors, but the period does not stretch. The figures come from the data-side unit
testbench, whose release backlog run starts every release at the latest cycle with a ready client. A
one-word read bus would need 512 reads at m256 and 384 at m192, no less than P, so it could never finish
within the period.


Syndrome lanes
~~~~~~~~~~~~~~

Requests reach the lanes through six ports: one for each word of a column deposit, one for row deposits, one
for own updates and two for crossing updates. The column ports and the crossing ports are split by lane
parity, so each lane serves four ports, in the order column, row, own, crossing. The correction unit queues
crossing updates in two FIFOs of four entries, one for each lane parity, so two crossing updates can go out
in one cycle, and an update that waits for its lane holds back only its own parity.

Per period, the lanes carry one read-modify-write for each row deposit (m), each word of column syndromes
(m/2) and each syndrome update. The table counts P crossing updates and P own-codeword updates, one flipped
bit a cycle. A flipped word can carry up to three bits and so three crossing updates, but the crossing FIFOs
drain at most two updates a cycle, one for each lane parity. A flip is issued only when each FIFO has room
for its updates of that parity, so a burst of three-bit words backs up into the correction queue, and rule 9
then holds dispatch. The clear writes 128 words. The ten macros offer 10P reads and 10P writes.

.. list-table::
   :header-rows: 1

   * - mode
     - lane read-modify-writes
     - sweep reads
     - read ports used
     - writes
     - write ports used
   * - m256
     - 256 + 128 + 1,024 = 1,408
     - up to 2,048
     - 3,456 of 5,120, 68%
     - 1,536
     - 30%
   * - m192
     - 192 + 96 + 768 = 1,056
     - up to 1,536
     - 2,592 of 3,840, 68%
     - 1,184
     - 31%
   * - m128
     - 128 + 64 + 512 = 704
     - up to 1,024
     - 1,728 of 2,560, 68%
     - 832
     - 33%

The sweep reads four consecutive words a cycle, which spreads its reads evenly over the ten macros, so an
update read seldom waits more than a cycle for its read port. A waiting deposit gets the port from the sweep
as rule 10 gives. The three-cycle limit on the write-back counts from the read, not from the request.

At the design pre-FEC bit error rate of 4e-3 an m256 block holds about 65,536 x 4e-3 = 262 errors. The
update budget of 512 flips a period covers them twice over, for the repeated and wrong flips of iterative
decoding.

The design error rate is the load that the decode and update budgets are sized for. Beyond three errors in a
codeword, no output error rate is promised. The design error rate holds from B[1] on. Pair 0 after a core
reset is never decoded, so B[0] is corrected through pair 1 alone, one codeword for each of its bits instead
of two, and at 4e-3 some columns of B[0] hold more errors than one codeword can correct. The stress run
therefore puts a rate of 1e-3 into B[0] and 4e-3 into every later block.

Latency
~~~~~~~

The latency limit is eight block periods from the first word of a block in to its last payload word out.
The design needs seven by construction, because B[i] arrives during T(i) and leaves during T(i+6). At m256
with steady traffic seven periods are 3,584 cycles, 3.4 us. The port register on the deinterleaver link does
not change this, and the workload run measures 6.90 periods.

Cells, macros and outline
~~~~~~~~~~~~~~~~~~~~~~~~~

The cell budget is an estimate until the first synthesis replaces it. ``DECODERS`` is then set to come
nearest the planned 50,000 cells. If the design is still off with ``DECODERS`` at the end of its range, the
planned size is corrected, never padded or cut.

.. list-table::
   :header-rows: 1

   * - unit
     - cells (estimate)
   * - ingest and syndrome (row syndrome, 128-column two-row strip accumulator, row slot packing)
     - 15,000
   * - each decoder (closed form with log and root tables in logic)
     - 7,500
   * - correction and transposed address generator
     - 4,000
   * - window scheduler and syndrome FIFO
     - 2,500
   * - release path
     - 4,000
   * - bank arbiters, read and write multiplexers, bus repeaters
     - 8,000
   * - syndrome update lanes
     - 4,000
   * - registers and counters
     - 2,000
   * - total without the decoders
     - 39,500

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (um2)
   * - ``fakeram_256x128``
     - 16.72 x 84.00
     - 14
     - 19,662.7
   * - ``fakeregfile_64x64``
     - 8.36 x 28.00
     - 10
     - 2,340.8
   * - total
     - 
     - 24
     - 22,003.5

The first synthesis (runs ``synth-1`` and ``synth-2`` in runs/) replaced these estimates. A decoder takes
about 10,560 cells and the rest about 87,500, so even with ``DECODERS`` at 3, the lowest value accepted, the
block has 117,148 synthesized cells, 2.4 times the plan. ``DECODERS`` is therefore 3 and the planned size is
corrected to about 120,000 cells.

The outline follows from the placed area, since scan, taps and repair add to the synthesized cells. In run
``place-1`` the cells, with 5,767 tap cells among them, took 20,181 um2, and with the 22,003.5 um2 of
macros that makes 42,185 um2. At 48% utilization the core needs 42,185 / 0.48 = 87,885 um2, and a 3:2 rectangle of that
area is sqrt(1.5 x 87,885) = 363.1 um wide and 242.1 um high. With the 2.16 um core margin on every side
and the site grid, the die is 368.4 um wide and 245.6 um high. The outline is fixed at RTL freeze by the
same rule. The line-rate mends after the freeze took the block to 126,025 synthesized cells, which fill the
same outline to 49.5% of the core in ``route-19``.

Pin channels
~~~~~~~~~~~~

A data macro has 267 signal pins (clock, enable, write enable, 8 address, 128 write data, 128 read data),
all on its left edge on M4. Inside the core margin the core is 364.1 um wide. The seven pairs of macros take
14 x 16.72 = 234.1 um of it, which leaves 364.1 / 7 - 2 x 16.72 = 18.52 um for each common channel once it is
snapped to the site grid. A channel of that width has 514 vertical tracks on M3 (36 nm pitch), 385 on M5
(48 nm) and 289 on M7 (64 nm), 1,188 in all, and the two macros of a pair bring 534 nets, 45% of them. The
channels carry no power straps and no standard-cell rows, and the pin escapes climb over the macros on M5
and M7.

A syndrome macro has 208 signal pins, of which the 64 write mask pins are tied high in the wrapper. A pair
brings 2 x 144 = 288 switching nets into its 8 um channel of 513 vertical tracks, 56% of them.

Power grid and static IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The limit is 3% of the supply on each rail. Sign-off measures it at the typical corner, where that is
21 mV of 0.7 V, and feeds each rail at the block's M9 supply straps. The grid is therefore sized from the
M9 straps down to each load. The currents below come from the power check of run ``signoff-3`` (210 mW in
all). They rest on the macros' typical-only views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - load
     - power (mW)
     - current (mA)
     - area (um)
   * - data macro (Liberty 3.05, plus 3 added)
     - 6.05
     - 8.6
     - 16.72 x 84
   * - syndrome macro (Liberty 5.85, plus 1 added)
     - 6.85
     - 9.8
     - 8.36 x 28
   * - cells of the syndrome band (y 152 to 180 um), whole row
     - 0.056
     - 0.08
     - 364 x 0.27

A cell row of the syndrome band draws 80 uA over its whole width, so the band's drop comes from the macros.
A syndrome macro draws 9.8 mA through 8.36 um, more than any other load for its width. The path from M9 to a
macro's M4 supply pins runs through a stacked via from M9 down to M6 (V8, V7 and V6), along M6 to the M5
straps over the macro, and down V5 and V4. The kit's resistances are 0.38 ohm/sq on M6, 0.463 on M5 and
0.487 on M4, and 8.2 ohm a cut on V6 and V7 and 6.3 on V8. A stack from an M6 strap of 0.288 um holds two
by two cuts on each level (5.7 ohm), and one from a strap of 0.544 um holds four by two (2.8 ohm). The M7
width rule allows two columns at most.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - syndrome macro, each rail
     - first grid (route-1 to route-7)
     - present grid
   * - M9 straps over the macro
     - none, the nearest 6 to 20 um away and three of them cut at the pin channels
     - one, over each macro of every pair
   * - M6 straps over the macro
     - 5, 0.288 um at 5.4 um pitch
     - 10, 0.544 um at 2.7 um pitch
   * - M5 straps over the macro
     - 1 or 2, at 5.4 um pitch
     - 4, at 2.09 um pitch
   * - stacked vias to M9 (drop)
     - a few, shared with the neighbours, beyond 10 um of M6 at 1.3 ohm/um (about 25 mV)
     - 10 in parallel, 0.28 ohm (2.8 mV)
   * - M6 along to the M5 straps
     - in the line above
     - under 6 um at 0.7 ohm/um, about 1 mV
   * - V5, M5, V4 and the M4 pins
     - about 8 mV with one or two straps
     - about 3 mV
   * - estimate at the macro
     - about 35 mV (sign-off read 45 mV, 6.43%)
     - about 7 mV (1.0%)

A data macro has its own M5 straps at 2.09 um pitch too, and takes the core's M6, now 0.544 um wide, so each
of its 15 M6 straps on each rail has a stack of eight cuts where an M9 strap crosses it. The M9 pitch,
a quarter of the syndrome pairs' pitch (18.2 um), leaves some data macros without a strap of one rail over
them, and these are the grid's worst points. The pin channels stay free of straps on every layer, and
the M6 straps stop 1 um short of the macros' pin edges, where the pin escapes turn. The wider M6 takes 20%
of the layer's tracks where it took 11%.

The estimates were checked with the router's own solver on route-7's placement, the grid rebuilt by each
candidate script and signoff-3's instance powers. The first grid read 8.2% there (its solver reads higher
than sign-off's 6.43%). The present grid read 2.2% on VDD and 2.1% on VSS, at data macros 5 and 6 (VDD) and
7 and 8 (VSS), with every syndrome macro under 1.1%. Sign-off's figure for the routed database is in runs/.

Floorplan
---------

The die is the 3:2 landscape rectangle derived under Cells, macros and outline.

The 14 data macros stand in one row along the south edge, unrotated, as seven pairs. The west macro of each
pair is mirrored (MY), so the pin edges of both face a common channel that holds no cells. The correction
unit and the bank arbiters sit in the band directly north of the row, with the buses of every stream along
it. The ten syndrome macros stand in the middle of the logic band as five pin-facing pairs, with the
decoders and the scheduler around them. The ingest sits west by the deinterleaver pins, with the link's own
registers held in a strip 15 um deep along the west edge, the release east by the client pins, and the
registers along the north edge by the AXI pins. Scan inputs enter on the west edge
and scan outputs leave on the east edge.

The power grid runs from followpins on M1 and M2 through straps on M5 and M6 to a mesh on M8 and M9, whose
top straps are the block's supply pins, and it reaches the M4 supply pins of every macro. Signals use M1 to
M7. Both macros obstruct M1 to M4.


Clocking
--------

``clk`` enters on the west edge and ``aclk`` on the north edge. The tree balances the ``aclk`` sinks to the
``clk`` sinks, so that paths between the domains see the same arrival at both ends. The project's own
script measures the offset of their mean arrivals. The port registers of every edge must arrive within
30 ps of the mean of their clock, because the port budgets count from that mean.

The macros have their own clock branch, balanced among themselves and about 50 ps ahead of the flip-flops
that drive them. This pays the macros' 50 ps input hold without a hold buffer on each of their 3,352 input
pins (1,932 on the data macros and 1,420 on the syndrome macros), and it gives the read paths time. The
margins below rest on the typical-only views (218 ps clock to output, 50 ps setup and hold), so they are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - path
     - budget
   * - flip-flop to macro input
     - 943 - 50 (early macro clock) - 50 (setup) - 30 (uncertainty) = 813 ps for clock to output, logic and
       the bus along the macro row, which leaves about 500 ps to spare
   * - macro output to flip-flop
     - 943 + 50 (early macro clock) - 218 (clock to output) - 30 (uncertainty) = 745 ps for the read
       multiplexers, the forward path and setup, or 723 ps once sign-off adds its 10% derate on the macros'
       typical-only views
   * - hold into a macro
     - the data changes at least 50 ps plus the flip-flop's clock to output after the macro's edge, against
       50 ps of hold and 5 ps of uncertainty (10 ps after the ECO)


Verification and sign-off
-------------------------

The self-checking testbench is written from the interface, and ``design.json`` names its runs.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run or test
     - checks
   * - ``+test=workload``
     - sustained traffic at m256 with errors, measuring the input rate, the block latency and the decodes
       dispatched per period
   * - ``+test=m192``, ``+test=m128``
     - the same traffic in the other modes
   * - ``+test=core_reset``, ``+test=axi_reset``
     - each reset alone in mid-traffic, and an access in the first cycle after it
   * - ``+test=mode_change``
     - MODE write and core reset between modes
   * - ``+test=stalls``
     - random and long ``in_valid`` gaps and ``out_ready`` stalls in every mode
   * - ``+test=alignment``
     - missing and misplaced ``in_sob``
   * - ``+test=beyond_reach``
     - error patterns that the decoder must reject, such as roots beyond the shortened codeword
   * - ``+test=axi``
     - registers, power-up values, reads against updates, and simultaneous AW and W
   * - ``+test=review``
     - the failing cases of the design review, then three m256 loads after a core reset, each with every
       period at 512 cycles, every block out within eight periods and the payload exact: one error in every
       row and column of B[0] to B[57]; errors in B[0] to B[33] that put three in every codeword of pairs 1
       to 33; and three errors in every row and column of the odd blocks B[1] to B[33], each row's three in
       one data word. The last two hold FAILED at 0 and CORRECTED equal to the errors sent
   * - ``+test=stress``
     - m256 at a pre-FEC bit error rate of 4e-3 from B[1] on and 1e-3 in B[0], with the line rate held, then
       after a core reset 8e-3 in B[1] to B[7] and 2e-3 in B[0] with the payload unchecked, and 4e-3 again
       over the periods that build their pair in slot 0 (T(5), T(10), T(15)), each with every period at 512
       cycles
   * - ``+test=strip_load``, ``+test=three_error_load``, ``+test=release_load``, ``+test=slot_zero_load``
     - each of these loads alone from power-up, outside the sign-off runs (``+load_seed=N`` draws other
       errors)
   * - ``tb/unit/fec_decoder_tb.sv``, ``fec_registers_tb.sv``, ``fec_data_side_tb.sv``, ``fec_window_tb.sv``
     - the decoder, the register file, the data banks with correction, and the window scheduler and syndrome
       lanes, each alone

There is one level, so no partition views or flat-timing merge are needed. ``signoff/mannheim_fec.toml``
signs off the A0 database. The hold-and-slew ECO runs on the routed A0 database and is signed off by its own
configuration, which holds it to the B0 limits of the specification (every base limit, with 10 ps hold
uncertainty and 100 ps maximum data transition), a frozen table and the 3% bound. Runs and their records are kept in ``runs/``.
