import pathlib
import re


def package_banks():
    """BANKS as rdu_pkg sets it, so that the cases follow the sizing of the design."""
    package = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "rdu_pkg.sv"
    found = re.search(r"localparam\s+int\s+BANKS\s*=\s*(\d+)\s*;", package.read_text())
    if not found:
        raise SystemExit(f"{package} sets no BANKS")
    return int(found.group(1))


BANKS = package_banks()
SLICES = 4
PEERS = 8
WINDOW = 1024 * BANKS
BEATS = WINDOW // 16

FP32_QNAN = 0x7FC00000
BF16_QNAN = 0x7FC0
FP32_INFINITY = 0x7F800000

ERROR_INDEX = 0x1
ERROR_PEER = 0x2
ERROR_OVERFLOW = 0x4
ERROR_NAN = 0x8


def widen(bf16):
    return (bf16 & 0xFFFF) << 16


def is_nan(bits):
    return (bits >> 23) & 0xFF == 0xFF and bits & 0x7FFFFF != 0


def is_infinity(bits):
    return (bits >> 23) & 0xFF == 0xFF and bits & 0x7FFFFF == 0


def is_finite(bits):
    return (bits >> 23) & 0xFF != 0xFF


def scaled_value(bits):
    # signed value times 2^149, with subnormal operands taken as zero
    exponent = (bits >> 23) & 0xFF
    if exponent == 0:
        return 0
    magnitude = ((bits & 0x7FFFFF) | 0x800000) << (exponent - 1)
    return -magnitude if bits >> 31 else magnitude


def fp32_add(a, b):
    """Return (sum, overflow) for two FP32 bit patterns under the engine's rules."""
    a &= 0xFFFFFFFF
    b &= 0xFFFFFFFF
    sign_a = a >> 31
    sign_b = b >> 31

    # special operands
    if is_nan(a) or is_nan(b):
        return FP32_QNAN, False
    if is_infinity(a) and is_infinity(b):
        if sign_a != sign_b:
            return FP32_QNAN, False
        return a, False
    if is_infinity(a):
        return a, False
    if is_infinity(b):
        return b, False

    # exact sum of two finite operands
    value_a = scaled_value(a)
    value_b = scaled_value(b)
    if value_a == 0 and value_b == 0:
        return (sign_a & sign_b) << 31, False
    total = value_a + value_b
    if total == 0:
        return 0, False
    sign = 1 if total < 0 else 0
    magnitude = -total if sign else total

    # flush to zero below the smallest normal, with the sign of the exact sum
    if magnitude < 1 << 23:
        return sign << 31, False

    # round to nearest even on 24 significand bits
    shift = magnitude.bit_length() - 24
    if shift > 0:
        significand = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and significand & 1):
            significand += 1
        if significand == 1 << 24:
            significand >>= 1
            shift += 1
    else:
        significand = magnitude

    exponent = shift + 1
    if exponent >= 255:
        return (sign << 31) | FP32_INFINITY, True
    return (sign << 31) | (exponent << 23) | (significand - (1 << 23)), False


def drain_round(x):
    """Return (bf16, overflow, nan) for one drained FP32 sum."""
    x &= 0xFFFFFFFF
    if is_nan(x):
        return BF16_QNAN, False, True
    rounded = ((x + 0x7FFF + ((x >> 16) & 1)) >> 16) & 0xFFFF
    overflow = is_finite(x) and rounded & 0x7FFF == 0x7F80
    return rounded, overflow, False


def slot(index, value, valid=1, reserved=0):
    return (valid << 31) | ((reserved & 0x3) << 29) | ((index & 0x1FFF) << 16) | (value & 0xFFFF)


class Flit:
    def __init__(self, peer, slots=(), last=False, gap=0, hold=False):
        assert 0 <= peer < PEERS
        assert len(slots) <= 8
        assert 0 <= gap < 256
        self.peer = peer
        self.slots = list(slots) + [0] * (8 - len(slots))
        self.last = last
        self.gap = gap
        self.hold = hold

    def data(self):
        word = 0
        for i, value in enumerate(self.slots):
            word |= (value & 0xFFFFFFFF) << (32 * i)
        return word


class Round:
    def __init__(self, mask=0xFF, flits=(), gradient=None, flags=0):
        self.mask = mask
        self.flits = list(flits)
        self.gradient = list(gradient) if gradient is not None else [0] * WINDOW
        assert len(self.gradient) == WINDOW
        self.flags = flags


class RoundResult:
    def __init__(self, sums, drained, errors, entries, index_source=None, drop_peer=None):
        self.sums = sums
        self.drained = drained
        self.errors = errors
        self.entries = entries
        self.index_source = index_source
        self.drop_peer = drop_peer


def error_info_word(index_source, drop_peer):
    """ERROR_INFO for the first index event (field, peer) and the first dropped flit's peer."""
    word = 0
    if index_source is not None:
        field, peer = index_source
        word |= (field & 0x7FFF) | (peer & 0x7) << 16
    if drop_peer is not None:
        word |= (drop_peer & 0x7) << 24
    return word


def run_round(round_):
    """Accumulate, merge and drain one round in link order."""
    sums = [0] * WINDOW
    errors = 0
    entries = 0
    done = 0
    index_source = None
    drop_peer = None

    # accumulate
    for position, flit in enumerate(round_.flits):
        if round_.mask == 0 or done == round_.mask:
            raise ValueError(f"flit {position} arrives after the round has closed")
        peer_bit = 1 << flit.peer
        if not round_.mask & peer_bit or done & peer_bit:
            errors |= ERROR_PEER
            if drop_peer is None:
                drop_peer = flit.peer
            continue
        for word in flit.slots:
            if not word >> 31:
                continue
            field = (word >> 16) & 0x7FFF
            if field >= WINDOW:
                errors |= ERROR_INDEX
                if index_source is None:
                    index_source = (field, flit.peer)
                continue
            sums[field], overflow = fp32_add(sums[field], widen(word))
            if overflow:
                errors |= ERROR_OVERFLOW
            entries += 1
        if flit.last:
            done |= peer_bit
    if done != round_.mask:
        raise ValueError(f"peers {round_.mask & ~done:#04x} never send their last flit")

    # merge
    for element in range(WINDOW):
        sums[element], overflow = fp32_add(sums[element], widen(round_.gradient[element]))
        if overflow:
            errors |= ERROR_OVERFLOW

    # drain
    drained = []
    for element in range(WINDOW):
        value, overflow, nan = drain_round(sums[element])
        drained.append(value)
        if overflow:
            errors |= ERROR_OVERFLOW
        if nan:
            errors |= ERROR_NAN

    return RoundResult(sums, drained, errors, entries, index_source, drop_peer)


def beat_word(values, beat):
    word = 0
    for i in range(16):
        word |= (values[16 * beat + i] & 0xFFFF) << (16 * i)
    return word
