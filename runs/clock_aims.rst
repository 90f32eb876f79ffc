SRAM clock arrival and the tree's aims
======================================

The specification aims at 40 ps of ``core_clk`` skew and 300 ps of insertion
delay at SS. Release 1.0 (run r3) ended at 57.6 and 307.8 ps with the SRAM
clock pins included. The twelve SRAMs (fifteen clock pins, since each block
accumulator has a read and a write clock) arrived 8 to 37 ps after the
registers' mean, and the registers alone spread over about 43 ps.

SRAM clock pins
---------------

Each SRAM clock pin is taken off the net before the tree is built, so that the
builder makes no macro tree of its own, and gets a buffer of its own beside
the pin afterwards. In 1.0 that buffer was a copy of the nearest register
leaf's buffer, driven from the leaf's parent net. It drove the 25 fF pin in
51 ps at SS, after the wire from the parent's driver out to the macro edge,
so every SRAM was late.

The tree stage now tries, for every SRAM at once, each of the three nets above
the nearest leaf (its parent, the parent's parent and the next) with each of
the tree's buffers (BUFx8 and BUFx12), and keeps for each pin the pair whose
arrival at SS lies nearest the registers' mean. All SRAMs try each pair
together, which takes six estimates of the parasitics in all. From run r4's
tree stage (net names shortened)::

    cts: core_clk registers 10316, arrival 317.4 to 358.5 ps, mean 341.0 ps at SS
    cts: u_field_pass.u_block_accum.u_accum0.u_macro/wclk on clkbuf_sram_0 (BUFx8) from clknet_4_5_0, 334.5 ps at SS, -6.5 from the mean
    cts: u_field_pass.u_block_accum.u_accum2.u_macro/wclk on clkbuf_sram_4 (BUFx12) from clknet_7_44__leaf, 354.9 ps at SS, +13.9 from the mean
    cts: u_filter_pass.u_kernel_select.g_bank\[0\].u_bank.u_macro/clk on clkbuf_sram_9 (BUFx8) from clknet_4_13_0, 339.4 ps at SS, -1.5 from the mean
    cts: u_thin_cascade.u_lines.u_macro/clk on clkbuf_sram_14 (BUFx8) from clknet_4_11_0, 328.1 ps at SS, -12.9 from the mean

Every SRAM clock pin now lies within 13.9 ps of the mean on the placement
estimate, inside the registers' own spread (317.9 to 366.4 ps in the clock
report of ``4_2_test_hold``), where the kernel banks were 37 ps late in 1.0.
The step between neighbouring levels of the tree is about 20 ps, which is as
close as a choice of level and size can come.

On the extracted final database of r4 the SRAM pins lie from -18.1 to
+20.0 ps of the mean (``make report-clock CLOCK_STAGE=6_final``)::

    SRAM u_field_pass.u_block_accum.u_accum2.u_macro/wclk at 327.5 ps, +20.0 from the mean
    SRAM u_filter_pass.u_kernel_select.g_bank[0].u_bank.u_macro/clk at 304.8 ps, -2.7 from the mean
    SRAM u_thin_cascade.u_lines.u_macro/clk at 289.4 ps, -18.1 from the mean

Routing spread them further than the estimate did, and the ``thin_cascade``
line buffer, 3.8 ps ahead of the earliest register, is now the earliest sink.
The SRAM-input hold cells fell from 1,313 to 1,275, near the floor of one
HB4 for each of the 1,252 driven inputs (``hold_cells.rst``).

Tree attempts
-------------

With the SRAMs inside the registers' spread, the skew is the registers' own.
Three attempts on the tree itself were run through the tree stage on the
placement of commit 6e717bf, at three or four threads (trial folders ``t4``
to ``t6``), each with one change against the committed tree. The figures are
``make report-clock CLOCK_STAGE=4_1_cts`` on each database, with wires
estimated from placement, and the HB cells after the tree stage's repair.

=========================================  ========  ============  ===========  ========  ========
tree (SS unless named)                     skew ps   insertion ps  min-max ps   slew TT   HB cells
=========================================  ========  ============  ===========  ========  ========
committed: LVT BUFx8/x12, wires on M5      48.6      340.4         317.9-366.4  25.7      2,671
SLVT BUFx8/x12 and root                    76.8      308.1         264.3-341.1  24.6      2,425
wires estimated on M4                      58.1      343.0         321.5-379.6  27.2      2,882
BUFx12/x16f, BUFx24 root                   67.4      316.7         283.9-351.4  35.8      2,724
=========================================  ========  ============  ===========  ========  ========

- SLVT clock buffers took 32 ps off the insertion, but the early and late
  branches did not move together: the earliest sink came 54 ps sooner and the
  latest only 25 ps, so skew rose by 28 ps.
- Estimating the clock wires on M4 (more resistance than M5) made the builder
  buffer more often, which raised both figures. The router still places the
  clock on M4 to M7.
- Stronger buffers cut the insertion by 24 ps, but the larger leaves spread
  wider and the TT slew rose by 10 ps.

None of the three met either aim, and each made the skew worse, so the
committed tree stands. The earliest sinks of the committed tree lie behind the
``kernel_select`` clock gate, and the latest are free-running flops of the
Gabor array. The builder balances a gated branch against the free tree only
coarsely, and a buffer ahead of the gate overshot by 12 to 18 ps in 1.0
(``closure.rst``).

Final figures
-------------

``core_clk`` at SS on the extracted final databases, from
``make report-clock CLOCK_STAGE=6_final``, with the registers alone from
``scripts/register_spread.tcl`` on r4::

    insertion   mean  307.5  min  289.4  max  335.0 ps (aim 300 at SS)
    skew          45.6 ps (aim 40 at SS), earliest u_thin_cascade.u_lines.u_macro, latest u_filter_pass.u_gabor_array.active[224]_reg
    register_spread: registers 10316, 293.2 to 335.0 ps, spread 41.8 ps, mean 307.5 ps

=============================  ==========  ==========
``core_clk`` at SS             1.0 (r3)    1.1 (r4)
=============================  ==========  ==========
skew, all sinks (ps)           57.6        45.6
skew, registers alone (ps)     about 43    41.8
insertion, mean (ps)           307.8       307.5
SRAM pins from the mean (ps)   +8 to +37   -18.1 to +20.0
clock slew at TT (ps)          28.8        26.6
=============================  ==========  ==========

Both aims are still missed, and are listed with these best figures. The skew
is set by the registers' own spread of 41.8 ps, which the three attempts on
the tree did not lower, and by the ``thin_cascade`` SRAM pin 3.8 ps below it.
The insertion is the depth of an LVT tree across the 160 um core. On r4 the
extracted insertion came 33 ps below the placement estimate (307.5 against
340.4 ps), so the SLVT tree (308.1 ps estimated) would likely have met
300 ps, but it raised the skew by 28 ps, and skew is the aim that hold
repair and the port budgets feel.

Not checked
-----------

- The three attempts were not routed. Their figures rest on the placement
  estimate, which read about 30 ps more insertion than the extracted final
  database in 1.0.
- The leakage of an SLVT tree was not measured, since the attempt was not
  kept.
