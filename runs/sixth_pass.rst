Sixth pass: the mended BIST command register to GDS
===================================================

The RTL of ``7f20c71`` differs from the frozen RTL of the fifth pass
(``0eb56bf``) in one place: in each memory wrapper's BIST command register
the flip-flop that drives ``*_BIST_EN`` has no asynchronous reset and
follows the controller's command, which the chip reset clears. A chip reset
in the middle of a BIST run used to drop ``*_BIST_EN`` and the BIST
operation enables at the same moment, so the edge before the change of
``*_BIST_EN`` carried an operation, against the macros' datasheets
(Operation Tables). Now the operation enables are low from the first edge
after ``rst_n`` falls and ``*_BIST_EN`` from the second.

The layout signed at ``7eef5d8`` holds the old register, and its databases
were lost with the build folder, so the mended RTL was taken through the
whole flow again from an empty build folder (``make finish``, variant
``base``, 00:20 to 03:59 UTC on 2026-12-24, with the same thread counts as
the fifth pass).

Function
--------

The SRAM models' datasheet check around ``*_BIST_EN`` is again in force
across ``rst_n``; before, a chip reset switched it off and put a weaker
check in its place, which accepted the old register. ``test=reset_chip``
now asserts ``rst_n`` at six drawn points of BIST runs (seed 1: background
3 element 3 address 513; 2.38 cycles before and 1.24 after the rise of
``*_BIST_EN``; background 2 element 0 address 243; 0.61 cycles before and
0.26 after its fall) and ends with a whole clean run.

=====================================  ==================================
Run                                    Result
=====================================  ==================================
new bench, RTL before ``7f20c71``      FAIL at 360,517 ns, just after
                                       reset 1: "B_BIST_MEN high in the
                                       cycle before or after B_BIST_EN
                                       changes", ``u_rate_buf_lo``
old bench, restored models, old RTL    FAIL at 17,478 ns (the old single
                                       reset point), same message
new bench, ``7f20c71``                 pass (seeds 1, 2 and 3)
``make function`` at ``2156037``       lock, design, bench 17 of 17,
                                       coverage 99.72% lines and 98.77%
                                       branches, mutants 29 of 30 and 19
                                       of 20 (the same two survivors)
``--only gatesim`` at ``2156037``      12 of 12 runs on the synthesized
                                       netlist (354 s); the final
                                       netlist's runs failed, since the
                                       database did not exist yet
``--only gatesim`` at ``a84f3e2``      24 of 24 on the synthesized and
                                       the flow's final netlist
                                       (``base``, before the change
                                       stage), 564 s
``make xcheck`` at ``a84f3e2``         pass: 17,133 samples, no unknown,
                                       1,536 of 1,536 stream words
``make scan-flush`` on ``base``        pass: 16 chains, no memory enable
                                       raised in the shift
=====================================  ==================================

Three mutants of the wrapper were tried by hand on the new bench:
``enable_q`` given back its reset in the 256-word wrappers alone fails at
reset 4 (the old single reset point, at address 498, passes it); the
operation enables without a reset fail the reset check; ``enable_q`` held
through the reset fails it too. ``reset_chip`` grew from about 0.32 ms to
2.9 ms of simulated time; the RTL bench takes 13.5 s for all runs.

Flow
----

Synthesis gave 123,899 cells (the fifth pass 123,954), 1,654,862 um2 at
the floorplan, 57.6%. Scan stitching made 16 chains of 606 or 607 flops
(9,706). The stages, at the slow corner::

    placement repair               setup -0.47 ns, hold +0.03 ns
    tree, repair after (func)      setup -0.300 ns, hold +0.038 ns
    tree, repair after (fast)      hold +0.100 ns in every mode
    global route, before repair    setup -3.366 ns
    global route, after repair     setup -1.040 ns (second repair)
    detailed route                 0 violations, 8.37 m of wire
    post-route setup session       -0.731 before, -1.026 after the design
                                   repair, -0.569 ns after (296 cells
                                   sized up, 594 endpoints)
    post-route hold sessions       +0.150 ns fast, every mode
    antennas after three rounds    0

The global route had no overflow (25.8% of the resources in use). The
post-route setup session ended 0.44 ns worse than the fifth pass's
(-0.131 ns): its worst paths run from the quantizer's held choices and
the history search's errors into the quantizer, on the same kind of long
nets from weak gates that the change stage's first round mends.

Sign-off on the routed database
-------------------------------

``signoff run --only parasitics,slack,clocks,electrical -D
layout=5_route.odb -j 6`` (``build/signoff/eco_input``, whose SPEF the
change stage reads)::

    FAIL  slack   setup/func/slow  -0.49469 ns, held_over_choice[10] to
                  left[59]; 206 of 20,392 endpoints miss, 17.62 ns in all
                  hold/func/slow   -0.10391 ns, pix_data[24] to data_q[24]
                  hold/shift/fast  -0.041087 ns, pix_data[6] to
                  neighbours_held[40]/SCD
    FAIL  clocks  port_skew/shift/slow/core_clk 1.7339 ns (at most 1.2),
                  the ring's registers at 4.302 ns against a mean of 2.568
                  slew/typ 545.16 ps (at most 150) on two pixel registers
    FAIL  electrical  60 slew pins over at the slow corner (worst an
                  input FIFO's tied A_BM[15], 3.623 ns against 0.5952),
                  13 capacitance pins over (worst 435 fF against 300)

The project's clock report on the same database and SPEF
(``build/clock_report_base``): core_clk sinks from 2.453 to 3.345 ns at
the slow corner, div_clk sinks at 3.070 to 3.076 ns, skew 0.893 ns against
0.6 ns. The latest sinks are again the input FIFOs' read and BIST
registers, 13 buffers deep; the causes are those that the fifth pass's
fourth and fifth rounds mended (``runs/eco_fifth.rst``).

The late core_clk sinks by leaf buffer, slow corner::

    clkbuf_leaf_431, 432, 440, 443, 448   3.302 to 3.345 ns   all five
                                          children of clkbuf_8_186__f
    clkbuf_leaf_429, 430                  3.269 to 3.276 ns   under
                                          clkbuf_8_174__f
    input FIFO macros' clock buffers      3.004 and 3.043 ns
    clkbuf_leaf_743, 748, 749, 750        3.009 to 3.016 ns

For a skew of 0.6 ns the latest sink must come to about 3.05 ns. The fifth
pass's remedy, moving leaves up to their grandparent's net, does not fit
clkbuf_8_186__f's children here: all five are late, and its parent
(clkbuf_6_46_0) drives five loads already, so moving them would give it
nine against the fanout limit of 8. The div_clk sinks (3.070 to
3.076 ns) would take the fifth pass's buffer behind the test
multiplexer. No clock tree edit has been tried on this layout yet.

The change stage's first round
------------------------------

Its lists for this layout: the two hold endpoints above
(``flow/eco_hold_pins.tcl``), the ring multiplexer's core_clk input moved
to the pad's net (``flow/eco_clock.tcl``, the cause of the port skew, as in
the fifth pass's fourth round), and the drivers of SRAM inputs within
about 10% of their slew limit (``ECO_MACRO_SLEW_NEAR``). The lists of the
fifth pass's rounds name cells of that layout and stay in
``flow/fifth_pass/``.

The stage's own timer, on sign-off's SPEF (``make eco``)::

    before                 setup -0.495 ns (206 endpoints)
    after setup round 1    setup -0.235 ns (158), 22 buffers, 18 sized
    after setup round 2    setup -0.229 ns (149), 5 buffers, 4 sized
    after setup round 3    setup -0.222 ns (140), 2 buffers
    electrical fixes       slew 109 to 23, capacitance 36 to 23: 66 tied
                           pins joined to a neighbour, 12 drivers resized,
                           8 buffered

Its hold figure (-4.694 ns before and after the edits, one scene of its
session) has not been traced; sign-off's hold misses on the same database
are the two above.

The change routing ended with 0 violations and, after one antenna round,
0 antenna nets.

Sign-off's timing groups on the first round's routed database
(``signoff run --only parasitics,slack,clocks,electrical -D results=.../eco
-D layout=5_route.odb -j 6``, ``build/signoff/eco_timing``)::

    OPEN  slack   setup/func/slow  -0.30177 ns, held_over_choice[10] to
                  sym[35]; 262 of 20,392 endpoints miss, 23 ns in all
                  hold met everywhere (+0.027326 ns)
    PASS  clocks  27 of 27 (the pending row has nothing left under it)
    OPEN  electrical  one pin: u_ss_fifo_co A_BIST_DIN[3] 0.6698 ns
                  against 0.5952 at the slow corner

=======================  ===============  ===============
Figure                   before the stage first round
=======================  ===============  ===============
setup WNS, slow          -0.495 ns        -0.302 ns
setup endpoints missing  206              262
setup TNS                -17.62 ns        -23 ns
hold WNS                 -0.104 ns        +0.027 ns
port skew in shift       1.734 ns         within 1.2 ns
slew pins over (slow)    60               1
capacitance pins over    13               0
=======================  ===============  ===============

The stage's own timer had ended its setup rounds at -0.222 ns on 140
endpoints; sign-off read the routed result 0.08 ns worse and on more
endpoints, because the change routing lays again the changed nets and
every net that reaches an SRAM pin. The worst path runs through a
nand4_1 whose stage takes 0.88 ns on 54 fF, a net shorter than the 100 um
from which the stage buffers a gate; on the five reported paths there are
also three hold delay cells of the post-route hold session
(dlygate4sd3_1, 0.78 to 0.98 ns each) and buffers of the tree's wire
repair at 0.47 to 1.05 ns.

The project's clock report on the first round, with the same extraction
(``build/clock_report_eco``)::

    corner   insertion min / max (ns)   skew (ns)   result
    slow     2.461 / 3.296              0.835       FAIL
    typical  1.595 / 2.221              0.626       FAIL
    fast     1.102 / 1.602              0.500       pass

The second round
----------------

``make eco2`` on the first round and sign-off's extraction of it, with no
hold pins, and gate stages buffered from 40 um of net
(``ECO_NET_LENGTH``). The stage's timer::

    before                 setup -0.302 ns (262 endpoints)
    after setup round 1    setup -0.219 ns (135)
    after setup round 2    setup -0.188 ns (86)
    after setup round 3    setup -0.185 ns (72)

Its electrical fixes buffered two drivers. The change routing ended with
0 violations and 0 antenna nets. Sign-off's timing groups on the second
round's routed database (``build/signoff/eco2_timing``)::

    OPEN  slack   setup/func/slow  -0.182 ns, held_over_choice[43] to
                  sym[35]; 68 of 20,392 endpoints miss, 3.347 ns in all
                  hold met everywhere (+0.027377 ns)
    PASS  clocks  27 of 27
    electrical    28 of 28 items pass (the check failed only because the
                  pending row had nothing left under it)

=======================  ===============  ===============
Figure                   first round      second round
=======================  ===============  ===============
setup WNS, slow          -0.302 ns        -0.182 ns
setup endpoints missing  262              68
setup TNS                -23 ns           -3.347 ns
hold WNS                 +0.027 ns        +0.027 ns
electrical items         25 of 28         28 of 28
=======================  ===============  ===============

The stage's timer and sign-off agree on this round (-0.185 and -0.182 ns).
The worst path now has no stage above 0.33 ns: it is the quantizer's
decision, a long chain of small gates, which buffering does not shorten.
The next causes to mend are its gate sizes and the delay cells that the
post-route hold session put on paths that now miss setup (each can take a
shorter delay cell where the fast corner's hold slack allows). The
project's clock report on this round reads the first round's figures
(``build/clock_report_eco2``: skew 0.835, 0.626 and 0.500 ns), since the
round changed no clock net. The whole sign-off run has not been made on
it.

A sign-off run of DRC and LVS alone on the second round (``--only drc,lvs
-j 6``, ``build/signoff/eco2_physical``) was started at 05:29 UTC and
stopped unfinished at 06:01 UTC at the end of the session; it gave no
result.

The whole sign-off run on the second round
------------------------------------------

``make signoff-results FLOW_VARIANT=eco2 SIGNOFF_JOBS=4
SIGNOFF_FLAGS=--record`` was started at 06:14 UTC (session of 2026-12-24,
second half). The sign-off command passed lock, design, size, structure,
equiv, placement, crossings, antenna, bench (17 of 17), coverage, grid,
power, parasitics, electrical (28 of 28), corners and ir (VDD worst 12.3
mV, 1.02%; VSS 9.9 mV, 0.83%), and read slack open (-0.182 ns, the
figure above). After 2 h 13 min it was killed by the kernel's
out-of-memory killer (13.7 GB resident) while the third round's change
stage and its trials shared the machine; drc, lvs and the groups after
them gave no result and no record was written. Of the project's checks
behind it, the scan flush passed (16 chains, no memory enable raised in
the shift) and the clock report read the figures above; the rest were
stopped. The lesson is the one of earlier passes: the whole run goes
alone.

The third round
---------------

Read on the second round's database with sign-off's extraction of it, at
the slow corner in func:

* All 833 failing paths (every path to each of the 68 failing endpoints)
  start at 18 registers of the quantizer's third pixel and run through the
  decision logic; every one passes ``u_decision/_6294_`` (a nor2_2 driving
  42 fF to its buffer ``place49957``, 188 um away beside the loads: 0.268
  and 0.222 ns) and a chain of a buf_2, a buf_8 and a buf_16 in a row on
  the chosen value's select lines (0.16, 0.13 and 0.13 ns), which carries
  them some 600 um west. A second chain of the same form follows
  ``u_decision/_7165_``.
* Gate sizing does not reach the decision's stages: a trial that sized up
  every weak gate and buffer above 0.10 ns on the paths within 0.05 ns of
  failing (131 cells) read -0.243 ns after its first pass and -0.182 ns
  after its third, since the stronger cells load the stages before them;
  one at a time, keeping a change only where the worst slack grew, found a
  single buf_2 worth 0.008 ns before the session crashed. These trials and
  the path listings above were one-off OpenROAD sessions on the database
  and its SPEF, not kept in the repository; the stage's own trial mode
  below is.
* Moving the worst path's launch register one clock level up (to the
  level-8 buffer's net, 0.13 ns earlier) gained 0.005 ns: the next
  register's paths into the same endpoints were within that.
* The clock report's skew: the input FIFOs' registers (3.25 to 3.30 ns)
  under seven leaf buffers 230 to 290 um from their level-8 buffers, and
  the div_clk sinks (3.08 ns) behind the test multiplexer, which drives the
  gearbox tree's root over 0.195 pF with a 0.63 ns slew.

The round's lists (``flow/eco3_clock.tcl``, ``flow/eco3_setup.tcl``; no
hold pins): five leaf buffers move up one level within the fanout limit,
a buf_16 goes behind the div_clk multiplexer, the buffer behind ``_6294_``
moves next to it, and the buf_2 at the head of each select-line chain
goes. ``make clock-trial`` with the clock list read skew 0.564 ns slow,
0.441 typical, 0.367 fast; the stage's trial (``ECO_TRIAL=1``) read setup
+0.023 ns. ``make eco3``: the change routing ended with 0 violations and,
after two antenna rounds, 0 antenna nets.

Sign-off's timing groups on the third round's routed database
(``signoff run --only parasitics,slack,clocks,electrical -D
results=.../eco3 -j 4``, ``build/signoff/eco3_timing``)::

    OPEN  slack   setup/func/slow  -0.081 ns, held_over_choice[19] to
                  sym[35]; 9 of 20,392 endpoints miss, 0.196 ns in all
                  hold met (+0.0002 ns, fast, an input FIFO's
                  A_BIST_DIN[10])
    PASS  clocks       27 of 27
    PASS  electrical   28 of 28

The project's clock report on it (``build/clock_report_eco3``, the same
extraction)::

    corner   insertion min / max (ns)   skew (ns)   result
    slow     2.461 / 3.025              0.564       pass
    typical  1.595 / 2.037              0.441       pass
    fast     1.102 / 1.469              0.367       pass

Sign-off read the routed round 0.10 ns below the stage's trial: the same
stages of the decision logic near the moved buffer take 0.02 to 0.05 ns
more each after the change routing. All 38 failing paths now pass
``u_decision/place57524``, a buf_4 driving 306 fF over 514 um to one
inverter (0.44 ns), which the stage's own rounds would have sized up had
its trial not met before them, and a buf_2 and two buf_1 in a row. The
hold margin on the FIFO's BIST inputs fell by the clock lift of their
registers (their SRAM's clock did not move).

The fourth round
----------------

``make eco4`` on the third round and sign-off's extraction of it
(``flow/eco4_setup.tcl``, ``flow/eco4_hold_pins.tcl``): the 514 um buf_4
takes a buf_16; four buffers in series go (two buf_1 before
``u_decision/_4175_``, a buf_1 before ``u_quant/_06683_`` and the buf_8
that the third round left between ``u_decision/_7113_`` and the select
lines' buf_16); a fanout chain into the history search takes buf_8 for its
two buf_2 and buf_4 for its four buf_1; the three SRAM BIST inputs under
0.02 ns of hold get a delay cell (setup 7.2 ns or more on them). The
stage's trials read -0.027, +0.043 and +0.059 ns as each family of paths
was mended in turn (the comments of ``flow/eco4_setup.tcl``); its timer
read +0.059 ns before and after placement. The change routing ended with
0 violations and 0 antenna nets, with no antenna round.

Sign-off's timing groups on the fourth round's routed database
(``signoff run --only parasitics,slack,clocks,electrical -D
results=.../eco4 -j 8``, ``build/signoff/eco4_timing``)::

    slack   every item passes: setup +0.0088 ns (func and bist, slow,
            held_under_choice[43] to sym[86]), hold +0.0274 ns (fast,
            u_line_buf_y's A_BIST_ADDR[1]); the group failed only because
            the pending row dsc_chip:slack had nothing left under it
    PASS  clocks       27 of 27
    PASS  electrical   28 of 28

=======================  ===========  ===========  ===========
Figure                   second       third        fourth
=======================  ===========  ===========  ===========
setup WNS, slow          -0.182 ns    -0.081 ns    +0.009 ns
setup endpoints missing  68           9            0
hold WNS                 +0.027 ns    +0.0002 ns   +0.027 ns
clock report skew, slow  0.835 ns     0.564 ns     (no clock net
                                                   changed)
=======================  ===========  ===========  ===========

The setup margin is 9 ps; the stage's timer read the round 0.05 ns better
than sign-off did, as in the third round, by the change routing's detours
near the changed cells. The pending rows ``dsc_chip:slack`` and
``clock_report`` were removed, and ``make signoff`` now chains base, eco,
eco2, eco3 and eco4 and signs the fourth round.

The whole sign-off run on the fourth round
------------------------------------------

``make signoff-results FLOW_VARIANT=eco4 SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record`` on the tree of ``34a53f2``, alone on the machine,
started at 09:02 UTC on 2026-12-24; the sign-off command took 6,147 s
(its longest check, drc) and ended with **SIGNOFF PASS**: 29 groups pass,
and frozen, rebuilt, levels, faults and record have nothing to judge. Its
figures (``runs/signoff.csv``, ``build/signoff/dsc_chip/report.json``):

======================  ===================================================
Group                   Result
======================  ===================================================
slack                   63 of 63 items; setup +0.008766 ns (func and bist,
                        slow, ``held_under_choice[43]`` to ``sym[86]``),
                        hold +0.027389 ns (func and bist, fast,
                        ``u_line_buf_y``'s BIST address); shift: setup
                        23.6 ns, hold +0.0486 ns
clocks, electrical      27 of 27, 28 of 28
equiv                   9,706 of 9,706 registers and 2,646 of 2,646 macro
                        inputs proved against the synthesized netlist
rtl                     9,907 of 10,014 registers proved against the RTL,
                        the other 107 with no difference in 64 random runs
                        of 20,000 cycles; 2,646 of 2,646 macro inputs
                        (4,463 s)
bench, gatesim          17 of 17; 24 of 24
coverage, mutants       lines 99.72%; 29 of 30, control 19 of 20 (the
                        survivors named in ``function.rst``)
routing                 0 of 152,781 signal nets open, 0 violations, 0
                        shorts, 0 nets above Metal5
antenna                 0 nets
power                   189.6 mW, test=workload, typical corner, 100% of
                        469,682 pins annotated
ir                      VDD 12.2 mV (1.015%), VSS 9.85 mV (0.821%) against
                        1.6%
lvs                     24 of 24
drc                     863 KLayout rules with the density deck, clean;
                        1,045 markers inside the kit's black-box pad cells
                        not counted
======================  ===================================================

The project's checks behind it on the same database: scan flush PASS (16
chains), clock report PASS (``build/clock_report_eco4``: skew 0.564 ns
slow, 0.441 ns typical, 0.367 ns fast, insertion at most 3.025 ns), the
four-state reset check PASS, the virus power's comparison PASS (on the
synthesized netlist, typical corner: test=workload 139.152 mW, test=bursts
138.553 mW, test=throughput 132.846 mW, every other run at 118.8 mW or
less), the kit's density rules PASS (0 markers; Activ 39.26%, GatPoly
15.25%, Metal1 to Metal5 40.5 to 49.9%), the views built, and the drop
maps at 1.25 times the virus power (188.01 mW, pads aside):

====  ===================  ==================
Rail  before the hot-spot  after (the signed
      straps               layout)
====  ===================  ==================
VDD   18.37 mV             15.24 mV
VSS   14.72 mV             12.32 mV
====  ===================  ==================

against 24 mV (``runs/ir_sixth_*.png``). The chain ended with status 0 at
12:51 UTC. The timing excerpts (``runs/timing_*.rst``) were written from
this run's report by ``make timing-excerpts`` in the next session.

The ``rtl`` check passed here as in the whole runs of the fifth pass's
fourth and fifth rounds; its note read that nothing failed under the
pending row ``dsc_chip:rtl``, and the row was removed. The third round of
the fifth pass is still the only run in which the check read the same
database differently; no cause was found.

The virus power on the final netlist
------------------------------------

``make power-compare-final`` (added for this run: ``scripts/checks.mk``)
runs the project's power comparison on the signed layout's final netlist
without physical cells (``build/views/dsc_chip.v`` from ``make views
FLOW_VARIANT=eco4``) with sign-off's typical extraction of it
(``build/signoff/dsc_chip/parasitics/typ_1p20V_25C.spef``): every bench run
in Verilator on that netlist, traced over its busy window, then OpenSTA's
power at the typical corner with the SPEF. Its first run (16:14 to 17:55
UTC, two simulations at a time) simulated all twelve runs and stopped at
the power analysis: OpenSTA's SAIF reader takes no '/' or backslash in a
name, and the flat netlist names every cell and net by its path. The
analysis now reads a copy of the netlist, the traces and the SPEF's name
map with those names made plain (``scripts/power_names.py``, which stops on
two names that would become one and on a path name that it cannot map;
it stopped once on a bit of an escaped vector before it learned that
form), and the func mode's clocks on the renamed divider pin
(``scripts/power_compare_flat.sdc``). ``POWER_REUSE=activity make
power-compare-final`` then ran the analysis on the first run's traces
(18:31 to 18:34 UTC). The script fails on a named SPEF that does not exist
(tried) and on any warning on the SPEF other than the antenna diodes that
the netlist without physical cells lacks (the filter was tried on a line
naming another net)::

    run                   window_us   power_mw    core_mw  annotated_%
    test=workload             350.7    150.715    143.376         98.4
    test=throughput            60.7    144.533    137.528         98.4
    test=frames               573.1    119.459    114.976         98.4
    test=ich                  261.7    126.140    121.252         98.4
    test=reset_chip          2788.2    105.242    103.745         98.4
    test=reset_core           875.5    104.667    102.618         98.4
    test=reset_pix            652.1     95.065     92.658         98.4
    test=reset_ring           864.1    110.077    107.655         98.4
    test=bist                 869.6    109.749    107.313         98.4
    test=bist_fault          1205.2    108.259    107.026         98.4
    test=bursts               756.4    149.868    142.524         98.4
    test=input_error         1469.2    131.468    125.611         98.4
    virus run test=workload: 150.715 mW
    POWER COMPARE PASS

The workload stays the highest, 0.85 mW (0.6%) above the burst run. The
pads here drive no board load, so the totals lie below sign-off's 189.6
mW, whose pads carry 10 pF each; the activity comes from simulation
without cell delays, as sign-off's does, so glitch power is left out.

With the changed script, ``POWER_REUSE=activity`` on the synthesized
netlist's traces of the chain behind the whole run (``build/xcheck/power``)
gave the same table as that chain, to the last digit (workload 139.152 mW,
bursts 138.553 mW; POWER COMPARE PASS). The flat netlist's analysis reads
only the clocks (``scripts/power_compare_flat.sdc``), not the flow's port
loads, which is why its pad power is lower than on the synthesized
netlist.
