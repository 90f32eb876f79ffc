Stepping B metal-only ECO
=========================

Stepping B is made by ``make eco-b`` from A's routed database. The script
``eco/stepping_b.py`` finds the nets by the registers' names, rewires spare
cells, and routes again only the nets whose pins changed. ``eco/route_b.py``
then runs the detailed router with every other net held as fixed metal, the
router's checker looks again at the changed nets (``flow/check_route.py``),
and the GDS is streamed by A's own script.

The runs recorded first are B on A 1.1 (run r6) and B on A's closing run r3, made by ``make -j2 signoff
THREADS=8`` from ``build/uppingham/6_final.odb`` into ``build/uppingham_b``.
The sections after it describe the dry run on ``build/uppingham_r2`` in
``build/b_r2`` and the first development on an earlier database of A
(``build/tail_s3``), where what they taught still holds.

On A 1.1 (run r6)
-----------------

Release 1.1 remakes A's base layers, so B 1.1 is made again by ``make eco-b``
on A 1.1's ``6_final.odb`` in run r6, and is metal-only against A 1.1 alone.
The spares stand where they stood in 1.0, since placement is unchanged up to
the clock tree, and the ECO took the same 15 spare cells for the same
changes and routed 35 nets again with every other net held. The checker
found corner spacing against held nets in two rounds, and the third round was
clean::

    eco: 63010 nets held, 0 open beside the ECO's, 35 to route
    check: 36 tiles around 35 nets, 160 markers, 8 name a changed net, 8 found again
    eco: 63002 nets held, 8 open beside the ECO's, 35 to route
    check: 36 tiles around 35 nets, 151 markers, 1 name a changed net, 1 found again
    eco: 63001 nets held, 9 open beside the ECO's, 35 to route
    check: 36 tiles around 35 nets, 150 markers, 0 name a changed net, 0 found again

The router moved none of the open neighbours in either round: each new route
of the changed nets found another path, and the third was clean. Three rounds
are the stage's limit, so a fourth marker would have failed the stage. The
comparison of every layer below M1 with A 1.1's GDS found no difference::

    12 layers below M1, 0 with a difference

``make compare-b-bad`` on B 1.1 failed as it must::

    12 layers below M1, 1 with a difference

B's sign-off on A 1.1 then failed one routing marker (corner spacing on M3
between the opened neighbour ``net4449`` and a held net), which the checker
had not looked for because it checked only around the changed nets
(``release_1_1.rst``). The fix checks around the opened neighbours too. In
run r7 it caught that marker in the second round, and the third round was
clean::

    check: 36 tiles around 35 nets, 160 markers, 8 name a changed net, 8 found again
    check: 40 tiles around 43 nets, 180 markers, 2 name a changed net, 2 found again
    check: 40 tiles around 45 nets, 178 markers, 0 name a changed net, 0 found again

The base layers of r7's B equal A 1.1's (12 layers, 0 with a difference), and
B's own checks passed again in r7.

The release run r8 made B again from an empty build folder, with the same
three rounds and the same check lines, and the same final database as r7,
byte for byte. Its base layers equal A 1.1's (12 layers, 0 with a
difference), and B's sign-off in the same make run passed
(``release_1_1.rst``).

On A's closing run of 1.0
-------------------------

The ECO took 15 spares and changed 35 nets, with every other net held:

=============  ======================================================  ================
change         spare groups and cells                                  cells
=============  ======================================================  ================
rounding       ``array_0`` (NOR2, INV), ``array_11`` (NOR2, INV, XOR2),  9
               ``array_22`` (NOR2, XOR2), ``array_33`` (XOR2),
               ``array_44`` (XOR2)
overflow flag  ``array_55`` (INV, AOI22), ``regs_17`` (NOR2),            4
               ``regs_18`` (flop)
STATUS bit 8   ``regs_20`` (INV, AOI22)                                  2
=============  ======================================================  ================

The first route left no router marker, and the checker then found the corner
spacing that the held nets hide from the router::

    eco: 66261 nets held, 0 open beside the ECO's, 35 to route
    [INFO DRT-0199]   Number of violations = 64.
    [INFO DRT-0199]   Number of violations = 0.
    check: 40 tiles around 35 nets, 152 markers, 11 name a changed net, 11 found again

The second round opened the eleven neighbours that those markers named and was
clean::

    eco: 66250 nets held, 11 open beside the ECO's, 35 to route
    eco: 0 router markers, 0 on open nets
    eco: 66250 nets restored, 0 differ from A's wires
    check: 40 tiles around 35 nets, 135 markers, 0 name a changed net, 0 found again

From B's synthesis to its GDS the stage took 41 minutes at eight threads, of
which ``pin_access`` took 10 and each route 6, with a peak of 6.0 GB. The
comparison of every layer below M1 with A's GDS, flattened, found no
difference on any of the 12 layers (``base_layers.txt``). The spare map of all
213 groups is ``uppingham_b_spares.png`` here and ``spare_map.csv`` in B's
hand-off. Scan shift through all eight chains, the four-state reset
simulation on B's RTL and on its routed netlist, ``check_cells`` and the
supply points all pass on B's database. ``make compare-b-bad`` added one poly
rectangle to a copy of B's GDS, and the comparison failed as it must::

    12 layers below M1, 1 with a difference

B's sign-off ran in the same ``make signoff`` run, with its ``[frozen]`` start
on A's final database, and passed in every mode at every corner::

    SIGNOFF PASS uppingham_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Nothing was added, removed, resized or moved (``frozen`` 7 of 7, goals 6 of
6). Func setup at SS is +7.4 ps against A's +7.5, and hold at FF +8.3 ps in
every mode, as in A. The bench's stepping-B mode passed all twelve runs on B's
RTL and on both of B's netlists.

Mapping
-------

The flops give only QN, so the script works with complemented signals and
inserts an inverter only where a load needs the other sense.

==================  =========================================================  ==========================
change              logic                                                      spares used
==================  =========================================================  ==========================
rounding            sum bits of ``theta_bin + theta_half`` as complements,     4 XOR2, 3 NOR2, 2 INV
                    a ripple of NOR2 carries; each replaces the complement
                    of ``theta_bin`` at its load in the ``bank_index`` cone
overflow flag       spare scan flop, next state
                    ``core_reset_n & (record_dropped | flag & ~status_read)``  1 flop, 1 NOR2, 1 AOI22,
                    in the form of the other sticky bits                       1 INV
STATUS bit 8        existing bit-8 term ORed with ``select_status & flag``     1 AOI22, 1 INV
==================  =========================================================  ==========================

The nets that the script looks for are found without gate or net names:

- the ``theta_bin`` loads by tracing each flop's QN through buffers into the
  cone of its ``bank_index`` bit, where every such load must reach that
  register alone;
- ``status_read`` and the bit-8 read term as the nets in the cones of
  ``pxa_err`` and ``resp_rdata[8]`` whose truth tables over the named registers
  equal the RTL's (``access_valid & ~access_write & select_status``, and
  ``select_id | select_frame & frame_height[0] | select_t01 & thresh1[0]``);
- the core reset as the buffered ``core_reset_n`` that feeds ``pxa_err``.

Each new cell takes the free spare nearest to the mean of the pins it joins.
On r2 the adder went to array groups 0, 1, 10, 20, 21 and 30, between the
``theta_bin`` flops and the bank-index logic, the flag to ``regs_15``,
``regs_16`` and ``array_40`` (its AOI22 and inverter sit between
``core_regs`` and ``minutiae``), and the STATUS term to ``regs_17``. Fifteen
spares and 36 nets changed. ``make spares-b`` writes the map of all 178
groups (``spare_map.csv`` and ``spare_map.png``), and it fails on A's own
database, where no spare is in use.

Routing the ECO's nets
----------------------

A detailed route of the whole database after the incremental global route
visits every tile. On the earlier database it reached 17.6 GB a fifth of the
way through its first pass and was stopped. ``eco/route_b.py`` therefore makes
every other signal net special for the router, with its wires copied as
special wires, and gives each its wires and guides back afterwards from a
second copy of the database, compared shape by shape. The access points are
found by ``pin_access`` in the ECO stage, after the rewiring, and the route
reuses them (``-no_pin_access``), because the router crashed while writing its
own access points for the held nets.

On r2 the router reported no marker, and every held net came back unchanged,
but sign-off's routing check found ten corner-spacing markers on M2 and M3,
each between a net of the ECO and a held neighbour, and the DRC deck found the
same at (86.10, 63.78) um::

    fail rules/Corner_Spacing/M2: 3 ... _01067_ and net4939 at 48.444 91.701 um
    fail rules/Corner_Spacing/M3: 7 ... _15493_ and u_core_regs.record_dropped at 86.607 52.206 um
    fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (86.10, 63.78)

The router does not check corner spacing against special wires. The route
stage now runs the router's checker in a fresh session on every 10 um tile
that a changed net crosses, with all nets ordinary, and counts the markers
that name a changed net. On the first route it found exactly the ten markers
of sign-off, and failed. The nets beside them are then left open in the next
round, so that the router sees them, and the route is run again, for at most
three rounds. Leaving open every net with a wire on the ECO's guides (4,773
nets) was tried first and stopped at 11 GB.

The checker also reports markers at the edges of its own tiles. In the first
round of the new loop it named ``net4477``, the one open neighbour that the
router had moved, in a Min Width and an end-of-line marker at
(58.76, 99.76) um that were already there on A's wires and that sign-off did
not report. Checked again in a 3 um box centred on it, such a marker is gone,
while a real corner-spacing marker stays. A marker now counts only if it is
found again that way.

Results
-------

=====================  ==========================  ===========  ========  ==========================================
step                   command                     time         memory    result
=====================  ==========================  ===========  ========  ==========================================
synthesis of B         ``make synth-b``            1 min 40 s   0.3 GB    pass
ECO, first route       ``make eco-b``              29 min       5.2 GB    15 spares, 36 nets; 0 router markers
                                                                          (54, 3, 1, 1, 0 over five passes)
spare map, XOR         ``make eco-b`` (again)      5 min        1.6 GB    12 layers below M1, 0 differences
sign-off, first route  ``signoff run ... -j 4``    57 min       10.7 GB   FAIL: routing, drc, slack, clocks,
                                                                          goals, record
route again, check      ``make eco-b``              42 min       5.3 GB    two rounds; see below
hand-off views         ``make handoff-b``          13 min       2.1 GB    13 files in ``build/b_r2/handoff``
=====================  ==========================  ===========  ========  ==========================================

The new route stage ran twice on r2, from the ten markers' nets that the
checker had found on the first route:

=====  ===============  ===============  =============  ==============================================
round  open neighbours  router markers   nets moved     checker
=====  ===============  ===============  =============  ==============================================
1      10               0 (five passes)  ``net4477``    2 corner-spacing markers between ``_10062_``
                                                        and ``net4477``, and the 2 false ones
2      12               0 (five passes)  ``net4477``    0 (the 2 false ones left out)
=====  ===============  ===============  =============  ==============================================

In both rounds every one of the 66,224 held nets came back unchanged. The
first round's check did not yet look at a marker twice.

Sign-off of the first route judged B against A's limits, with ``frozen``
started from r2. Every check not named here passed.

=============  =============================================================  ===================
check          result on the first route                                      cause
=============  =============================================================  ===================
frozen         pass: 0 cells added, removed, resized or moved; 37 nets        
               routed again
equiv, rtl     pass against B's synthesis and B's RTL                         
bench,         pass with ``STEPPING_B``                                       
gatesim
ir             1.16% (8.1 mV), the same points as A's                         
routing        10 corner-spacing markers beside nets of the ECO               B, fixed above
drc            1 marker (M3.S.6), the same place                              B, fixed above
slack          func passes (SS setup +17.8 ps, FF hold +1.7 ps); capture      A's own, as r2
               and shift hold misses by up to 76.8 ps, removal by 88.8 ps
clocks         ``u_ring_reset_sync.second_stage_n_reg/CLK`` 61.2 ps at TT     A's own, as r2
goals          ``die_area_um2`` 26,657 against 26,500                         A's outline
record         no row for ``uppingham_b`` in the sign-off record              not yet recorded
=============  =============================================================  ===================

On the second route, ``signoff run --only routing,drc,frozen,lvs`` (its own
out folder) gave::

    PASS  frozen       7 of 7 items passed, 331 s
    PASS  lvs          7 of 7 items passed, 400 s
    PASS  routing      6 of 6 items passed, 947 s
    PASS  drc          3 of 3 items passed, 1917 s

The deck ran on 58 of the die's 289 windows, as in the first run, which
had found the M3.S.6 marker in one of them. That run took 32 minutes at
8.7 GB.

The project's own checks on B (``make checks-b``):

=====================  ============================================  ============================
check                  result                                        fails on
=====================  ============================================  ============================
scan shift             pass, 8 chains (seven of 1,468 or 1,469       not run for B
                       flops, one of 103), on the database of the
                       first round, whose cells and connections
                       the second keeps
reset, B's RTL         pass
reset, B's netlist     pass (cell models from the kit's Liberty)     the netlist with the core
                                                                     reset synchronizer's second
                                                                     stage cut (``make reset-x-b-bad``)
cells                  fails on spare area, 1.75% against 1.9%,      not run for B
                       as on r2 (A's own); every other item passes
power sources          B's M7 straps give A's 210 points exactly     a copy without one M7 VDD
                                                                     strap (``make sources-b-bad``)
base layers            12 layers, 0 differences                      a copy with one poly box
                                                                     (``make compare-b-bad``)
=====================  ============================================  ============================

Not run on r2: sign-off of the second route in full. Only the checks that
its wires can change were run again, and slack, parasitics, IR and the
electrical checks stand on the first route. The summary that ``make handoff-b``
writes with extracted parasitics gives the second route the same func slack
as sign-off found on the first (SS setup +17.9 ps, FF hold +1.7 ps). ``make handoff-b`` wrote B's
views into ``build/b_r2/handoff`` for this dry run only. The ECO's own new
paths were not timed apart from the whole.
