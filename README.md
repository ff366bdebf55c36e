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

The fifth pass's final database before the change stage (RTL of
`0eb56bf`, flow of `e334447`; `make runs/layout_routed.png`): pad ring, ten SRAMs, the balance FIFOs and
rate buffers stacked on the east side, 57.6% utilization of the core at
the floorplan.

## Status

Not signed off; release 1.0 is not recorded.

The fifth pass (`runs/fifth_pass.rst`) took the frozen RTL through the
whole flow to a GDS with two changes: every estimate uses the wire
capacitance fitted to the kit's extraction (`make layer-rc`,
`LAYER_RC = fit`), and the global route stage repairs setup a second time
on its second route's parasitics. Sign-off's timing checks on its routed
database read core_clk at -0.255 ns (184 endpoints) where the fourth
round's whole run read -2.860 ns (703 endpoints). Its GDS is clean under the
kit's whole DRC deck with the density rules (GatPoly 15.29%, which the
fourth round had missed) and passes LVS, and the
gate-level bench, the memory BIST and its fault injection among them,
passes on its final netlist.

A change stage on the fifth pass's routed database (`make eco`,
`flow/eco.tcl`, `runs/eco_fifth.rst`) then mended the last violations on
sign-off's own extraction of that database: a buffer or a stronger cell on
each slow stage of the failing paths (one `nand2_2` on 273 fF lay on 154
of the 184), a driver fix on each net over a slew or capacitance limit, a
clock buffer half way to clock pins over the slew limit, and a delay cell
on the hold pin, routed from the existing wires. Its first round read
core_clk at -0.0146 ns on 3 endpoints in sign-off's timing checks (LVS 24
of 24, gatesim 24 of 24, power, IR, placement, grid, routing, macros,
equiv, structure and crossings pass on it). A second round on the first
round's extraction (`make eco2`, the database that `make signoff` now
signs) joins tied SRAM pins whose routes detour to a neighbouring pin's
tie net and puts delay cells on two SRAM enables; sign-off's timing and
antenna checks on it: setup met (+0.0060 ns), electrical and antenna
pass, clock-pin slew passes, and one hold endpoint misses by 0.000244 ns
at the slow corner (`pix_data[4]` to its capture register); gatesim (24
of 24), placement, grid, routing, macros, equiv, structure and crossings
pass on it, and so does the project's scan flush.

No whole `signoff run` has been made of either change round: the whole run
takes about 3.4 hours. A whole run of the fifth pass itself with
`--record`, started at the session's start, was ended by the kernel's
out-of-memory killer after its routing check and gave no verdict. Open on
the second round: the one hold endpoint (0.000244 ns), the divider
register's and the ring registers' offset from the port registers' mean in
shift (1.905 ns against 1.2 ns at the slow corner), the project's clock
report at the slow corner (skew 0.879 ns on the first round), sign-off's
`rtl` check, which fails already on the floorplan's netlist although the
outputs, clocks and resets are proved equal (its cause has not been
shown), and every check that has not yet run on the second round (DRC,
LVS and the whole run among them; `runs/eco_fifth.rst` lists what has).

Why the fourth round missed by so much, read on its routed database: the
global route detours nets round congested channels between the SRAMs (the
worst net has 2,168 um of guides for a 599 um pin box), and the estimate
read such nets at about half their extracted load, since the platform's
Metal5 capacitance is less than half of the kit's extraction. Every repair
before detailed routing therefore left their drivers too small. With the
fitted capacitance the fifth pass's detailed route read -0.576 ns on the
extraction where the fourth round's read -2.930 ns.

The cell area of the group-form RTL no longer fits 53% utilization inside
the frozen outline that the locked limits hold the die to (57.6%,
`floorplan_utilization`).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| core clock, setup at the slow corner | 9.434 ns; placed WNS within 5% (-0.47 ns) | change stage, second round: met, +0.0060 ns; first round -0.0146 ns (3 endpoints); fifth pass before it -0.255 ns (184 of 20,394 endpoints), placed -0.251 ns, -0.724 ns at the end of the global route stage, -0.576 ns on the extracted detailed route. Fourth round: -2.860 ns. Serial loop (second pass): -4.854 ns | sign-off's timing checks on each database (`build/signoff/eco2_timing`, `eco_timing`, `timing`), `f46f360` and `a40de19`; `runs/eco_fifth.rst`, `runs/fifth_pass.rst` | met on the second round; its whole run not made |
| other clocks and bounds, setup | met in every mode | met in every mode at every corner | sign-off's timing group on the fifth pass | met |
| hold | no violation in any mode or corner | second round: one endpoint at the slow corner in func and bist, -0.000244 ns (`pix_data[4]` to `data_q[4]`); first round: -0.021 ns on two SRAM enables at the fast corner; fifth pass: -0.073 ns in shift | sign-off's timing checks on each round | open |
| electrical | Liberty's slew, capacitance and fanout | second round: pass at every corner in every mode; first round 7 slew and 1 capacitance misses; fifth pass 32 and 8 (23 of them tied SRAM pins 180 to 776 um from their tie cells) | sign-off's timing checks on each round | met on the second round |
| clock insertion and skew | 3.5 ns, 0.6 ns at every corner; leaf slew 150 ps; divider within 1.2 ns of the port registers in shift | sign-off: clock-pin slew passes on the second round (287 ps on the fifth pass); divider register 1.905 ns (slow) and 1.254 ns (typical) from the port registers' mean in shift, with the ring's registers up to 1.48 ns after it. Project's clock report on the first round: insertion at most 3.351 ns, skew 0.879 ns slow (fail), 0.515 typical, 0.384 fast | sign-off's timing checks on the second round; `make clock-report` on the first round | open |
| scan chains | 16, balanced within one flop | 16 chains of 606 or 607 flops; flush passes, no memory enable raised in the shift | `make scan-flush` on the final netlists of the fifth pass and the change stage's first round | met |
| engine rate | at most 2.0 core cycles a group | 2.000 | bench `test=throughput`, `0eb56bf` | met |
| bench on RTL | every run bit-exact against the model | 17 of 17 items | whole run of the fourth round; `make ci` at `bd7fb85` | met |
| gate-level bench, memory BIST on the final netlist | every run on the final netlist | 24 of 24, `test=bist` and `test=bist_fault` among them, on the second round's final netlist (and on the first round's and the fifth pass's) | sign-off's gatesim on the change stage's second round (`build/signoff/eco2_layout`) | met |
| equivalence, structure, crossings | proved, clean, listed | pass | sign-off on the change stage's second round and first round, and on the fifth pass | met |
| final netlist against the RTL | matches | fails already on the floorplan's netlist: 9,673 of 9,733 registers' next states differ while outputs, clocks and resets are proved equal; cause not shown | `--only rtl` on the fifth pass's floorplan; whole run of the fourth round | open |
| coverage | 90% of lines and branches | pass | whole run of the fourth round; `make ci` | met |
| mutants | 26 of 30, 14 of 20 control | pass; 29 of 30 and 19 of 20 at `aeed4de`; the scan output tie and `line_cycles_toggle` survive, the second with no difference at the ports (`runs/function.rst`) | whole run of the fourth round; `make function` at `aeed4de` | met |
| four-state reset check | no control output unknown after reset | passes on the synthesized netlist (17,133 samples, no unknown); Icarus cannot elaborate the frozen RTL itself | `make xcheck`, `0eb56bf` | met on the netlist |
| virus power above every bench run | workload at or above all | workload 139.148 mW, burst run 138.549 mW, throughput 132.843 mW (synthesized netlist, typical corner, no wire load); sign-off's power of the workload on the fifth pass's final netlist with its parasitics 188.6 mW | `make power-compare FLOW_VARIANT=r4` with the bench of `aeed4de`; sign-off's power on the fifth pass | met on the synthesized netlist; not run on the routed one |
| size | about 33,000 cells (estimate) | 123,950 cells in the synthesized netlist, buffers and ties aside (plan 100,000) | whole run of the fourth round (`size`) | size check passes; far over the estimate |
| utilization at floorplan | 53% | 57.6% in the frozen 2,315 um core | `make floorplan`, `0eb56bf` | open |
| global route, detailed routing | no overflow; no violation | none; none (8.18 m of wire), and none after the change routing of the fifth pass and of both change rounds | fifth pass; `runs/eco_fifth.rst` | met |
| routing check | no violation, signals on Metal2 to Metal5 | pass | sign-off on the change stage's second round and first round, and on the fifth pass | met |
| antennas | none | second round: none (2, 1 and 0 nets over two rounds of diodes); first round: one net left (ratio 233.5 against 200 at an SRAM pin); fifth pass none | sign-off's antenna check on each round | met on the second round |
| static IR drop | 19.2 mV (1.6%) per rail at virus power; 24 mV at 1.25 times it | fifth pass at 188.6 mW: VDD 12.3 mV (1.03%), VSS 10.0 mV (0.83%). At 1.25 times the core's power (186.7 mW, pads aside): VDD 15.39 mV after and 18.36 mV before the hot-spot straps, VSS 12.52 and 14.68 mV (`runs/ir_fifth_*.png`) | sign-off's ir and `make ir-compare` on the fifth pass | met |
| LVS | clean | 24 of 24 on the change stage's first round and on the fifth pass | sign-off's decks on each | met on the first round; not run on the second |
| DRC | clean, with the kit's density rules | change stage: not finished on the first round (stopped without a verdict at the session's end), not run on the second. Fifth pass: clean: the kit's whole deck with its density rules finds nothing (GatPoly 15.29%, Activ 39.25%, Metal2 43.16%); fourth round: only GFil.g (14.96%) | sign-off's decks group on the fifth pass; `make density` on its GDS | met |

The pending list holds each open item with its figures and the attempts
made; `runs/index.rst` lists every run and record.

Weaknesses found and not yet mended:

- The placement estimate does not see that no signal can cross an SRAM
  from south to north, so the stacked balance FIFOs' channels, open only to
  the west, hold logic whose nets detour round the SRAMs after routing.
  Repair at global route is the flow's answer now; keeping the
  multiplexer's logic out of those channels has not been tried.
- The post-route setup repair of the flow can only size cells, and the
  resizer's repairs on nets that carry sign-off's parasitics misjudge
  what they change (`runs/eco_fifth.rst`); the change stage therefore
  inserts its buffers itself, stage by stage, and its setup rounds have no
  undo: a round on paths that already meet made them worse in a trial.
- A second global route after the stage's setup repair lays other detours
  (0.80 ns on the fifth pass); the second repair that follows it took the
  fifth pass from -1.905 to -0.724 ns on the estimate, but its
  incremental route has no congestion iterations of its own.
- Tie cells are placed before the macros and end up to 776 um from the
  SRAM pins that they tie, and the resizer does not buffer their nets; the
  change stage buffers them or joins the pin to a neighbouring pin's tie
  net, which the flow before it does not do.
- The project's post-route sessions read setup and hold about 0.1 ns
  better than sign-off's extraction; both sessions now keep a margin for
  it, which no routed pass has used yet.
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
  working session (the fifth pass took 4 hours from synthesis to GDS, the
  sign-off run takes about 3.4 hours), so `make signoff` from a clean
  checkout has not completed on the group form; the build of the fourth
  round did not survive to the next session. A whole run beside the
  change stage's sessions and another DRC was ended by the kernel's
  out-of-memory killer (47 GB on this machine).

## Hand-off

`make views` builds the GDS with seal ring and fill, a LEF abstract, Liberty
models at the three corners (each from a session with only that corner
loaded), the netlists with and without physical cells, sign-off's SPEF of
each corner and the SDC of each mode, from the final database and its whole
sign-off run. `make ir-compare` draws the drop maps of both rails before and
after the hot-spot straps, and `scripts/timing_excerpts.py` writes the
timing excerpts of every mode and corner. The integration guide is
`doc/integration.rst`. All were tried on the second pass. On the fifth
pass the timing excerpts were written from sign-off's timing group
(`runs/timing_func.rst`, `runs/timing_shift.rst`, `runs/timing_bist.rst`)
and the drop maps drawn before and after the hot-spot straps
(`runs/ir_fifth_*.png`), and `make views` built every view from its
final database with the extraction of sign-off's timing group
(`SIGNOFF_OUT=build/signoff/timing_final`). No whole run has been made of
it, so release 1.0 is not recorded.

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
| `make eco` | the change stage on the routed database (`flow/eco.tcl`), as the variant `eco`: on sign-off's extraction of the routed database (`make eco-parasitics`), buffers and stronger cells on the failing paths' slow stages, a driver fix for each net over slew or capacitance, clock buffers for pins over the slew limit, delay cells on the hold pins of `flow/eco_hold_pins.tcl`; the changes routed from the existing wires, then the final report, GDS, seal ring and fill |
| `make scan-flush`, `make clock-report`, `make xcheck`, `make power-compare`, `make density GDS=...`, `make fill-rules GDS=...`, `make check-floorplan` | the project's own checks: scan flush through every chain with the memory enables watched, clock insertion and skew at every corner on sign-off's SPEF, four-state reset check in Icarus, virus power against every bench run, the kit's density, fill and grid rules, the floorplan and scan targets |
| `make views`, `make ir-compare`, `make timing-excerpts` | the hand-off views, the drop maps before and after the hot-spot straps, the timing excerpts of the whole run |
| `make signoff` | every level from a clean checkout through GDS and the change stage (`make eco`), the whole `signoff run` of the change stage's variant, then the project's checks, the views and the drop maps (`make signoff-results FLOW_VARIANT=...` runs the same on another variant) |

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
