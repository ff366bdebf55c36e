Antennas at the SRAMs
=====================

The signed layout (the sixth pass's fourth change round) passed sign-off's
antenna check, which is OpenROAD's ``check_antennas``. A measurement of
its GDS with the metal and gates inside the SRAMs counted found two SRAM
input nets over the limit of 200:

========================================================  =====  ======
Pin                                                       Ratio  Layer
========================================================  =====  ======
``u_core/u_pixel_in/u_in_fifo_lo/u_sram/A_BIST_ADDR[6]``  237    Metal4
``u_core/u_predictor/u_line_buf_co/u_sram/A_ADDR[4]``     236    Metal3
========================================================  =====  ======

The project's check (below) on the fourth round's GDS of a later chain,
identical in every recorded figure to the signed one, found the same two
sites (section The fourth round's GDS).

Cause
-----

``check_antennas`` knows an SRAM pin only by its LEF. The kit's SRAM LEF
gives each input a gate area and a partial metal area on Metal2, but the
router's check counts a driver's diffusion as protection wherever on the
net it joins. The kit's own deck (``antenna.drc``) gives any net that has
a diffusion the limit of Ant.e (20,000), whatever the metal that joins the
diffusion to the gate. A long route that leaves an SRAM pin and climbs to
Metal4 or Metal5 before it reaches its driver therefore charges every
layer below that to the SRAM's input gate alone, with the SRAM's own wire
on top. The same holds for a gate that an SRAM output drives, since the
output's driver sits inside the macro.

The check
---------

``make antenna-strict GDS=... [DEF=...]`` (``scripts/antenna.mk``) writes
a stricter copy of the kit's deck at run time with three substitutions:
no net gets the diode limit, and a layer's metal counts toward a gate
only while no diffusion of 0.16 um2 or more joins the gate through that
layer and those below. Every net is then held to Ant.b (200); a ratio up
to 220 may stand and is listed, and the check fails above it, on any
marker of another rule, on a rule that did not run, and on a missing or
unreadable report. ``scripts/antenna_report.py`` names the instance that
holds each marker from the flow's DEF.

``make antenna-strict-cases`` runs it on four cells that
``tests/cases/antenna_case.py`` writes: one gate of 0.2 um2 on a long
Metal2 and Metal3 wire with no diffusion (``bad``), the same with a diode
joined only through Metal4 (``late_diode``), the same with the diode
joined at Metal1 (``good``) and a gate at a ratio of 209.9 (``margin``)::

    FAULT Ant.b_Metal2 ratio 253.2 above 220 at 10.60, 10.50 um in u_sram (RM_IHPSG13_2P_256x32_c2_bm_bist)
    FAULT Ant.b_Metal3 ratio 503.2 above 220 at 10.60, 10.50 um in u_sram (RM_IHPSG13_2P_256x32_c2_bm_bist)
    antenna: 6 markers above 220, 0 at 200 to 220, 0 on other rules, 31 of 31 rules run
    antenna-strict-cases: bad as expected (exit 2)
    antenna-strict-cases: late_diode as expected (exit 2)
    antenna-strict-cases: good as expected (exit 0)
    antenna: 0 markers above 220, 6 at 200 to 220, 0 on other rules, 31 of 31 rules run
    antenna-strict-cases: margin as expected (exit 0)
    antenna-strict-cases: the kit's deck on late_diode exits 0 with 0 markers

So the check fails on a bad input, and on one that the kit's deck passes.
The three SRAM cells alone, from the kit's GDS, give no marker (13 s,
24 s and 42 s at four threads).

The sixth pass without diodes
-----------------------------

The check was run on this session's ``base`` variant, the sixth pass's
flow to GDS before the change rounds (``make finish FLOW_VARIANT=base``,
then ``make antenna-strict``; 40 minutes at four threads). It found the
same kind of fault as on the fourth round, at the same two SRAMs, and
nothing but SRAM gates above 220::

    antenna: 30 markers above 220, 58 at 200 to 220, 0 on other rules, 31 of 31 rules run

==============================  ===================  ============================
SRAM gate (location, um)        worst ratio          layers over 220
==============================  ===================  ============================
``u_in_fifo_lo``, 737.9 2378    231.7                Metal3 (229.4) to TopMetal2
``u_in_fifo_lo``, 785.9 2378    229.2                Metal3 (226.9) to TopMetal2
``u_line_buf_co``, 1081.2 648   235.1                Metal3 to TopMetal2
==============================  ===================  ============================

Each site is a pair of gates 1.8 um apart, and every layer from the first
one over the limit up to TopMetal2 is a marker of its own (30 markers,
three nets). The markers name the gate, not the pin: the gates at 737.9
and 785.9 um lie under the B and A port address pins of the lower input
FIFO's SRAM, where ``A_BIST_ADDR[3]`` and ``B_BIST_ADDR[3]`` share one
net, but which pin feeds them was not traced. Between 200 and 220 stand
a register of the BIST ring (``u_mbist/u_ring/shift[154]``, 200.4), a
NAND gate of the quantizer (200.3), and SRAM gates of ``u_in_fifo_lo``
(203.6) and ``u_line_buf_cg`` (206.2).

The fourth round's GDS
----------------------

``make antenna-strict`` on the fourth round's GDS of the chain that
resumed from this session's second round (``eco3`` and ``eco4`` made by
``make eco4`` at ``1295e6c``; 2,946 s at three threads)::

    antenna: 30 markers above 220, 66 at 200 to 220, 0 on other rules, 31 of 31 rules run

==============================  ===========  =========================
SRAM gate (location, um)        worst ratio  layers over 220
==============================  ===========  =========================
``u_in_fifo_lo``, 737.9 2378    235.5        Metal3 (230.1) to TopMetal2
``u_in_fifo_lo``, 785.9 2378    232.6        Metal3 (227.2) to TopMetal2
``u_line_buf_co``, 1081.2 648   235.3        Metal3 to TopMetal2
==============================  ===========  =========================

These are the sites of the base and of the measurement above (237 on
Metal4 at the lower input FIFO's address pins, 236 on Metal3 at the co
line buffer's); the figures differ from it by 1.5 and 0.7, and the check
names gates, not pins, so which pin of the lower input FIFO feeds the
gates at 737.9 and 785.9 um was not traced.

The diodes
----------

``flow/macro_diodes.tcl`` puts an ``sg13g2_antennanp`` in the nearest
rows across from every SRAM data input (the rows stop a 40 um halo short
of each macro) and beside every gate that an SRAM output drives: 2,612
data inputs and 320 gates on the sixth pass. The 34 SRAM clock pins get
none, since a diode would route nets of the balanced clock tree again.
``make eco5`` (``flow/eco_diodes.tcl``) adds them on the fourth round's
routed database with no timing edit and legalizes them with every other
cell locked, still off their nets. A diode that comes to rest within
reach of its target (70 um of an SRAM input, 20 um of a gate) then joins
the target's net, whose wire goes, and the nets are routed again from the
existing wires; a diode that does not is removed, and its target is
listed in the variant's ``macro_diodes_far.txt`` as a miss with the
distance to the nearest diode on its net.

Where they land. The rows between the two input FIFOs' SRAMs, which face
each other across a 100 um channel, 20 um of rows between the two halos,
are nearly full of the FIFOs' logic. The placer does not push other cells
aside for a new one, and freeing the logic cells within 15 um of each
diode changed nothing in a trial (4 cells moved). The diodes of those
SRAMs' pins therefore come to rest up to 235 um away, beyond reach, and
those of a few pins of the rate buffer's two FIFOs (``u_ss_fifo_cg``,
``u_ss_fifo_co``) too.

Trials on the base's detailed route, every diode joined
-------------------------------------------------------

In these trials every diode joined its net wherever it came to rest. The
fourth round's database was not at hand, so they ran on the sixth pass's
``5_2_1_drt.odb`` of a chain identical in every recorded figure to the
signed chain's.

Inside the change stage (``flow/eco.tcl``, its electrical fixes active:
63 tied SRAM pins joined to a neighbour's tie net, 11 drivers resized, 10
buffered), 2,810 diodes were added and placed, and the incremental global
route stopped with a segmentation fault::

    [INFO GRT-0009] rerouting 2779 nets.
    Signal 11 received
     2# grt::GlobalRouter::updateDirtyRoutes(bool) in /usr/local/bin/openroad.bin

A second trial, with each diode placed before it joins its net, stopped
the same way. The cause was not found. The fifth round therefore became a
stage of its own with the diodes alone. In that form, with the SRAM clock
pins still among the targets, the incremental global route of the 2,807
changed nets took the double-width rule off two pix_clk nets that had
gained a diode::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_pix_clk_root

after which the clock pins were taken out of the targets. That
incremental route had not ended after 100 minutes and was stopped. Split
by SRAM on the same database (diodes added and placed, then the
incremental global route alone, one thread):

==================================  =====  ==================================
Targets                             Nets   incremental global route
==================================  =====  ==================================
gates on SRAM outputs               320    about 2 minutes
SRAM data inputs, input FIFOs       562    not ended after 20 minutes;
                                           ``-allow_congestion``: 443 s,
                                           overflow 5,738
SRAM data inputs, the other eight   1,913  1 s
==================================  =====  ==================================

The input FIFOs' diodes stand beyond the full rows of their channel, and
their nets leave it through its mouths, which the channel's own nets
already fill. The fifth round therefore ends its incremental global route
with the overflow that it leaves (``route_changed_nets`` with congestion
allowed), for the detailed route to clear.

The fifth round's stage in that form (``flow/eco_diodes.tcl``, four
threads) on the same database: 2,858 diodes for 2,932 targets, 360
targets without a diode within reach (all at the input FIFOs, the
farthest 235.2 um from its pin), 2,795 nets routed again. Its incremental
global route ended in 7 minutes with congestion (overflow 5,885), and the
detailed route from the existing wires did not converge in the time left::

    iteration   violations
    0           26,819
    1           10,207
    2            9,036
    3            8,385
    4            8,254
    5            8,165

It was stopped in its sixth iteration, with the count nearly flat, so no
GDS and no antenna figure came of it. Where the violations lay was not
read; the likely cause, the diode nets' new global routes through the
input FIFOs' congested channel, is not shown. The round has since joined
only the diodes within reach (above).

Trial on the second round's routed database
-------------------------------------------

The fifth round's stage as it stands (``flow/eco_diodes.tcl`` at
``2f70351``, four threads) on the second change round's ``5_route.odb``,
as variant ``trial6``, then the flow's finish and ``make antenna-strict``
on its GDS:

- 2,932 targets, 2,783 diodes placed, 2,380 joined within reach, 403
  removed; 454 targets without a diode within reach (365 SRAM inputs and
  51 gates at the input FIFOs, 38 SRAM inputs of the rate buffer's FIFOs,
  the farthest diode that stands 102.9 um from its pin);
- incremental global route of the 2,320 changed nets: no overflow;
- detailed route from the existing wires, 25 minutes: 5,697, 520, 368, 4
  and 0 violations (iterations 0 to 4), no open net;
- ``check_antennas``: 6 nets, then 1 after the first round of
  ``flow/antennas.tcl``, 0 after the second;
- the stricter check, 2,878 s at four threads::

    antenna: 0 markers above 220, 66 at 200 to 220, 0 on other rules, 31 of 31 rules run

==========================================  ======  =======
Gate between 200 and 220                    worst   markers
==========================================  ======  =======
``u_in_fifo_hi/u_sram``                     206.5   18
``u_in_fifo_lo/u_sram``                     204.4   10
``u_mbist/u_ring/shift[154]`` (scan flop)   200.4   30
``u_quant/_05730_`` (nand2)                 200.3   8
==========================================  ======  =======

So on that database no net stands above 220, and the two faults of the
base (``u_line_buf_co`` and the address pins of ``u_in_fifo_lo``) are
gone; the input FIFOs' pins without a diode give ratios up to 206.5.
The trial's timing was not read, since no sign-off ran on it.

The fifth round on the fourth round's database
----------------------------------------------

``flow/eco_diodes.tcl`` at ``2f70351`` on this chain's fourth round
``5_route.odb`` (the Makefile's ``eco5`` command at eight threads, started
as soon as that database was written; then ``make eco5`` for the finish,
16:01 UTC):

- 2,932 targets, 2,782 diodes placed, 2,381 joined within reach, 401
  removed; 452 targets without a diode within reach, listed with their
  distances in ``macro_diodes_far_eco5.txt``:

  ==============================  ==========  =====
  SRAM                            its inputs  gates
  ==============================  ==========  =====
  ``u_pixel_in/u_in_fifo_hi``     200         25
  ``u_pixel_in/u_in_fifo_lo``     164         26
  ``u_rate/u_ss_fifo_co``         29          0
  ``u_rate/u_ss_fifo_cg``         8           0
  ==============================  ==========  =====

- incremental global route of the 2,321 changed nets: no overflow;
- detailed route from the existing wires: 5,905, 513, 366, 11 and 0
  violations (iterations 0 to 4, 13 minutes), no open net;
- ``check_antennas``: 6 nets after routing, then 2, 1 and 0 after the
  three rounds of ``flow/antennas.tcl`` (each round's detailed route
  again about 13 minutes, since its first iterations go over the whole
  design); 75 minutes for the stage beside other runs.

The nets routed again, measured on the two rounds' final DEFs (segment
lengths summed by a short script, not committed): the 2,238 diode nets
away from the input FIFOs grew from 236.9 to 251.4 mm (none to more than
twice its length), but the 83 at the input FIFOs' SRAMs from 37.7 to
68.6 mm, 24 of them to more than twice their length; their diodes stand in
the channel's rows between the two SRAMs, 45 to 57 um from the pins, and
the incremental global route, with every other net fixed, took them out
of the full channel and back (``u_in_fifo_lo/net69751``, ``B_REN``: 575
to 1,970 um; ``u_in_fifo_hi/net63462``, ``A_BIST_WEN``: 447 to 1,598
um).

Whole sign-off run of the fifth round
-------------------------------------

``make signoff-results FLOW_VARIANT=eco5 SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record`` started at 16:01 UTC on the tree of ``2f70351``
(its Makefile differed only in the comment on ``eco5``). The sign-off
command took 5,713 s (its longest check, drc) and ended with::

    SIGNOFF FAIL dsc_chip (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

======================  ===================================================
Group                   Result
======================  ===================================================
slack                   63 of 63 items; setup +0.001392 ns (func and bist,
                        slow), hold +0.018596 ns (func and bist, fast);
                        shift: setup 1.79 ns, hold +0.0519 ns
electrical              19 of 28: slew over the limit at 41 pins (slow
                        corner), 32 (typical) and 28 (fast), all SRAM
                        inputs of ``u_in_fifo_hi`` and ``u_in_fifo_lo``;
                        worst ``u_in_fifo_hi/u_sram/A_BIST_WEN`` 1.754 ns
                        against 0.5952 ns, then ``A_BIST_MEN`` 1.753 ns,
                        ``A_BIST_DIN[17]`` 1.664 ns and the BIST enables of
                        ``u_in_fifo_lo`` 2.033 ns against 1.0 ns
clocks                  27 of 27; leaf slew at most 129.6 ps, port skew
                        0.806 ns
routing                 0 violations; wire 8,295,454 um
antenna                 ``check_antennas``: 0 nets
power, ir               189.8 mW; VDD 12.2 mV (1.016%)
lvs, drc                24 of 24; 3 of 3, 0 violations
bench, gatesim, rtl,    17 of 17, 24 of 24, 7 of 7, 2 of 2
mutants
======================  ===================================================

Setup fell from +0.008766 ns on the fourth round to +0.001392 ns and
hold from +0.027389 ns to +0.018596 ns; the paths were not read. The
command's ``--record`` rewrote ``runs/signoff.csv``; that change was not
kept, since the file holds the figures of the signed layout. The
project's checks behind it: scan flush PASS (16 chains, no memory enable
raised in the shift), clock report PASS (skew 0.554 ns slow, 0.440 ns
typical, 0.362 ns fast, insertion at most 3.009 ns).

The cause of the slew is in the section above: the 83 diode nets at the
input FIFOs' SRAMs were routed again 1.8 times as long. The fifth round
makes no electrical repair, and the drivers of those nets are the
change stage's (buffers of 2 to 8 drive strengths, 300 to 700 um east of
the pins).

The stricter check on the fifth round's GDS
-------------------------------------------

``make antenna-strict`` on ``eco5/dsc_chip.gds`` with its DEF (the tree
of ``6feca27``, 2,683 s at six threads, beside the sign-off run's last
checks)::

    antenna: 0 markers above 220, 56 at 200 to 220, 0 on other rules, 31 of 31 rules run

==========================================  ======  =======
Gate between 200 and 220                    worst   markers
==========================================  ======  =======
``u_in_fifo_hi/u_sram``                     206.0   8
``u_in_fifo_lo/u_sram``                     201.6   10
``u_mbist/u_ring/shift[154]`` (scan flop)   200.4   30
``u_quant/_05730_`` (nand2)                 200.3   8
==========================================  ======  =======

The three faults of the fourth round (235.5, 232.6, 235.3) are gone. The
project's checks after the clock report (the four-state check, the power
comparison, density, the in-run copy of this check, the views and the
drop maps) were stopped in the power comparison for the session's end and
gave no result.


The detour's cause, and the round's second form
-----------------------------------------------

On 2026-12-28 the build folder was gone, so the chain was started again
from empty (``make eco4`` in a clean clone of ``b8faf4b``, from 14:57
UTC), and the round was studied on that chain's base detailed route
(``5_2_1_drt.odb``, before the post-route stages).

A test on a small routed design (the flow's ``gcd`` of the kit, routed by
the flow as installed) read the incremental global route's room: with
191 of its 420 wires taken off before ``global_route -start_incremental``
Metal2 read 9,029 units of room, with the same wires taken off after it
8,485, as with every wire in place. So the router counts each wire that
exists at its start as a blockage, its own net's among them. The first
form of the round took the diode nets' wires off after the start (its
placement and joins come after it), so each of them was routed again
round its own old track, and in the full channel between the input
FIFOs' SRAMs that meant a way out of the channel and back. The room that
the global router holds back on each layer (the change rounds' flat 0.3;
the flow's global route keeps 0.5, 0.25, 0.15 and 0.05 on Metal2 to
Metal5) counts on top of those wires, so on a routed database it counts
twice.

The second form (``flow/eco_diodes.tcl``, ``flow/macro_diodes.tcl``:
``free_macro_diode_nets``) places the diodes, removes those beyond reach
and takes the wires of the nets that the others join off before the
incremental global route starts, with no room held back. It reports every
such net's global route and, after the detailed route, every net at an
SRAM pin that was routed again, against its wire before the round
(``macro_diodes_nets.txt``); with ``ECO_TRIAL=1`` it ends after the global
route.

Four trials to the global route on the same database, at four threads
(``trial7_*``; lengths in mm, the global route's against the detailed
wires before; "grown" counts nets at half again as long and 100 um or
more longer):

======================================  ========  =========  ============  =====
Form                                    overflow  all 2,438  pixel input   grown
                                                  nets       unit's (101)
======================================  ========  =========  ============  =====
wires before the round                  -         358.7      47.0          -
first form: wires off after, room 0.3   671       628.1      162.4         171
wires off before, room 0.3              0         442.8      75.8          52
wires off before, the flow's room       0         429.8      66.5          43
second form: wires off before, no room  0         403.5      50.6          12
======================================  ========  =========  ============  =====

All four joined 2,500 diodes and removed 358 beyond reach; 570 nets were
routed again for their extended points. The twelve nets grown in the
second form are short nets at the rate buffer's FIFOs (114 to 259 um the
most), where the global route's cells count for more than the wire; none
is at the input FIFOs. A whole trial of the form with the flow's room
(``trial8``) was stopped in its detailed route when the form with no room
held back had read these figures; the second form's whole trial
(``trial9``: the detailed route, the flow's GDS and the stricter check)
follows.

The second form's whole trial on the base's detailed route
----------------------------------------------------------

``trial9``: the round of ``935db90`` on the same ``5_2_1_drt.odb`` at eight
threads from 18:19 UTC, beside the chain's post-route stage (the
netlist, scan chains and the global route's SDC of ``base`` copied into
the variant), then ``make finish FLOW_VARIANT=trial9`` and ``make
antenna-strict`` on its GDS. This database is the base's before the
post-route stages, so its timing is not the signed chain's, and no
sign-off run was made on it.

The change routing ended clean after four iterations (8,052, 1,065, 869,
69, 0 violations), 35 minutes after the start; the global route had taken
8 seconds. After it the 2,811 nets at SRAM pins that were routed again
(the 2,438 diode nets and the others with extended points) came to 550.1
mm against 562.0 mm of wire before, none of them half again as long and
100 um longer; the pixel input unit's 224 came to 92.3 mm against 92.9 mm,
and no net of the two input FIFOs doubled (the first form on the fourth round's database: 37.7 to 68.6
mm for its 83 there).
``check_antennas`` then read 74 nets (the base's detailed route had 91
before its own post-route stage), 9 after the first antenna round and 8
after the second; each round routed again the 2,958 nets with extended
points besides its own and took about 38 minutes. The third round was
still routing when the session's runs were stopped at about 20:35 UTC,
so the trial wrote no database, and its finish and the stricter check on
its GDS were not run.

Not run
-------

The fifth round's four-state check, power comparison, density check,
views and drop maps; any electrical repair of the fifth round.
