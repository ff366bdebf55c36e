Microarchitecture
=================

This document gives the units of ``dsc_core`` and the signals between them.
Types are those of ``dsc_pkg``. Every unit is one module in a file of its
name under ``rtl/``, and the flow keeps the hierarchy so that the floorplan
finds each unit's cells by name.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Contents
   * - (top)
     - ``dsc_chip``
     - pad ring, ``u_core``
   * - ``u_core``
     - ``dsc_core``
     - clock divider and test muxes, reset synchronizers, scan output
       muxes, the six units
   * - ``u_core/u_pixel_in``
     - ``dsc_pixel_in``
     - capture, color conversion, input FIFO (``u_in_fifo_lo``,
       ``u_in_fifo_hi``), header parsing, regrouping into supergroups
   * - ``u_core/u_predictor``
     - ``dsc_predictor``
     - line buffers (``u_line_buf_y``, ``u_line_buf_co``,
       ``u_line_buf_cg``), previous-line window, filtered values, BP SADs
       and decision, flatness, group issue
   * - ``u_core/u_ich``
     - ``dsc_ich``
     - history entries, ``ICH_EVALUATORS`` evaluators, best-entry search,
       update
   * - ``u_core/u_quant``
     - ``dsc_quant``
     - the loop: levels and MMAP terms of the next group, MMAP in group
       form and BP prediction, quantization, reconstruction, MPP, ICH
       candidate selection, mode decision, bit count
   * - ``u_core/u_rate``
     - ``dsc_rate``
     - rate control (``dsc_rate_control``), element assembly, balance
       FIFOs (``u_ss_fifo_y``, ``u_ss_fifo_co``, ``u_ss_fifo_cg``),
       multiplexer and its decoder model, rate buffer (``u_rate_buf_lo``,
       ``u_rate_buf_hi``), gearbox, output registers on ``div_clk``
   * - ``u_core/u_mbist``
     - ``dsc_mbist``
     - register ring, configuration, soft resets, BIST controller, status
       crossings

Memory wrappers
---------------

Each macro sits in a wrapper of its type, which also holds that memory's
BIST command register, comparator and record. The wrapper registers the
broadcast ``bist_cmd_t`` once, drives the macro's ``*_BIST_*`` pins from
that register (``*_BIST_CLK`` on ``core_clk``), registers the macro's read
data, and compares it one cycle later.

.. list-table::
   :header-rows: 1

   * - Module
     - Macro
     - Functional ports
   * - ``dsc_sram_sp1024``
     - ``RM_IHPSG13_1P_1024x32_c2_bm_bist``
     - ``clk``, ``enable``, ``write``, ``address[9:0]``, ``wdata[31:0]``,
       ``rdata[31:0]``
   * - ``dsc_sram_tp256``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - ``wclk``, ``wenable``, ``waddress[7:0]``, ``wdata[31:0]``;
       ``rclk``, ``renable``, ``raddress[7:0]``, ``rdata[31:0]``
   * - ``dsc_sram_tp1024``
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - as ``dsc_sram_tp256`` with 10-bit addresses

Every wrapper also has ``bist_clk`` (``core_clk``), ``bist_rst_n`` (the core
domain's chip reset, which soft resets do not assert), ``bist_cmd`` and
``bist_result``, and the parameter ``MEMORY`` (its ring record number). The
macro presents read data after the edge that samples the request, and the
wrapper registers it at the next edge, so ``rdata`` can be sampled at the
second edge after the request and holds until the next read. ``rclk`` is ``core_clk`` on every two-port wrapper; ``wclk`` is
``pix_clk`` on the input FIFO and ``core_clk`` elsewhere.

The ``test_mode`` field of ``bist_cmd_t`` is the ``test_mode`` pin, passed
around the command registers. While it is 1, every wrapper holds its
macro's memory, write and read enables and its ``*_BIST_EN``,
``*_BIST_MEN``, ``*_BIST_WEN`` and ``*_BIST_REN`` low, because in scan
shift the registers that drive them carry chain data. The hold is one AND
gate on each enable and is not in the read data path.

Pixel input to predictor
------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``sg_valid``, ``sg_ready``
     - 1, 1
     - handshake, one supergroup per transfer
   * - ``sg_pixels``
     - 312
     - twelve pixels, pixel ``i`` in bits ``26i+25:26i`` as
       {Y[7:0], Co[8:0], Cg[8:0]}
   * - ``sg_line_first``, ``sg_line_last``
     - 1, 1
     - first and last supergroup of a line
   * - ``sg_slice_first_line``, ``sg_slice_last_line``
     - 1, 1
     - the line is the first or last of its slice
   * - ``sg_bpp_sel``, ``sg_slice_lines``
     - 2, 12
     - the frame's ``bpp_sel`` and the line count of the current slice

A supergroup's data and marks hold while ``sg_valid`` is high and
``sg_ready`` low, because the predictor computes flatness from the offered
supergroup over two cycles before it accepts it. To keep the engine at full
rate, the next supergroup must be offered within five cycles of an accept.

Engine to rate unit
-------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``grp_ready``
     - 1
     - the rate unit has room for one more group beyond those in flight;
       the predictor starts a group only while it is high
   * - ``rc_init``, ``rc_bpp_sel``, ``rc_slice_lines``
     - 1, 2, 12
     - one-cycle pulse three or more cycles before a slice's first loop
       slot: rate control loads ``V = 0`` and the slice's ``U`` and ``B``,
       and registers the first two groups' ``QP_rc`` from the ceiling rule
       in the next cycle
   * - ``grp_done``
     - 1
     - pulse in the loop's second cycle; rate control takes the next
       ``QP_rc``, the limit and the headroom at that edge
   * - ``grp_bits``
     - 8
     - the group's coded bits, flatness bit included, registered at
       ``grp_done`` and held until the next one; rate control updates ``V``
       and the padding with them at the end of the following cycle, outside
       the loop, and registers ``QP_rc`` of the group after next from the
       new ``V`` and a ceiling formed a group ahead
   * - ``rc_qp_next``
     - 4
     - the value that the registered ``QP_rc`` takes at the next clock
       edge; it is a select between registers (the slice's first QP, the
       QP registered at the last update of ``V``, and ``QP_rc``), so the
       loop decodes the levels of the next group a cycle ahead and
       registers them
   * - ``rc_allowance``
     - 16
     - ``min(8192, U) + B - V`` (signed) for the next group, with ``V``
       after the last group; a group is forced to MPP when
       ``cost + f > rc_allowance``. In the cycle after ``grp_done`` it is
       formed from ``grp_bits`` ahead of the update, and it is registered
       otherwise, so it is valid in every slot's first cycle
   * - ``rc_pad``
     - 5
     - padding bits of the group of the last ``grp_done``, valid only in
       the cycle after it, in which the element takes them
   * - ``sym_valid``, ``sym``
     - 1, ``group_sym_t``
     - the group's symbols, in the cycle after its ``grp_done``

Predictor to loop
-----------------

The predictor starts a group's loop slot with ``grp_start``. It starts
group ``n`` only when ``grp_ready`` is high, two or more cycles after the
previous start, and when the source pixels of group ``n+1`` are present
(unless ``n`` is the last group of its slice), because the ICH search for
group ``n+1`` runs in slot ``n`` and must see the history before group
``n``'s update.

A signal ending in ``_next`` carries the value that the predictor's register
for that field takes at the next clock edge. That is the new group's value in
the cycle in which the predictor takes a group from its queue, and the held
group's otherwise. The loop loads its own registers from these signals in
every cycle. A take comes at least one cycle before ``grp_start`` and never
in the cycle of ``grp_start``, so those registers hold group ``n`` through
both cycles of its slot. Every other ``grp_*`` value is held for the slot.

``grp_src_next``, ``grp_neighbours_next`` and ``grp_filtered_next`` are the
exception. They come from registered copies of the queue's head and the
window's values, selected by a registered copy of ``waiting``, so that the
loop's setup paths start at a register. While no group waits they carry the
head whether or not it is taken, which is correct because the loop reads
its setup registers only in the cycle after a take or while a group waits.
A take waits for a cycle in which neither the head nor the window changed,
so that the copies match the group taken. In a steady stream this costs no
cycle, because the window loads and the queue advances with the take.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``grp_start``
     - 1
     - first cycle of group ``n``'s loop slot
   * - ``grp_src``, ``grp_src_next``
     - 78, 78
     - source pixels, pixel ``p`` in bits ``26p+25:26p``
   * - ``grp_neighbours_next``
     - 4 x 3 x 9
     - previous-line sample ``prev[3g+k-1]`` of component ``c`` at index
       ``[k][c]``, signed 9 bits (Y zero-extended). Index 0 is the sample
       that gives ``cc``, indexes 1 to 3 are those above pixels 0 to 2, and
       the ends of the line are replicated
   * - ``grp_filtered_next``
     - 4 x 3 x 9
     - ``fb`` at the same positions
   * - ``grp_bp_use_next``, ``grp_bp_select_next``
     - 1, 8
     - BP decision, and the offset one-hot (bit ``k`` is offset ``k+3``,
       all low without BP)
   * - ``grp_first_line_next``
     - 1
     - the line is the first of its slice
   * - ``grp_line_first_next``
     - 1
     - group 0 of a line
   * - ``grp_flat_present``, ``grp_flat``, ``grp_flat_next``
     - 1, 1, 1
     - first group of a supergroup, and the supergroup's flatness
   * - ``grp_slice_first``, ``grp_slice_last``
     - 1, 1
     - first and last group of the slice
   * - ``grp_bpp_sel``, ``grp_slice_lines``
     - 2, 12
     - carried to the symbols

With ``grp_start`` of group ``n`` the predictor also sends ``dsc_ich`` the
source pixels of group ``n+1`` (``ich_src_valid``, ``ich_src``) and whether
that group starts a slice (``ich_src_slice_first``), in which case its search
finds nothing. In the cycle after ``grp_done`` the loop returns the group's
reconstructed pixels (``recon_valid``, ``recon_pixels``, in the order of
``grp_src``) for the line buffer write.

The predictor drives ``rc_init`` with the slice's ``bpp_sel`` and line
count once the previous slice's last ``grp_done`` has passed, and starts
the slice's first group no earlier than three cycles after it.

Loop
----

``dsc_quant`` codes a group in two cycles, the cycle of ``grp_start`` and
the cycle of ``grp_done``, with one register stage between them after
pixel 1. It follows the group form of MMAP given in the specification
(Prediction). Every term that does not depend on the running sum ``S_p`` is
formed ahead, so each pixel step is a set of compares of the sum with its
thresholds, one subtraction and a select. Each component has its own chain
of ``dsc_mmap_start``, ``dsc_mmap_step`` and ``dsc_mmap_last``.

The running sum, its thresholds and the unclamped differences are 11 bits
wide for Y and 12 bits for Co and Cg, because a chroma running sum can reach
1,024. Residuals scaled by their step are 11 bits and reconstructions 9 bits
in every component.

In the cycle before the group, the following are formed from ``rc_qp_next``
and the predictor's ``_next`` values and registered. They load in every
cycle without an enable, which the rule above allows.

* The quantization level of each component, with its half step and mask. A
  flat group's QP is limited to 1 in the same decode.
* For each component, in ``dsc_mmap_setup``: the blended neighbours
  ``bb_0`` to ``bb_2`` and ``cc``, the differences ``cc - bb_p``, the
  parts of the thresholds that do not depend on ``a``, the order of
  ``bb_0`` to ``bb_2``, and the sources biased for a positive and a
  negative residual.
* The copies of ``a``. Pixel 2's reconstruction goes straight into them at
  the end of the second cycle, which closes the loop, and they hold the last
  reconstructed pixel while the engine waits. The first group of a line
  takes the line's start value instead (``prev[0]``, or ``mid`` on a
  slice's first line).
* The part of each pixel's block prediction that comes from pixels older
  than the previous group, selected by ``grp_bp_select_next`` from the
  reconstructed line as it will be after any update. In the first cycle
  each pixel adds the part from the previous group's pixels by one AND-OR.

In the first cycle, ``dsc_quantizer`` instances quantize every pixel against
``a`` (against its block prediction in a BP group), pixel 0 against
``bb_0``, pixel 1 against ``bb_0`` and ``bb_1``, and pixel 2 against the low
and high bounds that the neighbour order selects. On a slice's first line
the clamped residuals come from the ends of the range. Pixel 0's outcome is
settled from ``a`` and the registered terms. ``dsc_mmap_step`` works pixel 1
out for each of pixel 0's four possible residuals, and pixel 0's outcome
then selects the running sum after pixel 1. Pixel 1's own residual is
selected by an outcome formed apart from the one that selects the sum. Pixel
2's unclamped residuals, already less the running sum, are formed for each
of pixel 1's four outcomes. In the same cycle ``dsc_mode_budget`` forms
the room (``rc_allowance`` less the mode header and the flatness bit,
limited to -1 to 255), the M-mode size, whether the history is cheaper
than M-mode, whether each fits the room, and the budget each leaves P-mode,
since these depend only on the levels, the flatness and the room.
``dsc_history_select`` forms the errors against the previous group's
colors and registers the candidates in rank order. The search's best entry
comes from ``dsc_best_merge``, which reduces the second half's entries in
pairs and fours and then compares five candidates at once, the earlier rank
winning a tie.

The middle register holds the values below, most of them once per
component. It loads in every cycle without an enable, because it is read
only in the cycle after ``grp_start``. The history candidates are the
exception, registered in ``dsc_history_select`` at ``grp_start``.

.. list-table::
   :header-rows: 1

   * - Contents
     - Registers
   * - running sum after pixel 1
     - ``held_sum``
   * - pixel 2's thresholds and unclamped difference
     - ``held_corner_limit``, ``held_floor_limit``,
       ``held_ceiling_limit``, ``held_earlier_limit``, ``held_difference``
   * - pixel 2's clamped residuals and its reconstruction candidates
     - ``held_low_residual``, ``held_high_residual``, ``held_low_recon``,
       ``held_high_recon``, ``held_over_recon``, ``held_under_recon``
   * - pixel 2's unclamped residuals of both signs, for each outcome of
       pixel 1
     - ``held_over_choice``, ``held_under_choice``
   * - residuals of pixels 0 and 1, reconstruction of pixel 0
     - ``held_residual_first``, ``held_residual_second``,
       ``held_recon_first``
   * - pixel 1's outcome and its four reconstruction candidates
     - ``held_outcome_second``, ``held_recon_choice``
   * - levels, half steps and masks
     - ``held_level``, ``held_half``, ``held_mask``
   * - the other modes' sizes, fit tests and budgets
     - ``held_bits_m``, ``held_ich_cheaper``, ``held_m_fits``,
       ``held_ich_fits``, ``held_budget_m``, ``held_budget_ich``
   * - history candidates' valid bits, errors and indexes, the best
       entry's index and whether the previous group was an ICH group
     - ``held_valid``, ``held_error``, ``held_index``,
       ``held_best_index``, ``held_previous_ich``

The second cycle selects pixel 1's reconstruction and pixel 2's unclamped
residuals by pixel 1's registered outcome. ``dsc_mmap_last`` compares the
sum with pixel 2's thresholds and selects its residual and reconstruction.
``dsc_history_select`` picks each pixel's candidate of least error,
renumbers the best entry for the previous group's update, and tests the
error against the Y level. ``dsc_mode_decision`` looks up each component's
cost for each of pixel 2's four outcomes and selects it, and decides P-mode
by the sign of a registered budget less the three costs, the M-mode or the
history budget as the history test chooses. The
mode taken when P-mode loses, and the forced midpoint case, come from the
registered fit tests and the history test, formed again for each pixel and
component in a kept instance of ``dsc_fallback_select``.

Pixel 2's widths, which the cost table reads, are formed in the second
cycle for each of pixel 1's four outcomes and selected by a copy of pixel
1's registered outcome, so that the cost does not wait for the selection of
pixel 2's residuals. The P-mode select (the history test choosing between
the two sums' signs) is repeated for each group of loads in its own
instance of ``dsc_mode_select``, which synthesis keeps apart. The groups are
the copies of ``a``, the reconstruction of pixels 0 and 1 into the line, the
history's new colors, the symbols' values (one select for each pixel), and
the sizes and predicted sizes. Pixel 1's registered outcome that selects
pixel 2's widths has a copy for each sign. Pixel 2's reconstruction into the line keeps its select in
``dsc_mmap_last``. The copies of ``a`` take pixel 2's reconstruction one
AND-OR after their select.

The loop's state is written at the edge that ends the second cycle: the
line's last ten reconstructed pixels, the copies of ``a``, the previous
group's history indexes and mode, the predicted sizes, ``sym`` and
``grp_bits``. Rate control takes the next ``QP_rc`` there. ``dsc_ich``
registers the history update at the same edge (``ich_update``, the mode,
the indexes and the new colors) and writes it to the entries at the end of
the next cycle. The search's evaluators read that cycle's entries through a
bypass that gives them as updated. The color lookup for an ICH group and the
search's second phase come at least a cycle after the write, so they read
the entries directly.

Values that select or feed many loads in the loop come from register copies,
so that each copy drives few loads. Every copy carries a ``keep`` attribute
so that synthesis does not merge it with another. The loop trial (run
records, Loop trial, group prediction) finds all of them in the netlist.

.. list-table::
   :header-rows: 1

   * - Register
     - Copies
     - Loads of each copy
   * - ``left`` (``a``)
     - 9 x 9 bits, one per component and pixel
     - that pixel's differences, thresholds, order tests and quantizer
   * - ``bp_use``
     - 9 x 1, one per component and pixel
     - that pixel's outcome and quantizer select
   * - ``first_line``
     - 3 x 1, one per component
     - the component's first-line selects
   * - ``blend_b``, ``bound_b``
     - 2 x 3 x 3 x 9 bits, two per component
     - ``blend_b`` the thresholds and order tests against ``a``,
       ``bound_b`` the neighbour quantizers and pixel 2's bound selects
   * - ``low_order``, ``high_order``
     - 2 x 3 x 3 bits, two per component
     - the low and the high bound selects
   * - ``recent_select``
     - 1, 2 and 3 bits, one per pixel
     - bits 0 to ``p`` of the offset one-hot, which select pixel ``p``'s
       block prediction among the previous group's pixels
   * - ``held_fit_outcome``
     - 3 x 4 bits, one per component
     - the select of pixel 2's widths

The other registers of ``dsc_mmap_setup``'s outputs carry ``keep`` too, so
that the second copy of the blended values survives.

Memory BIST
-----------

``dsc_mbist`` broadcasts one registered ``bist_cmd_t`` to every wrapper and
collects ten ``bist_result_t`` records. The units pass them through their
ports (``bist_cmd`` in, ``bist_result`` out, one record per wrapper that
they hold). ``dsc_mbist`` also drives ``datapath_release``, a ring-domain register
that is low while either soft-reset bit is set or a BIST run is accepted or
busy. ``dsc_core`` feeds it into the first stage of the datapath reset
synchronizer of each of the core, pixel and divided-clock domains, so the
datapath reset asserts and releases on each domain's own clock, within two
of its edges. In test mode the synchronizers are bypassed by ``rst_n``.

The held configuration reaches the pixel domain as levels with an update
toggle that flips at every commit. The pixel domain's receiver and shadow
are reset by ``rst_n`` alone, so the shadow follows commits made while the
datapath is in reset.
