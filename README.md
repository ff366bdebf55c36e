# DSC encoder chip in IHP SG13G2

A display stream compression encoder for industrial and medical monitors. It
takes a dual-pixel 24-bit RGB bus at 74.25 MHz (148.5 Mpixel/s), codes every
1920-pixel line as the full width of one slice at 6, 7 or 8 bits per pixel,
and sends the compressed stream on a 20-bit bus at 53 MHz with a forwarded
clock. The core runs at 106 MHz with ten SRAMs, inside a 97-pad ring. The
coding follows the structure of VESA DSC 1.2 (YCoCg-R, MMAP and block
prediction, indexed color history, midpoint prediction, delta-size VLC,
three substreams, rate buffer); its bit-level syntax is defined in
`doc/spec.rst`.

![routed chip](runs/layout_routed.png)

The routed chip of the second pass (RTL of `9ad775c`, flow of `d55382b`
to `e8851a1` with `ANTENNA_ROUNDS=0`, virus case and sign-off
configuration of `17ded6a`): pad ring, ten SRAMs, 60% utilization of the
core.

## Status

Not signed off. The RTL is frozen at commit `9ad775c`, with the outline
fixed there (core 2,315 um square, die 3,015 um square, 9.090 mm2). The
second pass took that RTL from the floorplan to a GDS with seal ring and
fill, and the whole `signoff run` read it in every mode to its verdict,
`SIGNOFF OPEN` with every failure on the pending list (record
`runs/second_pass.rst`, figures `runs/signoff.csv`). The core clock still
misses by about 4.9 ns. A scripted change stage on the routed database
(`make eco`, record `runs/eco_pass.rst`) then took up the hold, electrical,
antenna, port-layer and fill misses; its database is not the signed one
(see below). Figures below come from the runs named: "second pass" is the
whole run of the second pass's GDS, "ECO" the `--only` runs of the changed
database.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| core clock, setup at the slow corner | 9.434 ns, placed WNS within 5% (-0.47 ns) | placement -3.590 ns (fourth placement), -4.124 ns (second pass); sign-off -4.854 ns, 2,114 endpoints (second pass); -5.271 ns on the ECO database | second pass, ECO | open |
| other clocks and bounds, setup | met in every mode | ring, pixel, stream and divided clocks and every max-delay bound met at both corners | second pass, `signoff run` | met |
| hold | no violation in any mode or corner | second pass: func and bist 38 endpoints at slow (pixel inputs, -0.686 ns), 17 at fast (BIST to SRAM inputs, -0.083 ns), stream outputs -0.262 ns; shift 17 at fast (-0.084 ns). ECO: pixel-input, SRAM-input and stream-output hold met; 23 endpoints into `div_clk` registers at fast (-0.028 ns), which its repair left out, and 5 ring chain links in shift at fast (-0.010 ns) | second pass, ECO | open |
| electrical | Liberty's slew, capacitance and fanout | second pass: 329 slew and 154 capacitance misses at slow, at the balance FIFOs' and the input FIFO's SRAM pins and the `test_mode` pad; a cloned ring clock buffer with fanout 16. ECO: 232 and 144; SRAM outputs still up to 361 fF, and fanout buffers that its legalization moved up to 499 um see 5.56 ns; fanout met | second pass, ECO | open |
| clock insertion and skew | 3.5 ns, 0.6 ns at every corner | slow 3.07 to 3.44 ns and 0.37 ns, typical 0.32 ns, fast 0.29 ns (tree database, placement parasitics); the routed databases are not measured by the project's script (see pending). Sign-off's clock check: 11 ring clock pins at 186 ps slew at typical (limit 150) on leaf nets of the tree below the cloned ring clock mux (13 on the ECO database), and the divider's register 2.04 ns (ECO 1.59 ns) from the port registers' mean in shift (limit 1.2 ns) | `scripts/clock_report.sh`, second pass, ECO | open |
| scan chains | 16, balanced within one flop | 16 chains of 499 or 500 flops; flush passes on the final netlists of the second pass and of the ECO stage with the functional inputs toggling | `make scan-flush` | met |
| engine rate | at most 2.0 core cycles a group | 2.000 | bench `test=throughput` | met |
| bench on RTL | every run bit-exact against the model | 12 of 12 runs pass | `signoff run`, second pass | met |
| gate-level bench | every run on the synthesized and final netlists | 24 of 24 | `signoff run`, second pass | met |
| equivalence, structure | proved, clean | pass on the final netlist | `signoff run`, second pass | met |
| parasitics | every loaded net extracted | second pass: pass; ECO: 64 clock trunk nets with partial parasitics (the open nets) | second pass, ECO | met on the signed database |
| crossings | every crossing listed with its scheme | 10 of 10 items, with the chain-input bound named from the pixel clock (`877059b`) | second pass (repeated run), ECO | met |
| coverage | 90% of lines and branches | passed | `signoff run`, second pass | met |
| mutants | 26 of 30, 14 of 20 control | 25 of 30, 17 of 20; one survivor is an equivalent mutant that the proof leaves open | `signoff run`, second pass | open (listed as a fault of the command) |
| four-state reset check | no control output unknown after reset | passes | `make xcheck`, `9ad775c` | met |
| virus power above every bench run | workload at or above all | workload 125.21 mW, burst run 124.61 mW | `make power-compare`, synthesized netlist of `9ad775c` | met, with a 0.5% margin |
| size | about 33,000 cells (estimate) | 102,260 cells in the synthesized netlist, buffers and ties aside | `signoff run`, second pass | over the estimate and the size check's 99,000 |
| utilization at floorplan | 53% | 53.0% (core 2,315 um, die 3,015 um) | `9ad775c` | met |
| global route | no overflow | none, 9.93 m of wire | second pass | met |
| detailed routing | no violation | none after 11 iterations (97 minutes at 12 threads) | second pass | met |
| routing check | no violation, signals on Metal2 to Metal5 | second pass: router's rules, opens, shorts clean; 81 signal ports counted above Metal5, being the bond pads' TopMetal2 pins. ECO: ports on Metal5 (met), but 64 clock trunk nets open, 138 minimum-area misses, 2 shorts | second pass, ECO | open |
| antennas | none | second pass: 70 nets (73 pins), no repair round; ECO: 13 nets after one round of 206 diodes | second pass, ECO | open |
| static IR drop | 19.2 mV (1.6%) per rail at virus power | VDD 10.8 mV (0.90%), VSS 8.85 mV (0.74%) at 132 mW in the core over the virus's pixel window (171.1 mW with the pads) | second pass | met |
| LVS | clean | second pass: 24 of 24 items pass; ECO: 23 of 24, the 64 open clock trunk nets, ports on Metal5 accepted | second pass, ECO | met on the signed database |
| DRC | clean, with the kit's density rules | second pass: only the density rules fail, Metal2 25.14% against 35% (M2.j) and 63 windows below 25%; the other 863 rules found nothing. The fill of `c0fc262` on the ECO GDS: every density rule passes (Metal2 43.98%, Metal3 49.31%, Metal4 50.13%, Metal5 50.08%, GatPoly 15.53%), but 41,692 of its Metal3 to Metal5 boxes lie off the 5 nm grid and 96 break the filler space rule; two rule groups were still running at landing (`runs/eco_pass.rst`) | second pass; ECO `--only lvs,drc` | open |

The change stage on the routed database (`flow/eco.tcl`, `make eco`)
met the hold misses and most antennas, but its detailed routing redid 64
clock trunk nets whose pins it had not touched and left them open, so its
database is not the signed one; `runs/eco_pass.rst` records what it gained,
what it broke and what the next round changes. The fill of
`scripts/finish_gds.py` from `c0fc262`, which `make finish` now uses,
passes every density rule on its GDS but puts Metal3 to Metal5 boxes off
the manufacturing grid and 96 boxes too close to another; both are open.

The RTL is frozen: later changes need a reason from a report, a review or
a failing test. The core clock's miss is such a report.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` signs a level off. It also uses OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants under `signoff`, the flow through placement, `signoff run --early` on the placed database, and the floorplan check; about 28 minutes on this machine, over the 20-minute aim |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | the flow, each stage restarting from the saved database of the one before, in `build/flow/`; `finish` ends with the seal ring and fill in `dsc_chip.gds` |
| `make eco` | the change stage on the routed database (`flow/eco.tcl`), as the variant `eco`, then its final report, GDS, seal ring and fill |
| `make scan-flush`, `make clock-report`, `make xcheck`, `make power-compare`, `make density GDS=...` | the project's own checks: scan flush through every chain, clock insertion and skew at every corner, four-state reset check in Icarus, virus power against every bench run, the kit's density rules |
| `make signoff` | every level from a clean checkout through GDS and the whole `signoff run` |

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
