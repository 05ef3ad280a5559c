# ---------------------------------------------------------------------------
# rtc_model.py  Bit-exact reference model of the compensator
# ---------------------------------------------------------------------------

POSITION_BITS = 28
STEP_BITS     = 20
FRACTION_BITS = 14
OFFSET_LIMIT  = 256
COLOURS       = 3


def clamp(value, low, high):
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def colour_of(pixel, colour):
    return (pixel >> (8 * colour)) & 0xFF


def join_colours(values):
    return values[0] | (values[1] << 8) | (values[2] << 16)


# ---------------------------------------------------------------------------
# Sampler
# ---------------------------------------------------------------------------

def sample_position(config, x, y):
    u = signed(config["u0"], POSITION_BITS) \
        + signed(config["a"], STEP_BITS) * x \
        + signed(config["b"], STEP_BITS) * y
    v = signed(config["v0"], POSITION_BITS) \
        + signed(config["c"], STEP_BITS) * x \
        + signed(config["d"], STEP_BITS) * y
    return signed(u, POSITION_BITS), signed(v, POSITION_BITS)


def base_row(config, y):
    vmid = signed(config["v0"], POSITION_BITS) \
        + signed(config["c"], STEP_BITS) * (config["width"] // 2) \
        + signed(config["d"], STEP_BITS) * y
    vmid = signed(vmid, POSITION_BITS)
    return clamp(vmid >> FRACTION_BITS, 0, config["height"] - 1)


def window_rows(config, y):
    base = base_row(config, y)
    return max(0, base - 3), min(config["height"] - 1, base + 3)


def neighbours(config, x, y):
    width = config["width"]
    low, high = window_rows(config, y)
    u, v = sample_position(config, x, y)
    xi = u >> FRACTION_BITS
    yi = v >> FRACTION_BITS

    if xi < 0:
        x0, x1, wx = 0, 0, 0
    elif xi >= width - 1:
        x0, x1, wx = width - 1, width - 1, 0
    else:
        x0, x1, wx = xi, xi + 1, (u >> 10) & 0xF

    if yi < low:
        y0, y1, wy = low, low, 0
    elif yi >= high:
        y0, y1, wy = high, high, 0
    else:
        y0, y1, wy = yi, yi + 1, (v >> 10) & 0xF

    return x0, x1, wx, y0, y1, wy


def blend_state(s00, s10, s01, s11, wx, wy):
    total = s00 * (16 - wx) * (16 - wy) + s10 * wx * (16 - wy) \
        + s01 * (16 - wx) * wy + s11 * wx * wy
    return (total + 128) >> 8


def backlight_phase(config, y):
    return (config["sched_base"] + ((y * config["sched_slope"]) >> 8)) % 256


# ---------------------------------------------------------------------------
# DPCM state blocks
# ---------------------------------------------------------------------------

def code_width(block_pixels):
    if block_pixels not in (8, 16, 32):
        raise ValueError(f"block length {block_pixels} is not 8, 16 or 32")
    return 1 if block_pixels == 8 else 2


def code_position(k, colour, code_bits):
    return 33 + code_bits * (3 * (k - 1) + colour)


def step_value(code, shift, code_bits):
    return (2 * code + 1 - (1 << code_bits)) << shift


def clamped_step(previous, code, shift, code_bits):
    return clamp(previous + step_value(code, shift, code_bits), 0, 255)


def choose_shift(values, code_bits):
    largest = max(abs(values[k] - values[k - 1]) for k in range(1, len(values)))
    for shift in range(8):
        if ((1 << code_bits) - 1) << shift >= largest:
            return shift
    return 7


def quantize(error, shift, code_bits):
    code = (error + ((1 << code_bits) << shift)) >> (shift + 1)
    return clamp(code, 0, (1 << code_bits) - 1)


def encode_block(pixels, block_pixels):
    code_bits = code_width(block_pixels)
    bits = 0
    rebuilt = [[0] * block_pixels for _ in range(COLOURS)]

    for colour in range(COLOURS):
        values = [colour_of(pixel, colour) for pixel in pixels]
        shift = choose_shift(values, code_bits)
        bits |= values[0] << (8 * colour)
        bits |= shift << (24 + 3 * colour)

        previous = values[0]
        rebuilt[colour][0] = previous
        for k in range(1, block_pixels):
            code = quantize(values[k] - previous, shift, code_bits)
            previous = clamped_step(previous, code, shift, code_bits)
            rebuilt[colour][k] = previous
            bits |= code << code_position(k, colour, code_bits)

    data = bits.to_bytes(block_pixels, "little")
    rebuilt_pixels = [join_colours([rebuilt[c][k] for c in range(COLOURS)])
                      for k in range(block_pixels)]
    return data, rebuilt_pixels


def decode_block(data, block_pixels):
    code_bits = code_width(block_pixels)
    bits = int.from_bytes(bytes(data), "little")
    decoded = [[0] * block_pixels for _ in range(COLOURS)]

    for colour in range(COLOURS):
        shift = (bits >> (24 + 3 * colour)) & 0x7
        previous = (bits >> (8 * colour)) & 0xFF
        decoded[colour][0] = previous
        for k in range(1, block_pixels):
            code = (bits >> code_position(k, colour, code_bits)) & ((1 << code_bits) - 1)
            previous = clamped_step(previous, code, shift, code_bits)
            decoded[colour][k] = previous

    return [join_colours([decoded[c][k] for c in range(COLOURS)])
            for k in range(block_pixels)]


# ---------------------------------------------------------------------------
# Composition of clamped adds
# ---------------------------------------------------------------------------

# A clamped add is held as (offset, low, high) and maps x to
# clamp(x + offset, low, high). The offset sum is formed at full width and
# only then saturated, because two held offsets of 256 give 512, which a
# 10-bit adder would wrap.

def saturate_offset(offset):
    return clamp(offset, -OFFSET_LIMIT, OFFSET_LIMIT)


def step_function(code, shift, code_bits):
    return saturate_offset(step_value(code, shift, code_bits)), 0, 255


def apply_clamped_add(function, x):
    offset, low, high = function
    return clamp(x + offset, low, high)


def compose(first, second):
    offset, low, high = first
    offset2, low2, high2 = second
    return (saturate_offset(offset + offset2),
            clamp(low + offset2, low2, high2),
            clamp(high + offset2, low2, high2))


# ---------------------------------------------------------------------------
# Tables and interpolation
# ---------------------------------------------------------------------------

DRIVE      = 0
NEXT_STATE = 1


def table_address(state, target):
    return ((state >> 4) << 4) | (target >> 4)


def interpolate(word, quantity, phase, state, target):
    ws = state & 0xF
    wt = target & 0xF
    first = 8 * phase + 4 * quantity
    c0, c1, c2, c3 = word[first:first + 4]
    total = c0 * (16 - ws) * (16 - wt) + c1 * (16 - ws) * wt \
        + c2 * ws * (16 - wt) + c3 * ws * wt
    return (total + 128) >> 8


def blend_phase(value0, value1, phase):
    return (value0 * (256 - phase) + value1 * phase + 128) >> 8


def compensate(word, state, target, phase):
    results = []
    for quantity in (DRIVE, NEXT_STATE):
        value0 = interpolate(word, quantity, 0, state, target)
        value1 = interpolate(word, quantity, 1, state, target)
        results.append(blend_phase(value0, value1, phase))
    return results[DRIVE], results[NEXT_STATE]


# ---------------------------------------------------------------------------
# State memory
# ---------------------------------------------------------------------------

def state_bases(config, frame_number):
    bases = (config["state_base0"] & 0xFFFFFFF0, config["state_base1"] & 0xFFFFFFF0)
    return bases[frame_number % 2], bases[(frame_number + 1) % 2]


def read_bytes(memory, address, count):
    missing = [a for a in range(address, address + count) if a not in memory]
    if missing:
        raise KeyError(f"state byte at 0x{missing[0]:08x} was never written")
    return bytes(memory[a] for a in range(address, address + count))


def write_bytes(memory, address, data):
    for index, value in enumerate(data):
        memory[address + index] = value


def decode_row(memory, address, width, block_pixels):
    row = []
    for start in range(0, width, block_pixels):
        row += decode_block(read_bytes(memory, address + start, block_pixels), block_pixels)
    return row


def encode_row(memory, address, next_states, block_pixels):
    for start in range(0, len(next_states), block_pixels):
        data, _ = encode_block(next_states[start:start + block_pixels], block_pixels)
        write_bytes(memory, address + start, data)


# ---------------------------------------------------------------------------
# Frame
# ---------------------------------------------------------------------------

def pack_pairs(row):
    return [row[x] | (row[x + 1] << 24) for x in range(0, len(row), 2)]


def check_frame_size(config, block_pixels):
    width, height = config["width"], config["height"]
    if width % 16 or width % block_pixels or not 16 <= width <= 2048:
        raise ValueError(f"width {width} is not a multiple of 16 and of {block_pixels}")
    if not 8 <= height <= 2048:
        raise ValueError(f"height {height} is outside 8 to 2048")


def sampled_state(rows, config, x, y):
    x0, x1, wx, y0, y1, wy = neighbours(config, x, y)
    values = []
    for colour in range(COLOURS):
        values.append(blend_state(colour_of(rows[y0][x0], colour),
                                  colour_of(rows[y0][x1], colour),
                                  colour_of(rows[y1][x0], colour),
                                  colour_of(rows[y1][x1], colour),
                                  wx, wy))
    return join_colours(values)


def process_frame(config, targets, tables, memory, frame_number, use_state, block_pixels):
    check_frame_size(config, block_pixels)
    width, height = config["width"], config["height"]
    output = []

    if not config["enable"]:
        for y in range(height):
            output += pack_pairs(targets[y])
        return output

    read_base, write_base = state_bases(config, frame_number)
    rows = None
    if use_state:
        rows = [decode_row(memory, read_base + r * width, width, block_pixels)
                for r in range(height)]

    for y in range(height):
        phase = backlight_phase(config, y)
        drives = []
        next_states = []

        for x in range(width):
            target = targets[y][x]
            state = sampled_state(rows, config, x, y) if use_state else target
            drive = [0] * COLOURS
            next_state = [0] * COLOURS
            for colour in range(COLOURS):
                s = colour_of(state, colour)
                t = colour_of(target, colour)
                word = tables[colour][table_address(s, t)]
                drive[colour], next_state[colour] = compensate(word, s, t, phase)
            drives.append(join_colours(drive))
            next_states.append(join_colours(next_state))

        output += pack_pairs(drives)
        encode_row(memory, write_base + y * width, next_states, block_pixels)

    return output
