UTOPIA ports and cell FIFOs
===========================

The two UTOPIA ports run on ``port_clk`` and meet the core through one
asynchronous cell FIFO in each direction. ``utopia_rx`` is the slave that
takes backward RM cells and queue-count cells from the segmentation device,
checks their CRC-10 and writes them into the receive FIFO. ``utopia_tx`` is
the master that polls the one slave at ``TX_PHY_ADDR`` and sends the cells
that ``tx_builder`` has written into the transmit FIFO. Every signal that
passes between the clock domains goes through a ``sync_bit`` or is data held
stable behind a synchronized pointer or enable. This chapter gives what you
need beyond :doc:`../interface` to verify these units, to constrain them and
to integrate them.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Module
     - Clock
     - Function
   * - ``utopia_rx``
     - port
     - Pin registers, poll answer, selection, word capture, CRC-10 check,
       FIFO writes and the dropped-cell toggle
   * - ``utopia_tx``
     - port
     - Clav polling, selection, 27-word transfer read ahead from the FIFO
   * - ``cell_fifo``
     - both
     - Four cell places of 27 words, Gray pointers at cell granularity,
       registered read, clear from either reset
   * - ``reset_sync``
     - any
     - Two flops, asserted at once and released on the second edge,
       bypassed in test mode
   * - ``sync_bit``
     - any
     - ``STAGES`` flops (default 2) with a chosen reset value
   * - ``clock_gate``
     - any
     - The kit's latch-based gate ``sg13g2_slgcp_1``

Every UTOPIA input is registered on the rising edge of ``port_clk`` right at
the pin, and every UTOPIA output comes straight from a flop. The one
exception is the Clav answer: ``rx_addr``, ``rx_enb_n`` and ``rx_soc`` are
decoded ahead of the ``rx_clav`` and ``rx_clav_oe`` flops, because the answer
is due in the cycle after the poll. That logic is a 5-bit comparator and a
few gates, well inside the 11 ns that the 9 ns input delay leaves.

Receive port
------------

The chip answers a poll of ``RX_PHY_ADDR`` in the next cycle and follows the
selection rule of the interface. The table shows a poll, the selection and
the start of a cell. Cycle numbers are those of the pins, and PHY stands for
``RX_PHY_ADDR``.

.. list-table:: Poll, selection and transfer on the receive port
   :header-rows: 1
   :widths: 10 12 11 9 12 12 34

   * - Cycle
     - ``rx_addr``
     - ``rx_enb_n``
     - ``rx_soc``
     - ``rx_data``
     - ``rx_clav_oe``
     - ``rx_clav``
   * - n
     - PHY
     - 1
     - 0
     - 
     - 0
     - not driven
   * - n+1
     - PHY
     - 1
     - 0
     - 
     - 1
     - answer to the poll in n
   * - n+2
     - any
     - 0
     - 1
     - word 0
     - 1
     - answer to the poll in n+1 (the select cycle)
   * - n+3
     - any
     - 0
     - 0
     - word 1
     - 1 if ``rx_addr`` was PHY in n+2
     - answer to that poll
   * - n+28
     - any
     - 0
     - 0
     - word 26
     - 
     - 

Cycle n+1 is the select cycle, the last one with ``rx_enb_n`` high. The chip
writes word k into the FIFO at the end of cycle n+3+k and commits the cell
with word 26 at the end of cycle n+29. The master may pause with
``rx_enb_n`` high at any word, and the capture simply waits. ``rx_clav`` is
low whenever ``rx_clav_oe`` is low, so the pad drives nothing but the answer.

``rx_clav`` answers 1 only when all of these hold:

* accept is 1 in the port domain (``RX_EN``, ``INIT_DONE`` and no BIST, taken
  through a two-flop synchronizer),
* neither reset is asserted and the FIFO is not being cleared,
* a whole place is free beyond the cell being written, and the reader is not
  finishing a cell from before a clear,
* no first word of a cell to this chip is on the pins in the poll cycle, and
  none was in the cycle before.

The last rule makes the answer safe while the FIFO has not yet counted a
cell that has just started. A poll in the first two cycles of a transfer to
this chip can therefore be answered 0 although a place is free. The answer
is always safe in the other direction: a 1 is never given for a place that
the cell in transfer will use.

A cell is taken when the answer to the last poll of this chip before its
first word was 1 and a place is still free. The select cycle counts as a
poll, so a master that polls, selects and sends meets this rule by itself.
Any other cell is dropped whole, and ``ev_dropped_toggle`` changes state once
for it. After a clear the remembered answer is 0, so a cell sent without a
new poll after a reset is dropped.

A first word that arrives while a cell is being captured cuts that cell
short. The partial cell is committed with the tag ``TAG_CUT_SHORT`` in the
same cycle in which the new cell's first word is written, as the next
section describes. If the new cell is not taken, the partial cell is
committed alone. Words that come after the 27th of a cell, or without a
first word, are ignored.

The CRC-10 of each cell runs over words 3 to 26 with ``crc10_word`` of
``abr_pkg``. The cell is tagged ``TAG_GOOD`` when the register is zero after
word 26 and ``TAG_CRC_ERROR`` otherwise. Words 0 to 2 are stored but not
checked.

``RX_PHY_ADDR`` is copied into the port domain while accept is 0, through a
sample register and a second register. Polls are answered only while the two
agree, so a copy taken while the host rewrites ``CONTROL`` can never drive
``rx_clav`` for another slave. The copy is held while the FIFO is cleared.
During a core reset the chip therefore goes on answering polls of the old
address with 0, and it takes the reset value of ``RX_PHY_ADDR`` when the clear
ends, because accept stays 0 until ``INIT_DONE``. When accept is already 0,
the copy takes the reset value in the edges before the clear arrives, and
polls of address 0 are answered with 0 from then on. Accept and the clear pass
separate synchronizers, so accept may fall one port cycle before the clear
arrives. The two registers then load in that cycle and disagree, and polls of
the old address are left undriven for the rest of the reset, which the master
reads as 0 from the pull-down. The copy has no reset and loads in every cycle
of a port reset, so the first poll after the reset is answered. The null
address 0x1F is never answered.

Transmit port
-------------

While ``TX_EN`` is 1 in the port domain and a cell is at the head of the
transmit FIFO, ``utopia_tx`` polls ``TX_PHY_ADDR`` in every cycle. The answer
that the slave drives in cycle n+1 is registered at the end of that cycle,
so the chip decides in cycle n+2, which is also the select cycle.

.. list-table:: Poll, selection and transfer on the transmit port
   :header-rows: 1
   :widths: 10 11 11 9 11 16 10 22

   * - Cycle
     - ``tx_addr``
     - ``tx_enb_n``
     - ``tx_soc``
     - ``tx_data``
     - ``tx_clav`` (slave)
     - FIFO word
     - Note
   * - n
     - PHY
     - 1
     - 0
     - 0
     - 
     - 0
     - poll
   * - n+1
     - PHY
     - 1
     - 0
     - 0
     - 1, answer to n
     - 0
     - poll
   * - n+2
     - PHY
     - 1
     - 0
     - 0
     - 
     - 1
     - select cycle
   * - n+3
     - 0x1F
     - 0
     - 1
     - word 0
     - 
     - 2
     - 
   * - n+3+k
     - 0x1F
     - 0
     - 0
     - word k
     - 
     - k+2
     - pop with word 26 in n+27
   * - n+29
     - 0x1F
     - 0
     - 0
     - word 26
     - 
     - 0
     - last word
   * - n+30
     - PHY
     - 1
     - 0
     - 0
     - 
     - 0
     - next poll if a cell waits

The chip uses only answers to its own polls, two cycles after each poll, so
whatever the Clav line carries in other cycles is ignored. Back to back, a
cell leaves every 30 port cycles, which is 1.667 M cells/s against the 0.94
M cells/s that the transmit side needs at Nrm of 8. Between polls and
selections ``tx_addr`` is 0x1F, and it is 0x1F in reset too.

The FIFO returns a word one cycle after it is asked for, and ``tx_data``
takes it one cycle later, so the port asks two words ahead. Word 0 rests on
the FIFO's output while the port polls. Word 1 is asked for in the select
cycle, in the same cycle as the decision, so ``fifo_word`` is decoded from
the registered Clav answer in that cycle. The head cell is freed with the
request for word 26, two cycles before the last word leaves.

``TX_PHY_ADDR`` is copied into the port domain while the synchronized
``TX_EN`` is 0, and held while it is 1. The copy is used only once the
enable has passed its synchronizer, so it has been stable for at least one
port cycle by then. A new address therefore takes effect when ``TX_EN`` is
next set. A core reset holds the enable low while it lasts, so the port
loads the reset value of ``TX_PHY_ADDR``.

Cell FIFO
---------

``cell_fifo`` holds ``CELLS`` places (4 in both directions) of 27 words. The
write and read pointers count whole cells and cross in Gray code, so a word
write never moves a pointer.

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Port
     - Dir
     - Function
   * - ``wr_valid``, ``wr_data``
     - in
     - Write the next word of the cell being filled
   * - ``wr_commit``, ``wr_tag``
     - in
     - Close the cell with its tag and make it visible to the reader
   * - ``wr_abort``
     - in
     - Drop the cell being filled
   * - ``wr_ready``
     - out
     - A free place exists for a new cell (see below)
   * - ``wr_cleared``
     - out
     - The FIFO is held clear by either reset, in the write domain and
       changing only on ``wr_clk`` edges
   * - ``rd_valid``, ``rd_tag``
     - out
     - A committed cell is at the head, and its tag
   * - ``rd_word``
     - in
     - Word index 0 to 26 of the head cell
   * - ``rd_data``
     - out
     - The word asked for in the previous cycle
   * - ``rd_pop``
     - in
     - Free the head cell
   * - ``test_mode``
     - in
     - ``scan_mode``: open the clock gates

Writing
~~~~~~~

The writer checks ``wr_ready`` before the first word of a cell. It is 1 when
a place is free beyond the cell being filled, and 0 while the FIFO is
cleared, while the writer's own cell is being discarded and while the reader
finishes a cell from before a clear. Each ``wr_valid`` writes one word, and
``wr_commit`` with the 27th word closes the cell. ``wr_abort`` drops the words
written so far. Words beyond the 27th are ignored.

A commit with ``wr_tag`` of ``TAG_CUT_SHORT`` closes the cell with the words
written before that cycle. A word written in the same cycle becomes word 0
of the next cell, which needs the place that ``wr_ready`` counted. This lets
``utopia_rx`` close a cut-short cell and start the next one in the cycle of
the new first word.

Each word has its own clock gate, so a word flop has no enable multiplexer
and is clocked only when it is written. The 1,728 storage flops and 8 tag
flops have no reset.

Reading
~~~~~~~

``rd_data`` in cycle t+1 is word ``rd_word`` of cycle t. The reader must keep
``rd_word`` at 0 between cells, leave 0 to start reading a cell that is at
the head (``rd_valid`` 1), and not return to 0 until it is done with that
cell. The FIFO latches the cell's place when ``rd_word`` leaves 0, which is
what lets a cell be finished across a clear. ``rd_pop`` may come with the last
word asked for, and a pop while ``rd_valid`` is 0 is ignored. Word 0 of the
next cell can be asked for in the cycle after the pop.

The write pointer reaches the read side two or three read-clock edges after
the commit, and the head pointer reaches the write side two or three
write-clock edges after the pop. A place is therefore never written while
the reader may still read it.

Resets
------

Either reset clears both FIFOs on both sides. Each side's clear is a
``sync_bit`` (``wr_clear_sync``, ``rd_clear_sync``) that the side's own reset
clears at once and whose input is the other side's reset. A reset of the
other side therefore clears it two or three edges of its own clock after the
assertion, and the clear ends two edges after the later of the two resets.
No logic of a side that is not reset sees its inputs change between its own
clock edges, so no state machine or counter behind the FIFO can take a
split value.

Each side zeroes its Gray pointer only while it is cleared and sees, through
a second ``sync_bit`` (``rd_clear_back``, ``wr_clear_back``), that the other
side is cleared as well. A write pointer that jumped while the reader still
ran would look like new cells, and a head that jumped while the writer still
ran would look like free places. The pointer synchronizers are reset only
with their own side, so they follow the zeroed pointer during the clear.
``rd_valid`` is 0 while the read side is cleared.

Two flags, each kept on the reset of its own domain only, let the cells that
are in flight between the domains end cleanly.

* ``hold``, on the read side, is set when the FIFO is cleared while
  ``rd_word`` is not 0. The reader then keeps its latched place, its words are
  not rewritten, and ``wr_ready`` stays 0 until the reader returns ``rd_word``
  to 0. The flag reaches the write side through a ``sync_bit`` whose reset
  value is 1, so the writer is also held for two cycles after its own reset.
* ``discard``, on the write side, is set when the FIFO is cleared while the
  writer is inside a cell. The rest of that cell is thrown away up to its
  commit or abort, so the writer cannot finish an old cell in a new place.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect on the ports and FIFOs
   * - ``port_rst_n``
     - Every port flop is cleared at once: ``tx_enb_n`` high, ``tx_addr``
       0x1F, ``rx_clav_oe`` and the other outputs low. A cell on either port
       is lost. Both FIFOs are emptied, on the core side two or three core
       edges after the assertion. A cell that ``rx_dispatch`` is reading, or
       starts in those edges, is finished, and ``utopia_rx`` answers 0 until
       the dispatcher leaves it. A cell that ``tx_builder`` is writing, or
       starts in those edges, is discarded.
   * - ``core_rst_n``
     - Both FIFOs are emptied, on the port side two or three port edges after
       the assertion. ``utopia_rx`` clears an answer already in its
       ``rx_clav`` flop at once, answers 0 until accept returns after
       ``INIT_DONE``, and aborts the cell it is capturing when the clear
       arrives. ``utopia_tx`` finishes the cell in transfer from its held
       place, and a cell that it selects before the clear arrives goes out
       whole too. Cells that have not started are dropped.
   * - Both
     - As ``port_rst_n``. The readers and writers are reset, so neither flag
       is set.

The port reset also clears ``ev_dropped_toggle``. ``host_regs`` takes the
port reset through a shorter synchronizer than the toggle, so that edge is
not counted.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

The interface asks for 200 ns with the clock running. The assertion itself
clears every flop of the reset domain at once, and only these steps need
clock edges while the reset is held:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step during the reset
     - Edges
     - Time
   * - ``RX_PHY_ADDR`` copy loads its two registers
     - 2 port
     - 40 ns
   * - ``hold`` is set on the read side of the receive FIFO (port reset)
     - 4 core
     - 34 ns
   * - ``hold`` is set on the read side of the transmit FIFO (core reset)
     - 4 port
     - 80 ns
   * - ``discard`` is set on the write side
     - 4 write clock
     - 80 ns at most
   * - Each FIFO zeroes its pointers (port reset)
     - 3 core, 4 port
     - 106 ns
   * - Each FIFO zeroes its pointers (core reset)
     - 3 port, 4 core
     - 94 ns

Neither flag has to cross before the release, because the write side's hold
synchronizer is held at 1 by the writer's reset and for two edges after it.
A zeroed pointer has crossed before the other side's clear ends, because
that clear lasts at least two of its edges beyond the reset. The longest
step is zeroing the pointers at a port reset: the clear crosses to the core
side in up to three core edges, is seen back in up to three port edges, and
the port side's pointer is zeroed on the next port edge. That is 106 ns, so
the 200 ns leaves a margin of nearly two.

Clock-domain crossings
----------------------

Each crossing below is listed for the sign-off crossings table. The Gray
pointer bits must reach their first synchronizer stage within one period of
the faster clock (8.573 ns), so the constraints bound those paths with a
maximum delay and not with a false path.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 20 44

   * - Signal
     - From
     - To
     - Scheme
     - Why it is safe
   * - accept (``RX_EN``, ``INIT_DONE``, no BIST) into ``utopia_rx``
     - core
     - port
     - ``sync_bit``, 2 stages
     - A level that stays for many cycles
   * - ``RX_PHY_ADDR``
     - core
     - port
     - Held data, loaded while the synchronized accept is 0 and the FIFO
       is not cleared
     - Held while accept is 1, and polls are answered only when two
       samples agree
   * - ``TX_EN`` into ``utopia_tx``
     - core
     - port
     - ``sync_bit``, 2 stages
     - A level
   * - ``TX_PHY_ADDR``
     - core
     - port
     - Held data, loaded while the synchronized enable is 0
     - Used only when the enable is 1, by which time it is stable
   * - FIFO write pointer, 3 bits
     - write
     - read
     - ``sync_bit`` per bit, Gray code
     - One bit changes per commit
   * - FIFO head pointer, 3 bits
     - read
     - write
     - ``sync_bit`` per bit, Gray code
     - One bit changes per pop
   * - FIFO ``hold``
     - read
     - write
     - ``sync_bit``, reset value 1
     - A level held until the reader leaves the cell
   * - FIFO words and tags
     - write
     - read
     - Qualified by the synchronized write pointer
     - Written before the pointer moves, and not rewritten until the
       synchronized head pointer has freed the place
   * - The other side's reset, into each FIFO clear
     - each
     - other
     - ``sync_bit`` (``wr_clear_sync``, ``rd_clear_sync``)
     - A level that lasts the whole reset
   * - Each side's FIFO clear, back to the other side
     - each
     - other
     - ``sync_bit`` without reset (``rd_clear_back``, ``wr_clear_back``)
     - A level that lasts the whole reset, used only to allow the pointers
       to be zeroed
   * - ``core_rst_n`` and ``port_rst_n``, into the ``rx_clav`` flop
     - pins
     - port
     - ``reset_sync`` ``u_clav_reset``
     - Asserted at once, released on ``port_clk``
   * - ``ev_dropped_toggle``
     - port
     - core
     - ``sync_bit`` in ``host_regs``
     - Changes at most once a port cycle, and each level lasts longer than
       two core cycles

One reset-domain crossing is intended and is not a timing path. The
``rx_clav`` flop is cleared at once by a core reset, so that no poll is
answered 1 during it, and its only reader in the chip is ``last_answer``, a
single flop. A cell that starts on either value taken in that cycle is
aborted when the FIFO clear arrives.

Test mode
---------

With ``scan_mode`` at 1 the clear synchronizers of each FIFO shift with the
chains like any other flop. They drive no asynchronous reset, so scan needs
no bypass for them. The 108 clock gates of each FIFO are opened through
their ``SCE`` pin, so the storage flops shift with the rest of the chain.

Timing
------

The receive FIFO's read path runs from ``rd_word`` through the 108-word
multiplexer into ``rd_data`` in one ``core_clk`` cycle. ``rx_dispatch``
therefore drives ``fifo_word`` (the FIFO's ``rd_word``) straight from a
flop, and the FIFO should be placed close to it.
