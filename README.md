# Achinsk-OQ

Achinsk-OQ is the egress output-queue buffer manager of one 200GbE slice of a
12.8 Tb/s switch. Four fabric lanes feed per-lane skid buffers and a two-clock
front buffer of four 128x64 register files. A drain assembles 512-bit cells and
writes one every other buffer_clk cycle into the chip's shared packet memory.
Eight linked-list class queues, kept in a 2048x39 link memory with a 2048x39
free-cell FIFO beside it, feed a deficit round-robin scheduler that hands
descriptors to the egress MAC. The block is one flat level, `achinsk_oq`, in
ASAP7 at 1.0 GHz (buffer_clk) and 1.25 GHz (fabric_clk), with 54,393 cells
and six SRAM macros on a 116.10 x 232.20 um die, in three modes (func, shift,
capture) at the slow and fast corners. Release 1.1 gates the clocks of the
macro ports and of the skids' data registers by their load conditions.

<img src="runs/layout.png" alt="Routed layout of Achinsk-OQ" width="200">

The picture is the routed layout of run G4 (commit 08f35aa), which a clean
checkout builds again unchanged: the front-buffer column east of the keep-out
on the west edge, and the two pointer macros beside the east channel. `make
layout-picture` renders it.

**Status: release 1.1, signed off.** `make signoff` at commit 03cb626, from
a clean checkout into an empty build folder, ended SIGNOFF PASS with 29 checks
passed and all ten of the project's own checks passing (run S8), at 57.06 mW
against the release goal of 67 mW. `signoff run signoff/achinsk_oq.toml
--release` on the same build ended SIGNOFF PASS with the release bars (run
S9, started beside S8's sign-off run once the layout was built). Release 1.1
is commit 03cb626. The commits after it change documents, run records and
the expected assertion lines of one CI case (`make random-start-case`, whose
checks moved with the new gates), so CI on 03cb626 itself fails that case.
Release 1.0 is commit 32ba3d5 at 74.38 mW, built from a clean checkout of
that commit and signed off in runs S5 and S6.

Closed in 1.1: the power goal, every target of 1.0 with the margins in the
table below, and the Liberty views' extra hold of up to 14.8 ps at two ring
inputs, which came from gate inputs that the view timer took as switching
together (runs V3 and V4). `signoff/pending` is empty, so no sign-off item is
open. What stays open:

- The worst hold slack is +3.4 ps (+7.5 ps in 1.0): a lane input into its
  gated skid input register, in capture at FF (run G4).
- The routed block has 54,393 cells against the planned 50,000, mostly hold
  buffers on the short lane-input paths and the 336 clock gates.
- A stopped macro clock keeps the old read data, so no run of 1.1 would show
  logic that took read data one cycle late, and no proof ties 1.1 to 1.0
  (specification, section Known weaknesses, with the other limits of the
  verification).
- Every figure that rests on the macros' typical-only views is an estimate
  (integration guide, section Open items).

## Targets and results

| Target (specification) | Limit | Result | Run, commit |
|---|---|---|---|
| Clocks: fabric_clk, buffer_clk, ring_clk, scan_clk | 0.8, 1.0, 4.0, 10 ns | met in func, shift and capture at SS, TT and FF (sign-off slack, 63 of 63 items) | S8, 03cb626 |
| Worst setup slack, all modes and corners | at least 0 | +45.8 ps | S8, 03cb626 |
| Worst hold slack, all modes and corners | at least 0 | +3.4 ps | S8, 03cb626 |
| Uncertainty, derates, port budgets, drivers and loads | as locked | sign-off sdc check, 32 of 32 items | S8, 03cb626 |
| Clock slew at register pins, TT | at most 60 ps | 32.6 ps | S8, 03cb626 |
| Insertion delay, pin through controller, SS | at most 350 ps | 327.5 ps fabric, 307.2 ps buffer | own clock measurement, S8, 03cb626 |
| Skew per fast domain, SS | at most 80 ps | 22.7 ps fabric, 28.5 ps buffer | own clock measurement, S8, 03cb626 |
| Static IR drop per rail | at most 3% | 1.53% VSS, 1.02% VDD | S8, 03cb626 |
| Power at the workload, SS (release goal) | at most 67 mW | 57.06 mW (74.38 mW in release 1.0, S5) | sign-off goals, S8, 03cb626 |
| Power over the steady window, SS | reported | 65.80 mW (76.11 mW in release 1.0, P2) | P3, 08f35aa |
| SLVT share | at most 25% of cells | 0% | own script, S8, 03cb626 |
| Starting utilization | 54% | 53.8% at the floorplan (54% on the 0.54 um grid) | own floorplan check, S8, 03cb626 |
| Die area | at most 26,960 um2 | 116.10 x 232.20 um = 26,958 um2 | sign-off goals, S8, 03cb626 |
| Throughput in and out | 256 Gb/s | 256.0 and 256.0 Gb/s | bench workload run in sign-off, S8, 03cb626 |
| Planned size | about 50,000 instances | 54,393 cells after routing, without fill | G4, 08f35aa |
| Coverage | 90% of lines and branches | 100% and 100% | S8, 03cb626 |
| Mutants | 85% of all, 70% in control | 28 of 30, 19 of 20 | S8, 03cb626 |
| DRC, LVS, routing | no marker | passed | S8, 03cb626 |
| Gate simulation, synthesized and routed netlists | every run from four starts | 24 of 24 | S8, 03cb626 |
| Hand-off views read back | every view | 3 SDC, LEF, GDS, 3 Liberty passed; Liberty within 0.5 ps of the block | V4 in S8, 03cb626 |

The power at the workload splits as follows (mW at SS, whole run). Each
macro is counted by its Liberty view and again by the specification's
planning figure, which the sign-off configuration adds; the integration guide
gives the split over the steady window too.

| Part | Release 1.0 (S5, 32ba3d5) | Release 1.1 (S7, 08f35aa; S8 gives the same total) |
|---|---|---|
| Banks (4), Liberty view | 24.97 | 16.71 |
| Pointer macros (2), Liberty view | 5.70 | 2.70 |
| Macros, the specification's 4 and 3 mW each | 22.00 | 22.00 |
| Flip-flops | 12.61 | 7.57 |
| Clock gates | 0.00 | 0.53 |
| Clock tree buffers and clock muxes | 5.27 | 3.82 |
| Hold buffers and other logic | 3.82 | 3.73 |
| Total | 74.38 | 57.06 |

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
| `make power-split`, `make power-steady` | The power of a sign-off run split by class and unit, and the power check over the workload's steady window |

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
