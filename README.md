# Tinikling-BHC

Tinikling-BHC (`bhc`) is the multi-return lidar beam hit collector of a sensor-simulation accelerator, built as a flat ASAP7 hard macro for 937.5 MHz. It takes box-test results and triangle hits from the intersection units at one of each per cycle, keeps the traversal stack of every sub-ray, sends the next node of each sub-ray back, keeps a sorted and merged list of up to eight hits for each beam in flight, and streams the first, strongest and last returns of every finished beam to the point-cloud packer.

![Routed layout at BEAMS = 8](runs/route_b8.png)

The picture is the routed layout of run `route_b8`. The specification is in [doc/specification.rst](doc/specification.rst), the port-level contract in [doc/interface.rst](doc/interface.rst) and the runs in [runs/runs.rst](runs/runs.rst).

## Targets and results

`BEAMS` is 7 (run `size_beams`). The routed figures below are from the first routed layout, run `route_b8` at `BEAMS` = 8 (RTL `27a43a8`, flow `1f49e34`), and the next full build is at 7.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock at SS (0.63 V, 100 C), 5% OCV, 30 ps uncertainty | 937.5 MHz, setup slack >= 0 | +19.0 ps at sign-off, extracted | `route_b8` |
| Hold at FF, 8 ps uncertainty | >= 0 | -3.3 ps on 6 of 21,892 endpoints (scan inputs) | `route_b8` |
| Register clock | 250 MHz | met (the worst setup slack over both clocks is +19.0 ps) | `route_b8` |
| Insertion rate, back-to-back same-beam stream | >= 1.0 hit per cycle | 240 hits in 240 cycles (1.0) | bench `test=workload` |
| Box result to next-node request | <= 5 cycles | 4 cycles | bench `test=latency` |
| Outline | 4:1 at 54% starting utilization | 289.44 x 72.36 um at 53.9% (`BEAMS` = 8); 280.80 x 70.20 um at 53.8% (`BEAMS` = 7) | `route_b8`, `size_beams` |
| Size | about 48,000 placed cells | 51,646 at `BEAMS` = 8, 46,604 at 7 (after global route) | `size_beams` |
| SRAM macros | six | eight (four stack banks, four halves of the two output banks) | `place_r90` |
| SLVT share | <= 25% of cells | 0% | `route_b8` |
| Clock-pin slew at TT | <= 60 ps | 81.8 ps on 48 of 10,444 pins | `route_b8` |
| Static IR drop | <= 2% per rail | not run (the power estimate names a macro the layout no longer has) | `route_b8` |
| Signal layers | M1 to M7, nothing on M8 and M9 | routed on M2 to M7, supply pins on M7 | `route_b8` |
| DRC, LVS | no marker beyond a stock block's | pass | `route_b8` |

## Tools

The project needs the installed tools of the ASAP7 flow machine: Yosys with `read_slang`, OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3 with pytest. It also needs `signoff`, the machine's sign-off command, which judges every result. `make model` needs `rumur` (Debian package). `.ci/run` installs what the tests use.

## Test command

```
make ci
```

It runs the reference model's unit tests, elaborates the RTL at `BEAMS` = 6, 7, 8 and 12, runs `signoff run signoff/bhc.toml --only lock,design,bench,coverage,mutants`, takes the flow through detailed placement, checks the placed design against the floorplan and scan targets, and runs `signoff run --early` on the placed database.

Other targets: `make bench` (the testbench alone), `make place`, `make final` (through GDS), `make own-checks`, `make signoff` (everything from a clean checkout, then the whole sign-off and the own checks; hours), `make model` (Murphi, outside CI).## State

The design is not signed off. The RTL, the testbench, the reference model, the Murphi models, the constraints of both modes and the flow from synthesis to GDS are in place. The testbench passes on the RTL with 99.3% line and 99.0% branch coverage, and catches 30 of 30 mutants and 18 of 20 in control logic (run `signoff_b8`). The first routed layout has no router marker, passes DRC and LVS and meets setup at SS. The RTL is not frozen yet.

Open items, each with its figure in `signoff/pending`:

- Hold at FF misses by 3.3 ps on six scan inputs, and the ECO stage that should fix it diverges in its reroute. Until it is fixed, `make final` and so `make signoff` stop at that stage. Run `route_b8` took `6_final.odb` from the filled database and wrote the views outside make.
- Port-register skew (60.3 ps against 53.3 ps on one register), clock-pin slew at TT and the slew on 25 scan-enable pins.
- Power and IR drop cannot run. The specification's power estimate names fakeram_256x128, while each output bank is now two fakeram_256x64 halves (see `runs/place_r90.rst`), so the block has eight SRAM macros instead of six.
- Our clock-tree check: 496 ps of insertion and 100 ps of skew on clk at SS against our targets of 350 ps and 60 ps.
- The first whole sign-off run (run `signoff_b8`, on the `BEAMS` = 8 layout) passed 23 checks, gate-level simulation, equivalence, crossings, DRC and LVS among them, and failed only on the items above and on `record`, which has no row in `runs/signoff.csv` yet.
- The flow is one flat level, so there is no timing across a hierarchy to check.

## Tools

The project needs the installed tools of the ASAP7 flow machine: Yosys with `read_slang`, OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3 with pytest. It also needs `signoff`, the machine's sign-off command, which judges every result. `make model` needs `rumur` (Debian package). `.ci/run` installs what the tests use.

## Test command

```
make ci
```

It runs the reference model's unit tests, elaborates the RTL at `BEAMS` = 6, 7, 8 and 12, runs `signoff run signoff/bhc.toml --only lock,design,bench,coverage,mutants`, takes the flow through detailed placement, checks the placed design against the floorplan and scan targets, and runs `signoff run --early` on the placed database.

Other targets: `make bench` (the testbench alone), `make place`, `make final` (through GDS), `make own-checks`, `make signoff` (everything from a clean checkout, then the whole sign-off and the own checks; hours), `make model` (Murphi, outside CI).
