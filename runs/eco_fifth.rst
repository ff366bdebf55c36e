Change stage on the fifth pass's routed database
================================================

``make eco`` (``flow/eco.tcl``) on the fifth pass's routed database
(variant ``base``, ``5_route.odb``, RTL ``0eb56bf``), written as the
variant ``eco``. The stage reads sign-off's own extraction of that database
(the slow and fast SPEF of its timing group, ``build/signoff/timing``,
copied to ``build/signoff/eco_input/parasitics``; from a clean build ``make
eco-parasitics`` runs ``signoff run --only parasitics`` on it), both corners
in one session, mode func. Each edit answers a cause that sign-off's
reports of the fifth pass show (``runs/fifth_pass.rst``).

What sign-off read before the change
------------------------------------

From sign-off's timing group on ``5_route.odb``:

- setup core_clk -0.255 ns at the slow corner in func and bist, 184 of
  20,394 endpoints. A probe of the 184 failing paths on sign-off's slow SPEF
  (``report_checks``, stages with more than 120 fF or 0.45 ns) found one
  stage on 154 of them: ``u_core/u_quant/_06736_`` (``nand2_2``) driving
  273 fF in 0.992 ns, a net whose loads lie 555 um apart. The others were
  single gates or ``buf_1`` cells on 100 to 230 fF.
- hold -0.073 ns in shift at the fast corner: ``pix_data[6]`` to the scan
  input of ``u_core/u_predictor/held_neighbours[14]``, already behind two
  delay cells of the post-route hold sessions.
- slew and capacitance: tie cells 180 to 776 um from the input FIFOs' SRAM
  pins, buffers and registers on 300 to 345 fF, four SRAM enables.
- clock-pin slew 287 ps at typical (351 ps at slow) on
  ``u_div_datapath_reset/stages[0]`` and ``[1]``: their leaf net
  (``clknet_2_0_0_u_core/div_clk_regs``) runs 600 um from its buffer at
  y = 614 um to them at y = 1,215 um, with four gearbox registers near the
  buffer (341 fF of wire).

The edits and what the stage's own timer read
---------------------------------------------

The stage's timer is sign-off's SPEF for every net that the stage leaves
alone and the placement estimate (fitted layer capacitance) for each net
that it makes or changes::

    eco before:                 setup -0.255 ns (184 endpoints); slew 70, capacitance 31
    setup round 1 (0.45 ns):    21 buffers, 13 cells resized  -> -0.123 ns (45)
    setup round 2 (0.35 ns):    12 buffers, 16 cells resized  -> -0.076 ns (16)
    setup round 3 (0.30 ns):    11 buffers,  4 cells resized  -> -0.015 ns (4)
    clock buffers:              3 (div_clk reset synchronizer, two pixel capture pairs)
    hold delay cells:           1
    electrical:                 6 drivers resized, 45 buffered (37 of them tie cells)
                                -> slew 25, capacitance 23 (the 23 stream and ring
                                   output pads' outside pins, board loads)

The counts of slew and capacitance are over both corners and include the
output pads' outside pins, which sign-off lists as board loads.

Three trials before this run, each stopped and each read in its log:

- the resizer's design repair (``repair_design``) on sign-off's parasitics
  inserted 28 buffers in 61 nets and left the slew and capacitance counts
  where they were, while setup fell from -0.123 to -0.347 ns; its changes
  to nets that carry sign-off's parasitics are not seen as they will be
  routed. Replaced by the driver fixes above.
- the resizer's setup sizing (``repair_timing`` with buffering, cloning
  and swaps off) then took the slack from -0.123 to -0.181 ns (153
  endpoints): each resized cell's nets drop sign-off's parasitics for the
  estimate. Replaced by the setup rounds above, which size only the slow
  buffers and inverters on the failing paths.
- a buffer beside every tie cell 100 um or more from an SRAM pin (256):
  the incremental global route of the changes (580 nets) had not ended
  after 33 minutes, with the pixel clock's root net losing its non-default
  rule to congestion. The driver fixes now buffer only the tie cells whose
  nets miss a limit (37); the global route then rerouted 202 nets in about
  three minutes.

Routing of the changes
----------------------

The changed nets (3,229 without a wire, among them 2,758 that lost their
wires for the router's extended points) were routed from the existing
wires: the detailed route read 5,949 violations after its first pass and
none after its sixth; no net was left open. Antenna nets after routing: 19.
After three antenna rounds (19, 2, 1 nets) one net was left:
``net2443`` on Metal3 at the input FIFO's ``A_BM[11]`` (ratio 233.5
against 200), the repair's diodes finding no place near that pin. The
flow's final report, GDS, seal ring and fill followed (``make finish
FLOW_VARIANT=eco``).

Sign-off of the first round, in groups
--------------------------------------

Each group with its own ``--out`` on the variant's results
(``6_final.odb``, ``dsc_chip.gds``)::

    group                     verdict (checks)
    timing                    corners, parasitics, sdc, constrained, exceptions pass;
                              slack, clocks, electrical open (below)
    gatesim, power, ir        pass: 24 of 24 on both netlists, BIST and its fault
                              injection among them; 188.6 mW; VDD 12.3 mV, VSS 10.0 mV
    layout                    placement, grid, routing, macros pass;
                              antenna fails (net2443, ratio 233.5 against 200)
    equiv, structure,
    crossings                 pass
    decks                     LVS passes, 24 of 24; DRC stopped without a verdict
                              when the session ended its runs (its main deck 1 h 50
                              min in, against 77 min on the fifth pass with less
                              beside it)

Slack, against the fifth pass's routed database::

                              fifth pass                      first round
    setup func/bist slow      -0.255 ns, 184 endpoints        -0.0146 ns, 3 endpoints, -0.044 ns in all
                              (u_quant held_under_choice      (u_quant scaled_signed[10] to
                              to left[70])                    left[68], left[59], left[77])
    hold shift fast           -0.073 ns (pix_data[6])         met
    hold func/bist fast       met                             -0.021 ns, 2 endpoints: the input
                                                              FIFO's read enable register to
                                                              in_fifo_hi B_REN and B_MEN

The new hold miss is the first round's own: it buffered the read enable
register's output for its load (330 fF), which made that path 0.05 ns
faster.

Electrical at the slow corner: 7 slew and 1 capacitance misses (fifth
pass 32 and 8). Six of the seven slew misses are tied input FIFO pins
whose new buffer stands 185 um south of the pin and still drives 0.40 to
0.50 pF of detoured wire (``B_BIST_DIN[6]`` 1.308 ns against 0.595 ns);
the capacitance miss is another pixel capture register
(``data_q[32]``, 312 fF). Clocks: the two ``u_div_datapath_reset`` clock
pins read 171.9 ps at the typical corner (287 ps before; limit 150); the
divider register and the ring's registers in shift are as before (1.906 ns
from the mean at the slow corner, 189 of 2,155 over).

The project's checks on the first round: the scan flush passes (16
chains, no memory enable raised in the shift); the clock report fails at
the slow corner (skew 0.879 ns, insertion at most 3.351 ns, the new clock
buffer adding to the div_clk reset synchronizer's arrival), typical 0.515
and fast 0.384 pass.

Second round
------------

``make eco2``: the same stage on the first round's routed database
(variant ``eco2``), reading sign-off's extraction of the first round (its
timing group's SPEF, copied to ``build/signoff/eco2_input/parasitics``),
with the hold pins of ``flow/eco2_hold_pins.tcl`` (the two enables, one
``dlygate4sd1_1`` each) and a third setup round at 0.25 ns. Two changes to
the stage came from the first round's reports:

- a tied SRAM pin whose net misses a limit joins the net of the nearest
  pin of the same SRAM that carries the same constant and meets the
  limits (7 pins, each 1.4 to 1.5 um from its neighbour); its tie cell
  and buffer go;
- a setup round on paths that already meet makes no change: a trial of
  this round met at +0.006 ns after two rounds on the stage's own timer,
  and the third round at 0.25 ns took it back to -0.041 ns (6 endpoints)
  before it was stopped.

The stage's own timer::

    eco before:              setup -0.015 ns (3 endpoints)
    setup round 1:           1 buffer            -> -0.008 ns (3)
    setup round 2:           1 cell resized      -> +0.006 ns (0)
    setup round 3:           setup met, no changes
    clock buffers:           1 (div_clk reset synchronizer, half way to its two pins)
    hold delay cells:        2
    electrical:              7 tied pins joined, 1 driver resized, 2 buffered

Routing of the changes: 3,026 nets without a wire, 4,407 violations after
the first pass, none at the end; antenna nets 2, 1, 0 over two rounds.

Sign-off's timing and antenna checks on the second round's routed
database (``signoff run ... -D layout=5_route.odb --only timing,antenna``,
``build/signoff/eco2_timing``)::

    check        verdict
    antenna      pass (net2443's pin now shares a neighbour's route)
    electrical   pass at every corner in every mode
    slack        setup met, +0.0060 ns; hold -0.000244 ns at the slow corner
                 in func and bist, 1 endpoint: pix_data[4] to data_q[4]
    clocks       clock-pin slew passes; port skew in shift fails as before
                 (divider register 1.905 ns from the mean at the slow
                 corner, 187 of 2,155 over; 1.254 ns at the typical)
    corners, parasitics, sdc, constrained, exceptions   pass

The run failed the antenna and electrical checks only on their pending
rows, which matched nothing any more; the rows are removed.

On the second round's final database and GDS (``build/signoff/eco2_layout``,
``-j 3``)::

    placement, structure, crossings, equiv, grid,
    routing, macros                                  pass
    gatesim                                          pass, 24 of 24 on both netlists,
                                                     test=bist and test=bist_fault among them

The project's scan flush passes on its final netlist (16 chains, no
memory enable raised in the shift). Not run on the second round in this
session: power, IR, DRC, LVS and the whole run.

Sign-off's rtl check: the cause, and the check passing
------------------------------------------------------

Read in the rtl check's own folder of the floorplan run (its Yosys
scripts and the cell stubs it writes): both the RTL and the netlist are
read with the input pads (``sg13g2_IOPadIn``) as black boxes, so a black
box's core-side output is a free input of the comparison. The
``[[inserted]]`` hold of ``scan_en = 0`` therefore held the pad's outer
pin only, and the core side of the ``scan_en`` pad, which drives the SCE
pin of every scan flop of the final netlist, stayed free: every scan
flop's next state could take its scan input, and the 9,673 registers that
"differed" were the scan flops (``div_toggle`` among them, an inverter of
its own output whose flop is a scan flop). The register pairing was not
the cause, as the fifth pass's record had guessed.

A hold at the pad's own pin (``u_pad_scan_en/p2c``) is refused by the
check ("matches no input port, INSTANCE/PIN or CELL/PIN of the final
netlist"); the hold now names the scan flops' SCE pins by cell
(``"sg13g2_sdf*/SCE" = 0``), which is what the functional mode means, and
the reason in the configuration says why. ``signoff run ... --only rtl``
on the change stage's second round (``-D results=.../eco2``,
``build/signoff/rtl_eco2``, 650 s)::

    rtl          7 of 8 items passed; the eighth: nothing fails under the
                 pending row dsc_chip:rtl: remove the row
    note         compared only with scan_en = 0, test_mode = 0, sg13g2_sdf*/SCE = 0
    note         not a full proof: 107 of 32,589 compare points rest on
                 20,000 random cycles (u_core.u_predictor.held_filtered[35],
                 [62], [89] and 104 more)

The ``dsc_chip:rtl`` pending row is removed. The 107 points that rest on
random cycles are not a proof; the check passes them as its help
describes for undecided points of the rtl check.

Third round (``make eco3``)
---------------------------

On the second round's routed database and sign-off's extraction of it
(the parasitics of ``build/signoff/eco2_timing``, copied to
``build/signoff/eco3_input``), with ``flow/eco3_hold_pins.tcl``: one
``sg13g2_dlygate4sd1_1`` between ``pix_data_p2c[4]`` and the D pin of
``u_core/u_pixel_in/u_write/data_q[4]``, the one hold endpoint of the
second round (-0.000244 ns at the slow corner in func and bist; its setup
slack there is 7.65 ns, and no other hold endpoint of any mode or corner
lay within 50 ps). The setup rounds found setup met and changed nothing;
no clock buffer, no electrical fix. Change routing: 3,015 nets without a
wire, 4,073 violations after the first pass, none at the end; no antenna
net. Finish (fill, seal ring, GDS) as before, 454 s.

Whole sign-off run of the third round
-------------------------------------

``make signoff-results FLOW_VARIANT=eco3 SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record`` at ``fd6d922``: the whole ``signoff run`` with
``--record`` (05:29 to 07:14 UTC, nothing else beside it after its first
15 minutes; 34 GB in use at its peak, while DRC, LVS and the main process
ran together), then the project's checks. Verdict::

    SIGNOFF FAIL dsc_chip (not signed off): 25 passed; failed: rtl, slack,
    electrical, record; open: clocks; not applicable: frozen, rebuilt,
    levels, faults

    check        verdict and figures
    lock, design, size, structure, placement, antenna, bench, equiv,
    grid, coverage, crossings, parasitics, corners, power, ir, routing,
    gatesim, macros, lvs, mutants, drc, sdc, constrained, exceptions,
    goals        pass
    slack        every item met: setup +0.005957 ns (func and bist, slow),
                 hold +0.05376 ns (func and bist, fast); shift +1.488 ns
                 setup and +0.143 ns hold. It fails only because the
                 pending row dsc_chip:slack matches nothing any more
    record       16 figures written to runs/signoff.csv; fails only on the
                 pending row dsc_chip:record, which matches nothing any more
    electrical   1 pin over at the slow corner in each mode:
                 u_core/u_rate/u_ss_fifo_cg/u_sram/A_BIST_DIN[20] 0.6571 ns
                 (at most 0.5952), within its limit on the second round
    clocks       26 of 27 items: port_skew/shift/slow fails, the ring's
                 shift register 1.4772 ns after the mean of 2.559 ns (186 of
                 2,154 over); the divider register is listed as an offset
    rtl          "4000 of 9754 registers' next states differ from the RTL"
                 and "4 of 2646 macro inputs differ"; the same check alone
                 on the same database passes (below)
    drc          0 violations: 863 KLayout rules with density (5,969 s)
    lvs          24 of 24
    gatesim      24 of 24: 12 bench runs on the synthesized and 12 on the
                 final netlist, test=bist and test=bist_fault among them
    power        188.6 mW on test=workload, func, typical corner, 100% of
                 468,206 pins annotated
    ir           VDD 12.3 mV (1.0265%), VSS 9.99 mV (0.832%), limit 1.6%
    mutants      29 of 30 (96.7%), control 19 of 20 (95%)
    coverage     lines 99.72%, branches 98.77%

Figures: 123,954 synthesized cells (116,093 logic cells), 9,706
registers, die 9,090,225 um2, core 5,354,411 um2, cell area 1,993,345 um2,
8.146 m of wire, 1,006,439 vias, 56,951 timed endpoints.

The rtl check alone on the same database (``signoff run ... --only rtl -j
4 -D results=.../eco3``, ``build/signoff/rtl_eco3``, 908 s, run while the
project's checks ran): pass, "9907 of 10014 registers' next states proved
equal to the RTL", "2646 of 2646 macro inputs proved equal", "0
differences from the RTL in 64 random runs of 20000 cycles". The whole
run's points.txt lists 3,584 registers as "unmatched" and 416 as
"differs", and counts 9,754 registers where the check alone counts 10,014;
the configuration, the database and the command are the same. This is
recorded as a 'tool:' row (dsc_chip:rtl); the fourth round's whole run had
read the same "4000 of 9754".

The slack and record rows are removed, and a row is added for the one
SRAM input over its slew limit (dsc_chip:electrical): each round's change
routing routes every net that reaches an SRAM pin with an extended wire
point again (3,015 in the third round), and this net's new route is
longer.

The project's checks after it: the scan flush passes (16 chains of 606
or 607, no memory enable raised in the shift); the clock report on the
whole run's extraction fails at the slow corner: insertion 3.524 ns
against 3.5 ns at the div_clk reset synchronizer's two clock pins (behind
the two clock buffers that the first and second rounds put half way to
them for their slew), skew 1.050 ns over all sinks (core_clk alone 0.654
ns: 2.474 to 3.127 ns); the four-state reset check passes.

Fourth round (``make eco4``)
----------------------------

On the third round's routed database and the whole run's extraction of
it (copied to ``build/signoff/eco4_input``), two edits, each for a cause
read in that run:

- Clocks, port skew in shift (``flow/eco4_clock.tcl``): the ring clock
  multiplexer ``u_core/u_ring_clk_mux/u_mux`` sits at (354, 386) um, 250 um
  from the core_clk pad at (329, 140), but its core_clk input was taken two
  levels down the core tree, whose root buffer stands at the die's centre
  (1,438, 1,520), and ran back behind two buf_16 (a max-length and a wire
  buffer), some 4.7 mm of clock wire. The input moves to the pad's own net
  ``core_clk_p2c``; the two buffers and their nets go; the pad's net and
  ``clknet_1_0_1_core_clk_p2c`` (which kept a stub to the removed buffer)
  are routed again. The multiplexer is kept from the resizer (dont_touch);
  the stage lifts that for the reconnection only. A first run with the
  move after the parasitics were read stopped at the next buffer
  insertion (EST-0104, "inconsistent parasitics state"); the move now
  comes before them.
- Electrical: besides the violators (the third round's
  ``A_BIST_DIN[20]``), the driver of every SRAM input above 0.54 ns at the
  slow corner (``ECO_MACRO_SLEW_NEAR``, about 90% of the kit's 0.5952 ns
  limit; the BIST enables and delay selects, whose limit is 1 ns, left
  out), since each round's change routing routes their nets again: five
  pins (``A_BIST_DIN`` of the input FIFO, a line buffer and two substream
  FIFOs, 0.542 to 0.589 ns); three buffers resized to buf_16, three gates
  buffered. A first run also took the BIST enables (0.56 to 0.85 ns, limit
  1 ns) and was stopped for the move's error above.

Setup rounds: met, no changes; no hold cell. Change routing: 3,018 nets
without a wire, 4,006 violations after the first pass, none at the end;
no antenna net; finish 461 s.

Sign-off's timing group on its routed database (``--only timing -j 6 -D
layout=5_route.odb``, ``build/signoff/eco4_timing``, 643 s)::

    slack        63 of 63 pass: setup +0.004345 ns, hold +0.053737 ns
    electrical   every pin within its limits in every mode and corner
    clocks       port_skew/shift/slow 0.76048 ns (at most 1.2; the ring's
                 registers before it up to 1.478 ns), typical 0.461, fast
                 0.288; every other item as before
    parasitics, corners, sdc, constrained, exceptions   pass

The electrical and clocks checks failed only on their pending rows, which
matched nothing any more; both rows are removed.

Whole sign-off run of the fourth round
--------------------------------------

``signoff run signoff/dsc_chip.toml -j 6 -D
results=build/flow/results/ihp-sg13g2/dsc_chip/eco4 --record`` at
``62daa56`` (08:16 to 09:35 UTC, with only light jobs beside it: the
project's clock report and scan flush, and the third round's power
comparison). Verdict::

    SIGNOFF PASS dsc_chip: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

    slack        setup +0.004345 ns, hold +0.053737 ns, every mode and corner
    electrical   28 of 28
    clocks       27 of 27; port skew in shift 0.760 ns slow, 0.461 typical,
                 0.288 fast (at most 1.2)
    rtl          7 of 7: 9,907 of 10,014 registers proved, 107 on 64 random
                 runs of 20,000 cycles with no difference, 2,646 of 2,646
                 macro inputs; note: "nothing fails under the pending row
                 dsc_chip:rtl in signoff 1.6d: remove the row if its fault
                 is mended"
    drc          0 violations, 863 KLayout rules with density (4,721 s)
    lvs          24 of 24
    gatesim      24 of 24, test=bist and test=bist_fault on the final
                 netlist among them
    power        188.5 mW (test=workload, func, typical)
    ir           VDD 12.3 mV (1.026%), VSS 9.99 mV (0.832%)
    mutants      29 of 30, 19 of 20 control; coverage 99.72% / 98.77%
    record       16 figures written to runs/signoff.csv

The rtl check passed in this whole run, where it read 4,000 of 9,754
registers as differing in the third round's; nothing in its configuration
or in the RTL changed between the two. The 'tool:' row stays, since the
check has given two results on databases that differ by a few cells; the
check alone passed on the second and third rounds.

The project's checks on the fourth round: the scan flush passes (16
chains, no memory enable raised in the shift); the clock report on the
extraction of sign-off's timing group fails at the slow corner as on the
third round (insertion 3.526 ns against 3.5 ns at the divided clock's
reset synchronizer, skew 1.050 ns against 0.6 ns, core_clk alone 0.654
ns); the power comparison (synthesized netlist of the same RTL) passes:
the workload's 139.148 mW above every other run (bursts 138.549 mW).

This run was not made from a clean checkout: the flow's databases came
from the fifth pass and the change rounds built on them across sessions,
so release 1.0 is not recorded on it.

Hand-off views and drop maps of the fourth round
------------------------------------------------

``make views FLOW_VARIANT=eco4`` built every view from the fourth round's
final database and the whole run's extraction (``build/views``: GDS with
seal ring and fill, LEF, netlists with and without physical cells, SPEF
and Liberty at the three corners, SDC of the three modes; 0 nets of the
SPEF not found; 733 drivers without parasitics in each Liberty session,
as on the fifth pass).

``make ir-compare FLOW_VARIANT=eco4 IR_DIR=build/ir_compare_eco4`` with
the whole run's power (each instance times 1.25, pads left out: 186.57
mW); "before" leaves out the hot-spot straps (18 on TopMetal1, 12 on
TopMetal2). Limit 24 mV::

    rail  run      worst mV  mean mV  worst cell
    VDD   before     18.33    15.20   clkbuf_6_44_0_core_clk_p2c_regs (962, 2094), in the ICH array
    VDD   after      15.40    12.80   clkbuf_8_174__f_core_clk_p2c_regs (692, 2169)
    VSS   before     14.64    11.82   clkbuf_6_47_0_core_clk_p2c_regs (1159, 2294), in the ICH array
    VSS   after      12.49    10.03   the same cell

Worst VDD drop per hot spot, before and after: ICH array 18.33 and 15.36
mV (36.5 mW in it), input FIFO 17.46 and 14.77, clock tree top 16.18 and
13.48, SAD array 15.00 and 12.45, line buffers 13.56 and 11.21, clock
root 7.96 and 7.92. Maps: ``runs/ir_eco4_before_VDD.png``,
``ir_eco4_after_VDD.png``, ``ir_eco4_before_VSS.png``,
``ir_eco4_after_VSS.png`` (copied from ``build/ir_compare_eco4``, drawn by
``scripts/ir_map.py``).

Fifth change round: the clock tree for the project's clock report
-----------------------------------------------------------------

The project's clock report on the fourth round (sign-off's extraction of
its whole run) failed at the slow corner: insertion 3.526 ns against 3.5
ns and skew 1.050 ns against 0.6 ns over the core_clk and div_clk sinks
together. The sinks' arrivals at the slow corner, read on that database
with the whole run's SPEF by tracing each late sink's clock path back to
the pad (a probe session outside the repository; the figures below are
its own):

- core_clk: 2.476 to 3.126 ns; 8,300 of the 9,090 sinks between 2.5 and
  2.8 ns. The latest, the input FIFOs' read registers, 13 buffers deep:
  ``clkbuf_8_186__f`` drives five leaf buffers about 240 um north of it
  and takes 0.40 ns from its input to theirs.
- div_clk: 3.092 to 3.154 ns for the gearbox, 3.526 ns for the reset
  synchronizer. The divider sits by the core_clk pad in the south-west
  corner; four wire buffers carry its clock 2.2 mm to the test
  multiplexer (0.82 ns), which stands by the stream pads at (2584, 1262)
  um; the multiplexer, a mux2_2, drives about 1.1 mm of clock wire
  itself, south to the gearbox tree's root buffer and north to the
  forwarded stream_clk's buffer (0.66 ns from its input to the root
  buffer's input); the tree's level-2 buffers stand at y = 610 um, and
  stream_valid and the reset synchronizer at y = 1,210 um, the
  synchronizer behind two buffers that the first round put half way for
  its clock pins' slew.

``make eco5`` (``flow/eco5_clock.tcl``, the edits in
``flow/clock_edits.tcl``) on the fourth round's database and sign-off's
extraction of it (``build/signoff/eco5_input``, 311 s):

- a buf_16 right behind the div_clk multiplexer drives its wire;
- three of the five leaf buffers under ``clkbuf_8_186__f`` move up to its
  input net, whose driver then has the fanout limit's 8 loads;
- one buf_16 at the centre of stream_valid and the two synchronizer
  registers, fed from the first level of the gearbox tree, takes their
  clock pins; the two old buffers and their nets go.

Each changed net (8) loses its wire and, in the stage's timer, its
sign-off parasitics (``scripts/spef_drop_nets.py`` writes the session's
copy of the SPEF without them and without other nets' coupling to them),
so that it is judged on the placement estimate. ``make clock-trial``
applies the same edits to the fourth round's database in the clock
report's own session: skew 0.543, 0.405 and 0.319 ns at the slow, typical
and fast corners, insertion at most 3.018 ns (``build/clock_trial_eco5b``).

The first run of the round moved all five leaf buffers up (the whole
level went). Sign-off's timing group on it (``--only timing -j 4``,
``build/signoff/eco5_timing``): slack 63 of 63 (setup +0.004411 ns, hold
+0.075596 ns), clocks, corners, constrained, exceptions and sdc passed;
electrical failed on fanout 9 against 8 at ``clkbuf_6_46_0`` in every mode
and corner. The second run moves three. Its stage: setup met, no setup,
hold or electrical change; two cells placed, four nets routed again plus
the router's extended-point nets, no violation and no antenna net after
the change routing; finish 393 s.

The project's clock report on the fifth round's final database with the
extraction of its whole run (``make clock-report``,
``build/clock_report_eco5``): **PASS** at every corner::

    corner  core_clk           div_clk            all
    slow    2.475..3.019 ns    2.754..2.824 ns    skew 0.543 ns, insertion 3.019 ns
    typ     1.603..2.011 ns    1.771..1.833 ns    skew 0.408 ns
    fast    1.106..1.424 ns    1.208..1.262 ns    skew 0.319 ns

Whole sign-off run of the fifth round
-------------------------------------

``make signoff-results FLOW_VARIANT=eco5 SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record`` at ``7eef5d8``, whose first step is ``signoff run
signoff/dsc_chip.toml -j 6 -D results=build/flow/results/ihp-sg13g2/dsc_chip/eco5
--record`` (14:56 to 16:27 UTC, with nothing else beside it until 15:57).
Verdict::

    SIGNOFF PASS dsc_chip: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

    slack        63 of 63: setup +0.004396 ns, hold +0.061152 ns (both in
                 func and bist at the slow and fast corners; hold in shift
                 the same path); stream outputs' hold 0.748 / 0.278 /
                 0.076 ns (fourth round 0.683 / 0.239 / 0.054 ns)
    electrical   28 of 28
    clocks       27 of 27; port skew in shift 0.447 ns slow, 0.322 typical,
                 0.239 fast (fourth round 0.760 ns slow); div_clk port
                 registers within 0.046 ns of their mean
    rtl          7 of 7 (107 of 32,589 compare points on 20,000 random
                 cycles; note: "nothing fails under the pending row
                 dsc_chip:rtl in signoff 1.6d")
    drc          0 violations, 863 KLayout rules with density (5,441 s)
    lvs          24 of 24 (330,646 instances, 152,641 nets, 85 ports)
    gatesim      24 of 24, test=bist and test=bist_fault on the final
                 netlist among them
    power        188.5 mW (test=workload, func, typical)
    ir           VDD 12.3 mV (1.025%), VSS 9.98 mV (0.832%)
    mutants      29 of 30, 19 of 20 control; coverage 99.72% / 98.77%
    record       16 figures written to runs/signoff.csv

The make target's shell was stopped once the run had written its report,
and the project's checks after it were started by hand, side by side, on
the same database and run:

- ``make clock-report`` (``build/clock_report_eco5``, on the run's SPEF):
  PASS at every corner, the figures above.
- ``make scan-flush`` on ``eco5/6_final.v``: PASS, 16 chains, 10 of 10
  macros watched, no memory enable raised in the shift.
- ``make xcheck``: PASS (17,133 samples, no unknown).
- ``make density GDS=.../eco5/dsc_chip.gds``: 0 markers.
- ``make power-compare`` was started and stopped unfinished at the
  session's end; it reads the synthesized netlist of the same RTL, whose
  comparison passed at ``fd6d922`` (README).
- ``make ir-compare FLOW_VARIANT=eco5 IR_DIR=build/ir_compare_eco5``, at
  1.25 times the run's power (186.51 mW, pads left out), limit 24 mV::

      rail  run      worst mV  mean mV  worst cell
      VDD   before     18.32    15.20   clkbuf_6_44_0_core_clk_p2c_regs (961.7, 2093.6), in the ICH array
      VDD   after      15.38    12.80   clkbuf_8_174__f_core_clk_p2c_regs (691.9, 2169.2)
      VSS   before     14.63    11.82   clkbuf_6_47_0_core_clk_p2c_regs (1159.4, 2294.1), in the ICH array
      VSS   after      12.48    10.02   the same cell

  Worst VDD drop per hot spot, before and after: ICH array 18.32 and
  15.36 mV, input FIFO 17.45 and 14.76, clock tree top 16.17 and 13.48,
  SAD array 15.00 and 12.44, line buffers 13.56 and 11.21, clock root
  7.95 and 7.92. Maps ``runs/ir_eco5_*.png`` (copied from
  ``build/ir_compare_eco5``, drawn by ``scripts/ir_map.py``).
- ``make views FLOW_VARIANT=eco5``: every view from the fifth round's
  final database and the run's extraction (``build/views``: GDS with seal
  ring and fill, LEF, netlists with and without physical cells, SPEF and
  Liberty at the three corners, SDC of the three modes; 0 nets of the
  SPEF not found; 733 drivers without parasitics in each Liberty session,
  as before).
- ``make timing-excerpts``: ``runs/timing_func.rst``,
  ``runs/timing_shift.rst``, ``runs/timing_bist.rst`` from this run;
  ``make runs/layout_routed.png FLOW_VARIANT=eco5``.

This run was not made from a clean checkout (``runs/release.rst``), so
release 1.0 is not recorded on it.
