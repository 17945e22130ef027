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

Release 1.0 as routed (commit 38fb1be, release build; drawn by
`flow/picture.py` from its `final.def`), 2,900 um square: rate and
parameter macros in the west and east strips, the calendar macros at the
top of the east strip, the monitor in the northeast corner, and the logic
(red) around the central band.

## Release 1.1, in progress

Release 1.0 (commit 38fb1be) is the current release; its figures fill the
tables below. Release 1.1 is not yet made. Its changes are on main:

- Spare cells: 31 clusters of 20 cells (flip-flops, inverters, buffers,
  NAND, NOR, AND, OR, XOR, XNOR, mux, AND-OR-invert gates and a clock
  buffer, in the proportions of the synthesized netlist), 620 logic cells
  or 2.0% of the logic, 806 with their tie cells, placed after global
  placement where the logic is densest and fixed there. The gates are
  `dont_touch`; the spare flip-flops are on `core_clk` and on the scan
  chains. `make check-spares` checks them on the final database
  ([doc/spec/floorplan.rst](doc/spec/floorplan.rst), Spare cells;
  picture: [runs/spares.png](runs/spares.png)).
- Power, static drop and supply currents come from the bench's line-full
  window (527,783 to 1,262,563 ns of the `workload` run) instead of the
  whole run (`[power]` in `signoff/abr_chip.toml`). On the release 1.0
  layout the window gives 55.02 mW, 0.560% drop on VDD and an
  electromigration ratio of 0.584 (run pw-1), against 53.46 mW, 0.550%
  and 0.568 over the whole run.
- The ECO stage legalizes resized cells that antenna repair had fixed in
  place, which stopped the first release run of 1.1 (release-3), and runs
  a second timing round while the first leaves a miss (9fcba7c).
- The clock-width stage holds the clock nets in the router's view at
  their true size. Held as before, every shape stood half a wire width
  longer at both ends, and the router spent its last passes on 62 markers
  that it could not clear (runs hx-1 to hx-4). On the 1.1 build the stage
  took 36 minutes, against 105 on release 1.0's (release-3c).
- The release script runs the command's release run after `make signoff`
  instead of beside it, and gives the minutes of each stage.
- Corrections: the electromigration margin (the ratio's bar is 1.0, see
  below), the IR and EM report's stamp path, and the reason that the
  clock-width stage gives for its DEF sessions.

The 1.1 layout exists but is not signed off. The first clean release run
(release-3, a clean clone of 1c63a05 running `make signoff` alone) built
synthesis to detailed routing in 94 minutes and stopped in the ECO stage
on a placement check. The same build, checked out at 9fcba7c, went on
from the ECO stage to the GDS and the views (release-3c): ECO 193 minutes
(a repair round of 115 and two timing rounds), clock-width stage 36,
final database, GDS and views 13; 336 minutes for the flow in all, so a
clean `make signoff` of this build is over the 300 minutes allowed, by
the ECO stage. The ECO stage's own extraction ended at setup -0.043 ns
and hold +0.031 ns; the final stage's timing gave +0.369 ns and +0.035
ns. The build holds 1,341 hold buffers (release 1.0: 1,890) and 806 spare
cells, and 0.9% more standard-cell area.

Its sign-off (signoff 1.6d, run signoff-11a) was stopped before the kit's
rule decks had ended, after 24 groups had passed, LVS and timing among
them (setup +0.125 ns and hold +0.072 ns, the worst over every mode and corner; release
1.0: +0.305 and +0.076), and `electrical` and `routing` were open on the
two standing rows only. Power on the line-full window was 55.60 mW, with
a static drop of 0.55% on VDD and 0.39% on VSS. Memory BIST passed on all ten
macros of the 1.1 netlist. `check-spares` failed: the clock-width
stage's DEF sessions had dropped `dont_touch` from 713 spare cells, and
the check judged one spare flop's clock by its net's name. Both are
mended in f6d962e. The same build's clock-width stage ran again with the
fix (release-3d, 41 minutes): the layout and netlist came out identical,
and `check-spares` and its two bad cases passed on the new final
database. No sign-off has run on it yet.

Record: [runs/release_1.1.rst](runs/release_1.1.rst).

## Targets and results

Figures of release 1.0: signoff-10 and the own checks of the release
build's `make signoff` (commit 38fb1be).

| Target | Specification | Release 1.0 (38fb1be), signoff-10 |
|---|---|---|
| Logic cells | about 31,000 | 31,111 with `TOKEN_DEPTH` 68 (synthesis) |
| Die | square, 80 pads, seal ring and fill, at most 8,410,000 um2 | 2,900 um (8,410,000 um2), 80 pads, kit seal ring, tiled and gap fill |
| Utilization | 52% at start | 54.2% placed |
| Setup per mode and corner | met | met, worst +0.302 ns (`func`, `bist`, slow) |
| Hold per mode and corner | met | met, worst +0.075 ns (fast) |
| Slew and capacitance, slow corner | Liberty limits | `rx_clav` pad only, 10.25 pF against its 10 pF table; no slew miss |
| Clock-pin slew, typical corner | at most 150 ps | 72.2 ps worst (`spi_miso_core`), 0 of 9,058 pins over |
| Scan | six chains, balanced, lockup latches, no end on a synchronizer | 1,507 to 1,509 flops, 6 lockup latches; shift simulation passes on `final.v` |
| Insertion delay from each clock pad, slow corner | at most 3.5 ns | 2.898 ns core, 2.475 ns port, 1.268 ns spi (`check-insertion`) |
| Clock nets, pad to last level above the leaves | twice minimum width | every piece of the 782 trunk nets, the pad pins included (0 narrow of 9,224 segments, `check-clock-width`) |
| Global and detailed routing | no overflow, no violation | 0 overflow; sign-off's `routing`: no marker (open on the `top_layer` `tool:` row only); 0 antenna nets |
| Static IR drop per rail at the workload | at most 1.6% | 0.550% VDD, 0.376% VSS |
| Supply electromigration at 1.25 times | 60% of the LEF limit | worst ratio 0.568 of the allowed current (VSS Metal1 at (1621.86, 1311.37) um), `make check-em` |
| TopMetal2 spacing beside wide lines | 5 um | closest 5.000 um, no marker (`check-tm2`) |
| DRC | clean | every deck without a marker (965 Pad.fR markers where the bond pads meet their I/O cells lie inside black boxes and are not counted) |
| LVS | clean | 27 of 27 items |
| Release rate at the peak workload | at least 5.83 M/s | 5.8317 M/s (registers: 5.8308) |
| Testbench, gate-level simulation | all runs pass | bench 14 of 14 items; synthesized and final netlists 18 of 18 |
| Line and branch coverage | 90% | 99.5%, 98.65% |
| Mutants caught (all, control) | 85%, 70% | 96.7%, 100% (survivor 12, see below) |
| Equivalence, RTL match, crossings, structure, SDC | pass | pass |
| Memory BIST on the final netlist | every macro's march passes | all ten macros on the release `final.v`, 2,560 writes and reads each over 512 of 512 words, no error; `BIST_RESULT` 0x00010000 (`bist-final`) |
| Four-state simulation after reset | no unknown control output | passes on the RTL and on `final.v` |
| Power at the workload, slow corner | | 53.46 mW (pads 4.36 mW) |

Worst setup and hold slack (ns) per mode and corner, signoff-10:

| Mode | Slow: setup, hold | Typical: setup, hold | Fast: setup, hold |
|---|---|---|---|
| `func` | +0.302, +0.288 | +3.491, +0.153 | +4.125, +0.075 |
| `shift` | +4.173, +0.289 | +6.040, +0.153 | +7.083, +0.075 |
| `bist` | +0.302, +0.288 | +3.491, +0.153 | +4.125, +0.075 |

From the IR and EM report ([doc/ir_em_report.rst](doc/ir_em_report.rst),
generated by `make ir-em-report` from signoff-10 on the release build of
38fb1be): the
peak workload (the bench's `workload` run: all 2,048 connections active
with the line full, Nrm of 8, the receive port saturated with backward RM
cells) takes 53.46 mW at the slow corner (1.08 V, 125 C), 49.10 mW of it
on the core grid, 45.5 mA on each of VDD and VSS. At 1.25 times that load
the static drop is 0.688% on VDD and 0.470% on VSS against 2%, and the
worst electromigration ratio against 60% of the technology LEF's DC limit
is 0.568 (VSS, Metal1). The report names commit 38fb1be from the build's
stamp.

## What is done and what is open

Release 1.0 (commit 38fb1be) is made and recorded
([runs/release_1.0.rst](runs/release_1.0.rst)). It is not signed off: the
sign-off command's verdict on it is SIGNOFF OPEN, and its release run
ended SIGNOFF FAIL on the open rows below. Every other check of the
command and every own check passed on the release build.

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
  ([runs/closure_third.rst](runs/closure_third.rst)). On the release build
  it took setup from -0.750 to +0.091 ns and hold from -0.133 to +0.036 ns
  in its own extraction, and left no pin over a limit but the pads.
- The clock-width stage (`make widen`, `flow/widen.tcl`): the router's
  tapered pin access of the 782 double-width clock nets drawn at the
  rule's width, the pieces on pad pins on the pin's Metal3 shape, the nets
  that the wider pieces meet rerouted with the clock nets held and given
  diodes where they break an antenna ratio, judged as sign-off's routing
  check draws the clock nets ([runs/clock_width.rst](runs/clock_width.rst)).
  On the release build it left no piece narrow, no routing marker and no
  antenna net.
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
  made from signoff-10 on the release build). `make signoff` runs the
  command and all of them, the checks on the layout beside the command;
  `scripts/release_run.sh` runs `make signoff` in a clean clone of one
  commit with an empty build folder, then the command's release run on
  the same build.
- The hand-off views of the release build (`make views`): GDS with seal
  ring and fill, LEF abstract, Liberty and SPEF at three corners, netlist
  with and without physical cells, SDC of each mode and the monitor's
  views ([doc/integration.rst](doc/integration.rst)).
- Complete sign-off runs of the whole design in all three modes, from
  signoff-2 to signoff-10, each with every miss listed in `runs/`.
- CI: lint, the unit bench and its bad case, the bench's bad case, the
  four-state simulation and its bad cases,
  the electromigration and TopMetal2 checks' bad cases, the clock-width
  stage's marker count on a bad report, `signoff` lock, design, bench,
  coverage and mutants, the flow through placement, the floorplan and scan
  check with two bad cases, and `signoff`'s early run.

Open:

- Release 1.1 is not yet made: its layout is built to the GDS
  (release-3c, and release-3d with the spares' `dont_touch` kept), but a
  complete sign-off, its release run, the electromigration, view and IR
  and EM report checks on it and the stricter antenna look are still to
  come
  (see above and [runs/release_1.1.rst](runs/release_1.1.rst)). The flow
  alone took 336 minutes on this machine, more than the 300 that a
  rebuild within one working session allows; the ECO stage (193) is now
  its largest part.

Open rows (each with its figure in [signoff/pending](signoff/pending)):

- `u_pad_rx_clav` sees 10.25 pF, above its 10 pF table, in every mode and
  corner (signoff-10): its own 0.25 pF pin capacitance adds to the 10 pF
  board load, and every tri-state pad of the kit has tables that end at
  10 pF. No honest fix was found in the kit: the load is the board's and
  the pin is the pad's.
- Sign-off's `top_layer` item counts the 60 signal ports on their bond
  pads (TopMetal2) as nets above Metal5, though no signal wire is there; a
  `tool:` row. It was tried again with signoff 1.6d on 2026-12-26 (run
  tl-2) and in signoff-10, and failed the same way. The project's own
  signal-layer check (`make check-signal-layers`) stands in for it and
  passes.

Weaknesses written down, not open rows:

- The hand-off Liberty views are written from the functional SDC, which
  gives every input `set_driving_cell sg13g2_buf_4`. OpenROAD's
  `write_timing_model` counts a port's driving cell into the arcs that
  start there (`signoff help closing` gives 25 ps on a block's clock
  port), so the views' arcs from the inputs may carry that buffer's delay
  where an integrator applies the board's own driver. Not measured here
  and not changed yet: `check-views` compares the views with sign-off's
  timing, which reads the same SDC.
- The ECO stage leaves most of its work to the router: on the 1.1 build
  its repair round took 115 minutes (30 router passes), and its hold
  repair, judged by estimate, put slow `sg13g2_buf_1` chains on a
  broadcast net that two more timing rounds had to mend.
- The kit's antenna deck made stricter (no credit for a diode that only a
  higher metal joins, `signoff help closing`): six gate areas of three
  nets at cumulative ratios of 200.07 to 200.53 on the release 1.0 GDS
  (antenna-strict-4, 97 minutes), the worst at (1709.82, 896.62) um with
  183.6 of it on Metal2; the same six on every GDS since the first
  release run (220 may stand, 200 is the limit).
- Sign-off's mutant group counts one survivor, an inverted BIST write
  enable of `CAL_HEAD`. Its effect never reaches the chip's pins, and the
  top-level bench may not look inside the design. The unit bench catches
  it at the macro's BIST pins (`make unit-bad`), see
  [doc/verification.rst](doc/verification.rst).
- The worst electromigration ratio of release 1.0 is 0.568 (0.584 on the
  line-full window, pw-1) against the check's bar of 1.0: `make check-em`
  divides 1.25 times each segment's current by 60% of its LEF limit, so
  the worst supply wire, a Metal1 rail under the central band, carries 34%
  (35%) of its LEF limit at 1.25 times the peak workload, where 60% is
  allowed. Earlier versions of this README gave the bar as
  0.6, which was wrong.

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
its commit message.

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
--early` on the placed database. CI took about 25 minutes in a clean
clone of 1c63a05 with an empty HOME, beside the first stages of a release
run.

`make signoff` builds everything from a clean checkout to the GDS and the
hand-off views (`make views`: GDS, LEF, Liberty and SPEF at three corners,
netlist with and without physical cells, SDC of each mode, the monitor's
views; see [doc/integration.rst](doc/integration.rst)), runs `signoff run signoff/abr_chip.toml`, and every script
of [doc/signoff_scripts.rst](doc/signoff_scripts.rst): those that read
only the layout beside the command, those that read its results after it.
It takes hours and is not part of CI: from a clean clone of 38fb1be
(release 1.0) the flow took 270 minutes, 105 of them in the clock-width
stage, and sign-off with the own checks 124 minutes more, beside the
command's release run. `scripts/release_run.sh COMMIT
FOLDER` runs it in a clean clone with an empty build folder, then
`signoff run signoff/abr_chip.toml --release` on the same build, and
gives the minutes of each stage.

Other targets: the flow stages `synth`, `floorplan`, `pdn`, `place`, `cts`,
`grt`, `route`, `eco`, `widen` (the clock-width stage), `final`, `gds` (see
[doc/spec/floorplan.rst](doc/spec/floorplan.rst)), and `bench` (the testbench alone), `unit` and its bad case `unit-bad`,
`lint`, `xcheck`, `scan-shift`, `check-em`, `check-tm2`,
`check-clock-width`, `check-insertion`, `check-spares`, `spares-picture`
(the spare cells over the placed layout), `route-picture` (the layout
picture from `final.def`), and the hand-off checks
`bist-final` (memory BIST on the final netlist), `ir-em-report` (writes
[doc/ir_em_report.rst](doc/ir_em_report.rst)) and `check-views`, each with
a `-bad` case. Each flow stage saves its database
in `build/flow/` and reruns only when the content of its inputs changes.
