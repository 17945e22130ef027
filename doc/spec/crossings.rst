Clock-domain crossings
======================

The three clocks are asynchronous, and every signal that passes between
them, or comes from an asynchronous reset pin, uses one of the schemes in
the table below. A synchronizer is a ``sync_bit`` of two flops unless the
table says otherwise. Held data is taken only under the control of a
synchronizer fed from the same source domain, so its own bits need none.

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 22 34

   * - Signal
     - From
     - To
     - Scheme
     - Why it is safe
   * - Write pointer of each cell FIFO (``wr_gray``, 3 bits)
     - write clock
     - read clock
     - Synchronizer on each bit
     - Gray code, in which a commit changes one bit. A clear zeroes it only
       while the reader is seen cleared as well
   * - Head pointer of each cell FIFO (``head_gray``, 3 bits)
     - read clock
     - write clock
     - Synchronizer on each bit
     - Gray code, in which a pop changes one bit. A clear zeroes it only
       while the writer is seen cleared as well
   * - ``hold`` of each cell FIFO
     - read clock
     - write clock
     - Synchronizer with reset value 1
     - A level that stays until the reader leaves its cell. The writer waits
       until the real level has crossed
   * - Cell words and receive tags
     - write clock
     - read clock
     - Held data, qualified by the synchronized write pointer
     - Written before the pointer moves, and not written again until the
       synchronized head pointer has freed the place
   * - ``rx_accept``, ``tx_enable``
     - core
     - port
     - Synchronizer in ``utopia_rx`` and ``utopia_tx``
     - Levels from ``host_regs`` flops
   * - ``RX_PHY_ADDR``, ``TX_PHY_ADDR``
     - core
     - port
     - Held data, qualified by the synchronized accept or enable
     - Copied only while that level is 0. The host changes an address only
       with its port disabled, and ``utopia_rx`` answers polls only when two
       samples agree
   * - ``req_toggle``
     - SPI
     - core
     - Synchronizer of three flops in ``spi_bridge``
     - One toggle for each request, sent only after the last one has been
       acknowledged. The third flop makes it one stage longer than
       ``u_link_reset``, so that an SPI reset clears the bridge no later
       than the change of the toggle that the reset causes
   * - ``req_write``, ``req_addr``, ``req_wdata``
     - SPI
     - core
     - Held data, qualified by the synchronized request toggle
     - Held from the request until the next request. They have no reset, so
       an SPI reset never changes them while the bridge takes them
   * - ``ack_toggle``
     - core
     - SPI
     - Synchronizer in ``spi_slave``
     - One toggle for each acknowledge. A core reset leaves it unchanged
   * - ``ack_rdata``
     - core
     - SPI
     - Held data, qualified by the synchronized acknowledge
     - Loaded one core cycle before the acknowledge toggles. A core reset
       leaves it unchanged
   * - ``ev_dropped_toggle``
     - port
     - core
     - Synchronizer of three flops in ``host_regs``
     - Each level lasts at least one port cycle, longer than two core
       cycles. The third flop makes it one stage longer than the port reset's
       synchronizer, so that a port reset is never counted as a drop
   * - ``core_rst_n``, ``port_rst_n``
     - pin
     - own clock
     - Reset synchronizer (``u_core_reset``, ``u_port_reset``)
     - Asserted at once, released on the domain's clock
   * - ``spi_rst_n`` as a level
     - pin
     - core
     - Synchronizer ``u_link_reset``
     - Clears the core half of the SPI link on ``core_clk`` edges. The
       request side is also cleared by the core reset, the acknowledge side
       by the SPI reset alone
   * - ``core_rst_n`` with ``port_rst_n``
     - pins
     - port
     - Reset synchronizer ``u_clav_reset``
     - Clears the ``rx_clav`` flop at once, the only flop that reads it
   * - ``port_rst_n`` as a level
     - pin
     - core
     - Synchronizer in ``host_regs``
     - Read only by the dropped-cell counter
   * - The other side's synchronized reset, into each cell FIFO
     - core and port
     - both
     - Synchronizers ``wr_clear_sync`` and ``rd_clear_sync``, reset by
       their own side's reset
     - A reset of one side clears the other side two or three cycles later,
       on that side's clock
   * - Each side's FIFO clear
     - core and port
     - both
     - Synchronizers ``rd_clear_back`` and ``wr_clear_back``, without reset
     - A level that lasts the whole reset. It only allows the pointers to be
       zeroed
   * - ``spi_rst_n``
     - pin
     - SPI
     - Direct reset of the SPI flops
     - It rises while ``spi_cs_n`` is high, when the frame logic is still
       held clear and the other SPI flops have their reset values at their
       inputs

The sign-off crossings check searches the final netlist in ``func`` and
``bist``, with the case analysis of each mode, and matches every crossing
that it finds against the entries of the sign-off configuration. It checks
the structure of each synchronizer, reset and qualifier. The direct SPI
reset is taken on its written reason alone. Gray coding, the length of each
level and the stability of held data are not judged by the check. They
follow from the RTL as described above. The testbench exercises them in
every run with traffic and in the ``resets`` run, which sweeps the port
reset across a receive cell and the core reset across a transmit cell.
``make split-reset`` sweeps the port, core and SPI resets over the edges of
the reading clock in four places and forces each split of the readers that
differ (see the verification chapter). When you add a signal between
clocks, give it one of these schemes and an entry in the configuration, or
the check fails on it.

A reset of one domain reaches the logic of another domain only through a
synchronizer, so a reset asserted alone changes nothing in a running domain
between its clock edges. This matters for state machines and counters.
Their flops can take different values from one input that changes in the
setup and hold window of an edge, and ``rx_dispatch`` left in ``IDLE`` with
``fifo_word`` at 1, for example, would hold the receive FIFO for good. The
FIFO's own readers of the clear (``hold``, ``read_place``, ``discard``,
``wr_ready`` and the pointers) therefore see it on their own clock too.

The one exception is the ``rx_clav`` flop, which ``u_clav_reset`` clears at
once, so that no poll is answered 1 during a core reset. It is a
reset-domain crossing and not a timing path. Its only reader in the chip is
``last_answer``, a single flop. Either value that it takes in the cycle of
the assertion is harmless, because a cell that starts on it is aborted when
the FIFO clear arrives two or three port cycles later.

Test modes
----------

``scan_mode``, ``scan_en`` and ``bist_mode`` are held static by the tester in
each mode, so the check sees them as constants. ``bist_mode`` still passes a
synchronizer in ``mem_bist`` and is sampled only while the core reset is
asserted. In ``shift`` the reset synchronizers pass their inputs straight
through, ``scan_mode`` selects ``spi_rst_n`` in place of ``u_link_reset``,
and every flop shifts on its own clock. The FIFO clear synchronizers need no
bypass, because they drive no asynchronous reset. Where a chain passes from
a rising-edge flop of one clock to a rising-edge flop of another, placement
puts the lockup latch ``scan_lockup_<chain>`` (``sg13g2_dllrq_1``), so that
skew between the two trees cannot cause a hold race. The crossings check
does not search ``shift``, which only shifts the chains. Those paths are
timed in that mode and exercised by the scan shift simulation.
