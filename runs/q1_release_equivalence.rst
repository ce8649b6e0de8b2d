Equivalence of release 1.1 with release 1.0
===========================================

Run Q1 proves the RTL of release 1.1 equal to the RTL of release 1.0 in
functional mode. It is ``make equiv-releases`` at commit 9a5a2d7, whose
``rtl/`` is that of release 1.1 (commit 03cb626), in a clean clone with one
thread. Release 1.0 is commit 32ba3d5, which the target takes from the
repository's history, so its RTL never enters ``rtl/``.

What was compared
-----------------

Release 1.0 is the golden and release 1.1 the candidate, both with the top
``achinsk_oq``. The older RTL enters as the word-level reference that the
equivalence checker reads. The newer RTL enters as generic gates, cut into
bits by synthesis and written before any gate is optimised or mapped, because
the checker takes only netlists as the candidate.

The claim is one way: every power-up of release 1.1 acts as some power-up of
release 1.0, from a reset of all three domains held for eight ticks, with
``scan_en`` and ``test_mode`` held at 0. Registers are not paired one to one,
so the checker searches for the relation between the two releases' registers
itself. Its certificate of each pass was replayed by its proof checker.

How the gates and boxes were taken
----------------------------------

The memory wrappers (``oq_regfile_128x64`` and ``oq_sram_2048x39``) are black
boxes in both releases, compared at their pins, because inside them the gates
in front of the macros' clock pins differ by design. In release 1.1 the two
wrappers and the skid carry a ``test_enable`` pin that release 1.0 lacks. The
target takes it off each box instance after checking that it is wired to
``scan_en``, which the check holds at 0.

Every kit clock gate is read by the checker's clock gate recognition as the
enable of the flops behind it. A flop clocked by a gate with enable E is
therefore a flop that loads when E is true and holds otherwise. This covers
the skids' gates and also the gates of the clock controllers, which both
releases have.

With these settings, release 1.1's skid entries load exactly as release
1.0's. Its input registers do not: they hold while the lane is idle, where
release 1.0 loads the idle lane every cycle. They agree only in the cycles
in which an entry can take them (``input_valid``), which needs a relation
between the releases, not a pairing.

The single job
--------------

The first attempt was one job, with only the memory wrappers boxed. It did
not decide in any of its runs. Each time the checker found no relation
between the registers and named 1092 points that differ with registers
paired by name, the data inputs of the 4 x 273 input register bits
(``input_beat``, ``input_hdr`` and ``input_data`` of each skid). It gave no
trace, because no run of the designs showed a difference at an output or a
box pin.

=========================================  =======  ========================  =========
Single job                                 Threads  Search                    Verdict
=========================================  =======  ========================  =========
Work tree, budget 600 s                    4        used its share at 575 s   undecided
Work tree, entry bits renamed, 1500 s      3        used its share at 1292 s  undecided
``make equiv-releases-whole``, 1800 s      1        gave up after 1157 s      undecided
Renamed, unreset registers chosen, 900 s   3        used its share at 831 s   undecided
=========================================  =======  ========================  =========

In the second run the bits of release 1.1's packed skid entries were renamed
to release 1.0's element names (``entry[3][272]`` for ``entry[1091]``), so
that the entries paired by name. That removed the 256 registers that had
found no partner, and left the 1092 points as they were. The fourth run also
let the unreset registers of release 1.0 take any value after the reset,
which the checker had named as a way out, and it did not decide either. The
third run is the target in the clean clone at commit 9a5a2d7, which failed
as it must::

    equiv: exit 2 (no answer) after 1157 s
    equiv: FAILED, the netlist was not proven equivalent (exit 2, no answer)

The whole top is therefore not proved in one job. The claim rests on the two
jobs below.

Two jobs
--------

The proof is therefore made of two jobs, which ``make equiv-releases``
runs in turn.

==========  ===================  ==================  ========  ======
Job         Boxes                Storage, 1.0 / 1.1  Verdict   Time
==========  ===================  ==================  ========  ======
Tops        4 skids, 6 memories  5,419 / 5,419       equal     8 s
Skid alone  none                 1,375 / 1,380       equal     100 s
==========  ===================  ==================  ========  ======

The tops job compares 623 output bits and 1,794 box pin bits. The skid job
compares 276 output bits. Release 1.1's skid holds five more storage
elements, the latches of its five clock gates. Release 1.1's skid enters
through a wrapper that ties ``test_enable`` to 0, so both skids have the same
ports, and the job starts from ``rst`` held for two ticks. The target
reports::

    equiv-releases: took test_enable off 10 box instances, all on scan_en
    equiv: exit 0 (equivalent) after 8 s
    equiv: exit 0 (equivalent) after 100 s
    equiv-releases: PASS, the tops with boxed skids and the skids alone are equivalent

The two jobs together prove the whole top. The tops job shows that every pin
of each skid box carries the same values in both releases, given that the
boxes' outputs agree. The skid job shows that the skids give the same
outputs for any inputs once ``rst`` has been held for two ticks, which the
fabric reset synchronizer gives within the tops job's eight ticks of reset.
No skid output depends on its inputs in the same cycle, so the argument runs
cycle by cycle. The skid job proves the skid at depth 4, the value that both
tops pass. The box pins do not show the depth, so a new depth would need its
own skid job.

The whole target took 2 minutes from a clean clone, while a single job of
the table above ran beside it on three threads. An earlier run in the work
tree took 6 s and 68 s for the two jobs.

The failing case
----------------

``make equiv-releases-case`` applies a case from ``tests/cases`` to release
1.1's skid, which drops the pop term from the entries' clock enable
(``entry_load[i] = write_here[i]``), so an entry no longer shifts towards
the head on a pop. The skid job then ends as a proven difference in 10 s,
at ``head_beat`` twelve frames into the checker's trace, with the suspect
``entry[0]``::

    equiv: exit 1 (not equivalent) after 10 s
    equiv: PASS, the changed netlist was found different, as expected

The target passes only on that exit. An undecided job fails it.

What is not covered
-------------------

* The inside of the memory wrappers: in release 1.1 the macros' clocks stop
  in the cycles that do not access them, so the macros' outputs hold old read
  data where the simulation model gives an unknown value. The check compares
  the wrappers at their pins only.
* Test modes. ``scan_en`` and ``test_mode`` are held at 0, so scan shift,
  capture and the clock controllers' test paths are not compared, and the
  scan chains are not in the RTL.
* Glitches on clocks and resets, and clock domain crossings. The rule on
  control pulses is off, as in the netlist check, because it refuses a
  design with several clocks.
* The other direction. The claim is that release 1.1 acts as release 1.0,
  not that every power-up of 1.0 acts as one of 1.1.
* The reading of the RTL. Both releases are read by the same synthesis
  front end, so a fault of that reading common to both would not show.
* Other skid depths than 4.
