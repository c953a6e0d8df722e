"""Frame-level model of Crossbeam-STAB: the unit models chained as the sequencer runs them."""

from . import capture, cross_power, peak, smoother, transform, warp

# Read-write registers that the model reads, with their reset values
REGISTER_RESET = {
    "CTRL": 0,
    "PERF_ORIGIN": 0,
    "PERF_BOX": 0x0101,
    "PIC_ORIGIN": 0,
    "PIC_BOX": 0x0101,
    "PEAK_THRESHOLD": peak.THRESHOLD_RESET,
    "WARP_WIDTH": 0x1000,
}
for _index, _value in enumerate(smoother.RESET_COEFFICIENTS):
    REGISTER_RESET["SMOOTH_COEF%d" % _index] = _value & ((1 << smoother.COEFFICIENT_WIDTH) - 1)

STATUS_NO_ESTIMATE = 0x2
STATUS_SPLICE = 0x4
STATUS_HAVE_PREVIOUS = 0x8


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def region_config(registers):
    """Capture and peak settings from the region registers."""
    config = {}
    for name, prefix in (("perf", "PERF"), ("pic", "PIC")):
        origin = registers[prefix + "_ORIGIN"]
        box = registers[prefix + "_BOX"]
        config[name + "_x"] = origin & 0x1FFF
        config[name + "_y"] = origin >> 16 & 0x1FFF
        config[name + "_width"] = box & 0x7F
        config[name + "_height"] = box >> 8 & 0x7F
    return config


class Engine:
    """The block seen from its ports, one accepted frame at a time.

    Resets and CTRL.ENABLE act between frames, as the interface document
    states their effect on the next frame.
    """

    def __init__(self):
        self.registers = dict(REGISTER_RESET)
        self.phases = None
        self.have_previous = False
        self.smoother = smoother.Smoother()
        self.frac = (0, 0)

    # RESETS AND ENABLE

    def core_reset(self):
        """rst_n: the engine forgets every frame."""
        self.have_previous = False
        self.smoother.reset()
        self.frac = (0, 0)

    def register_reset(self):
        """axil_rst_n: settings return to reset, CTRL.ENABLE falls."""
        self.registers = dict(REGISTER_RESET)
        self.have_previous = False

    def write(self, name, value):
        self.registers[name] = value
        if name == "CTRL" and not value & 1:
            self.have_previous = False

    # ONE FRAME

    def frame(self, lines, splice=False, settings_reset=False, reset_after_steps=False):
        """Run one accepted frame and return what the ports and registers show.

        settings_reset models a register reset in the middle of the frame:
        the regions were latched at the frame start, the units after it see
        the reset settings and CTRL.ENABLE is 0 when the cross-power pass
        ends. With reset_after_steps the reset comes after the smoother step
        took its coefficients, so the peak and smoother steps still use the
        settings from before it.
        """
        config = region_config(self.registers)
        have_previous = self.have_previous
        captured = capture.capture(lines, config)

        forward_tile, forward_exponent = transform.forward(captured["tile"])
        product, phases = cross_power.cross_power(forward_tile, self.phases if have_previous else None)
        self.phases = phases
        inverse_tile, inverse_exponent = transform.inverse(product)

        later = REGISTER_RESET if settings_reset and not reset_after_steps else self.registers
        peak_config = {
            "perf_box_width": capture.box_size(config["perf_width"]),
            "perf_box_height": capture.box_size(config["perf_height"]),
            "pic_box_width": capture.box_size(config["pic_width"]),
            "pic_box_height": capture.box_size(config["pic_height"]),
            "peak_threshold": later["PEAK_THRESHOLD"],
            "have_previous": have_previous,
        }
        estimate = peak.estimate(inverse_tile, inverse_exponent, peak_config)
        self.smoother.coefficients = [
            signed(later["SMOOTH_COEF%d" % index], smoother.COEFFICIENT_WIDTH)
            for index in range(len(smoother.RESET_COEFFICIENTS))
        ]
        correction = self.smoother.step(estimate)

        enabled = not settings_reset and self.registers["CTRL"] & 1
        self.have_previous = bool(enabled)
        self.frac = (correction["frac_x"], correction["frac_y"])

        status = STATUS_HAVE_PREVIOUS if enabled else 0
        if correction["no_estimate"]:
            status |= STATUS_NO_ESTIMATE
        if splice:
            status |= STATUS_SPLICE

        line, pixel = captured["final_pixel"]
        heights = [height & 0xFFFF for height in estimate["heights"]]
        return {
            "last_index": sum(len(lines[number]) for number in range(line)) + pixel,
            "corr_data": (correction["corr_y"] & 0xFFFF) << 16 | correction["corr_x"] & 0xFFFF,
            "corr_user": int(splice) << 1 | int(correction["no_estimate"]),
            "frac": correction["frac_y"] << 8 | correction["frac_x"],
            "estimate_x": estimate["estimate_x"] & 0xFFFFFFFF,
            "estimate_y": estimate["estimate_y"] & 0xFFFFFFFF,
            "exponent": inverse_exponent << 8 | forward_exponent,
            "peak_height": heights[1] << 16 | heights[0],
            "status": status,
            "estimate": estimate,
            "correction": correction,
        }

    # WARP

    def warp(self, beats):
        """m_warp beats for the s_warp beats of one frame, with the latest fraction."""
        return warp_frame(beats, self.frac[0], self.frac[1], self.registers["WARP_WIDTH"] & 0x1FFF)


def warp_frame(beats, frac_x, frac_y, width):
    """m_warp beats of one warp frame at a WARP_WIDTH value.

    A width of 0 gives no output at all, as the interface document states;
    the unit model covers widths of 1 and more.
    """
    if width == 0:
        return []
    return warp.warp_frame(beats, frac_x, frac_y, width)
