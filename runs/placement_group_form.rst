Placement of the group-form loop
================================

Two rounds of the group-form RTL were placed. The second brought core_clk
to -1.184 ns at the slow corner in func and bist, from -2.592 ns in the
first and -4.124 ns for the serial loop, still short of the -0.47 ns gate.

The first placement of the RTL with MMAP in the group form (merge
``979786f``, loop trial within 7.0 ns a cycle unplaced) misses core_clk by
2.59 ns at the slow corner in func and bist, against the gate of -0.47 ns.
The loop's two cycles themselves are no longer the limit as the trial
measured them. The misses are two paths that the trial left out or did not
place: the mode decision's select across the 832 history entry bits, and
the rate control's slice-start QP into the next group's setup registers.
No clock tree or routing was run on this database.

Run
---

Synthesis (``make synth``) and floorplan of the merged RTL in the variant
``pass3``, then ``do-place`` and the flow's own timing repair (the placement
hooks of ``8bf5c50`` in their state of 07:30, before the repair step without
the buffer move). The outline stays at the frozen 2,315 um core, so the
floorplan's utilization is 56.3% (``floorplan_utilization``).

.. list-table::
   :header-rows: 1

   * - Stage
     - core_clk WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - detailed placement, before repair
     - -3.936
     - -3,552
     - 2,072
   * - after the flow's repair (39 minutes)
     - -2.489
     - -2,562
     - 2,028
   * - ``make place-timing``, func and bist
     - -2.592
     - -2,749
     - 2,047

Hold met at the placement estimate (core_clk +0.005 ns, pix_clk +0.012 ns
at slow). The synthesized netlist has 120,470 cells, buffers and ties
aside (sign-off's size check passes), and the floorplan counts 1,589,298
um2 of cells against 1,410,008 for the serial loop.

Paths
-----

Endpoints failing at detailed placement, grouped by start and end::

     832   -3.936 u_core/u_quant/g_group -> u_core/u_ich/entry
      90   -3.745 u_core/u_rate/u_rate_control -> u_core/u_quant/corner
      78   -3.355 u_core/u_quant/g_group -> u_core/u_quant/recon_pixels
      86   -2.989 u_core/u_rate/u_rate_control -> u_core/u_quant/source_down
      81   -2.910 u_core/u_rate/u_rate_control -> u_core/u_quant/blend_b
      81   -2.654 u_core/u_quant/g_group -> u_core/u_quant/left
     117   -2.417 u_core/u_quant/g_group -> u_core/u_quant/sym

The worst path leaves the middle register at 0.33 ns, reaches the mode
decision's last gate at 8.42 ns, and then drives the history update select,
whose ``o21ai_1`` takes 1.58 ns at 1.47 ns of slew to reach the entries at
12.74 ns. The trial timed the decision's cycle at 6.77 ns because the
history entries were outside it. The second class starts at the rate
control's ``lines_product`` register, spends 5.06 ns on the slice's first
QP, and ends in the blend and ``cc - bb`` setup at 13 ns; the trial reported
it as its next-group setup, 7.27 ns unplaced, outside the gate.

Next
----

A second round of the loop RTL: the slice's first QP and each group's
ceiling in registers a group ahead, the history update written a cycle
after the decision with a bypass for every reader in that cycle, and the
trial extended to the history and the setup path.

Clock tree on this database
---------------------------

``make cts`` on this placement tried the tree stages of ``55572d1`` and
``8bf5c50``. The stage metrics' ``report_checks`` after the tree had not
ended after 11 minutes and the run was stopped; with ``SKIP_REPORT_METRICS``
the tree took 8 minutes. The tree builder made no clone of a clock mux
(``clknet_ring_clk_root``, 400 sinks, on the fixed ring mux). The two repair
sessions, each with every mode at one corner::

    repair after, func_slow: setup -2.922 ns, hold 0.001 ns
    repair after, shift_slow: setup 2.348 ns, hold -0.046 ns
    repair after, func_fast: setup 3.784 ns, hold 0.049 ns
    repair after, shift_fast: setup 6.401 ns, hold 0.101 ns

The shift mode keeps -0.046 ns of hold at the slow corner, which the slow
session left. Routing was not run.

Second round
------------

The second round of the RTL (merge ``cff92d0``) registers the slice's first
QPs and each group's ceiling a group ahead, compares the blend at every
level in advance, and writes the history a cycle after the decision with a
bypass for the search's evaluators (``runs/loop_trial_mmap.rst``, second
round). It was synthesized, floorplanned and placed with the committed
flow of ``8bf5c50`` and later (``make synth floorplan place place-timing
FLOW_VARIANT=pass4``), including the timing repair without the buffer
move. The floorplan counts 1,606,662 um2 of cells, 56.7% of the frozen core.

.. list-table::
   :header-rows: 1

   * - Stage
     - core_clk WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - detailed placement, before repair
     - -2.681
     - -993
     - 1,033
   * - after the repair (22 minutes)
     - -1.141
     - -394
     - 801
   * - ``make place-timing``, func and bist
     - -1.184
     - -417
     - 814

Hold is met at the placement estimate (core_clk +0.053 ns, pix_clk +0.082
ns). Endpoints failing at detailed placement::

      78   -2.681 u_core/u_quant/g_pixel -> u_core/u_ich/pending_pixels
      78   -2.663 u_core/u_quant/g_pixel -> u_core/u_quant/recon_pixels
      81   -2.487 u_core/u_quant/g_pixel -> u_core/u_quant/left
      64   -1.866 u_core/u_predictor/u_queue -> u_core/u_quant/corner
     119   -1.865 u_core/u_quant/g_pixel -> u_core/u_quant/sym
      34   -1.456 u_core/u_predictor/u_queue -> u_core/u_quant/blend_b

The rate control no longer appears. The worst path now ends at the
history's write-behind register, and it is the decision itself: it leaves
the middle register, and a ``nor2_1`` inside ``u_decision`` drives 0.13 pF at
1.65 ns of slew (1.29 ns) before the mode reaches the selects at 8.95 ns.
The same decision closes the loop into ``a`` (``left``) and the
reconstruction. The second class starts in the predictor's queue, whose
next-group values the trial assumes at 3.0 ns.

Next
----

A third round against these paths: the mode's fan-out registered or
duplicated per consumer ahead of the final compare, the last selects of
``a`` and the reconstruction after the mode kept to one level, and the
predictor's next-group values from registers; the trial gated with a wire
allowance, since its figures have run 3 to 4 ns under the placed ones.

The clock tree on the second round's placement (``make cts``) made no
clone and left, after its two repair sessions, setup -1.506 ns in func and
bist at the slow corner with propagated clocks, hold +0.041 ns (func, slow)
and +0.100 ns (fast), and -0.027 ns of shift hold at the slow corner.

Global routing of the same database (``do-5_1_grt``, 8 threads, 19
minutes) found no overflow (Metal2 42.9%, Metal3 39.1%, Metal4 24.3%,
Metal5 10.5% of the resource) and 10.38 m of wire; its antenna repair went
from 303 violations to none. Detailed routing was not started, since the
gate is not met.

Third round
-----------

The third round (``86a75cb`` and ``2b827f8``, merged in ``6014cf7``) forms
pixel 2's widths for each outcome of pixel 1, repeats the final P-mode
select in a kept instance for each group of its loads, and takes the
predictor's next-group values from registered copies. Its trial was not
better than the second round's under the same script, within the
run-to-run spread (``runs/loop_trial_mmap.rst``). It was synthesized,
floorplanned and placed to detailed placement only (8 threads, variant
``r3`` in a scratch folder), since the timing repair would have run past
this session's end. The floorplan counts 1,640,268 um2 of cells (57.3%).

.. list-table::
   :header-rows: 1

   * - Round, at detailed placement before repair
     - core_clk WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - second
     - -2.681
     - -993
     - 1,033
   * - third
     - -1.587
     - -516
     - 631

Hold reads -0.618 ns (core_clk, slow) before repair, as the second round's
did before its repair. The placer's repair took the second round from
-2.681 to -1.141 ns.

The whole ``make place`` of the third round's RTL then ran from a clean
build folder (synthesis to the repair on the legal placement, 4 threads,
23 minutes in all). The repair took core_clk from -1.59 to -0.341 ns and
inserted 489 hold buffers. ``make place-timing`` reads, at the slow corner::

    func   slow   setup core_clk          -0.345    -13.045       130
    bist   slow   setup core_clk          -0.345    -13.045       130
    func   slow   hold  core_clk           0.037      0.000         0

Every other clock and the path bounds meet setup, and hold is met at the
placement estimate. The gate of -0.47 ns is met in func and bist, so the
RTL was frozen at ``6014cf7`` (122,700 cells without buffers and ties by
sign-off's size check, 1,640,268 um2 at floorplan, 57.3% in the frozen
core, 61% after the repair).

The worst path is still the mode decision into ``a`` (``left``): it
leaves a scaled residual register at 0.34 ns, runs 5.7 ns through
``u_decision``, where a ``nor2_2`` drives 0.12 pF at 0.77 ns of slew, and
reaches ``left[56]`` through a select copy at 9.12 ns against 8.78 ns
required. The 130 failing endpoints are the ``left`` and reconstruction
registers of the same decision.

Fourth round
------------

The fourth round (``0eb56bf``, merged in ``149a309``) registers the other
modes' sizes, fit tests and budgets in the first cycle, finds the search's
best entry in one flat compare of five candidates, and repeats the fallback
and value selects for each pixel (``runs/loop_trial_mmap.rst``, trial 6.00
and 6.03 ns against 6.80 and 6.88 ns for the third round). Its whole
``make place`` ran in its own build folder at 4 threads beside the third
pass's detailed routing (about 40 minutes on the shared machine).

.. list-table::
   :header-rows: 1

   * - Round, whole placement stage
     - Before repair (ns)
     - core_clk WNS (ns)
     - TNS (ns)
     - Failing endpoints
     - Cell area at floorplan (um2)
   * - third (``6014cf7``)
     - -1.59
     - -0.345
     - -13.0
     - 130
     - 1,640,268
   * - fourth (``0eb56bf``)
     - -1.34
     - -0.314
     - -1.1
     - 13
     - 1,655,112

``make place-timing`` reads, at the slow corner::

    func   slow   setup core_clk          -0.314     -1.118        13
    func   slow   setup path delay         0.937      0.000         0
    func   slow   hold  core_clk           0.032      0.000         0

bist reads the same. The decision's paths into ``a`` and the
reconstruction no longer lead. The worst path now runs from ``grp_done``
through rate control's QP select into the next group's setup
(``g_setup[2].u_setup``) and ends at ``source_down[87]``, where one
``xnor2_1`` drives 0.10 pF at 1.35 ns of slew (1.06 ns of delay): a long
wire that the placement repair, without its buffer move, leaves alone, and
that the repair after the tree, which buffers, can take. The fourth round
meets the gate too, with a tenth of the third round's failing endpoints,
so the RTL was frozen again at ``0eb56bf`` (57.6% at floorplan in the
frozen core, 61% after the repair).
