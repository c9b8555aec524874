Layout maps
===========

In the final layout the placer put the three lanes east of the store columns, lanes 2 and 0 side by side in
the north half and lane 1 below them, each in one piece. The 231-bit vertex output path stays in a strip
50 um wide at the east edge, around the FIFO macros. No unit guide was needed.

The figures in the text below come from the reference build of main at abb0eac with nothing added: its final
DEF, its synthesized netlist, the route stage's congestion reports and log, and the IR output of its whole
sign-off run, which ended in SIGNOFF PASS with every step of ``make signoff`` passing.

The committed pictures and ``runs/unit_extent.txt`` were made again on the layout of commit 9d6e863 (bus pins
in bit order, M6 straps of 0.544 um, chains restitched by clock-tree leaf, hold repair by need), after the whole
sign-off run of that commit passed. The placer put every unit where it was at abb0eac, within a few um: lane 2
in the north centre (centroid 135, 111 um), lane 0 east of it reaching the FIFO macros (178, 114 um), lane 1
below both (147, 55 um), each in one piece, and no store bus covers a lane. The vertex output path still stays
between x 184 and 237 um, with 290 hold buffers between the lanes' staging registers and the FIFO write data.

You make them again with ``make pictures maps`` after ``make signoff``, and copy them here with
``make doc-pictures``. ``MAP_SOURCE`` sets the build named in the titles, and ``IR_DIR`` the folder of the
sign-off run's IR output (``build/signoff/patch_evaluator/ir`` by default). ``make doc-pictures`` on this
build gave every committed picture and figure again, byte for byte.

.. list-table:: Pictures and figures
   :header-rows: 1

   * - File
     - Shows
     - Made by
   * - ``doc/layout.png``
     - The README picture, 480 px: macros highlighted and named (S store bank, T tag, F FIFO), units
       named at the centre of their named cells, signal routing faint
     - ``scripts/picture.tcl`` (OpenROAD)
   * - ``runs/unit_map.png``
     - Every row cell coloured by unit, each lane's register file in a lighter shade, macros outlined
       and named, inserted buffers grey, taps and fill near white
     - ``scripts/unit_map.py``
   * - ``runs/unit_extent.txt``
     - Centroid, extent and clusters of each unit, store buses against the lanes, the vertex output path
     - ``scripts/unit_extent.py``
   * - ``runs/congestion_map.png``
     - Gcell edges over the adjusted capacity after global route and after repair, over the faint unit map
     - ``scripts/congestion_map.py``
   * - ``runs/ir_vdd.png``, ``runs/ir_vss.png``
     - Static drop of each rail, the largest in each 2 um square, macros filled with their own drop
     - ``scripts/ir_map.py``

The maps are drawn with KLayout's Python module and share ``scripts/layout_units.py``.

Units
-----

Synthesis names the registers, clock gates and macros after their hierarchy (16,483 cells). The other
41,990 gates carry generated names, so each takes the unit of its netlist neighbours: starting from the
named cells, a gate joins the unit it is most tightly tied to over nets of 24 pins or fewer, each net
weighted by the inverse of its other pins. Clock and scan pins are left out, because the scan chains are
stitched by location across units. Cells that are not in the synthesized netlist (clock tree, repair and
hold buffers, port buffers) are drawn grey. Ties are broken by name, so two runs give the same map.

The attribution decides only where a gate between two units is counted. A first, unweighted vote put
about 500 more cells in lane 0 and fewer in the write-back and sequencer logic, and moved no lane centroid
by more than 2 um.

Where the lanes are
-------------------

.. image:: unit_map.png

The die is 237 x 148.5 um. The store banks stand in four columns from x = 2 to 99 um along the north and
south edges, leaving a channel from y = 44 to 104 um. The patch input fills the west end of that channel
and the setup logic and constant buffer the rest (constant buffer registers' centroid 76, 77 um). The FIFO
macros stand from x = 196 to 223 um.

.. list-table:: Lanes in the final layout (um, cell centres; the box holds 5% to 95% of them)
   :header-rows: 1

   * - Lane
     - Cells
     - Centroid
     - Box
     - Largest cluster
     - From the constant buffer
     - Register file centroid
   * - 0
     - 7,941
     - 181, 116
     - 158 to 206, 88 to 143
     - 94%
     - +105, +39
     - 180, 110
   * - 1
     - 7,967
     - 153, 62
     - 126 to 178, 36 to 84
     - 96%
     - +77, -15
     - 160, 70
   * - 2
     - 8,153
     - 135, 107
     - 109 to 158, 82 to 138
     - 93%
     - +59, +30
     - 128, 100

All three lanes lie east of the store columns. Lane 2 starts 10 um east of them in the north half. Lane 0
stands east of lane 2 and reaches the FIFO macros. Lane 1 lies below both, from the middle of the die to
the south, and ends 18 um short of the FIFO macros. Each lane's register file lies inside its lane's box.
The walker (centroid 124, 25) and the cache logic (160, 20) lie along the south edge under lane 1, not in
the west band, and the ring node sits at the north edge (110, 135).

No lane is split. Each lane has one cluster of 5 um bins holding 93% to 96% of its cells, and no second
cluster above 5%. The only lane cells far from their lane are the 192 staging registers of each lane
(``u_lane.g_staging``, 2.4% of the lane), which the placer put beside the FIFO macros with the output path.
The split check was seen to fire once: with lane 0's register file moved 110 um west in a copy of the DEF,
it reported lane 0 as two clusters of 74% and 18%.

The store's buses do not cross a lane. All 512 read-data nets of the eight banks end at setup and constant
buffer cells, the address and write-data nets at those and at the patch input, and the pin box
of none of them covers a lane's bin.

Vertex output path
------------------

The 231-bit vertex path is compact and stays at the east edge. The staging registers of the three lanes
(192 each) and the sequencer's drain registers (117) feed 924 gates of the write-data select, which load the
231 ``u_evaluator.vtx_wr_data`` registers. Those drive the FIFO write-data pins directly. The FIFO read data
goes to ``u_output.spare_data`` and ``u_output.head_data``, which drive the ``vtx_out_data`` pins.

.. list-table:: Output path cells (um)
   :header-rows: 1

   * - Group
     - Cells
     - Centroid
     - 5% to 95% box
   * - Lane staging registers, all three lanes
     - 576
     - 200, 80
     - 188 to 211, 61 to 102
   * - Write-data select gates
     - 924
     - 202, 73
     - 189 to 212, 46 to 99
   * - Hold and repair buffers in that logic
     - 673
     - 204, 71
     - 192 to 212, 45 to 97
   * - ``vtx_wr_data`` registers
     - 231
     - 205, 72
     - 192 to 212, 46 to 98
   * - FIFO macros
     - 4
     -  
     - 196 to 223, 35 to 111
   * - ``spare_data`` registers
     - 231
     - 224, 63
     - 210 to 229, 35 to 91
   * - ``head_data`` registers
     - 231
     - 232, 63
     - 230 to 234, 34 to 90
   * - ``vtx_out_data`` pins
     - 231
     - 237, 63
     - y 34 to 88

The lane results therefore travel from the lane bodies to the east edge before the staging registers, so
the long wires of the path are the staging inputs, about 40, 50 and 70 um from the centroids of lanes 0, 1
and 2. From the staging registers to the pins the path spans 50 um. Note that 621 hold buffers sit between
the staging and write-data registers, which share one area.

Guides
------

No guide was added. The placer kept each lane together, east of the store columns, and the store's
operand buses reach only the constant buffer, so there is no split to mend. ``flow/place.tcl`` and its
settings are unchanged, and ``make place`` was not run for this record.

Congestion
----------

.. image:: congestion_map.png

The route stage's global route ends with 18 gcell edges over the adjusted capacity by one track each, all
horizontal, and 13 after repair. The route log says that all of them still have free tracks, so none is over
the real capacity. The first routes, before the rip-up rounds, were 7,192 tracks over on 5,142 edges. Usage
over the whole die was 21% of the derated tracks (M4 30%, M6 29%).

The congested edges form two groups. Fourteen lie in the east half of the constant buffer, between store
columns 4 and 7 (x = 66 to 89 um, y = 66 to 100 um). Four lie in lane 0's register file (x = 180 to 186 um,
y = 111 to 115 um). The log gives the tightest area, at 92% of what detailed routing can fill, at the pin
edge of FIFO 0 (x = 196 to 198 um, y = 97 to 99 um), where the output path meets the FIFO pins.

IR drop
-------

.. image:: ir_vdd.png

.. image:: ir_vss.png

The IR maps read the node voltages that the sign-off run's ``ir`` check wrote for each rail, at the slow
corner's 0.63 V and the workload's power (91.5 mW). Each row cell has one node on M1, each macro one node at
its centre. The limit is 3%, 18.9 mV.

::

    VDD  Worstcase IR drop: 1.47e-02 V   Percentage drop  : 2.33 %   Average IR drop  : 2.09e-03 V
    VSS  Worstcase IR drop: 1.83e-02 V   Percentage drop  : 2.90 %   Average IR drop  : 2.32e-03 V

.. list-table:: Largest drop (mV)
   :header-rows: 1

   * - Rail
     - Tag macros
     - FIFO macros
     - Store banks
     - Row cells
   * - VDD
     - 12.1, 13.4
     - 13.2 to 14.7 (bank 3 worst)
     - 5.7 to 8.5
     - 8.8 at (212, 67)
   * - VSS
     - 17.8, 18.3 (way 0 worst)
     - 8.9 to 10.8
     - 5.8 to 10.7
     - 10.8 at (212, 66)

The peaks are at the macros, each of which is a single node of the solved grid at its centre. The VSS peak
at tag way 0 leaves 0.65 mV of the limit. Among the row cells both rails peak in the gap between the two FIFO
columns near the north end of FIFO 1 and FIFO 3 (x = 212 um, y = 66 um), beside the output path's registers. The lanes are not a
hot spot. 95% of each lane's cells see at most 3.2 mV on either rail, and west of x = 185 um no lane cell sees
more than 3.7 mV. The worst lane cells (8.5 mV on VDD, 9.6 mV on VSS) are lane 2 gates among the staging
registers beside the FIFO macros.

Not run
-------

No new layout run was made for this record: no global placement, no global-route-only run and no
sign-off. The pictures read the reference build's files, copied into this branch's build folder. The
congestion report lists only edges over capacity, so the congestion map shows those edges and not the usage
of every gcell. The unit of an unnamed gate is inferred from its neighbours and is not checked against the
RTL hierarchy.
