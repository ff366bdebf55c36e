# DSC encoder chip in IHP SG13G2

A display stream compression encoder for industrial and medical monitors. It
takes a dual-pixel 24-bit RGB bus at 74.25 MHz (148.5 Mpixel/s), codes every
1920-pixel line as the full width of one slice at 6, 7 or 8 bits per pixel,
and sends the compressed stream on a 20-bit bus at 53 MHz with a forwarded
clock. The core runs at 106 MHz with ten SRAMs, inside a 97-pad ring. The
coding follows the structure of VESA DSC 1.2 (YCoCg-R, MMAP and block
prediction, indexed color history, midpoint prediction, delta-size VLC,
three substreams, rate buffer); its bit-level syntax is defined in the
specification.

![routed chip](runs/layout_routed.png)

The fourth round's final database (RTL of `0eb56bf`, variant `r4`, post-route
scripts of `9db3564`; `make runs/layout_routed.png`): pad ring, ten SRAMs,
the balance FIFOs and rate buffers stacked on the east side, 57.6%
utilization of the core at the floorplan.

## Status

Not signed off; release 1.0 is not recorded. The last whole `signoff run`
is the fourth round's (RTL `0eb56bf`, the group form of MMAP in its fourth
round; flow of `d12390d`; `runs/fourth_pass.rst`): `SIGNOFF FAIL`, with
22 checks passed. What fails is the core clock's setup (-2.860 ns), a
shift hold of -0.081 ns, the electrical limits on the same detoured nets,
two clock limits, the global GatPoly density (14.96% against 15%), the new
`rtl` check, whose report was lost with that session's build before it was
read, and the record, which was not renewed. That run's build did not
survive into the next session, so no database of it exists now; every
figure below names its run.

The cause of the core clock's miss, read on the fourth round's routed
database: the global route detours nets round congested channels between
the SRAMs (the worst net has 2,168 um of guides for a 599 um pin box), and
its estimate read such nets at about half their extracted load, since the
platform's Metal5 capacitance is less than half of the kit's extraction.
Every repair before detailed routing therefore left their drivers too
small, and after detailed routing a single-load `xnor2_1` on 0.43 pF has no
larger cell to size to. The flow now estimates with the capacitance
fitted to that extraction (`make layer-rc`, `LAYER_RC = fit`), with which
the fourth round's global route stage read -2.854 ns after its second
route, close to the -2.930 ns that the extraction later gave, and the global
route stage repairs setup a second time on its second route's parasitics
(`flow/global_route_repair.tcl`). The fifth pass (`runs/fifth_pass.rst`)
takes the frozen RTL through the flow with both: placed at -0.251 ns,
-0.259 ns after the tree with every hold met, and -0.724 ns at the end of
the global route stage on the fitted estimate, against -1.716 ns (platform
estimate) for the fourth round at the same point. Its detailed route and
the post-route sessions had not finished when these figures were written.
The finishing script's fill cell now holds more GatPoly (2.6 x 5.3 um
bars); on the fifth pass's placed GDS it raised the global GatPoly density
by 0.40% and passes every fill and grid rule, and no final GDS has been
filled with it yet.

The cell area of the group-form RTL no longer fits 53% utilization inside
the frozen outline that the locked limits hold the die to (57.6%,
`floorplan_utilization`).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| core clock, setup at the slow corner | 9.434 ns; placed WNS within 5% (-0.47 ns) | sign-off: -2.860 ns, 703 of 20,396 endpoints, TNS -183.3 ns (fourth round). Fifth pass on the fitted estimate: placed -0.251 ns (107 endpoints), -0.259 ns after the tree, -0.724 ns at the end of the global route stage; not yet read after detailed routing. Fourth round placed: -0.314 ns, 13 endpoints. Global route stage: -1.136 ns after its repair and -1.716 ns after the second route on the platform's estimate; -2.000 and -2.854 ns on the fitted estimate (`r5`, not detailed-routed). Detailed route's extraction: -2.930 ns before the post-route sessions, -2.821 ns after the post-route repair and sizing. Serial loop (second pass): -4.854 ns | whole run of the fourth round (`d12390d`); `runs/placement_group_form.rst`, `runs/fourth_pass.rst`, `runs/fifth_pass.rst` (`dad5dde`) | open |
| other clocks and bounds, setup | met in every mode | met in every mode at every corner | whole run of the fourth round | met |
| hold | no violation in any mode or corner | one pixel input in shift at the fast corner, -0.081 ns (`pix_data[3]` to a `write_group` register); every other mode and corner met. The project's extraction read +0.031 ns after the fast hold session | whole run of the fourth round; `runs/fourth_pass.rst` | open |
| electrical | Liberty's slew, capacitance and fanout | slow: 105 slew and 42 capacitance misses, worst the `xnor2_1` above on 428 fF and 5.46 ns; typical: the input FIFO's SRAM data input at 1.82 ns against 0.48 ns. Second pass: 329 and 154 | whole run of the fourth round | open |
| clock insertion and skew | 3.5 ns, 0.6 ns at every corner; leaf slew 150 ps; divider within 1.2 ns of the port registers in shift | sign-off's clock check: one pixel capture register (`u_write/vs_q`) at 373 ps slew (typical); divider register 1.98 ns (slow) and 1.32 ns (typical) from the port registers' mean in shift. The project's clock report was not run on the fourth round; second pass: insertion 1.16 to 3.20 ns, skew at most 0.58 ns | whole run of the fourth round; `make clock-report` on the second pass | open |
| scan chains | 16, balanced within one flop | 16 chains of 606 or 607 flops (9,706); flush passes with every memory enable held | `make scan-flush` on the fourth round's final netlist | met |
| engine rate | at most 2.0 core cycles a group | 2.000 | bench `test=throughput`, `0eb56bf` | met |
| bench on RTL | every run bit-exact against the model | 17 of 17 items | whole run of the fourth round | met |
| gate-level bench, memory BIST on the final netlist | every run on the final netlist | 24 of 24, the BIST run and its fault-injection run among them | whole run of the fourth round (`gatesim`) | met |
| equivalence, structure | proved, clean | pass | whole run of the fourth round | met |
| final netlist against the RTL | matches | 4,000 of 9,754 registers' next states and four SRAM enables differ; cause not read | whole run of the fourth round (`rtl`) | open |
| crossings | every crossing listed with its scheme | pass | whole run of the fourth round | met |
| coverage | 90% of lines and branches | pass | whole run of the fourth round | met |
| mutants | 26 of 30, 14 of 20 control | pass; 29 of 30 and 19 of 20 at `aeed4de`; the scan output tie and `line_cycles_toggle` survive, the second with no difference at the ports (`runs/function.rst`) | whole run of the fourth round; `make function` at `aeed4de` | met |
| four-state reset check | no control output unknown after reset | passes on the synthesized netlist (17,133 samples, no unknown); Icarus cannot elaborate the frozen RTL itself | `make xcheck`, `0eb56bf` | met on the netlist |
| virus power above every bench run | workload at or above all | workload 139.148 mW, burst run 138.549 mW, throughput 132.843 mW (synthesized netlist, typical corner, no wire load); sign-off's power 189.1 mW | `make power-compare FLOW_VARIANT=r4` with the bench of `aeed4de`; whole run of the fourth round | met on the synthesized netlist; not run on the routed one |
| size | about 33,000 cells (estimate) | 123,950 cells in the synthesized netlist, buffers and ties aside (plan 100,000) | whole run of the fourth round (`size`) | size check passes; far over the estimate |
| utilization at floorplan | 53% | 57.6% in the frozen 2,315 um core | `make floorplan`, `0eb56bf` | open |
| global route, detailed routing | no overflow; no violation | none; none after the change routing, 8.33 m of wire | fourth round | met |
| routing check | no violation, signals on Metal2 to Metal5 | pass, the ports on the bond pads' Metal5 | whole run of the fourth round | met |
| antennas | none | none (95, 14, 3 and 0 nets over three rounds of diodes) | whole run of the fourth round | met |
| static IR drop | 19.2 mV (1.6%) per rail at virus power | sign-off's IR check passes on the fourth round; the drop maps before and after the hot-spot straps were not drawn on it. Second pass: VDD 10.8 mV, VSS 8.85 mV at 132 mW; at 1.25 times that power 13.55 and 11.07 mV, 16.44 and 13.38 mV without the hot-spot straps | whole run of the fourth round; `make ir-compare` on the second pass | met; maps of the final database open |
| LVS | clean | 24 of 24 | whole run of the fourth round | met |
| DRC | clean, with the kit's density rules | only GFil.g: global GatPoly density 14.96% against 15%; every Metal density passes (Metal2 42.9%) | whole run of the fourth round; `make density` on its GDS | open |

The pending list holds each open item with its figures and the attempts
made; `runs/index.rst` lists every run and record.

Weaknesses found and not yet mended:

- The placement estimate does not see that no signal can cross an SRAM
  from south to north, so the stacked balance FIFOs' channels, open only to
  the west, hold logic whose nets detour round the SRAMs after routing.
  Repair at global route is the flow's answer now; keeping the
  multiplexer's logic out of those channels has not been tried.
- The setup repair on the routed database can only size cells: buffering
  needs global routes that a routed database no longer has (RSZ-0074), and
  the worst driver of the fourth round has no larger cell.
- A second global route after the stage's setup repair lays other detours
  and cost the fourth round 0.58 ns on the platform's estimate, 0.85 ns on
  the fitted one; the second repair that now follows it has not been run
  on this design.
- The fitted layer capacitance comes from one routed database and leaves
  11% of the total capacitance as absolute error per net.
- Icarus cannot elaborate the frozen RTL (`dsc_ich`, `dsc_history_select`),
  so the four-state reset check runs on the synthesized netlist.
- The loop trial left out the history and the setup paths at first, and its
  figures have run 3 to 4 ns under the placed ones.
- The Liberty models of `make views` have no arcs for the stream outputs,
  since the timing model cannot relate the internal divided clock to a pin.
- The denser straps over the history array cover only its southern part on
  TopMetal2 (second pass's floorplan).
- The pad currents of sign-off's drop solution add up to 77.5 mA (VDD)
  against the 110 mA that the core's power implies on the second pass; the
  difference is not explained.
- The bench's gearbox reset check switches `test_mode` inside a run, which
  the interface lists as static; the bench never runs with `test_mode` set,
  so a fault in the enable holds is seen only by the scan flush.
- Two mutants survive on the frozen RTL: the scan output tie, and
  `line_cycles_toggle` never reset, which no test at the ports can tell
  apart (`runs/function.rst`).
- The whole flow and the whole sign-off run together take longer than one
  working session (global route stage about 2 hours, detailed routing
  about 2 hours, the sign-off run about 3.4 hours), so `make signoff` from
  a clean checkout has not completed on the group form; the build of the
  fourth round did not survive to the next session.

## Hand-off

`make views` builds the GDS with seal ring and fill, a LEF abstract, Liberty
models at the three corners (each from a session with only that corner
loaded), the netlists with and without physical cells, sign-off's SPEF of
each corner and the SDC of each mode, from the final database and its whole
sign-off run. `make ir-compare` draws the drop maps of both rails before and
after the hot-spot straps, and `scripts/timing_excerpts.py` writes the
timing excerpts of every mode and corner. The integration guide is
`doc/integration.rst`. All were tried on the second pass; the closing
database does not exist yet, so release 1.0 is not recorded.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` signs a level off. It also uses OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants under `signoff`, beside the flow through global placement (without the placer's timing and routability modes; the checks legalize in their own session), `signoff run --early` on that database, and the floorplan check; 12 minutes in a clean clone of `bd7fb85` on this machine with a detailed route running beside it (`.ci/run`, empty `HOME`, passed) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make loop-trial` | the loop's synthesized trial at the slow corner, unplaced, with the history and the setup paths |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | the flow, each stage restarting from the saved database of the one before, in `build/flow/`; `route` ends with the post-route repair (`scripts/post_route.mk`), `finish` with the seal ring and fill in `dsc_chip.gds` |
| `make route-timing` | the kit's extraction of the detailed route and setup and hold per path group in every mode at each corner alone, before any post-route change |
| `make layer-rc` | fits the per-layer wire capacitance of the estimates to the kit's extraction of a detailed route (`LAYER_RC_ROUND`), into `flow/layer_rc.tcl`, which `LAYER_RC = fit` (the default) uses |
| `make grt-probe` | the first global route of a variant's tree and its setup and hold at the slow corner, without repair, to judge a routing setting |
| `make eco` | the change stage on the routed database (`flow/eco.tcl`), as the variant `eco`, for the last few violations |
| `make scan-flush`, `make clock-report`, `make xcheck`, `make power-compare`, `make density GDS=...`, `make fill-rules GDS=...`, `make check-floorplan` | the project's own checks: scan flush through every chain with the memory enables watched, clock insertion and skew at every corner on sign-off's SPEF, four-state reset check in Icarus, virus power against every bench run, the kit's density, fill and grid rules, the floorplan and scan targets |
| `make views`, `make ir-compare`, `make timing-excerpts` | the hand-off views, the drop maps before and after the hot-spot straps, the timing excerpts of the whole run |
| `make signoff` | every level from a clean checkout through GDS and the whole `signoff run`, then the project's checks, the views and the drop maps |

`build/` may be a link to a scratch folder; CI starts with it empty.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, microarchitecture, design review |
| `rtl/` | SystemVerilog, one module per file; `dsc_chip` is the top with pads |
| `tb/` | top-level bench, fault-injection package, SRAM models |
| `model/` | Python reference encoder and decoder, and the case generator |
| `tests/cases/` | bench data written by `model/gen_cases.py` |
| `flow/` | ORFS configuration, hooks and constraints by mode |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table and records |
