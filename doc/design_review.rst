=============
Design review
=============

The plan of Achinsk-OQ was reviewed before any design work by reviewers who
had only the requirements and the plan. Each finding below was worked through
as a concrete case, and the plan was then fixed. R1 to R15 come from that
review. S1 to S3 come from a second review of the refined reset, error and
settings rules, and each of them held for the plan. G1 to G9 come from a
review of the clock gating of release 1.1, by a reviewer who had only the
requirements and the plan with its new clock-gating section. E1 to E12 come
from a review of the release 1.2 ECO, by a reviewer who had only the
requirements of the change and the plan with its new ECO section, and who
tried the placement steps on a few rows of the kit. P1 to P12 come from a
review of the spare cells of release 2.0, by a reviewer who had only the
requirements of the change and the plan with its new section on spare cells.
T1 to T13 come from a review of the release 2.1 change, by a reviewer who had
only the requirements and the plan with its new section on the change. K1 to
K12 come from a review of the two speed grades of release 3.0, by a reviewer
who had only the requirements of the grades and the plan with its new section
on speed grades.

The last column names the testbench runs by their ``+test`` names, or the
check that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 5 39 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by (run names)
   * - R1
     - One class of 64-byte cells at quantum 256. The quantum was added in a
       write cycle, which then made no grant, so four cells left every ten
       cycles (204.8 Gb/s). Quantum 64 gave 128 Gb/s and eight classes
       248 Gb/s.
     - high
     - Quanta are added in the read cycle between two grants. A quantum of at
       least 64 makes a class eligible by the next write cycle.
     - ``workload``, ``drr``
   * - R2
     - A class holds A and B, B the tail. Granting A moved B up and read B's
       link word although B was the tail. B was granted in the next write
       cycle while C was enqueued, the stale word became the head, C was lost
       and a wrong pointer reached the MAC. An enqueue that met a dequeue on a
       one-cell class also left the class without a head.
     - high
     - A refill read is made only when the class keeps two or more cells after
       the move. An enqueue into a class with fewer than two cells after a
       dequeue in the same cycle writes the head or second register directly.
     - ``queue_corners``, ``random``
   * - R3
     - In capture, each controller's scan_clk gate was enabled through a
       scan_clk synchronizer. The ring domain's capture pulse also clocked
       both fast domains, and on leaving capture the fast chains shifted two
       bits fewer than the ring chains.
     - high
     - The scan_clk gate takes ``test_mode`` and ``scan_en`` directly, and
       the tester changes ``scan_en`` only while scan_clk is low. The PLL gate
       opens for two cycles only after the synchronized fall of ``scan_en``.
     - clock-controller simulation (``make occ-sim``), and the test-mode
       part of ``ring_reset``, which checks every output edge against the
       clock its domain must take in shift and capture
   * - R4
     - A fabric reset with write pointer 37 and read pointer 30. The Gray
       write pointer jumped to 0 while the buffer side still sampled it, a
       mixed sample read as 63, and 26 stale cells reached packet memory and
       the MAC. A buffer reset gave the mirror case.
     - high
     - Either reset clears both halves of the cell queue, with their pointer
       synchronizers, and the slot state. S1 refines the sequence.
     - ``fabric_reset``, ``buffer_reset``
   * - R5
     - A buffer reset while the MAC held pointers 100 to 139. Their late
       releases entered the FIFO while the never-used counter handed out 100
       to 139 again, so two cells shared an address and 2,088 pointers were
       free.
     - high
     - The MAC's descriptor and release state is reset with
       ``buffer_rst_n``, as an integration rule. A release that would make
       more than 2048 pointers free is dropped and counted.
     - ``buffer_reset``
   * - R6
     - Releases have no ready signal, and the free memory took one write
       every other cycle. 144 back-to-back releases overflowed the eight-entry
       staging queue and lost 64 pointers for good. After 32 such bursts no
       pointer was left.
     - high
     - A free word holds two pointers, so the free list keeps up with a
       release in every cycle.
     - ``pointers``
   * - R7
     - A counter read had to leave the node one ring cycle after the request,
       but the snapshot handshake into buffer_clk and back takes two to three
       ring cycles. The response carried the previous read's value.
     - high
     - Requests for the node are taken off the ring and answered in the first
       empty slot once the value is ready. The master keeps one request to
       the node in flight, and a write acknowledge waits for the buffer
       domain.
     - ``ring_regs``
   * - R8
     - A 14 um channel and 40.7 um of pointer macros put the link memory's
       west face at x = 55 um of a 110 um core, where the front-buffer column
       was drawn. The buffer-domain logic had no room.
     - high
     - The front-buffer column sits just east of the keep-out (x about 32 to
       40 um). The column widths are derived in the specification, and the
       space above and below the pointer macros is used.
     - floorplan check, first placement's congestion map and picture
   * - R9
     - The kit's 2048x39 model ORs a write into the old word and starts
       unknown. A reused pointer's link word written with 5 and then 10 read
       back as 15, with a false ECC error.
     - medium
     - The project writes its own model of both macro kinds from their Liberty
       files.
     - ``pointers``, ``random``
   * - R10
     - Both pointer macros faced west, so the free memory's pins faced the
       link memory's blocked back, with no rows for its logic or hold buffers.
     - medium
     - The free memory is mirrored to face east into the channel, which holds
       the free list and the release staging.
     - floorplan check
   * - R11
     - About 8,180 flops at 0.29 um2 and 42,000 logic cells of at least
       0.044 um2 do not fit the 4,600 um2 of cells first planned.
     - medium
     - 5,700 um2 of cells and a 114 x 228 um core are carried until the first
       synthesis.
     - floorplan check (utilization)
   * - R12
     - SKID_DEPTH was to be set from the synthesized count, but about 4,700
       instances (tree, scan-shift and macro hold buffers) come after
       synthesis.
     - medium
     - The block is counted at synthesis and at first placement, and the
       depth is set with the measured growth counted.
     - cell counts in the runs table and the size plan
   * - R13
     - A beat sent in the first cycle after ``fabric_rst_n`` rose fell inside
       the reset synchronizer, and the lane lost a credit.
     - medium
     - The block returns SKID_DEPTH credits per lane after its reset ends,
       and the sender starts from none.
     - ``fabric_reset``
   * - R14
     - A double-bit error in a free word handed out a wrong pointer.
     - medium
     - A free word with a double-bit error has its pointers dropped and
       counted. A link word with one stops its class until a buffer reset.
     - ``ecc``
   * - R15
     - A disabled class that still held cells gained a quantum at every
       addition, without bound.
     - low
     - A disabled class gets no quanta and keeps its deficit.
     - ``drr``
   * - S1
     - ``fabric_rst_n`` alone reset the buffer half of the cell queue by an
       asynchronous assertion into synchronously reset registers while the
       drain ran. For one cycle the read pointer and the synchronized write
       pointer could differ, and a stale slot was drained as a false cell.
       The arbiter side had the mirror case.
     - high
     - Each side's front-path reset is synchronized into that side's clock. Each
       side first blocks its handshake, and clears its pointer half only
       while it sees the other side blocked.
     - ``fabric_reset``, ``buffer_reset``, and the sign-off crossing check,
       which holds each raw reset port to reset synchronizers alone in
       functional mode
   * - S2
     - A class stopped by a double-bit link error kept taking cells until it
       held all 2,048 pointers. Because it stayed eligible, it could also
       keep the quanta from being added and starve the other classes.
     - high
     - The drain discards and counts a stopped class's cells before a pointer
       is attached, and a stopped class is treated as disabled for
       eligibility and quanta.
     - ``ecc``
   * - S3
     - The settings in force after a buffer reset were undefined and could
       differ from what the ring read back.
     - medium
     - Settings live only in the buffer domain, a buffer reset returns them to
       their defaults, and a ring read returns the values in force through
       the snapshot handshake.
     - ``buffer_reset``, ``ring_regs``
   * - G1
     - In shift, ``scan_en`` is held at 1 by case analysis. An OpenSTA test
       netlist with one gate and one flop showed the flop's data pin
       unconstrained with the gate's SE held at 1, so about 5,460 skid flops
       and the ten macro clock pins would lose their shift hold checks in
       the flow.
     - high
     - The flow's own mode leaves ``test_mode`` and ``scan_en`` free, as in
       1.0, so every scan path is timed and repaired at the functional clocks
       through open gates. Sign-off times the gated registers in the shift
       mode itself.
     - sign-off slack and clocks in shift (runs S7 and S8), scan shift
       simulation through all 16 chains
   * - G2
     - The plan listed the beat index among the gated input register's bits.
       If the counter with the reset were behind the gate, a reset between a
       cell's two beats with the lane idle would leave it at 1, and every
       later cell of that lane would be assembled from two different cells.
     - low (wording)
     - Only the input register's copy of the beat index is gated. The counter
       (``next_beat``) keeps its reset and its ungated clock. The plan says so.
     - ``fabric_reset``, ``random``
   * - G3
     - The plan left the copying of gates undecided. Because the skid flops
       lie bit by bit, a cluster of nearby flops holds all five groups of a
       lane, and one uncopied ``ICGx1`` cannot drive 273 flops without a
       buffered branch, which is one more level.
     - medium
     - Each group is split by its own registers into parts of at most 28 (17 at
       the planned depth) before the tree is built, with an ``ICGx4`` copy at
       each part's centre, 320 in all. Their idle power (about 0.4 mW) is in
       the estimate. The tree builder's own handling, with the gates
       uncopied, gave 420 to 442 ps of latency (run G1).
     - runs G1 to G3, own clock measurement
   * - G4
     - The RTL's ``ICGx1`` at a macro clock pin (25 fF) takes 143 ps at SS
       against 66 ps for the ``BUFx4`` of 1.0, which is far more than the
       14.2 ps of fabric insertion margin.
     - medium
     - Each memory gate is sized to ``ICGx8DC`` (39 ps) when it is hung on the
       tree. Run G2 with ``ICGx1`` put the macro pins at 481 to 507 ps at the
       clock tree stage, and ``ICGx8DC`` on the same tree at 329 to 356 ps.
     - runs G2 and G3, own clock measurement
   * - G5
     - The macro model makes read data unknown after an edge without a read.
       Behind a gate there is no such edge, so the old data stay, and no run
       would show logic that used read data one cycle late.
     - medium
     - Each memory gate takes exactly the net of the macro's own enable pin.
       The logic that takes read data is unchanged from 1.0, whose runs had
       the unknown data. No run of 1.1 can show such a fault.
     - none; listed under known weaknesses
   * - G6
     - Nothing checks that the gates change no function. The equivalence
       check compares the 1.1 netlist with the 1.1 RTL only.
     - medium
     - Every gated register keeps its hold multiplexer, so a closed gate
       removes only edges at which it would have held. The input registers
       are the one group that now holds stale data while the lane is idle,
       and an entry takes them only in the cycle after a beat, which the
       entry's own condition (``input_valid``) requires.
     - the twelve testbench runs, unchanged, and the mutants of the gate
       enables; ``make equiv-releases`` proves the 1.1 RTL equal to the 1.0
       RTL in functional mode, with the memory wrappers compared at their
       pins and the clock gates read as enables, in two checks (the tops with
       the skids boxed, and the skid alone), while a single check of the
       whole top stays undecided (run Q1)
   * - G7
     - The plan did not say whether 1.1 is an ECO on the frozen 1.0 database
       or a new freeze.
     - medium
     - 1.1 is a new RTL freeze, synthesized and laid out again on the same
       floorplan. Release 1.0 stays buildable from its own commit.
     - ``make signoff`` from a clean checkout (run S8)
   * - G8
     - The plan counted four entries, but SKID_DEPTH may be 2 to 6.
     - low
     - The rule is stated for any depth, 4 x (SKID_DEPTH + 1) gates, and the
       RTL builds the gates in a loop over the depth.
     - only the planned depth of 4 is built
   * - G9
     - The free memory's duty of 0.21 holds only while the never-used pointers
       last (the first 2,048 cells), and the drain's output register loads
       every other cycle, not nearly every cycle.
     - low
     - The estimate is corrected to about 61 mW with the copies' power.
     - sign-off power over the whole run and over the steady window
   * - E1
     - Start cells were locked only for the first legalization, and fill was
       put back before timing repair. A repair buffer then could not be
       legalized among the filler cells (DPL-0038), or, with fill out and start
       cells only dont_touch, it moved two start cells aside.
     - high
     - Fill is taken out once, at the start. Every legalization, including
       the one after repair, runs with every start cell locked. Fill is put
       back once, after the last legalization.
     - sign-off frozen check (cells_moved 0), runs W1 to W4
   * - E2
     - Filler placement after the fill was put back placed a second filler on
       each restored one in one build of the router, and the fill allowance of
       30 was not derived from the fill cells in use.
     - low
     - Filler placement only fills sites left free, under its own prefix. The
       fill is derived from the two-site fillers of 1.1 that a new cell can
       cut (52 in run W4). Sign-off's frozen check counts no fill, so the
       limit on ``cells_added`` holds the logic and repair alone.
     - placement check in the ECO stage and in sign-off, cells_added goal
   * - E3
     - The plan did not say what ``read_data`` takes on a write to 0x39, and
       whether the old read logic is exactly 0 there in every case.
     - medium
     - ``read_data`` loads the selected register on every access, a write
       included, in 1.1 and in the patched RTL. The read select is the taken
       access to 0x39 outside reset, and the OR is exact. The plan states it.
     - sign-off equiv (against the synthesized patched RTL) and rtl
   * - E4
     - The scan-enable leaves beside the count registers drive 31 or 32 flops,
       so 12 more broke the limit of 32 (38 on one leaf in a trial). The plan
       also promised one or two sinks for each clock leaf.
     - medium
     - A new scan-enable buffer, fed from the trunk net of the count
       registers' leaf buffer, drives the 12 new registers. The plan states
       the clock leaves' real gain.
     - floorplan and scan check (scan enable), scan shift simulation
   * - E5
     - New cells that connect only to new cells have no placed neighbour to be
       centred on.
     - medium
     - Every new cell starts at a count register and settles in 20 rounds.
       The taps and the read ORs are held beside their registers.
     - ECO stage log, sign-off timing
   * - E6
     - The incremental global route was started after the edits, so it would
       see no changed nets.
     - medium
     - The incremental session starts before the first edit.
     - sign-off routing check
   * - E7
     - Each count register gains two pins and a wire, about 10 ps on the
       worst buffer_clk path of 1.1, and nothing repairs after extraction.
     - medium
     - Each count register is tapped by one buffer beside it. The stage
       reports every mode after extraction, and the run records give the
       worst paths before and after.
     - sign-off timing at SS and FF in every mode, run records
   * - E8
     - The reset branch would gain 13 pins under dont_touch, and the plan
       counted two select nets, not three.
     - low
     - The reset reaches the new cells through one new buffer, from a branch
       of the reset's own polarity. The estimate counts three select nets.
     - sign-off electrical and equiv checks
   * - E9
     - The restart reads the held request of the ring domain, so the FREE_MIN
       registers are new ends of a crossing.
     - low
     - They are registers of the buffer-domain register block, whose D pins
       the crossing constraints already bound by name, and the qualified
       crossing of the held request names no end.
     - sign-off crossings check
   * - E10
     - A read of FREE_MIN in flight at a buffer reset can return 0, which
       otherwise means that the pool ran dry.
     - low
     - The interface specification says so in the row of the restart and
       the buffer reset.
     - bench: buffer reset alone in mid-traffic
   * - E11
     - ``except = ["FILLER_*"]`` would also pass a filler removed away from
       the new cells.
     - low
     - The ECO script puts back every filler that no new cell overlaps, and
       the run records count those removed against the new cells' sites.
       Sign-off's frozen check turned out not to count fill among the start
       cells, so the table lists no exception.
     - ECO stage log, run records (W4)
   * - E12
     - The limit of 300 rerouted nets had no derivation.
     - low
     - The plan derives it from the changed start nets, the new nets and the
       neighbours that detailed routing moves, as an estimate.
     - frozen figures of the sign-off run
   * - P1
     - The first island mix (46 spares) could not take the 1.2 change in two
       islands as the plan claimed: two islands held 2 majority gates against
       12, 2 AO21 against 12 and no AOI221, OR, AND4 or NOR3, a lower bound of
       114 gate cells against 76.
     - high
     - The mix gains AND2, OR2, a third AO21, a second AO22 and MAJ, and two
       more BUFx2 (60 spares an island). The plan states the capacity from
       the kinds: about 3 flops and 20 gates an island, and three or four
       islands or an all-layer ECO for a change of 1.2's size.
     - spare stage report, inventory
   * - P2
     - Four hold buffers an island mend about 2.5 new flops at 1.2's rate of
       1.6 hold buffers a flop, and the new scan links need them too.
     - high
     - Eight hold buffers an island (4 HB1xp67, 4 HB2xp67), and the plan
       counts scan links among their uses.
     - spare stage report, inventory
   * - P3
     - A 60 um connection driven by a BUFx4 takes at least 39 ps at SS, and a
       gate put into a path needs a wire out and back, at least 49 ps against
       the 47.9 ps setup margin of 1.2. A quarter of the die height is 58 um.
     - high
     - The plan keeps 60 um as a coverage figure, drops the timing claim, and
       states that a fix on a path with less than about 50 ps of slack needs
       an island within about 20 um or an all-layer change.
     - spare coverage check (CI at placement, sign-off after routing)
   * - P4
     - Centroid anchors might put every buffer-domain island west of the
       pointer macros, leaving the channel registers over 100 um from a spare
       flop, and the plan had no failing case for the coverage script.
     - medium
     - Anchors are registers, and the drain and queue islands land in the
       channel (x = 104 to 112 um). The coverage check runs in CI at placement
       and in sign-off, and a case without the skid islands must fail it.
     - spare coverage check and its case
   * - P5
     - Moving a spare flop's SE onto a scan-enable leaf of 32 flops breaks the
       limit of 32, and a metal-only change cannot add a buffer.
     - medium
     - One BUFx2 of the island drives the used flops' SE from the net that
       feeds the nearest leaf buffer, as the 1.2 change did with a new buffer.
     - plan (metal-only steps)
   * - P6
     - Three spare flops put into one chain link make that chain three flops
       longer than the shortest of its domain, against a spread of two.
     - medium
     - A change of more than two flops shares them over the domain's chains.
     - floorplan and scan check of the change
   * - P7
     - The project's scan checks did not say how 90 unchained spare scan flops
       with tied inputs are counted.
     - medium
     - The floorplan and scan check counts spare flops apart and requires D,
       SE and SI on a low tie and no chain position.
     - floorplan and scan check (spare flops)
   * - P8
     - A used spare keeps its spare name, which the crossing constraints,
       selecting registers by name, do not match.
     - medium
     - The change names the used flops in the constraints (which are not
       frozen). Renaming would count as a removed and an added cell.
     - plan (metal-only steps)
   * - P9
     - The kept ECO stage repairs and refills, which would add or move cells in
       a metal-only change.
     - medium
     - With ECO_KEEP_FILL = 1 the stage keeps every filler and runs no repair,
       and the change lifts dont_touch only where it rewires.
     - ECO stage script
   * - P10
     - The ring domain has no clock controller, so "the controller's output"
       named no net for its island.
     - low
     - The plan names each domain's clock source, ``u_ring_clock_mux`` for the
       ring domain.
     - spare coverage check (domains)
   * - P11
     - The plan did not say what a metal-only change cannot do.
     - low
     - It lists them: clock gates, synchronizers, sizing or new cells, ports,
       macro pins, chain ends, and more spares than the islands hold.
     - plan
   * - P12
     - The 0.3 mW of clock power had no derivation and disagreed with the
       plan's own figure per flop (about 0.1 mW), and no leakage was given.
     - low
     - The plan derives about 0.1 mW, and the run records the measured
       leakage and clock power against 1.2.
     - power figures of the sign-off run
   * - T1
     - Nine existing nets that the change rewires besides the ten joined ones
       (the scan-enable leaf, the chain link, the two replaced terms and the
       holding tie nets) had no check of their layers. A net routed again whole
       from M5 would change a held mask, and a wire routed out of the scratch
       window, where no other net is held, could short.
     - high
     - The change script stops unless every existing net whose pins change
       lies within M1 to M4 in the base, and the scratch routing stops if a
       changed net leaves the window. Sign-off's frozen check holds M5 to M9
       and V4 to V9, and its DRC and LVS judge the splice.
     - change script, frozen, drc and lvs of the sign-off run
   * - T2
     - The nets of the change are found by structure, and a wrong pick (an
       AO32 that is not the access compare, a merged decode) would pass
       unseen.
     - high
     - The change script checks the structure of each pick (the compare's
       inverted inputs, the decode NAND of the read term of double seen), and
       sign-off's equivalence and RTL checks compare the changed netlist with
       the patched RTL, register by register.
     - equiv and rtl of the sign-off run, gate simulation
   * - T3
     - The plan gave no shift-mode figures, and the rewritten chain 12 was not
       said to be simulated.
     - high
     - The plan gives shift hold of the two new scan links, sign-off times all
       three modes at both corners, and the scan shift simulation reads the
       rewritten chain list through every chain.
     - slack of the sign-off run, scan shift simulation
   * - T4
     - The nets that feed the scan-enable leaf buffers reach M5 and M6, so
       tapping one, as the metal-only steps say, would change a held mask. The
       floorplan and scan check requires every spare flop's inputs to be tied.
     - medium
     - The island's BUFx2 joins the scan-enable leaf of the flop that follows
       the new one in the chain (M1 to M4). That leaf still drives 32 scan
       flops, and the new flop hangs on the BUFx2. The floorplan and scan
       check counts a used spare flop in the chain list as a scan flop.
     - floorplan and scan check of the change
   * - T5
     - The limit of 33 rerouted nets rested on a count of five tie nets that
       the plan did not derive, with no margin.
     - medium
     - The change script reports the nets that gain or lose a pin and the nets
       that it makes, and the limit is the script's count (19 and 14). A
       different mapping gets a new count in the plan.
     - change list, frozen figures
   * - T6
     - The crossing constraints change, so the base rebuilt at 2.1 might not
       be the layout of release 2.0.
     - medium
     - The base rebuilt with the new constraints was compared with the routed
       DEF of release 2.0, byte for byte (SHA-256 402b2426...acb0c5), and
       sign-off's frozen check compares the change with that rebuild.
     - run X1 (base comparison), frozen
   * - T7
     - The new endpoints of the held-request crossing might fail the crossing
       check, and a ring reset during a STATUS write was not stated.
     - medium
     - Both new D pins take the held request through gates qualified by the
       synchronized toggle, like every register of the bank. A ring request in
       flight at a ring reset is lost, and whether a write took effect is free,
       as the interface specification states for every write.
     - crossings of the sign-off run
   * - T8
     - The bench cannot see the buffer cycle in which a ring access is taken,
       so the rule that the error wins over a clear cannot be aimed at.
     - medium
     - The bench bounds each flag after a clear by the errors in the window in
       which the take can lie, as for FREE_MIN, and its failing case shows the
       new checks fail on the 2.0 RTL alone.
     - patched bench (ecc, ring_regs, buffer_reset, ring_reset),
       eco-bench-case
   * - T9
     - The plan's timing came from a trial before the plan, counted five gates
       where the offset reaches single seen through seven, and named a
       fallback island too far for the read path's margin.
     - medium
     - Run X1 with the final script records the extracted slack of every new
       path. The fallback keeps to the island (another mapping or its hold
       buffers); a path that still misses is a finding for an all-layer
       change, never an added cell.
     - run X1, slack of the sign-off run
   * - T10
     - The two inverters whose outputs lose their loads are not spares, and
       the structure check might name them.
     - low
     - They stay with open outputs, as the spares do. If the structure check
       names them, the entry lists them with this reason.
     - structure of the sign-off run
   * - T11
     - The coverage after the change was only expected, and the flop figure
       hides that the island has no NOR2, OR2 or OAI21 left.
     - low
     - The run records the measured coverage on the spares left and the kinds
       left in the island.
     - spare coverage check, run X1
   * - T12
     - The interface text said that no error is lost between a read and the
       clear that follows it, but an error between the read and the clear is
       cleared with the flag and shows only in the counter.
     - low
     - The interface specification states the rule for the cycle of the clear
       alone, and tells software to compare the counter where an error
       between the read and the clear matters.
     - interface specification
   * - T13
     - The choice of the reset net and the lifting of dont_touch were not
       stated.
     - low
     - Any inverter of the buffer reset's OR output gives the same signal in
       the same cycle, and the change script lifts dont_touch from the spares
       and nets that it rewires only.
     - equiv and rtl, four-state reset simulation
   * - K1
     - The list of endpoints within 5% was taken at placement with ideal
       clocks, so it missed the class counts of the queue manager, which the
       routed layout has at +32.1 ps, inside 5%, on a path whose latency of one
       cycle allows no pipeline stage.
     - high
     - The plan lists the endpoints of the routed layout too (12, in four
       kinds), and reads each worst path in full. The class count's path has
       4.5 ps of wire and 20.6 ps of skew, so its cause is the arithmetic of
       the one-cycle update, which the flow closes at 909 ps; no change is made
       to a path that meets with +32.1 ps.
     - grade 1100 sign-off slack, run S24; routed list, runs H4 and J1
   * - K2
     - Timing repair is not one of the fixes that the requirements allow, the
       front drop count spends 139 ps in repeaters at placement, and the SLVT
       share spent by repair is not given.
     - medium
     - The fix is the flow's target period, a setting of synthesis and repair,
       with no looser constraint or exception. Repair is barred from SLVT, and
       only the clock trees' 533 buffers are SLVT (1.1% of the cells). On the
       routed layout the drop count's wire is under 6 ps.
     - SLVT share own check; sign-off slack at both grades
   * - K3
     - The split of the period did not add up: with the OCV column counted, the
       rows came to 952 to 966 ps against 909 ps.
     - low
     - OCV is given as the part of the other columns that the derates take, and
       the rows without it add up to the period.
     - the split in section Speed grades, run J1
   * - K4
     - The plan said that every crossing of the buffer domain gets 91 ps
       tighter, which would give the fabric-to-buffer Gray pointers a bound of
       909 or 1000 ps, longer than the 800 ps fabric period.
     - medium
     - Each crossing keeps the period of its faster clock: fabric and buffer
       crossings stay at 800 ps in both grades, and only the ring and buffer
       crossings follow BUFFER_PERIOD_PS, as the constraints already had it.
     - sign-off sdc and crossings checks at both grades
   * - K5
     - The buffer controller's scan-enable synchronizer spends 405 ps of 909 ps
       between its two flops (three repeaters), about 200 ps more than the cell
       queue's, which costs MTBF.
     - medium
     - Its MTBF is computed from the measured settling time (section Speed
       grades, Synchronizers). The flops are not moved: scan_en is held low in
       functional operation, so the synchronizer resolves only the tester's
       change of scan_en before a capture.
     - MTBF derivation; controller simulation at both grades
   * - K6
     - The power and IR estimates came from the 2.0 layout closed at 1.0 ns,
       and grade 1000's power on the layout closed at 909 ps was not checked
       against 67 mW.
     - medium
     - Sign-off measures power and IR drop on the one layout at both grades,
       over the whole workload run, against 67 and 73.7 mW.
     - sign-off goals and IR drop at both grades
   * - K7
     - Throughput at 1.1 GHz was shown by arithmetic only, without the credit
       loop of the lanes or a bench run at 0.909 ns.
     - medium
     - Grade 1100's sign-off runs the bench's workload with buffer_clk at 908
       ps and holds both rates to 281.6 Gb/s. The bench times half periods on a
       1 ps grid, so 0.909 ns would run at 910 ps.
     - ``workload`` in grade 1100's sign-off
   * - K8
     - The macro read's +72.5 ps at grade 1100 rests on the typical-only view,
       and no test at 909 ps exercises the macro-to-register paths, so binning
       cannot screen a slow macro.
     - medium
     - Stays open as an estimate. The integration guide asks for a functional
       pattern through the memories at 909 ps in the binning test.
     - integration guide, section Open items
   * - K9
     - The fall of scan_en before the first capture pulse and the capture
       pulses' width at 909 ps were not derived through the built trees.
     - low
     - The flow bounds test_mode and scan_en by one fabric period (800 ps, less
       than two buffer periods), and sign-off's pulse-width check covers the
       clock pins in capture at both grades. The controller simulation runs at
       each grade's period.
     - sign-off slack (pulse width) at both grades; controller simulation
   * - K10
     - The path from test_mode that missed before repair at placement was left
       without a cause or a routed figure.
     - low
     - It is the flow's own bound on test_mode and scan_en, which the sign-off
       modes replace by case analysis; it has +109.5 ps on the routed layout.
     - run H4
   * - K11
     - The endpoints within 5% at grade 1100 have 32 to 40 ps, and the plan's
       own rule asks for an island within 20 um of a path with less than 50 ps,
       but the islands were placed for the 60 um coverage alone.
     - low
     - No limit asks for islands at these endpoints, and a change on a path
       with less than 50 ps can be an all-layer change, as the rule says. The
       islands keep the coverage rule.
     - spare coverage own check
   * - K12
     - The port budget table and the drain bus figure (650 - 30 - 30 = 590 ps)
       were those of grade 1000 alone.
     - low
     - The budget table says that it is grade 1000's and gives the drain bus at
       grade 1100 (499 ps); section Speed grades gives the ports at both
       grades.
     - specification, sections Timing budgets and Speed grades
