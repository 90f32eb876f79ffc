Uppingham-GEF design review
===========================

The architecture was worked through with concrete cases before design
started, and its budgets were recomputed. Each finding below was shown with a
failing case. The architecture was then changed, and the specification and
the interface specification describe it as changed. Findings R1 to R9 come
from the first pass over the architecture, S1 to S5 from a second pass over
the changed version.

The bench runs are those of the top-level testbench (``tb/uppingham_tb.sv``),
named by their plusargs. A status of "passes" is the result of
``signoff run signoff/uppingham.toml --only lock,design,bench`` and of the
named scripts on the tree as committed. The bench cannot see whether the
map-buffer stop of S2 actually closed during the paused one-row frames of
``+test=small``, only that the records still equal the model.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - R1
     - 96x96 frames back to back. The field pass is held at the first pixel
       of frame 2 while map 0 is still being read, takes no blank step and
       never finishes map 1, so both passes wait on each other.
     - high
     - The field pass is held only at its first map write of a frame (block
       statistics of block row 0). Between frames a pass takes a blank step
       in every cycle in which it accepts no pixel. Blank steps for a held
       pass alone were rejected because they cost 2.5 to 7% of a 96x96 frame.
     - ``+test=workload``, ``+test=small``
     - passes
   * - R2
     - ENABLE is cleared during ``pxa`` frame 5 while frame 6 is already
       offered on both streams. No blank step is taken while pixels are
       offered, so map 5 never completes and BUSY stays 1 until a core reset.
     - high
     - The blank-step rule of R1. On a stop the filter pass finishes every
       frame whose map is full.
     - ``+test=stop``
     - passes
   * - R3
     - A frame 512 pixels wide. A map word holds four blocks and has no write
       mask, so up to 37 thetas wait for the next row, and a 32-entry hold
       register loses some of them.
     - medium
     - Two 32x8-bit theta banks, used by alternate block rows.
     - ``tests/unit/orient_smooth/run.sh`` (32 block columns), model run on a
       512x512 frame (``runs/model_512.txt``)
     - passes
   * - R4
     - ``core_rst_n`` falls just after an edge with ``pxa_tvalid`` and
       ``pxa_tready`` high. The synchronous reset clears ``pxa_tready`` only
       at the second edge, so logic already in reset takes a transfer. A flit
       in the first ring cycle after release meets a node still in reset.
     - medium
     - ``pxa_tready``, ``pxb_tready`` and ``mn_tvalid`` are gated by the
       core reset synchronizer's output, which is low from the first
       ``core_clk`` edge after ``core_rst_n`` falls. Flits are dropped during a ring reset and for two ring cycles after,
       and the ring master waits four ring cycles after release.
     - ``+test=core_reset``, ``+test=ring_reset``
     - passes
   * - R5
     - CTRL=0, a new FRAME and CTRL=1 are written back to back without
       polling BUSY. FRAME is sampled again while both passes are mid-frame,
       and framing is lost for good.
     - medium
     - A start takes place only while BUSY is 0, and FRAME, the thresholds and
       BORDER are sampled at the start.
     - ``+test=stop``
     - passes
   * - R6
     - A core reset while ``pxa`` is at pixel 4,000 of frame 10 and ``pxb`` at
       pixel 4,200 of frame 9. The counters restart mid-frame, and every later
       frame straddles two frames of the sender.
     - medium
     - A pass starts a frame only on ``tuser`` and drops and flags the pixels
       before it. After a core reset the sender restarts both streams at the
       same frame before ENABLE is set.
     - ``+test=core_reset``
     - passes
   * - R7
     - A 152 x 136 um core. Rows stop 2 um short of every macro, so 56% of the
       core less the macros is 67% of the rows, and about 80% outside the
       array.
     - medium
     - Utilization is standard-cell area over row area at global placement,
       and the core is sized from the row area (Uppingham-GEF specification,
       Core size).
     - ``scripts/check_floorplan.py`` (utilization over rows)
     - passes
   * - R8
     - A frame one block (16 pixels) wide. Seven 3x3 stages need three
       accesses a line each on one single-port macro, 21 accesses in 16
       cycles.
     - medium
     - FRAME width is 2 to 32 blocks. A write out of range is dropped and
       sets CONFIG_ERR.
     - ``+test=config``, ``+test=small``
     - passes
   * - R9
     - The stepping-B overflow flag is a spare scan flop without a reset pin,
       so after power-up or scan STATUS bit 8 can read 1 with no drop.
     - low
     - The flag is cleared by the synchronized core reset as well as by a
       STATUS read (about 11 spare gates).
     - ``+test=overflow`` and ``+test=core_reset`` built with ``STEPPING_B``
       (``signoff/uppingham_b.toml``): bit 8 after reset, after an overflow
       and after a read, held through other accesses, read first after each
       reset, and a drop in the cycle of a STATUS read, found by moving the
       drop against the read until they meet, which must show in exactly one
       of two reads.
     - passes on stepping B's patched RTL
   * - S1
     - Two requests to this node in consecutive ring slots. The node holds one
       request at a time, and the second was lost without a response.
     - high
     - The second request is answered in its own slot with a busy response,
       and the master sends it again.
     - ``+test=ring``
     - passes
   * - S2
     - Frames one block row high, whose first map write falls after their
       last pixel. The field pass went on with blank steps past its stop and
       overwrote a map that the filter pass was still reading.
     - medium
     - The map-buffer stop holds the whole field pass, blank steps included.
     - ``+test=small``
     - passes
   * - S3
     - ENABLE=1 written while the block runs. The write waited for BUSY to
       fall, so register access could hang for frames, and the pending start
       later restarted the block unasked.
     - medium
     - CTRL writes are answered at once. A 1 written while running has no
       effect. A 1 written while draining waits for BUSY to fall, and a later
       0 cancels it.
     - ``+test=stop``
     - passes
   * - S4
     - A ring reset while the core is still answering a request. The response
       came out after the reset and was taken as the answer to the master's
       next request.
     - medium
     - After a ring reset the ring side discards a response to an earlier
       request, and passes no new request to the core until the core side is
       idle.
     - ``+test=ring_reset``
     - passes
   * - S5
     - A low-contrast block. The 8-bit orientation vector had no scaling
       rule, and truncating the block sums left it at or near zero, so the
       ridge angle was lost.
     - medium
     - Both components take one shift per block, set by the leading bit of
       the larger one (Uppingham-GEF specification, Field pass).
     - ``+test=lowcontrast``
     - passes

Release 1.1 review
------------------

Release 1.1 recovers hold cells and clock balance on stepping A. Its four
review cases below are answered by run r4 (``make -j2 signoff THREADS=8``
from an empty build folder), by run r6 (the same command after two fixes to
the timing ECO, reusing r4's stages up to the detailed route), and by the
records named in each row. Run r8, the same command from an empty build
folder at the release commit, gave the same final databases, byte for byte,
and signed both steppings off.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - id
     - case
     - severity
     - fix
     - test or run
     - status
   * - L1
     - Repair's timing view. In 1.0 the tree stage's session read +1.3 ps of
       func setup at SS where a fresh session of the same database read
       -11.6 ps, because it chose the port budgets' reference register
       before the wires were estimated.
     - medium
     - Every repair stage reads its parasitics before its constraints, with
       clocks propagated. Two corners in one repair session and the test-mode
       stage's scope stay, as known differences.
     - ``make check-view-tree``, ``make check-view-final`` in r4 and r6
       (``runs/timing_view.rst``)
     - passed in r4 and r6, within 0.66 ps on the tree and 0.40 ps on the
       final database. On A 1.3 (r18, r22) the tree stage misses by up to
       3.02 ps, a listed miss: its reference registers are chosen before
       repair and legalization (``runs/timing_view.rst``); the final
       database's check passes within 0.52 ps
   * - L2
     - The leaf order's direction. A chain that visits its leaves from the
       latest clock arrival to the earliest gains shift hold slack at every
       change of leaf, but its SI wire runs back and forth across the core.
     - low
     - The leaves are visited by distance. By arrival, the tree stage left
       567 fewer HB cells (58 um²) for 37.5 mm more SI wire, and the weighted
       order 205 fewer for 4.5 mm.
     - tree stage in three orders (``runs/scan_restitch.rst``)
     - distance order kept
   * - L3
     - The SRAM clock pins against the aims. The twelve SRAMs arrived 8 to
       37 ps after the registers' mean in 1.0 and set the skew, while the
       registers alone spread over about 43 ps.
     - medium
     - Each SRAM clock buffer is hung on the net and sized so that its pin
       arrives nearest the mean. Three attempts on the tree itself (SLVT
       buffers, wires estimated on M4, larger buffers) each raised the skew.
     - ``make report-clock CLOCK_STAGE=6_final`` in r4
       (``runs/clock_aims.rst``)
     - SRAM pins within -18.1 to +20.0 ps of the mean; skew 45.6 ps and
       insertion 307.5 ps, both aims still missed
   * - L4
     - B's metal-only claim across a base-layer revision. A 1.1 moves cells on
       every layer, so a B made against A 1.0 would not be metal-only against
       A 1.1, nor B 1.1 against A 1.0.
     - high
     - B 1.1 is made by ``make eco-b`` on A 1.1's final database and claimed
       metal-only against A 1.1 alone. The specification and the integration
       notes name the pairs.
     - ``make compare-b`` and ``make compare-b-bad`` in r6
     - base layers equal A 1.1's (0 of 12 layers differ) and compare-b-bad
       fails as it must; B 1.1 signed off in r7 and in r8, with
       ``--release`` in r8

Speed grade S review
--------------------

Speed grade S takes stepping B's function to 833 ps on A's outline. Its four
review cases are answered by three trials through the global route, by the
clean runs r9 to r13 and r15 (``make signoff-s`` from an empty build folder)
and by the signed-off database of r13 to r14c (the speed grade S run
record).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - id
     - case
     - severity
     - fix
     - test or run
     - status
   * - W1
     - No area left at global placement. A fills 56.46% of its rows, so the
       56.5% ceiling leaves S about 7 um², and synthesis at 833 ps, a
       register cut or more placement buffering would break it.
     - high
     - A budget of 8,635 um² at global placement, checked on the netlist
       before placing. Synthesis keeps A's settings, the speed comes from
       Vt swaps and repair after placement, and global placement keeps its
       repairs virtual. One RTL change, for the multiplier path that a placed
       report showed.
     - trials 1 to 3, r9 (``make check-floorplan`` and the floorplan's
       estimate in S's run folder)
     - met: 8,462 um² (55.37%) at global placement in trial 3 and r9
   * - W2
     - A and B not held to release 1.1. The func constraints, the floorplan
       and the settings are read by A's stages, and B's checks compare B only
       with the A of the same run.
     - high
     - S's period, outline, Vt and SRAM power live in files that only S's
       stages read, in a run folder of its own. A script compares A's and
       B's stage signatures with those of r8.
     - ``make check-signatures`` and ``make check-signatures-bad`` in CI and
       at the start of r9
     - met: signatures equal r8's in CI and at the start of every S run
       from r9 to r15, and the bad copy fails
   * - W3
     - The SLVT tree lever costs more than it gives. SLVT tree buffers took
       32 ps off the insertion in release 1.1's trial but added 28 ps of
       skew.
     - medium
     - S keeps A's LVT tree. A tree change stays only if skew at SS is
       45.6 ps or less.
     - trials 1 to 4, r9 and r12 (``make report-clock`` on the tree
       stage), r14c and r20b (``make report-clock CLOCK_STAGE=6_final``)
     - missed in release 1.3: 47.8 ps at SS on S's final database of r20b,
       sign-off's own figure 43.5 ps. Met in release 1.2: A's LVT tree
       kept; without balancing 60.1 ps at SS on S's tree stage (r9); with
       the balancing step after A's tree (a register moved to a leaf, LVT
       buffers ahead of three early gates) 38.7 ps at SS on the final
       database of r13 to r14c, sign-off's own figure 34.2 ps
   * - W4
     - The clean run is not budgeted. A, B and S in series take most of a
       session, and two detailed routers at once need about 44 of 47 GB.
     - medium
     - S is signed off by its own clean run, and A and B are shown unchanged
       by their signatures. One detailed router runs at a time.
     - r9, r11, r12, r13, r15; in release 1.3 r20 and r21
     - met in release 1.3: r21, one clean run at S 1.3's commit c74e4d7,
       gave SIGNOFF PASS and ``--release``, and its final database equals
       that of r20b (release 1.3 run record). Open in release
       1.2: r9, r11 and r13 ran from an empty folder and stopped in the
       route of the timing ECO's nets; r12 was lost with its machine; r13's
       folder reached SIGNOFF PASS and ``--release`` after three more
       ``make`` calls from the ECO (r14 to r14c); r15, one clean run at the
       release commit, failed sign-off's slack item by 2.5 ps of func setup
       at SS on 11 endpoints (speed grade S run record)

Release 1.3 review
------------------

Release 1.3 changes the ring bridge, and with it the layout of every part. Its
case is answered by the top-level testbench, by a bench of the bridge alone
and by the clean runs of the release (the release 1.3 run record).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - id
     - case
     - severity
     - fix
     - test or run
     - status
   * - C1
     - A CTRL write of 1 is consumed, and ``core_rst_n`` falls for four
       ``core_clk`` cycles 0 to 16 cycles later, with the ring full so that
       the answer waits for a slot. The ring half keeps its request level
       until the answer leaves and may never sample so short a reset, so the
       core takes the old request again after the reset. CTRL reads 1, and
       the block runs with the reset configuration.
     - high
     - The ring half sees every core reset through a reset synchronizer
       that ``core_rst_n`` clears directly, drops the request level and ends
       the held request with an error response. The core half takes no
       request after its reset until ``core_released`` has fallen and risen
       again.
     - ``+test=core_reset``, ``tests/unit/core_reset/run.sh`` (random ring
       traffic against about 1,000 random core resets a run, at 909 and 833
       ps) and ``make test-core-reset-bad``
     - passes on the RTL of A, B and S, on A's and B's netlists of run
       r18 and on S's netlist of run r20b; both bad copies fail

Checked without a fault
-----------------------

- Macro areas and bit capacities against the kit's views.
- The five block sums in 128 of the 138 accumulator bits, and the 21-bit
  Gabor sum.
- Kernel packing (252 and 234 of 256 bits) and the ring addresses.
- Access rates of every macro from two blocks wide upwards.
- ``block_finish`` reading each accumulator entry before it is overwritten.
- The coefficient lead at row, block and frame boundaries.
- The SRAM read path at SS (218 ps plus 10%) and the SRAM hold padding within
  the cell estimate.
- Port budgets and pins per edge (24 west, 35 east, 104 north, 22 south).
- The gate counts of stepping B and the wrap of the rounded orientation bin.

Static IR drop, clock skew and the SLVT share cannot be judged from the
architecture. The specification states the chip grid assumed for IR drop and
the skew aim, and all three are measured at the first full pass through the
flow.
