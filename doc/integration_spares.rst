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
8425f53 and the flow's extracted parasitics, one corner and one mode to a layout tool session. Each figure is the
late arrival of the rising edge, with the 5% derate, counted from an ideal edge at the clock pin of the block. The
BUFx4 that the sign-off set-up puts on the clock pin adds 27 ps at SS and 10 ps at FF to every arrival, which the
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
     - 16172
     - 224.2
     - 238.8
     - 261.6
     - 37.5
     - 219.3
   * - core_clk
     - func
     - SS
     - macro clock pins
     - 18
     - 192.8
     - 213.8
     - 229.4
     - 36.5
     -  
   * - ring_clk
     - func
     - SS
     - registers
     - 168
     - 58.4
     - 59.6
     - 60.9
     - 2.5
     - 55.1
   * - core_clk
     - func
     - FF
     - registers
     - 16172
     - 130.0
     - 142.0
     - 152.6
     - 22.6
     - 131.3
   * - core_clk
     - func
     - FF
     - macro clock pins
     - 18
     - 118.0
     - 132.9
     - 143.7
     - 25.7
     -  
   * - ring_clk
     - func
     - FF
     - registers
     - 168
     - 35.4
     - 36.4
     - 37.6
     - 2.2
     - 33.8
   * - core_clk
     - shift
     - SS
     - registers
     - 16172
     - 224.2
     - 238.8
     - 261.6
     - 37.5
     - 219.3
   * - core_clk
     - shift
     - SS
     - macro clock pins
     - 18
     - 192.8
     - 213.8
     - 229.4
     - 36.5
     -  
   * - ring_clk
     - shift
     - SS
     - registers
     - 168
     - 58.4
     - 59.6
     - 60.9
     - 2.5
     - 55.1
   * - core_clk
     - shift
     - FF
     - registers
     - 16172
     - 130.0
     - 142.0
     - 152.6
     - 22.6
     - 131.3
   * - core_clk
     - shift
     - FF
     - macro clock pins
     - 18
     - 118.0
     - 132.9
     - 143.7
     - 25.7
     -  
   * - ring_clk
     - shift
     - FF
     - registers
     - 168
     - 35.4
     - 36.4
     - 37.6
     - 2.2
     - 33.8

.. generated clock arrivals end

Port timing
-----------

The columns are those of the port timing table of release 3.0. "Latest" and "Earliest" are counted from the
budget reference of the clock arrival table. The setup margin is what is left when the outside takes its whole
budget, and the hold margin is what is left when the outside changes a signal right at the clock.

.. generated port timing begin

The table is generated by ``scripts/port_timing.py`` (``make spares-reports``) from the hand-off Liberty models of
the final database of commit 8425f53, and compared with the block's own timing of the same database with the flow's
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
     - 695.9
     - -63.3
     - +175.6
     - +43.0
     - -0.0
     - -0.0
     - +167.2
     - +45.9
   * - patch_in_ready
     - output
     - SS
     - 500
     - 258.0
     - 184.8
     - +303.8
     - +160.5
     - +0.3
     - -0.0
     - +305.1
     - +161.5
   * - vertex valid and data
     - output
     - SS
     - 555
     - 298.3
     - 104.9
     - +217.5
     - +80.7
     - +0.6
     - -0.2
     - +210.0
     - +81.7
   * - vtx_out_ready
     - input
     - SS
     - 555
     - 745.1
     - -54.2
     - +169.8
     - +33.9
     - +0.0
     - +0.0
     - +160.8
     - +36.4
   * - triangle valid and data
     - output
     - SS
     - 445
     - 399.8
     - 183.6
     - +226.0
     - +168.4
     - +0.6
     - -0.2
     - +218.4
     - +160.3
   * - tri_out_ready
     - input
     - SS
     - 445
     - 707.7
     - -59.5
     - +242.3
     - +39.2
     - +0.0
     - +0.0
     - +234.0
     - +40.8
   * - ring inputs
     - input
     - SS
     - 4000
     - 9152.9
     - -43.7
     - +5148.4
     - +39.2
     - -0.2
     - -0.0
     - +5138.4
     - +41.8
   * - ring outputs
     - output
     - SS
     - 4000
     - 217.9
     - 128.0
     - +5753.4
     - +118.1
     - +0.2
     - -0.1
     - +5753.6
     - +118.1
   * - scan_in, chains 0 to 15
     - input
     - SS
     - 500
     - 899.8
     - -58.9
     - +379.4
     - +38.5
     - -0.0
     - +0.0
     - +370.1
     - +41.6
   * - scan_in, chain 16
     - input
     - SS
     - 500
     - 9852.3
     - -40.9
     - +9347.8
     - +36.4
     - +0.0
     - -0.0
     - +9337.8
     - +39.2
   * - scan_out, chains 0 to 15
     - output
     - SS
     - 500
     - 209.0
     - 97.0
     - +352.7
     - +72.7
     - +0.5
     - -0.1
     - +361.5
     - +73.8
   * - scan_out, chain 16
     - output
     - SS
     - 500
     - 293.8
     - 246.6
     - +9171.4
     - +236.7
     - +0.2
     - -0.1
     - +9171.5
     - +236.7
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
     - 1228.5
     -  
     -  
     -  
     - +170.5
     -  
     - +1051.2
     -  
   * - ring_rst_n
     - reset
     - SS
     - 1111 bound
     - 9965.1
     -  
     -  
     -  
     - +8906.0
     -  
     - +1052.1
     -  
   * - patch input valid and data
     - input
     - FF
     - 500
     - 893.7
     - -17.6
     - +382.5
     - +6.4
     - +0.0
     - -0.0
     - +378.9
     - +7.8
   * - patch_in_ready
     - output
     - FF
     - 500
     - 123.5
     - 87.4
     - +445.8
     - +70.7
     - +0.2
     - -0.0
     - +446.1
     - +70.7
   * - vertex valid and data
     - output
     - FF
     - 555
     - 137.4
     - 47.9
     - +376.9
     - +31.1
     - +0.4
     - -0.0
     - +377.3
     - +31.2
   * - vtx_out_ready
     - input
     - FF
     - 555
     - 905.3
     - -19.2
     - +339.1
     - +8.0
     - +0.0
     - -0.0
     - +335.1
     - +8.8
   * - triangle valid and data
     - output
     - FF
     - 445
     - 184.9
     - 89.0
     - +439.3
     - +72.3
     - +0.4
     - -0.1
     - +439.7
     - +72.3
   * - tri_out_ready
     - input
     - FF
     - 445
     - 873.4
     - -25.5
     - +417.2
     - +14.3
     - -0.0
     - -0.0
     - +413.4
     - +14.9
   * - ring inputs
     - input
     - FF
     - 4000
     - 9560.7
     - -14.0
     - +5558.1
     - +11.4
     - -0.1
     - +0.0
     - +5553.8
     - +12.6
   * - ring outputs
     - output
     - FF
     - 4000
     - 99.2
     - 60.1
     - +5870.2
     - +51.2
     - +0.1
     - -0.0
     - +5870.3
     - +51.2
   * - scan_in, chains 0 to 15
     - input
     - FF
     - 500
     - 995.4
     - -18.6
     - +484.2
     - +7.4
     - -0.0
     - +0.0
     - +479.9
     - +8.7
   * - scan_in, chain 16
     - input
     - FF
     - 500
     - 9910.2
     - -19.8
     - +9407.6
     - +17.2
     - +0.0
     - +0.0
     - +9403.4
     - +18.5
   * - scan_out, chains 0 to 15
     - output
     - FF
     - 500
     - 105.2
     - 46.7
     - +464.1
     - +34.2
     - +0.4
     - -0.1
     - +464.5
     - +34.3
   * - scan_out, chain 16
     - output
     - FF
     - 500
     - 143.8
     - 120.0
     - +9322.2
     - +111.0
     - +0.1
     - -0.0
     - +9322.3
     - +111.0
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
     - 1174.5
     -  
     -  
     -  
     - +91.3
     -  
     - +1080.4
     -  
   * - ring_rst_n
     - reset
     - FF
     - 1111 bound
     - 9970.8
     -  
     -  
     -  
     - +8886.8
     -  
     - +1081.0
     -  

These groups differ from the block's own timing by more than 2 ps:

- SS, core_rst_n, setup: +170.5 ps
- SS, ring_rst_n, setup: +8906.0 ps
- FF, core_rst_n, setup: +91.3 ps
- FF, ring_rst_n, setup: +8886.8 ps

Every other group agrees with the block's own timing within 0.6 ps.

No group is marked [SRAM]: the worst setup and hold path of every port starts or ends at a register.

.. generated port timing end

Scan enable timing
------------------

.. generated scan enable begin

Both modes hold ``scan_en`` constant, so sign-off never times a change of it. Its delay was measured separately by
``scripts/scan_enable_delay.tcl`` and ``scripts/scan_enable.py`` (``make spares-reports``), on the final database
of commit 8425f53 with the flow's extracted SS parasitics, in functional mode with the case analysis on ``scan_en``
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
     - 16340
     - 102
     - 357
     - ``spare_cell_059_flop_0/SE``
   * - clock gate SE pins
     - 238
     - 109
     - 254
     - ``u_evaluator.g_lane[2].u_lane.u_rf.g_entry[1].u_gate.u_icg/SE``

With ``scan_en`` free and the 500 ps port budget of the patch input, every SE pin still meets setup at the next
edge of its clock with 97 ps to spare and hold with 37 ps. You can therefore switch ``scan_en`` like any other core
input, between the clock edge and 500 ps after the mean clock arrival, even at the functional clock. At the 10 ns
shift clock one cycle is ample.

.. generated scan enable end

Power for the top level
-----------------------

Size the chip's supply network from the figures below. They come from the sign-off's power and static drop
checks on the base's final layout, fed at the feed points of release 3.0.

.. generated top power begin

The table is generated by ``scripts/top_power.py`` (``make spares-reports``) from the sign-off run on the final
layout of commit 8425f53: its power check, which runs the testbench's sustained workload on the final netlist and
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
     - 91.8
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
     - 13.2
     - 158
   * - Leakage, included above (mW)
     - 2.24
     - 26.8
   * - VDD current at 0.63 V (mA)
     - 145.7
     - 1748
   * - VSS current (mA)
     - 145.7
     - 1748
   * - VDD feed points
     - 77
     - 924
   * - Largest current through one VDD feed point (mA)
     - 5.92
     - 5.92 at each instance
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
taken as the macros' whole power, one block draws 46.4 mW (73.6 mA a rail), and the feed point currents fall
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
margins, within 9.9 ps. Of the 530 pins of the pin table, 36 moved and 0 are in one release only: ring_node_id[3],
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
     - +60
     - +5.9
     - +7.4
     - +10.6
     - +4.8
     - +6.5
   * - core_clk
     - macro clock pins
     - SS
     - +0
     - -11.9
     - -1.4
     - -14.8
     - -3.0
     -  
   * - ring_clk
     - registers
     - SS
     - +0
     - +0.7
     - +0.9
     - +0.9
     - +0.2
     - +0.8
   * - core_clk
     - registers
     - FF
     - +60
     - +4.5
     - +5.3
     - -8.6
     - -13.2
     - +4.7
   * - core_clk
     - macro clock pins
     - FF
     - +0
     - -8.3
     - -1.7
     - -18.1
     - -9.8
     -  
   * - ring_clk
     - registers
     - FF
     - +0
     - +0.9
     - +0.8
     - +0.8
     - -0.1
     - +0.7

.. list-table:: Port timing, change of the margins in ps
   :header-rows: 1

   * - Ports
     - Setup margin SS
     - Hold margin SS
     - Setup margin FF
     - Hold margin FF
   * - patch input valid and data
     - +4.1
     - +8.1
     - +2.1
     - +2.7
   * - patch_in_ready
     - +2.4
     - -7.0
     - +2.9
     - -3.6
   * - vertex valid and data
     - -49.1
     - -0.1
     - -24.9
     - -1.1
   * - vtx_out_ready
     - -2.9
     - -7.7
     - -11.1
     - -0.9
   * - triangle valid and data
     - -158.6
     - +83.6
     - -77.0
     - +36.5
   * - tri_out_ready
     - +30.6
     - -2.0
     - -14.2
     - +3.9
   * - ring inputs
     - -72.0
     - +10.2
     - -47.7
     - +5.9
   * - ring outputs
     - -7.0
     - +2.0
     - -3.0
     - +1.4
   * - scan_in, chains 0 to 15
     - -15.0
     - +0.6
     - -3.8
     - -1.4
   * - scan_in, chain 16
     - -8.9
     - +6.0
     - -4.2
     - +3.6
   * - scan_out, chains 0 to 15
     - +5.6
     - -14.5
     - -11.2
     - +1.8
   * - scan_out, chain 16
     - -41.6
     - +40.2
     - -24.5
     - +20.1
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
     - +60
     - +15
     - +60
   * - clock gate SE pins
     - +0
     - +2
     - +13

.. list-table:: Power at SS, one instance
   :header-rows: 1

   * - Figure
     - 3.0
     - 3.1
     - Change
   * - Total power (mW)
     - 91.7
     - 91.8
     - +0.1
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
     - 13.2
     - +0.1
   * - Leakage, included above (mW)
     - 2.24
     - 2.24
     - +0.00
   * - VDD current at 0.63 V (mA)
     - 145.6
     - 145.7
     - +0.1
   * - VSS current (mA)
     - 145.6
     - 145.7
     - +0.1
   * - VDD feed points
     - 77
     - 77
     - +0
   * - Largest current through one VDD feed point (mA)
     - 5.85
     - 5.92
     - +0.07
   * - VSS feed points
     - 70
     - 70
     - +0
   * - Largest current through one VSS feed point (mA)
     - 7.28
     - 7.35
     - +0.07

.. generated release comparison end
