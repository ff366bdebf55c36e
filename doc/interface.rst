Interface
=========

The chip has three interfaces: the pixel bus in, the compressed stream out,
and the register ring, which carries configuration, soft resets, memory BIST
control and status. Each runs on its own clock. Scan test shares the pixel
and stream pins.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 
     - core clock, 106 MHz; 25 MHz scan clock in test mode
   * - ``rst_n``
     - in
     - async
     - chip reset, low active, asserted asynchronously, released through a
       synchronizer in each domain
   * - ``test_mode``
     - in
     - static
     - 1 selects scan test: clock muxes to ``core_clk``, reset synchronizers
       bypassed, ``stream_data[15:0]`` carry the scan outputs, every SRAM
       enable held low
   * - ``scan_en``
     - in
     - ``core_clk``
     - 1 shifts the scan chains; also the test enable of every clock gate
   * - ``pix_clk``
     - in
     - 
     - pixel clock, 74.25 MHz, forwarded with the pixel bus
   * - ``pix_de``
     - in
     - ``pix_clk``
     - data enable: 1 for each word of a line
   * - ``pix_vs``
     - in
     - ``pix_clk``
     - vertical sync: its rising edge starts a frame
   * - ``pix_data[47:0]``
     - in
     - ``pix_clk``
     - two pixels: pixel 0 in bits 23:0 and pixel 1 in bits 47:24, each as
       {R, G, B} of 8 bits, pixel 0 being the left one; scan inputs on bits
       15:0 in test mode
   * - ``stream_clk``
     - out
     - 
     - forwarded ``div_clk``, 53 MHz
   * - ``stream_valid``
     - out
     - ``stream_clk``
     - 1 when ``stream_data`` holds a word
   * - ``stream_data[19:0]``
     - out
     - ``stream_clk``
     - compressed stream word, first bit in bit 19; scan outputs on bits
       15:0 in test mode
   * - ``ring_clk``
     - in
     - 
     - ring clock, 25 MHz
   * - ``ring_load``
     - in
     - ``ring_clk``
     - 0 shifts the ring; a one-cycle high pulse commits
   * - ``ring_in``
     - in
     - ``ring_clk``
     - ring serial input
   * - ``ring_out``
     - out
     - ``ring_clk``
     - ring serial output, the ring's bit 0

The pad ring holds 97 pads: these 81 signals, five ``VDD`` and five ``VSS``
core supply pads and three ``IOVDD``/``IOVSS`` pairs. Inputs use
``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``.

.. list-table::
   :header-rows: 1

   * - Side
     - Pads, in order
   * - West, south to north
     - ``pix_data[20:0]``, with one each of ``VDD``, ``VSS``, ``IOVDD``,
       ``IOVSS`` among them
   * - North, west to east
     - ``pix_data[37:21]``, ``pix_clk`` third from the west, ``pix_de``,
       ``pix_vs``, one each of ``VDD``, ``VSS``, ``IOVDD``, ``IOVSS``
   * - East, north to south
     - ``pix_data[47:38]``, ``stream_clk``, ``stream_valid``,
       ``stream_data[7:0]``, one each of ``VDD``, ``VSS``, ``IOVDD``,
       ``IOVSS``
   * - South, west to east
     - ``core_clk`` first, ``rst_n``, ``test_mode``, ``scan_en``,
       ``ring_clk``, ``ring_load``, ``ring_in``, ``ring_out``,
       ``stream_data[19:8]``, two ``VDD``, two ``VSS``

Pixel input
-----------

A frame starts at a rising edge of ``pix_vs``. Its lines follow, each
exactly 960 words with ``pix_de`` high, and a frame holds exactly
``picture_height`` lines. A line starts where ``pix_de`` rises, or at the
961st word when ``pix_de`` stays high, so lines may run back to back with no
blanking between them. ``pix_vs`` and ``pix_de`` are never high in the
same cycle. Each word carries two pixels, left pixel in bits 23:0.

The pixel domain takes a frame only when the configuration in force at its
``pix_vs`` has ``enable`` set, and when it is out of reset. A frame that
starts while it is disabled or in reset is ignored to its end. A line of
another length, a frame of another line count, or a full input FIFO sets
the sticky ``input_error`` flag. Every word coded before the error
is still sent unchanged. What the stream carries after it is not specified
until the next soft reset, which restarts the encoder cleanly.

Input timing at 8 bits per pixel:

- Sustained rate: the output carries 1,060 Mbit/s, which keeps up with lines
  that last at least 2,152 pixel periods (1,076 ``pix_clk`` cycles) from one
  line start to the next. The 1080p60 timing of 2,200 pixel periods meets
  this.
- Bursts: a running deficit counts the pixel periods that lines fall short
  of 2,152. Each line start adds 2,152 less the length of the line before
  it, the first line of a frame adds 232, every pixel period without
  ``pix_de`` after the last line of a frame takes one off, and the deficit
  never falls below zero. The deficit must never exceed 5,568 pixel
  periods, which is 24 back-to-back lines of 960 cycles. The rate buffer then holds the backlog of about 40 kbit.

At 6 and 7 bits per pixel the same rules hold with room to spare.

Stream output
-------------

``stream_data`` and ``stream_valid`` change on the rising edge of the
internal ``div_clk`` that ``stream_clk`` forwards, and the receiver takes
them on the next rising edge of ``stream_clk``. The stream of a frame is
``96 bpp P`` words for ``P`` lines, slice after slice, as the specification
defines. ``stream_valid`` is low while the rate buffer is empty and while
any reset holds the datapath. After a reset, the first valid word starts a
frame.

Register ring
-------------

The ring is a 304-bit shift register on ``ring_clk``. At each rising edge
with ``ring_load`` low, every bit moves one place down, ``ring_in`` enters
bit 303, and ``ring_out`` shows bit 0. A host therefore shifts the new
contents in starting with bit 0, and reads the old contents out in the same
order, 304 edges in all.

A commit is a ``ring_load`` pulse of exactly one high cycle. At the rising
edge that first samples ``ring_load`` high, the shift register is copied to
a staging register. At the edge that samples it low again, after exactly
one high cycle, the control fields of the staging register become the held
configuration, a BIST start is requested if bit 29 is set, and the whole
shift register is loaded with the current configuration and status. A high
pulse of two to seven cycles does nothing. Eight or more high cycles reset
the ring (below). Only the edge that ends a one-cycle pulse loads the shift
register. The edge that ends a longer pulse, or a ring reset, shifts as
usual, so a host's next shift stays aligned. After ``rst_n`` the shift
register holds 0 until the first commit.

The status read at a commit is the state that the commit leaves:
``bist_busy``, ``bist_done`` and ``bist_refused`` already show that commit's
start request, and the configuration fields read back the values just
committed. ``input_error`` and ``line_cycles`` read as they were before the
commit acts, so the commit that sets a soft reset can still read
``input_error`` 1.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset
     - Function
   * - 0
     - ``enable``
     - read, write
     - 0
     - 1 takes frames at their ``pix_vs``
   * - 2:1
     - ``bpp_sel``
     - read, write
     - 2
     - bits per pixel: 0 gives 6, 1 gives 7, 2 and 3 give 8
   * - 14:3
     - ``picture_height``
     - read, write
     - 1080
     - lines per frame, 1 to 4095
   * - 26:15
     - ``slice_height``
     - read, write
     - 108
     - lines per slice, 1 to 4095
   * - 27
     - ``core_soft_reset``
     - read, write
     - 1
     - 1 holds the datapath in reset
   * - 28
     - ``pix_soft_reset``
     - read, write
     - 1
     - 1 holds the datapath in reset
   * - 29
     - ``bist_start``
     - write
     - 0
     - 1 requests a memory BIST run; reads 0
   * - 31:30
     - reserved
     - 
     - 0
     - write 0; read 0
   * - 32
     - ``bist_busy``
     - read
     - 0
     - a BIST run is in progress, idle cycles included
   * - 33
     - ``bist_done``
     - read
     - 0
     - a run has ended since the last accepted start
   * - 34
     - ``bist_refused``
     - read
     - 0
     - the last start request was refused
   * - 35
     - ``bist_fail``
     - read
     - 0
     - some memory failed in the last run; valid with ``bist_done``
   * - 36
     - ``input_error``
     - read
     - 0
     - sticky: wrong line length or line count, or a full input FIFO
   * - 37
     - reserved
     - read
     - 0
     - 
   * - 53:38
     - ``line_cycles``
     - read
     - 0
     - core cycles from the first to the last group start of the most
       recently completed line (639 group intervals), saturating at
       65,535; kept over soft resets and BIST runs (for a ``ring_clk``
       pause, see the integration notes, section Clocks)
   * - 54 + 25m + 0
     - ``fail[m]``
     - read
     - 0
     - memory ``m`` failed
   * - 54 + 25m + 10:1
     - ``fail_address[m]``
     - read
     - 0
     - address of its first failing read
   * - 54 + 25m + 13:11
     - ``fail_background[m]``
     - read
     - 0
     - background (0 to 5) of that read
   * - 54 + 25m + 16:14
     - ``fail_element[m]``
     - read
     - 0
     - March element (0 to 5) of that read
   * - 54 + 25m + 24:17
     - ``fail_count[m]``
     - read
     - 0
     - failing reads, saturating at 255

Status bits 32 to 303 are captured at each commit. The memory records and
``bist_fail`` read 0 unless ``bist_done`` is 1. Written values of read-only
bits are ignored.

.. list-table::
   :header-rows: 1

   * - ``m``
     - Memory
   * - 0, 1, 2
     - ``u_line_buf_y``, ``u_line_buf_co``, ``u_line_buf_cg``
   * - 3, 4
     - ``u_in_fifo_lo``, ``u_in_fifo_hi``
   * - 5, 6, 7
     - ``u_ss_fifo_y``, ``u_ss_fifo_co``, ``u_ss_fifo_cg``
   * - 8, 9
     - ``u_rate_buf_lo``, ``u_rate_buf_hi``

Memory BIST
-----------

A commit with ``bist_start`` set is accepted when both soft-reset bits of
that same commit are 1 and no run is busy. Otherwise ``bist_refused`` is set,
and the commit's other fields are written as in any commit. An accepted
start clears ``bist_refused``, ``bist_done`` and every memory record, and
the run begins within a few core cycles. From acceptance until three core
cycles after the macros' ``*_BIST_EN`` falls, the datapath stays in reset
whatever the soft-reset bits say, so a commit that clears them in mid-run
takes effect only after the run. The release then follows the run's end
through the ring domain, a few ``ring_clk`` cycles later. A run takes
61,440 operation cycles plus the idle cycles, about 0.58 ms.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Cleared
     - Kept
   * - ``rst_n`` low
     - everything, with the reset values above
     - nothing
   * - ``core_soft_reset`` or ``pix_soft_reset`` at 1, or a BIST run
     - the datapath: pixel capture, both sides of the input FIFO, engine,
       balance FIFOs, rate buffer, gearbox, output registers,
       ``input_error``
     - configuration, the pixel domain's configuration shadow, ring,
       BIST status and records, ``line_cycles``
   * - ring reset (``ring_load`` high for 8 or more cycles)
     - the ring's shift register (to 0), staging register and protocol
       state
     - configuration, soft-reset bits, toggles, BIST, datapath

Either soft-reset bit resets the datapath on all three of its clocks,
each at its own edges (the clock limits are in the integration notes,
section Clocks), because resetting one side alone would leave a partial
frame in the other that the receiver could not delimit. While the datapath is in reset, every
functional memory enable is low, ``pix_de`` and ``pix_vs`` are ignored and
``stream_valid`` is low. When the reset ends, the encoder waits for the next
rising edge of ``pix_vs`` and takes that frame with the configuration then
held. The pixel domain leaves a soft reset at the second ``pix_clk`` rising
edge after the ``ring_clk`` edge of the commit that releases it, and takes
its first sample of ``pix_de`` and ``pix_vs`` at the third. A rising edge is
a low sample followed by a high one, both taken after the reset, so a
``pix_vs`` that is high at the first sample starts no frame, even when it was
low while the reset was held. A frame whose ``pix_vs`` is first sampled high
at the fourth edge is taken. When the two clocks' edges fall close together,
the synchronizer can add one ``pix_clk`` cycle. The first valid stream word
after the reset starts that frame.

After ``rst_n`` is released, the ring ignores ``ring_load`` and ``ring_in``
at the first three ``ring_clk`` rising edges. The fourth edge is the first
that shifts or samples ``ring_load``.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a commit changes the configuration while a frame is being coded
     - the frame keeps the configuration it started with; the new one
       applies from the next ``pix_vs`` on, for both domains, because the
       core takes it from the frame's header word
   * - a commit lands on the same ``pix_clk`` edge as ``pix_vs``
     - the frame takes either the old or the new configuration as a whole,
       never a mixture: the pixel domain's shadow is copied at the fourth
       ``pix_clk`` edge after the toggle is first sampled (at most about
       67 ns at the timed ``pix_clk``), and two commits are at least two
       ``ring_clk`` cycles (80 ns) apart
   * - BIST start requested while video runs or a run is busy
     - refused, ``bist_refused`` set, stream undisturbed
   * - soft reset released by a commit in mid-BIST
     - the datapath leaves reset only after the run's closing idle cycles
   * - a commit during a ring reset
     - no commit: the reset clears the staging register
   * - line buffer read and write in one group slot
     - the read of a previous-line group is in phase 0 and the write of a
       reconstructed group in phase 1; a group is always read before its
       address is written, and at a line's end the reads of the next
       line's first groups and the writes of the line's last groups never
       meet on one address
   * - input FIFO full when a word arrives
     - the word is dropped and ``input_error`` set
   * - balance FIFO or rate buffer without room for a group
     - the engine waits; no data is lost while the input timing rules hold
