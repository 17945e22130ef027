# abr_chip: ATM ABR rate controller and cell scheduler

`abr_chip` applies the ATM Forum TM 4.0 source rules to 2,048 ABR
connections and tells a line card's segmentation device which connection
may send next. Backward RM cells and queue-count messages come in on a
16-bit UTOPIA Level 2 slave port; forward RM cells and schedule tokens go out
on a UTOPIA Level 2 master port. A calendar of 1,024 slots releases one
connection every 20 cycles of the 116.64 MHz core clock, 5.832 M cells/s.
The host uses SPI. The chip is IHP SG13G2, one flat level with 80 pads and
ten SRAM macros, and about 31,000 logic cells.

![Routed chip](runs/route.png)

The routed chip of the closure build (widen-3, commit a33e89d, judged by
signoff-8), 2,900 um square: rate and parameter macros
in the west and east strips, the calendar macros at the top of the east
strip, the monitor in the northeast corner, and the logic (red) around the
central band.

## Release 1.0

Release 1.0 is the layout that `make signoff` built from a clean clone of
commit 78ce2a9 with an empty build folder (`scripts/release_run.sh`; flow
157 minutes, every stage, the GDS and the hand-off views), and the runs
that judged it; [runs/release_1.0.rst](runs/release_1.0.rst) is its record.

- `signoff run signoff/abr_chip.toml` (signoff-6), every group and deck in
  `func`, `shift` and `bist` at the slow, typical and fast corners:
  SIGNOFF OPEN: 27 checks passed, `routing` and `electrical` open on
  their rows (the `top_layer` `tool:` row and the `rx_clav` pad load), no
  check failed. DRC 0 markers in every deck, the kit's extra decks
  included (965 Pad.fR markers where the bond pads meet their I/O cells,
  inside black boxes, not counted); LVS 27 of 27.
- `signoff run signoff/abr_chip.toml --release`: release-check-1, beside
  signoff-6 at 78ce2a9, ended SIGNOFF FAIL on `routing` and `electrical`,
  whose open rows a release run counts as failures, and on `record`, since
  `runs/signoff.csv` still held signoff-5's figures. release-check-2, on
  the same build after the file was renewed from it (76101ed), ended
  SIGNOFF FAIL on `routing` and `electrical` alone: 27 checks passed,
  `record` among them (25 of 25 figures within 2%). The rows that held it
  are the `top_layer` `tool:` row and the `rx_clav` pad load; while they
  stand, a release run cannot pass.
- The project's own checks on the same build: all pass except the clock-net
  width check (pin access at minimum width, below).

The design is not signed off (no SIGNOFF PASS). What holds it: the
`rx_clav` pad's load over its table, the `top_layer` item that counts the
ports on their bond pads (a `tool:` row), and, among the project's own
checks, the clock-net width.

## After release 1.0: the clock-width stage

The project's clock-net width check failed on release 1.0 because the
detailed router draws every double-width clock net at the minimum width
within three pitches of a pin. A flow stage after the ECO (`make widen`,
[runs/clock_width.rst](runs/clock_width.rst)) now draws those pieces at the
rule's width, reroutes the other nets that they meet while the clock nets
are held, and judges the result with the router's checker against the
unchanged layout.

- widen-1 (commit 6c68e82, run by `make signoff` in release 1.0's clone,
  whose stages up to the ECO had unchanged inputs): `check-clock-width`
  passed, 0 narrow pieces of 9,224. The complete sign-off run on that build
  (signoff-7, final stage of 177c539) ended SIGNOFF FAIL: 26 checks
  passed and `electrical` stayed open on the `rx_clav` row, but `routing`
  and `drc` failed on what the widening had added and the stage's own
  checks had passed: 8 Metal2 spacing places (M2.b in the kit's deck; 2
  beside `VSS`, 6 within single clock nets) and 4 shorts of the `port_clk`
  and `spi_sck` pad-pin pieces with their pads. Setup +0.305 ns, hold
  +0.076 ns and LVS 27 of 27 came out as on release 1.0.
- widen-2 (commit 92eda1e, run on release 1.0's
  ECO database in a scratch build): its checks draw each clock segment as
  sign-off does; on widen-1's layout they found exactly signoff-7's 12
  markers. It moved the
  pieces beside the supply net, filled the gaps, put the two pieces on the
  `port_clk` and `spi_sck` pad pins back to the router's taper and
  rerouted 167 nets in two rounds, ending with no marker that the
  unchanged layout lacks. `signoff run --only routing,antenna` on it
  (so-widen-2): `routing` OPEN on the `top_layer` `tool:` row alone, no
  rule marker; `antenna` FAILED on one rerouted net, `net19328` (cumulative
  ratio 212.33 against 200 on Metal3), since the stage has no antenna
  repair yet. `check-clock-width` on it finds 2 narrow pieces, those two
  pad pins. Timing in the flow's own extraction: setup +0.443 ns, hold
  +0.037 ns. No complete sign-off run has judged widen-2.
- widen-3 (commit a33e89d, run by `make signoff` on widen-2's stages up to
  the ECO in a scratch build): the stage now draws the two pad-pin pieces
  on the pin's Metal3 shape at the rule's width, as the router reached the
  `core_clk` pad, and puts diodes on rerouted nets that break an antenna
  ratio before routing them again. It rerouted 171 nets in three rounds,
  added 4 diodes, and ended with no marker that the unchanged layout lacks
  and no net over an antenna ratio (114 minutes). `check-clock-width` on
  its `final.odb`: PASS, 0 narrow pieces of 9,224. Setup +0.443 ns and hold
  +0.037 ns in the flow's own extraction.
- signoff-8, the complete sign-off run that `make signoff` started on
  widen-3: SIGNOFF OPEN, 27 checks passed, `routing` open on the
  `top_layer` `tool:` row alone and `electrical` on the `rx_clav` pad load
  alone, no check failed. DRC 0 markers in every deck (6,235 s), LVS 27 of
  27, antenna passed, setup +0.302 ns, hold +0.075 ns, `record` 25 of 25
  within 2%. Every own check of the same `make signoff` passed, clock
  width among them (116 minutes from the command's start). The kit's
  antenna deck made stricter found the same six gate areas as on release
  1.0, at 200.07 to 200.53 (antenna-strict-3; 220 may stand).
- widen-4 (362b7c6) stopped the rerouting sessions' router early to save
  time and failed with two shorts to `VSS` after four rounds; commit
  1ddbbe1 gives the first routes their 12 iterations again and keeps the
  antenna rounds short (runs/clock_width.rst).

## Targets and results

Figures from the newest complete sign-off run, signoff-8, and the own
checks of its `make signoff`, on the closure build (widen-3, commit
a33e89d), beside release 1.0's (signoff-6 and record-1 on the release
build of 78ce2a9).

| Target | Specification | Closure build (a33e89d), signoff-8 | Release 1.0 (78ce2a9), signoff-6 |
|---|---|---|---|
| Logic cells | about 31,000 | 31,111 with `TOKEN_DEPTH` 68 (synthesis) | same |
| Die | square, 80 pads, seal ring and fill, at most 8,410,000 um2 | 2,900 um (8,410,000 um2), 80 pads, kit seal ring, tiled and gap fill | same |
| Utilization | 52% at start | 54.2% placed | 54.2% placed |
| Setup per mode and corner | met | met, worst +0.302 ns (`func`, `bist`, slow) | met, +0.305 ns |
| Hold per mode and corner | met | met, worst +0.075 ns (fast) | met, +0.076 ns |
| Slew and capacitance, slow corner | Liberty limits | `rx_clav` pad only, 10.25 pF against its 10 pF table; no slew miss | same |
| Clock-pin slew, typical corner | at most 150 ps | 72.2 ps worst, `clocks` passed | 71.6 ps worst (`spi_miso_core`), 0 of 9,058 pins over |
| Scan | six chains, balanced, lockup latches, no end on a synchronizer | 1,506 to 1,509 flops, 6 lockup latches; shift simulation passes on `final.v` | same |
| Insertion delay from each clock pad, slow corner | at most 3.5 ns | 2.898 ns core, 2.475 ns port, 1.268 ns spi | 2.901, 2.475, 1.266 ns |
| Clock nets, pad to last level above the leaves | twice minimum width | every piece of the 782 trunk nets, the pad pins included (0 narrow of 9,224) | 1,634 pin-access pieces at minimum width |
| Global and detailed routing | no overflow, no violation | 0 overflow; sign-off's `routing`: no marker (open on the `top_layer` `tool:` row only); 0 antenna nets | 0 overflow, 0 router violations, 0 antenna nets |
| Static IR drop per rail at the workload | at most 1.6% | 0.55% VDD, 0.38% VSS | same |
| Supply electromigration at 1.25 times | 60% of the LEF limit | worst ratio 0.568 of the allowed current (VSS Metal1, same place), `make check-em` | worst ratio 0.569 of the allowed current (VSS Metal1), `make check-em` |
| TopMetal2 spacing beside wide lines | 5 um | closest 5.000 um, no marker | same |
| DRC | clean | every deck without a marker (965 Pad.fR markers inside black boxes not counted, as before) | every deck without a marker |
| LVS | clean | 27 of 27 items | 27 of 27 items |
| Release rate at the peak workload | at least 5.83 M/s | 5.8317 M/s (registers: 5.8308) | same |
| Testbench, gate-level simulation | all runs pass | bench 14 of 14 items; synthesized and final netlists 18 of 18 | same |
| Line and branch coverage | 90% | 99.5%, 98.65% | same |
| Mutants caught (all, control) | 85%, 70% | 96.7%, 100% (survivor 12, see below) | same |
| Equivalence, RTL match, crossings, structure, SDC | pass | pass | pass |
| Memory BIST on the final netlist | every macro's march passes | all ten macros on `final.v`, 2,560 writes and reads each over 512 words | same, on the release `final.v` |
| Four-state simulation after reset | no unknown control output | passes on RTL and `final.v` | same |
| Power at the workload, slow corner | | 53.46 mW (pads 4.36 mW) | 53.48 mW |

Worst setup and hold slack (ns) per mode and corner, signoff-8 (release 1.0
differs by at most 0.003 ns):

| Mode | Slow: setup, hold | Typical: setup, hold | Fast: setup, hold |
|---|---|---|---|
| `func` | +0.302, +0.288 | +3.491, +0.153 | +4.125, +0.075 |
| `shift` | +4.173, +0.289 | +6.040, +0.153 | +7.083, +0.075 |
| `bist` | +0.302, +0.288 | +3.491, +0.153 | +4.125, +0.075 |

From the IR and EM report ([doc/ir_em_report.rst](doc/ir_em_report.rst),
generated by `make ir-em-report` from signoff-6 on the release build): the
peak workload (the bench's `workload` run: all 2,048 connections active
with the line full, Nrm of 8, the receive port saturated with backward RM
cells) takes 53.48 mW at the slow corner (1.08 V, 125 C), 49.10 mW of it
on the core grid, 45.5 mA on each of VDD and VSS. At 1.25 times that load
the static drop is 0.69% on VDD and 0.47% on VSS against 2%, and the worst
electromigration ratio against 60% of the technology LEF's DC limit is
0.569 (VSS, Metal1).

## RTL freeze

The RTL is frozen at commit 79fc520, the last commit that changed `rtl/` or
the file list of `design.json`. The runs since then (the bench with its
coverage and mutants, the four-state simulation, the crossings, structure
and equivalence checks on the placed database, and the scan shift
simulation) called for no RTL change. Any later change to `rtl/` needs a
reason from a sign-off report, a review finding or a failing test, named in
its commit message.

## What is done and what is open

Release 1.0 is made (commit 78ce2a9, record
[runs/release_1.0.rst](runs/release_1.0.rst)). It is not signed off: the
sign-off command's verdict on it is SIGNOFF OPEN (signoff-6). The newest
complete run, signoff-8 on the closure build (widen-3, a33e89d), is
SIGNOFF OPEN on the same two rows as release 1.0 (the `top_layer` `tool:`
row and the `rx_clav` pad load), with every other check and every own
check passing. The items under Open hold it.

Done:

- The specification ([doc/specification.rst](doc/specification.rst)), the
  interface ([doc/interface.rst](doc/interface.rst)), the integration notes
  ([doc/integration.rst](doc/integration.rst)), the design review table
  ([doc/design_review.rst](doc/design_review.rst)) and the clock-domain
  crossings ([doc/spec/crossings.rst](doc/spec/crossings.rst)).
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
  final views, and the GDS with seal ring and fill
  ([doc/spec/floorplan.rst](doc/spec/floorplan.rst),
  [doc/spec/gds.rst](doc/spec/gds.rst)).
- The ECO stage on the routed database (`make eco`): extraction in a
  session of its own, repair with strong drivers on every net that the
  extraction reads over its limit, SRAM inputs over their limit buffered at
  the pin, the changed nets routed again among the standing wires, antenna
  rounds, and a timing round on a fresh extraction
  ([runs/closure_third.rst](runs/closure_third.rst),
  [runs/release_1.0.rst](runs/release_1.0.rst)). On the release build it
  took setup from -0.750 to +0.091 ns and hold from -0.133 to +0.036 ns in
  its own extraction, and left no pin over a limit but the pads.
- The clock-width stage (`make widen`, `flow/widen.tcl`): the router's
  tapered pin access of the 782 double-width clock nets drawn at the
  rule's width, the nets that the wider pieces meet rerouted with the
  clock nets held, judged as sign-off's routing check draws the clock nets
  ([runs/clock_width.rst](runs/clock_width.rst)). The pieces on pad pins go
  to the pin's Metal3 shape, and rerouted nets over an antenna ratio get
  diodes. On widen-3 it left no piece narrow, no routing marker in its own
  check and no antenna net.
- Timing in all three modes and corners, with every margin kept (scan
  flops, clock gates, 5% OCV, the specification's uncertainties):
  sign-off's `slack`, `clocks`, `corners`, `sdc`, `constrained` and
  `exceptions` pass on the release build.
- The project's own sign-off scripts, each with a bad case
  ([doc/signoff_scripts.rst](doc/signoff_scripts.rst)): scan shift,
  four-state simulation, electromigration, TopMetal2 spacing, clock-net
  width, insertion delay and signal layers, and the hand-off checks:
  memory BIST of all ten macros on the final netlist (`bist-final`), the
  hand-off views against sign-off's port timing (`check-views`) and the
  generated IR and EM report ([doc/ir_em_report.rst](doc/ir_em_report.rst),
  made from signoff-6 on the release build). `make signoff` runs the
  command and all of them, the checks on the layout beside the command;
  `scripts/release_run.sh` runs `make signoff` in a clean clone of one
  commit with an empty build folder and the command's release run beside
  it.
- Complete sign-off runs of the whole design in all three modes:
  signoff-2 (route-1), signoff-3 (route-2), signoff-4 (route-2 with the
  ECO, longest DRC deck unfinished), signoff-5 (route-3), signoff-6
  (release 1.0), signoff-7 (widen-1) and signoff-8 (widen-3), each with
  every miss listed.
- CI: lint, the unit bench and its bad case, the bench's bad case, the
  four-state simulation and its bad cases,
  the electromigration and TopMetal2 checks' bad cases, `signoff` lock,
  design, bench, coverage and mutants, the flow through placement, the
  floorplan and scan check with two bad cases, and `signoff`'s early run.

Open (each with its figure in [signoff/pending](signoff/pending)):

- `u_pad_rx_clav` sees 10.25 pF, above its 10 pF table, in every mode and
  corner: its own 0.25 pF pin capacitance adds to the 10 pF board load,
  and every tri-state pad of the kit has tables that end at 10 pF. No
  honest fix was found in the kit: the load is the board's and the pin is
  the pad's.
- Sign-off's `top_layer` item counts the 60 signal ports on their bond
  pads (TopMetal2) as nets above Metal5, though no signal wire is there; a
  `tool:` row, tried again with signoff 1.6d on the release build. The
  project's own signal-layer check stands in for it and passes.
- The closure build (widen-3) was made in a scratch clone whose stages up
  to the ECO came from release 1.0's clean build, their inputs unchanged;
  no release run from a clean clone with an empty build folder has yet
  been made of it. The flow as it stands (1ddbbe1: the antenna rounds
  shortened) differs from a33e89d in the router's iteration count after a
  diode only; its own run (widen-5) ended with no new marker and no
  antenna net in 112 minutes, and no sign-off run has judged it. The
  release 1.0 record, the IR and EM report and the hand-off views are
  still those of 78ce2a9.
- The kit's antenna deck made stricter (no credit for a diode that only a
  higher metal joins, `signoff help closing`): six gate areas of three nets
  at 200.1 to 200.5 on release 1.0's GDS and again on widen-1's and
  widen-3's (220 may stand, 200 is the limit).
- Sign-off's mutant group counts one survivor, an inverted BIST write
  enable of `CAL_HEAD`. Its effect never reaches the chip's pins, and the
  top-level bench may not look inside the design. The unit bench catches
  it at the macro's BIST pins (`make unit-bad`), see
  [doc/verification.rst](doc/verification.rst).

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
added (`widen-bad`), `signoff run
signoff/abr_chip.toml --only lock,design,bench,coverage,mutants`, the
flow through placement (which stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply
pin), the floorplan and scan check with its two bad cases, and `signoff run
--early` on the placed database. CI took about 22 minutes in a clean
clone of 92eda1e with an empty HOME, beside sign-off runs.

`make signoff` builds everything from a clean checkout to the GDS and the
hand-off views (`make views`: GDS, LEF, Liberty and SPEF at three corners,
netlist with and without physical cells, SDC of each mode, the monitor's
views; see [doc/integration.rst](doc/integration.rst)), runs `signoff run signoff/abr_chip.toml`, and every script
of [doc/signoff_scripts.rst](doc/signoff_scripts.rst): those that read
only the layout beside the command, those that read its results after it.
It takes hours and is not part of CI: from a clean clone of 78ce2a9
the flow took 157 minutes and the sign-off run about 125 minutes more, beside
the command's release run; the clock-width stage, added since, took 31
(widen-1), 60 (widen-2, beside a sign-off run) and 114 minutes (widen-3, with its antenna rounds). `scripts/release_run.sh COMMIT
FOLDER` runs it in a clean clone with an empty build folder and starts
`signoff run signoff/abr_chip.toml --release` beside it.

Other targets: the flow stages `synth`, `floorplan`, `pdn`, `place`, `cts`,
`grt`, `route`, `eco`, `widen` (the clock-width stage), `final`, `gds` (see
[doc/spec/floorplan.rst](doc/spec/floorplan.rst)), and `bench` (the testbench alone), `unit` and its bad case `unit-bad`,
`lint`, `xcheck`, `scan-shift`, `check-em`, `check-tm2`,
`check-clock-width`, `check-insertion`, and the hand-off checks
`bist-final` (memory BIST on the final netlist), `ir-em-report` (writes
[doc/ir_em_report.rst](doc/ir_em_report.rst)) and `check-views`, each with
a `-bad` case. Each flow stage saves its database
in `build/flow/` and reruns only when the content of its inputs changes.
