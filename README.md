# Achinsk-OQ

Achinsk-OQ is the egress output-queue buffer manager of one 200GbE slice of a
12.8 Tb/s switch. Four fabric lanes feed per-lane skid buffers and a two-clock
front buffer of four 128x64 register files. A drain assembles 512-bit cells and
writes one every other buffer_clk cycle into the chip's shared packet memory.
Eight linked-list class queues, kept in a 2048x39 link memory with a 2048x39
free-cell FIFO beside it, feed a deficit round-robin scheduler that hands
descriptors to the egress MAC. The block is one flat level, `achinsk_oq`, in
ASAP7 at 1.0 GHz (buffer_clk) and 1.25 GHz (fabric_clk), with about 52,000
cells and six SRAM macros, in three modes (func, shift, capture) at the slow
and fast corners.

<img src="runs/layout.png" alt="Routed layout of Achinsk-OQ" width="200">

The picture is the routed layout of run F6 (commit 135ad29), the latest: the
front-buffer column east of the keep-out on the west edge, and the two pointer
macros beside the east channel.

**Status: not signed off.** The RTL is frozen at commit de8ac30. The last whole
sign-off run (S3, `make signoff` at commit c6daabb) ended SIGNOFF FAIL with 27
checks passed and two failed: the clock slew at eight register clock pins at
the typical corner (82.0 ps against 60 ps), and the record of figures, of which
`runs/signoff.csv` still lacks nine. The clock-tree change of commit 135ad29
brings the slew to 49.5 ps in sign-off's timing data (layout F6), but no whole
run has judged that layout yet. The project's own checks of S3 passed: scan
shift through all 16 chains, no unknown control output after any reset, clock
insertion and skew, SLVT share, and the floorplan and scan targets. Also open: the starting utilization (52.8% against 54%). The three hold cuts
of shift mode rest on every crossing endpoint being a chained scan flop that
takes its scan input, which `make shift-cuts` shows on the layout for all 1,027
endpoints. Each open item stands in
`signoff/pending` with its figure and cause, and `runs/` keeps the record of each run.

## Targets and results

| Target (specification) | Limit | Result | Run, commit |
|---|---|---|---|
| Clocks: fabric_clk, buffer_clk, ring_clk, scan_clk | 0.8, 1.0, 4.0, 10 ns | met in func, shift and capture at SS and FF (sign-off slack, 63 of 63 items) | S3, c6daabb |
| Worst setup slack, all modes and corners | at least 0 | +36.7 ps | S3, c6daabb |
| Worst hold slack, all modes and corners | at least 0 | +3.0 ps | S3, c6daabb |
| Uncertainty, derates, port budgets, drivers and loads | as locked | sign-off sdc check passed, 32 of 32 items | S3, c6daabb |
| Insertion delay, pin through controller, SS | at most 350 ps | 318.2 ps fabric, 322.6 ps buffer (321.7 and 347.3 ps in S3) | own clock measurement, F6 (135ad29); S3 (c6daabb) |
| Skew per fast domain, SS | at most 80 ps | 24.1 ps fabric, 26.2 ps buffer (27.3 and 51.1 ps in S3) | own clock measurement, F6 (135ad29); S3 (c6daabb) |
| Clock slew at register pins, typical corner | at most 60 ps (sign-off) | 82.0 ps at 8 of 10,913 pins: **open** (S3); 49.5 ps on F6, not yet judged by a whole run | S3, c6daabb; F6, 135ad29 |
| Static IR drop per rail | at most 3% | 1.49% (3.12% on VSS before the M7 change) | I2 and S3, c6daabb; S2, 435965f |
| SLVT share | at most 25% of cells | 0% | own script, F6 (135ad29) |
| Starting utilization | 54% | 52.8% at the floorplan: the column widths set the width (**open**, in `signoff/pending`) | F5, 79cf59c |
| Throughput in and out | 256 Gb/s | 256.0 and 256.0 Gb/s | bench workload run, 98ca13b |
| Planned size | about 50,000 instances | 51,920 cells after routing, without fill | I2, c6daabb |
| Coverage | 90% of lines and branches | 100% and 100% | mutants2, 98ca13b |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | S3, c6daabb |
| DRC, LVS, routing | no marker | passed | S3, c6daabb |
| Gate simulation, synthesized and routed netlists | every run from four starts | 24 of 24 | S3, c6daabb |

Figures from the macros' typical-only views (every path that starts or ends at
an SRAM, and the IR drop) are estimates. The run names are those of
`runs/runs.rst`.

## Using the repository

The block needs the installed tools that `tools/README.rst` lists (synthesis,
place and route, simulation and equivalence, with their versions), OpenROAD,
Yosys, Verilator and KLayout, and the machine's `signoff` command, which is
the project's sign-off: only its SIGNOFF PASS signs the block off. The ASAP7
kit is read from `$FLOW_HOME/platforms/asap7` at run time.

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: bench, coverage and mutants in sign-off with the bench's failing case, beside the flow through placement, the floorplan and scan target check and the shift-mode hold cut check, each with its failing case, the equivalence check of the placed netlist, the early sign-off of the placed design and the clock controller simulation |
| `make place`, `make route`, `make finish`, `make views` | The flow stage by stage into `build/achinsk_oq/`, then the GDS, and the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode) |
| `make signoff` | Everything from the RTL to GDS and views, the whole sign-off run, and the project's own scripts on the routed layout |
| `make bench-case` | The bench's buffer_reset run on a ring node that reloads its held read response (`tests/cases/`), which must fail on that response alone |
| `make occ-sim` | The clock controllers' simulation, a deliverable: two full-width capture pulses one functional period apart, and no runt pulse entering or leaving shift |
| `make random-start`, `make random-start-case` | The bench's workload run from random power-up states (eight seeds), failing if any check of the RTL fires or the bench fails, and its case: the RTL without the checks' reset qualifiers must fail on the checks that fired before the reset |
| `make occ-record`, `make occ-sim-case` | The controllers' measured pulses and mode changes in one file, with the case of a synchronized scan gate that must fail (`runs/occ_controllers.rst`) |
| `make views-check`, `make views-check-case` | Each hand-off view read back in a fresh session of the tool that takes it: every SDC alone on the routed netlist, the LEF's pins against the floorplan's edges and layers, each Liberty view's clocks, arcs and port figures against the routed block; and the cases under `tests/cases/` on which each part must fail |

Make `build/` a link to a folder outside the checkout. A stage is redone only
when the content of its inputs changes, and each stage saves its database and
a DEF.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; macros, clock gates and synchronizers behind `oq_*` wrappers |
| `sim/` | Simulation models of both macro kinds, written from their Liberty views, and of the kit cells that the wrappers use |
| `tb/` | Reference model and top-level bench; clock controller, scan shift and reset benches |
| `constraints/` | SDC by mode, arranged by clock and interface |
| `flow/` | The layout flow in Tcl, one file per stage |
| `scripts/` | The project's own checks and the CI targets |
| `tools/` | Everything that names the team's tools |
| `signoff/` | Sign-off configuration, the specification's locked limits, and the open items in `pending` |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | Table of runs and a record of each run that decided something |
