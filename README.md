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

The routed chip (route-2), 2,900 um square: rate and parameter macros in the
west and east strips, the calendar macros at the top of the east strip, the
monitor in the northeast corner, and the logic (red) around the central
band.

## Targets and results

The newest sign-off run, signoff-4, judged route-2 with the ECO stage run
on its routed database (eco-6): one `signoff run signoff/abr_chip.toml -j
8 --record` of every group in `func`, `shift` and `bist` at the slow,
typical and fast corners, on the GDS that `make gds views` made from eco-6,
with the project's own checks beside it. Its layout is not one commit's
make build: route-2 came from the flow of eb43f05 and eco-6 from the ECO
stage of 968149b (this commit's ECO stage, apart from its thread count and
the placement of its margin settings). It read the pending list of
signoff-3, so `slack` and `antenna` failed only on rows that nothing failed
under any more, which are now removed. Its DRC decks had all finished
without a marker except the longest (the extra rules of `extra0`), which
was still running when this commit was made, so its verdict is not
recorded here. The design is not signed off. The last column gives route-2 and its complete run signoff-3 (SIGNOFF
FAIL on two stale rows and a clock-pin slew miss, commit ad18ed3). The flow
of this commit has been run through global route only (route-3, -0.818 ns
of setup before the ECO). Every miss stands with its figure in
[signoff/pending](signoff/pending). [runs/README.md](runs/README.md) has the
records, [runs/closure_second.rst](runs/closure_second.rst) this round of
closure and [runs/eco_stage.rst](runs/eco_stage.rst) the ECO stage.

| Target | Specification | route-2 with eco-6, signoff-4 | route-2, signoff-3 |
|---|---|---|---|
| Logic cells | about 31,000 | 31,111 with `TOKEN_DEPTH` 68 (synthesis) | same |
| Die | square, 80 pads, seal ring and fill, at most 8,410,000 um2 | 2,900 um (8,410,000 um2), 80 pads, kit seal ring, tiled and gap fill | same |
| Utilization | 52% at start | 54.2% placed | 54.2% placed, 57.7% routed |
| Setup and hold per mode and corner | met | met, see the table below | see the table below |
| Slew and capacitance, slow corner | Liberty limits | 114 pins over slew (worst `u_rate2/A_BIST_EN` 2.438 ns against 1), 30 over capacitance | 282 (worst 3.546 ns against 2.507) and 37 |
| Clock-pin slew, typical corner | at most 150 ps | 227.84 ps on 2 of 9,058 pins | 154.27 ps on 2 pins |
| Scan | six chains, balanced, lockup latches, no end on a synchronizer | 1,507 to 1,509 flops, 6 lockup latches; shift simulation passes on eco-6's `final.v` | same |
| Insertion delay from each clock pad, slow corner | at most 3.5 ns | 2.585 ns core, 2.366 ns port, 1.249 ns spi | 2.621, 2.364, 1.200 ns |
| Clock nets, pad to last level above the leaves | twice minimum width | 24 narrow segments away from pins and 1,815 pin-access segments at minimum width | 31 and 1,685 |
| Global and detailed routing | no overflow, no violation | 0 overflow, 0 router violations, 0 antenna nets | 0, 0; 48 antenna nets |
| Static IR drop per rail at the workload | at most 1.6% | 0.55% VDD, 0.37% VSS | same |
| Supply electromigration at 1.25 times | 60% of the LEF limit | worst ratio 0.565 of the allowed current | 0.567 |
| TopMetal2 spacing beside wide lines | 5 um | closest 5.000 um, no marker | same |
| DRC | clean | front-end, back-end, wells, density and five of six extra decks with 0 markers (bond pads' Pad.fR markers not counted); `extra0` still running at this commit | 0 markers in every deck (bond pads' Pad.fR markers not counted) |
| LVS | clean | 27 of 27 items | 27 of 27 items |
| Release rate at the peak workload | at least 5.83 M/s | 5.8317 M/s (registers: 5.8308) | same |
| Testbench, gate-level simulation | all runs pass | RTL 9 of 9; synthesized and final netlists 18 of 18 | same |
| Line and branch coverage | 90% | 99.5%, 98.65% (2,002 of 2,012 lines, 803 of 814 branches) | 99.5%, 98.65% |
| Mutants caught (all, control) | 85%, 70% | 96.7%, 100% (29 of 30, 20 of 20) | 93.3%, 95% |
| Equivalence, RTL match, crossings, structure, SDC | pass | pass | pass |
| Memory BIST on the final netlist | every macro's march passes | all ten macros, 2,560 writes and reads each over 512 words | all ten (route-2) |
| Four-state simulation after reset | no unknown control output | passes on RTL and eco-6's `final.v` | passes on RTL and `final.v` |

Worst setup and hold slack (ns) per mode and corner, signoff-4:

| Mode | Slow: setup, hold | Typical: setup, hold | Fast: setup, hold |
|---|---|---|---|
| `func` | +0.001, +0.276 | +3.378, +0.144 | +4.133, +0.021 |
| `shift` | +4.411, +0.277 | +6.162, +0.144 | +7.149, +0.021 |
| `bist` | +0.001, +0.276 | +3.378, +0.144 | +4.133, +0.021 |

signoff-3 had -1.388 ns of setup (TNS -9.046 ns over 22 endpoints) in
`func` and `bist` at the slow corner and -0.029 ns of hold at the fast
corner (12 endpoints).

## RTL freeze

The RTL is frozen at commit 79fc520, the last commit that changed `rtl/` or
the file list of `design.json`. The runs since then (the bench with its
coverage and mutants, the four-state simulation, the crossings, structure
and equivalence checks on the placed database, and the scan shift
simulation) called for no RTL change. Any later change to `rtl/` needs a
reason from a sign-off report, a review finding or a failing test, named in
its commit message.

## What is done and what is open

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
  with double-width trunk nets and the SPI output flop clocked from its pad,
  macro-pin diodes, global routing, antenna repair, fill cells, detailed
  routing, the final views, and the GDS with seal ring and fill that meets
  the kit's density rules ([doc/spec/floorplan.rst](doc/spec/floorplan.rst),
  [doc/spec/gds.rst](doc/spec/gds.rst)).
- The ECO stage on the routed database (`make eco`, part of the build
  since this commit): extraction in a session of its own, repair on it,
  the changed nets routed again among the standing wires, and antenna
  rounds. On route-2 it ended with 0 router violations and 0 antenna nets,
  and setup went from -1.514 to -0.136 ns on its own extraction
  ([runs/eco_stage.rst](runs/eco_stage.rst)).
- The project's own sign-off scripts, each with a bad case
  ([doc/signoff_scripts.rst](doc/signoff_scripts.rst)): scan shift,
  four-state simulation, electromigration, TopMetal2 spacing, clock-net
  width, insertion delay and signal layers, and the hand-off checks:
  memory BIST of all ten macros on the final netlist (`bist-final`), the
  hand-off views against sign-off's port timing (`check-views`) and the
  generated IR and EM report ([doc/ir_em_report.rst](doc/ir_em_report.rst),
  made from signoff-3). `make signoff` runs the command and all of them.
- Complete sign-off runs of the whole design in all three modes:
  signoff-2 (route-1) and signoff-3 (route-2), each with every miss
  listed, and signoff-4 (route-2 with the ECO), whose longest DRC deck
  had not finished at this commit.
- CI: lint, the unit bench and its bad case, the bench's bad case, the
  four-state simulation and its bad cases,
  the electromigration and TopMetal2 checks' bad cases, `signoff` lock,
  design, bench, coverage and mutants, the flow through placement, the
  floorplan and scan check with two bad cases, and `signoff`'s early run.

Open (each with its figure in [signoff/pending](signoff/pending)):

- A layout of this commit's flow. Setup and hold are met on route-2 with
  the ECO (signoff-4), but that layout is not one commit's make build. The
  flow of this commit (SRAM clock lead, sinks off trunk nets, tree-stage
  margins, chains of rebuffers removed, Metal3 derated 0.25) has reached
  global route (route-3, -0.818 ns setup before the ECO, 0 overflow); its
  detailed route, ECO and sign-off are the next runs. Repair on
  global-route parasitics was tried and left out (it diverged), see
  [runs/closure_second.rst](runs/closure_second.rst).
- Slew and capacitance: 114 and 30 pins at the slow corner on signoff-4,
  mostly the BIST enables and the read data nets between the central band
  and the macros.
- Clock-pin slew at the typical corner: 227.84 ps on 2 pins against 150 ps
  (flops that route-2's tree builder hung on a trunk net; the flow now
  moves such sinks to leaf buffers).
- Clock-net width: 24 trunk segments away from pins and 1,815 pin-access
  pieces of the trunk nets are at minimum width.
- `u_pad_rx_clav` sees 10.25 pF, above its 10 pF table: its own 0.249 pF
  pin capacitance adds to the 10 pF board load, and every tri-state pad of
  the kit has tables that end at 10 pF.
- Sign-off's `top_layer` item counts the ports on their bond pads; the
  project's own signal-layer check stands in for it (a `tool:` row, tried
  again with signoff 1.6d in signoff-4).
- The kit's antenna deck made stricter (no credit for a diode that only a
  higher metal joins) marks 15 gates over the ratio at macro inputs on
  route-2, worst 597 against 200. Sign-off's antenna check passes them.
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
--early` on the placed database. CI took 27 minutes in a clean clone of
62c7d70, while a sign-off run shared the machine.

`make signoff` builds everything from a clean checkout to the GDS and the
hand-off views (`make views`: GDS, LEF, Liberty and SPEF at three corners,
netlist with and without physical cells, SDC of each mode, the monitor's
views; see [doc/integration.rst](doc/integration.rst)), runs `signoff run signoff/abr_chip.toml`, and then every script
of [doc/signoff_scripts.rst](doc/signoff_scripts.rst). It takes hours and
is not part of CI.

Other targets: the flow stages `synth`, `floorplan`, `pdn`, `place`, `cts`,
`grt`, `route`, `eco`, `final`, `gds` (see
[doc/spec/floorplan.rst](doc/spec/floorplan.rst)), and `bench` (the testbench alone), `unit` and its bad case `unit-bad`,
`lint`, `xcheck`, `scan-shift`, `check-em`, `check-tm2`,
`check-clock-width`, `check-insertion`, and the hand-off checks
`bist-final` (memory BIST on the final netlist), `ir-em-report` (writes
[doc/ir_em_report.rst](doc/ir_em_report.rst)) and `check-views`, each with
a `-bad` case. Each flow stage saves its database
in `build/flow/` and reruns only when the content of its inputs changes.
