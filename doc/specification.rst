========================
Achinsk-OQ specification
========================

Achinsk-OQ is the egress output-queue buffer manager of one 200GbE slice of a
12.8 Tb/s Ethernet switch, which carries 64 such slices. It takes 64-byte cells
from four fabric lanes, parks them in a small two-clock front buffer, and writes
each cell as one 512-bit word into the chip's shared packet memory in the slot
that the memory grants. The pointers of the written cells are kept in eight
class queues, and a deficit round-robin (DRR) scheduler hands them to the egress
MAC as descriptors. The MAC returns each pointer when it has read the cell.

The front buffer absorbs the bursts of the four lanes, so the shared memory
sees writes at a steady rate in the slots it grants. The same two-level
arrangement is described in "A 10Gbps/port 8x8 Shared Bus Switch with embedded
DRAM Hierarchical Output Buffer" (Lee, Lee and Yoo), section 2.

The block is one flat level, ``achinsk_oq``, in ASAP7, with about 50,000
placed instances and six SRAM macros. You will find what is seen at the ports
and registers, and the outcome wherever requests meet, in the interface
specification. Figures that rest on the macros' abstract or typical-only views
are marked *(estimate)*.


Throughput
==========

A cell is 64 bytes, or 512 bits. The drain writes one cell every two buffer_clk
cycles, and the scheduler grants one descriptor every two cycles, so both sides
of the block run at the same rate.

===================================  ==========================================  ==============================
Quantity                             Grade 1000                                  Grade 1100
===================================  ==========================================  ==============================
Cell slot period                     2 cycles x 1.0 ns = 2 ns                    2 x 0.909 ns = 1.818 ns
Drain and dequeue rate               512 bit / 2 ns = 256 Gb/s                   281.6 Gb/s
Cell slot rate                       1 / 2 ns = 500 Mcell/s                      550 Mcell/s
200GbE cell rate                     200 Gb/s / 512 bit = 390.625 Mcell/s        390.625 Mcell/s
Slot rate over 200GbE cell rate      500 / 390.625 = 1.28                        1.41
Fabric write rate (all lanes)        256 bit / 0.8 ns = 320 Gb/s                 320 Gb/s
===================================  ==========================================  ==============================

The block is sold in two speed grades, which differ only in the period of
buffer_clk (section Speed grades). The arbiter writes one beat per fabric_clk
cycle, which is 1.25 times the drain rate at grade 1000 and 1.14 times at
grade 1100. Under a sustained burst the front buffer therefore fills, and the credits
then pace the lanes to the drain rate. Nothing is lost when it is full.


Units and pipeline
==================

Module names begin with ``oq_``. Kit cells and macros are instantiated
only inside the wrappers listed in the last row.

.. list-table::
   :header-rows: 1
   :widths: 22 22 10 46

   * - Module
     - Instances
     - Clock
     - Function
   * - ``oq_skid``
     - ``u_skid0`` to ``u_skid3``
     - fabric
     - Skid buffer of one lane, SKID_DEPTH entries of beat index, header and
       data. Returns one credit for each entry that leaves.
   * - ``oq_write_arbiter``
     - ``u_write_arb``
     - fabric
     - Round robin over lanes, one beat per cycle. Allocates a slot on a
       cell's first beat and pushes the finished cell into the cell queue.
   * - ``oq_front_buffer``
     - ``u_front_buffer``
     - both
     - Four ``fakeregfile_128x64`` banks, 256 bits per beat, address
       ``{slot[5:0], beat}``. Written on fabric_clk, read on buffer_clk.
   * - ``oq_cell_queue``
     - ``u_cell_queue``
     - both
     - 64-entry asynchronous FIFO of finished cells ``{slot, header}`` with
       Gray pointers both ways. Runs the front-path reset protocol.
   * - ``oq_drain``
     - ``u_drain``
     - buffer
     - Reads the two beats of the oldest cell, assembles 512 bits, attaches a
       free pointer and holds the cell until a slot grant.
   * - ``oq_queue_manager``
     - ``u_queue_mgr``
     - buffer
     - Eight class queues as linked lists in the link memory. Enqueue,
       dequeue and refill.
   * - ``oq_free_list``
     - ``u_free_list``
     - buffer
     - Never-used counter, free-cell FIFO in the free memory, release staging
       and pointer prefetch.
   * - ``oq_scheduler``
     - ``u_scheduler``
     - buffer
     - DRR over the eight classes and the descriptor output.
   * - ``oq_ring_node``
     - ``u_ring_node``
     - ring
     - Register-ring node with the register banks of the buffer and fabric
       domains.
   * - ``oq_clock_controller``
     - ``u_fabric_occ``, ``u_buffer_occ``
     - fabric, buffer
     - On-chip clock controller of each fast domain.
   * - Wrappers
     - 
     - 
     - ``oq_sram_2048x39``, ``oq_regfile_128x64``, ``oq_clock_gate``,
       ``oq_clock_mux`` (instance ``u_ring_clock_mux``), ``oq_sync``,
       ``oq_reset_sync``, ``oq_ecc_encode``, ``oq_ecc_decode``.

The top level takes two parameters, SKID_DEPTH for the entries per skid and
RING_NODE_ID for the node's address on the register ring. Their defaults and
legal values are listed in the interface specification.


Fabric side
-----------

Each lane's beats enter its skid, which holds the beat index, the 16-bit header
and the 256-bit data. The beat index alternates 0, 1 from the end of a fabric
reset and is kept at the skid input, so the arbiter knows each beat's place in
its cell even after a front-path reset. The header is taken from beat 0.

The arbiter takes at most one beat per fabric cycle, in round-robin order over
the lanes whose head can go. A beat 0 can go when one of the 64 slots is free,
and it takes that slot. A beat 1 goes to the slot of its lane's open cell. A
beat 1 without an open cell (its beat 0 was lost to a front-path reset) is
popped and discarded. When a cell's beat 1 is written, ``{slot, header}`` is
pushed into the cell queue. A slot is freed when the buffer side pops its cell.

The write path has a register at each skid's head and one at the front-buffer
pins. The 4:1 mux that gathers lanes from both sides of the keep-out therefore
has a full fabric cycle.

Buffer side
-----------

A free-running phase bit divides buffer_clk cycles into write cycles and read
cycles, named after the link memory. In a write cycle the link memory is
written and the free memory is read. In a read cycle the link memory is read
and the free memory is written. Neither single-port macro is ever asked for two
accesses in one cycle.

The drain reads beat 0 and beat 1 of the oldest finished cell on consecutive
cycles, pops the cell queue and assembles the 512-bit word with beat 0 in the
low half. When the cell enters the output register it takes a pointer from the
free list's prefetch. A slot grant then lets it write the cell to packet memory,
and the enqueue request goes to the queue manager with the write.

The enqueue runs in the first write cycle at or after the packet-memory write
and completes the pointer update in that one cycle. The link word of the
class's old tail is written, and the tail register and count take the new cell.
A cell becomes visible to the scheduler only after its enqueue.

Class queues
------------

Each class holds in registers its head cell and its second cell (pointer and
header each), its tail pointer and its count (0 to 2048). The link word of cell
P holds the pointer and header of the cell after P.

A dequeue takes the head from its registers and moves the second cell up. If
the class still holds at least two cells after the move, not counting an
enqueue in the same cycle, the next cycle reads the link word of the new head,
which names the new second cell. The word arrives two cycles after the grant.
A refill that arrives in the cycle of the class's next move is bypassed into
the head, so back-to-back dequeues of one class never wait for the memory. No
other link read is made, so the stale link word of a tail is not used.

An enqueue into a class that holds fewer than two cells after any dequeue in
the same cycle writes the head or second register directly. It still writes
the link word of its predecessor. The outcomes for classes of 0 to 3 cells are
listed in the interface specification.

Scheduler
---------

The scheduler implements DRR with a quantum in bytes per class. The rules
below are exact.

#. The byte count of a cell is ``header[8:3] + 1`` (1 to 64).
#. Each class has a quantum (setting QUANTUM, 16 bits), a deficit counter of
   17 bits, an enable bit (setting CLASS_ENABLE) and a stopped bit, which is
   set by a double-bit error in its link word and cleared only by a buffer
   reset. A class is active when it is enabled and not stopped.
#. A class is eligible when it is active, holds at least one enqueued cell,
   and its deficit is at least the byte count of its head cell. Eligibility
   for a write cycle's grant is taken in the read cycle before it, so each
   grant, and the quantum addition that it rests on, follows the
   CLASS_ENABLE of that one read cycle.
#. Grants are made only in write cycles, at most one per write cycle, and only
   while the descriptor output has room. Room is judged at the start of the
   cycle, so a write cycle that starts with two descriptors waiting makes no
   grant, even if one transfers in it.
#. The grant goes to the first eligible class at or after the round-robin
   pointer, in the order pointer, pointer + 1, up to pointer + 7, modulo 8.
   The pointer is then set to the granted class, and that class's deficit is
   reduced by the byte count of the granted cell. The pointer resets to 0.
#. In each read cycle, if no active class will be eligible in the next write
   cycle, each active class that holds a cell has its quantum added to its
   deficit. A deficit then stays below 64 + 65,535, so its 17 bits cannot
   overflow. The test is made on the state that
   the next write cycle starts with, so a cell whose enqueue completes in that
   write cycle is not counted.
#. The deficit of a class that holds no cell is zero. It is cleared when the
   class's last cell is granted and stays zero until a cell is enqueued. A
   cell whose enqueue completes in the cycle of the grant counts, so the
   deficit is then kept.
#. An inactive class is never granted, gets no quantum and keeps its deficit.
#. The grant registers the descriptor ``{pointer, header}``, and ``dq_valid``
   rises in the next cycle. The output holds a two-entry skid so that
   ``dq_ready`` feeds only a register.

A quantum is at least 64 and a cell at most 64 bytes. After one addition each
active class that holds a cell is therefore eligible, and no write cycle passes
without a grant while such a class exists and the descriptor output has room.
Grant to ``dq_valid`` takes one cycle, within the limit of four cycles that the
requirements set.

Free list
---------

The free list owns the 2048 cell pointers. Its rules are exact.

#. After a buffer reset all 2048 pointers are free. A never-used counter hands
   out 0, 1, 2 and so on up to 2047, and only then does the free-cell FIFO
   hand out released pointers. The reset therefore needs no pass over the
   memory.
#. A four-entry prefetch register holds the next pointers to hand out. The
   drain takes one when a cell enters its output register.
#. A released pointer is staged in an eight-entry queue. In each read cycle
   in which it holds at least two pointers, the staging queue writes a pair
   of them as one free word. One write every two cycles thus keeps up with a
   release in every cycle, and releases need no ready signal. A lone staged
   pointer goes straight to the prefetch once the FIFO is empty.
#. A release that would make more than 2048 pointers free (FREE_COUNT,
   staged pointers included, already at 2048) is dropped and counted in
   DROPPED_RELEASES.
#. A pointer released in a cycle is never handed out in the same cycle. Which
   free pointer is handed out next is otherwise the free list's choice.
#. FREE_COUNT starts at 2048. It falls by one for each pointer the drain
   takes, rises by one for each release that is accepted, and falls by two
   for each free word dropped for a double-bit error.

The free memory has room for 2048 pairs, twice the 2048 pointers that can be
free, so the FIFO cannot overflow.

Register ring node
------------------

The node sits on the chip's daisy-chained register ring. It passes packets for
other nodes through one register, takes requests addressed to itself off the
ring, and answers in the first empty slot once the value is ready. The settings
(quanta, class enable mask, error injection) are held only in the buffer
domain, and the counters in the domain whose events they count. A ring access
crosses into that domain by a request and acknowledge handshake over held data.
A read takes a snapshot of the value in force there, and a write is
acknowledged only once the buffer domain has taken it. Each bank changes its
held read data only together with its acknowledge, so the node never samples
data that is changing. The node brings both target domains' resets into the
ring clock through two-flop synchronizers and launches a request only while
its target domain is out of reset. A request taken off while that domain is in
reset therefore waits in the node and is made once after the reset. The packet
format, timing and register map are in the interface specification.

FREE_MIN (offset 0x39) is a register of the buffer-domain bank. It loads
FREE_COUNT when a ring write to 0x39 is taken (a restart) or when FREE_COUNT is
lower than FREE_MIN, and the buffer reset sets it to 2048. It reads the free
list's count register, not that register's next state, so FREE_MIN follows
FREE_COUNT one cycle late.

STATUS holds two error flags and the stopped bits of the classes.

=======  ============  ===========================  ==============================
Bits     Field         Register                     Held in
=======  ============  ===========================  ==============================
[0]      double seen   ``double_seen_q``            queue manager
[1]      single seen   ``single_seen``              ring node's buffer-domain bank
[15:8]   stopped       stopped bit of each class    queue manager
=======  ============  ===========================  ==============================

A ring write to offset 0x28 that the buffer domain takes is a STATUS write
(``status_write``). Data bit 1 clears single seen in the bank. Data bit 0 gives
``double_seen_clear``, which the ring node and the top pass to the queue
manager. Section Error outcomes gives how the flags are set, and the rule where
an error meets a clear.


Memories and error correction
=============================

.. list-table::
   :header-rows: 1
   :widths: 34 22 16 16 12

   * - Instance
     - Macro
     - Size (um)
     - Clocks
     - Use
   * - ``u_front_buffer.u_bank0`` to ``u_bank3``
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - write fabric, read buffer
     - Front buffer. Bank k holds bits [64k+63:64k] of a beat. Write mask
       tied high.
   * - ``u_queue_mgr.u_link_ram``
     - ``fakeram7_2048x39``
     - 20.33 x 166.6
     - buffer
     - Link memory, one word per pointer
   * - ``u_free_list.u_free_ram``
     - ``fakeram7_2048x39``
     - 20.33 x 166.6
     - buffer
     - Free-cell FIFO, two pointers per word

The front buffer holds 64 cells of two 256-bit beats, which fills the
4 x 128 x 64 = 32,768 bits of the four banks.

Both 2048x39 macros store a 32-bit payload under a (39,32) single-error
correcting, double-error detecting code. Bits [31:0] of the stored word are the
payload and bits [38:32] the check bits.

===========  ======================================================
Word         Payload [31:0]
===========  ======================================================
Link word    ``{5'b0, header[15:0], next_pointer[10:0]}``
Free word    ``{8'b0, valid1, pointer1[10:0], valid0, pointer0[10:0]}``
===========  ======================================================

The code is a Hsiao code. Each check bit is the even parity of a fixed set of
payload bits, chosen so that the parity-check matrix has three ones in the
column of each payload bit and a single one in the column of each check bit.
On a read the decoder recomputes the check bits, and the syndrome is their
difference from the stored ones.

* A zero syndrome means no error.
* A syndrome equal to one column means a single-bit error in that bit. The
  payload is corrected, and ECC_SINGLE counts the error even when the flipped
  bit is a check bit.
* A nonzero syndrome of even weight means a double-bit error.
* An odd-weight syndrome that matches no column means three or more bits in
  error. It is handled as a double-bit error.

Parity-check matrix
-------------------

Each check bit is the XOR of the payload bits listed in its row. The table
follows the encoder's column table in the RTL, and the two must change
together.

==========  ==========  ===================================================
Check bit   Stored bit  Payload bits in its parity
==========  ==========  ===================================================
c0          32          0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13
c1          33          0, 1, 2, 3, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23
c2          34          0, 4, 5, 6, 7, 14, 15, 16, 17, 24, 25, 26, 27, 28
c3          35          1, 4, 8, 9, 10, 14, 18, 19, 20, 24, 25, 29, 30, 31
c4          36          2, 5, 8, 11, 12, 15, 18, 21, 22, 24, 26, 27, 29, 30
c5          37          6, 9, 11, 13, 16, 19, 21, 23, 25, 26, 28, 29, 31
c6          38          3, 7, 10, 12, 13, 17, 20, 22, 23, 27, 28, 30, 31
==========  ==========  ===================================================

Error outcomes
--------------

A single-bit error is corrected, counted in ECC_SINGLE and sets single seen
(STATUS bit 1). A double-bit error is counted in ECC_DOUBLE and sets double
seen (STATUS bit 0). Each flag stays set until a buffer reset or a STATUS write
with a 1 in its bit. In every cycle each flag loads
``(flag && !clear) || error``, where ``error`` is the pulse that counts into
its counter and ``clear`` is 1 in the cycle of a STATUS write with a 1 in the
flag's bit. An error in the cycle in which the buffer domain takes the clear
therefore wins, and the flag stays set. An error in an earlier cycle is cleared
with the flag and shows only in the counter. The buffer reset clears both
flags.

The further effect of a double-bit error depends on the memory:

* In a free word, the word's two pointers are dropped, and FREE_COUNT falls
  by two. They come back only with a buffer reset.
* In a link word, the class whose refill read the word is stopped, because its
  list can no longer be trusted. STATUS bit 8 + class is set. The class stops
  at the end of the cycle in which the word arrives, so a grant of its head
  cell in that cycle still goes out. A stopped class
  is never granted again until a buffer reset and is treated as disabled for
  eligibility and quanta. The drain discards its new cells before a pointer is
  attached and counts them in DROPPED_CELLS, so a stopped class cannot take
  the whole pointer space. Its queued cells keep their pointers until the
  buffer reset.

The ERROR_INJECT setting inverts one or two chosen bits of the next word
written to either macro, so that each path of the decoder can be driven from
the ports. Its fields are in the interface specification.

Simulation models
-----------------

The kit's models of both macro kinds are unusable. The regfile's model has
another macro's ports, and the 2048x39 model ORs a write into the old word. The
project writes its own model of each from the Liberty file, in which a write
replaces the word, contents start unknown, and read data are unknown after a
cycle without a read. The design must not rely on read data held from an
earlier read.

Both macro kinds have a single typical timing view. They carry the 10% cell
derate of a typical-only view, and their read data appear 218 ps after the
clock edge *(estimate)*.


Clocks, modes and resets
========================

=================  =======  ===========  ==================  ======================
Clock              Period   Setup /      Source              Reaches registers
                   (ns)     hold                             through
                            uncertainty
                            (ps)
=================  =======  ===========  ==================  ======================
``fabric_clk``     0.8      25 / 8       fabric PLL          ``u_fabric_occ``
``buffer_clk``     1.0 or   30 / 8       shared-buffer PLL   ``u_buffer_occ``
                   0.909
``ring_clk``       4.0      120 / 8      register ring       ``u_ring_clock_mux``
``scan_clk``       10       120 / 8      tester              all three, in test
                                                             modes
=================  =======  ===========  ==================  ======================

The three functional clocks are mutually asynchronous. The crossings are of
four kinds:

* a two-flop synchronizer (``oq_sync``) on an independent bit, such as each
  side's front-path state,
* a Gray pointer of the cell queue, from fabric to buffer and back,
* data held under a synchronized request and acknowledge handshake (ring
  accesses to the buffer and fabric domains),
* a reset, through the domain's ``oq_reset_sync``, and the buffer and fabric
  domains' synchronized resets into the ring node, each through an
  ``oq_sync``.

The front buffer's data cross inside the macros. A cell is read only after its
Gray write pointer has passed the synchronizer, so the read cannot meet the
write of the same word.

Each crossing is constrained with ``set_max_delay -ignore_clock_latency`` of
the faster clock's period and ``set_false_path -hold``, never with clock
groups. The held data of a ring access reach the registers of the buffer-domain
bank and, through the STATUS clear, double seen in the queue manager. The
constraints therefore bound the D pins of double seen with those of the bank.

Modes
-----

========  =============  ===========  ==============================  ================
Mode      ``test_mode``  ``scan_en``  Fast domains                    Ring domain
========  =============  ===========  ==============================  ================
func      0              0            PLL clocks                      ring_clk
shift     1              1            scan_clk                        scan_clk
capture   1              0            two PLL pulses, one period      scan_clk
                                      apart
========  =============  ===========  ==============================  ================

Each clock controller ORs two gated clocks. The scan_clk gate is enabled by
``test_mode`` and ``scan_en`` directly, without a synchronizer, so scan_clk
reaches a fast domain only in shift. The ring domain's capture pulse on
scan_clk does not reach the fast domains.

The PLL gate's enable comes from a pulse counter in the PLL domain. The fall
of ``scan_en``, synchronized into that domain, opens the gate for exactly two
cycles, and the gate stays shut while ``scan_en`` is high. In func the PLL gate
is held open. The two gates cannot be open together, so switching into or out
of shift cannot cut a pulse short. The clocks keep their names in all modes,
and the controllers' internal select nets carry each mode's case analysis.

The flops are stitched into 16 scan chains, each inside one clock domain, so no
chain needs a lockup latch. The chains are shared out between the domains by
flop count and stitched in layout, so ``scan_out`` is tied low in the RTL.

Resets
------

``fabric_rst_n``, ``buffer_rst_n`` and ``ring_rst_n`` are active low and
asserted asynchronously. Each domain has its own ``oq_reset_sync``, which
captures the port asynchronously, releases through a two-flop chain, and
registers its output once more, so that its reset asserts and releases in step
with the clock. All other registers reset synchronously, because no ASAP7 scan
flop has an asynchronous reset. In test modes the synchronizer output is
bypassed by the reset port. The cycle in which each port first accepts a
transfer is given in the interface specification.

The front-buffer path is reset by either ``fabric_rst_n`` or
``buffer_rst_n``. It contains the slot state, the arbiter's per-lane cell
state, both halves of the cell queue with their pointer synchronizers, and
the drain's read of a head cell that it has not popped yet. The combined reset
is synchronized into each of the two clocks. Because the two sides see it at
different times, each side runs the following sequence, and a pointer half is
cleared only while the other side is known to be stopped:

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - State
     - Entered when
     - Action
   * - RUN
     - its front reset is released and the side has spent at least four
       of its clock cycles in CLEAR
     - normal operation
   * - BLOCK
     - its front reset is asserted
     - The fabric side pushes no cell and writes nothing new into the front
       buffer. The buffer side pops nothing and abandons a head cell it has
       started to read.
   * - CLEAR
     - the other side is seen out of RUN, through a two-flop synchronizer
     - The side clears its pointer half and its pointer synchronizer. The
       fabric side also frees all slots and each lane's open cell.

When the buffer side enters BLOCK it counts the finished cells it could see,
an abandoned head cell included, into DROPPED_CELLS, unless the buffer domain
itself is in reset. The count is taken at the buffer side's edge 2 from the
write pointer that its synchronizer captured at the buffer edge before the
reset's fall. Cells pushed from one crossing delay (0.8 ns) before that edge
until the fabric side stops pushing at its edge 2 are not in it. That window
is shorter than 4 ns (one buffer period, 0.8 ns and two fabric periods), so it
holds at most five fabric edges, and the arbiter finishes at most four cells
in five cycles, because each cell takes two grants and at most four cells are
open. At most four finished cells are therefore lost uncounted at a fabric
reset, at both grades. The counter never counts more cells than were lost.

A reset of one domain alone has the following effect:

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Reset alone
     - Cleared
     - Kept
   * - ``fabric_rst_n``
     - Skids, arbiter, credit logic, LANE_BEATS counters and the front-buffer
       path. Finished cells not yet drained are dropped and counted. The block
       then returns SKID_DEPTH credits on each lane, and the sender starts
       from none.
     - Cells that the drain has popped (up to two, one in assembly and one in
       its output register) and all queued cells, buffer settings and
       counters, and a LANE_BEATS request that the ring node holds until the
       reset ends.
   * - ``buffer_rst_n``
     - Drain, class queues, free list (all 2048 pointers free), scheduler,
       descriptor output, settings (back to their reset values), buffer
       counters and STATUS, and the front-buffer path. All slots are freed,
       and a lane in mid-cell drops that cell's remaining beat, whose credit
       is still returned.
     - Skid contents and their credits, LANE_BEATS counters, and a ring
       request for the domain that the node holds until the reset ends.
   * - ``ring_rst_n``
     - Ring node, its pass-through register and any request in flight.
     - Settings, counters and traffic. A ring read returns the settings in
       force.

A buffer reset frees every pointer, including those the egress MAC still
holds, so the MAC's descriptor and release state must be reset with it. The
integration notes give this rule.


Clock gating
------------

Release 1.0 clocked every flop and every macro clock pin on every edge of its
domain, and dissipated 74.38 mW at the workload at SS (run S5). The split of
that figure (run P2) shows where the clock edges go. Each macro's Liberty view
charges 1.345 pJ for each edge at a clock pin, whether or not the macro is
accessed, which is 3.36 mW for a bank's write clock at 1.25 GHz, 2.69 mW for
its read clock and 2.69 mW for a pointer macro at 1 GHz. Those clock pins take
29.6 mW of the macros' 30.7 mW. Of the 12.6 mW in flip-flops, the four skids
take 6.8 mW (5,500 flops at 1.24 uW each), although each lane carries a beat in
only 15% of the fabric cycles of the workload.

Release 1.1 therefore gates the clock of each macro port and of each skid's
data registers by the condition under which they already load. Nothing else in
the logic changes. The registers behind a gate keep their hold multiplexers, so
a register that is clocked while its gate is open does exactly what it did in
1.0, and a closed gate only removes edges at which the register would have kept
its value.

.. list-table::
   :header-rows: 1
   :widths: 24 14 9 7 26 20

   * - Group
     - Registers or pin
     - Domain
     - Gates
     - Enable
     - Enable comes from
   * - Skid input register, one for each lane
     - copy of the beat index, header and data (273 flops)
     - fabric
     - 4
     - ``laneN_valid``
     - the lane's port
   * - Skid entry *i*, SKID_DEPTH for each lane
     - beat index, header and data (273 flops)
     - fabric
     - 16
     - a write into entry *i*, or a pop (entries 0 to SKID_DEPTH - 2); a
       write into the last entry
     - ``input_valid`` and the entry valid flags of the skid, and ``pop``
       from the arbiter's grant
   * - Bank write port
     - ``wclk`` of each of the four banks
     - fabric
     - 4
     - ``write_enable``
     - the arbiter's front-buffer write register
   * - Bank read port
     - ``rclk`` of each of the four banks
     - buffer
     - 4
     - ``read_enable``
     - the drain
   * - Free memory
     - ``clk``
     - buffer
     - 1
     - the macro's ``ce_in``
     - the free list's registers
   * - Link memory
     - ``clk``
     - buffer
     - 1
     - the macro's ``ce_in``
     - the queue manager's registers

Each memory gate takes exactly the net that drives the macro's own enable pin
(``wen_in``, ``ren_in`` or ``ce_in``). A skid has 4 x (SKID_DEPTH + 1) gates, 20
at the planned depth. The beat counter that numbers the beats (``next_beat``)
has a reset and stays ungated, and only its copy in the input register is
gated. Every gate is an ``oq_clock_gate``, which holds the kit's integrated clock
gate (ICG). Its latch follows the enable while the clock is low and holds it
while the clock is high, so a gated edge follows the enable of the cycle that
the edge ends, exactly as a register's load condition does. The test enable of
every gate is ``scan_en``.

The other register groups stay ungated. The control flops (valid flags,
counters, state and every register with a reset) are never gated, so the enables
never decide what a reset does. The ring node's settings and counters (1.0 mW)
load under a write strobe per setting, which would need many small gates. The
cell queue's entries (1.7 mW) are 64 small groups. The drain's assembly and
output registers (1.2 mW) load once for each cell, which is every other cycle
of the steady window, so a gate there would save little at full throughput.

Expected saving
~~~~~~~~~~~~~~~

The enables' duty in the workload of release 1.0 gives the saving that the
gates can reach *(estimate, from the activity of run S5)*.

=========================  ============  ==============  ============
Gated part                 Enable duty   Clock power in  Saving
                                         1.0 (mW)        (mW)
=========================  ============  ==============  ============
Bank write clocks (4)      0.59          13.4            5.5
Bank read clocks (4)       0.74          10.8            2.8
Free memory clock          0.21          2.7             2.1
Link memory clock          0.67          2.7             0.9
Skid registers             0.15 to 0.3   most of 6.8     about 4
=========================  ============  ==============  ============

The free memory's duty of 0.21 holds while the pointers that were never used
are handed out, which is the first 2,048 cells of the workload. Once they are
gone it is about 0.37, and the saving falls to about 1.7 mW. The copies of the
skid gates (see below) cost about 1.2 uW each when idle, or about 0.4 mW for
320 copies. With the gates' own power counted, 1.1 is planned at about 61 mW,
under the release goal of 67 mW that ``signoff/achinsk_oq.toml`` sets on
``power_mw``. The routed layout came to 57.06 mW over the whole run and
65.80 mW over the steady window (runs S7 and P3), and the split by class and
unit is in the record of run S7.

Enable timing
~~~~~~~~~~~~~

In func and capture each enable is a register-to-gate path of its own domain,
timed by the gate's setup and hold checks against the rising edge at the
gate's clock pin. The gate stands at the level of the leaf buffers, so its
clock arrives earlier than the registers' by about one buffer delay, and the
enable has the period less that delay, the uncertainty and the gate's setup.
The skid input gates take the lane's valid directly from the port. That path
has the period less the 400 ps input budget, the uncertainty, the gate's early
clock and its setup, about 245 ps at SS. That is about 70 ps less than the
input register's data has, because the gate's setup (43 ps) is longer than a
scan flop's (29 ps). These cell figures come from the design review's timing
of the kit's cells at SS.

In shift, ``scan_en`` holds every gate open, so every flop behind a gate
shifts on each scan_clk edge and the scan chains are unchanged. The enables are
not timed in shift. OpenSTA passes no clock through a gate whose test enable is
held at 1 by case analysis, so the layout flow times and repairs the scan
paths in its own mode, where ``scan_en`` is free, as it did for the
controllers' scan gates in 1.0. Sign-off times the gated registers in the
shift mode itself.

In capture, ``scan_en`` is low, and each gate passes a capture pulse only
where its enable, computed from the scanned-in state, is high. A register
behind a closed gate keeps its scanned-in value, which is what its hold
multiplexer would have given it. The enable of the second pulse is computed
from the state after the first pulse, one functional period earlier, and is
timed as in func. The fall of ``scan_en`` reaches the gates' test enables as
it reaches the flops' scan enables, at least two PLL cycles before the first
capture pulse.

Reset and the first cycle after it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No register behind a gate has a reset. While the fabric domain is in reset the
skid input gates follow the lanes' valid inputs, and what they load is never
used, because ``input_valid`` and the entry valid flags are held clear. The
entry enables are then low, since nothing is written and nothing is popped. In
the first cycle after the reset the enables are computed from the cleared
flags, and a beat offered in that cycle is loaded as in 1.0. The memory
enables are low in reset, as no access is made, so the macro clocks stop
during a domain reset.

Gates in the clock trees
~~~~~~~~~~~~~~~~~~~~~~~~

Each memory gate stands at its macro clock pin, in place of the buffer that
release 1.0 placed there (run F8). It is taken off the tree while the tree is
built, and then fed from the net that feeds the nearest leaf buffer of its
domain, so the gate replaces that buffer and adds no level.

The skid registers are placed bit by bit, so bit *k* of the input register
and of every entry lie together, and a cluster of nearby flops holds all five
groups of its lane. The gates are therefore copied before the tree is built,
by the group's own registers. A group is halved across the longer side of its
bounding box until each part holds at most 28 registers, and each part gets a
copy of the gate at its centre. At 273 registers a group splits into 16 parts
of 17, which gives 320 gates in the four skids. Each copy takes the same enable
and test enable, and is sized as a leaf buffer (``ICGx4``). The tree builder
then treats each copy's clock pin as a sink, and a copy stands where a leaf
buffer would. The controllers' gates are never copied.

The ``ICGx1`` of the RTL would drive a macro's 25 fF clock pin in about 143 ps
at SS, against 66 ps for the ``BUFx4`` of release 1.0 (design review G4).
Each memory gate is therefore sized to ``ICGx8DC`` (39 ps) when it is hung on
the tree.

Insertion delay and skew keep their limits (350 ps and 80 ps). Release 1.0
had 14.2 ps of margin on the fabric insertion, at the banks' write clock pins,
so a gate must never be one more level on the way to a register or pin, and
its delay must be no longer than that of the buffer it replaces.

Release 1.1 is a new RTL freeze, not an ECO on the routed 1.0 database,
because the trees are rebuilt through the new gates. The RTL is synthesized
and laid out again from the same floorplan and outline, and release 1.0 stays
buildable from its own commit.


Spare cells
===========

The layout carries islands of spare cells, so that a late fix can be made in
the metal layers alone. A spare is a standard cell with its inputs tied and its
output open. It serves no function until a change wires it into the logic, and
it is counted apart from the logic in every size figure.

Island contents
---------------

Every island holds the same cells. The mix follows the logic of FREE_MIN when
it is mapped by hand onto kit cells (12 scan flops, count taps and buffers, AO
and AOI gates, majority and AND gates for the comparison, OR, XOR, NAND, NOR
and inverters), and what a late fix commonly needs: an inverted or gated
enable, a held value, a decode of one more offset, a delayed input.

===================  ========  ============================================
Cell                 Count     Use
===================  ========  ============================================
SDFHx1 (R)           6         new state, the block's own scan flop
INVx1, INVx3         6, 2      polarity, and a chain's extra inversion
BUFx2                4         a copied net, a short branch, and the flops'
                               scan-enable buffer
BUFx4                2         a long or loaded net
HB1xp67, HB2xp67     4 each    hold delay on a new data input or scan link
NAND2x1, NOR2x1      4 each    enables and decodes
AND2x2, OR2x2        2 each    non-inverting enables, a borrow term
AOI21x1, OAI21x1     2 each    gated set and clear
AOI22x1, OAI22x1     2 each    two-way select, hold or load of a register
AO21x1, AO22x1       3, 2      non-inverting select, a read path
XOR2x1, XNOR2x1      2, 1      compare, parity, toggle, equality
MAJx2                2         carry of a compare or count
TIELOx1, TIEHIx1     1 each    a new constant
TIELOx1 (holding)    8         hold every input above low
===================  ========  ============================================

All cells are of the R flavor. An island has 60 spare cells and 8 holding tie
cells, 68 in all, with 121 tied inputs, so each holding tie drives at most 16
inputs within the island. Its area is 7.46 um2, of which the flops take
2.19 um2. The hold buffers are the kit's delay cells. The flow bars them from
repair, but a spare is placed by name and never chosen by repair.

One island takes a change of about 3 flops and 20 gates with its hold mended
(FREE_MIN's logic, placed on a routed layout, needed 19 hold buffers for 12
flops, 1.6 for each flop). A change of FREE_MIN's size (12 flops, 71 gates, of
them 12 majority or AND cells for the comparison, 12 AO21 and 11 AOI221) needs
the islands of three or four neighbours, and more where a kind runs short,
since a missing kind costs two gates of another. Such a change is better made
in all layers (section An all-layer change).

Islands and where they stand
----------------------------

Each island belongs to one clock domain, and its flops are clocked by that
domain's tree. An island stands among the registers of one unit of that
domain, in the order of the data flow. The spare stage finds each group's
registers by query, from the clock net that reaches them and the unit's
instance name. A domain's clock net is the output of its clock source:
``u_fabric_occ`` and ``u_buffer_occ`` for the fast domains and
``u_ring_clock_mux`` for the ring domain. A register hangs on that net
directly or behind a register clock gate on it. Where an island covers part of
a unit, the unit's registers are halved across the longer side of their box
until there are as many parts as islands. The island then stands at the
register nearest to the centroid of its part, so that it lands among the logic
and never on a macro.

================  =======  ===============================================  =====
Islands           Domain   Registers                                        Count
================  =======  ===============================================  =====
fabric_skid       fabric   the four lane skids                              4
fabric_arbiter    fabric   the write arbiter                                1
fabric_front      fabric   front-buffer control, write side                 1
fabric_registers  fabric   the ring node's fabric-domain registers          1
buffer_front      buffer   front-buffer control, read side                  1
buffer_drain      buffer   the drain                                        2
buffer_queue      buffer   the queue manager and the free list              2
buffer_scheduler  buffer   the scheduler                                    1
buffer_registers  buffer   the ring node's buffer-domain registers          1
ring_node         ring     the ring node                                    1
================  =======  ===============================================  =====

That is 7 islands in the fabric domain, 7 in the buffer domain and 1 in the ring
domain, 15 in all: 1,020 cells and 112.0 um2. Most drain and free-list
registers stand in the channel east of the pointer macros, so the drain and
queue islands nearest to them land there too (anchors at x = 104 to 112 um in
run N1).

The coverage figure of a domain is the longest Manhattan distance from any of
its registers to the nearest spare flop of the same domain. The plan sets it at
60 um in every domain. Placed by the anchors above on the logic without
spares, the figures are 49.6 um (fabric), 53.7 um (buffer) and 31.7 um (ring)
*(estimate, run N1 at global placement)*. A connection of that length costs
time: about 40 ps one way for a BUFx4 at SS, and a gate put into a register's
path needs a wire out and back *(estimate, from the platform's wire
resistance and capacitance)*. A fix on a path with less than about 50 ps of
slack therefore needs an island within about 20 um, or an all-layer change.
The script ``scripts/spare_coverage.py`` measures the figure from a DEF and the
spare inventory, tracing each register's clock back through the tree to its
source. CI runs it at placement and sign-off on the routed layout, and a case
with the four skid islands left out of the inventory must fail it.

Area and utilization
--------------------

The spares take 112.0 um2, 1.4% of the routed standard-cell area of the logic
(7,873 um2 in release 1.1) and 1.9% of the synthesized area. The starting
utilization of 54% is measured at the floorplan on the synthesized logic
without spares (53.8% in release 1.1), so the spares do not move the outline.
Counted with the spares, the utilization at the floorplan would rise by about
0.4 points.

Connections
-----------

* Every spare input is tied low through one of the island's holding tie
  cells. None floats, and a change that uses a spare moves its inputs from the
  tie net to the logic.
* Every spare output is left open.
* The spare gates, the tie cells and the holding tie nets are set dont_touch
  when they are created, so that repair, resizing, the clock tree and fill
  leave them alone. The spare flops are left free until the tree is built,
  because the tree builder cannot clock a dont_touch flop, and are set
  dont_touch right after it.
* Each spare flop's clock pin is joined, before clock tree synthesis, to its
  domain's clock net, so that the tree builder clocks it like any free-running
  register and sign-off's insertion and skew include it. It is not behind a
  register clock gate.
* The spare flops are not in the scan chains, and their scan enable and scan
  input are tied low with the data input. The chains are stitched at global
  placement, ahead of the islands, and a spare flop in a chain would give each
  change that uses it a live chain position to keep. The floorplan and scan
  check counts the spare flops apart and requires D, SE and SI on a low tie.
* Sign-off's structure check judges the final netlist for latches, loops,
  constant outputs, unread inputs and undriven nets. A spare drives no net, so
  no [[allow]] entry is planned; if the check names a spare, the entry lists
  ``spare_*`` with this reason. The equivalence checks compare outputs and
  registers that the synthesized netlist holds, and a spare drives neither.
  The gate-level simulation starts the spare flops at random values that reach
  no output. The power figure includes the spares' leakage and the clock power
  of the spare flops, whose data stays constant: about 0.1 mW for 90 flops,
  from the 1.24 uW of a skid register at 1.25 GHz *(estimate)*.

A metal-only change
-------------------

A change that keeps the base layers rewires spares on the wiring layers alone.
Cells, their places and orientations, the taps and the filler cells stay as
they are. Only signal wires and vias change, and the fewer layers a change
uses, the fewer masks it changes. A change kept to M1 to M4 changes seven masks
(M1, V1, M2, V2, M3, V3 and M4). To stay within them, it joins only nets that
lie within those layers, and where the net that it needs reaches M5 or above,
it rebuilds that term from its inputs instead of branching the net.

Such a change uses spare flops in this way:

#. Take the flop from the island nearest to the logic that it joins. Its
   clock pin already hangs on a leaf of its domain's tree.
#. Lift dont_touch from the spares and nets that the change rewires, and from
   nothing else.
#. Move D from the tie net to the new logic, which is built from the island's
   gates.
#. Open a chain link near the island, between two flops of the same domain,
   and put the flop into it: the earlier flop's QN drives the spare's SI, and
   the spare's QN drives the later flop's SI. A domain's chains may differ by
   two flops at most, so a change of more than two flops shares them over the
   domain's chains. SDFHx1 inverts, so the chain's parity changes, and the
   chain list is written again for the scan shift simulation.
#. Drive the used flops' SE from one of the island's BUFx2, whose input moves
   to the scan-enable net that feeds the nearest leaf buffer. The leaves
   already drive up to 32 scan flops, the limit of the floorplan and scan
   check, so no SE goes onto a leaf directly.
#. Mend a hold miss on a new data input or scan link with the island's hold
   buffers in series, since nothing can be sized or added.
#. Name the used flops in the constraints where they meet a crossing (the
   crossing constraints select registers by name), since the cells keep their
   spare names. The equivalence checks match registers by their logic, not by
   name.

Sign-off fails an exception that matches no path, and the base has no path
into an unused spare. A constraint line that names a used spare must therefore
match only where the change's net reaches the spare's pin, so that the base is
timed as without it.

A metal-only change cannot add a clock gate (the spare flops run free), add a
synchronizer (the crossing check holds crossings to the block's own
synchronizer cells), resize or add a cell to meet timing, change a port, a
macro pin or a chain end, or use more spares than its islands hold.

The ECO stages make such a change with ``ECO_KEEP_FILL = 1``. They open the
routed base, run the change script, keep every filler and run no repair. The
change script lists the nets whose pins it moved and the layers that they may
use. The router moves neighbouring wires when it routes in place, so the
changed nets are routed in a scratch copy of the layout, in which every other
net keeps its shapes in the change's window as obstructions, and their wires
are then spliced into the layout. The scratch routing stops if a changed net
leaves its window. The last stage extracts the layout and writes the setup and
hold slack, in every mode and the worst of SS and FF, of every register pin
that a changed net or a cell with a moved pin reaches (``eco_endpoints.txt``
among the reports).

Sign-off judges the change against the routed DEF of its base with this
[frozen] section and goals:

=================  ===========================================================
Setting            Value
=================  ===========================================================
``keep``           ports, pins, pin_order, outline, placement, base_layers,
                   clock_tree
``layers``         the metals and vias above the change's top layer, which
                   must stay as they are
``cells_added``    0
``cells_removed``  0
``cells_moved``    0
``cells_resized``  0
``nets_rerouted``  the change's own count: its new nets, and the existing
                   nets that gain or lose a pin
=================  ===========================================================

The clock tree keeps its cells, places and sinks, since the spare flops are
sinks of the tree in the base.

An all-layer change
-------------------

A change that needs more than the islands hold adds cells to the routed layout.
It changes the base layers, but it moves no cell of the base. No tool computes
a functional patch, and synthesis of the changed RTL renames gates and nets
throughout, so the change is written by hand as kit cells in a change script.
Every object that it joins is found by query, by register name. New gates and
nets are named apart from the registers that the constraints select by name.

The ECO stages make such a change with ``ECO_KEEP_FILL = 0``:

#. The filler cells are recorded and taken out of the rows, and the global
   router starts an incremental session before the first edit, so that it sees
   every new and changed net.
#. The change script adds and connects its cells, and the new cells are
   legalized while every base cell is locked.
#. Every base cell and net is set dont_touch, and repair (design, setup, then
   hold) runs at both corners in the flow's mode and both test modes, so that
   it can only size new cells and buffer new nets.
#. Each recorded filler that no new cell overlaps is put back under its own
   name, and filler placement fills the gaps that are left.
#. The changed nets are routed between the existing wires. The stage extracts
   both corners, reports every mode and saves the result under the final names
   that the views, the checks and sign-off read.

If a base path fails, its cells may be swapped to another threshold flavor of
the same size, which moves nothing. Sign-off judges the change with a [frozen]
section that keeps ports, pins, pin order, outline and placement, with
``cells_moved`` at 0 and the other figures at the change's own estimate. Its
frozen check counts no filler cells.

A change of either kind that alters the function gives its RTL and bench
changes as patches (``ECO_PATCHES``) on copies of ``rtl/`` and ``tb/``, which
stay as they are. ``make eco-sources`` and ``make eco-synth`` write the patched
copies and their synthesis. The change's sign-off configuration reads both, so
that the bench runs on the patched sources and the equivalence checks prove
the layout against the patched RTL.

Flow and hand-off
-----------------

The spare stage runs after global placement (``flow/spares.tcl``) and writes
``4_spares``, from which port buffering and repair go on. It reports each
island's place and cells. After routing, make writes the spare inventory among
the hand-off views. It lists every spare's name, cell, function, domain,
island, location and the nets at its inputs, its state, and for a used spare
the net that it drives. The router lists each spare's connections, and one rule
decides from them which spares are used, so that the inventory and the checks
agree. A spare is used when an input other than its clock is driven by the
logic or a port, or when its output has a load. In a new base every spare is
unused.

``make eco ECO_CHANGE=...`` runs a change script on the routed base in
``build/achinsk_oq`` and writes the changed layout into
``build/achinsk_oq_eco``. ``make eco-views`` and ``make eco-picture`` write its
views and its picture, in which the used spares and the changed nets are
marked. The integration guide says how a change uses the inventory, and the
layout picture frames the islands.


Verification
============

The top-level testbench checks the block at its ports against a reference
model written from this specification and the interface specification. It has
twelve runs, chosen by ``+test`` and ``+seed``, and the design review names the
runs that cover each of its findings. Sign-off runs them in Verilator, measures
their coverage of the RTL, and runs them again on mutants of the RTL.

The bench checks FREE_MIN in the existing runs. It bounds FREE_COUNT in each
buffer cycle from the pointers it holds, allowing for a release that is not
counted yet and for a cell that may already hold a pointer in the drain. A ring
access reaches the buffer domain in a cycle that the bench cannot see, so each
FREE_MIN read must lie between the lowest bounds over the cycles in which its
restart and the read itself can be taken. FREE_MIN is read after reset, under
the workload and random traffic, after restarts with any write data, with every
pointer held, after buffer resets with and without traffic, in the first ring
cycle after a ring reset, and in capture. In the ``pointers`` run a restart is
sent while a release in every cycle raises FREE_COUNT and no cell is on its
way, and the bench confirms from its model that FREE_COUNT moved in every cycle
from the send to the acknowledge, so the restart is taken in a cycle in which
FREE_COUNT changes.

The bench checks the STATUS flags in four runs. ``ecc`` sets each flag by
errors in both memories, writes STATUS with every combination of bits [1:0],
with bits [31:2] both set and clear, and checks that a clear leaves the other
flag and the counters as they are. ``buffer_reset`` checks that both flags are
0 when a buffer reset ends, also with a clear in flight across it, and
``ring_reset`` that a ring reset repeats no clear. ``ring_regs`` sends clears
of single seen while a corrected link error moves from well before the clear
is sent to after its acknowledge. The bench cannot see the buffer cycle in
which a clear is taken, so it judges each read by the bounds of its model, and
the sweep must give reads that must be 0, reads that must be 1 and reads that
may be either.

An assertion at the flag registers checks every cycle of both flags outside
reset, in every run. It takes the clear from the request that the buffer domain
serves in that cycle, and requires that an error sets the flag, that a clear
without an error clears it, that an error in the cycle of a clear leaves it
set, and that the flag holds in a cycle with neither. ``make status-flags``
runs every run of the bench with it, and ``ring_regs`` again at other
buffer_clk periods, which move the errors of the sweep against the clears.
``make status-flags-case`` shows it failing on a copy of the RTL in which the
clear wins.

At the sign-off period of 1.0 ns, and at 0.909 ns, no bench run puts an error
in the cycle of a clear, for either flag. ``ring_regs`` does so once for single
seen at 1.005 ns and once at 1.2 ns, and no run at any period does so for
double seen, whose bench has two double errors far from any clear (run B3).
The same assertions are therefore also proved by k-induction on the two
modules that hold the flags (``make status-flags-proof``, a few seconds),
together with a check that the queue manager's clear is exactly a STATUS write
of bit 0. The proof covers every cycle of both flags for any inputs of the
module, but not the wiring between the modules, which the bench covers. Three
faulty copies fail it, each on its own assertion: single seen or double seen
cleared in the cycle of an error, and double seen cleared from bit 1
(``make status-flags-proof-case``). Sign-off's own bench check refuses a bench
file that binds into the design, so the assertion file stays out of the design
description and runs from these targets, among the project's own checks.

Mutants that no test catches
----------------------------

Four mutants of sign-off's default draw survive every run. You should not
expect a test to catch them, for the reasons below. The draw has kept its
numbers since the RTL of release 1.1, whose new gates moved it (mutant 103 was
number 104 before). In that draw sign-off proved mutants 1 and 30 equivalent,
and set mutant 14 aside, because it holds the free memory's clock gate open and
so changes only the macro's clock while the macro is idle (run S7). No mutant
of the default draw lies in the FREE_MIN or STATUS logic. The extra draw with
``--seed 3`` placed a mutant in the FREE_MIN logic of the release 1.2 RTL,
which the FREE_MIN check of the ``drr`` run caught. On the current RTL it
placed ``status_write`` stuck at 1, which the ``ring_reset`` run caught (run
B2).

Mutant 20 holds bit 24 of the incremented DEQUEUED value at 0, so a DEQUEUED
counter would wrap from 0x00FFFFFF to 0 instead of counting on. A ring write
cannot set a counter and a buffer reset clears it, so a test must first
transfer 2^24 descriptors of one class. At one descriptor every two buffer_clk
cycles that takes 33.6 ms of simulated time. The bench simulates about 30 us
per second in Verilator, so such a run would take about 19 minutes, against
40 s for all runs together.

Mutant 29 removes the reset of the second register of the free memory's
single-error pulse (``single_pulse_q`` in ``oq_free_list``), which counts into
ECC_SINGLE. The register ahead of it is reset, so the pulse register is 0 from
the second reset edge on, and ECC_SINGLE is cleared at the same edges. Only a
buffer-domain reset that lasts exactly one clock edge could show the mutant.
In functional mode the reset synchronizer never gives one. A port pulse of any
length, including one clock cycle or less, holds the domain in reset for at
least two rising edges, as the counts of the interface specification give. In
the test modes the port drives the reset directly, but the tester holds it
steady through both capture pulses, and in shift the flops take the chains'
data. The ``buffer_reset`` run holds the port across exactly one rising edge,
so the shortest functional reset is tested.

Mutant 103 no longer holds the buffer side's CLEAR count at 0 while its front
reset is asserted (``buffer_clear_count`` in ``oq_cell_queue``). After a front
reset long enough for the buffer side to reach CLEAR inside it, the count is
already full when the reset ends, and the buffer side returns to RUN at once
instead of eight buffer_clk cycles later. The fabric side has cleared its
pointer half by then and holds it at 0 until its own CLEAR ends, so no cell is
lost, repeated or made up, and the first cell after the reset can only be
drained sooner. The sequence above asks for at least four cycles in CLEAR,
which the mutant keeps, and the interface specification sets no delay through
the front path. No check at the ports can therefore tell the mutant from the
design.

Mutant 105 holds ``state == WAITING`` at 1 in the ring node's ``done``, so the
node reloads its held response in every cycle in which no handshake is in
flight, and not only once at the end of a handshake. Each register bank
changes its read data only together with its acknowledge, and the node's
request and its data change only at a take-off, so each reload takes the value
that the response already holds. No port can then tell the mutant from the
design. This rests on reading the RTL, and sign-off did not prove the mutant
equivalent. The bench case (``make bench-case``) checks that the
``buffer_reset`` run catches a node that clears its held read response.

Known weaknesses
----------------

The following limits of the verification are known and stay open.

* The two-flop synchronizers have an MTBF of about 9 days (the read pointer
  into the fabric domain) to a few years at SS and 100 C, and over 1e5 years
  at TT but for the buffer controller's ``scan_en`` synchronizer at grade 1100
  (about 5e4 years), from the flop's settling constants measured in circuit
  simulation (section Speed grades). No limit sets an MTBF, and no
  synchronizer was given a third flop.

* The RTL's assertions judge registers that hold power-up values until the
  first reset. From a random two-state start they fired before reset in 39 of
  60 seeds of the workload run (a skid overflow check, two write-arbiter slot checks
  and 13 concurrent checks in four modules). Each module now judges its
  checks only once its reset has been applied. The synthesized netlist is
  byte for byte the same with and without the qualifiers, and the
  equivalence check passes. ``make random-start`` runs the workload from eight
  random power-up states, and ``make random-start-case`` shows the checks
  failing without the qualifiers.
* The bench's own monitors also judged the packet-memory port before the
  buffer domain's first reset, and failed 43 of 300 random starts. Each
  monitor now starts at the first edge at which its domain's logic sees its
  reset, and all 300 starts pass.
* The reset race of the front path, in which one side clears its pointer half
  while the other still uses it, cannot be shown by a zero-delay simulation.
  The structural protection stands in for it: the BLOCK and CLEAR handshake,
  and sign-off's crossing check, which holds every raw reset to a reset
  synchronizer in functional mode.
* No run exercises the upper bits of the 32-bit counters, so a fault there
  (mutant 20) is found only by review.
* The interface specification does not give the buffer cycle in which a ring
  access is taken, so the bench cannot tell whether a FREE_MIN restart or read
  that meets a change of FREE_COUNT takes the count before or after the change.
  It bounds the value by the counts of the cycles in which the access can be
  taken.
* The bench is at its limit of twelve runs, so a new test must join an
  existing run. Round 3 of ``fabric_reset`` has a zero hold time, and whether
  its pulse spans one rising edge or none depends on the random delay. The
  random delays of the reset pulses can fall exactly on a clock edge, which
  leaves the order of events to the simulator. ``buffer_reset`` marks the
  cells that may be dropped at a fixed six fabric cycles after the reset
  falls.
* The unused spare cells are not tested: their flops are outside the scan
  chains and their gates drive nothing, so a fault in a spare shows only once
  a change uses it. A used spare is tested as logic, by the gate simulation
  of the bench and, for a flop, by the scan shift of its chain.
* The clear sweep races corrected link errors against clears of single seen
  alone. Double seen is set, kept and cleared by the bench, but no run aims an
  uncorrectable error at the cycle of a clear, and no run sends a STATUS write
  that a ring reset loses.
* The clock controller simulation runs on the RTL with zero-delay cell
  models, so pulse widths through the built clock trees are judged only by
  sign-off's minimum pulse width check.
* The shift-mode hold cuts are proved on the layout by ``make shift-cuts``,
  which reads them from the crossing constraints with ``sdc_mode`` set to
  shift. It judges the link into each endpoint (scan flop, scan enable from
  ``scan_en``, scan input from its chain neighbour) and trusts the chain list
  for the rest, which the scan shift simulation checks.
* Both macro kinds have only abstract views and typical-only timing, so every
  figure that rests on a macro (paths that start or end at one, the insertion
  and skew of trees that reach them, the macro power and the IR drop) is an
  estimate.
* Since release 1.1 a macro's clock stops in the cycles that do not access
  it, so the old read data stay at its outputs instead of the unknown value
  that the simulation model gives after an edge without a read. No run of
  1.1 would show logic that took read data one cycle late. The logic that
  takes read data is the same as in release 1.0, whose runs had the unknown
  data (design review G5).
* The RTL of release 1.1 is proved equal to release 1.0's in functional mode
  only in two parts (the tops with the skids boxed, and the skid alone),
  because one check of the whole top stays undecided. The proof does not
  reach inside the memory wrappers, into the test modes or the other
  direction of the claim (run Q1, design review G6). An earlier check of the
  1.1 placed netlist against the 1.0 RTL stopped at the macros' clock pins,
  which differ by design.


Floorplan
=========

The outline is a 2:1 rectangle, twice as tall as wide, with the long west and
east edges facing the fabric and the packet memory.

Core size
---------

Utilization is the synthesized standard-cell area plus the six macros, over
the core area less the keep-out, measured at the floorplan before scan
insertion. The standard-cell area is an estimate of 5,700 um2 (about 8,200
flops at 0.29 um2 and 42,000 other cells) until the first synthesis.

========================================  =====================================
Step                                      Value
========================================  =====================================
Front-buffer banks                        4 x 8.36 x 33.6 = 1,123.58 um2
Pointer macros                            2 x 20.33 x 166.6 = 6,773.96 um2
Macros                                    7,897.5 um2
Cells and macros                          5,700 + 7,897.5 = 13,597.5 um2
Core less keep-out at 54%                 13,597.5 / 0.54 = 25,180.6 um2
Core with the 30 x 20 um keep-out         25,180.6 + 600 = 25,780.6 um2
Width at 2:1                              sqrt(25,780.6 / 2) = 113.5 um
Outline                                   114 x 228 um (53.6% at these areas)
========================================  =====================================

The outline is computed again from the first synthesis, checked against the
column widths below, and frozen with the RTL.

The RTL is frozen at commit de8ac30, and the outline with it. Commit 95ccd87
later qualified the assertions by reset (see Known weaknesses), with the same
synthesized netlist. The first
synthesis gives 5,905.2 um2 of cells, so the cells and macros need a die
115.94 um wide at 54%. On the 0.54 um floorplan grid the die is
116.10 x 232.20 um (26,958 um2) and the core 113.94 x 230.04 um, and the
utilization at the floorplan is 53.8% (run F7).

The first outline at freeze (runs F5 to F6) was 117.18 x 234.36 um, because a
2 um halo on the banks' west edges made the columns 116.68 um wide. Those
edges carry no pins and face only the keep-out and the lane logic's rows, so
the banks now stand 1 um from the keep-out, and the columns take 115.68 um.

Columns
-------

::

                     north: clocks, resets, ring, test
       +-------------------------------------------------------+
       | skid 0    |FB| write regs,     |link|free| channel:    |
       | skid 1    |  | cell queue,     |RAM |RAM | free list,  | east:
       |-----------|  | drain,          |    |    | release     | pm_*,
       | KEEP-OUT  |  | queue manager,  |<-  |  ->| staging,    | dq_*,
       |-----------|  | scheduler,      |pins|pins| east port   | rel_*
       | skid 2    |  | ring node       |    |    | registers   |
       | skid 3    |  |                 |    |    |             |
       +-------------------------------------------------------+

================================  ==========  =================================
Column, west to east              Width (um)  Contents
================================  ==========  =================================
Keep-out and gap                  31          process monitor, skids above and
                                              below it
Front-buffer column               8.4         four banks, x = 31 to 39.4
Buffer-domain logic               19.9        write registers, cell queue,
                                              drain, queue manager, scheduler,
                                              ring node
Pointer macros                    40.7        link and free memory side by side
Channel                           14          free list, release staging, east
                                              port registers
Total                             114
================================  ==========  =================================

The logic column is what the 114 um width leaves, close to the 20 um that the
logic needs. The pointer macros leave 228 - 166.6 = 61.4 um of height, 30.7 um
above and 30.7 um below them, which also holds queue-manager and free-list
logic. The channel is at least 14 um wide, so its rows get tap cells.

Keep-out and macros
-------------------

The keep-out for the die's process monitor is 30 um deep from the west edge and
20 um tall, centred on the edge's midpoint (x = 0 to 30, y = 104 to 124 at the
planned outline). It is a placement blockage with routing blockages on M1 to
M5. Signals may cross it on M6 and M7, and the power rails stop at it.

Both macro kinds have all signal pins on their west edge in the kit's
orientation, and they block M1 to M4 only. The front-buffer banks are stacked
in one column just east of the keep-out, centred vertically (y = 46.8 to
181.2), and mirrored so that their pins face east towards the drain. The lane
write data cross the column on M6 into the write registers at the pins.

The pointer macros stand upright side by side and are centred vertically
(y = 30.7 to 197.3). The link memory keeps its pins facing west, towards the
queue manager. The free memory is mirrored to face east into the channel, which
holds the free list, the release staging and the east port registers.

The drain bus (512 data bits, 11 address bits and the valid) crosses both
pointer macros on M6 as a full-cycle path from the drain's assembly register to
the output register in the channel. At the M6 pitch of 0.064 um its 524 wires
take 33.5 um of the macros' 166.6 um height. The output register then has the
whole 650 ps that the output delay leaves (see Port budgets).

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 10 62 12 16

   * - Edge
     - Ports
     - Pins
     - Layers
   * - west
     - 4 lanes x (valid 1 + data 256 + header 16 + credit 1 = 274)
     - 1,096
     - M4, M6
   * - east
     - packet memory (grant 1 + valid 1 + address 11 + data 512 = 525),
       descriptors (valid 1 + pointer 11 + header 16 + ready 1 = 29),
       releases (valid 1 + pointer 11 = 12)
     - 566
     - M4, M6
   * - north
     - ring in and out (2 x (1 + 2 + 16 + 32) = 102), clocks 4, resets 3,
       test (test_mode 1 + scan_en 1 + scan_in 16 + scan_out 16 = 34)
     - 143
     - M5, M7

Lanes 0 and 1 sit north of the keep-out and lanes 2 and 3 south of it, in the
order 0, 1, 2, 3 from north to south. Each half of the west edge has 104 um for
548 pins, so each of M4 and M6 carries one pin every 0.38 um, about eight M4
tracks or six M6 tracks. The east edge has one pin every 0.40 um and the north
edge one every 0.80 um. The clock pins sit over their domains, ``fabric_clk``
west of the centre and ``buffer_clk`` east of it. Each lane's 274 input
registers are placed in a region 10 um deep along its stretch of the west edge,
so that the 400 ps input budget is met over a short wire (run F7).

Power grid
----------

The standard cells take M1 rails. Sparse straps on M5 and M6 join them to an
M8 and M9 mesh, and the block's VDD and VSS pins are on M9. Signals route on
M1 to M7 only.


Timing budgets
==============

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV
derates on cells and nets, the 10% derate on the macros, the uncertainties of
the clock table and scan flops in place. SLVT cells are at most 25% of all
cells. Placement and repair use LVT and RVT, and only the clock trees'
buffers are SLVT (section Clock tree).

Port budgets
------------

Port delays count from the mean clock arrival at the domain's registers.
Registers on port paths must lie within 30 ps of that mean.

==========================================  ======  ==========  ===================
Interface                                   Period  External    Left in the block
                                            (ps)    delay (ps)  (ps)
==========================================  ======  ==========  ===================
Lanes in (valid, data, header)              800     400         800 - 400 = 400
Credits out                                 800     360         800 - 360 = 440
Slot grant, releases, ``dq_ready`` in       1000    450         1000 - 450 = 550
Drain bus out (``pm_wr_*``)                 1000    350         1000 - 350 = 650
Descriptors out (``dq_valid``, ptr, hdr)    1000    450         1000 - 450 = 550
Ring in and out                             4000    2000        4000 - 2000 = 2000
==========================================  ======  ==========  ===================

The setup uncertainty of the clock and the port register's offset from the mean
come out of the last column. For the drain bus that leaves 650 - 30 - 30 =
590 ps for the output register's clock to output and the wire to the east pins,
which is why that register sits in the channel.
The table is that of grade 1000. At grade 1100 the ``buffer_clk`` rows leave
91 ps less, and the drain bus then has 559 - 30 - 30 = 499 ps (section Speed
grades).

Clock tree
----------

Insertion delay is at most 350 ps from the pin, through the controller, and
skew at most 80 ps in each fast domain, at SS with OCV. The project's clock
measurement judges both with the constraints' derates: the latest sink at its
late arrival, and the skew from the earliest sink's early arrival to it. On
the release layout this gives 323.2 ps and 69.1 ps for ``fabric_clk`` and
290.2 ps and 62.6 ps for ``buffer_clk`` at both grades (run S24).

===========================================  ==========
Part of the fast-domain clock path           Budget (ps)
===========================================  ==========
Pin to controller on an M7 trunk             40
Controller                                   60
Tree on M5 to M7, non-default rule           220
Margin                                       30
Total                                        350
===========================================  ==========

Each controller sits at the centroid of its domain's sinks. The front-buffer
banks take their write clock from the fabric tree and their read clock from the
buffer tree, balanced with the domain's registers rather than on a separate
tree *(estimate: the banks' clock pin load comes from the typical view)*. Each
memory clock pin has a clock gate of its own (section Clock gating), which is
taken off the tree while it is built, and then stands at the pin, fed from the
net that feeds the leaf buffer nearest to it, so that the pin is clocked at
the leaves' level and no leaf carries a macro's wire (runs F8 and G3). The
skid gates are copied among their registers before the tree is built, so
that each copy takes the place of a leaf buffer (run G2).
The tree's buffers are SLVT: the tree stage swaps each of them for its SLVT
twin of the same footprint, and repair is barred from SLVT everywhere else.
With LVT buffers the layouts closed at grade 1100 gave ``fabric_clk`` 342.6
and 357.9 ps of insertion (runs H4 and H5, without derates). With SLVT the
release layout gives 323.2 ps with the derates of the constraints (307.8 ps
nominal), for 533 cells, 1.1% of the placed cells (run J1, clock measurement
of S24).

Memory paths
------------

Each memory read (218 ps after the edge, *estimate*) feeds only a register, or
the ECC decoder and then a register. All register-to-register paths fit in
the period less the uncertainty, with scan flops, clock gates and the derates
in. Slack on paths that start or end at a macro is an estimate.


Speed grades
============

The block is sold in two speed grades from one layout, binned at test. They
differ only in the period of ``buffer_clk``.

=====  ==========  ==========================  ==========================
Grade  buffer_clk  Throughput in and out       Power at the workload, SS
=====  ==========  ==========================  ==========================
1000   1.000 ns    at least 256.0 Gb/s         at most 67 mW
1100   0.909 ns    at least 281.6 Gb/s         at most 73.7 mW
=====  ==========  ==========================  ==========================

Grade 1000 is the grade of the rest of this specification. At grade 1100 a
cell still enters and leaves every two ``buffer_clk`` cycles, so both rates
are 512 bit / 1.818 ns = 281.6 Gb/s, and the fabric's 320 Gb/s into the front
buffer stays above them. The power limit keeps the energy per cell of grade
1000 (67 mW x 1.1). Everything else holds in both grades unchanged:
``fabric_clk``, ``ring_clk`` and ``scan_clk``, every uncertainty and port
budget in ns, the clock tree's insertion and skew limits, clock-pin slew, IR
drop, the SLVT share, the outline, the three modes at SS and FF, and the two
latencies of section Buffer side (the pointer update within one cycle, and
grant to descriptor within four).

One layout for both grades
--------------------------

Synthesis and layout close grade 1100, and sign-off judges the same routed
layout twice, once with each grade's constraints. The constraints take the
``buffer_clk`` period from one variable, ``BUFFER_PERIOD_PS`` (1000 by
default, 909 for grade 1100), and nothing else in them differs. Every
``buffer_clk`` setup path then has 91 ps more at grade 1000 than at grade
1100. Hold checks do not depend on the period, so hold is the same in both
grades. Each crossing keeps the bound of the faster of its two clocks. The
crossings between the ring and buffer domains are therefore bounded by the
``buffer_clk`` period and are 91 ps tighter at grade 1100, while those
between the fabric and buffer domains keep the fabric period of 800 ps in both
grades.

Starting point
--------------

The first placed run at 0.909 ns (run H1), with scan flops, clock gates, the
derates and the uncertainties in and ideal clocks, left no endpoint failing
and 25 ``buffer_clk`` endpoints within 5% of the period (45.5 ps), in three
groups:

================================  =========  =========  ======  ==========================================
Unit                              Kind       Endpoints  Worst   Worst path
                                                        (ps)
================================  =========  =========  ======  ==========================================
ring node, buffer registers       counter    12         +2.4    front drop count to DROPPED_CELLS bit 31
scheduler                         scheduler  12         +20.7   add mask to deficit bit 16
cell queue                        other      1          +44.1   stopped class to the popped cell's slot
================================  =========  =========  ======  ==========================================

Each worst path was read in full. The counter path starts at the cell
queue's front drop count, crosses to the register bank through two
repeaters (139 ps) and ends in the 32-bit adder of DROPPED_CELLS. The scheduler path runs
from the add mask through the 17-bit deficit adder and its compare. The cell
queue path runs from a class's stopped flag through the decision to pop the
cell queue and the 64-entry select of the next cell's slot. No macro access, port path, pointer update, reset
or crossing stood within 5%. Before timing repair (the spare stage's
placement), the same analysis found two endpoints failing: the front drop
count by 35.7 ps, and a path from ``test_mode``, which only the flow's own
mode times.

Routed endpoints and fixes
--------------------------

Placement times the clocks as ideal, so its list leaves out what the tree's
skew takes. The same list on the first routed layout with the islands of
section Spare cells (run H4, extracted, SS) had 12 endpoints within 5%, and
none failing:

==============================  ==============  =========  ======  =========================================
Unit                            Kind            Endpoints  Worst   Worst path
                                                           (ps)
==============================  ==============  =========  ======  =========================================
queue manager                   pointer update  2          +32.1   write phase to a class count, bit 11
scheduler                       scheduler       3          +34.1   add mask to deficit bit 16
ring node, buffer registers     counter         6          +35.4   DROPPED_RELEASES bit 3 to bit 31
cell queue                      counter         1          +39.9   synchronized write pointer to the front
                                                                   drop count
==============================  ==============  =========  ======  =========================================

Each worst path was read in full. The class count is the pointer update's
own arithmetic: the write phase selects the enqueue or dequeue of the cycle,
and the count of 0 to 2048 takes the sum through a carry chain and a select,
all within one cycle as section Buffer side requires. The deficit, counter
and drop-count paths are adders of 17 and 32 bits. On the three worst the
wire is under 6 ps and the clock tree takes 16 to 21 ps of skew, so neither
distance nor the tree is the cause.

None needed a change of the RTL, the floorplan or the pins. The chosen fix is
the flow's target: synthesis and timing repair work to 909 ps, which is a
setting of the flow and not a looser constraint, and they spend no SLVT cells
(repair is barred from SLVT, which only the clock trees' buffers use). The pointer update cannot take a pipeline
stage, because its latency is one cycle. A stage in the 32-bit counters or
the deficit adders would be allowed by the latencies, but it would add
registers for margin that no limit asks for.

Three layout changes followed from sign-off and the own checks, not from
the paths above. The spare islands were placed again, because the layout at
grade 1100 left the drain's output registers 60.4 um from a spare flop
(section Spare cells, runs H2 to H4). The upper levels of the scan-enable tree
now use BUFx12f, because with BUFx4f the leaf buffers' inputs reached 340 ps
of slew at SS against the kit's 320 ps (run H5). The clock trees' buffers are
SLVT, because the LVT tree gave ``fabric_clk`` 342.6 ps (H4) and then
357.9 ps (H5) of insertion against 350 ps (section Clock tree, run H6).

The release layout, J1, has no endpoint within 5% of the period at SS and
none failing. Its closest are the deficit updates of the scheduler (worst at
+48.5 ps, from the class's own deficit), the DEQUEUED counters (+50.3 ps) and
the class counts (+63.8 ps). They are the same adders as in H4.

The path from ``test_mode`` that missed before repair at placement is the
flow's own bound of one fabric period on ``test_mode`` and ``scan_en``
(section Clocks, modes and resets), which the sign-off modes replace by case
analysis. It has +109.5 ps on the routed layout of H4.

Split of the period
-------------------

The worst path of each kind on the release layout splits as follows at SS, in
the functional mode (run J1, flow analysis, ps). Skew is the capture clock's
latency less the launch clock's, with the reconvergence credit. Clock to
output, logic, wire, setup, uncertainty, the negative skew and the slack add
up to the period. On-chip variation is already inside those parts: it is the
slack that the derates take, from the same path timed without them, and is
given apart to show its share.

=================  ======  =====  =====  ====  ======  ======  =====  ======  ========
Kind               Clock   Logic  Wire   Set-  Un-     Skew    Of     Slack   Slack
                   to                    up    cer-            which  at      at
                   output                      tainty          OCV    1100    1000
=================  ======  =====  =====  ====  ======  ======  =====  ======  ========
Scheduler          115.8   659.5  3.7    35.0  30.0    -16.2   47.8   +48.5   +139.5
Counter            111.2   671.6  3.7    19.0  30.0    -23.6   44.6   +50.3   +141.3
Pointer update     78.6    694.1  5.2    20.9  30.0    -16.3   47.7   +63.8   +154.8
Macro read         239.8   476.8  29.8   33.3  30.0    -26.7   57.5   +72.5   +163.5
Cell queue pop     89.5    644.4  25.2   25.0  30.0    -18.7   46.9   +76.2   +167.2
Macro write        105.7   614.8  14.8   50.0  30.0    -4.7    46.4   +89.2   +180.2
Crossing           115.2   666.9  10.7   23.6  0.0     0.0     37.8   +92.3   +183.3
Reset              82.1    615.0  15.8   21.2  30.0    -6.1    37.4   +138.9  +229.9
=================  ======  =====  =====  ====  ======  ======  =====  ======  ========

The worst paths are a deficit update from the class's own deficit, a
DEQUEUED counter's increment, a class count from the scheduler's registered
eligibility, the link memory's read into the second header of a refill, a
class's stopped flag into the cell queue's pop and the popped cell's header,
the drain's output pointer through the encoder into the link memory, the
held ring request into the register bank, and the buffer reset's release
into the bank's read data. Wire is small on every one, including those that
cross between the pointer macros: the longest is 29.8 ps, on the macro read.
The crossing is bounded by a maximum delay of one ``buffer_clk`` period that
ignores the clocks' latency, so it has no uncertainty or skew. The macro
read's clock to output is the
link memory's read, 218 ps typical and 239.8 ps with the 10% derate of a
typical-only view *(estimate)*, which leaves +72.5 ps at grade 1100.

Port paths
----------

The port budgets stay in ns, so the part left inside the block shrinks by
91 ps at grade 1100. The uncertainty and the port register's offset from the
mean clock arrival come out of that part.

======================================  ========  =========  =========  ==========  =========
Interface                               External  Left at    Left at    Path in     Worst
                                        (ps)      1000 (ps)  1100 (ps)  the block   slack at
                                                                        (ps)        1100 (ps)
======================================  ========  =========  =========  ==========  =========
``dq_ready`` in                         450       550        459        265.4       +109.4
Slot grant in                           450       550        459        123.5       +237.7
Releases in                             450       550        459        117.8       +243.0
Drain bus out (``pm_wr_*``)             350       650        559        253.6       +265.0
Descriptors out                         450       550        459        184.6       +234.9
======================================  ========  =========  =========  ==========  =========

The path in the block is the logic and wire from the input pin to the
register, or the clock to output, logic and wire from the register to the
output pin, on the worst path of each row (J1). The worst input is
``dq_ready`` into the scheduler's descriptor register. Its 459 ps hold the
path (263.8 ps of logic and 1.6 ps of wire), 19.1 ps of setup, 30 ps of
uncertainty, 35.2 ps by which the register's derated clock comes before the
mean arrival that the budget counts from, and +109.4 ps of slack. The drain
bus leaves its output register in the channel east of the pointer macros,
with 133.1 ps of clock to output, 116.8 ps of logic and buffers and 3.7 ps of
wire. The lane and ring ports are in other clocks and do not change.

Synchronizers
-------------

A synchronizer's first flop has the period less its clock to output, the
wire, the second flop's setup and the uncertainty to settle, which is the
slack of the path between the two flops. Its mean time between failures is

  MTBF = exp(t_r / tau) / (Tw x f_clock x f_data)

with t_r that settling time. The kit gives no settling constant for its
flops, so they were measured in circuit simulation on the scan flop that
every synchronizer of the cell queue and the ring node is placed as (run M1).
The worse data edge gives tau = 21.9 ps and Tw = 3.0 ps at SS (0.63 V,
100 C), and 13.4 ps and 1.5 ps at TT.

The table gives each synchronizer's shortest settling time on the release
layout (J1, SS) and its MTBF at SS. A Gray pointer changes once for each cell
that its side counts, so the write pointer changes at most every two
``fabric_clk`` cycles and the read pointer every two ``buffer_clk`` cycles.
The block states, the ring's toggles and ``scan_en`` are taken to change at
10 MHz at most.

=======================================  ==========  ===========  ===========  ==========  ===========
Synchronizer                             Clock       Settling at  MTBF at      Settling    MTBF at
                                                     1100 (ps)    1100, SS     at 1000     1000, SS
                                                                  (years)      (ps)        (years)
=======================================  ==========  ===========  ===========  ==========  ===========
Read pointer, into the fabric domain     fabric_clk  615.0        0.024        615.0       0.027
Front-path state, into the fabric        fabric_clk  631.8        2.9          631.8       2.9
Ring request, fabric registers           fabric_clk  628.8        2.5          628.8       2.5
Write pointer, into the buffer domain    buffer_clk  723.9        3.5          814.9       244
Front-path state, into the buffer        buffer_clk  732.0        315          823.0       22,100
Ring request, buffer registers           buffer_clk  734.3        350          825.3       24,600
Buffer controller's ``scan_en``          buffer_clk  505.8        0.010        596.8       0.72
Acknowledges and resets into the ring    ring_clk    3,734.7      over 1e62    3,734.7     over 1e62
=======================================  ==========  ===========  ===========  ==========  ===========

With the constants at TT, every synchronizer's MTBF exceeds 1e5 years at both
grades, even with the settling times of SS, except the buffer controller's
``scan_en`` synchronizer at grade 1100 (about 5e4 years). At SS and 100 C,
however, the two-flop synchronizers into the fabric domain fail about every
nine to ten days (the read pointer) to once in a few years, and do so at both
grades, because ``fabric_clk`` keeps its period. Grade 1100 takes 91 ps of
settling from the buffer domain's synchronizers, which divides their MTBF by
about 70: the write pointer's falls from 244 years to 3.5 years. The buffer
controller's ``scan_en`` synchronizer has its two flops apart (three repeaters
between them), but ``scan_en`` changes only in test, so it can spoil a capture
and not functional operation. The requirements set no MTBF, and no
synchronizer was changed. A third flop would add about exp(700 / 21.9), some
1e14, to each MTBF at SS, for one more cycle of crossing latency. The reset and
``scan_en`` synchronizers are other flops (``DFFASRHQNx1``, ``DFFHQNx1`` and
``DFFHQNx2``), whose constants were not measured, so their rows use the scan
flop's *(estimate)*.

Capture pulses
--------------

In capture each controller passes two pulses of its source clock. At grade
1100 the buffer domain's two capture pulses are 454 ps high and 909 ps apart,
and no runt pulse enters or leaves shift (controller simulation at each
grade's periods).

Power and IR drop
-----------------

Release 2.0 drew 56.76 mW at 1.0 GHz. At 1.1 GHz the buffer domain's clock
and data power and the buffer-side macro clocks rise by up to 10%, while the
fabric and ring domains keep their clocks. The plan estimate is therefore at
most 56.76 x 1.1 = 62.4 mW, under 73.7 mW, and IR drop at most 1.1 times
release 2.0's 1.52%. Sign-off measures both grades at the workload, over the
whole workload run, on the one layout (run S24):

=====  ================  ============  ===============  ==========================
Grade  Workload power    Limit         IR drop, VSS     Energy over the workload
       at SS (mW)        (mW)          and VDD          run
=====  ================  ============  ===============  ==========================
1000   57.82             67            1.58%, 1.02%     383.1 nJ in 6,626 ns
1100   60.27             73.7          1.60%, 1.06%     369.2 nJ in 6,126 ns
=====  ================  ============  ===============  ==========================

The layout closed at grade 1100 draws 1.06 mW more than release 2.1 at grade
1000, mostly in the SLVT clock trees (5.31 mW with the clock gates, against
4.27 mW in release 2.0). Grade 1100's workload runs ``buffer_clk`` at 908 ps, because the
bench times half periods on a 1 ps grid.


Power and IR drop
=================

Static IR drop is at most 3% per rail, which is 0.03 x 0.63 V = 18.9 mV on VDD
and on VSS at SS. The drop is measured from the block's M9 pins.

===================================  =========  =========================
Load                                 Power      Current at 0.63 V
===================================  =========  =========================
Front-buffer bank (4)                4 mW each  6.35 mA each, 25.4 mA
Pointer macro (2)                    3 mW each  4.76 mA each, 9.5 mA
Macros in total                      22 mW      34.9 mA
Standard cells                       to be       to be measured from the
                                     measured    workload activity
===================================  =========  =========================

The macro powers are the planning figures of the requirements, not values from
the macros' views. The IR-drop result is an estimate until the macros have
characterized power.


Size plan
=========

SKID_DEPTH moves the size the most, about 2,200 cells for each step of one
entry *(plan estimate)*. The block is counted at the first synthesis and again
at the first placement. The clock tree, scan-shift hold buffers and macro hold
buffers add about 4,700 instances *(plan estimate)* after synthesis. SKID_DEPTH
is then set, within 2 to 6, to come nearest 50,000 placed instances with that
growth counted. If no legal depth comes near, the planned size is corrected
here, and no logic is added or removed to reach it.

================================================  ===============  ================================
Quantity                                          Plan estimate    Measured (run)
================================================  ===============  ================================
Standard-cell area at synthesis (um2)             5,700            5,905 (F4)
Cells at synthesis, SKID_DEPTH = 4                about 45,300     38,967 (F4)
Cells per SKID_DEPTH step                         about 2,200      4,200 at synthesis,
                                                                   4,400 placed (D1)
Instances at first placement                      n/a              48,862 (F7)
Instances added by tree, scan and hold buffers    about 4,700      4,825 (F8)
Instances after routing, without fill             about 50,000     53,687 (F8)
Flops in scan chains                              about 8,200      10,893 (F7)
SKID_DEPTH chosen                                 4                4 (D1)
Core outline (um)                                 114 x 228        113.94 x 230.04 (F7)
================================================  ===============  ================================

Measured, one step of depth moves about twice the plan's figure, and depth 4
stays nearest 50,000 (about 52,100 routed cells against 47,500 at depth 3, run
D1). On the 54% outline of run F7 the lane input registers stand beside their
pins, so their input paths are short, and hold repair at the fast corner puts
about 2,000 more delay buffers on them (4,891 hold buffers against 2,920 in run
F6). The routed block has 53,687 cells (run F8) against 51,650 in run F6.
The runs named in the table are recorded in the runs folder.

The clock gates of release 1.1 change the counts. Synthesis gives 39,464
cells (36 clock gates, 30 of them new), the first placement 49,125, and the
routed block 54,393 (run G4), of which 336 are clock gates after the skid
gates are copied in layout. The ECO of release 1.2 added 102 cells (83 of
logic and 19 hold buffers), so its routed block had 54,495 (run W4).

Release 2.0 synthesizes FREE_MIN with the rest, and the routed block has
53,721 cells of logic and 1,020 spare cells apart from them (run L2). Against
the 2.0 logic without spares (53,163 cells, run N1), the difference is almost
all hold buffers on the lane inputs, which the flow now repairs with 8 ps more
in hand (run L1 gives the cause).
