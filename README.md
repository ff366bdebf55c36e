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

The sixth pass's fourth change round (RTL of `7f20c71`, flow of `3eb184d`;
`make runs/layout_routed.png FLOW_VARIANT=eco4`): pad ring, ten SRAMs, the
balance FIFOs and rate buffers stacked on the east side, 57.6%
utilization of the core at the floorplan. Sign-off passed this layout,
but its GDS breaks the antenna rule on three SRAM input nets (below).

## Status

**SIGNOFF PASS** on the sixth pass's fourth change round: `make
signoff-results FLOW_VARIANT=eco4 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`
on the tree of `34a53f2`, 6,147 s for the sign-off command, 29 groups
passed, frozen, rebuilt, levels, faults and record not applicable
(`runs/signoff.csv`, `runs/sixth_pass.rst`). Every figure in this section
and in the table below that names "the whole run of the fourth round"
comes from that run. That layout is not fit for tapeout: its GDS breaks
the antenna rule at SRAM inputs, which sign-off's antenna check does not
see. The fifth round's first form, which added the diodes, failed
sign-off, and its present form has not yet run on that database (below),
so no layout yet is both signed off and free of those faults.

The signed layout holds the RTL of `7f20c71`, whose memory wrappers keep
the macros' idle cycles around `*_BIST_EN` when a chip reset ends a BIST
run (specification, section Memory BIST); `test=reset_chip` resets the
chip at six drawn points of BIST runs with the SRAM models' datasheet
check in force. `make eco4` builds it from an empty build folder: the
flow to GDS (variant `base`), then four change rounds on the routed
database (`runs/sixth_pass.rst` holds their trials and causes); `make
signoff` goes on to the fifth round (below) and signs that:

| Round | What it changed | Sign-off's timing groups |
|---|---|---|
| before (`base`) | - | setup -0.495 ns (206 endpoints), hold -0.104 ns, port skew in shift 1.734 ns, 60 slew and 13 capacitance pins |
| `make eco` | hold pins, ring multiplexer's clock input to the pad's net, electrical fixes | setup -0.302 ns (262), hold +0.027 ns, clocks and electrical pass but one pin |
| `make eco2` | gate stages buffered from 40 um of net | setup -0.182 ns (68), hold +0.027 ns, clocks 27/27, electrical 28/28 |
| `make eco3` | five FIFO leaf buffers one level up, a buffer behind the div_clk multiplexer, a buffer moved, two buffers dropped | setup -0.081 ns (9), hold +0.0002 ns; clock report skew 0.564 ns slow (0.835 before) |
| `make eco4` | a long buffer sized up, four buffers dropped, a fanout chain sized up, three SRAM hold cells | setup +0.009 ns, hold +0.027 ns: met |

Sign-off's antenna check reads an SRAM pin only by its LEF and counts a
driver or diode at any metal, so it does not see a fault that the macro's
own wires and gates help to make. The project's stricter copy of the
kit's antenna deck (`make antenna-strict`), which counts the metal and
gates inside the SRAMs and a diode only from the metal that joins it,
found on the fourth round's GDS (of a later chain identical in every
recorded figure to the signed one, `runs/antenna_sram.rst`) three nets
over 220, one marker a layer (30 markers), and 66 markers between 200 and
220, which may stand:

| SRAM gate (location, um) | Worst ratio | Layers over 220 |
|---|---|---|
| `u_core/u_pixel_in/u_in_fifo_lo/u_sram`, 737.9 2378 | 235.5 | Metal3 to TopMetal2 |
| `u_core/u_pixel_in/u_in_fifo_lo/u_sram`, 785.9 2378 | 232.6 | Metal3 to TopMetal2 |
| `u_core/u_predictor/u_line_buf_co/u_sram`, 1081.2 648 | 235.3 | Metal3 to TopMetal2 |

The fifth change round (`make eco5`, `flow/eco_diodes.tcl`,
`flow/macro_diodes.tcl`) puts an antenna diode beside every SRAM data
input, in the nearest rows outside the macro's halo, and beside every
gate that an SRAM output drives, joins those that come to rest within
reach (70 um of an SRAM input, 20 um of a gate), removes the others, and
routes the changed nets again. The SRAM clock pins get none, since a
diode would route clock nets of the balanced tree again. The nets that
gain a diode lose their wires before the incremental global route
starts, which holds back no room on any layer: the router counts every
wire present at its start as a blockage, its own net's among them, and
the round's first form (at `2f70351`, wires taken off after the start,
with the change rounds' room of 0.3) routed the diode nets round their
own old tracks. The round writes the targets left without a diode
(`macro_diodes_far.txt`) and each net routed again against its wire
before the round (`macro_diodes_nets.txt`) to the variant's reports.

The round's present form has not yet run on the fourth round's
database. Its trial on the base's detailed route (`trial9`, a chain
started from an empty build folder on 2026-12-28 at `b8faf4b`;
`runs/antenna_sram.rst`) joined 2,500 diodes and left 358 targets
without one; its routing ended clean after four iterations, and the 2,811
nets at SRAM pins routed again came to 550.1 mm against 562.0 mm of wire
before, none half again as long, where the first form's global route had
read the same diode nets 1.75 times as long. `check_antennas` then read
74 nets, 9 and 8 after two antenna rounds; the trial was stopped in its
third at the session's end, so it has no GDS, and the stricter check and
sign-off have not been run on this form.

The first form on the fourth round's database (`eco5` at `2f70351`)
joined 2,381 diodes; 452 targets had none within reach
(`runs/macro_diodes_far_eco5.txt`: 364 inputs and 51 gates at the two
input FIFOs' SRAMs, whose channel's rows are full, and 37 inputs of the
rate buffer's FIFOs). Its routing ended clean and `check_antennas` with
0 nets. The stricter check on its GDS (2,683 s at six threads) found no
net above 220 and 56 markers between 200 and 220 (worst 206.0 at the
upper input FIFO's SRAM, then 201.6 at the lower one's, a BIST ring
register at 200.4 and a quantizer NAND gate at 200.3). Its whole
sign-off run (`make signoff-results FLOW_VARIANT=eco5 SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record`, started at 16:01 UTC on 2026-12-26 on the tree
of `2f70351`) ended with **SIGNOFF FAIL** after 5,713 s: 28 groups pass
(setup +0.0014 ns and hold +0.0186 ns over every mode and corner, clocks
27 of 27, DRC clean, LVS 24 of 24, routing 0 violations,
`check_antennas` 0 nets, static IR drop VDD 12.2 mV at 189.8 mW, the
gate-level bench 24 of 24), frozen, rebuilt, levels, faults and record
not applicable, and electrical fails (19 of 28 items): slew at 41 SRAM
input pins of the two input FIFOs at the slow corner (worst
`u_in_fifo_hi/u_sram/A_BIST_WEN` 1.754 ns against 0.5952 ns; 32 at the
typical and 28 at the fast corner), whose 83 diode nets had come out 1.8
times as long (37.7 to 68.6 mm). Its scan flush and clock report (skew
0.554 ns slow) passed; its later project checks were stopped for the
session's end.

From the whole run of the fourth round: setup +0.0088 ns and hold
+0.0274 ns over every mode and corner; DRC clean (863 KLayout rules with
the density deck); LVS 24 of 24; routing 0 of 152,781 signal nets open, 0
violations; static IR drop VDD 12.2 mV (1.02%), VSS 9.85 mV (0.82%) at
189.6 mW; the final netlist against the RTL 9,907 of 10,014 registers
proved and the rest on random runs with no difference; gate-level bench 24
of 24; bench 17 of 17; mutants pass. The project's checks on the same
database: clock report skew 0.564 ns slow, 0.441 ns typical, 0.367 ns fast
(`build/clock_report_eco4`), scan flush and four-state check pass.

The records of earlier passes (`runs/index.rst`) are of layouts whose RTL
predates `7f20c71`.

Open items:

- antennas at the SRAMs: three nets over 220 on the fourth round's GDS by
  the stricter deck (`antenna_strict` on the pending list, whose reason
  starts with `tool:` since sign-off's own check does not see these
  faults); the fifth round's first form had none above 220 but failed
  sign-off's slew limit at 41 pins of the input FIFOs' SRAMs, whose
  diode nets it routed again round their full channel (452 targets left
  without a diode within reach, `runs/macro_diodes_far_eco5.txt`); its
  present form, which keeps those nets to their length in a trial on the
  base's route, has not run on the fourth round's database nor been
  signed off;
- release 1.0: `make signoff` from a clean checkout, not made. Two
  clean-checkout runs of the sixth pass's flow (`runs/release.rst`) were
  ended before the change rounds: the first, identical file by file to the
  signed chain through the post-route setup and hold sessions, by the
  machine's shutdown; the second, on the replaced machine, repeated every
  recorded stage figure of the signed chain through the same sessions and
  was stopped in the post-route stage at the session's end. A third run,
  partly outside a clean checkout, repeated the chain's figures through
  the second change round's stage and was stopped in the third. The sixth pass
  was made by `make` from an empty build folder, but in several steps
  across one session with trials between them;
- utilization at the floorplan: 57.6% against 53% (`floorplan_utilization`
  on the pending list);
- the setup margin of the signed layout is 9 ps at the slow corner.

The change stage (`flow/eco.tcl`, `make eco`) mends the last violations
on the routed database at sign-off's own extraction: buffers and stronger
cells on the failing paths' slow stages, driver fixes for each net over a
limit or near an SRAM input's slew limit, tied SRAM pins joined to a
neighbour's tie net, clock buffers for slow clock pins, clock pins moved
to another clock net, clock tree edits, and hold delay cells. Its lists of
hold pins, clock edits and data path edits name cells of one layout:
`flow/eco_hold_pins.tcl`, `flow/eco_clock.tcl`, `flow/eco2_hold_pins.tcl`,
`flow/eco3_*.tcl` and `flow/eco4_*.tcl` are the sixth pass's. The fifth pass's five rounds
(its own `make eco` to `make eco5`) are kept in `flow/fifth_pass/`; the Makefile of
`54b0996` runs them.

The `rtl` check had failed since the fourth round of the loop because its
comparison reads the input pads as black boxes: the hold of `scan_en = 0`
at the port left the scan enables behind the pad free. The
functional-mode hold now also names the scan flops' SCE pins.

Every figure below comes from the run that its row names; the fifth
pass's figures (its signed layout at `7eef5d8`, `runs/eco_fifth.rst`) are
history and appear only where a row says so.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| core clock, setup at the slow corner | 9.434 ns; placed WNS within 5% (-0.47 ns) | +0.008766 ns (func and bist). Before the change stage -0.495 ns (206 endpoints); the fifth pass's signed layout +0.0044 ns | whole run of the sixth pass's fourth round (`34a53f2`, `runs/sixth_pass.rst`) | met |
| other clocks and bounds, setup | met in every mode | met in every mode at every corner (63 of 63 slack items); shift setup 23.6 ns | whole run of the sixth pass's fourth round (`34a53f2`, `runs/sixth_pass.rst`) | met |
| hold | no violation in any mode or corner | +0.027389 ns (func and bist, fast corner); shift +0.0486 ns; before the change stage -0.104 ns | whole run of the sixth pass's fourth round (`34a53f2`, `runs/sixth_pass.rst`) | met |
| electrical | Liberty's slew, capacitance and fanout | 28 of 28 items pass; before the change stage 60 slew and 13 capacitance pins over | whole run of the sixth pass's fourth round (`34a53f2`, `runs/sixth_pass.rst`) | met |
| clock insertion and skew | 3.5 ns, 0.6 ns at every corner; leaf slew 150 ps; divider within 1.2 ns of the port registers in shift | project's clock report over the core_clk and div_clk sinks together: insertion at most 3.025 ns (slow), skew 0.564 ns slow, 0.441 typical, 0.367 fast (0.893 ns slow before the change stage). Sign-off's clocks check 27 of 27: leaf slew at most 128.8 ps, port skew in shift 0.705 ns at the slow corner | `make clock-report` on the fourth round with the whole run's extraction (`build/clock_report_eco4`); whole run of the sixth pass's fourth round (`34a53f2`, `runs/sixth_pass.rst`) | met |
| scan chains | 16, balanced within one flop | 16 chains of 606 or 607 flops; the flush passes on the fourth round's final netlist, no memory enable raised in the shift | `make scan-flush` in the chain of the whole run of the sixth pass's fourth round (`34a53f2`, `runs/sixth_pass.rst`) | met |
| engine rate | at most 2.0 core cycles a group | 2 (sign-off's goal) | whole run of the sixth pass's fourth round (`34a53f2`, `runs/sixth_pass.rst`); bench `test=throughput` | met |
| bench on RTL | every run bit-exact against the model | 17 of 17 items, `test=reset_chip` with six chip resets in BIST runs | whole run of the sixth pass's fourth round (`34a53f2`, `runs/sixth_pass.rst`); `make function` at `2156037` | met |
| gate-level bench, memory BIST on the final netlist | every run on the final netlist | 24 of 24: 12 runs on the synthesized netlist and 12 on the fourth round's final netlist, `test=bist` and `test=bist_fault` among them | whole run of the sixth pass's fourth round (`34a53f2`, `runs/sixth_pass.rst`) | met |
| equivalence, structure, crossings | proved, clean, listed | pass (equiv: 9,706 of 9,706 registers and 2,646 of 2,646 macro inputs proved against the synthesized netlist) | whole run of the sixth pass's fourth round (`34a53f2`, `runs/sixth_pass.rst`) | met |
| final netlist against the RTL | matches | pass: 9,907 of 10,014 registers proved, 107 on 64 random runs of 20,000 cycles with no difference, 2,646 of 2,646 macro inputs. In one whole run of the fifth pass (its third round) the same check read 4,000 of 9,754 registers as differing while it passed alone on that database; no cause found | whole run of the sixth pass's fourth round (`34a53f2`, `runs/sixth_pass.rst`) | met |
| coverage | 90% of lines and branches | lines 99.72%, branches 98.77% | whole run of the sixth pass's fourth round (`34a53f2`, `runs/sixth_pass.rst`) | met |
| mutants | 26 of 30, 14 of 20 control | 29 of 30 (96.7%), control 19 of 20 (95%); the scan output tie and `line_cycles_toggle` survive, the second with no difference at the ports (`runs/function.rst`) | whole run of the sixth pass's fourth round (`34a53f2`, `runs/sixth_pass.rst`) | met |
| four-state reset check | no control output unknown after reset | passes on the sixth pass's synthesized netlist (17,133 samples, no unknown, 1,536 of 1,536 stream words); Icarus cannot elaborate the RTL itself | `make xcheck` in the chain of the whole run of the sixth pass's fourth round (`34a53f2`, `runs/sixth_pass.rst`) | met on the netlist |
| virus power above every bench run | workload at or above all | final netlist with sign-off's typical extraction: workload 150.715 mW, burst run 149.868 mW, throughput 144.533 mW, every other run at 131.5 mW or less. Synthesized netlist, no wire load: workload 139.152 mW, burst run 138.553 mW. Sign-off's power of the workload with the pads' board loads 189.6 mW | `make power-compare-final` on the views of the fourth round (`runs/sixth_pass.rst`); `make power-compare` in the chain of the whole run of the sixth pass's fourth round (`34a53f2`) | met |
| size | about 33,000 cells (estimate) | 123,873 cells in the sixth pass's synthesized netlist, 116,031 of them logic cells, buffers and ties aside (plan 100,000) | whole run of the sixth pass's fourth round (`34a53f2`, `runs/sixth_pass.rst`) (`size`) | size check passes; far over the estimate |
| utilization at floorplan | 53% | 57.6% in the frozen 2,315 um core | `make floorplan`, `0eb56bf` | open |
| global route, detailed routing | no overflow; no violation | no overflow (25.8% of the resources), 0 violations after detailed routing and after each change round's routing | `runs/sixth_pass.rst` | met |
| routing check | no violation, signals on Metal2 to Metal5 | pass (0 of 152,781 signal nets open, 0 violations, 0 shorts, 0 nets above Metal5) | whole run of the sixth pass's fourth round (`34a53f2`, `runs/sixth_pass.rst`) | met |
| antennas | none | check_antennas: none. With the SRAMs' own metal and gates and a diode counted only from the metal that joins it (`make antenna-strict`, up to 220 may stand): 3 nets over 220 (235.5, 232.6, 235.3) on the fourth round; none over 220 (56 markers from 200 to 220, worst 206.0) on the fifth round's first form (`2f70351`), which fails sign-off's slew limit; its present form not yet checked | whole run of the sixth pass's fourth round (`34a53f2`, `runs/sixth_pass.rst`); `make antenna-strict` on the fourth and fifth rounds' GDS of the chain in `runs/antenna_sram.rst` | open |
| static IR drop | 19.2 mV (1.6%) per rail at virus power; 24 mV at 1.25 times it | at 189.6 mW: VDD 12.2 mV (1.015%), VSS 9.85 mV (0.821%). At 1.25 times the core's power (188.01 mW, pads aside): VDD 15.24 mV after and 18.37 mV before the hot-spot straps, VSS 12.32 and 14.72 mV (`runs/ir_sixth_*.png`) | sign-off's ir in the whole run of the sixth pass's fourth round (`34a53f2`, `runs/sixth_pass.rst`); `make ir-compare` in its chain | met |
| LVS | clean | 24 of 24 | whole run of the sixth pass's fourth round (`34a53f2`, `runs/sixth_pass.rst`) | met |
| DRC | clean, with the kit's density rules | clean: 863 KLayout rules with the density deck, 0 violations (1,045 markers inside the kit's black-box pad cells, where a bond pad meets its I/O cell, not counted) | whole run of the sixth pass's fourth round (`34a53f2`, `runs/sixth_pass.rst`) | met |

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
  it. The fifth pass's signed databases were routed before the setup
  session's margin (0.15 ns, `9bf96c8`) was set, so `make` could not
  rebuild them (`runs/release.rst`); the sixth pass was made by `make`
  from an empty build folder with the margin in place.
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
- The whole flow, the change rounds and the whole sign-off run together
  take longer than one working session (the sixth pass took 3 h 39 min
  from synthesis to GDS from an empty build folder, each change round about 40 minutes with its finish,
  the whole sign-off run 1 h 45 min at `-j 6`), so `make signoff` from a
  clean checkout has not completed in one go. A whole run beside the
  change stage's sessions and another DRC was ended by the kernel's
  out-of-memory killer (47 GB on this machine); the third round's whole
  run alone peaked at 34 GB.
- Each change round's routing routes again every net that reaches an SRAM
  pin with an extended wire point (about 3,000 nets), since the router's
  reader stops on such points; their new routes can differ in length, and
  one SRAM input went over its slew limit in the third round. The fourth
  round mends SRAM inputs within about 10% of their limit beforehand; the
  cause is not removed.
- Sign-off's `rtl` check once read a database differently in a whole run
  (the fifth pass's third round: 4,000 registers differing) from the
  check alone on it (pass); it has passed in every whole run since,
  the sixth pass's included, and its pending row was removed. The cause
  was not found.
- The virus workload draws only 0.6% more than the burst run on the final
  netlist (150.715 against 149.868 mW), from activity simulated without
  cell delays.
- The signed layout's setup margin is 9 ps at the slow corner. The change
  stage's own timer read its third and fourth rounds 0.05 to 0.10 ns
  better than sign-off did after the change routing, whose detours near
  the changed cells slow the stages around them; a round is judged only
  by sign-off's timing groups on its routed database.
- The change stage's hold pins and clock edits name cells and pins of one
  routed database; on another a name may be missing (the stage then
  stops) or the branch may no longer be the late one. The fifth pass's
  lists (`flow/fifth_pass/`) do not fit the sixth pass.
- The clock tree builder left the input FIFOs' registers a level deeper
  on both passes (13 buffers, up to 3.345 ns on the sixth) and, on the
  fifth, the gearbox's tree 600 um from its registers; the fifth pass's
  fifth round balanced them by edits on the routed database, and the tree
  builder's settings that cause them have not been changed.
- The stricter antenna check names the gate that a marker lies on, not
  the pin or net that feeds it, gives one marker per layer, and names
  only the first placement of a repeated cell; markers between 200 and
  220 stand without a further look.
- The chip resets in BIST runs are checked at clock edges only, at six
  points of one seed in sign-off's runs (other seeds by `+seed=N`), never
  close to a clock edge and never with `core_clk` stopped while `rst_n` is
  low, which the specification excludes; the four-state check's own
  package never lowers `rst_n_low`, so the models' reset checks do not act
  there (their datasheet check does).

## Hand-off

`make views` builds the GDS with seal ring and fill, a LEF abstract, Liberty
models at the three corners (each from a session with only that corner
loaded), the netlists with and without physical cells, sign-off's SPEF of
each corner and the SDC of each mode, from the final database and its whole
sign-off run. `make ir-compare` draws the drop maps of both rails before and
after the hot-spot straps, and `make timing-excerpts` writes the timing
excerpts of every mode and corner. The integration guide is
`doc/integration.rst`. The timing excerpts in the tree
(`runs/timing_func.rst`, `runs/timing_shift.rst`, `runs/timing_bist.rst`)
and the drop maps (`runs/ir_sixth_*.png`) come from the whole run of the
sixth pass's fourth round; `make views FLOW_VARIANT=eco4` built every view
from its final database and that run's extraction (`build/views`, not
committed). Release 1.0 is not recorded.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` signs a level off. It also uses OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants under `signoff`, beside the flow through global placement (without the placer's timing and routability modes; the checks legalize in their own session), `signoff run --early` on that database, and the floorplan check; about 25 min in a clean clone of `d8b6007` on the replaced machine (`.ci/run`, empty `HOME`, passed, beside a clean-checkout run's synthesis and placement) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make loop-trial` | the loop's synthesized trial at the slow corner, unplaced, with the history and the setup paths |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | the flow, each stage restarting from the saved database of the one before, in `build/flow/`; `route` ends with the post-route repair (`scripts/post_route.mk`), `finish` with the seal ring and fill in `dsc_chip.gds` |
| `make route-timing` | the kit's extraction of the detailed route and setup and hold per path group in every mode at each corner alone, before any post-route change |
| `make layer-rc` | fits the per-layer wire capacitance of the estimates to the kit's extraction of a detailed route (`LAYER_RC_ROUND`), into `flow/layer_rc.tcl`, which `LAYER_RC = fit` (the default) uses |
| `make grt-probe` | the first global route of a variant's tree and its setup and hold at the slow corner, without repair, to judge a routing setting |
| `make eco5` | the fifth round on the fourth round's database: a diode beside every SRAM data input and every gate on an SRAM output where a free site lies within reach, the targets without one listed in the variant's `macro_diodes_far.txt` (`flow/eco_diodes.tcl`, `flow/macro_diodes.tcl`), their nets' wires taken off before the incremental global route and routed again, each net's length against its wire before in `macro_diodes_nets.txt`, no timing edit; with `ECO_TRIAL=1` it stops after the global route |
| `make eco` to `make eco4` | the change stage on the routed database (`flow/eco.tcl`), in four rounds, each a variant on the one before and on sign-off's extraction of it (`make eco-parasitics`): buffers and stronger cells on the failing paths' slow stages, a driver fix for each net over slew or capacitance (with `ECO_MACRO_SLEW_NEAR`, also for SRAM inputs near their limit), tied SRAM pins joined to a neighbour's tie net, clock buffers for pins over the slew limit, clock pins moved to another clock net and clock tree edits (a buffer behind a clock cell, pins one level up, a new branch; `ECO_CLOCK_EDITS_FILE`, `flow/clock_edits.tcl`), data path edits (an input moved up past the buffer that drives it, a cell moved or resized; `ECO_SETUP_EDITS_FILE`, `flow/eco3_setup.tcl`, `flow/eco4_setup.tcl`), delay cells on the hold pins of each round's list (`flow/eco*_hold_pins.tcl`); with `ECO_TRIAL=1` the stage stops before placement with its worst paths in the log, a trial of a round; the changes routed from the existing wires, then the final report, GDS, seal ring and fill |
| `make clock-trial` | the clock report with a change round's clock edits applied to a routed database (`CLOCK_TRIAL_EDITS`, default `flow/eco_clock.tcl`; clock pin moves are not tried, so pass a file of tree edits such as `flow/eco3_clock.tcl`), the changed nets on the placement estimate: a trial before the round |
| `make scan-flush`, `make clock-report`, `make xcheck`, `make power-compare`, `make power-compare-final`, `make density GDS=...`, `make fill-rules GDS=...`, `make antenna-strict GDS=... [DEF=...]`, `make check-floorplan` | the project's own checks: scan flush through every chain with the memory enables watched, clock insertion and skew at every corner on sign-off's SPEF, four-state reset check in Icarus, virus power against every bench run (on the synthesized netlist, or on the views' final netlist with sign-off's typical extraction), the kit's density, fill and grid rules, antennas with the SRAMs' own metal and gates by a stricter copy of the kit's deck (a ratio up to 220 may stand; `make antenna-strict-cases` runs it on small cases, two of which must fail), the floorplan and scan targets |
| `make views`, `make ir-compare`, `make timing-excerpts` | the hand-off views, the drop maps before and after the hot-spot straps, the timing excerpts of the whole run |
| `make signoff` | every level from a clean checkout through GDS and the change stage's five rounds (`make eco5`), the whole `signoff run` of the fifth round's variant, then the project's checks, the views and the drop maps (`make signoff-results FLOW_VARIANT=... SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record` runs the same on another variant, with `--record`) |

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
