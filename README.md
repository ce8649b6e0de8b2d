# Achinsk-OQ

Achinsk-OQ is the egress output-queue buffer manager of one 200GbE slice of a
12.8 Tb/s switch. Four fabric lanes feed per-lane skid buffers and a two-clock
front buffer of four 128x64 register files. A drain assembles 512-bit cells and
writes one every other buffer_clk cycle into the chip's shared packet memory.
Eight linked-list class queues, kept in a 2048x39 link memory with a 2048x39
free-cell FIFO beside it, feed a deficit round-robin scheduler that hands
descriptors to the egress MAC. The block is one flat level, `achinsk_oq`, in
ASAP7 at 1.0 GHz (buffer_clk) and 1.25 GHz (fabric_clk), with 53,687 cells
and six SRAM macros on a 116.10 x 232.20 um die, in three modes (func, shift,
capture) at the slow and fast corners.

<img src="runs/layout.png" alt="Routed layout of Achinsk-OQ" width="200">

The picture is the routed layout of run F8 (commit ec595bb), which a clean
checkout builds again unchanged: the front-buffer column east of the keep-out
on the west edge, and the two pointer macros beside the east channel. `make
layout-picture` renders it.

**Status: release 1.0, signed off.** `make signoff` at commit 32ba3d5, from
a clean checkout into an empty build folder, ended SIGNOFF PASS with 29 checks
passed and all nine of the project's own checks passing (run S5), and
`signoff run signoff/achinsk_oq.toml --release` after it in the same checkout
ended SIGNOFF PASS with the release bars (run S6). Release 1.0 is commit
32ba3d5. The commits after it change documents, run records and the project's
own checks and their cases (`make signoff` now also runs `views-check-case`),
and tidy the clock-tree script, whose rebuilt layout is the same DEF as the
release's at the tree and after routing.
The logic is frozen at commit de8ac30; commit 95ccd87 only qualified the RTL's
assertions by reset, with a byte-identical netlist. `signoff/pending` is
empty, so no sign-off item is open. What stays open is listed where it
belongs: the known weaknesses of the verification in the specification
(section Known weaknesses), and the limits of the macros' typical-only views
in the integration guide. Three figures are close to or over plan: fabric_clk
insertion is 14.2 ps under its limit (S5), the Liberty views ask up to 14.8 ps
more hold than the block needs at two ring inputs, for a reason not traced
(V2 in S5), and the routed block has 53,687 cells against the planned 50,000,
mostly hold buffers on the short lane-input paths (F7, F8).

## Targets and results

| Target (specification) | Limit | Result | Run, commit |
|---|---|---|---|
| Clocks: fabric_clk, buffer_clk, ring_clk, scan_clk | 0.8, 1.0, 4.0, 10 ns | met in func, shift and capture at SS, TT and FF (sign-off slack, 63 of 63 items) | S5, 32ba3d5 |
| Worst setup slack, all modes and corners | at least 0 | +37.7 ps | S5, 32ba3d5 |
| Worst hold slack, all modes and corners | at least 0 | +7.5 ps | S5, 32ba3d5 |
| Uncertainty, derates, port budgets, drivers and loads | as locked | sign-off sdc check, 32 of 32 items | S5, 32ba3d5 |
| Clock slew at register pins, TT | at most 60 ps | 31.1 ps | S5, 32ba3d5 |
| Insertion delay, pin through controller, SS | at most 350 ps | 335.8 ps fabric, 327.0 ps buffer | own clock measurement, S5, 32ba3d5 |
| Skew per fast domain, SS | at most 80 ps | 34.7 ps fabric, 44.1 ps buffer | own clock measurement, S5, 32ba3d5 |
| Static IR drop per rail | at most 3% | 1.92% VSS, 1.29% VDD | S5, 32ba3d5 |
| Power at the workload, SS | reported | 74.38 mW | S5, 32ba3d5 |
| SLVT share | at most 25% of cells | 0% | own script, S5, 32ba3d5 |
| Starting utilization | 54% | 53.8% at the floorplan (54% on the 0.54 um grid) | own floorplan check, S5, 32ba3d5 |
| Die area | at most 26,960 um2 | 116.10 x 232.20 um = 26,958 um2 | sign-off goals, S5, 32ba3d5 |
| Throughput in and out | 256 Gb/s | 256.0 and 256.0 Gb/s | bench workload run in sign-off, S5, 32ba3d5 |
| Planned size | about 50,000 instances | 53,687 cells after routing, without fill | F8, ec595bb |
| Coverage | 90% of lines and branches | 100% and 100% | S5, 32ba3d5 |
| Mutants | 85% of all, 70% in control | 28 of 30, 19 of 20 | S5, 32ba3d5 |
| DRC, LVS, routing | no marker | passed | S5, 32ba3d5 |
| Gate simulation, synthesized and routed netlists | every run from four starts | 24 of 24 | S5, 32ba3d5 |
| Hand-off views read back | every view | 3 SDC, LEF, GDS, 3 Liberty passed | V2 in S5, 32ba3d5 |

Figures that rest on the macros' typical-only views (paths at an SRAM, the
macro power and the IR drop) are estimates. The run names are those of
`runs/runs.rst`, where each run has its row and, where it decided something,
a record.

## Using the repository

The block needs the installed tools that `tools/README.rst` lists (synthesis,
place and route, simulation and equivalence, with their versions), OpenROAD,
Yosys, Verilator and KLayout, and the machine's `signoff` command, which is
the project's sign-off: only its SIGNOFF PASS signs the block off. The ASAP7
kit is read from `$FLOW_HOME/platforms/asap7` at run time. Make `build/` a
link to a folder outside the checkout. A stage is redone only when the
content of its inputs changes, and each stage saves its database and a DEF.

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: bench, coverage and mutants in sign-off, the bench's failing case and its runs from random power-up states, beside the flow through placement, the floorplan, scan and shift-mode hold cut checks with their failing cases, the equivalence check of the placed netlist, the early sign-off of the placed design and the clock controller simulation |
| `make place`, `make route`, `make finish`, `make views` | The flow stage by stage into `build/achinsk_oq/`, the GDS, and the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode) |
| `make signoff` | Everything from the RTL to GDS and views, the project's own checks on the routed layout, and the whole sign-off run with the views' read-back beside it |
| `make views-check`, `make occ-record`, `make shift-cuts`, `make random-start` | Single own checks; each has a `-case` target that shows it failing on a bad input from `tests/cases/` |

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; macros, clock gates and synchronizers behind `oq_*` wrappers |
| `sim/` | Simulation models of both macro kinds and of the kit cells that the wrappers use |
| `tb/` | Reference model and top-level bench; clock controller, scan shift and reset benches |
| `constraints/` | SDC by mode, arranged by clock and interface |
| `flow/` | The layout flow in Tcl, one file per stage |
| `scripts/` | The project's own checks and the CI targets |
| `tools/` | Everything that names the team's tools |
| `signoff/` | Sign-off configuration, the specification's locked limits, and the open items in `pending` |
| `doc/` | Specification, interface, integration guide and design review |
| `runs/` | Table of runs, a record of each run that decided something, the recorded sign-off figures and the layout picture |
