"""Bit-true model of the path smoother (cbs_smoother) and its coefficients.

Run as ``python3 -m model.smoother`` to print the coefficient registers for
the default natural frequency, or ``python3 -m model.smoother 0.25`` for
another one (radians per frame).
"""

import cmath
import math
import sys

ESTIMATE_WIDTH = 24
STATE_WIDTH = 28
STATE_FRACTION = 6                  # state LSB is 1/4096 pixel
COEFFICIENT_WIDTH = 18
COEFFICIENT_FRACTION = 16
CORRECTION_WIDTH = 16
FRACTION_BITS = 6
DEFAULT_OMEGA = 1 / 8               # radians per frame, time constant 8 frames
COEFFICIENT_LEAD = 118              # a coefficient write at X - 118 or earlier reaches the step ending at X

GAMMA = 2 - math.sqrt(2)


def saturate(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return max(low, min(high, value))


def wrap(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# COEFFICIENT DERIVATION

def stage_constants(omega):
    """M = (I - (gamma h / 2) A)^-1 and the BDF2 weights a and b, h = 1 frame.

    The filter in error form, e = p - m and v, has A = [[-2w, 1], [-w^2, 0]].
    """
    c = GAMMA / 2
    a = 1 / (GAMMA * (2 - GAMMA))
    b = (1 - GAMMA) ** 2 / (GAMMA * (2 - GAMMA))
    system = [[1 + 2 * c * omega, -c], [c * omega * omega, 1]]
    determinant = system[0][0] * system[1][1] - system[0][1] * system[1][0]
    inverse = [
        [system[1][1] / determinant, -system[0][1] / determinant],
        [-system[1][0] / determinant, system[0][0] / determinant],
    ]
    return inverse, a, b


def coefficients(omega=DEFAULT_OMEGA):
    """Register values SMOOTH_COEF0 to SMOOTH_COEF5 as signed integers."""
    inverse, a, b = stage_constants(omega)
    values = [inverse[0][0], inverse[0][1], inverse[1][0], inverse[1][1], a, -b]
    scale = 1 << COEFFICIENT_FRACTION
    registers = [round(value * scale) for value in values]
    for register in registers:
        if register != saturate(register, COEFFICIENT_WIDTH):
            raise ValueError("coefficient out of range for omega %g" % omega)
    return registers


RESET_COEFFICIENTS = coefficients()


# FIXED-POINT STEP

def product_sum(c1, x1, c2, x2):
    """Two products summed and rounded to the state LSB, before saturation."""
    return (c1 * x1 + c2 * x2 + (1 << (COEFFICIENT_FRACTION - 1))) >> COEFFICIENT_FRACTION


def correction_fields(error):
    """The correction m - p = -e, rounded half up to 1/64 pixel and split with floor."""
    rounded = (-error + (1 << (STATE_FRACTION - 1))) >> STATE_FRACTION
    rounded = min(rounded, (1 << (CORRECTION_WIDTH + FRACTION_BITS - 1)) - 1)
    return rounded >> FRACTION_BITS, rounded & ((1 << FRACTION_BITS) - 1)


class Smoother:
    def __init__(self, coefficients=RESET_COEFFICIENTS):
        self.coefficients = [wrap(value, COEFFICIENT_WIDTH) for value in coefficients]
        self.reset()

    def reset(self):
        self.error = [0, 0]
        self.velocity = [0, 0]

    def axis_step(self, axis, measured):
        m00, m01, m10, m11, a, minus_b = self.coefficients
        width = STATE_WIDTH
        e = saturate(self.error[axis] - (measured << STATE_FRACTION), width)
        v = self.velocity[axis]

        # Trapezoidal stage to gamma h
        e_gamma = saturate(2 * product_sum(m00, e, m01, v) - e, width)
        v_gamma = saturate(2 * product_sum(m10, e, m11, v) - v, width)

        # BDF2 stage to h
        e_right = saturate(product_sum(a, e_gamma, minus_b, e), width)
        v_right = saturate(product_sum(a, v_gamma, minus_b, v), width)
        self.error[axis] = saturate(product_sum(m00, e_right, m01, v_right), width)
        self.velocity[axis] = saturate(product_sum(m10, e_right, m11, v_right), width)

    def step(self, estimate):
        no_estimate = bool(estimate["no_estimate"])
        result = {"no_estimate": no_estimate}
        for axis, name in enumerate(("x", "y")):
            measured = 0 if no_estimate else wrap(estimate["estimate_" + name], ESTIMATE_WIDTH)
            self.axis_step(axis, measured)
            whole, fraction = correction_fields(self.error[axis])
            result["corr_" + name] = whole
            result["frac_" + name] = fraction
        return result


# RESPONSE OF THE EXACT STEP

def step_matrix(omega):
    inverse, a, b = stage_constants(omega)

    def apply(matrix, vector):
        return [matrix[0][0] * vector[0] + matrix[0][1] * vector[1],
                matrix[1][0] * vector[0] + matrix[1][1] * vector[1]]

    columns = []
    for unit in ([1, 0], [0, 1]):
        w = apply(inverse, unit)
        gamma_point = [2 * w[0] - unit[0], 2 * w[1] - unit[1]]
        right = [a * gamma_point[i] - b * unit[i] for i in range(2)]
        columns.append(apply(inverse, right))
    return [[columns[0][0], columns[1][0]], [columns[0][1], columns[1][1]]]


def residual_gain(omega, period):
    """Gain from measured to smoothed position for a sine of the given period."""
    phi = step_matrix(omega)
    z = cmath.exp(2j * math.pi / period)
    # e[n+1] = Phi (e[n] - [m[n+1] - m[n], 0]), p = m + e
    det = (z - phi[0][0]) * (z - phi[1][1]) - phi[0][1] * phi[1][0]
    error_over_measured = -(phi[0][0] * (z - phi[1][1]) + phi[0][1] * phi[1][0]) * (z - 1) / det
    return abs(1 + error_over_measured)


def main(arguments):
    omega = float(arguments[0]) if arguments else DEFAULT_OMEGA
    names = ("M00", "M01", "M10", "M11", "a", "-b")
    inverse, a, b = stage_constants(omega)
    exact = [inverse[0][0], inverse[0][1], inverse[1][0], inverse[1][1], a, -b]
    print("omega = %.6f rad per frame, time constant %.2f frames" % (omega, 1 / omega))
    print("register       symbol   exact        value    hex")
    for index, (name, value, register) in enumerate(zip(names, exact, coefficients(omega))):
        print("SMOOTH_COEF%d   %-6s %11.7f %8d    0x%05X" % (
            index, name, value, register, register & ((1 << COEFFICIENT_WIDTH) - 1)))
    for period in (2, 4, 8, 32, 128):
        print("period %3d frames: smoothed/measured %.3f" % (period, residual_gain(omega, period)))


if __name__ == "__main__":
    main(sys.argv[1:])
