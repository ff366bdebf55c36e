Runs
====

One row per run that reached a stage. Timing is at the slow corner with
ideal clocks before the clock tree; area is standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
   * - loop trial, first round
     - loop units alone
     - synthesis, repair, unplaced
     - -4.21
     - -2,711
     - not run
     - not run
     - not run
     - 
   * - first placement
     - working tree of 06:19
     - placement and repair
     - -7.816
     - -6,008
     - 0.00
     - 1,869 (global route probe)
     - not run
     - 1.636

   * - loop trial, second round
     - loop units alone, ``341373f``
     - synthesis, repair, unplaced
     - -2.08
     - -180
     - not run
     - not run
     - not run
     - 
   * - CI run, clean checkout, empty HOME
     - ``683cdc7``
     - global and detailed placement, checks
     - not reported
     - 
     - 
     - 
     - not run
     - 
   * - second placement
     - ``341373f``
     - placement and repair
     - -5.119
     - -4,767
     - 0.00
     - not run
     - not run
     - 1.652
   * - loop trial, third round
     - loop units alone, ``65339a5``
     - synthesis, repair, unplaced
     - -1.30
     - -370
     - not run
     - not run
     - not run
     - 
   * - loop trial, group prediction
     - ``dsc_quant`` and rate control, working tree
     - synthesis, repair, unplaced
     - 0.33 (both loop cycles within 7.0 ns)
     - 0
     - not run
     - not run
     - not run
     - 0.509

   * - third placement
     - ``65339a5``
     - placement and repair
     - -4.753
     - -4,602
     - 0.00
     - not run
     - not run
     - 1.652
   * - fourth placement, fullness and padding later
     - ``fffa169`` with the first change of round four
     - placement and repair
     - -4.040
     - -3,950
     - 0.00
     - not run
     - not run
     - 1.664
   * - fourth placement
     - ``fffa169`` with the three changes of round four
     - placement and repair
     - -3.590
     - -2,746
     - 0.00
     - not run
     - not run
     - 1.655
   * - loop fence, placement not timing-driven
     - ``fffa169`` with the first change of round four
     - global and detailed placement, before repair
     - -15.141
     - -18,492
     - not run
     - not run
     - not run
     - 
   * - first pass, clock tree and repair
     - ``fffa169``, flow ``4979f57``
     - scan stitching, clock tree, hold repair by mode and corner
     - -5.24
     - -5,179
     - 0.03
     - not run
     - not run
     - 
   * - first pass, global route
     - ``fffa169``, flow ``4979f57``
     - global route, Metal2 to Metal5 at 0.5, 0.3, 0.15, 0.1
     - 
     - 
     - 
     - 0
     - not run
     - 
   * - first pass, detailed route
     - ``fffa169``, flow ``46345d6``
     - detailed route at 12 threads; its antenna repair had not ended
     - 
     - 
     - 
     - 0
     - 0 (router)
     - 
   * - second clock tree
     - ``fffa169``, copy of the first pass's placement
     - clock tree only, insertion 3.411 ns and skew 0.320 ns at slow
     - 
     - 
     - 
     - not run
     - not run
     - 
   * - second pass
     - ``9ad775c``, flow ``d55382b`` to ``e8851a1``
     - GDS with seal ring and fill; whole ``signoff run``
     - -4.854 (sign-off)
     - -5,724 (sign-off)
     - -0.686 (sign-off, slow)
     - 0
     - 0 (router); sign-off's DRC in ``second_pass.rst``
     - 1.772
   * - second pass, whole run repeated
     - same GDS, sign-off configuration of ``5dcbd08``
     - whole ``signoff run`` to its verdict, SIGNOFF OPEN
     - -4.854 (sign-off)
     - -5,724 (sign-off)
     - -0.686 (sign-off, slow)
     - 0
     - density rules only (M2.j, 63 windows)
     - 1.772
   * - ECO stage
     - second pass's ``5_route.odb``, ``flow/eco.tcl`` of ``8fbe730``, fill of ``c0fc262``
     - ``--only`` runs; 64 clock trunk nets open, not signed
     - -5.271 (sign-off)
     - -5,901 (sign-off)
     - -0.028 (sign-off, fast)
     - 0
     - 0 (router); density passes
     - 1.776
   * - placement of the group-form loop
     - ``979786f``, placement hooks of ``8bf5c50`` (07:30 state)
     - placement and the flow's repair
     - -2.592
     - -2,749
     - +0.005
     - not run
     - not run
     - 1.810
   * - placement of the group-form loop, second round
     - ``cff92d0``, flow of ``8bf5c50`` and later
     - placement, clock tree with repair, global route
     - -1.184 (placement), -1.506 (tree, propagated)
     - -417 (placement)
     - -0.027 (shift, slow, after the tree)
     - 0
     - not run
     - 1.800
   * - placement of the group-form loop, third round
     - ``6014cf7``
     - detailed placement, no repair
     - -1.587 (before repair)
     - -516
     - -0.618 (before repair)
     - not run
     - not run
     - 
   * - placement of the group-form loop, third round, whole stage
     - ``6014cf7`` (frozen)
     - placement with repair, ``make place-timing``
     - -0.345
     - -13.0
     - 0.037
     - not run
     - not run
     - 1.838
   * - placement of the group-form loop, fourth round, whole stage
     - ``0eb56bf`` (frozen)
     - placement with repair, ``make place-timing``
     - -0.314
     - -1.1
     - 0.032
     - not run
     - not run
     - 1.822
   * - third pass
     - ``6014cf7``, flow of ``620fb6d``
     - tree and repair, global route, detailed route, post-route hold (fast corner)
     - -0.331 (tree, propagated); -3.401 (extracted routed design)
     - -12.6 (tree); -959 (routed)
     - +0.060 (tree); -0.548 slow, -0.102 fast (routed)
     - 0
     - 0 after detailed route
     - 
   * - channel blockages over stacked SRAMs
     - ``0eb56bf``
     - placement, stopped in the repair
     - -3.31 (before repair), -1.97 (in the repair)
     - -1,176 (before repair)
     - not run
     - not run
     - not run
     - 
   * - fourth round, tree and global route
     - ``0eb56bf``, flow of ``3f646cc``
     - tree and repair; global route overflowed
     - -0.262 (tree, propagated)
     - 
     - +0.031 (slow), +0.085 (fast)
     - 2 (input FIFO channel mouth)
     - not run
     - 
   * - fourth round, global route with repair on its parasitics
     - ``0eb56bf``, flow of ``9b3ed9f``
     - global route, design, setup and hold repair at the slow corner, global route again
     - -2.787 before, -0.935 after the setup repair (global route parasitics)
     - -476.7 before, -150.5 after
     - -1.506 before (pixel inputs, slow)
     - 0
     - not run
     - 
   * - floorplan trial: input FIFO in a row, east column off the edge
     - ``0eb56bf``, flow of ``24e4b73`` with the trial's macro placement
     - placement, tree, global route with repair
     - -0.545 (placed), -0.953 (tree), -3.144 before and -1.206 after the setup repair (global route)
     - -33.8 (placed)
     - -0.875 before repair (global route, slow)
     - 0
     - not run
     - 
   * - change routing from the existing wires, third pass
     - ``6014cf7``
     - electrical repair and detailed route of the changes on the routed database
     - 
     - 
     - 
     - 
     - 1.37 million after one iteration with the extraction in the session; 0 after ten without it
     - 
   * - global route probe, clocks on Metal4 and Metal5, fourth round
     - ``0eb56bf``
     - first global route of the tree, no repair (``make grt-probe``)
     - -2.554
     - 
     - -0.531 (slow)
     - 0
     - not run
     - 
   * - fourth round, global route stage (flow of ``2cb9ccf``)
     - ``0eb56bf``
     - global route, setup repair, second global route, antennas
     - -1.136 after repair, -1.716 after the second route
     - -172.5 after repair
     - -0.255 (slow)
     - 0
     - not run
     - 
   * - post-route sizing trial, third pass
     - ``6014cf7``
     - setup sizing on the detailed route's extraction, not routed again
     - -0.723 (from -3.401)
     - -86.8
     - -0.548 (slow, before the hold sessions)
     - 
     - not run
     - 
   * - post-route sequence, third pass
     - ``6014cf7``
     - hold sessions at both corners, electrical repair, change routing
     - -3.401
     - 
     - +0.048 (fast), +0.049 (slow)
     - 
     - 0, with 5 nets left open (no guides)
     - 
   * - fourth round, detailed route (flow of ``2cb9ccf``)
     - ``0eb56bf``
     - detailed route, extraction, before any post-route change
     - -2.930
     - -317.1
     - -0.268 (slow)
     - 
     - 0 violations
     - 
   * - fourth round, post-route sequence and finish (post-route scripts of ``9db3564``)
     - ``0eb56bf``
     - hold sessions, design repair, change routing, antennas, fill, GDS, seal ring and fill
     - 
     - 
     - +0.031 (fast), +0.200 (slow func), +0.141 (slow shift)
     - 
     - 0 violations, 0 open nets, 0 antenna nets
     - 
   * - fourth round, whole sign-off run (``d12390d``)
     - ``0eb56bf``
     - ``SIGNOFF FAIL``: slack, electrical, clocks, drc (GFil.g 14.96%), rtl, record
     - -2.860
     - -183.3
     - -0.081 (shift, fast)
     - 
     - GFil.g only
     - 1.961
   * - fitted capacitance, global route stage (``r5``, ``33d1de6``)
     - ``0eb56bf``
     - global route, repair, second global route (fitted estimate)
     - -4.559 before, -2.000 after repair, -2.854 after the second route
     - -879.5 after repair
     - -0.086 (slow)
     - 0
     - not run
     - 
   * - fifth pass, placement (``a33476e``, fitted capacitance)
     - ``0eb56bf``
     - placement and repair
     - -0.251
     - -6.8
     - +0.066
     - 
     - not run
     - 
   * - fifth pass, tree and its repair
     - ``0eb56bf``
     - clock tree, repair at slow and fast
     - -0.259
     - 
     - +0.034 (slow), +0.101 (fast)
     - 
     - not run
     - 
   * - fifth pass, global route stage (``dad5dde``, second repair)
     - ``0eb56bf``
     - global route, repair, second route, second repair, incremental route, antennas (fitted estimate)
     - -2.954 before, -1.102 after the repair, -1.905 after the second route, -0.724 after the second repair
     - 
     - -0.271 (slow)
     - 0
     - not run
     - 
   * - fifth pass, detailed route and post-route sessions (``e334447``)
     - ``0eb56bf``
     - detailed route, extraction, setup and hold sessions, change routing, antennas, finish
     - -0.576 extracted, -0.132 after sizing
     - 
     - +0.150 (fast), +0.051 (slow)
     - 0
     - density deck passes
     - 
   * - fifth pass, sign-off in groups (timing, layout, gatesim, power and IR)
     - ``0eb56bf``
     - ``SIGNOFF PARTIAL``: slack, clocks, electrical open; the rest of these groups pass
     - -0.255
     - -9.70
     - -0.073 (shift, fast)
     - 
     - not run in these groups
     - 
   * - post-route setup margin trial (``r6m``, ``9bf96c8``)
     - ``0eb56bf``
     - post-route setup and hold sessions, stopped before change routing
     - -0.131 (from -0.576)
     - 
     - +0.150 (fast), +0.051 (slow)
     - 
     - not run
     - 
   * - change stage, trials (``eco``, ``a40de19``)
     - ``0eb56bf``
     - edits on sign-off's extraction, stopped: design repair, setup sizing, a buffer on every far tie cell
     - -0.347, -0.181 (stage's own timer); the third stopped in its global route after 33 minutes
     - 
     - 
     - 
     - not run
     - 
   * - change stage, first round (``eco``, ``a40de19``)
     - ``0eb56bf``
     - edits, change routing, antennas, finish; sign-off in groups
     - -0.0146 (3 endpoints)
     - -0.044
     - -0.021 (func and bist, fast)
     - 0
     - LVS 24/24; DRC in the record
     - 1.993
   * - change stage, second round (``eco2``, ``f46f360``)
     - ``0eb56bf``
     - edits on the first round's extraction, change routing, antennas; sign-off's timing and antenna checks
     - see ``eco_fifth.rst``
     - 
     - 
     - 0
     - not run
     - 
   * - change stage, third round (``eco3``, ``70bdbf6``)
     - ``0eb56bf``
     - one hold delay cell, change routing, GDS; whole sign-off run with ``--record`` (``0dfabc6``)
     - +0.006
     - 0
     - +0.054
     - 0
     - 0 (whole DRC deck with density)
     - 1.993
   * - change stage, fourth round (``eco4``, ``f3e9e57``)
     - ``0eb56bf``
     - ring multiplexer's clock input moved, SRAM input drivers, change routing, GDS; whole sign-off run with ``--record`` at ``62daa56``: SIGNOFF PASS
     - +0.004
     - 0
     - +0.054
     - 0
     - 0 (whole DRC deck with density)
     - 1.993
   * - change stage, fifth round, first run (``eco5``, ``23f0a67``)
     - ``0eb56bf``
     - clock tree edits for the project's clock report, a whole tree level bypassed; change routing, GDS; sign-off's timing group: electrical failed (fanout 9 against 8 on one clock buffer)
     - +0.004
     - 0
     - +0.076
     - 0
     - not run
     - 1.993
   * - change stage, fifth round (``eco5``, ``7eef5d8``)
     - ``0eb56bf``
     - three leaf buffers up a level instead; change routing, GDS; whole sign-off run with ``--record`` at ``7eef5d8``: SIGNOFF PASS; project's clock report PASS (skew 0.543 ns slow)
     - +0.004
     - 0
     - +0.061
     - 0
     - 0 (whole DRC deck with density)
     - 1.993
   * - release run, clean checkout of ``0431cfc`` (``runs/release.rst``)
     - ``0eb56bf``
     - ``make finish`` (routed GDS of the flow) in 3 h 01 min; identical to the signed chain through detailed routing, different from the post-route setup session on; change rounds and whole run not made
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - not read
   * - sixth pass (``base``, ``7f20c71`` to ``2156037``)
     - ``7f20c71``
     - ``make finish`` from an empty build folder (3 h 39 min), routed GDS; sign-off's timing groups on the routed database; gate-level bench 24 of 24, scan flush and four-state check pass
     - -0.495 (sign-off)
     - -17.6
     - -0.104
     - 0
     - 0 (detailed routing)
     - not read
   * - sixth pass, change stage's first round (``eco``, ``a84f3e2``)
     - ``7f20c71``
     - hold pins, ring multiplexer's clock move, electrical fixes, change routing, GDS; sign-off's timing groups: clocks pass, hold met
     - -0.302 (sign-off)
     - -23
     - +0.027
     - 0
     - 0 (change routing)
     - not read
   * - sixth pass, change stage's second round (``eco2``, ``aaf9f6e``)
     - ``7f20c71``
     - gate stages buffered from 40 um of net, change routing; sign-off's timing groups: clocks and electrical pass, hold met
     - -0.182 (sign-off)
     - -3.35
     - +0.027
     - 0
     - 0 (change routing)
     - not read
   * - sixth pass, change stage's third round (``eco3``, ``130185d``)
     - ``7f20c71``
     - clock tree edits (FIFO leaves up, buffer behind the div_clk multiplexer), data path edits, change routing; sign-off's timing groups: clocks and electrical pass, hold met; clock report passes
     - -0.081 (sign-off)
     - -0.196
     - +0.0002
     - 0
     - 0 (change routing)
     - not read
   * - sixth pass, change stage's fourth round (``eco4``, ``3eb184d``)
     - ``7f20c71``
     - data path edits, three SRAM hold cells, change routing, GDS; whole sign-off run with ``--record`` at ``34a53f2``: SIGNOFF PASS; project's clock report PASS (skew 0.564 ns slow)
     - +0.009 (sign-off)
     - 0
     - +0.027
     - 0
     - 0 (whole DRC deck with density)
     - 2.006
   * - chain of ``5f43d9f`` to ``4ae382e``, variant ``base`` to GDS, stricter antenna check (``antenna_sram.rst``)
     - ``7f20c71``
     - flow to GDS; antennas with the SRAMs' own metal: 30 markers over 220 (three nets), 58 at 200 to 220
     - -0.569 (post-route session)
     - not read
     - +0.108 (slow session)
     - 0
     - 0 (detailed routing)
     - not read
   * - fifth round's trial on the detailed route of ``base`` (``flow/eco_diodes.tcl``, ``antenna_sram.rst``)
     - ``7f20c71``
     - 2,858 diodes placed, incremental global route with congestion, detailed routing not converging, stopped in its sixth iteration
     - not read
     - not read
     - not read
     - 5,885 (incremental)
     - 8,165 after the sixth iteration
     - not read
   * - stricter antenna check on the fourth round's GDS (``eco4``, this chain's, ``antenna_sram.rst``)
     - ``7f20c71``
     - 30 markers over 220 (three nets: 235.5 and 232.6 at ``u_in_fifo_lo``, 235.3 at ``u_line_buf_co``), 66 at 200 to 220
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - fifth round's trial on the second round's routed database (``trial6``, ``2f70351``, ``antenna_sram.rst``)
     - ``7f20c71``
     - 2,380 diodes joined within reach, 403 removed, 454 targets without one; stricter antenna check: 0 markers over 220, 66 at 200 to 220
     - not read
     - not read
     - not read
     - 0 (incremental)
     - 0 (change routing)
     - not read
   * - sixth pass, change stage's fifth round (``eco5``, ``2f70351``, ``antenna_sram.rst``)
     - ``7f20c71``
     - 2,381 diodes at the SRAMs, 452 targets without one, change routing, GDS; whole sign-off run: SIGNOFF FAIL (electrical: slew at 41 input FIFO SRAM pins); stricter antenna check: 0 markers over 220, 56 at 200 to 220
     - +0.0014 (sign-off)
     - 0
     - +0.0186
     - 0 (incremental)
     - 0 (whole DRC deck with density)
     - 2.019
   * - global route trials of the fifth round's forms on the base's detailed route (``trial7_*``, ``935db90``, ``antenna_sram.rst``)
     - ``7f20c71``
     - incremental global route of the 2,438 diode nets, then stopped: 628.1 mm (wires off after the start, room 0.3) to 403.5 mm (wires off before, no room held back), 358.7 mm of wire before
     - not read
     - not read
     - not read
     - 671 to 0
     - not run
     - not read
   * - fifth round's present form on the base's detailed route (``trial9``, ``935db90``, ``antenna_sram.rst``)
     - ``7f20c71``
     - 2,500 diodes joined, 358 targets without one; change routing clean, the 2,811 nets routed again 550.1 mm against 562.0 mm before; check_antennas 74, 9, 8 nets, stopped in the third antenna round; no GDS, stricter check not run
     - not read
     - not read
     - not read
     - 0 (incremental)
     - 0 (change routing)
     - not read

Records: ``loop_trial.rst`` (where the loop's middle register goes, and why
the loop misses), ``loop_trial_mmap.rst`` (the loop of the group prediction
within 7.0 ns a cycle unplaced), ``placement_first.rst`` (size, paths, congestion),
``function.rst`` (bench, coverage and mutants), ``placement_second.rst``,
``placement_third.rst`` and ``placement_fourth.rst`` (the placed loop after
the second, third and fourth rounds, and the loop fence), ``first_pass.rst``
(scan, clock tree, repair after the tree and routing), ``second_pass.rst``
(the frozen RTL to GDS and the whole sign-off run), ``ir_first.rst`` (the
first IR maps), ``eco_pass.rst`` (the change stage on the routed database),
``placement_group_form.rst`` (the placements of the group-form loop),
``third_pass.rst`` (the group-form RTL through detailed routing, the
detours round the SRAMs, the held post-route routing), ``fourth_pass.rst``
(the causes read on the third pass's routed database, the repair on the
global route's parasitics, the floorplan trial, the routing of changes
from the existing wires, the clock layers, the global route stage with
them, the post-route sizing and the guides of the post-route sessions' nets,
the fourth round's whole sign-off run), ``fifth_pass.rst`` (the frozen RTL
with the fitted layer capacitance, the fill trial, the rtl check on the
floorplan's netlist), ``eco_fifth.rst`` (the change stage on the fifth
pass's routed database, its trials and five rounds, and the whole
sign-off runs of the third, fourth and fifth rounds), ``release.rst``
(the clean-checkout run of release 1.0), ``sixth_pass.rst`` (the mended
BIST command register through the flow, its four change rounds and their
trials, and the whole sign-off runs of the second and fourth rounds),
``antenna_sram.rst`` (the antennas at the SRAMs that sign-off does not
see, the stricter check, the diodes of the fifth round and their trials).
