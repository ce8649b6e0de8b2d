====================
Achinsk-OQ interface
====================

Achinsk-OQ has four functional interfaces. The fabric lanes run on
``fabric_clk``, the packet memory, descriptor and release interfaces on
``buffer_clk``, and the register ring on ``ring_clk``. The three clocks are
mutually asynchronous, and each interface is synchronous to its clock. The
structure behind the ports, the DRR rules and the free-list rules are given in
the Achinsk-OQ specification.

Signals are active high except the three resets. A port is sampled at the
rising edge of its clock, and every output is driven straight from a register.
Where this page counts from an event, edge n is the n-th rising edge of the
clock after the event, and cycle n is the clock period that ends at edge n.


Parameters
==========

================  =========  =======  ===================================
Parameter         Default    Legal    Function
================  =========  =======  ===================================
``SKID_DEPTH``    4          2 to 6   Entries per lane skid, and the
                                      credits each lane gets after reset
``RING_NODE_ID``  ``8'h10``  any      Address of the node on the ring
                                      (``addr[15:8]``)
================  =========  =======  ===================================


Ports
=====

N is the lane number, 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 14 46

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``fabric_clk``
     - in
     - 1
     - 
     - 1.25 GHz, from the fabric PLL
   * - ``buffer_clk``
     - in
     - 1
     - 
     - 1.0 GHz (grade 1000) or 1.1 GHz (grade 1100), from the shared-buffer
       PLL
   * - ``ring_clk``
     - in
     - 1
     - 
     - 250 MHz, register ring
   * - ``scan_clk``
     - in
     - 1
     - 
     - 100 MHz, test only
   * - ``fabric_rst_n``
     - in
     - 1
     - asynchronous
     - Reset of the fabric domain, active low
   * - ``buffer_rst_n``
     - in
     - 1
     - asynchronous
     - Reset of the buffer domain, active low
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - Reset of the ring domain, active low
   * - ``laneN_valid``
     - in
     - 1
     - fabric_clk
     - A beat is on the lane
   * - ``laneN_data``
     - in
     - 256
     - fabric_clk
     - Beat data
   * - ``laneN_hdr``
     - in
     - 16
     - fabric_clk
     - Cell header, read on beat 0 only
   * - ``laneN_credit``
     - out
     - 1
     - fabric_clk
     - One credit per cycle high
   * - ``pm_slot_grant``
     - in
     - 1
     - buffer_clk
     - The block may write packet memory in the next cycle
   * - ``pm_wr_valid``
     - out
     - 1
     - buffer_clk
     - Cell write to packet memory
   * - ``pm_wr_addr``
     - out
     - 11
     - buffer_clk
     - Cell pointer
   * - ``pm_wr_data``
     - out
     - 512
     - buffer_clk
     - Cell, beat 0 in bits [255:0] and beat 1 in bits [511:256]
   * - ``dq_valid``
     - out
     - 1
     - buffer_clk
     - A descriptor is offered to the egress MAC
   * - ``dq_ptr``
     - out
     - 11
     - buffer_clk
     - Pointer of the cell
   * - ``dq_hdr``
     - out
     - 16
     - buffer_clk
     - Header of the cell, as received on beat 0
   * - ``dq_ready``
     - in
     - 1
     - buffer_clk
     - The MAC takes the descriptor
   * - ``rel_valid``
     - in
     - 1
     - buffer_clk
     - The MAC releases a pointer
   * - ``rel_ptr``
     - in
     - 11
     - buffer_clk
     - Released pointer
   * - ``ring_in_valid``, ``ring_in_kind``, ``ring_in_addr``,
       ``ring_in_data``
     - in
     - 1, 2, 16, 32
     - ring_clk
     - Ring packet arriving from the previous node
   * - ``ring_out_valid``, ``ring_out_kind``, ``ring_out_addr``,
       ``ring_out_data``
     - out
     - 1, 2, 16, 32
     - ring_clk
     - Ring packet to the next node
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional operation, 1 in shift and capture
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - 1 in shift. Changes only while ``scan_clk`` is low.
   * - ``scan_in``
     - in
     - 16
     - scan_clk
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan_clk
     - Scan chain outputs, low in the RTL and connected when the chains are
       stitched in layout

In functional operation ``test_mode`` and ``scan_en`` are both 0. Data outputs
(``pm_wr_addr``, ``pm_wr_data``, ``dq_ptr``, ``dq_hdr``, and the ring fields
other than ``ring_out_valid``) carry no meaning while their valid is low.


Fabric lanes
============

A beat is transferred in each ``fabric_clk`` cycle in which ``laneN_valid``
is 1. There is no ready signal. Instead the sender needs one credit for each
beat, and each cycle in which ``laneN_credit`` is 1 gives it one credit. A
credit pulse in cycle t lets the sender use the credit in cycle t + 1 or
later. A beat sent without a credit breaks the protocol, and its outcome is
undefined.

After a fabric reset the sender holds no credits, and the block gives each
lane SKID_DEPTH credits in consecutive cycles (see Resets). Beyond these, the
block returns one credit for each beat that leaves the skid, whether it was
written or discarded, with at most one pulse per cycle. The delay from a beat
leaving the skid to its credit is not specified. When a lane has been idle
long enough for its skid to empty, the sender again holds exactly SKID_DEPTH
credits.

The beats of a lane alternate beat 0, beat 1 from the end of a fabric reset.
Each pair is one cell, and idle cycles may fall between the two beats. Beat 0
carries the header on ``laneN_hdr``, and the header on beat 1 is ignored.

=======  ============  ======================================================
Bits     Field         Use
=======  ============  ======================================================
[2:0]    class         Class queue of the cell, 0 to 7
[8:3]    length        Byte count less one, so 1 to 64 bytes. DRR charges it.
[9]      SOP           Start of packet, passed to the MAC
[10]     EOP           End of packet, passed to the MAC
[15:11]  (free)        Passed to the MAC
=======  ============  ======================================================

All 16 header bits reach ``dq_hdr`` unchanged.

The cells of one lane reach packet memory in the order they were sent, and
the cells of different lanes interleave in an order that is not specified.
When the front buffer is full, first beats wait in their skids and the credits
stop. No beat is lost.

One lane alone can fill the drain at SKID_DEPTH 4 or more. Below that, its
rate is not specified.


Packet memory
=============

A ``pm_slot_grant`` in cycle t means that the block may write in cycle t + 1.
If a cell is waiting in the drain's output register in cycle t,
``pm_wr_valid`` is 1 in cycle t + 1, with the cell's pointer on
``pm_wr_addr`` and the cell on ``pm_wr_data``. Otherwise the grant goes
unused. ``pm_wr_valid`` is 1 for exactly one cycle per cell, and only in the
cycle after a grant.

Grants may come in either phase of the block's two-cycle rhythm, but there
must be at least one cycle without a grant between two grants. With grants
every other cycle and cells available, the block writes one cell every two
cycles, 256 Gb/s at grade 1000 and 281.6 Gb/s at grade 1100.

After a buffer reset the cells are written at pointers 0, 1, 2 and so on up
to 2047, in order. Later cells are written at released pointers, in an order
that is not specified. A pointer is held from the write of its cell until the
MAC releases it (or until a buffer reset), and a held pointer is not written
again. The cells of a stopped class are discarded before they reach packet
memory.


Descriptors
===========

Each cell written to packet memory is offered once as a descriptor, with
``dq_ptr`` equal to the ``pm_wr_addr`` of its write and ``dq_hdr`` equal to
its header. A descriptor is transferred in a cycle in which ``dq_valid`` and
``dq_ready`` are both 1. Once ``dq_valid`` is 1 it stays 1, with ``dq_ptr``
and ``dq_hdr`` unchanged, until the transfer. A second descriptor waiting in
the output is on ``dq_*`` in the cycle after the first transfers.

Within a class, descriptors leave in the order of the cells' packet-memory
writes. Which class goes next follows the DRR rules of the Achinsk-OQ
specification (section Scheduler). With ``dq_ready`` held at 1, a descriptor
is transferred every other cycle while an active class holds cells. The MAC
may hold ``dq_ready`` low for any time, and no descriptor is then lost or
repeated.


Releases
========

A cycle with ``rel_valid`` at 1 releases the pointer on ``rel_ptr``. There is
no ready signal, and a release may come in every cycle without limit.

The MAC must release only a pointer that it has taken in a descriptor and not
released since, and it must release each such pointer once. A release that
would make more than 2048 pointers free (FREE_COUNT already 2048, staged
releases counted) is dropped and counted in DROPPED_RELEASES. No other wrong
release is detected.


Resets
======

The table lists, for each reset, the inputs that are ignored and the outputs
that are held at 0 while the domain is in reset.

================  ==========================================  ===================
Reset port        Inputs ignored                              Outputs held at 0
================  ==========================================  ===================
``fabric_rst_n``  ``laneN_valid``                             ``laneN_credit``
``buffer_rst_n``  ``pm_slot_grant``, ``dq_ready``,            ``pm_wr_valid``,
                  ``rel_valid``                               ``dq_valid``
``ring_rst_n``    ``ring_in_valid``                           ``ring_out_valid``
================  ==========================================  ===================

Counting from the fall of the reset port, the domain's reset asserts at edge 1
and clears its registers at edge 2. A transfer sampled at edge 1 is still
taken, but whatever it started is cleared at edge 2. Inputs sampled from edge
2 on are ignored, and the outputs above are 0 from edge 2 until the reset
ends.

Counting from the rise of the reset port, with the rise at least a setup time
before edge 1, the reset ends at edge 3. Inputs sampled at edges 1 to 3 are
ignored, and a transfer sampled at edge 4 is the first that is accepted. A rise
within the setup window of edge 1 can move all counts one edge later. The reset
may be of any length.

=====================  =========================================================
Reset ends             First transfers
=====================  =========================================================
``fabric_rst_n``       ``laneN_credit`` is 1 in cycles 5 to 4 + SKID_DEPTH, so a
                       sender that starts from no credits sends its first beat in
                       cycle 6.
``buffer_rst_n``       ``pm_slot_grant``, ``dq_ready`` and ``rel_valid`` are
                       accepted from cycle 4. A release in cycle 4 finds all 2048
                       pointers free, so it is dropped and counted.
``ring_rst_n``         A packet on ``ring_in`` in cycle 4 is passed on or taken
                       off as usual.
=====================  =========================================================

A reset of one domain alone affects the others as follows. The Achinsk-OQ
specification (section Resets) lists what each clears inside the block.

* ``fabric_rst_n`` alone loses the beats in the skids, cells of which only
  beat 0 was written, and the finished cells that the drain has not popped.
  The lost finished cells are counted in DROPPED_CELLS, which counts at most
  the cells whose both beats were accepted and that did not reach packet
  memory. A cell in the drain's output register and all queued cells are
  delivered normally. A cell that the drain has popped is delivered normally
  too, so up to two finished cells in the drain survive a fabric reset.
* ``buffer_rst_n`` alone loses all queued cells, the descriptors not yet
  transferred and the cells in the front buffer, and frees all 2048
  pointers. The settings return to their reset values and the buffer-domain
  counters to 0. The skids keep their beats, and a lane in mid-cell has that
  cell's beat 1 discarded and its credit returned. The egress MAC must be
  reset with it (see the integration notes).
* ``ring_rst_n`` alone loses a request in flight and any packet on the ring
  while the node is in reset. Traffic goes on with the settings in force.

After any of these, no cell is written twice, no cell is written with another
cell's data, and a lost cell does not appear later.


Register ring
=============

A ring packet has the fields ``valid``, ``kind[1:0]``, ``addr[15:0]`` and
``data[31:0]``. ``addr[15:8]`` is the node and ``addr[7:0]`` the register
offset.

======  ===============  ======================================================
Kind    Packet           Data
======  ===============  ======================================================
0       read             ignored
1       write            value to write
2       read response    value read, unused bits 0
3       write            data of the write request, unchanged
        acknowledge
======  ===============  ======================================================

Packet timing
-------------

#. A packet on ``ring_in`` in cycle t that is not taken off appears unchanged
   on ``ring_out`` in cycle t + 1. This includes responses and requests for
   other nodes.
#. A read or write request with ``addr[15:8]`` equal to RING_NODE_ID that
   arrives while the node is idle is taken off, so ``ring_out_valid`` is 0 in
   cycle t + 1. The node is busy from then until its response has been sent.
#. A request for this node that arrives while the node is busy passes on
   unchanged, and no response is made to it.
#. The response carries the request's ``addr``. It is sent in the first cycle
   after the value is ready in which ``ring_out`` is free, which is a cycle
   t + 1 whose ``ring_in`` packet in cycle t was empty or taken off. A
   passing packet is not delayed or dropped.
#. The response is sent no later than the first cycle from t + 11 on in
   which ``ring_out`` is free, where t is the cycle of the request on
   ``ring_in``. Each access crosses into the domain of its register and back,
   so even a read takes a few ring cycles.
#. A request whose target domain is in reset is held in the node until that
   domain has left reset, and the access is then made once. Its response is
   sent no later than the first cycle from r + 14 on in which ``ring_out`` is
   free, where r is the first ``ring_clk`` cycle that begins after the
   domain's reset port rises. A request taken off in the ``ring_clk`` cycle
   in which the reset port falls, or in either of the two cycles after it,
   may instead be made before the node sees the reset, and then meets it as a
   request in flight (section Where requests meet).

The ring master must keep at most one request to this node in flight, from
sending it until it receives the response. It may send packets for other
nodes at any time.

Access rules
------------

* A read returns the register's value in force in its domain, taken at
  the moment the access reaches that domain.
* A write to a setting is acknowledged only after the buffer domain has taken
  the value, so a read sent after the acknowledge returns the new value. A
  QUANTUM value below 64 is stored as 64, and reads return the stored value.
* A write to a read-only register or to an unlisted offset is ignored and
  acknowledged. An unlisted offset reads 0.
* A write-one-to-clear field (W1C) is cleared by a write of 1 to it, and a
  write of 0 leaves it as it is.
* Bits outside a register's fields read 0 and are ignored on a write.
* Counters are 32 bits wide and wrap.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 10 10 36

   * - Offset
     - Name
     - Access
     - Domain
     - Reset
     - Function
   * - 0x00 to 0x07
     - QUANTUM0 to QUANTUM7
     - RW [15:0]
     - buffer
     - 256
     - DRR quantum of the class in bytes, 64 to 65,535
   * - 0x08
     - CLASS_ENABLE
     - RW [7:0]
     - buffer
     - 0xFF
     - Bit c enables class c
   * - 0x09
     - ERROR_INJECT
     - RW
     - buffer
     - 0
     - Error injection into the next memory write (fields below)
   * - 0x10 to 0x17
     - ENQUEUED0 to ENQUEUED7
     - RO 32
     - buffer
     - 0
     - Cells of the class written to packet memory and enqueued
   * - 0x18 to 0x1F
     - DEQUEUED0 to DEQUEUED7
     - RO 32
     - buffer
     - 0
     - Descriptors of the class transferred to the MAC
   * - 0x20 to 0x23
     - LANE_BEATS0 to LANE_BEATS3
     - RO 32
     - fabric
     - 0
     - Beats accepted on the lane, including beats later discarded
   * - 0x24
     - ECC_SINGLE
     - RO 32
     - buffer
     - 0
     - Corrected single-bit errors, both memories
   * - 0x25
     - ECC_DOUBLE
     - RO 32
     - buffer
     - 0
     - Uncorrectable errors, both memories
   * - 0x26
     - DROPPED_CELLS
     - RO 32
     - buffer
     - 0
     - Finished cells lost to a front-path reset, and cells of a stopped
       class discarded by the drain
   * - 0x27
     - DROPPED_RELEASES
     - RO 32
     - buffer
     - 0
     - Releases dropped because all 2048 pointers were free
   * - 0x28
     - STATUS
     - W1C [1:0]
     - buffer
     - 0
     - Error status (fields below)
   * - 0x30 to 0x37
     - QUEUE_LENGTH0 to QUEUE_LENGTH7
     - RO [11:0]
     - buffer
     - 0
     - Cells of the class enqueued and not yet granted
   * - 0x38
     - FREE_COUNT
     - RO [11:0]
     - buffer
     - 2048
     - Free pointers, staged and prefetched ones included
   * - 0x39
     - FREE_MIN
     - RW [11:0]
     - buffer
     - 2048
     - Lowest FREE_COUNT since the last buffer reset or restart. A write
       of any value restarts it.

The LANE_BEATS counters are reset by ``fabric_rst_n``. All other registers are
reset by ``buffer_rst_n``, and none by ``ring_rst_n``.

=======  ===========  ========================================================
Bits     Field        ERROR_INJECT
=======  ===========  ========================================================
[5:0]    bit A        Bit of the 39-bit stored word to invert, 0 to 38
[11:6]   bit B        Second bit to invert
[12]     double       1 inverts bits A and B, 0 inverts bit A only
[13]     target       0 link memory, 1 free memory
[16]     arm          Write 1 to arm. Reads 1 until the injection is made.
=======  ===========  ========================================================

=======  ===========  ========================================================
Bits     Field        STATUS
=======  ===========  ========================================================
[0]      double seen  An uncorrectable error has been found since the last
                      buffer reset or clear. Write 1 to clear.
[1]      single seen  A corrected single-bit error has been found in either
                      memory since the last buffer reset or clear. Write 1
                      to clear.
[15:8]   stopped      Bit 8 + c is set while class c is stopped. Read only.
=======  ===========  ========================================================

Error flags
-----------

Double seen is set by every event that ECC_DOUBLE counts, and single seen by
every event that ECC_SINGLE counts. A flag set in cycle *t* reads 1 from a read
taken in cycle *t* + 1 on, and stays set until it is cleared or a buffer reset
clears it.

* A ring write to STATUS clears each flag whose data bit is 1, in the buffer
  cycle after the domain takes the write. A data bit of 0 leaves its flag as it
  is, and data bits [31:2] are ignored. The write is acknowledged like a write
  to a setting, once the domain has taken it, so a read sent after the
  acknowledge shows the clear.
* If the event that sets a flag comes in the cycle in which the domain takes a
  write that clears it, the flag stays set. An event in an earlier cycle, after
  the read that found the flag set, is cleared with it and shows only in the
  counter, so software that must see every error compares ECC_SINGLE or
  ECC_DOUBLE as well.
* Clearing double seen restarts no class. The stopped bits, the classes that
  they stop and the counters are unchanged by a write to STATUS.

Chip software polls STATUS, and writes back the flags that it found set, so
that it learns of the next error without comparing the counters.

Free-pointer low watermark
--------------------------

FREE_MIN follows FREE_COUNT one buffer_clk cycle late. If FREE_COUNT is *n* in
cycle *t*, FREE_MIN is at most *n* from cycle *t* + 1 on, until the next
restart or buffer reset. FREE_MIN never rises by itself.

* A read taken in cycle *t* returns the lowest FREE_COUNT of the cycles from
  the restart, or from the end of the last buffer reset, to cycle *t* - 1, and
  2048 if FREE_COUNT has not fallen since the reset. A read changes nothing.
* A write of any value is a restart. If the buffer domain takes it in cycle
  *t*, FREE_MIN in cycle *t* + 1 equals the FREE_COUNT of cycle *t*, even when
  that is higher than the old FREE_MIN. The write data is ignored, and the write
  is acknowledged like a write to a setting, once the domain has taken it. A
  read sent after the acknowledge therefore returns only values from cycle *t*
  on.
* A buffer reset sets FREE_MIN to 2048 at edge 2, together with FREE_COUNT, and
  it reads 2048 until the first pointer is taken after the reset ends.

Chip software that sizes thresholds from the watermark restarts it, runs
traffic, and reads it. A value of 0 means that no pointer was free in at least
one cycle.

Counter identities
------------------

When traffic has stopped and no descriptor is waiting on ``dq_valid``, the
counters obey the following identities, which a testbench can check after any
run:

* ENQUEUEDc - DEQUEUEDc = QUEUE_LENGTHc, modulo 2^32.
* FREE_COUNT + the sum of QUEUE_LENGTHc + the pointers that the MAC holds +
  1 if a cell waits in the drain's output register = 2048 - the pointers of
  free words dropped for double-bit errors.


Error injection
===============

Write ERROR_INJECT with arm set to 1. The next word written to the target
memory has bit A inverted, and bit B too when double is 1, and arm then
clears. The inverted bits are the OR of the selected bits, so A equal to B
gives a single-bit error, and an index above 38 selects no bit. Writing
ERROR_INJECT with arm 0 withdraws an injection that has not been made yet.

An injected error is found only when its word is read:

* The link memory is written at each enqueue into a class that already holds
  a cell, and the word written is the link word of the class's old tail. The
  word of cell P is read when P moves up to the head while the class keeps at
  least two cells after the move. To see an error, send traffic on one class
  alone and keep the class disabled. Once two cells are queued, arm the
  injection and send a third cell, whose enqueue writes the link word of the
  second. When the class is enabled again, granting the first cell reads
  that word. An enqueue of any other class in between would take the
  injection instead.
* The free memory is written with each pair of staged releases, and read
  only after the never-used counter has handed out all 2048 pointers since
  the last buffer reset.

The effect of a found error is given in the Achinsk-OQ specification (section
Error outcomes). A buffer reset disarms a pending injection.


Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address or
resource. "Free" means that either order is correct and a testbench must
accept both. An enqueue meets a dequeue when it completes in the write cycle
in which its class is granted.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Enqueue of B into an empty class
     - No dequeue can meet it. B becomes the head, the count becomes 1, and no
       link word is written.
   * - Enqueue of B meets the dequeue of A, class held A
     - A is granted and B becomes the head. The link word of A is written with
       B. The count stays 1.
   * - Enqueue of C meets the dequeue of A, class held A, B
     - A is granted, B moves up to the head and C becomes the second cell. The
       link word of B is written with C, and no refill read is made. The count
       stays 2.
   * - Enqueue of D meets the dequeue of A, class held A, B, C
     - A is granted and B moves up. The next cycle reads the link word of B,
       which names C as the second cell. D is written into the link word of C
       and becomes the tail. The count stays 3.
   * - Back-to-back dequeues of one class
     - A class granted in consecutive write cycles does not wait for the link
       memory, because each refill is bypassed into the head when it arrives
       in the cycle of the next move. Descriptors leave in order A, B, C, D in
       all cases above.
   * - Cells of two lanes
     - They interleave. Each lane's order is kept, and the order between
       lanes is free. Two first beats waiting for the last free slot are
       served in round-robin order, and the other waits.
   * - Release and pointer pop in one cycle
     - Both happen and FREE_COUNT is unchanged. The released pointer is not
       the one handed out in that cycle.
   * - Release while FREE_COUNT is 2048
     - Dropped and counted in DROPPED_RELEASES, even with a pop in the same
       cycle.
   * - Slot grant and buffer reset
     - A grant sampled at edge 1 after the fall of ``buffer_rst_n`` may still
       give a write in cycle 2 (free). That cell is lost with the queues.
       Grants from edge 2 on are ignored.
   * - Slot grant with no cell waiting
     - Unused. Nothing is written.
   * - ``dq_ready`` low while a class is eligible
     - Grants stop when the two-entry descriptor output is full, and the
       deficits stay as they are. Nothing is lost. Room is judged at the
       start of the write cycle, so a write cycle that starts with two
       descriptors waiting makes no grant, even if one transfers in it.
   * - Ring write to a setting and the logic that uses it
     - The value takes effect in the buffer cycle after the domain takes it.
       Which grant or quantum addition first uses it is free. Each grant, and
       the quantum addition that it rests on, follows either the old
       CLASS_ENABLE or the new one, never a mix of the two.
   * - Counter read and a counter event in the same cycle
     - The value read may or may not include that event (free). A read after
       traffic has stopped returns the exact count.
   * - Ring write, then read of the same register
     - The read returns the written value, because the master sends the read
       only after the write's acknowledge. FREE_MIN is the exception: a write
       restarts it, and the read returns what it has held since.
   * - Ring write to a counter
     - Ignored and acknowledged. Counting goes on.
   * - STATUS clear in the cycle of an error that sets the same flag
     - The flag stays set, and the error is counted. The clear of the other
       flag, if its bit is 1, takes effect.
   * - STATUS clear and a buffer reset
     - As for any request in flight at a buffer reset, a response is always
       sent. Both flags are 0 when the reset ends, whether or not the clear
       took effect.
   * - FREE_MIN restart in a cycle in which FREE_COUNT changes
     - The restart takes the FREE_COUNT in force in the cycle of the take,
       before the change. The changed value counts from the next cycle, so
       FREE_MIN then holds the lower of the two.
   * - FREE_MIN read in a cycle in which FREE_COUNT changes
     - The read returns the lowest value of the earlier cycles. The changed
       value is not included, and neither is the FREE_COUNT of the read's own
       cycle.
   * - FREE_MIN restart and a buffer reset
     - As for any request in flight at a buffer reset, a response is always
       sent, and whether the restart took effect is free. Either way FREE_MIN
       is 2048 when the reset ends, and a restart taken in the first accepted
       cycle after it (cycle 4) also gives 2048. A read of FREE_MIN in flight
       at the reset may return 0, like any read that the reset meets, so a 0
       read across a buffer reset does not show that the pool ran dry.
   * - ERROR_INJECT write in the cycle the armed injection is made
     - The write wins. The new setting stays armed if its arm bit is 1.
   * - Ring request for this node while one is in flight
     - Passed on unchanged, not taken off and not answered.
   * - Ring request in flight when its target domain is reset alone
     - A response is always sent. Whether the access takes effect is free,
       and it is not made twice. A read that the reset meets returns either
       0 or the register's value, never a mix of the two. A request sent
       after that reset ends is carried out normally, and the reset does not
       repeat an earlier request.
   * - Ring request sent while its target domain is held in reset
     - The node takes it off the ring and holds it, with no response, until
       the domain has left reset. The access is then made once, so a write
       takes effect and a read returns the register's value after the reset.
       The response follows packet timing rule 6.
   * - Ring read whose value is ready when its target domain is reset alone
     - The response carries that value, even if it waits for a free ring slot
       across the reset.
   * - Ring request in flight at a ring reset
     - Lost, with no response. A write may or may not have taken effect
       (free). The reset can cause a read in the target domain, which changes
       nothing, but not a write.
   * - Class stopped while its cell waits in the drain's output register
     - That cell already has a pointer. It is written and enqueued into the
       stopped class, where it stays until a buffer reset. Later cells of the
       class are discarded and counted.
   * - Class disabled while it holds cells
     - It keeps its cells and deficit, still takes new cells and gets no
       quanta. When it is enabled again it is served with the deficit it had.
   * - First beat 1 of a lane after a buffer reset cut its cell
     - Discarded, its credit returned and counted in LANE_BEATS.
