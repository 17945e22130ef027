# abr_chip: ATM ABR rate controller and cell scheduler

`abr_chip` applies the ATM Forum TM 4.0 source rules to 2,048 ABR
connections and tells a line card's segmentation device which connection
may send next. Backward RM cells and queue-count messages come in on a
16-bit UTOPIA Level 2 slave port; forward RM cells and schedule tokens go out
on a UTOPIA Level 2 master port. A calendar of 1,024 slots releases one
connection every 20 cycles of the 116.64 MHz core clock, 5.832 M cells/s.
The host uses SPI. The chip is IHP SG13G2, one flat level with 80 pads and
ten SRAM macros, and about 31,000 logic cells.

![Layout of release 1.3](runs/route_release21.png)

The layout of release 1.3 (run release-21, a clean build of ac2c661,
drawn by `flow/picture.py` from its `final.def`), 2,900 um square: the ten
SRAM macros (yellow) in the west and east strips of the lower half and on
the east side, the 428 um monitor keep-out in the northeast corner, and the
logic (red) above and between them.

## Status

The design is not signed off. The layout of this tree, release-21 (a
clean build of ac2c661, signed off at 88cd8a4, which changes no input of
the flow), ended its `make signoff` with SIGNOFF OPEN in signoff-18. 27
checks of the command passed, DRC, LVS and `record` among them, and
`electrical` and `routing` were open on the two rows of
[signoff/pending](signoff/pending) alone. Every own check passed with its
bad case. Its hand-off views (`make views`) carry every change listed in
the next section, and it is release 1.3.

| Release | Commit | Layout | Sign-off | Record |
|---|---|---|---|---|
| 1.0 | 38fb1be | full flow | signoff-10: SIGNOFF OPEN, 27 checks passed | [runs/release_1.0.rst](runs/release_1.0.rst) |
| 1.1 | eaf0fb6 | full flow, with 620 spare cells | signoff-11b: SIGNOFF OPEN, 27 checks passed | [runs/release_1.1.rst](runs/release_1.1.rst) |
| 1.2 | 0d8139c | metal-only ECO on the 1.1 layout | signoff-12: SIGNOFF OPEN, 28 checks passed | [runs/release_1.2.rst](runs/release_1.2.rst) |
| 1.3 | 88cd8a4 | full flow (release-21) | signoff-18: SIGNOFF OPEN, 27 checks passed | [runs/mends_1.3.rst](runs/mends_1.3.rst) |

Two earlier clean builds of the same flow inputs are not kept. signoff-16
(release-8) stopped before LVS, DRC and `record` ended, and signoff-17
(release-20) ended SIGNOFF FAIL on `record` alone, because
[runs/signoff.csv](runs/signoff.csv) still held release 1.2's figures.

## Changes since release 1.2

Each change has a test and a row of
[doc/design_review.rst](doc/design_review.rst). The tests of the first
five fail on release 1.2 and pass now
([runs/mends_1.3.rst](runs/mends_1.3.rst), runs mend-1 to mend-4):

| Change | Test | Row |
|---|---|---|
| A fill of a connection that is in a calendar list, the due queue or its overflow chain (allowed with `SCHED_EN` at 0) leaves the next and revolutions fields as they are, so no connection behind it is lost and no message links it twice | bench run `queues` | F12 |
| The releaser compares the ACR that it reads with TCR on every release, so a connection below 10 cells/s sends only out-of-rate forward RM cells, however it reached the due queue | bench run `lowrate`, unit tests `tcr` and `low` | F13 |
| A reset of one domain reaches the other domain's side of a cell FIFO, and the SPI link, only through a synchronizer, so that no running reader takes its inputs in two states in one edge | `make split-reset` and `split-reset-bad` | F14 |
| The monitor view is 428 um square, at least a fifth of the 2,138.40 um core, and the floorplan check fails under a fifth | `check-floorplan`, case `monitor_short` | F15 |
| `spi_mosi` and `spi_cs_n` are timed from the falling edge of `spi_sck` | `make check-spi-budget` and its bad case | F16 |
| Scan stitching keeps synchronizer flops away from every change of clock in a chain | `check-floorplan`, case `sync_before_lockup` | F17 |

Release 1.2's BIST complement is part of `rtl/`, and `make signoff` runs
the full flow in `build/flow`. The pin channels are held to 35% density in
placement, Metal2 fill tiles stand 0.42 um apart, and the interface states
start-up with the port enables at 0, PHY address changes, SPI requests
across a core reset, what `RX_CELLS` counts, unused bits, `tx_data`
outside cells, the bounds on queue-count messages and backward RM updates,
bit 15 of the rates and lost slots.

The bench passes its nine runs in CI, mutants were caught 30 of 30 and 20 of
20 (fn-14, 5cd3f14), and coverage was 99.50% of lines and 98.66% of
branches (cov-14, 6830023). The `cells` run also fills connection 255
with each Nrm code in turn and reads back its seeded cells-since-FRM
count, which takes every bit of each code's mask, then checks that one
cell at Nrm 256 brings one forward RM cell. The hand-made mutants
`bench_nrm256_mask`, `bench_nrm32_mask` and `bench_nrm64_mask` (one bit
of the seed's mask for Nrm 256, 32 or 64 cleared) pass the other eight
runs and fail this one (nrm-1, nrm-2,
[runs/mends_1.3.rst](runs/mends_1.3.rst)).

## Targets and results

Figures of this tree's layout: release-21, a clean build of ac2c661, its
sign-off run signoff-18 (at 88cd8a4) and the own checks of the same `make
signoff`. Release 1.2's figures (signoff-12, commit 0d8139c) are in
[runs/release_1.2.rst](runs/release_1.2.rst).

| Target | Specification | Release 1.3 (release-21), signoff-18 |
|---|---|---|
| Logic cells | about 31,000 | 31,801 with `TOKEN_DEPTH` 68 (synthesis), and 832 spare cells |
| Die | square, 80 pads, seal ring and fill, at most 8,410,000 um2 | 2,900 um (8,410,000 um2), 80 pads, kit seal ring, tiled and gap fill |
| Monitor keep-out | northeast corner, square, a fifth of core width, Metal1 to Metal5 closed | 428.00 um square on a 2,138.40 um core (0.200), Metal1 to Metal5 obstructed, no cell inside (`check-floorplan`) |
| Utilization | 52% at start | 54.6% placed |
| Setup per mode and corner | met | met, worst +0.117 ns (`func`, `bist`, slow) |
| Hold per mode and corner | met | met, worst +0.079 ns (fast) |
| SPI input budget | 40 ns each way | `spi_mosi` and `spi_cs_n` launched by the falling edge of `spi_sck` with 40 ns input delay, timed in `slack` (`check-spi-budget`) |
| Slew and capacitance, slow corner | Liberty limits | `rx_clav` pad only, 10.25 pF against its 10 pF table; no slew miss |
| Clock-pin slew, typical corner | at most 150 ps | 131.3 ps worst (`u_core.u_clav_reset.sync_n`), 0 of 9,152 pins over |
| Scan | six chains, balanced, lockup latches, no end on a synchronizer | 1,521 to 1,525 flops, 6 lockup latches; shift simulation passes on `final.v` |
| Insertion delay from each clock pad, slow corner | at most 3.5 ns | 2.922 ns core, 2.355 ns port, 1.253 ns spi (`check-insertion`) |
| Clock nets, pad to last level above the leaves | twice minimum width | every piece of the 919 trunk nets, the pad pins included (0 narrow of 10,391 segments, `check-clock-width`) |
| Global and detailed routing | no overflow, no violation | 0 overflow; sign-off's `routing`: no marker (open on the `top_layer` `tool:` row only); 0 antenna nets |
| Static IR drop per rail at the workload | at most 1.6% | 0.618% VDD, 0.447% VSS (line-full window) |
| Supply electromigration at 1.25 times | 60% of the LEF limit | worst ratio 0.717 of the allowed current (VDD Metal1 at (1874.69, 1927.80) um), `make check-em` |
| TopMetal2 spacing beside wide lines | 5 um | closest 5.000 um, no marker (`check-tm2`) |
| DRC | clean | every deck without a marker, the kit's extra decks included |
| LVS | clean | 27 of 27 items |
| Release rate at the peak workload | at least 5.83 M/s | 5.8317 M/s (registers: 5.8308) |
| Testbench, gate-level simulation | all runs pass | bench 14 of 14 items; synthesized and final netlists 18 of 18 |
| Line and branch coverage | 90% | 99.50%, 98.78% |
| Mutants caught (all, control) | 85%, 70% | 100%, 100% |
| Equivalence, RTL match, crossings, structure, SDC | pass | pass |
| Memory BIST on the final netlist | every macro's march passes | all ten macros on `final.v`, 2,560 writes and reads each over 512 of 512 words, no error; `BIST_RESULT` 0x00010000 (`bist-final`); a macro held writing on a read is flagged alone (`bist-escape`) |
| Four-state simulation after reset | no unknown control output | passes on the RTL and on `final.v` |
| Reset of one domain in mid-traffic | the other domain goes on | every place of `split-reset` passes, and each fails on release 1.2's RTL (`split-reset-bad`) |
| Spare cells | about 2% of the logic cells, fixed, tied, unused | 640 logic cells (2.0%) in 32 clusters, 832 with tie cells, none used (`check-spares`) |
| Hand-off views | timing models agree with the layout | largest difference +0.044 ns (`rx_clav`, fast) within its 0.12 ns (`check-views`) |
| Power at the workload, slow corner | | 60.06 mW on the line-full window (clock 30.34 mW, pads 4.79 mW) |

Worst setup and hold slack (ns) per mode and corner, signoff-18:

| Mode | Slow: setup, hold | Typical: setup, hold | Fast: setup, hold |
|---|---|---|---|
| `func` | +0.117, +0.320 | +3.365, +0.159 | +4.127, +0.079 |
| `shift` | +4.315, +0.320 | +6.111, +0.159 | +7.125, +0.079 |
| `bist` | +0.117, +0.320 | +3.365, +0.159 | +4.127, +0.079 |

From the IR and EM report ([doc/ir_em_report.rst](doc/ir_em_report.rst),
written by `make ir-em-report` after signoff-18 on release-21's build):
the peak workload (the bench's `workload` run: all 2,048
connections active with the line full, Nrm of 8, the receive port
saturated with backward RM cells), counted over its line-full window from
527,783 to 1,262,563 ns, takes 60.06 mW at the slow corner (1.08 V, 125
C), 55.30 mW of it on the core grid, 51.2 mA on each of VDD and VSS. At
1.25 times that load the static drop is 0.772% on VDD and 0.558% on VSS
against 2%, and the worst electromigration ratio is 0.717 (VDD, Metal1)
against the check's bar of 1.0: `make check-em` divides 1.25 times each
segment's current by 60% of its LEF limit, so the worst supply wire
carries 43% of its LEF limit at 1.25 times the workload, where 60% is
allowed. The report names ac2c661, the commit that built the layout, from
the build's stamp. The sign-off ran at 88cd8a4 on that build.

## What is done

- The specification ([doc/specification.rst](doc/specification.rst)), the
  interface ([doc/interface.rst](doc/interface.rst)), the integration notes
  with the hand-off views ([doc/integration.rst](doc/integration.rst)),
  the design review table ([doc/design_review.rst](doc/design_review.rst))
  and the clock-domain crossings
  ([doc/spec/crossings.rst](doc/spec/crossings.rst)).
- The whole RTL in `rtl/`, the reference model in `model/`, the
  self-checking testbench in `tb/` and a unit bench of the calendar and
  state access in `tb/unit/`.
- Constraints for the three modes in `sdc/`, with the pad ports timed
  against the clock at the pin, and the flow in `flow/`: floorplan, pad
  ring, power grid, scan with six balanced chains and lockup latches,
  placement on wire estimates fitted to sign-off's extraction, clock trees
  with double-width trunk nets, a designed clock lead of the SRAMs and a
  clock buffer of its own for each macro, macro-pin diodes, global
  routing, antenna repair, fill cells, detailed routing, the ECO stage, the
  clock-width stage, the final views, and the GDS with seal ring and fill
  ([doc/spec/floorplan.rst](doc/spec/floorplan.rst),
  [doc/spec/gds.rst](doc/spec/gds.rst)).
- The ECO stage on the routed database (`make eco`): extraction in a
  session of its own, repair with strong drivers on every net that the
  extraction reads over its limit, SRAM inputs over their limit buffered at
  the pin, the changed nets routed again among the standing wires, antenna
  rounds, and timing rounds on a fresh extraction
  ([runs/eco_stage.rst](runs/eco_stage.rst)). On release-21's build it
  took setup from -1.358 to -0.020 ns and hold from -0.134 to +0.038 ns in
  its own extraction over a repair round and two timing rounds.
- The clock-width stage (`make widen`, `flow/widen.tcl`): the router's
  tapered pin access of the double-width clock nets drawn at the
  rule's width, the pieces on pad pins on the pin's Metal3 shape, the nets
  that the wider pieces meet rerouted with the clock nets held and given
  diodes where they break an antenna ratio, judged as sign-off's routing
  check draws the clock nets ([runs/clock_width.rst](runs/clock_width.rst)).
- Timing in all three modes and corners, with every margin kept (scan
  flops, clock gates, 5% OCV, the specification's uncertainties):
  sign-off's `slack`, `clocks`, `corners`, `sdc`, `constrained` and
  `exceptions` pass on every release build.
- The project's own sign-off scripts, each with a bad case
  ([doc/signoff_scripts.rst](doc/signoff_scripts.rst)): scan shift,
  four-state simulation, electromigration, TopMetal2 spacing, clock-net
  width, insertion delay, signal layers, spare cells, the reset split
  captures, and the hand-off checks: memory BIST of all ten macros on the
  final netlist (`bist-final`), the hand-off views against a port timing
  of the layout (`check-views`) and the generated IR and EM report
  ([doc/ir_em_report.rst](doc/ir_em_report.rst)).
- The hand-off views (`make views`): GDS with seal ring and fill, LEF
  abstract, Liberty and SPEF at three corners, netlist with and without
  physical cells, SDC of each mode and the monitor's views
  ([doc/integration.rst](doc/integration.rst)).
- Complete sign-off runs of the whole design in all three modes, from
  signoff-2 to signoff-13, signoff-17 and signoff-18, each with every miss
  listed in `runs/`.

## What is open

- The two rows of [signoff/pending](signoff/pending), below, which keep
  the design from SIGNOFF PASS.
- Power is 60.06 mW on this tree's layout against 55.60 mW on release
  1.2's (signoff-18, signoff-12). By the IR and EM report's cell groups,
  4.13 mW of the rise is in the clock group (26.21 to 30.34 mW) and 0.34
  mW in combinational logic, while the flops stay at 21.87 mW. This
  layout's clock trees have 919 trunk nets, release 1.2's had 782. Why
  the tree builder gives the larger tree was not found.
- The ECO stage counts the router's markers but not opens. Opens show at
  sign-off's `lvs`, `routing` and `parasitics`, and in the stage's own
  extraction as nets with broken RC networks (signoff-15).
- A stopped ECO stage cannot be continued from the timing round that it
  wrote: a round depends on the router state of its own session
  (eco-resume-1), so the stage is run again from `route.odb`.

Open rows (each with its figure in [signoff/pending](signoff/pending)):

- `u_pad_rx_clav` sees 10.25 pF, above its 10 pF table, in every mode and
  corner (signoff-18, and every release build before it): its own 0.25 pF
  pin capacitance adds to the 10 pF board load, and every tri-state pad
  of the kit has tables that end at 10 pF. No fix was found in the
  kit, because the load is the board's and the pin is the pad's.
- Sign-off's `top_layer` item counts the 60 signal ports on their bond
  pads (TopMetal2) as nets above Metal5, though no signal wire is there; a
  `tool:` row. Tried again in signoff-18 with signoff 1.6d, it gave the
  same 60 nets, the first `bist_mode` on TopMetal2 at its bond pad, as in
  every sign-off run since signoff-6. The project's own signal-layer check
  (`make check-signal-layers`) stands in for it and passes.

## Weaknesses

These are written down, not open rows:

- The Metal2 density of 800 um windows starting at 1,900 um in x, which
  hold the monitor and the pad ring, is 24.5% by the project's KLayout
  count (fill-1), under the 25% that the kit's rule asks of any window.
  The kit's density deck steps its windows by 400 um and does not judge
  those; the window that it judges there gave 25.39%.
- With `SCHED_EN` at 0 a host write of a parameter word replaces next and
  revolutions, as the interface says. A read-modify-write of an
  overflow-chain tail can undo a queue-count link made between its read
  and its write, and a host write of revolutions 7 just after such a link
  leaves the connection queued and linkable again. The interface tells
  the host to change a linked connection with `SCHED_EN` at 1.
- A connection below TCR sends its first out-of-rate forward RM cell
  within 4 slots of each link by a queue-count message, on top of its 10
  cells/s. Links of such connections are rare, since their counts never
  fall.
- The synchronizers that pass each FIFO clear back to the other side have
  no reset, and zeroing the pointers takes up to 106 ns of the 200 ns
  minimum reset. The split bench forces splits between whole registers
  only, not within one register's bits.
- Synthesis gives 31,801 logic cells (release-21), 2.6% over about
  31,000, and `TOKEN_DEPTH` was not tuned again. The core already has
  the 566 rows that the 2,900 um outline and the keep-out allow, which
  hold up to 0.837 mm2 of standard cells, so more logic needs a larger
  die.
- `rx_clav`'s timing model is off by up to about 0.09 ns, early or late,
  wherever its latest path enters the tri-state pad at the enable
  (views-cause-1). A late model is safe for setup at the chip level and
  short by that much for hold.
- The metal-only ECO's patch (release 1.2) takes a register's value from
  the copy with the most setup slack on placement estimates and keeps
  every base net it loads within the fanout limit of 8. Sign-off's key
  `abr_chip:electrical:*` for the `rx_clav` row covers every item of
  `electrical`, so a new miss there shows as open, not failed: read the
  check's items, not its verdict (runs so-eco-3 and so-eco-4). In
  signoff-18 all nine open items are `rx_clav`'s.
- The ECO's session scripts repeat the held-view code of the clock-width
  stage's (`flow/eco_session.tcl`, `flow/widen_session.tcl`), since the
  full flow's scripts stay as released.
- The full flow's ECO stage leaves most of its work to the router. Its
  repair round reroutes about 2,500 nets in three router runs with
  antenna rounds, and hold is repaired only on the routed database.
- The kit's antenna deck made stricter (no credit for a diode that only a
  higher metal joins): on the release 1.1 GDS six gate areas of three nets
  at cumulative ratios of 200.04 to 200.59 (antenna-strict-5, 103
  minutes), the worst the input of `hold30090` on
  `u_core.rate_wdata[79]`. 220 may stand and 200 is the limit, and
  sign-off's `antenna` check passes all of them. The stricter deck was
  not run on this tree's GDS.
- A mutant that undid the BIST complement would survive the top-level
  bench, since it may not hold a macro's pins; only `bist-escape` catches
  that (see [doc/verification.rst](doc/verification.rst)).
- The worst supply wire, a VDD Metal1 rail at (1874.69, 1927.80) um,
  carries 43% of its LEF limit at 1.25 times the peak workload (ratio
  0.717 of the check's bar of 1.0, signoff-18), where 60% is allowed.
- The worst clock-pin slew at the typical corner is 131.3 ps, at the
  flop `u_core.u_clav_reset.sync_n`, against 150 ps (signoff-18;
  67.5 ps on release 1.2).

## RTL freeze

The RTL was frozen at commit 79fc520. Any later change to `rtl/` needs a
reason from a sign-off report, a review finding or a failing test, named
in its commit message. The changes since then are release 1.2's BIST
complement (review row F10, in `rtl/` since 03fcef6) and the mends of rows
F12 to F14, each with the test that failed before it.

## Using the repository

Tools: Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog,
KLayout with its Python module, GNU make, `jq`, the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`, and the machine's sign-off command `signoff`, which
is the project's sign-off. The flow reads the bond pad view and layout
(`bondpad_70x70`) from the IHP platform folder of the installed OpenROAD flow
scripts (`$FLOW_HOME`), because the kit ships none, and the OpenRCX
extraction rules from the kit (`libs.tech/librelane/openrcx`).

The test command, which CI runs through `.ci/run`:

    make ci

It lints the RTL, runs the unit bench, the unit bench and the bench each
on a bad copy of the RTL (`unit-bad`, `bench-bad`), the four-state
simulation and its bad cases, the electromigration and TopMetal2 checks'
bad cases, the clock-width stage's marker count on a report with a marker
added (`widen-bad`), the reset split captures (`split-reset`), `signoff run
signoff/abr_chip.toml --only lock,design,bench,coverage,mutants`, the flow
through placement (which stops on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro or an unconnected supply pin), the
floorplan and scan check with its four bad cases, the SPI input budget
check with its bad case, and `signoff run --early` on the placed database.
CI took 15 minutes (889 s) in a clean clone of 00e11ef with an empty HOME
(run ci-21b).

`make signoff` builds the chip from a clean checkout in `build/flow`:
synthesis, floorplan, power grid, placement, clock trees, global and
detailed routing, the ECO stage, the clock-width stage, the final
database, the GDS and the hand-off views (`make views`: GDS, LEF, Liberty
and SPEF at three corners, netlist with and without physical cells, SDC of
each mode, the monitor's views; see
[doc/integration.rst](doc/integration.rst)). It then runs `signoff run
signoff/abr_chip.toml` and every script of
[doc/signoff_scripts.rst](doc/signoff_scripts.rst): those that read only
the layout beside the command, those that read its results after it.
`scripts/release_run.sh COMMIT FOLDER` runs `make signoff` in a clean
clone with an empty build folder, then `signoff run signoff/abr_chip.toml
--release` on the same build (beside it with `BESIDE=1`), and gives the
minutes of each stage. Release 1.2's metal-only ECO (`flow/metal_eco.tcl`,
`eco/`, `signoff/abr_chip_eco.toml`, `make eco-base`, `compare-gds`) runs
with `make signoff` at commit 0d8139c.

Other targets: the flow stages `synth`, `floorplan`, `pdn`, `place`, `cts`,
`grt`, `route`, `eco`, `widen` (the clock-width stage), `final`, `gds` (see
[doc/spec/floorplan.rst](doc/spec/floorplan.rst)), and `bench` (the testbench alone), `unit` and its bad case `unit-bad`,
`split-reset` (each reset inside a reader's setup and hold window in
another domain, with the readers' captures split) and `split-reset-bad`,
`lint`, `xcheck`, `scan-shift`, `check-em`, `check-tm2`,
`check-clock-width`, `check-insertion`, `check-spares`, `spares-picture`
(the spare cells over the placed layout), `route-picture` (the layout
picture from `final.def`), and the hand-off checks
`bist-final` (memory BIST on the final netlist), `ir-em-report` (writes
[doc/ir_em_report.rst](doc/ir_em_report.rst)) and `check-views`, each with
a `-bad` case. Each flow stage saves its database
in `build/flow/` and reruns only when the
content of its inputs changes.
