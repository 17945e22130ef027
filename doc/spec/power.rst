Power grid
==========

The core is fed from six VDD and VSS pad pairs: two on the west side, two
on the south side, and one each on the north and east sides. The pads join a
core ring of TopMetal1 (north-south sides) and TopMetal2 (east-west sides).
TopMetal1 stripes run north to south and TopMetal2 stripes east to west
over the whole core, the monitor included. Metal5 straps cross the macros'
Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and are tied up to
TopMetal1. The standard-cell rows take their Metal1 rails up to TopMetal1.
The widths and pitches are set in ``flow/settings.tcl``.

Workload current
----------------

The grid is sized for the peak workload (all 2,048 connections active with
the line full, Nrm of 8, the receive port saturated with backward RM cells)
at 1.25 times its current, at the slow corner.

The sizing current comes from an estimate of the core's power by OpenROAD's
``report_power`` on a placed database without clock trees (commit
f6023e3), at the slow corner, with an activity of 0.15 on every net and
0.25 on the inputs. It gives 145 mW in the core (80 mW of flip-flops, 57 mW
of macros, 8 mW of other logic and clock) and 25 mW in the pads, which the
I/O supply carries. At 1.08 V the core then draws 134 mA, so the grid is
sized for 1.25 x 134 = 168 mA, and the sizes below keep a margin of at
least two for the clock trees and a higher activity. The power that
sign-off measures on the routed chip at the workload is well below this
estimate. :doc:`../ir_em_report` gives it with the run that measured it.

Limits
------

Electromigration allows 60% of the technology LEF's DC current density
(the derating for 20 years at 125 C), applied at 1.25 times the workload.
The LEF gives one average value a layer, which the SG13G2 Process
Specification (section 2.15) states for 11 years at 105 C. The kit gives no
activation energy or current exponent, so the 60% is taken as the
specification's figure and not recomputed from that basis.
Static drop may be 1.6% of the supply on each rail at the workload itself,
which is 2% at 1.25 times.

.. list-table::
   :header-rows: 1

   * - Layer
     - LEF limit
     - Allowed at 60%
     - Sheet resistance
   * - Metal1
     - 1 mA/um
     - 0.6 mA/um
     - 0.135 ohm
   * - Metal5
     - 2 mA/um
     - 1.2 mA/um
     - 0.103 ohm
   * - TopVia1
     - 1.4 mA a cut
     - 0.84 mA a cut
     - 
   * - TopMetal1
     - 15 mA/um
     - 9 mA/um
     - 0.021 ohm
   * - TopMetal2
     - 16 mA/um
     - 9.6 mA/um
     - 0.0145 ohm

Pad by pad
----------

Each pad pair feeds the part of the core nearest to it. Dividing the core
into four triangles from its centre, the west and south triangles are each
shared by two pairs and the north and east ones have one pair each, so the
north and east pads carry a quarter of the current, 42 mA at 1.25 times,
and the others an eighth, 21 mA. The east triangle also holds six of the
ten macros, which draw about 30% of the core's power, so the east pair is
taken at a third of the current, 56 mA.

.. list-table::
   :header-rows: 1

   * - Pad pair
     - Share
     - Current at 1.25 times
   * - ``vdd_w0``, ``vdd_w1`` (and their VSS)
     - 1/8 each
     - 21 mA each
   * - ``vdd_s0``, ``vdd_s1``
     - 1/8 each
     - 21 mA each
   * - ``vdd_n0``
     - 1/4
     - 42 mA
   * - ``vdd_e0``
     - 1/3
     - 56 mA

Widths
------

.. list-table::
   :header-rows: 1

   * - Part
     - Layer
     - Width (um)
     - Pitch or spacing (um)
   * - Ring, VDD and VSS
     - TopMetal1, TopMetal2
     - 20
     - 5 apart, 5 from the core
   * - Stripes
     - TopMetal1
     - 10
     - 120 pitch, VDD and VSS 50 apart
   * - Stripes
     - TopMetal2
     - 10
     - 120 pitch, VDD and VSS 50 apart
   * - Macro straps
     - Metal5
     - 4
     - 22.5 pitch
   * - Rails
     - Metal1
     - 0.44
     - every row

The ring beside a pad carries at most that pad's whole current if every
load lies to one side of it. For the east pair that is 56 mA, which needs
56 / 9 = 6.2 um of TopMetal1. The ring is 20 um wide on both layers, so that
it also carries the current around the monitor in the northeast corner,
where no stripe of the core reaches the east and north pads directly, and
keeps its own drop small: 1 mm of 20 um TopMetal1 is 1.05 ohm, and half the
east pair's current at the workload, 22 mA, drops 23 mV over it if it had to
flow the whole length, so the stripes must share the load.

With stripes every 120 um, about 18 stripes of each net cross the core on
each layer. A stripe carries the current of a band 120 um wide, at most
168 / 18 = 9.3 mA at 1.25 times, and needs 1.0 um of TopMetal1. The
stripes are 10 um wide, so a stripe fed from both ends drops
I x R / 8 = 7.4 mA x (0.021 x 2,139 / 10) / 8 = 4.2 mV at the workload, a
quarter of the 17 mV allowed. The kit's TM2.bR rule asks 5 um between
TopMetal2 lines wider than 5 um that run side by side for over 50 um. The
ring lines stand 5 um apart and the VDD and VSS stripes 50 um apart, so
both meet it.

The estimate gives a macro about 5.7 mW, 6.6 mA at 1.25 times. Its Metal5
straps every 22.5 um give each net about eight straps across its 191 um
height, each carrying under 1 mA against the 4.8 mA that a 4 um strap may
carry.

A Metal1 rail between two stripes of its net, 120 um apart, carries the
current of one row over that length, about 13 uA, and drops well under
0.1 mV. The rails end at the row ends and are not joined to the ring. A
joined rail end, between the last TopMetal1 stripe and the ring, runs in
parallel with the ring and the TopMetal2 stripes and carries ring current
past the electromigration limit.

Measurement
-----------

Sign-off's ``power`` and ``ir`` checks run on the routed chip with the peak
workload's activity. The activity is counted over the testbench's line-full
window only, from its ``window_start_ns`` to its ``window_end_ns`` figure of
the ``workload`` run, so that reset, table fill and warm-up do not dilute
it. The project's own electromigration script (``make check-em``) then reads
sign-off's segment currents and holds every supply wire and via to the
limits of the Limits section. :doc:`../ir_em_report` gives the results.
