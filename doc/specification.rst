Uppingham-GEF specification
===========================

Uppingham-GEF is the image front end of a match-on-chip fingerprint controller.
Every frame arrives twice, on two AXI4-Stream inputs. The first copy (``pxa``)
drives the field pass, which measures each 16x16 block: orientation, ridge
frequency, mean and normalization gain. The second copy (``pxb``) drives the
filter pass, which normalizes each pixel, filters it with the Gabor kernel
chosen for its block, binarizes on sign, thins the binary image and emits
minutiae records on a third stream (``mn``). Registers and kernel tables are
reached over a register ring that is shared with neighbouring blocks.

The block is one flat level, ``uppingham``, closed in ASAP7 with a 1.1 GHz core
clock (``core_clk``, 909 ps) and a 250 MHz ring clock (``ring_clk``, 4.0 ns).
Stepping A tapes out as closed. Stepping B is a metal-only respin with two
approved changes (see `Stepping B`_).

The RTL of stepping A is frozen at commit dd2cfe3. A later change to it needs a
reason from a report, a review or a failing test.

Ports, the ring protocol and the registers are specified in Uppingham-GEF
interface. This document specifies the function, the units, the memories and
the physical plan.

Frames
------

A frame is W x H pixels of 8 bits, with W = 16 x ``FRAME.WIDTH`` and
H = 16 x ``FRAME.HEIGHT``. ``FRAME.WIDTH`` is 2 to 32 blocks and
``FRAME.HEIGHT`` is 1 to 32 blocks, so frames run from 32x16 to 512x512.
Pixel (y, x) is row y, column x, with x to the right and y downwards, and
pixels arrive in raster order. ``tuser`` marks pixel (0, 0) and ``tlast`` marks
the last pixel of each row.

The same frame sequence must be sent on both inputs, in the same order. Each
pass counts its frames with a 4-bit sequence number, which is 0 for the first
frame after a core reset and steps by one, modulo 16, with every frame that the
pass starts. The minutiae records carry the filter pass's number.

Function
--------

All arithmetic below is exact integer arithmetic. ``>>`` on a signed value is
an arithmetic shift (rounding towards minus infinity). The reference model
(``model/``) implements this section bit for bit.

Field pass
~~~~~~~~~~

Gradients. For every pixel the Sobel gradients are taken over the 3x3
neighbourhood, where a neighbour outside the frame is replaced by the nearest
pixel of the frame (edge replication, clamping the row and the column
separately)::

    Gx = (p[y-1][x+1] + 2 p[y][x+1] + p[y+1][x+1]) - (p[y-1][x-1] + 2 p[y][x-1] + p[y+1][x-1])
    Gy = (p[y+1][x-1] + 2 p[y+1][x] + p[y+1][x+1]) - (p[y-1][x-1] + 2 p[y-1][x] + p[y-1][x+1])

Gx and Gy are 11-bit signed. Each pixel contributes five products:

=========  ==================  =============
product    value               width
=========  ==================  =============
``gc``     Gx² - Gy²           21-bit signed
``gs``     2 Gx Gy             22-bit signed
``ge``     Gx² + Gy²           21 bits
``gi``     p                   8 bits
``gq``     p²                  16 bits
=========  ==================  =============

Block sums. Each product is summed over the 256 pixels of a block. The sums fit
in 29 bits signed (``Sc``), 30 bits signed (``Ss``), 29 bits (``Se``), 16 bits
(``Si``) and 24 bits (``Sq``), 128 bits in all. The bounds follow from the
largest Sobel products that one 3x3 window of 8-bit pixels can give:
``|2 Gx Gy|`` is at most 1,170,450 and ``Gx² + Gy²`` at most 1,300,500.

Block statistics. From the five sums of a block:

- ``mean = (Si + 128) >> 8`` (8 bits).
- ``D = 256 Sq - Si²``, which is 65,536 times the intensity variance and lies
  in 0 to 2^30 - 1.
- Frequency bin. With ``Ds = D >> 8``, ``freq`` (0 to 3) is the number of
  thresholds k in 0, 1, 2 for which ``4 Se >= T[k] Ds``. ``T[k]`` are the 8-bit
  fields of ``FREQ_T01`` and ``FREQ_T2``. The ratio ``256 Se / D`` is the mean
  gradient energy over the variance, which for a sinusoidal ridge pattern of
  period P is close to 64 sin²(2π/P), so ``T[k]`` is that ratio in units of
  1/4. A higher bin means a shorter ridge period.
- Gain. ``N`` is the normalization target (``FREQ_T2`` bits 23:16), the wanted
  standard deviation in grey levels. If ``D < 16``, ``gain = min(63, 8 N)``.
  Otherwise, with ``L`` the index of the leading one of ``D``, ``e = L >> 1``
  (2 to 14) and ``m = D >> (2e - 2)`` (4 to 15)::

      gain = min(63, ((N * RSQ[m]) << 5) >> e)
      RSQ[m] = round(128 / sqrt(m)), m = 4 .. 15
             = 64, 57, 52, 48, 45, 43, 40, 39, 37, 36, 34, 33

  The gain is N over the standard deviation in units of 1/8, truncated and
  saturated to 6 bits.
- Orientation vector. ``M = max(|Sc|, |Ss|)``. If M is below 64 the shift
  ``s`` is 0, otherwise ``s = L - 6`` with L the index of the leading one of M.
  Both components take the same shift and are rounded and clamped::

      vc = clamp((Sc + r) >> s, -127, 127)
      vs = clamp((Ss + r) >> s, -127, 127)      r = (1 << s) >> 1

  One shift per block keeps the angle of a low-contrast block. A ridge pattern
  of ±20 grey levels and period 9 gives sums near 1.4 million and still yields
  a vector of magnitude 64 to 127.

Smoothing. For each block (R, C), ``X`` and ``Y`` are the sums of ``vc`` and
``vs`` over the blocks (R+i, C+j), i and j in -1, 0, 1, that lie inside the
frame (12-bit signed). The orientation ``theta`` is the angle of (X, Y) in 256
steps over 360 degrees, rounded towards the X axis (64 and 192 do not occur),
which is the gradient direction in 256 steps over 180 degrees::

    if X == 0 and Y == 0:   theta = 0
    a = min(|X|, |Y|), b = max(|X|, |Y|)
    k = number of j in 1 .. 31 with 4096 a >= b TAN[j],  TAN[j] = round(4096 tan(j π / 128))
    q = k            if |X| >= |Y|
    q = 63 - k       otherwise
    theta = q                 for X >= 0, Y >= 0
            128 - q           for X < 0,  Y >= 0
            128 + q           for X < 0,  Y < 0
            (256 - q) mod 256 for X >= 0, Y < 0

The block map entry of a block is 32 bits:

=========  ========================================================
bits       field
=========  ========================================================
7:0        ``vc`` until smoothing, then ``theta``
15:8       ``vs``
17:16      ``freq``
25:18      ``mean``
31:26      ``gain``
=========  ========================================================

Filter pass
~~~~~~~~~~~

Normalization. Each pixel takes the mean and gain of its block::

    n = clamp(((p - mean) * gain) >> 3, -127, 127)

Outside the frame n is 0, the normalized mean.

Kernel choice. Block (R, C) uses kernel ``k = 16 freq + o``, where o is the
orientation bin ``theta >> 4`` in stepping A, and ``((theta + 8) >> 4) mod 16``
in stepping B.

Gabor sum. With K = ``KERNEL_W`` (7, see `Kernel width`_) and h = (K - 1) / 2, the sum for pixel
(y, x) is::

    S = sum over dy, dx in 0 .. K-1 of  c[k][K dy + dx] * n[y + dy - h][x + dx - h]

where k is the kernel of the block that holds (y, x), coefficients c are 6-bit
signed, and n outside the frame is 0. S fits in 21 bits signed. The binary
pixel is ``b = 1`` when S < 0 (a ridge, since ridges are dark) and 0 otherwise.

Kernel tables. Kernel k holds K² coefficients. Coefficient i = K dy + dx is
stored in bits 6i+5:6i of bank 0 for i below 42, and in bits 6(i-42)+5:6(i-42)
of bank 1 from 42 on. Unused bits are ignored. The tables are loaded over the
ring (``KERNEL`` registers) and are not fixed in the design. The tables used in
testing are generated by ``model/kernels.py`` from the even (cosine) form of
the 2D Gabor function in "An Accuracy/Energy-Flexible Configurable
Gabor-Filter Chip Based on Stochastic Computation with Dynamic
Voltage-Frequency-Length Scaling", Section III-A (2D Gabor Filter); the
stochastic arithmetic of that paper is not used.

Thinning. The binary image passes six sub-iteration stages, three iterations
of two sub-iterations each (Zhang-Suen). Each stage reads the whole image that
the stage before produced, so the stages run in parallel on successive rows.
With the neighbours of pixel p named::

    P9 P2 P3
    P8 p  P4
    P7 P6 P5

and neighbours outside the frame read as 0, a stage clears p = 1 when all of
the following hold:

- 2 <= B <= 6, B being the number of ones among P2 to P9;
- A = 1, A being the number of 0-to-1 transitions in P2, P3, ..., P9, P2;
- in stages 1, 3 and 5: P2 P4 P6 = 0 and P4 P6 P8 = 0;
- in stages 2, 4 and 6: P2 P4 P8 = 0 and P2 P6 P8 = 0.

Minutiae. On the output of stage 6, a pixel with p = 1 is an ending when its
crossing number A (as above) is 1, and a bifurcation when A is 3. Minutiae with
x < BORDER, x >= W - BORDER, y < BORDER or y >= H - BORDER are suppressed
(``BORDER`` register). Records leave in raster order, followed by one trailer
per frame.

============  =======================================================
bits          record
============  =======================================================
8:0           x
17:9          y
21:18         frame sequence number
29:22         0
31:30         type: 01 ending, 10 bifurcation
============  =======================================================

The trailer has type 11, the frame sequence number in bits 21:18, the number of
records of the frame that entered the minutiae FIFO, modulo 65,536, in bits
15:0, zero elsewhere, and ``mn_tlast`` set. Records have ``mn_tlast`` clear.

Frame flow
----------

Steps
~~~~~

Each pass advances one step in every cycle in which it accepts a pixel or
takes a blank step, and never stalls inside. Every unit of a pass moves its
sample on in the step, and the window stages (Sobel 3x3, Gabor KxK, six
thinning stages and the crossing number, all 3x3) tag every sample with its
frame, row and column. A window stage masks each neighbour that lies outside
the frame of the centre pixel. Outside a frame the field pass replicates the
edge pixel and the filter pass reads 0.

A pass follows its stream position through rows of W samples. Inside a frame
the position is the pixel's. After the frame's last pixel the position runs on
through blank rows. A pass accepts a frame's first pixel only at the start of
a row position, so the line buffers keep their column alignment. In steady
state the frame's last pixel ends a row, and the next frame follows with no
gap.

Between frames, from a frame's last pixel until the next frame's first pixel
is accepted, a pass takes a blank step in every cycle in which it accepts no
pixel, whether or not one is offered, until nothing of the earlier frame is
left in it. A frame's tail is therefore finished either by the next frame's
first rows or by blank steps, and back-to-back frames pay no flush.

A pass starts a frame only on a pixel with ``tuser`` set. Pixels offered
between frames without ``tuser`` are accepted, dropped and flagged (sticky
``PXA_ERR`` or ``PXB_ERR``). Inside a frame the pass counts rows and columns
from ``FRAME``. A ``tuser`` on any pixel but the first, or a ``tlast`` that
disagrees with the column count, sets the sticky error bit and changes
nothing else.

Map buffers
~~~~~~~~~~~

The field pass writes the map of its frame n into map buffer n mod 2, and the
filter pass reads the map of frame n from the same buffer. A buffer is free,
being written, or full. Two gates join the passes, and neither holds a pass at
a frame start for a buffer that the other pass can only free by moving:

- The filter pass does not accept the first pixel of frame n until map n is
  full. Map n is full 2 W + 106 + 50 floor((WIDTH - 1) / 4) cycles after
  ``pxa``'s last pixel of frame n in frames one block row high, and
  2 W + 169 + 95 floor((WIDTH - 1) / 4) in taller frames (2.9 to 7.3 rows),
  because of the Sobel lag, the last block statistics and the last smoothing.
- The field pass stops, blank steps included, at the first step that would
  start the block statistics of block row 0 of a frame whose buffer is not yet
  free. The filter pass frees a buffer once the last kernel choice of that
  frame is made, about five rows after the frame's last ``pxb`` pixel.
- The filter pass does not accept the first pixel of frame n+2 while the
  trailer of frame n still waits for room in the minutiae FIFO.

In steady state no gate closes, and a frame completes every W x H cycles. The
field pass stop covers frames one block row high, whose first map write falls
after their last pixel and may meet blank steps.

Enable and busy
~~~~~~~~~~~~~~~

``CTRL.ENABLE`` reads back its last written value. The block runs when ENABLE
is 1 and the start has taken place. A start takes place when ENABLE is 1 and
``STATUS.BUSY`` is 0, and samples ``FRAME``, ``FREQ_T01``, ``FREQ_T2`` and
``BORDER``; those values hold until the next start. While running, the field
pass accepts frames. Writing 0 to ENABLE stops the run: the field pass
finishes the frame that it has started, and the filter pass finishes every
frame whose map is full, with blank steps draining both. BUSY is 1 while
running and until the last trailer has left on ``mn``. A 1 written while the
block drains stays pending until BUSY falls, and a later 0 cancels it. A 1
written while running has no effect.

Resets
~~~~~~

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
through a two-stage synchronizer in their own domain. The logic uses a
synchronous reset from the synchronizer output. ``test_mode`` bypasses every
reset synchronizer. SRAM contents survive both resets.

A core reset returns every core-domain register to its reset value, ENABLE to
0, both map buffers to free and both frame sequence numbers to 0.
``pxa_tready``, ``pxb_tready`` and ``mn_tvalid`` are also gated by the
synchronizer output, so they are low from the first ``core_clk`` edge after
``core_rst_n`` falls until the logic has left reset, and no transfer completes
into logic in reset. The first stage of each synchronizer feeds only its second
stage. The ring keeps working through a core reset.

The ring half of ``ring_cdc`` sees the core reset through a reset synchronizer
on ``ring_clk`` whose first stage ``core_rst_n`` clears directly, so it sees a
reset of four ``core_clk`` cycles however it falls against ``ring_clk``. While
it sees the core in reset, it answers every new request to this node at once
with an error response, drops the request level, and marks the request that
it holds. That request is answered with an error response in the first empty
slot from then on, and is never passed to the core again. ``core_released`` follows the ring half's view one ring
cycle later, and the core half takes no request after its own reset until it
has seen ``core_released`` fall and rise again, which is after the old request
level has dropped. A write that meets a core reset therefore lands before the
reset, which clears it, or not at all, and every request gets exactly one
answer.

A ring reset empties ``ring_node`` and the ring half of ``ring_cdc``. From the
first ``ring_clk`` edge after ``ring_rst_n`` falls until two ring cycles after
its release, flits arriving at this node are dropped and ``ring_out_valid`` is
0. The core
keeps processing. After a ring reset the ring side acknowledges and discards a
response that the core returns for an earlier request, and passes no new
request to the core until the core side is idle.

Units
-----

=================  ==========================================================
unit               function
=================  ==========================================================
``field_pass``     ``pxa`` input, field-pass steps and positions, map-gate stop
``field_lines``    two-line buffer for the Sobel window, four pixels a word
``sobel``          Gx, Gy and the five products
``block_accum``    block sums; adds each block line into its block-column entry
``block_finish``   block statistics, map entries, four to a map word
``orient_smooth``  3x3 vector sums, theta, write-back into the map
``map_control``    ownership and state of the two map buffers
``filter_pass``    ``pxb`` input, filter-pass steps and positions, frame gates
``normalize``      normalized pixel from the map entry of its block
``filter_lines``   eight normalized lines, one window column a step
``gabor_window``   KxK register window
``kernel_select``  kernel choice ahead of each block boundary, kernel banks
``gabor_array``    active coefficients, K² multipliers, adder tree, sign
``thin_cascade``   six sub-iteration stages and their line buffer
``minutiae``       crossing number, border, records and trailer
``minutiae_fifo``  256-record FIFO ahead of ``mn``
``ring_node``      forwards, consumes and answers flits
``ring_cdc``       four-phase handshake between ``ring_clk`` and ``core_clk``
``core_regs``      registers, start and stop, BUSY, kernel access
=================  ==========================================================

Wrappers hold every SRAM macro (``sram_256x32``, ``regfile_32x46``,
``sram_256x128``, ``sram_256x64``, ``sram_64x256``), every clock gate
(``clock_gate``), every synchronizer (``sync_bit``) and the three reset
synchronizers (``reset_sync``).

Sample streams
~~~~~~~~~~~~~~

Between units a pass carries samples with a valid strobe, one sample for each
step, and no back pressure. A sample carries its data and its position tag:
``in_frame``, the frame's sequence number, the row (9 bits) and the column (9
bits). Blank samples have ``in_frame`` clear. A window stage shifts whenever a
sample arrives and emits one centre sample for each sample that it takes. The
arithmetic between windows runs every cycle with a fixed latency.

Memories
--------

Every SRAM is a single-port macro except the 1R1W accumulators. A wrapper
registers the macro output in a flop beside its pins, so read data is usable
two cycles after the request. The kit's models of these macros are not used in
simulation (some are empty stubs and the register file's ports are wrong), so
each macro has its own model in ``sim/macros/``. A model writes the whole word,
returns the old word on a read, and keeps its output when not enabled; the
design never relies on that output outside the cycle after a read.

==================  =====  ==================  ===============  =================================  =====================
use                 count  macro               size (um)        layout                             accesses
==================  =====  ==================  ===============  =================================  =====================
field lines         1      fakeram7_256x32     8.36 x 42.0      2 lines of 128 words, 4 pixels     3 per 4 steps
block accumulators  3      fakeregfile_32x46   6.08 x 16.8      one block column a word            1 read, 1 write per 16
block maps          2      fakeram_256x128     16.72 x 84.0     4 entries a word, 8 words a row    about 6 per 64
filter lines        2      fakeram_256x64      16.72 x 42.0     4 lines of 64 words, 8 pixels      5 per 8 steps
kernel banks        2      fakeram7_64x256     33.25 x 46.8     kernel index is the address        1 per 16 steps
thinning lines      1      fakeram7_256x32     8.36 x 42.0      14 of 16 lines, 16 words a line    21 per 32 steps
minutiae FIFO       1      fakeram7_256x32     8.36 x 42.0      one record a word                  1 in, 1 out a record
==================  =====  ==================  ===============  =================================  =====================

Macro area is 8,685 um². A map word at address 8 R + (C >> 2) holds the
entries of blocks (R, C) for the four C of that word, entry C mod 4 in bits
32 (C mod 4) + 31 : 32 (C mod 4). The kernel banks are written by
read-modify-write of a 256-bit line, and only while BUSY is 0.

Stepping B
----------

The customer has approved two changes for stepping B, which are designed
into A:

- Rounding. ``kernel_select`` registers all eight bits of theta, and the
  kernel index is registered again before the kernel-bank address pins. In A
  the orientation bin is theta[7:4]. B adds theta[3] to it, modulo 16, between
  the two registers. The theta[3] flop is kept in A.
- Overflow flag. ``STATUS`` bit 8 reads 0 in A. In B it is a sticky flag, set
  when a record is dropped on a full minutiae FIFO, and cleared by a core reset
  and by a ``STATUS`` read. A set in the same cycle as the read wins. The read
  strobe for the sticky bits and bit 8 of the register read path (live in A
  through ``FRAME``) already exist in A.

B uses spare cells only, changes nothing below M1, and is a script on A's
routed database.

Releases
--------

Releases 1.0 and 1.1 have the same RTL, function, outline, pins and stepping
B patch. They differ in the layout of stepping A, and so in every mask.
Release 1.3 changes the RTL of ``ring_cdc`` in all three parts (see
`Resets`_), keeps the outline, pins, register map and patches, and lays out
A and S again.

=======  ===================================================  ================================================
release  stepping A                                           stepping B
=======  ===================================================  ================================================
1.0      commit 1776623, run r3                               metal-only respin of A 1.0
1.1      commit 1b2e970, run r8; new base-layer revision:     metal-only respin of A 1.1, and metal-only
         chains restitched by clock leaf, SRAM clock          against A 1.1 alone
         buffers placed again, 2,687 hold cells in place
         of 5,930
1.3      commit 44aec59, run r18; new base-layer revision     metal-only respin of A 1.3, and metal-only
         with the mended ring bridge                          against A 1.3 alone
=======  ===================================================  ================================================

Removing the hold cells moves cells on every layer, so A 1.1 and A 1.0 share
no mask, and B 1.1 cannot be made from A 1.0's masks. Each release keeps its
own scan chain order. Chain ports, membership, lengths and the first and last
flop of each chain are the same in both, but the order inside the chains
differs, so a test program written for 1.0's chains does not fit 1.1. The
order of each release is listed in ``doc/scan_chains/``, flop by flop in
shift order.

Release 1.2 adds speed grade S in a layout of its own (see `Speed grade S`_),
and keeps steppings A and B as released in 1.1. In release 1.3, S takes the
mended ring bridge in a new layout in the same slot (commit c74e4d7, run
r20), so every mask of S differs from S 1.2's.

Speed grade S
-------------

Speed grade S (``uppingham_s``) is stepping B's function at 1.2 GHz, in a
base layer of its own on stepping A's outline, pins and M7 straps, so that a
chip can take either part in the same slot. Its RTL is A's frozen RTL with
B's patch and then S's own patch (``eco/speed_s.patch``), which registers the
multiplicand of ``block_finish`` one phase ahead. The schedule, every product
and every output stay as in B, and S is tested by the top-level testbench in
B's mode.

=====================================  ==============================================================
item                                   S
=====================================  ==============================================================
``core_clk``                           833 ps at SS 0.63 V 100 C, setup uncertainty 30 ps, hold 8 ps
``ring_clk``, ``capture``, ``shift``   as A: 4.0 ns, and every clock at 10 ns in the test modes
port budgets                           as A in absolute time: 400, 450 and 1,600 ps
port margins in ``func``               403 ps on ``pxa_*`` and ``pxb_*``, 353 ps on ``mn_*``
outline, pins, M7 straps               A 1.1's, shape for shape (162.432 x 162.540 um)
macros                                 A's plan, each at A's place and orientation
cells at global placement              at most 8,635 um² with spares and taps, 56.5% of A's rows
final cell area                        about 10,600 um² at most, so that spares stay at 1.9% or more
Vt                                     LVT base, SLVT at most 35% of cells
clock tree                             A's LVT tree, kept only if skew at SS is 45.6 ps or less
SRAM power                             2.73 mW a macro for power and IR, 2.5 mW scaled by the clock
static IR                              at most 2% per rail, at A's feed points
power on the workload at TT            at most 64 mW
hold delay cells                       at most 3,500
=====================================  ==============================================================

At SS, 833 ps less the uncertainty, OCV, clock-to-output and setup leave
about 680 ps for logic and wire, 76 ps less than at 909 ps. The rows are
A's, so S gains its speed after placement: Vt swaps first, then sizing and
buffering of the worst paths within the final cell area, and an RTL change
only for a cause that a placed path report shows. S's global placement keeps
its timing-driven repairs virtual, so its cells at global placement are
those of the netlist with spares and taps, and buffering is left to the
repair stage on the finished placement.

S's period, outline, Vt and SRAM power live in files that only S's stages
read: ``constraints/speed_s/``, ``flow/speed_s/``, ``flow/speed_s.mk``,
``designs/uppingham_s.json`` and ``signoff/uppingham_s.toml``. A's and B's
stage signatures must equal those of release 1.3's run r18 (``make
check-signatures``), so both rebuild as released; only the timing view
check's signature differs, since its scripts changed after release 1.3, and
it must equal its own reference. S shares no mask with A or
B, and its scan chains have an order of their own.

Floorplan
---------

We keep the block flat. At about 50,000 cells a flat run fits the build
machine, timing needs no separate top-level script, and both steppings stay on
one database. The only hierarchy is in the RTL.

Data flows from west to east, and the ring enters from the north. Every macro
sits on a core edge with its pin side towards the logic. The kit's macros
have all their signal pins on the west side as drawn (M4), so the macros on
the west edge are mirrored (MY). The Gabor array takes the middle of the core.

- West. The two block maps stand side by side on the west edge, with the
  field lines and the three accumulators next to the pixel pins. The field
  pass writes the maps and the filter pass reads them, so they sit where the
  field-pass logic hands over to the filter pass. The two filter-line macros
  sit between this group and the array, which they feed one window column a
  step.
- North. The two kernel banks sit on the north edge, the western one
  mirrored, so that their pins face each other. The next-coefficient
  registers are placed between them on the array's north side, and the
  coefficients drop straight into the array. ``ring_node``, ``ring_cdc`` and
  ``core_regs`` sit next to the ring pins.
- Centre. The Gabor array is a KxK grid of multipliers laid out like the
  window. Each kernel row is summed beside its own multipliers, and the K
  row sums meet in a final tree on the array's east side. Only K buses
  converge there instead of K² products.
- East. Binarization, ``thin_cascade``, ``minutiae`` and their two 256x32
  macros (thinning lines and minutiae FIFO) sit next to the minutiae pins.
- South. Clock, reset, scan and test pins, with ``core_clk`` at the centre of
  the edge.

Routing channels are left at the macros' pin sides. Placement density inside
the array is held to the same 56% as the whole block, because the K² products and
the window converge there and spares are placed among them. The pins of each
edge are listed in Uppingham-GEF integration notes (Pins).

Core size
~~~~~~~~~

Utilization is the standard-cell area, spares and tap cells included, over
the area of the placement rows, measured at global placement. Rows stop 2 um
short of every macro. Die cost sets the outline: the die may be no larger than
56% utilization gives, so the measured utilization must be at least 56.0%, and
it is held within 56.0% to 56.5%. The outline is at most 26,500 um².

The macros take 3 x 351.1 + 3 x 102.1 + 2 x 1,404.5 + 2 x 702.2 + 2 x 1,556.1
= 8,685 um². A 2 um keep-out ring around each macro is needed only on the
sides that face rows, which leaves 1,688 um² of keep-outs with the macro plan
below.

The flow sizes the core from the synthesized netlist. Flops are counted as
their scan twins and synthesis buffers are left out, since placement removes
them. The buffers that timing-driven placement adds, the spares and the tap
cells are added as shares measured on this netlist. The figures for the
frozen netlist are:

=====================================================  ==============
item                                                   area (um²)
=====================================================  ==============
cells as placed, without buffers                        8,146
placement buffers, 2.1% of the cells                      169
spares, 2.4% of the cells and taps                        202
tap cells, 0.72% of the rows                              111
rows at 56.4%                                          15,298
macros                                                  8,685
keep-outs                                               1,688
core, 160.272 x 160.380 um                             25,705
die, 162.432 x 162.540 um                              26,402
=====================================================  ==============

The cell, buffer, spare and tap figures are measured at global placement of
the frozen netlist. Rows are planned at 56.4% so that the rounding of the core
to whole sites and rows keeps the measurement inside the window. The rows
came out at 15,283 um², which gives 56.46% (``make check-floorplan``).

Power grid
~~~~~~~~~~

- M1 and M2 carry the rails along the rows.
- M5 and M6 carry the straps. The macros' supply pins are M4 stripes, which
  the M5 straps cross and connect to.
- M7 straps are the block's supply pins.
- M8 and M9 belong to the chip grid. No block wire is placed above M7, and
  signals stay on M2 to M7.

Static IR drop must stay within 2% per rail, which is 14 mV of the 0.7 V
typical supply. This is the block's whole share, because the drop in the chip
grid above M7 is the integrator's. We assume that the chip's M8 VDD and VSS
straps cross the block every 12 um, alternating, so each net has a strap
every 24 um (six of each over a 144 um core). IR drop is judged with sources
only where those straps land on our M7 straps of the same net. Each SRAM
macro is taken as 2.5 mW, 30 mW for the twelve (43 mA at 0.7 V), on top of
the standard-cell power of the workload run.

Clocks
------

``core_clk`` times everything except ``ring_node`` and the ring half of
``ring_cdc``, which run on ``ring_clk``. There are no generated clocks. In the
``capture`` and ``shift`` modes both clocks run at 10 ns.

The ``core_clk`` tree is built from the pin at the centre of the south edge.
The SRAM clock pins are leaves of the register tree, so a macro is clocked
with the flops around it and the SRAM paths need no clock offset. Each SRAM
clock pin has a buffer of its own, hung where its arrival lies nearest the
registers' mean. At SS we
aim at 40 ps of skew and 300 ps of insertion delay. Port budgets count from
the mean clock arrival at the registers, so the registers on port paths must
stay within the sign-off port-skew window for ASAP7 (5% of the period or
30 ps from the mean arrival).

Clock gates
~~~~~~~~~~~

Every clock gate is a ``clock_gate`` instance (``ICGx*``) placed on a pipeline
stage or register bank that idles. Its test enable comes from ``scan_en``, so
every flop is clocked during shift. The active coefficient registers are not
gated. They load through their 2:1 select (hold or next) in the boundary cycle,
which keeps the one fixed path of the array a plain register-to-register
path.

Scan
~~~~

Every flop except the first stage of each synchronizer is a scan flop.
ASAP7 scan flops have no asynchronous reset, so the logic uses a synchronous
reset from the synchronized reset, and ``test_mode`` bypasses every reset
synchronizer to give the tester direct control of reset. ``scan_en`` and
``test_mode`` are held at 0 in ``func``.

There are eight chains, each on its own bit of ``scan_in`` and
``scan_out``. Chains 0 to 6 run on ``core_clk`` and chain 7 on ``ring_clk``.
They are stitched by location after placement, one clock domain each, and no
chain ends on a synchronizer's first stage. With about 8,000 flops
(estimate) a core chain holds about 1,100 flops. From release 1.1 the clock
tree stage orders each chain again by clock leaf, so that a shift connection
crosses from one leaf to another only where the chain must. Ports,
membership, lengths and the end flops stay as stitched.

Spare cells
-----------

Spares take about 2% of the cell area (about 134 um² of 6,700). They are
NAND2, NOR2, INV, XOR2 and AOI22 cells and scan flops. The spare flops are
placed on clock leaves and stitched into the chains, so stepping B can use
them by changing metal alone. Spares are densest over the Gabor array. Groups are placed beside
``kernel_select`` for the rounding change (about 15 gates) and beside
``core_regs`` and the minutiae FIFO for the overflow flag (about 11 gates and
one flop).

Timing and size budgets
-----------------------

Stage budget
~~~~~~~~~~~~

Setup is closed at SS (0.63 V, 100 C) with 5% OCV (derates 0.95 early and
1.05 late on cells and nets) and 30 ps of setup uncertainty. Hold is closed at
SS and FF with 8 ps of uncertainty.

=================================================  ==========
item                                               ps
=================================================  ==========
``core_clk`` period                                909
setup uncertainty                                  -30
scan flop clock-to-output (SDFHx1, light load)     -60
scan flop setup                                    -25
path before derate                                 794
5% late derate (794 / 1.05)                        -38
logic and wire in one stage                        756
=================================================  ==========

Clock skew is not in this sum. With the 40 ps skew aim a stage keeps about
715 ps, so the RTL is pipelined for about 700 ps of logic and wire a stage.
Placed timing at SS, with scan flops, clock gates, OCV and uncertainty in
place, must be within 5% of the period (45 ps) before the RTL freezes.

SRAM paths
~~~~~~~~~~

The SRAM models are typical-only and take a 10% derate at every corner. The
figures of this section rest on those models and are estimates.

- Read. The model's clock-to-output is 218 ps, 240 ps with the derate. That
  leaves about 515 ps for the wire and a select of at most 4:1 into the
  wrapper's output flop, which is placed beside the macro pins.
- Setup. Every SRAM input is driven straight from a flop, so the 50 ps
  setup of the model is met with a wide margin.
- Hold. The model asks for 50 ps of hold at every corner, FF included. At FF
  a scan flop's clock-to-output is about 30 ps, so with the 8 ps hold
  uncertainty each input needs about 28 ps of added delay. That is about
  one HB4xp67 delay cell a pin (28 to 34 ps at FF).

=====================  =====  ==============  ======
macro                  count  driven inputs   total
=====================  =====  ==============  ======
``fakeram7_256x32``    3      42              126
``fakeregfile_32x46``  3      58              174
``fakeram_256x128``    2      138             276
``fakeram_256x64``     2      74              148
``fakeram7_64x256``    2      264             528
all                    12                     1,252
=====================  =====  ==============  ======

The register files' write-mask inputs (138) are tied high and need no
padding. The 1,252 driven inputs take about 1,250 delay cells, or 2,500 if
two smaller cells are used a pin, within the 5,000 cells set aside for hold
padding and repair. At SS a padding cell adds about 60 ps to a path that has
over 600 ps to spare.

Gabor array
~~~~~~~~~~~

- Coefficient load. At a block boundary one strobe selects the next kernel in
  6K² coefficient bits (294 at K = 7, 486 at K = 9). The strobe register is
  copied once per kernel row, and each copy drives the 6K selects of its row.
- Adder tree. The products are 14 bits signed (8 x 6 bits). A row of nine
  products takes four adder levels, and the nine row sums take four more to
  the 21-bit sum. The tree is registered every two adder levels.

Port budgets
~~~~~~~~~~~~

Input and output delays count from the mean clock arrival at the registers.
Inputs are driven by a BUFx4_ASAP7_75t_L, and every port is loaded with
10 fF. The margin
is what is left inside the block after the external delay and the 30 ps of
uncertainty. Every port is registered, so the margin holds the wire and one
flop's setup or clock-to-output.

=============================  ==============  ============  =============  ============
ports                          mode            input delay   output delay   margin
=============================  ==============  ============  =============  ============
``pxa_*``, ``pxb_*``           func            400 ps        400 ps         479 ps
``mn_*``                       func            450 ps        450 ps         429 ps
``ring_in_*``, ``ring_out_*``  func            1.6 ns        1.6 ns         2.37 ns
every port                     capture, shift  2.0 ns        2.0 ns         7.97 ns
=============================  ==============  ============  =============  ============

Scan outputs are not observed in ``func`` and the resets are asynchronous
inputs, so neither has a ``func`` budget.

Cell estimate
~~~~~~~~~~~~~

The counts below are estimates of placed cells. The column for
``KERNEL_W`` = 7 scales the array with K² and keeps the other parts.

============================================  ===========  ===========
part                                          K = 9        K = 7
============================================  ===========  ===========
Gabor array, window and coefficients          26,000       15,700
field pass                                    8,000        8,000
filter lines, normalizer, kernel select       4,000        4,000
thinning, minutiae, FIFO                      4,000        4,000
ring, CDC, registers                          2,000        2,000
SRAM hold padding and repair                  5,000        5,000
scan and spares                               1,000        1,000
total                                         50,000       39,700
============================================  ===========  ===========

About 8,000 of the cells are flops. LVT is the base Vt, and SLVT must stay at
or below 35% of the cells.

Kernel width
~~~~~~~~~~~~

``KERNEL_W`` is 7 or 9, since the window needs a centre pixel. Throughput does
not depend on it. We counted the cells at the first synthesis and set
``KERNEL_W`` to the value whose count comes nearest 50,000 placed cells.

====================================  ===========  ===========
synthesized (Booth, delay mapping)    K = 9        K = 7
====================================  ===========  ===========
cells                                 70,367       57,442
flops                                 11,308       10,035
Gabor array                           26,727       16,103
====================================  ===========  ===========

The field pass (15,400 cells) and the output end (9,500) came out about twice
their estimates. Placement then adds taps, spares, tree and repair buffers and
hold padding, about 6,000 cells in the first placed run, so 9 would place near
77,000 cells and 7 near 64,000. ``KERNEL_W`` is therefore 7, the top-level
default.

Throughput
----------

The workload run of the top-level testbench sends at least four 96x96 frames
back to back on both inputs, with ``mn_tready`` high. It prints two lines:

- ``FIGURE frame_cycles N``, the mean number of ``core_clk`` cycles between
  successive trailers in steady state.
- ``FIGURE frame_pixels N``, the frame width times its height.

``frame_cycles / frame_pixels`` must be at most 1.02, which is 9,400 cycles for
a 96x96 frame of 9,216 pixels. No gate closes in steady state, so a frame is
expected every W x H cycles. A 512x512 frame then takes 262,144 cycles
(238 us at 1.1 GHz).
