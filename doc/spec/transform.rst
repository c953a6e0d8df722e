Transform
---------

The transform engine runs an in-place 2-D radix-2 transform of the 64 x 64
complex tile in the eight tile banks. A run is 12 passes, six along x (rows)
and then six along y (columns), and each pass applies one butterfly stage to
all 64 lines before the next pass starts. ``BUTTERFLIES`` butterflies (1 or 2)
are issued every cycle, so a pass takes 2,048 or 1,024 issue cycles. Between
passes the engine chooses a block floating point shift for the next pass, and
the run's total shift is reported as the block exponent.

The forward run (``inverse`` = 0) is decimation in frequency. It takes the tile
in natural order and leaves it in bit-reversed order in both axes. The inverse
run is decimation in time with conjugate twiddles. It takes bit-reversed order
and leaves natural order, and it has no 1/N factor. In both directions the
output is the exact transform divided by 2^``exponent``, apart from rounding.

Pass order
~~~~~~~~~~

Pass p pairs the points that differ in stage bit j of one axis. A butterfly's
two points are (c, line) and (c + 2^j, line) in a row pass, and (line, c) and
(line, c + 2^j) in a column pass.

.. list-table::
   :header-rows: 1

   * - Run
     - Passes 0 to 5 (rows)
     - Passes 6 to 11 (columns)
   * - forward
     - j = 5, 4, 3, 2, 1, 0
     - j = 5, 4, 3, 2, 1, 0
   * - inverse
     - j = 0, 1, 2, 3, 4, 5
     - j = 0, 1, 2, 3, 4, 5

Within a pass the issue counter runs over the lines 0 to 63, and within a line
over the butterfly index m. With one butterfly, m has 5 bits and c is m with a
zero inserted at bit j. With two butterflies, m has 4 bits and zeros are
inserted at bit j and at the partner bit j' = (j + 1) mod 6. The group then
holds the butterflies at c and at c + 2^j', four points in all. The twiddle
index of a butterfly whose first coordinate is c is

   k = (c mod 2^j) x 2^(5 - j)

so that the butterfly multiplies by W^k with W = exp(-2 pi i / 64) (forward)
or its conjugate (inverse).

Bank map
~~~~~~~~

The engine uses the map of the tile bank map section. Every issue group is
read in one cycle on port A and written in one cycle on port B, so its points
must lie in different banks. A pair along stage bit j differs in bank by
1 << (j mod 3). The partner bit j' = (j + 1) mod 6 gives a different one of the
three bank bits, so the four points of a pair of butterflies are in four banks.

``model/bank_map.py`` checks this by enumeration. ``check()`` builds every
issue group of all 12 passes of both directions for one and for two
butterflies, and asserts that the map is a bijection onto 8 banks of 512 words
and that the points of each group lie in different banks. It passes on 73,728
groups. It fails, as it must, for a map without the high index bits
(x[2:0] ^ y[2:0]), for an address that is not a bijection, and for a map
with only two bank bits, where the four points of a pair share banks.

Butterfly arithmetic
~~~~~~~~~~~~~~~~~~~~

A tile word holds the real part in bits 31:16 and the imaginary part in bits
15:0, both 16-bit two's complement. For one pass with input shift s, the
butterfly on words u and v computes the following, with every operation exact
on integers.

#. Input shift. Each component a becomes R(a, s), where R(a, 0) = a and
   R(a, s) = floor((a + 2^(s-1)) / 2^s), rounding half up.
#. Pre-add. Forward: q = u' + v' and n = v' - u'. Inverse: q = u' and n = v'.
#. Product with the twiddle entry (C, S) of index k:

   forward: m_re = n_re C + n_im S, m_im = n_im C - n_re S

   inverse: m_re = n_re C - n_im S, m_im = n_im C + n_re S

#. Rounding. t = floor((m + 2^14) / 2^15) for each component.
#. Post-add. Forward: the results are q and t. Inverse: the results are q - t
   and q + t.

The twiddle table (``cbs_twiddle``) has 32 entries of two 16-bit values,
C = -round(32768 cos(2 pi k / 64)) and S = -round(32768 sin(2 pi k / 64)),
rounded half up. It holds the negated values because -1.0 (-32768) is
representable in Q1.15 and +1.0 is not. The product therefore is n x (-W),
which is why n is v' - u' in the forward direction and why the inverse
subtracts t from the first result.

No result is saturated, because none can overflow. After the input shift every
component is at most 8,192 in magnitude (see below), so the components of q
and n are at most 16,384. The largest sum of the magnitudes of C and S is
46,340 (k = 8), so the components of t are at most 23,171 forward and 11,585
inverse, and no result exceeds 23,171 in magnitude. The model raises an error
on any result outside 16 bits, and its test shows that a first pass without a
shift overflows.

Block floating point
~~~~~~~~~~~~~~~~~~~~

The first pass of a run always takes s = 2, which bounds any 16-bit input. We
chose a fixed shift because the maximum of the input is not known before it has
been read, and a read pass to find it would cost 512 cycles a run. The inverse
input from the cross-power unit is small, so it loses two bits of 16 there,
which is far below the noise of the later passes.

Each later pass takes its shift from the largest component magnitude M written
by the pass before it: s = 2 if M >= 2^14, s = 1 if M >= 2^13, else s = 0. The
shift bounds every component to 8,192 after the input shift. The run's
``exponent`` is the sum of its 12 shifts, at most 24 and at least 2.

Pipeline
~~~~~~~~

D = 10 cycles pass from a butterfly's read request to its write request. The
stages, counted from the cycle in which the read request leaves the engine's
request register:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - read request register (``tile_a_ren``, ``tile_a_addr``)
   * - 1
     - bank input register
   * - 2
     - SRAM read
   * - 3
     - ``DOUT`` register, read crossbar into the operand registers
   * - 4
     - input shift
   * - 5
     - pre-add, twiddle table lookup
   * - 6
     - multiply, partial products of the twiddle's low and high bytes
   * - 7
     - multiply, sum of the partial products and the rounding constant
   * - 8
     - post-add into the result registers
   * - 9
     - magnitude compare, write crossbar into the write request register
   * - 10
     - write request (``tile_b_wen``, ``tile_b_addr``, ``tile_b_wdata``) and
       track words

The write reaches the bank input register in cycle 11 and the SRAM at the end
of that cycle. The next pass's shift is taken from the magnitudes at cycle 9
of the last butterfly of a pass and is used at cycle 4 of the first butterfly
of the next pass. The issue counter therefore leaves 5 idle issue cycles
between passes, instead of draining the whole pipeline.

Issue loop
~~~~~~~~~~

A butterfly issued at cycle r reads the SRAM one edge after a write issued at
cycle w only if r > w. The engine therefore holds a butterfly back while any
point it reads is written by a butterfly still in the pipeline, up to and
including the one whose write request is in the same cycle. That is D
butterflies, and with 2B points per butterfly the check compares 4 B^2 D
pairs of 12-bit point indices (40 with one butterfly, 160 with two).

The check runs one cycle ahead. Two registers hold the next butterfly (head)
and the one after it (after). In every cycle the after butterfly's points are
compared with the head's points and with those at pipeline stages 0 to D - 2,
which are the butterflies that will be in flight when the after butterfly
issues. The result is registered in three ways:

- a hit vector with one bit per stage,
- the stall register, which holds the issue counter, the head and after
  registers and stage 0 of the pipeline,
- one stall register per bank group (T0 to T3, T4 and T5, T6 and T7), each
  set only when the stalled butterfly reads its group, which clears that
  group's read enables in the next request.

While a butterfly waits, its hit vector is shifted by one stage each cycle
instead of being compared again, and the stall ends in the first cycle in
which no hit is left. A butterfly that reads a point of a butterfly issued at
cycle r0 is therefore issued at cycle r0 + D + 1, one cycle after that write
request, and the stall costs no cycle beyond the hazard.

In a run the check never fires. Within a pass no two butterflies share a
point, and at a pass boundary the last butterflies of a pass work on line 63
while the first ones of the next pass work on line 0, or at the switch to
columns on column 0. ``transform.schedule()`` issues every
group of both directions with the check and counts no stall, and the unit
testbench measures the same cycle counts. The hand-over rule of the frame
sequence (a start at least four cycles after the previous unit's done, which
comes after that unit's last write request) lets every write of another unit
reach its SRAM before the engine's first read. The check sees only the
engine's own writes, so the plan's allowance for hazard stalls after a start
(64 cycles) is not needed.

The pass order and the gap keep the two accesses of a point far apart.
Between two passes on one axis, the butterfly that reads a point again is
issued at least 2,037 cycles after the one that wrote it (1,021 with two
butterflies). The closest pair is at the switch to columns. Point (0, 63) is
written by the first butterfly of row 63 in the last row pass and read by
butterfly 31 of column 0 in the first column pass, 32 + 5 + 31 = 68 issue
cycles later (36 with two butterflies). The check fires only for two
butterflies issued at most D cycles apart, so the engine never stalls. For
one butterfly this is proved from reset with ``start``, ``inverse`` and
``rst_n`` free in every cycle. The check in ``tests/formal/transform/``
(``make -f tests/formal/transform/hazard.mk``) shows by 1-induction that no
bit of the hazard unit's compare vector ever rises and that the stall
register never sets. A copy whose stage bit 4 pass runs backwards fails the
compare assertion, with a read issued 6 cycles after the write.

Cycle count and latency
~~~~~~~~~~~~~~~~~~~~~~~

``start`` is taken in a cycle in which the engine is not busy. The first read
request leaves 4 cycles later, and ``done`` is high for one cycle 11 cycles
after the last read request, when the last write request has left the engine.
A run takes 12 x 2,048 / B issue cycles, 11 x 5 idle cycles between passes and
these 14 cycles.

.. list-table::
   :header-rows: 1

   * - ``BUTTERFLIES``
     - Cycles from start to done
     - Budget 12 x 2,048 / B + 12 x (D + 5)
   * - 1
     - 24,645
     - 24,756
   * - 2
     - 12,357
     - 12,468

The frame's latency budget lines for the transforms become, with one
butterfly, 2 x 24,645 = 49,290 cycles in place of the 49,600 of the forward,
inverse, drain and hazard stall lines. With the other lines unchanged the
total is 51,824 cycles, a margin of 4,176 (7.5%) to the 56,000-cycle limit.
With two butterflies the transforms take 24,714 cycles and the total is
27,248.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction, width
     - Meaning
   * - ``clk``, ``rst_n``
     - in, 1
     - clock and asynchronous active-low reset
   * - ``start``
     - in, 1
     - one-cycle start, ignored while busy
   * - ``inverse``
     - in, 1
     - direction, sampled with ``start``
   * - ``done``
     - out, 1
     - one cycle after the last write request of the run
   * - ``exponent``
     - out, 5
     - block exponent, valid from ``done`` to the next ``start``
   * - ``tile_a_ren``, ``tile_a_addr``
     - out, 8 x 1, 8 x 9
     - port A read requests, address 0 where not read
   * - ``tile_a_rdata``
     - in, 8 x 32
     - port A read data
   * - ``tile_b_ren``
     - out, 8 x 1
     - always 0
   * - ``tile_b_wen``, ``tile_b_addr``, ``tile_b_wdata``
     - out, 8 x 1, 8 x 9, 8 x 32
     - port B write requests, address and data 0 where not written
   * - ``tile_b_mask``
     - out, 8 x 32
     - always all ones
   * - ``tile_b_rdata``
     - in, 8 x 32
     - not used
   * - ``track_valid``
     - out, 2B x 1
     - lane carries a word written by the last pass of an inverse run
   * - ``track_x``, ``track_y``
     - out, 2B x 6
     - position of the word, 0 where the lane is not valid
   * - ``track_data``
     - out, 2B x 32
     - the word as written, 0 where the lane is not valid

Every output comes from a register. Track lane 2i carries the first point of
butterfly i and lane 2i + 1 its second point, in the same cycle as their write
requests. Every flop resets to 0 on ``rst_n``, except that the input shift
resets to 2.

Verification
~~~~~~~~~~~~

``make -C tests/unit/transform`` runs the model test, the engine testbench and
the hazard testbench, and exits non-zero on any failure.

- The model test compares the model with a floating-point FFT in both
  directions, checks the bank map and the twiddle table in the RTL, and checks
  that the schedule has no stall and that a pass issued backwards stalls for
  exactly D cycles.
- The engine testbench has behavioural bank models of latency 3 that flag a
  read of a word whose write has not reached the SRAM, a read and a write of
  one word on one edge, and a word written without a read. Every case is
  compared bit for bit with the model, with the exponent and the cycle count
  from ``transform.schedule()``, and inverse runs check every track word once.
  The cases are random full-scale tiles in both directions, a small random
  tile, two impulses, a tone in each direction, and a forward run followed by
  an inverse run, for B = 1 and B = 2. A case with one expected word changed
  must fail.
- The hazard testbench drives ``cbs_transform_hazard`` from its own head,
  after and pipeline registers with random groups drawn from 16 x 2B points,
  so that most cycles hold a hazard. Every cycle the stall must equal a
  reference that compares the head with stages 0 to D - 1, and each group
  copy must equal the stall for the groups that the head reads. A run whose
  reference leaves out the last stage must fail.

The engine itself cannot be made to stall from its ports, because no order of
runs brings a read within D cycles of a write of the same point. The stall
path is covered by the hazard testbench alone.

Restructuring check
~~~~~~~~~~~~~~~~~~~

A restructured engine must give the same port trace as the version it replaces.
``tests/formal/transform/reference/`` holds the replaced version, copied from a
commit by ``tests/formal/transform/snapshot.py`` with the suffix ``_reference``
on every module name. ``make -C tests/formal/transform`` runs a bounded SBY
check of a miter that drives both copies from reset with free inputs and
compares every output port in every cycle, to a depth of 32 (eight cycles of
reset, the 14 cycles from a start to the first write request and ten more), for
both values of ``BUTTERFLIES``. The engine is smtbmc with Yices; on z3 the
one-butterfly check passes too, and the two-butterfly check reached step 27
in five hours (Crossbeam-STAB verification, "Not covered"). The first
multiplier stage of the reference copy is cut out, and the miter assumes its
partial products equal to those of the current copy while it asserts that their
operands match, so the multiply expressions themselves (the same text in both
copies) are not compared. A reference copy with the product rounding constant
changed from 16,384 to 16,383 must fail, and it fails at step 9.

Registers with several copies cannot be paired one to one with the reference,
which is why the check compares ports rather than registers as an earlier EQY
setup did.

