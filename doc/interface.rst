Mannheim-FEC interface
======================

Mannheim-FEC takes hard decisions from the deinterleaver on one 128-bit valid/ready link and returns the
corrected payload to the client framer on another. Both links and the decoder core run on ``clk``. An
AXI4-Lite slave on ``aclk`` sets the mode and reads the counters. This document gives what you can see at
the ports and registers, and it is the reference that the testbench checks against. The code itself, the
units and the sizes are in the Mannheim-FEC specification.


Ports
-----

Every input and output is synchronous to the clock given in the table. A transfer on a link or an AXI
channel happens at a rising edge of its clock at which both valid and ready are high.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     - 
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - clk
     - core reset, synchronous, active low
   * - ``in_valid``
     - in
     - clk
     - deinterleaver offers a word
   * - ``in_ready``
     - out
     - clk
     - core takes a word (registered)
   * - ``in_data[127:0]``
     - in
     - clk
     - hard decisions
   * - ``in_sob``
     - in
     - clk
     - word is the first of a block
   * - ``out_valid``
     - out
     - clk
     - core offers a payload word
   * - ``out_ready``
     - in
     - clk
     - client takes a word
   * - ``out_data[127:0]``
     - out
     - clk
     - corrected payload
   * - ``out_sob``
     - out
     - clk
     - word is the first payload word of a block
   * - ``aclk``
     - in
     - 
     - AXI clock, ``clk`` divided by two
   * - ``aresetn``
     - in
     - aclk
     - AXI slave reset, synchronous, active low
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``, ``s_axi_awprot[2:0]``
     - in, out, in, in
     - aclk
     - write address channel (``awprot`` is ignored)
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     - aclk
     - write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     - aclk
     - write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``, ``s_axi_arprot[2:0]``
     - in, out, in, in
     - aclk
     - read address channel (``arprot`` is ignored)
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     - aclk
     - read data channel
   * - ``scan_en``
     - in
     - 
     - scan shift enable, held low in functional operation
   * - ``scan_in[15:0]``
     - in
     - clk, aclk
     - scan chain inputs, chain 15 on aclk
   * - ``scan_out[15:0]``
     - out
     - clk, aclk
     - scan chain outputs, chain 15 on aclk
   * - ``VDD``, ``VSS``
     - 
     - 
     - supply

``aclk`` has a rising edge at every other rising edge of ``clk``. Either phase is allowed, and the design
does not depend on which ``clk`` edges coincide with ``aclk`` edges. Control outputs (``in_ready``,
``out_valid``, ``out_sob`` and the AXI ready and valid outputs) are defined from the first edge of their clock
that samples their reset low. ``out_data`` and ``s_axi_rdata`` carry no meaning while their valid is low, and
``out_sob`` is low whenever ``out_valid`` is low. ``s_axi_bresp`` and ``s_axi_rresp`` are always 0 (OKAY).


Blocks and words
----------------

The mode fixes the block width m. A block is m by m bits and arrives row by row in 128-bit words. Bit k of
input word w of a block is stream bit 128w + k, and stream bit s is row s / m, column s mod m (row 0, column
0 is bit 0 of word 0). The last 30 columns of every row are parity.

The output carries payload only. For every row, columns 0 to m-31 are packed densely in row order, so
payload bit q of a block is row q / (m-30), column q mod (m-30), and it leaves in bit q mod 128 of payload
word q / 128. The payload fills the last word of a block exactly in every mode.

.. list-table::
   :header-rows: 1

   * - mode
     - MODE value
     - m
     - input words per block
     - payload words per block
     - block period P (cycles)
     - line rate (bits per cycle)
   * - m256
     - 0
     - 256
     - 512
     - 452
     - 512
     - 128
   * - m192
     - 1
     - 192
     - 288
     - 243
     - 384
     - 96
   * - m128
     - 2
     - 128
     - 128
     - 98
     - 256
     - 64

Blocks are numbered from every core reset: B[0] is the first block taken after it, then B[1], B[2] and so
on.


Deinterleaver link
------------------

The core takes ``in_data`` and ``in_sob`` at every edge at which ``in_valid`` and ``in_ready`` are high. The
deinterleaver need not hold a word that was not taken, and ``in_valid`` may fall without a transfer.

After a core reset the core discards every word it takes until one carries ``in_sob``. That word is word 0
of B[0]. From then on the core counts the words of each block itself, using the input words per block of
the active mode, and never realigns to ``in_sob``. A word 0 of a block without ``in_sob``, or ``in_sob`` on
any other word, adds one to ALIGN_ERRORS and is taken as the count places it. Discarded words before B[0]
are not counted. You recover from an alignment error with a core reset.


Block periods and in_ready
--------------------------

The core works in block periods. B[i] arrives during period T(i). T(0) begins in the cycle in which word 0 of
B[0] is taken, and every later period begins in the cycle after the previous one ends. T(i) ends in the first
cycle that meets all of these conditions:

- the cycle is at least the P-th cycle of T(i), counting its first cycle as one;
- the last word of B[i] has been taken in that cycle or earlier;
- from T(6) on, the last payload word of B[i-6] has been transferred on the client link in an earlier
  cycle.

The core's own work on older blocks must be finished too (the row syndromes of B[i-1] stored and the strip
read of B[i-2] done). The strip read of B[i-1] may go on into T(i+1). Both are bounded well inside the first P cycles of a
period at any error content, so they never move the end of a period.

``in_ready`` is low during a core reset and the syndrome clear that follows it (see Resets). It is then high
while the core discards words before B[0]. From T(0) on, ``in_ready`` is low from the cycle after the last
word of B[i] is taken to the end of T(i), and it is high in the first cycle of T(i+1). If T(i+1) begins in
the cycle after the last word of B[i], ``in_ready`` stays high.

While a block still has words to come and arrives at or below the line rate of the mode, ``in_ready`` is high.
A block arrives at or below the line rate when no L consecutive cycles of its period take more than
ceil(L x W / P) of its W input words. A block that arrives faster than the line rate can see ``in_ready`` fall
before its last word, at any point of the period. Its row syndromes wait in a short queue while the syndrome
memory is busy with the new pair's clear, the column syndromes of the previous block and the sweep, and
``in_ready`` falls while that queue is nearly full. No word is lost, and the period still ends as stated above.

A period therefore lasts at least P cycles, which sets the highest input rate. At m256, with ``in_valid`` and
``out_ready`` high in every cycle, every period lasts exactly 512 cycles at any error content, and
``in_ready`` never falls after it first rises. In the other modes the same holds when the deinterleaver sends at the line rate, with the words
of each block spread evenly over its period (word k in cycle 1 + floor(k (P-1) / (W-1)) of the period, so that
the last word comes in its P-th cycle). A late deinterleaver or a stalled client stretches the period, and no
word is lost.


Client link
-----------

The client takes ``out_data`` and ``out_sob`` at every edge at which ``out_valid`` and ``out_ready`` are high.
Once ``out_valid`` is high it stays high, with ``out_data`` and ``out_sob`` unchanged, until the word is taken.
Only a core reset ends an offer early. The client may hold ``out_ready`` low for any number of cycles, and the
core may leave gaps between words.

Blocks leave whole and in order, each as its payload words in order. ``out_sob`` is high on payload word 0 of
every block and low on every other word.

B[i] leaves during T(i+6). Its first payload word is transferred after the last word of B[i+5] has been taken,
and its last payload word before word 0 of B[i+7] can be taken. From first word in to last payload word out, a
block therefore spends at most seven periods in the core. That is the design's figure, and the specification's
limit is eight periods. Blocks leave only as later blocks arrive, so when the deinterleaver stops after B[n],
blocks up to B[n-5] leave and the last five stay inside until traffic resumes or a core reset drops them.

Latency is counted in block periods of P cycles, from the cycle in which word 0 of a block is taken to the
cycle in which its last payload word is transferred. With a client that holds ``out_ready`` high and a
deinterleaver that keeps up with the line rate, every block leaves within eight block periods. A client that
holds ``out_ready`` low holds back the release and stretches the period in which it does so, and each such
cycle delays the output that follows by at most one cycle. The latency of a block is then at most eight block
periods plus the number of cycles in which ``out_ready`` was low between its first word in and its last
payload word out. A late deinterleaver stretches the periods in the same way.


Correction
----------

Each row r of two adjacent blocks, column r of B[i-1] followed by row r of B[i], is a codeword of pair i
(the specification gives the code). Pairs 1 and later are decoded. Pair 0 of every core reset is neither
decoded nor counted, because B[0] was encoded against a block that the core never saw, and B[0] is corrected
through pair 1 alone.

When every codeword of pair 1 and later holds at most three errors, every block leaves with its payload
exactly as the encoder produced it. With no errors at all, the decoders are never used and DECODES, FAILED
and CORRECTED stay at zero. With more errors the core corrects what iterative decoding reaches within the
window of five pairs, and the output may keep some errors.

Beyond these cases the counter values depend on the order in which codewords are decoded. A codeword with more
errors than it can correct may be miscorrected, a later pass can flip those bits back, and each of these
flips counts. You can rely on these relations at any time when no decode is in flight:

- FAILED is at most DECODES;
- CORRECTED is at least DECODES minus FAILED, since every accepted result flips one to three bits;
- CORRECTED is at most three times the difference DECODES minus FAILED;
- a single error whose two codewords hold no other error adds nothing to FAILED.

A result is accepted only if its locator degree (one to three) equals the number of distinct roots found,
every position lies inside the shortened codeword of 2m bits, and the error pattern reproduces all three
syndromes S1, S3 and S5. Any other result is a failure, and it flips nothing.


Registers
---------

The AXI4-Lite slave decodes ``awaddr`` and ``araddr`` as byte addresses and ignores bits [1:0]. Every response
is OKAY. Addresses that the table does not list read as zero, and writes to them or to read-only registers
have no effect.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - address
     - name
     - access
     - content
   * - 0x000
     - MODE
     - RW
     - [1:0] mode for the next core reset, reset value 0 (m256). A write with ``wstrb[0]`` low, or with
       ``wdata[1:0]`` equal to 3, leaves MODE unchanged. Bits [31:2] read as zero.
   * - 0x004
     - STATUS
     - RO
     - See the STATUS table.
   * - 0x010
     - CORRECTED
     - RO
     - bits flipped by accepted results
   * - 0x014
     - FAILED
     - RO
     - decoder results that were not accepted
   * - 0x018
     - DECODES
     - RO
     - syndromes dispatched to the decoders
   * - 0x01C
     - ALIGN_ERRORS
     - RO
     - words with a misplaced or missing ``in_sob``
   * - 0x020
     - BLOCKS_IN
     - RO
     - blocks whose last word has been taken
   * - 0x024
     - BLOCKS_OUT
     - RO
     - blocks whose last payload word has been transferred

.. list-table:: STATUS
   :header-rows: 1
   :widths: 12 88

   * - bits
     - content
   * - [1:0]
     - active mode
   * - [3:2]
     - zero
   * - [4]
     - core in reset (``rst_n`` low)
   * - [5]
     - syndrome clear after the core reset done, core ready for traffic (set one ``clk`` cycle before
       ``in_ready`` first rises)
   * - [6]
     - aligned, word 0 of B[0] taken
   * - [31:7]
     - zero

A read returns STATUS as it stands in the ``clk`` cycle before its AR handshake edge. [6] is set from the cycle
that begins with the edge at which word 0 of B[0] is taken.

The six counters live in the core. Each is 32 bits wide, adds all events of one cycle at once, saturates at
0xFFFFFFFF and clears on a core reset. They include events of every pair, including results of a pair that
has just left the window. A read of a counter or of STATUS returns a copy that is taken at the ``aclk`` edge
of the AR handshake. An event reaches its counter at the second ``clk`` edge after the cycle in which it
happens, so the copy holds every event up to the third ``clk`` cycle before that edge and none of the last
two. Each of the 32 bits is taken at that one edge, so a read never mixes two counts.
BLOCKS_IN, BLOCKS_OUT and ALIGN_ERRORS count a link transfer from the third ``clk`` edge after the edge of
the transfer, so a read whose AR handshake is at that edge or later includes it and an earlier read does not.

The slave holds one write and one read at a time, and every ready and valid it drives comes from a register,
so no input reaches an output in the same cycle. It takes a write only when both the address and the data
are offered. In the cycle after it first sees ``s_axi_awvalid`` and ``s_axi_wvalid`` both high, with no write
response waiting or with one being taken in that cycle, it raises ``s_axi_awready`` and ``s_axi_wready``
together for one cycle, so both handshakes happen at the same edge. ``s_axi_bvalid`` rises in the next cycle,
and the register holds the new value from that cycle on. Reads work the same way. ``s_axi_arready`` is high
for one cycle, the cycle after the slave first sees ``s_axi_arvalid`` high with no read response waiting or
with one being taken, and ``s_axi_rvalid`` rises with the data in the next cycle. Each response stays until
its ready is high. A master that follows AXI4-Lite, and so never waits for a ready before raising its valid,
sees every request complete.

Resets
------

Both resets are synchronous and active low. A reset takes effect at the first edge of its clock that samples
it low, and one such edge is enough. A word or request that the block takes at that edge is dropped, a word
that the client takes at that edge is delivered, and an AXI response that the master takes at that edge is
delivered. Cycle 0 below is the first cycle of the reset's clock in which the reset is high again.

Core reset alone (``rst_n`` low, ``aresetn`` high)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- From the cycle after the first edge with ``rst_n`` low, ``in_ready`` and ``out_valid`` are low. Every block
  in flight is dropped, and a block that was partly transferred to the client is cut short.
- The counters clear at the first edge with ``rst_n`` low. A read whose AR handshake is at that edge returns
  the count before the clear, and later reads while ``rst_n`` is low return zero. STATUS[4] is 1, STATUS[5]
  and STATUS[6] are 0.
- At every ``clk`` edge that samples ``rst_n`` low, the active mode is loaded from MODE. STATUS[1:0]
  follows it.
- The AXI slave keeps working, and MODE is unchanged.
- ``in_ready`` stays low in cycles 0 to 63 while the core clears the syndrome memory, and it rises in a cycle
  from 64 to 68. A word offered in cycle 0 is not taken. From the rise on, the core discards words until
  one carries ``in_sob``, as described under Deinterleaver link.
- ``out_valid`` stays low until B[0] leaves during T(6).

AXI reset alone (``aresetn`` low, ``rst_n`` high)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- From the ``aclk`` cycle after the first edge with ``aresetn`` low, ``s_axi_awready``, ``s_axi_wready``,
  ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low. A request or response that was
  outstanding is dropped, and no response follows it.
- At every ``aclk`` edge that samples ``aresetn`` low, MODE is loaded with the active mode.
- The core keeps running in its active mode. Both links go on without a lost word, and the counters keep
  counting.
- A request offered in cycle 0 is taken at the end of cycle 1 and completes normally. A read of MODE then
  returns the active mode, and a read of a counter returns the running count.

Both resets at power-up
~~~~~~~~~~~~~~~~~~~~~~~

- At every ``aclk`` edge that samples both resets low, MODE is loaded with m256 (0). The active mode takes
  MODE at the next ``clk`` edge that samples ``rst_n`` low.
- ``rst_n`` must therefore stay low for at least one ``clk`` edge after the first ``aclk`` edge at which both
  resets are low. The active mode and STATUS[1:0] are undefined until that ``clk`` edge, and the outputs
  are undefined before the first edge of their clock that samples their reset low.
- The resets may rise in either order. If ``aresetn`` rises first, a write to MODE before ``rst_n`` rises sets
  the mode that the core starts in. If ``rst_n`` rises first, the core starts in m256, and MODE reads m256.

Mode change
~~~~~~~~~~~

You change the mode by writing MODE and then resetting the core. The core takes the MODE value that is visible
in the last ``clk`` cycle with ``rst_n`` low, so a core reset that is still low in or after the cycle in which
the write's ``s_axi_bvalid`` is first high takes the new mode. As seen at the links, a mode change is a core
reset (every block in flight is dropped), and the first block after it has the new mode's sizes. A write to
MODE while ``rst_n`` is high changes nothing in the core until the next core reset, and STATUS[1:0] shows the
old mode until then.


Requests that meet
------------------

Wherever two requests can meet on one address or resource, the table gives the outcome or states that the
order is free. Only the last three rows can be seen directly at the ports, but every row decides what leaves
the core.

.. list-table::
   :header-rows: 1
   :widths: 20 32 48

   * - resource
     - requests
     - outcome
   * - data bank
     - ingest write, strip read, release read and correction read or write in one cycle
     - Each bank serves one access a cycle with the priority ingest write, strip read, release read,
       correction. The loser waits. Ingest, strip reader and release never use the same buffer in one
       period, so none of them waits for another, and correction waits for all three. The release holds
       both banks of its buffer for the whole of its read phase. The strip reader gives cycles to correction
       as the next row says.
   * - data bank
     - correction and strip reader on a word of the strip buffer (B[i-1], or B[i-2] while its strip runs
       late)
     - While a flip for the buffer waits, the strip reader leaves at least one cycle in four of the
       buffer's banks to correction, and otherwise it reads every cycle. The strip reader's position at the
       start of the flip's accept cycle decides. If the strip reader has read the word by then, the flip
       also updates the crossing codeword's syndrome. If not, a strip read of that word, in the accept cycle
       or later, returns the word with the flip applied, whether or not the flip has been written, and the
       flip updates only its own codeword. Either order gives consistent syndromes, and the strip read never
       waits.
   * - data bank
     - correction and ingest on a word of B[i]
     - The ingest writes each word within three cycles of taking it, well before the row's syndrome is
       deposited, so no flip can reach a word that is still to be written.
   * - data bank
     - two flips in one word, or a read of a word with a write in flight
     - Flips of one result that fall in one word are merged into one masked read-modify-write. A correction
       read of a word with a correction write in flight waits for that write. A strip read returns the word
       with every flip of it that is not yet written applied, as the row above says, and a release read
       never meets a flip (next row).
   * - data bank
     - release and correction on B[i-6]
     - Flips for that buffer go before all others. The release of B[i-6] starts when no flip for its buffer
       is queued, in a decoder or in flight, and at the latest in a fixed cycle of the period that lets it
       end within P cycles with a ready client. A flip of B[i-6] that is not written when the release
       starts is dropped, so above the design error rate the block can leave with errors that the flip
       would have corrected, and the period does not stretch.
   * - syndrome word
     - row deposit, column deposit and updates to one word, one to three cycles apart
     - Every contribution is XORed into its slot, and the order of deposits and updates is free. Each
       read-modify-write forwards from the youngest write-back in flight to the same word, so none is lost.
   * - syndrome word
     - read and write of one word in the same cycle
     - The memory returns the old word. Update reads and sweep reads both take the new value from the
       lane's forward path.
   * - syndrome read port
     - sweep read and a deposit or update read in one cycle
     - The sweep read goes first and the other waits. While a row or column deposit waits, the sweep leaves
       the read ports free in two cycles of every three, so the deposits keep pace with the ingest and
       the strip reader.
   * - syndrome word
     - decodes of two codewords that share a bit (one in each of two neighbouring pairs)
     - A visit of the sweep starts only when the results of the visit before last, and of the last visit if
       it swept the same pair or a neighbour, have reached the syndromes. Neither codeword is decoded while
       the other's flip of the shared bit is still on its way.
   * - syndrome word
     - update for a pair that has left the window
     - The update is dropped, and its data flip still goes ahead.
   * - syndrome word
     - sweep read of the newest pair before its slots are cleared
     - The pair is left out of the sweep until its clear is done, and any read of it, in the syndrome FIFO
       too, is discarded.
   * - syndrome word
     - deposit or update of the newest pair before its slots are cleared
     - A row deposit waits until the clear has written its word. A column deposit and every own or crossing
       update wait until the whole clear is done. Deposits of the previous pair, from rows or a strip that
       run late, do not wait.
   * - counter
     - AR handshake and a counter update at the same edge
     - The read returns the value before the update, as described under Registers.
   * - register
     - a write and a read of one register
     - A read whose AR handshake comes before the cycle in which ``s_axi_bvalid`` of the write is first high
       returns the old value. One at or after that cycle returns the new value.
   * - register
     - AW and W offered in the same cycle, or one before the other
     - The slave waits until both are offered and takes them at the same edge as one write.


Scan
----

Every flip-flop is a scan flip-flop. ``scan_in[k]`` feeds chain k and chain k ends at ``scan_out[k]``. Chains
0 to 14 hold the flip-flops on ``clk``, and chain 15 holds those on ``aclk``. In shift mode ``scan_en`` is
high and the tester drives ``clk`` and ``aclk`` in phase at 10 ns. ``scan_en`` is also the test enable of
every clock gate, so each chain shifts through gated clocks. In functional operation ``scan_en`` must stay
low, ``scan_in`` is ignored and ``scan_out`` carries no meaning.
