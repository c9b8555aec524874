Integration notes, release 3.1's base
=====================================

The base of release 3.1 is release 3.0's compact layout with groups of spare cells in its rows, so that a later
functional change can be made on the lower metal layers alone. Its sources are those of release 1.1 byte for
byte, and its function, clocks, macros, ports, constraint files, outline (214.380 x 133.380 um) and feed points
are those of release 3.0. ``core_clk`` stays at 1.111 ns. A top level that takes release 3.0 can take the base's
views in their place. Only the scan chains, the scan pins and one ``ring_node_id`` pin differ at the block's
boundary, as `Pins`_ and `Scan chains`_ describe.

This page gives what differs from release 3.0 for the block's neighbours. Everything else is as the integration
notes of release 3.0 and 1.1 describe it.

Hand-off views
--------------

``make spares-handoff`` rebuilds every view of the base from the checkout into ``build/handoff_spares/``, with the
same checks as release 3.0's hand-off: no shape above M7 in the copied GDS, the pins, straps and blockages of the
abstract against the netlist's ports, and a manifest of every file with its SHA-256 and the commit. Check a copy
of the folder before you use it:

.. code-block:: sh

   python3 scripts/handoff_manifest.py build/handoff_spares --check

.. table:: Views against release 3.0

   ================================  ================================================================================
   View                              Against release 3.0
   ================================  ================================================================================
   Technology (``tech/``)            the same files, derived by the same script from the kit
   LEF abstract                      the same outline, ports, layers, edges, order along each edge, straps and
                                     obstructions; the scan pins and ``ring_node_id[3]`` stand elsewhere
   Liberty, SS and FF                new, timed on this layout at 1.111 ns
   SDC, functional and scan shift    the same budgets and bounds, referred to this layout's mean clock arrival
   Netlist, SPEF and GDS             new, with the spare cells
   ================================  ================================================================================

``make spares-abstract-compare`` runs ``scripts/compare_abstract.py`` on the abstracts of releases 3.0 and 3.1's
base and on the feed points that ``scripts/feed_points.py`` reads from each final DEF. Release 3.0's abstract is
the one that ``make compact-handoff`` writes into ``build/handoff_compact/``. The comparison fails on any
difference of outline, port name, direction, use, layer or edge, or of the order of the pins along an edge, and it
lists the pin and strap positions, obstructions and feed points that differ. The scan pins are left out of the
order, because each stands below the first or last register of its chain. The target also fails when the feed
points of the final DEF differ from ``signoff/feed_points_compact.toml``, which the base's sign-off reads.
``make spares-abstract-refusal`` passes only when the comparison refuses three bad copies of the abstract: two
bits of ``patch_in_data`` swapped, ``patch_in_data[0]`` moved to the east edge, and the block one site wider.

Spare cells
-----------

The base holds 59 groups of 13 spare cells, placed after global placement so that every point of every row lies
within 20 um of a group. Eight groups stand within 40 um of the triangle port register (``u_output.tri_out_data``)
and three within 20 um of the core registers (``u_core_regs``), where a control change is most likely to land.

.. table:: Cells of one spare group

   ==========  =========================  =====  ===============================================
   Kind        Master                     Count  Connections
   ==========  =========================  =====  ===============================================
   flop        ``SDFHx1_ASAP7_75t_R``     1      ``core_clk`` tree, ``scan_en``, a scan chain,
                                                 D tied low
   ao22        ``AO22x1_ASAP7_75t_R``     2      inputs tied, output open
   nand2       ``NAND2x1_ASAP7_75t_R``    2      inputs tied, output open
   nor2        ``NOR2x1_ASAP7_75t_R``     2      inputs tied, output open
   inv         ``INVx1_ASAP7_75t_R``      2      input tied, output open
   xor2        ``XOR2x1_ASAP7_75t_R``     1      inputs tied, output open
   buf         ``BUFx2_ASAP7_75t_R``      1      input tied, output open
   tiehi       ``TIEHIx1_ASAP7_75t_R``    1      the group's high inputs
   tielo       ``TIELOx1_ASAP7_75t_R``    1      the group's low inputs
   ==========  =========================  =====  ===============================================

The spares add 82.6 um2 of cells, 0.73% of the other standard cells. Every spare but the flop is marked
dont_touch. A spare flop has no register in the RTL, and with ``scan_en`` low no output or register of the design
reads it, so the whole-design equivalence proof and sign-off's ``rtl`` and ``equiv`` checks pass with the spare
flops in the netlist. The register proof (``make spares-equiv-registers-final``) compares the data input of each
of the 59 spare flops with a constant 0 in the same run as the design's registers. You need not do anything about
the spares at the top level. They draw leakage and the flops' clock power, which the power figures below include.

Scan chains
-----------

The spare flops are stitched into the 17 chains with the design's registers, so the chains are longer than those
of release 3.0 and their order has changed. Shift patterns of release 3.0 do not apply to the base. Take the
chain list from ``build/spares/scan_chains.tsv`` of the same build. The longest chain holds 1,018 flops (1,026 in
release 3.0), so a load of 1,018 shift cycles fills every chain.

Constraints
-----------

The constraint files are those of release 3.0 and 1.1, byte for byte. The hand-off SDC files give the same
budgets and bounds and refer to the register nearest this layout's mean clock arrival.

Clock arrivals
--------------

Balance your clock tree to the block's insertion delay as for release 3.0. The figures below are those of the
base's own clock tree, which also drives the 59 spare flops.

.. generated clock arrivals begin

The table is generated by ``scripts/clock_arrivals.py`` (``make spares-reports``) from the final database of commit
0d535de and the flow's extracted parasitics, one corner and one mode to a layout tool session. Each figure is the
late arrival of the rising edge, with the 5% derate, counted from an ideal edge at the clock pin of the block. The
BUFx4 that the sign-off set-up puts on the clock pin adds 22 ps at SS and 9 ps at FF to every arrival, which the
top level's own tree replaces. The budget reference is the mean of the registers' arrivals midway between early and
late, which the port budgets of the interface specification count from.

.. list-table:: Clock arrivals from the clock pin (ps)
   :header-rows: 1

   * - Clock
     - Mode
     - Corner
     - Sinks
     - Count
     - Earliest
     - Mean
     - Latest
     - Skew
     - Budget reference
   * - core_clk
     - func
     - SS
     - registers
     - 16171
     - 223.7
     - 237.1
     - 257.6
     - 33.9
     - 217.6
   * - core_clk
     - func
     - SS
     - macro clock pins
     - 18
     - 205.3
     - 213.6
     - 228.4
     - 23.1
     -  
   * - ring_clk
     - func
     - SS
     - registers
     - 168
     - 58.1
     - 59.3
     - 60.4
     - 2.3
     - 54.8
   * - core_clk
     - func
     - FF
     - registers
     - 16171
     - 128.3
     - 138.5
     - 152.1
     - 23.8
     - 128.0
   * - core_clk
     - func
     - FF
     - macro clock pins
     - 18
     - 123.5
     - 130.3
     - 144.2
     - 20.7
     -  
   * - ring_clk
     - func
     - FF
     - registers
     - 168
     - 35.2
     - 36.2
     - 37.5
     - 2.2
     - 33.6
   * - core_clk
     - shift
     - SS
     - registers
     - 16171
     - 223.7
     - 237.1
     - 257.6
     - 33.9
     - 217.6
   * - core_clk
     - shift
     - SS
     - macro clock pins
     - 18
     - 205.3
     - 213.6
     - 228.4
     - 23.1
     -  
   * - ring_clk
     - shift
     - SS
     - registers
     - 168
     - 58.1
     - 59.3
     - 60.4
     - 2.3
     - 54.8
   * - core_clk
     - shift
     - FF
     - registers
     - 16171
     - 128.3
     - 138.5
     - 152.1
     - 23.8
     - 128.0
   * - core_clk
     - shift
     - FF
     - macro clock pins
     - 18
     - 123.5
     - 130.3
     - 144.2
     - 20.7
     -  
   * - ring_clk
     - shift
     - FF
     - registers
     - 168
     - 35.2
     - 36.2
     - 37.5
     - 2.2
     - 33.6

.. generated clock arrivals end

Port timing
-----------

The columns are those of the port timing table of release 3.0. "Latest" and "Earliest" are counted from the
budget reference of the clock arrival table. The setup margin is what is left when the outside takes its whole
budget, and the hold margin is what is left when the outside changes a signal right at the clock.

.. generated port timing begin

The table is generated by ``scripts/port_timing.py`` (``make spares-reports``) from the hand-off Liberty models of
the final database of commit 0d535de, and compared with the block's own timing of the same database with the flow's
extracted parasitics, one corner to a layout tool session. Rerun it whenever the hand-off views change.

.. list-table:: Port timing (ps)
   :header-rows: 1

   * - Ports
     - Direction
     - Corner
     - Budget
     - Latest
     - Earliest
     - Setup margin
     - Hold margin
     - Model minus block, setup
     - Model minus block, hold
     - Sign-off setup
     - Sign-off hold
   * - patch input valid and data
     - input
     - SS
     - 500
     - 685.8
     - -69.3
     - +165.4
     - +48.9
     - +0.0
     - +0.0
     - +154.6
     - +56.9
   * - patch_in_ready
     - output
     - SS
     - 500
     - 271.1
     - 193.6
     - +289.7
     - +168.5
     - +0.2
     - -0.0
     - +290.7
     - +169.2
   * - vertex valid and data
     - output
     - SS
     - 555
     - 293.2
     - 103.2
     - +224.4
     - +89.8
     - +0.4
     - -0.0
     - +218.5
     - +83.5
   * - vtx_out_ready
     - input
     - SS
     - 555
     - 673.9
     - -73.1
     - +98.5
     - +52.6
     - +0.0
     - +0.0
     - +88.9
     - +55.5
   * - triangle valid and data
     - output
     - SS
     - 445
     - 486.1
     - 266.5
     - +129.8
     - +241.3
     - +1.0
     - -0.3
     - +131.1
     - +242.1
   * - tri_out_ready
     - input
     - SS
     - 445
     - 623.1
     - -124.1
     - +157.7
     - +103.7
     - +0.0
     - +0.0
     - +138.7
     - +115.3
   * - ring inputs
     - input
     - SS
     - 4000
     - 9118.9
     - -32.4
     - +5114.4
     - +27.9
     - -0.2
     - +0.0
     - +5104.6
     - +30.8
   * - ring outputs
     - output
     - SS
     - 4000
     - 215.3
     - 125.9
     - +5749.7
     - +115.9
     - +0.2
     - -0.1
     - +5749.9
     - +116.0
   * - scan_in, chains 0 to 15
     - input
     - SS
     - 500
     - 890.8
     - -63.1
     - +370.3
     - +42.7
     - +0.0
     - +0.0
     - +360.8
     - +45.6
   * - scan_in, chain 16
     - input
     - SS
     - 500
     - 9857.5
     - -37.6
     - +9353.0
     - +33.1
     - +0.0
     - +0.0
     - +9343.0
     - +36.3
   * - scan_out, chains 0 to 15
     - output
     - SS
     - 500
     - 206.4
     - 94.0
     - +359.1
     - +68.8
     - +0.5
     - -0.2
     - +360.4
     - +69.6
   * - scan_out, chain 16
     - output
     - SS
     - 500
     - 274.6
     - 230.1
     - +9190.4
     - +220.1
     - +0.3
     - -0.1
     - +9190.7
     - +220.2
   * - scan_en
     - input
     - SS
     - 500
     - not timed
     -  
     -  
     -  
     -  
     -  
     -  
     -  
   * - core_rst_n
     - reset
     - SS
     - 1111 bound
     - 1227.1
     -  
     -  
     -  
     - +165.2
     -  
     - +1053.5
     -  
   * - ring_rst_n
     - reset
     - SS
     - 1111 bound
     - 9965.0
     -  
     -  
     -  
     - +8906.0
     -  
     - +1051.9
     -  
   * - patch input valid and data
     - input
     - FF
     - 500
     - 887.6
     - -23.7
     - +377.5
     - +13.6
     - +0.0
     - +0.0
     - +370.3
     - +14.5
   * - patch_in_ready
     - output
     - FF
     - 500
     - 125.6
     - 88.6
     - +444.4
     - +72.6
     - +0.1
     - -0.0
     - +446.9
     - +75.0
   * - vertex valid and data
     - output
     - FF
     - 555
     - 138.3
     - 46.8
     - +376.7
     - +30.7
     - +0.2
     - -0.1
     - +376.5
     - +30.5
   * - vtx_out_ready
     - input
     - FF
     - 555
     - 864.5
     - -26.6
     - +299.4
     - +16.5
     - +0.0
     - +0.0
     - +294.8
     - +17.3
   * - triangle valid and data
     - output
     - FF
     - 445
     - 234.8
     - 144.2
     - +390.1
     - +128.2
     - +0.6
     - -0.2
     - +393.0
     - +130.6
   * - tri_out_ready
     - input
     - FF
     - 445
     - 827.0
     - -65.7
     - +371.8
     - +55.5
     - +0.0
     - +0.0
     - +363.2
     - +59.7
   * - ring inputs
     - input
     - FF
     - 4000
     - 9548.4
     - -8.6
     - +5545.9
     - +6.0
     - -0.1
     - +0.0
     - +5541.8
     - +7.4
   * - ring outputs
     - output
     - FF
     - 4000
     - 97.6
     - 59.6
     - +5871.4
     - +50.5
     - +0.1
     - -0.0
     - +5871.5
     - +50.5
   * - scan_in, chains 0 to 15
     - input
     - FF
     - 500
     - 991.7
     - -23.3
     - +481.5
     - +13.1
     - +0.0
     - +0.0
     - +476.8
     - +13.8
   * - scan_in, chain 16
     - input
     - FF
     - 500
     - 9911.8
     - -18.6
     - +9409.3
     - +16.0
     - +0.0
     - +0.0
     - +9405.0
     - +17.5
   * - scan_out, chains 0 to 15
     - output
     - FF
     - 500
     - 99.2
     - 39.5
     - +470.7
     - +23.5
     - +0.3
     - -0.1
     - +470.7
     - +25.9
   * - scan_out, chain 16
     - output
     - FF
     - 500
     - 129.0
     - 108.4
     - +9336.9
     - +99.3
     - +0.1
     - -0.0
     - +9337.0
     - +99.3
   * - scan_en
     - input
     - FF
     - 500
     - not timed
     -  
     -  
     -  
     -  
     -  
     -  
     -  
   * - core_rst_n
     - reset
     - FF
     - 1111 bound
     - 1167.7
     -  
     -  
     -  
     - +83.2
     -  
     - +1081.0
     -  
   * - ring_rst_n
     - reset
     - FF
     - 1111 bound
     - 9971.3
     -  
     -  
     -  
     - +8887.2
     -  
     - +1081.1
     -  

These groups differ from the block's own timing by more than 2 ps:

- SS, core_rst_n, setup: +165.2 ps
- SS, ring_rst_n, setup: +8906.0 ps
- FF, core_rst_n, setup: +83.2 ps
- FF, ring_rst_n, setup: +8887.2 ps

Every other group agrees with the block's own timing within 1.0 ps.

No group is marked [SRAM]: the worst setup and hold path of every port starts or ends at a register.

.. generated port timing end

Scan enable timing
------------------

.. generated scan enable begin

Both modes hold ``scan_en`` constant, so sign-off never times a change of it. Its delay was measured separately by
``scripts/scan_enable_delay.tcl`` and ``scripts/scan_enable.py`` (``make spares-reports``), on the final database
of commit 0d535de with the flow's extracted SS parasitics, in functional mode with the case analysis on ``scan_en``
removed. Each delay counts from the input of the BUFx4 that drives the pin in the sign-off set-up, so it includes
that buffer's few ps.

.. list-table:: Delay from the scan_en pin at SS (ps)
   :header-rows: 1

   * - Loads
     - Count
     - Shortest
     - Longest
     - Farthest pin
   * - scan register SE pins
     - 16339
     - 107
     - 431
     - ``u_evaluator.u_sequencer.drain_seq[9]$_DFF_P_/SE``
   * - clock gate SE pins
     - 238
     - 58
     - 333
     - ``u_evaluator.g_lane[1].u_lane.g_staging[5].u_gate.u_icg/SE``

With ``scan_en`` free and the 500 ps port budget of the patch input, every SE pin still meets setup at the next
edge of its clock with 39 ps to spare and hold with 39 ps. You can therefore switch ``scan_en`` like any other core
input, between the clock edge and 500 ps after the mean clock arrival, even at the functional clock. At the 10 ns
shift clock one cycle is ample.

.. generated scan enable end

Power for the top level
-----------------------

Size the chip's supply network from the figures below. They come from the sign-off's power and static drop
checks on the base's final layout, fed at the feed points of release 3.0.

.. generated top power begin

The table is generated by ``scripts/top_power.py`` (``make spares-reports``) from the sign-off run on the final
layout of commit 0d535de: its power check, which runs the testbench's sustained workload on the final netlist and
reads the activity with the extracted parasitics, and its static drop check, which feeds each rail at the M7 points
of the power section above. Sign-off's power settings name the SS corner (0.63 V), so the figures are at SS as they
stand. Each rail's current is the total power over the supply. The current of a feed point is the sum of the drop
check's segment currents that leave its pin, and the feed points of each rail add up to the rail's current within
1%.

.. list-table:: Power and supply current at SS, sustained workload
   :header-rows: 1

   * - Figure
     - One instance
     - 12 instances
   * - Total power (mW)
     - 91.7
     - 1101
   * - SRAM macros, estimate (mW)
     - 78.6
     - 943
   * - of which their Liberty views (mW)
     - 45.4
     - 545
   * - of which the specified macro power (mW)
     - 33.2
     - 398
   * - Standard cells and wires (mW)
     - 13.1
     - 158
   * - Leakage, included above (mW)
     - 2.21
     - 26.5
   * - VDD current at 0.63 V (mA)
     - 145.6
     - 1747
   * - VSS current (mA)
     - 145.6
     - 1747
   * - VDD feed points
     - 77
     - 924
   * - Largest current through one VDD feed point (mA)
     - 5.87
     - 5.87 at each instance
   * - VSS feed points
     - 70
     - 840
   * - Largest current through one VSS feed point (mA)
     - 7.35
     - 7.35 at each instance

The SRAM share is an estimate. The kit's SRAM views are placeholders, whose power tables give 45.4 mW at the
workload's activity, and sign-off adds to them the power that the specification gives each macro (3.0 mW for each
256x64 store bank, 2.0 mW for each 128x64 FIFO macro and 0.6 mW for each 64x21 tag macro, 33.2 mW in all). The
table keeps both, as sign-off's power and drop checks do, so it is an upper figure. If the specified powers are
taken as the macros' whole power, one block draws 46.3 mW (73.6 mA a rail), and the feed point currents fall
roughly in proportion. The top level has 12 patch evaluators, whose figures add up in the last column. The largest
feed point current is that of one point, and every instance has its own points.

.. generated top power end

Pins
----

The pins follow the rules of release 3.0, and the table below is generated from the final DEF by
``scripts/pin_table.py``. The 35 scan pins (``scan_en``, ``scan_in`` and ``scan_out``) stand below the first or
last register of their chains, so they have moved with the new chains. ``ring_node_id[3]`` stands 0.288 um east of its place in release 3.0, next to
``ring_node_id[2]``, still in 1.1's bit order. Every other pin is where release 3.0 has it.

.. include:: pin_table_spares.rst

Top-level trial
---------------

``make spares-trial`` builds the trial top of release 1.1 from ``build/handoff_spares/`` alone, with the top's
``core_clk`` at 900 MHz (``trial/trial_top.sdc``), into ``build/trial_spares/``. It checks that every pin is
reached, every strap joined and every interface met at SS and FF, and it runs outside continuous integration.

Changes from release 3.0
------------------------

``make spares-reports`` compares the generated tables of these notes with those of the integration notes of
release 3.0 at its release commit (59be00c). The clock arrivals are those of a new clock tree, and the port
margins move with the new layout's paths.

.. generated release comparison begin

The comparison is generated by ``scripts/release_compare.py`` (``make spares-reports``) from the generated tables
of these notes and those of the notes of release 3.0. Each figure is the 3.1 figure less the 3.0 figure. The clock
arrivals of the shift mode changed exactly as those shown. The sign-off slacks of every port group moved with its
margins, within 10.4 ps. Of the 530 pins of the pin table, 36 moved and 0 are in one release only: ring_node_id[3],
scan_en, scan_in[0], scan_in[10], scan_in[11], scan_in[12], scan_in[13], scan_in[14], scan_in[15], scan_in[16].

.. list-table:: Clock arrivals, change in ps
   :header-rows: 1

   * - Clock
     - Sinks
     - Corner
     - Count
     - Earliest
     - Mean
     - Latest
     - Skew
     - Budget reference
   * - core_clk
     - registers
     - SS
     - +59
     - +5.4
     - +5.7
     - +6.6
     - +1.2
     - +4.8
   * - core_clk
     - macro clock pins
     - SS
     - +0
     - +0.6
     - -1.6
     - -15.8
     - -16.4
     -  
   * - ring_clk
     - registers
     - SS
     - +0
     - +0.4
     - +0.6
     - +0.4
     - +0.0
     - +0.5
   * - core_clk
     - registers
     - FF
     - +59
     - +2.8
     - +1.8
     - -9.1
     - -12.0
     - +1.4
   * - core_clk
     - macro clock pins
     - FF
     - +0
     - -2.8
     - -4.3
     - -17.6
     - -14.8
     -  
   * - ring_clk
     - registers
     - FF
     - +0
     - +0.7
     - +0.6
     - +0.7
     - -0.1
     - +0.5

.. list-table:: Port timing, change of the margins in ps
   :header-rows: 1

   * - Ports
     - Setup margin SS
     - Hold margin SS
     - Setup margin FF
     - Hold margin FF
   * - patch input valid and data
     - -6.1
     - +14.0
     - -2.9
     - +9.9
   * - patch_in_ready
     - -11.7
     - +1.0
     - +1.5
     - -1.7
   * - vertex valid and data
     - -42.2
     - +9.0
     - -25.1
     - -1.5
   * - vtx_out_ready
     - -74.2
     - +11.0
     - -50.8
     - +7.6
   * - triangle valid and data
     - -254.8
     - +156.5
     - -126.2
     - +92.4
   * - tri_out_ready
     - -54.0
     - +62.5
     - -59.6
     - +45.1
   * - ring inputs
     - -106.0
     - -1.1
     - -59.9
     - +0.5
   * - ring outputs
     - -10.7
     - -0.2
     - -1.8
     - +0.7
   * - scan_in, chains 0 to 15
     - -24.1
     - +4.8
     - -6.5
     - +4.3
   * - scan_in, chain 16
     - -3.7
     - +2.7
     - -2.5
     - +2.4
   * - scan_out, chains 0 to 15
     - +12.0
     - -18.4
     - -4.6
     - -8.9
   * - scan_out, chain 16
     - -22.6
     - +23.6
     - -9.8
     - +8.4
   * - scan_en
     -  
     -  
     -  
     -  
   * - core_rst_n
     -  
     -  
     -  
     -  
   * - ring_rst_n
     -  
     -  
     -  
     -  

.. list-table:: Scan enable delay, change in ps
   :header-rows: 1

   * - Loads
     - Count
     - Shortest
     - Longest
   * - scan register SE pins
     - +59
     - +20
     - +134
   * - clock gate SE pins
     - +0
     - -49
     - +92

.. list-table:: Power at SS, one instance
   :header-rows: 1

   * - Figure
     - 3.0
     - 3.1
     - Change
   * - Total power (mW)
     - 91.7
     - 91.7
     - +0.0
   * - SRAM macros, estimate (mW)
     - 78.6
     - 78.6
     - +0.0
   * - of which their Liberty views (mW)
     - 45.4
     - 45.4
     - +0.0
   * - of which the specified macro power (mW)
     - 33.2
     - 33.2
     - +0.0
   * - Standard cells and wires (mW)
     - 13.1
     - 13.1
     - +0.0
   * - Leakage, included above (mW)
     - 2.24
     - 2.21
     - -0.03
   * - VDD current at 0.63 V (mA)
     - 145.6
     - 145.6
     - +0.0
   * - VSS current (mA)
     - 145.6
     - 145.6
     - +0.0
   * - VDD feed points
     - 77
     - 77
     - +0
   * - Largest current through one VDD feed point (mA)
     - 5.85
     - 5.87
     - +0.02
   * - VSS feed points
     - 70
     - 70
     - +0
   * - Largest current through one VSS feed point (mA)
     - 7.28
     - 7.35
     - +0.07

.. generated release comparison end
