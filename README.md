# Uppingham-GEF

Uppingham-GEF is the Gabor enhancement and minutiae extraction front end of a
match-on-chip fingerprint controller. Each frame arrives twice on two AXI4-Stream
inputs. The field pass measures orientation, ridge frequency, mean and gain for
every 16x16 block, and the filter pass normalizes each pixel, filters it with a
7x7 Gabor kernel chosen from 16 orientations by 4 frequencies, binarizes, thins
and emits ending and bifurcation records on a 32-bit AXI4-Stream. Registers and
kernel tables are reached over a 250 MHz register ring. The block is one flat
level in ASAP7 with a 1.1 GHz core clock and twelve SRAM macros. Stepping B is a
metal-only respin with two approved changes (kernel choice rounded to the
nearest orientation bin, sticky minutiae-FIFO overflow flag in STATUS bit 8).

![final routed layout of stepping A, M2 to M7](runs/uppingham_layout.png)

**Both steppings are signed off.** Both come from run r3,
made from an empty build folder by `make -j2 signoff THREADS=8` at commit
90f451d: A through the timing ECO to GDS, and B from A's routed database.
In that run the sign-off command on A ended in SIGNOFF FAIL only because the
pending rows left from the first layout no longer matched any miss ("nothing
fails under the pending row ... remove the row"), so the make run returned an
error. Every check's own items passed. With the rows removed, `signoff run signoff/uppingham.toml -D
out=build/uppingham --record` on the same database gave SIGNOFF PASS (28
checks pass, six not applicable). The sign-off of B in the
`make signoff` run gave SIGNOFF PASS (29 checks pass, five not applicable).

**Release 1.0** is the commit tagged `v1.0`. Its layouts and verdicts are those
of run r3, made by `make -j2 signoff THREADS=8` at commit 90f451d. No stage
script, constraint or RTL file has changed since, so `make signoff` at the
release reuses every stage of r3 and runs the checks and the sign-off command
again. The hand-off views of both steppings come from `make handoff` on r3
(`doc/integration.rst`).

The RTL of stepping A is frozen at commit dd2cfe3. Stepping B is A's RTL with
`eco/stepping_b.patch`, made by a metal-only ECO on A's routed database.

## Status

- Closed in r3 (`runs/closure.rst`): the outline (26,402 um² against 26,500,
  56.46% utilization at global placement), hold and removal in capture and
  shift (repaired after the tree, with a timing ECO on the routed database
  that routes only its own nets), and the `ring_clk` leaf that was slow at TT
  (the ring reset synchronizer now stands by `ring_node`).
- Aims missed: `core_clk` skew is 57.6 ps at SS against 40 and insertion
  307.8 ps against 300. The SRAM clock pins arrive 8 to 37 ps after the
  registers' mean, and the kernel banks set the skew. Balancing the gated
  branches with a buffer ahead of each gate overshot and was not kept.
- Over the plan: 5,930 HB hold cells against 1,250 to 5,000, three quarters of
  them on scan connections between leaves. Restitching the chains by leaf after
  the tree cut the count to 3,205 in a trial (`runs/scan_restitch.rst`) and is
  not yet in the flow. 71,060 placed cells against the plan's 50,000.
- Mutants 11 and 22 survive. Each changes behaviour only in a condition that
  monitors bound into the RTL (`make test-probes`) never see in the twelve
  bench runs on either stepping, and the bench cannot reach inside the design.
- Not run: a clean clone through `make signoff` (r3 was built from an empty
  build folder in the working tree). CI runs the test command and the flow
  through global placement on a clean clone.


## Targets and results

Stepping A's figures come from run r3 (`build/uppingham`, made from an empty
build folder by `make -j2 signoff THREADS=8` at commit 90f451d, with the
sign-off command run again on the same database as described under Status).
SRAM paths rest on the kit's typical-only macro views with a 10% derate and
are estimates.

| target | specification | stepping A (r3) | stepping B | measured by |
|---|---|---|---|---|
| throughput, cycles per pixel | at most 1.02 | 1.000 (9,216 cycles per 96x96 frame) | 1.000 | sign-off `goals`, bench `test=workload` |
| bench, twelve runs | all pass | all pass on RTL and on both netlists | all pass on B's RTL and both netlists, with B's own checks | sign-off `bench`, `gatesim` |
| coverage, lines / branches | 90% / 90% | 99.4% / 98.6% | 99.2% / 98.5% on B's RTL | sign-off `coverage` |
| mutants, all / control | 85% / 70% | 93.3% / 100% (28 of 30, 20 of 20) | 93.3% / 100% | sign-off `mutants` |
| func setup, SS / TT / FF | slack at least 0 | +7.5 / +145.4 / +207.4 ps | +7.4 / +146.4 / +207.3 ps | sign-off `slack` |
| func hold, SS / TT / FF | slack at least 0 | +33.8 / +20.1 / +8.3 ps | +33.8 / +20.6 / +8.3 ps | sign-off `slack` |
| capture and shift hold, SS / TT / FF | slack at least 0 | +29.3 / +16.1 / +8.3 ps | +28.1 / +17.2 / +8.3 ps | sign-off `slack` |
| clock slew at TT | at most 60 ps | 28.8 ps (`core_clk`), 16.3 ps (`ring_clk`) | 28.8 ps | sign-off `clocks`, `make report-clock` |
| port registers from the mean arrival | 45.5 ps (`core_clk` in func), 500 ps in the test modes | 9.4 ps in func, 18.5 ps in the test modes | as A | sign-off `clocks` |
| `core_clk` skew / insertion at SS | aim 40 ps / 300 ps | 57.6 / 307.8 ps with the SRAM clock pins, missed (42.6 / 230.0 at TT, 35.1 / 185.4 at FF); sign-off's own skew figure 39.6 ps | same tree | `make report-clock CLOCK_STAGE=6_final` |
| die area | at most 26,500 um² | 26,402 um² (162.432 x 162.540 um) | same outline | sign-off `goals` |
| utilization over rows at global placement | 56.0% to 56.5% | 56.46% of 15,283 um² | same rows | `make check-floorplan` |
| static IR, VDD / VSS | at most 2% | 1.12% / 1.17% (7.8 / 8.2 mV) | 1.12% / 1.17% | sign-off `ir` |
| power on the workload (TT) | | 57.3 mW, 30.0 mW of it in the twelve SRAMs at 2.5 mW each | 57.3 mW | sign-off `power` |
| DRC, LVS, routing | clean | DRC 3 of 3, LVS 7 of 7, routing 6 of 6 | DRC 3 of 3, LVS 7 of 7, routing 6 of 6; 0 cells added, removed, resized or moved; no shape changed below M1 | sign-off `drc`, `lvs`, `routing` |
| crossings | listed and structured | 9 of 9 | 9 of 9 | sign-off `crossings` |
| SLVT share | at most 35% | 0.52% (350 of 67,258 cells) | 0.52% | `make check-cells` |
| spares | at least 1.9% of the final cell area | 2.09% (201.9 of 9,648.3 um²), 213 groups, 149 over the array | 15 of the spare cells used (9 rounding, 4 overflow flag, 2 STATUS bit 8) | `make check-cells` |
| scan chains | 8 chains shift on the final netlist | 7 of 1,473 to 1,474 flops on `core_clk`, 103 on `ring_clk`, all pass | all pass, the flag's spare flop on its chain | `make test-scan` |
| hold delay cells | plan 1,250 to 5,000 | 5,930, over the plan (4,369 on scan connections) | same cells | `make report-hold-cells` |
| cells | plan about 50,000 | 57,525 synthesized, 71,060 placed with taps and spares | same cells | sign-off `size` |

## Using the repository

| command | what it does |
|---|---|
| `make test` | the test command: model tests, unit benches, reset check, and `signoff run --only lock,design,bench,mutants,coverage` |
| `make place` | synthesis through detailed placement into `build/uppingham/` |
| `make route` | clock tree, test-mode hold repair, global and detailed routing |
| `make signoff` | both steppings from an empty build folder: A to GDS through its timing ECO, B from A's routed database, the project's own checks on both, and `signoff run --record` for each |
| `make handoff`, `make handoff-b` | GDS, LEF, Liberty for SS, TT and FF (one corner a session), netlist, SPEF and the SDC of each mode, for A and for B |
| `make report-clock CLOCK_STAGE=6_final` | skew and insertion delay at SS, TT and FF against the aims |
| `make report-hold-cells` | hold cells by the class of the endpoint they pad |
| `make check-floorplan`, `make check-cells` | utilization and floorplan rules; SLVT share, spare area and spare placement |
| `make eco-b` | stepping B's metal-only ECO on A's routed database |

`OUT=build/NAME` moves a run to another folder. `THREADS` is pinned at 8,
because runs repeat exactly only at a fixed thread count. A stage is rerun when
the content of its scripts and inputs, or a setting that its scripts read, has
changed, never for a file's date. The signatures are kept in
`build/NAME/.signatures`, so a fresh checkout with its build folder restored
reruns nothing. CI runs `.ci/run` on a clean clone: `make test`, the flow
through scan stitching with its constraint checks, `signoff run --early` on
that database and the floorplan check.

## Tools

The project needs the sign-off command `signoff` (its checks are the project's
sign-off, and only SIGNOFF PASS counts as signed off), Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator 5, Icarus Verilog 13, KLayout, GNU make and
Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`.

## Documents

- `doc/specification.rst`: the specification, with its floorplan, clocking and budgets.
- `doc/interface.rst`: ports, ring protocol and registers.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `runs/`: the run table (`runs.rst`) and records of the runs that decided something.
