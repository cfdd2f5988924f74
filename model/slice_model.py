"""Bit-accurate data-level model of the dedispersion slice."""

import argparse
from pathlib import Path

import numpy as np

from tables import sine_table, twiddles, window

TAPS = 12
SUBBANDS = 8
FRAME_SET = 1536
POINTS = 256
FRAME_STEP = 192
KEEP_FIRST = 32
KEEP_COUNT = 192
STAGGER = 20
BEATS = 48
LANES = 4

FORWARD_SHIFTS = (2, 2, 1, 1)
INVERSE_SHIFTS = (1, 1, 0, 0)

TWIDDLE = np.array(twiddles(), dtype=np.int64)
SINE = np.array(sine_table(), dtype=np.int64)

CONTROL = 0x0000
STATUS = 0x0001
DELAY_BASE = 0x0008
STEP_BASE = 0x0010
CHIRP_BASE = 0x0800

# CONTROL bit 0 is enable and bits 15:8 the output mask, bit s for subband s
CONTROL_BITS = 0xFF01
ENABLE = 0x1
MASK_SHIFT = 8

# STATUS bit 1
SYNC_ERROR = 0x2

KIND_WRITE = 0
KIND_READ = 1
KIND_WRITE_DONE = 2
KIND_READ_DATA = 3


# Integer arithmetic

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return np.clip(value, -high - 1, high)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def times_minus_j(re, im, power):
    power %= 4
    if power == 0:
        return re, im
    if power == 1:
        return im, -re
    if power == 2:
        return -re, -im
    return -im, re


def complex_multiply(re, im, factor_re, factor_im):
    return (rnd(re * factor_re - im * factor_im, 15),
            rnd(re * factor_im + im * factor_re, 15))


def digit(address, position):
    return (address >> (2 * position)) & 3


def digit_reverse(address):
    return sum(digit(address, d) << (2 * (3 - d)) for d in range(4))


REVERSED = np.array([digit_reverse(a) for a in range(POINTS)], dtype=np.int64)


# Input words and stream alignment

def pack_sample(sync, i, q):
    return ((sync & 1) << 24) | ((i & 0xFFF) << 12) | (q & 0xFFF)


def unpack_sample(word):
    return (word >> 24) & 1, signed(word >> 12, 12), signed(word, 12)


def align(words, gaps=()):
    """Return the locked streams as (first, end) index pairs into words.

    A misaligned sync or a gap mark on a locked stream ends it, and the same
    sample then starts the next search, so a sync there is sample 0 again.
    """
    gaps = set(gaps)
    streams = []
    first = None
    for index, word in enumerate(words):
        sync = (word >> 24) & 1
        if first is not None:
            misaligned = sync and (index - first) % FRAME_SET != 0
            if misaligned or index in gaps:
                streams.append((first, index))
                first = None
        if first is None and sync:
            first = index
    if first is not None:
        streams.append((first, len(words)))
    return streams


def stream_samples(words):
    re = np.array([signed(w >> 12, 12) for w in words], dtype=np.int64)
    im = np.array([signed(w, 12) for w in words], dtype=np.int64)
    return re, im


# Polyphase filter

def branch_sums(x_re, x_im, taps=TAPS):
    """Branch sums a[m][p] of every complete input vector, shape (vectors, 8).

    Samples before the stream start are taken as 0. They never reach an
    emitted output.
    """
    h = np.array(window(taps), dtype=np.int64)
    vectors = len(x_re) // 8
    history = np.zeros((taps - 1, 8), dtype=np.int64)
    padded_re = np.vstack([history, np.asarray(x_re[:8 * vectors], dtype=np.int64).reshape(vectors, 8)])
    padded_im = np.vstack([history, np.asarray(x_im[:8 * vectors], dtype=np.int64).reshape(vectors, 8)])
    sum_re = np.zeros((vectors, 8), dtype=np.int64)
    sum_im = np.zeros((vectors, 8), dtype=np.int64)
    branch = np.arange(8)
    for t in range(taps):
        coefficient = h[8 * t + 7 - branch]
        rows = slice(taps - 1 - t, taps - 1 - t + vectors)
        sum_re += coefficient * padded_re[rows]
        sum_im += coefficient * padded_im[rows]
    return rnd(sum_re, 9), rnd(sum_im, 9)


# 8-point DFT

def scale_root_half(value):
    return (value * 11585) >> 14


def dft8(a_re, a_im):
    """DFT of the branch sums with every intermediate, in the specified order."""
    b_re = a_re[:, :4] + a_re[:, 4:]
    b_im = a_im[:, :4] + a_im[:, 4:]
    c_re = a_re[:, :4] - a_re[:, 4:]
    c_im = a_im[:, :4] - a_im[:, 4:]

    d_re = np.empty_like(c_re)
    d_im = np.empty_like(c_im)
    d_re[:, 0], d_im[:, 0] = c_re[:, 0], c_im[:, 0]
    d_re[:, 2], d_im[:, 2] = times_minus_j(c_re[:, 2], c_im[:, 2], 1)
    d_re[:, 1] = scale_root_half(c_re[:, 1] + c_im[:, 1])
    d_im[:, 1] = scale_root_half(c_im[:, 1] - c_re[:, 1])
    d_re[:, 3] = scale_root_half(c_im[:, 3] - c_re[:, 3])
    d_im[:, 3] = scale_root_half(-c_im[:, 3] - c_re[:, 3])

    y_re = np.zeros((a_re.shape[0], 8), dtype=np.int64)
    y_im = np.zeros((a_re.shape[0], 8), dtype=np.int64)
    for q in range(4):
        for p in range(4):
            re, im = times_minus_j(b_re[:, p], b_im[:, p], p * q)
            y_re[:, 2 * q] += re
            y_im[:, 2 * q] += im
            re, im = times_minus_j(d_re[:, p], d_im[:, p], p * q)
            y_re[:, 2 * q + 1] += re
            y_im[:, 2 * q + 1] += im

    return {
        "b": (b_re, b_im),
        "c": (c_re, c_im),
        "d": (d_re, d_im),
        "y": (y_re, y_im),
        "subband": (sat(rnd(y_re, 3), 14), sat(rnd(y_im, 3), 14)),
    }


def subband_samples(x_re, x_im, taps=TAPS):
    """Subband samples x_k[m], shape (vectors, 8), column k for subband k."""
    return dft8(*branch_sums(x_re, x_im, taps))["subband"]


# Frames

def frame_start(frame, subband, delay):
    return FRAME_STEP * frame + STAGGER * subband - KEEP_FIRST - delay


def frame_window(sub_re, sub_im, frame, subband, delay):
    start = frame_start(frame, subband, delay)
    if start < 0 or start + POINTS > sub_re.shape[0]:
        raise ValueError(f"frame ({frame}, {subband}) needs subband samples {start}..{start + POINTS - 1}")
    return sub_re[start:start + POINTS, subband].copy(), sub_im[start:start + POINTS, subband].copy()


def trigger_vector(frame, subband):
    if subband == 0:
        return FRAME_STEP * frame + 224
    return FRAME_STEP * frame + STAGGER * subband + 223


def ready_frames(samples):
    """Frames (f, s) in burst order that a stream of this many samples starts."""
    vectors = samples // 8
    frames = []
    frame = 1
    while True:
        for subband in range(SUBBANDS):
            if trigger_vector(frame, subband) >= vectors:
                return frames
            frames.append((frame, subband))
        frame += 1


# Forward and inverse transforms

def group_bases(position):
    """Addresses with the pass digit at 0, in issue order of the groups."""
    return np.array([a for a in range(POINTS) if digit(a, position) == 0], dtype=np.int64)


def forward_pass(re, im, number):
    position = 4 - number
    stride = 4 ** position
    bases = group_bases(position)
    if number == 1:
        exponent = bases & 63
    elif number == 2:
        exponent = 4 * (bases & 15)
    else:
        exponent = 16 * (bases & 3)
    inputs = [(re[bases + r * stride], im[bases + r * stride]) for r in range(4)]

    out_re = re.copy()
    out_im = im.copy()
    for q in range(4):
        y_re = np.zeros(len(bases), dtype=np.int64)
        y_im = np.zeros(len(bases), dtype=np.int64)
        for r in range(4):
            term_re, term_im = times_minus_j(*inputs[r], r * q)
            y_re += term_re
            y_im += term_im
        if q and number < 4:
            factor = TWIDDLE[(q * exponent) % POINTS]
            y_re, y_im = complex_multiply(y_re, y_im, factor[:, 0], factor[:, 1])
        shift = FORWARD_SHIFTS[number - 1]
        out_re[bases + q * stride] = sat(rnd(y_re, shift), 16)
        out_im[bases + q * stride] = sat(rnd(y_im, shift), 16)
    return out_re, out_im


def inverse_pass(re, im, number):
    position = number - 1
    stride = 4 ** position
    bases = group_bases(position)
    if number == 2:
        exponent = 16 * (bases & 3)
    elif number == 3:
        exponent = 4 * (bases & 15)
    else:
        exponent = bases & 63

    terms = []
    for r in range(4):
        v_re, v_im = re[bases + r * stride], im[bases + r * stride]
        if r and number > 1:
            factor = TWIDDLE[(r * exponent) % POINTS]
            v_re, v_im = complex_multiply(v_re, v_im, factor[:, 0], -factor[:, 1])
        terms.append((v_re, v_im))

    out_re = re.copy()
    out_im = im.copy()
    for q in range(4):
        y_re = np.zeros(len(bases), dtype=np.int64)
        y_im = np.zeros(len(bases), dtype=np.int64)
        for r in range(4):
            term_re, term_im = times_minus_j(*terms[r], -r * q)
            y_re += term_re
            y_im += term_im
        shift = INVERSE_SHIFTS[number - 1]
        out_re[bases + q * stride] = sat(rnd(y_re, shift), 16)
        out_im[bases + q * stride] = sat(rnd(y_im, shift), 16)
    return out_re, out_im


def forward_transform(re, im):
    """Bank contents after each forward pass, in bank address order."""
    passes = []
    for number in range(1, 5):
        re, im = forward_pass(re, im, number)
        passes.append((re, im))
    return passes


def inverse_transform(re, im):
    passes = []
    for number in range(1, 5):
        re, im = inverse_pass(re, im, number)
        passes.append((re, im))
    return passes


def bin_order(re, im):
    """Reorder bank contents after the forward transform into bin order."""
    return re[REVERSED], im[REVERSED]


# Spectral multiply

def signed_bins():
    k = np.arange(POINTS, dtype=np.int64)
    return np.where(k < 128, k, k - POINTS)


def bin_phases(chirp_row, step):
    """Phase of every bin k in 2^-24 turn."""
    chirp = np.asarray(chirp_row, dtype=np.int64) & 0xFFFF
    return (chirp * 256 + (step & 0xFFFFFF) * signed_bins()) % (1 << 24)


def rotation_factor(theta):
    phi = np.asarray(theta, dtype=np.int64) >> 14
    quadrant = phi >> 8
    i = phi & 255
    low = SINE[i]
    high = SINE[255 - i]
    cos = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [high, -low, -high], low)
    sin = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [low, high, -low], -high)
    return cos, sin


def spectral_multiply(re, im, chirp_row, step):
    """Rotate every bin in place (bank address order in and out)."""
    cos, sin = rotation_factor(bin_phases(chirp_row, step))
    address = REVERSED
    v_re = re[address]
    v_im = im[address]
    out_re = re.copy()
    out_im = im.copy()
    out_re[address] = sat(rnd(v_re * cos - v_im * sin, 15), 16)
    out_im[address] = sat(rnd(v_re * sin + v_im * cos, 15), 16)
    return out_re, out_im


def process_frame(window_re, window_im, chirp_row, step):
    """Every stage of one frame, each in bank address order."""
    forward = forward_transform(window_re, window_im)
    spectrum = spectral_multiply(*forward[-1], chirp_row, step)
    inverse = inverse_transform(*spectrum)
    out_re, out_im = inverse[-1]
    return {
        "window": (window_re, window_im),
        "forward": forward,
        "spectrum": spectrum,
        "inverse": inverse,
        "output": (out_re[KEEP_FIRST:KEEP_FIRST + KEEP_COUNT], out_im[KEEP_FIRST:KEEP_FIRST + KEEP_COUNT]),
    }


# Output beats

def burst(frame, subband, out_re, out_im):
    """The 48 beats of one frame as (subband, frame, offset, data)."""
    beats = []
    for b in range(BEATS):
        data = 0
        for lane in range(LANES):
            n = LANES * b + lane
            word = ((int(out_re[n]) & 0xFFFF) << 16) | (int(out_im[n]) & 0xFFFF)
            data |= word << (32 * lane)
        beats.append((subband, frame & 0xFFFF, LANES * b, data))
    return beats


def beat_hex(beat):
    subband, frame, offset, data = beat
    return f"{subband:01x}{frame:04x}{offset:02x}{data:032x}"


def beat_samples(beat):
    """Lane samples of a beat as a list of (I, Q)."""
    data = beat[3]
    return [(signed(data >> (32 * lane + 16), 16), signed(data >> (32 * lane), 16)) for lane in range(LANES)]


# Register map and ring messages

class Registers:
    """Ring-side register map with the chirp table.

    STATUS.sync_error is cleared by the core reset. From release 2.2 (clear_on_start) it is also cleared where
    the stream starts, that is where enable and map_valid become both set.
    """

    def __init__(self, clear_on_start=False):
        self.control = 0
        self.delay = [0] * SUBBANDS
        self.step = [0] * SUBBANDS
        self.chirp = np.zeros((SUBBANDS, POINTS), dtype=np.int64)
        self.status = 0
        self.map_valid = True
        self.clear_on_start = clear_on_start

    def masked(self, subband):
        return bool((self.control >> (MASK_SHIFT + subband)) & 1)

    def copy(self):
        other = Registers()
        other.control = self.control
        other.delay = list(self.delay)
        other.step = list(self.step)
        other.chirp = self.chirp.copy()
        other.status = self.status
        other.map_valid = self.map_valid
        other.clear_on_start = self.clear_on_start
        return other

    def enabled(self):
        return bool(self.control & ENABLE)

    def stream_started(self):
        if self.clear_on_start:
            self.status &= ~SYNC_ERROR

    def sync_error(self):
        """A misaligned sync sample on a locked stream."""
        self.status |= SYNC_ERROR

    def core_reset(self):
        """sync_error and the chirp table are cleared, and map_valid waits for the resend."""
        self.status &= ~SYNC_ERROR
        self.chirp[:] = 0
        self.map_valid = False

    def map_loaded(self):
        """The resend after a core reset has reached the core copies."""
        starts = not self.map_valid and self.enabled()
        self.map_valid = True
        if starts:
            self.stream_started()

    def write(self, address, data):
        """Carry out a write. Returns False where the reply has the error bit."""
        if address == CONTROL:
            starts = self.map_valid and not self.enabled() and data & ENABLE
            self.control = data & CONTROL_BITS
            if starts:
                self.stream_started()
        elif DELAY_BASE <= address < DELAY_BASE + SUBBANDS:
            self.delay[address - DELAY_BASE] = data & 0x3F
        elif STEP_BASE <= address < STEP_BASE + SUBBANDS:
            self.step[address - STEP_BASE] = data & 0xFFFFFF
        elif CHIRP_BASE <= address < CHIRP_BASE + SUBBANDS * POINTS and self.map_valid:
            index = address - CHIRP_BASE
            self.chirp[index >> 8, index & 255] = data & 0xFFFF
        else:
            return False
        return True

    def read(self, address):
        """Returns (ok, value)."""
        if address == CONTROL:
            return True, self.control
        if address == STATUS:
            return True, self.status | (int(self.map_valid) << 3)
        if DELAY_BASE <= address < DELAY_BASE + SUBBANDS:
            return True, self.delay[address - DELAY_BASE]
        if STEP_BASE <= address < STEP_BASE + SUBBANDS:
            return True, self.step[address - STEP_BASE]
        if CHIRP_BASE <= address < CHIRP_BASE + SUBBANDS * POINTS and self.map_valid:
            index = address - CHIRP_BASE
            return True, int(self.chirp[index >> 8, index & 255])
        return False, 0


def ring_message(kind, address, data=0, hops=0, error=0):
    header = ((kind & 3) << 6) | ((error & 1) << 5) | (hops & 15)
    return bytes([header, (address >> 8) & 255, address & 255]) + (data & 0xFFFFFFFF).to_bytes(4, "big")


def write_request(address, data, hops=0):
    return ring_message(KIND_WRITE, address, data, hops)


def read_request(address, hops=0):
    return ring_message(KIND_READ, address, 0, hops)


def message_hex(message):
    return message.hex()


def ring_node(message, registers):
    """The message that leaves the node for one that enters it, applied to registers."""
    kind = message[0] >> 6
    hops = message[0] & 15
    address = (message[1] << 8) | message[2]
    data = int.from_bytes(message[3:7], "big")
    if kind >= KIND_WRITE_DONE:
        return message
    if hops:
        return bytes([message[0] - 1]) + message[1:]
    if kind == KIND_WRITE:
        ok = registers.write(address, data)
        return ring_message(KIND_WRITE_DONE, address, data, 0, int(not ok))
    ok, value = registers.read(address)
    return ring_message(KIND_READ_DATA, address, value, 0, int(not ok))


def setup_messages(registers):
    """Write requests that load a register map onto a slice after reset.

    Chirp entries that are 0 are left out because the core reset clears the
    table. CONTROL comes last, so the stream search starts on a complete map.
    """
    messages = [write_request(DELAY_BASE + s, registers.delay[s]) for s in range(SUBBANDS) if registers.delay[s]]
    messages += [write_request(STEP_BASE + s, registers.step[s]) for s in range(SUBBANDS) if registers.step[s]]
    for s in range(SUBBANDS):
        for k in range(POINTS):
            if registers.chirp[s, k]:
                messages.append(write_request(CHIRP_BASE + 256 * s + k, int(registers.chirp[s, k])))
    messages.append(write_request(CONTROL, registers.control))
    return messages


# Whole stream

def frame_registers(registers, changes, frame, subband):
    """Register copy at the start of frame (f, s).

    changes holds (subband, first_frame, address, data): a write that reaches
    the core copies between the starts of frames first_frame - 1 and
    first_frame of that subband. The mask in CONTROL is taken at the first beat
    of each burst instead, so for a CONTROL write the two bursts bound it.
    """
    current = registers
    for change_subband, first_frame, address, data in changes:
        if change_subband == subband and frame >= first_frame:
            if current is registers:
                current = registers.copy()
            current.write(address, data)
    return current


def run_stream(x_re, x_im, registers, frames=None, changes=(), taps=TAPS, keep_stages=False):
    """Beats of one stream that starts at x[0].

    Returns a dict with the subband samples, the frames, their beats and, if
    keep_stages, every frame's stages keyed by (f, s). A frame whose subband
    is masked in its register copy is processed as usual but leaves no beat,
    and it is listed in "dropped".
    """
    sub_re, sub_im = subband_samples(x_re, x_im, taps)
    if frames is None:
        frames = ready_frames(len(x_re))
    beats = []
    dropped = []
    stages = {}
    for frame, subband in frames:
        current = frame_registers(registers, changes, frame, subband)
        delay = current.delay[subband] & 0x3F
        step = current.step[subband] & 0xFFFFFF
        window_re, window_im = frame_window(sub_re, sub_im, frame, subband, delay)
        result = process_frame(window_re, window_im, current.chirp[subband], step)
        result["delay"] = delay
        result["step"] = step
        if current.masked(subband):
            dropped.append((frame, subband))
        else:
            beats += burst(frame, subband, *result["output"])
        if keep_stages:
            stages[(frame, subband)] = result
    return {"subband": (sub_re, sub_im), "frames": list(frames), "beats": beats, "dropped": dropped,
            "stages": stages}


def run(words, registers, changes=(), taps=TAPS, gaps=()):
    """Beats of every locked stream in a list of input words."""
    results = []
    for first, end in align(words, gaps):
        x_re, x_im = stream_samples(words[first:end])
        result = run_stream(x_re, x_im, registers, None, changes, taps)
        result["first"] = first
        result["end"] = end
        results.append(result)
    return results


# Stage dumps

def hex_pair(re, im, bits):
    mask = (1 << bits) - 1
    digits = (2 * bits + 3) // 4
    return [f"{((int(r) & mask) << bits) | (int(i) & mask):0{digits}x}" for r, i in zip(re, im)]


def write_lines(path, lines):
    Path(path).write_text("".join(line + "\n" for line in lines))


def dump_stream(x_re, x_im, result, folder, frames, taps=TAPS):
    """Write the stages of a stream for comparison with RTL signals.

    Branch sums and DFT intermediates are {I, Q} with 20-bit parts, one line
    per vector and branch (or output index). Subband samples are one line per
    vector, subband s in bits 28s+27:28s. Frame stages are {I, Q} with 16-bit
    parts in bank address order, 256 lines.
    """
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    a_re, a_im = branch_sums(x_re, x_im, taps)
    stages = dft8(a_re, a_im)
    write_lines(folder / "branch.hex", hex_pair(a_re.ravel(), a_im.ravel(), 20))
    for name in ("b", "c", "d", "y"):
        re, im = stages[name]
        write_lines(folder / f"dft_{name}.hex", hex_pair(re.ravel(), im.ravel(), 20))
    sub_re, sub_im = stages["subband"]
    lines = []
    for m in range(sub_re.shape[0]):
        word = 0
        for s in range(SUBBANDS):
            word |= (((int(sub_re[m, s]) & 0x3FFF) << 14) | (int(sub_im[m, s]) & 0x3FFF)) << (28 * s)
        lines.append(f"{word:056x}")
    write_lines(folder / "subband.hex", lines)

    for key in frames:
        frame_result = result["stages"][key]
        name = f"frame_{key[0]}_{key[1]}"
        write_lines(folder / f"{name}_window.hex", hex_pair(*frame_result["window"], 16))
        for number, points in enumerate(frame_result["forward"], 1):
            write_lines(folder / f"{name}_forward{number}.hex", hex_pair(*points, 16))
        write_lines(folder / f"{name}_spectrum.hex", hex_pair(*frame_result["spectrum"], 16))
        for number, points in enumerate(frame_result["inverse"], 1):
            write_lines(folder / f"{name}_inverse{number}.hex", hex_pair(*points, 16))


def read_case(folder):
    folder = Path(folder)
    words = [int(line, 16) for line in (folder / "input.hex").read_text().split()]
    registers = Registers()
    for line in (folder / "setup.hex").read_text().split():
        message = bytes.fromhex(line)
        ring_node(message, registers)
    return words, registers


def main():
    parser = argparse.ArgumentParser(description="Dump the model's stages for a test case.")
    parser.add_argument("case", help="folder of a test case (input.hex, setup.hex)")
    parser.add_argument("output", help="folder for the stage files")
    parser.add_argument("--frame", type=int, action="append", default=[], help="frame to dump (repeatable)")
    parser.add_argument("--subband", type=int, action="append", default=[], help="subband to dump (repeatable)")
    parser.add_argument("--stream", type=int, default=0, help="locked stream in the input, from 0")
    parser.add_argument("--taps", type=int, default=TAPS)
    arguments = parser.parse_args()

    words, registers = read_case(arguments.case)
    first, end = align(words)[arguments.stream]
    x_re, x_im = stream_samples(words[first:end])
    result = run_stream(x_re, x_im, registers, None, (), arguments.taps, keep_stages=True)
    frames = [(f, s) for f, s in result["frames"]
              if (not arguments.frame or f in arguments.frame) and (not arguments.subband or s in arguments.subband)]
    dump_stream(x_re, x_im, result, arguments.output, frames, arguments.taps)
    write_lines(Path(arguments.output) / "expected.hex", [beat_hex(b) for b in result["beats"]])
    print(f"stream {arguments.stream}: samples {first}..{end - 1}, {len(result['frames'])} frames, "
          f"{len(frames)} dumped to {arguments.output}")


if __name__ == "__main__":
    main()
