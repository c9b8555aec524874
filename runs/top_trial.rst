Top-level trial
===============

The trial places one ``patch_evaluator`` as a hard block in a top of its own and builds that top from the
hand-off folder alone, with the ASAP7 kit's cells. It checks that every view a top-level owner needs is there
and usable: the abstract for the floorplan, grid and routing, the timing models at SS and FF, and the GDS for
the merge.

The figures below are from ``make handoff`` and then ``make trial`` at commit 7a18754, on the final database
of the main flow (stages copied from the reference build of main, not redone). The same run at 04a7035, before
the abstract check was added, gave the same summary. The trial took 43 s. It runs outside continuous
integration.

What the trial builds
---------------------

The top is ``trial/trial_top.v``. It instantiates the block as a black box and surrounds it with the
neighbours' boundary registers, which synthesis maps to 487 flops:

.. list-table:: Neighbours
   :header-rows: 1

   * - Neighbour
     - Registers
     - Block ports
   * - Hull shader output register
     - valid, 128 data bits, ready capture
     - ``patch_in_valid``, ``patch_in_data``, ``patch_in_ready``
   * - Domain shader input registers
     - valid, 231 data bits, ready (vertex); valid, 24 data bits, ready (triangle)
     - ``vtx_out_*``, ``tri_out_*``
   * - Ring stop
     - valid and 48 frame bits each way
     - ``ring_in_*``, ``ring_out_*``

The die is 264.870 x 165.780 um, 13.824 um wider than the block on each side and 8.640 um taller at each end.
The block sits at (13.824, 8.640), on a grid of 1.728 um by 8.64 um that holds whole sites, rows and tracks of
every layer. The top grid has M1 and M2 rails, M5 and M6 straps as in the block, and M7 straps on the block's
20 um pitch, VDD first. Signals are routed on M2 to M7. Clocks are ideal. Each corner is timed in a session of
its own that reads only that corner's cell libraries and block model.

Results
-------

.. list-table:: Checks, ``build/trial/summary.txt``
   :header-rows: 1

   * - Check
     - Result
   * - Pins reached by a wire of their own net
     - 3,191 of 3,191 (530 of 530 on the block)
   * - Highest signal wire layer
     - M7
   * - Wiring opens, dead ends and loops (the router's own check)
     - 0
   * - Router violations after detailed routing
     - 0
   * - Block M7 straps covered by a top strap over their whole length
     - 23 of 23 (12 VDD, 11 VSS)
   * - Supply connectivity (``check_power_grid``)
     - VDD and VSS: all shapes connected
   * - Shapes above M7, trial GDS
     - none
   * - Shapes above M7, hand-off GDS
     - none
   * - Abstract check (``scripts/check_abstract.py``)
     - 530 pins for 530 netlist ports, on M4 and M5 at the edges; 12 VDD and 11 VSS straps on M7, 20 um pitch,
       VSS 10 um from VDD; M1 to M6 blocked; M7 blocked in 24 pieces, 72 nm clear of each strap

The neighbours are clocked at the block's mean register arrival, measured by ``trial/clock_arrival.tcl`` from
the hand-off netlist and each corner's SPEF, with the SRAMs left out:

.. list-table:: Block register arrival
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Mean (ps)
     - Earliest (ps)
     - Latest (ps)
   * - ``core_clk``
     - SS
     - 16,063
     - 230.1
     - 212.0
     - 246.9
   * - ``ring_clk``
     - SS
     - 168
     - 63.7
     - 62.5
     - 64.5
   * - ``core_clk``
     - FF
     - 16,063
     - 131.2
     - 121.1
     - 141.6
   * - ``ring_clk``
     - FF
     - 168
     - 37.4
     - 36.1
     - 38.2

.. list-table:: Worst interface slack, ps
   :header-rows: 1

   * - Interface
     - Direction
     - Pins
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - Patch input
     - into the block
     - 129
     - 501.5
     - 204.9
     - 802.1
     - 86.6
   * - Patch input
     - ``patch_in_ready`` out
     - 1
     - 861.6
     - 130.3
     - 973.7
     - 59.0
   * - Vertex port
     - out of the block
     - 232
     - 833.4
     - 70.9
     - 962.8
     - 34.0
   * - Vertex port
     - ``vtx_out_ready`` in
     - 1
     - 537.5
     - 250.3
     - 817.7
     - 106.7
   * - Triangle port
     - out of the block
     - 25
     - 766.8
     - 124.7
     - 929.5
     - 53.1
   * - Triangle port
     - ``tri_out_ready`` in
     - 1
     - 510.5
     - 239.6
     - 804.3
     - 106.0
   * - Register ring
     - into the block
     - 49
     - 9,077.1
     - 141.2
     - 9,545.6
     - 61.1
   * - Register ring
     - out of the block
     - 49
     - 9,783.6
     - 91.8
     - 9,880.7
     - 37.5

Every pin of every group was timed and met both checks. The tightest is hold on the vertex port at FF (34.0 ps),
where the block's outputs go straight into the domain shader's flops.

Run again on the signed-off layout
----------------------------------

``make handoff`` and ``make trial`` ran again on the final database of commit 9d6e863 (the closure sign-off, run
13), in the main build folder, with the trial's scripts unchanged. It passed with the same checks: 3,187 of 3,187
pins reached (530 of 530 on the block; the neighbours' flops changed with the ordered bus pins), 23 of 23 straps
joined, no wiring fault, no router violation, both grids connected and no shape above M7 in either GDS.

.. code-block:: text

   core_clk  SS registers  16063  mean   238.5 ps  earliest   225.6  latest   259.3
   core_clk  FF registers  16063  mean   136.5 ps  earliest   123.4  latest   147.6
   SS  patch_in   to      129    129      531.7      194.4       0
   SS  vertex     from    232    232      778.5       77.1       0
   FF  vertex     from    232    232      928.7       35.4       0
   FF  ring       from     49     49     9873.5       39.5       0

Every group met setup and hold at both corners. The worst hold is again on the vertex port at FF, at 35.4 ps.

Release 1.1
-----------

``make eco-handoff`` and ``make eco-trial`` ran on the ECO's final views (layout of commit 557e1ab, copied from the
main build and not redone), with the trial's scripts as for 1.0 and the hand-off folder ``build/handoff_eco``.
The manifest check passed on all 14 files. The trial took 47 s and passed every check, as 1.0 did:

.. list-table:: Checks, 1.0 (9d6e863) and 1.1 (557e1ab)
   :header-rows: 1

   * - Check
     - 1.0
     - 1.1
   * - Pins reached by a wire of their own net
     - 3,187 of 3,187 (530 of 530 on the block)
     - 3,187 of 3,187 (530 of 530 on the block)
   * - Highest signal wire layer
     - M7
     - M7
   * - Wiring faults, router violations
     - 0, 0
     - 0, 0
   * - Block M7 straps covered by a top strap
     - 23 of 23
     - 23 of 23
   * - Supply connectivity, VDD and VSS
     - connected
     - connected
   * - Shapes above M7, trial and hand-off GDS
     - none
     - none

The block's abstract is the same file as 1.0's, so the top's floorplan, grid and routing are the same too. The
timing models and the netlist are new. The neighbours are clocked at the block's mean register arrival, which
moved by 1.1 ps at SS and 0.3 ps at FF, while the 49 new registers widen the spread:

.. code-block:: text

   1.0  core_clk  SS registers  16063  mean   238.5 ps  earliest   225.6  latest   259.3
   1.1  core_clk  SS registers  16112  mean   239.6 ps  earliest   218.6  latest   264.5
   1.0  core_clk  FF registers  16063  mean   136.5 ps  earliest   123.4  latest   147.6
   1.1  core_clk  FF registers  16112  mean   136.8 ps  earliest   123.5  latest   152.4

``ring_clk`` kept its 168 registers, within 0.1 ps.

.. list-table:: Worst interface slack, ps, 1.0 / 1.1
   :header-rows: 1

   * - Interface
     - Direction
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - Patch input
     - into the block
     - 531.7 / 536.6
     - 194.4 / 195.6
     - 816.1 / 819.0
     - 81.2 / 79.1
   * - Patch input
     - ``patch_in_ready`` out
     - 866.2 / 865.0
     - 132.8 / 134.0
     - 975.9 / 974.0
     - 56.5 / 58.2
   * - Vertex port
     - out of the block
     - 778.5 / 770.1
     - 77.1 / 76.6
     - 928.7 / 923.3
     - 35.4 / 35.4
   * - Vertex port
     - ``vtx_out_ready`` in
     - 559.1 / 554.7
     - 188.6 / 186.5
     - 824.2 / 822.0
     - 78.5 / 76.9
   * - Triangle port
     - out of the block
     - 784.1 / 792.5
     - 111.1 / 112.9
     - 940.0 / 941.2
     - 52.0 / 53.1
   * - Triangle port
     - ``tri_out_ready`` in
     - 492.9 / 491.5
     - 199.2 / 202.1
     - 801.1 / 801.7
     - 78.3 / 78.5
   * - Register ring
     - into the block
     - 8,913.0 / 8,931.7
     - 135.0 / 138.4
     - 9,459.3 / 9,467.5
     - 57.1 / 58.7
   * - Register ring
     - out of the block
     - 9,767.0 / 9,763.9
     - 95.8 / 95.8
     - 9,873.5 / 9,871.8
     - 39.5 / 39.6

Every pin of every group was timed and met setup and hold at both corners. The largest changes are at SS, 18.7 ps
more setup slack on the ring inputs and 8.4 ps less on the vertex outputs. The tightest figure is again hold on
the vertex port at FF, 35.4 ps as in 1.0.
What the trial leaves unchecked for 1.1 is the same as for 1.0 (see `What was not checked`_).

What the hand-off lacked
------------------------

Three faults in the hand-off views were found by the trial and fixed in the hand-off scripts:

- The abstract blocked all of M7 over the die, straps included, so no top strap could be laid over the block's
  supply pins. ``flow/handoff_abstract.tcl`` now leaves a channel over each of the 23 straps, after checking on
  the block's real M7 shapes that nothing else lies there.
- The first channels were one least spacing (32 nm) wider than the straps. The router then found 46 spacing
  faults on M7, one along each side of every carried strap, because a 0.544 um wire needs 72 nm. The channels
  now take the spacing for the strap's width from the technology.
- The hand-off SDCs named the SS library (``asap7sc7p5t_INVBUF_RVT_SS_nldm_211120``) in their 206
  ``set_driving_cell`` lines, so the FF session stopped at the first of them, since it has no such library. The
  library is now taken out of those lines.

.. list-table:: Before and after, hand-off views
   :header-rows: 1

   * - View
     - Before
     - After
   * - LEF abstract, M7 blockage
     - one rectangle over the die
     - 24 rectangles between 23 channels, each strap plus 72 nm on each side
   * - Router violations beside the carried straps
     - 46 on M7
     - 0
   * - SDC at FF
     - not readable
     - read by the FF sessions

The timing models needed no fix. ``flow/handoff_model.tcl`` already read one corner's libraries in a session of
its own, and now stops unless the session times exactly one scene. The FF model's clock-to-output on
``vtx_out_valid`` starts at 225.9 ps against 426.9 ps at SS. The models are written from a copy of the
functional SDC without its ``set_driving_cell`` lines, which make now derives. In this run a model written with
those lines came out with the same first table entries (FF, minimum clock tree 107.7 ps), so the copy is a
safeguard here. The model writer warned that it leaves out exceptions with ``-through`` or ``-to``, which all lie
inside the block.

What the trial needed of its own
--------------------------------

These were trial issues, fixed in ``trial/``:

- The grid generator stops every strap at a block's edge, also with the channels open, and a macro grid of M7
  straps over the block came out empty. With the top grid alone, 0 of 23 block straps were joined and the grid
  check reported the block's supply pins cut off from the rest of each net. The trial now carries each top strap across the block as
  a special wire over its channel.
- The top's 20 um pitch puts one VSS strap on the block's right edge (x = 250.984 um). The grid generator ended
  it, and the M6 strap it reaches, 39 nm from the block's blockage (one router violation on each layer). An M6
  and M7 blockage around that strap, 1 um past the block's ends, keeps them clear.
- With ideal clocks the timer takes the model's clock tree delay off its arcs, as if the block's registers were
  clocked at its pin. The first timing run showed -176.9 ps of clock latency at the block's pin and a hold miss
  of -105.5 ps on the vertex port at SS. Each block clock pin now gets the model's own earliest and latest tree
  delay as its latency (``core_clk`` 176.9 to 232.1 ps at SS, 107.7 to 137.6 ps at FF), so that the model's
  arcs count from the pin.

``make handoff`` now runs the abstract check. It fails on an abstract in the former form, written with a single
M7 blockage from an earlier stage of the same layout (24 faults), and on a copy with the west and east pins
moved to M3.

The early runs above were made on scripts before their commits. The check of pins reached was seen to fail once
on a copy of an earlier routed top with the wiring of one net taken off (the one into ``tri_out_ready``): 3,171
of 3,173 pins reached, and the router's wiring check found 1 fault. The manifest check was seen to fail on a
copy of the folder with a changed abstract.

What was not checked
--------------------

- The top has no clock tree. Clocks are ideal, the neighbours sit at the block's mean arrival and the block's
  pins at 0, so the top's own skew and tree latency are not in the slacks.
- Only the functional mode was timed. The scan, reset and ``ring_node_id`` ports are not constrained at the top.
- The trial GDS had no DRC or LVS run and no fill. Rows beside the block were not checked for taps.
- No drop analysis was run on the top grid.
- The sign-off command was not run on the trial, since it signs off the block.
- The SS and FF SPEF files hold the same values, since the kit's extraction rules have one model.
