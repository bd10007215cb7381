# Tinikling-BHC

Tinikling-BHC (`bhc`) is the multi-return lidar beam hit collector of a sensor-simulation accelerator, built as a flat ASAP7 hard macro for 937.5 MHz. It takes box-test results and triangle hits from the intersection units at one of each per cycle, keeps the traversal stack of every sub-ray, sends the next node of each sub-ray back, keeps a sorted and merged list of up to eight hits for each beam in flight, and streams the first, strongest and last returns of every finished beam to the point-cloud packer.

![Placement at BEAMS = 8](runs/place_halves.png)

The picture is the placement of run `place_halves` (commit `3805616`). The specification is in [doc/specification.rst](doc/specification.rst), the port-level contract in [doc/interface.rst](doc/interface.rst) and the runs in [runs/runs.rst](runs/runs.rst).

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Main clock at SS (0.63 V, 100 C), 5% OCV, 30 ps uncertainty | 937.5 MHz, WNS >= 0 at sign-off | 0.0 ps WNS (worst path +51.7 ps) after placement, ideal clocks | `place_halves`, `3805616` |
| Hold at FF | >= 0 | -4.5 ps after placement, ideal clocks, before repair | `place_halves`, `3805616` |
| Register clock | 250 MHz | +1,465.9 ps after placement | `place_halves`, `3805616` |
| Insertion rate, back-to-back same-beam stream | >= 1.0 hit per cycle | 240 hits in 240 cycles (1.0) | bench `test=workload`, `27a43a8` |
| Box result to next-node request | <= 5 cycles | 4 cycles | bench `test=latency`, `27a43a8` |
| Outline | 4:1 at 54% starting utilization | 289.44 x 72.36 um (4.0:1), 53.9% | `place_halves`, `3805616` |
| Size | about 48,000 placed cells | 41,823 placed cells at `BEAMS` = 8, before clock tree and repair | `place_halves`, `3805616` |
| SRAM macros | six | eight (four stack banks, four halves of the two output banks) | commit `321c9ee` |
| SLVT share | <= 25% of cells | 0% (LVT only before the clock tree) | `place_halves`, `3805616` |
| Static IR drop | <= 2% per rail | not analysed yet | |
| Signal layers | M1 to M7, nothing on M8 and M9 | grid on M1, M2, M5, M6, M7; no shape above M7 | `place_halves`, `3805616` |

## State

The design is not signed off. The RTL, the testbench, the reference model, the Murphi models, the constraints of both modes and the flow through detailed placement are in place. The testbench passes on the RTL with 99.6% line and 99.5% branch coverage, and the mutant bars are met. The placed design meets setup at SS. Clock tree, routing, GDS and the whole sign-off run are the next work.

Open items:

- The turned fakeram_256x128 output SRAMs of the plan have no pin access on ASAP7 (see `runs/place_r90.rst`). Each output bank is now two upright fakeram_256x64 halves, so the block has eight SRAM macros instead of six.
- `BEAMS` stays 8 until the routed cell count is known. At `BEAMS` = 9 synthesis gives 47,543 cells against 42,772 at 8.
- The flow is one flat level, so there is no timing across a hierarchy to check.

## Tools

The project needs the installed tools of the ASAP7 flow machine: Yosys with `read_slang`, OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3 with pytest. It also needs `signoff`, the machine's sign-off command, which judges every result. `make model` needs `rumur` (Debian package). `.ci/run` installs what the tests use.

## Test command

```
make ci
```

It runs the reference model's unit tests, elaborates the RTL at `BEAMS` = 6, 8 and 12, runs `signoff run signoff/bhc.toml --only lock,design,bench,coverage,mutants`, takes the flow through detailed placement, checks the placed design against the floorplan and scan targets, and runs `signoff run --early` on the placed database.

Other targets: `make bench` (the testbench alone), `make place`, `make model` (Murphi, outside CI).
