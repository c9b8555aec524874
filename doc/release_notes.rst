Release notes, patch evaluator 1.0
==================================

Release 1.0 is the first hand-off of the patch evaluator to chip integration: one flat ASAP7 block of 58,459
synthesized cells (64,580 placed) and 14 SRAM macros, 237.222 x 148.500 um, at 900 MHz on the seven-layer
stack. The release commit is 1f893d4. Its RTL is the one frozen at commit 79fb269, and its layout
is the one of commit 9d6e863, because no flow input changed after that commit.

What is signed off
------------------

The layout is signed off by run 13 (commit 9d6e863, ``make signoff SIGNOFF_OPTIONS=--record``): SIGNOFF PASS with
28 checks passed and 6 not applicable (frozen, antenna, rebuilt, levels, faults and record, each with the sign-off
command's reason), and every own check of ``make signoff`` passing. The release commit is 1f893d4. At that commit
the whole sign-off with ``--release`` (run 14) gave SIGNOFF PASS with 29 checks passed, the record check among
them, and ``make signoff`` from a fresh clone with an empty build folder (run 15) rebuilt the same final DEF, byte
for byte, gave SIGNOFF PASS again and passed every own check, in 37 minutes.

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
--------------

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
---------------------------------------------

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
---------------

- A patch edge that the neighbouring patch runs in the other direction can differ in the last bit (design review
  case C3). Edges run in the same direction, and every corner, are exact.
- Small patches (bicubic factor 1, triangle factors 1 to 3) cost more lane-cycles per vertex than the figures
  required of the sustained workload.
- Quads at uniform factors 44 to 63 send 19 vertices twice in all, where the cache set function puts a strip
  point with two live row points. The reference model predicts each one.
- Two mutants survive the testbench: the release stage of the ring handshake's reset coupling stuck at 0, and an
  inverted write clock at one output FIFO macro. Neither was proved equivalent.
- Hold at FF has 4.1 ps of slack, and the clock report's skew is 70.7 of the 80 ps allowed.
