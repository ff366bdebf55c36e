Third pass: the group-form RTL to a routed database
=================================================

The RTL of the second freeze (``6014cf7``, third round of the group-form
loop) was taken from synthesis through placement, the clock tree and its
repair, global and detailed routing, with the flow of ``7cdd3f7`` from a
clean build folder. Thread counts were pinned: synthesis and placement 4,
tree, repair and global route 8, detailed route 12.

Placement
---------

Synthesis to the repair on the legal placement took 23 minutes. The
repair took core_clk from -1.59 to -0.341 ns, and ``make place-timing``
reads -0.345 ns in func and bist at the slow corner (130 endpoints, TNS
-13.0 ns), within the gate of -0.47 ns, with every other clock met and hold
met at the placement estimate (``placement_group_form.rst``).

Clock tree and repair
---------------------

The stitching made 16 chains of 604 or 605 flops (9,673 scan flops: 223 on
``pix_clk``, 400 on ``ring_clk``, 9,050 on the core clocks), and buffering
the freed scan enable and the chain links inserted 1,975 buffers in 258
nets. The tree builder made no clone of a clock mux.

The repair after the tree now includes setup at the slow corner, which the
second pass had left out while the serial loop missed by 4.7 ns. Its
sessions, one corner each with every mode as a scene::

    repair before, func_slow: setup -0.544 ns, hold -1.306 ns
    repair before, shift_slow: setup 2.139 ns, hold -4.173 ns
    repair after, func_slow: setup -0.331 ns, hold 0.035 ns
    repair after, shift_slow: setup 2.139 ns, hold 0.033 ns
    repair before, shift_fast: setup 6.332 ns, hold -0.810 ns
    repair after, func_fast: setup 4.384 ns, hold 0.100 ns
    repair after, shift_fast: setup 6.332 ns, hold 0.100 ns

Setup repair took 30 minutes for 0.21 ns. Hold took 119 buffers at the
slow corner and 425 at the fast one. ``make cts-timing`` (each mode and
corner alone, propagated clocks, placement parasitics) leaves only core_clk
setup: -0.331 ns in func and bist at the slow corner (162 endpoints, TNS
-12.6 ns). Hold is at least 0.060 ns (``pix_clk``, slow) and 0.100 ns at
the fast corner in every mode. Two SRAM pins of the input FIFO miss their
slew limit at the fast corner (``B_BM[11]`` 0.46 ns against 0.38 ns).

Global route
------------

Global routing (8 threads, 14 minutes for the route itself) ended with no
overflow after extra iterations, with 10.83 m of wire::

    Metal2          596504        264363           44.32%
    Metal3         1133846        460846           40.64%
    Metal4         1013665        254612           25.12%
    Metal5         1524777        175672           11.52%

The clock trunk rule went on 130 nets. Antenna repair found 510
violations, inserted 293 jumpers for 261 nets, then 441 diodes.

Detailed route
--------------

Detailed routing at 12 threads took 133 minutes (2 hours 5 minutes in the
router), on a machine shared for most of that time with the fourth round's
placement and its function run, and ended with no violation. Violations
after each iteration:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5, 6
     - 7 to 9
     - 10 to 13
     - 14
   * - Violations
     - 54,493
     - 25,892
     - 25,102
     - 1,189
     - 67
     - 11, 11
     - 2, 2, 2
     - 1
     - 0
