Placement after the second loop round
=====================================

Commit ``341373f`` (search errors registered and reduced in the next slot,
levels decoded from ``rc_qp_next``, forced-MPP room precomputed) went
through ``make place`` in a clean checkout at 4 threads: synthesis 2.5
minutes, global placement 8.7 minutes, timing repair 17 minutes.

Size and floorplan::

    floorplan: 97 pads, cells 1400392 um2, macros 1430216 um2, core 2312 um, die 3012 um, utilization 53.0%
    Design area 3082389 um^2 58% utilization.

The synthesized netlist holds 108,355 cells with pads, macros and ABC's
buffers.

Timing at the slow corner, ideal clocks, after repair (func and bist alike)::

    mode   group             wns_ns     tns_ns   failing
    func   core_clk          -5.119  -4766.613      1828
    func   pix_clk            4.537      0.000         0
    func   ring_clk           7.674      0.000         0
    func   div_clk            8.293      0.000         0
    func   stream_clk         2.181      0.000         0

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk WNS before repair
     - after repair
     - TNS after repair
   * - first placement
     - -10.07
     - -7.816
     - -6,008
   * - this run
     - -7.389
     - -5.119
     - -4,767

The history search no longer appears among the worst paths. The worst path
is now the loop's first cycle, from the registered block-prediction offset
through pixel 0 and pixel 1 into the middle register (13.90 ns against
8.78 ns required)::

    Startpoint: u_core/u_predictor/grp_bp_offset[0]$_SDFFCE_PN0P_
    Endpoint: u_core/u_quant/held_near[18]$_DFFE_PP_
      0.34 v u_core/u_predictor/grp_bp_offset[0]$_SDFFCE_PN0P_/Q (sg13g2_sdfrbpq_1)
      2.61 ^ u_core/u_quant/g_first[2].u_start/_2605_/Y (sg13g2_a21oi_2)
      5.61 ^ u_core/u_quant/g_first[2].u_start/_4741_/Y (sg13g2_inv_2)
     13.90   data arrival time
     -5.12   slack (VIOLATED)

Placement costs the loop about 4 ns over the unplaced figure of the same
RTL (-2.08 ns), because the loop's cells spread over the large engine area
between the line buffers and the east column. Hold was repaired with 402
buffers, mostly at SRAM data inputs. The third loop round takes the
block-prediction offset selection out of this path (one-hot offset, older
sources registered a cycle ahead).

Not run: clock tree, routing, scan stitching.
