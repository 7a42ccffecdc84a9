# Frogfish-FTQ

Frogfish-FTQ is the branch predictor and fetch-target queue of a four-thread
server core. One prediction pipeline serves four SMT threads: each cycle it
picks a thread, reads a 1,024-entry four-way BTB and a table of 2-bit
direction counters, and writes the predicted fetch block to that thread's
64-entry queue, which the fetch unit drains. The block is one flat hard macro
on ASAP7 with 14 SRAM macros, closing at 900 MHz at the slow corner.

![Placed layout](doc/frogfish_place.png)

The whole sign-off (`signoff run signoff/frogfish.toml`) gives **SIGNOFF
PASS** on the layout of run `place_3`, built from the frozen RTL
(`runs/rtl_freeze.rst`), and the project's own checks of the targets that
the command does not measure all pass on it. `signoff/pending` is empty.
The clean-checkout `make signoff` of this layout is recorded in
`runs/runs.rst`.

## Targets and results

The table gives the specification's targets against the measured results.
Each figure names the run that gave it. The runs are listed in
`runs/runs.rst`, and `place_3` is the last layout, signed off by the command
and recorded in `runs/signoff.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, `core_clk` at SS 0.63 V 100 C | 1111 ps | setup +103.2 ps (func, SS), hold +11.1 ps (FF) | place_3 sign-off |
| Scan shift, both clocks | 10 ns | setup +5.6 ns, hold +11.1 ps | place_3 sign-off |
| Setup and hold uncertainty | 33 ps, 8 ps | sdc check passed in both modes | place_3 sign-off |
| Fetch port budget | 445 ps | sdc and slack checks passed | place_3 sign-off |
| Redirect input budget | 610 ps | sdc and slack checks passed | place_3 sign-off |
| Update input budget | 555 ps | sdc and slack checks passed | place_3 sign-off |
| AXI4-Lite budget | 890 ps | sdc and slack checks passed | place_3 sign-off |
| Starting utilization | 53% | 53.0% on the netlist of the first freeze, 53.23% on the final one | place_2, place_3, start_utilization |
| SLVT share | at most 28% | 2.95% of 27,723 logic cells and macros | place_3, slvt_share |
| Static IR drop | at most 3% per rail | 2.17% (VDD), 2.20% (VSS) | place_3 sign-off |
| Pre-route wire capacitance | within 8% per layer | within 6.0% on M2 to M7 (M7 -6.0%, M3 -4.8%) | place_3, wire_cap_correlation |
| Stage margin to sign-off | no miss over 10 ps | 0 misses at placement, clock tree and global route (15,759 endpoints) | place_3, stage_margin |
| Throughput, four threads | at least 98% | 100% on the workload, 100% with every block trained | bench, test=workload and test=updates |
| Prediction loop | 4 cycles per thread | asserted in every bench run | bench |
| Redirect to first new entry | 7 cycles | asserted at the port in every bench run, model-checked | bench, make model |
| Instances | about 48,000 | 18,899 synthesized, 27,709 placed without fill, 73,125 with fill | place_3 sign-off |
| Power, workload at TT | none given | 81.9 mW | place_3 sign-off |

The instance estimate is not reached: the return-stack depth, which is the
sizing parameter, is at the top of its range (24), and no logic is added to
close the gap (`runs/synthesis.rst`). Figures that rest on the SRAM macros'
typical-only timing view are estimates.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the sign-off command's lock, design, bench and mutants checks,
the flow through global placement with an equivalence proof and an early
sign-off of the placed database, and the floorplan, project and hand-off
view checks on their bad inputs. It ends with a line `N passed, N failed`.

Other targets:

| Target | Result |
|---|---|
| `make sim`, `make sim-4state` | the twelve testbench runs in each simulator |
| `make model` | the two protocol models (needs the Debian package rumur, outside CI) |
| `make synth` | the synthesized netlist, `build/frogfish/1_synth.v` |
| `make place`, `make final` | the layout to global placement, or to GDS with the hand-off views (LEF, slow and fast Liberty, netlist, SPEF, SDC) |
| `make views` | the LEF and Liberty views alone, from an existing final database |
| `make signoff` | the whole sign-off on a rebuilt layout, then the project's own checks |
| `make checks` | the project's own checks on the current build |

`build/` is a link to a folder outside the checkout, made by hand:
`mkdir -p /var/cache/frogfish/build && ln -s /var/cache/frogfish/build build`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only its verdict SIGNOFF PASS counts as signed off. Synthesis, place and
route, simulation and equivalence use the tools named in `tools/README.rst`,
which also gives their versions and the step each one runs. The rest of the
flow is Tcl in OpenROAD's commands, and Python 3 for the checks.

## Contents

| Path | Contents |
|---|---|
| `rtl/` | the block's SystemVerilog, one module per file |
| `model/` | reference model, macro models, protocol models |
| `tb/` | self-checking testbench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | technology set-up, layout scripts by stage (`flow/lib/`), the block's layout settings (`flow/frogfish/`) |
| `checks/` | the project's own checks of targets that sign-off does not measure |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, integration notes, review, models |
| `runs/` | run table and run records |
| `tools/` | tool-specific rules, synthesis script, versions |
| `tests/cases/` | bad inputs that the project's checks must refuse |
