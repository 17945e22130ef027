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

The routed chip (route-3), 2,900 um square: rate and parameter macros in the
west and east strips, the calendar macros at the top of the east strip, the
monitor in the northeast corner, and the logic (red) around the central
band.

## Targets and results

The newest sign-off run, signoff-5, judged route-3: one `make route eco
final gds views` of commit 3b1b1b5 (its global route from the same flow),
then `signoff run signoff/abr_chip.toml -j 8 --record` of every group in
`func`, `shift` and `bist` at the slow, typical and fast corners, with the
project's own checks beside it, run by hand as `make signoff` has run
them since e8b1098 (3b1b1b5's Makefile still ran them one after another).
Verdict:
SIGNOFF FAIL, on `slack` (the hold miss) and on `clocks` (only because
its pending row no longer matched anything); `electrical` and `routing`
open on their rows. The design is not signed off: hold misses by 0.147 ns at one
SRAM data input, five SRAM BIST input pins are over their slew limit at the
slow corner, `rx_clav` is over its pad's table, and two rows stand open by
reason (below). The ECO stage has changed since (a timing round on a fresh
extraction, SRAM inputs buffered at the pin, 1f59875); on route-3's
database a trial of that round brought sign-off's `slack` group to a pass
(setup +0.026 ns, hold +0.040 ns in every mode and corner, `signoff run
--only slack,electrical`), see [runs/closure_third.rst](runs/closure_third.rst).
No layout of the current flow has been routed: the tree stage now also
gives each macro a clock buffer of its own (86cb244), judged at global
route only. The last column gives signoff-4 (route-2 with its ECO, not one
commit's build). Every miss stands with its figure in
[signoff/pending](signoff/pending); [runs/README.md](runs/README.md) has
the records.

| Target | Specification | route-3, signoff-5 | route-2 with eco-6, signoff-4 |
|---|---|---|---|
| Logic cells | about 31,000 | 31,111 with `TOKEN_DEPTH` 68 (synthesis) | same |
| Die | square, 80 pads, seal ring and fill, at most 8,410,000 um2 | 2,900 um (8,410,000 um2), 80 pads, kit seal ring, tiled and gap fill | same |
| Utilization | 52% at start | 54.2% placed | 54.2% placed |
| Setup per mode and corner | met | met, worst +0.141 ns (`func`, `bist`, slow) | met, worst +0.001 ns |
| Hold per mode and corner | met | -0.147 ns at `u_rate1` `A_DIN[8]` (1 to 4 of 20,262 endpoints a corner, every mode) | met |
| Slew and capacitance, slow corner | Liberty limits | 5 SRAM BIST input pins over slew (worst `u_param2/A_BIST_DIN[0]` 1.354 ns against 0.595); capacitance: `rx_clav` pad only | 114 and 30 pins |
| Clock-pin slew, typical corner | at most 150 ps | 66.4 ps worst (`spi_miso_core`), 0 of 9,058 pins over | 227.84 ps on 2 of 9,058 pins |
| Scan | six chains, balanced, lockup latches, no end on a synchronizer | 1,507 to 1,509 flops, 6 lockup latches; shift simulation passes on route-3's `final.v` | same on eco-6 |
| Insertion delay from each clock pad, slow corner | at most 3.5 ns | 2.650 ns core, 2.445 ns port, 1.216 ns spi | 2.585, 2.366, 1.249 ns |
| Clock nets, pad to last level above the leaves | twice minimum width | 1,606 pin-access pieces at minimum width (7 of them just outside a cell outline, within 0.38 um); no other piece | 24 and 1,815 |
| Global and detailed routing | no overflow, no violation | 0 overflow, 0 router violations, 0 antenna nets | same |
| Static IR drop per rail at the workload | at most 1.6% | 0.55% VDD, 0.38% VSS | 0.55%, 0.37% |
| Supply electromigration at 1.25 times | 60% of the LEF limit | worst ratio 0.565 of the allowed current (VSS Metal1) | 0.565 |
| TopMetal2 spacing beside wide lines | 5 um | closest 5.000 um, no marker | same |
| DRC | clean | every deck without a marker (965 Pad.fR markers where the bond pads meet their I/O cells, inside black boxes, not counted) | every deck but `extra0` without a marker (bond pads' Pad.fR not counted); `extra0` unfinished |
| LVS | clean | 27 of 27 items | 27 of 27 items |
| Release rate at the peak workload | at least 5.83 M/s | 5.8317 M/s (registers: 5.8308) | same |
| Testbench, gate-level simulation | all runs pass | bench 14 of 14 items; synthesized and final netlists 18 of 18 | same |
| Line and branch coverage | 90% | 99.5%, 98.65% | same |
| Mutants caught (all, control) | 85%, 70% | 96.7%, 100% (survivor 12, see below) | same |
| Equivalence, RTL match, crossings, structure, SDC | pass | pass | pass |
| Memory BIST on the final netlist | every macro's march passes | all ten macros on route-3's `final.v`, 2,560 writes and reads each over 512 words | all ten on eco-6 |
| Four-state simulation after reset | no unknown control output | passes on RTL and route-3's `final.v` | passes on eco-6's |

Worst setup and hold slack (ns) per mode and corner, signoff-5:

| Mode | Slow: setup, hold | Typical: setup, hold | Fast: setup, hold |
|---|---|---|---|
| `func` | +0.141, -0.106 | +3.447, -0.147 | +4.134, -0.147 |
| `shift` | +4.318, -0.106 | +6.120, -0.147 | +7.127, -0.147 |
| `bist` | +0.141, -0.106 | +3.447, -0.147 | +4.134, -0.147 |

## RTL freeze

The RTL is frozen at commit 79fc520, the last commit that changed `rtl/` or
the file list of `design.json`. The runs since then (the bench with its
coverage and mutants, the four-state simulation, the crossings, structure
and equivalence checks on the placed database, and the scan shift
simulation) called for no RTL change. Any later change to `rtl/` needs a
reason from a sign-off report, a review finding or a failing test, named in
its commit message.

## What is done and what is open

Release 1.0 has not been made. Nothing is signed off.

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
  extraction reads over its limit, the changed nets routed again among the
  standing wires, antenna rounds, and a timing round on a fresh extraction
  ([runs/closure_third.rst](runs/closure_third.rst)).
- The project's own sign-off scripts, each with a bad case
  ([doc/signoff_scripts.rst](doc/signoff_scripts.rst)): scan shift,
  four-state simulation, electromigration, TopMetal2 spacing, clock-net
  width, insertion delay and signal layers, and the hand-off checks:
  memory BIST of all ten macros on the final netlist (`bist-final`), the
  hand-off views against sign-off's port timing (`check-views`) and the
  generated IR and EM report ([doc/ir_em_report.rst](doc/ir_em_report.rst),
  made from signoff-5 on route-3). `make signoff` runs the command and all of them, the
  checks on the layout beside the command; `scripts/release_run.sh` runs
  `make signoff` in a clean clone of one commit with an empty build folder
  and the command's release run beside it.
- Complete sign-off runs of the whole design in all three modes:
  signoff-2 (route-1), signoff-3 (route-2), signoff-4 (route-2 with the
  ECO, longest DRC deck unfinished) and signoff-5 (route-3, one commit's
  make build), each with every miss listed.
- CI: lint, the unit bench and its bad case, the bench's bad case, the
  four-state simulation and its bad cases,
  the electromigration and TopMetal2 checks' bad cases, `signoff` lock,
  design, bench, coverage and mutants, the flow through placement, the
  floorplan and scan check with two bad cases, and `signoff`'s early run.

Open (each with its figure in [signoff/pending](signoff/pending)):

- A routed layout of this commit's flow, and its sign-off. route-3
  (signoff-5) predates the ECO stage's timing round and the macro clock
  buffers; a trial of the timing round on route-3's database passed
  sign-off's `slack` group, and a second trial with the SRAM pins buffered
  was stopped in detailed routing, unjudged
  ([runs/closure_third.rst](runs/closure_third.rst)).
- Hold on route-3: -0.147 ns at `u_rate1` `A_DIN[8]`, after the ECO's
  repair sped that path while it still timed the changed net with its old
  wire.
- Slew on route-3: five SRAM BIST input pins at the slow corner (worst
  `u_param2/A_BIST_DIN[0]`, 1.354 ns against 0.595, behind an
  `sg13g2_buf_8` on a long net); one at the typical and fast corners.
- Clock-net width: 1,606 pin-access pieces of the trunk nets at minimum
  width, because the detailed router tapers a non-default-rule wire where
  it meets a pin and the installed OpenROAD has no command to stop that;
  `make check-clock-width` fails on them.
- `u_pad_rx_clav` sees 10.25 pF, above its 10 pF table: its own 0.249 pF
  pin capacitance adds to the 10 pF board load, and every tri-state pad of
  the kit has tables that end at 10 pF.
- Sign-off's `top_layer` item counts the ports on their bond pads; the
  project's own signal-layer check stands in for it (a `tool:` row, tried
  again with signoff 1.6d in signoff-5).
- The kit's antenna deck made stricter (no credit for a diode that only a
  higher metal joins) marks four gate areas in two cells on route-3 at a
  ratio of 202.4 on Metal4 against 200 (15 gates up to 597 on route-2);
  `signoff help closing` allows up to 220 for that deck. Sign-off's
  antenna check passes them.
- `make signoff` has not yet run end to end from a clean checkout, and
  release 1.0 has not been made.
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
bad cases, `signoff run
signoff/abr_chip.toml --only lock,design,bench,coverage,mutants`, the
flow through placement (which stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply
pin), the floorplan and scan check with its two bad cases, and `signoff run
--early` on the placed database. CI took 20 minutes in a clean clone of
b5719ad, while an ECO trial shared the machine.

`make signoff` builds everything from a clean checkout to the GDS and the
hand-off views (`make views`: GDS, LEF, Liberty and SPEF at three corners,
netlist with and without physical cells, SDC of each mode, the monitor's
views; see [doc/integration.rst](doc/integration.rst)), runs `signoff run signoff/abr_chip.toml`, and every script
of [doc/signoff_scripts.rst](doc/signoff_scripts.rst): those that read
only the layout beside the command, those that read its results after it.
It takes hours and is not part of CI. `scripts/release_run.sh COMMIT
FOLDER` runs it in a clean clone with an empty build folder and starts
`signoff run signoff/abr_chip.toml --release` beside it.

Other targets: the flow stages `synth`, `floorplan`, `pdn`, `place`, `cts`,
`grt`, `route`, `eco`, `final`, `gds` (see
[doc/spec/floorplan.rst](doc/spec/floorplan.rst)), and `bench` (the testbench alone), `unit` and its bad case `unit-bad`,
`lint`, `xcheck`, `scan-shift`, `check-em`, `check-tm2`,
`check-clock-width`, `check-insertion`, and the hand-off checks
`bist-final` (memory BIST on the final netlist), `ir-em-report` (writes
[doc/ir_em_report.rst](doc/ir_em_report.rst)) and `check-views`, each with
a `-bad` case. Each flow stage saves its database
in `build/flow/` and reruns only when the content of its inputs changes.
