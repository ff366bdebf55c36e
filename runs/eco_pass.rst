ECO pass: the second pass's routed database changed and routed again
=====================================================================

The routed database of the second pass (``5_route.odb``, RTL ``9ad775c``,
record ``runs/second_pass.rst``) went through the scripted change stage
``flow/eco.tcl`` (``make eco``, commit ``8fbe730``) as the variant ``eco``,
then the flow's final report and GDS and the seal ring and fill of
``scripts/finish_gds.py`` at commit ``c0fc262``. Detailed routing ran at 8
threads, pinned.

The stage, in one OpenROAD session
----------------------------------

It reads the routed database with the flow's own extraction of it
(``6_final.spef``) at the slow and fast corners, in func.

* 467 instance and net names with an escaped divider lost it; two names of
  a gate that placement repair cloned (``clone_1_u_core/u_ring_clk_mux/u_mux``
  and its net) keep a plain divider outside the module hierarchy and were
  not renamed (see the clock report below).
* 71,703 plain filler cells removed; the decap cells stay.
* The 81 signal ports moved from the bond pads' TopMetal2 to their Metal5.
* The ring clock buffer with 16 loads (on the cloned mux) split in two, 8
  loads each.
* ``repair_design`` with ``scan_en`` and ``test_mode`` free: 123 slew, 115
  capacitance and 24 fanout misses; 122 buffers, 11 resized cells.
* Two ``sg13g2_dlygate4sd3_1`` ahead of each of the 21 stream output pads
  (42 cells), for the stream bus's output hold, which sign-off read from
  -0.262 to +0.209 ns at the fast corner with at least 6.96 ns of output
  setup at the slow one.
* ``repair_timing -hold`` with the flow's 0.03 ns margin, with the divided
  and forwarded clocks left out in this session (with both corners loaded
  they take the slow corner's latency at the fast one, and the session read
  false misses of -0.59 ns into ``div_clk`` registers and -0.89 ns at the
  stream outputs): 81 endpoints, 74 buffers, hold WNS +0.03 ns on the
  session's parasitics.
* 250 new or resized cells; 840 decap cells cleared round them, since the
  filler gaps are one or two sites wide; the placer moved no old cell.
* 472 nets routed again (233 of them had wires): incremental global
  routing, then detailed routing, 0 violations after 66 minutes.
* ``check_antennas``: 112 nets; one repair round (206 diodes) and detailed
  routing again (46 minutes, 0 violations): 13 nets.
* 72,266 filler cells; 60% utilization.

Sign-off of the changed database
--------------------------------

``signoff run --only`` with ``-D results=`` naming the ``eco`` variant, in
two runs: every layout, logic and timing check but the function checks
(``-j 8``, log folder ``build/signoff/eco``), and ``lvs,drc`` (``-j 6``,
``build/signoff/eco_layout``). The function checks (lock, design, bench,
coverage, mutants) were not run again, since RTL and bench are those of
the second pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Second pass (whole run)
     - ECO database
   * - slack, setup
     - -4.854 ns, 2,114 endpoints
     - -5.271 ns, 2,119 endpoints
   * - slack, hold
     - pixel inputs -0.686 ns (slow), BIST to SRAM -0.083 ns (fast),
       stream outputs -0.262 ns (fast)
     - those met; 23 endpoints into ``div_clk`` registers -0.028 ns (fast),
       5 ring chain links in shift -0.010 ns (fast)
   * - electrical
     - 1 of 28 items; 329 slew, 154 capacitance at slow
     - 10 of 28 items; 232 slew, 144 capacitance at slow, fanout met
   * - clocks
     - 22 of 27 items
     - 23 of 27 items
   * - antenna
     - 70 nets
     - 13 nets
   * - parasitics
     - pass
     - fail: 64 of 142,921 loaded nets with no or partial parasitics
   * - crossings, equiv, rtl, structure, gatesim, grid, macros,
       placement, corners, constrained, exceptions, sdc, power, ir
     - pass
     - pass
   * - routing
     - 5 of 6 items; 81 ports above Metal5
     - 4 of 11 items: ports on Metal5 (top layer met); 64 nets open, 138
       minimum-area misses on Metal2 to Metal5, 2 shorts at the pixel
       clock pad
   * - lvs, drc
     - lvs pass; drc density only
     - see below

Layout checks of the changed GDS
--------------------------------

The kit's density deck, inside the ``lvs,drc`` run, on the changed GDS with
the fill of ``c0fc262``: every density rule passes, with no local window
below its minimum.

.. list-table::
   :header-rows: 1

   * - Layer
     - Second pass (old fill)
     - ECO GDS (new fill)
     - Limits
   * - Metal2
     - 25.14%
     - 43.98%
     - 35 to 60%
   * - Metal3
     - 41.46%
     - 49.31%
     - 35 to 60%
   * - Metal4
     - 41.52%
     - 50.13%
     - 35 to 60%
   * - Metal5
     - 38.85%
     - 50.08%
     - 35 to 60%
   * - GatPoly
     - 15.48%
     - 15.53%
     - at least 15%
   * - local windows below 25%
     - 63
     - 0
     - none

LVS on the changed GDS passes 23 of 24 items and fails on the same 64
nets, each in two or three pieces (``pix_clk_p2c`` with
``u_core/u_pix_clk_mux/u_mux/A0`` cut off); it finds no short, and it
accepts the ports on the bond pads' Metal5.

Of the DRC rule groups, all but two had finished at landing (the
front-end group ``extra0`` and ``extra3`` were still running, so the run
has no DRC verdict). The well deck, the front-end tables and the extra
groups 1, 2 and 4 found nothing. The others found:

* 41,692 fill boxes off the 5 nm grid on Metal3 (20,272), Metal4 (10,416)
  and Metal5 (11,004): the per-polygon raster puts boxes at any database
  unit. Metal2's boxes were on grid. The raster's origin has to be snapped
  to the grid.
* 96 fill boxes closer than the 0.42 um filler space to another (M2Fil.b
  56, M3Fil.b 23, M4Fil.b 17), where the shrink by half the space was
  meant to keep boxes of neighbouring polygons apart; not traced yet.
* 138 minimum-area misses of drawn metal (M2.d 51, M3.d 64, M4.d 20, M5.d
  3), the same as the routing check's, on the open clock trunk nets.
* The 1,045 pad exit markers (Pad.fR) inside the kit's pad cells, as in
  the second pass, which sign-off does not count.

So the new fill meets the density rules but breaks the grid and filler
space rules; the kit's fill tables alone (``make fill-rules``: Activ,
GatPoly, metal and top metal fill, seal ring) had passed on the second
pass's GDS with an earlier step of it (1.2 um Metal2 strips, 0.5 um to
metal, no Metal3 squares), which does not include the off-grid check.

What the change gained and what it broke
----------------------------------------

It met the hold of the pixel inputs, the SRAM inputs and the stream
outputs, brought the antenna nets from 70 to 13 and the fanout miss to
none.

It also broke what it did not mean to touch. The routing check finds 64
nets open, the same 64 that carry partial parasitics, with the minimum-area
misses on their wires (``clknet_1_0_0_core_clk_p2c``: the driver does not
reach ``u_core/wire79148/A``), and two shorts between ``pix_clk_p2c`` and
its pad cell. The 64 nets are all clock nets with the double-width trunk rule (of 124
that carry it: ``core_clk_p2c``, ``pix_clk_p2c``, ``u_core/pix_clk_root``
and the upper tree levels): none of their pins changed, yet the detailed
router redid
their wires (``pix_clk_p2c`` went from 77 wire shapes to 64), and the
wires no longer reach all their pins, although the router reported no
violation. The clock figures that depend on those nets, and the setup
slack, which fell by 0.42 ns, are therefore void on this database; the
cause of the setup loss was not traced further. The electrical repair was judged on the flow's nominal
extraction, which sign-off scales by 1.12 for its slow corner, so the
SRAM outputs' capacitance misses remained, and some of its fanout buffers
were legalized up to 499 um from where the resizer put them, since the
room near a macro's pins had been filled with decap cells.

The changed database is therefore not the signed one: the sign-off
configuration still names the second pass's database. A next change round
holds the clock trunk nets' wires (made special in a scratch session, as
the sign-off command's help on closing, section on ECOs, describes), repairs with
sign-off's SPEF and a slew and capacitance margin, places the new buffers
before clearing decap cells round them, and renames the resizer's clone
names in the change stage itself.

The changed chip, drawn from its final DEF by ``make runs/layout_eco.png``,
is ``layout_eco.png``.
