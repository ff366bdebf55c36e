Integration
===========

``dsc_chip`` is a display stream compression encoder die in IHP SG13G2,
3,015 um square (9.090 mm2) with its seal ring. It takes a dual-pixel
24-bit RGB bus with its forwarded ``pix_clk`` at 74.25 MHz, codes every
1920-pixel line as one slice at 6, 7 or 8 bits per pixel, and sends the
compressed stream on a 20-bit single-data-rate bus with a forwarded
``stream_clk`` at 53 MHz. The core runs on ``core_clk`` at 106 MHz. A
serial register ring on ``ring_clk`` carries the configuration, the soft
resets, memory BIST control and status. Scan test shares the pixel and
stream pins.

Figures that depend on the layout come from the whole sign-off run of
the signed layout, the sixth pass's fourth change round (SIGNOFF PASS; the
README names the run and its commit), unless a paragraph names an older
run; the pad current split below is still the second pass's.

Die and pad ring
----------------

The ring holds 97 pads: 81 signal pads, five ``VDD`` and five ``VSS``
core supply pads, and three ``IOVDD``/``IOVSS`` pairs. Every pad is an
IHP SG13G2 I/O cell 180 um deep with a 70 um bond pad outside it, and a
filler sits between every two pads. Bond pad centres lie 105 um from the
die edge. Along a side they are spaced 95 um on the west side,
which holds 25 pads, and 99 um on the other three, which hold 24. The
coordinates below are bond pad centres in um from the die's southwest
corner. Inputs use ``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut16mA``, and
the supply pads ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``,
``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``.

.. list-table:: West side, south to north (x = 105)
   :header-rows: 1

   * - Positions
     - Pads
     - y
   * - 1, 2
     - ``VDD``, ``VSS``
     - 368, 463
   * - 3 to 12
     - ``pix_data[20]`` down to ``pix_data[11]``
     - 558 to 1,413
   * - 13, 14
     - ``IOVDD``, ``IOVSS``
     - 1,508, 1,603
   * - 15 to 25
     - ``pix_data[10]`` down to ``pix_data[0]``
     - 1,698 to 2,648

.. list-table:: North side, west to east (y = 2,910)
   :header-rows: 1

   * - Positions
     - Pads
     - x
   * - 1, 2
     - ``pix_data[37]``, ``pix_data[36]``
     - 369, 468
   * - 3
     - ``pix_clk``
     - 567
   * - 4 to 18
     - ``pix_data[35]`` down to ``pix_data[21]``
     - 666 to 2,052
   * - 19, 20
     - ``pix_de``, ``pix_vs``
     - 2,151, 2,250
   * - 21 to 24
     - ``VDD``, ``VSS``, ``IOVDD``, ``IOVSS``
     - 2,349 to 2,646

.. list-table:: East side, north to south (x = 2,910)
   :header-rows: 1

   * - Positions
     - Pads
     - y
   * - 1 to 10
     - ``pix_data[47]`` down to ``pix_data[38]``
     - 2,646 to 1,755
   * - 11, 12
     - ``stream_clk``, ``stream_valid``
     - 1,656, 1,557
   * - 13 to 20
     - ``stream_data[7]`` down to ``stream_data[0]``
     - 1,458 to 765
   * - 21 to 24
     - ``VDD``, ``VSS``, ``IOVDD``, ``IOVSS``
     - 666 to 369

.. list-table:: South side, west to east (y = 105)
   :header-rows: 1

   * - Positions
     - Pads
     - x
   * - 1 to 8
     - ``core_clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``ring_clk``,
       ``ring_load``, ``ring_in``, ``ring_out``
     - 369 to 1,062
   * - 9 to 20
     - ``stream_data[19]`` down to ``stream_data[8]``
     - 1,161 to 2,250
   * - 21 to 24
     - ``VDD``, ``VDD``, ``VSS``, ``VSS``
     - 2,349 to 2,646

The functions of the signal pins are given in the interface document,
section Ports.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Net
     - Nominal
     - Timed range
     - Pads
     - Current
   * - ``VDD``
     - 1.2 V
     - 1.08 to 1.32 V
     - west 1, north 21, east 21, south 21 and 22
     - 125 mA at the power-virus load, 157 mA at 1.25 times it
   * - ``VSS``
     - 0 V
     -
     - west 2, north 22, east 22, south 23 and 24
     - as ``VDD``
   * - ``IOVDD``
     - 3.3 V
     - 3.0 to 3.6 V
     - west 13, north 23, east 23
     - about 12 mA in the virus workload (estimate)
   * - ``IOVSS``
     - 0 V
     -
     - west 14, north 24, east 24
     - as ``IOVDD``

The core current is the core's 150.4 mW at the typical corner over the
virus workload's pixel window (24 back-to-back lines of full-scale random
pixels at 148.5 Mpixel/s) divided by 1.2 V, in the signed layout's whole
run (189.6 mW with the pads' 39.2 mW). The static drop there is 12.2 mV
on ``VDD`` and 9.85 mV on ``VSS``, against
the specification's 19.2 mV at virus power, fed only from the ten core
pads; at 1.25 times the core's power it is 15.2 mV and 12.3 mV, against
24 mV. The I/O figure takes the pad cells' 39.2 mW from the same analysis,
which includes the 10 pF board loads, as drawn from ``IOVDD``. The I/O
supply is not analysed for drop.

Sign-off's drop solution of the second pass shared the core current
between the pads as follows; the signed layout's solution has not been
split by pad.

.. list-table::
   :header-rows: 1

   * - Pad
     - ``VDD`` (mA)
     - ``VSS`` (mA)
   * - west
     - 28.2
     - 32.2
   * - north
     - 14.9
     - 14.7
   * - east
     - 27.3
     - 25.1
   * - south 21, 22
     - 0.25, 6.9
     -
   * - south 23, 24
     -
     - 0.22, 5.7

These pad currents add up to 77.5 mA on ``VDD`` and 77.9 mA on ``VSS``,
about 70% of the 110 mA that the second pass's power figure gave. The difference has
not been explained, so the split is given as the solution's and the total
from the power figure.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Timed period
     - Relation
     - Mean arrival at port registers, slow / typical / fast
   * - ``core_clk``
     - in
     - 9.434 ns (106 MHz), 40 ns in scan shift
     - asynchronous to ``pix_clk`` and ``ring_clk``
     - 2.52 / 1.63 / 1.13 ns (in scan shift, where the core's port registers are timed)
   * - ``pix_clk``
     - in, forwarded with the pixel bus
     - 13.468 ns (74.25 MHz)
     - asynchronous
     - 1.78 / 1.20 / 0.85 ns
   * - ``ring_clk``
     - in
     - 40 ns (25 MHz)
     - asynchronous
     - 2.41 / 1.57 / 1.08 ns
   * - ``div_clk``
     - internal
     - 18.868 ns
     - ``core_clk`` divided by 2 at the clock root
     - 2.52 / 1.61 / 1.10 ns
   * - ``stream_clk``
     - out, forwarded ``div_clk``
     - 18.868 ns (53 MHz)
     - generated on its own pin
     -

The arrivals are sign-off's figures of the signed layout's whole run.
A clock may run slower than its timed period,
never faster. ``stream_clk`` follows ``core_clk``, so a slower core clock
slows the output link with it. The divider is held by the core domain's
reset, so ``stream_clk`` stays low while ``rst_n`` is low and starts
toggling once the core domain leaves reset. In test mode every internal
clock, ``stream_clk`` included, is ``core_clk``.

``pix_clk`` may stop between frames, and ``ring_clk`` between and within
host transfers. A BIST run needs ``core_clk`` and ``ring_clk``. Three
limits apply to slow or stopped clocks:

- The pixel domain takes a commit's configuration only when ``pix_clk``
  runs for five cycles before the next commit. After commits made while
  ``pix_clk`` was stopped or slower than that, commit the configuration
  once more with ``pix_clk`` running.
- A soft reset or a BIST run reaches each domain at that domain's clock
  edges, so ``core_clk`` and ``pix_clk`` must run for at least three cycles
  while it holds the datapath, unless the datapath has been held since
  ``rst_n``.
- ``line_cycles`` follows the lines while ``ring_clk`` has a rising edge
  between any two line completions. After a longer pause it can show an
  earlier line until the next line completes.

Pixel input
-----------

The source launches ``pix_de``, ``pix_vs`` and ``pix_data`` on the rising
edge of ``pix_clk``, and the chip captures them on the next rising edge.
The specification's budget at the pins is that the bus changes no earlier
than 1.0 ns and settles no later than 5.4 ns after a rising edge. The
chip's own window at its pins in the signed layout is:

.. list-table::
   :header-rows: 1

   * - Corner
     - Settled before the capturing edge
     - Held after the capturing edge
   * - slow
     - 3.54 ns
     - 0.90 ns
   * - typical
     - 2.24 ns
     - 0.73 ns
   * - fast
     - 1.53 ns
     - 0.59 ns

The window is derived from sign-off's worst slacks on the bus in that
whole run (setup 4.531, 5.824 and 6.542 ns, hold 0.098, 0.272 and
0.408 ns at the slow, typical and fast corners) and keeps the 0.28 ns
setup and 0.05 ns hold uncertainty: settled before = 13.468 - 5.4 - setup
slack, held after = 1.0 - hold slack. It lies inside the specification's
budget at every corner.
Line timing, bursts and frame rules are given in
the interface document, section Pixel input.

Stream output
-------------

``stream_data`` and ``stream_valid`` leave their registers on the rising
edge of ``div_clk``, which ``stream_clk`` forwards, and the receiver takes
them on the next rising edge of ``stream_clk``. The specification's budget
is 8.5 ns of setup and no hold at the receiver. The bus changes, relative
to the rising edge of ``stream_clk`` at the pins, within:

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest change
     - Latest change
   * - slow
     - 0.79 ns
     - 3.91 ns
   * - typical
     - 0.31 ns
     - 2.34 ns
   * - fast
     - 0.11 ns
     - 1.48 ns

The window is derived from sign-off's output slacks of ``stream_data`` in
the signed layout's whole run (setup 6.183, 7.744 and 8.605 ns, hold 0.736,
0.260 and 0.060 ns) with the uncertainty taken out: latest = 18.868 - 8.5
- setup slack - 0.28, earliest = hold slack + 0.05. ``stream_valid`` lies
inside it. It leaves at least 14.9 ns of the 18.868 ns period for the
receiver's setup, and the bus holds at least 0.11 ns after ``stream_clk``
rises at the pins. Board traces must not delay ``stream_clk`` against its
bus.

``stream_valid`` is low while the rate buffer is empty and while the
datapath is in reset. The word format is given in the specification,
section Output stream.

Register ring
-------------

The ring is a 304-bit shift register on ``ring_clk``. At every rising edge
with ``ring_load`` low, the register moves one place towards bit 0,
``ring_in`` enters bit 303 and ``ring_out`` shows bit 0. A host writes by
shifting the new contents in, bit 0 first, and reads the previous contents
from ``ring_out`` in the same 304 edges. A ``ring_load`` pulse of exactly
one high cycle commits: the control fields take effect, a BIST start is
requested when bit 29 is set, and the shift register is loaded with the
configuration and status as the commit leaves them, to be read by the
next shift. A pulse of two to seven cycles does nothing. Eight or more
high cycles reset the ring's shift register and protocol state and nothing
else. Two commits must be at least two ``ring_clk`` cycles apart, and
further apart while ``pix_clk`` is slow or stopped (section Clocks).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Function
   * - 0
     - ``enable``
     - 0
     - 1 takes frames at their ``pix_vs``
   * - 2:1
     - ``bpp_sel``
     - 2
     - 0 gives 6, 1 gives 7, 2 and 3 give 8 bits per pixel
   * - 14:3
     - ``picture_height``
     - 1080
     - lines per frame
   * - 26:15
     - ``slice_height``
     - 108
     - lines per slice
   * - 27, 28
     - ``core_soft_reset``, ``pix_soft_reset``
     - 1, 1
     - either holds the whole datapath in reset
   * - 29
     - ``bist_start``
     - 0
     - write 1 to request a BIST run
   * - 36:32
     - ``bist_busy``, ``bist_done``, ``bist_refused``, ``bist_fail``,
       ``input_error``
     - 0
     - status, captured at each commit
   * - 53:38
     - ``line_cycles``
     - 0
     - core cycles of the last completed line
   * - 303:54
     - memory records, 25 bits each
     - 0
     - BIST result of each SRAM

The full map, with the record layout and the memory order, is given in the
interface document, section Register ring. The host drives ``ring_in`` and
``ring_load`` between 0 and 20 ns after the rising edge of ``ring_clk``,
which is the specification's budget. ``ring_out`` changes between 3.07 and
9.33 ns after the rising edge at the pins over the three corners (second
pass), so the host can sample it at the falling edge or at the next rising
edge.

Board loads and drivers
-----------------------

.. list-table::
   :header-rows: 1

   * - Pins
     - Board
   * - ``stream_clk``, ``stream_valid``, ``stream_data``, ``ring_out``
     - 10 pF load each, in every mode
   * - every input, clocks included
     - a driver of the strength of ``sg13g2_buf_4``, which stands in for
       the unspecified board drivers in the constraints

The 10 pF load lies above the output pad's own Liberty limit of 2.1, 4.2
and 6.5 pF at the slow, typical and fast corners. The pad's delay tables
cover it, and the output timing above is computed with it.

Reset and start-up
------------------

``rst_n`` is low active. It is asserted asynchronously, needs no clock, and
clears everything to the reset values. Each clock domain releases it
through its own two-flop synchronizer, so every clock must run for at
least two of its cycles after ``rst_n`` rises before its domain leaves
reset. The testbench holds ``rst_n`` low for 200 ns with all clocks running.

.. list-table::
   :header-rows: 1

   * - Domain
     - Clock
     - Out of ``rst_n``
     - Datapath held by the soft resets and BIST
   * - core
     - ``core_clk``
     - at the second ``core_clk`` edge after the release
     - engine, input FIFO read side and rate unit
   * - pixel
     - ``pix_clk``
     - at the second ``pix_clk`` edge
     - capture, color conversion and input FIFO write side
   * - ring
     - ``ring_clk``
     - at the second ``ring_clk`` edge, with ``ring_in`` and ``ring_load``
       taken from the fourth edge on
     - none, since the ring drives the datapath release
   * - divided
     - ``div_clk``
     - starts toggling once the core domain is out of reset
     - stream output registers

The ring domain's release of the datapath reaches each of the other three
domains through a synchronizer of its own, so each leaves datapath reset
at the second edge of its own clock after the release.

After ``rst_n`` the soft-reset bits are 1 and ``enable`` is 0, so the
datapath stays in reset and no frame is taken. Start-up is then:

#. From the fourth ``ring_clk`` edge on, shift in the configuration with
   ``enable`` 1, both soft-reset bits 0 and ``bist_start`` 0, and commit.
#. The datapath leaves reset in each domain a few of that domain's cycles
   later. The pixel domain takes the new configuration at the fourth
   ``pix_clk`` edge after it sees the commit, at most about 67 ns at the
   timed ``pix_clk``. The testbench waits 32 ``pix_clk`` cycles before it
   starts video.
#. The encoder takes the first frame whose ``pix_vs`` rises after the
   release. A ``pix_vs`` already high at the release does not count.
#. The first valid stream word starts that frame.

Setting either soft-reset bit stops the datapath on all three of its
clocks. It drops ``stream_valid`` at the second ``div_clk`` rising edge
after the ``ring_clk`` edge of the commit, or the third when the two edges
fall close together. It keeps the configuration, the ring and the BIST
records. What each reset clears and keeps, and the outcome
where requests meet, are given in the interface document, sections Resets
and Ordering where requests meet.

Scan test
---------

The chip has 16 scan chains, shifted on ``core_clk`` at 25 MHz. Every
register is on ``core_clk`` in test mode, and every reset synchronizer is
bypassed, so ``rst_n`` drives each register's reset directly.

.. list-table::
   :header-rows: 1

   * - Pin
     - Shift
   * - ``test_mode``
     - 1, held through the test
   * - ``scan_en``
     - 1 while shifting
   * - ``core_clk``
     - 40 ns period
   * - ``rst_n``
     - 1
   * - ``pix_data[k]``, k = 0 to 15
     - input of chain k
   * - ``stream_data[k]``, k = 0 to 15
     - output of chain k
   * - other inputs
     - free (the flush simulation toggles them at random)

Chains 0 to 9 hold 607 flip-flops and chains 10 to 15 hold 606 (9,706 in
all). The tester drives inputs between 0 and 10 ns after the rising edge
of ``core_clk`` and needs outputs 10 ns before the next one. In the signed
layout's whole run the chain outputs change between 3.38 ns (fast corner,
hold slack 3.327 ns plus the 0.05 ns uncertainty) and 12.09 ns (slow
corner, 40 - 10 - setup slack 17.634 - 0.28) after the rising edge at the
pins, and the flush simulation on the final netlist
strobes them at 35 ns. The project has simulated a flush through every
chain on the final netlist, but no capture cycle, and it delivers no test
patterns, since it has no ATPG tool.

Memory BIST
-----------

BIST runs March C- on all ten SRAMs at once at the ``core_clk`` rate, with
six data backgrounds, and is controlled and read on the ring alone.
``test_mode`` and ``scan_en`` are 0, ``rst_n`` is 1, and ``core_clk`` and
``ring_clk`` run.

#. Commit with ``bist_start`` 1 and both soft-reset bits 1. A start is
   accepted only when both bits are 1 in that same commit and no run is
   busy. Otherwise ``bist_refused`` is set, and the commit's other fields
   are written as in any commit.
#. The run takes 61,440 operation cycles plus idle cycles, about 0.58 ms
   at 106 MHz. The datapath stays in reset for the whole run whatever the
   soft-reset bits say.
#. Poll with commits that leave ``bist_start`` 0 and shift out the status.
   The run is over when ``bist_done`` is 1 and ``bist_busy`` is 0.
#. ``bist_fail`` then tells whether any memory failed, and each memory's
   record gives its first failing address, background and March element
   and a fail count that saturates at 255.
#. Commit with the soft-reset bits 0 to return to video.

The testbench polls every 20 us after a first wait of 500 us. The
constraints of the ``bist`` mode are those of the functional mode, so BIST
is timed at 106 MHz with the same figures.

Hand-off views
--------------

The views are written from the routed database by the ``views`` target of
the Makefile, and the SPEF and timing models from the extraction of the
sign-off run that judged that database.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the whole die with seal ring and fill
   * - LEF
     - an abstract of the die, with every pin on its bond pad (on
       TopMetal2 in the second pass)
   * - Liberty
     - timing models of the functional mode at the slow, typical and fast
       corners, one corner a session, without the board's driving cell
   * - Verilog
     - the final netlist without physical cells, and with them (row fill,
       decaps, antenna diodes, pad fillers, corners and bond pads) and
       their supply pins
   * - SPEF
     - sign-off's extraction at each corner
   * - SDC
     - the constraints of ``func``, ``shift`` and ``bist`` as the timer
       reads them, with propagated clocks

The timing models carry no arcs for ``stream_data`` and ``stream_valid``.
They are launched by ``div_clk``, a clock generated inside the chip, which
the model writer cannot refer to a pin, so the stream timing must be taken
from the window above. The ``func`` and ``bist`` constraints are the same,
because the two modes differ only in what the ring starts.

Open items
----------

Sign-off's whole run of the signed layout (the sixth pass's fourth change
round) gave SIGNOFF PASS: setup and hold met in every mode at every
corner (+0.009 ns and +0.027 ns), electrical, clocks, DRC with the
density rules, LVS, antennas, routing layers, the final netlist against
the RTL, the gate-level bench with the memory BIST and its fault
injection on the final netlist, power (189.6 mW on the virus workload)
and the static drop (VDD 12.2 mV, VSS 9.85 mV); the README names the run.
Release 1.0 has not been recorded. An integrator must know:

- The signed layout's GDS breaks the antenna rule on three SRAM input
  nets (ratios up to 235.5 against 200, at the lower input FIFO's and the
  co line buffer's SRAMs) when the SRAMs' own metal and gates are
  counted, which sign-off's antenna check does not do. The fifth change
  round, which adds a diode beside every SRAM data input and every gate
  on an SRAM output where a free site lies within reach, fails sign-off's
  slew limit at 41 pins of the two input FIFOs' SRAMs, whose nets it
  routed again far longer round their full channel; the README gives its
  state.
- The setup margin at the slow corner is 9 ps.
- The floorplan's utilization is 57.6% against the planned 53%.
- The core pad currents of the second pass's drop solution fall about
  30% short of the power figure (section Supplies).
- The bitstream follows the structure of VESA DSC 1.2 with the syntax of
  the specification. Conformance to the VESA bitstream has not been
  checked.
