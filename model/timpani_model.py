"""Bit-exact reference model of the timpani pixel arithmetic."""

from dataclasses import dataclass

import numpy as np

HIDDEN = 4
PRODUCTS = 216
WEIGHT_BASE = 0x800
WEIGHT_ROW_BYTES = 32
MIN_LANES = 18
MAX_LANES = 32
MIN_SIZE = 16
MAX_SIZE = 1024

# Register map
ADDRESSES = {
    "CONFIG": 0x000,
    "CONTROL": 0x001,
    "STATUS": 0x002,
    "DROP_COUNT": 0x003,
    "WIDTH": 0x004,
    "HEIGHT": 0x005,
    "GAT_GAIN": 0x008,
    "GAT_OFFSET_LO": 0x009,
    "GAT_OFFSET_HI": 0x00A,
    "IN_OFFSET": 0x00B,
    "SHIFTS": 0x00C,
    "FILTER": 0x00D,
    "INV_GAIN": 0x00E,
    "INV_OFFSET": 0x00F,
}
ADDRESSES.update({f"BIAS{i}": 0x010 + i for i in range(9)})
ADDRESSES.update({f"BLEND{i}": 0x020 + i for i in range(32)})
ADDRESSES.update({f"INV_BIAS{i}": 0x040 + i for i in range(16)})

# Registers written by software between frames, in address order
PARAMETERS = [name for name, address in sorted(ADDRESSES.items(), key=lambda item: item[1]) if address >= 0x004]

RESET_VALUES = {name: 0 for name in PARAMETERS}
RESET_VALUES.update({"WIDTH": 1024, "HEIGHT": 1024, "GAT_GAIN": 0x4000, "INV_GAIN": 0x0400})

# Saturation flags: network input, layer 1 channels, layer 2 channels, layer 3
FLAGS = 10


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


@dataclass(frozen=True)
class Parameters:
    width: int
    height: int
    gat_gain: int
    gat_offset: int
    in_offset: int
    input_shift: int
    layer_shifts: tuple
    residual_shift: int
    motion_shift: int
    inv_gain: int
    inv_offset: int
    bias: tuple
    blend: tuple
    inv_bias: tuple


def register_words(registers=None):
    """Parameter register words after the given writes, reset values elsewhere."""
    words = dict(RESET_VALUES)
    for name, value in (registers or {}).items():
        if name not in RESET_VALUES:
            raise KeyError(f"{name} is not a parameter register")
        value = int(value)
        if not -0x8000 <= value <= 0xFFFF:
            raise ValueError(f"{name} = {value} does not fit 16 bits")
        value &= 0xFFFF

        # Clamp the whole 16-bit write data, so a write of 2048 gives 1024 rather than 16
        if name in ("WIDTH", "HEIGHT"):
            value = min(max(value, MIN_SIZE), MAX_SIZE)
        words[name] = value
    return words


def decode_registers(registers=None):
    words = register_words(registers)
    shifts = words["SHIFTS"]
    filter_word = words["FILTER"]
    return Parameters(
        width=field(words["WIDTH"], 0, 11),
        height=field(words["HEIGHT"], 0, 11),
        gat_gain=words["GAT_GAIN"],
        gat_offset=signed(words["GAT_OFFSET_LO"] | field(words["GAT_OFFSET_HI"], 0, 10) << 16, 26),
        in_offset=field(words["IN_OFFSET"], 0, 12),
        input_shift=field(shifts, 0, 3),
        layer_shifts=(field(shifts, 4, 4), field(shifts, 8, 4), field(shifts, 12, 4)),
        residual_shift=field(filter_word, 0, 3),
        motion_shift=field(filter_word, 4, 3),
        inv_gain=words["INV_GAIN"],
        inv_offset=signed(words["INV_OFFSET"], 16),
        bias=tuple(signed(words[f"BIAS{i}"], 16) for i in range(9)),
        blend=tuple(field(words[f"BLEND{i}"], 0, 8) for i in range(32)),
        inv_bias=tuple(signed(words[f"INV_BIAS{i}"], 8) for i in range(16)),
    )


def _check_range(name, value, low, high):
    if not low <= value <= high:
        raise ValueError(f"{name} = {value} is outside {low} to {high}")
    return value


def encode_registers(width=1024, height=1024, gat_gain=0x4000, gat_offset=0, in_offset=0, shifts=(0, 0, 0, 0),
                     residual_shift=0, motion_shift=0, inv_gain=0x0400, inv_offset=0, bias=(0,) * 9,
                     blend=(0,) * 32, inv_bias=(0,) * 16):
    """Register words for parameters given as plain numbers."""
    input_shift, shift1, shift2, shift3 = shifts
    _check_range("input shift", input_shift, 0, 7)
    for shift in (shift1, shift2, shift3):
        _check_range("layer shift", shift, 0, 15)
    _check_range("gat_offset", gat_offset, -(1 << 25), (1 << 25) - 1)
    if len(bias) != 9 or len(blend) != 32 or len(inv_bias) != 16:
        raise ValueError("bias, blend and inv_bias take 9, 32 and 16 entries")

    words = {
        "WIDTH": _check_range("width", width, MIN_SIZE, MAX_SIZE),
        "HEIGHT": _check_range("height", height, MIN_SIZE, MAX_SIZE),
        "GAT_GAIN": _check_range("gat_gain", gat_gain, 0, 0xFFFF),
        "GAT_OFFSET_LO": gat_offset & 0xFFFF,
        "GAT_OFFSET_HI": (gat_offset >> 16) & 0x3FF,
        "IN_OFFSET": _check_range("in_offset", in_offset, 0, 0xFFF),
        "SHIFTS": input_shift | shift1 << 4 | shift2 << 8 | shift3 << 12,
        "FILTER": (_check_range("residual_shift", residual_shift, 0, 7)
                   | _check_range("motion_shift", motion_shift, 0, 7) << 4),
        "INV_GAIN": _check_range("inv_gain", inv_gain, 0, 0xFFFF),
        "INV_OFFSET": _check_range("inv_offset", inv_offset, -0x8000, 0x7FFF) & 0xFFFF,
    }
    for i, value in enumerate(bias):
        words[f"BIAS{i}"] = _check_range("bias", value, -0x8000, 0x7FFF) & 0xFFFF
    for i, value in enumerate(blend):
        words[f"BLEND{i}"] = _check_range("blend", value, 0, 255)
    for i, value in enumerate(inv_bias):
        words[f"INV_BIAS{i}"] = _check_range("inv_bias", value, -128, 127) & 0xFF
    return words


# Software view

def weight_address(k, lanes):
    _check_range("k", k, 0, PRODUCTS - 1)
    _check_range("LANES", lanes, MIN_LANES, MAX_LANES)
    return WEIGHT_BASE + WEIGHT_ROW_BYTES * (k // lanes) + k % lanes


def spi_writes(registers=None, changed_only=True):
    """(address, data) pairs that load a register set after reset, in address order.

    WIDTH and HEIGHT are always written. With changed_only, other registers that keep
    their reset value are left out.
    """
    words = register_words(registers)
    return [(ADDRESSES[name], words[name]) for name in PARAMETERS
            if not changed_only or name in ("WIDTH", "HEIGHT") or words[name] != RESET_VALUES[name]]


def weight_writes(weights, lanes):
    return [(weight_address(k, lanes), int(value) & 0xFF) for k, value in enumerate(check_weights(weights))]


def spi_transfer(address, data=0, write=True):
    """The 40 bits of one transfer as an integer, first bit on the left."""
    _check_range("address", address, 0, 0x7FFF)
    return int(write) << 39 | address << 24 | (data & 0xFFFF)


# Weight layout

def check_weights(weights):
    weights = np.asarray(weights, dtype=np.int64)
    if weights.shape != (PRODUCTS,):
        raise ValueError(f"expected {PRODUCTS} weights, got shape {weights.shape}")
    if weights.min() < -128 or weights.max() > 127:
        raise ValueError("weights are signed 8-bit")
    return weights


def split_weights(weights):
    """Kernels indexed [output, input, dy, dx] for the three layers."""
    weights = check_weights(weights)
    return (weights[:36].reshape(HIDDEN, 1, 3, 3),
            weights[36:180].reshape(HIDDEN, HIDDEN, 3, 3),
            weights[180:].reshape(1, HIDDEN, 3, 3))


def pack_weights(layer1, layer2, layer3):
    weights = np.concatenate([np.asarray(layer1, dtype=np.int64).reshape(36),
                              np.asarray(layer2, dtype=np.int64).reshape(144),
                              np.asarray(layer3, dtype=np.int64).reshape(36)])
    return check_weights(weights)


# Pixel arithmetic stages

def isqrt(value):
    value = np.asarray(value, dtype=np.int64)
    if (value < 0).any():
        raise ValueError("isqrt of a negative value")
    root = np.floor(np.sqrt(value.astype(np.float64))).astype(np.int64)
    root -= root * root > value
    root += (root + 1) * (root + 1) <= value
    return root


def transform_argument(pixels, gat_gain, gat_offset):
    return ((gat_gain * np.asarray(pixels, dtype=np.int64)) >> 4) + gat_offset


def transform(pixels, gat_gain, gat_offset):
    return isqrt(np.clip(transform_argument(pixels, gat_gain, gat_offset), 0, (1 << 24) - 1))


def requantize(acc, shift, signed_output=False):
    """Shift and clamp to int8 or uint8. The unsigned flag ignores the clamp at 0, which is the activation."""
    value = np.asarray(acc, dtype=np.int64) >> shift
    if signed_output:
        return np.clip(value, -128, 127), (value > 127) | (value < -128)
    return np.clip(value, 0, 255), value > 255


def network_input(z, in_offset, input_shift):
    value = (np.asarray(z, dtype=np.int64) - in_offset) >> input_shift
    return np.clip(value, 0, 255), value > 255


def pad_zero(planes):
    return np.pad(planes, ((0, 0), (1, 1), (1, 1)))


def convolve3x3(planes, kernels, bias, pad=pad_zero):
    """acc[o] = bias[o] + sum over i, dy, dx of kernels[o, i, dy, dx] * planes[i](r + dy - 1, c + dx - 1)."""
    planes = np.asarray(planes, dtype=np.int64)
    kernels = np.asarray(kernels, dtype=np.int64)
    outputs, inputs = kernels.shape[:2]
    _, height, width = planes.shape
    padded = pad(planes)
    acc = np.empty((outputs, height, width), dtype=np.int64)
    acc[:] = np.asarray(bias, dtype=np.int64).reshape(outputs, 1, 1)
    for dy in range(3):
        for dx in range(3):
            window = padded[:, dy:dy + height, dx:dx + width]
            acc += np.tensordot(kernels[:, :, dy, dx], window, axes=(1, 0))
    return acc


def layer(planes, kernels, bias, shift, signed_output=False, pad=pad_zero):
    """One network layer: (outputs, saturation flags), each [output channel, r, c]."""
    return requantize(convolve3x3(planes, kernels, bias, pad), shift, signed_output)


def residual(z, n, residual_shift):
    return np.clip(np.asarray(z, dtype=np.int64) - (np.asarray(n, dtype=np.int64) << residual_shift), 0, 4095)


def window_sum(values, pad=pad_zero):
    values = np.asarray(values, dtype=np.int64)
    height, width = values.shape
    padded = pad(values[np.newaxis])[0]
    return sum(padded[dy:dy + height, dx:dx + width] for dy in range(3) for dx in range(3))


def motion_index(y, states, motion_shift, pad=pad_zero, a1_index=False):
    """Blend index of A0, or with a1_index that of the A1 stepping: at least four times the centre term."""
    error = np.asarray(y, dtype=np.int64) - np.asarray(states, dtype=np.int64)
    term = np.abs(error) >> motion_shift
    index = np.minimum(window_sum(term, pad), 31)
    if a1_index:
        index = np.maximum(index, np.minimum(4 * term, 31))
    return index


def temporal_filter(states, y, blend_weight, bypass=False):
    """New state of the recursion, or with bypass (CONTROL.temporal_bypass of B1) y itself."""
    states = np.asarray(states, dtype=np.int64)
    y = np.asarray(y, dtype=np.int64)
    if bypass:
        return np.broadcast_to(y, np.broadcast_shapes(y.shape, states.shape)).copy()
    error = y - states
    return states + ((np.asarray(blend_weight, dtype=np.int64) * error) >> 8)


def inverse_argument(states, inv_gain, inv_offset, inv_bias):
    states = np.asarray(states, dtype=np.int64)
    return ((inv_gain * states * states) >> 20) + inv_offset + np.asarray(inv_bias, dtype=np.int64)[states >> 8]


def inverse_transform(states, inv_gain, inv_offset, inv_bias):
    return np.clip(inverse_argument(states, inv_gain, inv_offset, inv_bias), 0, 16383)


# Whole frame

@dataclass
class FrameResult:
    display: np.ndarray
    state: np.ndarray
    flags: np.ndarray
    t: np.ndarray
    z: np.ndarray
    a1: np.ndarray
    h1: np.ndarray
    h2: np.ndarray
    n: np.ndarray
    y: np.ndarray
    index: np.ndarray

    def flag_words(self):
        """The ten flags of every pixel as one integer, bit i = requantizer i."""
        return sum(self.flags[i].astype(np.int64) << i for i in range(FLAGS))


def process_frame(registers, weights, pixels, states, pad=pad_zero, a1_index=False, bypass=False):
    """Run one frame: raw pixels and previous states in, display, new state and flags out.

    a1_index selects the blend index of the A1 stepping (see motion_index), and bypass the temporal
    bypass of B1, which makes the new state y."""
    parameters = decode_registers(registers)
    pixels = np.asarray(pixels, dtype=np.int64)
    states = np.asarray(states, dtype=np.int64)
    if pixels.ndim != 2 or pixels.shape != states.shape:
        raise ValueError("pixels and states must be H x W arrays of one shape")
    height, width = pixels.shape
    for name, size in (("WIDTH", width), ("HEIGHT", height)):
        if registers and name in registers and getattr(parameters, name.lower()) != size:
            raise ValueError(f"{name} register does not match the frame")
    if pixels.min() < 0 or pixels.max() > 16383:
        raise ValueError("raw pixels are 14-bit")
    if states.min() < 0 or states.max() > 4095:
        raise ValueError("states are 12-bit")
    layer1, layer2, layer3 = split_weights(weights)
    shift1, shift2, shift3 = parameters.layer_shifts

    t = transform_argument(pixels, parameters.gat_gain, parameters.gat_offset)
    z = isqrt(np.clip(t, 0, (1 << 24) - 1))
    a1, input_saturated = network_input(z, parameters.in_offset, parameters.input_shift)

    h1, saturated1 = layer(a1[np.newaxis], layer1, parameters.bias[0:4], shift1, pad=pad)
    h2, saturated2 = layer(h1, layer2, parameters.bias[4:8], shift2, pad=pad)
    n, saturated3 = layer(h2, layer3, parameters.bias[8:9], shift3, signed_output=True, pad=pad)
    n = n[0]

    y = residual(z, n, parameters.residual_shift)
    index = motion_index(y, states, parameters.motion_shift, pad=pad, a1_index=a1_index)
    blend_weight = np.asarray(parameters.blend, dtype=np.int64)[index]
    new_state = temporal_filter(states, y, blend_weight, bypass=bypass)
    display = inverse_transform(new_state, parameters.inv_gain, parameters.inv_offset, parameters.inv_bias)

    flags = np.concatenate([input_saturated[np.newaxis], saturated1, saturated2, saturated3])
    return FrameResult(display=display, state=new_state, flags=flags, t=t, z=z, a1=a1, h1=h1, h2=h2, n=n, y=y,
                       index=index)
