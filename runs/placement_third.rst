Placement after the third loop round
====================================

Commit ``65339a5`` (one-hot block-prediction offset from the predictor,
older block-prediction sources and the next group's levels registered a
cycle ahead) went through ``make place`` in a clean checkout at 4 threads.

::

    floorplan: 97 pads, cells 1405251 um2, macros 1430216 um2, core 2313 um, die 3013 um, utilization 53.0%
    Design area 3082152 um^2 58% utilization.
    [INFO RSZ-0032] Inserted 399 hold buffers.

    mode   group             wns_ns     tns_ns   failing
    func   core_clk          -4.753  -4601.893      1720
    func   pix_clk            4.582      0.000         0
    func   ring_clk           3.753      0.000         0
    func   div_clk            8.405      0.000         0
    func   stream_clk         2.389      0.000         0

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk WNS before repair
     - after repair
     - TNS after repair
   * - second placement (``341373f``)
     - -7.389
     - -5.119
     - -4,767
   * - this run
     - -5.531
     - -4.753
     - -4,602

The first cycle no longer holds the worst path. The worst is now the
loop's second cycle, from the middle register through pixel 2, the mode
decision and the bit count into the rate control's padding register,
about 100 cells deep::

    Startpoint: u_core/u_quant/held_near[0]$_DFFE_PP_
    Endpoint: u_core/u_rate/u_rate_control/rc_pad[4]$_DFFE_PN0P_
      8.79   data required time
    -13.54   data arrival time
     -4.75   slack (VIOLATED)

The synthesized netlist holds 108,496 cells with pads, macros and buffers.
Unplaced, the same RTL misses by 1.30 ns; the rest is wire delay over the
engine area, whose loop cells are not kept together. The next attempt is in
the second cycle (the padding and fullness update can take the previous
group's bits a cycle later, as the QP already does) and a placement region
that keeps the loop's cells together.

Not run: clock tree, routing, scan stitching.
