Fifth pass: the frozen RTL with the fitted layer capacitance
===========================================================

The fourth round's RTL (``0eb56bf``) taken through the flow again from a
clean build folder (variant ``base``), with every estimate on the layer
capacitance fitted to the fourth round's extraction (``LAYER_RC = fit``,
``a33476e``) and, at the global route stage, a second setup repair on the
second route's parasitics (``dad5dde``). Stages before the global route are
those of ``make place`` and ``make cts`` at 4 and 8 threads.

Synthesis gave the same netlist as the fourth round's (1,655,112 um2 of
cells, 57.6% at the floorplan).

Placement
---------

``make place`` (17 minutes) then ``make place-timing``, slow corner::

    func   slow   setup core_clk          -0.251     -6.815       107
    bist   slow   setup core_clk          -0.251     -6.815       107
    func   slow   hold  core_clk           0.066

The fourth round had placed at -0.314 ns (13 endpoints) on the platform's
estimate; the gate of -0.47 ns is met on the fitted one.

Clock tree and its repair
-------------------------

::

    repair before, func_slow:  setup -1.082 ns, hold -1.375 ns
    repair after,  func_slow:  setup -0.259 ns, hold +0.034 ns
    repair after,  shift_slow: hold +0.061 ns
    repair after,  fast (every mode): hold +0.101 ns

The slow session inserted 115 buffers and resized 180 cells for setup and
put in 87 hold buffers; the fast session 451 hold buffers.

Global route stage
------------------

Pin access 4 minutes, first route 5 minutes (10.78 m, no overflow after
the congestion iterations). On the fitted estimate, slow corner::

    step                                     core_clk WNS    hold
    first route, before repair                  -2.954      -0.883
    after the design and setup repair           -1.102
    after the second route                      -1.905      -0.638

The design repair found 187 slew and 77 capacitance misses (220 buffers in
245 nets, 50 resized); the setup repair (20% of 1,394 failing endpoints)
removed 32 buffers, inserted 167 and sized 424 cells up. On the fourth
round's tree the same estimate had read -4.559 ns before the repair and
-2.854 ns after the second route (``runs/fourth_pass.rst``), so the
placement and tree made on the fitted estimate start the global route
1.6 ns better and end it about 0.95 ns better.

The second repair on the second route's parasitics (``dad5dde``) then ran
from -1.905 ns: its design repair found 42 slew and 23 capacitance misses
(46 buffers in 60 nets), after which the setup repair started at
-1.517 ns; on the worst 5% of the 1,362 failing endpoints it removed 25
buffers, inserted 463 and sized 773 cells up. The incremental route
rerouted 1,571 nets with no overflow (10.62 m), so the fallback to a whole
route was not needed; the legalization moved one cell 181 um. Antennas:
26, 14, 1 and 0 violations over four iterations::

    global route, after the second repair, slow: setup -0.725 ns, hold -0.292 ns
    global route, after repair (antennas),  slow: setup -0.724 ns, hold -0.271 ns

The hook took 53 minutes. Against the fourth round at the same point
(-1.716 ns on the platform's estimate, -2.930 ns on the extraction of its
detailed route), this is the best global route of the group-form loop;
whether the detailed route keeps it is read on the kit's extraction after
detailed routing. Hold at the slow corner is left to the post-route hold
sessions, as before.

Fill trial on the placed GDS
----------------------------

``make -f scripts/finish.mk placed-gds STAGE=3_place FILL_CELLS=...`` then
the seal ring and fill and ``make density``, once with the fourth round's
fill cell and once with the new one::

    fill cell                              Activ     GatPoly
    4.4 x 5.0 Activ, 2.4 x 5.0 GatPoly     36.43%    12.92%
    4.4 x 5.0 Activ, 2.4 x 5.3 GatPoly     36.43%    13.08%
    4.2 x 5.0 Activ, 2.6 x 5.3 GatPoly     36.20%    13.32%

The placed GDS has filler cells where the final one has decap cells, so
its GatPoly density lies about 2% under the final one's (the fourth
round's final GDS read 14.96% with the first fill cell). ``make
fill-rules`` on the last one: 0 markers in the top cell, the 8 known
off-grid Metal1 pins inside the kit's SRAM cell ``RM_IHPSG13_1P_BLDRV``.

Sign-off's rtl check on the floorplan's netlist
-----------------------------------------------

``signoff run ... -D layout=2_floorplan.odb --only rtl`` (218 s), to see
whether the fourth round's ``rtl`` failure comes from the layout or from
synthesis::

    ports       pass
    outputs     23 of 23 proved equal to the RTL
    clocks      9,700 of 9,700 proved equal
    resets      9,700 of 9,700 proved equal
    registers   fail: 9,673 of 9,733 registers' next states differ
    macros      fail: the rate buffers' B_MEN and B_REN
    notes       107 RTL registers without a partner, 15 netlist registers
                without one

So it fails before any layout step. Among the registers reported as
differing is ``u_core.div_toggle``, whose next state is an inverter of its
own output in the RTL (``dsc_core.sv``) and in the synthesized netlist
alike (``sg13g2_inv_1`` into ``sg13g2_dfrbpq_1``, reset by ``core_rst_n``),
and the reset synchronizers' second stages, whose next state is the first
stage in both. Registers that the note lists as only in the netlist
(``u_predictor.u_fetch.count``, ``credits``, ``pending_valid``) are in
the RTL under those names. The cause has not been shown; the register
pairing of the check is the likely place, not the netlist, which ``equiv``
proved against the synthesized one in the fourth round's whole run.
(Later: the cause was the scan enables behind the black-box input pad, not
the pairing; ``eco_fifth.rst``, "Sign-off's rtl check".)

Detailed route and the post-route sessions
------------------------------------------

Detailed routing (12 threads) ended with no violation at its ninth
iteration after 45 minutes, with 8.18 m of wire (the fourth round: 1 hour
52 minutes, 8.33 m). The kit's extraction in a session of its own, then the
post-route sessions of ``make route``, each on the extraction of the
database before it, slow corner unless named::

    post-route setup before,                  func_slow: setup -0.576 ns, hold -0.036 ns
    post-route setup after the design repair, func_slow: setup -1.252 ns
    post-route setup after,                   func_slow: setup -0.132 ns
    post-route hold before,  shift_fast: hold -0.512 ns (func_fast -0.120 ns)
    post-route hold after,   every mode at the fast corner: hold +0.150 ns
    post-route hold before,  shift_slow: hold -0.379 ns (func_slow -0.036 ns)
    post-route hold after,   func_slow +0.051 ns, shift_slow +0.129 ns; setup -0.160 ns

So the detailed route read -0.576 ns on the extraction, where the fourth
round had read -2.930 ns: the estimate that every earlier repair saw now
matches what the route gives. The post-route design repair found 31 slew,
33 capacitance and 19 fanout misses (46 buffers in 79 nets, 6 resized) and
the sizing then brought 277 failing endpoints to -0.132 ns (77 cells sized
up, 20% of them). The fast hold session inserted 116 buffers (margin
0.15 ns), the slow one 3 (margin 0.05 ns).

Change routing, antennas and finish
-----------------------------------

The post-route electrical repair (both corners' extraction) found 23 slew,
36 capacitance and 2 fanout misses and inserted 11 buffers in 57 nets;
the change routing from the existing wires ended with no violation, and
the antenna rounds went 99, 8, 2 and 0 nets. Fill cells, ``5_route.odb``,
then ``make finish`` (the flow's final report and GDS, seal ring and the
new fill: 20,586 Activ/GatPoly fill boxes, 3.1% of the die). ``make
route`` took 3 hours 23 minutes from the tree to ``5_route.odb``.

Sign-off's checks on the fifth pass
-----------------------------------

No whole run: it takes about 3.4 hours, more than was left of the working
session. Sign-off was run in groups, each with its own ``--out``, the
timing and layout groups on ``5_route.odb`` (``-D layout=5_route.odb``,
the routed database before the final report and GDS, with the same cells
and wires), the decks on the finished GDS::

    group    checks                                                 verdict
    timing   corners, parasitics, sdc, constrained, exceptions      pass
             slack, clocks, electrical                              fail (below)
    layout   placement, macros, grid, routing, antenna, equiv,
             structure, crossings                                   pass

Slack (every mode at every corner, 63 items, 60 pass)::

    setup func/bist slow   -0.255 ns, 184 of 20,394 endpoints, -9.70 ns in all
                           u_quant held_under_choice[31] to u_quant left[70]
    hold  shift fast       -0.073 ns, 1 endpoint: pix_data[6] to a scan input
                           (u_predictor held_neighbours[14], SCD)

Against the fourth round's whole run (-2.860 ns, 703 endpoints) the core
clock's miss is 11 times smaller. The worst path's one slow stage is a
``nand2_2`` in the quantizer on 273 fF (0.99 ns of delay, 1.33 ns slew).

Electrical: 32 slew and 8 capacitance misses at the slow corner (30 and 1
at the typical, 41 slew at the fast). Of the 32 slow slew misses, 23 are
SRAM inputs tied off by ``sg13g2_tiehi`` and ``sg13g2_tielo`` cells that
stand 180 to 776 um from their pin (read from the database: the input
FIFOs' B_BM, BIST byte masks and BIST data inputs; worst B_BM[11] at
1.475 ns against 0.595 ns); the resizer does not buffer a tie cell's net.
The others: the input FIFOs' address nets (376 to 655 um), one data net
(457 um) and four SRAM enables (75 to 168 um). The capacitance misses are
the pixel capture registers' outputs and a buffer before the input FIFO
(up to 345 fF against 300). The stream and ring output pads' outside pins
(3.75 ns, 2.1 pF against the 10 pF board load) are listed board loads.

A trial on the placed database (``flow/tie_place.tcl``, not in the flow):
moving each tie cell with one load onto that load's pin and legalizing
moved 1,970 ties (309 of them more than 100 um away) and left the farthest
at 207 um, since the legalizer spreads the ties that pile up in front of
the input FIFOs' pins; the same misses at 181 to 234 um show that this is
not enough.

Clocks: four register clock pins at 287 ps of slew at the typical corner
(the div_clk datapath reset synchronizer's two stages among them); in
shift the divider register is clocked 1.906 ns (slow) and 1.255 ns
(typical) before the port registers' mean (limit 1.2 ns).

Project checks on the same database:

* ``make scan-flush`` on ``6_final.v``: pass, 16 chains of 606 or 607
  flops, no memory enable raised in the shift (10 of 10 macros watched).
* ``make clock-report`` (``5_route.odb``, sign-off's SPEF of the timing
  group): typical and fast pass (skew 0.499 and 0.393 ns, insertion at
  most 2.100 and 1.498 ns); slow fails on skew, 0.814 ns over core_clk and
  div_clk together (core_clk alone 0.668 ns; insertion 2.474 to 3.288 ns,
  within 3.5 ns). The latest sinks are the div_clk datapath reset
  synchronizer (3.288 ns) and the input FIFOs' read registers (3.142 ns),
  the earliest the quantizer's and predictor's registers (about 2.47 ns).
* ``make density`` on the fifth pass's ``dsc_chip.gds``: pass, 0 markers;
  GatPoly 15.29% (the fourth round 14.96%), Activ 39.25%, Metal1 to
  Metal5 40.53%, 43.16%, 49.06%, 50.06%, 49.98%, TopMetal1 45.80%,
  TopMetal2 41.89%.
* ``signoff run ... --only gatesim`` on ``6_final.odb``: pass, 24 of 24
  (every bench run on the synthesized and the final netlist from three
  random starts and from all ones, ``test=bist`` and ``test=bist_fault``
  among them), 657 s.

Post-route setup margin trial
-----------------------------

Variant ``r6m``: the fifth pass's detailed route (hard links), then ``make
route`` with the post-route setup session's new 0.15 ns margin
(``9bf96c8``)::

    post-route setup after, func_slow: setup -0.131 ns   (-0.132 ns without the margin)

The sizing had already reached every cell that it can size: the worst
path's slow stage is a ``nand2_2`` on 273 fF, and the kit has no larger
two-input NAND. The margin therefore changes nothing there; only a buffer
mends that net, which the post-route session cannot place on a routed
net. The variant was stopped after its hold sessions (the same figures as
the fifth pass's), before its change routing.

Sign-off's power and IR on the fifth pass
-----------------------------------------

``signoff run ... --only power,ir`` on ``6_final.odb``: pass. Power of the
virus workload (``test=workload``, func, typical corner, 100% of pins
annotated) 188.6 mW: internal 109.5, switching 79.0, clock 41.7, macros
21.3, pads 39.3 mW. Static drop at that power: VDD 12.3 mV (1.03%, at a
core_clk tree buffer at (692, 2169)), VSS 10.0 mV (0.83%), limit 1.6%.

``make ir-compare IR_POWER=build/signoff/power/power/instances.tsv`` on
``6_final.odb`` failed at its first step, the rebuild of the flow's grid
with and without the hot-spot straps: ``[ERROR PDN-0235] Design has
unplaced macros``, although every instance of that database reads as
placed (an OpenROAD query over all instances found none unplaced). The
cause has not been read; the drop maps of the final database are open.

Tie cells in front of the input FIFOs
-------------------------------------

A second trial on the placed database (``flow/tie_place.tcl``, still not
in the flow): neighbouring SRAM pins tied to the same value share one tie
cell (at most 8 pins within 15 um), which stands at the pins' mean, and the
other ties are moved onto their load's pin, then legalized. The 1,609 ties
on SRAM pins became 537, and the farthest tied pin still lies 198 um from
its tie: the legalizer spreads them sideways out of the 100 um channel
between the two input FIFOs' pin edges (the input FIFO pair's mouth, at
y = 2,426 and 2,527 um), whose rows are full; 695 of the 9,319 tie loads
stay more than 50 um away. So tie placement alone does not mend the
input FIFOs' tied pins; room in that channel, or a stronger driver per
group of pins, is needed.

Timing excerpts
---------------

``runs/timing_func.rst``, ``runs/timing_shift.rst`` and
``runs/timing_bist.rst`` are written by ``scripts/timing_excerpts.py``
(``make timing-excerpts SIGNOFF_OUT=build/signoff/timing``) from the
timing group above, not from a whole run: worst setup and hold per clock
and path group at the three corners, the port budgets and the five worst
paths of each clock. In func the core clock meets setup at the typical and
fast corners (+3.444 and +5.406 ns) and misses only at the slow one.

Drop maps before and after the hot-spot straps
----------------------------------------------

``make ir-compare IR_POWER=build/signoff/power/power/instances.tsv`` after
the fix of ``scripts/ir_compare.tcl`` (the final database's SRAMs read
PLACED, which pdngen takes for unplaced; the script now fixes them in its
own session's copy). Each instance's power from sign-off's power run
times 1.25, pads left out (186.66 mW); "before" is the same database with
the hot-spot straps on TopMetal1 and TopMetal2 taken out. Limit 24 mV::

    rail  run      worst mV  mean mV  worst cell
    VDD   before     18.36    15.21   clkbuf_6_44_0_core_clk_p2c_regs (962, 2094), in the ICH array
    VDD   after      15.39    12.81   clkbuf_8_174__f_core_clk_p2c_regs (692, 2169)
    VSS   before     14.68    11.82   clkbuf_6_47_0_core_clk_p2c_regs (1159, 2294), in the ICH array
    VSS   after      12.52    10.03   the same cell

Worst drop per hot spot, VDD before and after: ICH array 18.3 and 15.4 mV
(36.5 mW in it), input FIFO 17.5 and 14.8, clock tree top 16.2 and 13.5,
SAD array 15.0 and 12.5, line buffers 13.6 and 11.2, clock root 8.0 and
7.9 mV. Maps: ``runs/ir_fifth_before_VDD.png``, ``ir_fifth_after_VDD.png``,
``ir_fifth_before_VSS.png``, ``ir_fifth_after_VSS.png`` (copied from
``build/ir_compare``, drawn by ``scripts/ir_map.py``).

The timing group was run again on ``6_final.odb`` (``--out
build/signoff/timing_final``) so that the hand-off views could take its
extraction: the same figures to the last digit (setup -0.25526 ns, 184
endpoints, -9.696 ns; hold -0.073025 ns; corners, parasitics, sdc,
constrained and exceptions pass; slack, clocks and electrical open).

Hand-off views and LVS
----------------------

``make views SIGNOFF_OUT=build/signoff/timing_final`` built, from
``6_final.odb`` and that run's extraction: the GDS with seal ring and fill,
the LEF abstract, Liberty models at the three corners (each in a session
with only its corner), the netlists with and without physical cells,
sign-off's SPEF of each corner and the SDC of each mode (``build/views``,
not committed). Each Liberty session reported "Found 733 unannotated
drivers" after reading the SPEF, where sign-off's parasitics check passes
("every loaded net annotated"); which drivers these are has not been read.
They rest on a group run, not on a whole sign-off run.

``signoff run ... --only drc,lvs`` on the fifth pass's GDS: lvs passes, 24
of 24 (3,837 s; the SRAMs, bond pads and I/O cells are black boxes).

The same decks group's DRC, the kit's whole deck with its density rules
on the fifth pass's GDS (5,416 s): nothing found in the design. The check
failed only because the pending list still held a DRC row with nothing
under it, which is now removed; 1,045 markers inside black boxes, where a
bond pad meets its I/O cell (Pad.fR_M2 to Pad.fR_TM2), are not counted by
the check.
