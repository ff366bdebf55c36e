First placement of the full chip
================================

The whole RTL (working tree of 06:19, between commits ``a1de706`` and
``ff05ac9``, 48 evaluators) went through synthesis, floorplan and
placement with ``make place`` at 4 threads. This was the first run on a
designed floorplan with all 97 pads and ten SRAMs.

Size
----

.. list-table::
   :header-rows: 1

   * - Figure
     - 48 evaluators
     - 96 evaluators
   * - standard cells (no ABC buffers, pads or macros)
     - 99,122
     - 117,513
   * - of which ``dsc_ich``
     - 32,328
     - 50,438
   * - of which ``dsc_quant``
     - 32,679
     - 32,704
   * - of which ``dsc_predictor``
     - 16,083
     - 16,369
   * - of which ``dsc_rate``
     - 11,471
     - 11,415
   * - cell area before scan
     - 1.186 mm2
     - 1.351 mm2

48 evaluators is nearer the planned 33,000 cells and was kept. The design is
three times its estimate. One color-error evaluator maps to about 300 cells
in this kit, and the history search and the loop's selection hold 75 of
them; the plan assumed far fewer cells for each.

At 53.0% utilization of cells and macros the floorplan script set the core
to 2,288 um and the die to 2,988 um square (the plan's estimate was a
2,020 um core). The design is not pad-limited. Placement left 138,206
instances, 1.636 mm2 of cells and 58.7% utilization after repair.

Timing
------

Slow corner, ideal clocks, after timing repair; func and bist give the same
figures::

    mode   group             wns_ns     tns_ns   failing
    func   core_clk          -7.816  -6008.     1571
    func   pix_clk            5.016      0.000      0
    func   ring_clk           7.7        0.000      0
    func   div_clk            8.4        0.000      0
    func   stream_clk         2.9        0.000      0

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - From
     - To
   * - -7.82
     - ``u_ich/g_double.phase``
     - ``u_ich/ich_best_error``
   * - -5.92
     - ``u_predictor/grp_bp_offset``
     - ``u_quant`` middle register
   * - -5.13
     - ``grp_first_line``
     - ``u_rate_control/rc_fullness``, ``rc_qp``
   * - -4.77
     - ``grp_first_line``
     - ``u_ich`` entries (832 endpoints)

The worst path runs through about 120 gates: one search phase computes 16
color errors and their 16-leaf minimum in one cycle. The next paths are the
reconstruction loop. Hold was repaired to zero at both corners; its worst
before repair was -0.63 ns at the SRAM inputs, as finding B5 expected.

Congestion
----------

A global route on the placed design used 22% of the resources with 1,869
overflowed cells. 807 lie on pad pins inside the pad cells, where the router
sees no capacity; 505 of the 724 in the core lie where the balance-FIFO
channels open to the west, because the 40 um keep-outs were cut out of the
rows and the channels carry wires only.

Decisions
---------

- The timing miss is logic depth in the RTL, not placement, so the next
  attempts change the RTL: the rate control's QP moved one group earlier
  (specification change, commit ``5b007da``), and the history search's
  minimum moves to the slot after its errors (loop trial, second round).
- Not run: clock tree, routing, scan stitching, IR.
