# Achinsk-OQ

Achinsk-OQ is the egress output-queue buffer manager of one 200GbE slice of a
12.8 Tb/s switch. Four fabric lanes feed per-lane skid buffers and a two-clock
front buffer of four 128x64 register files. A drain assembles 512-bit cells and
writes one every other buffer_clk cycle into the chip's shared packet memory.
Eight linked-list class queues, kept in a 2048x39 link memory with a 2048x39
free-cell FIFO beside it, feed a deficit round-robin scheduler that hands
descriptors to the egress MAC. The block is one flat level, `achinsk_oq`, in
ASAP7 at 1.0 GHz (buffer_clk) and 1.25 GHz (fabric_clk), with 53,721
cells of logic, 1,020 spare cells and six SRAM macros on a 116.10 x 232.20 um
die, in three modes (func, shift, capture) at the slow and fast corners.
Release 1.1 gates the clocks of the macro ports and of the skids' data
registers by their load conditions, and release 1.2 added FREE_MIN, a low
watermark of the free-pointer count at ring offset 0x39. Release 2.0 is a new
base: FREE_MIN is in the RTL, and 15 islands of spare cells are placed among
the logic so that a later fix can be made in the metal layers alone. Release
2.1 is the first such fix: STATUS gains bit 1, single seen, and its bits [1:0]
clear on a write of 1, made on the routed layout of 2.0 from 14 of its spare
cells, with every cell, place and filler of 2.0 kept and seven masks changed.

<img src="runs/layout.png" alt="Routed layout of Achinsk-OQ" width="200">

The picture is the routed layout of release 2.1 (run X1), with the
spare-cell islands framed in white, the 14 spares that the change uses dotted
red and the 33 nets that it routed in yellow, in the island of the ring
node's buffer-domain registers near the top. `make eco-picture` renders it.

**Status: release 2.1, signed off.** `make signoff SIGNOFF_ARGS=--record` at
commit 862af18, from a clean checkout into an empty build folder, built
release 2.0 from `rtl/`, made the change on it and judged the changed layout
with `signoff/achinsk_oq_eco.toml`: SIGNOFF PASS with 30 checks passed, the
frozen check among them with `base_layers` kept and every goal met, and all 12
of the project's own checks passing (run S19). It rebuilt the routed DEF of
release 2.0 and the changed layout of run X1 byte for byte, and the figures
that it recorded left `runs/signoff.csv` unchanged. `signoff run
signoff/achinsk_oq_eco.toml --release` on the same commit ended SIGNOFF PASS
with the release bars, 31 checks passed, the record among them (run S20).
Release 2.1 is commit 862af18, and CI passes on that commit. The first
recording run, S18, failed one item of the exceptions check because the
constraints were edited while it ran (run record S18). After the release,
commit a29089a added the rule that writes the base's spare inventory for
`make eco` from a clean checkout, which had stopped without it. From a clean
clone it builds the changed layout of S19 byte for byte, and `make signoff`
was not run whole again (run record S19, section After the release).

Release 2.0 is commit a682117 (runs S14 to S16), release 1.2 is commit
e0a35f1 (runs S10 to S12), release 1.1 is commit 03cb626 at 57.06 mW (runs S8
and S9), and release 1.0 is commit 32ba3d5 at 74.38 mW (runs S5 and S6). Each
rebuilds from its own commit: check the commit out into a clean folder, link
`build/` to an empty folder, and run `make signoff`. Here that builds release
2.0 from its RTL, the change of 2.1 on it, and judges the change, and `make
signoff-base` judges 2.0 alone. At e0a35f1 `make signoff` builds release 1.1
and the ECO of 1.2 on it in the same way, and at 03cb626 and 32ba3d5 it builds
and judges that release. `signoff/pending` is empty, so no sign-off item is
open.

## The change of release 2.1

The change is the specification's section STATUS error flags ECO, reviewed as
T1 to T13 of the design review, and the interface specification's section
Error flags gives the behaviour.

| Part | File |
|---|---|
| RTL change, on a copy of `rtl/` | `eco/status_clear.patch` |
| Bench change, on a copy of `tb/`, which stays as locked | `eco/status_clear_bench.patch` |
| Change script, run by `make eco` with `ECO_KEEP_FILL=1` | `eco/status_clear.tcl` |
| Change list, written by `flow/eco.tcl` (sign-off's rebuilt check holds it) | `eco/status_clear_changes.csv` |
| Sign-off configuration with its [frozen] table | `signoff/achinsk_oq_eco.toml` |
| Spare inventory after the change, and that of 2.0 | `doc/achinsk_oq_spares.csv`, `doc/achinsk_oq_spares_base.csv` |

| Figure of the change | Plan | Result | Run |
|---|---|---|---|
| Cells added, removed, moved, resized | 0 | 0, 0, 0, 0 (frozen, 18 of 18 items) | S19 |
| Nets rerouted | at most 33 | 33: 19 existing nets that gain or lose a pin, 14 new | S19, X1 |
| Masks changed | M1 to M4 and V1 to V3 | 7; M5 to M9 and V4 to V9 held by the frozen check | S19 |
| Spares used, island `buffer_registers_0` | by hand from the islands' kinds | 14: SDFHx1 1, BUFx2 1, NAND2 2, OR2 2, NOR2 4, OAI21 2, INVx1 2 | X1 |
| Spares left | | 1,006 of 1,020; 46 of 60 in `buffer_registers_0`, which has no NOR2, OR2 or OAI21 left | X1 |
| Spare coverage on the spares left | at most 60 um | 48.5 um fabric, 55.5 um buffer (41 unused flops), 28.7 um ring | own check, S19 |
| New wire | about 20 um per path | 371 um on M2 to M4 for the 33 nets | X1 |
| Scan chain 12 | within two flops of the other buffer chains | 633 flops, inverted, as chains 10, 11, 13 and 14 | own checks, S19 |
| Slack of the new paths, worst of SS and FF | at least 0 | `read_data[1]` +71.0 setup, +68.9 hold; double seen +411.5, +46.1; single seen +409.3, +61.9; new scan links at least +32.9 hold | X1 (flow's extraction) |
| Mutants in the new logic | | none in sign-off's draw of 30; an extra draw (seed 3) put one there (`status_write` stuck at 1), which the bench caught | S19, B2 |

Closed in 2.1: STATUS single seen and the write-one-to-clear bits, by a
metal-only change judged by sign-off's frozen check, with the spare inventory
marking the used spares, the coverage measured on the spares left, the
floorplan and scan check taking the used spare flop as a scan flop, and the
patched bench's failing case on the 2.0 RTL (`make eco-bench-case`). What
stays open:

- The worst setup slack is +40.8 ps (2.0: +41.1 ps), on the same 32-bit
  enqueue counter of the ring node's buffer-domain registers. The worst hold
  slack is +6.6 ps, as in 2.0, a lane input into its skid input register. In
  shift the worst setup path is now the reset port's 800 ps budget into
  `read_data[1]`, +96.2 ps (2.0: +128.7 ps into `cell_slot[1]`), through the
  change's NAND2 and OAI21 and the added load on the reset inverter.
- The bench cannot see the cycle in which the buffer domain takes a STATUS
  write, so the rule that an error in that cycle wins over the clear is
  judged only within the bench's bound and by the equivalence checks against
  the patched RTL. Two faulty copies of the RTL in which the clear wins pass
  the bench.
- The unused spares are not tested: their flops are outside the scan chains
  and their gates drive nothing, so a fault in one shows only when a change
  uses it. The two inverters whose loads the change took stay with open
  outputs.
- The bench is locked, so the three surviving mutants of the default draw
  (20, 29 and 103, the same as in 2.0) get no new test; the specification's
  section Mutants that no test catches explains each.
- One check of the whole top of 1.1 against 1.0 stays undecided, and the
  proof of run Q1 does not reach inside the memory wrappers or into the test
  modes. A stopped macro clock keeps the old read data, so no run would show
  logic that took read data one cycle late (specification, section Known
  weaknesses, with the other limits of the verification).
- The bench bounds a FREE_MIN restart or read that meets a change of
  FREE_COUNT, because the interface does not give the cycle in which a ring
  access is taken.
- Every figure that rests on the macros' typical-only views is an estimate
  (integration guide, section Open items).

## Targets and results

Release 2.1's figures come from the clean-checkout sign-off S19 at commit
862af18, which recorded them, and from its own checks. Release 2.0's (run S14,
commit ac51922) are given in parentheses where they differ.

| Target (specification) | Limit | Result | Run |
|---|---|---|---|
| Clocks: fabric_clk, buffer_clk, ring_clk, scan_clk | 0.8, 1.0, 4.0, 10 ns | met in func, shift and capture at SS, TT and FF (sign-off slack, 63 of 63 items) | S19 |
| Worst setup slack, all modes and corners | at least 0 | +40.8 ps (+41.1 ps); shift +96.2 ps (+128.7 ps) | S19 |
| Worst hold slack, all modes and corners | at least 0 | +6.6 ps; shift +9.0 ps | S19 |
| Worst path per clock, setup | at least 0 | fabric_clk +88.2, buffer_clk +40.8, ring_clk +1356.5, scan_clk +4099.9 ps | S19 |
| Worst path per clock, hold | at least 0 | fabric_clk +6.6, buffer_clk +12.2, ring_clk +16.5, scan_clk +9.0 ps | S19 |
| Uncertainty, derates, port budgets, drivers and loads | as locked | sign-off sdc check, 32 of 32 items | S19 |
| Clock slew at register pins, TT | at most 60 ps | 30.2 ps | S19 |
| Insertion delay, pin through controller, SS | at most 350 ps | 331.3 ps fabric, 318.5 ps buffer | own clock measurement, S19 |
| Skew per fast domain, SS | at most 80 ps | 38.4 ps fabric, 18.7 ps buffer (18.8 ps) | own clock measurement, S19 |
| Static IR drop per rail | at most 3% | 1.52% VSS, 1.02% VDD | S19 |
| Power at the workload, SS (release goal) | at most 67 mW | 56.76 mW | sign-off goals, S19 |
| SLVT share | at most 25% of cells | 0% | own script, S19 |
| Starting utilization | 54% | 53.7% at the floorplan, without spares (the base's floorplan) | own floorplan check, S19 |
| Die area | at most 26,960 um2 | 116.10 x 232.20 um = 26,958 um2 | sign-off goals, S19 |
| Throughput in and out | 256 Gb/s | 256.0 and 256.0 Gb/s | bench workload run in sign-off, S19 |
| Planned size | about 50,000 instances | 53,721 cells of logic after routing, without fill, and 1,020 spare cells apart, 14 of them now used | S19 |
| Coverage of the patched RTL | 90% of lines and branches | 100% and 100% | S19 |
| Mutants of the patched RTL | 85% of all, 70% in control | 28 of 30, 19 of 20 | S19 |
| DRC, LVS, routing | no marker | passed | S19 |
| Gate simulation, synthesized and routed netlists | every run from four starts | 24 of 24 | S19 |
| Equivalence, layout against the patched RTL and its synthesis | every register, output and macro input | equiv 6 of 6, rtl 6 of 6 | S19 |
| Frozen against the routed 2.0 DEF | ports, pins, pin order, outline, placement, base layers, clock tree kept; layers M5 to M9 and V4 to V9 held | 18 of 18 items, goals met | S19 |
| Scan shift, four-state reset, controller simulation, random start | every chain, no unknown control output, pulses, 8 seeds | 16 of 16, 10 of 10, 97 of 97, 8 of 8 | own checks, S19 |
| Floorplan and scan, shift cuts, spare coverage | as the specification gives them | 48 of 48, 4 of 4 cuts, 6 of 6 | own checks, S19 |
| Hand-off views read back | every view | 3 SDC, LEF, GDS, 3 Liberty and the spare inventory passed | own check, S19 |

The power splits by class in the integration guide (section Power). Figures
that rest on the macros' typical-only views (paths at an SRAM, the macro power
and the IR drop) are estimates. The run names are those of `runs/runs.rst`,
where each run has its row and, where it decided something, a record.

## Spare cells

The plan is the specification's section Spare cells, and its review is P1 to
P12 of the design review. `flow/spares.tcl` places the islands after global
placement, and `make views` writes the inventory, which marks each spare used
or unused. `doc/achinsk_oq_spares.csv` holds that of the changed layout of 2.1
and `doc/achinsk_oq_spares_base.csv` that of 2.0, and sign-off's rebuilt check
holds each equal to the one that its build writes. The table gives release
2.0's islands, which 2.1 keeps, and the section on the change gives what it
used.

| Spare figure | Plan | Result | Run |
|---|---|---|---|
| Islands | 15: 7 fabric, 7 buffer, 1 ring | 15 | S14 |
| Cells in each island | 60 spares and 8 holding ties | 68 (6 scan flops, 54 gates, buffers, hold buffers and ties) | S14 |
| Spare cells | 1,020 | 1,020 | S14 |
| Spare area | about 1 to 2% of the standard-cell area | 112.0 um2, 1.44% of the logic's 7,778 um2 | S14 |
| Utilization at the floorplan | 54%, without spares | 53.7% without spares, 54.2% with them | S14 |
| Coverage: longest distance from a register to a spare flop of its domain | at most 60 um | 48.5 um fabric, 55.5 um buffer, 28.7 um ring | own check, S14 |
| Cost against 1.2 | | cells 54,741 against 54,495; area 7,890 against 7,886 um2; leakage 0.164 against 0.160 mW; clock tree and gates 4.27 against 4.35 mW; the spares 0.093 mW, nearly all in the spare flops' clock pins | S14 |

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
| `make ci` | The test command, run by `.ci/run`: bench, coverage and mutants in sign-off, the bench's failing case and its runs from random power-up states, the bench, coverage and mutants of the patched sources of 2.1 with the patched bench's failing case, beside the flow through placement, the floorplan, scan, spare-coverage and shift-mode hold cut checks with their failing cases, the equivalence check of the netlist with its spares, the early sign-off of the placed design and the clock controller simulation |
| `make place`, `make route`, `make finish`, `make views` | The flow stage by stage into `build/achinsk_oq/` (the spare stage follows global placement), the GDS, and the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode, spare inventory) |
| `make signoff` | Release 2.1: release 2.0 from the RTL, the patched sources and their synthesis, the change on the routed base (`make eco`), its GDS, views and picture, the project's own checks on the changed layout, and the whole sign-off run of `signoff/achinsk_oq_eco.toml` with the views' read-back beside it; `SIGNOFF_ARGS=--record` or `--release` is passed to the sign-off run |
| `make signoff-base` | Release 2.0 alone, judged with `signoff/achinsk_oq.toml` in `build/achinsk_oq/` |
| `make spare-inventory`, `make spare-coverage` | The spare inventory of a stage (`SPARE_STAGE`, by default the routed layout) and the coverage check, with `-case` |
| `make eco ECO_CHANGE=...` | A change script run on the routed database into `build/achinsk_oq_eco/`, routed and extracted; `ECO_KEEP_FILL=1` (the default) for a metal-only change, whose nets are routed between the base's wires and spliced in. By default the change of release 2.1, `eco/status_clear.tcl` |
| `make eco-sources`, `make eco-synth`, `make eco-views`, `make eco-picture` | The patched copies of `rtl/` and `tb/`, their synthesis, the views and the layout picture of the changed layout |
| `make eco-bench-case` | The patched bench on the 2.0 RTL, which must fail on its STATUS checks alone |
| `make equiv-releases` | The proof of the 1.1 RTL against the 1.0 RTL in functional mode (run Q1), with `-case` |
| `make views-check`, `make occ-record`, `make shift-cuts`, `make random-start` | Single own checks; each has a `-case` target that shows it failing on a bad input from `tests/cases/` |
| `make power-split`, `make power-steady` | The power of a sign-off run split by class and unit, and the power check over the workload's steady window |

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; macros, clock gates and synchronizers behind `oq_*` wrappers |
| `sim/` | Simulation models of both macro kinds and of the kit cells that the wrappers use |
| `tb/` | Reference model and top-level bench; clock controller, scan shift and reset benches |
| `constraints/` | SDC by mode, arranged by clock and interface |
| `flow/` | The layout flow in Tcl, one file per stage, the spare stage and inventory, and the ECO stages |
| `eco/` | The change of release 2.1: RTL and bench patches, change script and its change list |
| `scripts/` | The project's own checks and the CI targets |
| `tools/` | Everything that names the team's tools |
| `signoff/` | Sign-off configuration, the settings that every layout shares, the specification's locked limits, and the open items in `pending` |
| `doc/` | Specification, interface, integration guide, design review and the committed spare inventories of 2.1 and 2.0 |
| `runs/` | Table of runs, a record of each run that decided something, the recorded sign-off figures and the layout picture |
