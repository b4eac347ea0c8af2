# Flathead-CQE

Flathead-CQE is the constraint and quotient evaluator of a folding-scheme proof accelerator. For each point of the scheme's extended domain it evaluates a customizable constraint system over the 31-bit Mersenne prime field: sparse matrix-witness products in four lanes, their Hadamard products per multiset, a challenge-weighted sum in the degree-4 extension, and a multiply by the inverse of the vanishing polynomial. It is one flat block, `cqe`, in ASAP7 with RVT and LVT cells only, with a 1.1 GHz fabric clock for its two credit links and 25 SRAM macros. It comes in two levels built from the same RTL and scripts: `cqe`, with a 1.05 GHz core clock, and the speed grade `cqe_fast`, with a 1.2 GHz core clock in the same outline and pin order. Release 1.2 adds the ECO levels `cqe_eco1` and `cqe_fast_eco1`, made by a functional ECO on the routed databases of those two: status beats carry a pass number, and every reset is marked in the outbound stream. Release 1.3 adds the area recovery level `cqe_compact`: the function of `cqe_eco1` laid out afresh at 1.05 GHz in a die 5.2% smaller (220.32 x 177.12 um), for a chip top that pays for each um2 sixteen times.

![Routed layout of cqe_fast](doc/layout.png)

The routed layout of `cqe_fast` with the mended RTL (commit 9915410, run 020), drawn by `make flow-picture-final CQE_GRADE=fast` from the routed DEF: the sixteen witness banks in facing pairs along the north edge with their 8 um channels, the eight lane SRAMs in the middle band, the table SRAM at the east edge, and the signal wires on M4 (green, horizontal) and M5 (red, vertical). Both links leave on the south edge. The layout of `cqe` has the same floorplan.

![Routed layout of cqe_compact](doc/layout_compact.png)

The routed layout of `cqe_compact`, drawn by `make flow-picture-final CQE_AREA=compact` from the routed DEF of its layout with the mended RTL (commit c3f714f, run 020): the same tiers in the smaller core, with a lower lane band and a taller south band.

## Status

**The mend of the inbound credit and of the rate on rows of 8 is on main and signed off for every level, and is not yet a release.** Every level is built from the mended RTL (commit 75b0869): an inbound credit returns only when the decoder consumes its beat, `core_rst_n` alone keeps every beat whose credit has not returned, to be parsed after the reset, and each lane has five accumulator banks. Rows of 8 nonzeros on uniformly random columns, with the whole witness loaded before each of three passes, now run at 0.8266 nonzeros per lane per cycle at 0.952 ns (0.7945 before) and 0.8230 at 0.833 ns (0.7916 before), and the testbench checks both faults. Every level was laid out again: `cqe`, `cqe_fast` and `cqe_compact` from synthesis, the ECO levels by the ECO stage on the new layouts of `cqe` and `cqe_fast` (run 020). No script or patch of an earlier ECO became unneeded: ECO 1's stage and patch set build the ECO levels on the new layouts. `make signoff --record` of all five levels from a clean checkout of commit 92a437c, with an empty `build/`, the locked files beside the checkout and no step by hand, gave SIGNOFF PASS for every level (run 021): `cqe` with 30 checks passed, faults 10 of 10 and goals 3 of 3; `cqe_fast` with 30, faults 10 of 10 and goals 3 of 3; `cqe_eco1` and `cqe_fast_eco1` with 31 each, frozen 11 of 11, faults 12 of 12 and goals 7 of 7; and `cqe_compact` with 30, faults 11 of 11 and goals 2 of 2 (die 39,023 um2). Every own check passed in the same command. The speed grade places as `cqe_compact` does (commit 4a641ca), since the stock placement put it at 68.0%, over its band of 66% +/- 2 (run 020). No release run has been made on the mended RTL. Release 1.3 (commit c9f44e4) stays the last release, and it and every earlier release carry both faults.

**Release 1.3 is commit c9f44e4**, with the level `cqe_compact`, signed off in the recorded run and in its release run on c9f44e4. Commit c9f44e4 adds to the recorded commit 2942847 only the records, documents, tools notes and the layout picture, none of which the layout reads. It is the function of `cqe_eco1` (the released RTL with ECO 1's patch set) laid out afresh in a die of 220.32 x 177.12 um, 39,023 um2 against the goal of at most 39,100 um2 and 5.2% below release 1.1's 41,150.6 um2, at 70.0% utilization at placement (its own band of 70% +/- 2) with every region of the placed rows under 76% (south band 75.0%). The first routed layout of its settings met setup at SS by +39.9 ps and hold at FF by +10.7 ps with no router violation (run 018, commit 73a6a16). The recorded run (`make signoff --record` of all five levels from a clean checkout of 2942847 with an empty `build/`, one command with no step by hand, 05:58 to 10:25, run 019) gave SIGNOFF PASS for `cqe_compact`, 30 checks passed, faults 11 of 11, goals 2 of 2 (die 39,023.1 um2, 0.8426 nonzeros per lane per cycle), nothing pending, with setup +58.7 ps at SS, hold +7.9 ps at FF, 0.97% of static drop and 175.9 mW, and SIGNOFF PASS again for `cqe`, `cqe_fast`, `cqe_eco1` and `cqe_fast_eco1` with every figure of release 1.2 unchanged in `runs/signoff.csv`. Its release run (`signoff run --release` on c9f44e4 in the recorded build, run 019) gave SIGNOFF PASS, 31 checks passed, faults 11 of 11, goals 2 of 2 and record 17 of 17, every figure equal to the recorded run's, nothing open. The release runs of `cqe`, `cqe_fast`, `cqe_eco1` and `cqe_fast_eco1` on c9f44e4 passed too, each with the record check equal to the recorded run's figures (run 019), so every level of release 1.3 is signed off at release on its commit. Cell area was recovered by 1.5% at placement (global placement without its timing-driven buffering), not the 3% that the plan counted on: synthesis already builds the smallest cells and gave nothing back at any setting, and the final layout is 0.3% larger than the trial's (run 018). `make handoff CQE_AREA=compact` builds its hand-off set, and doc/integration.rst says what changes for the chip top.

**Release 1.2 is commit 8e9b442**, with the ECO levels `cqe_eco1` and `cqe_fast_eco1`, each built by the ECO stage on its released level's routed database as make rebuilds it. Each keeps that level's outline, pins, pin order and LEF abstract byte for byte, its placement (no released cell moved, 0 resized) and its clock tree, with the new flops and the replaced gates as the only exceptions of the sign-off's frozen check. The recorded run (`make signoff --record` of all four levels from a clean checkout of 738bc14 with an empty `build/`, one command with no step by hand, run 017) gave SIGNOFF PASS for `cqe`, `cqe_fast`, `cqe_eco1` and `cqe_fast_eco1`, with the frozen check passing on both ECO levels, every own check passing and nothing pending; the released levels came out with release 1.1's figures and the ECO levels with those of run 016. Commit 8e9b442 adds to 738bc14 only the CI layout, documents and the record, none of which the layout reads. The release runs on 8e9b442 (`signoff run --release` on each ECO configuration in the recorded build, run 017) gave SIGNOFF PASS for `cqe_eco1` and for `cqe_fast_eco1`, 32 checks passed each, frozen 11 of 11, faults 12 of 12 and record 17 of 17, with nothing open. The release run of `cqe` on 8e9b442 gave SIGNOFF PASS, 31 checks passed, nothing open (run 017); that of `cqe_fast` was not run (see below), and `cqe_fast` stays signed off at release by release 1.1 (run 014) and passed whole again in run 017. `make handoff CQE_ECO=eco1` and `make handoff CQE_ECO=eco1 CQE_GRADE=fast` build the ECO levels' hand-off sets, and doc/integration.rst says what changes for the chip top.

**Release 1.1 is commit 9a16f35**, with both levels. The recorded run (`make signoff --record` from a clean checkout of 4757a01 with an empty `build/`, run 012) gave SIGNOFF PASS for `cqe` and for `cqe_fast`, with every own check passing and nothing pending, and the release runs on 9a16f35 (`signoff run --release` on each configuration, run 014) gave SIGNOFF PASS for both levels, 31 checks passed each, with nothing open. Release 1.0 (commit a0ac153) is `cqe` at 1.05 GHz as first signed off. `make handoff` and `make handoff CQE_GRADE=fast` build each level's hand-off set, and doc/integration.rst tells the chip top how to use them.

Closed for both levels in releases 1.1 to 1.3: every target of the specification below, the outline goal of each level's locked limits, the scan chain balance (16 chains within 0.1% through one lockup latch), and a planted fault for each of the project's own checks. `cqe_fast` drops into release 1.0's outline: its die, LEF abstract and pin order equal release 1.0's byte for byte, and the floorplan check holds every pin to them. The grade needed no RTL change: the layout of release 1.0's RTL at 0.833 ns met setup, and its only misses were hold at FF at one lane's SRAM write-data pins, which the new clock tree cleared (runs 010 and 011). Nothing stands in `tb/pending`, the project's list of open sign-off items.

CI runs all five configurations: a dry run of `.ci/run` on a clean clone of 6b68a35 with an empty HOME passed 28 of 28 steps in 25.3 minutes (run 019), and CI's own run on the landing of 18f7b5f passed in 1,619 s (27.0 minutes); four configurations took 15.2 minutes in run 017. CI's own run on the landing of 92a437c, the mended RTL, passed in 2,285 s (38.1 minutes).

Since release 1.0, for both levels: the standalone SDC is written for each mode and corner and checked at each corner, the constraints are read again once the lockup latch exists, the gather's assertion waits while a reset port is asserted (the four-state `both_resets` runs from random starts 3, 4 and 5 pass), the table SRAM's model holds every enabled cycle to the schedule, and the clock tree uses LVT buffers with each SRAM's clock brought to the registers' mean.

Open or weak, and written down:
- The mended RTL is signed off in the recorded run (run 021) and is not released: no release run has been made on it. Release 1.3 (c9f44e4) and every earlier release carry both faults that the mend removes.
- A lane's bank tag has three bits for five banks, and the RTL reads the banks' flags and sums at the tag, so the unused codes read as x. The equivalence proofs of synthesis and layout take an x of the RTL as a don't-care, which their pass line names; with x free they gave no answer.
- The bench's waiting-header rounds allow a credit of the waiting beats up to four fabric cycles before the result beat, a window of its own that the documents do not give. On the mended RTL none came before the result.
- `cqe_compact` is denser where it counts: the south band stands at 75.3% at placement (the floorplan check fails above 76%) and at 78.6% in the final layout. At the channel mouths the global route overflows M2 (120%) and M4 (117%) in one gcell each between banks 6 and 7 and M4 in one gcell between banks 8 and 9, and M6 (117%) in two gcells over bank 8, and the router ends with no violation (run 020). Later ECOs on this level have less room than on the released ones.
- The cell area of `cqe_compact` was recovered by 1.5% at placement, against the 3% that the plan counted on, and its final layout of run 018 was 0.3% larger than that of its first trial. Synthesis gave nothing back at any setting that was tried, since it already builds the smallest cell of each function, and no layout lever but global placement without timing-driven buffering gained without a cost (run 018). The speed grade now places the same way.
- Rows of 8 reach 0.8266 nonzeros per lane per cycle in `cqe` and 0.8230 in `cqe_fast` at 0.833 ns (run 021), 3% and 2.9% above the target. Rows of 3 reach 0.32, because the combine unit takes one row every two cycles at four lanes. The target holds for rows of 8 or more. Rows of mixed length with shorter rows among them fall below the target, and rows of 1 to 15 nonzeros reach about 0.78 (run 022).
- In `cqe_fast` the inbound link binds the rate at 1.2 GHz, so a pass reaches 0.8 nonzeros per lane per cycle only with at least 6.74 nonzeros for each witness element sent (2.9 for `cqe`). Its setup margin is the thinnest: +22.6 ps at SS (run 021).
- The release run of `cqe_fast` on release 1.2's commit was not run (run 017). Its release runs on release 1.1's commit (run 014) and on release 1.3's commit (run 019) passed.
- The ECO's netlist edit matches nets by simulation signatures, which can take a released net for a patched one in a state that the patterns never make. It did so once (run 015), and the register-by-register proof against the patched synthesis caught it. That proof holds `scan_en` at 0 and cuts the lockup latch with its output tied low, and the synthesized netlist is proven equal to the patched RTL in a second step.
- The floorplan check of an ECO level judges its final layout, so it takes off the cells that the released flow added after placement and holds each scan enable net to 64 loads or to its released load.
- The release bench without ECO 1's bench patch fails on the ECO's RTL, as the change requires (222 misses in all twelve runs with release 1.3's bench: 150 are the added DISCARD_RESET beats, 70 are at word 3 of status beats and 2 follow from the added beat taking one of the four outbound credits). The mended bench has not been run that way.
- The wrap of N at 2^16 is run by `make bench CQE_ECO=eco1` (`point_wrap`) and the model's tests, not by the sign-off's bench, which reaches N = 300.
- The SRAM macros have typical timing views and no layout, so SRAM paths, power and IR drop are estimates, and DRC and LVS take the macros as their LEF pins. The sign-off DRC runs on a sample of the die's windows.
- One mutant survives in every level: an inverted clock at one accumulator bank's clock gate moves that bank's updates half a cycle early. Every register that samples it does so at a later rising edge, where the value is the same, so no port shows it in a simulation without delays. `make gate-edge`, a bench check bound to every clock gate, sees it, and the sign-off bench cannot, because it may not reach inside the design.
- The table model's check accepts a pass cut inside a row's two reads as a reset when a write or a new pass start follows after 16 idle cycles, so a design that drops only a pass's last read would show only as a wrong result.
- The bench and the reference model were both written from the interface, so a shared misreading would not show. The four-state check covers both resets at their minimum length only.
- The standalone SDC files are exact only at their own corner, and a chip-top session that times several corners against one SDC cannot use them.
- The specification's section on `cqe_compact` compares its layout with `cqe_eco1`'s in the figures of runs 018 and 019, made before the mend.
- CI was not run as a dry run on this machine on the mended RTL. CI's own run on the landing of 92a437c passed in 2,285 s.
- The testbench's Verilator build takes about 15 minutes, since every test is compiled into one function.

## Targets and results

Figures come from the run and commit named in each cell, for the mended RTL. The records are in `runs/`, and `runs/signoff.csv` holds the recorded figures of every level from run 021.

| Target | Specification | `cqe` | `cqe_fast` | `cqe_compact` |
|---|---|---|---|---|
| Core clock | 1.05 GHz (0.952 ns) for `cqe` and `cqe_compact`, 1.2 GHz (0.833 ns) for `cqe_fast`, at SS, 0.63 V, 100 C, 30 ps setup uncertainty, 5% OCV | setup slack +49.2 ps (sign-off, run 021) | setup slack +22.6 ps (sign-off, run 021) | setup slack +70.1 ps (sign-off, run 021) |
| Fabric clock | 1.1 GHz (0.909 ns), asynchronous | met, inside the same slack figure (run 021) | met, inside the same slack figure (run 021) | met, inside the same slack figure (run 021) |
| Crossings | bounded by 0.909 ns (`cqe`) or 0.833 ns (`cqe_fast`) | met (run 021) | met (run 021) | met (run 021) |
| Hold | 10 ps uncertainty, every corner and mode | +10.4 ps at FF (run 021) | +9.8 ps at FF (run 021) | +10.1 ps at FF (run 021) |
| Scan shift | 100 MHz | setup +447.8 ps, hold +10.4 ps at FF (run 021) | setup +427.9 ps, hold +9.8 ps at FF (run 021) | setup +490.7 ps, hold +10.1 ps at FF (run 021) |
| Link budgets | 400 ps in, 450 ps out, from the mean clock arrival | met, port skew at most 10.6 ps (run 021) | met, port skew at most 6.1 ps (run 021) | met, port skew at most 7.7 ps (run 021) |
| Threshold flavours | no SLVT in any netlist or the routed database | 0 SLVT; 16.0% LVT (hand-off Vt mix, run 021) | 0 SLVT; 35.6% LVT (hand-off Vt mix, run 021) | 0 SLVT; 35.4% LVT (hand-off Vt mix, run 021) |
| Outline | rectangle 1.25 wide to 1 high, 66% utilization; `cqe_fast` in release 1.0's outline; `cqe_compact` a die of at most 39,100 um2 at its own band | die 226.80 x 181.44 um (41,150.6 um2), 67.6% at placement (floorplan check, run 021) | the same die, 67.5% at placement (floorplan check, run 021) | die 220.32 x 177.12 um (39,023.1 um2), 70.9% at placement against its band of 70% +/- 2, every region under 76% (south band 75.3%, run 021) |
| Pins | both links on the south edge; `cqe_fast` in release 1.0's pin order; `cqe_compact` in release 1.1's order | every pin on M5 on the south edge, LEF and pin order as committed (floorplan check, run 021) | LEF and pin order as release 1.0's, byte for byte (run 021) | release 1.1's order and layer at the places of its own abstract (run 021) |
| Layers | signals M1 to M7, M8 and M9 supply only | met (sign-off routing check, run 021) | met (sign-off routing check, run 021) | met (sign-off routing check, run 021) |
| Static IR drop | at most 3% per rail | 0.91% (6.4 mV), an estimate (run 021) | 0.96% (6.7 mV), an estimate (run 021) | 0.98% (6.8 mV), an estimate (run 021) |
| Throughput | at least 0.8 nonzeros per lane per cycle | 0.8266 on rows of 8, 0.8609 on rows of 12, 0.3232 on rows of 3 (run 021) | 0.8230 on rows of 8, 0.8567 on rows of 12, 0.3201 on rows of 3 (run 021) | 0.8266 on rows of 8, 0.8609 on rows of 12, 0.3232 on rows of 3 (run 021) |
| Size | about 85,000 instances, 25 SRAM macros | 82,450 placed cells without fill and taps, 25 macros; 74,746 synthesized (run 021) | 85,324 placed cells without fill and taps, 25 macros; 77,125 synthesized (run 021) | 82,262 placed cells without fill and taps, 25 macros; 74,490 synthesized (run 021) |
| Scan | full scan, 16 chains balanced within 10% | 16 chains of 1,388 to 1,389 flops, shifted end to end (scan-shift check, run 021) | 16 chains of 1,388 to 1,389 flops, shifted end to end (scan-shift check, run 021) | 16 chains of 1,390 to 1,391 flops with ECO 1's flops among them, shifted end to end (scan-shift check, run 021) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS recorded, 30 checks passed, faults 10 of 10, goals 3 of 3 (run 021, 92a437c); no release run | SIGNOFF PASS recorded, 30 checks passed, faults 10 of 10, goals 3 of 3 (run 021, 92a437c); no release run | SIGNOFF PASS recorded, 30 checks passed, faults 11 of 11, goals 2 of 2 (die 39,023 um2, 0.8266) (run 021, 92a437c); no release run |
| Power | none given | 176.7 mW at TT on the workload (run 021) | 192.8 mW at TT on the workload (run 021) | 177.4 mW at TT on the workload (run 021) |

The size is counted as sign-off's placed cells, the standard cells of the routed block without fill and tap cells, so scan flops, clock-tree buffers and repair buffers count. The locked cell limit of each sign-off configuration is a ceiling at twice that size, not the target.

The power figure is the sign-off's total on the workload at TT. The sign-off adds the requirements' stated macro power (2.0 mW for each 256x32 macro and 3.0 mW for each 256x64 and 128x64 macro, 59.0 mW for the 25) to each macro's own Liberty power at the workload's activity, and reports the sum as the macros' power. Of `cqe`'s 176.7 mW (run 021), 43.2 mW are in the standard cells, 74.5 mW in the macros by their Liberty views, and 59.0 mW the stated figure; `cqe_fast` has 49.4 mW, 84.4 mW and 59.0 mW of its 192.8 mW. Release 1.0's 176.8 mW split the same way into 43.4, 74.4 and 59.0 mW.

The RTL is shared by every level, and last changed at commit 75b0869: the inbound credit on consumption and five accumulator banks a lane.

### ECO levels

Figures of the mended RTL (run 021). The ECO levels keep the outline, pins and pin order of their released levels.

| Target | `cqe_eco1` | `cqe_fast_eco1` |
|---|---|---|
| Core clock, setup slack at SS | +49.2 ps at 0.952 ns (sign-off, run 021) | +21.4 ps at 0.833 ns (sign-off, run 021) |
| Hold at FF, every mode | +10.4 ps (run 021) | +9.8 ps (run 021) |
| Frozen layout: cells added, removed, resized, moved; nets rerouted | 332, 98, 0, 0; 720 (frozen 11 of 11, run 021) | 327, 92, 0, 0; 726 (frozen 11 of 11, run 021) |
| LEF abstract and pin order | equal to release 1.1's byte for byte | equal to release 1.1's byte for byte |
| Scan | 41 new flops in one chain between core_clk flops (new-flop check, run 021) | the same (run 021) |
| Static IR drop, power at TT | 0.91%, 176.8 mW (run 021) | 0.96%, 192.9 mW (run 021) |
| Sign-off | SIGNOFF PASS recorded, 31 checks passed, frozen 11 of 11, faults 12 of 12, goals 7 of 7 (run 021, 92a437c); no release run | SIGNOFF PASS recorded, 31 checks passed, frozen 11 of 11, faults 12 of 12, goals 7 of 7 (run 021, 92a437c); no release run |

## Build and test

```
make ci                         # the landing test: model, and for each level the function sign-off, synthesis, layout through routing and own checks
make synth                      # synthesis, then make vtmix and make equiv
make route                      # the layout through detailed routing
make views                      # GDS, LEF, Liberty for each corner, netlist, SPEF, SDC and pin order
make handoff                    # the hand-off set in build/handoff/LEVEL, with standalone SDC, clock report and manifest
make signoff                    # all five levels: hand-off sets, own checks, then the whole sign-off runs (SIGNOFF_ARGS adds --record or --release)
make gate-edge                  # bench runs with a check that every gated clock rises only with its source clock
make worst-paths                # worst paths of the level's last whole sign-off run
make bench                      # the twelve testbench runs in both simulators
make model                      # the reference model's cases against the committed ones
make eco-final CQE_ECO=eco1     # the ECO stage on the released routed database of the grade
make eco-model CQE_ECO=eco1     # the patched model's tests and the ECO's cases against it
make flow-mouths CQE_AREA=compact   # global-route congestion at the witness channel mouths and over the banks
```

Each target builds the level `cqe` by default, the level `cqe_fast` with `CQE_GRADE=fast`, the ECO levels `cqe_eco1` and `cqe_fast_eco1` with `CQE_ECO=eco1` added (for example `make handoff CQE_ECO=eco1 CQE_GRADE=fast`), and the area recovery level `cqe_compact` with `CQE_AREA=compact`. An ECO level is built from its released level's routed database, which make rebuilds first, and from the patch set in `eco/eco1/`, which make applies to a copy in `build/eco1/`. `cqe_compact` is synthesized from the same patched copy and laid out by the whole flow with its own settings, `flow/compact.mk`. `make ci` is the test command that CI runs. It runs two pipelines side by side, each on half of the cores at pinned thread counts. The first builds the layouts of `cqe`, `cqe_eco1` and `cqe_compact` in series, and the second those of `cqe_fast` and `cqe_fast_eco1`; each level's scan shift and four-state runs go beside the next level's layout, and each layout's checks run side by side. Beside the layouts, the first pipeline runs the function sign-off of `cqe` and `cqe_fast`, and the second that of `cqe_eco1`, `cqe_fast_eco1` and `cqe_compact`. The mutants and coverage run once for each RTL and bench, on `cqe` and on `cqe_eco1`, since `cqe_fast` shares both with `cqe`, and `cqe_fast_eco1` and `cqe_compact` share them with `cqe_eco1`. It ends with a line that counts the passed and failed steps.

The reference model's tests need pytest, the only Python package that the project uses beyond the standard library and what the machine's Python has. The packages are listed in `requirements.txt` and installed with `python3 -m pip install -r requirements.txt`, as CI does. `make signoff` and `make eco-model` first run `scripts/check_python.py`, which stops with the names of any missing packages and the install command, as does the model test step of `make ci`.

The project needs the installed EDA tools listed with their versions in `tools/README.rst`, OpenROAD-flow-scripts with its ASAP7 platform at `$FLOW_HOME`, and the sign-off command `signoff`, which is the project's sign-off. `build/` holds every result and is rebuilt from the committed files. A stage is redone when the content of its inputs changes.

## Contents

| Path | Content |
|---|---|
| `rtl/` | the RTL, one module per file, with wrappers for the SRAMs, clock gates and synchronizers |
| `tb/` | the self-checking testbench, the scan-shift bench and the four-state bench, and `tb/pending`, the list of open sign-off items |
| `model/` | the reference model, its tests and the generator of `tests/cases/` |
| `constraints/` | SDC for the functional and scan shift modes, with the level's core clock from `CQE_GRADE` |
| `flow/` | floorplan, pins, power grid, scan, clock tree, routing and view scripts |
| `tools/` | tool-specific scripts and make includes |
| `scripts/` | own checks: threshold mix, floorplan and scan targets, hand-off constraints, CI steps, layout picture |
| `signoff/` | sign-off configurations of the five levels, the ECO levels' frozen tables and the locked limits, among them those of `cqe_low_power`, a level that is not built |
| `designs/` | the design files of `cqe_fast`, the ECO levels and `cqe_compact` (that of `cqe` is `design.json`) |
| `eco/` | the ECO stage (netlist edit, layout stage, checks of the new flops, frozen table) and the patch set of ECO 1 in `eco/eco1/` (RTL, model, testbench, known-answer cases) |
| `views/` | the committed hand-off views of each level (LEF abstract, pin order, Liberty at SS, TT and FF), written by `make views`; the ECO levels keep their Liberty views there, and their abstract and pin order are release 1.1's, while `cqe_compact` has all five of its own |
| `tests/` | the model's known-answer cases and the planted faults of the own checks |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table and the records of the runs that decided something |
