Calendar, state access, table initialization and memory BIST
============================================================

These units keep the state of the 2,048 connections and run the rate loop.
``calendar`` holds the slot timer, the walker that examines the calendar
lists one slot ahead, the due queue and the releaser. ``state_access`` owns
the functional ports of the ten SRAM macros and serves the calendar, the
backward RM and queue-count updates, the host's table access and the fill.
It contains ``table_init``, which clears the tables after a core reset and
writes fill ranges. ``mem_bist`` runs a March C- test through the macros'
BIST ports. ``sram_512x64`` and ``sram_512x32`` wrap the kit macros. All of
them run on ``core_clk`` and are reset by the synchronized core reset.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``calendar``
     - Slot timer, walker, due queue with its overflow chain, releaser,
       slot statistics
   * - ``state_access``
     - Request flops of the ten macros, access priorities, the
       per-connection interlock, the backward RM and queue-count agents,
       host table access
   * - ``table_init``
     - Clear after reset, fill from the template (inside ``state_access``)
   * - ``mem_bist``
     - ``bist_mode`` sampling, March C- over all ten macros
   * - ``sram_512x64``, ``sram_512x32``
     - Kit macro ``u_macro``, read data capture flop, ``A_DLY`` tied to 1

Per-connection state
--------------------

Connection ``c`` lives in bank ``c[1:0]``, word ``c[10:2]``, of a rate macro
(``RATE0`` to ``RATE3``) and a parameter macro (``PARAM0`` to ``PARAM3``).
Calendar slot ``s`` lives in word ``s[9:1]`` of ``CAL_HEAD`` and
``CAL_TAIL``, in bits 15..0 for an even slot and 31..16 for an odd one. The
field layout is the one given in the Tables section of the Interface
chapter. Every write uses the macros' bit mask, so each agent writes only
the fields it owns, and the masks are kept as field enables in flops.

.. list-table:: Fields and their writers while scheduling runs
   :header-rows: 1
   :widths: 26 74

   * - Field
     - Written by
   * - ACR
     - Releaser (after a cut and the limits), backward RM agent
   * - PCR, MCR
     - Host and fill only
   * - ER
     - Backward RM agent
   * - Next
     - Walker (new list, overflow chain, carried list), releaser
       (append behind an old tail, prepend to a new list)
   * - Queue count
     - Releaser (token), queue-count agent
   * - Unanswered count
     - Releaser (forward RM cell), backward RM agent (BN 0)
   * - Cells since FRM
     - Releaser
   * - Nrm, RIF, RDF, CDF, CRM
     - Host and fill only
   * - Revolutions
     - Walker, releaser, queue-count agent (only from 7 to 0)

A fill writes every field except next and revolutions. A host write of a
parameter word writes next and revolutions only while ``sched_en`` is 0.

The revolutions field says where a connection is. A value of 7 means that it
is in no list and not in the due queue. Any other value means that it is in
exactly one calendar list, in the due queue or its overflow chain, or in the
releaser. A connection in a list with revolutions ``n`` is released at the
``n+1``-th visit of its list, counting the next one.

The slot window
---------------

The calendar works in windows of 20 core cycles, numbered 0 to 19, which
start when ``init_done`` rises. ``sched_en`` is sampled at cycle 14. A window
that follows a sample of 1 is an active slot: ``slot_tick`` pulses at its
cycle 0, the slot number goes up by one, the walker walks and the releaser
may release. A window that follows a sample of 0 starts nothing new, so the
slot number, the due queue and the carried list stay as they are, and the
calendar resumes with the next slot when ``sched_en`` returns. Work that was
started in an active window always finishes. The last list write after
``sched_en`` clears is made at most 30 core cycles later, so wait at least
40 core cycles before you rewrite next or revolutions fields or calendar
entries with host writes. Queue-count links still enter the due queue and
its overflow chain while scheduling is stopped, so rewrite the next field
only of connections with revolutions 7.

During slot ``t`` the walker follows the list of slot ``t+1``, and the
releaser releases the connection at the head of the due queue. The memory
accesses of both are placed on fixed cycles of the window, so they never
compete with each other and the rate loop has a fixed length.

.. list-table:: Calendar accesses in each window (cycle in which the macro is accessed)
   :header-rows: 1
   :widths: 9 51 40

   * - Cycle
     - ``PARAM`` and ``RATE``
     - ``CAL_HEAD`` and ``CAL_TAIL``
   * - 0
     - Walker reads entry 1 (every bank claimed)
     -
   * - 1
     - Walker joins the carried list to the slot's own list
     -
   * - 2
     - Walker write for the decision of cycle 1
     -
   * - 3
     - Walker reads entry 2
     - Walker writes back the new list of the walked slot
   * - 4
     - Releaser reads the connection's two words
     -
   * - 5
     - Walker writes the revolutions of that list's tail
     -
   * - 6
     - Walker reads entry 3
     -
   * - 7
     - Walker write
     -
   * - 8
     - Overflow refill reads the successor of the chain's head
     -
   * - 9
     - Walker reads entry 4
     -
   * - 10
     - Walker write
     -
   * - 11
     - A newly linked connection joins the overflow chain
     -
   * - 12
     - Walker reads entry 5
     -
   * - 13
     - Walker write
     -
   * - 14
     - Releaser writes the connection's own fields and ACR
     - Releaser reads the tail of the target slot
   * - 15
     - Walker reads entry 6
     - Releaser writes the target slot's tail
   * - 16
     - Walker write
     - Walker reads both ends of the slot after next
   * - 17
     - Releaser links behind the old tail (every bank claimed)
     - Releaser writes the head if the list was empty
   * - 18
     - Free
     -
   * - 19
     - Walker write, backward RM redo write (``RATE`` only)
     -

Rows without an entry are free for the other requesters, and so is every
bank that the calendar does not claim in its cycle.

The walker
----------

The walk of slot ``w`` takes place in the window of slot ``w-1``. At cycle
16 of the window before, the walker reads the head and tail of ``w``. The list
it walks is the carried list, if one is left from the previous slot,
followed by the list of ``w``. It reads up to six entries, at cycles 0, 3, 6,
9, 12 and 15. The next field of an entry comes out of the capture flop at
cycle ``r+2`` and goes straight into the address flops of the next read at
cycle ``r+3``, which is the only path that uses read data in the cycle it
arrives.

.. list-table:: Walker pipeline for an entry read in cycle r
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Step
   * - r
     - ``PARAM`` and ``RATE`` of the entry are read. Every bank is claimed,
       because the bank comes from the previous entry's read data.
   * - r+2
     - The next field selects the following entry. Revolutions and ACR
       are registered.
   * - r+3
     - Due (revolutions 0), unlinked (7), low rate (ACR code below
       0x532E, which is 814 cells/s)
   * - r+4
     - ``draw_valid`` for a due low-rate entry
   * - r+6
     - Decision, with ``draw_release``
   * - r+7
     - Write: the new list's tail gets this entry as next, or the overflow
       chain's tail does

.. list-table:: Decision for an examined entry
   :header-rows: 1
   :widths: 40 60

   * - Entry
     - Action
   * - Revolutions 1 to 6
     - Appended to the new list of ``w`` with revolutions minus one
   * - Revolutions 0, not low rate
     - Pushed into the due queue
   * - Revolutions 0, low rate, draw releases
     - Pushed into the due queue
   * - Revolutions 0, low rate, draw does not release
     - Appended to the new list of ``w`` with revolutions 6, so it is
       visited again exactly 7,168 slots later
   * - Revolutions 7
     - Dropped from the list (left over from a host table write)

The new list of ``w`` is built in registers apart from the list being walked.
Each append writes the next and revolutions fields of the previous tail,
and at cycle 3 of the following window the new list's head and tail are
written to ``CAL_HEAD`` and ``CAL_TAIL`` of ``w``. The revolutions of its
last entry are written at cycle 5. A connection that the releaser relinks
into ``w`` while ``w`` is being walked is put at the head of the new list,
with its next field written in the releaser's own write.

If the list holds more entries than the six reads, the walker carries the
rest. The entry that the sixth read points to becomes the first of the
carried list, and the last entry of the walked list becomes its last. The
next walk starts with the carried list, so it stands in front of the
following slot's own entries. At cycle 1 the last carried entry's next
field is set to the head of that slot. When the walker reads that entry
before the write lands, it takes the head from its register. A carried entry
that is not due is examined one slot late, and its next release comes one
slot late.

Revolutions
~~~~~~~~~~~

At a release in slot ``t`` with the interval ``I`` from the rate engine, the
connection goes to slot ``(t + I) mod 1024`` with revolutions
``floor((I - 2) / 1024)``. An interval of 1 puts it straight into the due
queue. A relink into the slot being walked goes into that slot's new list,
so its first visit is one revolution later.

.. list-table:: Edge cases of the interval
   :header-rows: 1
   :widths: 14 22 16 48

   * - ``I``
     - Target slot
     - Revolutions
     - Next release
   * - 1
     - Due queue
     - 0
     - Slot ``t+1``
   * - 2
     - ``t+2``
     - 0
     - Visited during ``t+1``, released in ``t+2``
   * - 1023
     - ``t-1``
     - 0
     - ``t+1023``
   * - 1024
     - ``t``
     - 0
     - ``t+1024``
   * - 1025
     - ``t+1`` (new list)
     - 0
     - ``t+1025``
   * - 1026
     - ``t+2``
     - 1
     - ``t+1026``
   * - 2048
     - ``t``
     - 1
     - ``t+2048``
   * - 2049
     - ``t+1`` (new list)
     - 1
     - ``t+2049``
   * - 7168
     - ``t``
     - 6
     - ``t+7168``

A low-rate connection has the interval 7,168 from the rate engine, and at
each due visit the draw decides whether it is released. Whether the
release is in rate is decided by the releaser, not by the draw.

The due queue
-------------

The due queue holds up to eight connections in release order. The releaser
takes its head at cycle 3 of every active slot. The walker, the overflow
refill and the queue-count links may fill it to seven, and the eighth place
is kept for a connection with an interval of 1 coming back from the
releaser. That connection is put in front of the entries that the walker
has pushed for the next slot, behind any older ones, so a line-rate
connection is released in every slot unless connections that fell due
earlier are still waiting.

When the queue has no place, or the overflow chain is not empty, a due
connection is chained behind the overflow chain's tail through its next
field. At cycle 7 of every slot the chain's head moves into the queue if
there is a place, and its successor is read at cycle 8. The walker therefore
never stops at a full queue, and every entry that is not due is examined in
its own slot. A walker that stopped there would carry the rest of its list,
and entries not yet due would be examined late and then fall due together.
With the overflow chain no connection waits more than 2,048 slots, its fair
share.

A slot releases nothing only when the due queue is empty at cycle 3, when
the transmit side is full and the slot is counted in ``LOST_SLOTS``, or when
the connection dequeued has a queue count of zero and is unlinked. The
overflow chain and the walk of the slot both deliver into the queue before
that cycle, so the slot stays idle only when no connection is due in it,
apart from a due connection in a carried list, which is reached one slot
later. Because a connection is relinked from its actual release, a dithered
interval that is one slot longer (49 slots instead of 48.01, for example)
can leave such an idle slot when no other connection is waiting, even with
the line almost full.

A connection linked by a queue-count message waits in a holding place until
cycle 10 and then joins the queue or the overflow chain at cycle 11. Its
revolutions are 0 from the queue-count write on.

The releaser
------------

.. list-table:: Rate loop (window cycle)
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Step
   * - 3
     - Dequeue if the queue has an entry and ``tx_ready`` is 1, else count
       a lost slot. Updates of the connection in flight are absorbed.
   * - 4
     - Read the rate and parameter words
   * - 6
     - Words registered
   * - 7
     - Queue count zero, TCR comparison, forward RM choice, CDF cut
       condition, new counts
   * - 8
     - ``rel_valid``
   * - 12
     - ``rel_done``: new ACR and interval registered
   * - 13
     - Target slot and revolutions. ``tx_valid``. Interval 1 or a
       relink by an absorbed queue count enters the due queue. A target
       equal to the walked slot goes to the head of its new list.
   * - 14
     - Write the connection's own parameter fields and ACR. Read the
       target slot's tail.
   * - 15
     - The connection becomes the target slot's tail
   * - 16
     - Old tail arrives from the capture flop
   * - 17
     - Next field of the old tail, or the head if the list was empty

The loop takes 15 cycles from the dequeue to its last write, against the
16 allowed, and the connection's next dequeue is at cycle 3 of the next
slot. The rules of a release are those of the Scheduling section of the
Interface chapter. A queue count of zero unlinks the connection
(revolutions 7) and sends nothing. Only a token decrements the queue count.
The unanswered count saturates at 255, and ``ev_unack_overflow`` marks a
forward RM cell sent with the count already at 255.

The due queue holds connection numbers only. The releaser compares the ACR
of the rate word read at cycle 4 with TCR itself, at cycle 7. An ACR code
below 0x4680 (10 cells/s) makes the release an out-of-rate forward RM cell
(``tx_kind`` 2), which changes no count. The rule therefore holds however
the connection reached the releaser:

* drawn by the walker, or pushed by it without a draw,
* linked by a queue-count message,
* refilled from the overflow chain,
* put back into the due queue after an absorbed queue count or with an
  interval of 1.

The head write at cycle 17 comes after the walker has read the same slot's
head at cycle 16 when the interval is 2 or ``1026 + 1024k``. The walker
takes the releaser's connection as the head in that case. The tail write at
cycle 15 is read correctly at cycle 16, and the old tail's next field is
written before the walker reaches that entry.

Access priorities
-----------------

``state_access`` registers every request into the address, data and mask
flops of its macro, so each macro is driven straight from flops. The
calendar tells it a cycle ahead which banks it claims, and claims every bank
where the bank comes from late read data. The others are served in the
banks that the calendar leaves free, in this order:

1. The redo write of a backward RM update absorbed by a release (``RATE``)
2. The backward RM agent (rate and parameter words of one bank together)
3. Host table access
4. Fill and queue-count agent, in turn when both wait
5. Table clear, which runs alone before ``init_done``

While a host write waits, no new backward RM or queue-count message is
accepted, so that a stream of updates of its connection cannot hold it.

Interlock and requests that meet
--------------------------------

A release of a connection and an update of the same connection never
interleave. The release always keeps its slot. An update that has read the
connection's words but not yet written them when the connection is dequeued
is absorbed. Its effect is applied after the release, from the release's
results held in registers. An update that has not yet read waits until the
release's own write at cycle 14 is done.

.. list-table:: Agents on one word
   :header-rows: 1
   :widths: 30 70

   * - Agents
     - Outcome
   * - Releaser and backward RM update
     - Release first. An absorbed update's BN 0 reset goes into the
       release's parameter write at cycle 14. Its rate update is redone from
       the release's new rate word (``upd_valid`` at cycle 13) and written
       at cycle 19, before the next dequeue at cycle 3.
   * - Releaser and queue-count update
     - Release first. An absorbed count is applied to the count after the
       token decrement in the release's own write. If the release unlinked
       the connection and the count becomes positive, it goes back into the
       due queue at cycle 13.
   * - Releaser and host write
     - The host write waits from the dequeue to the release's own write
   * - Releaser and host read
     - Never waits. It returns the word from before or after the release.
   * - Releaser and fill
     - The fill waits like a host write
   * - Releaser and walker
     - Cannot meet on a parameter word, because a connection in the
       releaser is in no list. On a calendar slot, see the head write
       above.
   * - Walker and backward RM update
     - Different fields. The ACR that the draw uses is taken before or after
       the update.
   * - Walker and queue-count update
     - Cannot meet. A queue-count write touches the revolutions only of a
       connection in no list.
   * - Walker and host write
     - With ``sched_en`` at 1, host writes keep next and revolutions and
       calendar writes are ignored, so they cannot meet.
   * - Walker and fill
     - Different fields. The fill keeps next and revolutions.
   * - Backward RM and queue-count update
     - Different fields. Both can be in flight for one connection.
   * - Backward RM or queue-count update and host write or fill
     - The write waits until the update is written
   * - Two queue-count messages of one connection
     - Applied in message order, one at a time
   * - Host and fill
     - Each is one write in one cycle, and the order is free
   * - Table clear and all others
     - The clear runs alone, before ``init_done``

Queue-count updates
-------------------

The queue-count agent reads the parameter word, computes the new count and
writes it. An increment saturates at 4,095 and pulses ``ev_qc_overflow`` if
the sum would pass it. A backlog replaces the count. If the connection has
revolutions 7 and the new count is positive, the same write sets the
revolutions to 0 and the connection is handed to the calendar, which puts it
into the due queue. On an idle line it is released within 2 slots.

A backward RM update reads the rate and parameter words, sends the rate word
with RIF, RDF, CI, NI, BN and ER into the rate engine, and writes ACR and ER
back together with an unanswered count of zero when BN is 0. ``brm_ready``
returns within 40 cycles of the previous message when no host write waits,
which keeps up with one cell every 63 cycles.

Host table access
-----------------

A host access is one read or one write of one word. A write to a rate or
parameter word waits while that connection has a release or update in
flight. Reads never wait on a connection. With ``sched_en`` at 1 a
parameter write keeps the next and revolutions fields and a calendar write
is ignored. The acknowledge comes at most 56 core cycles after the request.
That worst case is a host write, made at cycle 4 of slot ``k``, to a
connection with an interval of 1 and a backward RM update accepted in the
same cycle. The update reads at cycle 17 of slot ``k``, is absorbed by the
release in slot ``k+1`` and written at cycle 19 of that slot. The host write
then goes at cycle 18 of slot ``k+2``, which no calendar request uses. A
request made before ``init_done`` waits for it. In BIST
mode every request is acknowledged at once with read data 0 and no write.

Table clear and fill
--------------------

After a core reset ``table_init`` writes word 0 to 511 of all ten macros in
512 consecutive cycles and then sets ``init_done``, 513 cycles after the
synchronized reset is released. Rate words and calendar entries become 0,
parameter words become 0 with revolutions 7. The calendar, the rate engine
requests and the receive side wait for ``init_done``. In BIST mode the clear
does not run and ``init_done`` stays 0.

A fill writes the rate and parameter words of every connection from
``fill_first`` to ``fill_last``, one connection per granted cycle. It skips
no connection and waits while a connection has an update or release in
flight. An empty range (first above last) does nothing. It takes one cycle a
connection on an idle chip and about 1.4 cycles a connection with the
calendar and updates running, within the 4 cycles allowed.

The parameter write of a fill masks off the next and revolutions fields. A
connection that is in a calendar list, the due queue, its overflow chain or
the holding place of a queue-count link therefore stays there, and the
list still leads through its next field. Its queue count is zero after the
fill, so its next release unlinks it, unless a queue-count message has set
the count again. That message finds revolutions other than 7 and does not
link it.

Memory BIST
-----------

``mem_bist`` synchronizes ``bist_mode`` and samples it in every cycle while
the synchronized core reset is low. The sample is ``bist_active``. Its flop
has no reset, because it is loaded during reset. In BIST mode the functional
units issue no request, so the functional ports of the macros stay idle.

The test drives the same BIST bus to all ten macros. It waits two cycles,
sets ``A_BIST_EN``, waits two cycles with ``A_BIST_MEN`` low, runs the
march, drains the last compares, waits with ``A_BIST_MEN`` low, clears
``A_BIST_EN``, and after two more cycles sets ``bist_done``. Both enables are
therefore low from at least one cycle before to one cycle after each change
of ``A_BIST_EN``, as the SRAM datasheet requires.

.. list-table:: March C- elements (solid 0 and 1 backgrounds)
   :header-rows: 1
   :widths: 15 25 60

   * - Element
     - Order
     - Operations
   * - M0
     - Up
     - Write 0
   * - M1
     - Up
     - Read 0, write 1
   * - M2
     - Up
     - Read 1, write 0
   * - M3
     - Down
     - Read 0, write 1
   * - M4
     - Down
     - Read 1, write 0
   * - M5
     - Up
     - Read 0

The 5,120 operations take one cycle each, and ``bist_done`` is set 5,133
cycles after the synchronized reset is released, within the 200,000
allowed. Each read is
compared with the background two cycles later, when the wrapper's capture
flop holds it, and a mismatch sets the macro's flag in ``bist_fail``
(RATE0 to RATE3 in bits 0 to 3, PARAM0 to PARAM3 in bits 4 to 7, CAL_HEAD in
bit 8, CAL_TAIL in bit 9).

A write drives the element's background onto every data input under a full
mask. A read drives the complement of the value that it expects, so a macro
that also writes on a read (its BIST write enable stuck or bridged active)
writes the complement through, returns it and is flagged by the compare.

Core reset
----------

Every flop of these units except ``bist_active`` and the wrapper capture
flops is reset asynchronously by the synchronized core reset, so the
calendar, the due queue and its overflow chain, the carried list, the
agents and all handshakes (``brm``, ``qc``, ``tbl``, ``fill``, ``upd``,
``rel``, ``draw``, ``tx``) are idle as soon as the reset is asserted. The
request flops of the macros clear at once. A macro access that the reset
edge cuts may leave a corrupt word, and the clear after the reset rewrites
every word. The table contents before the reset do not matter.

The minimum length that these units need is three core clock edges with the
synchronized reset low, for the two synchronizer stages of ``bist_mode`` and
the sample. ``bist_mode`` must be stable from three core cycles before
``core_rst_n`` rises until three cycles after. The 200 ns minimum of the
Resets section of the Interface chapter is 23 core cycles and covers this.
The reset synchronizer keeps the reset low for two more cycles after
``core_rst_n`` rises, and ``init_done`` follows 513 cycles after that.

Slot statistics
---------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Output
     - Meaning
   * - ``slot_tick``
     - Cycle 0 of every active slot
   * - ``ev_release``
     - Every ``tx_valid``
   * - ``ev_lost_slot``
     - The due queue had an entry at cycle 3 but ``tx_ready`` was 0
   * - ``ev_walk_visit``
     - One entry examined by the walker
   * - ``due_depth``
     - Places of the due queue in use, 0 to 8 (the overflow chain is not
       counted)
   * - ``ev_carried``, ``carried_length``
     - A carried list was walked to its end, with the number of carried
       entries visited until then. A carried run that keeps growing reports
       255 once, when its count reaches 255.

Timing
------

An SRAM read takes three cycles from the address flop to the data in the
central logic. The macro is clocked at the end of the address cycle, the
wrapper's capture flop in the pin channel loads its output one cycle later,
and the data is registered in the central logic in the cycle after that. The
only logic on read data in its arrival cycle is the walker's next pointer and
the releaser's old tail, both of which choose a bank and go into address
flops. Every other request is formed from flops, and the calendar's bank
claims come from flops. The grants of the banks never wait for the
calendar's head and tail requests. The write, address, data and mask flops
of a port are loaded before the fill and queue-count grants are known, so
they can change in a cycle in which the port is not requested. Only the
request flop waits for every grant.
