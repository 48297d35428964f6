.. ----------------------------------------------------------------------
.. interface.rst
.. Frevo-TNR ports, registers and collisions
.. ----------------------------------------------------------------------

======================================
Frevo-TNR Interface Specification
======================================

1. Ports
========

``frevo_tnr`` has one parameter, ``NUM_PRED`` (2 to 4), the number of
predictors per block. Its default is the value chosen after trial synthesis.
Every port belongs to one interface, and its prefix names the interface. The
table below lists the ports.

==================  ====  =====  ======  =============================================
Port                Dir   Width  Clock   Function
==================  ====  =====  ======  =============================================
``clk``             in    1              Core clock, 1.0 GHz
``rst_n``           in    1              Core reset, asynchronous assertion, low
``blk_valid``       in    1      clk     Block beat valid
``blk_ready``       out   1      clk     Block beat ready
``blk_data``        in    128    clk     Two rows of 8 pixels
``side_valid``      in    1      clk     Side-info word valid
``side_ready``      out   1      clk     Side-info word ready
``side_data``       in    32     clk     Side-info word
``ref_valid``       in    1      clk     Reference beat valid
``ref_data``        in    256    clk     32 pixels of one reference row
``ref_credit``      out   1      clk     One fill credit each cycle it is high
``out_valid``       out   1      clk     Output beat valid
``out_ready``       in    1      clk     Output beat ready
``out_data``        out   128    clk     Two rows of 8 filtered pixels
``hclk``            in    1              Fabric clock, 400 MHz
``hresetn``         in    1      hclk    Fabric reset, synchronous, low
``hsel``            in    1      hclk    AHB-Lite slave select
``haddr``           in    12     hclk    Byte address
``htrans``          in    2      hclk    Transfer type
``hwrite``          in    1      hclk    Write
``hsize``           in    3      hclk    Transfer size
``hburst``          in    3      hclk    Burst type, ignored
``hprot``           in    4      hclk    Protection, ignored
``hwdata``          in    32     hclk    Write data
``hready``          in    1      hclk    Transfer done on the bus
``hreadyout``       out   1      hclk    Always 1: no wait states
``hresp``           out   1      hclk    Always 0: OKAY
``hrdata``          out   32     hclk    Read data
``scan_en``         in    1              Scan shift enable, 0 in func
``scan_mode``       in    1              Scan test mode, 0 in func
``scan_in``         in    16             Scan chain inputs
``scan_out``        out   16             Scan chain outputs
==================  ====  =====  ======  =============================================

2. Streams
==========

2.1 Handshake
-------------

``blk_``, ``side_``, ``out_`` and the AHB-Lite port follow their usual rules. A
valid/ready transfer takes place at a rising edge of ``clk`` at which both
``valid`` and ``ready`` are 1. Once ``valid`` is 1, it and the data must hold
until the transfer. ``ready`` may change at any time. No port accepts a
transfer while the logic behind it is in reset: ``blk_ready``, ``side_ready``,
``out_valid`` and ``ref_credit`` are registered and are 0 from the first
``clk`` edge at which the synchronized core reset is seen.

2.2 Block beats
---------------

A block is four beats. Beat ``b`` holds rows ``2b`` and ``2b+1``, and pixel
``(r, c)`` lies in bits ``64*(r - 2b) + 8*c + 7`` to ``64*(r - 2b) + 8*c``.
The output stream has the same format and the same block order.

2.3 Side-info word
------------------

The table below gives the fields of ``side_data``.

=======  =================  ====================================================
Bits     Field              Meaning
=======  =================  ====================================================
11:0     ``mvx``            Horizontal vector, quarter pixels, two's complement
21:12    ``mvy``            Vertical vector, quarter pixels, two's complement
27:22    ``qp``             Quantizer level
28       ``intra``          Intra block, passed through
29       ``skip``           Block without residual, filtered like any other
30       ``frame_start``    First block of a frame
31                          Reserved, ignored
=======  =================  ====================================================

The side-info word of a block is accepted before its first beat: ``blk_ready``
is 1 only for a block whose side-info word has already been accepted. The
input buffer holds three blocks, and a block's buffer is freed when its blend
ends.

2.4 Reference fill
------------------

``ref_valid`` marks a beat, with no ready. The fetcher sends a beat only for a
credit that it holds, and always sends whole frames in the order of the
Frevo-TNR Block Specification, section 5.4. Within a frame the fetcher answers
each credit with a beat no later than two cycles after it. Between frames and
after the last one it may hold its credits.

3. Registers
============

The registers lie in the fabric domain and are 32 bits wide, at word addresses
(``haddr[1:0]`` is ignored). Every access completes with no wait state and an
OKAY response. A write of any size writes the whole word from ``hwdata``. A read
of an unlisted address returns 0, and a write to it is ignored. Bits not listed
read 0. The table below gives the map.

===========  ====================  ======  ===========  ============================================
Address      Name                  Access  Reset        Fields
===========  ====================  ======  ===========  ============================================
0x000        ``ID``                RO      0x464E5452   Block identifier
0x004        ``CONTROL``           WO      0            [0] ``COMMIT``: write 1 to commit. Reads 0.
0x008        ``STATUS``            RO/W1C  0            see below
0x00C        ``FRAME_SIZE``        RW      0            [11:5] width / 32, [27:19] height / 8
0x010        ``THRESHOLDS``        RW      0            [7:0] ``T0``, [15:8] ``T1``, [23:16] ``T2``
0x014        ``SET_CONTROL``       RW      0            [0] ``REPEAT``
0x018        ``FRAME_COUNT``       RO      0            [15:0] frames ended since the core reset
0x01C        ``VECTOR_SIGNATURE``  RO      0            Signature of the last frame that ended
0x080-0x0BC  ``GAIN[0..15]``       RW      0            [4:0] gain, entry ``4*e + q``
0x100-0x1FC  ``STRENGTH[0..63]``   RW      0            [4:0] strength, entry ``qp``
===========  ====================  ======  ===========  ============================================

``FRAME_SIZE`` holds the width and height in pixels, with the bits below 5 and
below 19 reading 0, so the register reads back ``W`` in bits 11 to 0 and ``H``
in bits 27 to 16.

A fabric reset clears ``FRAME_COUNT`` and ``VECTOR_SIGNATURE`` until the next
frame ends, and a snapshot that arrives while ``hresetn`` is low is lost with
its mismatch bit. A core reset leaves both unchanged until the first frame
after it ends, and that frame gives a count of 1.

The fields of ``STATUS`` are given in the table below. A sticky bit is cleared
by writing 1 to it.

=====  ====================  ======  =====================================================
Bit    Name                  Access  Meaning
=====  ====================  ======  =====================================================
0      ``PENDING``           RO      A commit waits for the core
1      ``BUSY``              RO      A commit is in flight or the core is in reset
8      ``COMMIT_REFUSED``    W1C     A commit was refused (busy or bad size)
9      ``FRAME_MISMATCH``    W1C     A frame-start flag disagreed with the block count
10     ``CORE_RESET``        W1C     A core reset was seen. Set in every ``hclk`` cycle
                                     in which the core is seen in reset, so a write
                                     of 1 clears it only after the reset.
=====  ====================  ======  =====================================================

A commit is refused when ``BUSY`` is 1 or when the frame size in the shadow
registers is outside 64 to 3840 by 16 to 2160. After a fabric reset that
dropped a request, ``BUSY`` stays 1 for up to eight ``hclk`` cycles, until the
core's acknowledge of the dropped request has returned to idle, so that it is
never taken for the acknowledge of a new commit. ``CORE_RESET`` reads 1 after
power-up when the fabric leaves its reset before the core, and 0 when
``rst_n`` rises at least two ``hclk`` cycles before ``hresetn``.

The table below gives the largest delay across the two clock domains. Each
figure counts the edges of each clock after the event up to the edge that
makes the change, and a read whose data phase starts at that edge returns the
new value. It includes one edge for each synchronizer whose first stage
resolves late, so a simulation without metastability shows one edge fewer for
each crossing.

=======================================  ===========================================  ================
Event                                    Until                                        Largest delay
=======================================  ===========================================  ================
End of a commit's write                  A core waiting at a frame start takes the    4 ``clk``
                                         set
Take of the set by the core              ``PENDING`` reads 0                          4 ``hclk``
Take of the set by the core              ``BUSY`` reads 0                             7 ``hclk`` +
                                                                                      4 ``clk``
Decision of the last block of a frame    ``FRAME_COUNT`` and ``VECTOR_SIGNATURE``     3 ``clk`` +
                                         show the frame                               4 ``hclk``
``rst_n`` falls                          ``BUSY`` reads 1                             3 ``hclk``
``rst_n`` falls                          ``CORE_RESET`` reads 1                       4 ``hclk``
``rst_n`` rises                          ``BUSY`` reads 0                             3 ``hclk``
=======================================  ===========================================  ================

A commit accepted after ``rst_n`` falls, before ``BUSY`` shows the reset, is
dropped by that reset, and ``CORE_RESET`` is set.

4. Collisions
=============

The table below gives the outcome wherever two requests can meet on one
address or resource.

=================================================================================  ===============================================
Requests                                                                           Outcome
=================================================================================  ===============================================
Window read and fill write on one bank in one cycle                                Never meet: fill writes only in cycles without
                                                                                   window reads.
Fill write of a ring slot and the last read of the column it replaces              The write waits until the column it replaces is
                                                                                   released (Block Specification, 5.4).
Window read of a column and its fill write                                         The slot waits until the column is written
                                                                                   (read interlock).
Vector buffer read and write on one macro                                          The read goes first, the write waits for the
                                                                                   next cycle without a read.
Vector buffer write of word ``bx`` and the read of the same word for the next row  The read is always earlier (Block
                                                                                   Specification, section 6).
Two predictors with the same vector                                                Both are searched, and the tie goes to the
                                                                                   earlier engine. The result is the same.
AHB write of a shadow register and a commit in flight                              Impossible on one bus. A commit takes the
                                                                                   shadow values of the cycle of its write, and
                                                                                   later shadow writes do not reach the core.
AHB write and the core's copy of the committed set                                 The committed set changes only when no request
                                                                                   is in flight, so the core copies a stable set.
Commit while ``BUSY``                                                              Refused, ``COMMIT_REFUSED`` set.
Status event and a write of 1 clearing the same sticky bit in one cycle            The event wins, and the bit stays set.
AHB read of a register written by the previous transfer                            The read returns the new value.
``STATUS`` read in the transfer after a commit                                     Shows its ``PENDING`` and ``BUSY``, or
                                                                                   ``COMMIT_REFUSED``.
Fabric reset and a request not yet taken                                           The request is dropped. Only a core that waits
                                                                                   at a frame start before the drop reaches it
                                                                                   (three ``clk`` cycles) can still take it.
Core reset and a pending commit                                                    The commit is dropped, ``CORE_RESET`` set.
Frame-start flag before the block count ends                                       Frame cut (Block Specification, 4.3).
Block count ends and no flag follows                                               Blocks outside a frame (Block Specification,
                                                                                   4.3).
Side-info word of a frame-start block and an empty active set                      The word waits until a set applies, and the
                                                                                   core holds both readies low.
Output backpressure and the blend                                                  A block's blend starts only with room for its
                                                                                   four beats, and the search waits for the blend.
=================================================================================  ===============================================

5. Reset and timing at the ports
================================

The core reset must stay low for at least eight ``hclk`` periods. The fetcher
must count credits within 64 cycles after the core reset ends. The external
delay budgets are: block and side-info 400 ps in and out, reference stream and
credit 550 ps, output stream 450 ps, AHB-Lite 1.25 ns, scan ports 50% of the
period.
