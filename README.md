# Flathead-CQE

Flathead-CQE is the constraint and quotient evaluator of a folding-scheme proof accelerator. For each point of the scheme's extended domain it evaluates a customizable constraint system over the 31-bit Mersenne prime field: sparse matrix-witness products in four lanes, their Hadamard products per multiset, a challenge-weighted sum in the degree-4 extension, and a multiply by the inverse of the vanishing polynomial. It is one flat block, `cqe`, in ASAP7 with RVT and LVT cells only, with a 1.05 GHz core clock, a 1.1 GHz fabric clock for its two credit links, and 25 SRAM macros.

![Routed layout of cqe](doc/layout.png)

The routed layout of the recorded run, drawn by `make flow-picture-final` from the routed DEF: the sixteen witness banks in facing pairs along the north edge with their 8 um channels, the eight lane SRAMs in the middle band, the table SRAM at the east edge, and the signal wires on M4 (red, vertical) and M5 (green, horizontal). Both links leave on the south edge.

## Status

**Release 1.0 is commit a0ac153.** Its release run of the sign-off command gave SIGNOFF PASS with nothing pending (31 checks passed; frozen, antenna and levels have nothing to judge), on the build that `make signoff` made from a clean checkout with an empty `build/` (runs 008 and 009). The hand-off set is built by `make handoff`, and doc/integration.rst tells the chip top how to use it.

Closed: every target of the specification below, the outline goal of the locked limits, the scan chain balance (16 chains within 0.1% through one lockup latch), and a planted fault for each of the project's own checks. Nothing stands in `signoff/pending`.

Open or weak, and written down:
- The SRAM macros have typical timing views and no layout, so SRAM paths, power and IR drop are estimates, and DRC and LVS take the macros as their LEF pins. The sign-off DRC runs on 88 of the die's 437 windows.
- One mutant survives: an inverted clock at one accumulator bank's clock gate moves that bank's updates half a cycle early. Every register that samples it, its own accumulate path included, does so at a later rising edge, where the value is the same, so no port shows it in a simulation without delays. `make gate-edge`, a bench check bound to every clock gate, sees it; the sign-off bench cannot, because it may not reach inside the design.
- The table SRAM's schedule check sees only two reads in consecutive cycles, so a single extra enable in an idle stretch would pass it.
- The functional SDC is read before the chains are stitched, so the lockup latch's exception applies only from the clock tree step on, and placement reports the latch's path as failing.
- Rows of 3 nonzeros reach 0.32 nonzeros per lane per cycle, because the combine unit takes one row every two cycles at four lanes. The target holds for rows of 8 or more.
- The bench and the reference model were both written from the interface, so a shared misreading would not show. The four-state check covers both resets at their minimum length only. In the four-state simulator, the gather's latency assertion can fire before reset has acted when the run starts from a random state (seeds 4 and 5 of the `both_resets` run).

## Targets and results

Figures come from the run and commit named in the last column. The records are in `runs/`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 1.05 GHz (0.952 ns) at SS, 0.63 V, 100 C, 30 ps setup uncertainty, 5% OCV | setup slack +46.3 ps | run 008 recorded, 93ba18c |
| Fabric clock | 1.1 GHz (0.909 ns), asynchronous | met, inside the same slack figure | run 008 recorded, 93ba18c |
| Hold | 10 ps uncertainty, every corner and mode | +9.8 ps at FF | run 008 recorded, 93ba18c |
| Scan shift | 100 MHz | setup +469 ps, hold +9.8 ps | run 008 recorded, 93ba18c |
| Link budgets | 400 ps in, 450 ps out, from the mean clock arrival | met, port skew 19.3 ps | run 008 recorded, 93ba18c |
| Threshold flavours | no SLVT in any netlist or the routed database | 0 SLVT in the synthesized netlist, the final netlist and the routed DEF | hand-off Vt-mix reports, run 008, 93ba18c |
| Outline | rectangle 1.25 wide to 1 high, 66% utilization | die 226.80 x 181.44 um (41,150.6 um2, goal 40,100 to 42,600), core 222.48 x 177.12 um, cells and macros 66.9% of the core at placement | floorplan check and sign-off, run 008, 93ba18c |
| Pins | both links on the south edge | every pin on M5 on the south edge | floorplan check, run 008, 93ba18c |
| Layers | signals M1 to M7, M8 and M9 supply only | met | sign-off routing check, run 008, 93ba18c |
| Static IR drop | at most 3% per rail | 0.91% on VDD and on VSS (estimate: SRAM power as stated) | run 008 recorded, 93ba18c |
| Throughput | at least 0.8 nonzeros per lane per cycle | 0.8426 (rows of 12); 0.3232 with rows of 3 | bench workload and short_rows runs, run 008, 93ba18c |
| Size | about 85,000 instances, 25 SRAM macros | 83,739 placed cells without fill and taps, 25 macros | run 008 recorded, 93ba18c |
| Scan | full scan, 16 chains balanced within 10% | 16 chains of 1,345 to 1,346 flops (0.999), shifted end to end | scan-shift check, run 008, 93ba18c |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS at release, 31 checks passed, faults 9 of 9, nothing pending | run 009 release, a0ac153 |
| Power | none given | 176.8 mW at TT on the workload, 133.4 mW of it the macros' stated power | run 008 recorded, 93ba18c |

The size is counted as sign-off's placed cells, the standard cells of the routed block without fill and tap cells, so scan flops, clock-tree buffers and repair buffers count. The locked cell limit of the sign-off configuration is a ceiling at twice that size, not the target. Synthesis gives 74,950 cells.

The RTL is frozen at commit eb1efa8. Later RTL changes need a reason from a report, a review or a failing test.

## Build and test

```
make ci          # the landing test: model, function sign-off, synthesis, layout through routing, own checks
make synth       # synthesis, then make vtmix and make equiv
make route       # the layout through detailed routing
make views       # GDS, LEF, Liberty for each corner, netlist, SPEF, SDC and pin order
make handoff     # the hand-off set in build/handoff, with standalone SDC, clock report and manifest
make signoff     # the hand-off set, every own check, then the whole sign-off run (SIGNOFF_ARGS adds --record or --release)
make gate-edge   # bench runs with a check that every gated clock rises only with its source clock
make worst-paths # worst paths of the last whole sign-off run
make bench       # the twelve testbench runs in both simulators
make model       # the reference model's cases against the committed ones
```

`make ci` is the test command that CI runs. It ends with a line that counts the passed and failed steps.

The project needs the installed EDA tools listed with their versions in `tools/README.rst`, OpenROAD-flow-scripts with its ASAP7 platform at `$FLOW_HOME`, and the sign-off command `signoff`, which is the project's sign-off. `build/` holds every result and is rebuilt from the committed files. A stage is redone when the content of its inputs changes.

## Contents

| Path | Content |
|---|---|
| `rtl/` | the RTL, one module per file, with wrappers for the SRAMs, clock gates and synchronizers |
| `tb/` | the self-checking testbench, the scan-shift bench and the four-state bench |
| `model/` | the reference model, its tests and the generator of `tests/cases/` |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | floorplan, pins, power grid, scan, clock tree, routing and view scripts |
| `tools/` | tool-specific scripts and make includes |
| `scripts/` | own checks: threshold mix, floorplan and scan targets, CI steps, layout picture |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `views/` | the committed hand-off views (LEF abstract, pin order, Liberty at SS, TT and FF), written by `make views` |
| `tests/` | the model's known-answer cases and the planted faults of the own checks |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table and the records of the runs that decided something |
