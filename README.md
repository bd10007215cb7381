# Tinikling-BHC

Tinikling-BHC (`bhc`) is the multi-return lidar beam hit collector of a sensor-simulation accelerator, built as a flat ASAP7 hard macro for 937.5 MHz. It takes box-test results and triangle hits from the intersection units at one of each per cycle, keeps the traversal stack of every sub-ray, sends the next node of each sub-ray back, keeps a sorted and merged list of up to eight hits for each beam in flight, and streams the first, strongest and last returns of every finished beam to the point-cloud packer.

![Layout of run signoff_h](runs/signoff_h.png)

![Routed layout of run signoff_h with the power grid](runs/signoff_h_grid.png)

The pictures show the layout of release 1.2 (run `signoff_h`, a clean build of commit `f939bc5`, `BEAMS` = 8, which the second clean build `signoff_i` repeated exactly): cells and signal routing above, and below the power grid (M5 and M6 straps, M7 supply pins, the SRAMs' macro grids) over the cell outlines. The specification is in [doc/specification.rst](doc/specification.rst), the port-level contract in [doc/interface.rst](doc/interface.rst), the notes for chip integration in [doc/integration.rst](doc/integration.rst) and the runs in [runs/runs.rst](runs/runs.rst).

## Targets and results

Every figure below comes from run `signoff_h`: one `make signoff` of commit `f939bc5` from an empty `build/` at `BEAMS` = 8 on 14 threads, judged by the whole sign-off run and our own checks, and recorded in `runs/signoff.csv` at commit `b3f1754`. Run `signoff_i`, a second clean build of the same flow in its own clone, built the same databases at every stage and gave the same figures (`runs/signoff_h.rst`).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Main clock at SS (0.63 V, 100 C), 5% OCV, 30 ps uncertainty | 937.5 MHz, setup slack >= 0 | +29.1 ps, extracted, `func`; +397.8 ps in `shift` | `signoff_h`, `f939bc5` |
| Hold at FF, 8 ps uncertainty | >= 0; the block's own margin >= 6 ps (goal `hold_slack_ns`) | +8.8 ps, both modes | `signoff_h`, `f939bc5` |
| Register clock | 250 MHz | met, in the same setup figure | `signoff_h`, `f939bc5` |
| Insertion rate, back-to-back same-beam stream | >= 1.0 hit per cycle | 240 hits in 240 cycles (1.0) | `signoff_h`, `f939bc5`, bench `test=workload` |
| Box result to next-node request | <= 5 cycles | 4 cycles | `signoff_h`, `f939bc5`, bench `test=latency` |
| Outline | 54% starting utilization, `die_area_um2` <= 21,258 | 289.44 x 72.36 um (20,944 um2, 264 rows), 54.0% at the start | `signoff_h`, `f939bc5` |
| Size | about 48,000 placed cells, eight beams | 47,185 at `BEAMS` = 8 (2,084 of them hold buffers) | `signoff_h`, `f939bc5` |
| SRAM macros | six | eight (four stack banks, four halves of the two output banks) | `place_r90` |
| SLVT share | <= 25% of cells | 0 cells (one cell is RVT, the rest LVT) | `signoff_h`, `f939bc5` |
| Clock-pin slew at TT | <= 60 ps | 43.8 ps | `signoff_h`, `f939bc5` |
| Port-register skew at SS | <= 53.3 ps | 18.3 ps | `signoff_h`, `f939bc5` |
| Electrical slew, `scan_en` repaired | <= 320 ps | 226.6 ps at SS | `signoff_h`, `f939bc5` |
| Clock tree of `clk` at SS (our targets) | insertion <= 350 ps, skew <= 60 ps | 343.3 ps, 42.6 ps | `signoff_h`, `f939bc5` |
| `scan_en` from shift to capture (our check) | setup and hold >= 0 at every test-enable pin | 10,847 of 10,847 pins, hold +23.8 ps at FF | `signoff_h`, `f939bc5` |
| Power at the sustained workload | (sizes the chip's grid) | 60.98 mW | `signoff_h`, `f939bc5` |
| Static IR drop | <= 2% per rail | VDD 7.94 mV (1.13%), VSS 11.35 mV (1.62%) | `signoff_h`, `f939bc5` |
| Signal layers | M1 to M7, nothing on M8 and M9 | routed on M2 to M7, supply pins on M7 | `signoff_h`, `f939bc5` |
| DRC, LVS | no marker beyond a stock block's | pass (DRC on the 47 windows of 232 that the sign-off command samples) | `signoff_h`, `f939bc5` |

Power at TT, in mW: clock 5.45, sequential 5.27, combinational 4.52, SRAMs 45.75 (of 60.98; internal 40.09, switching 5.39, leakage 1.11, and the SRAM estimates on top). The SRAM parts rest on the specification's estimates (1.5 mW for each 128x64 stack bank, 2.1 mW for each 256x64 output half), so the total and the IR drop are estimates.

## Release 1.3

Release 1.3 adds a programmable intensity floor, the register `INTENSITY_FLOOR` at word address 0x07, which removes hits weaker than the floor before they reach the hit list ([doc/interface.rst](doc/interface.rst), section "Intensity floor"). It goes in as a functional ECO on the layout of release 1.2, signed off by `signoff/bhc_eco.toml` against the same locked limits: run `eco_k` ([runs/eco_k.rst](runs/eco_k.rst)), the ECO stage of commit `027f34d` on the release 1.2 database that run `signoff_j` rebuilt byte for byte from an empty `build/`, recorded at commit `51e8f36`:

```
SIGNOFF PASS bhc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
```

and `signoff run signoff/bhc_eco.toml --release` on the same build, with the record: `SIGNOFF PASS bhc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults`.

![Routed layout of release 1.3, run eco_k](runs/eco_k.png)

![Patch area of release 1.3 with the new cells highlighted, run eco_k](runs/eco_k_patch.png)

Targets of release 1.3 (run `eco_k`, commit `027f34d`; release 1.2's figures in the table above):

| Target | Specification | Measured |
|---|---|---|
| Main clock at SS, 5% OCV, 30 ps uncertainty | 937.5 MHz, setup slack >= 0 | +7.9 ps, extracted, `func` (`stack.leaf_slot[2]` to `merge.slot_finished[0]`); +376.3 ps in `shift` |
| Hold at FF, 8 ps uncertainty | >= 0; the block's own margin >= 6 ps | +9.7 ps, both modes (`output_stage.read_pointer[7]` to an SRAM address pin) |
| Insertion rate, floor at 0 | >= 1.0 hit per cycle | 240 hits in 240 cycles |
| Box result to next-node request | <= 5 cycles | 4 cycles |
| Outline, pins, pin order, placement, clock tree | those of release 1.2 (`[frozen]`) | unchanged; LEF equal but for two SLVT implant blockages |
| ECO size (goals) | `cells_added` <= 1,897, `cells_moved` 0 | 1,871 added, 1,038 removed, 0 resized, 0 moved; 31,605 nets rerouted |
| Size | about 48,000 placed cells | 48,018 |
| SLVT share | <= 25% of cells | 16 cells (0.03%) |
| Clock-pin slew at TT | <= 60 ps | 56.0 ps |
| Port-register skew at SS | <= 53.3 ps | 18.1 ps |
| Clock tree of `clk` at SS (our targets) | insertion <= 350 ps, skew <= 60 ps | 343.3 ps, 43.1 ps |
| Power at the sustained workload | (sizes the chip's grid) | 61.16 mW |
| Static IR drop | <= 2% per rail | VDD 7.94 mV (1.13%), VSS 11.35 mV (1.62%) |
| DRC, LVS, equivalence, gate-level runs | pass | pass (gate-level 24 of 24, equivalence with the resynthesized netlist) |
| Function | bench, coverage, mutants | 16 of 16 runs, 99.3% of lines, 30 of 30 mutants (control 19 of 20) |

Our own checks on the ECO's database (`scripts/own_checks.sh --eco`, run `eco_k`): `6 passed, 0 failed` (scan shift through all eight chains with chain 0 at 1,514 flops, the four-state reset run, `scan_en` from shift to capture, the clock tree, the SLVT share and the outline; clock-pin slew, port skew and IR drop are the sign-off's own checks above).

### Changes from release 1.2

- `INTENSITY_FLOOR` (0x07, RW, reset 0 by `rst_n` only, bits 11:0). A hit below the floor is accepted and then removed: it neither inserts nor merges, is not counted in `HITS_DROPPED`, and still counts towards its beam's completion. With the floor at 0 the block behaves as release 1.2. The review of the change and its nine findings are rows F1 to F9 of [doc/design_review.rst](doc/design_review.rst).
- The frozen RTL, model, testbench, case generator and flow are unchanged, so `make` still rebuilds release 1.2. The change is the patches in `eco/`, which `make eco-source` applies to a copy in `build/eco/src`, with four more bench runs (`test=floor`, `floor_split` twice, `floor_reset`).
- The ECO stage (`flow/eco`) resynthesizes the patched RTL with the base's script, copies the cones of the 170 changed and 14 new registers into the routed database (1,830 gates, cut at 624 nets of the layout), sweeps 1,038 dead gates, places the new cells beside their logic with every start cell fixed, clocks the new flops from leaves of their own clock, puts them into scan chain 0 (now 1,514 flops; run `eco_k`, commit `027f34d`), repairs the patch alone, fills every free site and routes the whole block again (the base's routing of only the changed nets lost pin access on untouched nets, `runs/eco_trials.rst`). The base's last swaps, final, GDS and view stages then run unchanged.
- The views in `build/eco/flow/views` keep release 1.2's pins and outline; the netlists, GDS, SPEF and timing models are new ([doc/integration.rst](doc/integration.rst), section "Release 1.3").

To build release 1.2 alone: `make final` (or `make signoff` for it and its sign-off). To build release 1.3 on top of it: `make eco` (through GDS and views in `build/eco/flow`) and `make eco-signoff`. `make signoff` runs both.

Not yet done for release 1.3: one `make signoff` from an empty `build/` for both configurations (the ECO ran on the base of run `signoff_j`, which was rebuilt from empty), and a second build to show that the ECO repeats exactly.

## Changes from release 1.1

- The flow repeats exactly. OpenROAD's `optimize_mirroring`, whose visiting order changed from run to run and gave release 1.1 a second layout (`runs/signoff_f.rst`), is no longer run in detailed placement or after the tree. It cost 1.1% of global-route wire length, with no overflow (`runs/mirror_drop.rst`). Two clean builds gave the same databases at every stage (`runs/signoff_h.rst`).
- The block keeps 6 ps of hold at FF after extraction as its own margin for chip-level timing, a goal in `signoff/bhc.toml` derived in the specification. The ECO stage swaps cells up to 7 ps of hold on its extraction (`HOLD_GOAL`); in this build one inverter went to RVT. Hold is +8.8 ps against +2.6 ps, with no hold buffer added: 2,084 hold buffers against 2,092, 47,185 placed cells against 47,172, 8.6 um2 more cell area and 0.01 mW less power (`runs/hold_margin.rst`).
- Hold repair keeps its delay off the nets of input paths with less than 100 ps of setup slack (`INPUT_SETUP_GUARD`), so the branches of `node_ready` that reach the dispatcher's request flags carry no hold buffer. That path went from +3.9 ps to +55.7 ps, and setup from +3.9 ps to +29.1 ps, now on a path inside the insert-merge engine. The ECO stage needed no SLVT cell.
- Scan hops, which held the worst hold slack of release 1.1, are held to the goal by the ECO stage on the same parasitics that sign-off reads, by swapping the launching flop to RVT. In this build the worst scan hop has +11.9 ps and needed no swap (`runs/hold_margin.rst`).

## State

Run `signoff_h`, one `make signoff` of commit `f939bc5` from an empty `build/`, in a clone beside the locked limits, passed every check except `record`, which compared it with release 1.1's figures (setup +29.1 ps against +3.9 ps, beyond the 21.3 ps allowed). `signoff run --record` on that build gave:

```
SIGNOFF PASS bhc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
```

and the record is committed at `b3f1754`. At that commit, `make signoff` in both clones, that of `signoff_h` and that of the second clean build `signoff_i`, redid no flow stage and gave:

```
SIGNOFF PASS bhc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

in each, and all six of our own checks passed in each. Every stage's database from synthesis to `6_final.odb`, the DEF, the netlists and the GDS geometry of the two builds are the same, so every figure above is that of both builds (`runs/signoff_h.rst`). `signoff run --release` on `signoff_h`'s build gave the same line.

Run `signoff_j`, one `make signoff` of commit `b9ef98e` from an empty `build/` in a third clone, rebuilt release 1.2 byte for byte: the same `1_synth.v`, the same databases from detailed placement to `6_final.odb`, the same ECO swaps, DEF and netlist as `signoff_h`. It gave

```
SIGNOFF PASS bhc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

with the record check passing against release 1.2's rows, and all six of our own checks passed (`runs/signoff_j.rst`).

`signoff/pending` is empty.

What stays open or rests on estimates:

- The two release builds began from an empty `build/` at `f939bc5`, the commit before the record, and were signed off at `b3f1754` on the same folders: `b3f1754` changes only `runs/signoff.csv`, which no flow stage reads, so `make signoff` there redid only the sign-off run. No build started from an empty `build/` at `b3f1754` itself.
- Setup at SS is +29.1 ps and hold at FF +8.8 ps, 2.8 ps above the block's own hold goal. The tree's insertion is 343.3 ps against 350.
- The SRAMs are abstracts with typical timing only, so every path through them, their power and the IR drop are estimates.
- No Liberty model of the shift mode is provided. The integration notes say how scan is timed at the top.
- Three bits of `box_data` still carry two hold buffers each on input paths with 88 to 100 ps of setup slack; the guard reads each repair stage's estimate, where those paths had more than 100 ps.
- DRC ran on the windows that the sign-off command samples on a die of this size. The flow is one flat level, so there is no timing across a hierarchy to check.

## Threads

`make signoff` runs every stage on 14 threads, the count set in `flow/config.mk`, because placement, the clock tree and routing give a different layout at another count. A machine with fewer cores runs the same 14 threads, more slowly. At 14 threads the build repeats: the two clean builds `signoff_h` and `signoff_i`, each in its own clone and build folder, gave the same databases byte for byte from synthesis to `6_final.odb`, the same DEF, netlists and ECO swaps, and the same GDS geometry, while their detailed routing ran side by side and one of them was paused for an hour (`runs/signoff_h.rst`). Release 1.1's flow did not repeat, because of the mirroring step that the flow no longer runs (`runs/signoff_f.rst`). `THREADS=N` on the command line builds a different layout, which is not the release, and a `build/` left from another count must be emptied first, because a stage is redone only when its inputs' content changes.

## Hand-off views

`make -C flow views`, which `make final` and `make signoff` reach, writes into `build/flow/views`: the GDS, the LEF abstract (pins where the layout has them, supply pins on M7, M8 and M9 free), the netlist with and without the physical-only cells, the SPEF (the kit has one extraction corner, which serves SS and FF), the SDC of both modes and Liberty models of the `func` mode at SS and FF. `make -C flow read_views` reads them back in a one-instance top (`runs/views_readback.rst`, on run `signoff_h`). Paths through the SRAMs rest on typical-only views and are estimates. `doc/integration.rst` has the pin map, supplies, clocks, port timing, resets, scan and what rests on estimates.

## Release 1.2

Release 1.2 is the build of run `signoff_h`: one `make signoff` of commit `f939bc5` from an empty `build/`, signed off at commit `b3f1754` (which holds its record), at `BEAMS` = 8 on a die of 289.44 x 72.36 um. `signoff run signoff/bhc.toml --release` on that build, in the same clone beside the locked limits, gave:

```
SIGNOFF PASS bhc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

Its views, in `build/flow/views`, are `bhc.gds`, `bhc.lef`, `bhc.v`, `bhc_physical.v`, `bhc.spef`, `bhc_func.sdc`, `bhc_shift.sdc`, `bhc_slow.lib` and `bhc_fast.lib`. They are rebuilt from this repository by `make signoff` (or `make final`) and are not committed. Setup is +29.1 ps at SS and hold +8.8 ps at FF. Power at the sustained workload is 60.98 mW at TT, and the static drop is 1.13% on `VDD` and 1.62% on `VSS`, both resting on the SRAM estimates.

## Release 1.1

Release 1.1 is the build of run `signoff_g`: one `make signoff` of commit `8c52e94` (which holds the record of run `signoff_e`) from an empty `build/`, at `BEAMS` = 8 on the same die, with 47,172 placed cells, setup +3.9 ps at SS, hold +2.6 ps at FF and 60.99 mW. `signoff run signoff/bhc.toml --release` on that build gave:

```
SIGNOFF PASS bhc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

Its flow can also land on a second layout, which was never signed off (`runs/signoff_f.rst`). It stays buildable from its commit, and `runs/signoff_e.rst` and `runs/signoff_g.rst` keep its record.

## Release 1.0

Release 1.0 is the layout of run `signoff_d` (commit `855ea5c`, recorded at commit `bf665e3`), at `BEAMS` = 7 on a die of 280.80 x 70.20 um with 42,830 placed cells, setup +32.8 ps at SS, hold +6.7 ps at FF and 60.36 mW. `signoff run signoff/bhc.toml --release` on that build gave:

```
SIGNOFF PASS bhc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

It stays buildable from its commit, and `runs/signoff_d.rst` keeps its record.

## Tools

The project needs the installed tools of the ASAP7 flow machine: Yosys with `read_slang`, OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3 with pytest. It also needs `signoff`, the machine's sign-off command, which judges every result. `make model` needs `rumur` (Debian package). `.ci/run` installs what the tests use.

## Test command

```
make ci
```

It runs the reference model's unit tests, elaborates the RTL at `BEAMS` = 6, 7, 8 and 12, runs `signoff run signoff/bhc.toml --only lock,design,bench,coverage,mutants` and the same for release 1.3's `signoff/bhc_eco.toml` on the patched copy, takes the flow through detailed placement, checks the placed design against the floorplan and scan targets, and runs `signoff run --early` on the placed database.

Other targets: `make bench` (the testbench alone), `make place`, `make final` (through GDS and the hand-off views, about two hours on 14 threads), `make record-extras RUN=name` (pictures and worst paths of the last sign-off build for a run record), `make own-checks`, `make own-checks-planted` (each own check on its planted fault), `make signoff` (everything from a clean checkout, then the whole sign-off and the own checks), `make model` and `make model-planted` (Murphi, outside CI), and for release 1.3 `make eco-source`, `make eco`, `make eco-signoff`, `make own-checks-eco` and `make record-extras-eco RUN=name`.
