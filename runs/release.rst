Release 1.0: the clean-checkout run
===================================

Release 1.0 is recorded only on a ``make signoff`` run that starts from a
clean checkout with an empty build folder, and only when that run's whole
sign-off verdict and the README agree. This file records that run as it
goes. Release 1.0 is not recorded yet.

First part: the flow to the routed GDS
--------------------------------------

A clean clone of ``0431cfc`` in its own folder, its ``build/`` a link to
an empty folder under ``/var/cache``, with the same tools and thread
counts as the signed databases. The targets ran one at a time: ``make
finish`` (synthesis to the flow's GDS with seal ring and fill) from 11:53
to 14:54 UTC on 2026-12-23, 3 h 01 min. The change rounds were held back
while the fifth change round's whole run (``runs/eco_fifth.rst``) had the
machine (a change round needs about 11 GB, the whole run about 35 GB).

Against the databases that the signed chain was built on (the fifth
pass's ``base`` variant, made in an earlier session from the same flow
scripts; ``git log f3e9e57..0431cfc`` changes no flow script before the
change stage), file by file (MD5 of the result files):

==========================  =========================================
Result                      clean checkout against the signed chain
==========================  =========================================
``3_place.odb``             identical
``4_cts.odb``               identical
``5_2_1_drt.odb``           identical (detailed routing)
``scan_chains.tsv``         identical
``1_2_yosys.v``             differs only in the source paths of its
                            ``src`` attributes (the checkout's folder)
``5_1_grt.odb``             differs (the detailed routing read from it
                            is identical)
``post_route_*.spef``       differs only in the ``*DATE`` line
``5_2_2_setup_slow.odb``    differs, and every result after it
==========================  =========================================

The post-route setup repair (``flow/post_route_setup.tcl``:
``repair_timing`` over the func and bist scenes at the slow corner) read
the same slack before it in both runs (-0.576 ns, then -1.252 ns after the
design repair, with the same 31 slew, 19 fanout and 33 capacitance
violations), then found 277 endpoints to repair in the signed chain and
578 in the clean checkout, and ended at -0.132 and -0.131 ns. The cause
is in the history, not in the tools: the signed chain's ``base`` ran its
post-route setup session at 19:15 UTC on 2026-12-22 with a setup margin of
0 ns, and ``9bf96c8`` (21:09 UTC the same day) set the margin to 0.15 ns
(``POST_ROUTE_SETUP_MARGIN``) for the next pass, which was never run; the
clean checkout counts every endpoint within 0.15 ns. So the signed
databases (the change rounds up to ``eco4``, and ``eco5`` on them) cannot
be rebuilt by ``make`` from the committed scripts, and only the clean
checkout's own run can carry release 1.0.

The change rounds were made for the signed chain: their named hold pins
(``flow/eco2_hold_pins.tcl``, ``flow/eco3_hold_pins.tcl``) and clock edits
(``flow/eco4_clock.tcl``, ``flow/eco5_clock.tcl``) name cells and pins
that the flow makes before the post-route stages, so they can apply, but
whether they mend what the clean chain leaves is for its own whole run
to show; a round that finds one of its names missing stops with an error.

Second part: the first change round, stopped
--------------------------------------------

``make eco`` in the same clone (still at ``0431cfc``; the first round's
scripts have not changed since) from 16:41 UTC: sign-off's extraction of
the clean ``5_route.odb`` passed (``build/signoff/eco_input``, complete).
The stage's own timer read the clean chain before its edits at setup
-0.247 ns on 53 endpoints (the signed chain's first round: -0.255 ns on
184), hold and electrical counts close to the signed chain's; its three
setup rounds took it to -0.072 ns on 9 endpoints (11 buffers, one cell
resized), then 3 clock buffers, 1 hold cell and the tie-pin joins. The
session's end stopped it during its change routing at 17:25 UTC, before
it wrote the variant's ``5_route.odb``; the variant's folder holds only
the copied netlist, SDC and scan chains, so ``make eco`` starts the edit
again from the existing extraction.

The release after the mend
--------------------------

The RTL changed at ``7f20c71`` (the BIST command register), so release 1.0
can no longer stand on the fifth pass's layout, and this clone's run was
not continued (its build folder was lost between sessions). The sixth
pass (``runs/sixth_pass.rst``) was itself made by ``make finish`` from an
empty build folder on the committed flow, so the databases that its
change rounds and whole run sign will be rebuilt by ``make signoff`` from
a clean checkout at the same thread counts. Release 1.0 is recorded only
on such a run that gives SIGNOFF PASS and agrees with the README.

The clean-checkout run of the sixth pass
----------------------------------------

A clean clone of ``a1642d5`` in its own folder, its ``build/`` a link to
an empty folder under ``/var/cache``, ran ``make signoff SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record`` from 15:14 UTC on 2026-12-24, at the Makefile's
pinned thread counts, beside smaller runs of the project's checks on the
signed databases (never the whole sign-off run). Later commits change
only documents, run records and the project's own checks, none of the
flow's inputs.

Against the databases that the signed chain was built on (the sixth
pass's ``base``, made by ``make finish`` from an empty build folder at
``7f20c71``), file by file (MD5 of the result files):

==========================  =========================================
Result                      clean checkout against the signed chain
==========================  =========================================
``1_synth.odb`` to          identical, and ``scan_chains.tsv``
``4_cts.odb``
``1_2_yosys.v``             differs only in the source paths of its
                            ``src`` attributes (the checkout's folder)
``5_1_grt.odb``             differs (the detailed routing read from it
                            is identical), as in the fifth pass's run
``5_2_1_drt.odb``           identical (detailed routing)
``post_route_*.spef``       identical but for the ``*DATE`` line
``5_2_2_setup_slow.odb``,   identical (the post-route setup and hold
``5_2_3_hold_slow.odb``     sessions, where the fifth pass's run parted)
==========================  =========================================

The end of that run
-------------------

The run was in the post-route stage (``5_2_2_post_route``, after the
setup and hold sessions above) at about 18:30 UTC, and was expected to
end near 19:55 UTC. The machine was shut down at about 19:10 UTC with the
run still going; its build folder, its log and the signed chain's build
folder went with it, so how far it came past the hold session is not
known, and the file-by-file comparison above cannot be extended. It gave
no sign-off result.

The clean-checkout run on the new machine
-----------------------------------------

A clean clone of ``d8b6007`` (the flow's inputs as at ``a1642d5``), its
``build/`` a link to an empty folder under ``/var/cache``, runs ``make
signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` from 19:21 UTC on
2026-12-24 on the replaced machine. With no database of the signed chain
left to compare, its stages are compared with the figures that the sixth
pass's record gives for the signed chain (``runs/sixth_pass.rst``, section
Flow and after).

Its stages against the signed chain's recorded figures, slow corner unless
named (logs in the clone's ``build/flow/logs``, not committed):

==============================  =====================  ==================
Stage                           clean checkout         signed chain
==============================  =====================  ==================
synthesis                       123,899 cells          123,899
floorplan                       1,654,862 um2, 57.6%   57.6%
placement repair                setup -0.47 ns,        the same
                                hold +0.03 ns
tree, repair after (func)       setup -0.300 ns,       the same
                                hold +0.038 ns
global route, before repair     setup -3.366 ns        the same
global route, after repair      setup -1.040 ns;       the same
                                no overflow, 25.79%    (25.8%)
detailed route                  0 violations,          0, 8.37 m
                                8,371,940 um
post-route setup session        -0.731, -1.026 after   the same
                                the design repair,
                                -0.569 ns after (296
                                cells sized up, 594
                                endpoints)
post-route hold sessions        +0.150 ns fast, every  the same
                                mode
==============================  =====================  ==================

The replaced machine runs slower: the detailed routing took 6,079 s at
12 threads, and the post-route stage was still routing the sessions'
changes (``5_2_2_post_route``, in its antenna rounds from 91 nets) at
00:45 UTC on 2026-12-25, when it was stopped for the session's end, before
``5_route.odb``. It gave no sign-off result, and release 1.0 is not
recorded.

Third run: the chain with the fifth round
-----------------------------------------

On another replaced machine, with an empty build folder under
``/var/cache``, the stages through the clock tree ran as ``make cts`` in
the project's working tree at ``e888ed7`` from 06:47 to 07:06 UTC on
2026-12-26. From 07:06 a clean clone of ``5f43d9f`` (whose flow scripts
for those stages are the same) ran ``make signoff SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record`` on that build folder. After the first change
round's routing (10:42) the clone was brought to ``789104e``, whose
changes touch only the fifth round, and the target was started again; it
went on from the first round's finish. Since the early stages ran outside
the clone and the target was restarted, this run cannot be release 1.0
even if it ends.

This machine is faster: the clock tree's repair ended 21 minutes after
the start, the global route took 60 minutes and the detailed route 44
minutes (12 threads), and the first change round ended its routing 4 h
after the start. Its figures against the signed chain's:

==============================  =====================  ==================
Stage                           this run               signed chain
==============================  =====================  ==================
floorplan                       1,654,862 um2, 57.6%   57.6%
tree, repair after (func)       setup -0.300 ns,       the same
                                hold +0.038 ns
global route, before repair     setup -3.366 ns        the same
global route, after repair      setup -1.040 ns        the same
detailed route                  0 violations,          0, 8.37 m
                                8,371,940 um
post-route setup session        -0.569 ns after        the same
post-route hold sessions        +0.150 ns fast         the same
post-route stage                91 antenna nets, 0     (not recorded)
                                after three rounds
first change round              the stage's timer:     the same
                                -0.495 ns before,
                                -0.222 ns (140) after
==============================  =====================  ==================

The second change round's stage read the same as the signed chain's
(-0.302 ns before, the sign-off figure of the first round). The run was
stopped at 12:27 UTC in the third change round's antenna rounds, for the
session's end, before that round's database was written. It gave no
sign-off result.

The build folder survived into the next session. There ``make eco4`` in
the working tree at ``1295e6c`` (not a clean checkout) redid the third
round's change stage and made the third and fourth rounds from it (12:58
to 14:47 UTC), and the fifth round of ``2f70351`` followed on the fourth
round's database; its whole sign-off run and the stricter antenna check
of both rounds are in ``antenna_sram.rst``. So the chain of this run
reached the fifth round, but across two sessions and two commits, and is
not a release run.

Fourth run: the chain from empty again
--------------------------------------

On 2026-12-28 the build folder was gone. A clean clone of ``b8faf4b``,
its ``build/`` a link to an empty folder under ``/var/cache``, ran ``make
eco4`` from 14:57 UTC, beside the fifth round's trials on its base
(``antenna_sram.rst``). The flow reached the routed base (its detailed route at 17:23 UTC)
and the first change round's GDS (20:19), and was stopped at 20:31 in
sign-off's extraction for the second round, for the session's end. It gave no sign-off result, and the
chain to the fourth round took about seven hours on the last machine
that ran it (``antenna_sram.rst``), longer than a session, so a release
run, which must go from an empty build folder to the verdict without a
stop, needs a machine that runs the chain and the whole sign-off within
one session.
