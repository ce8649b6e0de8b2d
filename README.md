# Achinsk-OQ

Achinsk-OQ is the egress output-queue buffer manager of one 200GbE slice of a
12.8 Tb/s switch. Four fabric lanes feed per-lane skid buffers and a two-clock
front buffer of four 128x64 register files. A drain assembles 512-bit cells and
writes one every other buffer_clk cycle into the chip's shared packet memory.
Eight linked-list class queues, kept in a 2048x39 link memory with a 2048x39
free-cell FIFO beside it, feed a deficit round-robin scheduler that hands
descriptors to the egress MAC. The block is one flat level, `achinsk_oq`, in
ASAP7 at 1.0 GHz (buffer_clk) and 1.25 GHz (fabric_clk), with 54,495 cells
and six SRAM macros on a 116.10 x 232.20 um die, in three modes (func, shift,
capture) at the slow and fast corners. Release 1.1 gates the clocks of the
macro ports and of the skids' data registers by their load conditions.
Release 1.2 adds FREE_MIN, a low watermark of the free-pointer count at ring
offset 0x39, by an ECO on the routed database of release 1.1.

<img src="runs/layout.png" alt="Routed layout of Achinsk-OQ" width="200">

The picture is the routed layout of the ECO, run W4 (commit b6d2375), which a
clean checkout builds again unchanged: the front-buffer column east of the
keep-out on the west edge, and the two pointer macros beside the east
channel. The ECO's 102 cells lie beside the free list and the ring node's read
registers. `make eco-picture` renders it.

**Status: release 1.2, signed off.** `make signoff` at commit e0a35f1, from
a clean checkout into an empty build folder (release 1.1 rebuilt from its RTL,
the ECO on its routed database, GDS and views, the own checks, sign-off),
ended SIGNOFF PASS with 29 checks passed, the frozen check among them, and all
ten of the project's own checks passing (run S11). `signoff run
signoff/achinsk_oq_eco.toml --release` ended SIGNOFF PASS with the release
bars, 30 checks passed (run S12). The lock check, which has no locked copy
beside a clean checkout, was not applicable in S11 and passed in S10 and S12.
Release 1.2 is commit e0a35f1, and CI passes on that commit. The recording run
S10 gave the same figures.

Release 1.2 is made as follows. The RTL change and the bench change are the
patches in `eco/`, which make applies to copies under `build/eco`, so `rtl/`,
`tb/` and the flow of release 1.1 are unchanged, and make still rebuilds the
1.1 database exactly. `flow/eco.tcl` adds the change as 83 kit cells to the
routed 1.1 database, places them in free sites with every start cell locked,
clocks them from the count registers' leaves, puts them in the buffer-domain
scan chains, repairs with the start held, and `flow/eco_route.tcl` routes the
changed nets. Sign-off judges the result with `signoff/achinsk_oq_eco.toml`,
whose [frozen] table keeps the ports, pins, pin order, outline and placement
of 1.1. The plan is the specification's section Free-pointer watermark ECO,
and its review is E1 to E12 of the design review.

Release 1.1 is commit 03cb626 at 57.06 mW (runs S8 and S9), and release 1.0 is
commit 32ba3d5 at 74.38 mW (runs S5 and S6). `make signoff-base` signs off
release 1.1 in its own folder. `signoff/pending` is empty, so no sign-off item
is open.

Closed in 1.2: FREE_MIN with its bench checks, every target of 1.1 on the ECO
layout, the frozen check, the random-start case keyed on check names instead
of source lines (CI failed on the 1.1 release commit for that reason), and a
proof of the 1.1 RTL against the 1.0 RTL in functional mode in two parts (run
Q1). What stays open:

- The worst hold slack is +3.4 ps, as in 1.1: a lane input into its gated
  skid input register, in capture at FF.
- The routed block has 54,495 cells against the planned 50,000, mostly hold
  buffers on the short lane-input paths and the 336 clock gates of 1.1.
- One check of the whole top of 1.1 against 1.0 stays undecided, and the
  proof of run Q1 does not reach inside the memory wrappers or into the test
  modes. A stopped macro clock keeps the old read data, so no run would show
  logic that took read data one cycle late (specification, section Known
  weaknesses, with the other limits of the verification).
- The bench bounds a FREE_MIN restart or read that meets a change of
  FREE_COUNT, because the interface does not give the cycle in which a ring
  access is taken. Sign-off's default mutant draw puts no mutant in the
  FREE_MIN logic, and of two other draws only one placed a mutant there,
  which the bench caught.
- Every figure that rests on the macros' typical-only views is an estimate
  (integration guide, section Open items).

## Targets and results

Release 1.2's figures come from the clean-checkout sign-off S11 at commit
e0a35f1, in which sign-off judged the ECO's folder with
`signoff/achinsk_oq_eco.toml` (the recording run S10 and the release run S12
gave the same figures), and from its own checks on layout W4, which S11
rebuilt unchanged. Release 1.1's figures (run S8, commit 03cb626) are given in
parentheses where they differ.

| Target (specification) | Limit | Result | Run |
|---|---|---|---|
| Clocks: fabric_clk, buffer_clk, ring_clk, scan_clk | 0.8, 1.0, 4.0, 10 ns | met in func, shift and capture at SS, TT and FF (sign-off slack, 63 of 63 items) | S11 |
| Worst setup slack, all modes and corners | at least 0 | +47.9 ps (+45.8 ps) | S11 |
| Worst hold slack, all modes and corners | at least 0 | +3.4 ps | S11 |
| Uncertainty, derates, port budgets, drivers and loads | as locked | sign-off sdc check, 32 of 32 items | S11 |
| Clock slew at register pins, TT | at most 60 ps | 32.6 ps | S11 |
| Insertion delay, pin through controller, SS | at most 350 ps | 327.5 ps fabric, 307.4 ps buffer (307.2 ps) | own clock measurement, S11 |
| Skew per fast domain, SS | at most 80 ps | 22.7 ps fabric, 28.4 ps buffer (28.5 ps) | own clock measurement, S11 |
| Static IR drop per rail | at most 3% | 1.52% VSS, 1.02% VDD (1.53%, 1.02%) | S11 |
| Power at the workload, SS (release goal) | at most 67 mW | 56.80 mW (57.06 mW; 74.38 mW in release 1.0) | sign-off goals, S11 |
| SLVT share | at most 25% of cells | 0% | own script, S11 |
| Starting utilization | 54% | 53.8% at the floorplan of 1.1, which the ECO keeps | own floorplan check, S11 |
| Die area | at most 26,960 um2 | 116.10 x 232.20 um = 26,958 um2 | sign-off goals, S11 |
| Throughput in and out | 256 Gb/s | 256.0 and 256.0 Gb/s | bench workload run in sign-off, S11 |
| Planned size | about 50,000 instances | 54,495 cells after routing, without fill (54,393) | W4 |
| Coverage of the patched RTL | 90% of lines and branches | 100% and 100% | S11 |
| Mutants of the patched RTL | 85% of all, 70% in control | 28 of 30, 19 of 20 | S11 |
| DRC, LVS, routing | no marker | passed | S11 |
| Gate simulation, synthesized and routed netlists | every run from four starts | 24 of 24 | S11 |
| Equivalence, layout against the patched RTL and its synthesis | every register, output and macro input | equiv 6 of 6, rtl 6 of 6 | S11 |
| Hand-off views read back | every view | 3 SDC, LEF, GDS, 3 Liberty passed | own check, S11 |
| Frozen against the routed 1.1 database | ports, pins, pin order, outline, placement unchanged | 0 changes in each | S11 |
| Cells added (ECO goal) | at most 110 | 102 | S11 |
| Cells moved, cells resized (ECO goals) | 0, at most 20 | 0, 0 | S11 |
| Nets rerouted (ECO goal) | at most 300 | 160 (58 start nets, 102 new) | S11 |

The power at the workload of release 1.1 splits by class and unit as its
record (run S7) and the integration guide give it. The ECO adds 12 flops on
the free-running buffer_clk tree and their gates. The patched bench reads
FREE_MIN during the workload, whose run grew from 6,550 to 6,626 ns with the
same steady window, and that moves the average over the run. With the 1.1
bench, the ECO layout gave 57.08 mW (run W4). Figures that rest on the
macros' typical-only views (paths at an SRAM, the macro power and the IR drop)
are estimates. The run names are those of `runs/runs.rst`, where each run has
its row and, where it decided something, a record.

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
| `make ci` | The test command, run by `.ci/run`: bench, coverage and mutants in sign-off on the 1.1 sources and on the ECO's patched sources, the bench's failing cases and its runs from random power-up states, beside the flow through placement, the floorplan, scan and shift-mode hold cut checks with their failing cases, the equivalence check of the placed netlist, the early sign-off of the placed design and the clock controller simulation |
| `make place`, `make route`, `make finish`, `make views` | The flow stage by stage into `build/achinsk_oq/`, the GDS, and the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode) |
| `make signoff` | Release 1.2: release 1.1 from the RTL to its routed database, the ECO on it into `build/achinsk_oq_eco/`, its GDS and views, the project's own checks on the ECO layout, and the whole sign-off run of `signoff/achinsk_oq_eco.toml` with the views' read-back beside it |
| `make signoff-base` | The same for release 1.1 in `build/achinsk_oq/`, with `signoff/achinsk_oq.toml` |
| `make eco-sources`, `make eco-synth`, `make eco`, `make eco-views` | The patched copies of the RTL and bench, their synthesis, the ECO stages, and the ECO's GDS and views |
| `make equiv-releases` | The proof of the 1.1 RTL against the 1.0 RTL in functional mode (run Q1), with `-case` |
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
| `signoff/` | Sign-off configurations of release 1.1 and of the ECO, the settings that both share, the specification's locked limits, and the open items in `pending` |
| `eco/` | The RTL change and the bench change of release 1.2, as patches |
| `doc/` | Specification, interface, integration guide and design review |
| `runs/` | Table of runs, a record of each run that decided something, the recorded sign-off figures and the layout picture |
