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

Setup on the routed design
--------------------------

The first post-route session extracts the routed design with the kit's
rules (capacitance scaled by 1.12 for the slow corner, as sign-off does)
and reads, in func and bist at the slow corner::

    post-route setup before, func_slow: setup -3.401 ns, hold -0.548 ns
    [INFO RSZ-0094] Found 1143 endpoints with setup violations.

against -0.331 ns (162 endpoints) with the placement estimate after the
tree. The worst path runs through the substream multiplexer, which reads
the three balance FIFOs. Its nets carry up to 0.34 pF: an ``xor2_1`` drives
0.186 pF at 2.37 ns of slew and an ``a21oi_1`` 0.165 pF. The pins of
``_0917_`` lie in a box of 26 by 272 um, below and above the
``u_ss_fifo_y`` SRAM (x 1,962 to 2,665 um, y 1,853 to 1,990 um); its wire is
909 um long (Metal3 604 um) and runs west to x = 1,786 um, round the SRAM's
west end. The SRAMs obstruct Metal2 and Metal4, the vertical layers, and
Metal5 is horizontal, so no signal crosses an SRAM from south to north. The
stacked balance FIFOs stand flush with the core's east edge, so their
channels are open only to the west, and logic of the multiplexer placed in
two channels joins round the SRAM between them. The extracted capacitance
per length (0.18 fF/um on that net) matches the placement estimate's
0.173 fF/um, so the difference is the wire's length, not its extraction.

The loop's own paths lost about 1 ns as well (``sym`` and
``recon_pixels`` at -1.0 to -1.5 ns, the history's ``held_error`` up to
-2.4 ns), and the resets' path bounds miss by up to 0.86 ns.

The setup session then stopped in its first sizing move::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
     4# odb::dbInst::swapMaster(odb::dbMaster*)

so setup is now repaired at global route on the global route's parasitics,
which see the detours (``SKIP_INCREMENTAL_REPAIR = 0``), and the routed
design keeps only the hold sessions.

Channels of the stacked SRAMs
-----------------------------

A count of the signal nets that have a pin below and a pin above one SRAM,
both within its width (so that their wire must go round it), gives 531 on
the third pass's routed database and 533 on the fourth round's placement:
most of them at the rate buffers (138 and 66), the balance FIFOs (75, 76
and 41) and the input FIFO's lower SRAM (128).

One attempt put soft placement blockages over the five channels between
SRAMs stacked one above the other (the stacked balance FIFOs and rate
buffers, and the input FIFO pair), so that global placement would keep
logic out of them while the registers held at the SRAM pins stayed. On the
fourth round's RTL it cut the count to 307, but core_clk read -3.31 ns
before the placement repair, against -1.34 ns without the blockages, and
-1.97 ns partway through the repair, where the run was stopped. The
attempt was not kept.

Held routing after the repair
-----------------------------

The fast-corner hold session of the routed design found 27 endpoints
(-0.102 ns) and inserted 13 buffers, which left hold at +0.048 ns in func
and bist and +0.080 ns in shift::

    post-route hold before, func_fast: setup 4.726 ns, hold -0.102 ns
    post-route hold after, func_fast: setup 4.726 ns, hold 0.048 ns

Routing their 26 nets with the other 150,745 nets held stalled at 12
violations from the fifth iteration, ten shorts and two spacing misses on
Metal2 where a held wire of another net runs over a new buffer's pin. With
the signal nets released and only the 1,806 clock nets held, the router
kept 24 violations over four iterations, since a released net has lost
its guides and the router does not reroute it. The routing of changed nets
now takes the other nets of each violation off their wires and routes them
again with the rest held, in up to four rounds of six iterations.

The fourth round's tree and global route
----------------------------------------

The frozen fourth round (``0eb56bf``) was taken through the tree in its own
build folder with the same flow. Its repair sessions read::

    repair before, func_slow: setup -0.653 ns, hold -1.378 ns
    repair after, func_slow: setup -0.262 ns, hold 0.031 ns
    repair after, shift_slow: setup 2.379 ns, hold 0.019 ns
    repair after, func_fast: setup 4.650 ns, hold 0.085 ns
    repair after, shift_fast: setup 6.445 ns, hold 0.100 ns

Its first global route, now with the repair on the global route's
parasitics, stopped before that repair with two overflows (GRT-0116), one
track short on Metal3 and on Metal5 at the east mouth of the input FIFO
pair's channel (x 1,094 to 1,102 um, y 2,426 to 2,455 um), among the pixel
input nets. The global route now keeps the horizontal layers' full room in
the channels of stacked SRAMs and 60 um beyond their ends, and was started
again.

The rounds were then run on the same database. The first round again
stalled at 12 violations and took 13 other nets off their wires. The
second round's detailed route stopped at once::

    [ERROR DRT-0218] Guide is not connected to design for net u_core/u_pixel_in/u_in_fifo_hi/u_bist/net68225
    Error: post_route_hold.tcl, 53 DRT-0218

on the nets taken off their wires, whose pins the global route, with every
other net held as a supply net, did not reach. The routing of changed nets
on a routed database is therefore still open, and the third pass stops at
its detailed route: no repair after routing, fill or GDS was made from it.
The next attempt follows the change flow of the stock scripts, an
incremental global route around the repair and a detailed route of the
whole design from its existing wires, with the clock trunks checked for
opens afterwards.

A trial of the stock change flow (``POST_ROUTE_INCREMENTAL=1``, variant
``incr`` from the same detailed-routed database) inserted the same 13 hold
buffers, closed the incremental global route without a message, and
started a detailed route of the whole design from its existing wires. Its
pin access printed 22 ``DRT-1010`` errors (unsupported non-orthogonal
wires, on existing nets at SRAM pins), and its first iteration reported
no violation at 10% after three minutes; the run had not ended at this
record's stop, so its result is unknown.

The fourth round's second global route, with the channels' full
horizontal room, was still in its extra iterations against overflow after
45 of them and was stopped to free the machine before this stop; neither
its final overflow nor the repair on its parasitics is known.
