Release notes, patch evaluator
==============================

Releases 1.2, 2.2 and 3.2 are delivered. Releases 1.0 to 3.1 keep the two faults that these three mend and are no
longer built, signed off or handed off; their notes below stay as they were written at their release.

Releases 1.2 and 2.2
--------------------

Release 1.2 is release 1.1's function with the two faults that release 3.2 mended, laid out anew on the
requirements' outline. Release 2.2 is the 1.0 GHz grade of the same RTL, laid out anew on the same outline. Both
keep release 1.1's outline, signal pins and feed points, so either drops into 1.1's place. Every mask is new. They
have no CONTROL bit 1, which reads as 0, and list every triangle counter-clockwise.

What the releases change
~~~~~~~~~~~~~~~~~~~~~~~~

- While the triangle port stalls with the triangle queue full, vertex n + 128 is no longer presented before a
  triangle that refers to vertex n and still waits in the walker, and the block no longer stops there.
- A core reset first sampled at edge K holds ``patch_in_ready``, ``vtx_out_valid`` and ``tri_out_valid`` low from
  edge K + 2. The first beat after the reset is still taken at edge E + 3.

For the top level
~~~~~~~~~~~~~~~~~

Take every view of ``build/handoff_outline/`` (release 1.2) or ``build/handoff_1ghz/`` (release 2.2) in place of
release 1.1's or 2.1's. Pins and feed points are release 1.1's (``make outline-drop-in``), and the grade's abstract
equals 1.2's in outline, pins, obstructions and feed points (``make ghz-abstract-compare``). Shift patterns of
earlier releases do not apply, because the chains are new. The worst setup paths of the three gated port signals
now start at the core reset synchronizer. The integration notes of each release give the tables.

Known weaknesses
~~~~~~~~~~~~~~~~

- Global routing ends with 82 (1.2) and 33 (2.2) gcell edges over derated capacity, where the plan asks for none.
  The detailed router routes them with no violation.
- In release 2.2 the flow's extraction reads one path of the setup unit's FMA about 88 ps slower than sign-off,
  and the ECO stage repaired it with four threshold-voltage swaps that sign-off does not need. The cause was not
  traced.

Figures
~~~~~~~

.. list-table:: Releases 1.2 and 2.2 at sign-off (run 61) against releases 1.1 (run 19) and 2.1 (run 36)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Release 2.1
     - Release 2.2
   * - Setup at SS, functional / shift
     - +44.2 / +384.4 ps
     - +49.1 / +391.4 ps
     - +24.9 / +298.8 ps
     - +46.0 / +247.9 ps
   * - Hold at FF / SS
     - +4.2 / +24.8 ps
     - +6.6 / +28.5 ps
     - +6.9 / +27.4 ps
     - +8.0 / +22.8 ps
   * - Insertion delay / skew at SS (own clock report)
     - 287.5 / 76.1 ps
     - 287.1 / 66.1 ps
     - 282.4 / 40.2 ps
     - 276.4 / 65.6 ps
   * - Static drop, VDD / VSS
     - 1.76% / 2.12%
     - 1.75% / 2.11%
     - 1.91% / 2.33%
     - 1.89% / 2.30%
   * - SLVT share
     - 2.21%
     - 2.66%
     - 3.98%
     - 4.17%
   * - Synthesized / placed cells
     - 59,318 / 66,916
     - 59,301 / 65,287
     - 59,053 / 65,850
     - 58,888 / 65,041
   * - Coverage, lines / branches
     - 99.67% / 99.59%
     - 99.74% / 99.64%
     - 99.67% / 99.59%
     - 99.74% / 99.64%
   * - Mutants caught, all / control
     - 93.3% / 100%
     - 93.3% / 100%
     - 93.3% / 100%
     - 93.3% / 100%
   * - Power on the workload at SS
     - 91.5 mW
     - 91.6 mW
     - 98.1 mW
     - 98.1 mW

Both sign-off runs ended SIGNOFF PASS with 28 checks, and every own check of ``make outline-checks`` and ``make
ghz-checks`` passed on the same layouts (``runs/release_1_2.rst``).

Release 3.2
-----------

Release 3.2 is the function of release 3.1, CONTROL bit 1 included, with two faults of the RTL mended, laid out
anew on the compact outline with the settings of release 3.1's base and its spare cell groups. Every mask is new.
Outline, ports, pins apart from the scan pins, pin order, feed points, clocks, constraint files and macros are
release 3.1's, so its abstract takes the place of 3.1's.

What the release changes
~~~~~~~~~~~~~~~~~~~~~~~~

- While the triangle port stalls with the triangle queue full, vertex n + 128 is no longer presented before a
  triangle that refers to vertex n and still waits in the walker. In releases 1.0 to 3.1 such a stall could
  present it early, after which the block stopped until a core reset.
- A core reset first sampled at edge K now holds ``patch_in_ready``, ``vtx_out_valid`` and ``tri_out_valid`` low
  from edge K + 2, as the interface specification states. In releases 1.0 to 3.1 they fell one edge later, so a
  beat, vertex or triangle could still be transferred at edge K + 2. The release timing is unchanged.

For the top level
~~~~~~~~~~~~~~~~~

Take every view of ``build/handoff_respin/`` in place of release 3.1's. The abstract matches 3.1's base in
outline, ports, layers, edges and order (``make respin-abstract-compare``), and only the scan pins follow the new
chains. Shift patterns of release 3.1 do not apply. The integration notes of release 3.2 give the tables.

Known weaknesses
~~~~~~~~~~~~~~~~

- Global routing ends with 47 gcell edges over derated capacity (55 tracks), where the plan asks for none. The
  detailed router routes them with no violation.
- The netlist is 5.5 um2 smaller than the one that release 3.0's outline was derived from, so the starting
  utilization on the kept outline is 59.98%.

Figures
~~~~~~~

.. list-table:: Release 3.2 at sign-off (run 59) against release 3.1's revision (run 54)
   :header-rows: 1

   * - Figure
     - Release 3.1, revision
     - Release 3.2
   * - Setup at SS, functional / shift
     - +52.6 / +414.0 ps
     - +22.6 / +455.5 ps
   * - Hold at FF / SS
     - +5.3 / +28.5 ps
     - +3.6 / +25.2 ps
   * - Insertion delay / skew at SS (own clock report)
     - 288.3 / 68.9 ps
     - 268.9 / 63.8 ps
   * - Static drop, VDD / VSS
     - 2.50% / 2.55%
     - 2.50% / 2.56%
   * - Spare groups / cells, farthest row point
     - 60 / 780, 19.99 um
     - 60 / 780, 19.96 um
   * - Synthesized / placed cells
     - 59,318 / 67,184
     - 59,200 / 66,426
   * - Coverage, lines / branches
     - 99.67% / 99.60%
     - 99.74% / 99.65%
   * - Mutants caught, all / control
     - 93.3% / 100%
     - 93.3% / 100%
   * - Power on the workload at SS
     - 91.8 mW
     - 91.6 mW

The sign-off run of release 3.2 ended SIGNOFF PASS with 28 checks, and every own check of ``make respin-checks``
passed on the same layout. Release 3.2 is commit 1c22045: ``make signoff`` with ``--release`` from a fresh clone of
it (run 60) ended with exit 0, with SIGNOFF PASS for all six configurations and the same figures.

Release 3.1
-----------

Release 3.1 is two layouts of release 3.0's compact outline. The base is release 1.1's netlist laid out anew with
60 groups of spare cells over the rows, and it is the database for the base-layer tape-out. The revision adds one
change of function to the base with M1 to M4 and V1 to V3 alone, so a metal-only revision of a taped-out base
carries it. Outline, ports, pins, pin order, clocks, constraint files and macros are release 3.0's.

What the revision changes
~~~~~~~~~~~~~~~~~~~~~~~~~

CONTROL bit 1, ``clockwise``, is a new core-side bit, read and written like bit 0 and cleared by the core reset
alone. When it is 1, every triangle word is loaded into ``tri_out_data`` with its second and third vertex slots
(bits 13:7 and 20:14) exchanged, so the triangle is listed clockwise in (u, v) and keeps its first vertex. A word
that waits on the port never changes. The specification states which triangles take a write made while triangles
flow. Releases 1.0 to 3.0 and the base read the bit as 0 and ignore a write of it.

For the top level
~~~~~~~~~~~~~~~~~

The base's abstract, pins and feed points are release 3.0's; only the scan pins follow the base's chains. The
revision keeps the base's abstract, SDC files and technology files, and swaps the Liberty views, netlist, SPEF and
GDS. Its masks differ from the base's in M1, M2, M3, M4, V1, V2 and V3 only (``make metal-eco-masks``). The
integration notes of release 3.1 give the tables and what a top level has to do.

Known weaknesses
~~~~~~~~~~~~~~~~

- The base ends global routing with 24 gcell edges one track over derated capacity (3.0: 58 tracks), where the
  plan asks for none. The detailed router routes them with no violation.
- In the base the triangle port register stands on the east edge 85 um south of its pins, after the cap that
  thinned the constant buffer's band.
- The revision's ``tri_out_ready`` margin at SS falls from +242.3 ps to +50.0 ps, because five bits whose data
  nets reach M5 take their exchange after their hold gate.

Figures
~~~~~~~

.. list-table:: Release 3.1 at sign-off (runs 53 and 54)
   :header-rows: 1

   * - Figure
     - Base
     - Revision
   * - Setup at SS, functional / shift
     - +52.6 / +416.7 ps
     - +52.6 / +414.0 ps
   * - Hold at FF / SS
     - +5.3 / +28.5 ps
     - +5.3 / +28.5 ps
   * - Insertion delay / skew at SS
     - 288.3 / 68.9 ps
     - 288.3 / 68.9 ps
   * - Static drop, VDD / VSS
     - 2.50% / 2.55%
     - 2.50% / 2.55%
   * - Spare groups / cells / area
     - 60 / 780 / 84.0 um2
     - 41 spares used, 83 nets routed
   * - Starting utilization
     - 60.31% (60.00% without spares)
     - the base's
   * - Power on the workload at SS
     - 91.8 mW
     - 91.8 mW, with the bit set

The run records Release 3.1's base, Metal-only change of release 3.1 and Winding control tests give the runs. The release run
is split over two fresh clones (run 55 for 3.0 and the base, run 57 for the rest; the change: SIGNOFF PASS, 30 checks), as the
run record Release 3.1: the release run and CI says.

Release 3.0
-----------

Release 3.0 is release 1.1 on a smaller outline. Its sources are release 1.1's, with no patch of their own, laid
out anew at 900 MHz on the outline that a 60% starting utilization gives: 214.380 x 133.380 um, 28,594 um2
against 35,227 um2, so each block saves 6,633 um2. The function, the constraint files, the macros and the ports
are those of release 1.1, and so are the vertex and triangle streams.

Release 3.0 departs from the requirements only in the starting utilization (60% against 48%) and in the outline,
pin positions and feed points that follow from it. Every other target holds. Release 1.1 stays the signed-off
release on the requirements' outline, so a top level built for 1.1 can't take 3.0 in its place without taking
3.0's abstract.

What changes for the top level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port names, directions, layers, edges and bit order are those of release 1.1. The outline, the pin positions
and the feed points are new:

.. list-table:: Outline, release 1.1 and release 3.0
   :header-rows: 1

   * - Figure
     - 1.1
     - 3.0
   * - Die
     - 237.222 x 148.500 um
     - 214.380 x 133.380 um
   * - Die area
     - 35,227 um2
     - 28,594 um2 (limit 28,600 um2)
   * - Core
     - 232.902 x 144.180 um
     - 210.060 x 129.060 um
   * - Starting utilization
     - 48.00%
     - 60.00%
   * - Feed points, VDD / VSS
     - 84 / 77
     - 77 / 70

The eight store banks stand in one row along the north edge, and the ring pins lie on the north edge east of
them. The specification (The compact outline) derives the outline and gives the floorplan, the pin
positions and the feed points.

Building it
~~~~~~~~~~~

You build the layout and the hand-off views with::

    make compact-gds
    make compact-handoff

and sign it off with::

    signoff run signoff/patch_evaluator_compact.toml

``make compact-TARGET`` runs any target of the first layout on the compact outline, in ``build/compact``.

What you get
~~~~~~~~~~~~

``make compact-handoff`` writes release 3.0's own views into ``build/handoff_compact/``: GDS, LEF abstract,
Liberty models per corner, netlist, SPEF and SDC, with the same checks as the hand-off of release 1.0. The
integration notes of release 3.0 (``doc/integration_compact.rst``) give its clock arrivals, port timing,
``scan_en`` delay and power, and its pin table (``doc/pin_table_compact.rst``) gives the place of every pin.
``make compact-abstract-compare`` compares the abstract with release 1.1's, lists the differences in outline, pin
positions and feed points, and shows that the port names, directions, layers, edges and bit order are the same.
``make compact-trial`` builds the top-level trial at 900 MHz from release 3.0's views.

What is signed off
~~~~~~~~~~~~~~~~~~

The layout of commit f03bd0c (final DEF ``40c6482d``) keeps ``ring_node_id`` in release 1.1's bit order and
repairs ``scan_en``'s own paths with it free. Its whole sign-off with ``--record`` (run 47) gave SIGNOFF PASS with
28 checks, the testbench, gate-level simulation, coverage and mutants among them. ``make compact-checks`` (14
checks), ``make compact-abstract-compare``, ``make compact-reports`` and ``make compact-trial`` passed on the same
layout. The release commit is 59be00c. ``make signoff SIGNOFF_OPTIONS=--release`` from a fresh clone of it, with
an empty build folder and HOME (run 49), rebuilt the final DEFs of releases 1.0, 1.1 and 2.1 byte for byte and
3.0's as in run 47, and gave SIGNOFF PASS for all four configurations, with every own check and both abstract
comparisons passing.

.. list-table:: Main figures, release 3.0 (run 47)
   :header-rows: 1

   * - Figure
     - Limit
     - 3.0
   * - Setup slack at SS, functional / shift
     - >= 0
     - +34.9 ps / +446.9 ps
   * - Hold slack at FF / SS, both modes
     - >= 0
     - +3.0 ps / +26.0 ps
   * - Clock insertion delay / skew at SS
     - 350 ps / 80 ps
     - 277.4 ps / 46.3 ps
   * - Static IR drop, VDD / VSS
     - 3%
     - 2.51% / 2.56%
   * - Die area
     - 28,600 um2
     - 28,594 um2

What is open for 3.0
~~~~~~~~~~~~~~~~~~~~

- Hold at FF is +3.0 ps, so a top level that times the block flat should check it again.
- The static drop peaks at the tag macros (2.51% on VDD at way 1, 2.56% on VSS at way 0).
- The chosen floorplan ends global routing with gcell edges one track over their derated capacity (69 on run 42's
  layout, 58 on run 47's), all with free real tracks, where review case 27 asks for none. No third floorplan was
  tried.
- The records of the static drop, the headroom and the candidates read the layout of run 42 (commit aa633a6),
  before the pin order and the ``scan_en`` repair of run 47.
- The clock tree stage's repair of ``scan_en`` with it free was taken back by the repair itself, and only the
  route stage's repair held.
- ``make compact-maps`` stops in ``scripts/unit_extent.py``, which expects two store rows.
- Everything listed below as not run for 1.1 holds for 3.0 too.

Release 2.1
-----------

Release 2.1 replaces release 2.0 in the chip's 1.0 GHz grade. It has release 1.1's function and RTL, byte for
byte, on a layout that differs from 2.0's only by the ECO stage's hold repair, and it is signed off. The outline,
pins, straps and feed points are those of 1.1 and 2.0, so a top level built for either takes 2.1 in its place.

What changed
~~~~~~~~~~~~

- The testbench yields once after each 5 ns core release of run ``reset_core`` before it waits on the ring clock,
  so that the sign-off command's simulator delivers every clock edge at 1.000 ns, and every run fails on a
  missing clock edge (run record Ring access unanswered at the 1.0 ns core clock).
- Two case sets test the specification's exceptions for shared edges: ``quad_triangle`` (76 quad edges against
  triangle edges, in run ``mixed``) and ``nonfinite_edges`` (infinite, NaN and overflowing control points in both
  patch types, review case 18's rows among them, in run ``wide``). Every vertex is compared with the model bit
  for bit, corners on a quad edge against a triangle edge must match, and every NaN at the port must be 7fc00000
  (run record Non-finite points and quad edges against triangle edges). ``eco/shared_edge.patch`` was written
  again for these additions, with release 1.1's RTL unchanged.
- The grade's ECO stage times the routed database as sign-off does, and the path records read the parasitics
  before the constraints, so the grade's own timing agrees with sign-off within 0.8 ps on the same parasitics
  (run record Timing agreement between the flow, the path records and sign-off).
- The grade has its own scan shift constraints, with the reset pins' bound and the bound between the clocks at
  1,000 ps.
- ``make eco-equiv-registers`` and ``make ghz-equiv-registers-final`` prove every register bit of the final
  netlist against the RTL, the compare points that the sign-off ``rtl`` check leaves to random runs among them
  (run record Compare points of the rtl check).

What is signed off
~~~~~~~~~~~~~~~~~~

The grade's layout was built again from the same sources (run 35). Synthesis, placement, the clock tree and the
route came out as in 2.0, and the ECO stage repaired hold on 259 nets (final DEF 6232a4e9). Its whole sign-off
with ``--record`` (run 36) gave SIGNOFF PASS with 28 checks, the testbench, gate-level simulation, coverage and
mutants among them. The release commit is 519234c. ``make signoff SIGNOFF_OPTIONS=--release`` from a fresh clone
of it, with an empty build folder and HOME (run 37, 77 minutes), rebuilt the final DEFs of 1.0, 1.1 and 2.1 byte
for byte, gave SIGNOFF PASS for all three configurations on the new testbench, and passed every own check and the
abstract comparison with 1.1.

.. list-table:: Main figures, release 2.0 (run 30) and release 2.1 (run 36)
   :header-rows: 1

   * - Figure
     - Limit
     - 2.0
     - 2.1
   * - Setup slack at SS, functional / shift
     - >= 0
     - +24.9 ps / +409.8 ps (shift bound 1,111 ps)
     - +24.9 ps / +298.8 ps (shift bound 1,000 ps)
   * - Hold slack at FF / SS, both modes
     - >= 0
     - +6.1 ps / +27.4 ps
     - +6.9 ps / +27.4 ps
   * - Static IR drop, VDD / VSS
     - 3%
     - 1.91% / 2.33%
     - 1.91% / 2.33%
   * - Coverage, lines / branches
     - 90%
     - not measured
     - 99.67% / 99.59%
   * - Mutants caught, all / control
     - 85% / 70%
     - not measured
     - 93.3% / 100%
   * - Power on the sustained workload at SS
     - (reported)
     - 98.1 mW
     - 98.1 mW
   * - Cells, synthesized / placed
     - at most 100,000
     - 59,053 / 65,837
     - 59,053 / 65,850

What is open for 2.1
~~~~~~~~~~~~~~~~~~~~

- ``vtx_out_ready`` still reaches the output skid's clock gate enable, and that path is the grade's worst setup
  path (+24.9 ps at SS, review case 21).
- Seven mutant survivors of the default and second draws stay listed with their reasons (run record Mutant
  survivors). No new test kills them.
- The register proof takes an x of the RTL as any value, so reads past the end of a lane register file or the
  constant buffer stay unproved.
- The route stage still repairs with the port budgets measured before extraction and the scan enable free. The
  ECO stage corrects its figures on the routed database.
- Everything listed below as open for 1.1 holds for 2.1 too, except the two exceptions that now have tests.

Release 2.0
-----------

Release 2.0 is the patch evaluator of the chip's 1.0 GHz grade: release 1.1's function on a new layout, with
``core_clk`` at 1.000 ns at SS (0.63 V, 100 C, 5% OCV). It is built from 1.1's sources with ``grade/1ghz.patch``,
which changes only the core clock's period (``make ghz-gds``), and takes 1.1's place in the top level of the
faster grade, on the same outline, pins and feed points. Its layout is that of commit c0d71c4, and the
release commit is c5c904c. Release 1.1 remains the signed-off 900 MHz release.

What changes at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~

The words, the protocol and both output streams are those of 1.1, and so is the RTL, byte for byte. The core
clock runs at 1.000 ns, and the reset pins' bound and the bound on paths between the two clocks follow it to
1,000 ps. The external delays keep their values in ps, so each port path inside the block has 111 ps less, and
the block's neighbours keep their budgets. The integration notes of the 1.0 GHz grade give the constraints, the
port timing, the clock arrivals, the power of each instance and how far each moved from 1.1. Every pin stands
where it stands in 1.1.

What is signed off
~~~~~~~~~~~~~~~~~~

Release 2.0 is not signed off. The whole sign-off of its layout (run 30, with ``--record``) passed every layout
check, 24 in all, and ended SIGNOFF OPEN on four tool rows of ``tb/pending``: the testbench, gate-level, coverage
and mutant checks. At 1.000 ns the sign-off command's simulator loses the ring clock's rising edge on which the
testbench's run ``reset_core`` releases a short core reset, so a ring write offered in that cycle is never seen by
the block (run record Ring access unanswered at the 1.0 ns core clock). All twelve runs of the locked testbench
pass at 1.000 ns in the four-state simulator, on the RTL and on the final netlist (``make ghz-checks``), and the
coverage and mutant figures of release 1.1 stand for the same RTL. ``make signoff`` with ``--release`` from a
fresh clone of c5c904c (run 31) rebuilt the grade's final DEF byte for byte, passed every own check and the
abstract comparison, and failed the grade's sign-off on these four rows alone (25 checks passed, the record
among them), while releases 1.0 and 1.1 passed.

.. list-table:: Main figures, release 1.1 (run 19) and release 2.0 (run 30)
   :header-rows: 1

   * - Figure
     - Limit
     - 1.1
     - 2.0
   * - Setup slack at SS, functional / shift
     - >= 0, ``core_clk`` 1.111 ns (2.0: 1.000 ns)
     - +44.2 ps / +384.4 ps
     - +24.9 ps / +409.8 ps
   * - Hold slack at FF / SS, both modes
     - >= 0
     - +4.2 ps / +24.8 ps
     - +6.1 ps / +27.4 ps
   * - Insertion delay / skew at SS
     - 350 / 80 ps
     - 287.5 / 76.1 ps
     - 282.4 / 40.2 ps
   * - Static IR drop, VDD / VSS
     - 3%
     - 1.76% / 2.12%
     - 1.91% / 2.33%
   * - Strap share, M6 / M7
     - 30%
     - 26.9% / 7.0%
     - 26.9% / 7.0%
   * - SLVT share
     - 25%
     - 2.21%
     - 3.97%
   * - Bicubic / triangle lane-cycles per vertex
     - 224 / 128
     - 182.16 / 115.98
     - 182.16 / 115.98
   * - Power on the sustained workload at SS
     - (reported)
     - 91.5 mW
     - 98.1 mW
   * - Outline, pins and feed points
     - those of 1.1 (``make ghz-abstract-compare``)
     - (1.1)
     - the same

Hand-off views of 2.0
~~~~~~~~~~~~~~~~~~~~~

``make ghz-handoff`` writes the grade's views into ``build/handoff_1ghz/`` with the same checks as ``make
handoff``, and its Liberty models are written from the grade's functional SDC without its ``set_driving_cell``
line, one corner to a session. ``make ghz-abstract-compare`` fails unless the outline, the pins and the feed
points are those of 1.1, and lists any other difference of the abstract. ``make ghz-reports`` writes the grade's
integration tables and compares them with 1.1's, and ``make ghz-trial`` builds the top-level trial from the
grade's views with the top's core clock at 1.0 GHz.

On the layout of c0d71c4 the views passed their checks, the abstract comparison found the outline, all 532 pins,
the obstructions and the 161 feed points equal to 1.1's, and the trial passed at SS and FF with every pin reached
and every interface met (run record Hand-off of the 1.0 GHz grade). ``vtx_out_ready`` has the least setup margin
of the core ports, and its path to the output skid's clock gate is the grade's worst setup path.

What is open for 2.0
~~~~~~~~~~~~~~~~~~~~

- The four tool rows above, and the grade's own mutant draw, which no run has made.
- ``vtx_out_ready`` still reaches a clock gate's enable (review case 21). The two-entry output buffer was tried
  and not adopted (run record Levers of the 1.0 GHz grade).
- Everything listed below as not run for 1.1 holds for 2.0 too.

Release 1.1
-----------

Release 1.1 makes a vertex on a shared patch edge match the neighbouring patch's vertex bit for bit when the
neighbour runs the edge in the other direction, which release 1.0 did not (design review case C3). It is a
functional ECO on the signed-off layout of release 1.0: the block's ports, outline, pins, supply straps, feed
points, constraints and LEF abstract are those of 1.0, so a top level built for 1.0 takes 1.1 in its place.

What now matches exactly
~~~~~~~~~~~~~~~~~~~~~~~~

A vertex on a patch edge gets the same position as the vertex at the same point of any neighbour of the same
patch type whose edge holds the same four control points, in either order and on any of its edges, at every edge
factor from 1 to 64. Three changes give this (the specification, Domain walk and Shared edges):

- Coordinates are symmetric: t(a, n) = floor(a x 32768 / n) for 2a <= n and 32768 - t(n - a, n) above, so a point
  and its mirror image sum to exactly 1.0.
- Each quad edge has an orientation bit from its corner keys, which picks the start point of every
  interpolation at t = 1/2 on that edge, so both patches start from the corner with the smaller key.
- A triangle's corners are ordered by key, and the order relabels the control points (through the constant
  buffer's read address) and the lane weights, so both patches round the smaller-key corner's term first.

The throughput is that of 1.0 (182.16 and 115.98 lane-cycles per bicubic and triangle vertex on the workload).

The exceptions, in which a shared edge can still differ in the last bit, are: a zero coordinate that is +0 in
one patch and -0 in the other; control points that are not finite or whose differences overflow; a quad edge
shared with a triangle edge; normals; a triangle edge that is a palindrome (equal corner keys and equal inner
points); and a triangle whose three equal corner keys are ordered in a cycle by their inner points.

What changes at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~

The words and the protocol are those of 1.0, and so are the vertex and triangle counts and the order of both
streams. The vertex port's u and v are one LSB higher than 1.0's at a step a with 2a > n where a x 32768 / n is
not an integer; on triangle edge 1, u is one LSB lower there. Corners, the middle of an even factor and the
factors 1, 2, 4, 8, 16, 32 and 64 keep 1.0's coordinates. The interface specification lists the points.
Positions at the changed coordinates, at t = 1/2 on quad edges and of triangles whose corners are not in key
order differ from 1.0's in the last bits, and so do their normals. On the generated cases 2,583 of 13,541
vertices change u or v.

What is signed off
~~~~~~~~~~~~~~~~~~

``make eco`` applies ``eco/shared_edge.patch`` to a copy of the 1.0 sources, synthesizes it, finds the points
that changed with the equivalence checker (158 changed points and 49 new registers), copies their cones into the
final database of 1.0, sweeps the dead gates, stitches the new scan registers into the chains, places the new
cells with every 1.0 cell locked, routes, repairs and writes the final views: 2,765 cells added and 429 removed,
no 1.0 cell moved or resized. The detailed route of only the changed nets failed in one congested spot, so every
net was routed again on its global routes.

The release commit is 1a25086. The whole sign-off of the ECO's configuration (``signoff/patch_evaluator_eco.toml``,
run 19 at commit 487f145, ``--record``) gave SIGNOFF PASS with 29 checks, the frozen check among them. ``make
signoff SIGNOFF_OPTIONS=--release`` from a fresh clone of 29215fe (run 21) rebuilt both layouts byte for byte and
passed release 1.0 and every own check of both, and failed the ECO's sign-off on a workload name in its
configuration that matched no run. Commit 1a25086 removes it, and the ECO's whole sign-off with ``--release`` on
that fresh build gave SIGNOFF PASS with 30 checks, the record check among them (run 22). At commit bb166ab, which
differs from the release commit only in records and documents, ``make signoff SIGNOFF_OPTIONS=--release`` from a
fresh clone passed as a whole in 47 minutes, with SIGNOFF PASS for both releases and the same final DEFs (run 23).
``make eco-checks`` passed on the same layout: scan shift through all 17 chains, four-state reset runs on the patched RTL and the netlist, SLVT
share, clock report, strap share, no shape above M7, floorplan, the equivalence of the netlist with the patched
RTL, and the FMA units register by register.

.. list-table:: Main figures, release 1.0 (run 13) and release 1.1 (run 19)
   :header-rows: 1

   * - Figure
     - Limit
     - 1.0
     - 1.1
   * - Setup slack at SS, functional / shift
     - >= 0
     - +44.0 ps / +384.8 ps
     - +44.2 ps / +384.4 ps
   * - Hold slack at FF / SS, both modes
     - >= 0, 1.1 at least 1.0's
     - +4.1 ps / +24.8 ps
     - +4.2 ps / +24.8 ps
   * - Insertion delay / skew at SS
     - 350 / 80 ps
     - 282.3 / 70.7 ps
     - 287.5 / 76.1 ps
   * - Static IR drop, VDD / VSS
     - 3%
     - 1.76% / 2.12%
     - 1.76% / 2.12%
   * - Strap share, M6 / M7
     - 30%
     - 26.9% / 7.0%
     - 26.9% / 7.0%
   * - SLVT share
     - 25%
     - 1.74%
     - 2.21%
   * - Bicubic / triangle lane-cycles per vertex
     - 224 / 128
     - 182.16 / 115.98
     - 182.16 / 115.98
   * - Shared-edge pairs that differ (``shared_edge``)
     - 0
     - 129 of 432
     - 0 of 432
   * - Power on the sustained workload at SS
     - (reported)
     - 91.3 mW
     - 91.5 mW
   * - Coverage, lines / branches
     - 90%
     - 99.65% / 99.57%
     - 99.67% / 99.59%
   * - Mutants caught, all / control
     - 85% / 70%
     - 93.3% / 100%
     - 93.3% / 100%

Hand-off views of 1.1
~~~~~~~~~~~~~~~~~~~~~

``make eco-handoff`` writes release 1.1's views into ``build/handoff_eco/`` with the same checks as ``make
handoff``. The LEF abstract, both SDC files and the technology copies are those of 1.0, byte for byte, and
``make eco-abstract-compare`` found no difference in outline, pins, obstructions or feed points. The netlist,
the Liberty models, the SPEF and the GDS are new. The integration notes give 1.1's clock arrivals, port timing,
``scan_en`` delay, power and pin tables, and how far each moved from 1.0. ``make eco-trial`` built the top-level
trial from 1.1's views alone: every pin reached, every strap joined, every interface met at SS and FF.

What was not run for 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

- Everything listed below for 1.0 holds for 1.1 too: typical-only SRAM views, DRC on 72 of 360 windows, LVS
  without devices, an ideal-clock trial in functional mode only, no flat timing in a top level.
- Of the exceptions above, non-finite points and quad edges against triangle edges are tested in the runs
  ``wide`` and ``mixed`` (run record Non-finite points and quad edges against triangle edges). The size of
  the differences that the exceptions allow is not checked.
- A triangle's corner order is ready two cycles after setup hands the patch over, the earliest cycle in which
  a group can issue; a simulation assertion checks it, and no hardware hold stops an earlier issue.
- The ``rtl`` check leaves 471 of 50,391 compare points on random runs; the 306 of them in the FMA units are
  proved by ``make eco-equiv-fma``.

Release 1.0
-----------

Release 1.0 is the first hand-off of the patch evaluator to chip integration: one flat ASAP7 block of 58,459
synthesized cells (64,580 placed) and 14 SRAM macros, 237.222 x 148.500 um, at 900 MHz on the seven-layer
stack. The release commit is 1f893d4. Its RTL is the one frozen at commit 79fb269, and its layout
is the one of commit 9d6e863, because no flow input changed after that commit.

What is signed off
~~~~~~~~~~~~~~~~~~

The layout is signed off by run 13 (commit 9d6e863, ``make signoff SIGNOFF_OPTIONS=--record``): SIGNOFF PASS with
28 checks passed and 6 not applicable (frozen, antenna, rebuilt, levels, faults and record, each with the sign-off
command's reason), and every own check of ``make signoff`` passing. The release commit is 1f893d4. At that commit
the whole sign-off with ``--release`` (run 14) gave SIGNOFF PASS with 29 checks passed, the record check among
them, and ``make signoff`` from a fresh clone with an empty build folder (run 15) rebuilt the same final DEF, byte
for byte, gave SIGNOFF PASS again and passed every own check, in 37 minutes. The same configuration gave SIGNOFF
PASS with 29 checks under sign-off 1.6d at commit 0c66445 (run 18).

.. list-table:: Main figures of run 13
   :header-rows: 1

   * - Figure
     - Limit
     - Value
   * - Setup slack at SS, functional / shift
     - >= 0
     - +44.0 ps / +384.8 ps
   * - Hold slack at FF / SS, both modes
     - >= 0
     - +4.1 ps / +24.8 ps
   * - Insertion delay / skew at SS
     - 350 / 80 ps
     - 282.3 / 70.7 ps
   * - Static IR drop, VDD / VSS
     - 3%
     - 1.76% / 2.12%
   * - Strap share, M6 / M7
     - 30%
     - 26.9% / 7.0%
   * - SLVT share
     - 25%
     - 1.74%
   * - Bicubic / triangle lane-cycles per vertex
     - 224 / 128
     - 182.16 / 115.98
   * - Power on the sustained workload at SS
     - (reported)
     - 91.3 mW
   * - Coverage, lines / branches
     - 90%
     - 99.65% / 99.57%
   * - Mutants caught, all / control
     - 85% / 70%
     - 93.3% / 100%

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` writes the views into ``build/handoff/``, with a manifest of every file's sha256 and the commit
it was built from: the technology copies (seven-layer LEF, RC values, tracks, routing layers and the script that
derives them), the LEF abstract, a Liberty model per corner (SS and FF, each written in a session of its own),
the SDC of the functional and shift modes, the netlist, the SPEF per corner and the GDS. The integration notes
describe each view in the order a top level uses it, and give the pin table, the clock arrivals, the port timing
against the budgets, the ``scan_en`` delay and the power for the top level. ``make trial`` builds a small top
from the hand-off folder alone. On the layout of 9d6e863 it reached all 3,187 pins, joined all 23 block straps,
left no router violation and no shape above M7, and met every interface at SS and FF (worst hold 35.4 ps at FF
on the vertex port).

What was not run, and what rests on estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- SRAM timing and power rest on the kit's typical-only macro views. Every path that touches a macro is an
  estimate, and so is the SRAM share of the power (78.6 mW of the 91.3 mW).
- The sign-off DRC ran on 72 of the die's 360 windows. LVS traced the GDS's metal and vias to the cells' pins,
  with no device extracted and the SRAM macros as black boxes, because the kit has no LVS deck.
- The equivalence of the final netlist with the RTL is proved but for 471 of 50,244 compare points, which rest
  on 20,000 random cycles, and only with ``scan_en`` at 0.
- The top-level trial uses ideal clocks with the models' tree delay as latency, and times the functional mode
  only. No flat timing of the block inside a top level was run, and no DRC, LVS or drop analysis of the trial.
- Sign-off never times a change of ``scan_en``. Its delay was measured apart (311 ps to the farthest scan
  register at SS).
- The hand-off models carry no derate on their clock-to-output arcs and no bound on the reset pins. The
  integration notes say how the port timing table allows for both.

Open weaknesses
~~~~~~~~~~~~~~~

- A patch edge that the neighbouring patch runs in the other direction can differ in the last bit (design review
  case C3). Edges run in the same direction, and every corner, are exact.
- Small patches (bicubic factor 1, triangle factors 1 to 3) cost more lane-cycles per vertex than the figures
  required of the sustained workload.
- Quads at uniform factors 44 to 63 send 19 vertices twice in all, where the cache set function puts a strip
  point with two live row points. The reference model predicts each one.
- Two mutants survive the testbench: the release stage of the ring handshake's reset coupling stuck at 0, and an
  inverted write clock at one output FIFO macro. Neither was proved equivalent.
- Hold at FF has 4.1 ps of slack, and the clock report's skew is 70.7 of the 80 ps allowed.
