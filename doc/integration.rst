Uppingham-GEF integration notes
===============================

Uppingham-GEF is a flat hard block in ASAP7. It takes every fingerprint frame
twice, on ``pxa`` and ``pxb``, returns minutiae records on ``mn``, and is
programmed over the register ring as node ``NODE_ID`` (6). These notes cover
what the chip must provide around the block and what it receives. Ports,
registers and the ring protocol are specified in Uppingham-GEF interface.

Clocks
------

=============  ==================  ===============  ==============================================
port           ``func``            capture, shift   source
=============  ==================  ===============  ==============================================
``core_clk``   909 ps (1.1 GHz)    10 ns            chip core clock
``ring_clk``   4.0 ns (250 MHz)    10 ns            register ring clock, shared by every ring node
=============  ==================  ===============  ==============================================

The two clocks are asynchronous to each other, and the block has no clock
output. The pixel and minutiae streams are timed on ``core_clk`` and the ring
ports on ``ring_clk``, so the logic on the chip side of each port must run on
the same clock. Port budgets count from the mean clock arrival at the block's
port registers and are given in Uppingham-GEF specification (Port budgets).

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low. Each is asserted
asynchronously and released through a synchronizer inside the block.

- Either reset may be asserted alone, and the two may be released in either
  order.
- A reset must be held for at least four cycles of its own clock, with that
  clock running, because the logic takes the synchronized reset
  synchronously.
- The ring keeps working through a core reset. Requests to this node are
  answered at once with an error response.
- The core keeps processing through a ring reset. Flits that reach this node,
  including those for other nodes, are dropped from the first ``ring_clk`` edge
  after ``ring_rst_n`` falls until two ring cycles after its release.
- The stream handshakes (``pxa_tready``, ``pxb_tready``, ``mn_tvalid``) are low
  from the first ``core_clk`` edge after ``core_rst_n`` falls until the core
  has left reset.

The ring master must send its first flit at least four ring cycles after it
releases the ring reset. A request to this node while an earlier one is in
progress gets a busy response and must be sent again.

After a core reset, ENABLE is 0, every register holds its reset value and both
frame sequence numbers start again at 0. The kernel tables survive in their
SRAMs. Registers that differ from their reset values (``FRAME``, ``FREQ_T01``,
``FREQ_T2``, ``BORDER``) must be written again. The sender must then restart
both streams at the same frame, each at a pixel with ``tuser`` set, before
ENABLE is set. The block cannot tell which ``pxb`` frame lost its map in the
reset, so it relies on the sender for this.

Power
-----

The block's supply pins are its VDD and VSS straps on M7. The block uses no
wire above M7, so M8 and M9 are free for the chip grid over the whole block.

We assume that the chip's M8 VDD and VSS straps cross the block horizontally
every 12 um, alternating, with the first VDD strap 6 um above the die's lower
edge (VDD at 6 + 24k um, VSS at 18 + 24k um). The block's M7 straps run the
full height of the die, so every such strap lands on them. The block's static
IR drop is judged with supply sources only at those crossings
(``signoff/uppingham.sources.toml``, written by ``make power-sources``). A
chip grid with a coarser M8 pitch will change the block's drop, and the block
must then be checked again.

The static IR limit is 2% of the supply per rail, and all of it is spent
inside the block, from the M7 pins down. The drop in the chip grid down to
the M8 straps is the integrator's and comes on top. The block's power is
measured by the workload run, with 2.5 mW taken for each of the twelve SRAM
macros. The kit's SRAM views carry placeholder clock-pin power, which sign-off
leaves out (``make macro-views``) so that each macro counts exactly 2.5 mW.

Pins
----

=======  =================================================================  =====
edge     pins                                                               count
=======  =================================================================  =====
west     ``pxa_tdata``, ``pxa_tvalid``, ``pxa_tuser``, ``pxa_tlast``,       24
         ``pxa_tready`` and the same five of ``pxb``
north    ``ring_in_valid``, ``ring_in_op``, ``ring_in_node``,               104
         ``ring_in_addr``, ``ring_in_data`` and the same five of
         ``ring_out``
east     ``mn_tdata``, ``mn_tvalid``, ``mn_tlast``, ``mn_tready``           35
south    ``core_clk``, ``ring_clk``, ``core_rst_n``, ``ring_rst_n``,        22
         ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
=======  =================================================================  =====

``core_clk`` enters at the centre of the south edge, where its tree starts.

Scan and test
-------------

``scan_en`` and ``test_mode`` must be held at 0 in functional mode. In test,
``test_mode`` = 1 bypasses both reset synchronizers, so the reset pins drive
the logic's reset directly, and ``scan_en`` = 1 shifts the chains and enables
every clock gate.

=======  =============  ===================================
chain    clock          ports
=======  =============  ===================================
0 to 6   ``core_clk``   ``scan_in[6:0]``, ``scan_out[6:0]``
7        ``ring_clk``   ``scan_in[7]``, ``scan_out[7]``
=======  =============  ===================================

Shift and capture run at 10 ns on both clocks. The chains are stitched by
location after placement, so their lengths are known only from the final
netlist.

Hand-off views
--------------

The views are produced by make from the routed database (``make handoff``),
and none of them is kept in the repository.

=============  ====================================================  ===========================
view           path                                                  notes
=============  ====================================================  ===========================
GDS            ``build/uppingham/handoff/uppingham.gds``
LEF            ``build/uppingham/handoff/uppingham.lef``             pins, M7 supply pins and
                                                                     obstructions up to M7
Liberty        ``build/uppingham/handoff/uppingham_SS.lib``,         one per corner, ``func``
               ``uppingham_TT.lib``, ``uppingham_FF.lib``            mode
netlist        ``build/uppingham/handoff/uppingham.v``               with scan chains
SPEF           ``build/uppingham/handoff/uppingham.spef``            ASAP7 has one set of
                                                                     extraction rules
SDC            ``build/uppingham/handoff/func.sdc``,                 one per mode
               ``capture.sdc``, ``shift.sdc``
=============  ====================================================  ===========================

Stepping B is handed off with the same views under
``build/uppingham_b/handoff/``, together with the spare-cell map marked with
B's use and the comparison of B's layers below M1 against A's. The two
steppings have the same pins.
