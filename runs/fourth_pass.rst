Fourth pass: the frozen RTL routed with repair on the global route
=================================================================

The third pass (``runs/third_pass.rst``) read core_clk at -3.401 ns on its
extracted routed design, against -0.331 ns after the tree. This record
gives the causes read from that database, then the fourth pass of the
frozen RTL (``0eb56bf``), whose setup and hold are now repaired on the
global route's parasitics, a floorplan trial against the detours, and the
routing of changes after detailed routing.

Causes on the third pass's routed database
------------------------------------------

Read in scratch sessions on ``5_2_1_drt.odb`` (third pass, not committed
scripts): the slow corner in func, propagated clocks, once with the
extracted parasitics that the post-route stage wrote
(``post_route_slow.spef``, capacitance x1.12) and once with the placement
estimate on the same cells::

    extracted:  setup -3.401 ns, 1,143 endpoints; hold -0.548 ns
    estimate:   setup -1.000 ns (rst_n path bounds), core_clk -0.332 ns, 176 endpoints

So the cells are the same; the wires are not.

* The 63 worst endpoints (to -3.401 ns) are the substream multiplexer's
  read pointers. Their path runs through three nets that the estimate
  sized as short: an ``xor2_1`` drives 0.186 pF (1.89 ns), an
  ``a21oi_1`` 0.165 pF (2.32 ns) and a ``buf_1`` 0.197 pF (1.03 ns). These
  nets join logic in two channels of the stacked balance FIFOs round the
  SRAM between them.
* About 1,000 endpoints in the ICH's error registers, the quantizer's
  ``left``, ``sym`` and ``recon_pixels`` read -0.1 to -2.4 ns. On the worst,
  ``held_error[33]``, a ``nand2_1`` drives 0.270 pF (2.08 ns): net
  ``u_core/u_ich/_03413_`` has 1,119 um of wire for a pin box of 290 um
  (half perimeter), in the engine, away from every SRAM; an ``xor2_1``
  further on drives 0.154 pF (1.57 ns).
* Over the whole design the router laid 8.12 m of signal wire for 6.77 m
  of pin-box half perimeter (1.20); 853 nets exceed their box by more than
  300 um. The largest excess is at the input FIFO pair, whose read data
  left the channel between the two SRAMs through its mouths: 2.0 to 3.4 mm
  of wire for boxes of 0.4 to 0.6 mm.
* Hold -0.548 ns at the slow corner: the pixel inputs' capture registers
  (``pix_data[10]`` to ``data_q[10]``), where the routed ``pix_clk`` tree
  arrives at 2.36 ns.

The placement estimate sizes each driver for its net's pin box, so a net
that the router lays two to four times longer keeps a driver of the
smallest size. Repair on the global route's parasitics sees those wires,
so setup and hold are now repaired there, at both corners.

Global route of the fourth round
--------------------------------

The fourth round's tree (``runs/third_pass.rst``, -0.262 ns after its
repair) was routed globally again in its own build folder, at 8 threads.

* Region adjustments of 0.0 on Metal3 and Metal5 over the channels of
  stacked SRAMs (the previous fix for the input FIFO mouth's overflow) wrap
  round on edges without capacity: the router logged ``GRT-0113 Underflow
  in reduce`` and read Metal3 and Metal5 at 4.3 and 8.0 times their
  resources (-333% and -701% reduction), and was still in extra iterations
  when stopped. Dropped.
* With Metal3 at 0.25 and Metal5 at 0.05 (from 0.3 and 0.1), the route
  ended without overflow after 28 extra iterations, with 10.90 m of wire.
* The stock repair on the global route's parasitics (``SKIP_INCREMENTAL_REPAIR
  = 0``) then ran its design repair (115 buffers, 25 cells resized, 18
  minutes) and stopped in its incremental route of the changed nets::

      [ERROR GRT-0116] Global routing finished with congestion.

  since the incremental route runs no congestion iterations. The repair
  now runs in the stage's own hook (``flow/global_route_repair.tcl``),
  followed by the whole global route again with its iterations.
* On the global route's parasitics, before repair::

      global route, before repair, slow: setup -2.635 ns, hold -0.775 ns
      global route, before repair, fast: setup 1.275 ns, hold -4.953 ns

  The fast corner's hold is the divided clock's latency taken from the slow
  corner in a session with both (the tree stage's fast session alone read
  +0.085 ns), so the stage now runs with the slow corner alone and repairs
  setup and hold there; the fast corner keeps the tree stage's hold margin.

Routing changes on a routed database
------------------------------------

The trial of the stock change flow on the third pass (incremental global
route round the hold repair, then a detailed route from every existing
wire) had stopped with ``DRT-1010 Unsupported non-orthogonal wire`` on 58
nets. Decoding those nets' wires from the database shows every segment
orthogonal; each of the 58 has a point with a wire extension (the router's
own way into an SRAM pin at the macro's edge), and the router's reader
pairs such a point with the next path's point. 3,037 nets of the third
pass carry such a point.

A second trial on the third pass's routed database took those nets' wires
off as well, with the electrical repair's changes (51 buffers, 79 cells
resized; 395 changed nets and 2,858 with extended points, 3,253 nets
without a wire), ran the incremental global route (194 nets rerouted, no
overflow) and a detailed route from the remaining wires at 6 threads. No
DRT-1010 came, but the first iteration ended with 1,366,227 violations
(shorts 864,000, mostly Metal3; minimum area 425,000, mostly Metal2) after
42 minutes, against 54,493 for the whole first iteration from scratch, and
was stopped.

A third trial on the same database made no change at all: it took off the
3,037 nets with extended points, ran the incremental global route and the
detailed route from the remaining wires (6 threads): 5,331 violations after
the first iteration (34 minutes; shorts 2,316, spacing 1,583, the rest
rechecks), a tenth of a first iteration from scratch (54,493).
So the 1.37 million of the second trial come from something in its
session that the third left out: the electrical repair's changes, the
decap and filler cells taken out and put back, or the extraction, which
ran in the same session before the router read the wires.

A fourth trial repeated the second with the extraction left out of the
session: it read the corners' parasitics that the earlier extraction had
written, took the decap and filler cells out, made the same electrical
repair, put the cells back, took off the changed and extended-point wires
(3,381 nets without a wire), and routed from the rest at 6 threads with at
most 20 iterations. Violations after each iteration::

    8,953  1,159  839  61  45  23  10  7  7  0

It ended with no violation and no net without a wire after 10 iterations
(90 minutes at 6 threads after 13 minutes of pin access; the first two
iterations took 34 minutes each).

So the extraction in the router's session is what broke the second trial
(its wires as the extraction leaves them, not traced further). The
post-route stages now work this way: ``flow/extract.tcl`` extracts in a
session of its own and writes no database, the hold sessions and the
electrical repair read its parasitics, the hold sessions leave their
changed nets without wires, and the electrical repair's session routes all
changes from the existing wires (``route_changed_nets``), then the antenna
rounds the same way. The whole sequence has not yet run on a routed
database of the fourth round. Such a session costs about as much as a
detailed route from scratch.

Floorplan trial: the input FIFO in a row, the east column off the edge
----------------------------------------------------------------------

A trial in its own build folder changed the macro placement of the same
synthesized netlist in two ways (the change is not in the committed flow):
the input FIFO's two SRAMs stood in a row along the north edge from the
west edge channel, pins south onto the engine (x 410 to 1,113 and 1,154 to
1,857 um), instead of the face-to-face pair whose read data had detoured
through the channel's mouths; and the east column of balance FIFOs and rate
buffers stood 60 um in from the east edge (x 1,902 to 2,605 um), so that
every channel between stacked SRAMs opened at both ends. Nets with pins
below and above one SRAM within its width fell from 519 to 372 at global
placement (input FIFO 114 to 7; the column 401 to 361).

Its timing was worse at every step that was read:

.. list-table::
   :header-rows: 1

   * - step (slow corner, func)
     - fourth round
     - trial
   * - placement repair, before
     - -1.34 ns
     - -2.27 ns
   * - placed (``make place-timing``)
     - -0.314 ns, 13 endpoints
     - -0.545 ns, 262 endpoints
   * - tree, after setup and hold repair
     - -0.262 ns
     - -0.953 ns
   * - global route, before repair (slow corner alone)
     - -2.787 ns, hold -1.506 ns
     - -3.144 ns, hold -0.875 ns
   * - global route, after its setup repair
     - -0.935 ns, 979 endpoints, TNS -150.5 ns
     - -1.206 ns, 1,187 endpoints, TNS -333.4 ns

The worst paths of the trial stay in the quantizer (``left[54]``), whose
region lost the room that the row and the column took from the engine
(about 700 x 180 um at the north and 60 um along the column), and the
tree's hold repair at the slow corner started from -3.28 ns (reset and
ring registers), against -1.38 ns.

Repair on the global route's parasitics, fourth round
-----------------------------------------------------

With the stage at the slow corner alone and the repair in its hook (flow
of ``9b3ed9f``, 6 threads; pin access 17 minutes, global route 11 minutes with 28 extra
iterations and no overflow), the fourth round read::

    global route, before repair, slow: setup -2.787 ns, hold -1.506 ns

The design repair took about 18 minutes (108 buffers, 25 cells resized; 105 slew
and 45 capacitance misses). The setup repair, over 20% of the 1,257
failing endpoints, took about 85 minutes and 2,500 iterations (704 cells sized up,
240 buffers in, 40 out, 249 pin swaps) and ended at -0.935 ns with 979
endpoints failing (TNS -150.5 ns), unable to repair the rest; its worst
endpoints moved from the substream multiplexer to the ICH's error
registers, the quantizer and the predictor's window. Hold then had 67
failing endpoints at the slow corner, worst -1.506 ns at the pixel inputs
(``data_q[26]``).

The hold repair at the slow corner then moved slowly, since each round of
buffers is followed by a legalization of all 149,000 cells: 10 delay
buffers took the pixel inputs from -1.506 to -0.967 ns in its first ten
minutes. On the tree stage's placement estimate these inputs had +0.031 ns,
so on the global route's wires the ``pix_clk`` tree reaches the capture
registers about 1.5 ns later than the estimate had it, as the routed third
pass showed (-0.548 ns, ``runs/third_pass.rst``). The stage had not ended
at this session's stop (hold repair, second global route and antennas
still to run), so no detailed route of the fourth round exists.

Clock nets on Metal4 and Metal5
-------------------------------

The worst hold path that the stage printed before its repair (flow of
``c415dc9``) showed where the pixel inputs lose 1.5 ns against the tree's
estimate. The tree's wires, routed on Metal2 to Metal5 like any signal,
add most of it::

    wire64382/X                         0.43 pF   0.15   1.09
    clkbuf_regs_1_core_clk/X            0.02 pF   0.68   1.77
    clkbuf_3_5__f_clknet_pix_clk_root   0.46 pF   0.15   2.23
    clkbuf_leaf_13_clknet_pix_clk_root  0.05 pF   1.09   3.33
    data_q[26] hold                                     -1.51 ns

The delay of the two buffers after a 0.43 and a 0.46 pF net is almost all
wire: Metal2 and Metal3 have 2.5 and 1.5 ohm/um in the platform's RC table,
Metal4 and Metal5 0.63 and 0.68 ohm/um.

Two routing settings were then judged on the same tree's first global
route, before any repair (``make grt-probe``, slow corner, 4 threads):

.. list-table::
   :header-rows: 1

   * - setting
     - wire
     - setup
     - hold
     - pixel tree's worst branch
   * - clocks on Metal2 to Metal5 (fourth round as run)
     - 10,901,988 um
     - -2.787 ns
     - -1.506 ns
     - 1.09 ns
   * - 10% of nets critical (``-critical_nets_percentage 10``)
     - 10,901,988 um
     - -2.787 ns
     - -1.506 ns
     - 1.09 ns
   * - clocks on Metal4 and Metal5 (``set_routing_layers -clock``)
     - 10,880,301 um
     - -2.554 ns
     - -0.531 ns
     - 0.64 ns

The critical-nets preference left the route unchanged to the micron and
was taken out again. The clock layers are now in the flow
(``CLOCK_ROUTING_LAYERS``, set again at the global route stage, since the
floorplan's setting is kept in the database); neither run overflowed. The
worst setup path on the probe is the substream multiplexer's read pointer
(``read_pointer[0]`` to ``read_pointer[20]``, 28 cells, -2.50 ns), where
an ``xnor2_1`` drives 0.17 pF (1.32 ns) and a ``nor2_1`` 0.11 pF (1.18 ns).

Hold repair at this stage is now off (``GRT_HOLD_REPAIR = 0``); hold is
repaired after detailed routing, one corner a session, on the kit's
extraction (below).

Post-route sequence on the third pass
-------------------------------------

The new post-route sequence ran on the third pass's routed database
(``5_2_1_drt.odb`` with its extraction) beside the fourth round's global
route, as a trial of the scripts:

.. list-table::
   :header-rows: 1

   * - session
     - before
     - after
     - changes
   * - hold, fast corner, func, bist and shift
     - -0.102 ns
     - +0.048 ns
     - 13 buffers
   * - hold, slow corner, func, bist and shift
     - -0.548 ns
     - +0.049 ns
     - 5 delay buffers at the pixel inputs

The slow session read the extraction of the detailed route, which does not
know the fast session's 13 buffers; 26 nets on them warned that the SPEF
names pins they no longer connect (STA-1651), and those nets kept the
placement estimate.

The electrical repair's session (``make post-route``, 8 threads) found 225
slew, 76 capacitance and 16 fanout misses, inserted 51 buffers and resized
79 cells, and routed the 395 changed nets and the 2,981 nets with extended
points from the remaining wires: 8,916 violations after the first
iteration, then 792, 39, 15, 8, 3, 3 and 0, in 54 minutes. It ended with 5
nets without a wire, which the script reports as a failure. They were among
the 36 nets that the hold sessions had changed and left without a wire:
such nets are not dirty to the incremental global route of a later
session. The script now reconnects a pin of every net without a wire after
``global_route -start_incremental``, names any net still open and keeps the
failed database; the rerun is below.

Setup repair after detailed routing
-----------------------------------

A setup session on the extraction (``make post-route-setup``, slow corner,
func and bist, flow/post_route_setup.tcl) was tried on the third pass's
routed database. Without the global router's incremental state, its first
resize stopped with a segmentation fault in the router's database callback
(``grt::GlobalRouter::addDirtyNet`` under ``odb::dbInst::swapMaster``), as
an earlier attempt had. With ``global_route -start_incremental`` first, the
buffering moves stopped with::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'u_core/u_rate/u_packer_y/write_pointer\[1\]$_DFF_PN0_/Q' ...

since a routed database has no global routes. With sizing alone (no pin
swaps, buffering, buffer removal or cloning, whose nets the change routing
would not find), it resized 706 cells (705 up) in 37 minutes::

    post-route setup before, func_slow: setup -3.401 ns, hold -0.548 ns
    post-route setup after,  func_slow: setup -0.723 ns, hold -0.548 ns

The same database read with the detailed route's extraction
(``make route-timing``'s report on ``5_2_2_setup_trial.odb`` with
``post_route_slow.spef``, func, slow corner) gives the same figure, since
sizing keeps every net and its wire::

    func   slow   setup core_clk          -0.723    -86.824       458
    func   slow   setup path delay        -0.268     -0.268         1

The changed cells' nets are routed again after this, so their wires will
differ somewhat; that database was not routed. The session now runs first
in ``make route``, before the hold sessions.

Global route stage of the fourth round, clocks on Metal4 and Metal5
-------------------------------------------------------------------

``make route`` (flow of ``2cb9ccf``, 8 threads, slow corner alone, hold
repair off) from the fourth round's tree:

.. list-table::
   :header-rows: 1

   * - step
     - setup (slow)
     - hold (slow)
   * - first global route (pin access 8 minutes, route 8 minutes, 27 extra
       iterations, no overflow, 10.88 m)
     - -2.554 ns
     - -0.531 ns
   * - design repair (115 buffers, 21 resized) and setup repair (3,000
       iterations: 1,066 sized up, 508 buffers in, 39 out, 373 pin swaps)
     - -1.136 ns, 698 endpoints, TNS -172.5 ns
     -
   * - second global route with congestion iterations (27 extra, no
       overflow, 10.88 m), antennas (438 diodes, 334 jumpers)
     - -1.716 ns
     - -0.255 ns

The hook took 108 minutes. Its setup repair ended at a worse WNS than the
run with the clocks on Metal2 to Metal5 (-0.935 ns, 979 endpoints, TNS
-150.5 ns), though from a better start, and stayed at ``held_error[51]``
of the ICH from iteration 2,335 on. The whole second route then cost
0.58 ns: its congestion iterations lay other detours than those that the
repair had seen. The hold at the pixel inputs is left to the post-route
hold sessions. Detailed routing started from this database at 12 threads.

Guides for the post-route sessions' nets
----------------------------------------

The 5 open nets of the third pass's change routing were the new delay
buffers' output nets at the pixel inputs (``u_write/net69513`` to
``net69517``), each with two pins and neither guides nor wire; the buffers
stood 120 to 600 um from their registers. A later session's incremental
global route did not take them: neither reconnecting a pin nor moving their
cells after ``global_route -start_incremental`` made it reroute more than
0 nets. Holding every other net as special wiring and routing these alone
(the change stage's method) routed them with 4 shorts against the held
scan-enable and buffer nets, and the next round stopped with DRT-0218.

The hold and setup sessions now run the incremental global route
themselves, so that every net that they change gets its guides in the same
session, and stop if a net without a wire has no guides. On the third
pass the fast hold session then left 26 nets without a wire, all with
guides. The change routing with them has not run yet.

Detailed route of the fourth round
----------------------------------

Detailed routing of the stage's database (12 threads) ended with no
violation after 1 hour 52 minutes, with 8.33 m of wire. Read in func at
the slow corner with the kit's extraction in a session of its own
(``flow/report_timing.tcl`` on ``5_2_1_drt.odb`` with
``post_route_slow.spef``, before any post-route change)::

    func   slow   setup core_clk          -2.930   -317.094       807
    func   slow   setup path delay        -1.179     -2.161         5
    func   slow   hold  core_clk          -0.031     -0.031         1
    func   slow   hold  pix_clk           -0.268     -1.285         8

So the detailed route lost another 1.2 ns against the global route's
-1.716 ns. The worst path (quantizer setup, ``grp_done`` to
``source_down[87]``) ends in an ``xnor2_1`` that drives one register input
through 0.43 pF of wire, 5.44 ns of slew and 3.93 ns of delay. The kit has
no larger XNOR, so sizing cannot mend such a net; the post-route electrical
repair (slew) buffers it. The path-delay misses are the ring's BIST result
links and the ``rst_n`` bounds into the datapath reset synchronizers. The
pixel-input hold (-0.268 ns) and one SRAM BIST input (-0.031 ns) are left
to the post-route hold sessions.

The post-route sizing session then ran on this database (5% of the
failing endpoints): after 80 iterations and 58 resized cells it stood at
-2.818 ns on the same worst endpoint, since no larger ``xnor2`` exists, and
was stopped at the end of the working session. The session now runs the
design repair (slew and capacitance, with buffering) before the sizing.
In that order on the same database (5% of the failing endpoints)::

    post-route setup before,                  func_slow: setup -2.930 ns
    post-route setup after the design repair, func_slow: setup -3.842 ns
    post-route setup after,                   func_slow: setup -2.821 ns

The design repair found 139 slew, 82 capacitance and 15 fanout misses,
inserted 44 buffers and resized 41 cells, and left setup 0.9 ns worse; the
sizing (281 cells up) then stopped at -2.821 ns. So neither order mends
the fourth round's worst nets after detailed routing. On the third pass
the same sizing had gained 2.7 ns, where the worst drivers could still be
sized. Why the detailed route lays a single-load net of the quantizer
over 0.43 pF, against the global route's parasitics that the stage had
repaired, has not been read yet.

Global route estimate against the kit's extraction
--------------------------------------------------

The worst net of the detailed route (``g_setup[2].source_down_next[27]``,
from ``u_setup/_1502_`` at (1930, 828) to ``source_down[87]`` at
(2053, 351), 599 um of pin box) was read in both databases with
``openroad -python`` (guides and wire per layer)::

    database      Metal2  Metal3  Metal4  Metal5  total (um)
    5_1_grt guides   108     346     562    1138   2168
    5_2_1_drt wire    28     259     468    1110   1866

So the detailed route follows its guides. The detour is the global
route's: it leaves the quantizer westwards on Metal5, drops through the
channel between the chroma line buffers at x = 1303 and returns eastwards
on Metal5 along the bottom edge of the line buffers, where the direct way
through the channel between ``u_line_buf_cg`` and ``u_rate_buf_lo`` is
congested. The same route reads 0.228 pF of wire on the global route's
parasitics (slack -0.988 ns) and 0.424 pF on the kit's extraction (slack
-2.930 ns), in the same session setup. The loss is therefore the estimate,
not the detailed route.

A fit of the extracted wire capacitance (slow corner) against the detailed
route's length per layer, over the 55,868 nets of at least 20 um
(``make layer-rc``: ``scripts/layer_rc.tcl``, ``scripts/layer_rc_fit.py``),
gives in fF/um::

    layer    platform  fitted  share of wire
    Metal2    0.169     0.174    21.4%
    Metal3    0.183     0.211    40.7%
    Metal4    0.166     0.190    23.6%
    Metal5    0.086     0.183    14.3%

The fit leaves 11.0% of the total capacitance as absolute error per net.
Summed over the nets, the platform's values give 1.24 nF against 1.49 nF
extracted, 0.170 nF against 0.258 nF on the 1,307 nets with more than
300 um of Metal5. The platform's resistance predicts the two-pin nets'
extracted resistance within 1.8% in total and is kept; a per-length fit of
it is thrown off by the vias. The fitted values are in ``flow/layer_rc.tcl``
(generated) and are used by every estimate when ``LAYER_RC = fit``. With
the platform's Metal5 value every repair before detailed routing saw the
long, upper-layer nets at about half their load, which is where the
round lost 1.2 ns between the global route and the extraction.

Power comparison on the fourth round's netlist
----------------------------------------------

``make power-compare FLOW_VARIANT=r4`` on the synthesized netlist of
``0eb56bf`` with the bench of ``aeed4de`` (every bench run simulated on the
netlist, activity as SAIF, power at the typical corner with no wire
load)::

    run                   window_us   power_mw    core_mw  annotated_%
    test=workload             350.7    139.148     95.999         99.6
    test=bursts               756.4    138.549     95.438         99.6
    test=throughput            60.7    132.843     91.511         99.6
    test=input_error         1469.2    118.772     83.587         99.6
    test=ich                  261.7    111.625     81.503         99.6
    test=frames               573.1    105.058     77.250         99.6
    POWER COMPARE PASS

The virus run (``workload``) stays above every other run, by 0.6 mW over
the burst run. This is the synthesized netlist without the tree, the
buffers of the repairs or routed parasitics; the comparison has not been
run on the routed netlist.

Post-route sequence of the fourth round
---------------------------------------

``make route`` then ran the rest of its sequence on the fourth round's
detailed route (variant ``r4``, post-route scripts of ``9db3564``, unchanged in effect up to ``d12390d``; the post-route setup
session's database of the trial above was reused), each session reading
the kit's extraction of the database before it:

* hold at the fast corner: -0.189 ns to +0.031 ns with 47 delay buffers;
  the shift links' -0.557 ns among them were mended;
* hold at the slow corner in func: -0.268 ns to +0.200 ns with 8 buffers;
  shift at the slow corner +0.141 ns;
* post-route design repair: 164 slew and 70 capacitance misses before it,
  1 buffer inserted and 6 cells resized;
* change routing from the existing wires: no violation and no open net;
* antennas: 95, 14, 3 and 0 nets over three rounds of diodes and
  rerouting.

The fill cells, the flow's final stage, its GDS and the seal ring and fill
(``make finish``) then completed. The fourth round thus reached a GDS, the
first database of the group-form loop to do so.

Whole sign-off run of the fourth round
--------------------------------------

``signoff run signoff/dsc_chip.toml -j 10 -D results=.../r4 --out
build/signoff/dsc_chip`` on that GDS and database took about 3.4 hours
(its DRC about 110 minutes). Verdict: ``SIGNOFF FAIL``, 22 checks passed.

Passed: lock, design, size, structure, placement, bench (17 of 17), equiv,
coverage, grid, parasitics, corners, crossings, gatesim (24 of 24 on the
final netlist, the BIST run and its fault-injection run among them),
mutants (the scan output tie and ``line_cycles_toggle`` survive),
constrained, exceptions, sdc, power (189.1 mW), macros, ir, lvs (24 of 24)
and goals. The antenna and routing checks found nothing; they failed only
because their pending rows named nothing that failed, and the rows are
gone.

Failed or open::

    slack       setup core_clk -2.860 ns in func and bist at the slow corner,
                703 of 20,396 endpoints, TNS -183.3 ns; hold only shift at
                the fast corner, -0.081 ns (pix_data[3] to a write_group
                register)
    electrical  slow: 105 slew and 42 capacitance misses; worst u_setup/_1502_
                (xnor2_1) on 428 fF with 5.46 ns, a fanout buffer on 408 fF;
                typical: the input FIFO's B_DIN at 1.82 ns against 0.48 ns
    clocks      u_write/vs_q clock pin at 373 ps slew at the typical corner;
                shift: the divider register 1.98 ns (slow) and 1.32 ns
                (typical) from the port registers' mean, limit 1.2 ns
    drc         only GFil.g: global GatPoly density 14.96% against 15%;
                Metal1 40.5%, Metal2 42.9%, Metal3 48.9%, Metal4 49.9%,
                Metal5 49.9%, TopMetal1 45.8%, TopMetal2 41.9% pass
    rtl         4,000 of 9,754 registers' next states and four SRAM inputs
                (rate buffers' B_MEN and B_REN) differ from the RTL
    record      figures differ from runs/signoff.csv (second pass); the run
                was made without --record

The ``rtl`` check is new to this run; ``equiv`` proves the same netlist
against the synthesized one, and the RTL has not changed since its
synthesis. Its report was not read before the working session ended, and
the build folder with it did not survive to the next session.

Global route stage with the fitted capacitance
----------------------------------------------

Variant ``r5``: the fourth round's database up to the tree (hard links to
``r4``'s), then the global route stage with ``LAYER_RC = fit`` (4 threads,
2 hours 28 minutes). Every figure is on the fitted estimate, which the
platform's figures of the same stage do not compare with directly::

    step                          core_clk WNS   endpoints   hold (slow)
    first global route, no repair   -4.559                     -0.899
    after the design and setup
      repair                        -2.000          1,354      (TNS -879.5)
    after the second global route   -2.854                     -0.086

The repair added 235 buffers in the design repair, resized 581 cells and
added 153 buffers in the timing repair. The platform's estimate of the
same stage had read -1.716 ns after the second global route and became
-2.930 ns on the extraction of its detailed route; the fitted estimate
reads nearly that figure already at the global route. The second global
route costs about 0.85 ns on either estimate. This variant was not
detailed-routed; its build did not survive the session.

Project checks on the fourth round's final database
---------------------------------------------------

* ``make scan-flush`` on ``6_final.v``: pass, 16 chains of 606 or 607
  flops (9,706), memory enables held in the shift.
* ``make density`` on ``dsc_chip.gds``: fail, one GFil.g marker (GatPoly
  14.96%), as the sign-off DRC.
* ``make power-compare``: pass (above).
* ``make clock-report``, ``make views``, ``make ir-compare``,
  ``make timing-excerpts`` and the four-state reset check were not run on
  this database before the build was lost.
