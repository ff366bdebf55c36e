Loop trial
==========

The reconstruction loop runs from a group's QP and reconstructed pixels to
the next group's QP and prediction in two core cycles, with one register
stage in the middle (specification, Engine schedule). This record covers the
synthesized trials that placed that register, and the timing of the loop as
written in ``rtl/``. The loop does not meet 9.434 ns per cycle at the slow
corner, wherever the register is placed. QP now comes from the fullness one
group earlier, and the loop still misses by 2.5 to 3.9 ns a cycle.

What was synthesized
--------------------

The path under test starts at ``rc_qp`` and the previous group's
reconstruction. It continues through the flatness limit of QP, the
quantization levels, the limiting of ``fb`` and ``fc``, and the MMAP or BP
prediction, quantization and reconstruction of pixels 0, 1 and 2 in turn.
It then goes through the sizes, the costs, the mode decision against the
allowance, ``grp_bits``, and the update in ``dsc_rate_control`` back to
``rc_qp``. Every input of the group came from a register, as the predictor
drives it. The runs from trial E on also carry the history search, the ICH
selection and the history update of ``dsc_ich``.

Synthesis followed the flow: Yosys with ``read_slang``, ``synth`` with the
Kogge-Stone carry map, ABC with the flow's area script and ``-D 9434``, and
the slow Liberty (1.08 V, 125 C). Timing used OpenROAD with ABC's buffers
removed, ``repair_design`` and ``repair_timing``, and 0.28 ns of setup
uncertainty. The unplaced runs have no wire load. Without placement the
resizer cannot build buffer trees, so high-fanout nets read 0.5 to 1 ns
slow there. The placed run used a square floorplan at 55% utilization with
the ports spread round its edge, global placement, estimated parasitics and
repair. It therefore overstates the wires from the group's input registers.
The scripts (``run_trial.sh``, ``synth_trial.tcl``, ``synth_check.tcl``,
``synth_hier.tcl``, ``sta_split.tcl``, ``sta_groups.tcl``,
``place_check.tcl``) are in ``build/loop/``, outside the repository.

Trials
------

Trial A evaluated the three candidate predictions of each pixel in
parallel, quantized each of them, and selected at the end. It was mapped
with the flow's speed script, with a stand-in of the rate update and no
repair. It was too large and no faster. Trial E quantized only the selected prediction, split the
reconstruction into precomputed high bits plus a borrow from the low bits,
and used the real ``dsc_rate_control``. Each cycle is judged against
9.434 ns less 0.28 ns of uncertainty and the flip-flop's setup.

.. list-table::
   :header-rows: 1

   * - Run
     - Middle register
     - Cells
     - First cycle (ns)
     - Second cycle (ns)
   * - A
     - none, whole loop in one path
     - 31,349
     - 24.98 for the whole loop
     -
   * - E
     - none, whole loop in one path
     - 10,603
     - 23.54 for the whole loop
     -
   * - E
     - after pixel 0
     - 10,367
     - 12.43
     - 15.78
   * - E
     - after pixel 1
     - 10,306
     - 11.36
     - 11.58
   * - E
     - after pixel 2
     - 10,966
     - 9.68
     - 9.40
   * - RTL, first version
     - after pixel 1
     - loop with search
     - 12.64
     - 13.54
   * - RTL, restructured
     - after pixel 1
     - loop with search
     - 12.58
     - 11.70
   * - RTL, QP from ``V`` after ``n-1``
     - after pixel 1
     - loop with search
     - 12.49
     - 11.37

Each figure is the arrival at the capturing flip-flop of the worst path
that starts and ends in that cycle. For trial E after pixel 2 the second
cycle's worst path did not pass the middle register at all. It ran from QP
through the cost tables and the decision to the rate update.

The register was placed after pixel 1. Pixels 0 and 1 and the setup of pixel
2 fill the first cycle. Pixel 2, the decision and the rate update fill the
second. Trial E after pixel 2 looked balanced, but its second cycle already
took 9.40 ns from QP alone. That left no room for the history update or any
wire. In the RTL, pixels 0 and 1 alone take 12.5 ns of the first cycle, so a
third pixel cannot join them. Single figures carry about 2 ns of mapping
noise. The first version of the RTL read -7.12 ns mapped flat and -4.39 ns
with its hierarchy kept.

Three restructurings went into the committed RTL. Pixel 0 now compares
differences formed before the level is known, split by the three outcomes of
the ``fb``/``fc`` limiting. Pixel 2 takes its rounded source from the middle
register and forms the scaled residual of each candidate directly. The
middle register also holds the decoded half step and mask, so that pixel 2
does not wait for the decode. Together they cut the QP path round the loop
from 26.18 ns (12.64 plus 13.54) to 23.15 ns (12.54 plus 10.61). That cost
about 5,600 cells.

Loop as committed
-----------------

The specification now takes QP for group ``n+1`` from ``V`` after group
``n-1`` (Rate control), so ``grp_bits`` only updates ``V`` and the padding.
Unplaced, hierarchy kept, 48 evaluators, with that rate control::

    == first cycle: rate control to middle
    u_quant/_9046_/D (sg13g2_dfrbpq_1)      8.603   12.488   -3.885 (VIOLATED)
    == first cycle: inputs to middle
    u_quant/_9046_/D (sg13g2_dfrbpq_1)      8.603   12.449   -3.846 (VIOLATED)
    == second cycle: middle to loop state
    u_quant/_9558_/D (sg13g2_dfrbpq_1)      8.844    9.796   -0.952 (VIOLATED)
    == second cycle: middle to history
    u_ich/_25413_/D (sg13g2_dfrbpq_1)       8.852   11.372   -2.519 (VIOLATED)
    == search: inputs to partial results
    u_ich/_25505_/D (sg13g2_dfrbpq_1)       8.603   11.332   -2.729 (VIOLATED)
    worst slack max -4.210
    tns max -2710.917

.. list-table::
   :header-rows: 1

   * - Path (unplaced)
     - Arrival (ns)
     - Made of
   * - ``rc_qp`` to the middle register
     - 12.49
     - 2.9 to reach pixel 0 (flatness limit, level decode, fanout); 5.2 pixel 0;
       4.4 pixel 1 and the register input
   * - middle register through ``grp_bits`` to ``V``
     - 10.09
     - 3.3 to the decision; 4.2 decision; 2.6 in ``dsc_rate_control``
   * - middle register to the history
     - 11.37
     - 3.3 to the decision; 4.2 decision; 3.9 reconstruction choice, move or
       push
   * - search, first half
     - 11.33
     - 16 errors and a 16-leaf minimum
   * - search, second half
     - 13.14
     - the same from the held source, then the merge with the first half

Placed, flat, 48 evaluators, with the rate control before that change::

    placed, after repair
    worst slack max -8.358
    tns max -9472.261
    Design area 730129 um^2 60% utilization.

.. list-table::
   :header-rows: 1

   * - Path group (placed)
     - Arrival (ns)
   * - group inputs to the middle register
     - 16.87
   * - loop state to the middle register
     - 13.73
   * - middle register to the loop state
     - 12.19
   * - middle register to the history
     - 15.53
   * - history search
     - 16.10

Cells, synthesized alone with the flow's script, ABC buffers excluded:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Plan
   * - ``dsc_quant``
     - 26,660
     - 877
     - 4,500
   * - ``dsc_ich``, 48 evaluators
     - 30,613
     - 1,111
     - 13,000
   * - ``dsc_ich``, 96 evaluators
     - 45,650 (and 46,940 ABC buffers)
     - 991
     -

Diagnosis
---------

Before the change of rate control, every arrangement needed 23 to 25 ns of
logic for one trip round the loop, against about 17.4 ns in two cycles. The
middle register can balance the two cycles but cannot close them. At the
slow corner an 11-bit adder or comparator with its fanout takes 1.2 to
1.5 ns in this kit, not the 1 ns that the plan assumed, and the loop holds
about a dozen of them in series.

With QP one group behind, each cycle still misses on its own. The first
cycle is 3.9 ns over and the second 2.5 ns over. Each half of the search is
2.7 to 4.2 ns over. The remaining steps that the measurements point to are:

- Deliver QP for group ``n+1`` during the slot of group ``n``. It no longer
  depends on group ``n``'s bits, so ``dsc_quant`` can then register the
  decoded levels, half steps and masks, taking about 3 ns out of the first
  cycle.
- Spread the history search over more than two cycles a slot, or over more
  slots with a matching change to the specification, Indexed color
  history, Selection. One half of the entries takes 11.3 to 13.1 ns
  unplaced and 16.1 ns placed.
- Shorten the second cycle by about 2.5 ns. The mode decision (4.2 ns) and
  the history update after it (3.6 ns) are the candidates.

Area diverges for a related reason. One color error (three subtractors and
two maximum stages) maps to about 300 cells, so the 48 search evaluators and
the loop's 27 evaluators of the previous group's colors alone need about
22,000 cells.

Checks
------

The RTL matches the reference model's group trace bit for bit. This holds
for all eight cases in ``tests/cases`` at 48 and 96 evaluators: 70,400
groups each, with random idle cycles between slots and random values on
idle inputs. It also holds with the rate update closed through
``dsc_rate_control``. The random unit tests of the three pixel stages
covered 10^6 groups. Midpoint prediction was checked exhaustively over
levels and sources. A four-state Icarus run of case ``ich_evict`` passed.
Hold timing, the fast corner and routing were not run.

Second round
------------

Four changes went into ``rtl/`` without changing the coding, and the RTL
still matches the reference model bit for bit. Unplaced, the history search
now meets the period and the second cycle misses by 0.2 ns at most. The
first cycle still misses by 2.1 ns.

History search across slots
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The search for group ``n+1`` reads the history after group ``n-1``, which
holds until the end of slot ``n``. The evaluators now only form errors in
slot ``n``, and the errors are registered. With 48 evaluators, entries 0 to
15 are evaluated in the first cycle and entries 16 to 31 in the second, both
into one error register. The first half is reduced in the second cycle
while the second half is evaluated, and the second half (entries 16 to 28)
is reduced and merged in the first cycle of the next slot. The tail errors
are read straight from the register. With 96 evaluators, all 32 errors are
registered in the first cycle and the 29-entry tree runs in the next slot's
first cycle. Only errors and validity are held, so the results stay those of
the history after ``n-1`` however long the gap between slots.

The search results are therefore ready late in the loop's first cycle and
are valid only in that cycle. ``dsc_history_select`` now holds its own part
of the middle register. In the first cycle it reduces the three other
candidates (the previous group's colors after a push, the tail entries
after a move) and renumbers the winner. In the second cycle it compares
that candidate with the best entry, renumbers the best entry in parallel,
and applies the error test with the held level. The best entry wins a tie
after a move to the front and loses it after a push, as in the rank order.

QP and room a cycle ahead
^^^^^^^^^^^^^^^^^^^^^^^^^

``dsc_rate_control`` has a new output ``rc_qp_next``, the value that
``rc_qp`` takes at the next clock edge. In a slot's second cycle it is
``QP_rc`` of the next group, and after ``rc_init`` it carries the slice's
first QP. ``dsc_quant`` registers the levels, half steps and masks decoded
from it in every cycle, so they always match ``rc_qp`` without a case for
the slice start or for gaps. A flat group selects a fixed set instead (luma
level 0, chroma level 1, or 0 when QP is 0), which is a 2:1 multiplexer
after the register. ``dsc_quant`` takes ``rc_qp_next`` in place of
``rc_qp``, and ``dsc_rate`` and ``dsc_core`` carry it.

The room for a group's bits after its mode header (``rc_limit`` less ``V``
less the flatness bit, limited to -1 to 255) is formed in the first cycle
and held in the middle register. ``dsc_mode_decision`` takes it in place of
the allowance and only compares it with the cost sums and the other modes'
bits. This relies on ``rc_limit`` and ``rc_fullness`` changing only at
``grp_done``.

Timing
^^^^^^

Unplaced, hierarchy kept, 48 evaluators, after ``repair_design`` and
``repair_timing``, measured with the same path groups on the committed
netlist and on each step. The required time is 8.85 to 8.95 ns. The
scripts (``run_hier.sh``, ``run_repair.sh``, ``sta_groups2.tcl``,
``path3.tcl``, ``run_bench.sh`` and the bench ``tb_loop.sv``, which now
presents the trace's QP a cycle ahead) are in ``build/loop2/``, outside the
repository.

.. list-table::
   :header-rows: 1

   * - Path (arrival, ns)
     - Committed
     - Search
     - QP ahead
     - Room ahead
     - Renumbering
   * - group inputs to the middle register
     - 12.45
     - 11.25
     - 11.00
     - 10.74
     - 10.93
   * - loop state to the middle register
     - 10.78
     - 10.30
     - 10.87
     - 10.66
     - 10.70
   * - search registers to the middle register
     -
     - 8.77
     - 8.70
     - 8.69
     - 7.98
   * - middle register to rate control
     - 10.09
     - 9.85
     - 10.33
     - 9.72
     - 9.16
   * - middle register to loop state
     - 9.80
     - 9.32
     - 9.26
     - 9.47
     - 8.23
   * - middle register to the history
     - 11.37
     - 11.07
     - 10.92
     - 10.69
     - 9.05
   * - search, group inputs to the search registers
     - 11.33
     - 7.55
     - 7.72
     - 7.72
     - 7.72
   * - search, history to the search registers
     - 12.08
     - 7.34
     - 7.35
     - 7.35
     - 7.35
   * - search, search registers to the search registers
     - 12.09
     - 8.85
     - 8.92
     - 8.93
     - 8.93
   * - worst slack
     - -4.21
     - -2.40
     - -2.15
     - -1.89
     - -2.08
   * - total negative slack
     - -2,711
     - -1,561
     - -1,652
     - -1,607
     - -180

The last column is the state of ``rtl/``. "Renumbering" moved the move-to-front
renumbering of the search candidate into the first cycle and that of the best
entry beside the comparison, so that ``ich_index`` no longer waits for the
comparison's result. Before it, the history update started from
``ich_index`` at 4.7 ns. Its report::

    == first cycle: inputs to middle
    u_quant/_9375_/D (sg13g2_dfrbpq_1)      8.847   10.931   -2.084 (VIOLATED)
    == first cycle: search registers to middle
    u_quant/g_select[1].u_select/_1099_/D (sg13g2_dfrbpq_1)    8.858    7.979    0.879 (MET)
    == second cycle: middle to history
    u_ich/_25824_/D (sg13g2_dfrbpq_1)       8.937    9.052   -0.116 (VIOLATED)
    == search: search registers to search registers
    u_ich/_26094_/D (sg13g2_dfrbpq_1)       8.930    8.929    0.002 (MET)
    worst slack max -2.084
    tns max -180.163

The register costs 3,422 cells (69,152 to 72,574 in the timing wrapper) and
436 flip-flops, most of them the 432 bits of the error register.

A history update prepared for move and push separately, with the move taking
the chosen colors from the history instead of the group's reconstruction,
measured 10.32 ns to the history. The same run moved the unchanged path to
rate control by 1.3 ns, so the change is within the mapping noise and was
not kept.

What remains
^^^^^^^^^^^^

The first cycle arrives at 10.9 ns. About 2.2 ns pass before pixel 0
starts, mostly the selection of the block-prediction pixel from
``grp_bp_offset`` with a fanout of 35, then 4.7 ns for pixel 0 and 3.3 ns
for pixel 1 and the register input. With the levels registered, pixel 0
starts at about 2 ns instead of 2.9 ns, because the input fanout remains. The
candidates are a one-hot block-prediction offset from the predictor, or a
middle register after pixel 0 and the setup of pixel 1, which moves about
3 ns into the second cycle.

The second cycle is within 0.2 ns in the last run, less than the noise of
about 1.5 ns between runs. The mode decision (4.2 ns) and the
reconstruction choice after it are still in series.

The unit bench passed all eight cases at 48 and 96 evaluators, with and
without idle cycles between slots, with the rate loop closed through
``dsc_rate_control`` and open with the trace's QP presented a cycle ahead.
The chip bench passed under signoff (design and bench stages). Placement,
hold, the fast corner and the other signoff stages were not run.

Third round
-----------

Two changes went into ``rtl/`` without changing the coding. The
block-prediction pixel is now selected by a one-hot offset, with the part
from older pixels selected a cycle early, and the flat group's levels are
chosen before the level register. Unplaced, the first cycle arrives at
10.15 ns against 8.85 ns required, 1.3 ns over, and the second cycle is within
0.8 ns. Neither cycle meets the period yet.

One-hot block-prediction offset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``dsc_predictor`` now registers ``grp_bp_select``, one bit per offset from 3
to 10 and all low when BP is off, in place of ``grp_bp_offset``. It also
drives ``grp_bp_select_next``, the value that ``grp_bp_select`` takes at the
next clock edge. Pixel ``p`` of a group reads ``line[k+2-p]`` for select bit
``k``. Entries 3 to 9 of the line were entries 0 to 6 before the last
group's update, so ``dsc_quant`` forms their AND-OR in every cycle from
``grp_bp_select_next`` and the line as it will be after the edge, and
registers it. In the group's first cycle only the newest three pixels
remain, which is one to three AND terms ORed with the held part. The
binary selection with its fanout of 35 is gone, and pixel 0 now starts
about 1 ns after the clock.

Levels chosen a cycle ahead
^^^^^^^^^^^^^^^^^^^^^^^^^^^

``dsc_predictor`` drives ``grp_flat_next``, the value that ``grp_flat``
takes at the next edge. ``dsc_quant`` decodes the levels, half steps and
masks from ``rc_qp_next`` and ``grp_flat_next`` together and registers the
result, so the 2:1 multiplexer after the register is removed. The other
logic ahead of pixel 0 depends on ``grp_src``, ``grp_b``, ``grp_c``,
``grp_fb``, ``grp_fc`` and the line flags, which the predictor loads at the
same edge that starts the slot when slots follow back to back. It cannot move
into the previous cycle without the predictor presenting the group a cycle
earlier.

Timing
^^^^^^

Unplaced, hierarchy kept, 48 evaluators, after ``repair_design`` and
``repair_timing``, measured with the second round's path groups. The wrapper
``loop_check`` drives ``grp_bp_select_next`` and ``grp_flat_next`` from
registers. The predictor's path into the held selection was timed in a
second wrapper, ``bp_check``, with ``dsc_predictor_window``, the one-hot
decode and ``dsc_quant``. It arrives at 7.40 ns and meets with 1.5 ns of
slack: 4.45 ns in the SAD comparisons, 0.5 ns in the decode, 1.7 ns on
one select bit that drives 79 loads without a buffer tree, and 0.8 ns in the
AND-OR. The scripts and the bench are in ``build/loop3/``, outside the
repository.

.. list-table::
   :header-rows: 1

   * - Path (arrival, ns)
     - Second round
     - One-hot BP
     - Levels ahead
     - Sums and signs (not kept)
   * - group inputs to the middle register
     - 10.93
     - 9.93
     - 10.15
     - 10.56
   * - loop state to the middle register
     - 10.70
     - 9.90
     - 10.09
     - 10.56
   * - search registers to the middle register
     - 7.98
     - 7.94
     - 7.78
     - 7.78
   * - middle register to rate control
     - 9.16
     - 9.64
     - 9.72
     - 9.59
   * - middle register to loop state
     - 8.23
     - 8.49
     - 8.67
     - 8.61
   * - middle register to the history
     - 9.05
     - 9.82
     - 9.72
     - 9.53
   * - search, search registers to the search registers
     - 8.93
     - 8.81
     - 8.82
     - 8.82
   * - worst slack
     - -2.08
     - -1.07
     - -1.30
     - -1.72
   * - total negative slack
     - -180
     - -565
     - -370
     - -246
   * - cells after repair
     - 70,793
     - 70,294
     - 70,858
     - 70,723

The "Levels ahead" column is the state of ``rtl/``. Its report::

    == first cycle: inputs to middle
    u_quant/_8379_/D (sg13g2_dfrbpq_1)      8.849   10.151   -1.302 (VIOLATED)
    == first cycle: loop state to middle
    u_quant/_8373_/D (sg13g2_dfrbpq_1)      8.882   10.094   -1.211 (VIOLATED)
    == second cycle: middle to history
    u_ich/_25902_/D (sg13g2_dfrbpq_1)       8.951    9.719   -0.768 (VIOLATED)
    == search: search registers to search registers
    u_ich/_26212_/D (sg13g2_dfrbpq_1)       8.921    8.822    0.099 (MET)
    worst slack max -1.302
    tns max -369.895

The one-hot offset took 1.0 ns out of the first cycle. The second change
measured 0.2 ns worse, which is within the noise between runs. The level
register now drives 66 loads directly instead of through the multiplexer,
and without placement the resizer builds no buffer tree for it. It was kept
because it removes a gate level that placement cannot remove. The second
cycle's paths did not change in the RTL, and their spread of 0.5 to 0.8 ns
across the three runs is mapping noise.

The worst first-cycle path now starts at ``grp_line_first``. It spends
1.0 ns in the choice of the left neighbour and its fanout, 5.4 ns in pixel 0,
3.5 ns in pixel 1 and 0.2 ns at the register input. Within pixel 0 the
subtractors ahead of the comparisons were mapped by the area script as
ripple chains of about 2 ns.

A trial rewrote each comparison of a difference with a limit in
``dsc_mmap_start`` as the sign of one multi-operand sum, so that each
could map to carry-save stages and one carry chain. It matched the model
on all cases but arrived at 10.56 ns, and it was not kept.

Middle register after pixel 0
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

This option was estimated from the measured paths and not synthesized.
Pixel 0 ends at 6.4 ns, so the first cycle would meet. Pixel 1 would then
take its 3.5 ns ahead of pixel 2, the decision and the history update,
which now arrive at 9.7 ns from the middle register. That puts the second
cycle at about 13 ns, 4 ns over. Trial E measured 12.43 ns and 15.78 ns for
the same split. The option was not taken.

What remains
^^^^^^^^^^^^

The first cycle is 1.3 ns over and the second up to 0.8 ns over, unplaced,
before any margin for placement. The candidates for the first cycle are:

- Present group ``n+1`` to the loop a cycle before its slot. With a second
  stage of group registers in the predictor, the differences of ``b``, ``c``,
  ``fb``, ``fc`` and the source, their comparisons with the next level, the
  rounding of the source and the left-neighbour choice can all be
  registered ahead. Only the terms with the last group's pixels would then
  remain in pixel 0.
- Map the loop with the flow's speed script, or keep the carry structure
  of the subtractors in ``dsc_mmap_start`` through ABC.
- Duplicate the level and half-step registers per pixel stage, so that no
  register drives 66 loads.

The second cycle still holds the mode decision and the history update in
series.

Checks
^^^^^^

The unit bench passed all eight cases at 48 and 96 evaluators, with and
without idle cycles, with the rate loop closed and open: 40 runs, every one
bit-exact against the model. It now presents the next group's one-hot and
flatness in the previous group's second cycle. The bench detects a held
selection that ignores the line update (10,386 mismatches on ``workload``).
The chip bench passed under signoff (design and bench stages) after each
step. The timing of 96 evaluators, placement, hold, the fast corner and the
other signoff stages were not run.
