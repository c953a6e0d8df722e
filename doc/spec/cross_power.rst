Cross-power
-----------

The cross-power unit runs once a frame, between the forward and the inverse
transform. It reads every bin of the transformed tile together with its
mirror bin, separates the perforation and picture spectra, reduces both to
unit phase and multiplies them by the conjugates of the previous frame's
phases. The packed product is written back in place for the inverse, and the
new phases replace the stored ones. One bin pair (a slot) is handled every
cycle, so a pass of 2,048 slots takes 2,075 cycles from ``start`` to ``done``.

The unit is ``cbs_cross_power`` with two ``cbs_cordic`` instances (one per
surface) and two ``cbs_cross_power_multiply`` instances.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock, asynchronous reset (active low)
   * - ``start``
     - in
     - 1
     - one-cycle start pulse from the sequencer, ignored during a pass
   * - ``have_previous``
     - in
     - 1
     - sampled with ``start``, 0 when the phase banks hold no previous frame
   * - ``done``
     - out
     - 1
     - one-cycle pulse after the last tile write request has left the unit
   * - ``tile_a_ren``, ``tile_a_addr``
     - out
     - 8, 8 x 9
     - port A read requests of the eight tile banks
   * - ``tile_a_rdata``
     - in
     - 8 x 32
     - port A read data
   * - ``tile_b_ren``, ``tile_b_wen``, ``tile_b_addr``
     - out
     - 8, 8, 8 x 9
     - port B read or write requests
   * - ``tile_b_wdata``, ``tile_b_mask``
     - out
     - 8 x 32, 8 x 32
     - port B write data, mask tied to all ones
   * - ``tile_b_rdata``
     - in
     - 8 x 32
     - port B read data
   * - ``phase_en``, ``phase_we``, ``phase_addr``
     - out
     - 3, 3, 3 x 9
     - phase bank requests, the same for all three banks
   * - ``phase_wdata``, ``phase_mask``
     - out
     - 3 x 64, 3 x 64
     - phase bank write data, mask tied to all ones
   * - ``phase_rdata``
     - in
     - 3 x 64
     - phase bank read data

Array ports are packed with bank 0 in the lowest bits. All requests leave the
unit from registers. Read data is used ``TILE_READ_LATENCY`` (3) cycles after
the request, as the tile bank interface defines.

Slot order
~~~~~~~~~~

Slot s (0 to 2,047) has u = s[5:0] and v = s[10:6]. For v from 1 to 31 the
slot covers bin k = (u, v) and its mirror -k = (-u mod 64, 64 - v). The slots
with v = 0 cover bin rows 0 and 32 instead. There k = (s[4:0], 32 s[5]) and
-k = (-s[4:0] mod 64, 32 s[5]). Two of them hold the self-conjugate bins,
which have no separate mirror, so slot 0 pairs (0, 0) with (32, 0) and slot 32
pairs (0, 32) with (32, 32). Every one of the 4,096 bins is read and written
exactly once in a pass.

Bin (u, v) lies at storage position (rev6(u), rev6(v)) after the forward
transform, and its bank and address follow from the tile bank map.

Arithmetic
~~~~~~~~~~

A tile word Z holds a 16-bit real and a 16-bit imaginary part. For the pair
Z(k), Z(-k) of a slot we form the two spectra at twice their value, which is
exact in 17 bits and leaves the phase unchanged:

- perforation X' = (Re Z(k) + Re Z(-k)) + j (Im Z(k) - Im Z(-k)) = 2 X(k)
- picture Y' = (Im Z(k) + Im Z(-k)) + j (Re Z(-k) - Re Z(k)) = 2 Y(k)

Each is reduced to a unit phase of 12-bit real and imaginary parts by the
CORDIC described below. With a the new phase and b the stored phase of the same
surface, the product is

   C = (a conj(b) + 64) >> 7

per part, 15 bits wide. C1 comes from the perforation surface and C2 from the
picture surface. The tile words written back are

- P(k) = (Re C1 - Im C2) + j (Im C1 + Re C2)
- P(-k) = (Re C1 + Im C2) + j (Re C2 - Im C1)

so that after the inverse the real part is the perforation surface and the
imaginary part the picture surface.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits (real + imaginary)
     - Scale
   * - Z, tile word in
     - 16 + 16
     - transform output
   * - X', Y'
     - 17 + 17
     - twice the spectrum
   * - unit phase
     - 12 + 12
     - 1.0 = 1,024
   * - C1, C2
     - 15 + 15
     - 1.0 = 8,192
   * - P, tile word out
     - 16 + 16
     - 1.0 = 8,192

Special cases:

- A zero spectrum (X' = 0 or Y' = 0) has the phase 0 + j0. Its C is then zero
  in this frame and, since the zero phase is stored, in the next frame too.
- The two self-conjugate slots (0 and 32) store the phase 0 for both
  surfaces and write zero to all four self-conjugate bins.
- With ``have_previous`` at 0 the C registers are cleared, so every tile word
  is written as zero. The phase banks are not read, and the new phases are
  stored as usual.

Unit phase
~~~~~~~~~~

The CORDIC turns the vector (x, y) onto the positive real axis and turns a
shadow vector (c, s) the opposite way at every step. The shadow vector then
ends at the input's angle with unit length, and no angle accumulator or
second rotation is needed.

#. Pre-rotation. If Re < 0 the vector is negated and a negate flag is kept.
   A zero input, or a self-conjugate slot, sets a zero flag.
#. Twelve steps, i = 0 to 11. If y >= 0 then x += y >> i, y -= x >> i,
   c -= s >> i and s += c >> i. Otherwise every sign is reversed. Shifts are
   arithmetic (rounding down), and all four updates use the values from
   before the step.
#. The shadow vector starts at (9949, 0), which is 2^14 divided by the
   CORDIC gain 1.64676 of twelve steps. Its first six steps depend only on
   the first six turn directions, so they are computed as one function of
   those six bits (a 64-entry table after synthesis) and not stage by stage.
   The integers are the same.
#. Output. Each part is (c + 8) >> 4, or (-c + 8) >> 4 with the negate flag,
   and 0 with the zero flag.

x is kept in 19 bits and c and s in 16 bits. After step i (i >= 1) y is kept
in 19 - i bits. This holds because x <= 92,682 x 1.64676 = 152,630 < 2^18
and the angle left after step i is below the sum of atan(2^-j) for j > i,
which is less than 2^-i. The output parts stay within +-1,025, so C stays
below 8,208 and P below 16,416.

The model's tests find an angle error below 3.5 mrad where the magnitude of
X' is 1,000 or more, growing as about 3 rad divided by the magnitude below
that, and a length of 1,024 +- 3.

Schedule
~~~~~~~~

The pass counter is 0 in the cycle after ``start``. In counter cycle n the
unit decides the read requests of slot n and the write requests of slot
n - 24, and the banks see them in cycle n + 1. Each row below gives the
counter cycle in which a step of slot s is registered.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - s
     - tile read requests, port A and, for a shared pair, port B
   * - s + 4
     - read data selected from the returning banks
   * - s + 5
     - X' and Y'
   * - s + 6
     - pre-rotation
   * - s + 7 to s + 18
     - CORDIC steps 0 to 11
   * - s + 19
     - rounded phases
   * - s + 20
     - phases stored in lane s mod 4 of the collect register
   * - s + 22
     - partial products of a conj(b)
   * - s + 23
     - C1 and C2
   * - s + 24
     - P(k) and P(-k) to port B requests or to the hold register

The phase banks hold slot s at address s >> 2, lane s mod 4, each lane packed
as {Im Y, Re Y, Im X, Re X} in 48 bits, with lane 0 in the lowest bits of the
192-bit word and bank 0 holding bits 63:0. Address a is requested for a read
in counter cycle 4a + 17 and for a write in cycle 4a + 23. Counted from the
read, the write comes 6 cycles later, as the design review (R5) requires.

.. list-table::
   :header-rows: 1

   * - Counter cycle
     - Phase bank step for address a
   * - 4a + 17
     - read request (only with ``have_previous``)
   * - 4a + 21
     - read data registered in the previous buffer
   * - 4a + 22 to 4a + 25
     - lanes 0 to 3 used by the multipliers
   * - 4a + 23
     - write request, data from the collect register

Read requests always fall on counter cycles with n mod 4 = 1 and write
requests on n mod 4 = 3, so the single port is never asked for both. A write
at 4a + 21 (four cycles after the read) would meet the read of address a + 1.
Each address is read once and only then written, and no address is read
after its write.

The collect register is the phase write data. Lane j of address a is loaded
in cycle 4a + j + 20 and holds until 4a + j + 24, so the whole word is stable
in the cycle of the write, and each lane is still there when the multiplier
takes it two cycles after loading.

Shared banks and the hold register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Z(k) and Z(-k) lie in the same tile bank exactly when v is not 0, u is not 0
or 32, and u and v have the same number of trailing zeros. This is the case
for 682 slots. The reason is that u XOR -u has ones exactly above the lowest
set bit of u. After bit reversal and the bank map's XOR of the two halves,
the bank difference of the pair is g(u) XOR g(v), where g is 4, 6, 7, 3 or 1
for 0 to 4 trailing zeros. These five values differ, so the difference is 0
only for equal counts.

For such a slot we read Z(k) on port A and Z(-k) on port B of that bank.
Port B of each bank then serves, in this order of priority:

#. the port B read of the slot being issued,
#. the write waiting in the hold register,
#. the new write of P(k),
#. the new write of P(-k).

A write that cannot go waits in the one-entry hold register. Banks, reads and
writes follow from the slot index alone, independent of the data and of
``have_previous``, so one replay of the schedule covers every pass. The
model's ``write_schedule()`` replays all cycles of a pass with this priority
and finds the following.

- At most one write waits at the end of any cycle.
- A waiting write never meets a port B read in the next cycle, so it always
  goes then, and the hold register needs no second entry.
- The hold register is in use in 752 cycles of the pass. Of these, 682 come
  from the two writes of a shared-bank slot and 70 from a new write that
  meets the held write or a port B read.
- The last write is decided in counter cycle 2,072.

The RTL asserts the first two points, and the unit testbench counts the same
752 cycles. Note that this holds for the write delay of 24 cycles only. With
25 the replay finds two writes waiting, and the assertion fires in the
testbench, so any change to the pipeline length needs a new replay.

No read can see a stale word. Each position is read once, by its own slot in
cycle s, and written only by the same slot, no earlier than cycle s + 24 (both as decided). For
the same reason port A never reads an address that port B writes in the same
cycle, and port B never reads and writes in one cycle because the read takes
the port first.

Control and reset
~~~~~~~~~~~~~~~~~

A ``start`` is taken only while the unit is idle. ``done`` is high in counter
cycle 2,074, one cycle after the last write request (cycle 2,073) has left the
unit. The pass therefore takes 2,075 cycles, within the 2,150 of the latency
budget, and the last phase write is presented in cycle 2,068.

``rst_n`` clears the pass state, the hold register's valid bit, ``done`` and
every request enable, so the banks see no request while the unit is in reset.
The datapath registers have no reset. A reset in the middle of a pass leaves
the tile and the phase banks partly rewritten, so the pass after it must run
with ``have_previous`` at 0, which the sequencer does after every reset.

In the splice revision (section "Splice revision" of the specification) a
zeroed frame clears the product register of the picture surface
(``u_picture_product``) for the whole pass, so C2 = 0 in every slot.
The register's synchronous clear then takes ``!have_previous`` OR
``frame_splice_zero``, latched at the pass start, where the base revision
drives it with ``!have_previous`` alone. The patched model's
``cross_power(tile, previous, splice_zero=True)`` gives the expected tile.

Verification
~~~~~~~~~~~~

The unit testbench (``tests/unit/cross_power``, ``make all``) runs the model
tests and then the RTL in Verilator against vectors from the model. The
testbench holds behavioural tile and phase banks with the wrappers' latency,
whose macro output is random in any cycle without a read. Every pass is
checked bit for bit in both bank sets, and the testbench also checks that
each tile position is read once and written once, that no read follows the
write of its word, that port B never reads and writes together, that each
phase address is read before it is written, that there are 682 port B reads,
that the pass takes 2,075 cycles, and that no request or ``done`` appears in
reset or after ``done``.

.. list-table::
   :header-rows: 1

   * - Run
     - Passes (``have_previous``)
     - Covers
   * - ``random``
     - 0, 1, 1 on random spectra
     - two consecutive frames against the model (R5), shared-bank pairs
   * - ``edges``
     - 0, 1, 0
     - zero spectra (X' = 0, Y' = 0, both), full-scale and one-bit words,
       ``have_previous`` 0 after a frame
   * - ``reset``
     - 0, reset 700 cycles into the second, 0 started right after the
       reset, 1
     - reset in mid-pass, a start in the first cycle after reset
   * - ``broken``
     - 0, 1 with one expected bit flipped
     - must fail, and the make target fails if it passes

Size
~~~~

A trial synthesis of the unit alone (``make size``: Yosys with ABC buffering
and sizing on the slow library, no placement) gives the figures below. The
stage paths of the CORDIC and the multiplier leave more than 2.5 ns of slack
at 8.51 ns before wires.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Flip-flops
   * - ``cbs_cordic``, each of two
     - 4,291
     - 648
   * - ``cbs_cross_power_multiply``, each of two
     - 3,775
     - 166
   * - whole unit
     - 20,854
     - 2,654

The cell area is about 0.33 mm2, far more than this unit's share of the first
plan's 32,000 cells, and the elbow of the floorplan was sized to hold it
(specification, "Planned size" and "Floorplan"). Most of it is the two twelve-step CORDIC pipelines and the two complex
products (four 12 x 12 multipliers each) that one slot per cycle needs.
