Smoother
--------

The smoother separates the weave of the film from intended camera moves. Per
axis it keeps the state of a critically damped second-order filter that
follows the measured position m, the running sum of the frame-to-frame
estimates. Once per frame it advances the filter by one TR-BDF2 step, and the
correction is m minus the smoothed position p. The integer part of the
correction goes to ``m_corr`` and the fraction to the warp. The reader and the
warp show frame position x + (m - p) at output x, so content that the
estimates place at m is shown at p and the weave is taken out.

Filter
~~~~~~

The filter has position p and velocity v and follows m as

   dp/dt = v + 2 w (m - p)

   dv/dt = w^2 (m - p)

with the natural frequency w in radians per frame. Its transfer function from
m to p is (2 w s + w^2) / (s + w)^2, with a double pole at -w, so it is
critically damped and cannot oscillate. We chose this form over a mass on a
spring (dv/dt = w^2 (m - p) - 2 w v) because the velocity state learns a pan.
A constant pan then passes through with a small constant correction, where the
spring form would hold the picture 2/w frames of motion behind the camera (16
frames at the default) and let it slide back when the pan stops. The price is
one overshoot of 13.6% after a step, with no ringing.

The unit keeps e = p - m and v instead of p and m. The filter only needs the
difference, which stays bounded in a long pan while m and p grow without
limit. The running sum is therefore never formed and cannot wrap. Within a
frame m is held at its new value, so with y = (e, v) the filter is dy/dt = A y
with

   A = [[-2 w, 1], [-w^2, 0]]

and a new estimate d first moves e to e - d.

TR-BDF2 step
~~~~~~~~~~~~

We take one step of "TR-BDF2", section "The algorithm", per frame, with h = 1
frame, gamma = 2 - sqrt(2) and c = gamma / 2. For the linear system the
trapezoidal stage to gamma h and the BDF2 stage to h both solve with the matrix
I - c h A, so its inverse

   M = (I - c A)^-1 = 1 / (1 + c w)^2 x [[1, c], [-c w^2, 1 + 2 c w]]

is a constant for a given w. The trapezoidal stage solves
(I - c A) y_gamma = (I + c A) y. Because I + c A = 2 I - (I - c A), its result
is

   y_gamma = 2 M y - y

The BDF2 stage solves (I - c A) y_new = a y_gamma - b y with the weights of the
reference, a = 1 / (gamma (2 - gamma)) = (sqrt(2) + 1) / 2 and
b = (1 - gamma)^2 / (gamma (2 - gamma)) = (sqrt(2) - 1) / 2, so

   y_new = M (a y_gamma - b y)

The step needs the four entries of M, a and -b, and no other constant.

Coefficient registers
~~~~~~~~~~~~~~~~~~~~~

Each coefficient is 18-bit two's complement with 16 fraction bits (range
-2 to 2 - 2^-16) in bits 17:0 of its register. ``SMOOTH_COEF6`` and
``SMOOTH_COEF7`` are not used by the smoother. The reset values below are for
w = 1/8 radian per frame, a time constant of 8 frames, and
``python3 -m model.smoother`` prints them (``python3 -m model.smoother W`` for
another w).

.. list-table::
   :header-rows: 1

   * - Register
     - Coefficient
     - Exact value
     - Reset value
   * - ``SMOOTH_COEF0``
     - M00
     - 0.9306102
     - 0x0EE3C (60,988)
   * - ``SMOOTH_COEF1``
     - M01
     - 0.2725694
     - 0x045C7 (17,863)
   * - ``SMOOTH_COEF2``
     - M10
     - -0.0042589
     - 0x3FEE9 (-279)
   * - ``SMOOTH_COEF3``
     - M11
     - 0.9987526
     - 0x0FFAE (65,454)
   * - ``SMOOTH_COEF4``
     - a
     - 1.2071068
     - 0x13505 (79,109)
   * - ``SMOOTH_COEF5``
     - -b
     - -0.2071068
     - 0x3CAFB (-13,573)

Any w gives a critically damped filter through M alone, and a and -b are the
same for every w.

Default natural frequency
~~~~~~~~~~~~~~~~~~~~~~~~~

A time constant of 8 frames is a third of a second at 24 frames per second,
which is short against a deliberate pan or tilt and long against weave. With
it the step behaves as follows (exact arithmetic):

.. list-table::
   :header-rows: 1

   * - Input
     - Response
   * - step of the measured position
     - p reaches the new position after 8 frames, overshoots by 13.6% at
       frame 16, then settles without a second swing
   * - constant pan of V per frame
     - standing correction of 0.49 V, the half frame by which m jumps ahead
       of a continuous path
   * - weave with a period of 2, 4 or 8 frames
     - 12.5%, 17.6% or 32.0% of it stays in p
   * - movement with a period of 32 or 128 frames
     - passes with gain 0.95 or 1.10

The registers can hold the coefficients for w up to about 11 radians per
frame. Above w = 1 / (sqrt(2) - 1), about 2.4, the step's double root turns
negative and a step response alternates in sign, but the root is never
larger than 0.21 in size because TR-BDF2 is L-stable.

Arithmetic
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - ``estimate_x``, ``estimate_y``
     - 24-bit signed, 1/64 pixel
   * - e and v
     - 28-bit signed, 1/4,096 pixel (and per frame), range +-32,768 pixels
   * - coefficients
     - 18-bit signed, 16 fraction bits
   * - ``corr_x``, ``corr_y``
     - 16-bit signed pixels
   * - ``frac_x``, ``frac_y``
     - 6-bit unsigned, 1/64 pixel

The step of one axis, with sat() saturating to 28 bits and
r(x) = floor((x + 2^15) / 2^16):

#. e = sat(e - 64 d), with d = 0 for a frame without estimate
#. g0 = sat(2 r(M00 e + M01 v) - e), g1 = sat(2 r(M10 e + M11 v) - v)
#. q0 = sat(r(a g0 - b e)), q1 = sat(r(a g1 - b v))
#. e = sat(r(M00 q0 + M01 q1)), v = sat(r(M10 q0 + M11 q1))

Every product sum is rounded once, half up, and every result saturates, so
no state wraps. A settled filter can keep a rounding residue of up to
0.025 pixel, which shows as up to 2/64 pixel at the output. That bound comes
from a search in the model over steps of up to 3,000/64 pixel and pans of up
to 40 frames, and a single estimate of -11/64 pixel followed by still frames
reaches it.

The correction is -e = m - p, rounded half up to 1/64 pixel and saturated at
2^21 - 1 (32,767 + 63/64 pixels). It is split with floor, so ``corr_x`` is the
integer part rounded towards minus infinity and ``frac_x`` (0 to 63) is what
remains. A correction of -0.25 pixel is ``corr_x`` = -1 and ``frac_x`` = 48.

Frames without estimate
~~~~~~~~~~~~~~~~~~~~~~~

When ``no_estimate`` is 1 the measured position holds (d = 0) and the filter
still steps, so p moves towards m and the learnt velocity decays until the
rounding residue above is reached.
``corr_no_estimate`` repeats ``no_estimate`` with the correction.

Sequence
~~~~~~~~

One multiplier of 28 x 6 bits serves the whole step. A coefficient is applied
in four slices from the bottom, three unsigned 5-bit slices and a signed
3-bit one, and an accumulator adds the shifted slice products. The axes run
one after the other. Each axis takes one cycle for the estimate and three
pairs of product sums (the stage value g, the BDF2 right-hand side q and the
solve) of 19 cycles each, 16 issue cycles and the pipeline. The right-hand
side q goes to the stage registers and not to e and v, because the solve reads
all of q after its first result is written.

``corr_valid`` rises 117 cycles after ``start``. It is a one-cycle pulse, and
``done`` is the same signal. ``corr_x``, ``corr_y``, ``frac_x``, ``frac_y``
and ``corr_no_estimate`` change only with it. ``start`` is ignored while a step
runs. The six coefficients are taken at the edge that samples ``start`` and
held for the step, which reads them in slices over most of its cycles. A
register write or reset during the step therefore reaches the next step only.
``estimate_x``, ``estimate_y`` and ``no_estimate`` are read during the step
and must be stable from ``start`` to ``corr_valid``. The peak unit's outputs
hold between its pulses, which covers that.

In a trial run of the unit alone through clock-tree synthesis (slow corner,
8.51 ns, 2.0 ns budgets at the ports) the unit took 4,355 cells, 338 of them
flip-flops, and the worst setup slack was +1.26 ns. Slices of 5 bits keep the
multiplier at about 950 cells, against about 1,700 for slices of 9 bits, at the
cost of 48 more cycles.

Reset
~~~~~

``rst_n`` clears e, v and every other register asynchronously, so the first
step after reset starts from p = m at rest.

In the splice revision (section "Splice revision" of the specification) a
zeroed frame holds the multiplier's operand select at zero for the whole step,
so every product is zero and the step ends at rest with e = 0 and v = 0, that
is p = m.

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
     - one-cycle step start from the sequencer
   * - ``estimate_x``, ``estimate_y``
     - in
     - 24, 24
     - frame-to-frame shift from the peak unit, signed, 1/64 pixel
   * - ``no_estimate``
     - in
     - 1
     - the frame has no estimate
   * - ``coefficient``
     - in
     - 6 x 18
     - element n is bits 17:0 of ``SMOOTH_COEFn``, taken at ``start``
   * - ``done``, ``corr_valid``
     - out
     - 1, 1
     - one-cycle pulse when the correction is ready
   * - ``corr_x``, ``corr_y``
     - out
     - 16, 16
     - integer correction in pixels, signed
   * - ``frac_x``, ``frac_y``
     - out
     - 6, 6
     - fraction of the correction, 1/64 pixel
   * - ``corr_no_estimate``
     - out
     - 1
     - ``no_estimate`` of the frame

Unit testbench
~~~~~~~~~~~~~~

``tests/unit/smoother/run.sh`` runs sequences of steps from ``make_cases.py``
and compares every output of every step with ``model/smoother.py`` bit for
bit, at the pulse and again four cycles later after the inputs have been
scrambled. Each sequence starts after a reset. It also checks that the pulse
lasts one cycle and that no step takes more than 128 cycles. A second run with
one expected ``frac_x`` off by one LSB must fail, and the script exits
non-zero otherwise.

.. list-table::
   :header-rows: 1

   * - Sequence
     - Content
   * - constant pan
     - 10 pixels a frame in x, -3 in y, 40 frames
   * - step
     - a jump of 100 pixels in x and -50 in y, then 40 still frames
   * - no-estimate frames
     - a pan with every third frame marked, with random estimates on those
       frames that must be ignored
   * - weave
     - random estimates of up to 4.7 pixels, 40 frames
   * - time constant 4 frames
     - weave with the coefficients for w = 1/4 and some frames without
       estimate
   * - largest estimates
     - the extreme 24-bit estimates in one direction and alternating, which
       saturate the state
   * - random coefficients
     - two sets of random 18-bit coefficients with random estimates, which
       saturate intermediate results
