Release 3.1's base: spare cells on the compact outline
======================================================

The base is release 1.1's netlist laid out anew on release 3.0's outline with spare groups over the rows (``make
spares-gds``, ``flow/settings/spares``). Its layout was built at commit 60e9718 (final DEF 5cdfceee) and signed off
whole in run 53. This record gives the spare design's figures, what changed from 3.0 and why, and the closure. The
congestion work has a record of its own (Compact outline: congestion below stores 3 and 4), and so has the
hand-off (Hand-off of release 3.1's base).

Spares
------

``make spares-spare-figure`` on the final DEF::

    60 groups, 780 spare cells, 83.98 um2, 0.74% of the 11365.3 um2 of other standard cells
    Starting utilization of the synthesized netlist (build/spares/reports/floorplan.txt)
      without spares  60.00%  (9402.0 um2 of cells)
      with spares     60.31%  (9486.0 um2 of cells)
    ok   reach 19.99 um, at most 20 um: row point (75.16, 86.27) on ROW_311_1, nearest group 048 at (61.36, 80.08)
    ok   9 groups within 40 um of the triangle port register (24 cells of u_output.tri_out_data* centred at (206.44, 32.30))
    ok   3 groups within 20 um of the core registers (249 cells of u_core_regs.* centred at (204.36, 112.77))
    spare_report: PASS

The cover took 57 groups at 19 um and the two lists added 3. The farthest row point moved from 19.0 um at the
cover to 19.99 um after legalization, inside the 20 um bar by 0.01 um. The first build (run 50) left the 7-site
row pieces between the north row's banks in the floorplan; the report then failed with a reach of 61.1 um at
(41.63, 131.08) um, because no group fits into those 0.378 um pieces and the cover had not sampled them. The base
cuts row pieces under 1 um (``MACRO_ROWS_MIN_WIDTH``), which removed 664 such rows that held two inverters.

The first build also tied every NAND2, NOR2 and XOR2 input low, not high as set, because the kind was read from the
cell key with its index. Fixed before run 51. The tie cells' outputs drive 10 to 12 inputs each, which the repair
reports and leaves (``RSZ-9918``, dont_touch); sign-off's ``electrical`` check passed.

Closure
-------

.. list-table:: Release 3.0 (run 47) and the base (run 53)
   :header-rows: 1

   * - Figure
     - 3.0
     - Base
   * - Setup at SS, functional / shift (sign-off)
     - +34.9 / +446.9 ps
     - +52.6 / +416.7 ps
   * - Hold at FF / SS (sign-off)
     - +3.0 / +26.0 ps
     - +5.3 / +28.5 ps
   * - Insertion delay / skew at SS (own clock report)
     - 277.4 / 46.3 ps
     - 288.3 / 68.9 ps over 16,190 sinks
   * - Static drop, VDD / VSS
     - 2.51% / 2.56%
     - 2.50% / 2.55%
   * - Gcell edges over derated capacity after the repair at global route
     - 50 (58 tracks)
     - 24 (25 tracks)
   * - Placed cells / cell area
     - 65,555 / 11,290 um2
     - 67,184 / 11,449 um2
   * - SLVT share
     - 2.78%
     - 3.06%
   * - Power on the workload at SS
     - 91.7 mW
     - 91.8 mW

The skew rose by 22.6 ps with the 60 spare flops and the moved output unit, and stays below 80 ps. The triangle
port register stands on the east edge 85 um south of its pins (congestion record), with +302.8 ps of setup at SS
on its D pins.

Slack of the paths that the change touches, before it
-----------------------------------------------------

``make spares-change-paths`` on the final database, one corner a session:

.. list-table::
   :header-rows: 1

   * - D pins
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``u_output.tri_out_data`` (24)
     - +302.8 ps
     - +55.2 ps
     - +451.3 ps
     - +23.5 ps
   * - ``u_core_regs`` (249)
     - +48.5 ps
     - +74.7 ps
     - +587.2 ps
     - +28.6 ps

The port register's D paths have about 300 ps of setup, far more than the exchange's estimated 40 ps, so the
exchange stays at the load and does not move to the queue's write. The core registers' worst setup is an event
counter (``hits[31]``), not CONTROL's write path (``pause`` +341.3 ps at SS in the change's edit report).

Sign-off
--------

Run 53, ``signoff run signoff/patch_evaluator_spares.toml -j 8 --record``, about 21 minutes (1,246 s to its last check)::

    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: 41029 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS patch_evaluator_spares: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The spare flops need no entry in the configuration: sign-off's ``equiv`` and ``rtl`` checks passed with them in
the netlist. The project's register proof compares each spare flop's data input with 0, and replaces the flop
by a tie cell on its output in its own copy, since its output reaches only scan inputs (the unpaired flops left
the self-test's inverted register without an answer; ``make spares-equiv-registers-final`` then passed with
16,280 of 16,280 register bits and both self-tests).

Not checked
-----------

- The base was placed with one seed only.
- ``scan_en`` reaches its SE pins in up to 431 ps on the hand-off's first build (Hand-off of release 3.1's base);
  not measured again on this layout.
