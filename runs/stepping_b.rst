Stepping B metal-only ECO
=========================

Stepping B is made by ``make eco-b`` from A's routed database. The script
``eco/stepping_b.py`` finds the nets by the registers' names, rewires spare
cells, and routes again only the nets whose pins changed. ``eco/route_b.py``
then runs the detailed router and writes B's database, DEF and netlist, and the
GDS is streamed by A's own script. The run recorded here was made on an earlier
routed database of A (``build/tail_s3``, the same synthesis with two router
markers left at the stacked macros), because A's final database was still
being built.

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
On this database that put the adder on the spare groups over the Gabor array,
between the ``theta_bin`` flops and the bank-index logic, and the flag beside
``core_regs``. Fifteen spares and 36 nets changed.

Routing the ECO's nets
----------------------

The first route stage ran ``detailed_route`` on the whole database after the
incremental global route. The router treats nets that keep their wires as
routed and routes only the open ones, but its first pass still visits every
tile. Pin access alone took 20 minutes at three threads, and a fifth of the way
through the first pass the process held 17.6 GB and was growing by about
0.8 GB a minute, beside another router of 20 GB::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:03:16, memory = 6677.28 (MB).

We stopped it there. ``eco/route_b.py`` now makes every other signal net
special for the router, with its wires copied as special wires and its guides
removed, so that the router meets them as fixed metal. Afterwards each held net
gets its wires and guides back from a second copy of the same database and is
compared with it shape by shape. With 65,484 nets held, the 36 nets of the ECO
routed clean in three passes, at 5.7 GB::

    [INFO DRT-0199]   Number of violations = 85.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.

That run then crashed while writing its access points back to the database
(``odb::dbITerm::setAccessPoint`` under ``drt::io::Writer::updateDbAccessPoints``).
Reusing A's access points (``-no_pin_access``) failed at once, because the
spare cells had none (DRT-0218, guide not connected). A ``pin_access`` in the
route stage's own session left the router working on the nets as they were
before they were held, and it grew to 14 GB in its first pass, so we stopped it
too. The ECO stage now runs ``pin_access`` on the whole design after the
rewiring (17 minutes at three threads), stores the access points in
``6_1_eco.odb``, and the route stage reuses them with ``-no_pin_access``.

Results on the earlier database
-------------------------------

=====================================  ==========================================
check                                  result
=====================================  ==========================================
router markers after the ECO route     0 (85, 4, 0 over three passes)
held nets restored                     65,484, none differs from A's wires
layers below M1 against A (XOR)        12 layers, 0 differences
``equiv`` against B's synthesis        pass, 10,172 registers proved
``structure``, ``design``, ``bench``   pass (bench with ``STEPPING_B``)
``frozen``                             pass, 0 cells added, removed, resized or
                                       moved
``gatesim``                            pass, 24 runs (on the rewired netlist
                                       before routing, which the route keeps)
``rtl``                                fails on 1,053 registers, the same set as
                                       A's own run on this database; none is a
                                       register of the ECO
=====================================  ==========================================

With parasitics estimated from placement, the new paths had at least 243 ps
of setup slack at SS (``bank_index[3]``) and 52 ps of hold at FF
(``resp_rdata[8]``). The run times at three threads were 20 minutes for the
ECO stage (19 of them in ``pin_access``), 12 minutes for the route stage,
one minute for the GDS and one and a half for the XOR.

The comparison was also run on a copy of B's GDS with one poly rectangle added,
and reported the difference on layer 7/0 and failed (``make compare-b-bad``).

Not checked on this database: the sign-off routing, timing, antenna, DRC and
LVS checks, and the spare-cell map against A's final database. The ECO must be
run again on A's final database, and ``make signoff-b`` then judges it in full.
