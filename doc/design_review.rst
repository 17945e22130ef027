Design review
=============

The plan was reviewed against the requirements alone, from three sides:
ordinary traffic worked through it, its limits, errors and mode changes,
and its budgets recomputed against the kit. Rows R1 to R11 are the faults
that review showed. Rows S1 to S6 are further faults of the plan, each shown
by a worked case, whose fixes the first RTL already carries. The F rows are
faults found later in the work. Each row gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers
it. Run names without a number (``workload``) are runs of ``tb/abr_tb.sv``
(``+test=NAME``), and numbered runs are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - At the peak workload each release costs three visits (2.9 visits a
       slot). A calendar that examines three entries a slot and stops at the
       first due one leaves about 30% of the slots empty.
     - serious
     - A walker works one slot ahead with up to six visits a slot into a due
       queue of eight; a releaser runs the rate loop from that queue, and
       writes in flight are forwarded to the walker.
     - ``workload`` (release rate, visits a slot, deepest due queue,
       longest carried list); ``calendar`` (a line-rate connection found
       last in a long list)
   * - R2
     - A queue-count message lost to a CRC-10 error or to a port reset, or
       tokens cleared from the transmit FIFO, strand cells in the
       segmentation device.
     - serious
     - Backlog messages replace the count; the device sends them after a
       port reset or a loss; drops are counted.
     - ``queues`` (CRC-10 error on a queue-count cell, then a backlog);
       ``resets`` (port reset in mid-traffic, then backlogs)
   * - R3
     - ``A_BIST_EN`` changes next to live accesses when ``bist_mode`` rises;
       after BIST or a core reset the calendar runs on stale tables and can
       link a connection twice.
     - serious
     - ``bist_mode`` is sampled only under core reset; the enables are held
       low around each change of ``A_BIST_EN``; the calendar, rate engine
       and receive side wait for ``table_init``.
     - ``bist`` (entered and left through core reset, with traffic before
       and after); ``resets`` (core reset in mid-traffic from random table
       contents)
   * - R4
     - Every release decrements the queue count, so with 16 cells queued and
       Nrm of 8 only 14 tokens go out.
     - serious
     - Only a token release decrements the count.
     - ``queues`` (N cells give N tokens at Nrm 8 and 256)
   * - R5
     - Six-bit CRM and unanswered counts force cuts with 250 forward RM cells
       legally in flight; a 10-bit queue count overflows on one maximum AAL5
       frame.
     - serious
     - CRM and the unanswered count are 8 bits and the queue count 12, all
       saturating and counted.
     - ``queues`` (queue count at 4,095); ``rates`` (unanswered count and
       CDF cut)
   * - R6
     - Cleared cells-since-FRM counts make 2,048 equal-rate connections send
       their forward RM cells together, faster than the transmit port drains
       them.
     - serious
     - The count is seeded from the connection number; the releaser holds
       its slot when the transmit side is full, and lost slots are counted.
     - ``workload`` (from a template fill; lost slots in the window are
       printed, not judged); ``cells`` (the seed of connection 255 read
       back after a fill at each Nrm code, and its first cell at Nrm 256 a
       forward RM cell)
   * - R7
     - An ACR below the slowest schedulable rate, including 0 after ER of 0,
       is sent at that floor.
     - moderate
     - Below 813.6 cells/s a due visit releases with the probability that
       keeps the mean at ACR; below TCR only out-of-rate forward RM cells go
       out, at 10 cells/s.
     - ``lowrate`` (ER of 0 and MCR of 0, then a cell that raises the rate)
   * - R8
     - An interval of exactly 1,024 slots relinks the connection behind the
       list being walked.
     - moderate
     - Revolutions are ``(I - 2) / 1024`` rounded down for a target slot
       ``t + I``, and each slot's new list is built apart from the list being
       walked.
     - ``calendar`` (intervals of 1,023, 1,024 and 1,025 slots)
   * - R9
     - Turned macros put their Metal4 supply stripes parallel to the Metal5
       straps, which can then not cross them.
     - moderate
     - Macros stay unturned in mirrored pairs around their pin channels.
     - Floorplan check in CI (macro orientation); sign-off grid and macros
       checks
   * - R10
     - The output pads' Liberty allows 2.1 pF at the slow corner, below the
       10 pF board load.
     - moderate
     - Each output pad's ``pad`` pin is listed as a macro pin held to its
       tables, with the board load as the reason.
     - Sign-off electrical check. It is open on ``rx_clav``, whose
       tri-state pad adds 0.25 pF to the board load (``signoff/pending``,
       signoff-18)
   * - R11
     - In shift mode the SPI port at 40 ns cannot meet its budgets from a
       falling-edge launch of ``spi_miso``.
     - moderate
     - The SPI pins are idle in shift mode and ``scan_mode`` holds
       ``spi_miso`` low.
     - Sign-off timing in ``shift`` mode
   * - S1
     - 2,000 connections throttled to 100 cells/s fall due every 7,168 slots
       and release with some probability, but each due visit passes through
       the due queue and uses a release slot. They take 1.63 M slots a second
       and send 0.20 M cells, which leaves 4.40 M cells/s for the 48 fast
       connections against a 5.65 M payload.
     - serious
     - The walker makes the draw before the due queue. A connection that is
       not to send returns to the new list of its own slot with revolutions
       of 6, exactly 7,168 slots later.
     - ``lowrate`` (2,000 slow and 48 fast connections fill the line)
   * - S2
     - A lone connection at line-rate PCR (interval 1) is relinked into the
       next slot after the walker has finished that slot's list, and is then
       found again only 1,024 slots later.
     - serious
     - An interval of 1 puts the connection straight into the due queue, in
       which one place stays reserved for it.
     - ``calendar`` (a line-rate connection alone is released every slot)
   * - S3
     - At 0.8% overload a connection carried behind another slot's entries is
       carried again in every slot and never sends.
     - serious
     - The unexamined rest of a list goes in front of the following slot's
       own entries.
     - ``calendar`` (1,008 connections at 5,832 cells/s: none starves);
       ``workload`` (slight overload)
   * - S4
     - Three maximum AAL5 frames announced on one connection saturate the
       queue count, and three cells stay in the device with no token.
     - moderate
     - The interface requires the device to keep announced but unsent cells
       at or below 4,095 per connection and to announce any excess later;
       saturation is counted in ``QC_OVERFLOWS``.
     - ``queues`` (saturation counted, no token beyond 4,095)
   * - S5
     - An always-driven ``rx_clav`` fights the Clav of another PHY on a
       shared UTOPIA Level 2 bus.
     - serious
     - ``rx_clav`` uses a tri-state pad, enabled from a port-clock register
       only in the cycle after this chip's address is polled and never in
       port reset.
     - ``cells`` (another PHY's Clav on the shared line)
   * - S6
     - A backward RM update of one connection started one cycle before its
       dequeue delays the release past the 16-cycle rate loop.
     - serious
     - The release goes first. A clashing update is cancelled and done again
       from the release's results, before the connection's next dequeue.
     - ``rates`` and ``workload`` (saturated backward RM cells against
       releases of the same connections)
   * - F1
     - With the walker stopping at a full due queue, 2,048 connections at an
       interval of 2,011 slots (0.8% overload) left 1,013 slots in a row
       without a release: entries behind the stop had their revolutions
       counted down hundreds of slots late and then fell due together.
     - serious
     - Due connections that find the queue full wait, in order, on an
       overflow chain linked through their next fields, and one moves into
       the queue every slot. The walker never stops for a full queue, and
       only a list longer than six entries is carried, in front of the next
       slot.
     - ``workload`` (release in every slot, slight overload); ``calendar``
       (1,008 connections at 5,832 cells/s)
   * - F2
     - Averaged over the whole ``workload`` run, sign-off's power, static
       drop and supply currents are diluted by reset, table fill and
       warm-up. On release 1.0's layout the line-full window gives 2.9%
       more power than the whole run (pw-1 against signoff-10).
     - moderate
     - ``[power]`` in the sign-off configuration
       (``signoff/abr_chip.common.toml``) counts activity from the bench's
       ``window_start_ns`` to its ``window_end_ns`` figure.
     - sign-off's ``power`` note of the span counted (pw-1, signoff-11b,
       signoff-18); ``make check-em`` and ``make ir-em-report`` in
       signoff-18
   * - F3
     - The README gave the electromigration ratio's bar as 0.6, but
       ``scripts/check_em.py`` already divides 1.25 times the current by
       60% of the LEF limit, so the bar is 1.0.
     - minor
     - The README and the first release record give the ratio against 1.0.
     - ``make check-em``, which fails above a ratio of 1.0, and ``make
       check-em-bad``
   * - F4
     - The IR and EM report named the build's commit stamp by its absolute
       path on the machine that made it.
     - minor
     - ``scripts/ir_em_report.py`` names the stamp relative to the
       repository.
     - ``make ir-em-report`` in signoff-12 (the report names
       ``build/eco/commit``)
   * - F5
     - The header of ``flow/widen.tcl`` and the floorplan chapter gave
       different reasons for reading a DEF in every session.
     - minor
     - Both give the same two reasons. An extracted database has lost the
       router's patches, and making nets special in a session read from an
       .odb crashes.
     - No test, text only (the header of ``flow/widen.tcl`` and the
       floorplan chapter, Clock trees)
   * - F6
     - The kit's antenna deck made stricter (``signoff help closing``)
       finds six gate areas of three nets over its limit of 200, where 220
       may stand: 200.07 to 200.53 on release 1.0 (antenna-strict-4) and
       200.04 to 200.59 on other nets of release 1.1 (antenna-strict-5).
     - minor
     - None. The six gate areas stand under the 220 that may stand, and
       sign-off's ``antenna`` check passes them (signoff-18).
     - antenna-strict-5 on the release 1.1 GDS, run by hand (not a make
       target). The stricter deck has not been run on this tree's layout
   * - F7
     - Release 1.0 had no spare cells, so any functional fix after tapeout
       would need new base masks.
     - serious
     - 31 clusters of 20 spare cells, 2.0% of the logic cells, placed after
       global placement where the logic is densest, tied through their own
       tie cells and fixed (floorplan chapter, Spare cells).
     - ``make check-spares`` and ``make check-spares-bad`` (two cases on
       unused spares; its case of a used spare runs only after a metal-only
       ECO); sign-off's ``structure``, ``equiv``, ``rtl`` and
       ``crossings`` (spares-logic-1, signoff-11b, signoff-18)
   * - F8
     - A clean ``make signoff`` must fit in one working session. On
       earlier machines a clean build to the GDS took up to six hours
       (release-7: detailed routing 146 minutes; release-7b: ECO stage 146
       minutes) and its sign-off about two more.
     - moderate
     - The clock-width stage holds each clock shape at its true size in
       the router's view. A stopped ECO stage is run again from
       ``route.odb``, because a timing round depends on its own session's
       router state (eco-resume-1, signoff-15).
     - release-20: a clean ``make signoff`` of ac2c661 ended in 256
       minutes (detailed routing 72, ECO stage 77, sign-off 79);
       release-21: a clean build of the same commit to its views in 181
       minutes and ``make signoff`` on it in 74 (signoff-18); hx-1 to
       hx-4 for the held view; eco-resume-1 and signoff-15 for the
       resumed round (``runs/mends_1.3.rst``)
   * - F9
     - The hand-off Liberty views are written under the functional SDC,
       whose ``set_driving_cell sg13g2_buf_4`` on every input, the clock
       ports among them, puts 0.30 to 0.36 ns of modelled board driver
       into their clock-to-output arcs at the slow corner.
     - moderate
     - ``flow/views.tcl`` holds the driving cells back while it writes the
       timing models and gives them back to the SDC views, and
       ``check-views`` compares every arc with a timing of the layout made
       the same way (``scripts/views_timing.tcl``).
     - vdrv-1 and views-1 on release 1.1's layout; ``make check-views``
       and ``make check-views-bad``, passed in release-5. On release-6's
       layout they failed on ``rx_clav`` (signoff-14), before the check
       added the model pin's own capacitance to the board load and allowed
       the enable tolerance at either load (views-cause-1). Both passed on
       release-21's views in signoff-18 (largest difference +0.044 ns,
       ``rx_clav`` at the fast corner)
   * - F10
     - Memory BIST drove, on every read, the value that the read expects
       onto the macros' data inputs. A macro whose BIST write enable is
       stuck or bridged active writes through on a read and returns that
       value, so it passed BIST and overwrote every word that it read in
       functional mode. BIST is the only production test of the macros.
     - serious
     - A read drives the complement of the expected value (``mem_bist``).
     - ``make bist-escape`` (the BIST write enable of ``u_rate1``, then of
       ``u_cal_tail``, held active on the RTL bench and the final
       netlist: that macro alone is flagged), passed in signoff-18;
       bist-escape-1 showed the old read missing the fault
   * - F11
     - Two writes of the GDS from the same ``final.def`` gave different
       bytes (release-3c and release-3e of release 1.1), so a rebuild
       could not show that it gave the released GDS.
     - minor
     - KLayout stamped the library and each of the 415 cell headers with
       the time of writing; ``flow/gds.py`` writes zero dates.
     - gds-bytes-1 (two writes of release 1.1's layout, one SHA-256) and
       ``make gds-repeat`` in release-5 (``runs/release_1.2.rst``)
   * - F12
     - A fill of a connection that is in a calendar list, the due queue or
       its overflow chain, allowed with ``SCHED_EN`` at 0, wrote next 0 and
       revolutions 7. The list behind it was lost (109 to 111 never sent
       after a fill of 108 on the overflow chain), and a later queue-count
       message linked the connection a second time.
     - serious
     - The fill's parameter write leaves the next and revolutions fields
       as they are (``state_access``, ``table_init``), so the connection
       keeps its place and no message links it again.
     - ``queues`` (a fill on the overflow chain and in a calendar list);
       the unit bench's ``fill``
   * - F13
     - A connection below the TCR of 10 cells/s sent tokens and in-rate
       forward RM cells whenever it reached the releaser other than by the
       walker's draw: linked by a queue-count message, from the overflow
       chain, or relinked after an absorbed queue count.
     - serious
     - The releaser compares the ACR that it reads with TCR on every
       release, and a release below it is an out-of-rate forward RM cell
       that changes no count.
     - ``lowrate`` (eight connections below TCR linked by increments);
       the unit bench's ``low`` and ``tcr`` (due queue, overflow chain
       and absorbed increments)
   * - F14
     - A reset of one domain cleared, at once, state that the running
       domain reads in several flops in one edge: the cell FIFOs' read
       and write sides (``rx_dispatch``, ``utopia_tx``, ``tx_builder``,
       ``utopia_rx``) and the SPI link's request and read data
       (``spi_bridge``, ``host_regs``, ``spi_slave``). A split capture
       locked a UTOPIA port until the next core reset, broke the token
       accounting, or wrote a register partly.
     - serious
     - Each side's clear reaches the other side through a synchronizer
       and acts on that side's clock; pointers are zeroed only while both
       sides are cleared. The SPI reset reaches the core half through a
       synchronizer, and a core reset leaves the SPI side's acknowledge
       alone.
     - ``make split-reset`` (two instances, the reset 0.1 ns before and
       after a reader's edge, every split of the named readers forced);
       ``make split-reset-bad`` (the same on release 1.2's RTL must fail
       in every place)
   * - F15
     - The monitor's keep-out was 426 um, 1.68 um short of a fifth of the
       2,138.4 um core, and the floorplan check accepted 0.18 to 0.22.
     - moderate
     - The monitor view is 428 um, a fifth of the widest core that the
       2,900 um die allows, and the check fails under a fifth.
     - ``check-floorplan``; ``check-floorplan-bad`` case
       ``monitor_short`` (426 um must fail)
   * - F16
     - The SDC timed ``spi_mosi`` and ``spi_cs_n`` from the rising edge of
       ``spi_sck``, where a mode 0 host changes them on the falling edge,
       so the capture had about 58 ns where the host leaves 8.
     - serious
     - The input delays count from the falling edge (``-clock_fall``).
     - ``check-spi-budget`` in ``func`` and ``bist``;
       ``check-spi-budget-bad`` (the rising-edge constraints must fail)
   * - F17
     - The scan stitching kept synchronizer flops off a chain's end only.
       With the reset synchronizer ``u_core.u_clav_reset`` of row F14, the
       first stage came last among its chain's ``core_clk`` flops and drove
       the lockup latch into the next clock as well as its second stage;
       sign-off's ``crossings`` failed on the development build of ed7956b
       (run signoff-13).
     - serious
     - The stitching puts a flop of the same clock and edge in the place
       ahead of every change of clock, never heads a chain with a
       synchronizer flop, and stops if one is left there; the floorplan
       check fails on a synchronizer flop ahead of a lockup latch.
     - ``check-floorplan`` (fails on ed7956b's placed database);
       ``check-floorplan-bad`` case ``sync_before_lockup``; sign-off's
       ``crossings``
