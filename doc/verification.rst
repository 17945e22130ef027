Verification
============

The testbench ``abr_tb`` checks ``abr_chip`` at its pins, against the
reference model in the package ``abr_model``. It checks only what
:doc:`interface` specifies and does not look inside the design.
The bench plays three parts: the segmentation device as master of the
receive port, the same device as the only slave of the transmit port, and
the host on SPI. A second PHY device shares the receive port's Clav line,
and a weak pull holds the line when nobody drives it.

You run every run with ``scripts/bench.sh``, which builds the bench with
Verilator (``--binary --timing``) from the files in ``design.json`` and the
kit's SRAM, I/O and standard-cell models, runs each entry of
``bench.plusargs`` with ``+period_ns`` of the core clock appended, and
fails if any run fails. The script declares the pad pin of the kit's input
pad cell as an input in its own copy of the I/O models, because Verilator
does not let a top-level input drive an inout. You can also name runs on the command line, for
example ``scripts/bench.sh +test=rates``. A run passes when its last line is
``BENCH PASS``. Every failed check prints a line that starts with ``ERROR``
and the time, and the run then ends with ``BENCH FAIL``. A watchdog ends a
run that hangs after 8 ms of simulated time.

The script builds the bench on a netlist instead of the RTL when
``BENCH_NETLIST`` names one, with ``rtl/pvt_monitor.sv`` for the monitor and
an empty model of the bond pad. It then uses a copy of the kit's cell models
without their timing checks, because Verilator drives the ``delayed_`` nets
of those models from ``$setuphold`` but not from ``$recrem``, which would
leave every flop in reset. In the copy the primitive of the flops with reset
(scan flops included) becomes an always block, because Verilator lets a
primitive flop take the new value of the flop ahead of it on the same edge.
The latches keep their primitives, so the final netlist with its lockup
latches has not been run this way. ``BENCH_BUILD`` names the build folder
and ``BENCH_JOBS`` the Verilator threads (4 unless set). The plusarg
``+stop_at_error`` ends a run at its first error, which keeps a gate-level
bad case short.

Reference model
---------------

The package ``abr_model`` holds what the bench predicts.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Function
     - Use
   * - ``rate_value``, ``rate_code``
     - The 16-bit ATM rate format in both directions, with the mantissa
       rounded down and results below 1 cell/s taken as zero
   * - ``brm_acr``
     - The backward RM rules: decrease by RDF, increase by PCR times RIF,
       limit to ER, hold between MCR and PCR
   * - ``cdf_acr``
     - The CDF cut at an in-rate forward RM cell, not below MCR
   * - ``interval``, ``low_rate``, ``visit_probability``
     - The slot interval ``5,832,000 / ACR``, the low-rate threshold of
       7,168 slots and the release probability of a low-rate visit
   * - ``frm_bounds``
     - The number of in-rate forward RM cells that must come with a given
       number of tokens, from the seeded cells-since-FRM count and Nrm
   * - ``crc10``, ``seal``, ``crc_good``
     - CRC-10 by polynomial division of the 374 bits followed by ten zeros,
       a form independent of the shift register in the RTL package
   * - ``brm_cell``, ``rm_cell``, ``qc_cell``, ``qc_message``
     - Builders of receive cells
   * - ``token_cell``, ``frm_cell``, ``frm_payload_good``
     - Parsers of transmit cells
   * - ``rate_word``, ``param_word``, ``filled_param``
     - Table words as the host sees them, and the image of a fill

Checks in every run
-------------------

The transmit monitor takes every cell and checks the UTOPIA handshake
(a selection cycle with ``TX_PHY_ADDR``, 27 cycles with ``tx_enb_n`` low,
``tx_soc`` in the first only, no cell started while ``tx_clav`` was 0, the
null address between cells), the CRC-10, a zero word 2, the token word
format, and each forward RM cell's payload against the connection's PCR
and MCR. Each release is booked to its connection. A token is checked
against the cells that the device has announced, a release of a connection
that was never set up is an error, and an out-of-rate forward RM cell is
allowed only where a run expects one. Where a run gives a connection a
least gap, two releases closer than that fail the run. Token cells carry no
release time, so a token is dated 32 slots before its cell when the cell is
not full, and one slot earlier for each later token when it is. A token can
therefore be dated up to 32 slots early, and the least gaps are set 40 slots
below the interval.

The receive master polls and selects the chip as the interface describes
and pauses inside cells where a run asks for it. In the cycle after every
poll the Clav line is checked: the other PHY's answer must come through
unchanged, the line must follow the pull when nobody is polled, and the
chip must answer 0 while a reset is asserted, while ``RX_EN`` is 0, in BIST
and for the first 512 core cycles after the core reset. The first answer of
1 after a core reset dates ``INIT_DONE`` and must come 512 to 600 core
cycles after the reset ends.

Every run starts from random inputs with the clocks running. 2 ns after the
first reset is asserted ``spi_miso`` must be low, and 2 ns after every port
reset is asserted the transmit port must be idle: ``tx_enb_n`` high,
``tx_soc`` low, ``tx_data`` 0 and ``tx_addr`` 31. The port must stay idle on
every falling edge of ``port_clk`` while the port reset lasts, except the
edge on which the reset pin fell, because the asynchronous reset has not
reached the outputs in that time step.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - Run
     - What it checks
     - Finding or case
   * - ``workload``
     - All 2,048 connections filled at ACR 2,900 cells/s (the calendar 1.8%
       overloaded), Nrm 8, a backlog of 64 cells each, the receive port
       saturated with backward RM cells that keep the rates, ``tx_clav``
       always 1. After 2,200 slots it measures over 4,096 slots and prints
       the figures below. It fails if the release rate is below 5.83 per
       microsecond, if the rate on the transmit port and the one from
       ``RELEASES`` differ by more than 0.5%, or if a connection gets less
       than half its share
     - R1, R6, the power workload
   * - ``registers``
     - Reset value and access type of every register, unlisted and aliased
       addresses, frames with an unknown command or cut short (also right
       after a read, so that stale read data would show), counters
       counting and cleared by a write to their own address only (every
       other register is written while three counters hold counts), table
       read and write of all four tables, the fields that a write leaves
       alone while ``SCHED_EN`` is 1, fills of a range and of all
       connections with ``FILL_BUSY`` (the second with Nrm 128, so that the
       seeded cells-since-FRM count of connection 2,047 is 127), two
       monitor conversions that must read as 0x80FF_019C with the
       behavioural monitor, the conversion time, ``spi_miso`` held low in
       scan mode, and registers and tables cleared by a core reset. For the
       conversion time the core clock is slowed to 45.0 ns and then to
       35.5 ns, so that the read of ``MONITOR`` is requested 60 and then 76
       core cycles after the write that starts a conversion (from the 64th
       rising edge of ``spi_sck`` in the write to the 24th in the read).
       Bit 31 must be 0 in the first read and 1 in the second, which leaves
       room for the register and crossing stages on either side of the 64
       cycles
     - Registers and tables
   * - ``rates``
     - 96 backward RM cells with random CI, NI, BN and ER on 16 connections
       of four templates (RIF and RDF from 1 to 2^-15, ER of 0, results below
       1 cell/s), with every rate word read back and compared with the
       model. Then a connection with CRM 2 and CDF 1/2 runs without answers,
       and the CCR of each forward RM cell is compared with the model,
       through a backward RM cell that raises the rate and restarts the
       unanswered count. At the same time a line-rate connection runs to at
       least 262 forward RM cells
       and must leave ``UNACK_OVERFLOWS`` at the count past 255 and its
       unanswered count at 255. Right after its 4,095 cells are announced,
       six increments of 2,000 cells, each in its own cell, meet its
       releases. Each must add one to ``QC_OVERFLOWS``, and its queue count,
       read next, must be at least 4,095 less the tokens seen and 40
     - Rate rules, R5
   * - ``queues``
     - Increment, backlog and increment for one connection in one cell, a
       message without its valid bit, saturation at 4,095 with
       ``QC_OVERFLOWS``, in one cell amid six cells of backlogs of 0 to
       connections in no list. The fill of connections 1,200 to 1,247 is
       started so that it runs in the middle of that stream, where messages
       and fill writes meet in one bank. Bits 31..0 of all 48 parameter
       words that it writes are read back afterwards, which hold the
       template and the revolutions and so tell a filled word from a
       cleared one, with the whole rate word of connection 1,200 and the
       whole parameter word of 1,247. That read-back takes 149 SPI frames
       (1.0 ms). A backlog of 0 and
       an increment of 0 to connections in no list, which must leave their
       revolutions at 7. Exactly N tokens for N cells with Nrm 8 (37 cells)
       and 256 (300 cells), with the forward RM count from the model, the
       first messages again sent during a fill of other connections. An
       increment lost to a CRC-10 error followed by a backlog. A port reset
       in mid-traffic, followed by a backlog for each connection, after which
       every queued cell must have its token. After a core reset, all 2,048
       connections are filled with ``SCHED_EN`` at 0 and 100 to 111 get one
       cell each, so that 100 to 106 wait in the due queue and 107 to 111 on
       its overflow chain (108 must read revolutions 0 and next 109). 108
       alone is then filled again, and once ``SCHED_EN`` is set every one
       but 108 must send exactly one token. After another core reset the
       head of a hand-built list of two is filled again with ``SCHED_EN`` at
       0 while seven links fill the due queue, and then gets a backlog of 2
       followed by the link of another connection. All ten must send their
       tokens, the refilled one exactly two and never less than 240 slots
       apart
     - R2, R4, R5, fills of listed connections
   * - ``calendar``
     - Hand-built lists of seven due connections in one slot and two in the
       next, written with ``SCHED_EN`` at 0 about 40 slots ahead of the
       calendar, so that one entry of the first list is carried into the
       second slot. Each of the nine must send exactly one token. A
       line-rate connection alone takes every slot. A second line-rate
       connection gets 55 increments of 1 to 9 cells while it is released,
       then 40 cells that each hold two increments of one cell, up to nine
       zero increments of another connection between them and a gap that
       grows from cell to cell, so that its queue keeps running empty while
       increments arrive. Every cell must get its token. Three
       connections with intervals of 1,022.4, 1,023.9 and 1,025.3 slots, so
       that 1,022 to 1,026 all occur, are never released early. A line-rate
       connection linked last behind 60 others leaves no slot empty and then
       takes every slot. 1,008 connections at 5,832 cells/s (0.8% over capacity)
       fill the line over 1,512 slots, none starves, no gap exceeds 1,060
       slots, and the mean gap is 1,003 to 1,013 slots
     - R1, R8
   * - ``lowrate``
     - 2,000 connections at 100 cells/s and 48 at 121,472 cells/s (row
       S1). The low-rate releases in 7,168 slots, one visit of each
       connection, must be within 30% of the model's 245.8. At least
       99.5% of the slots must release over the second visits of the
       low-rate connections. ``SLOTS`` and ``RELEASES`` are read before
       7,168 slots after the earliest of their first releases and again
       after 7,208 slots after the latest, which allows for the dating of
       tokens and the due queue (about 2,100 slots), and every release
       drawn at a second visit must fall inside that window. A
       connection with MCR 0 gets a backward RM cell with ER 0 and then sends
       no token, until a second cell raises its rate and at least 10 tokens
       follow within 4,468 slots. That check runs beside the window, because
       the connection's next low-rate visit must come first. After a core
       reset, eight connections with ACR and MCR of 0 or 5 cells/s, PCR
       equal or 1,000 cells/s and cells since the last forward RM cell of 7
       or 0 get an increment of 2 cells each. Each must send at least one
       out-of-rate forward RM cell within 50 slots, and no token or in-rate
       forward RM cell, and must keep its queue count, unanswered count and
       cells since the last forward RM cell
     - R7, S1, TCR
   * - ``resets``
     - Starts from random flip-flop and memory contents. The SPI reset in a
       frame, the port reset in a transmit cell (once in the first word,
       where ``tx_soc`` is high and must go low under the reset, and once in
       the tenth), the core reset in a transmit cell (which must go out
       whole), each alone at 200 ns in mid-traffic, with an access right
       after each. Random table contents, then all three resets together.
       100 connections afterwards, none released twice within its interval.
       The port reset swept in 40 ns steps across a receive cell and its
       crossing, with the effect on ACR checked against the count of cells
       taken. A core reset of 200 ns across rising edge 24 of a read of
       ``CONTROL``, which holds 0x0006_0306 while the SPI link holds earlier
       read data, must leave all 32 bits on ``spi_miso`` at zero, and
       ``CONTROL`` must read 0x0000_0007 after ``INIT_DONE``. The core reset
       swept in four-cycle steps across a transmit cell, which must go out
       whole.
       After the last core reset ``RX_CELLS`` must read 0, and 2 once two
       backward RM cells have been received
     - R3, resets
   * - ``bist``
     - Traffic, ``bist_mode`` raised without a reset (no effect), BIST entered
       through a core reset with both ports silent, ``BIST_RESULT`` polled
       until it reads done with no fail, which must happen within 200,000
       core cycles of the reset, BIST left through a core reset, then
       traffic again with every cell given its token
     - R3, memory BIST
   * - ``cells``
     - Good cells with pauses, two CRC-10 errors, seven misaddressed or
       unknown cells, a cell cut short by the next ``rx_soc``, a cell sent
       against ``rx_clav`` 0, all checked in the counters and the rate word.
       A transmit slave that drops ``tx_clav`` at random while four
       connections with Nrm 16, 32, 64 and 128 drain, with their fill words
       and forward RM counts checked against the model. Connection 255
       filled with each Nrm code from 0 to 7 in turn and its parameter word
       read back after each fill, so that the seeded cells-since-FRM count
       takes every bit of each code's mask; after the last fill (Nrm 256,
       count 255) it gets one cell, which must bring one forward RM cell
       with its token. Then the slave
       holds ``tx_clav`` at 0 until ``LOST_SLOTS`` rises, a core reset follows, and no cell may go out in
       the 30 us after it, since the cells not yet started must be dropped
     - Receive errors, Clav sharing, core reset of the transmit FIFO

Figures
-------

The workload run prints these lines.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Figure
     - Meaning
   * - ``release_rate_mcps``
     - Releases per microsecond seen on the transmit port, counted between
       two full token cells that did not wait behind another cell
   * - ``register_release_rate_mcps``
     - The same from ``RELEASES`` and the times of the two reads
   * - ``releases_per_slot``, ``visits_per_slot``
     - ``RELEASES`` and ``WALK_VISITS`` over ``SLOTS`` in the window
   * - ``due_high_water``, ``carried_high_water``
     - ``DUE_HIGH_WATER`` and ``CARRIED_HIGH_WATER`` at the end
   * - ``lost_slots``, ``lost_slots_window``
     - ``LOST_SLOTS`` at the end and its rise in the window
   * - ``window_start_ns``, ``window_end_ns``
     - The measuring window, which is also the window for power

Unit bench
----------

The unit bench ``core_tb`` in ``tb/unit`` holds ``state_access``,
``calendar``, ``table_init`` and ``mem_bist`` with the eight
``sram_512x64`` and two ``sram_512x32`` wrappers on the kit's SRAM models,
and a rate engine stand-in with a fixed latency. You run it with ``make
unit``, which CI runs, or name tests on the command line, for example
``scripts/unit.sh bist``. A test passes when it prints ``TEST PASS``.

A checker (``tb/unit/march_check.sv``) is bound to every instance of the
two kit macros, so it sees the BIST pins of all ten. While ``A_BIST_EN`` is
high it follows the March C- of the specification operation by operation.
Every cycle with ``A_BIST_MEN`` high must carry exactly one of
``A_BIST_WEN`` and ``A_BIST_REN``, the operation that the element calls
for, the element's next address, and on a write the element's background
on every data bit under a full mask. ``A_MEN`` and ``A_BIST_MEN`` must be
low in the cycle before, the cycle of and the cycle after each change of
``A_BIST_EN``, and ``A_MEN`` must stay low in BIST. ``A_BIST_EN`` may fall
only after the last read of M5. The checker starts once it has seen
``A_BIST_EN`` low, because a random start state leaves the BIST flops at
any value until the first core reset. For the 64-bit macros it compares
data and mask bits 31..0 only. Its errors fail the test that is running.
The ``bist`` test runs BIST twice, on good macros and with a stuck cell in
``PARAM2``, and each time all ten checkers must have seen the whole march.

The checker is kept out of the top-level bench, because sign-off requires
that bench not to reach inside the design, and a bind into the macros
does.

Connections below TCR must send out-of-rate forward RM cells alone, and
their releases must change none of their counts. The ``low`` test links one
by an increment. The ``tcr`` test forces every low-rate draw to release and
draws 35 of them from one hand-built list while ``tx_ready`` is 0, so that
seven wait in the due queue and 28 on its overflow chain. The first ten have
cells queued. Every other one of the rest gets an increment near its
dequeue, and the test fails unless a release absorbs at least one of these
increments, which relinks the connection. Each connection with cells must
send exactly one out-of-rate forward RM cell, and each without must send
nothing. The stand-in sets ``rel_below_tcr`` from the new ACR, as the rate
engine does.

Reset split captures
--------------------

A reset of one domain is asserted at no particular time relative to the
clocks of the others. Where a running domain reads, in several flops, state
that such a reset clears at once, the reset can arrive inside the setup and
hold window of one of their edges, and each flop may then take the value
from before the reset or the one after it. A zero-delay simulation never
shows such a split. The bench ``split_tb`` in ``tb/`` forces it.

``split_tb`` holds two instances of ``abr_chip`` on the same inputs,
``dut`` and ``twin``. In each run one reset pin falls 0.1 ns before an edge
of the reader's clock, and the twin sees that pin 0.2 ns later, 0.1 ns
after the edge. No other input differs, so a flop that takes a different
value at that edge in the two instances has an input that the reset
changed between two edges of its own clock. The bench compares the readers
below at every edge inside the window. A reader whose unit is held in reset
in ``dut`` is left out, since it takes its reset value whatever its inputs.
The plusarg ``+split=MASK`` gives the twin's value, the one taken from the
inputs as they were before the reset, to the differing readers chosen by
the bits of the mask, in the order of the table. Every other flop keeps the
value that it took after the reset. Before the trial both
instances must agree on every reader and every output pin, and after it
the twin is stopped.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Unit
     - Clock
     - Readers
   * - ``rx_dispatch``
     - core
     - ``state``, ``fifo_word``
   * - ``tx_builder``
     - core
     - ``writer``, ``token_queued``, ``token_fill``, ``frm_count``
   * - ``spi_bridge``
     - core
     - ``access_valid``, ``access_write``, ``access_addr``,
       ``access_wdata``
   * - ``host_regs``
     - core
     - The register fields of ``CONTROL``, ``TABLE_INDEX``,
       ``TABLE_DATA_LO``, ``TABLE_DATA_HI`` and the four fill registers
   * - ``utopia_tx``
     - port
     - ``state``, ``read_word``

Each run sets up connections 100 to 107 at 583,200 cells/s with Nrm 256,
announces 40 cells on each and waits for the first token cell. After the
trial the device sends a backlog for every connection (port reset), or sets
the chip up again after ``INIT_DONE`` (core reset), or reads the registers
back (SPI reset). It then announces 23 more cells on each connection. The
run fails if any of these happens:

* a cell waits for 2,000 polls answered 0 on ``rx_clav``, or for 100 us to
  be sent,
* no token cell comes within 50 us, or a connection still waits for a
  token 200 us after the last cells were announced,
* a token is for a connection that was never set up, or a connection gets
  more tokens than its cells announced and in backlogs,
* a transmit cell is cut short, starts without ``tx_soc`` or has a bad
  CRC-10,
* ``FILL_RANGE`` reads neither its old value nor the written one, or
  ``CONTROL``, ``TABLE_INDEX``, ``TABLE_DATA`` or another fill register
  has changed,
* 100 slots after the last token, ``tx_builder`` still holds tokens in its
  buffer (``token_fill``), counts tokens for a cell (``token_queued``) or
  writes a cell.

``scripts/split_reset.sh`` builds the bench and sweeps each reset over the
edges of the reader's clock that follow an anchor, one edge a run.

.. list-table::
   :header-rows: 1
   :widths: 10 14 16 44 16

   * - Place
     - Reset
     - Unit
     - Anchor
     - Edges
   * - ``rx``
     - ``port_rst_n``
     - ``rx_dispatch``
     - The port edge that takes word 26 of a queue-count cell sent alone
     - 1 to 10 (core)
   * - ``tx``
     - ``core_rst_n``
     - ``utopia_tx``
     - The port edge that starts a poll of ``TX_PHY_ADDR``
     - 1 to 5 (port)
   * - ``builder``
     - ``port_rst_n``
     - ``tx_builder``
     - The core edge at which 23 tokens wait for a cell
     - 1 to 4 (core)
   * - ``spi``
     - ``spi_rst_n``
     - ``spi_bridge``, ``host_regs``
     - The 64th rising edge of ``spi_sck`` in a write of ``FILL_RANGE``
     - 1 to 8 (core)

Each edge is run once with nothing injected. Where readers differ, it is
also run with the reset 0.1 ns after the edge and once for each nonzero
mask. The script prints every run with the number of readers that differ
and whether a split was injected, and each place's count of splits. It
passes when every run passes and each place's units took a new value at an
edge inside the window in one run at least, which shows that the sweep
reached them. You run it with ``make split-reset``. ``make
split-reset-bad`` runs it on the RTL of commit 03fcef6 (release 1.2), in
which each cell FIFO's clear and the SPI link's reset are asserted at once
in both domains, and passes only if every place fails on a split while
every run without one passes.

On the RTL of 03fcef6 the splits below fail (mend-1).

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Place
     - Split
     - Errors
   * - ``rx``
     - ``fifo_word`` 1, ``state`` IDLE
     - ``2 receive cells still wait to be sent``, ``rx_clav answered 0 to
       2000 polls in a row``, then no token for any connection
   * - ``tx``
     - ``read_word`` 2, ``state`` IDLE
     - ``no token cell after the reset``
   * - ``tx``
     - ``read_word`` 2, ``state`` SEND, the rest of ``utopia_tx`` as after
       the reset
     - ``no token cell after the reset``
   * - ``builder``
     - ``writer`` TOKEN_CELL, ``token_queued`` 23
     - ``token for connection 0, which was never set up``
   * - ``builder``
     - ``token_queued`` 0, ``writer`` IDLE
     - ``tx_builder holds 23 tokens and counts 0 for a cell``
   * - ``spi``
     - ``range_first`` written, ``range_last`` not
     - ``FILL_RANGE reads 0x006b0155, neither its old value 0x006b0064
       nor the written 0x02aa0155``
   * - ``spi``
     - ``range_last`` written, ``range_first`` not
     - ``FILL_RANGE reads 0x02aa0064``

The other split of ``rx`` (``state`` HEADER_1 with ``fifo_word`` 0)
passes, as does every split of ``utopia_tx.state`` alone while it polls.
The bench reaches inside the design, so it stays out of the runs that
sign-off judges. ``make ci`` runs ``split-reset``, and ``make signoff`` runs both
targets.

Bad cases and mutants
---------------------

The bench and the unit bench are shown to fail on bad inputs in
``tests/cases``. Each make target below copies the RTL, or the synthesized
netlist, into ``build/``, applies the case's sed script to the copy, runs
one run or test and passes only if it fails with the error given here.

.. list-table::
   :header-rows: 1
   :widths: 16 24 32 28

   * - Target
     - Case
     - Change
     - Run and error
   * - ``bench-bad``
     - ``bench_tx_idle_reset``
     - ``utopia_tx`` leaves reset with ``tx_addr`` 0 and ``tx_data``
       0xFFFF
     - ``resets``: ``tx_data is`` or ``tx_addr is``
   * - ``unit-bad``
     - ``unit_bist_write_enable``
     - ``A_BIST_WEN`` of ``sram_512x32`` inverted
     - Unit bench ``bist``: ``BIST access with A_BIST_WEN`` at
       ``u_cal_head`` or ``u_cal_tail``
   * - ``bench-mutants``
     - ``bench_monitor_time``
     - The monitor model counts from 47 rather than 63
     - ``registers``: ``MONITOR valid is 1``
   * - ``bench-mutants``
     - ``bench_fill_lost``
     - The fill is granted beside a queue-count message in the same bank
     - ``queues``: ``parameter word ... after the fill``
   * - ``bench-mutants``
     - ``bench_nrm256_mask``
     - The fill seeds cells since the last forward RM cell with the
       connection number AND 254 rather than 255 for Nrm 256
     - ``cells``: ``parameter word 255 after the fill with Nrm code 7``
   * - ``bench-mutants``
     - ``bench_nrm32_mask``
     - The same seed masked with 29 rather than 31 for Nrm 32
     - ``cells``: ``parameter word 255 after the fill with Nrm code 4``
   * - ``bench-mutants``
     - ``bench_nrm64_mask``
     - The same seed masked with 62 rather than 63 for Nrm 64
     - ``cells``: ``parameter word 255 after the fill with Nrm code 5``
   * - ``split-reset-bad``
     - Commit 03fcef6
     - Release 1.2's RTL, taken from git
     - Every place of ``split_reset.sh``: a run with a split fails, and
       every run without one passes
   * - ``gatesim-bad``
     - ``gatesim_tx_enb_reset``
     - ``RESET_B`` of the ``tx_enb_n`` flop tied high in
       ``build/flow/synth.v``
     - ``resets``: ``tx_enb_n is not high``

``bench-bad`` and ``unit-bad`` run in CI. ``bench-mutants`` builds the
bench five times, and ``gatesim-bad`` builds it on the synthesized netlist and
stops at the first error. Both run in ``make signoff`` and are left out of
CI, which aims at 20 minutes and took 1,077 s without them (ci-15).

Sign-off draws its mutants from the RTL and counts a mutant as caught when
a run of the top-level bench fails or hangs. ``signoff run
signoff/abr_chip.toml --only bench,mutants -j 4`` on the bench of commit
5cd3f14 (fn-14) gave:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Draw
     - Caught
     - Bar
     - Replaced and redrawn
   * - All modules
     - 30 of 30
     - 26
     - none
   * - Control logic
     - 20 of 20
     - 14
     - 96 set aside (a stuck request of ``CAL_TAIL`` that changes only idle
       pins), 101 proved equivalent

Mutant 12 of this draw inverts bit 7 of the zero answer that
``spi_bridge`` gives a request cut off by a core reset. It is caught by the
``resets`` run's read across a core reset.

Coverage
--------

Sign-off measures the line and branch coverage of all runs together on the
RTL, and each must reach 90%. You get the figures and the list of what was
not reached with
``signoff run signoff/abr_chip.toml --only coverage``. The figures below are
those of cov-14 (commit 6830023).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Covered
     - Share
   * - Lines
     - 1,984 of 1,994
     - 99.5%
   * - Branches
     - 810 of 821
     - 98.7%

These behaviours are not reached.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Module
     - Behaviour
     - Reason
   * - ``calendar``
     - A carried list of 255 entries or more
     - Needs a list of that length in one slot, and a hand-built one takes
       about 800 SPI frames (5 ms)
   * - ``calendar``
     - A connection relinked into the slot that is examined next, while a
       connection of that slot's list with revolutions to go has already
       been moved on
     - Needs an interval of 1,025 slots (or 2,049, 3,073 and so on)
       released in the slot before such a list, which no run arranges
   * - ``calendar``
     - An increment still being written when the release of its connection
       finds the queue empty
     - The paired increments of the ``calendar`` run have not produced it
   * - ``host_regs``
     - A ``TABLE_COMMAND`` value other than 1 or 2, and a write to
       ``CARRIED_HIGH_WATER`` in the cycle of a carry
     - The interface gives no outcome for the first, and the second needs
       a carry in one given cycle
   * - ``spi_slave``
     - A frame longer than 64 clocks
     - The interface gives no outcome
   * - ``state_access``
     - A table access in BIST mode
     - The interface gives no outcome
   * - ``rx_dispatch``, ``utopia_tx``
     - The default item of a state machine
     - No input leads to an unused state code

What is not checked
-------------------

The rate of out-of-rate forward RM cells at 10 cells/s is not measured,
because one such cell is expected every 100 ms. ``TABLE_BUSY`` and a command
written while busy cannot be seen over SPI, since an access ends within 64
core cycles and a frame takes 6.7 us. The monitor's codes are checked
against the behavioural model only, and its conversion time only with the
core clock slowed. The scan chains are left to their own simulation.

The split runs choose between whole registers, so a register whose own
bits split, or a reset that reaches the flops of one unit at different
times (an address cleared while its valid bit is not), is not forced. Only
the readers in the table are split, and only at the anchors swept. A
core reset during an SPI read, which ``spi_slave`` takes from
``ack_rdata``, has no place.

A read of the memory BIST march drives the complement of the value that it
expects, so a macro whose BIST write enable is stuck or bridged active
writes through on every read, returns the complement and is flagged.
Sign-off's top-level bench cannot hold a BIST write enable active, so a
mutant that undid the complement would survive its mutant runs. ``make
bist-escape`` holds the BIST write enable of ``u_rate1`` (512x64), then of
``u_cal_tail`` (512x32), active at the macro's pins through the march, on
the RTL bench and on the final netlist, and requires BIST to flag that
macro and no other. The RTL case binds ``tests/cases/bist_write_on_read.sv``
into the bench, which reaches inside the design, so it stays out of the
bench runs that sign-off judges. The march checker of the unit bench sees
the fault at the BIST pins (``unit-bad``).
