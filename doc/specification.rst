.. ==========================================================================
.. specification.rst  Milos-ECE block specification
.. ==========================================================================

=====================================
Milos-ECE exponent compression engine
=====================================

1 Design
========

Milos-ECE compresses the exponents of BF16 tensors on their way to HBM and
restores them on the way back. One engine serves one HBM3 channel, and the
accelerator carries 64 of them. The write path takes 4 KiB blocks (2,048
values, 128 beats of 256 bits) from the fabric, codes each block's exponents
with a length-limited canonical prefix code built for that block, and sends
the packed block to the memory controller. The read path takes packed blocks
from the memory controller and returns the original beats to the fabric. The
coding is lossless, and a block that coding would not shrink is stored raw.

Each direction sustains one fabric beat per cycle at 1.47 GHz (680 ps), which
is one block every 128 cycles, while the coded exponents of a block average
8 bits or less over the window given in section 6.4.

The engine is hardened as one flat level, ``milos_ece``, on ASAP7. It holds 36
SRAM macros and about 82,000 instances after scan, clock tree, hold repair and
spare cells. The number of coding lanes in each direction is the parameter
``LANES``, which is 16.

1.1 Terms
---------

The following terms are used throughout.

=============== ===========================================================
Term            Meaning
=============== ===========================================================
value           one BF16 number (sign, 8-bit exponent, 7-bit mantissa)
beat            one 256-bit AXI4-Stream transfer of 16 values
block           128 beats (2,048 values) on the fabric side, ending on TLAST
step            one beat of a block, coded or decoded by all lanes together
lane            one of 16 coders, which handles value position l of each beat
bin             the symbol of a value's exponent (0 to 63)
string          the bits that one lane produces for one block
word            32 bits of a string or of the packed stream
=============== ===========================================================

2 Data format
=============

2.1 Values and beats
--------------------

Value i of a beat (i from 0 to 15) is ``tdata[16i+15:16i]``. Bit 15 of a value
is its sign, bits 14 to 7 its exponent and bits 6 to 0 its mantissa. The
sign-mantissa byte of a value is its sign followed by its mantissa (sign in
bit 7). Value 16s+i of a block is value i of beat s.

2.2 Bins
--------

The tensor maximum M is an 8-bit register (section 8). The bin of an exponent
e is found as follows.

======================================== =====================
Exponent                                 Bin
======================================== =====================
e = 0 (zero or subnormal value)          62
1 <= e <= M and M - e <= 61              M - e (0 to 61)
any other e                              63 (escape)
======================================== =====================

Exact zeros, which padding, ReLU and masking make common, therefore get a code
of their own and never escape. The write path takes M from its configuration
at the first beat of each block, and the block header carries it.

2.3 Code lengths
----------------

The code is built from the block's 64 counts c(b), which add up to 2,048.
Let msb(c) be the index of the highest set bit of c. The length of each bin
is then set by these rules, applied in order.

1. A bin b from 0 to 62 with c(b) >= 8 gets the length
   L(b) = max(1, 11 - msb(c(b))). A count of 1,024 or more gets 1 bit, a count
   from 8 to 15 gets 8 bits, and a block of 2,048 equal exponents gets 1 bit.
2. A bin b from 0 to 62 with 1 <= c(b) <= 7 is moved into the escape and gets
   L(b) = 0. A bin with c(b) = 0 also has L(b) = 0.
3. The escape total E is c(63) plus the counts of every moved bin.
4. The escape (bin 63) gets L(63) = 0 when E = 0, and otherwise
   L(63) = min(8, max(1, 11 - msb(E))).

Every used length is then from 1 to 8, and the Kraft sum is at most 1.
Each coded bin's term 2^-L(b) is at most c(b)/2,048. When E is from 1 to 7,
the other terms are multiples of 8/2,048 that add up to at most 2,040/2,048,
which leaves room for the escape's 8-bit code. A length of 0 means the bin has
no code. A value whose bin has no code is sent as an escape.

2.4 Canonical codes
-------------------

Codes are canonical. Symbols with a length are taken in order of length and
then of bin, escape included, and numbered from 0 in that order (the symbol
index). With n(L) the number of symbols of length L, the first code of each
length is first(1) = 0 and first(L+1) = 2 (first(L) + n(L)). The k-th symbol of
length L (k from 0) gets the code first(L) + k, sent most significant bit
first. The base of a length is the number of symbols with shorter codes.

A value is coded as follows.

=================================== =========================================
Case                                Bits sent
=================================== =========================================
bin 0 to 62 with L(bin) > 0         the code of its bin, L(bin) bits
bin 63, or L(bin) = 0               the escape code, L(63) bits, then the
                                    8-bit exponent, most significant bit first
=================================== =========================================

A value therefore takes 1 to 16 bits.

2.5 Size sum and the raw-or-coded decision
------------------------------------------

The size sum S of a block is the sum over coded bins of c(b) L(b), plus
E (L(63) + 8). It equals the total length of the 16 lane strings. The coded
block's exponent part (everything but the sign-mantissa words) is at most
S + 1,744 bits, the bound being made of the table beat (256), the header beat
(256), the pad bits of 16 strings (16 x 31), the unused third starting words
(16 x 32) and the pad words (7 x 32).

The size register starts each block at 1,744 and adds S. The block is coded
when the register is below 16,384, and is otherwise stored raw. A coded block
therefore has at most 127 beats on the memory side, and a raw one has 128.
Stepping A1 lowers the limit (section 15.1).

2.6 Lane strings and words
--------------------------

Lane l codes value l of every beat, so at step s it codes value 16s+l. Its
string is the concatenation of the bits of its 128 values, step 0 first, and
has a length n(l) from 128 to 2,048 bits. The string is cut into W(l) =
ceil(n(l)/32) words aligned to its end, so the first word starts with
p(l) = 32 W(l) - n(l) pad bits (0 to 31), which are zero. In each word the
earliest bit is bit 31.

2.7 The take rule
-----------------

A decoder lane holds the bits of its string in a buffer. Before step 0 it takes
words until it holds at least T = 48 bits, which is two words when p(l) <= 16
and three otherwise. Pad bits are not counted as held. After each step but the
last it takes one more word when it holds fewer than 48 bits and has words left. The words
taken before step 0 are the lane's starting words, S(l) of them (2 or 3).

Held bits never exceed 79 after a take, and a value takes at most 16 bits, so
the lane holds at least 32 bits at the start of every step. Whether a word is
taken after step s depends only on R(s), the number of bits of the string
after step s. The lane has U(s) = max(0, floor((R(s) - 48)/32)) words not yet
taken, and takes one after step s when U(s-1) > U(s). This lets the encoder
run backward, as section 5 describes.

2.8 The packed stream
---------------------

The stream that the decoder reads is a sequence of N words w(0) to w(N-1),
with N a multiple of 8, in this order.

=============== ======== =====================================================
Words           Count    Content
=============== ======== =====================================================
w(0) to w(7)    8        header (section 2.9)
w(8) to w(55)   48       starting words, three a lane in lane order; word j of
                         lane l is w(8+3l+j), and the third is zero for a lane
                         that takes two
w(56) onward    P        pad words (0 to 7, zero) that make N a multiple of 8
then            per step for each step s from 0 to 127, its four
                         sign-mantissa words followed by the words taken after
                         step s, in lane order
=============== ======== =====================================================

The four sign-mantissa words of a step hold the 16 sign-mantissa bytes of its
beat. Byte i is bits 8i+7 to 8i of the 128-bit group, and word k is bits
32k+31 to 32k of it, so value i lies in word i/4 at byte i mod 4.

2.9 Header
----------

The header gives the decoder what it needs before step 0. Its fields are these.

========= ========= ==========================================================
Word      Bits      Field
========= ========= ==========================================================
w(0)      7:0       tensor maximum M
w(0)      18:8      total words, the sum of W(l), which the lanes take
w(0)      21:19     pad word count P
w(0)      31:22     zero
w(1..6)   all       lane lengths as one 192-bit field F, with n(l) in
                    F[12l+11:12l] and w(1+k) = F[32k+31:32k]
w(7)      all       zero
========= ========= ==========================================================

The starting word count follows from the length, since S(l) is 3 when
p(l) > 16 and 2 otherwise.

2.10 Memory-side blocks
-----------------------

A coded block on the memory side has 1 + N/8 beats. Beat 0 carries the 64 code
lengths, with L(b) in ``tdata[4b+3:4b]``. Beats 1 to N/8 carry the stream in
reverse word order: word k of beat j (``tdata[32k+31:32k]``) is
w(N - 1 - 8(j-1) - k). The header is therefore the last beat, with w(0) in its
word 7, and the first stream beat holds the end of step 127.

A raw block is the 128 original beats. The beat count that TLAST marks tells
the two apart, because a coded block has at most 127 beats. Every lane takes at
least two words after its starting words, so the smallest coded block has 76
beats (N = 600).

2.11 Decoding
-------------

A decoder lane forms the left-aligned limit of each length,
lim(L) = (first(L) + n(L)) 2^(8-L), and compares the next 8 bits of its string
(the window) with all eight at once. The code length is the smallest L for
which the window is below lim(L), and the symbol index is
base(L) + floor(window / 2^(8-L)) - first(L). When L(63) > 0 and the first
L(63) bits of the window equal the escape code, the value takes L(63) + 8
bits, and its exponent is the 8 bits after the code. Otherwise the symbol
table maps the index to a bin, and the exponent is M - bin for bins 0 to 61
and 0 for bin 62.

A window that is at or above lim(8) matches no code, which only a corrupt
block can give. A lane that has taken all its words reads zeros past the end of
its string, and a stream that ends early reads as zero words, so every coded
block ends after 128 steps with 128 fabric beats and tlast on the last. A
corrupt block gives beats whose contents are not specified. Such a window, or
a table with a length above 8 or a Kraft sum above 1, consumes an unspecified
number of bits, so the words taken are then not specified either. WORD_ERR
still compares the two values that RD_WORDS shows.

3 Interfaces
============

Ports, registers and the outcome of every request are given in the Milos-ECE
interface specification. This section gives the rules that the data path
depends on.

Every port belongs to one interface, and its prefix names it. The fabric
streams (``fab_wr_``, ``fab_rd_``) enter and leave at the west edge, the
memory-controller streams (``mc_wr_``, ``mc_rd_``) at the east edge, and the
register port (``reg_``) at the west end of the north edge. Both streams of
each direction carry blocks in order, and a direction never reorders blocks.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

The two clocks are asynchronous to each other.

=========== ========= =======================================================
Clock       Period    Domain
=========== ========= =======================================================
clk         680 ps    write path on clk_wr, read path on clk_rd, wake logic,
                      port valid registers and configuration copies ungated
reg_clk     4.0 ns    register port and its side of the crossings
both        10 ns     scan shift (mode shift)
=========== ========= =======================================================

Each direction runs on its own branch of clk, stopped by a root clock gate next
to the clock pin. The branches are clk_wr and clk_rd. The SRAM clock pins are
on taps of ungated clk, and each SRAM's chip enable selects its cycles.

Either clock may run at its rated period or slower, at any ratio. reg_clk may
stop while both resets are high. The core keeps its configuration, and status
and events wait until reg_clk runs again.

4.2 Modes
---------

The modes are func and shift. In shift, scan_en and test_mode are 1, every
clock gate passes its clock through its test enable, and both clocks run at
10 ns. In func both are 0.

4.3 Resets
----------

The resets rst_n and reg_rst_n are asynchronous inputs, active low. Each is
synchronized into its own domain, on both edges, by a two-stage synchronizer
without asynchronous reset. All other registers reset synchronously, because
no ASAP7 scan flop has an asynchronous reset. Every output that refuses or
offers a transfer (the four tready and tvalid outputs of the streams and
reg_ack) is a register, so it changes only on a clock edge.

The synchronized reset acts in two steps. In the first cycle it clears the
handshake output registers, and one cycle later it resets the logic behind
them, through a registered reset tree. Both root clock gates are held open
while the synchronized rst_n is active and for eight cycles after it, so that
the synchronous reset reaches every gated register.

The handshake outputs are cleared on the third rising edge after the reset
input falls and the logic on the fourth, and both are released together on the
fourth edge after it rises. The minimum lengths below cover the synchronizer,
the two steps and the crossings. For rst_n the binding case is the status
crossing, in which the core reset must outlast the register side's reaction to
a request (three reg_clk and three clk cycles, 14.0 ns or 21 clk cycles), and
the stated minimum leaves half as much again as margin. For reg_rst_n four
reg_clk cycles are needed.

=========== ============================== ====================================
Reset       Minimum low time               Cleared
=========== ============================== ====================================
rst_n       32 clk cycles (21.8 ns)        both paths, wake logic, core side of
                                           both crossings, core counters
reg_rst_n   8 reg_clk cycles (32 ns)       every register, register side of
                                           both crossings
=========== ============================== ====================================

With a clock slower than its rated period, the minimum rst_n is the longer of
32 clk cycles and 1.5 times three cycles of each clock, and the 140 ns bounds
of the Milos-ECE interface specification grow by the larger ratio of a clock's
period to its rated one.

4.4 A reset of one domain alone
-------------------------------

While rst_n is active, every stream port refuses transfers (tready and tvalid
low). Blocks in flight in either direction are dropped, and a block that was
being sent on mc_wr or fab_rd ends without TLAST. Each neighbour must drop its
partial block when the engine's rst_n is asserted and restart at the first beat
of a block. The engine itself drops a misframed block on either input
(section 5.5 and section 6.5), so it realigns at the next TLAST if a neighbour
does not. When rst_n ends, the core waits for one complete configuration
transfer from the register domain before it accepts a first beat, so a reset of
clk alone leaves both domains in step. Its counters restart at zero.

While reg_rst_n is active, reg_ack stays low and the port accepts no request.
Every register returns to its reset value. The core keeps its last
configuration until the first configuration transfer after the reset ends,
which carries the reset values, so each direction stops at its next block
boundary until software enables it again. The held data of the crossing is not
reset, and it changes only after the core side has seen the request fall, so a
reset in the middle of a transfer cannot tear the value that the core takes.

5 Write path
============

5.1 Pipeline
------------

The write path works on three blocks at once, each in its own staging slot of
four 128x64 RAMs (two for the exponent plane, two for the sign-mantissa
plane). A block passes through three stages of 128 cycles.

=========== ===================================================================
Stage       Work
=========== ===================================================================
T0 ingest   writes beat s to row s of its slot, computes 16 bins a cycle and
            counts them into 64 histogram bins
T1 build    computes lengths, canonical codes and the size sum in one pass over
            the 64 bins, writes each bin's entry into the next-block half of all
            16 lane tables from one shared set of write registers, then decides
            raw or coded
T2 encode   reads the slot from row 127 down to row 0, each lane looks its bin
            up in its own table and puts the code in front of its string, and
            the emitter sends the table beat, the reversed stream and the header
=========== ===================================================================

A raw block is sent from its slot in forward order in T2.

5.2 Backward encoding
---------------------

Encoding runs backward, from step 127 to step 0, so that every word is complete
when the stream needs it. Each lane keeps an accumulator of the front of its
string. At each step it puts the step's code in front of the accumulator, and
when the accumulator then holds 80 bits or more it emits its last 32 bits as a
word. By section 2.7, a word emitted while processing step s is exactly the
word that the decoder takes after step s, so no reorder buffer is needed. The
48 to 79 bits left after step 0 are the lane's starting words, with the pad in
front.

The emitter collects the words of each step in reverse lane order and puts the
step's four sign-mantissa words (word 3 first) after them. This is the stream
in reverse word order, which section 2.10 packs eight words a beat. After step
0 it adds the pad words, the starting words in reverse order and the header.
Its output FIFO absorbs steps with more than four taken words and the 56 to 63
words at a block's end, while the next block's first steps are encoded.

5.3 Lane tables
---------------

Each lane has its own 64x64 register file, whose address is the bin. The two
32-bit halves hold the tables of the current and the next block, and the halves
alternate from block to block. T1 writes the next half with masked writes while
T2 reads the current one. T1 starts writing a half only after the T2 pipeline
that read that half has drained, which a table written for the block after next
could otherwise overwrite while its last lookups are in flight.

5.4 Throughput
--------------

Each stage takes 128 cycles, so a block enters every 128 cycles while the
memory-controller stream takes a beat a cycle. A coded block has at most 127
beats and the table beat, so the memory side keeps up.

5.5 Framing
-----------

A write block is the beats up to and including TLAST. A block of exactly 128
beats is coded or stored raw. A block whose TLAST comes early, or that has no
TLAST on beat 128, is dropped whole, the beats after beat 128 are dropped up to
and including TLAST, and the sticky error WR_FRAME is set. The bit is set at an
early TLAST, or at beat 128 when that beat has no TLAST. The next beat then
starts a new block.

6 Read path
===========

6.1 Pipeline
------------

The read path receives a block into one of two staging slots of four 128x64
RAMs each, one beat a row, while it decodes the block in the other. It keeps
the table beat when it arrives and builds the decode tables from it. It
captures the header and starting words from the block's last seven beats as
they arrive, so decoding can start in the cycle after the last beat. Captured
tables and starting words are held for each slot.

A slot is free once the reader has read its last needed row, and mc_rd_tready
is low unless a slot is free, so a new block never overwrites one that is still
being read. The captured tables and starting words are kept for each slot until
that slot's block has started decoding.

6.2 Decode
----------

The stream reader reads the slot backward, eight words a cycle, starting at the
row after the starting words. Each of the 16 decode lanes decodes one symbol a
step from its private bit buffer. The code limits (first code, count and base
of each length), the escape code and the symbol table are held in flops, one
copy for each group of four lanes, and loaded for the next block while the
current one is decoded. The refill unit hands up to four words a cycle to the
lanes that asked for one, in lane order. All lanes stall together when any lane
holds fewer bits than its next symbol may need. The output stage joins the 16
exponents with the step's sign-mantissa bytes into one fabric beat.

A raw block is sent from its slot in forward order.

6.3 Word count
--------------

At the end of each coded block the decoder registers the number of words its
lanes took, together with that block's header total, and the pair can be read
at the register port. The two are equal for a well-formed block.

6.4 Refill and sustained rate
-----------------------------

The parse takes the stream from the reader's view of its next three rows (24
words) and consumes it one decoded step at a time, first the step's four
sign-mantissa words and then the words that its lanes took, in lane order. The
take flags of each step wait in a four-entry FIFO. In one cycle the parse takes
one step, or two steps when their taken words add up to eight or fewer and the
sign-mantissa FIFO has two free places. A step that took more than eight words
hands out its first eight and the rest in the next cycle. The parse pops up to
two rows a cycle, and a word that it hands out is in its lane's buffer two
cycles later, after the refill stage register. The parse takes step 0 of a
coded block in the cycle in which the block's first row is at the head of its
view, so a queued block starts one step behind the decoder.

The decoder stalls all lanes while the take FIFO is full, or while a lane that
still waits for a word holds fewer than 16 bits.

A step whose codes average 8 bits needs four sign-mantissa words and four lane
words, which is one row. The reader delivers a row a cycle, so the read path
sustains a beat a cycle under the rate condition of section 12.2. Only runs of
escapes can be denser.

6.5 Framing
-----------

A block of more than 128 beats is cut at 128 and sent as a raw block, the rest
is dropped up to and including TLAST, and the sticky error RD_FRAME is set. A
block of fewer than 76 beats cannot be coded, and is dropped whole with RD_FRAME
set. The bit is set at an early TLAST, or at beat 128 when that beat has no
TLAST. A coded block whose contents are corrupt still ends after 128 steps.

7 Memories
==========

All 36 macros are ASAP7 fake SRAMs with typical-only timing. Their outputs are
registered before any logic, and their inputs come from registers placed at
their pins.

=========================== ====================== ===== ====================
Use                         Macro                  Count Access each cycle
=========================== ====================== ===== ====================
write staging, 3 slots of 4 fakeram7_128x64        12    one slot written,
                                                         one slot read
read staging, 2 slots of 4  fakeram7_128x64        8     one slot written,
                                                         one slot read
lane code tables            fakeregfile_64x64      16    one read, one masked
                                                         write
=========================== ====================== ===== ====================

8 Register port
===============

The register port is a request and acknowledge interface on reg_clk, given in
full in the Milos-ECE interface specification. Configuration crosses into clk
and status crosses back through handshakes with held data, which repeat
continuously, so a register write reaches the core within the bound given in
the Milos-ECE interface specification, section 3.3.

9 Floorplan
===========

9.1 Outline
-----------

The outline is 1.5 times as tall as it is wide and is sized for 62% starting
utilization, counting standard cells and macros with their halos over the core.
The 36 macros take 10,970 um2 (20 x 16.72 x 21.60 um and 16 x 8.36 x 28.00 um).
The outline was fixed at RTL freeze (section 14) from the synthesis of the
frozen RTL, which gives 16,765 um2 of cells. With the halos of the eight macro
columns (3,090 um2) the core is 182.03 by 273.24 um and the die 186.35 by
277.56 um, with a margin of 2.16 um. The cells then fill 47% of the core
outside the macros and halos. The derivation of the columns, channels and pin
order is given with the layout scripts.

9.2 Arrangement
---------------

The write side holds three quarters of the macro area and takes the northern
61% of the core, flowing west to east. The read side takes the southern 39% and
flows east to west. Ingest and histogram lie along the west edge of the write
side. The 12 write staging RAMs stand in one facing pair of columns, six a
column, with the slot write and read registers in the channel between. East of
them the 16 lane tables stand in two facing pairs of columns, four a column,
with the encode lanes in the channels between the tables that they read. The
emitter lies along the east edge. On the read side the 8 staging RAMs stand in
one facing pair of columns near the east edge, and the stream reader, decode
lanes, refill and output stage lie west of them.

Macros keep their pins facing logic (orientation R0 or MY only), lie on the
manufacturing grid with halos for taps, and are placed by scripts that find
them by name.

9.3 Pins
--------

The pins are placed by interface, as the following table gives.

==================== ========== ==============================================
Interface            Edge       Order
==================== ========== ==============================================
``fab_wr_``          west       northern part (write side)
``fab_rd_``          west       southern part (read side)
``mc_wr_``           east       northern part
``mc_rd_``           east       southern part
``reg_``, reg_clk    north      west end
clk, rst_n           west       at the boundary between the two sides
``scan_``, test_mode south
==================== ========== ==============================================

9.4 Power grid and layers
-------------------------

Signals route on M2 to M7. The power grid has M1 and M2 rails, an M5 and M6
mesh over the core and the macros, M7 to M9 straps, and the block's supply
pins on the M8 and M9 straps, where the chip grid feeds it. The static drop is
at most 3% of the supply on each rail at SS, taking 1.2 mW for each 128x64 RAM
and 0.9 mW for each 64x64 table, which adds 38.4 mW of macro power to the
cells' own.

The straps are listed below. The lane tables draw their current through their
M4 supply pins in a narrow column, so each macro also gets M5 straps of its own
at a 1.08 um pitch, joined to the M4 pins and to M6.

===== ========== ========== ========== ======================================
Layer Width (um) Space (um) Pitch (um) Extent
===== ========== ========== ========== ======================================
M1    0.018                 0.27       rails along the rows
M2    0.018                 0.27       rails along the rows
M5    0.120      0.072      2.70       core
M5    0.120      0.072      1.08       over each macro
M6    0.288      0.096      5.40       core
M7    0.544      0.544      5.40       core
M8    1.600      1.600      21.60      core, block supply pins
M9    1.600      1.600      21.60      core, block supply pins
===== ========== ========== ========== ======================================

10 Timing
=========

10.1 Budgets
------------

The clock is 680 ps at SS, 0.63 V and 100 C, with 20 ps of setup uncertainty
and 8 ps of hold uncertainty, and 5% derates on cells and nets (10% on the
macros, whose views are typical only). A stage has about 550 ps of logic and
wire after uncertainty, derate and flop overhead.

Port budgets count from the mean clock arrival at the port registers. The
inside share of each stream port is what remains of the period, as the table
gives.

=================== =========== ============ ==================================
Interface           Outside     Inside       Rule
=================== =========== ============ ==================================
``fab_*``           270 ps      410 ps       register at the pin, no logic
``mc_*``            340 ps      340 ps       register at the pin, no logic
``reg_*``           1.8 ns      2.2 ns       decoded in the access cycle
every port, shift   4.0 ns      6.0 ns       scan shift at 100 MHz
=================== =========== ============ ==================================

An incoming tready cannot wait for a register, because the source must be
free to change its beat on the edge on which one transfers. On mc_wr and
fab_rd the tready pin therefore drives the load enable of the output registers,
beside a port register that the rest of the logic uses. Every other stream
input is captured by a register at its pin before any logic.

Every register on a port path must lie within 34 ps (5% of the period) of the
mean arrival, so the clock tree balances both gated branches and the ungated
port registers to one latency at the ports.

10.2 Memories
-------------

The SRAMs give data 218 ps after the clock in their typical view, plus the 10%
derate, so only a register follows them. Their 50 ps hold at every corner is
met by clocking them earlier than the registers around them, and the read paths
gain the same time. The clock tree is built with the SRAM clock pins 80 ps
ahead of the registers' mean arrival at SS, about 45 ps at FF, which covers the
50 ps hold less a flop's clock-to-output. The write side's inputs then have
about 600 ps for a path that holds only the wire from a flop at the pin.

10.3 Known risks
----------------

The known timing risks and their plans are these.

==================================== =========================================
Risk                                 Plan
==================================== =========================================
decode loop in one cycle             length from eight parallel limit compares
                                     and a direct escape compare, window from
                                     two buffered words by a funnel shift,
                                     symbol lookup after the loop
refill of up to four words to any    a lane asks with at least 32 bits in hand,
of 16 lanes                          so request, prefix count and word select
                                     take a registered stage
limits and symbol table fan out      one register copy for each group of four
                                     lanes, loaded for the next block
root clock gates with late enables   tvalid captured by an ungated register at
                                     its pin, feeding the enable flop a cycle
                                     later
16 histogram updates into one bin    column counts and the add in two stages
backward lane accumulator            one shift by the fill level and one add a
                                     cycle in each lane
==================================== =========================================

11 Power, test and spare cells
==============================

Each direction's clock is stopped at its root gate when it has no block in
flight and no valid input, so an idle engine runs only the wake logic, the
crossings and the register port. Standard-cell power while idle must stay at or
below 15% of the power at full load in both directions. Registers that hold
data across cycles get clock gates in synthesis. Where the full-load run
clocks a register group on most cycles while its data rarely moves, the RTL
gives the group finer enables of its own (section 14). Placement weighs the
power of the registers' clock pins, which keeps the registers of each clock
gate together.

Clock buffers and clock gates are LVT, and the clock tree is built with LVT
flops. Once the layout is routed and repaired, a threshold recovery moves each
gate and scan flop of the data paths whose slack allows it to the next higher
threshold of the same footprint (SLVT to LVT, LVT to RVT). It works in passes
that each take the cells whose setup slack exceeds a bound (60, 30, 15, 8 and
4 ps), and then, in up to 60 rounds, takes swaps back on the paths that end
under their floors. On a setup path under 9 ps the swapped cells of the path
go back one by one, slowest stage first, until a fifth of their stage delays
covers the shortfall and 1 ps; on the other paths every swap on or beside the
path goes back. The floors are 9 ps of setup at SS, which is the ECO's 3 ps margin and 6 ps for
the parasitics that sign-off extracts, and the ECO's 2 ps of hold at both
corners, each or the start where that was less, 10 ps above the setup margin
on the port paths, and 100 ps above it on each path from and to the
registers that the A1 edit loads and to the clock gate whose enable it reads
(section 15), or that path's own start where that was less. A pass that
still leaves a path more than 0.5 ps under its floors is taken back whole.
The routed ECO before it repairs setup to the port paths' 13 ps, because
sign-off can count the port budgets from another register than the flow, and
takes hold buffers out of port paths under that where the hold at FF keeps
its margin without them. The clock network, the synchronizer
stages, the repeaters of the scan enable and test mode trees, the registers
of the A1 edit, the spare cells, the port buffers and the ties keep their
cells, and no wire changes, because the footprints are equal. SLVT is kept
to at most 25% of instances.

Scan is full. One chain covers the reg_clk domain and 16 balanced chains cover
clk, so no chain mixes clocks, and no chain ends on a synchronizer's first
stage. Flops are swapped for scan flops after the floorplan and stitched by
location after the first placement. Spare cells take at least 2% of the cell
area. Each 25 um square of logic holds every spare gate type and a spare scan
flop on each clock, already on its clock tree and in a chain, with extra XOR and
XNOR gates near the register port and the decoder's word counters.

The spare set of a square is one each of INVx2, BUFx2, NAND2x1, NOR2x1, AND2x2,
OR2x2, AOI21x1, OAI21x1, AOI22x1, OAI22x1, XOR2x2 and XNOR2x2, with an SDFHx1
on clk (ungated branch) and one on reg_clk. Their inputs hang on a tie-low
cell of the square. The set is repeated until the spares reach 2.6% of the
placed cell area, which leaves room for the growth of the cell area through the
clock tree and hold repair. At the placed area of 19,504 um2 that is three sets
in each of the 88 squares. Twelve XOR and twelve XNOR gates stand beside the
read path's word count register, and six of each beside the register port.

12 Throughput
=============

12.1 Cycle model
----------------

The cycle model (model/cycle_model.py) runs both directions cycle by cycle with
the format of section 2. Its read path follows the RTL's ingest, stream reader,
parse, refill and decode stalls, and it uses the latencies below, which are
those of the RTL.

=================================================== ========
Step                                                Cycles
=================================================== ========
tvalid to tready on an idle path                    2
slot row read to the emitter (write path)           3
last mc_rd beat to the first row read               2
last mc_rd beat to the first decode step            3
row read issued to the row in view of the parse     3
raw table row taken to the row in view              1
row popped to its place free for a new read         1
parse to the word in the lane buffer                2
decoded step to its fab_rd beat                     2
=================================================== ========

The read path holds the buffers listed below.

=================================================== ========
Buffer                                              Depth
=================================================== ========
rows in flight from the RAM address to the parse    8
row FIFO of the stream reader                       6
take flag FIFO                                      4
sign-mantissa and exponent FIFOs of the output      5
staging slots                                       2
=================================================== ========

A block's table beat needs only the table register of its slot, which is free
once the previous block of that slot has started decoding, or for a raw block
once its table row is in view. Its other beats need the slot RAM, which is free
once the reader has issued the last row of the previous block, and beats from
index 69 on also need the one trailer register.

On the seven workloads of the testbench's workload run, the model gives the first
fab_rd beat of all 118 read blocks in the same cycle as the RTL, counted from
the last mc_rd beat of each run's first block (``make model_compare``). Its write path keeps the RTL's
rate, but the last mc_wr beat of a block comes 19 cycles later than in the RTL
(20 for some blocks of zeros and typical), so write latencies from the model are
19 to 20 cycles long.

12.2 Rate condition
-------------------

The read path sustains a beat a cycle when every lane's codes average 8 bits or
less over every 5 consecutive steps, while each block has arrived on mc_rd by
the time the decoder ends the one before it. A block that arrives later delays
the blocks behind it. The condition is per lane, because lanes
that burst out of step stall even when the 16-lane average stays at 8 bits. A
denser escape run costs about (run bits - 8 x run values)/128 cycles, less 1 to
2 cycles that the lane buffers absorb.

The table below gives the cycles per block of each workload of the testbench,
from the first beat of the third block to that of the last. The RTL figures are
the FIGURE lines of the testbench run ``workload`` with seed 1 (``make bench
BENCH_TESTS=workload``). The model runs the same blocks with the same traffic,
in which each mc_wr block is looped back into mc_rd. Its last column queues the
same read blocks on mc_rd all at once, which loads the read path fully.

=========== ======= ============= ============= ============= ============= =============
Workload    Blocks  Write, model  Write, RTL    Read, model   Read, RTL     Read loaded,
                                                                            model
=========== ======= ============= ============= ============= ============= =============
dense7      12      128.00        128.00        128.00        128.00        128.00
dense8      12      128.00        128.00        128.00        128.00        128.00
escapes     12      128.00        128.00        128.00        128.00        128.00
raw         12      128.00        128.00        128.00        128.00        128.00
alternating 12      128.00        128.00        129.22        129.22        129.00
zeros       10      128.00        128.00        128.00        128.00        128.00
typical     48      128.00        128.00        128.00        128.00        128.00
=========== ======= ============= ============= ============= ============= =============

Every workload but alternating meets the rate condition and runs at 128.00
cycles a block in both directions, in the model and in the RTL. In the loaded
model runs the decoder stalls only in the first steps of the first block, while
its first rows are on their way.

The alternating workload sends six raw blocks in turn with the first six typical
vectors. Raw blocks fall outside the rate condition, so its figures are printed
(``alternating_wr_block_cycles`` and ``alternating_rd_block_cycles``) but not
judged against the limit, and the worst-case figures ``wr_block_cycles`` and
``rd_block_cycles`` leave it out. Each change between a raw and a coded block,
in either direction, leaves one idle fab_rd cycle, so a block takes 129 cycles
from the fourth block on. The decoder sees the end of a raw block one cycle
after its last row and only then starts the next coded block. The parse
follows the take flags of the decoder one step behind, so after a coded block
it takes the sign-mantissa words of the last step one cycle after the decoder's
last step. The first row of a raw block enters the lookup pipeline only in the
cycle after that. The measured window also holds 131
cycles from the third block to the fourth, which gives 129.22. The third block
is raw and still leaves right behind its last mc_rd beat, so two cycles pass
between its first row, which comes from the table register, and its second,
which comes from the RAM. The model gives the same first fab_rd beats, and
129.00 with the read path loaded.

The model's own workloads add escape runs that break the condition. Of its
1,439 coded lane patterns, 338 lose cycles, and each of them exceeds 8 bits a
value in some lane over some 5 consecutive steps. Its worst read figure is
133.38 cycles a block, for 1,023 escapes from step 0. Its own blocks that
alternate between raw and coded also read at 129.00 cycles a block.

These figures come from simulation of the listed workloads and patterns. They
show the condition on those blocks and are not a proof for every block.

A higher take threshold does not help the RTL's parse. At 56 and 64 bits, 142
and 179 patterns lose cycles, and some of them keep every lane within 8 bits a
value at every step, so the threshold stays at 48 bits. The worst of the
model's own workloads within the condition reads at 128.00 cycles a block at
all three thresholds.

12.3 Buffer depths
------------------

The emitter FIFO of the write path has 16 rows of eight words and stalls the
encoder while fewer than 27 words are free. The model's emitter FIFO peaks at
140 words, on the block of 1,023 escapes from step 0. Because the model's
write path runs 19 cycles behind the RTL's, this peak is an upper estimate.

The stream reader keeps up to eight rows in flight from its RAM address
register to the parse. A row is in view of the parse three cycles after its
read is issued (address register, macro, output register), and its place is
seen free one cycle after the parse pops it, so a place takes four cycles to
return as a visible row. One row a cycle therefore needs six rows in flight,
the three that the parse views and three on their way. The parse can take two
rows in one step, and it does so for two steps running when it catches up
with double steps, which needs two more rows. When the parse stops, the row
FIFO and the output and RAM registers of one slot must hold all eight rows, so
the row FIFO has six entries.

The model gives the following read figures for each number of rows in flight,
over its own workloads. Row waits are the cycles in which the parse waits for a
row, averaged over the blocks of a run, for the worst workload within the rate
condition. At eight rows they all fall in the first block.

===== ============================ ========== ==========================
Rows  Worst, within the condition  Row waits  Worst, escape runs
===== ============================ ========== ==========================
6     130.10                       18.38      140.75
7     128.00                       0.14       134.38
8     128.00                       0.14       133.38
10    128.00                       0.14       131.38
===== ============================ ========== ==========================

Seven rows reach 128 cycles a block with the row waits of eight, which are
those of the first block. Each row beyond seven gains escape runs about a
cycle a block, and the reader keeps eight.

13 Size
=======

The format needs a whole number of steps per beat, so LANES can be 8 or 16, and
only 16 meets the throughput target. The first synthesis of the full RTL at
LANES = 16 gives the counts below, against the plan's estimate of 72,000
synthesized cells and 16,000 flops.

=========================== ============ ===================================
Item                        Count        Note
=========================== ============ ===================================
cells                       103,458      macros included
flops                       27,122       before the scan swap
clock gates                 2,098        2 root gates, the rest inferred
macros                      36
cell area                   16,771 um2   macros not included
SLVT share                  11.1%        of instances
=========================== ============ ===================================

The largest groups of flops are the decode-lane table copies (4,848), the
emitter FIFO (4,096 for 128 words), the read-side captures (2,653), the
histogram (1,860) and the 16 encode lanes (329 each). The planned size is
corrected to about 104,000 synthesized cells and about 115,000 placed
instances after the scan swap, repair buffers and taps. The design is neither
padded nor cut to reach the earlier estimate.

14 RTL freeze
=============

The RTL is frozen at the commit that last changed rtl/ (aa5914c, "Write path:
take the tensor maximum with the first beat's acceptance, and reset
mc_wr_tlast"). The outline of section 9.1 was fixed from its synthesis. Later
changes to the RTL need a reason from a report, a review or a failing test, and
go through the same review as the architecture.

The stream reader changed after the freeze, in commit 47a4539 ("Keep eight
rows in flight in the stream reader so the parse never waits"). The dense
read run of the testbench, which reads 30 coded blocks of 7-bit codes back to
back, took 129.96 cycles a block against 128, because the reader let only six
rows be in flight. The reader now keeps eight, with a row FIFO of six entries
(section 12.3), and the run reads at 128.00 cycles a block. Synthesis gives
526 more flops and 260 um2 more cell area, and no path through the reader is
among the worst of the layout estimate.

The mc_wr_tvalid port register moved from the write root gate's branch to the
free clock, in commit 02354e5 ("Write path: move the mc_wr_tvalid port
register onto the free clock"). In the four-state run of the run 5 layout
netlist it stayed unknown to the fifth clk edge of the power-on reset, against
the third edge of section 4.3, because the root gate's enable register is known
only from the third edge. On the free clock the reset clears it with the other
handshake outputs. The root gate closes only while tvalid is low and the output
queue is empty, so the register behaves as before in every other cycle.

The code builder and the read ingest write their indexed registers through one
enable for each index, in commit b4a0bcd ("Write lengths and slot captures
through one enable per index"). The mutant check reads the RTL through Yosys,
which wrote these writes as part-selects with a negative start that the
check's simulator reads unshifted, so with no mutant on every testbench run
failed and both modules had to be kept out of the draw. The equivalence checker
proves both modules equal to the frozen RTL register by register, and the
mutant check now draws in every module.

The emitter copies its placement flags one by one, in commit f269d4b
("Emitter: copy the placement flags one by one"). The register check of the
sign-off command read the whole-array copy with the element order reversed, so
it paired flag p with flag 27 - p and found 4,124 next states different in the
emitter and its FIFO. Synthesis gives the same netlist byte for byte before and
after the change, and the check now pairs every register.

Run 11 of the table of runs (Milos-ECE runs, section 1) is the layout of the
RTL with these four changes.

For release 1.1, four register groups of the write path got enables of
their own, in commit 95982e5 ("Write path: the histogram counters and column
counts, the lane accumulator slices and the step values' high bytes load only
where their data can change"). In the full-load power run of the release 1.0
layout (make clock_activity) the lane accumulators (1,280 flops), the
histogram counters (768) and column counts (320) and the lane step values
(256) were clocked on every cycle, while their outputs changed 0.02 to 0.11
times a cycle. A 16-bit accumulator slice now loads only on the first word,
on an emit, or where the new value lands, a counter only where its column is
nonzero or the block ends, a group of four column counts only where one of
its bins is hit or a count must clear, and the high byte of a step value only
on an escape in the table half in use, on a block's first step, or where a
nonzero byte must clear. The escape bit comes from the half in use alone
(commit d73541b), because in the first blocks after power-on the other half
is not yet written, and its unknown escape bit gave the layout netlist an
unknown clock in the four-state run. The reset now also clears the column
counts, so that their compare with zero reads known values in a four-state
run. The equivalence checker proves the encode lane equal to the frozen RTL
register by register and the histogram equal at its ports from a reset (make
equiv_rtl). In the full-load power run of the layout of run 27 the
accumulators are clocked on 39% of cycles, the counters on 10%, the column
counts on 20% and the step values on 51%.

The stream reader's next row count has an entry for each value of row_pops,
in commit 1062bd2 ("Stream reader: count_after has an entry for each of the
four values of row_pops"). The count was read from an array of three entries
indexed by the two-bit row_pops, so for row_pops of 3, which the refill
never sends, the RTL left it unknown. The register check of A1's sign-off run
on run 30 found fifo_count[2] different between the A1 layout, whose logic is
A0's, and the synthesis of the patched RTL, because each synthesis had
chosen that value on its own. The change defines it (the count less three)
and changes nothing where row_pops is 0 to 2. The equivalence checker,
comparing the reader with its RTL before the change, stopped at a difference
that rests on the unknown bit of the old RTL (INCONCLUSIVE, not a proof). A
model check of the refill alone that row_pops never reaches 3 failed in its
base case with the registers free, because the bound depends on the table
counts that reach the refill from its ports, so it is not proved either. The
evidence is the bench, which passes on the changed RTL, and the proof of the
layout netlist against it (make equiv).

The code builder's escape total and the stream parse's start changed in
commit a2ea533 ("RTL: the escape total counts c(63) once, and the read parse
takes a coded block's first step in the cycle that shows its first row"), so
that L(63) and the size register follow rules 3 and 4 of section 2.3 and
queued coded blocks follow the rate of section 12.2. The escape total counts
bin 63 once, and the parse takes step 0 of a queued coded block in the cycle
that shows its first row. The unit runs of ``make unit`` hold both rules in
both steppings, and the run record "Runs 35 to 38: escape total and read
parse start" gives the cause and the runs.

15 Stepping A1
==============

Stepping A1 carries two changes in metal only, made by a script on the routed
database of A0 with spare cells. Each change uses at most 30 spare gates, and
no cell is added, removed, moved or resized. The frozen RTL and testbench stay
as they are, and each change is a patch that ``make a1_sources`` applies to a
copy of them in ``build/a1``. ``make a1_bench`` runs the patched testbench and
the register port unit bench on the patched RTL.

15.1 Raw-or-coded limit
-----------------------

A1 codes a block only when coding saves at least an eighth of its 16,384-bit
exponent plane, which is when the size register of section 2.5 is at most
14,336. A register of exactly 14,336 saves exactly an eighth, so that block is
coded. A0 codes a block whose register is at most 16,383, that is, any block
that shrinks. A coded block of A1 has at most 120 beats on the memory side.
The read path is unchanged and still decodes coded blocks of 76 to 127 beats,
so A1 reads blocks that A0 wrote.

The decision at the edges is given below. Every register value in this range
can be reached, and the raw_blocks vectors hold a block at each of the six
values (1,024 escapes of 9 bits, with the other values in bins of two adjacent
code lengths).

=============== ============ ============
Size register   A0           A1
=============== ============ ============
14,335          coded        coded
14,336          coded        coded
14,337          coded        raw
16,383          coded        raw
16,384          raw          raw
16,385          raw          raw
=============== ============ ============

In A0 the compare reads only size[15:14], and synthesis folds it into the load
logic of the build_coded register, where the inverted outputs of size[15] and
size[14] enter the gate at its D pin. A1 needs size <= 0x3800, which holds when
size[15:14] is 0, unless size[13:11] is 7 and size[10:0] is not 0. The edit
moves the input that takes the inverted size[14] to a new net, which is that
signal with the exception removed. It uses the following spare gates and no
flop.

===================================================== ======
New logic                                             Gates
===================================================== ======
OR of size[10:0] from the inverted register outputs   10
AND with size[13], size[12] and size[11]              3
AND of its complement with the inverted size[14]      1
total                                                 14
===================================================== ======

The size register holds its final value from the SIZE state to DECIDE, so the
new path has a whole cycle and about six gate levels.

15.2 Word count error
---------------------

A1 uses STATUS bit 2, which A0 reserves, as the sticky bit WORD_ERR. It is set
when a coded block ends with a count of words taken by its lanes that differs
from its header total, the pair that RD_WORDS shows. Its address, clearing and
collisions are given in the Milos-ECE interface specification, section 4.

The event is formed on the core side from registers that exist. In the cycle
in which the decoder's evt_coded register is 1, the words_taken and
words_header registers already hold that block's pair, so the event is
evt_coded and any difference between the two. It sets a pending register,
which the status source loads into a new held bit when it loads the other held
data. Unlike the frame errors, an event in the load cycle stays pending for the
next transfer, which saves the gate that would pass it into the held data, and
the bound of two round trips of the crossing still holds. The pending register
is cleared by the core reset and by the load.

On the register side the bit is set on the take edge of a transfer whose held
bit is 1, and a set wins over a write of 1 on the same edge. It is held only
while the copy of READY is 1. READY reads 0 from reg_rst until the first status
transfer, and for one transfer after every core reset, because the first load
after rst_n comes before the core can complete a configuration transfer. This
clears the bit after either reset without a reset input of its own, and the
register side needs no other sign of rst_n.

The netlist of A0 has no complement of the load enable, no complement of
take and no STATUS write select of its own. The edit therefore differs from a
plain mapping of the RTL in three places. The held flop is clocked by the
clock gate of the other held bits, so that it needs no multiplexer. The last
gate of the compare tree is folded into the gate at the pending flop. The bit
joins the read data at the input of the reg_rdata[2] gate that takes the
other read sources, which needs one gate. The cells are listed below. Every
spare scan flop has only an inverted output, which the polarities use.

============================================================ ====== =====
New logic                                                    Gates  Flops
============================================================ ====== =====
XOR of words_taken[i] and words_header[i], i = 0..9, and      11
XNOR for bit 10, from the inverted register outputs
NOR of each pair of bits 0 to 9, NAND of the pairs and of     10
bit 10, OR and NOR to a net that is 1 when no bit differs
core_rst OR load of the status source                         1
OAI22 at the pending flop, from its inverted output, the      1      1 (clk)
previous gate, the inverted evt_coded and the tree
INV from the pending flop into the held flop, which is        1      1 (clk,
clocked by the load-gated clock of the held data                     gated)
NAND of request_sync and the inverted acknowledge (NOT take)  1
NAND of the STATUS address select and reg_wdata[2], then      2
NOR with the inverted write
OR of that with the inverted READY copy                       1
OAI22 at the WORD_ERR flop, from its inverted output, the     1      1
previous gate, the inverted held bit and NOT take                    (reg_clk)
OAI21 of the inverted STATUS select, the inverted WORD_ERR    1
and the inverted other sources of bit 2, in place of their
inverter at the reg_rdata[2] gate
total                                                         30     3
============================================================ ====== =====

The XOR and XNOR gates come from those placed beside the word count
registers, and the register side gates from those beside the register port.
The inverter that fed the other sources to the reg_rdata[2] gate stays in
place with no load. The edit has no gate of margin left.
