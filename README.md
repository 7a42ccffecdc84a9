# Frogfish-FTQ

Frogfish-FTQ is the branch predictor and fetch-target queue of a four-thread
server core. One prediction pipeline serves four SMT threads: each cycle it
picks a thread, reads a 1,024-entry four-way BTB and a table of 2-bit
direction counters, and writes the predicted fetch block to that thread's
64-entry queue, which the fetch unit drains. The block is one flat hard macro
on ASAP7 with 14 SRAM macros, closing at 900 MHz at the slow corner.

![Placed layout](doc/frogfish_place.png)

The block is **not signed off**. The open items stand in `signoff/pending`,
each with its figure and reason.

## Targets and results

The table gives the specification's targets against the measured results.
Each figure names the run that gave it (the runs are listed in
`runs/runs.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, `core_clk` at SS 0.63 V 100 C | 1111 ps | setup +80.3 ps, hold +14.6 ps (flow, extracted) | place_1 |
| Setup and hold uncertainty | 33 ps, 8 ps | in the SDC of both modes | constraints |
| Fetch port budget | 445 ps | sdc check passed | place_1 early sign-off |
| Redirect input budget | 610 ps | sdc check passed | place_1 early sign-off |
| Update input budget | 555 ps | sdc check passed | place_1 early sign-off |
| AXI4-Lite budget | 890 ps | sdc check passed | place_1 early sign-off |
| Starting utilization | 53% | 40.9% (missed, see pending) | place_1 |
| SLVT share | at most 28% | 5.0% | place_1 |
| Static IR drop | at most 3% per rail | not yet run | none |
| Pre-route wire capacitance | within 8% per layer | -13.2% to +26.9% (missed) | place_1 |
| Stage margin to sign-off | at most 10 ps | placement clean, later stages unchecked | place_1 |
| Throughput, four threads | at least 98% | 99.99% | bench, test=workload |
| Prediction loop | 4 cycles per thread | asserted in every bench run | bench |
| Redirect to first new entry | 7 cycles | asserted at the port in every bench run, model-checked | bench, make model |
| Instances | about 48,000 | 18,475 synthesized, 31,612 after routing before fill | place_1 |

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the sign-off command's lock, design, bench and mutants checks,
the flow through global placement with an equivalence proof and an early
sign-off of the placed database, and the floorplan and project checks on
their bad inputs. It ends with a line `N passed, N failed`.

Other targets:

| Target | Result |
|---|---|
| `make sim`, `make sim-poppy` | the twelve testbench runs in each simulator |
| `make model` | the two protocol models (needs the Debian package rumur, outside CI) |
| `make synth` | the synthesized netlist, `build/frogfish/1_synth.v` |
| `make place`, `make final` | the layout to global placement, or to GDS |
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
| `flow/` | technology set-up and layout scripts by stage |
| `checks/` | the project's own checks of targets that sign-off does not measure |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, integration notes, review, models |
| `runs/` | run table and run records |
| `tools/` | tool-specific rules, synthesis script, versions |
| `tests/cases/` | bad inputs that the project's checks must refuse |
