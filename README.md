# Tinikling-BHC

Tinikling-BHC (`bhc`) is the multi-return lidar beam hit collector of a sensor-simulation accelerator, built as a flat ASAP7 hard macro for 937.5 MHz. It takes box-test results and triangle hits from the intersection units at one of each per cycle, keeps the traversal stack of every sub-ray, sends the next node of each sub-ray back, keeps a sorted and merged list of up to eight hits for each beam in flight (hits below a programmable intensity floor are removed first), and streams the first, strongest and last returns of every finished beam to the point-cloud packer.

![Layout of release 1.4, run signoff_m](runs/signoff_m.png)

The picture shows the layout of release 1.4 (run `signoff_m`, one `make signoff` of commit `54652a2` from an empty `build/`, `BEAMS` = 8): cells, signal routing and the eight SRAM macros. `runs/signoff_m_grid.png` shows its power grid. The specification is in [doc/specification.rst](doc/specification.rst), the port-level contract in [doc/interface.rst](doc/interface.rst), the notes for chip integration in [doc/integration.rst](doc/integration.rst) and the runs in [runs/runs.rst](runs/runs.rst).

**Release 1.4 is signed off:** `signoff run signoff/bhc_eco.toml --release` passes it, and so do our own checks, with nothing in `signoff/pending` (see "State" below).

## Targets and results

Every figure below comes from run `signoff_m` (`runs/signoff_m.rst`): one `make signoff` of commit `54652a2` from an empty `build/` at `BEAMS` = 8 on 14 threads, judged by `signoff run signoff/bhc_eco.toml` and our own checks (`scripts/own_checks.sh --eco`), and recorded in `runs/signoff.csv` at commit `38b3b3c`.

| Target | Specification | Measured | Met |
|---|---|---|---|
| Main clock at SS (0.63 V, 100 C), 5% OCV, 30 ps uncertainty | 937.5 MHz, setup slack >= 0 | +23.5 ps, extracted, `func` (inside the insert-merge loop); +412.9 ps in `shift` | yes |
| Hold at FF, 8 ps uncertainty | >= 0; the block's own margin >= 6 ps (goal `hold_slack_ns`) | +7.35 ps, both modes | yes |
| Register clock | 250 MHz | met, in the same setup figure | yes |
| Insertion rate, back-to-back same-beam stream | >= 1.0 hit per cycle | 240 hits in 240 cycles (1.0), bench `test=workload` | yes |
| Box result to next-node request | <= 5 cycles | 4 cycles, bench `test=latency` | yes |
| Outline | 4:1, 54% starting utilization, `die_area_um2` <= 21,258 | 291.60 x 72.90 um (21,257.6 um2, 266 rows, 4.0000:1), 54.21% at the start | yes |
| Size | about 48,000 placed cells, eight beams | 48,618 at `BEAMS` = 8 | yes |
| SRAM macros | six | eight (four stack banks, four halves of the two output banks) | as planned since `place_r90` |
| SLVT share | <= 25% of cells | 0 cells | yes |
| Clock-pin slew at TT | <= 60 ps | 41.3 ps | yes |
| Port-register skew at SS | <= 53.3 ps | 15.0 ps | yes |
| Electrical slew | <= 320 ps | 239.6 ps at SS | yes |
| Clock tree of `clk` at SS (our targets) | insertion <= 350 ps, skew <= 60 ps | 326.4 ps, 43.8 ps | yes |
| `scan_en` from shift to capture (our check) | setup and hold >= 0 at every test-enable pin | 10,862 of 10,862 pins timed; hold +14.8 ps at SS, +1.0 ps at FF | yes |
| Power at the sustained workload | (sizes the chip's grid) | 61.42 mW | estimate |
| Static IR drop | <= 2% per rail | VDD 7.46 mV (1.07%), VSS 11.5 mV (1.65%) | yes, estimate |
| Signal layers | M1 to M7, nothing on M8 and M9 | routed on M2 to M7, supply pins on M7 | yes |
| DRC, LVS | no marker beyond a stock block's | pass (DRC on the windows that the sign-off command samples) | yes |
| Function | bench, coverage, mutants, gate level | the 12 bench runs pass, and the 8 runs of the extra bench under `coverage`; 98.8% of lines, 98.0% of branches; 30 of 30 mutants (control 19 of 20); gate-level 24 of 24 | yes |

Power at TT, in mW: clock 5.72, sequential 5.28, combinational 4.68, SRAMs 45.75 (of 61.42; internal 40.35, switching 5.57, leakage 1.11, and the SRAM estimates on top). The SRAM parts rest on the specification's estimates (1.5 mW for each 128x64 stack bank, 2.1 mW for each 256x64 output half), so the total and the IR drop are estimates.

## State

`make signoff` at `54652a2` in run `signoff_m` gave `SIGNOFF PASS bhc_eco: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults` (its clone did not stand beside the locked limits) and `6 passed, 0 failed` in our own checks. In the project's checkout beside the locked limits, `signoff run signoff/bhc_eco.toml --record` on that build wrote its figures at commit `38b3b3c`, and `signoff run signoff/bhc_eco.toml --release` on it gave:

```
SIGNOFF PASS bhc_eco: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

Our own checks gave `6 passed, 0 failed` there too, and each failed on its planted fault with `--plant`. `signoff/pending` is empty and has been removed. The commits after `54652a2` change the record, the pending list, the documents and an analysis script, and no input of any stage: run `repeat_m`, a second `make final` of commit `1a69ca0` from an empty `build/`, gave the same databases byte for byte from the floorplan to `6_final.odb`, the same DEF, netlists, LEF, Liberty models and SDC files, and the same GDS geometry (`runs/signoff_m.rst`).

What stays open or rests on estimates:

- Hold at FF is +7.35 ps, 1.35 ps above the block's own hold goal, and setup at SS +23.5 ps.
- No stage of the flow times the change of `scan_en` from shift to capture, since hold repair reads the functional constraints, where `scan_en` is held at 0. Its +1.0 ps of hold at FF is what the layout gave, not a repaired margin.
- The SRAMs are abstracts with typical timing only, so every path through them, their power and the IR drop are estimates.
- No Liberty model of the shift mode is provided. The integration notes say how scan is timed at the top.
- DRC ran on the windows that the sign-off command samples on a die of this size. The flow is one flat level, so there is no timing across a hierarchy to check.
- Coverage is 98.8% of lines and 98.0% of branches. The documents of run `signoff_l` gave 99.3% and 99.0% for the same sources, which its last sign-off report does not bear out (`runs/signoff_m.rst`).

## Release 1.4

Release 1.4 repairs three defects of release 1.3. It is a new layout of the patched RTL by the whole flow, signed off by `signoff/bhc_eco.toml` against the same locked limits, with release 1.2's floorplan rules, pin regions and scan settings and two changes for the patched RTL:

- **Outline.** 266 rows (`ECO_DIE_ROWS` in the top Makefile), the most that `die_area_um2` <= 21,258 allows, since the 32-bit pending counts add 206 um2 of cells and 264 rows gave 55.03% at the start (run `signoff_l`).
- **Clock tree.** Revision 2 of the tree stage (`CLOCK_TREE_REVISION` = 2, `flow/scripts/cts_drive.tcl`): the `clk` pin moves on the west edge to the height of the tree's root, each clock gate drives the second level of its own tree, buffers and gates are sized up by slew, and the balancing follows nested groups ([doc/specification.rst](doc/specification.rst), "Floorplan"; trials in `runs/clock_tree_266.rst`). Run `signoff_l`'s tree reached 357.8 ps with 61.7 ps of skew. Release 1.2 still builds revision 1: its tree stage gave the same database byte for byte with the scripts before and after the change (run `base_cts_check`).

The repairs:

- **Register port.** An acknowledged access whose `cfg_req` was still 1 when `rst_n` alone reset the `clk` domain was taken again once that domain was back, so a register could leave the reset with the value of that access, and a following access could receive its acknowledge. A flop on the port side, `request_served`, now keeps an acknowledged `cfg_req` from being taken again until it falls ([doc/interface.rst](doc/interface.rst), "Register port" and "`rst_n`"). Bench runs `test=cfg_rst_hold` (seeds 17 to 19) fail on release 1.3 and pass now.
- **Beam completion.** A beam with a whole multiple of 65,536 hits still to come when its last sub-ray finished completed at once, empty, because its hit count and leaf sum were 16 bits. Each slot now keeps one 32-bit count of its pending hits, so the counts are taken modulo 2^32 (interface rule 5), and the model does the same. Bench run `test=count_wrap` (seed 20) fails on release 1.3 and passes now.
- **Hand-off SDC.** The views' `bhc_func.sdc` and `bhc_shift.sdc` were copies of the flow's files, which source the sign-off command's `sdc.tcl` and stop in any other OpenSTA. They are now written by OpenSTA from the final database with the helper's results resolved, and `make -C flow read_views` reads them without it and fails if they do not read or differ from the flow's constraints.

The frozen RTL, model, testbench and case generator of release 1.2 are unchanged. Every change since then is a patch in `eco/`, which `make eco-source` applies to a copy in `build/eco/src`. `make final` lays that copy out in `build/eco/flow`, through GDS and the views, and `make signoff` adds the whole sign-off of `signoff/bhc_eco.toml` and our own checks. `make base-final` and `make base-signoff` still build and sign off release 1.2 in `build/flow`. The ECO stage of release 1.3 in `flow/eco` (with `eco/registers.txt`) is no longer part of the build or of CI. It runs at commit `2a797b2`, with `make eco` there. Run `signoff_l` (`runs/signoff_l.rst`), the first layout of release 1.4 on release 1.2's outline and tree, was signed off by the command but missed our utilization and clock-tree targets.

## Release 1.3

Release 1.3 added the intensity floor, the register `INTENSITY_FLOOR` at word address 0x07, which removes hits weaker than the floor before they reach the hit list ([doc/interface.rst](doc/interface.rst), section "Intensity floor"). It went in as a functional ECO on the layout of release 1.2: run `eco_k` ([runs/eco_k.rst](runs/eco_k.rst)), the ECO stage of commit `027f34d` on the release 1.2 database of run `signoff_j`, recorded at commit `51e8f36`, with setup +7.9 ps at SS, hold +9.7 ps at FF, 48,018 cells and 61.16 mW. `signoff run signoff/bhc_eco.toml --release` on that build gave `SIGNOFF PASS bhc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults`. It had the two register-port and beam-count defects above, and its views' SDC read only beside the sign-off command.

## Hand-off views

`make final`, which `make signoff` reaches, writes the views of the release into `build/eco/flow/views`: the GDS, the LEF abstract (pins where the layout has them, supply pins on M7, M8 and M9 free), the netlist with and without the physical-only cells, the SPEF (the kit has one extraction corner, which serves SS and FF), the SDC of both modes as written by OpenSTA, and Liberty models of the `func` mode at SS and FF, each written in a session of its own corner. `make -C flow read_views BUILD=$PWD/build/eco/flow` reads them back in a one-instance top, after reading each SDC file without the sign-off command's helper (run `signoff_m`). Paths through the SRAMs rest on typical-only views and are estimates. `doc/integration.rst` has the pin map, supplies, clocks, port timing, resets, scan and what rests on estimates.

## Threads

`make signoff` runs every stage on 14 threads, the count set in `flow/config.mk`, because placement, the clock tree and routing give a different layout at another count. A machine with fewer cores runs the same 14 threads, more slowly. At 14 threads the build repeats: the two clean builds `signoff_m` and `repeat_m` of release 1.4 gave the same databases byte for byte from the floorplan to `6_final.odb` (`runs/signoff_m.rst`), and for release 1.2 the two clean builds `signoff_h` and `signoff_i`, each in its own clone and build folder, gave the same databases byte for byte from synthesis to `6_final.odb`, the same DEF, netlists and ECO swaps, and the same GDS geometry, while their detailed routing ran side by side and one of them was paused for an hour (`runs/signoff_h.rst`). Release 1.1's flow did not repeat, because of the mirroring step that the flow no longer runs (`runs/signoff_f.rst`). `THREADS=N` on the command line builds a different layout, which is not the release, and a `build/` left from another count must be emptied first, because a stage is redone only when its inputs' content changes.

## Release 1.2

Release 1.2 is the build of run `signoff_h`: one `make signoff` of commit `f939bc5` from an empty `build/`, signed off at commit `b3f1754` (which holds its record), at `BEAMS` = 8 on a die of 289.44 x 72.36 um. `signoff run signoff/bhc.toml --release` on that build, in the same clone beside the locked limits, gave:

```
SIGNOFF PASS bhc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

Its views, in `build/flow/views`, are `bhc.gds`, `bhc.lef`, `bhc.v`, `bhc_physical.v`, `bhc.spef`, `bhc_func.sdc`, `bhc_shift.sdc`, `bhc_slow.lib` and `bhc_fast.lib`. They are rebuilt from this repository by `make base-signoff` (or `make base-final`) and are not committed. Setup is +29.1 ps at SS and hold +8.8 ps at FF. Power at the sustained workload is 60.98 mW at TT, and the static drop is 1.13% on `VDD` and 1.62% on `VSS`, both resting on the SRAM estimates.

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

It runs the reference model's unit tests, applies the patches of `eco/` to a copy of the frozen sources (with the patched model's unit tests), elaborates the patched RTL at `BEAMS` = 6, 7, 8 and 12, runs `signoff run --only lock,design,bench,coverage,mutants` for release 1.2's `signoff/bhc.toml` and for the released design's `signoff/bhc_eco.toml`, takes the flow on the patched RTL through detailed placement, checks the placed design against the floorplan and scan targets, and runs `signoff run signoff/bhc_eco.toml --early` on the placed database.

Other targets: `make bench` (release 1.2's testbench alone), `make place`, `make final` (through GDS and the hand-off views, about three hours on 14 threads), `make record-extras RUN=name` (pictures and worst paths of the last sign-off build for a run record), `make own-checks`, `make own-checks-planted` (each own check on its planted fault), `make signoff` (everything from a clean checkout, then the whole sign-off and the own checks), `make base-final` and `make base-signoff` (release 1.2), and `make model` and `make model-planted` (Murphi, outside CI).
