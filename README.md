# abr_chip: ATM ABR rate controller and cell scheduler

`abr_chip` applies the ATM Forum TM 4.0 source rules to 2,048 ABR
connections and tells a line card's segmentation device which connection
may send next. Backward RM cells and queue-count messages come in on a
16-bit UTOPIA Level 2 slave port; forward RM cells and schedule tokens go out
on a UTOPIA Level 2 master port. A calendar of 1,024 slots releases one
connection every 20 cycles of the 116.64 MHz core clock, 5.832 M cells/s.
The host uses SPI. The chip is IHP SG13G2, one flat level with 80 pads and
ten SRAM macros, and about 31,000 logic cells.

![Routed chip](runs/route_1.1.png)

Release 1.1 as routed (commit eaf0fb6, release build; drawn by
`flow/picture.py` from its `final.def`), 2,900 um square; release 1.2
changes only the wires of nine nets near (1,230, 1,245) um, too small to
show at this scale: rate and
parameter macros in the west and east strips, the calendar macros at the
top of the east strip, the monitor in the northeast corner, and the logic
(red) around the central band.

## After release 1.2: mends for the next layout

The next release lays the whole RTL out again, from synthesis, because
its changes are not metal-only. Since release 1.2 (commit 0d8139c):

- A fill of a connection that is in a calendar list, the due queue or its
  overflow chain (allowed with `SCHED_EN` at 0) leaves the next and
  revolutions fields as they are, so no connection behind it is lost and
  no message links it twice (review row F12).
- The releaser compares the ACR it reads with TCR on every release, so a
  connection below 10 cells/s sends only out-of-rate forward RM cells,
  however it reached the due queue (F13).
- A reset of one domain reaches the other domain's side of a cell FIFO,
  and the SPI link, only through a synchronizer, so that no running reader
  can take its inputs in two states in one edge (F14).
- The monitor view is 428 um square, at least a fifth of the 2,138.40 um
  core, and the floorplan check fails under a fifth (F15).
- `spi_mosi` and `spi_cs_n` are timed from the falling edge of `spi_sck`
  (F16).
- Release 1.2's BIST complement is part of `rtl/`, and `make signoff`
  builds the full flow in `build/flow` again. The metal-only ECO's files
  stay in the tree and run with `make signoff` at commit 0d8139c.
- The pin channels are held to 35% density in placement; at 50% the
  global route of the new RTL overflowed at the mouth of the `u_rate3`
  channel (grt-13 to grt-18).
- The interface states start-up with the port enables at 0, PHY address
  changes, SPI requests across a core reset, what `RX_CELLS` counts, unused
  bits, `tx_data` outside cells, bounds of 10 us on queue-count messages
  and backward RM updates (2 us for an update with no queue-count cell
  ahead), bit 15 of the rates and lost slots.

Each mend has a test that fails on release 1.2 and passes now
([runs/mends_1.3.rst](runs/mends_1.3.rst), runs mend-1 to mend-4): the
bench's `queues` and `lowrate` runs, the unit bench's `tcr` and `low`,
`make split-reset` (two instances with each reset 0.1 ns before and after
a reader's edge, every split of the readers forced; `split-reset-bad`
builds release 1.2's RTL and must fail), the floorplan check's
`monitor_short` case and `make check-spi-budget` with its bad case. On
commit 6830023 the bench passes all nine runs, mutants are caught 30 of 30
and 20 of 20, and coverage is 99.5% of lines and 98.7% of branches.

Layout of the mends, where it stands: the development build's clock-width
stage now passes (widen-8, 16 minutes: gap patches are drawn at the rule's
width; a patch of no area had crashed the router in widen-6 and widen-7).
`make signoff` on that build (signoff-13, commit 244b19a) ended SIGNOFF
FAIL on three items, two of them mended since, and one own check failed:

- `crossings`: the new reset synchronizer's first stage drove a scan
  lockup latch. The stitching now keeps synchronizer flops away from every
  change of clock in a chain, and the floorplan check fails on one ahead
  of a lockup latch (review row F17, 9cc01f4 and 7268ab8).
- `drc`: Metal2 and its fill covered 24.869% of the density window that
  holds the 428 um monitor (minimum 25%). Metal2 fill tiles now stand
  0.42 um apart, which gave that window 25.39% on the same layout (fill-1,
  a KLayout count, not the deck; dcc6aae).
- `record`: five figures moved from release 1.2's (power 60.00 mW against
  55.60, cells 31,864 against 31,136, wire 4.63 m against 4.52 m, cell area
  and excepted endpoints); the record is renewed from the next release
  build.
- `check-views` (own): the hand-off model of `rx_clav` read 0.040 to 0.042
  ns earlier than the layout's timing at the slow corner, where 0.001 ns is
  allowed. The check was at fault: it looked the model's table up at the
  10 pF board load, while the table is indexed by the total output net
  capacitance, and OpenSTA adds the model pin's own 0.25 pF (the tri-state
  pad's pad pin) as it does in the layout's timing. The check now adds it
  (69d9a8b); on release-7's views the slow corner then agrees to 1 ps.

LVS (27 of 27), `slack` (57 of 57), `equiv`, `rtl`, `gatesim`, `bench`,
`mutants` and the other checks passed on signoff-13, and the two standing
rows stayed open.

![Layout of the mends](runs/route_release6.png)

The clean release run of the mends (release-6: a clone of 9cc01f4 with an
empty build folder, moved to dcc6aae before its GDS stage, whose earlier
stages have the same inputs in both commits) routed with no marker and
passed the clock-width stage; its final database reads +0.170 ns setup and
+0.032 ns hold in the flow's extraction (picture above, drawn by
`flow/picture.py` from its `final.def`). Its sign-off run (signoff-14) was
still running when the session's results were committed: by then
`crossings` passed 17 of 17, `slack` 57 of 57 (worst setup +0.117 ns at
the slow corner, hold +0.079 ns at the fast), and `equiv`, `rtl`, `bench`,
`gatesim`, `mutants`, `coverage`, `power`, `ir` and the rest passed, with
`electrical` and `routing` open on the two standing rows alone, and LVS
passed 27 of 27; DRC and `record` had not ended. Of the own checks, all
passed up to `bist-escape` but `check-views`, which failed on `rx_clav` by
0.042 ns at the slow corner as on signoff-13 (and with it
`check-views-bad`, whose target asks the other corners to pass);
`gds-repeat`, `split-reset`, `check-em` and `ir-em-report` had not run. Power on
the line-full window is 60.06 mW. So there is no complete sign-off of the
mends yet, and the targets table below still gives release 1.2 (0d8139c).
Records: [runs/mends_1.3.rst](runs/mends_1.3.rst).

The machine was then replaced, and release-6's build with it, so
signoff-14 cannot be finished. A new clean release run (release-7, a
clone of d6e9eee, whose flow inputs are release-6's) routed with no
marker in 146 minutes and brought the ECO stage to -0.012 ns setup and
-0.070 ns hold in its own extraction after its first timing round, when a
session's end stopped it. Its second timing round was then run from the
round's written database in a fresh session, by a resume script written
for it. That layout is not valid: the round's router began from other
guides than in the stage's own session and left 436 clock nets open.
Sign-off on it (signoff-15, stopped after LVS) failed `lvs`, `routing` and
`parasitics` on those opens and `slack` by 0.271 ns on the BIST data path
to `u_param0`, whose clock arrives early through them. The resume script
was taken out (36c8fb0). release-7's ECO stage was started again from its
routed database at 02:09 UTC on 2026-12-30, in the same clone
(release-7b). It repeated the stopped run's figures wherever both reached
and ended after 146 minutes with no router marker, -0.020 ns setup and
+0.038 ns hold in its own extraction, as release-6's did. The clock-width
stage then ended with no marker that the unchanged layout lacks (1
before, 1 after), and the final database reads +0.170 ns setup and +0.032
ns hold in the flow's extraction, as release-6's did. The GDS, the views
and the sign-off follow in `make signoff` and had not ended when this text
was committed. On
this machine a clean build to the GDS takes about six hours, so a release
run and its sign-off do not fit in one working session.

## Release 1.2

Release 1.2 is a metal-only ECO on the release 1.1 layout: memory BIST
now drives the complement of the value that a read expects onto the
macros' data inputs, so that a macro whose BIST write enable is stuck or
bridged active is flagged. Release 1.1 drove the expected value, and such
a macro passed BIST. The test that showed the escape fails on release
1.1's RTL and netlist and passes on release 1.2's (`make
bist-escape-base`, `make bist-escape`; run bist-escape-1 of
[runs/release_1.2.rst](runs/release_1.2.rst)).

The ECO was built by `make signoff` at commit 0d8139c, in `build/eco`, from committed files: the
release 1.1 layout as an xz DEF in `eco/base/` (with its SHA-256 and that
of the database it came from), the RTL and test changes as patches in
`eco/`, applied to a copy of the sources, and the stage
`flow/metal_eco.tcl`. The stage resynthesizes the patched RTL, finds the
one register input whose function changed (the D input of
`u_mem_bist.background`), builds the new logic from two spare cells of
cluster `spare_07` (an inverter and a mux, 136 to 141 um from the logic
they join), and routes only the nine nets that change, on Metal1 to
Metal4, while every other wire stands as it is. It takes 5 to 8 minutes.
No cell is added, removed, moved or resized. Sign-off's own configuration
for the ECO, `signoff/abr_chip_eco.toml`, holds the layout to the base in
its `[frozen]` table: base layers, placement, clock tree, ports, pins and
outline, and the wires of Via4 and every layer above. The layer comparison
of the two GDS files finds Metal1 to Metal4 and Via1 to Via3 changed
(seven masks) and every other layer unchanged.

Also new in 1.2: the hand-off Liberty views carry no board driver (review
row F9; `check-views` compares them with a timing made the same way), and
two writes of the GDS give the same bytes (F11; KLayout's header dates
are written as zero).

Release 1.2 is commit 0d8139c, recorded in
[runs/release_1.2.rst](runs/release_1.2.rst) (run release-5): `make
signoff` from a clean clone of that commit with an empty build folder took
154 minutes (sources and synthesis 1, base 0, metal-only ECO 8, final
database, GDS and views 11, sign-off and own checks 135), within the 300
allowed. Its sign-off run signoff-12 ended SIGNOFF OPEN on the two
standing rows below: 28 checks passed, none failed, `frozen` 13 of 13
(base layers, placement, clock tree, ports, pins, outline, and the wires
of Via4 and above as in release 1.1), `equiv` and `rtl` against the
patched RTL, DRC clean in every deck (7,238 s), LVS 27 of 27. Every own
check passed with its bad cases. The command's release run beside it
(release-check-5, 64 minutes) ended SIGNOFF FAIL on those two rows alone,
as a release run does on any open row; its other 28 checks passed,
`record` 25 of 25. Commits after 0d8139c change records and documents
only.

| Figure | Release 1.1 (signoff-11b) | Release 1.2 (0d8139c, signoff-12) |
|---|---|---|
| Worst setup slack, slow (`func`, `bist`) | +0.125 ns | +0.112 ns (`expect_pipe[2]` to `bist_fail[3]`, 13 ps slower) |
| Worst hold slack, fast | +0.072 ns | +0.072 ns |
| `background` to the macros' `A_BIST_DIN`, slow | +0.449 ns | +0.439 ns |
| Mutants caught (all, control) | 96.7%, 100% (survivor 12) | 100%, 100% |
| Line and branch coverage | 99.5%, 98.65% | 99.5%, 98.65% |
| Power on the line-full window, slow | 55.597 mW | 55.597 mW |
| Static drop, worst rail | 0.551% | 0.551% |
| Worst electromigration ratio (bar 1.0) | 0.654 | 0.654 (VSS Metal1, the same segment) |
| Wire | 4.52052 m | 4.52124 m |
| Cells added, removed, moved, resized; nets rerouted | | 0, 0, 0, 0; 9 (`frozen`, `goals`) |
| GDS layers changed against release 1.1 | | 10 of 59: Metal1 to Metal4, Via1 to Via3, fill of Metal2 to Metal4 (seven masks; `compare-gds`) |
| GDS SHA-256, two writes | | 7769b328..., the same both times (`gds-repeat`) |
| Memory BIST with one macro writing on a read | missed (`bist-escape-base`) | the macro alone flagged (`bist-escape`) |

## Release 1.1

Release 1.1 is commit eaf0fb6, recorded in
[runs/release_1.1.rst](runs/release_1.1.rst). Its `make signoff` ended
SIGNOFF OPEN on the two standing rows below (signoff-11b, signoff 1.6d):
27 checks passed, none failed, and every own check passed with its bad
cases. The command's release run on the same build (release-check-4)
ended SIGNOFF FAIL on those two rows alone, as a release run does on any
open row; its other 27 checks passed, `record` with 25 of 25 figures.

What changed from release 1.0 (38fb1be):

- Spare cells: 31 clusters of 20 cells (flip-flops, inverters, buffers,
  NAND, NOR, AND, OR, XOR, XNOR, mux, AND-OR-invert gates and a clock
  buffer, in the proportions of the synthesized netlist), 620 logic cells
  or 2.0% of the logic, 806 with their tie cells, placed after global
  placement where the logic is densest and fixed there. The gates are
  `dont_touch`; the 93 spare flip-flops are on `core_clk` and on the scan
  chains. `make check-spares` checks them on the final database
  ([doc/spec/floorplan.rst](doc/spec/floorplan.rst), Spare cells;
  picture: [runs/spares.png](runs/spares.png)). A metal-only ECO is to
  start from the released `final.odb`; the floorplan chapter gives its
  steps, but no `make` target runs them yet and none has been tried.
- Power, static drop and supply currents come from the bench's line-full
  window (527,783 to 1,262,563 ns of the `workload` run) instead of the
  whole run (`[power]` in `signoff/abr_chip.toml`; sign-off's power log
  names the span).
- The ECO stage legalizes resized cells that antenna repair had fixed in
  place, and runs a second timing round while the first leaves a miss.
- The clock-width stage holds the clock nets in the router's view at
  their true size (105 minutes on release 1.0's build, 36 to 41 on 1.1's),
  and keeps the spares' `dont_touch` across its DEF sessions.
- Corrections: the electromigration margin (the ratio's bar is 1.0, see
  below), the IR and EM report's stamp path, and the reason that the
  clock-width stage gives for its DEF sessions.

Against release 1.0, setup is 0.18 ns closer (+0.125 ns against
+0.302 ns; the worst path is now in the BIST compare logic, from
`u_mem_bist.expect_pipe[2]` to `bist_fail[3]`), hold about the same (+0.072 ns), power on
the window 1.1% higher (55.60 mW against 55.02 mW on 1.0's layout), the
worst electromigration ratio 0.654 against 0.584 on the same window, and
standard-cell area 0.9% larger; the build holds 1,341 hold buffers where
1.0 held 1,890.

The build was made in one clone in steps, not by one clean `make
signoff` of one commit: release-3's clean clone of 1c63a05 with an empty
build folder to detailed routing (94 minutes), the ECO stage at 9fcba7c
(193), the clock-width stage and the final database at f6d962e (41 and
1), and the GDS and views (12) and sign-off with the own checks (129) at
58bc8e3 and eaf0fb6. At each
step `make` reran only the stages whose inputs' content had changed. The
stages add up to about 470 minutes on this machine, over the 300 that a
rebuild within one working session allows; the ECO stage is the cause
(its router's 30 passes in the repair round, and two timing rounds for
hold buffers that estimates had sized), and is not mended in this
release.

## Targets and results

Figures of release 1.2: signoff-12 and the own checks of release-5's
`make signoff` (commit 0d8139c). Where release 1.2 gives the same figure
as release 1.1, the layout or the judged file is unchanged by the ECO.

| Target | Specification | Release 1.2 (0d8139c), signoff-12 |
|---|---|---|
| Logic cells | about 31,000 | 31,112 with `TOKEN_DEPTH` 68 (synthesis), and 806 spare cells |
| Die | square, 80 pads, seal ring and fill, at most 8,410,000 um2 | 2,900 um (8,410,000 um2), 80 pads, kit seal ring, tiled and gap fill |
| Utilization | 52% at start | 54.5% placed |
| Setup per mode and corner | met | met, worst +0.112 ns (`func`, `bist`, slow) |
| Hold per mode and corner | met | met, worst +0.072 ns (fast) |
| Slew and capacitance, slow corner | Liberty limits | `rx_clav` pad only, 10.25 pF against its 10 pF table; no slew miss |
| Clock-pin slew, typical corner | at most 150 ps | 67.5 ps worst (`spi_miso_core`), 0 of 9,151 pins over |
| Scan | six chains, balanced, lockup latches, no end on a synchronizer | 1,520 to 1,525 flops, 6 lockup latches; shift simulation passes on `final.v` |
| Insertion delay from each clock pad, slow corner | at most 3.5 ns | 2.888 ns core, 2.504 ns port, 1.280 ns spi (`check-insertion`) |
| Clock nets, pad to last level above the leaves | twice minimum width | every piece of the 782 trunk nets, the pad pins included (0 narrow of 9,425 segments, `check-clock-width`) |
| Global and detailed routing | no overflow, no violation | 0 overflow; sign-off's `routing`: no marker (open on the `top_layer` `tool:` row only); 0 antenna nets |
| Static IR drop per rail at the workload | at most 1.6% | 0.551% VDD, 0.390% VSS (line-full window) |
| Supply electromigration at 1.25 times | 60% of the LEF limit | worst ratio 0.654 of the allowed current (VSS Metal1 at (1641.54, 1250.96) um), `make check-em` |
| TopMetal2 spacing beside wide lines | 5 um | closest 5.000 um, no marker (`check-tm2`) |
| DRC | clean | every deck without a marker, the kit's extra decks included |
| LVS | clean | 27 of 27 items |
| Release rate at the peak workload | at least 5.83 M/s | 5.8317 M/s (registers: 5.8308) |
| Testbench, gate-level simulation | all runs pass | bench 14 of 14 items; synthesized and final netlists 18 of 18 |
| Line and branch coverage | 90% | 99.5%, 98.65% |
| Mutants caught (all, control) | 85%, 70% | 100%, 100% |
| Equivalence, RTL match, crossings, structure, SDC | pass | pass |
| Memory BIST on the final netlist | every macro's march passes | all ten macros on the release `final.v`, 2,560 writes and reads each over 512 of 512 words, no error; `BIST_RESULT` 0x00010000 (`bist-final`); a macro held writing on a read is flagged alone (`bist-escape`) |
| Four-state simulation after reset | no unknown control output | passes on the RTL and on `final.v` |
| Spare cells | about 2% of the logic cells, fixed, tied, unused | 620 logic cells (2.0%) in 31 clusters, 806 with tie cells; 2 used by the ECO, 618 unused (`check-spares`) |
| Power at the workload, slow corner | | 55.60 mW on the line-full window (pads 4.79 mW) |

Worst setup and hold slack (ns) per mode and corner, signoff-12:

| Mode | Slow: setup, hold | Typical: setup, hold | Fast: setup, hold |
|---|---|---|---|
| `func` | +0.112, +0.265 | +3.435, +0.161 | +4.130, +0.072 |
| `shift` | +4.169, +0.264 | +6.032, +0.161 | +7.082, +0.072 |
| `bist` | +0.112, +0.265 | +3.435, +0.161 | +4.130, +0.072 |

From the IR and EM report ([doc/ir_em_report.rst](doc/ir_em_report.rst),
generated by `make ir-em-report` from signoff-12 on release-5's build):
the peak workload (the bench's `workload` run: all 2,048 connections
active with the line full, Nrm of 8, the receive port saturated with
backward RM cells), counted over its line-full window from 527,783 to
1,262,563 ns, takes 55.60 mW at the slow corner (1.08 V, 125 C), 50.80
mW of it on the core grid, 47.0 mA on each of VDD and VSS. At 1.25 times
that load the static drop is 0.689% on VDD and 0.488% on VSS against 2%,
and the worst electromigration ratio is 0.654 (VSS, Metal1) against the
check's bar of 1.0: `make check-em` divides 1.25 times each segment's
current by 60% of its LEF limit, so the worst supply wire carries 39% of
its LEF limit at 1.25 times the workload, where 60% is allowed. The
report names commit 0d8139c from the build's stamp.

## What is done and what is open

The mends after release 1.2 (see the section above) are in `rtl/`, `tb/`,
`sdc/`, `views/` and the flow, with their tests; their layout is being
built and is not signed off. Release 1.2 (commit 0d8139c), a metal-only
ECO on release 1.1, is made and recorded ([runs/release_1.2.rst](runs/release_1.2.rst)), as were
release 1.1 (eaf0fb6, [runs/release_1.1.rst](runs/release_1.1.rst)) and
release 1.0 (38fb1be, [runs/release_1.0.rst](runs/release_1.0.rst)). None
is signed off: the sign-off command's verdict on each is SIGNOFF OPEN on the
two open rows below, and a release run fails on those rows while they
stand. Every other check of the command and every own check passed on
each release build.

Done:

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
  rounds, and a timing round on a fresh extraction
  ([runs/closure_third.rst](runs/closure_third.rst)). On the release 1.1
  build it took setup from -0.546 to -0.043 ns and hold from -0.168 to
  +0.031 ns in its own extraction over a repair round and two timing
  rounds (sign-off then measured +0.125 and +0.072 ns), and left no pin
  over a limit but the pads.
- The clock-width stage (`make widen`, `flow/widen.tcl`): the router's
  tapered pin access of the 782 double-width clock nets drawn at the
  rule's width, the pieces on pad pins on the pin's Metal3 shape, the nets
  that the wider pieces meet rerouted with the clock nets held and given
  diodes where they break an antenna ratio, judged as sign-off's routing
  check draws the clock nets ([runs/clock_width.rst](runs/clock_width.rst)).
  On the release 1.1 build it left no piece narrow, no routing marker and
  no antenna net.
- Timing in all three modes and corners, with every margin kept (scan
  flops, clock gates, 5% OCV, the specification's uncertainties):
  sign-off's `slack`, `clocks`, `corners`, `sdc`, `constrained` and
  `exceptions` pass on the release build.
- The project's own sign-off scripts, each with a bad case
  ([doc/signoff_scripts.rst](doc/signoff_scripts.rst)): scan shift,
  four-state simulation, electromigration, TopMetal2 spacing, clock-net
  width, insertion delay, signal layers and spare cells, and the hand-off checks:
  memory BIST of all ten macros on the final netlist (`bist-final`), the
  hand-off views against sign-off's port timing (`check-views`) and the
  generated IR and EM report ([doc/ir_em_report.rst](doc/ir_em_report.rst),
  made from signoff-11b on the release 1.1 build). `make signoff` runs the
  command and all of them, the checks on the layout beside the command;
  `scripts/release_run.sh` runs `make signoff` in a clean clone of one
  commit with an empty build folder, then the command's release run on
  the same build.
- The hand-off views of the release 1.1 build (`make views`): GDS with seal
  ring and fill, LEF abstract, Liberty and SPEF at three corners, netlist
  with and without physical cells, SDC of each mode and the monitor's
  views ([doc/integration.rst](doc/integration.rst)).
- Complete sign-off runs of the whole design in all three modes, from
  signoff-2 to signoff-11b, each with every miss listed in `runs/`.
- CI: lint, the unit bench and its bad case, the bench's bad case, the
  four-state simulation and its bad cases, the reset split captures,
  the electromigration and TopMetal2 checks' bad cases, the clock-width
  stage's marker count on a bad report, `signoff` lock, design, bench,
  coverage and mutants, the flow through placement, the floorplan and scan
  check with four bad cases, the SPI input budget check with its bad
  case, and `signoff`'s early run.

Open:

- The layout of the mends signed off: a complete `make signoff` on a
  clean build of the mends (release-7's, if its cache is kept: its ECO
  stage was started again from the routed database, and `make signoff` in
  its clone goes on from the last stage that ended), its figures in the
  targets table, and `runs/signoff.csv` renewed from it.
- `check-views` on `rx_clav` at the typical and fast corners: on the
  views of release-7's invalid layout (above) the model's fall delay was
  0.028 ns (typical) and 0.044 ns (fast) later than the layout's timing,
  whose latest fall enters the pad at its data pin. The cause is not
  known; it is not the pin capacitance, which the check now adds. A late
  model is safe for setup at the chip level and short by that much for
  hold. To be judged again on a valid layout.
- The ECO stage counts the router's markers but not opens: the 436 open
  clock nets of the resumed round showed only at sign-off, and in the
  stage's own extraction as clock nets with broken RC networks (setup
  -0.482 ns in its figures).
- Power rose from 55.60 to 60.00 mW on signoff-13's layout (29.94 mW in the
  clock tree cells, 21.86 mW in the flops); where the 4.4 mW came from was
  not found, since release 1.2's instance table was not kept.
- A clean rebuild within one working session: the stages of the release
  1.1 build added up to about 470 minutes on this machine, over the 300
  allowed. The full flow's ECO stage (193 minutes on 1.1: hold repaired
  only on the routed database, 590 hold buffers sized by estimate, 1,514
  nets rerouted, two timing rounds) is the cause, review row F8.
Open rows (each with its figure in [signoff/pending](signoff/pending)):

- `u_pad_rx_clav` sees 10.25 pF, above its 10 pF table, in every mode and
  corner (signoff-10 on 1.0, signoff-11b on 1.1): its own 0.25 pF pin capacitance adds to the 10 pF
  board load, and every tri-state pad of the kit has tables that end at
  10 pF. No honest fix was found in the kit: the load is the board's and
  the pin is the pad's.
- Sign-off's `top_layer` item counts the 60 signal ports on their bond
  pads (TopMetal2) as nets above Metal5, though no signal wire is there; a
  `tool:` row. It was tried again with signoff 1.6d on 2026-12-26 (run
  tl-2), in signoff-10 and in signoff-11b on 2026-12-27, and in signoff-15
  on 2026-12-30, and failed the same way (60 nets above Metal5, the first
  `bist_mode` on TopMetal2 at its bond pad). The project's own
  signal-layer check (`make check-signal-layers`) stands in for it and
  passes.

Weaknesses written down, not open rows:

- The Metal2 density of 800 um windows starting at 1,900 um in x, which
  hold the monitor and the pad ring, is 24.5% by the project's KLayout
  count with the new fill (fill-1), under the 25% that the kit's rule asks
  of any window. The kit's density deck steps its windows by 400 um and
  does not judge those; the window that it judges there gave 25.39%.
- With `SCHED_EN` at 0 a host write of a parameter word replaces next and
  revolutions, as the interface says. A read-modify-write of an
  overflow-chain tail can undo a queue-count link made between its read
  and its write, and a host write of revolutions 7 just after such a link
  leaves the connection queued and linkable again. Not mended; the
  interface tells the host to change a linked connection with `SCHED_EN`
  at 1.
- A connection below TCR sends its first out-of-rate forward RM cell
  within 4 slots of each link by a queue-count message, on top of its 10
  cells/s; links of such connections are rare, since their counts never
  fall.
- The synchronizers that pass each FIFO clear back to the other side have
  no reset, and zeroing the pointers takes up to 106 ns of the 200 ns
  minimum reset. The split bench forces splits between whole registers
  only, not within one register's bits.
- Release 1.1's hand-off Liberty views counted the functional SDC's
  `set_driving_cell sg13g2_buf_4` into their arcs (0.302 and 0.361 ns of
  clock to output at the slow corner, run vdrv-1). Release 1.2's views
  start at the pins (review row F9).
- `rx_clav`'s timing model is 0.06 to 0.09 ns short of a timing of the
  layout: `write_timing_model` builds each output's load table from the
  pad's data arc, and `rx_clav`'s latest path enters its tri-state pad at
  the enable. `check-views` allows that output 0.12 ns and the others 1 ps.
- The metal-only ECO's patch takes a register's value from the copy with
  the most setup slack on placement estimates and keeps every base net it
  loads within the fanout limit of 8; its first choices cost the path from
  `u_mem_bist.background` to the macros 0.36 ns and put a fanout of 9 on
  `place18510`, which sign-off showed as open, not failed, under the
  `rx_clav` row's key `abr_chip:electrical:*` (runs so-eco-3 and
  so-eco-4). That key covers every item of `electrical`, so a new miss
  there shows as open: read the check's items, not its verdict.
- The ECO's session scripts repeat the held-view code of the clock-width
  stage's (`flow/eco_session.tcl`, `flow/widen_session.tcl`), since the
  full flow's scripts stay as released.
- The full flow's ECO stage leaves most of its work to the router: on the 1.1 build
  eight detailed-router runs took 156 of its 193 minutes. The repair
  round's first run needed 30 passes (81 minutes, 58 of them on the last
  101 markers), and its hold repair, judged by estimate, put slow
  `sg13g2_buf_1` chains on a broadcast net that two more timing rounds,
  with their antenna reroutes, had to mend (54 minutes of router time).
- The kit's antenna deck made stricter (no credit for a diode that only a
  higher metal joins, `signoff help closing`): on the release 1.1 GDS six
  gate areas of three nets at cumulative ratios of 200.04 to 200.59
  (antenna-strict-5, 103 minutes), the worst the input of `hold30090` on
  `u_core.rate_wdata[79]` (196.2 of 200.47 on Metal3). Release 1.0's
  three nets (200.07 to 200.53) do not come back; 220 may stand, 200 is
  the limit, and sign-off's `antenna` check passes all of them.
- Sign-off's mutant group counted one survivor on release 1.1, an
  inverted BIST write enable of `CAL_HEAD`, whose effect never reached the
  chip's pins. On release 1.2 the bench catches it, since BIST now flags
  that macro: 30 of 30 and 20 of 20 caught (signoff-12). A mutant that
  undid the complement itself would survive, since the top-level bench may
  not hold a macro's pins; only `bist-escape` catches that, see
  [doc/verification.rst](doc/verification.rst).
- The worst electromigration ratio of release 1.1 is 0.654 on the
  line-full window (release 1.0: 0.568 over the whole run, 0.584 on the
  window) against the check's bar of 1.0: `make check-em` divides 1.25
  times each segment's current by 60% of its LEF limit, so the worst
  supply wire, a Metal1 rail under the central band, carries 39% of its
  LEF limit at 1.25 times the peak workload, where 60% is allowed.
  Earlier versions of this README gave the bar as 0.6, which was wrong.

## Release 1.0

Release 1.0 is commit 38fb1be, recorded in
[runs/release_1.0.rst](runs/release_1.0.rst) (run release-2): `make
signoff` from a clean clone took 394 minutes, with the command's release
run beside it. signoff-10 was SIGNOFF OPEN on the two open rows below, with 27
checks and all 22 own checks passing, and the release run
(release-check-3) SIGNOFF FAIL on those two rows alone. It had no spare
cells, and its power, drop and supply currents were averaged over the
whole `workload` run (53.46 mW, 0.550% drop on VDD, electromigration ratio
0.568).

## Before release 1.0

A first release run of commit 78ce2a9 (release-1,
[runs/release_first.rst](runs/release_first.rst)) built the same layout up
to the ECO stage; sign-off found it as release 1.0 except that the
project's clock-width check failed on 1,634 pin-access pieces that the
detailed router tapers to the minimum width. The clock-width stage was
made for that in five runs (widen-1 to widen-5,
[runs/clock_width.rst](runs/clock_width.rst)): signoff-7 failed widen-1 on
8 Metal2 spacing places and 4 pad-pin shorts that the widening had added;
widen-2 judged its result as sign-off draws the clock nets; widen-3 lifted
the pad-pin pieces to Metal3 and added antenna rounds, and signoff-8 on it
was SIGNOFF OPEN on the two rows above alone; widen-4 stopped the router
early and failed; widen-5 (1ddbbe1) is the stage of release 1.0, and
signoff-9 on it gave the figures that release 1.0 then gave again.

## RTL freeze

The RTL is frozen at commit 79fc520, the last commit that changed `rtl/` or
the file list of `design.json`. The runs since then (the bench with its
coverage and mutants, the four-state simulation, the crossings, structure
and equivalence checks on the placed database, and the scan shift
simulation) called for no RTL change. Any later change to `rtl/` needs a
reason from a sign-off report, a review finding or a failing test, named in
its commit message. The changes since then are release 1.2's BIST
complement (review row F10, taken into `rtl/` at 03fcef6) and the mends of
rows F12 to F14, each with the test that failed before it.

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
CI took 18 minutes (1,077 s) in a clean clone of dcc6aae with an empty HOME
(run ci-15).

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
