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

The current layout, route-2, is built by this commit's flow with `make gds
views` and judged by one `signoff run signoff/abr_chip.toml -j 10 --record`
of every group in `func`, `shift` and `bist` at the slow, typical and fast
corners (signoff-3, run on commit ad18ed3), with the project's own checks
beside it. The last column gives the first layout, route-1 (flow of 1f97fe4),
and its complete run signoff-2 (SIGNOFF OPEN). The design is not signed off.
signoff-3 ended `SIGNOFF FAIL`, but no design check failed outside the pending list: `drc` (every deck clean, 0 markers) and `sdc` failed only on their pending rows, which nothing fails under any more and which the run read at its start (both rows are now removed), and `clocks` on a clock-pin slew miss that had no row then (now listed). A run of sdc, clocks, slack, electrical, antenna and routing with the updated list ended with open items only. Every miss stands with its figure in
[signoff/pending](signoff/pending). [runs/README.md](runs/README.md) has the
records, [runs/closure_first.rst](runs/closure_first.rst) the changes from
route-1 to route-2 and [runs/signoff_first.rst](runs/signoff_first.rst) the
first complete run.

| Target | Specification | route-2, signoff-3 | route-1, signoff-2 |
|---|---|---|---|
| Logic cells | about 31,000 | 31,111 with `TOKEN_DEPTH` 68 (synthesis) | same |
| Die | square, 80 pads, seal ring and fill | 2,900 um, 80 pads, kit seal ring, tiled and gap fill | same, tiled fill |
| Utilization | 52% at start | 54.2% placed, 57.7% routed | 57.1% routed |
| Setup and hold per mode and corner | met | see the table below | see the table below |
| Slew and capacitance, slow corner | Liberty limits | 282 pins over slew (worst 3.546 ns against 2.507), 37 over capacitance | 1,082 and 262 |
| Clock-pin slew, typical corner | at most 150 ps | 154.27 ps on 2 of 9,058 pins | 120.9 ps, met |
| Scan | six chains, balanced, lockup latches, no end on a synchronizer | 1,507 to 1,509 flops, 6 lockup latches; shift simulation passes on `final.v` | same |
| Insertion delay from each clock pad, slow corner | at most 3.5 ns | 2.621 ns core, 2.364 ns port, 1.200 ns spi | 3.068, 2.665, 2.191 ns |
| Clock nets, pad to last level above the leaves | twice minimum width | 776 trunk nets on the double-width rule; 31 narrow segments away from pins and 1,685 pin-access segments at minimum width | 859 nets; 24 and 1,672 |
| Global and detailed routing | no overflow, no violation | 0 overflow, 0 router violations; 48 antenna nets | 0, 0; 79 antenna nets |
| Static IR drop per rail at the workload | at most 1.6% | 0.55% VDD, 0.37% VSS | 0.55%, 0.31% |
| Supply electromigration at 1.25 times | 60% of the LEF limit | worst ratio 0.567 of the allowed current | 0.522 |
| TopMetal2 spacing beside wide lines | 5 um | closest 5.000 um, no marker | same |
| DRC | clean | 0 markers in every deck, density and extra rules included (bond pads' Pad.fR markers not counted) | density deck 15 markers; front-end, back-end, well and extra rules clean (bond pads' Pad.fR markers not counted) |
| LVS | clean | 27 of 27 items | 27 of 27 items |
| Release rate at the peak workload | at least 5.83 M/s | 5.8317 M/s (registers: 5.8308) | same |
| Testbench, gate-level simulation | all runs pass | RTL 9 of 9; synthesized and final netlists 18 of 18 from all starts | synthesized netlist failed from one random start |
| Line and branch coverage | 90% | 99.5%, 98.65% | 99.5%, 98.6% |
| Mutants caught (all, control) | 85%, 70% | 93.3%, 95% | same |
| Equivalence, RTL match, crossings, structure, SDC | pass | pass | SDC failed (port budgets) |
| Four-state simulation after reset | no unknown control output | passes on RTL and `final.v` | same |

Since signoff-3 the bench catches more mutants: 96.7% of all (29 of 30)
and 100% of the control mutants (20 of 20) in the CI run of commit 74d0f7c.

Setup WNS and TNS and worst hold (ns) per mode and corner, signoff-3:

| Mode | Slow: WNS, TNS, hold | Typical: WNS, hold | Fast: WNS, hold |
|---|---|---|---|
| `func` | -1.388, -9.046 (22 endpoints), +0.183 | +2.666, +0.034 | +4.131, -0.029 (12 endpoints, -0.144 in all) |
| `shift` | +4.421, 0, +0.183 | +6.168, +0.033 | +7.152, -0.029 |
| `bist` | -1.388, -9.046, +0.183 | +2.666, +0.034 | +4.131, -0.029 |

signoff-2 had -3.889 ns (TNS -661.9 ns over 595 endpoints) in `func` and
`bist` at the slow corner and -0.125 ns of hold at the fast corner.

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
- A complete sign-off run of the whole design in all three modes
  (signoff-2), with every miss listed, and a second one on the current
  layout (signoff-3).
- CI: lint, the unit bench and its bad case, the bench's bad case, the
  four-state simulation and its bad cases,
  the electromigration and TopMetal2 checks' bad cases, `signoff` lock,
  design, bench, coverage and mutants, the flow through placement, the
  floorplan and scan check with two bad cases, and `signoff`'s early run.

Open (each with its figure in [signoff/pending](signoff/pending)):

- Timing closure of the current layout: 22 setup endpoints at the slow
  corner (-1.388 ns, in `u_rate_engine` behind flops with heavy loads), 12
  hold endpoints at the SRAM pins (-0.029 ns), 282 slew and 37 capacitance
  pins, and 48 antenna nets on the routed wires (signoff-3). The flow now
  leads the SRAM clocks, moves sinks off trunk nets, repairs with margins
  after the trees and on global-route parasitics, and runs the ECO stage,
  but no layout built with all of it has been routed yet. route-3 is at
  global route ([runs/closure_second.rst](runs/closure_second.rst)).
- Clock-pin slew at the typical corner: 154.27 ps on 2 pins against 150 ps,
  new with the 300 um tree.
- 31 clock trunk segments away from pins and the pin-access pieces of the
  trunk nets are at minimum width.
- `u_pad_rx_clav` sees 10.25 pF, above its 10 pF table, with the 10 pF
  board load. Every tri-state pad of the kit has tables that end at 10 pF.
- Sign-off's `top_layer` item counts the ports on their bond pads; the
  project's own signal-layer check stands in for it (a `tool:` row).
- `make signoff` has not yet run end to end from a clean checkout. signoff-3
  ran the same steps on one build: the flow stages, `make gds views`, the
  command, and each own check.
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
--early` on the placed database. CI took 23 minutes in a clean clone of
b089345, while a sign-off run shared the machine.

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
