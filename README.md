# Tinikling-BHC

Tinikling-BHC (`bhc`) is the multi-return lidar beam hit collector of a sensor-simulation accelerator, built as a flat ASAP7 hard macro for 937.5 MHz. It takes box-test results and triangle hits from the intersection units at one of each per cycle, keeps the traversal stack of every sub-ray, sends the next node of each sub-ray back, keeps a sorted and merged list of up to eight hits for each beam in flight, and streams the first, strongest and last returns of every finished beam to the point-cloud packer.

![Released layout of run signoff_d](runs/signoff_d.png)

The picture is the released layout (run `signoff_d`, commit `855ea5c`). The specification is in [doc/specification.rst](doc/specification.rst), the port-level contract in [doc/interface.rst](doc/interface.rst), the notes for chip integration in [doc/integration.rst](doc/integration.rst) and the runs in [runs/runs.rst](runs/runs.rst).

## Targets and results

Every figure below comes from commit `855ea5c` (`BEAMS` = 7), built from a clean checkout by one `make signoff` on 14 threads (run `signoff_d`) and judged there by the whole sign-off run and our own checks. The bench figures are from the same run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock at SS (0.63 V, 100 C), 5% OCV, 30 ps uncertainty | 937.5 MHz, setup slack >= 0 | +32.8 ps, extracted, both modes | `signoff_d` |
| Hold at FF, 8 ps uncertainty | >= 0 | +6.7 ps | `signoff_d` |
| Register clock | 250 MHz | met, in the same setup figure | `signoff_d` |
| Insertion rate, back-to-back same-beam stream | >= 1.0 hit per cycle | 240 hits in 240 cycles (1.0) | `signoff_d`, bench `test=workload` |
| Box result to next-node request | <= 5 cycles | 4 cycles | `signoff_d`, bench `test=latency` |
| Outline | frozen at 280.80 x 70.20 um (`die_area_um2` <= 19,713) | 280.80 x 70.20 um (19,712 um2), 54.3% starting utilization | `signoff_d` |
| Size | about 48,000 placed cells | 42,830 (1,941 of them hold buffers) | `signoff_d` |
| SRAM macros | six | eight (four stack banks, four halves of the two output banks) | `place_r90` |
| SLVT share | <= 25% of cells | 0% | `signoff_d` |
| Clock-pin slew at TT | <= 60 ps | 34.5 ps | `signoff_d` |
| Clock tree of `clk` at SS (our targets) | insertion <= 350 ps, skew <= 60 ps | 342.9 ps, 43.8 ps | `signoff_d` |
| Power at the sustained workload | (sizes the chip's grid) | 60.36 mW | `signoff_d` |
| Static IR drop | <= 2% per rail | VDD 7.46 mV (1.07%), VSS 11.53 mV (1.65%) | `signoff_d` |
| Signal layers | M1 to M7, nothing on M8 and M9 | routed on M2 to M7, supply pins on M7 | `signoff_d` |
| DRC, LVS | no marker beyond a stock block's | pass (DRC on the 47 windows of 232 that the sign-off command samples) | `signoff_d` |

Power at TT, in mW: clock 5.29, sequential 4.98, combinational 4.35, SRAMs 45.75 (of 60.36; internal 39.68, switching 5.18, leakage 1.10, and the SRAM estimates on top). The SRAM parts rest on the specification's estimates (1.5 mW for each 128x64 stack bank, 2.1 mW for each 256x64 output half), so the total and the IR drop are estimates.

## State

The design is signed off. Run `signoff_d`, one `make signoff` from a clean checkout at commit `855ea5c`, passed 27 checks of the sign-off command and all our own checks, and left only `record` open, because the clock tree and repair had moved the recorded cell area and wire length and the power figure was new:

```
SIGNOFF OPEN bhc (not signed off): 27 passed; open: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
```

`signoff run --record` then wrote `runs/signoff.csv` from that build (commit `bf665e3`), and `make signoff` at that commit, on the same build with no stage redone, gave:

```
SIGNOFF PASS bhc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

`signoff/pending` is empty. Our clock-tree targets are met (342.9 ps of insertion against 350 ps, 43.8 ps of skew against 60 ps at SS). `runs/signoff_d.rst` holds the record of the build, `runs/signoff_c.rst` the fault that the build before it found in the scan reordering, and `runs/clock_tree_balance.rst` the work on the tree.

The RTL was frozen at commit `dee7ad8`. One change followed, with review row B4 and `runs/rec_ready.rst` as its reason: the output stage's three-entry prefetch buffer (commit `8a2dd0b`), so that `rec_ready` moves only flops. The floorplan is held to the frozen outline: die 280.80 x 70.20 um (`die_area_um2` = 19,712), core 279.72 x 69.12 um.

Each 256x128 output bank is two fakeram_256x64 halves, because the turned fakeram_256x128 has no pin access on ASAP7 (`runs/place_r90.rst`), so the block has eight SRAM macros where the plan has six. `doc/design_review.rst` lists what that change needed (rows B1 to B4).

DRC ran on the windows that the sign-off command samples on a die of this size. The flow is one flat level, so there is no timing across a hierarchy to check.

What stays open or rests on estimates:

- The change of `scan_en` between shift and capture is not timed by either signed-off mode, which both hold it constant. Its figures in the integration notes come from a session on the views of an earlier layout (run `route_b7`) and were not repeated on this build.
- The SRAMs are abstracts with typical timing only, so every path through them, their power and the IR drop are estimates.
- Hold inside the block is +6.7 ps at FF. Flat timing at the chip level may read it a few picoseconds worse, so the integration notes ask for a flat hold check there.
- The clean run's own verdict was `SIGNOFF OPEN`, because `runs/signoff.csv` can only be written from a finished build. The `SIGNOFF PASS` above comes from the same build after `--record`, not from a second build from an empty `build/`.

## Hand-off views

`make -C flow views`, which `make final` and `make signoff` reach, writes into `build/flow/views`: the GDS, the LEF abstract (pins where the layout has them, supply pins on M7, M8 and M9 free), the netlist with and without the physical-only cells, the SPEF (the kit has one extraction corner, which serves SS and FF), the SDC of both modes and Liberty models of the `func` mode at SS and FF. `make -C flow read_views` reads them back in a one-instance top (`runs/views_readback.rst`). Paths through the SRAMs rest on typical-only views and are estimates. `doc/integration.rst` has the pin map, supplies, clocks, port timing, resets, scan and what rests on estimates.

## Release 1.0

Release 1.0 is the layout of run `signoff_d` (commit `855ea5c`, recorded at commit `bf665e3`). `signoff run signoff/bhc.toml --release` on that build gave:

```
SIGNOFF PASS bhc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

Its views, in `build/flow/views`, are `bhc.gds`, `bhc.lef`, `bhc.v`, `bhc_physical.v`, `bhc.spef`, `bhc_func.sdc`, `bhc_shift.sdc`, `bhc_slow.lib` and `bhc_fast.lib`. They are rebuilt from this repository by `make signoff` (or `make final`), and are not committed. Power at the sustained workload is 60.36 mW at TT, and the static drop is 1.07% on `VDD` and 1.65% on `VSS`, both resting on the SRAM estimates.

## Tools

The project needs the installed tools of the ASAP7 flow machine: Yosys with `read_slang`, OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3 with pytest. It also needs `signoff`, the machine's sign-off command, which judges every result. `make model` needs `rumur` (Debian package). `.ci/run` installs what the tests use.

## Test command

```
make ci
```

It runs the reference model's unit tests, elaborates the RTL at `BEAMS` = 6, 7, 8 and 12, runs `signoff run signoff/bhc.toml --only lock,design,bench,coverage,mutants`, takes the flow through detailed placement, checks the placed design against the floorplan and scan targets, and runs `signoff run --early` on the placed database.

Other targets: `make bench` (the testbench alone), `make place`, `make final` (through GDS and the hand-off views, about 100 minutes on 14 threads), `make own-checks`, `make own-checks-planted` (each own check on its planted fault), `make signoff` (everything from a clean checkout, then the whole sign-off and the own checks), `make model` and `make model-planted` (Murphi, outside CI).
