GDS assembly
============

The last stage of the flow turns the routed DEF into ``build/flow/final.gds``
with the top cell ``abr_chip``. It runs ``make gds`` in three steps: the kit's
seal ring is built to the die, ``flow/gds.py`` streams the DEF with the cell
layouts and adds the seal ring, and ``flow/fill.py`` adds metal and active
fill. Every added shape lies in ``abr_chip`` itself, in child cells named
``abr_chip_sealring`` and ``abr_chip_fill_<pass>``, because sign-off rejects
a wrapper cell above the design.

Streaming
---------

The DEF is read with the kit's LEF/DEF settings (``sg13g2.lyt``) and layer
map (``sg13g2.map``). The LEF files are given with absolute paths. KLayout
resolves a relative LEF path from the DEF's folder, and when it cannot find
the technology LEF it drops every via of that LEF with only a warning. The
stage therefore counts the vias of every routed net in the DEF and stops when
the GDS holds fewer of any kind.

Each placed master takes its layout from the files below. Nothing is copied
into the repository.

.. list-table::
   :header-rows: 1

   * - Cells
     - Layout
   * - Standard cells
     - ``sg13g2_stdcell.gds`` of the PDK
   * - I/O cells, corners and I/O fillers
     - ``sg13g2_io.gds`` of the PDK
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``, ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - the PDK's SRAM GDS files
   * - ``bondpad_70x70``
     - ``bondpad_70x70.gds`` beside the bond pad LEF of the OpenROAD platform
   * - ``pvt_monitor``
     - ``build/flow/pvt_monitor.gds``, drawn from ``views/pvt_monitor.lef``

Instance outlines are not written. The map file would put them on prBoundary
(189/0), and the density deck takes prBoundary for the die. The die itself is
drawn once on that layer instead.

Monitor view
------------

``pvt_monitor`` is a black box of the analog team. The stage draws its layout
cell from the LEF at every run: each pin rectangle on its metal (drawing and
pin purposes), a label with the pin name on every rectangle, and the 428 um
boundary on 189/4. It holds no obstruction and no device. The matching netlist
is ``views/pvt_monitor.cdl``, a subcircuit with the 26 pins and nothing
inside. For sign-off the macro entry needs both files:

.. code-block:: toml

   gds = "build/flow/pvt_monitor.gds"
   netlist = ["views/pvt_monitor.cdl"]

Seal ring
---------

The seal ring is the kit's ``sealring`` PCell, built by its
``sealring.py`` with the width and height taken from the DEF's die area. The
script subtracts its own 25 um edge box from each side, so the EdgeSeal
boundary (39/4) equals the die exactly and no offset is given. The stage
stops if the two differ.

.. list-table::
   :header-rows: 1

   * - Distance from the die edge
     - um
   * - Passivation ring
     - 25.0 to 29.2
   * - Seal ring metals and active, straight sides
     - 32.2 to 36.4
   * - Seal ring inner corner (45 degree cut)
     - 53.2
   * - Bond pad (``seal_ring_offset``)
     - 70.0

That leaves 33.6 um between the seal ring metal and the bond pads.

Fill
----

Fill is added in two kinds of pass, both in ``flow/fill.py``. A tile pass
lays a fixed grid of tiles over the area inside the seal ring, kept 6 um from
its inner edge (the kit asks 4.9 um between active and the seal ring). A tile
is kept only where it touches nothing blocked, and the kept tiles of a row are
written as one array. The routed wires leave little room for a tile in the
standard cell area, so a gap pass then fills the space between the wires on
Metal2 to Metal4 with polygons cut from the free space itself. Each pass keeps
its clearance from the fill of the passes before it.

.. list-table::
   :header-rows: 1

   * - Pass
     - Shape (um)
     - Pitch (um)
     - Clearance (um)
   * - Activ and GatPoly
     - 3.8 x 3.6 active, crossed by a 4.2 x 2.6 poly bar
     - 5.2 x 4.6
     - 1.2 from any cell outline
   * - Metal1
     - 2.6 x 2.6
     - 3.4 x 3.4
     - 0.6
   * - Metal1 in the rows
     - 2.0 x 2.0, centred between the rails
     - 2.6 x 3.78
     - 0.6
   * - Metal2
     - 3.0 x 3.0
     - 3.42 x 3.42
     - 1.0
   * - Metal3 to Metal5
     - 2.6 x 2.6
     - 3.4 x 3.4
     - 1.0
   * - TopMetal1 and TopMetal2
     - 6.0 x 6.0
     - 9.4 x 9.4
     - 3.4
   * - Gaps on Metal2, Metal3 and Metal4
     - polygons 1.0 to 5.0 wide
     - lanes of 0.45 every 5.45
     - 0.45

The poly bar overhangs the active square by 0.2 um at each end, which meets
the 0.18 um end cap that the kit asks when poly fill crosses active fill.
Active fill is kept from cell outlines and not from the drawn active alone,
because the wells, contacts and poly of a cell reach its edge and the kit
asks 1.0 um to 1.1 um from each. The standard cells leave Metal1 below its
35% minimum, and the first Metal1 pass finds no room inside the rows, so the
second pass follows the row grid and puts one tile between the rails of
every empty stretch of row. Metal2 tiles are denser than those of the upper
metals and stand 0.42 um apart, the least fill spacing, because the 800 um
window that holds the monitor, which has no Metal2 of its own, otherwise
falls under the 25% minimum. They keep 1.0 um from the wires, because a
tile squeezed in among the wires takes more room from the gap pass than it
fills. The density deck passed on this fill in signoff-18, on release-21's
GDS.

The gap pass works on the area that is at least 0.45 um from every drawn
shape, closed area and earlier fill of its layer. It cuts that area with
0.45 um lanes at a 5.45 um pitch, counted from the die origin so that every
cut lies on the 5 nm grid. The lanes first run across the routing direction
(rows on Metal2 and Metal4, columns on Metal3). Lanes along it cut only the
pieces that are still wider than 5.0 um, because a lane inside a routing
channel would leave two halves under the 1.0 um minimum width. An opening
with a 1.0 um square then removes every part narrower than that. The stage
drops any shape that still has a width, space or grid marker of its own.
These are the kit's fill rules that the passes are built to:

.. list-table::
   :header-rows: 1

   * - Rule
     - Value
   * - MFil.a1, least fill width
     - 1.0 um
   * - MFil.a2, largest fill width
     - 5.0 um
   * - MFil.b, fill to fill
     - 0.42 um
   * - MFil.c, fill to metal of the same layer
     - 0.42 um
   * - Mn.j and Mn.k, global density of Metal2 to Metal5
     - 35% to 60%
   * - MFil.h and MFil.k, any 800 um window of Metal1 to Metal5
     - 25% to 75%

No fill enters these areas, on any layer:

* the SRAMs, with their 10 um halo (``macro_halo``) closed to metal fill,
* ``pvt_monitor`` and a 3 um margin around it,
* the I/O cells, corners, I/O fillers and bond pads.

The monitor's margin is smaller than its 10 um placement halo, because its
keep-out ends at its own edge and the windows around it need the Metal2.
Active fill may enter the SRAM halos, since the windows between the two SRAM
strips come out just under the 25% local minimum of active without it.
The monitor is closed to TopMetal fill too, although its keep-out covers only
Metal1 to Metal5. Its supply pins are on TopMetal1 and the analog team's real
layout will replace the pin-only view, so fill there could not be checked
against it. The 0.18 mm2 left open is 2% of the die and moves neither
TopMetal density by more than about 1%.

Checks
------

You can run the kit's density deck alone on the result, as sign-off does,
with three or four threads:

.. code-block:: shell

   klayout -b -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc \
       -rd input=build/flow/final.gds -rd topcell=abr_chip -rd report=density.lyrdb \
       -rd run_mode=deep -rd threads=4 -rd log=density.log \
       -rd drc_json=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json \
       -rd drc_json_default=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json

The deck judges 800 um windows stepped by 400 um from the die's lower left
corner, with a last row and column that end on the die's upper and right
edges. On release-6's GDS a KLayout count of Metal2 and its fill (not the
deck) gives 25.365% in the deck's window from (2000, 2000) to (2800, 2800)
um, which holds the monitor, and 41.11% over the die. The records of the
fill on earlier layouts are ``runs/release_first.rst`` (gap fill) and
``runs/mends_1.3.rst`` (Metal2 spacing).
