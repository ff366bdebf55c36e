Second pass: the frozen RTL to GDS
==================================

The RTL of the freeze (``9ad775c``) was taken from the floorplan through
placement, scan stitching, the clock tree, repair after the tree, global
and detailed routing, fill and the GDS, with the flow as it
stood at each stage: placement with ``d55382b``, the tree with ``84ec7af``, global
routing with ``1d5639e``, detailed routing with ``618f23e``, and the
antenna session and finish with ``e8851a1`` and ``ANTENNA_ROUNDS=0`` (the
second clock tree, the 6 um grid, the buffered scan enable, decap cells
before detailed routing, the scan constraints by mode and the clock trunk
rule). The sign-off run used the configuration and virus case of
``17ded6a``. Synthesis and the floorplan
came from the freeze run of the same RTL and the same floorplan scripts.
Thread counts were pinned: placement 4, tree and global route 8, detailed
route 12.

Placement
---------

Timing repair on the legal placement started from a core_clk WNS of
-5.874 ns and ended at -4.124 ns (TNS -3,754 ns, 1,701 failing endpoints),
against -3.590 ns from the fourth placement of the same RTL. Its worst
paths lie in the loop's first cycle, as before; the difference between the
two runs of one RTL is within the 1.5 ns of placement noise measured in the
third loop round.

Scan and clock tree
-------------------

The stitching script found 7,994 scan flip-flops (223 on ``pix_clk``, 400 on
``ring_clk``, 7,371 on the core clocks) and made 16 chains. Buffering the
freed ``scan_en`` and the chain links inserted 1,647 buffers in 213 nets,
so the enable no longer drives 7,955 pins from one net.

The synthesized netlist holds 7,995 flip-flops and the floorplan 7,994. The
floorplan step removes 585 instances without loads, and among them is
``u_core/u_quant/held_recon_b[8]``, a register bit that nothing reads. The
same cause explains the one flop missing in the first pass.

``scripts/clock_report.sh`` on the tree database (``4_cts.odb``, placement
parasitics):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion, min to max (ns)
     - Skew (ns)
     - Result
   * - slow
     - 3.070 to 3.437
     - 0.368
     - pass
   * - typical
     - 2.188 to 2.507
     - 0.320
     - pass
   * - fast
     - 1.671 to 1.956
     - 0.285
     - pass

Timing after the tree
---------------------

In the first pass the shift-mode hold repair put delay chains on
``ring_load`` and on the chain inputs ``pix_data[15:0]``, which broke setup
in ``func``. The kit's scan flip-flop checks D and its scan data whatever
its scan enable. The constraints now release D in ``shift`` and give the
chain inputs the shift period as their crossing bound in ``func`` and
``bist``, as a timer that reads the cells' conditions would. An early
sign-off run on the first pass's tree database passed ``constrained``,
``exceptions`` and ``sdc`` with these constraints, and the scan flush,
which now toggles every functional input while it shifts, passed on that
netlist.

The shift repair then inserted 125 hold buffers (against delay chains of up
to 8 cells on single inputs before), the func repair at the slow corner 50
and at the fast corner 23. ``make cts-timing``, one corner a session, with
placement parasitics (worst slack in ns):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - core_clk setup
     - ring_clk setup
     - pix_clk setup
     - max-delay paths
     - Worst hold
   * - func and bist, slow
     - -4.401 (TNS -4,488, 1,866 endpoints)
     - 7.108
     - 6.569
     - 1.175
     - 0.076 (pix_clk)
   * - func and bist, fast
     - 3.536
     - 14.636
     - 7.261
     - 5.769
     - 0.030 (core_clk)
   * - shift, slow
     - 1.085
     -
     -
     -
     - 0.094
   * - shift, fast
     - 5.877
     -
     -
     -
     - 0.013

The ring and pixel misses of the first pass are gone; core_clk is the loop's
miss of the placement.

Global routing
--------------

The 103 long clock nets with five pins or fewer got a rule of double width
and spacing on Metal2 to Metal5. The global route needed 21 of its extra
iterations; the overflow fell from 6,187 after 5 to 2 after 20, on the
horizontal layers at the balance FIFOs' channels, and then to none:

::

    Total          4267582       1067022           25.00%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 9931622 um
    [INFO GRT-0014] Routed nets: 142682

Antenna repair on the global route, which stalled in the first pass with
the unbuffered enable, inserted 5 diodes and left no violation.

Detailed routing
----------------

The decap cells went into the free row space before detailed routing;
filler placement with decap cells alone stopped at a six-site gap
(DPL-0002), so narrow gaps now take plain filler cells. Detailed routing
at 12 threads took 97 minutes (pin access 6, routing 89). Violations after
each iteration:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5 to 7
     - 8
     - 9
     - 10
   * - Violations
     - 46,877
     - 23,140
     - 22,116
     - 987
     - 76
     - 44, 42, 42
     - 4
     - 4
     - 0

``check_antennas`` then found 70 nets (73 pins) over the ratio on the
routed wires, none of which the global route had shown. The antenna
session (``flow/antennas.tcl``) inserted 135 diodes and began routing
again from the router's first iteration. After 16 minutes its second
iteration still had over 1,000 violations, and a full round would have
taken about 40 minutes, with a second round likely. It was stopped so
that the whole sign-off run could follow in this session, and the routed
database went on with ``ANTENNA_ROUNDS=0``, that is, without diodes and
with the 70 nets open. The wire length was 7.75 m after the first
iteration, with 892,114 vias.

Finish
------

Fill cells, the final report and the GDS came from ``make finish``; the
final database holds 333,476 instances, fill and decap cells included, and
7,994 flip-flops, at 60% utilization of the core. The seal ring and metal
fill went into ``dsc_chip.gds`` in 335 s. The flow's own drop analysis in
its final report, fed at the top straps with vectorless activity (927 mW
at the slow corner), read 529 mV worst on VDD and 190 mV on VSS; it is not
the sign-off analysis, and the cause of its 44% drop on VDD, against 16% on
VSS, was not traced. Sign-off's analysis under the virus load follows.

Whole sign-off run
------------------

``signoff run signoff/dsc_chip.toml -j 12 --record`` read the final
database and ``dsc_chip.gds`` in every mode (``func``, ``bist``, ``shift``)
at the slow, typical and fast corners with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - lock, design, bench, coverage
     - pass
     - bench 17 of 17 items
   * - gatesim
     - pass
     - 24 of 24 on the synthesized and final netlists
   * - equiv, rtl, structure
     - pass
     - 
   * - crossings
     - fail
     - 48 pixel-bus inputs taken as asynchronous (fixed in ``877059b``)
   * - size
     - open
     - 102,260 cells against 99,000
   * - mutants
     - open
     - 25 of 30 overall, 17 of 20 control
   * - placement, macros, grid
     - pass
     - 
   * - routing
     - fail
     - 81 signal ports above Metal5 (the bond pads)
   * - antenna
     - fail
     - 70 nets
   * - parasitics, corners
     - pass
     - 
   * - slack
     - fail
     - 48 of 63 items; setup -4.854 ns, hold -0.686 ns
   * - electrical
     - fail
     - 1 of 28 items
   * - clocks
     - fail
     - 22 of 27 items
   * - constrained, exceptions, sdc
     - pass
     - 
   * - power, ir
     - pass
     - 132 mW; VDD 10.84 mV, VSS 8.85 mV
   * - lvs
     - pass
     - 24 of 24 items
   * - drc
     - running at landing; open in the repeated run below
     - density only: Metal2 25.14% (M2.j), 63 fill windows

Setup in ``func`` and ``bist`` at the slow corner misses only on core_clk,
in the loop's first cycle::

    fail setup/func/slow_1p08V_125C: -4.8539 ns (at least 0),
      u_core/u_predictor/grp_bp_use$_DFFE_PN0P_/Q to
      u_core/u_quant/held_recon_second[24]$_DFFE_PP_/D;
      2114 of 16983 endpoints miss, by 5724 ns in all

The hold misses are new at this stage. The worst, on the pixel inputs,
comes from the pixel clock's root: the clock mux drives 150 fF and reaches
its registers 2.53 ns after the pin, where the placement estimate had the
hold met by 0.076 ns. No repair ran after routing, since incremental repair
is left out of the global route while core_clk misses by far::

    Startpoint: pix_data[46] (input port clocked by pix_clk)
    Endpoint: u_core/u_pixel_in/u_write/data_q[46]$_DFF_P_
      1.0000    1.0000 ^ input external delay
      0.2554    1.4735 ^ u_pad_pix_data_46/p2c (sg13g2_IOPadIn)
      0.9207    1.4395 ^ u_core/u_pix_clk_mux/u_mux/X (sg13g2_mux2_1)
      0.1563    2.5282 ^ clkbuf_leaf_31_u_core/pix_clk_root_regs/X (sg13g2_buf_16)
     -0.3587    2.2203   library hold time
     -0.6860   slack (VIOLATED)

The electrical misses gather at the SRAMs of the stacked balance FIFOs and
of the input FIFO, whose pins lie on their bottom edges. Their routes
detour round the macros, so the output pins drive up to 501 fF against the
Liberty's 64 fF and the inputs see slews up to 3.3 ns. The ``test_mode``
pad drives its loads directly (3.98 ns), as ``scan_en`` did in the first
pass; the stitching script now frees it for the resizer too. During the
repair on the placed design the resizer cloned the ring clock mux
(``clone_1_u_core/u_ring_clk_mux/u_mux``). The clone's buffer drives 16
loads, behind which 11 clock pins see 186 ps of slew at the typical
corner. The project's clock report cannot read sign-off's SPEF for the
routed database, since the timer does not find that clone's net under the
name the SPEF gives it.

The crossing check took the 48 pixel-bus inputs as asynchronous in
``func`` and ``bist``. The chain inputs' bound of 40 ns was written from
the ports, and a bound from a port marks an asynchronous input. It now
names the pixel clock, which gives the same paths without that effect;
this has not been run.

IR drop under the virus load, over its pixel window (13.4 to 323.7 us of
the run) at 132 mW, fed only at the supply pads:

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop (mV)
     - Mean drop (mV)
     - Limit (mV)
   * - VDD
     - 10.84
     - 9.01
     - 19.2
   * - VSS
     - 8.85
     - 7.02
     - 19.2

The maps are ``ir_final_VDD.png`` and ``ir_final_VSS.png``, on the same 0
to 20 mV scale as the first maps, drawn by ``scripts/ir_map.py`` from the
run's voltage files. The worst VDD point lies at the northwest of the
engine (600, 2110 um), furthest from the pads, as in the first maps.

The density deck passed GatPoly at 15.48%, which the decap cells before
routing lifted from 13.1%, and failed Metal2's global density (25.14%
against 35%) and 63 local fill windows on Metal2 to Metal5: the fill
boxes of the finishing script keep their distance from the routed wires,
which leaves too little Metal2. LVS passed all 24 items. The
well deck and four of the six rule groups had found nothing when this
record was written; the other two groups, and with them the run's verdict
and ``runs/signoff.csv``, were still running after 100 minutes.

Whole run repeated to its verdict
---------------------------------

The same database and GDS went through ``signoff run signoff/dsc_chip.toml
-j 6 --record`` again (sign-off 1.6d, configuration of ``5dcbd08``, log
folder ``build/signoff/pass2``), which ran to its verdict in 12,312 s and
wrote ``runs/signoff.csv``::

    SIGNOFF OPEN dsc_chip (not signed off): 21 passed; open: mutants, size,
      routing, antenna, drc, slack, clocks, electrical; not applicable:
      frozen, rebuilt, levels, faults, record

Every failure is on the pending list. The figures of the first whole run
repeat (setup -4.854 ns, hold -0.686 ns, 329 slew and 154 capacitance
misses, 70 antenna nets, 81 ports above Metal5); crossings now passes, with
the chain-input bound named from the pixel clock (``877059b``). Power is
171.1 mW on the workload at the typical corner, 39.3 mW of it in the pads
and 132 mW in the core, which the IR check uses.

DRC ran 863 KLayout rules and the density deck. It found nothing but the
density rules: Metal2's global density (25.14% against 35%, M2.j) and 63
local windows below 25% (M2Fil.h 26, M3Fil.h 9, M4Fil.h 12, M5Fil.h 16).
The 1,045 markers of the recommended pad exit rule (Pad.fR, Metal2 to
TopMetal2) lie inside the kit's bond pad and I/O cells, where a bond pad
meets its cell, and sign-off does not count them. The slowest rule group
(front-end rules, flat, one thread) took about three hours.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - scan flush (``make scan-flush``)
     - ``6_final.v``, ``scan_chains.tsv``
     - pass: 16 chains of 499 or 500 flops, the functional inputs toggling
   * - clock report with sign-off's SPEF
     - ``6_final.odb``
     - fails to run: the timer warns that it cannot find the cloned ring
       clock mux's net that the SPEF names
   * - power comparison (``make power-compare``)
     - synthesized netlist of ``9ad775c``, virus as one 24-line slice
     - pass: workload 125.21 mW, bursts 124.61 mW, throughput 119.14 mW
   * - four-state reset check
     - RTL
     - not run again; the RTL is that of its last pass (``9ad775c``)
