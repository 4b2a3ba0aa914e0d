"""Unit tests of the reference model in model/."""

import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import timpani_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"
CASE_NAMES = ["basic", "rect", "wide", "workload", "motion", "saturation", "widthchange", "edge", "requantizers",
              "padsaturation", "bypass"]
CASE_NAMES += [name + "_a1" for name in CASE_NAMES]


def box_layer(planes, pad=model.pad_zero):
    kernel = np.ones((1, 1, 3, 3), dtype=np.int64)
    return model.layer(planes, kernel, [0], 0, pad=pad)[0][0]


def pad_replicate(planes):
    return np.pad(planes, ((0, 0), (1, 1), (1, 1)), mode="edge")


# Transform

def test_isqrt_edges():
    values = [0, 1, 2, 3, 4, 15, 16, 24, 25, 4094 * 4094, 4095 * 4095 - 1, 4095 * 4095, (1 << 24) - 1]
    roots = [0, 1, 1, 1, 2, 3, 4, 4, 5, 4094, 4094, 4095, 4095]
    assert model.isqrt(values).tolist() == roots


def test_transform_reset_values_give_isqrt_1024x():
    pixels = np.array([0, 1, 2, 100, 16383])
    assert model.transform(pixels, 0x4000, 0).tolist() == [0, 32, 45, 320, 4095]


def test_transform_clamps_both_ends():
    # 0xFFFF * 16383 >> 4 is far above 2^24 - 1, and a negative offset drives dark pixels below 0
    assert model.transform([16383], 0xFFFF, 0).tolist() == [4095]
    assert model.transform([10], 0x4000, -10241).tolist() == [0]
    assert model.transform_argument([10], 0x4000, -10241).tolist() == [-1]


def test_gat_offset_is_signed_26_bits():
    words = model.encode_registers(gat_offset=-1)
    assert (words["GAT_OFFSET_LO"], words["GAT_OFFSET_HI"]) == (0xFFFF, 0x3FF)
    assert model.decode_registers(words).gat_offset == -1
    assert model.decode_registers({"GAT_OFFSET_HI": 0x200}).gat_offset == -(1 << 25)
    assert model.decode_registers({"GAT_OFFSET_HI": 0xFDFF, "GAT_OFFSET_LO": 5}).gat_offset == (0x1FF << 16) + 5


# Requantizers

def test_network_input_edges():
    z = np.array([0, 99, 100, 107, 108, 100 + 255 * 8 + 7, 100 + 256 * 8])
    a1, saturated = model.network_input(z, 100, 3)
    assert a1.tolist() == [0, 0, 0, 0, 1, 255, 255]
    assert saturated.tolist() == [False] * 6 + [True]


def test_unsigned_requantizer_flags_only_the_top():
    value, saturated = model.requantize([-1000, -1, 0, 255 * 16 + 15, 256 * 16], 4)
    assert value.tolist() == [0, 0, 0, 255, 255]
    assert saturated.tolist() == [False, False, False, False, True]


def test_signed_requantizer_flags_both_ends():
    value, saturated = model.requantize([-129 * 4 + 3, -128 * 4, -1, 127 * 4 + 3, 128 * 4], 2, signed_output=True)
    assert value.tolist() == [-128, -128, -1, 127, 127]
    assert saturated.tolist() == [True, False, False, False, True]


def test_shift_rounds_toward_minus_infinity():
    assert model.requantize([-1, -4, -5], 2, signed_output=True)[0].tolist() == [-1, -1, -2]


# Layers

def test_layer_by_hand_3x3():
    a1 = np.arange(1, 10).reshape(1, 3, 3)
    assert box_layer(a1).tolist() == [[12, 21, 16], [27, 45, 33], [24, 39, 28]]


def test_tap_orientation():
    # Only tap t = 0 (dy = 0, dx = 0): the output takes the input one row up and one column left
    kernel = np.zeros((1, 1, 3, 3), dtype=np.int64)
    kernel[0, 0, 0, 0] = 2
    out = model.convolve3x3(np.arange(1, 10).reshape(1, 3, 3), kernel, [5])
    assert out[0].tolist() == [[5, 5, 5], [5, 7, 9], [5, 13, 15]]


def test_zero_padding_at_all_four_edges():
    ones = np.ones((1, 4, 5), dtype=np.int64)
    assert box_layer(ones).tolist() == [[4, 6, 6, 6, 4], [6, 9, 9, 9, 6], [6, 9, 9, 9, 6], [4, 6, 6, 6, 4]]
    assert model.window_sum(ones[0]).tolist() == box_layer(ones).tolist()


def test_hand_check_fails_on_replicate_padding():
    a1 = np.arange(1, 10).reshape(1, 3, 3)
    assert box_layer(a1, pad=pad_replicate).tolist() != [[12, 21, 16], [27, 45, 33], [24, 39, 28]]
    assert model.window_sum(np.ones((4, 5)), pad=pad_replicate).min() == 9


def test_product_order():
    layer2 = np.zeros((4, 4, 3, 3), dtype=np.int64)
    layer2[1, 3, 2, 0] = 7
    weights = model.pack_weights(np.zeros((4, 1, 3, 3)), layer2, np.zeros((1, 4, 3, 3)))
    assert np.flatnonzero(weights).tolist() == [36 + 36 * 1 + 9 * 3 + 3 * 2 + 0]
    weights = np.zeros(216, dtype=np.int64)
    weights[[9 * 2 + 4, 180 + 9 * 1 + 5]] = [3, -4]
    layer1, _, layer3 = model.split_weights(weights)
    assert layer1[2, 0, 1, 1] == 3 and layer3[0, 1, 1, 2] == -4


# Residual, motion and temporal filter

def test_residual_by_hand_and_clamps():
    z = np.array([100, 100, 10, 4090])
    n = np.array([-5, 5, 127, -128])
    assert model.residual(z, n, 2).tolist() == [120, 80, 0, 4095]


def test_motion_index_by_hand():
    y = np.zeros((3, 4), dtype=np.int64)
    y[1, 1] = 37
    # |e| = 37 >> 2 = 9 around (1, 1), and the corner cell (2, 3) sees none of it
    index = model.motion_index(y, np.zeros_like(y), 2)
    assert index.tolist() == [[9, 9, 9, 0], [9, 9, 9, 0], [9, 9, 9, 0]]
    assert model.motion_index(np.full((3, 3), 4095), np.zeros((3, 3)), 0).max() == 31


def test_a1_motion_index_by_hand():
    y = np.zeros((3, 4), dtype=np.int64)
    y[1, 1] = 13
    y[0, 3] = 40
    # centre terms 13 >> 2 = 3 and 40 >> 2 = 10: four times the first is 12, the second saturates
    index = model.motion_index(y, np.zeros_like(y), 2, a1_index=True)
    assert index.tolist() == [[3, 3, 13, 31], [3, 12, 13, 10], [3, 3, 3, 0]]
    assert model.motion_index(y, np.zeros_like(y), 2).tolist() == [[3, 3, 13, 10], [3, 3, 13, 10], [3, 3, 3, 0]]


def test_blend_by_hand():
    assert model.temporal_filter([100, 200, 50, 50], [200, 100, 49, 51], [128, 128, 1, 255]).tolist() == [
        150, 150, 49, 50]


def test_blend_stays_between_s_and_y():
    weights = np.arange(256).reshape(-1, 1)
    states = np.array([0, 0, 4095, 2000, 2000, 7])
    y = np.array([4095, 1, 0, 1999, 2001, 7])
    new = model.temporal_filter(states, y, weights)
    assert (new >= np.minimum(states, y)).all() and (new <= np.maximum(states, y)).all()
    assert (new[0] == states).all() and new[255].tolist() == [4079, 0, 15, 1999, 2000, 7]


def test_bypass_by_hand():
    states, y, weights = [100, 200, 50, 50], [200, 100, 49, 51], [128, 128, 1, 255]
    assert model.temporal_filter(states, y, weights, bypass=True).tolist() == y
    assert model.temporal_filter(states, y, weights).tolist() == [150, 150, 49, 50]


def test_bypassed_frame_is_y_whatever_the_states():
    rng = np.random.default_rng(11)
    registers = model.encode_registers(width=16, height=16, shifts=(3, 6, 5, 5), residual_shift=3, motion_shift=2,
                                       blend=[int(value) for value in rng.integers(0, 256, 32)],
                                       inv_bias=[int(value) for value in rng.integers(-128, 128, 16)])
    weights = rng.integers(-128, 128, 216)
    pixels = rng.integers(0, 16384, (16, 16))
    states = [rng.integers(0, 4096, (16, 16)) for _ in range(2)]
    parameters = model.decode_registers(registers)

    bypassed = [model.process_frame(registers, weights, pixels, state, bypass=True) for state in states]
    recursive = model.process_frame(registers, weights, pixels, states[0])
    for result in bypassed:
        assert (result.state == result.y).all()
        assert (result.display == model.inverse_transform(result.y, parameters.inv_gain, parameters.inv_offset,
                                                          parameters.inv_bias)).all()
    assert (bypassed[0].state == bypassed[1].state).all() and (bypassed[0].display == bypassed[1].display).all()

    # the motion index is still computed, and the recursion does not reach y
    assert (bypassed[0].index == recursive.index).all()
    assert (recursive.state != recursive.y).sum() > 128


# Inverse transform

def test_inverse_transform_by_hand():
    inv_bias = np.arange(16) - 8
    states = np.array([0, 1024, 4095])
    # 1024 * 1024^2 >> 20 = 1024 and bias entry 4, 1024 * 4095^2 >> 20 = 16376 and entry 15
    assert model.inverse_transform(states, 1024, 10, inv_bias).tolist() == [2, 1030, 16383]
    assert model.inverse_argument(states, 1024, 10, inv_bias).tolist() == [2, 1030, 16393]
    assert model.inverse_transform([5], 1024, -20, inv_bias).tolist() == [0]


# Registers and software view

def test_register_decoding():
    words = model.encode_registers(width=40, height=17, shifts=(3, 6, 5, 4), residual_shift=2, motion_shift=5,
                                   bias=[-1] * 9, inv_bias=[-128] + [0] * 15, inv_offset=-2)
    parameters = model.decode_registers(words)
    assert (parameters.input_shift, parameters.layer_shifts) == (3, (6, 5, 4))
    assert (parameters.residual_shift, parameters.motion_shift) == (2, 5)
    assert parameters.bias == (-1,) * 9 and parameters.inv_bias[0] == -128 and parameters.inv_offset == -2
    assert model.decode_registers({"WIDTH": 2048, "HEIGHT": 3}).width == 1024
    assert model.decode_registers({"HEIGHT": 3}).height == 16
    with pytest.raises(KeyError):
        model.decode_registers({"WEIGHT": 1})


def test_weight_address():
    assert model.weight_address(0, 27) == 0x800
    assert model.weight_address(26, 27) == 0x800 + 26
    assert model.weight_address(27, 27) == 0x820
    assert model.weight_address(215, 18) == 0x800 + 32 * 11 + 17
    assert model.weight_address(215, 32) == 0x800 + 32 * 6 + 23
    with pytest.raises(ValueError):
        model.weight_address(0, 17)


def test_spi_writes():
    assert model.spi_writes({}) == [(0x004, 1024), (0x005, 1024)]
    writes = model.spi_writes({"WIDTH": 40, "BLEND3": 9, "INV_OFFSET": -1, "GAT_GAIN": 0x4000})
    assert writes == [(0x004, 40), (0x005, 1024), (0x00F, 0xFFFF), (0x023, 9)]
    assert len(model.spi_writes({}, changed_only=False)) == len(model.PARAMETERS) == 67
    assert model.spi_transfer(0x023, 9) == 0x8023_00_0009
    assert model.weight_writes(np.full(216, -1), 27)[27] == (0x820, 0xFF)


# Whole frame against a plain per-pixel reading of the arithmetic

def reference_frame(parameters, weights, pixels, states):
    height, width = pixels.shape

    def at(plane, r, c):
        return int(plane[r][c]) if 0 <= r < height and 0 <= c < width else 0

    def clamp(value, low, high):
        return min(max(value, low), high)

    z = [[0] * width for _ in range(height)]
    a1 = [[0] * width for _ in range(height)]
    flags = np.zeros((10, height, width), dtype=bool)
    for r in range(height):
        for c in range(width):
            t = ((parameters.gat_gain * int(pixels[r, c])) >> 4) + parameters.gat_offset
            z[r][c] = model.isqrt(clamp(t, 0, (1 << 24) - 1)).item()
            v = (z[r][c] - parameters.in_offset) >> parameters.input_shift
            a1[r][c] = clamp(v, 0, 255)
            flags[0, r, c] = v > 255

    # Product index k of the specification's table, per layer
    products = [lambda o, i, t: 9 * o + t, lambda o, i, t: 36 + 36 * o + 9 * i + t, lambda o, i, t: 180 + 9 * i + t]
    planes = [a1]
    for number, (inputs, outputs) in enumerate([(1, 4), (4, 4), (4, 1)]):
        result = []
        for o in range(outputs):
            plane = [[0] * width for _ in range(height)]
            for r in range(height):
                for c in range(width):
                    acc = parameters.bias[4 * number + o]
                    for i in range(inputs):
                        for dy in range(3):
                            for dx in range(3):
                                k = products[number](o, i, 3 * dy + dx)
                                acc += int(weights[k]) * at(planes[i], r + dy - 1, c + dx - 1)
                    v = acc >> parameters.layer_shifts[number]
                    if number < 2:
                        plane[r][c] = clamp(v, 0, 255)
                        flags[1 + 4 * number + o, r, c] = v > 255
                    else:
                        plane[r][c] = clamp(v, -128, 127)
                        flags[9, r, c] = v > 127 or v < -128
            result.append(plane)
        planes = result
    n = planes[0]

    y = [[clamp(z[r][c] - (n[r][c] << parameters.residual_shift), 0, 4095) for c in range(width)]
         for r in range(height)]
    m = [[abs(y[r][c] - int(states[r, c])) >> parameters.motion_shift for c in range(width)] for r in range(height)]
    display = np.zeros((height, width), dtype=np.int64)
    new_state = np.zeros((height, width), dtype=np.int64)
    for r in range(height):
        for c in range(width):
            sad = sum(at(m, r + dy - 1, c + dx - 1) for dy in range(3) for dx in range(3))
            w = parameters.blend[min(sad, 31)]
            s = int(states[r, c])
            s_new = s + ((w * (y[r][c] - s)) >> 8)
            d = ((parameters.inv_gain * s_new * s_new) >> 20) + parameters.inv_offset + parameters.inv_bias[s_new >> 8]
            new_state[r, c] = s_new
            display[r, c] = clamp(d, 0, 16383)
    return display, new_state, flags


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_frame_matches_per_pixel_reference(seed):
    rng = np.random.default_rng(seed)
    registers = {name: int(rng.integers(0, 0x10000)) for name in model.PARAMETERS}
    registers.update(WIDTH=16, HEIGHT=16, GAT_GAIN=int(rng.integers(0x2000, 0x6000)),
                     SHIFTS=int(rng.integers(0, 3)) | int(rng.integers(4, 9)) << 4 | int(rng.integers(4, 9)) << 8
                     | int(rng.integers(4, 9)) << 12, GAT_OFFSET_HI=int(rng.choice([0, 0x3FF])),
                     IN_OFFSET=int(rng.integers(0, 0x400)), INV_GAIN=int(rng.integers(0x300, 0x500)))
    for i in range(9):
        registers[f"BIAS{i}"] = int(rng.integers(-4000, 4000))
    weights = rng.integers(-128, 128, 216)
    pixels = rng.integers(0, 16384, (16, 16))
    states = rng.integers(0, 4096, (16, 16))

    result = model.process_frame(registers, weights, pixels, states)
    display, new_state, flags = reference_frame(model.decode_registers(registers), weights, pixels, states)
    assert (result.display == display).all()
    assert (result.state == new_state).all()
    assert (result.flags == flags).all()
    assert flags.any() and not flags.all()


def test_frame_rejects_a_width_mismatch():
    with pytest.raises(ValueError):
        model.process_frame({"WIDTH": 20}, np.zeros(216, dtype=np.int64), np.zeros((16, 16)), np.zeros((16, 16)))


# Committed cases

def read_hex(path):
    return [int(line, 16) for line in path.read_text().splitlines() if line and not line.startswith("//")]


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_files_agree(name):
    folder = CASES / name
    header = read_hex(folder / "case.hex")
    frames, writes = header[0], header[1]
    sizes = [(header[3 + 2 * f], header[2 + 2 * f]) for f in range(frames)]
    words = sum(height * width for height, width in sizes)
    assert len(header) == 2 + 2 * frames
    assert len(read_hex(folder / "writes.hex")) == writes
    assert len(read_hex(folder / "weights.hex")) == 216
    inputs, expected, flags = (np.array(read_hex(folder / file)) for file in ("input.hex", "expect.hex", "sat.hex"))
    assert len(inputs) == len(expected) == len(flags) == words

    # Replay through the model from the files alone
    registers = {}
    for word in read_hex(folder / "writes.hex"):
        registers[next(key for key, address in model.ADDRESSES.items() if address == word >> 16)] = word & 0xFFFF
    weights = [value - 256 if value > 127 else value for value in read_hex(folder / "weights.hex")]
    bypass = read_hex(folder / "bypass.hex") if (folder / "bypass.hex").exists() else [0] * frames
    assert len(bypass) == frames
    start = 0
    for frame, (height, width) in enumerate(sizes):
        change = folder / f"writes_f{frame}.hex"
        if frame and change.exists():
            for word in read_hex(change):
                key = next(key for key, address in model.ADDRESSES.items() if address == word >> 16)
                registers[key] = word & 0xFFFF
        end = start + height * width
        words_in = inputs[start:end].reshape(height, width)
        result = model.process_frame(registers, weights, words_in & 0x3FFF, words_in >> 14,
                                     a1_index=name.endswith("_a1"), bypass=bool(bypass[frame]))
        assert ((result.state << 14 | result.display).ravel() == expected[start:end]).all()
        assert (result.flag_words().ravel() == flags[start:end]).all()
        if frame + 1 < frames and sizes[frame + 1] == (height, width):
            assert (inputs[end:end + height * width] >> 14 == result.state.ravel()).all()
        start = end


def test_generator_reproduces_the_committed_cases(tmp_path):
    run = subprocess.run([sys.executable, str(ROOT / "tests" / "gen_cases.py"), "--out", str(tmp_path)],
                         capture_output=True, text=True, timeout=120)
    assert run.returncode == 0, run.stderr
    written = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*.hex"))
    committed = sorted(path.relative_to(CASES) for path in CASES.rglob("*.hex"))
    assert written == committed
    for path in written:
        assert (tmp_path / path).read_bytes() == (CASES / path).read_bytes(), path
