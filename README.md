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

![placed chip](runs/layout_placed.png)

The placed chip at commit `65339a5` (pads, ten SRAMs, 53% utilization).

## Status

Not signed off. The full chip is synthesized and placed with all pads and
SRAMs, and the bench passes on the RTL; the core clock misses by a wide
margin at placement, and the clock tree, routing, GDS and the layout checks
have not been run. Figures below come from the commits and runs named
(records in `runs/`).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| core clock, setup at the slow corner | 9.434 ns, placed WNS within 5% (-0.47 ns) | WNS -4.753 ns, TNS -4,602 ns at placement | third placement, `65339a5` | open |
| loop, unplaced | two cycles of 9.434 ns | -1.30 ns | loop trial, third round, `65339a5` | open |
| engine rate | at most 2.0 core cycles a group | 2.000 | bench `test=throughput`, `65339a5` | met |
| bench on RTL | every run bit-exact against the model | 12 of 12 runs pass | `signoff --only design,bench`, `65339a5` | met |
| coverage | 90% of lines and branches | passed | `signoff --only coverage`, `0c8a3d6` | met |
| mutants | 26 of 30, 14 of 20 control | 25 of 30, 16 of 20 | `signoff --only mutants`, `0c8a3d6` | open (overall bar) |
| size | about 33,000 cells (estimate) | 99,122 standard cells without buffers (first placement); 108,496 cells in the netlist with pads, macros and buffers (`65339a5`) | first and third placement | over the estimate |
| utilization at floorplan | 53% | 53.0% (core 2,313 um, die 3,013 um) | third placement, `65339a5` | met |
| hold | no violation at slow and fast corners | 0 after repair (399 buffers), ideal clocks | third placement, `65339a5` | partial |
| clock insertion and skew | 3.5 ns, 0.6 ns | not run | | open |
| static IR drop | 1.6% per rail at virus power | not run | | open |
| DRC, LVS | clean | not run | | open |

RTL freeze has not been declared: the loop and the history search are still
being restructured for timing.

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
| `make synth`, `make floorplan`, `make place` | the flow, each stage restarting from the saved database of the one before, in `build/flow/` |
| `make signoff` | every level from a clean checkout through GDS and the whole `signoff run` (not yet complete, see below) |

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
