Map reader and kernel bank monitors
===================================

Two mutants of the sign-off mutant check survive on both steppings. Each one
changes the design only under a condition that the bench never creates, and the
bench cannot show that directly, because it must not reach inside the DUT. We
therefore bind two monitors into the RTL instances in a separate build of the
same bench, and fail on any cycle in which the condition holds.

==============  ==================================  ============================================
monitor         bound into                          event
==============  ==================================  ============================================
``map_probe``   ``map_control``                     ``norm_map_en`` and ``ksel_map_en`` both
                                                    high with ``norm_map_buf`` equal to
                                                    ``ksel_map_buf``, after the first core reset
``bank_probe``  ``sram_64x256``, both kernel banks  after a cycle with ``en`` and ``we`` low,
                                                    ``rdata`` differs from the macro's
                                                    ``rd_out``, from the bank's first access on
==============  ==================================  ============================================

Mutant 11 (``map_control.sv`` line 72) holds the term
``ksel_map_en & (ksel_map_buf == norm_map_buf)`` at 0, so the normalizer's map
read is always granted. Its grant differs from the RTL's in exactly the cycles
that ``map_probe`` reports.

Mutant 22 (``sram_64x256.sv`` line 25) holds ``en`` at 1 in ``en & ~we`` for
``g_bank[0]``, so the output register of bank 0 also reloads after every idle
cycle. The reload changes the register only where the macro output differs from
it, which is what ``bank_probe`` reports. The macro model returns the old line
on a write, so this can only follow a write whose old line is not the line in
the output register. A ring write of a kernel word reads its line first, so in
normal operation the two are equal. Before a bank's first access both sides hold
their start values and nothing reads them, so those cycles are not compared.

A run with no event therefore runs cycle for cycle as the mutant would. Both
monitors print their counts at the end of each run, and a stepping in which no
run moved the map readers or wrote bank 0 fails, so a monitor that is bound to
nothing cannot pass.

Running
-------

``tests/probes/run.sh`` copies ``rtl/`` into ``build/probes/a`` and, with
the stepping B patch applied, into ``build/probes/b``. It builds the bench with
Verilator and the sign-off bench's Verilator options plus ``probes.sv``, and
runs the twelve plusargs of each stepping's design file with ``+verilator+seed+1``
and the first clock's period, four at a time. The C++ is compiled at ``-O0``
where sign-off uses ``-O1``, because one generated source takes about four
minutes at ``-O1``. A run fails on a monitor event, a time-out (120 s), a
non-zero exit, a missing ``BENCH PASS`` or missing monitor counts. A missing
tool or a build error also fails. The exit status is 1 for a monitor event and
2 for anything else that fails.

================================  ========  ============================  ======================
command                           status    wall time (four jobs)         peak memory (sampled)
================================  ========  ============================  ======================
``tests/probes/run.sh``           0, PASS   72 s and 76 s (A and B)       2.1 GB, both builds
``tests/probes/run.sh a``         0, PASS   42 s and 55 s                 2.9 GB, one build
``tests/probes/run.sh bad``       1, FAIL   45 s                          not measured
================================  ========  ============================  ======================

Most of the time is the two builds, which run side by side on two jobs each.

Results
-------

Every run of both steppings passed with no event. The map figures are cycles
with a request high, and the bank figures are bank 0 writes and the idle cycles
compared. Stepping B gave the same figures except in ``test=overflow``, which
on B has 4,608 and 13,824 request cycles and 304,241 compared cycles.

================  ==========  =============  ============  =============  ===============
run (stepping A)  normalizer  kernel select  both at once  bank 0 writes  bank 0 compared
================  ==========  =============  ============  =============  ===============
test=workload     960         2,880          0             512            88,500
test=small        176         464            0             512            49,843
test=oblong       256         864            0             512            55,452
test=gaps,seed=1  192         768            0             512            67,864
test=overflow     2,304       6,912          0             512            159,676
test=framing      192         768            0             512            64,981
test=stop         192         480            0             514            54,907
test=config       832         2,176          0             1,024          145,938
test=core_reset   229         884            0             512            59,595
test=ring_reset   96          384            0             512            43,413
test=ring         0           0              0             0              0
test=lowcontrast  384         1,152          0             512            62,579
================  ==========  =============  ============  =============  ===============

The two readers never request in the same cycle, on either buffer. Bank 1 had
512 writes (1,024 in ``test=config``) and about 270 fewer compared cycles in
each run. ``test=ring`` ends after 896 core cycles of ring traffic and touches
neither.

Bad copies
----------

``tests/probes/run.sh bad`` builds two copies of A's RTL in ``build/probes``,
each with one edit to ``kernel_select.sv``, and must fail with status 1:

- ``bad_map`` opens a frame on ``frame_start`` itself
  (``((starts_pending != 2'd0) || frame_start)``), so kernel selection reads
  the map alongside the normalizer.
- ``bad_bank`` sets ``bank_en`` to ``2'b00`` on a ring request, so the ring
  read is dropped and the write-back leaves a line on the macro output that the
  output register never held.

Both monitors fired in eleven of the twelve runs (all but ``test=ring``), and
the run stopped at the first ``$error``::

    [41773000] %Error: probes.sv:33: Assertion failed in uppingham_tb.dut.u_map_control.u_map_probe: PROBE EVENT uppingham_tb.dut.u_map_control.u_map_probe: both map readers on buffer 0 at 41773000
    [126000] %Error: probes.sv:73: Assertion failed in uppingham_tb.dut.u_filter_pass.u_kernel_select.g_bank[0].u_bank.u_bank_probe: PROBE EVENT uppingham_tb.dut.u_filter_pass.u_kernel_select.g_bank[0].u_bank.u_bank_probe: idle output register differs from the macro output at 126000
    bad_map: monitor event, as required
    bad_bank: monitor event, as required
    FAIL

A missing ``verilator`` on the path gave ``no verilator on the path`` and
status 2. With the run limit cut to 0.3 s, eleven runs of A timed out and the
script gave status 2.

Not checked
-----------

- Only the twelve bench runs with seed 1 are watched, on RTL as Verilator reads
  it. The mutant check reads the RTL through Yosys, and gate-level runs and
  other seeds are not watched.
- No event shows that these runs cannot tell the mutants from the RTL. It does
  not show that no input can, and both mutants still count as survivors,
  because the monitors are not part of the sign-off bench.
- The bad edits were made to A's RTL only.
