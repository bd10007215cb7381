# Tinikling-BHC

Tinikling-BHC (`bhc`) is the multi-return lidar beam hit collector of a sensor-simulation accelerator, built as a flat ASAP7 hard macro for 937.5 MHz. It takes box-test results and triangle hits from the intersection units at one of each per cycle, keeps the traversal stack of every sub-ray, sends the next node of each sub-ray back, keeps a sorted and merged list of up to eight hits for each beam in flight, and streams the first, strongest and last returns of every finished beam to the point-cloud packer.

![Routed layout of run signoff_b](runs/signoff_b.png)

The picture is the routed layout of run `signoff_b` (commit `d23dca3`), the latest whole build. The specification is in [doc/specification.rst](doc/specification.rst), the port-level contract in [doc/interface.rst](doc/interface.rst), the notes for chip integration in [doc/integration.rst](doc/integration.rst) and the runs in [runs/runs.rst](runs/runs.rst).

## Targets and results

The figures come from the two latest clean `make signoff` builds on 14 threads (`BEAMS` = 7, the RTL of commit `8a2dd0b`): run `signoff_b` (commit `d23dca3`, the frozen outline) and, for power and IR drop, which could not read that build's netlist, run `signoff_a` (commit `4466903`, the same RTL and tree on a die 1.08 um wider and 0.27 um taller). Neither is signed off (see State).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock at SS (0.63 V, 100 C), 5% OCV, 30 ps uncertainty | 937.5 MHz, setup slack >= 0 | +47.1 ps, extracted, both modes | `signoff_b` |
| Hold at FF, 8 ps uncertainty | >= 0 | +4.2 ps | `signoff_b` |
| Register clock | 250 MHz | met, in the same setup figure | `signoff_b` |
| Insertion rate, back-to-back same-beam stream | >= 1.0 hit per cycle | 240 hits in 240 cycles (1.0) | `signoff_b`, bench `test=workload` |
| Box result to next-node request | <= 5 cycles | 4 cycles | `signoff_b`, bench `test=latency` |
| Outline | frozen at 280.80 x 70.20 um (`die_area_um2` <= 19,713) | 280.80 x 70.20 um (19,712 um2), 54.3% starting utilization | `signoff_b` |
| Size | about 48,000 placed cells | 42,552 (1,827 of them hold buffers) | `signoff_b` |
| SRAM macros | six | eight (four stack banks, four halves of the two output banks) | `place_r90` |
| SLVT share | <= 25% of cells | 0% | `signoff_b` |
| Clock-pin slew at TT | <= 60 ps | 31.2 ps | `signoff_b` |
| Clock tree of `clk` at SS (our targets) | insertion <= 350 ps, skew <= 60 ps | 354.8 ps (missed), 54.3 ps | `signoff_b` |
| Power at the sustained workload | (sizes the chip's grid) | 60.5 mW | `signoff_a` |
| Static IR drop | <= 2% per rail | VDD 7.6 mV (1.09%), VSS 12.3 mV (1.76%) | `signoff_a` |
| Signal layers | M1 to M7, nothing on M8 and M9 | routed on M2 to M7, supply pins on M7 | `signoff_b` |
| DRC, LVS | no marker beyond a stock block's | pass (DRC on the sampled windows) | `signoff_b` |

Power at TT in run `signoff_a`, in mW: clock 5.47, sequential 4.97, combinational 4.30, SRAMs 45.75 (of 60.49; internal 39.80, switching 5.19, leakage 1.10, and the SRAM estimates on top). The SRAM parts rest on the specification's estimates (1.5 mW for each 128x64 stack bank, 2.1 mW for each 256x64 output half), so the total and the IR drop are estimates.

## State

The design is not signed off, and release 1.0 has not been made. Run `signoff_b` ended in SIGNOFF FAIL for two faults of our flow, both fixed since, and a third build is needed to confirm them:

- The scan-enable buffer of each split clock gate had the same name as its net, so the written netlist declared 16 names twice. Every check that reads the netlist stopped on it (gate-level runs, equivalence, RTL comparison, structure, crossings, power, IR drop, our scan shift and netlist reset simulation), and the parasitics of those nets were not matched. Fixed in commit `97aebc1`.
- One scan-enable net of 98 scan inputs came out at 336 ps of slew at FF against 320 ps. Slew is now repaired to 60% of the limit (commit `3f31ae5`).
- `runs/signoff.csv` still holds the figures of run `signoff_b7`, so the record check fails until it is written again with `signoff run --record` on the next whole build.

`signoff/pending` lists each miss of run `signoff_b` with its figure and the commit that fixes it.

Everything else passed in run `signoff_b`: timing in both modes at SS, TT and FF, clock-pin slew, port-register skew, LVS, DRC, routing, the bench on the RTL (16 of 16), coverage, mutants, our Vt mix, utilization and outline checks. In run `signoff_a`, which read its netlist, the gate-level runs (24 of 24), equivalence, crossings, power and IR drop passed too.

Our own clock-tree check meets its skew target (54.3 ps against 60 ps) and misses its insertion target by 4.8 ps (354.8 ps against 350 ps). `signoff/pending` lists it with its cause: the trunk from the west clock pin to the middle of the die takes about 120 ps before the first branch. `runs/clock_tree_balance.rst` has the readings of the tree and what each change gained.

The RTL was frozen at commit `dee7ad8`. One change followed, with review row B4 and `runs/rec_ready.rst` as its reason: the output stage's three-entry prefetch buffer (commit `8a2dd0b`), so that `rec_ready` moves only flops. The floorplan is held to the frozen outline: die 280.80 x 70.20 um (`die_area_um2` = 19,712), core 279.72 x 69.12 um.

Each 256x128 output bank is two fakeram_256x64 halves, because the turned fakeram_256x128 has no pin access on ASAP7 (`runs/place_r90.rst`), so the block has eight SRAM macros where the plan has six. `doc/design_review.rst` lists what that change needed (rows B1 to B4).

DRC ran on the windows that the sign-off command samples on a die of this size. The flow is one flat level, so there is no timing across a hierarchy to check.

## Hand-off views

`make -C flow views`, which `make final` and `make signoff` reach, writes into `build/flow/views`: the GDS, the LEF abstract (pins where the layout has them, supply pins on M7, M8 and M9 free), the netlist with and without the physical-only cells, the SPEF (the kit has one extraction corner, which serves SS and FF), the SDC of both modes and Liberty models of the `func` mode at SS and FF. `make -C flow read_views` reads them back in a one-instance top (`runs/views_readback.rst`). Paths through the SRAMs rest on typical-only views and are estimates. `doc/integration.rst` has the pin map, supplies, clocks, port timing, resets, scan and what rests on estimates.

## Tools

The project needs the installed tools of the ASAP7 flow machine: Yosys with `read_slang`, OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3 with pytest. It also needs `signoff`, the machine's sign-off command, which judges every result. `make model` needs `rumur` (Debian package). `.ci/run` installs what the tests use.

## Test command

```
make ci
```

It runs the reference model's unit tests, elaborates the RTL at `BEAMS` = 6, 7, 8 and 12, runs `signoff run signoff/bhc.toml --only lock,design,bench,coverage,mutants`, takes the flow through detailed placement, checks the placed design against the floorplan and scan targets, and runs `signoff run --early` on the placed database.

Other targets: `make bench` (the testbench alone), `make place`, `make final` (through GDS and the hand-off views, about 90 minutes on 14 threads), `make own-checks`, `make own-checks-planted` (each own check on its planted fault), `make signoff` (everything from a clean checkout, then the whole sign-off and the own checks), `make model` and `make model-planted` (Murphi, outside CI).
