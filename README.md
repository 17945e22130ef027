# abr_chip: ATM ABR rate controller and cell scheduler

`abr_chip` applies the ATM Forum TM 4.0 source rules to 2,048 ABR
connections and tells a line card's segmentation device which connection
may send next. Backward RM cells and queue-count messages come in on a
16-bit UTOPIA Level 2 slave port; forward RM cells and schedule tokens go out
on a UTOPIA Level 2 master port. A calendar of 1,024 slots releases one
connection every 20 cycles of the 116.64 MHz core clock, 5.832 M cells/s.
The host uses SPI. The chip is IHP SG13G2, one flat level with 80 pads and
ten SRAM macros, and about 31,000 logic cells.

![Placed chip](runs/place.png)

The placed chip (place-12), 2,900 um square: rate and parameter macros in the west and
east strips, the calendar macros at the top of the east strip, the monitor
in the northeast corner and the logic (blue) in the central band.

## Targets and results

Figures come from commit 1f97fe4, built with `make final gds` and judged by
one `signoff run signoff/abr_chip.toml` of every group in `func`, `shift`
and `bist` at the slow, typical and fast corners (signoff-1), with the
project's own checks beside it; earlier stages name their run.
[runs/README.md](runs/README.md) has the records and
[runs/signoff_first.rst](runs/signoff_first.rst) the sign-off run. The
design is not signed off. Every check of the run ended except `drc`, one
deck of whose extra rules was still running after 75 minutes when the
session had to end, so the run has no verdict line; every miss stands with
its figure in [signoff/pending](signoff/pending).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Logic cells | about 31,000 | 31,111 with `TOKEN_DEPTH` 68 | synthesis |
| Die | square, 80 pads, seal ring and fill | 2,900 um, 80 pads, kit seal ring, tiled fill | signoff-1 |
| Utilization | 52% at start | 52% at floorplan, 53.9% placed | place-12 |
| Setup and hold per mode and corner (WNS / TNS / worst hold, ns) | met | see the table below | signoff-1 |
| Slew, capacitance, fanout | Liberty limits | 1,082 pins over slew, 262 over capacitance at the slow corner | signoff-1 |
| Scan | six chains, balanced, lockup latches, no end on a synchronizer | 1,507 to 1,509 flops, 6 lockup latches; shift simulation passes on `final.v` | place-12, scan shift |
| Insertion delay from each clock pad, slow corner | at most 3.5 ns | 3.068 ns core, 2.665 ns port, 2.191 ns spi, every mode | check-insertion |
| Clock nets, pad to last level above the leaves | twice minimum width | 859 trunk nets on the double-width rule; 24 narrow segments away from pins and 1,672 pin-access segments at minimum width | check-clock-width |
| Global and detailed routing | no overflow, no violation | 0 overflow, 0 router violations; 79 antenna nets | grt-3, route-1 |
| Static IR drop per rail at the workload | at most 1.6% | 0.55% VDD, 0.31% VSS | signoff-1 |
| Supply electromigration at 1.25 times | 60% of the LEF limit | worst ratio 0.522 of the allowed current | check-em |
| TopMetal2 spacing beside wide lines | 5 um | closest 5.000 um, no marker | check-tm2 |
| DRC, LVS | clean | DRC: front-end, back-end and well rules clean apart from the bond pads' Pad.fR markers, which sign-off does not count; 15 density markers; one deck of the extra rules had not finished when the session ended. LVS clean (27 of 27 items) | signoff-1 |
| Release rate at the peak workload | at least 5.83 M/s | 5.8317 M/s (registers: 5.8308) | signoff-1 bench |
| Testbench, gate-level simulation | all runs pass | RTL 9 of 9; final netlist 9 of 9 from all starts; synthesized netlist fails from one random start | signoff-1 |
| Line and branch coverage | 90% | 99.5%, 98.6% | signoff-1 |
| Mutants caught (all, control) | 85%, 70% | 93.3%, 95% | signoff-1 |
| Equivalence, RTL match, crossings, structure | pass | pass | signoff-1 |
| Four-state simulation after reset | no unknown control output | passes on RTL and `final.v` | xcheck |

| Mode | Slow: WNS, TNS, hold | Typical: WNS, hold | Fast: WNS, hold |
|---|---|---|---|
| `func` | -3.889, -661.9 (595 endpoints), +0.001 | +1.571, -0.076 (7 endpoints) | +4.134, -0.125 (55 endpoints, -2.32 in all) |
| `shift` | +3.877, 0, +0.001 | +5.874, -0.076 | +6.997, -0.125 |
| `bist` | -3.889, -661.9, +0.001 | +1.571, -0.076 | +4.134, -0.125 |

The `func` and `bist` figures include an output setup miss of -0.474 ns on
`spi_miso` at the slow corner. The hold misses lie at the address and data
pins of the SRAM `u_param3`.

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
- Constraints for the three modes in `sdc/`, and the flow in `flow/`:
  floorplan, pad ring, power grid, scan with six balanced chains and lockup
  latches, placement, clock trees with double-width trunk nets, macro-pin
  diodes, global routing, antenna repair, fill cells, detailed routing, the
  final views, and the GDS with seal ring and tiled fill
  ([doc/spec/gds.rst](doc/spec/gds.rst)).
- The project's own sign-off scripts, each with a bad case
  ([doc/signoff_scripts.rst](doc/signoff_scripts.rst)): scan shift,
  four-state simulation, electromigration, TopMetal2 spacing, clock-net
  width and insertion delay. `make signoff` runs the command and all of
  them.
- CI: lint, the unit bench, the four-state simulation and its bad cases,
  the electromigration and TopMetal2 checks' bad cases, `signoff` lock,
  design, bench, coverage and mutants, the flow through placement, the
  floorplan and scan check with two bad cases, and `signoff`'s early run.

Open (each with its figure in [signoff/pending](signoff/pending)):

- Timing closure on the routed database: setup, slew and capacitance
  misses from long routed nets, hold at the SRAM pins, antenna repair on
  the routed wires. The ECO stage (`flow/eco.tcl`) is written but stopped
  in its first trial, so it is not part of the build yet
  ([runs/signoff_first.rst](runs/signoff_first.rst)).
- The SDC sets the pad ports' budgets from the mean clock arrival; sign-off
  wants them against the clock at the pin.
- The synthesized netlist fails gate-level simulation from one random
  start, for a reason not found yet.
- 24 clock trunk segments and the pin-access pieces of the trunk nets are at
  minimum width.
- `u_pad_rx_clav` sees 10.25 pF, above its 10 pF table, with the 10 pF
  board load.
- Sign-off's `top_layer` item counts the ports on their bond pads; the
  project's own signal-layer check stands in for it (a `tool:` row).
- The fill misses the kit's density rules for Metal2 to Metal4 on the routed
  design (15 markers of the density deck).
- `make signoff` has not yet run end to end from a clean checkout. signoff-1
  ran the same steps as separate make calls on one build: `make final gds`,
  the command, then `views` and each own check.
- Three mutants survive: a swapped BIST write and read enable of
  `CAL_HEAD`, which the march cannot show; the monitor model's conversion
  time, which SPI is too slow to see; and a lost fill write when a
  queue-count message meets a fill in the same bank, which the bench reads
  back on only two of 848 words.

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

It lints the RTL, runs the unit bench, the four-state simulation and its
bad cases, the electromigration and TopMetal2 checks' bad cases, `signoff
run signoff/abr_chip.toml --only lock,design,bench,coverage,mutants`, the
flow through placement (which stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply
pin), the floorplan and scan check with its two bad cases, and `signoff run
--early` on the placed database. CI took 19 minutes in a clean clone of
3e1e115.

`make signoff` builds everything from a clean checkout to the GDS and the
hand-off views (`make views`: GDS, LEF, Liberty at three corners, netlist,
SPEF, SDC), runs `signoff run signoff/abr_chip.toml`, and then every script
of [doc/signoff_scripts.rst](doc/signoff_scripts.rst). It takes hours and
is not part of CI.

Other targets: the flow stages `synth`, `floorplan`, `pdn`, `place`, `cts`,
`grt`, `route`, `final`, `gds`, the ECO trial `eco` (not part of the build,
see [doc/spec/floorplan.rst](doc/spec/floorplan.rst)), and `bench` (the testbench alone), `unit`,
`lint`, `xcheck`, `scan-shift`, `check-em`, `check-tm2`,
`check-clock-width`, `check-insertion`. Each flow stage saves its database
in `build/flow/` and reruns only when the content of its inputs changes.
