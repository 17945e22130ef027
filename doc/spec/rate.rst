Rate engine, receive dispatcher and transmit builder
====================================================

These units sit between the cell FIFOs and the state logic. ``rx_dispatch``
reads each received cell from the receive FIFO and hands its backward RM
update or its queue-count messages to ``state_access``. ``rate_engine``
does all the rate arithmetic for ``state_access`` and ``calendar`` in three
fixed-latency pipelines. ``tx_builder`` turns the calendar's releases into
forward RM cells and token cells and writes them into the transmit FIFO.
All of them run on ``core_clk`` and are reset by the synchronized core
reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Module
     - Function
   * - ``rate_engine``
     - Backward RM update, release (CDF cut, limits, slot interval) and the
       low-rate draw, with two LFSRs
   * - ``rate_reciprocal``
     - Constant table of the slot interval for each mantissa
   * - ``rx_dispatch``
     - Reads the head cell of the receive FIFO, classifies it, and sends
       one backward RM update or up to 11 queue-count messages
   * - ``tx_builder``
     - Token buffer, forward RM queue, cell writer and CRC-10

Rate arithmetic
---------------

Every rate is a 16-bit word of the ATM rate format with the value
``nz x 2^e x (1 + m/512)`` cells/s, where ``nz`` is bit 14, ``e`` bits 13 to
9 and ``m`` bits 8 to 0. Bit 15 is ignored. The engine compares rates as
15-bit unsigned keys made of bits 14 to 0, and a word with ``nz`` at 0 gives
the key 0 whatever its other bits hold. The key order is the order of the
values. A result is written back as ``{1'b0, key}``, so a zero result is
always 0x0000.

Each result is the exact value rounded down to the format, and a value below
1 cell/s is zero. The engine never forms the exact value. It works on the
significand ``M = 512 + m`` and the exponent, with these rules:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Operation
     - Method
   * - ``R x (1 - 2^-k)``, ``k`` 0 to 15
     - ``M - ceil(M / 2^k)`` at exponent ``e`` when that is at least 512,
       else ``2M - ceil(M / 2^(k-1))`` at ``e - 1``. Rounding the quotient
       up rounds the difference down. ``k`` of 0 gives zero, and so does
       exponent ``e - 1`` below 0
   * - ``A + P x 2^-k``
     - The operand with the smaller exponent (``P x 2^-k`` has exponent
       ``e_P - k``, which may be negative) is shifted right to the larger
       one and truncated. The sum of the two significands is renormalized
       by at most one place and truncated. The truncated bits lie below the
       last mantissa bit of the result, so the result is exact after
       rounding down. A sum of 2^32 or more saturates at 0x7FFF
   * - Limits
     - Key comparisons. "Held between MCR and PCR" is
       ``max(min(x, PCR), MCR)``, so MCR wins if the two cross

The rounding error of every update and cut is therefore below one unit of
the mantissa, less than 2^-9 of the value, and always downward.

Backward RM update
~~~~~~~~~~~~~~~~~~

``state_access`` presents the rate word, RIF and RDF codes and the cell's
CI, NI and ER with ``upd_valid`` for one cycle, and gets the new word with
``upd_done`` exactly ``UPD_LATENCY`` (4) cycles later. A new update can start
in every cycle. The new ACR is

* CI 1: ``ACR x (1 - RDF)``,
* else NI 0: ``ACR + PCR x RIF``,
* else ACR unchanged,

followed by ``max(min(ACR, ER, PCR), MCR)``. ``upd_new_rate_word`` carries the
new ACR, the PCR and MCR fields as they came in, and the cell's ER as it
came in. The "at most PCR" of the increase is covered by the PCR limit that
follows it. BN is not used here, because the unanswered count is kept by
``state_access``.

.. list-table:: Update pipeline
   :header-rows: 1
   :widths: 12 58 30

   * - Cycle
     - Work
     - Registers at the end
   * - 0
     - Keys, ``min(ER, PCR)``, exponents of ACR and ``PCR x RIF``, operand
       order and shift distance
     - ``upd1_*``
   * - 1
     - Decrease result, smaller operand aligned
     - ``upd2_*``
   * - 2
     - Sum and renormalization, choice of rule
     - ``upd3_*``
   * - 3
     - Limits
     - ``upd_new_rate_word``, ``upd_done``

Release
~~~~~~~

At each release the calendar presents the rate word with ``rel_valid``,
``rel_cut`` (set when the cut conditions of :doc:`../interface` hold) and
the CDF code. ``rel_done`` follows exactly ``REL_LATENCY`` (4) cycles later
with these results:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Output
     - Value
   * - ``rel_new_acr``
     - With ``rel_cut`` and a CDF code ``k`` of 1 to 7, ``ACR x (1 - 2^(k-7))``,
       a decrease with ``7 - k``. Then ``max(min(ACR, PCR), MCR)``. The cut's
       own "not below MCR" is covered by the MCR limit that follows it
   * - ``rel_low_rate``
     - ACR below 814 cells/s (key below 0x532E), where the interval would
       pass 7,168 slots
   * - ``rel_below_tcr``
     - ACR below 10 cells/s (key below 0x4680)
   * - ``rel_interval``
     - 7,168 when ``rel_low_rate`` is set, else the dithered interval,
       never below 1

An ACR of 0 gives the interval 7,168 with both flags set. ``rel_frm`` is
not used.

.. list-table:: Release pipeline
   :header-rows: 1
   :widths: 12 58 30

   * - Cycle
     - Work
     - Registers at the end
   * - 0
     - CDF cut
     - ``rel1_*``
   * - 1
     - Limits
     - ``rel2_*``
   * - 2
     - Reciprocal table, low-rate and TCR comparisons
     - ``rel3_*``
   * - 3
     - Shift by the exponent, dither, flags
     - ``rel_*`` outputs

Slot interval
-------------

The interval of a rate is ``I = 5,832,000 / ACR`` slots. For
``ACR = 2^e x M / 512`` that is ``T(m) / 2^(e-9)`` with

``T(m) = 5,832,000 x 512 / (512 + m)``

in units of 1/512 slot. ``rate_reciprocal`` holds ``T(m)`` rounded to the
nearest integer for every mantissa, 512 entries of 23 bits from 5,832,000
(``m`` 0) down to 2,918,850 (``m`` 511). A constant function computes the
table during elaboration, so it has no generated source. Exponents below 9
are low rates, so the shift is ``e - 9``, 0 to 22.

The quotient is kept to 1/4096 slot, ``Q = floor(8 T(m) / 2^(e-9))``. The
interval is ``floor((Q + r) / 4096)``, where ``r`` is a fresh 12-bit number
from the dither LFSR at every release. Because ``r`` is uniform over 0 to
4,095, the mean interval is ``Q / 4096`` exactly, and each interval is
``floor(Q/4096)`` or one more. A result of 0, which only rates above
5,832,000 cells/s give, is raised to 1.

.. list-table:: Error of the mean interval
   :header-rows: 1
   :widths: 40 60

   * - Source
     - Bound
   * - Table rounding
     - 1/2 unit of 1/512 slot at ``e`` = 9, halved for each octave above
   * - Truncation to 1/4096 slot
     - Less than 1/4096 slot, none at ``e`` = 9
   * - Total
     - At most 1/1024 slot, which is at ``e`` = 9 (intervals of 5,696 to
       7,168 slots). Relative error at most 0.025%, reached at intervals
       near 1

Low-rate draw
-------------

A low-rate connection is visited every 7,168 slots. At each visit the
calendar presents its ACR with ``draw_valid``, and ``draw_done`` follows
exactly ``DRAW_LATENCY`` (2) cycles later. ``draw_release`` is set with
probability ``ACR x 7,168 / 5,832,000`` (``ACR / 813.616``), so the mean
rate of the connection is ACR. Below TCR the probability is that of 10
cells/s, 0.012291. From 814 cells/s up the release is certain.
``draw_release`` is 0 outside ``draw_done``. Whether a release is in rate
or out of rate is decided by the calendar's releaser, not by the draw.

The probability is ``T / 2^24``, and a release happens when a fresh 24-bit
number from the draw LFSR is below ``T``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Rate
     - Threshold ``T``
   * - Below 10 cells/s
     - 206,206
   * - 10 to 813 cells/s
     - ``floor(M x 2^e x 2,639,431 / 2^16)``, where 2,639,431 is
       ``7,168 x 2^31 / 5,832,000`` rounded. The probability is within
       1.4 x 10^-7 of the exact one
   * - 814 cells/s and above
     - Certain

Random sources
~~~~~~~~~~~~~~

Both LFSRs are Fibonacci registers on primitive trinomials, advanced by
several steps in each cycle so that every cycle offers fresh bits. They run
freely from reset, so the sequence that a release or a draw sees depends on
its cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 22 16 20 26

   * - LFSR
     - Polynomial
     - Steps a cycle
     - Reset value
     - Bits used
   * - Dither
     - x^23 + x^5 + 1
     - 12
     - 0x2B5A3C
     - ``dither_lfsr[11:0]`` at release cycle 3
   * - Draw
     - x^31 + x^3 + 1
     - 24
     - 0x3A1C5E97
     - ``draw_lfsr[23:0]`` at draw cycle 1

Receive dispatcher
------------------

``rx_dispatch`` starts on the head cell of the receive FIFO when ``enable``
(``INIT_DONE`` and not BIST) is 1. The FIFO read is registered: the word
selected by ``fifo_word`` in one cycle is on ``fifo_data`` in the next. A
cell with a CRC-10 error or cut short is popped without reading. Of a good
cell the dispatcher reads only words 0, 1, 3 and 4, and for a queue-count
cell the message words after them, then classifies it by the dispatcher
table of :doc:`../interface`. GFC, CLP, the HEC word, CCR, MCR, QL, SN and
the reserved words are not read, and neither are the zero bits of a
queue-count message.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Cell
     - Core cycles
     - Result
   * - Backward RM
     - 6, plus the wait for ``brm_ready``
     - One ``brm_*`` transfer: connection VCI[10:0], BN, CI, NI and ER
   * - Queue-count
     - 36, plus the waits for ``qc_ready``
     - One ``qc_*`` transfer for each message with bit 31 set, in message
       order
   * - CRC-10 error, cut short, other
     - 2 to 6
     - None

Both outputs are registers with a valid and ready handshake. The
dispatcher can parse the next cell while a backward RM update still waits
in its register, and holds only when a second one finds the register full.
``state_access`` raises ``brm_ready`` within 40 cycles, or 56 while a host
table write waits. A backward RM cell then takes at most 62 cycles, inside
the 63 core cycles of a cell on a saturated receive port, and the cell after
it is parsed meanwhile.

A queue-count cell holds the cells behind it for longer. The agent takes 7
cycles a message, and a message that links a connection also waits for the
calendar's holding place, which takes one link a slot. Eleven linking
messages therefore take 220 cycles. The last message of a cell waits behind
at most three other cells, because the receive FIFO has four places, and a
backward RM cell among them costs less than a queue-count cell. That is 44
messages at 20 cycles, 880 cycles or 7.5 us. A host table write stops the
agent for up to 56 cycles, which costs up to three slots of links, and at
most two writes fit in that time because a frame takes 6.6 us. The total is
1,000 cycles (8.6 us), and the 10 us given in :doc:`../interface` leaves the
rest for the commit, the pointer crossing and the grant waits.

A backward RM cell waits for the queue-count cells ahead of it in the FIFO.
With three cells of eleven linking messages ahead, it waits 660 cycles for
their 33 messages and up to 120 more for two host table writes, and then
takes its own 62 cycles: 842 cycles, or 7.2 us, and the 10 us given in
:doc:`../interface` leaves the rest for the pointer crossing and the grant
waits. With no queue-count cell ahead, at most three backward RM cells are
ahead of it. The parse of each overlaps the wait of the one before, so each
update costs at most its wait for ``brm_ready``: 40 cycles, or 56 for the one
that a host table write holds, and only one write falls in that time because
a frame takes 6.6 us. That is 56 + 3 x 40 + 6 = 182 cycles, or 1.6 us, inside
the 2 us given in :doc:`../interface`.

The event outputs pulse once per cell, in the cycle after the decision:
``ev_rx_cell`` for every cell that reached 27 words (good or CRC error),
``ev_crc_error``, ``ev_malformed`` for a cell cut short or of an unknown
kind, and ``ev_brm``. ``ev_qc_message`` pulses once per message handed to
the output register.

Inside a cell the read index rests on word 2, never on word 0. When either
reset clears the FIFO while the dispatcher is inside a cell, the FIFO keeps
that cell's storage for a reader whose index is not 0, so the cell is read
out whole and its messages are sent. The cells behind it are lost with the
FIFO contents, and the segmentation device then sends its backlogs. The
dispatcher looks at the FIFO again in the cycle after a pop, when the FIFO
already shows the next cell.

Transmit builder
----------------

Releases
~~~~~~~~

The calendar hands over one release with ``rel_valid`` and takes it as
given, so ``rel_ready`` must promise room for one more release of either
kind. ``rel_ready`` is a register and is 1 when the token buffer has a free
entry and the forward RM queue has a free place, counting a release taken
in the same cycle. A release of kind 3, or one given while there is no
room, is ignored.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Kind
     - Action
   * - 0 token
     - The connection goes into the token buffer, ``ev_token``
   * - 1, 2 forward RM
     - ACR, PCR, MCR, the connection and the kind go into the forward RM
       queue (2 places), ``ev_frm``

Token buffer and flush rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The token buffer holds ``TOKEN_DEPTH`` connection numbers (32 to 96, 68 in
the chip) in flip-flops, as a circular buffer in release order. The tokens
not yet given to a cell form whole groups of 23 and one open group. The
open group starts with the first token that finds no open group, and its
age counts ``slot_tick`` pulses from then on. A token cell is due when 23
tokens wait, or when fewer wait and the open group's age has reached 32. A
token cell takes the 23 oldest waiting tokens, or all of them when fewer
wait. Tokens that arrive while the cell is written wait for the next one.

``slot_tick`` stops while ``SCHED_EN`` is 0, and so does the age. Tokens
already in the buffer then wait until scheduling resumes or the buffer
receives enough tokens for a whole cell.

Cell writer
~~~~~~~~~~~

The writer starts a cell when ``fifo_wr_ready`` shows a free place in the
transmit FIFO, and writes its 27 words in 27 consecutive cycles, committing
with the last. The next cell can start in the cycle of the commit. Forward
RM cells go first, but a due token cell is never passed over by two forward
RM cells in a row. Cells reach the FIFO, and so the transmit port, in the
order in which the writer starts them, and tokens of one connection stay in
release order. ``ev_token_cell`` pulses when a token cell starts.

.. list-table:: Cell words
   :header-rows: 1
   :widths: 14 43 43

   * - Word
     - Forward RM cell
     - Token cell
   * - 0
     - 0x0000
     - 0x0000
   * - 1
     - VCI = connection, PTI 110, CLP 1 for kind 2
     - 0x8010 (VCI 2049, PTI 000, CLP 0)
   * - 2
     - 0x0000
     - 0x0000
   * - 3
     - 0x0100 (protocol ID 1, DIR 0, BN, CI, NI, RA 0)
     - Token 0
   * - 4, 5, 6
     - ER = PCR, CCR = ACR, MCR
     - Tokens 1 to 3
   * - 7 to 10
     - 0x0000 (QL, SN)
     - Tokens 4 to 7
   * - 11 to 25
     - 0x6A6A
     - Tokens 8 to 22
   * - 26
     - CRC-10
     - CRC-10

A token word is 0x8000 with the connection in bits 10 to 0, and an unused
token word is 0x0000. The CRC-10 of words 3 to 25 runs one cycle behind
the output register, so the token read does not share a cycle with it.
