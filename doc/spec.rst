DSC encoder chip specification
==============================

The chip is a display stream compression encoder in IHP SG13G2. It takes a
dual-pixel 24-bit RGB bus at 74.25 MHz (148.5 Mpixel/s), codes every
1920-pixel line as the full width of one slice at 6, 7 or 8 bits per pixel,
and sends the compressed stream on a 20-bit single-data-rate bus at 53 MHz
with a forwarded clock. The coding follows the structure of VESA DSC 1.2
(YCoCg-R, modified median-adaptive prediction, block prediction, indexed
color history, midpoint prediction, delta-size unit-variable length coding,
three substreams with a decoder-model multiplexer and a rate buffer). The
bit-level syntax is the one defined in this document. Conformance to the
VESA bitstream has not been checked, because the standard's text is not part
of this project.

The core runs at 106 MHz (9.434 ns) and holds ten SRAMs and about 124,000
cells in its synthesized netlist. It is implemented flat as the level
``dsc_chip`` with its pad ring. The ports, ring registers and resets are
given in the interface document.

Picture format
--------------

A picture is 1920 pixels wide and ``picture_height`` lines high (1 to 4095).
It is cut into slices of ``slice_height`` lines (1 to 4095). Each slice is
the full picture width. When ``picture_height`` is not a multiple of
``slice_height``, the last slice holds the remaining lines. Every slice is
coded independently: prediction, history, rate control and the substream
multiplexer start afresh at its first group.

A line is cut into 640 groups of three pixels. Group ``g`` of a line holds
pixels ``3g``, ``3g+1`` and ``3g+2``. Four consecutive groups starting at a
multiple of four form a supergroup, so a line holds 160 supergroups. A slice
of ``H`` lines holds ``N = 640 H`` groups, numbered ``n = 0 .. N-1`` in
raster order.

Bits per pixel are set by ``bpp_sel``: 0 gives 6, 1 gives 7, 2 and 3 give 8.
The group budget is ``B = 3 bpp`` bits (18, 21 or 24).

Color conversion
----------------

Every input pixel (R, G, B, 8 bits each) is converted to YCoCg-R, with
``>>`` an arithmetic shift::

    Co = R - B
    t  = B + (Co >> 1)
    Cg = G - t
    Y  = t + (Cg >> 1)

Y lies in 0 to 255 and is 8 bits wide. Co and Cg lie in -255 to 255 and are
held as 9-bit two's complement numbers. The components are handled in the
order Y, Co, Cg, and ``c`` indexes them below. Each component has a bit
depth ``bd`` (8 for Y, 9 for Co and Cg), a midpoint ``mid`` (128 for Y, 0
for Co and Cg) and a range ``[lo, hi]`` ([0, 255] for Y, [-256, 255] for Co
and Cg). ``clamp(v)`` limits a value to that range.

Quantization
------------

QP runs from 0 to 15. Each QP gives a quantization level per component::

    ql_Y = QP >> 1
    ql_C = min(7, (QP + 1) >> 1)       (Co and Cg)

A residual ``e`` is quantized and reconstructed as::

    quant(e, q) = sign(e) * ((|e| + ((1 << q) >> 1)) >> q)
    recon       = clamp(pred + (quant(e, q) << q))

``bits(v)`` is the width of ``v`` as a two's complement number: 0 for 0, and
otherwise the least ``k`` with ``-2^(k-1) <= v <= 2^(k-1) - 1``.

Prediction
----------

The reconstructed pixels of the previous line of the same slice are called
``prev``, and those of the current line ``cur``. ``prev[x]`` for ``x < 0``
reads ``prev[0]`` and for ``x > 1919`` reads ``prev[1919]``. The first line of
a slice has no previous line.

Modified median-adaptive prediction (MMAP)
    MMAP predicts the three pixels of a group together from ``a``, the
    reconstruction of the last pixel of the previous group, and the
    dequantized residuals of the earlier pixels of the same group. For pixel
    ``p`` of group ``g`` (``x = 3g + p``) and component ``c``, with ``q``
    the component's quantization level and ``lim = (1 << q) >> 1``::

        a    = cur[3g-1]                     (prev[0] when g = 0)
        bb_p = prev[x] + clamp_lim(fb[x] - prev[x])
        cc   = prev[3g-1] + clamp_lim(fb[3g-1] - prev[3g-1])
        fb[x] = (prev[x-1] + 2 prev[x] + prev[x+1] + 2) >> 2
        S_p  = R_0 + ... + R_(p-1)           (S_0 = 0)
        lo_p = min(a, bb_0, ..., bb_p)
        hi_p = max(a, bb_0, ..., bb_p)
        pred_p = min(max(a + bb_p - cc + S_p, lo_p), hi_p)

    where ``clamp_lim`` limits to ``[-lim, lim]``, ``prev[-1]`` reads
    ``prev[0]`` as above, and ``R_j = quant(e_j, q) << q`` is pixel ``j``'s
    dequantized residual, before the reconstruction is clamped. Pixel 0's
    prediction is the median of ``a``, ``bb_0`` and ``a + bb_0 - cc``.

    On the first line of a slice, ``a`` is ``mid`` for ``g = 0``, and
    ``pred_p = clamp(a + S_p)``.

    No pixel of a group waits for the reconstruction of the one before it,
    and the bounds depend only on ``a`` and the previous line. The decoder
    forms ``R_j`` from the quantized residuals that it reads.

Block prediction (BP)
    The prediction of pixel ``x`` is ``cur[x - o]`` for an offset ``o`` of 3
    to 10, the same for the three pixels and the three components of a
    group. BP is used for group ``g`` when the line is not the first of its
    slice, ``g >= 4``, and ``min_o SAD(o) < SAD_left``, where over the
    group's three pixels ``x`` and three components::

        SAD(o)   = sum |prev[x] - prev[x-o]|
        SAD_left = sum |prev[x] - prev[x-1]|

    The offset is the ``o`` with the least ``SAD(o)``, the smallest ``o`` on
    a tie. Otherwise the group uses MMAP. The choice is made from the
    previous line alone, so the decoder repeats it and it is not sent.

The prediction that a group uses in P-mode is MMAP or BP as chosen above.

P-mode
------

Each pixel ``p`` of the group and each component ``c`` gets a residual
``e = src - pred``, a quantized residual ``r = quant(e, ql_c)`` and a
reconstruction. Per component, the group's size is
``s_c = max_p bits(r)``. The predicted size ``ps_c`` is the size of the last
P-mode group of the slice, 0 at the slice's start. The size is sent as the
unary code of ``z = 2d`` for ``d = s_c - ps_c >= 0`` and ``z = -2d - 1``
otherwise: ``z`` ones and then a zero. The three quantized residuals follow,
each in ``s_c`` bits, most significant bit first, for pixel 0 first. The
P-mode cost is ``bits_P = 1 + sum_c (z_c + 1 + 3 s_c)``.

Midpoint prediction (MPP)
-------------------------

The prediction is ``mid``. Each residual ``e = src - mid`` is quantized with
``ql_c`` and then limited to ``n_c = bd - ql_c`` bits (to
``[-2^(n_c-1), 2^(n_c-1) - 1]``), and ``recon = clamp(mid + (r << ql_c))``.
The cost is ``bits_M = 2 + 3 sum_c n_c``.

A forced midpoint group uses the quantization levels 7 for Y and 8 for Co
and Cg, whatever the QP (``n`` is 1, 1, 1, and the cost is 11 bits). It is
sent as an MPP group.

Indexed color history (ICH)
---------------------------

The history holds 32 entries, each a reconstructed color (Y, Co, Cg) with a
valid bit, index 0 being the most recent. It is emptied at every slice
start and persists across the lines of a slice.

Update
    After a P-mode or MPP group with reconstructed pixels ``r0, r1, r2``,
    the history becomes ``r2, r1, r0`` followed by the old entries 0 to 28.
    Old entries 29 to 31 are evicted. After an ICH group whose pixels used
    old entries ``i0, i1, i2``, those entries move to the front in the order
    ``i2``, then ``i1`` if it differs from ``i2``, then ``i0`` if it differs
    from both, and the other entries keep their order. No entry is evicted.

Error test
    The error of source pixel ``s`` against entry ``h`` is
    ``E = max_c |s_c - h_c|``. The entry may code the pixel at a QP when
    ``ulen(E) <= QP >> 1``, where ``ulen`` is the unsigned bit length
    (``ulen(0) = 0``). ``ulen(E)`` is the least passing value of ``QP >> 1``,
    so the test is monotone in QP.

Selection
    The encoder chooses an entry for each pixel of group ``n`` from the
    history ``H(n-2)`` (after the update of group ``n-2``) and the mode of
    group ``n-1``, as follows. From ``H(n-2)`` it takes the valid entry of
    least ``E`` among indices 0 to 28 (the lowest index on a tie), and each
    valid entry among indices 29 to 31. When group ``n-1`` was not an ICH
    group, the candidates are its three new colors (as entries 0, 1, 2 of
    the updated history, ranked first) and the best entry of 0 to 28; the
    tail entries were evicted. When group ``n-1`` was an ICH group, the
    candidates are the best entry of 0 to 28 and the tail entries, ranked by
    their index in ``H(n-2)``. The pixel's choice is the candidate of least
    ``E``, the first in rank on a tie. The index sent is the chosen entry's
    index in ``H(n-1)``. For the first group of a slice ``H(n-2)`` is empty
    and group ``n-1`` counts as an ICH group, so no candidate exists; for
    the second group ``H(n-2)`` is empty too.

    The decoder only reads indices, so this choice binds the encoder alone.
    It follows the hardware's schedule, in which the search over the history
    runs one group ahead of the update it would need.

ICH mode
    A group may use ICH mode when every pixel has a candidate that passes
    the error test at the group's QP. Its cost is 17 bits. Each pixel is
    reconstructed as its entry's color.

Flatness
--------

At the first group of every supergroup, one flatness bit is sent. It is 1
when, for each component, the largest and smallest source values of the
supergroup's twelve pixels differ by at most 2. Every group of a flat
supergroup uses ``QP = min(QP_rc, 1)`` in place of the rate control's
``QP_rc``. The encoder can only start a supergroup once its twelve source
pixels have arrived.

Mode decision
-------------

With ``f`` the group's flatness bit count (1 or 0), the candidate costs are
``bits_P``, 17 for ICH (when allowed) and ``bits_M``. The mode is the one of
least cost, taking P-mode, then ICH, then MPP on a tie. When that cost plus
``f`` exceeds the group's allowance ``A`` from rate control, the group is a
forced midpoint group instead. The decoder tells a forced midpoint group from
an ordinary one by the same test: an MPP group is forced when
``bits_M + f > A``.

Rate control
------------

Rate control keeps a virtual fullness ``V`` in bits, which is 0 at the start
of a slice and changes after group ``n`` of ``N`` by the group's bits less
the budget. With the group's coded bits ``bits_n`` (the flatness bit
included)::

    U_n  = (N - 1 - n)(B - 12) - 384
    C_n  = min(8192, U_n)                     (ceiling of group n)
    A_n  = C_n - V + B                        (allowance of group n)
    V'   = V + bits_n - B
    pad  = max(0, -1024 - V')                 (zero bits added to Y)
    V    = V' + pad
    QP_rc(n+1) = min(15, max(0, (V(n-1) - C_(n+1) + 9216) >> 9))

where ``V(n-1)`` is the fullness after group ``n-1``, one group before the
update above, so the QP of a group never waits for the previous group's bit
count. ``V(-1)`` and ``V(-2)`` are 0, which gives ``QP_rc`` of 2 for the
first groups of any slice of three lines or more. Measuring the
fullness against the falling ceiling raises QP ahead of the slice's end, so
that few groups need to be forced there. The allowance always admits a forced
midpoint group, because ``V`` never exceeds ``min(8192, U)``. A slice
therefore never codes more than ``N B - 384`` bits, and ``V`` stays within
-1024 to 8192. The padding bits are zeros appended to the group's Y
substream element. Their count never exceeds ``B - bits_n``.

Entropy coding
--------------

Each group gives one substream element per component, sent most significant
bit first.

.. list-table::
   :header-rows: 1

   * - Mode
     - Y substream
     - Co substream
     - Cg substream
   * - P-mode
     - [flatness bit], ``0``, size prefix, 3 residuals of ``s_Y`` bits
     - size prefix, 3 residuals of ``s_Co`` bits
     - size prefix, 3 residuals of ``s_Cg`` bits
   * - ICH
     - [flatness bit], ``10``, index of pixel 0 (5 bits)
     - index of pixel 1 (5 bits)
     - index of pixel 2 (5 bits)
   * - MPP
     - [flatness bit], ``11``, 3 samples of ``n_Y`` bits
     - 3 samples of ``n_Co`` bits
     - 3 samples of ``n_Cg`` bits

The flatness bit leads the Y element at the first group of each supergroup.
Padding follows the Y element. Every element holds at least one bit and at
most 64 bits (51 for Y with padding and 51 for Co and Cg).

Substream multiplexer
---------------------

The multiplexer sends 64-bit mux words, each taken from one substream's
bits in order. Which substream a word comes from is decided by a model of
the decoder, which keeps a count ``F_s`` of buffered bits for each substream
``s`` (0 at slice start). Before the decoder decodes group ``j``, it checks Y,
Co and Cg in that order, and requests one mux word of substream ``s`` when
``F_s < 64`` (``F_s`` grows by 64). It then decodes the group, and each
``F_s`` falls by the group's element length in ``s`` (padding included).

The encoder runs this model 127 groups behind its coding: the requests for
group ``j`` are made once group ``j + 127`` is coded, or at the end of the
slice. Every element holds at least one bit, so the requested bits have
been coded by then, except at the end of a slice, where a substream's last
word is completed with zeros. The slice's mux words are then followed by
zero words up to a slice size of ``S = 1920 H bpp`` bits (``30 H bpp``
words). A group's requests depend only on the element lengths before it, so the
encoder can run the model as each group is coded and delay only the three
request bits by 127 groups.

Output stream
-------------

Each slice's ``S`` bits form a bit sequence, mux word after mux word, most
significant bit first. The output sends it in 20-bit words, the first bit in
``stream_data[19]``. ``S`` is a multiple of 20, so every slice, and every
frame, starts a new word. Slices follow in order, frames in order. A frame
therefore takes ``96 bpp P`` words for a picture height ``P``.

The output sends one word on each rising edge of ``stream_clk`` at which
``stream_valid`` is high. The link carries 1,060 Mbit/s. The encoder holds
up to 65,536 bits in its rate buffer, which sets the input timing rules of
the interface document.

Decoding
--------

The decoder mirrors the encoder. It repeats the BP decision, the flatness
QP limit, the rate control (``A``, ``V``, ``QP_rc`` and padding) and the
multiplexer's model, reads each group's elements from the three substreams,
and rebuilds the reconstructed pixels. Its reconstruction equals the
encoder's bit for bit. The reference model implements both, and checks
every coded picture by decoding it.

Engine schedule
---------------

The engine starts one group every two core cycles, in phases 0 and 1 of a
group slot. That is 159 Mpixel/s against 148.5 Mpixel/s arriving.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - Fetch
     - regrouping of FIFO words into groups; line buffer read of the next
       group of the previous line in phase 0 and write of a reconstructed
       group in phase 1
   * - Search
     - ICH errors of the group's source pixels against ``H(n-2)``, half the
       entries in each phase when ``ICH_EVALUATORS`` is 48; BP SADs and the
       BP decision; flatness; the filtered previous-line values ``fb``
   * - Loop
     - two cycles: prediction and quantization of the three pixels from
       ``a`` and the running sum of dequantized residuals, reconstruction,
       ICH selection among the candidates, mode decision against the
       allowance, history update, bit count and the next ``QP_rc``
   * - Entropy
     - update of ``V`` and the padding from the bit count, element assembly,
       balance FIFOs, multiplexer, rate buffer, gearbox, output registers

The loop from one group's reconstructed pixels to the next group's
prediction is two cycles and holds one register stage in the middle. Its
state (reconstructed pixels, ``QP_rc`` and the predicted sizes) is written
at the end of the second cycle. The history update is registered there and
written to the entries a cycle later, and the search in that cycle reads
the entries as updated. ``V`` is written a cycle after the second cycle
too, and with it ``QP_rc(n+1)`` from ``V(n-1)`` and ``C_(n+1)``, which is
formed a group ahead. This is allowed because the next ``QP_rc`` reads
``V(n-1)``, and the next group's allowance, which needs ``V(n)``, is formed
from the bit count directly. A slice's first two QPs are registered in the
cycle after ``rc_init``, and its first group starts three cycles after
``rc_init``. The middle register's place was chosen from a synthesized
trial of the loop path at the slow corner, recorded in the run records.
It sits after pixel 1 and holds the running sum, pixel 2's thresholds and
candidate residuals, and the history candidates' errors.

The blended neighbours ``bb_p`` and ``cc`` of a group, their differences and
their order are formed in the cycle before the group starts, from the level
that the rate control's next QP gives. That QP comes from a register, so
the path to these values starts at rate control's registers and runs
through the level decode and the blend.

The ICH search needs the history one update ahead of the loop. For each
pixel it keeps the best entry of 0 to 28 (with its ``E``) and the ``E`` of
the three tail entries, and the loop compares ``ulen(E)`` with ``QP >> 1``.
``ICH_EVALUATORS`` evaluators compute the 96 errors of group ``n+1``
against ``H(n-1)`` during slot ``n``, 48 in each phase, or all 96 in phase 0
when the parameter is 96. The errors are registered, and their minimum trees
run in the first cycle of slot ``n+1``, since the loop needs the results only
in its second cycle. Registering errors rather than entries keeps the
results those of ``H(n-1)`` however long the engine waits between slots.

The loop's own state is prepared a cycle ahead wherever it depends on
registers only: the next group's quantization levels come from the rate
control's next QP, and the block-prediction source from pixels older than
the previous group is selected by a one-hot offset before the slot starts.

A group is started when its supergroup's pixels have arrived (for the last
group of a supergroup that does not end its slice, the next supergroup's
pixels too, since the history search runs a group ahead), the balance FIFOs
can take the worst element of every substream, and the rate buffer has
room. Otherwise the engine waits, and the input FIFO absorbs the input.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Use
   * - ``u_line_buf_y``, ``u_line_buf_co``, ``u_line_buf_cg``
     - ``RM_IHPSG13_1P_1024x32_c2_bm_bist``
     - previous reconstructed line, one component each, one group a word
       (3 x 8 or 3 x 9 bits), 640 words a line
   * - ``u_in_fifo_lo``, ``u_in_fifo_hi``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - input FIFO, 64-bit words written on ``pix_clk`` (port A), read on
       ``core_clk`` (port B)
   * - ``u_ss_fifo_y``, ``u_ss_fifo_co``, ``u_ss_fifo_cg``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - balance FIFOs, one substream each, 32-bit words, on ``core_clk``
   * - ``u_rate_buf_lo``, ``u_rate_buf_hi``
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - rate buffer, 64-bit mux words, on ``core_clk``, read at the output's
       rate by enable

Every macro read is registered next to the macro with no logic ahead of the
register, because the slow-corner access time is 7.25 ns (single port
1024x32), 7.41 to 7.71 ns (two port 1024x32) and 5.25 ns (two port 256x32)
against a 9.434 ns period. ``A_DLY`` and ``B_DLY`` are tied to 1. The macros'
input hold time at the slow corner is 0.85 to 1.0 ns against a flip-flop's
0.35 ns clock-to-output, so each driven macro pin gets about 0.65 ns of
added delay from hold repair. The area and cell estimate include these
delay cells.

The input FIFO word holds two converted pixels and two marks.

.. list-table::
   :header-rows: 1

   * - Bits
     - Pixel word
     - Header word
   * - 25:0
     - pixel 0 as {Y[7:0], Co[8:0], Cg[8:0]}
     - {slice_height[11:0], picture_height[11:0], bpp_sel[1:0]}
   * - 51:26
     - pixel 1, same layout
     - 0
   * - 61:52
     - 0
     - 0
   * - 62
     - 1 on the first word of a line
     - 0
   * - 63
     - 0
     - 1

Bits 31:0 are stored in ``u_in_fifo_lo`` and bits 63:32 in ``u_in_fifo_hi``.
The pixel domain writes one header word at the start of every enabled frame,
carrying the configuration that the frame is coded with.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ns)
     - Modes
     - Drives
   * - ``core_clk``
     - pad at the southwest corner
     - 9.434
     - func, bist
     - engine, input FIFO read side, rate unit, memory BIST
   * - ``pix_clk``
     - pad, forwarded with the pixel bus
     - 13.468
     - func, bist
     - capture, color conversion, input FIFO write side
   * - ``ring_clk``
     - pad
     - 40.0
     - func, bist
     - register ring
   * - ``div_clk``
     - ``core_clk`` divided by 2 at the clock root
     - 18.868
     - func, bist
     - output registers of the stream bus
   * - ``stream_clk``
     - ``div_clk`` forwarded to the ``stream_clk`` pad
     - 18.868
     - func, bist
     - external receiver
   * - ``core_clk``
     - pad, 25 MHz from the tester
     - 40.0
     - shift
     - every register

``core_clk``, ``pix_clk`` and ``ring_clk`` are mutually asynchronous.
``div_clk`` is synchronous to ``core_clk``. The divider and its test mux sit
at the ``core_clk`` root beside the pad, and the ``div_clk`` tree is balanced
to the ``core_clk`` leaves. In test mode a clock mux at each of the
``pix_clk``, ``ring_clk`` and ``div_clk`` roots selects ``core_clk``, so that
scan shift has one clock. Clock gates are ``sg13g2_slgcp_1`` behind a
wrapper, with their test enable on ``scan_en``.

Setup uncertainty is 0.28 ns and hold uncertainty 0.05 ns on every clock.
Setup is met at the slow corner (1.08 V, 125 C) with 5% OCV derates, hold at
the slow and fast corners. Clock insertion delay is at most 3.5 ns from the
pad and skew at most 0.6 ns over the ``core_clk`` and ``div_clk`` sinks
together.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - input FIFO, ``pix_clk`` to ``core_clk``
     - Gray pointers through two-flop synchronizers; the words are
       qualified by them
   * - ring configuration to ``pix_clk``
     - held registers, copied into a pixel-domain shadow four cycles after
       a synchronized update toggle; the shadow is applied at frame start
       and sent to the core as the frame's header word
   * - soft resets and BIST hold
     - level signals through two-flop synchronizers into each domain's
       reset synchronizer
   * - BIST start
     - toggle synchronizer into ``core_clk``
   * - line cycle count to ``ring_clk``
     - held register, updated once a line, copied on a synchronized toggle
   * - BIST results and status flags to ``ring_clk``
     - held registers, qualified by a synchronized done flag; single status
       bits through two-flop synchronizers

Every toggle and its receiver are reset by ``rst_n`` alone, never by a
soft reset or a ring reset, so both sides always hold the same value and no
edge appears when a reset ends.

Memory BIST
-----------

Memory BIST runs March C-, {⇕(w0); ⇑(r0,w1); ⇑(r1,w0); ⇓(r0,w1); ⇓(r1,w0);
⇕(r0)}, on all ten SRAMs at once at 106 MHz, once for each of six data
backgrounds, as in "Research and design of an embedded memory self-test and
fault analysis circuit with a programmable algorithm" (Hanoi University of
Science and Technology, 2014), section 1.3.2: log2(32) + 1 = 6 backgrounds
for a 32-bit word.

.. list-table::
   :header-rows: 1

   * - Background
     - Data written as 0
   * - 0
     - ``0x00000000``
   * - 1
     - ``0x55555555``
   * - 2
     - ``0x33333333``
   * - 3
     - ``0x0F0F0F0F``
   * - 4
     - ``0x00FF00FF``
   * - 5
     - ``0x0000FFFF``

A 1 in an element is the complement of the background. The address runs
from 0 to 1023 for ⇑ and ⇕ elements and from 1023 to 0 for ⇓. One operation
takes one core cycle, so a run takes 6 x 10 x 1024 = 61,440 operation
cycles, about 0.58 ms. A 256-word macro takes part only while the address is
below 256. Two-port macros write through port A and read through port B.

The controller broadcasts each operation as a registered command, and each
memory wrapper registers it again before the macro's BIST pins, so the
command has a full cycle to cross the die. Read data is registered beside
the macro and compared in the wrapper one cycle later. The controller waits
three idle core cycles before ``*_BIST_EN`` rises and after it falls. The
macros' datasheets require one cycle without an operation on either side of
a change of ``*_BIST_EN``, which the project's SRAM models check, so two of
the three cycles are margin.

A chip reset ends a run at once. Every memory enable is low from the
first core clock edge after ``rst_n`` falls, and every ``*_BIST_EN`` from
the second: the register that drives ``*_BIST_EN`` has no reset of its own
and follows the controller's command, which the reset clears. So the edges
on either side of the fall of ``*_BIST_EN`` carry no operation, as the
datasheets require, provided that ``core_clk`` runs while ``rst_n`` is low.
The memories' contents are undefined after a chip reset.

Each wrapper keeps a fail flag, the first failing address, its background
and element, and a fail count that saturates at 255, all readable on the
ring. BIST is accepted only while both soft resets are held, and it holds
the core and pixel domains in reset from its acceptance until the idle
cycles after ``*_BIST_EN`` falls, whatever the ring writes meanwhile.

Floorplan
---------

Core utilization, the standard-cell and macro area over the core area at
floorplan, is 53%. The floorplan script reads the synthesized netlist's cell
area (flip-flops counted as the scan flip-flops that replace them, tie cells
once for each pin they drive) and the ten macros' sizes, and sets a square
core from them. At RTL freeze (commit ``9ad775c``, 48 evaluators) this gave
1,410,008 um2 of cells and 1,430,216 um2 of macros, and the outline was
fixed there: a core of 2,315 um square and a die of 3,015 um square
(9.090 mm2), with 30 um between core and pads, 180 um I/O cells, 70 um bond
pads and the 70 um seal-ring offset. A side of 25 pads needs 2,000 um of the
2,375 um between corner cells, so the die is set by the core, not by the
pads.

The group form of MMAP raised the cell area to 1,655,112 um2 at the second
RTL freeze (commit ``0eb56bf``). At 53% that would need a core of about
2,413 um and a die of about 3,113 um, larger than the frozen outline, which
the die may not exceed. The core therefore stays at 2,315 um, and its
utilization at floorplan is 57.6%, above the specified 53%.

The data flows from the pixel pads on the west and north to the input FIFO
at the northwest, through the engine in the west and centre above the line
buffers, to the rate unit in the centre and east, and out of the rate
buffer to the stream pads on the east and south.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place
     - Orientation
   * - input FIFO
     - a face-to-face pair at the northwest corner, 60 um from the west
       edge, with the FIFO control between them
     - pins face each other
   * - line buffers
     - a row along the south edge from 60 um off the west edge, 40 um
       apart, with the predictor, history and loop above them
     - pins face north
   * - rate buffer
     - a face-to-face pair on the east edge at the foot of the east column
     - pins face each other
   * - balance FIFOs
     - stacked on the east edge above the rate buffer, each over an 80 um
       channel
     - pins face south

Every macro is unrotated or mirrored with its pin edge north or south,
because its supply pins are vertical Metal4 stripes that the horizontal
Metal5 straps must cross. Macros keep a 40 um halo, cut out of the rows.
The 60 um channel at the west end of the macro rows carries the pixel pads'
signals and the clock trunk from the southwest corner. Pads are placed by
name in the order of the interface document, with a filler between every
two pads.

Power grid
----------

Metal1 carries the row rails. TopMetal1 runs vertical and TopMetal2
horizontal straps, 6 um wide on a 75.6 um pitch over the whole core, joined
to a 10 um core ring on both layers that the ten core supply pads feed.
Every supply pad sits at the south or east end of its side, so the
northwest of the core is fed across the whole top mesh. Over the engine
next to the line buffers and at the southwest clock root, a second set of
straps a quarter pitch from the first doubles the grid. Each set lays its
VDD and VSS straps half a pitch apart, so a second set at half a pitch
would fall on the other net's straps.
Decap cells fill the free row space before detailed routing, and plain
filler cells what is left after it; without the decaps the die misses the
kit's minimum GatPoly density. Metal5 straps, 2.5 um wide on a 20 um pitch,
cross every SRAM to join its
``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins. Signals route on Metal1 to
Metal5 only.

Clock tree
----------

The ``core_clk`` tree starts at the southwest pad. The divider register,
the buffer that carries ``div_clk`` and the ``div_clk`` test mux are placed
in the west channel beside that pad, together with the ``ring_clk`` test
mux, and the ``pix_clk`` test mux sits at the north end of the same
channel. The divider takes its clock straight from the pad, ahead of the
tree, so that the ``div_clk`` tree starts about level with the core tree's
leaves. Insertion delay is at most 3.5 ns from the pad and skew at most
0.6 ns over the ``core_clk`` and ``div_clk`` sinks together, at every
corner.

The tree is built with clusters of at most eight sinks within 100 um,
because the kit's Liberty limits every pin to a fanout of eight, and with a
buffer every 300 um on the long branches, where a segment's wire costs far
less than a buffer. The tree builder's own trunk repair is replaced by a
buffer every 800 um on the trunks from the pads, and its second buffer at
each root is taken out. The SRAM clock pins are taken off the clock before
the tree is built and hung on the register tree after it, each macro through
its own buffer at the net whose arrival clocks it 0.15 ns before the
registers' mean, which helps its read paths and its input hold. Each clock
gate is moved to the tree net that puts its own registers on the mean. The
divider's feedback cells are gathered beside it, it takes the pad's clock
through a buffer of its own, and the ``div_clk`` buffer and mux are the
strongest cells of their kind, since ``div_clk`` crosses the die to the
stream registers. Timing is repaired after the tree in
separate sessions: hold in ``shift``, then setup and hold at the slow corner,
then hold at the fast corner. A divided clock's latency mixes the corners'
delays when both are loaded in one session, so each corner is repaired
alone, as sign-off times it.

Scan test
---------

Scan shift runs at 25 MHz over 16 chains. Chain ``k`` starts at
``pix_data[k]`` and ends at ``stream_data[k]``, through the ``test_mode``
output mux. The chains are balanced to within one flip-flop and never end
on a synchronizer's first stage. In test mode every reset synchronizer is
bypassed, so the tester controls each reset through ``rst_n``.

The chains are stitched on the placed design, before the clock tree. The
scan flip-flops of each clock domain are kept together (pixel, ring, then
core and ``div_clk``), ordered along horizontal strips 30 um high that run
alternately east and west, and the sequence is cut into 16 chains of equal
length. With 9,706 scan flip-flops the chains hold 606 or 607. Where a
chain would end on a synchronizer's first stage, its last two flip-flops
are swapped. Each chain's flip-flops and order are written to
``scan_chains.tsv`` beside the database, which the scan flush simulation
reads.
