Activ fill spacing (AFil.b) and the kit's extra rules
=====================================================

Release 1.2's final GDS (run R9, commit e711e3a) broke the kit's rule AFil.b (least space between
Activ fill shapes, 0.42 um) at (940.655, 1953.918) um. The rule belongs to the kit's extra rules
(``sg13g2_maximal.drc``), which sign-off left out on this design (``[decks] extra_rules =
false``), so run R9 passed sign-off with it. This record follows run R10, which rebuilt the chip
and mended the fill.

Run R10
-------

``make limits`` at c5ecebc (whose flow and RTL are e711e3a's) in a new build folder, 8 threads,
from an empty folder (19:27 to 22:20), then ``make gds`` with the mended ``flow/chip_gds.py`` of
commit 1084668 (22:20 to 22:43). Every stage before the GDS stage has the inputs of run R9.

The old fill was drawn a second time on the same ``6_final.gds`` with ``flow/chip_gds.py`` of
c5ecebc, into a GDS outside the build folder, to compare the two fills on one routed layout.

Cause
-----

The Activ fill within 800 um of the keep-out is drawn with KLayout's ``fill_region`` without an
origin, so that it fits a grid to each free polygon (5 x 5, 5 x 2.4, 2.4 x 5 and 1.2 x 1.2 um boxes
0.5 um apart, for the density windows over the keep-out). ``fill_region`` then put boxes of more
than one grid into one polygon, and kept the step's 0.5 um only between boxes of one grid. In a
small test layout (400 x 400 um of random blockages, six seeds) this gave 0 to 3 pairs under
0.42 um per seed, the closest 0.182 um apart. With a fixed origin no pair came under 0.42 um.

KLayout space check of each fill layer of the whole chip (layer/22, merged with touching corners
kept apart, as the extra-rules deck reads fill), run R10's routed layout:

.. list-table::
   :header-rows: 1

   * - fill
     - old fill (c5ecebc)
     - new fill (1084668)
   * - Activ, pairs under 0.42 um
     - 1, at (940.305 to 941.005, 1953.745 to 1954.09) um, 0.345 um apart
     - 0
   * - Activ shapes, area
     - 48,082, 632,391 um2
     - 47,973, 632,171 um2
   * - GatPoly (0.8 um), Metal1 to Metal5 (0.42 um), pairs under the space
     - 0
     - 0

The old fill's one pair is the place given in the fault report, so run R10 repeats run R9's GDS
there.

Mend (commit 1084668)
---------------------

Each box of the Activ patterns near the keep-out is placed with 0.25 um around it (its placement
box), which no other placement box may overlap, so boxes of any grid stand at least 0.5 um apart.
The free area is grown by 0.25 um before these patterns, so that the boxes reach as far as
before. A box can then reach past the free area only into a blocked shape narrower than 0.5 um;
the blocked shapes are cells and SRAMs with 1.5 um around them, the seal ring's shapes with their
clearances and earlier fill with 0.42 um around it, all wider (run R10's GDS has no Activ
no-fill shapes, layers 1/23 and 1/24). The clearances of Activ fill to the cells' shapes (AFil.c, c1, d) are rules of the
kit's main deck, which sign-off runs. In the test layout: no pair under 0.42 um in six seeds, no fill
outside the free area, fill area within 1.5% of the old.

The kit's decks on the cut-out
------------------------------

``make drc-clip BOX="900 1915 980 1995"`` (``scripts/drc_clip.py``: the kit's ``run_drc.py``, main
deck and extra rules, density left out, on the flat cut-out with a 10 um halo, 3 threads, about
4 minutes each). Markers wholly inside the kit's SRAM beside the box (its own drawing, which
sign-off takes as a black box) and in the halo are listed apart and not counted.

- old fill: ``AFil.b: 1, first edge-pair: (940.545,1953.745;941.005,1953.745)|(940.765,1954.09;940.305,1954.09)``,
  ``FAIL (1 markers)``
- new fill: ``0 markers inside the box``, ``PASS``

Sign-off with the extra rules
-----------------------------

``signoff/kholm_ti.toml`` sets ``[decks] extra_rules = true`` (commit 1084668).

First recording run, 1 January
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` on run R10's database at 1084668 (``signoff run signoff/kholm_ti.toml -j 8
--record``, started 22:43), with ``signoff run --release -j 6`` on the same database from a second
checkout of 4700b64 beside it. Every check but ``drc`` passed, the same as in run R9 (lock,
design, size, structure, antenna, placement, crossings, equiv, grid, parasitics, electrical,
bench, slack, corners, routing, constrained, clocks, exceptions, sdc, coverage, macros, gatesim,
power, ir, rtl, mutants, lvs). In ``drc``, the main rules, density and the extra rules' parts 1, 2,
3 and 5 found 0 markers; parts 0 and 4 had not ended after about two hours when the session ended,
and the run with them.

The release run beside it (``signoff run --release -j 6``, second checkout of 4700b64, whose
sign-off configuration and flow are 1084668's) ended in SIGNOFF PASS with 30 checks, the record
check 17 of 17 against run R9's runs/signoff.csv among them. Its DRC ran the main rules, density
and the pad rules with no marker and noted "the kit's extra rules were not run: this is a release
of over 10,000 cells". Its figures equal run R9's: power 74.507 mW, clock 6.799 mW, hold +0.053 ns,
setup 0.000 ns, 46,524 cells, 715,685 um2, wire 3,521,309 um.

Second recording run, 2 January
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the same build folder (run R10's database; every stage's input stamp matches main at 2945a08,
so ``make gds`` keeps every stage), ``signoff run signoff/kholm_ti.toml -j 8 --record`` from
02:20. Its output was piped into a command that closed after 40 lines, so the run ended after its
last check without writing its verdict, ``report.json`` or runs/signoff.csv: this run is no
sign-off. Its checks up to ``slack`` printed PASS, as in the first run, and its DRC reports
(``build/signoff/kholm_ti/drc/*.lyrdb``, read with a count of their items) hold:

.. list-table::
   :header-rows: 1

   * - part
     - rules
     - markers
     - report written
   * - main deck, front end, back end, wells (tiled)
     - the kit's main rules
     - 0 (back end: the 1,124 Pad.fR markers inside the kit's I/O cells, which sign-off notes and
       does not count, as in run R9)
     - 03:32 to 03:43
   * - density
     - the kit's density rules
     - 0
     - 03:36
   * - extra rules, parts 1, 2, 3
     - LU.a, LU.d, LU.d1
     - 0
     - 03:21, 03:21, 03:55
   * - extra rules, part 5
     - Metal1 to Metal5 extra rules, M1Fil to M5Fil, TM1Fil, TM2Fil, slits
     - 0
     - 03:34
   * - extra rules, part 4
     - LU.c, LU.c1
     - 0
     - 04:43 (1 hour 40 minutes)
   * - extra rules, part 0
     - the front-end and fill rules: NWell, PWell:block, nBuLay, Activ, AFil.a, AFil.a1, AFil.b,
       AFil.i, TGO, GatPoly, GFil.a to GFil.j, pSD, nSD:block, salicide and the rest of the front
       end
     - 0
     - 05:11 (2 hours 8 minutes)

So no part of the kit's rules, the extra rules' fill rules among them, found a marker on the
mended GDS of the whole chip, AFil.b included. Sign-off's verdict is the third run's, below.

``make -k -f scripts/checks.mk checks`` (the own checks of ``make signoff``) on the same database
and this run's parasitics: clock tree, clock cells, hold buffers, TM2.bR, xprop (RTL and netlist),
scan shift and keep-out PASS, rc 0. The floorplan check on ``final.odb``: passed (utilization
53.8%, 46,524 cells, 715,685 um2; 8 chains of 510 to 511 flops; 585 spare cells, 78 flops).

Third recording run, 2 January
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/kholm_ti.toml -j 8 --record`` (the sign-off command of ``make signoff``) on
the same database, 05:12 to 07:45, its output to a file: ``SIGNOFF PASS kholm_ti: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record``, exit 0. ``drc``: 3 of 3 items passed in
9,168 s, the extra rules included; every part's report has 0 markers (part 0, the front-end and
fill rules with AFil.b, written 07:45; part 4 at 07:13); the 1,124 Pad.fR markers inside the kit's
I/O cells noted and not counted. The 15 figures it wrote to runs/signoff.csv equal run R9's, so the
file is unchanged: power 74.507 mW, power without the clock 67.708 mW, setup 0.000 ns, hold
+0.053 ns, 715,680 um2 of cells, wire 3.5213 m. Its ``rtl`` check noted 2 of 17,390 compare points
resting on 20,000 random cycles.

So the mended GDS of run R10's database, which main at 03a0e6f builds, passes sign-off with the
kit's extra rules, AFil.b among them. Release 1.2's GDS of e711e3a (run R9) still breaks AFil.b
at (940.655, 1953.918) um and is replaced by this one.
