# Tinikling-BHC

Tinikling-BHC (`bhc`) is the multi-return lidar beam hit collector of a sensor-simulation accelerator, built as a flat ASAP7 hard macro for 937.5 MHz. It takes box-test results and triangle hits from the intersection units at one of each per cycle, keeps the traversal stack of every sub-ray, sends the next node of each sub-ray back, keeps a sorted and merged list of up to eight hits for each beam in flight, and streams the first, strongest and last returns of every finished beam to the point-cloud packer.

![Layout of run signoff_e](runs/signoff_e.png)

![Routed layout of run signoff_e with the power grid](runs/signoff_e_grid.png)

The pictures show the layout of release 1.1 (run `signoff_e`, flow of commit `ec0bbe6`, `BEAMS` = 8, which the clean build `signoff_g` of commit `8c52e94` repeated exactly): cells and signal routing above, and below the power grid (M5 and M6 straps, M7 supply pins, the SRAMs' macro grids) over the cell outlines. The specification is in [doc/specification.rst](doc/specification.rst), the port-level contract in [doc/interface.rst](doc/interface.rst), the notes for chip integration in [doc/integration.rst](doc/integration.rst) and the runs in [runs/runs.rst](runs/runs.rst).

## Targets and results

Every figure below comes from run `signoff_e`: the flow of commit `ec0bbe6` at `BEAMS` = 8 on 14 threads, judged by the whole sign-off run and our own checks, and recorded in `runs/signoff.csv` at commit `8c52e94`. Run `signoff_g`, one `make signoff` of `8c52e94` from an empty `build/`, built the same layout and gave the same figures (`runs/signoff_g.rst`).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Main clock at SS (0.63 V, 100 C), 5% OCV, 30 ps uncertainty | 937.5 MHz, setup slack >= 0 | +3.9 ps, extracted, both modes | `signoff_e`, `ec0bbe6` |
| Hold at FF, 8 ps uncertainty | >= 0 | +2.6 ps | `signoff_e`, `ec0bbe6` |
| Register clock | 250 MHz | met, in the same setup figure | `signoff_e`, `ec0bbe6` |
| Insertion rate, back-to-back same-beam stream | >= 1.0 hit per cycle | 240 hits in 240 cycles (1.0) | `signoff_e`, `ec0bbe6`, bench `test=workload` |
| Box result to next-node request | <= 5 cycles | 4 cycles | `signoff_e`, `ec0bbe6`, bench `test=latency` |
| Outline | 54% starting utilization, `die_area_um2` <= 21,258 | 289.44 x 72.36 um (20,944 um2, 264 rows), 54.0% at the start | `signoff_e`, `ec0bbe6` |
| Size | about 48,000 placed cells, eight beams | 47,172 at `BEAMS` = 8 (2,092 of them hold buffers) | `signoff_e`, `ec0bbe6` |
| SRAM macros | six | eight (four stack banks, four halves of the two output banks) | `place_r90` |
| SLVT share | <= 25% of cells | 0.04% (18 cells) | `signoff_e`, `ec0bbe6` |
| Clock-pin slew at TT | <= 60 ps | 51.3 ps | `signoff_e`, `ec0bbe6` |
| Port-register skew at SS | <= 53.3 ps | 21.2 ps | `signoff_e`, `ec0bbe6` |
| Electrical slew, `scan_en` repaired | <= 320 ps | 254.5 ps at SS | `signoff_e`, `ec0bbe6` |
| Clock tree of `clk` at SS (our targets) | insertion <= 350 ps, skew <= 60 ps | 347.6 ps, 46.8 ps | `signoff_e`, `ec0bbe6` |
| `scan_en` from shift to capture (our check) | setup and hold >= 0 at every test-enable pin | 10,846 of 10,846 pins, hold +28.9 ps at FF | `signoff_e`, `ec0bbe6` |
| Power at the sustained workload | (sizes the chip's grid) | 60.99 mW | `signoff_e`, `ec0bbe6` |
| Static IR drop | <= 2% per rail | VDD 7.94 mV (1.13%), VSS 11.35 mV (1.62%) | `signoff_e`, `ec0bbe6` |
| Signal layers | M1 to M7, nothing on M8 and M9 | routed on M2 to M7, supply pins on M7 | `signoff_e`, `ec0bbe6` |
| DRC, LVS | no marker beyond a stock block's | pass (DRC on the 47 windows of 232 that the sign-off command samples) | `signoff_e`, `ec0bbe6` |

Power at TT, in mW: clock 5.44, sequential 5.27, combinational 4.53, SRAMs 45.75 (of 60.99; internal 40.08, switching 5.41, leakage 1.11, and the SRAM estimates on top). The SRAM parts rest on the specification's estimates (1.5 mW for each 128x64 stack bank, 2.1 mW for each 256x64 output half), so the total and the IR drop are estimates.

## Changes from release 1.0

- `BEAMS` is 8, the planned eight beams in flight, because the balanced clock tree left release 1.0 at 42,830 placed cells, 10.8% under the size target (`runs/size_beams.rst`). The function is unchanged, and all twelve bench runs, coverage and mutants pass at eight beams.
- The outline follows the floorplan rule at the first synthesis at eight beams: 264 rows, a die of 289.44 x 72.36 um.
- The clock tree splits clock gates whose flops spread over more than 80 um and takes out delay buffers that overshoot the balancing target (`runs/clock_tree_balance.rst`), which kept the insertion under 350 ps with 10% more sinks.
- The ECO stage reads the parasitics before the constraints, as sign-off does, and swaps cells up to a 5 ps setup margin (`runs/signoff_e.rst`). 18 cells are SLVT.
- A new own check, `scan_enable`, times `scan_en` between shift and capture on the final layout.
- The thread count of the build of record (14) is part of the flow settings.
- Each build record now has a picture with the power grid and the worst paths at SS and FF (`make record-extras RUN=...`).

## State

Run `signoff_e` passed every check of the sign-off command and all six of our own checks. Its sign-off run with `--record`, beside the locked limits, gave:

```
SIGNOFF PASS bhc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
```

`signoff/pending` is empty. Run `signoff_g`, one `make signoff` of commit `8c52e94` (which holds that record) from an empty `build/`, in a clone beside the locked limits, gave:

```
SIGNOFF PASS bhc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

and all six of our own checks passed. It built the same layout as `signoff_e` (the same databases, netlist and DEF, and the same GDS geometry), so every figure of the record repeated exactly (`runs/signoff_g.rst`). An earlier clean build of the same commit, run `signoff_f`, did not finish, but it had already left that layout: OpenROAD's mirroring step after the repair that follows the tree mirrored one flop more, because the order in which it visits cells can change from run to run when earlier steps of the same process ran on several threads (`runs/signoff_f.rst`). So a clean build lands on one of at least two layouts, and only the one of `signoff_e` and `signoff_g` has been through sign-off.

What stays open or rests on estimates:

- Setup at SS is +3.9 ps and hold at FF +2.6 ps. The worst setup path is the input of `node_ready` to the dispatcher's request flags, whose clock arrives 63 ps before the mean that the input budget counts from. Flat timing at the chip level may read hold a few picoseconds worse, so the integration notes ask for a flat hold check there.
- The SRAMs are abstracts with typical timing only, so every path through them, their power and the IR drop are estimates.
- No Liberty model of the shift mode is provided. The integration notes say how scan is timed at the top.
- The flow does not repeat exactly at a fixed thread count, for the mirroring reason above. Taking the mirroring out of `repair.tcl` and `detail_place.tcl` should remove this cause; it was not tried, because it changes the layout and needs a new record.
- DRC ran on the windows that the sign-off command samples on a die of this size. The flow is one flat level, so there is no timing across a hierarchy to check.

## Threads

`make signoff` runs every stage on 14 threads, the count set in `flow/config.mk`, because placement, the clock tree and routing give a different layout at another count. A machine with fewer cores runs the same 14 threads, more slowly. Even at 14 threads a build can differ from the release in one flop's orientation after the repair that follows the tree, and in the routing built on it (`runs/signoff_f.rst`); of two clean builds of `8c52e94`, `signoff_g` gave the release layout exactly and `signoff_f` did not (it did not finish). `THREADS=N` on the command line builds a different layout, which is not the release, and a `build/` left from another count must be emptied first, because a stage is redone only when its inputs' content changes.

## Hand-off views

`make -C flow views`, which `make final` and `make signoff` reach, writes into `build/flow/views`: the GDS, the LEF abstract (pins where the layout has them, supply pins on M7, M8 and M9 free), the netlist with and without the physical-only cells, the SPEF (the kit has one extraction corner, which serves SS and FF), the SDC of both modes and Liberty models of the `func` mode at SS and FF. `make -C flow read_views` reads them back in a one-instance top (`runs/views_readback.rst`, on run `signoff_e`). Paths through the SRAMs rest on typical-only views and are estimates. `doc/integration.rst` has the pin map, supplies, clocks, port timing, resets, scan and what rests on estimates.

## Release 1.1

Release 1.1 is the build of run `signoff_g`: one `make signoff` of commit `8c52e94` (which holds the record) from an empty `build/`, at `BEAMS` = 8 on a die of 289.44 x 72.36 um. Its layout is that of run `signoff_e` (flow of commit `ec0bbe6`), whose figures the record holds. `signoff run signoff/bhc.toml --release` on that build, in the same clone beside the locked limits, gave:

```
SIGNOFF PASS bhc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

The same command on the build of `signoff_e`, in a checkout of commit `e8a3ab7`, had given the same line.

Its views, in `build/flow/views`, are `bhc.gds`, `bhc.lef`, `bhc.v`, `bhc_physical.v`, `bhc.spef`, `bhc_func.sdc`, `bhc_shift.sdc`, `bhc_slow.lib` and `bhc_fast.lib`. They are rebuilt from this repository by `make signoff` (or `make final`) and are not committed. Power at the sustained workload is 60.99 mW at TT, and the static drop is 1.13% on `VDD` and 1.62% on `VSS`, both resting on the SRAM estimates.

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

It runs the reference model's unit tests, elaborates the RTL at `BEAMS` = 6, 7, 8 and 12, runs `signoff run signoff/bhc.toml --only lock,design,bench,coverage,mutants`, takes the flow through detailed placement, checks the placed design against the floorplan and scan targets, and runs `signoff run --early` on the placed database.

Other targets: `make bench` (the testbench alone), `make place`, `make final` (through GDS and the hand-off views, about two hours on 14 threads), `make record-extras RUN=name` (pictures and worst paths of the last sign-off build for a run record), `make own-checks`, `make own-checks-planted` (each own check on its planted fault), `make signoff` (everything from a clean checkout, then the whole sign-off and the own checks), `make model` and `make model-planted` (Murphi, outside CI).
