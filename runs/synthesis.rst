Synthesis mapping and kernel width
==================================

The first synthesis of the full design used the Kogge-Stone adder map and ABC's
area script, and gave 109,624 cells at ``KERNEL_W`` = 9 (13,055 um²), against
the plan's 50,000. The Gabor array alone took 58,829 of them::

    u_filter_pass.u_gabor_array   58829
    u_filter_pass.u_kernel_select  5541
    u_field_pass.u_orient_smooth   4486

The array's products were the cause. Each 8x6 signed product was built as an
array multiplier whose adders the Kogge-Stone map expanded, at about 570 cells
a product. A Booth-encoded product with ABC's delay mapping takes about 200.

The synthesis script of that first run was the flow's own before it was first
committed, and it is not kept, nor is its netlist. The breakdown above was
counted by ``scripts/synthesis/count_units.py``. The two per-product figures
were made by scripts that are not kept.

Mapping trials
--------------

Each row is one synthesis of the whole design with the RTL of the time,
counted from the netlist's statistics and timed in OpenSTA at SS with 5% OCV
and no wires. The trial column names the mapping in
``scripts/synthesis/trial.tcl``, and the timing comes from
``scripts/synthesis/sta.tcl``. The Booth trial at K = 7 is the flow's own
synthesis script as first committed.

=====================================  ==========  ===  ========  ========  ========
mapping                                trial       K    cells     area um²  WNS (ps)
=====================================  ==========  ===  ========  ========  ========
Kogge-Stone map, ABC area script       not kept    9    109,624   13,055    not run
plain products, ABC area script        area        9    96,035    11,714    not run
plain products, ABC delay script       plain       9    70,367    9,302     not run
plain products, ABC delay script       plain       7    57,442    7,597     -158.8
Booth everywhere, ABC delay script     booth       7    56,094    7,475     -499.6
Booth everywhere, Kogge-Stone map      booth_ks    7    57,605    7,615     -260.5
Booth in the array, Kogge-Stone map    array_ks    7    57,185    7,557     -49.8
=====================================  ==========  ===  ========  ========  ========

The plain delay rows were first recorded as Booth mappings. Their scripts
passed ``-booth`` to the fine stage of ``synth`` only, while the Booth pass
belongs to the coarse stage, and their logs contain no Booth pass. The drop
from the first synthesis to 70,367 cells therefore came from the delay script
and the default adder map, not from Booth encoding.

With Booth encoding everywhere, the 22x4 products of ``block_finish`` and the
30-bit sums of ``block_accum`` missed the period by up to 500 ps, since a Booth
product of an unsigned nibble needs more rows than the plain one and the
ripple carries of the default adder map are long. The flow now Booth-encodes
only the Gabor multipliers and maps adders to Kogge-Stone. The remaining 50 ps
in ``block_finish`` is left to timing repair after placement.

Only the WNS of the last row was kept as a report. The netlists of the K = 7
rows are kept, and ``sta.tcl`` was run on each of them again with the present
constraints, unchanged in the repository since those runs. It gave back the
recorded -500 ps, -260 ps and -49.77 ps (TNS -279.5 ps), and -158.8 ps for the
plain mapping, which had not been timed before.

A trial is run from the repository root, one synthesis and one timing run of
about two minutes each, with its output in ``build/synthesis/<trial>_k<K>``::

    make -f scripts/synthesis/trials.mk trial-array_ks
    make -f scripts/synthesis/trials.mk trial-plain KERNEL_W=9

The ``array_ks`` trial was run again on the present RTL at K = 7 and gave the
same 57,185 cells and 7,556.68 um², with a WNS of -49.77 ps and a TNS of -308.8
ps against the recorded -279.5 ps. The other trials have not been run from
these scripts.

Kernel width
------------

At the plain mapping the block synthesized to 70,367 cells at ``KERNEL_W`` = 9
and 57,442 at 7 (11,308 and 10,035 flops). Placement adds taps, spares, port
and repair buffers, about 6,000 cells in the first placed run, so 7 comes
nearest the planned 50,000 placed cells and was set as the top-level default.
The bench measures the same 9,216 cycles per 96x96 frame at both widths.
