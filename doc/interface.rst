Interface
=========

This chapter gives everything that can be seen at the pins of ``abr_chip``:
the pins, the cell formats on the two UTOPIA ports, the SPI frame, the
registers and tables, the resets and the test modes. You can write a
testbench from it without reading the RTL. Rates are in the 16-bit ATM rate
format of TM 4.0, and all multi-byte fields are sent most significant byte
first.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - Pin
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 
     - Core clock, 116.64 MHz (8.573 ns)
   * - ``port_clk``
     - in
     - 
     - UTOPIA clock of both ports, 50 MHz
   * - ``spi_sck``
     - in
     - 
     - SPI clock, up to 10 MHz, idle low
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low
   * - ``port_rst_n``
     - in
     - async
     - Port reset, active low
   * - ``spi_rst_n``
     - in
     - async
     - SPI reset, active low
   * - ``rx_data[15:0]``
     - in
     - port
     - Receive data; ``rx_data[5:0]`` are scan inputs in shift mode
   * - ``rx_soc``
     - in
     - port
     - Receive start of cell
   * - ``rx_enb_n``
     - in
     - port
     - Receive enable from the master, active low
   * - ``rx_addr[4:0]``
     - in
     - port
     - Receive PHY address from the master
   * - ``rx_clav``
     - out, tri-state
     - port
     - Receive cell available; driven only in the cycle after a poll of
       this chip's address
   * - ``tx_data[15:0]``
     - out
     - port
     - Transmit data; ``tx_data[5:0]`` are scan outputs in shift mode
   * - ``tx_soc``
     - out
     - port
     - Transmit start of cell
   * - ``tx_enb_n``
     - out
     - port
     - Transmit enable, active low
   * - ``tx_addr[4:0]``
     - out
     - port
     - Transmit PHY address
   * - ``tx_clav``
     - in
     - port
     - Transmit cell available from the selected slave
   * - ``spi_cs_n``
     - in
     - spi
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - spi
     - SPI data in, sampled on the rising edge of ``spi_sck``
   * - ``spi_miso``
     - out
     - spi
     - SPI data out, changed on the falling edge of ``spi_sck``; held low
       when ``scan_mode`` is 1
   * - ``scan_mode``
     - in
     - static
     - Test mode: scan muxes at the pads, clock gates open
   * - ``scan_en``
     - in
     - static
     - Scan shift enable
   * - ``bist_mode``
     - in
     - static
     - Memory BIST mode, sampled while ``core_rst_n`` is low

Outputs are driven at all times except ``rx_clav``. While the logic that
drives them is in reset, outputs rest at their idle levels: ``tx_enb_n``
high, ``tx_addr`` at the null address 0x1F, ``rx_clav`` not driven, and
every other output low.

Cells
-----

Both ports carry 53-byte cells as 27 words of 16 bits. Word 0 holds header
bytes 1 and 2, word 1 header bytes 3 and 4, and word 2 the HEC byte and a
user-defined byte. Words 3 to 26 hold the 48 payload bytes. The chip ignores
word 2 on receive and sends it as zero. The header uses the UNI layout.

.. list-table:: Header words
   :header-rows: 1

   * - Word
     - Bits 15..0
   * - 0
     - GFC[3:0], VPI[7:0], VCI[15:12]
   * - 1
     - VCI[11:0], PTI[2:0], CLP

Connection ``c`` (0 to 2047) uses VPI 0 and VCI ``c``. VCI 2048 carries
queue-count messages from the segmentation device and VCI 2049 carries
schedule tokens to it. GFC is ignored on receive and sent as zero.

CRC-10
~~~~~~

Every payload that the chip reads or writes ends in a CRC-10 with the
generator x^10 + x^9 + x^5 + x^4 + x + 1 (0x233). The CRC field is the low 10
bits of payload word 23 (cell word 26), and the six bits above it are zero.
The CRC is the remainder of the first 374 payload bits, taken as a polynomial
with the first bit highest and multiplied by x^10, divided by the generator.
In a shift register of zeros fed one bit at a time, most significant bit of
each word first, it is the register after the 374th bit. A received payload
is good when the register is zero after all 384 bits.

Resource management cells
~~~~~~~~~~~~~~~~~~~~~~~~~

RM cells have PTI 110 and the payload of TM 4.0.

.. list-table:: RM payload
   :header-rows: 1

   * - Payload word
     - Contents
   * - 0
     - Protocol ID (1) in bits 15..8; DIR 7, BN 6, CI 5, NI 4, RA 3; bits 2..0 zero
   * - 1
     - ER
   * - 2
     - CCR
   * - 3
     - MCR
   * - 4, 5
     - QL (zero)
   * - 6, 7
     - SN (zero)
   * - 8 to 22
     - Reserved, 0x6A6A
   * - 23
     - CRC-10

A backward RM cell (DIR 1) on the receive port updates its connection's
rate. The chip reads BN, CI, NI and ER, and ignores CCR, MCR, QL, SN and the
reserved bytes.

A forward RM cell (DIR 0) on the transmit port has CLP 0 when it is in rate
and CLP 1 when it is out of rate. It carries ER equal to the connection's
PCR, CCR equal to its ACR after any cut made at this release, its MCR, and
BN, CI, NI and RA of zero.

Queue-count cells
~~~~~~~~~~~~~~~~~

A queue-count cell (VPI 0, VCI 2048, PTI 000) carries up to 11 messages in
payload words 0 to 21, two words a message, followed by a zero word and the
CRC-10. A message with bit 31 clear is skipped.

.. list-table:: Queue-count message (32 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - Valid
   * - 30
     - Kind: 0 increment, 1 backlog
   * - 29..27
     - Zero
   * - 26..16
     - Connection
   * - 15..12
     - Zero
   * - 11..0
     - Count

An increment adds the count to the connection's queue count. A backlog
replaces the queue count with the count. Each message is applied within
10 us of its cell's last word on ``rx_data``. The queue count saturates at
4,095, and each increment that would pass it adds one to ``QC_OVERFLOWS``. The
segmentation device must therefore keep the cells that it has announced but
not yet been given tokens for at or below 4,095 on each connection, and
announce any excess in later increments as tokens arrive. The device sends a
backlog for each of its connections after a port reset, or when it has lost a
queue-count cell or token cell.

Token cells
~~~~~~~~~~~

A token cell (VPI 0, VCI 2049, PTI 000, CLP 0) carries up to 23 tokens in
payload words 0 to 22 and the CRC-10 in word 23. A token word has bit 15 set
and the connection in bits 10..0. Unused token words are zero. A token allows
the device to send one data cell of that connection. Tokens of one connection
appear in release order, and a token cell is sent once it holds 23 tokens or
its first token has waited 32 slots. Slots are counted only while ``SCHED_EN`` is
1, so a partly filled token cell waits while scheduling is stopped.

Receive port
------------

The receive port is a UTOPIA Level 2 slave with the 5-bit address in
``RX_PHY_ADDR``. It samples its inputs on the rising edge of ``port_clk``.

* Poll: when ``rx_addr`` equals ``RX_PHY_ADDR`` in cycle n, the chip drives
  ``rx_clav`` in cycle n+1 and releases it again in cycle n+2. ``rx_clav`` is
  1 when the chip can take a whole cell.
* Select: the address on ``rx_addr`` in the last cycle with ``rx_enb_n``
  high before it falls selects the slave. The chip takes words only while it
  is selected.
* Transfer: a word is taken in each cycle with ``rx_enb_n`` low, the first
  with ``rx_soc`` high. The master may pause with ``rx_enb_n`` high within a
  cell, and must not reselect another slave during the pause.

A cell whose ``rx_soc`` comes before its 27th word is dropped and counted in
``RX_MALFORMED``. A cell sent while the chip answered ``rx_clav`` low is
dropped and counted in ``RX_DROPPED``. ``rx_clav`` answers 0 during a core
reset, until ``STATUS.INIT_DONE`` is set, and while ``RX_EN`` is 0. During a
port reset, and for two ``port_clk`` cycles after ``port_rst_n`` rises, the
chip does not drive ``rx_clav`` at all, so a poll then reads the board's
pull-down on the shared line as 0.

The receive dispatcher takes each good cell as follows.

.. list-table::
   :header-rows: 1

   * - Cell
     - Action
   * - CRC-10 error
     - Dropped, ``RX_CRC_ERRORS`` + 1
   * - VPI 0, VCI below 2048, PTI 110, protocol ID 1, DIR 1
     - Backward RM cell, ``RX_BRM_CELLS`` + 1
   * - VPI 0, VCI 2048, PTI 000
     - Queue-count cell, ``RX_QC_MESSAGES`` + 1 for each valid message
   * - Anything else
     - Dropped, ``RX_MALFORMED`` + 1

Every cell that is taken, completes its 27 words and reaches the dispatcher
adds one to ``RX_CELLS``.

Transmit port
-------------

The transmit port is a UTOPIA Level 2 master that serves one slave at the
address ``TX_PHY_ADDR``. It drives its outputs from the rising edge of
``port_clk`` and samples ``tx_clav`` on it.

* Poll: the chip drives ``TX_PHY_ADDR`` on ``tx_addr`` in cycle n with
  ``tx_enb_n`` high, and reads the slave's ``tx_clav`` in cycle n+1. Between
  polls and selections ``tx_addr`` is 0x1F, the null address.
* Select: with ``tx_clav`` 1 and a cell waiting, the chip drives
  ``TX_PHY_ADDR`` for one more cycle with ``tx_enb_n`` high, then holds
  ``tx_enb_n`` low for exactly 27 cycles, with ``tx_soc`` high in the first.
* The chip never pauses inside a cell. It polls again at the earliest in the
  cycle after the last word.

Cells go out in the order that the core made them. The transmit port starts
no cell while ``TX_EN`` is 0 or the port reset is asserted, nor from the
fourth rising edge of ``port_clk`` after ``core_rst_n`` falls until the core
reset ends. ``tx_data`` is zero outside cells.

SPI
---

The SPI port is a mode 0 slave. A frame starts when ``spi_cs_n`` falls and
is 64 clocks long: an 8-bit command, a 16-bit register address, 8 turnaround
clocks and 32 data bits, all most significant bit first.

.. list-table::
   :header-rows: 1

   * - Command
     - Frame
   * - 0x02
     - Write: the data bits come on ``spi_mosi``, and the register is written
       after the 64th rising edge
   * - 0x03
     - Read: the register is read after the 24th rising edge, and its value
       goes out on ``spi_miso`` over the last 32 clocks
   * - Other
     - Ignored; ``spi_miso`` stays low

A frame that ends early is ignored. ``spi_cs_n`` must stay high for at least
200 ns between frames. Accesses to one register are done in frame order.

Registers
---------

Registers are 32 bits wide. Bits outside the listed fields, and reads of
WO registers, return zero. Change a PHY address only in a write that clears
its port's enable in ``CONTROL``, or while the enable is 0. The receive port
answers polls of the new address with 0 until ``RX_EN`` is set again, and the
transmit port uses its new address when ``TX_EN`` is set again. Writes to
read-only registers are ignored, and reads of unlisted addresses return zero.
Counters saturate at 0xFFFF_FFFF and are cleared by a write of any value. All
registers are in the core domain and return to their reset values at a core
reset.

.. list-table::
   :header-rows: 1
   :widths: 9 20 8 13 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``CHIP_ID``
     - RO
     - 0x4142_5201
     - Identification
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0x0000_0007
     - [0] ``SCHED_EN``, [1] ``RX_EN``, [2] ``TX_EN``, [12:8]
       ``RX_PHY_ADDR``, [20:16] ``TX_PHY_ADDR``
   * - 0x0002
     - ``STATUS``
     - RO
     - 
     - [0] ``INIT_DONE``, [1] ``BIST_MODE``, [2] ``BIST_DONE``, [3]
       ``BIST_FAIL``, [4] ``TABLE_BUSY``, [5] ``FILL_BUSY``, [6]
       ``MONITOR_VALID``
   * - 0x0003
     - ``TABLE_INDEX``
     - RW
     - 0
     - [10:0] connection or slot, [17:16] table: 0 rate, 1 parameter, 2
       calendar head, 3 calendar tail
   * - 0x0004
     - ``TABLE_DATA_LO``
     - RW
     - 0
     - Word bits 31..0
   * - 0x0005
     - ``TABLE_DATA_HI``
     - RW
     - 0
     - Word bits 63..32
   * - 0x0006
     - ``TABLE_COMMAND``
     - WO
     - 
     - 1 read the word into ``TABLE_DATA``, 2 write ``TABLE_DATA`` to it
   * - 0x0007
     - ``FILL_RANGE``
     - RW
     - 0
     - [10:0] first connection, [26:16] last connection
   * - 0x0008
     - ``FILL_RATE_LO``
     - RW
     - 0
     - Rate word template bits 31..0 (MCR, ER)
   * - 0x0009
     - ``FILL_RATE_HI``
     - RW
     - 0
     - Rate word template bits 63..32 (ACR, PCR)
   * - 0x000A
     - ``FILL_PARAM``
     - RW
     - 0
     - [2:0] Nrm code, [6:3] RIF, [10:7] RDF, [13:11] CDF, [21:14] CRM
   * - 0x000B
     - ``FILL_COMMAND``
     - WO
     - 
     - 1 fills every connection from first to last
   * - 0x0010
     - ``RX_CELLS``
     - counter
     - 0
     - Cells taken whole
   * - 0x0011
     - ``RX_CRC_ERRORS``
     - counter
     - 0
     - Cells with a CRC-10 error
   * - 0x0012
     - ``RX_MALFORMED``
     - counter
     - 0
     - Cells cut short, misaddressed or of an unknown kind
   * - 0x0013
     - ``RX_BRM_CELLS``
     - counter
     - 0
     - Backward RM cells taken
   * - 0x0014
     - ``RX_QC_MESSAGES``
     - counter
     - 0
     - Valid queue-count messages taken
   * - 0x0015
     - ``QC_OVERFLOWS``
     - counter
     - 0
     - Increments that saturated a queue count
   * - 0x0016
     - ``UNACK_OVERFLOWS``
     - counter
     - 0
     - Forward RM cells sent with the unanswered count at 255
   * - 0x0018
     - ``TX_TOKENS``
     - counter
     - 0
     - Tokens released
   * - 0x0019
     - ``TX_FRM_CELLS``
     - counter
     - 0
     - Forward RM cells released, in rate and out of rate
   * - 0x001A
     - ``TX_TOKEN_CELLS``
     - counter
     - 0
     - Token cells made
   * - 0x001B
     - ``LOST_SLOTS``
     - counter
     - 0
     - Slots held because the transmit side was full
   * - 0x001C
     - ``RELEASES``
     - counter
     - 0
     - Tokens and forward RM cells released
   * - 0x001D
     - ``SLOTS``
     - counter
     - 0
     - Slots since ``SCHED_EN`` was last set
   * - 0x001E
     - ``WALK_VISITS``
     - counter
     - 0
     - Calendar entries examined
   * - 0x001F
     - ``DUE_HIGH_WATER``
     - counter
     - 0
     - Deepest due queue seen, 0 to 8
   * - 0x0020
     - ``CARRIED_HIGH_WATER``
     - counter
     - 0
     - Longest list carried to the following slot
   * - 0x0021
     - ``RX_DROPPED``
     - counter
     - 0
     - Cells sent while ``rx_clav`` answered 0
   * - 0x0030
     - ``MONITOR``
     - RW
     - 0
     - Write [0] 1 to start a conversion; read [31] valid, [25:16] process
       code, [9:0] temperature code
   * - 0x0031
     - ``BIST_RESULT``
     - RO
     - 0
     - [9:0] fail flag of each macro, [16] done

The BIST fail flags are, from bit 0: ``RATE0`` to ``RATE3``, ``PARAM0`` to
``PARAM3``, ``CAL_HEAD`` and ``CAL_TAIL``.

Tables
------

The host reads and writes one table word at a time through ``TABLE_INDEX``,
``TABLE_DATA`` and ``TABLE_COMMAND``. ``STATUS.TABLE_BUSY`` is set from the
command until the access is done, which takes at most 64 core cycles. A
command written while busy is ignored.

.. list-table:: Rate word (connection ``c``)
   :header-rows: 1

   * - Bits
     - Field
   * - 63..48
     - ACR
   * - 47..32
     - PCR
   * - 31..16
     - MCR
   * - 15..0
     - ER, the last one received

Write bit 15 of ACR, PCR and MCR as 0.

.. list-table:: Parameter word (connection ``c``)
   :header-rows: 1

   * - Bits
     - Field
   * - 63..53
     - Next connection in the calendar list
   * - 52..41
     - Queue count, 0 to 4,095
   * - 40..33
     - Unanswered forward RM count, 0 to 255
   * - 32..25
     - Cells since the last forward RM cell
   * - 24..22
     - Nrm code k, Nrm = 2^(k+1); codes 0 and 1 act as 2 (Nrm 8)
   * - 21..18
     - RIF code k, RIF = 2^-k
   * - 17..14
     - RDF code k, RDF = 2^-k
   * - 13..11
     - CDF code k: 0 means no cut, else CDF = 2^(k-7)
   * - 10..3
     - CRM
   * - 2..0
     - Revolutions, 7 when the connection is in no list

Calendar head and tail words hold one 16-bit entry a slot, at the slot's
index: bit 15 valid, bits 10..0 the connection. A calendar read returns the
entry in ``TABLE_DATA_LO`` bits 15..0 and zero elsewhere. The bits of a
not-valid entry other than bit 15 are free.

A connection whose revolutions are not 7 is in a list: the list of a
calendar slot, the queue of due connections, or the chain of due
connections that wait for a place in that queue. The slot lists and the
chain are linked through the next fields.

While ``SCHED_EN`` is 1, a host write of a parameter word leaves the next
and revolutions fields unchanged, and a host write of a calendar entry is
ignored. While ``SCHED_EN`` is 0, a host write of a parameter word replaces
every field, next and revolutions included. You can build a list by hand
this way from connections with revolutions of 7 that get no queue-count
message meanwhile. A write of another next or revolutions value to a
connection that is in a list cuts the list behind it, so change the other
fields of such a connection with ``SCHED_EN`` at 1. Each host access is
atomic against the calendar and the rate engine: it reads or writes the
word as it stands between two of their updates, and whether it comes before
or after a concurrent update of the same word is free.

A fill writes every connection from the first to the last: the rate word
from ``FILL_RATE``, and in the parameter word the template's Nrm, RIF, RDF,
CDF and CRM, a queue count and unanswered count of zero, and cells since
the last forward RM cell set to the connection number modulo Nrm. The fill
leaves the next and revolutions fields as they are. A fill of a connection
that is in a list is allowed only with ``SCHED_EN`` at 0. Such a connection
keeps its place in its list, and every connection behind it is scheduled as
before. Its next release unlinks it and sends nothing, because its queue
count is zero, unless a queue-count message has given it cells in the
meantime. A queue-count message never links it a second time, because its
revolutions are not 7. ``STATUS.FILL_BUSY`` is set until the fill ends, at
most 4 core cycles a connection. The fill takes ``FILL_RANGE``, ``FILL_RATE``
and ``FILL_PARAM`` when ``FILL_COMMAND`` is written.

After a core reset the chip clears every table word: rate words to zero,
parameter words to zero with revolutions of 7, and calendar entries to not
valid. ``STATUS.INIT_DONE`` is set when this is done, 512 to 600 core cycles
after the reset ends.

Scheduling
----------

Slots are 20 core cycles long, 5.832 M slots a second. While ``SCHED_EN``
is 1, the chip releases at most one connection a slot. A release is a token,
an in-rate forward RM cell or an out-of-rate forward RM cell.

A connection that is in no list is linked into the calendar when its queue
count becomes positive, and is first released within 4 slots if the line is
idle. At each release it is relinked ``I`` slots later, where
``I = 5,832,000 / ACR`` with ACR as it stands after the release's rules. The
fraction of ``I`` is applied by dithered rounding, so the mean interval
equals ``I`` to within 1/256 of a slot. ``I`` of 1 is allowed and gives a
release in every slot.

At each release the chip applies, in this order:

1. Queue count zero: the connection is unlinked and nothing is sent.
2. TCR: if ACR, as it stands before the release, is below the TCR of
   10 cells/s, the release is an out-of-rate forward RM cell and no count
   changes.
3. Forward RM choice: otherwise, if the cells since the last forward RM
   cell are at least Nrm - 1, the release is an in-rate forward RM cell and
   that count restarts at zero; otherwise it is a token, the count goes up
   by one and the queue count goes down by one.
4. For an in-rate forward RM cell: if the unanswered count is at least CRM
   and CDF is not zero, ACR is cut by ACR x CDF, but not below MCR. The
   unanswered count then goes up by one, saturating at 255.
5. ACR is held between MCR and PCR.

A connection whose ACR is below 813.6 cells/s (``I`` above 7,168 slots) is
visited every 7,168 slots, and each visit releases with probability
ACR / 813.6, so the mean rate is ACR. Below the TCR each visit releases
with the probability of 10 cells/s (0.012291). By rule 2 every release of
such a connection is an out-of-rate forward RM cell, which carries no data
and changes no count. Its visits therefore send these cells at 10 cells/s
on average, and the first release after each link, within 4 slots on an
idle line, is one too.

When the token buffer or the transmit FIFO is full, the release waits and
the slot is counted in ``LOST_SLOTS``. If more connections fall due in one
slot than can be released, they are released in the following slots, the
oldest first.

Backward RM cells
~~~~~~~~~~~~~~~~~

A backward RM cell for connection ``c`` applies, in this order:

1. CI 1: ACR = ACR - ACR x RDF. Otherwise, NI 0: ACR = ACR + PCR x RIF, at
   most PCR. Otherwise ACR is unchanged.
2. ACR is limited to the cell's ER, then held between MCR and PCR.
3. The cell's ER is stored in the rate word.
4. BN 0: the unanswered count restarts at zero.

Rates are computed exactly from the formats' values and turned back into the
rate format by rounding the mantissa down. A result below 1 cell/s is zero.
The new ACR applies from the connection's next release. The update is done
within 10 us of the cell's last word on ``rx_data``, and within 2 us when no
queue-count cell is ahead of it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Backward RM update and release of one connection
     - Done one after the other, never interleaved. The order is free, and
       both take effect. A release always keeps its slot, and a backward RM
       update is never lost.
   * - Queue-count message and release of one connection
     - Done one after the other. The order is free. No count is lost, and a
       release never sends a token for a count of zero.
   * - Host access and calendar or rate engine on one word
     - The host access is atomic and its order is free (see Tables).
   * - Relink into the slot that is being examined next
     - The relinked connection is released in that slot's turn. A
       connection with ``I`` of 1 is released in the very next slot.
   * - Two queue-count messages for one connection in one cell
     - Applied in message order.

Resets
------

Each clock domain has its own reset pin. A reset is asserted asynchronously
and released in step with its clock, except ``spi_rst_n``, which is released
directly and must rise while ``spi_cs_n`` is high. Each reset must be held
low for at least 200 ns with its clock running, and ``spi_rst_n`` must rise
at least 100 ns before the next falling edge of ``spi_cs_n``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Clears the registers, the calendar and the rate engine, and both cell
       FIFOs. ``rx_clav`` answers 0 until ``INIT_DONE``. A receive cell in
       transfer is dropped. A transmit cell in transfer, or one that starts
       on one of the first three rising edges of ``port_clk`` in the reset,
       goes out whole, and the other cells are dropped. A read whose request
       (rising edge 24) or a write whose request (rising edge 64) comes
       during the reset, or within two core cycles after it, is lost, and
       such a read returns zero. A request that comes four or more core
       cycles after the reset is served, and one in between may be either.
       A read whose request comes less than seven core cycles before the
       reset also returns zero. ``bist_mode`` is sampled.
   * - ``port_rst_n``
     - Clears both UTOPIA ports and both cell FIFOs. A cell in transfer on
       either port is dropped, and ``tx_enb_n`` goes high at once. Tokens in
       the transmit FIFO, and in a token cell that the core starts on one of
       the first three rising edges of ``core_clk`` in the reset, are lost,
       and the segmentation device must send its backlogs. Cells waiting in
       the receive FIFO that the dispatcher has not begun are lost and not
       counted in ``RX_CELLS``.
   * - ``spi_rst_n``
     - Clears the SPI shift logic. A frame in progress is ignored. A write
       sent just before the reset is done whole or not at all. Registers
       keep their values.

An access can start in the first clock cycle after its reset ends, and is
then answered as after any other reset: the receive port answers ``rx_clav``
0 until ``INIT_DONE`` (after a port reset, from the third ``port_clk`` cycle,
the line being undriven before that) and the SPI port takes a frame that
starts 100 ns after ``spi_rst_n`` rises.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - ``bist_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - 0
     - 116.64, 50, 10 MHz
   * - ``shift``
     - 1
     - 1
     - 0
     - all three at 25 MHz
   * - ``bist``
     - 0
     - 0
     - 1
     - as ``func``

In shift mode the six scan chains enter on ``rx_data[5:0]`` and leave on
``tx_data[5:0]``, and ``spi_miso`` is held low.

To run memory BIST, hold ``bist_mode`` at 1 and pulse ``core_rst_n``. The
march test then runs on all ten macros and sets ``BIST_RESULT.DONE`` within
200,000 core cycles. Read the result over SPI, then set ``bist_mode`` to 0
and pulse ``core_rst_n`` again to return to functional mode. The calendar,
both UTOPIA ports and the fill logic are idle in BIST mode.

Process and temperature monitor
-------------------------------

Write 1 to ``MONITOR`` bit 0 to start a conversion. ``MONITOR`` bit 31 and
``STATUS.MONITOR_VALID`` are set when both codes are ready, and stay set
until the next start. The black-box model of the monitor returns its codes 64
core cycles after a start.
