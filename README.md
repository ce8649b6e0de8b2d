# Achinsk-OQ

Achinsk-OQ is the egress output-queue buffer manager of one 200GbE slice of a
12.8 Tb/s switch. Four fabric lanes feed per-lane skid buffers and a two-clock
front buffer of four 128x64 register files. A drain assembles 512-bit cells and
writes one every other buffer_clk cycle into the chip's shared packet memory.
Eight linked-list class queues, kept in a 2048x39 link memory with a 2048x39
free-cell FIFO beside it, feed a deficit round-robin scheduler that hands
descriptors to the egress MAC. STATUS reports a double and a corrected (single)
ECC error, and software clears either flag by writing 1 to it. The block is one
flat level, `achinsk_oq`, in ASAP7, with 54,335 cells of logic, 1,020 spare
cells in 15 islands and six SRAM macros on a 116.10 x 232.20 um die, in three
modes (func, shift, capture) at the slow and fast corners.

One layout is sold in two speed grades, binned at test. They differ only in
the period of buffer_clk; fabric_clk stays at 1.25 GHz and everything else is
the specification's.

| Grade | buffer_clk | Throughput in and out | Power at the workload, SS |
|---|---|---|---|
| 1000 | 1.0 GHz | at least 256.0 Gb/s | at most 67 mW |
| 1100 | 1.1 GHz (0.909 ns) | at least 281.6 Gb/s | at most 73.7 mW |

<img src="runs/layout.png" alt="Routed layout of Achinsk-OQ" width="200">

The picture is the routed layout of release 3.1 (run J1), with the spare-cell
islands framed in white. `make layout-picture` renders it.

**Status: release 3.1, signed off at both grades with the release bars.**
`make signoff SIGNOFF_ARGS=--release` at commit 87a6abd, from a clean checkout
into an empty build folder, built the block once and judged it at both grades
side by side: SIGNOFF PASS with 30 checks passed in `signoff/achinsk_oq.toml`
(grade 1000) and in `signoff/achinsk_oq_1100.toml` (grade 1100), the record
check comparing every figure with `runs/signoff.csv`, and every one of the
project's own checks passed, with the clock measurement and the controller
simulation at each grade's period (run S25). The routed DEF is that of the
recording run S24 at commit a935862 byte for byte (layout J1), whose figures
`runs/signoff.csv` holds (commit b839a27).

Release 3.1 mends four defects of release 3.0 in the RTL. A CLASS_ENABLE
write could give one grant that followed neither the old nor the new mask, an
ERROR_INJECT write taken in the cycle of the armed injection lost its arm, a
target-domain reset changed the held read data of a ring access under the ring
node's sample, and a setting write sent while the buffer domain was held in
reset was acknowledged and lost. A ring request for a domain in reset now
waits in the ring node until the domain leaves reset (interface
specification, section Packet timing, rule 6). Each defect has a rule test in
`tb/oq_rules_tb.sv` that failed before the mend (`make rules-bench`, run J1's
record), and a fifth test holds the ring's response times to packet timing
rules 5 and 6. The block was laid out again from the RTL with the flow
unchanged (run J1).

What stays open:

- Synchronizer MTBF at SS. From the flop's measured settling constants (run
  M1), the two-flop synchronizers into the fabric domain have an MTBF of about
  9 days (the read pointer) to a few years at SS and 100 C, at both grades,
  and grade 1100 divides the buffer domain's by about 70 (the write pointer's
  from 244 to 3.5 years). At TT every MTBF exceeds 1e5 years but that of the
  buffer controller's `scan_en` synchronizer at grade 1100, which changes
  only in test. The requirements
  set no MTBF and no synchronizer was changed; a third flop would add about
  1e14 to each at SS for one cycle of crossing latency (specification, section
  Speed grades).
- Grade 1100's bench runs with buffer_clk at 908 ps. The locked bench times
  half periods on a 1 ps grid, so at 0.909 ns it runs at 910 ps and reads
  281.3 Gb/s; at 908 ps it reads 281.9 Gb/s, 0.1% above the rate at 909 ps
  (512 bit / 1.818 ns = 281.6 Gb/s), and the power of grade 1100 is that of
  908 ps.
- The STATUS flag assertions cannot join sign-off's bench, whose design check
  refuses a bench file that binds into the design. They run with the bench
  and are proved by k-induction as the project's own checks. No bench run puts
  a double error in the cycle of a clear, so double seen's rule is judged by
  the proof alone, and the proofs do not cover the wiring between the modules.
- At grade 1100 the worst macro read has +72.5 ps *(estimate, typical-only
  view)*, which holds if the link memory reads within 1.43 times its typical
  time at SS. Binning must use a functional pattern through the memories at
  0.909 ns (integration guide, section Open items).
- The release layout has 124 more cells than the first routed layout at
  grade 1100 (55,355 in J1 against 55,231 in H4), nearly all buffers and hold
  buffers; where they went was not traced.
- The rule tests of release 3.1 have known weaknesses. They read internal
  nets to time their trials, so a renamed instance breaks their build. The
  mask test models DRR with 64-byte cells only, keeps `dq_ready` high, covers
  only the 0x48 to 0x60 change, and does not test that a quantum addition
  follows one mask. The injection test checks only the arm read-back for the
  free memory. The held-data test runs without delays, so it tells 0 from the
  value but cannot show mixed bits. Each test meets its case at fixed clock
  offsets, with no other ring traffic and no random seeds. The response
  timing test judges whole ring cycles, takes a reset port's rise as ending
  the reset one domain edge later when it comes within 0.1 ns of that edge,
  accepts the outcomes that the interface leaves free, sends ERROR_INJECT
  only well inside a reset, and checks neither rule 4 nor ring resets. A
  link-memory injection armed during a buffer reset cannot show as an ECC
  event, because the first link word written after the reset is never read,
  so that case is judged by the arm bit alone.
- The locked bench fails a ring response that comes later than 11 ring
  cycles after the take-off, which does not allow for a request held while
  its target domain is in reset (rule 6). No locked run sends one into a held
  reset long enough to meet that check, and none failed it.
- Line coverage misses the fabric bank's access in reset
  (`oq_fabric_registers.sv` lines 38 to 40, 99.57% of lines and 99.69% of
  branches), which a LANE_BEATS request reaches only when launched in the few
  ring cycles before the node sees a fabric reset.
- Unused spares are not tested; the four surviving mutants of the default
  draw (20, 29, 103, 105) get no new test, since the bench is locked and 105
  is argued to be unobservable; the
  undecided whole-top check of 1.1 against 1.0, and the estimates that rest on
  the macros' typical-only views, stand as before (specification, section
  Known weaknesses).

## Releases

Release 3.1 is the current one, at commit 87a6abd (section Status above).
Each release rebuilds from its own commit: check the commit out into a clean
folder, link `build/` to an empty folder, and run `make signoff`.

**Release 1.0, commit 32ba3d5.** The first release: the block as the
specification describes it, laid out flat in ASAP7 with every flop and macro
clock pin clocked on every edge. It dissipated 74.38 mW at the workload. At
its commit `make signoff` builds and judges it (runs S5 and S6).

**Release 1.1, commit 03cb626.** A new RTL freeze that gates the clocks of the
macro ports and of the skids' data registers by their load conditions. It was
synthesized and laid out again from the floorplan and outline of 1.0, since
the clock trees are rebuilt through the new gates, and came to 57.06 mW. At
its commit `make signoff` builds and judges it (runs S8 and S9).

**Release 1.2, commit e0a35f1.** FREE_MIN, a low watermark of the
free-pointer count at ring offset 0x39, added by an all-layer ECO on the
routed database of 1.1. The ECO added 102 cells (83 of logic and 19 hold
buffers) and moved no cell of 1.1. Its RTL and bench changes were patches on
copies of the 1.1 sources, so `rtl/` and `tb/` stayed those of 1.1. At its
commit `make signoff` builds 1.1 from the RTL, makes the ECO on it and judges
the ECO layout against the 1.1 DEF (runs S10 to S12).

**Release 2.0, commit a682117.** A new base. FREE_MIN is in the RTL and the
bench (byte for byte the patched sources of 1.2), and 15 islands of spare
cells, 1,020 cells in all, are placed among the logic so that a later fix can
be made in the metal layers alone. The routed block has 53,721 cells of logic
beside the spares. At its commit `make signoff` builds and judges it (runs S14
to S16).

**Release 2.1, commit 862af18.** STATUS gains bit 1, single seen, and its bits
[1:0] clear on a write of 1. The change was made on the routed layout of 2.0
as a metal-only ECO from 14 spare cells of one island, with every cell, place
and filler of 2.0 kept and seven masks changed (M1 to M4 and V1 to V3). Its
RTL and bench changes were patches on copies of the 2.0 sources. At its commit
`make signoff` builds 2.0 from the RTL, makes the change on it and judges the
changed layout, and `make signoff-base` judges 2.0 alone (runs S19 and S20).
`make eco` alone stops there from a clean checkout for want of the base's
spare inventory, which commit a29089a adds as a prerequisite of the change
stage.

**Release 3.0, commit 73ccd4e.** A new base. The STATUS change of release 2.1 is in the RTL
(bit 1, single seen, and write-one-to-clear bits [1:0]), with assertions at the
flag registers that see the cycle of a clear, run with the bench and proved by
k-induction. No mutant of sign-off's default draw lies in the STATUS logic;
the draw with seed 3 puts one there (`status_write` stuck at 1), which the
bench's `ring_reset` run catches (run B3). The layout is closed once at grade
1100 and judged at both
grades. No RTL change was needed for grade 1100: the flow's repair closed the
adders that stood within 5% of the period at placement. Three layout changes
came from the checks: the spare islands are placed for coverage, the
scan-enable tree's upper levels are driven harder, and the clock trees'
buffers are SLVT (specification, section Speed grades; design review K1 to
K12; runs H1 to H6). At its commit `make signoff` builds and judges it (runs S21 and S23).

The change files of both ECOs stay in `eco/` for reference, outside the build
and CI: `free_min.patch` and `free_min_bench.patch` run at commit e0a35f1
(release 1.2), and the `status_clear` script, patches and change list at
commit 862af18 (release 2.1), each with that commit's `make eco` stages and
its `signoff/achinsk_oq_eco.toml`. The current RTL already holds both
changes, so they apply to no later layout.


## Targets and results

The figures come from the clean-checkout sign-off S24 at commit a935862 and its
own checks, on the one routed layout J1, at each grade; the release run S25
repeated them. Release 3.0's (run S21, commit 5f1e8d1) follow in parentheses
where the figure is comparable.

| Target (specification) | Limit | Grade 1000 | Grade 1100 | Run |
|---|---|---|---|---|
| buffer_clk; fabric_clk, ring_clk, scan_clk | 1.0 or 0.909 ns; 0.8, 4.0, 10 ns | met in func, shift and capture at SS, TT and FF (sign-off slack, 63 of 63 items) | met likewise, 63 of 63 items | S24 |
| Worst setup slack, all modes and corners | at least 0 | +58.3 ps (3.0: +78.9 ps) | +54.4 ps (3.0: +34.1 ps) | S24 |
| Worst hold slack, all modes and corners | at least 0 | +7.8 ps at FF (3.0: +9.5 ps) | +7.8 ps | S24 |
| Worst path per clock, setup | at least 0 | fabric_clk +58.3, buffer_clk +145.4, ring_clk +1317.2, scan_clk +4054.2 ps (3.0: +78.9, +125.1, +1231.6, +3959.7) | fabric_clk +58.3, buffer_clk +54.4, ring_clk +1317.2, scan_clk +4054.2 ps | S24 |
| Worst path per clock, hold | at least 0 | fabric_clk +7.8, buffer_clk +9.1, ring_clk +14.2, scan_clk +7.8 ps (3.0: +12.2, +11.5, +15.1, +9.5) | the same | S24 |
| Shift-mode setup, SS | at least 0 | +122.0 ps (3.0: +127.3 ps) | +122.0 ps | S24 |
| Uncertainty, derates, port budgets, drivers and loads | as locked | sign-off sdc check, 32 of 32 items | 32 of 32 items | S24 |
| Clock slew at register pins, TT | at most 60 ps | 29.7 ps (3.0: 32.4 ps) | 29.7 ps | S24 |
| Insertion delay, pin through controller, SS, with OCV | at most 350 ps | 323.2 ps fabric, 290.2 ps buffer, with the constraints' derates (nominal 307.8, 276.4) | the same | own clock measurement, S24 |
| Skew per fast domain, SS, with OCV | at most 80 ps | 69.1 ps fabric, 62.6 ps buffer, late derate on the latest sink and early on the earliest (nominal 25.5, 28.1) | the same | own clock measurement, S24 |
| Static IR drop per rail | at most 3% | 1.58% VSS, 1.02% VDD (3.0: 1.52%, 1.02%) | 1.60% VSS, 1.06% VDD | S24 |
| Power at the workload, SS | at most 67 mW; 73.7 mW at grade 1100 | 57.82 mW (3.0: 58.12 mW) | 60.27 mW (3.0: 60.58 mW) | sign-off goals, S24 |
| Throughput in and out | 256.0 Gb/s; 281.6 Gb/s at grade 1100 | 256.0 and 256.0 Gb/s | 281.9 and 281.9 Gb/s, with the bench at 908 ps | bench workload in sign-off, S24 |
| SLVT share | at most 25% of cells | 1.1%, the 533 clock tree buffers (3.0: 629) | the same layout | own script, S24 |
| Die area and utilization at the floorplan | 26,958 um2 (116.10 x 232.20 um), 54% planned | 26,958 um2, 53.9% | the same layout | sign-off goals and own floorplan check, S24 |
| Planned size | about 50,000 instances | 54,335 cells of logic after routing, without fill (3.0: 55,097), and 1,020 spare cells, all unused | the same layout | S24 |
| Coverage of the RTL | 90% of lines and branches | 99.57% and 99.69% (3.0: 100% and 100%) | the same | S24 |
| Mutants of the RTL | 85% of all, 70% in control | 28 of 30, 18 of 20 (3.0: 19 of 20) | the same | S24 |
| DRC, LVS, routing | no marker | passed | passed | S24 |
| Gate simulation, synthesized and routed netlists | every run from four starts | 24 of 24 | 24 of 24 | S24 |
| Equivalence, layout against the RTL and its synthesis | every register, output and macro input | equiv 6 of 6, rtl 6 of 6 | the same | S24 |
| Scan shift, four-state reset, random start | every chain, no unknown control output, 8 seeds | 16 of 16, 10 of 10, 8 of 8 | the same layout | own checks, S24 |
| Controller simulation at the grade's periods | two full-width capture pulses one period apart, no runt | 97 of 97 | 97 of 97, capture pulses 454 ps high | own check, S24 |
| Floorplan and scan, shift cuts, spare coverage | as the specification gives them | 48 of 48, 4 of 4 cuts, 6 of 6 (42.0, 39.0, 16.0 um) | the same layout | own checks, S24 |
| STATUS flags in the cycle of a clear | an error in that cycle wins | bench with the flag assertions 14 of 14 runs, proofs 2 of 2 | the same | own checks, S24 |
| Rules of the grant mask, the injection arm, the held read data and requests in reset | as the specification and interface give them | five rule tests, 10 of 10 runs at 1.0 and 0.909 ns, and 5 of 5 cases; the four rule tests failed on the RTL before the mend, and each case fails its own test | the same | own checks, S25 |
| Hand-off views read back | every view | 6 SDC (3 per grade), LEF, GDS, 3 Liberty and the spare inventory passed | the same | own check, S24 |

The power splits by class in the integration guide (section Power). Figures
that rest on the macros' typical-only views (paths at an SRAM, the macro power
and the IR drop) are estimates. The run names are those of `runs/runs.rst`,
where each run has its row and, where it decided something, a record.

What each change of release 3.0 cost, against release 2.1 at grade 1000:
the STATUS change, now in the RTL, is one flop and its clear logic (2.1 made
it from 14 spare cells), and is not separable at synthesis from the change of
period (38,678 cells at synthesis against 38,726 for 2.0). Closing the layout
at 909 ps, with the spare islands placed for coverage and the scan-enable
tree's upper levels on BUFx12f, gave 55,097 cells of logic against 53,721
(+1,376, nearly all buffers and hold buffers), and the SLVT clock trees cost
1.2 mW at the workload (5.47 mW for the trees and gates against 4.27 mW in
2.0); the workload power rose from 56.76 to 58.12 mW.

## Spare cells

The plan is the specification's section Spare cells, and its review is P1 to
P12 of the design review. `flow/spares.tcl` places the islands after global
placement, and `make views` writes the inventory. `scripts/spare_rule.py`
holds the one rule that tells a used spare from an unused one, which the
inventory, the coverage check and the floorplan and scan check read.
`doc/achinsk_oq_spares.csv` holds the inventory of the 3.1 layout, all 1,020
spares unused, and sign-off's rebuilt check holds it equal to the one that the
build writes.

| Spare figure | Plan | Result | Run |
|---|---|---|---|
| Islands | 15: 7 fabric, 7 buffer, 1 ring | 15 | J1 |
| Cells in each island | 60 spares and 8 holding ties | 68 (6 scan flops, 54 gates, buffers, hold buffers and ties) | J1 |
| Spare cells | 1,020 | 1,020, all unused | J1 |
| Spare area | about 1 to 2% of the standard-cell area | 112.0 um2 | J1 |
| Coverage: longest distance from a register to a spare flop of its domain | at most 60 um | 42.0 um fabric, 39.0 um buffer, 16.0 um ring | own check, S24 |

## Using the repository

The block needs the installed tools that `tools/README.rst` lists (synthesis,
place and route, simulation and equivalence, with their versions), OpenROAD,
Yosys with SymbiYosys, Verilator and KLayout, and the machine's `signoff`
command, which is the project's sign-off: only its SIGNOFF PASS signs the
block off. The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7` at run
time. Make `build/` a link to a folder outside the checkout. A stage is redone
only when the content of its inputs changes, and each stage saves its
database and a DEF.

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: bench, coverage and mutants in sign-off at grade 1000, the bench's failing case, its runs from random power-up states with their cases, the STATUS flag proofs with their cases and the flag checks' bench case, the rule tests with their cases, and grade 1100's bench against its throughput goals, beside the flow through placement at grade 1100, the floorplan, scan, spare and shift-mode hold cut checks with their cases, the equivalence check of the netlist, the early sign-off of the placed design at both grades and the clock controller simulation at both grades |
| `make place`, `make route`, `make finish`, `make views` | The flow stage by stage into `build/achinsk_oq/`, closed at grade 1100 (`BUFFER_PERIOD_PS=909`), the GDS, and the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode and grade, spare inventory) |
| `make signoff` | The layout from the RTL, its GDS, views and pictures, then both grades side by side: the project's own checks (with clock measurement and the controller simulation at each grade's period) and the whole sign-off run of `signoff/achinsk_oq.toml` (grade 1000) and `signoff/achinsk_oq_1100.toml` (grade 1100), with the views' read-back beside them; `SIGNOFF_ARGS=--record` or `--release` goes to both sign-off runs |
| `make signoff-layout SIGNOFF_GRADE=1000` or `1100` | One grade alone on the built layout |
| `make status-flags`, `make status-flags-proof` | The bench with the STATUS flag assertions bound at the flag registers, and their proof by k-induction, with `-case` targets |
| `make rules-bench`, `make rules-bench-case` | The rule tests of the grant mask, the injection arm, the held read data and requests in reset at both grades' buffer_clk periods, and each test on the RTL with its defect restored from `tests/cases/` |
| `make spare-inventory`, `make spare-coverage`, `make spare-rule-case` | The spare inventory of a stage and the coverage check, with their cases |
| `make eco ECO_CHANGE=...` | A change script run on the routed database into `build/achinsk_oq_eco/`, routed and extracted; `ECO_KEEP_FILL=1` (the default) for a metal-only change, whose nets are routed between the base's wires and spliced in. There is no default change |
| `make equiv-releases` | The proof of the 1.1 RTL against the 1.0 RTL in functional mode (run Q1), with `-case` |
| `make views-check`, `make occ-record`, `make shift-cuts`, `make random-start` | Single own checks; each has a `-case` target that shows it failing on a bad input from `tests/cases/` |
| `make power-split`, `make power-steady` | The power of a sign-off run split by class and unit, and the power check over the workload's steady window |

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; macros, clock gates and synchronizers behind `oq_*` wrappers |
| `sim/` | Simulation models of both macro kinds and of the kit cells that the wrappers use |
| `tb/` | Reference model and top-level bench (locked), the STATUS flag checks, the rule tests, and the clock controller, scan shift and reset benches |
| `formal/` | The STATUS flag proofs |
| `constraints/` | SDC by mode, arranged by clock and interface; `BUFFER_PERIOD_PS` sets the grade |
| `flow/` | The layout flow in Tcl, one file per stage, the spare stage and inventory, and the ECO stages |
| `scripts/` | The project's own checks, the grade path reports and the CI targets |
| `tools/` | Everything that names the team's tools |
| `signoff/` | Sign-off configuration of each grade, the settings that both share, the specification's locked limits, and the open items in `pending` |
| `doc/` | Specification, interface, integration guide, design review and the committed spare inventory |
| `eco/` | The change files of the release 1.2 and 2.1 ECOs, kept for reference and run at their own commits |
| `runs/` | Table of runs, a record of each run that decided something, the recorded sign-off figures and the layout picture |
