Uppingham-GEF interface
=======================

Uppingham-GEF takes two copies of each frame on the AXI4-Stream inputs ``pxa``
and ``pxb``, emits minutiae records on the AXI4-Stream output ``mn``, and is
controlled over a register ring. Function and frame flow are in the
Uppingham-GEF specification. This document gives what can be seen at the
ports and in the registers.

Ports
-----

=====================  ====  ====  ==========  ==================================================
port                   dir   bits  clock       use
=====================  ====  ====  ==========  ==================================================
``core_clk``           in    1                 core clock, 909 ps
``core_rst_n``         in    1     async       core reset, active low
``ring_clk``           in    1                 ring clock, 4.0 ns, asynchronous to ``core_clk``
``ring_rst_n``         in    1     async       ring reset, active low
``pxa_tdata``          in    8     core_clk    field-pass pixel
``pxa_tvalid``         in    1     core_clk
``pxa_tuser``          in    1     core_clk    first pixel of a frame
``pxa_tlast``          in    1     core_clk    last pixel of a row
``pxa_tready``         out   1     core_clk    registered
``pxb_tdata``          in    8     core_clk    filter-pass pixel
``pxb_tvalid``         in    1     core_clk
``pxb_tuser``          in    1     core_clk
``pxb_tlast``          in    1     core_clk
``pxb_tready``         out   1     core_clk    registered
``mn_tdata``           out   32    core_clk    minutiae record or trailer
``mn_tvalid``          out   1     core_clk
``mn_tlast``           out   1     core_clk    set on a trailer
``mn_tready``          in    1     core_clk
``ring_in_valid``      in    1     ring_clk    flit from the previous node
``ring_in_op``         in    3     ring_clk
``ring_in_node``       in    4     ring_clk
``ring_in_addr``       in    12    ring_clk
``ring_in_data``       in    32    ring_clk
``ring_out_valid``     out   1     ring_clk    flit to the next node, registered
``ring_out_op``        out   3     ring_clk
``ring_out_node``      out   4     ring_clk
``ring_out_addr``      out   12    ring_clk
``ring_out_data``      out   32    ring_clk
``scan_en``            in    1     static      0 in functional mode
``test_mode``          in    1     static      0 in functional mode
``scan_in``            in    8     shift       chains 0 to 6 on ``core_clk``, chain 7 on ``ring_clk``
``scan_out``           out   8     shift       0 until scan insertion
=====================  ====  ====  ==========  ==================================================

Every port is registered inside the block, and no path runs from an input to
an output. The top module has two parameters, ``NODE_ID`` (4 bits, default 6),
the ring address of the node, and ``KERNEL_W`` (7), the Gabor kernel width.

Pixel streams
~~~~~~~~~~~~~

A transfer takes place in a cycle with ``tvalid`` and ``tready`` both high.
The sender may not wait for ``tready`` before raising ``tvalid``, and keeps
the pixel stable until it is taken. ``tready`` may fall without a transfer.
Each stream must carry the frames in the same order, each frame complete,
``tuser`` on its first pixel and ``tlast`` on the last pixel of every row. The
two streams are independent, and the sender must not make one wait for the
other.

``pxa_tready`` is low between frames while the block is not running, while the
field pass waits for a map buffer (see the specification), between frames
until the pass reaches a row start, and while the core is in reset.
``pxb_tready`` is low while the filter pass waits for the map of its next
frame or for a trailer to enter the FIFO, between frames until the pass
reaches a row start, and while the core is in reset.

Minutiae stream
~~~~~~~~~~~~~~~

``mn`` follows AXI4-Stream: ``mn_tdata`` and ``mn_tlast`` hold while
``mn_tvalid`` is high and ``mn_tready`` is low. The record format is given in
the specification (Minutiae). Records of a frame come in raster order, then
the frame's trailer with ``mn_tlast`` set. The block holds up to 260 records
(the 256-entry FIFO and its staging registers). A record that arrives while
260 are held is dropped, also in a cycle in which one leaves on ``mn``, and is
not counted in the trailer. A trailer is never dropped.

Register ring
-------------

A flit has five fields and moves one node a ring cycle.

==========  ====  ===========================================================
field       bits  meaning
==========  ====  ===========================================================
valid       1     the slot holds a flit
op          3     0 read request, 1 write request, 4 read response,
                  5 write response, 6 error response, 7 busy response;
                  2 and 3 are reserved requests
node        4     a request's target node; a response's answering node
addr        12    register word address (echoed in the response)
data        32    write data or read data (0 in a write, error or busy response)
==========  ====  ===========================================================

``ring_node`` passes every flit that is not a request (op 0 to 3) addressed to
``NODE_ID`` on to ``ring_out_*`` with one register stage. A request to this
node is consumed, and its slot leaves empty, except as follows:

- while the core is in reset, the request is answered in its own slot with an
  error response;
- while an earlier request to this node has not yet been answered, the
  request is answered in its own slot with a busy response and not executed,
  and the master must send it again;
- a reserved request (op 2 or 3) is answered in its own slot with an error
  response.

An error response takes precedence over a busy response.

A consumed request goes to the core through ``ring_cdc``. Its response enters
the first empty slot that passes the node after the core has answered. At most
one request to this node is in progress at a time, so a master that sends
several requests in a row receives busy responses for all but the first.

A request that meets a core reset gets either its normal or an error
response. A write in it may land before the reset, which clears it, and never
lands after it.

After ``ring_rst_n`` is released, the node drops flits for two ring cycles.
The ring master must send its first flit at least four ring cycles after
releasing the ring reset.

Registers
---------

Word addresses on the ring. Undefined addresses read 0 and ignore writes, with
a normal response. Sticky bits are cleared by a read of their register.

============  ============  ========  ======================================================
address       name          reset     fields
============  ============  ========  ======================================================
0x000         ``ID``        55474546  constant
0x001         ``CTRL``      0         bit 0 ENABLE
0x002         ``STATUS``    0         bit 0 BUSY; sticky bits 1 PXA_ERR, 2 PXB_ERR,
                                      3 KERNEL_ERR, 4 CONFIG_ERR; bit 8 reads 0
                                      (stepping B: FIFO overflow)
0x003         ``FRAME``     606       bits 5:0 WIDTH in blocks (2 to 32), bits 13:8
                                      HEIGHT in blocks (1 to 32)
0x004         ``FREQ_T01``  8058      bits 7:0 T0, bits 15:8 T1
0x005         ``FREQ_T2``   3000B8    bits 7:0 T2, bits 23:16 N (normalization target)
0x006         ``BORDER``    10        bits 7:0 minutiae border in pixels
0x400-0x7FF   ``KERNEL``    none      kernel k word w at 0x400 + 16 k + w
============  ============  ========  ======================================================

Reset values are in hexadecimal. Unused bits read 0. Writes to ``ID`` and
``STATUS`` are ignored.

``FRAME``. A write with WIDTH outside 2 to 32 or HEIGHT outside 1 to 32 is
dropped and sets CONFIG_ERR. The value takes effect at the next start.

``STATUS``. BUSY falls one ``core_clk`` cycle after the later of two events.
The first is the transfer of the last trailer on ``mn``. The second is the end
of the blank steps of the filter pass, which stop at the first row start that
comes at least 10 W + 38 cycles after the last ``pxb`` pixel of the last frame,
W being the frame width in pixels. That row start is j W cycles after the
pixel, with j = 11 for frames 48 pixels wide or more and j = 12 for frames 32
pixels wide. If the last pixel is taken at rising edge p of ``core_clk`` and
the last trailer at edge n, BUSY is 0 from edge max(p + j W, n) + 1.

With ``mn_tready`` held high and no record waiting in the FIFO, the trailer
leaves at edge p + 10 W + 40, so BUSY falls (j - 10) W - 39 cycles after it.
That is W - 39 cycles for frames 48 pixels wide or more, and 25 cycles for
W = 32. When ``mn_tready`` holds the trailer back past the end of the blank
steps, BUSY falls one cycle after the trailer leaves. A start pending in
``CTRL`` takes place at the edge after BUSY falls, and ``pxa_tready`` rises at
the edge after that. If ENABLE is cleared after the block has gone idle, BUSY
falls one cycle after the write is executed. A pixel dropped between frames on
``pxa`` at edge J holds BUSY at 1 until edge J + W + 1.

``KERNEL``. Words 0 to 7 of kernel k are bits 32w+31:32w of its bank 0 line,
words 8 to 15 those of its bank 1 line. A write is a read-modify-write of the
256-bit line. A write while BUSY is 1 is dropped and sets KERNEL_ERR; a read
while BUSY is 1 returns 0 and sets KERNEL_ERR. Both get a normal response.

Where requests meet
-------------------

================================================  ==========================================================
case                                              outcome
================================================  ==========================================================
ring request while the core is in reset           error response at once, nothing executed
second request while one is in progress           busy response, not executed
request when the core reset asserts mid-access    normal or error response; a write may land before the reset, which clears it, and never lands after it
response pending across a ring reset              discarded; the next request waits for the core to be idle
``CTRL`` write of 1 while running                 no effect, normal response
``CTRL`` write of 1 while draining                pending until BUSY falls; a later 0 cancels it
``CTRL`` write of 0 while running                 stop: frames in flight finish at the old size
kernel write or read while busy                   dropped (read returns 0), KERNEL_ERR set
sticky bit set in the cycle of its clearing read  read returns the old value, the bit stays set
260 records held when a record arrives            record dropped, not counted, also when one leaves on ``mn``
FIFO full when a trailer arrives                  trailer waits; records behind it are dropped; the
                                                  filter pass holds frame n+2's first pixel
field pass needs a map buffer still being read    field pass stops (blank steps too) until it is freed
filter pass frame start before its map is full    ``pxb_tready`` held low
================================================  ==========================================================

The two passes never use one map buffer at once, so no order needs to be
settled between them. Kernel-bank accesses from the ring and from
``kernel_select`` never overlap, since the ring reaches the banks only while
BUSY is 0.
