Loop trial, group prediction
============================

MMAP now predicts a group's three pixels from the previous group's last
reconstruction ``a`` and the running sum ``S`` of the earlier pixels'
dequantized residuals (specification, Prediction). Every term that does not
depend on ``S`` is formed ahead, so each pixel step is a set of compares of
``S`` against its thresholds, one subtraction and a select. This record
covers the synthesized trials of that loop, where its middle register went,
and what still misses.

What was synthesized
--------------------

``scripts/loop_trial.sv`` closes ``dsc_quant`` with all its submodules
through ``dsc_rate_control``, since the next group's room comes from the bit
count. ``make loop-trial`` runs ``scripts/loop_trial.sh``. Yosys reads the
RTL with ``read_slang``, keeps every module as the flow does, maps with the
Kogge-Stone carry map, the flow's area script and ``abc -D 9434`` to the
slow Liberty (1.08 V, 125 C). OpenROAD then removes ABC's buffers, buffers
the inputs, and runs ``repair_design`` and ``repair_timing`` unplaced, with
0.28 ns of setup uncertainty on the 9.434 ns clock. The inputs are driven by
a flip-flop's output. The predictor's next-group values (``grp_src_next``,
``grp_neighbours_next``, ``grp_filtered_next``) arrive at 3.0 ns, an
estimate of the take select after the filter adders. The history search of
``dsc_ich`` is outside the trial, so its results arrive as from registers.

Each figure is the arrival of the worst path at its capturing flip-flop. The
first cycle ends at the middle register, and the second starts there. The
gate is 7.0 ns for each. From attempt C on, ``repair_timing`` runs with
2.154 ns of setup margin, which makes it work down to a 7.0 ns arrival.
Without the margin the repair stops once every path meets the period, which
leaves the loop's paths near 8.9 ns.

Middle register
---------------

The register sits after pixel 1, where the two cycles come out even. After
pixel 0 the second cycle would hold two pixel steps and the decision, and
after pixel 2 the first would hold three steps. It holds the running sum after pixel 1,
pixel 2's thresholds, clamped outcomes and reconstruction candidates, the
residuals of pixels 0 and 1, and pixel 1's outcome with its reconstruction
candidates. It also holds pixel 2's unclamped residuals for both signs,
already less the running sum, once for each outcome of pixel 1. The history
candidates' errors, the levels and the room complete it. It loads in every
cycle, because nothing reads it outside the cycle after ``grp_start``.

The first cycle forms the terms from ``a``, settles pixel 0 from its four
quantized outcomes, and works pixel 1 out for each of those four residuals
before pixel 0's outcome selects. The second cycle compares the sum with
pixel 2's thresholds. It looks up each component's cost for each of pixel
2's four outcomes and selects, so the decision adds one sum and its sign
after the compare.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Cells
     - First cycle (ns)
     - Second cycle (ns)
   * - A
     - first RTL of the group form, repair to the period
     - 48,038
     - 9.46 (history), 8.60 (MMAP)
     - 8.92
   * - B
     - pixel 1 for each of pixel 0's residuals, sizes from fit masks,
       register without enable
     - 51,612
     - 9.28
     - 8.91
   * - C
     - history choice in the second cycle, BP through the left quantizer,
       repair to 7.0 ns
     - 44,884
     - 8.59
     - 9.00
   * - D
     - AND-OR selects, a copy of ``a`` per pixel, one sum for the decision
     - 46,507
     - 7.79
     - 8.46
   * - E
     - pixel 0's bound in its outcome, first-line clamps in cycle 1, pixel
       1's residual in cycle 1, cost per outcome of pixel 2
     - 47,613
     - 7.25
     - 7.40
   * - F
     - bounds chosen ahead of the quantizers, reconstruction select apart
     - 46,079
     - 7.58
     - 7.75
   * - G
     - neighbour order registered ahead, pixel 2's unclamped residuals in
       cycle 1, last reconstruction select per component
     - 48,934
     - 7.26
     - 6.91
   * - H
     - pixel 1's residual selected outside its step
     - 48,715
     - 7.49
     - 7.03
   * - I
     - second copy of the blended values, pixel 1's reconstruction
       selected in cycle 2
     - 48,789
     - 7.32
     - 6.96
   * - J
     - copies of the newest block-prediction selects per pixel
     - 48,618
     - 7.11
     - 7.26
   * - K
     - level applied to the fit masks instead of the cost table, pixel 2's
       unclamped residuals selected after the register
     - 48,728
     - 7.21
     - 6.75
   * - L
     - ``cc - bb`` formed ahead
     - 48,233
     - 6.92
     - 6.78
   * - M
     - the blended values' own registers kept, so that their copy survives
     - 48,319
     - 6.92
     - 6.77

Cells are Yosys's count with ABC's buffers. Without them attempt M has
45,545, of which 2,388 are flip-flops. Between runs of similar RTL the
figures move by up to 0.4 ns, so single steps below that are not
meaningful. Attempt M is the state of ``rtl/``. Its report::

    loop trial: 45545 cells without abc's buffers
    == first cycle: into the middle register
    u_quant/g_pixel[1].held_over_choice[21]$_DFF_P_/D (sg13g2_dfrbpq_1)    8.94    6.92    2.02 (MET)
    == second cycle: out of the middle register
    u_quant/sym[42]$_DFFE_PP_/D (sg13g2_dfrbpq_1)    8.87    6.77    2.10 (MET)
    == next-group setup
    u_quant/corner[8]$_DFF_P_/D (sg13g2_dfrbpq_1)    8.96    7.27    1.69 (MET)
    == whole design
    u_quant/corner[58]$_DFF_P_/D (sg13g2_dfrbpq_1)    8.95    8.62    0.33 (MET)
    loop trial: first cycle 6.92 ns, second cycle 6.77 ns, whole design 8.62 ns, limit 7.00 ns
    loop trial: PASS

The first cycle's worst path starts at a copy of ``a`` and runs through a
pixel 0 quantizer, pixel 1's compares and its outcome to the middle
register. The second cycle's starts at pixel 1's registered outcome and
runs through pixel 2's reconstruction, the decision and the symbol select.

Causes and fixes
----------------

Yosys shares one subtractor behind a multiplexer that selects between two
differences, which puts the compare in series with the subtraction. Attempt
C lost about 1.5 ns that way in the quantizer and in pixel 2's step. Every
select between arithmetic results is therefore written as AND-OR.

ABC maps each kept module against the whole period, so it builds ripple
adders and compares wherever a module's own paths fit 9.4 ns. The loop's
depth has to come from the RTL. Without placement the resizer builds no
buffer trees, and a select that drives 30 to 70 loads costs 1 to 1.6 ns.
The copies of ``a``, the neighbour order, the blended values and the
block-prediction selects are registers with ``keep``. All of them survive
in the netlist: 81 copies of ``a``, 9 of ``bp_use``, 3 of ``first_line``,
81 of the blended values, 18 of the order and 6 of the selects.

What remains
------------

Both cycles meet the gate, by 0.08 and 0.23 ns, which is less than the
spread between runs. Attempts J and K missed with the same structure.

The worst path of the trial is not in the loop. It runs from the slice's
first QP in rate control (``lines_product`` through ``qp_first`` to
``rc_qp_next``, 3.4 ns), through the level decode and the blend, to the
``cc - bb`` registers, and arrives at 8.62 ns against 8.95 ns required. It
must still meet the period once placed. Giving the slice's first QP a
register, with one more cycle between ``rc_init`` and the slice's first
group, would remove it. The same registers from the predictor's next-group
values arrive at 7.27 ns with the 3.0 ns input estimate. The
history search's results, the history update in ``dsc_ich``, placement,
hold and the fast corner were not run. The chip bench, with the testbench
as committed, passed bit for bit on the RTL of every attempt (17 of 17
items, Verilator).

Second round, from the placed paths
-----------------------------------

The first placement of the whole chip (slow corner, functional mode, after
detailed placement and before the placer's timing repair) misses
``core_clk`` by 3.94 ns. The failing paths fall into two classes, which the
trial above either left out or underrated.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Slack (ns)
   * - loop second cycle to the history
     - ``u_ich/entry[*]`` (832), arrival 12.74 ns
     - -3.94
   * -
     - ``u_quant/recon_pixels`` (78)
     - -3.36
   * -
     - ``u_quant/left`` (81)
     - -2.65
   * -
     - ``u_quant/sym``, ``u_ich/entry_valid``, ``u_quant/predicted``,
       ``u_quant/grp_bits``
     - -2.42, -2.29, -2.26, -1.5
   * - rate control to the next group's setup
     - ``u_quant/corner[*]`` (90)
     - -3.745
   * -
     - ``high_order``, ``low_order``
     - -3.70
   * -
     - ``source_down``, ``source_up``, ``blend_b``, ``bound_b``,
       ``low_bound``, ``high_bound``
     - -2.99 to -2.88

In the first class the mode decision arrives at 8.4 ns placed, and one
select (an ``o21ai_1`` with 1.47 ns of slew, 1.58 ns) takes the move or
push choice to all 32 x 26 bits of the history. The trial had no
``dsc_ich``. In the second the slice's first QP is computed from
``lines_product`` in the cycle before the first group (5.06 ns inside
``dsc_rate_control``), and the level decode and the blend follow it. The
trial reported this path only as its whole-design worst, at 8.62 ns.

Changes
~~~~~~~

Rate control registers the slice's first two QPs in the cycle after
``rc_init``, and the predictor starts the slice's first group three cycles
after ``rc_init`` instead of two. The ceiling ``C(n+1)`` is formed a group
ahead, biased by 9216, so that ``QP_rc(n+1)`` is one addition of ``V(n-1)``
and a clamp. It is registered in the cycle in which ``V(n-1)`` is written,
and ``rc_qp_next`` is a select between registers. The blend compares
``fb - b`` with half a step of every level before the level arrives, which
then selects the result (attempt O).

``dsc_ich`` registers the update (mode, the three indexes and the new
colors) at the end of the loop's second cycle and writes the entries a
cycle later. The search's evaluators read that cycle's entries through a
bypass that gives them as updated. The color lookup for ICH reconstruction
and the search's second phase come at least a cycle after the write, so
they read the entries directly. The selection therefore still sees
``H(n-2)`` and the index in ``H(n-1)`` as the specification's ICH selection
states. In attempt N the move's sources are decoded from the registered
indexes in the write cycle. In attempt P they are decoded in the second
cycle and registered as a one-hot per entry.

The trial now holds ``dsc_ich`` with 48 evaluators, and reports three more
groups: rate control's registers to the setup registers, gated at 6.0 ns,
the middle register to the history's registers, and the history's registers
to its own (the bypass into the search's errors), gated at 7.0 ns.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group (arrival, ns)
     - M
     - N
     - O
     - P
   * - first cycle, into the middle register
     - 6.92
     - 7.06
     - 7.28
     - 7.17
   * - second cycle, out of the middle register
     - 6.77
     - 7.16
     - 7.33
     - 7.29
   * - next-group setup, from the predictor
     - 7.27
     - 7.16
     - 7.20
     - 7.30
   * - rate control to the next group's setup
     - 8.62
     - 6.32
     - 5.92
     - 6.13
   * - second cycle to the history
     - not in the trial
     - 7.16
     - 7.26
     - 7.03
   * - history to the search
     - not in the trial
     - 7.13
     - 7.35
     - 6.75
   * - cells without ABC's buffers
     - 45,545
     - 83,469
     - 82,639
     - 80,241

Attempt P is the state of ``rtl/``. Its report::

    == first cycle: into the middle register
    u_quant/g_select[2].u_select/held_error[33]$_DFFE_PP_/D (sg13g2_dfrbpq_1)    8.85    7.17    1.68 (MET)
    == second cycle: out of the middle register
    u_quant/sym[51]$_DFFE_PP_/D (sg13g2_dfrbpq_1)    8.95    7.29    1.66 (MET)
    == rate control to the next group's setup
    u_quant/corner[68]$_DFF_P_/D (sg13g2_dfrbpq_1)    8.95    6.13    2.81 (MET)
    == second cycle to the history
    u_ich/pending_pixels[43]$_DFFE_PP_/D (sg13g2_dfrbpq_1)    8.95    7.03    1.92 (MET)
    == history to the search
    u_ich/g_double.g_pixel[2].held_error[16]$_DFFE_PP_/D (sg13g2_dfrbpq_1)    8.92    6.75    2.17 (MET)
    loop trial: FAIL

The chip bench, with the testbench as committed, passed bit for bit on the
RTL of N, O and P (17 of 17 items, Verilator).

The rate control's path lost its 5 ns of arithmetic and now starts at
``init_ready`` or the QP registers. In attempt P it spends 2.4 ns in the
level decode and its fan-out to the blend and the biased sources, with
single-strength cells, since the repair stops before it sizes them. The
decision no longer drives the history's 832 entry bits. It ends at the 78
bits of the registered new colors, through the same reconstruction select
that loads the line and the copies of ``a``. The bypass into the search
costs 6.75 ns once the move's sources come from registers, against 7.35 ns
when they are decoded in the write cycle.

What remains
~~~~~~~~~~~~

Attempt P fails the trial's gate. The first cycle misses by 0.17 ns, the
second by 0.29 ns and the rate control's path by 0.13 ns, all within the
spread between runs. With ``dsc_ich`` in the trial the repair meets its
margin on none of 1,500 to 1,700 endpoints and stops with RSZ-0062, and
every group ends between 6.75 and 7.35 ns. The first cycle's worst path is
new to the trial. It runs from the search's errors through the second
half's minimum tree (``u_high``) and the choice against the first half into
``dsc_history_select``'s registers. The second cycle's worst path is still
the decision to the symbols, as in attempt M. The predictor's next-group
values reach the setup registers at 7.30 ns with the 3.0 ns input estimate,
as before. Shortening the decision's
selects of ``a``, the reconstruction and the symbols was not attempted.
Placement, hold and the fast corner were not run, so the placed figures
above are not yet remeasured.

Third round, from the second placement
--------------------------------------

The second round's placement (slow corner, detailed placement, before
repair) misses ``core_clk`` by 2.681 ns. Its worst paths leave the middle
register at pixel 1's registered outcome, run through pixel 2's residual
select and widths into ``u_decision`` (5.03 ns), where a ``nor2_1`` drives
0.13 pF at 1.65 ns of slew, and reach the selects of the history's new
colors, the line, the copies of ``a`` and the symbols at 8.95 ns. The
second class starts in the predictor's queue and ends at the setup
registers (``corner`` -1.866 ns, ``high_order`` and ``low_order`` -1.770
ns, ``blend_b`` and ``bound_b`` -1.456 ns).

Changes
~~~~~~~

Attempt Q forms pixel 2's widths, which the cost table reads, for each
of pixel 1's four outcomes and selects them by a kept copy of pixel 1's
registered outcome. The P-mode select is repeated in a kept instance of
``dsc_mode_select`` for each group of loads: the copies of ``a``, the
reconstruction of pixels 0 and 1, the history's new colors, the symbols'
values, and the sizes with the predicted sizes. The history's new colors get
their own reconstruction select, and the copies of ``a`` take pixel 2's
reconstruction by one AND-OR after their select.

In the predictor, ``grp_src_next``, ``grp_neighbours_next`` and
``grp_filtered_next`` come from registered copies of the queue's head and
the window's values, selected by a kept copy of ``waiting`` instead of by
``take``. A take waits for a cycle in which neither the head nor the window
changed. The chip bench's group interval stays at 2 cycles and its workload
ends at the same time (323,680 ns), so the wait costs nothing there. The
trial's estimate for these inputs is 1.5 ns (clock to output, the select's
buffering and one AND-OR), down from 3.0 ns.

Attempt R compares P-mode for each of the 64 combinations of pixel 2's
outcomes before they settle: the cost sum of components 0 and 1 against
each budget less component 2's cost. The other two components' outcomes
select among these, so every ``dsc_mode_select`` is one AND-OR over its own
component's outcome. Attempt S also forms the other modes' bits and the two
budgets in the first cycle and registers them, and gives the decision its
own copy of the levels.

The trial's gate is now 6.0 ns for every group, which leaves about 3 ns of
the period for the wires that placement adds, and ``repair_timing`` works
to that arrival with 3.154 ns of setup margin. Attempt P was run again with
this script (P6 below). Its next-group figure is taken with the new 1.5 ns
estimate and so is not comparable with the others.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group (arrival, ns)
     - P
     - P6
     - Q
     - S
   * - first cycle, into the middle register
     - 7.17
     - 6.51
     - 6.80
     - 7.67
   * - second cycle, out of the middle register
     - 7.29
     - 6.60
     - 6.88
     - 7.64
   * - next-group setup, from the predictor
     - 7.30
     - 5.98
     - 5.99
     - 5.70
   * - rate control to the next group's setup
     - 6.13
     - 5.81
     - 6.39
     - 6.74
   * - second cycle to the history
     - 7.03
     - 6.60
     - 6.85
     - 7.62
   * - history to the search
     - 6.75
     - 6.37
     - 6.30
     - 6.56
   * - cells without ABC's buffers
     - 80,241
     - 80,241
     - 81,033
     - 86,454

P and P6 are the same RTL, repaired to 7.0 ns and to 6.0 ns, and P's
next-group figure uses the 3.0 ns estimate.

Attempt Q is the state of ``rtl/``. Its report::

    loop trial: 81033 cells without abc's buffers
    loop trial: first cycle 6.80 ns
    loop trial: second cycle 6.88 ns
    loop trial: next-group setup 5.99 ns
    loop trial: rate control to setup 6.39 ns
    loop trial: second cycle to the history 6.85 ns
    loop trial: history to the search 6.30 ns
    loop trial: whole design 6.91 ns, limit 6.00 ns
    loop trial: FAIL

The chip bench, with the testbench as committed, passed bit for bit on the
RTL of Q, R and S (17 of 17 items, Verilator). R's trial was stopped before
it finished, so R has no figures.

What remains
~~~~~~~~~~~~

No attempt meets the 6.0 ns gate. Against P6, attempt Q moves every loop
group by 0.2 to 0.3 ns the wrong way, which is within the spread between
runs, and S loses 1.0 ns more. S adds 5,400 cells, most of them the 64
compares, and its first cycle, which S did not change, lost 0.9 ns as well,
so S was not kept. The trial has no wires, so Q's separate selects
for each group of loads, which address the fan-out of the placed path,
show no gain here.

In Q the second cycle's worst path starts at ``held_level`` (70 loads,
0.81 ns) and runs through the M-mode size, the fit tests against the room
and the budgets into the decision's sums (5.63 ns), then the symbols'
value select (6.88 ns). Those terms depend only on the levels, the flatness
and the room, so registering them in the first cycle, as S does, is the
next step without the 64 compares. The first cycle's worst path runs from
the search's errors through ``u_high`` into ``dsc_history_select``
(6.80 ns), as in P. The next-group values now reach the setup registers at
5.99 ns with the 1.5 ns estimate, and rate control's path ends at 6.39 ns
through the level decode. Placement, hold and the fast corner were not run,
so none of these changes has been measured on the placed paths.


Fourth round, from the trial's paths
------------------------------------

Attempt Q's trial names three causes. In the second cycle the worst path
starts at ``held_level`` (70 loads, 0.81 ns) and forms the M-mode size, the
fit tests against the room and the budgets before the decision's sums. In
the first cycle it runs from the search's errors through the second half's
minimum tree (``u_high``, four compares deep) and the choice against the
first half into ``dsc_history_select``. Rate control's path to the setup
registers passes the level decode, whose two outputs drive 20 and 34 loads
(1.8 ns).

``scripts/loop_trial.sh`` did not list ``rtl/dsc_mode_select.sv``, which
the third round had moved to a file of its own, so ``make loop-trial``
stopped at elaboration. The file was added to the list, and the trial on
the unchanged RTL then gave attempt Q's figures exactly.

Changes
~~~~~~~

Attempt T forms the M-mode size, the history's comparison with it, both
fit tests against the room and both budgets in the first cycle, in
``dsc_mode_budget``, from the levels, the flatness and ``rc_allowance``. They
replace ``held_room`` in the middle register (``held_bits_m``,
``held_ich_cheaper``, ``held_m_fits``, ``held_ich_fits``,
``held_budget_m``, ``held_budget_ich``, 31 flip-flops for 10), so the
decision starts its sums from registers. No compare was added.

Attempt U indexed the cost table by the scaled width and shifted the table
by the level, in place of the fifteen shifts of the fit masks. Its table
costs 690 more cells than the shifts, the level's 54 loads lead its worst
path again, and the second cycle read 6.53 ns against T's 6.44 ns, so U was
not kept.

Attempt V replaces ``u_high`` and the choice after it with
``dsc_best_merge``. The second half's entries are reduced in pairs and in
fours, and the three fours, entry 28 and the first half's best are
compared all at once, the earlier rank winning a tie as before. The path is
three compares deep instead of five. The first cycle's path into
``dsc_history_select`` arrives at 5.15 ns in V's repaired database (one
``report_checks`` to those registers), against 6.53 ns in T, where it was
the group's worst.

Attempt W gave each component its own kept instance of the level decode
(``dsc_level_decode``). It took 0.3 ns off the decode's fan-out, but the
group ended at 5.43 ns against V's 5.45 ns, so W was not kept.

Attempt X splits the second cycle's fan-out further. Pixel 1's registered
outcome that selects pixel 2's widths has a copy for each sign, the
symbols' value select is repeated for each pixel, and the fallback mode
(forced midpoint or ICH) is formed again for each pixel and component in a
kept ``dsc_fallback_select``, because in V's worst path the fallback's
selects drove 56 and 82 loads. X's second-cycle gain is within the spread.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group (arrival, ns)
     - Q
     - T
     - U
     - V
     - W
     - X
   * - first cycle, into the middle register
     - 6.80
     - 6.53
     - 6.53
     - 6.02
     - 6.06
     - 6.00
   * - second cycle, out of the middle register
     - 6.88
     - 6.44
     - 6.53
     - 6.10
     - 6.15
     - 6.03
   * - next-group setup, from the predictor
     - 5.99
     - 5.70
     - 5.70
     - 5.72
     - 5.70
     - 5.72
   * - rate control to the next group's setup
     - 6.39
     - 5.92
     - 5.86
     - 5.45
     - 5.43
     - 5.40
   * - second cycle to the history
     - 6.85
     - 6.38
     - 6.47
     - 6.03
     - 6.07
     - 6.03
   * - history to the search
     - 6.30
     - 6.24
     - 6.32
     - 6.08
     - 6.14
     - 6.00
   * - cells without ABC's buffers
     - 81,033
     - 82,153
     - 82,719
     - 82,067
     - 82,012
     - 82,373

Each attempt after T builds on the last one kept: U on T, V on T, W on V,
and X on V. Groups whose RTL an attempt did not touch moved by up to
0.47 ns between runs (rate control from T to V), so only the causes named
above are read from the table.

Attempt X is the state of ``rtl/``. Its report::

    loop trial: 82373 cells without abc's buffers
    == first cycle: into the middle register
    u_quant/g_pixel[2].held_low_recon[0]$_DFF_P_/D (sg13g2_dfrbpq_1)    8.94    6.00    2.94 (MET)
    == second cycle: out of the middle register
    u_ich/pending_pixels[51]$_DFFE_PP_/D (sg13g2_dfrbpq_1)    8.95    6.03    2.92 (MET)
    == rate control to the next group's setup
    u_quant/corner[18]$_DFF_P_/D (sg13g2_dfrbpq_1)    8.95    5.40    3.55 (MET)
    == history to the search
    u_ich/g_double.g_pixel[1].held_error[88]$_DFFE_PP_/D (sg13g2_dfrbpq_1)    8.92    6.00    2.92 (MET)
    loop trial: first cycle 6.00 ns
    loop trial: second cycle 6.03 ns
    loop trial: next-group setup 5.72 ns
    loop trial: rate control to setup 5.40 ns
    loop trial: second cycle to the history 6.03 ns
    loop trial: history to the search 6.00 ns
    loop trial: whole design 5.95 ns, limit 6.00 ns
    loop trial: FAIL

The chip bench, with the testbench as committed, passed bit for bit on the
RTL of X (``signoff run signoff/dsc_chip.toml --only bench``, 17 of 17
items, 160 s, ``bench_group_interval_cycles=2``, workload ending at
323,680 ns as before). The bench was not run on T, U, V or W. The
decision of U and of X with ``dsc_mode_budget`` and ``dsc_fallback_select``,
and the merge of V, were also compared with the logic they replace in
standalone random simulations (Verilator, two and three million cases, no
difference). Each was first seen to fail on a changed copy.

What remains
~~~~~~~~~~~~

Attempt X still fails the 6.0 ns gate, by 0.03 ns in the second cycle and
in the path to the history. The repair works to that arrival, so every
group it can mend ends near 6.0 ns. The second cycle's worst path now
starts at pixel 2's running sum (``held_sum``), compares it with the
thresholds, and selects the cost by the outcome before the decision's sums,
so the level and the budgets no longer lead it. The first cycle's worst
path is the MMAP chain into the middle register again. X has 1,340 cells
more than Q. With ABC's buffers counted, ``dsc_best_merge`` has 3,093
cells against 2,388 for the three trees it replaces, and ``dsc_ich`` 274
fewer. ``dsc_mode_budget`` adds 253 cells, and the decision 476 although
its logic only moved. Placement, hold and the fast corner were not run, so
the placed causes (the decision's fan-out into ``a`` and the
reconstruction, and the history's write-behind register) are not
remeasured.
