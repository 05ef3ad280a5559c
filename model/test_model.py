#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_model.py  Unit tests of the reference model
# ---------------------------------------------------------------------------

import random
import sys
import traceback

import rtc_model as model


def identity_config(**changes):
    config = {"enable": 1, "refresh_90": 0, "out_delay": 64, "width": 64, "height": 16,
              "u0": 0, "v0": 0, "a": 0x04000, "b": 0, "c": 0, "d": 0x04000,
              "sched_base": 0, "sched_slope": 0,
              "state_base0": 0x0, "state_base1": 0x400000}
    config.update(changes)
    return config


def flat_tables():
    corners = ((0, 0), (0, 1), (1, 0), (1, 1))
    words = []
    for address in range(256):
        j = address & 0xF
        corner_values = [min(16 * (j + dj), 255) for _, dj in corners]
        words.append(bytes(corner_values * 4))
    return [words] * 3


# ---------------------------------------------------------------------------
# DPCM round trip
# ---------------------------------------------------------------------------

def test_encode_then_decode():
    generator = random.Random(7)
    for length in (8, 16, 32):
        blocks = [
            [generator.randrange(1 << 24) for _ in range(length)],
            [0x00FF00 if k % 2 else 0xFF00FF for k in range(length)],
            [0x102030] * length,
            [model.join_colours([min(255, 9 * k), 255 - 8 * k, (k * 37) & 0xFF])
             for k in range(length)],
        ]
        for _ in range(200):
            blocks.append([generator.randrange(1 << 24) for _ in range(length)])
        for pixels in blocks:
            data, rebuilt = model.encode_block(pixels, length)
            assert len(data) == length
            assert model.decode_block(data, length) == rebuilt


def test_unused_block_bits_are_zero():
    used = {8: 54, 16: 123, 32: 219}
    generator = random.Random(3)
    for length, width in used.items():
        for _ in range(50):
            pixels = [generator.randrange(1 << 24) for _ in range(length)]
            data, _ = model.encode_block(pixels, length)
            assert int.from_bytes(data, "little") >> width == 0


def test_flat_block_ripples_by_one():
    # No code stands for a zero step, so a flat block alternates by one
    for length in (8, 16, 32):
        data, rebuilt = model.encode_block([0x3C7A05] * length, length)
        assert rebuilt == [0x3C7A05 + (k % 2) * 0x010101 for k in range(length)]


# ---------------------------------------------------------------------------
# Identity warp with a flat table
# ---------------------------------------------------------------------------

def test_identity_warp_flat_table():
    generator = random.Random(11)
    tables = flat_tables()
    memory = {}
    for length in (8, 16, 32):
        config = identity_config(sched_base=77, sched_slope=900)
        width, height = config["width"], config["height"]
        for number, use_state in ((0, False), (1, True), (2, True)):
            targets = [[model.join_colours([generator.randrange(240) for _ in range(3)])
                        for _ in range(width)] for _ in range(height)]
            output = model.process_frame(config, targets, tables, memory, number,
                                     use_state, length)
            assert output == [pair for row in targets for pair in model.pack_pairs(row)]


def test_disabled_frame_passes_through():
    config = identity_config(enable=0)
    targets = [[(x * 0x010203 + y) & 0xFFFFFF for x in range(64)] for y in range(16)]
    memory = {}
    output = model.process_frame(config, targets, flat_tables(), memory, 0, True, 16)
    assert output == [pair for row in targets for pair in model.pack_pairs(row)]
    assert memory == {}


def test_enabled_frame_writes_every_state_byte():
    config = identity_config()
    targets = [[0x808080] * 64 for _ in range(16)]
    memory = {}
    model.process_frame(config, targets, flat_tables(), memory, 0, False, 16)
    assert sorted(memory) == list(range(0x400000, 0x400000 + 64 * 16))


# ---------------------------------------------------------------------------
# Hand-worked values
# ---------------------------------------------------------------------------

def test_position_and_neighbours():
    config = identity_config(u0=(-24576) & 0xFFFFFFF)
    assert model.sample_position(config, 3, 0) == (24576, 0)
    assert model.neighbours(config, 3, 5) == (1, 2, 8, 5, 6, 0)

    # Largest positive origin plus one step wraps to a negative position
    config = identity_config(u0=(1 << 27) - 1)
    u, _ = model.sample_position(config, 1, 0)
    assert u == -(1 << 27) + 0x3FFF
    assert model.neighbours(config, 1, 0)[:3] == (0, 0, 0)

    config = identity_config(u0=62 * 16384 + 5000)
    assert model.neighbours(config, 0, 0)[:3] == (62, 63, 4)
    assert model.neighbours(config, 1, 0)[:3] == (63, 63, 0)

    config = identity_config(a=(-16384) & 0xFFFFF, u0=63 * 16384)
    assert model.neighbours(config, 10, 0)[:3] == (53, 54, 0)


def test_base_row_and_window():
    config = identity_config(v0=5 * 16384 + 12288)
    assert model.base_row(config, 2) == 7
    assert model.window_rows(config, 2) == (4, 10)
    assert model.base_row(identity_config(v0=100 * 16384), 0) == 15
    assert model.window_rows(identity_config(), 1) == (0, 4)

    # Steep vertical slope clamps every pixel to R(y)
    config = identity_config(c=0x08000)
    assert model.base_row(config, 0) == 15
    assert model.window_rows(config, 0) == (12, 15)
    assert model.neighbours(config, 0, 0)[3:] == (12, 12, 0)
    assert model.neighbours(config, 7, 0)[3:] == (14, 15, 0)

    config = identity_config(v0=(-3 * 16384) & 0xFFFFFFF)
    assert model.base_row(config, 1) == 0
    assert model.neighbours(config, 0, 1)[3:] == (0, 0, 0)


def test_backlight_phase():
    config = identity_config(sched_base=200, sched_slope=300)
    assert model.backlight_phase(config, 0) == 200
    assert model.backlight_phase(config, 10) == 211
    assert model.backlight_phase(config, 50) == 2


def test_step_and_quantizer():
    assert [model.step_value(q, 3, 1) for q in range(2)] == [-8, 8]
    assert [model.step_value(q, 2, 2) for q in range(4)] == [-12, -4, 4, 12]
    assert model.choose_shift([10, 13, 20], 2) == 2
    assert model.choose_shift([10, 13, 20], 1) == 3
    assert model.choose_shift([0, 255], 1) == 7
    assert model.choose_shift([0, 255], 2) == 7
    assert model.choose_shift([0, 192], 2) == 6
    assert model.quantize(5, 1, 2) == 3
    assert model.quantize(-1, 1, 2) == 1
    assert model.quantize(-9, 1, 2) == 0
    assert model.quantize(0, 0, 1) == 1
    assert model.quantize(-1, 0, 1) == 0


def test_encoded_block_layout():
    blue = [100, 101, 103, 103, 102, 102, 102, 102]
    data, rebuilt = model.encode_block(blue, 8)

    # Blue takes shift 1, green and red shift 0 and alternate about zero
    blue_codes = [1, 1, 0, 1, 0, 1, 0]
    other_codes = [1, 0, 1, 0, 1, 0, 1]
    expected = 100 | (1 << 24)
    for k in range(1, 8):
        expected |= blue_codes[k - 1] << (33 + 3 * (k - 1))
        expected |= other_codes[k - 1] << (34 + 3 * (k - 1))
        expected |= other_codes[k - 1] << (35 + 3 * (k - 1))
    assert int.from_bytes(data, "little") == expected

    blue_rebuilt = [100, 102, 104, 102, 104, 102, 104, 102]
    other_rebuilt = [0, 1, 0, 1, 0, 1, 0, 1]
    assert rebuilt == [blue_rebuilt[k] | other_rebuilt[k] * 0x010100 for k in range(8)]


def test_blends():
    assert model.blend_state(100, 200, 0, 50, 4, 8) == 69
    assert model.blend_state(7, 9, 11, 13, 0, 0) == 7
    assert model.table_address(0x23, 0x58) == 0x25

    word = bytes([10, 20, 30, 40, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0])
    assert model.interpolate(word, model.DRIVE, 0, 0x23, 0x58) == 19
    assert model.interpolate(word, model.DRIVE, 0, 0x20, 0x50) == 10

    assert model.blend_phase(100, 200, 64) == 125
    assert model.blend_phase(100, 200, 0) == 100
    assert model.blend_phase(100, 200, 255) == 200


def test_composition_rule():
    assert model.compose((3, 0, 255), (-5, 0, 255)) == (-2, 0, 250)
    assert model.compose((256, 0, 255), (256, 0, 255)) == (256, 255, 255)
    assert model.step_function(3, 7, 2) == (256, 0, 255)
    assert model.step_function(0, 7, 2) == (-256, 0, 255)
    for x in range(256):
        first = model.apply_clamped_add((3, 0, 255), x)
        joined = model.compose((3, 0, 255), (-5, 0, 255))
        assert model.apply_clamped_add(joined, x) == model.apply_clamped_add((-5, 0, 255), first)


def test_state_bases_ping_pong():
    config = identity_config(state_base0=0x1000, state_base1=0x20008)
    assert model.state_bases(config, 0) == (0x1000, 0x20000)
    assert model.state_bases(config, 1) == (0x20000, 0x1000)


# ---------------------------------------------------------------------------
# Runner
# ---------------------------------------------------------------------------

def main():
    tests = [(name, value) for name, value in globals().items()
             if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} of {len(tests)} model tests passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
