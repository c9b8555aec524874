Static IR drop of the compact outline
=====================================

Release 3.0 keeps release 1.1's grid on the smaller die: M6 straps of 0.544 um, M7 straps of each rail on a 20 um
pitch with VSS 10 um from VDD, and feed points every 20 um in y (77 VDD and 70 VSS against 1.1's 84 and 77). The
figures below come from the whole sign-off run of ``signoff/patch_evaluator_compact.toml`` on candidate (b)'s
layout built at commit aa633a6 (run 42), which ended in SIGNOFF PASS. Its ``ir`` check solves each rail at the slow corner's
0.63 V with the workload's power (91.69 mW). The limit is 3%, 18.9 mV.

.. code-block:: text

   drop/VDD  2.5013 % (at most 3), 15.8 mV at u_cache.u_tag_way1.u_ram (56.323, 44.304)
   drop/VSS  2.5517 % (at most 3), 16.1 mV at u_cache.u_tag_way0.u_ram (44.659, 44.304)

   VDD  Worstcase IR drop: 1.58e-02 V   Percentage drop  : 2.50 %   Average IR drop  : 1.98e-03 V
   VSS  Worstcase IR drop: 1.61e-02 V   Percentage drop  : 2.55 %   Average IR drop  : 2.01e-03 V

Both rails pass, with 3.1 mV (VDD) and 2.8 mV (VSS) to spare. VSS is at the plan's estimate of about 2.6%, and VDD
is 0.3 points above its estimate of about 2.2%.

Where the drop peaks
--------------------

.. image:: compact_ir_vdd.png

.. image:: compact_ir_vss.png

Each rail peaks at a tag macro, which the solver takes as one node at its centre. The two tag macros now stand
side by side in x (centres at x = 44.66 and 56.32 um), where 1.1 had them one above the other at x = 44.66 um.
Way 0 is 7.50 um from its VSS strap, as in 1.1, and peaks on VSS. Way 1 is 0.84 um from a VSS strap but 9.16 um
from the nearest VDD strap, and peaks on VDD. That is why VDD no longer peaks at FIFO bank 3 as in 1.1. The hottest
row cells of both rails stand between the two tags (x = 50.3 um, y = 41 to 42 um), at 1.73% and 1.78%.

.. list-table:: Largest drop of 3.0 by kind of node (mV)
   :header-rows: 1

   * - Rail
     - Tag macros (way 0, way 1)
     - FIFO macros
     - Store banks
     - Row cells west of x = 142 um
     - Row cells east of x = 142 um
   * - VDD
     - 13.2, 15.8
     - 8.1 to 12.8 (bank 0 worst)
     - up to 7.0 (bank 6)
     - 10.9 at (50.3, 40.8)
     - 9.6 at (187.1, 81.3)
   * - VSS
     - 16.1, 12.5
     - up to 9.0 (bank 2)
     - up to 8.3 (bank 0)
     - 11.2 at (50.3, 42.1)
     - 9.6 at (184.2, 75.1)

The east part, where the plan expected about 40% more current for each feed pitch, is not the hot spot. Its
worst row cells, clock-tree buffers beside the FIFO macros, see 1.52% on either rail.

Tag macros and the VSS straps
-----------------------------

Review case 29 asks that each tag macro stand within about 8 um of a VSS strap. ``make compact-strap-distance``
(``scripts/strap_distance.py``) measures each macro's centre against the nearest M7 strap of each rail in the
final DEF and fails when a tag macro is farther than 8 um from VSS:

.. code-block:: text

   u_cache.u_tag_way0.u_ram       44.66   44.48  VDD   47.16  2.50  VSS   37.16  7.50
   u_cache.u_tag_way1.u_ram       56.32   44.48  VDD   47.16  9.16  VSS   57.16  0.84
   strap_distance: PASS 2 of 2 macros matching u_cache.u_tag_way* within 8 um of a VSS strap

With ``--max-distance 4`` the same DEF fails (exit 1, way 0 at 7.50 um). On release 1.1's final DEF (run 45) both
tag macros stand at 2.50 um from VDD and 7.50 um from VSS.

Release 1.1 and release 3.0
---------------------------

.. list-table:: Static drop and grid
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 19)
     - Release 3.0
   * - Drop on VDD
     - 1.76%, 11.1 mV at FIFO bank 3
     - 2.50%, 15.8 mV at tag way 1
   * - Drop on VSS
     - 2.12%, 13.3 mV at tag way 0
     - 2.55%, 16.1 mV at tag way 0
   * - Power on the workload at SS
     - 91.54 mW
     - 91.69 mW
   * - M7 straps, VDD / VSS
     - 12 / 11
     - 11 / 10
   * - Feed points, VDD / VSS
     - 84 / 77
     - 77 / 70
   * - Strap share, M6 / M7
     - 26.9% / 7.0%
     - 26.2% / 7.0%
   * - Tag way 0 to VSS strap, way 1 to VDD strap
     - 7.50 um, 2.50 um
     - 7.50 um, 9.16 um

The strap shares are from ``make compact-flow-check`` at commit aa633a6 (``scripts/strap_share.tcl`` on the grid
database):

.. code-block:: text

   strap_share: M6  2017 tracks,   48 straps, strap share 26.2% (limit 30%)
   strap_share: M7  3282 tracks,   21 straps, strap share 7.0% (limit 30%)

VSS rose by 2.8 mV at the same distance from its strap. This is more than the 9% fewer feed points alone
explains, and the cause was not traced along the grid as it was for 1.0. A later step can keep both tag macros
within about 7 um of both rails by shifting the pair 2.5 um west, where the band has room (centres 42.16 and 53.82 um: 5.0 um from each
rail for way 0, 3.3 um from VSS and 6.7 um from VDD for way 1), before reinforcing M7 or M5.

On the layout of run 47
-----------------------

Run 47 (commit f03bd0c) rebuilt the layout from the pin stage with the macros and the grid where they were. Its
whole sign-off read 2.51% on VDD (15.8 mV at ``u_cache.u_tag_way1.u_ram``) and 2.56% on VSS (16.1 mV at
``u_cache.u_tag_way0.u_ram``), 0.01 points above run 42 on each rail. ``make compact-strap-distance`` on its final
DEF gave the same distances and ``PASS 2 of 2 macros matching u_cache.u_tag_way* within 8 um of a VSS strap``.
``make compact-maps`` draws its drop maps into ``build/compact/pictures``; the maps committed here stay those of
run 42.

Figures and what was not run
----------------------------

The maps were made at commit 654b458 with ``make -k compact-maps IR_DIR=build/signoff/patch_evaluator_compact/ir
MAP_SOURCE="release 3.0 at aa633a6"``, which reads the sign-off run's ``VDD.voltage.csv`` and
``VSS.voltage.csv``, and copied to ``runs/compact_ir_vdd.png`` and ``runs/compact_ir_vss.png``. The target itself
fails, because ``scripts/unit_extent.py`` expects two store rows and stops on the north row. The drop by kind of
node was read from the same two files.

Release 1.1's maps were not made again, and its figures are those of its sign-off run 19. No grid change was
tried on 3.0, and the sign-off run's electromigration figures (largest branch current 3.95 mA on VDD and 5.67 mA
on VSS) were not compared with 1.1's.
