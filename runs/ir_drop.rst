Static IR drop
==============

The sign-off of main's layout (commit abb0eac, ``make signoff``) measured a static drop of 2.33% on VDD and
2.90% on VSS, against the specification's 3%. Both runs below used the sign-off command's own check on a layout
built with the grid under test (``make gds``, then ``signoff run signoff/patch_evaluator.toml --only ir -j 4
--out build/signoff/ir``). The peak places come from the check's ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``.

Where the drop peaks
--------------------

Neither rail peaks at the east edge. Each peaks at a small macro whose nearest M7 strap of that rail is 7.5 to
9 um away, while the other rail has a strap right over the macro:

.. code-block:: text

   VDD  worst 14.66 mV (2.33%) at (218.5, 51.5)  u_output.u_fifo_bank3.u_ram
   VSS  worst 18.25 mV (2.90%) at (44.7, 81.0)   u_cache.u_tag_way0.u_ram

The tag macros (x 41.9 to 47.4 um) lie under the VDD strap at x = 47.16 um, and the nearest VSS straps are at
37.16 and 57.16 um. The east FIFO column (x 214.3 to 222.6 um) lies under the VSS strap at 217.16 um, and the
nearest VDD strap is at 227.16 um. That is why the rails differ. The column east of the last VSS strap peaks at
only 1.63%.

Along the path from the tag macro to its VSS strap, the check's ``VSS.current.csv`` and the kit's sheet
resistances give 10.2 mV on the M6 strap at y = 78.657 um (x 44.86 to 37.16 um, 1.1 to 1.4 mA), 5.5 mV on the
M7 strap from there down to its feed point at y = 70 um, and about 2.5 mV in the vias and the macro's own M5
and M4 straps. The M6 stretch, 0.288 um wide, carried more than half of the worst drop.

Trials
------

A twelfth VSS strap at the east edge (every M7 strap moved 3.648 um west, so that both rails fit twelve) brought
the east column of VSS down to 0.86% and VDD's peak at the FIFO down to 2.03%. VSS got worse, because its
nearest strap moved from 7.5 to 8.9 um from the tag macros.

The M6 straps were then widened from 0.288 um to 0.544 um, the widest width in the kit's width table, with the
M7 straps and feed points left as they were. The M6 strap share rises from 17.3% to 26.9% of the tracks, within
the 30% limit (``make flow-check``), and the M7 share stays at 7.0%.

.. list-table:: Static drop at SS, sign-off ``ir`` check
   :header-rows: 1

   * - Grid
     - VDD
     - VDD peak
     - VSS
     - VSS peak
   * - main (M6 0.288 um, VSS 11 M7 straps)
     - 2.33%
     - FIFO bank 3 (218.5, 51.5)
     - 2.90%
     - tag macro 0 (44.7, 81.0)
   * - twelfth VSS strap, M7 straps 3.648 um west
     - 2.03%
     - FIFO bank 3 (218.5, 51.5)
     - 2.97%
     - tag macro 0 (44.7, 81.0)
   * - M6 0.544 um, M7 as on main
     - 1.76%
     - FIFO bank 3 (218.5, 51.5)
     - 2.12%
     - tag macro 0 (44.7, 81.0)

With the wider straps the drop on the M6 stretch from the tag macro falls from 10.2 to 5.5 mV and the M7 part
stays at 5.1 mV. The peaks stay where they were, 0.88% below the limit on VSS and 1.24% on VDD. The M7 straps
and the 161 feed points are unchanged, so ``signoff/feed_points.toml``, written again by
``scripts/feed_points.py`` from the new final DEF, is the same file.

The layouts of both trials have the ordered bus pins, so their placement differs from main's. The wider M6
straps left the route clean (0 router violations) with a worst setup slack of +31.6 ps at SS in the final
timing report and 494,658 um of detailed-route wire.

Other checks
------------

The sign-off command's ``grid``, ``routing``, ``lvs`` and ``drc`` checks then passed on the layout with the wider
straps (``--only drc,lvs,routing,grid -j 4``). The DRC deck ran on 72 of the die's 360 windows, and 47,167
markers fell in the 13 rules that stock blocks also break, against 36,762 in the sign-off of main's layout. The
other checks, timing, power and equivalence among them, have not run on this grid.
