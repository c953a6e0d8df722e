STRIP_PIXELS = 512
STRIP_STEP = 509
PIXEL_MAX = 65535
ONE = 1 << 19


def weights(fraction):
    """Exact cubic-convolution weights (a = -0.5) of taps -1, 0, 1 and 2 in units of 2^-19."""
    if not 0 <= fraction <= 63:
        raise ValueError("fraction out of range: %r" % fraction)
    f = fraction
    g = 64 - f
    return (-f * g * g, 3 * f ** 3 - 320 * f * f + ONE, 3 * g ** 3 - 320 * g * g + ONE, -f * f * g)


def filter_taps(values, tap_weights):
    total = sum(w * v for w, v in zip(tap_weights, values))
    return (total + ONE // 2) >> 19


def clamp(value):
    return min(max(value, 0), PIXEL_MAX)


def strip_count(line_width):
    return -(-line_width // STRIP_STEP)


def strip_width(strip, line_width):
    """Input pixels of a strip before padding to a whole beat."""
    return min(STRIP_PIXELS, line_width + 3 - STRIP_STEP * strip)


def plane_beats(plane, line_width, frame_start=False, pad=0):
    """Cut one plane into the s_warp beats that the frame-store reader sends.

    plane is a list of input lines of at least line_width + 3 pixels, and
    has H + 3 lines for H output lines. The result is a list of
    (tdata, tlast, tuser) tuples: tdata holds the left pixel in bits 15:0,
    tlast ends every strip line, tuser bit 0 marks the first beat when
    frame_start is set and bit 1 the first beat of every strip. An odd strip
    is padded with the pixel value pad.
    """
    beats = []
    for strip in range(strip_count(line_width)):
        left = STRIP_STEP * strip
        width = strip_width(strip, line_width)
        for row, line in enumerate(plane):
            pixels = list(line[left:left + width])
            if len(pixels) != width:
                raise ValueError("plane line %d is narrower than %d" % (row, line_width + 3))
            if width % 2:
                pixels.append(pad)
            for index in range(0, len(pixels), 2):
                user = 0
                if index == 0 and row == 0:
                    user = 2
                    if strip == 0 and frame_start:
                        user = 3
                last = index + 2 == len(pixels)
                beats.append((pixels[index] | pixels[index + 1] << 16, last, user))
    return beats


def frame_beats(planes, line_width, pad=0):
    """The s_warp beats of a whole frame, plane after plane."""
    beats = []
    for number, plane in enumerate(planes):
        beats += plane_beats(plane, line_width, frame_start=number == 0, pad=pad)
    return beats


def split_lines(beats):
    """Group beats into strip lines of (pixels, user of the first beat)."""
    lines = []
    pixels = []
    user = 0
    for data, last, beat_user in beats:
        if not pixels:
            user = beat_user
        pixels += [data & 0xFFFF, data >> 16 & 0xFFFF]
        if last:
            lines.append((pixels, user))
            pixels = []
    if pixels:
        raise ValueError("stream ends inside a line")
    return lines


def warp_frame(strips, frac_x, frac_y, line_width):
    """Warp one frame as the hardware does.

    strips is the list of s_warp beats of one frame, as plane_beats and
    frame_beats give them: (tdata, tlast, tuser) tuples in the order sent,
    the first one with tuser bit 0 set. Lines before it are dropped, as the
    hardware drops them after reset. line_width is WARP_WIDTH.

    The result is the list of m_warp beats (tdata, tlast, tuser): one pixel
    in tdata, tlast on the last pixel of every output strip line, tuser bit 0
    on the first pixel of the frame and bit 1 on the first pixel of every
    strip.
    """
    if not 1 <= line_width <= 8191:
        raise ValueError("line width out of range: %r" % line_width)
    coefs_x = weights(frac_x)
    coefs_y = weights(frac_y)
    output = []
    started = False
    left = 0
    window = []
    row = 0
    first_of_frame = False
    for pixels, user in split_lines(strips):
        if user & 1:
            if started:
                raise ValueError("second frame start in one frame")
            started = True
            first_of_frame = True
            left = 0
            row = 0
        elif not started:
            continue
        elif user & 2:
            left = 0 if left + STRIP_STEP >= line_width else left + STRIP_STEP
            row = 0
        window = (window + [pixels])[-4:]
        row += 1
        if row < 4:
            continue

        # vertical pass over every column, then horizontal
        width = len(pixels)
        column_values = [filter_taps([line[i] for line in window], coefs_y) for i in range(width)]
        count = min(width - 3, line_width - left)
        for x in range(count):
            value = clamp(filter_taps(column_values[x:x + 4], coefs_x))
            flags = 0
            if x == 0 and row == 4:
                flags = 2
                if first_of_frame:
                    flags = 3
                    first_of_frame = False
            output.append((value, x == count - 1, flags))
    return output


def warp_plane(plane, frac_x, frac_y, line_width):
    """Direct 2-D warp of a plane, as lines of line_width output pixels.

    This follows the filter definition without strips, and serves to check
    warp_frame.
    """
    coefs_x = weights(frac_x)
    coefs_y = weights(frac_y)
    result = []
    for y in range(len(plane) - 3):
        rows = plane[y:y + 4]
        column_values = [filter_taps([row[i] for row in rows], coefs_y) for i in range(line_width + 3)]
        result.append([clamp(filter_taps(column_values[x:x + 4], coefs_x)) for x in range(line_width)])
    return result


def strip_order(lines, line_width):
    """Rearrange full output lines into the strip order of m_warp."""
    pixels = []
    for strip in range(strip_count(line_width)):
        left = STRIP_STEP * strip
        for line in lines:
            pixels += line[left:min(left + STRIP_STEP, line_width)]
    return pixels
