.. ==========================================================================
.. interface.rst  Milos-ECE ports, registers and request outcomes
.. ==========================================================================

==================================
Milos-ECE interface specification
==================================

1 Ports
=======

Every port belongs to one interface, and its prefix names it. All stream ports
are sampled and driven on the rising edge of clk, and the register port on the
rising edge of reg_clk.

================== ===== ====== ======== =========================================
Port               Dir   Width  Edge     Function
================== ===== ====== ======== =========================================
clk                in    1      west     core clock, 680 ps
rst_n              in    1      west     core reset, asynchronous, active low
fab_wr_tdata       in    256    west     write stream from the fabric
fab_wr_tvalid      in    1      west
fab_wr_tlast       in    1      west     last beat of a block
fab_wr_tready      out   1      west
fab_rd_tdata       out   256    west     read stream to the fabric
fab_rd_tvalid      out   1      west
fab_rd_tlast       out   1      west
fab_rd_tready      in    1      west
mc_wr_tdata        out   256    east     write stream to the memory controller
mc_wr_tvalid       out   1      east
mc_wr_tlast        out   1      east
mc_wr_tready       in    1      east
mc_rd_tdata        in    256    east     read stream from the memory controller
mc_rd_tvalid       in    1      east
mc_rd_tlast        in    1      east
mc_rd_tready       out   1      east
reg_clk            in    1      north    register clock, 4.0 ns, asynchronous to clk
reg_rst_n          in    1      north    register reset, asynchronous, active low
reg_req            in    1      north    access request
reg_we             in    1      north    1 for a write
reg_addr           in    8      north    byte address
reg_wdata          in    32     north    write data
reg_ack            out   1      north    access done
reg_rdata          out   32     north    read data
scan_en            in    1      south    scan shift enable
test_mode          in    1      south    test mode
scan_in            in    17     south    chain inputs (0 to 15 on clk, 16 on reg_clk)
scan_out           out   17     south    chain outputs
================== ===== ====== ======== =========================================

In func mode scan_en and test_mode must be 0.

2 Streams
=========

2.1 Handshake
-------------

The four streams follow AXI4-Stream. A beat transfers on a rising edge of clk
at which both tvalid and tready are 1. A source that raises tvalid holds it and
its tdata and tlast until the beat transfers. The engine's tready may rise and
fall without a valid beat, and its tvalid, tdata and tlast outputs obey the
source rule. Every handshake output of the engine is driven by a register, so it
changes only on a clock edge, within the port budgets.

2.2 Blocks
----------

A fabric block is 128 beats with tlast on the last. A memory-side block is a
coded block of 76 to 127 beats or a raw block of 128, with tlast on the last.
The block format is given in section 2 of the Milos-ECE block specification.
Each direction delivers its blocks in the order it accepted them, and the
read path returns each memory-side block to the fabric as 128 beats.

2.3 Enables and readiness
-------------------------

A direction accepts the first beat of a block only while its enable bit in CTRL
is 1 and the core has completed a configuration transfer since its reset. A
block that has started is always completed, whatever the enable does later.
While a write block completes after its enable has fallen, fab_wr_tready is
high only every other cycle, so that a first beat of a new block is never
taken after the enable is seen low.
The write path takes TMAX at the first beat of each block, so a change of TMAX
during a block applies from the next block. Because fab_wr_tready is a
register, the enable and the maximum for a first beat are both taken in the
cycle before the beat transfers, so they always come from the same
configuration transfer.

2.4 Misframed blocks
--------------------

The outcome of a block of the wrong length is given here.

=================== ================================= =========================
Stream              Block                             Outcome
=================== ================================= =========================
fab_wr              fewer than 128 beats              dropped, WR_FRAME set
fab_wr              more than 128 beats               dropped to tlast,
                                                      WR_FRAME set
mc_rd               fewer than 76 beats               dropped, RD_FRAME set
mc_rd               76 to 127 beats                   decoded as coded
mc_rd               128 beats                         passed as raw
mc_rd               more than 128 beats               first 128 passed as raw,
                                                      rest dropped to tlast,
                                                      RD_FRAME set
=================== ================================= =========================

A coded block with corrupt contents still gives 128 fabric beats, whose
contents are not specified.

3 Register port
===============

3.1 Access
----------

An access is a four-phase handshake. The requester sets reg_we, reg_addr and
reg_wdata and raises reg_req, and holds them until reg_ack rises. The port
samples reg_req on each rising edge of reg_clk. On the first edge at which it
sees reg_req high and reg_ack low it performs the access, and reg_ack is 1 from
that edge. The requester then lowers reg_req, and reg_ack falls on the first
edge that samples reg_req low. A new request may start once reg_ack is low.

A write takes effect on the edge on which reg_ack rises. For a read, reg_rdata
holds the register's value from that edge until the next access completes.
Addresses are byte addresses of 32-bit registers, with bits 1 and 0 ignored. An
address with no register reads as zero and ignores writes. A write leaves
reg_rdata unchanged.

reg_rst_n is synchronized into reg_clk, so reg_ack is cleared and requests stop
being taken from the third rising edge after reg_rst_n falls. The first request
after the reset is taken on the fourth rising edge after reg_rst_n rises.
reg_rdata is not specified from reg_rst_n until the first read after it.

3.2 Registers
-------------

The registers are listed below. Bits that are not named read as zero and ignore
writes.

======= ========= ====== =========== ============================================
Address Name      Access Reset       Fields
======= ========= ====== =========== ============================================
0x00    ID        RO     0x45434531  [31:0] block identifier
0x04    CTRL      RW     0x0         [0] WR_EN write path enable,
                                     [1] RD_EN read path enable
0x08    TMAX      RW     0x7F        [7:0] tensor maximum
0x0C    STATUS    RW1C   0x0         [0] WR_FRAME, [1] RD_FRAME (sticky, write 1
                                     to clear), [2] spare sticky bit (reads 0),
                                     [8] READY (read only)
0x10    WR_COUNT  RO     0x0         [15:0] coded blocks sent,
                                     [31:16] raw blocks sent
0x14    RD_COUNT  RO     0x0         [15:0] coded blocks decoded,
                                     [31:16] raw blocks passed
0x18    RD_WORDS  RO     0x0         [10:0] words taken by the lanes in the last
                                     coded block, [26:16] that block's header total
======= ========= ====== =========== ============================================

READY is 1 when the core has completed a configuration transfer since the end of
its last rst_n. The counters count on the core side, wrap at 65,536, restart at
zero after rst_n, and are copied to the register side by the status crossing.
WR_COUNT counts a block at its last mc_wr beat. RD_COUNT counts a block when
its last step is decoded or its last raw row is read, which can be before its
last fab_rd beat.
The register side's copies of READY, the counters and RD_WORDS lag the core by
up to one round trip of the crossing, so READY can read 1 during rst_n, and the
copies read zero after reg_rst_n until the first status transfer. Error events
carried by a status transfer that meets reg_rst_n are lost, and STATUS starts
clear after that reset.

3.3 Crossings
-------------

CTRL and TMAX cross into clk through a handshake with held data. The register
side loads the held data from the current CTRL and TMAX whenever the handshake
is idle, and the transfers repeat continuously. Status crosses back the same
way: each transfer carries the counters, RD_WORDS, READY and the error events
that the core saw since the previous transfer. A register write reaches the
core, and a core event reaches STATUS, within two round trips of the crossing,
which is at most 140 ns. One round trip takes six reg_clk cycles (24 ns) in the
unit bench of the register port.

3.4 Requests that meet
----------------------

Where two requests can meet on one register or resource, the outcome is this.

=============================================== =============================
Case                                            Outcome
=============================================== =============================
a write of 1 to a STATUS bit on the edge that   the bit stays set
the status crossing sets it
a write to CTRL or TMAX while a configuration   the core takes the older value
transfer is in flight                           first, then the newer one
two writes to CTRL or TMAX within one round     the core may never see the
trip                                            first value; it always ends
                                                with the last
CTRL enable cleared during a block              the block completes; the next
                                                block is not accepted
TMAX written during a write block               applies from the next block
a read of a counter while the status crossing   returns the old or the new
updates it                                      copy, never a mixed value
=============================================== =============================

4 Stepping A1
=============

4.1 Changes
-----------

Stepping A1 differs from A0 at the ports and registers only as listed below.
Everything else in sections 1 to 3 holds for both steppings.

======================== ================================ =====================================
Item                     A0                               A1
======================== ================================ =====================================
STATUS bit 2             spare, reads 0, ignores writes   WORD_ERR, sticky, write 1 to clear
coded blocks on mc_wr    76 to 127 beats                  76 to 120 beats, only when coding
                                                          saves an eighth of the exponent plane
coded blocks on mc_rd    76 to 127 beats                  unchanged
======================== ================================ =====================================

4.2 WORD_ERR
------------

WORD_ERR is set when a coded block read from mc_rd ends with a count of words
taken by its lanes other than the total in its header, the two values that
RD_WORDS shows for that block. Raw blocks, blocks that are dropped, and blocks
whose decoding a core reset cuts never set it. A set reaches STATUS within two
round trips of the status crossing, at most 140 ns after the block's last
fab_rd beat.

========= ======== ===== ========= =======================================================
Register  Address  Bit   Reset     Cleared by
========= ======== ===== ========= =======================================================
STATUS    0x0C     2     0         a write with bit 2 set, reg_rst_n, or rst_n
========= ======== ===== ========= =======================================================

A write with bit 2 at 0 leaves it unchanged. The bit is cleared one reg_clk
cycle after READY falls to 0, and a read in that cycle can still show it at 1,
so it is 0 before the first access after reg_rst_n is accepted. After rst_n
it is cleared by the first status transfer after the reset, at most 140 ns
after rst_n rises, and until then it may still read 1. An error in a block that completes before rst_n falls can be lost with
the reset.

Where a request meets a change of WORD_ERR, the outcome is this.

=============================================== ===============================
Case                                            Outcome
=============================================== ===============================
a write of 1 to bit 2 on the edge on which the  the bit stays set
status crossing sets it
reg_rst_n or rst_n while an error is on its     the bit is 0 after the reset,
way through the crossing                        as given above
two coded blocks with errors within one round   the bit is set once, and
trip                                            RD_WORDS shows the later block
=============================================== ===============================
