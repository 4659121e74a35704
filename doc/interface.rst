.. ===========================================================================
.. interface.rst - Hornpipe-MUS ports, registers and formats
.. ===========================================================================

=================================
Hornpipe-MUS Interface
=================================

Hornpipe-MUS has four interfaces: the Gram load stream, which enters on the
west edge and leaves on the east edge; the result stream on the south edge;
an AHB-Lite slave on the north edge; and the clocks, resets and scan ports
on the south edge. This document gives what is seen at the ports and in the
registers, fully enough to verify the block from. The function and the
arithmetic are given in the Hornpipe-MUS Specification.

1 Ports
=======

The ports are listed by edge in the table below. West and east pins are
paired at the same offset and layer: each ``ld_in_X`` pin has its
``ld_out_X`` partner.

====== ====== ================ ===== ====== ==================================
Edge   Layer  Port             Width Dir    Function
====== ====== ================ ===== ====== ==================================
West   M4, M6 ld_in_valid      1     in     beat valid
West   M4, M6 ld_in_ready      1     out    beat taken when valid and ready
West   M4, M6 ld_in_data       256   in     eight Gram entries
West   M4, M6 ld_in_carrier    2     in     carrier of the frame
West   M4, M6 ld_in_first      1     in     first beat of a frame
East   M4, M6 ld_out_valid     1     out    forwarded beat valid
East   M4, M6 ld_out_ready     1     in     forwarded beat taken
East   M4, M6 ld_out_data      256   out    forwarded entries
East   M4, M6 ld_out_carrier   2     out    forwarded carrier
East   M4, M6 ld_out_first     1     out    forwarded first flag
North  M5     hsel             1     in     AHB slave select
North  M5     haddr            12    in     AHB byte address
North  M5     htrans           2     in     AHB transfer type
North  M5     hwrite           1     in     AHB write
North  M5     hsize            3     in     AHB transfer size
North  M5     hburst           3     in     AHB burst type (not used)
North  M5     hprot            4     in     AHB protection (not used)
North  M5     hwdata           32    in     AHB write data
North  M5     hready           1     in     AHB bus ready
North  M5     hreadyout        1     out    AHB slave ready
North  M5     hresp            1     out    AHB response, 1 for ERROR
North  M5     hrdata           32    out    AHB read data
South  M5     clk              1     in     core clock, 1.1 GHz
South  M5     hclk             1     in     fabric clock, 400 MHz
South  M5     rst_n            1     in     core reset, active low
South  M5     hresetn          1     in     fabric reset, active low
South  M5     scan_en          1     in     scan shift enable
South  M5     scan_in          8     in     scan chain inputs
South  M5     scan_out         8     out    scan chain outputs
South  M5     res_valid        1     out    result beat valid
South  M5     res_ready        1     in     result beat taken
South  M5     res_data         64    out    result beat
South  M5     res_last         1     out    last beat of a packet
====== ====== ================ ===== ====== ==================================

All stream ports are on clk and the AHB ports on hclk. rst_n and hresetn are
asynchronous at the pins. scan_en is 0 in functional operation.

2 Valid and ready streams
=========================

Both streams use the same handshake. A beat is transferred on a rising clk
edge where valid and ready are both 1. A sender that has raised valid keeps
valid and the data unchanged until the beat is taken. A receiver may raise
or lower ready at any time.

3 Load stream
=============

3.1 Beat and frame
------------------

A beat carries eight entries. Entry ``e`` lies in bits ``32e+31`` to
``32e`` of ``ld_in_data``, with the real part in the low half. A frame is
260 beats that carry the upper triangle of one 64 x 64 Gram matrix, 2,080
entries, in the order given in section 5 of the block specification. The
first beat of a frame has ``ld_in_first`` set, and every beat of a frame
carries the frame's carrier on ``ld_in_carrier``.

3.2 Own beats and forwarded beats
---------------------------------

The instance judges each beat against its own carrier (the core's copy of
the CARRIER register) and against the frame that the beat continues. It
keeps the carrier of the own frame in progress, taken from the frame's first
beat, and for each of the four carriers whether that carrier's last first
beat was forwarded. A beat is own when its carrier equals the core's copy of
CARRIER. The first row of the table below that matches a beat gives its
outcome.

=========== ============================================ ==========================================================
ld_in_first Carrier                                      Outcome
=========== ============================================ ==========================================================
1           own, ENABLE = 1                              starts an own frame; an own frame in progress is cut short
1           any other case                               forwarded; an own frame in progress with the same carrier
                                                         is cut short
0           carrier of the own frame in progress         consumed as the frame's next beat, also after ENABLE or
                                                         CARRIER has changed
0           carrier whose last first beat was forwarded  forwarded
0           own                                          stray beat: dropped and counted if ENABLE = 1,
                                                         forwarded if ENABLE = 0
0           other                                        forwarded
=========== ============================================ ==========================================================

An own frame is in progress from its first beat until its 260th beat is
taken, it is cut short or a reset drops it (specification 7.2). A beat is
judged with the ENABLE and CARRIER in effect when the west port takes it,
even if it then waits in the input register. After a core reset no own
frame is in progress and no carrier's last first beat counts as forwarded.

A frame is committed when its 260th beat is taken, and nothing that comes
after can change it. An own frame that is cut short is discarded and
counted in FRAME_ERRORS. A discarded frame still uses up its job, so that
the following frames stay paired with their weights: its Gram buffer is
marked as discarded, and the job that takes it selects nothing, releases
its weight buffer and sends a packet with zero users and stop reason
FRAME_ERROR.

Forwarded beats leave on the east port with exactly one cycle of latency
when the east port is not stalled, with ``ld_out_first`` and
``ld_out_carrier`` as they came in. Consumed and dropped beats do not
appear on the east port, and the order of forwarded beats is kept.

3.3 Stalls
----------

``ld_in_ready`` is driven from a register, and the input register holds two
beats, so ``ld_in_ready`` falls one beat after its cause. The causes are:

* a stall at the east port;
* a Gram write queue that cannot take the next beat's words;
* an own frame's first beat that finds no free Gram buffer (a frame that
  arrives while both Gram buffers are busy waits until one is released);
* an own frame's first beat while the Gram buffers wait to be emptied after
  a fabric reset (specification 7.2);
* a core reset, and the cycles after it until CTRL.ENABLE has been copied
  into the core, and CARRIER with it when ENABLE is 1.

With ENABLE 0, the core's copy of CARRIER reads 0 until ENABLE rises. A
stall holds every beat behind it, forwarded ones too.

3.4 Gram buffer full
--------------------

A Gram buffer reads full in STATUS (GRAM0 or GRAM1 = 2) once its frame has
been committed and every word of the frame has been written into the Gram
macros. The last words pass the mirror assembly, a write queue and the
bank's write register, so the buffer reads full from the fifth rising clk
edge after the edge that takes the 260th beat at the west port, and never
earlier. This holds while no job runs and the east port does not stall,
whether or not the stream paused ahead of the 260th beat. A job that waits
only for that buffer therefore sends its header the same number of cycles
after the 260th beat in either case.

While a job runs, each lane read that holds back one of the last words at
its bank delays the full state by one cycle. A forwarded beat stalled at the
east port holds the 260th beat in the input register, and delays the full
state by as long.

4 Result stream
===============

4.1 Packet
----------

Each job sends one packet on the result stream. The packet of a job with
``U`` users is ``3 + ceil(U(U+1)/4)`` beats long, from 3 beats (no user) to
71 beats (16 users). ``res_last`` is 1 on its last beat and 0 on every
other beat.

The header beat is given in the table below.

======== ================= ====================================================
Bits     Field             Meaning
======== ================= ====================================================
7:0      JOB               job number since the core reset, modulo 256
9:8      CARRIER           the core's copy of CARRIER when the job started
14:10    USERS             user count U, 0 to 16
17:15    STOP              stop reason (below)
18       BUFFER            Gram and weight buffer of the job
63:19    reserved          0
======== ================= ====================================================

The stop reasons are coded as follows: 0 MAX_USERS, 1 NO_ELIGIBLE,
2 THRESHOLD, 3 FRAME_ERROR.

Beats 1 and 2 hold the selected indices, one a byte: index ``n`` of users 0
to 7 is in bits ``8n+5`` to ``8n`` of beat 1, and of users 8 to 15 in bits
``8(n-8)+5`` to ``8(n-8)`` of beat 2. Every other bit is 0, including the
bytes of users beyond U.

The factor follows as a sequence of 32-bit words, two a beat, the first
word in bits 31:0. For each user ``n`` from 0 to ``U - 1`` the sequence
holds ``L(n,0)`` to ``L(n,n-1)`` as complex entries, then ``r(n)`` in bits
15:0 of a word whose bits 31:16 are 0. The sequence has ``U(U+1)/2`` words,
and a last beat with one word has 0 in bits 63:32.

4.2 Backpressure
----------------

``res_valid`` can be 0 between the beats of a packet. A beat, once
presented, is held until it is taken (section 2). The core keeps two result
buffers. A job writes one, and the streamer sends them in job order. While
both are waiting to be sent, no new job starts, the Gram buffers fill, and
the load stream then stalls at the next own frame.

5 AHB-Lite slave
================

5.1 Transfers
-------------

The slave decodes a transfer when ``hsel``, ``hready`` and ``htrans[1]`` are
1 (NONSEQ or SEQ). As on any AHB-Lite bus, ``hready`` must be 1 and
``htrans`` IDLE while hresetn is low. IDLE and BUSY transfers get a zero-wait OKAY response.
``hburst`` and ``hprot`` are ignored, so a burst is served as single
transfers. Byte, halfword and word transfers (``hsize`` 0, 1 and 2) are
served on the byte lanes that the address and size select. A larger size or
an address that is not aligned to the size ends with an ERROR response.

An ERROR response takes two cycles: ``hreadyout`` 0 with ``hresp`` 1, then
``hreadyout`` 1 with ``hresp`` 1. An OKAY response has ``hresp`` 0.

Writes to CTRL and CARRIER act on hclk and complete with no wait state.
Reads of CTRL, CARRIER and HOST_STATUS complete with no wait state.
Every other write is posted with no wait state into an eight-entry write
FIFO, which the core applies in order. A write finds the FIFO full only
when the core falls behind, and then waits. Reads of core state and of the
weight memory wait until every earlier posted write has been applied, and
then cross into the core by a request and acknowledge handshake, with wait
states meanwhile. A byte or halfword write to the weight memory is merged
into its 64-bit word by a read-modify-write in the core.

The wait states of a read of core state or of the weight memory that finds
the write FIFO empty are given in the table below. A job start copies the
job's weights and parameters in 21 clk cycles, and a read that meets the
copy waits for its end.

=============================================== ============================
Read that finds the write FIFO empty            Wait states
=============================================== ============================
No weight copy during the read                  at most 9
A job start's weight copy during the read       at most 17
=============================================== ============================

At the specified clock periods the testbench's ahb run measures 6 to 8 wait
states for the handshake (two synchronizer stages each way and the core's
reply), 8 only for the weight memory, so the first limit leaves one wait
state of margin. The copy (19.1 ns) adds at most 8 wait states.

5.2 Core ready flag
-------------------

The core's ready flag is low during a core reset and until the hclk side
has seen the reset and flushed its side of the write FIFO. While it is low,
every access to core state or the weight memory ends with an ERROR response
and changes nothing, while CTRL and CARRIER stay accessible. The flag is
HOST_STATUS.CORE_READY.

After an rst_n pulse of at least the minimum low time for the AHB port
(integration notes, section 4), the flag reads 0 from the first hclk cycle
after rst_n rises until the core is ready again, so software can poll it
after a core reset. After a shorter pulse the flag can still read 1 for a
few cycles after rst_n rises, and a posted write that ends OKAY in those
cycles can be lost with the traffic before the reset.

5.3 Register map
----------------

The registers are listed in the table below. Addresses are byte offsets.
The domain column says whether a register is held on hclk or read through
the core handshake.

======== =============== ====== ======== =====================================================
Offset   Name            Access Domain   Fields
======== =============== ====== ======== =====================================================
0x000    CTRL            RW     hclk     0 ENABLE
0x004    CARRIER         RW     hclk     1:0 CARRIER; a write while ENABLE is 1 changes
                                         nothing and ends with ERROR
0x008    HOST_STATUS     RO     hclk     0 CORE_READY, 1 FIFO_EMPTY
0x00C    STATUS          RO     core     0 ENABLE (core copy), 1 JOB_RUNNING,
                                         3:2 GRAM0, 5:4 GRAM1, 7:6 RESULT_PENDING,
                                         9:8 CARRIER (core copy), 10 NEXT_BUFFER
0x010    READY           RW     core     1:0 READY flags; a write sets the flags whose bits
                                         are 1 and leaves the others
0x014    FRAME_ERRORS    RW     core     15:0 DISCARDED, 31:16 STRAY; saturating counts;
                                         cleared by a read as section 5.4 gives, and
                                         both by any write
0x018    JOB_COUNT       RO     core     7:0 number of the next job to start; it steps
                                         when a job starts
0x800    WEIGHTS         RW     core     the weight memory, 1 KB: word ``a`` at 0x800 + 8a,
                                         bits 31:0 at +0 and 63:32 at +4
======== =============== ====== ======== =====================================================

GRAM0 and GRAM1 code a Gram buffer's state: 0 empty, 1 filling, 2 full,
3 discarded, and section 3.4 gives when a buffer reads full. RESULT_PENDING
has one bit for each result buffer that holds a packet not yet sent.
NEXT_BUFFER is the buffer of the next job. FIFO_EMPTY is 0 from the
transfer after a posted write until the core has taken every posted write.
Every other offset is unmapped, and an access to it ends with ERROR. A write
to a read-only register ends with ERROR and changes nothing. Reserved bits
read as 0.

A READY flag is set by a write and cleared by the core when a job has copied
that buffer's weights and parameters, or by a reset. The copy takes a few
cycles, and posted writes are not applied during it.

5.4 Error counts
----------------

FRAME_ERRORS holds two 16-bit counts. DISCARDED counts own frames cut
short (section 3.2) and STRAY counts stray beats. Each count rises by 1
for each event and stays at 0xFFFF once it gets there.

A read of FRAME_ERRORS returns the counts and clears each count that it
returns whole, in the core cycle in which the core takes them. A word read
clears both counts, a halfword read clears the count in its half (offset
0x014 DISCARDED, 0x016 STRAY), and a byte read clears neither. A write of
any size and data clears both counts, in the core cycle in which the core
applies it. An event in the cycle of a clear is counted after the clear,
so the count then reads 1. Every event is therefore returned by exactly
one read, provided that software reads the counts whole and does not write
the register.

Release 1.0 clears the counts only on a write, returns them unchanged on a
read, and loses an event that falls in the cycle of the clear.

A read that is cut by a reset ends as given in the table below.

=============================================== =========================================================
Read of FRAME_ERRORS in flight                  Outcome
=============================================== =========================================================
rst_n falls                                     The core reset clears both counts, and the read ends with
                                                ERROR. A read that the core had already taken before the
                                                reset may instead end OKAY with the counts it took. Either
                                                way the counts start from 0 after the reset.
hresetn falls before the read's request has     The read is dropped and the counts are kept. The request
been raised                                     is raised once every earlier posted write has left the
                                                write FIFO, so only a read queued behind writes is cut
                                                at this point.
hresetn falls after the read's request has      The core still takes the read and clears the counts that
been raised                                     it would have returned, but the reply is dropped, so those
                                                counts are lost.
=============================================== =========================================================

6 Outcomes of colliding requests
================================

Where two requests meet on one address or resource, the outcome is given in
the table below.

=============================================== =========================================================
Case                                            Outcome
=============================================== =========================================================
A read after a posted write to the same address The read returns the written value, because reads wait for
                                                every earlier posted write.
Two posted writes to one address                Applied in AHB order; the later wins in the bytes it names.
A write to a weight buffer while its READY      The write is applied in order. A job uses it if it was
flag is set                                     applied before the job's weight copy began, and the order
                                                of the AHB write and the job start decides. Software
                                                should write a buffer only while its READY flag is 0.
A READY write for a buffer whose flag is set    No change.
An own frame while both Gram buffers are busy   The stream stalls at its first beat until a buffer is
                                                released, when its job ends.
An own frame sent after a fabric reset while    Its first beat waits in the input register, and the
the old job runs                                stream stalls behind it, until the job has ended and the
                                                Gram buffers have been emptied. The frame then loads into
                                                Gram buffer 0 and becomes the next job, which takes
                                                weight buffer 0 once a READY write made after the reset
                                                has released it (specification 7.2).
CARRIER written while ENABLE is 1               Ignored, with an ERROR response.
ENABLE or CARRIER changed during a frame        The frame in progress is consumed or forwarded as it
                                                began. The rest of a frame that was being forwarded when
                                                ENABLE rose or CARRIER changed is forwarded, and no frame
                                                ever holds beats of another carrier (section 3.2).
ENABLE cleared while a job runs                 The job finishes and its packet is sent. No new job starts
                                                until ENABLE is set again.
Result stream stalled with both result buffers  No new job starts; the Gram buffers fill and the load
full                                            stream then stalls at the next own frame.
An access in the first hclk cycle after         Held with wait states until the slave's reset ends, then
hresetn rises                                   performed.
An access while the core's ready flag is low    ERROR, except for CTRL, CARRIER and HOST_STATUS.
An access in the first hclk cycle after rst_n   As section 5.2 gives.
rises
A beat in the first clk cycle after rst_n rises Not taken: ld_in_ready stays low until the configuration
                                                has been copied.
A discarded frame or stray beat in the cycle in Counted after the clear: the cleared count reads 1
which a read or write clears FRAME_ERRORS       (section 5.4).
A read of FRAME_ERRORS cut by rst_n or hresetn  As section 5.4 gives.
=============================================== =========================================================
